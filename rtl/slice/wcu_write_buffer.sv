// Write buffer

module wcu_write_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         push,
  input  logic [287:0] push_data,
  input  logic [15:0]  push_mask,
  input  logic [7:0]   push_line,
  input  logic         pop,
  input  logic         head_read,
  output logic [287:0] head_data,
  output logic [15:0]  head_mask,
  output logic [7:0]   head_line
);

  logic [287:0] entry_data [8];
  logic [15:0]  entry_mask [8];
  logic [7:0]   entry_line [8];
  logic [7:0]   entry_clk;
  logic [2:0]   write_index;
  logic [2:0]   read_index;
  logic [3:0]   occupancy;

  // Load each entry through its own gate
  for (genvar i = 0; i < 8; i++) begin : g_entry
    wcu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_index == 3'(i)),
      .test_mode (test_mode),
      .gated_clk (entry_clk[i])
    );

    logic [287:0] data;
    logic [15:0]  mask;
    logic [7:0]   line;

    always_ff @(posedge entry_clk[i]) begin
      data <= push_data;
      mask <= push_mask;
      line <= push_line;
    end

    assign entry_data[i] = data;
    assign entry_mask[i] = mask;
    assign entry_line[i] = line;
  end

  // Advance the pointers and count the lines held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index  <= 3'd0;
      occupancy   <= 4'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      occupancy <= occupancy + 4'(push) - 4'(pop);
    end
  end

  // Select the head
  assign head_data = entry_data[read_index];
  assign head_mask = entry_mask[read_index];
  assign head_line = entry_line[read_index];

`ifndef SYNTHESIS
  // Judge the checks only once reset has acted, since a random start may hold any state
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  // Check the depth and the use of the head
  always_ff @(posedge clk) begin
    if (reset_applied && rst_n) begin
      assert (occupancy <= 4'd8);
      assert (!((pop || head_read) && occupancy == 4'd0));
    end
  end
`endif

endmodule
