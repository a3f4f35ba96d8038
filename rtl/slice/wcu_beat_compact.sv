// Beat compaction stage

module wcu_beat_compact (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic         in_flush,
  input  logic         in_pad,
  input  logic [4:0]   in_count,
  input  logic [3:0]   in_pos,
  input  logic [7:0]   in_line,
  input  logic [511:0] in_data,
  input  logic [31:0]  in_mask,
  output logic         valid,
  output logic         flush,
  output logic         fills,
  output logic         keeps,
  output logic [3:0]   pos,
  output logic [7:0]   line,
  output logic [15:0]  low_mask,
  output logic [15:0]  high_mask,
  output logic [255:0] values,
  output logic [31:0]  positions,
  output logic         err_illegal
);

  logic [255:0] next_values;
  logic [31:0]  next_positions;
  logic [7:0]   group_illegal;
  logic [4:0]   entry_end;
  logic [15:0]  next_low_mask;
  logic [15:0]  next_high_mask;
  logic         entry_load;
  logic         entry_clk;

  // Select two entries per group
  for (genvar g = 0; g < 8; g++) begin : g_group
    wcu_group_select u_select (
      .weights       (in_data[64*g +: 64]),
      .mask          (in_mask[4*g +: 4]),
      .pad           (in_pad),
      .low_value     (next_values[32*g +: 16]),
      .low_position  (next_positions[4*g +: 2]),
      .high_value    (next_values[32*g+16 +: 16]),
      .high_position (next_positions[4*g+2 +: 2]),
      .illegal       (group_illegal[g])
    );
  end

  // Mark kept entries in the current and next line
  assign entry_end = {1'b0, in_pos} + in_count;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      next_low_mask[p]  = ~in_flush & (5'(p) >= {1'b0, in_pos}) & (5'(p) < entry_end);
      next_high_mask[p] = ~in_flush & (5'(p + 16) < entry_end);
    end
  end

  // Register valid and the illegal-group flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid       <= 1'b0;
      err_illegal <= 1'b0;
    end else begin
      valid       <= in_valid;
      err_illegal <= in_valid & ~in_flush & ~in_pad & (|group_illegal);
    end
  end

  // Register the command fields
  always_ff @(posedge clk) begin
    flush     <= in_flush;
    fills     <= ~in_flush & entry_end[4];
    keeps     <= ~in_flush & (in_count != 5'd0);
    pos       <= in_pos;
    line      <= in_line;
    low_mask  <= next_low_mask;
    high_mask <= next_high_mask;
  end

  // Register the entries
  assign entry_load = in_valid & ~in_flush;

  wcu_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (entry_load),
    .test_mode (test_mode),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    values    <= next_values;
    positions <= next_positions;
  end

endmodule
