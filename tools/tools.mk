# TOOL COMMANDS
GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck

OPENROAD := openroad

TOOL_THREADS ?= 8
PNR := $(LAYPNR) -no_splash -exit -threads $(TOOL_THREADS)

# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Slow corner, RVT and LVT; SLVT joins only where a timing report shows the need.
SYNTH_VTS ?= RVT LVT
cell_libs = $(foreach vt,$(SYNTH_VTS), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_CELL_LIBS := $(call cell_libs,SS)
cell_libs_vt = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# SYNTHESIS
# The kit's bars (tiny and fractional drives, scan flops, clock gates but the chosen one), and DFFHQx4,
# which has no scan twin for the swap after the floorplan.
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
# Most bits behind one gate: the clock tree buffers behind it, so the ungated tree, most of the idle power, keeps
# few sinks. 64 gave 243 gates against 389 at 32, with idle power 9.8% of full load against 11.8% and quarter load
# 38.8% against 40.0% (trials of run r05 on the RTL of the freeze).
SYNTH_CLOCK_GATE_MAX_BITS := 64
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_* \
  ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
SYNTH_SCRIPT := tools/synth.tcl

# Inputs that reach register enables through the reset synchronizers' test bypass, beside the resets
SYNTH_STATIC_INPUTS := test_mode

# FIFO words that cross domains: registers, launching clock, capturing clock (see the script)
SYNTH_WORD_CROSSINGS := u_fill.fifo_q* fclk clk u_credit.fifo_q* clk fclk
SYNTH_CROSSING_BOUND ?= 888

# Effort and goal of the build, empty for the tool's defaults (the releases at 888.8 ps)
SYNTH_EFFORT ?=

export SYNTH_DIR = $(DESIGN_BUILD)/synth
export SYNTH_TOP = $(TOP)
export SYNTH_RTL = $(RTL_FILES)
export SYNTH_PARAMS = HTAPS=$(HTAPS)
export SYNTH_RESETS = $(RESETS)
export SYNTH_CELL_LIBS = $(SLOW_CELL_LIBS)
export SYNTH_MACRO_LIBS = $(MACRO_LIBS)
export SYNTH_SDC = $(FUNC_SDC)
export SYNTH_THREADS = $(TOOL_THREADS)
export SYNTH_DONT_USE
export SYNTH_CLOCK_GATE
export SYNTH_CLOCK_GATE_MAX_BITS
export SYNTH_STATIC_INPUTS
export SYNTH_WORD_CROSSINGS
export SYNTH_CROSSING_BOUND
export SYNTH_EFFORT

SYNTH_TOOL_INPUTS := $(SYNTH_SCRIPT)

# The 1.25 GHz grade's synthesis (flow/grade.mk passes these to its make)
GRADE_SYNTH_VARIABLES ?=
SYNTH_SETTINGS = $(notdir $(SLOW_CELL_LIBS) $(MACRO_LIBS)) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(SYNTH_CLOCK_GATE_MAX_BITS) \
  $(RESETS) $(SYNTH_STATIC_INPUTS) $(SYNTH_WORD_CROSSINGS) $(SYNTH_CROSSING_BOUND) $(SYNTH_EFFORT) HTAPS=$(HTAPS)
# The summary gets the tool's own estimate of the layout too, since its slacks count high-fanout nets unbuffered.
RUN_SYNTH = $(GATESYN) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
  sed -n 's/.*\[FLOW-040\] \(.*\), by an estimate.*/estimate          \1/p' $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/summary.txt

# EQUIVALENCE
# The checker refuses symbolic links and inputs in its working folder, and build/ is a link: it runs in the
# real folder, with copies of its inputs one folder below. scan_out is taken off both sides, since the
# chains drive it in the layout and the RTL ties it low.
EQ_DIR = $(DESIGN_BUILD)/eq
EQ_CLOCKS ?= clk fclk
EQ_BUDGET_S ?= 3600
EQ_REMOVED_PORTS ?= scan_out
# A gate-level reference in place of the RTL, where the RTL cannot be proved against the netlist
EQ_GOLDEN_NETLIST ?=

# Repair after placement may use SLVT cells, so the equivalence job reads every flavour.
EQ_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(call cell_libs_vt,$(vt),SS))
RUN_EQ = EQ_NETLIST=$(EQ_NETLIST) EQ_STAGES=$(SYNTH_DIR)/stages EQ_TOP=$(TOP) EQ_PARAMS="HTAPS=$(HTAPS)" \
  EQ_RTL="$(RTL_FILES)" EQ_LIBS="$(EQ_CELL_LIBS) $(MACRO_LIBS)" EQ_CLOCKS="$(EQ_CLOCKS)" \
  EQ_REMOVED_PORTS="$(EQ_REMOVED_PORTS)" EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_THREADS=$(TOOL_THREADS) \
  EQ_GOLDEN_NETLIST="$(EQ_GOLDEN_NETLIST)" \
  GATESYN="$(GATESYN)" EQCHECK="$(EQCHECK)" bash tools/eq_job.sh $(EQ_DIR)

# SIMULATION
# A file list and a top compiled and run at once, plusargs after. A netlist of kit cells runs without
# specify paths; SIM_SAIF writes the activity of nets below SIM_SAIF_SCOPE.
SIM_RUN := $(POPPY) sim --threads 2
SIM_LIST := -f
SIM_TOP := --top
SIM_NETLIST := -nospecify
SIM_SAIF := --activity
SIM_SAIF_SCOPE := --activity-scope
