module pfc_tb;

  // SIZES
  localparam int TRACK_DEPTH = 24;
  localparam int PREFETCH_IDS = 32;

  // COUNTERS
  localparam int COUNTERS = 14;
  localparam int C_DEMAND_READS = 0;
  localparam int C_WRITES = 1;
  localparam int C_BUFFER_HITS = 2;
  localparam int C_PF_ATTACHES = 3;
  localparam int C_DM_ATTACHES = 4;
  localparam int C_PF_SENT = 5;
  localparam int C_PF_USEFUL = 6;
  localparam int C_CAND_CANCELS = 7;
  localparam int C_PF_VOIDS = 8;
  localparam int C_FILL_DROPS = 9;
  localparam int C_RETURN_DROPS = 10;
  localparam int C_MC_STALLS = 11;
  localparam int C_RESPONSES = 12;
  localparam int C_MC_READS = 13;

  // TIMING
  localparam realtime LNK_PERIOD = 2.0;
  localparam realtime LNK_PHASE = 0.437;      // keeps link edges away from core edges
  localparam realtime TST_PERIOD = 10.0;
  localparam realtime RESET_WIDTH = 60.0;
  localparam realtime RESET_GRACE = 20.0;     // a response may still leave this long after a reset port falls
  localparam int RESET_ACTED = 6;             // destination edges after which a reset has reached the ports
  localparam real ROUND_TRIP_NS = 40.0;

  `include "pfc_tb_common.svh"

  pfc dut (.*);

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  realtime core_period = 1.176;
  int errors = 0;
  bit armed = 1'b0;
  bit hands_off = 1'b0;            // host and controller models leave the ports to the test
  int return_latency = 34;

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(LNK_PHASE);
    forever #(LNK_PERIOD / 2.0) lnk_clk = ~lnk_clk;
  end

  // TEST CLOCK, ONLY IN THE TEST-MODE TEST
  // It stops low once tst_running falls.
  bit tst_running = 1'b0;
  realtime tst_rise = -1.0;

  initial begin
    forever begin
      wait (tst_running || tst_clk);
      #(TST_PERIOD / 2.0);
      tst_clk = ~tst_clk;
      if (tst_clk)
        tst_rise = $realtime;
    end
  end

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  `define BENCH_WAIT(condition, limit_ns, what) \
    begin \
      realtime give_up; \
      give_up = $realtime + (limit_ns); \
      while (!(condition) && $realtime < give_up) @(negedge core_clk); \
      if (!(condition)) fail($sformatf("time-out after %0.0f ns waiting for %s", real'(limit_ns), what)); \
    end

  // RANDOM NUMBERS
  // Each process draws from its own stream, so a change in one test leaves the others' sequences alone.
  longint unsigned host_random = 64'd1;
  longint unsigned response_random = 64'd2;
  longint unsigned controller_random = 64'd3;
  longint unsigned traffic_random = 64'd4;
  longint unsigned test_random = 64'd5;

  function automatic longint unsigned mix64(input longint unsigned value);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic longint unsigned draw(inout longint unsigned state);
    state = state + 64'h9E37_79B9_7F4A_7C15;
    return mix64(state);
  endfunction

  function automatic int unsigned pick(inout longint unsigned state, input int unsigned range);
    longint unsigned value;
    value = draw(state);
    return (range == 0) ? 0 : int'(value % longint'(range));
  endfunction

  function automatic bit chance(inout longint unsigned state, input int percent);
    if (percent >= 100)
      return 1'b1;
    if (percent <= 0)
      return 1'b0;
    return pick(state, 100) < percent;
  endfunction

  // LINE DATA
  // A returned line carries the controller's version of the line and the serial number of the backend read,
  // with a hash of both over the rest, so that every response can be traced to the read that fetched it.
  function automatic logic [511:0] line_data(input longint unsigned line, input int unsigned version,
                                             input int unsigned serial);
    logic [511:0] data;
    longint unsigned hash;
    data[31:0] = version;
    data[63:32] = serial;
    data[109:64] = line[45:0];
    data[127:110] = 18'h2_D1A5;
    hash = mix64(line ^ (longint'(version) << 46) ^ (longint'(serial) << 17));
    for (int word = 2; word < 8; word++) begin
      hash = mix64(hash + longint'(word));
      data[64 * word +: 64] = hash;
    end
    return data;
  endfunction

  // SCOREBOARD STATE
  class LineState;
    int lnk_writes = 0;
    int versions = 0;              // writes taken by the controller
    int write_version[$];          // per host write: version it made, -1 until it reaches the controller
    int write_resets[$];           // resets seen before the host write was accepted
    int lnk_reads = 0;             // host reads since the last core reset
    int backend_demands = 0;       // controller demand reads since the last core reset
    int open_reads = 0;            // controller reads since the last write, not yet returned
    longint last_due = 0;
    realtime last_prefetch_return = -1.0;
  endclass

  class HostRead;
    longint unsigned line;
    int writes_before;
    realtime accepted;
    int core_epoch;
  endclass

  class BackendRead;
    longint unsigned line;
    int version;
    int id;
    logic [1:0] op;
    longint accepted;
    longint due;
    int core_epoch;
    bit held;
    bit returned;
  endclass

  LineState line_state[longint unsigned];
  HostRead host_reads[int];
  bit orphaned[int];
  longint unsigned write_line[int];
  int write_order[int];
  bit writes_in_flight[int];
  bit page_trained[longint unsigned];
  BackendRead backend[int];
  int id_serial[64];
  int pending_returns[$];
  int held_serials[$];
  bit hold_page[longint unsigned];
  bit hold_all = 1'b0;             // the controller keeps every new read's return back
  int stale_pool[$];
  int inject_queue[$];             // serials to return again, or -(id + 1) for a return with no read behind it

  int zero_window = -1;            // tuner window that must send no prefetch of its own pages
  int page_window[longint unsigned];
  longint demand_cycles = 0;       // core cycles that demand reads spent at the controller
  int last_write_id = 0;
  longint unsigned prefetch_log[$];
  int prefetch_log_reads[$];       // reads of the prefetch's page accepted before it was presented
  int page_reads[longint unsigned];

  int core_epoch = 0;
  int reset_count = 0;
  int next_serial = 1;
  int next_tag = 1;
  bit lossy_reset = 1'b0;

  bit stream_lines[longint unsigned];
  longint stream_served = 0;       // stream reads answered with a prefetched line

  function automatic LineState line_get(input longint unsigned line);
    if (!line_state.exists(line))
      line_state[line] = new();
    return line_state[line];
  endfunction

  function automatic longint unsigned page_of(input longint unsigned line);
    return line >> 6;
  endfunction

  // BENCH COUNTS
  longint count_reads = 0;
  longint count_writes = 0;
  longint count_responses = 0;
  longint count_stalls = 0;
  longint count_mc_demands = 0;
  longint count_mc_prefetches = 0;
  longint count_mc_writes = 0;
  longint count_injected = 0;
  longint accept_count = 0;
  realtime last_accept_time = 0.0;

  // The counters of the slice start over at a ctl reset, so the bench keeps its own counts from the same point.
  longint base_reads = 0;
  longint base_writes = 0;
  longint base_responses = 0;
  longint base_stalls = 0;
  longint base_mc_demands = 0;
  longint base_mc_prefetches = 0;
  longint base_mc_writes = 0;
  longint base_injected = 0;

  function automatic void restart_counts();
    base_reads = count_reads;
    base_writes = count_writes;
    base_responses = count_responses;
    base_stalls = count_stalls;
    base_mc_demands = count_mc_demands;
    base_mc_prefetches = count_mc_prefetches;
    base_mc_writes = count_mc_writes;
    base_injected = count_injected;
  endfunction

  // HOST CONTROLS
  logic [47:0] request_queue[$];   // {op, line}
  int rsp_ready_pct = 100;
  int request_gap_pct = 0;
  bit host_reset = 1'b0;
  bit window_on = 1'b0;
  longint window_cycles = 0;
  longint window_ready = 0;
  longint window_lines = 0;

  // CONTROLLER CONTROLS
  int mc_ready_pct = 100;
  bit mc_block = 1'b0;
  int latency_min = 34;
  int latency_max = 34;
  int rsp_gap_pct = 0;
  bit keep_stale = 1'b0;
  bit no_prefetch = 1'b0;
  bit block_prefetch = 1'b0;
  longint unsigned block_page = 0;
  int presented_prefetches = 0;
  longint unsigned presented_line = 0;
  longint core_cycle = 0;

  task automatic push_request(input logic [1:0] op, input longint unsigned line);
    request_queue.push_back({op, line[45:0]});
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_lnk(input int cycles);
    repeat (cycles) @(negedge lnk_clk);
  endtask

  // VERSION RULE
  // A read returns the line with every write accepted before it and none accepted after it. Writes lost to a
  // reset are skipped.
  function automatic int expected_version(input HostRead read, input int tag);
    LineState state;
    state = line_get(read.line);
    for (int index = read.writes_before - 1; index >= 0; index--) begin
      if (state.write_version[index] >= 0)
        return state.write_version[index];
      if (state.write_resets[index] == reset_count)
        fail($sformatf("tag %0d (line %h) answered before an earlier write to the line reached the controller",
                       tag, read.line));
    end
    return 0;
  endfunction

  task automatic check_response(input int tag, input logic [511:0] data);
    HostRead read;
    BackendRead source;
    longint unsigned line;
    int version;
    int serial;
    int expected;
    count_responses++;
    if (!host_reads.exists(tag)) begin
      if (orphaned.exists(tag))
        fail($sformatf("tag %0d answered after a reset dropped its read", tag));
      else if (write_line.exists(tag))
        fail($sformatf("response for tag %0d, which was a write", tag));
      else
        fail($sformatf("response with tag %0d, which no outstanding read has", tag));
      return;
    end
    read = host_reads[tag];
    host_reads.delete(tag);
    version = data[31:0];
    serial = data[63:32];
    line = data[109:64];
    if (data !== line_data(line, version, serial)) begin
      fail($sformatf("tag %0d: corrupt line data for a read of line %h", tag, read.line));
      return;
    end
    if (line != read.line) begin
      fail($sformatf("tag %0d: a read of line %h got the data of line %h", tag, read.line, line));
      return;
    end
    if (!backend.exists(serial)) begin
      fail($sformatf("tag %0d: data for line %h that no controller read returned", tag, line));
      return;
    end
    source = backend[serial];
    if (source.op == MC_PREFETCH && stream_lines.exists(line))
      stream_served++;
    if (!source.returned)
      fail($sformatf("tag %0d: answered with backend read %0d before the controller returned it", tag, serial));
    if (source.core_epoch != read.core_epoch)
      fail($sformatf("tag %0d: line %h served from a backend read from before a core reset", tag, line));
    expected = expected_version(read, tag);
    if (version != expected)
      fail($sformatf("tag %0d: line %h at version %0d, expected version %0d (writes before the read: %0d)",
                     tag, line, version, expected, read.writes_before));
  endtask

  task automatic note_request();
    LineState state;
    HostRead read;
    int tag;
    bit in_reset;
    tag = lnk_req_tag;
    in_reset = !core_rst_n || !lnk_rst_n;
    state = line_get(lnk_req_addr);
    accept_count++;
    last_accept_time = $realtime + LNK_PERIOD / 2.0;
    if (lnk_req_op[0]) begin
      count_writes++;
      write_line[tag] = lnk_req_addr;
      write_order[tag] = state.lnk_writes;
      writes_in_flight[tag] = 1'b1;
      state.lnk_writes++;
      state.write_version.push_back(-1);
      state.write_resets.push_back(reset_count - (in_reset ? 1 : 0));
    end else begin
      count_reads++;
      read = new();
      read.line = lnk_req_addr;
      read.writes_before = state.lnk_writes;
      read.accepted = last_accept_time;
      read.core_epoch = core_epoch;
      host_reads[tag] = read;
      state.lnk_reads++;
      if (page_reads.exists(page_of(lnk_req_addr)))
        page_reads[page_of(lnk_req_addr)]++;
      else
        page_reads[page_of(lnk_req_addr)] = 1;
      if (lnk_req_op == HOST_READ)
        page_trained[page_of(lnk_req_addr)] = 1'b1;
    end
  endtask

  // HOST SIDE
  // Requests are driven and responses taken half a link cycle before the edge that transfers them.
  int lnk_reset_low = 0;
  int core_reset_low_lnk = 0;
  int lnk_quiet = 0;
  bit request_taken = 1'b0;
  bit response_held = 1'b0;
  logic [15:0] held_tag = '0;
  logic [511:0] held_data = '0;
  int lnk_ready_wait = -1;

  function automatic void orphan_reads();
    foreach (host_reads[tag])
      orphaned[tag] = 1'b1;
    if (host_reads.size() > 0 || writes_in_flight.size() > 0)
      lossy_reset = 1'b1;
    host_reads.delete();
    writes_in_flight.delete();
  endfunction

  // BUBBLE RULE
  // While lines wait in the response FIFO, a cycle with lnk_rsp_ready high finds no line only as the single empty
  // cycle that may follow a run of cycles with lnk_rsp_ready low. The held line goes in the first ready cycle, so
  // the empty one is the first or second ready cycle after the run.
  bit bubble_on = 1'b0;
  int bubble_since_low = 0;
  int bubble_empty = 0;
  longint bubble_lows = 0;
  longint bubble_empties = 0;
  longint bubble_lines = 0;

  function automatic void bubble_check();
    if (!lnk_rsp_ready) begin
      if (bubble_since_low > 0)
        bubble_lows++;
      bubble_since_low = 0;
      bubble_empty = 0;
      return;
    end
    bubble_since_low++;
    if (lnk_rsp_valid === 1'b1) begin
      bubble_lines++;
      return;
    end
    bubble_empty++;
    bubble_empties++;
    if (bubble_empty > 1 || bubble_since_low > 2)
      fail($sformatf("lnk_rsp_valid low in ready cycle %0d after lnk_rsp_ready was low, empty cycle %0d of that run, with lines waiting in the response FIFO",
                     bubble_since_low, bubble_empty));
  endfunction

  initial begin : host
    forever begin
      @(negedge lnk_clk);
      if (hands_off)
        continue;

      // RESETS SEEN FROM THE LINK
      lnk_reset_low = lnk_rst_n ? 0 : lnk_reset_low + 1;
      core_reset_low_lnk = core_rst_n ? 0 : core_reset_low_lnk + 1;
      if (lnk_reset_low == int'(RESET_GRACE / LNK_PERIOD) || core_reset_low_lnk == int'(RESET_GRACE / LNK_PERIOD))
        orphan_reads();
      lnk_quiet = (lnk_rst_n && core_rst_n) ? lnk_quiet + 1 : 0;
      if (armed && (lnk_reset_low >= RESET_ACTED || core_reset_low_lnk >= RESET_ACTED)) begin
        if (lnk_req_ready !== 1'b0)
          fail("lnk_req_ready is high while the link or core is in reset");
        if (lnk_rsp_valid !== 1'b0)
          fail("lnk_rsp_valid is high while the link or core is in reset");
      end
      if (armed && $isunknown({lnk_req_ready, lnk_rsp_valid}))
        fail("lnk_req_ready or lnk_rsp_valid is unknown");

      // READY AFTER RESET
      // After the internal reset is released, lnk_req_ready must rise within ten link cycles.
      if (!lnk_rst_n || !core_rst_n)
        lnk_ready_wait = 0;
      else if (lnk_ready_wait >= 0) begin
        lnk_ready_wait++;
        if (lnk_req_ready === 1'b1)
          lnk_ready_wait = -1;
        else if (lnk_ready_wait > 14 && armed) begin
          fail("lnk_req_ready did not rise within 10 link cycles of the reset release");
          lnk_ready_wait = -1;
        end
      end

      // REQUESTS
      if (host_reset || !armed) begin
        lnk_req_valid = 1'b0;
        request_taken = 1'b0;
      end else begin
        if (request_taken || !lnk_req_valid) begin
          lnk_req_valid = 1'b0;
          if (request_queue.size() > 0 && !chance(host_random, request_gap_pct)) begin
            {lnk_req_op, lnk_req_addr} = request_queue.pop_front();
            lnk_req_tag = next_tag[15:0];
            next_tag++;
            if (next_tag > 16'hFFFF)
              fail("the bench ran out of host tags");
            lnk_req_valid = 1'b1;
          end
        end
        request_taken = lnk_req_valid && (lnk_req_ready === 1'b1);
        if (request_taken)
          note_request();
      end

      // RESPONSES
      lnk_rsp_ready = !host_reset && armed && chance(response_random, rsp_ready_pct);
      if (armed && response_held && lnk_quiet > RESET_ACTED) begin
        if (lnk_rsp_valid !== 1'b1 || lnk_rsp_tag !== held_tag || lnk_rsp_data !== held_data)
          fail("lnk_rsp changed or fell before it was taken");
      end
      response_held = (lnk_rsp_valid === 1'b1) && !lnk_rsp_ready;
      held_tag = lnk_rsp_tag;
      held_data = lnk_rsp_data;
      if (armed && lnk_rsp_valid === 1'b1 && $isunknown(lnk_rsp_tag))
        fail("lnk_rsp_tag is unknown while lnk_rsp_valid is high");
      if (armed && lnk_rsp_valid === 1'b1 && lnk_rsp_ready)
        check_response(lnk_rsp_tag, lnk_rsp_data);
      if (window_on) begin
        window_cycles++;
        window_ready += lnk_rsp_ready;
        window_lines += (lnk_rsp_valid === 1'b1) && lnk_rsp_ready;
      end
      if (bubble_on)
        bubble_check();
    end
  end

  // PREFETCH CAP
  // A prefetch id is outstanding from the first cycle in which it is presented on mc_req until its return is
  // transferred on mc_rsp. A new one may appear at a core edge only if fewer than PF_LIMIT were outstanding in
  // the cycle before that edge, so a return transferred at the same edge still counts. The block applies a
  // write one core cycle late, so the old value stays allowed for two core cycles after axi_bvalid rises, and
  // for eight after ctl_rst_n falls.
  localparam int PF_LIMIT_RESET = 24;
  int cap_limit = PF_LIMIT_RESET;
  int cap_old = PF_LIMIT_RESET;
  longint cap_old_until = -1;
  bit cap_write_pending = 1'b0;
  int cap_write_value = 0;
  int cap_count_at_write = 0;
  bit cap_bvalid_was = 1'b0;
  bit cap_ctl_was = 1'b0;
  bit prefetch_open[64];
  int prefetch_id_returns[64];
  int prefetch_returning = -1;     // id of a return transferred at the coming core edge
  int prefetch_count = 0;
  int prefetch_peak = 0;
  longint prefetch_loads = 0;

  function automatic void cap_load(input int id);
    if (prefetch_open[id])
      return;
    if (!(prefetch_count < cap_limit || (core_cycle <= cap_old_until && prefetch_count < cap_old)))
      fail($sformatf("prefetch id %0d appeared on mc_req with %0d prefetch ids outstanding, PF_LIMIT %0d", id,
                     prefetch_count, cap_limit));
    prefetch_open[id] = 1'b1;
    prefetch_count++;
    prefetch_loads++;
    if (prefetch_count > prefetch_peak)
      prefetch_peak = prefetch_count;
  endfunction

  function automatic void cap_return(input int id);
    if (id >= PREFETCH_IDS && prefetch_open[id]) begin
      prefetch_open[id] = 1'b0;
      prefetch_id_returns[id]++;
      prefetch_count--;
    end
  endfunction

  function automatic void cap_follow();
    if (!ctl_rst_n && cap_ctl_was) begin
      cap_old = cap_limit;
      cap_limit = PF_LIMIT_RESET;
      cap_old_until = core_cycle + 8;
      cap_write_pending = 1'b0;
    end
    if (ctl_rst_n && cap_write_pending && axi_bvalid === 1'b1 && !cap_bvalid_was) begin
      cap_write_pending = 1'b0;
      if (axi_bresp === RESP_OKAY) begin
        cap_old = cap_limit;
        cap_limit = cap_write_value;
        cap_old_until = core_cycle + 1;
        cap_count_at_write = prefetch_count;
      end
    end
    cap_bvalid_was = axi_bvalid === 1'b1;
    cap_ctl_was = ctl_rst_n;
  endfunction

  // CONTROLLER MODEL
  // Keeps same-line order, versions each line by its writes and returns a read's data as of its acceptance.
  int core_reset_low = 0;
  int core_quiet = 0;
  bit request_held = 1'b0;
  logic [69:0] held_request = '0;
  bit request_was_valid = 1'b0;
  bit request_was_taken = 1'b0;
  bit presenting = 1'b0;
  int presenting_serial = 0;
  bit return_taken = 1'b0;
  longint prefetch_returns = 0;
  bit burst_on = 1'b0;             // core cycles of a burst of returns, from the first presented to the last taken
  longint burst_first = -1;
  longint burst_last = -1;
  int burst_taken = 0;

  function automatic void controller_reset();
    if (keep_stale) begin
      foreach (pending_returns[index])
        stale_pool.push_back(pending_returns[index]);
    end
    pending_returns.delete();
    held_serials.delete();
    for (int id = 0; id < 64; id++)
      id_serial[id] = -1;
    foreach (line_state[line])
      line_state[line].open_reads = 0;
    presenting = 1'b0;
    return_taken = 1'b0;
    request_held = 1'b0;
    prefetch_open = '{default: 1'b0};
    prefetch_returning = -1;
    prefetch_count = 0;
  endfunction

  function automatic void check_presented();
    LineState state;
    longint unsigned line;
    line = mc_req_addr;
    state = line_get(line);
    case (mc_req_op)
      MC_DEMAND, MC_WRITE:
        if (mc_req_id >= TRACK_DEPTH)
          fail($sformatf("mc_req_id %0d for op %b is outside the demand table", mc_req_id, mc_req_op));
      MC_PREFETCH:
        if (mc_req_id < PREFETCH_IDS || mc_req_id >= PREFETCH_IDS + TRACK_DEPTH)
          fail($sformatf("mc_req_id %0d for a prefetch is outside the prefetch table", mc_req_id));
      default:
        fail("mc_req_op 11 is not a controller operation");
    endcase
    if (id_serial[mc_req_id] >= 0)
      fail($sformatf("mc_req_id %0d reused while its read is outstanding", mc_req_id));
    if (mc_req_op == MC_WRITE) begin
      if (!write_line.exists(int'(mc_req_tag)))
        fail($sformatf("write to line %h with tag %0d, which is no host write", line, mc_req_tag));
      else if (write_line[int'(mc_req_tag)] != line)
        fail($sformatf("write with tag %0d to line %h, but the host wrote line %h", mc_req_tag, line,
                       write_line[int'(mc_req_tag)]));
      return;
    end
    if (mc_req_tag !== 16'd0)
      fail($sformatf("read of line %h with mc_req_tag %0d, not 0", line, mc_req_tag));
    if (state.open_reads > 0)
      fail($sformatf("second backend read of line %h while one is outstanding (op %b, id %0d)", line, mc_req_op,
                     mc_req_id));
    if (mc_req_op == MC_PREFETCH) begin
      if (no_prefetch)
        fail($sformatf("prefetch of line %h while prefetching is off", line));
      if (!page_trained.exists(page_of(line)))
        fail($sformatf("prefetch of line %h in a page that no demand read trained", line));
      if (page_window.exists(page_of(line)) && page_window[page_of(line)] == zero_window)
        fail($sformatf("prefetch of line %h in a window at degree 0", line));
      presented_prefetches++;
      presented_line = line;
      prefetch_log.push_back(line);
      prefetch_log_reads.push_back(page_reads.exists(page_of(line)) ? page_reads[page_of(line)] : 0);
    end else if (state.backend_demands >= state.lnk_reads) begin
      fail($sformatf("demand read of line %h with no host read left to serve", line));
    end
  endfunction

  function automatic void controller_accept();
    LineState state;
    BackendRead read;
    longint unsigned line;
    int tag;
    int order;
    int serial;
    line = mc_req_addr;
    state = line_get(line);
    if (mc_req_op == MC_WRITE) begin
      count_mc_writes++;
      last_write_id = mc_req_id;
      tag = mc_req_tag;
      if (write_line.exists(tag) && write_line[tag] == line) begin
        order = write_order[tag];
        if (state.write_version[order] >= 0)
          fail($sformatf("host write tag %0d reached the controller twice", tag));
        for (int index = order - 1; index >= 0; index--) begin
          if (state.write_version[index] < 0 && state.write_resets[index] == reset_count)
            fail($sformatf("write tag %0d to line %h overtook an earlier write to the line", tag, line));
        end
        state.versions++;
        state.write_version[order] = state.versions;
        writes_in_flight.delete(tag);
      end
      state.open_reads = 0;
      return;
    end
    serial = next_serial++;
    read = new();
    read.line = line;
    read.version = state.versions;
    read.id = mc_req_id;
    read.op = mc_req_op;
    read.accepted = core_cycle + 1;
    read.due = core_cycle + 1 + latency_min + pick(controller_random, latency_max - latency_min + 1);
    if (read.due < state.last_due)
      read.due = state.last_due;
    state.last_due = read.due;
    read.core_epoch = core_epoch;
    read.held = hold_all || (mc_req_op == MC_PREFETCH && hold_page.exists(page_of(line)));
    read.returned = 1'b0;
    backend[serial] = read;
    id_serial[mc_req_id] = serial;
    pending_returns.push_back(serial);
    state.open_reads++;
    if (read.held)
      held_serials.push_back(serial);
    if (mc_req_op == MC_DEMAND) begin
      count_mc_demands++;
      state.backend_demands++;
    end else begin
      count_mc_prefetches++;
    end
  endfunction

  // Picks the earliest due return that no older return of the same line waits behind.
  function automatic int next_return();
    int best;
    bit blocked;
    BackendRead read;
    best = -1;
    foreach (pending_returns[index]) begin
      read = backend[pending_returns[index]];
      if (read.held || read.due > core_cycle + 1)
        continue;
      if (best >= 0 && read.due >= backend[pending_returns[best]].due)
        continue;
      blocked = 1'b0;
      foreach (pending_returns[other]) begin
        if (pending_returns[other] < pending_returns[index] && backend[pending_returns[other]].line == read.line)
          blocked = 1'b1;
      end
      if (!blocked)
        best = index;
    end
    return best;
  endfunction

  function automatic void complete_return();
    BackendRead read;
    LineState state;
    if (presenting_serial < 0) begin
      count_injected++;
      return;
    end
    read = backend[presenting_serial];
    if (read.core_epoch != core_epoch) begin
      count_injected++;
      return;
    end
    read.returned = 1'b1;
    id_serial[read.id] = -1;
    state = line_get(read.line);
    if (read.version == state.versions)
      state.open_reads--;
    if (read.op == MC_PREFETCH) begin
      state.last_prefetch_return = $realtime;
      prefetch_returns++;
    end else begin
      demand_cycles += core_cycle + 1 - read.accepted;
    end
    foreach (pending_returns[index]) begin
      if (pending_returns[index] == presenting_serial) begin
        pending_returns.delete(index);
        break;
      end
    end
  endfunction

  initial begin : controller
    int index;
    BackendRead read;
    for (int id = 0; id < 64; id++)
      id_serial[id] = -1;
    forever begin
      @(negedge core_clk);
      core_cycle++;
      if (hands_off)
        continue;
      cap_follow();

      // RESET
      if (!core_rst_n) begin
        if (core_reset_low == 0)
          controller_reset();
        core_reset_low++;
        core_quiet = 0;
        mc_req_ready = 1'b0;
        mc_rsp_valid = 1'b0;
        if (armed && core_reset_low >= RESET_ACTED && (mc_req_valid !== 1'b0 || mc_rsp_ready !== 1'b0))
          fail("mc_req_valid or mc_rsp_ready is high while the core is in reset");
        if (armed && core_reset_low >= RESET_ACTED && ctl_clk_o !== 1'b0)
          fail("ctl_clk_o is not held low while the core is in reset");
        continue;
      end
      core_reset_low = 0;
      core_quiet++;
      if (armed && $isunknown({mc_req_valid, mc_rsp_ready}))
        fail("mc_req_valid or mc_rsp_ready is unknown");

      // REQUESTS
      if (armed && request_held && core_quiet > RESET_ACTED) begin
        if (mc_req_valid !== 1'b1 || {mc_req_op, mc_req_addr, mc_req_id, mc_req_tag} !== held_request)
          fail("mc_req changed or fell before it was taken");
      end
      if (armed && mc_req_valid === 1'b1) begin
        if ($isunknown({mc_req_op, mc_req_addr, mc_req_id, mc_req_tag}))
          fail("mc_req payload is unknown while mc_req_valid is high");
        else if (!request_was_valid || request_was_taken) begin
          check_presented();
          if (mc_req_id >= PREFETCH_IDS)
            cap_load(mc_req_id);
        end
      end
      if (prefetch_returning >= 0)
        cap_return(prefetch_returning);
      prefetch_returning = -1;
      mc_req_ready = armed && !mc_block && chance(controller_random, mc_ready_pct);
      if (block_prefetch && mc_req_valid === 1'b1 && mc_req_op == MC_PREFETCH && page_of(mc_req_addr) == block_page)
        mc_req_ready = 1'b0;
      if (armed && mc_req_valid === 1'b1 && !mc_req_ready)
        count_stalls++;
      request_was_valid = mc_req_valid === 1'b1;
      request_was_taken = request_was_valid && mc_req_ready;
      request_held = request_was_valid && !mc_req_ready;
      held_request = {mc_req_op, mc_req_addr, mc_req_id, mc_req_tag};
      if (armed && request_was_taken && !$isunknown({mc_req_op, mc_req_addr, mc_req_id, mc_req_tag}))
        controller_accept();

      // RETURNS
      if (return_taken)
        presenting = 1'b0;
      if (!presenting && armed) begin
        if (inject_queue.size() > 0) begin
          presenting_serial = inject_queue.pop_front();
          presenting = 1'b1;
          if (presenting_serial < 0) begin
            mc_rsp_id = 6'(-presenting_serial - 1);
            mc_rsp_data = line_data(46'h3FFF_FFFF_FFFF, 0, 32'hFFFF_FFFF);
          end else begin
            read = backend[presenting_serial];
            if (id_serial[read.id] >= 0)
              fail($sformatf("bench: stale id %0d is outstanding again before its injection", read.id));
            mc_rsp_id = read.id[5:0];
            mc_rsp_data = line_data(read.line, read.version, presenting_serial);
          end
        end else if (!chance(controller_random, rsp_gap_pct)) begin
          index = next_return();
          if (index >= 0) begin
            presenting_serial = pending_returns[index];
            presenting = 1'b1;
            read = backend[presenting_serial];
            mc_rsp_id = read.id[5:0];
            mc_rsp_data = line_data(read.line, read.version, presenting_serial);
          end
        end
      end
      mc_rsp_valid = presenting;
      return_taken = presenting && (mc_rsp_ready === 1'b1);
      if (burst_on && presenting && burst_first < 0)
        burst_first = core_cycle;
      if (return_taken) begin
        prefetch_returning = mc_rsp_id;
        complete_return();
        if (burst_on) begin
          burst_taken++;
          burst_last = core_cycle;
        end
      end
    end
  end

  // AXI MASTER
  // The master acts half a core cycle after each ctl_clk_o edge and the monitor half a core cycle before the next.
  int ctl_reset_low = 0;
  int ctl_quiet = 0;
  longint aw_count = 0;
  longint w_count = 0;
  longint b_count = 0;
  longint ar_count = 0;
  longint r_count = 0;
  bit b_held = 1'b0;
  bit r_held = 1'b0;
  logic [1:0] held_bresp = '0;
  logic [33:0] held_read = '0;
  int axi_wait_pct = 0;

  task automatic ctl_step();
    @(posedge ctl_clk_o);
    #(core_period / 2.0);
  endtask

  initial begin : axi_monitor
    forever begin
      @(posedge ctl_clk_o);
      #(core_period * 1.5);
      ctl_reset_low = ctl_rst_n ? 0 : ctl_reset_low + 1;
      ctl_quiet = ctl_rst_n ? ctl_quiet + 1 : 0;
      if (!ctl_rst_n) begin
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
        b_held = 1'b0;
        r_held = 1'b0;
      end
      if (armed && ctl_reset_low >= RESET_ACTED) begin
        if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
          fail("an AXI ready or valid is high while ctl is in reset");
      end
      if (armed && ctl_quiet > RESET_ACTED) begin
        if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
          fail("an AXI ready or valid is unknown");
        if (b_held && (axi_bvalid !== 1'b1 || axi_bresp !== held_bresp))
          fail("axi_b changed or fell before it was taken");
        if (r_held && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== held_read))
          fail("axi_r changed or fell before it was taken");
        if (axi_bvalid === 1'b1 && axi_bready && b_count + 1 > ((aw_count < w_count) ? aw_count : w_count))
          fail("axi_b response without a complete write");
        if (axi_rvalid === 1'b1 && axi_rready && r_count + 1 > ar_count)
          fail("axi_r response without a read");
        b_count += axi_bvalid && axi_bready;
        r_count += axi_rvalid && axi_rready;
        aw_count += axi_awvalid && axi_awready;
        w_count += axi_wvalid && axi_wready;
        ar_count += axi_arvalid && axi_arready;
        b_held = axi_bvalid && !axi_bready;
        r_held = axi_rvalid && !axi_rready;
        held_bresp = axi_bresp;
        held_read = {axi_rresp, axi_rdata};
      end
    end
  end

  // order: 0 address and data together, 1 address first, 2 data first
  task automatic csr_access_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                                  input int order, output logic [1:0] response);
    bit aw_done;
    bit w_done;
    bit aw_go;
    bit w_go;
    int aw_delay;
    int w_delay;
    int b_delay;
    aw_done = 1'b0;
    w_done = 1'b0;
    aw_go = 1'b0;
    w_go = 1'b0;
    aw_delay = (order == 2) ? 2 : 0;
    w_delay = (order == 1) ? 2 : 0;
    axi_awaddr = address;
    axi_wdata = value;
    axi_wstrb = strobe;
    while (!(aw_done && w_done)) begin
      ctl_step();
      if (aw_go) begin
        axi_awvalid = 1'b0;
        aw_done = 1'b1;
      end
      if (w_go) begin
        axi_wvalid = 1'b0;
        w_done = 1'b1;
      end
      if (!aw_done && !aw_go) begin
        if (aw_delay > 0)
          aw_delay--;
        else
          axi_awvalid = 1'b1;
      end
      if (!w_done && !w_go) begin
        if (w_delay > 0)
          w_delay--;
        else
          axi_wvalid = 1'b1;
      end
      aw_go = axi_awvalid && axi_awready === 1'b1;
      w_go = axi_wvalid && axi_wready === 1'b1;
    end
    if (address[11:2] == REG_PF_LIMIT[11:2]) begin
      cap_write_value = strobe[0] ? int'(value[4:0]) : cap_limit;
      cap_write_pending = 1'b1;
    end
    b_delay = chance(test_random, axi_wait_pct) ? 1 + pick(test_random, 3) : 0;
    forever begin
      if (b_delay > 0)
        b_delay--;
      else
        axi_bready = 1'b1;
      if (axi_bready && axi_bvalid === 1'b1) begin
        response = axi_bresp;
        ctl_step();
        axi_bready = 1'b0;
        break;
      end
      ctl_step();
    end
  endtask

  task automatic csr_access_read(input logic [11:0] address, output logic [31:0] value,
                                 output logic [1:0] response);
    int r_delay;
    ctl_step();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (axi_arready !== 1'b1)
      ctl_step();
    ctl_step();
    axi_arvalid = 1'b0;
    r_delay = chance(test_random, axi_wait_pct) ? 1 + pick(test_random, 3) : 0;
    forever begin
      if (r_delay > 0)
        r_delay--;
      else
        axi_rready = 1'b1;
      if (axi_rready && axi_rvalid === 1'b1) begin
        value = axi_rdata;
        response = axi_rresp;
        ctl_step();
        axi_rready = 1'b0;
        break;
      end
      ctl_step();
    end
  endtask

  // Two writes whose second address is offered right after the first address is taken, before the first data.
  // A slave that holds one address at a time must keep awready low until the first write is complete.
  task automatic csr_write_overlapped(input logic [11:0] first, input logic [31:0] first_value,
                                      input logic [11:0] second, input logic [31:0] second_value);
    int addresses;
    int data;
    int responses;
    int step;
    bit aw_go;
    bit w_go;
    addresses = 0;
    data = 0;
    responses = 0;
    step = 0;
    aw_go = 1'b0;
    w_go = 1'b0;
    axi_bready = 1'b1;
    while (responses < 2) begin
      ctl_step();
      step++;
      if (step > 200) begin
        fail("overlapped AXI writes did not complete");
        break;
      end
      if (aw_go)
        addresses++;
      if (w_go)
        data++;
      axi_awvalid = addresses < 2;
      axi_awaddr = addresses == 0 ? first : second;
      axi_wvalid = (data == 0 && addresses >= 1 && step >= 4) || (data == 1 && addresses == 2);
      axi_wdata = data == 0 ? first_value : second_value;
      axi_wstrb = 4'hF;
      aw_go = axi_awvalid && axi_awready === 1'b1;
      w_go = axi_wvalid && axi_wready === 1'b1;
      if (axi_bvalid === 1'b1) begin
        responses++;
        if (axi_bresp !== RESP_OKAY)
          fail($sformatf("overlapped write answered %b", axi_bresp));
      end
    end
    ctl_step();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] value);
    logic [1:0] response;
    csr_access_write(address, value, 4'hF, 0, response);
    if (response !== RESP_OKAY)
      fail($sformatf("write of %h to register %h answered %b, not OKAY", value, address, response));
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    csr_access_read(address, value, response);
    if (response !== RESP_OKAY)
      fail($sformatf("read of register %h answered %b, not OKAY", address, response));
  endtask

  task automatic csr_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    csr_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic read_counters(output longint values[COUNTERS]);
    logic [31:0] value;
    for (int index = 0; index < COUNTERS; index++) begin
      csr_read(REG_COUNTERS + 12'(4 * index), value);
      values[index] = value;
    end
  endtask

  function automatic string counter_name(input int index);
    case (index)
      C_DEMAND_READS: return "DEMAND_READS";
      C_WRITES: return "WRITES";
      C_BUFFER_HITS: return "BUFFER_HITS";
      C_PF_ATTACHES: return "PF_ATTACHES";
      C_DM_ATTACHES: return "DM_ATTACHES";
      C_PF_SENT: return "PF_SENT";
      C_PF_USEFUL: return "PF_USEFUL";
      C_CAND_CANCELS: return "CAND_CANCELS";
      C_PF_VOIDS: return "PF_VOIDS";
      C_FILL_DROPS: return "FILL_DROPS";
      C_RETURN_DROPS: return "RETURN_DROPS";
      C_MC_STALLS: return "MC_STALLS";
      C_RESPONSES: return "RESPONSES";
      default: return "MC_READS";
    endcase
  endfunction

  function automatic void expect_counter(input longint values[COUNTERS], input int index, input longint expected);
    if (values[index] != (expected & 64'hFFFF_FFFF))
      fail($sformatf("counter %s is %0d, the bench counted %0d", counter_name(index), values[index], expected));
  endfunction

  // Compares every counter that the bench can count with its own figure, on an idle slice.
  task automatic check_counters();
    longint values[COUNTERS];
    wait_core(40);
    read_counters(values);
    $display("counters: reads %0d writes %0d hits %0d pf_attaches %0d dm_attaches %0d pf_sent %0d useful %0d",
             values[C_DEMAND_READS], values[C_WRITES], values[C_BUFFER_HITS], values[C_PF_ATTACHES],
             values[C_DM_ATTACHES], values[C_PF_SENT], values[C_PF_USEFUL]);
    $display("counters: cancels %0d voids %0d fill_drops %0d return_drops %0d stalls %0d responses %0d mc_reads %0d",
             values[C_CAND_CANCELS], values[C_PF_VOIDS], values[C_FILL_DROPS], values[C_RETURN_DROPS],
             values[C_MC_STALLS], values[C_RESPONSES], values[C_MC_READS]);
    expect_counter(values, C_MC_STALLS, count_stalls - base_stalls);
    expect_counter(values, C_MC_READS, count_mc_demands + count_mc_prefetches - base_mc_demands - base_mc_prefetches);
    expect_counter(values, C_PF_SENT, count_mc_prefetches - base_mc_prefetches);
    expect_counter(values, C_RETURN_DROPS, count_injected - base_injected);
    if (!lossy_reset) begin
      expect_counter(values, C_DEMAND_READS, count_reads - base_reads);
      expect_counter(values, C_WRITES, count_writes - base_writes);
      expect_counter(values, C_RESPONSES, count_responses - base_responses);
      if (values[C_BUFFER_HITS] + values[C_PF_ATTACHES] + values[C_DM_ATTACHES] + count_mc_demands - base_mc_demands
          != values[C_DEMAND_READS])
        fail("hits, attaches and backend demand reads do not add up to DEMAND_READS");
    end
    if (values[C_PF_USEFUL] > values[C_BUFFER_HITS])
      fail("PF_USEFUL exceeds BUFFER_HITS");
    if (values[C_PF_VOIDS] > values[C_PF_SENT])
      fail("PF_VOIDS exceeds PF_SENT");
  endtask

  // RESETS
  task automatic pulse_core_reset();
    core_reset_for(RESET_WIDTH);
  endtask

  task automatic core_reset_for(input realtime width);
    reset_count++;
    core_epoch++;
    page_trained.delete();
    foreach (line_state[line]) begin
      line_state[line].lnk_reads = 0;
      line_state[line].backend_demands = 0;
    end
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_lnk_reset();
    reset_count++;
    host_reset = 1'b1;
    lnk_rst_n = 1'b0;
    #(RESET_WIDTH);
    lnk_rst_n = 1'b1;
    host_reset = 1'b0;
  endtask

  // Waits out the clear walk that follows a core reset.
  task automatic wait_walk();
    logic [31:0] status;
    realtime give_up;
    give_up = $realtime + 2000.0;
    do begin
      csr_read(REG_STATUS, status);
    end while (status[8] && $realtime < give_up);
    if (status[8])
      fail("STATUS still shows the clear walk 2 us after the core reset");
  endtask

  // TRAFFIC
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_MIXED = 1;
  localparam int TRAFFIC_MISS = 2;
  localparam int TRAFFIC_POOL = 3;
  int traffic = TRAFFIC_OFF;
  longint unsigned stream_page[4];
  int stream_offset[4];
  int stream_step[4];
  longint unsigned recent_lines[$];
  longint unsigned pool_lines[$];
  int pool_write_pct = 35;
  int offset_limit = 64;           // mixed traffic stays below this line offset, leaving the upper sets alone
  bit mixed_writes = 1'b1;
  logic [1:0] miss_op = HOST_READ;

  function automatic longint unsigned fresh_page();
    return draw(traffic_random) & 40'hFF_FFFF_FFFF;
  endfunction

  function automatic longint unsigned fresh_line();
    return draw(traffic_random) & 46'h3FFF_FFFF_FFFF;
  endfunction

  function automatic void new_stream(input int stream);
    stream_page[stream] = fresh_page();
    stream_step[stream] = 1 + pick(traffic_random, 2);
    stream_offset[stream] = 0;
  endfunction

  function automatic void generate_request();
    int roll;
    int stream;
    longint unsigned line;
    case (traffic)
      TRAFFIC_MIXED: begin
        roll = pick(traffic_random, mixed_writes ? 100 : 93);
        if (roll < 72) begin
          stream = pick(traffic_random, 4);
          if (stream_offset[stream] >= offset_limit)
            new_stream(stream);
          line = (stream_page[stream] << 6) | longint'(stream_offset[stream]);
          stream_offset[stream] += stream_step[stream];
          request_queue.push_back({HOST_READ, line[45:0]});
          recent_lines.push_back(line);
          if (recent_lines.size() > 64)
            void'(recent_lines.pop_front());
        end else if (roll < 86) begin
          line = (fresh_page() << 6) | longint'(pick(traffic_random, offset_limit));
          request_queue.push_back({HOST_READ, line[45:0]});
        end else if (roll < 93) begin
          line = recent_lines[pick(traffic_random, recent_lines.size())];
          request_queue.push_back({HOST_READ_NT, line[45:0]});
        end else begin
          stream = pick(traffic_random, 4);
          line = (stream_page[stream] << 6) | longint'(pick(traffic_random, offset_limit));
          request_queue.push_back({pick(traffic_random, 2) ? HOST_WRITE : HOST_WRITE_NT, line[45:0]});
        end
      end
      TRAFFIC_MISS: begin
        line = fresh_line();
        request_queue.push_back({miss_op, line[45:0]});
      end
      TRAFFIC_POOL: begin
        line = pool_lines[pick(traffic_random, pool_lines.size())];
        roll = pick(traffic_random, 100);
        if (roll < pool_write_pct)
          request_queue.push_back({roll[0] ? HOST_WRITE : HOST_WRITE_NT, line[45:0]});
        else if (roll < pool_write_pct + 10)
          request_queue.push_back({HOST_READ_NT, line[45:0]});
        else
          request_queue.push_back({HOST_READ, line[45:0]});
      end
      default: ;
    endcase
  endfunction

  initial begin : traffic_source
    for (int stream = 0; stream < 4; stream++)
      new_stream(stream);
    recent_lines.push_back(fresh_line());
    forever begin
      @(negedge lnk_clk);
      while (traffic != TRAFFIC_OFF && request_queue.size() < 4)
        generate_request();
    end
  end

  function automatic bit settled();
    return request_queue.size() == 0 && !lnk_req_valid && host_reads.size() == 0 && pending_returns.size() == 0
           && writes_in_flight.size() == 0 && mc_req_valid !== 1'b1;
  endfunction

  // Waits until nothing is owed and the slice has sent nothing more for a while.
  task automatic drain(input realtime limit_ns);
    int quiet;
    realtime give_up;
    give_up = $realtime + limit_ns;
    quiet = 0;
    while (quiet < 64 && $realtime < give_up) begin
      @(negedge core_clk);
      quiet = settled() ? quiet + 1 : 0;
    end
    if (quiet < 64) begin
      fail($sformatf("time-out: slice not idle after %0.0f ns: %0d reads unanswered, %0d writes unsent, %0d returns owed",
                     limit_ns, host_reads.size(), writes_in_flight.size(), pending_returns.size()));
      foreach (host_reads[tag]) begin
        $display("  read tag %0d of line %h accepted at %0.3f ns unanswered", tag, host_reads[tag].line,
                 host_reads[tag].accepted);
        break;
      end
      foreach (pending_returns[index]) begin
        $display("  return of backend read %0d (line %h, id %0d) owed%s, due at core cycle %0d, now %0d",
                 pending_returns[index], backend[pending_returns[index]].line, backend[pending_returns[index]].id,
                 backend[pending_returns[index]].held ? " and held" : "", backend[pending_returns[index]].due,
                 core_cycle);
        if (index >= 3)
          break;
      end
    end
  endtask

  // Lines taken per link cycle over every cycle of the window, whatever lnk_rsp_ready does
  task automatic window_rate(input int cycles, output real rate);
    @(negedge lnk_clk);
    window_lines = 0;
    window_cycles = 0;
    window_ready = 0;
    window_on = 1'b1;
    wait_lnk(cycles);
    window_on = 1'b0;
    rate = (window_cycles == 0) ? 0.0 : 64.0 * real'(window_lines) / (LNK_PERIOD * real'(window_cycles));
    $display("rate: %0d lines in %0d link cycles, lnk_rsp_ready high in %0d", window_lines, window_cycles,
             window_ready);
  endtask

  // The link rate holds only while the host takes every line, so lnk_rsp_ready stays high from the warm-up on.
  task automatic measure_rate(input int cycles, input string figure);
    real rate;
    if (rsp_ready_pct < 100)
      fail("bench: the rate is measured with lnk_rsp_ready held high");
    window_rate(cycles, rate);
    if (figure.len() > 0)
      $display("FIGURE %s %0.2f", figure, rate);
    else
      $display("rate: %0.2f GB/s", rate);
    if (window_ready != window_cycles)
      fail($sformatf("lnk_rsp_ready was low in %0d of the %0d cycles of a rate window", window_cycles - window_ready,
                     window_cycles));
    if (rate < 32.0)
      fail($sformatf("%0.2f GB/s with lnk_rsp_ready held high, below the 32.0 GB/s link rate", rate));
  endtask

  // PREFETCH CAPTURE
  // Directed streams leave 40 ns between reads, so that the prefetches run ahead of the stream instead of
  // being cancelled by its next read.
  localparam int STREAM_GAP = 20;
  // Streams reads through fresh pages until the controller takes a prefetch beyond the stream, and keeps that
  // prefetch's return back. Every other prefetch of the page is returned.
  task automatic capture_prefetch(output int serial, output longint unsigned line);
    longint unsigned page;
    int offset;
    int best;
    int best_offset;
    int candidate_offset;
    serial = -1;
    line = 0;
    for (int attempt = 0; attempt < 4 && serial < 0; attempt++) begin
      page = fresh_page();
      hold_page[page] = 1'b1;
      held_serials.delete();
      offset = 0;
      while (offset < 32 && held_serials.size() == 0) begin
        push_request(HOST_READ, (page << 6) | longint'(offset));
        offset++;
        wait_lnk(STREAM_GAP);
      end
      #(60.0);
      hold_page.delete(page);
      best = -1;
      best_offset = -1;
      foreach (held_serials[index]) begin
        candidate_offset = int'(backend[held_serials[index]].line & 63);
        if (candidate_offset >= offset && candidate_offset > best_offset) begin
          best = index;
          best_offset = candidate_offset;
        end
      end
      foreach (held_serials[index]) begin
        if (index != best)
          backend[held_serials[index]].held = 1'b0;
      end
      if (best >= 0) begin
        serial = held_serials[best];
        line = backend[serial].line;
      end
      held_serials.delete();
      `BENCH_WAIT(host_reads.size() == 0, 3000.0, "the stream reads of a capture")
      `BENCH_WAIT(pending_returns.size() <= held_returns() && mc_req_valid !== 1'b1, 3000.0,
                  "the other prefetches of a capture")
      wait_core(100);
    end
    if (serial < 0)
      fail("no prefetch was sent ahead of four streams of reads");
  endtask

  function automatic int held_returns();
    int held;
    held = 0;
    foreach (pending_returns[index])
      held += backend[pending_returns[index]].held;
    return held;
  endfunction

  function automatic void release_return(input int serial, input longint at_cycle);
    backend[serial].held = 1'b0;
    backend[serial].due = at_cycle;
  endfunction

  function automatic int backend_demands_of(input longint unsigned line);
    return line_get(line).backend_demands;
  endfunction

  // Lines that the controller returned for a prefetch and that no write has touched since.
  function automatic void buffered_lines(output longint unsigned lines[$], input realtime earlier);
    lines.delete();
    foreach (line_state[line]) begin
      if (line_state[line].last_prefetch_return > 0.0 && line_state[line].last_prefetch_return < earlier
          && line_state[line].write_version.size() == 0)
        lines.push_back(line);
    end
  endfunction

  // Directed tests prefetch with SPP alone at a fixed degree of four lines. BOP stays off, because on short
  // streams in fresh pages its offset learning switches prefetching off after a few pages.
  task automatic directed_prefetching();
    csr_write(REG_CTRL, 32'h5);
    csr_write(REG_DEGREE, 32'd16);
    csr_write(REG_SPP_SAMPLE, 32'd15);
  endtask

  // Hit latency at the ports: five core cycles inside, seven allowed, plus both crossings (pin register,
  // synchronizer and output register on each side).
  function automatic realtime hit_limit();
    return 11.0 * core_period + 8.0 * LNK_PERIOD;
  endfunction

  task automatic timed_read(input longint unsigned line, output realtime latency);
    longint earlier;
    int tag;
    earlier = accept_count;
    tag = next_tag;
    push_request(HOST_READ, line);
    `BENCH_WAIT(accept_count > earlier, 500.0, "a read to be accepted")
    `BENCH_WAIT(!host_reads.exists(tag), 1000.0, "a timed read to be answered")
    latency = $realtime - last_accept_time;
  endtask

  // COMMON TEST STEPS
  function automatic void expect_delta(input longint earlier[COUNTERS], input longint later[COUNTERS],
                                       input int index, input longint delta, input string what);
    if (later[index] - earlier[index] != delta)
      fail($sformatf("%s: %s rose by %0d, expected %0d", what, counter_name(index), later[index] - earlier[index],
                     delta));
  endfunction

  function automatic void expect_rise(input longint earlier[COUNTERS], input longint later[COUNTERS],
                                      input int index, input string what);
    if (later[index] <= earlier[index])
      fail($sformatf("%s: %s did not rise", what, counter_name(index)));
  endfunction

  // Pushes a request sequence on a fresh line (R read, N read without training, W and X writes) and counts the
  // attaches and backend reads that it must cause with prefetching off.
  task automatic push_sequence(input string operations, inout longint attaches, inout longint backend_reads);
    longint unsigned line;
    bit open;
    line = fresh_line();
    open = 1'b0;
    for (int index = 0; index < operations.len(); index++) begin
      case (operations[index])
        "R": push_request(HOST_READ, line);
        "N": push_request(HOST_READ_NT, line);
        "W": push_request(HOST_WRITE, line);
        default: push_request(HOST_WRITE_NT, line);
      endcase
      if (operations[index] == "R" || operations[index] == "N") begin
        if (open)
          attaches++;
        else
          backend_reads++;
        open = 1'b1;
      end else begin
        open = 1'b0;
      end
    end
  endtask

  // Streams reads through a fresh page until a prefetch of it is held in the mc_req output register.
  task automatic present_prefetch(output longint unsigned line);
    longint unsigned page;
    int seen;
    int offset;
    do
      page = fresh_page();
    while (page_hash(page) == 4'hF);
    block_page = page;
    block_prefetch = 1'b1;
    seen = presented_prefetches;
    offset = 0;
    while (offset < 32 && !(presented_prefetches > seen && page_of(presented_line) == page)) begin
      push_request(HOST_READ, (page << 6) | longint'(offset));
      offset++;
      wait_lnk(STREAM_GAP);
    end
    #(40.0);
    line = presented_line;
    if (!(presented_prefetches > seen && page_of(presented_line) == page))
      fail("no prefetch was presented for a stream of 32 reads");
  endtask

  // TESTS

  // The tuner closes a window every 128 reads here, so that its probe windows are over before the measurement.
  // A write takes a request slot and gets no response, so the window carries the read part of the mix alone,
  // one read per link cycle, and the writes run before and after it.
  task automatic test_workload();
    csr_write(REG_WINDOW, 32'd128);
    traffic = TRAFFIC_MIXED;
    #(3000.0);
    mixed_writes = 1'b0;
    #(400.0);
    measure_rate(2000, "rsp_gbps");
    mixed_writes = 1'b1;
    #(1000.0);
    traffic = TRAFFIC_OFF;
    drain(5000.0);
    check_counters();
  endtask

  // Every read is of a fresh line at the settings from reset, first with op 00 and then with op 10, and the
  // controller returns each 34 core cycles after its transfer.
  task automatic test_allmiss();
    int held[4];
    traffic = TRAFFIC_MISS;
    #(1500.0);
    measure_rate(3000, "rsp_miss_gbps");
    miss_op = HOST_READ_NT;
    #(400.0);
    measure_rate(3000, "rsp_miss_nt_gbps");
    traffic = TRAFFIC_OFF;
    miss_op = HOST_READ;
    drain(5000.0);
    csr_write(REG_CTRL, 32'h0);
    no_prefetch = 1'b1;

    // FULL RESPONSE FIFO AT EACH POINTER PHASE
    // lnk_rsp_ready stays low until the slice takes no more requests and every read has returned, so the
    // response FIFO is full, and then the FIFO is drained. Single reads first set the count of lines taken
    // from the FIFO to each value modulo 4, so the full FIFO is seen with its read pointer at each phase.
    // Each time the slice must hold the same number of unanswered reads, 64 of them in the FIFO.
    for (int phase = 0; phase < 4; phase++) begin
      while ((count_responses - base_responses) % 4 != phase) begin
        push_request(HOST_READ, fresh_line());
        drain(2000.0);
      end
      rsp_ready_pct = 0;
      for (int index = 0; index < 80; index++)
        push_request(HOST_READ, fresh_line());
      `BENCH_WAIT(lnk_req_valid && lnk_req_ready === 1'b0 && pending_returns.size() == 0 && mc_req_valid !== 1'b1,
                  3000.0, "the response FIFO to fill")
      wait_core(100);
      held[phase] = host_reads.size();
      $display("allmiss: %0d reads held with lnk_rsp_ready low after %0d responses", held[phase], count_responses);
      if (held[phase] < 64 || held[phase] != held[0])
        fail($sformatf("%0d reads held with lnk_rsp_ready low at pointer phase %0d, %0d at phase 0", held[phase],
                       phase, held[0]));
      rsp_ready_pct = 100;
      drain(5000.0);
    end
    if (count_mc_demands - base_mc_demands != count_reads - base_reads)
      fail($sformatf("%0d reads of fresh lines made %0d backend reads", count_reads - base_reads,
                     count_mc_demands - base_mc_demands));
    check_counters();
  endtask

  // HOST BACK-PRESSURE
  // The response FIFO is filled with lnk_rsp_ready low and then drained with lnk_rsp_ready low in a share of the
  // cycles at random. The rule is checked over the first 56 lines, so that eight or more still wait behind.
  task automatic test_bubble();
    int percent[4];
    longint first;
    percent = '{75, 50, 90, 25};
    csr_write(REG_CTRL, 32'h0);
    no_prefetch = 1'b1;
    foreach (percent[round]) begin
      rsp_ready_pct = 0;
      for (int index = 0; index < 80; index++)
        push_request(HOST_READ, fresh_line());
      `BENCH_WAIT(lnk_req_valid && lnk_req_ready === 1'b0 && pending_returns.size() == 0 && mc_req_valid !== 1'b1,
                  3000.0, "the response FIFO to fill")
      wait_core(20);
      first = count_responses;
      bubble_since_low = 0;
      bubble_empty = 0;
      rsp_ready_pct = percent[round];
      bubble_on = 1'b1;
      `BENCH_WAIT(count_responses - first >= 56, 3000.0, "56 lines under back-pressure")
      bubble_on = 1'b0;
      rsp_ready_pct = 100;
      drain(5000.0);
    end
    $display("bubble: %0d lines, %0d empty ready cycles after %0d runs of lnk_rsp_ready low", bubble_lines,
             bubble_empties, bubble_lows);
    if (bubble_lows < 20)
      fail($sformatf("setup: only %0d runs of lnk_rsp_ready low with lines waiting", bubble_lows));
    check_counters();
  endtask

  task automatic test_sameline();
    longint earlier[COUNTERS];
    longint later[COUNTERS];
    longint attaches;
    longint backend_reads;
    longint reads;
    longint writes;
    longint unsigned line;
    longint unsigned page;
    int serial;
    int demands;
    realtime latency;
    string sequences[12];

    // BACK-TO-BACK REQUESTS ON ONE LINE
    // With prefetching off every outcome is fixed, so the counters are known exactly.
    sequences = '{"RR", "WR", "RW", "WW", "RWR", "RRWRR", "WRWR", "NR", "RNX", "XRR", "RRR", "WXRN"};
    csr_write(REG_CTRL, 32'h0);
    no_prefetch = 1'b1;
    mc_ready_pct = 50;
    read_counters(earlier);
    attaches = 0;
    backend_reads = 0;
    reads = count_reads;
    writes = count_writes;
    foreach (sequences[index])
      push_sequence(sequences[index], attaches, backend_reads);
    drain(5000.0);
    read_counters(later);
    expect_delta(earlier, later, C_DEMAND_READS, count_reads - reads, "back-to-back requests");
    expect_delta(earlier, later, C_WRITES, count_writes - writes, "back-to-back requests");
    expect_delta(earlier, later, C_DM_ATTACHES, attaches, "back-to-back requests");
    expect_delta(earlier, later, C_MC_READS, backend_reads, "back-to-back requests");
    expect_delta(earlier, later, C_BUFFER_HITS, 0, "back-to-back requests");
    expect_delta(earlier, later, C_PF_ATTACHES, 0, "back-to-back requests");

    // PREFETCH ENTRY STATES
    directed_prefetching();
    no_prefetch = 1'b0;
    mc_ready_pct = 70;

    // sent and taken: a read attaches, then the released line hits
    capture_prefetch(serial, line);
    if (serial >= 0) begin
      demands = backend_demands_of(line);
      read_counters(earlier);
      push_request(HOST_READ, line);
      #(80.0);
      read_counters(later);
      expect_delta(earlier, later, C_PF_ATTACHES, 1, "read of a sent prefetch");
      release_return(serial, core_cycle + 1);
      drain(3000.0);
      read_counters(earlier);
      timed_read(line, latency);
      $display("buffer hit answered %0.1f ns after lnk_req, limit %0.1f ns", latency, hit_limit());
      if (latency > hit_limit())
        fail($sformatf("buffer hit answered after %0.1f ns, limit %0.1f ns", latency, hit_limit()));
      read_counters(later);
      expect_delta(earlier, later, C_BUFFER_HITS, 1, "read of a released line");
      expect_delta(earlier, later, C_PF_USEFUL, 1, "first read of a released line");
      push_request(HOST_WRITE, line);
      push_request(HOST_READ, line);
      drain(3000.0);
      if (backend_demands_of(line) != demands + 1)
        fail("a read after a write to a buffered line did not go to the backend");
    end

    // sent and taken: a write voids the entry, the reads after it go to the backend
    capture_prefetch(serial, line);
    if (serial >= 0) begin
      demands = backend_demands_of(line);
      read_counters(earlier);
      push_request(HOST_WRITE, line);
      #(80.0);
      read_counters(later);
      expect_delta(earlier, later, C_PF_VOIDS, 1, "write to a sent prefetch");
      push_request(HOST_READ, line);
      #(80.0);
      release_return(serial, core_cycle + 1);
      drain(3000.0);
      push_request(HOST_READ, line);
      drain(3000.0);
      if (backend_demands_of(line) != demands + 2)
        fail("reads after a write to a sent prefetch did not both go to the backend");
    end

    // presented but not taken: a read attaches
    present_prefetch(line);
    demands = backend_demands_of(line);
    read_counters(earlier);
    push_request(HOST_READ, line);
    #(80.0);
    read_counters(later);
    expect_rise(earlier, later, C_PF_ATTACHES, "read of a prefetch waiting in mc_req");
    block_prefetch = 1'b0;
    drain(3000.0);
    if (backend_demands_of(line) != demands)
      fail("a read of a prefetch waiting in mc_req went to the backend");

    // presented but not taken: a write voids the entry
    present_prefetch(line);
    demands = backend_demands_of(line);
    read_counters(earlier);
    push_request(HOST_WRITE, line);
    #(80.0);
    read_counters(later);
    expect_rise(earlier, later, C_PF_VOIDS, "write to a prefetch waiting in mc_req");
    push_request(HOST_READ, line);
    #(40.0);
    block_prefetch = 1'b0;
    drain(3000.0);
    push_request(HOST_READ, line);
    drain(3000.0);
    if (backend_demands_of(line) != demands + 2)
      fail("reads after a write to a prefetch waiting in mc_req did not both go to the backend");

    // filling: a read meets the fill
    capture_prefetch(serial, line);
    if (serial >= 0) begin
      demands = backend_demands_of(line);
      release_return(serial, core_cycle + 1);
      wait_core(2);
      push_request(HOST_READ, line);
      push_request(HOST_READ, line);
      drain(3000.0);
      if (backend_demands_of(line) != demands)
        fail("a read of a filling line went to the backend");
    end

    // queued candidates: reads and writes ahead of a stream cancel them
    mc_block = 1'b1;
    do
      page = fresh_page();
    while (page_hash(page) == 4'hF);
    for (int offset = 0; offset < 6; offset++)
      push_request(HOST_READ, (page << 6) | longint'(offset));
    #(120.0);
    read_counters(earlier);
    for (int offset = 6; offset < 14; offset++)
      push_request((offset % 3 == 2) ? HOST_WRITE : HOST_READ, (page << 6) | longint'(offset));
    #(120.0);
    read_counters(later);
    expect_rise(earlier, later, C_CAND_CANCELS, "reads and writes ahead of a stream with mc_req blocked");
    mc_block = 1'b0;
    drain(5000.0);
    check_counters();
  endtask

  task automatic test_fill();
    longint earlier[COUNTERS];
    longint later[COUNTERS];
    longint unsigned line;
    longint unsigned pages[4];
    longint unsigned lines[4];
    int chosen[4];
    int serial;
    int demands;
    int offset;
    int common;
    int last;
    longint accepted;
    bit write;

    directed_prefetching();

    // A WRITE AND A READ IN EACH CYCLE OF A FILL
    // The return is released at a sweep of core cycles around the request, so that the request reaches TRK
    // before the return, during each fill step and after the commit.
    for (int trial = 0; trial < 36; trial++) begin
      offset = trial / 2 - 6;
      write = trial % 2;
      capture_prefetch(serial, line);
      if (serial < 0)
        return;
      demands = backend_demands_of(line);
      if (offset < 0) begin
        release_return(serial, core_cycle + 1);
        wait_core(-offset);
        push_request(write ? HOST_WRITE : HOST_READ, line);
      end else begin
        accepted = accept_count;
        push_request(write ? HOST_WRITE : HOST_READ, line);
        `BENCH_WAIT(accept_count > accepted, 500.0, "the request that meets a fill")
        release_return(serial, core_cycle + offset);
      end
      if (write)
        push_request(HOST_READ, line);
      #(150.0);
      push_request(HOST_READ, line);
      drain(3000.0);
      if (backend_demands_of(line) - demands != (write ? 2 : 0))
        fail($sformatf("%s at fill offset %0d: %0d backend reads of line %h, expected %0d",
                       write ? "write" : "read", offset, backend_demands_of(line) - demands, line, write ? 2 : 0));
    end

    // FILL BUFFER FULL
    // Prefetches of one set in three or four pages return back to back with reads attached. Fills of one set
    // run one at a time, so the two-line fill buffer overflows.
    common = -1;
    for (int attempt = 0; attempt < 3 && common < 0; attempt++) begin
      for (int index = 0; index < 4; index++) begin
        pages[index] = fresh_page();
        hold_page[pages[index]] = 1'b1;
      end
      held_serials.delete();
      last = 0;
      while (last < 16 && common < 0) begin
        for (int index = 0; index < 4; index++) begin
          push_request(HOST_READ, (pages[index] << 6) | longint'(last));
          wait_lnk(STREAM_GAP / 2);
        end
        last++;
        for (int candidate = last; candidate < 64; candidate++) begin
          int found;
          found = 0;
          for (int index = 0; index < 4; index++) begin
            foreach (held_serials[held]) begin
              if (backend[held_serials[held]].line == ((pages[index] << 6) | longint'(candidate))) begin
                found++;
                break;
              end
            end
          end
          if (found >= 3)
            common = candidate;
        end
      end
      #(60.0);
      for (int index = 0; index < 4; index++) begin
        hold_page.delete(pages[index]);
        lines[index] = (pages[index] << 6) | longint'(common);
        chosen[index] = -1;
      end
      foreach (held_serials[held]) begin
        bit keep;
        keep = 1'b0;
        for (int index = 0; index < 4; index++) begin
          if (common >= 0 && backend[held_serials[held]].line == lines[index] && chosen[index] < 0) begin
            chosen[index] = held_serials[held];
            keep = 1'b1;
          end
        end
        if (!keep)
          backend[held_serials[held]].held = 1'b0;
      end
      held_serials.delete();
      `BENCH_WAIT(host_reads.size() == 0, 3000.0, "the stream reads before the fill burst")
      `BENCH_WAIT(pending_returns.size() <= 4 && mc_req_valid !== 1'b1, 3000.0, "the other prefetches")
      wait_core(100);
    end
    if (common < 0) begin
      fail("no three streams put held prefetches into one set");
      return;
    end
    for (int index = 0; index < 4; index++) begin
      if (chosen[index] >= 0)
        push_request(HOST_READ, lines[index]);
    end
    #(80.0);
    read_counters(earlier);
    for (int index = 0; index < 4; index++) begin
      if (chosen[index] >= 0)
        release_return(chosen[index], core_cycle + 2);
    end
    drain(3000.0);
    read_counters(later);
    expect_rise(earlier, later, C_FILL_DROPS, "prefetch returns of one set back to back");
    for (int index = 0; index < 4; index++)
      push_request(HOST_READ, lines[index]);
    drain(3000.0);
    fill_all_ways();
    fill_under_set_stream();
    check_counters();
  endtask

  // A FILL AMID A STREAM OF ITS SET
  // Writes to other lines of the prefetched line's set arrive in every link cycle, so that in every core cycle
  // a request pops or a request of the set is in TAG or TRK. Only the guard that stops RD after seven cycles of
  // waiting lets the commit through. A read of the line in mid-stream, long after the return, must then hit
  // the buffer instead of attaching to a prefetch entry that is still filling.
  localparam int SET_STREAM_WRITES = 64;
  localparam int SET_STREAM_RETURN = 8;    // writes accepted before the return is released
  localparam int SET_STREAM_READ = 40;     // writes ahead of the read of the line

  task automatic fill_under_set_stream();
    longint earlier[COUNTERS];
    longint later[COUNTERS];
    longint unsigned line;
    longint start;
    int serial;
    int demands;

    capture_prefetch(serial, line);
    if (serial < 0)
      return;
    demands = backend_demands_of(line);
    read_counters(earlier);
    start = accept_count;
    for (int index = 0; index < SET_STREAM_WRITES; index++) begin
      if (index == SET_STREAM_READ)
        push_request(HOST_READ, line);
      push_request(HOST_WRITE, (fresh_page() << 6) | (line & 63));
    end
    `BENCH_WAIT(accept_count >= start + SET_STREAM_RETURN, 500.0, "the first writes of the set stream")
    release_return(serial, core_cycle + 1);
    `BENCH_WAIT(backend[serial].returned, 500.0, "the prefetch return amid the set stream")
    if (accept_count >= start + SET_STREAM_READ)
      fail("setup: the read of the prefetched line was accepted before its return");
    drain(3000.0);
    read_counters(later);
    expect_delta(earlier, later, C_WRITES, SET_STREAM_WRITES, "writes of the set stream");
    expect_delta(earlier, later, C_BUFFER_HITS, 1, "a read of a prefetched line amid a stream of its set");
    expect_delta(earlier, later, C_PF_ATTACHES, 0, "a read of a prefetched line amid a stream of its set");
    if (backend_demands_of(line) != demands)
      fail($sformatf("the prefetched line %h was read from the backend again", line));
  endtask

  // Streams up and down through ten whole pages prefetch into the same sets of each, so every way of every
  // set is filled and each fill past the fourth evicts exactly one line. With prefetching then off, a read of
  // every prefetched line misses only where a line was evicted, and a second read of each misses exactly
  // where the first did, with no first use of a prefetched line left to count. Writes to buffered lines in
  // any way and set must then be seen, both by a read right after and by one much later. The valid and used
  // bits are kept per set, so all sets are visited.
  task automatic fill_all_ways();
    longint earlier[COUNTERS];
    longint later[COUNTERS];
    longint unsigned pages[10];
    longint unsigned line;
    int filled[64];
    int demands[64];
    int missed;
    int kept;
    int judged;

    // The steps before leave old lines and invalid ways in some sets. Two invalid ways in one half of a set
    // take two fills first and turn the tree away from the old lines, so the fourth fill would evict the first.
    // A core reset empties the buffer, and the fills then take the ways in order.
    pulse_core_reset();
    wait_walk();

    read_counters(earlier);
    // SPP_SAMPLE 15 leaves out pages of hash 15, and BOP is off here, so such a page would get no prefetch.
    for (int page = 0; page < 10; page++) begin
      do
        pages[page] = fresh_page();
      while (page_hash(pages[page]) == 4'hF);
      for (int step = 0; step < 64; step++) begin
        push_request(HOST_READ, (pages[page] << 6) | longint'(page % 2 ? 63 - step : step));
        wait_lnk(8);
      end
    end
    drain(3000.0);
    csr_write(REG_CTRL, 32'h0);
    read_counters(later);
    if (later[C_FILL_DROPS] != earlier[C_FILL_DROPS]) begin
      fail("setup: fills were dropped while filling the ways of the buffer");
      return;
    end

    // READ EVERY PREFETCHED LINE TWICE
    for (int pass = 0; pass < 2; pass++) begin
      read_counters(earlier);
      for (int set = 0; set < 64; set++) begin
        filled[set] = 0;
        demands[set] = 0;
        foreach (pages[page]) begin
          line = (pages[page] << 6) | longint'(set);
          if (line_get(line).last_prefetch_return > 0.0) begin
            filled[set]++;
            demands[set] += backend_demands_of(line);
            push_request(HOST_READ, line);
          end
        end
      end
      drain(10000.0);
      read_counters(later);
      judged = 0;
      kept = 0;
      for (int set = 0; set < 64; set++) begin
        missed = -demands[set];
        foreach (pages[page]) begin
          line = (pages[page] << 6) | longint'(set);
          if (line_get(line).last_prefetch_return > 0.0)
            missed += backend_demands_of(line);
        end
        if (missed != (filled[set] > 4 ? filled[set] - 4 : 0))
          fail($sformatf("read %0d of set %0d with %0d prefetched lines: %0d missed, expected %0d", pass + 1, set,
                         filled[set], missed, filled[set] > 4 ? filled[set] - 4 : 0));
        judged += filled[set] >= 4;
        kept += filled[set] > 4 ? 4 : filled[set];
      end
      expect_delta(earlier, later, C_BUFFER_HITS, kept, "reads of every prefetched line");
      if (pass == 1)
        expect_delta(earlier, later, C_PF_USEFUL, 0, "second reads of every prefetched line");
    end
    if (judged < 60)
      fail($sformatf("setup: only %0d sets got four prefetched lines", judged));

    // WRITE EVERY LINE, THEN READ IT LATER AND AGAIN RIGHT AFTER ANOTHER WRITE
    for (int set = 0; set < 64; set++) begin
      foreach (pages[page]) begin
        line = (pages[page] << 6) | longint'(set);
        if (line_get(line).last_prefetch_return > 0.0)
          push_request(HOST_WRITE, line);
      end
    end
    for (int set = 0; set < 64; set++) begin
      foreach (pages[page]) begin
        line = (pages[page] << 6) | longint'(set);
        if (line_get(line).last_prefetch_return > 0.0) begin
          push_request(HOST_READ, line);
          push_request(HOST_WRITE, line);
          push_request(HOST_READ, line);
        end
      end
    end
    drain(10000.0);
    directed_prefetching();
  endtask

  // Fills both crossing FIFOs under mixed traffic, then lets responses drain for a while so that reads are
  // again on their way to the controller when the reset comes.
  task automatic fill_crossings();
    rsp_ready_pct = 0;
    #(500.0);
    if (lnk_rsp_valid !== 1'b1)
      fail("setup: the response FIFO is empty before the reset");
    if (!(lnk_req_valid && lnk_req_ready === 1'b0))
      fail("setup: the request FIFO is not full before the reset");
    rsp_ready_pct = 50;
    #(60.0);
    if (lnk_rsp_valid !== 1'b1 || pending_returns.size() == 0)
      fail("setup: the response FIFO is empty or no read is at the controller before the reset");
  endtask

  task automatic test_rst_core();
    longint unsigned lines[$];
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] reads_before;
    logic [31:0] value;
    longint injected;
    int stale[$];

    directed_prefetching();
    csr_write(REG_EXPLORE, 32'd5);
    traffic = TRAFFIC_MIXED;
    #(1000.0);
    csr_read(REG_COUNTERS + 12'(4 * C_RETURN_DROPS), drops_before);
    csr_read(REG_COUNTERS + 12'(4 * C_DEMAND_READS), reads_before);
    fill_crossings();
    buffered_lines(lines, $realtime - 100.0);
    if (lines.size() == 0)
      fail("setup: no prefetched line is in the buffer before the core reset");

    // CORE RESET
    keep_stale = 1'b1;
    stale_pool.delete();
    fork
      pulse_core_reset();
      begin
        @(posedge core_rst_n);
        @(negedge lnk_clk);
        if (!lnk_req_valid)
          fail("setup: no request is presented in the first link cycle after the core reset");
      end
    join
    keep_stale = 1'b0;

    // STALE RETURNS
    // Ids taken last after the reset are used, because a stale return must not meet a new read of its id.
    stale_pool.sort() with (-backend[item].id);
    for (int index = 0; index < stale_pool.size() && stale.size() < 3; index++)
      stale.push_back(stale_pool[index]);
    if (stale.size() == 0)
      fail("setup: no controller read was outstanding at the core reset");
    injected = count_injected;
    foreach (stale[index])
      inject_queue.push_back(stale[index]);
    inject_queue.push_back(-(27 + 1));

    // WALK, STATUS AND KEPT SETTINGS
    csr_read(REG_STATUS, value);
    if (!value[8])
      fail("STATUS does not show the clear walk right after a core reset");
    csr_expect(REG_WINDOWS, 32'd0, "windows after a core reset");
    csr_expect(REG_EXPLORE, 32'd5, "EXPLORE across a core reset");
    csr_read(REG_COUNTERS + 12'(4 * C_DEMAND_READS), value);
    if (value < reads_before)
      fail($sformatf("DEMAND_READS fell from %0d to %0d across a core reset", reads_before, value));

    // EMPTY BUFFER
    // Lines prefetched before the reset must now come from the controller, which the scoreboard checks.
    traffic = TRAFFIC_OFF;
    foreach (lines[index]) begin
      if (index < 12)
        push_request(HOST_READ, lines[index]);
    end
    traffic = TRAFFIC_MIXED;
    #(1000.0);
    traffic = TRAFFIC_OFF;
    rsp_ready_pct = 100;
    drain(5000.0);
    csr_read(REG_COUNTERS + 12'(4 * C_RETURN_DROPS), drops_after);
    if (count_injected - injected != stale.size() + 1)
      fail($sformatf("only %0d of %0d stale returns were taken", count_injected - injected, stale.size() + 1));
    if (drops_after - drops_before != count_injected - injected)
      fail($sformatf("RETURN_DROPS rose by %0d for %0d stale and unknown returns", drops_after - drops_before,
                     count_injected - injected));
  endtask

  task automatic test_rst_lnk();
    longint unsigned page;
    longint unsigned line;
    longint unsigned orphan_lines[2];
    int serials[2];
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    int demands;
    int kept;
    bit crowded;

    // LINES TO KEEP
    // A stream prefetches into the upper sets of a page, which the mixed traffic below leaves alone, so those
    // lines must still hit after the reset.
    directed_prefetching();
    do
      page = fresh_page();
    while (page_hash(page) == 4'hF);
    for (int offset = 44; offset < 56; offset++) begin
      push_request(HOST_READ, (page << 6) | longint'(offset));
      wait_lnk(STREAM_GAP);
    end
    drain(3000.0);
    offset_limit = 40;
    traffic = TRAFFIC_MIXED;
    #(1000.0);
    csr_read(REG_COUNTERS + 12'(4 * C_RETURN_DROPS), drops_before);
    fill_crossings();

    // LINK RESET
    fork
      pulse_lnk_reset();
      begin
        @(posedge lnk_rst_n);
        @(negedge lnk_clk);
        #(0.1);
        if (!lnk_req_valid)
          fail("setup: no request is presented in the first link cycle after the link reset");
      end
    join
    #(600.0);
    traffic = TRAFFIC_OFF;
    rsp_ready_pct = 100;
    drain(5000.0);

    // BUFFER KEPT
    kept = 0;
    for (int offset = 56; offset < 64; offset++) begin
      line = (page << 6) | longint'(offset);
      if (line_get(line).last_prefetch_return <= 0.0)
        continue;
      crowded = 1'b0;
      foreach (line_state[other]) begin
        if (other != line && (other & 63) == offset
            && line_state[other].last_prefetch_return > line_state[line].last_prefetch_return)
          crowded = 1'b1;
      end
      if (crowded)
        continue;
      demands = backend_demands_of(line);
      push_request(HOST_READ, line);
      drain(3000.0);
      if (backend_demands_of(line) != demands)
        fail($sformatf("line %h, prefetched before the link reset, was read from the backend again", line));
      kept++;
    end
    if (kept == 0)
      fail("setup: no prefetched line was left alone in its set across the link reset");

    // ORPHANED READS ON FILLING PREFETCHES
    // Two prefetches are held with a read attached to each. Their returns come back to back after a link
    // reset, so that both fill-buffer lines answer reads of the old epoch, which must be dropped.
    for (int index = 0; index < 2; index++) begin
      capture_prefetch(serials[index], orphan_lines[index]);
      if (serials[index] < 0)
        return;
    end
    for (int index = 0; index < 2; index++)
      push_request(HOST_READ, orphan_lines[index]);
    #(80.0);
    pulse_lnk_reset();
    #(40.0);
    for (int index = 0; index < 2; index++)
      release_return(serials[index], core_cycle + 2);
    drain(3000.0);
    for (int index = 0; index < 2; index++)
      push_request(HOST_READ, orphan_lines[index]);
    drain(3000.0);

    // FULL DEPTH
    // Orphaned demand entries must all have been released.
    offset_limit = 64;
    csr_write(REG_CTRL, 32'h0);
    traffic = TRAFFIC_MISS;
    #(400.0);
    measure_rate(400, "");
    traffic = TRAFFIC_OFF;
    rsp_ready_pct = 100;
    drain(5000.0);
    csr_read(REG_COUNTERS + 12'(4 * C_RETURN_DROPS), drops_after);
    if (drops_after != drops_before)
      fail($sformatf("RETURN_DROPS rose by %0d across a link reset", drops_after - drops_before));
    check_counters();
  endtask

  task automatic test_rst_ctl();
    logic [31:0] value;
    logic [1:0] response;
    longint values[COUNTERS];
    realtime released;

    // SETTINGS OFF DEFAULT
    csr_write(REG_CTRL, 32'h5);
    csr_write(REG_DEGREE, 32'd20);
    csr_write(REG_WINDOW, 32'd100);
    csr_write(REG_EXPLORE, 32'd3);
    csr_write(REG_SPP_SAMPLE, 32'd12);
    csr_write(REG_SEED, 32'h1234);
    traffic = TRAFFIC_MIXED;
    #(600.0);

    // Traffic stops once both FIFOs are full, so that the counters can be judged right after the reset.
    rsp_ready_pct = 0;
    #(400.0);
    traffic = TRAFFIC_OFF;
    if (lnk_rsp_valid !== 1'b1 || !(lnk_req_valid && lnk_req_ready === 1'b0))
      fail("setup: the crossing FIFOs are not both full before the ctl reset");
    #(200.0);

    // CTL RESET WITH A WRITE IN PROGRESS
    ctl_step();
    axi_awaddr = REG_DEGREE;
    axi_wdata = 32'd30;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    ctl_step();
    ctl_step();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    ctl_rst_n = 1'b0;
    #(RESET_WIDTH * 2.0);
    ctl_rst_n = 1'b1;
    restart_counts();
    released = $realtime;

    // FIRST CTL CYCLE
    csr_access_read(REG_CTRL, value, response);
    if (value !== 32'hF || response !== RESP_OKAY)
      fail($sformatf("first read after the ctl reset gave %h with response %b", value, response));
    if ($realtime - released > 10.0 * 2.0 * core_period)
      fail($sformatf("first AXI read after the ctl reset took %0.1f ns", $realtime - released));
    csr_expect(REG_DEGREE, 32'd16, "DEGREE after a ctl reset");
    csr_expect(REG_WINDOW, 32'd512, "WINDOW after a ctl reset");
    csr_expect(REG_EXPLORE, 32'd8, "EXPLORE after a ctl reset");
    csr_expect(REG_SPP_SAMPLE, 32'd8, "SPP_SAMPLE after a ctl reset");
    csr_expect(REG_SEED, 32'hACE1, "SEED after a ctl reset");
    read_counters(values);
    for (int index = 0; index < COUNTERS; index++) begin
      if (values[index] != 0)
        fail($sformatf("counter %s is %0d after a ctl reset on a stalled slice", counter_name(index),
                       values[index]));
    end

    // TRAFFIC RUNS ON
    rsp_ready_pct = 60;
    traffic = TRAFFIC_MIXED;
    #(800.0);
    traffic = TRAFFIC_OFF;
    rsp_ready_pct = 100;
    drain(5000.0);
    check_counters_after_ctl_reset();

    // RESET EDGES AGAINST THE CTL PHASE
    for (int delay = 0; delay < 2; delay++) begin
      ctl_reset_edge(1'b0, delay);
      wait_core(24);
      ctl_reset_edge(1'b1, delay);
      wait_core(24);
    end
  endtask

  // The port is synchronized on core_ck in two edges, and ctl_reset follows at the first core edge after
  // them that carries no ctl edge. The AXI readies then change at the next ctl edge. The port changes a
  // quarter core cycle after a core edge, and moving it by one core cycle moves the readies by a whole ctl
  // cycle.
  task automatic ctl_reset_edge(input bit level, input int delay);
    logic [2:0] old_level;
    logic [2:0] new_level;
    logic [2:0] readies;
    int edges;
    bit reset_moved;
    bit readies_due;
    old_level = level ? 3'b000 : 3'b111;
    new_level = level ? 3'b111 : 3'b000;
    @(posedge ctl_clk_o);
    #(core_period * (0.25 + real'(delay)));
    ctl_rst_n = level;
    edges = 0;
    reset_moved = 1'b0;
    readies_due = 1'b0;
    for (int cycle = 0; cycle < 10; cycle++) begin
      @(posedge core_clk);
      #(core_period / 4.0);
      edges++;
      if (reset_moved && ctl_clk_o === 1'b1)
        readies_due = 1'b1;
      if (!reset_moved && edges >= 3 && ctl_clk_o === 1'b0)
        reset_moved = 1'b1;
      readies = {axi_awready, axi_wready, axi_arready};
      if (readies !== (readies_due ? new_level : old_level))
        fail($sformatf("ctl_rst_n %s %0d core cycles after a ctl edge: AXI readies %b at core edge %0d after it, expected %b",
                       level ? "rose" : "fell", delay, readies, edges, readies_due ? new_level : old_level));
    end
  endtask

  // Reads that were in the request FIFO at the ctl reset pass TRK after it, so only relations are exact.
  task automatic check_counters_after_ctl_reset();
    longint values[COUNTERS];
    wait_core(40);
    read_counters(values);
    expect_counter(values, C_MC_STALLS, count_stalls - base_stalls);
    expect_counter(values, C_MC_READS, count_mc_demands + count_mc_prefetches - base_mc_demands - base_mc_prefetches);
    expect_counter(values, C_PF_SENT, count_mc_prefetches - base_mc_prefetches);
    expect_counter(values, C_WRITES, count_mc_writes - base_mc_writes);
    expect_counter(values, C_RESPONSES, values[C_DEMAND_READS]);
    if (values[C_DEMAND_READS] < count_reads - base_reads)
      fail("DEMAND_READS is below the reads accepted after the ctl reset");
    if (values[C_BUFFER_HITS] + values[C_PF_ATTACHES] + values[C_DM_ATTACHES] + count_mc_demands - base_mc_demands
        != values[C_DEMAND_READS])
      fail("hits, attaches and backend demand reads do not add up to DEMAND_READS after the ctl reset");
  endtask

  // PREFETCH CAP TESTS
  // Both prefetchers run at a fixed degree of eight lines with the tuner off, so that under the mixed traffic
  // the candidate queue stays full and the cap decides the loads.
  task automatic aggressive_prefetching();
    csr_write(REG_CTRL, 32'h7);
    csr_write(REG_DEGREE, 32'd32);
  endtask

  // One cap under the workload's traffic and response back pressure, then drained
  task automatic limit_phase(input int limit, output int peak, output longint loads);
    longint earlier[COUNTERS];
    longint later[COUNTERS];
    longint first_load;
    real rate;
    read_counters(earlier);
    prefetch_peak = prefetch_count;
    first_load = prefetch_loads;
    csr_write(REG_PF_LIMIT, 32'(limit));
    rsp_ready_pct = 82;
    traffic = TRAFFIC_MIXED;
    #(1500.0);
    window_rate(1000, rate);
    traffic = TRAFFIC_OFF;
    rsp_ready_pct = 100;
    drain(5000.0);
    read_counters(later);
    peak = prefetch_peak;
    loads = prefetch_loads - first_load;
    $display("limit %0d: %0.2f GB/s, %0d prefetches loaded, at most %0d outstanding, PF_SENT %0d, useful %0d, late %0d",
             limit, rate, loads, peak, later[C_PF_SENT] - earlier[C_PF_SENT],
             later[C_PF_USEFUL] - earlier[C_PF_USEFUL], later[C_PF_ATTACHES] - earlier[C_PF_ATTACHES]);
    if (peak > limit)
      fail($sformatf("%0d prefetch ids outstanding with PF_LIMIT %0d", peak, limit));
  endtask

  task automatic test_limit();
    int peak;
    int free_peak;
    longint loads;
    longint held_loads;
    longint first_load;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    bit lowered_open[64];
    int lowered_returns[64];

    wait_walk();
    csr_expect(REG_PF_LIMIT, 32'd24, "PF_LIMIT after reset");
    aggressive_prefetching();

    // CAPS UNDER THE WORKLOAD
    limit_phase(24, free_peak, loads);
    limit_phase(4, peak, loads);
    if (loads == 0 || peak != 4)
      fail($sformatf("PF_LIMIT 4: %0d prefetches loaded, at most %0d outstanding, expected up to 4", loads, peak));
    limit_phase(1, peak, loads);
    if (loads == 0 || peak != 1)
      fail($sformatf("PF_LIMIT 1: %0d prefetches loaded, at most %0d outstanding, expected 1", loads, peak));
    limit_phase(0, peak, loads);
    if (loads != 0)
      fail($sformatf("PF_LIMIT 0: %0d prefetches loaded", loads));
    limit_phase(24, peak, loads);
    if (loads == 0)
      fail("no prefetch was loaded after PF_LIMIT went from 0 back to 24");
    if (peak <= 4 && free_peak <= 4)
      fail($sformatf("setup: at most %0d prefetch ids outstanding with PF_LIMIT 24, so the caps never bound",
                     peak > free_peak ? peak : free_peak));

    // CAP LOWERED BELOW THE COUNT IN FLIGHT
    // Returns take four round trips, so that prefetches pile up before the cap falls from 24 to 2.
    csr_read(REG_COUNTERS + 12'(4 * C_RETURN_DROPS), drops_before);
    latency_min = 4 * return_latency;
    latency_max = 4 * return_latency;
    rsp_ready_pct = 82;
    traffic = TRAFFIC_MIXED;
    `BENCH_WAIT(prefetch_count >= 12, 5000.0, "12 prefetch ids outstanding")
    csr_write(REG_PF_LIMIT, 32'd2);
    $display("limit: PF_LIMIT lowered to 2 with %0d prefetch ids outstanding", cap_count_at_write);
    if (cap_count_at_write <= 2)
      fail($sformatf("setup: %0d prefetch ids outstanding when PF_LIMIT fell to 2", cap_count_at_write));
    held_loads = prefetch_loads;
    lowered_open = prefetch_open;
    lowered_returns = prefetch_id_returns;
    `BENCH_WAIT(prefetch_count < 2, 5000.0, "the prefetch ids outstanding to fall below 2")
    if (prefetch_loads != held_loads)
      fail($sformatf("%0d prefetch ids appeared before the count outstanding fell below PF_LIMIT 2",
                     prefetch_loads - held_loads));
    first_load = prefetch_loads;
    prefetch_peak = prefetch_count;
    #(1500.0);
    $display("limit: %0d prefetches loaded once the count fell below 2, at most %0d outstanding",
             prefetch_loads - first_load, prefetch_peak);
    if (prefetch_loads == first_load)
      fail("no prefetch was loaded after the count outstanding fell below the lowered PF_LIMIT");
    traffic = TRAFFIC_OFF;
    rsp_ready_pct = 100;
    latency_min = return_latency;
    latency_max = return_latency;
    drain(8000.0);
    foreach (lowered_open[id]) begin
      if (lowered_open[id] && prefetch_id_returns[id] == lowered_returns[id])
        fail($sformatf("prefetch id %0d, outstanding when PF_LIMIT fell to 2, was never returned", id));
    end
    csr_read(REG_COUNTERS + 12'(4 * C_RETURN_DROPS), drops_after);
    if (drops_after != drops_before)
      fail($sformatf("RETURN_DROPS rose by %0d after PF_LIMIT fell below the count in flight",
                     drops_after - drops_before));
    csr_write(REG_PF_LIMIT, 32'd24);
    check_counters();
    limit_ctl_reset();
  endtask

  // CTL RESET ALONE WITH THE CAP LOW
  // The core runs on through two ctl resets. An access to PF_LIMIT is presented in the first ctl cycle after
  // each, a read after the first and a write after the second, and is held until the AXI port takes it.
  task automatic limit_ctl_reset();
    logic [31:0] value;
    logic [1:0] response;
    logic [31:0] drops;
    realtime released;

    csr_write(REG_PF_LIMIT, 32'd2);
    aggressive_prefetching();
    rsp_ready_pct = 82;
    traffic = TRAFFIC_MIXED;
    prefetch_peak = prefetch_count;
    #(1000.0);
    if (prefetch_peak != 2)
      fail($sformatf("setup: at most %0d prefetch ids outstanding with PF_LIMIT 2 before the ctl reset",
                     prefetch_peak));

    // READ IN THE FIRST CTL CYCLE
    ctl_rst_n = 1'b0;
    #(RESET_WIDTH * 2.0);
    ctl_rst_n = 1'b1;
    released = $realtime;
    csr_access_read(REG_PF_LIMIT, value, response);
    if (value !== 32'd24 || response !== RESP_OKAY)
      fail($sformatf("first read of PF_LIMIT after a ctl reset gave %h with response %b", value, response));
    if ($realtime - released > 10.0 * 2.0 * core_period)
      fail($sformatf("first read of PF_LIMIT after the ctl reset took %0.1f ns", $realtime - released));
    csr_expect(REG_CTRL, 32'hF, "CTRL after a ctl reset in mid-traffic");
    aggressive_prefetching();
    prefetch_peak = prefetch_count;
    #(1000.0);
    $display("limit: at most %0d prefetch ids outstanding after the ctl reset", prefetch_peak);
    if (prefetch_peak <= 2)
      fail($sformatf("at most %0d prefetch ids outstanding after a ctl reset, PF_LIMIT 2 still binds",
                     prefetch_peak));

    // Counters restart at the next ctl reset, so returns dropped since this one are judged here.
    csr_read(REG_COUNTERS + 12'(4 * C_RETURN_DROPS), drops);
    if (drops != 0)
      fail($sformatf("RETURN_DROPS is %0d after a ctl reset in mid-traffic", drops));

    // WRITE IN THE FIRST CTL CYCLE
    ctl_rst_n = 1'b0;
    #(RESET_WIDTH * 2.0);
    ctl_rst_n = 1'b1;
    released = $realtime;
    csr_access_write(REG_PF_LIMIT, 32'd3, 4'hF, 0, response);
    if (response !== RESP_OKAY)
      fail($sformatf("first write of PF_LIMIT after a ctl reset answered %b", response));
    if ($realtime - released > 12.0 * 2.0 * core_period)
      fail($sformatf("first write of PF_LIMIT after the ctl reset took %0.1f ns", $realtime - released));
    csr_expect(REG_PF_LIMIT, 32'd3, "PF_LIMIT written in the first ctl cycle after a ctl reset");
    aggressive_prefetching();
    prefetch_peak = prefetch_count;
    #(1000.0);
    $display("limit: at most %0d prefetch ids outstanding with PF_LIMIT 3 written after the ctl reset",
             prefetch_peak);
    if (prefetch_peak != 3)
      fail($sformatf("at most %0d prefetch ids outstanding with PF_LIMIT 3 written after a ctl reset", prefetch_peak));
    traffic = TRAFFIC_OFF;
    rsp_ready_pct = 100;
    drain(5000.0);
    csr_read(REG_COUNTERS + 12'(4 * C_RETURN_DROPS), drops);
    if (drops != 0)
      fail($sformatf("RETURN_DROPS is %0d after ctl resets in mid-traffic", drops));
  endtask

  task automatic test_csr();
    logic [31:0] value;
    logic [1:0] response;
    longint values[COUNTERS];
    logic [11:0] read_only[$];
    logic [11:0] unmapped[$];
    logic [11:0] settings[7];
    logic [31:0] masks[7];
    logic [31:0] defaults[7];
    longint unsigned line;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    longint injected;
    int stale[$];

    axi_wait_pct = 50;
    settings = '{REG_CTRL, REG_DEGREE, REG_WINDOW, REG_EXPLORE, REG_SPP_SAMPLE, REG_SEED, REG_PF_LIMIT};
    masks = '{32'hF, 32'h3F, 32'h1FFF, 32'h3F, 32'hF, 32'hFFFF, 32'h1F};
    defaults = '{32'hF, 32'd16, 32'd512, 32'd8, 32'd8, 32'hACE1, 32'd24};

    // RESET VALUES
    csr_expect(REG_ID, ID_VALUE, "ID");
    foreach (settings[index])
      csr_expect(settings[index], defaults[index], "reset value");
    wait_walk();
    csr_expect(REG_STATUS, 32'd0, "STATUS after reset");
    csr_expect(REG_BASELINE, 32'd0, "BASELINE after reset");
    csr_expect(REG_WINDOWS, 32'd0, "WINDOWS after reset");
    read_counters(values);
    for (int index = 0; index < COUNTERS; index++) begin
      if (values[index] != 0)
        fail($sformatf("counter %s is %0d after reset", counter_name(index), values[index]));
    end

    // READ AND WRITE
    foreach (settings[index]) begin
      csr_write(settings[index], 32'hFFFF_FFFF);
      csr_expect(settings[index], masks[index], "all ones written");
      csr_write(settings[index], 32'h0);
      csr_expect(settings[index], 32'h0, "zero written");
      csr_access_write(settings[index], 32'hA5A5_5A5A, 4'hF, 1 + index % 2, response);
      if (response !== RESP_OKAY)
        fail($sformatf("write to %h with the address and data apart answered %b", settings[index], response));
      csr_expect(settings[index], 32'hA5A5_5A5A & masks[index], "pattern written");
    end

    // BYTE STROBES
    csr_write(REG_SEED, 32'h0);
    csr_access_write(REG_SEED, 32'h1234_5678, 4'b0001, 0, response);
    csr_expect(REG_SEED, 32'h0000_0078, "SEED after a write of byte 0");
    csr_access_write(REG_SEED, 32'h1234_5678, 4'b0010, 0, response);
    csr_expect(REG_SEED, 32'h0000_5678, "SEED after a write of byte 1");
    csr_access_write(REG_SEED, 32'hFFFF_FFFF, 4'b0000, 0, response);
    csr_expect(REG_SEED, 32'h0000_5678, "SEED after a write with no strobe");
    csr_write(REG_WINDOW, 32'h0000_0040);
    csr_access_write(REG_WINDOW, 32'h0000_1F00, 4'b0010, 0, response);
    csr_expect(REG_WINDOW, 32'h0000_1F40, "WINDOW after a write of byte 1");
    csr_access_write(REG_WINDOW, 32'hFFFF_FFFF, 4'b1100, 0, response);
    csr_expect(REG_WINDOW, 32'h0000_1F40, "WINDOW after a write of its reserved bytes");
    csr_write(REG_PF_LIMIT, 32'd9);
    csr_access_write(REG_PF_LIMIT, 32'hFFFF_FF03, 4'b1110, 0, response);
    if (response !== RESP_OKAY)
      fail($sformatf("write of PF_LIMIT without byte 0 answered %b", response));
    csr_expect(REG_PF_LIMIT, 32'd9, "PF_LIMIT after a write without byte 0");
    csr_access_write(REG_PF_LIMIT, 32'hFFFF_FFE3, 4'b0001, 0, response);
    csr_expect(REG_PF_LIMIT, 32'd3, "PF_LIMIT after a write of byte 0");

    // OVERLAPPED WRITES
    csr_write_overlapped(REG_EXPLORE, 32'd3, REG_SPP_SAMPLE, 32'd5);
    csr_expect(REG_EXPLORE, 32'd3, "EXPLORE after overlapped writes");
    csr_expect(REG_SPP_SAMPLE, 32'd5, "SPP_SAMPLE after overlapped writes");

    // LOW ADDRESS BITS
    csr_write(REG_DEGREE | 12'h3, 32'd21);
    csr_expect(REG_DEGREE | 12'h2, 32'd21, "DEGREE through an unaligned address");

    // DEGREE ABOVE THE MAXIMUM
    csr_write(REG_CTRL, 32'h7);
    csr_write(REG_DEGREE, 32'd40);
    csr_expect(REG_DEGREE, 32'd40, "DEGREE above 32");
    csr_read(REG_STATUS, value);
    if (value[5:0] !== 6'd32)
      fail($sformatf("STATUS degree is %0d with DEGREE 40 and the tuner off, expected 32", value[5:0]));
    csr_write(REG_CTRL, 32'h6);
    csr_read(REG_STATUS, value);
    if (value[5:0] !== 6'd0)
      fail($sformatf("STATUS degree is %0d with prefetching off", value[5:0]));
    foreach (settings[index])
      csr_write(settings[index], defaults[index]);

    // ERRORS
    read_only = '{REG_ID, REG_STATUS, REG_BASELINE, REG_WINDOWS, REG_COUNTERS, REG_COUNTERS + 12'h34};
    unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h078, 12'h100, 12'h800, 12'hFFC};
    foreach (read_only[index]) begin
      csr_access_read(read_only[index], value, response);
      csr_access_write(read_only[index], 32'hFFFF_FFFF, 4'hF, 0, response);
      if (response !== RESP_SLVERR)
        fail($sformatf("write to read-only register %h answered %b", read_only[index], response));
    end
    csr_expect(REG_ID, ID_VALUE, "ID after a write");
    csr_access_read(REG_PF_LIMIT, value, response);
    if (response !== RESP_OKAY || value !== 32'd24)
      fail($sformatf("read of 0x01C (PF_LIMIT) gave %h with response %b", value, response));
    csr_expect(REG_WINDOWS, 32'd0, "WINDOWS after a write");
    csr_expect(REG_COUNTERS, 32'd0, "DEMAND_READS after a write");
    foreach (unmapped[index]) begin
      csr_access_read(unmapped[index], value, response);
      if (response !== RESP_SLVERR || value !== 32'd0)
        fail($sformatf("read of unmapped %h gave %h with response %b", unmapped[index], value, response));
      csr_access_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, index % 3, response);
      if (response !== RESP_SLVERR)
        fail($sformatf("write to unmapped %h answered %b", unmapped[index], response));
    end
    foreach (settings[index])
      csr_expect(settings[index], defaults[index], "setting after writes to other addresses");

    // COUNTERS AGAINST A BACK-TO-BACK DRAIN
    // The demand table is filled with mc_req held off, so the request FIFO fills behind it. Once mc_req
    // opens, the FIFO drains at one request per core cycle.
    csr_write(REG_CTRL, 32'h0);
    no_prefetch = 1'b1;
    mc_block = 1'b1;
    for (int index = 0; index < 40; index++)
      push_request(index % 2 ? HOST_WRITE : HOST_WRITE_NT, fresh_line());
    `BENCH_WAIT(lnk_req_valid && lnk_req_ready === 1'b0, 2000.0, "the request FIFO to fill with writes")
    #(40.0);
    mc_block = 1'b0;
    drain(3000.0);
    mc_block = 1'b1;
    line = fresh_line();
    for (int index = 0; index < 40; index++)
      push_request(index % 2 ? HOST_READ_NT : HOST_READ, index % 2 ? line : fresh_line());
    `BENCH_WAIT(lnk_req_valid && lnk_req_ready === 1'b0, 2000.0, "the request FIFO to fill with reads")
    #(40.0);
    mc_block = 1'b0;
    drain(3000.0);
    mc_ready_pct = 30;
    for (int index = 0; index < 60; index++)
      push_request(index % 3 ? HOST_READ : HOST_WRITE, fresh_line());
    drain(5000.0);
    mc_ready_pct = 100;
    check_counters();

    // RETURNS THAT ARE NOT OUTSTANDING
    csr_read(REG_COUNTERS + 12'(4 * C_RETURN_DROPS), drops_before);
    injected = count_injected;
    push_request(HOST_WRITE, fresh_line());
    drain(2000.0);
    inject_queue.push_back(-(TRACK_DEPTH + 1));
    inject_queue.push_back(-(31 + 1));
    inject_queue.push_back(-(PREFETCH_IDS + TRACK_DEPTH + 1));
    inject_queue.push_back(-(63 + 1));
    inject_queue.push_back(-(PREFETCH_IDS + 1));
    inject_queue.push_back(-(last_write_id + 1));
    drain(2000.0);

    // Reads are held at the controller across a core reset and returned after it.
    latency_min = 400;
    latency_max = 400;
    for (int index = 0; index < 6; index++)
      push_request(HOST_READ, fresh_line());
    #(100.0);
    keep_stale = 1'b1;
    stale_pool.delete();
    pulse_core_reset();
    keep_stale = 1'b0;
    latency_min = return_latency;
    latency_max = return_latency;
    stale_pool.sort() with (-backend[item].id);
    for (int index = 0; index < stale_pool.size() && stale.size() < 3; index++)
      stale.push_back(stale_pool[index]);
    if (stale.size() == 0)
      fail("setup: no read was outstanding at the controller at the core reset");
    foreach (stale[index])
      inject_queue.push_back(stale[index]);
    `BENCH_WAIT(inject_queue.size() == 0 && !presenting, 1000.0, "the stale returns to be taken")
    for (int index = 0; index < 30; index++)
      push_request(HOST_READ, fresh_line());
    drain(3000.0);
    csr_read(REG_COUNTERS + 12'(4 * C_RETURN_DROPS), drops_after);
    if (count_injected - injected != 6 + stale.size())
      fail($sformatf("only %0d of %0d returns without a read were taken", count_injected - injected, 6 + stale.size()));
    if (drops_after - drops_before != count_injected - injected)
      fail($sformatf("RETURN_DROPS rose by %0d for %0d returns without a read", drops_after - drops_before,
                     count_injected - injected));
    shift_mode_clocks();
  endtask

  // In shift mode every tree takes tst_clk, which stays low here, so ctl_clk_o must stay low and the link
  // domain must hold its state while core_clk and lnk_clk run and the link reset is asserted. The other ports
  // are not judged from here on.
  task automatic shift_mode_clocks();
    logic held_ready;
    armed = 1'b0;
    wait_core(20);
    test_mode = 1'b1;
    scan_en = 1'b1;
    wait_core(4);
    held_ready = lnk_req_ready;
    lnk_rst_n = 1'b0;
    for (int cycle = 0; cycle < 24; cycle++) begin
      @(negedge core_clk);
      if (ctl_clk_o !== 1'b0)
        fail("ctl_clk_o toggles in shift mode with tst_clk low");
      if (lnk_req_ready !== held_ready)
        fail("lnk_req_ready changed in shift mode with tst_clk low");
    end
    lnk_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
  endtask

  // TEST MODE
  // With test_mode high all three trees run on tst_clk, so the slice is one synchronous design at the shift
  // period. Every ready and valid at the ports is a flop, so each may change only at a rising edge of tst_clk.
  bit edge_watch = 1'b0;

  always @(lnk_req_ready, lnk_rsp_valid, mc_req_valid, mc_rsp_ready, axi_awready, axi_wready, axi_arready,
           axi_bvalid, axi_rvalid) begin
    if (edge_watch && $realtime - tst_rise > 0.001)
      fail($sformatf("a ready or valid changed %0.3f ns after the last rising edge of tst_clk",
                     $realtime - tst_rise));
  end

  task automatic tst_wait(input int cycles);
    repeat (cycles) @(negedge tst_clk);
  endtask

  // Waits at falling edges of tst_clk until the condition holds there.
  `define TST_WAIT(condition, cycles, what) \
    begin \
      int waited; \
      waited = 0; \
      while (!(condition) && waited < (cycles)) begin \
        @(negedge tst_clk); \
        waited++; \
      end \
      if (!(condition)) fail($sformatf("test mode: no %s within %0d cycles of tst_clk", what, cycles)); \
    end

  task automatic test_testmode();
    longint unsigned line;
    logic [5:0] id;
    logic [511:0] data;

    // RESETS ON TST_CLK
    // The models of host and controller stop, and the test drives the ports at falling edges of tst_clk.
    armed = 1'b0;
    hands_off = 1'b1;
    lnk_req_valid = 1'b0;
    lnk_rsp_ready = 1'b0;
    mc_req_ready = 1'b0;
    mc_rsp_valid = 1'b0;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    lnk_rst_n = 1'b0;
    wait_core(4);
    test_mode = 1'b1;
    tst_running = 1'b1;
    tst_wait(20);
    core_rst_n = 1'b1;
    lnk_rst_n = 1'b1;
    tst_wait(4);
    ctl_rst_n = 1'b1;
    tst_wait(8);
    edge_watch = 1'b1;
    for (int cycle = 0; cycle < 4; cycle++) begin
      #(TST_PERIOD / 4.0);
      if (ctl_clk_o !== tst_clk)
        fail("ctl_clk_o does not follow tst_clk in test mode");
      #(TST_PERIOD / 4.0);
    end
    `TST_WAIT(lnk_req_ready === 1'b1 && axi_arready === 1'b1, 20, "lnk_req_ready and axi_arready after the resets")

    // REGISTERS ON THE CTL TREE
    csr_expect(REG_ID, ID_VALUE, "ID in test mode");
    csr_write(REG_CTRL, 32'h0);
    csr_write(REG_DEGREE, 32'd5);
    csr_expect(REG_DEGREE, 32'd5, "DEGREE written in test mode");

    // ONE READ THROUGH THE SLICE
    line = fresh_line();
    @(negedge tst_clk);
    lnk_req_valid = 1'b1;
    lnk_req_op = HOST_READ;
    lnk_req_addr = line[45:0];
    lnk_req_tag = 16'h7E57;
    `TST_WAIT(lnk_req_ready === 1'b1, 10, "lnk_req_ready for the read")
    @(negedge tst_clk);
    lnk_req_valid = 1'b0;
    `TST_WAIT(mc_req_valid === 1'b1, 40, "mc_req_valid for the read")
    if (mc_req_op !== MC_DEMAND || mc_req_addr !== line[45:0] || mc_req_id >= TRACK_DEPTH)
      fail($sformatf("test mode: mc_req op %b, line %h, id %0d for a read of line %h", mc_req_op, mc_req_addr,
                     mc_req_id, line));
    id = mc_req_id;
    mc_req_ready = 1'b1;
    @(negedge tst_clk);
    mc_req_ready = 1'b0;
    data = line_data(line, 0, 1);
    mc_rsp_id = id;
    mc_rsp_data = data;
    mc_rsp_valid = 1'b1;
    `TST_WAIT(mc_rsp_ready === 1'b1, 10, "mc_rsp_ready for the return")
    @(negedge tst_clk);
    mc_rsp_valid = 1'b0;
    lnk_rsp_ready = 1'b1;
    `TST_WAIT(lnk_rsp_valid === 1'b1, 40, "response")
    if (lnk_rsp_tag !== 16'h7E57 || lnk_rsp_data !== data)
      fail($sformatf("test mode: response with tag %h and %s data", lnk_rsp_tag,
                     lnk_rsp_data === data ? "the right" : "wrong"));
    @(negedge tst_clk);
    lnk_rsp_ready = 1'b0;
    tst_wait(8);
    if (mc_req_valid !== 1'b0 || lnk_rsp_valid !== 1'b0)
      fail("test mode: mc_req_valid or lnk_rsp_valid is high after the only read was answered");
    edge_watch = 1'b0;
  endtask

  // TUNER
  // The expected values follow the window-end rules of the tuner reference model. Exploration is made
  // repeatable by choosing SEED from the model's LFSR.
  function automatic int unsigned lfsr_draw(input int unsigned state);
    for (int step = 0; step < 16; step++)
      state = (state >> 1) | (((state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1) << 15);
    return state & 32'hFFFF;
  endfunction

  // Q-learning reference for policy windows whose state differs only in the degree band and the back-pressure
  // bit and whose reward is -1440, with EXPLORE at 2 and no exploration. Gives the greedy action and the degree
  // after each window.
  localparam int LEARNING_WINDOWS = 16;
  localparam int STALLED_WINDOW = 8;
  localparam int EPSILON_START = 1677722;
  localparam int EPSILON_FLOOR = 167772;

  function automatic int signed_shifts(input int value, input bit gamma);
    int magnitude;
    int total;
    magnitude = value < 0 ? -value : value;
    if (gamma)
      total = magnitude + (magnitude >> 6) + (magnitude >> 7) - (magnitude >> 3);
    else
      total = (magnitude >> 4) + (magnitude >> 5) + (magnitude >> 8) + (magnitude >> 9);
    return value < 0 ? -total : total;
  endfunction

  function automatic int saturating_divide(input longint numerator, input longint denominator, input int bits);
    if ((numerator >> bits) >= denominator)
      return (1 << bits) - 1;
    return int'(numerator / denominator);
  endfunction

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int greedy_of(input int q[3]);
    if (q[1] >= q[0] && q[1] >= q[2])
      return 1;
    if (q[0] >= q[2])
      return 0;
    return 2;
  endfunction

  function automatic int degree_of(input int q[3], input int action);
    int runner_up;
    int margin;
    int confidence;
    runner_up = -65536;
    for (int other = 0; other < 3; other++) begin
      if (other != action && q[other] > runner_up)
        runner_up = q[other];
    end
    margin = q[action] - runner_up;
    confidence = 0;
    if (margin > 0)
      confidence = saturating_divide(longint'(margin) << 4, magnitude(q[action]) + magnitude(runner_up), 5);
    if (action == 0)
      return confidence >> 2;
    if (action == 1)
      return 8 + (confidence >> 2);
    return 16 + confidence;
  endfunction

  function automatic int band_of(input int degree);
    if (degree == 0)
      return 0;
    if (degree <= 4)
      return 1;
    if (degree <= 12)
      return 2;
    return 3;
  endfunction

  function automatic void learned_degrees(output int actions[LEARNING_WINDOWS], output int degrees[LEARNING_WINDOWS]);
    int q[8][3];
    int row[3];
    int degree;
    int state;
    int previous_state;
    int previous_action;
    int zero_run;
    int next;
    int old;
    foreach (q[state_index, action])
      q[state_index][action] = 0;
    degree = 8;
    zero_run = 0;
    previous_state = 0;
    previous_action = 0;
    for (int window = 0; window < LEARNING_WINDOWS; window++) begin
      state = 2 * band_of(degree) + (window + 3 == STALLED_WINDOW);
      row = q[state];
      actions[window] = greedy_of(row);
      next = degree_of(row, actions[window]);
      zero_run = degree == 0 ? (zero_run < 63 ? zero_run + 1 : 63) : 0;
      if (zero_run >= 2 && next == 0)
        next = 4;
      if (window > 0) begin
        old = q[previous_state][previous_action];
        old = old + signed_shifts(-1440 + signed_shifts(row[actions[window]], 1'b1) - old, 1'b0);
        q[previous_state][previous_action] = old < -32768 ? -32768 : (old > 32767 ? 32767 : old);
      end
      previous_state = state;
      previous_action = actions[window];
      degree = next;
      degrees[window] = degree;
    end
  endfunction

  // A seed that explores in none of the windows, but whose draw in one of them lies under the undecayed
  // epsilon and would explore another action than the greedy one.
  function automatic int unsigned learning_seed(input int actions[LEARNING_WINDOWS]);
    int unsigned state;
    int unsigned draw_explore;
    int unsigned draw_action;
    int unsigned epsilon;
    int explored;
    bit quiet;
    bit revealing;
    for (int unsigned start = 1; start < 65536; start++) begin
      state = start;
      epsilon = EPSILON_START;
      quiet = 1'b1;
      revealing = 1'b0;
      for (int window = 0; window < LEARNING_WINDOWS; window++) begin
        draw_explore = lfsr_draw(state);
        draw_action = lfsr_draw(draw_explore);
        state = draw_action;
        explored = (draw_action & 255) < 85 ? 0 : ((draw_action & 255) < 170 ? 1 : 2);
        if (draw_explore < (epsilon >> 8))
          quiet = 1'b0;
        else if (draw_explore < (EPSILON_START >> 8) && explored != actions[window])
          revealing = 1'b1;
        epsilon = epsilon - (epsilon >> 10) - (epsilon >> 16) - (epsilon >> 17);
        if (epsilon < EPSILON_FLOOR)
          epsilon = EPSILON_FLOOR;
      end
      if (quiet && revealing)
        return start;
    end
    return 0;
  endfunction

  // Bit 2k is set when policy window k explores, bit 2k+1 when that exploration picks Low.
  function automatic int unsigned explore_pattern(input int unsigned start, input int windows);
    int unsigned state;
    int unsigned draw_explore;
    int unsigned draw_action;
    int unsigned epsilon;
    int unsigned pattern;
    state = start;
    epsilon = EPSILON_START;
    pattern = 0;
    for (int window = 0; window < windows; window++) begin
      draw_explore = lfsr_draw(state);
      draw_action = lfsr_draw(draw_explore);
      state = draw_action;
      if (draw_explore < (epsilon >> 8)) begin
        pattern |= 1 << (2 * window);
        if ((draw_action & 255) < 85)
          pattern |= 1 << (2 * window + 1);
      end
      epsilon = epsilon - (epsilon >> 10) - (epsilon >> 16) - (epsilon >> 17);
      if (epsilon < EPSILON_FLOOR)
        epsilon = EPSILON_FLOOR;
    end
    return pattern;
  endfunction

  function automatic int unsigned find_seed(input int unsigned pattern, input int windows);
    for (int unsigned start = 1; start < 65536; start++) begin
      if (explore_pattern(start, windows) == pattern)
        return start;
    end
    return 0;
  endfunction


  // One tuner window of 64 reads: eight fresh pages read eight lines each, so the prefetchers have streams.
  // The last read goes alone once the others are answered, so the window closes with nothing outstanding.
  // The window's latency is then that of its first 63 reads and of the last read of the window before.
  longint carried_cycles = 0;

  task automatic tuner_window(input int window, input bit degree_zero, output logic [31:0] status,
                              output logic [31:0] baseline, output logic [31:0] windows, output real latency);
    longint unsigned pages[8];
    longint cycles;
    longint head_cycles;
    cycles = demand_cycles;
    zero_window = degree_zero ? window : -1;
    for (int index = 0; index < 8; index++) begin
      pages[index] = fresh_page();
      page_window[pages[index]] = window;
    end
    for (int offset = 0; offset < 8; offset++) begin
      for (int index = 0; index < 8; index++) begin
        if (offset < 7 || index < 7)
          push_request(HOST_READ, (pages[index] << 6) | longint'(offset));
      end
    end
    drain(5000.0);
    head_cycles = demand_cycles - cycles;
    cycles = demand_cycles;
    push_request(HOST_READ, (pages[7] << 6) | longint'(7));
    drain(5000.0);
    wait_core(60);
    latency = 16.0 * real'(carried_cycles + head_cycles) / 64.0;
    carried_cycles = demand_cycles - cycles;
    csr_read(REG_WINDOWS, windows);
    csr_read(REG_STATUS, status);
    csr_read(REG_BASELINE, baseline);
    $display("tuner window %0d: degree %0d, BASELINE %0d, window latency %0.1f", window, status[5:0], baseline,
             latency);
    if (windows !== 32'(window))
      fail($sformatf("WINDOWS is %0d after %0d windows of 64 reads", windows, window));
  endtask

  function automatic int ema(input int value);
    int magnitude;
    int total;
    magnitude = value < 0 ? -value : value;
    total = (magnitude >> 3) + (magnitude >> 4) + (magnitude >> 7) + (magnitude >> 8);
    return value < 0 ? -total : total;
  endfunction

  task automatic test_tuner();
    logic [31:0] status;
    logic [31:0] baseline;
    logic [31:0] windows;
    logic [31:0] previous_baseline;
    int degree;
    int expected_baseline;
    int unsigned seed_low;
    int unsigned seed_greedy;
    int unsigned seed_learn;
    int greedy_actions[LEARNING_WINDOWS];
    int expected_degrees[LEARNING_WINDOWS];
    real latency;

    // PROBE WINDOWS AND BASELINE
    wait_walk();
    csr_write(REG_WINDOW, 32'd64);
    degree = 0;
    previous_baseline = 0;
    for (int window = 1; window <= 35; window++) begin
      if (window == 34) begin
        latency_min = 2 * return_latency;
        latency_max = 2 * return_latency;
      end
      tuner_window(window, degree == 0, status, baseline, windows, latency);
      latency_min = return_latency;
      latency_max = return_latency;
      degree = status[5:0];
      if ((window % 32 == 0 || window % 32 == 1) && degree != 0)
        fail($sformatf("degree %0d after window %0d, a probe window follows", degree, window));
      if (window == 2 && degree != 16)
        fail($sformatf("degree %0d after the first measurement window, expected DEGREE (16)", degree));
      if (window == 2) begin
        if ($itor(baseline) < latency - 40.0 - latency / 32.0 || $itor(baseline) > latency + 40.0 + latency / 32.0)
          fail($sformatf("BASELINE %0d after the first measurement window, the window's latency was %0.1f",
                         baseline, latency));
      end else if (window == 34) begin
        expected_baseline = int'(previous_baseline) + ema(int'(latency) - int'(previous_baseline));
        if (baseline < expected_baseline - 24 - expected_baseline / 64
            || baseline > expected_baseline + 24 + expected_baseline / 64)
          fail($sformatf("BASELINE %0d after the second measurement window, expected about %0d", baseline,
                         expected_baseline));
      end else if (baseline !== previous_baseline) begin
        fail($sformatf("BASELINE changed from %0d to %0d in window %0d, which is no measurement window",
                       previous_baseline, baseline, window));
      end
      previous_baseline = baseline;
    end
    zero_window = -1;

    // MICRO-EXPLORE
    // The seed makes the first two policy windows explore and pick Low, which gives degree 0 from an empty
    // Q-table. With EXPLORE at 2 the second such window is replaced by the smallest non-zero degree.
    seed_low = find_seed(32'hF, 2);
    $display("tuner: seed %h explores Low in the first two policy windows", seed_low);
    pulse_core_reset();
    carried_cycles = 0;
    wait_walk();
    csr_write(REG_CTRL, 32'h9);
    csr_write(REG_DEGREE, 32'd0);
    csr_write(REG_EXPLORE, 32'd2);
    csr_write(REG_SEED, seed_low);
    for (int window = 1; window <= 4; window++) begin
      tuner_window(window, 1'b0, status, baseline, windows, latency);
      degree = status[5:0];
      if (degree != (window == 4 ? 4 : 0))
        fail($sformatf("micro-explore with seed %h: degree %0d after window %0d, expected %0d", seed_low, degree,
                       window, window == 4 ? 4 : 0));
    end

    // BACK PRESSURE
    // Three runs share a seed that never explores early. Window 4 returns late, so Moderate is punished in
    // the state of window 3. Where window 5 stalls on mc_req for most of its cycles its state has back
    // pressure, which leaves Moderate unpunished (degree 8). Without the stall, or with stalls for about half
    // of its cycles, window 5 repeats window 3's state and Low wins with no margin (degree 0).
    seed_greedy = find_seed(32'h0, 3);
    $display("tuner: seed %h does not explore in the first three policy windows", seed_greedy);
    for (int run = 0; run < 3; run++) begin
      pulse_core_reset();
      carried_cycles = 0;
      wait_walk();
      csr_write(REG_CTRL, 32'h9);
      csr_write(REG_DEGREE, 32'd8);
      csr_write(REG_EXPLORE, 32'd8);
      csr_write(REG_SEED, seed_greedy);
      for (int window = 1; window <= 5; window++) begin
        if (window == 4) begin
          latency_min = 3 * return_latency;
          latency_max = 3 * return_latency;
        end
        if (window == 5 && run != 1) begin
          mc_block = 1'b1;
          fork
            begin
              #(run == 0 ? 2000.0 : 300.0);
              mc_block = 1'b0;
            end
          join_none
        end
        tuner_window(window, 1'b0, status, baseline, windows, latency);
        latency_min = return_latency;
        latency_max = return_latency;
        degree = status[5:0];
        if (window >= 2 && window <= 4 && degree != 8)
          fail($sformatf("back-pressure run %0d: degree %0d after window %0d, expected 8", run, degree, window));
        if (window == 5 && degree != (run == 0 ? 8 : 0))
          fail($sformatf("back-pressure run %0d: degree %0d after window 5, expected %0d", run, degree,
                         run == 0 ? 8 : 0));
      end
    end

    // Q-LEARNING
    // Every window after the third returns late enough to earn the latency term's full penalty and sends no
    // prefetch, so each reward is exactly -1440 and only the degree band separates the states. The model's
    // update and choice then give the degree after every window. The seed explores in none of them, but
    // would in one where epsilon had not decayed. One window stalls on mc_req for most of its cycles, which
    // sets its back-pressure bit at an occupancy of three quarters. With no prefetch sent its cost term is
    // still zero, so its reward stays -1440.
    learned_degrees(greedy_actions, expected_degrees);
    seed_learn = learning_seed(greedy_actions);
    $display("tuner: seed %h for the Q-learning run", seed_learn);
    pulse_core_reset();
    carried_cycles = 0;
    wait_walk();
    csr_write(REG_CTRL, 32'h9);
    csr_write(REG_DEGREE, 32'd8);
    csr_write(REG_EXPLORE, 32'd2);
    csr_write(REG_SEED, seed_learn);
    for (int window = 1; window < 3 + LEARNING_WINDOWS; window++) begin
      if (window >= 4) begin
        latency_min = 3 * return_latency;
        latency_max = 3 * return_latency;
      end
      if (window == STALLED_WINDOW) begin
        mc_block = 1'b1;
        fork
          begin
            #(3000.0);
            mc_block = 1'b0;
          end
        join_none
      end
      tuner_window(window, 1'b0, status, baseline, windows, latency);
      degree = status[5:0];
      if (window >= 3 && degree != expected_degrees[window - 3])
        fail($sformatf("Q-learning run: degree %0d after window %0d, the model gives %0d", degree, window,
                       expected_degrees[window - 3]));
    end
    latency_min = return_latency;
    latency_max = return_latency;
    check_counters();
  endtask

  // SPP
  longint unsigned spp_pages[$];
  int spp_start[$];
  int spp_delta[$];

  // Prefetches into one of the test pages since entry first, counted by page when they lie on its delta.
  function automatic void spp_count(input int first, output int on_delta[6]);
    longint unsigned line;
    int index;
    int offset;
    foreach (on_delta[page])
      on_delta[page] = 0;
    for (int entry = first; entry < prefetch_log.size(); entry++) begin
      line = prefetch_log[entry];
      index = -1;
      foreach (spp_pages[page]) begin
        if (spp_pages[page] == page_of(line))
          index = page;
      end
      if (index < 0 || prefetch_log_reads[entry] < 3)
        continue;
      offset = int'(line & 63) - spp_start[index];
      if (offset % spp_delta[index] == 0)
        on_delta[index]++;
      else
        fail($sformatf("SPP prefetch of line %h, offset %0d, is off its page's delta %0d from offset %0d", line,
                       line & 63, spp_delta[index], spp_start[index]));
    end
  endfunction

  task automatic test_spp();
    int deltas[6];
    int offset;
    int slow[6];
    int fast[6];
    int full_rate;
    int first;
    longint unsigned bop_pages[4];
    longint unsigned line;
    int bop_prefetches;
    int distance;
    int nearest;

    // Six sampled pages with a constant delta each are read round robin, first slowly and then back to back at
    // the full request rate with four reads of fresh lines after each, so that about half of all reads train
    // SPP. BOP is off, so every prefetch comes from SPP. Each page must prefetch along its delta in the slow
    // pass and go on doing so at the full rate. The pages take six different signature-table rows, because
    // two pages on one row restart each other's history at every read.
    csr_write(REG_CTRL, 32'h5);
    csr_write(REG_DEGREE, 32'd16);
    deltas = '{1, 2, 3, -1, -2, 2};
    foreach (deltas[page]) begin
      bit shared;
      do begin
        line = sampled_page();
        shared = 1'b0;
        foreach (spp_pages[other])
          shared |= page_fold(spp_pages[other]) == page_fold(line);
      end while (shared);
      spp_pages.push_back(line);
      spp_start.push_back(deltas[page] > 0 ? 0 : 63);
      spp_delta.push_back(deltas[page]);
    end

    // SLOW PASS
    for (int round = 0; round < 10; round++) begin
      foreach (spp_pages[page]) begin
        push_request(HOST_READ, (spp_pages[page] << 6) | longint'(spp_start[page] + round * spp_delta[page]));
        wait_lnk(STREAM_GAP);
      end
    end
    drain(5000.0);
    spp_count(0, slow);
    first = prefetch_log.size();

    // FULL RATE
    for (int round = 10; round < 20; round++) begin
      foreach (spp_pages[page]) begin
        offset = spp_start[page] + round * spp_delta[page];
        if (offset >= 0 && offset < 64)
          push_request(HOST_READ, (spp_pages[page] << 6) | longint'(offset));
        for (int filler = 0; filler < 4; filler++)
          push_request(HOST_READ, fresh_line());
      end
    end
    drain(10000.0);
    spp_count(first, fast);

    // At the full rate the tag port leaves room for about one prefetched line in seven core cycles, shared by
    // the six pages through the candidate queue in order, and a page's own read cancels its unsent candidates.
    // So the full rate is judged over all six pages, at two prefetches a page on average, and the slow pass page
    // by page.
    full_rate = 0;
    foreach (spp_pages[page]) begin
      $display("spp: page %h, delta %0d: %0d prefetches on the delta when slow, %0d at the full rate",
               spp_pages[page], spp_delta[page], slow[page], fast[page]);
      if (slow[page] < 2)
        fail($sformatf("sampled page %h with delta %0d prefetched along it only %0d times in the slow pass",
                       spp_pages[page], spp_delta[page], slow[page]));
      full_rate += fast[page];
    end
    if (full_rate < 12)
      fail($sformatf("the sampled pages got only %0d prefetches along their deltas at the full rate", full_rate));

    // BEST OFFSET
    // BOP alone at degree 8 first sees 2,400 reads of stride two back to back, enough for a learning phase to
    // end on an offset of the stream. On slow streams of the same stride its prefetches must then keep to the
    // stream's even lines, and one read may release at most eight of them. An offset of d lines misses on the
    // first d / 2 reads of each 32-read page, so the best score goes to a small multiple of the stride, and
    // the nearest prefetch of a read lies at most six lines ahead of it.
    train_bop();
    // The reads are far enough apart for each to spend its whole budget. Each stream stops at line 50, where
    // the last read finds fewer than eight lines left in its page, so the first read of the next page starts
    // with budget to spare.
    first = prefetch_log.size();
    for (int page = 0; page < 4; page++) begin
      bop_pages[page] = fresh_page();
      for (int read = 0; read < 16; read++) begin
        push_request(HOST_READ, (bop_pages[page] << 6) | longint'(20 + 2 * read));
        wait_lnk(3 * STREAM_GAP);
      end
    end
    drain(5000.0);
    bop_prefetches = 0;
    nearest = 64;
    for (int entry = first; entry < prefetch_log.size(); entry++) begin
      int page;
      int burst;
      page = -1;
      foreach (bop_pages[index]) begin
        if (bop_pages[index] == page_of(prefetch_log[entry]))
          page = index;
      end
      if (page < 0)
        continue;
      bop_prefetches++;
      if (prefetch_log[entry] & 1)
        fail($sformatf("BOP prefetch of line %h is off its stream's stride of two", prefetch_log[entry]));
      if (prefetch_log_reads[entry] > 0) begin
        distance = int'(prefetch_log[entry] & 63) - (20 + 2 * (prefetch_log_reads[entry] - 1));
        if (distance > 0 && distance < nearest)
          nearest = distance;
      end
      burst = 0;
      for (int other = first; other < prefetch_log.size(); other++) begin
        if (page_of(prefetch_log[other]) == page_of(prefetch_log[entry])
            && prefetch_log_reads[other] == prefetch_log_reads[entry])
          burst++;
      end
      if (burst > 8)
        fail($sformatf("%0d prefetches in page %h after one read at degree 8", burst, page_of(prefetch_log[entry])));
    end
    $display("bop: %0d prefetches in four slow streams of stride two, nearest %0d lines ahead of its read",
             bop_prefetches, nearest);
    if (bop_prefetches == 0)
      fail("BOP sent no prefetch for slow streams of stride two after learning that stride");
    if (nearest > 6)
      fail($sformatf("BOP learned an offset of %0d lines on streams of stride two in 32-read pages", nearest));

    // BEST OFFSET ON A PAGE THAT SPP SAMPLES
    // After a core reset SPP has proposed nothing, so its last confidence is below any score that switches
    // BOP on. BOP learns with SPP off, then SPP is switched on and samples every page but those of hash 15.
    // A read of a fresh sampled page must still be prefetched by BOP.
    pulse_core_reset();
    wait_walk();
    train_bop();
    csr_write(REG_CTRL, 32'h7);
    csr_write(REG_SPP_SAMPLE, 32'd15);
    do
      line = fresh_page();
    while (page_hash(line) == 4'hF);
    first = prefetch_log.size();
    push_request(HOST_READ, (line << 6) | 20);
    drain(3000.0);
    bop_prefetches = 0;
    for (int entry = first; entry < prefetch_log.size(); entry++)
      bop_prefetches += page_of(prefetch_log[entry]) == line;
    $display("bop: %0d prefetches for a read of a page that SPP samples", bop_prefetches);
    if (bop_prefetches == 0)
      fail("BOP left a read of a sampled page to SPP, which had proposed nothing since the core reset");
    check_counters();
  endtask

  // BOP alone at degree 8 on 75 pages of 32 reads of stride two, back to back
  task automatic train_bop();
    longint unsigned line;
    csr_write(REG_CTRL, 32'h3);
    csr_write(REG_DEGREE, 32'd32);
    for (int page = 0; page < 75; page++) begin
      line = fresh_page() << 6;
      for (int read = 0; read < 32; read++)
        push_request(HOST_READ, line | longint'(2 * read));
      `BENCH_WAIT(request_queue.size() < 8, 2000.0, "the training streams to be accepted")
    end
    drain(5000.0);
  endtask

  function automatic logic [7:0] page_fold(input longint unsigned page);
    logic [7:0] value;
    value = '0;
    for (int part = 0; part < 5; part++)
      value ^= 8'(page >> (8 * part));
    return value;
  endfunction

  function automatic logic [3:0] page_hash(input longint unsigned page);
    logic [3:0] value;
    value = '0;
    for (int nibble = 0; nibble < 10; nibble++)
      value ^= 4'(page >> (4 * nibble));
    return value;
  endfunction

  task automatic test_random_traffic();
    longint start;
    csr_write(REG_WINDOW, 32'd64);
    csr_write(REG_SPP_SAMPLE, 32'd15);
    // Six pages share four sets, so the pool holds more lines per set than the buffer has ways.
    for (int page = 0; page < 6; page++) begin
      longint unsigned base;
      base = fresh_page() << 6;
      for (int offset = 0; offset < 4; offset++)
        pool_lines.push_back(base | longint'(offset));
    end
    rsp_ready_pct = 60;
    request_gap_pct = 30;
    mc_ready_pct = 60;
    latency_min = 8;
    latency_max = 120;
    rsp_gap_pct = 20;
    start = count_reads + count_writes;
    traffic = TRAFFIC_POOL;
    `BENCH_WAIT(count_reads + count_writes - start >= 4000, 40000.0, "4000 random requests")
    traffic = TRAFFIC_OFF;
    rsp_ready_pct = 100;
    request_gap_pct = 0;
    mc_ready_pct = 100;
    rsp_gap_pct = 0;
    drain(10000.0);
    check_counters();
  endtask

  // PREFETCH EFFECTIVENESS
  // The trace is tests/cases/prefetch_trace.hex, written by its generator with seed 1: four streams of strides
  // 1, 2, 3 and -1 through 4 KiB pages, interleaved with 20% reads of fresh random lines, one read every six
  // link cycles. Both prefetchers and the tuner run at their reset settings, with windows of 128 reads. The
  // first 256 reads fill the warm-up and measurement windows, and the figures are taken over the twelve policy
  // windows that follow. They must reach the tuner's own thresholds (accuracy code 2 or better and the coverage
  // bit set) and agree with model/prefetch.py on the same trace within the tolerances of the specification.
  localparam int TRACE_READS = 1792;
  localparam int PROBE_READS = 256;
  localparam int POLICY_WINDOWS = (TRACE_READS - PROBE_READS) / 128;
  localparam real MIN_ACCURACY = 0.375;        // accuracy code 2 or 3 of the tuner's state
  localparam real MIN_COVERAGE = 0.25;         // coverage bit of the tuner's state
  logic [63:0] trace_rows[TRACE_READS];

  // MODEL FIGURES
  // model/prefetch.py replays the same trace and writes its figures into tests/cases/prefetch_model.txt.
  localparam int M_READS = 0;
  localparam int M_SENT = 1;
  localparam int M_USEFUL = 2;
  localparam int M_LATE = 3;
  localparam int M_STREAM_READS = 4;
  localparam int M_STREAM_SERVED = 5;
  localparam int M_DEGREES = 6;
  localparam int M_BOP = M_DEGREES + POLICY_WINDOWS;   // best-offset phase rows, in the order of the B_* figures
  localparam int MODEL_ROWS = M_BOP + 6;
  localparam real SENT_TOLERANCE = 0.05;       // relative
  localparam real SERVED_TOLERANCE = 0.05;     // reads served by a prefetch, relative
  localparam real ACCURACY_TOLERANCE = 0.10;
  localparam real LATE_TOLERANCE = 0.10;       // late share of the prefetched reads
  logic [31:0] model_rows[MODEL_ROWS];
  bit degree_watch = 1'b0;
  bit degree_watching = 1'b0;
  int policy_degrees[$];

  task automatic replay_trace(input int first, input int last);
    longint unsigned line;
    for (int index = first; index < last; index++) begin
      wait_lnk(int'(trace_rows[index][63:56]));
      line = trace_rows[index][45:0];
      if (trace_rows[index][49])
        stream_lines[line] = 1'b1;
      push_request(trace_rows[index][48:47], line);
    end
  endtask

  // Reads the degree a little after each window closes, once the 44-cycle update has ended.
  task automatic watch_degree();
    logic [31:0] windows;
    logic [31:0] status;
    logic [31:0] seen;
    degree_watching = 1'b1;
    csr_read(REG_WINDOWS, seen);
    while (degree_watch) begin
      csr_read(REG_WINDOWS, windows);
      if (windows != seen) begin
        wait_core(60);
        csr_read(REG_STATUS, status);
        policy_degrees.push_back(int'(status[5:0]));
        $display("prefetch: window %0d closed, degree %0d", windows, status[5:0]);
        seen = windows;
      end
    end
    degree_watching = 1'b0;
  endtask

  task automatic test_prefetch();
    logic [31:0] value;
    longint earlier[COUNTERS];
    longint later[COUNTERS];
    longint reads;
    longint useful;
    longint late;
    longint sent;
    longint stream_reads;
    longint stream_before;
    real accuracy;
    real coverage;
    real stream_coverage;
    int nonzero;

    trace_rows = '{default: '0};
    $readmemh("tests/cases/prefetch_trace.hex", trace_rows);
    if (trace_rows[TRACE_READS - 1][63:56] == 8'd0)
      fail("the trace tests/cases/prefetch_trace.hex has fewer rows than the test replays");
    wait_walk();
    csr_write(REG_WINDOW, 32'd128);

    // PROBE WINDOWS
    replay_trace(0, PROBE_READS);
    drain(5000.0);
    csr_expect(REG_WINDOWS, 32'd2, "after the warm-up and measurement windows");
    csr_read(REG_STATUS, value);
    if (value[5:0] != 6'd16)
      fail($sformatf("degree %0d in the first policy window, expected the DEGREE setting (16)", value[5:0]));
    read_counters(earlier);
    stream_before = stream_served;

    // POLICY WINDOWS
    degree_watch = 1'b1;
    fork
      watch_degree();
    join_none
    replay_trace(PROBE_READS, TRACE_READS);
    drain(5000.0);
    degree_watch = 1'b0;
    `BENCH_WAIT(!degree_watching, 2000.0, "the degree monitor to stop")
    read_counters(later);

    // FIGURES
    reads = later[C_DEMAND_READS] - earlier[C_DEMAND_READS];
    useful = later[C_PF_USEFUL] - earlier[C_PF_USEFUL];
    late = later[C_PF_ATTACHES] - earlier[C_PF_ATTACHES];
    sent = later[C_PF_SENT] - earlier[C_PF_SENT];
    stream_reads = 0;
    for (int index = PROBE_READS; index < TRACE_READS; index++)
      stream_reads += trace_rows[index][49];
    accuracy = sent == 0 ? 0.0 : real'(useful) / real'(sent);
    coverage = reads == 0 ? 0.0 : real'(useful + late) / real'(reads);
    stream_coverage = stream_reads == 0 ? 0.0 : real'(stream_served - stream_before) / real'(stream_reads);
    nonzero = 0;
    foreach (policy_degrees[index])
      nonzero += policy_degrees[index] != 0;
    $display("prefetch: %0d reads, %0d prefetches sent, %0d useful hits, %0d late hits, %0d of %0d stream reads served",
             reads, sent, useful, late, stream_served - stream_before, stream_reads);
    $display("FIGURE pf_accuracy %0.3f", accuracy);
    $display("FIGURE pf_coverage %0.3f", coverage);
    $display("FIGURE pf_stream_coverage %0.3f", stream_coverage);
    $display("FIGURE pf_useful %0d", useful);
    $display("FIGURE pf_late %0d", late);
    $display("FIGURE pf_degree %0d", policy_degrees.size() > 0 ? policy_degrees[$] : -1);

    // PASS CRITERIA
    if (reads != TRACE_READS - PROBE_READS)
      fail($sformatf("DEMAND_READS rose by %0d over the policy windows, the trace has %0d reads", reads,
                     TRACE_READS - PROBE_READS));
    if (policy_degrees.size() != POLICY_WINDOWS)
      fail($sformatf("%0d windows closed in the policy phase, expected %0d", policy_degrees.size(), POLICY_WINDOWS));
    if (accuracy < MIN_ACCURACY)
      fail($sformatf("prefetch accuracy %0.3f on streams, below %0.3f", accuracy, MIN_ACCURACY));
    if (coverage < MIN_COVERAGE)
      fail($sformatf("prefetch coverage %0.3f on streams, below %0.3f", coverage, MIN_COVERAGE));
    if (nonzero < POLICY_WINDOWS - 2)
      fail($sformatf("the tuner chose degree 0 after %0d of %0d policy windows on useful prefetching",
                     POLICY_WINDOWS - nonzero, POLICY_WINDOWS));

    // AGAINST THE MODEL
    compare_model(reads, sent, useful, late, stream_reads, stream_served - stream_before);
    check_counters();
  endtask

  // Low gives 0 to 4, Moderate 8 to 12 and Aggressive 16 to 32 (Q4).
  function automatic int action_of(input int degree);
    return degree < 8 ? 0 : (degree < 16 ? 1 : 2);
  endfunction

  function automatic real relative(input real value, input real reference);
    return reference == 0.0 ? value : (value - reference) / reference;
  endfunction

  // The model's figures, one per row, from the file that +prefetch_model names or the committed one.
  function automatic bit read_model_rows();
    string path;
    if (!$value$plusargs("prefetch_model=%s", path))
      path = "tests/cases/prefetch_model.txt";
    model_rows = '{default: 'x};
    $readmemh(path, model_rows);
    if ($isunknown(model_rows[MODEL_ROWS - 1])) begin
      fail($sformatf("the model figures %s have fewer than %0d rows", path, MODEL_ROWS));
      return 0;
    end
    return 1;
  endfunction

  task automatic compare_model(input longint reads, input longint sent, input longint useful, input longint late,
                               input longint stream_reads, input longint stream_served);
    real accuracy;
    real model_accuracy;
    real late_share;
    real model_late_share;
    real sent_error;
    real served_error;
    int action_misses;
    if (!read_model_rows())
      return;
    $display("prefetch: model %0d reads, %0d prefetches sent, %0d useful hits, %0d late hits, %0d of %0d stream reads served",
             model_rows[M_READS], model_rows[M_SENT], model_rows[M_USEFUL], model_rows[M_LATE],
             model_rows[M_STREAM_SERVED], model_rows[M_STREAM_READS]);

    // The reads and stream reads come from the trace alone, so they show that both replayed the same file.
    if (reads != model_rows[M_READS] || stream_reads != model_rows[M_STREAM_READS])
      fail($sformatf("the model replayed %0d reads with %0d stream reads, the bench %0d with %0d",
                     model_rows[M_READS], model_rows[M_STREAM_READS], reads, stream_reads));

    sent_error = relative(real'(sent), real'(model_rows[M_SENT]));
    if (sent_error > SENT_TOLERANCE || sent_error < -SENT_TOLERANCE)
      fail($sformatf("%0d prefetches sent, the model gives %0d (tolerance %0.0f%%)", sent, model_rows[M_SENT],
                     100.0 * SENT_TOLERANCE));

    served_error = relative(real'(useful + late), real'(model_rows[M_USEFUL] + model_rows[M_LATE]));
    if (served_error > SERVED_TOLERANCE || served_error < -SERVED_TOLERANCE)
      fail($sformatf("%0d reads served by a prefetch, the model gives %0d (tolerance %0.0f%%)", useful + late,
                     model_rows[M_USEFUL] + model_rows[M_LATE], 100.0 * SERVED_TOLERANCE));

    accuracy = sent == 0 ? 0.0 : real'(useful) / real'(sent);
    model_accuracy = model_rows[M_SENT] == 0 ? 0.0 : real'(model_rows[M_USEFUL]) / real'(model_rows[M_SENT]);
    if (accuracy - model_accuracy > ACCURACY_TOLERANCE || model_accuracy - accuracy > ACCURACY_TOLERANCE)
      fail($sformatf("prefetch accuracy %0.3f, the model gives %0.3f (tolerance %0.2f)", accuracy, model_accuracy,
                     ACCURACY_TOLERANCE));

    late_share = useful + late == 0 ? 0.0 : real'(late) / real'(useful + late);
    model_late_share = model_rows[M_USEFUL] + model_rows[M_LATE] == 0 ? 0.0
                       : real'(model_rows[M_LATE]) / real'(model_rows[M_USEFUL] + model_rows[M_LATE]);
    if (late_share - model_late_share > LATE_TOLERANCE || model_late_share - late_share > LATE_TOLERANCE)
      fail($sformatf("late share %0.3f of the prefetched reads, the model gives %0.3f (tolerance %0.2f)", late_share,
                     model_late_share, LATE_TOLERANCE));

    // The action must match in every window. Inside an action's range the degree follows the Q-value margin,
    // which moves with the use term of the reward, so it is printed but not judged.
    action_misses = 0;
    foreach (policy_degrees[index]) begin
      if (index < POLICY_WINDOWS && policy_degrees[index] != int'(model_rows[M_DEGREES + index])) begin
        $display("prefetch: degree %0d after policy window %0d, the model gives %0d", policy_degrees[index],
                 index + 1, model_rows[M_DEGREES + index]);
        if (action_of(policy_degrees[index]) != action_of(int'(model_rows[M_DEGREES + index])))
          action_misses++;
      end
    end
    if (action_misses > 0)
      fail($sformatf("the tuner's action differs from the model's after %0d of %0d policy windows", action_misses,
                     POLICY_WINDOWS));
  endtask

  // BEST-OFFSET PHASE
  // The trace is tests/cases/prefetch_offset_trace.hex, written by its generator with seed 2: four ascending
  // streams of stride 3 through fresh pages and 10% reads of fresh random lines, one read every six link
  // cycles. SPP and the tuner are off, so the degree is the DEGREE setting of 16 and every prefetch is BOP's.
  // BOP switches on only when its first learning phase ends, after at least 31 rounds of its 52 offsets.
  localparam int OFFSET_READS = 2560;
  localparam int B_READS = 0;
  localparam int B_SWITCH_ON = 1;              // reads up to the trigger of the first prefetch
  localparam int B_OFFSET = 2;                 // learned offset in lines, signed
  localparam int B_SENT = 3;
  localparam int B_USEFUL = 4;
  localparam int B_LATE = 5;
  localparam int SWITCH_ON_TOLERANCE = 2;      // reads
  logic [63:0] offset_rows[OFFSET_READS];

  // The trigger of a prefetch is taken as the last read of its page accepted before the prefetch was
  // presented. A read of the same page accepted in between moves it by up to two reads of the trace.
  function automatic int trace_read_of_page(input longint unsigned page, input int count);
    int seen;
    seen = 0;
    for (int index = 0; index < OFFSET_READS; index++) begin
      if (page_of(offset_rows[index][45:0]) == page) begin
        seen++;
        if (seen == count)
          return index;
      end
    end
    return -1;
  endfunction

  task automatic test_best_offset();
    logic [31:0] value;
    longint earlier[COUNTERS];
    longint later[COUNTERS];
    longint figures[6];
    longint unsigned line;
    longint unsigned page;
    longint unsigned page_first[longint unsigned];
    bit page_voted[longint unsigned];
    int votes[int];
    int first;
    int distance;
    int pages;
    int agree;
    int trigger;

    offset_rows = '{default: '0};
    $readmemh("tests/cases/prefetch_offset_trace.hex", offset_rows);
    if (offset_rows[OFFSET_READS - 1][63:56] == 8'd0)
      fail("the trace tests/cases/prefetch_offset_trace.hex has fewer rows than the test replays");
    wait_walk();
    csr_write(REG_CTRL, 32'h3);
    wait_core(8);
    csr_read(REG_STATUS, value);
    if (value[5:0] != 6'd16)
      fail($sformatf("degree %0d with the tuner off, expected the DEGREE setting (16)", value[5:0]));
    read_counters(earlier);
    first = prefetch_log.size();

    for (int index = 0; index < OFFSET_READS; index++) begin
      wait_lnk(int'(offset_rows[index][63:56]));
      line = offset_rows[index][45:0];
      if (!page_first.exists(page_of(line)))
        page_first[page_of(line)] = line;
      push_request(offset_rows[index][48:47], line);
    end
    drain(5000.0);
    read_counters(later);

    // FIGURES
    figures[B_READS] = later[C_DEMAND_READS] - earlier[C_DEMAND_READS];
    figures[B_SENT] = later[C_PF_SENT] - earlier[C_PF_SENT];
    figures[B_USEFUL] = later[C_PF_USEFUL] - earlier[C_PF_USEFUL];
    figures[B_LATE] = later[C_PF_ATTACHES] - earlier[C_PF_ATTACHES];
    figures[B_SWITCH_ON] = -1;
    if (prefetch_log.size() > first) begin
      trigger = trace_read_of_page(page_of(prefetch_log[first]), prefetch_log_reads[first]);
      if (trigger < 0)
        fail($sformatf("the first BOP prefetch, line %h, is in a page that the trace does not read",
                       prefetch_log[first]));
      figures[B_SWITCH_ON] = trigger + 1;
    end

    // The offset is read from pages with one read accepted when their first prefetch was presented, because
    // that prefetch is the trigger plus the offset.
    pages = 0;
    for (int entry = first; entry < prefetch_log.size(); entry++) begin
      page = page_of(prefetch_log[entry]);
      if (page_voted.exists(page) || prefetch_log_reads[entry] != 1 || !page_first.exists(page))
        continue;
      page_voted[page] = 1'b1;
      distance = int'(prefetch_log[entry] & 63) - int'(page_first[page] & 63);
      votes[distance] = votes.exists(distance) ? votes[distance] + 1 : 1;
      pages++;
    end
    figures[B_OFFSET] = 0;
    agree = 0;
    foreach (votes[distance]) begin
      if (votes[distance] > agree) begin
        figures[B_OFFSET] = distance;
        agree = votes[distance];
      end
    end

    $display("bop: %0d reads, first prefetch after read %0d, offset %0d in %0d of %0d pages", figures[B_READS],
             figures[B_SWITCH_ON], figures[B_OFFSET], agree, pages);
    $display("bop: %0d prefetches sent, %0d useful hits, %0d late hits", figures[B_SENT], figures[B_USEFUL],
             figures[B_LATE]);
    $display("FIGURE bop_offset %0d", figures[B_OFFSET]);
    $display("FIGURE bop_switch_on %0d", figures[B_SWITCH_ON]);
    $display("FIGURE bop_sent %0d", figures[B_SENT]);
    $display("FIGURE bop_useful %0d", figures[B_USEFUL]);
    $display("FIGURE bop_late %0d", figures[B_LATE]);
    $display("FIGURE bop_accuracy %0.3f",
             figures[B_SENT] == 0 ? 0.0 : real'(figures[B_USEFUL]) / real'(figures[B_SENT]));

    if (figures[B_READS] != OFFSET_READS)
      fail($sformatf("DEMAND_READS rose by %0d over the best-offset trace of %0d reads", figures[B_READS],
                     OFFSET_READS));
    if (agree != pages)
      fail($sformatf("the first prefetch of %0d of %0d pages is not at the offset %0d from its read", pages - agree,
                     pages, figures[B_OFFSET]));
    compare_best_offset(figures);
    check_counters();
  endtask

  task automatic compare_best_offset(input longint figures[6]);
    longint model[6];
    real error;
    real accuracy;
    real model_accuracy;
    real late_share;
    real model_late_share;
    if (!read_model_rows())
      return;
    foreach (model[index])
      model[index] = longint'(signed'(model_rows[M_BOP + index]));
    $display("bop: model %0d reads, first prefetch after read %0d, offset %0d, %0d sent, %0d useful, %0d late",
             model[B_READS], model[B_SWITCH_ON], model[B_OFFSET], model[B_SENT], model[B_USEFUL], model[B_LATE]);

    if (figures[B_READS] != model[B_READS])
      fail($sformatf("the model replayed %0d reads of the best-offset trace, the bench %0d", model[B_READS],
                     figures[B_READS]));
    if (figures[B_OFFSET] != model[B_OFFSET])
      fail($sformatf("BOP learned an offset of %0d lines, the model %0d", figures[B_OFFSET], model[B_OFFSET]));
    if (figures[B_SWITCH_ON] < model[B_SWITCH_ON] - SWITCH_ON_TOLERANCE
        || figures[B_SWITCH_ON] > model[B_SWITCH_ON] + SWITCH_ON_TOLERANCE)
      fail($sformatf("BOP's first prefetch followed read %0d of the trace, the model's read %0d (tolerance %0d)",
                     figures[B_SWITCH_ON], model[B_SWITCH_ON], SWITCH_ON_TOLERANCE));

    error = relative(real'(figures[B_SENT]), real'(model[B_SENT]));
    if (error > SENT_TOLERANCE || error < -SENT_TOLERANCE)
      fail($sformatf("BOP sent %0d prefetches, the model %0d (tolerance %0.0f%%)", figures[B_SENT], model[B_SENT],
                     100.0 * SENT_TOLERANCE));
    error = relative(real'(figures[B_USEFUL] + figures[B_LATE]), real'(model[B_USEFUL] + model[B_LATE]));
    if (error > SERVED_TOLERANCE || error < -SERVED_TOLERANCE)
      fail($sformatf("%0d reads served by a BOP prefetch, the model gives %0d (tolerance %0.0f%%)",
                     figures[B_USEFUL] + figures[B_LATE], model[B_USEFUL] + model[B_LATE], 100.0 * SERVED_TOLERANCE));

    accuracy = figures[B_SENT] == 0 ? 0.0 : real'(figures[B_USEFUL]) / real'(figures[B_SENT]);
    model_accuracy = model[B_SENT] == 0 ? 0.0 : real'(model[B_USEFUL]) / real'(model[B_SENT]);
    if (accuracy - model_accuracy > ACCURACY_TOLERANCE || model_accuracy - accuracy > ACCURACY_TOLERANCE)
      fail($sformatf("BOP accuracy %0.3f, the model gives %0.3f (tolerance %0.2f)", accuracy, model_accuracy,
                     ACCURACY_TOLERANCE));
    late_share = figures[B_USEFUL] + figures[B_LATE] == 0 ? 0.0
                 : real'(figures[B_LATE]) / real'(figures[B_USEFUL] + figures[B_LATE]);
    model_late_share = model[B_USEFUL] + model[B_LATE] == 0 ? 0.0
                       : real'(model[B_LATE]) / real'(model[B_USEFUL] + model[B_LATE]);
    if (late_share - model_late_share > LATE_TOLERANCE || model_late_share - late_share > LATE_TOLERANCE)
      fail($sformatf("late share %0.3f of the reads served by BOP, the model gives %0.3f (tolerance %0.2f)",
                     late_share, model_late_share, LATE_TOLERANCE));
  endtask

  // SPP LOOKAHEAD ON A STREAM
  // Best-offset learns sequential streams with SPP off. Then, with both prefetchers at 8 lines per read, streams
  // at one read every 4 link cycles run through four pages that SPP does not sample and four that it does. On
  // the sampled pages SPP's lookahead must reach 8 lines ahead, which is 64 ns of lead against the 40 ns round
  // trip, so all but the first few reads of each page hit a prefetched line, as they do under best-offset.
  localparam int STREAM_DEGREE = 32;
  localparam int AHEAD_PAGES = 4;
  localparam int AHEAD_READS = AHEAD_PAGES * 64;

  // A fresh page whose hash SPP samples at SPP_SAMPLE 8, or one whose hash it does not
  function automatic longint unsigned page_by_sample(input bit sampled);
    longint unsigned page;
    do
      page = fresh_page();
    while ((page_hash(page) < 4'd8) != sampled);
    return page;
  endfunction

  function automatic longint unsigned sampled_page();
    return page_by_sample(1'b1);
  endfunction

  // Best-offset alone on 34 unsampled pages read in order at one read every 2 link cycles
  task automatic learn_streams();
    longint unsigned page;
    csr_write(REG_DEGREE, 32'(STREAM_DEGREE));
    csr_write(REG_SPP_SAMPLE, 32'd8);
    csr_write(REG_CTRL, 32'h3);
    for (int count = 0; count < 34; count++) begin
      page = page_by_sample(1'b0);
      for (int offset = 0; offset < 64; offset++) begin
        push_request(HOST_READ, (page << 6) | longint'(offset));
        wait_lnk(2);
      end
    end
    drain(5000.0);
  endtask

  // Sequential reads of AHEAD_PAGES fresh pages, taken a group of streams at a time and read in turn, with gap
  // link cycles from each read to the next whatever its page
  task automatic stream_pages(input string test, input bit sampled, input int streams, input int gap,
                              output longint change[COUNTERS]);
    longint earlier[COUNTERS];
    longint later[COUNTERS];
    longint unsigned pages[$];
    logic [31:0] control;
    string kind;
    csr_read(REG_CTRL, control);
    read_counters(earlier);
    for (int group = 0; group < AHEAD_PAGES / streams; group++) begin
      pages.delete();
      repeat (streams)
        pages.push_back(page_by_sample(sampled));
      for (int offset = 0; offset < 64; offset++) begin
        foreach (pages[index]) begin
          push_request(HOST_READ, (pages[index] << 6) | longint'(offset));
          wait_lnk(gap);
        end
      end
    end
    drain(5000.0);
    read_counters(later);
    foreach (change[index])
      change[index] = later[index] - earlier[index];
    if (sampled)
      kind = "sampled";
    else
      kind = "unsampled";
    $display("%s: CTRL 0x%0h, %s pages, %0d at a time, a read every %0d link cycles: %0d reads, PF_SENT %0d, PF_USEFUL %0d, PF_ATTACHES %0d",
             test, control, kind, streams, gap, change[C_DEMAND_READS], change[C_PF_SENT], change[C_PF_USEFUL],
             change[C_PF_ATTACHES]);
  endtask

  task automatic test_spp_ahead();
    longint unsampled[COUNTERS];
    longint sampled[COUNTERS];
    learn_streams();
    csr_write(REG_CTRL, 32'h7);
    stream_pages("spp_ahead", 1'b0, 1, 4, unsampled);
    stream_pages("spp_ahead", 1'b1, 1, 4, sampled);
    $display("FIGURE spp_ahead_useful %0d", sampled[C_PF_USEFUL]);
    if (4 * unsampled[C_PF_USEFUL] < 3 * AHEAD_READS)
      fail($sformatf("PF_USEFUL %0d on %0d stream reads of pages that SPP does not sample, below three quarters",
                     unsampled[C_PF_USEFUL], AHEAD_READS));
    if (4 * sampled[C_PF_USEFUL] < 3 * AHEAD_READS)
      fail($sformatf("PF_USEFUL %0d on %0d stream reads of SPP-sampled pages (%0d prefetches sent), below three quarters",
                     sampled[C_PF_USEFUL], AHEAD_READS, sampled[C_PF_SENT]));
    check_counters();
  endtask

  // SPP LOOKAHEAD DEPTH
  // SPP alone, with the tuner off, follows one sampled sequential stream through two pages at each of degrees 4
  // and 12 (depths of one and three lines). Once a page's chain is running, every later line of the page must be
  // prefetched.
  // The read interval is chosen so that the depth covers the 55 core cycles that a prefetch needs to be in the
  // buffer before its read, so those reads must also hit. Then two sampled streams are read in turn at degrees
  // 4 and 12. Every training starts a fresh chain there, and its steps must still reach the depth.
  localparam int DEPTH_PAGES = 2;
  localparam int DEPTH_STARTUP = 6;            // reads allowed for a page's chain to start, beyond the depth
  localparam int TURN_READS = 32;

  task automatic depth_run(input int degree, input int gap);
    longint earlier[COUNTERS];
    longint later[COUNTERS];
    longint unsigned pages[DEPTH_PAGES];
    bit proposed[DEPTH_PAGES][64];
    int depth;
    int first;
    int missing;
    int lowest;
    longint reads;
    longint useful;
    longint sent;
    longint allowed;

    depth = (degree + 3) / 4;
    csr_write(REG_DEGREE, 32'(degree));
    first = prefetch_log.size();
    read_counters(earlier);
    foreach (pages[index]) begin
      pages[index] = sampled_page();
      for (int offset = 0; offset < 64; offset++) begin
        push_request(HOST_READ, (pages[index] << 6) | longint'(offset));
        wait_lnk(gap);
      end
    end
    drain(5000.0);
    read_counters(later);

    // LINES PROPOSED
    foreach (proposed[index, offset])
      proposed[index][offset] = 1'b0;
    for (int entry = first; entry < prefetch_log.size(); entry++) begin
      foreach (pages[index]) begin
        if (page_of(prefetch_log[entry]) == pages[index])
          proposed[index][prefetch_log[entry] & 63] = 1'b1;
      end
    end
    missing = 0;
    lowest = 64;
    foreach (pages[index]) begin
      for (int offset = depth + DEPTH_STARTUP; offset < 64; offset++) begin
        if (!proposed[index][offset]) begin
          missing++;
          if (offset < lowest)
            lowest = offset;
        end
      end
    end

    // COUNTS
    reads = later[C_DEMAND_READS] - earlier[C_DEMAND_READS];
    useful = later[C_PF_USEFUL] - earlier[C_PF_USEFUL];
    sent = later[C_PF_SENT] - earlier[C_PF_SENT];
    allowed = DEPTH_PAGES * (depth + DEPTH_STARTUP);
    $display("spp_depth: degree %0d, depth %0d, read every %0d link cycles: %0d reads, PF_SENT %0d, PF_USEFUL %0d, PF_ATTACHES %0d, %0d stream lines never prefetched",
             degree, depth, gap, reads, sent, useful, later[C_PF_ATTACHES] - earlier[C_PF_ATTACHES], missing);
    $display("FIGURE spp_depth%0d_useful %0d", degree, useful);
    if (missing > 0)
      fail($sformatf("degree %0d: %0d lines of the sampled streams were never prefetched, the first at offset %0d",
                     degree, missing, lowest));
    if (useful < reads - allowed)
      fail($sformatf("degree %0d: PF_USEFUL %0d on %0d reads, below the %0d expected once the chains run", degree,
                     useful, reads, reads - allowed));
    if (sent < reads - allowed || sent > reads + DEPTH_PAGES * (depth + 1))
      fail($sformatf("degree %0d: PF_SENT %0d on %0d reads of one stream", degree, sent, reads));
  endtask

  task automatic turn_run(input int degree);
    longint earlier[COUNTERS];
    longint later[COUNTERS];
    longint unsigned pages[2];
    int depth;
    int first;
    int at_depth;
    longint reads;
    longint sent;

    depth = (degree + 3) / 4;
    csr_write(REG_DEGREE, 32'(degree));
    pages[0] = sampled_page();
    pages[1] = sampled_page();
    first = prefetch_log.size();
    read_counters(earlier);
    for (int offset = 0; offset < TURN_READS; offset++) begin
      foreach (pages[index]) begin
        push_request(HOST_READ, (pages[index] << 6) | longint'(offset));
        wait_lnk(16);
      end
    end
    drain(5000.0);
    read_counters(later);

    // The pages are read from line 0, so a page's last read before a prefetch is that many lines in.
    at_depth = 0;
    for (int entry = first; entry < prefetch_log.size(); entry++) begin
      foreach (pages[index]) begin
        if (page_of(prefetch_log[entry]) == pages[index]
            && int'(prefetch_log[entry] & 63) - (prefetch_log_reads[entry] - 1) == depth)
          at_depth++;
      end
    end
    reads = later[C_DEMAND_READS] - earlier[C_DEMAND_READS];
    sent = later[C_PF_SENT] - earlier[C_PF_SENT];
    $display("spp_depth: two streams in turn at degree %0d: %0d reads, PF_SENT %0d, PF_USEFUL %0d, PF_ATTACHES %0d, %0d prefetches %0d lines ahead",
             degree, reads, sent, later[C_PF_USEFUL] - earlier[C_PF_USEFUL],
             later[C_PF_ATTACHES] - earlier[C_PF_ATTACHES], at_depth, depth);
    $display("FIGURE spp_depth_turns%0d_sent %0d", degree, sent);
    if (2 * sent < reads)
      fail($sformatf("two sampled streams in turn at degree %0d: PF_SENT %0d on %0d reads, below half", degree, sent,
                     reads));
    if (2 * at_depth < reads)
      fail($sformatf("two sampled streams in turn at degree %0d: %0d prefetches %0d lines ahead of their read on %0d reads, below half",
                     degree, at_depth, depth, reads));
  endtask

  task automatic test_spp_depth();
    csr_write(REG_CTRL, 32'h5);
    csr_write(REG_SPP_SAMPLE, 32'd8);
    depth_run(4, 40);
    depth_run(12, 16);
    turn_run(4);
    turn_run(12);
    check_counters();
  endtask

  // SAMPLED STREAMS AGAINST UNSAMPLED
  // On a sampled page SPP's chain may take the depth plus DEPTH_STARTUP reads to get ahead, and meanwhile the page
  // may get less than best-offset gives. A sampled figure may fall short of best-offset's on unsampled pages by
  // that much on each page and no more.
  localparam int STREAM_SHORTFALL = AHEAD_PAGES * ((STREAM_DEGREE + 3) / 4 + DEPTH_STARTUP);

  task automatic judge_streams(input string test, input string counter, input string pages, input longint figure,
                               input longint reference);
    if (reference <= STREAM_SHORTFALL)
      fail($sformatf("%s: %s %0d on unsampled pages, too few to compare %s with", test, counter, reference, pages));
    else if (figure < reference - STREAM_SHORTFALL)
      fail($sformatf("%s: %s %0d on %s, below the %0d on unsampled pages less %0d for the chains to start", test,
                     counter, figure, pages, reference, STREAM_SHORTFALL));
  endtask

  // TWO SAMPLED STREAMS IN TURN
  // After best-offset has learned, pairs of pages are read in turn at one read every 4 link cycles in all, so
  // each stream is read every 8. The depth of 8 lines covers a read every 4 link cycles, so SPP's lookahead must
  // keep ahead of both streams of a sampled pair, and about as many of their reads must hit a prefetched line as
  // do under best-offset on the unsampled pairs.
  task automatic test_spp_pair();
    longint unsampled[COUNTERS];
    longint sampled[COUNTERS];
    learn_streams();
    csr_write(REG_CTRL, 32'h7);
    stream_pages("spp_pair", 1'b0, 2, 4, unsampled);
    stream_pages("spp_pair", 1'b1, 2, 4, sampled);
    $display("FIGURE spp_pair_useful %0d", sampled[C_PF_USEFUL]);
    $display("FIGURE spp_pair_unsampled_useful %0d", unsampled[C_PF_USEFUL]);
    judge_streams("spp_pair", "PF_USEFUL", "the sampled pairs", sampled[C_PF_USEFUL], unsampled[C_PF_USEFUL]);
    check_counters();
  endtask

  // ONE SAMPLED STREAM AT A READ EVERY 2 LINK CYCLES
  // After best-offset has learned, single streams at one read every 2 link cycles run through unsampled and then
  // sampled pages, and last through sampled pages with best-offset off. At this rate most prefetches are reached
  // late, so the prefetches sent are compared. Such a stream leaves about 1.4 pattern-table slots per read to
  // lookahead, more than the one step per read that keeps a chain in place, so SPP's chain must get ahead and send
  // about what best-offset sends. With SPP alone every prefetch comes from a chain ahead of its stream.
  task automatic test_spp_fast();
    longint unsampled[COUNTERS];
    longint sampled[COUNTERS];
    longint alone[COUNTERS];
    learn_streams();
    csr_write(REG_CTRL, 32'h7);
    stream_pages("spp_fast", 1'b0, 1, 2, unsampled);
    stream_pages("spp_fast", 1'b1, 1, 2, sampled);
    csr_write(REG_CTRL, 32'h5);
    stream_pages("spp_fast", 1'b1, 1, 2, alone);
    $display("FIGURE spp_fast_sent %0d", sampled[C_PF_SENT]);
    $display("FIGURE spp_fast_alone_sent %0d", alone[C_PF_SENT]);
    $display("FIGURE spp_fast_unsampled_sent %0d", unsampled[C_PF_SENT]);
    judge_streams("spp_fast", "PF_SENT", "sampled pages", sampled[C_PF_SENT], unsampled[C_PF_SENT]);
    judge_streams("spp_fast", "PF_SENT", "sampled pages with SPP alone", alone[C_PF_SENT], unsampled[C_PF_SENT]);
    check_counters();
  endtask

  // SPP PROPOSALS BEHIND A FULL CANDIDATE QUEUE
  // With PF_LIMIT at 0, three chains that run off the ends of their pages fill the candidate queue and the
  // output register of pfc_cand, and leave both chains idle. A chain then starts on a fresh page, so it is
  // chain 0, and its proposals back up in its two output places while budget remains. Once the cap is raised
  // and the page is read on, every line of the page from offset 2 must be sent exactly once. At degree 28 the
  // depth is 7 lines and each read adds 7 lines of budget, so the eight lines in hand cover the backed-up path.
  localparam int BACKLOG_DEGREE = 28;
  localparam int BACKLOG_FILLERS = 3;
  localparam int BACKLOG_LAST = 24;            // last line read on the backed-up page

  task automatic test_spp_backlog();
    longint unsigned pages[BACKLOG_FILLERS + 2];
    int starts[BACKLOG_FILLERS + 2];
    int sent[BACKLOG_FILLERS + 2][64];
    int first;
    int lowest;
    int missing;
    int repeated;
    int high;
    bit clash;

    // Page 0 teaches the pattern table, pages 1 to 3 fill the queue and the last page backs up.
    starts = '{40, 55, 55, 59, 0};
    foreach (pages[index]) begin
      do begin
        pages[index] = sampled_page();
        clash = 1'b0;
        for (int other = 0; other < index; other++)
          clash |= page_fold(pages[other]) == page_fold(pages[index]);
      end while (clash);
    end
    wait_walk();
    csr_write(REG_CTRL, 32'h5);
    csr_write(REG_SPP_SAMPLE, 32'd8);
    csr_write(REG_DEGREE, 32'(BACKLOG_DEGREE));

    // PATTERN TABLE
    for (int offset = starts[0]; offset < 64; offset++) begin
      push_request(HOST_READ, (pages[0] << 6) | longint'(offset));
      wait_lnk(8);
    end
    drain(5000.0);

    // QUEUE FILL
    // The fillers propose lines 57 to 63, 57 to 63 and 61 to 63, as many as the queue and the output register
    // hold. Each chain's step past line 63 ends it, so no filler line waits behind a held step.
    csr_write(REG_PF_LIMIT, 32'd0);
    first = prefetch_log.size();
    for (int index = 1; index <= BACKLOG_FILLERS; index++) begin
      push_request(HOST_READ, (pages[index] << 6) | longint'(starts[index]));
      wait_lnk(8);
      push_request(HOST_READ, (pages[index] << 6) | longint'(starts[index] + 1));
      wait_lnk(60);
    end

    // BACKED-UP CHAIN
    push_request(HOST_READ, pages[BACKLOG_FILLERS + 1] << 6);
    wait_lnk(8);
    push_request(HOST_READ, (pages[BACKLOG_FILLERS + 1] << 6) | 64'd1);
    wait_lnk(100);
    csr_write(REG_PF_LIMIT, 32'd24);
    drain(5000.0);
    for (int offset = 2; offset <= BACKLOG_LAST; offset++) begin
      push_request(HOST_READ, (pages[BACKLOG_FILLERS + 1] << 6) | longint'(offset));
      wait_lnk(8);
    end
    drain(5000.0);

    // LINES SENT
    foreach (sent[index, offset])
      sent[index][offset] = 0;
    for (int entry = first; entry < prefetch_log.size(); entry++) begin
      foreach (pages[index]) begin
        if (page_of(prefetch_log[entry]) == pages[index])
          sent[index][prefetch_log[entry] & 63]++;
      end
    end
    for (int index = 1; index < BACKLOG_FILLERS + 2; index++) begin
      missing = 0;
      repeated = 0;
      lowest = -1;
      high = (index <= BACKLOG_FILLERS) ? 63 : BACKLOG_LAST;
      for (int offset = starts[index] + 2; offset < 64; offset++) begin
        if (sent[index][offset] > 1)
          repeated++;
        if (offset <= high && sent[index][offset] == 0) begin
          missing++;
          if (lowest < 0)
            lowest = offset;
        end
      end
      $display("spp_backlog: page %0d, lines %0d to %0d: %0d never sent, %0d sent twice or more", index,
               starts[index] + 2, high, missing, repeated);
      if (missing > 0)
        fail($sformatf("spp_backlog: page %0d: %0d lines of the path from line %0d to %0d never sent, the first at offset %0d",
                       index, missing, starts[index] + 2, high, lowest));
      if (repeated > 0)
        fail($sformatf("spp_backlog: page %0d: %0d lines sent twice or more", index, repeated));
    end
    check_counters();
  endtask

  // COUNTERS ACROSS A CORE RESET
  // An op 10 read waits on mc_req with mc_req_ready low, so that MC_STALLS counts every core cycle. core_rst_n
  // falls a quarter core cycle after the core edge that raises ctl_clk_o, and in the second pass one core edge
  // later. Every stall before the fall must be counted. The next three edges come before the reset has reached
  // mc_req_valid for certain, so their stalls may count.
  task automatic test_rst_count();
    logic [31:0] counted_before;
    logic [31:0] counted_after;
    longint stalls;
    string side;
    for (int phase = 0; phase < 2; phase++) begin
      csr_read(REG_COUNTERS + 12'(4 * C_MC_STALLS), counted_before);
      mc_block = 1'b1;
      stalls = count_stalls;
      push_request(HOST_READ_NT, fresh_line());
      `BENCH_WAIT(count_stalls - stalls >= 21, 1000.0, "21 stall cycles on mc_req")
      @(posedge ctl_clk_o);
      if (phase == 1)
        @(posedge core_clk);
      #(core_period / 4.0);
      stalls = count_stalls - stalls;
      core_reset_for(45.0);
      mc_block = 1'b0;
      drain(3000.0);
      wait_core(40);
      csr_read(REG_COUNTERS + 12'(4 * C_MC_STALLS), counted_after);
      if (phase == 0)
        side = "after";
      else
        side = "before";
      $display("rst_count: core_rst_n fell just %s a rising edge of ctl_clk_o after %0d stall cycles, MC_STALLS rose by %0d",
               side, stalls, counted_after - counted_before);
      if (counted_after - counted_before < stalls || counted_after - counted_before > stalls + 3)
        fail($sformatf("MC_STALLS rose by %0d across a core reset just %s a ctl_clk_o rise, for %0d stalls before it and up to 3 after",
                       counted_after - counted_before, side, stalls));
    end
  endtask

  // BACK-TO-BACK RETURNS
  // A stream of 12 reads leaves prefetches of its page outstanding, some with a read attached, and ten op 10
  // reads follow. All are held, then returned back to back. Two prefetch returns without a read go first, so
  // that both fill lines are taken, and those with a read follow in every second place, so that they meet a
  // full fill buffer. The demand returns come last. With one response or none per return, the returns must be
  // taken at two in every three core cycles, counted from the edge that presents the first to the edge that
  // takes the last.
  task automatic test_return_burst();
    longint unsigned page;
    int order[$];
    int attached[$];
    int demands[$];
    int returns;
    int limit;
    longint demand_reads;
    bit has_read;
    csr_write(REG_CTRL, 32'h7);
    csr_write(REG_DEGREE, 32'd32);
    csr_write(REG_SPP_SAMPLE, 32'd15);
    wait_walk();
    do
      page = fresh_page();
    while (page_hash(page) == 4'hF);
    hold_page[page] = 1'b1;
    for (int offset = 0; offset < 12; offset++) begin
      push_request(HOST_READ, (page << 6) | longint'(offset));
      wait_lnk(10);
    end
    `BENCH_WAIT(pending_returns.size() == held_returns() && request_queue.size() == 0 && mc_req_valid !== 1'b1,
                2000.0, "the stream's demand returns")
    wait_core(100);
    csr_write(REG_PF_LIMIT, 32'd0);
    hold_all = 1'b1;
    demand_reads = count_mc_demands;
    for (int index = 0; index < 10; index++)
      push_request(HOST_READ_NT, fresh_line());
    `BENCH_WAIT(count_mc_demands - demand_reads == 10 && pending_returns.size() == held_returns()
                && mc_req_valid !== 1'b1, 2000.0, "the op 10 reads at the controller")
    wait_core(20);
    hold_all = 1'b0;
    hold_page.delete(page);

    // ORDER
    foreach (pending_returns[index]) begin
      BackendRead read;
      read = backend[pending_returns[index]];
      has_read = 1'b0;
      foreach (host_reads[tag]) begin
        if (host_reads[tag].line == read.line)
          has_read = 1'b1;
      end
      if (read.op != MC_PREFETCH)
        demands.push_back(pending_returns[index]);
      else if (has_read)
        attached.push_back(pending_returns[index]);
      else
        order.push_back(pending_returns[index]);
    end
    returns = order.size() + attached.size() + demands.size();
    $display("return_burst: %0d prefetch returns without a read, %0d with one, %0d demand returns", order.size(),
             attached.size(), demands.size());
    if (order.size() < 2 || attached.size() < 2 || demands.size() != 10)
      fail("setup: the held returns do not cover both fill lines, attached prefetches and ten demand reads");
    foreach (attached[index])
      order.insert(2 + 2 * index < order.size() ? 2 + 2 * index : order.size(), attached[index]);
    foreach (demands[index])
      order.push_back(demands[index]);

    // BURST
    burst_first = -1;
    burst_taken = 0;
    burst_on = 1'b1;
    foreach (order[index])
      release_return(order[index], core_cycle + 1 + index);
    `BENCH_WAIT(burst_taken >= returns, 2000.0, "the held returns to be taken")
    burst_on = 1'b0;
    limit = (3 * returns + 1) / 2;
    $display("FIGURE return_burst_cycles %0d", burst_last - burst_first + 1);
    $display("return_burst: %0d returns taken in %0d core cycles, at most %0d allowed", burst_taken,
             burst_last - burst_first + 1, limit);
    if (burst_last - burst_first + 1 > limit)
      fail($sformatf("%0d back-to-back returns took %0d core cycles, more than %0d at two in every three",
                     burst_taken, burst_last - burst_first + 1, limit));
    csr_write(REG_PF_LIMIT, 32'd24);
    drain(3000.0);
    check_counters();
  endtask

  // FILLS IN EVERY SET
  // Best-offset alone at degree 8 prefetches ahead of sequential streams through three pages, so its lines
  // fill every set from its offset up. A read one every 16 link cycles comes long after the fill of its line,
  // so every prefetched line must be found in the buffer and none may also be read from the backend.
  localparam int FILL_PAGES = 3;

  task automatic test_set_fill();
    longint earlier[COUNTERS];
    longint later[COUNTERS];
    longint unsigned pages[FILL_PAGES];
    longint unsigned line;
    bit filled[64];
    int first;
    int sets;
    int repeated;
    wait_walk();
    train_bop();
    csr_write(REG_DEGREE, 32'd8);
    first = prefetch_log.size();
    read_counters(earlier);
    foreach (pages[index]) begin
      pages[index] = fresh_page();
      for (int offset = 0; offset < 64; offset++) begin
        push_request(HOST_READ, (pages[index] << 6) | longint'(offset));
        wait_lnk(16);
      end
    end
    drain(5000.0);
    read_counters(later);

    filled = '{default: 1'b0};
    repeated = 0;
    for (int entry = first; entry < prefetch_log.size(); entry++) begin
      line = prefetch_log[entry];
      foreach (pages[index]) begin
        if (page_of(line) != pages[index])
          continue;
        filled[line & 63] = 1'b1;
        if (backend_demands_of(line) > 0)
          repeated++;
      end
    end
    sets = 0;
    foreach (filled[set])
      sets += int'(filled[set]);
    $display("set_fill: %0d prefetches into %0d sets, BUFFER_HITS %0d, PF_USEFUL %0d, %0d prefetched lines also read from the backend",
             later[C_PF_SENT] - earlier[C_PF_SENT], sets, later[C_BUFFER_HITS] - earlier[C_BUFFER_HITS],
             later[C_PF_USEFUL] - earlier[C_PF_USEFUL], repeated);
    $display("FIGURE set_fill_rereads %0d", repeated);
    if (sets < 60)
      fail($sformatf("the streams' prefetches reached only %0d sets", sets));
    if (repeated > 0)
      fail($sformatf("%0d prefetched lines of the streams were also read from the backend", repeated));
    check_counters();
  endtask

  // PREFETCH REACH
  // A prefetch's distance is its line offset less that of the stream's latest read when it was sent.
  task automatic tally_reach(input int distance, input int reach, inout int counted, inout int far,
                             inout int deepest);
    counted++;
    if (distance > deepest)
      deepest = distance;
    if (distance > reach)
      far++;
  endtask

  task automatic judge_reach(input string test, input string pages, input int reach, input int counted,
                             input int far, input int deepest);
    $display("%s: %0d prefetches %s, %0d more than %0d lines ahead, the farthest %0d", test, counted, pages, far,
             reach, deepest);
    $display("FIGURE %s_far %0d", test, far);
    if (counted == 0)
      fail($sformatf("no prefetch %s", pages));
    if (far > 0)
      fail($sformatf("%0d prefetches %s more than %0d lines ahead of the read, the farthest %0d", far, pages, reach,
                     deepest));
  endtask

  // SPP OWNERSHIP OF A SAMPLED PAGE
  // Best-offset learns from stride-two streams, so its offset is even. Then both prefetchers run at degree 16
  // on sequential streams through sampled pages whose page number has bit 12 clear. Once SPP has proposed a
  // line of such a page, best-offset triggers there are left to SPP, whose chain stays within four lines of
  // the base. From the eighth read of a page on, no prefetch may be more than five lines ahead of the read.
  localparam int OWNER_PAGES = 6;
  localparam int OWNER_REACH = 5;

  task automatic test_spp_owner();
    longint unsigned pages[OWNER_PAGES];
    int first;
    int far;
    int counted;
    int deepest;
    int distance;
    wait_walk();
    train_bop();
    csr_write(REG_DEGREE, 32'd16);
    csr_write(REG_SPP_SAMPLE, 32'd8);
    csr_write(REG_CTRL, 32'h7);
    first = prefetch_log.size();
    foreach (pages[index]) begin
      do
        pages[index] = sampled_page();
      while (pages[index][12]);
      for (int offset = 0; offset < 64; offset++) begin
        push_request(HOST_READ, (pages[index] << 6) | longint'(offset));
        wait_lnk(16);
      end
    end
    drain(5000.0);

    far = 0;
    counted = 0;
    deepest = 0;
    for (int entry = first; entry < prefetch_log.size(); entry++) begin
      foreach (pages[index]) begin
        if (page_of(prefetch_log[entry]) != pages[index] || prefetch_log_reads[entry] < 8)
          continue;
        distance = int'(prefetch_log[entry] & 63) - (prefetch_log_reads[entry] - 1);
        tally_reach(distance, OWNER_REACH, counted, far, deepest);
      end
    end
    judge_reach("spp_owner", "on the sampled pages after their eighth read", OWNER_REACH, counted, far, deepest);
    check_counters();
  endtask

  // SPP PATH CONFIDENCE
  // SPP alone at degree 32 follows streams whose deltas are one or two lines at random, so a signature predicts
  // its next delta about half the time. The first half of the pages trains the tables, and the second half is
  // checked. The bench keeps its own copy of both tables, trained on the same reads, and walks a chain from
  // every read of a checked page, with the path confidence and the depth of eight steps. No prefetch may lie
  // beyond the farthest line of the walks from the page's reads so far. A fixed reach would not hold, because
  // a row that training saw with a single delta, as at the start of a page, gives a step confidence of 1.0,
  // and a chain through such rows can run the full depth.
  localparam int CONF_PAGES = 8;
  localparam int CONF_DEPTH = 8;

  // SPP tables, as trained
  bit mirror_valid[256];
  int mirror_tag[256];
  int mirror_offset[256];
  int mirror_signature[256];
  int mirror_delta[256][4];
  int mirror_count[256][4];
  int mirror_total[256];

  function automatic void mirror_clear();
    foreach (mirror_valid[row]) begin
      mirror_valid[row] = 1'b0;
      mirror_total[row] = 0;
      foreach (mirror_count[row][slot]) begin
        mirror_delta[row][slot] = 0;
        mirror_count[row][slot] = 0;
      end
    end
  endfunction

  function automatic int pattern_row(input int signature);
    return (signature & 255) ^ (signature >> 8);
  endfunction

  function automatic int next_signature(input int signature, input int delta);
    return ((signature << 3) ^ (delta & 127)) & 4095;
  endfunction

  // Counts are halved when the row total is full, and a new delta replaces the least counted slot.
  function automatic void mirror_learn(input int signature, input int delta);
    int row;
    int match;
    int victim;
    bit halve;
    row = pattern_row(signature);
    match = -1;
    victim = 0;
    for (int slot = 0; slot < 4; slot++) begin
      if (match < 0 && mirror_count[row][slot] != 0 && mirror_delta[row][slot] == delta)
        match = slot;
      if (mirror_count[row][slot] < mirror_count[row][victim])
        victim = slot;
    end
    halve = mirror_total[row] == 15;
    if (halve) begin
      mirror_total[row] = mirror_total[row] >> 1;
      for (int slot = 0; slot < 4; slot++)
        mirror_count[row][slot] = mirror_count[row][slot] >> 1;
    end
    mirror_total[row]++;
    if (match >= 0) begin
      mirror_count[row][match]++;
    end else begin
      mirror_delta[row][victim] = delta;
      mirror_count[row][victim] = 1;
    end
  endfunction

  // Trains on a read and returns the farthest offset of a chain from it, or the read's own offset when its
  // training misses the signature table.
  function automatic int mirror_train(input longint unsigned page, input int offset);
    int row;
    int tag;
    int delta;
    int signature;
    int confidence;
    int reach;
    int best;
    row = int'(page_fold(page));
    tag = int'((page >> 8) & 40'h1FFF);
    if (!mirror_valid[row] || mirror_tag[row] != tag) begin
      mirror_valid[row] = 1'b1;
      mirror_tag[row] = tag;
      mirror_offset[row] = offset;
      mirror_signature[row] = 0;
      return offset;
    end
    signature = mirror_signature[row];
    delta = offset - mirror_offset[row];
    if (delta != 0) begin
      mirror_learn(signature, delta);
      signature = next_signature(signature, delta);
    end
    mirror_offset[row] = offset;
    mirror_signature[row] = signature;

    // WALK
    confidence = 256;
    reach = offset;
    for (int step = 0; step < CONF_DEPTH; step++) begin
      row = pattern_row(signature);
      best = 0;
      for (int slot = 1; slot < 4; slot++) begin
        if (mirror_count[row][slot] > mirror_count[row][best])
          best = slot;
      end
      if (mirror_count[row][best] == 0)
        break;
      confidence = confidence * (16 * mirror_count[row][best] / mirror_total[row]) / 16;
      if (confidence < 64 || reach + mirror_delta[row][best] < 0 || reach + mirror_delta[row][best] > 63)
        break;
      reach += mirror_delta[row][best];
      signature = next_signature(signature, mirror_delta[row][best]);
    end
    return reach;
  endfunction

  task automatic test_spp_conf();
    longint unsigned pages[CONF_PAGES];
    int offsets[CONF_PAGES][$];
    int reaches[CONF_PAGES][$];
    int offset;
    int reach;
    int step_reach;
    int first;
    int far;
    int counted;
    int deepest;
    int distance;
    int beyond;
    wait_walk();
    mirror_clear();
    csr_write(REG_CTRL, 32'h5);
    csr_write(REG_SPP_SAMPLE, 32'd8);
    csr_write(REG_DEGREE, 32'd32);
    first = prefetch_log.size();
    foreach (pages[index]) begin
      pages[index] = sampled_page();
      offset = 0;
      reach = 0;
      while (offset < 64) begin
        offsets[index].push_back(offset);
        step_reach = mirror_train(pages[index], offset);
        if (step_reach > reach)
          reach = step_reach;
        reaches[index].push_back(reach);
        push_request(HOST_READ, (pages[index] << 6) | longint'(offset));
        wait_lnk(16);
        offset += chance(test_random, 50) ? 2 : 1;
      end
    end
    drain(5000.0);

    far = 0;
    counted = 0;
    deepest = 0;
    beyond = 0;
    for (int entry = first; entry < prefetch_log.size(); entry++) begin
      for (int index = CONF_PAGES / 2; index < CONF_PAGES; index++) begin
        if (page_of(prefetch_log[entry]) != pages[index] || prefetch_log_reads[entry] < 1)
          continue;
        counted++;
        distance = int'(prefetch_log[entry] & 63) - offsets[index][prefetch_log_reads[entry] - 1];
        if (distance > deepest)
          deepest = distance;
        if (int'(prefetch_log[entry] & 63) > reaches[index][prefetch_log_reads[entry] - 1]) begin
          far++;
          beyond = int'(prefetch_log[entry] & 63) - reaches[index][prefetch_log_reads[entry] - 1];
        end
      end
    end
    $display("spp_conf: %0d prefetches on the pages read after SPP's training, %0d beyond the walks, the farthest %0d lines ahead of the read",
             counted, far, deepest);
    $display("FIGURE spp_conf_far %0d", far);
    if (counted == 0)
      fail("no prefetch on the pages read after SPP's training");
    if (far > 0)
      fail($sformatf("%0d prefetches on the pages read after SPP's training beyond the walks from their reads, the last by %0d lines",
                     far, beyond));
    check_counters();
  endtask

  // The spp run replays both traces after its directed part, each from a core and ctl reset, so that each trace
  // meets empty tables, the reset settings and cleared counters, as the model does.
  task automatic restart_slice();
    pulse_core_reset();
    wait_core(20);
    ctl_rst_n = 1'b0;
    #(RESET_WIDTH * 2.0);
    ctl_rst_n = 1'b1;
    restart_counts();
    repeat (8) @(posedge ctl_clk_o);
  endtask

  // SETTINGS OF A RUN'S START
  // A test may end with the models stopped, the slice in test mode, a setting of its own in force or a reset that
  // lost reads. A test joined after it gets the bench settings of a run's start back before the slice restarts.
  task automatic restore_settings();
    // Test mode is left under all three resets, because the root muxes change clock there.
    if (test_mode) begin
      core_rst_n = 1'b0;
      ctl_rst_n = 1'b0;
      lnk_rst_n = 1'b0;
      wait_core(4);
      test_mode = 1'b0;
      scan_en = 1'b0;
      edge_watch = 1'b0;
      hands_off = 1'b0;
      tst_running = 1'b0;
      core_reset_for(RESET_WIDTH);
      lnk_rst_n = 1'b1;
      #(RESET_WIDTH);
      ctl_rst_n = 1'b1;
      repeat (8) @(posedge ctl_clk_o);
    end
    armed = 1'b1;

    // host and controller models
    rsp_ready_pct = 100;
    request_gap_pct = 0;
    mc_ready_pct = 100;
    mc_block = 1'b0;
    latency_min = return_latency;
    latency_max = return_latency;
    rsp_gap_pct = 0;
    keep_stale = 1'b0;
    no_prefetch = 1'b0;
    block_prefetch = 1'b0;
    hold_all = 1'b0;
    hold_page.delete();
    zero_window = -1;
    axi_wait_pct = 0;

    // traffic
    traffic = TRAFFIC_OFF;
    pool_lines.delete();
    pool_write_pct = 35;
    offset_limit = 64;
    mixed_writes = 1'b1;
    miss_op = HOST_READ;

    // tallies of tests that may run again
    spp_pages.delete();
    spp_start.delete();
    spp_delta.delete();
    policy_degrees.delete();
    drain(5000.0);

    // The slice's counters start over at the ctl reset that follows, with nothing in flight.
    lossy_reset = 1'b0;
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "allmiss": test_allmiss();
      "sameline": test_sameline();
      "fill": test_fill();
      "rst_core": test_rst_core();
      "rst_lnk": test_rst_lnk();
      "rst_ctl": test_rst_ctl();
      "csr": test_csr();
      "limit": test_limit();
      "tuner": test_tuner();
      "spp": begin
        test_spp();
        restart_slice();
        test_prefetch();
        restart_slice();
        test_best_offset();
      end
      "prefetch": test_prefetch();
      "bop": test_best_offset();
      "random": test_random_traffic();
      "bubble": test_bubble();
      "spp_ahead": test_spp_ahead();
      "spp_depth": test_spp_depth();
      "rst_count": test_rst_count();
      "return_burst": test_return_burst();
      "testmode": test_testmode();
      "set_fill": test_set_fill();
      "spp_owner": test_spp_owner();
      "spp_conf": test_spp_conf();
      "spp_pair": test_spp_pair();
      "spp_fast": test_spp_fast();
      "spp_backlog": test_spp_backlog();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN
  initial begin : main
    string tests[$];
    string part;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    host_random = mix64(64'd11 * longint'(seed));
    response_random = mix64(64'd13 * longint'(seed));
    controller_random = mix64(64'd17 * longint'(seed));
    traffic_random = mix64(64'd19 * longint'(seed));
    test_random = mix64(64'd23 * longint'(seed));
    return_latency = $rtoi(ROUND_TRIP_NS / core_period + 0.5);
    latency_min = return_latency;
    latency_max = return_latency;
    $display("test %s, seed %0d, core period %0.3f ns, controller round trip %0d core cycles", test_name, seed,
             core_period, return_latency);

    // INITIAL RESET
    // The ctl clock runs only once the core is out of reset, so ctl_rst_n is held until it has ticked.
    #(RESET_WIDTH);
    core_rst_n = 1'b1;
    lnk_rst_n = 1'b1;
    #(RESET_WIDTH);
    ctl_rst_n = 1'b1;
    repeat (8) @(posedge ctl_clk_o);
    armed = 1'b1;
    wait_core(4);

    // A run may name several tests, separated by commas. Each but the first starts from the bench's settings at
    // the start of a run and a core and ctl reset.
    part = "";
    foreach (test_name[index]) begin
      if (test_name[index] == ",") begin
        tests.push_back(part);
        part = "";
      end else begin
        part = {part, string'(test_name[index])};
      end
    end
    tests.push_back(part);
    foreach (tests[index]) begin
      if (index > 0) begin
        restore_settings();
        restart_slice();
      end
      run_test(tests[index]);
    end

    if (host_reads.size() > 0)
      fail($sformatf("%0d reads were never answered", host_reads.size()));
    $display("test %s: %0d reads, %0d writes, %0d responses, %0d backend reads, %0d prefetches, %0.0f ns",
             test_name, count_reads, count_writes, count_responses, count_mc_demands, count_mc_prefetches, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

  // WATCHDOG
  initial begin : watchdog
    #(150000.0);
    fail("watchdog: the run did not finish in 150 us of simulated time");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
