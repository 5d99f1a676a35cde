// Circular symbol store of five single-port banks shared by the input, the body reader and the correlator.
module tde_frame_buffer
  import tde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sym_in_valid,
  input  logic [11:0] sym_in_i,
  input  logic [11:0] sym_in_q,
  output logic        sym_in_ready,

  input  logic [12:0] tail,
  output logic [12:0] wp,
  output logic [12:0] occupancy,

  input  logic        body_rd_req,
  input  logic [12:0] body_rd_addr,
  output logic        body_rd_gnt,
  output logic        body_rd_valid,
  output logic [23:0] body_rd_data,

  input  logic        corr_rd_req,
  input  logic [12:0] corr_rd_addr,
  output logic        corr_rd_gnt,
  output logic        corr_rd_valid,
  output logic [23:0] corr_rd_data
);

  localparam int BANKS = 5;

  // INPUT PAIRING
  logic [23:0] even_symbol;
  logic [23:0] odd_symbol;
  logic        have_even;
  logic        write_pending;
  logic        accept;
  logic [12:0] wp_next;
  logic [13:0] fill_point_hold;  // fill point if no symbol is accepted
  logic [13:0] fill_point_take;  // and if one is

  assign accept = sym_in_valid & sym_in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_even     <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= accept & have_even;
      if (accept)
        have_even <= ~have_even;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & ~have_even)
      even_symbol <= {sym_in_q, sym_in_i};
    if (accept & have_even)
      odd_symbol <= {sym_in_q, sym_in_i};
  end

  // WRITE POINTER AND READY
  logic [13:0] fill_point;       // wp plus the unwritten symbols, not wrapped
  logic [13:0] fill_point_next;
  logic [13:0] fill_ahead;
  logic [12:0] occupancy_now;

  assign wp_next = write_pending ? fb_add(wp, 13'd2) : wp;

  // Both sums come from registers, and the input's valid bit, which arrives late in the cycle, only picks one.
  assign fill_point_hold = {1'b0, wp_next} + {13'd0, have_even};
  assign fill_point_take = {1'b0, wp_next} + (have_even ? 14'd2 : 14'd1);
  assign fill_point_next = accept ? fill_point_take : fill_point_hold;

  // The fill point can pass tail only by a wrap, because the occupancy stays
  // below 5118, so one subtraction and a fix of the top bits give the count.
  assign fill_ahead    = fill_point - {1'b0, tail};
  assign occupancy_now = fill_ahead[13] ? 13'(fill_ahead + 14'(FB_DEPTH)) : fill_ahead[12:0];

  // Ready counts the next occupancy against this cycle's tail, which can only
  // be older than the next one, so it may fall one cycle early but never late.
  // The occupancy output only feeds the status maximum and leaves from a
  // register one cycle late, to keep the tail round trip out of the controller.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wp           <= '0;
      fill_point   <= '0;
      occupancy    <= '0;
      sym_in_ready <= 1'b0;
    end else begin
      wp           <= wp_next;
      fill_point   <= fill_point_next;
      occupancy    <= occupancy_now;
      sym_in_ready <= accept ? occupancy_now < 13'(READY_MAX - 1) : occupancy_now < 13'(READY_MAX);
    end
  end

  // READABLE SYMBOLS
  logic wrapped;
  logic body_stored;
  logic corr_stored;

  assign wrapped = wp < tail;

  function automatic logic stored(input logic [12:0] addr, input logic [12:0] first,
                                  input logic [12:0] next, input logic wrap);
    stored = wrap ? (addr >= first) | (addr < next) : (addr >= first) & (addr < next);
  endfunction

  assign body_stored = stored(body_rd_addr, tail, wp, wrapped);
  assign corr_stored = stored(corr_rd_addr, tail, wp, wrapped);

  // ARBITRATION
  logic [2:0] write_bank;
  logic [2:0] body_bank;
  logic [2:0] corr_bank;

  assign write_bank = wp[12:10];
  assign body_bank  = body_rd_addr[12:10];
  assign corr_bank  = corr_rd_addr[12:10];

  assign body_rd_gnt = body_rd_req & body_stored & ~(write_pending & (write_bank == body_bank));
  assign corr_rd_gnt = corr_rd_req & corr_stored & ~(write_pending & (write_bank == corr_bank))
                     & ~(body_rd_gnt & (body_bank == corr_bank));

  // BANK PORTS
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [8:0]       bank_addr  [BANKS];
  logic [63:0]      bank_rdata [BANKS];
  logic [63:0]      write_word;

  assign write_word = {16'h0000, odd_symbol, even_symbol};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_we[b] = write_pending & (write_bank == 3'(b));
      bank_ce[b] = bank_we[b] | (body_rd_gnt & (body_bank == 3'(b)))
                 | (corr_rd_gnt & (corr_bank == 3'(b)));
      if (bank_we[b])
        bank_addr[b] = wp[9:1];
      else if (body_rd_gnt & (body_bank == 3'(b)))
        bank_addr[b] = body_rd_addr[9:1];
      else
        bank_addr[b] = corr_rd_addr[9:1];
    end
  end

  tde_sram_512x64 u_fb_bank0 (.clk(clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]),
                              .wdata(write_word), .rdata(bank_rdata[0]));
  tde_sram_512x64 u_fb_bank1 (.clk(clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]),
                              .wdata(write_word), .rdata(bank_rdata[1]));
  tde_sram_512x64 u_fb_bank2 (.clk(clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[2]),
                              .wdata(write_word), .rdata(bank_rdata[2]));
  tde_sram_512x64 u_fb_bank3 (.clk(clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]),
                              .wdata(write_word), .rdata(bank_rdata[3]));
  tde_sram_512x64 u_fb_bank4 (.clk(clk), .ce(bank_ce[4]), .we(bank_we[4]), .addr(bank_addr[4]),
                              .wdata(write_word), .rdata(bank_rdata[4]));

  // READ RETURN
  logic [1:0]  body_flight_valid;
  logic [1:0]  corr_flight_valid;
  logic [3:0]  body_flight_select [2];   // {bank, odd}
  logic [3:0]  corr_flight_select [2];
  logic [47:0] body_word;
  logic [47:0] corr_word;
  logic [23:0] body_symbol;
  logic [23:0] corr_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      body_flight_valid <= '0;
      corr_flight_valid <= '0;
      body_rd_valid     <= 1'b0;
      corr_rd_valid     <= 1'b0;
    end else begin
      body_flight_valid <= {body_flight_valid[0], body_rd_gnt};
      corr_flight_valid <= {corr_flight_valid[0], corr_rd_gnt};
      body_rd_valid     <= body_flight_valid[1];
      corr_rd_valid     <= corr_flight_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    body_flight_select[0] <= {body_bank, body_rd_addr[0]};
    body_flight_select[1] <= body_flight_select[0];
    corr_flight_select[0] <= {corr_bank, corr_rd_addr[0]};
    corr_flight_select[1] <= corr_flight_select[0];
    body_rd_data          <= body_symbol;
    corr_rd_data          <= corr_symbol;
  end

  // bank multiplexers
  always_comb begin
    body_word = '0;
    corr_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (body_flight_select[1][3:1] == 3'(b))
        body_word = bank_rdata[b][47:0];
      if (corr_flight_select[1][3:1] == 3'(b))
        corr_word = bank_rdata[b][47:0];
    end
  end

  assign body_symbol = body_flight_select[1][0] ? body_word[47:24] : body_word[23:0];
  assign corr_symbol = corr_flight_select[1][0] ? corr_word[47:24] : corr_word[23:0];

endmodule
