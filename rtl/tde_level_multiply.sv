// Tap component times an odd decision magnitude, by shift and add.
module tde_level_multiply (
  input  logic signed [15:0] value,
  input  logic        [1:0]  magnitude,   // level 2 * magnitude + 1
  output logic signed [18:0] product
);

  logic signed [18:0] wide;
  logic signed [18:0] shifted;

  assign wide = $signed({{3{value[15]}}, value});

  always_comb begin
    case (magnitude)
      2'd0:    shifted = '0;
      2'd1:    shifted = wide <<< 1;
      2'd2:    shifted = wide <<< 2;
      default: shifted = wide <<< 3;
    endcase
  end

  // seven is taken as eight minus one
  assign product = (magnitude == 2'd3) ? shifted - wide : shifted + wide;

endmodule
