// Complex multiply lane

module zic_lane (
  input  logic               clk,
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic signed [17:0] b_re,
  input  logic signed [17:0] b_im,
  output logic signed [36:0] product_re,
  output logic signed [36:0] product_im
);

  logic signed [17:0] a_re_q;
  logic signed [17:0] a_im_q;
  logic signed [17:0] b_re_q;
  logic signed [17:0] b_im_q;

  logic signed [27:0] a_re_wide;
  logic signed [27:0] a_im_wide;
  logic signed [27:0] b_re_high;
  logic signed [27:0] b_im_high;
  logic signed [27:0] b_re_low;
  logic signed [27:0] b_im_low;

  logic signed [27:0] re_high_q;
  logic signed [27:0] re_low_q;
  logic signed [27:0] im_high_q;
  logic signed [27:0] im_low_q;

  logic signed [36:0] re_high_wide;
  logic signed [36:0] re_low_wide;
  logic signed [36:0] im_high_wide;
  logic signed [36:0] im_low_wide;

  // register the operands
  always_ff @(posedge clk) begin
    a_re_q <= a_re;
    a_im_q <= a_im;
    b_re_q <= b_re;
    b_im_q <= b_im;
  end

  // split b into a signed upper and an unsigned lower nine bits
  assign a_re_wide = 28'(a_re_q);
  assign a_im_wide = 28'(a_im_q);
  assign b_re_high = 28'($signed(b_re_q[17:9]));
  assign b_im_high = 28'($signed(b_im_q[17:9]));
  assign b_re_low = 28'(b_re_q[8:0]);
  assign b_im_low = 28'(b_im_q[8:0]);

  // form the partial sums of both halves
  always_ff @(posedge clk) begin
    re_high_q <= a_re_wide * b_re_high - a_im_wide * b_im_high;
    re_low_q <= a_re_wide * b_re_low - a_im_wide * b_im_low;
    im_high_q <= a_re_wide * b_im_high + a_im_wide * b_re_high;
    im_low_q <= a_re_wide * b_im_low + a_im_wide * b_re_low;
  end

  // combine the halves
  assign re_high_wide = 37'(re_high_q);
  assign re_low_wide = 37'(re_low_q);
  assign im_high_wide = 37'(im_high_q);
  assign im_low_wide = 37'(im_low_q);

  always_ff @(posedge clk) begin
    product_re <= (re_high_wide <<< 9) + re_low_wide;
    product_im <= (im_high_wide <<< 9) + im_low_wide;
  end

endmodule
