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
# The recovered layout's copy with the metal patches applied after its own. Sign-off's bench takes at most
# twelve runs, so the directed SPATIAL run takes the idle run's place; the own power check still runs idle.
$(LP_RTL_FILES) $(LP_BENCH_FILES): $(LP_DESIGN) ;
$(eval $(call stage_inputs,src,$(LP_DESIGN) $(LP_RTL_FILES) $(LP_BENCH_FILES) $(METAL_PATCHES),$(LP_RTL_LIST) \
  $(LP_BENCH_LIST) spatial for idle,$(METAL_BUILD)))
$(METAL_DESIGN): $(METAL_BUILD)/src/inputs.sha256
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb
	cd $(LP_SRC) && cp --parents $(LP_RTL_LIST) $(LP_BENCH_LIST) $(abspath $(METAL_SRC))/
	for patch in $(METAL_PATCHES); do patch -d $(METAL_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = ["$(METAL_SRC)/" + f for f in sys.argv[2].split()]; \
	  d["bench"]["files"] = ["$(METAL_SRC)/" + f for f in sys.argv[3].split()]; \
	  d["bench"]["plusargs"] = [p if p != "+test=idle" else "+test=spatial" for p in d["bench"]["plusargs"]]; \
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

# RELEASE 1.5'S ROUTED DATABASE
$(LP_FINAL): $(LP_DESIGN) FORCE
	@$(LP_MAKE) final
$(LP_BUILD)/final/$(TOP).def: $(LP_FINAL)

# ECO
# Spare cells of release 1.5 take the change, and the nets whose pins changed are routed again on M2 to M5; the
# spare cells used are listed with their new connections. A second session times the result on extracted wires
# and writes it out, with no repair.
METAL_ROUTED := $(METAL_BUILD)/eco/$(TOP).odb
METAL_CHANGES := $(METAL_BUILD)/eco/changes.tsv
METAL_ENV = $(FLOW_ENV) DESIGN_BUILD=$(METAL_BUILD) FLOW_GRADE_SETTINGS=$(LP_SETTINGS) METAL_BUILD=$(METAL_BUILD) \
  METAL_START=$(LP_FINAL)

$(eval $(call stage_inputs,eco,$(LP_FINAL) $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) $(LP_SETTINGS) metal/eco.tcl,,$(METAL_BUILD)))
$(METAL_ROUTED): $(METAL_BUILD)/eco/inputs.sha256
	$(METAL_ENV) $(PNR) metal/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	@grep -v '^  ' $(@D)/eco.txt | head -12
$(METAL_CHANGES): $(METAL_ROUTED)

$(eval $(call stage_inputs,final,$(METAL_ROUTED) $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) $(LP_SETTINGS) metal/final.tcl \
  metal/eco_diff.py $(LP_BUILD)/final/$(TOP).def,,$(METAL_BUILD)))
$(METAL_FINAL): $(METAL_BUILD)/final/inputs.sha256
	@mkdir -p $(@D)
	$(METAL_ENV) $(PNR) metal/final.tcl > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	python3 metal/eco_diff.py $(LP_BUILD)/final/$(TOP).def $(METAL_BUILD)/final/$(TOP).def > $(@D)/changes.txt
	@cat $(@D)/timing.txt $(@D)/changes.txt

# PICTURE OF THE CHANGED AREA
METAL_PICTURE := $(METAL_BUILD)/final/$(TOP)_eco_area.png
$(METAL_PICTURE): $(METAL_FINAL) metal/area_picture.py $(FLOW_SCRIPTS)/unit_picture.py
	python3 metal/area_picture.py $(METAL_BUILD)/final/$(TOP).def $(METAL_CHANGES) 900 $@ \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  > $(@:.png=.txt)
	@cat $(@:.png=.txt)

# OUTPUTS, CHECKS AND EQUIVALENCE
# Everything after the final database comes from release 1.0's rules on the metal folder. The checks learn the
# used spares from the change list, which the hand-off carries beside the spares left.
METAL_SPARES = SPARE_CHANGES=$(METAL_CHANGES)
.PHONY: metal metal-outputs metal-checks metal-checks-cases metal-views-commit metal-eq metal-eq-cases metal-picture
metal: $(METAL_FINAL)
metal-picture: $(METAL_PICTURE)

metal-outputs: $(METAL_FINAL) $(METAL_PICTURE) metal-synth
	$(METAL_MAKE) gds routed-picture unit-picture views views-cases
	$(METAL_MAKE) spares-view CHECK_LAYOUT=$(METAL_FINAL) $(METAL_SPARES)
	cp $(METAL_CHANGES) $(METAL_BUILD)/views/$(TOP)_changes.tsv

metal-checks: $(METAL_DESIGN)
	$(METAL_MAKE) -k $(LP_CHECKS) CHECK_LAYOUT=$(METAL_FINAL) $(METAL_SPARES)

# The cases of the two checks that read the change list. The other checks' cases edit release 1.0's RTL or need a
# layout that passes the hold check, which the metal layout's listed miss rules out.
metal-checks-cases: $(METAL_DESIGN)
	$(METAL_MAKE) check-scan-cases check-spares-cases CHECK_LAYOUT=$(METAL_FINAL) $(METAL_SPARES)

# The timing models, the spares left and the change list are kept in views/metal/.
metal-views-commit: metal-outputs
	@mkdir -p views/metal
	cp $(METAL_BUILD)/views/*.lib $(METAL_BUILD)/views/$(TOP)_spares.tsv $(METAL_BUILD)/views/$(TOP)_changes.tsv views/metal/

# The final netlist against the synthesized patched RTL, and two netlists with one wrong connection each, which
# must be refused: the spare flop's data and scan inputs swapped, and the zero term's input back on its old net.
METAL_EQ_CASES := wrong_pin zero_dropped
metal-eq: $(METAL_FINAL) metal-synth
	$(METAL_MAKE) eq

metal-eq-cases: $(METAL_FINAL) metal-synth
	@mkdir -p $(METAL_BUILD)/eq_cases
	@for case in $(METAL_EQ_CASES); do \
	  netlist=$(METAL_BUILD)/eq_cases/$$case.v; log=$(METAL_BUILD)/eq_cases/$$case.log; \
	  python3 metal/eq_cases.py $$case $(METAL_BUILD)/final/$(TOP)_eq.v $(METAL_CHANGES) $$netlist || exit 1; \
	  status=0; $(METAL_MAKE) eq EQ_NETLIST=$$netlist EQ_DIR=$(METAL_BUILD)/eq_cases/$$case > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$$case: proved equal, must be refused"; exit 1; fi; \
	  echo "$$case: refused (exit $$status)"; grep -m1 -i 'verdict' $$log | sed 's/^/  /'; \
	done

endif
