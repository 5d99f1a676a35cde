// Frame synchronization, per-frame configuration and job scheduling.
module tde_ctrl
  import tde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] cfg,
  input  logic        cfg_load,
  output logic [31:0] status,
  input  logic [12:0] wp,
  input  logic [12:0] occupancy,
  output logic [12:0] tail,
  output logic        corr_start,
  output logic [12:0] corr_base,
  output logic [1:0]  corr_mode,
  output logic [1:0]  corr_constellation,
  output logic        corr_acq,
  output logic [2:0]  corr_avg_shift,
  output logic        est_clear,
  input  logic        corr_busy,
  input  logic        corr_done,
  input  logic [16:0] corr_peak,
  input  logic [8:0]  corr_peak_lag,
  input  logic        corr_hit,
  output logic        conv_start,
  output logic [1:0]  conv_mode,
  output logic [1:0]  conv_constellation,
  output logic [11:0] conv_threshold,
  input  logic        conv_done,
  output logic        seed_start,
  output logic [1:0]  seed_mode,
  output logic [11:0] seed_threshold,
  input  logic        seed_done,
  output logic        body_start,
  output logic [12:0] body_base,
  output logic [1:0]  eq_constellation,
  output logic [3:0]  eq_mu_ff,
  output logic [3:0]  eq_mu_fb,
  input  logic        body_active,
  input  logic [12:0] body_ptr,
  input  logic        eq_done
);

  typedef struct packed {
    logic [1:0]  mode;
    logic [2:0]  avg_shift;
    logic [11:0] threshold;
    logic [1:0]  constellation;
    logic [3:0]  mu_ff;
    logic [3:0]  mu_fb;
  } frame_cfg_t;

  typedef enum logic [1:0] {
    ACQ_DRAIN,
    ACQ_CLEAR,
    ACQ_SEARCH
  } acq_phase_t;

  typedef enum logic [2:0] {
    JOB_CORR_WAIT,
    JOB_CORR_RUN,
    JOB_CONV_WAIT,
    JOB_CONV_RUN,
    JOB_SEED_WAIT,
    JOB_SEED_RUN
  } job_state_t;

  // CONFIGURATION FIELDS

  function automatic logic [1:0] used_mode(input logic [1:0] code);
    used_mode = (code == 2'd3) ? MODE_PN945 : code;
  endfunction

  frame_cfg_t cfg_fields;
  logic [1:0] cfg_mode;
  logic [2:0] cfg_max_miss;
  logic       cfg_lock_hold;          // max_miss 0: misses never end tracking

  assign cfg_mode      = used_mode(cfg[1:0]);
  assign cfg_max_miss  = cfg[17:15];
  assign cfg_lock_hold = cfg[17:15] == 3'd0;

  assign cfg_fields.mode          = cfg_mode;
  assign cfg_fields.constellation = cfg[3:2];
  assign cfg_fields.avg_shift     = cfg[6:4];
  assign cfg_fields.mu_ff         = cfg[10:7];
  assign cfg_fields.mu_fb         = cfg[14:11];
  assign cfg_fields.threshold     = cfg[29:18];

  // STATE

  logic        tracking;
  logic [1:0]  mode_use;
  logic [2:0]  miss_count;
  acq_phase_t  acq_phase;
  logic [12:0] search_base;           // sb
  logic        trial_run;
  logic        trial_stale;
  logic        cfg_arrived;
  logic [31:0] cfg_before;            // cfg of the last cycle
  logic        cfg_change;
  logic [12:0] wp_before;
  logic        wp_step;

  logic        accept_first;
  logic        accept_second;
  logic        accept_third;
  logic        accept_settle;
  logic [8:0]  accept_lag;
  logic [12:0] accept_ref;            // pr of the found header
  logic [12:0] accept_next;           // next header start counted from sb
  logic [12:0] accept_start;
  logic        accept_skip;

  logic [12:0]        next_start;
  logic [12:0]        next_after;     // the header start after next_start
  logic signed [13:0] next_ahead;     // next_start minus the wp of the last cycle

  logic        wait_valid;
  logic [12:0] wait_hold;
  logic [12:0] wait_base;
  logic [12:0] wait_body;
  frame_cfg_t  wait_cfg;

  logic        job_valid;
  job_state_t  job_state;
  logic [12:0] job_base;
  logic [12:0] job_hold;
  logic [12:0] job_body;
  logic [10:0] job_need;
  frame_cfg_t  job_cfg;

  logic        body_valid;
  logic        body_seen_active;
  logic [1:0]  last_constellation;
  logic [7:0]  bodies_done;
  logic [12:0] occupancy_max;

  // DECODES

  logic [9:0]  use_header_len;
  logic [9:0]  use_corr_len;
  logic [9:0]  use_offset;
  logic [12:0] use_frame_len;
  logic [12:0] base_step;             // pr - P counted from the header start, modulo the buffer

  assign use_corr_len = corr_len(mode_use);
  assign use_offset   = ref_offset(mode_use);

  // The sizes that feed adders come from registers. mode_use changes only
  // where the search restarts or tracking ends, and neither uses them in
  // the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_header_len <= '0;
      use_frame_len  <= '0;
      base_step      <= '0;
    end else begin
      use_header_len <= header_len(mode_use);
      use_frame_len  <= frame_len(mode_use);
      base_step      <= (ref_offset(mode_use) >= 10'(LAG_P)) ? 13'(ref_offset(mode_use)) - 13'(LAG_P)
                                                            : 13'(FB_DEPTH) + 13'(ref_offset(mode_use)) - 13'(LAG_P);
    end
  end

  logic [12:0] search_fill;
  logic        search_data_ready;
  logic        search_far;
  logic [12:0] search_step;
  logic        search_idle;
  logic        trial_go;
  logic        trial_end;
  logic        trial_found;

  assign search_fill       = fb_sub(wp, search_base);
  assign search_data_ready = search_fill >= 13'(11'd511 + 11'(use_corr_len));
  assign search_far        = search_fill > 13'd2560;
  assign search_step       = fb_add(search_base, 13'd512);
  assign search_idle       = !tracking && acq_phase == ACQ_SEARCH && !trial_run && !accept_first && !accept_second && !accept_third;
  assign trial_go          = search_idle && !cfg_change && !corr_busy && !corr_start && search_data_ready;
  assign trial_end         = trial_run && corr_done;
  assign trial_found       = trial_end && !trial_stale && corr_peak >= 17'(ACQ_MIN);

  // A word equal to the one in use leaves the search and its trial alone.
  logic restart;
  assign cfg_change = cfg_arrived && cfg != cfg_before;
  assign restart    = cfg_change && !tracking;

  logic header_event;
  logic mode_change;
  assign header_event = tracking && !accept_settle && next_ahead < 0;
  assign mode_change  = header_event && cfg_mode != mode_use;

  logic job_load_wait;
  logic job_data_ready;
  logic job_corr_go;
  logic job_corr_end;
  logic job_hit;
  logic job_miss;
  logic [2:0] miss_next;
  logic sync_lost;

  assign job_load_wait  = !job_valid && wait_valid;
  assign job_data_ready = fb_sub(wp, job_hold) > 13'(job_need);
  assign job_corr_go    = job_valid && job_state == JOB_CORR_WAIT && job_data_ready && !corr_busy && !corr_start && !trial_run;
  assign job_corr_end   = job_valid && job_state == JOB_CORR_RUN && corr_done;
  assign job_hit        = job_corr_end && corr_hit;
  assign job_miss       = job_corr_end && !corr_hit;
  assign miss_next      = (miss_count == 3'd7) ? 3'd7 : miss_count + 3'd1;
  assign sync_lost      = job_miss && tracking && !cfg_lock_hold && miss_next >= cfg_max_miss;

  // INPUT TRACKING

  assign wp_step = wp != wp_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wp_before     <= '0;
      cfg_arrived   <= 1'b0;
      cfg_before    <= CFG_DEFAULT;
      occupancy_max <= '0;
    end else begin
      wp_before   <= wp;
      cfg_arrived <= cfg_load;
      cfg_before  <= cfg;
      if (occupancy > occupancy_max) begin
        occupancy_max <= occupancy;
      end
    end
  end

  // FRAME SYNC

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking       <= 1'b0;
      mode_use       <= used_mode(CFG_DEFAULT[1:0]);
      miss_count     <= '0;
      acq_phase      <= ACQ_CLEAR;
      search_base    <= '0;
      trial_run      <= 1'b0;
      trial_stale    <= 1'b0;
      accept_first   <= 1'b0;
      accept_second  <= 1'b0;
      accept_third   <= 1'b0;
      accept_settle  <= 1'b0;
      accept_lag     <= '0;
      accept_ref     <= '0;
      accept_next    <= '0;
      accept_start   <= '0;
      accept_skip    <= 1'b0;
      next_start     <= '0;
      next_ahead     <= '0;
    end else begin
      next_ahead <= next_ahead - (wp_step ? 14'sd2 : 14'sd0);

      // trials
      if (trial_go) begin
        trial_run   <= 1'b1;
        trial_stale <= 1'b0;
      end
      if (trial_end) begin
        trial_run <= 1'b0;
        if (trial_found) begin
          accept_lag <= corr_peak_lag;
        end else if (!trial_stale) begin
          search_base <= search_far ? wp : search_step;
        end
      end

      // found header, first cycle
      accept_first <= trial_found;
      if (accept_first) begin
        accept_ref  <= fb_add(search_base, 13'(accept_lag));
        accept_next <= 13'(accept_lag) + use_frame_len - 13'(use_offset);
        accept_skip <= accept_lag < 9'(LAG_P);
      end

      // found header, second cycle
      accept_second <= accept_first;
      if (accept_second) begin
        accept_start <= fb_add(search_base, accept_next);
        next_ahead   <= $signed({1'b0, accept_next}) - $signed({1'b0, search_fill});
      end

      // found header, tracking from here
      // The start is loaded a cycle after its sum, and no header start is
      // taken in the cycle after, so that no adder is shared between this
      // path and the header starts.
      accept_third  <= accept_second;
      accept_settle <= accept_third;
      if (accept_third) begin
        tracking   <= 1'b1;
        miss_count <= '0;
        next_start <= accept_start;
      end

      // header starts
      if (header_event) begin
        next_start <= next_after;
        next_ahead <= next_ahead - (wp_step ? 14'sd2 : 14'sd0) + $signed({1'b0, use_frame_len});
      end
      if (mode_change) begin
        tracking    <= 1'b0;
        mode_use    <= cfg_mode;
        acq_phase   <= ACQ_DRAIN;
        search_base <= next_start;
      end

      // sync check
      if (job_hit && tracking) begin
        miss_count <= '0;
      end
      if (job_miss && tracking) begin
        miss_count <= miss_next;
      end
      if (sync_lost) begin
        tracking    <= 1'b0;
        mode_use    <= cfg_mode;
        acq_phase   <= ACQ_DRAIN;
        search_base <= wp;
      end

      // acquisition start once earlier frames have left the estimate
      if (!tracking && acq_phase == ACQ_DRAIN && !job_valid && !wait_valid) begin
        acq_phase <= ACQ_CLEAR;
      end
      if (!tracking && acq_phase == ACQ_CLEAR) begin
        acq_phase <= ACQ_SEARCH;
      end

      // configuration received in acquisition
      if (restart) begin
        mode_use      <= cfg_mode;
        search_base   <= wp;
        accept_first  <= 1'b0;
        accept_second <= 1'b0;
        accept_third  <= 1'b0;
        tracking      <= 1'b0;
        if (trial_run && !trial_end) begin
          trial_stale <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_after <= '0;
    end else begin
      next_after <= fb_add(next_start, use_frame_len);
    end
  end

  // WAITING FRAME

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_hold  <= '0;
      wait_base  <= '0;
      wait_body  <= '0;
      wait_cfg   <= '0;
    end else begin
      if (job_load_wait) begin
        wait_valid <= 1'b0;
      end
      if (header_event && !mode_change) begin
        wait_valid <= 1'b1;
        wait_hold  <= fb_sub(next_start, 13'(LAG_P));
        wait_base  <= fb_add(next_start, base_step);
        wait_body  <= fb_add(next_start, 13'(use_header_len));
        wait_cfg   <= cfg_fields;
      end
      if (sync_lost) begin
        wait_valid <= 1'b0;
      end
    end
  end

  // JOB FRAME

  logic [12:0] accept_base;
  logic [12:0] accept_body;
  frame_cfg_t  accept_cfg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_base <= '0;
      accept_body <= '0;
    end else if (accept_second) begin
      accept_base <= fb_sub(accept_ref, 13'(LAG_P));
      accept_body <= fb_add(accept_ref, 13'(use_header_len) - 13'(use_offset));
    end
  end

  always_comb begin
    accept_cfg      = cfg_fields;
    accept_cfg.mode = mode_use;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_state <= JOB_CORR_WAIT;
      job_base  <= '0;
      job_hold  <= '0;
      job_body  <= '0;
      job_need  <= '0;
      job_cfg   <= '0;
    end else begin
      if (job_load_wait) begin
        job_valid <= 1'b1;
        job_state <= JOB_CORR_WAIT;
        job_base  <= wait_base;
        job_hold  <= wait_hold;
        job_body  <= wait_body;
        job_need  <= 11'(ref_offset(wait_cfg.mode)) + 11'd510 + 11'(corr_len(wait_cfg.mode));
        job_cfg   <= wait_cfg;
      end
      if (accept_third && !restart && !accept_skip) begin
        job_valid <= 1'b1;
        job_state <= JOB_CORR_WAIT;
        job_base  <= accept_base;
        job_hold  <= accept_base;
        job_body  <= accept_body;
        job_need  <= 11'd510 + 11'(use_corr_len);
        job_cfg   <= accept_cfg;
      end

      // job order
      if (job_corr_go) begin
        job_state <= JOB_CORR_RUN;
      end
      if (job_hit) begin
        job_state <= JOB_CONV_WAIT;
        job_hold  <= job_body;
      end
      if (job_miss) begin
        job_valid <= 1'b0;
      end
      if (job_valid && job_state == JOB_CONV_WAIT && !body_start) begin
        job_state <= JOB_CONV_RUN;
      end
      if (job_valid && job_state == JOB_CONV_RUN && conv_done) begin
        job_state <= JOB_SEED_WAIT;
      end
      if (job_valid && job_state == JOB_SEED_WAIT && !body_valid) begin
        job_state <= JOB_SEED_RUN;
      end
      if (job_valid && job_state == JOB_SEED_RUN && seed_done) begin
        job_valid <= 1'b0;
      end
    end
  end

  // JOB STARTS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_start         <= 1'b0;
      corr_base          <= '0;
      corr_mode          <= '0;
      corr_constellation <= '0;
      corr_acq           <= 1'b0;
      corr_avg_shift     <= '0;
      est_clear          <= 1'b0;
      conv_start         <= 1'b0;
      conv_mode          <= '0;
      conv_constellation <= '0;
      conv_threshold     <= '0;
      seed_start         <= 1'b0;
      seed_mode          <= '0;
      seed_threshold     <= '0;
    end else begin
      corr_start <= trial_go || job_corr_go;
      est_clear  <= !tracking && acq_phase == ACQ_CLEAR;
      conv_start <= job_valid && job_state == JOB_CONV_WAIT && !body_start;
      seed_start <= job_valid && job_state == JOB_SEED_WAIT && !body_valid;

      if (trial_go) begin
        corr_base          <= search_base;
        corr_mode          <= mode_use;
        corr_constellation <= cfg_fields.constellation;
        corr_acq           <= 1'b1;
        corr_avg_shift     <= cfg_fields.avg_shift;
      end else if (job_corr_go) begin
        corr_base          <= job_base;
        corr_mode          <= job_cfg.mode;
        corr_constellation <= job_cfg.constellation;
        corr_acq           <= 1'b0;
        corr_avg_shift     <= job_cfg.avg_shift;
      end
      if (job_valid && job_state == JOB_CONV_WAIT) begin
        conv_mode          <= job_cfg.mode;
        conv_constellation <= job_cfg.constellation;
        conv_threshold     <= job_cfg.threshold;
      end
      if (job_valid && job_state == JOB_SEED_WAIT) begin
        seed_mode      <= job_cfg.mode;
        seed_threshold <= job_cfg.threshold;
      end
    end
  end

  // BODY FRAME

  logic body_load;
  assign body_load = job_valid && job_state == JOB_SEED_RUN && seed_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      body_valid         <= 1'b0;
      body_seen_active   <= 1'b0;
      body_start         <= 1'b0;
      body_base          <= '0;
      eq_constellation   <= '0;
      eq_mu_ff           <= '0;
      eq_mu_fb           <= '0;
      last_constellation <= '0;
      bodies_done        <= '0;
    end else begin
      body_start <= body_load;
      if (body_load) begin
        body_valid         <= 1'b1;
        body_seen_active   <= 1'b0;
        body_base          <= job_body;
        eq_constellation   <= job_cfg.constellation;
        eq_mu_ff           <= job_cfg.mu_ff;
        eq_mu_fb           <= job_cfg.mu_fb;
        last_constellation <= job_cfg.constellation;
      end
      if (body_valid && body_active) begin
        body_seen_active <= 1'b1;
      end
      if (body_valid && eq_done) begin
        body_valid  <= 1'b0;
        bodies_done <= bodies_done + 8'd1;
      end
    end
  end

  // TAIL

  // Every candidate is a stored symbol, so the oldest is the one farthest
  // behind wp, and only the distances travel through the choice. It takes
  // five cycles. A waiting frame holds from P symbols before its header and
  // can move the tail back, but only when nothing older is held, so those
  // symbols are a few cycles old and still in the banks. A trial made stale
  // by a new configuration keeps its own hold until it ends, because the
  // correlator can't be stopped.
  typedef struct packed {
    logic        valid;
    logic [12:0] back;                // symbols behind wp
  } hold_t;

  function automatic hold_t older(input hold_t first, input hold_t second);
    if (!second.valid) begin
      older = first;
    end else if (!first.valid || second.back > first.back) begin
      older = second;
    end else begin
      older = first;
    end
  endfunction

  localparam int HOLDS = 5;

  logic [HOLDS-1:0] hold_valid;
  logic [12:0]      hold_addr [HOLDS];
  hold_t            hold_seen [HOLDS];
  logic [12:0]      seen_wp;
  hold_t            pair_low;
  hold_t            pair_high;
  hold_t            quad_oldest;
  hold_t            oldest;
  hold_t            last_hold [2];
  logic [12:0]      choice_wp [3];

  assign hold_valid[0] = body_valid && (body_active || !body_seen_active);
  assign hold_addr[0]  = body_active ? body_ptr : body_base;
  assign hold_valid[1] = job_valid;
  assign hold_addr[1]  = job_hold;
  assign hold_valid[2] = wait_valid;
  assign hold_addr[2]  = wait_hold;
  assign hold_valid[3] = !tracking;
  assign hold_addr[3]  = search_base;
  assign hold_valid[4] = trial_run;
  assign hold_addr[4]  = corr_base;

  // distances
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < HOLDS; i++) begin
        hold_seen[i] <= '0;
      end
      seen_wp <= '0;
    end else begin
      for (int i = 0; i < HOLDS; i++) begin
        hold_seen[i] <= '{valid: hold_valid[i], back: fb_sub(wp, hold_addr[i])};
      end
      seen_wp <= wp;
    end
  end

  // one comparison a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_low    <= '0;
      pair_high   <= '0;
      quad_oldest <= '0;
      oldest      <= '0;
      last_hold   <= '{default: '0};
      choice_wp   <= '{default: '0};
      tail        <= '0;
    end else begin
      pair_low     <= older(hold_seen[0], hold_seen[1]);
      pair_high    <= older(hold_seen[2], hold_seen[3]);
      last_hold[0] <= hold_seen[4];
      choice_wp[0] <= seen_wp;

      quad_oldest  <= older(pair_low, pair_high);
      last_hold[1] <= last_hold[0];
      choice_wp[1] <= choice_wp[0];

      oldest       <= older(quad_oldest, last_hold[1]);
      choice_wp[2] <= choice_wp[1];

      tail <= oldest.valid ? fb_sub(choice_wp[2], oldest.back) : choice_wp[2];
    end
  end

  // STATUS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= {3'd0, occupancy_max, bodies_done, miss_count, last_constellation, mode_use, tracking};
    end
  end

  // CHECKS

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(header_event && !mode_change && wait_valid && !job_load_wait))
        else $error("tde_ctrl: header start with the waiting slot full");
      assert (!(corr_done && !trial_run && !(job_valid && job_state == JOB_CORR_RUN)))
        else $error("tde_ctrl: correlation done without a job");
    end
  end

endmodule
