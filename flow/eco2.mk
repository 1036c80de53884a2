# ============================================================================
# eco2.mk
# Functional ECO 2 on release 1.3's database
# ============================================================================

# Outside the build: the RTL holds this change, and the Makefile of commit
# 23ffb30 includes this file and runs it on release 1.1's RTL.

# ECO 2 mends the transmit reset, the window issue rate and the taps below
# eight. Its patches go on top of ECO 1's in a copy of the released RTL in
# build/eco2/copy, and the ECO's stages write beside it in build/eco2. The
# start is release 1.3's database, whose spares stay as they are.
ECO2_DIR     := build/eco2
ECO2_COPY    := $(ECO2_DIR)/copy
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_SIGNOFF := signoff run signoff/gfr_chip_eco2.toml

STAMP_INPUTS_eco2_copy := $(ECO2_PATCHES) scripts/eco_design.py design.json \
                          $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*))

$(ECO2_COPY)/design.json: $(STAMPS)/eco2_copy.sha
	rm -rf $(ECO2_COPY)
	mkdir -p $(ECO2_COPY)
	cp -r rtl tb model tests design.json $(ECO2_COPY)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 -d $(ECO2_COPY) --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py $(ECO2_COPY)

.PHONY: eco2-copy eco2-bench eco2-bench-unpatched
eco2-copy: $(ECO2_COPY)/design.json

eco2-bench: $(ECO2_COPY)/design.json
	$(ECO2_SIGNOFF) --only lock,design,bench,mutants -j 4 --out build/signoff/eco2_bench

# Release 1.3's RTL with the ECO's bench: ECO 1's copy with the bench patch
# alone. Every new bench test must fail there.
ECO2_UNPATCHED := build/eco2_unpatched
ECO2_NEW_RUNS  := blocks+issue_rate reset_domains+tx_restart

$(ECO2_UNPATCHED)/design.json: $(ECO1_COPY)/design.json $(ECO2_COPY)/design.json
	rm -rf $(ECO2_UNPATCHED)
	cp -r $(ECO1_COPY) $(ECO2_UNPATCHED)
	patch -p1 -d $(ECO2_UNPATCHED) --no-backup-if-mismatch --quiet < eco/eco2_tb.patch
	sed -i 's|$(ECO1_COPY)/|$(ECO2_UNPATCHED)/|g' $(ECO2_UNPATCHED)/design.json

eco2-bench-unpatched: $(ECO2_UNPATCHED)/design.json
	sed 's|$(ECO2_COPY)/|$(ECO2_UNPATCHED)/|g' signoff/gfr_chip_eco2.toml > $(ECO2_UNPATCHED)/eco2_unpatched.toml
	if signoff run $(ECO2_UNPATCHED)/eco2_unpatched.toml --only design,bench -j 4 \
	     --out build/signoff/eco2_unpatched > $(ECO2_UNPATCHED)/signoff.log 2>&1; then \
	  echo "the ECO's bench passed on release 1.3's RTL"; exit 1; \
	fi
	for run in $(ECO2_NEW_RUNS); do \
	  grep "fail run/test=$$run" $(ECO2_UNPATCHED)/signoff.log || \
	    { tail -n 20 $(ECO2_UNPATCHED)/signoff.log; echo "$$run did not fail on release 1.3's RTL"; exit 1; }; \
	done
	echo "every new bench test fails on release 1.3's RTL"

# Four-state runs outside sign-off's bench: the transmit pins from one
# power-up state, and builds with TAPS below 8, which sign-off's bench
# cannot make. Each must pass on the ECO's copy and fail on release 1.3's RTL.
ECO2_XSIM = bash $(1)/tests/xsim/run_xsim.sh $(2) --monitor $(abspath views/ts_monitor/ts_monitor.v) \
            --work $(abspath $(1))/xsim_checks

.PHONY: eco2-xsim eco2-xsim-unpatched
eco2-xsim: $(ECO2_COPY)/design.json
	$(call ECO2_XSIM,$(ECO2_COPY),tx_power_on)
	for taps in 6 7 8; do $(call ECO2_XSIM,$(ECO2_COPY),taps --taps $$taps) || exit 1; done

eco2-xsim-unpatched: $(ECO2_UNPATCHED)/design.json
	for check in tx_power_on "taps --taps 6"; do \
	  if $(call ECO2_XSIM,$(ECO2_UNPATCHED),$$check) > $(ECO2_UNPATCHED)/xsim.log 2>&1; then \
	    echo "$$check passed on release 1.3's RTL"; exit 1; \
	  fi; \
	  grep '^FAIL' $(ECO2_UNPATCHED)/xsim.log | head -n 3; \
	done
	echo "both four-state checks fail on release 1.3's RTL"

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

ECO2_SYNTH_WORK    := $(abspath $(ECO2_DIR)/orfs)
ECO2_SYNTH_RESULTS := $(ECO2_SYNTH_WORK)/results/ihp-sg13g2/gfr_chip/base
STAMP_INPUTS_eco2_synth := $(STAMP_INPUTS_synth) eco/eco1_rtl.patch eco/eco2_rtl.patch

$(ECO2_DIR)/1_synth.v: $(STAMPS)/eco2_synth.sha | $(ECO2_COPY)/design.json
	rm -rf $(ECO2_SYNTH_WORK)
	mkdir -p $(ECO2_SYNTH_WORK)
	$(ORFS_SYNTH) WORK_HOME=$(ECO2_SYNTH_WORK) \
	  VERILOG_FILES="$$(LC_ALL=C ls $(abspath $(ECO2_COPY))/rtl/*.sv | tr "\n" " ")" synth
	cp $(ECO2_SYNTH_RESULTS)/1_2_yosys.v $@

.PHONY: eco2-synth
eco2-synth: $(ECO2_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# The ECO on release 1.3's final database
# ----------------------------------------------------------------------------

# As ECO 1: the patch from the start's netlist and the new synthesized one,
# applied with every start cell locked, then routed, extracted and reported
# by the release's own sessions. The spares and their ties are left out of
# the comparison, so the patch neither uses nor removes them. The parser's
# one-hot state register is renumbered by synthesis, so its readers are
# rebuilt, and a start net stands in for a new one only where both carry
# the same values on 4,096 random patterns and depend on the same
# registers: at 1,024 patterns, or with nets equal only where seen, the
# patch's own check found rebuilt points that differ.
ECO2_START   := $(SPARES_DIR)/final.odb
ECO2_REPORTS := $(ECO2_DIR)/reports
ECO2_LOGS    := $(ECO2_DIR)/logs
ECO2_ENV      = REPORTS=$(ECO2_REPORTS) ECO_THREADS=8 FUNCTIONAL_NAME=eco2 FUNCTIONAL_REPAIR=1
ECO2_PATCH_ARGS = --start $(ECO2_DIR)/start.v --new $(ECO2_DIR)/1_synth.v --places $(ECO2_DIR)/start.places \
                  --lib $(ECO1_LIBS) --hold scan_en=0 test_mode=0 --keep 'spare_c*' --prefix eco2 \
                  --chain-place 'u_core.u_window_control.busy$$_DFFE_PN0P_' --exact --same-support --patterns 4096

STAMP_INPUTS_eco2_stage  := $(STAMP_INPUTS_eco1_stage)
STAMP_INPUTS_eco2_layout := flow/scripts/eco_functional.tcl flow/scripts/eco.tcl flow/scripts/extraction.tcl \
                            flow/scripts/route_stop.tcl $(TIMING_INPUTS) $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_SDC)

define eco2_session
	$(1) $(OPENROAD_RUN) $(2) > $(ECO2_LOGS)/$(3).log 2>&1 || { tail -n 40 $(ECO2_LOGS)/$(3).log; exit 1; }
endef

$(ECO2_DIR)/patch.stamp: $(ECO2_START) $(ECO2_DIR)/1_synth.v $(ECO1_DIR)/scan_chains.txt \
                                                 $(STAMPS)/eco2_stage.sha
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	$(call eco2_session,FUNCTIONAL_PHASE=netlist INPUT_ODB=$(ECO2_START) OUTPUT_NETLIST=$(ECO2_DIR)/start.v \
	  OUTPUT_PLACES=$(ECO2_DIR)/start.places FUNCTIONAL_NAME=eco2,flow/scripts/eco_functional.tcl,0_netlist)
	$(PYTHON) flow/scripts/eco_patch.py $(ECO2_PATCH_ARGS) --tcl $(ECO2_DIR)/patch.tcl.partial \
	  --report $(ECO2_REPORTS)/eco2_patch.rpt --registers $(ECO2_DIR)/registers.txt \
	  --chains $(ECO1_DIR)/scan_chains.txt --chains-out $(ECO2_DIR)/scan_chains.txt.partial \
	  > $(ECO2_LOGS)/0_patch.log 2>&1 || { tail -n 40 $(ECO2_LOGS)/0_patch.log; exit 1; }
	$(call MOVE_IF_CHANGED,$(ECO2_DIR)/patch.tcl $(ECO2_DIR)/scan_chains.txt)
	touch $@

$(ECO2_DIR)/patch.tcl $(ECO2_DIR)/scan_chains.txt: $(ECO2_DIR)/patch.stamp ;

.PHONY: eco2-patch eco2-patch-fault
eco2-patch: $(ECO2_DIR)/patch.tcl

eco2-patch-fault: $(ECO2_DIR)/patch.tcl
	if $(PYTHON) flow/scripts/eco_patch.py $(ECO2_PATCH_ARGS) --tcl $(ECO2_DIR)/fault.tcl \
	     --report $(ECO2_REPORTS)/eco2_patch_fault.rpt --registers $(ECO2_DIR)/fault_registers.txt \
	     --fault wrong_gate > $(ECO2_LOGS)/0_patch_fault.log 2>&1; then \
	  echo "the patch check passed with a wrong gate"; exit 1; \
	fi
	grep '^FAIL eco_patch' $(ECO2_LOGS)/0_patch_fault.log

# Patch, repair of the new nets and functional hold, shift hold, routing
$(ECO2_DIR)/2_shift.odb: $(ECO2_DIR)/patch.tcl $(STAMPS)/eco2_layout.sha $(SRAM_LIBS)
	$(call eco2_session,ECO_PHASE=extract INPUT_ODB=$(ECO2_START) ECO_SPEF=$(ECO2_REPORTS)/start.spef $(ECO2_ENV),\
	  flow/scripts/eco.tcl,1_extract_start)
	$(call eco2_session,FUNCTIONAL_PHASE=patch INPUT_ODB=$(ECO2_START) OUTPUT_ODB=$(ECO2_DIR)/1_patch.odb \
	  FUNCTIONAL_SPEF=$(ECO2_REPORTS)/start.spef FUNCTIONAL_PATCH=$(ECO2_DIR)/patch.tcl STAGE_SDC=$(FLOW_SDC) \
	  $(ECO2_ENV),flow/scripts/eco_functional.tcl,1_patch)
	$(call eco2_session,ECO_PHASE=extract INPUT_ODB=$(ECO2_DIR)/1_patch.odb ECO_SPEF=$(ECO2_REPORTS)/patch.spef \
	  $(ECO2_ENV),flow/scripts/eco.tcl,2_extract_patch)
	$(call eco2_session,FUNCTIONAL_PHASE=shift INPUT_ODB=$(ECO2_DIR)/1_patch.odb OUTPUT_ODB=$@ \
	  FUNCTIONAL_SPEF=$(ECO2_REPORTS)/patch.spef FUNCTIONAL_REGISTERS=$(ECO2_DIR)/registers.txt \
	  STAGE_SDC=$(SHIFT_SDC) $(ECO2_ENV),flow/scripts/eco_functional.tcl,2_shift)

$(ECO2_DIR)/3_route.odb: $(ECO2_DIR)/2_shift.odb
	$(call eco2_session,ECO_PHASE=route ECO_PASS=eco2 INPUT_ODB=$< OUTPUT_ODB=$@ $(ECO2_ENV),\
	  flow/scripts/eco.tcl,3_route)

# The routed patch's misses, repaired on its extracted nets: slew,
# capacitance, setup by sizing and hold at every endpoint, then routed again
$(ECO2_DIR)/4_repair.odb: $(ECO2_DIR)/3_route.odb
	$(call eco2_session,ECO_PHASE=extract INPUT_ODB=$< ECO_SPEF=$(ECO2_REPORTS)/route.spef $(ECO2_ENV),\
	  flow/scripts/eco.tcl,4_extract_route)
	$(call eco2_session,FUNCTIONAL_PHASE=repair INPUT_ODB=$< OUTPUT_ODB=$@ FUNCTIONAL_SPEF=$(ECO2_REPORTS)/route.spef \
	  STAGE_SDC=$(FLOW_SDC) $(ECO2_ENV),flow/scripts/eco_functional.tcl,4_repair)

$(ECO2_DIR)/5_route.odb: $(ECO2_DIR)/4_repair.odb
	$(call eco2_session,ECO_PHASE=route ECO_PASS=eco2 INPUT_ODB=$< OUTPUT_ODB=$@ $(ECO2_ENV),\
	  flow/scripts/eco.tcl,5_route)

# A second round on the first one's routed result: in run 44e the first left
# long new nets on _1 drivers with slews near 3 ns (setup -1.77 ns at slow)
$(ECO2_DIR)/6_repair.odb: $(ECO2_DIR)/5_route.odb
	$(call eco2_session,ECO_PHASE=extract INPUT_ODB=$< ECO_SPEF=$(ECO2_REPORTS)/route2.spef $(ECO2_ENV),\
	  flow/scripts/eco.tcl,6_extract_route)
	$(call eco2_session,FUNCTIONAL_PHASE=repair INPUT_ODB=$< OUTPUT_ODB=$@ FUNCTIONAL_SPEF=$(ECO2_REPORTS)/route2.spef \
	  STAGE_SDC=$(FLOW_SDC) $(ECO2_ENV),flow/scripts/eco_functional.tcl,6_repair)

$(ECO2_DIR)/7_route.odb: $(ECO2_DIR)/6_repair.odb
	$(call eco2_session,ECO_PHASE=route ECO_PASS=eco2 INPUT_ODB=$< OUTPUT_ODB=$@ $(ECO2_ENV),\
	  flow/scripts/eco.tcl,7_route)

# Each mode at each corner in a session of its own, as sign-off times them
$(ECO2_DIR)/final.odb: $(ECO2_DIR)/7_route.odb
	pids=""; for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	  ECO_PHASE=report ECO_LABEL=eco2_$${mode%%:*} ECO_CORNER=$$corner STAGE_SDC=$${mode#*:} \
	  INPUT_ODB=$< $(ECO2_ENV) openroad -exit -no_init -threads 1 flow/scripts/eco.tcl \
	  > $(ECO2_LOGS)/8_report_$${mode%%:*}_$$corner.log 2>&1 & pids="$$pids $$!"; done; done; \
	for pid in $$pids; do wait $$pid || exit 1; done
	grep -h '^FIGURE' $(ECO2_LOGS)/1_patch.log $(ECO2_LOGS)/2_shift.log $(ECO2_LOGS)/3_route.log \
	  $(ECO2_LOGS)/4_repair.log $(ECO2_LOGS)/5_route.log $(ECO2_LOGS)/6_repair.log $(ECO2_LOGS)/7_route.log \
	  $(ECO2_LOGS)/8_report_*.log
	cp $< $@

# As for ECO 1: a full layout, whose fill then keeps release 1.3's wherever
# the drawn layout is unchanged
ECO2_FILLED := $(ECO2_DIR)/gds/filled.gds

$(ECO2_FILLED): $(ECO2_DIR)/final.odb $(MONITOR_GDS) $(GDS_SCRIPTS)
	$(MAKE) --no-print-directory -f flow/gds.mk GDS_ODB=$< GDS_OUT=$@ GDS_WORK=$(ECO2_DIR)/gds \
	  MONITOR_GDS=$(MONITOR_GDS)

$(ECO2_DIR)/final.gds: $(ECO2_FILLED) $(SPARES_DIR)/final.gds $(STAMPS)/eco1_fill.sha
	$(KLAYOUT_KIT) -r flow/scripts/eco_fill.py -rd start=$(SPARES_DIR)/final.gds -rd filled=$(ECO2_FILLED) \
	  -rd output=$@.partial > $(ECO2_LOGS)/5_fill.log 2>&1 || { tail -n 20 $(ECO2_LOGS)/5_fill.log; exit 1; }
	mv $@.partial $@
	@grep '^gfr_fill' $(ECO2_LOGS)/5_fill.log

.PHONY: eco2 eco2-gds
eco2:     $(ECO2_DIR)/final.odb
eco2-gds: $(ECO2_DIR)/final.gds

# ----------------------------------------------------------------------------
# Sign-off, own checks and hand-off views of the ECO
# ----------------------------------------------------------------------------

ECO2_SIGNOFF_OUT := build/signoff/gfr_chip_eco2

# signoff run exits 0 on OPEN, so the verdict is read from its last line
.PHONY: eco2-signoff-run eco2-scan-sim eco2-reset-x-sim eco2-gds-keepout eco2-fill-check
.PHONY: eco2-spare-list eco2-own-checks eco2-handoff eco2-compare
eco2-signoff-run: $(ECO2_DIR)/final.odb $(ECO2_DIR)/final.gds $(ECO2_DIR)/1_synth.v $(MONITOR_GDS)
	@mkdir -p build/signoff
	$(ECO2_SIGNOFF) -j 4 --out $(ECO2_SIGNOFF_OUT) 2>&1 | tee build/signoff/gfr_chip_eco2.log
	tail -n 1 build/signoff/gfr_chip_eco2.log | grep -q '^SIGNOFF PASS'

eco2-scan-sim: $(ECO2_DIR)/final.odb $(ECO2_DIR)/scan_chains.txt
	scripts/scan_shift_sim.sh --odb $(ECO2_DIR)/final.odb --report $(ECO2_DIR)/scan_chains.txt \
	  --work $(ECO2_DIR)/scan_sim_final

eco2-reset-x-sim: $(ECO2_DIR)/final.odb
	scripts/reset_x_sim.sh --odb $(ECO2_DIR)/final.odb --work $(ECO2_DIR)/xsim_final

eco2-gds-keepout: $(ECO2_DIR)/final.gds
	$(PYTHON_EXE) flow/scripts/check_fill_keepout.py $< --halo $(MONITOR_HALO)

# Fill and filler cells may differ from release 1.3's only within 20 um of
# the drawn change
eco2-fill-check: $(ECO2_DIR)/final.gds $(SPARES_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_eco_fill.py $(SPARES_DIR)/final.gds $(ECO2_DIR)/final.gds --margin 20

# The spares are untouched: the ECO's database gives the committed list
eco2-spare-list: $(ECO2_DIR)/final.odb
	INPUT_ODB=$< OUTPUT_LIST=$(ECO2_DIR)/gfr_chip_spares.csv $(SPARE_LIST_RUN)
	diff $(SPARES_LIST) $(ECO2_DIR)/gfr_chip_spares.csv

ECO2_OWN_CHECK_STEPS := eco2-patch-fault eco2-scan-sim eco2-reset-x-sim \
                        check-utilization check-clock-tree check-analog-rail check-ir-drop check-signal-layers \
                        eco2-gds-keepout eco2-fill-check eco2-spare-list
eco2-own-checks: $(ECO2_DIR)/final.odb $(ECO2_DIR)/final.gds
	ODB=$(ECO2_DIR)/final.odb CHECKS_DIR=$(ECO2_DIR)/checks scripts/ci_steps.sh $(ECO2_OWN_CHECK_STEPS)

eco2-handoff: $(ECO2_DIR)/final.odb $(ECO2_DIR)/final.gds
	$(MAKE) --no-print-directory HANDOFF_DIR=$(ECO2_DIR)/handoff HANDOFF_ODB=$(ECO2_DIR)/final.odb \
	  HANDOFF_GDS=$(ECO2_DIR)/final.gds HANDOFF_SIGNOFF=$(ECO2_SIGNOFF_OUT) \
	  handoff handoff-check handoff-compare handoff-check-faults

# Sign-off figures of release 1.3 and ECO 2 side by side
eco2-compare:
	$(PYTHON) scripts/compare_levels.py $(SPARES_SIGNOFF_OUT)/report.json $(ECO2_SIGNOFF_OUT)/report.json \
	  | tee $(ECO2_REPORTS)/eco2_compare.txt
