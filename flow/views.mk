# GDS
VIEWS_DIR := $(DESIGN_BUILD)/views
$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
VIEWS_LAYOUT := $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_pg.v $(VIEWS_DIR)/$(TOP).v
$(eval $(call stage_inputs,views_layout,$(call stage_odb,final) flow/settings.tcl $(FLOW_SCRIPTS)/views_layout.tcl,))
$(VIEWS_LAYOUT) &: $(DESIGN_BUILD)/views_layout/inputs.sha256
	$(call run_stage,views_layout)

# CONSTRAINTS
VIEWS_SDCS := $(VIEWS_DIR)/$(notdir $(FUNC_SDC)) $(VIEWS_DIR)/$(notdir $(SHIFT_SDC))
$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The timing models are written from the functional constraints without their input drivers, because
# write_timing_model counts the clock port's driver into every arc. The timer has no command that takes a
# driver off again, so the lines are dropped from a copy.
VIEWS_SDC := $(DESIGN_BUILD)/views_model/$(TOP).sdc
$(VIEWS_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^\s*set_driving_cell\b/d' $< > $@
	@if grep -v '^\s*#' $@ | grep -q set_driving_cell; then echo "$@: set_driving_cell left"; rm $@; exit 1; fi

# PARASITICS AND TIMING MODELS
VIEWS_CORNERS := slow typical fast
VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_SPEFS := $(VIEWS_LIBS:.lib=.spef)
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call stage_inputs,views_$(corner),$(call stage_odb,final) $(VIEWS_SDC) \
  flow/settings.tcl $(FLOW_SCRIPTS)/views_corner.tcl,$(corner))))
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(DESIGN_BUILD)/views_%/inputs.sha256
	$(FLOW_ENV) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_SDC) $(PNR) $(FLOW_SCRIPTS)/views_corner.tcl \
	  > $(DESIGN_BUILD)/views_$*/views_$*.log 2>&1 || { tail -20 $(DESIGN_BUILD)/views_$*/views_$*.log; exit 1; }

# MODEL CHECK
# The open timer reads the abstract and the three models, and each arc must order slow > typical > fast.
VIEWS_ARCS := $(DESIGN_BUILD)/views_check/arcs.txt
$(eval $(call stage_inputs,views_check,$(VIEWS_LIBS) $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v flow/settings.tcl \
  $(FLOW_SCRIPTS)/views_check.tcl,))
$(VIEWS_ARCS): $(DESIGN_BUILD)/views_check/inputs.sha256
	$(FLOW_ENV) $(OPENROAD) -no_splash -exit -threads $(TOOL_THREADS) $(FLOW_SCRIPTS)/views_check.tcl \
	  > $(@D)/views_check.log 2>&1 || { cat $@ 2>/dev/null || tail -20 $(@D)/views_check.log; rm -f $@; exit 1; }
	@cat $@

.PHONY: views
views: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_LAYOUT) $(VIEWS_SPEFS) $(VIEWS_LIBS) $(VIEWS_SDCS) $(VIEWS_ARCS)

# BAD CASE
# The check must refuse models whose corners are out of order: the slow and fast models swapped.
.PHONY: views-cases
views-cases: $(VIEWS_LIBS) $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v
	@case=$(DESIGN_BUILD)/views_cases/swapped; rm -rf $$case; mkdir -p $$case/views; \
	cp $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_typical.lib $$case/views/; \
	cp $(VIEWS_DIR)/$(TOP)_slow.lib $$case/views/$(TOP)_fast.lib; \
	cp $(VIEWS_DIR)/$(TOP)_fast.lib $$case/views/$(TOP)_slow.lib; \
	if $(FLOW_ENV) DESIGN_BUILD=$$case $(OPENROAD) -no_splash -exit $(FLOW_SCRIPTS)/views_check.tcl \
	  > $$case/check.log 2>&1; then echo "views check: swapped corners accepted"; exit 1; fi; \
	grep -q '^FAIL' $$case/views_check/arcs.txt || { echo "views check: no FAIL line"; tail -5 $$case/check.log; exit 1; }; \
	echo "swapped corners: refused"; grep '^FAIL' $$case/views_check/arcs.txt
