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

The picture is the routed chip of run 30 (4,504 x 1,858 um): bond pads
around the edge, three SRAM rows, the monitor in the north-east corner of the
core with its halo, and the signal wiring on Metal1 to Metal5.

## State of main: closing run 30

**A clean checkout of main does not reproduce run 30.** A third build from a
clean checkout of b805707, at the Makefile's thread counts, drew another
database: its first repair pass found the core_clk sinks at 4.350 to
5.862 ns and took 76 stages off 53 chains (run 29: 4.418 to 6.014 ns and 72
stages; run 30: 4.371 to 5.799 ns and 70), and its routed database read
-2.364 ns of setup at slow before any repair. Its `make signoff` (19:59 to
00:12 UTC, 24 to 25 December) ended **SIGNOFF FAIL**: the own clock tree
check failed (core_clk register skew 0.457 ns at slow and 0.421 ns at fast
against 0.40 ns, insertion 5.093 ns against 5.0 ns, with the touch-up's
fallback of 191d377 in use), sign-off's record check failed on
excepted_endpoints (1,112 against 1,132 in runs/signoff.csv, which is run
30's), and its lock check failed because signoff/gfr_chip_eco1.limits.toml
was not yet in signoff/. rx_ready (-0.075 ns) and the four `tool:` rows
stood open as below, and every other check passed, DRC and LVS among them.
The figures below are run 30's, one draw of a flow that is not yet
repeatable; the work to make it repeatable is under way.

**The chip is not signed off.** Release 1.0 is commit 60530f6 (run 23, below).
The last closing run, run 30 at commit 9657e1a (17:30 to 19:15 UTC on
24 December, `make signoff` in one piece from a clean checkout with the
Makefile's thread counts, the sign-off run with `--record`, which wrote
runs/signoff.csv), ended **SIGNOFF OPEN**: 23 checks passed, DRC, LVS,
routing, electrical and clocks among them, and the only failed items are on
the pending list: rx_ready's output setup (-0.075 ns at slow, three attempts
recorded in runs/rx_ready.rst, budget and load locked) and the four `tool:`
rows (routing top_layer, gatesim, power and ir), for which own checks stand
in (below). Every one of the project's own checks passed, the clock tree
check included: core_clk register skew 0.299 ns at slow and 0.238 ns at
fast (budget 0.40), insertion 4.902 ns at slow (5.0), weight SRAM lead
0.755 ns (0.8). `make signoff` exits non-zero because the verdict is not
PASS. The hand-off views of doc/integration.rst were written from run 30's
database and read back (runs/closing_run29.rst, section 8).

Since run 27 (runs/closing_run28.rst, runs/closing_run29.rst):

- A touch-up of the routed core_clk tree in the third repair pass
  (c4ea278), which keeps the SRAM clocks within their lead (6f01c13) and
  plans its window from the insertion budget upwards until the predicted
  spread holds (9657e1a).
- Metal5 is blocked for 7.2 um inside the north and south edge of every
  SRAM (2e88928). Runs 24 and 28 had ended their detailed routing with two
  shorts to an SRAM's VSS! column, where the router had taken a Metal5 track
  just inside a weight SRAM's edge; run 28 failed routing and LVS on them.
- Run 29 (6f01c13) ended SIGNOFF OPEN with the same 23 checks, but its own
  clock tree check failed: its tree left the second pass 0.3 ns later than
  run 30's, and the touch-up's window, forced down to the budget, left
  0.567 ns of skew and 5.319 ns of insertion at slow.

Main's flow differs from run 30's in one change (191d377): after the window
search fails at the budget with trims on nets under 150 um, the touch-up
plans again with trims on nets up to 600 um. On run 29's database that gave 0.340 ns of skew and
5.023 ns of insertion in a trial (budget 5.0, missed by 23 ps); on run 30's
the first search succeeds, so the fallback does not run. No closing run has
used it yet.

Every figure below is run 30's unless its source says otherwise
(runs/README.rst, runs/closing_run29.rst).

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
| Core clock | 117.5 MHz (8.51 ns) at slow, OCV 5 % | +0.070 ns worst core_clk setup slack at slow (tap array product; run 23: +0.138 ns); at typical and fast the worst paths end at a scan lockup latch, +0.094 ns and 0 ns (time borrowing) | signoff slack, func |
| Hold | 50 ps uncertainty, every corner | func +0.223 / +0.172 / +0.089 ns at slow / typical / fast; shift the same | signoff slack |
| Transmit pins | -1.0 to 4.0 ns against tx_clk, 10 pF | met, setup +1.33 ns at slow, hold +1.23 ns | signoff slack, output setup and hold |
| rx_ready | 5.0 ns output delay, 4 pF | -0.075 ns (runs 27 to 30; run 23: -0.071 ns, run 8: -0.371 ns), open | signoff slack, output setup |
| Receive pins | input delay 1.0 to 4.5 ns | met, setup +4.24 ns and hold +0.42 ns at slow; port registers -0.08 to +0.02 ns from the tree mean at slow, latest 0.880 ns after rx_clk at fast (budget 1.1; run 23: 1.151 ns) | signoff slack and clocks, scripts/check_clock_tree.tcl |
| Clock trees | budgets of doc/specification.rst 5.4 | met at both corners: core_clk registers 0.299 ns apart at slow and 0.238 ns at fast (budget 0.40; run 27: 0.440 ns), insertion 4.902 ns at slow (budget 5.0; run 27: 5.24 ns, run 23: 8.04 ns); SRAMs at most 0.755 ns ahead of the earliest register (budget 0.8); monitor -0.24 ns from the register mean at slow and +0.28 ns at fast (0.40); rx_clk 0.14 ns, tx_ref_clk 0.16 ns; sign-off's clock slew and port skew met. Run 29 missed skew and insertion (0.567 and 5.319 ns) | scripts/check_clock_tree.tcl, extracted as sign-off; signoff clocks |
| Scan shift | 25 MHz, four chains | all chains shift in the final netlist; shift hold met | scripts/scan_shift_sim.sh, signoff slack |
| Control outputs after reset | never unknown | known from the reset release in the final netlist | scripts/reset_x_sim.sh |
| Slew and capacitance | Liberty and SDC limits | no pin over either limit at any corner in either mode (run 16: 2 capacitance pins) | signoff electrical |
| Cells | about 31,000 planned, 62,000 ceiling | 42,131 placed standard cells, within the ceiling | signoff size |
| Die | width from the south row, height from 52 % | 4,504 x 1,858 um (8,368,432 um2), 51.7 % at synthesis, 56.1 % routed | doc/specification.rst 7.2, scripts/check_utilization.tcl |
| Signals | Metal1 to Metal5 | no signal wire above Metal5; the 55 ports are the bond pads' TopMetal2 | scripts/check_signal_layers.tcl (signoff routing counts the ports) |
| Antennas | no violation | none | signoff antenna |
| Analog rail | under 6 mV at 3 mA, DC current limits | 1.04 mV (supply and return), 3 % of the density limit | scripts/check_analog_rail.tcl |
| Static IR drop | 3 % per core rail | 0.74 % on VDD (8.91 mV), 0.78 % on VSS (9.39 mV) at 59.5 mW of core power, workload on the final netlist at typical | scripts/check_ir_drop.tcl |
| Coverage | 90 % of lines and branches | 100 % of lines and branches | signoff coverage |
| Latency, read to FIFO write | at most 9 core cycles | 8 | doc/specification.rst, section 4 |
| LVS | layout matches the netlist, monitor black-boxed | passes, 25 of 25 items | signoff lvs |
| DRC | no violation | front 0, back 0 counted, wells 0, density 0; the back deck's 1,020 Pad.fR markers lie inside the kit's black boxes, where a bond pad meets its I/O cell, and are not counted; the kit's extra rules were not run (over 10,000 cells) | signoff drc |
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

The placement and routing before the repair are not repeatable from run to
run at the same commit and thread counts (runs 19 and 21 routed different
databases; runs 29 and 30 left the second repair pass 0.3 ns apart), so a
closing run is one draw of the flow; runs 19, 21 and 23 are all recorded,
as are runs 24 and 27 to 30. The flow goes on when its detailed routing
leaves markers (it prints their count); only sign-off's routing check stops
such a run, as in run 28.

The command's gatesim, power and ir checks stop because its flattened
netlist turns the kit's analog pad model into a wire that drives itself (the
project leaves padres unconnected); the four-state reset simulation, the scan
shift simulation and the workload power and IR-drop check run the final
netlist in Icarus instead. The routing check counts the bond pads, the chip's
only ports, against the Metal5 limit, and scripts/check_signal_layers.tcl
stands in. The kit's extra DRC rules were not run, neither in runs 23 to 30
nor in the release run, which leaves them out in a design of over 10,000 cells: on
run 8 the extra decks 1, 2, 3 and 5 were clean and extra0 and extra4 had not
ended after two hours.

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
| tests/scan/, tests/xsim/ | scan shift and four-state reset benches |
| views/ts_monitor/ | the monitor's LEF, Liberty, model and placeholder generator |
| constraints/ | SDC of the func and shift modes, and of the flow |
| flow/ | ORFS synthesis settings and the project's OpenROAD and KLayout stages |
| scripts/ | the project's own checks and generators |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, verification plan, design review, integration notes, bonding list |
| runs/ | table and records of the flow runs, sign-off figures |

## Tools and commands

The project needs the installed OpenROAD, OpenROAD-flow-scripts, Yosys,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in $PDK_ROOT, and the
sign-off command `signoff`. Only SIGNOFF PASS from `signoff run
signoff/gfr_chip.toml` signs the chip off.

The test command is `make ci` (called by .ci/run). It runs the model checks,
the case regeneration check, `signoff run --only lock,design,bench,mutants`,
coverage, the flow through timing-driven placement, the floorplan and scan check with its
planted faults, the scan shift simulation, the four-state reset simulation with
its planted faults, the bonding-list check and `signoff run --early` on the
placed database. It passed 12 of 12 steps in 10 minutes in a clean clone with an empty HOME at commit ee1da1c.

`make signoff` rebuilds the chip from a clean checkout to GDS, with the repair
after routing, runs the whole sign-off and the project's own checks on the
final database: scan shift and reset simulations, utilization, clock tree,
analog rail, workload power and IR drop, signal layers, fill keep-out, bonding
list and monitor views; the sign-off run and the own checks run side by
side. Run 30 is one such run from a clean checkout of commit 9657e1a: 1 h 45 min
on this machine, partly beside trials of the repair. `make handoff` writes the hand-off views (GDS, LEF, Liberty at slow
and fast, netlist, SPEF at slow and fast, SDC of both modes) into
build/handoff, and `make handoff-check` reads them back in OpenROAD, OpenSTA
and KLayout. Other targets are listed in the Makefile. build/ is a work
folder and may be a link to a cache folder.
