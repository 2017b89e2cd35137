// Engine smoke testbench
`timescale 1ns/1ps

module pf_engine_smoke_tb;
  import pf_pkg::*;

  localparam int N = NUM_CONTEXTS;
  localparam int MAX_FLOWS = 512;
  localparam int WATCHDOG_CYCLES = 400000;

  // ports
  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                run_en = 1'b0;
  logic                idle;
  logic                err_parity;
  logic                perf_walk;
  logic                perf_full;
  logic                cmd_valid = 1'b0;
  logic [1:0]          cmd_kind = '0;
  logic [CTX_W-1:0]    cmd_ctx = '0;
  logic                cmd_last = 1'b0;
  logic [2:0]          cmd_bytes = '0;
  logic [2:0]          cmd_table = '0;
  logic [7:0]          cmd_addr = '0;
  logic [63:0]         cmd_data = '0;
  logic                asg_valid = 1'b0;
  logic [CTX_W-1:0]    asg_ctx = '0;
  logic [FLOW_W-1:0]   asg_flow = '0;
  logic [STATE_W-1:0]  asg_root = '0;
  logic                rel_valid;
  logic [CTX_W-1:0]    rel_ctx;
  logic                cand_valid;
  logic [1:0]          cand_kind;
  logic [63:0]         cand_data;
  logic                cand_credit = 1'b0;
  logic                scan_out;

  pf_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (1'b0),
    .scan_out    (scan_out),
    .run_en      (run_en),
    .idle        (idle),
    .err_parity  (err_parity),
    .perf_walk   (perf_walk),
    .perf_full   (perf_full),
    .cmd_valid   (cmd_valid),
    .cmd_kind    (cmd_kind),
    .cmd_ctx     (cmd_ctx),
    .cmd_last    (cmd_last),
    .cmd_bytes   (cmd_bytes),
    .cmd_table   (cmd_table),
    .cmd_addr    (cmd_addr),
    .cmd_data    (cmd_data),
    .asg_valid   (asg_valid),
    .asg_ctx     (asg_ctx),
    .asg_flow    (asg_flow),
    .asg_root    (asg_root),
    .rel_valid   (rel_valid),
    .rel_ctx     (rel_ctx),
    .cand_valid  (cand_valid),
    .cand_kind   (cand_kind),
    .cand_data   (cand_data),
    .cand_credit (cand_credit)
  );

  real period_ns = 0.943;

  always begin
    #(period_ns / 2.0);
    clk = ~clk;
  end

  // tables as loaded
  logic [20:0]  class_map [64];
  logic [63:0]  node [1024];
  logic [63:0]  trans [512];
  logic [31:0]  rule_list [256];
  bit           match_state [1024];
  int           roots [4];

  // flows
  byte unsigned flow_bytes [MAX_FLOWS][$];
  logic [47:0]  expected [MAX_FLOWS][$];
  int           flow_root [MAX_FLOWS];
  logic [15:0]  flow_tag [MAX_FLOWS];
  int           flow_ctx [MAX_FLOWS];
  int           flow_sent [MAX_FLOWS];
  bit           flow_done [MAX_FLOWS];
  int           flow_count = 0;
  int           tag_flow [int];

  // model of the top's side
  int           ctx_flow [32];
  int           ctx_credits [32];
  int           free_words = BUF_WORDS;
  int           fewest_words = BUF_WORDS;
  logic [47:0]  input_buffer [$];
  logic [1:0]   input_kind [$];
  bit           hold_credits = 1'b0;
  logic [63:0]  readback_word;
  bit           readback_seen = 1'b0;

  // checks and figures
  int           errors = 0;
  longint       cycle = 0;
  int           records = 0;
  int           bytes_sent = 0;
  int           parity_pulses = 0;
  bit           check_alone = 1'b0;
  longint       last_walk = -1;
  int           alone_walks = 0;
  bit           check_five = 1'b0;
  int           full_cycles = 0;
  int           full_stalls = 0;
  bit           count_skips = 1'b0;
  int           skips = 0;
  int           max_buffer = 0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endfunction

  // build a random DFA that keeps the table rules
  // With one_bank set, every state that a walk reaches lies in node bank 0, and only the
  // roots' default targets match.
  function automatic void build_tables(input bit one_bank);
    int states;
    int first_state;
    states = one_bank ? 256 : 1024;
    first_state = one_bank ? 8 : 0;
    roots[0] = 0;
    roots[1] = one_bank ? 30 : 300;
    roots[2] = one_bank ? 60 : 600;
    roots[3] = one_bank ? 90 : 900;
    for (int s = 0; s < 1024; s++) begin
      match_state[s] = !one_bank && ($urandom % 100) < 5;
    end
    for (int r = 0; r < 4; r++) begin
      match_state[roots[r]] = 1'b0;
    end
    for (int a = 0; a < 64; a++) begin
      logic [19:0] classes;
      for (int j = 0; j < 4; j++) begin
        classes[5*j +: 5] = 5'($urandom % 32);
      end
      class_map[a] = {^classes, classes};
    end
    for (int s = 0; s < 1024; s++) begin
      logic [31:0] bitmap;
      logic [9:0]  default_next;
      bitmap = $urandom & $urandom;
      default_next = 10'(first_state + $urandom % (states - first_state));
      node[s] = '0;
      node[s][31:0] = bitmap;
      node[s][NODE_BASE_LSB +: 11] = 11'($urandom % 2048);
      node[s][NODE_DEFAULT_LSB +: 10] = default_next;
      node[s][NODE_MATCH] = match_state[s];
      node[s][NODE_RULE_LSB +: 8] = 8'($urandom % 256);
      node[s][NODE_DEFAULT_MATCH] = match_state[default_next];
    end
    // let every root reach a match state in one byte
    for (int r = 0; r < 4; r++) begin
      int target;
      target = 1 + 2 * r;
      match_state[target] = 1'b1;
      node[target][NODE_MATCH] = 1'b1;
      node[roots[r]][NODE_DEFAULT_LSB +: 10] = 10'(target);
      node[roots[r]][NODE_DEFAULT_MATCH] = 1'b1;
    end
    for (int s = 0; s < 1024; s++) begin
      node[s][NODE_DEFAULT_MATCH] = match_state[node[s][NODE_DEFAULT_LSB +: 10]];
    end
    for (int w = 0; w < 512; w++) begin
      for (int j = 0; j < 4; j++) begin
        logic [9:0] next;
        next = 10'(first_state + $urandom % (states - first_state));
        trans[w][16*j +: 16] = {5'd0, match_state[next], next};
      end
    end
    for (int i = 0; i < 256; i++) begin
      rule_list[i] = {15'd0, ($urandom % 3) == 0, 16'($urandom)};
    end
    rule_list[255][RULE_LAST] = 1'b1;
  endfunction

  function automatic int popcount32(input logic [31:0] value);
    int total = 0;
    for (int i = 0; i < 32; i++) begin
      total += int'(value[i]);
    end
    return total;
  endfunction

  function automatic int next_state(input int current, input byte unsigned value);
    logic [4:0]  byte_class;
    logic [63:0] word;
    logic [10:0] index;
    logic [15:0] entry;
    byte_class = class_map[value / 4][5*(value % 4) +: 5];
    word = node[current];
    if (!word[byte_class]) begin
      return int'(word[NODE_DEFAULT_LSB +: 10]);
    end
    index = word[NODE_BASE_LSB +: 11] + 11'(popcount32(word[31:0] & ((32'd1 << byte_class) - 32'd1)));
    entry = trans[index / 4][16*(index % 4) +: 16];
    return int'(entry[9:0]);
  endfunction

  // walk a flow as the specification states and list its records
  function automatic void reference(input int f);
    int state;
    state = flow_root[f];
    expected[f].delete();
    for (int k = 0; k < flow_bytes[f].size(); k++) begin
      state = next_state(state, flow_bytes[f][k]);
      if (node[state][NODE_MATCH]) begin
        int pointer;
        pointer = int'(node[state][NODE_RULE_LSB +: 8]);
        forever begin
          expected[f].push_back({rule_list[pointer][15:0], flow_tag[f], 16'(k)});
          if (rule_list[pointer][RULE_LAST]) begin
            break;
          end
          pointer = (pointer + 1) % 256;
        end
      end
    end
  endfunction

  function automatic bit ends_in_match(input int f);
    int state;
    state = flow_root[f];
    for (int k = 0; k < flow_bytes[f].size(); k++) begin
      state = next_state(state, flow_bytes[f][k]);
    end
    return match_state[state];
  endfunction

  function automatic int new_flow(input int length);
    int f;
    f = flow_count;
    flow_count++;
    flow_bytes[f].delete();
    for (int k = 0; k < length; k++) begin
      flow_bytes[f].push_back(8'($urandom));
    end
    flow_root[f] = roots[$urandom % 4];
    flow_tag[f] = 16'(16'h5a00 + 16'(f * 7));
    flow_ctx[f] = -1;
    flow_sent[f] = 0;
    flow_done[f] = 1'b0;
    tag_flow[int'(flow_tag[f])] = f;
    reference(f);
    return f;
  endfunction

  // a flow whose last byte enters a match state
  function automatic int new_final_flow(input int length);
    int f;
    f = new_flow(length);
    for (int attempt = 0; attempt < 4096; attempt++) begin
      if (ends_in_match(f)) begin
        break;
      end
      flow_bytes[f][length - 1] = 8'($urandom);
      if ((attempt % 64) == 63) begin
        for (int k = 0; k < length; k++) begin
          flow_bytes[f][k] = 8'($urandom);
        end
        flow_root[f] = roots[$urandom % 4];
      end
    end
    if (!ends_in_match(f)) begin
      fail("no flow ending in a match state was found");
    end
    reference(f);
    return f;
  endfunction

  // watch the record bus, credits and flags
  always @(posedge clk) begin
    cycle <= cycle + 1;
    cand_credit <= 1'b0;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
    if (rst_n) begin
      if (rel_valid) begin
        if (ctx_flow[rel_ctx] < 0) begin
          fail($sformatf("credit returned for free context %0d", rel_ctx));
        end
        ctx_credits[rel_ctx]++;
        free_words++;
        if (ctx_credits[rel_ctx] > CTX_WORDS) begin
          fail($sformatf("context %0d has more than four credits", rel_ctx));
        end
      end
      if (cand_valid) begin
        input_buffer.push_back(cand_data[47:0]);
        input_kind.push_back(cand_kind);
        if (cand_kind == CAND_READBACK) begin
          readback_word = cand_data;
        end
        if (input_buffer.size() > CAND_CREDITS) begin
          fail("record sent without a credit");
        end
        if (input_buffer.size() > max_buffer) begin
          max_buffer = input_buffer.size();
        end
      end
      if (!hold_credits && input_buffer.size() > 0) begin
        take_entry(input_kind.pop_front(), input_buffer.pop_front());
        cand_credit <= 1'b1;
      end
      if (err_parity) begin
        parity_pulses++;
      end
      if (check_alone && perf_walk) begin
        if (last_walk >= 0 && cycle - last_walk != 5) begin
          fail($sformatf("one flow alone walked after %0d cycles, not 5", cycle - last_walk));
        end
        last_walk = cycle;
        alone_walks++;
      end
      if (count_skips && perf_full && !perf_walk) begin
        skips++;
      end
      if (check_five && perf_full) begin
        full_cycles++;
        if (!perf_walk) begin
          full_stalls++;
          fail("no byte walked in a cycle with five contexts holding data");
        end
      end
    end
  end

  task automatic take_entry(input logic [1:0] kind, input logic [47:0] data);
    int f;
    int c;
    case (kind)
      CAND_RECORD: begin
        records++;
        if (!tag_flow.exists(int'(data[31:16]))) begin
          fail($sformatf("record for unknown tag %h", data[31:16]));
          return;
        end
        f = tag_flow[int'(data[31:16])];
        if (expected[f].size() == 0) begin
          fail($sformatf("flow %0d: unexpected record %h", f, data));
        end else if (expected[f][0] != data) begin
          fail($sformatf("flow %0d: record %h, expected %h", f, data, expected[f][0]));
          void'(expected[f].pop_front());
        end else begin
          void'(expected[f].pop_front());
        end
      end
      CAND_READBACK: begin
        readback_seen = 1'b1;
      end
      CAND_RELEASE: begin
        c = int'(data[4:0]);
        f = ctx_flow[c];
        if (f < 0) begin
          fail($sformatf("release of free context %0d", c));
          return;
        end
        if (expected[f].size() != 0) begin
          fail($sformatf("flow %0d released with %0d records missing", f, expected[f].size()));
        end
        if (flow_sent[f] != flow_bytes[f].size()) begin
          fail($sformatf("flow %0d released before all its payload was sent", f));
        end
        if (ctx_credits[c] != CTX_WORDS) begin
          fail($sformatf("context %0d released with %0d credits home", c, ctx_credits[c]));
        end
        flow_done[f] = 1'b1;
        ctx_flow[c] = -1;
      end
      default: begin
        fail($sformatf("entry of kind %0d", kind));
      end
    endcase
  endtask

  // drive one bus cycle
  task automatic idle_bus();
    cmd_valid <= 1'b0;
    asg_valid <= 1'b0;
    @(posedge clk);
  endtask

  task automatic table_command(input logic [1:0] kind, input logic [2:0] table_number, input logic [7:0] addr,
                               input logic [63:0] data);
    cmd_valid <= 1'b1;
    cmd_kind <= kind;
    cmd_table <= table_number;
    cmd_addr <= addr;
    cmd_data <= data;
    asg_valid <= 1'b0;
    @(posedge clk);
    cmd_valid <= 1'b0;
  endtask

  task automatic load_tables();
    for (int a = 0; a < 64; a++) begin
      table_command(CMD_TBL_WRITE, TBL_CLASS, 8'(a), 64'(class_map[a]));
    end
    for (int s = 0; s < 1024; s++) begin
      table_command(CMD_TBL_WRITE, 3'(TBL_NODE0 + s / 256), 8'(s % 256), node[s]);
    end
    for (int w = 0; w < 512; w++) begin
      table_command(CMD_TBL_WRITE, 3'(TBL_TRANS0 + w / 256), 8'(w % 256), trans[w]);
    end
    for (int i = 0; i < 256; i++) begin
      table_command(CMD_TBL_WRITE, TBL_RULE, 8'(i), 64'(rule_list[i]));
    end
  endtask

  task automatic check_readback(input logic [2:0] table_number, input logic [7:0] addr, input logic [63:0] want);
    int waited;
    readback_seen = 1'b0;
    table_command(CMD_TBL_READ, table_number, addr, '0);
    waited = 0;
    while (!readback_seen && waited < 100) begin
      idle_bus();
      waited++;
    end
    if (!readback_seen) begin
      fail($sformatf("no readback of table %0d word %0d", table_number, addr));
    end else if (readback_word != want) begin
      fail($sformatf("table %0d word %0d read %h, expected %h", table_number, addr, readback_word, want));
    end
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    repeat (4) begin
      idle_bus();
    end
    while (!idle && waited < 10000) begin
      idle_bus();
      waited++;
    end
    if (!idle) begin
      fail("engine did not become idle");
    end
  endtask

  // run a set of flows to their release as the top would: assign, then beats against credits
  task automatic run_flows(input int first, input int last);
    int pending [$];
    int turn;
    int waited;
    bit all_done;
    for (int f = first; f <= last; f++) begin
      pending.push_back(f);
    end
    turn = 0;
    waited = 0;
    forever begin
      int beat_flow;
      cmd_valid <= 1'b0;
      asg_valid <= 1'b0;

      // send a beat of the next flow in turn that has a credit
      beat_flow = -1;
      for (int step = 0; step <= last - first; step++) begin
        int f;
        f = first + (turn + step) % (last - first + 1);
        if (flow_ctx[f] >= 0 && !flow_done[f] && flow_sent[f] < flow_bytes[f].size()
            && ctx_credits[flow_ctx[f]] > 0 && free_words > 0) begin
          beat_flow = f;
          turn = (turn + step + 1) % (last - first + 1);
          break;
        end
      end
      if (beat_flow >= 0) begin
        int remaining;
        logic [63:0] data;
        remaining = flow_bytes[beat_flow].size() - flow_sent[beat_flow];
        data = '0;
        for (int j = 0; j < 8 && j < remaining; j++) begin
          data[8*j +: 8] = flow_bytes[beat_flow][flow_sent[beat_flow] + j];
        end
        cmd_valid <= 1'b1;
        cmd_kind <= CMD_PAYLOAD;
        cmd_ctx <= CTX_W'(flow_ctx[beat_flow]);
        cmd_last <= remaining <= 8;
        cmd_bytes <= 3'(remaining <= 8 ? remaining : 8);
        cmd_data <= data;
        flow_sent[beat_flow] += remaining <= 8 ? remaining : 8;
        bytes_sent += remaining <= 8 ? remaining : 8;
        ctx_credits[flow_ctx[beat_flow]]--;
        free_words--;
        if (free_words < fewest_words) begin
          fewest_words = free_words;
        end
      end

      // assign the next waiting flow to the lowest free context
      if (pending.size() > 0) begin
        for (int c = 0; c < N; c++) begin
          if (ctx_flow[c] < 0) begin
            int f;
            f = pending.pop_front();
            ctx_flow[c] = f;
            flow_ctx[f] = c;
            ctx_credits[c] = CTX_WORDS;
            asg_valid <= 1'b1;
            asg_ctx <= CTX_W'(c);
            asg_flow <= flow_tag[f];
            asg_root <= STATE_W'(flow_root[f]);
            break;
          end
        end
      end
      @(posedge clk);

      all_done = pending.size() == 0;
      for (int f = first; f <= last; f++) begin
        all_done = all_done && flow_done[f];
      end
      if (all_done) begin
        break;
      end
      waited++;
      if (waited > 100000) begin
        fail("flows did not finish");
        break;
      end
    end
    cmd_valid <= 1'b0;
    asg_valid <= 1'b0;
  endtask

  initial begin
    int seed;
    int first;
    int f;
    longint start;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    void'($urandom(seed));
    for (int c = 0; c < 32; c++) begin
      ctx_flow[c] = -1;
      ctx_credits[c] = 0;
    end
    $display("engine smoke bench: %0d contexts, seed %0d", N, seed);

    // reset
    repeat (20) begin
      @(posedge clk);
    end
    rst_n <= 1'b1;
    repeat (4) begin
      @(posedge clk);
    end
    if (!idle) begin
      fail("engine not idle after reset");
    end

    // load and read back the tables
    build_tables(1'b0);
    load_tables();
    $display("tables loaded at cycle %0d", cycle);
    check_readback(TBL_CLASS, 8'd17, 64'(class_map[17]));
    check_readback(3'd1, 8'd5, node[5]);
    check_readback(3'd2, 8'd200, node[456]);
    check_readback(3'd3, 8'd0, node[512]);
    check_readback(3'd4, 8'd255, node[1023]);
    check_readback(3'd5, 8'd9, trans[9]);
    check_readback(3'd6, 8'd100, trans[356]);
    check_readback(TBL_RULE, 8'd77, 64'(rule_list[77]));
    $display("readback checked at cycle %0d", cycle);

    // a table write while running must be ignored
    run_en <= 1'b1;
    table_command(CMD_TBL_WRITE, TBL_RULE, 8'd77, 64'hffff_ffff);
    idle_bus();

    // one flow alone walks a byte every fifth cycle
    f = new_flow(45);
    check_alone = 1'b1;
    run_flows(f, f);
    check_alone = 1'b0;
    wait_idle();
    if (alone_walks != 45) begin
      fail($sformatf("one flow alone walked %0d bytes, not 45", alone_walks));
    end
    $display("flow alone: %0d bytes, one every 5 cycles, done at cycle %0d", alone_walks, cycle);

    // exactly five flows keep the walk busy every cycle
    first = flow_count;
    for (int i = 0; i < 5; i++) begin
      void'(new_flow(64));
    end
    start = cycle;
    check_five = 1'b1;
    run_flows(first, first + 4);
    check_five = 1'b0;
    wait_idle();
    if (full_cycles < 200) begin
      fail($sformatf("only %0d cycles with five flows holding data", full_cycles));
    end
    $display("five flows: 320 bytes in %0d cycles, %0d cycles with five holding data, %0d without a walk",
             cycle - start, full_cycles, full_stalls);
    $display("FIGURE five_flow_cycles %0d", cycle - start);

    // flows that end in a match state, beside busy flows
    first = flow_count;
    for (int i = 0; i < 5; i++) begin
      void'(new_flow(80));
    end
    void'(new_final_flow(1));
    void'(new_final_flow(9));
    void'(new_final_flow(23));
    run_flows(first, flow_count - 1);
    wait_idle();
    $display("final-match flows done at cycle %0d, %0d records so far", cycle, records);

    // withhold record credits while many flows run
    first = flow_count;
    for (int i = 0; i < 3 * N; i++) begin
      if (i % 7 == 3) begin
        void'(new_final_flow(1 + $urandom % 60));
      end else begin
        void'(new_flow(1 + $urandom % 120));
      end
    end
    hold_credits = 1'b1;
    fork
      run_flows(first, flow_count - 1);
      begin
        repeat (600) begin
          @(posedge clk);
        end
        if (input_buffer.size() != CAND_CREDITS) begin
          fail($sformatf("record buffer holds %0d entries while credits are withheld", input_buffer.size()));
        end
        $display("credits withheld for 600 cycles, buffer at %0d entries", input_buffer.size());
        hold_credits = 1'b0;
      end
    join
    wait_idle();
    $display("%0d flows with credits withheld done at cycle %0d", 3 * N, cycle);

    // a final read that finds its bank busy for too long takes a slot of its own
    run_en <= 1'b0;
    wait_idle();
    build_tables(1'b1);
    load_tables();
    run_en <= 1'b1;
    idle_bus();
    first = flow_count;
    for (int i = 0; i < 5; i++) begin
      void'(new_flow(200));
    end
    for (int i = 0; i < 3; i++) begin
      void'(new_final_flow(1));
    end
    count_skips = 1'b1;
    run_flows(first, flow_count - 1);
    count_skips = 1'b0;
    wait_idle();
    if (skips < 1 || skips > 3) begin
      fail($sformatf("%0d slots skipped for 3 starved final reads", skips));
    end
    $display("one-bank tables: %0d slots skipped for 3 final reads, done at cycle %0d", skips, cycle);

    // a class-map word with odd parity is flagged and the walk goes on
    run_en <= 1'b0;
    wait_idle();
    check_readback(TBL_RULE, 8'd77, 64'(rule_list[77]));
    table_command(CMD_TBL_WRITE, TBL_CLASS, 8'd16, 64'(class_map[16] ^ 21'h100000));
    run_en <= 1'b1;
    idle_bus();
    f = new_flow(12);
    flow_bytes[f][5] = 8'h41;
    reference(f);
    run_flows(f, f);
    run_en <= 1'b0;
    wait_idle();
    if (parity_pulses == 0) begin
      fail("odd class-map parity was not flagged");
    end
    table_command(CMD_TBL_WRITE, TBL_CLASS, 8'd16, 64'(class_map[16]));
    idle_bus();
    $display("parity error flagged %0d times", parity_pulses);

    // every flow must be done
    for (int i = 0; i < flow_count; i++) begin
      if (!flow_done[i]) begin
        fail($sformatf("flow %0d never released", i));
      end
    end
    if (free_words != BUF_WORDS) begin
      fail($sformatf("%0d payload words home, not %0d", free_words, BUF_WORDS));
    end
    $display("%0d flows, %0d bytes, %0d records in %0d cycles, record buffer peak %0d, fewest free words %0d",
             flow_count, bytes_sent, records, cycle, max_buffer, fewest_words);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
