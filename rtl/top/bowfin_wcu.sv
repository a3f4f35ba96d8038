// Bowfin-WCU top level

module bowfin_wcu (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          wt_valid,
  output logic          wt_ready,
  input  logic [2047:0] wt_data,
  input  logic [5:0]    wt_desc,
  input  logic          wt_last,
  input  logic          mask_valid,
  output logic          mask_ready,
  input  logic [127:0]  mask_data,
  input  logic          mask_last,
  input  logic          fetch_req_valid,
  output logic          fetch_req_ready,
  input  logic [7:0]    fetch_req_line,
  output logic          fetch_rsp_valid,
  output logic [1151:0] fetch_rsp_data,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [47:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [47:0]   ring_out_data,
  input  logic          test_mode,
  input  logic          scan_en,
  // The top's own chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]    scan_out
);

  localparam int TAG_BITS = 4;

  logic                core_rst_n;
  logic                ring_core_live;
  logic                crossing_rst_n;

  logic                beat_take;
  logic                words_ready;
  logic                row_start;
  logic [5:0]          row_index;
  logic                head_valid;
  logic                head_first;
  logic                head_last;
  logic [2047:0]       head_data;
  logic                head_pop;

  logic                word_valid;
  logic [127:0]        word;

  logic [27:0]         table_rdata;
  logic                ring_table_req;
  logic                ring_table_write;
  logic [5:0]          ring_table_index;
  logic [27:0]         ring_table_wdata;
  logic                ring_table_grant;

  logic                credit_ok;
  logic                cmd_valid;
  logic                cmd_data;
  logic                cmd_flush;
  logic                cmd_pad;
  logic [4:0]          cmd_count;
  logic [3:0]          cmd_pos;
  logic [7:0]          cmd_line;
  logic [7:0]          cmd_next_line;
  logic                cmd_emit;
  logic                cmd_fills;
  logic                cmd_rest;
  logic                cmd_revisit;
  logic [TAG_BITS-1:0] cmd_tag;
  logic                over_length;

  logic                wb_valid;
  logic                wb_full;
  logic                wb_revisit;
  logic [7:0]          wb_line;
  logic [TAG_BITS-1:0] wb_tag;
  logic                wb_pop;
  logic                wb_sure;

  logic                start_pending;
  logic [7:0]          check_line;
  logic                line_busy;
  logic                clear_valid;
  logic [7:0]          clear_line;
  logic [TAG_BITS-1:0] clear_tag;

  logic                fetch_go;
  logic                fetch_held;
  logic                fetch_wait;
  logic [7:0]          newer_line;
  logic                check_busy_next;
  logic                newer_busy_next;
  logic                taken_busy;
  logic [7:0]          fetch_line;
  logic                start_hold;
  logic                sched_valid;
  logic [1:0]          sched_op;
  logic [7:0]          sched_line;

  logic                ring_req_toggle;
  logic [1:0]          ring_req_op;
  logic [5:0]          ring_req_index;
  logic [27:0]         ring_req_data;
  logic                ring_ack_toggle;
  logic [27:0]         ring_rsp_data;

  logic [4:0]          error_status;
  logic                error_clear;
  logic [4:0]          error_clear_bits;

  logic [3:0]          beat_valid;
  logic [3:0]          beat_flush;
  logic [3:0]          beat_pad;
  logic [4:0]          beat_count [4];
  logic [3:0]          beat_pos [4];
  logic [7:0]          beat_line [4];
  logic [511:0]        beat_data [4];
  logic [31:0]         beat_mask [4];
  logic [3:0]          bank_valid;
  logic [1:0]          bank_op [4];
  logic [7:0]          bank_line [4];
  logic [3:0]          rd_valid;
  logic [287:0]        rd_data [4];
  logic [3:0]          err_illegal;
  logic [3:0]          slice_scan_out;
  logic [3:0]          return_valid;
  logic [287:0]        return_data [4];
  logic [3:0]          illegal;

  // Reset synchronizers
  wcu_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  // Assert the crossing resets at an edge too, since they reset flops synchronously
  // that must change together
  wcu_reset_sync #(
    .ASSERT_AT_ONCE (1'b0)
  ) u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_core_live)
  );

  wcu_reset_sync #(
    .ASSERT_AT_ONCE (1'b0)
  ) u_crossing_reset (
    .clk        (clk),
    .rst_n      (rst_n && ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (crossing_rst_n)
  );

  // Weight ingress
  wcu_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .wt_valid     (wt_valid),
    .wt_data      (wt_data),
    .wt_desc      (wt_desc),
    .wt_last      (wt_last),
    .wt_ready     (wt_ready),
    .beat_take    (beat_take),
    .words_ready  (words_ready),
    .ring_waiting (ring_table_req),
    .start_hold   (start_hold),
    .row_start    (row_start),
    .row_index    (row_index),
    .head_valid   (head_valid),
    .head_first   (head_first),
    .head_last    (head_last),
    .head_data    (head_data),
    .head_pop     (head_pop)
  );

  // Mask staging
  wcu_mask_stage u_mask (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .mask_valid  (mask_valid),
    .mask_data   (mask_data),
    .mask_last   (mask_last),
    .mask_ready  (mask_ready),
    .beat_take   (beat_take),
    .words_ready (words_ready),
    .word_pop    (head_pop),
    .word_valid  (word_valid),
    .word        (word)
  );

  // Descriptor table
  wcu_desc_table u_desc (
    .clk        (clk),
    .row_read   (row_start),
    .row_index  (row_index),
    .ring_req   (ring_table_req),
    .ring_write (ring_table_write),
    .ring_index (ring_table_index),
    .ring_wdata (ring_table_wdata),
    .ring_grant (ring_table_grant),
    .rdata      (table_rdata)
  );

  // Row sequencer
  wcu_row_seq #(
    .TAG_BITS (TAG_BITS)
  ) u_seq (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .row_start     (row_start),
    .table_rdata   (table_rdata[23:0]),
    .head_valid    (head_valid),
    .head_first    (head_first),
    .head_last     (head_last),
    .word_valid    (word_valid),
    .credit_ok     (credit_ok),
    .head_pop      (head_pop),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_flush     (cmd_flush),
    .cmd_pad       (cmd_pad),
    .cmd_count     (cmd_count),
    .cmd_pos       (cmd_pos),
    .cmd_line      (cmd_line),
    .cmd_next_line (cmd_next_line),
    .cmd_emit      (cmd_emit),
    .cmd_fills     (cmd_fills),
    .cmd_rest      (cmd_rest),
    .cmd_revisit   (cmd_revisit),
    .cmd_tag       (cmd_tag),
    .over_length   (over_length)
  );

  // Write credit and write buffer shadow
  wcu_write_shadow #(
    .TAG_BITS (TAG_BITS)
  ) u_shadow (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_flush     (cmd_flush),
    .cmd_count     (cmd_count),
    .cmd_pos       (cmd_pos),
    .cmd_line      (cmd_line),
    .cmd_next_line (cmd_next_line),
    .cmd_emit      (cmd_emit),
    .cmd_fills     (cmd_fills),
    .cmd_rest      (cmd_rest),
    .cmd_revisit   (cmd_revisit),
    .cmd_tag       (cmd_tag),
    .credit_ok     (credit_ok),
    .head_valid    (wb_valid),
    .head_full     (wb_full),
    .head_revisit  (wb_revisit),
    .head_line     (wb_line),
    .head_tag      (wb_tag),
    .head_pop      (wb_pop),
    .write_sure    (wb_sure)
  );

  // Rewrite scoreboard
  wcu_scoreboard #(
    .TAG_BITS (TAG_BITS)
  ) u_scoreboard (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .row_start         (row_start),
    .table_rdata       (table_rdata[23:0]),
    .clear_valid       (clear_valid),
    .clear_line        (clear_line),
    .clear_tag         (clear_tag),
    .check_line        (check_line),
    .newer_line        (newer_line),
    .request_line      (fetch_req_line),
    .line_busy         (line_busy),
    .check_busy_next   (check_busy_next),
    .newer_busy_next   (newer_busy_next),
    .taken_busy        (taken_busy),
    .start_pending     (start_pending)
  );

  // Bank scheduler
  wcu_bank_sched #(
    .TAG_BITS (TAG_BITS)
  ) u_sched (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .fetch_go      (fetch_go),
    .fetch_held    (fetch_held),
    .fetch_wait    (fetch_wait),
    .start_pending (start_pending),
    .fetch_line    (fetch_line),
    .head_valid    (wb_valid),
    .head_full     (wb_full),
    .head_revisit  (wb_revisit),
    .head_line     (wb_line),
    .head_tag      (wb_tag),
    .head_pop      (wb_pop),
    .write_sure    (wb_sure),
    .clear_valid   (clear_valid),
    .clear_line    (clear_line),
    .clear_tag     (clear_tag),
    .sched_valid   (sched_valid),
    .sched_op      (sched_op),
    .sched_line    (sched_line)
  );

  // Fetch path
  wcu_fetch u_fetch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .fetch_req_valid   (fetch_req_valid),
    .fetch_req_ready   (fetch_req_ready),
    .fetch_req_line    (fetch_req_line),
    .check_line        (check_line),
    .newer_line        (newer_line),
    .line_busy         (line_busy),
    .check_busy_next   (check_busy_next),
    .newer_busy_next   (newer_busy_next),
    .taken_busy        (taken_busy),
    .start_pending     (start_pending),
    .fetch_go          (fetch_go),
    .fetch_held        (fetch_held),
    .fetch_wait        (fetch_wait),
    .fetch_line        (fetch_line),
    .start_hold        (start_hold),
    .return_valid      (return_valid),
    .return_data       ({return_data[3], return_data[2], return_data[1], return_data[0]}),
    .fetch_rsp_valid   (fetch_rsp_valid),
    .fetch_rsp_data    (fetch_rsp_data)
  );

  // Error status
  wcu_error_status u_error (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .slice_illegal (illegal),
    .over_length   (over_length),
    .clear         (error_clear),
    .clear_bits    (error_clear_bits),
    .status        (error_status)
  );

  // Register ring
  wcu_ring_station u_ring_station (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_live      (ring_core_live),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_toggle     (ring_req_toggle),
    .req_op         (ring_req_op),
    .req_index      (ring_req_index),
    .req_data       (ring_req_data),
    .ack_toggle     (ring_ack_toggle),
    .rsp_data       (ring_rsp_data)
  );

  wcu_ring_core u_ring_core (
    .clk              (clk),
    .crossing_rst_n   (crossing_rst_n),
    .req_toggle       (ring_req_toggle),
    .req_op           (ring_req_op),
    .req_index        (ring_req_index),
    .req_data         (ring_req_data),
    .ack_toggle       (ring_ack_toggle),
    .rsp_data         (ring_rsp_data),
    .table_req        (ring_table_req),
    .table_write      (ring_table_write),
    .table_index      (ring_table_index),
    .table_wdata      (ring_table_wdata),
    .table_grant      (ring_table_grant),
    .table_rdata      (table_rdata),
    .error_status     (error_status),
    .error_clear      (error_clear),
    .error_clear_bits (error_clear_bits)
  );

  // Registers beside each slice's pins
  for (genvar s = 0; s < 4; s++) begin : g_port
    wcu_slice_port u_port (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .test_mode    (test_mode),
      .cmd_valid    (cmd_valid),
      .cmd_data     (cmd_data),
      .cmd_flush    (cmd_flush),
      .cmd_pad      (cmd_pad),
      .cmd_count    (cmd_count),
      .cmd_pos      (cmd_pos),
      .cmd_line     (cmd_line),
      .cmd_weights  (head_data[512*s +: 512]),
      .cmd_mask     (word[32*s +: 32]),
      .sched_valid  (sched_valid),
      .sched_op     (sched_op),
      .sched_line   (sched_line),
      .beat_valid   (beat_valid[s]),
      .beat_flush   (beat_flush[s]),
      .beat_pad     (beat_pad[s]),
      .beat_count   (beat_count[s]),
      .beat_pos     (beat_pos[s]),
      .beat_line    (beat_line[s]),
      .beat_data    (beat_data[s]),
      .beat_mask    (beat_mask[s]),
      .bank_valid   (bank_valid[s]),
      .bank_op      (bank_op[s]),
      .bank_line    (bank_line[s]),
      .rd_valid     (rd_valid[s]),
      .rd_data      (rd_data[s]),
      .err_illegal  (err_illegal[s]),
      .return_valid (return_valid[s]),
      .return_data  (return_data[s]),
      .illegal      (illegal[s])
    );
  end

  // Slices
  wcu_slice u_slice0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0]),
    .scan_out    (slice_scan_out[0]),
    .beat_valid  (beat_valid[0]),
    .beat_flush  (beat_flush[0]),
    .beat_pad    (beat_pad[0]),
    .beat_count  (beat_count[0]),
    .beat_pos    (beat_pos[0]),
    .beat_line   (beat_line[0]),
    .beat_data   (beat_data[0]),
    .beat_mask   (beat_mask[0]),
    .bank_valid  (bank_valid[0]),
    .bank_op     (bank_op[0]),
    .bank_line   (bank_line[0]),
    .rd_valid    (rd_valid[0]),
    .rd_data     (rd_data[0]),
    .err_illegal (err_illegal[0])
  );

  wcu_slice u_slice1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1]),
    .scan_out    (slice_scan_out[1]),
    .beat_valid  (beat_valid[1]),
    .beat_flush  (beat_flush[1]),
    .beat_pad    (beat_pad[1]),
    .beat_count  (beat_count[1]),
    .beat_pos    (beat_pos[1]),
    .beat_line   (beat_line[1]),
    .beat_data   (beat_data[1]),
    .beat_mask   (beat_mask[1]),
    .bank_valid  (bank_valid[1]),
    .bank_op     (bank_op[1]),
    .bank_line   (bank_line[1]),
    .rd_valid    (rd_valid[1]),
    .rd_data     (rd_data[1]),
    .err_illegal (err_illegal[1])
  );

  wcu_slice u_slice2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2]),
    .scan_out    (slice_scan_out[2]),
    .beat_valid  (beat_valid[2]),
    .beat_flush  (beat_flush[2]),
    .beat_pad    (beat_pad[2]),
    .beat_count  (beat_count[2]),
    .beat_pos    (beat_pos[2]),
    .beat_line   (beat_line[2]),
    .beat_data   (beat_data[2]),
    .beat_mask   (beat_mask[2]),
    .bank_valid  (bank_valid[2]),
    .bank_op     (bank_op[2]),
    .bank_line   (bank_line[2]),
    .rd_valid    (rd_valid[2]),
    .rd_data     (rd_data[2]),
    .err_illegal (err_illegal[2])
  );

  wcu_slice u_slice3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3]),
    .scan_out    (slice_scan_out[3]),
    .beat_valid  (beat_valid[3]),
    .beat_flush  (beat_flush[3]),
    .beat_pad    (beat_pad[3]),
    .beat_count  (beat_count[3]),
    .beat_pos    (beat_pos[3]),
    .beat_line   (beat_line[3]),
    .beat_data   (beat_data[3]),
    .beat_mask   (beat_mask[3]),
    .bank_valid  (bank_valid[3]),
    .bank_op     (bank_op[3]),
    .bank_line   (bank_line[3]),
    .rd_valid    (rd_valid[3]),
    .rd_data     (rd_data[3]),
    .err_illegal (err_illegal[3])
  );

  // Slice chains pass through, the top's own chains are low until stitched
  assign scan_out = {2'b00, slice_scan_out};

`ifndef SYNTHESIS
  // Check that the crossing resets change only while their clock is high, as the outputs of
  // its registers do. A reset that changes between edges reaches its flops at different times.
  // Skip the settling at time zero.
  logic clock_started = 1'b0;

  always_ff @(posedge clk) begin
    clock_started <= 1'b1;
  end

  always @(crossing_rst_n) begin
    if (clock_started && !test_mode) begin
      assert (clk);
    end
  end

  always @(ring_core_live) begin
    if (clock_started && !test_mode) begin
      assert (ring_clk);
    end
  end
`endif

endmodule
