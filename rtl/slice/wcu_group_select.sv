// Group select with zero fill

module wcu_group_select (
  input  logic [63:0] weights,
  input  logic [3:0]  mask,
  input  logic        pad,
  output logic [15:0] low_value,
  output logic [1:0]  low_position,
  output logic [15:0] high_value,
  output logic [1:0]  high_position,
  output logic        illegal
);

  logic [6:0] select;
  logic       low_take;
  logic       high_take;
  logic [1:0] low_index;
  logic [1:0] high_index;

  // Look up both entries from the mask
  // Each word holds illegal, low taken, low position, high taken and high position
  always_comb begin
    case (mask)
      4'b0000: select = 7'b0_0_00_0_01;
      4'b0001: select = 7'b0_1_00_0_01;
      4'b0010: select = 7'b0_0_00_1_01;
      4'b0011: select = 7'b0_1_00_1_01;
      4'b0100: select = 7'b0_0_00_1_10;
      4'b0101: select = 7'b0_1_00_1_10;
      4'b0110: select = 7'b0_1_01_1_10;
      4'b0111: select = 7'b1_1_00_1_01;
      4'b1000: select = 7'b0_0_00_1_11;
      4'b1001: select = 7'b0_1_00_1_11;
      4'b1010: select = 7'b0_1_01_1_11;
      4'b1011: select = 7'b1_1_00_1_01;
      4'b1100: select = 7'b0_1_10_1_11;
      4'b1101: select = 7'b1_1_00_1_10;
      4'b1110: select = 7'b1_1_01_1_10;
      default: select = 7'b1_1_00_1_01;
    endcase
  end

  assign illegal   = select[6];
  assign low_take  = select[5] & ~pad;
  assign low_index = select[4:3];
  assign high_take  = select[2] & ~pad;
  assign high_index = select[1:0];

  // Pick the values, zero for filled and pad entries
  assign low_value  = low_take ? weights[16*low_index +: 16] : 16'd0;
  assign high_value = high_take ? weights[16*high_index +: 16] : 16'd0;

  // Zero the positions of pad entries
  assign low_position  = pad ? 2'd0 : low_index;
  assign high_position = pad ? 2'd0 : high_index;

endmodule
