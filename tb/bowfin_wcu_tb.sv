// Bowfin-WCU top-level testbench

`timescale 1ns/1ps

module bowfin_wcu_tb #(
  parameter int FETCH_WAIT_BOUND = 10
);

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
  int         mask_close_sizes [$];
  int         mask_words_in_buffer;
  int         mask_limit;
  int         mask_held_cycles;
  bit         measure;
  int         measure_valid_cycles;
  int         measure_beats;
  int         fetch_stall_cycles;

  // Ingress timing of one stream
  longint     ingress_first_edge;
  longint     ingress_last_edge;

  // Fetches placed at exact edges
  longint     fetch_taken_edges [$];
  int         fetch_taken_lines [$];
  longint     fetch_answer_edges [$];

  // Ring access state
  longint      access_sent_edge;
  longint      access_settled_edge;
  bit          ring_lock;
  logic [47:0] ring_after_reset [$];
  bit          background_on;
  int          background_descriptors;

  // Directed case records
  logic [2239:0] case_records [0:1023];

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
      TestSteps::error($sformatf("ready outputs still high 2 ps after rst_n fell (wt %b mask %b fetch %b)",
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
    if (measure && mask_valid && !mask_ready) mask_held_cycles++;
    #(drive_delay_ns);
    if (mask_queue.size() == 0 || u_checker.masks_taken >= mask_limit) begin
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

  // Scan inputs change freely while scan_en is low
  always @(posedge clk) begin
    #(drive_delay_ns);
    scan_in = 6'($urandom);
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

  // Keep the stimulus and run sequences in a class. Verilator compiles class methods as
  // functions, where it inlines module tasks at every call site and the C++ takes hours to build.
  class TestSteps;

    static function void error(input string message);
      tb_errors++;
      if (tb_errors <= 30) begin
        $display("ERROR: %0.3f ns: %s", $realtime, message);
      end
    endfunction

    // Stimulus helpers

    static function logic [15:0] random_weight();
      logic [15:0] weight;
      weight[15] = 1'($urandom_range(1));
      weight[14:7] = 8'(116 + $urandom_range(10));
      weight[6:0] = 7'($urandom);
      return weight;
    endfunction

    static function logic [2047:0] random_beat_data();
      logic [2047:0] data;
      for (int i = 0; i < 128; i++) begin
        data[16*i +: 16] = random_weight();
      end
      return data;
    endfunction

    static function logic [3:0] group_mask(input int kind, input int illegal_chance);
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

    static function logic [127:0] make_mask(input int kind, input int zero_slice, input int illegal_chance);
      logic [127:0] mask;
      for (int g = 0; g < 32; g++) begin
        mask[4*g +: 4] = group_mask(kind, illegal_chance);
      end
      if (zero_slice >= 0) begin
        mask[32*zero_slice +: 32] = '0;
      end
      return mask;
    endfunction

    // Close buffers at the planned sizes (negative: at 256 without mask_last), else at random
    static function void push_mask(input logic [127:0] mask);
      mask_word_t word;
      word.data = mask;
      mask_words_in_buffer++;
      if (mask_close_sizes.size() > 0) begin
        word.last = mask_words_in_buffer == mask_close_sizes[0];
        if (word.last || mask_words_in_buffer == 256) void'(mask_close_sizes.pop_front());
      end else begin
        word.last = $urandom_range(99) < mask_last_percent;
      end
      if (word.last || mask_words_in_buffer == 256) mask_words_in_buffer = 0;
      mask_queue.push_back(word);
    endfunction

    static function void queue_row(input int desc, input int beats, input int kind, input int zero_slice);
      beat_t beat;
      for (int b = 0; b < beats; b++) begin
        beat.data = random_beat_data();
        beat.desc = 6'(desc);
        beat.last = b == beats - 1;
        beat_queue.push_back(beat);
        push_mask(make_mask(kind, zero_slice, illegal_percent));
      end
    endfunction

    static function logic [47:0] ring_request(input int hop, input int op, input int index, input logic [31:0] data);
      return {1'b0, 3'(hop), 4'(op), 6'(index), 2'b00, data};
    endfunction

    static function void push_ring(input bit valid, input logic [47:0] data);
      ring_slot_t slot;
      slot.valid = valid;
      slot.data = data;
      ring_queue.push_back(slot);
    endfunction

    // Packets for other stations, requests and responses, back to back
    static function void push_foreign(input int count);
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

    static task clocks(input int count);
      repeat (count) @(posedge clk);
    endtask

    static task ring_clocks(input int count);
      repeat (count) @(posedge ring_clk);
    endtask

    // Give up on a stuck port after a long wait, with its state, so the run ends with a reason
    localparam int StuckCycles = 20000;

    static function void report_stuck(input string what);
      error($sformatf("%s stuck: %0d beats and %0d mask words queued, %0d untaken words staged, wt_valid %b wt_ready %b mask_valid %b mask_ready %b, %0d fetches pending, fetch_req_ready %b, row open %b",
                      what, beat_queue.size(), mask_queue.size(), u_checker.mask_queue.size(), wt_valid, wt_ready,
                      mask_valid, mask_ready, u_checker.pending_fetches.size(), fetch_req_ready, u_checker.row_open));
    endfunction

    static task wait_ingress_idle();
      int waited;
      waited = 0;
      while ((beat_queue.size() != 0 || wt_valid) && waited < StuckCycles) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= StuckCycles) begin
        report_stuck("ingress");
        $display("BENCH FAIL");
        $finish;
      end
    endtask

    static task wait_fetches_idle();
      int waited;
      waited = 0;
      while ((fetch_queue.size() != 0 || fetch_req_valid || u_checker.pending_fetches.size() != 0) && waited < StuckCycles) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= StuckCycles) begin
        report_stuck("fetch");
        $display("BENCH FAIL");
        $finish;
      end
    endtask

    // Wait with the beats held until the mask port has taken every queued word and ingress
    // has read ahead, so the beats then run against staged words alone
    static task stage_mask_words();
      int waited;
      waited = 0;
      while (mask_queue.size() != 0 && waited < StuckCycles) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= StuckCycles) begin
        report_stuck("mask staging");
        $display("BENCH FAIL");
        $finish;
      end
      clocks(8);
    endtask

    // Release the held beats and count the cycles from the first beat taken to the last, both
    // edges included. Held edges are given after the first beat's edge a.
    static task time_ingress(output int beats, output int cycles, output string held);
      int beats_seen;
      int held_count;
      int waited;
      beats = 0;
      held = "";
      held_count = 0;
      ingress_first_edge = -1;
      ingress_last_edge = -1;
      beats_seen = u_checker.beats_taken;
      waited = 0;
      wt_hold = 0;
      while ((beat_queue.size() != 0 || wt_valid) && waited < StuckCycles) begin
        @(posedge clk);
        #(drive_delay_ns / 2.0);
        waited++;
        if (u_checker.beats_taken != beats_seen) begin
          if (ingress_first_edge < 0) ingress_first_edge = u_checker.edge_count;
          ingress_last_edge = u_checker.edge_count;
          beats += u_checker.beats_taken - beats_seen;
        end else if (wt_valid && ingress_first_edge >= 0) begin
          held_count++;
          if (held_count <= 8) held = {held, $sformatf(" a+%0d", u_checker.edge_count - ingress_first_edge)};
          else if (held_count == 9) held = {held, " ..."};
        end
        beats_seen = u_checker.beats_taken;
      end
      if (waited >= StuckCycles) begin
        report_stuck("ingress");
        $display("BENCH FAIL");
        $finish;
      end
      if (held == "") held = " none";
      cycles = ingress_first_edge < 0 ? 0 : int'(ingress_last_edge - ingress_first_edge) + 1;
    endtask

    // Let every taken row reach the banks and its error bits settle
    static task quiesce(input int extra);
      wait_ingress_idle();
      wait_fetches_idle();
      clocks(20 + extra);
      while (!u_checker.core_quiet()) @(posedge clk);
    endtask

    static task ring_access(input int op, input int index, input logic [31:0] data,
                               output logic [1:0] status, output logic [31:0] read_data);
      int count_before;
      int waited;
      while (ring_lock) @(posedge ring_clk);
      ring_lock = 1;
      count_before = u_ring_checker.response_count;
      access_sent_edge = u_checker.edge_count;
      access_settled_edge = u_checker.last_quiet_edge;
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
      ring_lock = 0;
    endtask

    // Repeat an access while the unit answers busy or core reset
    static task ring_access_done(input int op, input int index, input logic [31:0] data, output logic [31:0] read_data);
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

    static task write_descriptor(input int index, input int base, input int length, input int tile);
      logic [27:0] value;
      logic [31:0] unused;
      value = {4'(tile), 12'(length), 12'(base)};
      ring_access_done(OpWriteDescriptor, index, {4'b0, value}, unused);
      u_checker.set_descriptor(index, value, 1);
    endtask

    static task check_descriptor(input int index);
      logic [31:0] read_data;
      ring_access_done(OpReadDescriptor, index, 32'($urandom), read_data);
      if (u_checker.descriptor_known[index] && read_data[27:0] !== u_checker.descriptor_value[index]) begin
        error($sformatf("descriptor %0d reads %h, expected %h", index, read_data[27:0], u_checker.descriptor_value[index]));
      end
    endtask

    static task check_status(input string where);
      logic [31:0] read_data;
      ring_access_done(OpReadStatus, 0, 32'($urandom), read_data);
      if (!u_checker.status_read_matches(read_data[4:0], access_settled_edge)) begin
        error($sformatf("%s: error status %b, expected %b (unsettled %b, request at edge %0d, bits last raised at edges %0d %0d %0d %0d %0d)",
                        where, read_data[4:0], u_checker.status_expected, u_checker.status_maybe, access_sent_edge,
                        u_checker.status_set_edge[0], u_checker.status_set_edge[1], u_checker.status_set_edge[2],
                        u_checker.status_set_edge[3], u_checker.status_set_edge[4]));
      end
    endtask

    static task clear_status(input logic [4:0] bits);
      logic [31:0] unused;
      ring_access_done(OpClearStatus, 0, {27'($urandom), bits}, unused);
      u_checker.clear_status_from(bits, access_settled_edge);
    endtask

    // Fetch every line that holds known slots
    static task fetch_all_lines();
      for (int line = 0; line < 256; line++) begin
        if (u_checker.line_known[line] != '0) begin
          fetch_queue.push_back(line);
        end
      end
      wait_fetches_idle();
    endtask

    // Drop what a core reset loses from the stimulus
    static function void flush_core_stimulus();
      beat_queue.delete();
      mask_queue.delete();
      fetch_queue.delete();
      mask_words_in_buffer = 0;
    endfunction

    // Keep every valid high through the reset with fresh stimulus for the first cycle after it
    static task core_reset_refill(input real length_ns);
      rst_n = 1'b0;
      flush_core_stimulus();
      queue_row($urandom_range(7), 2, MaskRandom, -1);
      fetch_queue.push_back($urandom_range(255));
      fetch_queue.push_back($urandom_range(255));
      #(length_ns);
      rst_n = 1'b1;
    endtask

    // Assert clear of the clock edge, in the middle of a cycle
    static task core_reset(input real length_ns);
      #(clk_period_ns * 0.37);
      rst_n = 1'b0;
      flush_core_stimulus();
      #(length_ns);
      rst_n = 1'b1;
    endtask

    // Ring reset, synchronous to ring_clk, low for a number of edges. The packets in
    // ring_after_reset are driven into the first cycle after it, and every change is
    // made 2 ns after an edge to stay clear of the ring driver at 1 ns.

    static task ring_reset(input int edges);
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

    // Change the core clock at a rising edge, so no pulse is cut short
    static task set_core_period(input real period_ns);
      @(posedge clk);
      clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
      clk_low_ns = period_ns - clk_high_ns;
      $display("clk period set to %0.3f ns", period_ns);
    endtask

    static task wait_core_ready();
      int waited;
      waited = 0;
      while (!(mask_ready || fetch_req_ready) && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 200) error("core ports never became ready after reset");
    endtask

    // Reset both domains at the start of every run
    static task start_run();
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

    // Ring traffic beside the core traffic: reads, foreign packets and status reads
    static task ring_background();
      while (background_on) begin
        case ($urandom_range(3))
          0: check_descriptor($urandom_range(background_descriptors - 1));
          1: check_status("status read during traffic");
          2: push_foreign(1 + $urandom_range(5));
          default: ring_clocks(1 + $urandom_range(6));
        endcase
      end
    endtask

    static task start_background(input int descriptors);
      background_descriptors = descriptors;
      background_on = 1;
      fork
        ring_background();
      join_none
    endtask

    static task stop_background();
      background_on = 0;
      while (ring_lock) @(posedge ring_clk);
      ring_clocks(4);
    endtask

    // Mask word with a single illegal group, every other group exact
    static function logic [127:0] illegal_mask(input int slice, input int group, input int pattern);
      logic [127:0] mask;
      logic [3:0]   illegal [5];
      illegal = '{4'b0111, 4'b1011, 4'b1101, 4'b1110, 4'b1111};
      mask = make_mask(MaskExact, -1, 0);
      mask[32 * slice + 4 * group +: 4] = illegal[pattern];
      return mask;
    endfunction

    static function void queue_illegal_beat(input int desc, input int slice, input int group, input int pattern, input bit last);
      beat_t beat;
      beat.data = random_beat_data();
      beat.desc = 6'(desc);
      beat.last = last;
      beat_queue.push_back(beat);
      push_mask(illegal_mask(slice, group, pattern));
    endfunction

    // Runs

    static task run_workload();
      int figure;
      $display("workload: writing eight aligned descriptors");
      for (int i = 0; i < 8; i++) begin
        write_descriptor(i, 512 * i, 512, i);
      end

      // Throughput phase: masks stream one buffer ahead of the beats, one word a cycle each
      $display("workload: throughput phase, 64 row blocks of 32 beats, masks one buffer ahead");
      wt_hold = 1;
      mask_limit = 256;
      for (int row = 0; row < 32; row++) begin
        if (row % 8 == 0) mask_close_sizes.push_back(256);
        queue_row(row % 8, 32, MaskExact, -1);
      end
      for (int row = 32; row < 64; row++) begin
        if (row % 8 == 0) mask_close_sizes.push_back(-256);
        queue_row(row % 8, 32, MaskExact, -1);
      end
      while (u_checker.masks_taken < 256) @(posedge clk);
      $display("workload: lead of %0d mask words written, releasing the beats", u_checker.masks_taken);
      measure = 1;
      mask_held_cycles = 0;
      mask_limit = 1 << 30;
      wt_hold = 0;
      wait_ingress_idle();
      measure = 0;
      figure = measure_valid_cycles == 0 ? 0 : (1000 * measure_beats) / measure_valid_cycles;
      $display("workload: %0d beats in %0d cycles with wt_valid high, mask port held %0d cycles",
               measure_beats, measure_valid_cycles, mask_held_cycles);
      $display("FIGURE beats_per_kcycle %0d", figure);
      if (measure_beats < 1024) error($sformatf("only %0d beats measured", measure_beats));
      if (figure < 1000) error($sformatf("ingress took %0d beats in %0d cycles, not one a cycle", measure_beats, measure_valid_cycles));
      if (mask_held_cycles != 0) error($sformatf("mask port held %0d cycles with the stream one buffer ahead", mask_held_cycles));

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

      catch_up_phase();

      // Mixed phase: rows, masks, fetches and ring reads together
      $display("workload: mixed phase, 48 row blocks with fetches and ring reads");
      write_descriptor(8, 8, 512, 0);
      write_descriptor(9, 2056, 500, 0);
      fetch_gap_percent = 75;
      wt_gap_percent = 3;
      illegal_percent = 0;
      for (int row = 0; row < 48; row++) begin
        mask_close_sizes.push_back(32 * (1 + $urandom_range(7)));
        queue_row(row % 5 == 4 ? 8 + row % 2 : $urandom_range(7), 32, row % 3 == 0 ? MaskRandom : MaskExact, -1);
        for (int i = 0; i < 8; i++) fetch_queue.push_back($urandom_range(255));
      end
      while (beat_queue.size() > 64) begin
        check_descriptor($urandom_range(9));
        push_foreign(2);
      end
      quiesce(40);
      fetch_gap_percent = 0;
      wt_gap_percent = 0;
      check_status("workload");
    endtask

    // Hold the beats until the mask stream leads by a given number of words inside the open
    // buffer, then offer beats and mask words every cycle from one edge on. Ingress may wait
    // at most three cycles for the staging reads to catch up, and must then take a beat in
    // every cycle for at least 100 cycles.
    static task catch_up_phase();
      int leads [6];
      int lead;
      int waited;
      int beats_seen;
      int held;
      int held_before_run;
      int run;
      int longest;
      int valid_cycles;
      int mask_waits;
      bit ran;
      leads = '{0, 1, 2, 3, 5, 40};
      wt_gap_percent = 0;
      mask_gap_percent = 0;
      $display("workload: catch-up phase, mask stream 0, 1, 2, 3, 5 and 40 words ahead in the open buffer");
      foreach (leads[i]) begin
        lead = leads[i];
        quiesce(0);
        if (u_checker.mask_port_full() || u_checker.open_untaken() != 0 || mask_words_in_buffer != 0) begin
          error($sformatf("catch-up with lead %0d: open buffer not empty at the start (%0d untaken words staged)",
                          lead, u_checker.mask_queue.size()));
        end

        // Write the lead with the beats held, six rows of 32 beats closing one buffer
        wt_hold = 1;
        mask_limit = u_checker.masks_taken + lead;
        mask_close_sizes.push_back(192);
        for (int row = 0; row < 6; row++) queue_row(row, 32, MaskExact, -1);
        waited = 0;
        while (u_checker.masks_taken < mask_limit && waited < 1000) begin
          @(posedge clk);
          waited++;
        end
        clocks(10);
        if (u_checker.open_untaken() != lead) begin
          error($sformatf("catch-up with lead %0d: %0d untaken words in the open buffer after the hold",
                          lead, u_checker.open_untaken()));
        end

        // Release both streams and sample each edge after the checker has seen it
        mask_waits = u_checker.mask_catch_up_cycles;
        mask_limit = 1 << 30;
        wt_hold = 0;
        beats_seen = u_checker.beats_taken;
        held = 0;
        held_before_run = 0;
        run = 0;
        longest = 0;
        valid_cycles = 0;
        ran = 0;
        waited = 0;
        while ((beat_queue.size() != 0 || wt_valid) && waited < 2000) begin
          @(posedge clk);
          #(drive_delay_ns / 2.0);
          waited++;
          if (wt_valid) valid_cycles++;
          if (u_checker.beats_taken != beats_seen) begin
            run++;
            if (run > longest) longest = run;
            if (run == 100 && !ran) begin
              ran = 1;
              held_before_run = held;
            end
          end else if (wt_valid) begin
            held++;
            run = 0;
          end
          beats_seen = u_checker.beats_taken;
        end
        mask_waits = u_checker.mask_catch_up_cycles - mask_waits;
        $display("workload: lead %0d, %0d beats in %0d cycles with wt_valid high, %0d held, longest run %0d, mask port held %0d cycles to catch up",
                 lead, 192 - beat_queue.size(), valid_cycles, held, longest, mask_waits);
        if (!ran) begin
          error($sformatf("catch-up with the mask stream %0d words ahead: ingress never took 100 beats in a row (longest run %0d, %0d cycles held)",
                          lead, longest, held));
        end else if (held_before_run > 3) begin
          error($sformatf("catch-up with the mask stream %0d words ahead: ingress held %0d cycles before its run of 100 beats, more than 3",
                          lead, held_before_run));
        end
      end
      wt_hold = 0;
      mask_limit = 1 << 30;
    endtask

    // Descriptors with every field corner among random ones
    static task random_descriptors(input int count);
      int base;
      int length;
      int corner_lengths [7];
      int corner_bases [6];
      corner_lengths = '{0, 1, 15, 16, 17, 4095, 4094};
      corner_bases = '{0, 4095, 4080, 4090, 15, 16};
      for (int i = 0; i < count; i++) begin
        base = $urandom_range(4095);
        case ($urandom_range(11))
          0, 1: length = corner_lengths[$urandom_range(6)];
          2: length = 600 + $urandom_range(1400);
          3, 4: length = 16 * (1 + $urandom_range(7));
          default: length = 1 + $urandom_range(200);
        endcase
        if ($urandom_range(3) == 0) base = corner_bases[$urandom_range(5)];
        if (i < 7) length = corner_lengths[i];
        if (i < 6 && i % 2 == 1) base = corner_bases[i];
        write_descriptor(i, base, length, $urandom_range(15));
      end
    endtask

    static task queue_random_row(input int desc, input int zero_slice_chance);
      int length;
      int beats;
      length = int'(u_checker.descriptor_value[desc][23:12]);
      beats = 1 + $urandom_range((length + 15) / 16 + 1);
      if (beats > 8) beats = 1 + $urandom_range(7);
      if ($urandom_range(19) == 0) beats = 17 + $urandom_range(17);
      queue_row(desc, beats, MaskRandom, $urandom_range(99) < zero_slice_chance ? $urandom_range(3) : -1);
    endtask

    static task run_random();
      int desc;
      int length;
      int rows;
      if (!$value$plusargs("rows=%d", rows)) rows = 480;
      $display("random: writing 16 descriptors with field corners");
      random_descriptors(16);
      illegal_percent = 2;
      mask_last_percent = 5;
      for (int row = 0; row < rows; row++) begin
        if (row % 16 == 0) begin
          wt_gap_percent = $urandom_range(3) * 15;
          mask_gap_percent = $urandom_range(3) * 15;
          fetch_gap_percent = 30 + $urandom_range(65);
          mask_last_percent = $urandom_range(3) == 0 ? 40 : 3;
          $display("random: rows %0d to %0d, gaps wt %0d%% mask %0d%% fetch %0d%%, mask_last %0d%%", row, row + 15,
                   wt_gap_percent, mask_gap_percent, fetch_gap_percent, mask_last_percent);
        end
        desc = $urandom_range(15);
        length = int'(u_checker.descriptor_value[desc][23:12]);

        // Rows back to back or apart
        if ($urandom_range(2) == 0) begin
          wait_ingress_idle();
          clocks(1 + $urandom_range(25));
        end
        queue_random_row(desc, 10);
        for (int i = 0; i < $urandom_range(3); i++) fetch_queue.push_back($urandom_range(255));

        // Burst fetches of the lines that are being rewritten
        if ($urandom_range(9) == 0) begin
          for (int i = 0; i < 16; i++) fetch_queue.push_back((int'(u_checker.descriptor_value[desc][11:0]) / 16 + i) % 256);
        end

        // Ring accesses and foreign packets during ingress
        if ($urandom_range(5) == 0) begin
          check_descriptor($urandom_range(15));
          push_foreign($urandom_range(4));
        end

        // Check the error status at quiet points and clear part of it
        if (row % 24 == 23) begin
          quiesce(length / 8);
          check_status($sformatf("random row %0d", row));
          clear_status(5'($urandom));
          check_status($sformatf("random row %0d after clear", row));
          for (int i = 0; i < 2; i++) begin
            write_descriptor($urandom_range(15), $urandom_range(4095),
                             $urandom_range(3) == 0 ? 4095 - $urandom_range(2) : 1 + $urandom_range(300), $urandom_range(15));
          end
        end

        // Clear while illegal rows are still arriving
        if (row % 24 == 11) begin
          clear_status(5'h1f);
        end
      end
      quiesce(300);
      $display("random: fetching every written line");
      fetch_gap_percent = 0;
      fetch_all_lines();
      check_status("random end");
    endtask

    static task run_stress();
      int lengths [9];
      int bases [7];
      int pattern;
      logic [31:0] read_data;
      lengths = '{0, 1, 15, 16, 17, 31, 33, 4095, 4094};
      bases = '{0, 1, 15, 16, 4095, 4088, 2047};

      $display("stress: every corner of base and length, short and over-long rows");
      for (int l = 0; l < 9; l++) begin
        for (int b = 0; b < 7; b++) begin
          wait_ingress_idle();
          write_descriptor(l % 4, bases[b], lengths[l], l);
          queue_row(l % 4, 1 + (l + b) % 3, MaskRandom, -1);
          if (b % 3 == 0) queue_row(l % 4, (lengths[l] + 15) / 16 + 1 > 8 ? 2 : (lengths[l] + 15) / 16 + 1, MaskExact, -1);
          for (int i = 0; i < 4; i++) fetch_queue.push_back((bases[b] / 16 + i) % 256);
        end
        quiesce(lengths[l] / 8);
        fetch_all_lines();
        check_status($sformatf("length %0d", lengths[l]));
        clear_status(5'h1f);
      end

      $display("stress: an illegal group in every slice and group position");
      write_descriptor(5, 1024, 4095, 0);
      write_descriptor(6, 0, 16, 0);
      for (int slice = 0; slice < 4; slice++) begin
        for (int group = 0; group < 8; group++) begin
          for (int pass = 0; pass < 2; pass++) begin
            pattern = (slice + group + 2 * pass) % 5;
            queue_illegal_beat(6, slice, group, pattern, 1);
            fetch_queue.push_back(0);
            quiesce(0);
            check_status($sformatf("illegal pattern %0d in slice %0d group %0d", pattern, slice, group));
            clear_status(5'h1f);
          end
        end
      end
      for (int p = 0; p < 5; p++) begin
        queue_illegal_beat(6, p % 4, 7 - p, p, 1);
      end
      quiesce(0);
      fetch_queue.push_back(0);
      check_status("five illegal patterns");
      clear_status(5'h1f);

      $display("stress: status clears racing new errors");
      for (int delay = 0; delay < 96; delay += 2) begin
        fork
          clear_status(delay % 8 == 0 ? 5'h1f : 5'(1 << (delay / 2 % 4)) | 5'h10);
          begin
            clocks(delay);
            queue_illegal_beat(6, delay / 2 % 4, delay % 8, delay % 5, 0);
            queue_illegal_beat(6, delay / 2 % 4, 0, 0, 1);
          end
        join
        quiesce(300);
        check_status($sformatf("clear raced by an error %0d cycles later", delay));
        check_status("second read after a racing clear");
        clear_status(5'h1f);
      end
      $display("stress: clear with an illegal row still streaming");
      for (int b = 0; b < 300; b++) queue_illegal_beat(6, 2, b % 8, b % 5, b == 299);
      clocks(5);
      clear_status(5'h04);
      quiesce(300);
      check_status("clear inside an illegal row");

      $display("stress: mask_last at every buffer position, two in a row, and at word 255");
      for (int i = 0; i < 8; i++) write_descriptor(8 + i, 512 * i, 512, 0);
      for (int size = 1; size <= 256; size++) begin
        mask_close_sizes.push_back(size);
        if (size % 16 == 0) mask_close_sizes.push_back(1);
        if (size % 32 == 0) mask_close_sizes.push_back(-256);
      end
      mask_close_sizes.push_back(1);
      mask_close_sizes.push_back(1);
      mask_close_sizes.push_back(1);
      mask_close_sizes.push_back(2);
      mask_close_sizes.push_back(256);
      for (int round = 0; mask_close_sizes.size() > 0; round++) begin
        if (round % 8 == 0) begin
          wt_gap_percent = $urandom_range(3) * 20;
          mask_gap_percent = $urandom_range(3) * 20;
          fetch_gap_percent = 60 + $urandom_range(35);
        end
        queue_row(8 + round % 8, 32, round % 4 == 3 ? MaskRandom : MaskExact, -1);
        fetch_queue.push_back($urandom_range(255));
        if (round % 32 == 31) check_descriptor(8 + round % 8);
        while (beat_queue.size() > 96) @(posedge clk);
      end
      quiesce(0);
      mask_gap_percent = 0;
      wt_gap_percent = 0;
      fetch_gap_percent = 0;
      fetch_all_lines();
      check_status("stress end");
    endtask

    static task run_hazard();
      int gaps [9];
      int shift;
      int line;
      int position;
      gaps = '{0, 1, 2, 3, 5, 8, 13, 20, 40};
      write_descriptor(2, 0, 16, 0);
      queue_row(2, 1, MaskExact, -1);
      quiesce(0);
      for (int offset = 0; offset < 4; offset++) begin
        shift = offset == 0 ? 0 : 1 + 5 * (offset - 1);
        line = (520 + shift) / 16;
        $display("hazard: rows A (slots %0d to %0d) and B (from %0d) share line %0d", 8 + shift, 519 + shift, 520 + shift, line);
        write_descriptor(0, 8 + shift, 512, 1);
        write_descriptor(1, 520 + shift, 512, 2);
        for (int gap = 0; gap < 9; gap++) begin
          if (offset > 0 && gap % 2 == 1) continue;
          $display("hazard: A then B, %0d idle cycles between, line %0d fetched every cycle", gaps[gap], line);
          for (int i = 0; i < 150 + gaps[gap]; i++) fetch_queue.push_back(line);
          queue_row(0, 32, MaskExact, -1);
          if (gap > 0) begin
            wait_ingress_idle();
            clocks(gaps[gap]);
          end
          queue_row(1, 32, gap % 3 == 2 ? MaskRandom : MaskExact, -1);
          wait_ingress_idle();
          for (int i = 0; i < 60; i++) fetch_queue.push_back(i % 2 == 0 ? line : line - 1 - i % 3);
          quiesce(0);
        end
      end

      // Sixteen one-beat rows share one line
      for (int round = 0; round < 6; round++) begin
        line = 40 + 37 * round;
        $display("hazard: sixteen one-slot rows share line %0d, fetched every cycle", line);
        for (int i = 0; i < 16; i++) write_descriptor(8 + i, 16 * line + (round % 2 == 0 ? i : 15 - i), 1 + round / 3, 0);
        for (int i = 0; i < 120; i++) fetch_queue.push_back(i % 4 == 3 ? line + 1 : line);
        for (int i = 0; i < 16; i++) queue_row(8 + i, 1, round % 2 == 0 ? MaskExact : MaskRandom, -1);
        quiesce(0);
        fetch_queue.push_back(line);
        quiesce(0);
      end

      // Random rows with their own lines fetched every cycle
      $display("hazard: random rows with fetches of their lines");
      random_descriptors(16);
      fetch_gap_percent = 0;
      for (int row = 0; row < 120; row++) begin
        int desc;
        int first_line;
        desc = $urandom_range(15);
        first_line = int'(u_checker.descriptor_value[desc][11:0]) / 16;
        queue_random_row(desc, 5);
        for (int i = 0; i < 6; i++) fetch_queue.push_back((first_line + $urandom_range(3)) % 256);
        if ($urandom_range(2) == 0) while (fetch_queue.size() > 4) @(posedge clk);
        if (row % 30 == 29) begin
          quiesce(300);
          for (int i = 0; i < 16; i++) write_descriptor(i, $urandom_range(4095), 1 + $urandom_range(600), 0);
        end
      end
      quiesce(300);
      fetch_all_lines();
      check_status("hazard");
      clear_status(5'h1f);

      // Mark every line by a row of its own. In line order the low four address bits set the
      // row's tag, in the second order the high four, so every line differs in tag from each
      // line one address bit away. The second pass of each order finds every neighbour marked.
      $display("hazard: one-line rows over every line, in line order and then by low address bits");
      for (int pass = 0; pass < 4; pass++) begin
        for (int round = 0; round < 4; round++) begin
          for (int i = 0; i < 64; i++) begin
            position = 64 * round + i;
            line = pass < 2 ? position : 16 * (position % 16) + position / 16;
            write_descriptor(i, 16 * line, 16, 0);
          end
          for (int i = 0; i < 64; i++) queue_row(i, 1, MaskExact, -1);
          wait_ingress_idle();
        end
        quiesce(0);
        for (int l = 0; l < 256; l++) fetch_queue.push_back(l);
        wait_fetches_idle();
      end
      check_status("hazard end");
      fetch_wait_one_beat_rows();
      mask_ready_after_hold();
    endtask

    // Offer fetches of lines that no row covers while one-beat rows start in nearly every
    // cycle, so every wait comes from row starts alone. A request taken at edge n that passes
    // in cycle m has its response at edge m + 7, so its wait is the latency less 7.
    static task fetch_wait_one_beat_rows();
      int  masks_before;
      int  beats_before;
      int  offered;
      int  worst;
      longint start_edge;
      $display("hazard: fetch wait under one-beat rows, bound %0d cycles", FETCH_WAIT_BOUND);
      for (int i = 0; i < 8; i++) write_descriptor(40 + i, 16 * (160 + i), 16, 0);
      quiesce(0);

      // Stage a lead of mask words first, so the rows then go back to back
      wt_hold = 1;
      masks_before = u_checker.masks_taken;
      for (int row = 0; row < 480; row++) queue_row(40 + row % 8, 1, MaskExact, -1);
      while (u_checker.masks_taken < masks_before + 240) @(posedge clk);
      u_checker.reset_latency();
      beats_before = u_checker.beats_taken;
      wt_hold = 0;
      while (u_checker.beats_taken == beats_before) @(posedge clk);
      start_edge = u_checker.edge_count;

      // Keep one fetch offered for as long as rows arrive
      offered = 0;
      while (beat_queue.size() != 0) begin
        if (fetch_queue.size() == 0) begin
          fetch_queue.push_back(20 + offered % 8);
          offered++;
        end
        @(posedge clk);
      end
      wait_ingress_idle();
      $display("hazard: 480 one-beat rows taken in %0d cycles, %0d fetches offered", u_checker.edge_count - start_edge, offered);
      wait_fetches_idle();

      worst = u_checker.latency_max - 7;
      $display("hazard: %0d fetches measured, worst fetch wait %0d cycles (latency %0d to %0d)",
               u_checker.latency_count, worst, u_checker.latency_min, u_checker.latency_max);
      $display("FIGURE fetch_wait_cycles %0d", worst);
      if (u_checker.latency_count == 0) begin
        error("no fetch measured under one-beat rows");
      end else if (worst > FETCH_WAIT_BOUND) begin
        error($sformatf("fetch of a line not under rewrite waited %0d cycles under one-beat rows, more than %0d",
                        worst, FETCH_WAIT_BOUND));
      end
      quiesce(0);
      fetch_all_lines();
    endtask

    // One-beat rows back to back while fetches wait raise the start hold. The beats then run
    // out at, during or after the hold while the mask port still writes a word every cycle, or
    // a padded last row keeps wt_ready low, so the staging catch-up may come with no beat taken.
    static task mask_ready_after_hold();
      int    gaps [6];
      string spans [3];
      int    last_desc;
      int    errors_before;
      beat_t beat;
      gaps = '{0, 1, 2, 4, 8, 20};
      spans = '{"one line", "three lines", "ten lines"};
      for (int i = 0; i < 8; i++) write_descriptor(i, 16 * (64 + i), 16, 0);
      write_descriptor(8, 16 * 80, 48, 0);
      write_descriptor(9, 16 * 90, 160, 0);
      for (int kind = 0; kind < 3; kind++) begin
        for (int rows = 1; rows <= 14; rows++) begin
          foreach (gaps[g]) begin
            $display("hazard: %0d one-beat rows, the last over %s, fetches waiting, then wt_valid low for %0d cycles",
                     rows, spans[kind], gaps[g]);
            errors_before = u_checker.mask_ready_errors;

            // Queue the rows, their fetches and 24 mask words ahead of the later beats
            for (int i = 0; i < 16; i++) fetch_queue.push_back(200 + i);
            for (int r = 0; r < rows; r++) begin
              last_desc = (r == rows - 1 && kind > 0) ? 7 + kind : r % 8;
              queue_row(last_desc, 1, MaskExact, -1);
            end
            for (int i = 0; i < 24; i++) push_mask(make_mask(MaskExact, -1, 0));

            // Offer the later beats after the gap
            wait_ingress_idle();
            clocks(gaps[g]);
            for (int i = 0; i < 24; i++) begin
              beat.data = random_beat_data();
              beat.desc = 6'(i % 8);
              beat.last = 1;
              beat_queue.push_back(beat);
            end
            quiesce(0);
            if (u_checker.mask_ready_errors != errors_before) begin
              $display("hazard: mask_ready low against the staging rule in %0d cycles", u_checker.mask_ready_errors - errors_before);
            end
          end
        end
      end
      fetch_all_lines();
      check_status("hazard mask_ready after the hold");
    endtask

    static task run_credit();
      $display("credit: one slice mask zero for a row, then full-rate 2:4 rows");
      for (int i = 0; i < 4; i++) write_descriptor(i, 512 * i, 512, 0);
      for (int slice = 0; slice < 4; slice++) begin
        queue_row(slice, 32, MaskExact, slice);
        for (int i = 1; i < 4; i++) queue_row((slice + i) % 4, 32, MaskExact, -1);
        quiesce(0);
      end
      $display("credit: every slice mask zero for a row");
      queue_row(0, 32, MaskZero, -1);
      queue_row(1, 32, MaskExact, -1);
      quiesce(0);

      $display("credit: back-to-back one-beat zero-mask rows");
      for (int i = 0; i < 8; i++) write_descriptor(8 + i, 2048 + 16 * i, 16, 0);
      write_descriptor(16, 2184, 16, 0);
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 8; i++) queue_row(8 + i, 1, MaskZero, round == 3 ? i % 4 : -1);
        for (int i = 0; i < 4; i++) queue_row(16, 1, MaskZero, -1);
        quiesce(0);
      end

      $display("credit: back-to-back rows at base slot 8");
      for (int i = 0; i < 4; i++) write_descriptor(20 + i, 8 + 520 * i, 512, 0);
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 4; i++) queue_row(20 + i, 32, round == 2 ? MaskRandom : MaskExact, -1);
        quiesce(0);
      end

      $display("credit: 16-fetch bursts during full-rate ingress");
      for (int start = 0; start < 80; start += 8) begin
        for (int i = 0; i < 4; i++) queue_row(start % 16 == 0 ? i : 20 + i, 32, MaskExact, -1);
        clocks(start);
        for (int i = 0; i < 16; i++) fetch_queue.push_back(200 + i);
        clocks(30);
        for (int i = 0; i < 16; i++) fetch_queue.push_back(100 + 3 * i);
        quiesce(0);
      end

      $display("credit: long padded rows");
      write_descriptor(30, 3000, 2000, 0);
      write_descriptor(31, 1100, 700, 0);
      write_descriptor(32, 4095, 4095, 0);
      queue_row(30, 3, MaskExact, -1);
      queue_row(31, 1, MaskExact, -1);
      queue_row(30, 1, MaskExact, -1);
      queue_row(0, 32, MaskExact, -1);
      clocks(100);
      for (int i = 0; i < 16; i++) fetch_queue.push_back(190 + i);
      queue_row(32, 2, MaskRandom, -1);
      queue_row(32, 1, MaskZero, -1);
      queue_row(0, 32, MaskExact, 2);
      for (int i = 0; i < 32; i++) fetch_queue.push_back($urandom_range(255));
      quiesce(400);
      fetch_burst_rate(3);
      fetch_burst_rate(4);
      burst_with_waiting_fetch(200, -1);
      burst_with_waiting_fetch(200, 199);
      burst_with_waiting_fetch(198, 197);
      fetch_all_lines();
      check_status("credit");
    endtask

    // Fetch lines 220 up at consecutive edges once a 200-beat row on lines 0 to 199 has run
    // for 20 cycles. Three reads fit the write buffer's spare slots and must hold no beat.
    // Four reads exceed them, so their figure is printed and not checked.
    static task fetch_burst_rate(input int reads);
      string  name;
      string  held;
      int     beats;
      int     cycles;
      int     beats_before;
      int     fetches_seen;
      int     waited;
      longint fetch_edges [$];
      bit     in_row;
      name = reads == 3 ? "three-fetch burst" : "four-fetch burst";
      $display("credit: %s during a 200-beat row at full rate", name);
      write_descriptor(0, 0, 3200, 0);
      quiesce(0);

      // Stage the row's mask words
      wt_hold = 1;
      queue_row(0, 200, MaskExact, -1);
      stage_mask_words();
      u_checker.reset_latency();
      beats_before = u_checker.beats_taken;

      // Offer the fetches after the row's 20th beat
      fork
        time_ingress(beats, cycles, held);
        begin
          while (u_checker.beats_taken - beats_before < 20) begin
            @(posedge clk);
            #(drive_delay_ns / 2.0);
          end
          for (int i = 0; i < reads; i++) fetch_queue.push_back(220 + i);
          fetches_seen = u_checker.fetches_taken;
          waited = 0;
          while (fetch_edges.size() < reads && waited < 100) begin
            @(posedge clk);
            #(drive_delay_ns / 2.0);
            waited++;
            if (u_checker.fetches_taken != fetches_seen) fetch_edges.push_back(u_checker.edge_count);
            fetches_seen = u_checker.fetches_taken;
          end
        end
      join
      wait_fetches_idle();

      // Check the burst and the row's cycles
      in_row = fetch_edges.size() == reads;
      for (int i = 1; i < fetch_edges.size(); i++) begin
        if (fetch_edges[i] != fetch_edges[0] + i) in_row = 0;
      end
      if (in_row && (fetch_edges[0] <= ingress_first_edge || fetch_edges[reads - 1] >= ingress_last_edge)) in_row = 0;
      if (fetch_edges.size() > 0) begin
        $display("credit: %s: %0d beats in %0d cycles, fetches taken at a+%0d to a+%0d, held at%s",
                 name, beats, cycles, fetch_edges[0] - ingress_first_edge,
                 fetch_edges[fetch_edges.size() - 1] - ingress_first_edge, held);
      end
      if (!in_row) begin
        error($sformatf("credit: %s: %0d of %0d fetches taken, not at consecutive edges inside the row", name, fetch_edges.size(), reads));
      end
      if (u_checker.latency_count != reads || u_checker.latency_max != 7) begin
        error($sformatf("credit: %s: %0d responses, latency up to %0d cycles, not %0d at 7",
                        name, u_checker.latency_count, u_checker.latency_max, reads));
      end
      if (beats != 200) error($sformatf("credit: %s: %0d beats of 200 timed", name, beats));
      if (reads <= 3 && cycles != 200) begin
        error($sformatf("credit: %s: 200 beats took %0d cycles, not 200, so the reads held ingress", name, cycles));
      end
    endtask

    // Queue fetches so that the first is taken at the given edge and each of the others at the
    // edge after the one before, then record the edges that take and answer them. The driver
    // presents a queued line from the edge after it is queued, so the lines go in one edge early.
    static task offer_fetches(input string name, input longint first_edge, input int lines [$]);
      int taken_seen;
      int answers_seen;
      int waited;
      fetch_taken_edges.delete();
      fetch_taken_lines.delete();
      fetch_answer_edges.delete();
      if (fetch_queue.size() != 0 || fetch_req_valid || u_checker.pending_fetches.size() != 0) begin
        error($sformatf("%s: fetch port busy before the placed fetches", name));
      end
      while (u_checker.edge_count < first_edge - 1) begin
        @(posedge clk);
        #(drive_delay_ns / 2.0);
      end
      if (u_checker.edge_count != first_edge - 1) begin
        error($sformatf("%s: fetches for edge %0d queued after edge %0d", name, first_edge, u_checker.edge_count));
      end

      // Record each edge after the checker has seen it
      taken_seen = u_checker.fetches_taken;
      answers_seen = u_checker.responses_seen;
      foreach (lines[i]) fetch_queue.push_back(lines[i]);
      waited = 0;
      while (fetch_answer_edges.size() < lines.size() && waited < 600) begin
        @(posedge clk);
        #(drive_delay_ns / 2.0);
        waited++;
        if (u_checker.fetches_taken != taken_seen) begin
          fetch_taken_edges.push_back(u_checker.edge_count);
          fetch_taken_lines.push_back(int'(fetch_req_line));
        end
        if (u_checker.responses_seen != answers_seen) fetch_answer_edges.push_back(u_checker.edge_count);
        taken_seen = u_checker.fetches_taken;
        answers_seen = u_checker.responses_seen;
      end

      // Check the placement
      foreach (lines[i]) begin
        if (i >= fetch_taken_edges.size()) begin
          error($sformatf("%s: fetch of line %0d never taken", name, lines[i]));
        end else if (fetch_taken_edges[i] != first_edge + i || fetch_taken_lines[i] != lines[i]) begin
          error($sformatf("%s: fetch of line %0d taken at edge %0d, not line %0d at edge %0d", name,
                          fetch_taken_lines[i], fetch_taken_edges[i], lines[i], first_edge + i));
        end
      end
      if (fetch_answer_edges.size() != lines.size()) begin
        error($sformatf("%s: %0d of %0d fetches answered", name, fetch_answer_edges.size(), lines.size()));
      end
    endtask

    // Fetch lines 220 to 222 at edges f to f + 2, f being the edge after a row of row_beats beats
    // on lines 0 up takes its 20th beat, and with a waiting line given, that line at f + 3. That
    // fetch waits for the row's last line and makes no bank access meanwhile, so the row still
    // takes one cycle a beat.
    static task burst_with_waiting_fetch(input int row_beats, input int waiting_line);
      string name;
      string held;
      string answered;
      bit    waiting;
      int    beats;
      int    cycles;
      int    beats_before;
      int    last;
      int    lines [$];
      waiting = waiting_line >= 0;
      name = "three fetch reads alone";
      if (waiting) begin
        name = $sformatf("three fetch reads and a fetch waiting on line %0d", waiting_line);
        if (waiting_line / 4 * 4 + 3 >= row_beats) name = {name, " of a partly covered group"};
      end
      $display("credit: %s during a %0d-beat row at full rate", name, row_beats);
      write_descriptor(0, 0, 16 * row_beats, 0);
      quiesce(0);
      fetch_gap_percent = 0;

      // Stage the row's mask words
      wt_hold = 1;
      queue_row(0, row_beats, MaskExact, -1);
      stage_mask_words();
      beats_before = u_checker.beats_taken;
      lines = '{220, 221, 222};
      if (waiting) lines.push_back(waiting_line);

      // Offer the fetches from the edge after the 20th beat
      fork
        time_ingress(beats, cycles, held);
        begin
          while (u_checker.beats_taken - beats_before < 20) begin
            @(posedge clk);
            #(drive_delay_ns / 2.0);
          end
          offer_fetches($sformatf("credit: %s", name), u_checker.edge_count + 1, lines);
        end
      join
      wait_fetches_idle();

      // Check the responses and the row's cycles
      last = fetch_taken_edges.size() - 1;
      answered = "";
      if (waiting && fetch_answer_edges.size() == 4) begin
        answered = $sformatf(", line %0d answered at a+%0d", waiting_line, fetch_answer_edges[3] - ingress_first_edge);
      end
      if (last >= 0) begin
        $display("credit: %s: %0d beats in %0d cycles, fetches taken at a+%0d to a+%0d%s, held at%s",
                 name, beats, cycles, fetch_taken_edges[0] - ingress_first_edge,
                 fetch_taken_edges[last] - ingress_first_edge, answered, held);
      end
      for (int i = 0; i < 3 && i < fetch_answer_edges.size() && i <= last; i++) begin
        if (fetch_answer_edges[i] - fetch_taken_edges[i] != 7) begin
          error($sformatf("credit: %s: fetch of line %0d took %0d cycles, not 7", name, lines[i],
                          fetch_answer_edges[i] - fetch_taken_edges[i]));
        end
      end
      if (waiting && fetch_answer_edges.size() == 4 && fetch_answer_edges[3] <= ingress_last_edge + 7) begin
        error($sformatf("credit: %s: line %0d answered at edge %0d, before the row's last beat at edge %0d was written",
                        name, waiting_line, fetch_answer_edges[3], ingress_last_edge));
      end
      if (beats != row_beats) error($sformatf("credit: %s: %0d beats of %0d timed", name, beats, row_beats));
      if (cycles != row_beats) begin
        error($sformatf("credit: %s: %0d beats took %0d cycles, not %0d", name, row_beats, cycles, row_beats));
      end
    endtask

    static task run_merge();
      int a0_base;
      int ends [4];
      int combination;
      ends = '{0, 4, 9, 15};
      $display("merge: rows A0, B0, A1 around line 7");
      for (int burst = 0; burst < 3; burst++) begin
        for (int b0_beats = 1; b0_beats <= 8; b0_beats++) begin
          for (int e = 0; e < 4; e++) begin
            if (burst > 0 && e % 2 == 1) continue;
            $display("merge: B0 of %0d beats, A0 ends at line position %0d, fetch burst %0d", b0_beats, ends[e], burst);
            a0_base = 64 + ends[e] + (e == 0 ? b0_beats % 2 : 0);
            write_descriptor(0, a0_base, 48, 0);
            write_descriptor(1, 1024 + 128 * b0_beats + 3 * e, 16 * b0_beats, 0);
            write_descriptor(2, a0_base + 48, 48, 0);
            queue_row(0, 3, MaskExact, -1);
            queue_row(1, b0_beats, e == 3 ? MaskRandom : MaskExact, -1);
            if (burst == 1) begin
              for (int i = 0; i < 16; i++) fetch_queue.push_back(128 + i);
              while (fetch_queue.size() > 12) @(posedge clk);
            end
            queue_row(2, 3, MaskExact, -1);
            if (burst == 2) begin
              // Fetch bursts while the merge reads and writes are in flight
              clocks(b0_beats);
              for (int i = 0; i < 16; i++) fetch_queue.push_back(i % 2 == 0 ? 7 : 100 + i);
            end
            wait_ingress_idle();
            fetch_queue.push_back(7);
            quiesce(0);
            for (int line = 4; line <= 10; line++) fetch_queue.push_back(line);
            quiesce(0);
          end
        end
      end

      $display("merge: chains of short rows that continue each other's lines");
      for (int chain = 0; chain < 12; chain++) begin
        for (int i = 0; i < 8; i++) write_descriptor(8 + i, 1600 + 21 * i + chain, 21, 0);
        for (int i = 0; i < 8; i++) begin
          queue_row(8 + i, 1 + (i + chain) % 3, chain % 2 == 0 ? MaskExact : MaskRandom, -1);
          if (chain % 3 == 2) fetch_queue.push_back(100 + i);
        end
        wait_ingress_idle();
        for (int line = 100; line < 112; line++) fetch_queue.push_back(line);
        quiesce(0);
      end

      // A short last beat that ends inside its line merges with the entries that the full beat
      // before it left held there. Both beats give 32 entries, so every row is over-long.
      $display("merge: two-beat rows at every line offset with every short last beat");
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 64; i++) begin
          combination = 64 * round + i;
          write_descriptor(i, 48 * i + combination % 16, 16 + combination / 16, 0);
        end
        for (int i = 0; i < 64; i++) queue_row(i, 2, MaskExact, -1);
        quiesce(0);
        for (int line = 0; line < 192; line++) fetch_queue.push_back(line);
        wait_fetches_idle();
      end
      merge_rate();
      merge_with_waiting_fetch(0);
      merge_with_waiting_fetch(1);
      check_status("merge");
      clear_status(5'h1f);
    endtask

    // Rows of 40, 10 and 40 beats back to back at full rate. The middle row starts at slot 8
    // of line 60, which the row before does not continue, so it takes one merge read, and its
    // last line is half pad, which takes one pad command. The 90 beats take 92 cycles.
    static task merge_rate();
      string held;
      int    beats;
      int    cycles;
      $display("merge: one merge read and one pad line among full-rate rows");
      write_descriptor(40, 160, 640, 0);
      write_descriptor(41, 968, 168, 0);
      write_descriptor(42, 1280, 640, 0);
      quiesce(0);
      wt_hold = 1;
      queue_row(40, 40, MaskExact, -1);
      queue_row(41, 10, MaskExact, -1);
      queue_row(42, 40, MaskExact, -1);
      stage_mask_words();
      time_ingress(beats, cycles, held);
      $display("merge: isolated merge: %0d beats in %0d cycles, held at%s", beats, cycles, held);
      if (beats != 90) error($sformatf("merge: isolated merge: %0d beats of 90 timed", beats));
      if (cycles != 92) error($sformatf("merge: isolated merge: 90 beats took %0d cycles, not 92", cycles));
      quiesce(0);
      for (int line = 10; line < 90; line++) fetch_queue.push_back(line);
      wait_fetches_idle();
    endtask

    // Rows of 40 and 20 beats back to back at full rate. The second starts at slot 8 of line 60,
    // which the first does not continue, so it takes one merge read and the 60 beats take 61
    // cycles. With waiting set, a fetch of line 79 is taken at the fourth edge after the second
    // row's first beat. It waits for the row's last line and must not add a cycle.
    static task merge_with_waiting_fetch(input bit waiting);
      string  name;
      string  held;
      string  answered;
      int     beats;
      int     cycles;
      int     beats_before;
      longint second_edge;
      int     lines [$];
      name = waiting ? "merge read and a fetch waiting on line 79" : "merge read alone";
      $display("merge: %s among full-rate rows", name);
      write_descriptor(1, 160, 640, 0);
      write_descriptor(2, 968, 328, 0);
      quiesce(0);
      fetch_gap_percent = 0;

      // Stage both rows' mask words
      wt_hold = 1;
      queue_row(1, 40, MaskExact, -1);
      queue_row(2, 20, MaskExact, -1);
      stage_mask_words();
      beats_before = u_checker.beats_taken;
      lines = '{79};

      // Offer the fetch four edges after the second row's first beat
      fork
        time_ingress(beats, cycles, held);
        begin
          while (u_checker.beats_taken - beats_before < 41) begin
            @(posedge clk);
            #(drive_delay_ns / 2.0);
          end
          second_edge = u_checker.edge_count;
          if (waiting) offer_fetches($sformatf("merge: %s", name), second_edge + 4, lines);
        end
      join
      wait_fetches_idle();

      // Check the response and the rows' cycles
      answered = "";
      if (waiting && fetch_taken_edges.size() == 1 && fetch_answer_edges.size() == 1) begin
        answered = $sformatf(", fetch taken at a+%0d and answered at a+%0d", fetch_taken_edges[0] - ingress_first_edge,
                             fetch_answer_edges[0] - ingress_first_edge);
      end
      $display("merge: %s: %0d beats in %0d cycles, second row from a+%0d%s, held at%s",
               name, beats, cycles, second_edge - ingress_first_edge, answered, held);
      if (waiting && fetch_answer_edges.size() == 1 && fetch_answer_edges[0] <= ingress_last_edge + 7) begin
        error($sformatf("merge: %s: line 79 answered at edge %0d, before the row's last beat at edge %0d was written",
                        name, fetch_answer_edges[0], ingress_last_edge));
      end
      if (beats != 60) error($sformatf("merge: %s: %0d beats of 60 timed", name, beats));
      if (cycles != 61) error($sformatf("merge: %s: 60 beats took %0d cycles, not 61", name, cycles));

      // Fetch both rows' lines
      quiesce(0);
      for (int line = 10; line <= 80; line++) fetch_queue.push_back(line);
      wait_fetches_idle();
    endtask

    static task run_ring();
      logic [1:0]  status;
      logic [31:0] read_data;
      int          count_before;
      int          masks_before;
      int          beats_before;
      longint      start_edge;
      $display("ring: descriptor writes and reads of every index and data bit");
      for (int i = 0; i < 64; i++) begin
        write_descriptor(i, i % 2 == 0 ? $urandom_range(4095) : (i % 4 == 1 ? 12'hfff : 0), $urandom_range(4095), i % 16);
      end
      for (int i = 0; i < 64; i++) check_descriptor(i);
      for (int b = 0; b < 28; b++) begin
        write_descriptor(b % 8, (1 << b) & 32'hfff, ((1 << b) >> 12) & 32'hfff, ((1 << b) >> 24) & 32'hf);
        check_descriptor(b % 8);
      end
      for (int b = 0; b < 28; b++) begin
        write_descriptor(63 - b % 8, ~(1 << b) & 32'hfff, (~(1 << b) >> 12) & 32'hfff, (~(1 << b) >> 24) & 32'hf);
        check_descriptor(63 - b % 8);
      end

      $display("ring: packets for other stations with every hop count, back to back");
      for (int round = 0; round < 4; round++) begin
        count_before = u_ring_checker.forwarded_count;
        for (int hop = 1; hop < 8; hop++) push_ring(1, ring_request(hop, $urandom_range(15), $urandom_range(63), $urandom));
        for (int hop = 0; hop < 8; hop++) begin
          push_ring(1, {1'b1, 3'(hop), 4'($urandom_range(15)), 6'($urandom_range(63)), 2'($urandom_range(3)), 32'($urandom)});
        end
        if (round % 2 == 1) push_ring(0, 48'($urandom));
        ring_clocks(20);
        if (u_ring_checker.forwarded_count - count_before != 15) error($sformatf("%0d of 15 packets forwarded", u_ring_checker.forwarded_count - count_before));
      end

      $display("ring: requests for this unit in every slot");
      for (int round = 0; round < 4; round++) begin
        count_before = u_ring_checker.response_count;
        for (int i = 0; i < 6; i++) push_ring(1, ring_request(0, i % 2 == 0 ? OpReadDescriptor : OpReadStatus, i, 0));
        ring_clocks(60);
        if (u_ring_checker.response_count - count_before != 6) error($sformatf("%0d responses to 6 requests in a row", u_ring_checker.response_count - count_before));
      end

      $display("ring: accesses during heavy ingress");
      for (int i = 0; i < 8; i++) write_descriptor(i, 512 * i + (i % 2) * 8, 512, 0);
      illegal_percent = 1;
      start_background(8);
      for (int row = 0; row < 24; row++) begin
        queue_row(row % 8, 32, row % 3 == 0 ? MaskRandom : MaskExact, -1);
        for (int i = 0; i < 4; i++) fetch_queue.push_back($urandom_range(255));
      end
      wait_ingress_idle();
      stop_background();
      quiesce(0);
      check_status("ring after heavy ingress");
      clear_status(5'h1f);
      illegal_percent = 0;

      $display("ring: unknown operations");
      for (int op = 4; op < 16; op++) begin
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

      // Row starts take the descriptor table ahead of the ring, and a waiting ring access
      // holds back one row start at a time to get through
      $display("ring: descriptor reads during back-to-back one-beat rows");
      for (int i = 0; i < 8; i++) write_descriptor(48 + i, 16 * (160 + i), 16, i);
      wt_hold = 1;
      masks_before = u_checker.masks_taken;
      for (int row = 0; row < 240; row++) queue_row(48 + row % 8, 1, MaskExact, -1);
      while (u_checker.masks_taken < masks_before + 240) @(posedge clk);
      beats_before = u_checker.beats_taken;
      wt_hold = 0;
      while (u_checker.beats_taken == beats_before) @(posedge clk);
      start_edge = u_checker.edge_count;
      for (int i = 0; i < 4; i++) check_descriptor(49 + 2 * i);
      wait_ingress_idle();
      $display("ring: 240 rows taken in %0d cycles", u_checker.edge_count - start_edge);
      quiesce(0);
      ring_access_rate(1);
      ring_access_rate(4);

      // The crossing must not rely on the clock ratio: with clk at 24 ns the core side takes
      // several ring cycles, so a response sent before the acknowledge returns carries old data
      $display("ring: accesses with clk slower than ring_clk");
      set_core_period(24.0);
      for (int i = 0; i < 6; i++) begin
        write_descriptor(56 + i % 2, 16 * (200 + i), 17 * (i + 1), i);
        check_descriptor(56 + (i + 1) % 2);
        check_descriptor(56 + i % 2);
        check_status("slow core clock");
      end
      set_core_period(clk_period_ns);
      clocks(4);
      check_status("ring end");
    endtask

    // The crossing decides the cycle in which a ring read reaches the descriptor table, so the
    // read is swept over 12 placements: the rows start 0 to 3 clk edges after a ring edge and
    // the read is launched 1 to 3 ring edges after the first beat. A read answered before the
    // last of back-to-back one-beat rows has met a row start, and at least one must do so.
    static task ring_access_rate(input int row_beats);
      string       rows;
      string       held;
      string       served;
      logic [1:0]  status;
      logic [31:0] read_data;
      int          beats;
      int          cycles;
      int          first_desc;
      int          offset;
      int          launch;
      int          met;
      int          over;
      int          worst;
      int          beats_before;
      longint      sent_edge;
      longint      answered_edge;
      first_desc = row_beats == 1 ? 48 : 32;
      rows = row_beats == 1 ? "one-beat rows" : "four-beat rows";
      $display("ring: one descriptor read against back-to-back %s", rows);
      for (int i = 0; i < 8; i++) write_descriptor(first_desc + i, 16 * (160 + row_beats * i), 16 * row_beats, i);
      quiesce(0);
      met = 0;
      over = 0;
      worst = 0;
      for (int placement = -1; placement < 12; placement++) begin
        offset = placement < 0 ? 0 : placement % 4;
        launch = placement < 0 ? 0 : 1 + placement / 4;

        // Stage the rows' mask words
        wt_hold = 1;
        for (int row = 0; row < 100 / row_beats; row++) queue_row(first_desc + row % 8, row_beats, MaskExact, -1);
        stage_mask_words();
        @(posedge ring_clk);
        clocks(offset);

        // Run the rows with the read launched beside them
        beats_before = u_checker.beats_taken;
        status = 2'd0;
        read_data = '0;
        sent_edge = -1;
        answered_edge = -1;
        fork
          time_ingress(beats, cycles, held);
          if (placement >= 0) begin
            while (u_checker.beats_taken == beats_before) @(posedge clk);
            ring_clocks(launch);
            sent_edge = u_checker.edge_count;
            ring_access(OpReadDescriptor, first_desc + 3, 32'($urandom), status, read_data);
            answered_edge = u_checker.edge_count;
          end
        join
        if (beats != 100) error($sformatf("ring: %0d beats of 100 timed", beats));
        if (placement < 0) begin
          $display("ring: %s, no read: %0d beats in %0d cycles, held at%s", rows, beats, cycles, held);
          if (cycles != beats) error($sformatf("ring: %s with no ring access took %0d cycles for %0d beats", rows, cycles, beats));
          continue;
        end

        // Check the read and the cycles it cost
        served = "";
        if (status == 2'd0 && answered_edge < ingress_last_edge) begin
          served = ", served during the rows";
          met++;
        end
        $display("ring: %s from clk edge %0d after a ring edge, read launched %0d ring edges after the first beat: %0d beats in %0d cycles, held at%s, read sent at a+%0d and answered at a+%0d%s",
                 rows, offset, launch, beats, cycles, held, sent_edge - ingress_first_edge, answered_edge - ingress_first_edge, served);
        if (status != 2'd0) begin
          error($sformatf("ring: descriptor read beside %s answered with status %0d", rows, status));
        end else if (read_data[27:0] !== u_checker.descriptor_value[first_desc + 3]) begin
          error($sformatf("ring: descriptor %0d read %h beside rows, expected %h", first_desc + 3, read_data[27:0],
                          u_checker.descriptor_value[first_desc + 3]));
        end
        if (cycles > beats + 1) over++;
        if (cycles > worst) worst = cycles;
      end
      if (over > 0) begin
        error($sformatf("ring: one descriptor read held %s for more than one cycle in %0d of 12 placements, 100 beats in up to %0d cycles, more than 101",
                        rows, over, worst));
      end
      if (row_beats == 1 && met == 0) error("ring: no descriptor read was served while one-beat rows ran");
      quiesce(0);
    endtask

    // Make the error status non-zero with one illegal one-beat row
    static task raise_illegal(input int desc);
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

    static task run_reset_ring();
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
        for (int delay = 0; delay < 10; delay++) begin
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

      $display("reset_ring: ring resets during ingress, fetches and ring traffic");
      for (int i = 4; i < 8; i++) write_descriptor(i, 512 * i + 3, 500, 0);
      illegal_percent = 2;
      for (int round = 0; round < 16; round++) begin
        for (int row = 0; row < 4; row++) queue_row(4 + (row + round) % 4, 8 + 8 * (round % 3), MaskRandom, -1);
        for (int i = 0; i < 12; i++) fetch_queue.push_back($urandom_range(255));
        push_foreign(round % 5);
        if (round % 2 == 0) push_ring(1, ring_request(0, OpReadDescriptor, 4 + round % 4, 0));
        push_foreign(2);
        ring_clocks(round % 7);
        ring_reset(2 + round % 3);
        ring_clocks(8);
        quiesce(0);
        check_status($sformatf("ring reset round %0d", round));
        check_descriptor(4 + round % 4);
      end
      fetch_all_lines();
      clear_status(5'h1f);
    endtask

    static task run_reset_core();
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
      if (status != 2'd2 || !u_ring_checker.response_immediate) begin
        error($sformatf("request in core reset answered with status %0d, in its own slot %b", status, u_ring_checker.response_immediate));
      end
      ring_access(OpWriteDescriptor, 5, 0, status, read_data);
      if (status != 2'd2 || !u_ring_checker.response_immediate) begin
        error($sformatf("write in core reset answered with status %0d, in its own slot %b", status, u_ring_checker.response_immediate));
      end
      rst_n = 1'b1;
      push_ring(1, ring_request(0, OpReadStatus, 0, 0));
      ring_clocks(30);
      wait_core_ready();
      check_descriptor(1);

      // The ring side sees rst_n through a two-flop synchronizer, so a request sampled at the
      // first or second ring edge after rst_n falls may be taken and then ended with status 2
      $display("reset_core: requests at the first three ring edges after rst_n falls");
      for (int late = 0; late < 3; late++) begin
        for (int k = 0; k < 10; k += 3) begin
          @(posedge ring_clk);
          #2.0;
          count_before = u_ring_checker.response_count;
          fork
            begin
              ring_clocks(late);
              if (late > 0) #2.0;
              ring_access(OpReadStatus, 0, 0, status, read_data);
            end
            begin
              @(posedge ring_clk);
              #(0.5 + 1.0 * k);
              rst_n = 1'b0;
              flush_core_stimulus();
              #30.0;
              rst_n = 1'b1;
            end
          join
          ring_clocks(8);
          if (status != 2'd2 || (late == 2 && !u_ring_checker.response_immediate)) begin
            error($sformatf("request at ring edge %0d after rst_n fell (%0.1f ns) answered with status %0d, in its own slot %b",
                            late + 1, 9.5 - 1.0 * k, status, u_ring_checker.response_immediate));
          end
          if (u_ring_checker.response_count != count_before + 1) begin
            error($sformatf("%0d responses to a request at ring edge %0d after rst_n fell",
                            u_ring_checker.response_count - count_before, late + 1));
          end
          wait_core_ready();
        end
      end
      check_descriptor(1);

      // The station sees the core reset until the second ring edge after rst_n rises, so a
      // request sampled there gets status 2 in its own slot and one at the third edge is served
      $display("reset_core: requests at the first three ring edges after rst_n rises");
      for (int late = 0; late < 3; late++) begin
        for (int k = 0; k < 8; k += 3) begin
          @(posedge ring_clk);
          #2.0;
          rst_n = 1'b0;
          flush_core_stimulus();
          ring_clocks(2);
          #2.0;
          count_before = u_ring_checker.response_count;
          fork
            begin
              ring_clocks(late);
              if (late > 0) #2.0;
              ring_access(OpReadStatus, 0, 0, status, read_data);
            end
            begin
              @(posedge ring_clk);
              #(2.0 + 1.0 * k);
              rst_n = 1'b1;
            end
          join
          ring_clocks(8);
          if (late < 2 && (status != 2'd2 || !u_ring_checker.response_immediate)) begin
            error($sformatf("request at ring edge %0d after rst_n rose (%0.1f ns) answered with status %0d, in its own slot %b",
                            late + 1, 8.0 - 1.0 * k, status, u_ring_checker.response_immediate));
          end
          if (late == 2 && status != 2'd0) begin
            error($sformatf("request at the third ring edge after rst_n rose answered with status %0d", status));
          end
          if (u_ring_checker.response_count != count_before + 1) begin
            error($sformatf("%0d responses to a request at ring edge %0d after rst_n rose",
                            u_ring_checker.response_count - count_before, late + 1));
          end
          wait_core_ready();
        end
      end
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

      $display("reset_core: core reset during each kind of traffic");
      write_descriptor(3, 4095, 4095, 0);
      write_descriptor(4, 100, 40, 0);
      write_descriptor(5, 1030, 48, 0);
      write_descriptor(6, 2000, 160, 0);
      write_descriptor(7, 3001, 77, 0);
      illegal_percent = 3;
      for (int kind = 0; kind < 8; kind++) begin
        for (int trial = 0; trial < 6; trial++) begin
          case (kind)
            0: queue_row(1, 32, MaskExact, -1);
            1: for (int i = 0; i < 200; i++) push_mask(make_mask(MaskRandom, -1, 0));
            2: for (int i = 0; i < 60; i++) fetch_queue.push_back($urandom_range(255));
            3: push_ring(1, ring_request(0, trial % 2 == 0 ? OpReadDescriptor : OpClearStatus, 1, 0));
            4: begin
              queue_row(4, 2, MaskExact, -1);
              queue_row(5, 3, MaskExact, -1);
              queue_row(4, 3, MaskExact, -1);
              for (int i = 0; i < 8; i++) fetch_queue.push_back(6 + i % 3);
            end
            5: begin
              queue_row(3, 1, MaskRandom, -1);
              queue_row(2, 1, MaskZero, -1);
            end
            6: begin
              illegal_percent = 20;
              queue_row(1, 8, MaskRandom, -1);
              illegal_percent = 3;
            end
            default: begin
              queue_row(1, 32, MaskRandom, trial % 4);
              for (int i = 0; i < 30; i++) fetch_queue.push_back($urandom_range(255));
              push_foreign(3);
            end
          endcase
          clocks(2 + 7 * trial + kind);
          #(clk_period_ns * phases[trial % 5]);
          if (trial % 2 == 0) begin
            core_reset(30.0 + 3.0 * trial);
          end else begin
            core_reset_refill(30.0);
          end
          ring_clocks(20);
          quiesce(40);
          fetch_all_lines();
          check_status($sformatf("core reset during traffic kind %0d trial %0d", kind, trial));
          clear_status(5'h1f);
        end
      end

      // With test_mode high the reset synchronizer is bypassed and the clock gates are open, so
      // gated registers load every cycle: drive no traffic, only a reset and a ring read
      $display("reset_core: reset with test_mode high");
      quiesce(0);
      @(posedge clk);
      #(clk_period_ns * 0.4);
      rst_n = 1'b0;
      #(10.0);
      u_checker.reset_bypassed = 1;
      test_mode = 1'b1;
      #(20.0);
      rst_n = 1'b1;
      wait_core_ready();
      clocks(50);
      check_status("test_mode high");
      @(posedge clk);
      #(clk_period_ns * 0.4);
      rst_n = 1'b0;
      #(10.0);
      test_mode = 1'b0;
      #(20.0);
      rst_n = 1'b1;
      wait_core_ready();
      u_checker.reset_bypassed = 0;
      queue_row(1, 4, MaskExact, -1);
      quiesce(0);
      check_status("after test_mode");

      // The core half of the crossing runs on for two clk edges after rst_n falls, so a write
      // taken just over one clk period before the fall must still reach the table. The margin
      // over one period is kept small, because a core half that saw the reset at once would
      // then drop the write.
      $display("reset_core: descriptor write taken one clk period before rst_n falls");
      write_descriptor(62, 0, 0, 0);
      for (int trial = 0; trial < 16; trial++) begin
        logic [27:0] value;
        value = {4'(trial), 12'(1 + $urandom_range(4094)), 12'($urandom)};
        quiesce(0);
        while (ring_lock || ring_queue.size() != 0) @(posedge ring_clk);
        @(posedge ring_clk);
        #2.0;
        count_before = u_ring_checker.response_count;
        push_ring(1, ring_request(0, OpWriteDescriptor, 62, {4'b0, value}));
        ring_clocks(2);
        #(clk_period_ns + 0.03 + 0.05 * (trial % 4));
        rst_n = 1'b0;
        flush_core_stimulus();
        #30.0;
        rst_n = 1'b1;
        ring_clocks(20);
        wait_core_ready();
        if (u_ring_checker.response_count != count_before + 1) begin
          error($sformatf("%0d responses to a descriptor write taken one clk period before rst_n fell",
                          u_ring_checker.response_count - count_before));
        end else if (u_ring_checker.response_status != 2'd0 && u_ring_checker.response_status != 2'd2) begin
          error($sformatf("descriptor write cut by a core reset answered with status %0d", u_ring_checker.response_status));
        end
        u_checker.set_descriptor(62, value, 1);
        check_descriptor(62);
      end
    endtask

    static task random_traffic(input int rows);
      int desc;
      for (int row = 0; row < rows; row++) begin
        desc = $urandom_range(7);
        queue_row(desc, 1 + $urandom_range(6), MaskRandom, -1);
        for (int i = 0; i < 4; i++) fetch_queue.push_back($urandom_range(255));
      end
      push_foreign($urandom_range(8));
    endtask

    static task run_reset_min();
      logic [1:0]  status;
      logic [31:0] read_data;
      int          count_before;
      $display("reset_min: random traffic, then resets at their minimum length");
      illegal_percent = 2;
      wt_gap_percent = 10;
      fetch_gap_percent = 40;
      for (int i = 0; i < 8; i++) write_descriptor(i, $urandom_range(4095), 16 + $urandom_range(150), 0);
      for (int round = 0; round < 36; round++) begin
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
    static task run_cases();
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

      // Run the records up to the first of kind 0. A break out of this loop made Verilator 5.046
      // fold the count after it to zero, so the loop tests the kind instead.
      count = 0;
      while (count < 1024 && case_records[count][2239:2236] != 4'd0) begin
        record = case_records[count];
        kind = record[2239:2236];
        index = record[2235:2228];
        arg = record[2223:2192];
        known = record[2191:2176];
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
                    error($sformatf("case record %0d: line %0d slice %0d position %0d is %h/%0d, model gives %h/%0d", count, index, s, p,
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
            if (read_data[4:0] !== arg[4:0]) error($sformatf("case record %0d: status %b, model gives %b", count, read_data[4:0], arg[4:0]));
            if (u_checker.status_expected !== arg[4:0]) error($sformatf("case record %0d: checker status %b, model gives %b", count, u_checker.status_expected, arg[4:0]));
          end
          4'd6: clear_status(arg[4:0]);
          default: error($sformatf("case record %0d has unknown kind %0d", count, kind));
        endcase
        count++;
      end
      $display("cases: %0d records from tests/cases/cases.hex", count);
      if (count == 0) error("no case records read");
    endtask

  endclass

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
    mask_words_in_buffer = 0;
    ring_lock = 0;
    background_on = 0;
    mask_limit = 1 << 30;
    mask_held_cycles = 0;
    measure = 0;
    measure_valid_cycles = 0;
    measure_beats = 0;
    fetch_stall_cycles = 0;
    ring_edges_since_core_release = 0;
    #0.001;

    $display("test %s seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
    TestSteps::start_run();
    case (test_name)
      "workload":   TestSteps::run_workload();
      "random":     TestSteps::run_random();
      "hazard":     TestSteps::run_hazard();
      "credit":     TestSteps::run_credit();
      "merge":      TestSteps::run_merge();
      "ring":       TestSteps::run_ring();
      "reset_ring": TestSteps::run_reset_ring();
      "reset_core": TestSteps::run_reset_core();
      "reset_min":  TestSteps::run_reset_min();
      "cases":      TestSteps::run_cases();
      "stress":     TestSteps::run_stress();
      default:      TestSteps::error($sformatf("unknown test %s", test_name));
    endcase
    TestSteps::clocks(20);

    total_errors = tb_errors + u_checker.errors + u_ring_checker.errors;
    $display("summary: %0d beats, %0d mask words, %0d rows, %0d fetches, %0d responses (%0d matched), %0d ring responses",
             u_checker.beats_taken, u_checker.masks_taken, u_checker.rows_started, u_checker.fetches_taken,
             u_checker.responses_seen, u_checker.responses_matched, u_ring_checker.response_count);
    if (u_checker.mask_ready_errors != 0) $display("%0d cycles with mask_ready against the staging rule", u_checker.mask_ready_errors);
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
