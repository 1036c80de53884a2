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

The picture is the routed chip of run 48, release 2.0 (4,504 x 1,858 um):
bond pads around the edge, three SRAM rows, the monitor in the north-east
corner of the core with its halo, and the signal wiring on Metal1 to
Metal5.

## Release 2.0

Release 2.0 is the first layout of the RTL with both late changes: the
monitor alarm on two successive readings (doc/interface.rst, section 10)
and the repairs of the transmit reset, the window issue rate and the taps
below eight (doc/specification.rst, sections 2, 4 and 5.2). Both were first
made as functional ECOs on released layouts. ECO 2's placement ECO missed
setup by 1.41 ns at slow after six attempts (runs/eco2.rst), so the whole
flow ran again from the RTL, on the outline frozen at RTL freeze, and the
spare cells were added to the new final database. It is commit fb23e64,
built by run 48 (runs/release_2_0.rst): the chip from a clean checkout of
dc1386a, whose flow fb23e64 keeps, then `make signoff` of fb23e64 in the
same checkout with `--record` on both sign-off runs (07:59 to 10:05 UTC,
26 December, empty HOME).

**The chip is not signed off.** Both sign-off runs end SIGNOFF OPEN, with
rx_ready's output setup and the four `tool:` rows open, and the project's
clock tree check misses the core_clk insertion budget by 5 ps at slow.

| Run 48 | Verdict | Open or failed items |
|---|---|---|
| `signoff run signoff/gfr_chip.toml --record` (the chip's database) | SIGNOFF OPEN, 23 checks passed | rx_ready -0.074 ns and the four `tool:` rows |
| `signoff run signoff/gfr_chip_spares.toml --record` (release 2.0's database) | SIGNOFF OPEN, 24 checks passed, frozen and goals among them | the same five items |
| `signoff run signoff/gfr_chip_spares.toml --release` (10:06 to 10:43 UTC) | SIGNOFF FAIL, 25 checks passed, the record check (18 of 18) among them | the same five items, which a release does not let stand |
| own checks, chip's database | 10 of 11 passed | clock tree at slow: core_clk insertion 5.005 ns against 5.0 ns |
| own checks, release 2.0's database | 11 of 13 passed | the same clock tree figure; the spare list, which was release 1.3's until it was written again (83d6509), after which `make check-spare-list` passed |

The SHA-256 digests of the final databases and layouts are given below.
The GDS carries no date records, so a rebuild can be compared with them.

| Database | final.odb | final.gds |
|---|---|---|
| release 2.0 (build/spares) | 2f40c37fc9c33a5f6d52358a32da38909f999d090890d7a8a1962a7a553c71d1 | 0cf37fd2c7ea56b15e40e0d8a3ac4b7c3b9fd2aa65c22cd2ffd51fdfa1618cab |
| chip (build/chip) | 0e7ae49e47197d0dd9b83284edb4812c881570003fcb092a6d358b9fecb3bc73 | 8cbac178144086f846d78edd1fbc6a8f3e211b59a9c92ea6687fc55bc872f65a |

What changed from release 1.3:

- The RTL holds both late changes, and its bench the checks that came with
  them (doc/verification.rst, section 7). Each of those checks was seen to
  fail on the RTL before the change.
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
- The floorplan takes the core height from the frozen RTL's cell area, so
  the outline, the pads and the bonding list are release 1.3's. The new
  netlist fills 51.9 % of the core at synthesis, and 56.5 % once routed
  with the spares.
- The clock stage puts a clock gate beside its gated tree when legalization
  has taken the tree's first buffer more than 100 um away (one parser gate,
  250 um).
- The spares were planned again on the new database: 434 spares and 168
  ties in 28 clusters (views/spares/gfr_chip_spares.csv, doc/specification.rst,
  section 12). The stage added 602 cells, moved none and routed 218 nets
  again.
- The late changes had a design review of their own (doc/design_review.rst,
  section 4): two gaps of the plan were closed as the RTL does them, and a
  word cut by a reset may lose its tx_sol (R2-3, not mended).
- ECO 1 and ECO 2 are no longer stages of the build (below).

## Targets and results

The figures are of release 2.0's database in run 48 unless their source
says otherwise.

| Target | Goal | Measured | Source |
|---|---|---|---|
| Throughput, sustained workload | at least 99 M samples/s | 99.8 | signoff bench, run workload |
| Issue rate | 3 + N core cycles a window, lines of 1 to 2,048 bins keep pace | met for 1-, 2-, 3-, 8- and 16-bin lines back to back: rx_ready high at every edge and the output line period within 30 ns of 55 input periods, as the bench requires | signoff bench, run blocks+issue_rate |
| Core clock | 117.5 MHz (8.51 ns) at slow, OCV 5 % | +0.050 ns worst core_clk setup slack at slow (tap array product to sum; release 1.3: +0.127 ns); +0.191 ns at typical and +0.033 ns at fast; the shift mode's 0 ns ends at a scan lockup latch (time borrowing) | signoff slack, func |
| Hold | 50 ps uncertainty, every corner | func +0.222 / +0.119 / +0.058 ns at slow / typical / fast; shift +0.276 / +0.167 / +0.058 ns | signoff slack |
| Transmit pins | -1.0 to 4.0 ns against tx_clk, 10 pF | met, setup +1.36 ns at slow, hold +1.26 ns | signoff slack, output setup and hold |
| rx_ready | 5.0 ns output delay, 4 pF | -0.074 ns (releases 1.1 to 1.3: -0.072 ns, run 8: -0.371 ns), open | signoff slack, output setup |
| Receive pins | input delay 1.0 to 4.5 ns | met, setup +4.22 ns and hold +0.22 ns at slow; port registers -0.06 to -0.03 ns from the tree mean at slow, latest 0.813 ns after rx_clk at fast (budget 1.1) | signoff slack and clocks, scripts/check_clock_tree.tcl |
| Clock trees | budgets of doc/specification.rst 5.4 | core_clk registers 0.315 ns apart at slow and 0.337 ns at fast (budget 0.40); insertion 5.005 ns at slow, **5 ps over its budget of 5.0**; SRAMs at most 0.453 ns ahead of the earliest register (0.8); monitor -0.36 ns from the register mean at slow and +0.19 ns at fast (0.40); rx_clk 0.110 ns, tx_ref_clk 0.035 ns; sign-off's clock slew and port skew met | scripts/check_clock_tree.tcl, extracted as sign-off; signoff clocks |
| Scan shift | 25 MHz, four chains | all chains shift in the final netlist; shift hold met | scripts/scan_shift_sim.sh, signoff slack |
| Control outputs after reset | never unknown | known from the reset release in the final netlist; no word from a legal power-up state while rst_n is low (RTL) | scripts/reset_x_sim.sh, make xsim-checks |
| Slew and capacitance | Liberty and SDC limits | no pin over either limit at any corner in either mode | signoff electrical |
| Cells | about 31,000 planned, 62,000 ceiling | 42,966 placed standard cells, 43,568 with the spares and their ties; 28,798 logic cells, buffers and ties aside | spares plan, signoff size |
| Spare cells | about 1 % of the placed cells, at most 602 added, none removed or moved, at most 250 nets routed again | 434 spares (1.01 %) and 168 ties, 602 added, 0 removed, 0 moved, 218 nets routed again | signoff frozen and goals, signoff/gfr_chip_spares.toml |
| Function | the layout's netlist equal to the RTL | 4,303 registers and 22 outputs proved equal to the synthesized netlist, and the netlist to the RTL | signoff equiv and rtl |
| Die | width from the south row, height from 52 % at RTL freeze | 4,504 x 1,858 um (8,368,432 um2), 51.7 % at RTL freeze, 51.9 % for this netlist at synthesis, 56.5 % routed | doc/specification.rst 7.2, scripts/check_utilization.tcl |
| Signals | Metal1 to Metal5 | no signal wire above Metal5; the 55 ports are the bond pads' TopMetal2 | scripts/check_signal_layers.tcl (signoff routing counts the ports) |
| Antennas | no violation | none | signoff antenna |
| Analog rail | under 6 mV at 3 mA, DC current limits | 1.04 mV (supply and return), 3 % of the density limit | scripts/check_analog_rail.tcl |
| Static IR drop | 3 % per core rail | 0.78 % on VDD (9.41 mV), 0.79 % on VSS (9.52 mV) at 60.4 mW of core power, workload on the final netlist at typical (estimate) | scripts/check_ir_drop.tcl |
| Coverage | 90 % of lines and branches | 100 % of 613 lines, 99.5 % of 210 branches | signoff coverage |
| Mutants | sign-off's bars | 30 of 30 over all modules, 18 of 20 in control logic; the two survivors are caught by the SRAM access check | signoff mutants, make sram-access-check |
| Latency, read to FIFO write | at most 9 core cycles | 8 | doc/specification.rst, section 4 |
| LVS | layout matches the netlist, monitor black-boxed | passes | signoff lvs |
| DRC | no violation | 591 rules and density, nothing counted; the kit's extra decks were not run on release 2.0 | signoff drc |
| Sensor views | the customer's figures | 320 x 260 um, 1.5 / 0.4 / 3.0 / 0.8 ns in every view | scripts/check_monitor_views.py |

## Open items

The chip is not signed off while these rows of signoff/pending stand:

| Item | Figure | Reason |
|---|---|---|
| rx_ready output setup at slow | -0.074 ns | the 30 mA pad into 4 pF takes about 3.5 ns of the 4.7 ns window; three attempts in runs/rx_ready.rst |
| routing top_layer | `tool:` | the check counts the 55 bond-pad ports, whose pins are the pads' TopMetal2 openings, against the Metal5 limit; scripts/check_signal_layers.tcl stands in |
| gatesim, power, ir | `tool:` | the command's flattened netlist turns the kit's analog pad model into a wire that drives itself; the four-state reset and scan shift simulations and the workload power and IR-drop check run the final netlist in Icarus instead |
| clock tree check, core_clk insertion at slow | 5.005 ns against 5.0 ns | seven sinks 1 to 5 ps over after the last repair pass's touch-up; a trim of those leaves on the routed database is the next step (runs/release_2_0.rst, section 5) |

Sign-off's release runs leave the kit's extra DRC rules out in a design of
over 10,000 cells. On releases 1.2 and 1.3 (runs 41 and 42,
runs/spares.rst) extra1, extra2, extra3 and extra5 ended clean, and extra0
and extra4 did not finish in 5 h 22 min. They were not run on release 2.0.
A word launched at the falling edge of tx_ref_clk at which a reset arrives
may leave with tx_sol low (doc/design_review.rst, R2-3).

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
| tests/scan/, tests/xsim/ | scan shift, four-state reset, power-on, TAPS and SRAM access benches |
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
four-state power-on and TAPS runs (`make xsim-checks`), the bonding-list
check, `signoff run --early` on the placed database and `signoff run
signoff/gfr_chip_spares.toml --only lock,design,bench`. It passed 15 of 15
steps in 15 minutes in a clean clone with an empty HOME at commit ecfd6fc
(10:44 to 10:59 UTC, 26 December). The commits after it change only
documents.

`make signoff` rebuilds the chip from a clean checkout to GDS, with the
repair after routing, and runs the whole sign-off and the project's own
checks on the final database: scan shift and reset simulations,
utilization, clock tree, analog rail, workload power and IR drop, signal
layers, fill keep-out, bonding list, monitor views and the bench's reset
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
