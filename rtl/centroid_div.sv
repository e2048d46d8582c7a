// ---------------------------------------------------------------
// centroid_div.sv  Radix-4 divider for one 11.4 centroid
// ---------------------------------------------------------------
module centroid_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [32:0] moment,
  input  logic [21:0] flux,
  output logic        done,
  output logic [14:0] centroid
);

  logic [21:0] divisor;
  logic [22:0] divisor_2;
  logic [23:0] divisor_3;
  logic [21:0] remainder;
  logic [15:0] dividend;
  logic [12:0] quotient;
  logic [2:0]  step;
  logic        busy;

  // One quotient digit a cycle, from three trial subtractions side by side
  logic [23:0] trial;
  logic [24:0] less_1;
  logic [24:0] less_2;
  logic [24:0] less_3;
  logic [1:0]  digit;
  logic [21:0] remainder_next;

  always_comb begin
    trial  = {remainder, dividend[15:14]};
    less_1 = {1'b0, trial} - {3'b000, divisor};
    less_2 = {1'b0, trial} - {2'b00, divisor_2};
    less_3 = {1'b0, trial} - {1'b0, divisor_3};
    if (!less_3[24]) begin
      digit          = 2'd3;
      remainder_next = less_3[21:0];
    end else if (!less_2[24]) begin
      digit          = 2'd2;
      remainder_next = less_2[21:0];
    end else if (!less_1[24]) begin
      digit          = 2'd1;
      remainder_next = less_1[21:0];
    end else begin
      digit          = 2'd0;
      remainder_next = trial[21:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor   <= '0;
      divisor_2 <= '0;
      divisor_3 <= '0;
      remainder <= '0;
      dividend  <= '0;
      quotient  <= '0;
      step      <= '0;
      busy      <= 1'b0;
      done      <= 1'b0;
      centroid  <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        // A quotient of 2^15 or more clamps to the largest centroid.
        if (moment[32:11] >= flux) begin
          centroid <= 15'h7FFF;
          done     <= 1'b1;
        end else begin
          divisor   <= flux;
          divisor_2 <= {flux, 1'b0};
          divisor_3 <= {1'b0, flux, 1'b0} + {2'b00, flux};
          remainder <= {1'b0, moment[32:12]};
          dividend  <= {moment[11:0], 4'b0000};
          step      <= '0;
          busy      <= 1'b1;
        end
      end else if (busy) begin
        remainder <= remainder_next;
        dividend  <= {dividend[13:0], 2'b00};
        quotient  <= {quotient[10:0], digit};
        step      <= step + 1'b1;
        if (step == 3'd7) begin
          busy     <= 1'b0;
          done     <= 1'b1;
          centroid <= {quotient[12:0], digit};
        end
      end
    end
  end

endmodule
