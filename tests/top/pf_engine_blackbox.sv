// Engine boundary for top-only synthesis
(* blackbox *)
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
endmodule
