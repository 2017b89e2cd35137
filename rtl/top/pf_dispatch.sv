// Flow dispatcher
module pf_dispatch
  import pf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                port_rst_n,
  input  logic                                scan_en,

  // headers
  output logic                                hdr_ready,
  input  logic                                hdr_take,
  input  logic [FLOW_W-1:0]                   hdr_take_flow,
  input  logic                                root_valid,
  input  logic [STATE_W-1:0]                  root,

  // payload port
  input  logic                                pay_valid,
  output logic                                pay_ready,
  input  logic [63:0]                         pay_data,
  input  logic [FLOW_W-1:0]                   pay_flow,
  input  logic                                pay_last,
  input  logic [2:0]                          pay_bytes,

  // APB block
  input  logic [NUM_ENGINES-1:0]              run_en,
  input  logic                                tbl_go,
  input  logic [1:0]                          tbl_kind,
  input  logic [NUM_ENGINES-1:0]              tbl_sel,
  input  logic [2:0]                          tbl_table,
  input  logic [7:0]                          tbl_addr,
  input  logic [63:0]                         tbl_wdata,
  output logic                                unknown_beat,
  output logic [NUM_ENGINES-1:0]              quiet,

  // releases from the collector
  input  logic [NUM_ENGINES-1:0]              free_valid,
  input  logic [NUM_ENGINES-1:0][CTX_W-1:0]   free_ctx,

  // command bus
  output logic [NUM_ENGINES-1:0]              cmd_valid,
  output logic [1:0]                          cmd_kind,
  output logic [CTX_W-1:0]                    cmd_ctx,
  output logic                                cmd_last,
  output logic [2:0]                          cmd_bytes,
  output logic [2:0]                          cmd_table,
  output logic [7:0]                          cmd_addr,
  output logic [63:0]                         cmd_data,

  // assign
  output logic [NUM_ENGINES-1:0]              asg_valid,
  output logic [CTX_W-1:0]                    asg_ctx,
  output logic [FLOW_W-1:0]                   asg_flow,
  output logic [STATE_W-1:0]                  asg_root,

  // payload credits from the engines
  input  logic [NUM_ENGINES-1:0]              rel_valid,
  input  logic [NUM_ENGINES-1:0][CTX_W-1:0]   rel_ctx
);

  localparam int E = NUM_ENGINES;
  localparam int N = NUM_CONTEXTS;
  localparam int COUNT_W = $clog2(N + 1);
  localparam int WORDS_W = $clog2(BUF_WORDS + 1);
  localparam int CREDIT_W = $clog2(CTX_WORDS + 1);
  localparam int SLOTS = 4;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int BEATS = 4;
  localparam int BEAT_W = $clog2(BEATS);
  localparam int AHEAD_W = $clog2(BEATS + 2);
  localparam int AVAIL_W = $clog2(E * N + 1) + 2;
  localparam int BEAT_BITS = 64 + FLOW_W + 1 + 3;

  // credit returns
  logic [E-1:0]                      rel_valid_q;
  logic [E-1:0][CTX_W-1:0]           rel_ctx_q;

  // flow table
  logic [E-1:0][N-1:0]               busy;
  logic [E-1:0][N-1:0][FLOW_W-1:0]   tag;
  logic [E-1:0][COUNT_W-1:0]         busy_count;
  logic [E-1:0][N-1:0]               beat_match;
  logic [E-1:0][N-1:0]               probe_match;
  logic [E-1:0][N-1:0]               tag_load;
  logic [E-1:0][N-1:0]               tag_clk;

  // credits
  logic [E-1:0][N-1:0][CREDIT_W-1:0] credit;
  logic [E-1:0][WORDS_W-1:0]         words;

  // header queue
  logic [SLOTS-1:0]                  slot_valid;
  logic [SLOTS-1:0]                  slot_alloc;
  logic [SLOTS-1:0]                  slot_rooted;
  logic [SLOTS-1:0][FLOW_W-1:0]      slot_tag;
  logic [SLOTS-1:0][AHEAD_W-1:0]     slot_ahead;
  logic [SLOTS-1:0][ENGINE_W-1:0]    slot_engine;
  logic [SLOTS-1:0][CTX_W-1:0]       slot_ctx;
  logic [SLOTS-1:0][STATE_W-1:0]     slot_root;
  logic [SLOT_W-1:0]                 write_ptr;
  logic [SLOT_W-1:0]                 root_ptr;
  logic [SLOT_W-1:0]                 alloc_ptr;
  logic [SLOT_W-1:0]                 assign_ptr;
  logic [SLOTS-1:0]                  slot_pend;
  logic [AHEAD_W-1:0]                ahead_start;
  logic                              assign_send;

  // context assignment
  logic                              probe;
  logic                              phase_q;
  logic                              live;
  logic                              live_q;
  logic                              found_q;
  logic [ENGINE_W-1:0]               engine_q;
  logic [FLOW_W-1:0]                 probe_flow_q;
  logic [N-1:0]                      free_vec;
  logic [N-1:0]                      free_below;
  logic [N-1:0]                      pick_vec;
  logic [CTX_W-1:0]                  pick_ctx;
  logic                              commit;
  logic                              head_wait_q;
  logic [2*E-2:0]                    node_ok;
  logic [2*E-2:0][COUNT_W-1:0]       node_count;
  logic [2*E-2:0][ENGINE_W-1:0]      node_engine;

  // header acceptance
  logic [2:0]                        slot_count;
  logic [2:0]                        reserved;
  logic [SLOTS-1:0]                  slot_reserved;
  logic [E-1:0][COUNT_W-1:0]         engine_free;
  logic [E/2-1:0][COUNT_W:0]         pair_free_q;
  logic [2:0]                        reserved_q;
  logic                              take_1_q;
  logic                              take_2_q;
  logic signed [AVAIL_W-1:0]         avail_q;
  logic [COUNT_W+1:0]                half_free_0;
  logic [COUNT_W+1:0]                half_free_1;
  logic signed [AVAIL_W-1:0]         avail_sum;
  logic [2:0]                        recent_takes;
  logic                              hdr_ready_q;

  // beat input stage
  logic                              beat_take_q;
  logic [BEAT_BITS-1:0]              beat_q;
  logic                              pay_ready_q;

  // beat queue
  logic [BEATS-1:0][BEAT_BITS-1:0]   queue_beat;
  logic [BEATS-1:0]                  queue_load;
  logic [BEATS-1:0]                  queue_clk;
  logic [BEAT_W-1:0]                 queue_wr;
  logic [BEAT_W-1:0]                 queue_rd;
  logic [BEAT_W:0]                   queue_count;
  logic [BEAT_BITS-1:0]              queue_head;
  logic                              queue_pop;

  // head beat and its lookup
  logic                              head_valid;
  logic [63:0]                       head_data;
  logic [FLOW_W-1:0]                 head_flow;
  logic                              head_last;
  logic [2:0]                        head_bytes;
  logic                              head_clk;
  logic                              head_hit;
  logic                              head_pend;
  logic [E-1:0][N-1:0]               head_match;
  logic [E-1:0]                      head_onehot;
  logic [E-1:0][N-1:0]               credit_left;
  logic [E-1:0]                      words_left;
  logic [CTX_W-1:0]                  head_ctx;
  logic                              relook;
  logic                              position;
  logic [FLOW_W-1:0]                 lookup_flow;
  logic                              lookup_hit;
  logic                              lookup_pend;
  logic [CTX_W-1:0]                  lookup_ctx;
  logic                              credit_ok;
  logic                              words_ok;
  logic                              issue;
  logic                              discard;
  logic                              advance;
  logic                              leave;

  // outgoing registers
  logic                              tbl_go_q;
  logic [E-1:0]                      cmd_valid_q;
  logic [1:0]                        cmd_kind_q;
  logic [CTX_W-1:0]                  cmd_ctx_q;
  logic                              cmd_last_q;
  logic [2:0]                        cmd_bytes_q;
  logic [2:0]                        cmd_table_q;
  logic [7:0]                        cmd_addr_q;
  logic [63:0]                       cmd_data_q;
  logic [E-1:0]                      asg_valid_q;
  logic [CTX_W-1:0]                  asg_ctx_q;
  logic [FLOW_W-1:0]                 asg_flow_q;
  logic [STATE_W-1:0]                asg_root_q;
  logic                              unknown_q;

  // -------------------------------------------------------------------
  // Engine returns

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid_q <= '0;
    end else begin
      rel_valid_q <= rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    rel_ctx_q <= rel_ctx;
  end

  // -------------------------------------------------------------------
  // Payload input

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_take_q <= 1'b0;
    end else begin
      beat_take_q <= pay_valid & pay_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_q <= {pay_data, pay_flow, pay_last, pay_bytes};
  end

  // Count the beat that may be crossing the port now, because the ready register decides one cycle ahead.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pay_ready_q <= 1'b0;
    end else begin
      pay_ready_q <= (queue_count + (BEAT_W + 1)'(beat_take_q) + (BEAT_W + 1)'(pay_ready_q)) < (BEAT_W + 1)'(BEATS);
    end
  end

  assign pay_ready = pay_ready_q;

  // -------------------------------------------------------------------
  // Beat queue

  always_comb begin
    for (int k = 0; k < BEATS; k++) begin
      queue_load[k] = beat_take_q & (queue_wr == BEAT_W'(k));
    end
  end

  for (genvar k = 0; k < BEATS; k++) begin : gen_queue
    pf_clock_gate u_gate (
      .clk     (clk),
      .enable  (queue_load[k]),
      .scan_en (scan_en),
      .gclk    (queue_clk[k])
    );

    always_ff @(posedge queue_clk[k]) begin
      queue_beat[k] <= beat_q;
    end
  end

  assign queue_head = queue_beat[queue_rd];
  assign queue_pop = advance & (queue_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
    end else begin
      queue_wr <= queue_wr + BEAT_W'(beat_take_q);
      queue_rd <= queue_rd + BEAT_W'(queue_pop);
      queue_count <= queue_count + (BEAT_W + 1)'(beat_take_q) - (BEAT_W + 1)'(queue_pop);
    end
  end

  // -------------------------------------------------------------------
  // Flow table lookup

  // A head that waits for a header looks itself up again, else the queue's head is looked up.
  assign relook = head_valid & head_pend;
  assign lookup_flow = relook ? head_flow : queue_head[4 +: FLOW_W];
  assign position = head_valid & ~head_pend;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      for (int c = 0; c < N; c++) begin
        beat_match[e][c] = busy[e][c] & (tag[e][c] == lookup_flow);
      end
    end
  end

  always_comb begin
    lookup_hit = |beat_match;
    lookup_ctx = '0;
    for (int e = 0; e < E; e++) begin
      for (int c = 0; c < N; c++) begin
        lookup_ctx = lookup_ctx | (beat_match[e][c] ? CTX_W'(c) : '0);
      end
    end
  end

  // A header not yet in the flow table holds the beats that came after it.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_pend[s] = slot_valid[s] & ~slot_alloc[s] & (slot_tag[s] == lookup_flow) & (slot_ahead[s] <= AHEAD_W'(position));
    end
  end

  assign lookup_pend = |slot_pend;

  // -------------------------------------------------------------------
  // Head beat

  // The head keeps its match as a one-hot vector, so the credit check is an AND-OR.
  always_comb begin
    for (int e = 0; e < E; e++) begin
      for (int c = 0; c < N; c++) begin
        credit_left[e][c] = credit[e][c] != '0;
      end
      words_left[e] = words[e] != '0;
    end
  end

  assign credit_ok = |(head_match & credit_left);
  assign words_ok = |(head_onehot & words_left);
  assign issue = head_valid & ~head_pend & head_hit & credit_ok & words_ok & ~tbl_go_q;
  assign discard = head_valid & ~head_pend & ~head_hit;
  assign leave = issue | discard;
  assign advance = ~head_valid | leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (advance) begin
      head_valid <= queue_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance || relook) begin
      head_hit <= lookup_hit;
      head_pend <= lookup_pend;
      head_ctx <= lookup_ctx;
      head_match <= beat_match;
      for (int e = 0; e < E; e++) begin
        head_onehot[e] <= |beat_match[e];
      end
    end
  end

  pf_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_data, head_flow, head_last, head_bytes} <= queue_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unknown_q <= 1'b0;
    end else begin
      unknown_q <= discard;
    end
  end

  assign unknown_beat = unknown_q;

  // -------------------------------------------------------------------
  // Credits and free words

  for (genvar e = 0; e < E; e++) begin : gen_credit
    for (genvar c = 0; c < N; c++) begin : gen_ctx
      logic credit_in;
      logic credit_out;
      logic refill;

      assign credit_in = rel_valid_q[e] & (rel_ctx_q[e] == CTX_W'(c));
      assign credit_out = issue & head_match[e][c];
      assign refill = free_valid[e] & (free_ctx[e] == CTX_W'(c));

      always_ff @(posedge clk) begin
        if (!rst_n || refill) begin
          credit[e][c] <= CREDIT_W'(CTX_WORDS);
        end else begin
          credit[e][c] <= credit[e][c] + CREDIT_W'(credit_in) - CREDIT_W'(credit_out);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        words[e] <= WORDS_W'(BUF_WORDS);
      end else begin
        words[e] <= words[e] + WORDS_W'(rel_valid_q[e]) - WORDS_W'(issue & head_onehot[e]);
      end
    end
  end

  // -------------------------------------------------------------------
  // Header queue

  assign ahead_start = AHEAD_W'(queue_count) + AHEAD_W'(beat_take_q) + AHEAD_W'(head_valid) - AHEAD_W'(leave);
  assign assign_send = slot_valid[assign_ptr] & slot_alloc[assign_ptr] & slot_rooted[assign_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_alloc <= '0;
      slot_rooted <= '0;
      write_ptr <= '0;
      root_ptr <= '0;
      alloc_ptr <= '0;
      assign_ptr <= '0;
    end else begin
      if (hdr_take) begin
        slot_valid[write_ptr] <= 1'b1;
        slot_alloc[write_ptr] <= 1'b0;
        slot_rooted[write_ptr] <= 1'b0;
        write_ptr <= write_ptr + 1'b1;
      end
      if (root_valid) begin
        slot_rooted[root_ptr] <= 1'b1;
        root_ptr <= root_ptr + 1'b1;
      end
      if (commit) begin
        slot_alloc[alloc_ptr] <= 1'b1;
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      if (assign_send) begin
        slot_valid[assign_ptr] <= 1'b0;
        assign_ptr <= assign_ptr + 1'b1;
      end
    end
  end

  // Each header counts the older beats still ahead of it, so that only later beats wait for it.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (hdr_take && write_ptr == SLOT_W'(s)) begin
        slot_tag[s] <= hdr_take_flow;
        slot_ahead[s] <= ahead_start;
      end else if (leave && slot_ahead[s] != '0) begin
        slot_ahead[s] <= slot_ahead[s] - 1'b1;
      end
      if (root_valid && root_ptr == SLOT_W'(s)) begin
        slot_root[s] <= root;
      end
      if (commit && alloc_ptr == SLOT_W'(s)) begin
        slot_engine[s] <= engine_q;
        slot_ctx[s] <= pick_ctx;
      end
    end
  end

  // -------------------------------------------------------------------
  // Context assignment: probe, then commit

  assign probe = ~phase_q & slot_valid[alloc_ptr] & ~slot_alloc[alloc_ptr];

  always_comb begin
    for (int e = 0; e < E; e++) begin
      for (int c = 0; c < N; c++) begin
        probe_match[e][c] = busy[e][c] & (tag[e][c] == slot_tag[alloc_ptr]);
      end
    end
  end

  assign live = |probe_match;

  // fewest busy contexts among running engines, lowest number on a tie
  always_comb begin
    for (int e = 0; e < E; e++) begin
      node_ok[E-1+e] = run_en[e] & (busy_count[e] < COUNT_W'(N));
      node_count[E-1+e] = busy_count[e];
      node_engine[E-1+e] = ENGINE_W'(e);
    end
    for (int k = E - 2; k >= 0; k--) begin
      if (node_ok[2*k+2] && (!node_ok[2*k+1] || node_count[2*k+2] < node_count[2*k+1])) begin
        node_ok[k] = 1'b1;
        node_count[k] = node_count[2*k+2];
        node_engine[k] = node_engine[2*k+2];
      end else begin
        node_ok[k] = node_ok[2*k+1];
        node_count[k] = node_count[2*k+1];
        node_engine[k] = node_engine[2*k+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
      head_wait_q <= 1'b0;
    end else begin
      phase_q <= probe;
      if (phase_q) begin
        head_wait_q <= live_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (probe) begin
      live_q <= live;
      found_q <= node_ok[0];
      engine_q <= node_engine[0];
      probe_flow_q <= slot_tag[alloc_ptr];
    end
  end

  // lowest free context of the chosen engine
  assign free_vec = ~busy[engine_q];

  always_comb begin
    for (int c = 0; c < N; c++) begin
      free_below[c] = |(free_vec & N'((1 << c) - 1));
    end
    pick_vec = free_vec & ~free_below;
    pick_ctx = '0;
    for (int c = 0; c < N; c++) begin
      pick_ctx = pick_ctx | (pick_vec[c] ? CTX_W'(c) : '0);
    end
  end

  assign commit = phase_q & ~live_q & found_q & (|free_vec);

  // busy flags and counts
  always_ff @(posedge clk) begin
    for (int e = 0; e < E; e++) begin
      for (int c = 0; c < N; c++) begin
        if (!rst_n) begin
          busy[e][c] <= 1'b0;
        end else if (tag_load[e][c]) begin
          busy[e][c] <= 1'b1;
        end else if (free_valid[e] && free_ctx[e] == CTX_W'(c)) begin
          busy[e][c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < E; e++) begin
      if (!rst_n) begin
        busy_count[e] <= '0;
      end else begin
        busy_count[e] <= busy_count[e] + COUNT_W'(commit & (engine_q == ENGINE_W'(e))) - COUNT_W'(free_valid[e]);
      end
    end
  end

  // tags sit behind one clock gate per context
  always_comb begin
    for (int e = 0; e < E; e++) begin
      for (int c = 0; c < N; c++) begin
        tag_load[e][c] = commit & (engine_q == ENGINE_W'(e)) & pick_vec[c];
      end
    end
  end

  for (genvar e = 0; e < E; e++) begin : gen_tag
    for (genvar c = 0; c < N; c++) begin : gen_ctx
      pf_clock_gate u_gate (
        .clk     (clk),
        .enable  (tag_load[e][c]),
        .scan_en (scan_en),
        .gclk    (tag_clk[e][c])
      );

      always_ff @(posedge tag_clk[e][c]) begin
        tag[e][c] <= probe_flow_q;
      end
    end
  end

  // -------------------------------------------------------------------
  // Header acceptance

  assign slot_reserved = slot_valid & ~slot_alloc;

  always_comb begin
    slot_count = '0;
    reserved = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_count = slot_count + 3'(slot_valid[s]);
      reserved = reserved + 3'(slot_reserved[s]);
    end
    for (int e = 0; e < E; e++) begin
      engine_free[e] = run_en[e] ? COUNT_W'(N) - busy_count[e] : '0;
    end
  end

  // Free contexts on running engines less the reserved ones, from a snapshot two cycles old.
  // Headers accepted since the snapshot, and one that may cross now, are taken off again.
  always_ff @(posedge clk) begin
    for (int p = 0; p < E / 2; p++) begin
      pair_free_q[p] <= engine_free[2*p] + engine_free[2*p+1];
    end
    reserved_q <= reserved;
  end

  // add as a balanced tree
  assign half_free_0 = (COUNT_W + 2)'(pair_free_q[0]) + (COUNT_W + 2)'(pair_free_q[1]);
  assign half_free_1 = (COUNT_W + 2)'(pair_free_q[2]) + (COUNT_W + 2)'(pair_free_q[3]);
  assign avail_sum = AVAIL_W'(half_free_0) + AVAIL_W'(half_free_1) - AVAIL_W'(reserved_q);

  always_ff @(posedge clk) begin
    avail_q <= avail_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_1_q <= 1'b0;
      take_2_q <= 1'b0;
    end else begin
      take_1_q <= hdr_take;
      take_2_q <= take_1_q;
    end
  end

  assign recent_takes = 3'(take_2_q) + 3'(take_1_q) + 3'(hdr_take) + 3'(hdr_ready_q);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      hdr_ready_q <= 1'b0;
    end else begin
      hdr_ready_q <= (slot_count + 3'(hdr_take) + 3'(hdr_ready_q) < 3'(SLOTS)) & (avail_q > $signed(AVAIL_W'(recent_takes))) & ~head_wait_q;
    end
  end

  assign hdr_ready = hdr_ready_q;

  // -------------------------------------------------------------------
  // Command bus: table commands first, then payload

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_go_q <= 1'b0;
      cmd_valid_q <= '0;
    end else begin
      tbl_go_q <= tbl_go;
      if (tbl_go_q) begin
        cmd_valid_q <= tbl_sel;
      end else begin
        for (int e = 0; e < E; e++) begin
          cmd_valid_q[e] <= issue & head_onehot[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    cmd_kind_q <= tbl_go_q ? tbl_kind : CMD_PAYLOAD;
    cmd_data_q <= tbl_go_q ? tbl_wdata : head_data;
    cmd_ctx_q <= head_ctx;
    cmd_last_q <= head_last;
    cmd_bytes_q <= head_bytes;
    cmd_table_q <= tbl_table;
    cmd_addr_q <= tbl_addr;
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_kind = cmd_kind_q;
  assign cmd_ctx = cmd_ctx_q;
  assign cmd_last = cmd_last_q;
  assign cmd_bytes = cmd_bytes_q;
  assign cmd_table = cmd_table_q;
  assign cmd_addr = cmd_addr_q;
  assign cmd_data = cmd_data_q;

  // -------------------------------------------------------------------
  // Assign commands, in header order

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asg_valid_q <= '0;
    end else begin
      for (int e = 0; e < E; e++) begin
        asg_valid_q[e] <= assign_send & (slot_engine[assign_ptr] == ENGINE_W'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    asg_ctx_q <= slot_ctx[assign_ptr];
    asg_flow_q <= slot_tag[assign_ptr];
    asg_root_q <= slot_root[assign_ptr];
  end

  assign asg_valid = asg_valid_q;
  assign asg_ctx = asg_ctx_q;
  assign asg_flow = asg_flow_q;
  assign asg_root = asg_root_q;

  // -------------------------------------------------------------------
  // Engine quiet: no busy context, every word home, nothing on the buses

  always_comb begin
    for (int e = 0; e < E; e++) begin
      quiet[e] = (busy_count[e] == '0) & (words[e] == WORDS_W'(BUF_WORDS)) & ~cmd_valid_q[e] & ~asg_valid_q[e];
    end
  end

endmodule
