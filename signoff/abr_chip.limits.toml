# Sign-off limits of the ABR rate controller and cell scheduler chip,
# from its specification (IHP SG13G2, one flat level with the pad ring).

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 cells; the ceiling is twice that.
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
# Static drop of 2% at 1.25 times the peak workload is 1.6% on the workload itself.
ir_drop_pct = 1.6

[timing]
# Longest bound on a crossing or an asynchronous input: one core period.
max_delay_ns = 8.573

# Functional and memory BIST modes
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.573
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "port_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 2.0]

# Scan shift at 25 MHz on every clock pin
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "port_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "spi_sck"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 2.0]

# UTOPIA ports, system-synchronous to port_clk, timed at the pins
[[timing.port]]
name = "rx_*"
modes = ["func", "bist"]
input_ns = [2.0, 9.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "tx_*"
modes = ["func", "bist"]
input_ns = [2.0, 9.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# SPI data pins, timed against spi_sck at the pins
[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# Scan shift: scan data on the UTOPIA data pins, same board budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 9.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# Clocks, resets and static test pins in the functional and BIST modes
[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "sg13g2_buf_4"
load_ff = 10000

[power]
# Peak workload at the slow corner
mode = "func"
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# One connection released per 20-cycle slot: 116.64 MHz / 20 = 5.832 M cells/s
[[goal]]
figure = "bench_release_rate_mcps"
min = 5.83

# Outline: a square core sized for 52% utilization at the start (standard
# cells with scan, the ten macros and the monitor) inside a 380 um pad ring
# with seal ring gives a die of 2,900 um on a side.
[[goal]]
figure = "die_area_um2"
max = 8410000
