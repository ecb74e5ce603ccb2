// Top-level testbench of zic_top

module zic_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Ring status bytes
  localparam logic [7:0] RING_NONE = 8'h00;
  localparam logic [7:0] RING_OK = 8'h01;
  localparam logic [7:0] RING_BUSY = 8'h03;
  localparam logic [7:0] RING_ERROR = 8'h05;
  localparam logic [7:0] RING_LOST = 8'hEE;

  // Ring operations
  localparam int OP_NONE = 0;
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;

  // Register kinds
  localparam int KIND_NONE = 0;
  localparam int KIND_CORE = 1;
  localparam int KIND_RING = 2;
  localparam int KIND_STATUS = 3;
  localparam int KIND_COMMAND = 4;

  // Top node addresses
  localparam int ADDR_ID = 8'h00;
  localparam int ADDR_STATUS = 8'h01;
  localparam int ADDR_SHIFT = 8'h02;
  localparam int ADDR_VOTES = 8'h03;
  localparam int ADDR_TAG_ERRORS = 8'h04;
  localparam int ADDR_LATENCY_LO = 8'h05;
  localparam int ADDR_LATENCY_HI = 8'h06;
  localparam int ADDR_FLAGS = 8'h07;
  localparam int ADDR_W_ADDR = 8'h10;
  localparam int ADDR_W_DATA = 8'h11;
  localparam int ADDR_W_CMD = 8'h15;
  localparam int ADDR_W_STATUS = 8'h16;
  localparam int ADDR_W_RDATA = 8'h18;
  localparam int ADDR_BIST_RESULT = 8'h20;

  // Zone node addresses
  localparam int ADDR_MU = 8'h02;
  localparam int ADDR_DELTA = 8'h03;
  localparam int ADDR_ADAPT = 8'h04;

  // Design figures
  localparam logic [31:0] WEIGHT_DEFAULT = 32'h4000_0000;
  localparam int INIT_CYCLES = 512;
  localparam int BROADCAST_CYCLES = 3168;
  localparam int RESET_RING_CYCLES = 4;
  localparam int RING_WAIT_CYCLES = 32;
  localparam int RING_LATENCY = 5;
  localparam int RING_HISTORY = 8192;
  localparam int MARCH_OPERATIONS = 20 * 512;
  localparam int BIST_LIMIT = 12000;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic fb_in_valid = 1'b0;
  logic fb_in_ready;
  logic [31:0] fb_in_data = '0;
  logic [7:0] fb_in_tag = '0;
  logic fb_out_valid;
  logic fb_out_ready = 1'b0;
  logic [31:0] fb_out_data;
  logic [6:0] fb_out_tag;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic bist_mode = 1'b0;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_fail;

  zic_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fb_in_valid(fb_in_valid),
    .fb_in_ready(fb_in_ready),
    .fb_in_data(fb_in_data),
    .fb_in_tag(fb_in_tag),
    .fb_out_valid(fb_out_valid),
    .fb_out_ready(fb_out_ready),
    .fb_out_data(fb_out_data),
    .fb_out_tag(fb_out_tag),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Settings
  string test_name = "workload";
  string case_dir = "tests/cases";
  real period_ns = 8.68;
  real ring_phase_ns = 13.37;
  real timeout_us = 0.0;
  int seed = 1;
  int frame_limit = 0;
  int stall_limit = 60000;
  int bist_fault = -1;
  int bist_expect = -1;

  // Bookkeeping
  int error_count = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  bit checks_on = 1'b0;
  bit bench_started = 1'b0;
  bit ring_checks_on = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  real clk_rise_ns = 0.0;
  always @(posedge clk) begin
    clk_rise_ns = $realtime;
  end

  // ---------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60) begin
      $display("[%0.1f ns, cycle %0d] ERROR %s", $realtime, cycle, message);
    end
    if (error_count == 60) begin
      $display("further errors are counted only");
    end
  endfunction

  function automatic void progress(string message);
    $display("[%0.1f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  task automatic finish_bench();
    $display("[%0.1f ns, cycle %0d] run %s ends with %0d errors", $realtime, cycle, test_name, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fatal(string message);
    fail(message);
    finish_bench();
  endtask

  // ---------------------------------------------------------------------
  // Input driver

  typedef struct {
    logic [7:0] tag;
    logic [31:0] data;
    int gap;
  } transfer_t;

  transfer_t in_queue[$];
  bit in_head_loaded = 1'b0;
  int in_gap_left = 0;
  bit in_fire = 1'b0;
  bit in_fire_probe = 1'b0;
  bit in_probe = 1'b0;
  longint in_accepted = 0;
  longint in_last_accept = 0;
  longint init_end_cycle = 0;
  longint core_release_cycle = -1;
  longint core_ready_cycle = -1;
  bit ready_reported = 1'b0;

  // Ingress model: frame completion and dropped frames
  int ingress_expected = 0;
  bit ingress_discard = 1'b0;
  int ingress_errors = 0;
  longint frame_end_cycle[$];
  real error_edge_ns[$];

  function automatic void ingress_step(logic [7:0] tag, ref int expected, ref bit discard, ref int errors, output bit complete);
    complete = 1'b0;
    if (discard) begin
      if (tag == 8'd0) begin
        discard = 1'b0;
        expected = 1;
      end
    end else if (int'(tag) == expected) begin
      expected++;
      if (expected == 256) begin
        expected = 0;
        complete = 1'b1;
      end
    end else begin
      if (errors < 255) begin
        errors++;
      end
      if (tag == 8'd0) begin
        expected = 1;
      end else begin
        discard = 1'b1;
      end
    end
  endfunction

  function automatic void ingress_reset();
    ingress_expected = 0;
    ingress_discard = 1'b0;
    ingress_errors = 0;
  endfunction

  function automatic void input_taken();
    bit complete;
    int errors_before;
    in_accepted++;
    in_last_accept = cycle;
    if (in_fire_probe) begin
      fail("a probe transfer was accepted while the input must be closed");
      return;
    end
    errors_before = ingress_errors;
    ingress_step(in_queue[0].tag, ingress_expected, ingress_discard, ingress_errors, complete);
    if (complete) begin
      frame_end_cycle.push_back(cycle);
    end
    if (ingress_errors != errors_before) begin
      error_edge_ns.push_back(clk_rise_ns);
    end
    void'(in_queue.pop_front());
    in_head_loaded = 1'b0;
  endfunction

  always @(negedge clk) begin
    // account the transfer of the last edge
    if (in_fire) begin
      in_fire = 1'b0;
      input_taken();
    end

    // check the closed states
    if (checks_on) begin
      if ($isunknown(fb_in_ready)) begin
        fail("fb_in_ready is unknown");
      end else if (fb_in_ready) begin
        if (!rst_n) begin
          fail("fb_in_ready is high during rst_n");
        end else if (bist_mode) begin
          fail("fb_in_ready is high while bist_mode is 1");
        end else if (cycle < init_end_cycle) begin
          fail($sformatf("fb_in_ready is high %0d cycles after rst_n release, before the memory initialization ends", cycle - core_release_cycle));
        end
        if (core_ready_cycle < 0 && core_release_cycle >= 0) begin
          core_ready_cycle = cycle;
        end
      end
    end

    // close the probe before the initialization can end
    if (in_probe && !bist_mode && rst_n && core_release_cycle >= 0 && cycle > core_release_cycle + 400) begin
      in_probe = 1'b0;
    end

    // present the next transfer
    if (in_queue.size() > 0 && !in_head_loaded) begin
      in_gap_left = in_queue[0].gap;
      in_head_loaded = 1'b1;
    end
    in_fire_probe = 1'b0;
    if (in_queue.size() > 0 && in_gap_left == 0) begin
      fb_in_valid = 1'b1;
      fb_in_tag = in_queue[0].tag;
      fb_in_data = in_queue[0].data;
    end else if (in_probe) begin
      fb_in_valid = 1'b1;
      fb_in_tag = 8'h00;
      fb_in_data = $urandom;
      in_fire_probe = 1'b1;
    end else begin
      fb_in_valid = 1'b0;
      fb_in_tag = 8'($urandom);
      fb_in_data = $urandom;
    end
    if (in_queue.size() > 0 && in_gap_left > 0) begin
      in_gap_left--;
    end
    in_fire = fb_in_valid && (fb_in_ready === 1'b1);
  end

  // ---------------------------------------------------------------------
  // Output monitor

  typedef struct {
    logic [4:0] band;
    logic [31:0] data;
    int frame;
  } expect_t;

  expect_t out_expect[4][$];
  bit out_compare = 1'b1;
  bit out_mirror = 1'b0;
  expect_t mirror_queue[4][$];
  longint mirror_matched = 0;
  int out_next_band[4] = '{0, 0, 0, 0};
  longint out_count[4] = '{0, 0, 0, 0};
  longint out_total = 0;
  longint out_matched = 0;
  longint out_last_cycle = 0;
  longint frame_out_cycle[int];
  int out_ready_mode = 0;
  int out_ready_percent = 60;
  int out_stall_left = 0;
  longint out_stall_cycles = 0;
  bit out_fire = 1'b0;
  logic [31:0] out_data_sample;
  logic [6:0] out_tag_sample;
  bit bist_done_seen = 1'b0;
  longint bist_start_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
  longint bist_done_cycle = -1;

  // Compare the four zone streams, which must agree on identical beams
  function automatic void mirror_taken(int zone, int band, logic [31:0] data);
    expect_t heads[4];
    mirror_queue[zone].push_back('{5'(band), data, 0});
    while (mirror_queue[0].size() > 0 && mirror_queue[1].size() > 0 && mirror_queue[2].size() > 0 && mirror_queue[3].size() > 0) begin
      for (int other = 0; other < 4; other++) begin
        heads[other] = mirror_queue[other].pop_front();
      end
      if (heads[1].band != heads[0].band || heads[2].band != heads[0].band || heads[3].band != heads[0].band
          || heads[1].data !== heads[0].data || heads[2].data !== heads[0].data || heads[3].data !== heads[0].data) begin
        fail($sformatf("zones differ on identical beams: band %0d %08h, band %0d %08h, band %0d %08h, band %0d %08h",
                       heads[0].band, heads[0].data, heads[1].band, heads[1].data, heads[2].band, heads[2].data, heads[3].band, heads[3].data));
      end else begin
        mirror_matched++;
      end
    end
  endfunction

  function automatic void output_taken(logic [6:0] tag, logic [31:0] data);
    int zone;
    int band;
    expect_t entry;
    zone = int'(tag[6:5]);
    band = int'(tag[4:0]);
    out_count[zone]++;
    out_total++;
    out_last_cycle = cycle;
    if ($isunknown({tag, data})) begin
      fail($sformatf("fb_out transfer with unknown bits: tag %b data %h", tag, data));
      return;
    end
    if (band != out_next_band[zone]) begin
      fail($sformatf("zone %0d output band %0d out of order, expected band %0d", zone, band, out_next_band[zone]));
    end
    out_next_band[zone] = (band + 1) % 32;
    if (!out_compare) begin
      return;
    end
    if (out_expect[zone].size() == 0) begin
      if (out_mirror) begin
        mirror_taken(zone, band, data);
      end else begin
        fail($sformatf("unexpected output zone %0d band %0d data %08h", zone, band, data));
      end
      return;
    end
    entry = out_expect[zone].pop_front();
    if (int'(entry.band) != band || entry.data !== data) begin
      fail($sformatf("zone %0d frame %0d band %0d: expected %08h, seen %08h at band %0d", zone, entry.frame, entry.band, entry.data, data, band));
    end else begin
      out_matched++;
    end
    frame_out_cycle[entry.frame] = cycle;
  endfunction

  always @(negedge clk) begin
    // account the transfer of the last edge
    if (out_fire) begin
      out_fire = 1'b0;
      output_taken(out_tag_sample, out_data_sample);
    end

    // check the closed states
    if (checks_on) begin
      if ($isunknown(fb_out_valid)) begin
        fail("fb_out_valid is unknown");
      end else if (fb_out_valid) begin
        if (!rst_n) begin
          fail("fb_out_valid is high during rst_n");
        end else if (bist_mode) begin
          fail("fb_out_valid is high while bist_mode is 1");
        end
      end
      if ($isunknown({bist_done, bist_fail})) begin
        fail("bist_done or bist_fail is unknown");
      end else begin
        if (bist_fail && (bist_expect < 0 || cycle < bist_start_cycle)) begin
          fail("bist_fail is high");
        end
        if (bist_done) begin
          if (!bist_done_seen && bist_done_cycle < 0) begin
            bist_done_cycle = cycle;
          end
          bist_done_seen = 1'b1;
        end else if (bist_done_seen && rst_n) begin
          fail("bist_done fell without a reset");
        end
        if (!rst_n) begin
          bist_done_seen = 1'b0;
        end
      end
    end

    // drive ready
    case (out_ready_mode)
      0: begin
        fb_out_ready = 1'b1;
      end
      1: begin
        fb_out_ready = ($urandom_range(0, 99) < out_ready_percent);
      end
      3: begin
        fb_out_ready = 1'b0;
      end
      default: begin
        if (out_stall_left > 0) begin
          out_stall_left--;
          out_stall_cycles++;
          fb_out_ready = 1'b0;
        end else if ($urandom_range(0, 2999) == 0) begin
          out_stall_left = $urandom_range(800, 6000);
          fb_out_ready = 1'b0;
        end else begin
          fb_out_ready = ($urandom_range(0, 99) < out_ready_percent);
        end
      end
    endcase
    out_fire = (fb_out_valid === 1'b1) && fb_out_ready;
    out_data_sample = fb_out_data;
    out_tag_sample = fb_out_tag;
  end

  function automatic int expected_left();
    return out_expect[0].size() + out_expect[1].size() + out_expect[2].size() + out_expect[3].size();
  endfunction

  // ---------------------------------------------------------------------
  // Ring driver and monitor

  typedef struct {
    int id;
    logic [7:0] command;
    logic [7:0] addr;
    logic [7:0] data;
  } packet_t;

  typedef struct {
    int id;
    longint sent;
    logic [7:0] command;
    logic [7:0] addr;
  } flight_t;

  packet_t ring_queue[$];
  flight_t ring_flight[$];
  int ring_byte = 0;
  longint ring_sent_cycle[int];
  logic [7:0] ring_result_data[int];
  logic [7:0] ring_result_status[int];
  int ring_next_id = 0;
  logic [7:0] ring_rx_data[RING_HISTORY];
  logic ring_rx_frame[RING_HISTORY];
  bit ring_tx_first[RING_HISTORY];
  bit ring_reset_history[RING_HISTORY];
  bit ring_hard_reset[RING_HISTORY];
  longint ring_quiet_until = 0;
  longint ring_release_cycle = 0;
  longint ring_reset_cycle = -1000;
  longint ring_packets = 0;
  bit ring_hold = 1'b0;

  // Answer of a packet whose last byte has left ring_out
  function automatic void ring_finish(flight_t packet);
    int base;
    bit disturbed;
    bit cut;
    logic [7:0] data;
    logic [7:0] status;
    base = int'((packet.sent + RING_LATENCY) % RING_HISTORY);
    data = ring_rx_data[(base + 2) % RING_HISTORY];
    status = ring_rx_data[(base + 3) % RING_HISTORY];
    disturbed = 1'b0;
    cut = 1'b0;
    for (int offset = 0; offset < RING_LATENCY + 4; offset++) begin
      if (ring_reset_history[(packet.sent + offset) % RING_HISTORY]) begin
        disturbed = 1'b1;
      end
      if (offset > 0 && ring_hard_reset[(packet.sent + offset) % RING_HISTORY]) begin
        cut = 1'b1;
      end
    end
    if (ring_rx_frame[base] !== 1'b1 || cut) begin
      status = RING_LOST;
    end else if (ring_rx_data[base] !== packet.command || ring_rx_data[(base + 1) % RING_HISTORY] !== packet.addr) begin
      if (!disturbed) begin
        fail($sformatf("ring packet %02h %02h returned as %02h %02h", packet.command, packet.addr, ring_rx_data[base], ring_rx_data[(base + 1) % RING_HISTORY]));
      end
      status = RING_LOST;
    end else if ($isunknown({data, status})) begin
      fail($sformatf("ring packet %02h %02h returned unknown bits: data %b status %b", packet.command, packet.addr, data, status));
    end
    ring_result_data[packet.id] = data;
    ring_result_status[packet.id] = status;
  endfunction

  always @(negedge ring_clk) begin
    int index;
    int sent_index;
    flight_t packet;
    ring_cycle++;
    index = int'(ring_cycle % RING_HISTORY);
    sent_index = int'((ring_cycle + RING_HISTORY - RING_LATENCY) % RING_HISTORY);
    ring_rx_data[index] = ring_out_data;
    ring_rx_frame[index] = ring_out_frame;
    ring_reset_history[index] = !ring_rst_n || ring_cycle < ring_release_cycle + RING_WAIT_CYCLES;
    ring_hard_reset[index] = !ring_rst_n;

    // check the ring output
    if (ring_checks_on && ring_cycle > ring_quiet_until) begin
      if ($isunknown(ring_out_frame)) begin
        fail("ring_out_frame is unknown");
      end else if (ring_out_frame && !ring_tx_first[sent_index]) begin
        fail("ring_out_frame marks a packet that was not sent 5 ring cycles before");
      end else if (!ring_out_frame && ring_tx_first[sent_index] && !ring_reset_history[sent_index]) begin
        fail("a packet sent 5 ring cycles before did not arrive at ring_out");
      end
    end

    // answer the packets that have passed
    while (ring_flight.size() > 0 && ring_flight[0].sent + RING_LATENCY + 3 <= ring_cycle) begin
      packet = ring_flight.pop_front();
      ring_finish(packet);
    end

    // drive the next byte
    ring_tx_first[index] = 1'b0;
    if (ring_queue.size() > 0 && !(ring_hold && ring_byte == 0)) begin
      ring_in_frame = (ring_byte == 0);
      case (ring_byte)
        0: ring_in_data = ring_queue[0].command;
        1: ring_in_data = ring_queue[0].addr;
        2: ring_in_data = ring_queue[0].data;
        default: ring_in_data = 8'h00;
      endcase
      if (ring_byte == 0) begin
        ring_tx_first[index] = 1'b1;
        ring_sent_cycle[ring_queue[0].id] = ring_cycle;
        ring_flight.push_back('{ring_queue[0].id, ring_cycle, ring_queue[0].command, ring_queue[0].addr});
        ring_packets++;
      end
      ring_byte++;
      if (ring_byte == 4) begin
        ring_byte = 0;
        void'(ring_queue.pop_front());
      end
    end else begin
      ring_in_data = 8'h00;
      ring_in_frame = 1'b0;
    end
  end

  function automatic int ring_post(int node, int op, int addr, int data);
    int id;
    id = ring_next_id;
    ring_next_id++;
    ring_queue.push_back('{id, {3'(node), 3'b000, 2'(op)}, 8'(addr), 8'(data)});
    return id;
  endfunction

  // Post a packet ahead of the queue, between two packets
  function automatic int ring_post_first(int node, int op, int addr, int data);
    int id;
    id = ring_next_id;
    ring_next_id++;
    ring_queue.push_front('{id, {3'(node), 3'b000, 2'(op)}, 8'(addr), 8'(data)});
    return id;
  endfunction

  task automatic wait_ring(int count);
    repeat (count) @(negedge ring_clk);
    #1.0;
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
    #0.1;
  endtask

  // Collect the answer of packet id; a packet that a reset removed is RING_LOST
  task automatic ring_collect(input int id, output logic [7:0] data, output logic [7:0] status);
    while (!ring_result_status.exists(id)) begin
      @(negedge ring_clk);
      #1.0;
    end
    data = ring_result_data[id];
    status = ring_result_status[id];
    ring_result_data.delete(id);
    ring_result_status.delete(id);
    ring_sent_cycle.delete(id);
  endtask

  task automatic ring_access(input int node, input int op, input int addr, input int data, output logic [7:0] value, output logic [7:0] status);
    int id;
    id = ring_post(node, op, addr, data);
    ring_collect(id, value, status);
  endtask

  function automatic string status_name(logic [7:0] status);
    case (status)
      RING_NONE: return "NONE";
      RING_OK: return "OK";
      RING_BUSY: return "BUSY";
      RING_ERROR: return "ERROR";
      RING_LOST: return "LOST";
      default: return $sformatf("0x%02h", status);
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // Register model

  // Register and weight model
  class register_model;
    logic [7:0] value[5][256];
    logic [7:0] alternative[5][256];
    bit alternative_valid[5][256];
    logic [7:0] previous[5][256];
    longint write_cycle[5][256];
    logic [31:0] weight[256];
    logic [31:0] weight_alternative[256];
    bit weight_alternative_valid[256];
    bit weight_written[256];

    function int kind(int node, int addr);
      if (node == 0) begin
        if (addr == ADDR_SHIFT || addr == ADDR_VOTES) begin
          return KIND_CORE;
        end
        if (addr >= ADDR_W_ADDR && addr <= ADDR_W_ADDR + 4) begin
          return KIND_RING;
        end
        if (addr == ADDR_W_CMD) begin
          return KIND_COMMAND;
        end
        if (addr <= ADDR_FLAGS || addr == ADDR_W_STATUS || addr == ADDR_BIST_RESULT) begin
          return KIND_STATUS;
        end
        if (addr >= ADDR_W_RDATA && addr <= ADDR_W_RDATA + 3) begin
          return KIND_STATUS;
        end
        return KIND_NONE;
      end
      if (addr == ADDR_MU || addr == ADDR_DELTA || addr == ADDR_ADAPT) begin
        return KIND_CORE;
      end
      if (addr == ADDR_ID || addr == ADDR_STATUS || addr == ADDR_BIST_RESULT) begin
        return KIND_STATUS;
      end
      return KIND_NONE;
    endfunction

    function logic [7:0] stored(int node, int addr, int data);
      logic [7:0] byte_value;
      byte_value = 8'(data);
      if (node == 0) begin
        if (addr == ADDR_SHIFT) begin
          return byte_value & 8'h07;
        end
        if (addr == ADDR_VOTES) begin
          return byte_value & 8'h0F;
        end
        return byte_value;
      end
      if (addr == ADDR_MU) begin
        return (byte_value > 8'd32) ? 8'd32 : byte_value;
      end
      if (addr == ADDR_DELTA) begin
        return (byte_value == 8'd0) ? 8'd1 : byte_value;
      end
      if (addr == ADDR_ADAPT) begin
        return byte_value & 8'h03;
      end
      return byte_value;
    endfunction

    function logic [7:0] initial_value(int node, int addr);
      if (node == 0) begin
        if (addr == ADDR_SHIFT) begin
          return 8'd4;
        end
        if (addr == ADDR_VOTES) begin
          return 8'd6;
        end
        return 8'd0;
      end
      if (addr == ADDR_MU) begin
        return 8'd8;
      end
      if (addr == ADDR_DELTA) begin
        return 8'd16;
      end
      return 8'd0;
    endfunction

    function void defaults(bit core, bit ring);
      for (int node = 0; node < 5; node++) begin
        for (int addr = 0; addr < 256; addr++) begin
          if ((core && ring && kind(node, addr) == KIND_CORE) || (ring && kind(node, addr) == KIND_RING)) begin
            value[node][addr] = initial_value(node, addr);
            alternative_valid[node][addr] = 1'b0;
          end
        end
      end
      if (core) begin
        for (int address = 0; address < 256; address++) begin
          weight[address] = WEIGHT_DEFAULT;
          weight_alternative_valid[address] = 1'b0;
        end
      end
    endfunction

    function void write(int node, int addr, int data, longint now);
      int register_kind;
      int address;
      register_kind = kind(node, addr);
      if (register_kind == KIND_CORE || register_kind == KIND_RING) begin
        previous[node][addr] = value[node][addr];
        value[node][addr] = stored(node, addr, data);
        alternative_valid[node][addr] = 1'b0;
        write_cycle[node][addr] = now;
      end
      if (register_kind == KIND_COMMAND && data == 1) begin
        address = int'(value[0][ADDR_W_ADDR]);
        weight[address] = {value[0][ADDR_W_DATA + 3], value[0][ADDR_W_DATA + 2], value[0][ADDR_W_DATA + 1], value[0][ADDR_W_DATA]};
        weight_alternative_valid[address] = 1'b0;
        weight_written[address] = 1'b1;
      end
    endfunction

    // A write that a reset cut may or may not have reached the core
    function void uncertain(int node, int addr, int data);
      if (kind(node, addr) == KIND_CORE) begin
        alternative[node][addr] = stored(node, addr, data);
        alternative_valid[node][addr] = 1'b1;
      end
    endfunction

    // A ring reset keeps the core's values; recent writes may not have reached it
    function void ring_reset(longint now);
      for (int node = 0; node < 5; node++) begin
        for (int addr = 0; addr < 256; addr++) begin
          if (kind(node, addr) == KIND_CORE && now - write_cycle[node][addr] < 40 && !alternative_valid[node][addr]) begin
            alternative[node][addr] = previous[node][addr];
            alternative_valid[node][addr] = 1'b1;
          end
        end
      end
      defaults(1'b0, 1'b1);
    endfunction
  endclass

  register_model model = new;
  int weight_writes = 0;
  int weight_reads = 0;
  int weight_busy = 0;

  // ---------------------------------------------------------------------
  // Register access

  task automatic reg_write_retry(input int node, input int addr, input int data, input int limit = 300);
    logic [7:0] value;
    logic [7:0] status;
    for (int attempt = 0; attempt < limit; attempt++) begin
      ring_access(node, OP_WRITE, addr, data, value, status);
      if (status == RING_OK) begin
        model.write(node, addr, data, ring_cycle);
        return;
      end
      if (status != RING_BUSY) begin
        fail($sformatf("write node %0d addr %02h data %02h answered %s", node, addr, data, status_name(status)));
        return;
      end
    end
    fail($sformatf("write node %0d addr %02h stays BUSY after %0d attempts", node, addr, limit));
  endtask

  task automatic reg_read_retry(input int node, input int addr, output logic [7:0] value, output logic [7:0] status, input int limit = 300);
    for (int attempt = 0; attempt < limit; attempt++) begin
      ring_access(node, OP_READ, addr, 0, value, status);
      if (status != RING_BUSY && status != RING_LOST) begin
        return;
      end
    end
    fail($sformatf("read node %0d addr %02h stays %s after %0d attempts", node, addr, status_name(status), limit));
  endtask

  // Compare a register with the model, accepting the uncertain value once
  task automatic check_reg(input int node, input int addr, input string when);
    logic [7:0] value;
    logic [7:0] status;
    reg_read_retry(node, addr, value, status);
    if (status != RING_OK) begin
      fail($sformatf("%s: read node %0d addr %02h answered %s", when, node, addr, status_name(status)));
    end else if (value === model.value[node][addr]) begin
      model.alternative_valid[node][addr] = 1'b0;
    end else if (model.alternative_valid[node][addr] && value === model.alternative[node][addr]) begin
      model.value[node][addr] = value;
      model.alternative_valid[node][addr] = 1'b0;
    end else begin
      fail($sformatf("%s: node %0d addr %02h reads %02h, expected %02h%s", when, node, addr, value, model.value[node][addr], model.alternative_valid[node][addr] ? $sformatf(" or %02h", model.alternative[node][addr]) : ""));
    end
  endtask

  task automatic check_config(input string when, input bit with_ring = 1'b1);
    for (int node = 0; node < 5; node++) begin
      for (int addr = 0; addr < 32; addr++) begin
        if (model.kind(node, addr) == KIND_CORE || (with_ring && model.kind(node, addr) == KIND_RING)) begin
          check_reg(node, addr, when);
        end
      end
    end
  endtask

  task automatic expect_status(input int node, input int op, input int addr, input int data, input logic [7:0] expected, input string when);
    logic [7:0] value;
    logic [7:0] status;
    ring_access(node, op, addr, data, value, status);
    if (status !== expected) begin
      fail($sformatf("%s: %s node %0d addr %02h answered %s, expected %s", when, op == OP_READ ? "read" : "write", node, addr, status_name(status), status_name(expected)));
    end
  endtask

  task automatic weight_write(input int address, input logic [31:0] word);
    reg_write_retry(0, ADDR_W_ADDR, address);
    for (int i = 0; i < 4; i++) begin
      reg_write_retry(0, ADDR_W_DATA + i, int'(word[8 * i +: 8]));
    end
    reg_write_retry(0, ADDR_W_CMD, 1);
  endtask

  // Weight read: request, then status and data bytes back to back until valid
  task automatic weight_read(input int address, output logic [31:0] word);
    int ids[5];
    logic [7:0] value;
    logic [7:0] status;
    logic [7:0] state;
    logic [7:0] state_status;
    word = 'x;
    ids[0] = ring_post(0, OP_WRITE, ADDR_W_ADDR, address);
    ids[1] = ring_post(0, OP_WRITE, ADDR_W_CMD, 2);
    ring_collect(ids[0], value, status);
    if (status == RING_OK) begin
      model.write(0, ADDR_W_ADDR, address, ring_cycle);
    end else begin
      fail($sformatf("weight read of %02h: W_ADDR write answered %s", address, status_name(status)));
    end
    ring_collect(ids[1], value, status);
    if (status == RING_BUSY) begin
      weight_busy++;
      reg_write_retry(0, ADDR_W_CMD, 2);
    end else if (status != RING_OK) begin
      fail($sformatf("weight read of %02h: W_CMD answered %s", address, status_name(status)));
    end
    for (int poll = 0; poll < 20; poll++) begin
      ids[0] = ring_post(0, OP_READ, ADDR_W_STATUS, 0);
      for (int i = 0; i < 4; i++) begin
        ids[i + 1] = ring_post(0, OP_READ, ADDR_W_RDATA + i, 0);
      end
      ring_collect(ids[0], state, state_status);
      for (int i = 0; i < 4; i++) begin
        ring_collect(ids[i + 1], value, status);
        if (status != RING_OK) begin
          fail($sformatf("weight read of %02h: W_RDATA%0d answered %s", address, i, status_name(status)));
        end
        word[8 * i +: 8] = value;
      end
      if (state_status == RING_OK && state[1:0] == 2'b10) begin
        return;
      end
    end
    fail($sformatf("weight read of %02h: W_STATUS %02h (%s) after 20 polls", address, state, status_name(state_status)));
    word = 'x;
  endtask

  task automatic check_weight(input int address, input string when);
    logic [31:0] word;
    weight_read(address, word);
    if (word === model.weight[address]) begin
      model.weight_alternative_valid[address] = 1'b0;
    end else if (model.weight_alternative_valid[address] && word === model.weight_alternative[address]) begin
      model.weight[address] = word;
      model.weight_alternative_valid[address] = 1'b0;
    end else begin
      fail($sformatf("%s: weight %02h reads %08h, expected %08h", when, address, word, model.weight[address]));
    end
  endtask

  task automatic read_value16(input int low_addr, output int value);
    logic [7:0] low;
    logic [7:0] high;
    logic [7:0] status;
    reg_read_retry(0, low_addr, low, status);
    if (status != RING_OK) begin
      fail($sformatf("read of top register %02h answered %s", low_addr, status_name(status)));
    end
    reg_read_retry(0, low_addr + 1, high, status);
    if (status != RING_OK) begin
      fail($sformatf("read of top register %02h answered %s", low_addr + 1, status_name(status)));
    end
    value = int'({high, low});
  endtask

  // ---------------------------------------------------------------------
  // Resets

  // Drop everything in flight at a core reset
  function automatic void core_reset_note();
    if (in_fire) begin
      in_fire = 1'b0;
      input_taken();
    end
    if (out_fire) begin
      out_fire = 1'b0;
      output_taken(out_tag_sample, out_data_sample);
    end
    in_queue.delete();
    in_head_loaded = 1'b0;
    ingress_reset();
    for (int zone = 0; zone < 4; zone++) begin
      out_expect[zone].delete();
      out_next_band[zone] = 0;
    end
    model.defaults(1'b1, 1'b0);
    core_release_cycle = -1;
    core_ready_cycle = -1;
    init_end_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  task automatic core_reset_assert();
    @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    core_reset_note();
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    ready_reported = 1'b0;
    core_release_cycle = cycle;
    init_end_cycle = cycle + INIT_CYCLES;
  endtask

  task automatic ring_reset_assert();
    @(negedge ring_clk);
    #5.0;
    ring_rst_n = 1'b0;
    ring_reset_cycle = ring_cycle;
    ring_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    model.ring_reset(ring_cycle);
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
    ring_quiet_until = ring_cycle + 6;
  endtask

  // Ring reset of a given length; the probe packet enters in the first ring cycle after it
  task automatic ring_reset_pulse(input int length, input bit probe, output int probe_id);
    probe_id = -1;
    ring_reset_assert();

    // Start no packet during the reset, so the probe gets the last cycle
    // even when other packets are queued.
    ring_hold = probe;
    repeat (length - 1) @(negedge ring_clk);
    #1.0;
    if (probe) begin
      if (ring_byte == 0) begin
        probe_id = ring_post_first(1, OP_WRITE, ADDR_MU, 8'h1D);
      end else begin
        probe_id = ring_post(1, OP_WRITE, ADDR_MU, 8'h1D);
      end
      ring_hold = 1'b0;
    end
    @(negedge ring_clk);
    #5.0;
    ring_reset_release();

    // check that the probe entered in the last cycle
    if (probe && !(ring_sent_cycle.exists(probe_id) && ring_sent_cycle[probe_id] == ring_release_cycle)) begin
      fail($sformatf("the probe packet missed the last cycle of the ring reset (ring cycle %0d)", ring_release_cycle));
    end
  endtask

  // A probe packet must never be applied in the first ring cycle after a reset
  task automatic check_probe(input int probe_id, input string when);
    logic [7:0] value;
    logic [7:0] status;
    if (probe_id < 0) begin
      return;
    end
    ring_collect(probe_id, value, status);
    if (status == RING_OK) begin
      fail($sformatf("%s: a packet in the first ring cycle after the reset answered OK", when));
      model.write(1, ADDR_MU, 8'h1D, ring_cycle);
    end
    progress($sformatf("%s: packet in the first ring cycle after the reset answered %s", when, status_name(status)));
  endtask

  task automatic wait_ring_ready(input string when);
    logic [7:0] value;
    logic [7:0] status;
    int attempts;
    while (ring_cycle < ring_release_cycle + RING_WAIT_CYCLES) begin
      wait_ring(1);
    end
    attempts = 0;
    do begin
      ring_access(0, OP_READ, ADDR_ID, 0, value, status);
      attempts++;
    end while (status != RING_OK && attempts < 200);
    if (status != RING_OK || value !== 8'h5A) begin
      fatal($sformatf("%s: the top node does not answer after the ring reset (ID %02h, %s)", when, value, status_name(status)));
    end
    for (int node = 1; node < 5; node++) begin
      reg_read_retry(node, ADDR_ID, value, status);
      if (status != RING_OK || value !== 8'(node - 1)) begin
        fail($sformatf("%s: zone node %0d ID reads %02h (%s)", when, node, value, status_name(status)));
      end
    end
  endtask

  task automatic wait_core_ready(input string when);
    logic [7:0] value;
    logic [7:0] status;
    int attempts;
    longint start;
    start = cycle;
    attempts = 0;
    do begin
      ring_access(0, OP_READ, ADDR_STATUS, 0, value, status);
      attempts++;
    end while (!(status == RING_OK && value[0] == 1'b1) && attempts < 400);
    if (!(status == RING_OK && value[0] == 1'b1)) begin
      fatal($sformatf("%s: the core does not report ready (STATUS %02h, %s)", when, value, status_name(status)));
    end
    while (fb_in_ready !== 1'b1 && cycle < start + 40000) begin
      wait_clk(1);
    end
    if (fb_in_ready !== 1'b1) begin
      fatal($sformatf("%s: fb_in_ready does not rise", when));
    end
    if (core_release_cycle >= 0 && core_ready_cycle >= 0 && core_ready_cycle >= start - 60000 && !ready_reported) begin
      ready_reported = 1'b1;
      progress($sformatf("%s: fb_in_ready rose %0d cycles after rst_n release", when, core_ready_cycle - core_release_cycle));
    end
  endtask

  // Both resets, modes set while both are asserted
  task automatic power_up(input bit bist, input bit test = 1'b0);
    progress($sformatf("power up, bist_mode %0d, test_mode %0d", bist, test));
    if (rst_n) begin
      core_reset_assert();
    end
    if (ring_rst_n) begin
      ring_reset_assert();
    end
    core_reset_note();
    wait_ring(2);
    bist_mode = bist;
    bist_start = 1'b0;
    test_mode = test;
    scan_en = 1'b0;
    scan_in = '0;
    wait_ring(4);
    model.defaults(1'b1, 1'b1);
    checks_on = 1'b1;
    ring_checks_on = 1'b1;
    @(negedge ring_clk);
    #5.0;
    ring_reset_release();
    wait_clk(3);
    core_reset_release();
    wait_ring_ready("power up");
    if (!bist) begin
      wait_core_ready("power up");
    end
  endtask

  // ---------------------------------------------------------------------
  // Case files

  typedef struct {
    int node;
    int addr;
    int data;
  } config_t;

  config_t case_config[$];
  transfer_t case_input[$];
  expect_t case_expect[4][$];
  int case_frames[$];
  int case_flag_frame[$];
  logic [3:0] case_flag_value[$];
  int case_tag_errors;
  int case_complete_frames;
  string case_name = "";

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit skip_line(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") begin
        return 1'b1;
      end
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic load_case(input string name, input bit need_flags = 1'b0);
    int handle;
    string line;
    string path;
    int fields;
    int line_number;
    int a;
    int b;
    int c;
    int d;
    int known[int];
    bit complete;
    int expected;
    bit discard;
    int errors;

    case_name = name;
    case_config.delete();
    case_input.delete();
    for (int zone = 0; zone < 4; zone++) begin
      case_expect[zone].delete();
    end
    case_frames.delete();
    case_flag_frame.delete();
    case_flag_value.delete();

    // read the configuration
    path = {case_dir, "/", name, ".cfg"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fatal($sformatf("missing case file %s", path));
    end
    line_number = 0;
    while ($fgets(line, handle)) begin
      line_number++;
      if (skip_line(line)) begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h", a, b, c);
      if (fields != 3 || a > 7 || b > 255 || c > 255) begin
        fatal($sformatf("%s:%0d: unparsed line '%s'", path, line_number, line));
      end
      case_config.push_back('{a, b, c});
    end
    $fclose(handle);

    // read the inputs
    path = {case_dir, "/", name, ".in"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fatal($sformatf("missing case file %s", path));
    end
    line_number = 0;
    while ($fgets(line, handle)) begin
      line_number++;
      if (skip_line(line)) begin
        continue;
      end
      fields = $sscanf(line, "%h %h", a, b);
      if (fields != 2 || a > 255) begin
        fatal($sformatf("%s:%0d: unparsed line '%s'", path, line_number, line));
      end
      case_input.push_back('{8'(a), 32'(b), 0});
    end
    $fclose(handle);

    // read the expected outputs
    path = {case_dir, "/", name, ".exp"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fatal($sformatf("missing case file %s", path));
    end
    line_number = 0;
    while ($fgets(line, handle)) begin
      line_number++;
      if (skip_line(line)) begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %d", a, b, c, d);
      if (fields != 4 || a > 3 || b > 31 || d < 0) begin
        fatal($sformatf("%s:%0d: unparsed line '%s'", path, line_number, line));
      end
      case_expect[a].push_back('{5'(b), 32'(c), d});
      if (!known.exists(d)) begin
        known[d] = 1;
      end
    end
    $fclose(handle);
    foreach (known[frame]) begin
      case_frames.push_back(frame);
    end
    case_frames.sort();

    // read the flags
    path = {case_dir, "/", name, ".flags"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      if (need_flags) begin
        fatal($sformatf("missing case file %s", path));
      end
    end else begin
      line_number = 0;
      while ($fgets(line, handle)) begin
        line_number++;
        if (skip_line(line)) begin
          continue;
        end
        fields = $sscanf(line, "%d %h", a, b);
        if (fields != 2 || b > 15) begin
          fatal($sformatf("%s:%0d: unparsed line '%s'", path, line_number, line));
        end
        case_flag_frame.push_back(a);
        case_flag_value.push_back(4'(b));
      end
      $fclose(handle);
    end

    // count frames and dropped frames of the input
    expected = 0;
    discard = 1'b0;
    errors = 0;
    case_complete_frames = 0;
    foreach (case_input[i]) begin
      ingress_step(case_input[i].tag, expected, discard, errors, complete);
      if (complete) begin
        case_complete_frames++;
      end
    end
    case_tag_errors = errors;
    progress($sformatf("case %s: %0d writes, %0d inputs, %0d complete frames, %0d dropped, %0d expected outputs in %0d frames, %0d flag lines",
                       name, case_config.size(), case_input.size(), case_complete_frames, case_tag_errors,
                       case_expect[0].size() + case_expect[1].size() + case_expect[2].size() + case_expect[3].size(),
                       case_frames.size(), case_flag_frame.size()));
    if (case_frames.size() != case_complete_frames) begin
      fail($sformatf("case %s: %0d frames complete at the input but %0d frames have expected outputs", name, case_complete_frames, case_frames.size()));
    end
  endtask

  // Input lines up to and including the last transfer of frame count
  function automatic int case_lines_for(int frames);
    int expected;
    bit discard;
    int errors;
    bit complete;
    int done;
    if (frames <= 0) begin
      return 0;
    end
    if (frames >= case_complete_frames) begin
      return case_input.size();
    end
    expected = 0;
    discard = 1'b0;
    errors = 0;
    done = 0;
    foreach (case_input[i]) begin
      ingress_step(case_input[i].tag, expected, discard, errors, complete);
      if (complete) begin
        done++;
        if (done == frames) begin
          return i + 1;
        end
      end
    end
    return case_input.size();
  endfunction

  function automatic bit config_is_weight(config_t line);
    return line.node == 0 && line.addr >= ADDR_W_ADDR && line.addr <= ADDR_W_CMD;
  endfunction

  function automatic bit case_has_weights();
    foreach (case_config[i]) begin
      if (config_is_weight(case_config[i])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic apply_config(input bit weights_only);
    foreach (case_config[i]) begin
      if (weights_only && !config_is_weight(case_config[i])) begin
        continue;
      end
      reg_write_retry(case_config[i].node, case_config[i].addr, case_config[i].data);
    end
    wait_ring(16);
  endtask

  // Core register values that a case's configuration gives
  task automatic case_core_values(output logic [7:0] values[5][256]);
    for (int node = 0; node < 5; node++) begin
      for (int addr = 0; addr < 256; addr++) begin
        values[node][addr] = model.initial_value(node, addr);
      end
    end
    foreach (case_config[i]) begin
      if (model.kind(case_config[i].node, case_config[i].addr) == KIND_CORE) begin
        values[case_config[i].node][case_config[i].addr] = model.stored(case_config[i].node, case_config[i].addr, case_config[i].data);
      end
    end
  endtask

  // Queue a case's inputs with a pacing: 0 back to back, 1 real-time start, 2 spaced
  task automatic queue_inputs(input int lines, input int pacing);
    transfer_t item;
    for (int i = 0; i < lines && i < case_input.size(); i++) begin
      item = case_input[i];
      item.gap = 0;
      if (pacing == 1) begin
        if (i >= 256 && (i % 256) < 8) begin
          item.gap = 447 + $urandom_range(0, 6);
        end else begin
          item.gap = $urandom_range(0, 2);
        end
      end else if (pacing == 2) begin
        item.gap = $urandom_range(8, 16);
      end
      in_queue.push_back(item);
    end
  endtask

  task automatic queue_expect(input int frames);
    int last;
    if (case_frames.size() == 0) begin
      return;
    end
    if (frames <= 0 || frames > case_frames.size()) begin
      frames = case_frames.size();
    end
    last = case_frames[frames - 1];
    for (int zone = 0; zone < 4; zone++) begin
      foreach (case_expect[zone][i]) begin
        if (case_expect[zone][i].frame <= last) begin
          out_expect[zone].push_back(case_expect[zone][i]);
        end
      end
    end
  endtask

  // Wait until every queued input is taken and every expected output seen
  task automatic wait_traffic(input string when);
    longint last_progress;
    longint last_in;
    longint last_out;
    last_progress = cycle;
    last_in = in_accepted;
    last_out = out_total;
    while (in_queue.size() > 0 || expected_left() > 0) begin
      wait_clk(1);
      if (in_accepted != last_in || out_total != last_out || out_stall_left > 0) begin
        last_progress = cycle;
        last_in = in_accepted;
        last_out = out_total;
      end
      if (cycle - last_progress > stall_limit) begin
        fatal($sformatf("%s: no progress for %0d cycles, %0d inputs and %0d outputs (%0d %0d %0d %0d) left, fb_in_ready %b fb_out_valid %b",
                        when, stall_limit, in_queue.size(), expected_left(), out_expect[0].size(), out_expect[1].size(),
                        out_expect[2].size(), out_expect[3].size(), fb_in_ready, fb_out_valid));
      end
    end
    wait_clk(40);
  endtask

  // Wait for all outputs of the frames taken so far, when values are not compared
  task automatic wait_outputs(input longint wanted, input string when);
    longint last_progress;
    longint last_out;
    last_progress = cycle;
    last_out = out_total;
    while (out_total < wanted) begin
      wait_clk(1);
      if (out_total != last_out) begin
        last_progress = cycle;
        last_out = out_total;
      end
      if (cycle - last_progress > stall_limit) begin
        fatal($sformatf("%s: %0d outputs, %0d expected", when, out_total, wanted));
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Case checks and figures

  task automatic check_case_status(input string when);
    logic [7:0] value;
    logic [7:0] status;
    logic [3:0] flags;
    int mode;
    bit adapted;
    reg_read_retry(0, ADDR_TAG_ERRORS, value, status);
    if (status != RING_OK || int'(value) != ingress_errors) begin
      fail($sformatf("%s: TAG_ERRORS reads %0d (%s), expected %0d", when, value, status_name(status), ingress_errors));
    end else begin
      progress($sformatf("%s: TAG_ERRORS %0d as expected", when, value));
    end
    if (case_flag_value.size() == 0 || frame_end_cycle.size() == 0) begin
      return;
    end
    flags = case_flag_value[frame_end_cycle.size() - 1 < case_flag_value.size() ? frame_end_cycle.size() - 1 : case_flag_value.size() - 1];
    reg_read_retry(0, ADDR_FLAGS, value, status);
    if (status != RING_OK || value[3:0] !== flags) begin
      fail($sformatf("%s: FLAGS reads %02h (%s), expected %h", when, value, status_name(status), flags));
    end
    for (int zone = 0; zone < 4; zone++) begin
      mode = int'(model.value[zone + 1][ADDR_ADAPT]);
      adapted = (mode == 1) || (mode == 0 && flags[zone]);
      reg_read_retry(zone + 1, ADDR_STATUS, value, status);
      if (status != RING_OK || value[0] !== 1'b1 || value[1] !== adapted) begin
        fail($sformatf("%s: zone %0d STATUS reads %02h (%s), expected ready and adapted %0d", when, zone, value, status_name(status), adapted));
      end
    end
  endtask

  task automatic check_frame_flags(input int frame_index, input string when);
    logic [7:0] value;
    logic [7:0] status;
    if (frame_index >= case_flag_value.size()) begin
      return;
    end
    reg_read_retry(0, ADDR_FLAGS, value, status);
    if (status != RING_OK || value[3:0] !== case_flag_value[frame_index]) begin
      fail($sformatf("%s: FLAGS after frame %0d reads %02h (%s), expected %h", when, frame_index, value, status_name(status), case_flag_value[frame_index]));
    end
  endtask

  task automatic report_figures(input int first_frame, input bit figure);
    int latency;
    longint worst;
    longint period;
    int frames;
    read_value16(ADDR_LATENCY_LO, latency);
    if (figure) begin
      $display("FIGURE finish_cycles %0d", latency);
    end else begin
      progress($sformatf("LATENCY register %0d cycles", latency));
    end
    if (latency < BROADCAST_CYCLES) begin
      fail($sformatf("LATENCY %0d is below the broadcast length of %0d cycles", latency, BROADCAST_CYCLES));
    end
    frames = frame_end_cycle.size();
    worst = 0;
    for (int k = 0; k < frames && first_frame + k < case_frames.size(); k++) begin
      if (frame_out_cycle.exists(case_frames[first_frame + k]) && frame_out_cycle[case_frames[first_frame + k]] - frame_end_cycle[k] > worst) begin
        worst = frame_out_cycle[case_frames[first_frame + k]] - frame_end_cycle[k];
      end
    end
    progress($sformatf("measured: worst frame from last input to last output %0d cycles", worst));
    if (frames > 1) begin
      period = (frame_end_cycle[frames - 1] - frame_end_cycle[0]) / (frames - 1);
      progress($sformatf("measured: %0d frames, one frame every %0d cycles, %0.1f inputs per 100 cycles",
                         frames, period, 25600.0 / real'(period)));
    end
  endtask

  // Run inputs and expected outputs of the loaded case
  task automatic run_frames(input int frames, input int pacing, input string when);
    int lines;
    longint start;
    lines = (frames <= 0) ? case_input.size() : case_lines_for(frames);
    frame_end_cycle.delete();
    frame_out_cycle.delete();
    out_compare = 1'b1;
    queue_expect(frames);
    start = cycle;
    progress($sformatf("%s: %0d inputs, %0d expected outputs", when, lines, expected_left()));
    queue_inputs(lines, pacing);
    wait_traffic(when);
    progress($sformatf("%s: done in %0d cycles, %0d outputs matched", when, cycle - start, out_matched));
  endtask

  task automatic setup_case(input string name);
    load_case(name);
    apply_config(1'b0);
    check_config({name, " configuration"});
  endtask

  // ---------------------------------------------------------------------
  // Run: workload

  task automatic run_workload();
    power_up(1'b0);
    setup_case("workload");
    run_frames(frame_limit, 0, "workload");
    check_case_status("workload");
    report_figures(0, 1'b1);
  endtask

  // ---------------------------------------------------------------------
  // Run: case from the model

  task automatic run_model_case(input string name);
    power_up(1'b0);
    setup_case(name);
    run_frames(frame_limit, 0, name);
    check_case_status(name);
    report_figures(0, 1'b0);
  endtask

  task automatic run_bounds();
    string names[4] = '{"bounds", "bounds_high", "bounds_low", "bounds_shift"};
    int count;
    count = 0;
    foreach (names[i]) begin
      if (file_exists({case_dir, "/", names[i], ".in"})) begin
        run_model_case(names[i]);
        count++;
      end
    end
    if (count == 0) begin
      fail("no bounds case found");
    end
  endtask

  // ---------------------------------------------------------------------
  // Run: mbist

  // Macros in BIST_RESULT order: the weights and the four history macros at
  // node 0, then the three coefficient macros of each zone at its node
  localparam int BIST_MACROS = 17;

  function automatic int macro_node(int index);
    return index < 5 ? 0 : 1 + (index - 5) / 3;
  endfunction

  function automatic int macro_bit(int index);
    return index < 5 ? 1 + index : 1 + (index - 5) % 3;
  endfunction

  function automatic string macro_path(int index);
    if (index == 0) begin
      return "dut.u_beamformer.u_weights.g_256x32.u_macro";
    end else if (index < 5) begin
      return $sformatf("dut.u_history.u_hist%0d.g_512x32.u_macro", index - 1);
    end
    return $sformatf("dut.u_zone%0d.u_coef%0d.g_512x64.u_macro", (index - 5) / 3, (index - 5) % 3);
  endfunction

  // Fail bits of a node's BIST_RESULT after a March. +bist_fault names the
  // macro with a stuck-at fault, and +bist_expect overrides it.
  function automatic logic [7:0] expected_fail_bits(int node);
    logic [7:0] bits;
    bits = 8'h00;
    if (bist_expect >= 0 && macro_node(bist_expect) == node) begin
      bits[macro_bit(bist_expect)] = 1'b1;
    end
    return bits;
  endfunction

  // Report every macro's result bit by instance
  task automatic report_bist_results(input logic [7:0] results[5], input string when);
    logic result;
    int flagged;
    flagged = 0;
    for (int index = 0; index < BIST_MACROS; index++) begin
      result = results[macro_node(index)][macro_bit(index)];
      if (result === 1'b1) begin
        flagged++;
      end
      progress($sformatf("mbist: macro %0d %s, node %0d bit %0d: result %b, expected %b (%s)",
                         index, macro_path(index), macro_node(index), macro_bit(index), result, index == bist_expect, when));
    end
    progress($sformatf("mbist: %0d of %0d macros flagged, bist_fail %b (%s)", flagged, BIST_MACROS, bist_fail, when));
  endtask

  task automatic check_bist_results(input bit done, input string when);
    logic [7:0] value;
    logic [7:0] status;
    logic [7:0] expected;
    logic [7:0] results[5];
    for (int node = 0; node < 5; node++) begin
      expected = done ? (expected_fail_bits(node) | 8'h01) : 8'h00;
      ring_access(node, OP_READ, ADDR_BIST_RESULT, 0, value, status);
      results[node] = value;
      if (status != RING_OK) begin
        fail($sformatf("%s: BIST_RESULT of node %0d answered %s", when, node, status_name(status)));
      end else if (value !== expected) begin
        fail($sformatf("%s: BIST_RESULT of node %0d reads %02h, expected %02h", when, node, value, expected));
      end
      ring_access(node, OP_READ, ADDR_ID, 0, value, status);
      if (status != RING_OK || value !== (node == 0 ? 8'h5A : 8'(node - 1))) begin
        fail($sformatf("%s: ID of node %0d reads %02h (%s)", when, node, value, status_name(status)));
      end
    end
    if (done) begin
      report_bist_results(results, when);
    end
  endtask

  task automatic check_bist_busy(input string when);
    for (int node = 0; node < 5; node++) begin
      for (int addr = 1; addr < (node == 0 ? 8 : 5); addr++) begin
        expect_status(node, OP_READ, addr, 0, RING_BUSY, when);
        if (model.kind(node, addr) == KIND_CORE) begin
          expect_status(node, OP_WRITE, addr, 8'h03, RING_BUSY, when);
        end
      end
    end
    expect_status(0, OP_WRITE, ADDR_W_CMD, 1, RING_BUSY, when);
  endtask

  // Read every node's BIST_RESULT; no controller may report done before earliest
  task automatic sweep_bist_results(input longint earliest, input string when, output bit all_done);
    logic [7:0] value;
    logic [7:0] status;
    logic [7:0] allowed;
    all_done = 1'b1;
    for (int node = 0; node < 5; node++) begin
      ring_access(node, OP_READ, ADDR_BIST_RESULT, 0, value, status);
      if (status != RING_OK) begin
        fail($sformatf("%s: BIST_RESULT of node %0d answered %s", when, node, status_name(status)));
        all_done = 1'b0;
        continue;
      end
      allowed = expected_fail_bits(node);
      if ((value[7:1] & ~allowed[7:1]) !== 7'd0 || $isunknown(value)) begin
        fail($sformatf("%s: BIST_RESULT of node %0d reads %02h", when, node, value));
      end
      if (value[0] !== 1'b1) begin
        all_done = 1'b0;
      end else if (cycle < earliest && bist_start_cycle > cycle) begin
        fail($sformatf("%s: node %0d reports its controller done without bist_start", when, node));
      end else if (cycle < earliest) begin
        fail($sformatf("%s: node %0d reports its controller done %0d cycles after bist_start, before the %0d operations of March C-",
                       when, node, cycle - bist_start_cycle, MARCH_OPERATIONS));
      end
    end
  endtask

  // Hold bist_start low for a while and see that nothing starts
  task automatic bist_idle_wait(input longint end_cycle, input string when);
    bit all_done;
    int sweeps;
    sweeps = 0;
    bist_start_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    while (cycle < end_cycle) begin
      sweep_bist_results(64'h7FFF_FFFF_FFFF_FFFF, when, all_done);
      sweeps++;
      if (bist_done_cycle >= 0) begin
        fail($sformatf("%s: bist_done rose without bist_start", when));
        bist_done_cycle = -1;
      end
    end
    progress($sformatf("mbist: %0d sweeps of BIST_RESULT %s, no controller started", sweeps, when));
  endtask

  // Raise bist_start for 6 cycles at a fixed phase of clk
  task automatic bist_pulse();
    @(negedge clk);
    #2.3;
    bist_start = 1'b1;
    bist_start_cycle = cycle;
    bist_done_cycle = -1;
    wait_clk(6);
    bist_start = 1'b0;
  endtask

  // Run one March with BIST_RESULT polled throughout; returns its cycle count
  task automatic bist_march(input string when, output longint length);
    bit all_done;
    int sweeps;
    longint start;
    bist_pulse();
    start = bist_start_cycle;
    progress($sformatf("mbist: bist_start pulsed (%s)", when));
    check_bist_busy({when, ", during the test"});
    sweeps = 0;
    while (bist_done_cycle < 0 && cycle < start + BIST_LIMIT) begin
      sweep_bist_results(start + MARCH_OPERATIONS, {when, ", during the test"}, all_done);
      sweeps++;
    end
    while (bist_done_cycle < 0 && cycle < start + BIST_LIMIT) begin
      wait_clk(1);
    end
    if (bist_done_cycle < 0) begin
      fatal($sformatf("mbist: bist_done does not rise within %0d cycles (%s)", BIST_LIMIT, when));
    end
    length = bist_done_cycle - start;
    if (length < MARCH_OPERATIONS) begin
      fail($sformatf("mbist: bist_done rose %0d cycles after bist_start, before the %0d operations of March C- (%s)", length, MARCH_OPERATIONS, when));
    end
    progress($sformatf("mbist: bist_done after %0d cycles, %0d sweeps of BIST_RESULT (%s)", length, sweeps, when));
    if (bist_fail !== (bist_expect >= 0)) begin
      fail($sformatf("mbist: bist_fail is %b at bist_done, expected %b", bist_fail, bist_expect >= 0));
    end
    wait_clk(50);
    check_bist_results(1'b1, {when, ", after the test"});
    check_bist_busy({when, ", after the test"});
  endtask

  // Core reset alone with bist_mode held at 1
  task automatic bist_core_reset(input string when);
    logic [7:0] value;
    logic [7:0] status;
    core_reset_assert();
    wait_ring(RESET_RING_CYCLES);
    core_reset_release();
    bist_done_cycle = -1;
    if (bist_done !== 1'b0) begin
      fail($sformatf("%s: bist_done stays high after rst_n", when));
    end
    for (int node = 0; node < 5; node++) begin
      reg_read_retry(node, ADDR_BIST_RESULT, value, status);
    end
    check_bist_results(1'b0, when);
  endtask

  task automatic run_mbist();
    longint first_length;
    longint length;
    longint abort;
    bit all_done;
    if (bist_fault >= BIST_MACROS || bist_expect >= BIST_MACROS) begin
      fatal($sformatf("mbist: no macro %0d", bist_fault >= BIST_MACROS ? bist_fault : bist_expect));
    end
    if (bist_fault >= 0) begin
      progress($sformatf("mbist: macro %0d %s carries a stuck-at fault", bist_fault, macro_path(bist_fault)));
    end
    power_up(1'b1);
    in_probe = 1'b1;
    wait_clk(600);
    if (bist_done !== 1'b0) begin
      fail("bist_done is high before bist_start");
    end
    progress("mbist: results and busy answers before the start");
    check_bist_results(1'b0, "before start");
    check_bist_busy("before start");

    // no March without bist_start
    bist_idle_wait(core_release_cycle + BIST_LIMIT + 500, "before bist_start");

    // full March
    bist_march("first run", first_length);
    $display("FIGURE mbist_cycles %0d", first_length);

    // rst_n in the middle of a March clears the results
    bist_core_reset("after rst_n");
    wait_clk(20);
    bist_pulse();
    abort = bist_start_cycle + 3000 + $urandom_range(0, 2000);
    while (cycle < abort) begin
      sweep_bist_results(bist_start_cycle + MARCH_OPERATIONS, "before the aborting rst_n", all_done);
    end
    progress($sformatf("mbist: rst_n %0d cycles into a March", cycle - bist_start_cycle));
    bist_core_reset("after rst_n in a March");
    bist_idle_wait(cycle + 600, "after rst_n in a March");

    // the next March runs in full and takes as long
    bist_march("after rst_n in a March", length);
    if (length != first_length) begin
      fail($sformatf("mbist: the March after rst_n takes %0d cycles, the first %0d", length, first_length));
    end
    in_probe = 1'b0;
    wait_clk(200);

    // A faulted macro would fail the functional checks that follow
    if (bist_fault >= 0) begin
      progress("mbist: faulted run ends in BIST mode");
      return;
    end

    // leave the mode
    progress("mbist: back to function");
    power_up(1'b0);
    if (bist_done !== 1'b0) begin
      fail("bist_done stays high after the resets");
    end
    check_config("after mbist");
    check_weight(8'h00, "after mbist");
    check_weight(8'hFF, "after mbist");
  endtask

  // ---------------------------------------------------------------------
  // Run: weights


  // Weight writes as back-to-back packet groups, two groups in flight
  typedef struct {
    int address;
    logic [31:0] word;
    int first;
    int count;
  } weight_group_t;

  weight_group_t weight_groups[$];
  int weight_ids[$];
  int weight_retry_address[$];
  logic [31:0] weight_staged;
  logic [31:0] weight_retry_word[$];

  // Post one group; a short group changes only the address and the low byte
  function automatic void weight_post(int address, logic [31:0] word, bit full);
    weight_group_t group;
    if (full) begin
      weight_staged = word;
    end else begin
      weight_staged[7:0] = word[7:0];
    end
    group.address = address;
    group.word = weight_staged;
    group.first = weight_ids.size();
    weight_ids.push_back(ring_post(0, OP_WRITE, ADDR_W_ADDR, address));
    weight_ids.push_back(ring_post(0, OP_WRITE, ADDR_W_DATA, int'(word[7:0])));
    if (full) begin
      for (int i = 1; i < 4; i++) begin
        weight_ids.push_back(ring_post(0, OP_WRITE, ADDR_W_DATA + i, int'(word[8 * i +: 8])));
      end
    end
    weight_ids.push_back(ring_post(0, OP_WRITE, ADDR_W_CMD, 1));
    group.count = full ? 6 : 3;
    weight_groups.push_back(group);
  endfunction

  // Collect the oldest group; a command answered BUSY is queued again
  task automatic weight_collect();
    weight_group_t group;
    logic [7:0] value;
    logic [7:0] status;
    int id;
    group = weight_groups.pop_front();
    for (int i = 0; i < group.count; i++) begin
      id = weight_ids.pop_front();
      ring_collect(id, value, status);
      if (i < group.count - 1) begin
        if (status != RING_OK) begin
          fail($sformatf("weight register write %0d answered %s", i, status_name(status)));
        end else if (i == 0) begin
          model.write(0, ADDR_W_ADDR, group.address, ring_cycle);
        end else begin
          model.write(0, ADDR_W_DATA + i - 1, int'(group.word[8 * (i - 1) +: 8]), ring_cycle);
        end
      end else if (status == RING_OK) begin
        model.write(0, ADDR_W_CMD, 1, ring_cycle);
        if (model.weight[group.address] !== {model.value[0][ADDR_W_DATA + 3], model.value[0][ADDR_W_DATA + 2], model.value[0][ADDR_W_DATA + 1], model.value[0][ADDR_W_DATA]}) begin
          fail("weight model out of step");
        end
        weight_writes++;
      end else if (status == RING_BUSY) begin
        weight_busy++;
        weight_retry_address.push_back(group.address);
        weight_retry_word.push_back(group.word);
      end else begin
        fail($sformatf("W_CMD answered %s", status_name(status)));
      end
    end
  endtask

  task automatic weight_write_burst(input int address, input logic [31:0] word);
    weight_post(address, word, 1'b1);
    weight_collect();
    while (weight_retry_address.size() > 0) begin
      weight_post(weight_retry_address.pop_front(), weight_retry_word.pop_front(), 1'b1);
      weight_collect();
    end
  endtask

  task automatic run_weights();
    int order[256];
    int count;
    int index;
    int frames;
    longint wanted;
    logic [31:0] word;
    int address;
    power_up(1'b0);
    load_case("workload");
    apply_config(1'b0);
    frames = (frame_limit > 0) ? frame_limit : 3;
    if (frames > case_complete_frames) begin
      frames = case_complete_frames;
    end
    for (int i = 0; i < 256; i++) begin
      order[i] = i;
    end
    order.shuffle();
    count = 0;
    if (!$value$plusargs("weights=%d", count)) begin
      count = 256;
    end

    // write during a burst of inputs
    out_compare = 1'b0;
    wanted = out_total + 128 * frames;
    progress($sformatf("weights: %0d frames back to back with weight writes and reads", frames));
    wait_clk(2);
    queue_inputs(case_lines_for(frames), 0);
    index = 0;
    weight_staged = {model.value[0][ADDR_W_DATA + 3], model.value[0][ADDR_W_DATA + 2], model.value[0][ADDR_W_DATA + 1], model.value[0][ADDR_W_DATA]};
    while ((in_queue.size() > 0 || index < 24) && index < 200) begin
      if (weight_retry_address.size() > 0) begin
        address = weight_retry_address.pop_front();
        word = weight_retry_word.pop_front();
        weight_post(address, word, 1'b1);
      end else begin
        address = order[index];
        word = $urandom;
        weight_post(address, word, index % 3 == 0);
        index++;
      end
      if (weight_groups.size() > 1) begin
        weight_collect();
      end
      if (index % 8 == 7 && weight_groups.size() == 1) begin
        weight_collect();
        check_weight(order[$urandom_range(0, index - 1)], "read during traffic");
        weight_reads++;
      end
    end
    while (weight_groups.size() > 0 || weight_retry_address.size() > 0) begin
      if (weight_groups.size() == 0) begin
        weight_post(weight_retry_address.pop_front(), weight_retry_word.pop_front(), 1'b1);
      end
      weight_collect();
    end
    progress($sformatf("weights: %0d weights written (%0d commands answered BUSY and were repeated), %0d read during the traffic", weight_writes, weight_busy, weight_reads));
    wait_outputs(wanted, "weights");

    // write the rest without traffic
    while (index < count) begin
      weight_write_burst(order[index], $urandom);
      index++;
    end
    progress("weights: reading every weight back");
    for (int i = 0; i < 256; i++) begin
      check_weight(i, "read back");
    end
    if (in_accepted != case_lines_for(frames)) begin
      fail($sformatf("weights: %0d inputs accepted, %0d sent", in_accepted, case_lines_for(frames)));
    end
    progress($sformatf("weights: %0d outputs in band order", out_total));
  endtask

  // ---------------------------------------------------------------------
  // Run: paced

  task automatic run_paced();
    int frames;
    int lines;
    longint start;
    power_up(1'b0);
    setup_case("workload");
    frames = (frame_limit > 0) ? frame_limit : 6;
    if (frames > case_complete_frames) begin
      frames = case_complete_frames;
    end
    frame_end_cycle.delete();
    frame_out_cycle.delete();
    queue_expect(frames);
    start = cycle;

    // alternate real-time starts and evenly spaced inputs
    for (int frame = 0; frame < frames; frame++) begin
      lines = case_lines_for(frame + 1) - case_lines_for(frame);
      for (int i = 0; i < lines; i++) begin
        transfer_t item;
        item = case_input[case_lines_for(frame) + i];
        if (frame % 2 == 1) begin
          item.gap = (i < 8) ? 447 + $urandom_range(0, 6) : $urandom_range(0, 2);
        end else if (frame > 0) begin
          item.gap = $urandom_range(8, 16);
        end else begin
          item.gap = 0;
        end
        in_queue.push_back(item);
      end
      if (frame % 2 == 1) begin
        progress($sformatf("paced: frame %0d queued, first inputs 450 cycles apart", frame));
      end else begin
        progress($sformatf("paced: frame %0d queued, inputs 8 to 16 cycles apart", frame));
      end
      while (frame_end_cycle.size() <= frame) begin
        wait_clk(1);
        if (cycle - start > 64'd400000) begin
          fatal("paced: frames stall");
        end
      end
      wait_clk(300);
      check_frame_flags(frame, "paced");
    end
    wait_traffic("paced");
    check_case_status("paced");
    report_figures(0, 1'b0);
  endtask

  // ---------------------------------------------------------------------
  // Run: core_reset

  task automatic core_reset_cycle(input string target, input int writes_per_register, input int prior_frames);
    logic [7:0] values[5][256];
    logic [7:0] value;
    logic [7:0] status;
    int frames;
    int probe_id;
    bit weights;
    longint start;

    // traffic of the current configuration, values no longer compared
    out_compare = 1'b0;
    queue_inputs(case_lines_for(prior_frames), 0);
    wait_clk(300);

    // reconfigure in mid-traffic
    load_case(target);
    case_core_values(values);
    progress($sformatf("core_reset: %0d writes per core register towards %s in mid-traffic", writes_per_register, target));
    for (int round = 0; round < writes_per_register; round++) begin
      for (int node = 0; node < 5; node++) begin
        for (int addr = 2; addr < 5; addr++) begin
          if (model.kind(node, addr) == KIND_CORE) begin
            if (round == writes_per_register - 1) begin
              reg_write_retry(node, addr, values[node][addr]);
            end else begin
              reg_write_retry(node, addr, int'(values[node][addr] ^ 8'(round + 1)));
            end
          end
        end
      end
    end
    if (in_queue.size() < 64) begin
      queue_inputs(256, 0);
    end

    // reset alone in mid-traffic
    wait_ring(3);
    core_reset_assert();
    in_probe = 1'b1;
    progress($sformatf("core_reset: rst_n asserted with %0d ring writes before it", writes_per_register * 14));
    expect_status(1, OP_WRITE, ADDR_MU, 8'h13, RING_BUSY, "write during rst_n");
    ring_access(0, OP_READ, ADDR_STATUS, 0, value, status);
    if (status == RING_OK && value[0]) begin
      fail("STATUS reports the core ready during rst_n");
    end
    wait_ring(2);
    weights = case_has_weights();
    frames = (frame_limit > 0) ? frame_limit : 2;
    if (frames > case_complete_frames) begin
      frames = case_complete_frames;
    end
    frame_end_cycle.delete();
    out_compare = 1'b1;
    queue_expect(frames);
    if (!weights) begin
      in_probe = 1'b0;
      queue_inputs(case_lines_for(frames), 0);
    end

    // access in the first cycle after the release
    @(posedge clk);
    #3.1;
    core_reset_release();
    probe_id = ring_post(2, OP_WRITE, ADDR_DELTA, 8'h77);
    ring_collect(probe_id, value, status);
    if (status != RING_BUSY) begin
      fail($sformatf("core_reset: packet right after the release answered %s, expected BUSY", status_name(status)));
    end
    wait_clk(250);
    expect_status(3, OP_WRITE, ADDR_ADAPT, 8'h02, RING_BUSY, "write during the initialization");
    expect_status(0, OP_WRITE, ADDR_VOTES, 8'h01, RING_BUSY, "write during the initialization");
    wait_core_ready("core_reset");
    in_probe = 1'b0;
    if (core_ready_cycle - core_release_cycle < INIT_CYCLES) begin
      fail("core_reset: fb_in_ready rose before the initialization ended");
    end
    check_config("configuration after rst_n", 1'b1);

    // fresh start with the restored configuration
    if (weights) begin
      apply_config(1'b1);
      queue_inputs(case_lines_for(frames), 0);
    end
    start = cycle;
    wait_traffic("core_reset");
    progress($sformatf("core_reset: %0d frames of %s after the reset match", frames, target));
    check_case_status("after rst_n");
  endtask

  // Own beam of a seat and band from one frame's samples, as the beamformer forms it
  function automatic logic [31:0] own_beam(logic [31:0] samples[256], int seat, int band);
    longint acc_re;
    longint acc_im;
    longint shifted;
    logic [31:0] weight;
    logic [31:0] sample;
    logic [15:0] beam[2];
    acc_re = 0;
    acc_im = 0;
    for (int mic = 0; mic < 2; mic++) begin
      weight = model.weight[seat * 64 + band * 2 + mic];
      sample = samples[band * 8 + seat * 2 + mic];
      acc_re += longint'($signed(weight[31:16])) * longint'($signed(sample[31:16])) - longint'($signed(weight[15:0])) * longint'($signed(sample[15:0]));
      acc_im += longint'($signed(weight[31:16])) * longint'($signed(sample[15:0])) + longint'($signed(weight[15:0])) * longint'($signed(sample[31:16]));
    end
    for (int part = 0; part < 2; part++) begin
      shifted = ((part == 0) ? acc_re : acc_im) >>> 15;
      if (shifted > 32767) begin
        beam[part] = 16'h7FFF;
      end else if (shifted < -32768) begin
        beam[part] = 16'h8000;
      end else begin
        beam[part] = 16'(shifted);
      end
    end
    return {beam[0], beam[1]};
  endfunction

  // Queue input lines and, for each frame that they complete, every zone's own beams
  task automatic queue_own_beams(input int first_line, input int last_line, inout int frame);
    logic [31:0] samples[256];
    int expected;
    bit discard;
    int errors;
    bit complete;
    transfer_t item;
    expected = 0;
    discard = 1'b0;
    errors = 0;
    for (int i = first_line; i < last_line; i++) begin
      item = case_input[i];
      item.gap = 0;
      samples[item.tag] = item.data;
      ingress_step(item.tag, expected, discard, errors, complete);
      if (complete) begin
        for (int zone = 0; zone < 4; zone++) begin
          for (int band = 0; band < 32; band++) begin
            out_expect[zone].push_back('{5'(band), own_beam(samples, zone, band), frame});
          end
        end
        frame++;
      end
    end
    for (int i = first_line; i < last_line; i++) begin
      item = case_input[i];
      item.gap = 0;
      in_queue.push_back(item);
    end
  endtask

  // Zones that never adapt keep zero coefficients, so each error is the zone's own beam
  task automatic run_never_adapt(input int frames);
    int modes[2][4] = '{'{2, 3, 2, 3}, '{3, 2, 3, 2}};
    int line;
    int frame;
    int half;
    longint base;
    logic [7:0] value;
    logic [7:0] status;

    // rst_n in the middle of a frame's input burst
    load_case("workload");
    out_compare = 1'b0;
    base = in_accepted;
    half = 60 + $urandom_range(0, 150);
    queue_inputs(256, 0);
    while (in_accepted < base + half) begin
      wait_clk(1);
    end
    core_reset_assert();
    progress($sformatf("never adapt: rst_n after %0d inputs of a frame", half));
    wait_ring(RESET_RING_CYCLES);
    core_reset_release();
    wait_core_ready("never adapt");
    out_compare = 1'b1;

    // SILENCE_VOTES 0 flags every seat silent in every frame
    for (int repeat_write = 0; repeat_write < 2; repeat_write++) begin
      reg_write_retry(0, ADDR_VOTES, 0);
    end
    line = 0;
    frame = 0;
    foreach (modes[round]) begin
      for (int repeat_write = 0; repeat_write < 2; repeat_write++) begin
        for (int zone = 0; zone < 4; zone++) begin
          reg_write_retry(zone + 1, ADDR_ADAPT, modes[round][zone]);
        end
      end
      check_config($sformatf("never adapt, modes %0d %0d %0d %0d", modes[round][0], modes[round][1], modes[round][2], modes[round][3]));
      queue_own_beams(line, line + 256 * frames, frame);
      line += 256 * frames;
      wait_traffic("never adapt");
      progress($sformatf("never adapt: ADAPT_MODE %0d %0d %0d %0d, %0d frames of own beams match",
                         modes[round][0], modes[round][1], modes[round][2], modes[round][3], frame));
      reg_read_retry(0, ADDR_FLAGS, value, status);
      if (status != RING_OK || value[3:0] !== 4'hF) begin
        fail($sformatf("never adapt: FLAGS reads %02h (%s) with SILENCE_VOTES 0, expected f", value, status_name(status)));
      end
      for (int zone = 0; zone < 4; zone++) begin
        reg_read_retry(zone + 1, ADDR_STATUS, value, status);
        if (status != RING_OK || value[1:0] !== 2'b01) begin
          fail($sformatf("never adapt: zone %0d STATUS reads %02h (%s) with ADAPT_MODE %0d, expected ready and not adapted",
                         zone, value, status_name(status), modes[round][zone]));
        end
      end
    end
  endtask

  task automatic run_core_reset();
    string first;
    string second;
    first = "workload";
    second = file_exists({case_dir, "/adapt_all.in"}) ? "adapt_all" : "workload";
    power_up(1'b0);
    setup_case(first);
    run_frames(1, 0, "before the resets");
    core_reset_cycle(second, 1, 3);
    core_reset_cycle(first, 2, 3);
    core_reset_cycle(second, 3, 3);
    run_never_adapt(2);
  endtask

  // ---------------------------------------------------------------------
  // Run: ring_reset

  task automatic run_ring_reset();
    int frames;
    int id;
    int probe_id;
    int node;
    int addr;
    logic [7:0] value;
    logic [7:0] status;
    logic [7:0] old_value;
    logic [7:0] new_value;
    logic [7:0] written[5][256];
    int scenario;

    power_up(1'b0);
    setup_case("workload");
    frames = (frame_limit > 0) ? frame_limit : 5;
    if (frames > case_complete_frames) begin
      frames = case_complete_frames;
    end
    frame_end_cycle.delete();
    out_compare = 1'b1;
    queue_expect(frames);
    queue_inputs(case_lines_for(frames), 0);

    // sweep a ring reset over a same-value write during traffic
    for (int offset = 0; offset < 12; offset++) begin
      node = offset % 5;
      addr = (node == 0) ? ADDR_SHIFT + offset % 2 : ADDR_MU + offset % 3;
      id = ring_post(node, OP_WRITE, addr, model.value[node][addr]);
      while (!ring_sent_cycle.exists(id)) begin
        wait_ring(1);
      end
      while (ring_cycle < ring_sent_cycle[id] + offset) begin
        @(negedge ring_clk);
      end
      ring_reset_pulse(RESET_RING_CYCLES, offset == 0, probe_id);
      ring_collect(id, value, status);
      check_probe(probe_id, "ring reset in traffic");
      wait_ring_ready("ring reset in traffic");
      check_config($sformatf("ring reset %0d cycles into a write", offset));
      if (in_queue.size() == 0) begin
        progress($sformatf("ring_reset: traffic ended after %0d sweep points", offset + 1));
      end
    end
    progress("ring_reset: traffic sweep done");
    wait_traffic("ring_reset traffic");
    progress($sformatf("ring_reset: %0d outputs matched through the ring resets", out_matched));
    check_case_status("after ring resets");

    // sweep a ring reset over a new-value write
    for (int offset = 0; offset < 14; offset++) begin
      node = 1 + offset % 4;
      addr = ADDR_DELTA;
      old_value = model.value[node][addr];
      new_value = (offset % 2 == 0) ? 8'hA5 : 8'h5A;
      if (new_value == old_value) begin
        new_value = 8'h3C;
      end
      id = ring_post(node, OP_WRITE, addr, new_value);
      while (!ring_sent_cycle.exists(id)) begin
        wait_ring(1);
      end
      while (ring_cycle < ring_sent_cycle[id] + offset) begin
        @(negedge ring_clk);
      end
      ring_reset_pulse(RESET_RING_CYCLES, 1'b0, probe_id);
      ring_collect(id, value, status);
      model.uncertain(node, addr, new_value);
      wait_ring_ready("ring reset in a write");
      check_reg(node, addr, $sformatf("ring reset %0d cycles into a write of %02h over %02h", offset, new_value, old_value));
    end
    progress("ring_reset: new-value sweep done");

    // both resets close together
    for (scenario = 0; scenario < 5; scenario++) begin
      for (node = 0; node < 5; node++) begin
        for (addr = 2; addr < 5; addr++) begin
          if (model.kind(node, addr) == KIND_CORE) begin
            new_value = (node == 0) ? 8'(addr == ADDR_SHIFT ? 2 : 3) : 8'(addr == ADDR_MU ? 20 + node : (addr == ADDR_DELTA ? 8'h30 + node : 1 + node % 3));
            reg_write_retry(node, addr, new_value);
            written[node][addr] = model.value[node][addr];
          end
        end
      end
      wait_ring(20);
      case (scenario)
        0: begin
          fork
            core_reset_assert();
            ring_reset_assert();
          join
          wait_ring(RESET_RING_CYCLES);
          core_reset_release();
          ring_reset_release();
        end
        1: begin
          core_reset_assert();
          wait_ring(1);
          ring_reset_assert();
          wait_ring(RESET_RING_CYCLES - 1);
          core_reset_release();
          wait_ring(1);
          ring_reset_release();
        end
        2: begin
          ring_reset_assert();
          wait_ring(3);
          core_reset_assert();
          wait_ring(1);
          ring_reset_release();
          wait_ring(RESET_RING_CYCLES);
          core_reset_release();
        end
        3: begin
          core_reset_assert();
          wait_ring(RESET_RING_CYCLES);
          core_reset_release();
          wait_clk(200 + 60 * scenario);
          ring_reset_pulse(RESET_RING_CYCLES, 1'b0, probe_id);
        end
        default: begin
          ring_reset_pulse(RESET_RING_CYCLES, 1'b0, probe_id);
          wait_ring(6);
          core_reset_assert();
          wait_ring(RESET_RING_CYCLES);
          core_reset_release();
        end
      endcase
      wait_ring_ready("both resets");
      wait_core_ready("both resets");
      check_written_or_default(written, $sformatf("both resets, scenario %0d", scenario));
      check_config("after both resets");
      check_weight(8'h5A, "after both resets");
    end
  endtask

  // After both resets the configuration is either all written or all default
  task automatic check_written_or_default(input logic [7:0] written[5][256], input string when);
    logic [7:0] value;
    logic [7:0] status;
    logic [7:0] seen[5][256];
    bit all_written;
    bit all_default;
    string outcome;
    all_written = 1'b1;
    all_default = 1'b1;
    for (int node = 0; node < 5; node++) begin
      for (int addr = 2; addr < 5; addr++) begin
        if (model.kind(node, addr) == KIND_CORE) begin
          reg_read_retry(node, addr, value, status);
          if (status != RING_OK) begin
            fail($sformatf("%s: node %0d addr %02h answered %s", when, node, addr, status_name(status)));
          end
          seen[node][addr] = value;
          if (value !== written[node][addr]) begin
            all_written = 1'b0;
          end
          if (value !== model.initial_value(node, addr)) begin
            all_default = 1'b0;
          end
        end
      end
    end
    if (!all_written && !all_default) begin
      for (int node = 0; node < 5; node++) begin
        for (int addr = 2; addr < 5; addr++) begin
          if (model.kind(node, addr) == KIND_CORE) begin
            fail($sformatf("%s: node %0d addr %02h reads %02h, written %02h, default %02h", when, node, addr, seen[node][addr], written[node][addr], model.initial_value(node, addr)));
          end
        end
      end
    end
    for (int node = 0; node < 5; node++) begin
      for (int addr = 2; addr < 5; addr++) begin
        if (model.kind(node, addr) == KIND_CORE) begin
          model.value[node][addr] = seen[node][addr];
          model.alternative_valid[node][addr] = 1'b0;
        end
      end
    end
    outcome = all_written ? "as written" : "mixed";
    if (all_default) begin
      outcome = "default";
    end
    progress($sformatf("%s: configuration %s", when, outcome));
  endtask

  // First rising edge of clk after a time, from the clock generator
  function automatic real next_clk_rise(real after);
    real edge_time;
    edge_time = period_ns / 2.0 + period_ns * $floor((after - period_ns / 2.0) / period_ns);
    while (edge_time <= after + 0.001) begin
      edge_time += period_ns;
    end
    return edge_time;
  endfunction

  // ring_rst_n at a given time, kept for the minimum length
  task automatic ring_reset_at(input real assert_ns);
    #(assert_ns - $realtime);
    ring_rst_n = 1'b0;
    ring_reset_cycle = ring_cycle;
    ring_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    model.ring_reset(ring_cycle);
    #(RESET_RING_CYCLES * 40.0);
    @(negedge ring_clk);
    #5.0;
    ring_reset_release();
  endtask

  // A write to zone 0's ADAPT_MODE cut by ring_rst_n a given time after the
  // edge at which node 1 commits it. The core applies it or not, the
  // reloaded ring copy must show which, and STATUS bit 1 after one frame
  // shows the mode that the core used.
  task automatic reset_at_commit(input int old_mode, input int new_mode, input real delay_ns);
    int id;
    longint send_cycle;
    real commit_ns;
    logic [7:0] value;
    logic [7:0] status;
    logic [7:0] write_status;
    logic [7:0] flags;
    longint wanted;
    int mode;
    bit adapted;
    string when;
    when = $sformatf("ring_rst_n %0.1f ns after the commit of ADAPT_MODE %0d over %0d", delay_ns, new_mode, old_mode);

    // settle the old mode and let its request close
    reg_write_retry(1, ADDR_ADAPT, old_mode);
    reg_write_retry(1, ADDR_ADAPT, old_mode);
    wait_ring(12);

    // pick a send cycle whose commit edge lies at least 2 ns before a clk edge
    // The packet leaves at the next falling ring_clk edge, and node 1 samples
    // its status byte at the rising edge 4.5 ring cycles later.
    commit_ns = $realtime - 1.0 + 40.0 + 180.0;
    while (next_clk_rise(commit_ns) - commit_ns < 2.0) begin
      wait_ring(1);
      commit_ns = $realtime - 1.0 + 40.0 + 180.0;
    end
    send_cycle = ring_cycle + 1;
    id = ring_post(1, OP_WRITE, ADDR_ADAPT, new_mode);
    ring_reset_at(commit_ns + delay_ns);
    if (!(ring_sent_cycle.exists(id) && ring_sent_cycle[id] == send_cycle)) begin
      fail($sformatf("%s: the write did not leave in ring cycle %0d", when, send_cycle));
    end
    ring_collect(id, value, write_status);

    // read the reloaded copy, which tells whether the write was applied
    wait_ring_ready(when);
    reg_read_retry(1, ADDR_ADAPT, value, status);
    mode = int'(value);
    if (status != RING_OK || (mode != old_mode && mode != new_mode)) begin
      fail($sformatf("%s: ADAPT_MODE reads %02h (%s), expected %0d or %0d", when, value, status_name(status), old_mode, new_mode));
    end
    model.value[1][ADDR_ADAPT] = value;
    model.alternative_valid[1][ADDR_ADAPT] = 1'b0;
    progress($sformatf("%s: answered %s, ADAPT_MODE reads %0d after the reload", when, status_name(write_status), mode));

    // run one frame and compare STATUS bit 1 with the copy
    out_compare = 1'b0;
    wanted = out_total + 128;
    queue_inputs(256, 0);
    wait_outputs(wanted, when);
    wait_clk(300);
    reg_read_retry(0, ADDR_FLAGS, flags, status);
    adapted = (mode == 1) || (mode == 0 && flags[0]);
    reg_read_retry(1, ADDR_STATUS, value, status);
    if (status != RING_OK || value[1:0] !== {adapted, 1'b1}) begin
      fail($sformatf("%s: zone 0 STATUS reads %02h (%s) with ADAPT_MODE %0d in the ring copy", when, value, status_name(status), mode));
    end else begin
      progress($sformatf("%s: zone 0 STATUS %02h agrees with the ring copy", when, value));
    end
  endtask

  task automatic run_reset_at_commit();
    progress("ring_reset: ring_rst_n at the commit of a zone write");
    reset_at_commit(2, 1, 1.0);
    reset_at_commit(1, 2, 25.0);
  endtask

  // ---------------------------------------------------------------------
  // Run: cuts

  task automatic run_cuts();
    int half;
    longint base;
    power_up(1'b0);
    setup_case("cuts");
    run_frames(0, 0, "cuts");
    if (ingress_errors != case_tag_errors) begin
      fail($sformatf("cuts: %0d dropped frames at the input, the case file gives %0d", ingress_errors, case_tag_errors));
    end
    check_case_status("cuts");

    // reset in mid-frame, then the whole case again
    half = 100 + $urandom_range(0, 100);
    base = in_accepted;
    queue_inputs(256, 0);
    while (in_accepted < base + half) begin
      wait_clk(1);
    end
    core_reset_assert();
    progress($sformatf("cuts: rst_n after %0d inputs of a frame", half));
    in_probe = 1'b1;
    wait_ring(RESET_RING_CYCLES);
    core_reset_release();
    wait_clk(300);
    in_probe = 1'b0;
    wait_core_ready("cuts");
    apply_config(1'b1);
    check_config("cuts after rst_n");
    run_frames(0, 0, "cuts after rst_n");
    check_case_status("cuts after rst_n");
    reset_in_flight();
  endtask

  bit quiet_watch = 1'b0;
  longint quiet_cycles = 0;

  // Fail once if fb_out offers anything while no input can have made it
  task automatic watch_quiet_output();
    quiet_cycles = 0;
    while (quiet_watch) begin
      @(negedge clk);
      if (quiet_watch && fb_out_valid !== 1'b0) begin
        if (quiet_cycles == 0) begin
          fail($sformatf("fb_out_valid is %b after rst_n with no new input (tag %h data %h)", fb_out_valid, fb_out_tag, fb_out_data));
        end
        quiet_cycles++;
      end
    end
  endtask

  // rst_n at its minimum length while a frame is processed, the next one
  // enters and an error waits on fb_out. Nothing may leave before new
  // inputs arrive, and the next two frames must match the model.
  task automatic reset_in_flight();
    longint base;
    longint ready_cycle;
    int lines;
    int probe_id;
    bit accepted;
    bit offered;
    logic [7:0] value;
    logic [7:0] status;

    // one frame processed, the next entering
    out_compare = 1'b0;
    out_ready_mode = 0;
    base = in_accepted;
    lines = case_lines_for(1) + 60 + $urandom_range(0, 140);
    queue_inputs(case_lines_for(3), 0);
    while (in_accepted < base + lines && cycle < in_last_accept + stall_limit) begin
      wait_clk(1);
    end

    // hold fb_out so an error waits
    out_ready_mode = 3;
    wait_clk(40);
    while (fb_out_valid !== 1'b1 && cycle < in_last_accept + 2000) begin
      wait_clk(1);
    end
    offered = (fb_out_valid === 1'b1);

    // assert at the edge that takes an input
    while (!in_fire && cycle < in_last_accept + 2000) begin
      wait_clk(1);
    end
    accepted = in_fire;
    if (!offered || !accepted) begin
      fail($sformatf("reset in flight: no error waiting (%0d) or no input taken (%0d) before rst_n", offered, accepted));
    end
    core_reset_assert();
    quiet_watch = 1'b1;
    fork
      watch_quiet_output();
    join_none

    // offer tag 0 from the reset until the initialization
    in_probe = 1'b1;
    progress($sformatf("reset in flight: rst_n at the edge of input %0d, %0d lines after the first complete frame, with an error waiting on fb_out",
                       in_accepted - base, in_accepted - base - case_lines_for(1)));

    // minimum length, then a packet in the first ring cycle
    #(RESET_RING_CYCLES * 40.0);
    core_reset_release();
    out_ready_mode = 0;
    out_compare = 1'b1;
    probe_id = ring_post(3, OP_WRITE, ADDR_MU, 8'h0B);
    ring_collect(probe_id, value, status);
    if (status != RING_BUSY) begin
      fail($sformatf("reset in flight: packet right after the release answered %s, expected BUSY", status_name(status)));
    end
    wait_core_ready("reset in flight");
    ready_cycle = cycle;
    check_config("reset in flight, configuration", 1'b0);

    // reset values, no frame processed
    for (int addr = ADDR_TAG_ERRORS; addr <= ADDR_FLAGS; addr++) begin
      reg_read_retry(0, addr, value, status);
      if (status != RING_OK || value !== 8'h00) begin
        fail($sformatf("reset in flight: top register %02h reads %02h (%s), expected 00 before any new frame", addr, value, status_name(status)));
      end
    end
    for (int node = 0; node < 5; node++) begin
      reg_read_retry(node, ADDR_STATUS, value, status);
      if (status != RING_OK || value !== 8'h01) begin
        fail($sformatf("reset in flight: node %0d STATUS reads %02h (%s), expected 01 before any new frame", node, value, status_name(status)));
      end
    end
    while (cycle < ready_cycle + 300) begin
      wait_clk(1);
    end
    quiet_watch = 1'b0;
    progress($sformatf("reset in flight: fb_out quiet for %0d cycles after the release", cycle - core_release_cycle));

    // two frames against the model
    if (case_has_weights()) begin
      apply_config(1'b1);
    end
    run_frames(2, 0, "after rst_n in flight");
    check_case_status("after rst_n in flight");
  endtask

  // ---------------------------------------------------------------------
  // Run: resets

  bit random_stop = 1'b0;
  bit random_running = 1'b0;
  int random_packets = 0;

  // Random packets, checked against the register model
  task automatic random_packet_thread();
    int node;
    int addr;
    int op;
    int data;
    int kind;
    int choice;
    logic [7:0] value;
    logic [7:0] status;
    random_running = 1'b1;
    while (!random_stop) begin
      choice = $urandom_range(0, 99);
      node = $urandom_range(0, 4);
      data = $urandom_range(0, 255);
      if (choice < 35) begin
        op = OP_READ;
        addr = (node == 0) ? $urandom_range(0, 32) : $urandom_range(0, 5);
      end else if (choice < 75) begin
        op = OP_WRITE;
        addr = (node == 0) ? (choice < 55 ? $urandom_range(2, 3) : $urandom_range(16, 21)) : $urandom_range(2, 4);
        if (node == 0 && addr == ADDR_W_CMD) begin
          data = 1;
        end
      end else if (choice < 90) begin
        op = $urandom_range(1, 2);
        addr = $urandom_range(33, 255);
      end else begin
        op = $urandom_range(0, 3);
        node = (op == OP_READ || op == OP_WRITE) ? $urandom_range(5, 7) : node;
        addr = $urandom_range(0, 4);
      end
      kind = (node < 5) ? model.kind(node, addr) : KIND_NONE;
      ring_access(node, op, addr, data, value, status);
      random_packets++;
      if (node > 4 || op == OP_NONE || op == 3) begin
        if (status != RING_NONE && status != RING_LOST) begin
          fail($sformatf("packet for no node (cmd node %0d op %0d) answered %s", node, op, status_name(status)));
        end
      end else if (status == RING_LOST) begin
        if (op == OP_WRITE) begin
          model.uncertain(node, addr, data);
        end
      end else if (op == OP_WRITE && status == RING_OK) begin
        if (kind == KIND_NONE || kind == KIND_STATUS) begin
          fail($sformatf("write to node %0d addr %02h answered OK", node, addr));
        end
        model.write(node, addr, data, ring_cycle);
      end else if (op == OP_READ && status == RING_OK && (kind == KIND_CORE || kind == KIND_RING)) begin
        if (value !== model.value[node][addr] && !(model.alternative_valid[node][addr] && value === model.alternative[node][addr])) begin
          fail($sformatf("random read of node %0d addr %02h gives %02h, expected %02h", node, addr, value, model.value[node][addr]));
        end
      end else if (kind == KIND_NONE && status != RING_ERROR && status != RING_BUSY) begin
        fail($sformatf("access to unknown node %0d addr %02h answered %s", node, addr, status_name(status)));
      end
      wait_ring($urandom_range(0, 6));
    end
    random_running = 1'b0;
  endtask

  // Random inputs with occasional cut frames
  task automatic queue_random_traffic(input int frames);
    transfer_t item;
    int cut;
    for (int frame = 0; frame < frames; frame++) begin
      cut = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 255) : 256;
      for (int i = 0; i < cut; i++) begin
        item.tag = 8'(i);
        item.data = $urandom;
        item.gap = ($urandom_range(0, 7) == 0) ? $urandom_range(1, 4) : 0;
        in_queue.push_back(item);
      end
    end
  endtask

  task automatic works_after(input string when);
    logic [7:0] values[5][256];
    case_core_values(values);
    for (int node = 0; node < 5; node++) begin
      for (int addr = 2; addr < 5; addr++) begin
        if (model.kind(node, addr) == KIND_CORE) begin
          reg_write_retry(node, addr, values[node][addr]);
        end
      end
    end
    apply_config(1'b1);
    run_frames(1, 0, when);
  endtask

  task automatic run_resets();
    int kind;
    int probe_id;
    string name;
    bit core_hit;
    logic [7:0] value;
    logic [7:0] status;
    logic [7:0] written[5][256];
    longint outputs_before;

    power_up(1'b0);
    load_case("workload");
    apply_config(1'b0);
    for (kind = 0; kind < 7; kind++) begin
      // random start state
      out_ready_mode = 1;
      out_compare = 1'b0;
      random_stop = 1'b0;
      queue_random_traffic($urandom_range(1, 3));
      fork
        random_packet_thread();
      join_none
      wait_clk($urandom_range(1500, 6000));
      if (kind >= 2) begin
        random_stop = 1'b1;
        wait_ring(60);
      end
      core_hit = (kind != 1);
      in_probe = core_hit;

      // resets at their minimum length
      case (kind)
        0: begin
          name = "rst_n alone";
          core_reset_assert();
          wait_ring(RESET_RING_CYCLES);
          core_reset_release();
          probe_id = ring_post(1, OP_WRITE, ADDR_MU, 8'h1D);
        end
        1: begin
          name = "ring_rst_n alone";
          ring_reset_pulse(RESET_RING_CYCLES, 1'b1, probe_id);
        end
        2: begin
          name = "both together";
          fork
            core_reset_assert();
            ring_reset_assert();
          join
          wait_ring(RESET_RING_CYCLES);
          core_reset_release();
          ring_reset_release();
          probe_id = ring_post(1, OP_WRITE, ADDR_MU, 8'h1D);
        end
        3: begin
          name = "rst_n then ring_rst_n";
          core_reset_assert();
          wait_ring(2);
          ring_reset_pulse(RESET_RING_CYCLES, 1'b1, probe_id);
          core_reset_release();
        end
        4: begin
          name = "ring_rst_n then rst_n";
          ring_reset_assert();
          wait_ring(1);
          core_reset_assert();
          wait_ring(RESET_RING_CYCLES - 1);
          ring_reset_release();
          wait_ring(1);
          core_reset_release();
          probe_id = ring_post(1, OP_WRITE, ADDR_MU, 8'h1D);
        end
        5: begin
          name = "ring_rst_n during the core initialization";
          core_reset_assert();
          wait_ring(RESET_RING_CYCLES);
          core_reset_release();
          wait_clk($urandom_range(20, 400));
          ring_reset_pulse(RESET_RING_CYCLES, 1'b1, probe_id);
        end
        default: begin
          name = "rst_n during the ring reload";
          ring_reset_pulse(RESET_RING_CYCLES, 1'b0, probe_id);
          wait_ring($urandom_range(1, 20));
          core_reset_assert();
          wait_ring(RESET_RING_CYCLES);
          core_reset_release();
          probe_id = ring_post(1, OP_WRITE, ADDR_MU, 8'h1D);
        end
      endcase
      progress($sformatf("resets: %s", name));
      random_stop = 1'b1;
      while (random_running) begin
        wait_ring(1);
      end
      check_probe(probe_id, name);
      while (in_probe) begin
        wait_clk(1);
      end
      if (in_queue.size() > 0 && !core_hit) begin
        progress($sformatf("resets: %0d random inputs still queued", in_queue.size()));
      end
      in_queue.delete();
      wait_ring_ready(name);
      wait_core_ready(name);
      wait_ring(40);

      // configuration after the reset
      if (kind >= 2) begin
        for (int node = 0; node < 5; node++) begin
          for (int addr = 0; addr < 256; addr++) begin
            written[node][addr] = model.value[node][addr];
          end
        end
        check_written_or_default(written, name);
      end
      check_config({name, " readback"}, kind != 0);
      if (core_hit) begin
        check_weight($urandom_range(0, 255), name);
      end

      // the block works afterwards
      out_ready_mode = 0;
      if (core_hit) begin
        works_after({"after ", name});
      end else begin
        outputs_before = out_total;
        queue_inputs(512, 0);
        wait_outputs(outputs_before + 128, {"traffic after ", name});
        progress($sformatf("resets: %0d outputs after %s", out_total - outputs_before, name));
      end
    end
    progress($sformatf("resets: %0d random packets", random_packets));
    run_test_mode(4);
  endtask

  // Queue frames in which every microphone of a band carries one sample, so
  // every seat forms the same beam. Bands alternate between full scale and
  // near silence, swapping each frame, so the power normalizer steps widely.
  task automatic queue_symmetric_frames(input int frames, output logic [31:0] first_frame[256]);
    logic [31:0] samples[256];
    logic [15:0] sample_re;
    logic [15:0] sample_im;
    int amplitude;
    transfer_t item;
    for (int frame = 0; frame < frames; frame++) begin
      for (int band = 0; band < 32; band++) begin
        amplitude = ((band + frame) % 2 == 0) ? 30000 : 100;
        sample_re = 16'($urandom_range(0, 1) ? amplitude : -amplitude);
        sample_im = 16'($urandom_range(0, 2 * amplitude) - amplitude);
        for (int mic = 0; mic < 8; mic++) begin
          samples[band * 8 + mic] = {sample_re, sample_im};
        end
      end
      if (frame == 0) begin
        first_frame = samples;
      end
      for (int tag = 0; tag < 256; tag++) begin
        item.tag = 8'(tag);
        item.data = samples[tag];
        item.gap = 0;
        in_queue.push_back(item);
      end
    end
  endtask

  // Under test_mode the resets act directly and every clock gate is open, so
  // the normalizer power no longer follows the model. The first frame meets
  // zero coefficients and is compared with the own beams, later frames only
  // between the zones.
  task automatic run_test_mode(input int frames);
    logic [31:0] first_frame[256];
    longint wanted;
    power_up(1'b0, 1'b1);
    progress($sformatf("test mode: fb_in_ready rose %0d cycles after rst_n release", core_ready_cycle - core_release_cycle));

    // the same settings in every zone, always adapting
    for (int zone = 0; zone < 4; zone++) begin
      reg_write_retry(zone + 1, ADDR_MU, 16);
      reg_write_retry(zone + 1, ADDR_DELTA, 1);
      reg_write_retry(zone + 1, ADDR_ADAPT, 1);
    end
    check_config("test mode configuration");

    // symmetric frames
    out_ready_mode = 0;
    out_compare = 1'b1;
    out_mirror = 1'b1;
    mirror_matched = 0;
    wanted = out_total + 128 * frames;
    queue_symmetric_frames(frames, first_frame);
    for (int zone = 0; zone < 4; zone++) begin
      for (int band = 0; band < 32; band++) begin
        out_expect[zone].push_back('{5'(band), own_beam(first_frame, zone, band), 0});
      end
    end
    wait_outputs(wanted, "test mode");
    wait_clk(40);
    if (expected_left() != 0 || mirror_queue[0].size() + mirror_queue[1].size() + mirror_queue[2].size() + mirror_queue[3].size() != 0) begin
      fail("test mode: the zones gave different numbers of outputs");
    end
    progress($sformatf("test mode: %0d frames, %0d outputs of each zone equal after the first frame", frames, mirror_matched));
    if (mirror_matched != 32 * (frames - 1)) begin
      fail($sformatf("test mode: %0d outputs compared between zones, expected %0d", mirror_matched, 32 * (frames - 1)));
    end
    out_mirror = 1'b0;

    // back to function
    power_up(1'b0);
    setup_case("workload");
    run_frames(1, 0, "after test mode");
  endtask

  // ---------------------------------------------------------------------
  // Run: backpressure

  task automatic run_backpressure();
    int frames;
    power_up(1'b0);
    setup_case("workload");
    frames = (frame_limit > 0) ? frame_limit : 4;
    out_ready_mode = 2;
    out_ready_percent = 35;
    run_frames(frames, 0, "backpressure");
    progress($sformatf("backpressure: fb_out_ready held low in long stalls for %0d cycles", out_stall_cycles));
    out_ready_mode = 0;
    check_case_status("backpressure");
    report_figures(0, 1'b0);
  endtask

  // ---------------------------------------------------------------------
  // Run: registers

  task automatic check_reset_values(input string when);
    int ids[$];
    logic [7:0] value;
    logic [7:0] status;
    logic [7:0] expected;
    int kind;
    int node;
    int addr;
    int index;
    for (node = 0; node < 5; node++) begin
      for (int chunk = 0; chunk < 256; chunk += 64) begin
        ids.delete();
        for (addr = chunk; addr < chunk + 64; addr++) begin
          ids.push_back(ring_post(node, OP_READ, addr, 8'hC3));
        end
        index = 0;
        for (addr = chunk; addr < chunk + 64; addr++) begin
          ring_collect(ids[index], value, status);
          index++;
          kind = model.kind(node, addr);
          if (kind == KIND_NONE) begin
            if (status != RING_ERROR) begin
              fail($sformatf("%s: read of unknown node %0d addr %02h answered %s", when, node, addr, status_name(status)));
            end
            continue;
          end
          if (status != RING_OK) begin
            fail($sformatf("%s: read of node %0d addr %02h answered %s", when, node, addr, status_name(status)));
            continue;
          end
          if (kind == KIND_CORE || kind == KIND_RING) begin
            expected = model.value[node][addr];
          end else if (addr == ADDR_ID) begin
            expected = (node == 0) ? 8'h5A : 8'(node - 1);
          end else if (addr == ADDR_STATUS) begin
            expected = 8'h01;
          end else begin
            expected = 8'h00;
          end
          if (value !== expected) begin
            fail($sformatf("%s: node %0d addr %02h reads %02h, expected %02h", when, node, addr, value, expected));
          end
        end
      end
    end
  endtask

  task automatic run_registers();
    int ids[$];
    int id;
    int second;
    logic [7:0] value;
    logic [7:0] status;
    logic [7:0] patterns[6] = '{8'h00, 8'hFF, 8'h55, 8'hAA, 8'h21, 8'h20};
    logic [31:0] word;
    int index;

    power_up(1'b0);
    progress("registers: reset values of all 256 addresses of every node");
    check_reset_values("reset value");

    // packets for no node
    progress("registers: packets for no node");
    for (int node = 0; node < 8; node++) begin
      for (int op = 0; op < 4; op++) begin
        if (node < 5 && (op == OP_READ || op == OP_WRITE)) begin
          continue;
        end
        ring_access(node, op, ADDR_MU, 8'h96, value, status);
        if (status != RING_NONE || value != 8'h96) begin
          fail($sformatf("packet node %0d op %0d left with data %02h status %s", node, op, value, status_name(status)));
        end
      end
    end

    // writes to status registers and unknown addresses
    progress("registers: writes to read-only and unknown addresses");
    for (int node = 0; node < 5; node++) begin
      for (int chunk = 0; chunk < 256; chunk += 64) begin
        ids.delete();
        for (int addr = chunk; addr < chunk + 64; addr++) begin
          if (model.kind(node, addr) == KIND_STATUS || model.kind(node, addr) == KIND_NONE) begin
            ids.push_back(ring_post(node, OP_WRITE, addr, 8'h3C));
          end
        end
        index = 0;
        for (int addr = chunk; addr < chunk + 64; addr++) begin
          if (model.kind(node, addr) == KIND_STATUS || model.kind(node, addr) == KIND_NONE) begin
            ring_collect(ids[index], value, status);
            index++;
            if (status != RING_ERROR) begin
              fail($sformatf("write to %s node %0d addr %02h answered %s", model.kind(node, addr) == KIND_NONE ? "unknown" : "read-only", node, addr, status_name(status)));
            end
          end
        end
      end
    end
    check_reset_values("after rejected writes");
    check_weight(8'h00, "default weight");
    check_weight(8'hA7, "default weight");

    // read-write registers and their bounds
    progress("registers: read-write registers and bounds");
    for (int node = 0; node < 5; node++) begin
      for (int addr = 0; addr < 32; addr++) begin
        if (model.kind(node, addr) == KIND_CORE || model.kind(node, addr) == KIND_RING) begin
          foreach (patterns[i]) begin
            reg_write_retry(node, addr, patterns[i]);
            check_reg(node, addr, $sformatf("written %02h", patterns[i]));
          end
        end
      end
    end
    for (int node = 1; node < 5; node++) begin
      reg_write_retry(node, ADDR_MU, 8'hFF);
      check_reg(node, ADDR_MU, "MU 0xFF");
      reg_write_retry(node, ADDR_MU, 8'd33);
      check_reg(node, ADDR_MU, "MU 33");
      reg_write_retry(node, ADDR_MU, 8'd32);
      check_reg(node, ADDR_MU, "MU 32");
      reg_write_retry(node, ADDR_DELTA, 8'h00);
      check_reg(node, ADDR_DELTA, "DELTA 0");
      reg_write_retry(node, ADDR_DELTA, 8'h01);
      check_reg(node, ADDR_DELTA, "DELTA 1");
      reg_write_retry(node, ADDR_MU, 8'd5 + 8'(node));
      reg_write_retry(node, ADDR_DELTA, 8'h40 + 8'(node));
      reg_write_retry(node, ADDR_ADAPT, node % 4);
    end
    reg_write_retry(0, ADDR_SHIFT, 3);
    reg_write_retry(0, ADDR_VOTES, 5);

    // command register reads as zero
    ring_access(0, OP_READ, ADDR_W_CMD, 8'h55, value, status);
    if (status != RING_OK || value !== 8'h00) begin
      fail($sformatf("read of W_CMD gives %02h (%s), expected 00 OK", value, status_name(status)));
    end

    // back-to-back writes four ring cycles apart
    progress("registers: back-to-back writes");
    wait_ring(20);
    for (int node = 0; node < 5; node++) begin
      int addr;
      logic [7:0] first_value;
      logic [7:0] second_value;
      addr = (node == 0) ? ADDR_VOTES : ADDR_DELTA;
      first_value = 8'h09 + 8'(node);
      second_value = 8'h0C - 8'(node);
      id = ring_post(node, OP_WRITE, addr, first_value);
      second = ring_post(node, OP_WRITE, (node == 0) ? ADDR_SHIFT : ADDR_MU, second_value);
      ring_collect(id, value, status);
      if (status != RING_OK) begin
        fail($sformatf("first of two back-to-back writes to node %0d answered %s", node, status_name(status)));
      end else begin
        model.write(node, addr, first_value, ring_cycle);
      end
      ring_collect(second, value, status);
      if (status != RING_BUSY) begin
        fail($sformatf("second of two back-to-back writes to node %0d answered %s, expected BUSY", node, status_name(status)));
        if (status == RING_OK) begin
          model.write(node, (node == 0) ? ADDR_SHIFT : ADDR_MU, second_value, ring_cycle);
        end
      end
      wait_ring(20);
    end

    // writes to two nodes back to back are independent
    id = ring_post(1, OP_WRITE, ADDR_MU, 8'd17);
    second = ring_post(2, OP_WRITE, ADDR_MU, 8'd18);
    ring_collect(id, value, status);
    if (status != RING_OK) begin
      fail($sformatf("back-to-back write to node 1 answered %s", status_name(status)));
    end else begin
      model.write(1, ADDR_MU, 17, ring_cycle);
    end
    ring_collect(second, value, status);
    if (status != RING_OK) begin
      fail($sformatf("back-to-back write to node 2 after node 1 answered %s", status_name(status)));
    end else begin
      model.write(2, ADDR_MU, 18, ring_cycle);
    end
    check_config("after back-to-back writes");

    // back-to-back weight commands
    progress("registers: weight commands");
    weight_write(8'h3B, 32'h1234_5678);
    check_weight(8'h3B, "weight round trip");
    reg_read_retry(0, ADDR_W_STATUS, value, status);
    if (status != RING_OK || value[1:0] !== 2'b10) begin
      fail($sformatf("W_STATUS after a read reads %02h (%s)", value, status_name(status)));
    end
    reg_write_retry(0, ADDR_W_ADDR, 8'h3C);
    for (int i = 0; i < 4; i++) begin
      reg_write_retry(0, ADDR_W_DATA + i, 8'h11 * (i + 1));
    end
    wait_ring(20);
    id = ring_post(0, OP_WRITE, ADDR_W_CMD, 1);
    second = ring_post(0, OP_WRITE, ADDR_W_CMD, 2);
    ring_collect(id, value, status);
    if (status != RING_OK) begin
      fail($sformatf("first W_CMD answered %s", status_name(status)));
    end else begin
      model.write(0, ADDR_W_CMD, 1, ring_cycle);
    end
    ring_collect(second, value, status);
    if (status != RING_BUSY) begin
      fail($sformatf("second back-to-back W_CMD answered %s, expected BUSY", status_name(status)));
    end
    wait_ring(10);
    reg_read_retry(0, ADDR_W_STATUS, value, status);
    if (status != RING_OK || value[1:0] !== 2'b00) begin
      fail($sformatf("W_STATUS after a write command reads %02h (%s), expected 00", value, status_name(status)));
    end
    check_weight(8'h3C, "weight after a BUSY command");

    // the core keeps the first of two values
    progress("registers: ring copies reloaded from the core");
    check_config("before the ring reset", 1'b1);
    begin
      int probe_id;
      wait_ring(20);
      ring_reset_pulse(RESET_RING_CYCLES, 1'b1, probe_id);
      check_probe(probe_id, "registers");
    end
    wait_ring_ready("registers");
    check_config("after the ring reset", 1'b1);
    check_weight(8'h3B, "weight after the ring reset");
    check_weight(8'h3C, "weight after the ring reset");
    progress($sformatf("registers: %0d packets, all with a ring latency of %0d cycles", ring_packets, RING_LATENCY));
  endtask

  // ---------------------------------------------------------------------
  // Status mirror

  localparam real RING_PERIOD_NS = 40.0;
  localparam int MIRROR_TRIALS = 160;
  localparam int MIRROR_HIDDEN_EDGES = 3;
  localparam int MIRROR_AGE_CYCLES = 12;

  typedef struct {
    real at;
    logic [7:0] value;
    logic [7:0] status;
  } mirror_read_t;

  mirror_read_t mirror_reads[$];
  real ring_fall_base_ns = 0.0;
  bit mirror_reading = 1'b0;
  bit mirror_reader_done = 1'b0;

  // Count ring_clk rising edges after a clk edge. One within 0.5 ns of the
  // clk edge counts as after it, because the simulator may order coincident
  // edges either way.
  function automatic int ring_edges_between(real start_ns, real end_ns);
    if (end_ns <= start_ns - 0.5) begin
      return 0;
    end
    return int'($ceil((end_ns - start_ns + 0.5) / RING_PERIOD_NS));
  endfunction

  // Read TAG_ERRORS at node 0 in every packet slot. Node 0 fills byte 2 at
  // the third rising edge after the falling edge that sends byte 0.
  task automatic mirror_reader();
    int ids[$];
    int id;
    longint sent;
    logic [7:0] value;
    logic [7:0] status;
    while (mirror_reading || ids.size() > 0) begin
      while (mirror_reading && ids.size() < 4) begin
        ids.push_back(ring_post(0, OP_READ, ADDR_TAG_ERRORS, 0));
      end
      id = ids.pop_front();
      while (!ring_result_status.exists(id)) begin
        @(negedge ring_clk);
        #1.0;
      end
      sent = ring_sent_cycle[id];
      ring_collect(id, value, status);
      mirror_reads.push_back('{ring_fall_base_ns + RING_PERIOD_NS * (real'(sent) + 2.5), value, status});
    end
    mirror_reader_done = 1'b1;
  endtask

  // Check each read against the drop times
  task automatic check_mirror_reads(input int base);
    int shown;
    int allowed;
    int edges;
    int first_edges;
    int earliest = 1 << 30;
    int latest = 0;
    int next_read;
    mirror_read_t read;

    foreach (mirror_reads[index]) begin
      read = mirror_reads[index];
      if (read.status != RING_OK) begin
        fail($sformatf("mirror: TAG_ERRORS read at %0.1f ns answered %s", read.at, status_name(read.status)));
        continue;
      end
      shown = 0;
      allowed = 0;
      foreach (error_edge_ns[drop]) begin
        if (read.at > error_edge_ns[drop] + MIRROR_AGE_CYCLES * RING_PERIOD_NS) begin
          shown++;
        end
        if (ring_edges_between(error_edge_ns[drop] + period_ns, read.at) > MIRROR_HIDDEN_EDGES) begin
          allowed++;
        end
      end
      if (int'(read.value) > base + error_edge_ns.size()) begin
        fail($sformatf("mirror: TAG_ERRORS reads %0d at %0.1f ns after %0d drops", read.value, read.at, error_edge_ns.size()));
      end else if (int'(read.value) > base + allowed) begin
        edges = ring_edges_between(error_edge_ns[allowed] + period_ns, read.at);
        fail($sformatf("mirror: TAG_ERRORS reads %0d at %0.1f ns, so it counts the frame dropped at %0.1f ns at ring_clk edge %0d after the next clk edge, earlier than edge %0d",
                       read.value, read.at, error_edge_ns[allowed], edges, MIRROR_HIDDEN_EDGES + 1));
      end else if (int'(read.value) < base + shown) begin
        fail($sformatf("mirror: TAG_ERRORS reads %0d at %0.1f ns, expected %0d from the frame dropped at %0.1f ns, more than %0d ring_clk cycles before",
                       read.value, read.at, base + shown, error_edge_ns[shown - 1], MIRROR_AGE_CYCLES));
      end
    end

    // report the window seen
    next_read = 0;
    foreach (error_edge_ns[drop]) begin
      while (next_read < mirror_reads.size() && !(mirror_reads[next_read].status == RING_OK && int'(mirror_reads[next_read].value) > base + drop)) begin
        next_read++;
      end
      if (next_read == mirror_reads.size()) begin
        fail($sformatf("mirror: no read shows the frame dropped at %0.1f ns", error_edge_ns[drop]));
        break;
      end
      first_edges = ring_edges_between(error_edge_ns[drop] + period_ns, mirror_reads[next_read].at);
      earliest = (first_edges < earliest) ? first_edges : earliest;
      latest = (first_edges > latest) ? first_edges : latest;
    end
    progress($sformatf("mirror: %0d reads, %0d drops, each first read at ring_clk edge %0d to %0d after the clk edge that follows the drop",
                       mirror_reads.size(), error_edge_ns.size(), earliest, latest));
  endtask

  // Drop frame attempts under a stream of TAG_ERRORS reads
  task automatic run_mirror();
    logic [7:0] value;
    logic [7:0] status;
    int base;

    power_up(1'b0);
    progress($sformatf("mirror: %0d frame attempts dropped under back-to-back reads of the dropped-frame count", MIRROR_TRIALS));
    reg_read_retry(0, ADDR_TAG_ERRORS, value, status);
    if (status != RING_OK || int'(value) != ingress_errors) begin
      fail($sformatf("mirror: TAG_ERRORS reads %0d (%s) before the drops, expected %0d", value, status_name(status), ingress_errors));
    end
    base = ingress_errors;
    error_edge_ns.delete();
    mirror_reads.delete();

    // time the ring driver's falling edges
    @(negedge ring_clk);
    #1.0;
    ring_fall_base_ns = $realtime - 1.0 - RING_PERIOD_NS * real'(ring_cycle);

    // stream reads and drop frames
    mirror_reading = 1'b1;
    mirror_reader_done = 1'b0;
    fork
      mirror_reader();
    join_none
    wait_ring(8);
    for (int trial = 0; trial < MIRROR_TRIALS; trial++) begin
      // send a tag 0 and a wrong tag at a random phase
      wait_ring($urandom_range(13, 16));
      wait_clk($urandom_range(0, 4));
      in_queue.push_back('{8'h00, $urandom, 0});
      in_queue.push_back('{8'h80 | 8'(trial), $urandom, 0});
      while (in_queue.size() > 0) begin
        wait_clk(1);
      end
    end
    wait_ring(MIRROR_AGE_CYCLES + 8);
    mirror_reading = 1'b0;
    wait (mirror_reader_done);

    if (error_edge_ns.size() != MIRROR_TRIALS || ingress_errors != base + MIRROR_TRIALS) begin
      fail($sformatf("mirror: %0d drops seen for %0d wrong tags", error_edge_ns.size(), MIRROR_TRIALS));
    end
    check_mirror_reads(base);
  endtask

  // ---------------------------------------------------------------------
  // Idle phases

  // Queue frames first to first + count - 1 of the loaded case and their
  // expected outputs, with the ingress at a frame boundary
  task automatic queue_case_frames(input int first, input int count);
    transfer_t item;
    int low;
    int high;
    if (first + count > case_frames.size()) begin
      fatal($sformatf("case %s has no frames %0d to %0d", case_name, first, first + count - 1));
    end
    low = (first > 0) ? case_frames[first - 1] : -1;
    high = case_frames[first + count - 1];
    frame_end_cycle.delete();
    frame_out_cycle.delete();
    out_compare = 1'b1;
    for (int zone = 0; zone < 4; zone++) begin
      foreach (case_expect[zone][i]) begin
        if (case_expect[zone][i].frame > low && case_expect[zone][i].frame <= high) begin
          out_expect[zone].push_back(case_expect[zone][i]);
        end
      end
    end
    for (int i = case_lines_for(first); i < case_lines_for(first + count); i++) begin
      item = case_input[i];
      item.gap = 0;
      in_queue.push_back(item);
    end
  endtask

  task automatic run_case_frames(input int first, input int count, input string when);
    longint start;
    longint matched;
    start = cycle;
    matched = out_matched;
    queue_case_frames(first, count);
    progress($sformatf("%s: frames %0d to %0d of %s, %0d expected outputs", when, first, first + count - 1, case_name, expected_left()));
    wait_traffic(when);
    if (out_matched - matched != 128 * count) begin
      fail($sformatf("%s: %0d outputs matched, expected %0d", when, out_matched - matched, 128 * count));
    end
    progress($sformatf("%s: done in %0d cycles, %0d outputs matched", when, cycle - start, out_matched - matched));
  endtask

  // Wait with no input queued and no output expected, with fb_out quiet
  task automatic idle_period(input int cycles, input string when);
    int offered;
    if (in_queue.size() != 0 || expected_left() != 0 || fb_out_valid !== 1'b0) begin
      fail($sformatf("%s: idle period starts with %0d inputs queued, %0d outputs expected, fb_out_valid %b",
                     when, in_queue.size(), expected_left(), fb_out_valid));
    end
    offered = 0;
    repeat (cycles) begin
      @(negedge clk);
      if (fb_out_valid !== 1'b0) begin
        if (offered == 0) begin
          fail($sformatf("%s: fb_out_valid is %b in an idle period (tag %h data %h)", when, fb_out_valid, fb_out_tag, fb_out_data));
        end
        offered++;
      end
    end
    #0.1;
    if (rst_n && !bist_mode && fb_in_ready !== 1'b1) begin
      fail($sformatf("%s: fb_in_ready is %b after %0d idle cycles", when, fb_in_ready, cycles));
    end
    progress($sformatf("%s: %0d idle cycles", when, cycles));
  endtask

  // Long idle gap after the paced frames, then the next frame
  task automatic idle_gap_frame();
    int next;
    next = frame_end_cycle.size();
    idle_period(20000, "paced, long gap");

    // continue the case with its next frame
    run_case_frames(next, 1, "paced, after the long gap");
    check_frame_flags(next, "paced, after the long gap");
  endtask

  bit held_watch = 1'b0;

  // While fb_out_ready is low, a word once offered must stay as it is
  task automatic watch_held_output();
    logic [31:0] data;
    logic [6:0] tag;
    bit offered;
    bit changed;
    offered = 1'b0;
    changed = 1'b0;
    while (held_watch) begin
      @(negedge clk);
      if (!held_watch) begin
        break;
      end
      if (offered && !changed && (fb_out_valid !== 1'b1 || fb_out_data !== data || fb_out_tag !== tag)) begin
        fail($sformatf("held fb_out changed from tag %h data %h to valid %b tag %h data %h", tag, data, fb_out_valid, fb_out_tag, fb_out_data));
        changed = 1'b1;
      end
      if (!offered && fb_out_valid === 1'b1) begin
        offered = 1'b1;
        data = fb_out_data;
        tag = fb_out_tag;
      end
    end
  endtask

  // fb_out_ready low from before a frame's outputs through an idle period
  task automatic held_output_idle();
    int next;
    longint taken;
    longint release_cycle;

    // hold fb_out_ready low before the next frame enters
    next = frame_end_cycle.size();
    out_ready_mode = 3;
    wait_clk(2);
    taken = out_total;
    held_watch = 1'b1;
    fork
      watch_held_output();
    join_none
    queue_case_frames(next, 1);
    progress($sformatf("backpressure: frame %0d with fb_out_ready held low", next));
    while (in_queue.size() > 0 && cycle < in_last_accept + stall_limit) begin
      wait_clk(1);
    end

    // cover the frame's processing, then several thousand idle cycles
    release_cycle = in_last_accept + BROADCAST_CYCLES + 400 + 3000;
    while (cycle < release_cycle) begin
      wait_clk(1);
    end
    if (in_queue.size() != 0 || fb_out_valid !== 1'b1) begin
      fail($sformatf("backpressure: %0d inputs left and fb_out_valid %b after the hold", in_queue.size(), fb_out_valid));
    end
    if (out_total != taken) begin
      fail($sformatf("backpressure: %0d outputs taken while fb_out_ready was low", out_total - taken));
    end

    // release and take every output in order
    progress($sformatf("backpressure: fb_out_ready released %0d cycles after the last input", cycle - in_last_accept));
    held_watch = 1'b0;
    out_ready_mode = 0;
    wait_traffic("backpressure, after the hold");
    if (out_total - taken != 128) begin
      fail($sformatf("backpressure: %0d outputs after the hold, expected 128", out_total - taken));
    end
    check_frame_flags(next, "backpressure, after the hold");
  endtask

  // rst_n with nothing in flight, then a frame from a fresh start
  task automatic idle_core_reset();
    idle_period(500, "core_reset, before the idle rst_n");

    // reset at its minimum length
    core_reset_assert();
    wait_ring(RESET_RING_CYCLES);
    core_reset_release();
    progress("core_reset: rst_n released with the datapath idle");
    wait_core_ready("after the idle rst_n");
    check_config("after the idle rst_n", 1'b1);
    check_weight(8'hC5, "after the idle rst_n");

    // first frame of the case from the reset state
    setup_case("workload");
    run_case_frames(0, 1, "after the idle rst_n");
    check_case_status("after the idle rst_n");
  endtask

  // ring_rst_n with nothing in flight, then register reads and a frame
  task automatic idle_ring_reset();
    logic [7:0] value;
    logic [7:0] status;
    int probe_id;

    // start the case from rst_n
    core_reset_assert();
    wait_ring(RESET_RING_CYCLES);
    core_reset_release();
    wait_core_ready("before the idle ring_rst_n");
    setup_case("workload");
    idle_period(500, "ring_reset, before the idle ring_rst_n");

    // reset the ring with no packet in flight
    ring_reset_pulse(RESET_RING_CYCLES, 1'b0, probe_id);
    progress("ring_reset: ring_rst_n released with the datapath idle");
    wait_ring_ready("after the idle ring_rst_n");
    check_config("after the idle ring_rst_n", 1'b1);
    check_weight(8'h3A, "after the idle ring_rst_n");

    // read the reset values, no frame processed yet
    for (int addr = ADDR_TAG_ERRORS; addr <= ADDR_FLAGS; addr++) begin
      reg_read_retry(0, addr, value, status);
      if (status != RING_OK || value !== 8'h00) begin
        fail($sformatf("after the idle ring_rst_n: top register %02h reads %02h (%s), expected 00", addr, value, status_name(status)));
      end
    end
    for (int node = 0; node < 5; node++) begin
      reg_read_retry(node, ADDR_STATUS, value, status);
      if (status != RING_OK || value !== 8'h01) begin
        fail($sformatf("after the idle ring_rst_n: node %0d STATUS reads %02h (%s), expected 01", node, value, status_name(status)));
      end
    end

    // first frame of the case
    run_case_frames(0, 1, "after the idle ring_rst_n");
    check_case_status("after the idle ring_rst_n");
  endtask

  // A March entered and left with the datapath idle, then a frame
  task automatic idle_mbist();
    longint length;
    idle_period(500, "cuts, before MBIST");

    // full March with the results read over the ring
    power_up(1'b1);
    in_probe = 1'b1;
    wait_clk(20);
    check_bist_results(1'b0, "idle MBIST, before start");
    bist_march("idle MBIST", length);
    in_probe = 1'b0;

    // back to function and straight to a frame
    progress("cuts: back to function after MBIST");
    power_up(1'b0);
    if (bist_done !== 1'b0) begin
      fail("cuts: bist_done stays high after the resets");
    end
    setup_case("workload");
    run_case_frames(0, 1, "after MBIST");
    check_case_status("after MBIST");
  endtask

  // ---------------------------------------------------------------------
  // Run: nominal

  // One frame every 115,200 cycles (1 kHz), one input every 450 cycles
  localparam int NOMINAL_GAP = 450;
  localparam int NOMINAL_PERIOD = 256 * NOMINAL_GAP;
  localparam int LATENCY_LIMIT = 5000;

  longint nominal_start = 0;
  longint nominal_first[$];
  longint nominal_last[$];
  realtime nominal_first_ns[$];
  int nominal_late = 0;
  int nominal_latency = 0;

  // Queue the expected errors of one frame of the case
  function automatic void queue_expect_frame(int index);
    for (int zone = 0; zone < 4; zone++) begin
      foreach (case_expect[zone][i]) begin
        if (case_expect[zone][i].frame == case_frames[index]) begin
          out_expect[zone].push_back(case_expect[zone][i]);
        end
      end
    end
  endfunction

  function automatic int frame_outputs_left(int number);
    int left;
    left = 0;
    for (int zone = 0; zone < 4; zone++) begin
      foreach (out_expect[zone][i]) begin
        if (out_expect[zone][i].frame == number) begin
          left++;
        end
      end
    end
    return left;
  endfunction

  // Offer every input in its own slot, 450 cycles apart from start
  task automatic nominal_feed(input int first, input int count, input longint start);
    transfer_t item;
    longint slot;
    longint offered;
    int base;
    int lines;
    realtime edge_ns;
    for (int frame = 0; frame < count; frame++) begin
      base = case_lines_for(first + frame);
      lines = case_lines_for(first + frame + 1) - base;
      for (int i = 0; i < lines; i++) begin
        slot = start + longint'(frame) * NOMINAL_PERIOD + longint'(i) * NOMINAL_GAP;
        if (cycle > slot) begin
          progress($sformatf("nominal: input %0d of frame %0d offered %0d cycles after its slot", i, first + frame, cycle - slot));
        end else if (cycle < slot) begin
          wait_clk(int'(slot - cycle));
        end
        item = case_input[base + i];
        item.gap = 0;
        in_queue.push_back(item);
        offered = cycle;

        // Wait for the edge that takes it. At this rate the hold-off ends
        // within the previous frame's latency, so 5,000 cycles is a stall.
        do begin
          @(posedge clk);
          if (cycle > slot + LATENCY_LIMIT) begin
            fatal($sformatf("nominal: input %0d of frame %0d not taken %0d cycles after its slot, fb_in_ready %b", i, first + frame, LATENCY_LIMIT, fb_in_ready));
          end
        end while (!in_fire);
        edge_ns = $realtime;
        wait_clk(1);
        if (in_last_accept != offered + 2) begin
          nominal_late++;
          progress($sformatf("nominal: input %0d of frame %0d held off for %0d cycles", i, first + frame, in_last_accept - offered - 2));
        end
        if (i == 0) begin
          nominal_first.push_back(in_last_accept);
          nominal_first_ns.push_back(edge_ns);
        end
        if (i == lines - 1) begin
          nominal_last.push_back(in_last_accept);
        end
      end
    end
  endtask

  // Read LATENCY as the interface asks: high, low, high again
  task automatic read_latency(output int latency);
    logic [7:0] high;
    logic [7:0] low;
    logic [7:0] again;
    logic [7:0] status;
    for (int attempt = 0; attempt < 4; attempt++) begin
      reg_read_retry(0, ADDR_LATENCY_HI, high, status);
      reg_read_retry(0, ADDR_LATENCY_LO, low, status);
      reg_read_retry(0, ADDR_LATENCY_HI, again, status);
      if (high === again) begin
        break;
      end
    end
    if (status != RING_OK || high !== again) begin
      fail($sformatf("LATENCY does not read steadily (%02h %02h %02h, %s)", high, low, again, status_name(status)));
    end
    latency = int'({high, low});
  endtask

  // After rst_n and before any frame the status reads its reset values
  task automatic check_cleared(input string when);
    logic [7:0] value;
    logic [7:0] status;
    for (int addr = ADDR_TAG_ERRORS; addr <= ADDR_FLAGS; addr++) begin
      reg_read_retry(0, addr, value, status);
      if (status != RING_OK || value !== 8'h00) begin
        fail($sformatf("%s: top register %02h reads %02h (%s), expected 00 before any frame", when, addr, value, status_name(status)));
      end
    end
    for (int node = 0; node < 5; node++) begin
      reg_read_retry(node, ADDR_STATUS, value, status);
      if (status != RING_OK || value !== 8'h01) begin
        fail($sformatf("%s: node %0d STATUS reads %02h (%s), expected 01 before any frame", when, node, value, status_name(status)));
      end
    end
    nominal_latency = 0;
  endtask

  // Frames first to first + count - 1 of the loaded case at the nominal
  // rate, each checked for its errors, its latency, FLAGS and STATUS
  task automatic nominal_frames(input int first, input int count, input longint start, input bit hold_last, input bit window, input string when);
    longint last;
    longint measured;
    int number;
    int latency;
    nominal_first.delete();
    nominal_last.delete();
    nominal_first_ns.delete();
    wait_clk(1);
    nominal_start = (start < 0) ? cycle + 8 : start;
    for (int frame = 0; frame < count; frame++) begin
      queue_expect_frame(first + frame);
      frame_out_cycle.delete(case_frames[first + frame]);
    end
    if (hold_last && count == 1) begin
      out_ready_mode = 3;
    end
    progress($sformatf("%s: frames %0d to %0d, one input every %0d cycles from cycle %0d", when, first, first + count - 1, NOMINAL_GAP, nominal_start));
    fork
      nominal_feed(first, count, nominal_start);
    join_none

    for (int frame = 0; frame < count; frame++) begin
      number = case_frames[first + frame];
      while (nominal_last.size() <= frame) begin
        wait_clk(1);
      end
      last = nominal_last[frame];
      if (frame > 0 && nominal_first[frame] - nominal_first[frame - 1] != NOMINAL_PERIOD) begin
        progress($sformatf("%s: frame %0d starts %0d cycles after the one before, not %0d", when, first + frame,
                           nominal_first[frame] - nominal_first[frame - 1], NOMINAL_PERIOD));
      end
      if (window && frame == 1) begin
        $display("FIGURE nominal_from_ns %0.3f", nominal_first_ns[1]);
      end
      if (window && frame == 2) begin
        $display("FIGURE nominal_to_ns %0.3f", nominal_first_ns[2]);
      end

      // every error within the latency limit, unless fb_out is held
      measured = -1;
      if (!(hold_last && frame == count - 1)) begin
        while (frame_outputs_left(number) > 0 && cycle <= last + LATENCY_LIMIT) begin
          wait_clk(1);
        end
        if (frame_outputs_left(number) > 0) begin
          fail($sformatf("%s: frame %0d has %0d errors missing %0d cycles after its last input", when, first + frame, frame_outputs_left(number), LATENCY_LIMIT));
        end else begin
          measured = frame_out_cycle[number] - last;
        end
        if (hold_last && frame == count - 2) begin
          out_ready_mode = 3;
        end
      end

      // LATENCY once the frame must have finished and a snapshot has passed
      while (cycle < last + LATENCY_LIMIT + 200) begin
        wait_clk(1);
      end
      read_latency(latency);
      progress($sformatf("%s: frame %0d latency: LATENCY register %0d cycles, last error %s after the last input (cycle %0d)", when, first + frame,
                         latency, measured < 0 ? "held on fb_out" : $sformatf("%0d cycles", measured), last));
      if (latency > LATENCY_LIMIT || latency < BROADCAST_CYCLES) begin
        fail($sformatf("%s: LATENCY %0d after frame %0d, expected %0d to %0d cycles", when, latency, first + frame, BROADCAST_CYCLES, LATENCY_LIMIT));
      end

      // Every frame at this rate starts at the same cycle after its last
      // input, so the largest latency must not grow after the first frame.
      if (nominal_latency > 0 && latency != nominal_latency) begin
        fail($sformatf("%s: LATENCY moves from %0d to %0d cycles at frame %0d", when, nominal_latency, latency, first + frame));
      end
      nominal_latency = latency;
      check_case_status($sformatf("%s, frame %0d", when, first + frame));
    end
  endtask

  // Watch fb_out while it is held: a waiting error must stay unchanged
  task automatic hold_outputs(input longint end_cycle, output longint held);
    logic [31:0] data;
    logic [6:0] tag;
    bit seen;
    bit broken;
    seen = 1'b0;
    broken = 1'b0;
    held = 0;
    while (cycle < end_cycle) begin
      wait_clk(1);
      if (fb_out_valid === 1'b1) begin
        if (!seen) begin
          seen = 1'b1;
          data = fb_out_data;
          tag = fb_out_tag;
        end else if ((fb_out_data !== data || fb_out_tag !== tag) && !broken) begin
          broken = 1'b1;
          fail($sformatf("nominal idle: held error changed from %02h %08h to %02h %08h", tag, data, fb_out_tag, fb_out_data));
        end
        held++;
      end else if (seen && !broken) begin
        broken = 1'b1;
        fail("nominal idle: fb_out_valid fell while fb_out_ready was low");
      end
    end
  endtask

  task automatic run_nominal();
    longint held;
    longint release_cycle;
    longint length;
    int latency;
    int probe_id;
    longint start;

    power_up(1'b0);
    setup_case("workload");
    frame_end_cycle.delete();
    nominal_latency = 0;

    // With +frames=N, only the first N frames, which hold the power window.
    // A gate-level simulation of the whole run takes over 40 minutes.
    if (frame_limit > 0) begin
      if (frame_limit < 3) begin
        fatal($sformatf("nominal: the power window needs 3 frames, +frames=%0d", frame_limit));
      end
      nominal_frames(0, frame_limit, -1, 1'b0, 1'b1, "nominal");
      progress($sformatf("nominal: %0d frames only, %0d outputs matched, %0d clk cycles", frame_limit, out_matched, cycle));
      return;
    end

    // frames 0 to 3 from power-up, the errors of frame 3 held
    nominal_frames(0, 4, -1, 1'b1, 1'b1, "nominal");

    // idle for a frame period with fb_out held, then frame 4
    start = nominal_start;
    hold_outputs(nominal_last[3] + NOMINAL_PERIOD, held);
    if (held == 0) begin
      fail("nominal idle: no error waited on fb_out");
    end
    out_ready_mode = 0;
    release_cycle = cycle;

    // Each zone shows a word at most every 8 cycles (zo_ready 2 in 8), so
    // 32 words a zone drain in about 256 cycles.
    while (frame_outputs_left(case_frames[3]) > 0 && cycle < release_cycle + 1000) begin
      wait_clk(1);
    end
    if (frame_outputs_left(case_frames[3]) > 0) begin
      fail($sformatf("nominal idle: %0d held errors of frame 3 missing 1000 cycles after fb_out_ready rose", frame_outputs_left(case_frames[3])));
    end
    progress($sformatf("nominal idle: %0d cycles between two inputs, an error waited %0d cycles, frame 3 drained in %0d cycles",
                       start + 5 * NOMINAL_PERIOD + 2 - nominal_last[3], held, cycle - release_cycle));
    nominal_frames(4, 1, start + 5 * NOMINAL_PERIOD, 1'b0, 1'b0, "nominal after the idle");

    // rst_n while idle, then the case from frame 0
    core_reset_assert();
    wait_ring(RESET_RING_CYCLES);
    core_reset_release();
    wait_core_ready("nominal after rst_n");
    check_config("nominal after rst_n", 1'b1);
    check_cleared("nominal after rst_n");
    frame_end_cycle.delete();
    nominal_frames(0, 2, -1, 1'b0, 1'b0, "nominal after rst_n");

    // a full March while idle, back to function, the case from frame 0
    power_up(1'b1);
    in_probe = 1'b1;
    wait_clk(600);
    bist_march("nominal", length);
    in_probe = 1'b0;
    power_up(1'b0);
    if (bist_done !== 1'b0) begin
      fail("nominal: bist_done stays high after the resets");
    end
    check_bist_results(1'b0, "nominal after mbist");
    apply_config(1'b0);
    check_config("nominal after mbist", 1'b1);
    check_cleared("nominal after mbist");
    frame_end_cycle.delete();
    nominal_frames(0, 2, -1, 1'b0, 1'b0, "nominal after mbist");

    // ring_rst_n while idle, then the next frame and the registers
    read_latency(latency);
    ring_reset_pulse(RESET_RING_CYCLES, 1'b0, probe_id);
    wait_ring_ready("nominal after ring_rst_n");
    check_config("nominal after ring_rst_n", 1'b1);
    nominal_frames(2, 1, -1, 1'b0, 1'b0, "nominal after ring_rst_n");
    check_config("nominal after ring_rst_n and a frame", 1'b1);
    if (nominal_latency != latency) begin
      fail($sformatf("nominal after ring_rst_n: LATENCY %0d, before the ring reset %0d", nominal_latency, latency));
    end
    progress($sformatf("nominal: %0d inputs held off, %0d outputs matched, %0d clk cycles", nominal_late, out_matched, cycle));
  endtask

  // ---------------------------------------------------------------------
  // Run: command_reset

  int command_trials = 0;
  int command_failures = 0;
  int lag_writes_ok = 0;

  // Distance from a time to the nearest edge of clk or ring_clk
  function automatic real edge_margin(real at);
    real half;
    real clk_rest;
    real ring_rest;
    half = period_ns / 2.0;
    clk_rest = at - half * $floor(at / half);
    ring_rest = (at - ring_phase_ns) - 20.0 * $floor((at - ring_phase_ns) / 20.0);
    clk_rest = (clk_rest < half - clk_rest) ? clk_rest : half - clk_rest;
    ring_rest = (ring_rest < 20.0 - ring_rest) ? ring_rest : 20.0 - ring_rest;
    return (clk_rest < ring_rest) ? clk_rest : ring_rest;
  endfunction

  // First falling edge of ring_clk after a time, when the bench drives a byte
  function automatic real next_ring_fall(real after);
    real edge_time;
    edge_time = ring_phase_ns + 20.0 + 40.0 * $floor((after - ring_phase_ns - 20.0) / 40.0);
    while (edge_time <= after + 0.001) begin
      edge_time += 40.0;
    end
    return edge_time;
  endfunction

  // Read W_STATUS and W_RDATA0 to W_RDATA3 in back-to-back packets
  task automatic read_weight_state(output logic [7:0] state, output logic [31:0] word, output bit answered);
    int ids[5];
    logic [7:0] value;
    logic [7:0] status;
    answered = 1'b1;
    ids[0] = ring_post(0, OP_READ, ADDR_W_STATUS, 0);
    for (int i = 0; i < 4; i++) begin
      ids[i + 1] = ring_post(0, OP_READ, ADDR_W_RDATA + i, 0);
    end
    ring_collect(ids[0], state, status);
    answered &= (status == RING_OK);
    for (int i = 0; i < 4; i++) begin
      ring_collect(ids[i + 1], value, status);
      answered &= (status == RING_OK);
      word[8 * i +: 8] = value;
    end
  endtask

  // W_ADDR and W_DATA0 to W_DATA3, then an optional W_CMD, in back-to-back packets
  task automatic load_word(input int address, input logic [31:0] word, input int command, output bit answered);
    int ids[6];
    int count;
    logic [7:0] value;
    logic [7:0] status;
    answered = 1'b1;
    ids[0] = ring_post(0, OP_WRITE, ADDR_W_ADDR, address);
    for (int i = 0; i < 4; i++) begin
      ids[i + 1] = ring_post(0, OP_WRITE, ADDR_W_DATA + i, int'(word[8 * i +: 8]));
    end
    count = 5;
    if (command != 0) begin
      ids[5] = ring_post(0, OP_WRITE, ADDR_W_CMD, command);
      count = 6;
    end
    for (int i = 0; i < count; i++) begin
      ring_collect(ids[i], value, status);
      answered &= (status == RING_OK);
    end
    model.write(0, ADDR_W_ADDR, address, ring_cycle);
    for (int i = 0; i < 4; i++) begin
      model.write(0, ADDR_W_DATA + i, int'(word[8 * i +: 8]), ring_cycle);
    end
    if (command != 0) begin
      model.write(0, ADDR_W_CMD, command, ring_cycle);
    end
  endtask

  // Poll W_STATUS until the masked bits match
  task automatic poll_weight_state(input logic [7:0] mask, input logic [7:0] wanted, output logic [7:0] state, output logic [31:0] word, output bit answered);
    for (int poll = 0; poll < 30; poll++) begin
      read_weight_state(state, word, answered);
      if (answered && (state & mask) == wanted) begin
        return;
      end
    end
  endtask

  // Post a packet so that its status byte reaches a node at a given offset
  // after the assertion of rst_n, then assert rst_n. The packet leaves at the
  // next falling ring_clk edge and node n samples its status byte 3.5 + n
  // ring cycles later. A slot whose assertion falls within 0.5 ns of a clock
  // edge is skipped, because the order of the two events in one time step
  // would then decide the outcome.
  task automatic post_at_reset(input int node, input int addr, input int data, input real offset_ns, input string when,
                               output int id, output real sample_ns, output real assert_ns);
    longint send_cycle;
    real send_ns;
    int tries;
    tries = 0;
    do begin
      wait_ring(1);
      send_ns = next_ring_fall($realtime);
      sample_ns = send_ns + 140.0 + 40.0 * node;
      assert_ns = sample_ns - offset_ns;
      tries++;
    end while (edge_margin(assert_ns) < 0.5 && tries < 40);
    if (ring_queue.size() != 0 || ring_byte != 0 || assert_ns <= $realtime || edge_margin(assert_ns) < 0.5) begin
      fatal($sformatf("%s: no clean slot for the packet (queue %0d, byte %0d, margin %0.2f ns)", when, ring_queue.size(), ring_byte, edge_margin(assert_ns)));
    end
    send_cycle = ring_cycle + 1;
    id = ring_post(node, OP_WRITE, addr, data);
    #(assert_ns - $realtime);
    rst_n = 1'b0;
    core_reset_note();
    while (!ring_sent_cycle.exists(id)) begin
      wait_ring(1);
    end
    if (ring_sent_cycle[id] != send_cycle) begin
      fail($sformatf("%s: the packet left in ring cycle %0d, not %0d", when, ring_sent_cycle[id], send_cycle));
    end
  endtask

  // Release rst_n no earlier than the minimum length and wait for the reload
  task automatic release_after(input real assert_ns, input string when);
    while ($realtime < assert_ns + RESET_RING_CYCLES * 40.0) begin
      wait_ring(1);
    end
    core_reset_release();
    wait_core_ready(when);
  endtask

  // One W_CMD whose status byte node 0 samples offset_ns after rst_n falls.
  // A read trial first reads another address, so that W_STATUS holds 0x02
  // and W_RDATA a word that differs from the default.
  task automatic command_trial(input real offset_ns, input bit read, input int index);
    int address;
    int other;
    int id;
    bit late;
    bit answered;
    string kind;
    string when;
    string problems;
    real sample_ns;
    real assert_ns;
    logic [31:0] word;
    logic [31:0] seen;
    logic [31:0] weight_seen;
    logic [31:0] weight_wanted;
    logic [31:0] data_before;
    logic [31:0] data_hold;
    logic [31:0] data_after;
    logic [7:0] state_before;
    logic [7:0] state_hold;
    logic [7:0] state_after;
    logic [7:0] value;
    logic [7:0] answer;

    kind = read ? "read" : "write";
    when = $sformatf("command_reset: %s, status byte %0.1f ns (%0.3f cycles) after rst_n", kind, offset_ns, offset_ns / 40.0);
    late = (offset_ns > 0.0);
    problems = "";
    command_trials++;

    // set up the command
    if (read) begin
      other = 8'h60 + index;
      address = 8'hA0 + index;
      word = 32'h2E71_0000 | (index << 8) | other;
      load_word(other, word, 1, answered);
      if (!answered) begin
        problems = {problems, " weight write before the trial not answered OK;"};
      end
      weight_read(other, seen);
      if (seen !== word) begin
        problems = {problems, $sformatf(" weight %02h read %08h before the trial, written %08h;", other, seen, word)};
      end
      reg_write_retry(0, ADDR_W_ADDR, address);
    end else begin
      other = -1;
      address = 8'h20 + index;
      word = 32'hC35A_0000 | (index << 8) | address;
      load_word(address, word, 0, answered);
      if (!answered) begin
        problems = {problems, " W_ADDR or W_DATA not answered OK;"};
      end
    end
    read_weight_state(state_before, data_before, answered);
    if (!answered || state_before[0] !== 1'b0 || (read && (state_before !== 8'h02 || data_before !== word))) begin
      problems = {problems, $sformatf(" before the trial W_STATUS %02h W_RDATA %08h%s;", state_before, data_before, answered ? "" : " (not answered OK)")};
    end

    // send the command at the swept time, then read W_STATUS and W_RDATA while rst_n is held
    post_at_reset(0, ADDR_W_CMD, read ? 2 : 1, offset_ns, when, id, sample_ns, assert_ns);
    ring_collect(id, value, answer);
    read_weight_state(state_hold, data_hold, answered);
    if (!answered) begin
      problems = {problems, " W_STATUS or W_RDATA not answered OK during rst_n;"};
    end
    if (rst_n !== 1'b0) begin
      fatal($sformatf("%s: rst_n released before the reads", when));
    end
    release_after(assert_ns, when);

    // wait for a command that is carried out after the reload
    if (read && late && answer == RING_OK) begin
      poll_weight_state(8'h03, 8'h02, state_after, data_after, answered);
    end else begin
      poll_weight_state(8'h01, 8'h00, state_after, data_after, answered);
    end
    if (!answered) begin
      problems = {problems, " W_STATUS or W_RDATA not answered OK after the reload;"};
    end

    // check the answer
    if (answer != RING_OK && answer != RING_BUSY) begin
      problems = {problems, " answer neither OK nor BUSY;"};
    end else if (!late && answer == RING_BUSY) begin
      problems = {problems, " BUSY although sampled before rst_n;"};
    end

    // check W_STATUS and W_RDATA
    if (answer == RING_BUSY) begin
      if (state_hold !== state_before || data_hold !== data_before) begin
        problems = {problems, " BUSY command changed W_STATUS or W_RDATA during rst_n;"};
      end
      if (state_after !== state_before || data_after !== data_before) begin
        problems = {problems, " BUSY command changed W_STATUS or W_RDATA after the reload;"};
      end
    end else if (!read) begin
      if (state_hold[1] !== 1'b0 || (!late && state_hold[0] !== 1'b0) || data_hold !== data_before) begin
        problems = {problems, " W_STATUS or W_RDATA wrong during rst_n;"};
      end
      if (state_after !== 8'h00 || data_after !== data_before) begin
        problems = {problems, " W_STATUS or W_RDATA wrong after the reload;"};
      end
    end else if (late) begin
      if (state_hold[1] !== 1'b0 || data_hold !== word) begin
        problems = {problems, " W_STATUS bit 1 or W_RDATA wrong during rst_n after an accepted read;"};
      end
      if (state_after !== 8'h02 || data_after !== WEIGHT_DEFAULT) begin
        problems = {problems, " accepted read not carried out after the reload;"};
      end
    end else begin
      if (!((state_hold === 8'h00 && data_hold === word) || (state_hold === 8'h02 && data_hold === WEIGHT_DEFAULT))) begin
        problems = {problems, " open read neither abandoned nor complete during rst_n;"};
      end
      if (state_after !== state_hold || data_after !== data_hold) begin
        problems = {problems, " W_STATUS or W_RDATA changed after the reload;"};
      end
    end

    // check the weight after the reload
    weight_wanted = (!read && late && answer == RING_OK) ? word : WEIGHT_DEFAULT;
    weight_read(read ? other : address, weight_seen);
    if (weight_seen !== weight_wanted) begin
      problems = {problems, $sformatf(" weight %02h reads %08h, expected %08h;", read ? other : address, weight_seen, weight_wanted)};
    end

    // report the trial
    if (problems != "") begin
      command_failures++;
      fail($sformatf("%s: answered %s, sampled at %0.3f ns, rst_n at %0.3f ns, W_STATUS %02h before, %02h during rst_n, %02h after; W_RDATA %08h, %08h, %08h; weight %08h:%s",
                     when, status_name(answer), sample_ns, assert_ns, state_before, state_hold, state_after, data_before, data_hold, data_after, weight_seen, problems));
    end else begin
      progress($sformatf("%s: answered %s, sampled at %0.3f ns, W_STATUS %02h/%02h/%02h, W_RDATA %08h/%08h/%08h, weight %08h", when,
                         status_name(answer), sample_ns, state_before, state_hold, state_after, data_before, data_hold, data_after, weight_seen));
    end
  endtask

  // A write of zone 0's MU whose status byte node 1 samples offset_ns after
  // rst_n falls. One answered OK must come back from the ring copy after the
  // reload.
  task automatic register_trial(input real offset_ns, input int index);
    int id;
    string when;
    real sample_ns;
    real assert_ns;
    logic [7:0] written;
    logic [7:0] old;
    logic [7:0] wanted;
    logic [7:0] value;
    logic [7:0] answer;
    logic [7:0] status;

    when = $sformatf("command_reset: MU write, status byte %0.1f ns (%0.3f cycles) after rst_n", offset_ns, offset_ns / 40.0);
    command_trials++;
    old = model.value[1][ADDR_MU];
    written = 8'(11 + 3 * index);
    wait_ring(12);
    post_at_reset(1, ADDR_MU, written, offset_ns, when, id, sample_ns, assert_ns);
    ring_collect(id, value, answer);
    release_after(assert_ns, when);

    wanted = (answer == RING_OK) ? written : old;
    reg_read_retry(1, ADDR_MU, value, status);
    if ((answer != RING_OK && answer != RING_BUSY) || status != RING_OK || value !== wanted) begin
      command_failures++;
      fail($sformatf("%s: answered %s, sampled at %0.3f ns, rst_n at %0.3f ns; MU reads %02h (%s) after the reload, expected %02h",
                     when, status_name(answer), sample_ns, assert_ns, value, status_name(status), wanted));
    end else begin
      progress($sformatf("%s: answered %s, sampled at %0.3f ns, MU reads %02h after the reload", when, status_name(answer), sample_ns, value));
    end
    if (answer == RING_OK) begin
      lag_writes_ok++;
      model.write(1, ADDR_MU, written, ring_cycle);
    end
  endtask

  task automatic run_command_reset();
    real offset_ns;
    power_up(1'b0);

    // sweep W_CMD from 1 ring cycle before rst_n to 4 after, in quarter cycles
    progress("command_reset: W_CMD against the assertion of rst_n");
    for (int index = 0; index < 20; index++) begin
      offset_ns = -34.0 + 10.0 * index;
      command_trial(offset_ns, 1'b0, index);
      command_trial(offset_ns, 1'b1, index);
    end

    // write MU in the lag of the ring side
    progress("command_reset: MU writes in the 3 ring cycles after rst_n");
    for (int index = 0; index < 6; index++) begin
      register_trial(6.0 + 20.0 * index, index);
    end
    if (lag_writes_ok == 0) begin
      fail("command_reset: no MU write after rst_n was answered OK, so none was checked through the reload");
    end

    progress($sformatf("command_reset: %0d trials, %0d failed", command_trials, command_failures));
  endtask

  // ---------------------------------------------------------------------
  // Watchdog and sequence

  task automatic watchdog();
    #(timeout_us * 1000.0);
    fatal($sformatf("watchdog: run %s exceeds %0.0f us of simulated time", test_name, timeout_us));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frame_limit));
    void'($value$plusargs("stall_cycles=%d", stall_limit));
    void'($value$plusargs("bist_fault=%d", bist_fault));
    if (!$value$plusargs("bist_expect=%d", bist_expect)) begin
      bist_expect = bist_fault;
    end
    if (!$value$plusargs("timeout_us=%f", timeout_us)) begin
      timeout_us = (test_name == "nominal") ? 16000.0 : 4000.0;
    end
    void'($urandom(seed));
    $display("run %s: clk %0.3f ns, ring_clk 40 ns from %0.3f ns, seed %0d, cases in %s", test_name, period_ns, ring_phase_ns, seed, case_dir);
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
      watchdog();
    join_none
    wait_clk(4);
    if (!(test_name inside {"workload", "mbist", "weights", "paced", "adapt_all", "core_reset", "ring_reset", "cuts", "resets", "backpressure", "registers", "bounds", "command_reset", "nominal", "mirror"})) begin
      fatal($sformatf("unknown run %s", test_name));
    end
    bench_started = 1'b1;
  end

  // Assert both resets with an edge 1 ns into the run, before any clock edge.
  // A level that is low from time 0 reaches the asynchronous resets only at
  // the first clock edge in simulation, and a synchronized reset that starts
  // low never falls, so a run that starts from random or all-ones state
  // clocks some registers once before their reset. Assertions stay off
  // until two ring_clk edges have passed with both resets asserted.
  initial begin
    $assertoff;
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    $asserton;
  end

  // One process per run keeps each run's code apart
  initial begin
    wait (bench_started);
    if (test_name == "workload") begin
      run_workload();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "mbist") begin
      run_mbist();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "weights") begin
      run_weights();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "paced") begin
      run_paced();
      idle_gap_frame();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "adapt_all") begin
      run_model_case("adapt_all");
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "core_reset") begin
      run_core_reset();
      idle_core_reset();
      run_command_reset();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "ring_reset") begin
      run_ring_reset();
      run_reset_at_commit();
      idle_ring_reset();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "cuts") begin
      run_cuts();
      idle_mbist();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "resets") begin
      run_resets();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "backpressure") begin
      run_backpressure();
      held_output_idle();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "registers") begin
      run_registers();
      run_mirror();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "bounds") begin
      run_bounds();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "command_reset") begin
      run_command_reset();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "nominal") begin
      run_nominal();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "mirror") begin
      run_mirror();
      finish_bench();
    end
  end

endmodule
