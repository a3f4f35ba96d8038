// Descriptor table

module wcu_desc_table (
  input  logic        clk,
  input  logic        row_read,
  input  logic [5:0]  row_index,
  input  logic        ring_req,
  input  logic        ring_write,
  input  logic [5:0]  ring_index,
  input  logic [27:0] ring_wdata,
  output logic        ring_grant,
  output logic [27:0] rdata
);

  // A row's first beat reads ahead of the ring
  assign ring_grant = ring_req && !row_read;

  wcu_sram_64x28 u_sram (
    .clk   (clk),
    .ce    (row_read || ring_req),
    .we    (ring_grant && ring_write),
    .addr  (row_read ? row_index : ring_index),
    .wdata (ring_wdata),
    .rdata (rdata)
  );

endmodule
