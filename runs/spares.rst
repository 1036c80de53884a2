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
- Trials 39a to 39d: the spare stage of 699cf11 and its successors on run
  38's ECO 1 database, in the working tree, each judged by ``signoff run
  signoff/gfr_chip_spares.toml`` in whole (39a) or in part (39b to 39d).
  Section 7 gives what each found.
- Run 40: ``make signoff`` from a clean checkout of f2bcef7, the release 1.3
  run (empty HOME, the spares' sign-off run with ``--record``), followed by
  ``signoff run signoff/gfr_chip_spares.toml --release`` and the hand-off
  views in the same checkout.
- Runs 41 and 42: sign-off's drc check with the kit's extra rules on release
  1.2's GDS (run 38's) and on release 1.3's (trial 39d's, equal to run 40's),
  section 6.

RUN40_SUMMARY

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
