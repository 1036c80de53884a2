..
   ===========================================================================
   integration.rst
   Notes for chip integration
   ===========================================================================

=====================================
GFR chip: integration notes
=====================================

1. Design
=========

The chip is one level, ``gfr_chip``, with its pad ring, and is integrated as a
die of 4,504 x 1,858 um, seal ring included, in the predecessor's 80-lead
ceramic flat pack. Its 77 pads are 55 signal pads, the monitor's analog supply
pair, four core supply pairs and six I/O supply pairs. The bonding list assigns
them to the leads.

The figures come from run 51, release 2.2 (commit 02c795a,
runs/release_2_2.rst), whose final database is the chip's database of the
same run with 417 spare cells and 158 tie cells added in free sites: the port
slacks of section 3.1 from its sign-off run, the hand-off read-back of
section 2 from its views (``make spares-handoff``), the forwarded clock's
figures of section 3.2 from the project's clock tree check on its final
database, the supply figures of section 4 from its workload power check,
and the results of section 9, unless a figure is marked as an estimate or
as to be measured. Run 51 is not signed off: its sign-off runs end SIGNOFF
OPEN, and the open items are listed in section 9. Releases 1.0 to 1.3
(commits 60530f6, 65d2fb7, 4e07e76 and f2bcef7) were built before the
repairs of the transmit reset and the issue rate, and release 2.0 (fb23e64)
before the repair of tx_sol at a reset; their views are not the ones
described here.

Release 2.2 differs from release 1.3 at the pins in the following
behaviours. Pins, pads, outline, bonding list, register map and packet
formats are unchanged.

* ``rst_n`` resets the transmit domain at once, whether ``tx_ref_clk`` runs
  or not, and after power-on the transmit pins are undefined until the
  first falling edge of ``tx_ref_clk`` (interface specification, section
  8.1).
* A word launched at the falling edge of ``tx_ref_clk`` at which a reset
  arrives leaves whole, with its own ``tx_sol``, or not at all. At the first
  two ``tx_clk`` edges after ``rst_n`` falls, ``tx_sol`` may be high while
  ``tx_valid`` is low; ``tx_sol`` counts only with ``tx_valid`` high
  (interface specification, sections 3.3 and 8.1). Release 2.0 could send a
  line's first header word with ``tx_sol`` low there.
* Output lines of every length from 1 bin keep pace with the receive link,
  so ``rx_ready`` no longer falls while short lines are sent at the full
  rate (interface specification, section 6.2).
* A build with ``TAPS`` below 8 holds the ``TAPS`` newest lines of each
  window (interface specification, section 5.1). The chip is built with
  ``TAPS`` = 8.

2. Hand-off views
=================

The views are written from the final database by ``make handoff`` and read
back by ``make handoff-check``. For the release, ``make spares-handoff``
writes them from the spares' database into build/spares/handoff, with the
spare list, and reads them back against its sign-off run. They are listed
in the following table.

=====================  ===================================  ===========================
View                   Contents                             Read back by
=====================  ===================================  ===========================
gfr_chip.gds           layout with seal ring and fill       KLayout, against the LEF
gfr_chip.lef           abstract, pins on TopMetal2          OpenROAD, with the Liberty
gfr_chip_slow.lib,     timing model of the functional       OpenROAD, in a wrapper, one
gfr_chip_fast.lib      mode at 1.08 V, 125 C and at         corner a session
                       1.32 V, -40 C
gfr_chip.v             netlist of every cell with logic,    OpenSTA, with SPEF and SDC
                       supply pads included
gfr_chip_slow.spef,    parasitics, capacitance x 1.12 at    OpenSTA
gfr_chip_fast.spef     slow and x 0.88 at fast
gfr_chip_func.sdc,     constraints of the two modes         OpenSTA
gfr_chip_shift.sdc
=====================  ===================================  ===========================

Read back in OpenSTA, the netlist, SPEF and SDC give sign-off's worst slacks to
the picosecond in both modes and corners. The GDS matches the abstract's
outline, and each of its 77 pin shapes is drawn and labelled.

The Liberty models must be used with three limits. They carry no OCV derate,
because the model writer leaves the constraints' derates out, and no driving
cell, which is left out so that the board's own driver is not counted twice.
At the receive pins they are therefore up to 0.34 ns optimistic against
sign-off in run 51's views (0.32 ns in run 48's), and rx_ready's latest output time is 0.52 ns
earlier at slow than sign-off's. They model the functional mode only, in which scan_out has no arc.
They also give the forwarded clock tx_clk no delay from tx_ref_clk, so the
transmit pins must be timed from the figures of section 3.2. The differences
are tabled in the run records "Hand-off views of run 7", section 4, and
"Release 1.1: runs 32 and 33", section 7, and "Functional ECO 1: runs 35 to
37", section 5.

3. Ports and timing
===================

3.1 Budgets and slack
---------------------

The pins, clocks and budgets are those of the interface specification
(section 2) and the design specification (section 8). The constraints drive
every input by an sg13g2_buf_4. Setup uncertainty is 3 % of each period, hold
uncertainty is 50 ps, and both corners are timed with 5 % OCV. Each budget,
with the load it assumes and the worst slack of its group at sign-off, is
given in the following table.

==========================  ==========  =========================  =====  ================  ================
Ports                       Reference   Budget (ns)                Load   Setup slack       Hold slack
                                                                   (pF)   slow / fast (ns)  slow / fast (ns)
==========================  ==========  =========================  =====  ================  ================
rx_data, rx_valid, rx_sol   rx_clk      input delay 1.0 to 4.5     --     4.29 / 4.85       0.43 / 0.72
rx_ready                    rx_clk      output delay -1.0 to 5.0   4      -0.04 / 2.62      3.08 / 0.51
tx_data, tx_valid, tx_sol   tx_clk      output delay -1.0 to 4.0   10     1.38 / 0.82       1.26 / 2.72
tx_ready                    tx_clk      input delay 0.0 to 5.0     --     0.20 / 2.86       2.88 / 1.16
status[1:0]                 --          max delay 8.5              10     2.55 / 6.02       --
rst_n                       --          max delay 8.5              --     6.49 / 7.69       --
scan_in[3:0], shift         core_clk    input delay 6.0 to 10.0    --     9.33 / 9.16       1.95 / 4.05
scan_out[3:0], shift        core_clk    output delay 0.0 to 10.0   10     16.37 / 23.42     9.09 / 3.70
==========================  ==========  =========================  =====  ================  ================

Rows without "shift" are of the functional mode. The references are the
clock edges at the chip's pins. Each group's slack is its worst path in
sign-off's timing reports of run 51 on release 2.2's database. rx_ready misses its budget by 0.045 ns at
slow, so a receiver that needs the full 5.0 ns of output delay cannot be met
yet. In the shift mode the period is 40 ns. The link pins
are not timed there, because every register they meet takes its scan input and
the tester masks the link outputs.

3.2 Forwarded clock
-------------------

tx_clk is tx_ref_clk through a delay line and an output pad. On run 51's final
database (release 2.2's; its chip database gives the same figures), extracted
as sign-off and without derates, into 10 pF, the project's clock tree check
has it leave its pin 9.16 ns after the edge of tx_ref_clk at its pin at slow
and 3.87 ns after it at fast, with 3.28 ns and 1.35 ns in the delay line. The transmit pins are
launched on the falling edge of tx_ref_clk and are met against tx_clk with the
slacks of section 3.1.

4. Supplies
===========

Core power is the project's workload power of run 51: the testbench's sustained
workload run on the final netlist in Icarus, one steady output line of
20.5 us, read into OpenSTA at the typical corner (1.20 V, 25 C) with extracted
parasitics. It is an estimate, because the SRAM, the monitor and the analog
pads have a typical view only and sign-off's own power check cannot build the
chip's netlist (section 9). The supply pads and their currents are given in
the following table.

=============  ====================  ========  ==================================
Supply         Pads                  Volts     Current
=============  ====================  ========  ==================================
VDD, VSS       4 pairs: north 2,     1.20      51 mA in all (60.8 mW), estimate
               east 1, west 1
IOVDD, IOVSS   6 pairs: south 4,     3.3       to be measured
               north 1, west 1
AVDD, AVSS     1 pair, north-east    1.2       at most 3 mA, estimate
=============  ====================  ========  ==================================

Of the 60.8 mW, clock trees take 19.0 mW, registers 16.2 mW, logic 10.5 mW and
the SRAMs 15.0 mW. The pad cells take a further 75.4 mW in the same workload.
How that divides between the core and the I/O supply was not worked out, so
the I/O current is left to be measured. The AVDD figure is the customer's
provisional figure for the monitor. At the core power the grid drops 8.89 mV
on VDD and 9.30 mV on VSS (0.74 and 0.78 %), fed at the supply pads only.

5. Board and package
====================

The pads follow the order of section 6 of the design specification. The link
pins keep the predecessor's south-edge order, so the board is unchanged. The
monitor's AVDD and AVSS pads must be supplied at 1.2 V from their own analog
supply and are not joined to the core supply on the die.

The receiver of rx_ready must present at most 4 pF, because the 4.7 ns from the
rx_clk pin edge to the rx_ready pin leaves no margin for 10 pF. The transmit
pins are timed into 10 pF against the forwarded tx_clk.

6. Monitor
==========

6.1 Placeholder
---------------

The temperature and supply monitor ``ts_monitor`` is a black box of 320 x
260 um. Its views hold the customer's provisional figures: setup 1.5 ns, hold
0.4 ns, clock-to-output 3.0 ns and 0.8 ns of clock insertion, with twice the
OCV derate of the logic in both modes. The layout is a placeholder that
carries only the outline and the pin shapes, made from the LEF by the
monitor's generator. ``make check-monitor-views`` holds the four views to these
figures and to each other.

The monitor is placed in R0 with its lower-left corner at (3,783.36,
1,194.48) um from the die origin. Its pins are given in the following table,
in the monitor's own coordinates.

===================  ==========  =========  ===================================
Pins                 Direction   Layers     Shape (um)
===================  ==========  =========  ===================================
CLK, RST_N, START,   input       Metal3     1.0 x 0.3 on the west edge, from
SEL                                         y = 9.93 (CLK) upwards
DONE, VALUE[11:0]    output      Metal3     1.0 x 0.3 on the west edge, up to
                                            y = 53.07 (VALUE[11])
AVDD                 supply      Metal2,    x 100 to 130, y 255 to 260
                                 Metal3
AVSS                 ground      Metal2,    x 200 to 230, y 255 to 260
                                 Metal3
===================  ==========  =========  ===================================

A conversion starts at a rising CLK edge at which START is high and the monitor
is idle, for the channel on SEL (0 temperature, 1 supply). DONE is high for one
cycle, with VALUE, from the 40th edge after it. RST_N low ends a conversion
without a result. The chip raises START for one cycle and takes the
conversion's limits at the edge at which it raises it.

6.2 Halo, fill and rails
------------------------

A halo of 40 um surrounds the monitor, from (3,743.36, 1,154.48) to
(4,143.36, 1,494.48) um on the die. It holds no cells and no core routing. A
placement blockage covers it, and routing obstructions cover Metal1 to
TopMetal2, except for a window on Metal2 and Metal3 in front of the digital
pins and the columns of the two supply rails. The fill step marks the halo as
a no-fill area. In the GDS of run 7 these marks cover the halo on Activ,
GatPoly and all seven metal layers, and no fill shape lies within 1 um of it;
in run 51's GDS the project's fill keep-out check finds no fill in the halo
or on the SRAMs and pads. No core strap crosses the monitor or its halo.

AVDD and AVSS each run on Metal2 and Metal3 together, straight from the analog
pad's core-side pin to the monitor's pin, 24.77 um wide and about 90 um long,
with Via2 arrays of 52 x 8 cuts at both ends. The project's analog-rail check
reads 1.04 mV of drop for supply and return together at 3 mA on run 51.

6.3 Replacing the placeholder
-----------------------------

The analog layout replaces the placeholder as a GDS cell named ``ts_monitor``
with its origin at the lower-left corner of the outline. It must keep the
outline and every pin shape of the LEF, with a label of the pin's name on the
layer's text purpose inside each shape, and must draw nothing outside the
outline. The GDS stage merges the cell by name, so the layout file is put in
place of the placeholder, the stage is run again, and ``make
check-monitor-views`` is run on the new layout. The LEF changes only if
pins move, in which case the floorplan, the rails and the halo's routing
window must follow.

In run 51 the monitor has no transistors drawn, so sign-off's LVS takes it as a
black box, as it takes the kit's SRAMs, I/O cells and bond pads. Its pins are
compared, and spacing and shorts to its metal are checked. Once the analog
layout is in, LVS needs the monitor's SPICE netlist, or an earlier run in which
DRC and LVS passed on that same GDS. Its Liberty stays provisional until the
monitor is characterised.

7. Test
=======

Scan test uses test_mode = 1 and scan_en = 1 with core_clk, rx_clk and
tx_ref_clk driven in phase at 25 MHz. The four chains run from scan_in[k] to
scan_out[k]. Chain 0 starts with the falling-edge transmit registers and
shows its pattern one cycle earlier than its length, as the chain report says.
The SRAMs are not covered by scan.

8. Spare cells
==============

The chip holds spare cells in clusters over the core, so that a late change
can be made in the metal layers alone (specification, section 12). Every spare
input is tied low through an sg13g2_tielo of its cluster and every output is
open. A spare flip-flop has its clock, reset and scan pins tied as well, so it
is held in reset, sits on no clock tree and on no scan chain, and the spares
switch nothing.

The spare list, views/spares/gfr_chip_spares.csv, is written from the final
database by ``make spare-list`` (scripts/spare_list.tcl) and says so in its
first line. ``make check-spare-list`` writes it again from the database and
compares, and fails if a spare input is not on a tie cell or a spare output is
connected. Its columns are given in the following table.

===========  ================================================================
Column       Contents
===========  ================================================================
instance     instance name, ``spare_cNN_TYPE_K`` for spare K of type TYPE in
             cluster NN
master       kit cell (sg13g2_sdfrbpq_1, nand2_1, nor2_1, inv_1, buf_1,
             a21oi_1, o21ai_1, mux2_1 or xor2_1)
cluster      ``spare_cNN``
x_um, y_um   lower left corner of the cell from the die origin, in um
orientation  placement orientation (R0, MX)
tie_net      the tie net that holds every input of the spare low
===========  ================================================================

A spare is taken into use by cutting its input branches from the tie net and
wiring its pins on Metal1 to Metal5. A spare flip-flop's clock is taken from
the core_clk leaf that ``make check-spare-clock`` names for its cluster
(build/spares/reports/spare_clock.rpt), and its reset from the core reset of
the unit that it serves. Any such change must be timed again at every mode and
corner, and a flip-flop that must be on a scan chain is stitched in by the same
change.

9. What was run
===============

The runs behind this document and their results are given in the following
table.

===============================  ===============================================
Run                              Result
===============================  ===============================================
Sign-off of release 2.2's        SIGNOFF OPEN: 24 checks pass, equiv, frozen
database, run 51, every check    and goals among them; open: rx_ready
                                 -0.045 ns at slow and the four ``tool:`` rows;
                                 setup +0.060 ns on core_clk and hold
                                 +0.052 ns at worst; no slew, capacitance,
                                 fanout or antenna miss
Sign-off of the chip's           SIGNOFF OPEN with the same open items, 23
database, run 51                 checks pass
Release run, run 51              ``--release`` of release 2.2 after run 51:
                                 SIGNOFF FAIL on the five items of the
                                 pending list, which a release does not let
                                 stand; 25 checks pass, the record check
                                 (18 of 18) among them
LVS, run 51                      passes, with the monitor as a black box
DRC, run 51                      591 rules and density: nothing counted;
                                 TM2.bR, which the deck does not report, no
                                 marker (flow/scripts/check_topmetal2_space.py)
Extra DRC rules                  not run on releases 2.0 to 2.2; on releases
                                 1.2 and 1.3 (runs 41 and 42) extra1, extra2,
                                 extra3 and extra5 were clean and extra0 and
                                 extra4 did not finish
Hand-off views, run 51           written from release 2.2's database by
                                 ``make spares-handoff`` and read back in
                                 OpenROAD, OpenSTA and KLayout with no
                                 mismatch; planted faults of the read-back
                                 caught; spare list equal to the committed one
Monitor views, run 51            pass, and their planted faults caught
IR drop, workload, run 51        0.74 % on VDD and 0.78 % on VSS at 60.8 mW
Analog rail, run 51              1.04 mV at 3 mA
Clock trees, run 51              core_clk registers 0.245 ns apart at slow and
                                 0.386 ns at fast (budget 0.40), SRAM lead
                                 0.682 ns (0.8); insertion 4.959 ns at slow
                                 (budget 5.0)
Spare clock reach, run 51        a core_clk leaf with room within 150 um for
                                 22 of 29 clusters, the nearest tree buffer
                                 with room named for the other 7
===============================  ===============================================

The following were not run:

* sign-off's power, ir and gatesim checks, which stop on the flattened netlist
  of the analog pads (the project's workload power and IR-drop check stand in),
* a measurement or estimate of the I/O supply current,
* Liberty of the shift mode and of the typical corner,
* any check of the analog monitor itself, whose layout does not exist yet.
