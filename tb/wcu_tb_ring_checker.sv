// Register ring checker for the Bowfin-WCU testbench

`timescale 1ns/1ps

module wcu_tb_ring_checker (
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        ring_in_valid,
  input logic [47:0] ring_in_data,
  input logic        ring_out_valid,
  input logic [47:0] ring_out_data,
  input logic        core_reset_recent
);

  localparam int ReportLimit = 30;

  int     errors;
  longint edge_count;
  bit     reset_seen;

  // Last response of this unit
  int          response_count;
  logic [3:0]  response_op;
  logic [5:0]  response_index;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  bit          response_immediate;
  int          forwarded_count;
  logic [11:0] response_log [$];

  // Request in progress
  bit         in_progress;
  logic [3:0] progress_op;
  logic [5:0] progress_index;
  bit         progress_core_reset;

  bit          trace;
  bit          previous_reset;
  bit          previous_valid;
  logic [47:0] previous_data;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ReportLimit) begin
      $display("ERROR: %0.3f ns, ring edge %0d: %s", $realtime, edge_count, message);
    end
  endfunction

  function automatic bit for_this_unit(input logic [47:0] packet);
    return !packet[47] && packet[46:44] == 3'd0;
  endfunction

  function automatic logic [47:0] forwarded(input logic [47:0] packet);
    if (packet[47]) begin
      return packet;
    end
    return {packet[47], packet[46:44] - 3'd1, packet[43:0]};
  endfunction

  function automatic void record_response(input logic [47:0] packet, input bit immediate);
    response_op = packet[43:40];
    response_index = packet[39:34];
    response_status = packet[33:32];
    response_data = packet[31:0];
    response_immediate = immediate;
    response_count++;
    response_log.push_back(packet[43:32]);
    if (!packet[47] || packet[46:44] != 3'd0) begin
      fail($sformatf("malformed response %h", packet));
    end
    if (packet[33:32] == 2'd0) begin
      if ((packet[43:40] == 4'd1 || packet[43:40] == 4'd3) && packet[31:0] != 32'd0) begin
        fail($sformatf("write response carries data %h", packet[31:0]));
      end
      if (packet[43:40] == 4'd0 && packet[31:28] != 4'd0) begin
        fail($sformatf("descriptor read carries bits above 27: %h", packet[31:0]));
      end
      if (packet[43:40] == 4'd2 && packet[31:5] != 27'd0) begin
        fail($sformatf("status read carries bits above 4: %h", packet[31:0]));
      end
    end
  endfunction

  initial begin
    errors = 0;
    edge_count = 0;
    reset_seen = 0;
    response_count = 0;
    response_op = '0;
    response_index = '0;
    response_status = '0;
    response_data = '0;
    response_immediate = 0;
    forwarded_count = 0;
    in_progress = 0;
    progress_op = '0;
    progress_index = '0;
    progress_core_reset = 0;
    trace = $test$plusargs("ring_trace");
    previous_reset = 1;
    previous_valid = 0;
    previous_data = '0;
  end

  always @(posedge ring_clk) begin
    edge_count++;
    if (trace) begin
      $display("ring edge %0d: rst %b in %b %h out %b %h, in progress %b", edge_count, ring_rst_n,
               ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, in_progress);
    end
    if (in_progress && core_reset_recent) begin
      progress_core_reset = 1;
    end

    if (reset_seen) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown");
      end

      // Check the slot that leaves against the one that arrived an edge ago
      if (previous_reset) begin
        if (ring_out_valid !== 1'b0) begin
          fail("ring_out_valid high after an edge in ring reset");
        end
      end else if (previous_valid && !for_this_unit(previous_data)) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== forwarded(previous_data)) begin
          fail($sformatf("packet %h not forwarded: out valid %b data %h", previous_data, ring_out_valid, ring_out_data));
        end else begin
          forwarded_count++;
        end
      end else if (previous_valid) begin
        if (ring_out_valid) begin
          if (ring_out_data[43:40] != previous_data[43:40] || ring_out_data[39:34] != previous_data[39:34]) begin
            fail($sformatf("slot after request %h carries %h", previous_data, ring_out_data));
          end
          case (ring_out_data[33:32])
            2'd0: fail($sformatf("request %h answered done in its own slot", previous_data));
            2'd1: if (!in_progress) fail($sformatf("request %h answered busy with nothing in progress", previous_data));
            2'd2: if (!core_reset_recent) fail($sformatf("request %h answered core reset outside a core reset", previous_data));
            2'd3: if (previous_data[43:40] < 4'd4) fail($sformatf("request %h answered unknown operation", previous_data));
            default: ;
          endcase
          // The station's view of a core reset outlasts rst_n by two edges, and it takes
          // precedence over busy
          if (ring_out_data[33:32] != 2'd1 && !(ring_out_data[33:32] == 2'd2 && core_reset_recent) && in_progress) begin
            fail($sformatf("request %h during another request answered with status %0d", previous_data, ring_out_data[33:32]));
          end
          record_response(ring_out_data, 1);
        end else begin
          if (in_progress) begin
            fail($sformatf("request %h accepted while %0d/%0d is in progress", previous_data, progress_op, progress_index));
          end
          if (previous_data[43:40] > 4'd3) begin
            fail($sformatf("request %h with an unknown operation accepted", previous_data));
          end
          in_progress = 1;
          progress_op = previous_data[43:40];
          progress_index = previous_data[39:34];
          progress_core_reset = core_reset_recent;
        end
      end else if (ring_out_valid) begin
        if (!in_progress) begin
          fail($sformatf("response %h without a request", ring_out_data));
        end else begin
          if (ring_out_data[43:40] != progress_op || ring_out_data[39:34] != progress_index) begin
            fail($sformatf("response %h does not match request %0d/%0d", ring_out_data, progress_op, progress_index));
          end
          if (ring_out_data[33:32] == 2'd2 && !progress_core_reset) begin
            fail($sformatf("response %h gives core reset without one", ring_out_data));
          end
          if (ring_out_data[33:32] == 2'd1 || ring_out_data[33:32] == 2'd3) begin
            fail($sformatf("accepted request answered with status %0d", ring_out_data[33:32]));
          end
        end
        in_progress = 0;
        record_response(ring_out_data, 0);
      end
    end

    // A ring reset drops whatever was taken, so its response is never sent
    if (ring_rst_n === 1'b0) begin
      reset_seen = 1;
      in_progress = 0;
    end
    previous_reset = ring_rst_n !== 1'b1;
    previous_valid = ring_in_valid === 1'b1;
    previous_data = ring_in_data;
  end

endmodule
