// Beat input register

module wcu_beat_register (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         beat_valid,
  input  logic         beat_flush,
  input  logic         beat_pad,
  input  logic [4:0]   beat_count,
  input  logic [3:0]   beat_pos,
  input  logic [7:0]   beat_line,
  input  logic [511:0] beat_data,
  input  logic [31:0]  beat_mask,
  output logic         valid,
  output logic         flush,
  output logic         pad,
  output logic [4:0]   count,
  output logic [3:0]   pos,
  output logic [7:0]   line,
  output logic [511:0] data,
  output logic [31:0]  mask
);

  logic data_clk;

  // Register the command valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= beat_valid;
    end
  end

  // Register the command fields
  always_ff @(posedge clk) begin
    flush <= beat_flush;
    pad   <= beat_pad;
    count <= beat_count;
    pos   <= beat_pos;
    line  <= beat_line;
  end

  // Register weights and mask
  wcu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= beat_data;
    mask <= beat_mask;
  end

endmodule
