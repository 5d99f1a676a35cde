// Floor bound of the estimate's read port: for the lag read at cycle 0, what the header and the body data can
// leave there through the four strongest taps of the active set, on floor in cycle 6.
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

  // six significant bits, rounded up: the shift, and then the mantissa
  function automatic logic [3:0] round_shift(input logic [16:0] value);
    round_shift = 4'd0;
    for (int b = 6; b < 17; b++) begin
      if (value[b])
        round_shift = 4'(b - 5);
    end
  endfunction

  function automatic logic [10:0] round_up(input logic [16:0] value, input logic [3:0] shift);
    round_up = {shift, 7'((18'(value) + (18'd1 << shift) - 18'd1) >> shift)};
  endfunction

  // SLOTS
  // The slots of the active set stay put while the estimate is read, so these copies are taken every cycle, in four
  // steps. Reads start well after a set becomes active.
  logic [3:0][8:0]  lag_a;
  logic [3:0][15:0] magnitude_i_a;
  logic [3:0][15:0] magnitude_q_a;
  logic [3:0][16:0] norm_a;
  logic [1:0]       main_a;
  logic [3:0][8:0]  lag_b;
  logic [3:0][16:0] modulus_b;
  logic [3:0][16:0] norm_b;
  logic [16:0]      main_norm_b;
  logic [1:0]       main_b;
  logic [8:0]       main_lag_b;
  logic [3:0][8:0]  lag_c;
  logic [3:0][16:0] modulus_c;
  logic [3:0][16:0] norm_c;
  logic [16:0]      main_norm_c;
  logic [3:0][3:0]  modulus_shift_c;
  logic [3:0][3:0]  norm_shift_c;
  logic [3:0]       main_shift_c;
  logic [1:0]       main_c;
  logic [8:0]       main_lag_c;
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
      lag_a[n]         <= slot_lag[n];
      magnitude_i_a[n] <= magnitude(slot_i[n]);
      magnitude_q_a[n] <= magnitude(slot_q[n]);
      norm_a[n]        <= slot_norm[n];
    end
    main_a <= strongest;

    lag_b       <= lag_a;
    norm_b      <= norm_a;
    main_b      <= main_a;
    main_lag_b  <= lag_a[main_a];
    main_norm_b <= norm_a[main_a];
    for (int n = 0; n < 4; n++)
      modulus_b[n] <= max_min({1'b0, magnitude_i_a[n]}, {1'b0, magnitude_q_a[n]});

    lag_c       <= lag_b;
    modulus_c   <= modulus_b;
    norm_c      <= norm_b;
    main_norm_c <= main_norm_b;
    main_c      <= main_b;
    main_lag_c  <= main_lag_b;
    for (int n = 0; n < 4; n++) begin
      modulus_shift_c[n] <= round_shift(modulus_b[n]);
      norm_shift_c[n]    <= round_shift(norm_b[n]);
    end
    main_shift_c <= round_shift(main_norm_b);

    lag_r       <= lag_c;
    main_r      <= main_c;
    main_lag    <= main_lag_c;
    main_norm_r <= round_up(main_norm_c, main_shift_c);
    for (int n = 0; n < 4; n++) begin
      modulus_r[n] <= round_up(modulus_c[n], modulus_shift_c[n]);
      norm_r[n]    <= round_up(norm_c[n], norm_shift_c[n]);
    end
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

  // CYCLE 2: mantissa products, the strongest slot's with the partial table. Header terms count at depth 0 only.
  logic [3:0][11:0] c3_header;
  logic [3:0][13:0] c3_body;
  logic [12:0]      c3_main;
  logic [5:0]       partial_mag;

  assign partial_mag = partial[6] ? 6'(-partial) : 6'(partial);

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      c3_header[n] <= (c2_own[n] || depth != 2'd0 || main_r == 2'(n)) ? 12'd0
                      : 12'(norm_r[n][6:0]) * 12'(c2_header_weight[n]);
      c3_body[n]   <= c2_own[n] ? 14'd0 : 14'(modulus_r[n][6:0]) * 14'(c2_body_weight[n]);
    end
    c3_main <= (depth != 2'd0) ? 13'd0 : 13'(main_norm_r[6:0]) * 13'(partial_mag);
  end

  // CYCLE 3: products scaled by the shifts of their rounding
  logic [3:0][15:0] c4_header;
  logic [3:0][15:0] c4_body;
  logic [16:0]      c4_main;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      c4_header[n] <= 16'((27'(c3_header[n]) << norm_r[n][10:7]) >> 8);
      c4_body[n]   <= 16'((27'(c3_body[n]) << modulus_r[n][10:7]) >> 8);
    end
    c4_main <= (mode == MODE_PN420) ? 17'((28'(c3_main) << main_norm_r[10:7]) >> 8)
                                    : 17'((28'(c3_main) << main_norm_r[10:7]) >> 9);
  end

  // CYCLE 4: header bounds added, and the largest body bound and their sum
  logic [16:0] c5_header;
  logic [15:0] c5_largest;
  logic [17:0] c5_sum;
  logic [15:0] largest;

  always_comb begin
    largest = c4_body[0];
    for (int n = 1; n < 4; n++) begin
      if (c4_body[n] > largest)
        largest = c4_body[n];
    end
  end

  always_ff @(posedge clk) begin
    c5_header  <= c4_main + 17'(c4_header[0]) + 17'(c4_header[1]) + 17'(c4_header[2]) + 17'(c4_header[3]);
    c5_largest <= largest;
    c5_sum     <= 18'(c4_body[0]) + 18'(c4_body[1]) + 18'(c4_body[2]) + 18'(c4_body[3]);
  end

  // CYCLE 5: the body bounds combined as a root of a sum of squares, largest + 3/8 of the others
  logic [17:0] others;

  assign others = c5_sum - 18'(c5_largest);

  always_ff @(posedge clk) begin
    floor <= 18'(c5_header) + 18'(c5_largest) + (others >> 2) + (others >> 3);
  end

endmodule
