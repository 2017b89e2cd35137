// Prefilter cluster constants
package pf_pkg;

  // flow contexts per engine
  localparam int NUM_CONTEXTS = 24;
  localparam int NUM_ENGINES = 8;
  localparam int CTX_W = 5;

  // walk widths
  localparam int STATE_W = 10;
  localparam int TRANS_W = 11;
  localparam int OFFSET_W = 16;
  localparam int FLOW_W = 16;
  localparam int RULE_W = 16;
  localparam int CLASS_W = 5;

  // payload buffer
  localparam int BUF_WORDS = 64;
  localparam int CTX_WORDS = 4;

  // command kinds
  localparam logic [1:0] CMD_PAYLOAD = 2'd0;
  localparam logic [1:0] CMD_TBL_WRITE = 2'd1;
  localparam logic [1:0] CMD_TBL_READ = 2'd2;

  // record bus kinds
  localparam logic [1:0] CAND_RECORD = 2'd0;
  localparam logic [1:0] CAND_READBACK = 2'd1;
  localparam logic [1:0] CAND_RELEASE = 2'd2;

  // table numbers
  localparam logic [2:0] TBL_CLASS = 3'd0;
  localparam logic [2:0] TBL_NODE0 = 3'd1;
  localparam logic [2:0] TBL_TRANS0 = 3'd5;
  localparam logic [2:0] TBL_RULE = 3'd7;

  // node word fields
  localparam int NODE_BASE_LSB = 32;
  localparam int NODE_DEFAULT_LSB = 43;
  localparam int NODE_MATCH = 53;
  localparam int NODE_RULE_LSB = 54;
  localparam int NODE_DEFAULT_MATCH = 62;

  // transition entry and rule list fields
  localparam int ENTRY_W = 16;
  localparam int ENTRY_MATCH = 10;
  localparam int RULE_LAST = 16;

  // engine queues
  localparam int MATCH_QUEUE_DEPTH = 8;
  localparam int CAND_FIFO_DEPTH = 8;
  localparam int FINAL_WAIT = 16;
  localparam int FULL_CONTEXTS = 5;

  // top input buffer entries per engine
  localparam int CAND_CREDITS = 4;

  // pass-through bus
  localparam int PS_W = 528;

  // scan chains at the top
  localparam int SCAN_CHAINS = 9;

  // header rules
  localparam int NUM_RANGES = 24;
  localparam int NUM_GROUPS = 16;
  localparam int GROUP_W = 4;

  // top buses
  localparam int ENGINE_W = 3;
  localparam int RECORD_W = 48;

endpackage
