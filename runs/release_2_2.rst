..
   ===========================================================================
   runs/release_2_2.rst
   Release 2.2: runs 50 and 51
   ===========================================================================

=================================
Release 2.2: runs 50 and 51
=================================

1. Runs
=======

Release 2.2 is release 2.1 with the core ring's TopMetal2 loops 5 um apart,
for rule TM2.bR of the kit. The runs of this record are:

- Power grid probes on 7227b62 (release 2.1's flow) and on each ring
  version: ``make chip-pdn`` from an empty build folder, then the power
  grid stage's database streamed by ``make -f flow/gds.mk`` and checked
  (09:13 to 11:08 UTC, 27 December).
- Run 50: ``make build/chip/final.gds`` of fb3ab67 (5 um on both ring
  layers) from a clean clone into an empty build folder (09:13 to 10:30
  UTC, empty HOME), then the trim stage and GDS again at 746e631, whose
  trim lets a budget that the start already breaks not grow (10:46 to
  11:01 UTC).
- Run 51, the release: ``make signoff`` of 02c795a (5 um on TopMetal2
  only) from a clean clone into an empty build folder, with ``--record`` on
  both sign-off runs (11:08 to 13:17 UTC), then ``make chip-image
  spare-list spares-image``, ``make spares-handoff`` and ``signoff run
  signoff/gfr_chip_spares.toml --release`` in the same checkout.
- CI: ``.ci/run`` of 02c795a (11:08 to 11:27 UTC) and of ca5098b (13:23 to
  13:41 UTC) in clean clones with an empty HOME passed 15 of 15 steps.

2. Rule TM2.bR
==============

TM2.bR asks 5.0 um of space beside a TopMetal2 line wider than 5.0 um over
a parallel run of more than 50.0 um. The core ring's loops are 10 um wide,
and the north and south sides, which lie on TopMetal2, were 4 um apart
along the whole die. Sign-off runs the kit's deck without its recommended
rules, and the deck's own TM2.bR reports nothing in this KLayout (0.30):
it measures TopMetal2 against its own wide parts, a layer whose shapes
overlap the first, and the separation check then returns no pair. The
kit's TopMetal2 table with the recommended rules on found no marker on
release 2.1's power grid, nor on a cell of two 10 um lines 4 um apart.

The project's check (flow/scripts/check_topmetal2_space.py, ``make
gds-topmetal2-space``, with a planted fault, in ``make signoff``'s own
checks on both levels) takes the drawn TopMetal2 of the whole layout and
fails on each space under 5.0 um with more than 50.0 um of projection and
a wide line on one side. On release 2.1's power grid it reported::

  spaces under 5.0 um over more than 50.0 um: 2, beside a line wider than 5.0 um: 2
    TM2.bR at (2251.92, 342.88): 4.00 um
    TM2.bR at (2251.92, 1516.88): 4.00 um
  FAIL: 2 markers of TM2.bR in build/gds/pdn.gds

These are the two markers of the rule at the die's centre line, one for
each side, and the check passes on both ring versions below.

3. Ring on both layers: run 50
==============================

With 5 um between the loops on TopMetal1 and TopMetal2 (fb3ab67), the
power grid differed from release 2.1's in 990 special wiring items of its
DEF, among them the ends of the Metal1 rails and 116 via stacks from
Metal1 to TopMetal1 on the east and west loops. Run 50 followed run 49 to the end of
detailed routing, with the same stage figures (clock tree -1.192 ns setup
and -0.423 ns hold, global route -0.886 ns and hold +0.009 ns after
repair, no router violation), and parted from it in the repair passes.
Its repaired core_clk tree reached 5.108 ns at slow with the registers
0.438 ns apart, over the trim's guard of 0.38 ns, so the trim refused
every step::

  Clock trim: the tree is outside its budgets before any step
  Clock trim: no step lowers the late sinks further
  Clock trim: 0 steps, latest 5.108 ns against 4.970 ns, spread 0.438 ns

A budget that the repaired tree already breaks may now not grow (746e631).
With that, the trim took 25 and 12 steps in its first two rounds and
brought the tree to 4.994 ns and 0.324 ns at slow, but the clock tree check
read 0.450 ns at fast (budget 0.40), as given in the following table.

===============================  ==============  ==============
Figure                           Before trim     After trim
===============================  ==============  ==============
core_clk insertion, slow (ns)    5.108           4.994
Register spread, slow (ns)       0.438           0.324
Register spread, fast (ns)       0.467           0.450
Clock tree check                 fails           fails at fast
===============================  ==============  ==============

The latest registers at fast are the weight store's write_data registers
near (2101, 1123), whose clock leaf lies south of an SRAM row. Their
repeater's input net runs about 2.1 mm around the SRAM, mostly on Metal5
and Metal4, with 0.349 pF of wire, a 0.44 ns slew and 0.22 ns of wire
delay at fast. The trim has no step that shortens it.

4. Ring on TopMetal2 only: run 51
=================================

TM2.bR concerns TopMetal2 alone, so the TopMetal1 loops keep 4 um
(02c795a). The power grid then differs from release 2.1's only on
TopMetal1 (the core straps' ends at the north and south loops), TopVia2
and TopMetal2, 153 items of the DEF, and no signal layer sees a change.
Run 51 followed run 49 through every stage: the repair passes' figures
(-0.254 ns in three endpoints after the first), the repaired tree at
5.044 ns, and a trim of 14 steps in its first round to 4.969 ns.

5. Sign-off and own checks
==========================

Both sign-off runs of run 51 ended **SIGNOFF OPEN**, with the open items
exactly the pending rows: rx_ready's output setup and the four ``tool:``
rows, which were tried again and fail as before. The chip's run passed 23
checks and the spares' 24, frozen and goals among them::

  SIGNOFF OPEN gfr_chip (not signed off): 23 passed; open: gatesim, routing, power, ir, slack; ...
  SIGNOFF OPEN gfr_chip_spares (not signed off): 24 passed; open: gatesim, routing, power, ir, slack; ...

``--record`` wrote runs/signoff.csv again, equal to run 49's in every
figure, wire length and cell area included. Sign-off's worst slacks on
release 2.2's database, in ns, are given in the following table. They are
those of release 2.1.

=====  =======  ===================  ======
Mode   Corner   Worst setup          Hold
=====  =======  ===================  ======
func   slow     -0.045 (rx_ready)    +0.220
func   typical  0 (latch)            +0.174
func   fast     0 (latch)            +0.052
shift  slow     0 (latch)            +0.220
shift  typical  0 (latch)            +0.179
shift  fast     0 (latch)            +0.074
=====  =======  ===================  ======

"Latch" is the scan lockup latch behind tx_sol's register, which borrows
time. The worst register setup on core_clk is +0.060 ns at slow (the tap
array's product to its sum). The drc check passed on both levels (591
rules and density), and so did lvs.

The project's own checks passed 13 of 13 on the chip's database and 14 of
14 on the spares', the TopMetal2 space check and its planted fault among
them, as given in the following table.

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
TopMetal2 space        no space under 5.0 um beside a line over 5.0 um wide on either
                       level; the planted wide_space fault reported
clock tree, slow       core_clk insertion 4.959 ns (5.0), skew 0.245 ns (0.40)
clock tree, fast       skew 0.386 ns, insertion 2.417 ns
utilization            56.2 % of the core (limit 70 %)
IR drop                8.89 mV on VDD and 9.31 mV on VSS at 60.8 mW (limit 36 mV)
analog rail            1.042 mV at 3 mA (6 mV)
spare list             equal to the committed list (``make spare-list`` wrote no change)
scan, reset, layers,   pass, with every planted fault caught
fill, keep-out,
bonding list, monitor
views, ECO1-R6 fault
=====================  ==============================================================

6. Release run and hand-off views
=================================

``signoff run signoff/gfr_chip_spares.toml --release`` in run 51's
checkout (02c795a, 13:18 to 13:52 UTC, with its own output folder) ended::

  SIGNOFF FAIL gfr_chip_spares (not signed off): 25 passed; failed: gatesim,
  routing, power, ir, slack; not applicable: lock, rebuilt, levels, faults

The failed items are the five pending rows, which a release does not let
stand. The record check passed 18 of 18 against the figures that run 51's
``--record`` wrote, and drc passed again.

``make spares-handoff`` beside it (13:20 to 13:23 UTC) wrote the hand-off
views from release 2.2's database and read them back in OpenROAD, OpenSTA
and KLayout with no mismatch (worst setup -0.045 ns and hold +0.220 ns at
slow read back as sign-off gives them), caught every planted fault of the
read-back, and wrote the spare list equal to the committed one. Its port
timing table (build/spares/handoff/port_timing.txt) equals release 2.1's.

7. Not checked
==============

The kit's extra DRC rules were not run on release 2.2, nor were the
recommended rules of the deck's other tables. The TM2.bR check covers
drawn TopMetal2 only, as the kit's rule does, and leaves fill out. Run 51
is one build of 02c795a. Its recorded figures equal run 49's, a build of
release 2.1's flow, and that is the only evidence here that the flow with
the trim stage repeats. The trim's rule for a budget broken at the start was exercised on
run 50 only, and it does not guard the spread at fast, which run 50
missed.
