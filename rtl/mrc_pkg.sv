// Sizes, codes and bus fields shared by the Petrel-MRC top and its slices.
package mrc_pkg;

  // SIZING
  localparam int POSITIONS = 4;                    // positions per slice per cycle, 4 to 6
  localparam int SLICES = 8;
  localparam int READS = 4;
  localparam int SLICE_CHAINS = 4;                  // scan chains in each slice
  localparam int SCAN_LANES = SLICES * SLICE_CHAINS;
  localparam int SAMPLE_BANKS = 7;
  localparam int SLICE_POSITIONS = 4480;
  localparam int SECTOR_POSITIONS = SLICES * SLICE_POSITIONS;
  localparam int GROUPS = (SLICE_POSITIONS + POSITIONS - 1) / POSITIONS;
  localparam int LAST_LANES = SLICE_POSITIONS - (GROUPS - 1) * POSITIONS;
  localparam int SLICE_WORDS = SLICE_POSITIONS / 10;        // 448 words of one read in one slice
  localparam int SECTOR_WORDS = SECTOR_POSITIONS / 10;      // 3584 words of one read
  localparam int TRACK_WORDS = SECTOR_POSITIONS / 64;       // 560 controller decision words
  localparam int REGION_WORDS = 71;
  localparam int TRACK_WORDS_PER_SLICE = SLICE_POSITIONS / 64;  // 70

  // FORMATS
  localparam int SAMPLE_W = 6;
  localparam int TAP_W = 14;
  localparam int SUM_W = 19;
  localparam int ERROR_W = 10;
  localparam int GRADIENT_W = 13;
  localparam int WEIGHT_W = 9;
  localparam int OUT_W = 8;
  localparam int TAPS_PER_SIDE = 5;
  localparam int TAPS_PER_READ = 2 * TAPS_PER_SIDE;
  localparam int TAPS = READS * TAPS_PER_READ;       // 40
  localparam int TAP_SUM_W = TAP_W + 3;
  localparam int TARGET_SIDE = 6;                    // reference target 6, 12, 6
  localparam int TARGET_CENTRE = 12;

  // DECISION BANK REGIONS
  localparam int REGION_OWN = 0;
  localparam int REGION_LEFT = 72;
  localparam int REGION_RIGHT = 144;
  localparam int DECISION_BANK = 7;

  // BROADCAST BUS (west to east)
  localparam int BC_OP_W = 3;
  localparam logic [2:0] BC_WRITE = 3'd0;            // bank write: slice, bank, addr, data
  localparam logic [2:0] BC_TAP_LOAD = 3'd1;         // every slice: tap addr[5:0] = data[13:0]
  localparam logic [2:0] BC_PASS_START = 3'd2;       // every slice: pass with the settings in data
  localparam logic [2:0] BC_TAP_READ = 3'd3;         // slice (or all if data[0]) streams its taps on tap_*
  localparam int BC_W = 1 + BC_OP_W + 3 + 3 + 8 + 64;

  // PASS_START data fields
  localparam int PS_FINAL = 0;
  localparam int PS_MASK_LSB = 4;
  localparam int PS_STEP_LSB = 8;
  localparam int PS_WEIGHT_LSB = 12;                 // w0 at 12, w1 at 21, w2 at 30, w3 at 39

  // RESULT BUS (west to east)
  localparam int RES_DATA_W = OUT_W * POSITIONS;
  localparam int RES_W = 1 + 1 + 1 + POSITIONS + RES_DATA_W;  // valid, kind, busy, mask, data
  localparam logic RES_RESULT = 1'b0;
  localparam logic RES_TAP_SUM = 1'b1;               // data[16:0] running sum, data[22:17] tap index

  // RETURN BUS (east to west)
  localparam logic [1:0] RT_CREDIT = 2'd0;           // one final-pass group for slice rt_slice
  localparam logic [1:0] RT_TAP_LOAD = 2'd1;         // every slice: averaged tap rt_index = rt_data[13:0]
  localparam logic [1:0] RT_TAP_VALUE = 2'd2;        // one slice's tap, for the west end only
  localparam logic [1:0] RT_DONE = 2'd3;             // pass finished, for the west end only
  localparam int RT_W = 1 + 2 + 3 + 6 + TAP_SUM_W;

  // SLICE TIMING
  localparam int TAP_READ_LATENCY = 2;               // op in the slice's input register to tap 0 on tap_*
  localparam int RESULT_LATENCY = 7;                 // credit in the slice's input register to its result on res_*

  // CONTROLLER PACKETS
  localparam logic [7:0] OP_SET_OFFSETS = 8'h01;
  localparam logic [7:0] OP_LOAD_TAPS = 8'h02;
  localparam logic [7:0] OP_LOAD_DECISIONS = 8'h03;
  localparam logic [7:0] OP_CAPTURE = 8'h04;
  localparam logic [7:0] OP_ABORT = 8'h05;
  localparam logic [7:0] OP_ADAPT = 8'h06;
  localparam logic [7:0] OP_COMBINE = 8'h07;
  localparam logic [7:0] OP_READ_TAPS = 8'h08;
  localparam logic [7:0] OP_STATUS = 8'h09;

  localparam logic [7:0] KIND_RESPONSE = 8'h80;      // ORed with the opcode
  localparam logic [7:0] KIND_CAPTURE_END = 8'hC0;
  localparam logic [7:0] KIND_PASS_END = 8'hC1;

  localparam logic [7:0] CODE_OK = 8'd0;
  localparam logic [7:0] CODE_BUSY = 8'd1;
  localparam logic [7:0] CODE_BAD_OPCODE = 8'd2;
  localparam logic [7:0] CODE_LENGTH = 8'd3;
  localparam logic [7:0] CODE_BAD_ARGUMENT = 8'd4;
  localparam logic [7:0] CODE_NOT_READY = 8'd5;
  localparam logic [7:0] CODE_EARLY_MARK = 8'd6;
  localparam logic [7:0] CODE_CHANNEL_RESET = 8'd7;
  localparam logic [7:0] CODE_ABORTED = 8'd8;

  // CAPTURE FIFO WORD TAGS (bits 63:60; sample words have them zero)
  localparam logic [3:0] TAG_SAMPLES = 4'h0;
  localparam logic [3:0] TAG_EARLY_MARK = 4'h8;
  localparam logic [3:0] TAG_ABORT_DONE = 4'hC;

endpackage
