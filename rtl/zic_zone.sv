// Zone partition

module zic_zone #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [1:0]   zone_id,

  input  logic         bc_valid,
  input  logic [1:0]   bc_kind,
  input  logic [4:0]   bc_band,
  input  logic [3:0]   bc_tap,
  input  logic [127:0] bc_beams,
  input  logic [3:0]   bc_adapt,

  output logic         zo_valid,
  input  logic         zo_ready,
  output logic [31:0]  zo_data,
  output logic [4:0]   zo_band,

  output logic         zs_ready,
  output logic         zs_drained,
  output logic         zs_done,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   scan_out,

  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  // Resets

  logic core_rst_n;
  logic ring_reset_n;
  logic test_enable;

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

  assign test_enable = scan_en | test_mode;

  // Port registers

  logic         bc_valid_q;
  logic [1:0]   bc_kind_q;
  logic [4:0]   bc_band_q;
  logic [3:0]   bc_tap_q;
  logic [127:0] bc_beams_q;
  logic [3:0]   bc_adapt_q;
  logic         zo_ready_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bc_valid_q <= 1'b0;
      zo_ready_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
      zo_ready_q <= zo_ready;
    end
  end

  always_ff @(posedge clk) begin
    bc_kind_q <= bc_kind;
    bc_band_q <= bc_band;
    bc_tap_q <= bc_tap;
    bc_beams_q <= bc_beams;
    bc_adapt_q <= bc_adapt;
  end

  // Configuration ring node

  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        cfg_valid;
  logic [39:0] status;
  logic [2:0]  node_id;
  logic        clear_done;
  logic        adapted;
  logic        bist_done_q;
  logic        bist_fail_q;
  logic [2:0]  macro_fail;

  assign node_id = {1'b0, zone_id} + 3'd1;
  assign status = {33'd0, macro_fail, bist_fail_q, bist_done_q, adapted, clear_done};

  /* verilator lint_off PINCONNECTEMPTY */
  zic_ring_node #(
    .TOP (1'b0)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .bist_mode      (bist_mode),
    .node_id        (node_id),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .cfg            (cfg),
    .cfg_valid      (cfg_valid),
    .status         (status),
    .w_req          (),
    .w_write        (),
    .w_addr         (),
    .w_wdata        (),
    .w_done         (1'b0),
    .w_rdata        (32'd0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // NLMS data path

  logic [2:0]             coef_read_en;
  logic [8:0]             coef_read_addr;
  logic [2:0]             coef_write_en;
  logic [8:0]             coef_write_addr;
  logic [63:0]            coef_write_data;
  logic [2:0][63:0]       coef_rdata;
  logic [LANES-1:0][17:0] lane_a_re;
  logic [LANES-1:0][17:0] lane_a_im;
  logic [LANES-1:0][17:0] lane_b_re;
  logic [LANES-1:0][17:0] lane_b_im;
  logic [LANES-1:0][36:0] lane_product_re;
  logic [LANES-1:0][36:0] lane_product_im;

  zic_nlms #(
    .LANES (LANES)
  ) u_nlms (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .zone_id         (zone_id),
    .bc_valid        (bc_valid_q),
    .bc_kind         (bc_kind_q),
    .bc_band         (bc_band_q),
    .bc_tap          (bc_tap_q),
    .bc_beams        (bc_beams_q),
    .bc_adapt        (bc_adapt_q),
    .cfg_valid       (cfg_valid),
    .cfg_mu          (cfg[7:0]),
    .cfg_delta       (cfg[15:8]),
    .cfg_adapt_mode  (cfg[17:16]),
    .coef_read_en    (coef_read_en),
    .coef_read_addr  (coef_read_addr),
    .coef_write_en   (coef_write_en),
    .coef_write_addr (coef_write_addr),
    .coef_write_data (coef_write_data),
    .coef_rdata      (coef_rdata),
    .lane_a_re       (lane_a_re),
    .lane_a_im       (lane_a_im),
    .lane_b_re       (lane_b_re),
    .lane_b_im       (lane_b_im),
    .lane_product_re (lane_product_re),
    .lane_product_im (lane_product_im),
    .zo_valid        (zo_valid),
    .zo_ready        (zo_ready_q),
    .zo_data         (zo_data),
    .zo_band         (zo_band),
    .zs_ready        (zs_ready),
    .zs_drained      (zs_drained),
    .zs_done         (zs_done),
    .clear_done      (clear_done),
    .adapted         (adapted)
  );

  // Multiply lanes

  generate
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      zic_lane u_lane (
        .clk        (clk),
        .a_re       (lane_a_re[i]),
        .a_im       (lane_a_im[i]),
        .b_re       (lane_b_re[i]),
        .b_im       (lane_b_im[i]),
        .product_re (lane_product_re[i]),
        .product_im (lane_product_im[i])
      );
    end
  endgenerate

  // Memory BIST

  logic       bist_start_sync;
  logic       mbist_done;
  logic       bist_op_valid;
  logic       bist_op_write;
  logic [8:0] bist_addr;
  logic       bist_bg;
  logic       bist_value;
  logic       bist_clear;

  zic_sync #(
    .WIDTH (1)
  ) u_bist_start_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (bist_start),
    .q     (bist_start_sync)
  );

  zic_mbist u_mbist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bist_mode (bist_mode),
    .start     (bist_start_sync),
    .done      (mbist_done),
    .op_valid  (bist_op_valid),
    .op_write  (bist_op_write),
    .addr      (bist_addr),
    .bg        (bist_bg),
    .value     (bist_value),
    .clear     (bist_clear)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_done_q <= 1'b0;
      bist_fail_q <= 1'b0;
    end else begin
      bist_done_q <= mbist_done;
      bist_fail_q <= |macro_fail;
    end
  end

  assign bist_done = bist_done_q;
  assign bist_fail = bist_fail_q;

  // Coefficient macros, one per reference

  zic_sram #(
    .WORDS (512),
    .BITS  (64)
  ) u_coef0 (
    .clk           (clk),
    .a_en          (coef_read_en[0]),
    .a_we          (1'b0),
    .a_addr        (coef_read_addr),
    .a_wdata       (64'd0),
    .b_en          (coef_write_en[0]),
    .b_we          (1'b1),
    .b_addr        (coef_write_addr),
    .b_wdata       (coef_write_data),
    .rdata         (coef_rdata[0]),
    .bist_mode     (bist_mode),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_value    (bist_value),
    .bist_clear    (bist_clear),
    .bist_fail     (macro_fail[0])
  );

  zic_sram #(
    .WORDS (512),
    .BITS  (64)
  ) u_coef1 (
    .clk           (clk),
    .a_en          (coef_read_en[1]),
    .a_we          (1'b0),
    .a_addr        (coef_read_addr),
    .a_wdata       (64'd0),
    .b_en          (coef_write_en[1]),
    .b_we          (1'b1),
    .b_addr        (coef_write_addr),
    .b_wdata       (coef_write_data),
    .rdata         (coef_rdata[1]),
    .bist_mode     (bist_mode),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_value    (bist_value),
    .bist_clear    (bist_clear),
    .bist_fail     (macro_fail[1])
  );

  zic_sram #(
    .WORDS (512),
    .BITS  (64)
  ) u_coef2 (
    .clk           (clk),
    .a_en          (coef_read_en[2]),
    .a_we          (1'b0),
    .a_addr        (coef_read_addr),
    .a_wdata       (64'd0),
    .b_en          (coef_write_en[2]),
    .b_we          (1'b1),
    .b_addr        (coef_write_addr),
    .b_wdata       (coef_write_data),
    .rdata         (coef_rdata[2]),
    .bist_mode     (bist_mode),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_value    (bist_value),
    .bist_clear    (bist_clear),
    .bist_fail     (macro_fail[2])
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
