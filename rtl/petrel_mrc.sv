// Petrel-MRC top level: capture, command parser, pass control, channel hops, slices and output gather.
module petrel_mrc
  import mrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ch_clk,
  input  logic        ch_rst_n,

  // CHANNEL SAMPLES
  input  logic [23:0] ch_sample,
  input  logic        ch_valid,
  input  logic [3:0]  ch_sector,

  // COMMANDS
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // RESPONSES AND EVENTS
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // DETECTOR
  output logic [31:0] det_data,
  output logic        det_valid,
  input  logic        det_ready,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  // BUS FIELDS
  localparam int BC_VALID = BC_W - 1;
  localparam int BC_OP_LSB = 78;
  localparam int BC_SLICE_LSB = 75;
  localparam int BC_BANK_LSB = 72;
  localparam int BC_ADDR_LSB = 64;
  localparam int RT_VALID = RT_W - 1;
  localparam int RT_KIND_LSB = 26;
  localparam int RT_SLICE_LSB = 23;
  localparam int RT_INDEX_LSB = 17;

  // RESETS
  logic                  core_reset_n;
  logic                  output_reset_n;
  logic                  channel_reset_n;
  logic [SLICES+1:0]     reset_chain;       // 0 is the west region, k+1 is channel k

  // CAPTURE
  logic                  fifo_write;
  logic [63:0]           fifo_write_data;
  logic                  fifo_full;
  logic                  fifo_channel_halt;
  logic                  fifo_channel_running;
  logic                  fifo_read;
  logic [63:0]           fifo_read_data;
  logic                  fifo_empty;
  logic                  fifo_core_running;
  logic                  fifo_channel_held;
  logic                  arm_toggle;
  logic                  abort_toggle;
  logic                  capture_write_valid;
  logic [2:0]            capture_write_slice;
  logic [2:0]            capture_write_bank;
  logic [7:0]            capture_write_addr;
  logic [63:0]           capture_write_data;
  logic                  capture_idle;
  logic                  capture_armed;
  logic [READS-1:0]      valid_reads;
  logic                  abort_done;
  logic                  capture_response_valid;
  logic [7:0]            capture_response_kind;
  logic [7:0]            capture_response_code;
  logic [11:0]           capture_response_words;
  logic [1:0]            capture_response_read;
  logic                  capture_response_accept;

  // COMMANDS
  logic                  input_ready;
  logic                  head_valid;
  logic [63:0]           head_data;
  logic                  head_last;
  logic                  head_pop;
  logic [2:0]            loaded;
  logic [READS*8-1:0]    offsets;
  logic                  arm;
  logic [1:0]            arm_read;
  logic                  abort_request;
  logic                  start_adapt;
  logic                  start_combine;
  logic                  start_read_taps;
  logic [READS-1:0]      pass_mask;
  logic [3:0]            pass_step;
  logic [2:0]            read_slice;
  logic                  read_taps_done;
  logic                  loader_start;
  logic [1:0]            loader_track;
  logic                  loader_word_valid;
  logic                  loader_word_done;
  logic                  tap_load_valid;
  logic [5:0]            tap_load_index;
  logic [TAP_W-1:0]      tap_load_value;
  logic                  parser_response_valid;
  logic [7:0]            parser_response_kind;
  logic [7:0]            parser_response_code;
  logic                  parser_response_accept;

  // DECISIONS
  logic                  decision_write_valid;
  logic [2:0]            decision_write_slice;
  logic [7:0]            decision_write_addr;
  logic [63:0]           decision_write_data;

  // PASSES
  logic                  pass_running;
  logic                  pass_idle;
  logic                  pass_bus_valid;
  logic [2:0]            pass_bus_op;
  logic [2:0]            pass_bus_slice;
  logic [63:0]           pass_bus_data;
  logic                  inject_valid;
  logic [5:0]            inject_index;
  logic                  tap_value_valid;
  logic [TAP_W-1:0]      tap_value;
  logic                  pass_response_valid;
  logic [7:0]            pass_response_kind;
  logic [7:0]            pass_response_code;
  logic                  pass_response_taps;
  logic                  pass_response_accept;
  logic                  tap_buffer_free;
  logic                  bus_grant;

  // RESPONSES
  logic                  response_valid;
  logic [7:0]            revision;

  // CHANNELS
  logic [BC_W-1:0]       bc_chain [SLICES+2];
  logic                  res_valid_chain [SLICES+2];
  logic                  res_kind_chain [SLICES+2];
  logic                  res_busy_chain [SLICES+2];
  logic [POSITIONS-1:0]  res_mask_chain [SLICES+2];
  logic [RES_DATA_W-1:0] res_data_chain [SLICES+2];
  logic [RT_W-1:0]       rt_chain [SLICES+2];   // k is channel k's register, 9 the east end's drive

  // SLICE OUTPUTS
  logic                  slice_res_valid [SLICES];
  logic                  slice_res_busy [SLICES];
  logic [POSITIONS-1:0]  slice_res_mask [SLICES];
  logic [RES_DATA_W-1:0] slice_res_data [SLICES];
  logic                  slice_tap_valid [SLICES];
  logic [TAP_W-1:0]      slice_tap_data [SLICES];
  logic [SLICE_CHAINS-1:0] slice_scan_out [SLICES];

  // SLICE SCAN PIPELINES
  logic [SCAN_LANES-1:0] scan_east [SLICES+2];      // k enters channel k, k + 1 leaves it
  logic [SCAN_LANES-1:0] scan_west [SLICES+1];      // leaves channel k
  logic [SCAN_LANES-1:0] scan_west_in [SLICES+1];   // enters channel k

  // EAST
  logic                  east_rt_valid;
  logic [1:0]            east_rt_kind;
  logic [2:0]            east_rt_slice;
  logic [5:0]            east_rt_index;
  logic [TAP_SUM_W-1:0]  east_rt_data;
  logic                  east_det_valid;

  // RESET SYNCHRONIZERS
  mrc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  // A second synchronizer beside the detector port clears det_valid as soon as rst_n falls
  mrc_reset_sync u_output_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (output_reset_n)
  );

  mrc_reset_sync u_channel_reset_sync (
    .clk         (ch_clk),
    .reset_n_in  (ch_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (channel_reset_n)
  );

  assign reset_chain[0] = core_reset_n;

  // CAPTURE
  mrc_capture u_capture (
    .ch_clk       (ch_clk),
    .ch_sample    (ch_sample),
    .ch_valid     (ch_valid),
    .ch_sector    (ch_sector),
    .arm_toggle   (arm_toggle),
    .abort_toggle (abort_toggle),
    .fifo_halt    (fifo_channel_halt),
    .fifo_running (fifo_channel_running),
    .fifo_full    (fifo_full),
    .fifo_write   (fifo_write),
    .fifo_data    (fifo_write_data)
  );

  mrc_capture_fifo u_capture_fifo (
    .ch_clk       (ch_clk),
    .ch_reset_n   (channel_reset_n),
    .write_enable (fifo_write),
    .write_data   (fifo_write_data),
    .write_full   (fifo_full),
    .ch_halt      (fifo_channel_halt),
    .ch_running   (fifo_channel_running),
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .read_enable  (fifo_read),
    .read_data    (fifo_read_data),
    .read_empty   (fifo_empty),
    .core_running (fifo_core_running),
    .core_channel_held (fifo_channel_held)
  );

  mrc_capture_writer u_capture_writer (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .arm             (arm),
    .arm_read        (arm_read),
    .abort_request   (abort_request),
    .abort_done      (abort_done),
    .idle            (capture_idle),
    .armed           (capture_armed),
    .valid_reads     (valid_reads),
    .arm_toggle      (arm_toggle),
    .abort_toggle    (abort_toggle),
    .fifo_running    (fifo_core_running),
    .fifo_empty      (fifo_empty),
    .fifo_data       (fifo_read_data),
    .fifo_read       (fifo_read),
    .write_valid     (capture_write_valid),
    .write_slice     (capture_write_slice),
    .write_bank      (capture_write_bank),
    .write_addr      (capture_write_addr),
    .write_data      (capture_write_data),
    .response_valid  (capture_response_valid),
    .response_kind   (capture_response_kind),
    .response_code   (capture_response_code),
    .response_words  (capture_response_words),
    .response_read   (capture_response_read),
    .response_accept (capture_response_accept)
  );

  // COMMANDS
  mrc_input_buffer u_input_buffer (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .fifo_running (fifo_core_running),
    .channel_held (fifo_channel_held),
    .in_data      (s_axis_tdata),
    .in_last      (s_axis_tlast),
    .in_valid     (s_axis_tvalid),
    .in_enable    (s_axis_tready),
    .in_ready     (input_ready),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_last    (head_last),
    .head_pop     (head_pop)
  );

  assign s_axis_tready = input_ready && core_reset_n;

  mrc_parser u_parser (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_last         (head_last),
    .head_pop          (head_pop),
    .pass_running      (pass_running),
    .pass_idle         (pass_idle),
    .capture_armed     (capture_armed),
    .capture_idle      (capture_idle),
    .fifo_running      (fifo_core_running),
    .channel_held      (fifo_channel_held),
    .valid_reads       (valid_reads),
    .tap_buffer_free   (tap_buffer_free),
    .loaded            (loaded),
    .offsets           (offsets),
    .arm               (arm),
    .arm_read          (arm_read),
    .abort_request     (abort_request),
    .abort_done        (abort_done),
    .start_adapt       (start_adapt),
    .start_combine     (start_combine),
    .start_read_taps   (start_read_taps),
    .pass_mask         (pass_mask),
    .pass_step         (pass_step),
    .read_slice        (read_slice),
    .read_taps_done    (read_taps_done),
    .loader_start      (loader_start),
    .loader_track      (loader_track),
    .loader_word_valid (loader_word_valid),
    .loader_word_done  (loader_word_done),
    .tap_valid         (tap_load_valid),
    .tap_index         (tap_load_index),
    .tap_value         (tap_load_value),
    .tap_grant         (bus_grant),
    .response_valid    (parser_response_valid),
    .response_kind     (parser_response_kind),
    .response_code     (parser_response_code),
    .response_accept   (parser_response_accept)
  );

  mrc_decision_loader u_decision_loader (
    .clk         (clk),
    .start       (loader_start),
    .track       (loader_track),
    .word_valid  (loader_word_valid),
    .word_data   (head_data),
    .word_done   (loader_word_done),
    .write_valid (decision_write_valid),
    .write_slice (decision_write_slice),
    .write_addr  (decision_write_addr),
    .write_data  (decision_write_data),
    .write_grant (bus_grant)
  );

  // PASSES
  mrc_pass_control u_pass_control (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .start_adapt     (start_adapt),
    .start_combine   (start_combine),
    .start_read_taps (start_read_taps),
    .mask            (pass_mask),
    .step            (pass_step),
    .read_slice      (read_slice),
    .offsets         (offsets),
    .running         (pass_running),
    .idle            (pass_idle),
    .read_taps_done  (read_taps_done),
    .bus_valid       (pass_bus_valid),
    .bus_op          (pass_bus_op),
    .bus_slice       (pass_bus_slice),
    .bus_data        (pass_bus_data),
    .bus_grant       (bus_grant),
    .inject_valid    (inject_valid),
    .inject_index    (inject_index),
    .rt_valid        (rt_chain[0][RT_VALID]),
    .rt_kind         (rt_chain[0][RT_KIND_LSB +: 2]),
    .rt_index        (rt_chain[0][RT_INDEX_LSB +: 6]),
    .rt_data         (rt_chain[0][TAP_W-1:0]),
    .tap_value_valid (tap_value_valid),
    .tap_value       (tap_value),
    .response_valid  (pass_response_valid),
    .response_kind   (pass_response_kind),
    .response_code   (pass_response_code),
    .response_taps   (pass_response_taps),
    .response_accept (pass_response_accept)
  );

  // RESPONSES
  mrc_revision u_revision (
    .revision (revision)
  );

  mrc_response_queue u_response_queue (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .armed           (capture_armed),
    .loaded          (loaded),
    .valid_reads     (valid_reads),
    .running         (pass_running),
    .revision        (revision),
    .capture_valid   (capture_response_valid),
    .capture_kind    (capture_response_kind),
    .capture_code    (capture_response_code),
    .capture_words   (capture_response_words),
    .capture_read    (capture_response_read),
    .capture_accept  (capture_response_accept),
    .pass_valid      (pass_response_valid),
    .pass_kind       (pass_response_kind),
    .pass_code       (pass_response_code),
    .pass_taps       (pass_response_taps),
    .pass_accept     (pass_response_accept),
    .parser_valid    (parser_response_valid),
    .parser_kind     (parser_response_kind),
    .parser_code     (parser_response_code),
    .parser_accept   (parser_response_accept),
    .tap_claim       (start_read_taps),
    .tap_in_valid    (tap_value_valid),
    .tap_in          (tap_value),
    .tap_buffer_free (tap_buffer_free),
    .out_data        (m_axis_tdata),
    .out_valid       (response_valid),
    .out_last        (m_axis_tlast),
    .out_ready       (m_axis_tready)
  );

  assign m_axis_tvalid = response_valid && core_reset_n;

  // WEST END OF THE BUSES
  mrc_west_bus u_west_bus (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .capture_valid  (capture_write_valid),
    .capture_slice  (capture_write_slice),
    .capture_bank   (capture_write_bank),
    .capture_addr   (capture_write_addr),
    .capture_data   (capture_write_data),
    .decision_valid (decision_write_valid),
    .decision_slice (decision_write_slice),
    .decision_addr  (decision_write_addr),
    .decision_data  (decision_write_data),
    .tap_valid      (tap_load_valid),
    .tap_index      (tap_load_index),
    .tap_value      (tap_load_value),
    .pass_valid     (pass_bus_valid),
    .pass_op        (pass_bus_op),
    .pass_slice     (pass_bus_slice),
    .pass_data      (pass_bus_data),
    .grant          (bus_grant),
    .inject_valid   (inject_valid),
    .inject_index   (inject_index),
    .bc             (bc_chain[0]),
    .res_valid      (res_valid_chain[0]),
    .res_data       (res_data_chain[0])
  );

  assign res_kind_chain[0] = RES_TAP_SUM;
  assign res_busy_chain[0] = 1'b0;
  assign res_mask_chain[0] = '0;

  // CHANNEL 0, BETWEEN THE WEST REGION AND SLICE 0
  mrc_hop #(.CHANNEL(0)) u_hop_0 (
    .clk           (clk),
    .reset_n_in    (reset_chain[0]),
    .reset_n_out   (reset_chain[1]),
    .bc_in         (bc_chain[0]),
    .bc_out        (bc_chain[1]),
    .res_in_valid  (res_valid_chain[0]),
    .res_in_kind   (res_kind_chain[0]),
    .res_in_busy   (res_busy_chain[0]),
    .res_in_mask   (res_mask_chain[0]),
    .res_in_data   (res_data_chain[0]),
    .local_valid   (1'b0),
    .local_busy    (1'b0),
    .local_mask    ('0),
    .local_data    ('0),
    .tap_valid     (res_valid_chain[0]),
    .tap_data      ('0),
    .res_out_valid (res_valid_chain[1]),
    .res_out_kind  (res_kind_chain[1]),
    .res_out_busy  (res_busy_chain[1]),
    .res_out_mask  (res_mask_chain[1]),
    .res_out_data  (res_data_chain[1]),
    .rt_in         (rt_chain[1]),
    .rt_out        (rt_chain[0]),
    .scan_east_in  (scan_east[0]),
    .scan_east_out (scan_east[1]),
    .scan_west_in  (scan_west_in[0]),
    .scan_west_out (scan_west[0])
  );

  // SLICES AND THE CHANNELS EAST OF THEM
  mrc_slice u_slice_0 (
    .clk       (clk),
    .rst_n     (reset_chain[1]),
    .slice_id  (3'd0),
    .bc_valid  (bc_chain[1][BC_VALID]),
    .bc_op     (bc_chain[1][BC_OP_LSB +: 3]),
    .bc_slice  (bc_chain[1][BC_SLICE_LSB +: 3]),
    .bc_bank   (bc_chain[1][BC_BANK_LSB +: 3]),
    .bc_addr   (bc_chain[1][BC_ADDR_LSB +: 8]),
    .bc_data   (bc_chain[1][63:0]),
    .rt_valid  (rt_chain[1][RT_VALID]),
    .rt_kind   (rt_chain[1][RT_KIND_LSB +: 2]),
    .rt_slice  (rt_chain[1][RT_SLICE_LSB +: 3]),
    .rt_index  (rt_chain[1][RT_INDEX_LSB +: 6]),
    .rt_data   (rt_chain[1][TAP_SUM_W-1:0]),
    .res_valid (slice_res_valid[0]),
    .res_busy  (slice_res_busy[0]),
    .res_mask  (slice_res_mask[0]),
    .res_data  (slice_res_data[0]),
    .tap_valid (slice_tap_valid[0]),
    .tap_data  (slice_tap_data[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_east[1][0 +: SLICE_CHAINS]),
    .scan_out  (slice_scan_out[0])
  );

  mrc_hop #(.CHANNEL(1)) u_hop_1 (
    .clk           (clk),
    .reset_n_in    (reset_chain[1]),
    .reset_n_out   (reset_chain[2]),
    .bc_in         (bc_chain[1]),
    .bc_out        (bc_chain[2]),
    .res_in_valid  (res_valid_chain[1]),
    .res_in_kind   (res_kind_chain[1]),
    .res_in_busy   (res_busy_chain[1]),
    .res_in_mask   (res_mask_chain[1]),
    .res_in_data   (res_data_chain[1]),
    .local_valid   (slice_res_valid[0]),
    .local_busy    (slice_res_busy[0]),
    .local_mask    (slice_res_mask[0]),
    .local_data    (slice_res_data[0]),
    .tap_valid     (slice_tap_valid[0]),
    .tap_data      (slice_tap_data[0]),
    .res_out_valid (res_valid_chain[2]),
    .res_out_kind  (res_kind_chain[2]),
    .res_out_busy  (res_busy_chain[2]),
    .res_out_mask  (res_mask_chain[2]),
    .res_out_data  (res_data_chain[2]),
    .rt_in         (rt_chain[2]),
    .rt_out        (rt_chain[1]),
    .scan_east_in  (scan_east[1]),
    .scan_east_out (scan_east[2]),
    .scan_west_in  (scan_west_in[1]),
    .scan_west_out (scan_west[1])
  );

  mrc_slice u_slice_1 (
    .clk       (clk),
    .rst_n     (reset_chain[2]),
    .slice_id  (3'd1),
    .bc_valid  (bc_chain[2][BC_VALID]),
    .bc_op     (bc_chain[2][BC_OP_LSB +: 3]),
    .bc_slice  (bc_chain[2][BC_SLICE_LSB +: 3]),
    .bc_bank   (bc_chain[2][BC_BANK_LSB +: 3]),
    .bc_addr   (bc_chain[2][BC_ADDR_LSB +: 8]),
    .bc_data   (bc_chain[2][63:0]),
    .rt_valid  (rt_chain[2][RT_VALID]),
    .rt_kind   (rt_chain[2][RT_KIND_LSB +: 2]),
    .rt_slice  (rt_chain[2][RT_SLICE_LSB +: 3]),
    .rt_index  (rt_chain[2][RT_INDEX_LSB +: 6]),
    .rt_data   (rt_chain[2][TAP_SUM_W-1:0]),
    .res_valid (slice_res_valid[1]),
    .res_busy  (slice_res_busy[1]),
    .res_mask  (slice_res_mask[1]),
    .res_data  (slice_res_data[1]),
    .tap_valid (slice_tap_valid[1]),
    .tap_data  (slice_tap_data[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_east[2][4 +: SLICE_CHAINS]),
    .scan_out  (slice_scan_out[1])
  );

  mrc_hop #(.CHANNEL(2)) u_hop_2 (
    .clk           (clk),
    .reset_n_in    (reset_chain[2]),
    .reset_n_out   (reset_chain[3]),
    .bc_in         (bc_chain[2]),
    .bc_out        (bc_chain[3]),
    .res_in_valid  (res_valid_chain[2]),
    .res_in_kind   (res_kind_chain[2]),
    .res_in_busy   (res_busy_chain[2]),
    .res_in_mask   (res_mask_chain[2]),
    .res_in_data   (res_data_chain[2]),
    .local_valid   (slice_res_valid[1]),
    .local_busy    (slice_res_busy[1]),
    .local_mask    (slice_res_mask[1]),
    .local_data    (slice_res_data[1]),
    .tap_valid     (slice_tap_valid[1]),
    .tap_data      (slice_tap_data[1]),
    .res_out_valid (res_valid_chain[3]),
    .res_out_kind  (res_kind_chain[3]),
    .res_out_busy  (res_busy_chain[3]),
    .res_out_mask  (res_mask_chain[3]),
    .res_out_data  (res_data_chain[3]),
    .rt_in         (rt_chain[3]),
    .rt_out        (rt_chain[2]),
    .scan_east_in  (scan_east[2]),
    .scan_east_out (scan_east[3]),
    .scan_west_in  (scan_west_in[2]),
    .scan_west_out (scan_west[2])
  );

  mrc_slice u_slice_2 (
    .clk       (clk),
    .rst_n     (reset_chain[3]),
    .slice_id  (3'd2),
    .bc_valid  (bc_chain[3][BC_VALID]),
    .bc_op     (bc_chain[3][BC_OP_LSB +: 3]),
    .bc_slice  (bc_chain[3][BC_SLICE_LSB +: 3]),
    .bc_bank   (bc_chain[3][BC_BANK_LSB +: 3]),
    .bc_addr   (bc_chain[3][BC_ADDR_LSB +: 8]),
    .bc_data   (bc_chain[3][63:0]),
    .rt_valid  (rt_chain[3][RT_VALID]),
    .rt_kind   (rt_chain[3][RT_KIND_LSB +: 2]),
    .rt_slice  (rt_chain[3][RT_SLICE_LSB +: 3]),
    .rt_index  (rt_chain[3][RT_INDEX_LSB +: 6]),
    .rt_data   (rt_chain[3][TAP_SUM_W-1:0]),
    .res_valid (slice_res_valid[2]),
    .res_busy  (slice_res_busy[2]),
    .res_mask  (slice_res_mask[2]),
    .res_data  (slice_res_data[2]),
    .tap_valid (slice_tap_valid[2]),
    .tap_data  (slice_tap_data[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_east[3][8 +: SLICE_CHAINS]),
    .scan_out  (slice_scan_out[2])
  );

  mrc_hop #(.CHANNEL(3)) u_hop_3 (
    .clk           (clk),
    .reset_n_in    (reset_chain[3]),
    .reset_n_out   (reset_chain[4]),
    .bc_in         (bc_chain[3]),
    .bc_out        (bc_chain[4]),
    .res_in_valid  (res_valid_chain[3]),
    .res_in_kind   (res_kind_chain[3]),
    .res_in_busy   (res_busy_chain[3]),
    .res_in_mask   (res_mask_chain[3]),
    .res_in_data   (res_data_chain[3]),
    .local_valid   (slice_res_valid[2]),
    .local_busy    (slice_res_busy[2]),
    .local_mask    (slice_res_mask[2]),
    .local_data    (slice_res_data[2]),
    .tap_valid     (slice_tap_valid[2]),
    .tap_data      (slice_tap_data[2]),
    .res_out_valid (res_valid_chain[4]),
    .res_out_kind  (res_kind_chain[4]),
    .res_out_busy  (res_busy_chain[4]),
    .res_out_mask  (res_mask_chain[4]),
    .res_out_data  (res_data_chain[4]),
    .rt_in         (rt_chain[4]),
    .rt_out        (rt_chain[3]),
    .scan_east_in  (scan_east[3]),
    .scan_east_out (scan_east[4]),
    .scan_west_in  (scan_west_in[3]),
    .scan_west_out (scan_west[3])
  );

  mrc_slice u_slice_3 (
    .clk       (clk),
    .rst_n     (reset_chain[4]),
    .slice_id  (3'd3),
    .bc_valid  (bc_chain[4][BC_VALID]),
    .bc_op     (bc_chain[4][BC_OP_LSB +: 3]),
    .bc_slice  (bc_chain[4][BC_SLICE_LSB +: 3]),
    .bc_bank   (bc_chain[4][BC_BANK_LSB +: 3]),
    .bc_addr   (bc_chain[4][BC_ADDR_LSB +: 8]),
    .bc_data   (bc_chain[4][63:0]),
    .rt_valid  (rt_chain[4][RT_VALID]),
    .rt_kind   (rt_chain[4][RT_KIND_LSB +: 2]),
    .rt_slice  (rt_chain[4][RT_SLICE_LSB +: 3]),
    .rt_index  (rt_chain[4][RT_INDEX_LSB +: 6]),
    .rt_data   (rt_chain[4][TAP_SUM_W-1:0]),
    .res_valid (slice_res_valid[3]),
    .res_busy  (slice_res_busy[3]),
    .res_mask  (slice_res_mask[3]),
    .res_data  (slice_res_data[3]),
    .tap_valid (slice_tap_valid[3]),
    .tap_data  (slice_tap_data[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_east[4][12 +: SLICE_CHAINS]),
    .scan_out  (slice_scan_out[3])
  );

  mrc_hop #(.CHANNEL(4)) u_hop_4 (
    .clk           (clk),
    .reset_n_in    (reset_chain[4]),
    .reset_n_out   (reset_chain[5]),
    .bc_in         (bc_chain[4]),
    .bc_out        (bc_chain[5]),
    .res_in_valid  (res_valid_chain[4]),
    .res_in_kind   (res_kind_chain[4]),
    .res_in_busy   (res_busy_chain[4]),
    .res_in_mask   (res_mask_chain[4]),
    .res_in_data   (res_data_chain[4]),
    .local_valid   (slice_res_valid[3]),
    .local_busy    (slice_res_busy[3]),
    .local_mask    (slice_res_mask[3]),
    .local_data    (slice_res_data[3]),
    .tap_valid     (slice_tap_valid[3]),
    .tap_data      (slice_tap_data[3]),
    .res_out_valid (res_valid_chain[5]),
    .res_out_kind  (res_kind_chain[5]),
    .res_out_busy  (res_busy_chain[5]),
    .res_out_mask  (res_mask_chain[5]),
    .res_out_data  (res_data_chain[5]),
    .rt_in         (rt_chain[5]),
    .rt_out        (rt_chain[4]),
    .scan_east_in  (scan_east[4]),
    .scan_east_out (scan_east[5]),
    .scan_west_in  (scan_west_in[4]),
    .scan_west_out (scan_west[4])
  );

  mrc_slice u_slice_4 (
    .clk       (clk),
    .rst_n     (reset_chain[5]),
    .slice_id  (3'd4),
    .bc_valid  (bc_chain[5][BC_VALID]),
    .bc_op     (bc_chain[5][BC_OP_LSB +: 3]),
    .bc_slice  (bc_chain[5][BC_SLICE_LSB +: 3]),
    .bc_bank   (bc_chain[5][BC_BANK_LSB +: 3]),
    .bc_addr   (bc_chain[5][BC_ADDR_LSB +: 8]),
    .bc_data   (bc_chain[5][63:0]),
    .rt_valid  (rt_chain[5][RT_VALID]),
    .rt_kind   (rt_chain[5][RT_KIND_LSB +: 2]),
    .rt_slice  (rt_chain[5][RT_SLICE_LSB +: 3]),
    .rt_index  (rt_chain[5][RT_INDEX_LSB +: 6]),
    .rt_data   (rt_chain[5][TAP_SUM_W-1:0]),
    .res_valid (slice_res_valid[4]),
    .res_busy  (slice_res_busy[4]),
    .res_mask  (slice_res_mask[4]),
    .res_data  (slice_res_data[4]),
    .tap_valid (slice_tap_valid[4]),
    .tap_data  (slice_tap_data[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_east[5][16 +: SLICE_CHAINS]),
    .scan_out  (slice_scan_out[4])
  );

  mrc_hop #(.CHANNEL(5)) u_hop_5 (
    .clk           (clk),
    .reset_n_in    (reset_chain[5]),
    .reset_n_out   (reset_chain[6]),
    .bc_in         (bc_chain[5]),
    .bc_out        (bc_chain[6]),
    .res_in_valid  (res_valid_chain[5]),
    .res_in_kind   (res_kind_chain[5]),
    .res_in_busy   (res_busy_chain[5]),
    .res_in_mask   (res_mask_chain[5]),
    .res_in_data   (res_data_chain[5]),
    .local_valid   (slice_res_valid[4]),
    .local_busy    (slice_res_busy[4]),
    .local_mask    (slice_res_mask[4]),
    .local_data    (slice_res_data[4]),
    .tap_valid     (slice_tap_valid[4]),
    .tap_data      (slice_tap_data[4]),
    .res_out_valid (res_valid_chain[6]),
    .res_out_kind  (res_kind_chain[6]),
    .res_out_busy  (res_busy_chain[6]),
    .res_out_mask  (res_mask_chain[6]),
    .res_out_data  (res_data_chain[6]),
    .rt_in         (rt_chain[6]),
    .rt_out        (rt_chain[5]),
    .scan_east_in  (scan_east[5]),
    .scan_east_out (scan_east[6]),
    .scan_west_in  (scan_west_in[5]),
    .scan_west_out (scan_west[5])
  );

  mrc_slice u_slice_5 (
    .clk       (clk),
    .rst_n     (reset_chain[6]),
    .slice_id  (3'd5),
    .bc_valid  (bc_chain[6][BC_VALID]),
    .bc_op     (bc_chain[6][BC_OP_LSB +: 3]),
    .bc_slice  (bc_chain[6][BC_SLICE_LSB +: 3]),
    .bc_bank   (bc_chain[6][BC_BANK_LSB +: 3]),
    .bc_addr   (bc_chain[6][BC_ADDR_LSB +: 8]),
    .bc_data   (bc_chain[6][63:0]),
    .rt_valid  (rt_chain[6][RT_VALID]),
    .rt_kind   (rt_chain[6][RT_KIND_LSB +: 2]),
    .rt_slice  (rt_chain[6][RT_SLICE_LSB +: 3]),
    .rt_index  (rt_chain[6][RT_INDEX_LSB +: 6]),
    .rt_data   (rt_chain[6][TAP_SUM_W-1:0]),
    .res_valid (slice_res_valid[5]),
    .res_busy  (slice_res_busy[5]),
    .res_mask  (slice_res_mask[5]),
    .res_data  (slice_res_data[5]),
    .tap_valid (slice_tap_valid[5]),
    .tap_data  (slice_tap_data[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_east[6][20 +: SLICE_CHAINS]),
    .scan_out  (slice_scan_out[5])
  );

  mrc_hop #(.CHANNEL(6)) u_hop_6 (
    .clk           (clk),
    .reset_n_in    (reset_chain[6]),
    .reset_n_out   (reset_chain[7]),
    .bc_in         (bc_chain[6]),
    .bc_out        (bc_chain[7]),
    .res_in_valid  (res_valid_chain[6]),
    .res_in_kind   (res_kind_chain[6]),
    .res_in_busy   (res_busy_chain[6]),
    .res_in_mask   (res_mask_chain[6]),
    .res_in_data   (res_data_chain[6]),
    .local_valid   (slice_res_valid[5]),
    .local_busy    (slice_res_busy[5]),
    .local_mask    (slice_res_mask[5]),
    .local_data    (slice_res_data[5]),
    .tap_valid     (slice_tap_valid[5]),
    .tap_data      (slice_tap_data[5]),
    .res_out_valid (res_valid_chain[7]),
    .res_out_kind  (res_kind_chain[7]),
    .res_out_busy  (res_busy_chain[7]),
    .res_out_mask  (res_mask_chain[7]),
    .res_out_data  (res_data_chain[7]),
    .rt_in         (rt_chain[7]),
    .rt_out        (rt_chain[6]),
    .scan_east_in  (scan_east[6]),
    .scan_east_out (scan_east[7]),
    .scan_west_in  (scan_west_in[6]),
    .scan_west_out (scan_west[6])
  );

  mrc_slice u_slice_6 (
    .clk       (clk),
    .rst_n     (reset_chain[7]),
    .slice_id  (3'd6),
    .bc_valid  (bc_chain[7][BC_VALID]),
    .bc_op     (bc_chain[7][BC_OP_LSB +: 3]),
    .bc_slice  (bc_chain[7][BC_SLICE_LSB +: 3]),
    .bc_bank   (bc_chain[7][BC_BANK_LSB +: 3]),
    .bc_addr   (bc_chain[7][BC_ADDR_LSB +: 8]),
    .bc_data   (bc_chain[7][63:0]),
    .rt_valid  (rt_chain[7][RT_VALID]),
    .rt_kind   (rt_chain[7][RT_KIND_LSB +: 2]),
    .rt_slice  (rt_chain[7][RT_SLICE_LSB +: 3]),
    .rt_index  (rt_chain[7][RT_INDEX_LSB +: 6]),
    .rt_data   (rt_chain[7][TAP_SUM_W-1:0]),
    .res_valid (slice_res_valid[6]),
    .res_busy  (slice_res_busy[6]),
    .res_mask  (slice_res_mask[6]),
    .res_data  (slice_res_data[6]),
    .tap_valid (slice_tap_valid[6]),
    .tap_data  (slice_tap_data[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_east[7][24 +: SLICE_CHAINS]),
    .scan_out  (slice_scan_out[6])
  );

  mrc_hop #(.CHANNEL(7)) u_hop_7 (
    .clk           (clk),
    .reset_n_in    (reset_chain[7]),
    .reset_n_out   (reset_chain[8]),
    .bc_in         (bc_chain[7]),
    .bc_out        (bc_chain[8]),
    .res_in_valid  (res_valid_chain[7]),
    .res_in_kind   (res_kind_chain[7]),
    .res_in_busy   (res_busy_chain[7]),
    .res_in_mask   (res_mask_chain[7]),
    .res_in_data   (res_data_chain[7]),
    .local_valid   (slice_res_valid[6]),
    .local_busy    (slice_res_busy[6]),
    .local_mask    (slice_res_mask[6]),
    .local_data    (slice_res_data[6]),
    .tap_valid     (slice_tap_valid[6]),
    .tap_data      (slice_tap_data[6]),
    .res_out_valid (res_valid_chain[8]),
    .res_out_kind  (res_kind_chain[8]),
    .res_out_busy  (res_busy_chain[8]),
    .res_out_mask  (res_mask_chain[8]),
    .res_out_data  (res_data_chain[8]),
    .rt_in         (rt_chain[8]),
    .rt_out        (rt_chain[7]),
    .scan_east_in  (scan_east[7]),
    .scan_east_out (scan_east[8]),
    .scan_west_in  (scan_west_in[7]),
    .scan_west_out (scan_west[7])
  );

  mrc_slice u_slice_7 (
    .clk       (clk),
    .rst_n     (reset_chain[8]),
    .slice_id  (3'd7),
    .bc_valid  (bc_chain[8][BC_VALID]),
    .bc_op     (bc_chain[8][BC_OP_LSB +: 3]),
    .bc_slice  (bc_chain[8][BC_SLICE_LSB +: 3]),
    .bc_bank   (bc_chain[8][BC_BANK_LSB +: 3]),
    .bc_addr   (bc_chain[8][BC_ADDR_LSB +: 8]),
    .bc_data   (bc_chain[8][63:0]),
    .rt_valid  (rt_chain[8][RT_VALID]),
    .rt_kind   (rt_chain[8][RT_KIND_LSB +: 2]),
    .rt_slice  (rt_chain[8][RT_SLICE_LSB +: 3]),
    .rt_index  (rt_chain[8][RT_INDEX_LSB +: 6]),
    .rt_data   (rt_chain[8][TAP_SUM_W-1:0]),
    .res_valid (slice_res_valid[7]),
    .res_busy  (slice_res_busy[7]),
    .res_mask  (slice_res_mask[7]),
    .res_data  (slice_res_data[7]),
    .tap_valid (slice_tap_valid[7]),
    .tap_data  (slice_tap_data[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_east[8][28 +: SLICE_CHAINS]),
    .scan_out  (slice_scan_out[7])
  );

  mrc_hop #(.CHANNEL(8)) u_hop_8 (
    .clk           (clk),
    .reset_n_in    (reset_chain[8]),
    .reset_n_out   (reset_chain[9]),
    .bc_in         (bc_chain[8]),
    .bc_out        (bc_chain[9]),
    .res_in_valid  (res_valid_chain[8]),
    .res_in_kind   (res_kind_chain[8]),
    .res_in_busy   (res_busy_chain[8]),
    .res_in_mask   (res_mask_chain[8]),
    .res_in_data   (res_data_chain[8]),
    .local_valid   (slice_res_valid[7]),
    .local_busy    (slice_res_busy[7]),
    .local_mask    (slice_res_mask[7]),
    .local_data    (slice_res_data[7]),
    .tap_valid     (slice_tap_valid[7]),
    .tap_data      (slice_tap_data[7]),
    .res_out_valid (res_valid_chain[9]),
    .res_out_kind  (res_kind_chain[9]),
    .res_out_busy  (res_busy_chain[9]),
    .res_out_mask  (res_mask_chain[9]),
    .res_out_data  (res_data_chain[9]),
    .rt_in         (rt_chain[9]),
    .rt_out        (rt_chain[8]),
    .scan_east_in  (scan_east[8]),
    .scan_east_out (scan_east[9]),
    .scan_west_in  (scan_west_in[8]),
    .scan_west_out (scan_west[8])
  );

  // SLICE SCAN PIPELINES
  // Slice k's chains join the westward lanes in channel k + 1.
  assign scan_east[0] = scan_in[SCAN_LANES-1:0];

  for (genvar channel = 0; channel <= SLICES; channel++) begin : scan_merge
    for (genvar slice = 0; slice < SLICES; slice++) begin : lanes
      if (slice + 1 == channel) begin : joins
        assign scan_west_in[channel][slice*SLICE_CHAINS +: SLICE_CHAINS] = slice_scan_out[slice];
      end else if (slice + 1 > channel) begin : passes
        assign scan_west_in[channel][slice*SLICE_CHAINS +: SLICE_CHAINS] = scan_west[channel+1][slice*SLICE_CHAINS +: SLICE_CHAINS];
      end else begin : unused
        assign scan_west_in[channel][slice*SLICE_CHAINS +: SLICE_CHAINS] = '0;
      end
    end
  end

  assign scan_out[SCAN_LANES-1:0] = scan_west[0];

  // The top's own chains are stitched in the layout flow
  assign scan_out[35:32] = 4'd0;

  // EAST END
  mrc_east u_east (
    .clk       (clk),
    .reset_n   (reset_chain[SLICES+1]),
    .bc_valid  (bc_chain[SLICES+1][BC_VALID]),
    .bc_op     (bc_chain[SLICES+1][BC_OP_LSB +: 3]),
    .bc_flag   (bc_chain[SLICES+1][0]),
    .res_valid (res_valid_chain[SLICES+1]),
    .res_kind  (res_kind_chain[SLICES+1]),
    .res_busy  (res_busy_chain[SLICES+1]),
    .res_mask  (res_mask_chain[SLICES+1]),
    .res_data  (res_data_chain[SLICES+1]),
    .rt_valid  (east_rt_valid),
    .rt_kind   (east_rt_kind),
    .rt_slice  (east_rt_slice),
    .rt_index  (east_rt_index),
    .rt_data   (east_rt_data),
    .det_data  (det_data),
    .det_valid (east_det_valid),
    .det_ready (det_ready)
  );

  assign rt_chain[SLICES+1] = {east_rt_valid, east_rt_kind, east_rt_slice, east_rt_index, east_rt_data};
  assign det_valid = east_det_valid && output_reset_n;

endmodule
