// DFA engine partition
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

  // command bus
  input  logic                cmd_valid,
  input  logic [1:0]          cmd_kind,
  input  logic [CTX_W-1:0]    cmd_ctx,
  input  logic                cmd_last,
  input  logic [2:0]          cmd_bytes,
  input  logic [2:0]          cmd_table,
  input  logic [7:0]          cmd_addr,
  input  logic [63:0]         cmd_data,

  // assign
  input  logic                asg_valid,
  input  logic [CTX_W-1:0]    asg_ctx,
  input  logic [FLOW_W-1:0]   asg_flow,
  input  logic [STATE_W-1:0]  asg_root,

  // payload credit
  output logic                rel_valid,
  output logic [CTX_W-1:0]    rel_ctx,

  // record bus
  output logic                cand_valid,
  output logic [1:0]          cand_kind,
  output logic [63:0]         cand_data,
  input  logic                cand_credit
);

  localparam int N = NUM_CONTEXTS;

  // boundary registers
  logic                  rst_n_q;
  logic                  run_en_q;
  logic                  cmd_valid_q;
  logic [1:0]            cmd_kind_q;
  logic [CTX_W-1:0]      cmd_ctx_q;
  logic                  cmd_last_q;
  logic [2:0]            cmd_bytes_q;
  logic [2:0]            cmd_table_q;
  logic [7:0]            cmd_addr_q;
  logic [63:0]           cmd_data_q;
  logic                  asg_valid_q;
  logic [CTX_W-1:0]      asg_ctx_q;
  logic [FLOW_W-1:0]     asg_flow_q;
  logic [STATE_W-1:0]    asg_root_q;
  logic                  cand_credit_q;

  // context view
  logic [N-1:0]                ctx_busy;
  logic [N-1:0]                ctx_assigned;
  logic [N-1:0]                ctx_has_data;
  logic [N-1:0]                ctx_ready_next;
  logic [N-1:0]                ctx_started;
  logic [N-1:0]                ctx_word_last;
  logic [N-1:0]                ctx_flow_last;
  logic [N-1:0]                ctx_final_pending;
  logic [N-1:0]                ctx_end_pending;
  logic [N-1:0][5:0]           ctx_head_word;
  logic [N-1:0][2:0]           ctx_pointer;
  logic [N-1:0][OFFSET_W-1:0]  ctx_offset;
  logic [N-1:0][STATE_W-1:0]   ctx_state;
  logic [N-1:0][FLOW_W-1:0]    ctx_tag;

  // payload
  logic                  pay_valid;
  logic                  append_valid;
  logic [CTX_W-1:0]      append_ctx;
  logic [5:0]            append_word;
  logic                  append_last;
  logic [2:0]            append_last_byte;
  logic                  buffer_empty;
  logic [63:0]           rf_data;

  // issue
  logic                  issue_valid;
  logic [N-1:0]          issue_grant;
  logic [CTX_W-1:0]      p_ctx;
  logic [2:0]            p_pointer;
  logic                  p_first;
  logic                  p_last;
  logic [OFFSET_W-1:0]   p_offset;
  logic                  rf_read;
  logic [5:0]            rf_addr;
  logic                  free_valid;
  logic [5:0]            free_word;
  logic                  p_room;

  // final read
  logic                  f_valid;
  logic                  f_reserved;
  logic [CTX_W-1:0]      f_ctx;
  logic [STATE_W-1:0]    f_state;
  logic [OFFSET_W-1:0]   f_offset;
  logic [N-1:0]          final_take;
  logic                  f_want;
  logic                  f_grant;
  logic                  f_launch;

  // walk
  logic                  s3_valid;
  logic [CTX_W-1:0]      s3_ctx;
  logic                  write_valid;
  logic [CTX_W-1:0]      write_ctx;
  logic [STATE_W-1:0]    write_state;
  logic                  write_last;
  logic                  write_match;
  logic                  byte_done;
  logic                  push_byte;
  logic [CTX_W-1:0]      push_byte_ctx;
  logic [OFFSET_W-1:0]   push_byte_offset;
  logic [7:0]            push_byte_rule;
  logic                  final_done;
  logic [CTX_W-1:0]      final_done_ctx;
  logic                  push_final;
  logic [OFFSET_W-1:0]   push_final_offset;
  logic [7:0]            push_final_rule;
  logic                  walk_busy;

  // match and records
  logic [N-1:0]          end_take;
  logic                  release_valid;
  logic [CTX_W-1:0]      release_ctx;
  logic                  match_idle;

  // tables
  logic                  tbl_valid;
  logic                  tbl_write;
  logic [2:0]            tbl_table;
  logic [7:0]            tbl_addr;
  logic [63:0]           tbl_wdata;
  logic [3:0][63:0]      node_rdata;
  logic [1:0][63:0]      trans_rdata;
  logic [20:0]           class_rdata;
  logic [31:0]           rule_rdata;
  logic                  readback_valid;
  logic [63:0]           readback_data;

  // Capture the reset like any other input, so that the top's reset tree ends at one flop.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // capture the inputs
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      run_en_q <= 1'b0;
      cmd_valid_q <= 1'b0;
      asg_valid_q <= 1'b0;
      cand_credit_q <= 1'b0;
    end else begin
      run_en_q <= run_en;
      cmd_valid_q <= cmd_valid;
      asg_valid_q <= asg_valid;
      cand_credit_q <= cand_credit;
    end
  end

  always_ff @(posedge clk) begin
    cmd_kind_q <= cmd_kind;
    cmd_ctx_q <= cmd_ctx;
    cmd_last_q <= cmd_last;
    cmd_bytes_q <= cmd_bytes;
    cmd_table_q <= cmd_table;
    cmd_addr_q <= cmd_addr;
    cmd_data_q <= cmd_data;
    asg_ctx_q <= asg_ctx;
    asg_flow_q <= asg_flow;
    asg_root_q <= asg_root;
  end

  assign pay_valid = cmd_valid_q && cmd_kind_q == CMD_PAYLOAD;

  pf_eng_ctx #(
    .NUM_CONTEXTS (N)
  ) u_ctx (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .asg_valid        (asg_valid_q),
    .asg_ctx          (asg_ctx_q),
    .asg_flow         (asg_flow_q),
    .asg_root         (asg_root_q),
    .append_valid     (append_valid),
    .append_ctx       (append_ctx),
    .append_word      (append_word),
    .append_last      (append_last),
    .append_last_byte (append_last_byte),
    .issue_valid      (issue_valid),
    .issue_grant      (issue_grant),
    .write_valid      (write_valid),
    .write_ctx        (write_ctx),
    .write_state      (write_state),
    .write_last       (write_last),
    .write_match      (write_match),
    .final_take       (final_take),
    .final_done       (final_done),
    .final_done_ctx   (final_done_ctx),
    .end_take         (end_take),
    .release_valid    (release_valid),
    .release_ctx      (release_ctx),
    .busy             (ctx_busy),
    .assigned         (ctx_assigned),
    .has_data         (ctx_has_data),
    .ready_next       (ctx_ready_next),
    .started          (ctx_started),
    .word_last        (ctx_word_last),
    .flow_last        (ctx_flow_last),
    .final_pending    (ctx_final_pending),
    .end_pending      (ctx_end_pending),
    .head_word        (ctx_head_word),
    .pointer          (ctx_pointer),
    .offset           (ctx_offset),
    .state            (ctx_state),
    .tag              (ctx_tag)
  );

  pf_eng_payload u_payload (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .pay_valid        (pay_valid),
    .pay_ctx          (cmd_ctx_q),
    .pay_last         (cmd_last_q),
    .pay_bytes        (cmd_bytes_q),
    .pay_data         (cmd_data_q),
    .free_valid       (free_valid),
    .free_word        (free_word),
    .rf_read          (rf_read),
    .rf_addr          (rf_addr),
    .rf_data          (rf_data),
    .append_valid     (append_valid),
    .append_ctx       (append_ctx),
    .append_word      (append_word),
    .append_last      (append_last),
    .append_last_byte (append_last_byte),
    .empty            (buffer_empty)
  );

  pf_eng_issue #(
    .NUM_CONTEXTS (N)
  ) u_issue (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .assigned         (ctx_assigned),
    .has_data         (ctx_has_data),
    .ready_next       (ctx_ready_next),
    .started          (ctx_started),
    .word_last        (ctx_word_last),
    .flow_last        (ctx_flow_last),
    .final_pending    (ctx_final_pending),
    .head_word        (ctx_head_word),
    .pointer          (ctx_pointer),
    .offset           (ctx_offset),
    .state            (ctx_state),
    .p_room           (p_room),
    .f_grant          (f_grant),
    .f_want           (f_want),
    .s3_valid         (s3_valid),
    .s3_ctx           (s3_ctx),
    .f_launch         (f_launch),
    .issue_valid      (issue_valid),
    .issue_grant      (issue_grant),
    .p_ctx            (p_ctx),
    .p_pointer        (p_pointer),
    .p_first          (p_first),
    .p_last           (p_last),
    .p_offset         (p_offset),
    .f_valid          (f_valid),
    .f_reserved       (f_reserved),
    .f_ctx            (f_ctx),
    .f_state          (f_state),
    .f_offset         (f_offset),
    .final_take       (final_take),
    .rf_read          (rf_read),
    .rf_addr          (rf_addr),
    .free_valid       (free_valid),
    .free_word        (free_word),
    .rel_valid        (rel_valid),
    .rel_ctx          (rel_ctx),
    .perf_walk        (perf_walk),
    .perf_full        (perf_full)
  );

  pf_eng_walk #(
    .NUM_CONTEXTS (N)
  ) u_walk (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .p_valid           (issue_valid),
    .p_ctx             (p_ctx),
    .p_pointer         (p_pointer),
    .p_first           (p_first),
    .p_last            (p_last),
    .p_offset          (p_offset),
    .rf_data           (rf_data),
    .state             (ctx_state),
    .f_valid           (f_valid),
    .f_reserved        (f_reserved),
    .f_ctx             (f_ctx),
    .f_state           (f_state),
    .f_offset          (f_offset),
    .f_launch          (f_launch),
    .tbl_valid         (tbl_valid),
    .tbl_write         (tbl_write),
    .tbl_table         (tbl_table),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .node_rdata        (node_rdata),
    .trans_rdata       (trans_rdata),
    .class_rdata       (class_rdata),
    .byte_done         (byte_done),
    .push_byte         (push_byte),
    .push_byte_ctx     (push_byte_ctx),
    .push_byte_offset  (push_byte_offset),
    .push_byte_rule    (push_byte_rule),
    .final_done        (final_done),
    .final_done_ctx    (final_done_ctx),
    .push_final        (push_final),
    .push_final_offset (push_final_offset),
    .push_final_rule   (push_final_rule),
    .s3_valid          (s3_valid),
    .s3_ctx            (s3_ctx),
    .write_valid       (write_valid),
    .write_ctx         (write_ctx),
    .write_state       (write_state),
    .write_last        (write_last),
    .write_match       (write_match),
    .busy              (walk_busy),
    .err_parity        (err_parity)
  );

  pf_eng_match #(
    .NUM_CONTEXTS (N)
  ) u_match (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .p_issue           (issue_valid),
    .f_want            (f_want),
    .f_grant           (f_grant),
    .p_room            (p_room),
    .byte_done         (byte_done),
    .push_byte         (push_byte),
    .push_byte_ctx     (push_byte_ctx),
    .push_byte_offset  (push_byte_offset),
    .push_byte_rule    (push_byte_rule),
    .final_done        (final_done),
    .final_done_ctx    (final_done_ctx),
    .push_final        (push_final),
    .push_final_offset (push_final_offset),
    .push_final_rule   (push_final_rule),
    .end_pending       (ctx_end_pending),
    .end_take          (end_take),
    .tag               (ctx_tag),
    .tbl_valid         (tbl_valid),
    .tbl_write         (tbl_write),
    .tbl_table         (tbl_table),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata[31:0]),
    .rule_rdata        (rule_rdata),
    .readback_valid    (readback_valid),
    .readback_data     (readback_data),
    .cand_credit       (cand_credit_q),
    .cand_valid        (cand_valid),
    .cand_kind         (cand_kind),
    .cand_data         (cand_data),
    .release_valid     (release_valid),
    .release_ctx       (release_ctx),
    .idle              (match_idle)
  );

  pf_eng_table u_table (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .cmd_valid      (cmd_valid_q),
    .cmd_kind       (cmd_kind_q),
    .cmd_table      (cmd_table_q),
    .cmd_addr       (cmd_addr_q),
    .cmd_data       (cmd_data_q),
    .run_en         (run_en_q),
    .tbl_valid      (tbl_valid),
    .tbl_write      (tbl_write),
    .tbl_table      (tbl_table),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .node_rdata     (node_rdata),
    .trans_rdata    (trans_rdata),
    .class_rdata    (class_rdata),
    .rule_rdata     (rule_rdata),
    .readback_valid (readback_valid),
    .readback_data  (readback_data)
  );

  // report idle once nothing is left anywhere
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      idle <= 1'b1;
    end else begin
      idle <= !(|ctx_busy) && !(|ctx_final_pending) && !(|ctx_end_pending) && !f_valid && !walk_busy
              && match_idle && buffer_empty && !pay_valid && !readback_valid;
    end
  end

  // The chain is stitched in the layout, and test_mode has no use inside the engine.
  assign scan_out = 1'b0;

endmodule
