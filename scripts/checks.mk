# OWN CHECKS
# What sign-off does not measure: a shift through every scan chain, unknown control outputs after reset, the
# power of the idle and quarter-load runs against full load, and the shares of gated flops and SLVT cells. Each
# script prints one PASS or FAIL line, and exits 1 when the check fails and 2 when it cannot run. A check that
# passed keeps its result until its inputs change.
CHECKS_DIR := $(DESIGN_BUILD)/checks

# The placed layout until the flow writes its last one.
CHECK_LAYOUT ?= $(call stage_odb,scan_stitch)

# A layout changed in metal names the spare cells that took a function in a change list (a TSV file); the scan
# and spare-cell checks read it. Empty for a layout without such a change.
SPARE_CHANGES ?=

GATED_MIN_PCT := 90
SLVT_MAX_PCT := 28
IDLE_MAX_PCT := 15
QUARTER_MAX_PCT := 40

BENCH_TOP := $(call design_field,d["bench"]["top"])
BENCH_FILES := $(call design_field," ".join(d["bench"]["files"]))
PERIOD_NS := $(call design_field,d["clocks"][0]["period_ns"])

# SIMULATION MODELS
# Run-time copies of the kit's cell models, one set for each threshold flavour, and of the 256-word bank with
# writes that replace the word; the kit's model ORs them into it.
KIT_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
KIT_BANK_MODEL := $(PLATFORM_DIR)/verilog/fakeram_256x64.v
CELL_MODELS := $(CHECKS_DIR)/models/cells.v
BANK_MODEL := $(CHECKS_DIR)/models/fakeram_256x64.v
SIM_MODELS := $(CELL_MODELS) models/fakeram7_128x64.v $(BANK_MODEL)

$(eval $(call stage_inputs,checks/models,$(KIT_CELL_MODELS) $(KIT_BANK_MODEL) scripts/checks.mk,))
$(CELL_MODELS) $(BANK_MODEL) &: $(CHECKS_DIR)/models/inputs.sha256
	@for flavor in R L SL; do \
	  awk -v flavor=$$flavor '/^primitive /{ skip = (flavor != "R" || seen[$$2]++) } !skip; /^endprimitive/{ skip = 0 }' \
	    $(KIT_CELL_MODELS) | sed -e '/^`\(end\)\?celldefine/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g"; \
	done > $(CELL_MODELS)
	@sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $(KIT_BANK_MODEL) > $(BANK_MODEL)
	@grep -q 'mem\[addr_in\] <= wd_in;' $(BANK_MODEL) || { echo "bank model: write not corrected"; exit 1; }

# NETLIST OF THE CHECKS
# One reading of the layout gives the netlist and the DEF that the power and share checks use.
CHECK_NETLIST := $(CHECKS_DIR)/netlist/netlist.v
CHECK_DEF := $(CHECKS_DIR)/netlist/layout.def

$(eval $(call stage_inputs,checks/netlist,$(CHECK_LAYOUT) scripts/scan_shift.tcl,))
$(CHECK_NETLIST) $(CHECK_DEF) &: $(CHECKS_DIR)/netlist/inputs.sha256
	SCAN_LAYOUT=$(CHECK_LAYOUT) SCAN_DIR=$(CHECKS_DIR)/netlist SCAN_EDITS= $(PNR) scripts/scan_shift.tcl \
	  > $(CHECKS_DIR)/netlist/netlist.log 2>&1 || { tail -20 $(CHECKS_DIR)/netlist/netlist.log; exit 1; }

# RUNS
CHECK_ENV = PNR="$(PNR)" OPENROAD="$(OPENROAD)" SIM_RUN="$(SIM_RUN)" SIM_LIST="$(SIM_LIST)" SIM_TOP="$(SIM_TOP)" \
  SIM_NETLIST="$(SIM_NETLIST)" SIM_SAIF="$(SIM_SAIF)" SIM_SAIF_SCOPE="$(SIM_SAIF_SCOPE)" SIM_MODELS="$(SIM_MODELS)" \
  PLATFORM_DIR=$(PLATFORM_DIR) TOP=$(TOP) MACROS="$(MACROS)" HTAPS=$(HTAPS) RTL_FILES="$(RTL_FILES)" \
  BENCH_TOP=$(BENCH_TOP) BENCH_FILES="$(BENCH_FILES)" PERIOD_NS=$(PERIOD_NS) FUNC_SDC=$(FUNC_SDC) \
  GATED_MIN_PCT=$(GATED_MIN_PCT) SLVT_MAX_PCT=$(SLVT_MAX_PCT) IDLE_MAX_PCT=$(IDLE_MAX_PCT) \
  QUARTER_MAX_PCT=$(QUARTER_MAX_PCT) SPARE_CHANGES=$(SPARE_CHANGES)

# The result is kept only when the check passes.
keep_result = > $@.new; status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else rm $@.new; exit 1; fi

$(eval $(call stage_inputs,checks/scan,$(CHECK_LAYOUT) $(SIM_MODELS) $(SPARE_CHANGES) $(wildcard scripts/scan_shift.*) \
  scripts/spare_changes.awk,))
$(CHECKS_DIR)/scan/result.txt: $(CHECKS_DIR)/scan/inputs.sha256
	@$(CHECK_ENV) scripts/scan_shift.sh $(CHECK_LAYOUT) $(CHECKS_DIR)/scan/run $(keep_result)

$(eval $(call stage_inputs,checks/reset,$(RTL_FILES) $(SIM_MODELS) $(wildcard scripts/reset_xcheck.*),$(HTAPS)))
$(CHECKS_DIR)/reset/result.txt: $(CHECKS_DIR)/reset/inputs.sha256
	@$(CHECK_ENV) scripts/reset_xcheck.sh $(CHECKS_DIR)/reset/run $(keep_result)

$(eval $(call stage_inputs,checks/power,$(CHECK_NETLIST) $(CHECK_DEF) $(SIM_MODELS) $(BENCH_FILES) $(FUNC_SDC) \
  $(wildcard scripts/power_ratio.*),$(PERIOD_NS) $(IDLE_MAX_PCT) $(QUARTER_MAX_PCT)))
$(CHECKS_DIR)/power/result.txt: $(CHECKS_DIR)/power/inputs.sha256
	@$(CHECK_ENV) scripts/power_ratio.sh $(CHECKS_DIR)/power/run $(CHECK_NETLIST) $(CHECK_DEF) $(keep_result)

$(eval $(call stage_inputs,checks/shares,$(CHECK_NETLIST) $(SPARE_CHANGES) $(wildcard scripts/netlist_shares.*),\
  $(GATED_MIN_PCT) $(SLVT_MAX_PCT)))
$(CHECKS_DIR)/shares/result.txt: $(CHECKS_DIR)/shares/inputs.sha256
	@$(CHECK_ENV) scripts/netlist_shares.sh $(CHECK_NETLIST) $(CHECKS_DIR)/shares/run $(keep_result)

.PHONY: check-scan check-reset check-power check-shares checks checks-cases check-scan-cases
check-scan: $(CHECKS_DIR)/scan/result.txt
check-reset: $(CHECKS_DIR)/reset/result.txt
check-power: $(CHECKS_DIR)/power/result.txt
check-shares: $(CHECKS_DIR)/shares/result.txt

# Every check runs even after a failure, as in the continuous integration.
checks:
	@failed=0; \
	for check in check-scan check-reset check-power check-shares; do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# BAD CASES
# Each case must fail its check as a failed check (exit 1), not as a run that could not be made. Scan cases
# edit the layout before the netlist is written; reset cases replace the design file with the same module;
# power cases give the figures of the three runs; share cases are small netlists.
checks-cases: $(CHECK_LAYOUT) $(SIM_MODELS)
	@mkdir -p $(CHECKS_DIR)/cases
	@for case in tests/cases/scan_*.tcl tests/cases/reset_*.sv tests/cases/power_*.txt tests/cases/shares_*.v; do \
	  name=$$(basename $$case); name=$${name%.*}; run=$(CHECKS_DIR)/cases/$$name; log=$$run.log; \
	  case $$name in \
	    scan_*) $(CHECK_ENV) scripts/scan_shift.sh $(CHECK_LAYOUT) $$run $$case ;; \
	    reset_*) $(CHECK_ENV) scripts/reset_xcheck.sh $$run $$case ;; \
	    power_*) $(CHECK_ENV) scripts/power_ratio.sh $$run --figures $$case ;; \
	    shares_*) $(CHECK_ENV) scripts/netlist_shares.sh $$case $$run ;; \
	  esac > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$case: exit $$status, must fail its check (exit 1)"; tail -3 $$log; exit 1; fi; \
	  echo "$$case: refused"; tail -1 $$log | sed 's/^/  /'; \
	done

# Entries added to the layout's change list (scan_*.tsv), on the layout as it stands; each must fail the scan
# check.
check-scan-cases: $(CHECK_LAYOUT) $(SIM_MODELS) $(SPARE_CHANGES)
	@mkdir -p $(CHECKS_DIR)/cases
	@for case in tests/cases/scan_*.tsv; do \
	  name=$$(basename $$case .tsv); run=$(CHECKS_DIR)/cases/$$name; log=$$run.log; \
	  changes=$$case; \
	  if [ -n "$(SPARE_CHANGES)" ]; then \
	    changes=$$run.tsv; { cat $(SPARE_CHANGES); sed '0,/^instance\t/d' $$case; } > $$changes; \
	  fi; \
	  $(CHECK_ENV) SPARE_CHANGES=$$changes scripts/scan_shift.sh $(CHECK_LAYOUT) $$run > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$case: exit $$status, must fail its check (exit 1)"; tail -3 $$log; exit 1; fi; \
	  echo "$$case: refused"; tail -1 $$log | sed 's/^/  /'; \
	done

# POWER REPORT OF THE VIEWS
# The handed-over power report: the final netlist with its typical SPEF, under the activity of the idle,
# quarter and workload runs.
VIEWS_POWER := $(VIEWS_DIR)/$(TOP)_power.txt
$(eval $(call stage_inputs,views_power,$(VIEWS_DIR)/$(TOP).v $(FINAL_DEF) $(VIEWS_DIR)/$(TOP)_typical.spef \
  $(SIM_MODELS) $(BENCH_FILES) $(FUNC_SDC) scripts/activity.sh scripts/power_report.sh scripts/power_ratio.tcl,\
  $(PERIOD_NS)))
$(VIEWS_POWER): $(DESIGN_BUILD)/views_power/inputs.sha256
	@$(CHECK_ENV) scripts/power_report.sh $(DESIGN_BUILD)/views_power/run $(VIEWS_DIR)/$(TOP).v $(FINAL_DEF) \
	  $(VIEWS_DIR)/$(TOP)_typical.spef $@

views: $(VIEWS_POWER)
