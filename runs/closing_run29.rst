..
   ===========================================================================
   runs/closing_run29.rst
   Runs 29 and 30: the cause of run 28's shorts, Metal5 bands along the SRAM
   edges, the SRAM lead and the window search in the touch-up, and make
   signoff from clean checkouts of 6f01c13 and 9657e1a
   ===========================================================================

==========================================================================
Runs 29 and 30: Metal5 bands along the SRAM edges and a guarded touch-up
==========================================================================

1. The cause of run 28's shorts
===============================

Run 28's record said that the repair's routing logs showed no violation.
That was wrong: the flow's own detailed routing of run 28 (13_route) ended
with 4 markers after its 64 iterations, two shorts to VSS on Metal4 at
y = 1,094.4 to 1,098.5 um, on net15459 (weight SRAM 0's A_DIN[26]) and on
u_core.u_weight_store.read_data_1[53] (weight SRAM 1's A_DOUT[53]), and
each routing round of the three repair passes ended with 4 to 12 markers,
shorts of the same two nets to SRAM supply columns. The flow printed the
counts (``FIGURE route round``) and went on, because the repair loops on
antenna nets only, and the final database kept two of the shorts. Run 24's detailed routing had ended with
4 markers too; run 27's with none.

Both nets join a pin on the north edge of a weight store SRAM, which is
placed MX, so that its pins face north. The router's path ran east on
Metal5 at y = 1,094.52 um, 4 um inside the SRAM, and dropped a Metal5 to
Metal4 via onto the SRAM's VSS! pin column (Metal4, 2.81 um wide, the
whole height of the SRAM) to come up on Metal4 to the pin. Read from the
SRAM's LEF in the final database:

- Metal3 is one obstruction over the whole SRAM;
- Metal4 is covered from edge to edge by VDD!, VDDARRAY! and VSS! columns
  and obstructions between them, with gaps of 0.26 um (a Metal4 wire needs
  0.62 um);
- Metal5 is free, apart from the SRAM grid's 4 um stripes every 20 um.

So a Metal5 wire over an SRAM can only leave it sideways. The global
router's cells are 7.2 um high, and the cell row from y = 1,094.4 to
1,101.6 um straddles the SRAMs' north edge at 1,098.54 um: it has Metal4
room in its 3 um above the edge, and its guide let the detailed router take
the one Metal5 track left inside the SRAM below the edge stripe (1,095.2 to
1,099.2 um) and turn down there. No legal via exists at that point, and the
router did not find another path within its guides in 64 iterations.

2. The changes
==============

- 2e88928 (flow/scripts/pdn.tcl): Metal5 is blocked for one routing cell
  (7.2 um) inside the north and south edge of each SRAM, between the SRAM
  grid's stripes, after the grid is built: 22 obstructions on the eleven
  SRAMs. Both routers then see no Metal5 track inside an SRAM in a cell that
  straddles its edge. The global router's Metal5 resource fell by 214 of
  1,132,256 (0.02 %).
- 6f01c13 (flow/scripts/clock_balance.tcl, eco.tcl): the touch-up of the
  third repair pass keeps the SRAM clocks within their lead. A trim above
  an SRAM must leave its clock no more than 0.79 ns (0.8 x 1.05 - 0.05,
  derated) before the earliest register, as the plan predicts it from the
  arrivals and the stage delays taken; the floor starts at the window's
  start less 0.79 ns and rises until the plan meets it. The window is
  0.32 ns wide (skew budget 0.40) and ends at 5.0 x 1.05 - 0.10 = 5.15 ns.

3. Trials
=========

Trial of the Metal5 bands: the flow from the power grid to detailed
routing (``make chip-route``) in a clone of 2e88928, starting from run
28's floorplan and macro placement (the stages before the grid have the
same inputs), 15:14 to 15:47 UTC on 24 December. The detailed routing ended
with 0 markers (13_route; run 28: 4). Global routing had no overflow.

Trial of the guarded touch-up: the third repair pass alone, on run 28's
15_eco_route.odb, with the scripts of 6f01c13, then the own clock tree
check on a copy of its routed database:

=======================================  ===============  ===============
Figure (own check, slow unless named)    Run 28 final     Trial (6f01c13)
=======================================  ===============  ===============
Session, before                          5.143 to 5.480   5.143 to 5.480
Window                                   4.920 to 5.200   4.830 to 5.150
Stages taken off / branches              36 / 32          64 / 53
Session, after                           4.967 to 5.237   4.881 to 5.228
core_clk registers                       4.740 to 5.002   4.663 to 4.982
Skew (budget 0.40)                       0.262            0.319
Insertion (budget 5.0)                   5.002            4.982
SRAM lead (budget 0.8)                   0.814            0.617
Monitor from the register mean           -0.138           -0.217
Skew at fast                             0.206            0.246
Verdict of the own check                 fail (slow)      pass, both
=======================================  ===============  ===============

The trial's routing rounds again reported 4 markers, since run 28's
database still held the two shorts, which this pass did not reroute. Its
one-corner reports: no hold, slew or capacitance miss; setup missed only at
rx_ready (-0.075 ns). A first version, whose floor was the later of the
earliest register before the touch-up and the window's middle less
0.79 ns, took 120 stages and left the session's spread at 0.503 ns; it was
not routed.

In the trial, the latest register (u_core.u_tap_array.operand_q[1][30])
stays at 5.228 ns in the session because the padding on its trunk
(clkpad_corea1, 0.333 ns, above 3,593 registers down to 5.237 ns) cannot
come off without taking the earliest registers below it out of the window.

4. Run 29
=========

``make signoff SIGNOFF="signoff run signoff/gfr_chip.toml --record"`` in a
clean clone of 6f01c13 (empty build folder and HOME, the Makefile's thread
counts), 16:00 to 17:44 UTC on 24 December.

Verdict: **SIGNOFF OPEN**, 23 checks passed; open: slack (rx_ready), and the
``tool:`` rows gatesim, power, ir and routing top_layer. make signoff exited
with status 2, because the verdict is not PASS and the own clock tree check
failed.

- routing: no short, no spacing marker. The flow's detailed routing ended
  with 0 markers, and every routing round of the three repair passes with 0.
  LVS passed, 25 of 25 items.
- Own clock tree check: failed at both corners (below).
- Timing (sign-off): setup func slow +0.061 ns (tap array, operand_q to
  product_q), typical +0.133 ns and fast 0 ns at scan_lockup_0_0 (time
  borrowing); rx_ready -0.075 ns at slow; shift 0 ns at every corner (the
  same latch). TNS 0 except rx_ready. Hold func +0.316 / +0.178 / +0.082 ns
  and shift +0.316 / +0.178 / +0.082 ns (slow / typical / fast). No slew,
  capacitance or antenna miss.
- Other own checks: scan shift and four-state reset on the final netlist
  pass; utilization 56.1 %; IR drop VDD 8.94 mV and VSS 8.92 mV at 59.4 mW;
  analog rail 1.042 mV; signal layers, fill keep-out, bonding list and
  monitor views pass. DRC: every deck passed (1,020 Pad.fR markers inside
  the kit's black boxes not counted; the kit's extra rules not run).
- 41,986 standard cells (fill and decap excluded), 672,469 um2 of them.

4.1 The clock trees
-------------------

This draw's core_clk tree came out later than run 28's at every pass: the
first pass's trim found 4.418 to 6.014 ns (derated) and took 72 stages off,
the second 5.490 to 6.437 ns and took 288, and the third pass's touch-up
started from 5.522 to 5.889 ns (run 28: 5.143 to 5.480 ns). Its window,
moved down to 4.830 to 5.150 ns, held no register; the plan took 181 stages
off 108 branches, and the session read 4.973 to 5.586 ns after it. The
branches that stayed late are those whose padding follows a net over
150 um, which the touch-up does not edit: the latest register,
u_core.u_weight_store.write_data[69], is on the weight store's gated write
tree behind three padding stages (0.270, 0.144 and 0.178 ns), each at the
end of a net of 488, 264 and 540 um.

Own clock tree check on the final database:

=======================================  ===============  ===============
Figure                                   Slow             Fast
=======================================  ===============  ===============
core_clk registers (ns)                  4.752 to 5.319   2.052 to 2.549
Skew (budget 0.40)                       0.567, missed    0.497, missed
Insertion (budget 5.0)                   5.319, missed    2.549
SRAM lead (budget 0.8)                   0.456            0.025
Monitor from the register mean           -0.405           +0.117
rx_clk register skew (budget 0.50)       0.149            0.063
Receive port registers after rx_clk      --               0.885 (budget 1.1)
tx_ref_clk register skew (budget 0.50)   0.156            0.063
=======================================  ===============  ===============

5. Trial of 9657e1a on run 29's database
========================================

9657e1a plans the touch-up's windows from the ceiling upwards in steps of
0.02 ns, predicts each plan's earliest and latest register, and takes the
first window whose predicted spread stays within the goal and 0.03 ns, else
the narrowest. The third pass alone on run 29's 15_eco_route.odb, then the
own check on a copy of its routed database:

- the session planned 20 windows; the predicted latest register stayed at
  5.586 ns in every one, and the window 5.210 to 5.530 ns was the first
  within 0.35 ns (predicted 5.269 to 5.586 ns); 25 stages came off 19
  branches, and the session read 5.289 to 5.586 ns after it;
- own check at slow: registers 5.041 to 5.319 ns, skew 0.278 ns (met),
  insertion 5.319 ns (missed), SRAM lead 0.744 ns (met), monitor -0.348 ns
  from the register mean; at fast every budget met, skew 0.375 ns, monitor
  +0.144 ns;
- the pass routed with no marker and its one-corner reports show no hold,
  slew or capacitance miss; setup missed only at rx_ready (-0.075 ns).

On such a draw the touch-up can keep the skew but not bring the insertion
down: the latest branch's padding sits behind long nets.

A second trial on the same database let the trims take a stage at the end
of a net up to 600 um (the setting of c456a60; the pads
still only on nets under 150 um). The window 4.830 to 5.150 ns, the
ceiling, was then the first within 0.35 ns (predicted spread 0.333 ns); 128
stages came off 71 branches, 7 branches were padded with 8 buffers, and the
session read 4.839 to 5.168 ns. The long nets that lost a stage were routed
again in the pass (no marker). Own check on the routed copy:

=======================================  ===============  ===============  ===============
Figure (own check, slow unless named)    Run 29 final     Trial, 150 um    Trial, 600 um
=======================================  ===============  ===============  ===============
core_clk registers                       4.752 to 5.319   5.041 to 5.319   4.683 to 5.023
Skew (budget 0.40)                       0.567            0.278            0.340
Insertion (budget 5.0)                   5.319            5.319            5.023
SRAM lead (budget 0.8)                   0.456            0.744            0.676
Monitor from the register mean           -0.405           -0.348           -0.334
Skew at fast                             0.497            0.375            0.383
Verdict of the own check                 fail, both       fail (slow)      fail (slow)
=======================================  ===============  ===============  ===============

The routed insertion came out 0.10 ns later than the session's prediction
(5.168 / 1.05 = 4.922 ns), where the 150 um trial's did not move
(5.586 / 1.05 = 5.320 ns), so the nets routed again after a trim are that
much slower than the extraction that the plan used. The pass's one-corner
reports again showed setup missed only at rx_ready.

6. Run 30
=========

``make signoff SIGNOFF="signoff run signoff/gfr_chip.toml --record"`` in a
clean clone of 9657e1a (empty build folder and HOME, the Makefile's thread
counts), 17:30 to 19:15 UTC on 24 December, partly beside the trials of
section 5 and run 29's hand-off. It wrote runs/signoff.csv.

Verdict: **SIGNOFF OPEN**, 23 checks passed; open: slack (rx_ready
-0.075 ns) and the ``tool:`` rows gatesim, power, ir and routing top_layer.
Every one of the project's own checks passed (10 of 10 steps); make signoff
exited with status 2 because the verdict is not PASS.

- routing: no marker in the flow's detailed routing nor in any repair
  round; LVS passed, 25 of 25 items; DRC: every deck passed (1,020 Pad.fR
  markers inside the kit's black boxes not counted; extra rules not run).
- Timing (sign-off): setup func slow +0.070 ns (tap array, weights to
  product_q), typical +0.094 ns and fast 0 ns at scan_lockup_0_0 (time
  borrowing); rx_ready -0.075 ns at slow; shift 0 ns at every corner (the
  same latch). TNS 0 except rx_ready. Hold func +0.223 / +0.172 / +0.089 ns
  and shift the same (slow / typical / fast). No slew, capacitance or
  antenna miss.
- The clock trees: this draw came out early. The repair passes' trims found
  4.371 to 5.799 ns and 5.680 to 6.288 ns (derated) and took 70 and 293
  stages off; the touch-up started from 4.833 to 5.251 ns, planned one
  window, 4.830 to 5.150 ns (3,420 registers inside, predicted 4.833 to
  5.147 ns), took 9 stages off 9 branches, and read 4.833 to 5.147 ns.
- Other own checks: scan shift and four-state reset on the final netlist
  pass; utilization 56.1 %; IR drop VDD 8.91 mV and VSS 9.39 mV at 59.5 mW;
  analog rail 1.042 mV; signal layers, fill keep-out, bonding list and
  monitor views pass.
- 42,131 standard cells (fill and decap excluded), 673,462 um2 of them.

Own clock tree check on the final database, every budget met:

=======================================  ===============  ===============
Figure                                   Slow             Fast
=======================================  ===============  ===============
core_clk registers (ns)                  4.603 to 4.902   1.980 to 2.217
Skew (budget 0.40)                       0.299            0.238
Insertion (budget 5.0)                   4.902            2.217
SRAM lead (budget 0.8)                   0.755            0.276
Monitor from the register mean (0.40)    -0.236           +0.275
rx_clk register skew (budget 0.50)       0.139            0.071
Receive port registers                   -0.082 to        -0.045 to
                                         +0.019 from the  -0.001; 0.880
                                         mean             after rx_clk
                                                          (budget 1.1)
tx_ref_clk register skew (budget 0.50)   0.157            0.063
tx_clk at its pin after tx_ref_clk       9.282            3.912
=======================================  ===============  ===============

Runs 29 and 30 are two draws of the same flow before the touch-up (the
commits differ only in it): the tree left the second pass 0.3 ns later in
run 29 than in run 30, and only the early draw met the insertion budget.

7. The next commit: long trims as a fallback
============================================

After run 30, the touch-up keeps trims at nets under 150 um, and only where
no window at the ceiling then keeps the spread does it plan again with
trims at nets up to 600 um, taking that window if it ends lower (c456a60
had made 600 um the only limit; the commit after it makes it the
fallback). On run 30's database the first search succeeds at the ceiling,
so the fallback does not run; on run 29's it plans the second trial's
window. A session of the third pass's functional phase alone on run 29's
second-pass database (stopped after the touch-up) showed the choice: the 20
windows with trims under 150 um as in section 5, none at the ceiling within
0.35 ns, then the ceiling's window with trims under 600 um (71 chains,
predicted 4.870 to 5.203 ns), the same plan as the 600 um trial: 128 stages
off 71 branches, 8 buffers on 7 branches, 4.839 to 5.168 ns after it. No
closing run has used the fallback.

8. Hand-off views of run 30
===========================

In run 30's clone, after the run, ``make handoff handoff-check
handoff-compare`` and ``make handoff-check-faults`` (19:15 to 19:19 UTC)
wrote every view from run 30's final database and read it back: both
Liberty models in OpenROAD (VIEW READ-BACK PASSED at slow and at fast, each
written in a session of one corner); the netlist with each corner's SPEF
and each mode's SDC in OpenSTA, which gave sign-off's worst setup and hold
slacks to the picosecond in both modes at slow and fast (func slow
-0.075 / +0.223 ns, func fast 0 / +0.089 ns, shift slow 0 / +0.223 ns,
shift fast 0 / +0.089 ns); and the GDS in KLayout against the LEF (4,504 x
1,858 um, 61 pins with 77 shapes, all drawn and labelled). Every planted
fault of the read-back was caught. The Liberty's port figures against
sign-off's (build/handoff/port_timing.txt):

==========================  ===========  ======  =======  ========  ==========
Ports                       Figure       Corner  Liberty  Sign-off  Difference
==========================  ===========  ======  =======  ========  ==========
rx_data, rx_valid, rx_sol   required     slow    9.368    9.035     +0.333
rx_data, rx_valid, rx_sol   required     fast    9.797    9.631     +0.166
rx_data, rx_valid, rx_sol   hold         slow    0.291    0.527     -0.236
rx_data, rx_valid, rx_sol   hold         fast    0.128    0.223     -0.095
rx_ready                    latest       slow    4.250    4.775     -0.525
rx_ready                    latest       fast    1.876    2.093     -0.217
rx_ready                    earliest     slow    4.085    4.106     -0.021
rx_ready                    earliest     fast    1.540    1.549     -0.009
==========================  ===========  ======  =======  ========  ==========

The models carry no OCV derate and no driving cell, as before
(doc/integration.rst, section 2). The same targets on run 29's final
database (17:54 to 17:56 UTC) passed too, with sign-off's slacks read back
to the picosecond.

9. Open
=======

- rx_ready -0.075 ns at slow (three attempts in runs/rx_ready.rst).
- The four ``tool:`` rows.
- The insertion on a late draw: run 29's tree left the second pass at
  5.522 to 5.889 ns (derated); with trims at nets up to 600 um the third
  pass reached 5.023 ns against 5.0 in a trial. The padding that the first
  two passes put behind long nets is the cause.
- The flow goes on when its detailed routing leaves markers; only
  sign-off's routing check stops such a run.
- The placement and routing before the repair are not repeatable from run
  to run, so each closing run is one draw.
