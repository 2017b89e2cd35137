// Cluster top-level testbench
`timescale 1ns/1ps

module pf_cluster_tb;
  import pf_tb_pkg::*;

  localparam int ENGINES = pf_pkg::NUM_ENGINES;
  localparam int CONTEXTS = pf_pkg::NUM_CONTEXTS;
  localparam int CHAINS = pf_pkg::SCAN_CHAINS;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_RUN_EN = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_ERROR = 12'h00C;
  localparam bit [11:0] REG_UNKNOWN = 12'h010;
  localparam bit [11:0] REG_DEFAULT = 12'h014;
  localparam bit [11:0] REG_TBL_SEL = 12'h020;
  localparam bit [11:0] REG_TBL_ADDR = 12'h024;
  localparam bit [11:0] REG_TBL_WLO = 12'h028;
  localparam bit [11:0] REG_TBL_WHI = 12'h02C;
  localparam bit [11:0] REG_TBL_CMD = 12'h030;
  localparam bit [11:0] REG_TBL_RLO = 12'h038;
  localparam bit [11:0] REG_TBL_RHI = 12'h03C;
  localparam bit [11:0] REG_PERF_CTRL = 12'h040;
  localparam bit [11:0] REG_PERF_BYTES = 12'h044;
  localparam bit [11:0] REG_PERF_CYCLES = 12'h048;
  localparam bit [11:0] REG_RANGE = 12'h100;
  localparam bit [11:0] REG_ROOT = 12'h200;
  localparam bit [31:0] ID_VALUE = 32'h5046_0100;

  // beat orders and ready modes
  localparam int ORDER_ROUND = 0;
  localparam int ORDER_RANDOM = 1;
  localparam int ORDER_BURST = 2;
  localparam int ORDER_PLAN = 3;
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;

  // DUT ports
  logic clk;
  logic rst_n;
  logic hdr_valid;
  wire hdr_ready;
  logic [15:0] hdr_flow;
  logic [7:0] hdr_proto;
  logic [15:0] hdr_dport;
  logic pay_valid;
  wire pay_ready;
  logic [63:0] pay_data;
  logic [15:0] pay_flow;
  logic pay_last;
  logic [2:0] pay_bytes;
  wire cand_valid;
  logic cand_ready;
  wire [47:0] cand_data;
  logic [527:0] ps_in;
  wire [527:0] ps_out;
  logic pclk;
  logic presetn;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  pf_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_flow(hdr_flow),
    .hdr_proto(hdr_proto),
    .hdr_dport(hdr_dport),
    .pay_valid(pay_valid),
    .pay_ready(pay_ready),
    .pay_data(pay_data),
    .pay_flow(pay_flow),
    .pay_last(pay_last),
    .pay_bytes(pay_bytes),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .ps_in(ps_in),
    .ps_out(ps_out),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_root = "tests/cases";
  int seed = 1;
  real clk_period = 0.943;
  real pclk_period = 5.0;
  real reset_min_ns;
  longint watchdog_ns = 400_000;

  // outcome
  int errors = 0;
  int notes_shown = 0;
  longint cycle = 0;
  longint pclk_cycle = 0;

  // Verdict helpers
  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("BENCH ERROR %0t ns cycle %0d: %s", $time, cycle, text);
    else if (errors == 31)
      $display("BENCH ERROR further errors not shown");
  endfunction

  task automatic fatal(string text);
    $display("BENCH ERROR %0t ns cycle %0d: %s", $time, cycle, text);
    $display("BENCH FAIL %0d errors, stopped: %s", errors + 1, text);
    $finish;
  endtask

  function automatic void progress(string text);
    $display("[%0t ns] %s", $time, text);
  endfunction

  // Clocks
  // The core clock alternates 471 and 472 ps halves to give exactly 943 ps at 1 ps resolution.
  initial begin
    real high_half;
    real low_half;
    clk = 0;
    if ($value$plusargs("period_ns=%f", clk_period) == 0)
      clk_period = 0.943;
    high_half = $floor(clk_period * 500.0) / 1000.0;
    low_half = clk_period - high_half;
    #(0.3);
    forever begin
      #(low_half) clk = 1;
      #(high_half) clk = 0;
    end
  end

  // The APB clock runs 1 ps slow and starts at an odd phase, so it slides across the core clock.
  // Bulk table loads and the register set-up of the traffic runs switch it to 0.4 ns. An access
  // then takes little more than its core-clock cycles, and at 5 ns the loads take most of a run.
  // +apb_slow keeps it at 5 ns throughout, as for the power run, which may not clock faster than
  // the signed-off period.
  bit apb_fast = 0;
  bit apb_slow_only = 0;

  initial begin
    apb_slow_only = $test$plusargs("apb_slow");
    pclk = 0;
    pclk_period = 5.001;
    #(1.737);
    forever begin
      #(apb_fast && !apb_slow_only ? 0.200 : 2.500) pclk = 1;
      #(apb_fast && !apb_slow_only ? 0.201 : 2.501) pclk = 0;
    end
  end

  always @(posedge pclk)
    pclk_cycle++;

  // Watchdog
  initial begin
    #1;
    while ($time < watchdog_ns)
      #(1000);
    fatal($sformatf("watchdog: test %s still running at %0d ns", test_name, watchdog_ns));
  end

  // ---------------------------------------------------------------
  // Core side agent

  pf_flow waiting[$];
  pf_flow open_flows[$];
  pf_flow live[$];
  pf_flow every_flow[$];
  pf_flow header_flow;
  pf_flow beat_flow;
  bit beat_raw;

  // A header or beat on offer has its own flag. Verilator 5.046 drops a comparison of a class
  // handle with null from some compound conditions: (beat_flow != null || beat_raw) became a test
  // of beat_raw alone, so a stalled beat was replaced by the next one.
  bit header_held = 0;
  bit beat_held = 0;
  int flow_count = 0;

  typedef struct {
    bit [15:0] tag;
    bit [63:0] data;
    bit last;
    bit [2:0] count;
  } raw_beat_t;
  raw_beat_t raw_beats[$];

  // agent settings
  bit started = 0;
  bit traffic_on = 0;
  bit hold_headers = 0;
  bit hold_beats = 0;
  int max_open = 1000;
  int header_gap = 0;
  int beat_gap = 0;
  int beat_order = ORDER_ROUND;
  pf_flow burst_flow;
  int burst_left = 0;
  pf_flow beat_plan[$];
  int ready_mode = READY_HIGH;
  int ready_pct = 100;
  bit ready_held = 1;
  bit auto_flows = 0;
  int auto_min_length = 1;
  int auto_max_length = 300;
  int match_rate = 20;
  int first_beat_delay = 0;
  bit end_in_match = 0;

  // agent counters
  longint headers_taken = 0;
  longint beats_taken = 0;
  longint bytes_taken = 0;
  longint records_taken = 0;
  longint last_header_cycle = 0;
  longint header_gap_shortest = 1 << 30;
  int unknown_expected = 0;
  bit unknown_flag = 0;
  int reset_edges = 0;
  int release_edges = 1000;
  int resets_seen = 0;
  bit powered_up = 0;
  int round_robin = 0;
  longint pay_stall_run = 0;
  longint pay_stall_longest = 0;

  bit tag_used [65536];

  // pass-through history
  bit [527:0] ps_past [2];
  int ps_edges = 0;
  int ps_mismatches = 0;

  function automatic bit [15:0] fresh_tag();
    bit [15:0] tag;
    do
      tag = 16'($urandom);
    while (tag_used[tag]);
    tag_used[tag] = 1;
    return tag;
  endfunction

  function automatic bit tag_open(bit [15:0] tag);
    foreach (open_flows[i])
      if (open_flows[i].tag == tag)
        return 1;
    return 0;
  endfunction

  // Payload with match strings of the flow's likely group mixed in
  byte unsigned match_cache [int][$];

  function automatic void matches_of(bit [9:0] root, ref byte unsigned bytes[$]);
    if (!match_cache.exists(int'(root))) begin
      byte unsigned found[$];
      match_string(root, found);
      match_cache[int'(root)] = found;
    end
    bytes = match_cache[int'(root)];
  endfunction

  function automatic void fill_payload(pf_flow flow, int length, int rate);
    byte unsigned bytes[$];
    byte unsigned pattern[$];
    matches_of(root_of[group_of(flow.proto, flow.dport)], pattern);
    while (bytes.size() < length) begin
      if (pattern.size() > 0 && $urandom_range(999) < rate) begin
        int cut = $urandom_range(3) == 0 ? $urandom_range(pattern.size()) : pattern.size();
        for (int i = 0; i < cut; i++)
          bytes.push_back(pattern[i]);
      end else begin
        bytes.push_back(8'($urandom));
      end
    end
    while (bytes.size() > length)
      void'(bytes.pop_back());
    flow.set_data(bytes);
  endfunction

  // Header that hits a range entry more often than not
  function automatic void pick_header(output bit [7:0] proto, output bit [15:0] dport);
    int n = $urandom_range(23);
    if (range_cfg[n][0] && $urandom_range(99) < 60) begin
      proto = range_cfg[n][23:16];
      dport = 16'($urandom_range(int'(range_ports[n][31:16]), int'(range_ports[n][15:0])));
    end else begin
      int choice = $urandom_range(3);
      proto = choice == 0 ? 8'd6 : choice == 1 ? 8'd17 : choice == 2 ? 8'd1 : 8'($urandom);
      dport = 16'($urandom);
    end
  endfunction

  // Put a match string of the flow's group at its end, where it fits, so that the flow usually
  // ends in a match state and needs a final read
  function automatic void end_with_match(pf_flow flow);
    byte unsigned pattern[$];
    byte unsigned bytes[$];
    matches_of(root_of[group_of(flow.proto, flow.dport)], pattern);
    if (pattern.size() == 0 || pattern.size() > flow.data.size())
      return;
    for (int i = 0; i < flow.data.size() - pattern.size(); i++)
      bytes.push_back(flow.data[i]);
    flow.set_data({bytes, pattern});
  endfunction

  function automatic pf_flow new_flow(int length, int rate);
    bit [7:0] proto;
    bit [15:0] dport;
    bit [15:0] tag;
    pf_flow flow;
    pick_header(proto, dport);
    // Draw the tag on its own line: Verilator passes 0 for a function call among a constructor's arguments.
    tag = fresh_tag();
    flow = new(flow_count++, tag, proto, dport);
    fill_payload(flow, length, rate);
    if (end_in_match)
      end_with_match(flow);
    return flow;
  endfunction

  function automatic void queue_flow(pf_flow flow);
    waiting.push_back(flow);
    every_flow.push_back(flow);
  endfunction

  function automatic void queue_random_flows(int count, int min_length, int max_length, int rate);
    for (int i = 0; i < count; i++)
      queue_flow(new_flow($urandom_range(max_length, min_length), rate));
  endfunction

  function automatic int open_count();
    return open_flows.size() + int'(header_held);
  endfunction

  function automatic bit traffic_done();
    return waiting.size() == 0 && !header_held && open_flows.size() == 0 && raw_beats.size() == 0 && !beat_held && !beat_raw;
  endfunction

  // Check one record against the flow that owes it
  function automatic void take_record(bit [47:0] data);
    bit [15:0] rule = data[47:32];
    bit [15:0] tag = data[31:16];
    bit [15:0] offset = data[15:0];
    pf_flow flow;
    int at = -1;
    records_taken++;
    foreach (live[i]) begin
      if (live[i].tag == tag) begin
        at = i;
        break;
      end
    end
    if (at < 0) begin
      fail($sformatf("record rule %0d flow %04h offset %0d names no live flow", rule, tag, offset));
      return;
    end
    flow = live[at];
    if (flow.owed.size() == 0) begin
      fail($sformatf("record rule %0d flow %04h offset %0d: flow owes nothing (%0d records so far)", rule, tag, offset, flow.records));
      return;
    end
    if (flow.owed[0].rule != rule || flow.owed[0].offset != offset) begin
      int found = -1;
      foreach (flow.owed[i]) begin
        if (flow.owed[i].rule == rule && flow.owed[i].offset == offset) begin
          found = i;
          break;
        end
      end
      fail($sformatf("record rule %0d flow %04h offset %0d: expected rule %0d offset %0d next%s", rule, tag, offset,
                     flow.owed[0].rule, flow.owed[0].offset, found < 0 ? ", and it is owed nowhere" : ", it comes early"));
      if (found < 0)
        return;
      for (int i = 0; i < found; i++)
        void'(flow.owed.pop_front());
    end
    void'(flow.owed.pop_front());
    flow.records++;
    flow.seen.push_back({rule, offset});
    if (flow.finished())
      live.delete(at);
  endfunction

  function automatic void take_header();
    if (headers_taken > 0 && cycle - last_header_cycle < header_gap_shortest)
      header_gap_shortest = cycle - last_header_cycle;
    last_header_cycle = cycle;
    header_flow.start(cycle);
    headers_taken++;
    live.push_back(header_flow);
    if (header_flow.beats > 0)
      open_flows.push_back(header_flow);
    header_flow = null;
    header_held = 0;
  endfunction

  function automatic void take_beat();
    if (beat_raw) begin
      bit known = 0;
      foreach (open_flows[i])
        if (open_flows[i].tag == pay_flow)
          known = 1;
      if (known)
        fail($sformatf("bench fault: raw beat with live tag %04h", pay_flow));
      unknown_expected++;
      unknown_flag = 1;
      beat_raw = 0;
      beats_taken++;
      return;
    end
    bytes_taken += beat_flow.beats_sent == beat_flow.beats - 1 ? beat_flow.data.size() - 8 * beat_flow.beats_sent : 8;
    beat_flow.take_beat(cycle);
    beats_taken++;
    if (beat_flow.complete()) begin
      foreach (open_flows[i]) begin
        if (open_flows[i] == beat_flow) begin
          open_flows.delete(i);
          break;
        end
      end
      if (beat_flow.finished()) begin
        foreach (live[i]) begin
          if (live[i] == beat_flow) begin
            live.delete(i);
            break;
          end
        end
      end
    end
    beat_flow = null;
    beat_held = 0;
  endfunction

  // Drop every flow inside the cluster, as a core reset does
  function automatic void flush_flows();
    foreach (live[i])
      live[i].dropped = 1;
    live.delete();
    open_flows.delete();
    burst_flow = null;
    burst_left = 0;
    beat_plan.delete();
    if (beat_held) begin
      beat_flow = null;
      beat_held = 0;
      beat_raw = 1;
    end
    unknown_expected = 0;
    unknown_flag = 0;
  endfunction

  task automatic drive_header();
    if (header_held)
      return;
    hdr_valid <= 0;
    if (!traffic_on || hold_headers || waiting.size() == 0)
      return;
    if (open_count() >= max_open)
      return;
    if (header_gap > 0 && $urandom_range(99) < header_gap)
      return;
    if (tag_open(waiting[0].tag))
      return;
    header_flow = waiting.pop_front();
    header_held = 1;
    hdr_valid <= 1;
    hdr_flow <= header_flow.tag;
    hdr_proto <= header_flow.proto;
    hdr_dport <= header_flow.dport;
  endtask

  task automatic present_beat(pf_flow flow);
    int n = flow.beats_sent;
    bit [63:0] word = flow.beat_data(n);
    bit last = n == flow.beats - 1;
    // fill the bytes past the end with noise, which the cluster must ignore
    if (last && flow.data.size() % 8 != 0)
      for (int i = flow.data.size() % 8; i < 8; i++)
        word[8*i +: 8] = 8'($urandom);
    beat_flow = flow;
    beat_held = 1;
    pay_valid <= 1;
    pay_flow <= flow.tag;
    pay_data <= word;
    pay_last <= last;
    pay_bytes <= last ? flow.beat_bytes(n) : 3'($urandom);
  endtask

  // Pick the next beat to offer, or none
  function automatic pf_flow pick_beat();
    pf_flow choice;
    if (beat_order == ORDER_BURST && burst_flow != null && burst_left > 0)
      if (burst_flow.accepted && !burst_flow.complete())
        choice = burst_flow;
    if (choice != null) begin
      burst_left--;
    end else if (beat_order == ORDER_PLAN) begin
      if (beat_plan.size() > 0)
        choice = beat_plan.pop_front();
    end else if (open_flows.size() == 0) begin
      choice = null;
    end else if (beat_order == ORDER_RANDOM) begin
      choice = open_flows[$urandom_range(open_flows.size() - 1)];
    end else begin
      for (int i = 0; i < open_flows.size() && choice == null; i++) begin
        round_robin = round_robin % open_flows.size();
        if (open_flows[round_robin].beats_sent < open_flows[round_robin].beat_limit &&
            cycle - open_flows[round_robin].accept_cycle >= first_beat_delay)
          choice = open_flows[round_robin];
        round_robin++;
      end
    end
    if (choice != null && choice.beats_sent >= choice.beat_limit)
      choice = null;
    return choice;
  endfunction

  // keep a beat on offer until it is taken
  task automatic drive_beat();
    pf_flow choice;
    if (!beat_held && !beat_raw) begin
      pay_valid <= 0;
      if (traffic_on && !hold_beats && !(beat_gap > 0 && $urandom_range(99) < beat_gap)) begin
        if (raw_beats.size() > 0) begin
          raw_beat_t raw = raw_beats.pop_front();
          beat_raw = 1;
          pay_valid <= 1;
          pay_flow <= raw.tag;
          pay_data <= raw.data;
          pay_last <= raw.last;
          pay_bytes <= raw.count;
        end else begin
          choice = pick_beat();
          if (choice != null)
            present_beat(choice);
        end
      end
    end
  endtask

  task automatic drive_ready();
    case (ready_mode)
      READY_HIGH: cand_ready <= 1;
      READY_RANDOM: cand_ready <= $urandom_range(99) < ready_pct;
      default: cand_ready <= ready_held;
    endcase
  endtask

  task automatic drive_passthrough();
    bit [527:0] word;
    for (int i = 0; i < 17; i++)
      word[32*i +: 32] = $urandom;
    ps_in <= word;
  endtask

  // ps_out must show the value that ps_in had two edges ago
  function automatic void check_passthrough();
    if (ps_edges >= 2 && ps_out !== ps_past[1]) begin
      ps_mismatches++;
      if (ps_mismatches <= 3)
        fail($sformatf("ps_out differs from ps_in two cycles earlier (%0d bits)", $countones(ps_out ^ ps_past[1])));
    end
    ps_past[1] = ps_past[0];
    ps_past[0] = ps_in;
    ps_edges++;
  endfunction

  // A beat on offer must stay unchanged until it is taken
  bit beat_stalled = 0;
  bit [83:0] stalled_beat;
  longint beat_changes = 0;

  function automatic void check_beat_held();
    bit [83:0] offered = {pay_flow, pay_last, pay_bytes, pay_data};
    if (beat_stalled && (!pay_valid || offered != stalled_beat)) begin
      beat_changes++;
      if (beat_changes <= 3)
        fail($sformatf("bench fault: beat of flow %04h changed while pay_ready was low (now valid %0d, flow %04h)", stalled_beat[83:68],
                       pay_valid, pay_flow));
    end
    beat_stalled = pay_valid && !pay_ready;
    stalled_beat = offered;
  endfunction

  always @(posedge clk) begin
    cycle++;
    check_passthrough();
    drive_passthrough();
    if (!started) begin
      drive_ready();
    end else if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      beat_stalled = 0;
      if (reset_edges <= 4) begin
        // Records may still leave until the logic enters reset, and transfers in are taken and
        // dropped. In the power-up reset the logic starts from any state, so its records are ignored.
        if (cand_valid && cand_ready && powered_up)
          take_record(cand_data);
        if (hdr_valid && hdr_ready) begin
          header_flow = null;
          header_held = 0;
          hdr_valid <= 0;
        end
        if (pay_valid && pay_ready) begin
          beat_flow = null;
          beat_held = 0;
          beat_raw = 0;
          pay_valid <= 0;
        end
        if (reset_edges == 4) begin
          flush_flows();
          resets_seen++;
        end
      end else if (cand_valid && cand_ready) begin
        fail("a record left during a core reset");
      end
      if (reset_edges >= 3 && (hdr_ready || pay_ready))
        fail($sformatf("hdr_ready %0d pay_ready %0d at edge %0d of a core reset", hdr_ready, pay_ready, reset_edges));
      drive_ready();
    end else begin
      check_beat_held();
      if (reset_edges > 0)
        release_edges = 0;
      reset_edges = 0;
      release_edges++;
      if (release_edges <= 2 && (hdr_ready || pay_ready))
        fail($sformatf("ready output high at edge %0d after the core reset ended", release_edges));
      if (cand_valid && cand_ready)
        take_record(cand_data);
      if (hdr_valid && hdr_ready)
        take_header();
      if (pay_valid && !pay_ready) begin
        pay_stall_run++;
        if (pay_stall_run > pay_stall_longest)
          pay_stall_longest = pay_stall_run;
      end else begin
        pay_stall_run = 0;
      end
      if (pay_valid && pay_ready)
        take_beat();
      if (auto_flows && waiting.size() < 4)
        queue_random_flows(4, auto_min_length, auto_max_length, match_rate);
      drive_header();
      drive_beat();
      drive_ready();
    end
  end

  // ---------------------------------------------------------------
  // APB master

  longint apb_accesses = 0;
  bit apb_check_ready = 0;

  // pready must be low from the second pclk edge after presetn falls
  int apb_reset_edges = 0;

  always @(posedge pclk) begin
    apb_reset_edges = presetn ? 0 : apb_reset_edges + 1;
    if (apb_check_ready && apb_reset_edges >= 3 && apb_pready)
      fail($sformatf("apb_pready high at edge %0d of presetn", apb_reset_edges));
  end

  // A single process carries out every access, and a caller only hands its access over. The
  // simulator inlines a task at each of its calls, and the bench makes hundreds of them.
  bit apb_req_write;
  bit [11:0] apb_req_addr;
  bit [31:0] apb_req_wdata;
  bit [31:0] apb_got_rdata;
  bit apb_got_err;
  bit apb_got_aborted;
  int apb_requested = 0;
  int apb_answered = 0;

  // hand over one access; aborted is set when presetn cuts it short
  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                              output bit err, output bit aborted);
    apb_req_write = write;
    apb_req_addr = addr;
    apb_req_wdata = wdata;
    apb_requested++;
    wait (apb_answered == apb_requested);
    rdata = apb_got_rdata;
    err = apb_got_err;
    aborted = apb_got_aborted;
  endtask

  // carry out the access on the bus
  initial forever begin
    int waited;
    wait (apb_requested != apb_answered);
    waited = 0;
    apb_got_rdata = 0;
    apb_got_err = 0;
    apb_got_aborted = 0;
    if (!presetn) begin
      apb_got_aborted = 1;
    end else begin
      apb_psel <= 1;
      apb_penable <= 0;
      apb_pwrite <= apb_req_write;
      apb_paddr <= apb_req_addr;
      apb_pwdata <= apb_req_write ? apb_req_wdata : $urandom;
      @(posedge pclk or negedge presetn);
      if (presetn) begin
        apb_penable <= 1;
        @(posedge pclk or negedge presetn);
        while (presetn && !apb_pready) begin
          waited++;
          if (waited > 2000)
            fatal($sformatf("APB %s of %03h not completed after %0d cycles", apb_req_write ? "write" : "read", apb_req_addr, waited));
          @(posedge pclk or negedge presetn);
        end
      end
      if (!presetn) begin
        apb_got_aborted = 1;
        apb_psel = 0;
        apb_penable = 0;
      end else begin
        apb_got_rdata = apb_prdata;
        apb_got_err = apb_pslverr;
        apb_psel <= 0;
        apb_penable <= 0;
        apb_accesses++;
      end
    end
    apb_answered++;
  end

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data, output bit err);
    bit [31:0] unused;
    bit aborted;
    apb_transfer(1, addr, data, unused, err, aborted);
    if (aborted)
      fail($sformatf("APB write of %03h cut short by presetn", addr));
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data, output bit err);
    bit aborted;
    apb_transfer(0, addr, 0, data, err, aborted);
    if (aborted)
      fail($sformatf("APB read of %03h cut short by presetn", addr));
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
    bit err;
    apb_write(addr, data, err);
    if (err)
      fail($sformatf("write of %08h to %03h completed with pslverr", data, addr));
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    bit err;
    apb_read(addr, data, err);
    if (err)
      fail($sformatf("read of %03h completed with pslverr", addr));
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] value, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, value));
  endtask

  task automatic write_error_expected(input bit [11:0] addr, input bit [31:0] data, input string what);
    bit err;
    apb_write(addr, data, err);
    if (!err)
      fail($sformatf("%s: write of %08h to %03h completed without pslverr", what, data, addr));
  endtask

  task automatic read_error_expected(input bit [11:0] addr, input string what);
    bit [31:0] data;
    bit err;
    apb_read(addr, data, err);
    if (!err)
      fail($sformatf("%s: read of %03h completed without pslverr", what, addr));
  endtask

  // Retry until the APB side has seen the core leave reset
  task automatic wait_registers(input int limit);
    bit [31:0] data;
    bit err;
    for (int i = 0; i < limit; i++) begin
      apb_read(REG_ID, data, err);
      if (!err) begin
        if (data != ID_VALUE)
          fail($sformatf("ID reads %08h", data));
        return;
      end
    end
    fatal($sformatf("registers still answer with pslverr after %0d reads", limit));
  endtask

  // ---------------------------------------------------------------
  // Register helpers

  bit [7:0] run_en_now = 0;
  bit [31:0] tbl_reg [4];

  task automatic set_run_en(input bit [7:0] mask);
    reg_write(REG_RUN_EN, {24'd0, mask});
    run_en_now = mask;
  endtask

  task automatic wait_idle(input bit [7:0] mask, input int limit);
    bit [31:0] status;
    for (int i = 0; i < limit; i++) begin
      reg_read(REG_STATUS, status);
      if ((status[7:0] & mask) == mask)
        return;
    end
    fail($sformatf("engines %02h not idle after %0d polls (STATUS %08h)", mask, limit, status));
  endtask

  // Writes to TBL_* are skipped where the register already holds the value
  task automatic tbl_set(input int which, input bit [31:0] value);
    bit [11:0] addr [4] = '{REG_TBL_SEL, REG_TBL_ADDR, REG_TBL_WLO, REG_TBL_WHI};
    if (tbl_reg[which] == value)
      return;
    reg_write(addr[which], value);
    tbl_reg[which] = value;
  endtask

  function automatic void tbl_forget();
    foreach (tbl_reg[i])
      tbl_reg[i] = 0;
  endfunction

  task automatic table_write(input bit [7:0] sel, input int table_no, input int word, input bit [63:0] value);
    tbl_set(0, {24'd0, sel});
    tbl_set(1, {21'd0, 3'(table_no), 8'(word)});
    tbl_set(2, value[31:0]);
    if (table_no >= TABLE_NODE && table_no < TABLE_RULE)
      tbl_set(3, value[63:32]);
    reg_write(REG_TBL_CMD, 1);
  endtask

  task automatic table_read(input int engine, input int table_no, input int word, output bit [63:0] value);
    bit [31:0] status;
    bit [31:0] low;
    bit [31:0] high;
    int polls = 0;
    tbl_set(0, 32'd1 << engine);
    tbl_set(1, {21'd0, 3'(table_no), 8'(word)});
    reg_write(REG_TBL_CMD, 2);
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while ((status[8] || !status[9]) && polls < 100);
    if (status[8] || !status[9])
      fail($sformatf("table read of engine %0d table %0d word %0d never completed (STATUS %08h)", engine, table_no, word, status));
    reg_read(REG_TBL_RLO, low);
    reg_read(REG_TBL_RHI, high);
    value = {high, low};
  endtask

  // Word that the bench expects back from a table read
  function automatic bit [63:0] table_image(int table_no, int word);
    case (table_no)
      TABLE_CLASS: return {43'd0, class_map[word]};
      1, 2, 3, 4: return node_table[256 * (table_no - 1) + word];
      5, 6: return trans_table[256 * (table_no - 5) + word];
      default: return {32'd0, rule_list[word]};
    endcase
  endfunction

  function automatic int table_words(int table_no);
    return table_no == TABLE_CLASS ? 64 : 256;
  endfunction

  function automatic bit word_used(int table_no, int word);
    case (table_no)
      TABLE_CLASS: return 1;
      1, 2, 3, 4: return state_used[256 * (table_no - 1) + word];
      5, 6: return trans_used[256 * (table_no - 5) + word];
      default: return rule_used[word];
    endcase
  endfunction

  // Load the tables into the engines in sel, which must be stopped and idle
  // Words go in order of their low and then high half, so that TBL_WDATA often holds the next value already.
  bit word_picked [8][256];

  task automatic load_tables(input bit [7:0] sel, input bit fast);
    bit [74:0] order[$];
    int count = 0;
    apb_fast = fast;
    for (int table_no = 0; table_no < 8; table_no++) begin
      order.delete();
      for (int word = 0; word < table_words(table_no); word++)
        if (word_used(table_no, word) || word_picked[table_no][word]) begin
          bit [63:0] value = table_image(table_no, word);
          order.push_back({value[31:0], value[63:32], 3'(table_no), 8'(word)});
        end
      order.sort();
      foreach (order[i])
        table_write(sel, int'(order[i][10:8]), int'(order[i][7:0]), table_image(int'(order[i][10:8]), int'(order[i][7:0])));
      count += order.size();
    end
    apb_fast = 0;
    progress($sformatf("loaded %0d table words into engines %02h%s", count, sel, fast ? " with the fast APB clock" : ""));
  endtask

  task automatic load_header_registers(input bit fast = 0);
    apb_fast = fast;
    for (int n = 0; n < 24; n++) begin
      reg_write(REG_RANGE + 12'(8 * n), range_cfg[n]);
      reg_write(REG_RANGE + 12'(8 * n + 4), range_ports[n]);
    end
    for (int g = 0; g < 16; g++)
      reg_write(REG_ROOT + 12'(4 * g), {22'd0, root_of[g]});
    reg_write(REG_DEFAULT, {28'd0, default_group});
    apb_fast = 0;
  endtask

  // What a core reset does to the header registers
  function automatic void clear_header_mirror();
    foreach (range_cfg[n]) begin
      range_cfg[n] = 0;
      range_ports[n] = 0;
    end
    foreach (root_of[g])
      root_of[g] = 0;
    default_group = 0;
  endfunction

  bit [9:0] case_roots [16];
  bit [31:0] case_cfg [24];
  bit [31:0] case_ports [24];
  bit [3:0] case_default;

  // Read a case and mark what walks from its roots (and from state 0) can read
  task automatic open_case(input string name);
    bit [9:0] roots[$];
    read_case({case_root, "/", name});
    foreach (root_of[g]) begin
      case_roots[g] = root_of[g];
      roots.push_back(root_of[g]);
    end
    foreach (range_cfg[n]) begin
      case_cfg[n] = range_cfg[n];
      case_ports[n] = range_ports[n];
    end
    case_default = default_group;
    roots.push_back(10'd0);
    mark_used(roots);
    match_cache.delete();
    progress($sformatf("case %s read", name));
  endtask

  function automatic void restore_case_registers();
    foreach (root_of[g])
      root_of[g] = case_roots[g];
    foreach (range_cfg[n]) begin
      range_cfg[n] = case_cfg[n];
      range_ports[n] = case_ports[n];
    end
    default_group = case_default;
  endfunction

  // Load a case and start every engine
  task automatic bring_up(input string name);
    open_case(name);
    set_run_en(0);
    wait_idle(8'hFF, 50);
    load_tables(8'hFF, 1);
    load_header_registers(1);
    set_run_en(8'hFF);
  endtask

  // ---------------------------------------------------------------
  // Sequencing helpers

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until every queued flow has gone in and every owed record has come out
  task automatic drain(input int limit, input string what);
    longint start = cycle;
    while (!traffic_done() || live.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        int owed = 0;
        foreach (live[i])
          owed += live[i].owed.size();
        fail($sformatf("%s: not drained after %0d cycles: %0d flows waiting, %0d open, %0d live, %0d records owed, header %s, pay_ready %0d, hdr_ready %0d",
                       what, limit, waiting.size(), open_flows.size(), live.size(), owed,
                       header_held ? "waiting" : "idle", pay_ready, hdr_ready));
        foreach (live[i])
          if (i < 4)
            $display("  flow %04h: %0d of %0d beats, %0d records owed, first owed rule %0d offset %0d", live[i].tag, live[i].beats_sent,
                     live[i].beats, live[i].owed.size(), live[i].owed.size() > 0 ? live[i].owed[0].rule : 0,
                     live[i].owed.size() > 0 ? live[i].owed[0].offset : 0);
        fatal({what, ": traffic did not drain"});
      end
    end
    // records that come later than this are extra
    wait_cycles(100);
    progress($sformatf("%s: drained, %0d headers, %0d beats, %0d records so far", what, headers_taken, beats_taken, records_taken));
  endtask

  // End every flow after its next beat, or after the one that follows a beat on offer, so that
  // a run need not wait for long flows to finish
  function automatic void cut_flows();
    pf_flow flows[$] = {open_flows, waiting};
    if (header_held)
      flows.push_back(header_flow);
    foreach (flows[i]) begin
      int keep = 8 * (flows[i].beats_sent + (beat_held && flows[i] == beat_flow ? 2 : 1));
      if (keep < flows[i].data.size())
        flows[i].set_data(flows[i].data[0:keep-1]);
    end
  endfunction

  // After traffic: the engines go idle and the error registers agree with the bench
  task automatic check_quiet(input string what);
    bit [31:0] data;
    wait_idle(8'hFF, 100);
    reg_read(REG_UNKNOWN, data);
    if (data != unknown_expected)
      fail($sformatf("%s: UNKNOWN_BEATS %0d, expected %0d", what, data, unknown_expected));
    reg_read(REG_ERROR, data);
    if (data != {23'd0, unknown_flag, 8'd0})
      fail($sformatf("%s: ERROR %08h, expected %08h", what, data, {23'd0, unknown_flag, 8'd0}));
  endtask

  // Clear ERROR and UNKNOWN_BEATS
  task automatic clear_errors();
    reg_write(REG_ERROR, 32'h1FF);
    reg_write(REG_UNKNOWN, 0);
    unknown_expected = 0;
    unknown_flag = 0;
  endtask

  function automatic void queue_raw_beat(bit [15:0] tag);
    raw_beat_t raw;
    raw.tag = tag;
    raw.data = {$urandom, $urandom};
    raw.last = 1'($urandom);
    raw.count = 3'($urandom);
    raw_beats.push_back(raw);
  endfunction

  // Assert a reset for its minimum time
  task automatic pulse_core_reset();
    rst_n = 0;
    #(reset_min_ns);
    rst_n = 1;
  endtask

  task automatic pulse_apb_reset();
    presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    #(reset_min_ns);
    presetn = 1;
  endtask

  // After a core reset: the register file is back at its reset values
  task automatic check_reset_values(input string what);
    reg_expect(REG_ID, ID_VALUE, what);
    reg_expect(REG_RUN_EN, 0, what);
    reg_expect(REG_STATUS, 32'h0000_00FF, what);
    reg_expect(REG_DEFAULT, 0, what);
    reg_expect(REG_TBL_SEL, 0, what);
    reg_expect(REG_TBL_ADDR, 0, what);
    reg_expect(REG_TBL_WLO, 0, what);
    reg_expect(REG_TBL_WHI, 0, what);
    reg_expect(REG_TBL_RLO, 0, what);
    reg_expect(REG_TBL_RHI, 0, what);
    reg_expect(REG_PERF_BYTES, 0, what);
    reg_expect(REG_PERF_CYCLES, 0, what);
    for (int n = 0; n < 24; n++) begin
      reg_expect(REG_RANGE + 12'(8 * n), 0, what);
      reg_expect(REG_RANGE + 12'(8 * n + 4), 0, what);
    end
    for (int g = 0; g < 16; g++)
      reg_expect(REG_ROOT + 12'(4 * g), 0, what);
  endtask

  // ---------------------------------------------------------------
  // Sustained workload

  task automatic test_workload();
    bit [31:0] bytes;
    bit [31:0] saturated;
    longint window_start;
    longint window_cycles;
    bring_up("base");

    // about ten long flows per engine, replaced as they end
    auto_flows = 1;
    auto_min_length = 8 * 24;
    auto_max_length = 8 * 160;
    match_rate = 4;
    max_open = 80;
    beat_order = ORDER_ROUND;
    ready_mode = READY_HIGH;
    traffic_on = 1;
    progress("workload: 80 long flows open at a time, new ones as they end");

    // warm up, then measure until the window holds 2000 saturated cycles
    while (!(headers_taken >= 80 && beats_taken >= 1200)) begin
      wait_cycles(500);
      progress($sformatf("workload: warming up, %0d headers, %0d beats", headers_taken, beats_taken));
    end
    reg_write(REG_PERF_CTRL, 2);
    window_start = $time;
    window_cycles = cycle;
    progress($sformatf("workload: counters cleared at cycle %0d", cycle));
    do begin
      wait_cycles(1000);
      reg_write(REG_PERF_CTRL, 1);
      reg_read(REG_PERF_BYTES, bytes);
      reg_read(REG_PERF_CYCLES, saturated);
      progress($sformatf("workload: %0d bytes in %0d saturated cycles", bytes, saturated));
    end while (saturated < 2000 && cycle - window_cycles < 20000);
    progress($sformatf("workload: window of %0d cycles, %0d bytes in %0d saturated cycles, longest pay_ready stall %0d cycles",
                       cycle - window_cycles, bytes, saturated, pay_stall_longest));
    $display("FIGURE perf_window_start_ns %0d", window_start);
    $display("FIGURE perf_window_end_ns %0d", $time);
    if (saturated == 0)
      fail("workload: no saturated cycle in the window");
    else
      $display("FIGURE bytes_per_kcycle %0d", 64'(bytes) * 1000 / saturated);
    if (saturated < 2000)
      fail($sformatf("workload: only %0d saturated cycles in the window, at least 2000 needed", saturated));
    // Flows here seldom end in a match state and cand_ready stays high, so every engine must walk
    // a byte in every saturated cycle.
    if (64'(bytes) != 64'(saturated) * 8)
      fail($sformatf("workload: %0d bytes in %0d saturated cycles, eight engines walk %0d", bytes, saturated, 64'(saturated) * 8));

    // With engine 0 stopped and its flows ended, no cycle is saturated while the others run on.
    set_run_en(8'hFE);
    cut_flows();
    wait_cycles(800);
    reg_write(REG_PERF_CTRL, 2);
    wait_cycles(1000);
    reg_write(REG_PERF_CTRL, 1);
    reg_read(REG_PERF_BYTES, bytes);
    reg_read(REG_PERF_CYCLES, saturated);
    progress($sformatf("workload: seven engines running, %0d bytes in %0d saturated cycles", bytes, saturated));
    if (saturated != 0 || bytes != 0)
      fail($sformatf("workload: %0d saturated cycles and %0d bytes counted while engine 0 held no data", saturated, bytes));

    auto_flows = 0;
    cut_flows();
    drain(20000, "workload");
    check_quiet("workload");
  endtask

  // ---------------------------------------------------------------
  // Random traffic

  task automatic random_header_registers();
    for (int n = 0; n < 24; n++) begin
      int low = $urandom_range(65535);
      int high = low + ($urandom_range(3) == 0 ? $urandom_range(20) : $urandom_range(4000));
      int choice = $urandom_range(3);
      bit [7:0] proto = choice == 0 ? 8'd6 : choice == 1 ? 8'd17 : choice == 2 ? 8'd1 : 8'($urandom);
      if (high > 65535)
        high = 65535;
      range_cfg[n] = {8'd0, proto, 4'd0, 4'($urandom), 7'd0, 1'($urandom_range(99) < 80)};
      range_ports[n] = {16'(high), 16'(low)};
    end
    // overlap some entries with earlier ones
    for (int n = 12; n < 24; n += 3) begin
      int other = $urandom_range(n - 1);
      range_cfg[n][23:16] = range_cfg[other][23:16];
      range_ports[n] = range_ports[other] + {16'd50, 16'd50};
    end
    for (int g = 0; g < 16; g++)
      root_of[g] = case_roots[$urandom_range(15)];
    default_group = 4'($urandom);
    load_header_registers(1);
  endtask

  task automatic test_random();
    open_case("base");
    set_run_en(0);
    wait_idle(8'hFF, 50);
    load_tables(8'hFF, 1);
    random_header_registers();
    set_run_en(8'hFF);

    // flows, some of them reusing an earlier tag
    for (int i = 0; i < 170; i++) begin
      pf_flow flow = new_flow($urandom_range(300, 1), 40);
      if (i > 10 && $urandom_range(9) == 0)
        flow.tag = every_flow[$urandom_range(every_flow.size() - 1)].tag;
      queue_flow(flow);
    end
    beat_order = ORDER_RANDOM;
    beat_gap = 10;
    header_gap = 20;
    ready_mode = READY_RANDOM;
    ready_pct = 70;
    traffic_on = 1;
    progress("random: 170 flows queued");

    // vary the load, the record sink and the running engines as it goes
    while (!traffic_done()) begin
      int phase = $urandom_range(3);
      max_open = $urandom_range(100, 1);
      ready_pct = phase == 0 ? 5 : $urandom_range(100, 40);
      beat_gap = $urandom_range(20);
      if (phase == 1) begin
        bit [7:0] mask = 8'hFF & ~(8'd1 << $urandom_range(7)) & ~(8'd1 << $urandom_range(7));
        set_run_en(mask);
      end else if (run_en_now != 8'hFF) begin
        set_run_en(8'hFF);
      end
      wait_cycles($urandom_range(1500, 300));
      progress($sformatf("random: %0d headers, %0d beats, %0d records, RUN_EN %02h, up to %0d open", headers_taken, beats_taken,
                         records_taken, run_en_now, max_open));
    end
    set_run_en(8'hFF);
    ready_mode = READY_RANDOM;
    ready_pct = 80;
    drain(60000, "random");
    check_quiet("random");
  endtask

  // ---------------------------------------------------------------
  // Replay of the reference model's traffic

  bit [63:0] traffic_words [1 << 18];
  bit [47:0] expected_words [1 << 17];

  task automatic test_model();
    pf_flow flows[$];
    bit [47:0] owed[$];
    int at = 0;
    int count = 0;
    int differ = 0;
    open_case("model");
    foreach (traffic_words[i])
      traffic_words[i] = '1;
    foreach (expected_words[i])
      expected_words[i] = '1;
    $readmemh({case_root, "/model/traffic.hex"}, traffic_words);
    $readmemh({case_root, "/model/expected.hex"}, expected_words);

    // flows in file order
    while (traffic_words[at] != '1) begin
      bit [63:0] head = traffic_words[at++];
      int length = int'(head[15:0]);
      byte unsigned bytes[$];
      pf_flow flow = new(flow_count++, head[55:40], head[39:32], head[31:16]);
      if (length == 0 || at + (length + 7) / 8 > $size(traffic_words))
        fatal($sformatf("model traffic: flow %0d has length %0d", flows.size(), length));
      for (int i = 0; i < length; i++)
        bytes.push_back(traffic_words[at + i / 8][8*(i%8) +: 8]);
      at += (length + 7) / 8;
      flow.set_data(bytes);
      flows.push_back(flow);
    end
    while (expected_words[count] != '1)
      count++;
    progress($sformatf("model: %0d flows, %0d expected records", flows.size(), count));

    // the bench's own walk must agree with the model before the cluster is judged
    foreach (flows[i]) begin
      record_t found[$];
      walk_records(root_of[group_of(flows[i].proto, flows[i].dport)], flows[i].data, found);
      foreach (found[j])
        owed.push_back({found[j].rule, flows[i].tag, found[j].offset});
    end
    if (owed.size() != count)
      fail($sformatf("model: the bench's walk gives %0d records, the model %0d", owed.size(), count));
    foreach (owed[i]) begin
      if (i < count && owed[i] != expected_words[i]) begin
        if (differ < 3)
          fail($sformatf("model: record %0d is %012h in the bench's walk, %012h in the model", i, owed[i], expected_words[i]));
        differ++;
      end
    end

    set_run_en(0);
    wait_idle(8'hFF, 50);
    load_tables(8'hFF, 1);
    load_header_registers(1);
    set_run_en(8'hFF);
    foreach (flows[i])
      queue_flow(flows[i]);
    max_open = 24;
    beat_order = ORDER_ROUND;
    beat_gap = 5;
    ready_mode = READY_RANDOM;
    ready_pct = 80;
    traffic_on = 1;
    drain(100000, "model");

    // records as the cluster sent them, flow by flow, against the model's file
    at = 0;
    differ = 0;
    foreach (flows[i]) begin
      foreach (flows[i].seen[j]) begin
        bit [47:0] record = {flows[i].seen[j].rule, flows[i].tag, flows[i].seen[j].offset};
        if (at >= count || record != expected_words[at]) begin
          if (differ < 3)
            fail($sformatf("model: cluster record %0d is %012h, the model has %012h", at, record, at < count ? expected_words[at] : '1));
          differ++;
        end
        at++;
      end
    end
    if (at != count)
      fail($sformatf("model: cluster sent %0d records, the model expects %0d", at, count));
    progress($sformatf("model: %0d records compared with the model", at));
    check_quiet("model");
  endtask

  // ---------------------------------------------------------------
  // Record backpressure

  task automatic test_backpressure();
    longint previous;
    bring_up("dense");
    for (int i = 0; i < 64; i++)
      queue_flow(new_flow($urandom_range(400, 100), 150));
    max_open = 64;
    beat_order = ORDER_RANDOM;
    ready_mode = READY_HELD;
    ready_held = 0;
    traffic_on = 1;

    // long stretches with cand_ready low
    for (int i = 0; i < 4; i++) begin
      ready_held = 0;
      // cand_ready falls one edge later, and a record may still leave at that edge
      repeat (2) @(posedge clk);
      previous = records_taken;
      wait_cycles(1200);
      if (records_taken != previous)
        fail("backpressure: records left while cand_ready was low");
      ready_held = 1;
      wait_cycles($urandom_range(300, 30));
      progress($sformatf("backpressure: stretch %0d, %0d records so far", i, records_taken));
    end

    // hold until the whole input stops, then let go
    ready_held = 0;
    pay_stall_run = 0;
    previous = cycle;
    while (pay_stall_run < 500) begin
      @(posedge clk);
      if (cycle - previous > 40000)
        fatal("backpressure: the payload stream never stopped with cand_ready low");
      if (traffic_done())
        fatal("backpressure: all traffic went in before the queues filled");
    end
    if (!cand_valid)
      fail("backpressure: cand_valid low while records are held back");
    progress($sformatf("backpressure: payload stalled for %0d cycles, releasing cand_ready", pay_stall_run));
    ready_mode = READY_RANDOM;
    ready_pct = 90;
    drain(100000, "backpressure");
    check_quiet("backpressure");
  endtask

  // ---------------------------------------------------------------
  // Register file and tables

  task automatic check_field_masks();
    bit [11:0] addr [9] = '{REG_RUN_EN, REG_DEFAULT, REG_TBL_SEL, REG_TBL_ADDR, REG_TBL_WLO, REG_TBL_WHI, REG_RANGE + 12'd8, REG_RANGE + 12'd12,
                           REG_ROOT + 12'd4};
    bit [31:0] mask [9] = '{32'hFF, 32'hF, 32'hFF, 32'h7FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_0F01, 32'hFFFF_FFFF, 32'h3FF};
    foreach (addr[i]) begin
      reg_write(addr[i], 32'hFFFF_FFFF);
      reg_expect(addr[i], mask[i], "field mask");
      reg_write(addr[i], 32'h5A5A_A5A5);
      reg_expect(addr[i], 32'h5A5A_A5A5 & mask[i], "field mask");
      reg_write(addr[i], 0);
    end
    tbl_forget();
  endtask

  task automatic check_access_kinds();
    bit [11:0] read_only [6] = '{REG_ID, REG_STATUS, REG_PERF_BYTES, REG_PERF_CYCLES, REG_TBL_RLO, REG_TBL_RHI};
    bit [11:0] unmapped [12] = '{12'h018, 12'h01C, 12'h034, 12'h04C, 12'h050, 12'h0FC, 12'h1C0, 12'h1FC, 12'h240, 12'h400, 12'h800, 12'hFFC};
    bit [31:0] previous;
    bit [31:0] data;
    bit err;
    foreach (read_only[i]) begin
      reg_read(read_only[i], previous);
      reg_write(read_only[i], ~previous);
      reg_expect(read_only[i], previous, "read-only register after a write");
    end
    apb_read(REG_TBL_CMD, data, err);
    if (err)
      fail("read of TBL_CMD completed with pslverr");
    apb_read(REG_PERF_CTRL, data, err);
    if (err)
      fail("read of PERF_CTRL completed with pslverr");
    foreach (unmapped[i]) begin
      read_error_expected(unmapped[i], "unmapped address");
      write_error_expected(unmapped[i], 32'hFFFF_FFFF, "unmapped address");
    end
    reg_expect(REG_ID | 12'h3, ID_VALUE, "address bits 1:0");
    reg_expect(REG_RUN_EN, 0, "after unmapped writes");
  endtask

  // Pick the first and last word of every table and a sample between them
  function automatic void pick_words(int sample);
    for (int table_no = 0; table_no < 8; table_no++)
      for (int word = 0; word < 256; word++)
        word_picked[table_no][word] = word < table_words(table_no) &&
                                      (word == 0 || word == table_words(table_no) - 1 || $urandom_range(sample - 1) == 0);
  endfunction

  // Read back the picked words, or only the first and last of each table
  task automatic check_readback(input int engine, input bit every_pick);
    bit [63:0] value;
    int count = 0;
    for (int table_no = 0; table_no < 8; table_no++)
      for (int word = 0; word < table_words(table_no); word++)
        if (every_pick ? word_picked[table_no][word] : word == 0 || word == table_words(table_no) - 1) begin
          table_read(engine, table_no, word, value);
          count++;
          if (value != table_image(table_no, word))
            fail($sformatf("engine %0d table %0d word %0d reads %016h, loaded %016h", engine, table_no, word, value,
                           table_image(table_no, word)));
        end
    progress($sformatf("tables: %0d words of engine %0d read back", count, engine));
  endtask

  // Writes to a set of engines reach those engines alone
  task automatic check_multicast();
    bit [7:0] sel = 8'hA6;
    int word [8];
    bit [63:0] pattern [8];
    bit [63:0] value;
    for (int table_no = 0; table_no < 8; table_no++) begin
      do
        word[table_no] = $urandom_range(table_words(table_no) - 1);
      while (!word_used(table_no, word[table_no]) && !word_picked[table_no][word[table_no]]);
      pattern[table_no] = {$urandom, $urandom};
      table_write(sel, table_no, word[table_no], pattern[table_no]);
    end
    for (int engine = 0; engine < 8; engine++)
      for (int table_no = 0; table_no < 8; table_no++) begin
        bit [63:0] expect_value = table_image(table_no, word[table_no]);
        if (sel[engine])
          expect_value = table_no == TABLE_CLASS ? {43'd0, pattern[table_no][20:0]} :
                         table_no == TABLE_RULE ? {32'd0, pattern[table_no][31:0]} : pattern[table_no];
        table_read(engine, table_no, word[table_no], value);
        if (value != expect_value)
          fail($sformatf("multicast: engine %0d table %0d word %0d reads %016h, expected %016h", engine, table_no, word[table_no], value,
                         expect_value));
      end
    for (int table_no = 0; table_no < 8; table_no++)
      table_write(sel, table_no, word[table_no], table_image(table_no, word[table_no]));
    progress("tables: write to engines a6 reached those engines alone");
  endtask

  bit [63:0] refused_probe;

  // A refused TBL_CMD changes neither the tables nor the readback
  task automatic check_refused(input bit [31:0] command, input string what);
    bit [31:0] status;
    bit [31:0] low;
    write_error_expected(REG_TBL_CMD, command, what);
    reg_read(REG_STATUS, status);
    if (status[9:8] != 2'b10)
      fail($sformatf("%s: STATUS %08h after a refused command, readback should still be valid", what, status));
    reg_read(REG_TBL_RLO, low);
    if (low != refused_probe[31:0])
      fail($sformatf("%s: TBL_RDATA_LO changed to %08h", what, low));
  endtask

  task automatic check_command_errors();
    int word;
    bit [63:0] value;
    bit [63:0] marker = {$urandom, $urandom};
    bit [31:0] status;
    bit err;
    pf_flow flow;

    // Take a rule word that the load wrote into every engine. A word that was never written
    // holds whatever the RAM powered up with, which no image can predict.
    do
      word = $urandom_range(255);
    while (!word_used(TABLE_RULE, word) && !word_picked[TABLE_RULE][word]);

    // a good read first, so that refused commands have something to disturb
    table_read(2, TABLE_RULE, word, refused_probe);
    tbl_set(1, {21'd0, 3'(TABLE_RULE), 8'(word)});
    tbl_set(2, marker[31:0]);

    tbl_set(0, 0);
    check_refused(1, "TBL_SEL 0, write");
    check_refused(2, "TBL_SEL 0, read");
    tbl_set(0, 32'h03);
    check_refused(2, "read of two engines");
    check_refused(0, "command 0");
    check_refused(3, "command 3");
    check_refused(32'h101, "command 101");
    tbl_set(0, 32'h01);
    check_refused(7, "command 7");

    set_run_en(8'h10);
    tbl_set(0, 32'h10);
    check_refused(1, "write to a running engine");
    check_refused(2, "read of a running engine");
    tbl_set(0, 32'h30);
    check_refused(1, "write naming a running engine");
    set_run_en(0);
    table_read(4, TABLE_RULE, word, value);
    if (value != table_image(TABLE_RULE, word))
      fail("a refused write reached engine 4");
    table_read(5, TABLE_RULE, word, value);
    if (value != table_image(TABLE_RULE, word))
      fail("a refused write reached engine 5");
    table_read(2, TABLE_RULE, word, refused_probe);

    // an engine that still holds a flow is not idle
    set_run_en(8'h01);
    flow = new_flow(40, 100);
    flow.beat_limit = 2;
    queue_flow(flow);
    traffic_on = 1;
    while (!(flow.beats_sent == 2))
      @(posedge clk);
    set_run_en(0);
    reg_read(REG_STATUS, status);
    if (status[0])
      fail($sformatf("engine 0 idle with a flow open (STATUS %08h)", status));
    tbl_set(0, 32'h01);
    tbl_set(1, {21'd0, 3'(TABLE_RULE), 8'(word)});
    check_refused(1, "write to a busy engine");
    check_refused(2, "read of a busy engine");
    flow.beat_limit = 1 << 30;
    drain(5000, "busy engine");
    wait_idle(8'h01, 50);
    table_read(0, TABLE_RULE, word, value);
    if (value != table_image(TABLE_RULE, word))
      fail("a refused write reached engine 0");

    // a second command straight after a read
    tbl_set(0, 32'h02);
    tbl_set(1, {21'd0, 3'(TABLE_RULE), 8'(word)});
    reg_write(REG_TBL_CMD, 2);
    apb_write(REG_TBL_CMD, 2, err);
    reg_read(REG_STATUS, status);
    for (int i = 0; i < 50 && status[8]; i++)
      reg_read(REG_STATUS, status);
    if (status[9:8] != 2'b10)
      fail($sformatf("STATUS %08h after two reads", status));
    reg_read(REG_TBL_RLO, value[31:0]);
    if (value[31:0] != rule_list[word])
      fail($sformatf("readback after two reads is %08h", value[31:0]));
    progress($sformatf("tables: a command right after a read was %s", err ? "refused as busy" : "accepted, since the read had finished"));
  endtask

  // Table write to one engine while the others carry full traffic
  task automatic check_write_under_traffic();
    int engine = $urandom_range(7);
    int other = (engine + 1 + $urandom_range(6)) % 8;
    int word = 0;
    longint beats_before;
    longint stop_cycle;
    bit [63:0] value;
    bit [63:0] changed;
    for (int i = 0; i < 256; i++)
      if (rule_used[i])
        word = i;
    changed = table_image(TABLE_RULE, word) ^ 64'h0000_5A5A;

    auto_flows = 1;
    auto_min_length = 200;
    auto_max_length = 800;
    match_rate = 10;
    max_open = 80;
    beat_order = ORDER_ROUND;
    ready_mode = READY_HIGH;
    traffic_on = 1;
    wait_cycles(600);

    beats_before = beats_taken;
    stop_cycle = cycle;
    set_run_en(8'hFF & ~(8'd1 << engine));
    wait_idle(8'd1 << engine, 1000);
    progress($sformatf("tables: engine %0d idle %0d cycles after RUN_EN cleared", engine, cycle - stop_cycle));
    table_write(8'd1 << engine, TABLE_RULE, word, changed);
    table_read(engine, TABLE_RULE, word, value);
    if (value != changed)
      fail($sformatf("engine %0d rule word %0d reads %016h after a write under traffic", engine, word, value));
    // A running engine refuses table commands, so stop the other one before reading it.
    set_run_en(8'hFF & ~(8'd1 << engine) & ~(8'd1 << other));
    wait_idle(8'd1 << other, 1000);
    table_read(other, TABLE_RULE, word, value);
    if (value != table_image(TABLE_RULE, word))
      fail($sformatf("write to engine %0d reached engine %0d", engine, other));
    set_run_en(8'hFF & ~(8'd1 << engine));
    table_write(8'd1 << engine, TABLE_RULE, word, table_image(TABLE_RULE, word));
    table_read(engine, TABLE_RULE, word, value);
    if (value != table_image(TABLE_RULE, word))
      fail($sformatf("engine %0d rule word %0d not restored", engine, word));
    if (beats_taken - beats_before < 500)
      fail($sformatf("only %0d beats went in while engine %0d was stopped", beats_taken - beats_before, engine));
    progress($sformatf("tables: %0d beats went in while engine %0d was stopped", beats_taken - beats_before, engine));
    set_run_en(8'hFF);
    wait_cycles(300);
    auto_flows = 0;
    cut_flows();
    drain(20000, "write under traffic");
  endtask

  // Parity errors and the unknown-beat flag clear by writing ones
  task automatic check_error_bits();
    int engine = $urandom_range(7);
    int word = $urandom_range(63);
    bit [63:0] bad = table_image(TABLE_CLASS, word) ^ 64'h10_0000;
    byte unsigned bytes[$];
    pf_flow flow;
    set_run_en(0);
    wait_idle(8'hFF, 50);
    clear_errors();
    table_write(8'd1 << engine, TABLE_CLASS, word, bad);
    set_run_en(8'd1 << engine);
    flow = new_flow(24, 0);
    bytes = flow.data;
    bytes[5] = 8'(4 * word + $urandom_range(3));
    flow.set_data(bytes);
    queue_flow(flow);
    drain(5000, "parity");
    reg_expect(REG_ERROR, 32'd1 << engine, "parity error of one engine");
    reg_write(REG_ERROR, 0);
    reg_expect(REG_ERROR, 32'd1 << engine, "ERROR after writing 0");
    reg_write(REG_ERROR, 32'h1FF & ~(32'd1 << engine));
    reg_expect(REG_ERROR, 32'd1 << engine, "ERROR after writing the other bits");
    reg_write(REG_ERROR, 32'd1 << engine);
    reg_expect(REG_ERROR, 0, "ERROR after writing its bit");
    set_run_en(0);
    wait_idle(8'hFF, 50);
    table_write(8'd1 << engine, TABLE_CLASS, word, table_image(TABLE_CLASS, word));

    set_run_en(8'hFF);
    queue_raw_beat(fresh_tag());
    queue_raw_beat(fresh_tag());
    drain(2000, "unknown beats");
    reg_expect(REG_UNKNOWN, 2, "UNKNOWN_BEATS");
    reg_expect(REG_ERROR, 32'h100, "ERROR after unknown beats");
    reg_write(REG_ERROR, 32'h100);
    reg_expect(REG_ERROR, 0, "ERROR after clearing bit 8");
    reg_write(REG_UNKNOWN, 32'h1234);
    reg_expect(REG_UNKNOWN, 0, "UNKNOWN_BEATS after a write");
    unknown_expected = 0;
    unknown_flag = 0;
    progress($sformatf("tables: parity error of engine %0d and unknown beats flagged and cleared", engine));
  endtask

  // Header that lands in group g, found by search over the current registers
  function automatic bit header_for_group(int g, output bit [7:0] proto, output bit [15:0] dport);
    for (int n = 0; n < 24; n++)
      if (range_cfg[n][0] && range_cfg[n][11:8] == g)
        for (int k = 0; k < 3; k++) begin
          proto = range_cfg[n][23:16];
          dport = k == 0 ? range_ports[n][15:0] : k == 1 ? range_ports[n][31:16] : range_ports[n][15:0] / 2 + range_ports[n][31:16] / 2;
          if (group_of(proto, dport) == g)
            return 1;
        end
    for (int i = 0; i < 64; i++) begin
      proto = 8'($urandom);
      dport = 16'($urandom);
      if (group_of(proto, dport) == g)
        return 1;
    end
    return 0;
  endfunction

  // Flow whose payload tells its group apart from the others named
  function automatic pf_flow probe_flow(bit [7:0] proto, bit [15:0] dport, int others[$]);
    byte unsigned bytes[$];
    byte unsigned pattern[$];
    record_t mine[$];
    bit [15:0] tag = fresh_tag();
    pf_flow flow = new(flow_count++, tag, proto, dport);
    int group = group_of(proto, dport);
    for (int g = 0; g < 16; g++) begin
      matches_of(root_of[(group + g) % 16], pattern);
      bytes = {bytes, pattern, 8'($urandom)};
    end
    flow.set_data(bytes);
    walk_records(root_of[group], bytes, mine);
    foreach (others[i]) begin
      record_t theirs[$];
      walk_records(root_of[others[i]], bytes, theirs);
      if (others[i] != group && theirs == mine)
        progress($sformatf("note: probe %0d/%0d cannot tell group %0d from group %0d", proto, dport, group, others[i]));
    end
    return flow;
  endfunction

  task automatic check_precedence();
    int groups[$];
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    bit [7:0] protos [12] = '{6, 6, 6, 6, 6, 6, 6, 17, 1, 6, 6, 17};
    bit [15:0] ports [12] = '{1000, 2000, 1500, 999, 2001, 2500, 2501, 1500, 1500, 3000, 2999, 2001};
    int want [12];

    // groups with roots as different as the case allows
    for (int g = 0; g < 16 && groups.size() < 6; g++) begin
      bit fresh = 1;
      foreach (groups[i])
        if (case_roots[groups[i]] == case_roots[g])
          fresh = 0;
      if (fresh)
        groups.push_back(g);
    end
    while (groups.size() < 6)
      groups.push_back((groups[groups.size() - 1] + 1) % 16);
    a = groups[0];
    b = groups[1];
    c = groups[2];
    d = groups[3];
    e = groups[4];
    f = groups[5];
    restore_case_registers();
    foreach (range_cfg[n]) begin
      range_cfg[n] = 0;
      range_ports[n] = 0;
    end
    range_cfg[1] = {8'd0, 8'd6, 4'd0, 4'(c), 8'd0};
    range_ports[1] = {16'd65535, 16'd0};
    range_cfg[2] = {8'd0, 8'd6, 4'd0, 4'(a), 8'd1};
    range_ports[2] = {16'd2000, 16'd1000};
    range_cfg[5] = {8'd0, 8'd6, 4'd0, 4'(b), 8'd1};
    range_ports[5] = {16'd2500, 16'd1500};
    range_cfg[9] = {8'd0, 8'd17, 4'd0, 4'(d), 8'd1};
    range_ports[9] = {16'd2000, 16'd1000};
    range_cfg[23] = {8'd0, 8'd6, 4'd0, 4'(e), 8'd1};
    range_ports[23] = {16'd3000, 16'd3000};
    default_group = 4'(f);
    want = '{a, a, a, f, b, b, f, d, f, e, f, f};
    set_run_en(0);
    load_header_registers();
    set_run_en(8'hFF);
    foreach (protos[i]) begin
      if (group_of(protos[i], ports[i]) != want[i])
        fail($sformatf("bench fault: header %0d/%0d maps to %0d", protos[i], ports[i], group_of(protos[i], ports[i])));
      queue_flow(probe_flow(protos[i], ports[i], groups));
    end
    drain(20000, "precedence");

    // a new default group and a new root apply to later headers
    set_run_en(0);
    default_group = 4'(c);
    reg_write(REG_DEFAULT, {28'd0, default_group});
    root_of[a] = case_roots[b];
    reg_write(REG_ROOT + 12'(4 * a), {22'd0, root_of[a]});
    set_run_en(8'hFF);
    queue_flow(probe_flow(6, 999, groups));
    queue_flow(probe_flow(6, 1000, '{b, a}));
    drain(20000, "precedence after changes");
    progress("tables: range, root and default group precedence checked");
  endtask

  // Each long flow must have given records beyond its offset limit
  function automatic void check_long_offsets(pf_flow flows[$], int limit);
    int highest;
    foreach (flows[i]) begin
      highest = 0;
      foreach (flows[i].seen[j])
        if (flows[i].seen[j].offset > highest)
          highest = flows[i].seen[j].offset;
      if (highest <= limit)
        fail($sformatf("bench fault: flow %04h of %0d bytes gave no record beyond offset %0d (highest %0d)", flows[i].tag,
                       flows[i].data.size(), limit, highest));
    end
  endfunction

  // Every range and root register keeps its own value through writes and reads of the others
  task automatic check_register_isolation();
    bit [11:0] addr[$];
    bit [31:0] mask[$];
    bit [31:0] value[$];
    bit [31:0] data;
    for (int n = 0; n < 24; n++) begin
      addr.push_back(REG_RANGE + 12'(8 * n));
      mask.push_back(32'h00FF_0F01);
      addr.push_back(REG_RANGE + 12'(8 * n + 4));
      mask.push_back(32'hFFFF_FFFF);
    end
    for (int g = 0; g < 16; g++) begin
      addr.push_back(REG_ROOT + 12'(4 * g));
      mask.push_back(32'h3FF);
    end

    // write distinct data to every register
    foreach (addr[i]) begin
      data = $urandom;
      value.push_back(data & mask[i]);
      reg_write(addr[i], data);
    end

    // A read must not write, so read everything twice, the second time in reverse.
    foreach (addr[i])
      reg_expect(addr[i], value[i], "register isolation, first read-back");
    for (int i = addr.size() - 1; i >= 0; i--)
      reg_expect(addr[i], value[i], "register isolation, second read-back");

    // rewrite every second register, then read all
    for (int i = 0; i < addr.size(); i += 2) begin
      data = ~value[i] ^ $urandom_range(255);
      value[i] = data & mask[i];
      reg_write(addr[i], data);
    end
    foreach (addr[i])
      reg_expect(addr[i], value[i], "register isolation, after writes to every second register");
    progress($sformatf("tables: %0d range and root registers written and read back in isolation", addr.size()));
  endtask

  task automatic test_tables();
    int engine = 1 + (5 * seed) % 7;
    pf_flow flows_2k[$];
    pf_flow flows_4k[$];
    pf_flow holders[$];
    open_case("base");
    check_reset_values("after power-up");
    reg_expect(REG_ERROR, 0, "after power-up");
    reg_expect(REG_UNKNOWN, 0, "after power-up");
    check_field_masks();
    check_access_kinds();
    progress("tables: reset values, field masks, access kinds and unmapped addresses checked");

    // every word that walks read, and a sample of the rest, is loaded and read back
    pick_words(16);
    load_tables(8'hFF, 1);
    load_header_registers(1);

    // While the registers are checked and one engine is read back, the others walk long flows, so
    // that record offsets use their upper bits. Engine 0 takes five flows of more than 2,048 bytes
    // in contexts 0 to 4, and every other engine e one flow of more than 4,096 bytes in context 3e,
    // behind short flows whose beats wait until it has its context. A flow alone on its engine
    // takes five cycles a byte. Each long flow ends with a match string, so that it gives a
    // record near its end whatever the random bytes before.
    traffic_on = 1;
    beat_order = ORDER_ROUND;
    ready_mode = READY_HIGH;
    apb_fast = 1;
    for (int e = 0; e < 8; e++) begin
      if (e == engine)
        continue;
      set_run_en(8'd1 << e);
      for (int i = 0; i < (e == 0 ? 5 : 3 * e + 1); i++) begin
        pf_flow flow = new_flow(e == 0 ? $urandom_range(2600, 2200) : i < 3 * e ? 8 : $urandom_range(4400, 4200), 40);
        if (e == 0 || i == 3 * e)
          end_with_match(flow);
        if (e == 0)
          flows_2k.push_back(flow);
        else if (i == 3 * e)
          flows_4k.push_back(flow);
        else begin
          flow.beat_limit = 0;
          holders.push_back(flow);
        end
        queue_flow(flow);
      end
      // The dispatcher places a header a few cycles after taking it, on an engine that runs then.
      while (!(waiting.size() == 0 && !header_held))
        @(posedge clk);
      wait_cycles(30);
    end
    set_run_en(8'hFF & ~(8'd1 << engine));
    apb_fast = 0;
    foreach (holders[i])
      holders[i].beat_limit = 1 << 30;

    // Every header is in, so the register check cannot change a flow's group.
    check_register_isolation();
    load_header_registers(1);

    // read the first and last word of each table at 5 ns, and the whole sample with the fast clock
    check_readback(engine, 0);
    apb_fast = 1;
    check_readback(engine, 1);
    apb_fast = 0;
    drain(30000, "long flows");
    check_long_offsets(flows_2k, 2047);
    check_long_offsets(flows_4k, 4095);
    progress($sformatf("tables: %0d flows of more than 2,048 bytes and %0d of more than 4,096 bytes gave records beyond those offsets",
                       flows_2k.size(), flows_4k.size()));
    set_run_en(0);
    wait_idle(8'hFF, 50);
    // the spot checks of the other engines and of a write to several engines use the fast APB clock
    apb_fast = 1;
    for (int other = 0; other < 8; other++)
      if (other != engine)
        check_readback(other, 0);
    check_multicast();
    apb_fast = 0;
    check_command_errors();
    progress("tables: every refused TBL_CMD case checked");

    check_write_under_traffic();
    check_error_bits();
    check_precedence();
    check_quiet("tables");
  endtask

  // ---------------------------------------------------------------
  // Flow handling cases

  // Flow ending on its last byte in a match state of group g
  function automatic pf_flow ending_flow(int g, int prefix, output bit found);
    bit [7:0] proto;
    bit [15:0] dport;
    byte unsigned bytes[$];
    byte unsigned pattern[$];
    bit [15:0] tag;
    pf_flow flow;
    found = header_for_group(g, proto, dport);
    matches_of(root_of[g], pattern);
    if (!found || pattern.size() == 0) begin
      found = 0;
      return null;
    end
    for (int i = 0; i < prefix; i++)
      bytes.push_back(8'($urandom));
    bytes = {bytes, pattern};
    tag = fresh_tag();
    flow = new(flow_count++, tag, proto, dport);
    flow.set_data(bytes);
    return flow;
  endfunction

  // Move every root to a match state, whose flag the flow's first byte must ignore
  task automatic roots_in_match_states();
    bit [9:0] found[$];
    for (int state = 0; state < 1024; state++)
      if (state_used[state] && node_table[state][53])
        found.push_back(10'(state));
    if (found.size() == 0)
      fatal("bench fault: the case has no match state");
    foreach (root_of[g])
      root_of[g] = found[$urandom_range(found.size() - 1)];
    load_header_registers(1);
  endtask

  // Exactly five contexts with data keep an engine walking a byte in every cycle. Four engines at
  // a time take five flows each, behind flows that hold their lowest contexts without data, so
  // that every context number is among the five on some engine. Each flow stays four beats ahead
  // of its walk, and the port then takes one beat in eight cycles for each engine.
  task automatic check_five_contexts();
    int held[8] = '{0, 5, 19, 10, 15, 3, 8, 13};
    int window = 640;
    for (int half = 0; half < 2; half++) begin
      pf_flow holders[$];
      pf_flow walkers[$];
      pf_flow flow;
      longint start;
      longint beats;

      // give each engine its flows while it alone runs
      apb_fast = 1;
      for (int e = 4 * half; e < 4 * half + 4; e++) begin
        set_run_en(8'd1 << e);
        for (int i = 0; i < held[e] + 5; i++) begin
          flow = new_flow(i < held[e] ? 8 : 320, 0);
          flow.beat_limit = 0;
          if (i < held[e])
            holders.push_back(flow);
          else
            walkers.push_back(flow);
          queue_flow(flow);
        end
        // The dispatcher places a header a few cycles after taking it, on an engine that runs then.
        while (!(waiting.size() == 0 && !header_held))
          @(posedge clk);
        wait_cycles(30);
      end
      set_run_en(8'hFF);
      apb_fast = 0;

      // Fill every buffer, then count the beats that the returned credits let in. The count
      // swings around its mean with the turns of the round robin, and 640 cycles hold whole turns.
      foreach (walkers[i])
        walkers[i].beat_limit = 1 << 30;
      wait_cycles(150);
      start = cycle;
      beats = beats_taken;
      wait_cycles(window);
      beats = beats_taken - beats;
      progress($sformatf("flows: engines %0d to %0d with five flows each took %0d beats in %0d cycles", 4 * half, 4 * half + 3, beats,
                         cycle - start));
      if (beats < (cycle - start) * 97 / 200)
        fail($sformatf("flows: engines %0d to %0d with five flows each took %0d beats in %0d cycles, so they walked less than a byte a cycle",
                       4 * half, 4 * half + 3, beats, cycle - start));
      cut_flows();
      foreach (holders[i])
        holders[i].beat_limit = 1 << 30;
      drain(20000, "five flows on each engine");
    end
  endtask

  // Offer flows of one length without a pause and measure what the port carries
  task automatic measure_flow_rate(input int length, input int delay, output longint bytes, output longint headers, output longint cycles);
    longint start;
    auto_flows = 1;
    auto_min_length = length;
    auto_max_length = length;
    match_rate = 0;
    max_open = 64;
    first_beat_delay = delay;
    wait_cycles(250);
    start = cycle;
    bytes = bytes_taken;
    headers = headers_taken;
    header_gap_shortest = 1 << 30;
    wait_cycles(500);
    cycles = cycle - start;
    bytes = bytes_taken - bytes;
    headers = headers_taken - headers;
    progress($sformatf("flows: %0d-byte flows, first beat %s: %0d bytes and %0d headers in %0d cycles, %0d bytes per 1000 cycles", length,
                       delay == 0 ? "at once" : $sformatf("%0d cycles after the header", delay + 1), bytes, headers, cycles,
                       bytes * 1000 / cycles));
  endtask

  // A header goes in every third cycle while they keep coming, so only flows of three full beats
  // or more can fill the port. A first beat that comes before its header has a context waits at
  // the head of the input queue, so 24-byte flows also need their first beat a little later.
  // The flows end in match states, and their final reads must not cost a byte slot in a
  // saturated cycle, so the performance counters must show eight bytes in each.
  task automatic check_short_flows();
    longint bytes;
    longint headers;
    longint cycles;
    longint taken[$];
    longint count_start;
    bit full_24;
    bit [31:0] walked;
    bit [31:0] saturated;
    set_run_en(8'hFF);
    apb_fast = 1;
    reg_write(REG_PERF_CTRL, 2);
    apb_fast = 0;
    end_in_match = 1;

    measure_flow_rate(16, 0, bytes, headers, cycles);
    if (header_gap_shortest != 3 || headers < cycles / 3 - 1 || headers > cycles / 3 + 1)
      fail($sformatf("flows: %0d headers in %0d cycles, at least %0d cycles apart, while headers kept coming", headers, cycles,
                     header_gap_shortest));
    progress($sformatf("flows: while headers kept coming, one went in every %.2f cycles", real'(cycles) / real'(headers)));
    measure_flow_rate(24, 7, bytes, headers, cycles);
    full_24 = bytes >= 8 * cycles - 32;
    if (!full_24)
      fail($sformatf("flows: 24-byte flows with their first beat 8 cycles after the header carried %0d bytes in %0d cycles", bytes, cycles));
    measure_flow_rate(24, 0, bytes, headers, cycles);
    measure_flow_rate(32, 0, bytes, headers, cycles);
    if (bytes < 8 * cycles - 32)
      fail($sformatf("flows: 32-byte flows carried %0d bytes in %0d cycles", bytes, cycles));
    if (full_24)
      progress("flows: the shortest flows that fill the port are 24 bytes long");
    auto_flows = 0;
    first_beat_delay = 0;
    max_open = 1000;
    end_in_match = 0;
    apb_fast = 1;
    reg_write(REG_PERF_CTRL, 1);
    reg_read(REG_PERF_BYTES, walked);
    reg_read(REG_PERF_CYCLES, saturated);
    apb_fast = 0;
    progress($sformatf("flows: short flows ending in match states walked %0d bytes in %0d saturated cycles", walked, saturated));
    if (saturated < 200 || 64'(walked) != 64'(saturated) * 8)
      fail($sformatf("flows: short flows walked %0d bytes in %0d saturated cycles, eight engines walk %0d", walked, saturated,
                     64'(saturated) * 8));
    drain(20000, "short flows");

    // After 16 cycles without a header, four go in back to back and the rest every third cycle.
    hold_beats = 1;
    for (int round = 0; round < 2; round++) begin
      longint previous = last_header_cycle;
      taken.delete();
      hold_headers = 1;
      count_start = headers_taken;
      for (int i = 0; i < 10; i++)
        queue_flow(new_flow(8, 0));
      while (cycle < last_header_cycle + 15)
        @(posedge clk);
      hold_headers = 0;
      while (headers_taken < count_start + 10) begin
        @(posedge clk);
        if (headers_taken > count_start + taken.size())
          taken.push_back(last_header_cycle);
      end
      for (int i = 1; i < taken.size(); i++)
        if (i < 4 ? taken[i] - taken[i-1] != 1 : taken[i] - taken[i-1] < 3)
          fail($sformatf("flows: after a pause, header %0d went in %0d cycles after the one before", i + 1, taken[i] - taken[i-1]));
      progress($sformatf("flows: %0d cycles after the last header, ten went in over %0d cycles, the first four back to back",
                         taken[0] - previous, taken[$] - taken[0]));
    end
    hold_beats = 0;
    drain(2000, "header burst");
  endtask

  task automatic test_flows();
    int engine;
    int made = 0;
    bit found;
    pf_flow flow;
    pf_flow old_flow;
    pf_flow new_one;
    pf_flow crowd[$];
    longint first_free;
    bring_up("base");
    traffic_on = 1;
    beat_order = ORDER_ROUND;
    ready_mode = READY_HIGH;

    // one flow alone, then exactly five, on a single engine
    engine = $urandom_range(7);
    set_run_en(8'd1 << engine);
    queue_flow(new_flow(160, 120));
    drain(10000, "one flow alone");
    for (int i = 0; i < 5; i++)
      queue_flow(new_flow($urandom_range(120, 17), 120));
    drain(10000, "five flows");
    progress($sformatf("flows: one flow alone and five flows on engine %0d checked", engine));
    check_five_contexts();
    check_short_flows();

    // fill every context and payload word of engine 0, with every root in a match state
    // The beats wait until every header is in, so that each context receives them in turn and
    // the shared pool, not a context's own four credits, is what runs out.
    set_run_en(8'h01);
    roots_in_match_states();
    hold_beats = 1;
    for (int i = 0; i < CONTEXTS; i++)
      queue_flow(new_flow(160, 300));
    while (!(waiting.size() == 0 && !header_held))
      @(posedge clk);
    hold_beats = 0;
    drain(20000, "every context of engine 0");
    progress($sformatf("flows: %0d flows on engine 0 at once, starting in match states, checked", CONTEXTS));
    restore_case_registers();
    load_header_registers(1);
    set_run_en(8'hFF);

    // a match on the last byte, with whole and partial last beats
    for (int g = 0; g < 16; g++)
      for (int prefix = 0; prefix < 20; prefix += 7) begin
        flow = ending_flow(g, prefix, found);
        if (found) begin
          if (flow.owed.size() == 0) begin
            record_t mine[$];
            walk_records(root_of[g], flow.data, mine);
            if (mine.size() == 0 || mine[mine.size() - 1].offset != flow.data.size() - 1)
              fail("bench fault: flow built to end in a match does not");
          end
          queue_flow(flow);
          made++;
        end
      end
    if (made == 0)
      fail("flows: no group has a match string to end a flow with");
    drain(20000, "match on the last byte");
    progress($sformatf("flows: %0d flows ending in a match state checked", made));

    // reuse a tag while the old flow still has bytes in the engine
    begin
      byte unsigned pattern[$];
      for (int i = 0; i < 20 && pattern.size() == 0; i++) begin
        old_flow = new_flow(200, 80);
        matches_of(root_of[group_of(old_flow.proto, old_flow.dport)], pattern);
      end
      old_flow.set_data({old_flow.data, pattern});
    end
    new_one = new_flow(24, 300);
    new_one.tag = old_flow.tag;
    queue_flow(old_flow);
    queue_flow(new_one);
    while (!(header_flow == new_one))
      @(posedge clk);
    if (old_flow.owed.size() == 0)
      fail("flows: the old flow owed no records when its tag came back");
    progress($sformatf("flows: tag %04h offered again while %0d records of the old flow are owed", old_flow.tag, old_flow.owed.size()));
    drain(20000, "tag reuse");
    progress($sformatf("flows: new header with the reused tag waited %0d cycles after the old flow's last beat",
                       new_one.accept_cycle - old_flow.last_beat_cycle));

    // the same with the old flow's records held back by cand_ready
    old_flow = new_flow(64, 300);
    new_one = new_flow(24, 300);
    new_one.tag = old_flow.tag;
    ready_mode = READY_HELD;
    ready_held = 0;
    queue_flow(old_flow);
    hold_headers = 0;
    while (!(old_flow.complete()))
      @(posedge clk);
    wait_cycles(600);
    queue_flow(new_one);
    wait_cycles(300);
    if (old_flow.owed.size() == 0)
      fail("flows: the held-back flow owes no records");
    // A beat of the new flow may enter the cluster and wait there, so judge the order of records instead.
    if (new_one.records > 0)
      fail("flows: a record of the new flow left before the old flow with its tag was released");
    ready_mode = READY_HIGH;
    drain(20000, "tag reuse with held records");
    progress("flows: tag reuse with records held back checked");

    // one more open flow than there are contexts
    hold_beats = 1;
    max_open = 8 * CONTEXTS + 1;
    beat_order = ORDER_ROUND;
    for (int i = 0; i <= 8 * CONTEXTS; i++) begin
      flow = new_flow($urandom_range(160, 40), 30);
      crowd.push_back(flow);
      queue_flow(flow);
    end
    while (!(header_flow == crowd[8 * CONTEXTS]))
      @(posedge clk);
    wait_cycles(200);
    if (crowd[8 * CONTEXTS].accepted)
      fail($sformatf("flows: header %0d accepted with every context busy", 8 * CONTEXTS + 1));
    foreach (crowd[i])
      if (i < 8 * CONTEXTS && !crowd[i].accepted)
        fail($sformatf("flows: header %0d of %0d not accepted with contexts free", i + 1, 8 * CONTEXTS));
    progress($sformatf("flows: %0d headers accepted, the next one waits", 8 * CONTEXTS));
    hold_beats = 0;
    drain(60000, "full context pool");
    first_free = cycle;
    foreach (crowd[i])
      if (i < 8 * CONTEXTS && crowd[i].last_beat_cycle < first_free)
        first_free = crowd[i].last_beat_cycle;
    if (crowd[8 * CONTEXTS].accept_cycle <= first_free)
      fail("flows: the waiting header went in before any flow had ended");
    max_open = 1000;

    // a beat for a tag that is not live
    clear_errors();
    for (int i = 0; i < 10; i++)
      queue_flow(new_flow($urandom_range(100, 1), 30));
    queue_raw_beat(fresh_tag());
    drain(20000, "unknown tag");
    check_quiet("flows");
    reg_write(REG_ERROR, 32'h100);
    reg_expect(REG_ERROR, 0, "ERROR after clearing bit 8");
    clear_errors();
  endtask

  // ---------------------------------------------------------------
  // One flow far ahead of its walk

  // One flow in every context of every engine, then five beats of each in turn straight after its
  // header and eight beats of other flows behind them. A context holds at most four beats that its
  // engine has not walked, and a beat takes eight visits five cycles apart, so the fifth beat waits
  // and the thirteen beats take at least 36 cycles to go in.
  task automatic check_context_credits();
    pf_flow crowd[$];
    pf_flow flow;
    int total = 8 * CONTEXTS;
    longint shortest = 1 << 30;
    longint start;
    longint first;
    longint spread;

    // headers first, so that flow i lands in context i / 8 of engine i % 8
    hold_beats = 1;
    max_open = total;
    ready_mode = READY_HIGH;
    for (int i = 0; i < total; i++) begin
      byte unsigned head[$];
      flow = new_flow(104, 200);
      head = flow.data;
      // Fill the four beats that meet a full pool with matches, so that a word overwritten there shows.
      fill_payload(flow, $urandom_range(32, 25), 400);
      flow.set_data({head, flow.data});
      crowd.push_back(flow);
      queue_flow(flow);
    end
    start = cycle;
    while (open_flows.size() < total) begin
      @(posedge clk);
      if (cycle - start > 5000)
        fatal($sformatf("burst: only %0d of %0d headers went in with every context free", open_flows.size(), total));
    end
    progress($sformatf("burst: %0d headers in, one in every context", total));

    // Take fillers from flows at least eleven turns away from their own, whose buffers are empty.
    beat_order = ORDER_PLAN;
    hold_beats = 0;
    for (int k = 0; k < total; k++) begin
      start = beats_taken;
      for (int i = 0; i < 5; i++)
        beat_plan.push_back(crowd[k]);
      for (int j = 0; j < 8; j++)
        beat_plan.push_back(crowd[(k + 97 + 12 * j) % total]);
      first = -1;
      spread = cycle;
      while (beats_taken < start + 13) begin
        @(posedge clk);
        if (first < 0 && beats_taken > start)
          first = cycle;
        if (cycle - spread > 2000)
          fatal($sformatf("burst: %0d of 13 beats of turn %0d went in after 2000 cycles", beats_taken - start, k));
      end
      spread = cycle - first;
      if (spread < shortest)
        shortest = spread;
      if (spread < 36)
        fail($sformatf("burst: context %0d of engine %0d took thirteen beats in %0d cycles, so its fifth beat did not wait for a credit",
                       k / 8, k % 8, spread));
    end
    progress($sformatf("burst: five beats for each of %0d contexts, thirteen beats in at least %0d cycles", total, shortest));

    // Send four more beats to every context of one engine before the next, so that 96 beats meet
    // a pool of 64 words and the pool stays full while its head beat waits.
    for (int e = 0; e < 8; e++)
      for (int round = 0; round < 4; round++)
        for (int c = 0; c < CONTEXTS; c++)
          beat_plan.push_back(crowd[8 * c + e]);
    pay_stall_longest = 0;
    drain(40000, "every pool full");
    progress($sformatf("burst: every payload pool filled in turn, pay_ready low for up to %0d cycles", pay_stall_longest));
    beat_order = ORDER_ROUND;
    max_open = 1000;
  endtask

  task automatic test_burst();
    pf_flow flow;
    int start;
    longint previous;
    bring_up("dense");
    for (int i = 0; i < 40; i++)
      queue_flow(new_flow(8 * $urandom_range(200, 100), 8));
    max_open = 40;
    beat_order = ORDER_ROUND;
    ready_mode = READY_HIGH;
    traffic_on = 1;
    while (!(headers_taken >= 40 && beats_taken >= 800))
      @(posedge clk);

    // eight beats of one flow back to back beside the others
    foreach (open_flows[i])
      if (open_flows[i].beats - open_flows[i].beats_sent > 12 && flow == null)
        flow = open_flows[i];
    if (flow == null)
      fatal("burst: no open flow long enough");
    start = flow.beats_sent;
    pay_stall_longest = 0;
    burst_flow = flow;
    burst_left = 8;
    beat_order = ORDER_BURST;
    while (!(flow.beats_sent >= start + 8))
      @(posedge clk);
    beat_order = ORDER_ROUND;
    progress($sformatf("burst: eight beats of flow %04h stalled the payload for up to %0d cycles", flow.tag, pay_stall_longest));
    if (pay_stall_longest < 16)
      fail($sformatf("burst: pay_ready fell for only %0d cycles in a burst of eight beats", pay_stall_longest));

    // Hold the flow back while the stream recovers. Round robin gives it a beat exactly as fast as
    // its engine walks one, so it would stay four beats ahead and stall the stream on every turn.
    // Its last four beats wait in the input queue for credits, one walk of eight bytes each, so
    // the stream is judged from 250 cycles after the burst.
    flow.beat_limit = flow.beats_sent;
    previous = beats_taken;
    wait_cycles(250);
    progress($sformatf("burst: %0d beats in the 250 cycles after the burst", beats_taken - previous));
    previous = beats_taken;
    wait_cycles(500);
    flow.beat_limit = 1 << 30;
    progress($sformatf("burst: %0d beats in the 500 cycles that follow", beats_taken - previous));
    if (beats_taken - previous < 450)
      fail($sformatf("burst: only %0d beats in 500 cycles once the burst's credits had returned", beats_taken - previous));
    cut_flows();
    drain(20000, "burst beside traffic");

    // a lone flow sent back to back
    flow = new_flow(200, 40);
    queue_flow(flow);
    pay_stall_longest = 0;
    drain(10000, "lone burst");
    progress($sformatf("burst: a lone flow stalled the payload for up to %0d cycles", pay_stall_longest));
    if (pay_stall_longest < 20)
      fail($sformatf("burst: a lone flow of 25 beats stalled pay_ready for only %0d cycles", pay_stall_longest));
    check_context_credits();
    check_quiet("burst");
  endtask

  // ---------------------------------------------------------------
  // Resets

  task automatic pulse_core_reset_now();
    rst_n = 0;
    clear_header_mirror();
    run_en_now = 0;
    tbl_forget();
    #(reset_min_ns);
    rst_n = 1;
  endtask

  // pclk cycles of one register read, from psel to pready
  task automatic measure_transfer(output int cycles);
    bit [31:0] data;
    longint previous = pclk_cycle;
    reg_read(REG_ID, data);
    cycles = int'(pclk_cycle - previous);
    progress($sformatf("an APB read takes %0d pclk cycles", cycles));
  endtask

  // A word that no walk reads, for writes that may or may not land
  function automatic int spare_rule_word();
    for (int i = 255; i >= 0; i--)
      if (!rule_used[i])
        return i;
    return -1;
  endfunction

  task automatic restart_traffic_registers();
    restore_case_registers();
    load_header_registers(1);
    set_run_en(8'hFF);
  endtask

  task automatic test_reset_core();
    int span;
    int word;
    int acknowledged = 0;
    bit [31:0] data;
    bit err;
    bit aborted;
    bit [63:0] value;
    bit [63:0] written;
    bring_up("dense");
    word = spare_rule_word();
    if (word < 0)
      fatal("reset_core: every rule word is in use");

    // mid-traffic, at the minimum length
    auto_flows = 1;
    beat_order = ORDER_RANDOM;
    ready_mode = READY_RANDOM;
    ready_pct = 80;
    traffic_on = 1;
    wait_cycles($urandom_range(2000, 800));
    #($urandom_range(900) / 1000.0);
    auto_flows = 0;
    if (!header_held || !pay_valid)
      progress("note: reset lands with no header or beat on offer");
    progress($sformatf("reset_core: rst_n low for %.3f ns with %0d flows live", reset_min_ns, live.size()));
    if (!pay_valid)
      queue_raw_beat(fresh_tag());
    pulse_core_reset_now();

    // an access on the APB port in the first pclk cycle after the reset
    @(posedge pclk);
    apb_write(REG_ROOT + 12'd4, {22'd0, case_roots[1]}, err);
    if (!err)
      root_of[1] = case_roots[1];
    if (err)
      progress("reset_core: APB write in the first cycle after the reset refused");
    else
      progress("reset_core: APB write in the first cycle after the reset carried out");
    wait_registers(60);
    while (beat_raw || beat_held)
      @(posedge clk);
    reg_expect(REG_ROOT + 12'd4, {22'd0, root_of[1]}, "ROOT_1 after the first access");
    reg_write(REG_ROOT + 12'd4, 0);
    root_of[1] = 0;
    check_reset_values("after rst_n in traffic");
    restart_traffic_registers();
    queue_random_flows(40, 1, 300, 40);
    drain(40000, "after rst_n in traffic");
    check_quiet("after rst_n in traffic");
    clear_errors();

    // rst_n in each pclk cycle of a read and of a write
    set_run_en(0);
    wait_idle(8'hFF, 50);
    measure_transfer(span);
    for (int k = 0; k <= span; k++) begin
      fork
        apb_transfer(0, REG_ID, 0, data, err, aborted);
        begin
          repeat (k) @(posedge pclk);
          #($urandom_range(4900) / 1000.0);
          pulse_core_reset_now();
        end
      join
      if (!err && data != ID_VALUE)
        fail($sformatf("reset_core: read acknowledged across a reset in cycle %0d returned %08h", k, data));
      acknowledged += !err;
      wait_registers(60);
    end
    progress($sformatf("reset_core: %0d of %0d reads hit by rst_n were acknowledged with data", acknowledged, span + 1));
    acknowledged = 0;
    for (int k = 0; k <= span; k++) begin
      written = {$urandom, $urandom};
      table_write(8'h08, TABLE_RULE, word, ~written);
      tbl_set(2, written[31:0]);
      fork
        apb_transfer(1, REG_TBL_CMD, 1, data, err, aborted);
        begin
          repeat (k) @(posedge pclk);
          #($urandom_range(4900) / 1000.0);
          pulse_core_reset_now();
        end
      join
      wait_registers(60);
      table_read(3, TABLE_RULE, word, value);
      if (!err && value[31:0] != written[31:0])
        fail($sformatf("reset_core: table write acknowledged across a reset in cycle %0d left %08h", k, value[31:0]));
      if (value[31:0] != written[31:0] && value[31:0] != ~written[31:0])
        fail($sformatf("reset_core: table word holds %08h after a reset in cycle %0d", value[31:0], k));
      acknowledged += !err;
    end
    progress($sformatf("reset_core: %0d of %0d table writes hit by rst_n were acknowledged", acknowledged, span + 1));

    restart_traffic_registers();
    queue_random_flows(30, 1, 300, 40);
    drain(40000, "after resets in APB transfers");
    check_quiet("reset_core");
  endtask

  task automatic test_reset_apb();
    int span;
    bit [31:0] data;
    bit [31:0] old_value;
    bit err;
    bit aborted;
    int finished = 0;
    bring_up("dense");
    auto_flows = 1;
    beat_order = ORDER_RANDOM;
    ready_mode = READY_RANDOM;
    ready_pct = 85;
    traffic_on = 1;
    measure_transfer(span);

    for (int k = 0; k <= span; k++) begin
      // a write cut by presetn, then the first access after it
      old_value = $urandom;
      reg_write(REG_TBL_WLO, old_value);
      fork
        apb_transfer(1, REG_TBL_WLO, ~old_value, data, err, aborted);
        begin
          repeat (k) @(posedge pclk);
          #($urandom_range(4900) / 1000.0);
          pulse_apb_reset();
        end
      join
      finished += !aborted;
      @(posedge pclk);
      apb_read(REG_TBL_WLO, data, err);
      if (err || (data != old_value && data != ~old_value))
        fail($sformatf("reset_apb: after presetn in cycle %0d of a write, TBL_WDATA_LO reads %08h (pslverr %0d)", k, data, err));
      reg_write(REG_TBL_WLO, old_value + 1);
      wait_cycles(40);
      reg_expect(REG_TBL_WLO, old_value + 1, "reset_apb: TBL_WDATA_LO written again");
      tbl_reg[2] = old_value + 1;

      // a read cut by presetn, then a read of another register
      fork
        apb_transfer(0, REG_ROOT + 12'd20, 0, data, err, aborted);
        begin
          repeat (k) @(posedge pclk);
          #($urandom_range(4900) / 1000.0);
          pulse_apb_reset();
        end
      join
      finished += !aborted;
      @(posedge pclk);
      apb_read(REG_ID, data, err);
      if (err || data != ID_VALUE)
        fail($sformatf("reset_apb: first read after presetn in cycle %0d of a read gives %08h (pslverr %0d)", k, data, err));
      reg_expect(REG_ROOT + 12'd20, {22'd0, root_of[5]}, "reset_apb: ROOT_5");
      reg_expect(REG_RUN_EN, 32'hFF, "reset_apb: RUN_EN");
      reg_expect(REG_DEFAULT, {28'd0, default_group}, "reset_apb: DEFAULT_GROUP");
    end
    progress($sformatf("reset_apb: presetn in each of %0d cycles of a read and a write, %0d transfers finished first", span + 1, finished));
    auto_flows = 0;
    drain(40000, "reset_apb");
    check_quiet("reset_apb");
  endtask

  bit apb_busy_loop = 0;

  // Register traffic that both resets cut into
  task automatic apb_background();
    bit [31:0] data;
    bit err;
    bit aborted;
    while (apb_busy_loop) begin
      if (!presetn) begin
        @(posedge presetn);
        continue;
      end
      if ($urandom_range(1)) begin
        apb_transfer(0, REG_ID, 0, data, err, aborted);
        if (!aborted && !err && data != ID_VALUE)
          fail($sformatf("reset_both: ID reads %08h", data));
      end else begin
        apb_transfer(1, REG_TBL_WLO, $urandom, data, err, aborted);
      end
    end
  endtask

  task automatic test_reset_both();
    bring_up("dense");
    for (int round = 0; round < 2; round++) begin
      auto_flows = 1;
      beat_order = ORDER_RANDOM;
      ready_mode = READY_RANDOM;
      ready_pct = 75;
      traffic_on = 1;
      apb_busy_loop = 1;
      fork
        apb_background();
        begin
          wait_cycles($urandom_range(3000, 500));
          #($urandom_range(4900) / 1000.0);
          progress($sformatf("reset_both: both resets with %0d flows live", live.size()));
          presetn = 0;
          apb_psel = 0;
          apb_penable = 0;
          pulse_core_reset_now();
          presetn = 1;
          apb_busy_loop = 0;
        end
      join
      auto_flows = 0;
      wait_registers(60);
      check_reset_values("after both resets");
      restart_traffic_registers();
      queue_random_flows(30, 1, 300, 40);
      drain(40000, "after both resets");
      check_quiet("after both resets");
    end
  endtask

  // ---------------------------------------------------------------
  // Engines stopped while headers go in

  localparam bit [9:0] STOP_ROOT = 10'h001;
  localparam bit [9:0] STOP_MATCH = 10'h102;
  localparam int STOP_WORD = 8'h80;
  localparam bit [15:0] STOP_RULE = 16'h0300;
  localparam bit [15:0] STOP_NEW_RULE = 16'h0777;
  localparam bit [15:0] STOP_TAG = 16'h0042;

  int stop_accepted [5];

  // Every byte enters a match state whose rule list has one entry, so each byte owes one record
  task automatic load_every_byte_tables();
    bit [9:0] roots[$];
    foreach (class_map[a])
      class_map[a] = 0;
    node_table[STOP_ROOT] = {1'b0, 1'b1, 8'd0, 1'b0, STOP_MATCH, 11'd0, 32'd0};
    node_table[STOP_MATCH] = {1'b0, 1'b1, 8'(STOP_WORD), 1'b1, STOP_MATCH, 11'd0, 32'd0};
    rule_list[STOP_WORD] = {15'd0, 1'b1, STOP_RULE};
    clear_header_mirror();
    foreach (root_of[g])
      root_of[g] = STOP_ROOT;
    roots.push_back(STOP_ROOT);
    mark_used(roots);
    match_cache.delete();
    set_run_en(0);
    wait_idle(8'hFF, 50);
    load_tables(8'hFF, 1);
    load_header_registers(1);
    progress($sformatf("stop: every byte enters state %03h, whose rule list is word %02h (rule %04h)", STOP_MATCH, STOP_WORD, STOP_RULE));
  endtask

  function automatic pf_flow stop_flow(bit [15:0] tag, int length);
    byte unsigned bytes[$];
    pf_flow flow;
    for (int i = 0; i < length; i++)
      bytes.push_back(8'($urandom));
    flow = new(flow_count++, tag, 8'd6, 16'd80);
    flow.set_data(bytes);
    return flow;
  endfunction

  function automatic bit all_finished(pf_flow flows[$]);
    foreach (flows[i])
      if (flows[i].accepted && !flows[i].finished())
        return 0;
    return 1;
  endfunction

  // Flows that were accepted before start and still owe records or beats now, by engine, with
  // bit 8 for flows whose engine the bench does not know. Such a flow was busy throughout an
  // access that ran from start to now.
  function automatic bit [8:0] engines_owing(pf_flow flows[$], int engines[$], longint start);
    bit [8:0] owing = 0;
    foreach (flows[i])
      if (flows[i].accepted && flows[i].accept_cycle < start && !flows[i].finished())
        owing[engines[i] < 0 ? 8 : engines[i]] = 1;
    return owing;
  endfunction

  // Read STATUS, whose idle bits must be low for every engine that holds an owing flow. Only the
  // first wrong read of a poll is reported, through bad.
  task automatic judge_status(input pf_flow flows[$], input int engines[$], input string what, output bit [31:0] status, inout bit bad);
    longint start = cycle;
    bit [8:0] owing;
    reg_read(REG_STATUS, status);
    owing = engines_owing(flows, engines, start);
    if (bad)
      return;
    bad = 1;
    if ((status[7:0] & owing[7:0]) != 0)
      fail($sformatf("%s: STATUS %08h shows engines %02h idle while they hold flows that owe records", what, status, status[7:0] & owing[7:0]));
    else if (owing != 0 && status[7:0] == 8'hFF)
      fail($sformatf("%s: STATUS %08h shows every engine idle while flows owe records", what, status));
    else
      bad = 0;
  endtask

  // A table write to an engine that holds an owing flow must be refused. The write would change
  // the rule word, so an engine that takes it is marked for repair.
  task automatic judge_refusal(input pf_flow flows[$], input int engines[$], input int engine, input string what,
                               inout bit [7:0] changed);
    longint start = cycle;
    bit [8:0] owing;
    bit err;
    tbl_set(0, 32'd1 << engine);
    tbl_set(1, {21'd0, 3'(TABLE_RULE), 8'(STOP_WORD)});
    tbl_set(2, {15'd0, 1'b1, STOP_NEW_RULE});
    apb_write(REG_TBL_CMD, 1, err);
    if (!err) begin
      changed[engine] = 1;
      owing = engines_owing(flows, engines, start);
      if (owing[engine])
        fail($sformatf("%s: table write to engine %0d accepted while it holds a flow that owes records", what, engine));
    end
  endtask

  // Poll STATUS until the flows are released, for at most limit cycles
  task automatic await_release(input pf_flow flows[$], input int engines[$], input int limit, input string what, output bit done);
    longint start = cycle;
    bit [31:0] status;
    bit bad = 0;
    while (!all_finished(flows) && cycle - start < limit)
      judge_status(flows, engines, what, status, bad);
    done = all_finished(flows);
    if (!done) begin
      fail($sformatf("%s: flows not walked in %0d cycles with every engine stopped (STATUS %08h)", what, limit, status));
      foreach (flows[i])
        if (flows[i].accepted && !flows[i].finished())
          $display("  flow %04h: accepted at cycle %0d, %0d of %0d beats in, %0d of %0d records out", flows[i].tag,
                   flows[i].accept_cycle, flows[i].beats_sent, flows[i].beats, flows[i].records, flows[i].records + flows[i].owed.size());
    end
  endtask

  // Leave every engine stopped and idle with the tables as the bench holds them, then start them
  // again and let held-back headers go in
  task automatic stop_recover(input bit [7:0] changed, input string what);
    if (run_en_now != 0)
      set_run_en(0);
    wait_idle(8'hFF, 100);
    if (changed != 0) begin
      table_write(changed, TABLE_RULE, STOP_WORD, {32'd0, rule_list[STOP_WORD]});
      progress($sformatf("%s: rule word %02h written back into engines %02h", what, STOP_WORD, changed));
    end
    ready_held = 1;
    hold_headers = 0;
    set_run_en(8'hFF);
    drain(5000, what);
    wait_idle(8'hFF, 100);
  endtask

  // Flow A holds engine 0 with its records held back, and flow B with the same tag is accepted
  // and waits for it. With every engine stopped, B must still be walked on the tables of its
  // acceptance, and its engine must read busy until then. With rewrite set, software polls
  // STATUS until every engine reads idle, writes a new rule into word STOP_WORD and starts the
  // engines again, which must not reach B.
  task automatic stop_with_tag_wait(input bit rewrite);
    string what = rewrite ? "stop, reused tag, rule rewritten" : "stop, reused tag";
    pf_flow first = stop_flow(STOP_TAG, 4);
    pf_flow second = stop_flow(STOP_TAG, 16);
    pf_flow flows[$] = {first, second};
    int engines[$] = {0, 1};
    bit [7:0] changed = 0;
    bit [31:0] status;
    bit bad = 0;
    bit err;
    bit done;
    longint start;

    ready_held = 0;
    wait_cycles(4);
    queue_flow(first);
    start = cycle;
    while (first.beats_sent < first.beats && cycle - start < 200)
      @(posedge clk);
    if (first.beats_sent < first.beats)
      fatal({what, ": flow A not taken"});
    wait_cycles(20);
    queue_flow(second);
    start = cycle;
    while (second.beats_sent < second.beats && cycle - start < 200)
      @(posedge clk);
    if (!second.accepted)
      fail({what, ": header B not accepted while A holds its tag"});
    else if (second.beats_sent < second.beats)
      fail($sformatf("%s: only %0d of B's 2 beats accepted into the input queue", what, second.beats_sent));
    progress($sformatf("%s: A in at cycle %0d, B at cycle %0d, %0d records held back", what, first.accept_cycle, second.accept_cycle,
                       first.owed.size() + second.owed.size()));

    // A on engine 0 and B on engine 1, both busy
    judge_status(flows, engines, {what, ", running"}, status, bad);
    set_run_en(0);
    bad = 0;
    judge_status(flows, engines, {what, ", stopped"}, status, bad);
    progress($sformatf("%s: STATUS %08h with every engine stopped and both flows held", what, status));
    judge_refusal(flows, engines, 1, what, changed);
    judge_refusal(flows, engines, 0, what, changed);

    // records flow again
    ready_held = 1;
    if (!rewrite) begin
      await_release(flows, engines, 3000, what, done);
      if (done)
        progress($sformatf("%s: B walked and released %0d cycles after its acceptance", what, cycle - second.accept_cycle));
    end else begin
      bit idle = 0;
      bad = 0;
      for (int i = 0; i < 200 && !idle; i++) begin
        judge_status(flows, engines, what, status, bad);
        idle = status[7:0] == 8'hFF;
      end
      if (!idle)
        fail($sformatf("%s: engines not idle after 200 polls (STATUS %08h)", what, status));
      progress($sformatf("%s: STATUS idle %0d cycles after B's acceptance, %0d of B's records out", what, cycle - second.accept_cycle,
                         second.records));
      tbl_set(0, 32'hFF);
      tbl_set(1, {21'd0, 3'(TABLE_RULE), 8'(STOP_WORD)});
      tbl_set(2, {15'd0, 1'b1, STOP_NEW_RULE});
      apb_write(REG_TBL_CMD, 1, err);
      if (err)
        fail({what, ": table write refused with every engine stopped and idle"});
      else
        changed = 8'hFF;
      set_run_en(8'hFF);
      start = cycle;
      while (!all_finished(flows) && cycle - start < 3000)
        @(posedge clk);
      if (!all_finished(flows))
        fail($sformatf("%s: B still owes %0d of its records 3000 cycles after the engines started again", what, second.owed.size()));
    end
    stop_recover(changed, what);
  endtask

  // Four headers with new tags and their beats go in while RUN_EN is cleared, with the header
  // handshakes delay cycles after the write starts. Every header that goes in must be walked
  // with every engine stopped, and some engine must read busy until then. With the records held
  // back no flow can be released, so the k-th header from an idle cluster takes engine k, and
  // that engine must read busy and refuse table writes.
  task automatic stop_during_headers(input int delay, input bit hold_records, output int count);
    string what = $sformatf("stop, delay %0d%s", delay, hold_records ? ", records held" : "");
    pf_flow flows[$];
    int engines[$];
    pf_flow taken[$];
    bit [7:0] changed = 0;
    bit [31:0] status;
    bit bad = 0;
    bit done;
    longint start;
    longint finish;
    longint first_cycle = -1;

    for (int i = 0; i < 4; i++) begin
      flows.push_back(stop_flow(fresh_tag(), $urandom_range(16, 5)));
      engines.push_back(hold_records ? i : -1);
    end
    wait_idle(8'hFF, 20);
    ready_held = !hold_records;
    hold_headers = 1;
    foreach (flows[i])
      queue_flow(flows[i]);
    wait_cycles(40);

    @(posedge pclk);
    start = cycle;
    fork
      begin
        set_run_en(0);
        finish = cycle;
      end
      begin
        wait_cycles(delay);
        hold_headers = 0;
      end
    join
    hold_headers = 1;
    wait_cycles(20);

    foreach (flows[i]) begin
      if (!flows[i].accepted)
        continue;
      taken.push_back(flows[i]);
      if (first_cycle < 0)
        first_cycle = flows[i].accept_cycle;
      if (flows[i].accept_cycle > finish)
        fail($sformatf("%s: header %04h accepted at cycle %0d, after the write of 0 to RUN_EN completed at cycle %0d", what,
                       flows[i].tag, flows[i].accept_cycle, finish));
    end
    count = taken.size();
    stop_accepted[count]++;
    if (taken.size() > 0)
      progress($sformatf("%s: %0d headers in, from cycle %0d after the write began, which took %0d cycles", what, taken.size(),
                         first_cycle - start, finish - start));
    else
      progress($sformatf("%s: no header in, the write took %0d cycles", what, finish - start));

    // records held back: engines busy and refusing table writes
    if (hold_records) begin
      judge_status(flows, engines, what, status, bad);
      foreach (taken[i])
        judge_refusal(flows, engines, i, what, changed);
      judge_status(flows, engines, what, status, bad);
      ready_held = 1;
    end
    await_release(flows, engines, 3000, what, done);
    stop_recover(changed, what);
  endtask

  task automatic test_stop();
    longint start;
    int span;
    int count;
    int sweeps = 0;
    int empty_runs = 0;
    tag_used[STOP_TAG] = 1;
    load_every_byte_tables();
    set_run_en(8'hFF);
    ready_mode = READY_HELD;
    ready_held = 1;
    beat_order = ORDER_ROUND;
    first_beat_delay = 0;
    traffic_on = 1;

    // cycles of a RUN_EN write, which bound the sweep
    @(posedge pclk);
    start = cycle;
    set_run_en(8'hFF);
    span = int'(cycle - start);
    progress($sformatf("stop: a write to RUN_EN takes %0d cycles", span));

    // sweep until three delays in a row let no header in
    for (int delay = 0; delay <= span + 2 && empty_runs < 6; delay++) begin
      stop_during_headers(delay, 0, count);
      empty_runs = count == 0 ? empty_runs + 1 : 0;
      stop_during_headers(delay, 1, count);
      empty_runs = count == 0 ? empty_runs + 1 : 0;
      sweeps += 2;
    end
    progress($sformatf("stop: %0d sweeps with 0, 1, 2, 3 and 4 headers in: %0d %0d %0d %0d %0d", sweeps, stop_accepted[0],
                       stop_accepted[1], stop_accepted[2], stop_accepted[3], stop_accepted[4]));

    stop_with_tag_wait(0);
    stop_with_tag_wait(1);
    drain(5000, "stop");
    check_quiet("stop");
  endtask

  // ---------------------------------------------------------------
  // Main sequence

  initial begin
    $timeformat(-9, 0, "", 0);
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($urandom(seed));
    reset_min_ns = 8 * pclk_period;
    if (16 * clk_period > reset_min_ns)
      reset_min_ns = 16 * clk_period;
    reset_min_ns += 0.01;

    rst_n = 0;
    presetn = 0;
    hdr_valid = 0;
    hdr_flow = 0;
    hdr_proto = 0;
    hdr_dport = 0;
    pay_valid = 0;
    pay_data = 0;
    pay_flow = 0;
    pay_last = 0;
    pay_bytes = 0;
    cand_ready = 0;
    ps_in = 0;
    ps_past[0] = 0;
    ps_past[1] = 0;
    apb_paddr = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    header_flow = null;
    header_held = 0;
    beat_flow = null;
    beat_held = 0;
    beat_raw = 0;
    foreach (tag_used[i])
      tag_used[i] = 0;
    foreach (word_picked[t, w])
      word_picked[t][w] = 0;
    tbl_forget();

    case (test_name)
      "workload": watchdog_ns = 150_000;
      "tables": watchdog_ns = 1_500_000;
      default: watchdog_ns = 600_000;
    endcase
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    progress($sformatf("test %s seed %0d, clk %.3f ns, pclk %.3f ns, %0d contexts per engine", test_name, seed, clk_period, pclk_period,
                       CONTEXTS));

    // power-up reset
    repeat (3) @(posedge clk);
    started = 1;
    repeat (3) @(posedge pclk);
    apb_check_ready = 1;
    #(2 * reset_min_ns);
    rst_n = 1;
    presetn = 1;
    powered_up = 1;
    wait_registers(60);
    reg_expect(REG_ID, ID_VALUE, "ID");

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "model": test_model();
      "backpressure": test_backpressure();
      "tables": test_tables();
      "flows": test_flows();
      "burst": test_burst();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "stop": test_stop();
      default: fatal({"unknown test ", test_name});
    endcase

    progress($sformatf("%0d flows, %0d headers, %0d beats, %0d records, %0d APB accesses, %0d core cycles", every_flow.size(), headers_taken,
                       beats_taken, records_taken, apb_accesses, cycle));
    if (ps_mismatches > 0)
      fail($sformatf("%0d pass-through mismatches", ps_mismatches));
    if (beat_changes > 0)
      fail($sformatf("%0d beats changed before they were taken", beat_changes));
    if (errors > 0)
      $display("BENCH FAIL %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
