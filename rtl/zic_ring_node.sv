// Configuration ring node

module zic_ring_node #(
  parameter bit TOP = 0
) (
  input  logic        ring_clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  // verilator lint_on SYNCASYNCNET
  // verilator lint_off UNUSEDSIGNAL
  input  logic        rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        test_mode,
  input  logic        bist_mode,
  input  logic [2:0]  node_id,

  // ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // core side
  output logic [23:0] cfg,
  output logic        cfg_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0] status,
  // verilator lint_on UNUSEDSIGNAL
  output logic        w_req,
  output logic        w_write,
  output logic [7:0]  w_addr,
  output logic [31:0] w_wdata,
  input  logic        w_done,
  input  logic [31:0] w_rdata
);

  // register addresses
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_SHIFT = 8'h02;
  localparam logic [7:0] ADDRESS_VOTES = 8'h03;
  localparam logic [7:0] ADDRESS_TAG_ERRORS = 8'h04;
  localparam logic [7:0] ADDRESS_LATENCY_LOW = 8'h05;
  localparam logic [7:0] ADDRESS_LATENCY_HIGH = 8'h06;
  localparam logic [7:0] ADDRESS_FLAGS = 8'h07;
  localparam logic [7:0] ADDRESS_MU = 8'h02;
  localparam logic [7:0] ADDRESS_DELTA = 8'h03;
  localparam logic [7:0] ADDRESS_ADAPT_MODE = 8'h04;
  localparam logic [7:0] ADDRESS_W_ADDR = 8'h10;
  localparam logic [7:0] ADDRESS_W_DATA0 = 8'h11;
  localparam logic [7:0] ADDRESS_W_DATA1 = 8'h12;
  localparam logic [7:0] ADDRESS_W_DATA2 = 8'h13;
  localparam logic [7:0] ADDRESS_W_DATA3 = 8'h14;
  localparam logic [7:0] ADDRESS_W_CMD = 8'h15;
  localparam logic [7:0] ADDRESS_W_STATUS = 8'h16;
  localparam logic [7:0] ADDRESS_W_RDATA0 = 8'h18;
  localparam logic [7:0] ADDRESS_W_RDATA1 = 8'h19;
  localparam logic [7:0] ADDRESS_W_RDATA2 = 8'h1a;
  localparam logic [7:0] ADDRESS_W_RDATA3 = 8'h1b;
  localparam logic [7:0] ADDRESS_BIST_RESULT = 8'h20;

  // configuration word layout and defaults
  localparam logic [23:0] CONFIG_DEFAULT = TOP ? 24'h000604 : 24'h001008;
  localparam logic [23:0] CONFIG_MASK = TOP ? 24'h000f07 : 24'h03ffff;
  localparam int STATUS_BITS = 36;

  // request kinds: bit 0 weight access, bit 1 write
  localparam logic [1:0] KIND_CONFIG = 2'b00;
  localparam logic [1:0] KIND_READ = 2'b01;
  localparam logic [1:0] KIND_WRITE = 2'b11;

  // ring side state
  logic [2:0]             follow;
  logic [2:0]             stage_index;
  logic                   addressed;
  logic                   command_write;
  logic [7:0]             address;
  logic                   answer;
  logic                   answer_busy;
  logic                   answer_error;
  logic                   answer_commit;
  logic                   weight_late;
  logic                   weight_pending;
  logic                   weight_pending_write;
  logic [23:0]            copies;
  logic                   copies_valid;
  logic                   reload_check;
  logic [7:0]             weight_address;
  logic [31:0]            weight_data;
  logic [31:0]            weight_rdata;
  logic                   rdata_valid;

  // ring side of the request channel
  logic                   req;
  logic [1:0]             held_kind;
  logic [7:0]             held_address;
  logic [31:0]            held_data;
  logic                   ack_ring;
  logic                   open;
  logic                   reload_sent;

  // ring side of the status mirror
  logic                   mirror_ack;
  logic                   mirror_valid;
  logic                   mirror_cfg_valid;
  logic [STATUS_BITS-1:0] status_copy;
  logic                   mirror_req_ring;

  // core side of the request channel
  logic                   req_core;
  logic                   staged;
  logic                   weight_wait;
  logic                   ack;
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]             stage_kind;
  logic [7:0]             stage_address;
  logic [31:0]            stage_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0]            response;

  // core side of the status mirror
  logic                   mirror_req;
  logic                   mirror_ack_core;
  logic [23:0]            snapshot_cfg;
  logic                   snapshot_cfg_valid;
  logic [STATUS_BITS-1:0] snapshot_status;

  // reset crossings
  logic                   core_up_sync;
  logic                   ring_up_sync;
  logic                   core_up;
  logic                   ring_up;
  logic                   core_live;

  // decode
  logic [7:0]             address_now;
  logic                   known;
  logic                   read_only;
  logic                   read_core;
  logic                   write_core;
  logic                   bist_result;
  logic [7:0]             read_value;
  logic                   core_valid_view;
  logic                   core_block;
  logic                   decode_error;
  logic                   decode_busy;
  logic                   reply_read;
  logic                   reply_status;
  logic                   commit;
  logic [23:0]            copies_written;
  logic                   config_write;
  logic                   weight_command;
  logic                   weight_write;
  logic                   launch_config;
  logic                   accept_weight;
  logic                   launch_weight;
  logic                   launch_reload;
  logic                   reload_needed;
  logic                   complete;
  logic                   mirror_capture;
  logic                   take;

  // see the core reset in the ring domain
  zic_sync u_core_reset_to_ring (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_n),
    .q     (core_up_sync)
  );

  // see the ring reset in the core domain
  zic_sync u_ring_reset_to_core (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ring_rst_n),
    .q     (ring_up_sync)
  );

  // bypass the crossings for scan, like the reset synchronizers
  assign core_up = test_mode ? core_rst_n : core_up_sync;
  assign ring_up = test_mode ? ring_rst_n : ring_up_sync;

  // position of the byte in the stage: 0 command, 1 address, 2 data, 3 status
  assign stage_index = ring_out_frame ? 3'd0 : follow;

  // status replaces byte 3, a read value replaces byte 2
  assign reply_read = (stage_index == 3'd1) & addressed & !command_write & !ring_in_frame;
  assign reply_status = answer & (stage_index == 3'd2) & !ring_in_frame;

  // The node answers inside its one-cycle stage, so ring_in passes one 2:1
  // mux ahead of the stage register. Only the frame bit enters the select.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'h00;
      ring_out_frame <= 1'b0;
      follow <= 3'd4;
    end else begin
      ring_out_frame <= ring_in_frame;
      if (reply_read) begin
        ring_out_data <= (decode_busy | decode_error) ? 8'h00 : read_value;
      end else if (reply_status) begin
        ring_out_data <= {5'b00000, answer_error, answer_busy | weight_late, 1'b1};
      end else begin
        ring_out_data <= ring_in_data;
      end
      follow <= (stage_index == 3'd4) ? 3'd4 : stage_index + 3'd1;
    end
  end

  // packet decode
  assign address_now = ring_out_data;

  // classify the address in the stage
  always_comb begin
    known = 1'b0;
    read_only = 1'b0;
    read_core = 1'b0;
    write_core = 1'b0;
    bist_result = 1'b0;
    read_value = 8'h00;
    if (TOP) begin
      case (address_now)
        ADDRESS_ID: begin
          known = 1'b1;
          read_only = 1'b1;
          read_value = 8'h5a;
        end
        ADDRESS_STATUS: begin
          known = 1'b1;
          read_only = 1'b1;
          read_core = 1'b1;
          read_value = {5'b00000, status_copy[2:0]};
        end
        ADDRESS_SHIFT: begin
          known = 1'b1;
          read_core = 1'b1;
          write_core = 1'b1;
          read_value = {5'b00000, copies[2:0]};
        end
        ADDRESS_VOTES: begin
          known = 1'b1;
          read_core = 1'b1;
          write_core = 1'b1;
          read_value = {4'b0000, copies[11:8]};
        end
        ADDRESS_TAG_ERRORS: begin
          known = 1'b1;
          read_only = 1'b1;
          read_core = 1'b1;
          read_value = status_copy[15:8];
        end
        ADDRESS_LATENCY_LOW: begin
          known = 1'b1;
          read_only = 1'b1;
          read_core = 1'b1;
          read_value = status_copy[23:16];
        end
        ADDRESS_LATENCY_HIGH: begin
          known = 1'b1;
          read_only = 1'b1;
          read_core = 1'b1;
          read_value = status_copy[31:24];
        end
        ADDRESS_FLAGS: begin
          known = 1'b1;
          read_only = 1'b1;
          read_core = 1'b1;
          read_value = {4'b0000, status_copy[STATUS_BITS-1:32]};
        end
        ADDRESS_W_ADDR: begin
          known = 1'b1;
          read_value = weight_address;
        end
        ADDRESS_W_DATA0: begin
          known = 1'b1;
          read_value = weight_data[7:0];
        end
        ADDRESS_W_DATA1: begin
          known = 1'b1;
          read_value = weight_data[15:8];
        end
        ADDRESS_W_DATA2: begin
          known = 1'b1;
          read_value = weight_data[23:16];
        end
        ADDRESS_W_DATA3: begin
          known = 1'b1;
          read_value = weight_data[31:24];
        end
        ADDRESS_W_CMD: begin
          known = 1'b1;
          write_core = 1'b1;
        end
        ADDRESS_W_STATUS: begin
          known = 1'b1;
          read_only = 1'b1;
          read_value = {6'b000000, rdata_valid, open};
        end
        ADDRESS_W_RDATA0: begin
          known = 1'b1;
          read_only = 1'b1;
          read_value = weight_rdata[7:0];
        end
        ADDRESS_W_RDATA1: begin
          known = 1'b1;
          read_only = 1'b1;
          read_value = weight_rdata[15:8];
        end
        ADDRESS_W_RDATA2: begin
          known = 1'b1;
          read_only = 1'b1;
          read_value = weight_rdata[23:16];
        end
        ADDRESS_W_RDATA3: begin
          known = 1'b1;
          read_only = 1'b1;
          read_value = weight_rdata[31:24];
        end
        ADDRESS_BIST_RESULT: begin
          known = 1'b1;
          read_only = 1'b1;
          bist_result = 1'b1;
          read_value = {2'b00, status_copy[7:3], status_copy[1]};
        end
        default: begin
          known = 1'b0;
        end
      endcase
    end else begin
      case (address_now)
        ADDRESS_ID: begin
          known = 1'b1;
          read_only = 1'b1;
          read_value = {5'b00000, node_id - 3'd1};
        end
        ADDRESS_STATUS: begin
          known = 1'b1;
          read_only = 1'b1;
          read_core = 1'b1;
          read_value = {4'b0000, status_copy[3:0]};
        end
        ADDRESS_MU: begin
          known = 1'b1;
          read_core = 1'b1;
          write_core = 1'b1;
          read_value = copies[7:0];
        end
        ADDRESS_DELTA: begin
          known = 1'b1;
          read_core = 1'b1;
          write_core = 1'b1;
          read_value = copies[15:8];
        end
        ADDRESS_ADAPT_MODE: begin
          known = 1'b1;
          read_core = 1'b1;
          write_core = 1'b1;
          read_value = {6'b000000, copies[17:16]};
        end
        ADDRESS_BIST_RESULT: begin
          known = 1'b1;
          read_only = 1'b1;
          bist_result = 1'b1;
          read_value = {4'b0000, status_copy[6:4], status_copy[2]};
        end
        default: begin
          known = 1'b0;
        end
      endcase
    end
  end

  // decide the status while the data byte arrives
  assign core_valid_view = core_up & mirror_valid & mirror_cfg_valid;
  assign core_block = !core_valid_view | bist_mode;
  assign decode_error = copies_valid & (!known | (command_write & read_only));
  always_comb begin
    if (!copies_valid) begin
      decode_busy = 1'b1;
    end else if (decode_error) begin
      decode_busy = 1'b0;
    end else if (command_write) begin
      decode_busy = write_core & (core_block | open);
    end else begin
      decode_busy = (read_core & core_block) | (bist_result & !(core_up & mirror_valid));
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      addressed <= 1'b0;
      command_write <= 1'b0;
      answer <= 1'b0;
      answer_busy <= 1'b0;
      answer_error <= 1'b0;
      answer_commit <= 1'b0;
    end else begin
      // decode the command byte
      if (stage_index == 3'd0) begin
        addressed <= (ring_out_data[7:5] == node_id) & (ring_out_data[1] ^ ring_out_data[0]);
        command_write <= ring_out_data[1];
      end

      // hold the answer for the status byte
      answer <= (stage_index == 3'd1) & addressed;
      answer_busy <= decode_busy;
      answer_error <= decode_error;
      answer_commit <= command_write & !decode_busy & !decode_error;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (stage_index == 3'd1) begin
      address <= address_now;
    end
  end

  // register writes, applied as the status byte arrives
  assign commit = answer & answer_commit & (stage_index == 3'd2);

  // place the data byte into the copies
  always_comb begin
    copies_written = copies;
    config_write = 1'b0;
    weight_command = 1'b0;
    if (TOP) begin
      case (address)
        ADDRESS_SHIFT: begin
          copies_written[2:0] = ring_out_data[2:0];
          config_write = 1'b1;
        end
        ADDRESS_VOTES: begin
          copies_written[11:8] = ring_out_data[3:0];
          config_write = 1'b1;
        end
        ADDRESS_W_CMD: begin
          weight_command = (ring_out_data == 8'h01) | (ring_out_data == 8'h02);
        end
        default: begin
          config_write = 1'b0;
        end
      endcase
    end else begin
      case (address)
        ADDRESS_MU: begin
          copies_written[7:0] = (ring_out_data > 8'd32) ? 8'd32 : ring_out_data;
          config_write = 1'b1;
        end
        ADDRESS_DELTA: begin
          copies_written[15:8] = (ring_out_data == 8'd0) ? 8'd1 : ring_out_data;
          config_write = 1'b1;
        end
        ADDRESS_ADAPT_MODE: begin
          copies_written[17:16] = ring_out_data[1:0];
          config_write = 1'b1;
        end
        default: begin
          config_write = 1'b0;
        end
      endcase
    end
  end
  assign weight_write = ring_out_data[0];

  // start a transfer only while the core is out of reset
  assign open = req | ack_ring;
  assign launch_config = commit & config_write & core_up;
  assign reload_needed = copies_valid & mirror_valid & !mirror_cfg_valid & status_copy[0] & !reload_sent;
  assign launch_reload = reload_needed & core_up & !open & !answer & !weight_pending;
  assign complete = req & ack_ring & core_up;

  // The top node sees rst_n at once for its weight commands, through a
  // synchronizer of its own, while core_up lags it by up to 3 ring_clk edges
  if (TOP) begin : g_core_live
    zic_reset_sync u_core_live (
      .clk       (ring_clk),
      .rst_n_in  (rst_n),
      .test_mode (test_mode),
      .rst_n_out (core_live)
    );
  end else begin : g_no_core_live
    assign core_live = 1'b1;
  end

  // A W_CMD whose status byte is sampled with rst_n asserted answers BUSY
  assign weight_late = TOP & command_write & (address == ADDRESS_W_CMD) & !core_live;

  // Start a weight command one edge after its status byte, from the busy bit
  // that went out, so that the answer and the launch agree even when rst_n
  // is asserted at the status edge.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      weight_pending <= 1'b0;
      weight_pending_write <= 1'b0;
    end else begin
      weight_pending <= commit & weight_command & !ring_in_frame;
      if (commit) begin
        weight_pending_write <= weight_write;
      end
    end
  end
  assign accept_weight = weight_pending & !ring_out_data[1];
  assign launch_weight = accept_weight & core_up;

  // a commit was granted only with the channel idle
  always @(posedge ring_clk) begin
    assert (((launch_config | launch_weight) & open) !== 1'b1);
  end

  // ring registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      copies <= CONFIG_DEFAULT;
      weight_address <= 8'h00;
      weight_data <= 32'h00000000;
      weight_rdata <= 32'h00000000;
      rdata_valid <= 1'b0;
    end else begin
      if (commit & config_write) begin
        copies <= copies_written;
      end else if (mirror_capture & !copies_valid) begin
        copies <= snapshot_cfg;
      end else if (reload_check & !mirror_cfg_valid) begin
        copies <= CONFIG_DEFAULT;
      end

      if (TOP & commit & (address == ADDRESS_W_ADDR)) begin
        weight_address <= ring_out_data;
      end
      if (TOP & commit & (address == ADDRESS_W_DATA0)) begin
        weight_data[7:0] <= ring_out_data;
      end
      if (TOP & commit & (address == ADDRESS_W_DATA1)) begin
        weight_data[15:8] <= ring_out_data;
      end
      if (TOP & commit & (address == ADDRESS_W_DATA2)) begin
        weight_data[23:16] <= ring_out_data;
      end
      if (TOP & commit & (address == ADDRESS_W_DATA3)) begin
        weight_data[31:24] <= ring_out_data;
      end

      // keep the word of a weight read
      if (TOP & accept_weight) begin
        rdata_valid <= 1'b0;
      end else if (TOP & complete & (held_kind == KIND_READ)) begin
        weight_rdata <= response;
        rdata_valid <= 1'b1;
      end
    end
  end

  // request channel, ring side
  zic_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_ring)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      req <= 1'b0;
      reload_sent <= 1'b0;
    end else begin
      if (!core_up) begin
        req <= 1'b0;
      end else if (launch_config | launch_weight | launch_reload) begin
        req <= 1'b1;
      end else if (complete) begin
        req <= 1'b0;
      end

      if (!core_up) begin
        reload_sent <= 1'b0;
      end else if (launch_reload) begin
        reload_sent <= 1'b1;
      end
    end
  end

  // held request, loaded only while the core side is idle
  always_ff @(posedge ring_clk) begin
    if (launch_config) begin
      held_kind <= KIND_CONFIG;
      held_data <= {8'h00, copies_written};
    end else if (launch_weight) begin
      held_kind <= weight_pending_write ? KIND_WRITE : KIND_READ;
      held_address <= weight_address;
      held_data <= weight_data;
    end else if (launch_reload) begin
      held_kind <= KIND_CONFIG;
      held_data <= {8'h00, copies};
    end
  end

  // request channel, core side
  zic_sync u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (req),
    .q     (req_core)
  );

  // A request left over from before a core reset is never taken: the
  // minimum reset length lets the ring side see the reset and drop it.
  assign take = ring_up & req_core & !staged & !weight_wait & !ack;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      staged <= 1'b0;
      weight_wait <= 1'b0;
      ack <= 1'b0;
      w_req <= 1'b0;
      cfg <= CONFIG_DEFAULT;
      cfg_valid <= 1'b0;
    end else begin
      staged <= take;

      // act on the staged request
      w_req <= 1'b0;
      if (staged & ring_up) begin
        if (stage_kind[0]) begin
          w_req <= 1'b1;
          weight_wait <= 1'b1;
        end else begin
          cfg <= stage_data[23:0] & CONFIG_MASK;
          cfg_valid <= 1'b1;
          ack <= 1'b1;
        end
      end

      // answer a weight access once it is done
      if (weight_wait & w_done) begin
        weight_wait <= 1'b0;
        ack <= ring_up;
      end

      if (ack & (!req_core | !ring_up)) begin
        ack <= 1'b0;
      end
    end
  end

  // capture the held request
  always_ff @(posedge clk) begin
    if (take) begin
      stage_kind <= held_kind;
      stage_address <= held_address;
      stage_data <= held_data;
    end
    if (weight_wait & w_done) begin
      response <= w_rdata;
    end
  end

  // weight access port
  if (TOP) begin : g_weight_port
    assign w_write = stage_kind[1];
    assign w_addr = stage_address;
    assign w_wdata = stage_data;
  end else begin : g_no_weight_port
    assign w_write = 1'b0;
    assign w_addr = 8'h00;
    assign w_wdata = 32'h00000000;
  end

  // status mirror, core side
  zic_sync u_mirror_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (mirror_ack),
    .q     (mirror_ack_core)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mirror_req <= 1'b0;
    end else if (!ring_up) begin
      mirror_req <= 1'b0;
    end else if (!mirror_req & !mirror_ack_core) begin
      mirror_req <= 1'b1;
    end else if (mirror_req & mirror_ack_core) begin
      mirror_req <= 1'b0;
    end
  end

  // snapshot, taken as each loop starts
  always_ff @(posedge clk) begin
    if (ring_up & !mirror_req & !mirror_ack_core) begin
      snapshot_cfg <= cfg;
      snapshot_cfg_valid <= cfg_valid;
      snapshot_status <= status[STATUS_BITS-1:0];
    end
  end

  // status mirror, ring side
  zic_sync u_mirror_req_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (mirror_req),
    .q     (mirror_req_ring)
  );

  assign mirror_capture = core_up & mirror_req_ring & !mirror_ack;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mirror_ack <= 1'b0;
      mirror_valid <= 1'b0;
      mirror_cfg_valid <= 1'b0;
      copies_valid <= 1'b0;
      reload_check <= 1'b0;
    end else begin
      if (!core_up) begin
        mirror_ack <= 1'b0;
        mirror_valid <= 1'b0;
      end else if (!mirror_req_ring) begin
        mirror_ack <= 1'b0;
      end else if (mirror_capture) begin
        mirror_ack <= 1'b1;
        mirror_valid <= 1'b1;
      end

      if (mirror_capture) begin
        mirror_cfg_valid <= snapshot_cfg_valid;
      end

      // reload the copies from the first snapshot, or take the defaults
      reload_check <= mirror_capture & !copies_valid;
      if (reload_check) begin
        copies_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (mirror_capture) begin
      status_copy <= snapshot_status;
    end
  end

endmodule
