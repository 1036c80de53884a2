..
   ===========================================================================
   specification.rst
   Design specification of the GFR chip
   ===========================================================================

=====================================
GFR chip: design specification
=====================================

1. Design
=========

The GFR chip is a staggered-PRI gap-filling azimuth resampler for the raw-data
path of a spaceborne SAR payload. The payload's data-handling unit replays raw
echoes in range blocks of up to 2,048 bins. The chip stores the nine newest range
lines in a corner-turn buffer and computes each output sample as an eight-tap
weighted sum across azimuth at one range bin. The weight set is selected by the
stagger phase of the newest line and by the pattern of blind taps at that bin, so
that one sum both fills the bins that the staggered pulse intervals blind and
resamples the lines onto a uniform azimuth grid.

The chip is one level, ``gfr_chip``, implemented and signed off flat in IHP
SG13G2. It contains the 77-pad ring, the core logic ``gfr_core``, nine line
SRAMs, two weight SRAMs and the temperature and supply monitor ``ts_monitor``,
which is a black box. The behaviour at the pins is given in the interface
specification. This document gives the implementation: units, memories,
pipeline, clocks, pads, floorplan, power and the timing budgets.

The data flow runs from the receive pads on the west half of the south edge,
through the receive FIFO and parser, into the line SRAMs, out of eight of them
into the tap array at the centre of the core, and through the framer and the
transmit FIFO to the transmit pads on the east half of the south edge.

2. Units
========

The units are listed in the following table. Each module is one file in
``rtl/``.

===================  ==========================  ==================  ===========================================
Unit                 Modules                     Clocks              Contents
===================  ==========================  ==================  ===========================================
Receive link         rx_link, async_fifo         rx_clk, core_clk    input registers, 32-word FIFO, rx_ready
Parser, registers    rx_parser, cfg_regs         core_clk            packet decode, effect-point hold, registers
Corner turn          corner_turn, line_slice     core_clk            nine line SRAMs with capture and lane select
Gap pattern          gap_pattern                 core_clk            line metadata, window mask, 16-entry table
Weight store         weight_store                core_clk            two weight SRAMs and their capture registers
Window control       window_control              core_clk            window sequencing, issue and credits
Tap array            tap_array                   core_clk            16 multipliers, two adder trees, rounding
Framer, transmit     framer, tx_link             core_clk, tx_ref    header insertion, 32-word FIFO, outputs
Sensor interface     sensor_if                   core_clk            conversion sequencing, limits
Clocks and resets    clk_rst and wrappers        all                 reset synchronizers, delay lines
===================  ==========================  ==================  ===========================================

The SRAMs, clock gates, synchronizers and delay lines are used only through the
wrappers ``sram_512x64``, ``clock_gate``, ``synchronizer``,
``reset_synchronizer``, ``reset_synchronizer_three_stage`` and ``delay_line``.

The parameter ``TAPS`` sets the number of taps in the tap array (6 to 8
accepted). With ``TAPS`` below 8 the array holds the ``TAPS`` newest lines of each
window (interface specification, section 5.1). Its value and the cell counts of
the first synthesis are given in section 10.

3. Memories
===========

All eleven memories are the kit's single-port macro
RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 x 191.34 um, all pins on one long edge).
Read data appears 6.5 ns after the clock at the slow corner, which leaves about
1.3 ns of the 8.51 ns period, so each read data pin drives a capture flip-flop with
no logic in between. A_DLY is tied high, the BIST inputs are tied off, and A_MEN
is held low while ``scan_en`` is high.

The memory groups are listed in the following table.

===========  =====  ==================================  ==========================================
Group        Count  Contents                            Access
===========  =====  ==================================  ==========================================
Line buffer  9      one range line each, four samples   one line written in rotation, the other
                    a word, word = bin / 4              eight read at one word address
Weights      2      512 sets of eight 16-bit weights,   read as one 128-bit set, written from
                    set = {phase, pattern}              weight packets
===========  =====  ==================================  ==========================================

Lane j of a line word holds bit i of its sample in SRAM bit 4i + j. A sample is
written alone on a 16-bit bus that is broadcast to all line SRAMs and placed by
the bit mask. Each line slice selects the lane of the current bin from four
adjacent bits, so every line sends 16 bits to the array.

A line SRAM is read once per word, at the first issued bin of the word, and its
capture register holds the word for the other three bins. The weight SRAMs are
read at the first bin of every window and when the set address changes.

4. Pipeline
===========

The stages are given in the following table, counted in core clock edges from
the edge that loads the line read address. Edges -2 and -1 belong to the window
control and the gap-pattern unit, which run ahead of the read. The requirement is
at most nine core cycles from the read address to the transmit FIFO write.

====  ==========================================================================
Edge  Registers loaded
====  ==========================================================================
-2    issue step: bin or header slot, credit check
-1    window mask of the bin, read request
0     line SRAM address and read enable, pattern, weight set, blind bits, miss
1     line SRAM access
2     64-bit line capture at the SRAM pins, weight SRAM address
3     lane-selected 16-bit sample of each line, weight SRAM access
4     line-to-tap select with blind taps forced to zero, 128-bit weight capture
5     sixteen 8 x 16-bit products
6     two adder trees
7     rounding and saturation to 8-bit I and Q, header word
8     transmit FIFO write
====  ==========================================================================

The weight SRAMs are read two cycles after the line SRAMs, so that their capture
registers load in the cycle in which the taps are selected and no delay registers
are needed for the 128-bit weight word.

The gap-pattern unit works two cycles ahead of the issue, so the weight set
address of a bin is ready with its line read address. The pipeline never stalls
after the read. A bin or header slot is issued only while the transmit FIFO,
seen from the core side, has room for it and for every word already in flight,
so no stall crosses the die.

Each window starts with three header slots, one for each output header word, in
which no line is read. The framer writes the header words into the FIFO in those
slots eight cycles later, so headers and samples share the FIFO's one write port
on a fixed schedule. A window starts in the cycle after the last bin of the
window before, or one cycle after its line is complete when the sequencer is
idle, so windows that follow back to back take 3 + N core cycles for N bins. The
count of started windows against the count of complete lines decides the start.
The issue rate that results is given in the interface specification, section
6.2.

Windows can follow four cycles apart, closer than the framer's slot delay, so the
framer holds two sets of header fields. The first set is loaded at edge 1 of the
window's first header slot, when the gap-miss flag holds every miss of earlier
windows and none of this one. It moves to the second set at edge 5, and the
three header words are formed from the second set at edge 7 of their slots. A
window that starts four cycles later loads the first set at its own edge 1 and
the second set at its edge 5, after the last header word of the window before.

A window is counted done at edge 2 of its last bin, once that bin has loaded
the weight SRAM address. A held configuration packet acts from the next cycle,
so a weight write reaches the weight SRAMs at edge 4 at the earliest, after the
last bin's read at edge 3, and a table write or a CLEAR acts after the last
bin's match and miss at edge 0.

One input line is written while the eight before it are read. The slot of line L
is free from the cycle after window L - 2 has issued its last bin, because all
reads of the line are then issued and its first write comes at least five cycles
later. Held configuration packets still wait until the windows are done. The
parser registers ``line_end`` and takes the next packet's first word in that
cycle, so a line costs one core cycle a word. If the output falls behind, the
parser waits, the receive FIFO fills and ``rx_ready`` falls.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The clocks are listed in the following table. SDC clock names equal their source
port names.

==========  ============================  =========  =================================================
Clock       Source                        Period     Domain
==========  ============================  =========  =================================================
core_clk    pad, north                    8.51 ns    parser, corner turn, gap unit, array, framer,
                                                     sensor interface, all SRAMs, monitor
rx_clk      pad, south                    10 ns      receive input registers, FIFO write side
tx_ref_clk  pad, north                    10 ns      transmit FIFO read side, output registers
tx_clk      generated on the tx_clk port  10 ns      forwarded clock, reference of the transmit pins
==========  ============================  =========  =================================================

The three pad clocks are asynchronous to each other. The crossings are the two
FIFOs (Gray pointers through two-stage synchronizers), the reset synchronizers,
and level flags through synchronizers.

5.2 Resets
----------

``rst_n`` asserts the reset of every domain asynchronously, whether its clock
runs or not, and one synchronizer per domain releases it (interface
specification, section 8.1). The transmit domain's synchronizer has three
stages, all cleared by ``rst_n``, so the transmit FIFO's read side, the send
stage's valid bit and the transmit ready registers are cleared while
``rst_n`` is low. The transmit output registers take no reset of their own.
They are launched at falling edges of ``tx_ref_clk`` from the send stage, so
``tx_valid`` changes only at those edges. Only ``tx_valid`` takes the valid
bit, which the reset clears at any time; ``tx_sol`` and ``tx_data`` take
send-stage registers that change only at rising edges and that the reset
does not clear, so a word launched at the edge at which a reset arrives
leaves whole or not at all.
``rx_ready`` stays low until the receive and core domains are both out of reset,
and ``tx_valid`` stays low until the transmit and core domains are.

5.3 Modes
---------

The modes are ``func`` (test_mode = 0, scan_en = 0) and ``shift`` (test_mode = 1,
scan_en = 1). Every domain is clocked from its own pin in both modes and there
are no test clock muxes. In shift mode the tester drives core_clk, rx_clk and
tx_ref_clk in phase at 25 MHz and the reset synchronizers are bypassed.

5.4 Clock budgets
-----------------

Each tree is held to the budgets in the following table at the slow and at the
fast corner, measured on the extracted parasitics of the routed database
without derates, extracted as sign-off extracts: the kit's cut resistances
(20 ohm a Metal via) and the capacitance raised by 12 % at slow and lowered by
12 % at fast (flow/scripts/extraction.tcl). Skew is the spread of clock arrival over the register and
SRAM clock pins of one tree, the registers behind clock gates included, with
the offset branches of section 7.6 and the lockup latches left out. A clock
gate's own pin leads its registers by the delay of the gated branch, so the
gates are balanced through their registers and their pins are listed, not
counted in the spread. Insertion is the latest of those pins after the clock
edge at its pad.

==========  ========  =======  =========  =================================================
Clock       Period    Skew     Insertion  Also held
==========  ========  =======  =========  =================================================
core_clk    8.511 ns  0.40 ns  5.0 ns     monitor clock (pin plus 0.8 ns internal) within
                                          0.40 ns of the register mean
rx_clk      10 ns     0.50 ns  5.0 ns     port registers within 0.5 ns of the register
                                          mean, and at most 1.1 ns at fast
tx_ref_clk  10 ns     0.50 ns  5.0 ns
tx_clk      10 ns     none     none       delay line at least 1.1 ns at slow and at most
                                          3.6 ns at fast (section 8)
==========  ========  =======  =========  =================================================

The core_clk skew is set by the SRAM read. Of the 1.3 ns that the read leaves
before the capture register, the flip-flop's setup time (0.32 ns at slow) and
the two buffers from the read data pin (about 0.22 ns) take 0.54 ns, which
leaves 0.76 ns to the clock. The 5 % OCV charges 10 % of the clock path below
the point where the SRAM and capture clocks part, at most the 5.0 ns insertion
less the 1.8 ns from the pad to the root of the tree, or 0.32 ns, so the skew
may take 0.44 ns, rounded down to 0.40 ns. The insertion of every tree is bound
by scan, because the tester drives scan_in no earlier than 6 ns after the shift
clock edge (section 9), and 5.0 ns leaves about 1 ns of that to the pad, the
OCV and the hold time. The receive and transmit trees clock no SRAM and their
register paths are short against the 10 ns period, so their skew is the 0.5 ns
within which sign-off holds the registers on port paths around the tree mean.
The receive inputs meet hold at fast without delay cells only while their
registers are clocked at most 1.1 ns after rx_clk at its pin, from the 1.0 ns
minimum input delay, 0.13 ns through port and pad, the hold time of -0.10 ns,
the 50 ps hold uncertainty and the OCV on both paths. Hold does not bind the
skew further. At fast an SRAM input needs 0.38 ns of hold against a
clock-to-Q of 0.12 ns, so short paths get delay cells whatever the tree does
(sg13g2_dlygate4sd3_1, 0.26 ns at fast), and a spread within the budget adds
at most two of them.

An SRAM whose read path is short may be clocked ahead of the registers. Its
inputs have at least 2.7 ns of setup slack at slow (run 14, sign-off
parasitics), and an earlier SRAM clock only adds to their hold margin at
fast, while its read output keeps over 1.9 ns of hold slack at fast, so the
lead is bound by the read path alone. The flow leads such an SRAM by at
most 0.8 ns (section 7.6). An SRAM pin ahead of the earliest register is
listed with its lead over that register, held to 0.8 ns, and not counted in
the spread.

6. Pads
=======

The 77 pads use the kit's 80 x 180 um I/O cells. Inputs use sg13g2_IOPadIn, the
link outputs sg13g2_IOPadOut30mA, and the status and scan outputs
sg13g2_IOPadOut16mA. The monitor's supply pair uses two sg13g2_IOPadAnalog
cells. The package is the predecessor's 80-lead ceramic flat pack, so both links
keep their south-edge order. The pads of each edge are listed in the following
table.

=====  ===================================================================  =====
Edge   Pads, west to east or south to north                                 Count
=====  ===================================================================  =====
South  rx_clk, rx_data[0:15], rx_valid, rx_sol, rx_ready, tx_clk,           48
       tx_data[0:15], tx_valid, tx_sol, tx_ready, with an IOVDD and IOVSS
       pair after every tenth signal
North  core_clk, tx_ref_clk, rst_n, two VDD and VSS pairs, one IOVDD and    11
       IOVSS pair, AVDD and AVSS at the east end
East   test_mode, scan_en, scan_in[0:3], scan_out[0:3], one VDD and VSS     12
       pair
West   status[0:1], one VDD and VSS pair, one IOVDD and IOVSS pair          6
=====  ===================================================================  =====

The total is 55 signal pads, the monitor's pair, four core supply pairs and six
I/O supply pairs. The core is fed only from the north, east and west edges,
because the south edge holds the link pads.

7. Floorplan
============

The chip is a long, low die. Its width is set by the south pad row, which keeps
the predecessor's order of the 40 link pads. Its height is set by the core
utilization of 52 %. Three rows of SRAMs cross the core, and the monitor sits in
the north-east corner of the core under its own analog pads. All coordinates in
this section are in micrometres. Core coordinates count from the south-west
corner of the core.

7.1 Die width
-------------

Every supply pad (IOVDD, IOVSS, VDD and VSS) has a 2 um I/O filler
(``sg13g2_Filler400``) on each side. Without it, an IOVdd pad that abuts an
IOVss or Vss pad breaks Cnt.b, and a Vdd pad that abuts an IOVdd pad breaks
TV2.b in the kit's DRC deck. A south supply pair therefore costs three fillers.
The 1 um filler is not used because it breaks LU.d, so every gap in the pad
ring, and the die height, is an even number of micrometres.

The south row gives the die width as shown in the following table.

==================================  =====  ==========  ==========
Item                                Count  Width (um)  Total (um)
==================================  =====  ==========  ==========
Link pads and I/O supply pads          48        80.0     3,840.0
I/O fillers beside supply pads         12         2.0        24.0
Corner cells                            2       180.0       360.0
Bond pad and seal ring, each side       2       140.0       280.0
**Die width**                                             **4,504.0**
==================================  =====  ==========  ==========

7.2 Core size
-------------

The core edge lies 40 um inside the pad ring, on the site grid of 0.48 x 3.78
um. Its origin is therefore at (360.00, 362.88) and its width is 3,783.84 um.
The core height *H* is

    *H* = (cell area + macro area) / (0.52 x core width),

rounded up to the 3.78 um row grid, plus one row of margin. The macro area is
1,734,326 um2: eleven SRAMs of 784.48 x 191.34 um and the monitor of
320 x 260 um. The cell area is that of the synthesis of the frozen RTL, and
the floorplan stage prints the derivation in its log.

The synthesis of the frozen RTL (commit aa5a283) has 482,857 um2 of cells,
which gives the figures in the following table. The floorplan stage derives the
height from that figure, so later RTL changes keep the outline, and it prints
the share of the core that its own netlist fills.

=========================  ==========================  ===================
Quantity                   Derivation                  Value
=========================  ==========================  ===================
Raw core height            2,217,183 / 1,967.60        1,126.85 um
Core height                299 + 1 rows                1,134.00 um
Core                                                   3,783.84 x 1,134.00
Die height                 362.88 + 1,134.00 + 360,    1,858 um
                           up to an even micrometre
Die                                                    4,504 x 1,858 um
                                                       (8,368,432 um2)
Utilization                                            51.7 %
=========================  ==========================  ===================

7.3 Macro rows
--------------

In R0 every signal pin of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` lies on the
bottom edge, on Metal2. Each SRAM is turned so that this edge faces an open
channel. Row S (R0) faces the logic band below it, and rows M (MX) and N (R0)
face the array channel between them. Rows S and M stand back to back, so no pin
faces the narrow gap between them. Row N's top lies 1.44 um below the core top.

The rows stand as shown in the following table.
Positions are the lower-left corners in core coordinates.

======  ======  ========================================  =======  ========
Row     Orient  SRAMs (x)                                 y        Pin edge
======  ======  ========================================  =======  ========
S       R0      line 6 (0), line 7 (1,499.52),            332.64   down
                line 8 (2,999.04)
M       MX      line 4 (0), weight 0 (1,097.28),          544.32   up
                weight 1 (1,901.76), line 5 (2,999.04)
N       R0      line 0 (0), line 1 (804.48),              941.22   down
                line 2 (1,608.96), line 3 (2,413.44)
======  ======  ========================================  =======  ========

The bands and gaps between the macros are listed in the following table.

=======================================  =============  ==========
Band or gap                              Extent         Size (um)
=======================================  =============  ==========
Logic band under row S                   y 0 to 332.64      332.64
Rows S and M, back to back               y 523.98 to        20.34
                                         544.32
Array channel between rows M and N       y 735.66 to       205.56
                                         941.22
West vertical channel through S and M    x 784.48 to       312.80
                                         1,097.28
East vertical channel through S and M    x 2,686.24 to     312.80
                                         2,999.04
Gap between the weight SRAMs             x 1,881.76 to      20.00
                                         1,901.76
Gap between SRAMs of row N                                   20.00
Row N end to the monitor's halo          x 3,197.92 to     185.44
                                         3,383.36
=======================================  =============  ==========

Standard-cell rows are removed within 10 um of every SRAM, and row pieces
shorter than 20 um are removed too, which clears the gaps between rows S and M,
between the weight SRAMs and between the SRAMs of row N.

The SRAM covers Metal3 with one obstruction and Metal4 from edge to edge with
its supply columns and the obstructions between them, so a signal wire on
Metal5 over an SRAM can leave it only sideways. Signal routing on Metal5 is
therefore blocked for 7.2 um, one global routing cell, inside the north and
south edge of every SRAM, between the Metal5 straps of section 7.5. Without
these bands, the detailed router took a Metal5 track just inside a weight
SRAM's north edge in a routing cell that straddles it, and turned down onto
a VSS! column: two shorts in runs 24 and 28.

7.4 Monitor
-----------

The monitor is placed in R0 at (3,423.36, 831.60), with its digital pins on its
west edge facing the array channel and its supply pins on its north edge. Its
40 um halo lies inside the core, from (3,383.36, 791.60) to
(3,783.36, 1,131.60). The monitor's x position is set by the analog pads, so
that each supply pin lies straight under its pad's core-side pin.

The halo holds no cells and no core routing. Rows are removed under it, a
placement blockage covers it, and routing obstructions cover it on Metal1 to
TopMetal2 with two exceptions on Metal2 and Metal3: a window in front of the
digital pins, and the columns of the two supply rails.

7.5 Power grid
--------------

The core grid is fed from the pad ring. A ring on TopMetal1 and TopMetal2 in
the gap between core and pads is joined to the vdd and vss bands of the pads,
which carry the current of the four core supply pairs around the chip. No
supply pad stands on the south edge. The grid layers are listed in the
following table.

==========  =====================================  ==========  ==========
Layer       Use                                    Width (um)  Pitch (um)
==========  =====================================  ==========  ==========
Metal1      Cell rails (followpins)                      0.44        3.78
Metal5      SRAM straps, VDD and VSS alternating         4.00  40 per net
TopMetal1   Vertical core straps                         4.00       75.60
TopMetal2   Horizontal core straps                       4.00       75.60
TopMetal1   Core ring, east and west sides              10.00
TopMetal2   Core ring, north and south sides            10.00
==========  =====================================  ==========  ==========

The ring lies 8 um outside the core. Its VDD and VSS loops are 4 um apart on
the east and west sides and 5 um apart on the north and south sides, because
rule TM2.bR of the kit asks 5 um of space beside a TopMetal2 line over 5 um
wide over a run of more than 50 um. The TopMetal1 sides keep 4 um, because
the Metal1 rails end on the outer TopMetal1 loop through via stacks across
every routing layer, and a wider ring there would move those stacks into
the signal routing beside the pads.

The SRAM supplies VDD!, VDDARRAY! and VSS! run upright on Metal4. VDD! covers
only the 38.8 um next to the pin edge, so the Metal5 straps start 10 um from
the SRAM edge and repeat every 40 um. A VDD strap then crosses VDD! in R0 and
in MX alike. No core strap crosses the monitor or its halo.

AVDD and AVSS are separate nets from the two analog pads to the monitor. Each
runs on Metal2 and Metal3 together, straight from the pad's core-side pin to
the monitor's supply pin. The rail has the width of the pad pin, 24.77 um, and
is about 90 um long. Via2 arrays of 52 x 8 cuts join the two layers at both
ends. From the sheet resistance of 0.103 ohm per square, each net has about
0.19 ohm, or about 1.1 mV for supply and return together at 3 mA. The current
density is 0.12 mA/um against the 2 mA/um allowed on these layers. These are
estimates from the drawn rails.

7.6 Clock trees
---------------

Each clock has one balanced tree that starts at its pad. The tree builder uses
sg13g2_buf_2 to sg13g2_buf_16, clusters at most eight sinks on a leaf, because
the kit's fanout limit of 8 binds clock nets too, and places a buffer at least
every 200 um. Up to run 23 it placed one every 100 um, and the long branches
of the core_clk tree then held six sg13g2_buf_16 in series over 740 um, about
0.13 ns a stage at slow. The deliberate offset branches are kept out of the
trees and are listed in the following table.

=====================  ==================================================  ==========================
Branch                 Built as                                            Purpose
=====================  ==================================================  ==========================
rx_ready register      the register, a sg13g2_sdfrbpq_2, beside the        rx_ready within 4.7 ns of
                       rx_clk pad, on the pad net, which drives only it    rx_clk at its pin
                       and a sg13g2_buf_16 in front of the rx_clk tree;
                       a sg13g2_buf_16 beside the register drives the
                       1.7 mm to the rx_ready pad
tx_clk forwarding      sg13g2_buf_16 trunk from the tx_ref_clk pad to the  transmit data timed
                       transmit pads, then the delay line and the tx_clk   against tx_clk at its pin
                       pad
Falling-edge outputs   the same trunk, an inverter and a tree of their     data launched half a
                       own                                                 period before tx_clk
tx_ready capture       three more delay cells behind the forwarded         tx_ready captured late in
                       clock's delay line                                  the same cycle
=====================  ==================================================  ==========================

The tree builder clocks every clock gate at a leaf of a tree of its own and
builds the gated tree below it, so gated registers would arrive up to 0.9 ns
apart from the others. After the trees are built, the clock pin of each
core_clk gate and each SRAM is moved to the register tree net whose arrival
brings its registers nearest the mean of the ungated registers, within 300 um.
The monitor, in the northeast corner, takes a branch of its own: sg13g2_buf_16
every 300 um on the straight line from the end of the core_clk trunk (the first
net below the pad that feeds more than one load) to its clock pin. As a leaf
of the builder's tree it was the latest sink, its internal insertion counted,
and set the padding of every other branch.

A gate whose registers still arrive more than 0.3 ns after the register mean
after these moves, as the capture gates of the corner-turn slices at the ends
of the SRAM rows did, takes a branch of its own: sg13g2_buf_16 every 300 um
on the straight line from the latest register tree net that still clocks it
in time and lies on its side of every SRAM row. A tree net feeds one such
branch at most. The core_clk trunk's first repeater stands at the pad, below
the SRAM under the pad pin, so that the pad drives no long wire. On a clean
build the two took 0.27 ns off the padded tree at the clock stage and 80 ps
off the routed insertion (runs/clock_tree.rst, section 8).

The builder balances its own delay estimate, and what the flow adds to the
tree afterwards is not balanced: repeaters on clock wires over 450 um, the
moved gate and SRAM pins, and the two trees it builds below the core_clk
root, one for the registers and one for the monitor and the gates. In run 8
that left the core_clk registers 1.04 ns apart at slow on an extraction
with a tenth of the kit's via resistance, and about 3 ns apart (4.7 to 7.9 ns
with the 5 % OCV) on the extraction that sign-off makes, the east end and the
gated line slices latest. The clock stage therefore pads
the tree (flow/scripts/clock_balance.tcl): it finds the latest register,
SRAM or monitor arrival and puts a chain of sg13g2_buf_2 in front of the
highest branch whose sinks all arrive earlier than that by more than 0.08 ns
and by half a stage or more, enters a branch early by less, and repeats on
fresh arrivals. The monitor counts with its 0.8 ns of internal insertion and
a lead of 0.37 ns: its internal insertion is the same at every corner while
the tree's delay at fast is about 0.43 of that at slow, so balanced with
0.8 ns alone it came out 0.10 ns after the register mean at slow and 0.42 ns
after it at fast (run 23), and 0.37 ns earlier at slow is about 0.16 ns
earlier at fast, which leaves it about 0.27 ns from the mean at either
corner. Up to run 23, repeaters every 200 um put about 250 cells into the
trees, twelve of them between the core_clk pad and the tree's root; on run
23's placement, repeaters every 450 um, buffers every 200 um and the monitor
branch took the padded core_clk registers from 6.44 to 6.64 ns down to 4.31
to 4.47 ns at slow (placement estimate, 5 % OCV). An SRAM obstructs Metal1 to
Metal4 and Metal5 crosses it only in its own
direction, so a clock wire between the two sides of an SRAM row is routed
round the row's end, which the placement estimate does not see (run 10: a
340 um connection routed as 1.3 mm behind a sg13g2_buf_2, 0.93 ns of slew).
After the tree is legalized, every tree buffer that drives a net across an
SRAM row, or one of more than 300 um half perimeter, is made sg13g2_buf_16,
and a gate or SRAM pin is not moved to a net across an SRAM row. A buf_16
does not make up for the detour itself (run 24: a repeater south of an SRAM
row drove four registers north of it over 0.24 pF of routed wire, and 40
register clock pins came out at up to 231 ps of slew at typical against
sign-off's 150 ps), so where registers, SRAMs or the monitor lie across an
SRAM row from their tree buffer, the loads across the row get a
sg13g2_buf_16 of their own at their centre (13 such buffers on run 24's
placement). The rx_clk tree starts behind a sg13g2_buf_16 beside its pad, so
that the pad net, which also clocks the rx_ready register, stays short: with
the tree's first repeater further off, rx_ready's output setup fell from
-0.071 ns (run 23) to -0.135 ns (run 24). The routed
tree's arrivals differ from the placement estimate branch by branch (run 23:
6.22 to 6.45 ns padded at the clock stage, 6.84 to 8.13 ns once routed), and
padding only adds delay, so the repair after routing first takes off the
padding that the routed tree no longer needs: the target is the latest sink
arrival less the padding on its path, and from the root down each chain
whose branch is later than that loses as many stages as the excess holds,
from the chain's end (28 stages on run 23's routed database, whose unpadded
sinks reached 7.08 ns where the padded ones reached 8.13 ns). The stages stay
in place, unconnected, until the routing session deletes them. The repair
then balances again on extracted parasitics, to 0.05 ns, before any timing
repair, and routes only the nets whose pins it changed or moved, so that the
balanced clock wires stay as they were extracted. A net whose pins change
loses its wire and is routed again, and a long clock net routed again can
come out far from the extraction that the balance used: in run 24 a chain
put in front of a padding stage at the end of an 828 um net left that net
0.5 ns slower once routed again round an SRAM row, and the registers 1.0 ns
apart. A chain is therefore put in behind a padding stage that ends a net
over 100 um, the trim keeps such a stage, and the first two passes balance,
the second on the routed result of the first, with the SRAM clocks left as
the first pass led them (trial on run 24's databases: the second pass's
balance and route left the registers 0.368 ns apart at slow, from 1.006 ns).
Both the core_clk and the rx_clk tree are padded; the rx_ready register, a
deliberate offset, is left out. After that balance,
an SRAM whose read path has less than 0.4 ns of setup slack gets an earlier
clock (section 5.4): the branch that clocks only that SRAM, its padding chain
included, is taken off its tree net and hung on the buffer-driven tree net
within 300 um, on its side of every SRAM row, whose arrival comes nearest
the earlier time. The lead is the read path's shortfall, at most 0.8 ns, and
never so much that the SRAM's inputs keep less than the same 0.4 ns. No cell
is added or removed. The repair after routing runs three passes: each
repairs, on the routed and extracted result of the one before, what that
pass's newly routed nets still miss (run 14 lost up to 0.24 ns of setup and
gained 8 slew misses at fast on the nets that the first pass had buffered on
placement estimates; run 16's second pass left two setup misses and two
capacitance pins, which a third pass took out in trial run 17). Only the
first pass may add buffers for setup or split nets on placement estimates.
The second and third repair setup by sizing and pin swaps only, which keep
every routed net and its extraction, and repair slew and capacitance only on
nets that an extraction shows over a limit: their own, and the previous
pass's reports, which time one mode at one corner a session, since a session
that loads the slow and the fast corner together does not hold each pin to
its own corner's limit (run 19: the later passes' estimate-based repair put
sg13g2_buf_1 on 0.25 pF routes and lost 0.34 ns of setup; trial run 20: four
SRAM data pins over the fast limit that only the one-corner reports saw).
A pass can still leave a few misses of its own on nets that it loaded or
buffered on their estimates (run 21: one hold buffer at 316 fF; run 24: two
capacitance pins at slow, 0.31 and 0.065 pF against 0.30 and 0.064), so when
the third pass's reports show a hold endpoint or a slew or capacitance pin
off the output pads, a fourth pass repairs them (flow/eco.mk). The third
and later passes first touch up the routed core_clk tree, with edits on
short nets, whose new wires move arrivals little. Windows
of 0.32 ns are planned from 0.10 ns under the insertion budget (with the
session's late derate of 1.05) upwards in steps of 0.02 ns, and the first
whose plan keeps the predicted spread of the registers within 0.35 ns is
taken. For a window, padding stages come off the branches whose latest
register lies after it, from the chain's end, as long as no register below
falls before it, the first stage taken has an input net under 150 um, and
no SRAM clock below comes more than 0.79 ns (derated) ahead of the earliest
register that the plan predicts; chains go in front of the branches before
the window where the padded pin's net is under 150 um. Only where no
window at the budget then keeps the spread are the windows planned again
with trims on input nets up to 600 um, and that window is taken if it ends
lower. Run 27, before the touch-up, had a skew of 0.440 ns and an
insertion of 5.24 ns at slow; run 28, with a window forced down to the
budget and no SRAM guard, 0.262 and 5.002 ns, with weight SRAM 1 0.814 ns
ahead; run 29, with the window forced down and the guard, came out of the
second pass 0.3 ns later than run 28 and ended at 0.567 and 5.319 ns,
because the branches whose padding follows a net over 150 um, then the
limit, kept it; on that database trims at nets up to 600 um gave 0.340 and
5.023 ns in a trial. Run 30, with the window search, came out of the second
pass early and ended at 0.299 and 4.902 ns, with every budget of section
5.4 met (runs/closing_run29.rst). The touch-up takes off padding only, so a
branch that is late by its own buffers and wires stays late (run 48:
5.005 ns at slow, seven sinks over). After the repair passes, a clock trim
stage (flow/scripts/clock_trim.tcl) therefore sizes up, one step at a time,
the buffers on the clock paths of the sinks over 4.97 ns, measured as
scripts/check_clock_tree.tcl measures them: on the extraction, without
derates. Each step is the one that lowers the latest sink most, or else
the time over 4.97 ns in all, keeping the spread within 0.38 ns, the SRAM
lead within 0.78 ns, the monitor within 0.38 ns of the register mean, and
setup at slow and hold at fast no lower than before or zero. A figure that
is already over its limit when the round starts may not grow. A buffer is
sized only where the larger cell fits within 20 um of its place, so its nets
keep their extraction while the steps are timed. The sized buffers' nets are
then routed again, and since those routes move arrivals that the session
could not see, a new round starts from the routed result, up to three
rounds (flow/eco.mk). In the shift
mode, the scan inputs need over 2 ns of delay cells for hold at slow, because
the tester drives them 6 ns after the shift edge and the core_clk tree
reaches the chains' first registers about 8.3 ns after it; those cells drive
the route from the pad, whose delay came out up to 0.31 ns under the
repair's estimate. Each pass therefore gives a scan input path under 0.4 ns
of hold slack a further delay cell beside its register (sg13g2_dlygate4sd3_1);
their shift setup has over 9 ns to spare. Each transmit register drives its pad through a delay cell
(sg13g2_dlygate4sd1_1), because the transmit pins miss hold at the slow corner
by about 0.1 ns without it, where the forwarded clock's delay line is longest.

7.7 Placement
-------------

Global placement is timing-driven at a target density of 0.6. It reads the
flow constraints and the slow Liberty files before the chains are stitched,
because the scan-replaced netlist times without its chains and the stitch
keeps its order by location.

The tap array is the largest unit, at about 245,000 um2 of cells with the
weight registers, or 40 % of the cell area. At 0.6 it needs about 0.4 mm2,
twice the array channel west of the monitor's halo between line SRAMs 4 and 5.
It therefore fills the channel over the weight SRAMs and both vertical
channels through rows S and M, where the buses of line SRAMs 6 to 8 come up
from the logic band. The sum and result registers lie at the east end of the
weight SRAMs, next to the framer's path to the transmit pads.

Region guides found by hierarchy query were tried for the tap array, the
weight registers and the line slices (one box over the array channel), and for
the receive and transmit links along their pads. The placer spreads a guide's
cells evenly over its box, and treats a guide of several boxes as their
bounding box with the SRAMs inside it. The array then ran along the whole
3.4 mm channel, and core_clk setup at the placement estimate was -0.39 ns at a
density of 0.6 and -0.12 ns at 0.7, where the global router met overflow in
the channel. Without guides it was +0.70 ns, so the flow places without them.
The extents of the tap array's registers after placement are given in the
following table (core coordinates, run 8).

==============================  =====  ==================  ==================
Registers                       Count  x (um)              y (um)
==============================  =====  ==================  ==================
Operands (operand_i)            128    1,095 to 2,832      503 to 881
Products (product_i)            384    866 to 3,081        472 to 919
Products (product_q)            384    959 to 3,002        518 to 919
Sums (sum_i)                    28     2,425 to 2,664      450 to 786
Sums (sum_q)                    28     2,330 to 2,513      454 to 915
Result                          32     2,218 to 2,424      268 to 446
==============================  =====  ==================  ==================

8. Interface timing
===================

All budgets hold at the slow corner (1.08 V, 125 C) with 5 % OCV and at the fast
corner (1.32 V, -40 C). Setup uncertainty is 3 % of each period and hold
uncertainty 50 ps. The kit's 30 mA output pad takes about 4.1 ns into 10 pF at
the slow corner. The budgets are given in the following table.

=============  ====================================  ==================================================
Interface      Budget                                Implementation
=============  ====================================  ==================================================
Receive data   input delay 1.0 to 4.5 ns from        capture registers beside the pads on a short
               rx_clk at its pin                     rx_clk branch along the south edge
rx_ready       output delay 5.0 ns to rx_clk at its  a register of its own beside the pad, clocked from
               pin, 4 pF                             the rx_clk pad by its own branch, listed as a
                                                     timing offset
Transmit data  output delay -1.0 to 4.0 ns against   launched on the falling edge of tx_ref_clk beside
               tx_clk at its pin, 10 pF              the pads; tx_clk is tx_ref_clk through a delay
                                                     line of four sg13g2_dlygate4sd3_1 (2.41 ns slow,
                                                     1.03 ns fast) and the same pad type
tx_ready       input delay 0 to 5.0 ns against       captured on a branch three more delay cells behind
               tx_clk at its pin                     the forwarded clock's (1.81 ns slow, 0.76 ns
                                                     fast), then retimed to tx_ref_clk
Monitor        setup 1.5 ns, hold 0.4 ns, clock-to-  clocked from core_clk, its insertion balanced by
               out 3.0 ns, insertion 0.8 ns          the clock tree; its outputs go to registers first
Status         asynchronous, read as levels          bounded by set_max_delay of 8.5 ns
=============  ====================================  ==================================================

The transmit data leave the pad about 0.3 + 0.4 + 4.1 ns after the falling edge
of tx_ref_clk, and tx_clk leaves its pad about 0.3 + 2.4 + 4.1 ns after the
rising edge at the slow corner. Data therefore change about 3.3 ns after the
forwarded edge, inside the allowed window of 1.0 to 6.0 ns. Setup at slow needs
at least 1.1 ns of delay line and hold at fast allows at most 3.6 ns, so the
four-cell line meets both with margin. The delay line delays are the kit
Liberty's, and the pin figures are estimates until the layout is timed.

9. Test
=======

The chip has full scan in four chains of about equal length, from scan_in[3:0]
to scan_out[3:0], shifted at 25 MHz. Scan replacement runs after the power grid
and the chains are stitched after global placement by location, by the project's
own stitcher. A chain crosses from one clock domain or clock edge to another only
through a lockup latch (sg13g2_dllrq_1), which closes at the rising edge of the
launching clock. The falling-edge transmit registers stand at the head of their
chain, so no chain shifts twice in a cycle. The first stages of the synchronizers
are kept out of the chains, so no chain ends on one. The SRAMs are not scanned.
Clock gates are the kit's integrated clock gate, with the test enable driven by
scan_en.

The last flip-flop of a chain has no reset, so each scan_out pad is driven
through an AND gate with scan_en, and the pins are low in functional mode from
the reset on. The tester drives scan_in between 6 and 10 ns after the rising
edge of the shift clock, because the first flip-flops of the chains lie up to
5 ns of clock tree behind the pad, and reads scan_out within 10 ns before the
next rising edge. The shift constraints carry these figures.

10. Size
========

The parameter TAPS sets the number of taps. At TAPS = 8, the largest accepted
value, the first synthesis gives the cell counts in the following table (Yosys
with the kit's slow Liberty, before placement, buffers included).

==============  ======  =====
Unit            Cells   Flops
==============  ======  =====
tap_array       14,690  610
gap_pattern     3,271   684
corner_turn     1,597   902
weight_store    348     288
window_control  304     89
framer          192     85
link units      3,344   1,622
gfr_core        23,746  4,280
==============  ======  =====

TAPS = 6 and 7 give 19,936 and 21,991 cells in the core. The planned size of
about 31,000 cells is reached with TAPS = 8 once scan, clock trees, tie cells and
buffering are added, so TAPS is 8. Placement gives 41,098 standard cells (runs, trial placement).

11. Functional ECO stage
========================

A functional change to a laid-out chip is made as an ECO on its final
database. The RTL, model and bench changes are patches in eco/, which make
applies to a copy of the source, and the stage keeps every start cell that the
change does not touch. The stage was used twice: functional ECO 1 (the monitor
alarm on two successive readings, on release 1.1) and functional ECO 2 (the
transmit reset, the window issue rate and the taps below eight, on release
1.3). Both changes are now part of the RTL, and the chip is laid out from it.
Their make files (flow/eco1.mk, flow/eco2.mk), patches and sign-off
configurations stay in the tree outside the build, and run on a checkout of
commit 23ffb30 (make eco1-gds, make eco2-gds). The run records are
runs/eco1.rst and runs/eco2.rst.

11.1 Steps
----------

1. The patched RTL is synthesized with the chip's ORFS settings.
2. flow/scripts/eco_patch.py computes the netlist patch from the start
   database's netlist and that synthesized netlist. Registers, latches, clock
   gates, macros and pads are matched by name. Both netlists are simulated on
   the same random values of every register, macro and pad output, with
   scan_en and test_mode at 0; a register, macro or pad input whose value
   differs, or a register that only one netlist has, is a changed point. Each
   changed point's logic is then built from the synthesized netlist's cone,
   taking a net of the start wherever it carries the same values, or the same
   values in every pattern in which the cone's net is seen at a point, and
   copying a driving cell only where no start net serves. A start net is taken only
   while it has room under the fanout limit of 8; where none has, its gate is
   cloned or a buffer takes two of its loads. Synthesis buffers are not
   copied. New registers take the scan version of their cell, a removed
   register's place in its scan chain, its clock leaf and its scan enable.
   Cells that drive nothing afterwards are removed. The script checks the
   patched netlist against the synthesized one at every point on other random
   values than those that chose the patch, and fails on any difference. It
   writes the patch as a Tcl script of database edits and the scan chain
   report with the new registers in place.
3. flow/scripts/eco_functional.tcl applies the patch with the start's
   extracted parasitics on the kept nets, places each new cell at the mean of
   the cells on its nets, legalizes the new cells with every start cell
   locked, checks hold on the changed endpoints in the functional and shift
   modes, and takes the wires off every net whose pins changed. With
   ``FUNCTIONAL_REPAIR`` set, it also repairs slew, capacitance and setup of
   the new logic, and a repair phase on the routed, extracted database sizes
   cells for setup and adds hold cells.
4. The chip's repair sessions (flow/scripts/eco.tcl) route those nets, place
   the filler cells, check antennas and time each mode at each corner. The
   GDS is streamed, sealed and filled as the chip's, and
   flow/scripts/eco_fill.py then keeps the start's fill tiles on every layer
   outside 10 um of that layer's drawn change.

The options that a change may need are given in the following table.

=============================  ================================================
Option of eco_patch.py         Use
=============================  ================================================
``--keep``                     cells left out of the patch, such as spares
``--chain-place``              registers whose scan chain place the new
                               registers take, the chain closed over the others
``--exact --same-support``     a start net stands in only where it carries the
                               same values and depends on the same registers,
                               macros and ports
``--patterns``                 random patterns of the match and the check
=============================  ================================================

Random simulation is no proof, so sign-off's ``equiv`` check compares the
ECO's final netlist with the synthesized patched RTL formally.

12. Spare cells
===============

The released layout is the chip's final database with spare cells in its base
layers. Once the base layers are made, a late change is cheap only if it can be
made in the metal layers alone, by wiring up cells that are already on the die.
The spares are placed in sites that filler cells hold in the chip's final
database, so its placement, routing, clock trees and timing stay as they were
signed.

12.1 Changes provided for
-------------------------

The spares are sized for the late changes that this chip is most likely to
need, all in the core_clk domain:

- a register's next state or enable in the configuration registers
  (cfg_regs), the sensor interface (sensor_if), the framer's header fields, or
  the window and gap-pattern control (window_control, gap_pattern);
- a changed comparison, such as a limit check of the monitor readings or a
  window bound;
- a new or changed status or alarm bit.

Such a change needs a few gates of the kinds that the control units already
use, and now and then a flip-flop.

12.2 Mix
--------

The mix follows the control units' own cell use. scripts/spare_mix.py
synthesizes cfg_regs, sensor_if, framer, window_control and gap_pattern alone
with the kit's typical Liberty and counts their cells by family, which gives
the following table (4,282 cells; seven clock gates are left out).

================  =====  ======  ==================
Family            Cells  Share   Spare type
================  =====  ======  ==================
Flip-flop         1,045  24.4 %  sg13g2_sdfrbpq_1
NAND, AND         811    19.0 %  sg13g2_nand2_1
NOR, OR           474    11.1 %  sg13g2_nor2_1
Inverter          288    6.7 %   sg13g2_inv_1
Buffer            0      0.0 %   sg13g2_buf_1
AND-OR (invert)   642    15.0 %  sg13g2_a21oi_1
OR-AND (invert)   440    10.3 %  sg13g2_o21ai_1
Multiplexer       431    10.1 %  sg13g2_mux2_1
XOR, XNOR         144    3.4 %   sg13g2_xor2_1
================  =====  ======  ==================

Every cluster holds at least one spare of each type, and its further spares
go to the types whose share of the cluster lies furthest below their share
in the table. The spare flip-flop is the scan flip-flop with reset that the
flow uses for every register, so that a new register can take the same place
in the design as the others.

12.3 Count and clusters
-----------------------

The spares number about 1 % of the placed standard cells. They stand in
clusters, and flow/scripts/spares_plan.py places the clusters as follows:

1. A candidate centre lies on a 20 um grid and needs, in the 80 um square
   around it, twice the row length of its cluster in free sites and more free
   runs of a flip-flop's width than the cluster has flip-flops. Centres within
   10 um of a macro or a pad, or within 50 um of the monitor (its 40 um halo
   and 10 um), are left out.
2. Control clusters cover the registers of the five control units. Each is
   put at the candidate that reaches the most registers not yet covered within
   150 um, until every control register is covered. A register in rows too
   full for a cluster within 150 um is covered from up to 250 um (run 49:
   the gap-pattern unit's bin_slot[1] register lay 203 um from the nearest
   centre with room).
3. General clusters cover the rest of the core. The core is divided into
   tiles of about 450 um, and each tile with 200 standard cells or more that
   holds no cluster yet gets one at the candidate nearest its cells' mean. A
   crowded tile may take a centre up to 100 um outside its edge.
4. Control clusters hold 1.6 times as many spares as general ones, and the
   sizes are chosen so that the total comes to 1 % of the placed standard
   cells.
5. The inputs of one or more spares share a tie cell, and each such tie
   group is placed side by side, the tie among its spares, in one run of free
   sites within 40 um of the cluster's centre. Where no run so near holds the
   whole group, the tie goes beside its largest spare and the others into a
   run of their own. Among the runs in reach, the one crossed by the fewest
   routed Metal1 and Metal2 wires and Via1 cuts of the start is taken, with
   10 um of distance counted as one crossing, because the router must move a
   wire that crosses a new cell or its tie net.
6. A group starts and ends an even number of sites into its run, and an odd
   group starts one site late. The filler cells of a run are two-site cells
   from its left end with one single-site cell at the right end of an odd
   run, so the fillers on either side of the group keep their places.

The plan of the chip's final database of run 51, equal to run 49's, is given
in the following table (build/spares/reports/spares_plan.rpt).

================================================  ==========================
Figure                                            Plan
================================================  ==========================
Placed standard cells of the chip                 42,856
Spares (0.97 %)                                   417
Tie cells and tie nets                            158
Clusters                                          14 control of 18 spares,
                                                  15 general of 11
Control registers covered                         1,038, farthest 203 um from
                                                  a cluster centre
Farthest tie group from its cluster's centre      75 um
================================================  ==========================

A control cluster holds 4 flip-flops, 3 NAND, 2 each of NOR, AND-OR-invert,
OR-AND-invert and multiplexer, and one each of the inverter, buffer and XOR.
A general cluster holds 2 flip-flops, 2 NAND and one of each other type. The
spares by type are given in the following table.

==================  =====
Spare type          Count
==================  =====
sg13g2_sdfrbpq_1    86
sg13g2_nand2_1      72
sg13g2_nor2_1       43
sg13g2_a21oi_1      43
sg13g2_o21ai_1      43
sg13g2_mux2_1       43
sg13g2_inv_1        29
sg13g2_buf_1        29
sg13g2_xor2_1       29
==================  =====

12.4 Ties
---------

Every spare input is tied low through an sg13g2_tielo of its own cluster, and
every output is left open, so that the spares switch nothing. A spare
flip-flop's clock, reset, scan enable, scan data and data pins are tied low as
well. It is then held in reset with its output at 0, and it is on no clock
tree and no scan chain. All inputs of a spare are on one tie cell, which
serves further spares of its cluster up to eight pins, the kit's fanout limit. Spares and ties are
marked dont_touch, so that later repair leaves them in place.

12.5 Using a spare
------------------

A later metal-only change uses the spare list (integration notes, section 8),
which gives each spare's instance, master, place and tie net. A spare input
is freed by cutting its branch of the tie net, and the new wiring is drawn on
Metal1 to Metal5 with the base layers unchanged.

A spare flip-flop is connected to core_clk at a leaf of the tree:

1. scripts/check_spare_clock.tcl (make check-spare-clock) lists, for each
   cluster, the nearest core_clk leaf buffer within 150 um that drives a
   register, has true polarity, is not behind a clock gate and has room under
   the fanout limit of 8. Where a cluster has none, it names the nearest tree
   buffer of true polarity with room for one more load. It fails when a
   cluster has neither.
2. The change cuts the flip-flop's CLK from its tie and wires it to that
   buffer's output net, and its RESET_B to the core reset of the unit that it
   serves. It must then be timed with extracted parasitics at every mode and
   corner, since the extra load moves the leaf's arrival and the skew of its
   registers.
3. The new flip-flop is on no scan chain. Where it must be, it is stitched
   into the chain in the same change and the scan chain report is updated.

12.6 The stage
--------------

The spares are added to the chip's final database, build/chip/final.odb, by
make spares (flow/spares.mk):

1. scripts/spare_mix.py gives the mix, and a session of
   flow/scripts/spares.tcl lists the start database's filler cells, standard
   cells, registers and macros with their places, and writes its DEF for the
   routed wires.
2. flow/scripts/spares_plan.py writes the plan as a Tcl script of spares,
   ties and tie nets, and a report (build/spares/reports/spares_plan.rpt).
3. flow/scripts/spares.tcl removes the filler cells, creates the spares and
   ties at their planned sites, legalizes them with every start cell locked
   (which moves none of them), joins their supplies, connects the ties and
   routes the tie nets globally. It fails if a start cell moved, an input or
   a supply pin is left open or an output is connected.
4. The release's repair sessions (flow/scripts/eco.tcl) route the tie nets,
   place the filler cells, check antennas and time each mode at each corner.
   The GDS is streamed, sealed and filled as the chip's, and
   flow/scripts/eco_fill.py keeps the chip's fill outside 10 um of each
   layer's drawn change.

Its sign-off configuration is signoff/gfr_chip_spares.toml, with the chip's
limits (signoff/gfr_chip_spares.limits.toml), the chip's RTL as its design,
its synthesized netlist for the equivalence check, and the chip's final
database as the frozen start. Ports, pins, pin order, outline,
placement, logic and the clock tree are kept, with the spare flip-flops
listed as exceptions, because both checks count a new register as a change.
The goals were set from the plan before the stage was run, as given in the
following table.

=================  =====  =====================================================
Figure             Goal   Reason
=================  =====  =====================================================
cells_added        575    417 spares and 158 tie cells
cells_removed      0      no start cell is removed
cells_moved        0      every start cell is locked
nets_rerouted      250    158 tie nets and a few routed neighbours near each
                          of the 29 clusters
=================  =====  =====================================================
