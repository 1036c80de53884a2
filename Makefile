# ===========================================================================
# Makefile
# Build, flow and checks of the GFR chip
# ===========================================================================

SHELL      := /bin/bash
FLOW_HOME  ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PDK_ROOT   ?= /opt/pdk
PYTHON     ?= python3
SIGNOFF    := signoff run signoff/gfr_chip.toml
STAMPS     := build/stamps

export FLOW_HOME PDK_ROOT

.PHONY: all help model cases check-cases bench coverage early placed ci signoff FORCE
.DELETE_ON_ERROR:

all: placed

help:
	@echo "make model        reference model checks"
	@echo "make check-cases  regenerate the test cases and compare with tests/cases"
	@echo "make bench        signoff: lock, design and bench"
	@echo "make synth        ORFS synthesis into build/chip"
	@echo "make placed       floorplan to stitched, placed database"
	@echo "make early        signoff --early on the placed database"
	@echo "make ci           what CI runs"

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage depends on the stamp of its inputs' content, so it reruns after an
# edit and not after a fresh checkout with new file dates.
$(STAMPS)/%.sha: FORCE
	@scripts/stamp.sh $@ $(STAMP_INPUTS_$*)

FORCE:

# ---------------------------------------------------------------------------
# Model and test cases
# ---------------------------------------------------------------------------

model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

check-cases:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only lock,design,bench,mutants -j 4 --out build/signoff/bench

coverage:
	$(SIGNOFF) --only coverage -j 4 --out build/signoff/coverage

# ---------------------------------------------------------------------------
# Flow
# ---------------------------------------------------------------------------

FUNC_SDC  := constraints/gfr_chip_func.sdc
FLOW_SDC  := constraints/gfr_chip_flow.sdc
SHIFT_SDC := constraints/gfr_chip_shift.sdc
KIT_LIB_DIR := build/kit
export KIT_LIB_DIR

# The SRAM views state the read data's max_capacitance as 6.4e-14 in a
# library whose unit is the picofarad, which stops repair_design. The flow
# reads run-time copies with the intended 0.064 pF.
SRAM_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C, \
               $(KIT_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib)

$(KIT_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(KIT_LIB_DIR)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

include flow/synth.mk
include flow/stages.mk
include flow/scan.mk

# ---------------------------------------------------------------------------
# Placement repair and early sign-off
# ---------------------------------------------------------------------------

STAMP_INPUTS_place_repair := flow/scripts/place_repair.tcl flow/scripts/timing_setup.tcl \
                             flow/scripts/buffer_chains.tcl \
                             flow/scripts/routing_layers.tcl $(FLOW_SDC) \
                             views/ts_monitor/ts_monitor.lib
$(CHIP_DIR)/9_placed.odb: $(CHIP_DIR)/8_scan.odb $(STAMPS)/place_repair.sha $(SRAM_LIBS)
	@mkdir -p $(CHIP_LOGS)
	INPUT_ODB=$< OUTPUT_ODB=$@ STAGE_SDC=$(FLOW_SDC) $(OPENROAD_RUN) flow/scripts/place_repair.tcl \
	  > $(CHIP_LOGS)/9_place_repair.log 2>&1 || { tail -n 40 $(CHIP_LOGS)/9_place_repair.log; exit 1; }

placed: $(CHIP_DIR)/9_placed.odb

early: $(CHIP_DIR)/9_placed.odb
	$(SIGNOFF) --early $< --out build/signoff/early

include flow/route.mk
include flow/eco.mk
include flow/handoff.mk
include flow/checks.mk
include flow/gds.mk
include flow/spares.mk

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------

CHECK_FLOORPLAN = INPUT_ODB=$(CHIP_DIR)/9_placed.odb CHAIN_REPORT=$(CHAIN_REPORT) \
                  ROUTING_SETTINGS=flow/scripts/routing_layers.tcl \
                  openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-faults
check-floorplan: $(CHIP_DIR)/9_placed.odb $(CHAIN_REPORT)
	$(CHECK_FLOORPLAN)

# Each planted fault must make the check fail on a check, not by a crash
check-floorplan-faults: $(CHIP_DIR)/9_placed.odb $(CHAIN_REPORT)
	@for fault in pad_order orientation halo_cell scan_enable chain_length routing_layer; do \
	  if FAULT=$$fault $(CHECK_FLOORPLAN) > $(CHIP_LOGS)/check_floorplan_$$fault.log 2>&1; then \
	    echo "check_floorplan passed with the planted fault $$fault"; exit 1; \
	  fi; \
	  grep '^FAIL' $(CHIP_LOGS)/check_floorplan_$$fault.log || { echo "no check failed for $$fault"; exit 1; }; \
	done; echo "every planted fault was caught"

# ---------------------------------------------------------------------------
# Four-state reset simulation
# ---------------------------------------------------------------------------

# No control output may be unknown after reset, in the RTL, the synthesized
# netlist and the stitched, placed netlist
.PHONY: reset-x-sim reset-x-sim-faults
reset-x-sim: $(CHIP_DIR)/1_synth.v $(CHIP_DIR)/9_placed.odb
	scripts/reset_x_sim.sh --rtl --work build/xsim/rtl
	scripts/reset_x_sim.sh --netlist $(CHIP_DIR)/1_synth.v --work build/xsim/synth
	scripts/reset_x_sim.sh --odb $(CHIP_DIR)/9_placed.odb --work build/xsim/placed

reset-x-sim-faults:
	@for fault in no_reset short_reset stray_valid; do \
	  if scripts/reset_x_sim.sh --rtl --fault $$fault --work build/xsim/$$fault > build/xsim_$$fault.log 2>&1; then \
	    echo "reset_x_sim passed with the planted fault $$fault"; exit 1; \
	  fi; \
	  grep -m 3 'FAIL' build/xsim_$$fault.log || { echo "no check failed for $$fault"; exit 1; }; \
	done; echo "every planted fault was caught"

# ---------------------------------------------------------------------------
# SRAM access rule beside the bench
# ---------------------------------------------------------------------------

# The released RTL must pass, and each control mutant that no run at the
# pins catches must fail on its own rule
.PHONY: sram-access-check
sram-access-check:
	scripts/sram_access_check.sh --work build/sram_check/rtl
	@for mutant in request_first read_enable; do \
	  case $$mutant in \
	    request_first) pattern='^FAIL sram_access: weight read at a bin that is neither' ;; \
	    read_enable)   pattern='^FAIL sram_access: SRAM enable unknown' ;; \
	  esac; \
	  if scripts/sram_access_check.sh --mutant $$mutant --work build/sram_check/$$mutant \
	      > build/sram_check/$$mutant.log 2>&1; then \
	    echo "sram_access_check passed with the mutant $$mutant"; exit 1; \
	  fi; \
	  grep "$$pattern" build/sram_check/$$mutant.log || { echo "no rule failed for $$mutant"; exit 1; }; \
	done; echo "both mutants were caught"

# ---------------------------------------------------------------------------
# Four-state runs of the transmit pins and of taps below eight
# ---------------------------------------------------------------------------

# Outside sign-off's bench: the transmit pins from one legal power-up state,
# a reset at the falling edge that launches a header word, and builds with
# TAPS of 6, 7 and 8, which the bench cannot make
XSIM_CHECK = bash tests/xsim/run_xsim.sh $(1) --monitor $(abspath views/ts_monitor/ts_monitor.v) \
             --work $(abspath build/xsim_checks)

.PHONY: xsim-checks
xsim-checks:
	$(call XSIM_CHECK,tx_power_on)
	$(call XSIM_CHECK,tx_reset_launch)
	for taps in 6 7 8; do $(call XSIM_CHECK,taps --taps $$taps) || exit 1; done

# ---------------------------------------------------------------------------
# Monitor reset fault
# ---------------------------------------------------------------------------

# A reset between two outside readings must clear the channel bit (review
# case ECO1-R6): the bench must fail on a copy whose temperature bit is
# kept through reset (eco/eco1_r6_fault.patch)
R6_FAULT := build/r6_fault

.PHONY: bench-r6-fault
bench-r6-fault:
	rm -rf $(R6_FAULT)
	mkdir -p $(R6_FAULT)
	cp -r rtl tb model tests design.json $(R6_FAULT)/
	patch -p1 -d $(R6_FAULT) --no-backup-if-mismatch --quiet < eco/eco1_r6_fault.patch
	$(PYTHON) scripts/eco_design.py $(R6_FAULT)
	sed 's|^design *= "design.json"|design  = "$(R6_FAULT)/design.json"|' signoff/gfr_chip.toml > $(R6_FAULT)/r6_fault.toml
	grep -q '^design  = "$(R6_FAULT)/design.json"' $(R6_FAULT)/r6_fault.toml
	if signoff run $(R6_FAULT)/r6_fault.toml --only design,bench -j 4 \
	     --out build/signoff/r6_fault > $(R6_FAULT)/signoff.log 2>&1; then \
	  echo "the bench passed with the temperature bit kept through reset"; exit 1; \
	fi
	grep 'after a reset between two such readings' $(R6_FAULT)/signoff.log || \
	  { tail -n 20 $(R6_FAULT)/signoff.log; echo "no reset check failed on the fault"; exit 1; }
	echo "the reset check fails with the temperature bit kept through reset"

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

SIGNOFF_OUT := build/signoff/gfr_chip

# The chip to GDS with its sign-off run and own checks, then the spare cells
# on that database with theirs. Every step runs, and the target fails
# unless all pass. The chip's sign-off run (four cores) and own checks
# (four threads) run beside the spares' stages; the spares' two run side
# by side.
OWN_CHECK_STEPS := scan-sim-final reset-x-sim-final check-utilization check-clock-tree \
                   check-analog-rail check-ir-drop check-signal-layers gds-keepout gds-topmetal2-space \
                   gds-topmetal2-space-faults check-bonding-list check-monitor-views bench-r6-fault

signoff: $(CHIP_DIR)/final.odb $(CHIP_DIR)/final.gds $(MONITOR_GDS)
	@mkdir -p build/signoff
	scripts/ci_steps.sh signoff-run > build/signoff/signoff_step.log 2>&1 & run=$$!; \
	scripts/ci_steps.sh $(OWN_CHECK_STEPS) > build/signoff/own_checks.log 2>&1 & own=$$!; \
	scripts/ci_steps.sh spares-gds; spares=$$?; \
	scripts/ci_steps.sh spares-signoff-run > build/signoff/spares_signoff_step.log 2>&1 & spares_run=$$!; \
	scripts/ci_steps.sh spares-own-checks; spares_own=$$?; \
	wait $$own; own=$$?; cat build/signoff/own_checks.log; \
	wait $$run; status=$$?; cat build/signoff/signoff_step.log; \
	wait $$spares_run; spares_status=$$?; cat build/signoff/spares_signoff_step.log; \
	echo "chip: own checks $$own, sign-off $$status;" \
	  "spares: stages $$spares, own checks $$spares_own, sign-off $$spares_status"; \
	[ $$own -eq 0 ] && [ $$status -eq 0 ] && \
	  [ $$spares -eq 0 ] && [ $$spares_own -eq 0 ] && [ $$spares_status -eq 0 ]

# signoff run exits 0 on OPEN, so the verdict is read from its last line
.PHONY: signoff-run scan-sim-final reset-x-sim-final
signoff-run: $(CHIP_DIR)/final.odb $(CHIP_DIR)/final.gds $(MONITOR_GDS)
	@mkdir -p build/signoff
	$(SIGNOFF) -j 4 --out $(SIGNOFF_OUT) 2>&1 | tee build/signoff/gfr_chip.log
	tail -n 1 build/signoff/gfr_chip.log | grep -q '^SIGNOFF PASS'

scan-sim-final: $(CHIP_DIR)/final.odb $(CHAIN_REPORT)
	scripts/scan_shift_sim.sh --odb $(CHIP_DIR)/final.odb --report $(CHAIN_REPORT) \
	  --work $(CHIP_DIR)/scan_sim_final

reset-x-sim-final: $(CHIP_DIR)/final.odb
	scripts/reset_x_sim.sh --odb $(CHIP_DIR)/final.odb --work build/xsim/final

# ---------------------------------------------------------------------------
# The kit's extra DRC rules
# ---------------------------------------------------------------------------

# Sign-off leaves the kit's extra rules out of a design of over 10,000
# cells, and on the chip two of those decks run for hours. This runs
# sign-off's own drc check on one level's layout with them, from a copy of
# its configuration with extra_rules set and the patience raised.
EXTRA_DRC_LEVEL    ?= gfr_chip_spares
EXTRA_DRC_PATIENCE ?= 40
EXTRA_DRC_DIR       = build/extra_drc/$(EXTRA_DRC_LEVEL)

.PHONY: extra-drc
extra-drc:
	@mkdir -p $(EXTRA_DRC_DIR)
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^patience = .*/patience = $(EXTRA_DRC_PATIENCE)/' \
	  signoff/$(EXTRA_DRC_LEVEL).toml > $(EXTRA_DRC_DIR)/$(EXTRA_DRC_LEVEL).toml
	grep -q '^extra_rules = true' $(EXTRA_DRC_DIR)/$(EXTRA_DRC_LEVEL).toml
	grep -q '^patience = $(EXTRA_DRC_PATIENCE)$$' $(EXTRA_DRC_DIR)/$(EXTRA_DRC_LEVEL).toml
	sha256sum $$(sed -n 's/^gds *= *"\(.*\)"/\1/p' $(EXTRA_DRC_DIR)/$(EXTRA_DRC_LEVEL).toml) | tee $(EXTRA_DRC_DIR)/gds.sha256
	signoff run $(EXTRA_DRC_DIR)/$(EXTRA_DRC_LEVEL).toml --only drc -j 4 --out build/signoff/extra_drc_$(EXTRA_DRC_LEVEL) \
	  2>&1 | tee $(EXTRA_DRC_DIR)/signoff.log

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

CI_STEPS := model check-cases bench coverage placed check-floorplan check-floorplan-faults scan-sim \
            reset-x-sim reset-x-sim-faults sram-access-check xsim-checks check-bonding-list early spares-bench

ci:
	scripts/ci_steps.sh $(CI_STEPS)

$(CHIP_DIR)/reports/9_placed_timing.txt: $(CHIP_DIR)/9_placed.odb flow/scripts/report_placed.tcl
	@mkdir -p $(CHIP_DIR)/reports
	INPUT_ODB=$< STAGE_SDC=$(FUNC_SDC) $(OPENROAD_RUN) flow/scripts/report_placed.tcl > $@ 2>&1

report-placed: $(CHIP_DIR)/reports/9_placed_timing.txt
