// ---------------------------------------------------------------
// spi_slave.sv  SPI mode 0 shift logic and command holding
// ---------------------------------------------------------------
module spi_slave (
  input  logic        spi_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        request_toggle,
  output logic        request_write,
  output logic [6:0]  request_address,
  output logic [31:0] request_data,
  input  logic        response_toggle,
  input  logic [31:0] response_data
);

  logic        armed;
  logic        clear_n;
  logic [5:0]  bit_count;
  logic [30:0] shift_in;
  logic        command_read;
  logic [6:0]  command_address;
  logic        read_issue;
  logic        write_issue;
  logic        response_sync;
  logic        response_ready;
  logic [31:0] shift_out;

  // Arming
  // The shift logic stays cleared after rst_n until spi_cs_n has been high,
  // so a transfer cut by a reset never resumes as a new command. The flop
  // is set asynchronously while spi_cs_n is high and clocked by spi_sclk, so
  // its release is timed against the SPI clock like the rest of the port.
  logic arm_set_n;

  // Test mode leaves rst_n as the only asynchronous control, for scan.
  assign arm_set_n = test_mode | ~(spi_cs_n & rst_n);

  set_reset_flop u_armed (
    .clk     (spi_clk),
    .scan_en (scan_en),
    .d       (armed),
    .set_n   (arm_set_n),
    .reset_n (rst_n),
    .q       (armed)
  );

  assign clear_n = rst_n & (test_mode | (armed & ~spi_cs_n));

  // Bit counter
  always_ff @(posedge spi_clk or negedge clear_n) begin
    if (!clear_n) begin
      bit_count <= '0;
    end else if (bit_count != 6'd48) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  // Command and data input
  always_ff @(posedge spi_clk or negedge clear_n) begin
    if (!clear_n) begin
      shift_in <= '0;
    end else begin
      shift_in <= {shift_in[29:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_clk or negedge clear_n) begin
    if (!clear_n) begin
      command_read    <= 1'b0;
      command_address <= '0;
    end else if (bit_count == 6'd7) begin
      command_read    <= shift_in[6];
      command_address <= {shift_in[5:0], spi_mosi};
    end
  end

  assign read_issue  = (bit_count == 6'd7) & shift_in[6];
  assign write_issue = (bit_count == 6'd39) & ~command_read;

  // Holding registers
  // Cleared by rst_n alone, so raising spi_cs_n right after the last
  // bit leaves a completed command in place for the core clock side.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle  <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else if (read_issue) begin
      request_toggle  <= ~request_toggle;
      request_write   <= 1'b0;
      request_address <= {shift_in[5:0], spi_mosi};
    end else if (write_issue) begin
      request_toggle  <= ~request_toggle;
      request_write   <= 1'b1;
      request_address <= command_address;
      request_data    <= {shift_in[30:0], spi_mosi};
    end
  end

  // Read response
  sync_2ff u_response_sync (
    .clk   (spi_clk),
    .rst_n (rst_n),
    .d     (response_toggle),
    .q     (response_sync)
  );

  assign response_ready = (response_sync == request_toggle);

  always_ff @(posedge spi_clk or negedge clear_n) begin
    if (!clear_n) begin
      shift_out <= '0;
    end else if ((bit_count == 6'd15) & command_read) begin
      shift_out <= response_ready ? response_data : '0;
    end else begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[31];

endmodule
