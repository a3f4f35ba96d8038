// Row sequencer

module wcu_row_seq #(
  parameter int TAG_BITS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                row_start,
  input  logic [23:0]         table_rdata,
  input  logic                head_valid,
  input  logic                head_first,
  input  logic                head_last,
  input  logic                word_valid,
  input  logic                credit_ok,
  output logic                head_pop,
  output logic                cmd_valid,
  output logic                cmd_data,
  output logic                cmd_flush,
  output logic                cmd_pad,
  output logic [4:0]          cmd_count,
  output logic [3:0]          cmd_pos,
  output logic [7:0]          cmd_line,
  output logic [7:0]          cmd_next_line,
  output logic                cmd_emit,
  output logic                cmd_fills,
  output logic                cmd_rest,
  output logic                cmd_revisit,
  output logic [TAG_BITS-1:0] cmd_tag,
  output logic                over_length
);

  // One command's placement, worked out ahead of the issue decision
  typedef struct packed {
    logic [11:0] slot;
    logic [11:0] next_slot;
    logic [4:0]  count;
    logic [11:0] after;
    logic        left;
    logic        end_mid;
    logic        emit;
    logic        fills;
    logic        rest;
    logic        short_beat;
    logic        wraps;
  } step_t;

  function automatic step_t place(input logic [11:0] slot, input logic [11:0] remaining, input logic end_mid);
    step_t step;
    step.slot       = slot;
    step.next_slot  = {slot[11:4] + 8'd1, slot[3:0]};
    step.short_beat = (remaining[11:4] == 8'd0);
    step.count      = step.short_beat ? {1'b0, remaining[3:0]} : 5'd16;
    step.after      = step.short_beat ? 12'd0 : {remaining[11:4] - 8'd1, remaining[3:0]};
    step.left       = !step.short_beat && (remaining[11:4] != 8'd1 || remaining[3:0] != 4'd0);
    step.end_mid    = end_mid;
    step.emit       = !step.short_beat || ({1'b0, slot[3:0]} + {1'b0, remaining[3:0]} >= 5'd16);
    step.fills      = !step.short_beat || (remaining[3:0] != 4'd0);
    step.rest       = step.short_beat ? (4'(slot[3:0] + remaining[3:0]) != 4'd0) : (slot[3:0] != 4'd0);
    step.wraps      = 1'b0;
    return step;
  endfunction

  function automatic step_t place_row(input logic [23:0] descriptor);
    logic [11:0] base;
    logic [11:0] length;
    logic        end_mid;
    step_t       step;
    base    = descriptor[11:0];
    length  = descriptor[23:12];
    end_mid = (base[3:0] + length[3:0] != 4'd0) && (length != 12'd0);
    step    = place(base, length, end_mid);
    // A row that comes round to its own first line writes that line twice
    step.wraps = ({9'd0, base[3:0]} + {1'b0, length}) > 13'd4096;
    return step;
  endfunction

  logic                desc_arrive;
  logic [1:0]          desc_count;
  logic [1:0]          desc_head;
  logic [1:0]          desc_tail;
  step_t               desc_entry [3];
  step_t               arriving;
  step_t               first_step;
  step_t               next_step;
  step_t               step;
  logic                desc_pop;
  logic                desc_push;

  logic                tail_active;
  logic [11:0]         row_slot;
  logic [11:0]         row_remaining;
  logic                row_end_mid;
  logic [TAG_BITS-1:0] row_tag;
  logic [TAG_BITS-1:0] row_count;
  logic                row_revisit;

  logic                issue_tail;
  logic                issue_data;
  logic                start;
  logic                select_first;
  logic                more_to_come;

  // Descriptors of rows taken but not yet started
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_arrive <= 1'b0;
    end else begin
      desc_arrive <= row_start;
    end
  end

  assign arriving   = place_row(table_rdata);
  assign first_step = (desc_count != 2'd0) ? desc_entry[desc_head] : arriving;

  assign desc_pop  = start && (desc_count != 2'd0);
  assign desc_push = desc_arrive && !(start && (desc_count == 2'd0));

  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_entry[desc_tail] <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_count <= 2'd0;
      desc_head  <= 2'd0;
      desc_tail  <= 2'd0;
    end else begin
      desc_count <= desc_count + {1'b0, desc_push} - {1'b0, desc_pop};
      if (desc_push) begin
        desc_tail <= (desc_tail == 2'd2) ? 2'd0 : desc_tail + 2'd1;
      end
      if (desc_pop) begin
        desc_head <= (desc_head == 2'd2) ? 2'd0 : desc_head + 2'd1;
      end
    end
  end

  // Pick the command: the row's pad and flush commands first, then the next beat
  assign issue_tail = tail_active && credit_ok;
  assign issue_data = !tail_active && head_valid && word_valid && credit_ok;
  assign start      = issue_data && head_first;
  assign head_pop   = issue_data;

  // Select the command's fields ahead of the issue decision, so that the late
  // credit only gates the valid and the state updates
  assign select_first = !tail_active && head_first;
  assign next_step    = place(row_slot, row_remaining, row_end_mid);
  assign step         = select_first ? first_step : next_step;

  assign cmd_valid = issue_tail || issue_data;
  assign cmd_data  = issue_data;
  assign cmd_flush = tail_active && (row_remaining == 12'd0);
  assign cmd_pad   = tail_active && (row_remaining != 12'd0);
  assign cmd_count = step.count;
  assign cmd_pos   = step.slot[3:0];
  assign cmd_line  = step.slot[11:4];
  assign cmd_emit  = step.emit;
  assign cmd_fills = step.fills;
  assign cmd_rest  = step.rest;
  assign cmd_next_line = step.next_slot[11:4];
  assign cmd_tag   = select_first ? row_count : row_tag;

  // The row's first emission is not its last write of that line when the
  // row comes round to it again
  assign more_to_come = step.left || step.end_mid;
  assign cmd_revisit  = step.wraps || (!select_first && row_revisit);

  // Entries dropped past the row's length
  assign over_length = issue_data && step.short_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_active <= 1'b0;
      row_count   <= '0;
    end else begin
      if (issue_data && head_last) begin
        tail_active <= more_to_come;
      end else if (issue_tail) begin
        tail_active <= !cmd_flush && more_to_come;
      end
      if (start) begin
        row_count <= row_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && !cmd_flush) begin
      row_slot      <= step.next_slot;
      row_remaining <= step.after;
    end
    if (start) begin
      row_end_mid <= first_step.end_mid;
      row_tag     <= row_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_revisit <= 1'b0;
    end else if (cmd_valid) begin
      row_revisit <= cmd_revisit && !cmd_emit;
    end
  end

endmodule
