# RELEASE 1.1: OUTPUT RANGE
# Release 1.0's RTL, bench and layout scripts stay as they are. Release 1.1 patches a copy of its RTL and bench,
# and changes its final database by a scripted ECO, in a build folder of its own. Its views, checks and sign-off
# run through the same rules as release 1.0's, in a second make on that folder.
ECO_BUILD := build/$(TOP)_clip
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_CONFIG := signoff/$(TOP)_clip.toml
ECO_FINAL := $(ECO_BUILD)/final/$(TOP).odb

# The second make takes the ECO's final database as it is, since release 1.0's stages don't build it.
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_STAGES=no DESIGN_BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
  BENCH_FILES="$(ECO_BENCH_FILES)" SIGNOFF_CONFIG=$(ECO_CONFIG)

ifeq ($(DESIGN_BUILD),build/$(TOP))

# PATCHED COPY
# The copy's design file names the copy's sources, from the project's root.
$(eval $(call stage_inputs,src,$(RTL_FILES) $(BENCH_FILES) design.json $(ECO_PATCHES),,$(ECO_BUILD)))
$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp --parents $(RTL_FILES) $(BENCH_FILES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' design.json > $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

# REFERENCE SYNTHESIS
# The patched RTL synthesized whole, as release 1.0's is: the equivalence reference of the ECO's layout.
.PHONY: eco-synth
eco-synth: $(ECO_SRC)/design.json
	$(ECO_MAKE) synth

# PATCH
# The logic that the change adds, synthesized alone with the release's libraries and bars. The ECO copies its
# cells into the release's database.
ECO_PATCH_DIR := $(ECO_BUILD)/patch
ECO_PATCH := $(ECO_PATCH_DIR)/cm_clip_eco.v
$(eval $(call stage_inputs,patch,eco/clip_logic.sv eco/clip_logic.sdc $(SYNTH_TOOL_INPUTS),$(SYNTH_SETTINGS),$(ECO_BUILD)))
$(ECO_PATCH): SYNTH_DIR = $(ECO_PATCH_DIR)
$(ECO_PATCH): SYNTH_TOP = cm_clip_eco
$(ECO_PATCH): SYNTH_RTL = eco/clip_logic.sv
$(ECO_PATCH): SYNTH_PARAMS =
$(ECO_PATCH): SYNTH_RESETS = rst
$(ECO_PATCH): SYNTH_SDC = eco/clip_logic.sdc
$(ECO_PATCH): SYNTH_MACRO_LIBS =
$(ECO_PATCH): SYNTH_STATIC_INPUTS =
$(ECO_PATCH): SYNTH_WORD_CROSSINGS =
$(ECO_PATCH): $(ECO_PATCH_DIR)/inputs.sha256
	$(RUN_SYNTH)
	@cat $(ECO_PATCH_DIR)/summary.txt

# ECO
# The patch is placed into free rows and routed on release 1.0's final database; a second session times the
# result on extracted wires, repairs it and fills it.
ECO_ROUTED := $(ECO_BUILD)/eco_routed/$(TOP).odb
ECO_ENV = $(FLOW_ENV) ECO_BUILD=$(ECO_BUILD) ECO_PATCH=$(ECO_PATCH)

$(eval $(call stage_inputs,eco_routed,$(call stage_odb,final) $(ECO_PATCH) $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) \
  eco/clip.tcl,,$(ECO_BUILD)))
$(ECO_ROUTED): $(ECO_BUILD)/eco_routed/inputs.sha256
	$(ECO_ENV) $(PNR) eco/clip.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	@head -4 $(@D)/eco.txt

$(eval $(call stage_inputs,eco_final,$(ECO_ROUTED) $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) eco/clip_final.tcl,,$(ECO_BUILD)))
$(ECO_FINAL): $(ECO_BUILD)/eco_final/inputs.sha256
	@mkdir -p $(@D)
	$(ECO_ENV) $(PNR) eco/clip_final.tcl > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	@cat $(@D)/repair.txt $(@D)/timing.txt $(@D)/cells.txt

# PICTURE OF THE CHANGED AREA
ECO_PICTURE := $(ECO_BUILD)/final/$(TOP)_eco_area.png
$(ECO_PICTURE): $(ECO_FINAL) eco/area_picture.py $(FLOW_SCRIPTS)/unit_picture.py
	python3 eco/area_picture.py $(ECO_BUILD)/final/$(TOP).def 1000 $@ \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  > $(@:.png=.txt)
	@cat $(@:.png=.txt)

# GDS, VIEWS, PICTURES AND CHECKS
# Everything after the final database comes from release 1.0's rules on the ECO's folder.
.PHONY: eco eco-outputs eco-checks eco-bench
eco: $(ECO_FINAL)

eco-outputs: $(ECO_FINAL) $(ECO_PICTURE) eco-synth
	$(ECO_MAKE) gds routed-picture unit-picture views views-cases

# The ECO's timing models are kept in views/clip/; its abstract and outline are release 1.0's.
.PHONY: eco-views-commit
eco-views-commit: eco-outputs
	@mkdir -p views/clip
	cp $(ECO_BUILD)/views/*.lib views/clip/

eco-checks: $(ECO_FINAL)
	$(ECO_MAKE) checks CHECK_LAYOUT=$(ECO_FINAL)

# The patched bench with coverage, for the continuous integration.
eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out build/signoff-eco-bench

endif
