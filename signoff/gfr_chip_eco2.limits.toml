# Sign-off limits of the gfr_chip_eco2 level (release 1.3 with the repairs of the transmit reset, the window issue and TAPS below eight): the chip's limits

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 cells

[limits]
ir_drop_pct = 3                    # static drop on each core rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5 only

[decks]
density = true                     # the chip is filled

[timing]
max_delay_ns = 8.5                 # longest bound on a crossing or asynchronous input

# Clocks, functional mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 8.51              # 117.5 MHz
uncertainty_ns = [0.05, 0.256]     # hold 50 ps, setup 3%

[[timing.clock]]
name           = "rx_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "tx_ref_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "tx_clk"          # forwarded transmit clock, generated on its output port
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

# Clocks, scan shift mode
[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 40.0              # 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = ["rx_clk", "tx_ref_clk"]
modes          = ["shift"]
period_ns      = 40.0              # every domain shifts from its own pin
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "tx_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]
optional       = true              # only where the shift constraints define the forwarded clock

# Receive link, against rx_clk at its pin
[[timing.port]]
name     = "rx_ready"
modes    = ["func"]
output_ns = [-1.0, 5.0]
load_ff  = 4000                    # one receiver input; see the specification's interface timing
against  = "pin"

[[timing.port]]
name     = ["rx_data*", "rx_valid", "rx_sol"]
modes    = ["func"]
input_ns = [1.0, 4.5]
against  = "pin"

# Transmit link, against the forwarded clock tx_clk at its pin
[[timing.port]]
name     = "tx_ready"
modes    = ["func"]
input_ns = [0.0, 5.0]
against  = "pin"

[[timing.port]]
name      = ["tx_data*", "tx_valid", "tx_sol"]
modes     = ["func"]
output_ns = [-1.0, 4.0]
load_ff   = 10000
against   = "pin"

# Every port, every mode
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10000

# Throughput of the sustained workload
[[goal]]
figure = "bench_throughput_msps"
min    = 99.0

# Outline at RTL freeze: width from the south pad row, height from 52 % core
# utilization (4,504 x 1,858 um)
[[goal]]
figure = "die_area_um2"
max    = 8368432
