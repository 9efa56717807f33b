BUILD ?= ../build/murphi
THREADS ?= 2
LIMIT ?= 300

MODELS = ctx_messages ctx_pipeline

.PHONY: all clean
.SECONDARY:
all: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits nonzero on an error, and timeout gives 124
$(BUILD)/%.pass: $(BUILD)/%
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 40 $(BUILD)/$*.log; exit 1; }
	grep -v 'thread' $(BUILD)/$*.log | tail -n 4
	touch $@

clean:
	rm -f $(addprefix $(BUILD)/,$(MODELS)) $(addprefix $(BUILD)/,$(addsuffix .c,$(MODELS))) \
	      $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS))) $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))
