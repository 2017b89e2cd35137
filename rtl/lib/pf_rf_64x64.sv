// Payload buffer register file
module pf_rf_64x64 (
  input  logic        clk,
  input  logic        read,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data
);

  // Whole words are always written, so the mask is tied high.
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read),
    .wen_in    (write),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
