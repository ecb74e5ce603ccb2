// Interference canceller top level

module zic_top (
  input  logic        clk,
  input  logic        rst_n,

  // filter-bank input
  input  logic        fb_in_valid,
  output logic        fb_in_ready,
  input  logic [31:0] fb_in_data,
  input  logic [7:0]  fb_in_tag,

  // filter-bank output
  output logic        fb_out_valid,
  input  logic        fb_out_ready,
  output logic [31:0] fb_out_data,
  output logic [6:0]  fb_out_tag,

  // configuration ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] scan_out,

  // memory test
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  logic         core_rst_n;
  logic         test_enable;
  logic         ring_reset_n;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]  cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         cfg_valid;
  logic [39:0]  status;
  logic         weight_request;
  logic         weight_write;
  logic [7:0]   weight_address;
  logic [31:0]  weight_wdata;
  logic         weight_done;
  logic [31:0]  weight_rdata;
  logic [7:0]   ring_link_data [5];
  logic [4:0]   ring_link_frame;

  logic         bist_start_synced;
  logic         bist_start_hub;
  logic         mbist_done;
  logic         bist_op_valid;
  logic         bist_op_write;
  logic [8:0]   bist_address;
  logic         bist_background;
  logic         bist_value;
  logic         bist_clear;
  logic         weight_bist_fail;
  logic [3:0]   history_bist_fail;
  logic [3:0]   zone_bist_done;
  logic [3:0]   zone_bist_fail;

  logic         input_enable;
  logic         band_released;
  logic         sample_valid;
  logic [31:0]  sample_data;
  logic [7:0]   sample_tag;
  logic [3:0]   sample_slot;
  logic         sample_last;
  logic [7:0]   tag_errors;

  logic         init_busy;
  logic [8:0]   init_address;
  logic         beam_valid;
  logic [1:0]   beam_seat;
  logic [4:0]   beam_band;
  logic [3:0]   beam_slot;
  logic         beam_last;
  logic [31:0]  beam_data;
  logic         frame_written;
  logic         read_enable;
  logic [8:0]   read_address;
  logic [127:0] read_data;
  logic [3:0]   flags;
  logic         flags_valid;

  logic         bc_valid;
  logic [1:0]   bc_kind;
  logic [4:0]   bc_band;
  logic [3:0]   bc_tap;
  logic [127:0] bc_beams;
  logic [3:0]   bc_adapt;
  logic [3:0]   zo_valid;
  logic [3:0]   zo_ready;
  logic [127:0] zo_data;
  logic [19:0]  zo_band;
  logic [3:0]   zs_ready;
  logic [3:0]   zs_drained;
  logic [3:0]   zs_done;
  logic         zones_ready;
  logic [15:0]  latency;

  // reset synchronizers
  zic_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  zic_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // clock gates open for scan
  assign test_enable = test_mode | scan_en;

  // ring node 0
  assign ring_link_data[0] = ring_in_data;
  assign ring_link_frame[0] = ring_in_frame;

  zic_ring_node #(.TOP(1)) u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .bist_mode      (bist_mode),
    .node_id        (3'd0),
    .ring_in_data   (ring_link_data[0]),
    .ring_in_frame  (ring_link_frame[0]),
    .ring_out_data  (ring_link_data[1]),
    .ring_out_frame (ring_link_frame[1]),
    .cfg            (cfg),
    .cfg_valid      (cfg_valid),
    .status         (status),
    .w_req          (weight_request),
    .w_write        (weight_write),
    .w_addr         (weight_address),
    .w_wdata        (weight_wdata),
    .w_done         (weight_done),
    .w_rdata        (weight_rdata)
  );

  // status snapshot
  assign status[0] = !init_busy & zones_ready;
  assign status[1] = bist_done;
  assign status[2] = bist_fail;
  assign status[3] = weight_bist_fail;
  assign status[7:4] = history_bist_fail;
  assign status[15:8] = tag_errors;
  assign status[31:16] = latency;
  assign status[35:32] = flags;
  assign status[39:36] = 4'd0;

  // memory test control
  zic_sync #(.WIDTH(1)) u_bist_start_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (bist_start),
    .q     (bist_start_synced)
  );

  zic_mbist u_mbist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bist_mode (bist_mode),
    .start     (bist_start_synced),
    .done      (mbist_done),
    .op_valid  (bist_op_valid),
    .op_write  (bist_op_write),
    .addr      (bist_address),
    .bg        (bist_background),
    .value     (bist_value),
    .clear     (bist_clear)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_start_hub <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_start_hub <= bist_start_synced;
      bist_done <= mbist_done & (&zone_bist_done);
      bist_fail <= weight_bist_fail | (|history_bist_fail) | (|zone_bist_fail);
    end
  end

  // input and beams
  assign input_enable = !init_busy & cfg_valid & zones_ready & !bist_mode;

  zic_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .fb_in_valid    (fb_in_valid),
    .fb_in_ready    (fb_in_ready),
    .fb_in_data     (fb_in_data),
    .fb_in_tag      (fb_in_tag),
    .enable         (input_enable),
    .weight_request (weight_request),
    .band_released  (band_released),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_tag     (sample_tag),
    .sample_slot    (sample_slot),
    .sample_last    (sample_last),
    .tag_errors     (tag_errors)
  );

  zic_beamformer u_beamformer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .sample_tag      (sample_tag),
    .sample_slot     (sample_slot),
    .sample_last     (sample_last),
    .init_busy       (init_busy),
    .init_address    (init_address),
    .weight_request  (weight_request),
    .weight_write    (weight_write),
    .weight_address  (weight_address),
    .weight_wdata    (weight_wdata),
    .weight_done     (weight_done),
    .weight_rdata    (weight_rdata),
    .beam_valid      (beam_valid),
    .beam_seat       (beam_seat),
    .beam_band       (beam_band),
    .beam_slot       (beam_slot),
    .beam_last       (beam_last),
    .beam_data       (beam_data),
    .bist_mode       (bist_mode),
    .bist_op_valid   (bist_op_valid),
    .bist_op_write   (bist_op_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_value      (bist_value),
    .bist_clear      (bist_clear),
    .bist_fail       (weight_bist_fail)
  );

  zic_history u_history (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .init_busy       (init_busy),
    .init_address    (init_address),
    .beam_valid      (beam_valid),
    .beam_seat       (beam_seat),
    .beam_band       (beam_band),
    .beam_slot       (beam_slot),
    .beam_last       (beam_last),
    .beam_data       (beam_data),
    .frame_written   (frame_written),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .bist_mode       (bist_mode),
    .bist_op_valid   (bist_op_valid),
    .bist_op_write   (bist_op_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_value      (bist_value),
    .bist_clear      (bist_clear),
    .bist_fail       (history_bist_fail)
  );

  zic_energy u_energy (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .beam_valid    (beam_valid),
    .beam_seat     (beam_seat),
    .beam_band     (beam_band),
    .beam_last     (beam_last),
    .beam_data     (beam_data),
    .silence_shift (cfg[2:0]),
    .silence_votes (cfg[11:8]),
    .flags         (flags),
    .flags_valid   (flags_valid)
  );

  // broadcast and merge at the hub
  zic_broadcast u_broadcast (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .last_input    (sample_last),
    .frame_written (frame_written),
    .flags_valid   (flags_valid),
    .flags         (flags),
    .band_released (band_released),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .bc_valid      (bc_valid),
    .bc_kind       (bc_kind),
    .bc_band       (bc_band),
    .bc_tap        (bc_tap),
    .bc_beams      (bc_beams),
    .bc_adapt      (bc_adapt),
    .zs_ready      (zs_ready),
    .zs_drained    (zs_drained),
    .zs_done       (zs_done),
    .zones_ready   (zones_ready),
    .latency       (latency)
  );

  zic_egress u_egress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bist_mode    (bist_mode),
    .zo_valid     (zo_valid),
    .zo_ready     (zo_ready),
    .zo_data      (zo_data),
    .zo_band      (zo_band),
    .fb_out_valid (fb_out_valid),
    .fb_out_ready (fb_out_ready),
    .fb_out_data  (fb_out_data),
    .fb_out_tag   (fb_out_tag)
  );

  // four zones
  zic_zone u_zone0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .zone_id        (2'd0),
    .bc_valid       (bc_valid),
    .bc_kind        (bc_kind),
    .bc_band        (bc_band),
    .bc_tap         (bc_tap),
    .bc_beams       (bc_beams),
    .bc_adapt       (bc_adapt),
    .zo_valid       (zo_valid[0]),
    .zo_ready       (zo_ready[0]),
    .zo_data        (zo_data[31:0]),
    .zo_band        (zo_band[4:0]),
    .zs_ready       (zs_ready[0]),
    .zs_drained     (zs_drained[0]),
    .zs_done        (zs_done[0]),
    .ring_in_data   (ring_link_data[1]),
    .ring_in_frame  (ring_link_frame[1]),
    .ring_out_data  (ring_link_data[2]),
    .ring_out_frame (ring_link_frame[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:0]),
    .scan_out       (scan_out[5:0]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start_hub),
    .bist_done      (zone_bist_done[0]),
    .bist_fail      (zone_bist_fail[0])
  );

  zic_zone u_zone1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .zone_id        (2'd1),
    .bc_valid       (bc_valid),
    .bc_kind        (bc_kind),
    .bc_band        (bc_band),
    .bc_tap         (bc_tap),
    .bc_beams       (bc_beams),
    .bc_adapt       (bc_adapt),
    .zo_valid       (zo_valid[1]),
    .zo_ready       (zo_ready[1]),
    .zo_data        (zo_data[63:32]),
    .zo_band        (zo_band[9:5]),
    .zs_ready       (zs_ready[1]),
    .zs_drained     (zs_drained[1]),
    .zs_done        (zs_done[1]),
    .ring_in_data   (ring_link_data[2]),
    .ring_in_frame  (ring_link_frame[2]),
    .ring_out_data  (ring_link_data[3]),
    .ring_out_frame (ring_link_frame[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:6]),
    .scan_out       (scan_out[11:6]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start_hub),
    .bist_done      (zone_bist_done[1]),
    .bist_fail      (zone_bist_fail[1])
  );

  zic_zone u_zone2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .zone_id        (2'd2),
    .bc_valid       (bc_valid),
    .bc_kind        (bc_kind),
    .bc_band        (bc_band),
    .bc_tap         (bc_tap),
    .bc_beams       (bc_beams),
    .bc_adapt       (bc_adapt),
    .zo_valid       (zo_valid[2]),
    .zo_ready       (zo_ready[2]),
    .zo_data        (zo_data[95:64]),
    .zo_band        (zo_band[14:10]),
    .zs_ready       (zs_ready[2]),
    .zs_drained     (zs_drained[2]),
    .zs_done        (zs_done[2]),
    .ring_in_data   (ring_link_data[3]),
    .ring_in_frame  (ring_link_frame[3]),
    .ring_out_data  (ring_link_data[4]),
    .ring_out_frame (ring_link_frame[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[17:12]),
    .scan_out       (scan_out[17:12]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start_hub),
    .bist_done      (zone_bist_done[2]),
    .bist_fail      (zone_bist_fail[2])
  );

  zic_zone u_zone3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .zone_id        (2'd3),
    .bc_valid       (bc_valid),
    .bc_kind        (bc_kind),
    .bc_band        (bc_band),
    .bc_tap         (bc_tap),
    .bc_beams       (bc_beams),
    .bc_adapt       (bc_adapt),
    .zo_valid       (zo_valid[3]),
    .zo_ready       (zo_ready[3]),
    .zo_data        (zo_data[127:96]),
    .zo_band        (zo_band[19:15]),
    .zs_ready       (zs_ready[3]),
    .zs_drained     (zs_drained[3]),
    .zs_done        (zs_done[3]),
    .ring_in_data   (ring_link_data[4]),
    .ring_in_frame  (ring_link_frame[4]),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:18]),
    .scan_out       (scan_out[23:18]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start_hub),
    .bist_done      (zone_bist_done[3]),
    .bist_fail      (zone_bist_fail[3])
  );

  // Scan inputs 31 to 24 belong to the chains that scan insertion adds at
  // this level, so they have no function in the RTL.
  assign scan_out[31:24] = 8'd0;

endmodule
