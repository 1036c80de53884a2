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

The picture is the routed chip of run 14 (4,504 x 1,858 um): bond pads around
the edge, three SRAM rows, the monitor in the north-east corner of the core
with its halo, and the signal wiring on Metal1 to Metal5.

## Targets and results

The chip is **not signed off**. Run 14 is `make signoff` at commit d903b0b,
run in one piece from a clean checkout (HOME empty, thread counts as the
Makefile pins them: 4 for the stages, 8 for detailed routing and the repair's
routing, `signoff -j 4`; the sign-off run with `--record`, which wrote
runs/signoff.csv), from synthesis to GDS and through the whole sign-off run
and the project's own checks, 09:36 to 11:48 UTC. It ended SIGNOFF FAIL:
besides the rows of signoff/pending (setup at slow, rx_ready, electrical and
the three `tool:` rows), it failed only on three pending rows under which
nothing failed any longer (hold in func, hold in shift, antenna nets). Those
rows are removed since (commit e93dd9a); sign-off run again on run 14's database with that list gave SIGNOFF OPEN, every open item on the list (runs/closing_run14.rst, section 6). Of the own checks, all pass but the
clock tree. The figures below are run 14's unless the source says otherwise
(runs/README.rst, runs/closing_run14.rst).

| Target | Goal | Measured | Source |
|---|---|---|---|
| Throughput, sustained workload | at least 99 M samples/s | 99.8 | signoff bench, run workload |
| Core clock | 117.5 MHz (8.51 ns) at slow, OCV 5 % | -0.308 ns worst setup slack at slow (16 endpoints, TNS -2.25 ns): weight SRAM output into the weight registers and weight registers into the tap array products; +0.94 ns at typical, +0.56 ns at fast (run 9: -8.06 ns) | signoff slack, func |
| Hold | 50 ps uncertainty, every corner | met in both modes at every corner, worst +0.044 ns at fast (run 9: -0.157 ns; shift -0.656 ns) | signoff slack |
| Transmit pins | -1.0 to 4.0 ns against tx_clk, 10 pF | met | signoff slack, output setup and hold |
| rx_ready | 5.0 ns output delay, 4 pF | -0.071 ns (run 8: -0.371 ns) | signoff slack, output setup |
| Receive pins | input delay 1.0 to 4.5 ns | met; port registers -0.13 to -0.01 ns from the tree mean at slow, latest 1.15 ns at fast (budget 1.1) | signoff slack and clocks, scripts/check_clock_tree.tcl |
| Clock trees | budgets of doc/specification.rst 5.4 | core_clk registers 0.47 ns apart at slow (budget 0.40), 0.35 ns at fast, insertion 7.70 ns at slow (budget 5.0); monitor 0.46 ns after the register mean at fast; rx_clk 0.26 ns, tx_ref_clk 0.30 ns (run 9: 1.02 ns, 10.04 ns) | scripts/check_clock_tree.tcl, extracted as sign-off |
| Scan shift | 25 MHz, four chains | all chains shift in the final netlist; shift hold met | scripts/scan_shift_sim.sh, signoff slack |
| Control outputs after reset | never unknown | known from the reset release in the final netlist | scripts/reset_x_sim.sh |
| Slew and capacitance | Liberty and SDC limits | 14 pins over slew and 18 over capacitance at slow; line slice 2's SRAM A_DIN at 0.73 ns typical and 0.61 ns fast (run 9: 14 and 8 pins) | signoff electrical |
| Cells | about 31,000 planned, 62,000 ceiling | 42,558 placed standard cells, within the ceiling | signoff size |
| Die | width from the south row, height from 52 % | 4,504 x 1,858 um (8,368,432 um2), 51.7 % at synthesis, 56.3 % routed | doc/specification.rst 7.2, scripts/check_utilization.tcl |
| Signals | Metal1 to Metal5 | no signal wire above Metal5; the 55 ports are the bond pads' TopMetal2 | scripts/check_signal_layers.tcl (signoff routing counts the ports) |
| Antennas | no violation | none (run 9: 2 nets) | signoff antenna |
| Analog rail | under 6 mV at 3 mA, DC current limits | 1.04 mV (supply and return), 3 % of the density limit | scripts/check_analog_rail.tcl |
| Static IR drop | 3 % per core rail | 0.77 % on VDD (9.24 mV), 0.79 % on VSS (9.42 mV) at 62.5 mW of core power, workload on the final netlist at typical | scripts/check_ir_drop.tcl |
| Coverage | 90 % of lines and branches | passes | signoff coverage |
| Latency, read to FIFO write | at most 9 core cycles | 8 | doc/specification.rst, section 4 |
| LVS | layout matches the netlist, monitor black-boxed | passes, 25 of 25 items | signoff lvs |
| DRC | no violation | the front, back, wells and density decks find nothing counted; the back deck's 1,020 Pad.fR markers are the kit's bond pad against its I/O cell, which sign-off notes and does not count; the extra rules were not run | signoff drc |
| Sensor views | the customer's figures | 320 x 260 um, 1.5 / 0.4 / 3.0 / 0.8 ns in every view | scripts/check_monitor_views.py |

What is open, with its figure, is listed in signoff/pending. What changed
from run 9 to run 14:

- The shift constraints no longer hold the receive FIFO's storage to the
  core_clk word registers' functional input with a hold check (commit
  b35dc5c), which had put about 6.5 ns of delay cells on the read mux.
- An SRAM obstructs Metal1 to Metal4, so clock wires between the two sides
  of an SRAM row are routed round its end; the clock stage now makes every
  tree buffer on such a net, or on one over 300 um, a buf_16 (33 of them),
  which took the core_clk register arrivals before the repair's balancing
  from 6.95 to 9.51 ns (run 10) to 6.83 to 8.12 ns (trial run 12), and the
  insertion at slow from 10.04 ns to 7.70 ns.
- The repair after routing routes only the nets whose pins it changed or
  moved (about 1,300 of 43,000), instead of every signal net.

In trial run 11 the setup miss was the 5 % OCV of the limits over the
core_clk tree below its root, most of it padding that lifts each branch to
the latest sink: timed without derates, it read -0.16 ns instead of
-1.28 ns (runs/clock_tree.rst, section 6). Run 14 was not timed without
derates; its tree is 2.3 ns shorter and its miss 0.97 ns smaller. A
shorter tree, with the clock gates nearer their registers and no branch
across an SRAM row, is the next step.

The command's gatesim, power and ir checks stop because its flattened
netlist turns the kit's analog pad model into a wire that drives itself (the
project leaves padres unconnected); the four-state reset simulation, the scan
shift simulation and the workload power and IR-drop check run the final
netlist in Icarus instead. The routing check counts the bond pads, the chip's
only ports, against the Metal5 limit, and scripts/check_signal_layers.tcl
stands in. The kit's extra DRC rules run only at request, as at a release
(`[decks] extra_rules = false`): on run 8 the extra decks 1, 2, 3 and 5 were
clean and extra0 and extra4 had not ended after two hours.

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
placed database. It passed 12 of 12 steps in 23 minutes in a clean clone with an empty HOME at commit 48fec38.

`make signoff` rebuilds the chip from a clean checkout to GDS, with the repair
after routing, runs the whole sign-off and the project's own checks on the
final database: scan shift and reset simulations, utilization, clock tree,
analog rail, workload power and IR drop, signal layers, fill keep-out, bonding
list and monitor views; the sign-off run and the own checks run side by
side. Run 9 is one such run from a clean checkout of commit 48fec38: three hours
on this machine, two of them for the flow. `make handoff` writes the hand-off views (GDS, LEF, Liberty at slow
and fast, netlist, SPEF at slow and fast, SDC of both modes) into
build/handoff, and `make handoff-check` reads them back in OpenROAD, OpenSTA
and KLayout. Other targets are listed in the Makefile. build/ is a work
folder and may be a link to a cache folder.
