..
   ===========================================================================
   runs/closing_run27.rst
   Runs 24 to 27: a shorter core_clk tree, make signoff from clean checkouts
   of 88df2c4 and 7095a68, and the trials on run 23's and run 24's databases
   ===========================================================================

=====================================================
Runs 24 to 27: a clock tree aimed at a shorter insertion
=====================================================

1. How they were run
====================

Runs 24 and 27 are each ``make signoff SIGNOFF="signoff run
signoff/gfr_chip.toml --record"`` in a clean clone of their commit, with an
empty build folder and a HOME of its own, in one piece from synthesis
through the GDS, the whole sign-off run and the project's own checks, at the
thread counts that the Makefile pins (4 for the stages, 8 for detailed
routing and the repair's routing, ``signoff -j 4``). Runs 25 and 26 were
started the same way and stopped before the repair after routing had ended,
once run 24's results showed a fault that their commits still carried.

=====  ========  =======================  ======================================
Run    Commit    Time (UTC, 24 Dec)       What it ran
=====  ========  =======================  ======================================
24     88df2c4   03:21 to 05:35           repeaters every 450 um, tree buffers
                                          every 200 um, the monitor's own
                                          branch, padding trimmed before the
                                          repair's balance, the monitor
                                          balanced with a lead for fast
25     993e011   04:43, stopped 05:13     the rx_clk tree behind a buffer at
                                          its pad
26     66854ae   05:13, stopped 06:00     long clock nets keep their pins, the
                                          second pass balances too, a fourth
                                          pass on a third pass's misses
27     7095a68   05:46 to 07:35               sinks across an SRAM row get a
                                          buffer on their side
=====  ========  =======================  ======================================

The trials ran the project's own scripts by hand on the databases of runs 23
and 24 (the clock stage on the placed database, the first or second repair
pass on the routed one), each in a folder of its own outside the
repository, and timed the result with scripts/check_clock_tree.tcl or with
the stage's own log. Their figures are on placement estimates where they
stop before routing, and are labelled so.

2. Where run 23's insertion went
================================

A walk of run 23's final database (extracted as sign-off extracts, slow,
with the 5 % OCV; script kept out of the repository, figures typed in here)
showed that the registers' arrivals without the padding chains on their
paths reached at most 6.87 ns, against 8.44 ns with them, and that most
sinks arrived between 5.0 and 5.75 ns before padding. Three things set the
insertion:

- Repeaters. repair_clock_nets cut every clock wire over 200 um, and
  between the pad and the tree's root alone it put twelve repeaters
  (sg13g2_buf_2 to buf_16, 135 to 190 um apart), 1.84 ns of the path; the
  builder's own buffers every 100 um gave the long branches six buf_16 in
  series.
- The clock stage padded on placement estimates, and the routed arrivals
  came out 0.6 to 1.7 ns later, branch by branch (registers 6.22 to 6.45 ns
  padded at the clock stage, 6.84 to 8.13 ns routed). Padding only adds, so
  the repair's balance raised every branch to the latest routed one, whose
  own padding from the clock stage it no longer needed.
- The monitor, 0.8 ns of internal insertion behind a leaf in the northeast
  corner, was at times the latest sink and set the target.

3. The attempt
==============

88df2c4 changed the clock stage and the repair after routing
(specification, section 7.6):

- repair_clock_nets cuts wires over 450 um instead of 200 um, and the
  builder places a buffer every 200 um instead of 100 um;
- the monitor takes a branch of its own from the end of the core_clk trunk,
  sg13g2_buf_16 every 300 um on the straight line to its clock pin;
- the first repair pass takes off the padding that the routed tree no
  longer needs before it balances (trim_clock_padding);
- the monitor is balanced with its 0.8 ns and a lead of 0.37 ns, so that it
  sits about 0.27 ns from the register mean at either corner, where run 23
  left it at +0.10 ns at slow and +0.42 ns at fast;
- the balance enters a branch early by less than half a stage instead of
  leaving it, which had left gated registers 0.39 ns early in a trial.

Trials, slow with the 5 % OCV:

============================================  ====================  ====================
Figure                                        Run 23's scripts      88df2c4's scripts
============================================  ====================  ====================
Clock stage, registers before padding         4.62 to 6.42 ns       3.24 to 4.31 ns
(run 23's placement, placement estimate)
Clock stage, registers padded                 6.44 to 6.64 ns       4.31 to 4.47 ns
First repair pass on run 23's routed          7.50 to 7.78 ns       7.04 to 7.21 ns
database, registers balanced                  (spread 0.28 ns)      (spread 0.16 ns)
============================================  ====================  ====================

Of the clock stage's gain, repair_clock_nets at 450 um gave 1.6 ns (4.81 to
4.96 ns padded, with the rest as in run 23), the builder's 200 um 0.4 ns
before padding, and the monitor's branch took the monitor off the top of the
target (4.46 ns, its 1.17 ns counted, against the latest register's 4.31 ns
once it had its branch). A buffer every 300 um in the builder saved 0.1 ns
more and took twice the padding, so 200 um was kept.

4. Run 24
=========

SIGNOFF FAIL, 21 checks passed; failed: clocks and electrical; open: slack
(rx_ready), gatesim, routing, power and ir. make signoff exited with status
2.

- clocks: slew at typical, 40 register clock pins over 150 ps, up to
  231 ps at the weight store's write_data registers. A repeater south of an
  SRAM row drove four registers north of it over 0.24 pF of routed wire
  (OpenSTA on run 24's final database with sign-off's typical SPEF).
- electrical: two capacitance pins at slow in both modes, the corner turn's
  slice 7 write_enable register at 305.2 fF against 300 fF and weight SRAM
  1's A_DOUT[27] at 65.3 fF against 64 fF. The third repair pass put them
  over (its sizing and hold buffers, on estimates); its own reports listed
  them and no pass followed.
- rx_ready: -0.135 ns, against -0.071 ns in run 23. The rx_clk pad net also
  clocks the rx_ready register, and with repeaters every 450 um the tree's
  first repeater stood further off on that net, which slowed the pad's edge.
- Own clock tree check: core_clk registers 4.972 to 5.978 ns at slow, skew
  1.006 ns, insertion 5.978 ns; 2.130 to 2.721 ns at fast, skew 0.591 ns;
  monitor -0.536 ns at slow and +0.171 ns at fast from the register mean;
  receive port registers at most 0.817 ns after rx_clk at fast (1.1);
  rx_clk 0.109 ns, tx_ref_clk 0.149 ns.

The first repair pass had balanced the registers to 5.09 to 5.25 ns (its
own session, slow and fast loaded, with the OCV), where run 23's had
reached 7.50 to 7.78 ns. The skew came after: the balance put a chain in
front of a padding stage at the end of an 828 um clock net from
clkbuf_1_1_0_core_clk_core_regs, the net lost its wire, and routed again
round an SRAM row it took 0.7 ns from the driver to the next stage, about
0.5 ns more than the extraction that the balance had used; about 150
registers of the weight store's capture tree behind it arrived 6.0 to
6.3 ns (with the OCV) where the rest arrived 5.5 to 5.8 ns.

Other figures of run 24: setup at slow -0.135 ns (rx_ready alone), hold
+0.080 ns, workload power 59.5 mW at typical, IR drop VDD 9.02 mV and VSS
8.96 mV, utilization 56.0 %, DRC front 0 and back 0 counted, LVS 25 of 25.

5. The fixes after run 24
=========================

- 993e011: the rx_clk tree starts behind a sg13g2_buf_16 beside its pad, so
  that the pad net holds only that buffer and the rx_ready register. On run
  24's placement the register's clock came 0.036 ns earlier and its
  clock-to-output 0.026 ns shorter (slow, placement estimate).
- 66854ae: a chain goes in behind a padding stage that ends a net over
  100 um, so that the long net keeps its pins and its wire; the trim takes
  stages from a chain's end and keeps such a stage; the second repair pass
  balances the first pass's routed result as well, the SRAM clocks left as
  the first pass led them. In a trial, the second pass of 66854ae on run
  24's first-pass database took 206 padding stages off 121 chains, balanced
  the registers from 5.22 to 6.26 ns to 5.19 to 5.34 ns in its session, and
  once routed (the first of its antenna rounds) the own check read the
  registers 5.012 to 5.380 ns at slow, skew 0.368 ns, insertion 5.380 ns,
  the monitor -0.352 ns from the register mean.
- 66854ae also runs a fourth repair pass when the third pass's reports show
  a hold endpoint or a slew or capacitance pin off the output pads (flow/
  eco.mk). The rule, run on the third pass's report logs of earlier runs,
  fires on run 24's (two capacitance pins at slow) and on run 21's (one,
  the 316 fF hold buffer that failed run 21) and not on run 23's.
- 7095a68: where registers, SRAMs or the monitor lie across an SRAM row from
  their tree buffer, the clock stage gives the loads across the row a
  sg13g2_buf_16 at their centre. On run 24's placement it put in 13 such
  buffers, among them the one for the registers of run 24's slew misses,
  and the padded registers stayed at 4.28 to 4.46 ns (placement estimate).

Runs 25 and 26 carried one or more of the faults above and were stopped to
give run 27 the machine.

6. Run 27
=========

6.1 The repair after routing
----------------------------

The repair's own figures (its sessions load slow and fast together, with the
OCV; the one-corner reports after each pass's route):

==============================  ==========================  ==========================
Pass                            Balance in its session      Routed, extracted
==============================  ==========================  ==========================
1 (87 stages taken off 58       registers 5.45 to 5.61 ns   setup -0.075 ns (rx_ready),
chains, 310 buffers)            (spread 0.16 ns)            hold met, 5 capacitance
                                                            pins at slow, 4 slew pins
2 (273 stages off 137 chains,   registers 5.05 to 5.23 ns   setup -0.075 ns (rx_ready),
301 buffers)                    (spread 0.17 ns)            1 capacitance pin at slow
3                               no balance                  setup -0.075 ns (rx_ready),
                                                            hold met, no slew or
                                                            capacitance pin
==============================  ==========================  ==========================

The third pass's reports showed no miss, so no fourth pass ran
(build/chip/reports/eco_misses.txt empty). Between the first pass's session
and its routed result the registers moved from 5.45 to 5.61 ns to 5.59 to
6.55 ns, which the second pass balanced again; the own check on the second
pass's routed database (a copy, run by hand) read 0.405 ns of skew at slow,
and the final database 0.440 ns.

6.2 Own checks
--------------

=================================  ==============================================
Check                              Run 27
=================================  ==============================================
Scan shift, final netlist          pass, all four chains
Reset, four-state, final netlist   pass
Utilization                        56.1 % (51.7 % at synthesis, limit 70 %)
Clock tree, slow                   fail: core_clk registers 4.804 to 5.244 ns,
                                   skew 0.440 ns (budget 0.40), insertion
                                   5.244 ns (budget 5.0); SRAMs 4.415 to
                                   5.119 ns, weight SRAM 1 0.389 ns ahead of
                                   the earliest register (budget 0.8); monitor
                                   -0.360 ns from the register mean (0.40);
                                   rx_clk 0.125 ns, tx_ref_clk 0.145 ns;
                                   forwarded clock's delay line 3.317 ns
Clock tree, fast                   pass: core_clk skew 0.238 ns, insertion
                                   2.316 ns; monitor +0.245 ns from the
                                   register mean; receive port registers at
                                   most 0.880 ns after rx_clk (budget 1.1);
                                   rx_clk 0.062 ns, tx_ref_clk 0.059 ns
Analog rail                        pass, 1.042 mV at 3 mA
IR drop, typical, workload         pass, VDD 8.96 mV, VSS 8.90 mV at 59.6 mW
Signal layers                      pass
Fill keep-out                      pass
Bonding list                       pass
Monitor views                      pass
=================================  ==============================================

Workload power at typical (scripts/check_ir_drop.tcl): 59.6 mW on the core
rails, of which the clock trees take 18.1 mW (run 23: 62.8 mW and 21.2 mW).

6.3 Sign-off
------------

SIGNOFF OPEN: 23 checks passed, among them electrical (no slew or
capacitance pin at any corner), clocks (clock slew at typical and port skew
met), DRC (every deck; the back deck's 1,020 Pad.fR markers inside the kit's
black boxes not counted, the kit's extra rules not run above 10,000 cells)
and LVS (25 of 25). Open, all on the pending list: slack (rx_ready -0.075 ns
at slow) and the four ``tool:`` rows. make signoff exited with status 2.

==================================  ====================  ====================
Figure (sign-off)                   Run 23                Run 27
==================================  ====================  ====================
Setup, func, slow (core_clk)        +0.138 ns             +0.071 ns (tap array)
rx_ready, output setup              -0.071 ns             -0.075 ns
Setup, func, typical / fast         +0.955 / +0.551 ns    +0.149 / 0 ns
Hold, func, slow / typ / fast       +0.130 / +0.157 /     +0.098 / +0.148 /
                                    +0.090 ns             +0.090 ns
Hold, shift, slow / typ / fast      +0.216 / +0.158 /     +0.148 / +0.148 /
                                    +0.090 ns             +0.090 ns
Placed standard cells               42,847                42,035
Cell area                           689,672 um2           672,776 um2
==================================  ====================  ====================

In run 27 the functional mode's worst paths at typical and fast end at the
scan lockup latch scan_lockup_0_0 (from the falling-edge tx_sol register),
whose time borrowing sign-off reports as 0 at fast, as the shift mode has
done in every run; TNS is 0 everywhere but rx_ready.

7. The clock tree: attempts and what limits it
==============================================

Attempts on core_clk's insertion at slow (own check, extracted as sign-off,
no derates):

=====================================================  ========  ================
Attempt                                                Runs      Insertion
=====================================================  ========  ================
Padding to the latest sink                             9         10.04 ns
buf_16 on detoured tree nets                           14        7.70 ns
99th-percentile balance target                         trial 13  worse than run 12
Same flow, later repairs                               23        8.04 ns
Shorter tree: repeaters every 450 um, tree buffers     24, 27    5.98 ns (run 24),
every 200 um, the monitor's branch, padding trimmed                5.24 ns (run 27)
and balanced twice after routing
=====================================================  ========  ================

Run 27's insertion is 5.244 ns against 5.0 ns. In run 24's final database
(the same clock stage but for the buffers across SRAM rows; slow, with the
OCV) the pad and its input cell took 0.54 ns, the six repeaters to the end
of the core_clk trunk 1.05 ns, and the tree and its padding the rest. What sets the latest
register is the balance's target, the latest branch once routed, which the
gated branches of the weight store and the line slices set behind their
SRAM rows. The skew of 0.440 ns at slow comes from the routing after the
last balance: the second pass balanced to 0.17 ns in its session, and the
nets that its chains and trims changed were routed again and came out
apart from their estimates (0.405 ns), and the third pass's routing moved
the earliest register by 0.035 ns more. The monitor and the receive port
registers, which missed at fast in run 23, are within their budgets at both
corners.

8. What limits the open rows
============================

- rx_ready: the 30 mA pad into the locked 4 pF (runs/rx_ready.rst).
- Clock tree at slow: insertion and skew (section 7). The skew budget was
  met in run 23 and is missed in run 27 by 0.040 ns; no attempt has yet been
  aimed at the routing that follows the last balance.
- The ``tool:`` rows: sign-off's flattened netlist of the analog pad model,
  and its count of the bond-pad ports (signoff/pending); signoff 1.6d, tried
  again in runs 24 and 27, same result.
- The hand-off views were not written again from run 27's database.
