// Reads a body from the frame buffer, removes the header replica and queues the samples.
module tde_body_reader
  import tde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        body_start,
  input  logic [12:0] body_base,
  output logic        body_active,
  output logic [12:0] body_ptr,

  output logic        fb_rd_req,
  output logic [12:0] fb_rd_addr,
  input  logic        fb_rd_gnt,
  input  logic        fb_rd_valid,
  input  logic [23:0] fb_rd_data,

  output logic        rep_rd,          // active replica bank, word two cycles later
  output logic [8:0]  rep_rd_row,
  input  logic [63:0] rep_rd_word,

  output logic        sample_valid,
  output logic [13:0] sample_i,
  output logic [13:0] sample_q,
  input  logic        sample_ready
);

  localparam int SAMPLES    = NB + CURSOR_C;
  localparam int HEAD_FIRST = NB - LAG_P;
  localparam int DEPTH      = 4;

  // READ SEQUENCE
  logic [11:0] index;          // body index m of the next read
  logic [2:0]  outstanding;    // granted reads not yet taken by the filter
  logic        pop;
  logic        tail_index;
  logic        head_index;
  logic [3:0]  head_pair;      // replica word past the tail
  logic [8:0]  replica_row;

  assign pop        = sample_valid & sample_ready;
  assign fb_rd_req  = body_active & (outstanding != 3'(DEPTH));
  assign fb_rd_addr = body_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      body_active <= 1'b0;
      body_ptr    <= '0;
      index       <= '0;
      outstanding <= '0;
    end else begin
      if (body_start) begin
        body_active <= 1'b1;
        body_ptr    <= body_base;
        index       <= '0;
      end else if (fb_rd_gnt) begin
        body_active <= index != 12'(SAMPLES - 1);
        body_ptr    <= fb_add(body_ptr, 13'd1);
        index       <= index + 12'd1;
      end
      outstanding <= outstanding + 3'(fb_rd_gnt) - 3'(pop);
    end
  end

  // REPLICA ADDRESS
  assign tail_index  = index < 12'd512;
  assign head_index  = index >= 12'(HEAD_FIRST);
  assign head_pair   = 4'((index - 12'(HEAD_FIRST)) >> 1);
  assign replica_row = tail_index ? {1'b0, index[8:1]} : 9'd256 + 9'(head_pair);

  // RETURN PIPELINE
  logic       subtract [3];
  logic [2:0] odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rep_rd <= 1'b0;
    else
      rep_rd <= fb_rd_gnt & (tail_index | head_index);
  end

  always_ff @(posedge clk) begin
    rep_rd_row  <= replica_row;
    subtract[0] <= tail_index | head_index;
    subtract[1] <= subtract[0];
    subtract[2] <= subtract[1];
    odd         <= {odd[1:0], index[0]};
  end

  // CANCELLATION
  logic [31:0] replica;
  logic [13:0] corrected_i;
  logic [13:0] corrected_q;

  function automatic logic [13:0] cancel(input logic [11:0] symbol, input logic [15:0] echo,
                                         input logic enable);
    logic signed [16:0] difference;
    difference = 17'($signed(symbol)) - 17'($signed(echo));
    if (!enable)
      cancel = 14'($signed(symbol));
    else if (difference > 8191)
      cancel = 14'h1fff;
    else if (difference < -8192)
      cancel = 14'h2000;
    else
      cancel = difference[13:0];
  endfunction

  assign replica     = odd[2] ? rep_rd_word[63:32] : rep_rd_word[31:0];
  assign corrected_i = cancel(fb_rd_data[11:0], replica[15:0], subtract[2]);
  assign corrected_q = cancel(fb_rd_data[23:12], replica[31:16], subtract[2]);

  // SAMPLE QUEUE
  logic [27:0] queue [DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      if (fb_rd_valid)
        queue_write <= queue_write + 3'd1;
      if (pop)
        queue_read <= queue_read + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fb_rd_valid)
      queue[queue_write[1:0]] <= {corrected_q, corrected_i};
  end

  assign sample_valid = queue_write != queue_read;
  assign {sample_q, sample_i} = queue[queue_read[1:0]];

endmodule
