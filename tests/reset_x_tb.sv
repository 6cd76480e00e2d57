// Four-state reset testbench for the saone_vpu netlist, started from an unknown state.
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 1.25;
  localparam real CFG_CLK_PERIOD = 10.0;
  localparam real CFG_CLK_PHASE = 3.1;        // keeps the two clocks' edges apart
  localparam int RESET_CYCLES = 16;           // of cfg_clk, both resets asserted together
  localparam int RESET_ACTED = 4;             // two or three synchronizer cycles and the port register
  localparam int IDLE_CYCLES = 400;           // of clk after rst_n is released
  localparam int TIMEOUT = 200;
  localparam logic [3:0] OWN_ID = 4'd5;

  // DESIGN UNDER TEST
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [31:0]  cmd_inst = '0;
  logic [63:0]  cmd_rs1 = '0;
  logic [63:0]  cmd_rs2 = '0;
  logic [4:0]   cmd_tag = '0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b0;
  logic [63:0]  rsp_data;
  logic [4:0]   rsp_flags;
  logic [4:0]   rsp_tag;
  logic         mem_req_valid;
  logic         mem_req_ready = 1'b0;
  logic         mem_req_write;
  logic [43:0]  mem_req_addr;
  logic [3:0]   mem_req_tag;
  logic [127:0] mem_req_wdata;
  logic [15:0]  mem_req_wstrb;
  logic         mem_rsp_valid = 1'b0;
  logic         mem_rsp_ready;
  logic [3:0]   mem_rsp_tag = '0;
  logic [127:0] mem_rsp_rdata = '0;
  logic         cfg_s_req = 1'b0;
  logic         cfg_s_write = 1'b0;
  logic [15:0]  cfg_s_addr = '0;
  logic [31:0]  cfg_s_wdata = '0;
  logic         cfg_s_ack;
  logic         cfg_s_err;
  logic [31:0]  cfg_s_rdata;
  logic         cfg_n_req;
  logic         cfg_n_write;
  logic [15:0]  cfg_n_addr;
  logic [31:0]  cfg_n_wdata;
  logic [7:0]   scan_out;

  saone_vpu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (1'b0),
    .cfg_id        (OWN_ID),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_inst      (cmd_inst),
    .cmd_rs1       (cmd_rs1),
    .cmd_rs2       (cmd_rs2),
    .cmd_tag       (cmd_tag),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .rsp_flags     (rsp_flags),
    .rsp_tag       (rsp_tag),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_tag   (mem_req_tag),
    .mem_req_wdata (mem_req_wdata),
    .mem_req_wstrb (mem_req_wstrb),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_rdata (mem_rsp_rdata),
    .cfg_s_req     (cfg_s_req),
    .cfg_s_write   (cfg_s_write),
    .cfg_s_addr    (cfg_s_addr),
    .cfg_s_wdata   (cfg_s_wdata),
    .cfg_s_ack     (cfg_s_ack),
    .cfg_s_err     (cfg_s_err),
    .cfg_s_rdata   (cfg_s_rdata),
    .cfg_n_req     (cfg_n_req),
    .cfg_n_write   (cfg_n_write),
    .cfg_n_addr    (cfg_n_addr),
    .cfg_n_wdata   (cfg_n_wdata),
    .cfg_n_ack     (cfg_n_req),               // column-top termination
    .cfg_n_err     (1'b1),
    .cfg_n_rdata   (32'd0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(CFG_CLK_PHASE);
    forever #(CFG_CLK_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  int clk_cycle = 0;
  int cfg_cycle = 0;
  always @(posedge clk) clk_cycle++;
  always @(posedge cfg_clk) cfg_cycle++;

  // UNKNOWN OUTPUT MONITOR
  // Outputs are sampled at the falling edge, where they hold the value that the next rising edge sees. A field
  // that travels with a valid or request is checked only while that is high.
  int unknown_count [string];
  realtime first_unknown [string];
  int reset_violations = 0;
  int samples = 0;
  string start_signals = "";
  string failures [$];

  function automatic void sample(string name, logic [63:0] value, bit qualified = 1);
    samples++;
    if (qualified && $isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_count[name]++;
    end
  endfunction

  function automatic void expect_low_in_reset(string name, logic value);
    if (value !== 1'b0) begin
      if (reset_violations == 0) begin
        failures.push_back($sformatf("%s is %b at %.3f ns while its reset is asserted", name, value, $realtime));
      end
      reset_violations++;
    end
  endfunction

  // The start must be unknown, or the test proves nothing.
  initial begin
    #(CLK_PERIOD / 4);
    if ($isunknown(cmd_ready)) start_signals = {start_signals, " cmd_ready"};
    if ($isunknown(rsp_valid)) start_signals = {start_signals, " rsp_valid"};
    if ($isunknown(mem_req_valid)) start_signals = {start_signals, " mem_req_valid"};
    if ($isunknown(mem_rsp_ready)) start_signals = {start_signals, " mem_rsp_ready"};
    if ($isunknown(cfg_s_ack)) start_signals = {start_signals, " cfg_s_ack"};
    if ($isunknown(cfg_s_err)) start_signals = {start_signals, " cfg_s_err"};
    if ($isunknown(cfg_n_req)) start_signals = {start_signals, " cfg_n_req"};
  end

  always @(negedge clk) begin
    if (clk_cycle >= RESET_ACTED) begin
      sample("cmd_ready", cmd_ready);
      sample("rsp_valid", rsp_valid);
      sample("rsp_tag", rsp_tag, rsp_valid === 1'b1);
      sample("rsp_flags", rsp_flags, rsp_valid === 1'b1);
      sample("mem_req_valid", mem_req_valid);
      sample("mem_req_write", mem_req_write, mem_req_valid === 1'b1);
      sample("mem_req_tag", mem_req_tag, mem_req_valid === 1'b1);
      sample("mem_req_addr", mem_req_addr, mem_req_valid === 1'b1);
      sample("mem_req_wstrb", mem_req_wstrb, mem_req_valid === 1'b1);
      sample("mem_rsp_ready", mem_rsp_ready);
      if (!rst_n) begin
        expect_low_in_reset("cmd_ready", cmd_ready);
        expect_low_in_reset("rsp_valid", rsp_valid);
        expect_low_in_reset("mem_req_valid", mem_req_valid);
        expect_low_in_reset("mem_rsp_ready", mem_rsp_ready);
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_cycle >= RESET_ACTED) begin
      sample("cfg_s_ack", cfg_s_ack);
      sample("cfg_s_err", cfg_s_err);
      sample("cfg_n_req", cfg_n_req);
      sample("cfg_n_write", cfg_n_write, cfg_n_req === 1'b1);
      sample("cfg_n_addr", cfg_n_addr, cfg_n_req === 1'b1);
      if (!cfg_rst_n) begin
        expect_low_in_reset("cfg_s_ack", cfg_s_ack);
        expect_low_in_reset("cfg_n_req", cfg_n_req);
      end
    end
  end

  // TRAFFIC
  function automatic void check(bit condition, string message);
    if (condition) begin
      $display("reset-x: %s", message);
    end else begin
      $display("reset-x: FAIL %s", message);
      failures.push_back(message);
    end
  endfunction

  task automatic command(logic [6:0] operation, logic [4:0] vd, logic [4:0] va, logic [63:0] rs1, logic [4:0] tag,
                         logic [63:0] expected, string name);
    int waited = 0;
    logic [63:0] data;
    logic [4:0] flags;
    logic [4:0] returned_tag;

    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_inst = {operation, 5'd0, va, 3'd0, vd, 7'd0};
    cmd_rs1 = rs1;
    cmd_tag = tag;
    while (cmd_ready !== 1'b1 && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    while (rsp_valid !== 1'b1 && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    data = rsp_data;
    flags = rsp_flags;
    returned_tag = rsp_tag;
    check(waited < TIMEOUT && data === expected && flags === 5'd0 && returned_tag === tag,
          $sformatf("%s tag %0d: data %h flags %b tag %0d, after %0d cycles", name, tag, data, flags,
                    returned_tag, waited));
    @(negedge clk);
  endtask

  task automatic configure(logic write, logic [15:0] address, logic [31:0] wdata, logic expected_err,
                           logic [31:0] expected_rdata, string name);
    int waited = 0;
    logic err;
    logic [31:0] rdata;

    @(negedge cfg_clk);
    cfg_s_req = 1'b1;
    cfg_s_write = write;
    cfg_s_addr = address;
    cfg_s_wdata = wdata;
    while (cfg_s_ack !== 1'b1 && waited < TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    err = cfg_s_err;
    rdata = cfg_s_rdata;
    cfg_s_req = 1'b0;
    while (cfg_s_ack !== 1'b0 && waited < TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    check(waited < TIMEOUT && err === expected_err && rdata === expected_rdata,
          $sformatf("%s %h: err %b rdata %h, after %0d cfg_clk cycles", name, address, err, rdata, waited));
  endtask

  task automatic memory_marker();
    int waited = 0;
    logic [3:0] tag;
    logic [43:0] address;
    logic write;

    @(negedge clk);
    mem_req_ready = 1'b1;
    while (mem_req_valid !== 1'b1 && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    tag = mem_req_tag;
    address = mem_req_addr;
    write = mem_req_write;
    @(negedge clk);
    check(waited < TIMEOUT && tag === 4'd15 && address === '0 && write === 1'b0,
          $sformatf("memory request tag %0d word %h write %b", tag, address, write));

    repeat (4) @(negedge clk);
    mem_rsp_valid = 1'b1;
    mem_rsp_tag = tag;
    waited = 0;
    while (mem_rsp_ready !== 1'b1 && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    mem_rsp_valid = 1'b0;
    check(waited < TIMEOUT, $sformatf("memory response tag %0d taken after %0d cycles", tag, waited));
  endtask

  initial begin : sequencer
    int unknown_total;

    // RESET FROM AN UNKNOWN STATE
    repeat (RESET_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (7) @(negedge clk);
    rst_n = 1'b1;

    // IDLE
    repeat (IDLE_CYCLES) @(negedge clk);

    // TRAFFIC
    memory_marker();
    rsp_ready = 1'b1;
    command(7'h12, 5'd0, 5'd0, 64'd0, 5'd1, 64'd0, "VGETM v0");
    command(7'h10, 5'd3, 5'd0, 64'h0100_0005, 5'd2, 64'd0, "VSETM v3");
    command(7'h12, 5'd0, 5'd3, 64'd0, 5'd3, 64'h0100_0005, "VGETM v3");
    configure(1'b0, {OWN_ID, 12'h004}, 32'd0, 1'b0, 32'h0000_003f, "read PREC");
    configure(1'b1, {OWN_ID, 12'h008}, 32'd1, 1'b0, 32'd0, "write RMODE");
    configure(1'b0, {OWN_ID, 12'h008}, 32'd0, 1'b0, 32'd1, "read RMODE");
    configure(1'b0, {OWN_ID + 4'd1, 12'h004}, 32'd0, 1'b1, 32'd0, "read through the north");
    repeat (100) @(negedge clk);

    // RESULT
    unknown_total = 0;
    foreach (unknown_count[name]) begin
      $display("reset-x: unknown %s in %0d samples, first at %.3f ns", name, unknown_count[name],
               first_unknown[name]);
      unknown_total += unknown_count[name];
    end
    if (start_signals == "") begin
      failures.push_back("no control output was unknown at the start, so the start state was not unknown");
    end
    if (unknown_total > 0) failures.push_back($sformatf("%0d unknown samples", unknown_total));
    if (reset_violations > 0) failures.push_back($sformatf("%0d samples of an output not low in its reset", reset_violations));
    $display("reset-x: unknown before the resets acted:%s", start_signals);
    if (failures.size() == 0) begin
      $display("RESET X PASS  %0d samples over %0d clk and %0d cfg_clk cycles", samples, clk_cycle, cfg_cycle);
    end else begin
      foreach (failures[i]) $display("reset-x: %s", failures[i]);
      $error("RESET X FAIL  %0d problems", failures.size());
    end
    $finish;
  end

endmodule
