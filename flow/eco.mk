# ============================================================================
# eco.mk
# Repair after routing and clock trim, from the routed to the final database
# ============================================================================

# Read after route.mk, whose TIMING_INPUTS it uses, in place of its finish
# stage. Each repair session reads parasitics that a session of its own
# extracted, and the reports time each mode at each corner in a session of
# its own, as sign-off does, four single-thread sessions side by side.

ECO_SETUP_PASSES ?= 100
ECO_MODES        := func:$(FUNC_SDC) shift:$(SHIFT_SDC)
ECO_CORNERS      := slow fast
ECO_ENV           = REPORTS=$(CHIP_DIR)/reports ECO_THREADS=8 ECO_SETUP_PASSES=$(ECO_SETUP_PASSES)

STAMP_INPUTS_eco := flow/scripts/eco.tcl flow/scripts/clock_balance.tcl flow/scripts/extraction.tcl $(TIMING_INPUTS) $(FUNC_SDC) $(SHIFT_SDC)

# One pass: $(1) input database, $(2) prefix of its files, $(3) pass number.
# Each pass extracts, repairs in func and then in shift, routes what it
# changed, and times each mode at each corner.
define eco_pass
	ECO_PHASE=extract INPUT_ODB=$(1) ECO_SPEF=$(CHIP_DIR)/reports/$(2)_func.spef $(ECO_ENV) \
	  $(OPENROAD_RUN) flow/scripts/eco.tcl \
	  > $(CHIP_LOGS)/$(2)_extract_func.log 2>&1 || { tail -n 40 $(CHIP_LOGS)/$(2)_extract_func.log; exit 1; }
	ECO_PHASE=func ECO_PASS=$(3) INPUT_ODB=$(1) OUTPUT_ODB=$(CHIP_DIR)/$(2)_func.odb ECO_SPEF=$(CHIP_DIR)/reports/$(2)_func.spef \
	  STAGE_SDC=$(FLOW_SDC) $(ECO_ENV) $(OPENROAD_RUN) flow/scripts/eco.tcl \
	  > $(CHIP_LOGS)/$(2)_func.log 2>&1 || { tail -n 40 $(CHIP_LOGS)/$(2)_func.log; exit 1; }
	ECO_PHASE=extract INPUT_ODB=$(CHIP_DIR)/$(2)_func.odb ECO_SPEF=$(CHIP_DIR)/reports/$(2)_shift.spef $(ECO_ENV) \
	  $(OPENROAD_RUN) flow/scripts/eco.tcl \
	  > $(CHIP_LOGS)/$(2)_extract_shift.log 2>&1 || { tail -n 40 $(CHIP_LOGS)/$(2)_extract_shift.log; exit 1; }
	ECO_PHASE=shift ECO_PASS=$(3) INPUT_ODB=$(CHIP_DIR)/$(2)_func.odb OUTPUT_ODB=$(CHIP_DIR)/$(2)_shift.odb \
	  ECO_SPEF=$(CHIP_DIR)/reports/$(2)_shift.spef STAGE_SDC=$(SHIFT_SDC) $(ECO_ENV) \
	  $(OPENROAD_RUN) flow/scripts/eco.tcl \
	  > $(CHIP_LOGS)/$(2)_shift.log 2>&1 || { tail -n 40 $(CHIP_LOGS)/$(2)_shift.log; exit 1; }
	ECO_PHASE=route ECO_PASS=$(3) INPUT_ODB=$(CHIP_DIR)/$(2)_shift.odb OUTPUT_ODB=$(CHIP_DIR)/$(2)_route.odb $(ECO_ENV) \
	  $(OPENROAD_RUN) flow/scripts/eco.tcl \
	  > $(CHIP_LOGS)/$(2)_route.log 2>&1 || { tail -n 40 $(CHIP_LOGS)/$(2)_route.log; exit 1; }
	$(call eco_reports,$(2),$(3))
	grep -h '^FIGURE' $(CHIP_LOGS)/$(2)_func.log $(CHIP_LOGS)/$(2)_shift.log $(CHIP_LOGS)/$(2)_route.log \
	  $(CHIP_LOGS)/$(2)_report_*.log
endef

# Reports of $(2)_route.odb ($(1) prefix of its files, $(2) label of its pass),
# each mode at each corner in a session of its own
define eco_reports
	pids=""; for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	  ECO_PHASE=report ECO_LABEL=$${mode%%:*}_$(2) ECO_CORNER=$$corner STAGE_SDC=$${mode#*:} \
	  INPUT_ODB=$(CHIP_DIR)/$(1)_route.odb $(ECO_ENV) openroad -exit -no_init -threads 1 flow/scripts/eco.tcl \
	  > $(CHIP_LOGS)/$(1)_report_$${mode%%:*}_$$corner.log 2>&1 & pids="$$pids $$!"; done; done; \
	for pid in $$pids; do wait $$pid || exit 1; done
endef

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------

# The first pass's repairs are estimated from placement until they are
# routed, and run 14 lost up to 0.24 ns of setup and gained slew misses on
# those nets once routed. Each further pass repairs what the routed and
# extracted result of the one before still misses, on fewer nets: run 16's
# first pass routed 1,559 nets again and left 121 hold misses at fast, its
# second routed 682 and left two setup misses in the tap array, one shift
# hold miss and two capacitance pins.
#
# A pass can leave a few new misses of its own, on nets that it buffered or
# loaded on their estimates (run 24: the third pass's sizing and hold
# buffers left two capacitance pins at slow, 0.31 and 0.07 pF against 0.30
# and 0.064). When the third pass's reports show a hold endpoint or a slew
# or capacitance pin off the output pads, a fourth pass repairs them.
ECO_MISSES = $(CHIP_DIR)/reports/eco_misses.txt

$(CHIP_DIR)/18_repaired.odb: $(CHIP_DIR)/13_route.odb $(STAMPS)/eco.sha $(SRAM_LIBS)
	@mkdir -p $(CHIP_LOGS) $(CHIP_DIR)/reports
	$(call eco_pass,$<,14_eco,1)
	$(call eco_pass,$(CHIP_DIR)/14_eco_route.odb,15_eco,2)
	$(call eco_pass,$(CHIP_DIR)/15_eco_route.odb,16_eco,3)
	grep -h '^FIGURE' $(CHIP_LOGS)/16_eco_report_*.log \
	  | awk '/ hold / && $$NF > 0 || / slew / && ($$6 > 0 || $$11 > 0)' > $(ECO_MISSES)
	if [ -s $(ECO_MISSES) ]; then \
	  cat $(ECO_MISSES); \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-fourth-pass && \
	  cp $(CHIP_DIR)/17_eco_route.odb $@; \
	else \
	  cp $(CHIP_DIR)/16_eco_route.odb $@; \
	fi

.PHONY: eco-fourth-pass
eco-fourth-pass:
	$(call eco_pass,$(CHIP_DIR)/16_eco_route.odb,17_eco,4)

# ----------------------------------------------------------------------------
# Clock trim
# ----------------------------------------------------------------------------

# The repair passes trim padding on late core_clk branches, but a branch
# late by its own buffers and wires stays late: run 48's tree came out at
# 5.005 ns against the specification's 5.0 ns at slow. A trim session sizes
# buffers up on the late paths, on the extraction of the database before it
# and without derates, as the clock tree check measures, to TRIM_TARGET
# (flow/scripts/clock_trim.tcl), and the sized buffers' nets are routed
# again. Those new routes move arrivals that the session could not see (on
# run 48's database the trim planned 4.971 ns and the routed tree came out at
# 4.995 ns), so each round starts from the routed result of the one before,
# for up to TRIM_ROUNDS rounds, and ends the trim when it finds nothing
# over the target. Each round's steps go to its own file, and each mode is
# then reported at each corner.
TRIM_TARGET ?= 4.97
TRIM_ROUNDS ?= 3
TRIM_STEPS   = $(CHIP_DIR)/reports/clock_trim

STAMP_INPUTS_clock_trim := flow/scripts/clock_trim.tcl $(STAMP_INPUTS_eco)

$(CHIP_DIR)/final.odb: $(CHIP_DIR)/18_repaired.odb $(STAMPS)/clock_trim.sha $(SRAM_LIBS)
	@mkdir -p $(CHIP_LOGS) $(CHIP_DIR)/reports
	input=$<; \
	for round in $$(seq 1 $(TRIM_ROUNDS)); do \
	  prefix=19_trim_$$round; \
	  ECO_PHASE=extract INPUT_ODB=$$input ECO_SPEF=$(CHIP_DIR)/reports/$$prefix.spef $(ECO_ENV) \
	    $(OPENROAD_RUN) flow/scripts/eco.tcl \
	    > $(CHIP_LOGS)/$${prefix}_extract.log 2>&1 || { tail -n 40 $(CHIP_LOGS)/$${prefix}_extract.log; exit 1; }; \
	  ECO_PHASE=trim INPUT_ODB=$$input OUTPUT_ODB=$(CHIP_DIR)/$$prefix.odb ECO_SPEF=$(CHIP_DIR)/reports/$$prefix.spef \
	    STAGE_SDC=$(FLOW_SDC) TRIM_TARGET=$(TRIM_TARGET) TRIM_STEPS=$(TRIM_STEPS)_$$round.txt $(ECO_ENV) \
	    $(OPENROAD_RUN) flow/scripts/eco.tcl \
	    > $(CHIP_LOGS)/$$prefix.log 2>&1 || { tail -n 40 $(CHIP_LOGS)/$$prefix.log; exit 1; }; \
	  grep -h '^Clock trim' $(CHIP_LOGS)/$$prefix.log; \
	  [ -s $(TRIM_STEPS)_$$round.txt ] || break; \
	  ECO_PHASE=route ECO_PASS=trim$$round INPUT_ODB=$(CHIP_DIR)/$$prefix.odb \
	    OUTPUT_ODB=$(CHIP_DIR)/$${prefix}_route.odb $(ECO_ENV) $(OPENROAD_RUN) flow/scripts/eco.tcl \
	    > $(CHIP_LOGS)/$${prefix}_route.log 2>&1 || { tail -n 40 $(CHIP_LOGS)/$${prefix}_route.log; exit 1; }; \
	  grep -h '^FIGURE' $(CHIP_LOGS)/$${prefix}_route.log; \
	  input=$(CHIP_DIR)/$${prefix}_route.odb; \
	done; \
	cp $$input $(CHIP_DIR)/19_trim_route.odb
	$(call eco_reports,19_trim,trim)
	grep -h '^FIGURE' $(CHIP_LOGS)/19_trim_report_*.log
	cp $(CHIP_DIR)/19_trim_route.odb $@

.PHONY: chip-eco chip-trim
chip-eco:  $(CHIP_DIR)/18_repaired.odb
chip-trim: $(CHIP_DIR)/final.odb
