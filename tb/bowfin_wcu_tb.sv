// Bowfin-WCU top-level testbench

`timescale 1ns/1ps

module bowfin_wcu_tb;

  typedef struct {
    logic [2047:0] data;
    logic [5:0]    desc;
    logic          last;
  } beat_t;

  typedef struct {
    logic [127:0] data;
    logic         last;
  } mask_word_t;

  typedef struct {
    bit          valid;
    logic [47:0] data;
  } ring_slot_t;

  localparam int MaskExact = 0;
  localparam int MaskRandom = 1;
  localparam int MaskZero = 2;

  localparam int OpReadDescriptor = 0;
  localparam int OpWriteDescriptor = 1;
  localparam int OpReadStatus = 2;
  localparam int OpClearStatus = 3;

  // Ports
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

  // Core reset as the ring side may still see it
  int  ring_edges_since_core_release;
  wire core_reset_recent = !rst_n || ring_edges_since_core_release < 6;

  wcu_tb_checker u_checker (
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
    .scan_out        (scan_out)
  );

  wcu_tb_ring_checker u_ring_checker (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .core_reset_recent (core_reset_recent)
  );

  // Run settings
  string test_name;
  int    seed;
  real   clk_period_ns;
  real   clk_high_ns;
  real   clk_low_ns;
  real   drive_delay_ns;
  real   ring_phase_ns;
  real   watchdog_ns;
  int    tb_errors;

  // Stimulus queues and knobs
  beat_t      beat_queue [$];
  mask_word_t mask_queue [$];
  int         fetch_queue [$];
  ring_slot_t ring_queue [$];
  bit         wt_presented;
  bit         mask_presented;
  bit         fetch_presented;
  bit         wt_hold;
  int         wt_gap_percent;
  int         mask_gap_percent;
  int         fetch_gap_percent;
  int         mask_last_percent;
  int         illegal_percent;
  bit         measure;
  int         measure_valid_cycles;
  int         measure_beats;
  int         fetch_stall_cycles;

  function automatic void error(input string message);
    tb_errors++;
    if (tb_errors <= 30) begin
      $display("ERROR: %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Settings and clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.943;
    void'($urandom(seed));
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    drive_delay_ns = clk_period_ns / 4.0;
    ring_phase_ns = 1.0 + real'($urandom_range(800)) / 100.0;
    clk = 1'b0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(ring_phase_ns);
    forever begin
      #5.0 ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 400000.0;
    #(watchdog_ns);
    $display("ERROR: watchdog expired after %0.0f ns in test %s", watchdog_ns, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_edges_since_core_release <= 0;
    end else if (ring_edges_since_core_release < 1000) begin
      ring_edges_since_core_release <= ring_edges_since_core_release + 1;
    end
  end

  // Ready outputs fall without waiting for an edge
  always @(negedge rst_n) begin
    #0.002;
    if (u_checker.reset_seen && (wt_ready !== 1'b0 || mask_ready !== 1'b0 || fetch_req_ready !== 1'b0)) begin
      error($sformatf("ready outputs still high 2 ps after rst_n fell (wt %b mask %b fetch %b)",
                      wt_ready, mask_ready, fetch_req_ready));
    end
  end

  // Weight ingress driver
  always @(posedge clk) begin
    if (wt_valid && wt_ready && beat_queue.size() > 0) begin
      void'(beat_queue.pop_front());
      wt_presented = 0;
    end
    if (measure) begin
      if (wt_valid && !wt_ready && measure_valid_cycles - measure_beats < 5) begin
        $display("workload: ingress held at edge %0d after %0d beats", u_checker.edge_count, measure_beats);
      end
      if (wt_valid) measure_valid_cycles++;
      if (wt_valid && wt_ready) measure_beats++;
    end
    #(drive_delay_ns);
    if (beat_queue.size() == 0 || wt_hold) begin
      wt_presented = 0;
    end else if (!wt_presented && $urandom_range(99) >= wt_gap_percent) begin
      wt_presented = 1;
    end
    wt_valid = wt_presented;
    if (wt_presented) begin
      wt_data = beat_queue[0].data;
      wt_desc = beat_queue[0].desc;
      wt_last = beat_queue[0].last;
    end
  end

  // Mask port driver
  always @(posedge clk) begin
    if (mask_valid && mask_ready && mask_queue.size() > 0) begin
      void'(mask_queue.pop_front());
      mask_presented = 0;
    end
    #(drive_delay_ns);
    if (mask_queue.size() == 0) begin
      mask_presented = 0;
    end else if (!mask_presented && $urandom_range(99) >= mask_gap_percent) begin
      mask_presented = 1;
    end
    mask_valid = mask_presented;
    if (mask_presented) begin
      mask_data = mask_queue[0].data;
      mask_last = mask_queue[0].last;
    end
  end

  // Fetch request driver
  always @(posedge clk) begin
    if (fetch_req_valid && fetch_req_ready && fetch_queue.size() > 0) begin
      void'(fetch_queue.pop_front());
      fetch_presented = 0;
    end
    if (fetch_req_valid && !fetch_req_ready && rst_n) begin
      fetch_stall_cycles++;
    end
    #(drive_delay_ns);
    if (fetch_queue.size() == 0) begin
      fetch_presented = 0;
    end else if (!fetch_presented && $urandom_range(99) >= fetch_gap_percent) begin
      fetch_presented = 1;
    end
    fetch_req_valid = fetch_presented;
    if (fetch_presented) begin
      fetch_req_line = 8'(fetch_queue[0]);
    end
  end

  // Ring driver, one slot per edge
  always @(posedge ring_clk) begin
    ring_slot_t slot;
    #1.0;
    if (ring_queue.size() > 0) begin
      slot = ring_queue.pop_front();
      ring_in_valid = slot.valid;
      ring_in_data = slot.data;
    end else begin
      ring_in_valid = 1'b0;
    end
  end

  // Stimulus helpers

  function automatic logic [15:0] random_weight();
    /*verilator no_inline_task*/
    logic [15:0] weight;
    weight[15] = 1'($urandom_range(1));
    weight[14:7] = 8'(116 + $urandom_range(10));
    weight[6:0] = 7'($urandom);
    return weight;
  endfunction

  function automatic logic [2047:0] random_beat_data();
    /*verilator no_inline_task*/
    logic [2047:0] data;
    for (int i = 0; i < 128; i++) begin
      data[16*i +: 16] = random_weight();
    end
    return data;
  endfunction

  function automatic logic [3:0] group_mask(input int kind, input int illegal_chance);
    /*verilator no_inline_task*/
    logic [3:0] pairs [6];
    logic [3:0] illegal [5];
    int         pick;
    pairs = '{4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010, 4'b1100};
    illegal = '{4'b0111, 4'b1011, 4'b1101, 4'b1110, 4'b1111};
    if (kind == MaskZero) begin
      return 4'b0000;
    end
    if (kind == MaskExact) begin
      return pairs[$urandom_range(5)];
    end
    pick = $urandom_range(99);
    if (pick < illegal_chance) begin
      return illegal[$urandom_range(4)];
    end
    if (pick < 70) begin
      return pairs[$urandom_range(5)];
    end
    if (pick < 90) begin
      return 4'(1 << $urandom_range(3));
    end
    return 4'b0000;
  endfunction

  function automatic logic [127:0] make_mask(input int kind, input int zero_slice, input int illegal_chance);
    /*verilator no_inline_task*/
    logic [127:0] mask;
    for (int g = 0; g < 32; g++) begin
      mask[4*g +: 4] = group_mask(kind, illegal_chance);
    end
    if (zero_slice >= 0) begin
      mask[32*zero_slice +: 32] = '0;
    end
    return mask;
  endfunction

  function automatic void push_mask(input logic [127:0] mask);
    mask_word_t word;
    word.data = mask;
    word.last = $urandom_range(99) < mask_last_percent;
    mask_queue.push_back(word);
  endfunction

  function automatic void queue_row(input int desc, input int beats, input int kind, input int zero_slice);
    beat_t beat;
    for (int b = 0; b < beats; b++) begin
      beat.data = random_beat_data();
      beat.desc = 6'(desc);
      beat.last = b == beats - 1;
      beat_queue.push_back(beat);
      push_mask(make_mask(kind, zero_slice, illegal_percent));
    end
  endfunction

  function automatic logic [47:0] ring_request(input int hop, input int op, input int index, input logic [31:0] data);
    /*verilator no_inline_task*/
    return {1'b0, 3'(hop), 4'(op), 6'(index), 2'b00, data};
  endfunction

  function automatic void push_ring(input bit valid, input logic [47:0] data);
    ring_slot_t slot;
    slot.valid = valid;
    slot.data = data;
    ring_queue.push_back(slot);
  endfunction

  // Packets for other stations, requests and responses, back to back
  function automatic void push_foreign(input int count);
    logic [47:0] packet;
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(1) == 0) begin
        packet = ring_request(1 + $urandom_range(6), $urandom_range(3), $urandom_range(63), $urandom);
      end else begin
        packet = {1'b1, 3'($urandom_range(7)), 4'($urandom_range(3)), 6'($urandom_range(63)), 2'($urandom_range(3)), 32'($urandom)};
      end
      push_ring(1, packet);
    end
  endfunction

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_clocks(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_ingress_idle();
    while (beat_queue.size() != 0 || wt_valid) @(posedge clk);
  endtask

  task automatic wait_fetches_idle();
    while (fetch_queue.size() != 0 || fetch_req_valid || u_checker.pending_fetches.size() != 0) @(posedge clk);
  endtask

  // Let every taken row reach the banks
  task automatic quiesce(input int extra);
    wait_ingress_idle();
    wait_fetches_idle();
    clocks(80 + extra);
  endtask

  task automatic ring_access(input int op, input int index, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data);
    int count_before;
    int waited;
    count_before = u_ring_checker.response_count;
    push_ring(1, ring_request(0, op, index, data));
    waited = 0;
    while (u_ring_checker.response_count == count_before && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    #0.1;
    if (u_ring_checker.response_count == count_before) begin
      error($sformatf("no ring response to operation %0d index %0d", op, index));
      status = 2'd3;
      read_data = '0;
    end else begin
      status = u_ring_checker.response_status;
      read_data = u_ring_checker.response_data;
    end
  endtask

  // Repeat an access while the unit answers busy or core reset
  task automatic ring_access_done(input int op, input int index, input logic [31:0] data, output logic [31:0] read_data);
    logic [1:0] status;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_access(op, index, data, status, read_data);
      if (op == OpWriteDescriptor && status == 2'd2) begin
        u_checker.set_descriptor(index, u_checker.descriptor_value[index], 0);
      end
      if (status == 2'd0) begin
        return;
      end
      if (status == 2'd3) begin
        error($sformatf("operation %0d answered with status 3", op));
        return;
      end
      ring_clocks(4);
    end
    error($sformatf("operation %0d index %0d never completed", op, index));
  endtask

  task automatic write_descriptor(input int index, input int base, input int length, input int tile);
    logic [27:0] value;
    logic [31:0] unused;
    value = {4'(tile), 12'(length), 12'(base)};
    ring_access_done(OpWriteDescriptor, index, {4'b0, value}, unused);
    u_checker.set_descriptor(index, value, 1);
  endtask

  task automatic check_descriptor(input int index);
    logic [31:0] read_data;
    ring_access_done(OpReadDescriptor, index, 32'($urandom), read_data);
    if (u_checker.descriptor_known[index] && read_data[27:0] !== u_checker.descriptor_value[index]) begin
      error($sformatf("descriptor %0d reads %h, expected %h", index, read_data[27:0], u_checker.descriptor_value[index]));
    end
  endtask

  task automatic check_status(input string where);
    logic [31:0] read_data;
    ring_access_done(OpReadStatus, 0, 32'($urandom), read_data);
    if (read_data[4:0] !== u_checker.status_expected) begin
      error($sformatf("%s: error status %b, expected %b", where, read_data[4:0], u_checker.status_expected));
    end
  endtask

  task automatic clear_status(input logic [4:0] bits);
    logic [31:0] unused;
    ring_access_done(OpClearStatus, 0, {27'($urandom), bits}, unused);
    u_checker.clear_status(bits);
  endtask

  // Fetch every line that holds known slots
  task automatic fetch_all_lines();
    for (int line = 0; line < 256; line++) begin
      if (u_checker.line_known[line] != '0) begin
        fetch_queue.push_back(line);
      end
    end
    wait_fetches_idle();
  endtask

  // Drop what a core reset loses from the stimulus
  function automatic void flush_core_stimulus();
    beat_queue.delete();
    mask_queue.delete();
    fetch_queue.delete();
  endfunction

  // Keep every valid high through the reset with fresh stimulus for the first cycle after it
  task automatic core_reset_refill(input real length_ns);
    rst_n = 1'b0;
    flush_core_stimulus();
    queue_row($urandom_range(7), 2, MaskRandom, -1);
    fetch_queue.push_back($urandom_range(255));
    fetch_queue.push_back($urandom_range(255));
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // Assert clear of the clock edge, in the middle of a cycle
  task automatic core_reset(input real length_ns);
    #(clk_period_ns * 0.37);
    rst_n = 1'b0;
    flush_core_stimulus();
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // Ring reset, synchronous to ring_clk, low for a number of edges. The packets in
  // ring_after_reset are driven into the first cycle after it, and every change is
  // made 2 ns after an edge to stay clear of the ring driver at 1 ns.
  logic [47:0] ring_after_reset [$];

  task automatic ring_reset(input int edges);
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b0;
    ring_clocks(edges - 1);
    #2.0;
    while (ring_after_reset.size() > 0) push_ring(1, ring_after_reset.pop_front());
    ring_clocks(1);
    #2.0;
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (!(mask_ready || fetch_req_ready) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 200) error("core ports never became ready after reset");
  endtask

  // Reset both domains at the start of every run
  task automatic start_run();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_clocks(3);
    #2.0;
    ring_rst_n = 1'b1;
    #20.0;
    rst_n = 1'b1;
    wait_core_ready();
    ring_clocks(2);
  endtask

  // Runs

  task automatic run_workload();
    int figure;
    int lines [$];
    $display("workload: writing eight aligned descriptors");
    for (int i = 0; i < 8; i++) begin
      write_descriptor(i, 512 * i, 512, i);
    end

    // Throughput phase over one staging buffer of masks, queued ahead of the beats
    $display("workload: throughput phase, 8 row blocks of 32 beats");
    wt_hold = 1;
    for (int row = 0; row < 8; row++) begin
      queue_row(row, 32, MaskExact, -1);
    end
    clocks(300);
    measure = 1;
    wt_hold = 0;
    wait_ingress_idle();
    measure = 0;
    figure = measure_valid_cycles == 0 ? 0 : (1000 * measure_beats) / measure_valid_cycles;
    $display("workload: %0d beats in %0d cycles with wt_valid high", measure_beats, measure_valid_cycles);
    $display("FIGURE beats_per_kcycle %0d", figure);
    if (figure < 1000) error($sformatf("ingress took %0d beats in %0d cycles, not one a cycle", measure_beats, measure_valid_cycles));

    // Fetch phase with no rewrite in flight
    quiesce(40);
    $display("workload: fetch phase, 96 back-to-back fetches");
    u_checker.reset_latency();
    u_checker.check_latency_exact = 1;
    fetch_stall_cycles = 0;
    for (int i = 0; i < 96; i++) begin
      fetch_queue.push_back((i * 37 + 11) % 256);
    end
    wait_fetches_idle();
    u_checker.check_latency_exact = 0;
    if (fetch_stall_cycles != 0) error($sformatf("fetch_req_ready low for %0d cycles with no line under rewrite", fetch_stall_cycles));
    if (u_checker.latency_count < 64) begin
      error($sformatf("only %0d fetch latencies measured", u_checker.latency_count));
    end else begin
      $display("FIGURE fetch_latency_cycles %0d", u_checker.latency_max);
    end

    // Mixed traffic with fetches beside the rows
    $display("workload: mixed phase, 8 row blocks with fetches");
    fetch_gap_percent = 85;
    for (int row = 0; row < 8; row++) begin
      queue_row((row + 3) % 8, 32, MaskExact, -1);
      for (int i = 0; i < 4; i++) fetch_queue.push_back($urandom_range(255));
    end
    quiesce(40);
    fetch_gap_percent = 0;
    check_status("workload");
  endtask

  task automatic random_descriptors(input int count);
    int base;
    int length;
    for (int i = 0; i < count; i++) begin
      base = $urandom_range(4095);
      if (i < 2) base = 4000 + $urandom_range(95);
      case ($urandom_range(9))
        0: length = 0;
        1: length = 600 + $urandom_range(1400);
        2, 3: length = 16 * (1 + $urandom_range(7));
        default: length = 1 + $urandom_range(200);
      endcase
      write_descriptor(i, base, length, $urandom_range(15));
    end
  endtask

  task automatic run_random();
    int desc;
    int beats;
    int length;
    $display("random: writing 16 random descriptors");
    random_descriptors(16);
    illegal_percent = 2;
    mask_last_percent = 5;
    for (int row = 0; row < 48; row++) begin
      if (row % 8 == 0) begin
        wt_gap_percent = $urandom_range(2) * 20;
        mask_gap_percent = $urandom_range(2) * 20;
        fetch_gap_percent = 50 + $urandom_range(45);
        $display("random: rows %0d to %0d, gaps wt %0d%% mask %0d%%", row, row + 7, wt_gap_percent, mask_gap_percent);
      end
      desc = $urandom_range(15);
      length = int'(u_checker.descriptor_value[desc][23:12]);
      beats = 1 + $urandom_range((length + 15) / 16 + 1);
      if (beats > 8) beats = 1 + $urandom_range(7);

      // Rows back to back or apart
      if ($urandom_range(1) == 0) begin
        wait_ingress_idle();
        clocks(1 + $urandom_range(25));
      end
      queue_row(desc, beats, MaskRandom, $urandom_range(9) == 0 ? $urandom_range(3) : -1);
      for (int i = 0; i < $urandom_range(3); i++) fetch_queue.push_back($urandom_range(255));

      // Check the error status at quiet points and clear part of it
      if (row % 12 == 11) begin
        quiesce(length / 8);
        check_status($sformatf("random row %0d", row));
        clear_status(5'($urandom));
        check_status($sformatf("random row %0d after clear", row));
        write_descriptor($urandom_range(15), $urandom_range(4095), 1 + $urandom_range(300), 0);
      end
    end
    quiesce(300);
    $display("random: fetching every written line");
    fetch_gap_percent = 0;
    fetch_all_lines();
    check_status("random end");
  endtask

  task automatic run_hazard();
    $display("hazard: rows A (slots 8 to 519) and B (from 520) share line 32");
    write_descriptor(0, 8, 512, 1);
    write_descriptor(1, 520, 512, 2);
    write_descriptor(2, 0, 16, 0);
    queue_row(2, 1, MaskExact, -1);
    quiesce(0);
    for (int gap = 0; gap < 4; gap++) begin
      $display("hazard: A then B, %0d idle cycles between, line 32 fetched every cycle", gap * 20);
      for (int i = 0; i < 150 + gap * 20; i++) fetch_queue.push_back(32);
      queue_row(0, 32, MaskExact, -1);
      if (gap > 0) begin
        wait_ingress_idle();
        clocks(gap * 20);
      end
      queue_row(1, 32, MaskExact, -1);
      wait_ingress_idle();
      for (int i = 0; i < 60; i++) fetch_queue.push_back(32);
      quiesce(0);
    end

    // Sixteen one-beat rows share line 40
    $display("hazard: sixteen one-slot rows share line 40, fetched every cycle");
    for (int i = 0; i < 16; i++) write_descriptor(8 + i, 640 + i, 1, 0);
    for (int i = 0; i < 120; i++) fetch_queue.push_back(40);
    for (int i = 0; i < 16; i++) queue_row(8 + i, 1, MaskExact, -1);
    quiesce(0);
    fetch_queue.push_back(32);
    fetch_queue.push_back(40);
    quiesce(0);
    check_status("hazard");
  endtask

  task automatic run_credit();
    $display("credit: slice 1 mask zero for a row, then full-rate 2:4 rows");
    for (int i = 0; i < 4; i++) write_descriptor(i, 512 * i, 512, 0);
    queue_row(0, 32, MaskExact, 1);
    for (int i = 1; i < 4; i++) queue_row(i, 32, MaskExact, -1);
    quiesce(0);

    $display("credit: back-to-back one-beat zero-mask rows");
    for (int i = 0; i < 8; i++) write_descriptor(8 + i, 2048 + 16 * i, 16, 0);
    write_descriptor(16, 2184, 16, 0);
    for (int i = 0; i < 8; i++) queue_row(8 + i, 1, MaskZero, -1);
    for (int i = 0; i < 4; i++) queue_row(16, 1, MaskZero, -1);
    quiesce(0);

    $display("credit: back-to-back rows at base slot 8");
    for (int i = 0; i < 4; i++) write_descriptor(20 + i, 8 + 520 * i, 512, 0);
    for (int i = 0; i < 4; i++) queue_row(20 + i, 32, MaskExact, -1);
    quiesce(0);

    $display("credit: 16-fetch burst during full-rate ingress");
    for (int i = 0; i < 4; i++) queue_row(i, 32, MaskExact, -1);
    clocks(40);
    for (int i = 0; i < 16; i++) fetch_queue.push_back(200 + i);
    clocks(30);
    for (int i = 0; i < 16; i++) fetch_queue.push_back(100 + 3 * i);
    quiesce(0);

    $display("credit: long padded rows");
    write_descriptor(30, 3000, 2000, 0);
    write_descriptor(31, 1100, 700, 0);
    queue_row(30, 3, MaskExact, -1);
    queue_row(31, 1, MaskExact, -1);
    queue_row(30, 1, MaskExact, -1);
    queue_row(0, 32, MaskExact, -1);
    clocks(100);
    for (int i = 0; i < 16; i++) fetch_queue.push_back(190 + i);
    quiesce(400);
    fetch_all_lines();
    check_status("credit");
  endtask

  task automatic run_merge();
    int a0_base;
    $display("merge: rows A0, B0, A1 around line 7");
    for (int burst = 0; burst < 2; burst++) begin
      for (int b0_beats = 2; b0_beats <= 7; b0_beats++) begin
        $display("merge: B0 of %0d beats, %s fetch burst before A1", b0_beats, burst ? "with" : "without");
        a0_base = 64 + b0_beats;
        write_descriptor(0, a0_base, 48, 0);
        write_descriptor(1, 1024 + 128 * b0_beats, 16 * b0_beats, 0);
        write_descriptor(2, a0_base + 48, 48, 0);
        queue_row(0, 3, MaskExact, -1);
        queue_row(1, b0_beats, MaskExact, -1);
        if (burst) begin
          for (int i = 0; i < 16; i++) fetch_queue.push_back(128 + i);
          while (fetch_queue.size() > 12) @(posedge clk);
        end
        queue_row(2, 3, MaskExact, -1);
        wait_ingress_idle();
        fetch_queue.push_back(7);
        quiesce(0);
        for (int line = 4; line <= 10; line++) fetch_queue.push_back(line);
        quiesce(0);
      end
    end
    check_status("merge");
  endtask

  task automatic run_ring();
    logic [1:0]  status;
    logic [31:0] read_data;
    int          count_before;
    $display("ring: descriptor writes and reads");
    for (int i = 0; i < 12; i++) begin
      write_descriptor(i * 5, $urandom_range(4095), $urandom_range(4095), $urandom_range(15));
    end
    for (int i = 0; i < 12; i++) check_descriptor(i * 5);

    $display("ring: unknown operations");
    for (int op = 4; op < 16; op += 5) begin
      ring_access(op, 3, 32'($urandom), status, read_data);
      if (status != 2'd3) error($sformatf("operation %0d answered status %0d, not 3", op, status));
    end

    $display("ring: error status read and clear");
    write_descriptor(1, 256, 32, 0);
    illegal_percent = 30;
    queue_row(1, 2, MaskRandom, -1);
    queue_row(1, 3, MaskRandom, -1);
    quiesce(0);
    check_status("ring after illegal rows");
    clear_status(5'b00101);
    check_status("ring after partial clear");
    clear_status(5'b11111);
    check_status("ring after full clear");

    $display("ring: forwarding for other stations, back to back");
    count_before = u_ring_checker.forwarded_count;
    push_foreign(40);
    ring_clocks(45);
    if (u_ring_checker.forwarded_count - count_before != 40) error($sformatf("%0d of 40 packets forwarded", u_ring_checker.forwarded_count - count_before));

    $display("ring: response waits for an empty slot");
    count_before = u_ring_checker.response_count;
    push_ring(1, ring_request(0, OpReadDescriptor, 5, 0));
    push_foreign(20);
    ring_clocks(22);
    if (u_ring_checker.response_count != count_before) error("response sent while every slot was full");
    ring_clocks(20);
    if (u_ring_checker.response_count != count_before + 1) error("response not sent after the slots emptied");
    else if (u_ring_checker.response_data[27:0] !== u_checker.descriptor_value[5]) error("descriptor 5 read wrong after waiting");

    $display("ring: second request while one is in progress");
    count_before = u_ring_checker.response_count;
    push_ring(1, ring_request(0, OpReadDescriptor, 10, 0));
    push_ring(1, ring_request(0, OpReadStatus, 11, 0));
    ring_clocks(40);
    if (u_ring_checker.response_count != count_before + 2 ||
        u_ring_checker.response_log[count_before] != {4'(OpReadStatus), 6'd11, 2'd1} ||
        u_ring_checker.response_log[count_before + 1] != {4'(OpReadDescriptor), 6'd10, 2'd0}) begin
      error("second request not answered busy ahead of the first one's response");
    end

    $display("ring: request while a completed response waits");
    count_before = u_ring_checker.response_count;
    push_ring(1, ring_request(0, OpReadDescriptor, 15, 0));
    push_foreign(12);
    push_ring(1, ring_request(0, OpReadStatus, 12, 0));
    push_foreign(4);
    ring_clocks(40);
    if (u_ring_checker.response_count != count_before + 2 ||
        u_ring_checker.response_log[count_before] != {4'(OpReadStatus), 6'd12, 2'd1} ||
        u_ring_checker.response_log[count_before + 1] != {4'(OpReadDescriptor), 6'd15, 2'd0}) begin
      error("request behind a waiting response not answered busy, or the waiting response lost");
    end

    $display("ring: accesses back to back with traffic on the core");
    write_descriptor(2, 0, 512, 0);
    queue_row(2, 32, MaskExact, -1);
    for (int i = 0; i < 6; i++) begin
      write_descriptor(40 + i, $urandom_range(4095), $urandom_range(4095), i);
      check_descriptor(40 + i);
      push_foreign(3);
    end
    quiesce(0);
    fetch_queue.push_back(3);
    quiesce(0);
    check_status("ring end");
  endtask

  // Make the error status non-zero with one illegal one-beat row
  task automatic raise_illegal(input int desc);
    beat_t      beat;
    logic [127:0] mask;
    beat.data = random_beat_data();
    beat.desc = 6'(desc);
    beat.last = 1;
    mask = make_mask(MaskExact, -1, 0);
    mask[3:0] = 4'b0111;
    beat_queue.push_back(beat);
    push_mask(mask);
    quiesce(0);
  endtask

  task automatic run_reset_ring();
    logic [1:0]  status;
    logic [31:0] read_data;
    int          count_before;
    write_descriptor(0, 0, 16, 0);
    for (int accesses = 1; accesses <= 3; accesses++) begin
      $display("reset_ring: ring reset alone after %0d completed accesses", accesses);
      for (int i = 1; i < accesses; i++) write_descriptor(50 + i, 16 * i, 16, 0);
      clear_status(5'b11111);
      raise_illegal(0);
      count_before = u_ring_checker.response_count;
      ring_reset(2);
      ring_clocks(12);
      if (u_ring_checker.response_count != count_before) error("response after a ring reset with nothing pending");
      check_status("after ring reset alone");
    end

    $display("reset_ring: packets in reset are dropped, first packet after reset is served");
    for (int other = 0; other < 2; other++) begin
      count_before = u_ring_checker.response_count;
      fork
        ring_reset(3);
        begin
          ring_clocks(1);
          #2.0;
          push_foreign(1);
          push_ring(1, ring_request(0, OpReadStatus, 1, 0));
        end
      join
      if (other) begin
        ring_after_reset.push_back(ring_request(1, OpReadStatus, 3, 0));
      end else begin
        ring_after_reset.push_back(ring_request(0, OpReadStatus, 2, 0));
      end
      count_before = u_ring_checker.forwarded_count;
      ring_reset(2);
      ring_clocks(2);
      #0.1;
      if (other) begin
        if (u_ring_checker.forwarded_count != count_before + 1) error("packet in the first cycle after ring reset not forwarded");
      end else begin
        count_before = u_ring_checker.response_count;
        ring_clocks(30);
        if (u_ring_checker.response_count != count_before + 1 || u_ring_checker.response_status != 2'd0) begin
          error("request in the first cycle after ring reset not served");
        end else if (u_ring_checker.response_data[4:0] !== u_checker.status_expected) begin
          error("status read in the first cycle after ring reset wrong");
        end
      end
    end

    $display("reset_ring: ring reset at each ring cycle of a crossing");
    for (int op = 0; op < 2; op++) begin
      for (int delay = 0; delay < 7; delay++) begin
        clear_status(5'b11111);
        raise_illegal(0);
        count_before = u_ring_checker.response_count;
        if (op == 0) begin
          push_ring(1, ring_request(0, OpWriteDescriptor, 60, {4'b0, 28'($urandom)}));
          u_checker.set_descriptor(60, '0, 0);
        end else begin
          push_ring(1, ring_request(0, OpClearStatus, 0, 32'h1f));
        end
        ring_clocks(1 + delay);
        ring_reset(2);
        ring_clocks(15);
        if (op == 1 && u_ring_checker.response_count != count_before && u_ring_checker.response_status == 2'd0) begin
          u_checker.clear_status(5'h1f);
        end else if (op == 1) begin
          // A clear cut by the reset may or may not have run: learn which from one read
          ring_access_done(OpReadStatus, 0, 0, read_data);
          if (read_data[4:0] == 5'b0) u_checker.clear_status(5'h1f);
          else if (read_data[4:0] !== u_checker.status_expected) error("status after a cut clear is neither before nor after");
        end
        raise_illegal(0);
        check_status($sformatf("ring reset %0d cycles into a crossing", delay));
        write_descriptor(60, 4 * delay, 16, op);
        check_descriptor(60);
      end
    end

    $display("reset_ring: the core keeps running through a ring reset");
    write_descriptor(3, 1536, 512, 0);
    queue_row(3, 32, MaskExact, -1);
    for (int i = 0; i < 10; i++) fetch_queue.push_back(90 + i);
    clocks(10);
    ring_reset(2);
    quiesce(0);
    fetch_all_lines();
    check_status("reset_ring end");
  endtask

  task automatic run_reset_core();
    logic [1:0]  status;
    logic [31:0] read_data;
    int          count_before;
    real         phases [5];
    phases = '{0.02, 0.25, 0.5, 0.75, 0.97};
    write_descriptor(0, 0, 16, 0);
    write_descriptor(1, 512, 512, 0);
    write_descriptor(2, 1030, 300, 0);
    for (int accesses = 1; accesses <= 3; accesses++) begin
      $display("reset_core: core reset alone after %0d completed accesses", accesses);
      for (int i = 1; i < accesses; i++) write_descriptor(50 + i, 16 * i, 16, 0);
      write_descriptor(50, 32 * accesses, 16, 0);
      raise_illegal(0);
      count_before = u_ring_checker.response_count;
      @(posedge clk);
      core_reset(30.0);
      ring_clocks(12);
      if (u_ring_checker.response_count != count_before) error("response after a core reset with nothing pending");
      check_status("after core reset alone");
      check_descriptor(50);
    end

    $display("reset_core: core reset at each cycle of a ring crossing");
    for (int delay = 0; delay < 72; delay += 3) begin
      @(posedge ring_clk);
      count_before = u_ring_checker.response_count;
      push_ring(1, ring_request(0, OpWriteDescriptor, 61, {4'b0, 28'($urandom)}));
      u_checker.set_descriptor(61, '0, 0);
      @(posedge ring_clk);
      clocks(delay);
      #(clk_period_ns * 0.3);
      core_reset(30.0);
      ring_clocks(20);
      if (u_ring_checker.response_count != count_before + 1) begin
        error($sformatf("%0d responses to a request cut %0d cycles in by a core reset", u_ring_checker.response_count - count_before, delay));
      end else if (u_ring_checker.response_status != 2'd0 && u_ring_checker.response_status != 2'd2) begin
        error($sformatf("request cut by a core reset answered with status %0d", u_ring_checker.response_status));
      end
      write_descriptor(61, delay, 16, 1);
      check_descriptor(61);
      check_status("after a core reset in a crossing");
    end

    $display("reset_core: requests while the core is in reset");
    @(posedge clk);
    #(clk_period_ns * 0.6);
    rst_n = 1'b0;
    ring_clocks(4);
    ring_access(OpReadStatus, 0, 0, status, read_data);
    if (status != 2'd2) error($sformatf("request in core reset answered with status %0d", status));
    ring_access(OpWriteDescriptor, 5, 0, status, read_data);
    if (status != 2'd2) error($sformatf("write in core reset answered with status %0d", status));
    rst_n = 1'b1;
    push_ring(1, ring_request(0, OpReadStatus, 0, 0));
    ring_clocks(30);
    wait_core_ready();
    check_descriptor(1);

    $display("reset_core: rst_n at several phases with every valid high");
    illegal_percent = 3;
    for (int p = 0; p < 5; p++) begin
      queue_row(1, 32, MaskRandom, -1);
      for (int i = 0; i < 40; i++) fetch_queue.push_back($urandom_range(255));
      while (!(wt_valid && mask_valid && fetch_req_valid)) @(posedge clk);
      clocks(5 + 4 * p);
      #(clk_period_ns * phases[p]);
      rst_n = 1'b0;
      flush_core_stimulus();
      queue_row(2, 3, MaskRandom, -1);
      for (int i = 0; i < 8; i++) fetch_queue.push_back(64 + i);
      for (int i = 0; i < 4; i++) fetch_queue.push_back(0);
      #(30.0 + clk_period_ns * phases[4 - p]);
      rst_n = 1'b1;
      quiesce(40);
      fetch_all_lines();
      check_status($sformatf("reset at phase %0.2f", phases[p]));
      clear_status(5'h1f);
    end
  endtask

  task automatic random_traffic(input int rows);
    int desc;
    for (int row = 0; row < rows; row++) begin
      desc = $urandom_range(7);
      queue_row(desc, 1 + $urandom_range(6), MaskRandom, -1);
      for (int i = 0; i < 4; i++) fetch_queue.push_back($urandom_range(255));
    end
    push_foreign($urandom_range(8));
  endtask

  task automatic run_reset_min();
    logic [1:0]  status;
    logic [31:0] read_data;
    int          count_before;
    $display("reset_min: random traffic, then resets at their minimum length");
    illegal_percent = 2;
    wt_gap_percent = 10;
    fetch_gap_percent = 40;
    for (int i = 0; i < 8; i++) write_descriptor(i, $urandom_range(4095), 16 + $urandom_range(150), 0);
    for (int round = 0; round < 6; round++) begin
      random_traffic(6);
      clocks(20 + $urandom_range(120));
      count_before = u_ring_checker.response_count;
      push_ring(1, ring_request(0, OpReadDescriptor, 3, 0));
      clocks($urandom_range(30));
      #(real'($urandom_range(900)) / 1000.0);
      case (round % 3)
        0: begin
          $display("reset_min: rst_n alone for 30 ns");
          core_reset_refill(30.0);
          push_ring(1, ring_request(0, OpReadStatus, 0, 0));
          push_ring(1, ring_request(2, OpReadStatus, 0, 0));
        end
        1: begin
          $display("reset_min: ring_rst_n alone for two edges");
          ring_after_reset.push_back(ring_request(0, OpReadStatus, 0, 0));
          ring_after_reset.push_back(ring_request(3, OpReadStatus, 0, 0));
          ring_reset(2);
        end
        default: begin
          $display("reset_min: both resets together at their minimum");
          ring_after_reset.push_back(ring_request(0, OpReadStatus, 0, 0));
          ring_after_reset.push_back(ring_request(1, OpReadStatus, 0, 0));
          fork
            core_reset_refill(30.0);
            ring_reset(2);
          join
        end
      endcase
      ring_clocks(30);
      quiesce(100);
      fetch_all_lines();
      check_status($sformatf("reset_min round %0d", round));
      for (int i = 0; i < 8; i++) check_descriptor(i);
    end
  endtask

  // Directed cases written by the reference model
  logic [2239:0] case_records [0:1023];

  task automatic run_cases();
    logic [2239:0] record;
    logic [3:0]    kind;
    logic [7:0]    index;
    logic [31:0]   arg;
    logic [15:0]   known;
    logic [31:0]   read_data;
    int            count;
    int            count_before;
    beat_t         beat;
    for (int i = 0; i < 1024; i++) case_records[i] = '0;
    $readmemh("tests/cases/cases.hex", case_records);
    count = 0;
    for (int i = 0; i < 1024; i++) begin
      record = case_records[i];
      kind = record[2239:2236];
      index = record[2235:2228];
      arg = record[2223:2192];
      known = record[2191:2176];
      if (kind == 4'd0) break;
      count++;
      case (kind)
        4'd1: write_descriptor(int'(index), int'(arg[11:0]), int'(arg[23:12]), int'(arg[27:24]));
        4'd2: begin
          beat.data = record[2047:0];
          beat.desc = index[5:0];
          beat.last = record[2224];
          beat_queue.push_back(beat);
          push_mask(record[2175:2048]);
        end
        4'd4: begin
          quiesce(0);
          count_before = u_checker.responses_seen;
          fetch_queue.push_back(int'(index));
          while (u_checker.responses_seen == count_before) @(posedge clk);
          for (int p = 0; p < 16; p++) begin
            if (known[p]) begin
              for (int s = 0; s < 4; s++) begin
                if (fetch_rsp_data[288*s + 16*p +: 16] !== record[288*s + 16*p +: 16] ||
                    fetch_rsp_data[288*s + 256 + 2*p +: 2] !== record[288*s + 256 + 2*p +: 2]) begin
                  error($sformatf("case record %0d: line %0d slice %0d position %0d is %h/%0d, model gives %h/%0d", i, index, s, p,
                                  fetch_rsp_data[288*s + 16*p +: 16], fetch_rsp_data[288*s + 256 + 2*p +: 2],
                                  record[288*s + 16*p +: 16], record[288*s + 256 + 2*p +: 2]));
                end
              end
            end
          end
        end
        4'd5: begin
          quiesce(0);
          ring_access_done(OpReadStatus, 0, 0, read_data);
          if (read_data[4:0] !== arg[4:0]) error($sformatf("case record %0d: status %b, model gives %b", i, read_data[4:0], arg[4:0]));
          if (u_checker.status_expected !== arg[4:0]) error($sformatf("case record %0d: checker status %b, model gives %b", i, u_checker.status_expected, arg[4:0]));
        end
        4'd6: clear_status(arg[4:0]);
        default: error($sformatf("case record %0d has unknown kind %0d", i, kind));
      endcase
    end
    $display("cases: %0d records from tests/cases/cases.hex", count);
    if (count == 0) error("no case records read");
  endtask

  // Main sequence
  initial begin
    int total_errors;
    tb_errors = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wt_valid = 1'b0;
    wt_data = '0;
    wt_desc = '0;
    wt_last = 1'b0;
    mask_valid = 1'b0;
    mask_data = '0;
    mask_last = 1'b0;
    fetch_req_valid = 1'b0;
    fetch_req_line = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    wt_presented = 0;
    mask_presented = 0;
    fetch_presented = 0;
    wt_hold = 0;
    wt_gap_percent = 0;
    mask_gap_percent = 0;
    fetch_gap_percent = 0;
    mask_last_percent = 0;
    illegal_percent = 0;
    measure = 0;
    measure_valid_cycles = 0;
    measure_beats = 0;
    fetch_stall_cycles = 0;
    ring_edges_since_core_release = 0;
    #0.001;

    $display("test %s seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
    start_run();
    case (test_name)
      "workload":   run_workload();
      "random":     run_random();
      "hazard":     run_hazard();
      "credit":     run_credit();
      "merge":      run_merge();
      "ring":       run_ring();
      "reset_ring": run_reset_ring();
      "reset_core": run_reset_core();
      "reset_min":  run_reset_min();
      "cases":      run_cases();
      default:      error($sformatf("unknown test %s", test_name));
    endcase
    clocks(20);

    total_errors = tb_errors + u_checker.errors + u_ring_checker.errors;
    $display("summary: %0d beats, %0d mask words, %0d rows, %0d fetches, %0d responses (%0d matched), %0d ring responses",
             u_checker.beats_taken, u_checker.masks_taken, u_checker.rows_started, u_checker.fetches_taken,
             u_checker.responses_seen, u_checker.responses_matched, u_ring_checker.response_count);
    $display("FIGURE cycles %0d", u_checker.edge_count);
    if (total_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
