// Shadow of the slices' line assemblers and write buffers

module wcu_write_shadow #(
  parameter int TAG_BITS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cmd_valid,
  input  logic                cmd_flush,
  input  logic [4:0]          cmd_count,
  input  logic [3:0]          cmd_pos,
  input  logic [7:0]          cmd_line,
  input  logic                cmd_emit,
  input  logic                cmd_revisit,
  input  logic [TAG_BITS-1:0] cmd_tag,
  output logic                credit_ok,
  output logic                head_valid,
  output logic                head_full,
  output logic                head_revisit,
  output logic [7:0]          head_line,
  output logic [TAG_BITS-1:0] head_tag,
  input  logic                head_pop
);

  localparam int ENTRY_BITS = TAG_BITS + 10;

  logic [15:0]           fill;
  logic [7:0]            held_line;
  logic [7:0]            emit_line;
  logic [4:0]            end_pos;
  logic [15:0]           from_pos;
  logic [15:0]           below_end;
  logic [15:0]           carry_over;
  logic                  emit;
  logic                  emit_full;

  logic [3:0]            delay_valid;
  logic [ENTRY_BITS-1:0] delay_entry [4];

  logic [3:0]            buffer_count;
  logic [2:0]            buffer_head;
  logic [2:0]            buffer_tail;
  logic [ENTRY_BITS-1:0] buffer_entry [8];
  logic                  push;

  logic [3:0]            owed;
  logic [3:0]            owed_next;
  logic                  credit_next;

  // Follow the assembler's fill mask
  assign end_pos    = {1'b0, cmd_pos} + cmd_count;
  assign from_pos   = 16'hffff << cmd_pos;
  assign below_end  = end_pos[4] ? 16'hffff : ((16'h0001 << end_pos[3:0]) - 16'h0001);
  assign carry_over = (16'h0001 << end_pos[3:0]) - 16'h0001;
  assign emit       = cmd_valid && (cmd_flush ? (fill != 16'd0) : cmd_emit);
  assign emit_full  = !cmd_flush && ((fill | from_pos) == 16'hffff);

  // The flush closes the held line, which the command does not name
  assign emit_line = cmd_flush ? held_line : cmd_line;

  always_ff @(posedge clk) begin
    if (cmd_valid && !cmd_flush && (cmd_count != 5'd0)) begin
      held_line <= end_pos[4] ? cmd_line + 8'd1 : cmd_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 16'd0;
    end else if (cmd_valid) begin
      if (cmd_flush) begin
        fill <= 16'd0;
      end else if (end_pos[4]) begin
        fill <= carry_over;
      end else begin
        fill <= fill | (from_pos & below_end);
      end
    end
  end

  // Hold each emitted line until the slice has it in its write buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= 4'd0;
    end else begin
      delay_valid <= {delay_valid[2:0], emit};
    end
  end

  always_ff @(posedge clk) begin
    delay_entry[0] <= {emit_full, cmd_revisit, emit_line, cmd_tag};
    for (int i = 1; i < 4; i++) begin
      delay_entry[i] <= delay_entry[i-1];
    end
  end

  // Write buffer entries in order
  assign push = delay_valid[3];

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_entry[buffer_tail] <= delay_entry[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 4'd0;
      buffer_head  <= 3'd0;
      buffer_tail  <= 3'd0;
    end else begin
      buffer_count <= buffer_count + {3'd0, push} - {3'd0, head_pop};
      if (push) begin
        buffer_tail <= buffer_tail + 3'd1;
      end
      if (head_pop) begin
        buffer_head <= buffer_head + 3'd1;
      end
    end
  end

  assign head_valid = (buffer_count != 4'd0);
  assign {head_full, head_revisit, head_line, head_tag} = buffer_entry[buffer_head];

  // Lines owed from the emitting command to its write
  assign owed_next = owed + {3'd0, emit} - {3'd0, head_pop};

  // Check that no slice is owed more lines than its write buffer holds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (owed <= 4'd8);
    end
  end

  // Decide the credit from the late emit and pop at the last gate
  always_comb begin
    case ({emit, head_pop})
      2'b10:   credit_next = (owed <= 4'd6);
      2'b01:   credit_next = (owed <= 4'd8);
      default: credit_next = (owed <= 4'd7);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed      <= 4'd0;
      credit_ok <= 1'b0;
    end else begin
      owed      <= owed_next;
      credit_ok <= credit_next;
    end
  end

endmodule
