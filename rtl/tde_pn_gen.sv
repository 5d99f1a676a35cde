// M-sequence generator for the three header modes, one sequence bit per step.
module tde_pn_gen
  import tde_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] mode,
  input  logic       load,
  input  logic       step,
  output logic       chip_bit
);

  logic [9:0] state;       // a[index] in bit 0
  logic [1:0] mode_held;
  logic [9:0] state_next;

  // RECURRENCE
  always_comb begin
    case (mode_held)
      MODE_PN420: state_next = {2'b00, state[0] ^ state[1] ^ state[5] ^ state[6], state[7:1]};
      MODE_PN595: state_next = {state[0] ^ state[3], state[9:1]};
      default:    state_next = {1'b0, state[0] ^ state[4], state[8:1]};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= 10'd1;
      mode_held <= MODE_PN945;
    end else if (load) begin
      state     <= 10'd1;
      mode_held <= mode;
    end else if (step) begin
      state     <= state_next;
    end
  end

  assign chip_bit = state[0];

endmodule
