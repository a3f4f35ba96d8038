// Registers beside one slice's pins

module wcu_slice_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         cmd_valid,
  input  logic         cmd_data,
  input  logic         cmd_flush,
  input  logic         cmd_pad,
  input  logic [4:0]   cmd_count,
  input  logic [3:0]   cmd_pos,
  input  logic [7:0]   cmd_line,
  input  logic [511:0] cmd_weights,
  input  logic [31:0]  cmd_mask,
  input  logic         sched_valid,
  input  logic [1:0]   sched_op,
  input  logic [7:0]   sched_line,
  output logic         beat_valid,
  output logic         beat_flush,
  output logic         beat_pad,
  output logic [4:0]   beat_count,
  output logic [3:0]   beat_pos,
  output logic [7:0]   beat_line,
  output logic [511:0] beat_data,
  output logic [31:0]  beat_mask,
  output logic         bank_valid,
  output logic [1:0]   bank_op,
  output logic [7:0]   bank_line,
  input  logic         rd_valid,
  input  logic [287:0] rd_data,
  input  logic         err_illegal,
  output logic         return_valid,
  output logic [287:0] return_data,
  output logic         illegal
);

  logic data_clk;
  logic return_clk;

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_flush <= cmd_flush;
    beat_pad   <= cmd_pad;
    beat_count <= cmd_count;
    beat_pos   <= cmd_pos;
    beat_line  <= cmd_line;
  end

  wcu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (cmd_data),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= cmd_weights;
    beat_mask <= cmd_mask;
  end

  // Bank command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= sched_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_op   <= sched_op;
    bank_line <= sched_line;
  end

  // Return register
  wcu_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (rd_valid),
    .test_mode (test_mode),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= rd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      illegal      <= 1'b0;
    end else begin
      return_valid <= rd_valid;
      illegal      <= err_illegal;
    end
  end

endmodule
