// Memory BIST collar

module zic_bist_collar #(
  parameter  int WORDS = 512,
  parameter  int BITS = 32,
  localparam int ADDR = $clog2(WORDS)
) (
  input  logic            clk,

  // controller operation
  input  logic            bist_op_valid,
  input  logic            bist_op_write,
  input  logic [8:0]      bist_addr,
  input  logic            bist_bg,
  input  logic            bist_value,
  input  logic            bist_clear,

  // macro BIST port
  output logic            macro_men,
  output logic            macro_wen,
  output logic            macro_ren,
  output logic [ADDR-1:0] macro_addr,
  output logic [BITS-1:0] macro_din,

  // capture register
  input  logic [BITS-1:0] rdata,

  output logic            bist_fail
);

  logic            in_range;
  logic            issue_valid;
  logic            issue_write;
  logic            issue_even;
  logic            issue_odd;
  logic            issue_clear;
  logic            wait_check;
  logic            wait_even;
  logic            wait_odd;
  logic            check;
  logic            check_even;
  logic            check_odd;
  logic [BITS-1:0] expected;
  logic            mismatch;

  // skip the upper half on a 256-word macro
  if (WORDS < 512) begin : g_short
    assign in_range = bist_addr[8:ADDR] == '0;
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // register the operation beside the macro
  always_ff @(posedge clk) begin
    issue_valid <= bist_op_valid & in_range;
    issue_write <= bist_op_write;
    macro_addr <= bist_addr[ADDR-1:0];
    issue_even <= bist_value ^ (bist_bg & bist_addr[0]);
    issue_odd <= bist_value ^ (bist_bg & !bist_addr[0]);
    issue_clear <= bist_clear;
  end

  // drive the BIST port
  assign macro_men = issue_valid;
  assign macro_wen = issue_write;
  assign macro_ren = !issue_write;
  for (genvar i = 0; i < BITS; i++) begin : g_din
    assign macro_din[i] = (i % 2 == 0) ? issue_even : issue_odd;
  end

  // follow each read to its capture
  always_ff @(posedge clk) begin
    wait_check <= issue_valid & !issue_write;
    wait_even <= issue_even;
    wait_odd <= issue_odd;
    check <= wait_check;
    check_even <= wait_even;
    check_odd <= wait_odd;
  end

  // compare two cycles after the read
  for (genvar i = 0; i < BITS; i++) begin : g_expected
    assign expected[i] = (i % 2 == 0) ? check_even : check_odd;
  end
  assign mismatch = |(rdata ^ expected);

  // hold the first failure
  always_ff @(posedge clk) begin
    if (issue_clear) begin
      bist_fail <= 1'b0;
    end else if (check & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
