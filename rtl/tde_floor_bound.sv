// Floor bound of the estimate's read port: for the lag read at cycle 0, what the header and the body data can
// leave there through the four strongest taps of the active set, on floor in cycle 5.
module tde_floor_bound
  import tde_pkg::*;
(
  input  logic                     clk,
  input  logic [1:0]               mode,
  input  logic [1:0]               depth,        // of the active set
  input  logic [3:0][8:0]          slot_lag,     // slots of the active set
  input  logic [3:0][15:0]         slot_i,
  input  logic [3:0][15:0]         slot_q,
  input  logic [3:0][16:0]         slot_norm,    // |I| + |Q|
  input  logic [8:0]               tap,          // lag read, cycle 0
  output logic [8:0]               main_lag,     // lag of the strongest slot, for the partial table
  input  logic signed [6:0]        partial,      // P(tap - main_lag), cycle 2
  output logic [17:0]              floor
);

  function automatic logic [15:0] magnitude(input logic signed [15:0] value);
    magnitude = value[15] ? 16'(-value) : value;
  endfunction

  // max + 3/8 min, for a modulus and for the root of a sum of squares
  function automatic logic [16:0] max_min(input logic [16:0] a, input logic [16:0] b);
    logic [16:0] larger;
    logic [16:0] smaller;
    larger  = (a > b) ? a : b;
    smaller = (a > b) ? b : a;
    max_min = larger + (smaller >> 2) + (smaller >> 3);
  endfunction

  // body symbols in the window of lag tap read through a path at lag lag
  function automatic logic [8:0] body_count(input logic [1:0] mode, input logic [8:0] tap, input logic [8:0] lag);
    logic signed [11:0] ahead;    // symbols of the body before the header
    logic signed [11:0] behind;   // and of the body after it
    logic signed [11:0] count;
    ahead  = 12'(lag) - 12'(tap) - 12'(body_before(mode));
    behind = 12'(tap) - 12'(lag) - 12'(body_after(mode));
    count  = (ahead > 12'sd0) ? ahead : (behind > 12'sd0) ? behind : 12'sd0;
    body_count = (count > 12'(corr_len(mode))) ? 9'(corr_len(mode)) : 9'(count);
  endfunction

  // six significant bits, rounded up, as a mantissa and a shift
  function automatic logic [10:0] round_up(input logic [16:0] value);
    logic [3:0] shift;
    logic [6:0] mantissa;
    shift = 4'd0;
    for (int b = 6; b < 17; b++) begin
      if (value[b])
        shift = 4'(b - 5);
    end
    mantissa = 7'((18'(value) + (18'd1 << shift) - 18'd1) >> shift);
    round_up = {shift, mantissa};
  endfunction

  // SLOTS
  // The slots of the active set stay put while the estimate is read, so these copies are taken every cycle.
  logic [3:0][8:0]  lag_r;
  logic [3:0][10:0] norm_r;       // |I| + |Q| and the modulus estimate, rounded up
  logic [3:0][10:0] modulus_r;
  logic [1:0]       main_r;       // strongest slot, the lowest on a tie
  logic [10:0]      main_norm_r;
  logic [1:0]       strongest;

  always_comb begin
    strongest = 2'd0;
    for (int n = 1; n < 4; n++) begin
      if (slot_norm[n] > slot_norm[strongest])
        strongest = 2'(n);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      lag_r[n]     <= slot_lag[n];
      norm_r[n]    <= round_up(slot_norm[n]);
      modulus_r[n] <= round_up(max_min({1'b0, magnitude(slot_i[n])}, {1'b0, magnitude(slot_q[n])}));
    end
    main_r      <= strongest;
    main_lag    <= slot_lag[strongest];
    main_norm_r <= round_up(slot_norm[strongest]);
  end

  // CYCLE 0: bucket of each slot's body count, and the slot's own lag
  logic [3:0][6:0] c1_bucket;
  logic [3:0]      c1_own;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      c1_bucket[n] <= floor_bucket(body_count(mode, tap, lag_r[n]));
      c1_own[n]    <= tap == lag_r[n];
    end
  end

  // CYCLE 1: weights of each slot's bucket
  logic [3:0][4:0] c2_header_weight;
  logic [3:0][6:0] c2_body_weight;
  logic [3:0]      c2_own;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      c2_header_weight[n] <= tde_partial_pkg::floor_header_weight(mode, c1_bucket[n]);
      c2_body_weight[n]   <= tde_partial_pkg::floor_body_weight(mode, depth, c1_bucket[n]);
      c2_own[n]           <= c1_own[n];
    end
  end

  // CYCLE 2: the slots' header bounds (depth 0, all but the strongest) and body bounds, and the strongest slot's
  // header term from the partial table
  logic [3:0][15:0] c3_header;
  logic [3:0][15:0] c3_body;
  logic [16:0]      c3_main_header;
  logic [5:0]       partial_mag;
  logic [27:0]      main_product;

  assign partial_mag  = partial[6] ? 6'(-partial) : 6'(partial);
  assign main_product = (28'(main_norm_r[6:0]) * 28'(partial_mag)) << main_norm_r[10:7];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      logic [27:0] header_product;
      logic [27:0] body_product;
      header_product = (28'(norm_r[n][6:0]) * 28'(c2_header_weight[n])) << norm_r[n][10:7];
      body_product   = (28'(modulus_r[n][6:0]) * 28'(c2_body_weight[n])) << modulus_r[n][10:7];
      c3_header[n] <= (c2_own[n] || depth != 2'd0 || main_r == 2'(n)) ? 16'd0 : 16'(header_product >> 8);
      c3_body[n]   <= c2_own[n] ? 16'd0 : 16'(body_product >> 8);
    end
    c3_main_header <= (depth != 2'd0) ? 17'd0 :
                      (mode == MODE_PN420) ? 17'(main_product >> 8) : 17'(main_product >> 9);
  end

  // CYCLE 3: header bounds added, and the largest body bound and their sum
  logic [16:0] c4_header;
  logic [15:0] c4_largest;
  logic [17:0] c4_sum;
  logic [15:0] largest;

  always_comb begin
    largest = c3_body[0];
    for (int n = 1; n < 4; n++) begin
      if (c3_body[n] > largest)
        largest = c3_body[n];
    end
  end

  always_ff @(posedge clk) begin
    c4_header  <= c3_main_header + 17'(c3_header[0]) + 17'(c3_header[1]) + 17'(c3_header[2]) + 17'(c3_header[3]);
    c4_largest <= largest;
    c4_sum     <= 18'(c3_body[0]) + 18'(c3_body[1]) + 18'(c3_body[2]) + 18'(c3_body[3]);
  end

  // CYCLE 4: the body bounds combined as a root of a sum of squares, largest + 3/8 of the others
  logic [17:0] others;

  assign others = c4_sum - 18'(c4_largest);

  always_ff @(posedge clk) begin
    floor <= 18'(c4_header) + 18'(c4_largest) + (others >> 2) + (others >> 3);
  end

endmodule
