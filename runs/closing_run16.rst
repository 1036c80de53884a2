..
   ===========================================================================
   runs/closing_run16.rst
   Run 16: make signoff from a clean checkout of 5f89c8f, and trial runs
   15, 17 and 18 of the repair after routing
   ===========================================================================

=========================================
Run 16: the closing run of commit 5f89c8f
=========================================

1. How it was run
=================

``make signoff SIGNOFF="signoff run signoff/gfr_chip.toml --record"`` in a
clean clone of commit 5f89c8f, with an empty build folder and its own HOME,
in one piece from synthesis through the GDS, the whole sign-off run and the
project's own checks, at the thread counts that the Makefile pins (4 for the
stages, 8 for detailed routing and the repair's routing, ``signoff -j 4``),
from 16:29 UTC to 19:49 UTC.

Its flow differs from run 14's (d903b0b) only in the repair after routing
(flow/eco.mk, flow/scripts/eco.tcl, flow/scripts/clock_balance.tcl):

- An SRAM whose read has under 0.4 ns of setup slack, after the trees are
  balanced again on extracted parasitics, gets an earlier clock: the branch
  that clocks only that SRAM is hung on an earlier tree net within 300 um
  (specification, sections 5.4 and 7.6). In run 16 the weight SRAM 1's read
  read -0.398 ns with its inputs at +3.173 ns, and its branch (four
  sg13g2_buf_2 of padding) moved to clknet_3_6_0_core_clk_core_regs, 0.812 ns
  earlier.
- The repair runs in two passes; the second repairs, on the routed and
  extracted result of the first, what the first pass's new wires miss.
- The extracted slew and capacitance repair finds the pins of the timer's
  report by the timer's own lookup. Before, get_pins and findNet found no
  name with a bracket in it, and most violating nets were left alone.

2. Verdict
==========

SIGNOFF FAIL, on one item that is not on the pending list: hold in the shift
mode at slow, -0.157 ns from scan_in[3] into chain 3's first register. Every
other item that failed is on the pending list: setup at slow, rx_ready, the
electrical limits and the ``tool:`` rows (routing, gatesim, power, ir). 22
checks passed, DRC and LVS among them. lock, frozen, rebuilt, levels and
faults had nothing to judge in the clone, and ``--record`` wrote 16 figures
to runs/signoff.csv, which is committed as written. ``make signoff`` ended
with exit status 2, since sign-off and the own clock tree check failed.

The pending list now carries run 16's figures and a row for the shift hold
miss, and the three-pass repair and the scan input margin of sections 4.2
and 4.3 are in the flow; neither has been through a closing run.

3. Figures
==========

Sign-off (build/signoff/gfr_chip of the clone):

=================================  ===================  ====================
Figure                             Run 14               Run 16
=================================  ===================  ====================
Setup, func, slow                  -0.308 ns, 16 endp.  -0.117 ns, 2 endp.
TNS, func, slow                    -2.25 ns             -0.143 ns
Setup, func, typical / fast        +0.937 / +0.556 ns   +0.949 / +0.568 ns
Setup, shift, slow / typ / fast    +1.289 / +0.222 /    +1.271 / +0.245 /
                                                        0 ns
                                   0 ns
Hold, func, slow / typ / fast      +0.266 / +0.123 /    +0.220 / +0.163 /
                                   +0.044 ns            +0.046 ns
Hold, shift, slow / typ / fast     +0.266 / +0.123 /    -0.157 / +0.182 /
                                   +0.044 ns            +0.046 ns
rx_ready, output setup             -0.071 ns            -0.071 ns
Slew pins, slow / typical / fast   14 / 8 / 8           0 / 0 / 0
Capacitance pins, slow / typical   18 / 3               2 / 0
Antenna nets                       0                    0
DRC, main decks                    nothing counted      nothing counted
LVS                                25 of 25             25 of 25
Placed standard cells              42,558               43,174
Cell area                          685,223 um2          693,342 um2
=================================  ===================  ====================

The setup misses run from the weight register weights[45] into the tap
array products product_i[0][69] and [71]. The shift hold miss runs from
scan_in[3] into chain 3's first register, result[3]: the tester drives
scan_in 6 ns after the shift edge, the tree reaches the register 8.27 ns
after it at slow, and the path's delay cells drive a route from the pad
whose delay came out under the repair's estimate.

Own checks of the same ``make signoff``:

=================================  ==============================================
Check                              Run 16
=================================  ==============================================
Scan shift, final netlist          pass, all four chains
Reset, four-state, final netlist   pass
Utilization                        56.5 % (51.7 % at synthesis, limit 70 %)
Clock tree, slow                   fail: core_clk registers 7.388 to 8.461 ns,
                                   skew 1.073 ns (budget 0.40), insertion
                                   8.461 ns (budget 5.0); SRAM 1 0.494 ns ahead
                                   of the earliest register (budget 0.8);
                                   rx_clk 0.270 ns, tx_ref_clk 0.292 ns
Clock tree, fast                   fail: core_clk skew 0.653 ns; monitor
                                   +0.354 ns from the register mean; receive
                                   port registers latest 1.151 ns (budget 1.1)
Analog rail                        pass, 1.042 mV at 3 mA
IR drop, typical, workload         pass, VDD 9.29 mV, VSS 9.46 mV at 62.8 mW
Signal layers                      pass
Fill keep-out                      pass
Bonding list                       pass
Monitor views                      pass
=================================  ==============================================

The clock tree check's new planted fault, sram_on_root (one SRAM clocked
from the pad's net), was run once by hand on run 14's database at slow and
caught: "core_clk SRAM clock 6.777 ns ahead of the earliest register, over
0.8 ns". ``make check-clock-tree-faults`` with it was not run.

The repair's own figures, per pass:

==========================  =============  ==============  ==============
Figure (repair's reports)   Pass 1         Pass 2          Sign-off
==========================  =============  ==============  ==============
Nets routed again           1,559          682             --
Antenna rounds (nets)       68, 7, 1, 0    16, 0           0 nets
Setup, func, slow           -0.078 ns      -0.117 ns       -0.117 ns
Hold, func, fast            -0.265 ns,     met             met
                            121 endp.
Hold, shift, slow           met            -0.157 ns       -0.157 ns
Slew / cap. pins, slow      8 / 5          0 / 2           0 / 2
==========================  =============  ==============  ==============

The first pass's 121 hold misses at fast were on the weight store's write
data registers. The second pass's hold repair took them out (26 delay
cells), and its other repairs changed 319 cells.

The core_clk spread at slow grew from run 14's 0.465 ns to 1.073 ns, and
the insertion from 7.70 to 8.46 ns, while sign-off's clocks check still
passes. The repair's balance had left the registers 0.291 ns apart on its
own extraction (202 buffers, against 97 on run 14's routed database in
trial run 15, so run 16's routed database is not run 14's). What moved
them later afterwards was not analysed in this run; the SRAM branch's move
onto a level-3 tree net, which adds a wire of up to 300 um to a net that
clocks a large part of the tree, and the hold and electrical buffers of the
second pass are the first candidates.

4. Trial runs on routed databases
=================================

4.1 Trial run 15
----------------

Trial run 15 is the repair after routing of 5f89c8f's first form, run by
make (``CHIP_DIR=build/try/run15``) on run 14's routed database, and timed
by ``signoff run --only slack,electrical,clocks -j 3`` with its own output
folder, 15:21 to 16:55 UTC. It had the SRAM clock lead and the second pass,
but not yet the electrical repair's pin lookup.

- The trees were balanced as before (97 buffers on core_clk). The weight
  SRAM 1's read then had -0.328 ns on the repair's own extraction and its
  inputs +3.344 ns; its branch moved to a tree net 0.724 ns earlier. No
  other SRAM read was under 0.4 ns.
- The first pass routed 1,142 nets again and needed four antenna rounds (64,
  5, 1 and 0 nets, 44 minutes). Its own report read -0.189 ns of setup at
  slow (tap array products and sums), -0.013 ns of hold at slow on an SRAM
  input, and 16 slew and 16 capacitance pins.
- The second pass routed 176 nets again in three antenna rounds (5, 1 and 0
  nets, 27 minutes).

==================================  ===================  ====================
Figure (sign-off)                   Run 14               Trial run 15
==================================  ===================  ====================
Setup, func, slow (core_clk)        -0.308 ns, 16 endp.  +0.062 ns
rx_ready, output setup              -0.071 ns            -0.071 ns
Setup, func, typical / fast         +0.937 / +0.556 ns   +0.937 / +0.544 ns
Hold, func, slow / typical / fast   +0.266 / +0.123 /    +0.232 / +0.167 /
                                    +0.044 ns            +0.096 ns
Setup, shift, slow / typ / fast     +1.289 / +0.222 /    +1.260 / +0.204 /
                                    0 ns                 0 ns
Slew pins, slow / typical / fast    14 / 8 / 8           14 / 8 / 8
Capacitance pins, slow / typical    18 / 3               13 / 2
Clocks check                        pass                 pass
==================================  ===================  ====================

The electrical residue was the repair's own defect: it looked each
violating pin up by its report name with get_pins and findNet, which find
no name with a bracket in it (the second pass found 2 of 19 nets, the first
9). With the timer's own lookup, the buffer at the driver's pin (an SRAM's
origin lies far from its pins, and a buffer there read 160 fF on A_DOUT)
and a route that a first-pass buffer still drives split at its loads'
centre, the second pass's session on trial run 15's database buffered 19
nets and its report read no slew or capacitance pin (func session alone,
not routed, build/try/t2). Those changes are in 5f89c8f, which run 16 ran.

4.2 Trial run 17: a third pass
------------------------------

Trial run 17 is one more pass of the same repair (the pass of flow/eco.mk,
``ECO_PASS=3``, threads 4) on run 16's final database, 18:56 to 19:31 UTC,
timed by ``signoff run --only slack,electrical -j 3``. It routed 36 nets
again in two antenna rounds (1 and 0 nets, 24 minutes).

==================================  ===================  ====================
Figure (sign-off)                   Run 16               Trial run 17
==================================  ===================  ====================
Setup, func, slow                   -0.117 ns, 2 endp.   +0.104 ns
Setup, func, typical / fast         +0.949 / +0.568 ns   +1.145 / +0.568 ns
Hold, func, slow / typical / fast   +0.220 / +0.163 /    +0.220 / +0.163 /
                                    +0.046 ns            +0.066 ns
Hold, shift, slow                   -0.157 ns            -0.214 ns
rx_ready, output setup              -0.071 ns            -0.071 ns
Electrical                          2 capacitance pins   every item passes
==================================  ===================  ====================

The third pass met setup and the electrical limits, but the shift hold miss
on scan_in[3] grew: the pass put one more delay cell on the path, which its
estimate read at +0.100 ns and the routed result at -0.214 ns. flow/eco.mk
now runs three passes.

4.3 Trial run 18: scan input hold margin
----------------------------------------

Trial run 18 is the shift session of commit 33dc8aa's repair (``ECO_PASS=4``,
threads 4) on trial run 17's database: extraction, the shift session with
its hold repair and the new scan input margin, routing and the four
reports, 19:42 to 19:59 UTC, then ``signoff run --only slack,electrical
-j 4``. The hold repair took scan_in[3]'s path back over 0.4 ns on the
session's estimate; the margin added one delay cell on scan_in[1]'s path
(write_data[2], +0.128 ns). The route took 8 nets, with no antenna net.

==================================  ===================  ====================
Figure (sign-off)                   Trial run 17         Trial run 18
==================================  ===================  ====================
Setup, func, slow / typ / fast      +0.104 / +1.145 /    +0.104 / +1.145 /
                                    +0.568 ns            +0.568 ns
Hold, func, slow / typ / fast       +0.220 / +0.163 /    +0.220 / +0.167 /
                                    +0.066 ns            +0.066 ns
Setup, shift, slow / typ / fast     +1.332 / +0.245 /    +1.332 / +0.245 /
                                    0 ns                 0 ns
Hold, shift, slow / typ / fast      -0.214 / +0.182 /    +0.315 / +0.182 /
                                    +0.066 ns            +0.066 ns
rx_ready, output setup              -0.071 ns            -0.071 ns
Electrical                          every item passes    every item passes
==================================  ===================  ====================

Trial runs 17 and 18 together are what commit 33dc8aa's repair would do
with run 16's first two passes; the whole flow of 33dc8aa has not been run
from a clean checkout.

5. What limits the open rows
============================

- Setup and electrical: each repair pass is judged on placement estimates
  of the nets it changes, and its routed result misses by up to 0.3 ns on
  a few of them; three passes met both in trial run 17.
- Shift hold on the scan inputs: the core_clk insertion of 8.3 ns at slow
  against the tester's 6 ns, which the 5.0 ns insertion budget of the
  specification's section 5.4 was set to avoid.
- rx_ready: the 30 mA pad into the locked 4 pF (runs/rx_ready.rst).
- Clock tree: insertion, and run 16's spread, as in section 3.
