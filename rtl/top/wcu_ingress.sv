// Weight ingress

module wcu_ingress (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          wt_valid,
  input  logic [2047:0] wt_data,
  input  logic [5:0]    wt_desc,
  input  logic          wt_last,
  output logic          wt_ready,
  output logic          beat_take,
  input  logic          words_ready,
  input  logic          ring_waiting,
  input  logic          start_hold,
  output logic          row_start,
  output logic [5:0]    row_index,
  output logic          head_valid,
  output logic          head_first,
  output logic          head_last,
  output logic [2047:0] head_data,
  input  logic          head_pop
);

  logic          ready_q;
  logic          in_row;

  logic          port_valid;
  logic          port_fresh;
  logic          port_first;
  logic          port_last;
  logic [5:0]    port_desc;
  logic [2047:0] port_data;
  logic          port_clk;
  logic          port_move;

  logic          head_free;
  logic          head_load;
  logic          head_clk;
  logic          skid_valid;
  logic          skid_first;
  logic          skid_last;
  logic [2047:0] skid_data;
  logic          skid_load;
  logic          skid_clk;

  logic [1:0]    held;
  logic          room;

  // Ready flop, forced low at the port in reset. The internal transfer uses
  // the flop alone, because every state flop behind it resets synchronously.
  assign wt_ready  = ready_q && rst_n;
  assign beat_take = wt_valid && ready_q;

  // Port register, which holds a beat while the skid register is full
  wcu_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (beat_take),
    .test_mode (test_mode),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= wt_data;
    port_desc <= wt_desc;
    port_last <= wt_last;
    port_first <= !in_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_fresh <= 1'b0;
      in_row     <= 1'b0;
    end else begin
      port_valid <= beat_take || (port_valid && !port_move);
      port_fresh <= beat_take;
      if (beat_take) begin
        in_row <= !wt_last;
      end
    end
  end

  // Read the descriptor in the cycle after a row's first beat is taken
  assign row_start = port_fresh && port_first;
  assign row_index = port_desc;

  // Issue stage and its skid register. The head is always the issue stage,
  // so the control flags leave no wide select behind them.
  assign head_free = !head_valid || head_pop;
  assign port_move = port_valid && (!skid_valid || head_free);
  assign head_load = head_free && (skid_valid || port_valid);
  assign skid_load = port_move && (skid_valid || !head_free);

  wcu_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data  <= skid_valid ? skid_data : port_data;
    head_first <= skid_valid ? skid_first : port_first;
    head_last  <= skid_valid ? skid_last : port_last;
  end

  wcu_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .test_mode (test_mode),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data  <= port_data;
    skid_first <= port_first;
    skid_last  <= port_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid || port_valid;
      end
      if (head_free) begin
        skid_valid <= skid_valid && port_valid;
      end else if (port_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Take a beat only with room for it and its mask word taken. The beat that
  // may be taken at this edge counts already, so three places give full rate.
  // The occupancy is decoded on the flops and the late take and pop come last.
  assign held = {1'b0, port_valid} + {1'b0, head_valid} + {1'b0, skid_valid};

  always_comb begin
    case (held)
      2'd2:    room = head_pop || !beat_take;
      2'd3:    room = head_pop && !beat_take;
      default: room = 1'b1;
    endcase
  end

  // Hold for a ring access that meets a row start only when a beat is taken
  // at this edge, since without one the next cycle starts no row and the
  // table serves the access then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= room && words_ready && !(ring_waiting && row_start && beat_take) && !start_hold;
    end
  end

endmodule
