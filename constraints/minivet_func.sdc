# ----------------------------------------------------------------------
# minivet_func.sdc  Functional mode constraints
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------
create_clock -name clk -period 10.000 [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------
# Pixel clock
# ----------------------------------------------------------------------
create_clock -name pix_clk -period 11.111 [get_ports pix_clk]
set_clock_uncertainty -setup 0.30 [get_clocks pix_clk]
set_clock_uncertainty -hold  0.05 [get_clocks pix_clk]

# ----------------------------------------------------------------------
# SPI clock
# ----------------------------------------------------------------------
create_clock -name spi_sclk -period 50.000 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.30 [get_clocks spi_sclk]
set_clock_uncertainty -hold  0.05 [get_clocks spi_sclk]

# ----------------------------------------------------------------------
# Record clocks
# ----------------------------------------------------------------------
# rec_div is created on the buffer that follows the divider register,
# because the tree builder fails on a clock created at a register output.
create_generated_clock -name rec_div -source [get_ports clk] -divide_by 2 \
  [get_pins u_core.u_rec_clock.u_div_buf/X]
set_clock_uncertainty -setup 0.30 [get_clocks rec_div]
set_clock_uncertainty -hold  0.05 [get_clocks rec_div]

# The rec_clk pad is driven by a register on the falling edge of clk that
# copies the inverted divider, so the forwarded clock rises on clk edge 4,
# 15 ns after rec_div launches a byte on edge 1.
create_generated_clock -name rec_clk -source [get_ports clk] -edges {4 6 8} \
  [get_ports rec_clk]
set_clock_uncertainty -setup 0.30 [get_clocks rec_clk]
set_clock_uncertainty -hold  0.05 [get_clocks rec_clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Functional straps. Scan shift is timed in its own mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# ----------------------------------------------------------------------
# Sensor port
# ----------------------------------------------------------------------
# Every port is a pad, so its delays count from the clock's edge at its
# own pad and carry no reference pin inside the core.
set pixel_inputs [get_ports {pix_data[*] pix_lv pix_fv}]
set_input_delay -clock pix_clk -min 1.0 $pixel_inputs
set_input_delay -clock pix_clk -max 5.0 $pixel_inputs

# ----------------------------------------------------------------------
# Record port
# ----------------------------------------------------------------------
# The data are timed against the forwarded clock at its own pin.
set record_outputs [get_ports {rec_data[*] rec_valid}]
set_output_delay -clock rec_clk -min -2.0 $record_outputs
set_output_delay -clock rec_clk -max  9.0 $record_outputs

# ----------------------------------------------------------------------
# Frame interrupt
# ----------------------------------------------------------------------
set_output_delay -clock clk -min 0.0 [get_ports frame_irq]
set_output_delay -clock clk -max 4.0 [get_ports frame_irq]

# ----------------------------------------------------------------------
# SPI port
# ----------------------------------------------------------------------
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay  -clock spi_sclk -min  0.0 $spi_inputs
set_input_delay  -clock spi_sclk -max 20.0 $spi_inputs
set_output_delay -clock spi_sclk -min  0.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -max 25.0 [get_ports spi_miso]

# ----------------------------------------------------------------------
# Asynchronous inputs and clock crossings
# ----------------------------------------------------------------------
# rst_n asserts asynchronously. Its release reaches the clocked logic
# through reset synchronizers, and the SPI logic only while spi_sclk is
# stopped, so its paths are bounded to one core period and its removal
# check dropped.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The pixel FIFO pointers, the overflow count and the pixel-side reset
# cross through two-flop synchronizers, and the FIFO words are read only
# after their pointer has crossed. Each path is bounded to one core period
# and its hold check dropped.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pix_clk]

# The SPI request toggle crosses through a synchronizer and qualifies the
# held command, and the read data are held until the response toggle has
# crossed back. Each path is bounded to one core period and its hold check
# dropped.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
