# ===========================================================================
# gfr_chip_eco2.toml
# Sign-off configuration of functional ECO 2
# ===========================================================================

# Outside the build: run on a checkout of commit 23ffb30, where the ECO
# stage that makes its database is part of the Makefile.

include = "signoff/gfr_chip_eco2.limits.toml"
design  = "build/eco2/copy/design.json"
patience = 8

[files]
synth = "build/eco2/1_synth.v"
odb   = "build/eco2/final.odb"
gds   = "build/eco2/final.gds"

# ---------------------------------------------------------------------------
# Frozen release 1.3 and the ECO's goals
# ---------------------------------------------------------------------------

# The ECO changes window_control (a count of started windows in place of
# the busy register), framer (a second set of header fields), rx_parser (a
# registered line_end, and words taken in the line_end cycle) and the
# transmit reset synchronizer (its second and third stages cleared by
# rst_n). Synthesis encodes the parser's state one-hot, so dropping its two
# states after a line renumbers the state register, and every reader of the
# state is built again. The goals were first set from a synthesis of
# window_control and framer alone (250 cells added, 80 removed), and then
# from the patch of run 44 (build/eco2/reports/eco2_patch.rpt: 1,010 cells
# added, 772 removed, 47 registers added and 3 removed), before placement
# and routing ran. The first routing of the patch missed setup by 4.69 ns
# at slow, where start nets drive new loads far away, so the stage now
# repairs slew, capacitance and setup before routing, with start cells
# sized and start nets buffered where needed, and repairs the routed
# result once more (sizing, hold). The goals were raised for that before
# the repaired stage ran: repair buffers and hold cells on top of the
# patch, and start cells that a larger size no longer fits in place moved
# to the nearest free site. nets_rerouted counts the new cells' nets, the
# reconnected pins' nets and the neighbours that the router moves.
#
# The removed cells are the old cones, named by number, so placement is not
# kept as a whole: the goal cells_moved bounds the start cells that move,
# and cells_removed bounds the removal.
[frozen]
start  = "build/spares/final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max    = 1400

[[goal]]
figure = "cells_removed"
max    = 800

[[goal]]
figure = "cells_moved"
max    = 50

[[goal]]
figure = "nets_rerouted"
max    = 3500

# ---------------------------------------------------------------------------
# Modes and corners
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gfr_chip_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gfr_chip_shift.sdc"]

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name  = "ts_monitor"
lef   = "views/ts_monitor/ts_monitor.lef"
gds   = "build/views/ts_monitor.gds"
lib   = { slow = "views/ts_monitor/ts_monitor.lib", typical = "views/ts_monitor/ts_monitor.lib", fast = "views/ts_monitor/ts_monitor.lib" }
model = ["build/eco1/copy/tb/ts_monitor_feed.sv", "views/ts_monitor/ts_monitor.v"]

# ---------------------------------------------------------------------------
# Scan, added after synthesis
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the flow after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain or clock edge"

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_rx_link.lost_toggle",
          "u_core.u_rx_link.u_fifo.read_gray", "u_core.u_rx_link.u_fifo.read_bin[5]",
          "u_core.u_rx_link.u_fifo.write_gray", "u_core.u_rx_link.u_fifo.write_bin[5]",
          "u_core.u_tx_link.u_fifo.read_gray", "u_core.u_tx_link.u_fifo.read_bin[5]",
          "u_core.u_tx_link.u_fifo.write_gray", "u_core.u_tx_link.u_fifo.write_bin[5]"]
reason = "Gray pointers of the two link FIFOs and the overflow toggle, each into a two-stage synchronizer; synthesis merges each pointer's top binary bit with its equal Gray bit"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core.u_clk_rst.u_core_reset.u_stage1", "u_core.u_clk_rst.u_core_reset.u_stage2",
          "u_core.u_clk_rst.u_rx_reset.u_stage1", "u_core.u_clk_rst.u_rx_reset.u_stage2",
          "u_core.u_clk_rst.u_tx_reset.u_stage1", "u_core.u_clk_rst.u_tx_reset.u_stage2",
          "u_core.u_clk_rst.u_tx_reset.u_stage3"]
reason = "the reset pin is asserted asynchronously and released through one reset synchronizer per domain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_core.u_clk_rst.u_core_reset.u_stage2"]
reason = "the core domain's released reset enters the receive and transmit domains through synchronizers as core_ready, so no link accepts a word while the core is in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_rx_link.u_fifo.entry[*].value"]
to     = ["u_core.u_rx_link.word_data", "u_core.u_rx_link.word_sol"]
reason = "receive FIFO words are read in the core domain only at entries that the synchronized Gray write pointer has passed"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_tx_link.u_fifo.entry[*].value"]
to     = ["u_core.u_tx_link.send_data", "u_core.u_tx_link.send_sol"]
reason = "transmit FIFO words are read in the tx_ref_clk domain only at entries that the synchronized Gray write pointer has passed"

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------

[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [6.0, 10.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 10.0]

# ---------------------------------------------------------------------------
# Deliberate clock offsets at the link pins
# ---------------------------------------------------------------------------

[[timing.offset]]
name   = ["u_core.u_rx_link.u_ready_pin"]
reason = "rx_ready has 4.7 ns from the rx_clk pin to its own pin into 4 pF, so its register sits beside the rx_clk pad on the pad net instead of the balanced tree, and a buf_16 drives the 1.7 mm to the rx_ready pad"

[[timing.offset]]
name   = ["u_core.u_tx_link.tx_data*", "u_core.u_tx_link.tx_valid*", "u_core.u_tx_link.tx_sol*"]
reason = "transmit registers launch on the falling edge of tx_ref_clk beside their pads, timed against the forwarded tx_clk, whose branch runs through a delay line"

[[timing.offset]]
name   = ["u_core.u_tx_link.ready_capture*"]
reason = "tx_ready is captured on a branch delayed about 1.8 ns (slow) behind the forwarded clock, so the receiver's tx_clk-launched ready still meets setup in the same cycle"

# ---------------------------------------------------------------------------
# Pins whose own limits no cell meets
# ---------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_tx_*/pad", "u_pad_rx_ready/pad", "u_pad_scan_out_*/pad", "u_pad_status_*/pad"]
reason = "the output pads' Liberty limits (2.6 pF for the 30 mA pad, 1.2 ns) lie below the board loads of 4 and 10 pF that the specification sets; their delay tables reach 30 pF"

[[timing.macro_pin]]
name   = ["u_core.*.u_macro/A_DOUT*"]
reason = "the SRAM views state the read data's max_capacitance as 6.4e-14 in a library whose unit is the picofarad, so no load meets it; the flow holds the pins to the intended 0.064 pF"

# ---------------------------------------------------------------------------
# Decks
# ---------------------------------------------------------------------------

# The chip has over 10,000 cells, so the kit's extra rules run only on
# request, as at a release. On run 8's layout the extra decks 1, 2, 3 and 5
# ran clean; extra0 and extra4 had not ended after two hours on runs 7 and 8.
[decks]
extra_rules = false

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"
