// North neighbour on the configuration chain: the column-top termination or a second instance.
module cfg_north_model (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic [3:0]  own_id,
  input  logic        cfg_n_req,
  input  logic        cfg_n_write,
  input  logic [15:0] cfg_n_addr,
  input  logic [31:0] cfg_n_wdata,
  output logic        cfg_n_ack,
  output logic        cfg_n_err,
  output logic [31:0] cfg_n_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] ID_VALUE = 32'h5650_0100;   // a block of the same layout revision

  // SETTINGS
  bit         answering = 0;                  // 0 is the column-top termination
  logic [3:0] id = 4'd5;
  bit         checking = 0;
  int         errors = 0;

  logic [31:0] registers [1024];

  typedef enum int {IDLE, DELAY, HOLD, RELEASE} state_t;
  state_t      state = IDLE;
  int          delay = 0;
  logic        answer_ack = 1'b0;
  logic        answer_err = 1'b0;
  logic [31:0] answer_rdata = '0;
  logic        held_write = 1'b0;
  logic [15:0] held_addr = '0;
  logic [31:0] held_wdata = '0;
  logic        last_req = 1'b0;

  initial begin
    foreach (registers[i]) registers[i] = '0;
  end

  // The termination loops the request back as the chip's column top does.
  assign cfg_n_ack = answering ? answer_ack : cfg_n_req;
  assign cfg_n_err = answering ? answer_err : 1'b1;
  assign cfg_n_rdata = answering ? answer_rdata : '0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %t north: %s", $realtime, message);
  endfunction

  function automatic void answer();
    answer_err = 1'b0;
    answer_rdata = '0;
    if (held_addr[15:12] != id) begin
      answer_err = 1'b1;
    end else if (held_addr[11:0] == 12'h000) begin
      answer_err = held_write;
      if (!held_write) answer_rdata = ID_VALUE | 32'(id);
    end else if (held_write) begin
      registers[held_addr[11:2]] = held_wdata;
    end else begin
      answer_rdata = registers[held_addr[11:2]];
    end
  endfunction

  always @(negedge cfg_clk) begin
    if (checking && cfg_n_req === 1'b1 && !last_req && cfg_n_addr[15:12] == own_id) begin
      fail($sformatf("request for this instance (address 0x%04h) passed north", cfg_n_addr));
    end
    last_req = cfg_n_req === 1'b1;

    if (!cfg_rst_n) begin
      state = IDLE;
      answer_ack = 1'b0;
    end else if (answering) begin
      case (state)
        IDLE: begin
          if (cfg_n_req === 1'b1) begin
            held_write = cfg_n_write;
            held_addr = cfg_n_addr;
            held_wdata = cfg_n_wdata;
            delay = $urandom_range(3);
            state = DELAY;
          end
        end
        DELAY: begin
          if (delay == 0) begin
            answer();
            answer_ack = 1'b1;
            state = HOLD;
          end else begin
            delay--;
          end
        end
        HOLD: begin
          if (cfg_n_req === 1'b0) begin
            delay = $urandom_range(2);
            state = RELEASE;
          end else if (cfg_n_write !== held_write || cfg_n_addr !== held_addr ||
                       (held_write && cfg_n_wdata !== held_wdata)) begin
            fail("request fields changed while the request was high");
          end
        end
        RELEASE: begin
          if (delay == 0) begin
            answer_ack = 1'b0;
            state = IDLE;
          end else begin
            delay--;
          end
        end
        default: state = IDLE;
      endcase
    end
  end

endmodule
