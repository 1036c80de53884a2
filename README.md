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

The picture is the routed chip of run 16 (4,504 x 1,858 um): bond pads around
the edge, three SRAM rows, the monitor in the north-east corner of the core
with its halo, and the signal wiring on Metal1 to Metal5.

## Targets and results

The chip is **not signed off**. Run 16 is `make signoff` at commit 5f89c8f,
run in one piece from a clean checkout (HOME empty, thread counts as the
Makefile pins them: 4 for the stages, 8 for detailed routing and the repair's
routing, `signoff -j 4`; the sign-off run with `--record`, which wrote
runs/signoff.csv), from synthesis to GDS and through the whole sign-off run
and the project's own checks, 16:29 to 19:49 UTC. It ended SIGNOFF FAIL on
one item that was not on the pending list, hold in the shift mode at slow
(-0.157 ns, scan_in[3] into chain 3's first register); every other failed
item was on the list: setup at slow (-0.117 ns, 2 endpoints), rx_ready, two
capacitance pins and the four `tool:` rows. DRC and LVS passed among 22
checks. Of the own checks, all pass but the clock tree. The figures below
are run 16's unless the source says otherwise (runs/README.rst,
runs/closing_run16.rst). The pending list now holds run 16's figures.

| Target | Goal | Measured | Source |
|---|---|---|---|
| Throughput, sustained workload | at least 99 M samples/s | 99.8 | signoff bench, run workload |
| Core clock | 117.5 MHz (8.51 ns) at slow, OCV 5 % | -0.117 ns worst setup slack at slow (2 endpoints, TNS -0.143 ns): weight register into two tap array products; +0.95 ns at typical, +0.57 ns at fast (run 14: -0.308 ns). One more repair pass on run 16's database met it at +0.104 ns (trial run 17) | signoff slack, func |
| Hold | 50 ps uncertainty, every corner | func met at every corner, worst +0.046 ns at fast; shift -0.157 ns at slow on scan_in[3] (met at typical and fast) | signoff slack |
| Transmit pins | -1.0 to 4.0 ns against tx_clk, 10 pF | met | signoff slack, output setup and hold |
| rx_ready | 5.0 ns output delay, 4 pF | -0.071 ns (run 8: -0.371 ns) | signoff slack, output setup |
| Receive pins | input delay 1.0 to 4.5 ns | met; port registers -0.13 to 0.00 ns from the tree mean at slow, latest 1.15 ns at fast (budget 1.1) | signoff slack and clocks, scripts/check_clock_tree.tcl |
| Clock trees | budgets of doc/specification.rst 5.4 | core_clk registers 1.07 ns apart at slow (budget 0.40), 0.65 ns at fast, insertion 8.46 ns at slow (budget 5.0); weight SRAM 1 led 0.49 ns ahead of the earliest register on purpose (budget 0.8); monitor +0.35 ns from the register mean at fast; rx_clk 0.27 ns, tx_ref_clk 0.29 ns (run 14: 0.47 ns, 7.70 ns) | scripts/check_clock_tree.tcl, extracted as sign-off |
| Scan shift | 25 MHz, four chains | all chains shift in the final netlist; shift hold met | scripts/scan_shift_sim.sh, signoff slack |
| Control outputs after reset | never unknown | known from the reset release in the final netlist | scripts/reset_x_sim.sh |
| Slew and capacitance | Liberty and SDC limits | no pin over slew at any corner; 2 pins over capacitance at slow, 320 and 313 fF against 300 (run 14: 14 slew and 18 capacitance pins); none after a third repair pass (trial run 17) | signoff electrical |
| Cells | about 31,000 planned, 62,000 ceiling | 43,174 placed standard cells, within the ceiling | signoff size |
| Die | width from the south row, height from 52 % | 4,504 x 1,858 um (8,368,432 um2), 51.7 % at synthesis, 56.5 % routed | doc/specification.rst 7.2, scripts/check_utilization.tcl |
| Signals | Metal1 to Metal5 | no signal wire above Metal5; the 55 ports are the bond pads' TopMetal2 | scripts/check_signal_layers.tcl (signoff routing counts the ports) |
| Antennas | no violation | none (run 9: 2 nets) | signoff antenna |
| Analog rail | under 6 mV at 3 mA, DC current limits | 1.04 mV (supply and return), 3 % of the density limit | scripts/check_analog_rail.tcl |
| Static IR drop | 3 % per core rail | 0.77 % on VDD (9.29 mV), 0.79 % on VSS (9.46 mV) at 62.8 mW of core power, workload on the final netlist at typical | scripts/check_ir_drop.tcl |
| Coverage | 90 % of lines and branches | passes | signoff coverage |
| Latency, read to FIFO write | at most 9 core cycles | 8 | doc/specification.rst, section 4 |
| LVS | layout matches the netlist, monitor black-boxed | passes, 25 of 25 items | signoff lvs |
| DRC | no violation | the front, back, wells and density decks find nothing counted; the back deck's 1,020 Pad.fR markers are the kit's bond pad against its I/O cell, which sign-off notes and does not count; the extra rules were not run | signoff drc |
| Sensor views | the customer's figures | 320 x 260 um, 1.5 / 0.4 / 3.0 / 0.8 ns in every view | scripts/check_monitor_views.py |

What is open, with its figure, is listed in signoff/pending. What changed
from run 14 to run 16, all in the repair after routing:

- An SRAM whose read is short gets an earlier clock: its own branch is hung
  on an earlier tree net (the weight SRAM 1's, 0.81 ns earlier in run 16),
  which took run 14's 16 setup misses on its read.
- The repair runs in passes, each on the routed and extracted result of the
  one before, and its electrical repair now finds every violating pin (it
  missed every name with a bracket): slew misses went from 14 to none.

After run 16, a third pass and a 0.4 ns hold margin on the scan inputs'
paths in shift (commit 33dc8aa) were tried on run 16's database: sign-off's
slack and electrical checks then failed on rx_ready alone, with setup
+0.104 ns at slow and shift hold +0.315 ns (trial runs 17 and 18,
runs/closing_run16.rst, section 4). That flow has not been run from a clean
checkout. The own clock tree check fails on insertion (8.46 ns against 5.0)
and on run 16's core_clk spread of 1.07 ns at slow, which is new against
run 14's 0.47 ns and not yet analysed; a shorter tree is the next step.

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
