// Register ring on ring_clk and the handshakes that carry its words to and from clk.
module tde_ring
  import tde_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        main_rst_n_raw,
  input  logic        scan_en,
  input  logic        ring_sdi,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_sdo,
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] cfg,
  output logic        cfg_load,
  output logic        cfg_ready,
  input  logic [31:0] status
);

  // RING DOMAIN

  logic [95:0] ring_word;
  logic [31:0] shadow;
  logic [31:0] held;
  logic        pending;
  logic        request;
  logic        ack_synced;
  logic        ack_before;
  logic        reload_synced;
  logic        main_running;
  logic        send;
  logic        snap_request_synced;
  logic        snap_ack;
  logic [31:0] readback_copy;
  logic [31:0] status_copy;
  logic        update_alone;
  logic        shifted;               // a shift accepted since the ring reset
  logic        update_send;
  logic        shadow_clk;

  // main side state, read across the crossing
  logic        ack;
  logic        reload;
  logic        snap_request;
  logic [31:0] snap_config;
  logic [31:0] snap_status;

  // An update before the first shift after a ring reset sends nothing, because sr holds no written word yet.
  assign update_alone = ring_update && !ring_shift;
  assign update_send  = update_alone && shifted;

  // shift and update
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_word <= '0;
      ring_sdo  <= 1'b0;
      shifted   <= 1'b0;
    end else if (ring_shift) begin
      ring_word <= {ring_sdi, ring_word[95:1]};
      ring_sdo  <= ring_word[0];
      shifted   <= 1'b1;
    end else if (ring_update) begin
      ring_word[63:32] <= readback_copy;
      ring_word[95:64] <= status_copy;
    end
  end

  // shadow register
  tde_clock_gate u_shadow_gate (
    .clk         (ring_clk),
    .enable      (update_send),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= ring_word[31:0];
  end

  // CONFIGURATION TO MAIN

  tde_sync #(.WIDTH(1)) u_sync_ack (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_synced)
  );

  tde_sync #(.WIDTH(1)) u_sync_reload (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (reload),
    .q     (reload_synced)
  );

  // The main reset is brought into this domain on its own so that a ring
  // reset alone never looks like both resets.
  tde_sync #(.WIDTH(1)) u_sync_main_reset (
    .clk   (ring_clk),
    .rst_n (main_rst_n_raw),
    .d     (1'b1),
    .q     (main_running)
  );

  // A reload is only answered once the acknowledge has been steady for a
  // cycle, because the acknowledge and the falling reload cross through
  // separate synchronizers and may land one cycle apart.
  assign send = (request == ack_synced) && (ack_synced == ack_before) && (pending || reload_synced);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending    <= 1'b0;
      request    <= 1'b0;
      ack_before <= 1'b0;
    end else begin
      ack_before <= ack_synced;
      if (update_send) begin
        pending <= 1'b1;
      end else if (send) begin
        pending <= 1'b0;
      end
      if (send) begin
        request <= !request;
      end
    end
  end

  // held word, kept through a ring reset alone
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (!main_running) begin
        held <= CFG_DEFAULT;
      end
    end else if (send && pending) begin
      held <= shadow;
    end
  end

  // SNAPSHOT FROM MAIN

  tde_sync #(.WIDTH(1)) u_sync_snap_request (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snap_request),
    .q     (snap_request_synced)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snap_ack      <= 1'b0;
      readback_copy <= '0;
      status_copy   <= '0;
    end else if (snap_request_synced != snap_ack) begin
      snap_ack      <= !snap_ack;
      readback_copy <= snap_config;
      status_copy   <= snap_status;
    end
  end

  // MAIN DOMAIN

  logic       request_synced;
  logic       snap_ack_synced;
  logic [1:0] wake;

  tde_sync #(.WIDTH(1)) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  tde_sync #(.WIDTH(1)) u_sync_snap_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_ack),
    .q     (snap_ack_synced)
  );

  // The acknowledge is taken over from the request two cycles after reset,
  // once the synchronizer holds a real value. A mismatch left by the reset
  // would otherwise load the held word while it may be changing.
  assign cfg_load = (wake == 2'd3) && (request_synced != ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake   <= 2'd0;
      ack    <= 1'b0;
      reload <= 1'b1;
      cfg    <= CFG_DEFAULT;
    end else begin
      if (wake != 2'd3) begin
        wake <= wake + 2'd1;
      end
      if (wake == 2'd2) begin
        ack <= request_synced;
      end else if (cfg_load) begin
        ack    <= !ack;
        reload <= 1'b0;
        cfg    <= held;
      end
    end
  end

  // The input stays closed after a main reset until the held word has
  // arrived, so acquisition starts in the configured mode.
  assign cfg_ready = !reload;

  // status and readback snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_request <= 1'b0;
      snap_config  <= '0;
      snap_status  <= '0;
    end else if (wake == 2'd3 && snap_ack_synced == snap_request) begin
      snap_request <= !snap_request;
      snap_config  <= cfg;
      snap_status  <= status;
    end
  end

endmodule
