# ============================================================================
# gds.mk
# Layout stream, seal ring and fill of the chip
# ============================================================================

# Included by the Makefile, or run alone on another database:
#   make -f flow/gds.mk GDS_ODB=build/chip/9_placed.odb GDS_OUT=build/gds/test.gds

$(if $(FLOW_HOME),,$(error FLOW_HOME is not set))
$(if $(PDK_ROOT),,$(error PDK_ROOT is not set))

CHIP_DIR     ?= build/chip
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
MONITOR_LEF  ?= views/ts_monitor/ts_monitor.lef
MONITOR_GDS  ?= build/views/ts_monitor.gds
MONITOR_HALO ?= 40
PYTHON_EXE   ?= python3
OPENROAD_RUN ?= openroad -exit -no_init -threads 4

GDS_ODB  ?= $(CHIP_DIR)/final.odb
GDS_OUT  ?= $(CHIP_DIR)/final.gds
GDS_WORK ?= build/gds

# Work files are named after the output, so that test runs keep apart
GDS_STEM    = $(GDS_WORK)/$(basename $(notdir $(GDS_OUT)))
GDS_LEFS    = $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
              $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
              $(PLATFORM_DIR)/lef/sg13g2_io.lef \
              $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
              $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
              $(MONITOR_LEF)
GDS_CELLS   = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
              $(PLATFORM_DIR)/gds/sg13g2_io.gds \
              $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
              $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
              $(MONITOR_GDS)

# The SRAM layout holds empty placeholder cells of its bit kit
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

# The technology file names its LEFs relative to the DEF's folder. FAULT=lef_path
# writes them relative to the repository instead, which must fail the via count
# of a routed database.
GDS_LEF_BASE = $(if $(filter lef_path,$(FAULT)),.,$(GDS_WORK))

# FAULT=die, seal_swap and fill_space must fail the die, seal ring and fill
# spacing checks
GDS_FILL_FAULT = $(if $(filter die seal_swap fill_space,$(FAULT)),-rd fault=$(FAULT))

ifdef STAMPS
STAMP_INPUTS_gds := flow/scripts/stream_gds.tcl flow/scripts/seal_ring_fill.py
GDS_SCRIPTS      := $(STAMPS)/gds.sha
else
GDS_SCRIPTS      := flow/scripts/stream_gds.tcl flow/scripts/seal_ring_fill.py
endif

# ----------------------------------------------------------------------------
# Stream, seal ring and fill
# ----------------------------------------------------------------------------

$(GDS_OUT): $(GDS_ODB) $(MONITOR_GDS) $(GDS_SCRIPTS)
	@mkdir -p $(GDS_WORK) $(dir $@)
	INPUT_ODB=$< OUTPUT_DEF=$(GDS_STEM).def OUTPUT_AREAS=$(GDS_STEM).areas MONITOR_HALO=$(MONITOR_HALO) \
	  $(OPENROAD_RUN) flow/scripts/stream_gds.tcl \
	  > $(GDS_STEM)_def.log 2>&1 || { tail -n 20 $(GDS_STEM)_def.log; exit 1; }
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sg13g2.lyt --output $(GDS_STEM).lyt \
	  --lef-files $(GDS_LEFS) --reference-dir $(GDS_LEF_BASE) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz \
	  -rd design_name=gfr_chip -rd in_def=$(GDS_STEM).def -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file= -rd out_file=$(GDS_STEM)_merged.gds \
	  -rd tech_file=$(GDS_STEM).lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py \
	  > $(GDS_STEM)_merge.log 2>&1 || { tail -n 20 $(GDS_STEM)_merge.log; exit 1; }
	$(KLAYOUT_KIT) -r flow/scripts/seal_ring_fill.py \
	  -rd input=$(GDS_STEM)_merged.gds -rd areas=$(GDS_STEM).areas -rd output=$@.partial $(GDS_FILL_FAULT) \
	  > $(GDS_STEM)_fill.log 2>&1 || { tail -n 20 $(GDS_STEM)_fill.log; exit 1; }
	mv $@.partial $@
	@grep '^\[' $(GDS_STEM)_fill.log

# ----------------------------------------------------------------------------
# Fill keep-out and TopMetal2 space checks
# ----------------------------------------------------------------------------

.PHONY: gds gds-keepout gds-keepout-faults gds-faults gds-topmetal2-space gds-topmetal2-space-faults
gds: $(GDS_OUT)

# FAULT=halo, macro or nofill plants an error, which the check must report
gds-keepout: $(GDS_OUT)
	$(PYTHON_EXE) flow/scripts/check_fill_keepout.py $< --halo $(MONITOR_HALO) \
	  $(if $(filter halo macro nofill,$(FAULT)),--fault $(FAULT))

# Rule TM2.bR, which sign-off's deck does not report
gds-topmetal2-space: $(GDS_OUT)
	$(PYTHON_EXE) flow/scripts/check_topmetal2_space.py $< $(if $(filter wide_space,$(FAULT)),--fault $(FAULT))

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# Each fault must be caught by the check it was planted for. An entry is
# fault:pattern of the expected failure.
gds-keepout-faults: $(GDS_OUT)
	@for entry in halo:touches.the.monitor.halo macro:overlaps.an.SRAM nofill:not.covered.by.no-fill; do \
	  fault=$${entry%%:*}; pattern=$${entry#*:}; log=$(GDS_STEM)_keepout_$$fault.log; \
	  if $(PYTHON_EXE) flow/scripts/check_fill_keepout.py $< --halo $(MONITOR_HALO) --fault $$fault > $$log 2>&1; then \
	    echo "keep-out check passed with the planted fault $$fault"; exit 1; \
	  fi; \
	  grep -E "^FAIL.*$$pattern" $$log || { echo "keep-out check did not report $$fault"; exit 1; }; \
	done; echo "every planted fault was caught"

gds-topmetal2-space-faults: $(GDS_OUT)
	@mkdir -p $(GDS_WORK)
	@if $(PYTHON_EXE) flow/scripts/check_topmetal2_space.py $< --fault wide_space > $(GDS_STEM)_tm2_wide_space.log 2>&1; then \
	  echo "TopMetal2 space check passed with the planted fault wide_space"; exit 1; \
	fi
	grep -E '^FAIL.*TM2.bR' $(GDS_STEM)_tm2_wide_space.log || { echo "TopMetal2 space check did not report wide_space"; exit 1; }
	@echo "every planted fault was caught"

# The stream faults rebuild the layout under another name. FAULT=lef_path is
# not among them, because only routed nets use the vias of the technology LEF.
gds-faults:
	@for entry in die:die.outline seal_swap:seal.ring.boundary fill_space:fill.tiles.on.layer.10/22.closer; do \
	  fault=$${entry%%:*}; pattern=$${entry#*:}; log=$(GDS_WORK)/fault_$$fault.log; \
	  rm -f $(GDS_WORK)/fault_$$fault.gds; \
	  if $(MAKE) -f flow/gds.mk GDS_ODB=$(GDS_ODB) GDS_OUT=$(GDS_WORK)/fault_$$fault.gds \
	       MONITOR_GDS=$(MONITOR_GDS) FAULT=$$fault > $$log 2>&1; then \
	    echo "the layout was made with the planted fault $$fault"; exit 1; \
	  fi; \
	  grep -E "$$pattern" $$log || { echo "the layout step did not report $$fault"; exit 1; }; \
	done; echo "every planted fault was caught"
