// Bank scheduler

module wcu_bank_sched #(
  parameter int TAG_BITS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                fetch_go,
  input  logic                fetch_held,
  input  logic                fetch_wait,
  input  logic                start_pending,
  input  logic [7:0]          fetch_line,
  input  logic                head_valid,
  input  logic                head_full,
  input  logic                head_revisit,
  input  logic [7:0]          head_line,
  input  logic [TAG_BITS-1:0] head_tag,
  output logic                head_pop,
  output logic                write_sure,
  output logic                clear_valid,
  output logic [7:0]          clear_line,
  output logic [TAG_BITS-1:0] clear_tag,
  output logic                sched_valid,
  output logic [1:0]          sched_op,
  output logic [7:0]          sched_line
);

  logic       merged;
  logic [1:0] merge_wait;
  logic       do_merge;
  logic       write_ready;
  logic       do_write;

  // Fetch read, then merge read of a partial head, then write of the head
  assign write_ready = head_valid && (head_full || (merged && (merge_wait == 2'd0)));
  assign do_merge    = !fetch_go && head_valid && !head_full && !merged;
  assign do_write    = !fetch_go && write_ready;

  // Flag a write that no fetch can take this cycle, for the write credit. A
  // fetch that waits on a line under rewrite is known from flops, which
  // keeps the busy lookup off the issue decision.
  assign write_sure = write_ready && (!fetch_held || start_pending || fetch_wait);

  assign head_pop    = do_write;
  assign sched_valid = fetch_go || do_merge || do_write;
  assign sched_op    = fetch_go ? 2'd0 : (do_merge ? 2'd1 : 2'd2);
  assign sched_line  = fetch_line;

  // Hold the write of a merged head for four edges after its merge read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged     <= 1'b0;
      merge_wait <= 2'd0;
    end else begin
      if (do_merge) begin
        merged     <= 1'b1;
        merge_wait <= 2'd3;
      end else begin
        if (do_write) begin
          merged <= 1'b0;
        end
        if (merge_wait != 2'd0) begin
          merge_wait <= merge_wait - 2'd1;
        end
      end
    end
  end

  // Clear the scoreboard line one edge after its write is registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= do_write && !head_revisit;
    end
  end

  always_ff @(posedge clk) begin
    clear_line <= head_line;
    clear_tag  <= head_tag;
  end

endmodule
