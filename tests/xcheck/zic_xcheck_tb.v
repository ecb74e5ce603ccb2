// Four-state reset testbench
`timescale 1ns/1ps

module zic_xcheck_tb;

  localparam real CLK_PERIOD = 8.68;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 13.37;
  localparam real RESET_NS = 160.0;
  localparam integer CYCLES = 1000;
  localparam integer FRAME_INPUTS = 256;
  localparam integer FRAME_OUTPUTS = 128;
  localparam integer FRAME_CYCLES = 2000;
  localparam integer OUTPUT_CYCLES = 6000;
  localparam integer REPORT_LIMIT = 20;

  reg clk;
  reg rst_n;
  reg ring_clk;
  reg ring_rst_n;
  reg fb_in_valid;
  reg [31:0] fb_in_data;
  reg [7:0] fb_in_tag;
  reg fb_out_ready;
  reg [7:0] ring_in_data;
  reg ring_in_frame;
  reg scan_en;
  reg test_mode;
  reg [31:0] scan_in;
  reg bist_mode;
  reg bist_start;

  wire fb_in_ready;
  wire fb_out_valid;
  wire [31:0] fb_out_data;
  wire [6:0] fb_out_tag;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire [31:0] scan_out;
  wire bist_done;
  wire bist_fail;

  reg released;
  reg checking;
  integer cycle;
  integer checks;
  integer errors;
  integer ready_cycle;
  integer zone_ready_cycle;
  integer inputs;
  integer outputs;
  integer wait_cycles;
  integer seed;

  zic_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fb_in_valid    (fb_in_valid),
    .fb_in_ready    (fb_in_ready),
    .fb_in_data     (fb_in_data),
    .fb_in_tag      (fb_in_tag),
    .fb_out_valid   (fb_out_valid),
    .fb_out_ready   (fb_out_ready),
    .fb_out_data    (fb_out_data),
    .fb_out_tag     (fb_out_tag),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // Control outputs must be 0 or 1 in every cycle after the release:
  // fb_in_ready, fb_out_valid, ring_out_data, ring_out_frame, scan_out,
  // bist_done, bist_fail, and at each zone zo_valid, zs_ready, zs_drained,
  // zs_done, ring_out_data, ring_out_frame, scan_out, bist_done, bist_fail.
  // Data outputs are undefined while their valid is 0, so fb_out_data and
  // fb_out_tag are checked only with fb_out_valid 1, and zo_data and zo_band
  // only with the zone's zo_valid 1.

  // Drive the clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0) clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end
  end

  // Report one unknown output
  task report;
    input [8*24-1:0] name;
    input [127:0] value;
    begin
      errors = errors + 1;
      if (errors <= REPORT_LIMIT) begin
        $display("cycle %0d: %0s is %h", cycle, name, value);
      end
    end
  endtask

  // Check one output
  task check_known;
    input [8*24-1:0] name;
    input [127:0] value;
    begin
      checks = checks + 1;
      if (^value === 1'bx) begin
        report(name, value);
      end
    end
  endtask

  // Check one zone's outputs
  task check_zone;
    input [8*24-1:0] name;
    input zo_valid;
    input [31:0] zo_data;
    input [4:0] zo_band;
    input zs_ready;
    input zs_drained;
    input zs_done;
    input [7:0] zone_ring_data;
    input zone_ring_frame;
    input [5:0] zone_scan_out;
    input zone_bist_done;
    input zone_bist_fail;
    begin
      checks = checks + 1;
      if (^{zo_valid, zs_ready, zs_drained, zs_done, zone_ring_data, zone_ring_frame,
            zone_scan_out, zone_bist_done, zone_bist_fail} === 1'bx) begin
        report({name, " control"}, {zo_valid, zs_ready, zs_drained, zs_done, zone_ring_data,
                      zone_ring_frame, zone_scan_out, zone_bist_done, zone_bist_fail});
      end
      if (zo_valid === 1'b1 && ^{zo_data, zo_band} === 1'bx) begin
        report({name, " data"}, {zo_data, zo_band});
      end
    end
  endtask

  // Check every output in the middle of each clk cycle
  always @(negedge clk) begin
    if (checking) begin
      check_known("fb_in_ready", fb_in_ready);
      check_known("fb_out_valid", fb_out_valid);
      check_known("ring_out_data", ring_out_data);
      check_known("ring_out_frame", ring_out_frame);
      check_known("scan_out", scan_out);
      check_known("bist_done", bist_done);
      check_known("bist_fail", bist_fail);
      if (fb_out_valid === 1'b1) begin
        check_known("fb_out_data", fb_out_data);
        check_known("fb_out_tag", fb_out_tag);
      end
      check_zone("zone 0", dut.u_zone0.zo_valid, dut.u_zone0.zo_data, dut.u_zone0.zo_band,
        dut.u_zone0.zs_ready, dut.u_zone0.zs_drained, dut.u_zone0.zs_done,
        dut.u_zone0.ring_out_data, dut.u_zone0.ring_out_frame, dut.u_zone0.scan_out,
        dut.u_zone0.bist_done, dut.u_zone0.bist_fail);
      check_zone("zone 1", dut.u_zone1.zo_valid, dut.u_zone1.zo_data, dut.u_zone1.zo_band,
        dut.u_zone1.zs_ready, dut.u_zone1.zs_drained, dut.u_zone1.zs_done,
        dut.u_zone1.ring_out_data, dut.u_zone1.ring_out_frame, dut.u_zone1.scan_out,
        dut.u_zone1.bist_done, dut.u_zone1.bist_fail);
      check_zone("zone 2", dut.u_zone2.zo_valid, dut.u_zone2.zo_data, dut.u_zone2.zo_band,
        dut.u_zone2.zs_ready, dut.u_zone2.zs_drained, dut.u_zone2.zs_done,
        dut.u_zone2.ring_out_data, dut.u_zone2.ring_out_frame, dut.u_zone2.scan_out,
        dut.u_zone2.bist_done, dut.u_zone2.bist_fail);
      check_zone("zone 3", dut.u_zone3.zo_valid, dut.u_zone3.zo_data, dut.u_zone3.zo_band,
        dut.u_zone3.zs_ready, dut.u_zone3.zs_drained, dut.u_zone3.zs_done,
        dut.u_zone3.ring_out_data, dut.u_zone3.ring_out_frame, dut.u_zone3.scan_out,
        dut.u_zone3.bist_done, dut.u_zone3.bist_fail);
    end

    // count errors taken at the next rising edge
    if (fb_out_valid === 1'b1 && fb_out_ready === 1'b1) begin
      outputs = outputs + 1;
    end

    // No port accepts or offers a transfer during the reset
    if (!released && cycle > 0 && (fb_in_ready !== 1'b0 || fb_out_valid !== 1'b0)) begin
      report("ready or valid in reset", {fb_in_ready, fb_out_valid});
    end
  end

  // Check the ring outputs also in the middle of each ring_clk cycle
  always @(negedge ring_clk) begin
    if (checking) begin
      check_known("ring_out_data", ring_out_data);
      check_known("ring_out_frame", ring_out_frame);
    end
  end

  // Count cycles and note when the design becomes ready
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (released && ready_cycle < 0 && fb_in_ready === 1'b1) begin
      ready_cycle <= cycle;
    end
    if (released && zone_ready_cycle < 0
        && {dut.u_zone0.zs_ready, dut.u_zone1.zs_ready, dut.u_zone2.zs_ready, dut.u_zone3.zs_ready} === 4'b1111) begin
      zone_ready_cycle <= cycle;
    end
  end

  // Assert both resets, release them and watch the outputs
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fb_in_valid = 1'b0;
    fb_in_data = 32'd0;
    fb_in_tag = 8'd0;
    fb_out_ready = 1'b0;
    ring_in_data = 8'd0;
    ring_in_frame = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 32'd0;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    released = 1'b0;
    checking = 1'b0;
    cycle = 0;
    checks = 0;
    errors = 0;
    ready_cycle = -1;
    zone_ready_cycle = -1;
    outputs = 0;
    seed = 7;
    $display("Asserting rst_n and ring_rst_n for %0.1f ns", RESET_NS);

    // release between clock edges
    #(RESET_NS + 1.3);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    cycle = 0;
    $display("Released both resets at %0.2f ns", $realtime);
    @(negedge clk);
    checking = 1'b1;

    // run past the memory initialization and the reload
    repeat (CYCLES) begin
      @(posedge clk);
      if (cycle % 200 == 0) begin
        $display("cycle %0d, %0d checks, %0d unknown", cycle, checks, errors);
        $fflush;
      end
    end

    if (ready_cycle < 0) begin
      $display("fb_in_ready never rose within %0d cycles", CYCLES);
      errors = errors + 1;
    end else begin
      $display("fb_in_ready rose %0d cycles after the release", ready_cycle);
    end
    if (zone_ready_cycle < 0) begin
      $display("zs_ready of some zone never rose within %0d cycles", CYCLES);
      errors = errors + 1;
    end else begin
      $display("zs_ready of all zones rose %0d cycles after the release", zone_ready_cycle);
    end

    // Send one frame, decided at the falling edge because fb_in_ready
    // only changes at the rising edge
    inputs = 0;
    wait_cycles = 0;
    fb_out_ready = 1'b1;
    while (inputs < FRAME_INPUTS && wait_cycles < FRAME_CYCLES) begin
      @(negedge clk);
      fb_in_valid = 1'b1;
      fb_in_tag = inputs[7:0];
      fb_in_data = $random(seed);
      if (fb_in_ready === 1'b1) begin
        inputs = inputs + 1;
      end
      wait_cycles = wait_cycles + 1;
    end
    @(negedge clk);
    fb_in_valid = 1'b0;
    $display("cycle %0d: %0d inputs sent", cycle, inputs);
    $fflush;

    // wait for the frame's errors
    wait_cycles = 0;
    while (outputs < FRAME_OUTPUTS && wait_cycles < OUTPUT_CYCLES) begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
      if (wait_cycles % 1000 == 0) begin
        $display("cycle %0d, %0d checks, %0d unknown, %0d outputs", cycle, checks, errors, outputs);
        $fflush;
      end
    end
    repeat (8) begin
      @(posedge clk);
    end
    if (inputs != FRAME_INPUTS || outputs != FRAME_OUTPUTS) begin
      $display("%0d of %0d inputs taken, %0d of %0d outputs seen", inputs, FRAME_INPUTS, outputs, FRAME_OUTPUTS);
      errors = errors + 1;
    end else begin
      $display("cycle %0d: all %0d outputs of the frame seen", cycle, outputs);
    end

    if (errors == 0 && checks > 0) begin
      $display("PASS: %0d checks over %0d cycles, no control output unknown", checks, cycle);
    end else begin
      $display("FAIL: %0d of %0d checks found an unknown output, a missing ready or missing outputs", errors, checks);
    end
    $finish;
  end

endmodule
