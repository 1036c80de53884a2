..
   ===========================================================================
   runs/eco1.rst
   Functional ECO 1 on release 1.1: trials 35a to 35c and runs 36 and 37
   ===========================================================================

=======================================
Functional ECO 1: runs 35 to 37
=======================================

1. Runs
=======

Functional ECO 1 (specification, section 11; interface specification,
section 10) is made by ``make eco1`` on release 1.1's final database. The
runs of this record are:

- Trials 35a, 35b and 35c: the ECO stage of c9f38d8 and its two successors,
  run in the working tree on run 32's final database (release 1.1), each
  judged by ``signoff run signoff/gfr_chip_eco1.toml`` in whole (35a) or in
  part (35b, 35c). Section 6 gives what each found.
- Run 36: ``make signoff`` from a clean checkout of c9f38d8 (05:57 UTC). It
  rebuilt release 1.1, whose own checks all passed, and the ECO's layout
  step stopped: KLayout could not tell the
  format of the output file from its name, ``final.gds.partial``. The fix is
  4e07e76. Run 36 was then ended (07:13 UTC), which killed its release
  sign-off run's DRC and LVS before they ended (that run reports them
  failed, unfinished; its other 22 checks had passed), and the ECO steps of 4e07e76 were run on its release
  database in the same checkout (section 6).
- Run 37: ``make signoff`` from a clean checkout of 4e07e76, the release 1.2
  run (07:14 UTC, empty HOME, the ECO's sign-off run with ``--record``),
  followed by ``signoff run signoff/gfr_chip_eco1.toml --release`` and the
  ECO's hand-off views in the same checkout.

Run 37 rebuilt release 1.1's final database identical to run 32's to the
byte, and its sign-off run gave **SIGNOFF OPEN**, 24 checks passed, with
rx_ready and the four ``tool:`` rows open, the record check passing against
run 32's figures. It then made the ECO (08:08 to 08:19 UTC, GDS included),
whose database was identical to the byte to the one that the ECO steps of
4e07e76 made in run 36's checkout. The ECO's sign-off run gave **SIGNOFF
OPEN**: 24 checks passed, and the open items were exactly the five rows of
signoff/pending under gfr_chip_eco1 (rx_ready -0.072 ns and the four
``tool:`` rows). All ten own checks passed on release 1.1's database and
all eleven on the ECO's. ``make signoff`` ended at 08:47 UTC and exits
non-zero because neither verdict is PASS; its last line reads "release 1.1:
own checks 0, sign-off 1; ECO 1: stages 0, own checks 0, sign-off 1".

``signoff run signoff/gfr_chip_eco1.toml --release`` in run 37's
checkout, after ``make signoff``, with its own output folder (08:55 to 09:24
UTC)::

    SIGNOFF FAIL gfr_chip_eco1 (not signed off): 25 passed; failed: gatesim, routing, power, ir, slack; not applicable: lock, rebuilt, levels, faults

A release lets no pending item stand, so the five open items failed here
with the same figures; the record check passed, 18 of 18 items, against the
ECO's figures that run 37's sign-off run wrote to runs/signoff.csv. The
lock check had nothing to compare in a clone outside the project's folder.

Rebuilt from a clean build folder in run 38 and again in run 40
(runs/spares.rst), with the GDS writer of 3a0b603, which writes no dates,
release 1.2's files have the following SHA-256 digests, equal in both runs.
Run 37 wrote its GDS with date records, and no digest of its own database
was kept.

==================  ================================================================
File                SHA-256
==================  ================================================================
eco1/final.odb      2a7126c05cf9fe00f6aebcccb0edc539a9cc594ec04f984493f31a8768aad0b2
eco1/final.gds      91b8b4136c6d997343a2c8a9321a990baa8260ae074309e111ff2c824c0fb61a
==================  ================================================================

2. The netlist change
=====================

flow/scripts/eco_patch.py compared the start database's netlist with the
synthesized netlist of the patched RTL (build/eco1/1_synth.v, the release's
ORFS synthesis on the patched copy). It found two registers added
(``u_core.u_sensor_if.temperature_outside`` and ``supply_outside``), one
removed (``u_core.u_sensor_if.alarm``) and one changed point (the D input of
``u_core.u_cfg_regs.alarm_flag``); every other register, latch, clock gate,
macro and output pad input had the same values in both netlists. Two
registers that synthesis named by number (``kind[1]`` and ``kind[2]`` of the
receive parser) were matched by their output nets.

The patch, as build/eco1/reports/eco1_patch.rpt lists it:

=====================  =====  ===========================================================
Change                 Count  Cells
=====================  =====  ===========================================================
Cells added            16     2 sg13g2_sdfrbpq_1 (the two channel bits, scan versions of
                              the synthesized sg13g2_dfrbpq_1), 5 sg13g2_nand2_1,
                              4 sg13g2_nand3_1, 2 sg13g2_nand2b_1, 2 sg13g2_inv_1,
                              1 sg13g2_nor2_1
Cells removed          2      the alarm register (sg13g2_sdfrbpq_1) and _40899_
                              (sg13g2_nand2b_1), the alarm flag's next-state gate that
                              read it
Cells resized          0
Pins reconnected       2      the alarm flag's D (the new next-state logic) and SCD (the
                              chain, from temperature_outside)
Start nets taken       11     uses of 8 nets, among them _00216_ (the old alarm
                              register's input, finish and outside, taken for outside
                              where only its product with finish is seen), _01389_,
                              _16057_, net4725, net4918 and net15697, and the reset nets
                              net5571 and net5567; _16037_ feeds one of the inverters
=====================  =====  ===========================================================

The new registers take the old alarm register's place in scan chain 1
(position 319), which grows from 1,057 to 1,058 registers
(build/eco1/scan_chains.txt), and clock leaves clknet_leaf_210 and
clknet_leaf_209 of core_clk, each under the fanout limit of 8. In routing,
one net (_16037_, which gained the inverter's load) broke the antenna
rule, and the router's second round added one diode; sign-off counts it
among the cells added.

3. Frozen figures and goals
===========================

The goals were set in signoff/gfr_chip_eco1.toml (852bab4) before the ECO
stage was written, from sensor_if synthesized alone (72 flip-flops and 273
cells before the change, 74 and 287 after). The figures are sign-off's
``frozen`` check of run 37 against release 1.1's final database:

=================  ======  ========================================================
Figure             Run 37  Goal and its reason
=================  ======  ========================================================
cells_added        16      at most 30: two scan flip-flops, their next-state and
                           alarm gates, and buffers and hold cells on the new nets
cells_removed      2       at most 6: the alarm register and the gates that only it
                           needs
cells_resized      0       none set
cells_moved        0       0: no start cell moves
nets_rerouted      47      at most 60
=================  ======  ========================================================

The antenna diode that the router added is a physical cell and not among
the cells added; no hold cell was needed, so no buffer was added. The nets
routed again are the 30 nets whose pins the patch changed, and those that
the antenna round's diode and the detailed router's repair of their
neighbours touched.

ports, pins, pin order and outline are unchanged, and no start cell moved;
the two removed cells are those under ``except``.

4. Changed paths
================

``make eco1-paths`` times the changed endpoints on release 1.1's database
and on the ECO's, each mode at each corner in a session of its own,
extracted as sign-off extracts (build/eco1/reports/eco1_paths.txt, run 37):

Worst slack over each endpoint group, in ns (before: the alarm register's
and the alarm flag's inputs on release 1.1's database; after: the two new
registers' and the alarm flag's on the ECO's):

=====  ======  =====  ===============  ===============
Mode   Corner  Check  Before           After
=====  ======  =====  ===============  ===============
func   slow    setup  +3.199           +0.266
func   slow    hold   +0.552           +0.990
func   fast    setup  +6.446           +5.323
func   fast    hold   +0.200           +0.344
shift  slow    setup  +37.758          +37.560
shift  slow    hold   +0.439           +0.582
shift  fast    setup  +38.419          +38.345
shift  fast    hold   +0.152           +0.182
=====  ======  =====  ===============  ===============

Setup at slow fell from +3.2 ns to +0.27 ns (temperature_outside's input;
supply_outside +0.435 ns, the alarm flag +0.350 ns). The worst new paths
start at the wait counter (``wait_count[1]``): two of the start nets that
the patch took (net4725 and _01389_, which feed the new nand2 that every new
path passes) are outputs of release 1.1's sequencer logic, which also reads
the counter, where the released alarm register took its data from the
comparison of the reading. The patch chooses among equal nets by distance
and fanout, not by arrival time. The slack is positive at every corner, and the chip's worst core_clk
setup slack (+0.142 ns, the tap array) is unchanged. Hold on the scan path
through the new registers rose from +0.152 to +0.182 ns at fast.

5. Timing, checks and layout of the ECO's database
==================================================

Sign-off's worst slack for each mode and corner on the ECO's database (run
37), on extracted parasitics with 5 % OCV, against release 1.1's (run 32):

=====  =======  ===========================  =====================
Mode   Corner   Setup WNS (ns)               Hold (ns), ECO / 1.1
=====  =======  ===========================  =====================
func   slow     -0.072 (rx_ready);           +0.114 / +0.113
                core_clk +0.142
func   typical  +0.130                       +0.160 / +0.159
func   fast     0 (scan lockup latch)        +0.083 / +0.083
shift  slow     0                            +0.184 / +0.182
shift  typical  0                            +0.177 / +0.176
shift  fast     0                            +0.083 / +0.083
=====  =======  ===========================  =====================

Setup is release 1.1's at every mode and corner. The other checks of the
ECO's sign-off run: equiv 6 of 6 (the ECO's netlist against the synthesized
patched RTL, every register's next state and every output in functional
mode), rtl 6 of 6, bench 17 of 17, coverage 100 % of lines and branches,
mutants 30 of 30 caught (the new logic's drawn mutant, the temperature bit's
``outside`` stuck at 1, caught by ``monitor_pairs``; control mutants 18 of
20, the two survivors in weight_store and line_slice as before), frozen 6 of
6, goals 6 of 6, electrical 19 of 19 (no slew, capacitance or fanout miss),
clocks 10 of 10, antenna, placement, grid, LVS 25 of 25, DRC 3 of 3 (front,
back, wells and density; the 1,020 Pad.fR markers inside the kit's black
boxes not counted; extra rules not run).

The project's own checks on the ECO's database (``make eco1-own-checks``,
run 37): the patch check's planted wrong gate caught; the four chains shift
(chain 1 1,058 registers long); control outputs known after reset;
utilization 56.0 %; clock budgets as release 1.1's (core_clk registers
0.338 ns apart at slow and 0.318 ns at fast, insertion 4.932 ns, SRAM lead
0.649 ns, monitor -0.138 / +0.317 ns, receive port registers 0.861 ns after
rx_clk at fast); analog rail 1.042 mV; IR drop 9.11 mV on VDD and 9.45 mV
on VSS at 60.0 mW; no signal above Metal5; no fill in the monitor's halo;
and the fill check: fill differs from release 1.1's on Metal1 to Metal5 (7,
614, 1,043, 1,148 and 663 polygons) and filler cells in 42 and 89 places,
all within 20 um of the drawn change, which spans (1268, 566) to (2293,
881) um; FEOL and top-metal fill are unchanged. Its planted faults were
caught.

41,881 placed standard cells (release 1.1: 41,866), 670,600 um2 of cells,
utilization 56.0 %, 2.913 m of wire (release 1.1: 2.910 m).

Hand-off views: in run 37's checkout, after the sign-off runs, ``make
eco1-handoff`` (08:55 to 08:57 UTC) wrote every view from the ECO's
database into build/eco1/handoff and read it back. Both Liberty models
passed their read-back; the netlist with each corner's SPEF and each mode's
SDC gave the ECO sign-off run's worst slacks to the picosecond (func slow
-0.072 / +0.114 ns, func fast 0 / +0.083 ns, shift slow 0 / +0.184 ns,
shift fast 0 / +0.083 ns); the GDS matched the LEF (4,504 x 1,858 um, 61
pins with 77 shapes, all drawn and labelled); every planted fault was
caught. The Liberty's port figures against sign-off's
(build/eco1/handoff/port_timing.txt) equal run 32's to the picosecond
(runs/release_1_1.rst, section 7): the receive pins' required time is
0.334 ns later at slow and rx_ready's latest output 0.524 ns earlier than
sign-off's, since the models carry no OCV derate and no driving cell.

6. Trials and what they found
=============================

Trial 35a (c9f38d8, on run 32's database). The ECO stage added 16 cells,
removed 2 and routed 28 nets with no violation. Sign-off: SIGNOFF FAIL, 24
checks passed, equiv, frozen (with the two removed cells under ``except``),
goals (16 added, 2 removed, 0 moved, 38 nets rerouted), DRC on the composed
fill, LVS and the mutants among them; ``electrical`` failed on fanout at
five driver pins: the patch had given both new registers the reset net
nearest to the change (place5570, 10 loads against 8) and the removed
register's clock leaf (clkbuf_leaf_209, 9), and a further load to three
logic nets that had 8 (_48486_, place4920 and place5514, 9 each). Every own
check passed on it (scan shift, reset simulation, clock budgets, IR drop
9.11 / 9.45 mV).

Before 35a, the first build of the stage had connected the new register's
scan input to a net that it created, because the database holds a bracket
in a net name escaped and the patch looked the name up plainly; the shift
session's hold check found the endpoint untimed. The patch now fails on
any name it does not find and creates only the nets that it lists as new.

The first layout of 35a was filled by the release's fill script alone,
and scripts/check_eco_fill.py found fill that differed farther than 10 um
from any drawn change on Metal2 to Metal5 (95, 20, 182 and 9 polygons): the
script fills each layer's free area as a whole, so that one change moves
tiles across the area around it.
flow/scripts/eco_fill.py now keeps release 1.1's tiles outside a window of
10 um around each layer's drawn change.

Trial 35b (fanout-aware patch, on the same database). The patch took start
nets only while they had room under the fanout limit, new registers joined
the nearest clock leaf and scan enable with room, and a full net's gate is
cloned. Sign-off's equiv failed: ``u_core.u_sensor_if.supply_outside``'s
next state differed from the synthesized netlist. The patch had taken
_22599_, a gate of the wait counter's logic, for a net whose values it
equalled on all 1,024 uniform random patterns but not in every state; the
patch's own check passed on its other 1,024 patterns too. The patterns are
now drawn in eight groups with a probability of a one from 2 % to 98 %, on
which the two nets differ in 115 patterns.

Trial 35c (1a427f0, on the same database). The patch took net4725 in place
of _22599_. Sign-off's equiv, electrical, frozen, antenna, placement,
clocks and slack (rx_ready alone) passed; the scan shift simulation and the
clock budget check passed (core_clk skew 0.338 ns at slow, insertion
4.932 ns).

Run 36's checkout, after the fix of 4e07e76 (07:14 to 07:56 UTC): ``make
eco1-gds``, ``eco1-own-checks`` and ``eco1-signoff-run`` on run 36's
release database, the same as run 32's. Every own check passed, and
sign-off failed only on its record check, since no run had yet written the
ECO's figures to runs/signoff.csv, with the five pending items open; run
37's ECO sign-off ran with ``--record``.

7. Not checked
==============

- The strict antenna deck of the flow notes and the kit's extra DRC rules
  were not run, as for release 1.1.
- Sign-off's gatesim, power and ir checks stop on the analog pad model
  (pending ``tool:`` rows under gfr_chip_eco1); the own reset and scan
  simulations and the IR drop check stand in.
- The patch's own check is random simulation; only sign-off's equiv proves
  the patched netlist equal to the synthesized patched RTL.
- The ECO flow was run on one start database, release 1.1's; it stops,
  rather than guesses, where a change needs more than one removed register's
  chain place or a tie cell.
