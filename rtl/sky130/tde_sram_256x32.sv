// Single-port 256x32 store on the sky130 1RW+1R macro, read data registered after the falling-edge output.
module tde_sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout;
  logic [31:0] unused_dout;
  logic        read_pending;

  // MACRO
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~ce),
    .web0   (~we),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_dout),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_dout)
  );

  // CAPTURE
  // The macro drives its output only from the falling edge after a read to the next rising edge, so the capture register loads on read returns alone.
  always_ff @(posedge clk) begin
    read_pending <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_dout;
    end
  end

endmodule
