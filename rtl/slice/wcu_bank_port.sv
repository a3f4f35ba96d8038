// Bank port

module wcu_bank_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         bank_valid,
  input  logic [1:0]   bank_op,
  input  logic [7:0]   bank_line,
  input  logic [287:0] head_data,
  input  logic [15:0]  head_mask,
  input  logic [7:0]   head_line,
  output logic         pop,
  output logic         head_read,
  output logic         rd_valid,
  output logic [287:0] rd_data
);

  localparam logic [1:0] OP_FETCH = 2'd0;
  localparam logic [1:0] OP_MERGE = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  logic         command_valid;
  logic [1:0]   command_op;
  logic [7:0]   command_line;
  logic         fetch;
  logic         enable;
  logic [7:0]   address;
  logic [287:0] write_data;
  logic [287:0] bank_data;
  logic         fetch_read;
  logic         merge_read;
  logic [287:0] merge_data;
  logic         read_clk;
  logic         merge_clk;

  // Register the bank command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_op   <= bank_op;
    command_line <= bank_line;
  end

  // Decode the command
  assign fetch     = command_valid && command_op == OP_FETCH;
  assign head_read = command_valid && command_op == OP_MERGE;
  assign pop       = command_valid && command_op == OP_WRITE;
  assign enable    = fetch | head_read | pop;
  assign address   = fetch ? command_line : head_line;

  // Keep the bank content outside the head mask
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      write_data[16*p +: 16]   = head_mask[p] ? head_data[16*p +: 16] : merge_data[16*p +: 16];
      write_data[256+2*p +: 2] = head_mask[p] ? head_data[256+2*p +: 2] : merge_data[256+2*p +: 2];
    end
  end

  // Store four positions in each value bank
  for (genvar b = 0; b < 4; b++) begin : g_value_bank
    wcu_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (enable),
      .we    (pop),
      .addr  (address),
      .wdata (write_data[64*b +: 64]),
      .rdata (bank_data[64*b +: 64])
    );
  end

  // Store the group positions in the metadata bank
  wcu_sram_256x32 u_meta_bank (
    .clk   (clk),
    .ce    (enable),
    .we    (pop),
    .addr  (address),
    .wdata (write_data[287:256]),
    .rdata (bank_data[287:256])
  );

  // Track reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_read <= 1'b0;
      merge_read <= 1'b0;
      rd_valid   <= 1'b0;
    end else begin
      fetch_read <= fetch;
      merge_read <= head_read;
      rd_valid   <= fetch_read;
    end
  end

  // Capture fetch data
  wcu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (fetch_read),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= bank_data;
  end

  // Capture merge data in its own register, because fetches may come between the merge read and the write
  wcu_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (merge_read),
    .test_mode (test_mode),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= bank_data;
  end

endmodule
