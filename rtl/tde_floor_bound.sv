// Floor bound of the estimate's read port: for the lag read at cycle 0, what the header and the body data can
// leave there through the four strongest taps of the active set, on floor in cycle 6.
module tde_floor_bound
  import tde_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     copy,         // the slots may change: a job runs or has just ended
  input  logic                     read,         // a lag is read, cycle 0
  input  logic [1:0]               mode,
  input  logic [1:0]               depth,        // of the active set
  input  logic                     header,       // the active set holds the header term, which the read takes out
  input  logic [3:0][8:0]          slot_lag,     // slots of the active set
  input  logic [3:0][15:0]         slot_i,
  input  logic [3:0][15:0]         slot_q,
  input  logic [3:0][16:0]         slot_norm,    // |I| + |Q|
  input  logic [8:0]               tap,          // lag read, cycle 0
  output logic [8:0]               main_lag,     // lag of the strongest slot, for the partial table
  output logic [1:0]               main_slot,    // and its index, for its header term
  input  logic signed [6:0]        partial,      // P(tap - main_lag), cycle 2
  output logic [17:0]              floor
);

  function automatic logic [15:0] magnitude(input logic signed [15:0] value);
    magnitude = value[15] ? 16'(-value) : value;
  endfunction

  // body symbols in the window of lag tap read through a path at lag lag
  function automatic logic [8:0] body_count(input logic [1:0] header, input logic [8:0] lag_read,
                                            input logic [8:0] lag);
    logic signed [11:0] ahead;    // symbols of the body before the header
    logic signed [11:0] behind;   // and of the body after it
    logic signed [11:0] count;
    ahead  = 12'(lag) - 12'(lag_read) - 12'(body_before(header));
    behind = 12'(lag_read) - 12'(lag) - 12'(body_after(header));
    count  = (ahead > 12'sd0) ? ahead : (behind > 12'sd0) ? behind : 12'sd0;
    body_count = (count > 12'(corr_len(header))) ? 9'(corr_len(header)) : 9'(count);
  endfunction

  // shift that leaves six significant bits
  function automatic logic [3:0] round_shift(input logic [16:0] value);
    round_shift = 4'd0;
    for (int b = 6; b < 17; b++) begin
      if (value[b])
        round_shift = 4'(b - 5);
    end
  endfunction

  // CLOCKS
  // The copies of the slots are clocked only while a job runs and for a while after it, and the read pipeline only
  // while a read is in flight.
  logic       copy_clk;
  logic       read_clk;
  logic [4:0] in_flight;

  always_ff @(posedge clk) begin
    in_flight <= {in_flight[3:0], read};
  end

  tde_clock_gate u_copy_gate (.clk(clk), .enable(copy), .test_enable(scan_en), .gated_clk(copy_clk));
  tde_clock_gate u_read_gate (.clk(clk), .enable(read || (|in_flight)), .test_enable(scan_en), .gated_clk(read_clk));

  // SLOTS
  // The slots of the active set stay put while the estimate is read, so these copies are taken over six register
  // steps for the rounded norms and moduli. The first read of a new set comes at least twelve cycles after the
  // swap.
  logic [3:0][8:0]  lag_r;
  logic [1:0]       main_r;           // strongest slot, the lowest on a tie
  logic [1:0]       strongest;
  logic [3:0][15:0] magnitude_i_a;
  logic [3:0][15:0] magnitude_q_a;
  logic [4:0][16:0] norm_a;           // slots 0 to 3 and the strongest
  logic [3:0][15:0] larger_b;
  logic [3:0][15:0] smaller_b;
  logic [4:0][16:0] norm_b;
  logic [8:0][16:0] value_c;          // norms of slots 0 to 3 and the strongest, moduli of slots 0 to 3
  logic [8:0][16:0] value_d;
  logic [8:0][3:0]  shift_d;
  logic [8:0][17:0] value_e;          // plus the shift's step less one
  logic [8:0][3:0]  shift_e;
  logic [3:0][10:0] norm_r;           // |I| + |Q| and the modulus estimate, rounded up, as shift and mantissa
  logic [3:0][10:0] modulus_r;
  logic [10:0]      main_norm_r;

  always_comb begin
    strongest = 2'd0;
    for (int n = 1; n < 4; n++) begin
      if (slot_norm[n] > slot_norm[strongest])
        strongest = 2'(n);
    end
  end

  always_ff @(posedge copy_clk) begin
    lag_r  <= slot_lag;
    main_r <= strongest;
    for (int n = 0; n < 4; n++) begin
      magnitude_i_a[n] <= magnitude(slot_i[n]);
      magnitude_q_a[n] <= magnitude(slot_q[n]);
      norm_a[n]        <= slot_norm[n];
    end
    norm_a[4] <= slot_norm[strongest];

    main_lag  <= lag_r[main_r];
    main_slot <= main_r;
    norm_b   <= norm_a;
    for (int n = 0; n < 4; n++) begin
      larger_b[n]  <= (magnitude_i_a[n] > magnitude_q_a[n]) ? magnitude_i_a[n] : magnitude_q_a[n];
      smaller_b[n] <= (magnitude_i_a[n] > magnitude_q_a[n]) ? magnitude_q_a[n] : magnitude_i_a[n];
    end

    for (int n = 0; n < 5; n++)
      value_c[n] <= norm_b[n];
    for (int n = 0; n < 4; n++)
      value_c[5 + n] <= {1'b0, larger_b[n]} + {3'd0, smaller_b[n][15:2]} + {4'd0, smaller_b[n][15:3]};

    for (int n = 0; n < 9; n++) begin
      value_d[n] <= value_c[n];
      shift_d[n] <= round_shift(value_c[n]);
      value_e[n] <= 18'(value_d[n]) + (18'd1 << shift_d[n]) - 18'd1;
      shift_e[n] <= shift_d[n];
    end

    for (int n = 0; n < 4; n++) begin
      norm_r[n]    <= {shift_e[n], 7'(value_e[n] >> shift_e[n])};
      modulus_r[n] <= {shift_e[5 + n], 7'(value_e[5 + n] >> shift_e[5 + n])};
    end
    main_norm_r <= {shift_e[4], 7'(value_e[4] >> shift_e[4])};
  end

  // CYCLE 0: bucket of each slot's body count, and the slot's own lag
  logic [3:0][6:0] c1_bucket;
  logic [3:0]      c1_own;

  always_ff @(posedge read_clk) begin
    for (int n = 0; n < 4; n++) begin
      c1_bucket[n] <= floor_bucket(body_count(mode, tap, lag_r[n]));
      c1_own[n]    <= tap == lag_r[n];
    end
  end

  // CYCLE 1: weights of each slot's bucket
  logic [3:0][4:0] c2_header_weight;
  logic [3:0][6:0] c2_body_weight;
  logic [3:0]      c2_own;

  always_ff @(posedge read_clk) begin
    for (int n = 0; n < 4; n++) begin
      c2_header_weight[n] <= tde_partial_pkg::floor_header_weight(mode, c1_bucket[n]);
      c2_body_weight[n]   <= tde_partial_pkg::floor_body_weight(mode, depth, c1_bucket[n]);
      c2_own[n]           <= c1_own[n];
    end
  end

  // CYCLE 2: mantissa products, the strongest slot's with the partial table. Header terms count at depth 0 only,
  // and the strongest slot's not where the read takes it out of the tap.
  logic [3:0][11:0] c3_header;
  logic [3:0][13:0] c3_body;
  logic [12:0]      c3_main;
  logic [5:0]       partial_mag;

  assign partial_mag = partial[6] ? 6'(-partial) : 6'(partial);

  always_ff @(posedge read_clk) begin
    for (int n = 0; n < 4; n++) begin
      c3_header[n] <= (c2_own[n] || depth != 2'd0 || main_r == 2'(n)) ? 12'd0
                      : 12'(norm_r[n][6:0]) * 12'(c2_header_weight[n]);
      c3_body[n]   <= c2_own[n] ? 14'd0 : 14'(modulus_r[n][6:0]) * 14'(c2_body_weight[n]);
    end
    c3_main <= (depth != 2'd0 || header) ? 13'd0 : 13'(main_norm_r[6:0]) * 13'(partial_mag);
  end

  // CYCLE 3: products scaled by the shifts of their rounding
  logic [3:0][15:0] c4_header;
  logic [3:0][15:0] c4_body;
  logic [16:0]      c4_main;

  always_ff @(posedge read_clk) begin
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

  always_ff @(posedge read_clk) begin
    c5_header  <= c4_main + 17'(c4_header[0]) + 17'(c4_header[1]) + 17'(c4_header[2]) + 17'(c4_header[3]);
    c5_largest <= largest;
    c5_sum     <= 18'(c4_body[0]) + 18'(c4_body[1]) + 18'(c4_body[2]) + 18'(c4_body[3]);
  end

  // CYCLE 5: the body bounds combined as a root of a sum of squares, largest + 3/8 of the others
  logic [17:0] others;

  assign others = c5_sum - 18'(c5_largest);

  always_ff @(posedge read_clk) begin
    floor <= 18'(c5_header) + 18'(c5_largest) + (others >> 2) + (others >> 3);
  end

endmodule
