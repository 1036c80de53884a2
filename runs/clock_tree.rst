..
   ===========================================================================
   runs/clock_tree.rst
   Clock tree balancing and the extraction behind the clock figures
   ===========================================================================

=============================================================
Clock trees: balancing, and the extraction they are judged on
=============================================================

1. Where run 8's core_clk spread came from
==========================================

A walk of run 8's core_clk tree from the pad (placement parasitics, slow, no
derate; script kept out of the repository, figures typed in here) showed:

- a chain of 13 repeaters on the pad net from the pad at the north edge to
  the tree root near x = 2,100 um, about 2.0 ns of the estimate, common to
  every sink;
- two trees below the root, one for the registers (2,763 sinks, 4.42 to
  5.43 ns) and one for the monitor and the clock gates (842 sinks, 4.52 to
  6.13 ns);
- chains of two to six repeaters that repair_clock_nets put on tree wires
  over 200 um, on some branches and not on others (the east end behind six,
  0.75 ns);
- gated line slices hung 600 um from their driver, the latest sinks
  (6.10 to 6.13 ns), and SRAM and gate pins moved between tree nets.

The builder balances its own estimate before these are added, and nothing
balances them afterwards.

2. The clock-tree check read no wires
======================================

The own check (scripts/check_clock_tree.tcl) extracted the routed database in
its session and read the arrivals without loading the extraction into the
timer, so its figures carried pin loads only. With the extraction written to
a SPEF and read back, and extracted as sign-off does (the kit's cut
resistances, capacitance x 1.12 at slow and x 0.88 at fast,
flow/scripts/extraction.tcl), run 8's final database reads as follows
(build/run8, make check-clock-tree at commit 48fec38):

==================================  =====================  =====================
Figure, run 8                       As reported before     Extracted as sign-off
==================================  =====================  =====================
core_clk register skew, slow        1.04 ns                3.22 ns
core_clk insertion, slow            4.25 ns                7.88 ns
core_clk register skew, fast        0.45 ns                1.14 ns
monitor from register mean, slow    +0.56 ns               +0.49 ns
rx_clk register skew, slow / fast   0.74 / 0.16 ns         0.56 / 0.22 ns
receive port registers, latest      0.94 ns (fast)         1.102 ns (budget 1.1)
==================================  =====================  =====================

Sign-off's own figures for run 8 agree with the second column: core_clk
arrival mean 5.43 ns at slow, line slice 8's capture register at 6.71 ns.
The figures of the first column, given for run 8 in the previous records and
the README, are withdrawn.

The repair after routing had also read one nominal SPEF for both corners,
which explains why its slow-corner figures were better than sign-off's
(run 8: setup -0.88 against -1.04 ns, hold -0.023 against -0.079 ns). It now
reads one SPEF a corner with the same factors.

3. Balancing
============

flow/scripts/clock_balance.tcl walks a tree from its root net with
propagated arrivals, takes the latest sink (register, SRAM, or the monitor
with its 0.8 ns internal insertion; lockup latches and deliberate offsets
left out) as the target, and puts a chain of sg13g2_buf_2 in front of the
highest branch whose sinks all arrive earlier than the target by more than
the tolerance, sized from the measured delay of the chains already in place.
A single sink is padded only when it is more than twice the tolerance early.
The target never rises, so a long chain does not move it for all others.

The clock stage runs it on placement parasitics, six rounds before and four
after legalization, for core_clk and rx_clk. The repair after routing runs
it again, ten rounds at 0.05 ns, on the extracted arrivals before any timing
repair.

Trials, each from run 8's databases with the scripts named:

================================================  =================  =================
Trial                                             Before             After
================================================  =================  =================
Clock stage on run 8's placement, core_clk,       1.80 ns            0.16 ns, 764 buf.
placement parasitics (clock_balance.tcl of
48fec38 with a target held fixed)
Clock stage, rx_clk, same                         0.58 ns            0.14 ns, 79 buf.
Repair after routing on run 8's routed database,  3.44 ns (4.85 to   1.07 ns after six
core_clk, extracted as sign-off, with OCV         8.29 ns)           rounds, 597 buf.
Same, rx_clk                                      0.57 ns            0.15 ns, 46 buf.
Same, setup / hold after the repair, slow         -2.69 / -1.00 ns   -0.42 / 0 ns
================================================  =================  =================

The placement estimate and the extraction disagree on the tree: on run 8 the
estimate spread 1.72 ns where the extraction spreads 3.22 ns, mostly from
the via resistance, which the estimate does not model. The balancing on the
clock stage therefore removes the builder's own imbalance, and the balancing
after routing is the one that counts.

4. Run 9: the closing run
=========================

Run 9 is ``make signoff`` at commit 48fec38 from a clean checkout (build
folder empty, HOME empty), 04:41 to 07:41 UTC on this machine. The
placement came out as run 8's (same scripts and thread count). Figures:

========================================  ======================  ======================
Figure (slow unless said)                 Run 8                   Run 9
========================================  ======================  ======================
Clock stage, core_clk spread (estimate)   1.72 ns                 0.22 ns, 722 buffers
Clock stage, rx_clk spread (estimate)     0.58 ns                 0.14 ns, 79 buffers
Routed, core_clk spread (repair's         3.44 ns (trial)         2.45 ns
extraction, with OCV)
After the repair's balancing              1.07 ns (trial)         0.47 ns, 383 buffers
Own check, core_clk register skew         3.22 ns                 1.02 ns
Own check, core_clk skew at fast          1.14 ns                 0.52 ns
Own check, core_clk insertion             7.88 ns                 10.04 ns
Own check, rx_clk skew                    0.56 ns                 0.26 ns
Repair after routing, setup after repair  -0.88 ns (one SPEF)     -1.11 ns, 4 endpoints
Sign-off setup, func                      -1.04 ns                -8.06 ns, 78 endpoints
Sign-off setup, func, typical             met                     -1.71 ns, 12 endpoints
Sign-off hold, slow / fast                -0.079 / met            -0.133 / -0.157 ns
Sign-off hold, shift, slow                -0.079 ns               -0.656 ns (scan_in)
rx_ready                                  -0.371 ns               -0.071 ns
Slew / capacitance pins, slow             36 / 30                 14 / 8
Antenna nets                              5                       2
========================================  ======================  ======================

The skew came down, but the spread left after the repair's balancing
(0.47 ns) rose to 1.02 ns through its final reroute, which moves the chains
that legalization placed, and the padding to the latest branch put the
insertion at 10 ns.

The setup miss has another cause. The repair after routing ended its
functional session at -1.11 ns; its shift session then found hold misses of
-2.99 ns at slow on the receive FIFO's word registers and put 120 delay
cells on them. The global-route stage's shift session had already put 66
there (-3.23 ns before). These paths run from the rx_clk storage to the
functional input D of the core_clk word registers, which during shift take
their scan input: the shift constraints timed them with a hold check, and
core_clk's insertion of 8.5 to 10 ns against rx_clk's 2.9 ns asks for about
6 ns of delay. Through the read mux the same cells then cost functional
setup 6.5 ns. The functional constraints already bound that crossing with
set_max_delay and no hold check; the shift constraints now do the same for
the paths into the word registers' D pins (scan hops out of the storage
end at SCD and keep their hold check). sign-off's sdc, constrained and
exceptions checks pass with the change (build/signoff/sdc10).

A removal of needless delay cells on setup paths in the repair after
routing was tried on run 9's routed database and dropped: one timing query
a round over two corners did not finish a round in six minutes.

5. Trial run 10: the shift constraints fixed
============================================

Run 10 is a trial, not a closing run: run 9's database after the clock-tree
repair (11_cts_repair.odb) taken through global route, detailed route and
the repair after routing by ``make`` (build/try/run10) with the shift
constraints of commit b35dc5c, then ``signoff run --only
slack,electrical,clocks,antenna`` on it (a copy of the configuration that
names its database; build/signoff/run10) and the own clock-tree check. No
GDS, DRC or LVS was made for it.

========================================  ======================  ======================
Figure (slow unless said)                 Run 9                   Run 10 (trial)
========================================  ======================  ======================
Global-route shift session, hold before   -3.23 ns, 66 cells      -0.33 ns, 0 cells
Repair after routing, setup after repair  -1.11 ns, 4 endpoints   -0.11 ns, 4 endpoints
Same, after the final reroute             -8.06 ns, 96 endpoints  -1.08 ns, 89 endpoints
Sign-off setup, func, slow                -8.06 ns, 78 endpoints  -1.08 ns, 88 endpoints
Sign-off setup, func, typical             -1.71 ns                met
Sign-off hold, func, slow / fast          -0.133 / -0.157 ns      -0.238 / -0.215 ns
Sign-off hold, shift, slow                -0.656 ns               -0.827 ns (scan_in)
rx_ready                                  -0.071 ns               -0.071 ns
Slew / capacitance pins, slow             14 / 8                  14 / 15
Antenna nets                              2                       3
Own check, core_clk skew slow / fast      1.02 / 0.52 ns          0.91 / 0.55 ns
Own check, core_clk insertion             10.04 ns                10.15 ns
========================================  ======================  ======================

The read mux is no longer the worst path (run 10's worst is a weight
register into a tap array product). What remains is the step from the
repair's own figures to the routed ones: about 1 ns of setup and 0.2 ns of
hold are lost when the repair's last session takes out every signal wire
and routes again, clock nets included, so that the chains it placed and the
tree's wires come back different from what it balanced and repaired. The
next steps are to keep the clock nets' wires through that reroute (only the
nets whose pins moved lose theirs), to repair once more on the extraction
after it, and to shorten the tree (about 10 ns of insertion at slow, of
which the padding to the latest branch is a part), for which the shift hold
on scan_in (-0.83 ns) also calls.

6. Trial run 11: only the changed nets routed again
===================================================

Run 11 is a trial on run 10's repaired database (14_eco_shift.odb): the
repair's routing session of commit ff21878, which routes only the nets whose
pins the repair changed or moved and leaves every other wire, the clock
trees' included, as it was. Its four report sessions time each mode at each
corner as sign-off does (build/try/run11; the report of run 10 had matched
sign-off's setup figure to the picosecond).

========================================  ======================  ======================
Figure (slow unless said)                 Run 10 (all nets)       Run 11 (changed nets)
========================================  ======================  ======================
Nets routed again                         43,720                  2,258
First route, time / violations left       16 min / 0              11 min / 0
Antenna nets after rounds 1 to 4          79, 7, 3, --            71, 7, 4, 0
Routing session in all                    38 min                  50 min
Setup, func                               -1.079 ns, 89 endp.     -1.280 ns, 85 endp.
Hold, func, slow / fast                   -0.238 / -0.215 ns      -0.268 / -0.258 ns
Hold, shift, slow                         -0.827 ns               -0.862 ns
Slew / capacitance pins                   14 / 15                 12 / 11
========================================  ======================  ======================

The full reroute was not what took the repair's -0.11 ns to -1.08 ns. The
worst path of run 11 (a weight register through the tap array into
product_i[1][93]) shows where it goes: the launching register's clock
arrives 10.62 ns after the pad, through 27 padding buffers in front of the
weight store's capture gate, and the capturing register's at 8.92 ns, and
with the 5 % OCV of the sign-off limits on both branches below the root the
derates cost about 1 ns. Timed on the same extraction without derates, run
11 reads -0.161 ns of setup (TNS -0.31 ns) instead of -1.280 ns (TNS
-32.2 ns). The setup miss is therefore the tree's length below its root
(about 6 ns of the 10 ns insertion), most of it padding that lifts every
branch to the latest sink: in run 10's repair the register arrivals spread
from 6.95 to 9.51 ns before its balancing, the latest a gated receive
parser word behind two sg13g2_buf_2 that drive 0.29 pF each round an SRAM
row, and the mean rose from 7.44 to 8.81 ns to meet it. The partial
reroute is kept, since it routes a twentieth of the nets and leaves the
balanced trees as extracted.

7. Trial runs 12 and 13: buffers on nets across an SRAM row
===========================================================

Run 12 is a trial from run 9's placement (9_placed.odb) with the clock stage
and repair of commit ff21878: after the tree is legalized, 33 tree buffers
that drive a net across an SRAM row or over 300 um are made buf_16, and no
gate or SRAM pin is moved onto a net across a row. It was taken to the
repaired database by ``make`` (build/try/run12), then through ``signoff run
--only slack,electrical,clocks,antenna`` (build/signoff/run12) and the own
clock-tree check. No GDS, DRC or LVS was made for it.

========================================  ======================  ======================
Figure (slow unless said)                 Run 10                  Run 12 (trial)
========================================  ======================  ======================
Global route, core_clk registers          5.97 to 7.88 ns         5.91 to 7.50 ns
(global-route estimate, no derates)
Repair, arrivals before its balancing     6.95 to 9.51 ns,        6.83 to 8.12 ns,
                                          mean 7.44               mean 7.26
Repair, after its balancing               to 8.99 ns target       7.47 to 7.80 ns
Repair, setup after repair                -0.113 ns               -0.220 ns
Sign-off setup, func                      -1.08 ns, 88 endp.      -0.446 ns, 32 endp.
Sign-off hold, func, slow / fast          -0.238 / -0.215 ns      met / met
Sign-off hold, shift, slow                -0.827 ns               -0.166 ns (scan_in[2])
Slew / capacitance pins                   14 / 15                 14 / 16
Antenna nets                              3                       0
Own check, core_clk skew slow / fast      0.91 / 0.55 ns          0.51 / 0.30 ns
Own check, core_clk insertion             10.15 ns                7.89 ns
========================================  ======================  ======================

Run 13 took run 12's routed database through the repair's first session
with the balance target set at the 99th percentile of the register
arrivals instead of the latest one, so that a few late sinks would not lift
every branch. It was dropped after that session: the target fell only from
8.12 to 7.96 ns, the branches then ended 7.27 to 7.90 ns apart (mean
7.74 ns, spread 0.63 ns) against run 12's 7.47 to 7.80 ns (mean 7.66 ns,
spread 0.33 ns), and the repair's setup figure moved from -0.220 to
-0.131 ns. The late sinks are not a few outliers but whole gated branches,
so the change is not in the flow.

Run 14, the closing run of the same flow as run 12 from a clean checkout,
is recorded in runs/closing_run14.rst.

8. Late clock gates and the trunk's first repeater
==================================================

The flow became repeatable at a02b38c (runs/repeatability.rst), so the
clock budgets are now met or missed by the commit and not by the draw. At
the clock stage of a clean build of a02b38c the core_clk tree before
balancing spread from 3.241 to 4.311 ns (mean 3.749 ns, slow, placement
estimate), and the balancing padded every branch up to its latest sinks,
4.283 to 4.458 ns. Runs 29 and 30 read 4.90 and 5.32 ns of insertion
after routing from trees of the same shape.

The latest sinks were five groups of 64 capture registers of the
corner-turn slices, each behind its clock gate at an end of an SRAM row:

==========  ================  ==================  ====================
Gate        Pin (um)          Gate pin (ns)       Registers (ns)
==========  ================  ==================  ====================
slice_4     768, 1128         3.505               4.301 to 4.311
slice_0     768, 1287         3.500               4.285 to 4.296
slice_8     3764, 682         3.429               4.222 to 4.237
slice_1     1581, 1291        3.337               4.113 to 4.126
slice_6     771, 682          3.293               4.082 to 4.093
==========  ================  ==================  ====================

The tree builder clocks the 59 clock gates and the monitor on a tree of
their own, rooted east of the middle at (2659, 894) um. From there the
clock ran back west through about 3.3 mm of wire and ten sg13g2_buf_16
stages to these gates, which stand about 250 um from the first trunk
repeater (clocked at 0.82 ns). The gate moves of section 7.6 of the
specification take a net within 300 um that does not cross an SRAM row,
and found none for them. Every stage was a buf_16 apart from one buf_8,
and the register tree's root already stands near the middle of the
register load, so neither drive strength nor the root's place was the
cause. The only other slow stage was the first: the pad drove 567 um of
wire to the first trunk repeater, whose stage took 0.224 ns against about
0.13 ns for the others.

Two changes were tried on the same placement (9_placed.odb of the clean
build, clock stage only):

- A gate whose registers come more than 0.3 ns after the register mean gets
  a branch of its own, sg13g2_buf_16 every 300 um on the straight line from
  the latest tree net that still clocks it in time (0.15 ns a stage
  planned) and lies on its side of every SRAM row. A tree net takes one such
  branch at most, and a branch's buffers serve as taps for later gates.
- The first trunk repeater moves to the pad, to the second row below the
  SRAM under the pad pin. A sg13g2_buf_16 added there instead cost as much
  as it saved (6 ps later on every sink).

=====================================  ==================  ==========  ==================  ==============
Clock stage                            Before balancing    Mean        After balancing     Padding cells
=====================================  ==================  ==========  ==================  ==============
a02b38c                                3.241 to 4.311      3.749       4.283 to 4.458      429
buf_16 added at the pad                3.247 to 4.317      3.755       4.289 to 4.464      429
first repeater at the pad              3.186 to 4.256      3.695       4.228 to 4.403      429
late gates on own branches             3.262 to 4.086      3.701       4.056 to 4.239      452
both (flow from this change on)        3.208 to 4.031      3.646       4.001 to 4.185      453
=====================================  ==================  ==========  ==================  ==============

Both changes together took 0.27 ns off the tree at the clock stage for 24
more padding cells. Every sink stays on the tree, the SRAM clocks and the
monitor branch are handled as before, and the monitor stays within 0.04 ns
of the register mean at this stage.

On routed databases the change was judged by two builds side by side, run
32 with it (65d2fb7) and run 34 without it (a86d0cd), both measured by
scripts/check_clock_tree.tcl on the final database:

===========================  ==============  ==============  ========
core_clk, final database     Run 34          Run 32          Budget
===========================  ==============  ==============  ========
register skew, slow / fast   0.388 / 0.338   0.338 / 0.318   0.40
insertion at slow            5.012           4.932           5.0
SRAM lead at slow            0.680           0.649           0.8
monitor from the mean, fast  +0.298          +0.318          0.40
===========================  ==============  ==============  ========

Run 34 missed the insertion budget by 12 ps, and run 32 met every budget
(runs/release_1_1.rst, section 3).
