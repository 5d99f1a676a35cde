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

  // THRESHOLD FACTORS
  // A threshold is est_threshold times a half factor over 2. The factor steps up with the lag and down with the
  // depth of the estimate, as the floor that body data leave does.
  function automatic logic [2:0] threshold_step(input logic [1:0] mode, input logic [8:0] lag);
    case (mode)
      MODE_PN420: begin
        if (lag < 9'd96)
          threshold_step = 3'd0;
        else if (lag < 9'd128)
          threshold_step = 3'd1;
        else if (lag < 9'd160)
          threshold_step = 3'd2;
        else if (lag < 9'd192)
          threshold_step = 3'd3;
        else if (lag < 9'd224)
          threshold_step = 3'd4;
        else
          threshold_step = 3'd5;
      end
      MODE_PN595: begin
        if (lag < 9'd160)
          threshold_step = 3'd0;
        else if (lag < 9'd240)
          threshold_step = 3'd1;
        else if (lag < 9'd320)
          threshold_step = 3'd2;
        else if (lag < 9'd416)
          threshold_step = 3'd3;
        else
          threshold_step = 3'd4;
      end
      default: begin
        if (lag < 9'd240)
          threshold_step = 3'd0;
        else if (lag < 9'd272)
          threshold_step = 3'd1;
        else if (lag < 9'd320)
          threshold_step = 3'd2;
        else if (lag < 9'd416)
          threshold_step = 3'd3;
        else
          threshold_step = 3'd4;
      end
    endcase
  endfunction

  typedef logic [0:5][3:0] factor_row_t;  // half factor by step

  function automatic factor_row_t factor_row(input logic [1:0] mode, input logic [1:0] depth);
    case (mode)
      MODE_PN420: begin
        case (depth)
          2'd0:    factor_row = '{4'd7, 4'd7, 4'd8, 4'd10, 4'd10, 4'd11};
          2'd1:    factor_row = '{4'd6, 4'd5, 4'd6, 4'd8, 4'd8, 4'd9};
          2'd2:    factor_row = '{4'd5, 4'd4, 4'd5, 4'd6, 4'd6, 4'd7};
          default: factor_row = '{4'd4, 4'd3, 4'd4, 4'd5, 4'd5, 4'd5};
        endcase
      end
      MODE_PN595: begin
        case (depth)
          2'd0:    factor_row = '{4'd10, 4'd11, 4'd12, 4'd12, 4'd14, 4'd14};
          2'd1:    factor_row = '{4'd8, 4'd8, 4'd9, 4'd9, 4'd11, 4'd11};
          2'd2:    factor_row = '{4'd5, 4'd6, 4'd7, 4'd7, 4'd8, 4'd8};
          default: factor_row = '{4'd5, 4'd5, 4'd5, 4'd6, 4'd6, 4'd6};
        endcase
      end
      default: begin
        case (depth)
          2'd0:    factor_row = '{4'd2, 4'd4, 4'd6, 4'd8, 4'd10, 4'd10};
          2'd1:    factor_row = '{4'd2, 4'd3, 4'd4, 4'd5, 4'd7, 4'd7};
          2'd2:    factor_row = '{4'd2, 4'd2, 4'd3, 4'd4, 4'd5, 4'd5};
          default: factor_row = '{4'd2, 4'd2, 4'd3, 4'd4, 4'd4, 4'd4};
        endcase
      end
    endcase
  endfunction

  function automatic logic [3:0] half_factor(input logic [1:0] mode, input logic [8:0] lag, input logic [1:0] depth);
    factor_row_t row;
    row = factor_row(mode, depth);
    half_factor = row[threshold_step(mode, lag)];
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
