# ----------------------------------------------------------------------
# minivet_shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------
# In shift the clock muxes put clk on every register, so it is the only
# clock of the chip.
create_clock -name clk -period 40.000 [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# The strap selects clk at every clock mux. scan_en selects the scan input
# of every scan register and is a tester input like the others, so its
# tree is timed over one shift period.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# ----------------------------------------------------------------------
# Tester ports
# ----------------------------------------------------------------------
# Delays count from the clk edge at its pad. The reset is held by the
# tester during shift and reaches every register directly, so it is
# timed like the scan inputs.
set tester_inputs [get_ports {rst_n scan_en pix_clk pix_lv pix_fv pix_data[*] spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock clk -min  5.0 $tester_inputs
set_input_delay -clock clk -max 15.0 $tester_inputs

set tester_outputs [get_ports {rec_clk rec_valid rec_data[*] frame_irq spi_miso}]
set_output_delay -clock clk -min  0.0 $tester_outputs
set_output_delay -clock clk -max 10.0 $tester_outputs
