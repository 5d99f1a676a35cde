// Accumulator lane of the PN correlator, clocked only on the steps that carry a chip for its lag.
module tde_corr_lane (
  input  logic               clk,
  input  logic               first,         // chip 0 of a pass, restarts the sums
  input  logic               negate,        // chip is -1
  input  logic signed [12:0] sample_i,
  input  logic signed [12:0] sample_q,
  input  logic signed [12:0] sample_neg_i,
  input  logic signed [12:0] sample_neg_q,
  output logic signed [21:0] sum_i,
  output logic signed [21:0] sum_q
);

  logic signed [12:0] term_i;
  logic signed [12:0] term_q;
  logic signed [21:0] base_i;
  logic signed [21:0] base_q;

  // TERMS
  assign term_i = negate ? sample_neg_i : sample_i;
  assign term_q = negate ? sample_neg_q : sample_q;
  assign base_i = first ? 22'sd0 : sum_i;
  assign base_q = first ? 22'sd0 : sum_q;

  // ACCUMULATE
  always_ff @(posedge clk) begin
    sum_i <= base_i + {{9{term_i[12]}}, term_i};
    sum_q <= base_q + {{9{term_q[12]}}, term_q};
  end

endmodule
