// Input port and frame sequencing

module zic_ingress (
  input  logic        clk,
  input  logic        rst_n,

  // filter-bank input
  input  logic        fb_in_valid,
  output logic        fb_in_ready,
  input  logic [31:0] fb_in_data,
  input  logic [7:0]  fb_in_tag,

  // ready conditions
  input  logic        enable,
  input  logic        weight_request,
  input  logic        band_released,

  // accepted samples
  output logic        sample_valid,
  output logic [31:0] sample_data,
  output logic [7:0]  sample_tag,
  output logic [3:0]  sample_slot,
  output logic        sample_last,

  output logic [7:0]  tag_errors
);

  logic       accept;
  logic       match;
  logic       tag_zero;
  logic       keep;
  logic       frame_end;
  logic       drop;
  logic [7:0] expected;
  logic [7:0] expected_next;
  logic [7:0] expected_plus;
  logic       discard;
  logic [3:0] frame;
  logic [5:0] band_limit;
  logic [5:0] band_limit_next;
  logic [4:0] band_bound;
  logic       ready_next;

  // check the tag at the port
  assign accept = fb_in_valid & fb_in_ready;
  assign match = fb_in_tag == expected;
  assign tag_zero = fb_in_tag == 8'd0;
  assign keep = accept & (match | tag_zero);
  assign frame_end = accept & match & (expected == 8'hff);
  assign drop = accept & !match & !discard;

  // select the next expected tag
  always_comb begin
    expected_next = expected;
    if (accept) begin
      if (match) begin
        expected_next = expected_plus;
      end else if (tag_zero) begin
        expected_next = 8'd1;
      end else begin
        expected_next = 8'd0;
      end
    end
  end

  // Bound the band of the next kept sample by the sequential successor. A
  // mismatch restarts at band 0, so it never exceeds the bound.
  assign expected_plus = expected + 8'd1;
  assign band_bound = accept ? expected_plus[7:3] : expected[7:3];

  // Count the bands of the previous frame whose update reads are done. The
  // count starts at 32 after reset, so the first frame is never held.
  always_comb begin
    band_limit_next = band_limit;
    if (frame_end) begin
      band_limit_next = 6'd0;
    end else if (band_released && band_limit != 6'd32) begin
      band_limit_next = band_limit + 6'd1;
    end
  end

  assign ready_next = enable & !weight_request & ({1'b0, band_bound} < band_limit_next);

  // sequence state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_in_ready <= 1'b0;
      expected <= 8'd0;
      discard <= 1'b0;
      frame <= 4'd0;
      band_limit <= 6'd32;
      tag_errors <= 8'd0;
      sample_valid <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      fb_in_ready <= ready_next;
      expected <= expected_next;
      band_limit <= band_limit_next;
      sample_valid <= keep;
      sample_last <= frame_end;

      // resynchronize on tag 0
      if (accept) begin
        discard <= !keep;
      end

      // advance the frame number
      if (frame_end) begin
        frame <= frame + 4'd1;
      end

      // count dropped frames
      if (drop && tag_errors != 8'hff) begin
        tag_errors <= tag_errors + 8'd1;
      end
    end
  end

  // sample register
  always_ff @(posedge clk) begin
    sample_data <= fb_in_data;
    sample_tag <= fb_in_tag;
    sample_slot <= frame;
  end

endmodule
