// Error status

module wcu_error_status (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] slice_illegal,
  input  logic       over_length,
  input  logic       clear,
  input  logic [4:0] clear_bits,
  output logic [4:0] status
);

  logic [4:0] set_bits;
  logic [4:0] kept_bits;

  assign set_bits  = {over_length, slice_illegal};
  assign kept_bits = clear ? (status & ~clear_bits) : status;

  // A bit set in the cycle of its clear stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 5'd0;
    end else begin
      status <= kept_bits | set_bits;
    end
  end

endmodule
