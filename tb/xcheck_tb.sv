// Bowfin-WCU four-state control output check

`timescale 1ns/1ps

module xcheck_tb;

  logic          clk;
  logic          rst_n;
  logic          wt_valid;
  logic          wt_ready;
  logic [2047:0] wt_data;
  logic [5:0]    wt_desc;
  logic          wt_last;
  logic          mask_valid;
  logic          mask_ready;
  logic [127:0]  mask_data;
  logic          mask_last;
  logic          fetch_req_valid;
  logic          fetch_req_ready;
  logic [7:0]    fetch_req_line;
  logic          fetch_rsp_valid;
  logic [1151:0] fetch_rsp_data;
  logic          ring_clk;
  logic          ring_rst_n;
  logic          ring_in_valid;
  logic [47:0]   ring_in_data;
  logic          ring_out_valid;
  logic [47:0]   ring_out_data;
  logic          test_mode;
  logic          scan_en;
  logic [5:0]    scan_in;
  logic [5:0]    scan_out;

  bowfin_wcu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .wt_valid        (wt_valid),
    .wt_ready        (wt_ready),
    .wt_data         (wt_data),
    .wt_desc         (wt_desc),
    .wt_last         (wt_last),
    .mask_valid      (mask_valid),
    .mask_ready      (mask_ready),
    .mask_data       (mask_data),
    .mask_last       (mask_last),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_line  (fetch_req_line),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_data  (fetch_rsp_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  integer errors;
  integer core_checks;
  integer ring_checks;
  integer core_edges_in_reset;
  integer ring_edges_in_reset;
  integer responses;
  integer ring_responses;
  reg [127:0] masks [0:3];

  initial begin
    clk = 1'b0;
    forever #0.4715 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Check core control outputs once the reset has acted
  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges_in_reset = core_edges_in_reset + 1;
    end
    if (core_edges_in_reset >= 2) begin
      core_checks = core_checks + 1;
      if ((^{wt_ready, mask_ready, fetch_req_ready, fetch_rsp_valid, scan_out}) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 20) begin
          $display("ERROR: %0.3f ns: core control output unknown: wt_ready %b mask_ready %b fetch_req_ready %b fetch_rsp_valid %b scan_out %b",
                   $realtime, wt_ready, mask_ready, fetch_req_ready, fetch_rsp_valid, scan_out);
        end
      end
      if (fetch_rsp_valid === 1'b1) begin
        responses = responses + 1;
      end
    end
  end

  // Check ring control outputs once the ring reset has acted
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_edges_in_reset = ring_edges_in_reset + 1;
    end
    if (ring_edges_in_reset >= 2) begin
      ring_checks = ring_checks + 1;
      if ((^ring_out_valid) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 20) begin
          $display("ERROR: %0.3f ns: ring_out_valid unknown", $realtime);
        end
      end
      if (ring_out_valid === 1'b1) begin
        ring_responses = ring_responses + 1;
      end
    end
  end

  task ring_packet(input [47:0] packet);
    begin
      @(posedge ring_clk);
      #1.0;
      ring_in_valid = 1'b1;
      ring_in_data = packet;
      @(posedge ring_clk);
      #1.0;
      ring_in_valid = 1'b0;
      ring_in_data = {48{1'bx}};
      repeat (12) @(posedge ring_clk);
    end
  endtask

  // Build a legal 2:4 mask word and drive X on every weight that it drops
  task beat(input integer number, input integer last);
    integer i;
    begin
      wt_valid = 1'b1;
      wt_desc = 6'd0;
      wt_last = last;
      for (i = 0; i < 128; i = i + 1) begin
        if (masks[number][i]) begin
          wt_data[16*i +: 16] = $urandom;
        end else begin
          wt_data[16*i +: 16] = 16'hxxxx;
        end
      end
      @(posedge clk);
      while (wt_ready !== 1'b1) @(posedge clk);
      #0.2;
      wt_valid = 1'b0;
      wt_data = {2048{1'bx}};
      wt_desc = 6'bx;
      wt_last = 1'bx;
    end
  endtask

  initial begin
    integer i;
    integer g;
    errors = 0;
    core_checks = 0;
    ring_checks = 0;
    core_edges_in_reset = 0;
    ring_edges_in_reset = 0;
    responses = 0;
    ring_responses = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 6'b0;
    wt_valid = 1'b0;
    wt_data = {2048{1'bx}};
    wt_desc = 6'bx;
    wt_last = 1'bx;
    mask_valid = 1'b0;
    mask_data = {128{1'bx}};
    mask_last = 1'bx;
    fetch_req_valid = 1'b0;
    fetch_req_line = 8'bx;
    ring_in_valid = 1'b0;
    ring_in_data = {48{1'bx}};
    for (i = 0; i < 4; i = i + 1) begin
      for (g = 0; g < 32; g = g + 1) begin
        masks[i][4*g +: 4] = (g + i) % 3 == 0 ? 4'b0101 : ((g + i) % 3 == 1 ? 4'b1010 : 4'b0011);
      end
    end

    // Release the ring, then the core
    $display("xcheck: resets");
    repeat (3) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    #30.0;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // Write descriptor 0 for a four-beat row at slot 0
    $display("xcheck: ring write of descriptor 0 and status read");
    ring_packet({1'b0, 3'd0, 4'd1, 6'd0, 2'b00, 4'd0, 4'd1, 12'd64, 12'd0});
    ring_packet({1'b0, 3'd2, 4'd2, 6'd0, 2'b00, 32'bx});
    ring_packet({1'b0, 3'd0, 4'd2, 6'd0, 2'b00, 32'bx});

    // Stream four masks and four beats
    $display("xcheck: one row of four beats");
    for (i = 0; i < 4; i = i + 1) begin
      @(posedge clk);
      #0.2;
      mask_valid = 1'b1;
      mask_data = masks[i];
      mask_last = i == 3;
      @(posedge clk);
      while (mask_ready !== 1'b1) @(posedge clk);
      #0.2;
      mask_valid = 1'b0;
      mask_data = {128{1'bx}};
      mask_last = 1'bx;
    end
    for (i = 0; i < 4; i = i + 1) begin
      @(posedge clk);
      #0.2;
      beat(i, i == 3);
    end
    repeat (40) @(posedge clk);

    // Fetch the row's lines and one line never written
    $display("xcheck: fetches");
    for (i = 0; i < 6; i = i + 1) begin
      @(posedge clk);
      #0.2;
      fetch_req_valid = 1'b1;
      fetch_req_line = i == 5 ? 8'd200 : i;
      @(posedge clk);
      while (fetch_req_ready !== 1'b1) @(posedge clk);
      #0.2;
      fetch_req_valid = 1'b0;
      fetch_req_line = 8'bx;
    end
    repeat (30) @(posedge clk);
    ring_packet({1'b0, 3'd0, 4'd2, 6'd0, 2'b00, 32'bx});

    // A core reset alone, then traffic again
    $display("xcheck: core reset and a second fetch");
    #0.3;
    rst_n = 1'b0;
    #30.0;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #0.2;
    fetch_req_valid = 1'b1;
    fetch_req_line = 8'd1;
    @(posedge clk);
    while (fetch_req_ready !== 1'b1) @(posedge clk);
    #0.2;
    fetch_req_valid = 1'b0;
    fetch_req_line = 8'bx;
    repeat (30) @(posedge clk);

    $display("xcheck: %0d core edges and %0d ring edges checked, %0d fetch responses, %0d ring packets out",
             core_checks, ring_checks, responses, ring_responses);
    if (responses != 7) begin
      errors = errors + 1;
      $display("ERROR: %0d fetch responses, expected 7", responses);
    end
    if (ring_responses != 4) begin
      errors = errors + 1;
      $display("ERROR: %0d ring packets out, expected 4", ring_responses);
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000.0;
    $display("ERROR: watchdog");
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
