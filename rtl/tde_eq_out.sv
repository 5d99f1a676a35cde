// Registered output stage toward the demapper, with a two-entry buffer.
module tde_eq_out (
  input  logic        clk,
  input  logic        rst_n,

  // RESULTS
  input  logic        res_valid,
  input  logic [11:0] res_i,
  input  logic [11:0] res_q,
  input  logic [5:0]  res_dec,
  input  logic        res_first,
  output logic [1:0]  out_space,       // free entries

  // PORTS
  output logic        eq_out_valid,
  output logic [11:0] eq_out_i,
  output logic [11:0] eq_out_q,
  output logic [5:0]  eq_out_dec,
  output logic        eq_out_first,
  input  logic        eq_out_ready
);

  logic [30:0] result;
  logic [30:0] spare;
  logic        spare_valid;
  logic        pop;

  assign result = {res_first, res_dec, res_q, res_i};
  assign pop = eq_out_valid && eq_out_ready;
  assign out_space = 2'd2 - {1'b0, eq_out_valid} - {1'b0, spare_valid};

  // HEAD ENTRY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_out_valid <= 1'b0;
      {eq_out_first, eq_out_dec, eq_out_q, eq_out_i} <= '0;
    end else if (pop && spare_valid) begin
      {eq_out_first, eq_out_dec, eq_out_q, eq_out_i} <= spare;
    end else if ((pop || !eq_out_valid) && res_valid) begin
      eq_out_valid <= 1'b1;
      {eq_out_first, eq_out_dec, eq_out_q, eq_out_i} <= result;
    end else if (pop) begin
      eq_out_valid <= 1'b0;
    end
  end

  // SPARE ENTRY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (res_valid && eq_out_valid && (spare_valid || !pop)) begin
      spare_valid <= 1'b1;
    end else if (pop) begin
      spare_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (res_valid && eq_out_valid && (spare_valid || !pop)) begin
      spare <= result;
    end
  end

endmodule
