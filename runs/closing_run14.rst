..
   ===========================================================================
   runs/closing_run14.rst
   Run 14: make signoff from a clean checkout of d903b0b
   ===========================================================================

=========================================
Run 14: the closing run of commit d903b0b
=========================================

1. How it was run
=================

``make signoff SIGNOFF="signoff run signoff/gfr_chip.toml --record"`` in a
clean clone of commit d903b0b, with an empty build folder and its own HOME,
in one piece from synthesis through the GDS, the whole sign-off run and the
project's own checks, at the thread counts that the Makefile pins (4 for the
stages, 8 for detailed routing and the repair's routing, ``signoff -j 4``),
from 09:36 to 11:48 UTC. ``--record`` wrote runs/signoff.csv, which is
committed as written (e93dd9a).

Its flow differs from run 9's (48fec38) in three ways: the shift constraints
of b35dc5c, the clock stage's buf_16 on tree nets across an SRAM row or over
300 um (33 buffers), and the repair after routing, which routes only the
nets whose pins it changed or moved (1,305 of 43,139 in trial run 12) and
takes up to four antenna rounds (runs/clock_tree.rst, sections 5 and 6).

2. Verdict
==========

SIGNOFF FAIL. Besides the rows of signoff/pending it failed on three rows
under which nothing failed any longer: hold in func, hold in shift and the
antenna nets. They are removed from the pending list in e93dd9a, and the
other rows carry run 14's figures. Sign-off was run once more on run 14's
database with that pending list; its verdict is in section 6.

3. Figures
==========

Sign-off (build/signoff/gfr_chip of the clone):

=================================  ===================  ====================
Figure                             Run 9                Run 14
=================================  ===================  ====================
Setup, func, slow                  -8.06 ns, 78 endp.   -0.308 ns, 16 endp.
TNS, func, slow                    -119.4 ns            -2.25 ns
Setup, func, typical / fast        -1.71 / met          +0.937 / +0.556 ns
Setup, shift, slow / typ / fast    met                  +1.289 / +0.222 / 0 ns
Hold, func, slow / typ / fast      -0.133 / -0.082 /    +0.266 / +0.123 /
                                   -0.157 ns            +0.044 ns
Hold, shift, slow / typ / fast     -0.656 ns (slow)     +0.266 / +0.123 /
                                                        +0.044 ns
rx_ready, output setup             -0.071 ns            -0.071 ns
Slew / capacitance pins, slow      14 / 8               14 / 18
Antenna nets                       2                    0
DRC, main decks                    nothing counted      nothing counted
LVS                                25 of 25             25 of 25
Placed standard cells              43,726               42,558
Cell area                          701,766 um2          685,223 um2
Wire length                        2.98 m               2.93 m
=================================  ===================  ====================

The worst setup path runs from the weight SRAM's A_DOUT[33] into
weights[97]; the others of the 16 are weight registers through the tap array
into its products. The DRC run counted nothing in the front, back, wells and
density decks; it noted 1,020 Pad.fR markers where the kit's bond pad meets
its I/O cell, inside black boxes, and did not run the extra rules
(``[decks] extra_rules = false``).

Own checks of the same ``make signoff``:

=================================  ==============================================
Check                              Run 14
=================================  ==============================================
Scan shift, final netlist          pass, all four chains
Reset, four-state, final netlist   pass
Utilization                        56.3 % (51.7 % at synthesis, limit 70 %)
Clock tree, slow                   fail: core_clk registers 7.236 to 7.701 ns,
                                   skew 0.465 ns (budget 0.40), insertion
                                   7.701 ns (budget 5.0); rx_clk 0.260 ns,
                                   tx_ref_clk 0.296 ns
Clock tree, fast                   fail: core_clk skew 0.345 ns; monitor
                                   +0.462 ns from the register mean; receive
                                   port registers latest 1.151 ns (budget 1.1)
Analog rail                        pass, 1.042 mV at 3 mA
IR drop, typical, workload         pass, VDD 9.24 mV, VSS 9.42 mV at 62.5 mW
Signal layers                      pass
Fill keep-out                      pass
Bonding list                       pass
Monitor views                      pass
=================================  ==============================================

4. Hand-off views
=================

``make handoff handoff-check handoff-compare`` ran on run 14's database and
GDS in the clone after the sign-off run. Every read-back passed: OpenROAD
read the LEF and both Liberty models, OpenSTA timed the netlist with each
corner's SPEF and each mode's SDC and read sign-off's worst setup and hold
slack to the picosecond (func slow -0.308 / +0.266 ns, fast +0.556 /
+0.044 ns; shift slow +1.289 / +0.266 ns, fast 0 / +0.044 ns), and KLayout
found the GDS's 4,504 x 1,858 um outline and all 77 pin shapes of the LEF's
61 pins drawn and labelled. The Liberty port timing against sign-off's:

==========================  ========  ======  =======  ========  ==========
Ports                       Figure    Corner  Liberty  Sign-off  Difference
==========================  ========  ======  =======  ========  ==========
rx_data, rx_valid, rx_sol   required  slow    9.469    9.080     +0.389
rx_data, rx_valid, rx_sol   required  fast    9.840    9.651     +0.189
rx_data, rx_valid, rx_sol   hold      slow    0.375    0.670     -0.295
rx_data, rx_valid, rx_sol   hold      fast    0.155    0.276     -0.121
rx_ready                    latest    slow    4.247    4.771     -0.524
rx_ready                    latest    fast    1.871    2.087     -0.216
rx_ready                    earliest  slow    4.081    4.103     -0.022
rx_ready                    earliest  fast    1.535    1.544     -0.009
==========================  ========  ======  =======  ========  ==========

The models carry no OCV derate, as described in the record of run 7's views,
so they are optimistic at the receive pins by up to 0.39 ns.

5. What limits the open rows
============================

- Setup: the derates on the core_clk tree below its root (run 14: 7.7 ns of
  insertion at slow, about 5.5 ns below the root). Trial run 11, timed on its
  own extraction without derates, read -0.16 ns instead of -1.28 ns.
- Electrical: detoured nets round the SRAM rows and line slice 2's SRAM
  data inputs.
- rx_ready: the 30 mA pad into the locked 4 pF (runs/rx_ready.rst).
- Clock tree: insertion and the gate and SRAM branches, as above.

6. Sign-off again on run 14's database
======================================

``signoff run signoff/gfr_chip.toml -j 4`` at commit e93dd9a (the pending
list without the three stale rows, and runs/signoff.csv as run 14 recorded
it), on run 14's database, GDS and netlist in the same clone, 13:21 to
14:05 UTC. This is a second sign-off run on the closing run's results, not
a ``make signoff`` from a clean checkout.

Verdict: SIGNOFF OPEN. 23 checks passed, the record among them; open are
slack (setup at slow, rx_ready), electrical, routing (the bond-pad ports,
a ``tool:`` row), and gatesim, power and ir (``tool:`` rows, the flattened
analog pad model). Every open item is on the pending list; setup,
rx_ready and electrical are design misses, not ``tool:`` rows.
