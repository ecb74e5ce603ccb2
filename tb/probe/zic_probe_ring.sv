// Ring and port probe of zic_top

module zic_probe_ring;

  timeunit 1ns;
  timeprecision 1ps;

  // Ring status bytes
  localparam logic [7:0] RING_OK = 8'h01;
  localparam logic [7:0] RING_BUSY = 8'h03;
  localparam logic [7:0] RING_LOST = 8'hEE;

  // Ring operations
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;

  // Top node addresses
  localparam int ADDR_ID = 8'h00;
  localparam int ADDR_STATUS = 8'h01;
  localparam int ADDR_SHIFT = 8'h02;
  localparam int ADDR_VOTES = 8'h03;
  localparam int ADDR_TAG_ERRORS = 8'h04;
  localparam int ADDR_W_ADDR = 8'h10;
  localparam int ADDR_W_DATA = 8'h11;
  localparam int ADDR_W_CMD = 8'h15;
  localparam int ADDR_W_STATUS = 8'h16;
  localparam int ADDR_W_RDATA = 8'h18;

  // Zone node addresses
  localparam int ADDR_MU = 8'h02;
  localparam int ADDR_DELTA = 8'h03;

  localparam int RING_LATENCY = 5;
  localparam int HISTORY = 65536;
  localparam int RING_WAIT_CYCLES = 32;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic fb_in_valid = 1'b0;
  logic fb_in_ready;
  logic [31:0] fb_in_data = '0;
  logic [7:0] fb_in_tag = '0;
  logic fb_out_valid;
  logic fb_out_ready = 1'b0;
  logic [31:0] fb_out_data;
  logic [6:0] fb_out_tag;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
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
  string probe_name = "";
  string case_dir = "tests/cases";
  string case_name = "workload";
  string dump_path = "";
  string stop_point = "none";
  real period_ns = 8.68;
  real ring_phase_ns = 13.37;
  int seed = 1;
  int trials = 10;
  int batches = 8;
  int frames = 12;
  int stop_level = 0;
  int stop_cycles = 20000;
  int pulses = 12;
  int traffic = 0;
  int stop_after = 1;
  int ready_level = 192;
  real timeout_us = 3000.0;

  longint cycle = 0;
  int problems = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------
  // Reporting

  // a finding is a measured behaviour, a fault means the probe could not measure
  function automatic void problem(string message);
    problems++;
    $display("PROBE FINDING [%0.3f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  function automatic void fault(string message);
    $display("PROBE ABORT [%0.3f ns, cycle %0d] %s", $realtime, cycle, message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  task automatic finish_probe();
    $display("PROBE END probe=%s problems=%0d", probe_name, problems);
    $finish;
  endtask

  task automatic abort(string message);
    fault(message);
  endtask

  // ---------------------------------------------------------------------
  // Internal views of the five nodes

  logic [4:0] node_open;
  logic [4:0] node_req;
  logic [4:0] node_ack_ring;
  logic [4:0] node_ack;
  logic [4:0] node_mirror_req;
  logic [4:0] node_mirror_ack;
  logic [4:0] node_reload_sent;
  logic [4:0] node_cfg_valid;

  assign node_open = {dut.u_zone3.u_ring_node.open, dut.u_zone2.u_ring_node.open, dut.u_zone1.u_ring_node.open,
                      dut.u_zone0.u_ring_node.open, dut.u_node.open};
  assign node_req = {dut.u_zone3.u_ring_node.req, dut.u_zone2.u_ring_node.req, dut.u_zone1.u_ring_node.req,
                     dut.u_zone0.u_ring_node.req, dut.u_node.req};
  assign node_ack_ring = {dut.u_zone3.u_ring_node.ack_ring, dut.u_zone2.u_ring_node.ack_ring, dut.u_zone1.u_ring_node.ack_ring,
                          dut.u_zone0.u_ring_node.ack_ring, dut.u_node.ack_ring};
  assign node_ack = {dut.u_zone3.u_ring_node.ack, dut.u_zone2.u_ring_node.ack, dut.u_zone1.u_ring_node.ack,
                     dut.u_zone0.u_ring_node.ack, dut.u_node.ack};
  assign node_mirror_req = {dut.u_zone3.u_ring_node.mirror_req, dut.u_zone2.u_ring_node.mirror_req,
                            dut.u_zone1.u_ring_node.mirror_req, dut.u_zone0.u_ring_node.mirror_req, dut.u_node.mirror_req};
  assign node_mirror_ack = {dut.u_zone3.u_ring_node.mirror_ack, dut.u_zone2.u_ring_node.mirror_ack,
                            dut.u_zone1.u_ring_node.mirror_ack, dut.u_zone0.u_ring_node.mirror_ack, dut.u_node.mirror_ack};
  assign node_reload_sent = {dut.u_zone3.u_ring_node.reload_sent, dut.u_zone2.u_ring_node.reload_sent,
                             dut.u_zone1.u_ring_node.reload_sent, dut.u_zone0.u_ring_node.reload_sent, dut.u_node.reload_sent};
  assign node_cfg_valid = {dut.u_zone3.cfg_valid, dut.u_zone2.cfg_valid, dut.u_zone1.cfg_valid,
                           dut.u_zone0.cfg_valid, dut.cfg_valid};

  function automatic logic [23:0] core_config(int node);
    case (node)
      0: return dut.cfg;
      1: return dut.u_zone0.cfg;
      2: return dut.u_zone1.cfg;
      3: return dut.u_zone2.cfg;
      default: return dut.u_zone3.cfg;
    endcase
  endfunction

  function automatic logic [23:0] ring_copies(int node);
    case (node)
      0: return dut.u_node.copies;
      1: return dut.u_zone0.u_ring_node.copies;
      2: return dut.u_zone1.u_ring_node.copies;
      3: return dut.u_zone2.u_ring_node.copies;
      default: return dut.u_zone3.u_ring_node.copies;
    endcase
  endfunction

  // Core value of a register as stored, after its bound
  function automatic int stored_value(int node, int addr, int data);
    if (node == 0) begin
      return (addr == ADDR_SHIFT) ? (data & 7) : (data & 15);
    end
    if (addr == ADDR_MU) begin
      return (data > 32) ? 32 : data;
    end
    if (addr == ADDR_DELTA) begin
      return (data == 0) ? 1 : data;
    end
    return data & 3;
  endfunction

  function automatic int config_field(int node, int addr, logic [23:0] word);
    if (node == 0) begin
      return (addr == ADDR_SHIFT) ? int'(word[2:0]) : int'(word[11:8]);
    end
    case (addr)
      ADDR_MU: return int'(word[7:0]);
      ADDR_DELTA: return int'(word[15:8]);
      default: return int'(word[17:16]);
    endcase
  endfunction

  // Offset from a time to the next rising edge of clk
  function automatic real clk_offset(real at);
    real edges;
    real next;
    edges = $floor((at - period_ns / 2.0) / period_ns) + 1.0;
    next = period_ns / 2.0 + edges * period_ns;
    if (next - at > period_ns - 0.0005) begin
      next -= period_ns;
    end
    return next - at;
  endfunction

  // ---------------------------------------------------------------------
  // Clocks

  // ring_clk stops at the next edge that reaches stop_level once armed
  bit ring_stop_armed = 1'b0;
  bit ring_stopped = 1'b0;
  bit ring_stop_done = 1'b0;
  real ring_stop_start = 0.0;
  real ring_stop_end = 0.0;
  longint ring_stop_cycle = 0;

  // ---------------------------------------------------------------------
  // Status mirror timing

  real snapshot_time[5];
  real copy_time[5];
  logic [4:0] mirror_req_last = '0;
  logic [4:0] mirror_ack_last = '0;

  real gap_shortest[5] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9, 1.0e9};
  real gap_longest[5] = '{0.0, 0.0, 0.0, 0.0, 0.0};
  int gap_count[5] = '{0, 0, 0, 0, 0};

  // A snapshot is taken at the clk edge at which mirror_req rises. The gap
  // across a core reset is left out of the loop period.
  always @(negedge clk) begin
    real gap;
    for (int node = 0; node < 5; node++) begin
      if (!rst_n) begin
        snapshot_time[node] = 0.0;
      end
      if (node_mirror_req[node] === 1'b1 && mirror_req_last[node] !== 1'b1) begin
        gap = ($realtime - period_ns / 2.0 - snapshot_time[node]) / 40.0;
        if (snapshot_time[node] > 0.0) begin
          gap_shortest[node] = (gap < gap_shortest[node]) ? gap : gap_shortest[node];
          gap_longest[node] = (gap > gap_longest[node]) ? gap : gap_longest[node];
          gap_count[node]++;
        end
        snapshot_time[node] = $realtime - period_ns / 2.0;
      end
    end
    mirror_req_last = node_mirror_req;
  end

  // TAG_ERRORS as the core holds it
  real tag_start[int];
  real tag_end[int];
  int tag_last = 0;

  always @(negedge clk) begin
    int value;
    value = int'(dut.tag_errors);
    if (value != tag_last) begin
      if (value != 0) begin
        tag_end[tag_last] = $realtime - period_ns / 2.0;
        tag_start[value] = $realtime - period_ns / 2.0;
      end
      tag_last = value;
    end
  end

  // ---------------------------------------------------------------------
  // Ring driver and monitor

  typedef struct {
    int node;
    int op;
    int addr;
    int data;
    longint sent;
  } packet_t;

  packet_t packets[int];
  int packet_count = 0;
  logic [7:0] tx_data[longint];
  bit tx_frame[longint];
  longint ring_cycle = 0;
  longint ring_free = 0;
  logic [7:0] rx_data[HISTORY];
  bit rx_frame[HISTORY];
  logic [4:0] open_history[HISTORY];
  real rise_time[HISTORY];
  real copy_history[5][HISTORY];

  always @(posedge ring_clk) begin
    rise_time[int'(ring_cycle % HISTORY)] = $realtime;
  end

  always @(negedge ring_clk) begin
    int index;
    ring_cycle++;
    index = int'(ring_cycle % HISTORY);
    rx_data[index] = ring_out_data;
    rx_frame[index] = ring_out_frame;
    open_history[index] = node_open;

    // a capture happens at the ring edge at which mirror_ack rises
    for (int node = 0; node < 5; node++) begin
      if (node_mirror_ack[node] === 1'b1 && mirror_ack_last[node] !== 1'b1) begin
        copy_time[node] = snapshot_time[node];
      end
      copy_history[node][index] = copy_time[node];
    end
    mirror_ack_last = node_mirror_ack;

    // drive the byte for the next edge
    if (tx_data.exists(ring_cycle)) begin
      ring_in_data = tx_data[ring_cycle];
      ring_in_frame = tx_frame[ring_cycle];
      tx_data.delete(ring_cycle);
      tx_frame.delete(ring_cycle);
    end else begin
      ring_in_data = 8'h00;
      ring_in_frame = 1'b0;
    end
  end

  function automatic int ring_send_at(longint at, int node, int op, int addr, int data);
    int id;
    if (at <= ring_cycle) begin
      fault($sformatf("packet scheduled in the past, cycle %0d at %0d", at, ring_cycle));
    end
    for (int offset = 0; offset < 4; offset++) begin
      if (tx_data.exists(at + offset)) begin
        fault($sformatf("packet at ring cycle %0d overlaps another", at));
      end
    end
    id = packet_count;
    packet_count++;
    packets[id] = '{node, op, addr, data, at};
    tx_data[at] = {3'(node), 3'b000, 2'(op)};
    tx_frame[at] = 1'b1;
    tx_data[at + 1] = 8'(addr);
    tx_frame[at + 1] = 1'b0;
    tx_data[at + 2] = 8'(data);
    tx_frame[at + 2] = 1'b0;
    tx_data[at + 3] = 8'h00;
    tx_frame[at + 3] = 1'b0;
    if (at + 4 > ring_free) begin
      ring_free = at + 4;
    end
    return id;
  endfunction

  function automatic int ring_send(int node, int op, int addr, int data);
    longint at;
    at = (ring_free > ring_cycle + 1) ? ring_free : ring_cycle + 1;
    return ring_send_at(at, node, op, addr, data);
  endfunction

  task automatic wait_ring(int count);
    repeat (count) @(negedge ring_clk);
    #1.0;
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
    #0.1;
  endtask

  task automatic ring_collect(input int id, output logic [7:0] data, output logic [7:0] status);
    longint base;
    packet_t packet;
    packet = packets[id];
    while (ring_cycle < packet.sent + RING_LATENCY + 3) begin
      @(negedge ring_clk);
      #1.0;
    end
    base = packet.sent + RING_LATENCY;
    data = rx_data[int'((base + 2) % HISTORY)];
    status = rx_data[int'((base + 3) % HISTORY)];
    if (rx_frame[int'(base % HISTORY)] !== 1'b1
        || rx_data[int'(base % HISTORY)] !== {3'(packet.node), 3'b000, 2'(packet.op)}
        || rx_data[int'((base + 1) % HISTORY)] !== 8'(packet.addr)) begin
      status = RING_LOST;
    end
  endtask

  task automatic ring_access(input int node, input int op, input int addr, input int data, output logic [7:0] value, output logic [7:0] status);
    int id;
    id = ring_send(node, op, addr, data);
    ring_collect(id, value, status);
  endtask

  function automatic string status_name(logic [7:0] status);
    case (status)
      8'h00: return "NONE";
      8'h01: return "OK";
      8'h03: return "BUSY";
      8'h05: return "ERROR";
      8'hEE: return "LOST";
      default: return $sformatf("0x%02h", status);
    endcase
  endfunction

  // ring_clk edge at which node samples the status byte of a packet sent at ring cycle sent
  function automatic longint status_edge(longint sent, int node);
    return sent + node + 3;
  endfunction

  // Last edge after the status edge at which the node still holds a request
  // open. A weight command opens its request one edge after the status edge,
  // so a single idle edge before the request is skipped.
  function automatic int open_after(longint mark, int node);
    int count;
    count = 0;
    if (open_history[int'((mark + 1) % HISTORY)][node] !== 1'b1) begin
      if (open_history[int'((mark + 2) % HISTORY)][node] !== 1'b1) begin
        return 0;
      end
      count = 1;
    end
    while (count < 200 && open_history[int'((mark + count + 1) % HISTORY)][node] === 1'b1) begin
      count++;
    end
    return count;
  endfunction

  // First edge after the status edge at which the request is open, 0 if none
  function automatic int open_start(longint mark, int node);
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      if (open_history[int'((mark + edge_index) % HISTORY)][node] === 1'b1) begin
        return edge_index;
      end
    end
    return 0;
  endfunction

  task automatic wait_closed(input int node, input longint after);
    int quiet;
    longint start;
    start = ring_cycle;
    quiet = 0;
    while (ring_cycle < after || quiet < 3) begin
      wait_ring(1);
      quiet = (node_open[node] === 1'b0) ? quiet + 1 : 0;
      if (ring_cycle - start > 400) begin
        abort($sformatf("node %0d keeps a request open for 400 ring cycles", node));
      end
    end
  endtask

  task automatic reg_write_retry(input int node, input int addr, input int data, output int attempts);
    logic [7:0] value;
    logic [7:0] status;
    for (attempts = 1; attempts <= 300; attempts++) begin
      ring_access(node, OP_WRITE, addr, data, value, status);
      if (status == RING_OK) begin
        return;
      end
      if (status != RING_BUSY) begin
        fault($sformatf("write node %0d addr %02h data %02h answered %s", node, addr, data, status_name(status)));
        return;
      end
    end
    abort($sformatf("write node %0d addr %02h stays BUSY", node, addr));
  endtask

  task automatic reg_read_retry(input int node, input int addr, output logic [7:0] value, output logic [7:0] status);
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_access(node, OP_READ, addr, 0, value, status);
      if (status != RING_BUSY && status != RING_LOST) begin
        return;
      end
    end
    abort($sformatf("read node %0d addr %02h stays %s", node, addr, status_name(status)));
  endtask

  // ---------------------------------------------------------------------
  // Input driver

  typedef struct {
    logic [7:0] tag;
    logic [31:0] data;
    int gap;
  } transfer_t;

  transfer_t in_queue[$];
  int in_gap = -1;
  bit in_fire = 1'b0;
  longint in_accepted = 0;

  always @(negedge clk) begin
    if (in_fire) begin
      in_fire = 1'b0;
      void'(in_queue.pop_front());
      in_gap = -1;
      in_accepted++;
    end
    if (in_queue.size() > 0 && in_gap < 0) begin
      in_gap = in_queue[0].gap;
    end
    if (in_queue.size() > 0 && in_gap == 0) begin
      fb_in_valid = 1'b1;
      fb_in_tag = in_queue[0].tag;
      fb_in_data = in_queue[0].data;
    end else begin
      fb_in_valid = 1'b0;
      if (in_gap > 0) begin
        in_gap--;
      end
    end
    in_fire = fb_in_valid && (fb_in_ready === 1'b1) && rst_n;
  end

  // ---------------------------------------------------------------------
  // Output monitor

  int dump_file = 0;
  longint out_count = 0;
  longint out_last = 0;
  longint out_valid_since = -1;
  bit out_enable = 1'b0;

  // Ready follows a fixed pattern of the cycle number, the same in every run,
  // and is 1 in about ready_level of 256 cycles.
  function automatic bit ready_pattern(longint at);
    logic [31:0] mixed;
    mixed = 32'(at) * 32'h9E37_79B1;
    return (int'(mixed[23:16]) < ready_level);
  endfunction

  always @(negedge clk) begin
    fb_out_ready = out_enable && ready_pattern(cycle);
    if (fb_out_valid === 1'b1) begin
      if (out_valid_since < 0) begin
        out_valid_since = cycle;
      end
      if (fb_out_ready) begin
        out_count++;
        out_last = cycle;
        if (dump_file != 0) begin
          $fdisplay(dump_file, "%0d %0d %02h %08h", out_valid_since, cycle, fb_out_tag, fb_out_data);
        end
        out_valid_since = -1;
      end
    end else begin
      out_valid_since = -1;
    end
  end

  // ---------------------------------------------------------------------
  // Error stream timing of each zone under the hub

  zic_probe_error_timing u_timing0 (
    .clk(clk), .rst_n(rst_n), .bc_valid(dut.u_zone0.bc_valid), .bc_kind(dut.u_zone0.bc_kind),
    .bc_band(dut.u_zone0.bc_band), .bc_tap(dut.u_zone0.bc_tap), .zo_valid(dut.u_zone0.zo_valid),
    .zo_ready(dut.u_zone0.zo_ready), .zo_band(dut.u_zone0.zo_band), .error_write(dut.u_zone0.u_nlms.error_write)
  );
  zic_probe_error_timing u_timing1 (
    .clk(clk), .rst_n(rst_n), .bc_valid(dut.u_zone1.bc_valid), .bc_kind(dut.u_zone1.bc_kind),
    .bc_band(dut.u_zone1.bc_band), .bc_tap(dut.u_zone1.bc_tap), .zo_valid(dut.u_zone1.zo_valid),
    .zo_ready(dut.u_zone1.zo_ready), .zo_band(dut.u_zone1.zo_band), .error_write(dut.u_zone1.u_nlms.error_write)
  );
  zic_probe_error_timing u_timing2 (
    .clk(clk), .rst_n(rst_n), .bc_valid(dut.u_zone2.bc_valid), .bc_kind(dut.u_zone2.bc_kind),
    .bc_band(dut.u_zone2.bc_band), .bc_tap(dut.u_zone2.bc_tap), .zo_valid(dut.u_zone2.zo_valid),
    .zo_ready(dut.u_zone2.zo_ready), .zo_band(dut.u_zone2.zo_band), .error_write(dut.u_zone2.u_nlms.error_write)
  );
  zic_probe_error_timing u_timing3 (
    .clk(clk), .rst_n(rst_n), .bc_valid(dut.u_zone3.bc_valid), .bc_kind(dut.u_zone3.bc_kind),
    .bc_band(dut.u_zone3.bc_band), .bc_tap(dut.u_zone3.bc_tap), .zo_valid(dut.u_zone3.zo_valid),
    .zo_ready(dut.u_zone3.zo_ready), .zo_band(dut.u_zone3.zo_band), .error_write(dut.u_zone3.u_nlms.error_write)
  );

  // ---------------------------------------------------------------------
  // Resets

  task automatic core_reset_pulse();
    @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    in_queue.delete();
    in_gap = -1;
    tag_start.delete();
    tag_end.delete();
    tag_start[0] = $realtime;
    tag_last = 0;
    #200.0;
    rst_n = 1'b1;
  endtask

  task automatic wait_core_ready(input string when);
    logic [7:0] value;
    logic [7:0] status;
    longint start;
    start = cycle;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_access(0, OP_READ, ADDR_STATUS, 0, value, status);
      if (status == RING_OK && value[0] == 1'b1) begin
        break;
      end
    end
    if (!(status == RING_OK && value[0] == 1'b1)) begin
      abort($sformatf("%s: the core does not report ready (STATUS %02h, %s)", when, value, status_name(status)));
    end
    while (fb_in_ready !== 1'b1 && cycle < start + 40000) begin
      wait_clk(1);
    end
    if (fb_in_ready !== 1'b1) begin
      abort($sformatf("%s: fb_in_ready does not rise", when));
    end
  endtask

  task automatic power_up();
    logic [7:0] value;
    logic [7:0] status;
    longint release_cycle;
    note("power up");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(6);
    @(negedge ring_clk);
    #5.0;
    ring_rst_n = 1'b1;
    release_cycle = ring_cycle;
    wait_clk(3);
    rst_n = 1'b1;
    tag_start[0] = $realtime;
    while (ring_cycle < release_cycle + RING_WAIT_CYCLES) begin
      wait_ring(1);
    end
    for (int node = 0; node < 5; node++) begin
      reg_read_retry(node, ADDR_ID, value, status);
      if (status != RING_OK || value !== ((node == 0) ? 8'h5A : 8'(node - 1))) begin
        abort($sformatf("node %0d ID reads %02h (%s)", node, value, status_name(status)));
      end
    end
    wait_core_ready("power up");
    note("core ready");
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

  task automatic load_case();
    int handle;
    string line;
    string path;
    int a;
    int b;
    int c;

    path = {case_dir, "/", case_name, ".cfg"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      abort($sformatf("missing case file %s", path));
    end
    while ($fgets(line, handle)) begin
      if (skip_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%h %h %h", a, b, c) != 3) begin
        abort($sformatf("%s: unparsed line '%s'", path, line));
      end
      case_config.push_back('{a, b, c});
    end
    $fclose(handle);

    path = {case_dir, "/", case_name, ".in"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      abort($sformatf("missing case file %s", path));
    end
    while ($fgets(line, handle)) begin
      if (skip_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%h %h", a, b) != 2) begin
        abort($sformatf("%s: unparsed line '%s'", path, line));
      end
      case_input.push_back('{8'(a), 32'(b), 0});
    end
    $fclose(handle);
    note($sformatf("case %s: %0d writes, %0d inputs", case_name, case_config.size(), case_input.size()));
  endtask

  function automatic int case_value(int node, int addr);
    int value;
    value = -1;
    foreach (case_config[i]) begin
      if (case_config[i].node == node && case_config[i].addr == addr) begin
        value = case_config[i].data;
      end
    end
    return value;
  endfunction

  task automatic apply_config();
    int attempts;
    foreach (case_config[i]) begin
      reg_write_retry(case_config[i].node, case_config[i].addr, case_config[i].data, attempts);
    end
    wait_ring(16);
  endtask

  task automatic queue_frames(input int count);
    if (count * 256 > case_input.size()) begin
      abort($sformatf("case %s has fewer than %0d frames", case_name, count));
    end
    for (int i = 0; i < count * 256; i++) begin
      in_queue.push_back(case_input[i]);
    end
  endtask

  task automatic wait_outputs(input longint wanted, input string when);
    longint last_progress;
    longint last_count;
    last_progress = cycle;
    last_count = out_count;
    while (out_count < wanted) begin
      wait_clk(1);
      if (out_count != last_count || ring_stopped) begin
        last_count = out_count;
        last_progress = cycle;
      end
      if (cycle - last_progress > 60000) begin
        abort($sformatf("%s: %0d of %0d outputs, none for 60000 cycles", when, out_count, wanted));
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Write spacing

  task automatic probe_spacing();
    string kinds[4] = '{"config", "zone", "command_first", "command_second"};
    int plan[$];
    int kind;
    int spacing;
    int node;
    int first_addr;
    int first_data;
    int second_addr;
    int second_data;
    int id_first;
    int id_second;
    longint at;
    logic [7:0] value;
    logic [7:0] first_status;
    logic [7:0] second_status;
    int expected[5][8];
    int open_first;
    int open_second;
    int start_first;
    int start_second;
    real offset_first;
    real offset_second;
    bit applied;
    int attempts;

    power_up();

    // frames with random samples while the trials run
    if (traffic != 0) begin
      out_enable = 1'b1;
      for (int i = 0; i < 256 * 80; i++) begin
        in_queue.push_back('{8'(i % 256), {16'($signed(12'($urandom))), 16'($signed(12'($urandom)))}, 0});
      end
    end

    // hold the default weight at address 0 for the command writes
    reg_write_retry(0, ADDR_W_ADDR, 0, attempts);
    reg_write_retry(0, ADDR_W_DATA + 3, 8'h40, attempts);
    for (int n = 0; n < 5; n++) begin
      expected[n][ADDR_SHIFT] = config_field(n, ADDR_SHIFT, core_config(n));
      expected[n][ADDR_VOTES] = config_field(n, ADDR_VOTES, core_config(n));
    end

    // shuffle every kind and spacing
    for (int repeat_index = 0; repeat_index < trials; repeat_index++) begin
      for (int k = 0; k < 4; k++) begin
        for (int s = 4; s <= 14; s++) begin
          plan.push_back(k * 100 + s);
        end
      end
    end
    plan.shuffle();
    note($sformatf("spacing: %0d trials", plan.size()));

    foreach (plan[trial]) begin
      kind = plan[trial] / 100;
      spacing = plan[trial] % 100;
      node = (kind == 1) ? 1 + (trial % 4) : 0;
      if (kind == 1) begin
        first_addr = ADDR_MU;
        first_data = $urandom_range(1, 40);
        second_addr = ADDR_DELTA;
        second_data = $urandom_range(0, 255);
      end else begin
        first_addr = (kind == 2) ? ADDR_W_CMD : ADDR_SHIFT;
        first_data = (kind == 2) ? 1 : $urandom_range(0, 7);
        second_addr = (kind == 3) ? ADDR_W_CMD : ADDR_VOTES;
        second_data = (kind == 3) ? 1 : $urandom_range(0, 15);
      end

      at = ((ring_free > ring_cycle + 2) ? ring_free : ring_cycle + 2) + $urandom_range(0, 9);
      id_first = ring_send_at(at, node, OP_WRITE, first_addr, first_data);
      id_second = ring_send_at(at + spacing, node, OP_WRITE, second_addr, second_data);
      ring_collect(id_first, value, first_status);
      ring_collect(id_second, value, second_status);
      wait_closed(node, status_edge(at + spacing, node) + 2);

      // request length after each OK
      open_first = -1;
      open_second = -1;
      start_first = -1;
      start_second = -1;
      offset_first = -1.0;
      offset_second = -1.0;
      if (first_status == RING_OK) begin
        if (open_history[int'(status_edge(at, node) % HISTORY)][node] !== 1'b0) begin
          fault($sformatf("node %0d was not idle before a spacing trial", node));
        end
        open_first = open_after(status_edge(at, node), node);
        start_first = open_start(status_edge(at, node), node);
        offset_first = clk_offset(rise_time[int'(status_edge(at, node) % HISTORY)]);
      end
      if (second_status == RING_OK) begin
        open_second = open_after(status_edge(at + spacing, node), node);
        start_second = open_start(status_edge(at + spacing, node), node);
        offset_second = clk_offset(rise_time[int'(status_edge(at + spacing, node) % HISTORY)]);
      end

      // the core and the ring copy must hold exactly the writes answered OK
      if (first_status == RING_OK && first_addr != ADDR_W_CMD) begin
        expected[node][first_addr] = stored_value(node, first_addr, first_data);
      end
      if (second_status == RING_OK && second_addr != ADDR_W_CMD) begin
        expected[node][second_addr] = stored_value(node, second_addr, second_data);
      end
      applied = 1'b1;
      for (int addr = 2; addr <= 3; addr++) begin
        if (kind == 1 && expected[node][addr] >= 0) begin
          if (config_field(node, addr, core_config(node)) != expected[node][addr]
              || config_field(node, addr, ring_copies(node)) != expected[node][addr]) begin
            applied = 1'b0;
          end
        end
        if (kind != 1) begin
          if (config_field(0, addr, core_config(0)) != expected[0][addr]
              || config_field(0, addr, ring_copies(0)) != expected[0][addr]) begin
            applied = 1'b0;
          end
        end
      end
      if (!applied) begin
        problem($sformatf("node %0d holds values other than the writes answered OK", node));
      end

      $display("PROBE spacing traffic=%0d kind=%s node=%0d s=%0d first=%s second=%s open_first=%0d start_first=%0d offset_first=%0.3f open_second=%0d start_second=%0d offset_second=%0.3f applied=%0d",
               traffic, kinds[kind], node, spacing, status_name(first_status), status_name(second_status),
               open_first, start_first, offset_first, open_second, start_second, offset_second, applied);
    end
    $display("PROBE spacing_traffic traffic=%0d inputs=%0d outputs=%0d cycles=%0d", traffic, in_accepted, out_count, cycle);
  endtask

  // ---------------------------------------------------------------------
  // Age of a status read

  typedef struct {
    int id;
    int node;
  } read_t;

  task automatic probe_age();
    read_t reads[$];
    read_t entry;
    int zone_node;
    int id;
    int addr;
    logic [7:0] value;
    logic [7:0] status;
    longint mark;
    real age;
    real low;
    real high;
    real snapshot;
    bit consistent;
    int gap;

    power_up();
    zone_node = 1;
    for (int batch = 0; batch < batches; batch++) begin
      if (batch > 0) begin
        core_reset_pulse();
        wait_core_ready("age batch");
      end

      // one tag error every 2 to 8 clk cycles
      for (int pair = 0; pair < 240; pair++) begin
        gap = $urandom_range(0, 3);
        in_queue.push_back('{8'h00, $urandom, gap});
        in_queue.push_back('{8'h07, $urandom, $urandom_range(0, 3)});
      end

      // reads back to back while the count runs
      reads.delete();
      while (in_queue.size() > 0 && dut.tag_errors < 8'd235) begin
        at_next_read(reads, zone_node);
        zone_node = (zone_node == 4) ? 1 : zone_node + 1;
        wait_ring(1);
      end
      in_queue.delete();

      foreach (reads[i]) begin
        entry = reads[i];
        ring_collect(entry.id, value, status);
        if (status != RING_OK) begin
          problem($sformatf("status read of node %0d answered %s", entry.node, status_name(status)));
          continue;
        end
        mark = status_edge(packets[entry.id].sent, entry.node);
        snapshot = copy_history[entry.node][int'((mark - 1) % HISTORY)];
        age = (rise_time[int'(mark % HISTORY)] - snapshot) / 40.0;
        low = -1.0;
        high = -1.0;
        consistent = 1'b1;
        if (entry.node == 0) begin
          if (!tag_start.exists(int'(value))) begin
            problem($sformatf("TAG_ERRORS read %0d, a value the core never held", value));
            continue;
          end
          high = (rise_time[int'(mark % HISTORY)] - tag_start[int'(value)]) / 40.0;
          low = 0.0;
          if (tag_end.exists(int'(value)) && tag_end[int'(value)] < rise_time[int'(mark % HISTORY)]) begin
            low = (rise_time[int'(mark % HISTORY)] - tag_end[int'(value)]) / 40.0;
          end
          if (!(snapshot > tag_start[int'(value)] + 0.001
                && (!tag_end.exists(int'(value)) || snapshot <= tag_end[int'(value)] + 0.001))) begin
            consistent = 1'b0;
            problem($sformatf("TAG_ERRORS read %0d does not match the core value at the snapshot", value));
          end
        end
        $display("PROBE age batch=%0d node=%0d value=%0d age=%0.3f low=%0.3f high=%0.3f offset=%0.3f consistent=%0d",
                 batch, entry.node, value, age, low, high, clk_offset(rise_time[int'(mark % HISTORY)]), consistent);
      end
    end
    for (int node = 0; node < 5; node++) begin
      $display("PROBE mirror node=%0d loops=%0d shortest=%0.3f longest=%0.3f", node, gap_count[node], gap_shortest[node], gap_longest[node]);
    end
  endtask

  // Alternate TAG_ERRORS at the top with STATUS of one zone, 4 to 7 cycles apart
  task automatic at_next_read(ref read_t reads[$], input int zone_node);
    int id;
    longint at;
    while (ring_free > ring_cycle + 2) begin
      wait_ring(1);
    end
    at = ((ring_free > ring_cycle + 1) ? ring_free : ring_cycle + 1) + $urandom_range(0, 3);
    id = ring_send_at(at, 0, OP_READ, ADDR_TAG_ERRORS, 0);
    reads.push_back('{id, 0});
    at = at + 4 + $urandom_range(0, 3);
    id = ring_send_at(at, zone_node, OP_READ, ADDR_STATUS, 0);
    reads.push_back('{id, zone_node});
  endtask

  // ---------------------------------------------------------------------
  // W_STATUS bit 1

  // The first W_STATUS read follows the write on the ring, the second comes after its answer.
  task automatic weight_step(input string step, input int addr, input int data);
    logic [7:0] value;
    logic [7:0] status;
    logic [7:0] state;
    logic [7:0] state_status;
    logic [7:0] later;
    logic [7:0] later_status;
    int write_id;
    int state_id;
    write_id = ring_send(0, OP_WRITE, addr, data);
    state_id = ring_send(0, OP_READ, ADDR_W_STATUS, 0);
    ring_collect(write_id, value, status);
    ring_collect(state_id, state, state_status);
    ring_access(0, OP_READ, ADDR_W_STATUS, 0, later, later_status);
    $display("PROBE wstatus step=%s write=%02h answer=%s w_status_next=%02h w_status_later=%02h answers=%s,%s",
             step, data, status_name(status), state, later, status_name(state_status), status_name(later_status));
  endtask

  task automatic poll_weight(input string step, input logic [1:0] wanted);
    logic [7:0] state;
    logic [7:0] status;
    int polls;
    for (polls = 1; polls <= 50; polls++) begin
      ring_access(0, OP_READ, ADDR_W_STATUS, 0, state, status);
      if (status == RING_OK && state[1:0] == wanted) begin
        break;
      end
    end
    if (!(status == RING_OK && state[1:0] == wanted)) begin
      problem($sformatf("W_STATUS never reads %b (%02h, %s)", wanted, state, status_name(status)));
    end
    $display("PROBE wstatus step=%s polls=%0d w_status=%02h", step, polls, state);
  endtask

  task automatic probe_weight_status();
    logic [7:0] value;
    logic [7:0] status;
    logic [7:0] word[4];
    int values[6] = '{8'h00, 8'h03, 8'h80, 8'hFF, 8'h04, 8'h10};
    int attempts;
    int first;
    int second;
    logic [7:0] first_status;
    logic [7:0] second_status;

    power_up();

    // complete a weight read
    reg_write_retry(0, ADDR_W_ADDR, 8'h25, attempts);
    weight_step("read_command", ADDR_W_CMD, 8'h02);
    poll_weight("read_done", 2'b10);
    for (int i = 0; i < 4; i++) begin
      ring_access(0, OP_READ, ADDR_W_RDATA + i, 0, word[i], status);
    end
    $display("PROBE wstatus step=read_word word=%02h%02h%02h%02h", word[3], word[2], word[1], word[0]);

    // other command values
    foreach (values[i]) begin
      weight_step("other_command", ADDR_W_CMD, values[i]);
    end

    // a write command with the word just read
    for (int i = 0; i < 4; i++) begin
      reg_write_retry(0, ADDR_W_DATA + i, int'(word[i]), attempts);
    end
    weight_step("write_command", ADDR_W_CMD, 8'h01);
    poll_weight("write_done", 2'b00);

    // a value other than 0x01 and 0x02 while a command is open
    weight_step("read_command_again", ADDR_W_CMD, 8'h02);
    poll_weight("read_done_again", 2'b10);
    first = ring_send(0, OP_WRITE, ADDR_W_CMD, 8'h02);
    second = ring_send(0, OP_WRITE, ADDR_W_CMD, 8'h00);
    ring_collect(first, value, first_status);
    ring_collect(second, value, second_status);
    $display("PROBE wstatus step=other_while_open write=00 answer=%s first_answer=%s", status_name(second_status), status_name(first_status));
    poll_weight("read_done_third", 2'b10);

    // the weight is unchanged
    reg_write_retry(0, ADDR_W_CMD, 8'h02, attempts);
    poll_weight("read_check", 2'b10);
    for (int i = 0; i < 4; i++) begin
      ring_access(0, OP_READ, ADDR_W_RDATA + i, 0, value, status);
      if (value !== word[i]) begin
        problem($sformatf("weight 25 byte %0d reads %02h after the probe, %02h before", i, value, word[i]));
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Stopped ring_clk, bist_start pulses and the reference stream

  task automatic arm_stop();
    ring_stop_armed = 1'b1;
  endtask

  function automatic string node_state();
    return $sformatf("req=%05b ack_ring=%05b core_ack=%05b open=%05b reload_sent=%05b cfg_valid=%05b",
                     node_req, node_ack_ring, node_ack, node_open, node_reload_sent, node_cfg_valid);
  endfunction

  // Write the configured value to a core register of every node and read it back
  task automatic check_every_node(input string when);
    logic [7:0] value;
    logic [7:0] status;
    logic [7:0] read_status;
    int addr;
    int data;
    for (int node = 0; node < 5; node++) begin
      addr = (node == 0) ? ADDR_SHIFT : ADDR_MU;
      data = case_value(node, addr);
      ring_access(node, OP_WRITE, addr, data, value, status);
      ring_access(node, OP_READ, addr, 0, value, read_status);
      $display("PROBE nodecheck when=%s node=%0d addr=%02h write=%02h answer=%s read=%02h read_answer=%s match=%0d",
               when, node, addr, data, status_name(status), value, status_name(read_status),
               (status == RING_OK && read_status == RING_OK && int'(value) == stored_value(node, addr, data)));
      ring_access(node, OP_READ, ADDR_STATUS, 0, value, read_status);
      $display("PROBE nodecheck when=%s node=%0d addr=01 read=%02h read_answer=%s", when, node, value, status_name(read_status));
    end
  endtask

  longint bist_rise_count = 0;
  bit bist_watch = 1'b0;

  always @(bist_done or bist_fail) begin
    if (bist_watch && (bist_done !== 1'b0 || bist_fail !== 1'b0)) begin
      bist_rise_count++;
      problem($sformatf("bist_done %b bist_fail %b with bist_mode 0", bist_done, bist_fail));
    end
  end

  task automatic bist_pulses(input longint first, input longint last);
    real times[$];
    real widths[$];
    real now;
    real at;
    real width;
    real shortest;
    real longest;
    for (int i = 0; i < pulses; i++) begin
      times.push_back((first + real'($urandom_range(0, int'(last - first)))) * period_ns + real'($urandom_range(0, 8679)) / 1000.0);
    end
    times.sort();
    shortest = 1.0e9;
    longest = 0.0;
    foreach (times[i]) begin
      // widths from 0.3 ns to about 300 ns, evenly spread in the logarithm
      width = 0.3 * (10.0 ** (3.0 * real'($urandom_range(0, 1000)) / 1000.0));
      if (i + 1 < times.size() && times[i] + width >= times[i + 1]) begin
        width = (times[i + 1] - times[i]) / 2.0;
      end
      widths.push_back(width);
      shortest = (width < shortest) ? width : shortest;
      longest = (width > longest) ? width : longest;
    end
    foreach (times[i]) begin
      now = $realtime;
      if (times[i] > now) begin
        #(times[i] - now);
      end
      bist_start = 1'b1;
      #(widths[i]);
      bist_start = 1'b0;
      $display("PROBE pulse at=%0.3f width=%0.3f", times[i], widths[i]);
    end
    $display("PROBE pulses count=%0d shortest=%0.3f longest=%0.3f", times.size(), shortest, longest);
  endtask

  task automatic probe_stream(input string variant);
    longint start;
    longint wanted;
    longint at;
    int id;
    int node;
    int addr;
    int data;
    logic [7:0] value;
    logic [7:0] status;
    string state;

    load_case();
    power_up();
    apply_config();
    if (dump_path != "") begin
      dump_file = $fopen(dump_path, "w");
      if (dump_file == 0) begin
        abort($sformatf("cannot write %s", dump_path));
      end
    end
    out_enable = 1'b1;
    wait_clk(1);
    start = cycle;
    queue_frames(frames);
    wanted = longint'(frames) * 128;
    note($sformatf("stream %s: %0d frames from cycle %0d", variant, frames, start));

    if (variant == "bist") begin
      bist_watch = 1'b1;
      bist_pulses(start + 1000, start + longint'(frames) * 3000);
    end

    if (variant == "stop") begin
      while (cycle < start + 6000) begin
        wait_clk(1);
      end
      id = -1;
      if (stop_point == "idle") begin
        while (ring_free > ring_cycle || node_open != 5'd0) begin
          wait_ring(1);
        end
        arm_stop();
      end else if (stop_point == "packet") begin
        // a zone write whose bytes 0 and 1 have entered the ring
        node = 1;
        addr = ADDR_MU;
        at = ring_cycle + 2;
        id = ring_send_at(at, node, OP_WRITE, addr, case_value(node, addr));
        while (ring_cycle < at + 1) begin
          wait_ring(1);
        end
        if (stop_level == 0) begin
          @(posedge ring_clk);
          #1.0;
        end
        arm_stop();
      end else if (stop_point == "request") begin
        // a top write, stop_after edges past the edge that samples its status byte
        node = 0;
        addr = ADDR_SHIFT;
        at = ring_cycle + 2;
        id = ring_send_at(at, node, OP_WRITE, addr, case_value(node, addr));
        while (ring_cycle < status_edge(at, node) + stop_after) begin
          wait_ring(1);
        end
        if (stop_level == 0) begin
          @(posedge ring_clk);
          #1.0;
        end
        arm_stop();
      end else begin
        abort($sformatf("unknown stop point %s", stop_point));
      end

      wait (ring_stopped);
      #1.0;
      state = node_state();
      $display("PROBE stop point=%s level=%0d after=%0d start_ns=%0.3f cycle=%0d ring_clk=%b %s", stop_point, stop_level, stop_after, ring_stop_start, cycle, ring_clk, state);
      #(period_ns * 40.0);
      $display("PROBE stop_inside point=%s level=%0d cycle=%0d %s", stop_point, stop_level, cycle, node_state());
      wait (ring_stop_done);
      $display("PROBE restart point=%s level=%0d end_ns=%0.3f cycle=%0d %s", stop_point, stop_level, ring_stop_end, cycle, node_state());
      if (id >= 0) begin
        ring_collect(id, value, status);
        $display("PROBE stopped_packet point=%s level=%0d answer=%s", stop_point, stop_level, status_name(status));
      end
      wait_ring(8);
      check_every_node("after_restart");
      $display("PROBE after_restart outputs=%0d wanted=%0d cycle=%0d", out_count, wanted, cycle);
    end

    wait_outputs(wanted, variant);
    wait_clk(2000);
    bist_watch = 1'b0;
    if (out_count != wanted) begin
      problem($sformatf("%0d outputs, expected %0d", out_count, wanted));
    end
    if (dump_file != 0) begin
      $fclose(dump_file);
    end
    $display("PROBE stream variant=%s point=%s level=%0d outputs=%0d last_cycle=%0d start=%0d bist_events=%0d bist_done=%b bist_fail=%b",
             variant, stop_point, stop_level, out_count, out_last, start, bist_rise_count, bist_done, bist_fail);
    u_timing0.report("top_zone0");
    u_timing1.report("top_zone1");
    u_timing2.report("top_zone2");
    u_timing3.report("top_zone3");
  endtask

  // ring_clk stopped while the nodes reload after rst_n
  task automatic probe_reload();
    longint release_cycle;
    longint ready_cycle;
    longint restart_cycle;
    bit ready_in_stop;
    logic [7:0] value;
    logic [7:0] status;
    int attempts;

    load_case();
    power_up();
    apply_config();

    @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    release_cycle = cycle;

    // stop at the first reload request after the release
    while (node_reload_sent == 5'd0 && cycle < release_cycle + 5000) begin
      @(negedge ring_clk);
    end
    if (node_reload_sent == 5'd0) begin
      abort("no node sent its reload within 5000 cycles of the rst_n release");
    end
    #1.0;
    arm_stop();
    wait (ring_stopped);
    #1.0;
    $display("PROBE reload_stop level=%0d cycle_after_release=%0d %s", stop_level, cycle - release_cycle, node_state());

    ready_in_stop = 1'b0;
    ready_cycle = -1;
    while (!ring_stop_done) begin
      @(negedge clk);
      if (fb_in_ready === 1'b1) begin
        ready_in_stop = 1'b1;
        if (ready_cycle < 0) begin
          ready_cycle = cycle;
        end
      end
    end
    restart_cycle = cycle;
    $display("PROBE reload_restart level=%0d ready_in_stop=%0d %s", stop_level, ready_in_stop, node_state());
    while (fb_in_ready !== 1'b1 && cycle < restart_cycle + 20000) begin
      @(negedge clk);
    end
    if (fb_in_ready !== 1'b1) begin
      problem("fb_in_ready does not rise after the restart");
    end else if (ready_cycle < 0) begin
      ready_cycle = cycle;
    end
    $display("PROBE reload_ready level=%0d after_release=%0d after_restart=%0d cfg_valid=%05b",
             stop_level, ready_cycle - release_cycle, ready_cycle - restart_cycle, node_cfg_valid);

    // the reloaded configuration at every node
    for (int node = 0; node < 5; node++) begin
      for (int addr = 2; addr <= ((node == 0) ? 3 : 4); addr++) begin
        reg_read_retry(node, addr, value, status);
        $display("PROBE reload_register level=%0d node=%0d addr=%02h read=%02h answer=%s core=%02h configured=%02h",
                 stop_level, node, addr, value, status_name(status), config_field(node, addr, core_config(node)),
                 stored_value(node, addr, case_value(node, addr)));
      end
    end
    check_every_node("after_reload");

    // two frames from the start of the case
    if (dump_path != "") begin
      dump_file = $fopen(dump_path, "w");
    end
    out_enable = 1'b1;
    queue_frames(2);
    wait_outputs(256, "reload frames");
    wait_clk(500);
    if (dump_file != 0) begin
      $fclose(dump_file);
    end
    $display("PROBE reload_frames level=%0d outputs=%0d", stop_level, out_count);
  endtask

  // ---------------------------------------------------------------------
  // Sequence

  task automatic watchdog();
    #(timeout_us * 1000.0);
    abort($sformatf("watchdog: %0.0f us of simulated time", timeout_us));
  endtask

  initial begin
    void'($value$plusargs("probe=%s", probe_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("dump=%s", dump_path));
    void'($value$plusargs("stop_point=%s", stop_point));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("batches=%d", batches));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("stop_level=%d", stop_level));
    void'($value$plusargs("stop_cycles=%d", stop_cycles));
    void'($value$plusargs("pulses=%d", pulses));
    void'($value$plusargs("traffic=%d", traffic));
    void'($value$plusargs("stop_after=%d", stop_after));
    void'($value$plusargs("ready_level=%d", ready_level));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($urandom(seed));
    $display("PROBE START probe=%s clk=%0.3f ring_phase=%0.3f seed=%0d", probe_name, period_ns, ring_phase_ns, seed);
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase_ns);
        forever begin
          ring_clk = ~ring_clk;
          if (ring_stop_armed && ring_clk == 1'(stop_level)) begin
            ring_stop_armed = 1'b0;
            ring_stopped = 1'b1;
            ring_stop_start = $realtime;
            #(real'(stop_cycles) * period_ns);
            ring_stop_end = $realtime;
            ring_stopped = 1'b0;
            ring_stop_done = 1'b1;
          end
          #20.0;
        end
      end
      watchdog();
    join_none
    wait_clk(4);
    case (probe_name)
      "spacing": probe_spacing();
      "age": probe_age();
      "wstatus": probe_weight_status();
      "stream": probe_stream(stop_point == "none" ? "reference" : "stop");
      "bist": probe_stream("bist");
      "reload": probe_reload();
      default: abort($sformatf("unknown probe %s", probe_name));
    endcase
    finish_probe();
  end

endmodule
