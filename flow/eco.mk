# Included at the end of the Makefile, whose stamp, TECH, RC, SDC and OPENROAD it uses.
default_goal := $(.DEFAULT_GOAL)

.PHONY: eco

eco: $(BUILD_DIR)/8_eco.odb

$(BUILD_DIR)/stamps/eco: flow/eco.tcl $(BUILD_DIR)/7_route.odb $(TECH) $(RC) $(SDC) FORCE
	$(call stamp)

# The repair session, and each routing session that a session before it asks for in 8_eco_next
# (phase, round and log; flow/eco.tcl), run one after another. The stage has succeeded only if the
# last session wrote 8_eco.odb.
$(BUILD_DIR)/8_eco.odb: $(BUILD_DIR)/stamps/eco
	@mkdir -p $(BUILD_DIR)/logs
	rm -f $(BUILD_DIR)/8_eco_next $(BUILD_DIR)/8_eco.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/8_eco.log flow/eco.tcl
	while [ -f $(BUILD_DIR)/8_eco_next ]; do \
	  read phase round log < $(BUILD_DIR)/8_eco_next && rm $(BUILD_DIR)/8_eco_next && \
	  echo "eco: session $$phase, round $$round, log $$log" && \
	  ECO_PHASE=$$phase ECO_ROUND=$$round $(OPENROAD) -log $$log flow/eco.tcl || exit 1; \
	done
	test -f $(BUILD_DIR)/8_eco.odb

.DEFAULT_GOAL := $(default_goal)
