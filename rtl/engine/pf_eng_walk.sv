// DFA walk pipeline
module pf_eng_walk
  import pf_pkg::*;
#(
  parameter int NUM_CONTEXTS = pf_pkg::NUM_CONTEXTS
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // byte visit from the issue stage
  input  logic                                 p_valid,
  input  logic [CTX_W-1:0]                     p_ctx,
  input  logic [2:0]                           p_pointer,
  input  logic                                 p_first,
  input  logic                                 p_last,
  input  logic [OFFSET_W-1:0]                  p_offset,
  input  logic [63:0]                          rf_data,
  input  logic [NUM_CONTEXTS-1:0][STATE_W-1:0] state,

  // final read slot
  input  logic                                 f_valid,
  input  logic                                 f_reserved,
  input  logic [CTX_W-1:0]                     f_ctx,
  input  logic [STATE_W-1:0]                   f_state,
  input  logic [OFFSET_W-1:0]                  f_offset,
  output logic                                 f_launch,

  // table access
  input  logic                                 tbl_valid,
  input  logic                                 tbl_write,
  input  logic [2:0]                           tbl_table,
  input  logic [7:0]                           tbl_addr,
  input  logic [63:0]                          tbl_wdata,
  output logic [3:0][63:0]                     node_rdata,
  output logic [1:0][63:0]                     trans_rdata,
  output logic [20:0]                          class_rdata,

  // match queue pushes
  output logic                                 byte_done,
  output logic                                 push_byte,
  output logic [CTX_W-1:0]                     push_byte_ctx,
  output logic [OFFSET_W-1:0]                  push_byte_offset,
  output logic [7:0]                           push_byte_rule,
  output logic                                 final_done,
  output logic [CTX_W-1:0]                     final_done_ctx,
  output logic                                 push_final,
  output logic [OFFSET_W-1:0]                  push_final_offset,
  output logic [7:0]                           push_final_rule,

  // visit leaving S3, and the state write of S4
  output logic                                 s3_valid,
  output logic [CTX_W-1:0]                     s3_ctx,
  output logic                                 write_valid,
  output logic [CTX_W-1:0]                     write_ctx,
  output logic [STATE_W-1:0]                   write_state,
  output logic                                 write_last,
  output logic                                 write_match,

  output logic                                 busy,
  output logic                                 err_parity
);

  // S0 registers
  logic                  s0_valid;
  logic [CTX_W-1:0]      s0_ctx;
  logic [2:0]            s0_pointer;
  logic                  s0_first;
  logic                  s0_last;
  logic [OFFSET_W-1:0]   s0_offset;

  // S1 registers
  logic                  s1_valid;
  logic [CTX_W-1:0]      s1_ctx;
  logic                  s1_first;
  logic                  s1_last;
  logic [OFFSET_W-1:0]   s1_offset;
  logic [1:0]            s1_bank;
  logic [1:0]            s1_byte_low;
  logic                  s1_final;
  logic [CTX_W-1:0]      s1_final_ctx;
  logic [OFFSET_W-1:0]   s1_final_offset;
  logic [1:0]            s1_final_bank;

  // S2 registers
  logic                  s2_valid;
  logic [CTX_W-1:0]      s2_ctx;
  logic                  s2_last;
  logic                  s2_hit;
  logic [31:0]           s2_below;
  logic [TRANS_W-1:0]    s2_base;
  logic [STATE_W-1:0]    s2_default;
  logic                  s2_default_match;

  // S3 registers
  logic                  s3_valid_q;
  logic [CTX_W-1:0]      s3_ctx_q;
  logic                  s3_last;
  logic                  s3_hit;
  logic                  s3_bank;
  logic [1:0]            s3_entry_select;
  logic [STATE_W-1:0]    s3_default;
  logic                  s3_default_match;

  // S4 registers
  logic                  s4_valid;
  logic [CTX_W-1:0]      s4_ctx;
  logic                  s4_last;
  logic                  s4_hit;
  logic [ENTRY_MATCH:0]  s4_entry;
  logic [STATE_W-1:0]    s4_default;
  logic                  s4_default_match;

  // S0 decode
  logic [STATE_W-1:0]    s0_state;
  logic [7:0]            s0_byte;
  logic [1:0]            byte_bank;
  logic [1:0]            final_bank;
  logic [3:0]            node_enable;
  logic [3:0]            node_write;
  logic [3:0][7:0]       node_addr;
  logic                  class_enable;
  logic                  class_write;
  logic [5:0]            class_addr;

  // S1 decode
  logic [63:0]           node_word;
  logic [63:0]           final_word;
  logic [31:0]           bitmap;
  logic [CLASS_W-1:0]    byte_class;
  logic [31:0]           below_mask;

  // S2 decode
  logic [1:0]            sum2 [16];
  logic [2:0]            sum4 [8];
  logic [3:0]            sum8 [4];
  logic [4:0]            sum16 [2];
  logic [5:0]            rank;
  logic [TRANS_W-1:0]    trans_index;
  logic [1:0]            trans_enable;
  logic [1:0]            trans_write;
  logic [7:0]            trans_addr;

  // S3 decode
  logic [63:0]           trans_word;
  logic [ENTRY_W-1:0]    trans_entry;

  // advance the visit valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s1_final <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid <= 1'b0;
      err_parity <= 1'b0;
    end else begin
      s0_valid <= p_valid;
      s1_valid <= s0_valid;
      s1_final <= f_launch;
      s2_valid <= s1_valid;
      s3_valid_q <= s2_valid;
      s4_valid <= s3_valid_q;
      err_parity <= s1_valid && (^class_rdata);
    end
  end

  // S0: capture the pick
  always_ff @(posedge clk) begin
    s0_ctx <= p_ctx;
    s0_pointer <= p_pointer;
    s0_first <= p_first;
    s0_last <= p_last;
    s0_offset <= p_offset;
  end

  // S0: state and byte to table addresses
  assign s0_state = state[s0_ctx];
  assign s0_byte = rf_data[8*s0_pointer +: 8];
  assign byte_bank = s0_state[STATE_W-1:8];
  assign final_bank = f_state[STATE_W-1:8];

  // A final read takes only a node bank, so it goes beside a byte visit on another bank.
  assign f_launch = f_valid && f_reserved && !tbl_valid && (!s0_valid || byte_bank != final_bank);

  for (genvar k = 0; k < 4; k++) begin : g_node
    logic table_hit;
    logic byte_hit;
    logic final_hit;

    assign table_hit = tbl_valid && tbl_table == 3'(TBL_NODE0 + k);
    assign byte_hit = s0_valid && byte_bank == 2'(k);
    assign final_hit = f_launch && final_bank == 2'(k);
    assign node_enable[k] = table_hit || byte_hit || final_hit;
    assign node_write[k] = table_hit && tbl_write;

    always_comb begin
      if (tbl_valid) begin
        node_addr[k] = tbl_addr;
      end else if (byte_hit) begin
        node_addr[k] = s0_state[7:0];
      end else begin
        node_addr[k] = f_state[7:0];
      end
    end

    pf_sram_256x64 u_node (
      .clk    (clk),
      .enable (node_enable[k]),
      .write  (node_write[k]),
      .addr   (node_addr[k]),
      .wdata  (tbl_wdata),
      .rdata  (node_rdata[k])
    );
  end

  assign class_enable = (tbl_valid && tbl_table == TBL_CLASS) || s0_valid;
  assign class_write = tbl_valid && tbl_table == TBL_CLASS && tbl_write;
  assign class_addr = tbl_valid ? tbl_addr[5:0] : s0_byte[7:2];

  pf_sram_64x21 u_class (
    .clk    (clk),
    .enable (class_enable),
    .write  (class_write),
    .addr   (class_addr),
    .wdata  (tbl_wdata[20:0]),
    .rdata  (class_rdata)
  );

  // S1: capture the visits; both offsets step back to the byte that entered the state
  always_ff @(posedge clk) begin
    s1_ctx <= s0_ctx;
    s1_first <= s0_first;
    s1_last <= s0_last;
    s1_offset <= s0_offset - OFFSET_W'(1);
    s1_bank <= byte_bank;
    s1_byte_low <= s0_byte[1:0];
    s1_final_ctx <= f_ctx;
    s1_final_offset <= f_offset - OFFSET_W'(1);
    s1_final_bank <= final_bank;
  end

  // S1: bank select and class
  assign node_word = node_rdata[s1_bank];
  assign final_word = node_rdata[s1_final_bank];
  assign byte_class = class_rdata[CLASS_W*s1_byte_low +: CLASS_W];
  assign bitmap = node_word[31:0];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      below_mask[i] = CLASS_W'(i) < byte_class;
    end
  end

  // S1: the node word of the previous byte's state holds its match flag
  assign byte_done = s1_valid;
  assign push_byte = s1_valid && !s1_first && node_word[NODE_MATCH];
  assign push_byte_ctx = s1_ctx;
  assign push_byte_offset = s1_offset;
  assign push_byte_rule = node_word[NODE_RULE_LSB +: 8];
  assign final_done = s1_final;
  assign final_done_ctx = s1_final_ctx;
  assign push_final = s1_final && final_word[NODE_MATCH];
  assign push_final_offset = s1_final_offset;
  assign push_final_rule = final_word[NODE_RULE_LSB +: 8];

  // S2: capture the node fields
  always_ff @(posedge clk) begin
    s2_ctx <= s1_ctx;
    s2_last <= s1_last;
    s2_hit <= bitmap[byte_class];
    s2_below <= bitmap & below_mask;
    s2_base <= node_word[NODE_BASE_LSB +: TRANS_W];
    s2_default <= node_word[NODE_DEFAULT_LSB +: STATE_W];
    s2_default_match <= node_word[NODE_DEFAULT_MATCH];
  end

  // S2: count the bitmap bits below the class as a tree of pair sums
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      sum2[i] = {1'b0, s2_below[2*i]} + {1'b0, s2_below[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      sum4[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum8[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum16[i] = {1'b0, sum8[2*i]} + {1'b0, sum8[2*i+1]};
    end
    rank = {1'b0, sum16[0]} + {1'b0, sum16[1]};
  end

  assign trans_index = s2_base + TRANS_W'(rank);
  assign trans_addr = tbl_valid ? tbl_addr : trans_index[9:2];

  for (genvar k = 0; k < 2; k++) begin : g_trans
    logic table_hit;

    assign table_hit = tbl_valid && tbl_table == 3'(TBL_TRANS0 + k);
    assign trans_enable[k] = table_hit || (s2_valid && s2_hit && trans_index[TRANS_W-1] == 1'(k));
    assign trans_write[k] = table_hit && tbl_write;

    pf_sram_256x64 u_trans (
      .clk    (clk),
      .enable (trans_enable[k]),
      .write  (trans_write[k]),
      .addr   (trans_addr),
      .wdata  (tbl_wdata),
      .rdata  (trans_rdata[k])
    );
  end

  // S3: capture the index
  always_ff @(posedge clk) begin
    s3_ctx_q <= s2_ctx;
    s3_last <= s2_last;
    s3_hit <= s2_hit;
    s3_bank <= trans_index[TRANS_W-1];
    s3_entry_select <= trans_index[1:0];
    s3_default <= s2_default;
    s3_default_match <= s2_default_match;
  end

  // S3: bank select; only the chosen entry moves on
  assign trans_word = trans_rdata[s3_bank];
  assign trans_entry = trans_word[ENTRY_W*s3_entry_select +: ENTRY_W];
  assign s3_valid = s3_valid_q;
  assign s3_ctx = s3_ctx_q;

  // S4: capture the entry
  always_ff @(posedge clk) begin
    s4_ctx <= s3_ctx_q;
    s4_last <= s3_last;
    s4_hit <= s3_hit;
    s4_entry <= trans_entry[ENTRY_MATCH:0];
    s4_default <= s3_default;
    s4_default_match <= s3_default_match;
  end

  // S4: next state and its match bit
  assign write_valid = s4_valid;
  assign write_ctx = s4_ctx;
  assign write_state = s4_hit ? s4_entry[STATE_W-1:0] : s4_default;
  assign write_match = s4_hit ? s4_entry[ENTRY_MATCH] : s4_default_match;
  assign write_last = s4_last;

  assign busy = s0_valid || s1_valid || s1_final || s2_valid || s3_valid_q || s4_valid;

endmodule
