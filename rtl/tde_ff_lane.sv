// Sixteen feedforward taps and their samples, one complex product and one tap update a cycle.
module tde_ff_lane (
  input  logic                     clk,
  input  logic                     tap_clk,         // gated: slot cycles and loads
  input  logic                     line_clk,        // gated: line moves and clears
  input  logic                     sum_clk,         // gated: accumulation cycles
  input  logic                     rst_n,

  // TAP RING
  input  logic                     tap_load,
  input  logic [31:0]              chain_in,        // {Q, I}
  output logic [31:0]              chain_out,
  input  logic [3:0]               shift,           // step shift less one
  input  logic signed [14:0]       error_i,
  input  logic signed [14:0]       error_q,

  // SAMPLE LINE
  input  logic                     line_clear,
  input  logic                     line_insert,
  input  logic [28:0]              shift_in,        // {valid, Q, I}
  output logic [28:0]              shift_out,
  output logic [28:0]              spare_out,
  output logic [28:0]              peek_out,
  input  logic [28:0]              peek_next,
  input  logic                     peek_select,

  // LANE SUM
  input  logic                     accumulate_start,  // the cycle before the first term
  output logic signed [34:0]       sum_i,
  output logic signed [34:0]       sum_q
);

  // TAP RING
  // A tap takes three advances from the head back into taps[13]: the error
  // product, its sum with the shift, and the saturating subtraction.
  logic [31:0]        taps [14];
  logic [31:0]        tap_delay [2];
  logic signed [28:0] update_ii;
  logic signed [28:0] update_qq;
  logic signed [28:0] update_qi;
  logic signed [28:0] update_iq;
  logic signed [18:0] step_i;
  logic signed [18:0] step_q;
  logic signed [13:0] peek_i;
  logic signed [13:0] peek_q;

  // A shifted step beyond 19 bits saturates the tap whatever its value, so it
  // is clamped before the register.
  function automatic logic signed [18:0] clamp(input logic signed [29:0] total);
    if (total[29:18] == '0 || total[29:18] == '1) begin
      clamp = total[18:0];
    end else begin
      clamp = total[29] ? 19'sh40000 : 19'sh3ffff;
    end
  endfunction

  // f - ((step >>> 1) + step[0]) in one adder, as inverted half plus inverted low bit
  function automatic logic [15:0] step_tap(input logic [15:0] tap, input logic signed [18:0] step);
    logic signed [19:0] total;
    total = $signed({{4{tap[15]}}, tap}) + $signed(~{{2{step[18]}}, step[18:1]}) + $signed({19'd0, ~step[0]});
    if (total[19:15] == '0 || total[19:15] == '1) begin
      step_tap = total[15:0];
    end else begin
      step_tap = total[19] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  always_ff @(posedge tap_clk) begin
    for (int j = 0; j < 13; j++) begin
      taps[j] <= taps[j + 1];
    end
    taps[13] <= {step_tap(tap_delay[1][31:16], step_q), step_tap(tap_delay[1][15:0], step_i)};
    tap_delay[0] <= tap_load ? chain_in : taps[0];
    tap_delay[1] <= tap_delay[0];
    update_ii <= error_i * peek_i;
    update_qq <= error_q * peek_q;
    update_qi <= error_q * peek_i;
    update_iq <= error_i * peek_q;
    step_i <= clamp(($signed({update_ii[28], update_ii}) + $signed({update_qq[28], update_qq})) >>> shift);
    step_q <= clamp(($signed({update_qi[28], update_qi}) - $signed({update_iq[28], update_iq})) >>> shift);
  end

  assign chain_out = taps[0];

  // SAMPLE LINE
  // Seventeen places rotate sixteen times a slot, which moves the window on by
  // one sample. The place that comes round to the head at the slot start takes
  // the new sample.
  logic [27:0] line [17];
  logic [16:0] line_valid;
  logic [27:0] peek;

  always_ff @(posedge line_clk) begin
    for (int j = 0; j < 16; j++) begin
      line[j] <= line[j + 1];
    end
    line[16] <= line[0];
    if (line_insert) begin
      line[0] <= shift_in[27:0];
    end
  end

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      peek <= '0;
    end else if (line_clear) begin
      line_valid <= '0;
      peek <= '0;
    end else begin
      line_valid <= {line_valid[0], line_valid[16:1]};
      if (line_insert) begin
        line_valid[0] <= shift_in[28];
      end
      if (peek_select) begin
        peek <= peek_next[28] ? peek_next[27:0] : '0;
      end else begin
        peek <= line_valid[3] ? line[3] : '0;
      end
    end
  end

  assign shift_out = {line_valid[0], line[0]};
  assign spare_out = {line_valid[1], line[1]};
  assign peek_out = {line_valid[4], line[4]};
  assign peek_i = $signed(peek[13:0]);
  assign peek_q = $signed(peek[27:14]);

  // PRODUCTS
  // The sample's valid bit is applied at the accumulation, so that nothing
  // stands before the multipliers.
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;
  logic signed [13:0] head_i;
  logic signed [13:0] head_q;
  logic signed [29:0] product_ii;
  logic signed [29:0] product_qq;
  logic signed [29:0] product_iq;
  logic signed [29:0] product_qi;
  logic               product_valid;

  assign tap_i = $signed(taps[0][15:0]);
  assign tap_q = $signed(taps[0][31:16]);
  assign head_i = $signed(line[0][13:0]);
  assign head_q = $signed(line[0][27:14]);

  always_ff @(posedge clk) begin
    product_ii <= tap_i * head_i;
    product_qq <= tap_q * head_q;
    product_iq <= tap_i * head_q;
    product_qi <= tap_q * head_i;
    product_valid <= line_valid[0];
  end

  // ACCUMULATION
  function automatic logic signed [34:0] widen(input logic signed [29:0] product);
    widen = $signed({{5{product[29]}}, product});
  endfunction

  logic signed [34:0] base_i;
  logic signed [34:0] base_q;
  logic               accumulate_first;

  // Each lane keeps its own copy of the first-term flag, which loads 70 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_first <= 1'b0;
    end else begin
      accumulate_first <= accumulate_start;
    end
  end

  assign base_i = accumulate_first ? '0 : sum_i;
  assign base_q = accumulate_first ? '0 : sum_q;

  always_ff @(posedge sum_clk) begin
    if (product_valid) begin
      sum_i <= base_i + widen(product_ii) - widen(product_qq);
      sum_q <= base_q + widen(product_iq) + widen(product_qi);
    end else begin
      sum_i <= base_i;
      sum_q <= base_q;
    end
  end

endmodule
