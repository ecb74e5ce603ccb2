// March C- controller

module zic_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_mode,
  input  logic       start,
  output logic       done,
  output logic       op_valid,
  output logic       op_write,
  output logic [8:0] addr,
  output logic       bg,
  output logic       value,
  output logic       clear
);

  // Elements in order: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  logic       running;
  logic       draining;
  logic [2:0] drain_count;
  logic [2:0] element;
  logic       second;
  logic       launch;

  logic       paired;
  logic       downward;
  logic       address_end;
  logic       element_end;
  logic       run_end;
  logic [2:0] element_next;
  logic       second_next;
  logic [8:0] addr_next;
  logic       bg_next;
  logic       inverted_next;

  // decode the current element
  assign paired = (element != 3'd0) & (element != LAST_ELEMENT);
  assign downward = (element == 3'd3) | (element == 3'd4);
  assign address_end = downward ? (addr == 9'd0) : (addr == 9'd511);
  assign element_end = address_end & (second | !paired);
  assign run_end = element_end & (element == LAST_ELEMENT) & bg;

  // Clear stays high from reset until the run starts, so every collar's
  // fail flag is known before start as well as cleared at start.
  assign launch = bist_mode & start & clear;

  // step to the next operation
  always_comb begin
    element_next = element;
    second_next = 1'b0;
    addr_next = addr;
    bg_next = bg;
    if (launch) begin
      element_next = 3'd0;
      addr_next = 9'd0;
      bg_next = 1'b0;
    end else if (paired & !second) begin
      second_next = 1'b1;
    end else if (!address_end) begin
      addr_next = downward ? addr - 9'd1 : addr + 9'd1;
    end else if (element == LAST_ELEMENT) begin
      element_next = 3'd0;
      addr_next = 9'd0;
      bg_next = 1'b1;
    end else begin
      element_next = element + 3'd1;
      addr_next = ((element == 3'd2) | (element == 3'd3)) ? 9'd511 : 9'd0;
    end
  end

  // decode the next element
  assign inverted_next = (element_next == 3'd2) | (element_next == 3'd4);

  // sequence the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      drain_count <= 3'd0;
      done <= 1'b0;
      clear <= 1'b1;
      element <= 3'd0;
      second <= 1'b0;
      addr <= 9'd0;
      bg <= 1'b0;
      op_valid <= 1'b0;
      op_write <= 1'b0;
      value <= 1'b0;
    end else begin
      if (launch) begin
        running <= 1'b1;
        clear <= 1'b0;
      end else if (running & run_end) begin
        running <= 1'b0;
        draining <= 1'b1;
      end

      // let the last compares land before done
      if (draining) begin
        drain_count <= drain_count + 3'd1;
        if (drain_count == DRAIN_CYCLES - 3'd1) begin
          draining <= 1'b0;
          done <= 1'b1;
        end
      end

      if (launch | running) begin
        element <= element_next;
        second <= second_next;
        addr <= addr_next;
        bg <= bg_next;
      end

      // register the operation
      op_valid <= launch | (running & !run_end);
      op_write <= second_next | (element_next == 3'd0);
      value <= second_next ? !inverted_next : inverted_next;
    end
  end

endmodule
