# ============================================================================
# checks.mk
# Utilization, clock tree and analog rail checks
# ============================================================================

# Uses CHIP_DIR, CHIP_LOGS, PLATFORM_DIR, KIT_LIB_DIR, SRAM_LIBS, FUNC_SDC and
# OPENROAD_RUN of the flow's make files. UTILIZATION_LIMIT and SKEW_LIMIT can
# be set on the command line.

ODB        ?= $(CHIP_DIR)/final.odb
CHECKS_DIR ?= build/checks
FAULT      ?=
SPEF_SLOW  ?=
SPEF_FAST  ?=

CHECK_UTILIZATION = INPUT_ODB=$(ODB) FLOORPLAN_LOG=$(CHIP_LOGS)/2_floorplan.log \
                    $(OPENROAD_RUN) scripts/check_utilization.tcl

CHECK_CLOCK_TREE  = INPUT_ODB=$(ODB) STAGE_SDC=$(FUNC_SDC) KIT_LIB_DIR=$(KIT_LIB_DIR) \
                    PLATFORM_DIR=$(PLATFORM_DIR) OFFSET_LIST=signoff/gfr_chip.toml \
                    $(OPENROAD_RUN) scripts/check_clock_tree.tcl

CHECK_ANALOG_RAIL = INPUT_ODB=$(ODB) PLATFORM_DIR=$(PLATFORM_DIR) \
                    $(OPENROAD_RUN) scripts/check_analog_rail.tcl

.PHONY: check-utilization check-clock-tree check-analog-rail check-ir-drop
.PHONY: check-utilization-faults check-clock-tree-faults check-analog-rail-faults

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-utilization: $(ODB)
	FAULT=$(FAULT) $(CHECK_UTILIZATION)

# One run a corner, so that each corner's arrivals stand alone. Both run
# on the routed database's own extraction.
check-clock-tree: $(ODB) $(SRAM_LIBS)
	@status=0; for corner in slow fast; do \
	  FAULT=$(FAULT) TIMING_CORNERS=$$corner $(CHECK_CLOCK_TREE) || status=1; \
	done; exit $$status

# Stands in for the sign-off routing check's top_layer, which counts the
# bond pads' TopMetal2 openings as signal wires
.PHONY: check-signal-layers
check-signal-layers: $(ODB)
	FAULT=$(FAULT) INPUT_ODB=$(ODB) $(OPENROAD_RUN) scripts/check_signal_layers.tcl

check-analog-rail: $(ODB)
	FAULT=$(FAULT) $(CHECK_ANALOG_RAIL)

# The workload runs on the netlist of the checked database. Power at the
# typical corner from its activity, then the static drop of VDD and VSS
# from the supply pads.
ACTIVITY_VCD  = $(CHECKS_DIR)/activity/workload.vcd
CHECK_IR_DROP = INPUT_ODB=$(ODB) PLATFORM_DIR=$(PLATFORM_DIR) KIT_LIB_DIR=$(KIT_LIB_DIR) \
                STAGE_SDC=$(FUNC_SDC) ACTIVITY_VCD=$(ACTIVITY_VCD) IR_DIR=$(CHECKS_DIR)/ir \
                $(OPENROAD_RUN) scripts/check_ir_drop.tcl

$(ACTIVITY_VCD): $(ODB) scripts/workload_activity.sh tests/xsim/workload_tb.sv tests/cases/workload.rx.hex
	scripts/workload_activity.sh --odb $(ODB) --work $(dir $@)

check-ir-drop: $(ACTIVITY_VCD) $(SRAM_LIBS)
	FAULT=$(FAULT) $(CHECK_IR_DROP)

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# Each fault must be caught by the check it was planted for, not by a crash
# or by another check. An entry is fault:pattern of the expected failure.
define expect_faults
	@mkdir -p $(CHECKS_DIR)
	@for entry in $(2); do \
	  fault=$${entry%%:*}; pattern=$${entry#*:}; log=$(CHECKS_DIR)/$(1)_$$fault.log; \
	  if FAULT=$$fault $(3) > $$log 2>&1; then \
	    echo "$(1) passed with the planted fault $$fault"; exit 1; \
	  fi; \
	  grep -E "^FAIL.*$$pattern" $$log || { echo "$(1) did not report $$fault"; exit 1; }; \
	done; echo "every planted fault was caught"
endef

check-utilization-faults: $(ODB)
	$(call expect_faults,utilization,core_area:core.height crowded:over.the.limit,$(CHECK_UTILIZATION))

check-clock-tree-faults: $(ODB) $(SRAM_LIBS)
	$(call expect_faults,clock_tree_slow,late_sink:rx_clk.register.skew sram_on_root:ahead.of.the.earliest.register sram_unclocked:SRAM.clock.pins,\
	  TIMING_CORNERS=slow $(CHECK_CLOCK_TREE))
	$(call expect_faults,clock_tree_fast,late_sink:rx_clk.register.skew sram_on_root:ahead.of.the.earliest.register sram_unclocked:SRAM.clock.pins,\
	  TIMING_CORNERS=fast $(CHECK_CLOCK_TREE))

check-analog-rail-faults: $(ODB)
	$(call expect_faults,analog_rail,narrow_rail:supply.and.return.drop open_rail:AVSS.reaches.no.shape,\
	  $(CHECK_ANALOG_RAIL))

.PHONY: check-ir-drop-faults
check-ir-drop-faults: $(ACTIVITY_VCD) $(SRAM_LIBS)
	$(call expect_faults,ir_drop,no_activity:workload.activity no_straps:does.not.reach starved_grid:over.the.limit,\
	  $(CHECK_IR_DROP))
