// Single-port 512x64 store built from two sky130 1RW+1R macros, read data registered after the falling-edge output.
module tde_sram_512x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [31:0] dout_low;
  logic [31:0] dout_high;
  logic [31:0] unused_low;
  logic [31:0] unused_high;
  logic        read_pending;

  // MACROS
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_low (
    .clk0   (clk),
    .csb0   (~ce),
    .web0   (~we),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata[31:0]),
    .dout0  (dout_low),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_low)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_high (
    .clk0   (clk),
    .csb0   (~ce),
    .web0   (~we),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata[63:32]),
    .dout0  (dout_high),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_high)
  );

  // CAPTURE
  // These macros drive their output only from the falling edge after a read to the next rising edge, so the capture register loads on read returns alone.
  always_ff @(posedge clk) begin
    read_pending <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= {dout_high, dout_low};
    end
  end

endmodule
