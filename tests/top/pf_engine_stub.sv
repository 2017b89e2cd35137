// Engine stand-in for the top smoke bench
//
// Walks one byte a cycle and sends one record per byte, with the flow's root state as the rule.
// That is what the real engine gives with the tables that the bench loads (see the bench's
// load_tables), so one bench runs against either.
module pf_engine
  import pf_pkg::*;
#(
  parameter int NUM_CONTEXTS = pf_pkg::NUM_CONTEXTS
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic                scan_in,
  output logic                scan_out,
  input  logic                run_en,
  output logic                idle,
  output logic                err_parity,
  output logic                perf_walk,
  output logic                perf_full,
  input  logic                cmd_valid,
  input  logic [1:0]          cmd_kind,
  input  logic [CTX_W-1:0]    cmd_ctx,
  input  logic                cmd_last,
  input  logic [2:0]          cmd_bytes,
  input  logic [2:0]          cmd_table,
  input  logic [7:0]          cmd_addr,
  input  logic [63:0]         cmd_data,
  input  logic                asg_valid,
  input  logic [CTX_W-1:0]    asg_ctx,
  input  logic [FLOW_W-1:0]   asg_flow,
  input  logic [STATE_W-1:0]  asg_root,
  output logic                rel_valid,
  output logic [CTX_W-1:0]    rel_ctx,
  output logic                cand_valid,
  output logic [1:0]          cand_kind,
  output logic [63:0]         cand_data,
  input  logic                cand_credit
);

  localparam int N = NUM_CONTEXTS;

  typedef struct {
    logic [63:0] data;
    logic        last;
    logic [2:0]  bytes;
  } beat_t;

  typedef struct {
    logic [1:0]  kind;
    logic [63:0] data;
  } entry_t;

  // boundary registers
  logic                rst_q;
  logic                run_en_q;
  logic                cmd_valid_q;
  logic [1:0]          cmd_kind_q;
  logic [CTX_W-1:0]    cmd_ctx_q;
  logic                cmd_last_q;
  logic [2:0]          cmd_bytes_q;
  logic [2:0]          cmd_table_q;
  logic [7:0]          cmd_addr_q;
  logic [63:0]         cmd_data_q;
  logic                asg_valid_q;
  logic [CTX_W-1:0]    asg_ctx_q;
  logic [FLOW_W-1:0]   asg_flow_q;
  logic [STATE_W-1:0]  asg_root_q;
  logic                cand_credit_q;

  // contexts
  bit                  assigned [N];
  bit                  busy [N];
  bit [FLOW_W-1:0]     flow_tag [N];
  bit [STATE_W-1:0]    root_state [N];
  bit [15:0]           offset [N];
  beat_t               buffered [N][CTX_WORDS];
  int                  first [N];
  int                  count [N];
  int                  words_used;

  // walk of one beat
  bit                  walking;
  int                  walk_ctx;
  int                  walk_byte;
  int                  walk_count;
  int                  next_pick;

  // tables and the record bus
  bit [63:0]           table_word [bit [10:0]];
  entry_t              outgoing [$];
  int                  credits;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    run_en_q <= run_en;
    cmd_valid_q <= cmd_valid;
    cmd_kind_q <= cmd_kind;
    cmd_ctx_q <= cmd_ctx;
    cmd_last_q <= cmd_last;
    cmd_bytes_q <= cmd_bytes;
    cmd_table_q <= cmd_table;
    cmd_addr_q <= cmd_addr;
    cmd_data_q <= cmd_data;
    asg_valid_q <= asg_valid;
    asg_ctx_q <= asg_ctx;
    asg_flow_q <= asg_flow;
    asg_root_q <= asg_root;
    cand_credit_q <= cand_credit;
  end

  function automatic bit class_parity_odd(int value);
    bit [10:0] key = {TBL_CLASS, 8'(value / 4)};
    return table_word.exists(key) ? ^table_word[key][20:0] : 1'b0;
  endfunction

  always_ff @(posedge clk) begin
    entry_t entry;
    int full;
    int c;
    int value;
    bit ends;
    bit [63:0] word;
    rel_valid <= 1'b0;
    err_parity <= 1'b0;
    perf_walk <= 1'b0;
    cand_valid <= 1'b0;
    if (!rst_q) begin
      foreach (busy[c]) begin
        busy[c] = 0;
        assigned[c] = 0;
        first[c] = 0;
        count[c] = 0;
        offset[c] = 0;
      end
      words_used = 0;
      walking = 0;
      outgoing.delete();
      credits = CAND_CREDITS;
      next_pick = 0;
      idle <= 1'b1;
      perf_full <= 1'b0;
    end else begin
      // commands
      if (asg_valid_q) begin
        if (assigned[asg_ctx_q])
          $error("stub engine %m: assign to context %0d that is still assigned", asg_ctx_q);
        assigned[asg_ctx_q] = 1;
        busy[asg_ctx_q] = 1;
        flow_tag[asg_ctx_q] = asg_flow_q;
        root_state[asg_ctx_q] = asg_root_q;
        offset[asg_ctx_q] = 0;
      end
      if (cmd_valid_q) begin
        case (cmd_kind_q)
          CMD_PAYLOAD: begin
            beat_t beat;
            beat.data = cmd_data_q;
            beat.last = cmd_last_q;
            beat.bytes = cmd_bytes_q;
            c = int'(cmd_ctx_q);
            if (count[c] >= CTX_WORDS)
              $error("stub engine %m: context %0d got a fifth beat", c);
            if (words_used >= BUF_WORDS)
              $error("stub engine %m: payload buffer overdrawn");
            buffered[c][(first[c] + count[c]) % CTX_WORDS] = beat;
            count[c]++;
            busy[cmd_ctx_q] = 1;
            words_used++;
          end
          CMD_TBL_WRITE: begin
            if (!run_en_q)
              table_word[{cmd_table_q, cmd_addr_q}] = cmd_data_q;
          end
          CMD_TBL_READ: begin
            if (!run_en_q) begin
              word = table_word.exists({cmd_table_q, cmd_addr_q}) ? table_word[{cmd_table_q, cmd_addr_q}] : '0;
              if (cmd_table_q == TBL_CLASS)
                word[63:21] = '0;
              if (cmd_table_q == TBL_RULE)
                word[63:32] = '0;
              entry.kind = CAND_READBACK;
              entry.data = word;
              outgoing.push_back(entry);
            end
          end
          default: begin
            $error("stub engine %m: command kind 3");
          end
        endcase
      end

      // pick a context with an assignment and a beat
      if (!walking) begin
        for (int i = 0; i < N && !walking; i++) begin
          c = (next_pick + i) % N;
          if (assigned[c] && count[c] > 0) begin
            walking = 1;
            walk_ctx = c;
            walk_byte = 0;
            walk_count = buffered[c][first[c]].last && buffered[c][first[c]].bytes != 0 ? int'(buffered[c][first[c]].bytes) : 8;
            next_pick = (c + 1) % N;
          end
        end
      end

      // one byte a cycle while the record queue has room
      if (walking && outgoing.size() < 8) begin
        c = walk_ctx;
        value = int'(buffered[c][first[c]].data[8*walk_byte +: 8]);
        entry.kind = CAND_RECORD;
        entry.data = {16'd0, 6'd0, root_state[c], flow_tag[c], offset[c]};
        outgoing.push_back(entry);
        if (class_parity_odd(value))
          err_parity <= 1'b1;
        perf_walk <= 1'b1;
        offset[c]++;
        walk_byte++;
        if (walk_byte == walk_count) begin
          ends = buffered[c][first[c]].last;
          first[c] = (first[c] + 1) % CTX_WORDS;
          count[c]--;
          words_used--;
          rel_valid <= 1'b1;
          rel_ctx <= CTX_W'(c);
          walking = 0;
          if (ends) begin
            entry.kind = CAND_RELEASE;
            entry.data = 64'(c);
            outgoing.push_back(entry);
            assigned[c] = 0;
            if (count[c] != 0)
              $error("stub engine %m: context %0d has beats after its last", c);
          end
        end
      end

      // record bus, one entry a credit
      if (cand_credit_q)
        credits++;
      if (credits > CAND_CREDITS)
        $error("stub engine %m: more than %0d record credits", CAND_CREDITS);
      if (outgoing.size() > 0 && credits > 0) begin
        entry = outgoing.pop_front();
        cand_valid <= 1'b1;
        cand_kind <= entry.kind;
        cand_data <= entry.data;
        credits--;
        if (entry.kind == CAND_RELEASE)
          busy[int'(entry.data[4:0])] = 0;
      end

      full = 0;
      foreach (count[k])
        if (count[k] > 0)
          full++;
      perf_full <= full >= FULL_CONTEXTS;
      idle <= outgoing.size() == 0 && !walking && words_used == 0 && !busy.or();
    end
  end

  assign scan_out = 1'b0;

endmodule
