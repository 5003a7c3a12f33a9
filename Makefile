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
# of the 1.25 GHz grade and of the recovered layout, then for each layout the sign-off command and the own
# checks. All eight run even when another fails; the target fails if any does. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv, and SIGNOFF_FLAGS=--release runs the release bars. The grade and the recovered layout take
# GRADE_SIGNOFF_FLAGS and LP_SIGNOFF_FLAGS, the same by default, so that a layout with an open item can run
# without the release bars while the releases keep them.
SIGNOFF_FLAGS ?=
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
LP_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
.PHONY: signoff
signoff: $(FINAL_GDS) $(ROUTED_PICTURE) $(UNIT_PICTURE) views views-cases eco-outputs grade-outputs lp-outputs
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_LAYOUT=$(call stage_odb,final) || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(ECO_MAKE) checks CHECK_LAYOUT=$(ECO_FINAL) || status=1; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(GRADE_SIGNOFF_FLAGS) || status=1; \
	$(GRADE_MAKE) checks CHECK_LAYOUT=$(GRADE_FINAL) || status=1; \
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) $(LP_SIGNOFF_FLAGS) || status=1; \
	$(LP_MAKE) -k $(LP_CHECKS) CHECK_LAYOUT=$(LP_FINAL) || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, so that one run shows all of them; the last line counts them.
CI_STEPS := bench eco-bench place check-floorplan check-floorplan-cases eq early \
  grade-bench grade-place grade-check-floorplan grade-eq grade-early \
  lp-bench lp-gate-checks lp-gate-checks-cases lp-port-compare lp-port-compare-cases lp-place lp-check-floorplan \
  lp-eq lp-early

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: clean
clean:
	rm -rf $(DESIGN_BUILD)
