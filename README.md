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

The picture is the routed chip of run 51, release 2.2 (4,504 x 1,858 um):
bond pads around the edge, three SRAM rows, the monitor in the north-east
corner of the core with its halo, and the signal wiring on Metal1 to
Metal5.

## Release 2.2

Release 2.2 is release 2.1 with the core ring's north and south loops,
which lie on TopMetal2, 5 um apart instead of 4 um, so that the layout
meets the kit's rule TM2.bR (5 um beside a TopMetal2 line over 5 um wide
over a run of more than 50 um). The east and west loops on TopMetal1 keep
4 um, and no signal layer changes. It is commit 02c795a, built by run 51
(runs/release_2_2.rst): `make signoff` from a clean checkout into an empty
build folder, with `--record` on both sign-off runs (11:08 to 13:17 UTC, 27
December, empty HOME). Sign-off's deck does not report TM2.bR, so a
project check of it (`make gds-topmetal2-space`) runs among the own
checks of both levels. It reported the two markers on release 2.1's
power grid and passes on release 2.2. The commits after 02c795a change
only records, documents and one comment of the power grid script.

**The chip is not signed off.** Both sign-off runs end SIGNOFF OPEN, with
rx_ready's output setup (-0.045 ns) and the four `tool:` rows open. Every
project check passes.

| Run 51 | Verdict | Open or failed items |
|---|---|---|
| `signoff run signoff/gfr_chip.toml --record` (the chip's database) | SIGNOFF OPEN, 23 checks passed | rx_ready -0.045 ns and the four `tool:` rows |
| `signoff run signoff/gfr_chip_spares.toml --record` (release 2.2's database) | SIGNOFF OPEN, 24 checks passed, frozen and goals among them | the same five items |
| `signoff run signoff/gfr_chip_spares.toml --release` (02c795a, 13:18 to 13:52 UTC) | SIGNOFF FAIL, 25 checks passed, the record check (18 of 18) among them | the same five items, which a release does not let stand |
| own checks, chip's database | 13 of 13 passed | -- |
| own checks, release 2.2's database | 14 of 14 passed | -- |

The SHA-256 digests of the final databases and layouts are given below.
The GDS carries no date records, so a rebuild can be compared with them.

| Database | final.odb | final.gds |
|---|---|---|
| release 2.2 (build/spares) | 73189afe022f615c0ea41594cc63dce9919c033715a33af0fb67513faf20e986 | c953ba786987313504dc4233f56f967cbd226a770ad3ce94b8d09432b866a9a7 |
| chip (build/chip) | c10ca8ed447ef8f20435fe3e3140ecaeda6c17f7dd6b91ba9e7793054062580d | 84312fd32589eec5b1665a285d87f407f4a72ea1fb40089324bf0faf3e610db3 |

Run 51 repeated run 49, release 2.1, at every stage: the same repair
passes, clock trim and spares plan, and the same timing, clock tree, IR
drop and spare figures, which the following table gives. The figures that
sign-off records (runs/signoff.csv) came out equal to run 49's in every
digit. With 5 um between the loops on
both ring layers (run 50), the Metal1 rail ends and their via stacks moved
on the east and west sides, the routing and repair came out otherwise, and
the core_clk registers ended 0.450 ns apart at fast, over the 0.40 ns
budget. That ring was therefore not kept.

## Targets and results

The figures are of release 2.2's database in run 51 unless their source
says otherwise.

| Target | Goal | Measured | Source |
|---|---|---|---|
| Throughput, sustained workload | at least 99 M samples/s | 99.8 | signoff bench, run workload |
| Issue rate | 3 + N core cycles a window, lines of 1 to 2,048 bins keep pace | met for 1-, 2-, 3-, 8- and 16-bin lines back to back: rx_ready high at every edge and the output line period within 30 ns of 55 input periods, as the bench requires | signoff bench, run blocks+issue_rate |
| Core clock | 117.5 MHz (8.51 ns) at slow, OCV 5 % | +0.060 ns worst core_clk setup slack at slow (tap array product to sum; release 2.0: +0.050 ns); +3.30 ns at typical; at typical and fast, and in the shift mode, the worst setup is 0 at the scan lockup latch behind tx_sol's register (time borrowing) | signoff slack, func |
| Hold | 50 ps uncertainty, every corner | func +0.220 / +0.174 / +0.052 ns at slow / typical / fast; shift +0.220 / +0.179 / +0.074 ns | signoff slack |
| Transmit pins | -1.0 to 4.0 ns against tx_clk, 10 pF | met, setup +1.38 ns at slow, hold +1.26 ns | signoff slack, output setup and hold |
| rx_ready | 5.0 ns output delay, 4 pF | -0.045 ns (release 2.0: -0.074 ns, releases 1.1 to 1.3: -0.072 ns, run 8: -0.371 ns), open | signoff slack, output setup |
| Receive pins | input delay 1.0 to 4.5 ns | met, setup +4.29 ns and hold +0.43 ns at slow; port registers -0.04 to +0.03 ns from the tree mean at slow, latest 0.885 ns after rx_clk at fast (budget 1.1) | signoff slack and clocks, scripts/check_clock_tree.tcl |
| Clock trees | budgets of doc/specification.rst 5.4 | core_clk registers 0.245 ns apart at slow and 0.386 ns at fast (budget 0.40); insertion 4.959 ns at slow (budget 5.0); SRAMs at most 0.682 ns ahead of the earliest register (0.8); monitor -0.31 ns from the register mean at slow and +0.19 ns at fast (0.40); rx_clk 0.101 ns, tx_ref_clk 0.143 ns; sign-off's clock slew and port skew met | scripts/check_clock_tree.tcl, extracted as sign-off; signoff clocks |
| Scan shift | 25 MHz, four chains | all chains shift in the final netlist; shift hold met | scripts/scan_shift_sim.sh, signoff slack |
| Control outputs after reset | never unknown | known from the reset release in the final netlist; no word from a legal power-up state while rst_n is low, and a header word launched at a reset's edge leaves whole or not at all (RTL) | scripts/reset_x_sim.sh, make xsim-checks |
| Slew and capacitance | Liberty and SDC limits | no pin over either limit at any corner in either mode | signoff electrical |
| Cells | about 31,000 planned, 62,000 ceiling | 42,856 placed standard cells, 43,431 with the spares and their ties; 28,784 logic cells, buffers and ties aside | spares plan, signoff size |
| Spare cells | about 1 % of the placed cells, at most 575 added, none removed or moved, at most 250 nets routed again | 417 spares (0.97 %) and 158 ties, 575 added, 0 removed, 0 moved, 236 nets routed again | signoff frozen and goals, signoff/gfr_chip_spares.toml |
| Function | the layout's netlist equal to the RTL | 4,303 registers and 22 outputs proved equal to the synthesized netlist, and the netlist to the RTL | signoff equiv and rtl |
| Die | width from the south row, height from 52 % at RTL freeze | 4,504 x 1,858 um (8,368,432 um2), 51.7 % at RTL freeze, 52.0 % for this netlist at synthesis, 56.5 % routed | doc/specification.rst 7.2, scripts/check_utilization.tcl |
| Signals | Metal1 to Metal5 | no signal wire above Metal5; the 55 ports are the bond pads' TopMetal2 | scripts/check_signal_layers.tcl (signoff routing counts the ports) |
| Antennas | no violation | none | signoff antenna |
| Analog rail | under 6 mV at 3 mA, DC current limits | 1.04 mV (supply and return), 3 % of the density limit | scripts/check_analog_rail.tcl |
| Static IR drop | 3 % per core rail | 0.74 % on VDD (8.89 mV), 0.78 % on VSS (9.30 mV) at 60.8 mW of core power, workload on the final netlist at typical (estimate) | scripts/check_ir_drop.tcl |
| Coverage | 90 % of lines and branches | 100 % of 614 lines, 99.5 % of 210 branches | signoff coverage |
| Mutants | sign-off's bars | 30 of 30 over all modules, 18 of 20 in control logic; the two survivors are caught by the SRAM access check | signoff mutants, make sram-access-check |
| Latency, read to FIFO write | at most 9 core cycles | 8 | doc/specification.rst, section 4 |
| LVS | layout matches the netlist, monitor black-boxed | passes | signoff lvs |
| DRC | no violation | 591 rules and density, nothing counted; TM2.bR, which sign-off's deck does not report, no marker; the kit's extra decks were not run on releases 2.0 to 2.2 | signoff drc, flow/scripts/check_topmetal2_space.py |
| Sensor views | the customer's figures | 320 x 260 um, 1.5 / 0.4 / 3.0 / 0.8 ns in every view | scripts/check_monitor_views.py |

## Open items

The chip is not signed off while these rows of signoff/pending stand:

| Item | Figure | Reason |
|---|---|---|
| rx_ready output setup at slow | -0.045 ns | the 30 mA pad into 4 pF takes about 3.5 ns of the 4.7 ns window; the attempts and the register of release 2.1 are in runs/rx_ready.rst |
| routing top_layer | `tool:` | the check counts the 55 bond-pad ports, whose pins are the pads' TopMetal2 openings, against the Metal5 limit; scripts/check_signal_layers.tcl stands in |
| gatesim, power, ir | `tool:` | the command's flattened netlist turns the kit's analog pad model into a wire that drives itself; the four-state reset and scan shift simulations and the workload power and IR-drop check run the final netlist in Icarus instead |

Sign-off's release runs leave the kit's extra DRC rules out in a design of
over 10,000 cells. On releases 1.2 and 1.3 (runs 41 and 42,
runs/spares.rst) extra1, extra2, extra3 and extra5 ended clean, and extra0
and extra4 did not finish in 5 h 22 min. They were not run on releases 2.0
to 2.2. The deck's recommended rules are not run by sign-off either, and
its TM2.bR finds nothing in this KLayout; the project's own check of that
rule stands in for it.

The clock trim guards the spread of the core_clk tree at slow only. Run
51's tree came out 0.386 ns apart at fast, inside its budget of 0.40 ns
(0.410 ns before the trim), with 14 ps to spare. A layout whose routing
differs can miss it: run 50's tree ended 0.450 ns apart at fast, where a
clock net of the weight store runs about 2.1 mm around an SRAM row and
the trim has no step that shortens it.

## Earlier releases

The earlier releases are listed in the following table. The ECO stages and
their sign-off configurations (flow/eco1.mk, flow/eco2.mk,
signoff/gfr_chip_eco1.toml, signoff/gfr_chip_eco2.toml, eco/) are no longer
part of the build. They run on a checkout of commit 23ffb30, where `make
eco1-gds`, `make spares-gds` and `make eco2-gds` rebuild them on release
1.1's RTL.

| Release | Commit | Run | What it is | Record |
|---|---|---|---|---|
| 1.0 | 60530f6 | 23 | first release, SIGNOFF OPEN | runs/closing_run23.rst |
| 1.1 | 65d2fb7 | 32, 33 | repeatable flow, SIGNOFF OPEN | runs/release_1_1.rst |
| 1.2 | 4e07e76 | 37 | release 1.1 with functional ECO 1, SIGNOFF OPEN | runs/eco1.rst |
| 1.3 | f2bcef7 | 40 | release 1.2 with 432 spare cells, SIGNOFF OPEN | runs/spares.rst |
| (ECO 2) | a5de630 | 44, 45 | functional ECO 2 on release 1.3, setup -1.409 ns, SIGNOFF FAIL | runs/eco2.rst |
| 2.0 | fb23e64 | 48 | the whole flow from the RTL with both late changes, SIGNOFF OPEN; core_clk insertion 5.005 ns, and tx_sol could be lost at a reset (R2-3) | runs/release_2_0.rst |
| 2.1 | 7d7e6bf | 49 | the tx_sol repair, the faster rx_ready register and the clock trim stage, SIGNOFF OPEN; the ring's TopMetal2 loops 4 um apart (TM2.bR) | runs/release_2_1.rst |

## RTL freeze

The RTL is frozen at commit aa5a283. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit. The die outline is
derived from the synthesis of that RTL and stays as it is when the RTL changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top gfr_chip |
| tb/ | top-level testbench and the monitor's reading package |
| model/ | bit-exact reference model and the generator of tests/cases/ |
| tests/cases/ | generated test cases (do not edit; make cases) |
| tests/scan/, tests/xsim/ | scan shift, four-state reset, power-on, reset-at-launch, TAPS and SRAM access benches |
| views/ts_monitor/ | the monitor's LEF, Liberty, model and placeholder generator |
| views/spares/ | the spare list of the release (generated, make spare-list) |
| constraints/ | SDC of the func and shift modes, and of the flow |
| flow/ | ORFS synthesis settings and the project's OpenROAD and KLayout stages |
| scripts/ | the project's own checks and generators |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, verification plan, design review, integration notes, bonding list |
| runs/ | table and records of the flow runs, sign-off figures |
| eco/ | patches of functional ECOs 1 and 2 to release 1.1's RTL, model and bench (used at 23ffb30), and the RTL fault of review case ECO1-R6 |

## Tools and commands

The project needs the installed OpenROAD, OpenROAD-flow-scripts, Yosys,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in $PDK_ROOT, and the
sign-off command `signoff`. Only SIGNOFF PASS from `signoff run
signoff/gfr_chip.toml` and `signoff run signoff/gfr_chip_spares.toml` signs
the chip off.

The test command is `make ci` (called by .ci/run). It runs the model checks,
the case regeneration check, `signoff run --only lock,design,bench,mutants`,
coverage, the flow through timing-driven placement, the floorplan and scan
check with its planted faults, the scan shift simulation, the four-state
reset simulation with its planted faults, the SRAM access check beside the
bench with both mutants that it must catch (`make sram-access-check`), the
four-state power-on, reset-at-launch and TAPS runs (`make xsim-checks`), the bonding-list
check, `signoff run --early` on the placed database and `signoff run
signoff/gfr_chip_spares.toml --only lock,design,bench`. It passed 15 of 15
steps in 18 minutes in a clean clone with an empty HOME at commit ca5098b
(13:23 to 13:41 UTC, 27 December), and so did 02c795a, the release's, before
it. The commits after ca5098b change only documents and records.

`make signoff` rebuilds the chip from a clean checkout to GDS, with the
repair and the clock trim after routing, and runs the whole sign-off and the project's own
checks on the final database: scan shift and reset simulations,
utilization, clock tree, analog rail, workload power and IR drop, signal
layers, fill keep-out, TopMetal2 space beside wide lines (rule TM2.bR,
with its planted fault), bonding list, monitor views and the bench's reset
fault of review case ECO1-R6 (`make bench-r6-fault`). Beside them it adds
the spare cells to that database (`make spares-gds`) and runs their
sign-off and own checks, the fill check, the spare list check and the
clock-reach check among them (`make spares-own-checks`). `make extra-drc
EXTRA_DRC_LEVEL=NAME` runs sign-off's drc check with the kit's extra rules
on one level's layout. Detailed routing and each routing round of the repair
stop the target when the router leaves a violation.
`scripts/compare_builds.sh A B OUT` compares two builds' build/chip folders
stage by stage. `make handoff` writes the hand-off views (GDS, LEF, Liberty
at slow and fast, netlist, SPEF at slow and fast, SDC of both modes) into
build/handoff, `make handoff-check` reads them back in OpenROAD, OpenSTA and
KLayout, and `make spares-handoff` does both for the release's database with
the spare list. Other targets are listed in the Makefile. build/ is a work
folder and may be a link to a cache folder.
