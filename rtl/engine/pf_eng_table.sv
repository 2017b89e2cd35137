// Table port
module pf_eng_table
  import pf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // command from the boundary
  input  logic              cmd_valid,
  input  logic [1:0]        cmd_kind,
  input  logic [2:0]        cmd_table,
  input  logic [7:0]        cmd_addr,
  input  logic [63:0]       cmd_data,
  input  logic              run_en,

  // access shared with the walk and the rule walker
  output logic              tbl_valid,
  output logic              tbl_write,
  output logic [2:0]        tbl_table,
  output logic [7:0]        tbl_addr,
  output logic [63:0]       tbl_wdata,

  // words read back
  input  logic [3:0][63:0]  node_rdata,
  input  logic [1:0][63:0]  trans_rdata,
  input  logic [20:0]       class_rdata,
  input  logic [31:0]       rule_rdata,
  output logic              readback_valid,
  output logic [63:0]       readback_data
);

  logic [2:0] read_table;

  // carry out commands only while the engine is stopped
  assign tbl_valid = cmd_valid && !run_en && (cmd_kind == CMD_TBL_WRITE || cmd_kind == CMD_TBL_READ);
  assign tbl_write = cmd_kind == CMD_TBL_WRITE;
  assign tbl_table = cmd_table;
  assign tbl_addr = cmd_addr;
  assign tbl_wdata = cmd_data;

  // pick the word a cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_valid <= 1'b0;
    end else begin
      readback_valid <= tbl_valid && !tbl_write;
    end
  end

  always_ff @(posedge clk) begin
    read_table <= cmd_table;
  end

  always_comb begin
    case (read_table)
      TBL_CLASS: readback_data = {43'd0, class_rdata};
      3'd1:      readback_data = node_rdata[0];
      3'd2:      readback_data = node_rdata[1];
      3'd3:      readback_data = node_rdata[2];
      3'd4:      readback_data = node_rdata[3];
      3'd5:      readback_data = trans_rdata[0];
      3'd6:      readback_data = trans_rdata[1];
      default:   readback_data = {32'd0, rule_rdata};
    endcase
  end

endmodule
