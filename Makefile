# Every OpenROAD stage runs with this many threads. Results can move with the thread count,
# so it stays fixed at 8 for every run that is recorded under runs/ and in CI.
THREADS ?= 8
CONTEXTS ?= 64
SIZES := 56 64 72 80

export FLOW_HOME ?= /opt/orfs/flow
export TECH_DIR := build/tech
export BUILD_DIR := build/gneiss_ctx

TECH := $(TECH_DIR)/settings.tcl build/stamps/tech
RTL := $(wildcard rtl/*.v)
SDC := sdc/gneiss_ctx_func.sdc sdc/gneiss_ctx_shift.sdc
RC := flow/layer_rc.tcl
OPENROAD := openroad -exit -no_splash -threads $(THREADS)

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all tech synth floorplan scan pdn place cts groute route finish gds sizes bench mutants early check-layout check-layout-bad ci model clean FORCE

all: place

# A stamp holds the checksums of a stage's inputs and is rewritten only when one of them
# changes, so a stage reruns on a change of content and never on a bare timestamp.
define stamp
@mkdir -p $(@D)
@{ sha1sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# technology set-up
tech: $(TECH_DIR)/settings.tcl

build/stamps/tech: flow/tech.tcl FORCE
	$(call stamp,$(FLOW_HOME))

$(TECH_DIR)/settings.tcl: build/stamps/tech
	tclsh flow/tech.tcl

# synthesis
synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/stamps/synth: flow/synth.tcl flow/map_clock_gate.v design.json $(RTL) $(TECH) FORCE
	$(call stamp,CONTEXTS=$(CONTEXTS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/stamps/synth
	@mkdir -p $(BUILD_DIR)/logs
	CONTEXTS=$(CONTEXTS) yosys -q -c flow/synth.tcl -l $(BUILD_DIR)/logs/1_synth.log

# floorplan, scan, power grid and placement
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
place: $(BUILD_DIR)/5_place.odb

$(BUILD_DIR)/stamps/floorplan: flow/floorplan.tcl $(BUILD_DIR)/1_synth.v $(TECH) $(SDC) FORCE
	$(call stamp)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/stamps/floorplan
	@mkdir -p $(BUILD_DIR)/logs
	$(OPENROAD) -log $(BUILD_DIR)/logs/2_floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/stamps/scan: flow/scan.tcl $(BUILD_DIR)/2_floorplan.odb $(TECH) $(SDC) FORCE
	$(call stamp)

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/stamps/scan
	$(OPENROAD) -log $(BUILD_DIR)/logs/3_scan.log flow/scan.tcl

$(BUILD_DIR)/stamps/pdn: flow/pdn.tcl $(BUILD_DIR)/3_scan.odb $(TECH) FORCE
	$(call stamp)

$(BUILD_DIR)/4_pdn.odb: $(BUILD_DIR)/stamps/pdn
	$(OPENROAD) -log $(BUILD_DIR)/logs/4_pdn.log flow/pdn.tcl

$(BUILD_DIR)/stamps/place: flow/place.tcl $(BUILD_DIR)/4_pdn.odb $(TECH) $(RC) $(SDC) FORCE
	$(call stamp)

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/stamps/place
	$(OPENROAD) -log $(BUILD_DIR)/logs/5_place.log flow/place.tcl

# clock tree, routing and finishing
VIEW_CORNERS := ss tt ff
PYTHON_EXE ?= python3

cts: $(BUILD_DIR)/6_cts.odb
groute: $(BUILD_DIR)/7_groute.odb
route: $(BUILD_DIR)/7_route.odb
finish: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/stamps/cts: flow/cts.tcl $(BUILD_DIR)/5_place.odb $(TECH) $(RC) $(SDC) FORCE
	$(call stamp)

$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/stamps/cts
	$(OPENROAD) -log $(BUILD_DIR)/logs/6_cts.log flow/cts.tcl

$(BUILD_DIR)/stamps/groute: flow/groute.tcl $(BUILD_DIR)/6_cts.odb $(TECH) $(RC) $(SDC) FORCE
	$(call stamp)

$(BUILD_DIR)/7_groute.odb: $(BUILD_DIR)/stamps/groute
	$(OPENROAD) -log $(BUILD_DIR)/logs/7_groute.log flow/groute.tcl

$(BUILD_DIR)/stamps/route: flow/route.tcl $(BUILD_DIR)/7_groute.odb $(TECH) $(RC) $(SDC) FORCE
	$(call stamp)

$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/stamps/route
	$(OPENROAD) -log $(BUILD_DIR)/logs/7_route.log flow/route.tcl

$(BUILD_DIR)/stamps/finish: flow/finish.tcl $(BUILD_DIR)/8_eco.odb $(TECH) $(SDC) FORCE
	$(call stamp)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/stamps/finish
	$(OPENROAD) -log $(BUILD_DIR)/logs/8_finish.log flow/finish.tcl

$(BUILD_DIR)/stamps/gds: flow/gds.py $(BUILD_DIR)/final.odb $(TECH) FORCE
	$(call stamp)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/stamps/gds
	$(PYTHON_EXE) flow/gds.py

# trial synthesis at every accepted context count
sizes: runs/synthesis_sizes.csv

build/sizes/%/stamps/synth: flow/synth.tcl flow/map_clock_gate.v design.json $(RTL) $(TECH) FORCE
	$(call stamp,CONTEXTS=$*)

build/sizes/%/1_synth.v: build/sizes/%/stamps/synth
	@mkdir -p build/sizes/$*/logs
	BUILD_DIR=build/sizes/$* CONTEXTS=$* yosys -q -c flow/synth.tcl -l build/sizes/$*/logs/1_synth.log

runs/synthesis_sizes.csv: $(foreach size,$(SIZES),build/sizes/$(size)/1_synth.v)
	@mkdir -p runs
	head -n 1 build/sizes/$(firstword $(SIZES))/reports/synth_summary.csv > $@
	for size in $(SIZES); do tail -n 1 build/sizes/$$size/reports/synth_summary.csv; done >> $@

# verification
bench:
	signoff run signoff/gneiss_ctx.toml -j $(THREADS) --only lock,design,bench --out build/signoff/gneiss_ctx.bench

mutants:
	signoff run signoff/gneiss_ctx.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/gneiss_ctx.mutants

early: $(BUILD_DIR)/5_place.odb
	signoff run signoff/gneiss_ctx.toml -j $(THREADS) --early $(BUILD_DIR)/5_place.odb --out build/signoff/gneiss_ctx.early

check-layout: $(BUILD_DIR)/5_place.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/check_layout.log scripts/check_layout.tcl

check-layout-bad: $(BUILD_DIR)/5_place.odb
	$(MAKE) -f tests/Makefile check-layout-bad THREADS=$(THREADS)

ci: mutants mutant-proofs mutant-proofs-bad early check-layout check-layout-bad reset-sim reset-sim-bad vt-share-place vt-share-bad

vt-share-place: $(BUILD_DIR)/5_place.odb
	$(MAKE) vt-share DB=$(BUILD_DIR)/5_place.odb

# Full sign-off of the finished layout, then the project's own checks on it. The verdict of the
# sign-off run decides the exit status, but the own checks run whatever it is.
signoff: $(BUILD_DIR)/final.odb views
	status=0; \
	signoff run signoff/gneiss_ctx.toml -j $(THREADS) --out build/signoff/gneiss_ctx || status=$$?; \
	$(MAKE) -k checks clock-skew-bad rc-correlation endpoint-slack check-views check-views-bad DB=$(BUILD_DIR)/final.odb THREADS=$(THREADS) || status=1; \
	exit $$status

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD_DIR) build/sizes build/stamps

# project checks
include flow/checks.mk
include flow/timing.mk
include flow/mutants.mk
include flow/eco.mk
include flow/views.mk

# the final layout check waits for the layout, and the SLVT case for the technology set-up
check-final: $(BUILD_DIR)/final.odb
vt-share-bad: $(TECH_DIR)/settings.tcl
