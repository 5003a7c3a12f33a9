# SPARE CELLS
# The own check of a layout that carries spare cells, and the list of its spares for a later fix in metal alone.
# The kinds and counts come from the settings file that placed them.
SPARE_SETTINGS ?= flow/settings_lp.tcl
SPARE_AREA_MAX_PCT := 1.5
SPARE_DISTANCE_MAX_UM := 25
SPARES_LIST := $(CHECKS_DIR)/spares/run/spares.tsv

# Spares named in the change list SPARE_CHANGES (scripts/checks.mk) are judged as standard cells and leave the list.
SPARE_ENV = PNR="$(PNR)" OPENROAD="$(OPENROAD)" PLATFORM_DIR=$(PLATFORM_DIR) SPARE_SETTINGS=$(SPARE_SETTINGS) \
  SPARE_AREA_MAX_PCT=$(SPARE_AREA_MAX_PCT) SPARE_DISTANCE_MAX_UM=$(SPARE_DISTANCE_MAX_UM) SPARE_CHANGES=$(SPARE_CHANGES)

$(eval $(call stage_inputs,checks/spares,$(CHECK_LAYOUT) flow/settings.tcl $(SPARE_SETTINGS) $(SPARE_CHANGES) \
  $(wildcard scripts/spare_cells.*) scripts/spare_changes.awk,$(SPARE_AREA_MAX_PCT) $(SPARE_DISTANCE_MAX_UM)))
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

# Each case edits the layout before the check reads it (NAME.tcl), adds entries to the layout's change list
# (NAME.tsv), or both, and must fail the check (exit 1).
SPARE_CASES := $(sort $(basename $(wildcard tests/cases/spares_*.tcl tests/cases/spares_*.tsv)))

check-spares-cases: $(CHECK_LAYOUT) $(SPARE_CHANGES)
	@mkdir -p $(CHECKS_DIR)/cases
	@for case in $(SPARE_CASES); do \
	  name=$$(basename $$case); run=$(CHECKS_DIR)/cases/$$name; \
	  edit=$$case.tcl; [ -f $$edit ] || edit=; \
	  changes=$(SPARE_CHANGES); \
	  if [ -f $$case.tsv ] && [ -n "$$changes" ]; then \
	    changes=$$run.tsv; { cat $(SPARE_CHANGES); sed '0,/^instance\t/d' $$case.tsv; } > $$changes; \
	  elif [ -f $$case.tsv ]; then \
	    changes=$$case.tsv; \
	  fi; \
	  $(SPARE_ENV) SPARE_CHANGES=$$changes scripts/spare_cells.sh $(CHECK_LAYOUT) $$run $$edit > $$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$case: exit $$status, must fail its check (exit 1)"; tail -3 $$run.log; exit 1; fi; \
	  echo "$$case: refused"; tail -1 $$run.log | sed 's/^/  /'; \
	done
