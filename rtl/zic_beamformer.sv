// Beamformer with weight memory

module zic_beamformer (
  input  logic        clk,
  input  logic        rst_n,

  // accepted samples
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  input  logic [7:0]  sample_tag,
  input  logic [3:0]  sample_slot,
  input  logic        sample_last,

  // memory initialization
  input  logic        init_busy,
  input  logic [8:0]  init_address,

  // weight access from the ring node
  input  logic        weight_request,
  input  logic        weight_write,
  input  logic [7:0]  weight_address,
  input  logic [31:0] weight_wdata,
  output logic        weight_done,
  output logic [31:0] weight_rdata,

  // formed beams
  output logic        beam_valid,
  output logic [1:0]  beam_seat,
  output logic [4:0]  beam_band,
  output logic [3:0]  beam_slot,
  output logic        beam_last,
  output logic [31:0] beam_data,

  // memory test
  input  logic        bist_mode,
  input  logic        bist_op_valid,
  input  logic        bist_op_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_background,
  input  logic        bist_value,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam logic [31:0] DEFAULT_WEIGHT = 32'h4000_0000;

  logic        pending;
  logic        pending_write;
  logic [7:0]  pending_address;
  logic [31:0] pending_data;
  logic        execute;
  logic        execute_delayed;
  logic        init_write;
  logic        port_b_enable;
  logic        port_b_write;
  logic [7:0]  port_b_address;
  logic [31:0] port_b_wdata;
  logic [7:0]  read_address;
  logic [31:0] weight;

  logic        stage1_valid;
  logic [31:0] stage1_data;
  logic [7:0]  stage1_tag;
  logic [3:0]  stage1_slot;
  logic        stage1_last;

  logic        stage2_valid;
  logic [31:0] stage2_data;
  logic [7:0]  stage2_tag;
  logic [3:0]  stage2_slot;
  logic        stage2_last;

  logic        stage3_valid;
  logic [7:0]  stage3_tag;
  logic [3:0]  stage3_slot;
  logic        stage3_last;
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;
  logic signed [7:0]  sample_re_high;
  logic signed [8:0]  sample_re_low;
  logic signed [7:0]  sample_im_high;
  logic signed [8:0]  sample_im_low;
  logic signed [23:0] product_rr_high;
  logic signed [23:0] product_rr_low;
  logic signed [23:0] product_ii_high;
  logic signed [23:0] product_ii_low;
  logic signed [23:0] product_ri_high;
  logic signed [23:0] product_ri_low;
  logic signed [23:0] product_ir_high;
  logic signed [23:0] product_ir_low;

  logic        stage4_valid;
  logic [7:0]  stage4_tag;
  logic [3:0]  stage4_slot;
  logic        stage4_last;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic signed [32:0] partial_re;
  logic signed [32:0] partial_im;

  logic        stage5_valid;
  logic [7:1]  stage5_tag;
  logic [3:0]  stage5_slot;
  logic        stage5_last;
  logic signed [33:0] total_re;
  logic signed [33:0] total_im;

  // clamp a shifted sum to Q1.15
  function automatic logic [15:0] saturate(input logic signed [33:0] value);
    logic signed [18:0] shifted;
    shifted = 19'(value >>> 15);
    if (shifted > 19'sd32767) begin
      saturate = 16'h7fff;
    end else if (shifted < -19'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = shifted[15:0];
    end
  endfunction

  // hold a ring access until a free cycle
  assign execute = pending & !init_busy & !sample_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      execute_delayed <= 1'b0;
      weight_done <= 1'b0;
    end else begin
      if (weight_request) begin
        pending <= 1'b1;
      end else if (execute) begin
        pending <= 1'b0;
      end
      execute_delayed <= execute;
      weight_done <= execute_delayed;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_request) begin
      pending_write <= weight_write;
      pending_address <= weight_address;
      pending_data <= weight_wdata;
    end
  end

  assign weight_rdata = weight;

  // merge initialization and ring accesses on port b
  assign init_write = init_busy & !init_address[8];
  assign port_b_enable = init_write | execute;
  assign port_b_write = init_busy | pending_write;
  assign port_b_address = init_busy ? init_address[7:0] : pending_address;
  assign port_b_wdata = init_busy ? DEFAULT_WEIGHT : pending_data;

  // read the weight of each sample
  assign read_address = {sample_tag[2:1], sample_tag[7:3], sample_tag[0]};

  zic_sram #(.WORDS(256), .BITS(32)) u_weights (
    .clk           (clk),
    .a_en          (sample_valid),
    .a_we          (1'b0),
    .a_addr        (read_address),
    .a_wdata       (32'd0),
    .b_en          (port_b_enable),
    .b_we          (port_b_write),
    .b_addr        (port_b_address),
    .b_wdata       (port_b_wdata),
    .rdata         (weight),
    .bist_mode     (bist_mode),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_address),
    .bist_bg       (bist_background),
    .bist_value    (bist_value),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

  // pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      beam_valid <= 1'b0;
    end else begin
      stage1_valid <= sample_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid & stage4_tag[0];
      beam_valid <= stage5_valid;
    end
  end

  // wait for the weight
  always_ff @(posedge clk) begin
    stage1_data <= sample_data;
    stage1_tag <= sample_tag;
    stage1_slot <= sample_slot;
    stage1_last <= sample_last;
    stage2_data <= stage1_data;
    stage2_tag <= stage1_tag;
    stage2_slot <= stage1_slot;
    stage2_last <= stage1_last;
  end

  // Multiply weight and sample in 16 by 8 halves to keep the multiplier
  // depth within the cycle. The halves are exact and summed in the next stage.
  assign weight_re = weight[31:16];
  assign weight_im = weight[15:0];
  assign sample_re_high = stage2_data[31:24];
  assign sample_re_low = {1'b0, stage2_data[23:16]};
  assign sample_im_high = stage2_data[15:8];
  assign sample_im_low = {1'b0, stage2_data[7:0]};

  always_ff @(posedge clk) begin
    product_rr_high <= weight_re * sample_re_high;
    product_rr_low <= 24'(weight_re * sample_re_low);
    product_ii_high <= weight_im * sample_im_high;
    product_ii_low <= 24'(weight_im * sample_im_low);
    product_ri_high <= weight_re * sample_im_high;
    product_ri_low <= 24'(weight_re * sample_im_low);
    product_ir_high <= weight_im * sample_re_high;
    product_ir_low <= 24'(weight_im * sample_re_low);
    stage3_tag <= stage2_tag;
    stage3_slot <= stage2_slot;
    stage3_last <= stage2_last;
  end

  // form the complex product
  always_ff @(posedge clk) begin
    sum_re <= (33'(product_rr_high) <<< 8) + 33'(product_rr_low) - (33'(product_ii_high) <<< 8) - 33'(product_ii_low);
    sum_im <= (33'(product_ri_high) <<< 8) + 33'(product_ri_low) + (33'(product_ir_high) <<< 8) + 33'(product_ir_low);
    stage4_tag <= stage3_tag;
    stage4_slot <= stage3_slot;
    stage4_last <= stage3_last;
  end

  // add the two microphones of a seat
  always_ff @(posedge clk) begin
    if (stage4_valid && !stage4_tag[0]) begin
      partial_re <= sum_re;
      partial_im <= sum_im;
    end
    total_re <= 34'(partial_re) + 34'(sum_re);
    total_im <= 34'(partial_im) + 34'(sum_im);
    stage5_tag <= stage4_tag[7:1];
    stage5_slot <= stage4_slot;
    stage5_last <= stage4_last;
  end

  // scale and saturate the beam
  always_ff @(posedge clk) begin
    beam_data <= {saturate(total_re), saturate(total_im)};
    beam_seat <= stage5_tag[2:1];
    beam_band <= stage5_tag[7:3];
    beam_slot <= stage5_slot;
    beam_last <= stage5_last;
  end

endmodule
