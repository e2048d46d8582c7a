# Minivet-SDP sign-off limits for the functional ECO on release 1.1, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                    # twice the planned 30,000 cells at 9 kernel rows

[limits]
ir_drop_pct = 3                  # static drop on each rail

[routing]
top_layer = "TopMetal1"          # signals on Metal1 to Metal5, TopMetal1 in tracks the grid leaves
top_supply_layer = "TopMetal2"   # TopMetal2 carries power only

[decks]
density = true                   # the chip is filled

[timing]
max_delay_ns = 10.0              # crossings and asynchronous inputs, one core period

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "rec_*"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["func", "shift"]
uncertainty_ns = [0.05, 0.3]

# Sensor port, against pix_clk at the pads
[[timing.port]]
name = ["pix_data*", "pix_lv", "pix_fv"]
modes = ["func"]
input_ns = [1.0, 5.0]
against = "pin"
driver = "sg13g2_buf_8"

# Record port, against the forwarded rec_clk at the pads
[[timing.port]]
name = ["rec_data*", "rec_valid"]
modes = ["func"]
output_ns = [-2.0, 9.0]
against = "pin"
load_ff = 8000

[[timing.port]]
name = "rec_clk"
modes = ["func"]
load_ff = 8000

# Frame interrupt, against clk at the pads
[[timing.port]]
name = "frame_irq"
modes = ["func"]
output_ns = [0.0, 4.0]
against = "pin"
load_ff = 8000

# SPI, against spi_sclk at the pads
[[timing.port]]
name = ["spi_mosi", "spi_cs_n", "spi_miso"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 25.0]
against = "pin"
driver = "sg13g2_buf_8"
load_ff = 8000

# Scan shift, tester timing against clk at the pads
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 15.0]
output_ns = [0.0, 10.0]
against = "pin"
driver = "sg13g2_buf_8"
load_ff = 8000

# Other ports, against clk at the pads
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "pin"
driver = "sg13g2_buf_8"
load_ff = 8000

# Sustained workload and record latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_workload_pixels"
min = 32768

[[goal]]
figure = "bench_workload_overflows"
max = 0

[[goal]]
figure = "bench_record_latency_max"
max = 80

# Outline fixed at RTL freeze: core 2,680 um and die 3,410 um a side, 53% core utilization
[[goal]]
figure = "die_area_um2"
max = 11628100

[[goal]]
figure = "die_aspect"
value = "die_width_um - die_height_um"
min = 0
max = 0
