# ----------------------------------------------------------------------
# minivet_common.toml  Sign-off settings shared by minivet and its ECO
# ----------------------------------------------------------------------

# The layout comes as a DEF, so the kit's pad views join the cell views
# that it is read with.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/minivet_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/minivet_shift.sdc"]

# ----------------------------------------------------------------------
# Corners, with the pad views
# ----------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------
# Rule decks
# ----------------------------------------------------------------------
# The chip has over 10,000 cells, so the kit's extra rules are left out,
# as a release run does; the main, back-end and density rules run in full.
[decks]
extra_rules = false

# ----------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_pad_rec_clk.u_pad/pad", "u_pad_rec_valid.u_pad/pad", "u_pad_rec_data_*.u_pad/pad",
          "u_pad_frame_irq.u_pad/pad", "u_pad_spi_miso.u_pad/pad"]
reason = "the board load of 8 pF lies above the output pad's own capacitance limit but inside its delay tables"

# The frame interrupt register is clocked from the clk pad ahead of the
# core tree, since its pad alone takes 4.2 ns of the 6 ns budget into 8 pF.
[[timing.offset]]
name   = ["u_core.u_spi_regs.frame_irq$_DFF_PN0_"]
reason = "clocked from the clk pad ahead of the core tree, because the frame_irq pad alone takes 4.2 ns of the 6 ns output budget into 8 pF"

# In shift, scan_en reaches every scan register, so the line-buffer read
# registers count as port registers there.
[[timing.offset]]
name   = ["u_core.u_pixel_path.u_linebuf.read_upper*", "u_core.u_pixel_path.u_linebuf.read_lower*"]
reason = "clocked through their read gates after the latest line-buffer memory clock, so that the memory's data hold at their inputs; their only port path is scan_en in shift, with over 18 ns in hand"

[[timing.offset]]
name   = ["u_core.u_pixel_path.u_pix_if.u_fifo.g_entry*"]
reason = "pixel FIFO words, each clocked through its own gate behind the pixel clock mux, which in shift puts them up to 1.5 ns after the core registers; their only port path is scan_en in shift, with over 18 ns in hand"

[[timing.offset]]
name   = ["u_core.u_pixel_path.u_lane_*.window*", "u_core.u_pixel_path.u_lane_*.lane_sum*"]
reason = "kernel lane registers, clocked through their lane's step gate, whose own tree puts them up to 1.4 ns after the core registers; they start and end no port path in func, and their only port path is scan_en in shift, with over 18 ns in hand"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["pix_data[0]", "pix_data[1]", "pix_data[2]", "pix_data[3]",
          "pix_data[4]", "pix_data[5]", "pix_data[6]", "pix_data[7]"]
stage  = "layout"
reason = "scan registers are swapped in after the floorplan and stitched from the pixel pads to the record pads after placement"

# ----------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches that the scan stitch puts where a chain passes from one clock domain to the next; they lie only on scan paths"

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_regs.u_spi_slave.request_toggle"]
reason = "SPI request toggle, one change for each completed command"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_regs.u_spi_slave.request_write", "u_core.u_spi_regs.u_spi_slave.request_address",
          "u_core.u_spi_regs.u_spi_slave.request_data"]
reason = "held command, stable from before the request toggle changes until the next command completes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_regs.response_toggle"]
reason = "read response toggle back into the SPI clock domain"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_regs.response_data"]
reason = "read data held from before the response toggle changes until the next read"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_pixel_path.u_pix_if.u_fifo.wr_gray"]
reason = "pixel FIFO write pointer in Gray code"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_pixel_path.u_pix_if.u_fifo.rd_gray"]
reason = "pixel FIFO read pointer in Gray code, back to the pixel clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_pixel_path.u_pix_if.lost_gray"]
reason = "count of pixels lost at the full FIFO, in Gray code"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_pixel_path.u_pix_if.fv_q"]
stages = 3
reason = "captured frame valid, one stage longer than the write pointer synchronizer, so that the FIFO entries written up to the frame end have crossed when it is seen low"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_pixel_path.u_pix_if.u_fifo.g_entry[*].word"]
reason = "FIFO words, read only once the write pointer that covers them has crossed"

# Resets
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_regs.u_spi_slave.*"]
modes  = ["func"]
reason = "the SPI logic has no running clock to release on, so it is cleared by rst_n directly and counts no bit until spi_cs_n falls again, and the holding and response registers keep their reset value until a command completes"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.u_reset_ctrl.core_release"]
to     = ["u_core.u_reset_ctrl.u_regs_sync.*", "u_core.u_reset_ctrl.u_pix_chip_sync.*",
          "u_core.u_reset_ctrl.u_pix_sync.*"]
modes  = ["func"]
reason = "chip reset and soft reset release, through two-flop reset synchronizers in clk and pix_clk"
