# Included at the end of the Makefile, whose stamp, TECH, SDC and OPENROAD it uses.
default_goal := $(.DEFAULT_GOAL)

ROUTE_DB ?= build/gneiss_ctx/7_route.odb
GROUTE_DB ?= build/gneiss_ctx/7_groute.odb
PLACE_DB ?= build/gneiss_ctx/5_place.odb
CTS_DB ?= build/gneiss_ctx/6_cts.odb
SPEF ?=
LAYER_RC ?= flow/layer_rc.tcl
RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
TIMING_DIR ?= $(BUILD_DIR)/timing
BAD_DIR = $(TIMING_DIR)/bad

# Make passes command-line variables such as SPEF to every recipe, so each script call below sets
# its whole environment.
EXTRACTED_SPEF = $(or $(SPEF),$(TIMING_DIR)/7_route.spef)
TIMING_ENV = LAYER_RC=$(LAYER_RC) RCX_RULES=$(RCX_RULES)

.PHONY: rc-correlation rc-regression rc-correlation-bad endpoint-slack endpoint-slack-bad endpoint-breakdown stage-margins

# extraction
$(TIMING_DIR)/stamps/extract: $(ROUTE_DB) $(RCX_RULES) scripts/extract_spef.tcl FORCE
	$(call stamp,$(ROUTE_DB))

$(TIMING_DIR)/7_route.spef: $(TIMING_DIR)/stamps/extract
	cd $(TIMING_DIR) && ODB=$(abspath $(ROUTE_DB)) SPEF_OUT=7_route.spef $(TIMING_ENV) \
	  $(OPENROAD) -log extract.log $(abspath scripts/extract_spef.tcl)

# endpoint slack at each side
$(TIMING_DIR)/stamps/groute_slack: $(GROUTE_DB) $(LAYER_RC) $(TECH) $(SDC) scripts/slack_table.tcl FORCE
	$(call stamp,$(GROUTE_DB))

$(TIMING_DIR)/groute_slack.txt: $(TIMING_DIR)/stamps/groute_slack
	ODB=$(GROUTE_DB) SPEF= ESTIMATE=global_routing CLOCKS=propagated TABLE=$@ \
	  ESTIMATE_SPEF=$(TIMING_DIR)/groute_estimate.spef $(TIMING_ENV) \
	  $(OPENROAD) -log $(TIMING_DIR)/groute_slack.log scripts/slack_table.tcl

$(TIMING_DIR)/stamps/route_slack: $(ROUTE_DB) $(EXTRACTED_SPEF) $(TECH) $(SDC) scripts/slack_table.tcl FORCE
	$(call stamp,$(ROUTE_DB) $(EXTRACTED_SPEF))

$(TIMING_DIR)/route_slack.txt: $(TIMING_DIR)/stamps/route_slack
	ODB=$(ROUTE_DB) SPEF=$(EXTRACTED_SPEF) CLOCKS=propagated TABLE=$@ ESTIMATE_SPEF= $(TIMING_ENV) \
	  $(OPENROAD) -log $(TIMING_DIR)/route_slack.log scripts/slack_table.tcl

# Placement is timed with ideal clocks and the clock tree with the placement estimate, as each
# stage saw itself.
$(TIMING_DIR)/stamps/place_slack: $(PLACE_DB) $(LAYER_RC) $(TECH) $(SDC) scripts/slack_table.tcl FORCE
	$(call stamp,$(PLACE_DB))

$(TIMING_DIR)/place_slack.txt: $(TIMING_DIR)/stamps/place_slack
	ODB=$(PLACE_DB) SPEF= ESTIMATE=placement CLOCKS=ideal TABLE=$@ ESTIMATE_SPEF= $(TIMING_ENV) \
	  $(OPENROAD) -log $(TIMING_DIR)/place_slack.log scripts/slack_table.tcl

$(TIMING_DIR)/stamps/cts_slack: $(CTS_DB) $(LAYER_RC) $(TECH) $(SDC) scripts/slack_table.tcl FORCE
	$(call stamp,$(CTS_DB))

$(TIMING_DIR)/cts_slack.txt: $(TIMING_DIR)/stamps/cts_slack
	ODB=$(CTS_DB) SPEF= ESTIMATE=placement CLOCKS=propagated TABLE=$@ ESTIMATE_SPEF= $(TIMING_ENV) \
	  $(OPENROAD) -log $(TIMING_DIR)/cts_slack.log scripts/slack_table.tcl

# checks
# The per-layer values are read from the extracted network itself. The net-by-net regression
# beside it writes the net table of the endpoint breakdown.
rc-correlation:
	ROUTE_DB=$(ROUTE_DB) SPEF_OUT=$(TIMING_DIR)/rc_correlation.spef TABLE=$(TIMING_DIR)/rc_layers.txt $(TIMING_ENV) \
	  $(OPENROAD) -log $(TIMING_DIR)/rc_correlation.log scripts/rc_correlation.tcl

rc-regression: $(TIMING_DIR)/groute_slack.txt $(EXTRACTED_SPEF)
	ROUTE_DB=$(ROUTE_DB) SPEF=$(EXTRACTED_SPEF) ESTIMATE_SPEF=$(TIMING_DIR)/groute_estimate.spef \
	  NET_TABLE=$(TIMING_DIR)/rc_nets.txt $(TIMING_ENV) \
	  $(OPENROAD) -log $(TIMING_DIR)/rc_regression.log scripts/rc_regression.tcl

# The check must fail on an estimate with M5 capacitance halved, on a SPEF of the same route with
# every R and C scaled by 1.5 put in place of its own, on the platform's single placement value
# and on a missing database.
rc-correlation-bad:
	@mkdir -p $(BAD_DIR)
	$(MAKE) $(EXTRACTED_SPEF)
	awk '/^\*D_NET/ { $$3 *= 1.5 } /^\*(CAP|RES)/ { scaled = 1 } /^\*(CONN|END)/ { scaled = 0 } \
	  scaled && $$1 ~ /^[0-9]+$$/ { $$NF *= 1.5 } { print }' $(EXTRACTED_SPEF) > $(BAD_DIR)/rc_scaled.spef
	! ROUTE_DB=$(ROUTE_DB) SPEF_OUT=$(BAD_DIR)/rc_light.spef SPEF_CHECK=$(BAD_DIR)/rc_scaled.spef TABLE=$(BAD_DIR)/rc_light.txt \
	  LAYER_RC=tests/cases/layer_rc_m5_light.tcl RCX_RULES=$(RCX_RULES) \
	  $(OPENROAD) scripts/rc_correlation.tcl > $(BAD_DIR)/check_rc_light.log
	grep -q '^FAIL rc_correlation: estimate over extracted off by more than 5% on .*M5 capacitance 0\.[3-5]' $(BAD_DIR)/check_rc_light.log
	grep -q '^FAIL rc_correlation: .* nets differ from the SPEF' $(BAD_DIR)/check_rc_light.log
	! ROUTE_DB=$(ROUTE_DB) SPEF_OUT=$(BAD_DIR)/rc_platform.spef TABLE=$(BAD_DIR)/rc_platform.txt \
	  LAYER_RC=tests/cases/layer_rc_platform_wire.tcl RCX_RULES=$(RCX_RULES) \
	  $(OPENROAD) scripts/rc_correlation.tcl > $(BAD_DIR)/check_rc_platform.log
	grep -q '^FAIL rc_correlation: placement and clock-tree estimate .*signal horizontal resistance 1\.[5-8]' $(BAD_DIR)/check_rc_platform.log
	! ROUTE_DB=$(BAD_DIR)/missing.odb SPEF_OUT=$(BAD_DIR)/rc_missing.spef TABLE=$(BAD_DIR)/rc_missing.txt $(TIMING_ENV) \
	  $(OPENROAD) scripts/rc_correlation.tcl > $(BAD_DIR)/check_rc_missing.log
	grep -q '^FAIL inputs' $(BAD_DIR)/check_rc_missing.log
	@echo "rc-correlation-bad: the light M5 estimate, the scaled SPEF, the platform's placement estimate and the missing database all fail"

endpoint-slack: $(TIMING_DIR)/groute_slack.txt $(TIMING_DIR)/route_slack.txt
	ESTIMATE_TABLE=$(TIMING_DIR)/groute_slack.txt EXTRACTED_TABLE=$(TIMING_DIR)/route_slack.txt \
	  $(OPENROAD) -log $(TIMING_DIR)/endpoint_slack.log scripts/endpoint_slack.tcl

endpoint-breakdown: $(TIMING_DIR)/groute_slack.txt $(EXTRACTED_SPEF)
	$(MAKE) rc-regression
	test -s $(TIMING_DIR)/rc_nets.txt
	GROUTE_DB=$(GROUTE_DB) SPEF=$(EXTRACTED_SPEF) NET_TABLE=$(TIMING_DIR)/rc_nets.txt \
	  WORK_DIR=$(TIMING_DIR)/breakdown $(TIMING_ENV) \
	  $(OPENROAD) -log $(TIMING_DIR)/endpoint_breakdown.log scripts/endpoint_breakdown.tcl

stage-margins: $(foreach stage,place cts groute route,$(TIMING_DIR)/$(stage)_slack.txt)
	STAGE_TABLES="$(foreach stage,place cts groute route,$(stage)=$(TIMING_DIR)/$(stage)_slack.txt)" \
	  $(OPENROAD) -log $(TIMING_DIR)/stage_margins.log scripts/stage_margins.tcl

# The check must fail on the routed database read with every extracted R and C scaled by 1.5, on a
# table that has lost a tenth of its endpoints, on a SPEF without every fiftieth net, and on a
# missing SPEF.

endpoint-slack-bad: $(TIMING_DIR)/groute_slack.txt $(TIMING_DIR)/route_slack.txt $(EXTRACTED_SPEF)
	@mkdir -p $(BAD_DIR)
	awk '/^\*D_NET/ { $$3 *= 1.5 } /^\*(CAP|RES)/ { scaled = 1 } /^\*(CONN|END)/ { scaled = 0 } \
	  scaled && $$1 ~ /^[0-9]+$$/ { $$NF *= 1.5 } { print }' $(EXTRACTED_SPEF) > $(BAD_DIR)/scaled.spef
	ODB=$(ROUTE_DB) SPEF=$(BAD_DIR)/scaled.spef CLOCKS=propagated TABLE=$(BAD_DIR)/scaled_slack.txt ESTIMATE_SPEF= $(TIMING_ENV) \
	  $(OPENROAD) scripts/slack_table.tcl > $(BAD_DIR)/scaled_slack.log
	! ESTIMATE_TABLE=$(TIMING_DIR)/groute_slack.txt EXTRACTED_TABLE=$(BAD_DIR)/scaled_slack.txt \
	  $(OPENROAD) scripts/endpoint_slack.tcl > $(BAD_DIR)/check_scaled.log
	grep -q '^FAIL endpoint_slack' $(BAD_DIR)/check_scaled.log
	awk 'NR % 10' $(TIMING_DIR)/route_slack.txt > $(BAD_DIR)/thinned_slack.txt
	! ESTIMATE_TABLE=$(TIMING_DIR)/groute_slack.txt EXTRACTED_TABLE=$(BAD_DIR)/thinned_slack.txt \
	  $(OPENROAD) scripts/endpoint_slack.tcl > $(BAD_DIR)/check_thinned.log
	grep -q '^FAIL endpoints' $(BAD_DIR)/check_thinned.log
	awk '/^\*D_NET/ { count++; dropped = count % 50 == 0 } !dropped { print } /^\*END/ { dropped = 0 }' \
	  $(EXTRACTED_SPEF) > $(BAD_DIR)/holed.spef
	! ODB=$(ROUTE_DB) SPEF=$(BAD_DIR)/holed.spef CLOCKS=propagated TABLE=$(BAD_DIR)/holed_slack.txt ESTIMATE_SPEF= \
	  $(OPENROAD) scripts/slack_table.tcl > $(BAD_DIR)/check_holed.log
	grep -q '^FAIL inputs: .* have no parasitics' $(BAD_DIR)/check_holed.log
	! ODB=$(ROUTE_DB) SPEF=$(BAD_DIR)/missing.spef CLOCKS=propagated TABLE=$(BAD_DIR)/missing_slack.txt ESTIMATE_SPEF= \
	  $(OPENROAD) scripts/slack_table.tcl > $(BAD_DIR)/check_missing.log
	grep -q '^FAIL inputs' $(BAD_DIR)/check_missing.log
	@echo "endpoint-slack-bad: the scaled SPEF, the thinned endpoint set, the holed SPEF and the missing SPEF all fail"

.DEFAULT_GOAL := $(default_goal)
