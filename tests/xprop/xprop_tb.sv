module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STREAM_MAX   = 16384;
  localparam int FIRST_OUTPUT = 60_000;    // cycles allowed from reset release to the first output
  localparam int BODY_CYCLES  = 4_000;     // cycles of output traffic before the resets
  localparam int AFTER_RESET  = 3_000;     // cycles of traffic after each reset

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #3.846 clk = ~clk;

  initial begin
    #11.3;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // DEVICE UNDER TEST
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         sym_in_valid = 1'b0;
  logic [11:0]  sym_in_i = '0;
  logic [11:0]  sym_in_q = '0;
  logic         sym_in_ready;
  logic         eq_out_valid;
  logic [11:0]  eq_out_i;
  logic [11:0]  eq_out_q;
  logic [5:0]   eq_out_dec;
  logic         eq_out_first;
  logic         eq_out_ready = 1'b0;
  logic [299:0] ft_out;
  logic         ring_sdi = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_sdo;
  logic [11:0]  scan_out;

  tde dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .sym_in_valid (sym_in_valid),
    .sym_in_i     (sym_in_i),
    .sym_in_q     (sym_in_q),
    .sym_in_ready (sym_in_ready),
    .eq_out_valid (eq_out_valid),
    .eq_out_i     (eq_out_i),
    .eq_out_q     (eq_out_q),
    .eq_out_dec   (eq_out_dec),
    .eq_out_first (eq_out_first),
    .eq_out_ready (eq_out_ready),
    .ft_in        (300'd0),
    .ft_out       (ft_out),
    .ring_sdi     (ring_sdi),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_sdo     (ring_sdo),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (12'd0),
    .scan_out     (scan_out)
  );

  // CASE
  logic [23:0] stimulus [STREAM_MAX];
  logic [31:0] params [5];
  int          stream_length;
  logic [31:0] case_config;

  // RANDOM READY
  int unsigned ready_state = 32'h6A09_E667;

  function automatic bit draw_ready();
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    return ready_state[31:30] != 2'b00;
  endfunction

  // SYMBOL SOURCE AND SINK
  // Both sides change on the clock edge through nonblocking assignments, as a register outside the block would.
  bit      source_on = 1'b0;
  int      position = 0;
  longint  cycle = 0;
  longint  accepted = 0;
  longint  outputs = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    eq_out_ready <= draw_ready();
    if (eq_out_valid === 1'b1 && eq_out_ready === 1'b1) outputs <= outputs + 1;
    if (sym_in_valid && sym_in_ready === 1'b1) begin
      accepted <= accepted + 1;
      position = position + 1;
    end
    if (source_on && position < stream_length) begin
      sym_in_valid <= 1'b1;
      {sym_in_q, sym_in_i} <= stimulus[position];
    end else begin
      sym_in_valid <= 1'b0;
    end
  end

  // UNKNOWN VALUES
  bit      checking = 1'b0;
  longint  control_unknown = 0;
  longint  data_unknown = 0;
  longint  checked_cycles = 0;
  longint  valid_cycles = 0;

  task automatic report_unknown(string what);
    if (control_unknown + data_unknown <= 20) $display("%t XPROP unknown %s", $realtime, what);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({sym_in_ready, eq_out_valid, eq_out_first, ring_sdo, scan_out})) begin
        control_unknown++;
        report_unknown($sformatf("control: sym_in_ready %b eq_out_valid %b eq_out_first %b ring_sdo %b scan_out %b",
                                 sym_in_ready, eq_out_valid, eq_out_first, ring_sdo, scan_out));
      end
      if (eq_out_valid === 1'b1) begin
        valid_cycles++;
        if ($isunknown({eq_out_i, eq_out_q, eq_out_dec})) begin
          data_unknown++;
          report_unknown($sformatf("data while valid: i %h q %h dec %h", eq_out_i, eq_out_q, eq_out_dec));
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking && $isunknown(ring_sdo)) begin
      control_unknown++;
      report_unknown("ring_sdo at the ring clock");
    end
  end

  // REGISTER RING
  task automatic ring_step(bit shift, bit update, bit data);
    ring_shift = shift;
    ring_update = update;
    ring_sdi = data;
    @(negedge ring_clk);
  endtask

  task automatic ring_write(logic [31:0] value);
    logic [95:0] word;
    word = {64'd0, value};
    @(negedge ring_clk);
    for (int bit_index = 0; bit_index < 96; bit_index++) ring_step(1'b1, 1'b0, word[bit_index]);
    ring_step(1'b0, 1'b1, 1'b0);
    ring_step(1'b0, 1'b0, 1'b0);
  endtask

  // A read shifts the whole ring out, so ring_sdo is checked on every bit of the readback and status.
  task automatic ring_read();
    ring_step(1'b0, 1'b1, 1'b0);
    ring_write(case_config);
  endtask

  // WAITS
  task automatic run_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_outputs(longint count, int limit);
    int waited;
    waited = 0;
    while (outputs < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (outputs < count) $fatal(1, "XPROP only %0d outputs after %0d cycles", outputs, limit);
  endtask

  // SEQUENCE
  initial begin
    string case_path;
    if (!$value$plusargs("case=%s", case_path)) case_path = "tests/cases/pn420_qam16";
    $readmemh({case_path, "/params.hex"}, params);
    stream_length = params[2];
    case_config = params[4];
    if (stream_length <= 0 || stream_length > STREAM_MAX) $fatal(1, "XPROP cannot read %s", case_path);
    $readmemh({case_path, "/stimulus.hex"}, stimulus, 0, stream_length - 1);
    $display("XPROP case %s: %0d symbols, configuration %h", case_path, stream_length, case_config);

    // The resets are asserted after time 0 so that the asynchronous resets see an edge.
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1.0;
    checking = 1'b1;

    // POWER-UP
    #200.0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_write(case_config);
    @(negedge clk);
    rst_n = 1'b1;
    source_on = 1'b1;
    wait_outputs(1, FIRST_OUTPUT);
    $display("%t XPROP first output after %0d cycles, %0d symbols taken", $realtime, cycle, accepted);
    run_cycles(BODY_CYCLES);
    $display("%t XPROP %0d outputs before the resets", $realtime, outputs);

    // MAIN RESET IN TRAFFIC
    @(negedge clk);
    rst_n = 1'b0;
    source_on = 1'b0;
    position = 0;
    run_cycles(20);
    @(negedge clk);
    rst_n = 1'b1;
    source_on = 1'b1;
    run_cycles(AFTER_RESET);

    // RING RESET IN TRAFFIC
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_read();
    run_cycles(AFTER_RESET);

    $display("XPROP %0d cycles checked, %0d with eq_out_valid, %0d symbols taken, %0d outputs",
             checked_cycles, valid_cycles, accepted, outputs);
    $display("XPROP %0d cycles with an unknown control output, %0d with unknown data while valid",
             control_unknown, data_unknown);
    if (control_unknown + data_unknown > 0) $fatal(1, "XPROP FAIL");
    $display("XPROP PASS");
    $finish;
  end

endmodule
