# GFR chip

The GFR chip is a staggered-PRI gap-filling azimuth resampler for the raw-data
path of a spaceborne SAR payload, in IHP SG13G2. It stores the nine newest
range lines of up to 2,048 bins in nine SRAMs and computes each output sample as
an eight-tap weighted sum across azimuth, with the weights chosen by the stagger
phase and by the pattern of blind samples, so that the bins blinded by the
staggered pulse intervals are filled and the lines are resampled onto a uniform
grid. Both links carry 16-bit complex samples at 100 MHz; the core runs at
117.5 MHz. The chip has 77 pads, eleven SRAM macros and a black-box temperature
and supply monitor.

![Routed chip](doc/figures/gfr_chip_routed.png)

The picture is the routed chip of run 32, release 1.1 (4,504 x 1,858 um):
bond pads around the edge, three SRAM rows, the monitor in the north-east
corner of the core with its halo, and the signal wiring on Metal1 to
Metal5. Releases 1.2 and 1.3 differ from it only around ECO 1's change and
the spare cells, which do not show at this scale.

![Spare cells](doc/figures/gfr_chip_spares.png)

The spare clusters of release 1.3 (red) over release 1.2's standard cells
(light blue), with the registers of the five control units in dark blue;
drawn by scripts/spares_image.py from the spare list (`make spares-image`).

## State of main: functional ECO 2, layout not closed

**The chip is not signed off, and ECO 2's layout misses timing.** Main
holds functional ECO 2, which mends the transmit reset, the window issue
rate and the taps below eight (doc/specification.rst, section 13). Its RTL
and bench are verified, and each new check fails on release 1.3's RTL. The
ECO was made as a placement and routing ECO on release 1.3's final
database (run 44, runs/eco2.rst), but its routed result misses setup by
1.41 ns at slow on four endpoints (the parser's kind register, through long
new nets on weak drivers, and the window sequencer's bin counter by
0.20 ns) and hold by 0.081 ns at fast on one endpoint, and three new pins
exceed the slew limit. Release 1.3 stays the latest layout that meets
timing apart from rx_ready.

Run 45 ran `signoff run signoff/gfr_chip_eco2.toml` and `make
eco2-own-checks` on that database (runs/eco2.rst, section 4):

| Check | Result |
|---|---|
| equiv | passed, 6 of 6: the ECO's netlist equals ECO 2's synthesized RTL |
| frozen | passed (ports, pins, pin order, outline) |
| slack | failed: setup -1.409 ns at slow (three endpoints), hold -0.081 ns at fast (one scan input); rx_ready -0.072 ns as before |
| electrical, clocks | failed: three slew and five capacitance pins at slow; clock slew up to 355.6 ps at 35 new registers' clock pins |
| parasitics | failed: 124 nets with no or partial parasitics, not traced |
| own checks | 9 of 11 passed; the clock tree at slow (skew 0.845 ns, insertion 5.488 ns) and the fill check failed |
| goals | cells added 1,133 (at most 1,400), removed 772 (800), moved 6 (50), resized 8; nets routed again 3,524, over the goal of 3,500 |
| drc, lvs | passed (3 of 3, 25 of 25) |
| verdict | SIGNOFF FAIL, 20 checks passed (drc and lvs among them); failed: parasitics, slack, clocks, electrical, goals (nets_rerouted 3,524 against 3,500), record (no row, run without --record); open: gatesim, routing, power, ir |

What ECO 2 changes from release 1.3:

- rst_n resets the transmit domain at once, whether tx_ref_clk runs or
  not, so no word of a new stream can leave before the transmit FIFO's read
  side has been cleared, and the transmit pins still change only at falling
  edges of tx_ref_clk. After power-on they are undefined until the first
  falling edge of tx_ref_clk (doc/interface.rst, section 8.1).
- A window starts in the cycle after the last bin of the one before, the
  parser takes the next packet's first word in the line_end cycle, and a
  line slot is free as soon as the window two lines back has issued its last
  bin, so lines of every length from 1 bin keep pace with the receive link
  (doc/interface.rst, section 6.2).
- With TAPS below 8 the tap array holds the TAPS newest lines.
- The ECO's bench adds tx_restart, issue_rate, taps_newest and reading_age to
  sign-off's runs, and four-state runs of a power-up state and of TAPS 6 to 8
  (doc/verification.rst, section 8). Each new check fails on release 1.3's
  RTL (make eco2-bench-unpatched, make eco2-xsim-unpatched, in CI).
- The interface and integration documents state rx_ready's fall, the reset
  minimum of 15 ns, one rule for tx_valid around a reset, the monitor's
  conversion protocol and the bounds that a test must assume.

The ECO's repair sessions size cells and add buffers judged by placement
estimates, and the routed result kept new nets of 0.23 to 0.27 pF on _1
drivers, which their sessions' own timing no longer showed (runs/eco2.rst,
section 6). Closing it needs the release's repair of the extracted slew and
capacitance misses (a buffer beside the driver of each net over its limit
on the extracted wires, flow/scripts/eco.tcl) in the ECO's routed repair,
or a new run of the whole flow from ECO 2's RTL.

## Release 1.3

Release 1.3 is release 1.2 with 432 spare cells in its base layers, commit
f2bcef7, rebuilt identical to the byte by run 43. It was built by run 40:
`make signoff`
from a clean checkout in one piece (15:55 to 18:43 UTC, 25 December, empty
HOME), which rebuilt releases 1.1 and 1.2, added the spares to release
1.2's database, and ran the three sign-offs and the project's own checks on
the three databases (runs/spares.rst).

| Sign-off run of run 40 | Verdict | Open or failed items |
|---|---|---|
| `signoff run signoff/gfr_chip.toml` (release 1.1's database) | SIGNOFF OPEN, 24 checks passed, record 18 of 18 | rx_ready and the four `tool:` rows |
| `signoff run signoff/gfr_chip_eco1.toml` (release 1.2's database) | SIGNOFF OPEN, 25 checks passed, record 18 of 18 | rx_ready and the four `tool:` rows |
| `signoff run signoff/gfr_chip_spares.toml --record` (release 1.3's database) | SIGNOFF OPEN, 24 checks passed | rx_ready and the four `tool:` rows |
| `signoff run signoff/gfr_chip_spares.toml --release` | SIGNOFF FAIL, 25 checks passed, the record check (18 of 18) among them | the same five items, which a release does not let stand |

Run 40 rebuilt releases 1.1 and 1.2 identical to the byte to run 38's
rebuild, and every one of the project's own checks passed on all three
databases (10 on release 1.1's, 12 on release 1.2's, 13 on release 1.3's).
`make signoff` exits non-zero because no verdict is PASS. The SHA-256
digests of the final databases and layouts are:

| Release | final.odb | final.gds |
|---|---|---|
| 1.3 (run 40) | d1ea5c102568e017a6bafed1ef8464132a236d0448fd9cf420cff1592787c656 | b08b57579089916de36f5eb36dd468de43d70b147fb5f5ce19d6bcefda3236bb |
| 1.2 (runs 38 and 40) | 2a7126c05cf9fe00f6aebcccb0edc539a9cc594ec04f984493f31a8768aad0b2 | 91b8b4136c6d997343a2c8a9321a990baa8260ae074309e111ff2c824c0fb61a |
| 1.1 (runs 38 and 40) | bb97b5ed2fcdf52c0ac0e48f7de72b54825d831062757eae2ebed2e750f0de4c | df4a40ee49cbcd6b7fb47919f17c3240b2af54507673afe6bbf5b3fe6ad3c86e |

The GDS is written without date records since 3a0b603, so a rebuild on
another machine can be compared with these figures.

What changed from release 1.2 (runs/spares.rst):

- 432 spare cells in 29 clusters, with 169 tie cells (doc/specification.rst,
  section 12): 99 scan flip-flops with reset, 70 NAND, 53 AND-OR-invert, 41
  each of NOR, OR-AND-invert and multiplexer, and 29 each of inverter,
  buffer and XOR. Every input is tied low in its cluster and every output
  is open, so the spares switch nothing and sit on no clock tree or scan
  chain. 12 control clusters of 19 spares cover every register of the
  control units within 162 um; 17 general clusters of 12 cover the rest of
  the core.
- No start cell moved or was removed, 601 cells were added, 223 nets were
  routed again (169 tie nets and 54 nets of the start beside the spares, 6
  of them clock nets), and the router added one antenna diode. Release
  1.2's fill is kept outside 10 um of the change, and filler cells change
  only beside it.
- Timing, clock budgets, IR drop and the analog rail against release 1.2 are
  in the table below; the spare list views/spares/gfr_chip_spares.csv is a
  new hand-off view (doc/integration.rst, section 8).
- Review case ECO1-R6 now has its own check in the ECO's bench, which fails
  on a one-line RTL fault (`make eco1-bench-r6-fault`). The two control
  mutants that sign-off's mutants check leaves alive are caught by the SRAM
  access check beside the bench (`make sram-access-check`, doc/verification.rst,
  section 6); sign-off's own count stays at 18 of 20.

Sign-off's worst slack on release 1.3's database against release 1.2's,
both from run 40, in ns (5 % OCV, extracted):

| Mode | Corner | Setup, 1.2 | Setup, 1.3 | Hold, 1.2 | Hold, 1.3 |
|---|---|---|---|---|---|
| func | slow | +0.142 (core_clk) | +0.127 (core_clk) | +0.114 | +0.115 |
| func | typical | +0.130 | +0.132 | +0.160 | +0.161 |
| func | fast | 0 | 0 | +0.083 | +0.082 |
| shift | slow | 0 | 0 | +0.184 | +0.184 |
| shift | typical | 0 | 0 | +0.177 | +0.177 |
| shift | fast | 0 | 0 | +0.083 | +0.082 |

rx_ready is -0.072 ns at slow on both. The spares are not quite neutral:
the worst core_clk setup path at slow is now u_slice_8's lane register to
u_slice_1's sample register (+0.127 ns), 15 ps short of release 1.2's worst
(+0.142 ns, the tap array). None of that path's data nets was routed
again, while six clock nets beside the spares were, so its clock arrivals
are the likely cause; this was not traced further. The clock budget check
reads core_clk skew 0.340 ns and insertion 4.934 ns at slow (release 1.2:
0.338 and 4.932; budgets 0.40 and 5.0), 0.318 and 2.303 ns at fast as
before, tx_ref_clk insertion 2.953 ns (2.950); rx_clk is unchanged. The IR
drop is 9.11 mV on VDD and 9.45 mV on VSS at 59.97 mW, and the analog rail
1.042 mV, both as release 1.2's. Utilization rose from 56.0 to 56.3 %.

The kit's extra DRC rules (runs 41 and 42, runs/spares.rst, section 6):
extra1, extra2, extra3 (latch-up LU.a, LU.d, LU.d1) and extra5 (metal,
fill and slot rules) ended with no marker on the GDS of both release 1.2
and release 1.3, in 6 to 18 minutes each. **extra0 (front-end rules) and
extra4 (latch-up LU.c and LU.c1) did not finish**: on release 1.2's GDS
they ran 5 h 22 min (14:00 to 19:22 UTC) without ending and were then stopped, with sign-off's drc check at a
patience of 40, and on release 1.3's they were stopped after 53 minutes to
free the cores for run 40.

The figures of the targets table below are of ECO 1's database in run 37,
unless their source says otherwise; release 1.3's are the same except where
the list above says so.

## Release 1.2

Release 1.2 is release 1.1 with functional ECO 1, commit 4e07e76, built by
run 37: `make signoff` from a clean checkout in one piece (07:14 to 08:47
UTC, 25 December, empty HOME), which rebuilt release 1.1's database, made
the ECO on it, and ran both sign-offs and the project's own checks on both
databases.

| Sign-off run of run 37 | Verdict | Open or failed items |
|---|---|---|
| `signoff run signoff/gfr_chip.toml` (release 1.1's database) | SIGNOFF OPEN, 24 checks passed | rx_ready and the four `tool:` rows |
| `signoff run signoff/gfr_chip_eco1.toml --record` (ECO 1's database) | SIGNOFF OPEN, 24 checks passed | rx_ready and the four `tool:` rows |
| `signoff run signoff/gfr_chip_eco1.toml --release` | SIGNOFF FAIL, 25 checks passed, the record check among them | the same five items, which a release does not let stand |

The monitor alarm, `status[0]`, is set only by two successive readings of
one channel outside its limits (doc/interface.rst, section 10), made as an
ECO on release 1.1's final database: 16 cells added, 2 removed, no start
cell moved, 47 nets routed again (runs/eco1.rst). Setup WNS at slow is
-0.072 ns (rx_ready alone), core_clk +0.142 ns; hold +0.114 / +0.160 /
+0.083 ns in func and +0.184 / +0.177 / +0.083 ns in shift at slow /
typical / fast.

## Release 1.1

Release 1.1 is commit 65d2fb7, built by runs
32 and 33: `make signoff` from two clean checkouts, side by side on this
machine at the Makefile's thread counts, each with the sign-off run's
`--record` (01:48 to 03:44 UTC, 25 December). Both ended **SIGNOFF OPEN**:
23 checks passed, DRC, LVS, routing, electrical and clocks among them, and
the only failed items are on the pending list: rx_ready's output setup
(-0.072 ns at slow, three attempts recorded in runs/rx_ready.rst, budget
and load locked) and the four `tool:` rows (routing top_layer, gatesim,
power and ir), for which own checks stand in (below). Every one of the
project's own checks passed, the clock tree check included: core_clk
register skew 0.338 ns at slow and 0.318 ns at fast (budget 0.40),
insertion 4.932 ns at slow (5.0), weight SRAM lead 0.649 ns (0.8).
`signoff run signoff/gfr_chip.toml --release` in run 32's checkout gave
SIGNOFF FAIL on those five items, which a release does not let stand, with
24 checks passing, the record check among them (runs/release_1_1.rst,
section 6). `make signoff` exits
non-zero because the verdict is not PASS. The hand-off views of
doc/integration.rst were written from run 32's database and read back.

The flow is now repeatable. Runs 32 and 33 gave the same database at every
stage from synthesis to the final database (content and object order; the
final .odb files are equal to the byte, the GDS files in layout), and
sign-off and the own checks printed the same figures
(runs/repeatability.rst). Until a02b38c each closing run was one draw: the
clock stage deleted some buffers in the order of their addresses, which
changes with address-space randomization, so the ids of the cells made
after them, and with them the order in which the repair and the routers
took them, varied from run to run. A clean checkout of b805707 drew a
third database, different from run 30's, and failed sign-off on the clock
tree check (skew 0.457 ns, insertion 5.093 ns) and on the record check.

Since run 30:

- The clock stage sorts by name where it sorted odb handles (a02b38c).
- Detailed routing and every routing round of the repair after routing
  stop their make target when the router leaves a violation, and print the
  count and the first markers (a02b38c). Run 28's database stopped at
  13_route with its four shorts.
- Hold at global route is repaired on the global routes' parasitics read
  back from a file, inside an incremental routing session (a86d0cd): the
  resizer's own incremental global routing had stopped both builds of
  a02b38c with GRT-0183, a fault of the installed router.
- Clock gates whose registers run late get branches of their own, and the
  core_clk trunk's first repeater stands at the pad (65d2fb7,
  runs/clock_tree.rst, section 8). Run 34, the same flow without it, missed
  the insertion budget by 12 ps (5.012 ns); with it the insertion is
  4.932 ns and the skew 0.050 ns lower.

Run 32's records are in runs/release_1_1.rst.

## Functional ECO 1

ECO 1's RTL, model and bench changes are patches in eco/, which `make
eco1-copy` applies to a copy in build/eco1/copy; its sign-off
configuration is signoff/gfr_chip_eco1.toml, with the chip's locked limits,
release 1.1's final database as the frozen start and goals on the change's
size. `make eco1` synthesizes the patched RTL with the release's settings,
computes the netlist patch against the start database
(flow/scripts/eco_patch.py), applies and legalizes it with every start
cell locked (flow/scripts/eco_functional.tcl), and routes, extracts and reports it
with the release's own repair sessions; `make eco1-gds` streams it and
keeps release 1.1's fill away from the change (flow/scripts/eco_fill.py).
`make eco1-own-checks` runs the project's own checks on the ECO's
database, and `make eco1-handoff` writes and reads back its hand-off views.
doc/specification.rst, section 11, describes the stage.

## Functional ECO 2

ECO 2's RTL and bench changes are eco/eco2_rtl.patch and eco/eco2_tb.patch,
which `make eco2-copy` applies after ECO 1's to a copy in build/eco2/copy;
its sign-off configuration is signoff/gfr_chip_eco2.toml, with the chip's
locked limits, release 1.3's final database as the frozen start and goals on
the change's size. `make eco2` synthesizes the patched RTL, computes the
patch with the spares left out, applies it with slew, capacitance, setup
and hold repair of the new logic, routes it, repairs the routed result once
more and routes again; `make eco2-gds` streams it and keeps release 1.3's
fill away from the change. ECO 2 builds on ECO 1 and the spares, so their
patches and stages stay in the build. doc/specification.rst, section 13,
describes the stage.

## Release 1.0

Release 1.0 is commit 60530f6. Run 23, `make signoff` from a clean checkout
of it (23:44 to 01:25 UTC, 23 to 24 December), gave SIGNOFF OPEN: 23 checks
passed, and rx_ready (-0.071 ns) and the four `tool:` rows stood open, with
the own clock tree check failing on core_clk's insertion (8.04 ns at slow),
the monitor at fast (+0.424 ns from the register mean) and the receive port
registers at fast (1.151 ns). `signoff run signoff/gfr_chip.toml --release`
in the same checkout gave SIGNOFF FAIL on those pending items, with the
record check passing against runs/signoff.csv as run 23 wrote it
(runs/closing_run23.rst, section 7.3).

## Targets and results

| Target | Goal | Measured | Source |
|---|---|---|---|
| Throughput, sustained workload | at least 99 M samples/s | 99.8 | signoff bench, run workload |
| Core clock | 117.5 MHz (8.51 ns) at slow, OCV 5 % | +0.142 ns worst core_clk setup slack at slow (tap array product; run 30: +0.070 ns); at typical and fast the worst paths end at a scan lockup latch, +0.130 ns and 0 ns (time borrowing) | signoff slack, func |
| Hold | 50 ps uncertainty, every corner | func +0.114 / +0.160 / +0.083 ns at slow / typical / fast; shift +0.184 / +0.177 / +0.083 ns (release 1.1: +0.113 / +0.159 / +0.083 and +0.182 / +0.176 / +0.083 ns) | signoff slack |
| Transmit pins | -1.0 to 4.0 ns against tx_clk, 10 pF | met, setup +1.33 ns at slow, hold +1.24 ns | signoff slack, output setup and hold |
| rx_ready | 5.0 ns output delay, 4 pF | -0.072 ns (run 37 on both databases, runs 32 and 33; runs 27 to 30: -0.075 ns, run 23: -0.071 ns, run 8: -0.371 ns), open | signoff slack, output setup |
| Receive pins | input delay 1.0 to 4.5 ns | met, setup +4.24 ns and hold +0.48 ns at slow; port registers -0.06 to +0.04 ns from the tree mean at slow, latest 0.861 ns after rx_clk at fast (budget 1.1; run 23: 1.151 ns) | signoff slack and clocks, scripts/check_clock_tree.tcl |
| Clock trees | budgets of doc/specification.rst 5.4 | met at both corners, as in release 1.1: core_clk registers 0.338 ns apart at slow and 0.318 ns at fast (budget 0.40), insertion 4.932 ns at slow (budget 5.0; run 34 without 65d2fb7's clock change: 5.012 ns, run 23: 8.04 ns); SRAMs at most 0.649 ns ahead of the earliest register (budget 0.8); monitor -0.14 ns from the register mean at slow and +0.32 ns at fast (0.40); rx_clk 0.16 ns, tx_ref_clk 0.15 ns; sign-off's clock slew and port skew met | scripts/check_clock_tree.tcl, extracted as sign-off; signoff clocks |
| Scan shift | 25 MHz, four chains | all chains shift in the final netlist; shift hold met | scripts/scan_shift_sim.sh, signoff slack |
| Control outputs after reset | never unknown | known from the reset release in the final netlist | scripts/reset_x_sim.sh |
| Slew and capacitance | Liberty and SDC limits | no pin over either limit at any corner in either mode (run 16: 2 capacitance pins) | signoff electrical |
| Cells | about 31,000 planned, 62,000 ceiling | 41,881 placed standard cells (release 1.1: 41,866; release 1.3 with its spares and ties: 42,486), within the ceiling | signoff size |
| ECO 1 size | at most 30 cells added, 6 removed, 0 moved, 60 nets routed again | 16 added, 2 removed, 0 resized, 0 moved, 47 nets routed again | signoff frozen and goals, signoff/gfr_chip_eco1.toml |
| Spare cells | about 1 % of the placed cells, at most 601 added, none removed or moved, at most 250 nets routed again | 432 spares (1.03 %) and 169 ties, 601 added, 0 removed, 0 resized, 0 moved, 223 nets routed again (run 40) | signoff frozen and goals, signoff/gfr_chip_spares.toml |
| ECO 1 function | the ECO's netlist equal to the patched RTL | equal, every register and output; the new bench run monitor_pairs passes and fails on release 1.1's RTL | signoff equiv, rtl and bench; make eco1-bench-unpatched |
| Die | width from the south row, height from 52 % | 4,504 x 1,858 um (8,368,432 um2), 51.7 % at synthesis, 56.0 % routed | doc/specification.rst 7.2, scripts/check_utilization.tcl |
| Signals | Metal1 to Metal5 | no signal wire above Metal5; the 55 ports are the bond pads' TopMetal2 | scripts/check_signal_layers.tcl (signoff routing counts the ports) |
| Antennas | no violation | none | signoff antenna |
| Analog rail | under 6 mV at 3 mA, DC current limits | 1.04 mV (supply and return), 3 % of the density limit | scripts/check_analog_rail.tcl |
| Static IR drop | 3 % per core rail | 0.76 % on VDD (9.11 mV), 0.79 % on VSS (9.45 mV) at 60.0 mW of core power, workload on the final netlist at typical | scripts/check_ir_drop.tcl |
| Coverage | 90 % of lines and branches | 100 % of lines and branches | signoff coverage |
| Latency, read to FIFO write | at most 9 core cycles | 8 | doc/specification.rst, section 4 |
| LVS | layout matches the netlist, monitor black-boxed | passes, 25 of 25 items | signoff lvs |
| DRC | no violation | front 0, back 0 counted, wells 0, density 0 on releases 1.1, 1.2 and 1.3 (run 40); the back deck's 1,020 Pad.fR markers lie inside the kit's black boxes, where a bond pad meets its I/O cell, and are not counted; the kit's extra decks 1, 2, 3 and 5 ended clean on releases 1.2 and 1.3, extra0 and extra4 did not finish (runs 41 and 42) | signoff drc |
| Sensor views | the customer's figures | 320 x 260 um, 1.5 / 0.4 / 3.0 / 0.8 ns in every view | scripts/check_monitor_views.py |

What changed from run 23 to run 27, all in the clock trees
(doc/specification.rst 7.6, runs/closing_run27.rst):

- Repeaters on clock wires every 450 um instead of 200 um, tree buffers
  every 200 um instead of 100 um, and the monitor on a branch of its own:
  on run 23's placement the padded core_clk registers came from 6.44 to
  6.64 ns down to 4.31 to 4.47 ns at the clock stage (commit 88df2c4).
- The repair after routing takes off the padding that the routed tree no
  longer needs before it balances, and balances the monitor with a lead for
  the fast corner (88df2c4; closing run 24, which failed on clock slew,
  two capacitance pins and 1.0 ns of skew).
- The rx_clk tree starts behind a buffer at its pad, so that the rx_ready
  register's pad net stays short (993e011).
- Long clock nets keep their pins and wires in the balance, the second
  repair pass balances too, and a fourth pass runs when the third leaves a
  hold or electrical miss (66854ae).
- Sinks across an SRAM row from their tree buffer get a buffer of their own
  on their side (7095a68; closing run 27).

Runs 19 to 23 changed the repair after routing: a third pass, setup repair
by sizing only in the later passes, and repair of the nets that the
previous pass's one-corner reports list (runs/closing_run23.rst).

Up to run 30 the flow was not repeatable from run to run at the same
commit and thread counts (runs 19 and 21 routed different databases; runs
29 and 30 left the second repair pass 0.3 ns apart), so each of those
closing runs was one draw. From a02b38c on, two builds of one commit give
the same database (runs/repeatability.rst), and a routing stage that
leaves a violation stops the flow.

The command's gatesim, power and ir checks stop because its flattened
netlist turns the kit's analog pad model into a wire that drives itself (the
project leaves padres unconnected); the four-state reset simulation, the scan
shift simulation and the workload power and IR-drop check run the final
netlist in Icarus instead. The routing check counts the bond pads, the chip's
only ports, against the Metal5 limit, and scripts/check_signal_layers.tcl
stands in. Sign-off's release runs leave the kit's extra DRC rules out in a design of
over 10,000 cells. Runs 41 and 42 ran them through sign-off's drc check on
the GDS of releases 1.2 and 1.3: extra1, extra2, extra3 and extra5 ended
clean, and extra0 and extra4 did not finish (above).

## RTL freeze

The RTL is frozen at commit aa5a283. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit. The die outline above
is derived from the synthesis of that RTL.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top gfr_chip |
| tb/ | top-level testbench and the monitor's reading package |
| model/ | bit-exact reference model and the generator of tests/cases/ |
| tests/cases/ | generated test cases (do not edit; make cases) |
| tests/scan/, tests/xsim/ | scan shift, four-state reset and SRAM access benches |
| views/ts_monitor/ | the monitor's LEF, Liberty, model and placeholder generator |
| views/spares/ | the spare list of release 1.3 (generated, make spare-list) |
| constraints/ | SDC of the func and shift modes, and of the flow |
| flow/ | ORFS synthesis settings and the project's OpenROAD and KLayout stages |
| scripts/ | the project's own checks and generators |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, verification plan, design review, integration notes, bonding list |
| runs/ | table and records of the flow runs, sign-off figures |
| eco/ | patches of functional ECOs 1 and 2 to the released RTL, model and bench, and the RTL fault of review case ECO1-R6 (the ECOs' stages are in flow/) |

## Tools and commands

The project needs the installed OpenROAD, OpenROAD-flow-scripts, Yosys,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in $PDK_ROOT, and the
sign-off command `signoff`. Only SIGNOFF PASS from `signoff run
signoff/gfr_chip.toml` signs the chip off.

The test command is `make ci` (called by .ci/run). It runs the model checks,
the case regeneration check, `signoff run --only lock,design,bench,mutants`,
coverage, the flow through timing-driven placement, the floorplan and scan check with its
planted faults, the scan shift simulation, the four-state reset simulation with
its planted faults, the SRAM access check beside the bench with both
mutants that it must catch (`make sram-access-check`), the bonding-list
check, `signoff run --early` on the placed database, for ECO 1 the model
checks, `signoff run signoff/gfr_chip_eco1.toml --only
lock,design,bench,mutants` on the patched copy and the ECO bench's expected
failure on the released RTL, `signoff run signoff/gfr_chip_spares.toml
--only lock,design,bench`, and for ECO 2 its bench and mutants, the four-state
power-up and TAPS runs, and the expected failures of each new check on
release 1.3's RTL. It passed 21 of 21 steps in 27 minutes in a clean
clone with an empty HOME at commit a5de630 (05:57 to 06:24 UTC, 26
December, beside run 45); the commits after it change only records and
documents.

`make signoff` rebuilds the chip from a clean checkout to GDS, with the repair
after routing, runs the whole sign-off and the project's own checks on the
final database: scan shift and reset simulations, utilization, clock tree,
analog rail, workload power and IR drop, signal layers, fill keep-out, bonding
list and monitor views; the sign-off run and the own checks run side by
side. It then makes functional ECO 1 on that database, and runs the ECO's
sign-off and the same own checks on the ECO's database, with the patch
check's, the review case ECO1-R6's and the fill check's planted faults and
the changed endpoints' slack (`make eco1-paths`). Last it adds the spare
cells to ECO 1's database (`make spares-gds`) and runs their sign-off and
own checks, the fill check, the spare list check and the clock-reach check
among them (`make spares-own-checks`), and last makes functional ECO 2 on
the spares' database (`make eco2-gds`) and runs its sign-off and own checks
(`make eco2-own-checks`: the patch check's planted fault, scan shift and
reset simulations, the release's checks, the fill check and the spare list,
which must be unchanged). Each level's sign-off and own checks run beside
the next level's stages. `make extra-drc
EXTRA_DRC_LEVEL=NAME` runs sign-off's drc check with the kit's extra rules on
one level's layout.
Detailed routing and each routing round of the repair stop the target when
the router leaves a violation. `scripts/compare_builds.sh A B OUT` compares
two builds' build/chip folders stage by stage. `make handoff` writes the hand-off views (GDS, LEF, Liberty at slow
and fast, netlist, SPEF at slow and fast, SDC of both modes) into
build/handoff, and `make handoff-check` reads them back in OpenROAD, OpenSTA
and KLayout. Other targets are listed in the Makefile. build/ is a work
folder and may be a link to a cache folder.
