..
   ===========================================================================
   runs/spares.rst
   Spare cells on release 1.2: runs 38 to 42
   ===========================================================================

=======================================
Spare cells: runs 38 to 42
=======================================

1. Runs
=======

Release 1.3 is release 1.2 with spare cells in free sites (specification,
section 12), made by ``make spares`` on ECO 1's final database. The runs of
this record are:

- Run 38: ``make eco1-gds`` in the working tree from an empty build folder
  (12:28 to 13:52 UTC, 25 December), commit 5f57aa9 with the GDS writer of
  3a0b603, which leaves out the date records. It rebuilt releases 1.1 and
  1.2, whose databases are the reference of the spare stage's trials.
- Trials 39a to 39e: the spare stage of 699cf11 and its successors on run
  38's ECO 1 database, in the working tree, each judged by ``signoff run
  signoff/gfr_chip_spares.toml`` in whole (39a) or in part (39b to 39d),
  or by the fill check alone (39e).
  Section 7 gives what each found.
- Run 40: ``make signoff`` from a clean checkout of f2bcef7, the release 1.3
  run (empty HOME, the spares' sign-off run with ``--record``), followed by
  ``signoff run signoff/gfr_chip_spares.toml --release`` and the hand-off
  views in the same checkout.
- Runs 41 and 42: sign-off's drc check with the kit's extra rules on release
  1.2's GDS (run 38's) and on release 1.3's (trial 39d's, equal to run 40's),
  section 6.

Run 40 (15:55 to 18:43 UTC) rebuilt releases 1.1 and 1.2 identical to the
byte to run 38's, whose final databases and GDS have the SHA-256 digests
given in the release records, and made the spares. Release 1.3's files:

==================  ================================================================
File                SHA-256
==================  ================================================================
spares/final.odb    d1ea5c102568e017a6bafed1ef8464132a236d0448fd9cf420cff1592787c656
spares/final.gds    b08b57579089916de36f5eb36dd468de43d70b147fb5f5ce19d6bcefda3236bb
==================  ================================================================

The three sign-off runs of run 40 gave **SIGNOFF OPEN**: release 1.1's with
24 checks passed and the record check 18 of 18, release 1.2's with 25 and
18 of 18, and release 1.3's (with ``--record``) with 24. In each, the open
items are exactly the five pending rows of its level: rx_ready -0.072 ns
and the four ``tool:`` rows (routing top_layer, gatesim, power, ir). Every
own check passed: 10 on release 1.1's database, 12 on release 1.2's (the
new ECO1-R6 fault among them) and 13 on release 1.3's. ``make signoff``
exits non-zero because no verdict is PASS; its last line reads "release
1.1: own checks 0, sign-off 1; ECO 1: stages 0, own checks 0, sign-off 1;
spares: stages 0, own checks 0, sign-off 1".

``signoff run signoff/gfr_chip_spares.toml --release`` in run 40's
checkout, after ``make signoff``, with its own output folder (18:43 to
19:17 UTC)::

    SIGNOFF FAIL gfr_chip_spares (not signed off): 25 passed; failed: gatesim, routing, power, ir, slack; not applicable: lock, rebuilt, levels, faults

A release lets no pending item stand, so the five open items failed here
with the same figures; the record check passed, 18 of 18 items, against the
figures that run 40's sign-off run wrote to runs/signoff.csv.

3. Frozen figures and goals
===========================

The goals were set in signoff/gfr_chip_spares.toml (699cf11) from the plan,
before the stage had run. The figures are sign-off's ``frozen`` check of run
40 against release 1.2's final database:

=================  ======  =====  =============================================
Figure             Run 40  Goal   Reason
=================  ======  =====  =============================================
cells_added        601     601    432 spares and 169 tie cells
cells_removed      0       0      no start cell is removed
cells_resized      0       --
cells_moved        0       0      every start cell is locked
nets_rerouted      223     250    169 tie nets and a few neighbours a cluster
=================  ======  =====  =============================================

ports, pins, pin order, outline, placement, logic and clock_tree passed,
with the 99 spare flip-flops under ``except``. The nets routed again are the
169 tie nets and 54 nets of the start beside the spares, 6 of them clock
nets (4 core_clk leaf nets and 2 padding nets); the antenna diode that the
router's second round added is not counted among the cells added.
equiv passed 6 of 6 against ECO 1's synthesized patched RTL.

4. Timing, clocks and power against release 1.2
================================================

Sign-off's worst slack for each mode and corner, both from run 40, in ns:

=====  =======  ===============  ===============  ===========  ===========
Mode   Corner   Setup, 1.2       Setup, 1.3       Hold, 1.2    Hold, 1.3
=====  =======  ===============  ===============  ===========  ===========
func   slow     +0.142           +0.127           +0.114       +0.115
func   typical  +0.130           +0.132           +0.160       +0.161
func   fast     0                0                +0.083       +0.082
shift  slow     0                0                +0.184       +0.184
shift  typical  0                0                +0.177       +0.177
shift  fast     0                0                +0.083       +0.082
=====  =======  ===============  ===============  ===========  ===========

rx_ready's output setup is -0.072 ns at slow on both. Setup at slow is
core_clk's register paths: release 1.2's worst is the tap array's product
register (+0.142 ns), release 1.3's is ``u_slice_8.lane[0]`` to
``u_slice_1.sample[11]`` (+0.127 ns), 15 ps less. No data net of that path
was routed again (its twelve nets are all unchanged in sign-off's frozen DEFs),
so the difference lies in its clock arrivals, on a tree of which six nets
were routed again; it was not traced further. The zero setup slack at fast
and in shift is the scan lockup latch's time borrowing, as before. 19 of
the slack check's 39 items differ between the two databases, by at most
15 ps.

The project's own checks on both databases of run 40:

==========================================  ===============  ===============
Figure                                      Release 1.2      Release 1.3
==========================================  ===============  ===============
core_clk register skew, slow / fast (0.40)  0.338 / 0.318    0.340 / 0.318
core_clk insertion, slow (5.0)              4.932 ns         4.934 ns
SRAM lead, slow (0.8)                       0.649 ns         0.649 ns
rx_clk skew and insertion, slow             0.163 / 2.079    0.163 / 2.079
tx_ref_clk skew and insertion, slow         0.147 / 2.950    0.147 / 2.953
IR drop, VDD / VSS (36 mV)                  9.11 / 9.45 mV   9.11 / 9.45 mV
Workload core power                         60.0 mW          59.97 mW
Analog rail at 3 mA (6 mV)                  1.042 mV         1.042 mV
Utilization                                 56.0 %           56.3 %
==========================================  ===============  ===============

Every budget is met on both. Sign-off's electrical (19 of 19), clocks (10
of 10), antenna, grid, placement, LVS (25 of 25) and DRC (front, back,
wells and density) passed on release 1.3's database as on release 1.2's.

5. Layout, clock reach and hand-off
===================================

eco_fill.py kept release 1.2's fill outside 10 um of each layer's drawn
change, and took new tiles on Metal1 to Metal4 beside the clusters (522,
3,142, 2,025 and 788); FEOL, Metal5 and top-metal fill are unchanged. The
fill check (``make spares-fill-check``) found fill different on Activ,
GatPoly and Metal1 to Metal5 (9, 9, 1,108, 3,941, 2,677, 1,109 and 13
polygons) and 77 filler cells placed and 2,999 removed, all within 20 um of
the drawn change, which spans (563, 427) to (3,953, 1,283) um.

``make check-spare-clock`` (build/spares/reports/spare_clock.rpt) found a
core_clk leaf with room under the fanout limit within 150 um for 25 of the
29 clusters and named the nearest tree buffer with room for the other 4;
its planted fault (no room anywhere) failed it. ``make check-spare-list``
wrote the spare list again from the database and found it equal to the
committed one; its planted faults (an open input, a connected output)
failed it.

Hand-off views: in run 40's checkout, after the sign-off runs, ``make
spares-handoff`` (18:42 to 18:45 UTC) wrote every view from release 1.3's
database into build/spares/handoff with the spare list and read them back:
both Liberty models, the netlist with each corner's SPEF and each mode's
SDC against the sign-off run's worst slacks, and the GDS against the LEF
(61 pins with 77 shapes, all drawn and labelled) passed, and every planted
fault was caught. The Liberty's port figures against sign-off's equal
release 1.2's (required time of the receive pins 0.334 ns later at slow,
rx_ready's latest output 0.524 ns earlier than sign-off's), and the spare
list written there equals the committed one.

2. The plan
===========

``make spares-plan`` read release 1.2's database (41,958 placed standard
cells, 993 registers in the five control units) and the control units' cell
mix, and planned 29 clusters (build/spares/reports/spares_plan.rpt): 12
control clusters of 19 spares, which cover every control register within
162 um of a centre, and 17 general clusters of 12. The spares by type and
kind of cluster are given in the following table.

==================  =======  =======  =====
Spare type          Control  General  Total
==================  =======  =======  =====
sg13g2_sdfrbpq_1    48       51       99
sg13g2_nand2_1      36       34       70
sg13g2_a21oi_1      36       17       53
sg13g2_nor2_1       24       17       41
sg13g2_o21ai_1      24       17       41
sg13g2_mux2_1       24       17       41
sg13g2_inv_1        12       17       29
sg13g2_buf_1        12       17       29
sg13g2_xor2_1       12       17       29
Spares              228      204      432
sg13g2_tielo        84       85       169
==================  =======  =======  =====

By region of the core, 17 clusters with 288 spares stand in the southern
band of standard cells (below y = 800 um, where the control units are), 4
with 48 in the middle band and 8 with 96 in the northern band, between the
SRAM rows. doc/figures/gfr_chip_spares.png shows them over release 1.2's
cells (``make spares-image``). Each tie group lies in one free run or, where
no run within 40 um holds it, in two; the farthest group is 95 um from its
cluster's centre. The groups cover 287 crossings of routed Metal1 and
Metal2 wires and Via1 cuts of the start.


6. The kit's extra DRC rules
============================

``make extra-drc EXTRA_DRC_LEVEL=NAME`` runs sign-off's own drc check with
``decks.extra_rules = true`` and ``patience = 40`` from a copy of the
level's configuration (build/extra_drc/NAME). Sign-off runs each extra deck
flat on one thread, four decks at a time. Run 41 took release 1.2's GDS of
run 38 (SHA-256 91b8b413...), from 13:56 UTC beside the other work. Run 42
took release 1.3's GDS of trial 39e (b08b5757..., equal to run 40's), from
16:15 UTC, and was stopped at 17:08 UTC to give its cores to run 40. The
decks' results are given in the following table (markers from each deck's
report, times from its log).

=======  ==================================  ===================  ===================
Deck     Rules                               Run 41, release 1.2  Run 42, release 1.3
=======  ==================================  ===================  ===================
extra0   front end (NW, PWB, NBL, Act and    not ended, stopped   not ended, stopped
         more, 179 outputs)                  after 5 h 22 min     after 53 min
extra1   latch-up LU.a                       0 markers, 815 s     0 markers, 1,054 s
extra2   latch-up LU.d                       0 markers, 707 s     0 markers, 839 s
extra3   latch-up LU.d1                      0 markers, 591 s     0 markers, 761 s
extra4   latch-up LU.c and LU.c1             not ended, stopped   not ended, stopped
                                             after 5 h 22 min     after 53 min
extra5   metal, fill and slot rules (88)     0 markers, 372 s     0 markers, 466 s
=======  ==================================  ===================  ===================

No deck that ended found a marker, so nothing was fixed. Run 41's main
decks ended as in sign-off's own runs: front, wells and density with no
marker, and the back deck with its 1,020 Pad.fR markers inside the kit's
black boxes, which sign-off does not count. extra0 and extra4 did not end
in either run. In run 41 they ran from 14:00 to 19:22 UTC, 5 h 22 min,
without reaching sign-off's own time-out at a patience of 40, and were then
stopped so that the release records could be written. The chip's DRC
therefore rests on the main decks and on the four extra decks that ended.

7. Trials and what they found
=============================

All trials ran the stage in the working tree on run 38's ECO 1 database,
whose plan (section 2) stayed the same throughout: 432 spares and 169 tie
cells in 29 clusters, 601 cells added.

Trial 39a (699cf11, 13:49 to 14:01 UTC). Every
cluster's spares and ties were created at its centre and spread by the
legalizer (at most 48.9 um), and the tie nets routed with no violation in
one round. Sign-off, run in whole until DRC and LVS were stopped, passed
equiv (6 of 6), electrical, clocks, slack (rx_ready alone open), bench and
placement, and failed two checks. The frozen check's logic and clock_tree
items each counted the 99 spare flip-flops as changes: both count a new
register, whatever its pins. The grid check found 1,202 supply pins open,
two on each spare and tie: the stage had marked the cells dont_touch before
global_connect, which then skips them without a message. The spares now
join their supplies first, the stage fails on an open supply pin, and the
spare flip-flops are listed under ``except`` with their reason. The own
checks, run on this database, all passed (scan shift, reset simulation,
utilization, clock budgets, analog rail, IR drop, signal layers, spare list
and its faults, clock reach and its fault).

Trial 39b (01ff160). frozen and grid passed, and goals failed on
nets_rerouted: 346 against at most 250. Of those, 169 were the tie nets and
177 routed nets of the start that the detailed router had moved. The tie
nets averaged 28 um of half-perimeter, the cells of a tie being up to
49 um apart.

Trial 39c (a tie and its spares side by side in the free run nearest the
centre, uncommitted). nets_rerouted fell to 305, 136 of them start nets. On
135 of those 136, a wire of the start had crossed a new cell's site: on
Metal2 for 107, Metal1 for 13, Metal3 for 12 and Metal4 for 3 (comparing
each moved net's start route with the new cells' outlines in sign-off's
frozen DEFs).

Trial 39d (eb7d247). The plan chooses among the free runs within 40 um of
the centre the one crossed by the fewest routed Metal1 and Metal2 wires and
Via1 cuts of the start, read from its DEF. nets_rerouted was 226 (57 start
nets), cells_added 601, and frozen, grid, placement and antenna passed; the
router needed a second round for one antenna net and added one diode.
scripts/check_eco_fill.py failed: filler cells differed from release 1.2's
in 22 places more than 20 um from any drawn change. The fillers of a free
run are two-site cells from its left end, with one single-site cell at the
right end of an odd run, and a spare group that ended an odd number of
sites into a run shifted every filler after it up to the run's end. The
plan now starts and ends every group an even number of sites into its run
(d9c91da).

Trial 39e (d9c91da, 15:55 to 16:13 UTC). The fill check passed: 77 filler
cells were placed that release 1.2 lacks and 2,999 of its fillers gave way
to spares, all within 20 um of the drawn change. Its database and GDS are
identical to the byte to run 40's (SHA-256 in section 1 of the README), and
the spare list written from it is the committed one.

8. Not checked
==============

- The cause of the 15 ps of core_clk setup at slow was not traced beyond
  the data path.
- extra0 and extra4 of the kit's extra rules did not finish on either GDS
  (section 6); the strict antenna deck of the flow notes was not run.
- Sign-off's gatesim, power and ir checks stop on the analog pad model
  (pending ``tool:`` rows under gfr_chip_spares); the own reset and scan
  simulations and the IR drop check stand in.
- The spares' use in a metal-only change (specification, section 12.5) was
  not exercised: no spare was wired up in a trial.
- The stage was run on one start database, release 1.2's.
