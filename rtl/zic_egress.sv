// Output merge of the zone streams

module zic_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_mode,

  // zone error streams
  input  logic [3:0]   zo_valid,
  output logic [3:0]   zo_ready,
  input  logic [127:0] zo_data,
  input  logic [19:0]  zo_band,

  // filter-bank output
  output logic         fb_out_valid,
  input  logic         fb_out_ready,
  output logic [31:0]  fb_out_data,
  output logic [6:0]   fb_out_tag
);

  logic [2:0]  turn;
  logic [2:0]  turn_next;
  logic [1:0]  granted;
  logic        take;
  logic [31:0] take_data;
  logic [4:0]  take_band;
  logic [38:0] entry [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  occupancy;
  logic [1:0]  occupancy_next;
  logic        pop;

  // Grant each zone for two cycles in turn. A zone shows a word for one cycle
  // and again two cycles later if it was not taken, so a grant always meets it.
  assign turn_next = turn + 3'd1;
  assign take = |(zo_valid & zo_ready);

  always_comb begin
    granted = 2'd0;
    for (int zone = 0; zone < 4; zone++) begin
      if (zo_ready[zone]) begin
        granted = 2'(zone);
      end
    end
  end

  assign take_data = zo_data[32 * granted +: 32];
  assign take_band = zo_band[5 * granted +: 5];

  // two-entry skid buffer
  assign pop = (occupancy != 2'd0) & (!fb_out_valid | fb_out_ready);
  assign occupancy_next = occupancy + 2'(take) - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 3'd0;
      zo_ready <= 4'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      occupancy <= 2'd0;
      fb_out_valid <= 1'b0;
    end else begin
      turn <= turn_next;
      for (int zone = 0; zone < 4; zone++) begin
        zo_ready[zone] <= !bist_mode & (turn_next[2:1] == 2'(zone)) & (occupancy_next != 2'd2);
      end
      if (take) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      occupancy <= occupancy_next;

      // load the output register
      if (pop) begin
        fb_out_valid <= !bist_mode;
      end else if (fb_out_ready) begin
        fb_out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      entry[write_pointer] <= {granted, take_band, take_data};
    end
    if (pop) begin
      fb_out_tag <= entry[read_pointer][38:32];
      fb_out_data <= entry[read_pointer][31:0];
    end
  end

endmodule
