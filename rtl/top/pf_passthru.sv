// Pass-through pipeline
module pf_passthru
  import pf_pkg::*;
(
  input  logic            clk,
  input  logic [PS_W-1:0] ps_in,
  output logic [PS_W-1:0] ps_out
);

  // The two stages are placed at one third and two thirds of the spine, and carry no reset.
  logic [PS_W-1:0] west_q;
  logic [PS_W-1:0] east_q;

  always_ff @(posedge clk) begin
    west_q <= ps_in;
    east_q <= west_q;
  end

  assign ps_out = east_q;

endmodule
