// Chunk-serial multiplier with a column accumulator, product rounding and the divider.
module vpu_multiplier
  import vpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic issue_valid,
  output logic issue_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  issue_t issue,                       // chunk, rs1 and rs2 are not used
  /* verilator lint_on UNUSEDSIGNAL */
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
  output meta_t done_meta,
  output logic [4:0] done_flags,
  output logic [63:0] done_data,
  output logic busy
);

  // SIZES
  function automatic int gcd_of(int x, int y);
    int a;
    int b;
    int t;
    a = x;
    b = y;
    while (b != 0) begin
      t = a % b;
      a = b;
      b = t;
    end
    return a;
  endfunction

  localparam int B = MUL_B_WIDTH;

  localparam int ENTRIES = 9;                                 // p + 2 bits of a 512-bit division

  // Product bits left in the accumulator after the last product, for the shortest such tail.
  function automatic int least_tail();
    int least;
    least = 1024;
    for (int na = 1; na <= ENTRIES; na++) begin
      for (int nb = 1; nb <= ENTRIES; nb++) begin
        int last_column;
        last_column = (64 * (na - 1)) / B + (64 * nb + B - 1) / B - 1;
        if (64 * (na + nb) - B * last_column < least) begin
          least = 64 * (na + nb) - B * last_column;
        end
      end
    end
    return least;
  endfunction

  // The lowest bit that any job reads is that of a nine-chunk truncation one bit below the product
  // top, and it must not fall below the resolved columns kept in the product buffer.
  function automatic int pb_columns();
    return (ENTRIES * 64 + 1 - least_tail() + B - 1) / B;
  endfunction

  localparam int SHIFT_MAX = B - gcd_of(64, B);               // largest offset of a chunk in a column
  localparam int ROW_WIDTH = 64 + B + 2;                      // Booth rows are summed modulo this width
  localparam int ALIGN_WIDTH = 64 + B + SHIFT_MAX;
  localparam int ACC_WIDTH = ALIGN_WIDTH + 4;                 // nine products per column and the carry in
  localparam int PB_COLUMNS = pb_columns();
  localparam int PB_WIDTH = PB_COLUMNS * B;
  localparam int WIN_WORDS = (PB_WIDTH + ACC_WIDTH + 63) / 64;
  localparam int BOOTH_ROWS = B / 2 + 1;
  localparam int TREE_ROWS = BOOTH_ROWS + 1;                  // Booth rows and the sign constant

  localparam logic signed [21:0] EXP_MAX = 22'sd524287;
  localparam logic signed [21:0] EXP_MIN = -22'sd524288;

  function automatic int rows_after(int level);
    int n;
    n = TREE_ROWS;
    for (int l = 0; l < level; l++) begin
      n = 2 * (n / 3) + (n % 3);
    end
    return n;
  endfunction

  function automatic int tree_levels();
    int l;
    l = 0;
    while (rows_after(l) > 2) begin
      l++;
    end
    return l;
  endfunction

  function automatic int split_level();
    int l;
    l = 0;
    while (rows_after(l) > 3) begin
      l++;
    end
    return l;
  endfunction

  localparam int LEVELS = tree_levels();
  localparam int SPLIT = split_level();
  localparam int SPLIT_ROWS = rows_after(SPLIT);

  // Sum of the constant parts of every Booth row, so that each row can be added as a positive number.
  function automatic logic [ROW_WIDTH-1:0] booth_constant();
    logic [ROW_WIDTH-1:0] c;
    c = '0;
    for (int k = 0; k < BOOTH_ROWS; k++) begin
      c = c + (ROW_WIDTH'(1) << (65 + 2 * k));
    end
    return ~c + ROW_WIDTH'(1);
  endfunction

  localparam logic [ROW_WIDTH-1:0] BOOTH_CONSTANT = booth_constant();

  // COLUMN GEOMETRY
  function automatic logic [6:0] chunk_column(logic [3:0] index);
    logic [6:0] r;
    r = '0;
    for (int k = 0; k < 16; k++) begin
      if (index == 4'(k)) begin
        r = 7'((64 * k) / B);
      end
    end
    return r;
  endfunction

  function automatic logic [5:0] chunk_shift(logic [3:0] index);
    logic [5:0] r;
    r = '0;
    for (int k = 0; k < 16; k++) begin
      if (index == 4'(k)) begin
        r = 6'((64 * k) % B);
      end
    end
    return r;
  endfunction

  function automatic logic [6:0] slice_count(logic [3:0] count);
    logic [6:0] r;
    r = '0;
    for (int k = 0; k < 16; k++) begin
      if (count == 4'(k)) begin
        r = 7'((64 * k + B - 1) / B);
      end
    end
    return r;
  endfunction

  // Window position of the top product bit: the tail sits above PB_COLUMNS resolved columns.
  function automatic logic signed [11:0] top_position(logic [3:0] a_count, logic [3:0] b_count);
    logic signed [11:0] r;
    r = '0;
    for (int na = 1; na <= ENTRIES; na++) begin
      for (int nb = 1; nb <= ENTRIES; nb++) begin
        if (a_count == 4'(na) && b_count == 4'(nb)) begin
          r = 12'(64 * (na + nb) - B * ((64 * (na - 1)) / B + (64 * nb + B - 1) / B - 1) - 1 + PB_WIDTH);
        end
      end
    end
    return r;
  endfunction

  function automatic logic [3:0] clamp_entry(logic [3:0] index);
    return (index < 4'(ENTRIES)) ? index : 4'(ENTRIES - 1);
  endfunction

  // INTERNAL COMMANDS
  typedef enum logic [1:0] {
    JOB_RF  = 2'd0,                                          // round to the destination register
    JOB_BUF = 2'd1,                                          // truncate into an operand buffer
    JOB_CMP = 2'd2                                           // compare with operand buffer B
  } job_mode_t;

  typedef struct packed {
    job_mode_t mode;
    logic dest;
    logic negate;
    logic force_inc;
    logic signed [2:0] top_offset;
    logic [9:0] prec;
    logic [3:0] out_count;
    logic rmode;
    logic sign;
    logic signed [21:0] exp_base;
    logic [4:0] rd;
    logic [4:0] tag;
  } job_t;

  typedef struct packed {
    logic [3:0] a_count;
    logic [3:0] b_count;
    logic keep_a;
    logic keep_b;
    job_t job;
  } op_t;

  typedef enum logic [1:0] {
    FILL_ONE      = 2'd0,
    FILL_ONE_ULP  = 2'd1,
    FILL_ALL_ONES = 2'd2,
    FILL_SEED     = 2'd3
  } fill_t;

  // CLOCK GATE
  logic gated_clk;
  logic unit_idle;
  logic gate_enable;

  assign gate_enable = issue_valid | !unit_idle | !rst_n;

  vpu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ISSUE REGISTER
  // The command is decoded a cycle after issue, because its metadata comes through the sequencer's
  // register read. It stays in place until the next issue, which waits for a division or a special
  // result to finish, so the divider and the special result read it from here.
  logic issue_fire;
  logic cmd_valid;
  logic cmd_div;
  logic [4:0] cmd_rd;
  logic [4:0] cmd_ra;
  logic [4:0] cmd_rb;
  logic [4:0] cmd_tag;
  logic [8:0] cmd_prec_m1;
  logic cmd_rmode;
  meta_t cmd_meta_a;
  meta_t cmd_meta_b;
  issue_t cmd;

  assign issue_fire = issue_valid & issue_ready;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= issue_fire;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue_fire) begin
      cmd_div <= (issue.op == OP_DIV);
      cmd_rd <= issue.rd;
      cmd_ra <= issue.ra;
      cmd_rb <= issue.rb;
      cmd_tag <= issue.tag;
      cmd_prec_m1 <= issue.prec_m1;
      cmd_rmode <= issue.rmode;
      cmd_meta_a <= issue.meta_a;
      cmd_meta_b <= issue.meta_b;
    end
  end

  always_comb begin
    cmd = '0;
    cmd.op = cmd_div ? OP_DIV : OP_MUL;
    cmd.rd = cmd_rd;
    cmd.ra = cmd_ra;
    cmd.rb = cmd_rb;
    cmd.tag = cmd_tag;
    cmd.prec_m1 = cmd_prec_m1;
    cmd.rmode = cmd_rmode;
    cmd.meta_a = cmd_meta_a;
    cmd.meta_b = cmd_meta_b;
  end

  // COMMAND DECODE
  logic cmd_special;
  logic [3:0] cmd_a_count;
  logic [3:0] cmd_b_count;
  logic [3:0] cmd_out_count;
  logic cmd_sign;
  meta_t special_meta;
  logic [4:0] special_flags;

  assign cmd_a_count = {1'b0, cmd.meta_a.count_m1} + 4'd1;
  assign cmd_b_count = {1'b0, cmd.meta_b.count_m1} + 4'd1;
  assign cmd_out_count = {1'b0, cmd.prec_m1[8:6]} + 4'd1;
  assign cmd_sign = cmd.meta_a.sign ^ cmd.meta_b.sign;
  assign cmd_special = (cmd.meta_a.value_class != CLASS_NORMAL) || (cmd.meta_b.value_class != CLASS_NORMAL);

  always_comb begin
    value_class_t ca;
    value_class_t cb;
    ca = cmd.meta_a.value_class;
    cb = cmd.meta_b.value_class;
    special_meta = '0;
    special_meta.count_m1 = cmd.prec_m1[8:6];
    special_meta.sign = cmd_sign;
    special_flags = '0;
    if (ca == CLASS_NAN || cb == CLASS_NAN) begin
      special_meta.value_class = CLASS_NAN;
    end else if (!cmd_div) begin
      if ((ca == CLASS_ZERO && cb == CLASS_INF) || (ca == CLASS_INF && cb == CLASS_ZERO)) begin
        special_meta.value_class = CLASS_NAN;
        special_flags[FLAG_NV] = 1'b1;
      end else if (ca == CLASS_INF || cb == CLASS_INF) begin
        special_meta.value_class = CLASS_INF;
      end else begin
        special_meta.value_class = CLASS_ZERO;
      end
    end else begin
      if ((ca == CLASS_ZERO && cb == CLASS_ZERO) || (ca == CLASS_INF && cb == CLASS_INF)) begin
        special_meta.value_class = CLASS_NAN;
        special_flags[FLAG_NV] = 1'b1;
      end else if (cb == CLASS_ZERO) begin
        special_meta.value_class = CLASS_INF;
        special_flags[FLAG_DZ] = (ca == CLASS_NORMAL);
      end else if (ca == CLASS_INF) begin
        special_meta.value_class = CLASS_INF;
      end else begin
        special_meta.value_class = CLASS_ZERO;
      end
    end
    if (special_meta.value_class == CLASS_NAN) begin
      special_meta.sign = 1'b0;
    end
  end

  // DIVIDER INTERFACE
  logic div_start;
  logic div_busy;
  logic div_flush_b;
  logic div_fetch_valid;
  logic div_fetch_copy;
  logic [3:0] div_fetch_count;
  logic div_fetch_release;
  logic div_fill_valid;
  logic [1:0] div_fill_pattern;
  logic [3:0] div_fill_count;
  logic [15:0] div_seed;
  logic div_op_valid;
  logic [3:0] div_op_a_count;
  logic [3:0] div_op_b_count;
  logic div_op_keep_a;
  logic div_op_keep_b;
  logic [1:0] div_job_mode;
  logic div_job_dest;
  logic div_job_negate;
  logic div_job_force_inc;
  logic [2:0] div_job_top_offset;
  logic [9:0] div_job_prec;
  logic [3:0] div_job_out_count;
  logic div_job_rmode;
  logic div_job_sign;
  logic [21:0] div_job_exp_base;
  logic [4:0] div_job_rd;
  logic [4:0] div_job_tag;
  logic [4:0] div_ra;
  logic [4:0] div_rb;
  logic mul_idle;
  logic cmp_valid;
  logic cmp_negative;
  logic cmp_zero;
  logic [7:0] seed_index;

  assign div_start = cmd_valid & cmd_div & !cmd_special;

  vpu_divider u_divider (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .start              (div_start),
    .command            (cmd),
    .mul_idle           (mul_idle),
    .cmp_valid          (cmp_valid),
    .cmp_negative       (cmp_negative),
    .cmp_zero           (cmp_zero),
    .seed_index         (seed_index),
    .busy               (div_busy),
    .ra                 (div_ra),
    .rb                 (div_rb),
    .flush_b            (div_flush_b),
    .fetch_valid        (div_fetch_valid),
    .fetch_copy         (div_fetch_copy),
    .fetch_count        (div_fetch_count),
    .fetch_release      (div_fetch_release),
    .fill_valid         (div_fill_valid),
    .fill_pattern       (div_fill_pattern),
    .fill_count         (div_fill_count),
    .seed               (div_seed),
    .op_valid           (div_op_valid),
    .op_a_count         (div_op_a_count),
    .op_b_count         (div_op_b_count),
    .op_keep_a          (div_op_keep_a),
    .op_keep_b          (div_op_keep_b),
    .job_mode           (div_job_mode),
    .job_dest           (div_job_dest),
    .job_negate         (div_job_negate),
    .job_force_inc      (div_job_force_inc),
    .job_top_offset     (div_job_top_offset),
    .job_prec           (div_job_prec),
    .job_out_count      (div_job_out_count),
    .job_rmode          (div_job_rmode),
    .job_sign           (div_job_sign),
    .job_exp_base       (div_job_exp_base),
    .job_rd             (div_job_rd),
    .job_tag            (div_job_tag)
  );

  // FETCH REQUESTS
  logic [1:0] fetch_start;
  logic [1:0][4:0] fetch_start_reg;
  logic [1:0][3:0] fetch_start_count;
  logic fetch_start_to_b;                                     // copy A loads buffer B
  logic [1:0] fetch_start_release;

  always_comb begin
    fetch_start = '0;
    fetch_start_reg = '0;
    fetch_start_count = '0;
    fetch_start_to_b = 1'b0;
    fetch_start_release = '0;
    if (cmd_valid && !cmd_div && !cmd_special) begin
      fetch_start = 2'b11;
      fetch_start_reg[0] = cmd.ra;
      fetch_start_reg[1] = cmd.rb;
      fetch_start_count[0] = cmd_a_count;
      fetch_start_count[1] = cmd_b_count;
      fetch_start_release = 2'b11;
    end else if (div_fetch_valid) begin
      fetch_start[div_fetch_copy] = 1'b1;
      fetch_start_reg[div_fetch_copy] = div_fetch_copy ? div_rb : div_ra;
      fetch_start_count[div_fetch_copy] = div_fetch_count;
      fetch_start_to_b = 1'b1;
      fetch_start_release[div_fetch_copy] = div_fetch_release;
    end
  end

  // FETCH ENGINES
  // Copy A feeds engine 0 and copy B engine 1. Bank k reads chunks k, k + 2, and so on, so only the
  // line of a chunk is kept. Copy B always loads buffer B, and copy A loads buffer A for a multiply
  // and buffer B for the divider.
  logic [1:0] fetch_active;
  logic [1:0][4:0] fetch_reg;
  logic [1:0][3:0] fetch_count;
  logic fetch_to_b;
  logic [1:0] fetch_release;
  logic [1:0][1:0][2:0] fetch_line;
  logic [1:0][1:0] fetch_req;
  logic [1:0][1:0] fetch_gnt;
  logic [1:0][1:0][63:0] fetch_data;
  logic [1:0][1:0] land1_valid;
  logic [1:0][1:0][2:0] land1_line;
  logic land1_to_b;
  logic [1:0][1:0] land2_valid;
  logic [1:0][1:0][2:0] land2_line;
  logic land2_to_b;
  logic [1:0] fetch_finish;
  logic [1:0][ENTRIES-1:0] loaded;

  assign fetch_gnt[0] = rd_a_gnt & fetch_req[0];
  assign fetch_gnt[1] = rd_b_gnt & fetch_req[1];
  assign fetch_data[0] = rd_a_data;
  assign fetch_data[1] = rd_b_data;
  assign rd_a_req = fetch_req[0];
  assign rd_b_req = fetch_req[1];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      rd_a_addr[bank] = {fetch_reg[0], fetch_line[0][bank][1:0]};
      rd_b_addr[bank] = {fetch_reg[1], fetch_line[1][bank][1:0]};
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      logic [1:0][3:0] next_index;
      logic [1:0] more;
      logic active;
      logic to_b;
      for (int bank = 0; bank < 2; bank++) begin
        next_index[bank] = {fetch_line[copy][bank], 1'(bank)} + (fetch_gnt[copy][bank] ? 4'd2 : 4'd0);
      end
      if (!rst_n) begin
        fetch_active[copy] <= 1'b0;
        fetch_req[copy] <= '0;
        fetch_finish[copy] <= 1'b0;
        land1_valid[copy] <= '0;
        land2_valid[copy] <= '0;
      end else begin
        active = fetch_active[copy];
        if (fetch_start[copy]) begin
          active = 1'b1;
          next_index[0] = 4'd0;
          next_index[1] = 4'd1;
          fetch_reg[copy] <= fetch_start_reg[copy];
          fetch_count[copy] <= fetch_start_count[copy];
          fetch_release[copy] <= fetch_start_release[copy];
        end
        for (int bank = 0; bank < 2; bank++) begin
          more[bank] = next_index[bank] < (fetch_start[copy] ? fetch_start_count[copy] : fetch_count[copy]);
        end
        if (active && !more[0] && !more[1]) begin
          active = 1'b0;
        end
        fetch_finish[copy] <= fetch_active[copy] && !active && !fetch_start[copy];
        fetch_active[copy] <= active;
        to_b = (copy == 1) || (fetch_start[copy] ? fetch_start_to_b : fetch_to_b);
        for (int bank = 0; bank < 2; bank++) begin
          fetch_line[copy][bank] <= next_index[bank][3:1];
          fetch_req[copy][bank] <= active && more[bank] && !loaded[to_b][clamp_entry(next_index[bank])];
          land1_valid[copy][bank] <= fetch_gnt[copy][bank];
          land2_valid[copy][bank] <= land1_valid[copy][bank];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fetch_start[0]) begin
      fetch_to_b <= fetch_start_to_b;
    end
    land1_line <= fetch_line;
    land1_to_b <= fetch_to_b;
    land2_line <= land1_line;
    land2_to_b <= land1_to_b;
  end

  // SOURCE RELEASE
  logic release_special;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      release_a_valid <= 1'b0;
      release_b_valid <= 1'b0;
      release_a_reg <= '0;
      release_b_reg <= '0;
    end else begin
      release_a_valid <= release_special | (fetch_finish[0] & fetch_release[0]);
      release_b_valid <= release_special | (fetch_finish[1] & fetch_release[1]);
      release_a_reg <= release_special ? cmd.ra : fetch_reg[0];
      release_b_reg <= release_special ? cmd.rb : fetch_reg[1];
    end
  end

  // OPERAND BUFFERS
  logic [1:0][ENTRIES-1:0][63:0] operand;
  logic [1:0][ENTRIES-1:0] loaded_set;
  logic [1:0][ENTRIES-1:0] loaded_clear;
  logic [1:0][ENTRIES-1:0] write_enable;
  logic [1:0][ENTRIES-1:0][63:0] write_data;

  // FILL
  logic fill_active;
  fill_t fill_pattern;
  logic [3:0] fill_count;
  logic fill_do;
  logic [ENTRIES-1:0] fill_mask;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fill_mask[e] = 4'(e) < fill_count;
    end
    fill_do = fill_active && ((loaded[fill_pattern == FILL_SEED ? 0 : 1] & fill_mask) == '0);
    if (fill_pattern == FILL_SEED && !loaded[1][{1'b0, cmd.meta_b.count_m1}]) begin
      fill_do = 1'b0;
    end
  end

  assign seed_index = operand[1][{1'b0, cmd.meta_b.count_m1}][62:55];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
    end else begin
      if (div_fill_valid) begin
        fill_active <= 1'b1;
        fill_pattern <= fill_t'(div_fill_pattern);
        fill_count <= div_fill_count;
      end else if (fill_do) begin
        fill_active <= 1'b0;
      end
    end
  end

  // ROUND STAGE BUFFER PORT
  logic round_buf_write;
  logic round_buf_dest;
  logic [3:0] round_buf_entry;
  logic [63:0] round_buf_data;
  logic round_cmp_free;

  // M0 FREE PORT
  logic [ENTRIES-1:0] m0_free_a;
  logic [ENTRIES-1:0] m0_free_b;

  always_comb begin
    write_enable = '0;
    write_data = operand;
    loaded_set = '0;
    loaded_clear = '0;
    for (int copy = 0; copy < 2; copy++) begin
      for (int bank = 0; bank < 2; bank++) begin
        logic to_b;
        logic [3:0] entry;
        to_b = (copy == 1) || land2_to_b;
        entry = {land2_line[copy][bank], 1'(bank)};
        if (land2_valid[copy][bank]) begin
          write_enable[to_b][entry] = 1'b1;
          write_data[to_b][entry] = fetch_data[copy][bank];
          loaded_set[to_b][entry] = 1'b1;
        end
      end
    end
    if (fill_do) begin
      if (fill_pattern == FILL_SEED) begin
        write_enable[0][0] = 1'b1;
        write_data[0][0] = {div_seed, 48'd0};
        loaded_set[0][0] = 1'b1;
      end else begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (fill_mask[e]) begin
            write_enable[1][e] = 1'b1;
            loaded_set[1][e] = 1'b1;
            if (fill_pattern == FILL_ALL_ONES) begin
              write_data[1][e] = '1;
            end else begin
              write_data[1][e] = '0;
              if (4'(e) == fill_count - 4'd1) begin
                write_data[1][e][63] = 1'b1;
              end
              if (e == 0 && fill_pattern == FILL_ONE_ULP) begin
                write_data[1][e][0] = 1'b1;
              end
            end
          end
        end
      end
    end
    if (round_buf_write) begin
      write_enable[round_buf_dest][round_buf_entry] = 1'b1;
      write_data[round_buf_dest][round_buf_entry] = round_buf_data;
      loaded_set[round_buf_dest][round_buf_entry] = 1'b1;
    end
    loaded_clear[0] = m0_free_a;
    loaded_clear[1] = m0_free_b;
    if (round_cmp_free || div_flush_b) begin
      loaded_clear[1] = '1;
    end
  end

`ifdef VPU_LOW_POWER
  // One gate for each 64-bit entry, which loads in a few cycles of a multiply.
  for (genvar copy = 0; copy < 2; copy++) begin : g_operand_copy
    for (genvar e = 0; e < ENTRIES; e++) begin : g_operand_entry
      logic entry_clk;

      vpu_clock_gate u_entry_gate (
        .clk         (gated_clk),
        .enable      (write_enable[copy][e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        operand[copy][e] <= write_data[copy][e];
      end

      // The entry loads where the hold multiplexer it replaces did, and holds otherwise.
      assert property (@(posedge clk) gate_enable && write_enable[copy][e]
                       |=> operand[copy][e] == $past(write_data[copy][e]));
      assert property (@(posedge clk) !write_enable[copy][e] |=> $stable(operand[copy][e]));
    end
  end
`else
  always_ff @(posedge gated_clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (write_enable[copy][e]) begin
          operand[copy][e] <= write_data[copy][e];
        end
      end
    end
  end
`endif

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      loaded <= '0;
    end else begin
      loaded <= (loaded & ~loaded_clear) | loaded_set;
    end
  end

  // OPERATION QUEUE
  logic op_push;
  op_t op_new;
  logic op_cur_valid;
  op_t op_cur;
  logic op_next_valid;
  op_t op_next;
  logic m0_fire;
  logic m0_last;

  always_comb begin
    op_push = 1'b0;
    op_new = '0;
    if (cmd_valid && !cmd_div && !cmd_special) begin
      op_push = 1'b1;
      op_new.a_count = cmd_a_count;
      op_new.b_count = cmd_b_count;
      op_new.job.mode = JOB_RF;
      op_new.job.prec = {1'b0, cmd.prec_m1} + 10'd1;
      op_new.job.out_count = cmd_out_count;
      op_new.job.rmode = cmd.rmode;
      op_new.job.sign = cmd_sign;
      op_new.job.exp_base = 22'(signed'(cmd.meta_a.exponent)) + 22'(signed'(cmd.meta_b.exponent)) + 22'sd1;
      op_new.job.rd = cmd.rd;
      op_new.job.tag = cmd.tag;
    end else if (div_op_valid) begin
      op_push = 1'b1;
      op_new.a_count = div_op_a_count;
      op_new.b_count = div_op_b_count;
      op_new.keep_a = div_op_keep_a;
      op_new.keep_b = div_op_keep_b;
      op_new.job.mode = job_mode_t'(div_job_mode);
      op_new.job.dest = div_job_dest;
      op_new.job.negate = div_job_negate;
      op_new.job.force_inc = div_job_force_inc;
      op_new.job.top_offset = div_job_top_offset;
      op_new.job.prec = div_job_prec;
      op_new.job.out_count = div_job_out_count;
      op_new.job.rmode = div_job_rmode;
      op_new.job.sign = div_job_sign;
      op_new.job.exp_base = div_job_exp_base;
      op_new.job.rd = div_job_rd;
      op_new.job.tag = div_job_tag;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      op_cur_valid <= 1'b0;
      op_next_valid <= 1'b0;
    end else begin
      if (m0_fire && m0_last) begin
        if (op_next_valid) begin
          op_cur <= op_next;
          op_next_valid <= op_push;
          op_next <= op_new;
        end else begin
          op_cur_valid <= op_push;
          op_cur <= op_new;
        end
      end else if (op_push) begin
        if (!op_cur_valid) begin
          op_cur_valid <= 1'b1;
          op_cur <= op_new;
        end else begin
          op_next_valid <= 1'b1;
          op_next <= op_new;
        end
      end
    end
  end

  // M0 PRODUCT SCHEDULE
  // Products are taken column by column, chunk i of A with slice j of B where column = f(i) + j.
  logic [6:0] m0_column;
  logic [3:0] m0_index;
  logic [3:0] m0_low;
  logic m0_started;
  logic m0_slot;
  logic [1:0] slot_full;
  logic [6:0] m0_slices;
  logic [6:0] m0_slice;
  logic [9:0] m0_bit;
  logic [3:0] m0_entry_lo;
  logic [3:0] m0_entry_hi;
  logic m0_need_hi;
  logic m0_ready;
  logic m0_more_in_column;
  logic m0_column_start;
  logic [3:0] m0_free_limit;
  logic [63:0] m0_slice_lo;
  logic [63:0] m0_slice_hi;
  logic [B-1:0] m0_b;

  always_comb begin
    logic [9:0] free_bit;
    m0_slices = slice_count(op_cur.b_count);
    m0_slice = m0_column - chunk_column(m0_index);
    m0_bit = 10'(m0_slice) * 10'(B);
    m0_entry_lo = m0_bit[9:6];
    m0_entry_hi = 4'((m0_bit + 10'(B - 1)) >> 6);
    m0_need_hi = (m0_entry_hi != m0_entry_lo) && (m0_entry_hi < op_cur.b_count);
    m0_ready = op_cur_valid
             && loaded[0][clamp_entry(m0_index)]
             && loaded[1][clamp_entry(m0_entry_lo)]
             && (!m0_need_hi || loaded[1][clamp_entry(m0_entry_hi)])
             && (m0_started || !slot_full[m0_slot]);
    m0_fire = m0_ready;
    m0_last = (m0_index == op_cur.a_count - 4'd1) && (m0_slice == m0_slices - 7'd1);
    m0_more_in_column = (m0_index + 4'd1 < op_cur.a_count) && (chunk_column(m0_index + 4'd1) <= m0_column);
    m0_column_start = (m0_index == m0_low);
    m0_slice_lo = operand[1][clamp_entry(m0_entry_lo)];
    m0_slice_hi = m0_need_hi ? operand[1][clamp_entry(m0_entry_hi)] : 64'd0;
    m0_b = B'({m0_slice_hi, m0_slice_lo} >> m0_bit[5:0]);

    // An entry of B is free once the last chunk of A has passed every slice that touches it.
    free_bit = (10'(m0_slice) + 10'd1) * 10'(B);
    m0_free_limit = 4'(free_bit >> 6);
    if (m0_last || m0_free_limit > op_cur.b_count) begin
      m0_free_limit = op_cur.b_count;
    end
    m0_free_a = '0;
    m0_free_b = '0;
    if (m0_fire && !op_cur.keep_a && m0_slice == m0_slices - 7'd1) begin
      m0_free_a[m0_index] = 1'b1;
    end
    if (m0_fire && !op_cur.keep_b && m0_index == op_cur.a_count - 4'd1) begin
      for (int e = 0; e < ENTRIES; e++) begin
        m0_free_b[e] = (4'(e) >= m0_entry_lo) && (4'(e) < m0_free_limit);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      m0_column <= '0;
      m0_index <= '0;
      m0_low <= '0;
      m0_started <= 1'b0;
      m0_slot <= 1'b0;
    end else if (m0_fire) begin
      if (m0_last) begin
        m0_column <= '0;
        m0_index <= '0;
        m0_low <= '0;
        m0_started <= 1'b0;
        m0_slot <= !m0_slot;
      end else begin
        m0_started <= 1'b1;
        if (m0_more_in_column) begin
          m0_index <= m0_index + 4'd1;
        end else begin
          logic [3:0] low;
          low = m0_low;
          if (m0_column - chunk_column(m0_low) == m0_slices - 7'd1) begin
            low = m0_low + 4'd1;
          end
          m0_column <= m0_column + 7'd1;
          m0_low <= low;
          m0_index <= low;
        end
      end
    end
  end

  // PRODUCT SLOTS
  logic [1:0] slot_ready;
  job_t [1:0] slot_job;
  logic [1:0][3:0] slot_a_count;
  logic [1:0][3:0] slot_b_count;

  // M1 BOOTH RECODING AND FIRST COMPRESSION
  logic m1_valid;
  logic [63:0] m1_a;
  logic [B-1:0] m1_b;
  logic m1_first;
  logic m1_column_start;
  logic m1_last;
  logic m1_slot;
  logic [3:0] m1_index;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= m0_fire;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (m0_fire) begin
      m1_a <= operand[0][clamp_entry(m0_index)];
      m1_b <= m0_b;
      m1_first <= !m0_started;
      m1_column_start <= m0_column_start;
      m1_last <= m0_last;
      m1_slot <= m0_slot;
      m1_index <= m0_index;
    end
  end

  logic [TREE_ROWS-1:0][ROW_WIDTH-1:0] booth_row;

  always_comb begin
    logic [B+1:0] bits;
    bits = {2'b00, m1_b};
    for (int k = 0; k < BOOTH_ROWS; k++) begin
      logic low;
      logic one;
      logic two;
      logic negative;
      logic [65:0] magnitude;
      logic [65:0] row;
      logic [ROW_WIDTH-1:0] placed;
      low = (k == 0) ? 1'b0 : bits[2*k-1];
      one = bits[2*k] ^ low;
      two = (bits[2*k+1] & !bits[2*k] & !low) | (!bits[2*k+1] & bits[2*k] & low);
      negative = bits[2*k+1];
      magnitude = one ? {2'b00, m1_a} : (two ? {1'b0, m1_a, 1'b0} : 66'd0);
      row = magnitude ^ {66{negative}};
      placed = ROW_WIDTH'({!row[65], row[64:0]}) << (2 * k);
      if (k > 0) begin
        placed[2*k-2] = bits[2*k-1];
      end
      booth_row[k] = placed;
    end
    booth_row[TREE_ROWS-1] = BOOTH_CONSTANT;
  end

  // One level of carry-save adders over the first n rows.
  function automatic logic [TREE_ROWS-1:0][ROW_WIDTH-1:0] compress(logic [TREE_ROWS-1:0][ROW_WIDTH-1:0] rows, int n);
    logic [TREE_ROWS-1:0][ROW_WIDTH-1:0] out;
    out = '0;
    for (int g = 0; g < n / 3; g++) begin
      logic [ROW_WIDTH-1:0] x;
      logic [ROW_WIDTH-1:0] y;
      logic [ROW_WIDTH-1:0] z;
      x = rows[3*g];
      y = rows[3*g+1];
      z = rows[3*g+2];
      out[2*g] = x ^ y ^ z;
      out[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end
    for (int r = 0; r < n % 3; r++) begin
      out[2*(n/3)+r] = rows[3*(n/3)+r];
    end
    return out;
  endfunction

  logic [TREE_ROWS-1:0][ROW_WIDTH-1:0] m1_tree;
  logic [SPLIT_ROWS-1:0][ROW_WIDTH-1:0] m2_rows;
  logic [TREE_ROWS-1:0][ROW_WIDTH-1:0] m2_tree;

  always_comb begin
    m1_tree = booth_row;
    for (int level = 0; level < SPLIT; level++) begin
      m1_tree = compress(m1_tree, rows_after(level));
    end
  end

  always_comb begin
    m2_tree = '0;
    for (int r = 0; r < SPLIT_ROWS; r++) begin
      m2_tree[r] = m2_rows[r];
    end
    for (int level = SPLIT; level < LEVELS; level++) begin
      m2_tree = compress(m2_tree, rows_after(level));
    end
  end

  // M2 FINAL COMPRESSION AND CARRY-PROPAGATE ADD
  // The product is resolved before the accumulator. Booth rows only sum correctly modulo
  // 2^ROW_WIDTH, and a carry-save pair that wrapped cannot be shifted right by a column, so
  // M3 adds a plain product with one 3:2 row.
  logic m2_valid;
  logic m2_first;
  logic m2_column_start;
  logic m2_last;
  logic m2_slot;
  logic [3:0] m2_index;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (m1_valid) begin
      for (int r = 0; r < SPLIT_ROWS; r++) begin
        m2_rows[r] <= m1_tree[r];
      end
      m2_first <= m1_first;
      m2_column_start <= m1_column_start;
      m2_last <= m1_last;
      m2_slot <= m1_slot;
      m2_index <= m1_index;
    end
  end

  logic [63+B:0] m2_sum;
  logic [ALIGN_WIDTH-1:0] m2_product;

  assign m2_sum = (64 + B)'(m2_tree[0] + m2_tree[1]);
  assign m2_product = ALIGN_WIDTH'(m2_sum) << chunk_shift(m2_index);

  // M3 COLUMN ACCUMULATOR
  logic m3_valid;
  logic [ALIGN_WIDTH-1:0] m3_product;
  logic m3_first;
  logic m3_column_start;
  logic m3_last;
  logic m3_slot;
  logic [ACC_WIDTH-1:0] acc_sum;
  logic [ACC_WIDTH-1:0] acc_carry;
  logic acc_final;
  logic acc_slot;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      m3_valid <= 1'b0;
    end else begin
      m3_valid <= m2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (m2_valid) begin
      m3_product <= m2_product;
      m3_first <= m2_first;
      m3_column_start <= m2_column_start;
      m3_last <= m2_last;
      m3_slot <= m2_slot;
    end
  end

  logic [ACC_WIDTH-1:0] acc_in_sum;
  logic [ACC_WIDTH-1:0] acc_in_carry;
  logic [ACC_WIDTH-1:0] acc_add;

  always_comb begin
    acc_in_sum = acc_sum;
    acc_in_carry = acc_carry;
    if (m3_first) begin
      acc_in_sum = '0;
      acc_in_carry = '0;
    end else if (m3_column_start) begin
      acc_in_sum = acc_sum >> B;
      acc_in_carry = acc_carry >> B;
    end
    acc_add = ACC_WIDTH'(m3_product);
  end

  always_ff @(posedge gated_clk) begin
    if (m3_valid) begin
      acc_sum <= acc_in_sum ^ acc_in_carry ^ acc_add;
      acc_carry <= ((acc_in_sum & acc_in_carry) | (acc_in_sum & acc_add) | (acc_in_carry & acc_add)) << 1;
      acc_slot <= m3_slot;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      acc_final <= 1'b0;
    end else begin
      acc_final <= m3_valid & m3_last;
    end
  end

  // M4 COLUMN RESOLVE
  // The finished column is added straight from the accumulator flops in the cycle that shifts it out.
  logic column_done;
  logic [B:0] column_total0;
  logic [B:0] column_total1;
  logic [1:0] column_carry;
  logic [B-1:0] column_bits;
  logic column_carry_out;

  assign column_done = m3_valid & m3_column_start & !m3_first;
  assign column_total0 = {1'b0, acc_sum[B-1:0]} + {1'b0, acc_carry[B-1:0]};
  assign column_total1 = {1'b0, acc_sum[B-1:0]} + {1'b0, acc_carry[B-1:0]} + {{B{1'b0}}, 1'b1};
  assign column_bits = column_carry[m3_slot] ? column_total1[B-1:0] : column_total0[B-1:0];
  assign column_carry_out = column_carry[m3_slot] ? column_total1[B] : column_total0[B];

  // PRODUCT BUFFER
  logic [1:0][PB_WIDTH-1:0] product;
  logic [1:0] product_sticky;
  logic [1:0][ACC_WIDTH-1:0] tail;
  logic tail_carry_in;
  logic slot_release;
  logic release_slot;
  logic round_slot;
  logic slot_open;

  assign slot_open = m0_fire & !m0_started;

  // The carry into the tail takes bit 0 of the carry row, which is always zero.
  assign tail_carry_in = column_carry[acc_slot];

`ifdef VPU_LOW_POWER
  // Each slot's product, job and tail load only when the slot opens or takes a column.
  for (genvar s = 0; s < 2; s++) begin : g_product_slot
    logic slot_start;
    logic slot_column;
    logic slot_clk;
    logic tail_clk;

    assign slot_start = slot_open && m0_slot == 1'(s);
    assign slot_column = column_done && m3_slot == 1'(s);

    vpu_clock_gate u_slot_gate (
      .clk         (gated_clk),
      .enable      (slot_start | slot_column),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    vpu_clock_gate u_tail_gate (
      .clk         (gated_clk),
      .enable      (acc_final && acc_slot == 1'(s)),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_start) begin
        product[s] <= '0;
        product_sticky[s] <= 1'b0;
        column_carry[s] <= 1'b0;
        slot_job[s] <= op_cur.job;
        slot_a_count[s] <= op_cur.a_count;
        slot_b_count[s] <= op_cur.b_count;
      end else begin
        product[s] <= {column_bits, product[s][PB_WIDTH-1:B]};
        product_sticky[s] <= product_sticky[s] | (|product[s][B-1:0]);
        column_carry[s] <= column_carry_out;
      end
    end

    always_ff @(posedge tail_clk) begin
      tail[s] <= acc_sum + {acc_carry[ACC_WIDTH-1:1], tail_carry_in};
    end

    // The slot and its tail load where the hold multiplexers they replace did, on a cycle of the unit's clock, and
    // hold otherwise. The conditions are written out with the slot's index rather than by the loop's own names
    // slot_start and slot_column: sign-off's bench simulator keeps one delayed copy of an expression that reads the
    // same names in every pass of a loop, so that slot 1 would be checked against slot 0's condition.
    assert property (@(posedge clk) gate_enable && slot_open && m0_slot == 1'(s)
                     |=> product[s] == '0 && !product_sticky[s] && !column_carry[s]
                         && slot_job[s] == $past(op_cur.job) && slot_a_count[s] == $past(op_cur.a_count)
                         && slot_b_count[s] == $past(op_cur.b_count));
    assert property (@(posedge clk) gate_enable && column_done && m3_slot == 1'(s) && !(slot_open && m0_slot == 1'(s))
                     |=> {product[s], product_sticky[s], column_carry[s], slot_job[s], slot_a_count[s], slot_b_count[s]}
                         == $past({column_bits, product[s][PB_WIDTH-1:B], product_sticky[s] | (|product[s][B-1:0]),
                                   column_carry_out, slot_job[s], slot_a_count[s], slot_b_count[s]}));
    assert property (@(posedge clk) !(gate_enable && (slot_open && m0_slot == 1'(s) || column_done && m3_slot == 1'(s)))
                     |=> $stable({product[s], product_sticky[s], column_carry[s], slot_job[s], slot_a_count[s],
                                  slot_b_count[s]}));
    assert property (@(posedge clk) gate_enable && acc_final && acc_slot == 1'(s)
                     |=> tail[s] == $past(acc_sum + {acc_carry[ACC_WIDTH-1:1], tail_carry_in}));
    assert property (@(posedge clk) !(gate_enable && acc_final && acc_slot == 1'(s)) |=> $stable(tail[s]));
  end
`else
  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (slot_open && m0_slot == 1'(s)) begin
        product[s] <= '0;
        product_sticky[s] <= 1'b0;
        column_carry[s] <= 1'b0;
        slot_job[s] <= op_cur.job;
        slot_a_count[s] <= op_cur.a_count;
        slot_b_count[s] <= op_cur.b_count;
      end else if (column_done && m3_slot == 1'(s)) begin
        product[s] <= {column_bits, product[s][PB_WIDTH-1:B]};
        product_sticky[s] <= product_sticky[s] | (|product[s][B-1:0]);
        column_carry[s] <= column_carry_out;
      end
      if (acc_final && acc_slot == 1'(s)) begin
        tail[s] <= acc_sum + {acc_carry[ACC_WIDTH-1:1], tail_carry_in};
      end
    end
  end
`endif

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      slot_ready <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_open && m0_slot == 1'(s)) begin
          slot_full[s] <= 1'b1;
          slot_ready[s] <= 1'b0;
        end else if (slot_release && release_slot == 1'(s)) begin
          slot_full[s] <= 1'b0;
          slot_ready[s] <= 1'b0;
        end else if (acc_final && acc_slot == 1'(s)) begin
          slot_ready[s] <= 1'b1;
        end
      end
    end
  end

  // ROUND STAGE
  typedef enum logic [3:0] {
    R_IDLE,
    R_LEAD,
    R_STICKY,
    R_DECIDE,
    R_DRY,
    R_WRITE,
    R_FLUSH,
    R_COMPARE,
    R_FINISH
  } round_state_t;

  round_state_t r_state;
  job_t r_job;
  logic signed [11:0] r_pos;
  logic signed [11:0] r_l0;
  logic [5:0] r_zeros;
  logic [3:0] r_k;
  logic [3:0] r_count;
  logic r_below_or;
  logic r_bit_below;
  logic r_inc;
  logic r_carry;
  logic r_max;
  logic r_nonzero;
  logic signed [21:0] r_exp;
  logic [4:0] r_flags;
  value_class_t r_class;

  assign r_job = slot_job[round_slot];

  // Window of the slot in rounding: the resolved tail above the resolved columns.
  // The window is read one word a step into word_hi, and raw is registered from the new word and
  // word_hi, so that the chunk logic starts from flops. A jump of r_pos costs two fill cycles.
  logic [WIN_WORDS*64-1:0] window;
  logic [63:0] window_next;
  logic [63:0] word_hi;
  logic [4:0] word_next;                                      // window word index, 0 is the zero word below
  logic [1:0] word_fill;
  logic raw_wait;
  logic [63:0] raw;

  always_comb begin
    window = (WIN_WORDS * 64)'({tail[round_slot], product[round_slot]});
    window_next = '0;
    for (int w = 0; w < WIN_WORDS; w++) begin
      if (word_next == 5'(w + 1)) begin
        window_next = window[64*w +: 64];
      end
    end
  end

  assign raw_wait = (word_fill != 2'd0);

  // chunk datapath
  logic [63:0] low_mask;
  logic [63:0] keep_mask;
  logic [63:0] chunk_value;
  logic [63:0] chunk_plus;
  logic chunk_all_ones;
  logic [63:0] chunk_out;
  logic chunk_carry_out;
  logic [63:0] compare_a;
  logic [63:0] compare_diff;
  logic compare_borrow;

  always_comb begin
    low_mask = (64'd1 << r_zeros) - 64'd1;
    keep_mask = (r_k == 4'd0) ? ~low_mask : '1;
    chunk_value = ((r_job.negate ? ~raw : raw) & keep_mask) | ~keep_mask;
    chunk_plus = chunk_value + 64'd1;
    chunk_all_ones = &chunk_value;
    chunk_out = (r_carry ? chunk_plus : chunk_value) & keep_mask;
    chunk_carry_out = r_carry & chunk_all_ones;
    if (r_job.mode == JOB_RF && r_k == r_count - 4'd1 && chunk_carry_out) begin
      chunk_out[63] = 1'b1;
    end
    if (r_max) begin
      chunk_out = keep_mask;
    end
    compare_a = (r_k < r_count) ? operand[1][clamp_entry(r_k)] : 64'd0;
    {compare_borrow, compare_diff} = {1'b0, compare_a} - {1'b0, raw} - {64'd0, r_carry};
  end

  // write port to the register file
  // One chunk is written at a time, so both banks share one address and data register.
  logic wr_pending;
  logic wr_bank;
  logic wr_accept;
  logic [6:0] wr_line;
  logic [63:0] wr_word;

  assign wr_accept = !wr_pending || wr_gnt[wr_bank];
  assign wr_addr[0] = wr_line;
  assign wr_addr[1] = wr_line;
  assign wr_data[0] = wr_word;
  assign wr_data[1] = wr_word;

  // done register
  logic spec_valid;
  logic round_finish;
  logic spec_done_load;
  logic done_free;

  assign done_free = !done_valid || done_ready;
  assign round_finish = (r_state == R_FINISH) && done_free && !raw_wait;

  always_comb begin
    round_buf_write = 1'b0;
    round_buf_dest = r_job.dest;
    round_buf_entry = r_k;
    round_buf_data = chunk_out;
    if (r_state == R_WRITE && !raw_wait && r_job.mode == JOB_BUF && !loaded[r_job.dest][clamp_entry(r_k)]) begin
      round_buf_write = 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      r_state <= R_IDLE;
      round_slot <= 1'b0;
      word_fill <= 2'd0;
      wr_pending <= 1'b0;
      wr_req <= '0;
      cmp_valid <= 1'b0;
      round_cmp_free <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      logic pos_step;
      logic pos_load;
      logic signed [11:0] pos_value;
      pos_step = 1'b0;
      pos_load = 1'b0;
      pos_value = r_pos;
      cmp_valid <= 1'b0;
      round_cmp_free <= 1'b0;
      slot_release <= 1'b0;
      if (wr_pending && wr_gnt[wr_bank]) begin
        wr_pending <= 1'b0;
        wr_req <= '0;
      end
      if (!raw_wait) begin
        case (r_state)
          R_IDLE: begin
            if (slot_ready[round_slot]) begin
              logic signed [11:0] top;
              top = top_position(slot_a_count[round_slot], slot_b_count[round_slot]);
              pos_load = 1'b1;
              pos_value = top - 12'sd63;
              r_state <= R_LEAD;
            end
          end

          R_LEAD: begin
            logic [1:0] lead;
            logic signed [11:0] top;
            logic signed [11:0] l0;
            logic [3:0] count;
            logic [9:0] prec;
            count = r_job.out_count;
            prec = r_job.prec;
            lead = raw[63] ? 2'd0 : raw[62] ? 2'd1 : raw[61] ? 2'd2 : 2'd3;
            // r_pos still holds the top position less 63 from R_IDLE.
            if (r_job.mode == JOB_RF) begin
              top = r_pos + 12'sd63 - 12'(lead);
            end else begin
              top = r_pos + 12'sd63 + 12'(r_job.top_offset);
            end
            l0 = top - 12'(count) * 12'sd64 + 12'sd1;
            assert (l0 >= 12'sd0);
            r_l0 <= l0;
            r_count <= count;
            r_zeros <= (r_job.mode == JOB_CMP) ? 6'd0 : 6'(10'({count, 6'd0}) - prec);
            r_exp <= r_job.exp_base - 22'(lead);
            r_below_or <= product_sticky[round_slot];
            r_bit_below <= 1'b0;
            // The sticky pass starts at the lowest step of 64 below L0 that still covers bit 0.
            pos_load = 1'b1;
            if (l0 == 12'sd0) begin
              pos_value = l0;
              r_state <= R_DECIDE;
            end else begin
              pos_value = (l0[5:0] == 6'd0) ? 12'sd0 : 12'({6'd0, l0[5:0]}) - 12'sd64;
              r_state <= R_STICKY;
            end
          end

          R_STICKY: begin
            r_below_or <= r_below_or | r_bit_below | (|raw[62:0]);
            r_bit_below <= raw[63];
            pos_step = 1'b1;
            if (r_pos + 12'sd64 == r_l0) begin
              r_state <= R_DECIDE;
            end
          end

          R_DECIDE: begin
            logic round_bit;
            logic sticky_bit;
            logic lsb;
            logic sticky_all;
            logic inc;
            logic [63:0] below;
            below = low_mask >> 1;
            if (r_zeros == 6'd0) begin
              round_bit = r_bit_below;
              sticky_bit = r_below_or;
              sticky_all = r_bit_below | r_below_or;
            end else begin
              round_bit = raw[r_zeros - 6'd1];
              sticky_bit = (|(raw & below)) | r_bit_below | r_below_or;
              sticky_all = (|(raw & low_mask)) | r_bit_below | r_below_or;
            end
            lsb = raw[r_zeros];
            r_k <= '0;
            r_max <= 1'b0;
            r_nonzero <= 1'b0;
            case (r_job.mode)
              JOB_RF: begin
                inc = !r_job.rmode & round_bit & (sticky_bit | lsb);
                r_inc <= inc;
                r_carry <= inc;
                r_flags <= {4'd0, round_bit | sticky_bit};
                r_class <= CLASS_NORMAL;
                if (r_exp > EXP_MAX) begin
                  r_state <= R_FINISH;
                  r_flags <= 5'b00101;
                  r_class <= r_job.rmode ? CLASS_NORMAL : CLASS_INF;
                  r_max <= r_job.rmode;
                  r_exp <= EXP_MAX;
                  if (r_job.rmode) begin
                    r_state <= R_WRITE;
                  end
                end else if (r_exp < EXP_MIN - 22'sd1 || (r_exp == EXP_MIN - 22'sd1 && !inc)) begin
                  r_state <= R_FINISH;
                  r_flags <= 5'b00011;
                  r_class <= CLASS_ZERO;
                end else if (inc && (r_exp == EXP_MAX || r_exp == EXP_MIN - 22'sd1)) begin
                  r_state <= R_DRY;
                end else begin
                  r_state <= R_WRITE;
                end
              end
              JOB_BUF: begin
                inc = r_job.force_inc | (r_job.negate & !sticky_all);
                r_inc <= inc;
                r_carry <= inc;
                r_state <= R_WRITE;
              end
              default: begin
                r_carry <= r_bit_below | r_below_or;
                r_inc <= r_bit_below | r_below_or;
                r_state <= R_COMPARE;
              end
            endcase
          end

          // Only at the exponent limits: find whether rounding carries out before any chunk is written.
          R_DRY: begin
            r_carry <= chunk_carry_out;
            r_k <= r_k + 4'd1;
            pos_step = 1'b1;
            if (r_k == r_count - 4'd1) begin
              r_k <= '0;
              r_carry <= r_inc;
              if (chunk_carry_out && r_exp == EXP_MAX) begin
                r_flags <= 5'b00101;
                r_class <= CLASS_INF;
                r_state <= R_FINISH;
              end else if (!chunk_carry_out && r_exp == EXP_MIN - 22'sd1) begin
                r_flags <= 5'b00011;
                r_class <= CLASS_ZERO;
                r_state <= R_FINISH;
              end else begin
                pos_step = 1'b0;
                pos_load = 1'b1;
                pos_value = r_l0;
                r_state <= R_WRITE;
              end
            end
          end

          R_WRITE: begin
            logic advance;
            advance = 1'b0;
            if (r_job.mode == JOB_RF) begin
              if (wr_accept) begin
                advance = 1'b1;
                wr_pending <= 1'b1;
                wr_bank <= r_k[0];
                wr_req <= r_k[0] ? 2'b10 : 2'b01;
                wr_line <= {r_job.rd, r_k[2:1]};
                wr_word <= chunk_out;
              end
            end else begin
              advance = !loaded[r_job.dest][clamp_entry(r_k)];
            end
            if (advance) begin
              r_carry <= chunk_carry_out;
              r_k <= r_k + 4'd1;
              pos_step = 1'b1;
              if (r_k == r_count - 4'd1) begin
                if (chunk_carry_out && !r_max) begin
                  r_exp <= r_exp + 22'sd1;
                end
                if (r_job.mode == JOB_RF) begin
                  r_state <= R_FLUSH;
                end else begin
                  slot_release <= 1'b1;
                  release_slot <= round_slot;
                  r_state <= R_IDLE;
                  round_slot <= !round_slot;
                end
              end
            end
          end

          R_FLUSH: begin
            if (!wr_pending || wr_gnt[wr_bank]) begin
              r_state <= R_FINISH;
            end
          end

          R_COMPARE: begin
            logic [ENTRIES-1:0] need;
            for (int e = 0; e < ENTRIES; e++) begin
              need[e] = 4'(e) < r_count;
            end
            if ((loaded[1] & need) == need) begin
              r_carry <= compare_borrow;
              r_nonzero <= r_nonzero | (|compare_diff);
              r_k <= r_k + 4'd1;
              pos_step = 1'b1;
              if (r_k == r_count) begin
                cmp_valid <= 1'b1;
                cmp_negative <= compare_borrow;
                cmp_zero <= !r_inc && !compare_borrow && !(r_nonzero | (|compare_diff));
                round_cmp_free <= 1'b1;
                slot_release <= 1'b1;
                release_slot <= round_slot;
                round_slot <= !round_slot;
                r_state <= R_IDLE;
              end
            end
          end

          R_FINISH: begin
            if (round_finish) begin
              slot_release <= 1'b1;
              release_slot <= round_slot;
              round_slot <= !round_slot;
              r_state <= R_IDLE;
            end
          end

          default: begin
            r_state <= R_IDLE;
          end
        endcase
      end

      // window words under the new position
      if (pos_load) begin
        r_pos <= pos_value;
        word_next <= 5'((pos_value >>> 6) + 12'sd1);
        word_fill <= 2'd2;
      end else if (pos_step || raw_wait) begin
        r_pos <= pos_step ? r_pos + 12'sd64 : r_pos;
        raw <= 64'({window_next, word_hi} >> r_pos[5:0]);
        word_hi <= window_next;
        word_next <= word_next + 5'd1;
        word_fill <= raw_wait ? word_fill - 2'd1 : 2'd0;
      end
    end
  end

  // SPECIAL RESULTS
  assign release_special = cmd_valid & cmd_special;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      spec_valid <= 1'b0;
    end else begin
      if (release_special) begin
        spec_valid <= 1'b1;
      end else if (spec_done_load) begin
        spec_valid <= 1'b0;
      end
    end
  end

  assign spec_done_load = spec_valid & done_free & !round_finish;

  // COMPLETION
  meta_t round_meta;

  always_comb begin
    round_meta = '0;
    round_meta.sign = r_job.sign;
    round_meta.value_class = r_class;
    round_meta.count_m1 = 3'(r_count - 4'd1);
    if (r_class == CLASS_NORMAL) begin
      round_meta.exponent = r_exp[19:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else if (round_finish || spec_done_load) begin
      done_valid <= 1'b1;
    end else if (done_ready) begin
      done_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (round_finish) begin
      done_tag <= r_job.tag;
      done_rd <= r_job.rd;
      done_meta <= round_meta;
      done_flags <= r_flags;
    end else if (spec_done_load) begin
      done_tag <= cmd.tag;
      done_rd <= cmd.rd;
      done_meta <= special_meta;
      done_flags <= special_flags;
    end
  end

  assign done_write = 1'b1;
  assign done_data = meta_word(done_meta);

  // ISSUE READY
  logic array_idle;

  assign array_idle = !op_cur_valid && !op_next_valid && !m1_valid && !m2_valid && !m3_valid
                    && !acc_final && (slot_full == 2'b00) && (r_state == R_IDLE);
  assign mul_idle = array_idle && (fetch_active == 2'b00) && (land1_valid == '0) && (land2_valid == '0)
                  && !fill_active && !wr_pending;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      issue_ready <= 1'b0;
    end else begin
      issue_ready <= !issue_fire && !cmd_valid && !div_busy && (fetch_active == 2'b00)
                   && (land1_valid == '0) && (land2_valid == '0) && !op_next_valid && !spec_valid;
    end
  end

  assign busy = cmd_valid || div_busy || !mul_idle || spec_valid || done_valid;
  assign unit_idle = issue_ready && !busy && !release_a_valid && !release_b_valid
                   && !cmp_valid && !round_cmp_free && !slot_release;

endmodule
