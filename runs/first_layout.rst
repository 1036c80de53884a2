..
   ===========================================================================
   runs/first_layout.rst
   Clock trees, routing and the first whole sign-off runs
   ===========================================================================

==========================================
Runs 4 to 7: clock trees to the first GDS
==========================================

1. Clock trees (runs 4 and 5)
=============================

The first tree (run 4) was built below root buffers inserted at the pads, so
that the offset branches could hang on the pad nets. The tree builder skipped
the receive and transmit trees:

::

  [WARNING CTS-0105] Net "rx_clock_tree6747" already has clock buffer rx_clock_root6748. Skipping...
  [WARNING CTS-0105] Net "tx_clock_tree6750" already has clock buffer tx_clock_root6751. Skipping...

The trees now start at the pad nets. The offset branches leave the pad nets
while the trees are built and are hung back through their own buffers.

rx_ready missed by 1.41 ns. Its pad register had been merged by synthesis with
the internal ready register, so the pad net also carried the scan path and the
ready logic (0.17 pF). The register is now a kit flip-flop
(``u_core.u_rx_link.u_ready_pin``), and its clock branch has repeaters at the
thirds of the 1.7 mm from the rx_clk pad.

The gated registers ran up to 0.9 ns behind the others, because the tree
builder clocks each clock gate at a leaf of its own macro tree and builds the
gated tree below it. The clock pins of the gates and SRAMs are now moved to the
register tree net whose arrival brings their registers nearest the register
mean (``cts.tcl``). Two sessions with slow and fast loaded together read the
transmit pins 4.4 ns short, because the forwarded clock takes its latency from
both corners, and repair inserted 1,281 hold buffers chasing them. Those pins
are now cut from sessions of two corners and repaired in single-corner ones.

The following table gives the core_clk registers at the slow corner on the
placement estimate, without derates (scripts/check_clock_tree.tcl).

=========================================  ============  ============
Tree                                       Skew (ns)     rx_ready (ns)
=========================================  ============  ============
Run 4, roots inserted at the pads          1.459         -1.41
Run 5, trees from the pads, gates moved    0.846         -0.90
=========================================  ============  ============

2. Global routing (runs 5 and 6)
================================

On the functional constraints scan_en is held by case analysis, so repair left
it unbuffered and global routing met a net of 4,321 pins
(``GRT-0281 Net scan_en_core has a large fanout of 4321 terminals``). The
stages after placement now read the flow constraints, in which scan_en and
test_mode are ordinary untimed nets, scan_out and the lockup hops are bounded
as in functional mode, and every other path is timed.

Global routing then had no overflow, with 14 % of the Metal1 to Metal5
resources used. In run 5 the antenna diodes went in after timing repair and
left nets with 5.8 ns slews, which read as a 3.4 ns setup miss. Diodes now go in
first. Setup repair also strung up to 60 rebuffer cells on one side path of the
tap array (-0.84 ns), so such chains are removed after each setup repair.

3. Detailed routing and sign-off (run 6)
========================================

Detailed routing on Metal1 to Metal5 with fill cells placed first took 15
minutes on eight threads and ended with no violation. One antenna round after
routing left 2 of 40 nets over the ratio. The whole sign-off run on this
database failed the checks listed in the following table.

==============  ===========================================================
Check           Failure
==============  ===========================================================
slack           setup -3.98 ns at the tap array, behind a 5.8 ns slew;
                rx_ready -0.49 ns; func hold -0.15 ns on 26 endpoints;
                shift hold -2.73 ns from scan_in to the first flip-flops
electrical      459 pins over slew, 168 over capacitance at the slow corner
clocks          94 register clock pins over 150 ps at typical (542 ps), on
                a leaf 450 um from its sinks that collected nine diodes
routing         55 port shapes on TopMetal2, the bond pads
antenna         3 nets over the ratio of 200 (up to 302)
exceptions      the scan_out bounds of the func constraints match no path
gatesim, power  the flattened netlist does not build (see section 4)
==============  ===========================================================

4. Findings that stay open
==========================

gatesim and power build the final netlist flat with the kit's Verilog models.
The analog pad model (``assign pad = padres; assign padres = pad;``) becomes a
wire driving itself, which Verilator refuses:

::

  %Error: .../gatesim/final/flat.sv:51791:16: Wire inputs its own output, creating circular logic (wire x=x)
  assign n_so156 = n_so156;  // u_pad_avdd

The pads are correct and the netlist is the layout's, so the item is listed
against the tool. The four-state reset simulation and the scan shift
simulation run on the final netlist in Icarus instead.

The ports of the chip are the bond pads' TopMetal2 openings, which the routing
check counts against the Metal5 limit. No signal wire lies above Metal5.

5. Run 7
========

Run 7 repairs long clock wires right after the tree, repairs slew and
capacitance with 20 % to spare, and repairs hold in a second session with the
shift constraints. It routed with no violation in 23 minutes on eight threads,
and 3 nets stayed over the antenna ratio after the round of diodes. The
following table compares the two whole sign-off runs.

==============================  ============  ============
Figure                          Run 6         Run 7
==============================  ============  ============
Setup, func, slow (ns)          -3.98         -3.73
Setup endpoints missing         110           95
rx_ready (ns)                   -0.49         -0.38
Hold, func, fast (ns)           -0.15         -0.09
Hold, shift, slow (ns)          -2.73         -0.17
Slew, slow, pins over           459           92
Capacitance, slow, pins over    168           74
Clock pins over 150 ps, typ     94            5
Antenna nets over the ratio     3             3
==============================  ============  ============

The setup misses sit in the tap array's adder trees. The placement spreads the
array over two clusters in the south band and one in the array channel, so the
product and sum registers are joined by wires of 1 to 2 mm with 2 to 5 ns
slews. The placement is not timing-driven, because no Liberty is read before
the chains are stitched. A timing-driven global placement of the same netlist
ran in 12 minutes on three threads (build only, not carried on), and a run with
every wire over 500 um buffered at repair is the next step. The own clock tree
check reads 1.98 ns of core_clk register skew at the slow corner on the routed
database (placement estimate), against 0.85 ns right after the tree, so the
later repairs and legalization also move the clock arrivals.

LVS of run 7 passed (25 of 25 items, with the monitor black-boxed). The
density deck failed on the global Metal2 density (M2.j, under 35 %) and on one
800 x 800 um Metal5 window (M5Fil.h), because the fill was drawn for the
placed design and the router's wires take the fill around them. The other DRC
decks, the mutants and the record of run 7 had not finished when these results
were written up; runs/signoff.csv holds the figures of a run of the timing,
placement, bench and coverage checks on the same database.
