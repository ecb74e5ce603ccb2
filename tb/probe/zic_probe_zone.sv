// Error stream timing probe of zic_zone

// Delay from the F_b slot of tap 15 to the first show of the error of band b,
// grouped by the cycle in which the word before it was taken
module zic_probe_error_timing (
  input logic       clk,
  input logic       rst_n,
  input logic       bc_valid,
  input logic [1:0] bc_kind,
  input logic [4:0] bc_band,
  input logic [3:0] bc_tap,
  input logic       zo_valid,
  input logic       zo_ready,
  input logic [4:0] zo_band,
  input logic       error_write
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint NEVER = -1000000;

  typedef struct {
    longint slot;
    int band;
  } slot_t;

  longint cycle = 0;
  slot_t pending[$];
  bit showing = 1'b0;
  bit valid_last = 1'b0;
  longint last_take = NEVER;
  int words[int];
  int delay_min[int];
  int delay_max[int];
  int low_before[int];
  int band_errors = 0;
  int orphans = 0;
  longint written[$];
  int buffer_min = 1000;
  int buffer_max = -1000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // values are sampled in the middle of the cycle they belong to
  always @(negedge clk) begin
    slot_t head;
    int taken;
    int delay;
    int key;
    if (!rst_n) begin
      pending.delete();
      written.delete();
      showing = 1'b0;
      valid_last = 1'b0;
      last_take = NEVER;
    end else begin
      if (bc_valid && bc_kind == 2'd1 && bc_tap == 4'd15) begin
        pending.push_back('{cycle, int'(bc_band)});
        written.push_back(cycle);
      end

      // the error is in the buffer from the cycle after its write
      if (error_write && written.size() > 0) begin
        key = int'(cycle + 1 - written.pop_front());
        buffer_min = (key < buffer_min) ? key : buffer_min;
        buffer_max = (key > buffer_max) ? key : buffer_max;
      end
      if (zo_valid) begin
        if (!showing) begin
          showing = 1'b1;
          if (pending.size() == 0) begin
            orphans++;
          end else begin
            head = pending.pop_front();
            if (int'(zo_band) != head.band) begin
              band_errors++;
            end
            taken = (last_take == NEVER) ? -1000 : int'(last_take - head.slot);
            delay = int'(cycle - head.slot);
            key = (taken < 0) ? -1 : taken;
            if (!words.exists(key)) begin
              words[key] = 0;
              delay_min[key] = delay;
              delay_max[key] = delay;
              low_before[key] = 0;
            end
            words[key]++;
            delay_min[key] = (delay < delay_min[key]) ? delay : delay_min[key];
            delay_max[key] = (delay > delay_max[key]) ? delay : delay_max[key];
            if (!valid_last) begin
              low_before[key]++;
            end
          end
        end
        if (zo_ready) begin
          last_take = cycle;
          showing = 1'b0;
        end
      end
      valid_last = zo_valid;
    end
  end

  function automatic void report(string source);
    foreach (words[key]) begin
      $display("PROBE errstream source=%s taken=%0d words=%0d delay_min=%0d delay_max=%0d low_before=%0d",
               source, key, words[key], delay_min[key], delay_max[key], low_before[key]);
    end
    $display("PROBE errstream_check source=%s band_errors=%0d orphans=%0d pending=%0d buffer_min=%0d buffer_max=%0d",
             source, band_errors, orphans, pending.size(), buffer_min, buffer_max);
  endfunction

endmodule


module zic_probe_zone;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] KIND_POWER = 2'd0;
  localparam logic [1:0] KIND_FILTER = 2'd1;
  localparam logic [1:0] KIND_UPDATE = 2'd2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [1:0] zone_id;
  logic bc_valid = 1'b0;
  logic [1:0] bc_kind = '0;
  logic [4:0] bc_band = '0;
  logic [3:0] bc_tap = '0;
  logic [127:0] bc_beams = '0;
  logic [3:0] bc_adapt = '0;
  logic zo_valid;
  logic zo_ready = 1'b0;
  logic [31:0] zo_data;
  logic [4:0] zo_band;
  logic zs_ready;
  logic zs_drained;
  logic zs_done;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [5:0] scan_out;
  logic bist_done;
  logic bist_fail;

  // Settings
  real period_ns = 8.68;
  real ring_phase_ns = 13.37;
  int seed = 1;
  int frames = 30;
  int zone = 2;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  assign zone_id = 2'(zone);

  zic_zone u_zone (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .zone_id(zone_id),
    .bc_valid(bc_valid),
    .bc_kind(bc_kind),
    .bc_band(bc_band),
    .bc_tap(bc_tap),
    .bc_beams(bc_beams),
    .bc_adapt(bc_adapt),
    .zo_valid(zo_valid),
    .zo_ready(zo_ready),
    .zo_data(zo_data),
    .zo_band(zo_band),
    .zs_ready(zs_ready),
    .zs_drained(zs_drained),
    .zs_done(zs_done),
    .ring_in_data(8'h00),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(6'd0),
    .scan_out(scan_out),
    .bist_mode(1'b0),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  zic_probe_error_timing u_timing (
    .clk(clk), .rst_n(rst_n), .bc_valid(bc_valid), .bc_kind(bc_kind), .bc_band(bc_band), .bc_tap(bc_tap),
    .zo_valid(zo_valid), .zo_ready(zo_ready), .zo_band(zo_band), .error_write(u_zone.u_nlms.error_write)
  );

  // ---------------------------------------------------------------------
  // Broadcast and ready, driven 1 ns after the edge like hub flops

  typedef struct {
    logic [1:0] kind;
    logic [4:0] band;
    logic [3:0] tap;
  } slot_t;

  slot_t slots[$];
  longint frame_start = -1;
  longint filter_last[32];
  int mode = 0;
  int hold[32];
  int hub_phase = 0;
  int ready_percent = 50;
  int low_left = 0;

  function automatic void build_slots();
    slots.delete();
    slots.push_back('{KIND_POWER, 5'd0, 4'd0});
    for (int tap = 0; tap < 16; tap++) begin
      slots.push_back('{KIND_FILTER, 5'd0, 4'(tap)});
    end
    for (int band = 1; band < 32; band++) begin
      slots.push_back('{KIND_POWER, 5'(band), 4'd0});
      for (int tap = 0; tap < 16; tap++) begin
        slots.push_back('{KIND_FILTER, 5'(band), 4'(tap)});
      end
      for (int tap = 0; tap < 16; tap++) begin
        slots.push_back('{KIND_UPDATE, 5'(band - 1), 4'(tap)});
      end
    end
    for (int tap = 0; tap < 16; tap++) begin
      slots.push_back('{KIND_UPDATE, 5'd31, 4'(tap)});
    end
  endfunction

  // In the sweep modes the word before band b is held back until T+hold[b] of
  // band b. Words are shown every other cycle, so a take at an even distance from
  // T needs the word before to have been shown late by an odd count: mode 3 first
  // holds the word before that one until T+13 of its successor.
  function automatic bit ready_of(longint at);
    case (mode)
      1: begin
        return (((at + hub_phase) % 8) < 2);
      end
      2: begin
        if (low_left > 0) begin
          low_left--;
          return 1'b0;
        end
        if ($urandom_range(0, 199) == 0) begin
          low_left = $urandom_range(5, 40);
        end
        return ($urandom_range(0, 99) < ready_percent);
      end
      default: begin
        if (frame_start < 0) begin
          return 1'b1;
        end
        for (int band = 1; band < 32; band++) begin
          if (hold[band] > 0 && at >= filter_last[band - 1] + 14 && at < filter_last[band] + hold[band]) begin
            return 1'b0;
          end
        end
        return 1'b1;
      end
    endcase
  endfunction

  initial begin
    int index;
    int sweep_next[4];
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("zone=%d", zone));
    void'($urandom(seed));
    $display("PROBE START probe=zone clk=%0.3f ring_phase=%0.3f seed=%0d zone=%0d", period_ns, ring_phase_ns, seed, zone);
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase_ns);
        forever begin
          ring_clk = ~ring_clk;
          #20.0;
        end
      end
      begin
        #5000000.0;
        $display("PROBE ABORT watchdog: 5 ms of simulated time");
        $display("PROBE END probe=zone problems=1");
        $finish;
      end
    join_none

    // release the ring, then the core
    #200.0;
    ring_rst_n = 1'b1;
    #100.0;
    rst_n = 1'b1;
    while (zs_ready !== 1'b1 && cycle < 5000) begin
      @(negedge clk);
    end
    if (zs_ready !== 1'b1) begin
      $display("PROBE ABORT zs_ready does not rise");
      $display("PROBE END probe=zone problems=1");
      $finish;
    end
    $display("[%0.1f ns, cycle %0d] zone ready", $realtime, cycle);

    build_slots();
    sweep_next = '{0, 0, 0, 0};
    for (int frame = 0; frame < frames; frame++) begin
      // wait for the zone as the hub does
      @(posedge clk);
      #1.0;
      while (zs_drained !== 1'b1) begin
        zo_ready = ready_of(cycle);
        @(posedge clk);
        #1.0;
      end
      repeat ($urandom_range(1, 20)) begin
        zo_ready = ready_of(cycle);
        @(posedge clk);
        #1.0;
      end

      // settings of the frame
      mode = frame % 4;
      hub_phase = $urandom_range(0, 7);
      ready_percent = $urandom_range(10, 95);
      frame_start = cycle;
      index = 0;
      foreach (slots[i]) begin
        if (slots[i].kind == KIND_FILTER && slots[i].tap == 4'd15) begin
          filter_last[slots[i].band] = frame_start + 3 * i;
        end
      end
      for (int band = 0; band < 32; band++) begin
        hold[band] = 0;
        if ((mode == 0 && band % 2 == 1) || (mode == 3 && band % 3 == 2)) begin
          hold[band] = 1 + (sweep_next[mode] % 25);
          sweep_next[mode]++;
        end else if (mode == 3 && band % 3 == 1) begin
          hold[band] = 13;
        end
      end
      bc_adapt = 4'($urandom);

      // three cycles a slot, no gap
      foreach (slots[i]) begin
        for (int phase = 0; phase < 3; phase++) begin
          bc_valid = (phase == 0);
          if (phase == 0) begin
            bc_kind = slots[i].kind;
            bc_band = slots[i].band;
            bc_tap = slots[i].tap;
            for (int seat = 0; seat < 4; seat++) begin
              bc_beams[32 * seat +: 32] = {16'($signed(14'($urandom))), 16'($signed(14'($urandom)))};
            end
          end
          zo_ready = ready_of(cycle);
          @(posedge clk);
          #1.0;
        end
      end
      bc_valid = 1'b0;
    end

    // drain the last frame
    repeat (4000) begin
      zo_ready = ready_of(cycle);
      @(posedge clk);
      #1.0;
    end
    u_timing.report("zone");
    $display("PROBE zone frames=%0d zs_drained=%b", frames, zs_drained);
    $display("PROBE END probe=zone problems=0");
    $finish;
  end

endmodule
