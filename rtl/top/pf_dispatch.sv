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
  localparam int SLOTS = 4;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int BEATS = 4;
  localparam int BEAT_W = $clog2(BEATS);
  localparam int AHEAD_W = $clog2(BEATS + 2);
  localparam int AVAIL_W = $clog2(E * N + 1) + 2;
  localparam int BEAT_BITS = 64 + FLOW_W + 1 + 3;
  localparam int LANES = 8;
  localparam int PICKS = LANES + 2;

  // Waiting lookup results: the queue entries, the head, and the result arriving from the lookup stage
  localparam int HEAD = BEATS;
  localparam int INCOMING = BEATS + 1;
  localparam int WAITING = BEATS + 2;

  // engine tables
  logic [E-1:0][COUNT_W-1:0]         busy_count;
  logic [E-1:0]                      words_home;

  // engine reservations
  logic [E-1:0]                      run_q;
  logic [E-1:0]                      pick_run_q;
  logic [E-1:0][COUNT_W-1:0]         reserve_count;
  logic [E-1:0][COUNT_W-1:0]         load;
  logic                              run_fall;
  logic                              run_fall_q;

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
  logic [SLOT_W-1:0]                 alloc_next;
  logic [SLOT_W-1:0]                 assign_ptr;
  logic [SLOTS-1:0]                  slot_pend;
  logic [AHEAD_W-1:0]                ahead_start;
  logic                              assign_send;

  // context assignment
  logic                              probe;
  logic                              phase_q;
  logic                              decide_q;
  logic                              retry_q;
  logic [SLOTS-1:0]                  probe_pick_q;
  logic [E-1:0]                      probe_hit;
  logic                              live_q;
  logic [ENGINE_W-1:0]               engine_q;
  logic [E-1:0]                      engine_sel;
  logic [FLOW_W-1:0]                 probe_flow_next;
  logic [FLOW_W-1:0]                 probe_flow_q;
  logic [E-1:0][CTX_W-1:0]           pick_ctx_q;
  logic [CTX_W-1:0]                  pick_ctx;
  logic                              commit;
  logic                              head_wait_q;
  logic [2*E-2:0]                    node_ok;
  logic [2*E-2:0][COUNT_W-1:0]       node_count;
  logic [2*E-2:0][ENGINE_W-1:0]      node_engine;

  // header acceptance
  logic [2:0]                        slot_count;
  logic [E-1:0][COUNT_W-1:0]         engine_free;
  logic [E/2-1:0][COUNT_W:0]         pair_free_q;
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

  // lookup stage
  logic                              look_valid;
  logic [BEAT_BITS-1:0]              look_beat;
  logic                              look_clk;
  logic [E-1:0]                      look_hit;
  logic [E-1:0][CTX_W-1:0]           look_ctx;

  // waiting results and their updates
  logic [WAITING-1:0][FLOW_W-1:0]    wait_flow;
  logic [WAITING-1:0][E-1:0]         wait_onehot;
  logic [WAITING-1:0][CTX_W-1:0]     wait_ctx;
  logic [WAITING-1:0][E-1:0]         kept_onehot;
  logic [WAITING-1:0][CTX_W-1:0]     kept_ctx;
  logic [WAITING-1:0]                claimed;

  // beat queue
  logic [BEATS-1:0][BEAT_BITS-1:0]   queue_beat;
  logic [BEATS-1:0][E-1:0]           queue_onehot;
  logic [BEATS-1:0][CTX_W-1:0]       queue_ctx;
  logic [BEATS-1:0]                  queue_load;
  logic [BEATS-1:0]                  queue_clk;
  logic [BEAT_W-1:0]                 queue_wr;
  logic [BEATS-1:0]                  read_sel_q;
  logic [BEATS-1:0]                  read_sel_next;
  logic                              queue_any_next;
  logic [PICKS-1:0][BEATS:0]         pick_q;
  logic [BEAT_W:0]                   queue_count;
  logic                              queue_any;
  logic [BEAT_BITS-1:0]              queue_head;
  logic                              queue_pop;
  logic                              queue_push;

  // head beat
  logic                              head_valid;
  logic [63:0]                       head_data;
  logic [FLOW_W-1:0]                 head_flow;
  logic                              head_last;
  logic [2:0]                        head_bytes;
  logic                              head_clk;
  logic                              head_hit;
  logic                              head_pend;
  logic                              head_clear_q;
  logic [E-1:0]                      head_onehot;
  logic [CTX_W-1:0]                  head_ctx;
  logic [FLOW_W-1:0]                 moved_flow;
  logic [E-1:0]                      moved_onehot;
  logic [CTX_W-1:0]                  moved_ctx;
  logic                              head_fresh_q;
  logic                              head_fresh_next;
  logic [CTX_W-1:0]                  queue_moved_ctx;
  logic [E-1:0]                      head_ok;
  logic [N-1:0]                      moved_sel;
  logic [N-1:0]                      stay_sel;
  logic                              relook;
  logic                              position;
  logic [FLOW_W-1:0]                 lookup_flow;
  logic                              lookup_pend;
  logic                              head_ready;
  logic [E-1:0]                      take;
  logic                              issue;
  logic                              discard;
  logic                              advance;
  logic                              leave;

  // outgoing registers
  logic                              tbl_go_q;
  logic [LANES-1:0]                  tbl_lane_q;
  logic                              bus_free_q;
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

  // Count the beats in the lookup stage and at the port too, because the ready register decides one cycle ahead.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pay_ready_q <= 1'b0;
    end else begin
      pay_ready_q <= (queue_count + (BEAT_W + 1)'(look_valid) + (BEAT_W + 1)'(beat_take_q) + (BEAT_W + 1)'(pay_ready_q)) < (BEAT_W + 1)'(BEATS);
    end
  end

  assign pay_ready = pay_ready_q;

  // -------------------------------------------------------------------
  // Lookup stage

  // Each engine's table looks the beat up in the input stage and registers its own match here.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= beat_take_q;
    end
  end

  pf_clock_gate u_look_gate (
    .clk     (clk),
    .enable  (beat_take_q),
    .scan_en (scan_en),
    .gclk    (look_clk)
  );

  always_ff @(posedge look_clk) begin
    look_beat <= beat_q;
  end

  // -------------------------------------------------------------------
  // Waiting results follow the flow table

  // Every stored result must equal a fresh lookup of its flow. A release clears the result that holds the context,
  // and a commit sets it on every result of the committed flow. Both cannot meet on one result, because a flow is
  // committed only while its tag is free.
  always_comb begin
    for (int k = 0; k < BEATS; k++) begin
      wait_flow[k] = queue_beat[k][4 +: FLOW_W];
      wait_onehot[k] = queue_onehot[k];
      wait_ctx[k] = queue_ctx[k];
    end
    wait_flow[HEAD] = head_flow;
    wait_onehot[HEAD] = head_onehot;
    wait_ctx[HEAD] = head_ctx;
    wait_flow[INCOMING] = look_beat[4 +: FLOW_W];
    wait_onehot[INCOMING] = look_hit;
    wait_ctx[INCOMING] = '0;
    for (int e = 0; e < E; e++) begin
      wait_ctx[INCOMING] = wait_ctx[INCOMING] | look_ctx[e];
    end
  end

  always_comb begin
    for (int k = 0; k < WAITING; k++) begin
      logic [CTX_W-1:0] engine_free_ctx;
      logic released;
      engine_free_ctx = '0;
      for (int e = 0; e < E; e++) begin
        engine_free_ctx = engine_free_ctx | (wait_onehot[k][e] ? free_ctx[e] : '0);
      end
      released = (|(wait_onehot[k] & free_valid)) & (engine_free_ctx == wait_ctx[k]);
      claimed[k] = commit & (wait_flow[k] == probe_flow_q);
      if (claimed[k]) begin
        kept_onehot[k] = engine_sel;
        kept_ctx[k] = pick_ctx;
      end else begin
        kept_onehot[k] = released ? '0 : wait_onehot[k];
        kept_ctx[k] = wait_ctx[k];
      end
    end
  end

  // -------------------------------------------------------------------
  // Beat queue

  // The lookup stage writes its entry even when the beat goes straight to the head, and the entry is then not counted.
  assign queue_any = queue_count != '0;
  assign queue_pop = advance & queue_any;
  assign queue_push = look_valid & ~(advance & ~queue_any);

  always_comb begin
    for (int k = 0; k < BEATS; k++) begin
      queue_load[k] = look_valid & (queue_wr == BEAT_W'(k));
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
      queue_beat[k] <= look_beat;
    end

    always_ff @(posedge clk) begin
      if (queue_load[k]) begin
        queue_onehot[k] <= kept_onehot[INCOMING];
        queue_ctx[k] <= kept_ctx[INCOMING];
      end else begin
        queue_onehot[k] <= kept_onehot[k];
        queue_ctx[k] <= kept_ctx[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wr <= '0;
      queue_count <= '0;
    end else begin
      queue_wr <= queue_wr + BEAT_W'(queue_push);
      queue_count <= queue_count + (BEAT_W + 1)'(queue_push) - (BEAT_W + 1)'(queue_pop);
    end
  end

  // one-hot read pointer
  assign read_sel_next = queue_pop ? {read_sel_q[BEATS-2:0], read_sel_q[BEATS-1]} : read_sel_q;
  assign queue_any_next = queue_push | (queue_count > (BEAT_W + 1)'(1)) | (queue_any & ~advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sel_q <= BEATS'(1);
    end else begin
      read_sel_q <= read_sel_next;
    end
  end

  // The beat that would move up is chosen a cycle ahead, as a queue entry or the lookup stage, in one
  // register for each byte lane of the head, one for its flow and flags, and one for its results. This
  // keeps the select of 84 bits off the advance and the pointers.
  for (genvar p = 0; p < PICKS; p++) begin : gen_pick
    (* keep *)
    always_ff @(posedge clk) begin
      pick_q[p] <= {~queue_any_next, read_sel_next & {BEATS{queue_any_next}}};
    end
  end

  always_comb begin
    queue_head = '0;
    for (int k = 0; k <= BEATS; k++) begin
      logic [BEAT_BITS-1:0] entry;
      entry = k == BEATS ? look_beat : queue_beat[k];
      for (int lane = 0; lane < LANES; lane++) begin
        queue_head[BEAT_BITS-1-8*lane -: 8] = queue_head[BEAT_BITS-1-8*lane -: 8] | (pick_q[lane][k] ? entry[BEAT_BITS-1-8*lane -: 8] : '0);
      end
      queue_head[FLOW_W+3:0] = queue_head[FLOW_W+3:0] | (pick_q[LANES][k] ? entry[FLOW_W+3:0] : '0);
    end
  end

  always_comb begin
    moved_flow = queue_head[4 +: FLOW_W];
    moved_onehot = '0;
    moved_ctx = '0;
    for (int k = 0; k < BEATS; k++) begin
      moved_onehot = moved_onehot | (pick_q[LANES+1][k] ? kept_onehot[k] : '0);
      moved_ctx = moved_ctx | (pick_q[LANES+1][k] ? kept_ctx[k] : '0);
    end
    moved_onehot = moved_onehot | (pick_q[LANES+1][BEATS] ? kept_onehot[INCOMING] : '0);
    moved_ctx = moved_ctx | (pick_q[LANES+1][BEATS] ? kept_ctx[INCOMING] : '0);
  end

  // -------------------------------------------------------------------
  // Headers ahead of the head beat

  // A head that waits for a header checks itself again, else the beat that would move up is checked.
  assign relook = head_valid & head_pend;
  assign lookup_flow = relook ? head_flow : moved_flow;
  assign position = head_valid & ~head_pend;

  // A header not yet in the flow table holds the beats that came after it.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_pend[s] = slot_valid[s] & ~slot_alloc[s] & (slot_tag[s] == lookup_flow) & (slot_ahead[s] <= AHEAD_W'(position));
    end
  end

  assign lookup_pend = |slot_pend;

  // -------------------------------------------------------------------
  // Head beat

  // Only the engine that holds the head's flow can take it. Its table has checked the credit and the word count
  // a cycle ahead.
  assign head_hit = |head_onehot;
  assign head_ready = head_valid & head_clear_q & bus_free_q & ~head_fresh_q;
  assign take = {E{head_ready}} & head_onehot & head_ok;
  assign issue = |take;
  assign discard = head_valid & head_clear_q & ~head_hit;
  assign leave = issue | discard;
  assign advance = ~head_valid | leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (advance) begin
      head_valid <= queue_any | look_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance || relook) begin
      head_pend <= lookup_pend;
    end
  end

  // The issue and discard checks read their own inverted copy of the wait flag, away from the 32-bit flow select
  // that the original drives. Keep stops synthesis from merging the two.
  (* keep *)
  always_ff @(posedge clk) begin
    if (advance || relook) begin
      head_clear_q <= ~lookup_pend;
    end
  end

  // The tables follow the head's context from stored results only, without this cycle's commit, and a beat from
  // the lookup stage takes its context from its own table's register. This keeps the commit and the lookup
  // results off the broadcast to eight tables. A head that a commit has just claimed is held for one cycle,
  // until its tables have the new context. Normally such a head still waits for its header anyway.
  always_comb begin
    queue_moved_ctx = '0;
    for (int k = 0; k < BEATS; k++) begin
      queue_moved_ctx = queue_moved_ctx | (pick_q[LANES+1][k] ? queue_ctx[k] : '0);
    end
    for (int c = 0; c < N; c++) begin
      moved_sel[c] = queue_moved_ctx == CTX_W'(c);
      stay_sel[c] = head_ctx == CTX_W'(c);
    end
    head_fresh_next = claimed[HEAD];
    if (advance) begin
      head_fresh_next = pick_q[LANES+1][BEATS] & claimed[INCOMING];
      for (int k = 0; k < BEATS; k++) begin
        head_fresh_next = head_fresh_next | (pick_q[LANES+1][k] & claimed[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_fresh_q <= 1'b0;
    end else begin
      head_fresh_q <= head_fresh_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      head_onehot <= moved_onehot;
      head_ctx <= moved_ctx;
    end else begin
      head_onehot <= kept_onehot[HEAD];
      head_ctx <= kept_ctx[HEAD];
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
  // Flow table, credits and free words of each engine

  for (genvar e = 0; e < E; e++) begin : gen_engine
    pf_dispatch_table u_table (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .pay_flow        (pay_flow),
      .look_hit        (look_hit[e]),
      .look_ctx        (look_ctx[e]),
      .probe_flow_next (probe_flow_next),
      .commit          (commit & engine_sel[e]),
      .probe_hit       (probe_hit[e]),
      .pick_ctx        (pick_ctx_q[e]),
      .busy_count      (busy_count[e]),
      .free_valid      (free_valid[e]),
      .free_ctx        (free_ctx[e]),
      .moved_sel       (moved_sel),
      .stay_sel        (stay_sel),
      .move_from_look  (pick_q[LANES+1][BEATS]),
      .advance         (advance),
      .head_ok         (head_ok[e]),
      .take            (take[e]),
      .words_home      (words_home[e]),
      .rel_valid       (rel_valid[e]),
      .rel_ctx         (rel_ctx[e])
    );
  end

  // -------------------------------------------------------------------
  // Header queue

  assign ahead_start = AHEAD_W'(queue_count) + AHEAD_W'(look_valid) + AHEAD_W'(beat_take_q) + AHEAD_W'(head_valid) - AHEAD_W'(leave);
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
        alloc_ptr <= alloc_next;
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
      if (hdr_take && write_ptr == SLOT_W'(s)) begin
        slot_engine[s] <= node_engine[0];
      end
      if (root_valid && root_ptr == SLOT_W'(s)) begin
        slot_root[s] <= root;
      end
      if (commit && alloc_ptr == SLOT_W'(s)) begin
        slot_ctx[s] <= pick_ctx;
      end
    end
  end

  // -------------------------------------------------------------------
  // Context assignment: probe, then commit

  // The flow to probe is registered a cycle ahead and held in the tables until the commit. In the cycle before the
  // commit it is taken from the next slot, so a probe that fails waits one more cycle while the flow is loaded again.
  assign alloc_next = alloc_ptr + SLOT_W'(commit);

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      probe_pick_q[s] <= alloc_next + SLOT_W'(phase_q) == SLOT_W'(s);
    end
  end

  always_comb begin
    probe_flow_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (probe_pick_q[s]) begin
        probe_flow_next = probe_flow_next | ((hdr_take && write_ptr == SLOT_W'(s)) ? hdr_take_flow : slot_tag[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    probe_flow_q <= probe_flow_next;
  end

  assign probe = ~phase_q & ~decide_q & ~retry_q & slot_valid[alloc_ptr] & ~slot_alloc[alloc_ptr];

  // -------------------------------------------------------------------
  // Engine reservation at the handshake

  // A header reserves a context on an engine in the cycle after its handshake, and the engine counts it as busy
  // from then on. The context itself is picked at the commit, once the header's tag is free, and the commit does
  // not read RUN_EN, so the flow is walked there whatever RUN_EN becomes. The engine is picked among those running
  // in the cycle before the handshake, when hdr_ready was decided from the same engines.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= '0;
      pick_run_q <= '0;
      reserve_count <= '0;
    end else begin
      run_q <= run_en;
      pick_run_q <= run_q;
      for (int e = 0; e < E; e++) begin
        reserve_count[e] <= reserve_count[e] + COUNT_W'(hdr_take && node_engine[0] == ENGINE_W'(e))
                            - COUNT_W'(commit && engine_sel[e]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < E; e++) begin
      load[e] = busy_count[e] + reserve_count[e];
    end
  end

  // fewest busy or reserved contexts among running engines, lowest number on a tie
  always_comb begin
    for (int e = 0; e < E; e++) begin
      node_ok[E-1+e] = pick_run_q[e] & (load[e] < COUNT_W'(N));
      node_count[E-1+e] = load[e];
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

  // The tables register their hits in the probe cycle, and the live flag follows a cycle later, so the commit
  // comes two cycles after the probe. The slot's engine and its free context are registered in every cycle and read
  // in the cycle before the commit, since a context can be freed but not taken in between.
  always_ff @(posedge clk) begin
    engine_q <= slot_engine[alloc_ptr];
    live_q <= |probe_hit;
  end

  assign commit = decide_q & ~live_q;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      engine_sel[e] = engine_q == ENGINE_W'(e);
    end
    pick_ctx = '0;
    for (int e = 0; e < E; e++) begin
      pick_ctx = pick_ctx | (engine_sel[e] ? pick_ctx_q[e] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
      decide_q <= 1'b0;
      retry_q <= 1'b0;
      head_wait_q <= 1'b0;
    end else begin
      phase_q <= probe;
      decide_q <= phase_q;
      retry_q <= decide_q & ~commit;
      if (decide_q) begin
        head_wait_q <= live_q;
      end
    end
  end

  // -------------------------------------------------------------------
  // Header acceptance

  always_comb begin
    slot_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_count = slot_count + 3'(slot_valid[s]);
    end
    for (int e = 0; e < E; e++) begin
      engine_free[e] = run_en[e] ? COUNT_W'(N) - load[e] : '0;
    end
  end

  // Free contexts on running engines, from a snapshot two cycles old.
  // Headers accepted since the snapshot, and one that may cross now, are taken off again.
  always_ff @(posedge clk) begin
    for (int p = 0; p < E / 2; p++) begin
      pair_free_q[p] <= engine_free[2*p] + engine_free[2*p+1];
    end
  end

  // add as a balanced tree
  assign half_free_0 = (COUNT_W + 2)'(pair_free_q[0]) + (COUNT_W + 2)'(pair_free_q[1]);
  assign half_free_1 = (COUNT_W + 2)'(pair_free_q[2]) + (COUNT_W + 2)'(pair_free_q[3]);
  assign avail_sum = AVAIL_W'(half_free_0) + AVAIL_W'(half_free_1);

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

  // The snapshot is two cycles older than the engines that the next header is picked from. Hold hdr_ready low
  // while an engine has stopped in between, since the snapshot still counts its free contexts.
  assign run_fall = |(run_q & ~run_en);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_fall_q <= 1'b0;
    end else begin
      run_fall_q <= run_fall;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      hdr_ready_q <= 1'b0;
    end else begin
      hdr_ready_q <= (slot_count + 3'(hdr_take) + 3'(hdr_ready_q) < 3'(SLOTS)) & (avail_q > $signed(AVAIL_W'(recent_takes)))
                     & ~head_wait_q & ~run_fall & ~run_fall_q;
    end
  end

  assign hdr_ready = hdr_ready_q;

  // -------------------------------------------------------------------
  // Command bus: table commands first, then payload

  // The head reads its own copy of the table command flag, inverted so that synthesis keeps it apart from the one
  // that drives the 64 data selects.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_go_q <= 1'b0;
      bus_free_q <= 1'b1;
      cmd_valid_q <= '0;
    end else begin
      tbl_go_q <= tbl_go;
      bus_free_q <= ~tbl_go;
      cmd_valid_q <= tbl_go_q ? tbl_sel : take;
    end
  end

  // Each byte lane of the data takes its own copy of the table command flag. Keep stops synthesis from
  // merging the copies.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_data
    (* keep *)
    always_ff @(posedge clk) begin
      tbl_lane_q[lane] <= tbl_go;
    end

    always_ff @(posedge clk) begin
      cmd_data_q[8*lane +: 8] <= tbl_lane_q[lane] ? tbl_wdata[8*lane +: 8] : head_data[8*lane +: 8];
    end
  end

  always_ff @(posedge clk) begin
    cmd_kind_q <= tbl_go_q ? tbl_kind : CMD_PAYLOAD;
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
  // Engine quiet: no busy or reserved context, every word home, nothing on the buses

  always_comb begin
    for (int e = 0; e < E; e++) begin
      quiet[e] = (busy_count[e] == '0) & (reserve_count[e] == '0) & words_home[e] & ~cmd_valid_q[e] & ~asg_valid_q[e];
    end
  end

endmodule
