// Entry scatter into line positions

module wcu_scatter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic         in_flush,
  input  logic         in_fills,
  input  logic         in_keeps,
  input  logic [3:0]   in_pos,
  input  logic [7:0]   in_line,
  input  logic [15:0]  in_low_mask,
  input  logic [15:0]  in_high_mask,
  input  logic [255:0] in_values,
  input  logic [31:0]  in_positions,
  output logic         valid,
  output logic         flush,
  output logic         fills,
  output logic         keeps,
  output logic [7:0]   line,
  output logic [15:0]  low_mask,
  output logic [15:0]  high_mask,
  output logic [255:0] values,
  output logic [31:0]  positions
);

  logic [17:0] level [5][16];
  logic [255:0] next_values;
  logic [31:0]  next_positions;
  logic         entry_load;
  logic         entry_clk;

  // Rotate entry j to position pos + j, one shift bit per level
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      level[0][p] = {in_positions[2*p +: 2], in_values[16*p +: 16]};
    end
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 16; p++) begin
        level[k+1][p] = in_pos[k] ? level[k][(p - (1 << k)) & 15] : level[k][p];
      end
    end
    for (int p = 0; p < 16; p++) begin
      next_values[16*p +: 16]  = level[4][p][15:0];
      next_positions[2*p +: 2] = level[4][p][17:16];
    end
  end

  // Register valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
  end

  // Register the command fields
  always_ff @(posedge clk) begin
    flush     <= in_flush;
    fills     <= in_fills;
    keeps     <= in_keeps;
    line      <= in_line;
    low_mask  <= in_low_mask;
    high_mask <= in_high_mask;
  end

  // Register the rotated entries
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
