..
   ===========================================================================
   runs/eco2.rst
   Functional ECO 2 on release 1.3: runs 43 to 45
   ===========================================================================

=======================================
Functional ECO 2: runs 43 to 45
=======================================

1. Runs
=======

Functional ECO 2 (specification, section 11) mends the transmit reset, the
window issue rate and the taps below eight, and is made by ``make eco2`` on
release 1.3's final database. The runs of this record are:

- Run 43: ``make spares-gds`` from a clean clone of 37fb49a into an empty
  build folder (01:12 to 02:58 UTC, 26 December, empty HOME). It rebuilt
  releases 1.1, 1.2 and 1.3 with the general ECO stage script
  (eco_functional.tcl of c5935d2), and every final database and GDS came out
  identical to the byte to run 40's (section 2).
- Run 44: the ECO stage, ``make eco2-gds`` from clean clones of main on run
  43's build folder, in six attempts (44a to 44f, section 6), each after a
  commit that section 6 names. 44f's database (05:15 to 05:56 UTC) is the
  ECO's; it does not meet timing.
- Run 45: ``make eco2-signoff-run`` and ``make eco2-own-checks`` from a
  clean clone of a5de630 on run 44f's database (from 05:57 UTC). Without
  ``--record``, because the database misses timing.
- CI: ``.ci/run`` of 22b3526 in a clean clone with an empty HOME, 21 of 21
  steps passed in 27 minutes, with the ECO's four bench steps among them.

2. Rebuild of releases 1.1 to 1.3
=================================

The ECO stage script was made general for a second ECO
(flow/scripts/eco_functional.tcl, c5935d2), and eco_patch.py gained options
that ECO 1 does not use. Run 43 rebuilt the three releases from an empty
build folder, and each file's SHA-256 equals run 40's:

=================  ================  ================
Release            final.odb         final.gds
=================  ================  ================
1.1 (chip)         bb97b5ed...       df4a40ee...
1.2 (eco1)         2a7126c0...       91b8b413...
1.3 (spares)       d1ea5c10...       b08b5757...
=================  ================  ================

The later changes of eco_patch.py were checked against ECO 1's inputs as
well: the script of e0f8c61 writes ECO 1's patch, register list and chain
report identical to the byte to run 43's, and make then reruns no ECO 1
layout step.

3. The patch
============

The patch of run 44e (build/eco2/reports/eco2_patch.rpt), computed by
flow/scripts/eco_patch.py on release 1.3's netlist with the spares kept
out:

=====================  =====  ===========================================================
Item                   Count  Contents
=====================  =====  ===========================================================
registers added        47     42 second header fields in framer, four window counts,
                              the parser's line_end
registers removed      3      window_control's busy and two of the parser's one-hot
                              state bits; the new registers take busy's chain place,
                              and the chains close over the other two
points changed         154    the inputs of registers, clock gates and macros whose
                              values differ, among them every reader of the parser's
                              renumbered state
cells added            1,010  the rebuilt cones, 47 scan flip-flops and buffers that
                              take two loads of a full register output
cells removed          772    the old cones and the three registers
points unequal after   0      on 4,096 other random patterns
the patch
=====================  =====  ===========================================================

Synthesis encodes the parser's state one-hot, and the two states that go
renumber the state register, so the patch rebuilds far more than the three
units' own change. With 1,024 patterns and start nets taken where they are
equal only where seen, the script's own check found 33 rebuilt points that
differed; with start nets taken only where values are equal, five; with
4,096 patterns as well, one, a counter bit whose carry term the random
values never set (a start inverter of bin_count[7] passed for the new
carry). Taking a start net only where its support (the registers, macros
and ports that it depends on) is the new net's too, with 4,096 patterns,
left none.

4. Sign-off and own checks of run 45
====================================

``signoff run signoff/gfr_chip_eco2.toml`` on run 44f's database (run 45,
from 05:57 UTC) gave the following results.

=============  ==========================================================
Check          Result
=============  ==========================================================
equiv          passed, 6 of 6: the final netlist equals ECO 2's
               synthesized RTL
frozen         passed, 4 of 4 (ports, pins, pin order, outline)
crossings      passed, 7 of 7, the transmit reset's three stages listed
slack          failed: setup -1.409 ns at slow (word_data[13] to the
               parser's kind register _59170_, three endpoints, 2.835 ns
               in all), hold -0.081 ns at fast and -0.007 ns at typical
               (word_length_m1[8] to word_length_m1[9]'s scan input);
               rx_ready -0.072 ns as before (pending)
electrical     failed: three slew pins at slow (eco2_cell_281/B1,
               3.25 ns against 2.51 ns) and five capacitance pins at slow
               (fanout17011/X, 397.5 fF against 300 fF), one at typical
               and fast
parasitics     failed: 124 of 42,942 loaded nets have no or partial
               parasitics at every corner (net5548, a reset net that the
               new registers joined, among them); not traced
clocks         failed: clock slew at typical up to 355.6 ps at 35 clock
               pins (limit 150 ps), word_present's among them: the new
               registers on the clock leaves that the patch gave them
passed         design, size, structure, antenna, placement, corners,
               bench (17 of 17), coverage, grid, constrained, sdc,
               exceptions, macros, rtl, mutants (2 of 2)
open           power, ir, gatesim and the routing check's top_layer, the
               ``tool:`` rows of signoff/pending, which still stop as
               before
drc, lvs       passed, 3 of 3 and 25 of 25; the kit's extra rules were
               not run
goals          failed, 5 of 6: cells added 1,133 (at most 1,400), removed
               772 (800), moved 6 (50), resized 8; nets routed again
               3,524, over the goal of 3,500
record         failed: no row for the level, run without ``--record``
=============  ==========================================================

The verdict was **SIGNOFF FAIL** (06:38 UTC): 20 passed; failed:
parasitics, slack, clocks, electrical, goals, record; open: gatesim,
routing, power, ir; not applicable: lock, rebuilt, levels, faults.

The own checks (``make eco2-own-checks``) passed 9 of 11: the patch
check's planted fault, scan shift through the four chains with the new
registers, the four-state reset simulation, utilization, the analog rail,
the IR drop on the workload, signal layers, the fill keep-out and the spare
list, which is unchanged. Two failed:

- The clock tree check at slow: core_clk's registers are 0.845 ns apart
  and the insertion is 5.488 ns (budgets 0.40 and 5.0 ns); at fast the
  trees are within budget (0.361 ns, 2.343 ns). The new registers joined
  the nearest clock leaves with room, far from some of them.
- The fill check: filler cells differ from release 1.3's farther than
  20 um from the drawn change, where the repair sessions sized start cells
  away from it.

5. Not checked
==============

The ECO's database is not signed off, and its own checks were not repeated
after run 45. The kit's extra DRC rules were not run on it. No hand-off
views were written for it. The record check was not run, because run 45 ran
without ``--record`` on a database that misses timing.

6. Attempts of run 44 and what they found
=========================================

Each attempt ran ``make eco2-gds`` from a clean clone of the commit named,
on run 43's build folder. A first start at d0b576e was stopped within a
minute: a dry run (``make -n``) had run the release's final step, whose
recipe calls make, and so rewritten the date of release 1.1's final.odb
(its content stayed bb97b5ed...), and ECO 1's patch step had begun again.
The dates of that file and of ECO 1's patch outputs were set back, and
run 43's three releases were checked against their digests again.

- 44a (d0b576e): eco_patch.py stopped: 47 added registers need the chain
  place of one removed register, and three were removed. The RTL of
  d0b576e drops the parser's two states after a line. An RTL that kept
  them as aliases of IDLE was tried and given up, because synthesis then
  made the state register enable flip-flops under new names and the patch
  would have replaced every state bit. eco_patch.py gained
  ``--chain-place`` and closing the chains over further removed registers,
  the rebuilding of kept points that still read a removed register, a
  buffer for a full register output, fresh names for added registers whose
  output name is a start net's, and ``--exact``, ``--same-support`` and
  ``--patterns`` (section 3), 22b3526.
- 44b (22b3526): the patch routed clean, but its reports read setup
  -5.40 ns at slow (63 endpoints), hold -0.200 ns (12) and 196 slew pins.
  The patch keeps synthesis's unbuffered nets (a new net drove over 40 loads
  with a 4.2 ns slew) and has no repair of its own. The patch session got a
  repair of the new logic with every start cell and net dont_touch
  (b7bf018).
- 44c (b7bf018, 623bee9 and 5a857f4): repair_design stopped on EST-0104 until
  the parasitics were loaded afresh, and then on RSZ-3006, because the
  resizer cannot buffer a net before a dont_touch load; buffering was then
  kept to new nets (start nets dont_touch) and setup to sizing of new cells
  (start cells dont_touch too).
- 44d (2c29895): routed, setup -4.69 ns at slow (21 endpoints), hold
  -0.177 ns (9) and 23 slew pins. The worst path runs from the receive
  link's word register through a start nor3_1 (_51807_) whose net the patch
  took to a new gate far away: 0.29 pF and a 5.5 ns slew, which the held
  start nets could not repair. The hold misses were scan inputs of start
  registers whose chain neighbours the patch had moved. The window
  sequencer's bin counter missed by 1.36 ns through the new window start
  logic.
- 44e (ad4a4fb): the patch session repairs slew, capacitance and setup as
  the release's first repair pass does, without its clock balancing, so
  start cells may be sized and start nets buffered, and a repair session on
  the routed and extracted database sizes for setup, repairs slew and
  capacitance and adds hold cells at every endpoint before a second
  routing. Before routing the repair left -0.149 ns (window_control's bin
  counter); routed, setup read -4.69 ns again before the routed repair and
  -1.77 ns after it (6 endpoints), hold -0.082 ns at fast (one endpoint)
  and six slew pins. The routed repair session read -0.072 ns (rx_ready
  alone) after its sizing, and the routed result did not keep it: long new
  nets on _1 drivers (0.23 to 0.27 pF, slews near 3 ns) remained, because
  repair_design judges a net by its placement estimate.
- 44f (a5de630): a second routed repair round on 44e's result. Its session
  again read -0.072 ns after sizing three cells; routed (three antenna
  rounds, 31 minutes), setup reads -1.41 ns at slow on four endpoints,
  hold -0.081 ns at fast on one, and three slew pins. This is the ECO's
  database, on which run 45 ran (section 4).
