// Beam history memories

module zic_history (
  input  logic         clk,
  input  logic         rst_n,

  // memory initialization
  output logic         init_busy,
  output logic [8:0]   init_address,

  // formed beams
  input  logic         beam_valid,
  input  logic [1:0]   beam_seat,
  input  logic [4:0]   beam_band,
  input  logic [3:0]   beam_slot,
  input  logic         beam_last,
  input  logic [31:0]  beam_data,
  output logic         frame_written,

  // broadcast reads
  input  logic         read_enable,
  input  logic [8:0]   read_address,
  output logic [127:0] read_data,

  // memory test
  input  logic         bist_mode,
  input  logic         bist_op_valid,
  input  logic         bist_op_write,
  input  logic [8:0]   bist_address,
  input  logic         bist_background,
  input  logic         bist_value,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail
);

  logic [9:0]  init_count;
  logic [3:0]  hold_valid;
  logic        hold_last;
  logic [8:0]  hold_address [4];
  logic [31:0] hold_data [4];
  logic [3:0]  write_enable;
  logic [8:0]  write_address [4];
  logic [31:0] write_data [4];

  // count the initialization cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= 10'd0;
    end else if (init_busy) begin
      init_count <= init_count + 10'd1;
    end
  end

  assign init_busy = !init_count[9];
  assign init_address = init_count[8:0];

  // Hold each beam until a cycle without a broadcast read. Beams of one seat
  // are at least eight cycles apart, so one register per memory is enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 4'd0;
      frame_written <= 1'b0;
    end else begin
      for (int seat = 0; seat < 4; seat++) begin
        if (beam_valid && beam_seat == 2'(seat)) begin
          hold_valid[seat] <= 1'b1;
        end else if (write_enable[seat]) begin
          hold_valid[seat] <= 1'b0;
        end
      end
      frame_written <= write_enable[3] & hold_valid[3] & hold_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int seat = 0; seat < 4; seat++) begin
      if (beam_valid && beam_seat == 2'(seat)) begin
        hold_address[seat] <= {beam_slot, beam_band};
        hold_data[seat] <= beam_data;
      end
    end
    if (beam_valid && beam_seat == 2'd3) begin
      hold_last <= beam_last;
    end
  end

  // write beams or clear on port b
  always_comb begin
    for (int seat = 0; seat < 4; seat++) begin
      write_enable[seat] = !read_enable & (init_busy | hold_valid[seat]);
      write_address[seat] = init_busy ? init_address : hold_address[seat];
      write_data[seat] = init_busy ? 32'd0 : hold_data[seat];
    end
  end

  // one memory per seat
  zic_sram #(.WORDS(512), .BITS(32)) u_hist0 (
    .clk           (clk),
    .a_en          (read_enable),
    .a_we          (1'b0),
    .a_addr        (read_address),
    .a_wdata       (32'd0),
    .b_en          (write_enable[0]),
    .b_we          (1'b1),
    .b_addr        (write_address[0]),
    .b_wdata       (write_data[0]),
    .rdata         (read_data[31:0]),
    .bist_mode     (bist_mode),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_address),
    .bist_bg       (bist_background),
    .bist_value    (bist_value),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[0])
  );

  zic_sram #(.WORDS(512), .BITS(32)) u_hist1 (
    .clk           (clk),
    .a_en          (read_enable),
    .a_we          (1'b0),
    .a_addr        (read_address),
    .a_wdata       (32'd0),
    .b_en          (write_enable[1]),
    .b_we          (1'b1),
    .b_addr        (write_address[1]),
    .b_wdata       (write_data[1]),
    .rdata         (read_data[63:32]),
    .bist_mode     (bist_mode),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_address),
    .bist_bg       (bist_background),
    .bist_value    (bist_value),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[1])
  );

  zic_sram #(.WORDS(512), .BITS(32)) u_hist2 (
    .clk           (clk),
    .a_en          (read_enable),
    .a_we          (1'b0),
    .a_addr        (read_address),
    .a_wdata       (32'd0),
    .b_en          (write_enable[2]),
    .b_we          (1'b1),
    .b_addr        (write_address[2]),
    .b_wdata       (write_data[2]),
    .rdata         (read_data[95:64]),
    .bist_mode     (bist_mode),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_address),
    .bist_bg       (bist_background),
    .bist_value    (bist_value),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[2])
  );

  zic_sram #(.WORDS(512), .BITS(32)) u_hist3 (
    .clk           (clk),
    .a_en          (read_enable),
    .a_we          (1'b0),
    .a_addr        (read_address),
    .a_wdata       (32'd0),
    .b_en          (write_enable[3]),
    .b_we          (1'b1),
    .b_addr        (write_address[3]),
    .b_wdata       (write_data[3]),
    .rdata         (read_data[127:96]),
    .bist_mode     (bist_mode),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_address),
    .bist_bg       (bist_background),
    .bist_value    (bist_value),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[3])
  );

endmodule
