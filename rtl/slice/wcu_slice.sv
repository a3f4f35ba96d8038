// Compaction slice

module wcu_slice #(
  parameter int XBAR_SLOTS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out,
  input  logic         beat_valid,
  input  logic         beat_flush,
  input  logic         beat_pad,
  input  logic [4:0]   beat_count,
  input  logic [3:0]   beat_pos,
  input  logic [7:0]   beat_line,
  input  logic [511:0] beat_data,
  input  logic [31:0]  beat_mask,
  input  logic         bank_valid,
  input  logic [1:0]   bank_op,
  input  logic [7:0]   bank_line,
  output logic         rd_valid,
  output logic [287:0] rd_data,
  output logic         err_illegal
);

  // Reject other slot counts, because every beat gives exactly 16 entries and no second crossbar cycle is built
  if (XBAR_SLOTS != 16) begin : g_slot_check
    $fatal(1, "wcu_slice: XBAR_SLOTS is %0d, but it must be 16 because every beat gives exactly 16 entries", XBAR_SLOTS);
  end

  logic         s0_valid;
  logic         s0_flush;
  logic         s0_pad;
  logic [4:0]   s0_count;
  logic [3:0]   s0_pos;
  logic [7:0]   s0_line;
  logic [511:0] s0_data;
  logic [31:0]  s0_mask;

  logic         s1_valid;
  logic         s1_flush;
  logic         s1_fills;
  logic         s1_keeps;
  logic [3:0]   s1_pos;
  logic [7:0]   s1_line;
  logic [15:0]  s1_low_mask;
  logic [15:0]  s1_high_mask;
  logic [255:0] s1_values;
  logic [31:0]  s1_positions;

  logic         s2_valid;
  logic         s2_flush;
  logic         s2_fills;
  logic         s2_keeps;
  logic [7:0]   s2_line;
  logic [15:0]  s2_low_mask;
  logic [15:0]  s2_high_mask;
  logic [255:0] s2_values;
  logic [31:0]  s2_positions;

  logic         emit;
  logic [287:0] emit_data;
  logic [15:0]  emit_mask;
  logic [7:0]   emit_line;

  logic         pop;
  logic         head_read;
  logic [287:0] head_data;
  logic [15:0]  head_mask;
  logic [7:0]   head_line;

  // Tie off the scan output until the flow stitches the chain
  assign scan_out = 1'b0;

  // S0 input register
  wcu_beat_register u_beat_register (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .beat_valid (beat_valid),
    .beat_flush (beat_flush),
    .beat_pad   (beat_pad),
    .beat_count (beat_count),
    .beat_pos   (beat_pos),
    .beat_line  (beat_line),
    .beat_data  (beat_data),
    .beat_mask  (beat_mask),
    .valid      (s0_valid),
    .flush      (s0_flush),
    .pad        (s0_pad),
    .count      (s0_count),
    .pos        (s0_pos),
    .line       (s0_line),
    .data       (s0_data),
    .mask       (s0_mask)
  );

  // S1 legality, positions and group select
  wcu_beat_compact u_beat_compact (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .in_valid    (s0_valid),
    .in_flush    (s0_flush),
    .in_pad      (s0_pad),
    .in_count    (s0_count),
    .in_pos      (s0_pos),
    .in_line     (s0_line),
    .in_data     (s0_data),
    .in_mask     (s0_mask),
    .valid       (s1_valid),
    .flush       (s1_flush),
    .fills       (s1_fills),
    .keeps       (s1_keeps),
    .pos         (s1_pos),
    .line        (s1_line),
    .low_mask    (s1_low_mask),
    .high_mask   (s1_high_mask),
    .values      (s1_values),
    .positions   (s1_positions),
    .err_illegal (err_illegal)
  );

  // S2 scatter
  wcu_scatter u_scatter (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .in_valid     (s1_valid),
    .in_flush     (s1_flush),
    .in_fills     (s1_fills),
    .in_keeps     (s1_keeps),
    .in_pos       (s1_pos),
    .in_line      (s1_line),
    .in_low_mask  (s1_low_mask),
    .in_high_mask (s1_high_mask),
    .in_values    (s1_values),
    .in_positions (s1_positions),
    .valid        (s2_valid),
    .flush        (s2_flush),
    .fills        (s2_fills),
    .keeps        (s2_keeps),
    .line         (s2_line),
    .low_mask     (s2_low_mask),
    .high_mask    (s2_high_mask),
    .values       (s2_values),
    .positions    (s2_positions)
  );

  // S3 line assembler
  wcu_line_assembler u_line_assembler (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .in_valid     (s2_valid),
    .in_flush     (s2_flush),
    .in_fills     (s2_fills),
    .in_keeps     (s2_keeps),
    .in_line      (s2_line),
    .in_low_mask  (s2_low_mask),
    .in_high_mask (s2_high_mask),
    .in_values    (s2_values),
    .in_positions (s2_positions),
    .emit         (emit),
    .emit_data    (emit_data),
    .emit_mask    (emit_mask),
    .emit_line    (emit_line)
  );

  // S4 write buffer
  wcu_write_buffer u_write_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (emit),
    .push_data (emit_data),
    .push_mask (emit_mask),
    .push_line (emit_line),
    .pop       (pop),
    .head_read (head_read),
    .head_data (head_data),
    .head_mask (head_mask),
    .head_line (head_line)
  );

  // S4 banks
  wcu_bank_port u_bank_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .bank_valid (bank_valid),
    .bank_op    (bank_op),
    .bank_line  (bank_line),
    .head_data  (head_data),
    .head_mask  (head_mask),
    .head_line  (head_line),
    .pop        (pop),
    .head_read  (head_read),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data)
  );

endmodule
