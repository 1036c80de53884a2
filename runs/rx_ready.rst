..
   ===========================================================================
   runs/rx_ready.rst
   rx_ready output timing against its budget
   ===========================================================================

====================================
Run record: rx_ready output timing
====================================

1. Path
=======

rx_ready is launched by ``u_core.u_rx_link.u_ready_pin`` on rx_clk and leaves
through the 30 mA output pad ``u_pad_rx_ready`` into the 4 pF board load. The
rx_ready pad lies 1.69 mm east of the rx_clk pad on the south edge, so either
the clock or the data has to cross that distance. The budget counts from the
rx_clk edge at its pin: the 10.0 ns period less 0.3 ns of setup uncertainty
and the 5.0 ns output delay leaves 4.7 ns at the slow corner (1.08 V, 125 C),
with every cell and net derated by 5 %. The budget and the load are fixed by
the specification.

In run 7 the register sat beside the rx_ready pad and its clock came from the
rx_clk pad through a buf_16 and two buf_8 repeaters. Sign-off read the path
as follows (slow corner, extracted parasitics):

::

  0.4585 ^ u_pad_rx_clk/p2c (sg13g2_IOPadIn)
  0.6233 ^ rx_ready_clock_buffer7869/X (sg13g2_buf_16)
  0.7731 ^ rx_ready_clock_repeater_17870/X (sg13g2_buf_8)
  0.9311 ^ rx_ready_clock_repeater_27871/X (sg13g2_buf_8)
  0.9409 ^ u_core.u_rx_link.u_ready_pin/CLK (sg13g2_sdfrbp_2)
  1.4512 ^ u_core.u_rx_link.u_ready_pin/Q (sg13g2_sdfrbp_2)
  5.0751 ^ u_pad_rx_ready/pad (sg13g2_IOPadOut30mA)
  -0.3751   slack (VIOLATED)

The output pad alone takes 3.62 ns, and its input edge arrives at 0.22 ns
because the register's Q drives the 37 fF pad pin directly.

2. Method
=========

Each attempt is a Tcl script that opens the run 7 routed database, edits it
in memory, legalizes the placement, removes the wires of every net on a new
or moved cell, and routes again. The global router plans every net and the
detailed router routes the nets that have no wires. Every attempt ended with
no routing violation, and the unchanged nets of the path kept their run 7
parasitics (the rx_ready pad net reads 49 fF in run 7 and in attempt 1). The
database is then extracted as sign-off extracts it (the kit's OpenRCX pattern
rules, the sign-off via resistances, capacitance scaled by 1.12 for the slow
corner) and timed with the functional constraints, propagated clocks and
on-chip variation. The same procedure on the unchanged run 7 database gives
-0.3751 ns, exactly the sign-off figure.

Global-route parasitics were tried first and put the run 7 path at
-0.703 ns, 0.33 ns worse than extraction, because each 570 um branch segment
was estimated at 105 fF against 51 fF extracted. They were not used further.

3. Attempts
===========

Attempt 1: one stage on a wide Metal5 wire
------------------------------------------

The branch wire extracts at 0.44 ohm/um and 0.091 fF/um, so its 1.69 mm have
0.74 kohm and 153 fF. Its own distributed delay (0.38 RC) is 0.04 ns, and a
buf_16 adds about 0.13 ns of intrinsic delay per stage at these edges. With
the intrinsic delay included, the best stage count is
sqrt(0.38 RC / (t_int + R_drive C_in)) = 0.6, so the buffer beside the rx_clk
pad drives the register with no repeater. A rule of twice the width and
spacing on Metal5 was assigned to the branch.

Left to the flow's layers, the global router put the branch on Metal3 at the
default width, where the rule has no effect. The branch fell from 0.482 to
0.239 ns. The slower edge at the clock pin (0.13 ns against 0.06 ns) added
36 ps to the clock-to-output delay.

Attempt 2: register beside the rx_clk pad
-----------------------------------------

The register was placed on the second row beside the rx_clk pad and clocked
from the pad net itself, so the branch is 3 ps of wire. A buf_16 beside the
register drives the 1.70 mm to the rx_ready pad and the scan path there, with
no repeater for the same reason as in attempt 1, and the wide rule was again
assigned. The router again used Metal3. The register now drives only the
buffer (19 fF), but the long wire hands the pad a 0.29 ns edge, and the pad
takes 3.65 ns. The data pins of the register (D, scan data, scan enable,
reset) are now 1.7 mm from their drivers and are left unbuffered here.

Attempt 3: edge into the output pad
-----------------------------------

The report of run 7 shows the pad pin's 0.22 ns edge, which costs the pad
about 60 ps over a sharp one. A buf_8 beside the register takes the pad pin
alone, and the scan path stays on the register. The register was also made
a sg13g2_sdfrbpq_2, which has no Q_N (unused here) and is faster at this
light load. The branch is that of attempt 1, held to Metal4 and Metal5
for the new routes, so that the wide rule took effect (0.4 um on Metal5 for
1684 um). The extraction gives the wide wire the same resistance as the
default one (741 ohm), so the rule gains nothing at sign-off. The first run
of this attempt kept the sg13g2_sdfrbp_2, because replace_cell left the cell
unchanged, and is listed as 3a. The buf_8 costs 0.14 to 0.16 ns and saves
0.06 ns in the pad and 0.06 to 0.11 ns in the register, so the edge into the
pad is no longer the problem but the path gains only 14 ps over attempt 1.

4. Results
==========

The following table gives the parts of the path for each attempt. All are
on the run 7 database, slow corner, sign-off extraction and 5 % derate.
Pad input is the rx_clk pin through the input pad, the clock branch runs from
the input pad to the register's clock pin, and the wire to the pad includes
any buffer between the register and the output pad. The required time is
4.700 ns throughout.

=======  ===========================  ======  ======  ======  ======  ======  =======  =======
No.      Change                       Pad     Clock   Clock   Wire    Output  Arrival  Slack
                                      input   branch  to Q    to pad  pad
                                      (ns)    (ns)    (ns)    (ns)    (ns)    (ns)     (ns)
=======  ===========================  ======  ======  ======  ======  ======  =======  =======
Run 7    buf_16 and two buf_8         0.459   0.482   0.510   0.008   3.616   5.075    -0.375
1        one buf_16, no repeater      0.459   0.239   0.546   0.008   3.616   4.868    -0.168
2        register at rx_clk pad       0.447   0.003   0.476   0.268   3.650   4.844    -0.144
3a       1 with a buf_8 at the pad    0.458   0.240   0.482   0.149   3.555   4.883    -0.183
3        3a with sg13g2_sdfrbpq_2     0.458   0.241   0.436   0.163   3.555   4.854    -0.154
=======  ===========================  ======  ======  ======  ======  ======  =======  =======

5. Limit
========

All three attempts miss. Two parts of the path are fixed. The pin and the
input pad take 0.45 ns, set by the sign-off's port driver (sg13g2_buf_4 into
the pad's 244 fF) and the input pad. The output pad's slow table gives
3.365 ns into 4 pF even with a 20 ps input edge, 3.533 ns derated, and the
30 mA pad is the strongest output pad of the kit. Together they leave
0.71 ns of the 4.7 ns for the register's clock, its clock-to-output delay and
the 1.7 mm. The register alone needs 0.33 to 0.48 ns there, and crossing the
1.7 mm costs at least 0.24 ns with a buf_16 on either side of the register,
while every buffer added to sharpen the pad's edge costs about as much as it
saves.

The remaining lever is the distance. With the rx_ready pad beside the rx_clk
pad, the register of attempt 2 could drive its pad pin directly (0.53 ns into
49 fF with a 0.10 ns clock edge, from the Liberty table) and the path would
arrive at about 4.61 ns (+0.09 ns). That is an estimate from the measured
parts, not a run.

6. Flow change and open items
=============================

Attempt 2 is the best by 10 ps and is proposed for the clock tree stage: the
rx_ready register is placed beside the rx_clk pad and clocked from the pad
net, and one buf_16 beside it drives the rx_ready pad, held from later repair.
The three-stage branch goes. The reason of the register's offset entry in
the sign-off configuration must then say that it sits beside the rx_clk pad.
With this change rx_ready still misses by about 0.14 ns, so it stays an open sign-off
item until the pad order or the budget changes.

The rule of twice the width on Metal5 is left out of the change. The flow's
global routing puts the branch or data route on Metal3, and even on Metal5
the sign-off extraction gives the wide wire the resistance of the default
one.

The changed clock tree stage was run once on the placed database of run 7.
It placed the register at x = 360 um beside the rx_clk pad with its clock pin
on the pad net, put the buf_16 at x = 384 um driving the pad pin alone, and
its repair buffered the register's data, scan enable and reset pins. The
stages after it were not run.

Not checked: the attempts were timed at the slow corner only, hold of
rx_ready and the clock-pin slew at the typical corner were not rerun, and
sign-off did not run on any of the edited databases. In attempt 2 itself the
register's data and scan pins stayed on unbuffered 1.7 mm wires.

7. Register type, release 2.1
=============================

The flip-flop of attempt 3 was taken into the flow for release 2.1 without
its buffer at the pad, on the path of attempt 2 that the flow builds. The
scan replace stage makes the rx_ready register a sg13g2_sdfrbpq_2 in place
of the sg13g2_sdfrbp_2 that the scan swap picks
(flow/scripts/scan_replace.tcl). Its Q drives only the buf_16 beside it,
about 20 fF, where the slow Liberty table gives 0.415 ns from the clock
against 0.454 ns at a 0.09 ns clock edge. Sign-off read the path of run 49
(release 2.1) against that of run 48 (release 2.0) as follows, in ns, at
the slow corner with extracted parasitics and the 5 % derate:

=========================  ==========  ==========
Part                       Run 48      Run 49
=========================  ==========  ==========
rx_clk pin and input pad   0.439       0.439
register, clock to Q       0.470       0.430
buf_16 and 1.7 mm          0.162       0.173
output pad into 4 pF       3.703       3.703
arrival                    4.775       4.745
slack                      -0.074      -0.045
=========================  ==========  ==========

The register gains 41 ps and its slower output edge (0.107 against
0.087 ns) costs 11 ps in the buf_16. rx_ready still misses by 0.045 ns, and
stays an open sign-off item until the pad order or the budget changes.
