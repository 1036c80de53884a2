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

The picture is the routed chip of run 7 (4,504 x 1,858 um): bond pads around
the edge, three SRAM rows, the monitor in the north-east corner of the core
with its halo, and the signal wiring on Metal1 to Metal5.

## Targets and results

The chip is **not signed off**. It is routed, streamed to GDS with seal ring
and fill, and has been through the whole sign-off run, which fails on the items
listed in signoff/pending. The figures below come from run 7 (the scripts of
commit d0abcac) and its sign-off run, unless the source says otherwise.

| Target | Goal | Measured | Source |
|---|---|---|---|
| Throughput, sustained workload | at least 99 M samples/s | 99.8 | signoff bench, run workload |
| Core clock | 117.5 MHz (8.51 ns) at slow, OCV 5 % | -3.73 ns worst setup slack, 95 endpoints in the tap array's adder trees | signoff slack, func, slow |
| Hold | 50 ps uncertainty, slow and fast | -0.17 ns at slow, -0.09 ns at fast (35 endpoints) | signoff slack |
| Transmit pins | -1.0 to 4.0 ns against tx_clk, 10 pF | met | signoff slack, output setup and hold |
| rx_ready | 5.0 ns output delay, 4 pF | -0.38 ns | signoff slack, output setup |
| Receive pins | input delay 1.0 to 4.5 ns | met; 4 of 18 port registers 0.54 ns from the tree mean (limit 0.5) | signoff slack and clocks |
| Scan shift | 25 MHz, four chains | 1,057 flops a chain; shift simulation of the final netlist passes; shift hold -0.17 ns | scripts/scan_shift_sim.sh, signoff slack |
| Control outputs after reset | never unknown | known from the reset release, RTL, synthesis and final netlist | scripts/reset_x_sim.sh |
| Cells | about 31,000 planned, 62,000 ceiling | 34,089 at synthesis | signoff size |
| Die | width from the south row, height from 52 % | 4,504 x 1,858 um (8,368,432 um2), 51.7 % at synthesis, 57.0 % routed | doc/specification.rst 7.2, scripts/check_utilization.tcl |
| Signals | Metal1 to Metal5 | wiring on Metal1 to Metal5; the 55 ports are the bond pads' TopMetal2 | signoff routing |
| Analog rail | under 6 mV at 3 mA, DC current limits | 1.04 mV (supply and return), 3 % of the density limit | scripts/check_analog_rail.tcl |
| Static IR drop | 3 % per core rail | 9.4 % on VDD, 10.2 % on VSS, vectorless estimate at 630 mW with pad power; sign-off's power does not run (see below) | scripts/check_ir_drop.tcl |
| Coverage | 90 % of lines and branches | 100 % and 100 % | signoff coverage |
| Latency, read to FIFO write | at most 9 core cycles | 8 | doc/specification.rst, section 4 |
| LVS | layout matches the netlist, monitor black-boxed | passes | signoff lvs |
| DRC | no violation | density: global Metal2 under 35 % and one Metal5 window; the decks' other results had not come in when this was written | signoff drc, partial |

What is open, with its figure, is listed in signoff/pending: the tap array's
setup, rx_ready, hold, slew and capacitance on long nets, clock skew at some
port registers, a few antenna ratios, fill density, the static IR drop, and
the checks that the sign-off command cannot run on this chip. gatesim, power and ir stop because the command's
flattened netlist turns the kit's analog pad model into a wire that drives
itself; the four-state reset simulation and the scan shift simulation run the
final netlist in Icarus instead. The routing check counts the bond pads, the
chip's only ports, against the Metal5 limit. runs/first_layout.rst gives the
causes and the next steps.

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
coverage, the flow through placement, the floorplan and scan check with its
planted faults, the scan shift simulation, the four-state reset simulation with
its planted faults, the bonding-list check and `signoff run --early` on the
placed database.

`make signoff` rebuilds the chip from a clean checkout to GDS (about an hour on
eight threads), runs the whole sign-off and the project's own checks on the
final database: scan shift and reset simulations, utilization, clock tree,
analog rail, IR drop, fill keep-out and bonding list. `make handoff` writes the
hand-off views (LEF, Liberty at slow and fast, netlist, SPEF, SDC) into
build/handoff. Other targets are listed in the Makefile. build/ is a work
folder and may be a link to a cache folder.
