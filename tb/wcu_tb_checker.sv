// Core port checker for the Bowfin-WCU testbench

`timescale 1ns/1ps

module wcu_tb_checker (
  input logic          clk,
  input logic          rst_n,
  input logic          wt_valid,
  input logic          wt_ready,
  input logic [2047:0] wt_data,
  input logic [5:0]    wt_desc,
  input logic          wt_last,
  input logic          mask_valid,
  input logic          mask_ready,
  input logic [127:0]  mask_data,
  input logic          mask_last,
  input logic          fetch_req_valid,
  input logic          fetch_req_ready,
  input logic [7:0]    fetch_req_line,
  input logic          fetch_rsp_valid,
  input logic [1151:0] fetch_rsp_data,
  input logic [5:0]    scan_out
);

  typedef struct {
    int            tag;
    logic [1151:0] data;
    logic [15:0]   known;
  } line_version_t;

  typedef struct {
    int     line;
    int     rows_started;
    longint edge_number;
    bit     quiet;
  } fetch_t;

  typedef struct {
    int     tag;
    int     base;
    int     length;
    bit     closed;
    longint close_edge;
  } row_record_t;

  localparam int HistoryDepth = 64;
  localparam int ReportLimit = 30;

  // Shared results
  int     errors;
  longint edge_count;
  bit     reset_seen;
  logic [4:0] status_expected;
  logic [4:0] status_maybe;
  longint     status_set_edge [5];
  int     latency_max;
  int     latency_count;
  int     latency_min;
  int     fetches_taken;
  int     responses_seen;
  int     responses_matched;
  logic [1151:0] last_response_data;
  int     beats_taken;
  int     masks_taken;
  int     rows_started;
  bit     check_latency_exact;

  // Descriptor table as written through the ring
  logic [27:0] descriptor_value [64];
  bit          descriptor_known [64];

  // Line store with the versions a fetch may still see
  logic [1151:0] line_data [256];
  logic [15:0]   line_known [256];
  line_version_t history [256][$];

  // Open row
  bit          row_open;
  int          row_tag;
  int          row_base;
  int          row_length;
  int          row_beats;
  int          row_published;
  logic [17:0] row_entry [4][4096];
  row_record_t recent_rows [$];

  // Mask stream and staging buffers
  logic [127:0] mask_queue [$];
  int           mask_buffer_of [$];
  int           buffer_written [2];
  int           buffer_taken [2];
  bit           buffer_closed [2];
  int           write_buffer;
  bit           mask_live;
  bit           fetch_live;

  // Catch-up history for mask_ready: untaken words of the open buffer after the last two
  // edges, and the last edge that took a beat
  int           open_untaken_last;
  int           open_untaken_before_last;
  longint       last_take_edge;
  int           mask_catch_up_cycles;

  // Quiet state for the fetch checks
  longint last_beat_edge;
  int     last_row_lines;
  int     fetches_since_beat;
  int     ready_low_quiet;

  fetch_t pending_fetches [$];

  bit in_reset;
  int edges_since_release;
  bit reset_bypassed;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ReportLimit) begin
      $display("ERROR: %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
    end
  endfunction

  // Report a repeated mask_ready mismatch a few times only, so other errors still show
  int mask_ready_errors;

  function automatic void fail_mask_ready(input string message);
    mask_ready_errors++;
    if (mask_ready_errors <= 5) begin
      fail(message);
    end else begin
      errors++;
    end
  endfunction

  function automatic void set_descriptor(input int index, input logic [27:0] value, input bit known);
    descriptor_value[index] = value;
    descriptor_known[index] = known;
  endfunction

  function automatic void clear_status(input logic [4:0] bits);
    status_expected &= ~bits;
    status_maybe &= ~bits;
  endfunction

  // The specification bounds no delay from a beat to its error bit, so a bit counts as
  // settled only once the core has been quiet since the beat that raised it
  longint last_quiet_edge;

  // A bit raised while a clear was on its way may or may not have survived it
  function automatic void clear_status_from(input logic [4:0] bits, input longint settled_edge);
    for (int b = 0; b < 5; b++) begin
      if (bits[b]) begin
        if (status_expected[b] && status_set_edge[b] >= settled_edge) begin
          status_maybe[b] = 1;
        end else begin
          status_expected[b] = 0;
          status_maybe[b] = 0;
        end
      end
    end
  endfunction

  // Compare a status read with the bits that were settled while it was on its way
  function automatic bit status_read_matches(input logic [4:0] read, input longint settled_edge);
    logic [4:0] unsettled;
    unsettled = status_maybe;
    for (int b = 0; b < 5; b++) begin
      if (status_set_edge[b] >= settled_edge) unsettled[b] = 1;
    end
    if (((read ^ status_expected) & ~unsettled) != 0) return 0;

    // Learn the survivors of a racing clear
    for (int b = 0; b < 5; b++) begin
      if (status_maybe[b] && status_set_edge[b] < settled_edge) begin
        status_expected[b] = read[b];
        status_maybe[b] = 0;
      end
    end
    return 1;
  endfunction

  function automatic void raise_status(input int b);
    status_expected[b] = 1'b1;
    status_maybe[b] = 1'b0;
    status_set_edge[b] = edge_count;
  endfunction

  function automatic void reset_latency();
    latency_max = 0;
    latency_min = 1000000;
    latency_count = 0;
  endfunction

  function automatic bit fetches_idle();
    return pending_fetches.size() == 0;
  endfunction

  // Compact 32 weights of one slice into 16 entries of {position, value}
  function automatic logic [287:0] compact_slice(input logic [511:0] values, input logic [31:0] bits, output bit illegal);
    logic [287:0] entries;
    logic [15:0]  value [2];
    int           position [2];
    int           count;
    int           kept;
    logic [3:0]   group_bits;
    illegal = 0;
    entries = '0;
    for (int g = 0; g < 8; g++) begin
      group_bits = bits[4*g +: 4];
      count = 0;
      kept = 0;
      for (int p = 0; p < 4; p++) begin
        if (group_bits[p]) begin
          count++;
          if (kept < 2) begin
            value[kept] = values[16*(4*g+p) +: 16];
            position[kept] = p;
            kept++;
          end
        end
      end
      if (count > 2) begin
        illegal = 1;
      end

      // Fill with zero at the lowest unset positions
      for (int p = 0; p < 4; p++) begin
        if (!group_bits[p] && kept < 2) begin
          value[kept] = 16'h0;
          position[kept] = p;
          kept++;
        end
      end
      if (position[0] > position[1]) begin
        entries[18*(2*g) +: 18] = {position[1][1:0], value[1]};
        entries[18*(2*g+1) +: 18] = {position[0][1:0], value[0]};
      end else begin
        entries[18*(2*g) +: 18] = {position[0][1:0], value[0]};
        entries[18*(2*g+1) +: 18] = {position[1][1:0], value[1]};
      end
    end
    return entries;
  endfunction

  function automatic int slot_line(input int slot);
    return (slot % 4096) / 16;
  endfunction

  // Publish the open row's entries for offsets [first, last) of one line
  function automatic void publish_segment(input int first, input int last);
    int            line;
    int            position;
    line_version_t version;
    line = slot_line(row_base + first);
    for (int offset = first; offset < last; offset++) begin
      position = (row_base + offset) % 16;
      for (int s = 0; s < 4; s++) begin
        line_data[line][288*s + 16*position +: 16] = row_entry[s][offset][15:0];
        line_data[line][288*s + 256 + 2*position +: 2] = row_entry[s][offset][17:16];
      end
      line_known[line][position] = 1'b1;
    end
    version.tag = row_tag;
    version.data = line_data[line];
    version.known = line_known[line];
    history[line].push_back(version);
    if (history[line].size() > HistoryDepth) begin
      void'(history[line].pop_front());
    end
  endfunction

  // Publish every line whose part of the row is complete below offset written
  function automatic void publish_complete(input int written);
    int line_end;
    while (row_published < row_length) begin
      line_end = row_published + 16 - ((row_base + row_published) % 16);
      if (line_end > row_length) begin
        line_end = row_length;
      end
      if (line_end > written) begin
        break;
      end
      publish_segment(row_published, line_end);
      row_published = line_end;
    end
  endfunction

  // Tell whether the open row still owes part of a line
  function automatic bit row_owes_line(input int line);
    int offset;
    int line_end;
    offset = row_published;
    while (offset < row_length) begin
      if (slot_line(row_base + offset) == line) begin
        return 1;
      end
      line_end = offset + 16 - ((row_base + offset) % 16);
      offset = line_end;
    end
    return 0;
  endfunction

  function automatic void close_row();
    foreach (recent_rows[i]) begin
      if (recent_rows[i].tag == row_tag) begin
        recent_rows[i].closed = 1;
        recent_rows[i].close_edge = edge_count;
      end
    end
    row_open = 0;
  endfunction

  function automatic void take_beat();
    logic [127:0] mask;
    logic [287:0] entries;
    bit           illegal;
    int           offset;
    row_record_t  record;
    int           buffer;

    if (mask_queue.size() == 0) begin
      fail("beat taken before its mask word");
      mask = '0;
    end else begin
      mask = mask_queue.pop_front();
      buffer = mask_buffer_of.pop_front();
      buffer_taken[buffer]++;
      free_if_drained(buffer);
    end
    beats_taken++;
    last_beat_edge = edge_count;
    last_take_edge = edge_count;
    fetches_since_beat = 0;

    // Start a row at its first beat
    if (!row_open) begin
      row_open = 1;
      row_tag = rows_started;
      rows_started++;
      row_beats = 0;
      row_published = 0;
      if (!descriptor_known[wt_desc]) begin
        fail($sformatf("row uses descriptor %0d, which the testbench has not written", wt_desc));
      end
      row_base = int'(descriptor_value[wt_desc][11:0]);
      row_length = int'(descriptor_value[wt_desc][23:12]);
      record.tag = row_tag;
      record.base = row_base;
      record.length = row_length;
      record.closed = 0;
      record.close_edge = 0;
      if (edge_count - last_beat_edge > 600) last_row_lines = 0;
      if (row_length / 16 + 2 > last_row_lines) last_row_lines = row_length / 16 + 2;
      recent_rows.push_back(record);
      if (recent_rows.size() > 64) begin
        void'(recent_rows.pop_front());
      end
    end

    // Place the beat's entries
    for (int s = 0; s < 4; s++) begin
      entries = compact_slice(wt_data[512*s +: 512], mask[32*s +: 32], illegal);
      if (illegal) begin
        raise_status(s);
      end
      for (int j = 0; j < 16; j++) begin
        offset = 16 * row_beats + j;
        if (offset < row_length) begin
          row_entry[s][offset] = entries[18*j +: 18];
        end else begin
          raise_status(4);
        end
      end
    end
    row_beats++;
    publish_complete(16 * row_beats);

    // Pad and close at the last beat
    if (wt_last) begin
      for (int offset_pad = 16 * row_beats; offset_pad < row_length; offset_pad++) begin
        for (int s = 0; s < 4; s++) begin
          row_entry[s][offset_pad] = 18'h0;
        end
      end
      publish_complete(row_length);
      close_row();
    end
  endfunction

  // Free a closed buffer once every word in it has been paired with a beat
  function automatic void free_if_drained(input int buffer);
    if (buffer_closed[buffer] && buffer_taken[buffer] == buffer_written[buffer]) begin
      buffer_written[buffer] = 0;
      buffer_taken[buffer] = 0;
      buffer_closed[buffer] = 0;
    end
  endfunction

  // The port has nowhere to write while the buffer in turn is closed and not drained
  function automatic bit mask_port_full();
    return buffer_closed[write_buffer];
  endfunction

  function automatic int open_untaken();
    if (mask_port_full()) return 0;
    return buffer_written[write_buffer] - buffer_taken[write_buffer];
  endfunction

  // With the buffer in turn open, mask_ready may be low before edge n only while ingress
  // catches up: the open buffer held an untaken word after edge n-2 and a beat was taken
  // at one of the edges n-6 to n-1. Called at edge n before its transfers.
  function automatic bit mask_wait_allowed();
    return open_untaken_before_last >= 1 && edge_count - last_take_edge <= 6;
  endfunction

  function automatic void take_mask_word();
    if (mask_port_full()) begin
      fail($sformatf("mask word taken while buffer %0d has closed and buffer %0d still holds %0d untaken words",
                     1 - write_buffer, write_buffer, buffer_written[write_buffer] - buffer_taken[write_buffer]));
    end
    mask_queue.push_back(mask_data);
    mask_buffer_of.push_back(write_buffer);
    buffer_written[write_buffer]++;
    masks_taken++;

    // Close after mask_last or the 256th word
    if (mask_last || buffer_written[write_buffer] == 256) begin
      buffer_closed[write_buffer] = 1;
      write_buffer = 1 - write_buffer;
    end
  endfunction

  // Tell whether no line can be under rewrite: rows, pads and writes have had time to finish
  function automatic bit core_quiet();
    return !row_open && edge_count - last_beat_edge > 300 + 2 * last_row_lines + fetches_since_beat;
  endfunction

  function automatic bit version_matches(input line_version_t version, input logic [1151:0] data);
    for (int p = 0; p < 16; p++) begin
      if (version.known[p]) begin
        for (int s = 0; s < 4; s++) begin
          if (data[288*s + 16*p +: 16] !== version.data[288*s + 16*p +: 16]) return 0;
          if (data[288*s + 256 + 2*p +: 2] !== version.data[288*s + 256 + 2*p +: 2]) return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic string describe_mismatch(input line_version_t version, input logic [1151:0] data);
    for (int p = 0; p < 16; p++) begin
      if (version.known[p]) begin
        for (int s = 0; s < 4; s++) begin
          if (data[288*s + 16*p +: 16] !== version.data[288*s + 16*p +: 16] ||
              data[288*s + 256 + 2*p +: 2] !== version.data[288*s + 256 + 2*p +: 2]) begin
            return $sformatf("slice %0d position %0d: got value %h position %0d, expected value %h position %0d (row %0d)",
                             s, p, data[288*s + 16*p +: 16], data[288*s + 256 + 2*p +: 2],
                             version.data[288*s + 16*p +: 16], version.data[288*s + 256 + 2*p +: 2], version.tag);
          end
        end
      end
    end
    return "no difference";
  endfunction

  function automatic void check_response();
    fetch_t request;
    int     first;
    int     latency;
    bit     matched;
    responses_seen++;
    last_response_data = fetch_rsp_data;
    if (pending_fetches.size() == 0) begin
      fail("fetch response without a request");
      return;
    end
    request = pending_fetches.pop_front();
    latency = int'(edge_count - request.edge_number);
    latency_count++;
    if (latency > latency_max) latency_max = latency;
    if (latency < latency_min) latency_min = latency;
    if ((check_latency_exact || request.quiet) && latency != 7) begin
      fail($sformatf("uncontended fetch of line %0d took %0d cycles, not 7", request.line, latency));
    end
    // Rows taken at or count_before the request must be whole in the response
    if (row_open && row_tag < request.rows_started && row_owes_line(request.line)) begin
      fail($sformatf("fetch of line %0d answered before row %0d, taken before the request, completed the line",
                     request.line, row_tag));
    end
    first = 0;
    for (int i = 0; i < history[request.line].size(); i++) begin
      if (history[request.line][i].tag < request.rows_started) begin
        first = i;
      end
    end
    matched = 0;
    for (int i = first; i < history[request.line].size(); i++) begin
      if (version_matches(history[request.line][i], fetch_rsp_data)) begin
        matched = 1;
        break;
      end
    end
    if (matched) begin
      responses_matched++;
    end else begin
      fail($sformatf("fetch of line %0d (requested at edge %0d, after %0d rows): %s", request.line,
                     request.edge_number, request.rows_started,
                     describe_mismatch(history[request.line][first], fetch_rsp_data)));
    end
  endfunction

  // Forget what a core reset loses
  function automatic void apply_core_reset();
    int line;
    line_version_t version;
    foreach (recent_rows[i]) begin
      if (!recent_rows[i].closed || edge_count - recent_rows[i].close_edge < 200 + recent_rows[i].length / 8) begin
        for (int offset = 0; offset < recent_rows[i].length; offset += 16) begin
          line = slot_line(recent_rows[i].base + offset);
          line_known[line] = '0;
          line_known[slot_line(recent_rows[i].base + offset + 15)] = '0;
        end
        line_known[slot_line(recent_rows[i].base + recent_rows[i].length - 1)] = '0;
      end
    end
    recent_rows.delete();
    for (int l = 0; l < 256; l++) begin
      version.tag = rows_started - 1;
      version.data = line_data[l];
      version.known = line_known[l];
      history[l].delete();
      history[l].push_back(version);
    end
    row_open = 0;
    mask_queue.delete();
    mask_buffer_of.delete();
    buffer_written = '{0, 0};
    buffer_taken = '{0, 0};
    buffer_closed = '{0, 0};
    write_buffer = 0;
    pending_fetches.delete();
    status_expected = '0;
    status_maybe = '0;
    mask_live = 0;
    fetch_live = 0;
    open_untaken_last = 0;
    open_untaken_before_last = 0;
  endfunction

  initial begin
    line_version_t version;
    errors = 0;
    mask_ready_errors = 0;
    last_quiet_edge = 0;
    edge_count = 0;
    reset_seen = 0;
    status_expected = '0;
    status_maybe = '0;
    for (int b = 0; b < 5; b++) status_set_edge[b] = -1000;
    latency_max = 0;
    latency_min = 1000000;
    latency_count = 0;
    fetches_taken = 0;
    responses_seen = 0;
    responses_matched = 0;
    last_response_data = '0;
    beats_taken = 0;
    masks_taken = 0;
    rows_started = 0;
    check_latency_exact = 0;
    row_open = 0;
    row_tag = 0;
    row_base = 0;
    row_length = 0;
    row_beats = 0;
    row_published = 0;
    write_buffer = 0;
    mask_live = 0;
    fetch_live = 0;
    open_untaken_last = 0;
    open_untaken_before_last = 0;
    last_take_edge = -1000;
    mask_catch_up_cycles = 0;
    last_beat_edge = 0;
    last_row_lines = 0;
    fetches_since_beat = 0;
    ready_low_quiet = 0;
    buffer_written = '{0, 0};
    buffer_taken = '{0, 0};
    buffer_closed = '{0, 0};
    in_reset = 0;
    edges_since_release = 0;
    reset_bypassed = 0;
    for (int i = 0; i < 64; i++) begin
      descriptor_value[i] = '0;
      descriptor_known[i] = 0;
    end
    for (int l = 0; l < 256; l++) begin
      line_data[l] = '0;
      line_known[l] = '0;
      version.tag = -1;
      version.data = '0;
      version.known = '0;
      history[l].push_back(version);
    end
  end

  always @(posedge clk) begin
    edge_count++;

    if (!rst_n) begin
      // Nothing is taken or answered in reset
      if (reset_seen && (wt_ready !== 1'b0 || mask_ready !== 1'b0 || fetch_req_ready !== 1'b0)) begin
        fail($sformatf("ready high in reset (wt %b mask %b fetch %b)", wt_ready, mask_ready, fetch_req_ready));
      end
      if (in_reset && fetch_rsp_valid !== 1'b0) begin
        fail("fetch_rsp_valid high a whole cycle into reset");
      end
      if (!in_reset) begin
        apply_core_reset();
      end
      reset_seen = 1;
      in_reset = 1;
      edges_since_release = 0;
      last_beat_edge = edge_count;
      fetches_since_beat = 0;
    end else if (reset_seen) begin
      in_reset = 0;
      edges_since_release++;

      // Check control outputs are known and quiet just after reset
      if ($isunknown({wt_ready, mask_ready, fetch_req_ready, fetch_rsp_valid, scan_out})) begin
        fail($sformatf("control output unknown: wt_ready %b mask_ready %b fetch_req_ready %b fetch_rsp_valid %b scan_out %b",
                       wt_ready, mask_ready, fetch_req_ready, fetch_rsp_valid, scan_out));
      end
      if (edges_since_release <= 2 && !reset_bypassed && (wt_ready || mask_ready || fetch_req_ready)) begin
        fail($sformatf("ready high at edge %0d after reset release", edges_since_release));
      end

      // Check mask_ready against the staging buffers in every cycle once it has risen
      if (mask_ready === 1'b1) mask_live = 1;
      if (mask_live && edges_since_release > 2) begin
        if (mask_port_full() && mask_ready === 1'b1 && !mask_valid) begin
          fail_mask_ready($sformatf("mask_ready high while buffer %0d has closed and buffer %0d still holds %0d untaken words",
                         1 - write_buffer, write_buffer, buffer_written[write_buffer] - buffer_taken[write_buffer]));
        end
        if (!mask_port_full() && mask_ready === 1'b0 && mask_wait_allowed()) begin
          mask_catch_up_cycles++;
        end else if (!mask_port_full() && mask_ready !== 1'b1) begin
          fail_mask_ready($sformatf("mask_ready low with buffer %0d open (%0d written, %0d taken) and buffer %0d holding %0d untaken words, %0d untaken in the open buffer two edges back, last beat at edge %0d",
                         write_buffer, buffer_written[write_buffer], buffer_taken[write_buffer], 1 - write_buffer,
                         buffer_written[1 - write_buffer] - buffer_taken[1 - write_buffer], open_untaken_before_last,
                         last_take_edge));
        end
      end

      // Take mask words before beats so a word and its beat may share an edge
      if (mask_valid && mask_ready) begin
        take_mask_word();
      end
      if (wt_ready === 1'b1 && mask_queue.size() == 0) begin
        fail($sformatf("wt_ready high with no untaken mask word (valid %b)", wt_valid));
      end
      if (wt_valid && wt_ready) begin
        take_beat();
      end
      if (fetch_rsp_valid) begin
        check_response();
      end

      if (core_quiet()) last_quiet_edge = edge_count;

      // Check fetch_req_ready stays high while no line can be under rewrite
      if (fetch_req_ready === 1'b1) fetch_live = 1;
      if (fetch_live && edges_since_release > 2 && core_quiet() && fetch_req_ready !== 1'b1) begin
        ready_low_quiet++;
        fail($sformatf("fetch_req_ready low with no row in flight for %0d cycles (valid %b line %0d)",
                       edge_count - last_beat_edge, fetch_req_valid, fetch_req_line));
      end
      if (fetch_req_valid && fetch_req_ready) begin
        fetch_t request;
        request.line = int'(fetch_req_line);
        request.rows_started = rows_started;
        request.edge_number = edge_count;
        request.quiet = core_quiet();
        fetches_since_beat++;
        pending_fetches.push_back(request);
        fetches_taken++;
      end
    end

    // Record the open buffer's untaken words after this edge
    open_untaken_before_last = open_untaken_last;
    open_untaken_last = open_untaken();
  end

endmodule
