..
   ===========================================================================
   integration.rst
   Notes for chip integration
   ===========================================================================

=====================================
GFR chip: integration notes
=====================================

1. Design
=========

The chip is one level, ``gfr_chip``, with its pad ring, and is integrated as a
die of 4,504 x 1,858 um, seal ring included, in the predecessor's 80-lead
ceramic flat pack. Its 77 pads are 55 signal pads, the monitor's analog supply
pair, four core supply pairs and six I/O supply pairs. The bonding list assigns
them to the leads.

The port slacks of section 3.1 come from the sign-off run of run 16
(runs/closing_run16.rst), the hand-off read-back of section 2 from run 14's
views (runs/closing_run14.rst, section 4), the forwarded clock's figures of
section 3.2 from run 7's views, the supply figures from run 8
(runs/routed_repair.rst), and the results of section 8 from run 14, unless a
figure is marked as an estimate or as to be measured. None of these runs is
signed off. The open items are listed in section 8.

2. Hand-off views
=================

The views are written from the final database by ``make handoff`` and read
back by ``make handoff-check``. They are listed in the following table.

=====================  ===================================  ===========================
View                   Contents                             Read back by
=====================  ===================================  ===========================
gfr_chip.gds           layout with seal ring and fill       KLayout, against the LEF
gfr_chip.lef           abstract, pins on TopMetal2          OpenROAD, with the Liberty
gfr_chip_slow.lib,     timing model of the functional       OpenROAD, in a wrapper, one
gfr_chip_fast.lib      mode at 1.08 V, 125 C and at         corner a session
                       1.32 V, -40 C
gfr_chip.v             netlist of every cell with logic,    OpenSTA, with SPEF and SDC
                       supply pads included
gfr_chip_slow.spef,    parasitics, capacitance x 1.12 at    OpenSTA
gfr_chip_fast.spef     slow and x 0.88 at fast
gfr_chip_func.sdc,     constraints of the two modes         OpenSTA
gfr_chip_shift.sdc
=====================  ===================================  ===========================

Read back in OpenSTA, the netlist, SPEF and SDC give sign-off's worst slacks to
the picosecond in both modes and corners. The GDS matches the abstract's
outline, and each of its 77 pin shapes is drawn and labelled.

The Liberty models must be used with three limits. They carry no OCV derate,
because the model writer leaves the constraints' derates out, and no driving
cell, which is left out so that the board's own driver is not counted twice.
At the receive pins they are therefore up to 0.39 ns optimistic against
sign-off in run 14's views (0.54 ns in run 7's). They model the functional mode only, in which scan_out has no arc.
They also give the forwarded clock tx_clk no delay from tx_ref_clk, so the
transmit pins must be timed from the figures of section 3.2. The differences
are tabled in the run records "Hand-off views of run 7", section 4, and
"Run 14: the closing run of commit d903b0b", section 4.

3. Ports and timing
===================

3.1 Budgets and slack
---------------------

The pins, clocks and budgets are those of the interface specification
(section 2) and the design specification (section 8). The constraints drive
every input by an sg13g2_buf_4. Setup uncertainty is 3 % of each period, hold
uncertainty is 50 ps, and both corners are timed with 5 % OCV. Each budget,
with the load it assumes and the worst slack of its group at sign-off, is
given in the following table.

==========================  ==========  =========================  =====  ================  ================
Ports                       Reference   Budget (ns)                Load   Setup slack       Hold slack
                                                                   (pF)   slow / fast (ns)  slow / fast (ns)
==========================  ==========  =========================  =====  ================  ================
rx_data, rx_valid, rx_sol   rx_clk      input delay 1.0 to 4.5     --     4.28 / 4.85       0.28 / 0.67
rx_ready                    rx_clk      output delay -1.0 to 5.0   4      -0.07 / 2.61      3.05 / 0.49
tx_data, tx_valid, tx_sol   tx_clk      output delay -1.0 to 4.0   10     1.28 / 0.76       1.22 / 2.72
tx_ready                    tx_clk      input delay 0.0 to 5.0     --     0.15 / 2.85       2.93 / 1.17
status[1:0]                 --          max delay 8.5              10     2.57 / 6.02       --
rst_n                       --          max delay 8.5              --     6.81 / 7.81       --
scan_in[3:0], shift         core_clk    input delay 6.0 to 10.0    --     9.54 / 9.26       -0.16 / 3.13
scan_out[3:0], shift        core_clk    output delay 0.0 to 10.0   10     14.05 / 22.30     11.88 / 4.78
==========================  ==========  =========================  =====  ================  ================

Rows without "shift" are of the functional mode. The references are the
clock edges at the chip's pins. Each group's slack is its worst path in
sign-off's timing reports of run 16. rx_ready misses its budget by 0.07 ns at
slow, so a receiver that needs the full 5.0 ns of output delay cannot be met
yet. scan_in[3] misses hold at slow by 0.16 ns in run 16 (met in trial run
18, which has not been through a closing run). In the shift mode the period is 40 ns. The link pins
are not timed there, because every register they meet takes its scan input and
the tester masks the link outputs.

3.2 Forwarded clock
-------------------

tx_clk is tx_ref_clk through a delay line and an output pad. Timed from run
7's hand-off netlist, SPEF and constraints into 10 pF, it leaves its pin 8.64 to
9.66 ns after the edge of tx_ref_clk at slow and 3.65 to 4.08 ns after it at
fast, the first figure early and the second late. The transmit pins are
launched on the falling edge of tx_ref_clk and are met against tx_clk with the
slacks of section 3.1.

4. Supplies
===========

Core power is the project's workload power of run 8: the testbench's sustained
workload run on the final netlist in Icarus, one steady output line of
20.5 us, read into OpenSTA at the typical corner (1.20 V, 25 C) with extracted
parasitics. It is an estimate, because the SRAM, the monitor and the analog
pads have a typical view only and sign-off's own power check cannot build the
chip's netlist (section 8). The supply pads and their currents are given in
the following table.

=============  ====================  ========  ==================================
Supply         Pads                  Volts     Current
=============  ====================  ========  ==================================
VDD, VSS       4 pairs: north 2,     1.20      51 mA in all (60.9 mW), estimate
               east 1, west 1
IOVDD, IOVSS   6 pairs: south 4,     3.3       to be measured
               north 1, west 1
AVDD, AVSS     1 pair, north-east    1.2       at most 3 mA, estimate
=============  ====================  ========  ==================================

Of the 60.9 mW, clock trees take 19.1 mW, registers 16.0 mW, logic 10.7 mW and
the SRAMs 15.0 mW. The pad cells take a further 75.4 mW in the same workload.
How that divides between the core and the I/O supply was not worked out, so
the I/O current is left to be measured. The AVDD figure is the customer's
provisional figure for the monitor. At the core power the grid drops 9.13 mV
on VDD and 9.34 mV on VSS (0.76 and 0.78 %), fed at the supply pads only.

5. Board and package
====================

The pads follow the order of section 6 of the design specification. The link
pins keep the predecessor's south-edge order, so the board is unchanged. The
monitor's AVDD and AVSS pads must be supplied at 1.2 V from their own analog
supply and are not joined to the core supply on the die.

The receiver of rx_ready must present at most 4 pF, because the 4.7 ns from the
rx_clk pin edge to the rx_ready pin leaves no margin for 10 pF. The transmit
pins are timed into 10 pF against the forwarded tx_clk.

6. Monitor
==========

6.1 Placeholder
---------------

The temperature and supply monitor ``ts_monitor`` is a black box of 320 x
260 um. Its views hold the customer's provisional figures: setup 1.5 ns, hold
0.4 ns, clock-to-output 3.0 ns and 0.8 ns of clock insertion, with twice the
OCV derate of the logic in both modes. The layout is a placeholder that
carries only the outline and the pin shapes, made from the LEF by the
monitor's generator. ``make check-monitor-views`` holds the four views to these
figures and to each other.

The monitor is placed in R0 with its lower-left corner at (3,783.36,
1,194.48) um from the die origin. Its pins are given in the following table,
in the monitor's own coordinates.

===================  ==========  =========  ===================================
Pins                 Direction   Layers     Shape (um)
===================  ==========  =========  ===================================
CLK, RST_N, START,   input       Metal3     1.0 x 0.3 on the west edge, from
SEL                                         y = 9.93 (CLK) upwards
DONE, VALUE[11:0]    output      Metal3     1.0 x 0.3 on the west edge, up to
                                            y = 53.07 (VALUE[11])
AVDD                 supply      Metal2,    x 100 to 130, y 255 to 260
                                 Metal3
AVSS                 ground      Metal2,    x 200 to 230, y 255 to 260
                                 Metal3
===================  ==========  =========  ===================================

6.2 Halo, fill and rails
------------------------

A halo of 40 um surrounds the monitor, from (3,743.36, 1,154.48) to
(4,143.36, 1,494.48) um on the die. It holds no cells and no core routing. A
placement blockage covers it, and routing obstructions cover Metal1 to
TopMetal2, except for a window on Metal2 and Metal3 in front of the digital
pins and the columns of the two supply rails. The fill step marks the halo as
a no-fill area. In the GDS of run 7 these marks cover the halo on Activ,
GatPoly and all seven metal layers, and no fill shape lies within 1 um of it.
No core strap crosses the monitor or its halo.

AVDD and AVSS each run on Metal2 and Metal3 together, straight from the analog
pad's core-side pin to the monitor's pin, 24.77 um wide and about 90 um long,
with Via2 arrays of 52 x 8 cuts at both ends. The project's analog-rail check
reads 1.04 mV of drop for supply and return together at 3 mA on run 7.

6.3 Replacing the placeholder
-----------------------------

The analog layout replaces the placeholder as a GDS cell named ``ts_monitor``
with its origin at the lower-left corner of the outline. It must keep the
outline and every pin shape of the LEF, with a label of the pin's name on the
layer's text purpose inside each shape, and must draw nothing outside the
outline. The GDS stage merges the cell by name, so the layout file is put in
place of the placeholder, the stage is run again, and ``make
check-monitor-views`` is run on the new layout. The LEF changes only if
pins move, in which case the floorplan, the rails and the halo's routing
window must follow.

In run 7 the monitor has no transistors drawn, so sign-off's LVS takes it as a
black box, as it takes the kit's SRAMs, I/O cells and bond pads. Its pins are
compared, and spacing and shorts to its metal are checked. Once the analog
layout is in, LVS needs the monitor's SPICE netlist, or an earlier run in which
DRC and LVS passed on that same GDS. Its Liberty stays provisional until the
monitor is characterised.

7. Test
=======

Scan test uses test_mode = 1 and scan_en = 1 with core_clk, rx_clk and
tx_ref_clk driven in phase at 25 MHz. The four chains run from scan_in[k] to
scan_out[k]. Chain 0 starts with the falling-edge transmit registers and
shows its pattern one cycle earlier than its length, as the chain report says.
The SRAMs are not covered by scan.

8. What was run
===============

The runs behind this document and their results are given in the following
table.

===============================  ===============================================
Run                              Result
===============================  ===============================================
Sign-off, run 16, every check    failed on shift hold at slow (-0.157 ns,
                                 scan_in[3]) only; open: setup -0.117 ns at
                                 slow (2 endpoints), rx_ready -0.071 ns, 2
                                 capacitance pins at slow; DRC and LVS pass;
                                 hand-off views not built from run 16
Clock trees, run 16              core_clk registers 1.07 ns apart at slow,
                                 insertion 8.46 ns at slow
IR drop, workload, run 16        0.77 % on VDD and 0.79 % on VSS at 62.8 mW
Sign-off, run 14, every check    failed on three stale pending rows only;
                                 open: setup -0.308 ns at slow (16
                                 endpoints), rx_ready -0.071 ns, 14 slew and
                                 18 capacitance pins at slow; hold met at
                                 every corner in both modes, no antenna net
LVS, run 14                      passes, with the monitor as a black box
DRC, run 14                      front, back, wells and density decks clean
                                 but for the kit's Pad.fR markers, which
                                 sign-off does not count; extra rules not run
Hand-off views, run 14           written and read back in OpenROAD, OpenSTA and
                                 KLayout with no mismatch; Liberty port timing
                                 against sign-off in runs/closing_run14.rst
Monitor views, run 14            pass: outline, timing figures and the pins of
                                 LEF, Liberty, Verilog and GDS agree
IR drop, workload, run 14        0.77 % on VDD and 0.79 % on VSS at 62.5 mW
Analog rail, run 14              1.04 mV at 3 mA
Clock trees, run 14              core_clk registers 0.47 ns apart at slow, over
                                 the 0.40 ns budget; insertion 7.70 ns at slow
===============================  ===============================================

The following were not run:

* sign-off's power, ir and gatesim checks, which stop on the flattened netlist
  of the analog pads (the project's workload power and IR-drop check stand in),
* a measurement or estimate of the I/O supply current,
* Liberty of the shift mode and of the typical corner,
* any check of the analog monitor itself, whose layout does not exist yet.
