# SPARE CELLS
# The own check of a layout that carries spare cells, and the list of its spares for a later fix in metal alone.
# The kinds and counts come from the settings file that placed them.
SPARE_SETTINGS ?= flow/settings_lp.tcl
SPARE_AREA_MAX_PCT := 1.5
SPARE_DISTANCE_MAX_UM := 25
SPARES_LIST := $(CHECKS_DIR)/spares/run/spares.tsv

SPARE_ENV = PNR="$(PNR)" OPENROAD="$(OPENROAD)" PLATFORM_DIR=$(PLATFORM_DIR) SPARE_SETTINGS=$(SPARE_SETTINGS) \
  SPARE_AREA_MAX_PCT=$(SPARE_AREA_MAX_PCT) SPARE_DISTANCE_MAX_UM=$(SPARE_DISTANCE_MAX_UM)

$(eval $(call stage_inputs,checks/spares,$(CHECK_LAYOUT) flow/settings.tcl $(SPARE_SETTINGS) \
  $(wildcard scripts/spare_cells.*),$(SPARE_AREA_MAX_PCT) $(SPARE_DISTANCE_MAX_UM)))
$(CHECKS_DIR)/spares/result.txt: $(CHECKS_DIR)/spares/inputs.sha256
	@$(SPARE_ENV) scripts/spare_cells.sh $(CHECK_LAYOUT) $(CHECKS_DIR)/spares/run $(keep_result)

$(SPARES_LIST): $(CHECKS_DIR)/spares/result.txt

# The hand-off's copy of the list
$(VIEWS_DIR)/$(TOP)_spares.tsv: $(SPARES_LIST)
	@mkdir -p $(@D)
	cp $< $@

.PHONY: spares-view
spares-view: $(VIEWS_DIR)/$(TOP)_spares.tsv

.PHONY: check-spares check-spares-cases
check-spares: $(CHECKS_DIR)/spares/result.txt

# Each case edits the layout before the check reads it, and must fail the check (exit 1).
check-spares-cases: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS_DIR)/cases
	@for case in tests/cases/spares_*.tcl; do \
	  name=$$(basename $$case .tcl); run=$(CHECKS_DIR)/cases/$$name; \
	  $(SPARE_ENV) scripts/spare_cells.sh $(CHECK_LAYOUT) $$run $$case > $$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$case: exit $$status, must fail its check (exit 1)"; tail -3 $$run.log; exit 1; fi; \
	  echo "$$case: refused"; tail -1 $$run.log | sed 's/^/  /'; \
	done
