# ============================================================================
# handoff.mk
# Bonding list and hand-off views of gfr_chip
# ============================================================================

# Uses CHIP_DIR, PLATFORM_DIR and OPENROAD_RUN of the flow's make files

HANDOFF_DIR  ?= build/handoff
HANDOFF_ODB  ?= $(CHIP_DIR)/final.odb
HANDOFF_SPEF ?= $(HANDOFF_DIR)/gfr_chip.spef
BONDING_ODB  ?= $(CHIP_DIR)/3_pads.odb
KIT_LIB_DIR  ?= build/kit

HANDOFF_LOGS     = $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := slow fast
HANDOFF_KIT_LIBS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C, \
                     $(KIT_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib)

# ----------------------------------------------------------------------------
# Bonding list
# ----------------------------------------------------------------------------

BONDING_LIST = $(OPENROAD_RUN) scripts/bonding_list.tcl

.PHONY: bonding-list check-bonding-list check-bonding-list-faults

bonding-list: $(BONDING_ODB)
	INPUT_ODB=$< OUTPUT_RST=doc/bonding.rst $(BONDING_LIST)

check-bonding-list: $(BONDING_ODB)
	@mkdir -p $(HANDOFF_DIR)
	INPUT_ODB=$< OUTPUT_RST=$(HANDOFF_DIR)/bonding.rst $(BONDING_LIST)
	diff doc/bonding.rst $(HANDOFF_DIR)/bonding.rst

# Each planted fault must make the generator fail on a check, not by a crash
check-bonding-list-faults: $(BONDING_ODB)
	@mkdir -p $(HANDOFF_LOGS)
	@for fault in unconnected shared_lead crossed; do \
	  if FAULT=$$fault INPUT_ODB=$< OUTPUT_RST=$(HANDOFF_DIR)/bonding_$$fault.rst $(BONDING_LIST) \
	       > $(HANDOFF_LOGS)/bonding_$$fault.log 2>&1; then \
	    echo "bonding list passed with the planted fault $$fault"; exit 1; \
	  fi; \
	  grep '^FAIL' $(HANDOFF_LOGS)/bonding_$$fault.log || { echo "no check failed for $$fault"; exit 1; }; \
	done; echo "every planted fault was caught"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_VIEWS = $(HANDOFF_DIR)/gfr_chip.lef $(HANDOFF_DIR)/gfr_chip.v $(HANDOFF_SPEF) \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/gfr_chip_$(corner).lib) \
                $(HANDOFF_DIR)/gfr_chip_func.sdc $(HANDOFF_DIR)/gfr_chip_shift.sdc

.PHONY: handoff handoff-spef handoff-placed

handoff: $(HANDOFF_VIEWS)

handoff-spef: $(HANDOFF_DIR)/gfr_chip.spef

$(HANDOFF_DIR)/gfr_chip.lef $(HANDOFF_DIR)/gfr_chip.v &: $(HANDOFF_ODB) flow/scripts/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_LOGS)
	INPUT_ODB=$< OUTPUT_LEF=$(HANDOFF_DIR)/gfr_chip.lef OUTPUT_VERILOG=$(HANDOFF_DIR)/gfr_chip.v \
	  $(OPENROAD_RUN) flow/scripts/handoff_abstract.tcl \
	  > $(HANDOFF_LOGS)/abstract.log 2>&1 || { tail -n 40 $(HANDOFF_LOGS)/abstract.log; exit 1; }

# The extraction rules are corner-free, so one SPEF serves both corners
$(HANDOFF_DIR)/gfr_chip.spef: $(HANDOFF_ODB) flow/scripts/handoff_spef.tcl
	@mkdir -p $(HANDOFF_LOGS)
	INPUT_ODB=$< OUTPUT_SPEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD_RUN) flow/scripts/handoff_spef.tcl \
	  > $(HANDOFF_LOGS)/spef.log 2>&1 || { tail -n 40 $(HANDOFF_LOGS)/spef.log; exit 1; }

# One corner per openroad run, see handoff_liberty.tcl
$(HANDOFF_DIR)/gfr_chip_%.lib: $(HANDOFF_ODB) $(HANDOFF_SPEF) flow/scripts/handoff_liberty.tcl \
                               flow/scripts/timing_setup.tcl constraints/gfr_chip_func.sdc $(HANDOFF_KIT_LIBS)
	@mkdir -p $(HANDOFF_LOGS)
	INPUT_ODB=$< OUTPUT_LIB=$@ HANDOFF_SPEF=$(HANDOFF_SPEF) TIMING_CORNERS=$* \
	  STAGE_SDC=constraints/gfr_chip_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) KIT_LIB_DIR=$(KIT_LIB_DIR) \
	  $(OPENROAD_RUN) flow/scripts/handoff_liberty.tcl \
	  > $(HANDOFF_LOGS)/liberty_$*.log 2>&1 || { tail -n 40 $(HANDOFF_LOGS)/liberty_$*.log; exit 1; }

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The views of the placed design, with estimated parasitics and no SPEF, to
# try the views before the chip is routed
handoff-placed:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff \
	  HANDOFF_ODB=$(CHIP_DIR)/9_placed.odb HANDOFF_DIR=$(HANDOFF_DIR)/placed HANDOFF_SPEF=
