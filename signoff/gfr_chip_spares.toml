# ===========================================================================
# gfr_chip_spares.toml
# Sign-off configuration of the chip with spare cells
# ===========================================================================

include = "signoff/gfr_chip_spares.limits.toml"
design  = "design.json"
patience = 8

[files]
synth = "build/chip/1_synth.v"
odb   = "build/spares/final.odb"
gds   = "build/spares/final.gds"

# ---------------------------------------------------------------------------
# Frozen chip database and the stage's goals
# ---------------------------------------------------------------------------

# The spares go into free sites beside every start cell, which stays where
# the chip's flow placed it. The plan of run 49's database
# (build/spares/reports/spares_plan.rpt) gives 417 spares and 158 tie cells
# in 29 clusters, and 158 tie nets to route. Besides those nets the detailed
# router may move a few neighbours near each cluster.
#
# The logic and clock_tree keeps count every new register as a change, so the
# spare flip-flops are listed under except. Their clock, reset and data pins
# are tied low, so they are on no clock tree and drive nothing.
[frozen]
start  = "build/chip/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["spare_c*_sdfrbpq_1_*"]
reason = "spare flip-flops added in free sites for later metal-only changes; every input, the clock and reset included, is tied low through a tie cell of its cluster and the output is open, so each is held in reset, on no clock tree and on no scan chain"

[[goal]]
figure = "cells_added"
max    = 575

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 250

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
model = ["tb/ts_monitor_feed.sv", "views/ts_monitor/ts_monitor.v"]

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
