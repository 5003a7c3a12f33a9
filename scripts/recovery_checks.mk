# RECOVERY CHECKS
# The recovered layout against its targets: hold buffers that the flow's hold margin needs, and standard-cell
# power and area against release 1.1's figures. Both read built results: the final DEF, the views' fast SPEF and
# power report, and the power check's figures, so the power check must run on the final layout
# (CHECK_LAYOUT=$(call stage_odb,final)). A check that passed keeps its result until its inputs change.

# The margin is hold_margin of the recovery's settings, in ps. Each mode's session takes HOLD_THREADS, and the two
# run side by side.
HOLD_MARGIN_PS := $(shell sed -n 's/^set hold_margin \([0-9.]*\).*/\1/p' $(LP_SETTINGS))
$(if $(HOLD_MARGIN_PS),,$(error no hold_margin in $(LP_SETTINGS)))
HOLD_GUARD_PS := $(shell sed -n 's/^set hold_trim_guard \([0-9.]*\).*/\1/p' $(LP_SETTINGS))
HOLD_BUFFERS_MAX := 1800
HOLD_THREADS ?= 2

# Release 1.1 measured 15.3039 mW in the own check and 15.980 mW in the views' report at full load with the
# locked testbench, and 6,777.2 um2 of standard cells. Full load may take 92% of that power, and the area must
# shrink by 3%.
TARGET_FULL_OWN_MW := 14.080
TARGET_FULL_REPORT_MW := 14.70
TARGET_QUARTER_PCT := 37.0
TARGET_AREA_UM2 := 6574

# Release 1.5 lowers the idle floor and may let full load rise by 1% over release 1.4's figures of run r18 (14.67
# and 15.31 mW), a ceiling beside the goals above.
CEILING_FULL_OWN_MW := 14.82
CEILING_FULL_REPORT_MW := 15.46

HOLD_SPEF := $(VIEWS_DIR)/$(TOP)_fast.spef
POWER_FIGURES := $(CHECKS_DIR)/power/run/figures.txt
$(POWER_FIGURES): $(CHECKS_DIR)/power/result.txt

# The need of each hold buffer is judged as the final stage's trim judges it, in a session of the flow with both
# corners and its own extraction, so that the check and the trim read the same slack.
HOLD_LAYOUT_DB := $(call stage_odb,final)
HOLD_SESSION = $(FLOW_ENV) $(PNR) $(FLOW_SCRIPTS)/hold_session.tcl
HOLD_ENV = OPENROAD="$(OPENROAD)" PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" FUNC_SDC=$(FUNC_SDC) \
  SHIFT_SDC=$(SHIFT_SDC) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) HOLD_BUFFERS_MAX=$(HOLD_BUFFERS_MAX) \
  HOLD_THREADS=$(HOLD_THREADS) HOLD_SESSION="$(HOLD_SESSION)" HOLD_LAYOUT_DB=$(HOLD_LAYOUT_DB) HOLD_GUARD_PS=$(HOLD_GUARD_PS)
TARGETS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" TARGET_FULL_OWN_MW=$(TARGET_FULL_OWN_MW) \
  TARGET_FULL_REPORT_MW=$(TARGET_FULL_REPORT_MW) TARGET_QUARTER_PCT=$(TARGET_QUARTER_PCT) \
  IDLE_MAX_PCT=$(IDLE_MAX_PCT) TARGET_AREA_UM2=$(TARGET_AREA_UM2) CEILING_FULL_OWN_MW=$(CEILING_FULL_OWN_MW) \
  CEILING_FULL_REPORT_MW=$(CEILING_FULL_REPORT_MW) SPARE_CHANGES=$(SPARE_CHANGES)

# HOLD BUFFERS
$(eval $(call stage_inputs,checks/hold,$(FINAL_DEF) $(HOLD_LAYOUT_DB) $(HOLD_SPEF) $(FUNC_SDC) $(SHIFT_SDC) \
  scripts/hold_causes.tcl $(wildcard scripts/hold_buffers.*) $(FLOW_SCRIPTS)/hold_session.tcl \
  $(FLOW_COMMON),$(HOLD_MARGIN_PS) $(HOLD_GUARD_PS) $(HOLD_BUFFERS_MAX)))
$(CHECKS_DIR)/hold/result.txt: $(CHECKS_DIR)/hold/inputs.sha256
	@$(HOLD_ENV) scripts/hold_buffers.sh $(FINAL_DEF) $(HOLD_SPEF) $(CHECKS_DIR)/hold/run $(keep_result)

# POWER AND AREA
$(eval $(call stage_inputs,checks/targets,$(POWER_FIGURES) $(VIEWS_POWER) $(FINAL_DEF) $(SPARE_CHANGES) \
  $(wildcard scripts/recovery_targets.*) flow/scripts/unit_picture.py,$(TARGET_FULL_OWN_MW) \
  $(TARGET_FULL_REPORT_MW) $(TARGET_QUARTER_PCT) $(IDLE_MAX_PCT) $(TARGET_AREA_UM2) $(CEILING_FULL_OWN_MW) \
  $(CEILING_FULL_REPORT_MW)))
$(CHECKS_DIR)/targets/result.txt: $(CHECKS_DIR)/targets/inputs.sha256
	@$(TARGETS_ENV) scripts/recovery_targets.sh $(CHECKS_DIR)/targets/run $(POWER_FIGURES) $(VIEWS_POWER) \
	  $(FINAL_DEF) $(keep_result)

.PHONY: check-hold-buffers check-targets recovery-checks check-recovery-cases
check-hold-buffers: $(CHECKS_DIR)/hold/result.txt
check-targets: $(CHECKS_DIR)/targets/result.txt

recovery-checks:
	@failed=0; \
	for check in check-hold-buffers check-targets; do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# BAD CASES
# Each case must fail its check (exit 1). A hold case adds buffers to the final layout, so it proves something
# only where the layout itself passes; it is not run otherwise. Target cases give the figures file whole.
check-recovery-cases: $(FINAL_DEF) $(HOLD_SPEF)
	@mkdir -p $(CHECKS_DIR)/cases
	@layout=pass; \
	$(MAKE) --no-print-directory check-hold-buffers > $(CHECKS_DIR)/cases/hold_layout.log 2>&1 || layout=fail; \
	skipped=0; \
	for case in tests/cases/hold_*.tcl tests/cases/targets_*.txt; do \
	  name=$$(basename $$case); name=$${name%.*}; run=$(CHECKS_DIR)/cases/$$name; log=$$run.log; \
	  if [ $${name%%_*} = hold ] && [ $$layout = fail ]; then \
	    echo "$$case: not run, the layout fails check-hold-buffers itself"; \
	    grep -m1 '^hold_buffers:' $(CHECKS_DIR)/cases/hold_layout.log | sed 's/^/  /'; \
	    skipped=$$((skipped + 1)); continue; \
	  fi; \
	  case $$name in \
	    hold_*) $(HOLD_ENV) scripts/hold_buffers.sh $(FINAL_DEF) $(HOLD_SPEF) $$run $$case ;; \
	    targets_*) $(TARGETS_ENV) scripts/recovery_targets.sh $$run --figures $$case ;; \
	  esac > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$case: exit $$status, must fail its check (exit 1)"; tail -3 $$log; exit 1; fi; \
	  echo "$$case: refused"; tail -1 $$log | sed 's/^/  /'; \
	done; \
	test $$skipped -eq 0
