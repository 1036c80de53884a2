# ============================================================================
# spares.mk
# Spare cells on the chip's final database
# ============================================================================

# The release is the chip's final database with spare cells in free sites.
# Every start cell is locked, the spares' inputs are tied in their clusters
# and their outputs are open, so the stage routes only the tie nets.
SPARES_DIR     := build/spares
SPARES_START   := $(CHIP_DIR)/final.odb
SPARES_REPORTS := $(SPARES_DIR)/reports
SPARES_LOGS    := $(SPARES_DIR)/logs
SPARES_ENV      = REPORTS=$(SPARES_REPORTS) ECO_THREADS=8
SPARES_SIGNOFF := signoff run signoff/gfr_chip_spares.toml
SPARES_LIST    := views/spares/gfr_chip_spares.csv

STAMP_INPUTS_spares_mix   := scripts/spare_mix.py $(sort $(wildcard rtl/*.sv))
STAMP_INPUTS_spares_stage := flow/scripts/spares.tcl flow/scripts/spares_plan.py flow/scripts/eco.tcl \
                             flow/scripts/route_stop.tcl flow/scripts/routing_layers.tcl

define spares_session
	$(1) $(OPENROAD_RUN) $(2) > $(SPARES_LOGS)/$(3).log 2>&1 || { tail -n 40 $(SPARES_LOGS)/$(3).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# The control units' cell use gives the mix; the free sites and the control
# registers of the start give the clusters
$(SPARES_DIR)/mix.txt: $(STAMPS)/spares_mix.sha
	@mkdir -p $(SPARES_DIR)
	$(PYTHON) scripts/spare_mix.py > $@.partial
	mv $@.partial $@

$(SPARES_DIR)/plan.tcl: $(SPARES_START) $(SPARES_DIR)/mix.txt $(STAMPS)/spares_stage.sha
	@mkdir -p $(SPARES_LOGS) $(SPARES_REPORTS)
	$(call spares_session,SPARES_PHASE=dump INPUT_ODB=$(SPARES_START) OUTPUT_PLACES=$(SPARES_DIR)/places.txt \
	  OUTPUT_DEF=$(SPARES_DIR)/start.def,flow/scripts/spares.tcl,0_dump)
	$(PYTHON) flow/scripts/spares_plan.py --places $(SPARES_DIR)/places.txt --mix $(SPARES_DIR)/mix.txt \
	  --def $(SPARES_DIR)/start.def \
	  --tcl $@.partial --report $(SPARES_REPORTS)/spares_plan.rpt
	mv $@.partial $@

.PHONY: spares-plan
spares-plan: $(SPARES_DIR)/plan.tcl

# ----------------------------------------------------------------------------
# Placement, routing and reports
# ----------------------------------------------------------------------------

$(SPARES_DIR)/1_place.odb: $(SPARES_DIR)/plan.tcl
	$(call spares_session,SPARES_PHASE=place INPUT_ODB=$(SPARES_START) OUTPUT_ODB=$@ SPARES_PLAN=$< \
	  $(SPARES_ENV),flow/scripts/spares.tcl,1_place)

$(SPARES_DIR)/2_route.odb: $(SPARES_DIR)/1_place.odb
	$(call spares_session,ECO_PHASE=route ECO_PASS=spares INPUT_ODB=$< OUTPUT_ODB=$@ $(SPARES_ENV),\
	  flow/scripts/eco.tcl,2_route)

# Each mode at each corner in a session of its own, as sign-off times them
$(SPARES_DIR)/final.odb: $(SPARES_DIR)/2_route.odb
	pids=""; for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	  ECO_PHASE=report ECO_LABEL=spares_$${mode%%:*} ECO_CORNER=$$corner STAGE_SDC=$${mode#*:} \
	  INPUT_ODB=$< $(SPARES_ENV) openroad -exit -no_init -threads 1 flow/scripts/eco.tcl \
	  > $(SPARES_LOGS)/3_report_$${mode%%:*}_$$corner.log 2>&1 & pids="$$pids $$!"; done; done; \
	for pid in $$pids; do wait $$pid || exit 1; done
	grep -h '^FIGURE' $(SPARES_LOGS)/1_place.log $(SPARES_LOGS)/2_route.log $(SPARES_LOGS)/3_report_*.log
	cp $< $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# A full layout, whose fill then keeps the chip's wherever the drawn layout
# is unchanged. eco_fill.py keeps the start's fill outside 10 um of the
# change and takes the new fill around it.
SPARES_FILLED := $(SPARES_DIR)/gds/filled.gds

$(SPARES_FILLED): $(SPARES_DIR)/final.odb $(MONITOR_GDS) $(GDS_SCRIPTS)
	$(MAKE) --no-print-directory -f flow/gds.mk GDS_ODB=$< GDS_OUT=$@ GDS_WORK=$(SPARES_DIR)/gds \
	  MONITOR_GDS=$(MONITOR_GDS)

STAMP_INPUTS_spares_fill := flow/scripts/eco_fill.py

$(SPARES_DIR)/final.gds: $(SPARES_FILLED) $(CHIP_DIR)/final.gds $(STAMPS)/spares_fill.sha
	$(KLAYOUT_KIT) -r flow/scripts/eco_fill.py -rd start=$(CHIP_DIR)/final.gds -rd filled=$(SPARES_FILLED) \
	  -rd output=$@.partial > $(SPARES_LOGS)/4_fill.log 2>&1 || { tail -n 20 $(SPARES_LOGS)/4_fill.log; exit 1; }
	mv $@.partial $@
	@grep '^gfr_fill' $(SPARES_LOGS)/4_fill.log

.PHONY: spares spares-gds
spares:     $(SPARES_DIR)/final.odb
spares-gds: $(SPARES_DIR)/final.gds

# ----------------------------------------------------------------------------
# Spare list and clock reach
# ----------------------------------------------------------------------------

# The list is a committed hand-off view, written from the final database;
# the check writes it again and compares
SPARE_LIST_RUN = $(OPENROAD_RUN) scripts/spare_list.tcl

.PHONY: spare-list check-spare-list check-spare-list-faults check-spare-clock check-spare-clock-faults
spare-list: $(SPARES_DIR)/final.odb
	@mkdir -p $(dir $(SPARES_LIST))
	INPUT_ODB=$< OUTPUT_LIST=$(SPARES_LIST) $(SPARE_LIST_RUN)

check-spare-list: $(SPARES_DIR)/final.odb
	INPUT_ODB=$< OUTPUT_LIST=$(SPARES_DIR)/gfr_chip_spares.csv $(SPARE_LIST_RUN)
	diff $(SPARES_LIST) $(SPARES_DIR)/gfr_chip_spares.csv

check-spare-list-faults: $(SPARES_DIR)/final.odb
	$(call expect_faults,spare_list,driven_output:output.is.connected untied_input:input.is.not.tied,\
	  INPUT_ODB=$< OUTPUT_LIST=$(SPARES_DIR)/fault.csv $(SPARE_LIST_RUN))

# Every cluster needs a core_clk leaf with room under the fanout limit
# within reach, for a spare flip-flop's clock
CHECK_SPARE_CLOCK = INPUT_ODB=$(SPARES_DIR)/final.odb REPORT=$(SPARES_REPORTS)/spare_clock.rpt \
                    $(OPENROAD_RUN) scripts/check_spare_clock.tcl

check-spare-clock: $(SPARES_DIR)/final.odb
	FAULT=$(FAULT) $(CHECK_SPARE_CLOCK)

check-spare-clock-faults: $(SPARES_DIR)/final.odb
	$(call expect_faults,spare_clock,full_leaves:no.core_clk.leaf,$(CHECK_SPARE_CLOCK))

# ----------------------------------------------------------------------------
# Sign-off, own checks and hand-off views
# ----------------------------------------------------------------------------

SPARES_SIGNOFF_OUT := build/signoff/gfr_chip_spares

.PHONY: spares-bench spares-signoff-run spares-scan-sim spares-reset-x-sim spares-gds-keepout
.PHONY: spares-fill-check spares-topmetal2-space spares-own-checks spares-handoff spares-compare
spares-bench:
	$(SPARES_SIGNOFF) --only lock,design,bench -j 4 --out build/signoff/spares_bench

# signoff run exits 0 on OPEN, so the verdict is read from its last line
spares-signoff-run: $(SPARES_DIR)/final.odb $(SPARES_DIR)/final.gds $(CHIP_DIR)/1_synth.v $(MONITOR_GDS)
	@mkdir -p build/signoff
	$(SPARES_SIGNOFF) -j 4 --out $(SPARES_SIGNOFF_OUT) 2>&1 | tee build/signoff/gfr_chip_spares.log
	tail -n 1 build/signoff/gfr_chip_spares.log | grep -q '^SIGNOFF PASS'

spares-scan-sim: $(SPARES_DIR)/final.odb $(CHAIN_REPORT)
	scripts/scan_shift_sim.sh --odb $(SPARES_DIR)/final.odb --report $(CHAIN_REPORT) \
	  --work $(SPARES_DIR)/scan_sim_final

spares-reset-x-sim: $(SPARES_DIR)/final.odb
	scripts/reset_x_sim.sh --odb $(SPARES_DIR)/final.odb --work $(SPARES_DIR)/xsim_final

spares-gds-keepout: $(SPARES_DIR)/final.gds
	$(PYTHON_EXE) flow/scripts/check_fill_keepout.py $< --halo $(MONITOR_HALO)

spares-topmetal2-space: $(SPARES_DIR)/final.gds
	$(PYTHON_EXE) flow/scripts/check_topmetal2_space.py $<

# Fill and filler cells may differ from the chip's only within 20 um of the
# drawn change: eco_fill.py's 10 um window and a tile's width. Each planted
# fault must fail the check.
CHECK_SPARES_FILL = $(PYTHON_EXE) scripts/check_eco_fill.py $(CHIP_DIR)/final.gds $(SPARES_DIR)/final.gds --margin 20

spares-fill-check: $(SPARES_DIR)/final.gds $(CHIP_DIR)/final.gds
	$(CHECK_SPARES_FILL)
	@for fault in far_fill far_filler; do \
	  if $(CHECK_SPARES_FILL) --fault $$fault > $(SPARES_LOGS)/fill_check_$$fault.log 2>&1; then \
	    echo "the fill check passed with the planted fault $$fault"; exit 1; \
	  fi; \
	  grep '^FAIL' $(SPARES_LOGS)/fill_check_$$fault.log || { echo "no check failed for $$fault"; exit 1; }; \
	done; echo "every planted fault was caught"

SPARES_OWN_CHECK_STEPS := spares-scan-sim spares-reset-x-sim check-utilization check-clock-tree \
                          check-analog-rail check-ir-drop check-signal-layers spares-gds-keepout \
                          spares-topmetal2-space spares-fill-check check-spare-list check-spare-list-faults check-spare-clock \
                          check-spare-clock-faults
spares-own-checks: $(SPARES_DIR)/final.odb $(SPARES_DIR)/final.gds
	ODB=$(SPARES_DIR)/final.odb CHECKS_DIR=$(SPARES_DIR)/checks scripts/ci_steps.sh $(SPARES_OWN_CHECK_STEPS)

spares-handoff: $(SPARES_DIR)/final.odb $(SPARES_DIR)/final.gds
	$(MAKE) --no-print-directory HANDOFF_DIR=$(SPARES_DIR)/handoff HANDOFF_ODB=$(SPARES_DIR)/final.odb \
	  HANDOFF_GDS=$(SPARES_DIR)/final.gds HANDOFF_SIGNOFF=$(SPARES_SIGNOFF_OUT) \
	  handoff handoff-check handoff-compare handoff-check-faults
	INPUT_ODB=$(SPARES_DIR)/final.odb OUTPUT_LIST=$(SPARES_DIR)/handoff/gfr_chip_spares.csv $(SPARE_LIST_RUN)
	diff $(SPARES_LIST) $(SPARES_DIR)/handoff/gfr_chip_spares.csv

# Sign-off figures of the chip and the spares' database side by side
spares-compare:
	$(PYTHON) scripts/compare_levels.py $(SIGNOFF_OUT)/report.json $(SPARES_SIGNOFF_OUT)/report.json \
	  | tee $(SPARES_REPORTS)/spares_compare.txt

# Picture of the clusters over the chip's cells, for the README
.PHONY: spares-image
spares-image: $(SPARES_DIR)/plan.tcl
	$(PYTHON_EXE) scripts/spares_image.py $(SPARES_DIR)/places.txt $(SPARES_LIST) doc/figures/gfr_chip_spares.png
