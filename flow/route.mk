# ============================================================================
# route.mk
# Clock tree, repair, routing and finishing stages
# ============================================================================

# Read after the placement stages, whose CHIP_DIR, CHIP_LOGS, OPENROAD_RUN,
# FLOW_SDC and content stamps it uses

TIMING_INPUTS := flow/scripts/timing_setup.tcl flow/scripts/routing_layers.tcl \
                 flow/scripts/mixed_corners.tcl flow/scripts/buffer_chains.tcl \
                 $(FLOW_SDC) views/ts_monitor/ts_monitor.lib

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

STAMP_INPUTS_cts := flow/scripts/cts.tcl flow/scripts/clock_balance.tcl $(TIMING_INPUTS)
$(CHIP_DIR)/10_cts.odb: $(CHIP_DIR)/9_placed.odb $(STAMPS)/cts.sha $(SRAM_LIBS)
	@mkdir -p $(CHIP_LOGS)
	INPUT_ODB=$< OUTPUT_ODB=$@ STAGE_SDC=$(FLOW_SDC) $(OPENROAD_RUN) flow/scripts/cts.tcl \
	  > $(CHIP_LOGS)/10_cts.log 2>&1 || { tail -n 40 $(CHIP_LOGS)/10_cts.log; exit 1; }

STAMP_INPUTS_cts_repair := flow/scripts/cts_repair.tcl $(TIMING_INPUTS)
$(CHIP_DIR)/11_cts_repair.odb: $(CHIP_DIR)/10_cts.odb $(STAMPS)/cts_repair.sha
	@mkdir -p $(CHIP_LOGS)
	REPAIR_PHASE=setup INPUT_ODB=$< OUTPUT_ODB=$(CHIP_DIR)/11_cts_setup.odb STAGE_SDC=$(FLOW_SDC) \
	  $(OPENROAD_RUN) flow/scripts/cts_repair.tcl \
	  > $(CHIP_LOGS)/11_cts_setup.log 2>&1 || { tail -n 40 $(CHIP_LOGS)/11_cts_setup.log; exit 1; }
	REPAIR_PHASE=hold INPUT_ODB=$(CHIP_DIR)/11_cts_setup.odb OUTPUT_ODB=$@ STAGE_SDC=$(FLOW_SDC) \
	  $(OPENROAD_RUN) flow/scripts/cts_repair.tcl \
	  > $(CHIP_LOGS)/11_cts_hold.log 2>&1 || { tail -n 40 $(CHIP_LOGS)/11_cts_hold.log; exit 1; }

STAMP_INPUTS_global_route := flow/scripts/global_route.tcl flow/scripts/shift_hold.tcl $(TIMING_INPUTS) \
                             $(SHIFT_SDC)
$(CHIP_DIR)/12_grt.odb: $(CHIP_DIR)/11_cts_repair.odb $(STAMPS)/global_route.sha
	@mkdir -p $(CHIP_LOGS) $(CHIP_DIR)/reports
	INPUT_ODB=$< OUTPUT_ODB=$(CHIP_DIR)/12_grt_func.odb STAGE_SDC=$(FLOW_SDC) REPORTS=$(CHIP_DIR)/reports \
	  $(OPENROAD_RUN) flow/scripts/global_route.tcl \
	  > $(CHIP_LOGS)/12_global_route.log 2>&1 || { tail -n 40 $(CHIP_LOGS)/12_global_route.log; exit 1; }
	INPUT_ODB=$(CHIP_DIR)/12_grt_func.odb OUTPUT_ODB=$@ STAGE_SDC=$(SHIFT_SDC) REPORTS=$(CHIP_DIR)/reports \
	  $(OPENROAD_RUN) flow/scripts/shift_hold.tcl \
	  > $(CHIP_LOGS)/12_shift_hold.log 2>&1 || { tail -n 40 $(CHIP_LOGS)/12_shift_hold.log; exit 1; }

# Detailed routing takes most of the run, so it gets eight threads
STAMP_INPUTS_detail_route := flow/scripts/detail_route.tcl flow/scripts/routing_layers.tcl
$(CHIP_DIR)/13_route.odb: $(CHIP_DIR)/12_grt.odb $(STAMPS)/detail_route.sha
	@mkdir -p $(CHIP_LOGS) $(CHIP_DIR)/reports
	INPUT_ODB=$< OUTPUT_ODB=$@ REPORTS=$(CHIP_DIR)/reports \
	  openroad -exit -no_init -threads 8 flow/scripts/detail_route.tcl \
	  > $(CHIP_LOGS)/13_detail_route.log 2>&1 || { tail -n 40 $(CHIP_LOGS)/13_detail_route.log; exit 1; }

# The final database comes from the repair and clock trim after routing
# (flow/eco.mk)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

$(CHIP_DIR)/final.def: $(CHIP_DIR)/final.odb
	echo 'read_db $(CHIP_DIR)/final.odb; write_def $@' > $(CHIP_DIR)/write_def.tcl
	$(OPENROAD_RUN) $(CHIP_DIR)/write_def.tcl > $(CHIP_LOGS)/final_def.log 2>&1

$(CHIP_DIR)/final.png: $(CHIP_DIR)/final.def flow/scripts/layout_image.py
	$(PYTHON_EXE) flow/scripts/layout_image.py $< $@ $(CHIP_LEFS) \
	  > $(CHIP_LOGS)/final_image.log 2>&1 || { tail -n 20 $(CHIP_LOGS)/final_image.log; exit 1; }

# ----------------------------------------------------------------------------
# Shorthands
# ----------------------------------------------------------------------------

.PHONY: chip-cts chip-cts-repair chip-grt chip-route chip-final chip-image
chip-cts:        $(CHIP_DIR)/10_cts.odb
chip-cts-repair: $(CHIP_DIR)/11_cts_repair.odb
chip-grt:        $(CHIP_DIR)/12_grt.odb
chip-route:      $(CHIP_DIR)/13_route.odb
chip-final:      $(CHIP_DIR)/final.odb
chip-image:      $(CHIP_DIR)/final.png
