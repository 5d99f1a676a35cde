// A lane's tap ring held in place: the head register and one word a place, each place behind its own clock gate.
//
// It behaves as the shift ring taps[0..WORDS-1] in which each advance moves every tap one place towards the head,
// sends taps[0] out and takes tail_in into taps[WORDS-1]. Here only two registers load in an advance: the head takes
// the place that taps[1] stands in, and that place takes tail_in, which is the new last tap. The places keep their
// taps between their loads, so a tap's register loads once a revolution instead of once an advance.
//
//   taps[0] = head
//   taps[j] = word[(place + j - 1) mod (WORDS - 1)]    for j = 1 .. WORDS - 1
module tde_tap_store #(
  parameter int WORDS = 15
) (
  input  logic        tap_clk,       // gated: the lane's advances
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] tail_in,       // into taps[WORDS - 1] at the advance
  output logic [31:0] head           // taps[0]
);

  localparam int PLACES = WORDS - 1;
  localparam int PLACE_BITS = $clog2(PLACES);

  logic [PLACE_BITS-1:0]   place;      // the place that holds taps[1]
  logic [PLACES-1:0][31:0] word;       // packed, so that no tool takes the places for a memory
  logic [PLACES-1:0]       word_clk;
  logic [31:0]             next_head;

  // The place that holds taps[1] moves on one at each advance. Its start after a reset is free, since the seeding
  // unit loads every tap before a body reads one.
  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      place <= '0;
    end else if (place == PLACE_BITS'(PLACES - 1)) begin
      place <= '0;
    end else begin
      place <= place + PLACE_BITS'(1);
    end
  end

  always_comb begin
    next_head = '0;
    for (int k = 0; k < PLACES; k++) begin
      if (place == PLACE_BITS'(k)) begin
        next_head = word[k];
      end
    end
  end

  always_ff @(posedge tap_clk) begin
    head <= next_head;
  end

  // Each place loads only in the advance that reads it out into the head, and is read only then.
  for (genvar k = 0; k < PLACES; k++) begin : gen_place
    tde_clock_gate u_gate (.clk(tap_clk), .enable(place == PLACE_BITS'(k)), .test_enable(scan_en),
                           .gated_clk(word_clk[k]));

    always_ff @(posedge word_clk[k]) begin
      word[k] <= tail_in;
    end
  end

  // CHECKS

  always_ff @(posedge tap_clk) begin
    if (rst_n) begin
      assert (place < PLACE_BITS'(PLACES))
        else $error("tde_tap_store: place %0d outside the ring", place);
    end
  end

endmodule
