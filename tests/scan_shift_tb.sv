// Scan shift testbench for the saone_vpu netlist, run through all eight chains at once.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int WALK_BITS = 128;             // walking one, then walking zero, over 8-bit words
  localparam int RANDOM_BITS = 512;
  localparam int FLUSH_MARGIN = 32;
  localparam int DEFAULT_FLUSH = 8192;        // used when no chain length is given

  // DESIGN UNDER TEST
  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [31:0]  cfg_s_rdata;
  logic [127:0] mem_req_wdata;
  logic [15:0]  mem_req_wstrb;

  saone_vpu dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (1'b1),
    .scan_en       (1'b1),
    .cfg_id        (4'd0),
    .cmd_valid     (1'b0),
    .cmd_ready     (),
    .cmd_inst      (32'd0),
    .cmd_rs1       (64'd0),
    .cmd_rs2       (64'd0),
    .cmd_tag       (5'd0),
    .rsp_valid     (),
    .rsp_ready     (1'b0),
    .rsp_data      (),
    .rsp_flags     (),
    .rsp_tag       (),
    .mem_req_valid (),
    .mem_req_ready (1'b0),
    .mem_req_write (),
    .mem_req_addr  (),
    .mem_req_tag   (),
    .mem_req_wdata (mem_req_wdata),
    .mem_req_wstrb (mem_req_wstrb),
    .mem_rsp_valid (1'b0),
    .mem_rsp_ready (),
    .mem_rsp_tag   (4'd0),
    .mem_rsp_rdata (128'd0),
    .cfg_s_req     (1'b0),
    .cfg_s_write   (1'b0),
    .cfg_s_addr    (16'd0),
    .cfg_s_wdata   (32'd0),
    .cfg_s_ack     (),
    .cfg_s_err     (),
    .cfg_s_rdata   (cfg_s_rdata),
    .cfg_n_req     (),
    .cfg_n_write   (),
    .cfg_n_addr    (),
    .cfg_n_wdata   (),
    .cfg_n_ack     (1'b0),
    .cfg_n_err     (1'b0),
    .cfg_n_rdata   (32'd0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT CLOCKS
  always #(SHIFT_PERIOD / 2) begin
    clk = ~clk;
    cfg_clk = ~cfg_clk;
  end

  // EXPECTED CHAINS
  int expected_length [CHAINS];
  bit expected_invert [CHAINS];
  int flush_cycles;
  int seed;

  // STIMULUS AND RESPONSE
  // Every chain first shifts zeros long enough to flush its unknown start, then a walking pattern whose first
  // bit is the marker, then random bits of its own seed, then zeros until the last bit has come out.
  logic stimulus [CHAINS][];
  logic response [CHAINS][];
  int cycles;

  function automatic logic walk_bit(int index);
    int word = index / 8;
    int position = index % 8;
    return (word < 8) ? (position == word) : (position != word - 8);
  endfunction

  // 32-bit xorshift, so that every simulator draws the same bits for a seed
  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic build_stimulus();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h9e37_79b9 ^ (seed * CHAINS + chain + 1);
      stimulus[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        int offset = cycle - flush_cycles;
        if (offset >= 0 && offset < WALK_BITS) begin
          stimulus[chain][cycle] = walk_bit(offset);
        end else if (offset >= WALK_BITS && offset < WALK_BITS + RANDOM_BITS) begin
          state = next_random(state);
          stimulus[chain][cycle] = state[0];
        end else begin
          stimulus[chain][cycle] = 1'b0;
        end
      end
      response[chain] = new[cycles];
    end
  endtask

  // CHECK ONE CHAIN
  // The measured length is the delay of the marker behind the flushed level, and the measured polarity is that
  // level. Both must match the count traced from the netlist, and every pattern bit must come out in order.
  function automatic bit check_chain(int chain);
    logic level = response[chain][flush_cycles - 1];
    int measured = -1;
    int wrong = 0;
    int first_wrong = -1;
    int length = expected_length[chain];
    string polarity = expected_invert[chain] ? "inverting" : "non-inverting";
    string line;

    if (!$isunknown(level)) begin
      for (int cycle = flush_cycles; cycle < cycles; cycle++) begin
        if (response[chain][cycle] !== level) begin
          measured = cycle - flush_cycles;
          break;
        end
      end
    end

    for (int bit_index = 0; bit_index < WALK_BITS + RANDOM_BITS; bit_index++) begin
      int cycle = flush_cycles + bit_index;
      if (length <= 0 || cycle + length >= cycles ||
          response[chain][cycle + length] !== (stimulus[chain][cycle] ^ expected_invert[chain])) begin
        wrong++;
        if (first_wrong < 0) first_wrong = bit_index;
      end
    end

    if (length > 0 && measured == length && level === expected_invert[chain] && wrong == 0) begin
      $display("chain %0d  length %0d  %s  PASS", chain, length, polarity);
      return 1;
    end
    line = $sformatf("chain %0d  FAIL  expected length %0d %s, measured ", chain, length, polarity);
    if ($isunknown(level)) begin
      line = {line, "unknown output after the flush"};
    end else if (measured < 0) begin
      line = {line, "no marker"};
    end else begin
      line = {line, $sformatf("%0d %s", measured, level ? "inverting" : "non-inverting")};
    end
    line = {line, $sformatf(", %0d of %0d bits wrong", wrong, WALK_BITS + RANDOM_BITS)};
    if (first_wrong >= 0) line = {line, $sformatf(", first at bit %0d", first_wrong)};
    $display("%s", line);
    return 0;
  endfunction

  initial begin : sequencer
    int longest;
    int passed;

    longest = 0;
    passed = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int invert = 0;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), expected_length[chain])) begin
        expected_length[chain] = 0;
      end
      void'($value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert));
      expected_invert[chain] = invert != 0;
      if (expected_length[chain] > longest) longest = expected_length[chain];
    end
    flush_cycles = (longest > 0) ? longest + FLUSH_MARGIN : DEFAULT_FLUSH;
    cycles = 2 * flush_cycles + WALK_BITS + RANDOM_BITS;
    build_stimulus();

    // SHIFT
    // Inputs change and outputs are sampled at the falling edge, half a period away from the shifting edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      passed += check_chain(chain);
    end
    if (passed == CHAINS) begin
      $display("SCAN SHIFT PASS  %0d chains, %0d shift cycles, seed %0d", CHAINS, cycles, seed);
    end else begin
      $error("SCAN SHIFT FAIL  %0d of %0d chains failed", CHAINS - passed, CHAINS);
    end
    $finish;
  end

endmodule
