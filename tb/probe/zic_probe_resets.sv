// Reset probe of zic_top

module zic_probe_resets;

  timeunit 1ns;
  timeprecision 1ps;

  // Ring status bytes
  localparam logic [7:0] RING_OK = 8'h01;
  localparam logic [7:0] RING_BUSY = 8'h03;
  localparam logic [7:0] RING_ERROR = 8'h05;
  localparam logic [7:0] RING_LOST = 8'hEE;

  // Ring operations
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;

  // Register addresses
  localparam int ADDR_ID = 8'h00;
  localparam int ADDR_SHIFT = 8'h02;
  localparam int ADDR_VOTES = 8'h03;
  localparam int ADDR_MU = 8'h02;
  localparam int ADDR_DELTA = 8'h03;
  localparam int ADDR_ADAPT = 8'h04;
  localparam int ADDR_W_ADDR = 8'h10;
  localparam int ADDR_W_DATA = 8'h11;
  localparam int ADDR_W_CMD = 8'h15;
  localparam int ADDR_W_STATUS = 8'h16;
  localparam int ADDR_W_RDATA = 8'h18;

  // Design figures
  localparam logic [31:0] WEIGHT_DEFAULT = 32'h4000_0000;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RESET_NS = 160.0;
  localparam int RING_WAIT_CYCLES = 32;
  localparam int RING_LATENCY = 5;
  localparam int RING_HISTORY = 4096;
  localparam int RISE_LIMIT = 20000;
  localparam int CONFIG_COUNT = 14;

  // The first reset of a trial is asserted this long after the slot starts,
  // which puts every rst_n release of M0, M2, M3 and M4 0.11 ns after a
  // falling clk edge, as the bench's releases are.
  localparam real ASSERT_NS = 204.67;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic fb_in_valid = 1'b0;
  logic fb_in_ready;
  logic [31:0] fb_in_data = '0;
  logic [7:0] fb_in_tag = '0;
  logic fb_out_valid;
  logic fb_out_ready = 1'b1;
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
  string probe = "";
  string points_file = "";
  real period_ns = 8.68;
  real ring_phase_ns = 13.37;
  int shifts = 1;
  real slot_ns = 0.0;

  // Bookkeeping
  longint cycle = 0;
  int error_count = 0;
  int trial_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void probe_error(string message);
    error_count++;
    $display("PROBE ERROR [%0.2f ns] %s", $realtime, message);
  endfunction

  task automatic probe_fatal(string message);
    probe_error(message);
    $display("PROBE END errors=%0d trials=%0d", error_count, trial_count);
    $finish;
  endtask

  task automatic wait_until(input real when_ns);
    if (when_ns > $realtime) begin
      #(when_ns - $realtime);
    end
  endtask

  // ---------------------------------------------------------------------
  // fb_in_ready monitor

  bit checks_on = 1'b0;
  bit watching = 1'b0;
  longint rise_edge = -1;
  real rise_ns = 0.0;
  longint core_release_edge = -1;
  longint ring_release_edge = -1;
  longint ring_assert_edge = -1;
  real core_release_ns = 0.0;
  real ring_release_ns = 0.0;
  int ready_in_reset = 0;
  int ready_drops = 0;
  int ready_unknown = 0;
  int out_valid_seen = 0;

  // fb_in_ready is read at the falling edge, so rise_edge is the rising edge
  // whose flop update raised it, counted as in the bench
  always @(negedge clk) begin
    if (fb_in_ready === 1'b1 && rst_n && watching && rise_edge < 0 && core_release_edge >= 0) begin
      rise_edge = cycle;
      rise_ns = $realtime;
    end
    if (checks_on) begin
      if ($isunknown(fb_in_ready)) begin
        ready_unknown++;
      end else if (fb_in_ready && !rst_n) begin
        ready_in_reset++;
      end else if (!fb_in_ready && watching && rise_edge >= 0) begin
        ready_drops++;
      end
      if (fb_out_valid !== 1'b0) begin
        out_valid_seen++;
      end
    end
  end

  function automatic void trial_clear();
    rise_edge = -1;
    core_release_edge = -1;
    ring_release_edge = -1;
    ring_assert_edge = -1;
    ready_in_reset = 0;
    ready_drops = 0;
    ready_unknown = 0;
    out_valid_seen = 0;
    watching = 1'b1;
  endfunction

  // ---------------------------------------------------------------------
  // Resets

  task automatic core_pulse(input real start_ns, input real length_ns);
    wait_until(start_ns);
    rst_n = 1'b0;
    core_release_edge = -1;
    rise_edge = -1;
    #(length_ns);
    rst_n = 1'b1;
    core_release_edge = cycle;
    core_release_ns = $realtime;
  endtask

  task automatic ring_pulse(input real start_ns, input real length_ns);
    wait_until(start_ns);
    ring_rst_n = 1'b0;
    ring_assert_edge = cycle;
    ring_release_edge = -1;
    #(length_ns);
    ring_rst_n = 1'b1;
    ring_release_edge = cycle;
    ring_release_ns = $realtime;
  endtask

  // Wait for fb_in_ready after the last rst_n release; false if it stays low
  task automatic wait_rise(output bit risen);
    while (core_release_edge < 0) begin
      @(negedge clk);
    end
    while (rise_edge < 0 && cycle < core_release_edge + RISE_LIMIT) begin
      @(negedge clk);
    end
    #0.5;
    risen = (rise_edge >= 0);
  endtask

  // Next slot start at least 100 ns ahead. Slots are whole multiples of both
  // clock periods, so every slot sees the same clock phases.
  task automatic next_slot(output real base);
    longint index;
    index = longint'($floor(($realtime + 100.0) / slot_ns)) + 1;
    base = real'(index) * slot_ns;
    wait_until(base);
  endtask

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
  longint ring_cycle = 0;
  real ring_sent_ns[int];
  logic [7:0] ring_result_data[int];
  logic [7:0] ring_result_status[int];
  int ring_next_id = 0;
  logic [7:0] ring_rx_data[RING_HISTORY];
  logic ring_rx_frame[RING_HISTORY];

  // Answer of a packet whose last byte has left ring_out
  function automatic void ring_finish(flight_t packet);
    int base;
    logic [7:0] data;
    logic [7:0] status;
    base = int'((packet.sent + RING_LATENCY) % RING_HISTORY);
    data = ring_rx_data[(base + 2) % RING_HISTORY];
    status = ring_rx_data[(base + 3) % RING_HISTORY];
    if (ring_rx_frame[base] !== 1'b1 || ring_rx_data[base] !== packet.command
        || ring_rx_data[(base + 1) % RING_HISTORY] !== packet.addr || $isunknown({data, status})) begin
      status = RING_LOST;
    end
    ring_result_data[packet.id] = data;
    ring_result_status[packet.id] = status;
  endfunction

  always @(negedge ring_clk) begin
    int index;
    flight_t packet;
    ring_cycle++;
    index = int'(ring_cycle % RING_HISTORY);
    ring_rx_data[index] = ring_out_data;
    ring_rx_frame[index] = ring_out_frame;

    // answer the packets that have passed
    while (ring_flight.size() > 0 && ring_flight[0].sent + RING_LATENCY + 3 <= ring_cycle) begin
      packet = ring_flight.pop_front();
      ring_finish(packet);
    end

    // drive the next byte
    if (ring_queue.size() > 0) begin
      ring_in_frame = (ring_byte == 0);
      case (ring_byte)
        0: ring_in_data = ring_queue[0].command;
        1: ring_in_data = ring_queue[0].addr;
        2: ring_in_data = ring_queue[0].data;
        default: ring_in_data = 8'h00;
      endcase
      if (ring_byte == 0) begin
        ring_sent_ns[ring_queue[0].id] = $realtime;
        ring_flight.push_back('{ring_queue[0].id, ring_cycle, ring_queue[0].command, ring_queue[0].addr});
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

  task automatic ring_collect(input int id, output logic [7:0] data, output logic [7:0] status);
    while (!ring_result_status.exists(id)) begin
      @(negedge ring_clk);
      #1.0;
    end
    data = ring_result_data[id];
    status = ring_result_status[id];
    ring_result_data.delete(id);
    ring_result_status.delete(id);
    ring_sent_ns.delete(id);
  endtask

  task automatic ring_access(input int node, input int op, input int addr, input int data, output logic [7:0] value, output logic [7:0] status);
    int id;
    id = ring_post(node, op, addr, data);
    ring_collect(id, value, status);
  endtask

  function automatic string status_name(logic [7:0] status);
    case (status)
      8'h00: return "NONE";
      RING_OK: return "OK";
      RING_BUSY: return "BUSY";
      RING_ERROR: return "ERROR";
      RING_LOST: return "LOST";
      default: return $sformatf("0x%02h", status);
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // Configuration

  int config_node[CONFIG_COUNT];
  int config_addr[CONFIG_COUNT];
  logic [7:0] config_written[CONFIG_COUNT];
  logic [7:0] config_default[CONFIG_COUNT];
  logic [7:0] config_seen[CONFIG_COUNT];
  bit config_read_ok[CONFIG_COUNT];
  int node_threads = 0;

  function automatic void config_table();
    int index;
    config_node[0] = 0;
    config_addr[0] = ADDR_SHIFT;
    config_written[0] = 8'd7;
    config_default[0] = 8'd4;
    config_node[1] = 0;
    config_addr[1] = ADDR_VOTES;
    config_written[1] = 8'd2;
    config_default[1] = 8'd6;
    index = 2;
    for (int node = 1; node < 5; node++) begin
      config_node[index] = node;
      config_addr[index] = ADDR_MU;
      config_written[index] = 8'd30;
      config_default[index] = 8'd8;
      config_node[index + 1] = node;
      config_addr[index + 1] = ADDR_DELTA;
      config_written[index + 1] = 8'd3;
      config_default[index + 1] = 8'd16;
      config_node[index + 2] = node;
      config_addr[index + 2] = ADDR_ADAPT;
      config_written[index + 2] = 8'd1;
      config_default[index + 2] = 8'd0;
      index += 3;
    end
  endfunction

  // Repeat a write until a second OK shows that the first request closed
  task automatic write_applied(input int node, input int addr, input int data, output bit done);
    logic [7:0] value;
    logic [7:0] status;
    int answers_ok;
    answers_ok = 0;
    for (int attempt = 0; attempt < 200 && answers_ok < 2; attempt++) begin
      ring_access(node, OP_WRITE, addr, data, value, status);
      if (status == RING_OK) begin
        answers_ok++;
      end else if (status != RING_BUSY) begin
        probe_error($sformatf("write node %0d addr %02h answered %s", node, addr, status_name(status)));
        break;
      end
    end
    done = (answers_ok == 2);
    if (!done) begin
      probe_error($sformatf("write node %0d addr %02h data %02h not applied", node, addr, data));
    end
  endtask

  task automatic read_settled(input int node, input int addr, output logic [7:0] value, output bit done);
    logic [7:0] status;
    done = 1'b0;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_access(node, OP_READ, addr, 0, value, status);
      if (status == RING_OK) begin
        done = 1'b1;
        return;
      end
      if (status != RING_BUSY) begin
        break;
      end
    end
  endtask

  // Write the non-default settings of every node, one thread a node
  task automatic configure(output bit done);
    bit node_done[5];
    node_threads = 5;
    for (int node = 0; node < 5; node++) begin
      automatic int own = node;
      fork
        begin
          bit write_done;
          node_done[own] = 1'b1;
          for (int index = 0; index < CONFIG_COUNT; index++) begin
            if (config_node[index] == own) begin
              write_applied(own, config_addr[index], config_written[index], write_done);
              node_done[own] &= write_done;
            end
          end
          node_threads--;
        end
      join_none
    end
    wait (node_threads == 0);
    done = node_done[0] & node_done[1] & node_done[2] & node_done[3] & node_done[4];
  endtask

  // Read every setting back, one thread a node
  task automatic read_back(output bit done);
    node_threads = 5;
    for (int node = 0; node < 5; node++) begin
      automatic int own = node;
      fork
        begin
          for (int index = 0; index < CONFIG_COUNT; index++) begin
            if (config_node[index] == own) begin
              read_settled(own, config_addr[index], config_seen[index], config_read_ok[index]);
            end
          end
          node_threads--;
        end
      join_none
    end
    wait (node_threads == 0);
    done = 1'b1;
    for (int index = 0; index < CONFIG_COUNT; index++) begin
      done &= config_read_ok[index];
    end
  endtask

  // Per node W (all written), D (all default), M (mixture) or U (unread)
  function automatic string node_classes();
    string classes;
    bit written;
    bit fallback;
    bit unread;
    classes = "";
    for (int node = 0; node < 5; node++) begin
      written = 1'b1;
      fallback = 1'b1;
      unread = 1'b0;
      for (int index = 0; index < CONFIG_COUNT; index++) begin
        if (config_node[index] == node) begin
          if (!config_read_ok[index]) begin
            unread = 1'b1;
          end
          if (config_seen[index] !== config_written[index]) begin
            written = 1'b0;
          end
          if (config_seen[index] !== config_default[index]) begin
            fallback = 1'b0;
          end
        end
      end
      if (unread) begin
        classes = {classes, "U"};
      end else if (written) begin
        classes = {classes, "W"};
      end else if (fallback) begin
        classes = {classes, "D"};
      end else begin
        classes = {classes, "M"};
      end
    end
    return classes;
  endfunction

  function automatic string config_values();
    string text;
    text = "";
    for (int index = 0; index < CONFIG_COUNT; index++) begin
      if (index > 0) begin
        text = {text, ","};
      end
      text = {text, $sformatf("%0d.%0d=%0d", config_node[index], config_addr[index], config_seen[index])};
    end
    return text;
  endfunction

  // ---------------------------------------------------------------------
  // Figures of one trial

  function automatic string edges_after(longint from_edge);
    if (rise_edge < 0) begin
      return "never";
    end
    if (from_edge < 0) begin
      return "none";
    end
    return $sformatf("%0d", rise_edge - from_edge);
  endfunction

  function automatic string monitor_fields();
    return $sformatf("in_reset=%0d unknown=%0d out_valid=%0d", ready_in_reset, ready_unknown, out_valid_seen);
  endfunction

  // Both resets, the ring side released 40 ns ahead of the core
  task automatic power_up(output bit done);
    real base;
    bit risen;
    next_slot(base);
    trial_clear();
    fork
      core_pulse(base + ASSERT_NS, RESET_NS + 40.0);
      ring_pulse(base + ASSERT_NS, RESET_NS);
    join_none
    wait_until(base + ASSERT_NS + RESET_NS + 41.0);
    wait_rise(risen);
    wait_until(ring_release_ns + RING_WAIT_CYCLES * RING_PERIOD_NS);
    checks_on = 1'b1;
    done = risen;
    if (!risen) begin
      probe_error("fb_in_ready does not rise after the power-up");
    end
    $display("POWER rise=%s", edges_after(core_release_edge));
  endtask

  task automatic ensure_configured(inout bit healthy);
    bit done;
    if (!healthy) begin
      power_up(done);
    end
    configure(done);
    healthy = done;
    if (!done) begin
      power_up(done);
      configure(done);
      healthy = done;
    end
  endtask

  // ---------------------------------------------------------------------
  // M0: rst_n alone, shifted by whole clk periods within the slot

  task automatic trial_rst_alone(input int shift);
    real base;
    real assert_ns;
    bit risen;
    next_slot(base);
    trial_clear();
    assert_ns = base + ASSERT_NS + shift * period_ns;
    fork
      core_pulse(assert_ns, RESET_NS);
    join_none
    wait_until(assert_ns + RESET_NS + 1.0);
    wait_rise(risen);
    trial_count++;
    $display("TRIAL m0 phase=%0.3f shift=%0d ring_offset=%0.3f rise=%s %s", ring_phase_ns, shift,
             ring_offset(core_release_ns), edges_after(core_release_edge), monitor_fields());
  endtask

  // Time from the last rising ring_clk edge to a moment
  function automatic real ring_offset(real when_ns);
    real offset;
    offset = when_ns - ring_phase_ns;
    offset = offset - RING_PERIOD_NS * $floor(offset / RING_PERIOD_NS);
    return offset;
  endfunction

  // ---------------------------------------------------------------------
  // M1: both asserted together, rst_n released g ns ahead of ring_rst_n

  task automatic trial_both(input int gap_ns);
    real base;
    real core_length;
    real ring_length;
    bit risen;
    next_slot(base);
    trial_clear();
    core_length = RESET_NS + ((gap_ns < 0) ? -gap_ns : 0);
    ring_length = RESET_NS + ((gap_ns > 0) ? gap_ns : 0);
    fork
      core_pulse(base + ASSERT_NS, core_length);
      ring_pulse(base + ASSERT_NS, ring_length);
    join_none
    wait_until(base + ASSERT_NS + ((core_length > ring_length) ? core_length : ring_length) + 1.0);
    wait_rise(risen);
    trial_count++;
    $display("TRIAL m1 phase=%0.3f g=%0d rise=%s rise_ring=%s %s", ring_phase_ns, gap_ns,
             edges_after(core_release_edge), edges_after(ring_release_edge), monitor_fields());
  endtask

  // ---------------------------------------------------------------------
  // M2 and M3: rst_n, then ring_rst_n k clk cycles after its release

  task automatic core_then_ring(input int k, output bit risen, output string order);
    real base;
    real ring_ns;
    next_slot(base);
    trial_clear();
    ring_ns = base + ASSERT_NS + RESET_NS + k * period_ns;
    fork
      core_pulse(base + ASSERT_NS, RESET_NS);
      ring_pulse(ring_ns, RESET_NS);
    join_none
    wait_until(ring_ns + RESET_NS + 1.0);
    wait_rise(risen);
    if (!risen) begin
      order = "never";
    end else if (rise_edge <= ring_assert_edge) begin
      order = "before";
    end else if (rise_edge <= ring_release_edge) begin
      order = "during";
    end else begin
      order = "after";
    end

    // watch fb_in_ready through the ring side's reload
    wait_until(((rise_ns > ring_release_ns) ? rise_ns : ring_release_ns) + 2 * RING_WAIT_CYCLES * RING_PERIOD_NS);
  endtask

  task automatic trial_core_ring(input int k);
    bit risen;
    string order;
    core_then_ring(k, risen, order);
    trial_count++;
    $display("TRIAL m2 phase=%0.3f k=%0d rise=%s rise_ring=%s ring_pulse=%s drops=%0d %s", ring_phase_ns, k,
             edges_after(core_release_edge), edges_after(ring_release_edge), order, ready_drops, monitor_fields());
  endtask

  task automatic trial_config_core_ring(input int k, inout bit healthy);
    bit risen;
    string order;
    bit done;
    ensure_configured(healthy);
    core_then_ring(k, risen, order);
    wait_until(ring_release_ns + RING_WAIT_CYCLES * RING_PERIOD_NS);
    read_back(done);
    healthy = risen && done;
    trial_count++;
    $display("TRIAL m3 phase=%0.3f k=%0d rise=%s rise_ring=%s ring_pulse=%s drops=%0d nodes=%s values=%s %s", ring_phase_ns, k,
             edges_after(core_release_edge), edges_after(ring_release_edge), order, ready_drops,
             node_classes(), config_values(), monitor_fields());
  endtask

  // ---------------------------------------------------------------------
  // Weight command monitors of the top node

  bit weight_accepted = 1'b0;
  bit weight_launched = 1'b0;
  bit weight_reached = 1'b0;

  always @(posedge ring_clk) begin
    if (dut.u_node.accept_weight === 1'b1) begin
      weight_accepted = 1'b1;
    end
    if (dut.u_node.launch_weight === 1'b1) begin
      weight_launched = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (dut.u_node.w_req === 1'b1) begin
      weight_reached = 1'b1;
    end
  end

  function automatic void weight_clear();
    weight_accepted = 1'b0;
    weight_launched = 1'b0;
    weight_reached = 1'b0;
  endfunction

  // ---------------------------------------------------------------------
  // M4: rst_n asserted d ns ahead of the edge at which the addressed node
  // samples the status byte (negative d: after that edge)

  int trial_mu = 8;

  task automatic weight_fetch(input int address, output logic [31:0] word, output bit done);
    logic [7:0] value;
    logic [7:0] status;
    logic [7:0] state;
    bit write_done;
    word = 'x;
    done = 1'b0;
    write_applied(0, ADDR_W_ADDR, address, write_done);
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_access(0, OP_WRITE, ADDR_W_CMD, 2, value, status);
      if (status == RING_OK) begin
        break;
      end
    end
    if (status != RING_OK) begin
      probe_error($sformatf("W_CMD 0x02 answered %s", status_name(status)));
      return;
    end
    for (int poll = 0; poll < 40; poll++) begin
      ring_access(0, OP_READ, ADDR_W_STATUS, 0, state, status);
      if (status == RING_OK && state[1:0] == 2'b10) begin
        for (int part = 0; part < 4; part++) begin
          ring_access(0, OP_READ, ADDR_W_RDATA + part, 0, value, status);
          word[8 * part +: 8] = value;
        end
        done = 1'b1;
        return;
      end
    end
    probe_error($sformatf("weight read of %02h: W_STATUS stays %02h", address, state));
  endtask

  task automatic trial_commit(input bit weight_kind, input real lead_ns, inout bit healthy);
    real base;
    real send_ns;
    real commit_ns;
    int node;
    int id;
    int address;
    int old_mu;
    int new_mu;
    logic [31:0] word;
    logic [31:0] seen_word;
    logic [7:0] value;
    logic [7:0] status;
    logic [7:0] read_status;
    logic [7:0] state;
    logic [7:0] settled;
    logic [7:0] state_before;
    bit risen;
    bit done;
    bit write_done;
    string fields;
    string path;

    // set up the packet's target
    address = trial_count % 256;
    word = {8'hA5, 8'(trial_count), 8'h3C, 8'h11};
    old_mu = trial_mu;
    new_mu = (old_mu == 21) ? 22 : 21;
    if (weight_kind) begin
      write_applied(0, ADDR_W_ADDR, address, write_done);
      for (int part = 0; part < 4; part++) begin
        write_applied(0, ADDR_W_DATA + part, int'(word[8 * part +: 8]), write_done);
      end
      read_settled(0, ADDR_W_STATUS, state_before, write_done);
    end

    // send so that the packet leaves at a falling ring_clk edge 400 ns or more into the slot
    node = weight_kind ? 0 : 1;
    next_slot(base);
    trial_clear();
    send_ns = ring_phase_ns + 20.0 + RING_PERIOD_NS * $ceil((base + 400.0 - ring_phase_ns - 20.0) / RING_PERIOD_NS);
    commit_ns = send_ns + 140.0 + RING_PERIOD_NS * node;
    fork
      core_pulse(commit_ns - lead_ns, RESET_NS);
    join_none
    wait_until(send_ns - 10.0);
    if (ring_queue.size() != 0 || ring_byte != 0) begin
      probe_error("the ring queue is not empty before the probe packet");
    end
    weight_clear();
    if (weight_kind) begin
      id = ring_post(0, OP_WRITE, ADDR_W_CMD, 1);
    end else begin
      id = ring_post(1, OP_WRITE, ADDR_MU, new_mu);
    end
    #11.0;
    if (!ring_sent_ns.exists(id) || ring_sent_ns[id] - send_ns > 0.001 || send_ns - ring_sent_ns[id] > 0.001) begin
      probe_error($sformatf("the probe packet did not leave at %0.3f ns", send_ns));
    end
    ring_collect(id, value, status);
    wait_until(commit_ns - lead_ns + RESET_NS + 1.0);
    wait_rise(risen);

    // take the command's path before the read-back sends commands of its own
    path = $sformatf("accepted=%0d launched=%0d reached=%0d", weight_accepted, weight_launched, weight_reached);

    // read back after the reload
    if (weight_kind) begin
      read_settled(0, ADDR_W_STATUS, state, done);
      wait_until($realtime + 16 * RING_PERIOD_NS);
      read_settled(0, ADDR_W_STATUS, settled, write_done);
      done &= write_done;
      weight_fetch(address, seen_word, write_done);
      done &= write_done;
      fields = $sformatf("w_status_before=%0d%0d w_status_rise=%0d%0d w_status=%0d%0d weight=%s %s", state_before[1], state_before[0],
                         state[1], state[0], settled[1], settled[0],
                         seen_word === word ? "written" : (seen_word === WEIGHT_DEFAULT ? "default" : $sformatf("%08h", seen_word)),
                         path);
    end else begin
      read_settled(1, ADDR_MU, value, done);
      trial_mu = done ? int'(value) : -1;
      fields = $sformatf("old=%0d new=%0d mu=%0d kept=%0d", old_mu, new_mu, trial_mu, trial_mu == new_mu);
    end
    healthy = risen && done;
    trial_count++;
    $display("TRIAL %s phase=%0.3f d=%0.1f answer=%s rise=%s %s %s", weight_kind ? "m4b" : "m4a", ring_phase_ns, lead_ns,
             status_name(status), edges_after(core_release_edge), fields, monitor_fields());
    if (!healthy) begin
      power_up(done);
      read_settled(1, ADDR_MU, value, done);
      trial_mu = int'(value);
    end
  endtask

  // ---------------------------------------------------------------------
  // M5: ring_rst_n, then rst_n g ns after its release

  task automatic trial_ring_core(input int gap_ns, inout bit healthy);
    real base;
    bit risen;
    bit done;
    ensure_configured(healthy);
    next_slot(base);
    trial_clear();
    fork
      ring_pulse(base + ASSERT_NS, RESET_NS);
      core_pulse(base + ASSERT_NS + RESET_NS + gap_ns, RESET_NS);
    join_none
    wait_until(base + ASSERT_NS + 2 * RESET_NS + gap_ns + 1.0);
    wait_rise(risen);
    wait_until(ring_release_ns + RING_WAIT_CYCLES * RING_PERIOD_NS);
    read_back(done);
    healthy = risen && done;
    trial_count++;
    $display("TRIAL m5 phase=%0.3f g=%0d rise=%s rise_ring=%s nodes=%s values=%s %s", ring_phase_ns, gap_ns,
             edges_after(core_release_edge), edges_after(ring_release_edge), node_classes(), config_values(), monitor_fields());
  endtask

  // ---------------------------------------------------------------------
  // M6: ring_rst_n alone, one read whose status edge is the j-th rising
  // ring_clk edge after the release

  longint ring_edges_after = -1;
  int valid_edge[5];

  function automatic logic node_copies_valid(int node);
    case (node)
      0: return dut.u_node.copies_valid;
      1: return dut.u_zone0.u_ring_node.copies_valid;
      2: return dut.u_zone1.u_ring_node.copies_valid;
      3: return dut.u_zone2.u_ring_node.copies_valid;
      default: return dut.u_zone3.u_ring_node.copies_valid;
    endcase
  endfunction

  // Count ring_clk edges from the release of ring_rst_n, the first is edge 1
  always @(posedge ring_rst_n) begin
    ring_edges_after = 0;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_edges_after = -1;
      foreach (valid_edge[node]) begin
        valid_edge[node] = -1;
      end
    end else if (ring_edges_after >= 0) begin
      ring_edges_after++;
    end

    // read copies_valid once the edge's flop updates have settled
    #0.001;
    for (int node = 0; node < 5; node++) begin
      if (ring_edges_after > 0 && valid_edge[node] < 0 && node_copies_valid(node) === 1'b1) begin
        valid_edge[node] = int'(ring_edges_after);
      end
    end
  end

  function automatic string answer_letter(logic [7:0] status);
    case (status)
      RING_OK: return "O";
      RING_BUSY: return "B";
      RING_ERROR: return "E";
      RING_LOST: return "L";
      default: return "X";
    endcase
  endfunction

  task automatic ring_alone_read(input int edge_index, input int node, input int addr, output logic [7:0] value,
                                 output logic [7:0] status, output real offset, output int valid);
    real base;
    real first_edge;
    real release_ns;
    real send_ns;
    int id;
    next_slot(base);
    trial_clear();
    fork
      ring_pulse(base + ASSERT_NS, RESET_NS);
    join_none

    // place the read so that its status edge is edge_index
    release_ns = base + ASSERT_NS + RESET_NS;
    first_edge = ring_phase_ns + RING_PERIOD_NS * $ceil((release_ns - ring_phase_ns) / RING_PERIOD_NS);
    offset = first_edge - release_ns;
    send_ns = first_edge + RING_PERIOD_NS * (edge_index - 1) - 140.0 - RING_PERIOD_NS * node;
    if (send_ns - 10.0 < $realtime) begin
      probe_error($sformatf("edge %0d of node %0d needs a packet sent before the trial starts", edge_index, node));
    end
    wait_until(send_ns - 10.0);
    if (ring_queue.size() != 0 || ring_byte != 0) begin
      probe_error("the ring queue is not empty before the probe packet");
    end
    id = ring_post(node, OP_READ, addr, 0);
    #11.0;
    if (!ring_sent_ns.exists(id) || ring_sent_ns[id] - send_ns > 0.001 || send_ns - ring_sent_ns[id] > 0.001) begin
      probe_error($sformatf("the probe packet did not leave at %0.3f ns", send_ns));
    end
    ring_collect(id, value, status);
    wait_until(release_ns + RING_WAIT_CYCLES * RING_PERIOD_NS);
    valid = valid_edge[node];
  endtask

  task automatic trial_ring_alone(input int edge_index);
    string id_answers;
    string register_answers;
    string register_values;
    string valid_edges;
    logic [7:0] value;
    logic [7:0] status;
    logic [7:0] wanted;
    real offset;
    int valid;
    int index;
    id_answers = "";
    register_answers = "";
    register_values = "";
    valid_edges = "";
    for (int node = 0; node < 5; node++) begin
      ring_alone_read(edge_index, node, ADDR_ID, value, status, offset, valid);
      wanted = (node == 0) ? 8'h5A : 8'(node - 1);
      id_answers = {id_answers, answer_letter(status)};
      if (status == RING_OK && value !== wanted) begin
        probe_error($sformatf("ID of node %0d reads %02h", node, value));
      end
      valid_edges = (node == 0) ? $sformatf("%0d", valid) : $sformatf("%s,%0d", valid_edges, valid);

      // the first register of the node in the settings table
      index = (node == 0) ? 0 : 2 + 3 * (node - 1);
      ring_alone_read(edge_index, node, config_addr[index], value, status, offset, valid);
      register_answers = {register_answers, answer_letter(status)};
      if (status != RING_OK) begin
        register_values = {register_values, "-"};
      end else if (value === config_written[index]) begin
        register_values = {register_values, "W"};
      end else if (value === config_default[index]) begin
        register_values = {register_values, "D"};
      end else begin
        register_values = {register_values, "X"};
      end
    end
    trial_count++;
    $display("TRIAL m6 phase=%0.3f j=%0d offset=%0.3f id=%s reg=%s values=%s valid=%s %s", ring_phase_ns, edge_index,
             offset, id_answers, register_answers, register_values, valid_edges, monitor_fields());
  endtask

  // ---------------------------------------------------------------------
  // Sequence

  real points[$];

  task automatic read_points();
    int handle;
    real value;
    handle = $fopen(points_file, "r");
    if (handle == 0) begin
      probe_fatal($sformatf("cannot open the points file %s", points_file));
    end
    while ($fscanf(handle, "%f", value) == 1) begin
      points.push_back(value);
    end
    $fclose(handle);
    if (points.size() == 0) begin
      probe_fatal($sformatf("no points in %s", points_file));
    end
  endtask

  // Smallest whole number of clk periods that is also a whole number of ring periods
  function automatic real common_slot();
    for (int periods = 1; periods <= 5000; periods++) begin
      real length;
      real ring_periods;
      length = periods * period_ns;
      ring_periods = length / RING_PERIOD_NS;
      if (length >= 8000.0 && (ring_periods - $floor(ring_periods + 0.5)) * RING_PERIOD_NS < 0.0005
          && (ring_periods - $floor(ring_periods + 0.5)) * RING_PERIOD_NS > -0.0005) begin
        return length;
      end
    end
    return 0.0;
  endfunction

  initial begin
    bit healthy;
    bit done;
    logic [7:0] value;
    void'($value$plusargs("probe=%s", probe));
    void'($value$plusargs("points=%s", points_file));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("shifts=%d", shifts));
    config_table();
    slot_ns = common_slot();
    $display("PROBE %s: clk %0.3f ns, ring_clk 40 ns from %0.3f ns, slot %0.1f ns", probe, period_ns, ring_phase_ns, slot_ns);
    if (slot_ns == 0.0) begin
      probe_fatal("no common slot of the two clock periods");
    end
    if (!(probe inside {"m0", "m1", "m2", "m3", "m4a", "m4b", "m5", "m6"})) begin
      probe_fatal($sformatf("unknown probe %s", probe));
    end
    if (probe != "m0") begin
      read_points();
    end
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
    join_none

    // start configured and idle
    power_up(healthy);
    if (!healthy) begin
      probe_fatal("the block does not come up");
    end
    configure(healthy);
    if (!healthy) begin
      probe_fatal("the settings cannot be written");
    end
    read_settled(1, ADDR_MU, value, done);
    trial_mu = int'(value);

    case (probe)
      "m0": begin
        for (int shift = 0; shift < shifts; shift++) begin
          trial_rst_alone(shift);
        end
        wait_until(ring_release_ns + RING_WAIT_CYCLES * RING_PERIOD_NS);
        read_back(done);
        $display("CHECK m0 phase=%0.3f nodes=%s after %0d rst_n pulses", ring_phase_ns, node_classes(), shifts);
      end
      "m1": begin
        foreach (points[index]) begin
          trial_both(int'(points[index]));
        end
      end
      "m2": begin
        foreach (points[index]) begin
          trial_core_ring(int'(points[index]));
        end
      end
      "m3": begin
        foreach (points[index]) begin
          trial_config_core_ring(int'(points[index]), healthy);
        end
      end
      "m4a", "m4b": begin
        foreach (points[index]) begin
          trial_commit(probe == "m4b", points[index], healthy);
        end
      end
      "m6": begin
        foreach (points[index]) begin
          trial_ring_alone(int'(points[index]));
        end
      end
      default: begin
        foreach (points[index]) begin
          trial_ring_core(int'(points[index]), healthy);
        end
      end
    endcase
    $display("PROBE END errors=%0d trials=%0d", error_count, trial_count);
    $finish;
  end

endmodule
