// Frame phase probe

// Bound into zic_top for the power baseline only, never part of the
// testbench: it prints one line for each accepted input, each zone's frame
// end and each output, with the clk cycle counted from time 0.
module zic_phase_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       fb_in_valid,
  input logic       fb_in_ready,
  input logic [7:0] fb_in_tag,
  input logic       fb_out_valid,
  input logic       fb_out_ready,
  input logic [3:0] zs_done,
  input logic       bist_mode,
  input logic       bist_start,
  input logic       bist_done
);

  longint cycle = 0;
  logic   bist_start_last = 1'b0;
  logic   bist_done_last = 1'b0;

  // count every rising edge of clk
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fb_in_valid && fb_in_ready) begin
      $display("PHASE input %0d tag %0d", cycle, fb_in_tag);
    end
    for (int zone = 0; zone < 4; zone++) begin
      if (zs_done[zone]) begin
        $display("PHASE done %0d zone %0d", cycle, zone);
      end
    end
    if (fb_out_valid && fb_out_ready) begin
      $display("PHASE output %0d", cycle);
    end
    bist_start_last <= bist_start;
    bist_done_last <= bist_done;
    if (bist_mode && bist_start && !bist_start_last) begin
      $display("PHASE bist_start %0d", cycle);
    end
    if (bist_done && !bist_done_last) begin
      $display("PHASE bist_done %0d", cycle);
    end
  end

  // mark each reset release
  always @(posedge rst_n) begin
    $display("PHASE reset_release %0d", cycle);
  end

endmodule

bind zic_top zic_phase_probe u_phase_probe (.*);

// Clock gate for Verilator, from the cell's Liberty function: the latch is
// open while CLK is low and holds GATE or SCE.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
