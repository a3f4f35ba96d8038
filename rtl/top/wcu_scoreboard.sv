// Rewrite scoreboard

module wcu_scoreboard #(
  parameter int TAG_BITS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                row_start,
  input  logic [23:0]         table_rdata,
  input  logic                clear_valid,
  input  logic [7:0]          clear_line,
  input  logic [TAG_BITS-1:0] clear_tag,
  input  logic [7:0]          check_line,
  input  logic [7:0]          newer_line,
  input  logic [7:0]          request_line,
  output logic                line_busy,
  output logic                check_busy_next,
  output logic                newer_busy_next,
  output logic                taken_busy,
  output logic                start_pending
);

  logic                desc_arrive;
  logic                desc_held;
  logic [23:0]         descriptor;
  logic [11:0]         base;
  logic [11:0]         length;
  logic [7:0]          last_line;
  logic                covers_all;

  logic                range_valid;
  logic                range_all;
  logic [7:0]          range_first;
  logic [7:0]          range_last;
  logic                range_wraps;
  logic [TAG_BITS-1:0] range_tag;
  logic [TAG_BITS-1:0] next_tag;

  logic [255:0]        busy;
  logic [255:0]        busy_next;
  logic [255:0]        line_free;
  logic [15:0]         port_high;
  logic                high_after;
  logic                high_first;
  logic                high_before;
  logic                high_last;
  logic                high_clear;
  logic                clear_busy_next;
  logic [15:0]         group_next;
  logic [15:0]         taken_group;
  logic [15:0]         taken_low;
  logic [TAG_BITS-1:0] tag [256];

  // Register the descriptor as it leaves the SRAM, then work out the row's line range
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_arrive <= 1'b0;
      desc_held   <= 1'b0;
    end else begin
      desc_arrive <= row_start;
      desc_held   <= desc_arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_arrive) begin
      descriptor <= table_rdata;
    end
  end

  assign base       = descriptor[11:0];
  assign length     = descriptor[23:12];
  assign last_line  = 8'((base + length - 12'd1) >> 4);
  assign covers_all = ({9'd0, base[3:0]} + {1'b0, length}) > 13'd4080;

  // Register the range, so the 256 comparisons start from flops. Rows of
  // length 0 still take a tag and mark nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
      next_tag    <= '0;
    end else begin
      range_valid <= desc_held && (length != 12'd0);
      if (desc_held) begin
        next_tag <= next_tag + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    range_all   <= covers_all;
    range_first <= base[11:4];
    range_last  <= last_line;
    range_wraps <= (last_line < base[11:4]);
    range_tag   <= next_tag;
  end

  // Mark the range with the row's tag. A line clears only at the write of
  // the row that marked it last, and a mark at the same edge wins.
  for (genvar l = 0; l < 256; l++) begin : g_line
    logic in_range;
    logic clear_here;

    // Line 0 and line 255 compare against a bound they always meet
    /* verilator lint_off CMPCONST */
    /* verilator lint_off UNSIGNED */
    assign in_range = range_all
                   || (range_wraps ? ((8'(l) >= range_first) || (8'(l) <= range_last))
                                   : ((8'(l) >= range_first) && (8'(l) <= range_last)));
    /* verilator lint_on UNSIGNED */
    /* verilator lint_on CMPCONST */
    assign clear_here = clear_valid && (clear_line == 8'(l)) && (tag[l] == clear_tag);
    assign busy_next[l] = (range_valid && in_range) || (busy[l] && !clear_here);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[l] <= 1'b0;
      end else begin
        busy[l] <= busy_next[l];
      end
    end

    always_ff @(posedge clk) begin
      if (range_valid && in_range) begin
        tag[l] <= range_tag;
      end
    end
  end

  // Hazard check: one busy bit, and every row start not yet marked
  assign line_busy     = busy[check_line];
  assign start_pending = row_start || desc_arrive || desc_held || range_valid;

  // Look up the busy bits of the next edge for the lines that the fetch path
  // may check in the next cycle, so that it can register whether its oldest
  // request waits there
  assign check_busy_next = busy_next[check_line];
  assign newer_busy_next = busy_next[newer_line];

  // Keep an inverted copy of the busy bits beside the fetch path. The copy
  // is placed away from the marking logic, and its inversion keeps synthesis
  // from merging it with the busy flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_free <= '1;
    end else begin
      line_free <= ~busy_next;
    end
  end

  // Work out before the edge the next busy bits of the sixteen lines that
  // share the port's upper nibble: the copy's bits, the marking row's range
  // compared by nibble, and the clear, whose tag decides its own line
  assign port_high   = 16'(1) << request_line[7:4];
  assign high_after  = request_line[7:4] > range_first[7:4];
  assign high_first  = request_line[7:4] == range_first[7:4];
  assign high_before = request_line[7:4] < range_last[7:4];
  assign high_last   = request_line[7:4] == range_last[7:4];
  assign high_clear  = clear_valid && (request_line[7:4] == clear_line[7:4]);
  assign clear_busy_next = busy_next[clear_line];

  for (genvar j = 0; j < 16; j++) begin : g_port_line
    logic [15:0] column_busy;
    logic        from_first;
    logic        to_last;
    logic        in_range;

    for (genvar g = 0; g < 16; g++) begin : g_column
      assign column_busy[g] = !line_free[16*g + j];
    end

    // Line 0 and line 15 of the nibble compare against a bound they always meet
    /* verilator lint_off CMPCONST */
    /* verilator lint_off UNSIGNED */
    assign from_first = high_after || (high_first && (4'(j) >= range_first[3:0]));
    assign to_last    = high_before || (high_last && (4'(j) <= range_last[3:0]));
    /* verilator lint_on UNSIGNED */
    /* verilator lint_on CMPCONST */
    assign in_range   = range_all || (range_wraps ? (from_first || to_last) : (from_first && to_last));
    assign group_next[j] = (high_clear && (clear_line[3:0] == 4'(j))) ? clear_busy_next
                         : ((range_valid && in_range) || |(port_high & column_busy));
  end

  // Register them with the port's lower nibble decoded, so that the busy bit
  // of a request taken at this edge is one shallow select after the edge
  always_ff @(posedge clk) begin
    taken_group <= group_next;
    taken_low   <= 16'(1) << request_line[3:0];
  end

  assign taken_busy = |(taken_low & taken_group);

endmodule
