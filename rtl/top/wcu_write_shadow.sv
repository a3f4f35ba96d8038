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
  input  logic [7:0]          cmd_next_line,
  input  logic                cmd_emit,
  input  logic                cmd_fills,
  input  logic                cmd_rest,
  input  logic                cmd_revisit,
  input  logic [TAG_BITS-1:0] cmd_tag,
  output logic                credit_ok,
  output logic                head_valid,
  output logic                head_full,
  output logic                head_revisit,
  output logic [7:0]          head_line,
  output logic [TAG_BITS-1:0] head_tag,
  input  logic                head_pop,
  input  logic                write_sure
);

  localparam int ENTRY_BITS = TAG_BITS + 10;

  logic                  held_any;
  logic                  held_zero;
  logic [7:0]            held_line;
  logic [3:0]            held_end;
  logic [7:0]            emit_line;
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
  logic                  credit_room;

  // Follow the assembler. Within a row every command continues at the end of
  // the held positions, and a flush empties it between rows, so the held
  // positions are one run and a line is full when its run starts at position 0.
  assign emit      = cmd_valid && (cmd_flush ? held_any : cmd_emit);
  assign emit_full = !cmd_flush && (held_any ? held_zero : (cmd_pos == 4'd0));

  // The flush closes the held line, which the command does not name
  assign emit_line = cmd_flush ? held_line : cmd_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_any <= 1'b0;
    end else if (cmd_valid) begin
      if (cmd_flush) begin
        held_any <= 1'b0;
      end else if (cmd_emit) begin
        held_any <= cmd_rest;
      end else if (cmd_fills) begin
        held_any <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && !cmd_flush) begin
      if (cmd_emit) begin
        held_zero <= 1'b1;
        held_line <= cmd_next_line;
      end else if (cmd_fills) begin
        if (!held_any) begin
          held_zero <= (cmd_pos == 4'd0);
        end
        held_line <= cmd_line;
      end
    end
  end

  // Check that every command continues the held run
  always_ff @(posedge clk) begin
    if (cmd_valid && !cmd_flush && (cmd_count != 5'd0)) begin
      held_end <= 4'(cmd_pos + cmd_count[3:0]);
    end
  end

`ifndef SYNTHESIS
  // Judge the checks only once reset has acted, since a random start may hold any state
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  // Check that a command starts where the held line ends
  always_ff @(posedge clk) begin
    if (reset_applied && rst_n && cmd_valid && !cmd_flush && (cmd_count != 5'd0) && held_any) begin
      assert (cmd_pos == held_end);
    end
  end
`endif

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

  // Count the buffer with the late pop resolved last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 4'd0;
      buffer_head  <= 3'd0;
      buffer_tail  <= 3'd0;
    end else begin
      if (head_pop) begin
        buffer_count <= push ? buffer_count : buffer_count - 4'd1;
        buffer_head  <= buffer_head + 3'd1;
      end else begin
        buffer_count <= push ? buffer_count + 4'd1 : buffer_count;
      end
      if (push) begin
        buffer_tail <= buffer_tail + 3'd1;
      end
    end
  end

  assign head_valid = (buffer_count != 4'd0);
  assign {head_full, head_revisit, head_line, head_tag} = buffer_entry[buffer_head];

`ifndef SYNTHESIS
  // Check that no slice is owed more lines than its write buffer holds
  always_ff @(posedge clk) begin
    if (reset_applied && rst_n) begin
      assert (owed <= 4'd8);
    end
  end
`endif

  // Count the lines owed from the emitting command to its write, and register
  // the room for one more line, with the late pop resolved last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed        <= 4'd0;
      credit_room <= 1'b0;
    end else if (head_pop) begin
      owed        <= emit ? owed : owed - 4'd1;
      credit_room <= emit ? (owed <= 4'd7) : (owed <= 4'd8);
    end else begin
      owed        <= emit ? owed + 4'd1 : owed;
      credit_room <= emit ? (owed <= 4'd6) : (owed <= 4'd7);
    end
  end

  // A write registered at the edge of the command frees the line that the
  // command may emit, so eight lines owed still pass with it
  assign credit_ok = credit_room || write_sure;

endmodule
