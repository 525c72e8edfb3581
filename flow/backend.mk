# Clock tree, routing and GDS

CTS_INPUTS := flow/config.mk flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_balance.tcl
ROUTE_INPUTS := flow/config.mk flow/route.mk flow/pre_global_route.tcl flow/post_global_route.tcl flow/antenna_diodes.tcl \
                flow/antenna_diode_lib.tcl flow/pre_detail_route.tcl flow/post_detail_route.tcl
FINAL_INPUTS := flow/config.mk flow/final.mk flow/fill_layers.py flow/func.sdc eco/eco.mk eco/eco_round.tcl eco/reva.tcl \
                eco/port_balance.tcl flow/clock_balance.tcl flow/antenna_diode_lib.tcl

# The platform's settings override a design's, so these go on the command line
KLAYOUT_TECH := $(BUILD)/platform/sky130hd.lyt
RCX_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
FINAL_ARGS := KLAYOUT_TECH_FILE=$(KLAYOUT_TECH) RCX_RULES=$(RCX_RULES_DIR)/rules.openrcx.sky130A.nom.calibre

.PHONY: cts route final routed-timing layout-image congestion-image antenna-rounds

# Clock trees and timing repair
cts: $(OUT)/cts.odb
$(KEYS)/cts.key: FORCE $(OUT)/placed.odb
	$(call key,$@,$(CTS_INPUTS) $(KEYS)/place.key)
$(OUT)/cts.odb: $(KEYS)/cts.key
	$(ORFS) clean_cts
	$(ORFS) do-4_1_cts do-4_cts
	cp $(RESULTS)/4_cts.sdc $(OUT)/cts.sdc
	cp $(RESULTS)/4_cts.odb $@
	$(MAKE) --no-print-directory timing-report STAGE_ODB=4_cts.odb STAGE_SDC=4_cts.sdc STAGE=cts

# Global routing with repair and antenna diodes, decap, detailed routing
route: $(OUT)/routed.odb
$(KEYS)/route.key: FORCE $(OUT)/cts.odb
	$(call key,$@,$(ROUTE_INPUTS) $(KEYS)/cts.key)
$(OUT)/routed.odb: $(KEYS)/route.key
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(OUT)/global_routed.odb
	grep -h -i "total overflow\|GRT-0096" $(LOGS)/5_1_grt.log | tail -n 3 || true
	if ! $(ORFS) SKIP_ANTENNA_REPAIR_POST_DRT=1 do-5_2_route; then \
	  test -f $(RESULTS)/5_2_route_drt.odb || exit 1; \
	  echo "route: the antenna rounds in the detailed router's session stopped; its route before them goes on"; \
	  cp $(RESULTS)/5_2_route_drt.odb $(RESULTS)/5_2_route.odb; \
	fi
	grep -h "^antenna_diodes:" $(LOGS)/5_2_route.log || true
	$(MAKE) --no-print-directory antenna-rounds
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.sdc $(OUT)/routed.sdc
	cp $(RESULTS)/5_route.odb $@

# Antenna diodes on the detailed route, for what the rounds in the detailed
# router's own session (post_detail_route.tcl) leave: each round in a
# session of its own that starts from the last good database; a failed round
# keeps the one before. The flow's own rounds after detailed routing stop in
# the global router (GRT-0183 in run r08), so flow/antenna_diode_lib.tcl
# puts the diodes itself and reroutes only their nets, and in a session of
# its own the clock trunks too. None runs here from run r12 on: the rev A
# ECO stage of make final repairs what the detailed router's session leaves
# in the same way (two passes), and routes the trunks afresh once it routes
# anything, so a round here would route the trunks twice. Name rounds
# (ANTENNA_ROUNDS="1 2") to run them here as well.
ANTENNA_ROUNDS ?=
antenna-rounds:
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_antenna_0.odb
	@last=0; for round in $(ANTENNA_ROUNDS); do \
	  if $(ORFS) run RUN_SCRIPT=$(REPO)/flow/antenna_diodes.tcl ANTENNA_ROUND=$$round \
	       ANTENNA_START=5_2_route_antenna_$$last.odb ANTENNA_END=$(RESULTS)/5_2_route_antenna_$$round.odb \
	       RUN_LOG_NAME_STEM=5_2_antenna_$$round > /dev/null 2>&1 \
	     && grep -q "^antenna_diodes: done" $(LOGS)/5_2_antenna_$$round.log; then \
	    grep -h "^antenna_diodes:" $(LOGS)/5_2_antenna_$$round.log; last=$$round; \
	    if grep -q "nothing to repair\|, 0 nets over the ratio after" $(LOGS)/5_2_antenna_$$round.log; then break; fi; \
	  else \
	    echo "antenna-rounds: round $$round failed: $$(grep -h "ERROR\|^Error" $(LOGS)/5_2_antenna_$$round.log | head -n 1)"; \
	    echo "antenna-rounds: keeping round $$last"; break; \
	  fi; \
	done; \
	cp $(RESULTS)/5_2_route_antenna_$$last.odb $(RESULTS)/5_2_route.odb

# Metal fill, final report and GDS with the SRAMs' layout, then the rev A
# timing ECO stage on that database (eco/reva.tcl, at 13.2 ns): transitions,
# capacitance, hold and antennas that the flow left, each repaired on the
# extracted wires of the routed design. Its result is rev A's final
# database; the flow's own stays beside it as flow_final.
final: $(OUT)/reva_clean.done
$(KEYS)/final.key: FORCE $(OUT)/routed.odb
	$(call key,$@,$(FINAL_INPUTS) $(KEYS)/route.key)
$(OUT)/final.gds: $(KEYS)/final.key
	python3 flow/fill_layers.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --out $(KLAYOUT_TECH)
	$(ORFS) $(FINAL_ARGS) do-final
	$(ORFS) $(FINAL_ARGS) do-gds
	cp $(RESULTS)/6_final.odb $(OUT)/flow_final.odb
	cp $(RESULTS)/6_final.sdc $(OUT)/flow_final.sdc
	cp $(RESULTS)/6_final.gds $(OUT)/flow_final.gds
	$(call eco_round,reva,$(REVA_VARIANT),$(OUT)/flow_final.odb,eco/reva.tcl,13.2,)
	timeout -k 1m $(ECO_GDS_TIME_LIMIT) $(ORFS) $(FINAL_ARGS) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=$(REVA_VARIANT) do-gds
	cp $(call ECO_RESULTS,$(REVA_VARIANT))/reva_touched.tsv $(OUT)/reva_touched.tsv
	cp $(call ECO_RESULTS,$(REVA_VARIANT))/reva_instances.tsv $(OUT)/final_instances.tsv
	cp $(RESULTS)/6_final.sdc $(OUT)/final.sdc
	cp $(call ECO_RESULTS,$(REVA_VARIANT))/6_final.gds $(OUT)/final.gds.new
	$(call eco_copy,$(REVA_VARIANT),$(OUT)/final)
	mv $(OUT)/final.gds.new $@
	$(MAKE) --no-print-directory routed-timing ROUTED_VARIANT=$(REVA_VARIANT)

# Clean-up rounds of rev A (eco/reva_clean.tcl, at 13.2 ns), each on the
# one before: where the last detailed route left violations, the nets at
# them and around them are routed again; signal nets over a limit are
# repaired on their extracted wires, and gate pins over the antenna ratio
# buffered. A round with nothing left keeps its start. In run r23 the
# rounds' routes left 13, 1 and 0 pins over the transition limit of the 27
# at the first round's start, and the third round's new buffer one SRAM
# pin over the antenna ratio. The last round's result replaces rev A's
# final database and GDS, and rev B starts from it.
REVA_CLEAN_VARIANT := eco_reva_clean
REVA_CLEAN_ROUNDS := reva_clean1 reva_clean2 reva_clean3 reva_clean
$(KEYS)/reva_clean.key: FORCE $(OUT)/final.gds
	$(call key,$@,eco/reva_clean.tcl eco/near_limit.tcl $(KEYS)/final.key,$(REVA_CLEAN_ROUNDS))
$(OUT)/reva_clean.done: $(KEYS)/reva_clean.key
	$(call eco_round,reva_clean1,eco_reva_clean1,$(call ECO_RESULTS,$(REVA_VARIANT))/6_final.odb,eco/reva_clean.tcl,13.2,)
	$(call eco_round,reva_clean2,eco_reva_clean2,$(call ECO_RESULTS,eco_reva_clean1)/6_final.odb,eco/reva_clean.tcl,13.2,)
	$(call eco_round,reva_clean3,eco_reva_clean3,$(call ECO_RESULTS,eco_reva_clean2)/6_final.odb,eco/reva_clean.tcl,13.2,)
	$(call eco_round,reva_clean,$(REVA_CLEAN_VARIANT),$(call ECO_RESULTS,eco_reva_clean3)/6_final.odb,eco/reva_clean.tcl,13.2,)
	timeout -k 1m $(ECO_GDS_TIME_LIMIT) $(ORFS) $(FINAL_ARGS) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=$(REVA_CLEAN_VARIANT) do-gds
	$(foreach round,$(REVA_CLEAN_ROUNDS),cp $(call ECO_RESULTS,eco_$(round))/$(round)_touched.tsv $(OUT)/$(round)_touched.tsv;)
	cp $(call ECO_RESULTS,$(REVA_CLEAN_VARIANT))/reva_clean_instances.tsv $(OUT)/final_instances.tsv
	cp $(call ECO_RESULTS,$(REVA_CLEAN_VARIANT))/6_final.gds $(OUT)/final.gds.new
	$(call eco_copy,$(REVA_CLEAN_VARIANT),$(OUT)/final)
	mv $(OUT)/final.gds.new $(OUT)/final.gds
	rm -f $(KEYS)/eco_revb.key
	$(MAKE) --no-print-directory routed-timing
	touch $@

# Rev B starts from the clean-up round's result
$(KEYS)/eco_revb.key: $(OUT)/reva_clean.done

# Setup and hold of rev A's final database at each corner alone, with
# extracted parasitics, and the instances that a timing ECO would touch
ROUTED_VARIANT ?= $(REVA_CLEAN_VARIANT)
routed-timing:
	for corner in slow fast; do \
	  rules=$$([ $$corner = slow ] && echo max || echo min); \
	  $(ORFS) FLOW_VARIANT=$(ROUTED_VARIANT) run RUN_SCRIPT=$(REPO)/flow/routed_timing.tcl CORNERS=$$corner \
	    MISTLEY_RCX_RULES=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$$rules.calibre \
	    RUN_LOG_NAME_STEM=timing_routed_$$corner > /dev/null || exit 1; \
	  cp $(call ECO_LOGS,$(ROUTED_VARIANT))/timing_routed_$$corner.log $(OUT)/routed_timing_$$corner.rpt; \
	done
	grep -h "^routed:\|^tns\|^wns" $(OUT)/routed_timing_*.rpt

# Layout picture of the final database
layout-image:
	$(MAKE) --no-print-directory image IMAGE_ODB=$(OUT)/final.odb IMAGE_PNG=$(OUT)/final.png

# Routing congestion after global routing, drawn from the heat map table
congestion-image:
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(REPO)/flow/congestion_image.tcl OR_ARGS=-gui \
	  IMAGE_ODB=$(OUT)/global_routed.odb IMAGE_CSV=$(OUT)/congestion.csv RUN_LOG_NAME_STEM=congestion_image > /dev/null
	python3 flow/heatmap_image.py $(OUT)/congestion.csv $(OUT)/congestion.png
