# RELEASE 1.6: SPATIAL MUTANTS AND THE LOCKED BENCH
# Seeds 9 and 19 are among the first whose random MOTION writes set bit 24 where it changes words. The locked
# bench's runs on release 1.6's RTL are recorded, not judged, since its model ignores bit 24.
METAL_MUTANT_CASES ?= $(wildcard tests/cases/metal_mutant_*.patch)
METAL_MUTANT_RUNS ?= spatial random:1 random:2 random:9 random:19
METAL_SIM_ENV = SIM_RUN="$(SIM_RUN)" SIM_LIST="$(SIM_LIST)" SIM_TOP="$(SIM_TOP)" SIM_MODELS="$(SIM_MODELS)" \
  BENCH_TOP=$(BENCH_TOP) PERIOD_NS=$(PERIOD_NS) RTL_FILES="$(METAL_RTL_FILES)"

ifeq ($(DESIGN_BUILD),build/$(TOP))

.PHONY: metal-mutants metal-locked-runs
metal-mutants: $(METAL_DESIGN) $(SIM_MODELS)
	@$(METAL_SIM_ENV) BENCH_FILES="$(METAL_BENCH_FILES)" MUTANT_CASES="$(METAL_MUTANT_CASES)" \
	  MUTANT_RUNS="$(METAL_MUTANT_RUNS)" metal/mutants.sh $(METAL_BUILD)/mutants

metal-locked-runs: $(METAL_DESIGN) $(SIM_MODELS)
	@$(METAL_SIM_ENV) BENCH_FILES="$(LP_BENCH_FILES)" DESIGN_JSON=$(LP_DESIGN) \
	  metal/locked_runs.sh $(METAL_BUILD)/locked_runs

endif
