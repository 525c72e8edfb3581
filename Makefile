# Mistley-FRM build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(REPO)/build
override BUILD := $(abspath $(BUILD))
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
export TMPDIR ?= /tmp

DESIGN := mistley_frm
OUT := $(BUILD)/$(DESIGN)
KEYS := $(BUILD)/keys
RESULTS := $(BUILD)/flow/results/sky130hd/$(DESIGN)/base
REPORTS := $(BUILD)/flow/reports/sky130hd/$(DESIGN)/base
LOGS := $(BUILD)/flow/logs/sky130hd/$(DESIGN)/base

# RTL from design.json; FLOW_ARGS passes further flow variables
VERILOG_FILES ?= $(addprefix $(REPO)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(REPO)/design.json"))["files"]))' 2>/dev/null))
FLOW_ARGS ?=
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(REPO)/flow/config.mk \
       FLOW_HOME=$(FLOW_HOME) MISTLEY_BUILD=$(BUILD) WORK_HOME=$(BUILD)/flow VERILOG_FILES="$(VERILOG_FILES)" $(FLOW_ARGS)

# Inputs of each stage
VIEW_INPUTS := flow/sram_views.py
SYNTH_INPUTS := flow/config.mk flow/synth.mk flow/func.sdc $(wildcard design.json)
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.mk flow/floorplan.tcl flow/floorplan.py flow/tapcell.tcl flow/pdn.tcl \
                    flow/scan_replace.tcl
GLOBAL_PLACE_INPUTS := flow/config.mk flow/place.mk flow/pre_global_place.tcl flow/post_global_place.tcl flow/pin_registers.tcl flow/sram_pin_buffers.tcl \
                       flow/scan_stitch.tcl
PLACE_INPUTS := flow/config.mk flow/place.mk flow/connect_supplies.tcl flow/conb_padding.tcl

# Write a key file from the hash of files and settings, only when it changes.
# Each stage depends on its key file alone, so it runs again when the content
# of its inputs changes, and not when a file is merely touched. The build
# folder's and the checkout's paths are left out of the hash, so that a build
# folder serves any checkout of the same files.
define key
@mkdir -p $(KEYS)
@{ cd $(REPO) && sha256sum $(2) && echo '$(FLOW_ARGS)' '$(3)'; } | sed -e 's|$(BUILD)|@BUILD@|g' -e 's|$(REPO)|@REPO@|g' \
  | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "make: inputs of $(notdir $(basename $(1))) changed"; fi
endef

.PHONY: test-checks check-read-hold

# Proof that the AXI4-Lite slave holds rd_addr through the axil_clk edge
# before each edge that takes the read answer, on which the read answer's
# multicycle path in flow/func.sdc rests; it is also seen to fail on a slave
# that loads rd_addr as the read starts (tests/test_read_hold.sh)
check-read-hold:
	bash $(REPO)/tests/test_read_hold.sh $(BUILD)/checks/read_hold
.PHONY: all views synth floorplan global-place place timing-report ci ci-place check-floorplan early image model check-xprop check-latency check-clocks check-scan signoff FORCE
all: place

# SRAM views
views: $(BUILD)/platform/views.done
$(KEYS)/views.key: FORCE
	$(call key,$@,$(VIEW_INPUTS))
$(BUILD)/platform/views.done: $(KEYS)/views.key
	python3 $(REPO)/flow/sram_views.py --out $(BUILD)/platform
	touch $@

# Synthesis
synth: $(OUT)/synth.v
$(KEYS)/synth.key: FORCE $(BUILD)/platform/views.done
	$(call key,$@,$(SYNTH_INPUTS) $(VERILOG_FILES) $(wildcard $(BUILD)/platform/*.lef $(BUILD)/platform/*.lib))
$(OUT)/synth.v: $(KEYS)/synth.key
	@test -n "$(strip $(VERILOG_FILES))" || { echo "make: no RTL, design.json lists no files"; exit 1; }
	@mkdir -p $(OUT)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $@

# Floorplan, macros, taps, grid and scan flops
floorplan: $(OUT)/floorplan.odb
$(KEYS)/floorplan.key: FORCE $(OUT)/synth.v
	$(call key,$@,$(FLOORPLAN_INPUTS) $(OUT)/synth.v $(RESULTS)/1_synth.sdc)
$(OUT)/floorplan.odb: $(KEYS)/floorplan.key
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

# Global placement and scan stitching
global-place: $(OUT)/global_placed.odb
$(KEYS)/global_place.key: FORCE $(OUT)/floorplan.odb
	$(call key,$@,$(GLOBAL_PLACE_INPUTS) $(KEYS)/floorplan.key)
$(OUT)/global_placed.odb: $(KEYS)/global_place.key
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $@

# Repair and detailed placement
place: $(OUT)/placed.odb
$(KEYS)/place.key: FORCE $(OUT)/global_placed.odb
	$(call key,$@,$(PLACE_INPUTS) $(KEYS)/global_place.key)
$(OUT)/placed.odb: $(KEYS)/place.key
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS)/3_place.sdc $(OUT)/placed.sdc
	cp $(RESULTS)/3_place.odb $@
	$(MAKE) --no-print-directory timing-report STAGE_ODB=3_place.odb STAGE_SDC=3_place.sdc STAGE=placed

# Setup and hold of a stage at each corner alone
timing-report:
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(REPO)/flow/report_timing.tcl CORNERS=$$corner TIMING_ODB=$(STAGE_ODB) \
	    TIMING_SDC=$(STAGE_SDC) RUN_LOG_NAME_STEM=timing_$(STAGE)_$$corner > /dev/null || exit 1; \
	  cp $(LOGS)/timing_$(STAGE)_$$corner.log $(OUT)/$(STAGE)_timing_$$corner.rpt; \
	done
	grep -h "^timing:\|^tns\|^worst" $(OUT)/$(STAGE)_timing_*.rpt

# Flow checks through global placement, for CI
# Constraints are read as sign-off reads them, at 13.2 ns
ci-place: $(OUT)/global_placed.odb
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(REPO)/flow/place_checks.tcl CHECK_ODB=3_3_place_gp.odb CHECK_SDC=$(REPO)/flow/$$mode.sdc \
	    CLK_PERIOD_NS= RUN_LOG_NAME_STEM=check_$$mode | grep "^check:" || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan PLACED=$(OUT)/global_placed.odb CHECK_ARGS=--stitched

# Floorplan and scan targets held against the placed design and the settings
PLACED ?= $(OUT)/placed.odb
CHECK_ARGS ?= --stitched --legalized
check-floorplan:
	openroad -python -exit $(REPO)/scripts/check_floorplan.py --synth $(RESULTS)/1_synth.odb \
	  --floorplan $(RESULTS)/2_1_floorplan.odb --placed $(PLACED) \
	  --settings "$$($(ORFS) print-CORE_UTILIZATION print-CORE_ASPECT_RATIO print-MIN_ROUTING_LAYER \
	  print-MAX_ROUTING_LAYER print-MACRO_ROWS_HALO_X print-MACRO_ROWS_HALO_Y)" $(CHECK_ARGS)

# Continuous integration: sources, bench, flow through global placement and
# the early sign-off checks on its database
ci:
	cd $(REPO) && python3 -m unittest discover -s model
	cd $(REPO) && signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 8
	$(MAKE) --no-print-directory ci-place
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory test-checks
	$(MAKE) --no-print-directory check-read-hold

# Tests of the project's own check scripts, each seen to fail on bad input;
# the frozen-layout test moves a macro, a clock buffer and a pin in copies of
# the clock-tree database
test-checks: $(OUT)/cts.odb
	bash $(REPO)/tests/test_area_account.sh
	bash $(REPO)/tests/test_eco_checks.sh $(OUT)/cts.odb $(BUILD)/checks/eco_tests

# Protocol models, outside CI
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	cd $(REPO) && python3 model/murphi/run_models.py --build $(BUILD)/model --threads 2

# Own checks of what sign-off does not measure
check-xprop:
	cd $(REPO) && python3 scripts/run_xprop.py --build $(BUILD)/checks/xprop

check-latency:
	cd $(REPO) && python3 scripts/run_latency.py --build $(BUILD)/checks/latency

# Scan chains traced and shifted on a stitched database's netlist
SCAN_ODB ?= $(OUT)/final.odb
check-scan:
	cd $(REPO) && python3 scripts/run_scan_flush.py --odb $(SCAN_ODB) --build $(BUILD)/checks/scan

# Clock trees at each corner in a session of its own, since a second corner
# in one session gives the fast view slow delays
CLOCK_ODB ?= $(OUT)/final.odb
CLOCK_CHECKS := $(BUILD)/checks/clocks
check-clocks: $(BUILD)/platform/views.done
	@mkdir -p $(CLOCK_CHECKS)
	for corner in slow fast; do \
	  rules=$$([ $$corner = slow ] && echo max || echo min); \
	  rm -f $(LOGS)/clocks_$$corner.log $(CLOCK_CHECKS)/$$corner.log; \
	  $(ORFS) NUM_CORES=4 run RUN_SCRIPT=$(REPO)/scripts/clock_report.tcl CORNERS=$$corner CLK_PERIOD_NS= \
	    CLOCK_ODB=$(abspath $(CLOCK_ODB)) CLOCK_SDC=$(REPO)/flow/func.sdc \
	    MISTLEY_RCX_RULES=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$$rules.calibre \
	    RUN_LOG_NAME_STEM=clocks_$$corner 2>&1 | grep -i "^clocks:\|error"; \
	  cp $(LOGS)/clocks_$$corner.log $(CLOCK_CHECKS)/$$corner.log || true; \
	done
	python3 $(REPO)/scripts/check_clocks.py --log slow=$(CLOCK_CHECKS)/slow.log --log fast=$(CLOCK_CHECKS)/fast.log \
	  --clocks clk axil_clk --macros 10 --csv $(CLOCK_CHECKS)/clocks.csv

# Own checks that stand beside the sign-off command
OWN_CHECKS := check-xprop check-latency check-floorplan check-scan check-clocks routed-timing \
              check-eco-touched check-frozen-layout check-read-hold

# Rebuild rev A to GDS, apply the rev B rounds, build the hand-off views, run
# the whole sign-off of both revisions and every own check. A failing own
# check that signoff/pending lists under its name is reported as open.
signoff: final revb handoff
	@status=0; \
	cd $(REPO) && { signoff run signoff/$(DESIGN).toml -j 8 || status=1; }; \
	cd $(REPO) && { signoff run signoff/$(DESIGN)_revb.toml -j 8 || status=1; }; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "signoff: $$check passed"; \
	  elif grep -q "^$$check[[:space:]]" signoff/pending 2>/dev/null; then echo "signoff: $$check failed, open in signoff/pending"; \
	  else echo "signoff: $$check failed"; status=1; fi; \
	done; \
	exit $$status

# Sign-off's early checks on the placed database
EARLY_ODB ?= $(OUT)/global_placed.odb
early:
	cd $(REPO) && signoff run signoff/$(DESIGN).toml --early $(EARLY_ODB)

# Layout picture of a stage's database
IMAGE_ODB ?= $(OUT)/placed.odb
IMAGE_PNG ?= $(OUT)/$(basename $(notdir $(IMAGE_ODB))).png
image:
	echo "read_db $(IMAGE_ODB); write_def $(IMAGE_PNG:.png=.def)" > $(OUT)/image_def.tcl
	openroad -exit -no_init $(OUT)/image_def.tcl > /dev/null
	klayout -zz -r $(REPO)/flow/layout_image.py -rd def=$(IMAGE_PNG:.png=.def) -rd png=$(IMAGE_PNG) \
	  -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(wildcard $(BUILD)/platform/*.lef)"
	rm $(IMAGE_PNG:.png=.def) $(OUT)/image_def.tcl

include flow/backend.mk eco/eco.mk flow/handoff.mk

FORCE:
