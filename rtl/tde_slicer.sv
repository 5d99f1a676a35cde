// Hard decision and error of one equalized symbol.
module tde_slicer
  import tde_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               load,
  input  logic [1:0]         constellation,
  input  logic signed [13:0] y_i,
  input  logic signed [13:0] y_q,
  output logic [6:0]         decision,        // {valid, Q index, I index}
  output logic signed [14:0] error_i,
  output logic signed [14:0] error_q
);

  // LEVEL INDEX
  // Index (lev + 7) / 2 is (y >>> 7) + 4, clamped to 3 - c .. 4 + c for
  // constellation code c.
  function automatic logic [2:0] level_index(input logic signed [13:0] value, input logic [1:0] code);
    logic signed [7:0] raw;
    logic signed [7:0] low;
    logic signed [7:0] high;
    raw = $signed({value[13], value[13:7]}) + 8'sd4;
    low = 8'sd3 - $signed({6'd0, code});
    high = 8'sd4 + $signed({6'd0, code});
    if (raw < low) begin
      level_index = low[2:0];
    end else if (raw > high) begin
      level_index = high[2:0];
    end else begin
      level_index = raw[2:0];
    end
  endfunction

  function automatic logic [13:0] magnitude(input logic signed [13:0] value);
    magnitude = value[13] ? 14'(-value) : value;
  endfunction

  logic [2:0]  clamped_i;
  logic [2:0]  clamped_q;
  logic [2:0]  index_i;
  logic [2:0]  index_q;
  logic        corner;
  logic        move_i;

  assign clamped_i = level_index(y_i, constellation);
  assign clamped_q = level_index(y_q, constellation);

  // 32QAM CORNERS
  assign corner = (constellation == QAM32)
               && (clamped_i == 3'd1 || clamped_i == 3'd6)
               && (clamped_q == 3'd1 || clamped_q == 3'd6);
  assign move_i = magnitude(y_i) <= magnitude(y_q);

  always_comb begin
    index_i = clamped_i;
    index_q = clamped_q;
    if (corner && move_i) begin
      index_i = clamped_i[2] ? 3'd5 : 3'd2;
    end else if (corner) begin
      index_q = clamped_q[2] ? 3'd5 : 3'd2;
    end
  end

  // ERROR
  // y - D * lev is y - 128 * index + 448.
  logic signed [14:0] next_error_i;
  logic signed [14:0] next_error_q;

  assign next_error_i = $signed({y_i[13], y_i}) + 15'sd448 - $signed({5'd0, index_i, 7'd0});
  assign next_error_q = $signed({y_q[13], y_q}) + 15'sd448 - $signed({5'd0, index_q, 7'd0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision <= '0;
      error_i <= '0;
      error_q <= '0;
    end else if (clear) begin
      decision <= '0;
      error_i <= '0;
      error_q <= '0;
    end else if (load) begin
      decision <= {1'b1, index_q, index_i};
      error_i <= next_error_i;
      error_q <= next_error_q;
    end
  end

endmodule
