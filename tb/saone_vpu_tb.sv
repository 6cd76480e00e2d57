// Self-checking top-level testbench of saone_vpu, replaying a case file from tests/cases.
module saone_vpu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // RECORD FORMAT, written by model/gen_cases.c
  typedef struct packed {
    logic [7:0]  kind;
    logic [7:0]  opt;
    logic [31:0] x;                           // instruction or configuration address
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;                           // expected data
    logic [63:0] d;                           // alternative data, range top or window bits
    logic [7:0]  ef;                          // expected flags or error
    logic [7:0]  af;                          // alternative flags
    logic [63:0] n;                           // figure, compare mask or delay
  } record_t;

  localparam int K_CMD = 1;
  localparam int K_DRAIN = 2;
  localparam int K_CFG = 3;
  localparam int K_CFGWAIT = 4;
  localparam int K_RESET = 5;
  localparam int K_WAIT = 6;
  localparam int K_MEMINIT = 7;
  localparam int K_MEMEXP = 8;
  localparam int K_MEMDC = 9;
  localparam int K_MEMCHECK = 10;
  localparam int K_SETUP = 11;
  localparam int K_FIG = 12;
  localparam int K_MEMREQ = 13;
  localparam int K_HOLD = 14;
  localparam int K_FOREIGN = 15;
  localparam int K_MEMCOUNT = 16;
  localparam int K_TIEOFF = 17;
  localparam int K_END = 255;

  // A 512-bit multiply takes eight chunk rows of ceil(512 / B) column steps at the width that is set.
  localparam int MUL512_CYCLES = 8 * ((512 + vpu_pkg::MUL_B_WIDTH - 1) / vpu_pkg::MUL_B_WIDTH);

  localparam int C_ALT = 1;
  localparam int C_FIRST = 2;
  localparam int C_NOGAP = 4;

  localparam int A_ERROK = 1;
  localparam int A_NB = 2;
  localparam int A_RANGE = 4;
  localparam int A_FLAGWIN = 8;
  localparam int A_MARKWIN = 16;
  localparam int A_TIMED = 32;                // claim timed against the core reset
  localparam int A_LANDED = 64;               // read c, or d after a timed write that landed after the reset

  localparam int W_FREE = 1;                  // wait without letting the queued commands go first

  localparam int F_AT_READ = 1;               // the other master writes when the unit's read is answered

  localparam int FIGURES = 8;

  localparam int CASE_DEPTH = 16384;
  localparam int MAX_ERRORS = 20;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int RESET_GRACE = 4;             // two or three cycles of synchronizer, and one spare
  localparam real CFG_HALF_NS = 5.004;
  localparam int EARLY_CYCLES = 4;            // after rst_n falls, a claimed access may still complete
  localparam int REFUSAL_CYCLES = 5;          // after rst_n rises, a claimed access may still be refused

  // DESIGN UNDER TEST
  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         scan_en;
  logic [3:0]   cfg_id;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [31:0]  cmd_inst;
  logic [63:0]  cmd_rs1;
  logic [63:0]  cmd_rs2;
  logic [4:0]   cmd_tag;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [63:0]  rsp_data;
  logic [4:0]   rsp_flags;
  logic [4:0]   rsp_tag;
  logic         mem_req_valid;
  logic         mem_req_ready;
  logic         mem_req_write;
  logic [43:0]  mem_req_addr;
  logic [3:0]   mem_req_tag;
  logic [127:0] mem_req_wdata;
  logic [15:0]  mem_req_wstrb;
  logic         mem_rsp_valid;
  logic         mem_rsp_ready;
  logic [3:0]   mem_rsp_tag;
  logic [127:0] mem_rsp_rdata;
  logic         cfg_s_req;
  logic         cfg_s_write;
  logic [15:0]  cfg_s_addr;
  logic [31:0]  cfg_s_wdata;
  logic         cfg_s_ack;
  logic         cfg_s_err;
  logic [31:0]  cfg_s_rdata;
  logic         cfg_n_req;
  logic         cfg_n_write;
  logic [15:0]  cfg_n_addr;
  logic [31:0]  cfg_n_wdata;
  logic         cfg_n_ack;
  logic         cfg_n_err;
  logic [31:0]  cfg_n_rdata;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  saone_vpu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (scan_en),
    .cfg_id        (cfg_id),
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
    .cfg_n_ack     (cfg_n_ack),
    .cfg_n_err     (cfg_n_err),
    .cfg_n_rdata   (cfg_n_rdata),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  l2_slice_model u_l2 (
    .clk           (clk),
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
    .mem_rsp_rdata (mem_rsp_rdata)
  );

  cfg_north_model u_north (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .own_id      (cfg_id),
    .cfg_n_req   (cfg_n_req),
    .cfg_n_write (cfg_n_write),
    .cfg_n_addr  (cfg_n_addr),
    .cfg_n_wdata (cfg_n_wdata),
    .cfg_n_ack   (cfg_n_ack),
    .cfg_n_err   (cfg_n_err),
    .cfg_n_rdata (cfg_n_rdata)
  );

  // STATE
  logic [383:0] case_memory [CASE_DEPTH];
  int       errors = 0;
  bit       finished = 0;
  bit       verbose = 0;
  int       responses_checked = 0;
  int       accesses_checked = 0;
  int       record_index = 0;
  longint   cycle = 0;
  longint   cfg_cycle = 0;
  longint   progress_cycle = 0;
  real      clk_half_ns = 0.625;

  // command side
  int       command_queue [$];
  bit       presenting = 0;
  bit       command_fire = 0;
  int       presented_index = 0;
  int       gap = 0;
  int unsigned cmd_gap_percent = 0;
  int unsigned rsp_stall_percent = 0;
  int       hold_left = 0;                    // cycles that rsp_ready stays low
  int       sequence_number = 0;

  // expectations by tag
  bit       expect_busy [32];
  int       expect_index [32];
  int       expect_sequence [32];
  longint   tag_free_cycle [32];
  int       outstanding = 0;

  // response side
  bit       response_stalled = 0;
  logic [63:0] stalled_data = '0;
  logic [4:0]  stalled_flags = '0;
  logic [4:0]  stalled_tag = '0;
  bit       first_pending = 0;
  int       first_sequence = 0;
  int       alt_new_min = 0;
  int       alt_old_max = 0;

  // figures
  longint   figure_first [FIGURES];
  longint   figure_last [FIGURES];
  int       figure_count [FIGURES];

  // flag clear window: every response sent after the request rises
  bit       window_active = 0;
  realtime  window_ack = 0;
  realtime  window_sent [$];
  logic [4:0] window_flags [$];

  // resets
  bit       core_reset_seen = 0;
  bit       core_held = 0;
  bit       cfg_reset_seen = 0;
  bit       cfg_held = 0;
  realtime  core_fall_time = 0;
  realtime  core_rise_time = 0;

  // claim of the last timed access
  bit       claim_waiting = 0;
  bit       claim_seen = 0;
  realtime  claim_time = 0;
  bit       claim_in_reset = 0;
  realtime  claim_fall_time = 0;
  realtime  claim_rise_time = 0;
  bit       claim_error = 0;

  // configuration master
  typedef enum int {CFG_IDLE, CFG_GAP, CFG_WAIT_ACK, CFG_WAIT_LOW} cfg_state_t;
  cfg_state_t cfg_state = CFG_IDLE;
  bit       cfg_start = 0;
  int       cfg_index = 0;
  int       cfg_gap_max = 0;
  int       cfg_gap = 0;
  int       cfg_timeout = 0;

  function automatic record_t record_at(int index);
    return record_t'(case_memory[index]);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %t record %0d: %s", $realtime, record_index, message);
  endfunction

  function automatic string describe(int index);
    record_t rec = record_at(index);
    return $sformatf("record %0d op 0x%02h vd %0d va %0d vb %0d rs1 %016h rs2 %016h", index, rec.x[31:25],
                     rec.x[11:7], rec.x[19:15], rec.x[24:20], rec.a, rec.b);
  endfunction

  // CLOCKS
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    clk_half_ns = period_ns / 2.0;
    clk = 1'b0;
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  // The configuration clock runs slightly off 10 ns, so its phase against clk drifts through a whole cycle.
  initial begin
    cfg_clk = 1'b0;
    #3.3;
    forever begin
      #(CFG_HALF_NS);
      cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  // RESPONSES
  function automatic void take_response();
    int tag = int'(rsp_tag);
    record_t rec;
    bit primary;
    bit alternative;
    int index;

    progress_cycle = cycle;
    if (!expect_busy[tag]) begin
      fail($sformatf("response with tag %0d, data %016h, flags %02h, for no command", tag, rsp_data, rsp_flags));
      return;
    end
    index = expect_index[tag];
    rec = record_at(index);
    primary = rsp_data === rec.c && rsp_flags === rec.ef[4:0];
    alternative = (rec.opt & C_ALT) != 0 && rsp_data === rec.d && rsp_flags === rec.af[4:0];
    if (!primary && !alternative) begin
      if ((rec.opt & C_ALT) != 0) begin
        fail($sformatf("%s gave %016h flags %02h, expected %016h flags %02h or %016h flags %02h", describe(index),
                       rsp_data, rsp_flags, rec.c, rec.ef[4:0], rec.d, rec.af[4:0]));
      end else begin
        fail($sformatf("%s gave %016h flags %02h, expected %016h flags %02h", describe(index), rsp_data, rsp_flags,
                       rec.c, rec.ef[4:0]));
      end
    end

    // a mode write takes effect at one point of the issue order
    if (verbose && (rec.opt & C_ALT) != 0) begin
      $display("%t %s took the %s mode", $realtime, describe(index), primary ? "new" : "old");
    end
    if ((rec.opt & C_ALT) != 0) begin
      if (primary && !alternative && expect_sequence[tag] < alt_new_min) alt_new_min = expect_sequence[tag];
      if (alternative && !primary && expect_sequence[tag] > alt_old_max) alt_old_max = expect_sequence[tag];
      if (alt_old_max > alt_new_min) begin
        fail($sformatf("%s: command %0d in issue order took the new mode and the later command %0d the old one",
                       describe(index), alt_new_min, alt_old_max));
        alt_new_min = 1 << 30;
        alt_old_max = -1;
      end
    end

    if (first_pending) begin
      if (expect_sequence[tag] == first_sequence) first_pending = 0;
      else if (expect_sequence[tag] > first_sequence) fail($sformatf("%s answered before the division", describe(index)));
    end

    if (rec.n[7:0] != 0 && rec.n[7:0] < FIGURES) begin
      if (figure_count[rec.n[7:0]] == 0) figure_first[rec.n[7:0]] = cycle;
      figure_last[rec.n[7:0]] = cycle;
      figure_count[rec.n[7:0]]++;
    end

    // handed over at the next rising edge
    if (window_active) begin
      window_sent.push_back($realtime + clk_half_ns);
      window_flags.push_back(rsp_flags);
    end

    expect_busy[tag] = 0;
    tag_free_cycle[tag] = cycle;
    outstanding--;
    responses_checked++;
  endfunction

  function automatic int free_tag();
    int start = $urandom_range(31);
    for (int i = 0; i < 32; i++) begin
      int tag = (start + i) % 32;
      if (!expect_busy[tag] && tag_free_cycle[tag] < cycle) return tag;
    end
    return -1;
  endfunction

  // CORE CLOCK DOMAIN
  always @(negedge clk) begin
    int tag;
    record_t rec;

    // outputs held low while the core reset acts, and never unknown after it
    if (core_held && {cmd_ready, rsp_valid, mem_req_valid, mem_rsp_ready} !== 4'b0000) begin
      fail($sformatf("cmd_ready %b rsp_valid %b mem_req_valid %b mem_rsp_ready %b during core reset", cmd_ready,
                     rsp_valid, mem_req_valid, mem_rsp_ready));
    end
    if (core_reset_seen && $isunknown({cmd_ready, rsp_valid, mem_req_valid, mem_rsp_ready})) begin
      fail("unknown control output on the core side");
    end

    // response port
    if (core_reset_seen && rsp_valid === 1'b1 && $isunknown({rsp_tag, rsp_flags, rsp_data})) begin
      fail("unknown response fields");
    end
    if (core_reset_seen && rst_n && response_stalled &&
        (rsp_valid !== 1'b1 || rsp_data !== stalled_data || rsp_flags !== stalled_flags || rsp_tag !== stalled_tag)) begin
      fail("response changed or withdrawn while stalled");
    end
    if (hold_left > 0) begin
      rsp_ready = 1'b0;
      hold_left--;
    end else begin
      rsp_ready = $urandom_range(99) >= rsp_stall_percent;
    end
    response_stalled = 0;
    if (rsp_valid === 1'b1 && core_reset_seen) begin
      if (rsp_ready) begin
        take_response();
      end else begin
        response_stalled = 1;
        stalled_data = rsp_data;
        stalled_flags = rsp_flags;
        stalled_tag = rsp_tag;
      end
    end

    // command port
    if (command_fire) begin
      presenting = 0;
      command_fire = 0;
      cmd_valid = 1'b0;
    end
    if (presenting && !rst_n) begin
      presenting = 0;
      cmd_valid = 1'b0;
    end
    if (!presenting && rst_n && command_queue.size() > 0) begin
      rec = record_at(command_queue[0]);
      if (gap > 0 && (rec.opt & C_NOGAP) == 0) begin
        gap--;
      end else begin
        tag = free_tag();
        if (tag >= 0) begin
          presented_index = command_queue.pop_front();
          cmd_valid = 1'b1;
          cmd_inst = rec.x;
          cmd_rs1 = rec.a;
          cmd_rs2 = rec.b;
          cmd_tag = 5'(tag);
          presenting = 1;
          gap = $urandom_range(99) < cmd_gap_percent ? $urandom_range(1, 4) : 0;
        end
      end
    end
    if (presenting && cmd_ready === 1'b1) begin
      command_fire = 1;
      expect_busy[cmd_tag] = 1;
      expect_index[cmd_tag] = presented_index;
      expect_sequence[cmd_tag] = sequence_number;
      if ((record_at(presented_index).opt & C_FIRST) != 0) begin
        first_pending = 1;
        first_sequence = sequence_number;
      end
      sequence_number++;
      outstanding++;
      progress_cycle = cycle;
    end
  end

  // CONFIGURATION MASTER
  // The clear lands in one clk cycle between the request and the acknowledge, and the responses
  // sent in or after that cycle leave their flags set. Any cut that the ports allow is accepted.
  function automatic bit flags_after_some_cut(logic [4:0] value, logic [4:0] bits, output string choices);
    logic [4:0] after = '0;
    logic [4:0] listed = '1;
    bit found = 0;
    choices = "";
    for (int cut = window_sent.size(); cut >= 0; cut--) begin
      if (cut < window_sent.size()) after |= window_flags[cut] & bits;
      if (cut == 0 || window_sent[cut - 1] <= window_ack) begin
        if (value === after) found = 1;
        if (after !== listed) choices = {choices, $sformatf(" %02h", after)};
        listed = after;
      end
    end
    return found;
  endfunction

  // An access is claimed at the first cfg_clk edge that samples its request high.
  always @(posedge cfg_clk) begin
    if (claim_waiting && cfg_s_req === 1'b1 && cfg_rst_n) begin
      claim_waiting = 0;
      claim_seen = 1;
      claim_time = $realtime;
      claim_in_reset = !rst_n;
      claim_fall_time = core_fall_time;
      claim_rise_time = core_rise_time;
    end
  end

  // a claim in the same time step as an edge of rst_n can count as either side of it
  function automatic bit claim_tied();
    return claim_time == claim_fall_time || claim_time == claim_rise_time || claim_time == core_fall_time
        || claim_time == core_rise_time;
  endfunction

  function automatic void check_claim(string what, logic err);
    real period = 2.0 * CFG_HALF_NS;
    real after_fall = (claim_time - claim_fall_time) / period;
    real after_rise = (claim_time - claim_rise_time) / period;

    claim_error = err;
    if (!claim_seen) begin
      fail($sformatf("%s: acknowledged with no claim seen", what));
      return;
    end
    if (verbose) begin
      $display("%t %s: claimed at %t, %s, %0.2f cycles after rst_n fell and %0.2f after it rose, error %b", $realtime,
               what, claim_time, claim_in_reset ? "in reset" : "out of reset", after_fall, after_rise, err);
    end
    if (claim_tied()) return;
    if (claim_in_reset && after_fall > EARLY_CYCLES && err !== 1'b1) begin
      fail($sformatf("%s: claimed %0.2f cfg_clk cycles after rst_n fell, in reset, but completed without an error",
                     what, after_fall));
    end
    if (!claim_in_reset && after_rise > REFUSAL_CYCLES && core_fall_time < claim_time && err !== 1'b0) begin
      fail($sformatf("%s: claimed %0.2f cfg_clk cycles after rst_n rose, with no reset since, but refused", what,
                     after_rise));
    end
  endfunction

  // The register holds the written value only if the last timed write was claimed after the
  // reset ended and completed without an error. A write claimed before or during it never shows.
  function automatic void check_landed(string what, record_t rec, logic [31:0] rdata);
    bit landed = claim_seen && !claim_error && !claim_in_reset && core_fall_time < claim_time;
    logic [31:0] expected = landed ? rec.d[31:0] : rec.c[31:0];
    string cause;

    if (claim_tied() && (rdata === rec.c[31:0] || rdata === rec.d[31:0])) return;
    if (rdata === expected) return;
    if (claim_error) cause = "ended with an error";
    else if (landed) cause = "was claimed after the reset ended";
    else cause = "was claimed before or during the reset";
    fail($sformatf("%s: read %08h after a write that %s, expected %08h", what, rdata, cause, expected));
  endfunction

  function automatic void check_access(int index, logic err, logic [31:0] rdata);
    record_t rec = record_at(index);
    logic [31:0] mask = rec.n[31:0];
    string what = $sformatf("configuration record %0d %s 0x%04h", index, rec.a[0] ? "write" : "read", rec.x[15:0]);

    accesses_checked++;
    if (verbose) $display("%t %s: error %b data %08h", $realtime, what, err, rdata);
    if ($isunknown(err) || (!rec.a[0] && $isunknown(rdata))) begin
      fail($sformatf("%s: unknown error or read data", what));
      return;
    end
    if ((rec.opt & A_TIMED) != 0) check_claim(what, err);
    if (err && (rec.opt & A_ERROK) != 0) begin
      if (rdata !== '0) fail($sformatf("%s: error with read data %08h", what, rdata));
      return;
    end
    if (err !== rec.ef[0]) begin
      fail($sformatf("%s: error %b, expected %b", what, err, rec.ef[0]));
      return;
    end
    if ((rec.opt & A_RANGE) != 0) begin
      if (rdata < rec.c[31:0] || rdata > rec.d[31:0]) begin
        fail($sformatf("%s: read %0d, expected %0d to %0d", what, rdata, rec.c[31:0], rec.d[31:0]));
      end
    end else if ((rec.opt & A_LANDED) != 0) begin
      check_landed(what, rec, rdata);
    end else if ((rdata & mask) !== (rec.c[31:0] & mask)) begin
      fail($sformatf("%s: read %08h, expected %08h (mask %08h)", what, rdata, rec.c[31:0], mask));
    end
    if ((rec.opt & A_FLAGWIN) != 0) begin
      logic [4:0] bits = rec.d[4:0];
      string choices;
      if (verbose) begin
        foreach (window_sent[i]) begin
          $display("%t flag window: response at %t, flags %02h%s", $realtime, window_sent[i], window_flags[i],
                   window_sent[i] > window_ack ? ", after the acknowledge" : "");
        end
      end
      if (!flags_after_some_cut(rdata[4:0] & bits, bits, choices)) begin
        fail($sformatf("%s: cleared flags read %02h, but one clear among %0d responses gives only%s", what,
                       rdata[4:0] & bits, window_sent.size(), choices));
      end
      window_active = 0;
    end
  endfunction

  always @(negedge cfg_clk) begin
    record_t rec;

    if (cfg_held && {cfg_s_ack, cfg_n_req} !== 2'b00) begin
      fail($sformatf("cfg_s_ack %b cfg_n_req %b during configuration reset", cfg_s_ack, cfg_n_req));
    end
    if (cfg_reset_seen && $isunknown({cfg_s_ack, cfg_n_req})) fail("unknown control output on the configuration side");
    if (cfg_reset_seen && cfg_n_req === 1'b1 && $isunknown({cfg_n_write, cfg_n_addr})) fail("unknown north request");

    if (!cfg_rst_n) begin
      // the chip resets the master with its column, so the access is cut
      cfg_s_req = 1'b0;
      if (cfg_state != CFG_IDLE || cfg_start) progress_cycle = cycle;
      cfg_state = CFG_IDLE;
      cfg_start = 0;
    end else begin
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_start) begin
            cfg_gap = cfg_gap_max > 0 ? $urandom_range(cfg_gap_max) : 0;
            cfg_state = CFG_GAP;
          end
        end
        default: ;
      endcase
      if (cfg_state == CFG_GAP) begin
        if (cfg_gap > 0) begin
          cfg_gap--;
        end else begin
          rec = record_at(cfg_index);
          cfg_s_req = 1'b1;
          cfg_s_write = rec.a[0];
          cfg_s_addr = rec.x[15:0];
          cfg_s_wdata = rec.b[31:0];
          cfg_timeout = 0;
          cfg_state = CFG_WAIT_ACK;
          if ((rec.opt & A_TIMED) != 0) begin
            claim_waiting = 1;
            claim_seen = 0;
          end
          if ((rec.opt & A_MARKWIN) != 0) begin
            window_active = 1;
            window_sent.delete();
            window_flags.delete();
          end
        end
      end else if (cfg_state == CFG_WAIT_ACK) begin
        if (cfg_s_ack === 1'b1) begin
          rec = record_at(cfg_index);
          check_access(cfg_index, cfg_s_err, cfg_s_rdata);
          if ((rec.opt & A_MARKWIN) != 0) window_ack = $realtime;
          cfg_s_req = 1'b0;
          cfg_state = CFG_WAIT_LOW;
          progress_cycle = cycle;
        end else if (++cfg_timeout > 2000) begin
          fail($sformatf("configuration record %0d: no acknowledge", cfg_index));
          cfg_timeout = 0;
        end
      end else if (cfg_state == CFG_WAIT_LOW) begin
        if (cfg_s_ack === 1'b0) begin
          cfg_state = CFG_IDLE;
          cfg_start = 0;
        end
      end
    end
  end

  // WATCHDOG
  always @(negedge clk) begin
    if (cycle - progress_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("no progress for %0d cycles (queue %0d, outstanding %0d, configuration state %0d)",
                     WATCHDOG_CYCLES, command_queue.size(), outstanding, cfg_state));
      finish_run();
    end
    if (errors + u_l2.errors + u_north.errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors + u_l2.errors + u_north.errors);
      finish_run();
    end
  end

  function automatic void finish_run();
    int total = errors + u_l2.errors + u_north.errors;
    if (finished) return;
    finished = 1;
    $display("%0d responses, %0d memory requests and %0d configuration accesses checked", responses_checked,
             u_l2.requests_checked, accesses_checked);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", total);
    $finish;
  endfunction

  // SEQUENCER
  task automatic wait_commands_sent();
    while (command_queue.size() > 0 || presenting) @(negedge clk);
  endtask

  task automatic drain();
    wait_commands_sent();
    while (outstanding > 0 || u_l2.pending_requests() > 0) @(negedge clk);
  endtask

  task automatic cfg_wait();
    while (cfg_start) @(negedge cfg_clk);
  endtask

  task automatic core_reset(record_t rec);
    if (verbose) $display("%t core reset %s", $realtime, rec.b[0] ? "asserted" : "released");
    if (rec.b[0]) begin
      if ((rec.opt & 1) != 0) command_queue.delete();
      else wait_commands_sent();
      #(rec.n * 1ps);
      rst_n = 1'b0;
      core_fall_time = $realtime;
      u_l2.core_reset_asserted();
      repeat (RESET_GRACE) @(negedge clk);

      // nothing accepted before the reset answers from here on
      foreach (expect_busy[i]) begin
        expect_busy[i] = 0;
        tag_free_cycle[i] = cycle;
      end
      outstanding = 0;
      first_pending = 0;
      response_stalled = 0;
      hold_left = 0;
      u_l2.core_reset_acted();
      core_held = 1;
      core_reset_seen = 1;
    end else begin
      #(rec.n * 1ps);
      core_held = 0;
      rst_n = 1'b1;
      core_rise_time = $realtime;
      u_l2.core_reset_released();
    end
  endtask

  task automatic cfg_reset(record_t rec);
    if (verbose) $display("%t configuration reset %s", $realtime, rec.b[0] ? "asserted" : "released");
    if (rec.b[0]) begin
      #(rec.n * 1ps);
      cfg_rst_n = 1'b0;
      repeat (RESET_GRACE) @(negedge cfg_clk);
      cfg_held = 1;
      cfg_reset_seen = 1;
      u_north.checking = 1;
    end else begin
      #(rec.n * 1ps);
      cfg_held = 0;
      cfg_rst_n = 1'b1;
    end
  endtask

  function automatic void apply_setup(record_t rec);
    cmd_gap_percent = rec.a[7:0];
    rsp_stall_percent = rec.a[15:8];
    u_l2.req_stall_percent = rec.a[23:16];
    u_l2.rsp_stall_percent = rec.a[31:24];
    u_l2.latency_min = rec.a[47:32];
    u_l2.latency_max = rec.a[63:48];
    u_north.answering = rec.b[3:0] == 1;
    u_north.id = rec.b[11:8];
    cfg_gap_max = rec.b[23:16];
  endfunction

  task automatic figure(record_t rec);
    int id = int'(rec.a[2:0]);
    longint tenths;
    if (rec.b[0]) begin
      figure_count[id] = 0;
      return;
    end
    drain();
    if (figure_count[id] < 2) begin
      fail($sformatf("figure %0d has %0d completions", id, figure_count[id]));
      return;
    end
    tenths = ((figure_last[id] - figure_first[id]) * 10 + (figure_count[id] - 1) / 2) / (figure_count[id] - 1);
    case (id)
      1: $display("FIGURE add512_cycles %0d.%0d", tenths / 10, tenths % 10);
      2: $display("FIGURE mul512_cycles %0d.%0d", tenths / 10, tenths % 10);
      3: $display("mixed additions: %0d.%0d cycles between completions", tenths / 10, tenths % 10);
      4: $display("like-signed 512-bit additions %0d bits apart: %0d.%0d cycles between completions", rec.c,
                  tenths / 10, tenths % 10);
      default: $display("figure %0d: %0d.%0d cycles between completions", id, tenths / 10, tenths % 10);
    endcase
    if (id == 2 && tenths != MUL512_CYCLES * 10) begin
      fail($sformatf("512-bit multiplies are %0d.%0d cycles apart, not %0d at a B width of %0d", tenths / 10,
                     tenths % 10, MUL512_CYCLES, vpu_pkg::MUL_B_WIDTH));
    end
    if (rec.n != 0 && tenths > rec.n) begin
      fail($sformatf("figure %0d is %0d.%0d cycles, above %0d.%0d", id, tenths / 10, tenths % 10, rec.n / 10,
                     rec.n % 10));
    end
  endtask

  initial begin : sequencer
    string test;
    string case_dir;
    record_t rec;

    // every input is driven from time zero, and both resets start asserted
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cfg_id = '0;
    cmd_valid = 1'b0;
    cmd_inst = '0;
    cmd_rs1 = '0;
    cmd_rs2 = '0;
    cmd_tag = '0;
    rsp_ready = 1'b0;
    cfg_s_req = 1'b0;
    cfg_s_write = 1'b0;
    cfg_s_addr = '0;
    cfg_s_wdata = '0;
    foreach (expect_busy[i]) begin
      expect_busy[i] = 0;
      expect_index[i] = 0;
      expect_sequence[i] = 0;
      tag_free_cycle[i] = -1;
    end
    foreach (figure_count[i]) begin
      figure_count[i] = 0;
      figure_first[i] = 0;
      figure_last[i] = 0;
    end

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    verbose = $test$plusargs("verbose");
    $readmemh({case_dir, "/", test, ".hex"}, case_memory);
    rec = record_at(0);
    if (rec.kind != K_SETUP) begin
      $display("BENCH FAIL no case file for test %s", test);
      $finish;
    end
    apply_setup(rec);
    cfg_id = rec.b[27:24];

    // power-on reset of both domains
    repeat (RESET_GRACE) @(negedge cfg_clk);
    cfg_held = 1;
    cfg_reset_seen = 1;
    u_north.checking = 1;
    core_held = 1;
    core_reset_seen = 1;
    u_l2.core_reset_acted();
    repeat (6) @(negedge cfg_clk);
    cfg_held = 0;
    cfg_rst_n = 1'b1;
    repeat (7) @(negedge clk);
    #0.31;
    core_held = 0;
    rst_n = 1'b1;
    core_rise_time = $realtime;
    u_l2.core_reset_released();

    // the configuration side refuses accesses until it has seen the core leave reset
    repeat (12) @(negedge cfg_clk);
    progress_cycle = cycle;

    for (record_index = 1; record_index < CASE_DEPTH && !finished; record_index++) begin
      rec = record_at(record_index);
      progress_cycle = cycle;
      case (int'(rec.kind))
        K_CMD: command_queue.push_back(record_index);
        K_DRAIN: drain();
        K_CFG: begin
          cfg_wait();
          if ((rec.opt & A_NB) != 0) begin
            alt_new_min = 1 << 30;
            alt_old_max = -1;
          end
          cfg_index = record_index;
          cfg_start = 1;
          if ((rec.opt & A_NB) == 0) cfg_wait();
        end
        K_CFGWAIT: cfg_wait();
        K_RESET: begin
          if (rec.a[0]) core_reset(rec);
          if (rec.a[1]) cfg_reset(rec);
        end
        K_WAIT: begin
          if ((rec.opt & W_FREE) == 0) wait_commands_sent();
          case (int'(rec.b))
            0: repeat (rec.a) @(negedge clk);
            1: repeat (rec.a) @(negedge cfg_clk);
            default: #(rec.a * 1ps);
          endcase
        end
        K_MEMINIT: u_l2.write_word(rec.a[43:0], {rec.c, rec.d});
        K_MEMEXP: u_l2.expect_word(rec.a[43:0], {rec.c, rec.d});
        K_MEMDC: u_l2.ignore_word(rec.a[43:0]);
        K_MEMCHECK: begin
          drain();
          u_l2.check_image();
        end
        K_SETUP: apply_setup(rec);
        K_FIG: figure(rec);
        K_MEMREQ: u_l2.expect_request(rec.a[43:0], rec.b[0], rec.opt[0], rec.c[43:0], rec.d[15:0]);
        K_FOREIGN: u_l2.foreign_write(rec.a[43:0], {rec.c, rec.d}, rec.n[15:0], (rec.opt & F_AT_READ) != 0);
        K_MEMCOUNT: begin
          drain();
          u_l2.expect_requests_since_reset(int'(rec.a));
        end
        K_HOLD: hold_left = int'(rec.a);
        K_TIEOFF: begin
          if (!cfg_held) fail("tie-offs changed outside a configuration reset");
          cfg_id = rec.a[3:0];
          u_north.id = rec.b[3:0];
        end
        K_END: begin
          drain();
          cfg_wait();
          repeat (100) @(negedge clk);
          finish_run();
        end
        default: begin
          fail($sformatf("unknown record kind %0d", rec.kind));
          finish_run();
        end
      endcase
    end
    if (!finished) begin
      fail("case file has no end record");
      finish_run();
    end
  end

endmodule
