// Newton-Raphson division sequenced over the multiplier's buffers and array.
module vpu_divider
  import vpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  issue_t command,                     // the division, held until the divider is idle
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic mul_idle,
  input  logic cmp_valid,
  input  logic cmp_negative,
  input  logic cmp_zero,
  input  logic [7:0] seed_index,
  output logic busy,
  output logic [4:0] ra,
  output logic [4:0] rb,
  output logic flush_b,                       // frees every entry of operand buffer B
  output logic fetch_valid,
  output logic fetch_copy,                    // 0 reads va through copy A, 1 reads vb through copy B
  output logic [3:0] fetch_count,
  output logic fetch_release,
  output logic fill_valid,
  output logic [1:0] fill_pattern,
  output logic [3:0] fill_count,
  output logic [15:0] seed,
  output logic op_valid,
  output logic [3:0] op_a_count,
  output logic [3:0] op_b_count,
  output logic op_keep_a,
  output logic op_keep_b,
  output logic [1:0] job_mode,
  output logic job_dest,
  output logic job_negate,
  output logic job_force_inc,
  output logic [2:0] job_top_offset,
  output logic [9:0] job_prec,
  output logic [3:0] job_out_count,
  output logic job_rmode,
  output logic job_sign,
  output logic [21:0] job_exp_base,
  output logic [4:0] job_rd,
  output logic [4:0] job_tag
);

  // ENCODINGS
  localparam logic [1:0] JOB_RF = 2'd0;
  localparam logic [1:0] JOB_BUF = 2'd1;
  localparam logic [1:0] JOB_CMP = 2'd2;
  localparam logic [1:0] FILL_ONE = 2'd0;
  localparam logic [1:0] FILL_ONE_ULP = 2'd1;
  localparam logic [1:0] FILL_ALL_ONES = 2'd2;
  localparam logic [1:0] FILL_SEED = 2'd3;

  typedef enum logic [3:0] {
    D_IDLE,
    D_WAIT,
    D_LOAD_B,
    D_SEED,
    D_STEP_T,
    D_STEP_Y,
    D_RELOAD_B,
    D_LOAD_A,
    D_STEP_Q,
    D_REMAINDER_B,
    D_REMAINDER,
    D_FINAL
  } div_state_t;

  // SEED TABLE
  vpu_recip_seed u_seed (
    .index (seed_index),
    .value (seed)
  );

  // COMMAND
  div_state_t state;
  logic issued;
  logic [4:0] rd;
  logic [4:0] tag;
  logic [9:0] prec;
  logic rmode;
  logic sign;
  logic [3:0] a_count;
  logic [3:0] b_count;
  logic signed [21:0] exp_diff;
  logic [2:0] iterations;
  logic [2:0] iteration;
  logic [3:0] final_chunks;
  logic [3:0] y_chunks;
  logic [3:0] q_chunks;
  logic [3:0] c_chunks;
  logic result_negative;
  logic result_zero;

  assign rd = command.rd;
  assign tag = command.tag;
  assign prec = {1'b0, command.prec_m1} + 10'd1;
  assign rmode = command.rmode;
  assign sign = command.meta_a.sign ^ command.meta_b.sign;
  assign a_count = {1'b0, command.meta_a.count_m1} + 4'd1;
  assign b_count = {1'b0, command.meta_b.count_m1} + 4'd1;
  assign ra = command.ra;
  assign rb = command.rb;
  assign exp_diff = 22'(signed'(command.meta_a.exponent)) - 22'(signed'(command.meta_b.exponent));
  assign final_chunks = 4'((prec + 10'd69) >> 6);
  assign q_chunks = 4'((prec + 10'd67) >> 6);
  assign c_chunks = 4'((prec + 10'd68) >> 6);

  // Iteration count for an error below 2^-(p+3), from the seed error of 2^-8 and e' < 2e^2 + 3 ulp.
  function automatic logic [2:0] iteration_count(logic [9:0] p);
    logic [2:0] k;
    if (p <= 10'd4) begin
      k = 3'd0;
    end else if (p <= 10'd11) begin
      k = 3'd1;
    end else if (p <= 10'd25) begin
      k = 3'd2;
    end else if (p <= 10'd53) begin
      k = 3'd3;
    end else if (p <= 10'd109) begin
      k = 3'd4;
    end else if (p <= 10'd221) begin
      k = 3'd5;
    end else if (p <= 10'd445) begin
      k = 3'd6;
    end else begin
      k = 3'd7;
    end
    return k;
  endfunction

  function automatic logic [3:0] iteration_chunks(logic [2:0] k, logic [3:0] limit);
    logic [3:0] n;
    case (k)
      3'd0, 3'd1, 3'd2: n = 4'd1;
      3'd3: n = 4'd2;
      3'd4: n = 4'd4;
      3'd5: n = 4'd8;
      default: n = 4'd9;
    endcase
    return (n < limit) ? n : limit;
  endfunction

  logic [3:0] step_chunks;

  assign iterations = iteration_count(prec);
  assign step_chunks = iteration_chunks(iteration, final_chunks);

  // SEQUENCE
  // Each step hands its requests to the multiplier and waits until the multiplier is idle again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= D_IDLE;
      issued <= 1'b0;
    end else begin
      if (cmp_valid) begin
        result_negative <= cmp_negative;
        result_zero <= cmp_zero;
      end
      case (state)
        D_IDLE: begin
          if (start) begin
            iteration <= '0;
            y_chunks <= 4'd1;
            issued <= 1'b0;
            state <= D_WAIT;
          end
        end

        default: begin
          if (!issued && state != D_WAIT) begin
            issued <= 1'b1;
          end else if (mul_idle) begin
            issued <= 1'b0;
            case (state)
              D_WAIT: state <= D_LOAD_B;
              D_LOAD_B: state <= D_SEED;
              D_SEED: state <= (iterations == 3'd0) ? D_LOAD_A : D_STEP_T;
              D_STEP_T: state <= D_STEP_Y;
              D_STEP_Y: begin
                y_chunks <= step_chunks;
                iteration <= iteration + 3'd1;
                state <= (iteration + 3'd1 == iterations) ? D_LOAD_A : D_RELOAD_B;
              end
              D_RELOAD_B: state <= D_STEP_T;
              D_LOAD_A: state <= D_STEP_Q;
              D_STEP_Q: state <= D_REMAINDER_B;
              D_REMAINDER_B: state <= D_REMAINDER;
              D_REMAINDER: state <= D_FINAL;
              default: state <= D_IDLE;
            endcase
          end
        end
      endcase
    end
  end

  assign busy = (state != D_IDLE);

  // REQUESTS
  always_comb begin
    logic pulse;
    pulse = !issued && state != D_IDLE && state != D_WAIT;
    flush_b = 1'b0;
    fetch_valid = 1'b0;
    fetch_copy = 1'b1;
    fetch_count = b_count;
    fetch_release = 1'b0;
    fill_valid = 1'b0;
    fill_pattern = FILL_SEED;
    fill_count = 4'd1;
    op_valid = 1'b0;
    op_a_count = y_chunks;
    op_b_count = b_count;
    op_keep_a = 1'b0;
    op_keep_b = 1'b0;
    job_mode = JOB_BUF;
    job_dest = 1'b0;
    job_negate = 1'b0;
    job_force_inc = 1'b0;
    job_top_offset = 3'd0;
    job_prec = {step_chunks, 6'd0};
    job_out_count = step_chunks;
    job_rmode = rmode;
    job_sign = sign;
    job_exp_base = exp_diff + 22'sd2;
    job_rd = rd;
    job_tag = tag;
    case (state)
      D_LOAD_B, D_RELOAD_B: begin
        fetch_valid = pulse;
      end

      D_SEED: begin
        fill_valid = pulse;
      end

      // m = 2 - b y, truncated
      D_STEP_T: begin
        op_valid = pulse;
        op_keep_a = 1'b1;
        job_dest = 1'b1;
        job_negate = 1'b1;
      end

      // y = y m, truncated
      D_STEP_Y: begin
        op_valid = pulse;
        op_b_count = step_chunks;
        job_top_offset = 3'b111;
      end

      // The divisor stays in buffer B when no Newton step has consumed it.
      D_LOAD_A: begin
        flush_b = pulse;
        fetch_valid = pulse;
        fetch_copy = 1'b0;
        fetch_count = a_count;
      end

      // q = a y truncated to p + 2 fraction bits, plus one unit
      D_STEP_Q: begin
        op_valid = pulse;
        op_b_count = a_count;
        job_top_offset = 3'd1;
        job_force_inc = 1'b1;
        job_prec = prec + 10'd4;
        job_out_count = q_chunks;
      end

      D_REMAINDER_B: begin
        fetch_valid = pulse;
        fetch_release = 1'b1;
      end

      // sign of a - q b
      D_REMAINDER: begin
        op_valid = pulse;
        op_a_count = q_chunks;
        op_keep_a = 1'b1;
        job_mode = JOB_CMP;
        job_top_offset = 3'b110;
        job_out_count = a_count;
        fetch_valid = pulse;
        fetch_copy = 1'b0;
        fetch_count = a_count;
        fetch_release = 1'b1;
      end

      // Round q times a constant just above, at or just below one, so the product
      // falls in the same rounding interval as the exact quotient.
      D_FINAL: begin
        fill_valid = pulse;
        op_valid = pulse;
        op_a_count = q_chunks;
        job_mode = JOB_RF;
        job_prec = prec;
        job_out_count = 4'((prec + 10'd63) >> 6);
        if (result_zero) begin
          fill_pattern = FILL_ONE;
          fill_count = 4'd1;
        end else if (result_negative) begin
          fill_pattern = FILL_ALL_ONES;
          fill_count = c_chunks;
          job_exp_base = exp_diff + 22'sd1;
        end else begin
          fill_pattern = FILL_ONE_ULP;
          fill_count = c_chunks;
        end
        op_b_count = fill_count;
      end

      default: begin
      end
    endcase
  end

endmodule
