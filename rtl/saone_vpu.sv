// Saone-VPU variable-precision floating-point coprocessor.
module saone_vpu
  import vpu_pkg::*;
(
  // clocks, resets, test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   cfg_id,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,          // stitched in the layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,

  // command
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [31:0]  cmd_inst,
  input  logic [63:0]  cmd_rs1,
  input  logic [63:0]  cmd_rs2,
  input  logic [4:0]   cmd_tag,

  // response
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [63:0]  rsp_data,
  output logic [4:0]   rsp_flags,
  output logic [4:0]   rsp_tag,

  // memory request
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic         mem_req_write,
  output logic [43:0]  mem_req_addr,
  output logic [3:0]   mem_req_tag,
  output logic [127:0] mem_req_wdata,
  output logic [15:0]  mem_req_wstrb,

  // memory response
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [3:0]   mem_rsp_tag,
  input  logic [127:0] mem_rsp_rdata,

  // configuration in, south
  input  logic         cfg_s_req,
  input  logic         cfg_s_write,
  input  logic [15:0]  cfg_s_addr,
  input  logic [31:0]  cfg_s_wdata,
  output logic         cfg_s_ack,
  output logic         cfg_s_err,
  output logic [31:0]  cfg_s_rdata,

  // configuration out, north
  output logic         cfg_n_req,
  output logic         cfg_n_write,
  output logic [15:0]  cfg_n_addr,
  output logic [31:0]  cfg_n_wdata,
  input  logic         cfg_n_ack,
  input  logic         cfg_n_err,
  input  logic [31:0]  cfg_n_rdata
);

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic chain_rst_n;

  vpu_sync u_rst_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_rst_n)
  );

  vpu_sync u_cfg_rst_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (cfg_rst_n),
    .q     (chain_rst_n)
  );

  // UNIT SIGNALS
  // unit index: 0 adder, 1 multiplier, 2 load-store
  issue_t           issue;
  logic [2:0]       issue_valid;
  logic [2:0]       issue_ready;
  // The load-store unit has no operand A, so its release_a stays unused.
  // verilator lint_off UNUSEDSIGNAL
  logic [2:0]       release_a_valid;
  logic [2:0][4:0]  release_a_reg;
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0]       release_b_valid;
  logic [2:0][4:0]  release_b_reg;
  logic [2:0]       done_valid;
  logic [2:0]       done_ready;
  logic [2:0][4:0]  done_tag;
  logic [2:0]       done_write;
  logic [2:0][4:0]  done_rd;
  meta_t [2:0]      done_meta;
  logic [2:0][4:0]  done_flags;
  logic [2:0][63:0] done_data;
  logic             mul_busy;

  // register-file client index: 0 adder, 1 multiplier, 2 load-store, 3 sequencer
  logic [3:0][1:0]       rd_a_req;
  logic [3:0][1:0][6:0]  rd_a_addr;
  logic [3:0][1:0]       rd_a_gnt;
  logic [3:0][1:0]       rd_b_req;
  logic [3:0][1:0][6:0]  rd_b_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][1:0]       rd_b_gnt;       // client 3 never reads copy B
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0][63:0]      rd_a_data;
  logic [1:0][63:0]      rd_b_data;
  logic [3:0][1:0]       wr_req;
  logic [3:0][1:0][6:0]  wr_addr;
  logic [3:0][1:0][63:0] wr_data;
  logic [3:0][1:0]       wr_gnt;

  logic [8:0] prec_m1;
  logic       rmode;
  logic       response_sent;
  logic [4:0] response_flags;

  // SEQUENCER
  // The sequencer reads copy A only.
  assign rd_b_req[3] = '0;
  assign rd_b_addr[3] = '0;

  vpu_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_inst       (cmd_inst),
    .cmd_rs1        (cmd_rs1),
    .cmd_rs2        (cmd_rs2),
    .cmd_tag        (cmd_tag),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_flags      (rsp_flags),
    .rsp_tag        (rsp_tag),
    .prec_m1        (prec_m1),
    .rmode          (rmode),
    .response_sent  (response_sent),
    .response_flags (response_flags),
    .issue          (issue),
    .issue_valid    (issue_valid),
    .issue_ready    (issue_ready),
    .release_valid  ({release_b_valid[2], release_b_valid[1], release_a_valid[1],
                      release_b_valid[0], release_a_valid[0]}),
    .release_reg    ({release_b_reg[2], release_b_reg[1], release_a_reg[1],
                      release_b_reg[0], release_a_reg[0]}),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done_tag       (done_tag),
    .done_write     (done_write),
    .done_rd        (done_rd),
    .done_meta      (done_meta),
    .done_flags     (done_flags),
    .done_data      (done_data),
    .rd_a_req       (rd_a_req[3]),
    .rd_a_addr      (rd_a_addr[3]),
    .rd_a_gnt       (rd_a_gnt[3]),
    .rd_a_data      (rd_a_data),
    .wr_req         (wr_req[3]),
    .wr_addr        (wr_addr[3]),
    .wr_data        (wr_data[3]),
    .wr_gnt         (wr_gnt[3])
  );

  // REGISTER FILE
  vpu_regfile u_regfile (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .rd_a_req  (rd_a_req),
    .rd_a_addr (rd_a_addr),
    .rd_a_gnt  (rd_a_gnt),
    .rd_b_req  (rd_b_req),
    .rd_b_addr (rd_b_addr),
    .rd_b_gnt  (rd_b_gnt),
    .rd_a_data (rd_a_data),
    .rd_b_data (rd_b_data),
    .wr_req    (wr_req),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_gnt    (wr_gnt)
  );

  // ADDER
  vpu_adder u_adder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid[0]),
    .issue_ready     (issue_ready[0]),
    .issue           (issue),
    .release_a_valid (release_a_valid[0]),
    .release_a_reg   (release_a_reg[0]),
    .release_b_valid (release_b_valid[0]),
    .release_b_reg   (release_b_reg[0]),
    .rd_a_req        (rd_a_req[0]),
    .rd_a_addr       (rd_a_addr[0]),
    .rd_a_gnt        (rd_a_gnt[0]),
    .rd_b_req        (rd_b_req[0]),
    .rd_b_addr       (rd_b_addr[0]),
    .rd_b_gnt        (rd_b_gnt[0]),
    .rd_a_data       (rd_a_data),
    .rd_b_data       (rd_b_data),
    .wr_req          (wr_req[0]),
    .wr_addr         (wr_addr[0]),
    .wr_data         (wr_data[0]),
    .wr_gnt          (wr_gnt[0]),
    .done_valid      (done_valid[0]),
    .done_ready      (done_ready[0]),
    .done_tag        (done_tag[0]),
    .done_write      (done_write[0]),
    .done_rd         (done_rd[0]),
    .done_meta       (done_meta[0]),
    .done_flags      (done_flags[0]),
    .done_data       (done_data[0])
  );

  // MULTIPLIER AND DIVIDER
  vpu_multiplier u_multiplier (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid[1]),
    .issue_ready     (issue_ready[1]),
    .issue           (issue),
    .release_a_valid (release_a_valid[1]),
    .release_a_reg   (release_a_reg[1]),
    .release_b_valid (release_b_valid[1]),
    .release_b_reg   (release_b_reg[1]),
    .rd_a_req        (rd_a_req[1]),
    .rd_a_addr       (rd_a_addr[1]),
    .rd_a_gnt        (rd_a_gnt[1]),
    .rd_b_req        (rd_b_req[1]),
    .rd_b_addr       (rd_b_addr[1]),
    .rd_b_gnt        (rd_b_gnt[1]),
    .rd_a_data       (rd_a_data),
    .rd_b_data       (rd_b_data),
    .wr_req          (wr_req[1]),
    .wr_addr         (wr_addr[1]),
    .wr_data         (wr_data[1]),
    .wr_gnt          (wr_gnt[1]),
    .done_valid      (done_valid[1]),
    .done_ready      (done_ready[1]),
    .done_tag        (done_tag[1]),
    .done_write      (done_write[1]),
    .done_rd         (done_rd[1]),
    .done_meta       (done_meta[1]),
    .done_flags      (done_flags[1]),
    .done_data       (done_data[1]),
    .busy            (mul_busy)
  );

  // LOAD-STORE UNIT
  vpu_lsu u_lsu (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid[2]),
    .issue_ready     (issue_ready[2]),
    .issue           (issue),
    .release_a_valid (release_a_valid[2]),
    .release_a_reg   (release_a_reg[2]),
    .release_b_valid (release_b_valid[2]),
    .release_b_reg   (release_b_reg[2]),
    .rd_a_req        (rd_a_req[2]),
    .rd_a_addr       (rd_a_addr[2]),
    .rd_a_gnt        (rd_a_gnt[2]),
    .rd_b_req        (rd_b_req[2]),
    .rd_b_addr       (rd_b_addr[2]),
    .rd_b_gnt        (rd_b_gnt[2]),
    .rd_a_data       (rd_a_data),
    .rd_b_data       (rd_b_data),
    .wr_req          (wr_req[2]),
    .wr_addr         (wr_addr[2]),
    .wr_data         (wr_data[2]),
    .wr_gnt          (wr_gnt[2]),
    .done_valid      (done_valid[2]),
    .done_ready      (done_ready[2]),
    .done_tag        (done_tag[2]),
    .done_write      (done_write[2]),
    .done_rd         (done_rd[2]),
    .done_meta       (done_meta[2]),
    .done_flags      (done_flags[2]),
    .done_data       (done_data[2]),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_write   (mem_req_write),
    .mem_req_addr    (mem_req_addr),
    .mem_req_tag     (mem_req_tag),
    .mem_req_wdata   (mem_req_wdata),
    .mem_req_wstrb   (mem_req_wstrb),
    .mem_rsp_valid   (mem_rsp_valid),
    .mem_rsp_ready   (mem_rsp_ready),
    .mem_rsp_tag     (mem_rsp_tag),
    .mem_rsp_rdata   (mem_rsp_rdata)
  );

  // CONFIGURATION
  vpu_config u_config (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .core_rst_n_pin (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (chain_rst_n),
    .scan_en        (scan_en),
    .cfg_id         (cfg_id),
    .cfg_s_req      (cfg_s_req),
    .cfg_s_write    (cfg_s_write),
    .cfg_s_addr     (cfg_s_addr),
    .cfg_s_wdata    (cfg_s_wdata),
    .cfg_s_ack      (cfg_s_ack),
    .cfg_s_err      (cfg_s_err),
    .cfg_s_rdata    (cfg_s_rdata),
    .cfg_n_req      (cfg_n_req),
    .cfg_n_write    (cfg_n_write),
    .cfg_n_addr     (cfg_n_addr),
    .cfg_n_wdata    (cfg_n_wdata),
    .cfg_n_ack      (cfg_n_ack),
    .cfg_n_err      (cfg_n_err),
    .cfg_n_rdata    (cfg_n_rdata),
    .prec_m1        (prec_m1),
    .rmode          (rmode),
    .response_sent  (response_sent),
    .response_flags (response_flags),
    .mul_busy       (mul_busy)
  );

endmodule
