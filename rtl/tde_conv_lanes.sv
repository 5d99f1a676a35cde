// Sixteen replica accumulators fed by a shifting window of header chips.
module tde_conv_lanes (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        feed,            // shift one chip into the window
  input  logic        feed_nonzero,
  input  logic        feed_negative,

  input  logic        run,             // accumulate this cycle, from a register
  input  logic        first,
  input  logic [17:0] term_diff,       // hq_I - hq_Q after the threshold, times A / 256
  input  logic [17:0] term_sum,        // hq_I + hq_Q after the threshold, times A / 256

  input  logic [2:0]  word_select,
  output logic [63:0] word
);

  localparam int LANES = 16;

  // At most 501 chips of a replica sample fall inside the header, so the sum
  // of terms up to 65535 * 415 / 256 stays below 2^26.
  localparam int WIDTH = 28;

  // CHIP WINDOW
  logic [LANES-1:0] window_nonzero;
  logic [LANES-1:0] window_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_nonzero  <= '0;
      window_negative <= '0;
    end else if (feed) begin
      window_nonzero  <= {feed_nonzero, window_nonzero[LANES-1:1]};
      window_negative <= {feed_negative, window_negative[LANES-1:1]};
    end
  end

  // LANE CLOCK
  logic lane_clk;

  tde_clock_gate u_cg (.clk(clk), .enable(run), .test_enable(scan_en), .gated_clk(lane_clk));

  // ACCUMULATORS
  // Each sum is kept as two 14-bit halves and the carry between them, which
  // enters the upper half one cycle late. This halves the carry chain of a
  // lane, and the read-out adds the last carry.
  localparam int HALF = WIDTH / 2;

  logic [HALF-1:0] low_i  [LANES];
  logic [HALF-1:0] high_i [LANES];
  logic [HALF-1:0] low_q  [LANES];
  logic [HALF-1:0] high_q [LANES];
  logic [LANES-1:0] carry_i;
  logic [LANES-1:0] carry_q;

  // A negative chip inverts the sign-extended term and adds one.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic             negate;
    logic [WIDTH-1:0] operand_i;
    logic [WIDTH-1:0] operand_q;
    logic [HALF:0]    low_sum_i;
    logic [HALF:0]    low_sum_q;
    logic [HALF-1:0]  high_sum_i;
    logic [HALF-1:0]  high_sum_q;
    logic             carry_in_i;
    logic             carry_in_q;

    assign negate    = window_nonzero[lane] & window_negative[lane];
    assign operand_i = window_nonzero[lane] ? WIDTH'($signed(term_diff)) ^ {WIDTH{negate}} : '0;
    assign operand_q = window_nonzero[lane] ? WIDTH'($signed(term_sum)) ^ {WIDTH{negate}} : '0;

    assign low_sum_i  = {1'b0, first ? HALF'(0) : low_i[lane]} + {1'b0, operand_i[HALF-1:0]}
                      + (HALF+1)'(negate);
    assign low_sum_q  = {1'b0, first ? HALF'(0) : low_q[lane]} + {1'b0, operand_q[HALF-1:0]}
                      + (HALF+1)'(negate);
    assign carry_in_i = carry_i[lane] & ~first;
    assign carry_in_q = carry_q[lane] & ~first;
    assign high_sum_i = (first ? HALF'(0) : high_i[lane]) + operand_i[WIDTH-1:HALF] + HALF'(carry_in_i);
    assign high_sum_q = (first ? HALF'(0) : high_q[lane]) + operand_q[WIDTH-1:HALF] + HALF'(carry_in_q);

    always_ff @(posedge lane_clk) begin
      low_i[lane]   <= low_sum_i[HALF-1:0];
      low_q[lane]   <= low_sum_q[HALF-1:0];
      carry_i[lane] <= low_sum_i[HALF];
      carry_q[lane] <= low_sum_q[HALF];
      high_i[lane]  <= high_sum_i;
      high_q[lane]  <= high_sum_q;
    end
  end

  // REPLICA WORD
  function automatic logic [15:0] scale(input logic signed [WIDTH-1:0] acc);
    logic signed [WIDTH-5:0] value;
    value = (WIDTH-4)'(acc >>> 4);
    if (value > 32767)
      scale = 16'h7fff;
    else if (value < -32768)
      scale = 16'h8000;
    else
      scale = value[15:0];
  endfunction

  function automatic logic [15:0] resolve(input logic [HALF-1:0] high, input logic [HALF-1:0] low,
                                           input logic carry);
    logic [HALF-1:0] upper;
    upper   = high + HALF'(carry);
    resolve = scale({upper, low});
  endfunction

  logic [3:0] even_lane;
  logic [3:0] odd_lane;

  assign even_lane = {word_select, 1'b0};
  assign odd_lane  = {word_select, 1'b1};
  assign word      = {resolve(high_q[odd_lane], low_q[odd_lane], carry_q[odd_lane]),
                      resolve(high_i[odd_lane], low_i[odd_lane], carry_i[odd_lane]),
                      resolve(high_q[even_lane], low_q[even_lane], carry_q[even_lane]),
                      resolve(high_i[even_lane], low_i[even_lane], carry_i[even_lane])};

endmodule
