# POWER AND AREA RECOVERY
# Release 1.1's function laid out again from synthesis at 888.8 ps, in release 1.0's outline and abstract, with
# less hold padding, recovered power and area, and spare cells. It builds in a folder of its own from a copy of
# the patched sources that release 1.1 makes, with the recovery's own RTL patches on top, and a second make runs
# release 1.0's rules on that folder with the recovery's settings.
LP_BUILD := build/$(TOP)_lp
LP_SRC := $(LP_BUILD)/src
LP_CONFIG := signoff/$(TOP)_lp.toml
LP_SETTINGS := flow/settings_lp.tcl
# Release 1.5: clock gates ahead of the leaf gates of the coefficient tables, the tile directory's slot state, the
# configuration registers, the output queue's ring and the fill FIFO's words, behind the clock-gate wrapper that
# the patch adds. The checks of their enables bind into the design, which sign-off's bench may not do, so they
# join the bench's runs in make lp-gate-checks alone.
LP_RTL_PATCHES := lp/clock_gates.patch
LP_NEW_RTL := rtl/cm_clock_gate.sv
LP_CHECKS_SV := lp/cm_gate_checks.sv
LP_SPARE_CELLS ?= yes
LP_RTL_LIST := $(patsubst rtl/cm_clock_mux.sv,rtl/cm_clock_mux.sv $(LP_NEW_RTL),$(RTL_FILES))
LP_BENCH_LIST := $(BENCH_FILES)
LP_RTL_FILES := $(addprefix $(LP_SRC)/,$(LP_RTL_LIST))
LP_BENCH_FILES := $(addprefix $(LP_SRC)/,$(LP_BENCH_LIST))
LP_CHECKED_BENCH_FILES := $(addprefix $(LP_SRC)/,$(BENCH_FILES:tb/carmanah_mas_tb.sv=tb/$(notdir $(LP_CHECKS_SV)) \
  tb/carmanah_mas_tb.sv))
LP_FINAL := $(LP_BUILD)/final/$(TOP).odb
LP_DESIGN := $(LP_SRC)/design.json

# Up to 128 bits share a clock gate, half the gates of the releases on wide stages, so that the trunk of the tree
# drives fewer sinks.
LP_CLOCK_GATE_MAX_BITS := 128

# The equivalence prover finds no relation between the registers of the RTL and of a netlist once the RTL holds
# clock gates of its own (no answer in 900 s, also with the reset named and with gates read as enables), so the
# flow's last netlist is proved against the synthesized one; sign-off's rtl check compares that with the RTL.
LP_EQ_GOLDEN := $(LP_BUILD)/synth/$(TOP).v

LP_MAKE = $(MAKE) --no-print-directory DESIGN_BUILD=$(LP_BUILD) RTL_FILES="$(LP_RTL_FILES)" \
  BENCH_FILES="$(LP_BENCH_FILES)" SIGNOFF_CONFIG=$(LP_CONFIG) FLOW_GRADE_SETTINGS=$(LP_SETTINGS) \
  FLOW_GRADE_INPUTS=views/$(TOP).lef SPARE_CELLS=$(LP_SPARE_CELLS) SYNTH_CLOCK_GATE_MAX_BITS=$(LP_CLOCK_GATE_MAX_BITS) \
  EQ_GOLDEN_NETLIST=$(LP_EQ_GOLDEN)

ifeq ($(DESIGN_BUILD),build/$(TOP))

# SOURCES
# Release 1.1's patched copy with the recovery's patches applied after it; the copy's design file names the
# copy's sources.
$(ECO_RTL_FILES) $(ECO_BENCH_FILES): $(ECO_SRC)/design.json ;
$(eval $(call stage_inputs,src,$(ECO_SRC)/design.json $(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(LP_RTL_PATCHES) \
  $(LP_CHECKS_SV),$(LP_RTL_LIST) $(LP_BENCH_LIST),$(LP_BUILD)))
$(LP_DESIGN): $(LP_BUILD)/src/inputs.sha256
	rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb
	cd $(ECO_SRC) && cp --parents $(RTL_FILES) $(BENCH_FILES) $(abspath $(LP_SRC))/
	for patch in $(LP_RTL_PATCHES); do patch -d $(LP_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	cp $(LP_CHECKS_SV) $(LP_SRC)/tb/
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = ["$(LP_SRC)/" + f for f in sys.argv[2].split()]; \
	  d["bench"]["files"] = ["$(LP_SRC)/" + f for f in sys.argv[3].split()]; \
	  json.dump(d, open(sys.argv[4], "w"), indent=2)' $(ECO_SRC)/design.json "$(LP_RTL_LIST)" "$(LP_BENCH_LIST)" $@

# STAGES
LP_TARGETS := synth floorplan pdn ir place spares cts route final gds eq paths paths-stage check-floorplan \
  check-floorplan-cases
.PHONY: lp-design $(addprefix lp-,$(LP_TARGETS))
lp-design: $(LP_DESIGN)
$(addprefix lp-,$(LP_TARGETS)): lp-%: $(LP_DESIGN)
	$(LP_MAKE) $*

.PHONY: lp lp-outputs lp-checks lp-checks-cases lp-views-commit lp-bench lp-early
lp: lp-final

lp-outputs: $(LP_DESIGN)
	$(LP_MAKE) gds routed-picture unit-picture vt-picture views views-cases
	$(LP_MAKE) spares-view CHECK_LAYOUT=$(LP_FINAL)
	$(MAKE) --no-print-directory lp-picture lp-gates-picture

# Release 1.0's own checks, and those of the spare cells.
LP_CHECKS := checks check-spares check-hold-buffers check-targets
lp-checks: $(LP_DESIGN)
	$(LP_MAKE) -k $(LP_CHECKS) CHECK_LAYOUT=$(LP_FINAL)

lp-checks-cases: $(LP_DESIGN)
	$(LP_MAKE) checks-cases check-scan-cases check-spares-cases check-recovery-cases CHECK_LAYOUT=$(LP_FINAL)

# PICTURE
# The placement with the spare cells green and the remaining hold buffers red.
LP_PICTURE := $(LP_BUILD)/final/$(TOP)_recovery.png
$(LP_PICTURE): $(LP_FINAL) flow/scripts/recovery_picture.py flow/scripts/unit_picture.py
	python3 flow/scripts/recovery_picture.py $(LP_BUILD)/final/$(TOP).def 800 $@ \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  > $(@:.png=.txt)
	@cat $(@:.png=.txt)

.PHONY: lp-picture
lp-picture: $(LP_PICTURE)

# The registers below each gate ahead of the leaf gates coloured by branch, the gates as yellow squares.
LP_GATES_PICTURE := $(LP_BUILD)/final/$(TOP)_gates.png
$(LP_GATES_PICTURE): $(LP_FINAL) flow/scripts/gates_picture.py flow/scripts/unit_picture.py
	python3 flow/scripts/gates_picture.py $(LP_BUILD)/final/$(TOP).def 800 $@ \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  > $(@:.png=.txt)
	@cat $(@:.png=.txt)

.PHONY: lp-gates-picture
lp-gates-picture: $(LP_GATES_PICTURE)

# The recovered layout's timing models and spare-cell list are kept in views/lp/; its abstract and outline are
# release 1.0's.
lp-views-commit: lp-outputs
	@mkdir -p views/lp
	cp $(LP_BUILD)/views/*.lib $(LP_BUILD)/views/$(TOP)_spares.tsv views/lp/

lp-bench: $(LP_DESIGN)
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-lp-bench

# Constraints and taps on the recovered layout's placement.
lp-early: lp-place
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --early $(LP_BUILD)/scan_stitch/$(TOP).def --out build/signoff-lp-early

endif

# HOLD PAIRS
# The flow's fast-corner hold slack of every end of a final layout beside sign-off's, which must have run on it:
# the hold margin must cover the flow's largest optimism on the ends near the margin. By default release 1.1's
# layout, from which the margin was derived; PAIRS_LAYOUT=$(LP_FINAL) PAIRS_SIGNOFF=build/signoff/$(TOP)_lp
# PAIRS_MARGIN=4 checks the recovered one.
PAIRS_LAYOUT ?= $(ECO_FINAL)
PAIRS_SIGNOFF ?= build/signoff/$(TOP)_clip
PAIRS_MARGIN ?= 10
PAIRS_DIR ?= $(LP_BUILD)/hold_pairs/$(notdir $(PAIRS_SIGNOFF))
.PHONY: hold-pairs
hold-pairs:
	@mkdir -p $(PAIRS_DIR)
	$(FLOW_ENV) DESIGN_BUILD=$(PAIRS_DIR) HOLD_LAYOUT=$(PAIRS_LAYOUT) HOLD_OUT=$(PAIRS_DIR)/flow.tsv \
	  $(PNR) $(FLOW_SCRIPTS)/hold_ends.tcl > $(PAIRS_DIR)/flow.log 2>&1 || { tail -20 $(PAIRS_DIR)/flow.log; exit 1; }
	python3 scripts/hold_pairs.py $(PAIRS_DIR)/flow.tsv $(PAIRS_SIGNOFF) $(PAIRS_MARGIN) $(PAIRS_DIR)/pairs.tsv \
	  | tee $(PAIRS_DIR)/pairs.txt

# ENABLE SLACK
# The slow-corner setup slack of the new gates' enables, of the paths that leave and enter their branches, of the
# stall path and of the ports that feed enables, on the recovered layout's final database.
ENABLE_DIR := $(LP_BUILD)/enables
.PHONY: lp-enable-slack
lp-enable-slack:
	@mkdir -p $(ENABLE_DIR)
	$(FLOW_ENV) DESIGN_BUILD=$(LP_BUILD) FLOW_GRADE_SETTINGS=$(LP_SETTINGS) ENABLE_LAYOUT=$(LP_FINAL) \
	  ENABLE_OUT=$(ENABLE_DIR)/enables.tsv $(PNR) $(FLOW_SCRIPTS)/enable_slack.tcl > $(ENABLE_DIR)/enables.log 2>&1 \
	  || { tail -20 $(ENABLE_DIR)/enables.log; exit 1; }
	@column -t -s "$$(printf '\t')" $(ENABLE_DIR)/enables.tsv

# PORT TRANSFERS
# Every port transfer of the bench's runs, seed by seed, and of a directed case after a long idle time, on the
# recovered layout's RTL against release 1.4's (release 1.1's patched RTL); a patch that moves one transfer by a
# cycle must make the comparison fail.
PORT_COMPARE_ENV = SIM_RUN="$(SIM_RUN)" SIM_LIST="$(SIM_LIST)" SIM_TOP="$(SIM_TOP)" SIM_MODELS="$(SIM_MODELS)" \
  PERIOD_NS=$(PERIOD_NS) BENCH_TOP=$(BENCH_TOP) BENCH_FILES="$(ECO_BENCH_FILES)" RTL_FILES="$(LP_RTL_FILES)" \
  OLD_RTL_FILES="$(ECO_RTL_FILES)" PORT_DIR=$(LP_BUILD)/port_compare
.PHONY: lp-port-compare lp-port-compare-cases
lp-port-compare: $(LP_DESIGN) $(SIM_MODELS)
	@$(PORT_COMPARE_ENV) scripts/port_compare.sh

lp-port-compare-cases: $(LP_DESIGN) $(SIM_MODELS)
	@$(PORT_COMPARE_ENV) PORT_RTL_PATCH=tests/cases/port_moved_transfer.patch scripts/port_compare.sh; \
	status=$$?; if [ $$status -ne 1 ]; then echo "port_moved_transfer.patch: exit $$status, must fail (exit 1)"; exit 1; fi; \
	echo "port_moved_transfer.patch: refused"

# GATE CHECKS
# The checks of the gates ahead of the leaf gates on every bench run of the recovered layout's RTL, and their bad
# cases, each of which must fail on the checks' own message.
GATE_CHECKS_ENV = SIM_RUN="$(SIM_RUN)" SIM_LIST="$(SIM_LIST)" SIM_TOP="$(SIM_TOP)" SIM_MODELS="$(SIM_MODELS)" \
  PERIOD_NS=$(PERIOD_NS) BENCH_TOP=$(BENCH_TOP) BENCH_FILES="$(LP_CHECKED_BENCH_FILES)" RTL_FILES="$(LP_RTL_FILES)" \
  SHIFT_BENCH=tests/cases/long_idle_tb.sv
.PHONY: lp-gate-checks lp-gate-checks-cases
lp-gate-checks: $(LP_DESIGN) $(SIM_MODELS)
	@$(GATE_CHECKS_ENV) scripts/gate_checks.sh $(LP_BUILD)/gate_checks

lp-gate-checks-cases: $(LP_DESIGN) $(SIM_MODELS)
	@$(GATE_CHECKS_ENV) CASES=1 scripts/gate_checks.sh $(LP_BUILD)/gate_checks_cases
