// Register ring station

module wcu_ring_station (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_live,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic        req_toggle,
  output logic [1:0]  req_op,
  output logic [5:0]  req_index,
  output logic [27:0] req_data,
  input  logic        ack_toggle,
  input  logic [27:0] rsp_data
);

  logic        crossing_rst_n;
  logic        ack_seen;
  logic        pending;
  logic        waiting;
  logic [1:0]  wait_status;
  logic [27:0] wait_data;

  logic        is_response;
  logic [2:0]  hop;
  logic [3:0]  op;
  logic [5:0]  index;
  logic        for_unit;
  logic        busy;
  logic        accept;
  logic        answer_now;
  logic [1:0]  answer_status;
  logic        forward;
  logic        done;
  logic        abort;
  logic        send_waiting;

  // Release the ring half of the crossing with the station
  assign crossing_rst_n = core_live & ring_rst_n;

  // Synchronize the acknowledge toggle
  wcu_sync_bit u_ack_sync (
    .clk   (ring_clk),
    .rst_n (crossing_rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  // Decode the arriving packet
  assign is_response = ring_in_data[47];
  assign hop         = ring_in_data[46:44];
  assign op          = ring_in_data[43:40];
  assign index       = ring_in_data[39:34];
  assign for_unit    = ring_in_valid && !is_response && (hop == 3'd0);
  assign forward     = ring_in_valid && (is_response || (hop != 3'd0));

  // Take or answer a request for this unit
  assign busy       = pending || waiting;
  assign accept     = for_unit && core_live && !busy && (op[3:2] == 2'b00);
  assign answer_now = for_unit && !accept;

  always_comb begin
    if (!core_live) begin
      answer_status = 2'd2;
    end else if (busy) begin
      answer_status = 2'd1;
    end else begin
      answer_status = 2'd3;
    end
  end

  // Finish the request in progress
  assign done         = pending && core_live && (ack_seen == req_toggle);
  assign abort        = pending && !core_live;
  assign send_waiting = waiting && !ring_in_valid;

  // Request toggle
  always_ff @(posedge ring_clk) begin
    if (!crossing_rst_n) begin
      req_toggle <= 1'b0;
    end else if (accept) begin
      req_toggle <= !req_toggle;
    end
  end

  // Held request
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      req_op    <= op[1:0];
      req_index <= index;
      req_data  <= ring_in_data[27:0];
    end
  end

  // Progress flags
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (accept) begin
        pending <= 1'b1;
      end else if (done || abort) begin
        pending <= 1'b0;
      end
      if (done || abort) begin
        waiting <= 1'b1;
      end else if (send_waiting) begin
        waiting <= 1'b0;
      end
    end
  end

  // Completed response
  always_ff @(posedge ring_clk) begin
    if (done) begin
      wait_status <= 2'd0;
      wait_data   <= rsp_data;
    end else if (abort) begin
      wait_status <= 2'd2;
      wait_data   <= 28'd0;
    end
  end

`ifndef SYNTHESIS
  // Judge the checks only once reset has acted, since a random start may hold any state
  logic reset_applied = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (!crossing_rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  // Check that no acknowledge arrives while nothing is pending
  always_ff @(posedge ring_clk) begin
    if (reset_applied && crossing_rst_n && !pending) begin
      assert (ack_seen == req_toggle);
    end
  end
`endif

  // Output slot
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward || answer_now || send_waiting;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward && is_response) begin
      ring_out_data <= ring_in_data;
    end else if (forward) begin
      ring_out_data <= {1'b0, hop - 3'd1, ring_in_data[43:0]};
    end else if (answer_now) begin
      ring_out_data <= {1'b1, 3'd0, op, index, answer_status, 32'd0};
    end else begin
      ring_out_data <= {1'b1, 3'd0, 2'b00, req_op, req_index, wait_status, 4'd0, wait_data};
    end
  end

endmodule
