# PORT TRANSFERS WITH SPATIAL CLEAR
# Every port transfer of the bench's runs, seed by seed, on the metal RTL against the recovered layout's RTL, both
# with the metal bench. Every run takes +no_spatial, which keeps bit 24 of each MOTION write at 0 and leaves the
# rest of the stimulus as it is, so the two must agree word for word. A patch that moves one transfer by a cycle
# must make the comparison fail.
METAL_PORT_DIR := $(METAL_BUILD)/port_compare
METAL_PORT_PLUSARGS := +no_spatial

METAL_PORT_COMPARE_ENV = SIM_RUN="$(SIM_RUN)" SIM_LIST="$(SIM_LIST)" SIM_TOP="$(SIM_TOP)" SIM_MODELS="$(SIM_MODELS)" \
  PERIOD_NS=$(PERIOD_NS) BENCH_TOP=$(BENCH_TOP) BENCH_FILES="$(METAL_BENCH_FILES)" RTL_FILES="$(METAL_RTL_FILES)" \
  OLD_RTL_FILES="$(LP_RTL_FILES)" PORT_DIR=$(METAL_PORT_DIR) PORT_PLUSARGS="$(METAL_PORT_PLUSARGS)"

ifeq ($(DESIGN_BUILD),build/$(TOP))

.PHONY: metal-port-compare metal-port-compare-cases
metal-port-compare: $(METAL_DESIGN) $(SIM_MODELS)
	@$(METAL_PORT_COMPARE_ENV) scripts/port_compare.sh

metal-port-compare-cases: $(METAL_DESIGN) $(SIM_MODELS)
	@$(METAL_PORT_COMPARE_ENV) PORT_RTL_PATCH=tests/cases/port_moved_transfer.patch scripts/port_compare.sh; \
	status=$$?; if [ $$status -ne 1 ]; then echo "port_moved_transfer.patch: exit $$status, must fail (exit 1)"; exit 1; fi; \
	echo "port_moved_transfer.patch: refused"

endif
