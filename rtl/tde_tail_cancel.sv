// Header replica convolution into a ping-pong store and tail cancellation of the body.
module tde_tail_cancel
  import tde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        conv_start,
  input  logic [1:0]  conv_mode,
  input  logic [1:0]  conv_constellation,
  input  logic [11:0] conv_threshold,
  output logic        conv_busy,
  output logic        conv_done,
  output logic        est_rd_req,
  output logic [8:0]  est_rd_tap,
  input  logic [31:0] est_rd_data,
  input  logic [17:0] est_rd_floor,   // floor bound of the lag, six cycles after the request
  input  logic signed [14:0] est_rd_corr_i,  // header term to take out of the tap, a cycle after its data
  input  logic signed [14:0] est_rd_corr_q,

  input  logic        body_start,
  input  logic [12:0] body_base,
  output logic        body_active,
  output logic [12:0] body_ptr,
  output logic        fb_rd_req,
  output logic [12:0] fb_rd_addr,
  input  logic        fb_rd_gnt,
  input  logic        fb_rd_valid,
  input  logic [23:0] fb_rd_data,

  output logic        sample_valid,
  output logic [13:0] sample_i,
  output logic [13:0] sample_q,
  input  logic        sample_ready
);

  // Each pass preloads the window for 16 steps, then accumulates taps 511..0
  // in steps 16..527. Taps are requested eight steps before they reach the lanes.
  // Passes 0 to 31 give the tail and passes 32 and 33 the head.
  localparam int LAST_STEP  = 527;
  localparam int READ_FIRST = 8;
  localparam int READ_LAST  = 519;
  localparam int HEAD_PASS  = 32;
  localparam int LAST_PASS  = 33;

  // Lane 0 sees chip t + P - 511 at tap 511, so pass 0 starts at chip Lh - 501
  // and the first head pass at chip -511.
  localparam logic signed [11:0] TAIL_REACH = 12'sd501;
  localparam logic signed [11:0] HEAD_CHIP  = -12'sd511;

  // HEADER MODE
  logic [1:0]  mode;
  logic [8:0]  amplitude;
  logic [11:0] threshold;
  logic [9:0]  header_length;
  logic [9:0]  period;

  function automatic logic [9:0] period_of(input logic [1:0] code);
    case (code)
      MODE_PN420: period_of = 10'd255;
      MODE_PN595: period_of = 10'd1023;
      default:    period_of = 10'd511;
    endcase
  endfunction

  assign header_length = header_len(mode);
  assign period        = period_of(mode);

  // Generator positions are kept as header chip indices modulo the period.
  function automatic logic [9:0] wrap_position(input logic [10:0] position, input logic [9:0] limit);
    wrap_position = (position >= {1'b0, limit}) ? 10'(position - {1'b0, limit}) : position[9:0];
  endfunction

  function automatic logic [9:0] first_position(input logic signed [11:0] first_chip,
                                                input logic [9:0] limit);
    first_position = first_chip[11] ? 10'd0 : wrap_position(first_chip[10:0], limit);
  endfunction

  // PASS SEQUENCE
  typedef enum logic [1:0] {IDLE, WAIT, RUN, DRAIN} conv_state_t;

  conv_state_t        state;
  logic [5:0]         pass;
  logic [9:0]         step;
  logic signed [11:0] pass_first_chip;   // chip of lane 0 at tap 511
  logic signed [11:0] chip;              // next chip into the window
  logic               chip_in_header;
  logic               feed;
  logic               header_end;
  logic               generator_ready [2];
  logic               rep_wr_last;

  assign feed           = (state == RUN) & (step < 10'(LAST_STEP));
  assign chip_in_header = ~chip[11] & (chip[10:0] < {1'b0, header_length});
  assign header_end     = feed & (chip == $signed({2'b00, header_length}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      mode            <= MODE_PN945;
      amplitude       <= '0;
      threshold       <= '0;
      pass            <= '0;
      step            <= '0;
      pass_first_chip <= '0;
      chip            <= '0;
      conv_busy       <= 1'b0;
      conv_done       <= 1'b0;
    end else begin
      conv_done <= 1'b0;
      case (state)
        IDLE: begin
          if (conv_start) begin
            state           <= WAIT;
            mode            <= conv_mode;
            amplitude       <= header_amp(conv_mode, conv_constellation);
            threshold       <= conv_threshold;
            pass            <= '0;
            pass_first_chip <= $signed({2'b00, header_len(conv_mode)}) - TAIL_REACH;
            conv_busy       <= 1'b1;
          end
        end
        WAIT: begin
          if (generator_ready[pass[0]]) begin
            state <= RUN;
            step  <= '0;
            chip  <= pass_first_chip;
          end
        end
        RUN: begin
          step <= step + 10'd1;
          if (feed)
            chip <= chip + 12'sd1;
          if (step == 10'(LAST_STEP)) begin
            if (pass == 6'(LAST_PASS)) begin
              state <= DRAIN;
            end else begin
              state           <= WAIT;
              pass            <= pass + 6'd1;
              pass_first_chip <= (pass == 6'(HEAD_PASS - 1)) ? HEAD_CHIP : pass_first_chip + 12'sd16;
            end
          end
        end
        default: begin
          if (rep_wr_last) begin
            state     <= IDLE;
            conv_busy <= 1'b0;
            conv_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // CHIP GENERATORS
  // Even passes take chips from generator 0 and odd passes from generator 1.
  // A generator that has left the header seeks on to the first chip of its
  // next pass while the other one serves, so PN595 with a period of 1023
  // needs no extra steps between passes.
  logic       generator_bit  [2];
  logic       generator_step [2];
  logic [9:0] position       [2];   // chip index the generator shows
  logic [9:0] target         [2];   // chip index it must show next
  logic [9:0] next_target;
  logic       current;

  assign current = pass[0];

  always_comb begin
    if (pass + 6'd2 >= 6'(HEAD_PASS))
      next_target = 10'd0;
    else
      next_target = first_position(pass_first_chip + 12'sd32, period);
  end

  for (genvar g = 0; g < 2; g++) begin : g_generator
    logic serving;

    assign serving            = feed & chip_in_header & (current == 1'(g));
    assign generator_ready[g] = position[g] == target[g];
    assign generator_step[g]  = serving | ~generator_ready[g];

    tde_pn_gen u_pn (.clk(clk), .rst_n(rst_n), .mode(conv_mode), .load(conv_start & (state == IDLE)),
                     .step(generator_step[g]), .chip_bit(generator_bit[g]));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        position[g] <= '0;
        target[g]   <= '0;
      end else if (conv_start & (state == IDLE)) begin
        position[g] <= ref_offset(conv_mode);
        target[g]   <= first_position($signed({2'b00, header_len(conv_mode)}) - TAIL_REACH + 12'(16 * g),
                                      period_of(conv_mode));
      end else begin
        if (generator_step[g])
          position[g] <= wrap_position({1'b0, position[g]} + 11'd1, period);
        if (serving)
          target[g] <= wrap_position({1'b0, target[g]} + 11'd1, period);
        else if (header_end & (current == 1'(g)))
          target[g] <= next_target;
      end
    end
  end

  // ESTIMATE READ
  logic [7:0]      lane_token;
  logic [7:0]      lane_first;

  assign est_rd_req = (state == RUN) & (step >= 10'(READ_FIRST)) & (step <= 10'(READ_LAST));
  assign est_rd_tap = 9'(10'(READ_LAST) - step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_token <= '0;
      lane_first <= '0;
    end else begin
      lane_token <= {lane_token[6:0], est_rd_req};
      lane_first <= {lane_first[6:0], est_rd_req & (step == 10'(READ_FIRST))};
    end
  end

  // limit of the tap in flight: est_threshold and its floor bound
  logic [18:0] limit;

  assign limit = 19'(threshold) + 19'(est_rd_floor);

  // THRESHOLD
  logic signed [15:0] raw_i;
  logic signed [15:0] raw_q;
  logic signed [15:0] read_i;         // less the header term that the active set still holds
  logic signed [15:0] read_q;
  logic [15:0]        magnitude_i;
  logic [15:0]        magnitude_q;
  logic [16:0]        rotated_diff;
  logic [16:0]        rotated_sum;
  logic [16:0]        early;          // |h_I| + |h_Q|
  logic [16:0]        early_diff;
  logic [16:0]        early_sum;
  logic [16:0]        level;          // the same, in the cycle of the floor bound
  logic [16:0]        level_diff;
  logic [16:0]        level_sum;
  logic signed [16:0] term_diff;
  logic signed [16:0] term_sum;
  logic               keep;

  assign keep  = 19'(level) >= limit;

  function automatic logic signed [15:0] less_term(input logic signed [15:0] value, input logic signed [14:0] term);
    logic signed [16:0] difference;
    difference = 17'(value) - 17'(term);
    if (difference > 17'sd32767)
      less_term = 16'sh7fff;
    else if (difference < -17'sd32768)
      less_term = 16'sh8000;
    else
      less_term = difference[15:0];
  endfunction

  assign read_i = less_term(raw_i, est_rd_corr_i);
  assign read_q = less_term(raw_q, est_rd_corr_q);

  always_ff @(posedge clk) begin
    raw_i        <= est_rd_data[15:0];
    raw_q        <= est_rd_data[31:16];
    magnitude_i  <= read_i[15] ? 16'(-read_i) : read_i;
    magnitude_q  <= read_q[15] ? 16'(-read_q) : read_q;
    rotated_diff <= 17'(read_i) - 17'(read_q);
    rotated_sum  <= 17'(read_i) + 17'(read_q);
    early        <= {1'b0, magnitude_i} + {1'b0, magnitude_q};
    early_diff   <= rotated_diff;
    early_sum    <= rotated_sum;
    level        <= early;
    level_diff   <= early_diff;
    level_sum    <= early_sum;
    term_diff    <= keep ? level_diff : '0;
    term_sum     <= keep ? level_sum : '0;
  end

  // AMPLITUDE
  logic signed [25:0] product_diff;
  logic signed [25:0] product_sum;
  logic signed [17:0] scaled_diff;
  logic signed [17:0] scaled_sum;

  assign product_diff = term_diff * $signed({1'b0, amplitude});
  assign product_sum  = term_sum * $signed({1'b0, amplitude});

  always_ff @(posedge clk) begin
    scaled_diff <= 18'(product_diff >>> 8);
    scaled_sum  <= 18'(product_sum >>> 8);
  end

  // LANES
  logic        write_active;
  logic [2:0]  write_word;
  logic [5:0]  write_pass;
  logic [63:0] lane_word;

  tde_conv_lanes u_lanes (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .feed(feed), .feed_nonzero(chip_in_header), .feed_negative(generator_bit[current]),
    .run(lane_token[7]), .first(lane_first[7]), .term_diff(scaled_diff), .term_sum(scaled_sum),
    .word_select(write_word), .word(lane_word)
  );

  // REPLICA WRITE
  // The eight words leave while the next pass preloads its window, which
  // leaves the accumulators alone until step 16.
  logic        rep_wr;
  logic [8:0]  rep_wr_row;
  logic [63:0] rep_wr_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_word   <= '0;
      write_pass   <= '0;
      rep_wr       <= 1'b0;
      rep_wr_last  <= 1'b0;
    end else begin
      if ((state == RUN) & (step == 10'(LAST_STEP))) begin
        write_active <= 1'b1;
        write_pass   <= pass;
      end else if (write_word == 3'd7) begin
        write_active <= 1'b0;
      end
      if (write_active)
        write_word <= write_word + 3'd1;
      rep_wr      <= write_active;
      rep_wr_last <= write_active & (write_word == 3'd7) & (write_pass == 6'(LAST_PASS));
    end
  end

  always_ff @(posedge clk) begin
    rep_wr_row  <= {write_pass, write_word};
    rep_wr_word <= lane_word;
  end

  // BODY READER
  logic        rep_rd;
  logic [8:0]  rep_rd_row;
  logic [63:0] rep_rd_word;

  tde_body_reader u_reader (
    .clk(clk), .rst_n(rst_n),
    .body_start(body_start), .body_base(body_base), .body_active(body_active), .body_ptr(body_ptr),
    .fb_rd_req(fb_rd_req), .fb_rd_addr(fb_rd_addr), .fb_rd_gnt(fb_rd_gnt),
    .fb_rd_valid(fb_rd_valid), .fb_rd_data(fb_rd_data),
    .rep_rd(rep_rd), .rep_rd_row(rep_rd_row), .rep_rd_word(rep_rd_word),
    .sample_valid(sample_valid), .sample_i(sample_i), .sample_q(sample_q), .sample_ready(sample_ready)
  );

  // REPLICA BANKS
  // The body reads the active bank and the convolution writes the other one.
  logic        active_bank;
  logic [1:0]  rep_ce;
  logic [1:0]  rep_we;
  logic [8:0]  rep_addr  [2];
  logic [63:0] rep_rdata [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      active_bank <= 1'b0;
    else if (body_start)
      active_bank <= ~active_bank;
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      rep_we[b]   = (active_bank != 1'(b)) & rep_wr;
      rep_ce[b]   = (active_bank == 1'(b)) ? rep_rd : rep_wr;
      rep_addr[b] = (active_bank == 1'(b)) ? rep_rd_row : rep_wr_row;
    end
  end

  tde_sram_512x64 u_rep_bank0 (.clk(clk), .ce(rep_ce[0]), .we(rep_we[0]), .addr(rep_addr[0]),
                               .wdata(rep_wr_word), .rdata(rep_rdata[0]));
  tde_sram_512x64 u_rep_bank1 (.clk(clk), .ce(rep_ce[1]), .we(rep_we[1]), .addr(rep_addr[1]),
                               .wdata(rep_wr_word), .rdata(rep_rdata[1]));

  assign rep_rd_word = active_bank ? rep_rdata[1] : rep_rdata[0];

endmodule
