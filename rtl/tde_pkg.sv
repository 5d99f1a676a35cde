// Constants and header-mode tables shared by the equalizer units.
package tde_pkg;

  // FRAME
  localparam int NB        = 3780;   // body symbols
  localparam int FB_DEPTH  = 5120;   // frame-buffer symbols
  localparam int LEVEL_D   = 64;     // body level unit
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

  // FLOOR BOUND
  // Through a path at lag k - m the window of lag k reads body symbols where it runs past the header: m below
  // -offset reads the body before it, m above Lh - offset - L the body after it.
  function automatic logic [8:0] body_before(input logic [1:0] mode);  // offset
    case (mode)
      MODE_PN420: body_before = 9'd82;
      MODE_PN595: body_before = 9'd0;
      default:    body_before = 9'd217;
    endcase
  endfunction

  function automatic logic [8:0] body_after(input logic [1:0] mode);   // Lh - offset - L
    case (mode)
      MODE_PN420: body_after = 9'd83;
      MODE_PN595: body_after = 9'd84;
      default:    body_after = 9'd217;
    endcase
  endfunction

  // bucket of a body count: one a count below 16, eight counts to a bucket above
  function automatic logic [6:0] floor_bucket(input logic [8:0] count);
    floor_bucket = (count < 9'd16) ? 7'(count) : 7'(count >> 3) + 7'd14;
  endfunction

  // depth of an estimate set from the frames averaged into it and the shift that wrote it
  function automatic logic [1:0] estimate_depth(input logic [3:0] averaged, input logic [2:0] shift);
    logic [3:0] scaled;
    scaled = (shift > 3'd2) ? averaged >> (shift - 3'd2) : averaged;
    if (shift == 3'd0)
      estimate_depth = 2'd0;
    else if (scaled > 4'd3)
      estimate_depth = 2'd3;
    else
      estimate_depth = scaled[1:0];
  endfunction

  function automatic logic [12:0] frame_len(input logic [1:0] mode);
    frame_len = 13'(header_len(mode)) + 13'(NB);
  endfunction

  // chip amplitude on I and Q by header mode and constellation
  function automatic logic [8:0] header_amp(input logic [1:0] mode, input logic [1:0] constellation);
    if (mode == MODE_PN595) begin
      case (constellation)
        QAM4:    header_amp = 9'd64;
        QAM16:   header_amp = 9'd143;
        QAM32:   header_amp = 9'd202;
        default: header_amp = 9'd293;
      endcase
    end else begin
      case (constellation)
        QAM4:    header_amp = 9'd91;
        QAM16:   header_amp = 9'd202;
        QAM32:   header_amp = 9'd286;
        default: header_amp = 9'd415;
      endcase
    end
  endfunction

  // estimate gain, 2^28 / (2 L A) rounded, so that 4096 stands for 1.0
  function automatic logic [13:0] est_gain(input logic [1:0] mode, input logic [1:0] constellation);
    case (mode)
      MODE_PN420: begin
        case (constellation)
          QAM4:    est_gain = 14'd5784;
          QAM16:   est_gain = 14'd2606;
          QAM32:   est_gain = 14'd1840;
          default: est_gain = 14'd1268;
        endcase
      end
      MODE_PN595: begin
        case (constellation)
          QAM4:    est_gain = 14'd4104;
          QAM16:   est_gain = 14'd1837;
          QAM32:   est_gain = 14'd1300;
          default: est_gain = 14'd896;
        endcase
      end
      default: begin
        case (constellation)
          QAM4:    est_gain = 14'd2886;
          QAM16:   est_gain = 14'd1300;
          QAM32:   est_gain = 14'd918;
          default: est_gain = 14'd633;
        endcase
      end
    endcase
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
