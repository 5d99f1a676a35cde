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

  logic [9:0] state;       // a[index + j] in bit j
  logic [1:0] mode_held;
  logic [9:0] state_next;

  // a[offset .. offset + N - 1], a single one in every mode
  function automatic logic [9:0] offset_state(input logic [1:0] code);
    case (code)
      MODE_PN420: offset_state = 10'h080;
      MODE_PN595: offset_state = 10'h200;
      default:    offset_state = 10'h100;
    endcase
  endfunction

  // RECURRENCE
  always_comb begin
    case (mode_held)
      MODE_PN420: state_next = {2'b00, state[7] ^ state[3] ^ state[2] ^ state[0], state[7:1]};
      MODE_PN595: state_next = {state[7] ^ state[0], state[9:1]};
      default:    state_next = {1'b0, state[7] ^ state[2] ^ state[1] ^ state[0], state[8:1]};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= offset_state(MODE_PN945);
      mode_held <= MODE_PN945;
    end else if (load) begin
      state     <= offset_state(mode);
      mode_held <= mode;
    end else if (step) begin
      state     <= state_next;
    end
  end

  assign chip_bit = state[0];

endmodule
