// Load-store unit: memory port, staging memory, and unpack and pack of the memory format.
module vpu_lsu
  import vpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic issue_valid,
  output logic issue_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  issue_t issue,                 // uses op, rd, rb, tag, meta_b, rs1 and rs2
  /* verilator lint_on UNUSEDSIGNAL */

  output logic release_a_valid,
  output logic [4:0] release_a_reg,
  output logic release_b_valid,
  output logic [4:0] release_b_reg,

  output logic [1:0] rd_a_req,
  output logic [1:0][6:0] rd_a_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] rd_a_gnt,          // copy A is never read
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0] rd_b_req,
  output logic [1:0][6:0] rd_b_addr,
  input  logic [1:0] rd_b_gnt,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][63:0] rd_a_data,
  /* verilator lint_on UNUSEDSIGNAL */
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

  output logic mem_req_valid,
  input  logic mem_req_ready,
  output logic mem_req_write,
  output logic [43:0] mem_req_addr,
  output logic [3:0] mem_req_tag,
  output logic [127:0] mem_req_wdata,
  output logic [15:0] mem_req_wstrb,
  input  logic mem_rsp_valid,
  output logic mem_rsp_ready,
  input  logic [3:0] mem_rsp_tag,
  input  logic [127:0] mem_rsp_rdata
);

  localparam logic [3:0] MARKER_TAG = 4'hf;
  localparam logic [5:0] CHUNK_WORD = 6'd8;     // staging words 8 to 11 hold the source chunks of a store

  typedef enum logic [4:0] {
    ST_MARKER,
    ST_MARKER_WAIT,
    ST_IDLE,
    ST_LOAD_HEAD,
    ST_LOAD_LENGTH,
    ST_LOAD_SIZE,
    ST_LOAD_FETCH,
    ST_LOAD_EXPONENT,
    ST_LOAD_CLASS,
    ST_LOAD_CHUNKS,
    ST_STORE_PREP,
    ST_STORE_CLASS,
    ST_STORE_COPY,
    ST_STORE_READ,
    ST_STORE_PACK,
    ST_STORE_DRAIN,
    ST_DONE
  } state_t;

  // source of the chunk that enters the pack window
  typedef enum logic [1:0] {
    SRC_ZERO,
    SRC_STAGE,
    SRC_TOP,                            // lone leading one of a stored NaN
    SRC_EXPONENT
  } source_t;

  // bits at and above a position from 0 to 64
  function automatic logic [63:0] from_position(logic [6:0] position);
    return {64{1'b1}} << position;
  endfunction

  function automatic logic [6:0] clamp_position(logic [10:0] position);
    if (position[10]) begin
      return 7'd0;
    end
    if (position[9:6] != 4'd0) begin
      return 7'd64;
    end
    return {1'b0, position[5:0]};
  endfunction

  state_t state;
  state_t state_next;
  logic   issue_fire;

  assign issue_fire = issue_valid & issue_ready;

  // CLOCK GATE
  logic gated_clk;

  vpu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((state != ST_IDLE) | issue_fire | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // COMMAND
  logic        op_store;
  logic [4:0]  op_reg;                  // rd of a load, rb of a store
  logic [4:0]  op_tag;
  logic [50:0] op_addr;
  logic [8:0]  fss;
  logic [4:0]  ess;
  meta_t       source_meta;
  logic [63:0] funnel;

  always_ff @(posedge gated_clk) begin
    if (issue_fire) begin
      op_store <= issue.op == OP_STORE;
      op_reg <= (issue.op == OP_STORE) ? issue.rb : issue.rd;
      op_tag <= issue.tag;
      op_addr <= issue.rs1[50:0];
      fss <= issue.rs2[8:0];
      ess <= issue.rs2[20:16];
      source_meta <= issue.meta_b;
    end else if (state == ST_LOAD_LENGTH) begin
      fss <= funnel[8:0];
      ess <= funnel[13:9];
    end
  end

  logic [6:0]  offset;
  logic [43:0] first_word;
  logic [2:0]  count_m1;
  logic [5:0]  exponent_size;
  logic        ess_invalid;
  logic [19:0] exponent_ones;

  assign offset = op_addr[6:0];
  assign first_word = op_addr[50:7];
  assign count_m1 = op_store ? source_meta.count_m1 : fss[8:6];
  assign exponent_size = {1'b0, ess} + 6'd1;
  assign ess_invalid = ess > 5'd19;
  assign exponent_ones = 20'((21'd1 << exponent_size) - 21'd1);

  // SIZES
  // The end address is added in the cycle after the length, which every
  // load and store spends in another state.
  logic [9:0]  last_bit;                // offset plus value length minus one
  logic [9:0]  value_length;
  logic [2:0]  final_word;
  logic [3:0]  final_byte;              // last byte of the value in its last word
  logic [9:0]  value_end;
  logic [63:0] done_address;

  assign last_bit = {3'd0, offset} + 10'd16 + {1'b0, fss} + {5'd0, ess};

  always_ff @(posedge gated_clk) begin
    if (state == ST_LOAD_SIZE || state == ST_STORE_PREP) begin
      final_word <= last_bit[9:7];
      final_byte <= last_bit[6:3];
      value_end <= last_bit + 10'd1;
      value_length <= 10'd17 + {1'b0, fss} + {5'd0, ess};
    end
    if (state == ST_LOAD_FETCH || state == ST_STORE_CLASS) begin
      done_address <= {12'd0, {1'b0, op_addr} + {42'd0, value_length}};
    end
  end

  // RESPONSE CAPTURE
  logic [3:0]   outstanding;
  logic [2:0]   next_tag;
  logic         rsp_valid;
  logic [3:0]   rsp_tag;
  logic [127:0] rsp_data;
  logic         rsp_after_marker;
  logic         marker_sent;
  logic         marker_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_rsp_ready <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_after_marker <= 1'b0;
    end else begin
      mem_rsp_ready <= 1'b1;
      rsp_valid <= mem_rsp_valid & mem_rsp_ready;
      rsp_after_marker <= marker_sent;
    end
    rsp_tag <= mem_rsp_tag;
  end

  always_ff @(posedge gated_clk) begin
    rsp_data <= mem_rsp_rdata;
  end

  // MARKER
  // The first request after reset is the marker, so the first handshake
  // marks it sent. A marker response counts only if it reached the pins
  // after that, and every response before it is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_sent <= 1'b0;
      marker_seen <= 1'b0;
    end else begin
      if (mem_req_valid & mem_req_ready) begin
        marker_sent <= 1'b1;
      end
      if (rsp_valid & rsp_after_marker & (rsp_tag == MARKER_TAG)) begin
        marker_seen <= 1'b1;
      end
    end
  end

  // RESPONSE FILTER
  // Responses return in order, so an accepted response must carry the tag
  // of the oldest outstanding request. Any other is left over from before
  // a reset and is dropped, which keeps the counters from wrapping. Nothing
  // is outstanding until the marker returns, so this also drops every
  // response before it and every marker.
  logic            rsp_accept;
  logic [2:0]      oldest_tag;
  logic            rsp_read;
  logic [7:0]      tag_read;            // request of that tag reads into the staging memory
  logic [7:0][2:0] tag_word;            // staging word of that read
  logic [2:0]      rsp_word;

  assign oldest_tag = next_tag - outstanding[2:0];
  assign rsp_accept = rsp_valid & (rsp_tag == {1'b0, oldest_tag}) & (outstanding != 4'd0);
  assign rsp_read = rsp_accept & tag_read[rsp_tag[2:0]];
  assign rsp_word = tag_word[rsp_tag[2:0]];

  // REQUEST QUEUE
  logic         push_valid;
  logic         push_write;
  logic [43:0]  push_addr;
  logic [3:0]   push_tag;
  logic [127:0] push_data;
  logic [15:0]  push_strb;
  logic         skid_valid;
  logic         skid_write;
  logic [43:0]  skid_addr;
  logic [3:0]   skid_tag;
  logic [127:0] skid_data;
  logic [15:0]  skid_strb;
  logic         head_free;

  assign head_free = !mem_req_valid | mem_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_free) begin
      mem_req_valid <= skid_valid | push_valid;
      skid_valid <= 1'b0;
    end else if (push_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // A push is made only while the skid entry is empty, so it never meets a
  // waiting skid entry when the head frees.
  always_ff @(posedge gated_clk) begin
    if (head_free) begin
      if (skid_valid) begin
        mem_req_write <= skid_write;
        mem_req_addr <= skid_addr;
        mem_req_tag <= skid_tag;
        mem_req_wdata <= skid_data;
        mem_req_wstrb <= skid_strb;
      end else begin
        mem_req_write <= push_write;
        mem_req_addr <= push_addr;
        mem_req_tag <= push_tag;
        mem_req_wdata <= push_data;
        mem_req_wstrb <= push_strb;
      end
    end else if (push_valid) begin
      skid_write <= push_write;
      skid_addr <= push_addr;
      skid_tag <= push_tag;
      skid_data <= push_data;
      skid_strb <= push_strb;
    end
  end

  // READ REQUESTS
  // A load reads its first one or two words, then the rest once the length
  // fields are decoded. A store reads only its first and last word.
  logic [2:0] next_word;
  logic [2:0] push_last;
  logic       reads_left;
  logic       reads_done;
  logic       room;
  logic       push_read;
  logic [2:0] reads_pending;

  assign reads_left = next_word <= push_last;
  assign reads_done = !reads_left & (reads_pending == 3'd0);
  assign room = !skid_valid & (outstanding < 4'd8);
  assign push_read = (state == ST_LOAD_HEAD || state == ST_LOAD_FETCH || state == ST_STORE_READ)
                   & reads_left & room;

  always_ff @(posedge gated_clk) begin
    if (issue_fire) begin
      next_word <= '0;
      push_last <= {2'd0, issue.rs1[6:4] == 3'b111};
    end else if (state == ST_LOAD_SIZE) begin
      push_last <= last_bit[9:7];
    end else if (state == ST_STORE_CLASS) begin
      push_last <= final_word;
    end else if (push_read) begin
      if (op_store && next_word == 3'd0 && push_last > 3'd1) begin
        next_word <= push_last;
      end else begin
        next_word <= next_word + 3'd1;
      end
    end
  end

  // PUSH SELECT
  logic         pack_push;
  logic [4:0]   s1_step;
  logic [63:0]  pack_half;
  logic [63:0]  low_half;
  logic         push_counted;

  // A write enables only the bytes that hold value bits, so other masters
  // can write the rest of the word while the store runs.
  logic [2:0]  write_word;
  logic [15:0] strb_from;
  logic [15:0] strb_to;

  assign write_word = s1_step[3:1];
  assign strb_from = (write_word == 3'd0) ? 16'hffff << offset[6:3] : 16'hffff;
  assign strb_to = (write_word == final_word) ? 16'hffff >> (4'd15 - final_byte) : 16'hffff;

  always_comb begin
    push_valid = 1'b0;
    push_write = 1'b0;
    push_addr = first_word + {41'd0, next_word};
    push_tag = {1'b0, next_tag};
    push_data = {pack_half, low_half};
    push_strb = '0;
    if (state == ST_MARKER) begin
      push_valid = !skid_valid;
      push_addr = '0;
      push_tag = MARKER_TAG;
    end else if (pack_push) begin
      push_valid = 1'b1;
      push_write = 1'b1;
      push_addr = first_word + {40'd0, s1_step[4:1]};
      push_strb = strb_from & strb_to;
    end else if (push_read) begin
      push_valid = 1'b1;
    end
  end

  assign push_counted = push_read | pack_push;

  // OUTSTANDING REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      reads_pending <= '0;
      next_tag <= '0;
    end else begin
      outstanding <= outstanding + {3'd0, push_counted} - {3'd0, rsp_accept};
      reads_pending <= reads_pending + {2'd0, push_read} - {2'd0, rsp_read};
      if (push_counted) begin
        next_tag <= next_tag + 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push_counted) begin
      tag_read[next_tag] <= push_read;
      tag_word[next_tag] <= next_word;
    end
  end

  // STORE ENCODING
  // The pack window walks the source bits from the position of the first
  // memory bit, 64n - offset - 15 - fss, where n is the source chunk count.
  // Stored exponent and sign form one more chunk above the source.
  logic [21:0] store_biased;
  logic [11:0] window_start;
  logic [10:0] source_top;              // 64n
  logic        store_over;
  logic        store_under;
  logic [19:0] stored_biased;
  logic [5:0]  window_first;            // source chunk under the first window, signed
  logic [5:0]  window_shift;
  logic [10:0] drop_limit;              // source bits below this are not stored, signed
  logic        store_normal;
  logic        store_nan;
  logic [20:0] exponent_chunk;
  logic        stored_normal_next;

  assign source_top = {1'b0, {1'b0, source_meta.count_m1} + 4'd1, 6'd0};
  assign store_biased = {{2{source_meta.exponent[19]}}, source_meta.exponent}
                      + ((22'd1 << ess) - 22'd1);
  assign window_start = {1'b0, source_top} - {5'd0, offset} - 12'd15 - {3'd0, fss};
  assign stored_normal_next = (source_meta.value_class == CLASS_NORMAL) & !store_over & !store_under;

  always_ff @(posedge gated_clk) begin
    if (state == ST_STORE_PREP) begin
      store_over <= $signed(store_biased) >= $signed((22'd1 << exponent_size) - 22'd1);
      store_under <= store_biased[21] || store_biased == 22'd0;
      stored_biased <= store_biased[19:0];
      window_first <= window_start[11:6];
      window_shift <= window_start[5:0];
      drop_limit <= source_top - 11'd1 - {2'd0, fss};
    end
  end

  logic [19:0] stored_exponent;
  logic        stored_sign;

  always_comb begin
    if (stored_normal_next) begin
      stored_exponent = stored_biased;
    end else if (source_meta.value_class == CLASS_ZERO
                 || (source_meta.value_class == CLASS_NORMAL && store_under)) begin
      stored_exponent = '0;
    end else begin
      stored_exponent = exponent_ones;
    end
    stored_sign = source_meta.sign & (source_meta.value_class != CLASS_NAN);
  end

  always_ff @(posedge gated_clk) begin
    if (state == ST_STORE_CLASS) begin
      store_normal <= stored_normal_next;
      store_nan <= source_meta.value_class == CLASS_NAN;
      exponent_chunk <= {1'b0, stored_exponent} | (21'(stored_sign) << exponent_size);
    end
  end

  // STORE SOURCE COPY
  // Chunk c of the source goes to staging bank c[0] ^ window_first[0], so
  // that every pack step reads its new chunk from the bank that does not
  // hold the old half of the memory word.
  logic [1:0]       copy_pending1;
  logic [1:0]       copy_pending2;
  logic [1:0][1:0]  copy_pair1;
  logic [1:0][1:0]  copy_pair2;
  logic [1:0][63:0] drop_bits;
  logic             store_inexact;
  logic             copy_done;
  logic [1:0][3:0]  copy_next_chunk;

  assign copy_done = !(|rd_b_req) & !(|copy_pending1) & !(|copy_pending2);

  for (genvar bank = 0; bank < 2; bank++) begin : g_drop
    logic [10:0] limit;

    assign copy_next_chunk[bank] = {1'b0, rd_b_addr[bank][1:0], 1'(bank)} + 4'd2;
    assign limit = drop_limit - {2'd0, copy_pair2[bank], 1'(bank), 6'd0};
    assign drop_bits[bank] = rd_b_data[bank] & ~from_position(clamp_position(limit));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_b_req <= '0;
      copy_pending1 <= '0;
      copy_pending2 <= '0;
    end else begin
      copy_pending1 <= rd_b_req & rd_b_gnt;
      copy_pending2 <= copy_pending1;
      if (state == ST_STORE_CLASS) begin
        rd_b_req[0] <= stored_normal_next & !ess_invalid;
        rd_b_req[1] <= stored_normal_next & !ess_invalid & (source_meta.count_m1 != 3'd0);
      end else begin
        for (int bank = 0; bank < 2; bank++) begin
          if (rd_b_req[bank] && rd_b_gnt[bank]) begin
            rd_b_req[bank] <= (copy_next_chunk[bank] <= {1'b0, source_meta.count_m1});
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (state == ST_STORE_CLASS) begin
        rd_b_addr[bank] <= {op_reg, 2'd0};
      end else if (rd_b_gnt[bank] && rd_b_req[bank]) begin
        rd_b_addr[bank][1:0] <= rd_b_addr[bank][1:0] + 2'd1;
      end
      copy_pair1[bank] <= rd_b_addr[bank][1:0];
    end
    copy_pair2 <= copy_pair1;
    if (state == ST_STORE_CLASS) begin
      store_inexact <= 1'b0;
    end else if ((copy_pending2[0] && |drop_bits[0]) || (copy_pending2[1] && |drop_bits[1])) begin
      store_inexact <= 1'b1;
    end
  end

  // STAGING MEMORY
  // Bank 0 holds the low half and bank 1 the high half of each memory word.
  logic [1:0]       stage_read;
  logic [1:0][5:0]  stage_read_addr;
  logic [1:0][63:0] stage_data;
  logic [1:0]       stage_write;
  logic [1:0][5:0]  stage_write_addr;
  logic [1:0][63:0] stage_write_data;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic source_bank;
      source_bank = 1'(bank) ^ window_first[0];
      if (state == ST_STORE_COPY) begin
        stage_write[bank] = copy_pending2[source_bank];
        stage_write_addr[bank] = CHUNK_WORD + {4'd0, copy_pair2[source_bank]};
        stage_write_data[bank] = rd_b_data[source_bank];
      end else begin
        stage_write[bank] = rsp_read;
        stage_write_addr[bank] = {3'd0, rsp_word};
        stage_write_data[bank] = rsp_data[64 * bank +: 64];
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_stage
`ifdef VPU_LOW_POWER
    logic read_clk;
    logic write_clk;

    vpu_clock_gate u_read_gate (
      .clk         (gated_clk),
      .enable      (stage_read[bank]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    vpu_clock_gate u_write_gate (
      .clk         (gated_clk),
      .enable      (stage_write[bank]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    vpu_stage_sram u_sram (
      .read_clk     (read_clk),
      .write_clk    (write_clk),
`else
    vpu_stage_sram u_sram (
      .clk          (gated_clk),
`endif
      .read_enable  (stage_read[bank]),
      .read_addr    (stage_read_addr[bank]),
      .read_data    (stage_data[bank]),
      .write_enable (stage_write[bank]),
      .write_addr   (stage_write_addr[bank]),
      .write_data   (stage_write_data[bank])
    );
  end

  // WINDOW LAUNCH
  // A load window reads halves h and h + 1, one from each bank. A pack step
  // k reads the old half k and the source chunk for the top of its window.
  logic [3:0]  chunk_next;
  logic [4:0]  step_next;               // pack step k + 1
  logic [10:0] chunk_start;             // window of chunk 0, signed
  logic [10:0] exponent_start;
  logic        load_write;
  logic        launch;
  logic [5:0]  launch_half;             // signed
  logic [5:0]  launch_shift;
  logic [4:0]  step;
  logic [5:0]  step_chunk;              // signed
  source_t     step_source;
  logic [5:0]  old_addr;
  logic [5:0]  chunk_addr;
  logic [10:0] step_base;

  assign chunk_start = {4'd0, offset} + {5'd0, fss[5:0]} - 11'd49;
  assign exponent_start = {4'd0, offset} + 11'd14 + {2'd0, fss};
  assign step = step_next - 5'd1;
  assign step_chunk = window_first + {1'b0, step_next};
  assign old_addr = {step[4], step[4], step[4:1]};
  assign chunk_addr = CHUNK_WORD + {3'd0, step_chunk[3:1]};
  assign step_base = {step, 6'd0};

  always_comb begin
    if (step_chunk[5]) begin
      step_source = SRC_ZERO;
    end else if (step_chunk == {3'd0, count_m1} + 6'd1) begin
      step_source = SRC_EXPONENT;
    end else if (step_chunk > {3'd0, count_m1}) begin
      step_source = SRC_ZERO;
    end else if (store_normal) begin
      step_source = SRC_STAGE;
    end else if (store_nan && step_chunk == {3'd0, count_m1}) begin
      step_source = SRC_TOP;
    end else begin
      step_source = SRC_ZERO;
    end
  end

  always_comb begin
    launch = 1'b0;
    launch_half = '0;
    launch_shift = '0;
    case (state)
      ST_LOAD_HEAD: begin
        launch = reads_done;
        launch_half = {5'd0, offset[6]};
        launch_shift = offset[5:0];
      end
      ST_LOAD_FETCH: begin
        launch = reads_done;
        launch_half = {1'b0, exponent_start[10:6]};
        launch_shift = exponent_start[5:0];
      end
      ST_LOAD_CHUNKS: begin
        launch = (chunk_next <= {1'b0, count_m1}) && !(load_write && wr_req[chunk_next[0]]);
        launch_half = {chunk_start[10], chunk_start[10:6]} + {2'd0, chunk_next};
        launch_shift = chunk_start[5:0];
      end
      ST_STORE_PACK: begin
        launch = (step_next <= {1'b0, final_word, 1'b0} + 5'd2) && (step_next[0] || room);
        launch_shift = window_shift;
      end
      default: ;
    endcase
  end

  always_comb begin
    stage_read = {2{launch}};
    if (state == ST_STORE_PACK) begin
      stage_read_addr[0] = step[0] ? chunk_addr : old_addr;
      stage_read_addr[1] = step[0] ? old_addr : chunk_addr;
    end else begin
      stage_read_addr[1] = {launch_half[5], launch_half[5:1]};
      stage_read_addr[0] = {launch_half[5], launch_half[5:1]} + {5'd0, launch_half[0]};
    end
  end

  // WINDOW REGISTERS
  logic        s1_valid;
  logic        s1_select;
  logic [5:0]  s1_shift;
  logic [3:0]  s1_chunk;
  source_t     s1_source;
  logic [6:0]  s1_value_low;
  logic [6:0]  s1_value_field;
  logic [6:0]  s1_value_high;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= launch;
    end
    s1_select <= (state == ST_STORE_PACK) ? step[0] : launch_half[0];
    s1_shift <= launch_shift;
    s1_chunk <= chunk_next;
    s1_step <= step;
    s1_source <= step_source;
    s1_value_low <= clamp_position({4'd0, offset} - step_base);
    s1_value_field <= clamp_position({4'd0, offset} + 11'd14 - step_base);
    s1_value_high <= clamp_position({1'b0, value_end} - step_base);
  end

  always_ff @(posedge gated_clk) begin
    if (state == ST_LOAD_CLASS) begin
      chunk_next <= '0;
    end else if (state == ST_LOAD_CHUNKS && launch) begin
      chunk_next <= chunk_next + 4'd1;
    end
    if (state == ST_STORE_READ) begin
      step_next <= '0;
    end else if (state == ST_STORE_PACK && launch) begin
      step_next <= step_next + 5'd1;
    end
  end

  // FUNNEL
  logic [63:0]  bank_a;
  logic [63:0]  bank_b;
  logic [63:0]  new_chunk;
  logic [63:0]  previous_chunk;
  logic [127:0] funnel_pair;

  assign bank_a = s1_select ? stage_data[1] : stage_data[0];
  assign bank_b = s1_select ? stage_data[0] : stage_data[1];

  always_comb begin
    case (s1_source)
      SRC_STAGE:    new_chunk = bank_b;
      SRC_TOP:      new_chunk = {1'b1, 63'd0};
      SRC_EXPONENT: new_chunk = {43'd0, exponent_chunk};
      default:      new_chunk = '0;
    endcase
  end

  assign funnel_pair = op_store ? {new_chunk, previous_chunk} : {bank_b, bank_a};
  assign funnel = 64'(funnel_pair >> s1_shift);

  // PACK MERGE
  logic [191:0] header_image;
  logic [63:0]  header_half;
  logic [63:0]  low_mask;
  logic [63:0]  field_mask;
  logic [63:0]  high_mask;

  assign header_image = {178'd0, ess, fss} << offset;
  assign low_mask = from_position(s1_value_low);
  assign field_mask = from_position(s1_value_field);
  assign high_mask = from_position(s1_value_high);

  always_comb begin
    case (s1_step)
      5'd0:    header_half = header_image[63:0];
      5'd1:    header_half = header_image[127:64];
      5'd2:    header_half = header_image[191:128];
      default: header_half = '0;
    endcase
  end

  assign pack_half = (funnel & field_mask & ~high_mask)
                   | (header_half & low_mask & ~field_mask)
                   | (bank_a & (~low_mask | high_mask));
  assign pack_push = (state == ST_STORE_PACK) & s1_valid & !s1_step[4] & s1_step[0];

  always_ff @(posedge gated_clk) begin
    if (state == ST_STORE_PACK && s1_valid) begin
      previous_chunk <= new_chunk;
      if (!s1_step[4] && !s1_step[0]) begin
        low_half <= pack_half;
      end
    end
  end

  // LOAD DECODE
  logic        load_lead;
  logic [19:0] load_biased;
  logic        load_sign;
  logic        load_nonzero;
  logic        load_top;                // biased exponent is all ones
  logic        load_pass;
  logic [63:0] load_chunk;

  always_ff @(posedge gated_clk) begin
    if (state == ST_LOAD_EXPONENT) begin
      load_lead <= funnel[0];
      load_biased <= funnel[20:1] & exponent_ones;
      load_sign <= funnel[{1'b0, ess} + 6'd2];
    end
  end

  assign load_top = load_biased == exponent_ones;
  assign load_pass = !ess_invalid && load_biased != 20'd0 && (load_top ? !load_lead : load_lead);
  assign load_chunk = (s1_chunk == 4'd0) ? funnel & from_position({1'b0, ~fss[5:0]}) : funnel;

  // REGISTER FILE WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_req <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (state == ST_LOAD_CHUNKS && s1_valid && load_write && s1_chunk[0] == 1'(bank)) begin
          wr_req[bank] <= 1'b1;
        end else if (wr_gnt[bank]) begin
          wr_req[bank] <= 1'b0;
        end
      end
    end
  end

  // Every chunk passes through the write data register, also when it is not
  // written, and is tested for zero there in the next cycle.
  logic check_valid;
  logic check_bank;

  always_ff @(posedge gated_clk) begin
    if (state == ST_LOAD_CHUNKS && s1_valid) begin
      wr_addr[s1_chunk[0]] <= {op_reg, s1_chunk[2:1]};
      wr_data[s1_chunk[0]] <= load_chunk;
    end
    check_bank <= s1_chunk[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= (state == ST_LOAD_CHUNKS) & s1_valid;
    end
  end

  // RESULT
  logic         chunks_done;
  value_class_t result_class;
  logic         result_sign;
  logic [19:0]  result_exponent;
  logic [4:0]   result_flags;

  assign chunks_done = (chunk_next > {1'b0, count_m1}) && !s1_valid && !check_valid && !(|wr_req);

  always_ff @(posedge gated_clk) begin
    case (state)
      ST_LOAD_CLASS: begin
        load_write <= 1'b0;
        load_nonzero <= 1'b0;
        result_class <= CLASS_NAN;
        result_sign <= 1'b0;
        result_exponent <= '0;
        result_flags <= '0;
        if (ess_invalid) begin
          result_flags[FLAG_NV] <= 1'b1;
        end else if (load_biased == 20'd0) begin
          result_class <= CLASS_ZERO;
          result_sign <= load_sign;
        end else if (load_top) begin
          result_class <= CLASS_INF;
          result_sign <= load_sign;
        end else if (load_lead) begin
          load_write <= 1'b1;
          result_class <= CLASS_NORMAL;
          result_sign <= load_sign;
          result_exponent <= load_biased - 20'((21'd1 << ess) - 21'd1);
        end else begin
          result_flags[FLAG_NV] <= 1'b1;
        end
        if (load_top && load_lead) begin
          result_class <= CLASS_NAN;
          result_sign <= 1'b0;
        end
      end
      ST_LOAD_CHUNKS: begin
        if (check_valid && |wr_data[check_bank]) begin
          load_nonzero <= 1'b1;
        end
        if (chunks_done && load_top && load_nonzero) begin
          result_class <= CLASS_NAN;
          result_sign <= 1'b0;
        end
      end
      ST_STORE_CLASS: begin
        result_class <= source_meta.value_class;
        result_sign <= source_meta.sign;
        result_exponent <= '0;
        result_flags <= '0;
        if (ess_invalid) begin
          result_flags[FLAG_NV] <= 1'b1;
        end else if (source_meta.value_class == CLASS_NORMAL && store_over) begin
          result_flags[FLAG_OF] <= 1'b1;
          result_flags[FLAG_NX] <= 1'b1;
        end else if (source_meta.value_class == CLASS_NORMAL && store_under) begin
          result_flags[FLAG_UF] <= 1'b1;
          result_flags[FLAG_NX] <= 1'b1;
        end
      end
      default: ;
    endcase
  end

  // CONTROL
  logic pack_done;
  logic release_next;

  assign pack_done = (step_next > {1'b0, final_word, 1'b0} + 5'd2) && !s1_valid;

  always_comb begin
    state_next = state;
    release_next = 1'b0;
    case (state)
      ST_MARKER: begin
        if (!skid_valid) begin
          state_next = ST_MARKER_WAIT;
        end
      end
      ST_MARKER_WAIT: begin
        if (marker_seen) begin
          state_next = ST_IDLE;
        end
      end
      ST_IDLE: begin
        if (issue_fire) begin
          state_next = (issue.op == OP_STORE) ? ST_STORE_PREP : ST_LOAD_HEAD;
        end
      end
      ST_LOAD_HEAD: begin
        if (reads_done) begin
          state_next = ST_LOAD_LENGTH;
        end
      end
      ST_LOAD_LENGTH: state_next = ST_LOAD_SIZE;
      ST_LOAD_SIZE: state_next = ST_LOAD_FETCH;
      ST_LOAD_FETCH: begin
        if (reads_done) begin
          state_next = ST_LOAD_EXPONENT;
        end
      end
      ST_LOAD_EXPONENT: state_next = ST_LOAD_CLASS;
      ST_LOAD_CLASS: state_next = load_pass ? ST_LOAD_CHUNKS : ST_DONE;
      ST_LOAD_CHUNKS: begin
        if (chunks_done) begin
          state_next = ST_DONE;
        end
      end
      ST_STORE_PREP: state_next = ST_STORE_CLASS;
      ST_STORE_CLASS: begin
        if (ess_invalid) begin
          state_next = ST_STORE_DRAIN;
          release_next = 1'b1;
        end else if (stored_normal_next) begin
          state_next = ST_STORE_COPY;
        end else begin
          state_next = ST_STORE_READ;
          release_next = 1'b1;
        end
      end
      ST_STORE_COPY: begin
        if (copy_done) begin
          state_next = ST_STORE_READ;
          release_next = 1'b1;
        end
      end
      ST_STORE_READ: begin
        if (reads_done) begin
          state_next = ST_STORE_PACK;
        end
      end
      ST_STORE_PACK: begin
        if (pack_done) begin
          state_next = ST_STORE_DRAIN;
        end
      end
      ST_STORE_DRAIN: begin
        if (!mem_req_valid && !skid_valid) begin
          state_next = ST_DONE;
        end
      end
      ST_DONE: begin
        if (done_ready) begin
          state_next = ST_IDLE;
        end
      end
      default: state_next = ST_MARKER;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_MARKER;
      issue_ready <= 1'b0;
      done_valid <= 1'b0;
      release_b_valid <= 1'b0;
    end else begin
      state <= state_next;
      issue_ready <= state_next == ST_IDLE;
      done_valid <= state_next == ST_DONE;
      release_b_valid <= release_next;
    end
  end

  // OUTPUTS
  assign release_a_valid = 1'b0;
  assign release_a_reg = '0;
  assign release_b_reg = op_reg;
  assign rd_a_req = '0;
  assign rd_a_addr = '0;

  assign done_tag = op_tag;
  assign done_write = !op_store;
  assign done_rd = op_reg;
  assign done_meta.sign = result_sign;
  assign done_meta.value_class = result_class;
  assign done_meta.count_m1 = count_m1;
  assign done_meta.exponent = result_exponent;
  assign done_flags = result_flags | {4'd0, op_store & store_inexact};
  assign done_data = done_address;

endmodule
