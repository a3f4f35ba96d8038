// Line assembler

module wcu_line_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic         in_flush,
  input  logic         in_fills,
  input  logic         in_keeps,
  input  logic [7:0]   in_line,
  input  logic [15:0]  in_low_mask,
  input  logic [15:0]  in_high_mask,
  input  logic [255:0] in_values,
  input  logic [31:0]  in_positions,
  output logic         emit,
  output logic [287:0] emit_data,
  output logic [15:0]  emit_mask,
  output logic [7:0]   emit_line
);

  logic [255:0] held_values;
  logic [31:0]  held_positions;
  logic [15:0]  held_mask;
  logic [7:0]   held_line;
  logic [255:0] next_held_values;
  logic [31:0]  next_held_positions;
  logic         held_load;
  logic         held_clk;

  // Merge the current line positions over the held line
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      emit_data[16*p +: 16]      = in_low_mask[p] ? in_values[16*p +: 16] : held_values[16*p +: 16];
      emit_data[256+2*p +: 2]    = in_low_mask[p] ? in_positions[2*p +: 2] : held_positions[2*p +: 2];
      next_held_values[16*p +: 16] = (in_fills | in_low_mask[p]) ? in_values[16*p +: 16] : held_values[16*p +: 16];
      next_held_positions[2*p +: 2] = (in_fills | in_low_mask[p]) ? in_positions[2*p +: 2] : held_positions[2*p +: 2];
    end
  end

  // Emit a filled line, or the held line on a flush
  assign emit      = in_valid & (in_flush ? (|held_mask) : in_fills);
  assign emit_mask = held_mask | in_low_mask;
  assign emit_line = in_flush ? held_line : in_line;

  // Track the fill mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_mask <= 16'd0;
    end else if (in_valid) begin
      if (in_flush) begin
        held_mask <= 16'd0;
      end else if (in_fills) begin
        held_mask <= in_high_mask;
      end else begin
        held_mask <= emit_mask;
      end
    end
  end

  // Load the held line and its address, but not on a command that keeps no entry
  assign held_load = in_valid & in_keeps;

  wcu_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (held_load),
    .test_mode (test_mode),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_values    <= next_held_values;
    held_positions <= next_held_positions;
    held_line      <= in_fills ? in_line + 8'd1 : in_line;
  end

endmodule
