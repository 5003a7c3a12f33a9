# RELEASE 1.6: SPATIAL BLEND BIT, A METAL-ONLY ECO
# Release 1.5's routed database is changed in its metal and via layers alone: spare cells of the recovered layout
# take the new function, and every other cell keeps its master and place. The patched RTL and bench are copies of
# the recovered layout's sources with the patches below, in a build folder of their own; a second make runs
# release 1.0's rules on that folder.
METAL_BUILD := build/$(TOP)_metal
METAL_SRC := $(METAL_BUILD)/src
METAL_CONFIG := signoff/$(TOP)_metal.toml
METAL_RTL_PATCHES := metal/spatial.patch
METAL_BENCH_PATCHES := $(wildcard metal/tb.patch)
METAL_PATCHES := $(METAL_RTL_PATCHES) $(METAL_BENCH_PATCHES)
METAL_RTL_FILES := $(addprefix $(METAL_SRC)/,$(LP_RTL_LIST))
METAL_BENCH_FILES := $(addprefix $(METAL_SRC)/,$(LP_BENCH_LIST))
METAL_DESIGN := $(METAL_SRC)/design.json
METAL_FINAL := $(METAL_BUILD)/final/$(TOP).odb

METAL_MAKE = $(MAKE) --no-print-directory LAYOUT_STAGES=no DESIGN_BUILD=$(METAL_BUILD) RTL_FILES="$(METAL_RTL_FILES)" \
  BENCH_FILES="$(METAL_BENCH_FILES)" SIGNOFF_CONFIG=$(METAL_CONFIG) FLOW_GRADE_SETTINGS=$(LP_SETTINGS) \
  FLOW_GRADE_INPUTS=views/$(TOP).lef SPARE_CELLS=$(LP_SPARE_CELLS) SYNTH_CLOCK_GATE_MAX_BITS=$(LP_CLOCK_GATE_MAX_BITS) \
  EQ_GOLDEN_NETLIST=$(METAL_BUILD)/synth/$(TOP).v

ifeq ($(DESIGN_BUILD),build/$(TOP))

# SOURCES
# The recovered layout's copy with the metal patches applied after its own.
$(LP_RTL_FILES) $(LP_BENCH_FILES): $(LP_DESIGN) ;
$(eval $(call stage_inputs,src,$(LP_DESIGN) $(LP_RTL_FILES) $(LP_BENCH_FILES) $(METAL_PATCHES),$(LP_RTL_LIST) \
  $(LP_BENCH_LIST),$(METAL_BUILD)))
$(METAL_DESIGN): $(METAL_BUILD)/src/inputs.sha256
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb
	cd $(LP_SRC) && cp --parents $(LP_RTL_LIST) $(LP_BENCH_LIST) $(abspath $(METAL_SRC))/
	for patch in $(METAL_PATCHES); do patch -d $(METAL_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = ["$(METAL_SRC)/" + f for f in sys.argv[2].split()]; \
	  d["bench"]["files"] = ["$(METAL_SRC)/" + f for f in sys.argv[3].split()]; \
	  json.dump(d, open(sys.argv[4], "w"), indent=2)' $(LP_DESIGN) "$(LP_RTL_LIST)" "$(LP_BENCH_LIST)" $@

.PHONY: metal-design metal-synth metal-bench
metal-design: $(METAL_DESIGN)

# REFERENCE SYNTHESIS
# The patched RTL synthesized whole with the recovered layout's settings: the equivalence reference of the ECO.
metal-synth: $(METAL_DESIGN)
	$(METAL_MAKE) synth

# The patched bench with coverage and mutants.
metal-bench: $(METAL_DESIGN)
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-metal-bench

endif
