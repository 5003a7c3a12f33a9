# POWER AND AREA RECOVERY
# Release 1.1's function laid out again from synthesis at 888.8 ps, in release 1.0's outline and abstract, with
# less hold padding, recovered power and area, and spare cells. It builds in a folder of its own from a copy of
# the patched sources that release 1.1 makes, with the recovery's own RTL patches on top, and a second make runs
# release 1.0's rules on that folder with the recovery's settings.
LP_BUILD := build/$(TOP)_lp
LP_SRC := $(LP_BUILD)/src
LP_CONFIG := signoff/$(TOP)_lp.toml
LP_SETTINGS := flow/settings_lp.tcl
LP_RTL_PATCHES :=
LP_SPARE_CELLS ?= yes
LP_RTL_FILES := $(addprefix $(LP_SRC)/,$(RTL_FILES))
LP_BENCH_FILES := $(addprefix $(LP_SRC)/,$(BENCH_FILES))
LP_FINAL := $(LP_BUILD)/final/$(TOP).odb
LP_DESIGN := $(LP_SRC)/design.json

LP_MAKE = $(MAKE) --no-print-directory DESIGN_BUILD=$(LP_BUILD) RTL_FILES="$(LP_RTL_FILES)" \
  BENCH_FILES="$(LP_BENCH_FILES)" SIGNOFF_CONFIG=$(LP_CONFIG) FLOW_GRADE_SETTINGS=$(LP_SETTINGS) \
  FLOW_GRADE_INPUTS=views/$(TOP).lef SPARE_CELLS=$(LP_SPARE_CELLS)

ifeq ($(DESIGN_BUILD),build/$(TOP))

# SOURCES
# Release 1.1's patched copy with the recovery's patches applied after it; the copy's design file names the
# copy's sources.
$(ECO_RTL_FILES) $(ECO_BENCH_FILES): $(ECO_SRC)/design.json ;
$(eval $(call stage_inputs,src,$(ECO_SRC)/design.json $(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(LP_RTL_PATCHES),,$(LP_BUILD)))
$(LP_DESIGN): $(LP_BUILD)/src/inputs.sha256
	rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb
	cd $(ECO_SRC) && cp --parents $(RTL_FILES) $(BENCH_FILES) $(abspath $(LP_SRC))/
	for patch in $(LP_RTL_PATCHES); do patch -d $(LP_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	sed 's|"$(ECO_SRC)/|"$(LP_SRC)/|' $(ECO_SRC)/design.json > $@

# STAGES
LP_TARGETS := synth floorplan pdn ir place spares cts route final gds eq paths paths-stage check-floorplan \
  check-floorplan-cases
.PHONY: lp-design $(addprefix lp-,$(LP_TARGETS))
lp-design: $(LP_DESIGN)
$(addprefix lp-,$(LP_TARGETS)): lp-%: $(LP_DESIGN)
	$(LP_MAKE) $*

.PHONY: lp lp-outputs lp-checks lp-views-commit lp-bench lp-early
lp: lp-final

lp-outputs: $(LP_DESIGN)
	$(LP_MAKE) gds routed-picture unit-picture vt-picture views views-cases

lp-checks: $(LP_DESIGN)
	$(LP_MAKE) checks CHECK_LAYOUT=$(LP_FINAL)

# The recovered layout's timing models are kept in views/lp/; its abstract and outline are release 1.0's.
lp-views-commit: lp-outputs
	@mkdir -p views/lp
	cp $(LP_BUILD)/views/*.lib views/lp/

lp-bench: $(LP_DESIGN)
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out build/signoff-lp-bench

# Constraints and taps on the recovered layout's placement.
lp-early: lp-place
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --early $(LP_BUILD)/scan_stitch/$(TOP).def --out build/signoff-lp-early

endif
