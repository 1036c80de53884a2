# ============================================================================
# eco1.mk
# Functional ECO 1: patched copy and its checks
# ============================================================================

# Outside the build: the RTL holds this change, and the Makefile of commit
# 23ffb30 includes this file and runs it on release 1.1's RTL.

# The frozen design stays as released. ECO 1's RTL, model and bench
# changes are patches in eco/, applied to a copy in build/eco1/copy; the
# ECO's stages write beside it in build/eco1.
ECO1_DIR     := build/eco1
ECO1_COPY    := $(ECO1_DIR)/copy
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_model.patch eco/eco1_tb.patch
ECO1_SIGNOFF := signoff run signoff/gfr_chip_eco1.toml

STAMP_INPUTS_eco1_copy := $(ECO1_PATCHES) scripts/eco_design.py design.json \
                          $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*))

$(ECO1_COPY)/design.json: $(STAMPS)/eco1_copy.sha
	rm -rf $(ECO1_COPY)
	mkdir -p $(ECO1_COPY)
	cp -r rtl tb model tests design.json $(ECO1_COPY)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -d $(ECO1_COPY) --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py $(ECO1_COPY)

.PHONY: eco1-copy eco1-model eco1-bench eco1-bench-unpatched
eco1-copy: $(ECO1_COPY)/design.json

eco1-model: $(ECO1_COPY)/design.json
	cd $(ECO1_COPY) && $(PYTHON) model/test_model.py
	rm -rf $(ECO1_COPY)/cases_check
	cd $(ECO1_COPY) && $(PYTHON) model/gen_cases.py --out cases_check
	diff -r $(ECO1_COPY)/tests/cases $(ECO1_COPY)/cases_check

eco1-bench: $(ECO1_COPY)/design.json
	$(ECO1_SIGNOFF) --only lock,design,bench,mutants -j 4 --out build/signoff/eco1_bench

# The ECO's bench on the released RTL must fail on its new checks
ECO1_UNPATCHED := build/eco1_unpatched
eco1-bench-unpatched: $(ECO1_COPY)/design.json
	rm -rf $(ECO1_UNPATCHED)
	cp -r $(ECO1_COPY) $(ECO1_UNPATCHED)
	rm -rf $(ECO1_UNPATCHED)/rtl && cp -r rtl $(ECO1_UNPATCHED)/rtl
	sed 's|$(ECO1_COPY)/|$(ECO1_UNPATCHED)/|g' signoff/gfr_chip_eco1.toml > $(ECO1_UNPATCHED)/eco1_unpatched.toml
	sed -i 's|$(ECO1_COPY)/|$(ECO1_UNPATCHED)/|g' $(ECO1_UNPATCHED)/design.json
	if signoff run $(ECO1_UNPATCHED)/eco1_unpatched.toml --only design,bench -j 4 \
	     --out build/signoff/eco1_unpatched > $(ECO1_UNPATCHED)/signoff.log 2>&1; then \
	  echo "the ECO's bench passed on the released RTL"; exit 1; \
	fi
	grep 'fail run/test=monitor_pairs' $(ECO1_UNPATCHED)/signoff.log || \
	  { tail -n 20 $(ECO1_UNPATCHED)/signoff.log; echo "no ECO check failed on the released RTL"; exit 1; }
	echo "the ECO's checks fail on the released RTL"

# A reset between two outside readings must clear the channel bit (review
# case ECO1-R6): the bench's check must fail on a copy whose temperature bit
# is kept through reset (eco/eco1_r6_fault.patch)
ECO1_R6_FAULT := build/eco1_r6_fault

.PHONY: eco1-bench-r6-fault
eco1-bench-r6-fault: $(ECO1_COPY)/design.json
	rm -rf $(ECO1_R6_FAULT)
	cp -r $(ECO1_COPY) $(ECO1_R6_FAULT)
	patch -p1 -d $(ECO1_R6_FAULT) --no-backup-if-mismatch --quiet < eco/eco1_r6_fault.patch
	sed 's|$(ECO1_COPY)/|$(ECO1_R6_FAULT)/|g' signoff/gfr_chip_eco1.toml > $(ECO1_R6_FAULT)/eco1_r6_fault.toml
	sed -i 's|$(ECO1_COPY)/|$(ECO1_R6_FAULT)/|g' $(ECO1_R6_FAULT)/design.json
	if signoff run $(ECO1_R6_FAULT)/eco1_r6_fault.toml --only design,bench -j 4 \
	     --out build/signoff/eco1_r6_fault > $(ECO1_R6_FAULT)/signoff.log 2>&1; then \
	  echo "the ECO's bench passed with the temperature bit kept through reset"; exit 1; \
	fi
	grep 'after a reset between two such readings' $(ECO1_R6_FAULT)/signoff.log || \
	  { tail -n 20 $(ECO1_R6_FAULT)/signoff.log; echo "no reset check failed on the fault"; exit 1; }
	echo "the reset check fails with the temperature bit kept through reset"

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The release's ORFS synthesis with its settings, on the patched copy's RTL.
# Its netlist tells the ECO stage the new logic, and sign-off's equivalence
# check compares the ECO's final netlist with it.
ECO1_SYNTH_WORK    := $(abspath $(ECO1_DIR)/orfs)
ECO1_SYNTH_RESULTS := $(ECO1_SYNTH_WORK)/results/ihp-sg13g2/gfr_chip/base
STAMP_INPUTS_eco1_synth := $(STAMP_INPUTS_synth) eco/eco1_rtl.patch

# The copy is remade when any patch changes; synthesis reruns only when the
# released RTL, its settings or the RTL patch change
$(ECO1_DIR)/1_synth.v: $(STAMPS)/eco1_synth.sha | $(ECO1_COPY)/design.json
	rm -rf $(ECO1_SYNTH_WORK)
	mkdir -p $(ECO1_SYNTH_WORK)
	$(ORFS_SYNTH) WORK_HOME=$(ECO1_SYNTH_WORK) \
	  VERILOG_FILES="$$(LC_ALL=C ls $(abspath $(ECO1_COPY))/rtl/*.sv | tr "\n" " ")" synth
	cp $(ECO1_SYNTH_RESULTS)/1_2_yosys.v $@

.PHONY: eco1-synth
eco1-synth: $(ECO1_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# The ECO on release 1.1's final database
# ----------------------------------------------------------------------------

# The patch is computed from the start database's netlist and the patched
# RTL's synthesized netlist (eco_patch.py), applied and legalized with every
# start cell locked (eco_functional.tcl), and routed, extracted and reported by the
# release's own sessions (eco.tcl). The stages read the start's SPEF for the
# nets that they keep.
ECO1_START   := $(CHIP_DIR)/final.odb
ECO1_REPORTS := $(ECO1_DIR)/reports
ECO1_LOGS    := $(ECO1_DIR)/logs
ECO1_ENV      = REPORTS=$(ECO1_REPORTS) ECO_THREADS=8 FUNCTIONAL_NAME=eco1
ECO1_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                views/ts_monitor/ts_monitor.lib
ECO1_PATCH_ARGS = --start $(ECO1_DIR)/start.v --new $(ECO1_DIR)/1_synth.v --places $(ECO1_DIR)/start.places \
                  --lib $(ECO1_LIBS) --hold scan_en=0 test_mode=0 --prefix eco1

STAMP_INPUTS_eco1_stage := flow/scripts/eco_functional.tcl flow/scripts/eco_patch.py flow/scripts/eco.tcl \
                           flow/scripts/extraction.tcl flow/scripts/route_stop.tcl $(TIMING_INPUTS) \
                           $(FUNC_SDC) $(SHIFT_SDC)

define eco1_session
	$(1) $(OPENROAD_RUN) $(2) > $(ECO1_LOGS)/$(3).log 2>&1 || { tail -n 40 $(ECO1_LOGS)/$(3).log; exit 1; }
endef

# Netlist and places of the start, then the patch. The patch script's own
# check (the patched netlist against the new one, on other random values
# than those that chose it) must pass; FAULT=wrong_gate must fail it. The
# patch and chain report are replaced only when their content changes, so
# that an edit of the script that leaves them as they were reruns no layout,
# and patch.stamp marks the run.
MOVE_IF_CHANGED = for file in $(1); do cmp -s $$file.partial $$file && rm $$file.partial || mv $$file.partial $$file; done

$(ECO1_DIR)/patch.stamp: $(ECO1_START) $(ECO1_DIR)/1_synth.v $(CHAIN_REPORT) \
                                                 $(STAMPS)/eco1_stage.sha
	@mkdir -p $(ECO1_LOGS) $(ECO1_REPORTS)
	$(call eco1_session,FUNCTIONAL_PHASE=netlist INPUT_ODB=$(ECO1_START) OUTPUT_NETLIST=$(ECO1_DIR)/start.v \
	  OUTPUT_PLACES=$(ECO1_DIR)/start.places FUNCTIONAL_NAME=eco1,flow/scripts/eco_functional.tcl,0_netlist)
	$(PYTHON) flow/scripts/eco_patch.py $(ECO1_PATCH_ARGS) --tcl $(ECO1_DIR)/patch.tcl.partial --report $(ECO1_REPORTS)/eco1_patch.rpt \
	  --registers $(ECO1_DIR)/registers.txt --chains $(CHAIN_REPORT) --chains-out $(ECO1_DIR)/scan_chains.txt.partial \
	  > $(ECO1_LOGS)/0_patch.log 2>&1 || { tail -n 40 $(ECO1_LOGS)/0_patch.log; exit 1; }
	$(call MOVE_IF_CHANGED,$(ECO1_DIR)/patch.tcl $(ECO1_DIR)/scan_chains.txt)
	touch $@

$(ECO1_DIR)/patch.tcl $(ECO1_DIR)/scan_chains.txt: $(ECO1_DIR)/patch.stamp ;

.PHONY: eco1-patch-fault
eco1-patch-fault: $(ECO1_DIR)/patch.tcl
	if $(PYTHON) flow/scripts/eco_patch.py $(ECO1_PATCH_ARGS) --tcl $(ECO1_DIR)/fault.tcl \
	     --report $(ECO1_REPORTS)/eco1_patch_fault.rpt --registers $(ECO1_DIR)/fault_registers.txt \
	     --fault wrong_gate > $(ECO1_LOGS)/0_patch_fault.log 2>&1; then \
	  echo "the patch check passed with a wrong gate"; exit 1; \
	fi
	grep '^FAIL eco_patch' $(ECO1_LOGS)/0_patch_fault.log

# Patch and functional hold, shift hold, routing
$(ECO1_DIR)/2_shift.odb: $(ECO1_DIR)/patch.tcl $(SRAM_LIBS)
	$(call eco1_session,ECO_PHASE=extract INPUT_ODB=$(ECO1_START) ECO_SPEF=$(ECO1_REPORTS)/start.spef $(ECO1_ENV),\
	  flow/scripts/eco.tcl,1_extract_start)
	$(call eco1_session,FUNCTIONAL_PHASE=patch INPUT_ODB=$(ECO1_START) OUTPUT_ODB=$(ECO1_DIR)/1_patch.odb \
	  FUNCTIONAL_SPEF=$(ECO1_REPORTS)/start.spef FUNCTIONAL_PATCH=$(ECO1_DIR)/patch.tcl STAGE_SDC=$(FLOW_SDC) $(ECO1_ENV),\
	  flow/scripts/eco_functional.tcl,1_patch)
	$(call eco1_session,ECO_PHASE=extract INPUT_ODB=$(ECO1_DIR)/1_patch.odb ECO_SPEF=$(ECO1_REPORTS)/patch.spef \
	  $(ECO1_ENV),flow/scripts/eco.tcl,2_extract_patch)
	$(call eco1_session,FUNCTIONAL_PHASE=shift INPUT_ODB=$(ECO1_DIR)/1_patch.odb OUTPUT_ODB=$@ \
	  FUNCTIONAL_SPEF=$(ECO1_REPORTS)/patch.spef FUNCTIONAL_REGISTERS=$(ECO1_DIR)/registers.txt STAGE_SDC=$(SHIFT_SDC) \
	  $(ECO1_ENV),flow/scripts/eco_functional.tcl,2_shift)

$(ECO1_DIR)/3_route.odb: $(ECO1_DIR)/2_shift.odb
	$(call eco1_session,ECO_PHASE=route ECO_PASS=eco1 INPUT_ODB=$< OUTPUT_ODB=$@ $(ECO1_ENV),\
	  flow/scripts/eco.tcl,3_route)

# Each mode at each corner in a session of its own, as sign-off times them
$(ECO1_DIR)/final.odb: $(ECO1_DIR)/3_route.odb
	pids=""; for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	  ECO_PHASE=report ECO_LABEL=eco1_$${mode%%:*} ECO_CORNER=$$corner STAGE_SDC=$${mode#*:} \
	  INPUT_ODB=$< $(ECO1_ENV) openroad -exit -no_init -threads 1 flow/scripts/eco.tcl \
	  > $(ECO1_LOGS)/4_report_$${mode%%:*}_$$corner.log 2>&1 & pids="$$pids $$!"; done; done; \
	for pid in $$pids; do wait $$pid || exit 1; done
	grep -h '^FIGURE' $(ECO1_LOGS)/1_patch.log $(ECO1_LOGS)/2_shift.log $(ECO1_LOGS)/3_route.log \
	  $(ECO1_LOGS)/4_report_*.log
	cp $< $@

# The release's stream, seal ring and fill make a full layout of the ECO,
# whose fill follows each layer's free area as a whole; eco_fill.py then
# keeps release 1.1's fill wherever the drawn layout is unchanged and takes
# the new fill only around the change.
ECO1_FILLED := $(ECO1_DIR)/gds/filled.gds
STAMP_INPUTS_eco1_fill := flow/scripts/eco_fill.py

$(ECO1_FILLED): $(ECO1_DIR)/final.odb $(MONITOR_GDS) $(GDS_SCRIPTS)
	$(MAKE) --no-print-directory -f flow/gds.mk GDS_ODB=$< GDS_OUT=$@ GDS_WORK=$(ECO1_DIR)/gds \
	  MONITOR_GDS=$(MONITOR_GDS)

$(ECO1_DIR)/final.gds: $(ECO1_FILLED) $(CHIP_DIR)/final.gds $(STAMPS)/eco1_fill.sha
	$(KLAYOUT_KIT) -r flow/scripts/eco_fill.py -rd start=$(CHIP_DIR)/final.gds -rd filled=$(ECO1_FILLED) \
	  -rd output=$@.partial > $(ECO1_LOGS)/5_fill.log 2>&1 || { tail -n 20 $(ECO1_LOGS)/5_fill.log; exit 1; }
	mv $@.partial $@
	@grep '^gfr_fill' $(ECO1_LOGS)/5_fill.log

# Fill and filler cells may differ from release 1.1's only within 20 um of
# the drawn change: eco_fill.py's 10 um window and a tile's width. Each
# planted fault must fail the check.
CHECK_ECO1_FILL = $(PYTHON_EXE) scripts/check_eco_fill.py $(CHIP_DIR)/final.gds $(ECO1_DIR)/final.gds --margin 20

.PHONY: eco1-fill-check
eco1-fill-check: $(ECO1_DIR)/final.gds
	$(CHECK_ECO1_FILL)
	@for fault in far_fill far_filler; do \
	  if $(CHECK_ECO1_FILL) --fault $$fault > $(ECO1_LOGS)/fill_check_$$fault.log 2>&1; then \
	    echo "the fill check passed with the planted fault $$fault"; exit 1; \
	  fi; \
	  grep '^FAIL' $(ECO1_LOGS)/fill_check_$$fault.log || { echo "no check failed for $$fault"; exit 1; }; \
	done; echo "every planted fault was caught"

.PHONY: eco1 eco1-gds
eco1:     $(ECO1_DIR)/final.odb
eco1-gds: $(ECO1_DIR)/final.gds

# ----------------------------------------------------------------------------
# Sign-off, own checks and hand-off views of the ECO
# ----------------------------------------------------------------------------

ECO1_SIGNOFF_OUT := build/signoff/gfr_chip_eco1

# signoff run exits 0 on OPEN, so the verdict is read from its last line
.PHONY: eco1-signoff-run eco1-scan-sim eco1-reset-x-sim eco1-gds-keepout eco1-own-checks eco1-handoff
eco1-signoff-run: $(ECO1_DIR)/final.odb $(ECO1_DIR)/final.gds $(ECO1_DIR)/1_synth.v $(MONITOR_GDS)
	@mkdir -p build/signoff
	$(ECO1_SIGNOFF) -j 4 --out $(ECO1_SIGNOFF_OUT) 2>&1 | tee build/signoff/gfr_chip_eco1.log
	tail -n 1 build/signoff/gfr_chip_eco1.log | grep -q '^SIGNOFF PASS'

eco1-scan-sim: $(ECO1_DIR)/final.odb $(ECO1_DIR)/scan_chains.txt
	scripts/scan_shift_sim.sh --odb $(ECO1_DIR)/final.odb --report $(ECO1_DIR)/scan_chains.txt \
	  --work $(ECO1_DIR)/scan_sim_final

eco1-reset-x-sim: $(ECO1_DIR)/final.odb
	scripts/reset_x_sim.sh --odb $(ECO1_DIR)/final.odb --work $(ECO1_DIR)/xsim_final

eco1-gds-keepout: $(ECO1_DIR)/final.gds
	$(PYTHON_EXE) flow/scripts/check_fill_keepout.py $< --halo $(MONITOR_HALO)

# The release's checks of the database, on the ECO's (ODB and CHECKS_DIR
# reach checks.mk through the environment)
ECO1_OWN_CHECK_STEPS := eco1-patch-fault eco1-bench-r6-fault eco1-scan-sim eco1-reset-x-sim check-utilization check-clock-tree \
                        check-analog-rail check-ir-drop check-signal-layers eco1-gds-keepout eco1-fill-check \
                        eco1-paths
eco1-own-checks: $(ECO1_DIR)/final.odb $(ECO1_DIR)/final.gds
	ODB=$(ECO1_DIR)/final.odb CHECKS_DIR=$(ECO1_DIR)/checks scripts/ci_steps.sh $(ECO1_OWN_CHECK_STEPS)

# Hand-off views of the ECO's database, read back against its sign-off run
eco1-handoff: $(ECO1_DIR)/final.odb $(ECO1_DIR)/final.gds
	$(MAKE) --no-print-directory HANDOFF_DIR=$(ECO1_DIR)/handoff HANDOFF_ODB=$(ECO1_DIR)/final.odb \
	  HANDOFF_GDS=$(ECO1_DIR)/final.gds HANDOFF_SIGNOFF=$(ECO1_SIGNOFF_OUT) \
	  handoff handoff-check handoff-compare handoff-check-faults

# ----------------------------------------------------------------------------
# Slack of the changed endpoints, before and after
# ----------------------------------------------------------------------------

# The alarm register's and the alarm flag's inputs on release 1.1's
# database, and the new registers' and the alarm flag's on the ECO's, each
# mode at each corner in a session of its own (flow/scripts/eco1_paths.tcl)
ECO1_PATHS_BEFORE_func  := u_core.u_sensor_if.alarm$$_DFF_PN0_/D u_core.u_cfg_regs.alarm_flag$$_DFF_PN0_/D
ECO1_PATHS_BEFORE_shift := u_core.u_sensor_if.alarm$$_DFF_PN0_/SCD u_core.u_cfg_regs.alarm_flag$$_DFF_PN0_/SCD
ECO1_PATHS_AFTER_func   := u_core.u_sensor_if.supply_outside$$_DFFE_PN0P_/D \
                           u_core.u_sensor_if.temperature_outside$$_DFFE_PN0P_/D u_core.u_cfg_regs.alarm_flag$$_DFF_PN0_/D
ECO1_PATHS_AFTER_shift  := u_core.u_sensor_if.supply_outside$$_DFFE_PN0P_/SCD \
                           u_core.u_sensor_if.temperature_outside$$_DFFE_PN0P_/SCD u_core.u_cfg_regs.alarm_flag$$_DFF_PN0_/SCD

.PHONY: eco1-paths
eco1-paths: $(ECO1_DIR)/final.odb $(SRAM_LIBS)
	@mkdir -p $(ECO1_REPORTS)/paths
	pids=""; for side in before:$(ECO1_START) after:$(ECO1_DIR)/final.odb; do \
	  for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	    label=$${side%%:*}; name=$${mode%%:*}; \
	    case $$label$$name in \
	      beforefunc) pins='$(ECO1_PATHS_BEFORE_func)' ;; beforeshift) pins='$(ECO1_PATHS_BEFORE_shift)' ;; \
	      afterfunc) pins='$(ECO1_PATHS_AFTER_func)' ;; aftershift) pins='$(ECO1_PATHS_AFTER_shift)' ;; \
	    esac; \
	    INPUT_ODB=$${side#*:} MODE=$$name ECO_CORNER=$$corner STAGE_SDC=$${mode#*:} ECO1_PINS="$$pins" \
	    OUTPUT_REPORT=$(ECO1_REPORTS)/paths/$${label}_$${name}_$$corner.txt \
	    openroad -exit -no_init -threads 1 flow/scripts/eco1_paths.tcl \
	    > $(ECO1_LOGS)/paths_$${label}_$${name}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || { grep -l -i error $(ECO1_LOGS)/paths_*.log; exit 1; }
	for label in before after; do echo "$$label:"; cat $(ECO1_REPORTS)/paths/$${label}_*.txt; done \
	  | tee $(ECO1_REPORTS)/eco1_paths.txt
