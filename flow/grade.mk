# SPEED GRADE AT 1.25 GHZ
# Release 1.1's function laid out again from synthesis at 800 ps, in release 1.0's outline and abstract. It
# builds in a folder of its own from the patched copy that release 1.1 makes, and its design file gives the
# bench the faster clock. A second make runs release 1.0's rules on that folder with the grade's constraints,
# flow settings and synthesis settings.
GRADE_BUILD := build/$(TOP)_1250
GRADE_CONFIG := signoff/$(TOP)_1250.toml
GRADE_FUNC_SDC := constraints/$(TOP)_1250_func.sdc
GRADE_SETTINGS := flow/settings_1250.tcl
GRADE_PERIOD_NS := 0.8
GRADE_CROSSING_BOUND := 800
GRADE_FINAL := $(GRADE_BUILD)/final/$(TOP).odb
GRADE_DESIGN := $(GRADE_BUILD)/design.json

GRADE_MAKE = $(MAKE) --no-print-directory DESIGN_BUILD=$(GRADE_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
  BENCH_FILES="$(ECO_BENCH_FILES)" SIGNOFF_CONFIG=$(GRADE_CONFIG) FUNC_SDC=$(GRADE_FUNC_SDC) \
  PERIOD_NS=$(GRADE_PERIOD_NS) FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS) FLOW_GRADE_INPUTS=views/$(TOP).lef \
  SYNTH_CROSSING_BOUND=$(GRADE_CROSSING_BOUND) \
  $(GRADE_SYNTH_VARIABLES)

ifeq ($(DESIGN_BUILD),build/$(TOP))

# DESIGN FILE
# The patched copy's design file with the compute clock at 800 ps, so that every bench run takes that period,
# and with the grade's functional constraints.
$(eval $(call stage_inputs,grade_design,$(ECO_SRC)/design.json flow/grade.mk,$(GRADE_PERIOD_NS) $(GRADE_FUNC_SDC),$(GRADE_BUILD)))
$(GRADE_DESIGN): $(GRADE_BUILD)/grade_design/inputs.sha256
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); clock = design["clocks"][0]; assert clock["port"] == "clk"; \
	  clock["period_ns"] = clock["target_ns"] = float(sys.argv[3]); design["flow"]["sdc"] = [sys.argv[4]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC)/design.json $@ $(GRADE_PERIOD_NS) $(GRADE_FUNC_SDC)

# STAGES
# Every stage of release 1.0's flow, to the final database and its outputs.
GRADE_TARGETS := synth floorplan pdn ir place cts route final gds eq paths paths-stage check-floorplan \
  check-floorplan-cases
.PHONY: grade-design $(addprefix grade-,$(GRADE_TARGETS))
grade-design: $(GRADE_DESIGN)
$(addprefix grade-,$(GRADE_TARGETS)): grade-%: $(GRADE_DESIGN)
	$(GRADE_MAKE) $*

.PHONY: grade grade-outputs grade-checks grade-views-commit grade-bench grade-early
grade: grade-final

grade-outputs: $(GRADE_DESIGN)
	$(GRADE_MAKE) gds routed-picture unit-picture vt-picture views views-cases

grade-checks: $(GRADE_DESIGN)
	$(GRADE_MAKE) checks CHECK_LAYOUT=$(GRADE_FINAL)

# The grade's timing models are kept in views/1250/; its abstract and outline are release 1.0's.
grade-views-commit: grade-outputs
	@mkdir -p views/1250
	cp $(GRADE_BUILD)/views/*.lib views/1250/

# The patched bench at 800 ps with coverage, for the continuous integration.
grade-bench: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out build/signoff-grade-bench

# START
# Release 1.1's final layout timed at the grade's period on its own SPEF, by unit: where the time must be found.
.PHONY: grade-start-paths
grade-start-paths: eco-outputs
	@mkdir -p $(GRADE_BUILD)/start
	$(FLOW_ENV) DESIGN_BUILD=$(ECO_BUILD) FUNC_SDC=$(GRADE_FUNC_SDC) PATHS_OUT=$(GRADE_BUILD)/start PATHS_MODE=func \
	  PATHS_CORNER=slow $(PNR) $(FLOW_SCRIPTS)/paths.tcl > $(GRADE_BUILD)/start/paths.log 2>&1 \
	  || { tail -20 $(GRADE_BUILD)/start/paths.log; exit 1; }
	@cat $(GRADE_BUILD)/start/func_slow.txt

# Constraints and taps on the grade's placed layout.
grade-early: grade-place
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --early $(GRADE_BUILD)/scan_stitch/$(TOP).def \
	  --out build/signoff-grade-early

endif
