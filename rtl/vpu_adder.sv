// Aligning adder for VADD and VSUB, chunk-serial with normalize and round.
module vpu_adder
  import vpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic issue_valid,
  output logic issue_ready,
  // rs1, rs2 and the chunk field belong to other units
  // verilator lint_off UNUSEDSIGNAL
  input  vpu_pkg::issue_t issue,
  // verilator lint_on UNUSEDSIGNAL
  output logic release_a_valid,
  output logic [4:0] release_a_reg,
  output logic release_b_valid,
  output logic [4:0] release_b_reg,
  output logic [1:0] rd_a_req,
  output logic [1:0][6:0] rd_a_addr,
  input  logic [1:0] rd_a_gnt,
  output logic [1:0] rd_b_req,
  output logic [1:0][6:0] rd_b_addr,
  input  logic [1:0] rd_b_gnt,
  input  logic [1:0][63:0] rd_a_data,
  input  logic [1:0][63:0] rd_b_data,
  output logic [1:0] wr_req,
  output logic [1:0][6:0] wr_addr,
  output logic [1:0][63:0] wr_data,
  input  logic [1:0] wr_gnt,
  output logic done_valid,
  input  logic done_ready,
  output logic [4:0] done_tag,
  output logic done_write,
  output logic [4:0] done_rd,
  output vpu_pkg::meta_t done_meta,
  output logic [4:0] done_flags,
  output logic [63:0] done_data
);

  // Bit positions below are counted from the larger operand's leading bit
  // (position 0) downward. Column w of the sum holds positions 64w to
  // 64w+63, with position 64w in bit 63. Columns 0 to 8 are kept in the
  // result buffer, and column 8 only as its top two bits and the OR of the
  // rest, which is all that rounding can need from it.

  localparam logic signed [21:0] EXP_MAX = 22'sd524287;
  localparam logic signed [21:0] EXP_MIN = -22'sd524288;

  typedef enum logic [2:0] {
    CAT_NORMAL,
    CAT_SATURATE,
    CAT_EDGE_TOP,                        // at an end of the exponent range, decided
    CAT_EDGE_BOTTOM,                     // by the increment of the lowest chunk
    CAT_FIXED
  } category_t;

  // per-buffer job record, set at load and completed at the end of the sum pass
  typedef struct packed {
    logic               special;
    logic               unlike;
    logic               check_first;     // first pass of an equal-exponent subtraction
    logic               larger_is_a;
    logic               sign_a;
    logic               sign_b;          // effective sign
    logic signed [19:0] exp_larger;
    logic [3:0]         low_column;      // lowest column written
    logic [2:0]         q_m1;            // result chunks minus one
    logic [5:0]         mask_bits;       // bits below the precision in the lowest chunk
    logic               rmode;
    logic [4:0]         rd;
    logic [4:0]         tag;
    value_class_t       fixed_class;
    logic               fixed_sign;
    logic [4:0]         fixed_flags;
    category_t          category;
    logic signed [4:0]  lead_column;
    logic [5:0]         lead_bit;
    logic               carry_bit;       // bit at position -1
    logic               beyond;          // sticky below the chunk under the result
    logic [19:0]        exp_result;      // exponent without and with a rounding carry
    logic [19:0]        exp_result_up;
    logic               sign;
    logic               inexact;
    logic               kept_ones;       // every kept bit is one, so an increment carries out of the top
  } job_t;

  // the fields of a job that the round pass uses
  typedef struct packed {
    category_t          category;
    logic signed [4:0]  lead_column;
    logic [5:0]         lead_bit;
    logic               carry_bit;
    logic               beyond;
    logic [3:0]         low_column;
    logic [2:0]         q_m1;
    logic [5:0]         mask_bits;
    logic               rmode;
    logic               sign;
    logic [19:0]        exp_result;
    logic [19:0]        exp_result_up;
    value_class_t       fixed_class;
    logic               fixed_sign;
    logic [4:0]         fixed_flags;
    logic [4:0]         rd;
    logic [4:0]         tag;
    logic               inexact;
    logic               kept_ones;
  } round_job_t;

  // one step of the sum pass on its way from the read request to the buffer
  typedef struct packed {
    logic       buffer;
    logic [4:0] column;
    logic       has_column;
    logic       stored;
    logic       first;
    logic       last;
    logic       larger_read;
    logic       larger_from_a;
    logic       larger_bank;
    logic       smaller_new;
    logic       smaller_deferred;
    logic       smaller_bank;
    logic [5:0] shift_m1;
    logic       unlike;
    logic       carry_in;
    logic       far_tail;
  } sum_step_t;

  // the part of a sum step that the add and buffer stages use
  typedef struct packed {
    logic       buffer;
    logic [4:0] column;
    logic       has_column;
    logic       stored;
    logic       first;
    logic       last;
    logic       far_tail;
  } column_step_t;

  // one step of the round pass
  typedef struct packed {
    logic       buffer;
    logic       pre;                     // chunk below the result, sticky only
    logic       low;                     // lowest result chunk
    logic       top;                     // highest result chunk
    logic       write;
    logic       finish;
    logic [2:0] chunk;
    logic [5:0] shift;                   // normalizing shift of the job
    logic [5:0] mask_bits;
  } round_step_t;

  function automatic logic [5:0] leading_zeros(input logic [63:0] value);
    logic [7:0] byte_nonzero;
    logic [2:0] byte_count;
    logic [7:0] top_byte;
    logic [2:0] bit_count;
    for (int i = 0; i < 8; i++) begin
      byte_nonzero[i] = |value[8*i +: 8];
    end
    byte_count = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (byte_nonzero[i]) begin
        byte_count = 3'(7 - i);
      end
    end
    top_byte = value[8*(7 - 32'(byte_count)) +: 8];
    bit_count = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (top_byte[i]) begin
        bit_count = 3'(7 - i);
      end
    end
    return {byte_count, bit_count};
  endfunction

  // bits below the leading one, from a log-depth smear of the leading one
  function automatic logic [63:0] below_lead(input logic [63:0] value);
    logic [63:0] smear;
    smear = value;
    for (int span = 1; span < 64; span = span * 2) begin
      smear = smear | (smear >> span);
    end
    return smear >> 1;
  endfunction

  // x + 1 with a log-depth carry, and whether x was all ones
  function automatic logic [64:0] increment(input logic [63:0] x);
    logic [63:0] ones;                   // ones[i]: x[i:0] all set
    ones = x;
    for (int span = 1; span < 64; span = span * 2) begin
      ones = ones & ((ones << span) | ((64'd1 << span) - 64'd1));
    end
    return {ones[63], x ^ {ones[62:0], 1'b1}};
  endfunction

  // verilator lint_off UNUSEDSIGNAL
  function automatic round_job_t round_fields(input job_t job);
    round_job_t fields;
    fields.category = job.category;
    fields.lead_column = job.lead_column;
    fields.lead_bit = job.lead_bit;
    fields.carry_bit = job.carry_bit;
    fields.beyond = job.beyond;
    fields.low_column = job.low_column;
    fields.q_m1 = job.q_m1;
    fields.mask_bits = job.mask_bits;
    fields.rmode = job.rmode;
    fields.sign = job.sign;
    fields.exp_result = job.exp_result;
    fields.exp_result_up = job.exp_result_up;
    fields.fixed_class = job.fixed_class;
    fields.fixed_sign = job.fixed_sign;
    fields.fixed_flags = job.fixed_flags;
    fields.rd = job.rd;
    fields.tag = job.tag;
    fields.inexact = job.inexact;
    fields.kept_ones = job.kept_ones;
    return fields;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // x + y and x + y + 1 with their carries, from one log-depth prefix tree
  function automatic logic [129:0] add_both(input logic [63:0] x, input logic [63:0] y);
    logic [63:0] half_sum;
    logic [63:0] generate_bits;         // carry out of bits i down to 0
    logic [63:0] propagate_bits;        // bits i down to 0 all propagate
    logic [63:0] carry;
    logic [63:0] carry_up;
    half_sum = x ^ y;
    generate_bits = x & y;
    propagate_bits = half_sum;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 64; i++) begin
        if (i[level]) begin
          generate_bits[i] = generate_bits[i]
                           | (propagate_bits[i] & generate_bits[((i >> (level + 1)) << (level + 1)) + (1 << level) - 1]);
          propagate_bits[i] = propagate_bits[i]
                            & propagate_bits[((i >> (level + 1)) << (level + 1)) + (1 << level) - 1];
        end
      end
    end
    carry = {generate_bits[62:0], 1'b0};
    carry_up = {generate_bits[62:0] | propagate_bits[62:0], 1'b1};
    return {generate_bits[63] | propagate_bits[63], half_sum ^ carry_up, generate_bits[63], half_sum ^ carry};
  endfunction

  function automatic logic [4:0] max5(input logic [4:0] x, input logic [4:0] y);
    return (x > y) ? x : y;
  endfunction

  function automatic logic [4:0] min5(input logic [4:0] x, input logic [4:0] y);
    return (x < y) ? x : y;
  endfunction

  // ---------------------------------------------------------------------
  // CLOCK GATE

  logic busy;
  logic gated_clk;

  vpu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------
  // COMMAND REGISTER

  logic       cmd_valid;
  logic       cmd_take;
  logic       cmd_sub;
  logic [4:0] cmd_ra;
  logic [4:0] cmd_rb;
  logic [4:0] cmd_rd;
  logic [4:0] cmd_tag;
  logic [8:0] cmd_prec_m1;
  logic       cmd_rmode;
  meta_t      cmd_meta_a;
  meta_t      cmd_meta_b;
  logic       issue_fire;
  logic       cmd_valid_next;

  assign issue_fire = issue_valid && issue_ready;
  assign cmd_valid_next = (cmd_valid && !cmd_take) || issue_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      issue_ready <= 1'b0;
    end else begin
      cmd_valid <= cmd_valid_next;
      issue_ready <= !cmd_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      cmd_sub <= (issue.op == OP_SUB);
      cmd_ra <= issue.ra;
      cmd_rb <= issue.rb;
      cmd_rd <= issue.rd;
      cmd_tag <= issue.tag;
      cmd_prec_m1 <= issue.prec_m1;
      cmd_rmode <= issue.rmode;
      cmd_meta_a <= issue.meta_a;
      cmd_meta_b <= issue.meta_b;
    end
  end

  // ---------------------------------------------------------------------
  // CLASSIFY AND SWAP

  logic               order_valid;
  logic               order_take;
  logic               order_special;
  value_class_t       order_fixed_class;
  logic               order_fixed_sign;
  logic [4:0]         order_fixed_flags;
  logic               order_single;
  logic               order_unlike;
  logic               order_larger_is_a;
  logic [9:0]         order_distance;
  logic               order_sign_a;
  logic               order_sign_b;
  logic signed [19:0] order_exp_larger;
  logic [2:0]         order_na_m1;
  logic [2:0]         order_nb_m1;
  logic [2:0]         order_larger_m1;
  logic [2:0]         order_smaller_m1;
  logic [3:0]         order_k_base;
  logic [8:0]         order_prec_m1;
  logic               order_rmode;
  logic [4:0]         order_ra;
  logic [4:0]         order_rb;
  logic [4:0]         order_rd;
  logic [4:0]         order_tag;

  logic               sign_a;
  logic               sign_b;
  logic               zero_a;
  logic               zero_b;
  logic               inf_a;
  logic               inf_b;
  logic               nan_a;
  logic               nan_b;
  logic               special;
  value_class_t       fixed_class;
  logic               fixed_sign;
  logic [4:0]         fixed_flags;
  logic [20:0]        exp_difference;
  logic [20:0]        exp_difference_ba;
  logic               a_larger;
  logic [20:0]        exp_distance;
  logic [9:0]         distance;
  logic               larger_is_a;
  logic [3:0]         k_base_a;           // last exact column if A is the larger
  logic [3:0]         k_base_b;

  // Setup stages advance only into an empty stage, which keeps the read
  // grant out of their enables. Additions arrive far slower than this.
  assign cmd_take = cmd_valid && !order_valid;

  assign sign_a = cmd_meta_a.sign;
  assign sign_b = cmd_meta_b.sign ^ cmd_sub;
  assign zero_a = (cmd_meta_a.value_class == CLASS_ZERO);
  assign zero_b = (cmd_meta_b.value_class == CLASS_ZERO);
  assign inf_a = (cmd_meta_a.value_class == CLASS_INF);
  assign inf_b = (cmd_meta_b.value_class == CLASS_INF);
  assign nan_a = (cmd_meta_a.value_class == CLASS_NAN);
  assign nan_b = (cmd_meta_b.value_class == CLASS_NAN);

  // special results
  always_comb begin
    special = 1'b1;
    fixed_class = CLASS_NAN;
    fixed_sign = 1'b0;
    fixed_flags = 5'd0;
    if (nan_a || nan_b) begin
      fixed_class = CLASS_NAN;
    end else if (inf_a && inf_b && (sign_a != sign_b)) begin
      fixed_class = CLASS_NAN;
      fixed_flags[FLAG_NV] = 1'b1;
    end else if (inf_a) begin
      fixed_class = CLASS_INF;
      fixed_sign = sign_a;
    end else if (inf_b) begin
      fixed_class = CLASS_INF;
      fixed_sign = sign_b;
    end else if (zero_a && zero_b) begin
      fixed_class = CLASS_ZERO;
      fixed_sign = sign_a && sign_b;
    end else begin
      special = 1'b0;
    end
  end

  // exponent distance, saturated far beyond the widest buffer
  assign exp_difference = {cmd_meta_a.exponent[19], cmd_meta_a.exponent}
                        - {cmd_meta_b.exponent[19], cmd_meta_b.exponent};
  assign exp_difference_ba = {cmd_meta_b.exponent[19], cmd_meta_b.exponent}
                           - {cmd_meta_a.exponent[19], cmd_meta_a.exponent};
  assign a_larger = !exp_difference[20];
  assign exp_distance = a_larger ? exp_difference : exp_difference_ba;
  assign distance = (|exp_distance[20:10]) ? 10'd1023 : exp_distance[9:0];
  assign larger_is_a = zero_b || (!zero_a && a_larger);
  assign k_base_a = ({1'b0, cmd_prec_m1[8:6]} + 4'd1 > {1'b0, cmd_meta_a.count_m1})
                  ? {1'b0, cmd_prec_m1[8:6]} + 4'd1 : {1'b0, cmd_meta_a.count_m1};
  assign k_base_b = ({1'b0, cmd_prec_m1[8:6]} + 4'd1 > {1'b0, cmd_meta_b.count_m1})
                  ? {1'b0, cmd_prec_m1[8:6]} + 4'd1 : {1'b0, cmd_meta_b.count_m1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
    end else if (cmd_take) begin
      order_valid <= 1'b1;
    end else if (order_take) begin
      order_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (cmd_take) begin
      order_special <= special;
      order_fixed_class <= fixed_class;
      order_fixed_sign <= fixed_sign;
      order_fixed_flags <= fixed_flags;
      order_single <= zero_a || zero_b;
      order_unlike <= (sign_a != sign_b) && !zero_a && !zero_b;
      order_larger_is_a <= larger_is_a;
      order_distance <= distance;
      order_sign_a <= sign_a;
      order_sign_b <= sign_b;
      order_exp_larger <= larger_is_a ? cmd_meta_a.exponent : cmd_meta_b.exponent;
      order_na_m1 <= cmd_meta_a.count_m1;
      order_nb_m1 <= cmd_meta_b.count_m1;
      order_larger_m1 <= larger_is_a ? cmd_meta_a.count_m1 : cmd_meta_b.count_m1;
      order_smaller_m1 <= larger_is_a ? cmd_meta_b.count_m1 : cmd_meta_a.count_m1;
      order_k_base <= larger_is_a ? k_base_a : k_base_b;
      order_prec_m1 <= cmd_prec_m1;
      order_rmode <= cmd_rmode;
      order_ra <= cmd_ra;
      order_rb <= cmd_rb;
      order_rd <= cmd_rd;
      order_tag <= cmd_tag;
    end
  end

  // ---------------------------------------------------------------------
  // ALIGNMENT SETUP

  logic               set_valid;
  logic               set_take;
  job_t               set_job;
  logic [2:0]         set_na_m1;
  logic [2:0]         set_nb_m1;
  logic [4:0]         set_ra;
  logic [4:0]         set_rb;
  logic [4:0]         set_chunk_offset;   // whole chunks of alignment
  logic [5:0]         set_shift_m1;       // bit shift minus one, 63 for none
  logic [3:0]         set_k;              // last exact column
  logic               set_far;
  logic [4:0]         set_first_column;
  logic [3:0]         set_deferred;
  logic               set_carry_in;
  logic               set_far_tail;

  logic [2:0]         larger_m1;
  logic [2:0]         smaller_m1;
  logic [4:0]         chunk_offset;
  logic [5:0]         shift_m1;
  logic [4:0]         k;
  logic               far;
  logic [4:0]         smaller_low_column; // column of the smaller operand's lowest chunk
  logic [4:0]         first_column;
  logic [4:0]         sticky_from;        // first column that only feeds the sticky
  logic [3:0]         deferred;

  assign order_take = order_valid && !set_valid;

  assign larger_m1 = order_larger_m1;
  assign smaller_m1 = order_smaller_m1;
  assign chunk_offset = {1'b0, order_distance[9:6]} + {4'd0, |order_distance[5:0]};
  assign shift_m1 = order_distance[5:0] - 6'd1;

  // A subtraction at distance 0 or 1 can cancel any number of bits, so
  // every bit of both operands is kept exact.
  always_comb begin
    k = {1'b0, order_k_base};
    if (order_unlike && (order_distance <= 10'd1)) begin
      k = max5({1'b0, order_k_base}, {2'd0, smaller_m1} + {4'd0, order_distance[0]});
    end
  end

  assign far = order_single || ({1'b0, order_distance[9:6]} > k);
  assign smaller_low_column = {2'd0, smaller_m1} + chunk_offset;

  // A far subtraction still runs every exact column, because the borrow
  // from the smaller operand reaches all of them. In an addition the chunks
  // below column k+1 only feed the sticky and are read in the free slots
  // at the end, and so is the chunk below column k when column k holds no
  // bit of the larger operand, since then only its top bit is needed.
  assign sticky_from = (k > {2'd0, larger_m1}) ? k : k + 5'd1;

  always_comb begin
    deferred = 4'd0;
    if (order_special) begin
      first_column = 5'd0;
    end else if (far) begin
      first_column = order_unlike ? k : {2'd0, larger_m1};
    end else if (order_unlike) begin
      first_column = max5({2'd0, larger_m1}, smaller_low_column);
    end else begin
      first_column = max5({2'd0, larger_m1}, min5(smaller_low_column, sticky_from));
      if (smaller_low_column > sticky_from) begin
        deferred = 4'(smaller_low_column - sticky_from);
      end
    end
  end


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
    end else if (order_take) begin
      set_valid <= 1'b1;
    end else if (set_take) begin
      set_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (order_take) begin
      set_job <= '0;
      set_job.special <= order_special;
      set_job.unlike <= order_unlike;
      set_job.check_first <= order_unlike && (order_distance == 10'd0);
      set_job.larger_is_a <= order_larger_is_a;
      set_job.sign_a <= order_sign_a;
      set_job.sign_b <= order_sign_b;
      set_job.exp_larger <= order_exp_larger;
      set_job.q_m1 <= order_prec_m1[8:6];
      set_job.mask_bits <= ~order_prec_m1[5:0];
      set_job.rmode <= order_rmode;
      set_job.rd <= order_rd;
      set_job.tag <= order_tag;
      set_job.fixed_class <= order_fixed_class;
      set_job.fixed_sign <= order_fixed_sign;
      set_job.fixed_flags <= order_fixed_flags;
      set_na_m1 <= order_na_m1;
      set_nb_m1 <= order_nb_m1;
      set_ra <= order_ra;
      set_rb <= order_rb;
      set_chunk_offset <= chunk_offset;
      set_shift_m1 <= shift_m1;
      set_k <= k[3:0];
      set_far <= far;
      set_first_column <= first_column;
      set_deferred <= deferred;
      set_carry_in <= order_unlike && !far;
      set_far_tail <= far && !order_single;
    end
  end

  // ---------------------------------------------------------------------
  // RESULT BUFFERS AND THEIR STATE

  logic [1:0][7:0][63:0] columns;
  logic [2:0]  column_eight [2];
  logic [8:0]  column_nonzero [2];
  job_t        buffer_job [2];
  logic [1:0]  buffer_full;              // sum pass done, round pass not started
  logic [1:0]  buffer_filling;           // sum pass loaded, not finished

  // ---------------------------------------------------------------------
  // SUM PASS SEQUENCER

  // The step after the requesting one is prepared a cycle ahead, so a
  // grant only selects between registered steps.
  typedef struct packed {
    sum_step_t  step;
    logic [1:0] need_a;
    logic [1:0] need_b;
    logic [6:0] addr_a;
    logic [6:0] addr_b;
    logic       release_a;
    logic       release_b;
    logic [4:0] reg_a;
    logic [4:0] reg_b;
    logic       more_columns;
    logic [2:0] deferred_index;         // next deferred chunk after this step
    logic [3:0] deferred_left;          // deferred chunks left after this step
    logic       check_last;             // last step of a pass whose sign decides a rerun
  } seq_step_t;

  logic       sum_next_buffer;
  logic       sum_buffer;                // buffer of the job being generated
  logic       job_larger_is_a;
  logic       job_special;
  logic       job_unlike;
  logic       job_check_first;
  logic [4:0] job_ra;
  logic [4:0] job_rb;
  logic [2:0] job_na_m1;
  logic [2:0] job_nb_m1;
  logic [4:0] job_chunk_offset;
  logic [5:0] job_shift_m1;
  logic [3:0] job_k;
  logic       job_far;
  logic [4:0] job_first_column;
  logic       job_carry_in;
  logic       job_far_tail;
  logic       sign_wait;                 // first pass of an equal-exponent subtraction outstanding
  logic       rerun_pending;

  logic       request_valid;
  // The requesting copy of a step leaves the successor fields unread.
  // verilator lint_off UNUSEDSIGNAL
  seq_step_t  request;
  // verilator lint_on UNUSEDSIGNAL
  logic       request_ok;
  logic       prepared_valid;
  seq_step_t  prepared;
  logic [1:0] read_a_req;
  logic [1:0] read_b_req;
  logic       step_advance;

  // generator inputs
  typedef enum logic [1:0] {
    GEN_NONE,
    GEN_NEXT,
    GEN_NEW,
    GEN_RERUN
  } gen_kind_t;

  gen_kind_t  gen_kind;
  // verilator lint_off UNUSEDSIGNAL
  seq_step_t  source;
  // verilator lint_on UNUSEDSIGNAL
  logic       prepared_open;
  logic       gen_capture;
  logic       generating;               // the last generated step has a successor
  logic       job_started;              // first step of a new job taken last cycle
  logic       job_rerun;
  logic       gen_larger_is_a;
  logic       gen_special;
  logic       gen_unlike;
  logic       gen_far;
  logic       gen_check_first;
  logic [4:0] gen_ra;
  logic [4:0] gen_rb;
  logic [2:0] gen_na_m1;
  logic [2:0] gen_nb_m1;
  logic [4:0] gen_chunk_offset;
  logic [5:0] gen_shift_m1;
  logic [3:0] gen_k;
  logic       gen_carry_in;
  logic       gen_far_tail;
  logic       gen_buffer;
  logic [4:0] gen_column;
  logic       gen_has_column;
  logic [2:0] gen_deferred_index;
  logic [3:0] gen_deferred_left;
  logic       gen_first;
  seq_step_t  gen;

  // chase with the round pass reading the same buffer
  logic        round_reading;
  logic        round_buffer;
  logic signed [5:0] round_column;

  function automatic logic write_allowed(input logic stored, input logic buffer_index,
                                         input logic [4:0] column_index, input logic reading,
                                         input logic reading_buffer, input logic signed [5:0] reading_column);
    logic conflict;
    conflict = reading && (reading_buffer == buffer_index)
            && ($signed({1'b0, column_index}) <= reading_column);
    return !(stored && conflict);
  endfunction

  logic fin_rerun;
  logic fin_checked;
  logic can_load_new;

  assign can_load_new = set_valid && !buffer_full[sum_next_buffer] && !buffer_filling[sum_next_buffer];
  assign step_advance = request_valid && request_ok
                     && ((request.need_a & ~rd_a_gnt) == 2'b00)
                     && ((request.need_b & ~rd_b_gnt) == 2'b00);

  // The generator fills only the prepared slot and the requesting slot
  // takes only the prepared step, so no step reaches the read ports in the
  // cycle in which it is formed. The prepared register keeps the last
  // generated step after passing it on, as the generator's only source.
  assign source = prepared;
  assign gen_capture = prepared_open && (gen_kind != GEN_NONE);
  assign prepared_open = !prepared_valid || step_advance || !request_valid;

  always_comb begin
    gen_kind = GEN_NONE;
    if (generating) begin
      gen_kind = GEN_NEXT;
    end else if (rerun_pending && !request_valid && !prepared_valid) begin
      gen_kind = GEN_RERUN;
    end else if (!job_started && !sign_wait && can_load_new) begin
      gen_kind = GEN_NEW;
    end
  end

  // The job registers follow the setup stage while no job is generating
  // steps, so a new job's registers are in place when its first step is
  // taken, and the read grant stays out of their enables. The setup stage
  // is released in the cycle after that.
  assign job_rerun = (gen_kind == GEN_RERUN);
  assign set_take = job_started;

  // generator inputs
  always_comb begin
    gen_larger_is_a = job_larger_is_a;
    gen_special = job_special;
    gen_unlike = job_unlike;
    gen_far = job_far;
    gen_check_first = job_check_first;
    gen_ra = job_ra;
    gen_rb = job_rb;
    gen_na_m1 = job_na_m1;
    gen_nb_m1 = job_nb_m1;
    gen_chunk_offset = job_chunk_offset;
    gen_shift_m1 = job_shift_m1;
    gen_k = job_k;
    gen_carry_in = job_carry_in;
    gen_far_tail = job_far_tail;
    gen_buffer = sum_buffer;
    gen_column = source.step.column - 5'd1;
    gen_has_column = source.more_columns;
    gen_deferred_index = source.deferred_index;
    gen_deferred_left = source.deferred_left;
    gen_first = 1'b0;
    if (gen_kind == GEN_NEW) begin
      gen_larger_is_a = set_job.larger_is_a;
      gen_special = set_job.special;
      gen_unlike = set_job.unlike;
      gen_far = set_far;
      gen_check_first = set_job.check_first;
      gen_ra = set_ra;
      gen_rb = set_rb;
      gen_na_m1 = set_na_m1;
      gen_nb_m1 = set_nb_m1;
      gen_chunk_offset = set_chunk_offset;
      gen_shift_m1 = set_shift_m1;
      gen_k = set_k;
      gen_carry_in = set_carry_in;
      gen_far_tail = set_far_tail;
      gen_buffer = sum_next_buffer;
      gen_column = set_first_column;
      gen_has_column = !set_job.special;
      gen_deferred_index = 3'd0;
      gen_deferred_left = set_deferred;
      gen_first = 1'b1;
    end else if (gen_kind == GEN_RERUN) begin
      gen_larger_is_a = !job_larger_is_a;
      gen_check_first = 1'b0;
      gen_column = job_first_column;
      gen_has_column = 1'b1;
      gen_deferred_index = 3'd0;
      gen_deferred_left = 4'd0;
      gen_first = 1'b1;
    end
  end

  // step generator
  always_comb begin
    logic [2:0] larger_count;
    logic [2:0] smaller_count;
    logic [4:0] smaller_chunk;
    logic [2:0] larger_index;
    logic [2:0] smaller_index;
    logic       larger_read;
    logic       smaller_new;
    logic       smaller_deferred;
    logic [4:0] larger_reg;
    logic [4:0] smaller_reg;
    logic [6:0] larger_addr;
    logic [6:0] smaller_addr;
    logic [1:0] larger_banks;
    logic [1:0] smaller_banks;
    logic       release_larger;
    logic       release_smaller;

    larger_count = gen_larger_is_a ? gen_na_m1 : gen_nb_m1;
    smaller_count = gen_larger_is_a ? gen_nb_m1 : gen_na_m1;
    larger_reg = gen_larger_is_a ? gen_ra : gen_rb;
    smaller_reg = gen_larger_is_a ? gen_rb : gen_ra;
    smaller_chunk = gen_column - gen_chunk_offset;
    larger_read = gen_has_column && (gen_column <= {2'd0, larger_count});
    smaller_new = gen_has_column && !gen_far && (gen_column >= gen_chunk_offset) && (smaller_chunk <= {2'd0, smaller_count});
    smaller_deferred = !smaller_new && (gen_deferred_left != 4'd0);
    larger_index = larger_count - gen_column[2:0];
    smaller_index = smaller_new ? (smaller_count - smaller_chunk[2:0]) : gen_deferred_index;
    larger_addr = {larger_reg, larger_index[2:1]};
    smaller_addr = {smaller_reg, smaller_index[2:1]};
    larger_banks = larger_read ? (larger_index[0] ? 2'b10 : 2'b01) : 2'b00;
    smaller_banks = (smaller_new || smaller_deferred) ? (smaller_index[0] ? 2'b10 : 2'b01) : 2'b00;

    gen.need_a = gen_larger_is_a ? larger_banks : smaller_banks;
    gen.need_b = gen_larger_is_a ? smaller_banks : larger_banks;
    gen.addr_a = gen_larger_is_a ? larger_addr : smaller_addr;
    gen.addr_b = gen_larger_is_a ? smaller_addr : larger_addr;
    gen.reg_a = gen_ra;
    gen.reg_b = gen_rb;

    gen.deferred_left = gen_deferred_left - {3'd0, smaller_deferred};
    gen.deferred_index = gen_deferred_index + {2'd0, smaller_deferred};
    gen.more_columns = gen_has_column && (gen_column != 5'd0);

    gen.step.buffer = gen_buffer;
    gen.step.column = gen_column;
    gen.step.has_column = gen_has_column;
    gen.step.stored = gen_has_column && (gen_column <= {1'b0, gen_k});
    gen.step.first = gen_first;
    gen.step.last = !gen.more_columns && (gen.deferred_left == 4'd0);
    gen.step.larger_read = larger_read;
    gen.step.larger_from_a = gen_larger_is_a;
    gen.step.larger_bank = larger_index[0];
    gen.step.smaller_new = smaller_new;
    gen.step.smaller_deferred = smaller_deferred;
    gen.step.smaller_bank = smaller_index[0];
    gen.step.shift_m1 = gen_shift_m1;
    gen.step.unlike = gen_unlike;
    gen.step.carry_in = gen_carry_in;
    gen.step.far_tail = gen_far_tail;
    gen.check_last = gen.step.last && gen_check_first;

    // release once the operand's last chunk read is granted
    release_larger = gen_special ? gen_first : (gen_has_column && (gen_column == 5'd0));
    if (gen_special || gen_far) begin
      release_smaller = gen_first;
    end else if (smaller_deferred) begin
      release_smaller = (gen.deferred_left == 4'd0);
    end else begin
      release_smaller = smaller_new && (smaller_chunk == 5'd0) && (gen_deferred_left == 4'd0);
    end

    // The first pass of an equal-exponent subtraction may be repeated with
    // the operands swapped, so its sources are released only once the sign
    // of the difference is known.
    gen.release_a = !gen_check_first && (gen_larger_is_a ? release_larger : release_smaller);
    gen.release_b = !gen_check_first && (gen_larger_is_a ? release_smaller : release_larger);
  end

  logic      ok_request;
  logic      ok_prepared;

  assign ok_request = write_allowed(request.step.stored, request.step.buffer, request.step.column,
                                    round_reading, round_buffer, round_column);
  assign ok_prepared = write_allowed(prepared.step.stored, prepared.step.buffer, prepared.step.column,
                                     round_reading, round_buffer, round_column);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_ok <= 1'b0;
      prepared_valid <= 1'b0;
      read_a_req <= 2'b00;
      read_b_req <= 2'b00;
      sum_next_buffer <= 1'b0;
      job_started <= 1'b0;
      generating <= 1'b0;
      sign_wait <= 1'b0;
      rerun_pending <= 1'b0;
    end else begin
      if (step_advance || !request_valid) begin
        request_valid <= prepared_valid;
        request_ok <= ok_prepared;
        read_a_req <= (prepared_valid && ok_prepared) ? prepared.need_a : 2'b00;
        read_b_req <= (prepared_valid && ok_prepared) ? prepared.need_b : 2'b00;
      end else begin
        request_ok <= ok_request;
        read_a_req <= ok_request ? request.need_a : 2'b00;
        read_b_req <= ok_request ? request.need_b : 2'b00;
      end
      if (prepared_open) begin
        prepared_valid <= (gen_kind != GEN_NONE);
      end
      if (gen_capture) begin
        generating <= !gen.step.last;
      end
      job_started <= gen_capture && (gen_kind == GEN_NEW);
      if (job_started) begin
        sum_next_buffer <= !sum_next_buffer;
      end
      if (gen_capture && gen.check_last) begin
        sign_wait <= 1'b1;
      end else if (fin_checked || job_rerun) begin
        sign_wait <= 1'b0;
      end
      if (fin_rerun) begin
        rerun_pending <= 1'b1;
      end else if (job_rerun) begin
        rerun_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step_advance || !request_valid) begin
      request <= prepared;
    end
    if (gen_capture) begin
      prepared <= gen;
    end
    if (!generating && !sign_wait && !rerun_pending) begin
      sum_buffer <= sum_next_buffer;
      job_larger_is_a <= set_job.larger_is_a;
      job_special <= set_job.special;
      job_unlike <= set_job.unlike;
      job_check_first <= set_job.check_first;
      job_ra <= set_ra;
      job_rb <= set_rb;
      job_na_m1 <= set_na_m1;
      job_nb_m1 <= set_nb_m1;
      job_chunk_offset <= set_chunk_offset;
      job_shift_m1 <= set_shift_m1;
      job_k <= set_k;
      job_far <= set_far;
      job_first_column <= set_first_column;
      job_carry_in <= set_carry_in;
      job_far_tail <= set_far_tail;
    end else if (job_rerun) begin
      job_larger_is_a <= !job_larger_is_a;
      job_check_first <= 1'b0;
    end
  end

  assign rd_a_req = read_a_req;
  assign rd_a_addr = {request.addr_a, request.addr_a};
  assign rd_b_req = read_b_req;
  assign rd_b_addr = {request.addr_b, request.addr_b};

  // ---------------------------------------------------------------------
  // OPERAND ALIGNMENT

  logic        wait_valid;
  sum_step_t   wait_step;
  logic        data_valid;
  sum_step_t   data_step;
  logic        operand_valid;
  column_step_t operand_step;
  logic        operand_carry_in;
  logic        operand_deferred_nonzero;
  logic [63:0] operand_larger;
  logic [63:0] operand_smaller;
  logic [63:1] smaller_previous;

  logic [63:0]  larger_word;
  logic [63:0]  smaller_word;
  logic [63:0]  smaller_new_word;
  logic [62:0]  smaller_old_bits;
  logic [63:0]  smaller_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      data_valid <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      wait_valid <= step_advance;
      data_valid <= wait_valid;
      operand_valid <= data_valid;
    end
  end

  // Pipeline registers of the sum pass load every cycle; each stage
  // looks at its data only when its valid bit is set.
  always_ff @(posedge gated_clk) begin
    wait_step <= request.step;
    data_step <= wait_step;
  end

  // the smaller operand's new chunk over the one read before it
  assign larger_word = data_step.larger_from_a ? rd_a_data[data_step.larger_bank] : rd_b_data[data_step.larger_bank];
  assign smaller_word = data_step.larger_from_a ? rd_b_data[data_step.smaller_bank] : rd_a_data[data_step.smaller_bank];
  assign smaller_new_word = data_step.smaller_new ? smaller_word : 64'd0;
  assign smaller_old_bits = data_step.first ? 63'd0 : smaller_previous;
  assign smaller_column = 64'({smaller_new_word, smaller_old_bits} >> data_step.shift_m1);

  always_ff @(posedge gated_clk) begin
    operand_step.buffer <= data_step.buffer;
    operand_step.column <= data_step.column;
    operand_step.has_column <= data_step.has_column;
    operand_step.stored <= data_step.stored;
    operand_step.first <= data_step.first;
    operand_step.last <= data_step.last;
    operand_step.far_tail <= data_step.far_tail;
    operand_carry_in <= data_step.carry_in;
    operand_deferred_nonzero <= data_step.smaller_deferred && (|smaller_word);
    operand_larger <= data_step.larger_read ? larger_word : 64'd0;
    operand_smaller <= data_step.unlike ? ~smaller_column : smaller_column;
  end

  always_ff @(posedge gated_clk) begin
    if (data_valid && data_step.has_column) begin
      smaller_previous <= smaller_new_word[63:1];
    end
  end

  // ---------------------------------------------------------------------
  // CHUNK ADD

  // Both sums are formed ahead, so the column loop is only the carry mux.
  logic        add_valid;
  column_step_t add_step;
  logic        add_first_carry;
  logic        add_deferred_nonzero;
  logic [63:0] add_sum;
  logic        add_carry_out;
  logic [63:0] add_sum_up;
  logic        add_carry_up;
  logic        column_carry;
  logic        store_valid;
  column_step_t store_step;
  logic        store_deferred_nonzero;
  logic        store_carry;
  logic [63:0] store_column;
  logic        add_carry_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      add_valid <= operand_valid;
      store_valid <= add_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    add_step <= operand_step;
    add_first_carry <= operand_carry_in;
    add_deferred_nonzero <= operand_deferred_nonzero;
    {add_carry_up, add_sum_up, add_carry_out, add_sum} <= add_both(operand_larger, operand_smaller);
  end

  assign add_carry_in = add_step.first ? add_first_carry : column_carry;

  always_ff @(posedge gated_clk) begin
    store_step <= add_step;
    store_deferred_nonzero <= add_deferred_nonzero;
    store_column <= add_carry_in ? add_sum_up : add_sum;
    store_carry <= add_carry_in ? add_carry_up : add_carry_out;
    if (add_valid && add_step.has_column) begin
      column_carry <= add_carry_in ? add_carry_up : add_carry_out;
    end
  end

  // ---------------------------------------------------------------------
  // RESULT BUFFER WRITE

  logic        job_carry;
  logic        job_tail;
  logic        lead_found;
  logic [3:0]  lead_column;
  logic [5:0]  lead_bit;
  logic        fin_valid;
  logic        fin_buffer;
  logic        store_nonzero;
  logic        store_write;
  logic [1:0][7:0] column_write;
  logic [1:0][7:0] column_clk;
  logic [63:0] store_view;               // the column as the round pass reads it
  logic [5:0]  store_lead_zeros;
  logic [63:0] store_lead_gaps;          // zeros below the leading one
  logic        run_valid;                // a column's counts wait for the run stage
  logic        run_first;
  logic        run_stored;
  logic        run_all_ones;
  logic [5:0]  run_top_ones;
  logic [9:0]  run_base;
  logic [9:0]  run_now;                  // ones from the top of the newest column down
  logic [9:0]  ones_run;
  logic [5:0]  lead_gap_zeros;
  logic        lead_gapless;
  logic        lead_short;
  logic [9:0]  lead_below;               // ones from the top of the column under the leading one
  logic [9:0]  lead_run;                 // ones from the leading one down

  assign store_nonzero = |store_column;
  assign store_write = store_valid && store_step.has_column && store_step.stored;

  // Runs of ones through the stored columns, which the round pass reads
  // with column 8 folded to three bits and every unstored column as zero.
  // Each column's counts are registered and summed in the cycle after it is
  // stored, and the run from the leading one is formed in the fin stage,
  // so that no count waits on another in the store cycle.
  assign store_view = store_step.column[3] ? {store_column[63], store_column[62], |store_column[61:0], 61'd0}
                                           : store_column;
  assign store_lead_zeros = leading_zeros(store_column);
  assign store_lead_gaps = ~store_view & below_lead(store_column);

  // run stage
  assign run_base = run_first ? 10'd0 : ones_run;

  always_comb begin
    if (!run_valid) begin
      run_now = ones_run;
    end else if (!run_stored) begin
      run_now = 10'd0;
    end else if (run_all_ones) begin
      run_now = run_base + 10'd64;
    end else begin
      run_now = {4'd0, run_top_ones};
    end
  end

  always_comb begin
    if (lead_short) begin
      lead_run = 10'd0;
    end else if (lead_gapless) begin
      lead_run = 10'd64 - {4'd0, lead_bit} + lead_below;
    end else begin
      lead_run = {4'd0, lead_gap_zeros - lead_bit};
    end
  end

  // Each buffer column has its own clock gate, open only in the cycle in
  // which the column is written, in place of 1,024 hold muxes.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar c = 0; c < 8; c++) begin : g_column
      assign column_write[b][c] = store_write && (store_step.buffer == b[0]) && (store_step.column == 5'(c));

      vpu_clock_gate u_column_gate (
        .clk         (clk),
        .enable      (column_write[b][c] | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (column_clk[b][c])
      );

      logic [63:0] column_bits;

      always_ff @(posedge column_clk[b][c]) begin
        column_bits <= store_column;
      end

      assign columns[b][c] = column_bits;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (store_write) begin
      if (store_step.column[3]) begin
        column_eight[store_step.buffer] <= {store_column[63], store_column[62], |store_column[61:0]};
      end
      column_nonzero[store_step.buffer][store_step.column[3:0]] <= store_nonzero;
    end
    if (store_valid) begin
      // sticky below the exact columns
      job_tail <= (store_step.first ? store_step.far_tail : job_tail)
                | (store_step.has_column && !store_step.stored && store_nonzero)
                | store_deferred_nonzero;

      // leading one of a subtraction
      if (store_write && store_nonzero) begin
        lead_found <= 1'b1;
        lead_column <= store_step.column[3:0];
        lead_bit <= store_lead_zeros;
        lead_gap_zeros <= leading_zeros(store_lead_gaps);
        lead_gapless <= store_lead_gaps == 64'd0;
        lead_short <= store_step.column[3] && !(|store_column[63:61]);
        lead_below <= store_step.first ? 10'd0 : run_now;
      end else if (store_step.first) begin
        lead_found <= 1'b0;
      end

      if (store_step.has_column) begin
        job_carry <= store_carry;
        run_first <= store_step.first;
        run_stored <= store_step.stored;
        run_all_ones <= &store_view;
        run_top_ones <= leading_zeros(~store_view);
      end
    end
    if (run_valid) begin
      ones_run <= run_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_valid <= 1'b0;
      run_valid <= 1'b0;
    end else begin
      fin_valid <= store_valid && store_step.last;
      run_valid <= store_valid && store_step.has_column;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (store_valid && store_step.last) begin
      fin_buffer <= store_step.buffer;
    end
  end

  // ---------------------------------------------------------------------
  // SUM PASS RESULT

  // Each stage reads only some fields of its job record.
  // verilator lint_off UNUSEDSIGNAL
  job_t              fin_job;
  // verilator lint_on UNUSEDSIGNAL
  logic              fin_negative;
  logic              fin_zero;
  logic signed [4:0] fin_lead_column;
  logic [5:0]        fin_lead_bit;
  logic signed [10:0] fin_position;
  logic signed [21:0] fin_exp0;
  logic [19:0]       fin_exp_up;
  logic              fin_beyond;
  logic signed [5:0] beyond_from;
  category_t         fin_category;
  value_class_t      fin_class;
  logic [4:0]        fin_flags;
  logic              fin_sign;
  logic [9:0]        fin_run;
  logic [9:0]        fin_width;

  assign fin_job = buffer_job[fin_buffer];
  assign fin_negative = fin_job.unlike && !job_carry;
  assign fin_zero = fin_job.unlike && !lead_found && !job_tail;
  assign fin_rerun = fin_valid && fin_job.check_first && fin_negative;
  assign fin_checked = fin_valid && fin_job.check_first && !fin_negative;

  // A special result has no columns and takes position 0.
  always_comb begin
    if (fin_job.special) begin
      fin_lead_column = 5'sd0;
      fin_lead_bit = 6'd0;
    end else if (!fin_job.unlike) begin
      fin_lead_column = job_carry ? -5'sd1 : 5'sd0;
      fin_lead_bit = job_carry ? 6'd63 : 6'd0;
    end else begin
      fin_lead_column = $signed({1'b0, lead_column});
      fin_lead_bit = lead_bit;
    end
  end

  assign fin_position = {fin_lead_column, fin_lead_bit};
  assign fin_exp0 = $signed({{2{fin_job.exp_larger[19]}}, fin_job.exp_larger}) - $signed({{11{fin_position[10]}}, fin_position});
  assign fin_exp_up = 20'($signed({{2{fin_job.exp_larger[19]}}, fin_job.exp_larger})
                         - ($signed({{11{fin_position[10]}}, fin_position}) - 22'sd1));
  assign fin_sign = fin_job.larger_is_a ? fin_job.sign_a : fin_job.sign_b;

  // ones from the result's leading bit down, against the kept width
  assign fin_run = fin_job.unlike ? lead_run : run_now + {9'd0, job_carry};
  assign fin_width = {4'({1'b0, fin_job.q_m1}) + 4'd1, 6'd0} - {4'd0, fin_job.mask_bits};

  // sticky from every column below the chunk under the result
  assign beyond_from = $signed({fin_lead_column[4], fin_lead_column}) + $signed({3'd0, fin_job.q_m1}) + 6'sd2;

  always_comb begin
    fin_beyond = job_tail;
    for (int c = 0; c < 9; c++) begin
      if (($signed(6'(c)) >= beyond_from) && (4'(c) <= fin_job.low_column)) begin
        fin_beyond = fin_beyond | column_nonzero[fin_buffer][c];
      end
    end
  end

  always_comb begin
    fin_category = CAT_NORMAL;
    fin_class = fin_job.fixed_class;
    fin_flags = fin_job.fixed_flags;
    if (fin_job.special) begin
      fin_category = CAT_FIXED;
    end else if (fin_zero) begin
      fin_category = CAT_FIXED;
      fin_class = CLASS_ZERO;
      fin_flags = 5'd0;
    end else if (fin_exp0 > EXP_MAX) begin
      fin_category = fin_job.rmode ? CAT_SATURATE : CAT_FIXED;
      fin_class = CLASS_INF;
      fin_flags = 5'd0;
      fin_flags[FLAG_OF] = 1'b1;
      fin_flags[FLAG_NX] = 1'b1;
    end else if ((fin_exp0 == EXP_MAX) && !fin_job.rmode) begin
      fin_category = CAT_EDGE_TOP;
    end else if ((fin_exp0 < EXP_MIN - 22'sd1) || ((fin_exp0 == EXP_MIN - 22'sd1) && fin_job.rmode)) begin
      fin_category = CAT_FIXED;
      fin_class = CLASS_ZERO;
      fin_flags = 5'd0;
      fin_flags[FLAG_UF] = 1'b1;
      fin_flags[FLAG_NX] = 1'b1;
    end else if (fin_exp0 == EXP_MIN - 22'sd1) begin
      fin_category = CAT_EDGE_BOTTOM;
    end
  end

  // ---------------------------------------------------------------------
  // BUFFER STATE

  logic round_start;
  logic round_start_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 2'b00;
      buffer_filling <= 2'b00;
    end else begin
      if (job_started) begin
        buffer_filling[sum_next_buffer] <= 1'b1;
      end
      if (fin_valid && !fin_rerun) begin
        buffer_filling[fin_buffer] <= 1'b0;
        buffer_full[fin_buffer] <= 1'b1;
      end
      if (round_start) begin
        buffer_full[round_start_buffer] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (job_started) begin
      buffer_job[sum_next_buffer] <= set_job;
      buffer_job[sum_next_buffer].low_column <= 4'(min5(set_first_column, {1'b0, set_k}));
    end else if (job_rerun) begin
      buffer_job[sum_buffer].larger_is_a <= !job_larger_is_a;
      buffer_job[sum_buffer].check_first <= 1'b0;
    end
    if (fin_valid && !fin_rerun) begin
      buffer_job[fin_buffer].category <= fin_category;
      buffer_job[fin_buffer].fixed_class <= fin_class;
      buffer_job[fin_buffer].fixed_sign <= fin_job.special ? fin_job.fixed_sign : (fin_zero ? 1'b0 : fin_sign);
      buffer_job[fin_buffer].fixed_flags <= fin_flags;
      buffer_job[fin_buffer].lead_column <= fin_lead_column;
      buffer_job[fin_buffer].lead_bit <= fin_lead_bit;
      buffer_job[fin_buffer].carry_bit <= !fin_job.special && !fin_job.unlike && job_carry;
      buffer_job[fin_buffer].beyond <= fin_beyond;
      buffer_job[fin_buffer].exp_result <= fin_exp0[19:0];
      buffer_job[fin_buffer].exp_result_up <= fin_exp_up;
      buffer_job[fin_buffer].sign <= fin_sign;
      buffer_job[fin_buffer].inexact <= 1'b0;
      buffer_job[fin_buffer].kept_ones <= fin_run >= fin_width;
    end
  end

  // ---------------------------------------------------------------------
  // ROUND PASS SEQUENCER

  logic              round_running;
  logic              round_next_buffer;
  round_job_t        round_job [2];
  logic [1:0]        round_tail_busy;    // steps of the buffer's job still below the read stage
  logic              fetch_valid;
  round_step_t       fetch_step;
  logic [3:0]        fetch_left;
  logic signed [5:0] fetch_column;
  logic              fetch_reads;        // the dispatched job reads buffer columns
  logic              round_stall;
  logic              fetch_advance;
  // verilator lint_off UNUSEDSIGNAL
  round_job_t        dispatch_job;
  // verilator lint_on UNUSEDSIGNAL

  assign fetch_advance = fetch_valid && !round_stall;
  assign round_start_buffer = round_next_buffer;
  assign round_start = buffer_full[round_next_buffer] && !round_tail_busy[round_next_buffer]
                    && (!round_running || (fetch_advance && fetch_step.top));
  assign dispatch_job = round_fields(buffer_job[round_next_buffer]);

  assign round_reading = round_running && fetch_reads;
  assign round_buffer = fetch_step.buffer;
  assign round_column = fetch_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_running <= 1'b0;
      round_next_buffer <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      if (round_start) begin
        fetch_valid <= 1'b1;
        round_running <= 1'b1;
        round_next_buffer <= !round_next_buffer;
      end else if (fetch_advance && fetch_step.top) begin
        fetch_valid <= 1'b0;
        round_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (round_start) begin
      fetch_step.buffer <= round_next_buffer;
      fetch_step.chunk <= dispatch_job.q_m1;
      fetch_step.shift <= dispatch_job.lead_bit;
      fetch_step.mask_bits <= dispatch_job.mask_bits;
      fetch_reads <= (dispatch_job.category != CAT_FIXED);
      fetch_left <= {1'b0, dispatch_job.q_m1} + 4'd1;
      fetch_column <= $signed({dispatch_job.lead_column[4], dispatch_job.lead_column})
                 + $signed({3'd0, dispatch_job.q_m1}) + 6'sd1;
      if (dispatch_job.category == CAT_FIXED) begin
        fetch_step.pre <= 1'b0;
        fetch_step.low <= 1'b0;
        fetch_step.top <= 1'b1;
        fetch_step.write <= 1'b0;
        fetch_step.finish <= 1'b1;
      end else begin
        fetch_step.pre <= 1'b1;
        fetch_step.low <= 1'b0;
        fetch_step.top <= 1'b0;
        fetch_step.write <= 1'b0;
        fetch_step.finish <= 1'b0;
      end
    end else if (fetch_advance) begin
      fetch_left <= fetch_left - 4'd1;
      fetch_column <= fetch_column - 6'sd1;
      fetch_step.pre <= 1'b0;
      fetch_step.low <= (fetch_left == {1'b0, round_job[fetch_step.buffer].q_m1} + 4'd1);
      fetch_step.top <= (fetch_left == 4'd1);
      fetch_step.write <= 1'b1;
      fetch_step.finish <= (fetch_left == 4'd1);
      fetch_step.chunk <= 3'({1'b0, round_job[fetch_step.buffer].q_m1} + 4'd1 - fetch_left);
    end
  end

  // ---------------------------------------------------------------------
  // ROUND PIPELINE

  logic              shift_valid;
  round_step_t       shift_step;
  logic [63:0]       shift_new;
  logic [63:0]       shift_held;
  logic              decide_valid;
  // verilator lint_off UNUSEDSIGNAL
  round_step_t       decide_step;
  round_step_t       increment_step;
  // verilator lint_on UNUSEDSIGNAL
  logic [63:0]       decide_chunk;
  logic              increment_valid;
  logic [63:0]       increment_word;
  logic [63:0]       increment_word_up;
  logic              increment_all_ones;
  logic              increment_round_up;
  logic [5:0]        increment_mask_bits;
  logic              round_carry;
  logic              pre_guard;
  logic              pre_rest;
  logic [63:0]       column_read;
  // verilator lint_off UNUSEDSIGNAL
  round_job_t        fetch_job;
  round_job_t        decide_job;
  round_job_t        increment_job;
  // verilator lint_on UNUSEDSIGNAL

  assign fetch_job = round_job[fetch_step.buffer];
  assign decide_job = round_job[decide_step.buffer];
  assign increment_job = round_job[increment_step.buffer];

  // buffer column at the read position
  always_comb begin
    column_read = 64'd0;
    if (fetch_column == -6'sd1) begin
      column_read = {63'd0, fetch_job.carry_bit};
    end else if ((fetch_column >= 6'sd0) && (fetch_column <= $signed({2'd0, fetch_job.low_column}))) begin
      if (fetch_column == 6'sd8) begin
        column_read = {column_eight[fetch_step.buffer], 61'd0};
      end else begin
        column_read = columns[fetch_step.buffer][fetch_column[2:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
      decide_valid <= 1'b0;
      increment_valid <= 1'b0;
    end else if (!round_stall) begin
      shift_valid <= fetch_valid;
      decide_valid <= shift_valid;
      increment_valid <= decide_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fetch_advance) begin
      shift_step <= fetch_step;
      shift_new <= column_read;
      shift_held <= fetch_step.pre ? 64'd0 : shift_new;
    end
  end

  // normalizing shift
  logic [63:0] round_chunk;

  assign round_chunk = 64'(({shift_new, shift_held} << shift_step.shift) >> 64);

  always_ff @(posedge gated_clk) begin
    if (shift_valid && !round_stall) begin
      decide_step <= shift_step;
      decide_chunk <= round_chunk;
    end
  end

  // rounding decision on the lowest chunk
  logic [63:0] low_mask;
  logic [63:0] guard_mask;
  logic [63:0] rest_mask;
  logic [63:0] lsb_mask;
  logic        lsb;
  logic        guard;
  logic        rest;
  logic        round_up;
  logic [63:0] decide_word;
  logic        edge_carry;
  category_t   decide_category;

  assign low_mask = ~(64'hFFFF_FFFF_FFFF_FFFF << decide_step.mask_bits);
  assign rest_mask = low_mask >> 1;
  assign guard_mask = low_mask ^ rest_mask;
  assign lsb_mask = {low_mask[62:0], 1'b1} ^ low_mask;
  assign lsb = |(decide_chunk & lsb_mask);
  assign guard = (decide_step.mask_bits == 6'd0) ? pre_guard : |(decide_chunk & guard_mask);
  assign rest = ((decide_step.mask_bits == 6'd0) ? pre_rest : (|(decide_chunk & rest_mask) | pre_guard | pre_rest))
              | decide_job.beyond;
  assign round_up = !decide_job.rmode && guard && (rest || lsb);

  // An edge result is settled at its lowest chunk, before any chunk is
  // written: the increment carries out of the top exactly when it rounds up
  // and every kept bit is one.
  assign edge_carry = decide_job.kept_ones && round_up;

  always_comb begin
    decide_category = decide_job.category;
    if (decide_step.low && (decide_job.category == CAT_EDGE_TOP)) begin
      decide_category = edge_carry ? CAT_FIXED : CAT_NORMAL;
    end else if (decide_step.low && (decide_job.category == CAT_EDGE_BOTTOM)) begin
      decide_category = edge_carry ? CAT_NORMAL : CAT_FIXED;
    end
  end

  always_comb begin
    if (decide_category == CAT_SATURATE) begin
      decide_word = decide_step.low ? ~low_mask : 64'hFFFF_FFFF_FFFF_FFFF;
    end else if (decide_step.low) begin
      decide_word = decide_chunk | low_mask;
    end else begin
      decide_word = decide_chunk;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (decide_valid && !round_stall) begin
      increment_step <= decide_step;
      increment_word <= decide_word;
      {increment_all_ones, increment_word_up} <= increment(decide_word);
      increment_round_up <= round_up && (decide_category != CAT_SATURATE);
      increment_mask_bits <= decide_step.mask_bits;
      if (decide_step.pre) begin
        pre_guard <= decide_chunk[63];
        pre_rest <= |decide_chunk[62:0];
      end
    end
  end

  // increment, the carry mux is the loop
  logic        increment_in;
  logic [63:0] increment_low_mask;
  logic        carry_out;
  logic [63:0] result_word;

  assign increment_in = increment_step.low ? increment_round_up : round_carry;
  assign increment_low_mask = increment_step.low ? ~(64'hFFFF_FFFF_FFFF_FFFF << increment_mask_bits) : 64'd0;
  assign carry_out = increment_in && increment_all_ones;

  // A carry out of the top chunk leaves every chunk zero and the value 2.0,
  // which is written as 1.0 with the exponent raised by one.
  always_comb begin
    if (increment_in) begin
      result_word = increment_word_up;
      if (increment_step.top && carry_out) begin
        result_word[63] = 1'b1;
      end
    end else begin
      result_word = increment_word & ~increment_low_mask;
    end
  end

  // ---------------------------------------------------------------------
  // WRITE-BACK AND COMPLETION

  // A skid register behind the write stage takes the one step that may
  // arrive while the write stage waits, so the round pipeline stalls on a
  // register and the grant only steers these two stages.
  typedef struct packed {
    logic        finish;
    logic [6:0]  addr;
    logic [63:0] data;
    logic        buffer;
    meta_t       meta;
    logic [4:0]  flags;
    logic [4:0]  tag;
    logic [4:0]  rd;
  } write_item_t;

  logic        write_valid;
  logic        write_outstanding;
  write_item_t write_item;
  logic [1:0]  write_req;
  logic        skid_valid;
  logic        skid_write;
  logic        skid_bank;
  write_item_t skid_item;
  write_item_t increment_item;
  logic        increment_out;
  logic        write_taken;
  meta_t       finish_meta;
  logic [4:0]  finish_flags;
  logic        increment_write;

  // A finishing step waits for an empty completion register, which keeps
  // done_ready out of the write stage's enables.
  assign write_taken = write_valid && (!write_outstanding || ((write_req & wr_gnt) != 2'b00)) && (!write_item.finish || !done_valid);
  assign round_stall = skid_valid;
  assign increment_write = increment_step.write && (increment_job.category != CAT_FIXED);
  assign increment_out = increment_valid && !skid_valid && (increment_write || increment_step.finish);

  // completion record of the top step
  always_comb begin
    finish_meta.sign = increment_job.sign;
    finish_meta.count_m1 = increment_job.q_m1;
    finish_meta.value_class = CLASS_NORMAL;
    finish_meta.exponent = carry_out ? increment_job.exp_result_up : increment_job.exp_result;
    finish_flags = 5'd0;
    finish_flags[FLAG_NX] = increment_job.inexact;
    if (increment_job.category == CAT_SATURATE) begin
      finish_meta.exponent = 20'(EXP_MAX);
      finish_flags = increment_job.fixed_flags;
    end else if (increment_job.category == CAT_FIXED) begin
      finish_meta.sign = increment_job.fixed_sign;
      finish_meta.value_class = increment_job.fixed_class;
      finish_meta.exponent = 20'd0;
      finish_flags = increment_job.fixed_flags;
    end
  end

  assign increment_item.finish = increment_step.finish;
  assign increment_item.addr = {increment_job.rd, increment_step.chunk[2:1]};
  assign increment_item.data = result_word;
  assign increment_item.buffer = increment_step.buffer;
  assign increment_item.meta = finish_meta;
  assign increment_item.flags = finish_flags;
  assign increment_item.tag = increment_job.tag;
  assign increment_item.rd = increment_job.rd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_outstanding <= 1'b0;
      write_req <= 2'b00;
      skid_valid <= 1'b0;
      skid_write <= 1'b0;
      skid_bank <= 1'b0;
      round_carry <= 1'b0;
      round_tail_busy <= 2'b00;
    end else begin
      if (!write_valid || write_taken) begin
        if (skid_valid) begin
          write_valid <= 1'b1;
          write_outstanding <= skid_write;
          write_req <= skid_write ? (skid_bank ? 2'b10 : 2'b01) : 2'b00;
          skid_valid <= 1'b0;
        end else begin
          write_valid <= increment_out;
          write_outstanding <= increment_out && increment_write;
          write_req <= (increment_out && increment_write) ? (increment_step.chunk[0] ? 2'b10 : 2'b01) : 2'b00;
        end
      end else begin
        if ((write_req & wr_gnt) != 2'b00) begin
          write_outstanding <= 1'b0;
          write_req <= 2'b00;
        end
        if (!skid_valid) begin
          skid_valid <= increment_out;
        end
      end
      if (!skid_valid) begin
        skid_write <= increment_write;
        skid_bank <= increment_step.chunk[0];
      end

      if (increment_valid && !round_stall && !increment_step.pre) begin
        round_carry <= carry_out;
      end
      if (round_start) begin
        round_tail_busy[round_next_buffer] <= 1'b1;
      end
      if (write_taken && write_item.finish) begin
        round_tail_busy[write_item.buffer] <= 1'b0;
      end
    end
  end

  // The skid register loads whenever it is empty, and counts as holding
  // a step only when the write stage could not take that step.
  always_ff @(posedge gated_clk) begin
    if (!write_valid || write_taken) begin
      write_item <= skid_valid ? skid_item : increment_item;
    end
    if (!skid_valid) begin
      skid_item <= increment_item;
    end
  end

  // round job copy, its inexact flag and the outcome of an edge result
  always_ff @(posedge gated_clk) begin
    if (round_start) begin
      round_job[round_next_buffer] <= round_fields(buffer_job[round_next_buffer]);
    end
    if (decide_valid && !round_stall && decide_step.low) begin
      round_job[decide_step.buffer].inexact <= (guard || rest) && (decide_category != CAT_SATURATE);
      round_job[decide_step.buffer].category <= decide_category;
      if (decide_job.category == CAT_EDGE_TOP) begin
        round_job[decide_step.buffer].fixed_class <= CLASS_INF;
        round_job[decide_step.buffer].fixed_sign <= decide_job.sign;
        round_job[decide_step.buffer].fixed_flags <= 5'b00101;
      end else if (decide_job.category == CAT_EDGE_BOTTOM) begin
        round_job[decide_step.buffer].fixed_class <= CLASS_ZERO;
        round_job[decide_step.buffer].fixed_sign <= decide_job.sign;
        round_job[decide_step.buffer].fixed_flags <= 5'b00011;
      end
    end
  end

  assign wr_req = write_req;
  assign wr_addr = {write_item.addr, write_item.addr};
  assign wr_data = {write_item.data, write_item.data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else if (write_taken && write_item.finish) begin
      done_valid <= 1'b1;
    end else if (done_ready) begin
      done_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_taken && write_item.finish) begin
      done_tag <= write_item.tag;
      done_rd <= write_item.rd;
      done_meta <= write_item.meta;
      done_flags <= write_item.flags;
    end
  end

  assign done_write = 1'b1;
  assign done_data = meta_word(done_meta);

  // ---------------------------------------------------------------------
  // SOURCE RELEASE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_a_valid <= 1'b0;
      release_b_valid <= 1'b0;
    end else begin
      release_a_valid <= (step_advance && request.release_a) || fin_checked;
      release_b_valid <= (step_advance && request.release_b) || fin_checked;
    end
  end

  always_ff @(posedge gated_clk) begin
    release_a_reg <= step_advance ? request.reg_a : job_ra;
    release_b_reg <= step_advance ? request.reg_b : job_rb;
  end

  // ---------------------------------------------------------------------
  // ACTIVITY

  assign busy = cmd_valid || order_valid || set_valid || request_valid || prepared_valid || sign_wait || rerun_pending
             || wait_valid || data_valid || operand_valid || add_valid || store_valid || run_valid || fin_valid
             || (buffer_full != 2'b00) || job_started || round_running || shift_valid || decide_valid
             || increment_valid || write_valid || skid_valid || done_valid || release_a_valid || release_b_valid;

endmodule
