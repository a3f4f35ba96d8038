// Core side of the ring crossing

module wcu_ring_core (
  input  logic        clk,
  input  logic        crossing_rst_n,
  input  logic        req_toggle,
  input  logic [1:0]  req_op,
  input  logic [5:0]  req_index,
  input  logic [27:0] req_data,
  output logic        ack_toggle,
  output logic [27:0] rsp_data,
  output logic        table_req,
  output logic        table_write,
  output logic [5:0]  table_index,
  output logic [27:0] table_wdata,
  input  logic        table_grant,
  input  logic [27:0] table_rdata,
  input  logic [4:0]  error_status,
  output logic        error_clear,
  output logic [4:0]  error_clear_bits
);

  logic req_seen;
  logic active;
  logic read_wait;
  logic finish;

  // Synchronize the request toggle
  wcu_sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     (req_toggle),
    .q     (req_seen)
  );

  assign active = (req_seen != ack_toggle);

  // Descriptor operations go through the table
  assign table_req   = active && !req_op[1] && !read_wait;
  assign table_write = req_op[0];
  assign table_index = req_index;
  assign table_wdata = req_data;

  // Status operations finish at once
  assign error_clear      = active && (req_op == 2'd3);
  assign error_clear_bits = req_data[4:0];

  assign finish = active && (req_op[1] || read_wait || (table_grant && req_op[0]));

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      read_wait  <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      read_wait <= table_grant && !req_op[0];
      if (finish) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

`ifndef SYNTHESIS
  // Judge the checks only once reset has acted, since a random start may hold any state
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  // Check that the request toggle holds while a read is carried out
  always_ff @(posedge clk) begin
    if (reset_applied && crossing_rst_n && read_wait) begin
      assert (active);
    end
  end
`endif

  // Held response
  always_ff @(posedge clk) begin
    if (finish) begin
      case (req_op)
        2'd0:    rsp_data <= table_rdata;
        2'd2:    rsp_data <= {23'd0, error_status};
        default: rsp_data <= 28'd0;
      endcase
    end
  end

endmodule
