// PN correlator and channel-estimate store, sixteen lags per pass over the stored header.
module tde_pn_corr
  import tde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [12:0] base,
  input  logic [1:0]  mode,
  input  logic [1:0]  constellation,
  input  logic        acq,
  input  logic [2:0]  avg_shift,
  input  logic        est_clear,
  output logic        busy,
  output logic        done,
  output logic [16:0] peak,
  output logic [8:0]  peak_lag,
  output logic        hit,
  output logic        fb_rd_req,
  output logic [12:0] fb_rd_addr,
  input  logic        fb_rd_gnt,
  input  logic        fb_rd_valid,
  input  logic [23:0] fb_rd_data,
  input  logic        est_rd_req,
  input  logic [8:0]  est_rd_tap,
  output logic [31:0] est_rd_data,
  output logic [17:0] est_rd_floor,   // floor bound of the lag read, six cycles after the request
  output logic signed [14:0] est_rd_corr_i,  // header term to take out of the lag read, with its data a cycle later
  output logic signed [14:0] est_rd_corr_q
);

  localparam int LANES = 16;

  function automatic logic signed [15:0] sat16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      sat16 = 16'sh7fff;
    end else if (value < -21'sd32768) begin
      sat16 = 16'sh8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  function automatic logic [15:0] magnitude(input logic signed [15:0] value);
    magnitude = value[15] ? 16'(-value) : value;
  endfunction

  // strongest tap of an estimate set
  typedef struct packed {
    logic [8:0]         lag;
    logic signed [15:0] value_i;
    logic signed [15:0] value_q;
    logic [16:0]        mag;
  } slot_t;

  // JOB SETUP
  logic        launch;
  logic        accept;
  logic        finish;
  logic [1:0]  job_mode;
  logic [13:0] job_gain;
  logic        job_acq;
  logic        job_average;       // active set valid at the start
  logic        job_raw;           // and written without averaging, so that it still holds the header term
  logic [2:0]  job_shift;         // 0 unless averaging
  logic        job_stale;         // est_clear seen since the start
  logic        active;            // set B active
  logic        write_set;         // idle set at the start, which the job writes
  logic [1:0]  set_valid;

  assign accept = start && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      launch      <= 1'b0;
      job_mode    <= MODE_PN945;
      job_gain    <= '0;
      job_acq     <= 1'b0;
      job_average <= 1'b0;
      job_raw     <= 1'b0;
      job_shift   <= 3'd0;
      job_stale   <= 1'b0;
      write_set   <= 1'b1;
    end else begin
      launch <= accept;
      if (accept) begin
        busy        <= 1'b1;
        write_set   <= !active;
        job_mode    <= mode;
        job_gain    <= est_gain(mode, constellation);
        job_acq     <= acq;
        job_average <= !acq && set_valid[active] && !est_clear;
        job_raw     <= set_averaged[active] == 4'd0;
        job_shift   <= (!acq && set_valid[active] && !est_clear) ? avg_shift : 3'd0;
        job_stale   <= 1'b0;
      end else begin
        if (finish) begin
          busy <= 1'b0;
        end
        if (est_clear) begin
          job_stale <= 1'b1;
        end
      end
    end
  end

  logic [9:0] chip_last;          // L - 1
  logic [9:0] span_last;          // L + 14
  logic [4:0] pass_last;
  logic [8:0] lag_last;
  logic [9:0] window;

  assign chip_last = corr_len(job_mode) - 10'd1;
  assign span_last = corr_len(job_mode) + 10'd14;
  assign pass_last = (job_acq || job_mode != MODE_PN420) ? 5'd31 : 5'd15;
  assign lag_last  = {pass_last, 4'hf};
  assign window    = window_len(job_mode);

  // FRAME-BUFFER REQUESTS
  logic [4:0]  request_pass;
  logic [9:0]  request_index;
  logic [12:0] request_addr;
  logic [12:0] pass_addr;
  logic [12:0] pass_next;

  assign pass_next  = fb_add(pass_addr, 13'd16);
  assign fb_rd_addr = request_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_rd_req     <= 1'b0;
      request_pass  <= 5'd0;
      request_index <= 10'd0;
      request_addr  <= 13'd0;
      pass_addr     <= 13'd0;
    end else if (accept) begin
      fb_rd_req     <= 1'b1;
      request_pass  <= 5'd0;
      request_index <= 10'd0;
      request_addr  <= base;
      pass_addr     <= base;
    end else if (fb_rd_req && fb_rd_gnt) begin
      if (request_index == span_last) begin
        request_index <= 10'd0;
        request_pass  <= request_pass + 5'd1;
        request_addr  <= pass_next;
        pass_addr     <= pass_next;
        if (request_pass == pass_last) begin
          fb_rd_req <= 1'b0;
        end
      end else begin
        request_index <= request_index + 10'd1;
        request_addr  <= (request_addr == 13'(FB_DEPTH - 1)) ? 13'd0 : request_addr + 13'd1;
      end
    end
  end

  // CHIP SEQUENCE
  logic [9:0] arrive_index;       // position in the pass of the symbol now arriving
  logic       chip_bit;
  logic       chip_valid;
  logic       chip_end;

  assign chip_valid = arrive_index <= chip_last;
  assign chip_end   = arrive_index == chip_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_index <= 10'd0;
    end else if (accept) begin
      arrive_index <= 10'd0;
    end else if (fb_rd_valid) begin
      arrive_index <= (arrive_index == span_last) ? 10'd0 : arrive_index + 10'd1;
    end
  end

  // Reload the generator on the last chip of a pass, because the next pass starts again at c[0].
  tde_pn_gen u_pn_gen (
    .clk      (clk),
    .rst_n    (rst_n),
    .mode     (job_mode),
    .load     (launch || (fb_rd_valid && chip_end)),
    .step     (fb_rd_valid && arrive_index < chip_last),
    .chip_bit (chip_bit)
  );

  // SYMBOL AND CHIP WINDOW
  logic                    input_clk;
  logic signed [12:0]      sample_i;
  logic signed [12:0]      sample_q;
  logic signed [12:0]      sample_neg_i;
  logic signed [12:0]      sample_neg_q;
  logic [LANES-1:0]        window_valid;
  logic [LANES-1:0]        window_first;
  logic [LANES-1:0]        window_last;
  logic [LANES-1:0]        window_negate;

  tde_clock_gate u_cg_input (
    .clk         (clk),
    .enable      (fb_rd_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    sample_i      <= {fb_rd_data[11], fb_rd_data[11:0]};
    sample_q      <= {fb_rd_data[23], fb_rd_data[23:12]};
    sample_neg_i  <= -{fb_rd_data[11], fb_rd_data[11:0]};
    sample_neg_q  <= -{fb_rd_data[23], fb_rd_data[23:12]};
    window_first  <= {window_first[LANES-2:0], arrive_index == 10'd0};
    window_negate <= {window_negate[LANES-2:0], chip_bit};
  end

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= '0;
      window_last  <= '0;
    end else begin
      window_valid <= {window_valid[LANES-2:0], chip_valid};
      window_last  <= {window_last[LANES-2:0], chip_end};
    end
  end

  // LANES
  logic                          step;
  logic [LANES-1:0]              final_lane;    // lane holds its finished sum
  logic [LANES-1:0][21:0]        lane_sum_i;
  logic [LANES-1:0][21:0]        lane_sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step       <= 1'b0;
      final_lane <= '0;
    end else begin
      step       <= fb_rd_valid;
      final_lane <= {LANES{step}} & window_last;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clk;

    tde_clock_gate u_cg (
      .clk         (clk),
      .enable      (step && window_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    tde_corr_lane u_lane (
      .clk          (lane_clk),
      .first        (window_first[lane]),
      .negate       (window_negate[lane]),
      .sample_i     (sample_i),
      .sample_q     (sample_q),
      .sample_neg_i (sample_neg_i),
      .sample_neg_q (sample_neg_q),
      .sum_i        (lane_sum_i[lane]),
      .sum_q        (lane_sum_q[lane])
    );
  end

  // RESULT PICK
  // An AND-OR is enough to pick the finished sum. Lanes finish one step apart and in lag order, and at most one final flag is set.
  logic [21:0] pick_i;
  logic [21:0] pick_q;
  logic [8:0]  lag;

  always_comb begin
    pick_i = '0;
    pick_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pick_i = pick_i | (lane_sum_i[lane] & {22{final_lane[lane]}});
      pick_q = pick_q | (lane_sum_q[lane] & {22{final_lane[lane]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= 9'd0;
    end else if (accept) begin
      lag <= 9'd0;
    end else if (|final_lane) begin
      lag <= lag + 9'd1;
    end
  end

  // RESULT PIPELINE
  logic                s1_valid;
  logic                s2_valid;
  logic                s3_valid;
  logic                s4_valid;
  logic                s5_valid;
  logic                s6_valid;
  logic                s6_write;
  logic [8:0]          s1_lag;
  logic [8:0]          s2_lag;
  logic [8:0]          s3_lag;
  logic [8:0]          s4_lag;
  logic [8:0]          s5_lag;
  logic [8:0]          s6_lag;
  logic signed [21:0]  s1_i;
  logic signed [21:0]  s1_q;
  logic signed [22:0]  s2_sum;        // corr_I + corr_Q
  logic signed [22:0]  s2_diff;       // corr_Q - corr_I
  logic signed [20:0]  s3_i;          // times the gain, >>> 16
  logic signed [20:0]  s3_q;
  logic                s3_outside;    // lag at or above the window
  logic signed [15:0]  s4_i;
  logic signed [15:0]  s4_q;
  logic signed [15:0]  s4_floor_i;    // floor of the lag, 0 unless averaging
  logic signed [15:0]  s4_floor_q;
  logic                s4_outside;
  logic [15:0]         s5_abs_i;
  logic [15:0]         s5_abs_q;
  logic signed [15:0]  s5_old_i;
  logic signed [15:0]  s5_old_q;
  logic signed [16:0]  s5_delta_i;
  logic signed [16:0]  s5_delta_q;
  logic signed [15:0]  s5_floor_i;    // floor taken from the old value, 0 unless it holds the header term
  logic signed [15:0]  s5_floor_q;
  logic [16:0]         s6_mag;
  logic [31:0]         s6_word;

  logic signed [36:0]  product_i;
  logic signed [36:0]  product_q;
  logic [31:0]         old_word;
  logic signed [15:0]  old_i;
  logic signed [15:0]  old_q;
  logic signed [15:0]  shifted_i;
  logic signed [15:0]  shifted_q;
  logic signed [16:0]  floor_diff_i;
  logic signed [16:0]  floor_diff_q;
  logic signed [15:0]  corrected_i;
  logic signed [15:0]  corrected_q;
  logic signed [15:0]  new_i;         // the value that the step is taken towards, less the old value's floor
  logic signed [15:0]  new_q;
  logic signed [16:0]  base_i;        // old value less its floor
  logic signed [16:0]  base_q;
  logic [3:0][31:0]    bank_rdata;
  logic signed [15:0]  floor_i [LANES];
  logic signed [15:0]  floor_q [LANES];

  assign product_i = s2_sum * $signed({1'b0, job_gain});
  assign product_q = s2_diff * $signed({1'b0, job_gain});
  assign old_word  = bank_rdata[{active, s4_lag[8]}];
  assign old_i     = (job_average && !s4_outside) ? old_word[15:0] : 16'sd0;
  assign old_q     = (job_average && !s4_outside) ? old_word[31:16] : 16'sd0;
  assign shifted_i = 16'(s5_delta_i >>> job_shift);
  assign shifted_q = 16'(s5_delta_q >>> job_shift);

  assign floor_diff_i = 17'(s4_i) - 17'(s4_floor_i);
  assign floor_diff_q = 17'(s4_q) - 17'(s4_floor_q);
  assign corrected_i  = sat16(floor_diff_i);
  assign corrected_q  = sat16(floor_diff_q);

  // Over an old value that holds the header term the step is (h - D) - (old - D), and D leaves the result.
  assign new_i  = job_raw ? s4_i : corrected_i;
  assign new_q  = job_raw ? s4_q : corrected_q;
  assign base_i = 17'(s5_old_i) - 17'(s5_floor_i);
  assign base_q = 17'(s5_old_q) - 17'(s5_floor_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s6_write <= 1'b0;
    end else begin
      s1_valid <= |final_lane;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s6_write <= s5_valid && !job_acq;
    end
  end

  always_ff @(posedge clk) begin
    // rotate out the chip phase
    s1_lag  <= lag;
    s1_i    <= pick_i;
    s1_q    <= pick_q;
    s2_lag  <= s1_lag;
    s2_sum  <= {s1_i[21], s1_i} + {s1_q[21], s1_q};
    s2_diff <= {s1_q[21], s1_q} - {s1_i[21], s1_i};

    // gain
    s3_lag     <= s2_lag;
    s3_i       <= 21'(product_i >>> 16);
    s3_q       <= 21'(product_q >>> 16);
    s3_outside <= !job_acq && ({1'b0, s2_lag} >= window);

    // saturate and window
    s4_lag     <= s3_lag;
    s4_i       <= s3_outside ? 16'sd0 : sat16(s3_i);
    s4_q       <= s3_outside ? 16'sd0 : sat16(s3_q);
    s4_floor_i <= (job_average && !s3_outside) ? floor_i[s3_lag[3:0]] : 16'sd0;
    s4_floor_q <= (job_average && !s3_outside) ? floor_q[s3_lag[3:0]] : 16'sd0;
    s4_outside <= s3_outside;

    // magnitude of the raw estimate, and averaging step on the corrected one
    s5_lag     <= s4_lag;
    s5_abs_i   <= magnitude(s4_i);
    s5_abs_q   <= magnitude(s4_q);
    s5_old_i   <= old_i;
    s5_old_q   <= old_q;
    s5_delta_i <= {new_i[15], new_i} - {old_i[15], old_i};
    s5_delta_q <= {new_q[15], new_q} - {old_q[15], old_q};
    s5_floor_i <= job_raw ? s4_floor_i : 16'sd0;
    s5_floor_q <= job_raw ? s4_floor_q : 16'sd0;

    s6_lag  <= s5_lag;
    s6_mag  <= {1'b0, s5_abs_i} + {1'b0, s5_abs_q};
    // The step lies between the old value and the corrected one, so only an old value less its floor can leave
    // 16 bits.
    s6_word <= {sat16(21'(base_q) + 21'(shifted_q)), sat16(21'(base_i) + 21'(shifted_i))};
  end

  // PEAK
  logic        take;
  logic [16:0] winner;
  logic [8:0]  winner_lag;
  logic        winner_hit;

  assign take       = s6_mag > peak;
  assign winner     = take ? s6_mag : peak;
  assign winner_lag = take ? s6_lag : peak_lag;
  assign winner_hit = !job_acq && winner_lag == 9'(LAG_P) && winner >= 17'(SYNC_MIN);
  assign finish     = s6_valid && s6_lag == lag_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak     <= 17'd0;
      peak_lag <= 9'd0;
      hit      <= 1'b0;
      done     <= 1'b0;
    end else begin
      done <= finish;
      if (accept) begin
        peak     <= 17'd0;
        peak_lag <= 9'd0;
        hit      <= 1'b0;
      end else if (s6_valid) begin
        peak     <= winner;
        peak_lag <= winner_lag;
        if (finish) begin
          hit <= winner_hit;
        end
      end
    end
  end

  // SET SWAP
  // A job that saw est_clear leaves the flags cleared, because its averaging used a set that is no longer valid.
  logic [1:0][3:0] set_averaged;  // frames averaged into the set, at most 15
  logic [1:0][2:0] set_shift;     // avg_shift of the job that wrote the set
  logic [1:0][1:0] set_depth;     // depth of the set, for its floor bound
  logic [3:0]      next_averaged;

  // A new shift restarts the count, since the older frames were weighted otherwise.
  always_comb begin
    if (!job_average)
      next_averaged = 4'd0;
    else if (job_shift != set_shift[active])
      next_averaged = 4'd1;
    else if (set_averaged[active] == 4'd15)
      next_averaged = 4'd15;
    else
      next_averaged = set_averaged[active] + 4'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      set_valid    <= 2'b00;
      set_averaged <= '0;
      set_shift    <= '0;
      set_depth    <= '0;
    end else if (est_clear) begin
      set_valid <= 2'b00;
    end else if (finish && winner_hit && !job_stale) begin
      active                <= !active;
      set_valid[!active]    <= 1'b1;
      set_averaged[!active] <= next_averaged;
      set_shift[!active]    <= job_shift;
      set_depth[!active]    <= estimate_depth(next_averaged, job_shift);
    end
  end

  // SLOT CAPTURE
  // One stage after s6 a written word replaces the weakest slot of the written set when it is stronger. The
  // written set is held for the job, because the last lag arrives here after the swap.
  slot_t       slot [2][4];
  logic        s7_write;
  logic [8:0]  s7_lag;
  logic [31:0] s7_word;
  logic [16:0] s7_mag;
  logic [3:0]  weakest;           // smallest magnitude, the lowest slot on a tie
  logic [3:0]  replace;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_write <= 1'b0;
    end else begin
      s7_write <= s6_write;
    end
  end

  always_ff @(posedge clk) begin
    s7_lag  <= s6_lag;
    s7_word <= s6_word;
    s7_mag  <= {1'b0, magnitude(s6_word[15:0])} + {1'b0, magnitude(s6_word[31:16])};
  end

  // Every compare takes the later slot first, so that each pair needs one comparator.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      weakest[n] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (other < n && !(slot[write_set][n].mag < slot[write_set][other].mag)) begin
          weakest[n] = 1'b0;
        end
        if (other > n && slot[write_set][other].mag < slot[write_set][n].mag) begin
          weakest[n] = 1'b0;
        end
      end
      replace[n] = s7_write && weakest[n] && s7_mag > slot[write_set][n].mag;
    end
  end

  // A new job clears the slots of its idle set. The capture of the previous job's last lag can land in the same
  // cycle, in the other set after a swap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int set = 0; set < 2; set++) begin
        for (int n = 0; n < 4; n++) begin
          slot[set][n] <= '0;
        end
      end
    end else begin
      for (int set = 0; set < 2; set++) begin
        for (int n = 0; n < 4; n++) begin
          if (accept && set == int'(!active)) begin
            slot[set][n] <= '0;
          end else if (replace[n] && set == int'(write_set)) begin
            slot[set][n] <= '{lag: s7_lag, value_i: s7_word[15:0], value_q: s7_word[31:16], mag: s7_mag};
          end
        end
      end
    end
  end

  // FLOOR ENGINE
  // Before a pass reaches s4 the floor of its sixteen lags is summed over the four slots of the active set, one
  // slot a step, into the floor buffer. The engine starts at launch for pass 0 and when s4 takes the last lag
  // of a pass for the next one. Its 68 cycles fit the L cycles or more that pass between those lags at s4.
  logic               floor_start;
  logic               floor_run;
  logic [4:0]         floor_pass;
  logic [3:0]         floor_tap;
  logic [1:0]         floor_slot;
  logic               f1_valid;
  logic [3:0]         f1_tap;
  logic [1:0]         f1_slot;
  logic [9:0]         f1_offset;     // lag minus slot lag
  logic [8:0]         main_lag;      // lag of the active set's strongest slot
  logic [1:0]         main_slot;     // and its index
  logic               f1_read;       // a read of the port's window while the active set holds the header term
  logic               f2_read;
  logic               f3_read;
  logic               f2_valid;
  logic [3:0]         f2_tap;
  logic [1:0]         f2_slot;
  logic signed [6:0]  f2_partial;
  logic               f3_valid;
  logic [3:0]         f3_tap;
  logic [1:0]         f3_slot;
  logic signed [14:0] f3_term_i;
  logic signed [14:0] f3_term_q;
  logic signed [15:0] floor_acc_i;
  logic signed [15:0] floor_acc_q;
  logic signed [22:0] floor_product_i;
  logic signed [22:0] floor_product_q;
  logic signed [15:0] floor_sum_i;
  logic signed [15:0] floor_sum_q;

  assign floor_start = job_average && (launch || (s3_valid && s3_lag[3:0] == 4'hf && s3_lag[8:4] != pass_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_run  <= 1'b0;
      floor_pass <= 5'd0;
      floor_tap  <= 4'd0;
      floor_slot <= 2'd0;
    end else if (floor_start) begin
      floor_run  <= 1'b1;
      floor_pass <= launch ? 5'd0 : s3_lag[8:4] + 5'd1;
      floor_tap  <= 4'd0;
      floor_slot <= 2'd0;
    end else if (floor_run) begin
      {floor_tap, floor_slot} <= {floor_tap, floor_slot} + 6'd1;
      if (floor_tap == 4'hf && floor_slot == 2'd3) begin
        floor_run <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
    end else begin
      f1_valid <= floor_run;
      f2_valid <= f1_valid;
      f3_valid <= f2_valid;
    end
  end

  // table offset
  // Between jobs the table and the multipliers serve the estimate's read port: the table gives the floor bound
  // P(tap - main_lag), and the products the strongest slot's header term at the lag read. A set written without
  // averaging still holds that term, and the read takes it out of the taps of the window.
  always_ff @(posedge clk) begin
    f1_tap    <= floor_tap;
    f1_slot   <= floor_run ? floor_slot : main_slot;
    f1_read   <= !floor_run && set_averaged[active] == 4'd0 && {1'b0, est_rd_tap} < window_len(job_mode);
    f1_offset <= floor_run ? {1'b0, floor_pass, floor_tap} - {1'b0, slot[active][floor_slot].lag}
                           : {1'b0, est_rd_tap} - {1'b0, main_lag};
  end

  // table lookup
  always_ff @(posedge clk) begin
    f2_tap     <= f1_tap;
    f2_slot    <= f1_slot;
    f2_read    <= f1_read;
    f2_partial <= tde_partial_pkg::header_partial(job_mode, f1_offset);
  end

  // The slot values stay put while the job runs, so they are read here and not carried down the pipeline.
  assign floor_product_i = slot[active][f2_slot].value_i * f2_partial;
  assign floor_product_q = slot[active][f2_slot].value_q * f2_partial;

  always_ff @(posedge clk) begin
    f3_tap    <= f2_tap;
    f3_slot   <= f2_slot;
    f3_read   <= f2_read;
    f3_term_i <= (job_mode == MODE_PN420) ? 15'(floor_product_i >>> 8) : 15'(floor_product_i >>> 9);
    f3_term_q <= (job_mode == MODE_PN420) ? 15'(floor_product_q >>> 8) : 15'(floor_product_q >>> 9);
  end

  assign est_rd_corr_i = f3_read ? f3_term_i : 15'sd0;
  assign est_rd_corr_q = f3_read ? f3_term_q : 15'sd0;

  // FLOOR BUFFER
  // The partial table stays within 63, so four terms fit in 16 bits.
  assign floor_sum_i = ((f3_slot == 2'd0) ? 16'sd0 : floor_acc_i) + 16'(f3_term_i);
  assign floor_sum_q = ((f3_slot == 2'd0) ? 16'sd0 : floor_acc_q) + 16'(f3_term_q);

  always_ff @(posedge clk) begin
    if (f3_valid) begin
      floor_acc_i <= floor_sum_i;
      floor_acc_q <= floor_sum_q;
      if (f3_slot == 2'd3) begin
        floor_i[f3_tap] <= floor_sum_i;
        floor_q[f3_tap] <= floor_sum_q;
      end
    end
  end

  // ZERO FILL
  // Clear the upper bank of the idle set during PN420 tracking, because its 16 passes never reach lags 256 to 511.
  logic       fill_active;
  logic [7:0] fill_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_row    <= 8'd0;
    end else if (accept) begin
      fill_active <= !acq && mode == MODE_PN420;
      fill_row    <= 8'd0;
    end else if (fill_active) begin
      fill_row <= fill_row + 8'd1;
      if (fill_row == 8'hff) begin
        fill_active <= 1'b0;
      end
    end
  end

  // ESTIMATE BANKS
  logic             read_request;
  logic [8:0]       read_tap;
  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][31:0] bank_wdata;
  logic [1:0]       read_bank_d1;
  logic [1:0]       read_bank_d2;

  assign read_request = busy ? (s2_valid && job_average) : est_rd_req;
  assign read_tap     = busy ? s2_lag : est_rd_tap;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic in_active;
      logic half;
      logic fill_here;
      logic write_here;
      half       = bank[0];
      in_active  = bank[1] == active;
      fill_here  = fill_active && half;
      write_here = fill_here || (s6_write && s6_lag[8] == half);
      if (in_active) begin
        bank_ce[bank]   = read_request && read_tap[8] == half;
        bank_we[bank]   = 1'b0;
        bank_addr[bank] = read_tap[7:0];
      end else begin
        bank_ce[bank]   = write_here;
        bank_we[bank]   = write_here;
        bank_addr[bank] = fill_here ? fill_row : s6_lag[7:0];
      end
      bank_wdata[bank] = fill_here ? 32'd0 : s6_word;
    end
  end

  tde_sram_256x32 u_est_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  tde_sram_256x32 u_est_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  tde_sram_256x32 u_est_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  tde_sram_256x32 u_est_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // SHARED READ PORT
  always_ff @(posedge clk) begin
    read_bank_d1 <= {active, est_rd_tap[8]};
    read_bank_d2 <= read_bank_d1;
  end

  assign est_rd_data = bank_rdata[read_bank_d2];

  // FLOOR BOUND
  logic [3:0][8:0]  bound_lag;
  logic [3:0][15:0] bound_i;
  logic [3:0][15:0] bound_q;
  logic [3:0][16:0] bound_norm;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      bound_lag[n]  = slot[active][n].lag;
      bound_i[n]    = slot[active][n].value_i;
      bound_q[n]    = slot[active][n].value_q;
      bound_norm[n] = slot[active][n].mag;
    end
  end

  // The copies of the slots in the floor bound follow a job for sixteen cycles, long enough for the last capture
  // and their six steps.
  logic [3:0] copy_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      copy_hold <= 4'd0;
    else if (busy)
      copy_hold <= 4'd15;
    else if (copy_hold != 4'd0)
      copy_hold <= copy_hold - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(est_rd_req && !busy && copy_hold > 4'd7))
        else $error("tde_pn_corr: estimate read before the floor bound's slot copies settled");
    end
  end

  tde_floor_bound u_floor_bound (
    .clk       (clk),
    .scan_en   (scan_en),
    .copy      (busy || copy_hold != 4'd0),
    .read      (est_rd_req && !busy),
    .mode      (job_mode),
    .depth     (set_depth[active]),
    .header    (set_averaged[active] == 4'd0),
    .slot_lag  (bound_lag),
    .slot_i    (bound_i),
    .slot_q    (bound_q),
    .slot_norm (bound_norm),
    .tap       (est_rd_tap),
    .main_lag  (main_lag),
    .main_slot (main_slot),
    .partial   (f2_partial),
    .floor     (est_rd_floor)
  );

endmodule
