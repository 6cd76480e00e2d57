// Configuration chain on cfg_clk and configuration registers on clk.
module vpu_config (
  input  logic        clk,
  input  logic        rst_n,             // core reset, synchronized to clk
  input  logic        core_rst_n_pin,    // core reset straight from its pin
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,         // synchronized to cfg_clk
  input  logic        scan_en,
  input  logic [3:0]  cfg_id,

  input  logic        cfg_s_req,
  input  logic        cfg_s_write,
  input  logic [15:0] cfg_s_addr,
  input  logic [31:0] cfg_s_wdata,
  output logic        cfg_s_ack,
  output logic        cfg_s_err,
  output logic [31:0] cfg_s_rdata,

  output logic        cfg_n_req,
  output logic        cfg_n_write,
  output logic [15:0] cfg_n_addr,
  output logic [31:0] cfg_n_wdata,
  input  logic        cfg_n_ack,
  input  logic        cfg_n_err,
  input  logic [31:0] cfg_n_rdata,

  output logic [8:0]  prec_m1,
  output logic        rmode,
  input  logic        response_sent,
  input  logic [4:0]  response_flags,
  input  logic        mul_busy
);

  // Bits 11:8 give the layout revision: 0 for release 1.0, 1 for release 1.1.
  localparam logic [3:0]  LAYOUT_REVISION = 4'd1;
  localparam logic [31:0] ID_VALUE = 32'h5650_0000 | {20'd0, LAYOUT_REVISION, 8'd0};

  // SOUTH INPUT REGISTERS
  logic        forward_req;              // drives cfg_n_req
  logic        claim_req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      forward_req <= 1'b0;
      claim_req <= 1'b0;
    end else begin
      forward_req <= cfg_s_req & (cfg_s_addr[15:12] != cfg_id);
      claim_req <= cfg_s_req & (cfg_s_addr[15:12] == cfg_id);
    end
  end

  always_ff @(posedge cfg_clk) begin
    req_write <= cfg_s_write;
    req_addr <= cfg_s_addr;
    req_wdata <= cfg_s_wdata;
  end

  assign cfg_n_req = forward_req;
  assign cfg_n_write = req_write;
  assign cfg_n_addr = req_addr;
  assign cfg_n_wdata = req_wdata;

  // OFFSET DECODE
  logic [11:0] offset;
  logic        offset_id;
  logic        offset_core;              // a register held on the clk side

  assign offset = req_addr[11:0];
  assign offset_id = (offset == 12'h000);
  assign offset_core = (offset[11:5] == 7'd0) && (offset[1:0] == 2'd0)
                    && (offset[4:2] >= 3'd1) && (offset[4:2] <= 3'd5);

  // CORE HANDSHAKE, CFG_CLK SIDE
  logic        cross_req;
  logic        cross_write;
  logic [2:0]  cross_select;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic        core_blocked;
  logic [31:0] hold_rdata;
  logic        core_ack_sync;
  logic        core_blocked_sync;
  logic        core_rst_n_sync;

  vpu_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (cross_ack),
    .q     (core_ack_sync)
  );

  vpu_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_blocked_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_blocked),
    .q     (core_blocked_sync)
  );

  vpu_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_rst_n_pin),
    .q     (core_rst_n_sync)
  );

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_WAIT,
    CFG_DONE
  } cfg_state_t;

  cfg_state_t  cfg_state;
  logic        south_ack;
  logic        south_err;
  logic [31:0] south_rdata;
  logic        refuse;
  logic        start;

  // The core counts as in reset while its pin, synchronized here, is low, and
  // from its reset until this side has seen the blocked flag, so even a short
  // reset refuses every claimed access that was in progress across it.
  assign refuse = !core_rst_n_sync || core_blocked_sync
               || !(offset_core || (offset_id && !req_write));
  assign start = (cfg_state == CFG_IDLE) && claim_req && !refuse && !offset_id && !core_ack_sync;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_state <= CFG_IDLE;
      cross_req <= 1'b0;
      south_ack <= 1'b0;
      south_err <= 1'b0;
      south_rdata <= '0;
    end else begin
      case (cfg_state)
        CFG_IDLE: begin
          south_ack <= cfg_n_ack;
          south_err <= cfg_n_err;
          south_rdata <= cfg_n_rdata;
          if (claim_req && refuse) begin
            cfg_state <= CFG_DONE;
            south_ack <= 1'b1;
            south_err <= 1'b1;
            south_rdata <= '0;
          end else if (claim_req && offset_id) begin
            cfg_state <= CFG_DONE;
            south_ack <= 1'b1;
            south_err <= 1'b0;
            south_rdata <= ID_VALUE | {28'd0, cfg_id};
          end else if (start) begin
            cfg_state <= CFG_WAIT;
            cross_req <= 1'b1;
          end
        end
        CFG_WAIT: begin
          if (core_ack_sync) begin
            cfg_state <= CFG_DONE;
            cross_req <= 1'b0;
            south_ack <= 1'b1;
            south_err <= 1'b0;
            south_rdata <= hold_rdata;
          end else if (!core_rst_n_sync || core_blocked_sync) begin
            cfg_state <= CFG_DONE;
            cross_req <= 1'b0;
            south_ack <= 1'b1;
            south_err <= 1'b1;
            south_rdata <= '0;
          end
        end
        default: begin
          if (!claim_req) begin
            cfg_state <= CFG_IDLE;
            south_ack <= 1'b0;
            south_err <= 1'b0;
            south_rdata <= '0;
          end
        end
      endcase
    end
  end

  // The crossing fields are not reset, because the clk side may still be
  // taking an access that a configuration reset cut off.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      cross_write <= req_write;
      cross_select <= offset[4:2];
      cross_wdata <= req_wdata;
    end
  end

  assign cfg_s_ack = south_ack;
  assign cfg_s_err = south_err;
  assign cfg_s_rdata = south_rdata;

  // CORE HANDSHAKE, CLK SIDE
  // A core reset sets the blocked flag. It clears once the cfg_clk side has
  // seen it and the request is low, so a request cut by the reset is refused
  // there and never carried out on the reset values.
  logic cross_req_sync;
  logic blocked_seen_sync;
  logic access;

  vpu_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (cross_req_sync)
  );

  vpu_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_seen_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_blocked_sync),
    .q     (blocked_seen_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_ack <= 1'b0;
      core_blocked <= 1'b1;
    end else begin
      if (blocked_seen_sync && !cross_req_sync) begin
        core_blocked <= 1'b0;
      end
      if (access) begin
        cross_ack <= 1'b1;
      end else if (!cross_req_sync) begin
        cross_ack <= 1'b0;
      end
    end
  end

  assign access = cross_req_sync & !cross_ack & !core_blocked;

  // REGISTERS
  logic        gated_clk;
  logic        write_prec;
  logic        write_rmode;
  logic        write_flags;
  logic        write_cmdcnt;
  logic        write_mulcnt;
  logic        halt;
  logic [4:0]  flags;
  logic [31:0] cmdcnt;
  logic [31:0] mulcnt;
  logic [31:0] read_value;

  vpu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (access | response_sent | mul_busy | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign write_prec = access & cross_write & (cross_select == 3'd1);
  assign write_rmode = access & cross_write & (cross_select == 3'd2);
  assign write_flags = access & cross_write & (cross_select == 3'd3);
  assign write_cmdcnt = access & cross_write & (cross_select == 3'd4);
  assign write_mulcnt = access & cross_write & (cross_select == 3'd5);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      prec_m1 <= 9'h03F;
      rmode <= 1'b0;
      flags <= '0;
`ifndef VPU_LOW_POWER
      cmdcnt <= '0;
`endif
      mulcnt <= '0;
    end else begin
      if (write_prec) begin
        prec_m1 <= cross_wdata[8:0];
      end
      if (write_rmode) begin
        rmode <= cross_wdata[0];
      end
      flags <= (flags & ~({5{write_flags}} & cross_wdata[4:0])) | ({5{response_sent}} & response_flags);
`ifndef VPU_LOW_POWER
      if (write_cmdcnt) begin
        cmdcnt <= cross_wdata;
      end else if (response_sent && !halt) begin
        cmdcnt <= cmdcnt + 32'd1;
      end
`endif
      if (write_mulcnt) begin
        mulcnt <= cross_wdata;
      end else if (mul_busy && !halt) begin
        mulcnt <= mulcnt + 32'd1;
      end
    end
  end

`ifdef VPU_LOW_POWER
  // The command counter has a gate of its own, which opens on a count, on a
  // write to it and on the reset.
  logic cmdcnt_clk;

  vpu_clock_gate u_cmdcnt_gate (
    .clk         (gated_clk),
    .enable      (write_cmdcnt | (response_sent & !halt) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cmdcnt_clk)
  );

  always_ff @(posedge cmdcnt_clk) begin
    if (!rst_n) begin
      cmdcnt <= '0;
    end else if (write_cmdcnt) begin
      cmdcnt <= cross_wdata;
    end else begin
      cmdcnt <= cmdcnt + 32'd1;
    end
  end

  // The counter loads where the multiplexer it replaces did (the reset, a write, a count), and holds otherwise.
  assert property (@(posedge clk) write_cmdcnt | (response_sent & !halt) | !rst_n
                   |=> cmdcnt == $past(!rst_n ? 32'd0 : write_cmdcnt ? cross_wdata : cmdcnt + 32'd1));
  assert property (@(posedge clk) !(write_cmdcnt | (response_sent & !halt) | !rst_n) |=> $stable(cmdcnt));
`endif

  // HALT stops both counters. It is clocked by the free-running clock, like
  // the spare flop that holds it in the layout.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halt <= 1'b0;
    end else if (write_rmode) begin
      halt <= cross_wdata[1];
    end
  end

  always_comb begin
    case (cross_select)
      3'd1: read_value = {23'd0, prec_m1};
      3'd2: read_value = {30'd0, halt, rmode};
      3'd3: read_value = {27'd0, flags};
      3'd4: read_value = cmdcnt;
      default: read_value = mulcnt;
    endcase
  end

  // Not reset, so a core reset cannot change data the cfg_clk side samples.
`ifdef VPU_LOW_POWER
  // For the same reason its gate opens on an access alone, never on the reset.
  logic hold_clk;

  vpu_clock_gate u_hold_gate (
    .clk         (gated_clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_rdata <= cross_write ? 32'd0 : read_value;
  end

  assert property (@(posedge clk) access |=> hold_rdata == $past(cross_write ? 32'd0 : read_value));
  assert property (@(posedge clk) !access |=> $stable(hold_rdata));
`else
  always_ff @(posedge gated_clk) begin
    if (access) begin
      hold_rdata <= cross_write ? 32'd0 : read_value;
    end
  end
`endif

endmodule
