// One 64x64 load-store staging bank, one read and one write port.
module vpu_stage_sram (
`ifdef VPU_LOW_POWER
  input  logic        read_clk,
  input  logic        write_clk,
`else
  input  logic        clk,
`endif
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data
);

  fakeregfile_64x64 u_macro (
`ifdef VPU_LOW_POWER
    .rclk      (read_clk),
`else
    .rclk      (clk),
`endif
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
`ifdef VPU_LOW_POWER
    .wclk      (write_clk),
`else
    .wclk      (clk),
`endif
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
