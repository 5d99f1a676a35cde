// Constants and header-mode tables shared by the equalizer units.
package tde_pkg;

  // FRAME
  localparam int NB        = 3780;   // body symbols
  localparam int FB_DEPTH  = 5120;   // frame-buffer symbols
  localparam int LEVEL_D   = 64;     // body level unit
  localparam int PN_AMP    = 256;    // chip amplitude on I and Q
  localparam int LAG_P     = 10;     // lag of the main path
  localparam int CURSOR_C  = 10;     // FFF cursor tap
  localparam int SYNC_MIN  = 2048;   // least peak of a tracked header
  localparam int ACQ_MIN   = 3072;   // least peak that acquisition accepts
  localparam int HEAD_LEN  = 20;     // replica head, LAG_P + CURSOR_C
  localparam int READY_MAX = 5116;   // occupancy that stops the input

  // HEADER MODES
  localparam logic [1:0] MODE_PN420 = 2'd0;
  localparam logic [1:0] MODE_PN595 = 2'd1;
  localparam logic [1:0] MODE_PN945 = 2'd2;

  // CONSTELLATIONS
  localparam logic [1:0] QAM4  = 2'd0;
  localparam logic [1:0] QAM16 = 2'd1;
  localparam logic [1:0] QAM32 = 2'd2;
  localparam logic [1:0] QAM64 = 2'd3;

  // CONFIGURATION WORD
  localparam logic [31:0] CFG_DEFAULT = 32'h0301_CF2E;

  function automatic logic [9:0] header_len(input logic [1:0] mode);
    case (mode)
      MODE_PN420: header_len = 10'd420;
      MODE_PN595: header_len = 10'd595;
      default:    header_len = 10'd945;
    endcase
  endfunction

  function automatic logic [9:0] corr_len(input logic [1:0] mode);
    corr_len = (mode == MODE_PN420) ? 10'd255 : 10'd511;
  endfunction

  function automatic logic [9:0] ref_offset(input logic [1:0] mode);
    case (mode)
      MODE_PN420: ref_offset = 10'd82;
      MODE_PN595: ref_offset = 10'd0;
      default:    ref_offset = 10'd217;
    endcase
  endfunction

  // lags at or above the window are zero
  function automatic logic [9:0] window_len(input logic [1:0] mode);
    case (mode)
      MODE_PN420: window_len = 10'd255;
      MODE_PN595: window_len = 10'd512;
      default:    window_len = 10'd511;
    endcase
  endfunction

  // lags above this compare with four times est_threshold; PN595 has none below
  function automatic logic clean_lag(input logic [1:0] mode, input logic [8:0] lag);
    case (mode)
      MODE_PN420: clean_lag = (lag <= 9'd93);
      MODE_PN595: clean_lag = 1'b0;
      default:    clean_lag = (lag <= 9'd227);
    endcase
  endfunction

  function automatic logic [12:0] frame_len(input logic [1:0] mode);
    frame_len = 13'(header_len(mode)) + 13'(NB);
  endfunction

  function automatic logic [2:0] corr_shift(input logic [1:0] mode);
    corr_shift = (mode == MODE_PN420) ? 3'd5 : 3'd6;
  endfunction

  // FRAME-BUFFER ADDRESSES
  function automatic logic [12:0] fb_add(input logic [12:0] a, input logic [12:0] b);
    logic [13:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    fb_add = (sum >= 14'(FB_DEPTH)) ? 13'(sum - 14'(FB_DEPTH)) : sum[12:0];
  endfunction

  function automatic logic [12:0] fb_sub(input logic [12:0] a, input logic [12:0] b);
    fb_sub = (a >= b) ? (a - b) : 13'(14'(a) + 14'(FB_DEPTH) - 14'(b));
  endfunction

endpackage
