// Top scan shift testbench
`timescale 1ns/10ps

module zic_top_scan_tb;

  localparam integer CHAINS = 32;
  localparam integer PERIOD = 40;
  localparam integer MAX_CYCLES = 4096;

  reg clk;
  reg rst_n;
  reg scan_en;
  reg test_mode;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  integer lengths [0:CHAINS-1];
  integer listed [0:CHAINS-1];
  integer wrong_flops [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] sent [0:CHAINS-1];
  integer cycles;
  integer value;
  reg [8*16-1:0] option;
  integer chain;
  integer cycle;
  integer checked;
  integer errors;
  integer flops_checked;
  integer flop_errors;
  integer chains_wrong;
  reg [31:0] lfsr;
  reg [CHAINS-1:0] seen;

  // Shift mode gives both clocks the tester's waveform
  zic_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fb_in_valid    (1'b0),
    .fb_in_ready    (),
    .fb_in_data     (32'd0),
    .fb_in_tag      (8'd0),
    .fb_out_valid   (),
    .fb_out_ready   (1'b0),
    .fb_out_data    (),
    .fb_out_tag     (),
    .ring_clk       (clk),
    .ring_rst_n     (rst_n),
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
`include "scan_top_annotate.vh"
`endif
  end

  // Compare one flop with the bit shifted into its place
  task check_flop;
    input integer flop_chain;
    input integer position;
    input flop_value;
    begin
      flops_checked = flops_checked + 1;
      listed[flop_chain] = listed[flop_chain] + 1;
      if (flop_value !== sent[flop_chain][cycles - 2 - position]) begin
        flop_errors = flop_errors + 1;
        if (wrong_flops[flop_chain] == 0) begin
          $display("chain %0d: flop %0d holds %b, expected %b", flop_chain, position,
            flop_value, sent[flop_chain][cycles - 2 - position]);
        end
        wrong_flops[flop_chain] = wrong_flops[flop_chain] + 1;
      end
    end
  endtask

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
      listed[chain] = 0;
      wrong_flops[chain] = 0;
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
    lfsr = 32'h5b2c9e17;
    errors = 0;
    checked = 0;
    flops_checked = 0;
    flop_errors = 0;
    seen = {CHAINS{1'b0}};
    #1;
    $display("Shifting %0d cycles through %0d chains", cycles, CHAINS);
    $fflush;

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
        $fflush;
      end
    end

    // Compare every listed flop with the bit shifted into its place
    #1;
`ifdef CONTENTS
`include "scan_top_contents.vh"
`endif
    chains_wrong = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (listed[chain] != lengths[chain]) begin
        $display("chain %0d: %0d flops listed, length %0d", chain, listed[chain], lengths[chain]);
        flop_errors = flop_errors + 1;
      end
      if (seen[chain] || wrong_flops[chain] != 0) begin
        chains_wrong = chains_wrong + 1;
      end
    end
    $display("Contents: %0d flops checked, %0d wrong", flops_checked, flop_errors);

    if (errors == 0 && checked > 0 && flop_errors == 0 && flops_checked > 0) begin
      $display("PASS: %0d bits through %0d chains, %0d flops in place", checked, CHAINS, flops_checked);
    end else begin
      $display("FAIL: %0d of %0d bits wrong at scan_out, %0d of %0d flops wrong, %0d chains affected",
        errors, checked, flop_errors, flops_checked, chains_wrong);
    end
    $finish;
  end

endmodule
