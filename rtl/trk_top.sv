// Tracking correlator top: spine logic and the four correlation lanes.
module trk_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] pix_tdata,
  input  logic        pix_tuser,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  output logic [63:0] trk_data,
  output logic        trk_valid,
  input  logic        trk_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        trst_n,
  output logic        bsr_tdi,
  input  logic        bsr_tdo,
  output logic        bsr_capture,
  output logic        bsr_shift,
  output logic        bsr_update,
  output logic        bsr_extest,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int STATUS_BITS = 62;
  localparam int SETTINGS_BITS = 5;

  logic                     core_rst_n;
  logic                     ring_reset_n;
  logic                     test_mode;
  logic                     scan_enable;
  logic                     mbist_run;
  logic                     mbist_request;
  logic                     mbist_done;
  logic                     port_idle;
  logic                     result_error;
  logic [15:0]              frame_count;
  logic [15:0]              frame_errors;
  logic                     ring_track_enable;
  logic                     ring_template_freeze;
  logic [2:0]               ring_gain_k;
  logic [SETTINGS_BITS-1:0] settings;
  logic                     settings_loaded;
  logic                     track_enable;
  logic                     cfg_freeze;
  logic [2:0]               cfg_gain;
  logic                     core_running;
  logic [STATUS_BITS-1:0]   status_core;
  logic [STATUS_BITS-1:0]   status_ring;
  logic [19:0]              bist_fail;

  logic [3:0]               lane_pix_valid;
  logic [3:0][7:0]          lane_pix_addr;
  logic [3:0][47:0]         lane_pix_data;
  logic [3:0]               lane_pix_commit;
  logic [3:0][7:0]          lane_pix_frame;
  logic [3:0]               lane_res_valid;
  logic [3:0]               lane_res_ready;
  logic [3:0][7:0]          lane_res_frame;
  logic [3:0][15:0]         lane_res_dx;
  logic [3:0][15:0]         lane_res_dy;
  logic [3:0][23:0]         lane_res_peak;
  logic [3:0]               lane_idle;
  logic [3:0]               lane_tile_free;
  logic [3:0]               lane_template;
  logic [3:0]               lane_bist_en;
  logic [3:0]               lane_bist_men;
  logic [3:0]               lane_bist_wen;
  logic [3:0]               lane_bist_ren;
  logic [3:0][8:0]          lane_bist_addr;
  logic [3:0]               lane_bist_wdata;
  logic [3:0]               lane_bist_check;
  logic [3:0]               lane_bist_expect;
  logic [3:0]               lane_bist_clear;
  logic [3:0][3:0]          lane_scan_out;

  // RESETS
  trk_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  trk_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_reset_n)
  );

  // TEST ACCESS PORT
  trk_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .bsr_tdi     (bsr_tdi),
    .bsr_tdo     (bsr_tdo),
    .bsr_capture (bsr_capture),
    .bsr_shift   (bsr_shift),
    .bsr_update  (bsr_update),
    .bsr_extest  (bsr_extest),
    .test_mode   (test_mode),
    .mbist_run   (mbist_run),
    .mbist_done  (mbist_done),
    .mbist_fail  (bist_fail)
  );

  assign scan_enable = scan_en && test_mode;

  // REGISTER RING
  trk_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .rst_n           (ring_reset_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .track_enable    (ring_track_enable),
    .template_freeze (ring_template_freeze),
    .gain_k          (ring_gain_k),
    .lane_idle       (status_ring[3:0]),
    .template_valid  (status_ring[7:4]),
    .bist_fail       (status_ring[27:8]),
    .bist_done       (status_ring[28]),
    .frame_count     (status_ring[44:29]),
    .frame_errors    (status_ring[60:45]),
    .settings_loaded (status_ring[61])
  );

  // SETTINGS AND STATUS CROSSINGS
  trk_handshake #(
    .WIDTH         (SETTINGS_BITS),
    .RESET_VALUE   ({trk_pkg::CONTROL_RESET[6:4], trk_pkg::CONTROL_RESET[1:0]}),
    .SETTLE_CYCLES (4)
  ) u_settings (
    .source_clk         (ring_clk),
    .source_rst_n       (ring_reset_n),
    .source_data        ({ring_gain_k, ring_template_freeze, ring_track_enable}),
    .destination_clk    (clk),
    .destination_rst_n  (core_rst_n),
    .destination_clear  (1'b0),
    .destination_data   (settings),
    .destination_loaded (settings_loaded)
  );

  assign cfg_gain = settings[4:2];
  assign cfg_freeze = settings[1];
  assign track_enable = settings[0];

  // The ring reads zero from the core while it is in reset, and not the copy
  // from before it.
  trk_sync u_core_running_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (rst_n),
    .q     (core_running)
  );

  assign status_core = {settings_loaded, frame_errors, frame_count, mbist_done, bist_fail,
                        lane_template, lane_idle};

  trk_handshake #(
    .WIDTH         (STATUS_BITS),
    .RESET_VALUE   ('0),
    .SETTLE_CYCLES (32)
  ) u_status (
    .source_clk         (clk),
    .source_rst_n       (core_rst_n),
    .source_data        (status_core),
    .destination_clk    (ring_clk),
    .destination_rst_n  (ring_reset_n),
    .destination_clear  (!core_running),
    .destination_data   (status_ring),
    .destination_loaded ()
  );

  // PIXEL PORT
  trk_pixel_port u_pixel_port (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pix_tdata       (pix_tdata),
    .pix_tuser       (pix_tuser),
    .pix_tvalid      (pix_tvalid),
    .pix_tready      (pix_tready),
    .settings_loaded (settings_loaded),
    .track_enable    (track_enable),
    .bist_request    (mbist_request),
    .lane_tile_free  (lane_tile_free),
    .result_error    (result_error),
    .idle            (port_idle),
    .frame_errors    (frame_errors),
    .lane_pix_valid  (lane_pix_valid),
    .lane_pix_addr   (lane_pix_addr),
    .lane_pix_data   (lane_pix_data),
    .lane_pix_commit (lane_pix_commit),
    .lane_pix_frame  (lane_pix_frame)
  );

  // CENTROID
  trk_centroid u_centroid (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_enable (scan_enable),
    .res_valid   (lane_res_valid),
    .res_ready   (lane_res_ready),
    .res_frame   (lane_res_frame),
    .res_dx      (lane_res_dx),
    .res_dy      (lane_res_dy),
    .res_peak    (lane_res_peak),
    .trk_data    (trk_data),
    .trk_valid   (trk_valid),
    .trk_ready   (trk_ready),
    .frame_count (frame_count),
    .frame_error (result_error)
  );

  // MEMORY BIST
  trk_mbist u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .run         (mbist_run),
    .port_idle   (port_idle),
    .lane_idle   (lane_idle),
    .request     (mbist_request),
    .done        (mbist_done),
    .bist_en     (lane_bist_en),
    .bist_men    (lane_bist_men),
    .bist_wen    (lane_bist_wen),
    .bist_ren    (lane_bist_ren),
    .bist_addr   (lane_bist_addr),
    .bist_wdata  (lane_bist_wdata),
    .bist_check  (lane_bist_check),
    .bist_expect (lane_bist_expect),
    .bist_clear  (lane_bist_clear)
  );

  // LANES
  // Lane i carries chains 3i to 3i+2 and, on its fourth scan port, a segment of
  // spine chain 12+i.
  trk_lane u_lane0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pix_valid     (lane_pix_valid[0]),
    .pix_addr      (lane_pix_addr[0]),
    .pix_data      (lane_pix_data[0]),
    .pix_commit    (lane_pix_commit[0]),
    .pix_frame     (lane_pix_frame[0]),
    .res_valid     (lane_res_valid[0]),
    .res_ready     (lane_res_ready[0]),
    .res_frame     (lane_res_frame[0]),
    .res_dx        (lane_res_dx[0]),
    .res_dy        (lane_res_dy[0]),
    .res_peak      (lane_res_peak[0]),
    .cfg_gain      (cfg_gain),
    .cfg_freeze    (cfg_freeze),
    .sts_idle      (lane_idle[0]),
    .sts_tile_free (lane_tile_free[0]),
    .sts_template  (lane_template[0]),
    .bist_en       (lane_bist_en[0]),
    .bist_men      (lane_bist_men[0]),
    .bist_wen      (lane_bist_wen[0]),
    .bist_ren      (lane_bist_ren[0]),
    .bist_addr     (lane_bist_addr[0]),
    .bist_wdata    (lane_bist_wdata[0]),
    .bist_check    (lane_bist_check[0]),
    .bist_expect   (lane_bist_expect[0]),
    .bist_clear    (lane_bist_clear[0]),
    .bist_fail     (bist_fail[4:0]),
    .scan_en       (scan_enable),
    .test_mode     (test_mode),
    .scan_in       ({scan_in[12], scan_in[2:0]}),
    .scan_out      (lane_scan_out[0])
  );

  trk_lane u_lane1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pix_valid     (lane_pix_valid[1]),
    .pix_addr      (lane_pix_addr[1]),
    .pix_data      (lane_pix_data[1]),
    .pix_commit    (lane_pix_commit[1]),
    .pix_frame     (lane_pix_frame[1]),
    .res_valid     (lane_res_valid[1]),
    .res_ready     (lane_res_ready[1]),
    .res_frame     (lane_res_frame[1]),
    .res_dx        (lane_res_dx[1]),
    .res_dy        (lane_res_dy[1]),
    .res_peak      (lane_res_peak[1]),
    .cfg_gain      (cfg_gain),
    .cfg_freeze    (cfg_freeze),
    .sts_idle      (lane_idle[1]),
    .sts_tile_free (lane_tile_free[1]),
    .sts_template  (lane_template[1]),
    .bist_en       (lane_bist_en[1]),
    .bist_men      (lane_bist_men[1]),
    .bist_wen      (lane_bist_wen[1]),
    .bist_ren      (lane_bist_ren[1]),
    .bist_addr     (lane_bist_addr[1]),
    .bist_wdata    (lane_bist_wdata[1]),
    .bist_check    (lane_bist_check[1]),
    .bist_expect   (lane_bist_expect[1]),
    .bist_clear    (lane_bist_clear[1]),
    .bist_fail     (bist_fail[9:5]),
    .scan_en       (scan_enable),
    .test_mode     (test_mode),
    .scan_in       ({scan_in[13], scan_in[5:3]}),
    .scan_out      (lane_scan_out[1])
  );

  trk_lane u_lane2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pix_valid     (lane_pix_valid[2]),
    .pix_addr      (lane_pix_addr[2]),
    .pix_data      (lane_pix_data[2]),
    .pix_commit    (lane_pix_commit[2]),
    .pix_frame     (lane_pix_frame[2]),
    .res_valid     (lane_res_valid[2]),
    .res_ready     (lane_res_ready[2]),
    .res_frame     (lane_res_frame[2]),
    .res_dx        (lane_res_dx[2]),
    .res_dy        (lane_res_dy[2]),
    .res_peak      (lane_res_peak[2]),
    .cfg_gain      (cfg_gain),
    .cfg_freeze    (cfg_freeze),
    .sts_idle      (lane_idle[2]),
    .sts_tile_free (lane_tile_free[2]),
    .sts_template  (lane_template[2]),
    .bist_en       (lane_bist_en[2]),
    .bist_men      (lane_bist_men[2]),
    .bist_wen      (lane_bist_wen[2]),
    .bist_ren      (lane_bist_ren[2]),
    .bist_addr     (lane_bist_addr[2]),
    .bist_wdata    (lane_bist_wdata[2]),
    .bist_check    (lane_bist_check[2]),
    .bist_expect   (lane_bist_expect[2]),
    .bist_clear    (lane_bist_clear[2]),
    .bist_fail     (bist_fail[14:10]),
    .scan_en       (scan_enable),
    .test_mode     (test_mode),
    .scan_in       ({scan_in[14], scan_in[8:6]}),
    .scan_out      (lane_scan_out[2])
  );

  trk_lane u_lane3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pix_valid     (lane_pix_valid[3]),
    .pix_addr      (lane_pix_addr[3]),
    .pix_data      (lane_pix_data[3]),
    .pix_commit    (lane_pix_commit[3]),
    .pix_frame     (lane_pix_frame[3]),
    .res_valid     (lane_res_valid[3]),
    .res_ready     (lane_res_ready[3]),
    .res_frame     (lane_res_frame[3]),
    .res_dx        (lane_res_dx[3]),
    .res_dy        (lane_res_dy[3]),
    .res_peak      (lane_res_peak[3]),
    .cfg_gain      (cfg_gain),
    .cfg_freeze    (cfg_freeze),
    .sts_idle      (lane_idle[3]),
    .sts_tile_free (lane_tile_free[3]),
    .sts_template  (lane_template[3]),
    .bist_en       (lane_bist_en[3]),
    .bist_men      (lane_bist_men[3]),
    .bist_wen      (lane_bist_wen[3]),
    .bist_ren      (lane_bist_ren[3]),
    .bist_addr     (lane_bist_addr[3]),
    .bist_wdata    (lane_bist_wdata[3]),
    .bist_check    (lane_bist_check[3]),
    .bist_expect   (lane_bist_expect[3]),
    .bist_clear    (lane_bist_clear[3]),
    .bist_fail     (bist_fail[19:15]),
    .scan_en       (scan_enable),
    .test_mode     (test_mode),
    .scan_in       ({scan_in[15], scan_in[11:9]}),
    .scan_out      (lane_scan_out[3])
  );

  // SCAN OUTPUTS
  assign scan_out[2:0] = lane_scan_out[0][2:0];
  assign scan_out[5:3] = lane_scan_out[1][2:0];
  assign scan_out[8:6] = lane_scan_out[2][2:0];
  assign scan_out[11:9] = lane_scan_out[3][2:0];

  trk_lockup u_scan_lockup0 (
    .clk (clk),
    .d   (lane_scan_out[0][3]),
    .q   (scan_out[12])
  );

  trk_lockup u_scan_lockup1 (
    .clk (clk),
    .d   (lane_scan_out[1][3]),
    .q   (scan_out[13])
  );

  trk_lockup u_scan_lockup2 (
    .clk (clk),
    .d   (lane_scan_out[2][3]),
    .q   (scan_out[14])
  );

  trk_lockup u_scan_lockup3 (
    .clk (clk),
    .d   (lane_scan_out[3][3]),
    .q   (scan_out[15])
  );

endmodule
