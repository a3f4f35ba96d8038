// Mask staging

module wcu_mask_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         mask_valid,
  input  logic [127:0] mask_data,
  input  logic         mask_last,
  output logic         mask_ready,
  input  logic         beat_take,
  output logic         words_ready,
  input  logic         word_pop,
  output logic         word_valid,
  output logic [127:0] word
);

  logic         ready_q;
  logic         mask_take;

  logic         port_valid;
  logic [127:0] port_data;
  logic         port_buf;
  logic [7:0]   port_addr;
  logic [127:0] hist_data;
  logic         port_clk;
  logic         hist_clk;

  logic [1:0]   write_seg;
  logic [7:0]   write_count;
  logic [8:0]   seg_length [2];
  logic         closing;
  logic [1:0]   write_seg_next;
  logic [7:0]   write_count_next;

  logic [1:0]   take_seg;
  logic [7:0]   take_addr;
  logic         take_end;
  logic [1:0]   take_seg_next;
  logic [9:0]   untaken;
  logic [9:0]   untaken_next;

  logic [1:0]   read_seg;
  logic [7:0]   read_addr;
  logic         read_closed;
  logic         read_assigned;
  logic         port_conflict;
  logic         port_match;
  logic         space;
  logic         plan_hist;
  logic         plan_read;
  logic         plan;
  logic         read_end;
  logic [1:0]   read_seg_next;

  logic         inflight;
  logic         inflight_hist;
  logic         inflight_buf;
  logic [127:0] sram_rdata [2];
  logic [127:0] fill_data;

  logic [1:0]   fifo_count;
  logic [1:0]   fifo_head;
  logic [1:0]   fifo_tail;
  logic [2:0]   fifo_clk;

  logic [1:0]   take_lead;
  logic [1:0]   read_lead;
  logic         both_hold;

  // Ready flop, forced low in reset
  assign mask_ready = ready_q && rst_n;
  assign mask_take  = mask_valid && mask_ready;

  // Place each word in the open buffer
  assign closing = mask_last || (write_count == 8'd255);

  always_comb begin
    write_seg_next   = write_seg;
    write_count_next = write_count;
    if (mask_take) begin
      if (closing) begin
        write_seg_next   = write_seg + 2'd1;
        write_count_next = 8'd0;
      end else begin
        write_count_next = write_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_seg   <= 2'd0;
      write_count <= 8'd0;
      port_valid  <= 1'b0;
    end else begin
      write_seg   <= write_seg_next;
      write_count <= write_count_next;
      port_valid  <= mask_take;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_take) begin
      port_buf  <= write_seg[0];
      port_addr <= write_count;
      if (closing) begin
        seg_length[write_seg[0]] <= {1'b0, write_count} + 9'd1;
      end
    end
  end

  // Port and history registers
  wcu_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (mask_take),
    .test_mode (test_mode),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= mask_data;
  end

  wcu_clock_gate u_hist_gate (
    .clk       (clk),
    .enable    (port_valid),
    .test_mode (test_mode),
    .gated_clk (hist_clk)
  );

  always_ff @(posedge hist_clk) begin
    hist_data <= port_data;
  end

  // Count words that no beat has taken
  assign untaken_next = untaken + {9'd0, mask_take} - {9'd0, beat_take};
  assign words_ready  = (untaken_next != 10'd0);

  // Move the take pointer past a closed buffer
  assign take_end = (take_seg != write_seg) && ({1'b0, take_addr} + 9'd1 == seg_length[take_seg[0]]);
  assign take_seg_next = (beat_take && take_end) ? take_seg + 2'd1 : take_seg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      untaken   <= 10'd0;
      take_seg  <= 2'd0;
      take_addr <= 8'd0;
    end else begin
      untaken  <= untaken_next;
      take_seg <= take_seg_next;
      if (beat_take) begin
        take_addr <= take_end ? 8'd0 : take_addr + 8'd1;
      end
    end
  end

  // Plan the next read ahead, from the word just written or from the SRAM
  assign read_closed   = (read_seg != write_seg);
  assign read_assigned = read_closed || (read_addr < write_count);
  assign port_conflict = port_valid && (port_buf == read_seg[0]);
  assign port_match    = port_conflict && (port_addr == read_addr);
  assign space         = ({1'b0, fifo_count} + {2'd0, inflight}) <= 3'd2;
  assign plan_hist     = space && port_match;
  assign plan_read     = space && read_assigned && !port_conflict;
  assign plan          = plan_hist || plan_read;
  assign read_end      = read_closed && ({1'b0, read_addr} + 9'd1 == seg_length[read_seg[0]]);
  assign read_seg_next = (plan && read_end) ? read_seg + 2'd1 : read_seg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_seg  <= 2'd0;
      read_addr <= 8'd0;
      inflight  <= 1'b0;
    end else begin
      read_seg <= read_seg_next;
      if (plan) begin
        read_addr <= read_end ? 8'd0 : read_addr + 8'd1;
      end
      inflight <= plan;
    end
  end

  always_ff @(posedge clk) begin
    inflight_hist <= plan_hist;
    inflight_buf  <= read_seg[0];
  end

  // Staging SRAMs, write before read
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic write_here;
    logic read_here;

    assign write_here = port_valid && (port_buf == b[0]);
    assign read_here  = plan_read && (read_seg[0] == b[0]);

    wcu_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (write_here || read_here),
      .we    (write_here),
      .addr  (write_here ? port_addr : read_addr),
      .wdata (port_data),
      .rdata (sram_rdata[b])
    );
  end

  // Hold the words read ahead
  assign fill_data = inflight_hist ? hist_data : sram_rdata[inflight_buf];

  for (genvar e = 0; e < 3; e++) begin : g_fifo
    logic [127:0] held_word;

    wcu_clock_gate u_gate (
      .clk       (clk),
      .enable    (inflight && (fifo_tail == e[1:0])),
      .test_mode (test_mode),
      .gated_clk (fifo_clk[e])
    );

    always_ff @(posedge fifo_clk[e]) begin
      held_word <= fill_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
      fifo_head  <= 2'd0;
      fifo_tail  <= 2'd0;
    end else begin
      fifo_count <= fifo_count + {1'b0, inflight} - {1'b0, word_pop};
      if (inflight) begin
        fifo_tail <= (fifo_tail == 2'd2) ? 2'd0 : fifo_tail + 2'd1;
      end
      if (word_pop) begin
        fifo_head <= (fifo_head == 2'd2) ? 2'd0 : fifo_head + 2'd1;
      end
    end
  end

  assign word_valid = (fifo_count != 2'd0);
  always_comb begin
    case (fifo_head)
      2'd1:    word = g_fifo[1].held_word;
      2'd2:    word = g_fifo[2].held_word;
      default: word = g_fifo[0].held_word;
    endcase
  end

  // Mask port waits while both buffers hold untaken words, or while the
  // buffer it would open still has words to be read ahead
  assign take_lead = write_seg_next - take_seg_next;
  assign read_lead = write_seg_next - read_seg_next;
  assign both_hold = (take_lead == 2'd2) || ((take_lead == 2'd1) && (write_count_next != 8'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !both_hold && (read_lead != 2'd2);
    end
  end

endmodule
