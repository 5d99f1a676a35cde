// Reset synchronizer: asynchronous assert, release on the second clock edge, bypassed in scan mode.
module tde_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // BYPASS
  // A library mux drives the reset tree because a mux built of gates can glitch when scan_mode and the reset change together.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_n_in),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

endmodule
