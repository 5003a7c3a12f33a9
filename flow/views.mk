# GDS
VIEWS_DIR := $(DESIGN_BUILD)/views
$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT, OUTLINE AND NETLISTS
VIEWS_LAYOUT := $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_outline.def $(VIEWS_DIR)/$(TOP)_pg.v $(VIEWS_DIR)/$(TOP).v
$(eval $(call stage_inputs,views_layout,$(call stage_odb,final) flow/settings.tcl $(FLOW_SCRIPTS)/views_layout.tcl,))
$(VIEWS_LAYOUT) &: $(DESIGN_BUILD)/views_layout/inputs.sha256
	$(call run_stage,views_layout)

# CONSTRAINTS
VIEWS_SDCS := $(VIEWS_DIR)/$(notdir $(FUNC_SDC)) $(VIEWS_DIR)/$(notdir $(SHIFT_SDC))
$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The timing models are written from the constraints without their input drivers, because write_timing_model
# counts the clock port's driver into every arc. The timer has no command that takes a driver off again, so the
# lines are dropped from a copy.
$(DESIGN_BUILD)/views_model/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^\s*set_driving_cell\b/d' $< > $@
	@if grep -v '^\s*#' $@ | grep -q set_driving_cell; then echo "$@: set_driving_cell left"; rm $@; exit 1; fi

# PARASITICS AND TIMING MODELS
# The functional models come at three corners, each with its SPEF; the shift models at the slow and fast
# corners read the functional session's SPEF.
views_model_sdc = $(DESIGN_BUILD)/views_model/$(notdir $(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC)))
VIEWS_CORNERS := slow typical fast
VIEWS_SHIFT_CORNERS := slow fast
VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_SHIFT_LIBS := $(foreach corner,$(VIEWS_SHIFT_CORNERS),$(VIEWS_DIR)/$(TOP)_shift_$(corner).lib)
VIEWS_SPEFS := $(VIEWS_LIBS:.lib=.spef)

define views_model
$(eval $(call stage_inputs,views_$(1)$(2),$(call stage_odb,final) $(call views_model_sdc,$(1)) \
  $(if $(filter shift,$(1)),$(VIEWS_DIR)/$(TOP)_$(2).spef) flow/settings.tcl $(FLOW_SCRIPTS)/views_corner.tcl,))
$(3) &: $(DESIGN_BUILD)/views_$(1)$(2)/inputs.sha256
	$(FLOW_ENV) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SDC=$(call views_model_sdc,$(1)) \
	  $(PNR) $(FLOW_SCRIPTS)/views_corner.tcl > $(DESIGN_BUILD)/views_$(1)$(2)/views.log 2>&1 \
	  || { tail -20 $(DESIGN_BUILD)/views_$(1)$(2)/views.log; exit 1; }
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,func,$(corner),\
  $(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef)))
$(foreach corner,$(VIEWS_SHIFT_CORNERS),$(eval $(call views_model,shift,$(corner),$(VIEWS_DIR)/$(TOP)_shift_$(corner).lib)))

# VIEWS CHECK
# The open timer reads the abstract and the models as the top does: ports, the L outline, and the order of the
# arcs over the corners.
VIEWS_CHECKED := $(VIEWS_LIBS) $(VIEWS_SHIFT_LIBS) $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_outline.def \
  $(VIEWS_DIR)/$(TOP).v
VIEWS_ARCS := $(DESIGN_BUILD)/views_check/arcs.txt
$(eval $(call stage_inputs,views_check,$(VIEWS_CHECKED) flow/settings.tcl $(FLOW_SCRIPTS)/views_check.tcl,))
$(VIEWS_ARCS): $(DESIGN_BUILD)/views_check/inputs.sha256
	$(FLOW_ENV) $(OPENROAD) -no_splash -exit -threads $(TOOL_THREADS) $(FLOW_SCRIPTS)/views_check.tcl \
	  > $(@D)/views_check.log 2>&1 || { cat $@ 2>/dev/null || tail -20 $(@D)/views_check.log; rm -f $@; exit 1; }
	@cat $@

.PHONY: views
views: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_LAYOUT) $(VIEWS_SPEFS) $(VIEWS_LIBS) $(VIEWS_SHIFT_LIBS) $(VIEWS_SDCS) \
  $(VIEWS_ARCS)

# COMMITTED VIEWS
# The abstract, the outline and the timing models are kept in views/, and sign-off compares them with the ones
# that the flow rebuilds.
VIEWS_KEPT := $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_outline.def $(VIEWS_LIBS) $(VIEWS_SHIFT_LIBS)

.PHONY: views-commit
views-commit: $(VIEWS_KEPT) $(VIEWS_ARCS)
	@mkdir -p views
	cp $(VIEWS_KEPT) views/

# BAD CASES
# The check must refuse models whose corners are out of order (the slow and fast models swapped), and the
# abstract that blocks the whole bounding box, notch included.
VIEWS_CASES := $(DESIGN_BUILD)/views_cases
views_case = case=$(VIEWS_CASES)/$(1); rm -rf $$case; mkdir -p $$case/views; \
  cp $(VIEWS_CHECKED) $$case/views/; $(2); \
  if $(FLOW_ENV) DESIGN_BUILD=$$case $(OPENROAD) -no_splash -exit $(FLOW_SCRIPTS)/views_check.tcl \
    > $$case/check.log 2>&1; then echo "views check: $(1) accepted"; exit 1; fi; \
  grep -q '^FAIL' $$case/views_check/arcs.txt || { echo "views check: no FAIL line"; tail -5 $$case/check.log; exit 1; }; \
  echo "$(1): refused"; grep '^FAIL' $$case/views_check/arcs.txt

.PHONY: views-cases
views-cases: $(VIEWS_CHECKED)
	@$(call views_case,swapped_corners,\
	  cp $(VIEWS_DIR)/$(TOP)_slow.lib $$case/views/$(TOP)_fast.lib; \
	  cp $(VIEWS_DIR)/$(TOP)_fast.lib $$case/views/$(TOP)_slow.lib)
	@$(call views_case,bounding_box_abstract,\
	  cp $(DESIGN_BUILD)/views_layout/bounding_box.lef $$case/views/$(TOP).lef)

# CAPTURE MASK
VIEWS_CAPTURE := $(VIEWS_DIR)/$(TOP)_capture_mask.txt
$(eval $(call stage_inputs,views_capture,$(call stage_odb,final) flow/settings.tcl $(FLOW_SCRIPTS)/load.tcl \
  $(FLOW_SCRIPTS)/views_capture.tcl,))
$(VIEWS_CAPTURE): $(DESIGN_BUILD)/views_capture/inputs.sha256
	$(call run_stage,views_capture)
	@sed -n 's/^# //p' $@

views: $(VIEWS_CAPTURE)

# PICTURE BY UNIT
# The placement with the cells coloured by unit, the banks, the signal pins and the free notch, without wires.
UNIT_PICTURE := $(DESIGN_BUILD)/final/$(TOP)_units.png
$(UNIT_PICTURE): $(FINAL_DEF) $(VIEWS_DIR)/$(TOP).v $(FLOW_SCRIPTS)/unit_picture.py
	python3 $(FLOW_SCRIPTS)/unit_picture.py $(FINAL_DEF) $(VIEWS_DIR)/$(TOP).v 800 $@ \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  > $(@:.png=.txt)
	@cat $(@:.png=.txt)

.PHONY: unit-picture
unit-picture: $(UNIT_PICTURE)

# PICTURE BY THRESHOLD VOLTAGE
# The same picture with the cells coloured by flavour, with the flavour counts and typical-corner leakage by unit.
VT_PICTURE := $(DESIGN_BUILD)/final/$(TOP)_vt.png
$(VT_PICTURE): $(FINAL_DEF) $(VIEWS_DIR)/$(TOP).v $(FLOW_SCRIPTS)/unit_picture.py
	python3 $(FLOW_SCRIPTS)/unit_picture.py --flavour $(PLATFORM_DIR)/lib/NLDM $(FINAL_DEF) $(VIEWS_DIR)/$(TOP).v 800 $@ \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  > $(@:.png=.txt)
	@cat $(@:.png=.txt)

.PHONY: vt-picture
vt-picture: $(VT_PICTURE)

# WORST PATHS
# The worst setup and hold path of each clock and each interface's port slacks, by mode and corner, on the
# views' SPEF, for the run records.
PATHS_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(DESIGN_BUILD)/paths/$(mode)_$(corner).txt))
$(DESIGN_BUILD)/paths/%.txt: $(call stage_odb,final) $(VIEWS_SPEFS) $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_SCRIPTS)/paths.tcl
	@mkdir -p $(@D)
	$(FLOW_ENV) PATHS_MODE=$(firstword $(subst _, ,$*)) PATHS_CORNER=$(lastword $(subst _, ,$*)) \
	  $(PNR) $(FLOW_SCRIPTS)/paths.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

.PHONY: paths
paths: $(PATHS_REPORTS)
	@cat $^

# The same report on an earlier stage's database, on estimated wires: make paths-stage PATHS_STAGE=scan_stitch
.PHONY: paths-stage
paths-stage: $(call stage_odb,$(PATHS_STAGE))
	@mkdir -p $(DESIGN_BUILD)/paths
	$(FLOW_ENV) PATHS_STAGE=$(PATHS_STAGE) PATHS_MODE=func PATHS_CORNER=slow $(PNR) $(FLOW_SCRIPTS)/paths.tcl \
	  > $(DESIGN_BUILD)/paths/$(PATHS_STAGE).log 2>&1 || { tail -20 $(DESIGN_BUILD)/paths/$(PATHS_STAGE).log; exit 1; }
	@cat $(DESIGN_BUILD)/paths/$(PATHS_STAGE)/func_slow.txt
