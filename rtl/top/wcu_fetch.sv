// Fetch path

module wcu_fetch (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          fetch_req_valid,
  output logic          fetch_req_ready,
  input  logic [7:0]    fetch_req_line,
  output logic [7:0]    check_line,
  input  logic          line_busy,
  input  logic          start_pending,
  output logic          fetch_go,
  output logic [7:0]    fetch_line,
  input  logic [3:0]    return_valid,
  input  logic [1151:0] return_data,
  output logic          fetch_rsp_valid,
  output logic [1151:0] fetch_rsp_data
);

  logic       ready_q;
  logic       take;
  logic       port_valid;
  logic [7:0] port_line;
  logic       wait_valid;
  logic [7:0] wait_line;
  logic [1:0] held_next;
  logic       output_clk;

  // Ready flop, forced low in reset
  assign fetch_req_ready = ready_q && rst_n;
  assign take            = fetch_req_valid && fetch_req_ready;

  // Check the oldest held request: the wait register, else the request register
  assign check_line = wait_valid ? wait_line : port_line;
  assign fetch_line = check_line;
  assign fetch_go   = (wait_valid || port_valid) && !line_busy && !start_pending;

  // Request register beside the pins
  always_ff @(posedge clk) begin
    if (take) begin
      port_line <= fetch_req_line;
    end
  end

  // A request that cannot go moves to the wait register, because the ready
  // flop lets one more request in before it falls
  always_ff @(posedge clk) begin
    if (!wait_valid || fetch_go) begin
      wait_line <= port_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      wait_valid <= 1'b0;
    end else begin
      if (wait_valid) begin
        wait_valid <= !fetch_go || port_valid;
        port_valid <= take || (port_valid && !fetch_go);
      end else begin
        wait_valid <= port_valid && !fetch_go;
        port_valid <= take;
      end
    end
  end

  // Keep a place for the request that the ready flop may still let in
  assign held_next = {1'b0, wait_valid} + {1'b0, port_valid} + {1'b0, take} - {1'b0, fetch_go};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (held_next <= 2'd1);
    end
  end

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
