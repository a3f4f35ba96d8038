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

  localparam logic [1:0] FromSram = 2'd0;
  localparam logic [1:0] FromHist = 2'd1;
  localparam logic [1:0] FromTail = 2'd2;

  logic         ready_q;
  logic         mask_take;

  logic         port_valid;
  logic [127:0] port_data;
  logic         port_buf;
  logic [1:0]   port_seg;
  logic [7:0]   port_addr;
  logic [127:0] hist_data;
  logic         port_clk;
  logic         hist_clk;

  logic [1:0]   write_seg;
  logic [7:0]   write_count;
  logic [7:0]   seg_last [2];
  logic         closing;
  logic         close_now;

  logic [1:0]   take_seg;
  logic [7:0]   take_addr;
  logic         take_end;
  logic         end_now;
  logic [1:0]   take_lead;
  logic [7:0]   open_gap;
  logic         catch_up;
  logic [2:0]   beat_age;
  logic         beat_recent;

  logic [9:0]   untaken;
  logic         untaken_some;
  logic         untaken_more;
  logic         words_left;
  logic signed [2:0] read_lead;
  logic         lead_ok;

  logic [1:0]   read_seg;
  logic [7:0]   read_addr;
  logic         read_closed;
  logic         read_assigned;
  logic         read_end;
  logic         port_same;
  logic         port_match;
  logic         tail_hit;
  logic         space;
  logic         plan;
  logic         plan_sram;
  logic         skip_write;

  logic         tail_valid;
  logic [127:0] tail_data;
  logic         tail_clk;

  logic         inflight;
  logic [1:0]   inflight_from;
  logic         inflight_buf;
  logic [127:0] sram_rdata [2];
  logic [127:0] fill_data;

  logic [1:0]   fifo_count;
  logic [1:0]   fifo_head;
  logic [1:0]   fifo_tail;
  logic [2:0]   fifo_clk;

  // Ready flop, forced low at the port in reset. The internal transfer uses
  // the flop alone, because every state flop behind it resets synchronously.
  assign mask_ready = ready_q && rst_n;
  assign mask_take  = mask_valid && ready_q;

  // Place each word in the open buffer
  assign closing   = mask_last || (write_count == 8'd255);
  assign close_now = mask_take && closing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_seg   <= 2'd0;
      write_count <= 8'd0;
      port_valid  <= 1'b0;
    end else begin
      port_valid <= mask_take;
      if (close_now) begin
        write_seg   <= write_seg + 2'd1;
        write_count <= 8'd0;
      end else if (mask_take) begin
        write_count <= write_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mask_take) begin
      port_buf  <= write_seg[0];
      port_seg  <= write_seg;
      port_addr <= write_count;
    end
    if (close_now) begin
      seg_last[write_seg[0]] <= write_count;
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

  // Move the take pointer, one word for every beat
  assign take_end = (take_seg != write_seg) && (take_addr == seg_last[take_seg[0]]);
  assign end_now  = beat_take && take_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_seg  <= 2'd0;
      take_addr <= 8'd0;
    end else if (beat_take) begin
      if (take_end) begin
        take_seg  <= take_seg + 2'd1;
        take_addr <= 8'd0;
      end else begin
        take_addr <= take_addr + 8'd1;
      end
    end
  end

  // Mask port waits while the open buffer has closed and the other one still
  // holds untaken words. It also waits while ingress reads the open buffer two
  // or more words behind and wants a word: the single-port SRAM cannot take a
  // write and a read in one cycle, so the read goes first until ingress is one
  // word behind and reads the word on the port from the history register.
  assign take_lead = write_seg - take_seg;
  assign open_gap  = write_count - read_addr;
  assign catch_up  = (read_seg == write_seg) && (open_gap > 8'd1) && space && beat_recent;

  // Catch up only within five edges of a taken beat, so that the port waits
  // only while beats are taken. A beat taken before its word is read ahead
  // starts the catch-up in the next cycle, and the first beat after a pause
  // needs no word read ahead, so no read is left waiting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_age <= 3'd5;
    end else if (beat_take) begin
      beat_age <= 3'd0;
    end else if (beat_age != 3'd5) begin
      beat_age <= beat_age + 3'd1;
    end
  end

  assign beat_recent = (beat_age != 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !(((take_lead == 2'd2) || ((take_lead == 2'd1) && close_now)) && !end_now) && !catch_up;
    end
  end

  // Words accepted and not taken, with the compares made on the flops and
  // the late transfers resolved last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      untaken <= 10'd0;
    end else if (mask_take && !beat_take) begin
      untaken <= untaken + 10'd1;
    end else if (beat_take && !mask_take) begin
      untaken <= untaken - 10'd1;
    end
  end

  assign untaken_some = (untaken != 10'd0);
  assign untaken_more = (untaken > 10'd1);
  assign words_left   = untaken_more || (untaken_some && (mask_take || !beat_take)) || (mask_take && !beat_take);

  // Words read ahead less words taken. A beat is taken only while the read
  // ahead is level with the take pointer, so the take pointer never passes
  // the read pointer by more than the word of that beat, and a buffer whose
  // words have all been taken is read out one cycle later at most.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lead <= 3'sd0;
    end else if (plan && !beat_take) begin
      read_lead <= read_lead + 3'sd1;
    end else if (beat_take && !plan) begin
      read_lead <= read_lead - 3'sd1;
    end
  end

  always_comb begin
    if (read_lead > 3'sd0) begin
      lead_ok = 1'b1;
    end else if (read_lead == 3'sd0) begin
      lead_ok = plan || !beat_take;
    end else begin
      lead_ok = plan && !beat_take;
    end
  end

  assign words_ready = lead_ok && words_left;

  // Plan the next read ahead: the word being written comes from the history
  // register, and the skipped last word of a closed buffer from the tail register
  assign read_closed   = (read_seg != write_seg);
  assign read_assigned = read_closed || (read_addr < write_count);
  assign read_end      = read_closed && (read_addr == seg_last[read_seg[0]]);
  assign port_same     = port_valid && (port_buf == read_seg[0]);
  assign port_match    = port_same && (port_addr == read_addr);
  assign tail_hit      = tail_valid && read_end;
  assign space         = ({1'b0, fifo_count} + {2'd0, inflight}) <= 3'd2;

  // In the open buffer the write goes first and the read waits. In a closed
  // buffer the read goes first: the word on the port is that buffer's last,
  // so it goes to the tail register instead of the SRAM.
  assign plan_sram  = space && read_assigned && !port_match && !tail_hit && (!port_same || read_closed);
  assign plan       = plan_sram || (space && (port_match || tail_hit));
  assign skip_write = plan_sram && port_same;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_seg  <= 2'd0;
      read_addr <= 8'd0;
      inflight  <= 1'b0;
    end else begin
      inflight <= plan;
      if (plan && read_end) begin
        read_seg  <= read_seg + 2'd1;
        read_addr <= 8'd0;
      end else if (plan) begin
        read_addr <= read_addr + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_match) begin
      inflight_from <= FromHist;
    end else if (tail_hit) begin
      inflight_from <= FromTail;
    end else begin
      inflight_from <= FromSram;
    end
    inflight_buf <= read_seg[0];
  end

  // Tail register for a skipped last word
  wcu_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (skip_write),
    .test_mode (test_mode),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= port_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
    end else if (skip_write) begin
      tail_valid <= 1'b1;
    end else if (space && tail_hit) begin
      tail_valid <= 1'b0;
    end
  end

  // Staging SRAMs
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic write_here;
    logic read_here;

    assign write_here = port_valid && (port_buf == b[0]) && !skip_write;
    assign read_here  = plan_sram && (read_seg[0] == b[0]);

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
  always_comb begin
    case (inflight_from)
      FromHist: fill_data = hist_data;
      FromTail: fill_data = tail_data;
      default:  fill_data = sram_rdata[inflight_buf];
    endcase
  end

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

`ifndef SYNTHESIS
  // Judge the checks only once reset has acted, since a random start may hold any state
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  // Check that the port writes only the buffer in turn and never one that is
  // still read, and that a beat lacking its word never outlasts the catch-up
  always_ff @(posedge clk) begin
    if (reset_applied && rst_n) begin
      assert (!port_same || (port_seg == read_seg));
      assert (read_lead >= -3'sd1);
      assert (!(tail_valid && skip_write));
      assert (!read_lead[2] || beat_recent);
    end
  end
`endif

endmodule
