// Top of the DTMB time-domain decision-feedback equalizer.
module tde
  import tde_pkg::*;
#(
  parameter int FB_TAPS = 240
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         sym_in_valid,
  input  logic [11:0]  sym_in_i,
  input  logic [11:0]  sym_in_q,
  output logic         sym_in_ready,
  output logic         eq_out_valid,
  output logic [11:0]  eq_out_i,
  output logic [11:0]  eq_out_q,
  output logic [5:0]   eq_out_dec,
  output logic         eq_out_first,
  input  logic         eq_out_ready,
  input  logic [299:0] ft_in,
  output logic [299:0] ft_out,
  input  logic         ring_sdi,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_sdo,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // RESETS

  logic main_rst_n;
  logic ring_domain_rst_n;

  tde_reset_sync u_rst_main (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (main_rst_n)
  );

  tde_reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // REGISTER RING

  logic [31:0] cfg;
  logic        cfg_load;
  logic        cfg_ready;
  logic [31:0] status;

  tde_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_domain_rst_n),
    .main_rst_n_raw (rst_n),
    .scan_en        (scan_en),
    .ring_sdi       (ring_sdi),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .ring_sdo       (ring_sdo),
    .clk            (clk),
    .rst_n          (main_rst_n),
    .cfg            (cfg),
    .cfg_load       (cfg_load),
    .cfg_ready      (cfg_ready),
    .status         (status)
  );

  // CONTROLLER

  logic [12:0] wp;
  logic [12:0] occupancy;
  logic [12:0] tail;

  logic        corr_start;
  logic [12:0] corr_base;
  logic [1:0]  corr_mode;
  logic [1:0]  corr_constellation;
  logic        corr_acq;
  logic [2:0]  corr_avg_shift;
  logic        est_clear;
  logic        corr_busy;
  logic        corr_done;
  logic [16:0] corr_peak;
  logic [8:0]  corr_peak_lag;
  logic        corr_hit;

  logic        conv_start;
  logic [1:0]  conv_mode;
  logic [1:0]  conv_constellation;
  logic [11:0] conv_threshold;
  logic        conv_busy;
  logic        conv_done;

  logic        seed_start;
  logic [1:0]  seed_mode;
  logic [11:0] seed_threshold;
  logic        seed_busy;
  logic        seed_done;

  logic        body_start;
  logic [12:0] body_base;
  logic [1:0]  eq_constellation;
  logic [3:0]  eq_mu_ff;
  logic [3:0]  eq_mu_fb;
  logic        body_active;
  logic [12:0] body_ptr;
  logic        eq_done;

  tde_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .cfg                (cfg),
    .cfg_load           (cfg_load),
    .status             (status),
    .wp                 (wp),
    .occupancy          (occupancy),
    .tail               (tail),
    .corr_start         (corr_start),
    .corr_base          (corr_base),
    .corr_mode          (corr_mode),
    .corr_constellation (corr_constellation),
    .corr_acq           (corr_acq),
    .corr_avg_shift     (corr_avg_shift),
    .est_clear          (est_clear),
    .corr_busy          (corr_busy),
    .corr_done          (corr_done),
    .corr_peak          (corr_peak),
    .corr_peak_lag      (corr_peak_lag),
    .corr_hit           (corr_hit),
    .conv_start         (conv_start),
    .conv_mode          (conv_mode),
    .conv_constellation (conv_constellation),
    .conv_threshold     (conv_threshold),
    .conv_done          (conv_done),
    .seed_start         (seed_start),
    .seed_mode          (seed_mode),
    .seed_threshold     (seed_threshold),
    .seed_done          (seed_done),
    .body_start         (body_start),
    .body_base          (body_base),
    .eq_constellation   (eq_constellation),
    .eq_mu_ff           (eq_mu_ff),
    .eq_mu_fb           (eq_mu_fb),
    .body_active        (body_active),
    .body_ptr           (body_ptr),
    .eq_done            (eq_done)
  );

  // FRAME BUFFER

  logic        body_rd_req;
  logic [12:0] body_rd_addr;
  logic        body_rd_gnt;
  logic        body_rd_valid;
  logic [23:0] body_rd_data;
  logic        corr_rd_req;
  logic [12:0] corr_rd_addr;
  logic        corr_rd_gnt;
  logic        corr_rd_valid;
  logic [23:0] corr_rd_data;
  logic        buffer_ready;

  // no symbol is taken after a main reset before the configuration arrives
  assign sym_in_ready = buffer_ready && cfg_ready;

  tde_frame_buffer u_fbuf (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .sym_in_valid  (sym_in_valid && cfg_ready),
    .sym_in_i      (sym_in_i),
    .sym_in_q      (sym_in_q),
    .sym_in_ready  (buffer_ready),
    .tail          (tail),
    .wp            (wp),
    .occupancy     (occupancy),
    .body_rd_req   (body_rd_req),
    .body_rd_addr  (body_rd_addr),
    .body_rd_gnt   (body_rd_gnt),
    .body_rd_valid (body_rd_valid),
    .body_rd_data  (body_rd_data),
    .corr_rd_req   (corr_rd_req),
    .corr_rd_addr  (corr_rd_addr),
    .corr_rd_gnt   (corr_rd_gnt),
    .corr_rd_valid (corr_rd_valid),
    .corr_rd_data  (corr_rd_data)
  );

  // CORRELATOR AND ESTIMATE

  logic        est_rd_req;
  logic [8:0]  est_rd_tap;
  logic [31:0] est_rd_data;
  logic [17:0] est_rd_floor;
  logic signed [14:0] est_rd_corr_i;
  logic signed [14:0] est_rd_corr_q;
  logic        conv_est_req;
  logic [8:0]  conv_est_tap;
  logic        seed_est_req;
  logic [8:0]  seed_est_tap;

  // CONV and SEED never run together, so their estimate reads share one port.
  assign est_rd_req = conv_est_req || seed_est_req;
  assign est_rd_tap = conv_est_req ? conv_est_tap : seed_est_tap;

  tde_pn_corr u_corr (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_en       (scan_en),
    .start         (corr_start),
    .base          (corr_base),
    .mode          (corr_mode),
    .constellation (corr_constellation),
    .acq           (corr_acq),
    .avg_shift     (corr_avg_shift),
    .est_clear     (est_clear),
    .busy          (corr_busy),
    .done          (corr_done),
    .peak          (corr_peak),
    .peak_lag      (corr_peak_lag),
    .hit           (corr_hit),
    .fb_rd_req     (corr_rd_req),
    .fb_rd_addr    (corr_rd_addr),
    .fb_rd_gnt     (corr_rd_gnt),
    .fb_rd_valid   (corr_rd_valid),
    .fb_rd_data    (corr_rd_data),
    .est_rd_req    (est_rd_req),
    .est_rd_tap    (est_rd_tap),
    .est_rd_data   (est_rd_data),
    .est_rd_floor  (est_rd_floor),
    .est_rd_corr_i (est_rd_corr_i),
    .est_rd_corr_q (est_rd_corr_q)
  );

  // TAIL CANCELLATION

  logic        sample_valid;
  logic [13:0] sample_i;
  logic [13:0] sample_q;
  logic        sample_ready;

  tde_tail_cancel u_tc (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .scan_en            (scan_en),
    .conv_start         (conv_start),
    .conv_mode          (conv_mode),
    .conv_constellation (conv_constellation),
    .conv_threshold     (conv_threshold),
    .conv_busy          (conv_busy),
    .conv_done          (conv_done),
    .est_rd_req         (conv_est_req),
    .est_rd_tap         (conv_est_tap),
    .est_rd_data        (est_rd_data),
    .est_rd_floor       (est_rd_floor),
    .est_rd_corr_i      (est_rd_corr_i),
    .est_rd_corr_q      (est_rd_corr_q),
    .body_start         (body_start),
    .body_base          (body_base),
    .body_active        (body_active),
    .body_ptr           (body_ptr),
    .fb_rd_req          (body_rd_req),
    .fb_rd_addr         (body_rd_addr),
    .fb_rd_gnt          (body_rd_gnt),
    .fb_rd_valid        (body_rd_valid),
    .fb_rd_data         (body_rd_data),
    .sample_valid       (sample_valid),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .sample_ready       (sample_ready)
  );

  // TAP SEEDING

  logic        ff_load_valid;
  logic [15:0] ff_load_i;
  logic [15:0] ff_load_q;
  logic        fb_load_valid;
  logic [15:0] fb_load_i;
  logic [15:0] fb_load_q;

  tde_tap_seed #(.FB_TAPS(FB_TAPS)) u_seed (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_en       (scan_en),
    .start         (seed_start),
    .mode          (seed_mode),
    .threshold     (seed_threshold),
    .busy          (seed_busy),
    .done          (seed_done),
    .est_rd_req    (seed_est_req),
    .est_rd_tap    (seed_est_tap),
    .est_rd_data   (est_rd_data),
    .est_rd_floor  (est_rd_floor),
    .est_rd_corr_i (est_rd_corr_i),
    .est_rd_corr_q (est_rd_corr_q),
    .ff_load_valid (ff_load_valid),
    .ff_load_i     (ff_load_i),
    .ff_load_q     (ff_load_q),
    .fb_load_valid (fb_load_valid),
    .fb_load_i     (fb_load_i),
    .fb_load_q     (fb_load_q)
  );

  // EQUALIZER

  logic               slot_allow;
  logic               slot_start;
  logic signed [23:0] ff_sum_i;
  logic signed [23:0] ff_sum_q;
  logic signed [14:0] error_i;
  logic signed [14:0] error_q;
  logic               res_valid;
  logic [11:0]        res_i;
  logic [11:0]        res_q;
  logic [5:0]         res_dec;
  logic               res_first;
  logic [1:0]         out_space;

  tde_ff_filter u_ff (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_en       (scan_en),
    .start         (body_start),
    .mu_ff         (eq_mu_ff),
    .ff_load_valid (ff_load_valid),
    .ff_load_i     (ff_load_i),
    .ff_load_q     (ff_load_q),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .sample_ready  (sample_ready),
    .slot_allow    (slot_allow),
    .error_i       (error_i),
    .error_q       (error_q),
    .slot_start    (slot_start),
    .sum_i         (ff_sum_i),
    .sum_q         (ff_sum_q)
  );

  tde_fb_filter #(.FB_TAPS(FB_TAPS)) u_fbf (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_en       (scan_en),
    .start         (body_start),
    .constellation (eq_constellation),
    .mu_fb         (eq_mu_fb),
    .fb_load_valid (fb_load_valid),
    .fb_load_i     (fb_load_i),
    .fb_load_q     (fb_load_q),
    .slot_start    (slot_start),
    .sum_i         (ff_sum_i),
    .sum_q         (ff_sum_q),
    .slot_allow    (slot_allow),
    .error_i       (error_i),
    .error_q       (error_q),
    .done          (eq_done),
    .res_valid     (res_valid),
    .res_i         (res_i),
    .res_q         (res_q),
    .res_dec       (res_dec),
    .res_first     (res_first),
    .out_space     (out_space)
  );

  tde_eq_out u_out (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .res_valid    (res_valid),
    .res_i        (res_i),
    .res_q        (res_q),
    .res_dec      (res_dec),
    .res_first    (res_first),
    .out_space    (out_space),
    .eq_out_valid (eq_out_valid),
    .eq_out_i     (eq_out_i),
    .eq_out_q     (eq_out_q),
    .eq_out_dec   (eq_out_dec),
    .eq_out_first (eq_out_first),
    .eq_out_ready (eq_out_ready)
  );

  // FEEDTHROUGH

  tde_feedthrough u_ft (
    .clk    (clk),
    .ft_in  (ft_in),
    .ft_out (ft_out)
  );

endmodule
