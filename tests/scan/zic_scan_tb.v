// Zone scan shift testbench
`timescale 1ns/10ps

module zic_scan_tb;

  localparam integer CHAINS = 6;
  localparam integer PERIOD = 40;
  localparam integer MAX_CYCLES = 4096;

  reg clk;
  reg rst_n;
  reg scan_en;
  reg test_mode;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  integer lengths [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] sent [0:CHAINS-1];
  integer cycles;
  integer value;
  reg [8*16-1:0] option;
  integer chain;
  integer cycle;
  integer checked;
  integer errors;
  reg [31:0] lfsr;
  reg [CHAINS-1:0] seen;

  // Shift mode gives both clocks the tester's waveform
  zic_zone dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (clk),
    .ring_rst_n     (rst_n),
    .zone_id        (2'd0),
    .bc_valid       (1'b0),
    .bc_kind        (2'd0),
    .bc_band        (5'd0),
    .bc_tap         (4'd0),
    .bc_beams       (128'd0),
    .bc_adapt       (4'd0),
    .zo_valid       (),
    .zo_ready       (1'b0),
    .zo_data        (),
    .zo_band        (),
    .zs_ready       (),
    .zs_drained     (),
    .zs_done        (),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (),
    .ring_out_frame (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_mode      (1'b0),
    .bist_start     (1'b0),
    .bist_done      (),
    .bist_fail      ()
  );

  // Annotate clock-to-output delays
  // Flops behind a clock gate or buffer see their edge some delta cycles
  // after flops on the root clock, so without a delay on Q a shift could skip
  // a stage.
  initial begin
`ifdef ANNOTATE
`include "scan_shift_annotate.vh"
`endif
  end

  // Read the chain lengths
  initial begin
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(option, "length%0d=%%d", chain);
      if (!$value$plusargs(option, value)) begin
        $display("FAIL: no length for chain %0d", chain);
        $finish;
      end
      lengths[chain] = value;
      if (lengths[chain] + 16 > cycles) begin
        cycles = lengths[chain] + 16;
      end
    end
    cycles = 2 * cycles;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: chains longer than the bench holds");
      $finish;
    end
  end

  // Drive the clock
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2) clk = ~clk;
    end
  end

  // Shift a random stream through every chain
  initial begin
    rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = {CHAINS{1'b0}};
    lfsr = 32'h1d872b41;
    errors = 0;
    checked = 0;
    seen = {CHAINS{1'b0}};
    #1;
    $display("Shifting %0d cycles, chain lengths %0d %0d %0d %0d %0d %0d", cycles,
      lengths[0], lengths[1], lengths[2], lengths[3], lengths[4], lengths[5]);

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      // Apply the next bits on the falling edge
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
        sent[chain][cycle] = lfsr[0];
      end

      // Compare each output with the bit sent one chain length earlier
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= lengths[chain]) begin
          checked = checked + 1;
          if (scan_out[chain] !== sent[chain][cycle - lengths[chain]]) begin
            errors = errors + 1;
            if (!seen[chain]) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle,
                scan_out[chain], sent[chain][cycle - lengths[chain]]);
            end
            seen[chain] = 1'b1;
          end
        end
      end
      if (cycle % 256 == 0) begin
        $display("cycle %0d, %0d bits checked, %0d wrong", cycle, checked, errors);
      end
    end

    if (errors == 0 && checked > 0) begin
      $display("PASS: %0d bits through %0d chains", checked, CHAINS);
    end else begin
      $display("FAIL: %0d of %0d bits wrong", errors, checked);
    end
    $finish;
  end

endmodule
