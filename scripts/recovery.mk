# POWER AND AREA RECOVERY REPORT
# Where release 1.1's layout spends its standard-cell power, hold buffers and area, before any recovery. The
# report reads built results only and builds none of them; a missing input stops it with exit 2.
RECOVERY_DIR ?= $(DESIGN_BUILD)/recovery
RECOVERY_SOURCE ?= build/$(TOP)_clip
RECOVERY_LAYOUT ?= $(RECOVERY_SOURCE)/final/$(TOP).def
RECOVERY_CELLS ?= $(RECOVERY_SOURCE)/final/cells.txt
RECOVERY_CHECK_NETLIST ?= $(RECOVERY_SOURCE)/checks/netlist/netlist.v
RECOVERY_CHECK_DEF ?= $(RECOVERY_SOURCE)/checks/netlist/layout.def
RECOVERY_SAIF_DIR ?= $(RECOVERY_SOURCE)/checks/power/run
RECOVERY_TYPICAL_SPEF ?= $(RECOVERY_SOURCE)/views/$(TOP)_typical.spef
RECOVERY_FAST_SPEF ?= $(RECOVERY_SOURCE)/views/$(TOP)_fast.spef
RECOVERY_POWER_REPORT ?= $(RECOVERY_SOURCE)/views/$(TOP)_power.txt

# Release 1.1 added no hold buffer to release 1.0's layout, so release 1.0's stages tell when each was added.
RECOVERY_STAGES ?= build/$(TOP)
RECOVERY_STAGE_DEFS ?= $(foreach stage,cts route final,$(RECOVERY_STAGES)/$(stage)/$(TOP).def)
RECOVERY_SIGNOFF ?= build/signoff/$(TOP)_clip
RECOVERY_SIGNOFF_HOLD ?= $(foreach mode,func shift,$(RECOVERY_SIGNOFF)/timing/$(mode)/FF/sta.tsv)

# Single-thread sessions at a time
RECOVERY_JOBS ?= 6

RECOVERY_ENV = OPENROAD="$(OPENROAD)" PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" BENCH_TOP=$(BENCH_TOP) \
  FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) RECOVERY_LAYOUT=$(RECOVERY_LAYOUT) RECOVERY_CELLS=$(RECOVERY_CELLS) \
  RECOVERY_CHECK_NETLIST=$(RECOVERY_CHECK_NETLIST) RECOVERY_CHECK_DEF=$(RECOVERY_CHECK_DEF) \
  RECOVERY_SAIF_DIR=$(RECOVERY_SAIF_DIR) RECOVERY_TYPICAL_SPEF=$(RECOVERY_TYPICAL_SPEF) \
  RECOVERY_FAST_SPEF=$(RECOVERY_FAST_SPEF) RECOVERY_POWER_REPORT=$(RECOVERY_POWER_REPORT) \
  RECOVERY_STAGE_DEFS="$(RECOVERY_STAGE_DEFS)" RECOVERY_SIGNOFF_HOLD="$(RECOVERY_SIGNOFF_HOLD)" \
  RECOVERY_JOBS=$(RECOVERY_JOBS)

.PHONY: recovery-report
recovery-report:
	@$(RECOVERY_ENV) scripts/recovery_report.sh $(RECOVERY_DIR)

# IDLE FLOOR
# The recovery report's power by clock-network level and register class, and each clock gate's open cycles in
# the power check's runs. It reads the recovery report of the same layout.
FLOOR_SOURCE ?= $(RECOVERY_SOURCE)
FLOOR_DIR ?= $(RECOVERY_DIR)
.PHONY: floor-report
floor-report:
	python3 scripts/floor_report.py --netlist $(FLOOR_SOURCE)/final/$(TOP).v --power $(FLOOR_DIR) \
	  --saif $(FLOOR_SOURCE)/checks/power/run --out $(FLOOR_DIR)/floor.txt --gates $(FLOOR_DIR)/gates.tsv
