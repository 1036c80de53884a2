..
   ===========================================================================
   runs/release_2_0.rst
   Release 2.0: runs 46 to 48
   ===========================================================================

=================================
Release 2.0: runs 46 to 48
=================================

1. Runs
=======

Release 2.0 is the first layout of the RTL with both late changes, the
monitor alarm of functional ECO 1 and the repairs of functional ECO 2
(specification, section 11). ECO 2's placement ECO on release 1.3 had
missed setup by 1.41 ns at slow after six attempts (runs/eco2.rst), so both
patches were folded into the RTL (b79423f) and the whole flow ran again.
The runs of this record are:

- Run 46: ``make build/chip/final.gds`` from a clean clone of b79423f into
  an empty build folder (from 07:11 UTC, 26 December, empty HOME). It was
  stopped in the first repair pass after routing, once sections 2 and 3 had
  found two faults of the flow.
- Run 47: the clock stage of f77dfd2 on run 46's placement, in a build
  folder of its own, to see the clock gate move of section 3 act. It was
  stopped at global route when the outline fault of section 2 was found,
  since every stage after the floorplan had to run again.
- Run 48: ``make build/chip/final.gds`` from a clean clone of dc1386a
  (07:59 to 09:21 UTC), with run 46's synthesized netlist copied in, whose
  inputs had not changed. Then ``make signoff`` of fb23e64 in the same
  checkout (09:28 to 10:05 UTC), with ``--record`` on both sign-off runs,
  which made the spares stage and reran no chip stage. Then
  ``signoff run signoff/gfr_chip_spares.toml --release`` and ``make
  spares-handoff`` of bcc167b side by side in the same checkout.
- CI: ``.ci/run`` of fb23e64 in a clean clone with an empty HOME passed 15
  of 15 steps in 16 minutes (09:28 to 09:45 UTC), and so did that of ecfd6fc
  (10:44 to 10:59 UTC), in 15 minutes. The same run of b2552d3
  (07:32 to 07:52 UTC) had failed the bonding-list check on run 46's
  outline.

2. The outline
==============

Run 46's floorplan derived the core height from its own netlist, as every
release had, and the new RTL's cells grew the die by 4 um::

  core height        (494518 + 1734326) / (0.52 x 3783.84) = 1132.78 um, rounded to 1137.78 um
  die                4504.00 x 1862.00 um

The outline is fixed at RTL freeze, and the locked die area goal is
8,368,432 um2. The CI run of b2552d3 showed the effect first: its bonding
list check found the west and east pads 2 um higher than in
doc/bonding.rst. The floorplan stage now takes the core height from the
frozen RTL's cell area, 482,857 um2 (dc1386a). Run 48 has release 1.3's
outline, pads and bonding list::

  core height        (482857 + 1734326) / (0.52 x 3783.84) = 1126.85 um, rounded to 1134.00 um
  this netlist       51.9 % of the core at synthesis
  die                4504.00 x 1858.00 um

3. The parser's clock gate
==========================

At run 46's global route the hold repair stopped on the payload registers of
the parser::

  final |  0 |  0 |  0 | +0.3% | -0.734 | -6.419 | u_core.u_rx_parser.payload_word[2].value[11]$_DFF_P_/D

At fast, that register's clock came 0.89 ns after the launching register's
(2.965 against 2.071 ns). The gate ``payload_word[2].u_gate.u_icg``
(sg13g2_slgcp_1) drove its tree's first buffer over 225 um of wire, with a
0.553 ns slew and 0.37 ns of delay, and the buffer added 0.33 ns. The tree
builder had put that buffer beside the gate, and the legalization of the
tree, which moves buffers by up to 200 um, took it away. A first form of the
change that checked the gates right after the tree was built (run 47, first
start) moved no gate. The change of f77dfd2 checks them after the
legalization, and a gate whose GCLK loads lie more than 100 um away goes
beside them. In run 48 it moved the same gate::

  u_core.u_rx_parser.payload_word\[2\].u_gate.u_icg moved 250 um to its 1 GCLK loads

and the hold repair at global route ended at its margin (+0.050 ns).

4. Timing through the flow
==========================

The worst slack at each stage of run 48, at slow unless stated, is given in
the following table with run 46's where it reached the stage.

====================  ===============================  ===============================
Stage                 Run 46                           Run 48
====================  ===============================  ===============================
placement (ideal      -5.175 ns (tx_valid)             -4.962 ns (tx_valid)
core and rx clocks)
clock tree            -1.112 ns (rx_ready)             -1.112 ns (rx_ready)
global route, setup   -0.912 ns (rx_ready)             -0.910 ns (rx_ready)
global route, hold    -0.734 ns (parser payload)       +0.050 ns after repair
detailed route        0 violations                     0 violations, -1.428 ns setup
                                                       and -0.197 ns hold at fast
                                                       before the repair
first repair pass     stopped                          -0.077 ns (rx_ready)
fourth repair pass    --                               -0.074 ns (rx_ready), hold 0
====================  ===============================  ===============================

The third pass left one capacitance pin, so the fourth ran.

5. Sign-off and own checks
==========================

Both sign-off runs of run 48 ended **SIGNOFF OPEN**, with the open items
exactly the pending rows: rx_ready's output setup and the four ``tool:``
rows. The chip's run passed 23 checks and the spares' 24, frozen and goals
among them. ``make signoff`` exits 2, because no verdict is PASS and two own
checks failed. Sign-off's worst slacks on release 2.0's database against
release 1.3's (run 40), in ns, are given in the following table.

=====  =======  ===================  ===================  ======  ======
Mode   Corner   Setup, 1.3           Setup, 2.0           Hold,   Hold,
                                                          1.3     2.0
=====  =======  ===================  ===================  ======  ======
func   slow     +0.127 (core_clk)    +0.050 (core_clk)    +0.115  +0.222
func   typical  +0.132               +0.191               +0.161  +0.119
func   fast     0                    +0.033               +0.082  +0.058
shift  slow     0                    0                    +0.184  +0.276
shift  typical  0                    0                    +0.177  +0.167
shift  fast     0                    0                    +0.082  +0.058
=====  =======  ===================  ===================  ======  ======

rx_ready is -0.074 ns at slow (1.3: -0.072). The worst core_clk setup path
is the tap array's product to its sum (+0.050 ns), and the setup slacks of
0 end at a scan lockup latch, which borrows time. Sign-off's other checks
on release 2.0's database:

===========  ================================================================
Check        Result
===========  ================================================================
bench        17 of 17 runs, 99.8 M samples/s
mutants      30 of 30 over all modules, 18 of 20 in control logic (the two
             survivors of doc/verification.rst, section 6)
coverage     100 % of 613 lines, 99.5 % of 210 branches (rtl/async_fifo.sv:76
             not taken)
equiv        4,303 registers and 22 outputs equal to the synthesized netlist
size         28,798 cells, buffers and ties aside; 4,303 registers
frozen       ports, pins, pin order, outline, placement, logic and clock tree
             of the chip's database kept
goals        602 cells added (602), 0 removed, 0 moved, 218 nets routed again
             (250)
electrical   no pin over slew, capacitance or fanout at any corner
drc, lvs     pass (591 rules and density; 492,885 instances, 44,071 nets)
===========  ================================================================

The project's own checks passed 10 of 11 on the chip's database and 11 of
13 on the spares', as given in the following table.

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
clock tree, slow       **failed**: core_clk insertion 5.005 ns against 5.0 ns; skew
                       0.315 ns (0.40), SRAM lead 0.453 ns (0.8), monitor -0.362 ns
                       from the register mean (0.40)
clock tree, fast       pass: skew 0.337 ns, insertion 2.394 ns, receive ports at most
                       0.813 ns (1.1), monitor +0.187 ns, delay line 1.352 ns (3.6)
spare list             **failed** in the run, on the committed list, which was release
                       1.3's; written again by ``make spare-list`` (83d6509), after
                       which ``make check-spare-list`` passed
utilization            56.3 % of the core, 56.5 % with the spares (limit 70 %)
IR drop                9.41 mV on VDD and 9.52 mV on VSS at 60.4 mW (limit 36 mV)
analog rail            1.042 mV at 3 mA (6 mV)
spare clock reach      a core_clk leaf with room within 150 um for 20 of 28 clusters,
                       a tree buffer with room named for the other 8
scan, reset, layers,   pass, with every planted fault caught
fill, keep-out,
bonding list, monitor
views, ECO1-R6 fault
=====================  ==============================================================

Seven core_clk sinks lie over the insertion budget at slow, by 1 to 5 ps:
u_slice_5's SRAM clock at 5.005 ns and six tap-array operand registers at
5.003 to 5.004 ns. The fourth pass's touch-up planned on its session's
derated estimate and ended at 5.257 ns derated. The budget protects the scan
input timing, which sign-off meets in the shift mode. A trim of those leaves
on the routed database was not tried, and the miss stands in
signoff/pending.

6. Spares
=========

The plan of run 48's database gave 434 spares and 168 tie cells in 28
clusters, 14 control clusters of 19 and 14 general clusters of 12
(specification, section 12). The goals were set from it before the stage
ran (fb23e64). The stage added 602 cells, moved no start cell and routed
168 tie nets, and the router moved 50 neighbours, 218 nets in all. The
spares' database times as the chip's, apart from the hold figures of a few
picoseconds in the table of section 5.

7. Release run and hand-off views
=================================

``signoff run signoff/gfr_chip_spares.toml --release`` in run 48's
checkout (bcc167b, 10:06 to 10:43 UTC) ended::

  SIGNOFF FAIL gfr_chip_spares (not signed off): 25 passed; failed: gatesim,
  routing, power, ir, slack; not applicable: lock, rebuilt, levels, faults

The failed items are the five pending rows, which a release does not let
stand. The record check passed 18 of 18 against the figures that run 48's
``--record`` wrote. The lock check is not applicable in a clone outside the
project's folder, as in earlier release runs.

``make spares-handoff`` beside it wrote the hand-off views from release
2.0's database and read them back in OpenROAD, OpenSTA and KLayout with no
mismatch, caught every planted fault of the read-back, and wrote the spare
list equal to the committed one. The Liberty against sign-off
(build/spares/handoff/port_timing.txt), in ns:

==========================  ========  ======  =======  ========  ==========
Ports                       Figure    Corner  Liberty  Sign-off  Difference
==========================  ========  ======  =======  ========  ==========
rx_data, rx_valid, rx_sol   required  slow    9.342    9.020     +0.322
rx_data, rx_valid, rx_sol   hold      slow    0.524    0.728     -0.204
rx_ready                    latest    slow    4.250    4.774     -0.524
rx_ready                    earliest  fast    1.540    1.549     -0.009
==========================  ========  ======  =======  ========  ==========

The differences are the model's known limits (integration notes, section 2).

8. Not checked
==============

The kit's extra DRC rules were not run on release 2.0. The runs of this
record were not repeated on another machine, and no second build of
dc1386a was made to show that the flow repeats with the new RTL.
