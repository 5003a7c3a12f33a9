# LAYOUT STAGES
# Each stage reads the checkpoint of the one before and writes its own .odb and .def under $(DESIGN_BUILD).
FLOW_SCRIPTS := flow/scripts
# A speed grade changes some settings in a file of its own, read after the common one, and may read other
# committed files (FLOW_GRADE_INPUTS).
FLOW_GRADE_SETTINGS ?=
FLOW_GRADE_INPUTS ?=
FLOW_COMMON := flow/settings.tcl $(FLOW_GRADE_SETTINGS) $(FLOW_GRADE_INPUTS) $(FLOW_SCRIPTS)/load.tcl
SHIFT_SDC := constraints/$(TOP)_shift.sdc
# Spare cells, where a layout carries them, are placed in a stage of their own between the stitched placement
# and the tree.
SPARE_CELLS ?= no
CTS_INPUT := $(if $(filter yes,$(SPARE_CELLS)),spares,scan_stitch)
FLOW_ENV = DESIGN=$(TOP) DESIGN_BUILD=$(DESIGN_BUILD) NETLIST=$(FLOW_INPUT_NETLIST) FUNC_SDC=$(FUNC_SDC) \
  SHIFT_SDC=$(SHIFT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_GRADE_SETTINGS=$(FLOW_GRADE_SETTINGS) CTS_INPUT=$(CTS_INPUT)
FLOW_INPUT_NETLIST ?= $(SYNTH_NETLIST)

stage_odb = $(DESIGN_BUILD)/$(1)/$(TOP).odb
run_stage = $(FLOW_ENV) $(PNR) $(FLOW_SCRIPTS)/$(1).tcl > $(DESIGN_BUILD)/$(1)/$(1).log 2>&1 \
  || { tail -20 $(DESIGN_BUILD)/$(1)/$(1).log; exit 1; }

# A layout that another flow made, such as an ECO's, comes without these stages (LAYOUT_STAGES=no): its final
# database then stands as it is, and the rules after it read it.
LAYOUT_STAGES ?= yes
ifeq ($(LAYOUT_STAGES),yes)

$(eval $(call stage_inputs,floorplan,$(FLOW_INPUT_NETLIST) $(FLOW_COMMON) $(FLOW_SCRIPTS)/floorplan.tcl,))
$(call stage_odb,floorplan): $(DESIGN_BUILD)/floorplan/inputs.sha256
	$(call run_stage,floorplan)
	@cat $(DESIGN_BUILD)/floorplan/outline.txt

$(eval $(call stage_inputs,pdn,$(call stage_odb,floorplan) $(FLOW_COMMON) $(FLOW_SCRIPTS)/pdn.tcl,))
$(call stage_odb,pdn): $(DESIGN_BUILD)/pdn/inputs.sha256
	$(call run_stage,pdn)

# Static drop of the grid before placement, with the banks' power and the cells' workload power spread over the rows
# by their length; it stops the flow when the drop leaves less than its margin.
$(eval $(call stage_inputs,ir,$(call stage_odb,pdn) $(FLOW_COMMON) $(FLOW_SCRIPTS)/ir_floorplan.tcl,))
$(DESIGN_BUILD)/ir/ir.txt: $(DESIGN_BUILD)/ir/inputs.sha256
	$(FLOW_ENV) $(PNR) $(FLOW_SCRIPTS)/ir_floorplan.tcl > $(DESIGN_BUILD)/ir/ir.log 2>&1 \
	  || { tail -20 $(DESIGN_BUILD)/ir/ir.log; exit 1; }
	@cat $@

$(eval $(call stage_inputs,scan_swap,$(call stage_odb,pdn) $(DESIGN_BUILD)/ir/ir.txt $(FLOW_COMMON) \
  $(FLOW_SCRIPTS)/scan_swap.tcl,))
$(call stage_odb,scan_swap): $(DESIGN_BUILD)/scan_swap/inputs.sha256
	$(call run_stage,scan_swap)

$(eval $(call stage_inputs,place,$(call stage_odb,scan_swap) $(FUNC_SDC) $(FLOW_COMMON) $(FLOW_SCRIPTS)/place.tcl,))
$(call stage_odb,place): $(DESIGN_BUILD)/place/inputs.sha256
	$(call run_stage,place)

$(eval $(call stage_inputs,scan_stitch,$(call stage_odb,place) $(FUNC_SDC) $(FLOW_COMMON) \
  $(FLOW_SCRIPTS)/scan_stitch.tcl,))
$(call stage_odb,scan_stitch): $(DESIGN_BUILD)/scan_stitch/inputs.sha256
	$(call run_stage,scan_stitch)
	@cat $(DESIGN_BUILD)/scan_stitch/chains.txt
	@head -2 $(DESIGN_BUILD)/scan_stitch/timing.txt

PLACED_DEF := $(DESIGN_BUILD)/scan_stitch/$(TOP).def
$(PLACED_DEF): $(call stage_odb,scan_stitch)

ifeq ($(SPARE_CELLS),yes)
$(eval $(call stage_inputs,spares,$(call stage_odb,scan_stitch) $(FUNC_SDC) $(FLOW_COMMON) $(FLOW_SCRIPTS)/spares.tcl,))
$(call stage_odb,spares): $(DESIGN_BUILD)/spares/inputs.sha256
	$(call run_stage,spares)
	@tail -1 $(DESIGN_BUILD)/spares/groups.txt
endif

$(eval $(call stage_inputs,cts,$(call stage_odb,$(CTS_INPUT)) $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) \
  $(FLOW_SCRIPTS)/cts.tcl,))
$(call stage_odb,cts): $(DESIGN_BUILD)/cts/inputs.sha256
	$(call run_stage,cts)
	@cat $(DESIGN_BUILD)/cts/timing.txt

$(eval $(call stage_inputs,route,$(call stage_odb,cts) $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) \
  $(FLOW_SCRIPTS)/route.tcl,))
$(call stage_odb,route): $(DESIGN_BUILD)/route/inputs.sha256
	$(call run_stage,route)
	@cat $(DESIGN_BUILD)/route/timing.txt

$(eval $(call stage_inputs,final,$(call stage_odb,route) $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) \
  $(FLOW_SCRIPTS)/final.tcl,))
$(call stage_odb,final): $(DESIGN_BUILD)/final/inputs.sha256
	$(call run_stage,final)
	@cat $(DESIGN_BUILD)/final/timing.txt $(DESIGN_BUILD)/final/cells.txt

endif

FINAL_DEF := $(DESIGN_BUILD)/final/$(TOP).def
FLOW_NETLIST := $(DESIGN_BUILD)/final/$(TOP)_eq.v
$(FINAL_DEF) $(FLOW_NETLIST): $(call stage_odb,final)

# GDS
# The open layout tool merges the cells' drawn views into the routed DEF.
PYTHON_EXE ?= python3
FINAL_GDS := $(DESIGN_BUILD)/final/$(TOP).gds
$(eval $(call stage_inputs,gds,$(FINAL_DEF) $(FLOW_SCRIPTS)/gds.py,$(MACROS)))
$(FINAL_GDS): $(DESIGN_BUILD)/gds/inputs.sha256
	DESIGN=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" GDS_DEF=$(FINAL_DEF) GDS=$@ \
	  $(PYTHON_EXE) $(FLOW_SCRIPTS)/gds.py > $(DESIGN_BUILD)/gds/gds.log 2>&1 \
	  || { tail -20 $(DESIGN_BUILD)/gds/gds.log; exit 1; }

# PICTURE
# The router draws no picture: the open tool renders the DEF offscreen.
PLACED_PICTURE := $(DESIGN_BUILD)/scan_stitch/$(TOP).png
$(PLACED_PICTURE): $(PLACED_DEF) $(FLOW_SCRIPTS)/picture.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE=$@ PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl > $(@D)/picture.log 2>&1

ROUTED_PICTURE := $(DESIGN_BUILD)/final/$(TOP).png
$(ROUTED_PICTURE): $(FINAL_DEF) $(FLOW_SCRIPTS)/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE=$@ PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl > $(@D)/picture.log 2>&1

# FLOORPLAN CHECK
CHECK_FLOORPLAN = CHECK_DEF=$(1) CHECK_SETTINGS=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR) scripts/check_floorplan.tcl

.PHONY: floorplan pdn ir place spares cts route final gds picture routed-picture check-floorplan check-floorplan-cases
floorplan: $(call stage_odb,floorplan)
pdn: $(call stage_odb,pdn)
ir: $(DESIGN_BUILD)/ir/ir.txt
place: $(PLACED_DEF)
spares: $(call stage_odb,spares)
cts: $(call stage_odb,cts)
route: $(call stage_odb,route)
final: $(call stage_odb,final)
gds: $(FINAL_GDS)
routed-picture: $(ROUTED_PICTURE)
picture: $(PLACED_PICTURE)

check-floorplan: $(PLACED_DEF)
	$(call CHECK_FLOORPLAN,$(PLACED_DEF),flow/settings.tcl)

# Each case must be refused by the check: a small layout against the flow's settings, or a changed settings
# file against the placed layout.
check-floorplan-cases: $(PLACED_DEF)
	@mkdir -p $(DESIGN_BUILD)/cases
	@for case in tests/cases/floorplan_*.def tests/cases/floorplan_*.tcl; do \
	  if [ $${case##*.} = def ]; then layout=$$case; settings=flow/settings.tcl; \
	  else layout=$(PLACED_DEF); settings=$$case; fi; \
	  log=$(DESIGN_BUILD)/cases/$$(basename $$case).log; \
	  if $(call CHECK_FLOORPLAN,$$layout,$$settings) > $$log 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  echo "$$case: refused"; grep '^FAIL' $$log | head -5; \
	done

# HAND-OFF VIEWS
include flow/views.mk
