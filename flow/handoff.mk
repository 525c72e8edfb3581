# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_INPUTS := flow/config.mk flow/handoff.mk flow/handoff_corner.tcl flow/handoff_sdc.tcl flow/handoff_check.py \
                  flow/func.sdc flow/shift.sdc

# Database, period and origin of each revision
HANDOFF_DATABASE_reva := $(OUT)
HANDOFF_PERIOD_reva := 13.2
HANDOFF_ORIGIN_reva := make final
HANDOFF_DATABASE_revb := $(BUILD)/$(DESIGN)_revb
HANDOFF_PERIOD_revb := 12.7
HANDOFF_ORIGIN_revb := the rev B ECO rounds

# Kit extraction rules of each corner
HANDOFF_RULES_ss := max
HANDOFF_RULES_tt := nom
HANDOFF_RULES_ff := min

# Library corner of each session, the typical extraction included
HANDOFF_LIBRARY_ss := slow
HANDOFF_LIBRARY_tt := slow
HANDOFF_LIBRARY_ff := fast

.PHONY: handoff handoff-pins handoff-check handoff-delays
.PRECIOUS: $(KEYS)/handoff_%.key

handoff: $(HANDOFF)/reva/views.done $(HANDOFF)/revb/views.done
	@for revision in reva revb; do \
	  echo "handoff: $$revision views in $(HANDOFF)/$$revision"; \
	  ls -l --block-size=K $(HANDOFF)/$$revision | awk 'NR > 1 && $$9 != "views.done" { print "handoff:   " $$9, $$5 }'; \
	done

# Refuse a revision whose database is missing, then key its views on the
# database, the scripts, the constraints and the period
$(KEYS)/handoff_%.key: FORCE
	@for file in $(HANDOFF_DATABASE_$*)/final.odb $(HANDOFF_DATABASE_$*)/final.gds; do \
	  test -f $$file || { echo "handoff: $* needs $$file, written by $(HANDOFF_ORIGIN_$*), and it is missing"; exit 1; }; \
	done
	$(call key,$@,$(HANDOFF_INPUTS) $(HANDOFF_DATABASE_$*)/final.odb $(HANDOFF_DATABASE_$*)/final.gds,$* $(HANDOFF_PERIOD_$*))

# One session of revision $(1) at extraction corner $(2), which must end
# with its last line
define handoff_corner
@echo "handoff: $(1) $(2) corner, started $$(date +%T)"
@$(ORFS) NUM_CORES=$(HANDOFF_THREADS) run RUN_SCRIPT=$(REPO)/flow/handoff_corner.tcl CORNERS=$(HANDOFF_LIBRARY_$(2)) \
  CLK_PERIOD_NS=$(HANDOFF_PERIOD_$(1)) HANDOFF_CORNER=$(2) HANDOFF_DIR=$(HANDOFF)/$(1) \
  HANDOFF_ODB=$(HANDOFF_DATABASE_$(1))/final.odb HANDOFF_SDC=$(REPO)/flow/func.sdc \
  HANDOFF_RCX_RULES=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$(HANDOFF_RULES_$(2)).calibre \
  RUN_LOG_NAME_STEM=handoff_$(1)_$(2) | grep "^handoff:\|ERROR"
@grep -q "^handoff: done" $(LOGS)/handoff_$(1)_$(2).log || { echo "handoff: $(1) $(2) session ended early"; exit 1; }
endef

# One session of revision $(1) that writes the constraints of mode $(2)
define handoff_mode
@echo "handoff: $(1) $(2) mode, started $$(date +%T)"
@$(ORFS) NUM_CORES=$(HANDOFF_THREADS) run RUN_SCRIPT=$(REPO)/flow/handoff_sdc.tcl CORNERS=slow \
  CLK_PERIOD_NS=$(HANDOFF_PERIOD_$(1)) HANDOFF_MODE=$(2) HANDOFF_DIR=$(HANDOFF)/$(1) \
  HANDOFF_ODB=$(HANDOFF_DATABASE_$(1))/final.odb HANDOFF_SDC=$(REPO)/flow/$(2).sdc \
  RUN_LOG_NAME_STEM=handoff_$(1)_$(2) | grep "^handoff:\|ERROR"
@grep -q "^handoff: done" $(LOGS)/handoff_$(1)_$(2).log || { echo "handoff: $(1) $(2) session ended early"; exit 1; }
endef

# Write each extraction corner and each mode in a session of its own, since
# a second corner in one session gives the fast view slow delays and a second
# mode would redefine the clocks. The modes read the ss parasitics.
$(HANDOFF)/%/views.done: $(KEYS)/handoff_%.key $(BUILD)/platform/views.done
	@echo "handoff: $* from $(HANDOFF_DATABASE_$*) at $(HANDOFF_PERIOD_$*) ns"
	rm -rf $(HANDOFF)/$*
	mkdir -p $(HANDOFF)/$*
	cp $(HANDOFF_DATABASE_$*)/final.gds $(HANDOFF)/$*/$(DESIGN).gds
	$(call handoff_corner,$*,ss)
	$(call handoff_corner,$*,ff)
	$(call handoff_corner,$*,tt)
	$(call handoff_mode,$*,func)
	$(call handoff_mode,$*,shift)
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISIONS=$*
	@echo "handoff: $* finished $$(date +%T)"
	touch $@

# Read every view of each revision back
define handoff_check
python3 $(REPO)/flow/handoff_check.py --views $(HANDOFF)/$(1) --odb $(HANDOFF_DATABASE_$(1))/final.odb \
  --platform $(BUILD)/platform --flow-home $(FLOW_HOME) --period $(HANDOFF_PERIOD_$(1)) \
  --work $(BUILD)/checks/handoff/$(1)

endef

HANDOFF_REVISIONS ?= reva revb
handoff-check:
	$(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_check,$(revision)))

# Clock-to-output delays of each revision's timing models at 20 fF
handoff-delays:
	@for revision in $(HANDOFF_REVISIONS); do for corner in ss ff; do \
	  echo "handoff-delays: $$revision $$corner"; \
	  python3 $(REPO)/scripts/clock_to_output.py $(HANDOFF)/$$revision/$(DESIGN)_$$corner.lib || exit 1; \
	done; done

# Pins of a database by edge and layer
PINS_ODB ?= $(OUT)/final.odb
handoff-pins:
	PINS_ODB=$(abspath $(PINS_ODB)) openroad -exit -no_init -threads 1 $(REPO)/flow/handoff_pins.tcl | grep "^pins:"
