// Two register stages that carry the feedthrough bus across the block.
module tde_feedthrough (
  input  logic         clk,
  input  logic [299:0] ft_in,
  output logic [299:0] ft_out
);

  logic [299:0] stage_one;

  always_ff @(posedge clk) begin
    stage_one <= ft_in;
    ft_out    <= stage_one;
  end

endmodule
