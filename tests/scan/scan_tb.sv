module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 12;
  localparam int WINDOW = 512;             // shift cycles compared beyond the longest delay searched

  // ONE TESTER CLOCK
  logic test_clock = 1'b0;

  always #25.0 test_clock = ~test_clock;

  // DEVICE UNDER TEST
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              sym_in_ready;
  logic              eq_out_valid;
  logic [11:0]       eq_out_i;
  logic [11:0]       eq_out_q;
  logic [5:0]        eq_out_dec;
  logic              eq_out_first;
  logic [299:0]      ft_out;
  logic              ring_sdo;

  tde dut (
    .clk          (test_clock),
    .rst_n        (1'b1),
    .ring_clk     (test_clock),
    .ring_rst_n   (1'b1),
    .sym_in_valid (1'b0),
    .sym_in_i     (12'd0),
    .sym_in_q     (12'd0),
    .sym_in_ready (sym_in_ready),
    .eq_out_valid (eq_out_valid),
    .eq_out_i     (eq_out_i),
    .eq_out_q     (eq_out_q),
    .eq_out_dec   (eq_out_dec),
    .eq_out_first (eq_out_first),
    .eq_out_ready (1'b0),
    .ft_in        (300'd0),
    .ft_out       (ft_out),
    .ring_sdi     (1'b0),
    .ring_shift   (1'b0),
    .ring_update  (1'b0),
    .ring_sdo     (ring_sdo),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // PATTERN
  int unsigned pattern_state = 32'h1357_9BDF;

  function automatic bit next_bit();
    pattern_state = pattern_state ^ (pattern_state << 13);
    pattern_state = pattern_state ^ (pattern_state >> 17);
    pattern_state = pattern_state ^ (pattern_state << 5);
    return pattern_state[31];
  endfunction

  // SHIFT
  // scan_in changes and scan_out is sampled on the falling edge, so a bit sent at sample n leaves a chain of L flops at sample n + L.
  int max_length;
  int cycles;
  int failures;
  logic sent [CHAINS][];
  logic seen [CHAINS][];

  initial begin
    if (!$value$plusargs("max_length=%d", max_length)) max_length = 4096;
    cycles = max_length + WINDOW;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end
    $display("SCAN shifting %0d cycles of 50 ns through %0d chains", cycles, CHAINS);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge test_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = next_bit();
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // LENGTHS
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = 0;
      for (int delay = 1; delay <= max_length && length == 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = seen[chain][cycle] === sent[chain][cycle - delay];
        end
        if (match) length = delay;
      end
      if (length == 0) begin
        $display("SCAN chain %0d carries no pattern within %0d cycles", chain, max_length);
        failures++;
      end else begin
        $display("SCAN chain %0d length %0d", chain, length);
      end
    end
    if (failures > 0) $fatal(1, "SCAN %0d of %0d chains failed", failures, CHAINS);
    $finish;
  end

endmodule
