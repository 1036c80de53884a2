..
   ===========================================================================
   runs/release_1_1.rst
   Release 1.1: runs 32 and 33, two builds of 65d2fb7
   ===========================================================================

===================================
Release 1.1: runs 32 and 33
===================================

1. Runs
=======

Release 1.1 is commit 65d2fb7. Runs 32 and 33 are ``make signoff`` from two
clean checkouts of it, side by side on this machine at the Makefile's
thread counts, each with the sign-off run's ``--record`` (01:48 to 03:44
UTC, 25 December, empty HOME). Run 32 is the release run: ``signoff run
signoff/gfr_chip.toml --release`` ran in its checkout after ``make signoff``
(section 6), and its hand-off views were written and read back there
(section 7). Run 34 is a third build beside them, of a86d0cd, the same flow
without the clock change of 65d2fb7 (runs/clock_tree.rst, section 8), so
that the change is judged on a routed database.

Both builds of 65d2fb7 ended **SIGNOFF OPEN**: 23 checks passed, and the
open items were exactly the pending rows (rx_ready's output setup and the
four ``tool:`` rows). All ten steps of the project's own checks passed in
both. ``make signoff`` exits 2 in both, because the verdict is not PASS.

2. Timing
=========

Sign-off's worst slack for each mode and corner (run 32; run 33 identical),
on extracted parasitics with 5 % OCV:

=====  ==============  ==========================  ============  ==========
Mode   Corner          Setup WNS (ns)              Setup TNS     Hold (ns)
=====  ==============  ==========================  ============  ==========
func   slow            -0.072 (rx_ready output);   -0.072        +0.113
                       +0.142 core_clk registers
func   typical         +0.130                      0             +0.159
func   fast            0 (scan lockup latch,       0             +0.083
                       time borrowing)
shift  slow            0 (lockup latch)            0             +0.182
shift  typical         0 (lockup latch)            0             +0.176
shift  fast            0 (lockup latch)            0             +0.083
=====  ==============  ==========================  ============  ==========

The only failing endpoint is rx_ready (pending, runs/rx_ready.rst). The
transmit pins met setup by 0.99 ns at typical and hold by 1.24 ns at slow.
Slew, capacitance and fanout passed at every corner in both modes.

3. Clock budgets
================

Measured by scripts/check_clock_tree.tcl on the final database, extracted
as sign-off extracts, without derates (specification, section 5.4):

=============================  =========  =========  ==========  ====================
Figure                         Slow       Fast       Budget      Run 34 (slow / fast)
=============================  =========  =========  ==========  ====================
core_clk register skew (ns)    0.338      0.318      0.40        0.388 / 0.338
core_clk insertion (ns)        4.932      2.303      5.0         5.012 / 2.382
SRAM lead on registers (ns)    0.649      0.201      0.8         0.680 / 0.289
monitor from register mean     -0.138     +0.318     0.40        -0.170 / +0.298
rx_clk skew (ns)               0.163      0.072      0.50        0.112 / 0.059
rx port registers, latest      2.018      0.861      1.1 (fast)
tx_ref_clk skew (ns)           0.147      0.061      0.50        0.147 / 0.060
=============================  =========  =========  ==========  ====================

Every budget is met in runs 32 and 33. Run 34, without the late clock
gates' own branches and the moved first trunk repeater, missed the
core_clk insertion by 12 ps and held skew with 12 ps to spare, so the
change took 80 ps off the insertion and 50 ps off the skew at slow on a
routed database. Sign-off's clock checks (tree, slew 99.5 ps against 150,
port skew) passed.

4. Power, layout and counts
===========================

- Static IR drop (scripts/check_ir_drop.tcl, workload on the final netlist,
  typical): 9.11 mV on VDD and 9.45 mV on VSS at 60.0 mW of core power,
  against 36 mV. Analog rail 1.042 mV at 3 mA (limit 6 mV).
- DRC: front 0, back 0 counted, wells 0, density 0. The back deck's 1,020
  Pad.fR markers lie inside the kit's black boxes, where a bond pad meets
  its I/O cell, and are not counted. The kit's extra rules were not run
  (over 10,000 cells).
- LVS passed, 25 of 25 items; routing, antennas, grid and placement passed;
  the detailed router and every repair round ended with 0 violations.
- 41,866 placed standard cells, 670,432 um2 of cells, utilization 56.0 %,
  2.91 m of wire.

5. Repeatability
================

scripts/compare_builds.sh compared runs 32 and 33 at every stage, from the
synthesized netlist to the final database: the content and the object
order were the same at all 27 stages, and final.odb was the same to the
byte. The two final.gds files differ only in the dates that GDS records
hold (1,172 bytes), and KLayout's strmcmp found no difference in their
layout. Sign-off's report.json agreed in all 271 items and in 89 of 90
figures (the one apart is the RTL simulation's run time), and
runs/signoff.csv came out the same. The project's own checks printed the
same figures. Details of the cause and the tests are in
runs/repeatability.rst.

The release run of 65d2fb7 wrote its GDS with date records, so its own
digest is not comparable. Rebuilt from a clean build folder in run 38 and
again in run 40 (runs/spares.rst), with the GDS writer of 3a0b603, which
writes no dates, release 1.1's files have the following SHA-256 digests,
equal in both runs.

==================  ================================================================
File                SHA-256
==================  ================================================================
chip/final.odb      bb97b5ed2fcdf52c0ac0e48f7de72b54825d831062757eae2ebed2e750f0de4c
chip/final.gds      df4a40ee49cbcd6b7fb47919f17c3240b2af54507673afe6bbf5b3fe6ad3c86e
==================  ================================================================

No digest of run 32's own database was kept, so these are the figures by
which a rebuild is compared.

6. The release run
==================

``signoff run signoff/gfr_chip.toml --release`` in run 32's checkout, after
``make signoff``, with its own output folder::

    SIGNOFF FAIL gfr_chip (not signed off): 24 passed; failed: gatesim, routing, power, ir, slack; not applicable: lock, frozen, rebuilt, levels, faults

It ran from 03:44 to 04:14 UTC. A release lets no pending item stand, so
the five open items of ``make signoff`` failed here: slack (rx_ready
-0.072 ns at slow) and the four ``tool:`` rows (gatesim, routing top_layer,
power and ir), with the same figures as in the sign-off run. The record
check passed, 18 of 18 items, against the runs/signoff.csv that run 32
wrote with ``--record``. Every other check passed as in the sign-off run.
The lock check had nothing to compare in a clone outside the project's
folder and is not applicable there.

7. Hand-off views
=================

In run 32's checkout, after the sign-off run, ``make handoff handoff-check
handoff-compare`` and ``make handoff-check-faults`` (03:44 to 03:47 UTC)
wrote every view from the final database and read it back. Both Liberty
models passed their read-back in OpenROAD, each written in a session of
one corner. The netlist with each corner's SPEF and each mode's SDC gave
sign-off's worst slacks in OpenSTA to the picosecond (func slow -0.072 /
+0.113 ns, func fast 0 / +0.083 ns, shift slow 0 / +0.182 ns, shift fast
0 / +0.083 ns). The GDS matched the LEF (4,504 x 1,858 um, 61 pins with 77
shapes, all drawn and labelled). Every planted fault of the read-back was
caught. The Liberty's port figures against sign-off's
(build/handoff/port_timing.txt) are given in the following table.

==========================  ===========  ======  =======  ========  ==========
Ports                       Figure       Corner  Liberty  Sign-off  Difference
==========================  ===========  ======  =======  ========  ==========
rx_data, rx_valid, rx_sol   required     slow    9.375    9.041     +0.334
rx_data, rx_valid, rx_sol   required     fast    9.803    9.637     +0.166
rx_data, rx_valid, rx_sol   hold         slow    0.240    0.473     -0.233
rx_data, rx_valid, rx_sol   hold         fast    0.111    0.205     -0.094
rx_ready                    latest       slow    4.248    4.772     -0.524
rx_ready                    latest       fast    1.875    2.092     -0.217
rx_ready                    earliest     slow    4.082    4.104     -0.022
rx_ready                    earliest     fast    1.539    1.548     -0.009
==========================  ===========  ======  =======  ========  ==========

The models carry no OCV derate and no driving cell, as before
(doc/integration.rst, section 2).

8. Not run
==========

The kit's extra DRC rules, the strict antenna deck of the flow notes and a
gate-level simulation of the whole chip by sign-off (a ``tool:`` row) were
not run. Sign-off's power and IR checks stop on the analog pad model, so
the power figures are the project's own (scripts/check_ir_drop.tcl).
