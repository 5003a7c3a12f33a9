# SEED REGRESSION
# The seeded runs of the bench over many seeds: the patched RTL in Verilator and in the simulator, release 1.0's
# RTL in the simulator, and each layout's final netlist in the simulator with its own bench and clock. It is run
# by hand and stays out of CI_STEPS. The script exits 0 when every run passed and the digests of the two
# simulators agree, 1 when not, and 2 when it could not run.
REGRESS_DIR ?= $(DESIGN_BUILD)/regress
REGRESS_SETS ?= rtl11-verilator rtl11-sim rtl10-sim net10 net11 net1250
REGRESS_RUNS ?= random comp_reset fab_reset

# Seeds 1 to N of each run
REGRESS_SEEDS ?= 100
REGRESS_SEEDS_10 ?= 20
REGRESS_SEEDS_NET ?= 3

# Runs side by side, and the limit of one run in seconds
REGRESS_JOBS ?= 6
REGRESS_TIMEOUT_RTL ?= 300
REGRESS_TIMEOUT_NET ?= 3600

# 0 skips the comparison of the DIGEST lines of rtl11-verilator and rtl11-sim
REGRESS_DIGEST ?= 1

# A patch to the patched RTL tree (paths such as rtl/cm_cmd.sv), for a mutant of the rtl11 sets
REGRESS_RTL_PATCH ?=

VERILATOR ?= verilator

REGRESS_ENV = SIM_RUN="$(SIM_RUN)" SIM_LIST="$(SIM_LIST)" SIM_TOP="$(SIM_TOP)" SIM_NETLIST="$(SIM_NETLIST)" \
  SIM_MODELS="$(SIM_MODELS)" VERILATOR="$(VERILATOR)" BENCH_TOP=$(BENCH_TOP) RTL_FILES="$(RTL_FILES)" \
  BENCH_FILES="$(BENCH_FILES)" ECO_SRC=$(ECO_SRC) PERIOD_NS=$(PERIOD_NS) GRADE_PERIOD_NS=$(GRADE_PERIOD_NS) \
  NETLIST_10=$(DESIGN_BUILD)/final/$(TOP).v NETLIST_11=$(ECO_BUILD)/final/$(TOP).v \
  NETLIST_1250=$(GRADE_BUILD)/final/$(TOP).v \
  REGRESS_DIR=$(REGRESS_DIR) REGRESS_SETS="$(REGRESS_SETS)" REGRESS_RUNS="$(REGRESS_RUNS)" \
  REGRESS_SEEDS=$(REGRESS_SEEDS) REGRESS_SEEDS_10=$(REGRESS_SEEDS_10) REGRESS_SEEDS_NET=$(REGRESS_SEEDS_NET) \
  REGRESS_JOBS=$(REGRESS_JOBS) REGRESS_TIMEOUT_RTL=$(REGRESS_TIMEOUT_RTL) REGRESS_TIMEOUT_NET=$(REGRESS_TIMEOUT_NET) \
  REGRESS_DIGEST=$(REGRESS_DIGEST) REGRESS_RTL_PATCH=$(REGRESS_RTL_PATCH)

ifeq ($(DESIGN_BUILD),build/$(TOP))

# The patched copy is made only for the sets that read it.
.PHONY: regress
regress: $(SIM_MODELS) $(if $(filter rtl11-% net11 net1250,$(REGRESS_SETS)),$(ECO_SRC)/design.json) \
  $(if $(filter net10,$(REGRESS_SETS)),$(call stage_odb,final)) $(if $(filter net11,$(REGRESS_SETS)),$(ECO_FINAL)) \
  $(if $(filter net1250,$(REGRESS_SETS)),grade-final)
	@$(REGRESS_ENV) scripts/regress.sh

endif

# BENCH CASES
# Named cases of the bench: seed 30 of the random run, which the old reset guard failed, and bad inputs that each
# check of the bench must fail on (the old guard, a port that follows an input, a restart with no reset).
CASES_TABLE := tests/cases/bench_cases.tsv
CASES_DIR ?= $(DESIGN_BUILD)/bench_cases

ifeq ($(DESIGN_BUILD),build/$(TOP))

.PHONY: bench-cases
bench-cases: $(SIM_MODELS) $(ECO_SRC)/design.json
	@SIM_RUN="$(SIM_RUN)" SIM_LIST="$(SIM_LIST)" SIM_TOP="$(SIM_TOP)" SIM_MODELS="$(SIM_MODELS)" VERILATOR="$(VERILATOR)" \
	  BENCH_TOP=$(BENCH_TOP) RTL_FILES="$(RTL_FILES)" BENCH_FILES="$(BENCH_FILES)" ECO_SRC=$(ECO_SRC) \
	  PERIOD_NS=$(PERIOD_NS) CASES_TABLE=$(CASES_TABLE) CASES_DIR=$(CASES_DIR) scripts/bench_cases.sh

endif

# TIME PROBE
# Where each simulator places the bench's reset delays, and how it reads the time inside a product.
.PHONY: time-probe
time-probe:
	@mkdir -p $(DESIGN_BUILD)/time_probe
	@$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint --top-module time_probe \
	  --Mdir $(DESIGN_BUILD)/time_probe/obj tests/time_probe.sv > $(DESIGN_BUILD)/time_probe/build.log 2>&1 \
	  || { tail -20 $(DESIGN_BUILD)/time_probe/build.log; exit 1; }
	@echo "Verilator:"
	@$(DESIGN_BUILD)/time_probe/obj/Vtime_probe | grep '^probe'
	@echo "simulator:"
	@$(SIM_RUN) tests/time_probe.sv $(SIM_TOP) time_probe | grep '^probe'
