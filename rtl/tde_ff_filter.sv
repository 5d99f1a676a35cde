// Feedforward filter of the equalizer, with the slot sequencer and the sample line.
module tde_ff_filter
  import tde_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [3:0]         mu_ff,

  // TAP LOAD
  input  logic               ff_load_valid,
  input  logic [15:0]        ff_load_i,
  input  logic [15:0]        ff_load_q,

  // SAMPLES
  input  logic               sample_valid,
  input  logic [13:0]        sample_i,
  input  logic [13:0]        sample_q,
  output logic               sample_ready,

  // FEEDBACK FILTER
  input  logic               slot_allow,      // a result slot may start
  input  logic signed [14:0] error_i,         // e[n-1] during slot n
  input  logic signed [14:0] error_q,
  output logic               slot_start,      // a result slot starts at the next edge
  output logic signed [23:0] sum_i,           // Z >>> 12, from cycle 18 of the slot
  output logic signed [23:0] sum_q
);

  localparam int SAMPLES = NB + CURSOR_C;

  // SAMPLE BUFFER
  logic [11:0] accepted;
  logic        buffer_valid;
  logic [27:0] buffer;
  logic        accept;
  logic        go;
  logic        buffer_clk;

  assign sample_ready = (accepted != 12'(SAMPLES)) && !buffer_valid;
  assign accept = sample_valid && sample_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 12'(SAMPLES);
      buffer_valid <= 1'b0;
    end else if (start) begin
      accepted <= '0;
      buffer_valid <= 1'b0;
    end else if (accept) begin
      accepted <= accepted + 12'd1;
      buffer_valid <= 1'b1;
    end else if (go) begin
      buffer_valid <= 1'b0;
    end
  end

  tde_clock_gate u_buffer_gate (.clk(clk), .enable(accept), .test_enable(scan_en), .gated_clk(buffer_clk));

  always_ff @(posedge buffer_clk) begin
    buffer <= {sample_q, sample_i};
  end

  // SLOT SEQUENCER
  logic       active;
  logic [3:0] phase;
  logic [3:0] fill_count;
  logic       filling;
  logic       last_product;
  logic       sum_ready;
  logic       finished;

  assign filling = (fill_count != 4'(CURSOR_C));
  assign go = buffer_valid && (!active || phase == 4'd15) && (filling || slot_allow);
  assign slot_start = go && !filling;
  assign finished = last_product && !active && !buffer_valid && (accepted == 12'(SAMPLES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= '0;
      fill_count <= '0;
      last_product <= 1'b0;
      sum_ready <= 1'b0;
    end else begin
      if (start) begin
        fill_count <= '0;
      end else if (go && filling) begin
        fill_count <= fill_count + 4'd1;
      end

      if (go) begin
        active <= 1'b1;
        phase <= '0;
      end else if (active) begin
        phase <= phase + 4'd1;
        active <= (phase != 4'd15);
      end

      last_product <= active && (phase == 4'd15);
      sum_ready <= last_product;
    end
  end

  // UPDATE ERROR
  // The error is zero outside a body, so that tap loads pass the update
  // stages unchanged. Each lane has its own copy to halve the load on the
  // multiplier inputs.
  logic               error_clk;
  logic signed [14:0] step_error_i [2];
  logic signed [14:0] step_error_q [2];
  logic [3:0]         step_shift;

  tde_clock_gate u_error_gate (.clk(clk), .enable(start || go || finished), .test_enable(scan_en), .gated_clk(error_clk));

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_error_i <= '{2{'0}};
      step_error_q <= '{2{'0}};
    end else if (go && mu_ff != 4'd0) begin
      step_error_i <= '{2{error_i}};
      step_error_q <= '{2{error_q}};
    end else begin
      step_error_i <= '{2{'0}};
      step_error_q <= '{2{'0}};
    end
  end

  always_ff @(posedge clk) begin
    step_shift <= mu_ff - 4'd1;
  end

  // LANE CLOCKS
  logic tap_clk;
  logic line_clk;
  logic sum_clk;
  logic accumulate;
  logic peek_select;

  assign accumulate = (active && (phase != 4'd0)) || last_product;
  assign peek_select = active && (phase == 4'd14);

  tde_clock_gate u_tap_gate (.clk(clk), .enable(active || ff_load_valid), .test_enable(scan_en), .gated_clk(tap_clk));
  tde_clock_gate u_line_gate (.clk(clk), .enable((active && phase != 4'd15) || go || start), .test_enable(scan_en),
                              .gated_clk(line_clk));
  tde_clock_gate u_sum_gate (.clk(clk), .enable(accumulate), .test_enable(scan_en), .gated_clk(sum_clk));

  // LANES
  logic [31:0]        chain [3];
  logic [28:0]        shift [3];
  logic [28:0]        spare [2];
  logic [28:0]        peek [3];
  logic [28:0]        tail;
  logic signed [34:0] lane_i [2];
  logic signed [34:0] lane_q [2];

  assign chain[2] = {ff_load_q, ff_load_i};
  assign shift[0] = {1'b1, buffer};
  assign peek[2] = tail;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    tde_ff_lane u_lane (
      .clk(clk),
      .tap_clk(tap_clk),
      .line_clk(line_clk),
      .sum_clk(sum_clk),
      .rst_n(rst_n),
      .tap_load(ff_load_valid),
      .chain_in(chain[lane + 1]),
      .chain_out(chain[lane]),
      .shift(step_shift),
      .error_i(step_error_i[lane]),
      .error_q(step_error_q[lane]),
      .line_clear(start),
      .line_insert(go),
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

  // LINE TAIL
  // Sample 33 is kept only for the update of tap 31.
  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (go) begin
      tail <= spare[1];
    end
  end

  // FILTER SUM
  logic               total_clk;
  logic signed [35:0] total_i;
  logic signed [35:0] total_q;

  assign total_i = $signed({lane_i[0][34], lane_i[0]}) + $signed({lane_i[1][34], lane_i[1]});
  assign total_q = $signed({lane_q[0][34], lane_q[0]}) + $signed({lane_q[1][34], lane_q[1]});

  tde_clock_gate u_total_gate (.clk(clk), .enable(sum_ready), .test_enable(scan_en), .gated_clk(total_clk));

  always_ff @(posedge total_clk) begin
    sum_i <= total_i[35:12];
    sum_q <= total_q[35:12];
  end

endmodule
