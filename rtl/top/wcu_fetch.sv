// Fetch path

module wcu_fetch (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          fetch_req_valid,
  output logic          fetch_req_ready,
  input  logic [7:0]    fetch_req_line,
  output logic [7:0]    check_line,
  output logic [7:0]    newer_line,
  input  logic          line_busy,
  input  logic          check_busy_next,
  input  logic          newer_busy_next,
  input  logic          taken_busy,
  input  logic          start_pending,
  output logic          fetch_go,
  output logic          fetch_held,
  output logic          fetch_wait,
  output logic [7:0]    fetch_line,
  output logic          start_hold,
  input  logic [3:0]    return_valid,
  input  logic [1151:0] return_data,
  output logic          fetch_rsp_valid,
  output logic [1151:0] fetch_rsp_data
);

  logic       ready_q;
  logic       take;
  logic [1:0] held;
  logic       start_wait;
  logic [2:0] wait_count;
  logic       wait_next;
  logic       wait_held;
  logic       fresh_next;
  logic       fresh;
  logic       output_clk;

  // Ready flop, forced low at the port in reset. The internal transfer uses
  // the flop alone, because every state flop behind it resets synchronously.
  assign fetch_req_ready = ready_q && rst_n;
  assign take            = fetch_req_valid && ready_q;

  // Check the oldest held request. The ready flop falls one edge late, so a
  // second request can be held behind the one that waits.
  assign fetch_line = check_line;
  assign fetch_held = (held != 2'd0);
  assign fetch_go   = fetch_held && !line_busy && !start_pending;

  // Count the cycles that the oldest request has waited on row starts alone
  assign start_wait = (held != 2'd0) && !line_busy && start_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 3'd0;
    end else if (fetch_go) begin
      wait_count <= 3'd0;
    end else if (start_wait && (wait_count != 3'd4)) begin
      wait_count <= wait_count + 3'd1;
    end
  end

  // Hold new beats at the ingress from the fifth such cycle on. One row start
  // holds a fetch for four cycles at most, so only starts closer than five
  // cycles apart pay. The hold drops once the request passes or its line is
  // under rewrite, since a held row would then never finish.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_hold <= 1'b0;
    end else begin
      start_hold <= start_wait && (wait_count == 3'd4);
    end
  end

  // Keep the oldest line in its own flop, so the busy select starts from a flop
  always_ff @(posedge clk) begin
    if (fetch_go) begin
      check_line <= (held == 2'd2) ? newer_line : fetch_req_line;
    end else if (held == 2'd0) begin
      check_line <= fetch_req_line;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      newer_line <= fetch_req_line;
    end
  end

  // Register whether the oldest request of the next cycle waits on a line
  // under rewrite. A request that stays or moves up from the newer slot is
  // looked up before the edge, every lookup is made and the late go picks
  // one. A request taken at the edge that becomes the oldest is looked up
  // after the edge by the scoreboard, from the port's line registered there.
  assign wait_next  = fetch_go       ? ((held == 2'd2) && newer_busy_next)
                    : (held != 2'd0) && check_busy_next;
  assign fresh_next = take && ((held == 2'd0) || (fetch_go && (held == 2'd1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_held <= 1'b0;
      fresh     <= 1'b0;
    end else begin
      wait_held <= wait_next;
      fresh     <= fresh_next;
    end
  end

  assign fetch_wait = wait_held || (fresh && taken_busy);

  // Held requests, with the late go resolved last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'd0;
    end else if (take && !fetch_go) begin
      held <= held + 2'd1;
    end else if (fetch_go && !take) begin
      held <= held - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      case (held)
        2'd0:    ready_q <= 1'b1;
        2'd1:    ready_q <= fetch_go || !take;
        default: ready_q <= fetch_go && !take;
      endcase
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

  // Check that no more than two requests are held
  always_ff @(posedge clk) begin
    if (reset_applied && rst_n) begin
      assert (held <= 2'd2);
    end
  end

  // Check that the wait flag is exactly a held request on a busy line
  always_ff @(posedge clk) begin
    if (reset_applied && rst_n) begin
      assert (fetch_wait == (fetch_held && line_busy));
    end
  end

  // Check that the oldest request passes within ten cycles of waiting while
  // its line is not under rewrite
  int free_wait = 0;

  always_ff @(posedge clk) begin
    if (!rst_n || fetch_go || line_busy) begin
      free_wait <= 0;
    end else if (held != 2'd0) begin
      free_wait <= free_wait + 1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_applied && rst_n) begin
      assert (free_wait <= 10);
    end
  end
`endif

  // Fetch output register by the south pins
  wcu_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (return_valid[0]),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    fetch_rsp_data <= return_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_rsp_valid <= 1'b0;
    end else begin
      fetch_rsp_valid <= &return_valid;
    end
  end

endmodule
