// Top smoke testbench
`timescale 1ns/1ps

module pf_top_smoke_tb;
  import pf_pkg::*;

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

  // root state of group g is ROOT_BASE + g, and its match state MATCH_BASE + g
  localparam int ROOT_BASE = 16;
  localparam int MATCH_BASE = 32;
  localparam real RESET_NS = 60.0;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    hdr_valid = 1'b0;
  logic                    hdr_ready;
  logic [15:0]             hdr_flow = '0;
  logic [7:0]              hdr_proto = '0;
  logic [15:0]             hdr_dport = '0;
  logic                    pay_valid = 1'b0;
  logic                    pay_ready;
  logic [63:0]             pay_data = '0;
  logic [15:0]             pay_flow = '0;
  logic                    pay_last = 1'b0;
  logic [2:0]              pay_bytes = '0;
  logic                    cand_valid;
  logic                    cand_ready = 1'b1;
  logic [47:0]             cand_data;
  logic [527:0]            ps_in = '0;
  logic [527:0]            ps_out;
  logic                    pclk = 1'b0;
  logic                    presetn = 1'b0;
  logic [11:0]             apb_paddr = '0;
  logic                    apb_psel = 1'b0;
  logic                    apb_penable = 1'b0;
  logic                    apb_pwrite = 1'b0;
  logic [31:0]             apb_pwdata = '0;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;
  logic                    test_mode = 1'b0;
  logic                    scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]  scan_in = '0;
  logic [SCAN_CHAINS-1:0]  scan_out;

  pf_cluster dut (.*);

  // clocks: 943 ps core, 5 ns APB at a sliding phase
  initial begin
    #0.3;
    forever begin
      #0.471 clk = 1'b1;
      #0.472 clk = 1'b0;
    end
  end

  initial begin
    #1.737;
    forever begin
      #2.5 pclk = 1'b1;
      #2.501 pclk = 1'b0;
    end
  end

  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR %0t cycle %0d: %s", $time, cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s", $time, text);
  endfunction

  initial begin
    #2_000_000;
    $display("BENCH FAIL watchdog at %0t", $time);
    $finish;
  end

  // -------------------------------------------------------------------
  // Bench copy of the header rules

  bit [31:0] range_cfg [NUM_RANGES];
  bit [31:0] range_ports [NUM_RANGES];
  bit [3:0] default_group = 0;

  function automatic int group_of(bit [7:0] proto, bit [15:0] dport);
    for (int n = 0; n < NUM_RANGES; n++)
      if (range_cfg[n][0] && range_cfg[n][23:16] == proto && dport >= range_ports[n][15:0] && dport <= range_ports[n][31:16])
        return int'(range_cfg[n][11:8]);
    return int'(default_group);
  endfunction

  // -------------------------------------------------------------------
  // Traffic agents

  typedef struct {
    bit [15:0] tag;
    bit [7:0] proto;
    bit [15:0] dport;
  } header_t;

  typedef struct {
    bit [15:0] tag;
    bit [63:0] data;
    bit last;
    bit [2:0] bytes;
    longint after_header;
  } beat_t;

  header_t header_queue [$];
  beat_t beat_queue [$];
  bit [47:0] owed [bit [15:0]][$];
  longint headers_sent = 0;
  longint headers_taken = 0;
  longint beats_taken = 0;
  longint records_taken = 0;
  longint pay_stall_cycles = 0;
  bit in_reset_window = 0;
  bit [527:0] ps_history [2];

  // cand_ready settings, applied by the agent below
  bit ready_level = 1'b1;
  bit ready_random = 1'b0;

  // Queue a flow: its header, its beats (held back unless send_beats), and the records it owes
  task automatic add_flow(input bit [15:0] tag, input bit [7:0] proto, input bit [15:0] dport, input int length,
                          input bit send_beats, input bit [7:0] fill);
    header_t header;
    int root = ROOT_BASE + group_of(proto, dport);
    header.tag = tag;
    header.proto = proto;
    header.dport = dport;
    header_queue.push_back(header);
    headers_sent++;
    for (int k = 0; k < length; k++)
      owed[tag].push_back({16'(root), tag, 16'(k)});
    if (send_beats)
      queue_beats(tag, length, fill, headers_sent);
  endtask

  task automatic queue_beats(input bit [15:0] tag, input int length, input bit [7:0] fill, input longint header_number);
    int beats = (length + 7) / 8;
    for (int b = 0; b < beats; b++) begin
      beat_t beat;
      beat.tag = tag;
      for (int i = 0; i < 8; i++)
        beat.data[8*i +: 8] = (fill == 0) ? 8'($urandom_range(250)) : fill;
      beat.last = b == beats - 1;
      beat.bytes = beat.last ? 3'(length % 8) : 3'($urandom);
      beat.after_header = header_number;
      beat_queue.push_back(beat);
    end
  endtask

  task automatic add_unknown_beat(input bit [15:0] tag);
    beat_t beat;
    beat.tag = tag;
    beat.data = {$urandom, $urandom};
    beat.last = 1;
    beat.bytes = 3;
    beat.after_header = 0;
    beat_queue.push_back(beat);
  endtask

  function automatic int owed_total();
    int total = 0;
    foreach (owed[t])
      total += owed[t].size();
    return total;
  endfunction

  always @(posedge clk) begin
    bit [15:0] tag;
    cycle++;

    // pass-through: two cycles of delay
    if (cycle > 3 && ps_out !== ps_history[1])
      fail("ps_out is not ps_in of two cycles earlier");
    ps_history[1] = ps_history[0];
    ps_history[0] = ps_in;
    ps_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
              $urandom, $urandom, $urandom, $urandom, $urandom, 16'($urandom)};

    // records
    if (cand_valid && cand_ready) begin
      tag = cand_data[31:16];
      records_taken++;
      if (!owed.exists(tag) || owed[tag].size() == 0)
        fail($sformatf("record %012h names a flow that owes nothing", cand_data));
      else if (owed[tag][0] != cand_data)
        fail($sformatf("record %012h, expected %012h", cand_data, owed[tag][0]));
      else
        void'(owed[tag].pop_front());
    end

    // headers
    if (hdr_valid && hdr_ready) begin
      headers_taken++;
      void'(header_queue.pop_front());
      hdr_valid <= 1'b0;
    end
    if (!(hdr_valid && !hdr_ready) && header_queue.size() > 0 && !in_reset_window && !(hdr_valid && hdr_ready && header_queue.size() == 0)) begin
      hdr_valid <= 1'b1;
      hdr_flow <= header_queue[0].tag;
      hdr_proto <= header_queue[0].proto;
      hdr_dport <= header_queue[0].dport;
    end

    // beats, each after its own header
    if (pay_valid && pay_ready) begin
      beats_taken++;
      void'(beat_queue.pop_front());
      pay_valid <= 1'b0;
    end
    if (pay_valid && !pay_ready)
      pay_stall_cycles++;
    if (!(pay_valid && !pay_ready) && beat_queue.size() > 0 && beat_queue[0].after_header <= headers_taken && !in_reset_window) begin
      pay_valid <= 1'b1;
      pay_flow <= beat_queue[0].tag;
      pay_data <= beat_queue[0].data;
      pay_last <= beat_queue[0].last;
      pay_bytes <= beat_queue[0].bytes;
    end

    // Drive cand_ready only here, at the edge that also samples it. A test that set it straight
    // after its own clock wait raced the collector's register in the same time step.
    cand_ready <= ready_random ? $urandom_range(99) < 60 : ready_level;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input int limit, input string what);
    int waited = 0;
    while (header_queue.size() > 0 || beat_queue.size() > 0 || owed_total() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles (%0d headers, %0d beats, %0d records left)", what, limit,
                       header_queue.size(), beat_queue.size(), owed_total()));
        return;
      end
    end
    wait_cycles(50);
    note($sformatf("%s: drained, %0d headers, %0d beats, %0d records in all", what, headers_taken, beats_taken, records_taken));
  endtask

  // -------------------------------------------------------------------
  // APB master

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                            output bit err);
    int waited = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > 500) begin
        $display("BENCH FAIL APB access to %03h never completed", addr);
        $finish;
      end
    end while (!apb_pready);
    rdata = apb_prdata;
    err = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    bit err;
    apb_access(1, addr, data, unused, err);
    if (err)
      fail($sformatf("write of %08h to %03h gave pslverr", data, addr));
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    bit err;
    apb_access(0, addr, 0, data, err);
    if (err)
      fail($sformatf("read of %03h gave pslverr", addr));
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] value, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: %03h reads %08h, expected %08h", what, addr, data, value));
  endtask

  task automatic expect_error(input bit write, input bit [11:0] addr, input bit [31:0] data, input string what);
    bit [31:0] unused;
    bit err;
    apb_access(write, addr, data, unused, err);
    if (!err)
      fail($sformatf("%s: %s of %03h completed without pslverr", what, write ? "write" : "read", addr));
  endtask

  task automatic wait_registers();
    bit [31:0] data;
    bit err;
    for (int i = 0; i < 40; i++) begin
      apb_access(0, REG_ID, 0, data, err);
      if (!err)
        return;
    end
    fail("registers answer with pslverr after 40 reads");
  endtask

  task automatic wait_idle(input bit [7:0] mask);
    bit [31:0] status;
    for (int i = 0; i < 200; i++) begin
      reg_read(REG_STATUS, status);
      if ((status[7:0] & mask) == mask)
        return;
    end
    fail($sformatf("engines %02h never idle (STATUS %08h)", mask, status));
  endtask

  task automatic table_write(input bit [7:0] sel, input int table_no, input int word, input bit [63:0] value);
    reg_write(REG_TBL_SEL, 32'(sel));
    reg_write(REG_TBL_ADDR, {21'd0, 3'(table_no), 8'(word)});
    reg_write(REG_TBL_WLO, value[31:0]);
    reg_write(REG_TBL_WHI, value[63:32]);
    reg_write(REG_TBL_CMD, 1);
  endtask

  task automatic table_read(input int engine, input int table_no, input int word, output bit [63:0] value);
    bit [31:0] status;
    bit [31:0] low;
    bit [31:0] high;
    int polls = 0;
    reg_write(REG_TBL_SEL, 32'd1 << engine);
    reg_write(REG_TBL_ADDR, {21'd0, 3'(table_no), 8'(word)});
    reg_write(REG_TBL_CMD, 2);
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while ((status[8] || !status[9]) && polls < 50);
    if (status[8] || !status[9])
      fail($sformatf("table read never completed (STATUS %08h)", status));
    reg_read(REG_TBL_RLO, low);
    reg_read(REG_TBL_RHI, high);
    value = {high, low};
  endtask

  // Tables under which every byte enters a match state whose one rule is the root state:
  // class map all zero, root r goes by default to match state m, and m loops to itself.
  function automatic bit [63:0] node_word(int default_next, bit match, int rule_pointer);
    bit [63:0] word = '0;
    word[NODE_DEFAULT_LSB +: STATE_W] = STATE_W'(default_next);
    word[NODE_MATCH] = match;
    word[NODE_RULE_LSB +: 8] = 8'(rule_pointer);
    word[NODE_DEFAULT_MATCH] = 1'b1;
    return word;
  endfunction

  task automatic load_tables();
    for (int a = 0; a < 64; a++)
      table_write(8'hFF, TBL_CLASS, a, '0);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      table_write(8'hFF, TBL_NODE0, ROOT_BASE + g, node_word(MATCH_BASE + g, 0, g));
      table_write(8'hFF, TBL_NODE0, MATCH_BASE + g, node_word(MATCH_BASE + g, 1, g));
      table_write(8'hFF, TBL_RULE, g, {31'd0, 1'b1, 16'(ROOT_BASE + g)});
    end
    note("tables loaded into every engine");
  endtask

  task automatic set_range(input int n, input bit enable, input int group, input bit [7:0] proto, input int low, input int high);
    range_cfg[n] = {8'd0, proto, 4'd0, 4'(group), 7'd0, enable};
    range_ports[n] = {16'(high), 16'(low)};
    reg_write(REG_RANGE + 12'(8 * n), range_cfg[n]);
    reg_write(REG_RANGE + 12'(8 * n + 4), range_ports[n]);
  endtask

  task automatic load_header_rules();
    set_range(0, 1, 1, 8'd6, 80, 80);
    set_range(1, 1, 2, 8'd6, 0, 1023);
    set_range(2, 0, 3, 8'd17, 53, 53);
    set_range(5, 1, 4, 8'd17, 0, 65535);
    set_range(23, 1, 9, 8'd1, 7, 9);
    for (int g = 0; g < NUM_GROUPS; g++)
      reg_write(REG_ROOT + 12'(4 * g), ROOT_BASE + g);
    default_group = 4'd7;
    reg_write(REG_DEFAULT, 32'(default_group));
  endtask

  // -------------------------------------------------------------------
  // Ready outputs around a core reset

  int ready_low_edge;
  int ready_high_edge;

  task automatic core_reset_check(input string what);
    int edges = 0;
    bit seen_low = 0;
    ready_low_edge = -1;
    in_reset_window = 1;
    #0.1;
    rst_n = 1'b0;
    fork
      begin
        while (edges < 20) begin
          @(posedge clk);
          edges++;
          #0.01;
          if (!seen_low && !hdr_ready && !pay_ready) begin
            seen_low = 1;
            ready_low_edge = edges;
          end
          if (seen_low && (hdr_ready || pay_ready))
            fail($sformatf("%s: a ready output rose during the core reset", what));
        end
      end
      begin
        bit [31:0] data;
        bit err;
        #(RESET_NS / 2);
        apb_access(0, REG_ID, 0, data, err);
        if (!err)
          fail($sformatf("%s: a read during the core reset completed without pslverr", what));
      end
      #(RESET_NS);
    join
    if (ready_low_edge < 1 || ready_low_edge > 2)
      fail($sformatf("%s: ready outputs fell at edge %0d of the reset", what, ready_low_edge));
    rst_n = 1'b1;
    header_queue.delete();
    beat_queue.delete();
    owed.delete();
    hdr_valid <= 1'b0;
    pay_valid <= 1'b0;
    in_reset_window = 0;
    edges = 0;
    while (!pay_ready && edges < 40) begin
      @(posedge clk);
      edges++;
    end
    ready_high_edge = edges;
    if (edges < 4 || edges >= 40)
      fail($sformatf("%s: pay_ready rose %0d edges after the release", what, edges));
    note($sformatf("%s: readies fell at edge %0d, pay_ready rose %0d edges after release", what, ready_low_edge, ready_high_edge));
  endtask

  // -------------------------------------------------------------------
  // Tests

  task automatic test_registers();
    bit [31:0] data;
    reg_expect(REG_ID, 32'h5046_0100, "ID");
    reg_expect(REG_STATUS, 32'h0000_00FF, "STATUS after reset");
    reg_expect(REG_RUN_EN, 0, "RUN_EN after reset");
    reg_write(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, 32'h5046_0100, "ID after a write");
    reg_write(REG_DEFAULT, 32'hFFFF_FFF5);
    reg_expect(REG_DEFAULT, 32'h0000_0005, "DEFAULT_GROUP");
    reg_write(REG_RANGE + 12'h0B8, 32'hFFFF_FFFF);
    reg_expect(REG_RANGE + 12'h0B8, 32'h00FF_0F01, "RANGE_23_CFG");
    reg_write(REG_RANGE + 12'h0BC, 32'hABCD_1234);
    reg_expect(REG_RANGE + 12'h0BC, 32'hABCD_1234, "RANGE_23_PORTS");
    reg_write(REG_ROOT + 12'h03C, 32'hFFFF_FFFF);
    reg_expect(REG_ROOT + 12'h03C, 32'h0000_03FF, "ROOT_15");
    reg_write(REG_TBL_ADDR, 32'hFFFF_FFFF);
    reg_expect(REG_TBL_ADDR, 32'h0000_07FF, "TBL_ADDR");
    reg_write(REG_TBL_WHI, 32'hDEAD_BEEF);
    reg_expect(REG_TBL_WHI, 32'hDEAD_BEEF, "TBL_WDATA_HI");
    reg_expect(REG_TBL_CMD, 0, "TBL_CMD reads zero");
    reg_expect(REG_PERF_CTRL, 0, "PERF_CTRL reads zero");

    // unmapped words
    expect_error(0, 12'h018, 0, "unmapped");
    expect_error(1, 12'h034, 1, "unmapped");
    expect_error(0, 12'h1C0, 0, "past RANGE_23");
    expect_error(0, 12'h240, 0, "past ROOT_15");
    expect_error(1, 12'hFFC, 5, "top of the map");

    // refused table commands
    reg_write(REG_TBL_SEL, 0);
    expect_error(1, REG_TBL_CMD, 1, "TBL_SEL zero");
    reg_write(REG_TBL_SEL, 32'h0000_0003);
    expect_error(1, REG_TBL_CMD, 2, "read of two engines");
    expect_error(1, REG_TBL_CMD, 3, "command 3");
    reg_write(REG_RUN_EN, 32'h0000_0002);
    expect_error(1, REG_TBL_CMD, 1, "engine running");
    reg_write(REG_RUN_EN, 0);
    reg_expect(REG_STATUS, 32'h0000_00FF, "STATUS after refused commands");
    reg_write(REG_TBL_ADDR, 0);
    reg_write(REG_TBL_WHI, 0);
    reg_write(REG_DEFAULT, 0);
    note("registers: read, write, unmapped and refused accesses checked");
  endtask

  task automatic test_assignment();
    bit [31:0] status;
    reg_write(REG_RUN_EN, 32'h0000_000F);

    // four flows without beats go to engines 0 to 3, which then show busy
    add_flow(16'h0101, 8'd6, 16'd80, 20, 0, 0);
    add_flow(16'h0102, 8'd6, 16'd443, 9, 0, 0);
    add_flow(16'h0103, 8'd17, 16'd53, 31, 0, 0);
    add_flow(16'h0104, 8'd1, 16'd8, 8, 0, 0);
    while (headers_taken < 4)
      @(posedge clk);
    wait_cycles(20);
    reg_read(REG_STATUS, status);
    if (status[7:0] != 8'hF0)
      fail($sformatf("assignment: STATUS %08h after four headers, expected engines 0 to 3 busy", status));

    // the beats follow; every byte gives a record whose rule is its group's root
    queue_beats(16'h0101, 20, 0, 1);
    queue_beats(16'h0102, 9, 0, 2);
    queue_beats(16'h0103, 31, 0, 3);
    queue_beats(16'h0104, 8, 0, 4);
    for (int i = 0; i < 20; i++)
      add_flow(16'h0200 + 16'(i), i % 3 == 0 ? 8'd6 : 8'd17, 16'(i * 40), 1 + 7 * i, 1, 0);
    drain(20000, "assignment");
    wait_idle(8'hFF);
    note("assignment: classification and engines 0 to 3 checked");
  endtask

  task automatic test_credits();
    longint stalls = pay_stall_cycles;
    reg_write(REG_RUN_EN, 32'h0000_0001);
    add_flow(16'h0300, 8'd6, 16'd80, 200, 1, 0);
    drain(20000, "credits");
    if (pay_stall_cycles == stalls)
      fail("credits: 25 beats of one flow never stopped pay_ready");
    note($sformatf("credits: one flow of 25 beats, pay_ready low for %0d cycles", pay_stall_cycles - stalls));
    reg_write(REG_RUN_EN, 32'h0000_00FF);
  endtask

  task automatic test_unknown();
    reg_expect(REG_ERROR, 0, "ERROR before");
    add_unknown_beat(16'hBEEF);
    add_unknown_beat(16'hBEEF);
    drain(1000, "unknown");
    reg_expect(REG_UNKNOWN, 2, "UNKNOWN_BEATS");
    reg_expect(REG_ERROR, 32'h0000_0100, "ERROR.UNKNOWN");
    reg_write(REG_ERROR, 32'h0000_0100);
    reg_write(REG_UNKNOWN, 0);
    reg_expect(REG_ERROR, 0, "ERROR after W1C");
    reg_expect(REG_UNKNOWN, 0, "UNKNOWN_BEATS after clear");
    note("unknown: two beats counted and cleared");
  endtask

  // Records held back by cand_ready: the new flow with the old tag waits for the old one's release
  task automatic test_tag_reuse();
    longint taken;
    reg_write(REG_RUN_EN, 32'h0000_00FF);
    ready_level = 1'b0;
    add_flow(16'h0777, 8'd6, 16'd80, 40, 1, 0);
    wait_cycles(300);
    taken = headers_taken;
    add_flow(16'h0777, 8'd17, 16'd999, 24, 1, 0);
    add_flow(16'h0778, 8'd6, 16'd1, 16, 1, 0);
    wait_cycles(400);
    if (headers_taken > taken + 2)
      fail("tag reuse: headers behind the waiting one were taken");
    if (hdr_ready)
      fail("tag reuse: hdr_ready high while a header waits for its tag");
    ready_level = 1'b1;
    drain(20000, "tag reuse");
    note("tag reuse: old records first, new flow after its release");
  endtask

  task automatic test_random_ready();
    for (int i = 0; i < 60; i++)
      add_flow(16'h1000 + 16'(i), 8'($urandom_range(2) == 0 ? 6 : 17), 16'($urandom_range(2000)), $urandom_range(120, 1), 1, 0);
    ready_random = 1'b1;
    drain(60000, "random ready");
    ready_random = 1'b0;
  endtask

  task automatic test_readback();
    bit [63:0] value;
    longint records = records_taken;
    reg_write(REG_RUN_EN, 0);
    wait_idle(8'hFF);
    table_write(8'h04, TBL_NODE0 + 2, 200, 64'h7234_5678_9ABC_DEF0);
    table_read(2, TBL_NODE0 + 2, 200, value);
    if (value != 64'h7234_5678_9ABC_DEF0)
      fail($sformatf("readback: node word %016h", value));
    table_read(2, TBL_RULE, 3, value);
    if (value != {31'd0, 1'b1, 16'(ROOT_BASE + 3)})
      fail($sformatf("readback: rule word %016h", value));
    if (records_taken != records)
      fail("readback: a readback left on the candidate port");
    reg_expect(REG_STATUS, 32'h0000_02FF, "STATUS after a read");
    note("readback: words returned through TBL_RDATA");
  endtask

  task automatic test_parity();
    bit [31:0] error;
    reg_write(REG_RUN_EN, 0);
    wait_idle(8'hFF);
    table_write(8'hFF, TBL_CLASS, 63, 64'h0010_0000);
    reg_write(REG_RUN_EN, 32'h0000_00FF);
    add_flow(16'h0900, 8'd6, 16'd80, 8, 1, 8'hFE);
    drain(5000, "parity");
    reg_read(REG_ERROR, error);
    if (error[7:0] != 8'h01)
      fail($sformatf("parity: ERROR %08h, expected engine 0's bit", error));
    reg_write(REG_ERROR, 32'h0000_00FF);
    reg_write(REG_RUN_EN, 0);
    wait_idle(8'hFF);
    table_write(8'hFF, TBL_CLASS, 63, 0);
    reg_write(REG_RUN_EN, 32'h0000_00FF);
    note("parity: engine 0's bit set by an odd class-map word");
  endtask

  task automatic test_perf();
    bit [31:0] bytes;
    bit [31:0] cycles;
    reg_write(REG_PERF_CTRL, 2);
    for (int i = 0; i < 48; i++)
      add_flow(16'h2000 + 16'(i), 8'd6, 16'(i), 256, 0, 0);
    for (int b = 0; b < 32; b++)
      for (int i = 0; i < 48; i++)
        queue_beats(16'h2000 + 16'(i), 8, 0, headers_sent - 47 + i);
    // The 48 flows are cut into beats queued round robin, so rebuild the owed lists to match.
    for (int i = 0; i < 48; i++) begin
      bit [15:0] tag = 16'h2000 + 16'(i);
      int root = ROOT_BASE + group_of(8'd6, 16'(i));
      owed[tag].delete();
      for (int k = 0; k < 256; k++)
        owed[tag].push_back({16'(root), tag, 16'(k)});
    end
    foreach (beat_queue[j]) begin
      int beat_index = j / 48;
      beat_queue[j].last = beat_index == 31;
      beat_queue[j].bytes = 0;
    end
    drain(60000, "perf");
    reg_write(REG_PERF_CTRL, 1);
    reg_read(REG_PERF_BYTES, bytes);
    reg_read(REG_PERF_CYCLES, cycles);
    note($sformatf("perf: %0d bytes in %0d saturated cycles", bytes, cycles));
    if (64'(bytes) > 64'(cycles) * 8)
      fail("perf: more bytes than eight engines walk");
  endtask

  task automatic test_core_reset();
    bit [31:0] data;
    bit err;
    for (int i = 0; i < 16; i++)
      add_flow(16'h3000 + 16'(i), 8'd6, 16'd80, 64, 1, 0);
    wait_cycles(40);
    core_reset_check("core reset in traffic");

    // the first access may still see the reset, and must not hang
    apb_access(0, REG_ID, 0, data, err);
    if (!err && data != 32'h5046_0100)
      fail($sformatf("core reset: first access after the reset read %08h", data));
    wait_registers();
    reg_expect(REG_RUN_EN, 0, "RUN_EN after a core reset");
    reg_expect(REG_RANGE, 0, "RANGE_0_CFG after a core reset");
    reg_expect(REG_ROOT + 12'h004, 0, "ROOT_1 after a core reset");
    reg_expect(REG_STATUS, 32'h0000_00FF, "STATUS after a core reset");
    foreach (range_cfg[n]) begin
      range_cfg[n] = 0;
      range_ports[n] = 0;
    end
    default_group = 0;
    load_header_rules();
    reg_write(REG_RUN_EN, 32'h0000_00FF);
    for (int i = 0; i < 8; i++)
      add_flow(16'h3100 + 16'(i), 8'd6, 16'd80, 30, 1, 0);
    drain(10000, "after core reset");
  endtask

  task automatic test_apb_reset();
    reg_write(REG_RUN_EN, 32'h0000_00A5);
    #0.2;
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    wait_cycles(10);
    reg_expect(REG_RUN_EN, 32'h0000_00A5, "RUN_EN after an APB reset");
    reg_write(REG_RUN_EN, 32'h0000_00FF);
    note("APB reset: core registers kept");
  endtask

  // Core reset across a table write: a write acknowledged without pslverr must be in the table.
  // The reset moves in small steps past the command's path to the engines, and the APB clock
  // slides against the core clock from one step to the next.
  task automatic test_table_write_reset();
    bit [63:0] value;
    bit [31:0] unused;
    bit [31:0] word;
    bit err;
    int acknowledged = 0;
    int steps = 200;
    reg_write(REG_RUN_EN, 0);
    wait_idle(8'hFF);
    for (int step = 0; step < steps; step++) begin
      word = $urandom;
      table_write(8'h08, TBL_RULE, 200, {32'd0, ~word});
      reg_write(REG_TBL_WLO, word);

      // start the reset a little later at every step
      @(posedge pclk);
      fork
        apb_access(1, REG_TBL_CMD, 1, unused, err);
        begin
          #(10.0 + 0.08 * step);
          rst_n = 1'b0;
          #(RESET_NS);
          rst_n = 1'b1;
        end
      join

      // check the word once the registers answer again
      wait_registers();
      table_read(3, TBL_RULE, 200, value);
      if (!err && value[31:0] != word)
        fail($sformatf("table write reset: write acknowledged at step %0d, word holds %08h, written %08h", step, value[31:0], word));
      if (value[31:0] != word && value[31:0] != ~word)
        fail($sformatf("table write reset: word holds %08h at step %0d", value[31:0], step));
      acknowledged += !err;
    end
    note($sformatf("table write reset: %0d of %0d writes hit by rst_n were acknowledged", acknowledged, steps));
    if (acknowledged == 0 || acknowledged == steps)
      fail("table write reset: the steps did not cross the acknowledge");
  endtask

  // pready stays low during an APB reset
  always @(posedge pclk) begin
    if (!presetn && apb_pready)
      fail("apb_pready high during presetn");
  end

  initial begin
    string test_name;
    for (int n = 0; n < NUM_RANGES; n++) begin
      range_cfg[n] = 0;
      range_ports[n] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "all";
    note($sformatf("smoke bench, test %s", test_name));

    // first reset, both domains
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_cycles(5);
    if (hdr_ready || pay_ready)
      fail("ready output high within five edges of the first release");
    wait_registers();

    test_registers();
    load_tables();
    load_header_rules();
    test_assignment();
    test_credits();
    test_unknown();
    test_tag_reuse();
    test_random_ready();
    test_readback();
    test_parity();
    test_perf();
    test_core_reset();
    test_apb_reset();
    test_table_write_reset();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
