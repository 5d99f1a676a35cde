// Sixteen feedback taps and their decisions, one product and one tap update a cycle.
module tde_fb_lane #(
  parameter bit FIRST       = 1'b0,
  parameter int WRITE_INDEX = 11
) (
  input  logic                     clk,
  input  logic                     tap_clk,         // gated: slot cycles and loads
  input  logic                     history_clk,     // gated: history moves and clears
  input  logic                     sum_clk,         // gated: accumulation cycles
  input  logic                     rst_n,

  // TAP RING
  input  logic                     tap_load,
  input  logic [31:0]              chain_in,        // {Q, I}
  output logic [31:0]              chain_out,
  input  logic [3:0]               shift,           // step shift less one
  input  logic [3:0][16:0]         multiple_i,      // error times 1, 3, 5 and 7
  input  logic [3:0][16:0]         multiple_q,

  // DECISION HISTORY
  input  logic                     history_clear,
  input  logic                     history_insert,
  input  logic                     history_write,
  input  logic [6:0]               decision,        // {valid, Q index, I index}
  input  logic [6:0]               shift_in,
  output logic [6:0]               shift_out,
  output logic [6:0]               spare_out,
  output logic [6:0]               peek_out,
  input  logic [6:0]               peek_next,
  input  logic                     peek_select,

  // LANE SUM
  input  logic                     accumulate_start,  // the cycle before the first term
  output logic signed [23:0]       sum_i,
  output logic signed [23:0]       sum_q
);

  // TAP RING
  // The head leaves through tap_delay and comes back updated into taps[14], so
  // the sixteen taps are back in place after sixteen advances.
  logic [31:0]        taps [15];
  logic [31:0]        tap_delay;
  logic signed [17:0] step_i;
  logic signed [17:0] step_q;
  logic signed [17:0] update_i;
  logic signed [17:0] update_q;

  function automatic logic [15:0] step_tap(input logic [15:0] tap, input logic signed [17:0] step);
    logic signed [18:0] total;
    total = $signed({{3{tap[15]}}, tap}) + $signed({{2{step[17]}}, step[17:1]}) + $signed({18'd0, step[0]});
    if (total[18:15] == 4'b0000 || total[18:15] == 4'b1111) begin
      step_tap = total[15:0];
    end else begin
      step_tap = total[18] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  always_ff @(posedge tap_clk) begin
    for (int j = 0; j < 14; j++) begin
      taps[j] <= taps[j + 1];
    end
    taps[14] <= {step_tap(tap_delay[31:16], step_q), step_tap(tap_delay[15:0], step_i)};
    tap_delay <= tap_load ? chain_in : taps[0];
    step_i <= update_i >>> shift;
    step_q <= update_q >>> shift;
  end

  assign chain_out = taps[0];

  // DECISION HISTORY
  // Seventeen places rotate sixteen times a slot, which moves the window on by
  // one decision. The place that comes round to the head at the slot start takes
  // the new decision, and place 16 keeps the decision that left the window.
  logic [5:0]  history [17];
  logic [16:0] history_valid;
  logic [6:0]  peek;

  always_ff @(posedge history_clk) begin
    for (int j = 0; j < 16; j++) begin
      history[j] <= history[j + 1];
    end
    history[16] <= history[0];
    if (history_insert) begin
      history[0] <= shift_in[5:0];
    end
    if (FIRST && history_write) begin
      history[WRITE_INDEX] <= decision[5:0];
    end
  end

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
      peek <= '0;
    end else if (history_clear) begin
      history_valid <= '0;
      peek <= '0;
    end else begin
      history_valid <= {history_valid[0], history_valid[16:1]};
      if (history_insert) begin
        history_valid[0] <= shift_in[6];
      end
      if (FIRST && history_write) begin
        history_valid[WRITE_INDEX] <= decision[6];
      end
      peek <= peek_select ? peek_next : {history_valid[3], history[3]};
    end
  end

  assign shift_out = {history_valid[0], history[0]};
  assign spare_out = {history_valid[1], history[1]};
  assign peek_out = {history_valid[4], history[4]};

  // UPDATE STEP
  // b += e * conj(d). Each part is the sum of two signed multiples of the
  // error, negated as inverted values plus carries.
  logic [1:0]         peek_magnitude_i;
  logic [1:0]         peek_magnitude_q;
  logic               peek_negative_i;
  logic               peek_negative_q;
  logic [16:0]        error_i_by_i;
  logic [16:0]        error_q_by_q;
  logic [16:0]        error_q_by_i;
  logic [16:0]        error_i_by_q;

  assign peek_negative_i = peek[6] && !peek[2];
  assign peek_negative_q = peek[6] && !peek[5];
  assign peek_magnitude_i = peek[2] ? peek[1:0] : ~peek[1:0];
  assign peek_magnitude_q = peek[5] ? peek[4:3] : ~peek[4:3];
  assign error_i_by_i = peek[6] ? multiple_i[peek_magnitude_i] : '0;
  assign error_q_by_q = peek[6] ? multiple_q[peek_magnitude_q] : '0;
  assign error_q_by_i = peek[6] ? multiple_q[peek_magnitude_i] : '0;
  assign error_i_by_q = peek[6] ? multiple_i[peek_magnitude_q] : '0;

  function automatic logic signed [17:0] signed_sum(input logic [16:0] first, input logic first_negative,
                                                    input logic [16:0] second, input logic second_negative);
    signed_sum = $signed({first[16], first} ^ {18{first_negative}}) + $signed({second[16], second} ^ {18{second_negative}})
               + $signed({16'd0, first_negative && second_negative, first_negative ^ second_negative});
  endfunction

  assign update_i = signed_sum(error_i_by_i, peek_negative_i, error_q_by_q, peek_negative_q);
  assign update_q = signed_sum(error_q_by_i, peek_negative_i, error_i_by_q, peek[6] && peek[5]);

  // PRODUCT TERMS
  logic [2:0]         head_index_i;
  logic [2:0]         head_index_q;
  logic [1:0]         magnitude_i;
  logic [1:0]         magnitude_q;
  logic signed [18:0] product_ii;
  logic signed [18:0] product_qq;
  logic signed [18:0] product_iq;
  logic signed [18:0] product_qi;

  assign head_index_i = history[0][2:0];
  assign head_index_q = history[0][5:3];
  assign magnitude_i = head_index_i[2] ? head_index_i[1:0] : ~head_index_i[1:0];
  assign magnitude_q = head_index_q[2] ? head_index_q[1:0] : ~head_index_q[1:0];

  tde_level_multiply u_term_ii (.value(taps[0][15:0]),  .magnitude(magnitude_i), .product(product_ii));
  tde_level_multiply u_term_qq (.value(taps[0][31:16]), .magnitude(magnitude_q), .product(product_qq));
  tde_level_multiply u_term_iq (.value(taps[0][15:0]),  .magnitude(magnitude_q), .product(product_iq));
  tde_level_multiply u_term_qi (.value(taps[0][31:16]), .magnitude(magnitude_i), .product(product_qi));

  // Terms are kept with their signs applied as inversions, and the carries
  // that complete the negations are kept beside them.
  logic [18:0] term_ii;
  logic [18:0] term_qq;
  logic [18:0] term_iq;
  logic [18:0] term_qi;
  logic [1:0]  carry_i;
  logic [1:0]  carry_q;
  logic        negative_i;
  logic        negative_q;

  assign negative_i = history_valid[0] && !head_index_i[2];
  assign negative_q = history_valid[0] && !head_index_q[2];

  always_ff @(posedge clk) begin
    term_ii <= history_valid[0] ? product_ii ^ {19{negative_i}} : '0;
    term_qq <= history_valid[0] ? product_qq ^ {19{!negative_q}} : '0;
    term_iq <= history_valid[0] ? product_iq ^ {19{negative_q}} : '0;
    term_qi <= history_valid[0] ? product_qi ^ {19{negative_i}} : '0;
    carry_i <= history_valid[0] ? 2'(negative_i) + 2'(!negative_q) : '0;
    carry_q <= 2'(negative_q) + 2'(negative_i);
  end

  // ACCUMULATION
  // The real part is d_I*b_I - d_Q*b_Q and the imaginary part d_Q*b_I + d_I*b_Q.
  function automatic logic signed [23:0] widen(input logic [18:0] term);
    widen = $signed({{5{term[18]}}, term});
  endfunction

  logic signed [23:0] base_i;
  logic signed [23:0] base_q;
  logic               accumulate_first;

  // Each lane keeps its own copy of the first-term flag, which loads 48 bits.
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
    sum_i <= base_i + widen(term_ii) + widen(term_qq) + $signed({22'd0, carry_i});
    sum_q <= base_q + widen(term_iq) + widen(term_qi) + $signed({22'd0, carry_q});
  end

endmodule
