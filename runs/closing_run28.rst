..
   ===========================================================================
   runs/closing_run28.rst
   Run 28: the touch-up of the routed core_clk tree, a trial on run 27's
   database and make signoff from a clean checkout of c4ea278
   ===========================================================================

=====================================================
Run 28: a touch-up of the routed core_clk tree
=====================================================

1. The cause in run 27
======================

A walk of run 27's final database (extracted as sign-off extracts, slow,
with the 5 % OCV; script kept out of the repository, figures typed in here)
grouped the core_clk registers by their leaf buffer. The late groups (the
weight store's capture tree, corner-turn slice 7's capture tree and some
leaves of core_clk_core_regs) each sat behind a padding stage whose input
net was under 60 um; the early ones were two gated branches, corner-turn
slice 6's capture tree and the weight store's write tree, whose leaf
buffers also sit on short nets. Every register was also behind shared
padding near the trunks (three stages after the 1,027 um net at the end of
the core_clk trunk on core_clk_core_regs), which the second pass's balance
had left because it pads up to the latest routed branch.

2. The attempt
==============

c4ea278 adds a touch-up to the third and later repair passes
(flow/scripts/clock_balance.tcl, touch_up_trim and touch_up_pad; eco.tcl):

- the window of 0.28 ns that holds the most core_clk sinks is found, and
  moved down to end at 5.0 x 1.05 - 0.05 = 5.20 ns (the insertion budget at
  slow, with the session's late derate);
- padding stages come off the branches after the window, from the chain's
  end, as long as no sink below falls before it and the first stage taken
  has an input net under 150 um;
- chains go in front of branches before the window, only where the padded
  pin's net is under 150 um.

The SRAM clocks and the monitor are left out of the window.

3. Trials on run 27's second-pass database
==========================================

The third pass alone was run by hand on run 27's 15_eco_route.odb in a
folder outside the repository, and the own clock tree check run on a copy
of its routed result:

=======================================  ===============  ===============  ===============
Figure (own check, slow unless named)    Run 27 final     Trial A          Trial B (c4ea278)
=======================================  ===============  ===============  ===============
Window                                   --               densest, 0.28    ends at 5.20
Stages taken off / chains added          --               5 / 28 buffers   16 / none
Session spread (with OCV)                --               0.426 to 0.279   0.426 to 0.294
core_clk registers                       4.804 to 5.244   4.911 to 5.190   4.713 to 4.975
Skew (budget 0.40)                       0.440            0.279            0.262
Insertion (budget 5.0)                   5.244            5.190            4.975
Monitor from the register mean           -0.360           -0.356           -0.271
Skew at fast                             0.238            0.218            0.242
Verdict of the own check                 fail (slow)      fail (slow)      pass, both
=======================================  ===============  ===============  ===============

Both trials routed with no routing violation left and with no hold, slew or
capacitance miss in the pass's one-corner reports; setup missed only at
rx_ready (-0.075 ns), as in run 27.

4. Run 28
=========

``make signoff SIGNOFF="signoff run signoff/gfr_chip.toml --record"`` in a
clean clone of c4ea278 (empty build folder and HOME, the Makefile's thread
counts), 10:27 to 12:31 UTC on 24 December. The flow drew a different
routed database from run 27's (the first repair pass's trim took 66 stages
off where run 27's took 87).

Verdict: **SIGNOFF FAIL**, 22 checks passed; failed: routing and lvs; open:
slack (rx_ready), gatesim, power and ir. make signoff exited with status 2.

- routing: two shorts to VSS on Metal4 at y = 1,094.5 um, above the weight
  store's SRAM row, on net15459 (weight SRAM 0's A_DIN[26]) at x = 1,717.0
  um and on u_core.u_weight_store.read_data_1[53] at x = 2,923.2 um; the
  same shorts fail LVS (24 of 25 items). Neither net is a clock net, so the
  touch-up did not route them; which repair pass did, and why the router
  left the short, was not found in this session.
- routing top_layer: the ``tool:`` row, as before.
- Own clock tree check at slow: core_clk registers 4.740 to 5.002 ns, skew
  0.262 ns (budget 0.40, met); insertion 5.002 ns (budget 5.0, over by
  2 ps); weight SRAM 1 0.814 ns ahead of the earliest register (budget 0.8,
  over); monitor -0.138 ns from the register mean. At fast every budget is
  met (skew 0.206 ns, monitor +0.269 ns, receive port registers 0.879 ns
  after rx_clk).
- The third pass's touch-up in its session: 5.143 to 5.480 ns (spread
  0.337 ns), 36 stages taken off 32 late branches, 4.967 to 5.237 ns after
  (spread 0.270 ns), no chain added.
- Timing (sign-off): setup func slow +0.061 ns (corner-turn slice 1), typ
  +0.006 ns and fast 0 ns at scan_lockup_0_0 (time borrowing); rx_ready
  -0.075 ns; hold func +0.225 / +0.164 / +0.056 ns and shift +0.225 /
  +0.174 / +0.084 ns (slow / typ / fast). TNS 0 except rx_ready.
- Other own checks: scan shift and four-state reset on the final netlist
  pass; utilization 56.0 %; IR drop VDD 8.87 mV and VSS 8.87 mV at 59.3 mW;
  analog rail 1.042 mV; signal layers, fill keep-out, bonding list and
  monitor views pass. DRC: every deck passed (1,020 Pad.fR markers inside
  the kit's black boxes not counted).

The record file runs/signoff.csv was not replaced: it stays run 27's.

5. Open
=======

- The two Metal4 shorts to VSS above the weight store's SRAM row: find the
  pass that routed them (the repair route logs of 14 to 16_eco) and why the
  router's own check did not stop it.
- The SRAM lead: the touch-up moved the registers earlier and the weight
  SRAM 1 clock, excluded from the window, stayed; the lead rose to 0.814 ns.
  The SRAM pins need to move with the trunk-level trims, or the window must
  keep the lead within 0.8 ns.
- The insertion: 5.002 ns, the ceiling of 5.20 ns in the session left no
  margin after routing; a lower ceiling or more stages on short nets.
