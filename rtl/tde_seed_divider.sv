// Restoring divider for the cursor tap, one quotient bit a cycle, truncated toward zero and saturated to 16 bits.
module tde_seed_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [15:0]        numerator,     // magnitude, scaled by 2^24 inside
  input  logic               negative,
  input  logic [31:0]        denominator,   // held from start to done
  output logic               done,
  output logic signed [15:0] quotient
);

  logic        running;
  logic        closing;
  logic [3:0]  count;
  logic [31:0] remainder;
  logic [15:0] bits;
  logic        overflow;      // quotient of 2^16 or more
  logic        zero;
  logic        sign;
  logic [32:0] trial;

  assign trial = {remainder, 1'b0} - {1'b0, denominator};

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      closing <= 1'b0;
      done    <= 1'b0;
      count   <= 4'd0;
    end else begin
      done    <= closing;
      closing <= running && count == 4'd0;
      if (start) begin
        running <= 1'b1;
        count   <= 4'd15;
      end else if (running) begin
        count <= count - 4'd1;
        if (count == 4'd0) begin
          running <= 1'b0;
        end
      end
    end
  end

  // LONG DIVISION
  // Start from numerator * 2^8 and shift in zeros, because the 2^24 scale leaves the low 24 bits of the dividend empty.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {8'd0, numerator, 8'd0};
      bits      <= 16'd0;
      overflow  <= {8'd0, numerator, 8'd0} >= denominator;
      zero      <= denominator == 32'd0;
      sign      <= negative;
    end else if (running) begin
      remainder <= trial[32] ? {remainder[30:0], 1'b0} : trial[31:0];
      bits      <= {bits[14:0], !trial[32]};
    end
  end

  // SATURATE AND SIGN
  always_ff @(posedge clk) begin
    if (closing) begin
      if (zero) begin
        quotient <= 16'sd0;
      end else if (overflow || bits[15]) begin
        quotient <= sign ? 16'sh8000 : 16'sh7fff;
      end else begin
        quotient <= sign ? -$signed(bits) : $signed(bits);
      end
    end
  end

endmodule
