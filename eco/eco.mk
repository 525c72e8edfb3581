# Timing ECO stages

ECO_INPUTS := flow/config.mk flow/func.sdc eco/eco.mk eco/eco_round.tcl
ECO_THREADS := 12
ECO_ARGS = NUM_CORES=$(ECO_THREADS) ECO_DIODE_END_ITER=$(ECO_DIODE_END_ITER) ECO_RCX_MAX=$(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
           ECO_RCX_MIN=$(RCX_RULES_DIR)/rules.openrcx.sky130A.min.calibre
ECO_RESULTS = $(BUILD)/flow/results/sky130hd/$(DESIGN)/$(1)
ECO_LOGS = $(BUILD)/flow/logs/sky130hd/$(DESIGN)/$(1)

# Stop a round or its GDS step that runs past these, rather than let it hang.
# Run r15's rev A stage took 25 minutes for its first detailed route on
# twelve threads and was still in its first diode pass at 97 minutes.
ECO_TIME_LIMIT := 150m
ECO_GDS_TIME_LIMIT := 30m

# Iterations of the detailed route in each diode pass. In run r15 the first
# diode pass's route still held 5, then 2, met1 violations beside the new
# diodes past iteration 46, while the stage's first route had ended clean.
# A pass that stops here with violations left goes on to the next pass,
# whose route starts from them.
ECO_DIODE_END_ITER := 24

# Farthest a new or resized cell may move in legalization, in um
ECO_MAX_DISPLACEMENT := 50

# Sign-off's parasitics of the start database, if at hand; the round
# extracts its own otherwise
ECO_SPEF_DIR ?=

# Rev B: rev A's routed database at 12.7 ns, in at most three rounds
REVB := $(BUILD)/$(DESIGN)_revb
REVB_PERIOD := 12.7
REVB_ROUNDS := round1 round2
REVB_LAST := $(lastword $(REVB_ROUNDS))
TOUCHED_PCT := 3

.PHONY: revb check-eco-touched check-frozen-layout test-eco-checks

# Run one round in a flow variant of its own, so that the flow's GDS step
# finds the round's DEF. Arguments: round, variant, start database, edits,
# period, then the start's parasitics, if at hand. Without them a run of its
# own extracts the start first, since extraction rewrites the stored wires
# into an order that the detailed router misreads (DRT-1010).
define eco_round
rm -rf $(call ECO_RESULTS,$(2))
$(if $(6),,$(call eco_run,$(1),$(2),$(3),$(4),$(5),$(1)_extract,ECO_EXTRACT_ONLY=1 ECO_SPEF_DIR=$(call ECO_RESULTS,$(2))/start_parasitics,start parasitics written))
$(call eco_run,$(1),$(2),$(3),$(4),$(5),$(1),ECO_SPEF_DIR=$(or $(6),$(call ECO_RESULTS,$(2))/start_parasitics),done)
endef

# One session of a round. Arguments: round, variant, start database, edits,
# period, log name, further variables, then the line that ends the session.
define eco_run
timeout -k 1m $(ECO_TIME_LIMIT) $(ORFS) $(ECO_ARGS) FLOW_VARIANT=$(2) CLK_PERIOD_NS=$(5) ECO_ROUND=$(1) \
  ECO_START_ODB=$(3) ECO_EDITS=$(REPO)/$(4) ECO_OUT=$(call ECO_RESULTS,$(2)) ECO_MAX_DISPLACEMENT=$(ECO_MAX_DISPLACEMENT) $(7) \
  run RUN_SCRIPT=$(REPO)/eco/eco_round.tcl RUN_LOG_NAME_STEM=eco_$(6) | grep "^eco:\|ERROR\|^Error" \
  || { echo "eco: $(6): failed, or stopped at the limit of $(ECO_TIME_LIMIT)"; exit 1; }
grep -q "^eco: $(1): .*$(8)" $(call ECO_LOGS,$(2))/eco_$(6).log
endef

# Copy a round's results under a name
define eco_copy
cp $(call ECO_RESULTS,$(1))/6_final.odb $(2).odb
cp $(call ECO_RESULTS,$(1))/6_final.def $(2).def
cp $(call ECO_RESULTS,$(1))/6_final.v $(2).v
endef

# Rev A: the ECO stage of make final (flow/backend.mk) runs in this flow
# variant
REVA_VARIANT := eco_reva

# Rev B: each round starts from the one before, the first from rev A
revb: $(REVB)/final.odb
$(KEYS)/eco_revb.key: FORCE $(OUT)/final.gds
	$(call key,$@,$(ECO_INPUTS) $(foreach round,$(REVB_ROUNDS),eco/revb_$(round).tcl) $(KEYS)/final.key,$(REVB_ROUNDS))
$(REVB)/final.odb: $(KEYS)/eco_revb.key
	@mkdir -p $(REVB)
	$(foreach round,$(REVB_ROUNDS),$(call eco_revb_round,$(round)))
	timeout -k 1m $(ECO_GDS_TIME_LIMIT) $(ORFS) $(FINAL_ARGS) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco_revb_$(REVB_LAST) do-gds
	cp $(call ECO_RESULTS,eco_revb_$(REVB_LAST))/6_final.gds $(REVB)/final.gds
	cp $(REVB)/$(REVB_LAST)_instances.tsv $(REVB)/final_instances.tsv
	$(call eco_copy,eco_revb_$(REVB_LAST),$(REVB)/final)
	$(MAKE) --no-print-directory check-eco-touched check-frozen-layout

# One rev B round, started from the previous round's database
define eco_revb_round
$(call eco_round,$(1),eco_revb_$(1),$(call revb_previous,$(1)),eco/revb_$(1).tcl,$(REVB_PERIOD))
$(call eco_copy,eco_revb_$(1),$(REVB)/$(1))
cp $(call ECO_RESULTS,eco_revb_$(1))/$(1)_touched.tsv $(call ECO_RESULTS,eco_revb_$(1))/$(1)_instances.tsv $(REVB)/
$(if $(filter $(1),$(firstword $(REVB_ROUNDS))),cp $(call ECO_RESULTS,eco_revb_$(1))/$(1)_start_instances.tsv $(REVB)/reva_instances.tsv)

endef
revb_previous = $(if $(filter $(1),$(firstword $(REVB_ROUNDS))),$(OUT)/final.odb,$(REVB)/$(word $(call round_index,$(1),-1),$(REVB_ROUNDS)).odb)
round_index = $(shell echo $$(( $(subst round,,$(1)) $(2) )))

# Instances touched by all rev B rounds against rev A, held to the cap
check-eco-touched:
	python3 $(REPO)/scripts/eco_touched.py --start $(REVB)/reva_instances.tsv --final $(REVB)/final_instances.tsv \
	  $(foreach round,$(REVB_ROUNDS),--round $(REVB)/$(round)_touched.tsv) --cap-percent $(TOUCHED_PCT)

# Macros, pins, clock tree cells and supply wires of rev B against rev A
check-frozen-layout:
	openroad -python -exit $(REPO)/scripts/check_frozen_layout.py --reference $(OUT)/final.odb --revised $(REVB)/final.odb

# Each ECO check seen to fail on a bad input, the layout check on copies of
# rev A with one macro, one clock buffer or one pin changed
test-eco-checks:
	$(REPO)/tests/test_eco_checks.sh $(OUT)/final.odb $(BUILD)/checks/eco
