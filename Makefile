SHELL := bash
.DEFAULT_GOAL := synth

# DESIGN
design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
TOP := $(call design_field,d["top"])
RTL_FILES := $(call design_field," ".join(d["files"]))
MACROS := $(call design_field," ".join(d["macros"]))
RESETS := $(call design_field," ".join(r["port"] for r in [d["reset"]] + (d.get("more_resets") or [])))
HTAPS ?= 4

DESIGN_BUILD := build/$(TOP)
FUNC_SDC := constraints/$(TOP)_func.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml
SYNTH_NETLIST = $(DESIGN_BUILD)/synth/$(TOP).v
SIGNOFF_JOBS ?= 6

# STAGE INPUTS BY CONTENT
# A stage is redone when the content of its inputs changes, not their dates. For a stage NAME,
#   $(eval $(call stage_inputs,NAME,FILES,SETTINGS))
# writes $(DESIGN_BUILD)/NAME/inputs.sha256 (or the folder NAME under a fourth argument) with the sha256 of each
# file in FILES and the text SETTINGS
# (options and variables that the stage reads). The file is rewritten only when that content changes, so its
# date moves only then. Make the stage's result depend on this file alone, for example
#   $(eval $(call stage_inputs,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl,$(CORE_UTILIZATION)))
#   $(DESIGN_BUILD)/floorplan/$(TOP).def: $(DESIGN_BUILD)/floorplan/inputs.sha256
#   	$(PNR) flow/floorplan.tcl
# FILES must be files, not folders. A result of an earlier stage listed in FILES is brought up to date
# before it is hashed.
define stage_inputs
$(or $(4),$(DESIGN_BUILD))/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); printf 'settings %s\n' '$(strip $(3))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
include scripts/checks.mk
include eco/eco.mk
include flow/grade.mk
include flow/lp.mk
include flow/spares.mk
include scripts/regress.mk
include scripts/recovery.mk
include scripts/recovery_checks.mk
include metal/metal.mk
include metal/compare.mk
include metal/bench.mk

# SYNTHESIS
$(eval $(call stage_inputs,synth,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_TOOL_INPUTS),$(SYNTH_SETTINGS)))

$(SYNTH_NETLIST): $(DESIGN_BUILD)/synth/inputs.sha256
	$(RUN_SYNTH)
	@cat $(DESIGN_BUILD)/synth/summary.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# The last netlist of the flow (FLOW_NETLIST, from the flow's include) against the RTL, or the synthesized
# netlist until the flow writes one.
EQ_NETLIST ?= $(or $(FLOW_NETLIST),$(SYNTH_NETLIST))

.PHONY: eq
eq: $(EQ_NETLIST) $(SYNTH_NETLIST)
	$(RUN_EQ)

# SIGN-OFF
.PHONY: bench
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-bench

# Constraints and taps on the placed layout (PLACED_DEF, from the flow's include), or on the netlist before it.
EARLY_INPUT ?= $(or $(PLACED_DEF),$(SYNTH_NETLIST))

.PHONY: early
early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(EARLY_INPUT) --out build/signoff-early

# FULL SIGN-OFF
# From a clean checkout: every stage to the GDS and the hand-off views of release 1.0, of the ECO of release 1.1,
# of the 1.25 GHz grade, of the recovered layout and of its metal-only ECO, one after the other. Then each layout's
# sign-off and own checks run as a group, SIGNOFF_GROUPS_AT_ONCE groups side by side, each into its own log under
# build/signoff-logs, and every group runs even when another fails; the target fails if any does. A sign-off takes
# about 10 GB at three threads, and five side by side ran out of memory in run r25, so three run at once.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, and SIGNOFF_FLAGS=--release runs the release bars. The grade, the
# recovered layout and the metal layout take GRADE_SIGNOFF_FLAGS, LP_SIGNOFF_FLAGS and METAL_SIGNOFF_FLAGS, the
# same by default, so that a layout with an open item can run without the release bars while the releases keep
# them. The metal group's equivalence steps take the built layout and sources as they are (-o), so that no group
# rewrites another's input hashes.
SIGNOFF_FLAGS ?=
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
LP_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
METAL_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_GROUP_JOBS ?= 3
SIGNOFF_GROUPS_AT_ONCE ?= 3
SIGNOFF_LOGS := build/signoff-logs
SIGNOFF_GROUPS := base clip grade lp metal
GROUP_SIGNOFF = signoff run $(1) -j $(SIGNOFF_GROUP_JOBS) $(2)
GROUP_THREADS = -j1 TOOL_THREADS=$(SIGNOFF_GROUP_JOBS) HOLD_THREADS=1
group_log = > $(SIGNOFF_LOGS)/$(1).log 2>&1

.PHONY: signoff $(addprefix signoff-group-,$(SIGNOFF_GROUPS))
signoff: $(FINAL_GDS) $(ROUTED_PICTURE) $(UNIT_PICTURE) views views-cases eco-outputs grade-outputs lp-outputs \
  metal-outputs
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) --no-print-directory -j $(SIGNOFF_GROUPS_AT_ONCE) -k $(addprefix signoff-group-,$(SIGNOFF_GROUPS)) \
	  || status=1; \
	for group in $(SIGNOFF_GROUPS); do \
	  echo "=== $$group"; grep -E '^SIGNOFF|^[a-z_]+: (PASS|FAIL|refused|proved)|^equivalence' $(SIGNOFF_LOGS)/$$group.log; \
	done; \
	exit $$status

signoff-group-base:
	@{ status=0; $(call GROUP_SIGNOFF,$(SIGNOFF_CONFIG),$(SIGNOFF_FLAGS)) || status=1; \
	  $(MAKE) --no-print-directory $(GROUP_THREADS) checks CHECK_LAYOUT=$(call stage_odb,final) || status=1; \
	  exit $$status; } $(call group_log,base)

signoff-group-clip:
	@{ status=0; $(call GROUP_SIGNOFF,$(ECO_CONFIG),$(SIGNOFF_FLAGS)) || status=1; \
	  $(ECO_MAKE) $(GROUP_THREADS) checks CHECK_LAYOUT=$(ECO_FINAL) || status=1; \
	  exit $$status; } $(call group_log,clip)

signoff-group-grade:
	@{ status=0; $(call GROUP_SIGNOFF,$(GRADE_CONFIG),$(GRADE_SIGNOFF_FLAGS)) || status=1; \
	  $(GRADE_MAKE) $(GROUP_THREADS) checks CHECK_LAYOUT=$(GRADE_FINAL) || status=1; \
	  exit $$status; } $(call group_log,grade)

signoff-group-lp:
	@{ status=0; $(call GROUP_SIGNOFF,$(LP_CONFIG),$(LP_SIGNOFF_FLAGS)) || status=1; \
	  $(LP_MAKE) $(GROUP_THREADS) -k $(LP_CHECKS) CHECK_LAYOUT=$(LP_FINAL) || status=1; \
	  exit $$status; } $(call group_log,lp)

signoff-group-metal:
	@{ status=0; $(call GROUP_SIGNOFF,$(METAL_CONFIG),$(METAL_SIGNOFF_FLAGS)) || status=1; \
	  $(METAL_MAKE) $(GROUP_THREADS) -k $(LP_CHECKS) CHECK_LAYOUT=$(METAL_FINAL) $(METAL_SPARES) || status=1; \
	  $(MAKE) --no-print-directory $(GROUP_THREADS) -o $(METAL_FINAL) -o $(METAL_DESIGN) metal-eq metal-eq-cases \
	    || status=1; \
	  exit $$status; } $(call group_log,metal)

# CONTINUOUS INTEGRATION
# The steps of each configuration run in order, the four configurations side by side. Every step runs even after
# a failure, each into its own log, and the last line counts them.
CI_BASE_STEPS := bench eco-bench place check-floorplan check-floorplan-cases eq early
CI_GRADE_STEPS := grade-bench grade-place grade-check-floorplan grade-eq grade-early
CI_LP_STEPS := lp-bench lp-gate-checks lp-gate-checks-cases lp-port-compare lp-port-compare-cases lp-place \
  lp-check-floorplan lp-eq lp-early
CI_METAL_STEPS := metal-bench metal-mutants metal-port-compare metal-port-compare-cases
CI_GROUPS := BASE GRADE LP METAL
CI_STEPS := $(foreach group,$(CI_GROUPS),$(CI_$(group)_STEPS))
CI_DIR := build/ci

# Cores of each group, 15 in all, the machine's count. A group's sign-off runs, synthesis, placement and prover
# take that many; the gate checks, port comparisons and mutants run half as many simulations, since each takes two
# threads.
CI_BASE_CORES := 4
CI_GRADE_CORES := 3
CI_LP_CORES := 4
CI_METAL_CORES := 4

# The sources that several groups read are built first. The groups' makes then take them as they are (-o),
# because each make rewrites the input hashes of every source stage it visits, and two makes doing so at once
# can rebuild a source folder under a running step.
CI_SOURCES := $(ECO_SRC)/design.json $(GRADE_DESIGN) $(LP_DESIGN) $(METAL_DESIGN) $(SIM_MODELS)
ci_group_make = env PORT_JOBS=$$(($(CI_$(1)_CORES) / 2)) GATE_JOBS=$$(($(CI_$(1)_CORES) / 2)) \
  MUTANT_JOBS=$$(($(CI_$(1)_CORES) / 2)) $(MAKE) --no-print-directory $(addprefix -o ,$(CI_SOURCES)) \
  SIGNOFF_JOBS=$(CI_$(1)_CORES) TOOL_THREADS=$(CI_$(1)_CORES)

.PHONY: ci
ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); \
	run_step() { \
	  local step=$$1 start=$$SECONDS result=passed; \
	  shift; \
	  "$$@" > $(CI_DIR)/$$step.log 2>&1 < /dev/null || result=FAILED; \
	  echo "$$result $$((SECONDS - start))" > $(CI_DIR)/$$step.result; \
	  echo "ci: $$step $$result after $$((SECONDS - start)) s"; \
	}; \
	run_step sources $(MAKE) --no-print-directory $(CI_SOURCES); \
	$(foreach group,$(CI_GROUPS),for step in $(CI_$(group)_STEPS); do \
	  run_step $$step $(call ci_group_make,$(group)) $$step; done & ) \
	wait; \
	passed=0; failed=0; \
	for step in sources $(CI_STEPS); do \
	  read result took < $(CI_DIR)/$$step.result 2> /dev/null || { result=FAILED; took=0; }; \
	  printf '=== %s %s %d:%02d\n' $$step $$result $$((took / 60)) $$((took % 60)); \
	  if [ $$result = passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); tail -n 30 $(CI_DIR)/$$step.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: clean
clean:
	rm -rf $(DESIGN_BUILD)
