// Feedback filter of the equalizer, with the slicer and the decision loop.
module tde_fb_filter
  import tde_pkg::*;
#(
  parameter int FB_TAPS = 256
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [1:0]         constellation,
  input  logic [3:0]         mu_fb,

  // TAP LOAD
  input  logic               fb_load_valid,
  input  logic [15:0]        fb_load_i,
  input  logic [15:0]        fb_load_q,

  // FEEDFORWARD FILTER
  input  logic               slot_start,
  input  logic signed [23:0] sum_i,
  input  logic signed [23:0] sum_q,
  output logic               slot_allow,
  output logic signed [14:0] error_i,         // e[n-1] during slot n
  output logic signed [14:0] error_q,

  // RESULTS
  output logic               done,
  output logic               res_valid,
  output logic [11:0]        res_i,
  output logic [11:0]        res_q,
  output logic [5:0]         res_dec,
  output logic               res_first,
  input  logic [1:0]         out_space
);

  localparam int LANES        = FB_TAPS / 16;
  // Spans under 96 taps, used only in unit tests, still take two tree cycles.
  localparam int LEVELS       = ($clog2(LANES) < 3) ? 3 : $clog2(LANES);
  localparam int TREE_CYCLES  = (LEVELS + 1) / 2;
  localparam int WIDTH        = 24 + LEVELS;
  localparam int WRITE_PHASE  = 3 + TREE_CYCLES;   // first cycle that sees d[n-1]
  localparam int WRITE_INDEX  = 16 - WRITE_PHASE;  // place of decision 1 after that cycle
  localparam int LATE         = 4 + TREE_CYCLES;

  // SLOT CONTROL
  logic             active;
  logic [3:0]       phase;
  logic [LATE-1:0]  late;          // bit k is cycle 16 + k of the slot

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= '0;
      late <= '0;
    end else begin
      if (slot_start) begin
        active <= 1'b1;
        phase <= '0;
      end else if (active) begin
        phase <= phase + 4'd1;
        active <= (phase != 4'd15);
      end
      late <= {late[LATE-2:0], active && (phase == 4'd15)};
    end
  end

  logic history_write;
  logic peek_select;
  logic accumulate;
  logic tap_clk;
  logic history_clk;
  logic sum_clk;

  assign history_write = active && (phase == 4'(WRITE_PHASE));
  assign peek_select = active && (phase == 4'd14);
  assign accumulate = (active && (phase != 4'd0)) || late[0];

  tde_clock_gate u_tap_gate (.clk(clk), .enable(active || fb_load_valid), .test_enable(scan_en), .gated_clk(tap_clk));
  tde_clock_gate u_history_gate (.clk(clk), .enable((active && phase != 4'd15) || slot_start || start),
                                 .test_enable(scan_en), .gated_clk(history_clk));
  tde_clock_gate u_sum_gate (.clk(clk), .enable(accumulate), .test_enable(scan_en), .gated_clk(sum_clk));

  // ERROR MULTIPLES
  // e[n-2] times 1, 3, 5 and 7, loaded at the slot start and used by all lanes.
  // They are zero outside a body, so that tap loads pass the update unchanged.
  logic [6:0]         decision;
  logic signed [14:0] slicer_error_i;
  logic signed [14:0] slicer_error_q;
  logic [3:0][16:0]   multiple_i;
  logic [3:0][16:0]   multiple_q;
  logic [3:0]         step_shift;
  logic               snapshot_clk;
  logic               multiple_clk;

  function automatic logic [16:0] scale(input logic signed [14:0] error, input int index);
    logic signed [16:0] wide;
    logic signed [16:0] level;
    wide = $signed({{2{error[14]}}, error});
    level = 17'(2 * index + 1);
    scale = wide * level;
  endfunction

  tde_clock_gate u_snapshot_gate (.clk(clk), .enable(history_write || start), .test_enable(scan_en),
                                  .gated_clk(snapshot_clk));
  tde_clock_gate u_multiple_gate (.clk(clk), .enable(slot_start || start || done), .test_enable(scan_en),
                                  .gated_clk(multiple_clk));

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_i <= '0;
      error_q <= '0;
    end else if (start) begin
      error_i <= '0;
      error_q <= '0;
    end else begin
      error_i <= slicer_error_i;
      error_q <= slicer_error_q;
    end
  end

  always_ff @(posedge multiple_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiple_i <= '0;
      multiple_q <= '0;
    end else if (slot_start && mu_fb != 4'd0) begin
      for (int index = 0; index < 4; index++) begin
        multiple_i[index] <= scale(error_i, index);
        multiple_q[index] <= scale(error_q, index);
      end
    end else begin
      multiple_i <= '0;
      multiple_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    step_shift <= mu_fb - 4'd1;
  end

  // LANES
  logic [31:0]        chain [LANES + 1];
  logic [6:0]         shift [LANES + 1];
  logic [6:0]         peek [LANES + 1];
  logic [6:0]         spare [LANES];
  logic [6:0]         tail;
  logic signed [23:0] lane_i [LANES];
  logic signed [23:0] lane_q [LANES];

  assign chain[LANES] = {fb_load_q, fb_load_i};
  assign shift[0] = '0;
  assign peek[LANES] = tail;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    tde_fb_lane #(
      .FIRST(lane == 0),
      .WRITE_INDEX(WRITE_INDEX)
    ) u_lane (
      .clk(clk),
      .tap_clk(tap_clk),
      .history_clk(history_clk),
      .sum_clk(sum_clk),
      .rst_n(rst_n),
      .tap_load(fb_load_valid),
      .chain_in(chain[lane + 1]),
      .chain_out(chain[lane]),
      .shift(step_shift),
      .multiple_i(multiple_i),
      .multiple_q(multiple_q),
      .history_clear(start),
      .history_insert(slot_start),
      .history_write(history_write),
      .decision(decision),
      .shift_in(shift[lane]),
      .shift_out(shift[lane + 1]),
      .spare_out(spare[lane]),
      .peek_out(peek[lane]),
      .peek_next(peek[lane + 1]),
      .peek_select(peek_select),
      .accumulate_start(active && (phase == 4'd0)),
      .sum_i(lane_i[lane]),
      .sum_q(lane_q[lane])
    );
  end

  // HISTORY TAIL
  // Decision FB_TAPS+2 is kept only for the update of the last tap.
  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (slot_start) begin
      tail <= spare[LANES - 1];
    end
  end

  // FIRST TAP PRODUCT
  // b_1 is copied before its own update and multiplied by d[n-1] once the slicer has it.
  logic               first_clk;
  logic               product_clk;
  logic [31:0]        first_tap;
  logic [1:0]         magnitude_i;
  logic [1:0]         magnitude_q;
  logic signed [18:0] product_ii;
  logic signed [18:0] product_qq;
  logic signed [18:0] product_iq;
  logic signed [18:0] product_qi;
  logic signed [18:0] term_ii;
  logic signed [18:0] term_qq;
  logic signed [18:0] term_iq;
  logic signed [18:0] term_qi;
  logic               negative_i;
  logic               negative_q;
  logic signed [19:0] first_i;
  logic signed [19:0] first_q;

  tde_clock_gate u_first_gate (.clk(clk), .enable(active && phase == 4'd0), .test_enable(scan_en),
                               .gated_clk(first_clk));

  always_ff @(posedge first_clk) begin
    first_tap <= chain[0];
  end

  assign magnitude_i = decision[2] ? decision[1:0] : ~decision[1:0];
  assign magnitude_q = decision[5] ? decision[4:3] : ~decision[4:3];

  tde_level_multiply u_term_ii (.value(first_tap[15:0]),  .magnitude(magnitude_i), .product(product_ii));
  tde_level_multiply u_term_qq (.value(first_tap[31:16]), .magnitude(magnitude_q), .product(product_qq));
  tde_level_multiply u_term_iq (.value(first_tap[15:0]),  .magnitude(magnitude_q), .product(product_iq));
  tde_level_multiply u_term_qi (.value(first_tap[31:16]), .magnitude(magnitude_i), .product(product_qi));

  always_ff @(posedge snapshot_clk) begin
    term_ii <= decision[6] ? product_ii : '0;
    term_qq <= decision[6] ? product_qq : '0;
    term_iq <= decision[6] ? product_iq : '0;
    term_qi <= decision[6] ? product_qi : '0;
    negative_i <= ~decision[2];
    negative_q <= ~decision[5];
  end

  function automatic logic signed [19:0] signed_term(input logic signed [18:0] term, input logic negative);
    signed_term = negative ? -$signed({term[18], term}) : $signed({term[18], term});
  endfunction

  tde_clock_gate u_product_gate (.clk(clk), .enable(active && phase == 4'(WRITE_PHASE + 1)), .test_enable(scan_en),
                                 .gated_clk(product_clk));

  always_ff @(posedge product_clk) begin
    first_i <= signed_term(term_ii, negative_i) - signed_term(term_qq, negative_q);
    first_q <= signed_term(term_iq, negative_q) + signed_term(term_qi, negative_i);
  end

  // ADDER TREE
  // Two adder levels a cycle. Level 0 is the lane sums, and levels that are
  // even or last end in a register.
  logic signed [WIDTH-1:0] node_i [LEVELS + 1][LANES];
  logic signed [WIDTH-1:0] node_q [LEVELS + 1][LANES];
  logic signed [WIDTH-1:0] held_i [LEVELS + 1][LANES];
  logic signed [WIDTH-1:0] held_q [LEVELS + 1][LANES];

  function automatic bit registered(input int level);
    registered = (level % 2 == 0) || (level == LEVELS);
  endfunction

  function automatic int nodes(input int level);
    nodes = (LANES + (1 << level) - 1) >> level;
  endfunction

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int k = 0; k < LANES; k++) begin
        node_i[level][k] = '0;
        node_q[level][k] = '0;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      node_i[0][k] = WIDTH'(lane_i[k]);
      node_q[0][k] = WIDTH'(lane_q[k]);
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int k = 0; k < nodes(level); k++) begin
        for (int side = 0; side < 2; side++) begin
          if (2 * k + side < nodes(level - 1)) begin
            if (level > 1 && registered(level - 1)) begin
              node_i[level][k] = node_i[level][k] + held_i[level - 1][2 * k + side];
              node_q[level][k] = node_q[level][k] + held_q[level - 1][2 * k + side];
            end else begin
              node_i[level][k] = node_i[level][k] + node_i[level - 1][2 * k + side];
              node_q[level][k] = node_q[level][k] + node_q[level - 1][2 * k + side];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int level = 1; level <= LEVELS; level++) begin
      if (registered(level)) begin
        for (int k = 0; k < nodes(level); k++) begin
          held_i[level][k] <= node_i[level][k];
          held_q[level][k] <= node_q[level][k];
        end
      end
    end
  end

  // EQUALIZED SYMBOL
  // y = sat14((Z >>> 12) - (F >>> 6)) is taken as (64 Zs + 63 - F) >>> 6,
  // so b_1 * d[n-1] joins the feedforward sum before the tree has finished.
  logic signed [30:0] partial_i;
  logic signed [30:0] partial_q;
  logic signed [31:0] total_i;
  logic signed [31:0] total_q;
  logic signed [13:0] y_i;
  logic signed [13:0] y_q;

  always_ff @(posedge clk) begin
    partial_i <= $signed({sum_i[23], sum_i, 6'h3f}) - 31'(first_i);
    partial_q <= $signed({sum_q[23], sum_q, 6'h3f}) - 31'(first_q);
  end

  assign total_i = 32'(partial_i) - 32'(held_i[LEVELS][0]);
  assign total_q = 32'(partial_q) - 32'(held_q[LEVELS][0]);

  function automatic logic signed [13:0] saturate14(input logic signed [25:0] value);
    if (value[25:13] == '0 || value[25:13] == '1) begin
      saturate14 = value[13:0];
    end else begin
      saturate14 = value[25] ? 14'sh2000 : 14'sh1fff;
    end
  endfunction

  logic symbol_clk;

  tde_clock_gate u_symbol_gate (.clk(clk), .enable(late[1 + TREE_CYCLES]), .test_enable(scan_en),
                                .gated_clk(symbol_clk));

  always_ff @(posedge symbol_clk) begin
    y_i <= saturate14(total_i[31:6]);
    y_q <= saturate14(total_q[31:6]);
  end

  // SLICER
  tde_slicer u_slicer (
    .clk(clk),
    .rst_n(rst_n),
    .clear(start),
    .load(late[2 + TREE_CYCLES]),
    .constellation(constellation),
    .y_i(y_i),
    .y_q(y_q),
    .decision(decision),
    .error_i(slicer_error_i),
    .error_q(slicer_error_q)
  );

  // RESULTS
  function automatic logic [11:0] saturate12(input logic signed [13:0] value);
    if (value[13:11] == 3'b000 || value[13:11] == 3'b111) begin
      saturate12 = value[11:0];
    end else begin
      saturate12 = value[13] ? 12'h800 : 12'h7ff;
    end
  endfunction

  logic [11:0] result_count;
  logic [1:0]  in_flight;

  assign res_valid = late[3 + TREE_CYCLES];
  assign res_i = saturate12(y_i);
  assign res_q = saturate12(y_q);
  assign res_dec = decision[5:0];
  assign res_first = (result_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_count <= '0;
      in_flight <= '0;
      slot_allow <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        result_count <= '0;
      end else if (res_valid) begin
        result_count <= result_count + 12'd1;
      end

      // Every result in flight has an output entry reserved. The allowance is
      // a cycle old, which can only hold a start back.
      in_flight <= in_flight + {1'b0, slot_start} - {1'b0, res_valid};
      slot_allow <= in_flight < out_space;
      done <= res_valid && (result_count == 12'(NB - 1));
    end
  end

endmodule
