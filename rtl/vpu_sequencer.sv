// Command sequencer: decode, in-order issue, scoreboard, metadata and responses.
module vpu_sequencer
  import vpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // command port
  input  logic        cmd_valid,
  output logic        cmd_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cmd_inst,          // bits 6:0 are the core's opcode
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0] cmd_rs1,
  input  logic [63:0] cmd_rs2,
  input  logic [4:0]  cmd_tag,

  // response port
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [63:0] rsp_data,
  output logic [4:0]  rsp_flags,
  output logic [4:0]  rsp_tag,

  // configuration
  input  logic [8:0]  prec_m1,
  input  logic        rmode,
  output logic        response_sent,
  output logic [4:0]  response_flags,

  // issue to the units: 0 adder, 1 multiplier, 2 load-store
  output issue_t      issue,
  output logic [2:0]  issue_valid,
  input  logic [2:0]  issue_ready,

  // source releases: adder a, adder b, multiplier a, multiplier b, load-store b
  input  logic [4:0]       release_valid,
  input  logic [4:0][4:0]  release_reg,

  // completions: 0 adder, 1 multiplier, 2 load-store
  input  logic [2:0]        done_valid,
  output logic [2:0]        done_ready,
  input  logic [2:0][4:0]   done_tag,
  input  logic [2:0]        done_write,
  input  logic [2:0][4:0]   done_rd,
  input  meta_t [2:0]       done_meta,
  input  logic [2:0][4:0]   done_flags,
  input  logic [2:0][63:0]  done_data,

  // register-file client for VGETC (copy A) and VSETC
  output logic [1:0]        rd_a_req,
  output logic [1:0][6:0]   rd_a_addr,
  input  logic [1:0]        rd_a_gnt,
  input  logic [1:0][63:0]  rd_a_data,
  output logic [1:0]        wr_req,
  output logic [1:0][6:0]   wr_addr,
  output logic [1:0][63:0]  wr_data,
  input  logic [1:0]        wr_gnt
);

  localparam int REGS = 32;

  typedef struct packed {
    logic [24:0] inst;                   // cmd_inst[31:7]
    logic [63:0] rs1;
    logic [63:0] rs2;
    logic [4:0]  tag;
  } command_t;

  typedef struct packed {
    logic [4:0]  tag;
    logic [4:0]  flags;
    logic [63:0] data;
  } response_t;

  // COMMAND SKID BUFFER
  command_t head;
  command_t skid;
  logic     head_valid;
  logic     skid_valid;
  logic     issue_fire;
  logic     command_accept;
  command_t incoming;

  assign incoming = '{inst: cmd_inst[31:7], rs1: cmd_rs1, rs2: cmd_rs2, tag: cmd_tag};
  assign command_accept = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      if (!head_valid || issue_fire) begin
        head_valid <= skid_valid | command_accept;
        skid_valid <= 1'b0;
        cmd_ready <= 1'b1;
      end else if (command_accept) begin
        skid_valid <= 1'b1;
        cmd_ready <= 1'b0;
      end
    end
  end

`ifdef VPU_LOW_POWER
  // The skid register loads only when a command meets a stalled head. It has
  // no reset, so its gate does not open on one.
  logic skid_load;
  logic skid_clk;

  assign skid_load = cmd_ready && head_valid && !issue_fire;

  vpu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge clk) begin
    if (!head_valid || issue_fire) begin
      head <= skid_valid ? skid : incoming;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  assert property (@(posedge clk) skid_load |=> skid == $past(incoming));
  assert property (@(posedge clk) !skid_load |=> $stable(skid));
`else
  always_ff @(posedge clk) begin
    if (!head_valid || issue_fire) begin
      head <= skid_valid ? skid : incoming;
    end
    if (cmd_ready && head_valid && !issue_fire) begin
      skid <= incoming;
    end
  end
`endif

  // DECODE
  logic [6:0] op;
  logic [4:0] vb;
  logic [4:0] va;
  logic [2:0] chunk;
  logic [4:0] vd;
  logic       to_adder;
  logic       to_multiplier;
  logic       to_lsu;
  logic       to_own;
  logic       source_a;                  // va must have no pending write
  logic       source_b;
  logic       reads_a;                   // va gets a pending chunk read
  logic       reads_b;
  logic       writes_d;

  assign op = head.inst[24:18];
  assign vb = head.inst[17:13];
  assign va = head.inst[12:8];
  assign chunk = head.inst[7:5];
  assign vd = head.inst[4:0];

  always_comb begin
    to_adder = 1'b0;
    to_multiplier = 1'b0;
    to_lsu = 1'b0;
    source_a = 1'b0;
    source_b = 1'b0;
    reads_a = 1'b0;
    reads_b = 1'b0;
    writes_d = 1'b0;
    case (op)
      OP_ADD, OP_SUB: begin
        to_adder = 1'b1;
        source_a = 1'b1;
        source_b = 1'b1;
        reads_a = 1'b1;
        reads_b = 1'b1;
        writes_d = 1'b1;
      end
      OP_MUL, OP_DIV: begin
        to_multiplier = 1'b1;
        source_a = 1'b1;
        source_b = 1'b1;
        reads_a = 1'b1;
        reads_b = 1'b1;
        writes_d = 1'b1;
      end
      OP_LOAD: begin
        to_lsu = 1'b1;
        writes_d = 1'b1;
      end
      OP_STORE: begin
        to_lsu = 1'b1;
        source_b = 1'b1;
        reads_b = 1'b1;
      end
      OP_SETM, OP_SETC: begin
        writes_d = 1'b1;
      end
      OP_GETM: begin
        source_a = 1'b1;
      end
      OP_GETC: begin
        source_a = 1'b1;
        reads_a = 1'b1;
      end
      default: ;
    endcase
  end

  assign to_own = !(to_adder | to_multiplier | to_lsu);

  // SCOREBOARD
  // Each command adds at most two pending reads to a register, and issue
  // stops at 14 so that the 4-bit count cannot wrap.
  logic [REGS-1:0]       pending_write;
  logic [REGS-1:0][3:0]  pending_reads;
  logic [REGS-1:0]       reads_busy;
  logic [REGS-1:0]       reads_full;
  logic                  own_release;
  logic [4:0]            own_ra;
  logic                  hazard;
  logic                  unit_ready;
  logic                  own_ready;
  logic                  clear_write;
  logic [4:0]            clear_reg;

  always_comb begin
    for (int r = 0; r < REGS; r++) begin
      reads_busy[r] = |pending_reads[r];
      reads_full[r] = &pending_reads[r][3:1];
    end
  end

  assign hazard = (source_a & pending_write[va])
                | (source_b & pending_write[vb])
                | (writes_d & (pending_write[vd] | reads_busy[vd]))
                | (reads_a & reads_full[va])
                | (reads_b & reads_full[vb]);

  assign unit_ready = (to_adder & issue_ready[0])
                    | (to_multiplier & issue_ready[1])
                    | (to_lsu & issue_ready[2])
                    | (to_own & own_ready);

  assign issue_fire = head_valid & !hazard & unit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write <= '0;
      pending_reads <= '0;
    end else begin
      for (int r = 0; r < REGS; r++) begin
        logic [2:0] released;
        logic [1:0] added;
        released = {2'b00, own_release && own_ra == 5'(r)};
        for (int port = 0; port < 5; port++) begin
          released = released + {2'b00, release_valid[port] && release_reg[port] == 5'(r)};
        end
        added = {1'b0, issue_fire && reads_a && va == 5'(r)}
              + {1'b0, issue_fire && reads_b && vb == 5'(r)};
        pending_reads[r] <= pending_reads[r] + {2'b00, added} - {1'b0, released};
        if (issue_fire && writes_d && vd == 5'(r)) begin
          pending_write[r] <= 1'b1;
        end else if (clear_write && clear_reg == 5'(r)) begin
          pending_write[r] <= 1'b0;
        end
      end
    end
  end

  // METADATA
  meta_t [REGS-1:0] meta;
  logic             meta_write;
  logic [4:0]       meta_reg;
  meta_t            meta_value;
  logic             own_active;
  logic             gated_clk;

  vpu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (meta_write | own_active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      meta <= '0;
    end else if (meta_write) begin
      meta[meta_reg] <= meta_value;
    end
  end

  // ISSUE
  always_comb begin
    issue.op = op;
    issue.rd = vd;
    issue.ra = va;
    issue.rb = vb;
    issue.tag = head.tag;
    issue.chunk = chunk;
    issue.prec_m1 = prec_m1;
    issue.rmode = rmode;
    issue.meta_a = meta[va];
    issue.meta_b = meta[vb];
    issue.rs1 = head.rs1;
    issue.rs2 = head.rs2;
  end

  assign issue_valid[0] = head_valid & !hazard & to_adder;
  assign issue_valid[1] = head_valid & !hazard & to_multiplier;
  assign issue_valid[2] = head_valid & !hazard & to_lsu;

  // OWN COMMANDS
  // VSETM, VSETC, VGETM, VGETC and unknown operations run here, one at a time.
  typedef enum logic [2:0] {
    OWN_IDLE,
    OWN_WRITE,
    OWN_READ,
    OWN_READ_WAIT,
    OWN_READ_DATA,
    OWN_DONE
  } own_state_t;

  own_state_t  own_state;
  logic        own_start;
  logic        own_set_meta;
  logic        own_set_chunk;
  logic        own_invalid;
  logic        own_zero_data;            // response data is zero
  logic        own_bank;
  logic [4:0]  own_tag;
  logic [4:0]  own_rd;
  logic [6:0]  own_addr;                 // {register, chunk[2:1]}
  logic [63:0] own_data;
  logic        own_done_valid;
  logic        own_done_ready;

  assign own_start = issue_fire & to_own;
  assign own_ready = (own_state == OWN_IDLE);
  assign own_active = own_start | (own_state != OWN_IDLE);
  assign own_done_valid = (own_state == OWN_DONE);
  assign own_release = (own_state == OWN_READ) & (|(rd_a_req & rd_a_gnt));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_state <= OWN_IDLE;
      rd_a_req <= '0;
      wr_req <= '0;
    end else begin
      case (own_state)
        OWN_IDLE: begin
          if (own_start) begin
            case (op)
              OP_SETC: begin
                own_state <= OWN_WRITE;
                wr_req[chunk[0]] <= 1'b1;
              end
              OP_GETC: begin
                own_state <= OWN_READ;
                rd_a_req[chunk[0]] <= 1'b1;
              end
              default: own_state <= OWN_DONE;
            endcase
          end
        end
        OWN_WRITE: begin
          if (|(wr_req & wr_gnt)) begin
            own_state <= OWN_DONE;
            wr_req <= '0;
          end
        end
        OWN_READ: begin
          if (own_release) begin
            own_state <= OWN_READ_WAIT;
            rd_a_req <= '0;
          end
        end
        OWN_READ_WAIT: own_state <= OWN_READ_DATA;
        OWN_READ_DATA: own_state <= OWN_DONE;
        default: begin
          if (own_done_ready) begin
            own_state <= OWN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (own_start) begin
      own_set_meta <= (op == OP_SETM);
      own_set_chunk <= (op == OP_SETC);
      own_invalid <= !(op inside {OP_SETM, OP_SETC, OP_GETM, OP_GETC});
      own_zero_data <= !(op inside {OP_GETM, OP_GETC});
      own_bank <= chunk[0];
      own_tag <= head.tag;
      own_rd <= vd;
      own_ra <= va;
      own_addr <= {(op == OP_SETC) ? vd : va, chunk[2:1]};
      own_data <= (op == OP_GETM) ? meta_word(issue.meta_a) : head.rs1;
    end else if (own_state == OWN_READ_DATA) begin
      own_data <= rd_a_data[own_bank];
    end
  end

  assign rd_a_addr = {2{own_addr}};
  assign wr_addr = {2{own_addr}};
  assign wr_data = {2{own_data}};

  // COMPLETION ARBITER
  // Priority is adder, multiplier, load-store, then own commands.
  logic      response_ready;
  logic      response_push;
  response_t response_in;

  always_comb begin
    done_ready = '0;
    own_done_ready = 1'b0;
    response_push = 1'b0;
    response_in = '{tag: own_tag, flags: 5'(own_invalid) << FLAG_NV, data: own_zero_data ? 64'd0 : own_data};
    meta_write = 1'b0;
    meta_reg = own_rd;
    meta_value = word_meta(own_data);
    clear_write = 1'b0;
    clear_reg = own_rd;
    if (response_ready) begin
      if (done_valid[0]) begin
        done_ready[0] = 1'b1;
      end else if (done_valid[1]) begin
        done_ready[1] = 1'b1;
      end else if (done_valid[2]) begin
        done_ready[2] = 1'b1;
      end else begin
        own_done_ready = own_done_valid;
      end
    end
    for (int unit = 0; unit < 3; unit++) begin
      if (done_ready[unit]) begin
        response_push = 1'b1;
        response_in = '{tag: done_tag[unit], flags: done_flags[unit], data: done_data[unit]};
        meta_write = done_write[unit];
        meta_reg = done_rd[unit];
        meta_value = done_meta[unit];
        clear_write = done_write[unit];
        clear_reg = done_rd[unit];
      end
    end
    if (own_done_ready) begin
      response_push = 1'b1;
      meta_write = own_set_meta;
      clear_write = own_set_meta | own_set_chunk;
    end
  end

  // RESPONSE SKID BUFFER
  response_t response_out;
  response_t response_skid;
  logic      response_skid_valid;
  logic      response_pop;

  assign response_ready = !response_skid_valid;
  assign response_pop = rsp_valid & rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      response_skid_valid <= 1'b0;
      response_sent <= 1'b0;
    end else begin
      if (!rsp_valid || response_pop) begin
        rsp_valid <= response_skid_valid | response_push;
        response_skid_valid <= 1'b0;
      end else if (response_push) begin
        response_skid_valid <= 1'b1;
      end
      response_sent <= response_pop;
    end
  end

`ifdef VPU_LOW_POWER
  // The response skid register has no reset either.
  logic response_skid_load;
  logic response_skid_clk;

  assign response_skid_load = response_push && rsp_valid && !response_pop;

  vpu_clock_gate u_response_skid_gate (
    .clk         (clk),
    .enable      (response_skid_load),
    .test_enable (scan_en),
    .gated_clk   (response_skid_clk)
  );

  always_ff @(posedge clk) begin
    if (!rsp_valid || response_pop) begin
      response_out <= response_skid_valid ? response_skid : response_in;
    end
    response_flags <= response_out.flags;
  end

  always_ff @(posedge response_skid_clk) begin
    response_skid <= response_in;
  end

  assert property (@(posedge clk) response_skid_load |=> response_skid == $past(response_in));
  assert property (@(posedge clk) !response_skid_load |=> $stable(response_skid));
`else
  always_ff @(posedge clk) begin
    if (!rsp_valid || response_pop) begin
      response_out <= response_skid_valid ? response_skid : response_in;
    end
    if (response_push && rsp_valid && !response_pop) begin
      response_skid <= response_in;
    end
    response_flags <= response_out.flags;
  end
`endif

  assign rsp_tag = response_out.tag;
  assign rsp_flags = response_out.flags;
  assign rsp_data = response_out.data;

endmodule
