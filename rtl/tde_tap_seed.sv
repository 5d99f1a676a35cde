// Tap seeding, which inverts the main path of the estimate and loads the FFF and FBF taps.
module tde_tap_seed
  import tde_pkg::*;
#(
  parameter int FB_TAPS = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [1:0]  mode,
  input  logic [11:0] threshold,
  output logic        busy,
  output logic        done,
  output logic        est_rd_req,
  output logic [8:0]  est_rd_tap,
  input  logic [31:0] est_rd_data,
  input  logic [17:0] est_rd_floor,   // floor bound of the lag, six cycles after the request
  input  logic signed [14:0] est_rd_corr_i,  // header term to take out of the tap, a cycle after its data
  input  logic signed [14:0] est_rd_corr_q,
  output logic        ff_load_valid,
  output logic [15:0] ff_load_i,
  output logic [15:0] ff_load_q,
  output logic        fb_load_valid,
  output logic [15:0] fb_load_i,
  output logic [15:0] fb_load_q
);

  localparam logic [8:0] TAP_MAIN = 9'(LAG_P);
  localparam logic [8:0] TAP_LAST = 9'(LAG_P + FB_TAPS);
  localparam logic [2:0] PRE_GAP  = 3'd5;   // precursor reads six cycles apart

  typedef enum logic [2:0] {
    IDLE,
    MAIN,
    DIVIDE_I,
    DIVIDE_Q,
    PRECURSOR,
    STREAM
  } state_t;

  // work of one pass through the multiplier
  typedef enum logic [1:0] {
    SQUARE,     // |hq[P]|^2 for the divider
    ECHO,       // hq[P+k] * g
    PRE_FIRST,  // q = hq[P-j] * g
    PRE_SECOND  // -(q * g)
  } pass_t;

  typedef struct packed {
    pass_t      kind;
    logic       outside;
  } read_tag_t;

  function automatic logic signed [15:0] sat16(input logic signed [26:0] value);
    if (value > 27'sd32767) begin
      sat16 = 16'sh7fff;
    end else if (value < -27'sd32768) begin
      sat16 = 16'sh8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  function automatic logic [15:0] magnitude(input logic signed [15:0] value);
    magnitude = value[15] ? 16'(-value) : value;
  endfunction

  function automatic pass_t read_kind(input logic [8:0] tap);
    if (tap == TAP_MAIN) begin
      read_kind = SQUARE;
    end else if (tap < TAP_MAIN) begin
      read_kind = PRE_FIRST;
    end else begin
      read_kind = ECHO;
    end
  endfunction

  // CLOCK GATE
  logic seed_clk;

  tde_clock_gate u_cg (
    .clk         (clk),
    .enable      (busy || start),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  // CONTROL
  state_t      state;
  logic        swapping;
  logic        divide_start;
  logic        divide_done;
  logic signed [15:0] quotient;
  logic        square_ready;
  logic        precursor_out;
  logic [2:0]  gap;
  logic [8:0]  fb_count;
  logic        ff_running;
  logic [4:0]  ff_index;

  assign swapping = state == PRECURSOR || state == STREAM;
  assign divide_start = (state == MAIN && square_ready) || (state == DIVIDE_I && divide_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      busy       <= 1'b0;
      done       <= 1'b0;
      est_rd_req <= 1'b0;
      est_rd_tap <= 9'd0;
      gap        <= 3'd0;
      ff_running <= 1'b0;
      ff_index   <= 5'd0;
      fb_count   <= 9'd0;
    end else begin
      done       <= 1'b0;
      est_rd_req <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state      <= MAIN;
            busy       <= 1'b1;
            est_rd_req <= 1'b1;
            est_rd_tap <= TAP_MAIN;
          end
        end

        MAIN: begin
          if (square_ready) begin
            state <= DIVIDE_I;
          end
        end

        DIVIDE_I: begin
          if (divide_done) begin
            state <= DIVIDE_Q;
          end
        end

        DIVIDE_Q: begin
          if (divide_done) begin
            state      <= PRECURSOR;
            gap        <= 3'd0;
            ff_index   <= 5'd0;
            fb_count   <= 9'd0;
            est_rd_req <= 1'b1;
            est_rd_tap <= 9'd0;
          end
        end

        // A precursor tap takes the multiplier for two passes four cycles apart, so reads are spaced to keep them clear of each other.
        PRECURSOR: begin
          gap <= gap + 3'd1;
          if (gap == PRE_GAP) begin
            gap        <= 3'd0;
            est_rd_req <= 1'b1;
            if (est_rd_tap == TAP_MAIN - 9'd1) begin
              state      <= STREAM;
              est_rd_tap <= TAP_MAIN + 9'd1;
            end else begin
              est_rd_tap <= est_rd_tap + 9'd1;
            end
          end
        end

        STREAM: begin
          // one FBF tap read every other cycle
          if (!est_rd_req && est_rd_tap != TAP_LAST) begin
            est_rd_req <= 1'b1;
            est_rd_tap <= est_rd_tap + 9'd1;
          end
          if (fb_load_valid) begin
            fb_count <= fb_count + 9'd1;
            if (fb_count == 9'(FB_TAPS - 1)) begin
              state <= IDLE;
              busy  <= 1'b0;
              done  <= 1'b1;
            end
          end
        end

        default: begin
          state <= IDLE;
          busy  <= 1'b0;
        end
      endcase

      // Precursor taps leave as they finish, and the cursor and zero taps follow back to back.
      if (precursor_out) begin
        ff_index <= ff_index + 5'd1;
        if (ff_index == 5'(CURSOR_C - 1)) begin
          ff_running <= 1'b1;
        end
      end
      if (ff_running) begin
        ff_index <= ff_index + 5'd1;
        if (ff_index == 5'd31) begin
          ff_running <= 1'b0;
        end
      end
    end
  end

  // READ PIPELINE FLAGS
  logic       read_d1;
  logic       read_d2;
  logic       t1_valid;
  logic       hold_valid;
  logic       wait_valid;
  logic       t2_valid;
  read_tag_t  tag_d1;
  read_tag_t  tag_d2;
  read_tag_t  tag_t1;
  read_tag_t  tag_hold;
  read_tag_t  tag_wait;
  read_tag_t  tag_t2;
  logic [3:0] pass_valid;       // bit n: n cycles after the pass entered the multiplier
  pass_t      pass_kind [4];
  logic       subtract;
  logic [1:0] job_mode;
  logic [11:0] job_threshold;

  assign square_ready  = pass_valid[2] && pass_kind[2] == SQUARE;
  assign precursor_out = pass_valid[3] && pass_kind[3] == PRE_SECOND;

  always_ff @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1       <= 1'b0;
      read_d2       <= 1'b0;
      t1_valid      <= 1'b0;
      hold_valid    <= 1'b0;
      wait_valid    <= 1'b0;
      t2_valid      <= 1'b0;
      pass_valid    <= 4'd0;
      subtract      <= 1'b0;
      fb_load_valid <= 1'b0;
      ff_load_valid <= 1'b0;
    end else begin
      read_d1       <= est_rd_req;
      read_d2       <= read_d1;
      t1_valid      <= read_d2;
      hold_valid    <= t1_valid;
      wait_valid    <= hold_valid;
      t2_valid      <= wait_valid;
      pass_valid    <= {pass_valid[2:0], t2_valid || (pass_valid[3] && pass_kind[3] == PRE_FIRST)};
      subtract      <= pass_valid[0] && pass_kind[0] != SQUARE;
      fb_load_valid <= pass_valid[3] && pass_kind[3] == ECHO;
      ff_load_valid <= precursor_out || ff_running;
    end
  end

  logic [18:0] limit;   // threshold of the lag in tag_t2: est_threshold and the floor bound

  assign limit = 19'(job_threshold) + 19'(est_rd_floor);

  always_ff @(posedge seed_clk) begin
    tag_d1 <= '{
      kind:    read_kind(est_rd_tap),
      outside: {1'b0, est_rd_tap} >= window_len(job_mode)
    };
    tag_d2 <= tag_d1;
    tag_t1   <= tag_d2;
    tag_hold <= tag_t1;
    tag_wait <= tag_hold;
    tag_t2   <= tag_wait;

    pass_kind[0] <= t2_valid ? tag_t2.kind : PRE_SECOND;
    pass_kind[1] <= pass_kind[0];
    pass_kind[2] <= pass_kind[1];
    pass_kind[3] <= pass_kind[2];
  end

  // THRESHOLD
  logic signed [15:0] raw_i;
  logic signed [15:0] raw_q;
  logic [15:0]        abs_i;
  logic [15:0]        abs_q;
  logic signed [15:0] early_i;
  logic signed [15:0] early_q;
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;
  logic signed [15:0] level_i;
  logic signed [15:0] level_q;
  logic [16:0]        level_mag;
  logic               zero_tap;
  logic signed [15:0] hq_i;
  logic signed [15:0] hq_q;

  // lags that read body symbols see a floor
  assign zero_tap = 19'(level_mag) < limit || tag_t2.outside;
  assign hq_i     = zero_tap ? 16'sd0 : level_i;
  assign hq_q     = zero_tap ? 16'sd0 : level_q;

  always_ff @(posedge seed_clk) begin
    if (state == IDLE) begin
      job_mode      <= mode;
      job_threshold <= threshold;
    end
    if (read_d2) begin
      raw_i <= est_rd_data[15:0];
      raw_q <= est_rd_data[31:16];
    end
    // The header term of the lag arrives a cycle after its data.
    if (t1_valid) begin
      early_i <= sat16(27'(raw_i) - 27'(est_rd_corr_i));
      early_q <= sat16(27'(raw_q) - 27'(est_rd_corr_q));
    end
    // The floor bound of the lag arrives two cycles after its data.
    if (hold_valid) begin
      held_i <= early_i;
      held_q <= early_q;
      abs_i  <= magnitude(early_i);
      abs_q  <= magnitude(early_q);
    end
    if (wait_valid) begin
      level_i   <= held_i;
      level_q   <= held_q;
      level_mag <= {1'b0, abs_i} + {1'b0, abs_q};
    end
  end

  // COMPLEX MULTIPLY
  // The second operands swap every cycle while taps stream, which gives ac, bd and then ad, bc without a mux in front of the multipliers.
  // The first operands are 21 bits wide because a precursor feeds its exact q back for the second product.
  logic signed [15:0] g_i;
  logic signed [15:0] g_q;
  logic signed [20:0] factor_i;
  logic signed [20:0] factor_q;
  logic signed [15:0] y1;
  logic signed [15:0] y2;
  logic signed [36:0] product1;
  logic signed [36:0] product2;
  logic signed [37:0] sum;
  logic signed [25:0] scaled;
  logic               negate;
  logic signed [15:0] result;
  logic signed [15:0] real_hold;

  assign scaled = sum[37:12];
  assign negate = pass_valid[3] ? pass_kind[3] == PRE_SECOND : pass_kind[2] == PRE_SECOND;
  assign result = sat16(negate ? -{scaled[25], scaled} : {scaled[25], scaled});

  always_ff @(posedge seed_clk) begin
    if (t2_valid) begin
      factor_i <= 21'(hq_i);
      factor_q <= 21'(hq_q);
    end else begin
      if (pass_valid[2] && pass_kind[2] == PRE_FIRST) begin
        factor_i <= scaled[20:0];
      end
      if (pass_valid[3] && pass_kind[3] == PRE_FIRST) begin
        factor_q <= scaled[20:0];
      end
    end

    if (t2_valid) begin
      y1 <= (tag_t2.kind == SQUARE) ? hq_i : g_i;
      y2 <= (tag_t2.kind == SQUARE) ? hq_q : g_q;
    end else if (swapping) begin
      y1 <= y2;
      y2 <= y1;
    end

    product1 <= factor_i * y1;
    product2 <= factor_q * y2;

    // real part or square
    sum <= subtract ? ({product1[36], product1} - {product2[36], product2})
                    : ({product1[36], product1} + {product2[36], product2});

    if (pass_valid[2]) begin
      real_hold <= result;
    end
    if (pass_valid[3] && pass_kind[3] == ECHO) begin
      fb_load_i <= real_hold;
      fb_load_q <= result;
    end
    if (precursor_out) begin
      ff_load_i <= real_hold;
      ff_load_q <= result;
    end else if (ff_running) begin
      ff_load_i <= (ff_index == 5'(CURSOR_C)) ? g_i : 16'sd0;
      ff_load_q <= (ff_index == 5'(CURSOR_C)) ? g_q : 16'sd0;
    end
  end

  // DIVIDER
  // The divisor is taken straight from the held sum. It stays valid until the precursor reads start, because the multiplier inputs do not move before then.
  tde_seed_divider u_divider (
    .clk         (seed_clk),
    .rst_n       (rst_n),
    .start       (divide_start),
    .numerator   ((state == MAIN) ? abs_i : abs_q),
    .negative    ((state == MAIN) ? held_i[15] : !held_q[15]),
    .denominator (sum[31:0]),
    .done        (divide_done),
    .quotient    (quotient)
  );

  always_ff @(posedge seed_clk) begin
    if (state == DIVIDE_I && divide_done) begin
      g_i <= quotient;
    end
    if (state == DIVIDE_Q && divide_done) begin
      g_q <= quotient;
    end
  end

endmodule
