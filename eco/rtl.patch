diff -ruN a/rtl/saone_vpu.sv b/rtl/saone_vpu.sv
--- a/rtl/saone_vpu.sv
+++ b/rtl/saone_vpu.sv
@@ -124,6 +124,7 @@
 
   logic [8:0] prec_m1;
   logic       rmode;
+  logic       directed;
   logic       response_sent;
   logic [4:0] response_flags;
 
@@ -149,6 +150,7 @@
     .rsp_tag        (rsp_tag),
     .prec_m1        (prec_m1),
     .rmode          (rmode),
+    .directed       (directed),
     .response_sent  (response_sent),
     .response_flags (response_flags),
     .issue          (issue),
@@ -334,6 +336,7 @@
     .cfg_n_rdata    (cfg_n_rdata),
     .prec_m1        (prec_m1),
     .rmode          (rmode),
+    .directed       (directed),
     .response_sent  (response_sent),
     .response_flags (response_flags),
     .mul_busy       (mul_busy)
diff -ruN a/rtl/vpu_adder.sv b/rtl/vpu_adder.sv
--- a/rtl/vpu_adder.sv
+++ b/rtl/vpu_adder.sv
@@ -56,6 +56,7 @@
 
   // per-buffer job record, set at load and completed at the end of the sum pass
   typedef struct packed {
+    logic               directed;        // first, so that no other field's bits move
     logic               special;
     logic               unlike;
     logic               check_first;     // first pass of an equal-exponent subtraction
@@ -86,6 +87,7 @@
 
   // the fields of a job that the round pass uses
   typedef struct packed {
+    logic               away;            // directed away from zero, first for the same reason
     category_t          category;
     logic signed [4:0]  lead_column;
     logic [5:0]         lead_bit;
@@ -206,7 +208,9 @@
     fields.low_column = job.low_column;
     fields.q_m1 = job.q_m1;
     fields.mask_bits = job.mask_bits;
-    fields.rmode = job.rmode;
+    // the round pass takes a directed mode resolved by the result's sign
+    fields.away = job.directed && (job.sign != job.rmode);
+    fields.rmode = job.rmode ^ (job.directed && !job.sign);
     fields.sign = job.sign;
     fields.exp_result = job.exp_result;
     fields.exp_result_up = job.exp_result_up;
@@ -279,6 +283,7 @@
   logic [4:0] cmd_tag;
   logic [8:0] cmd_prec_m1;
   logic       cmd_rmode;
+  logic       cmd_directed;
   meta_t      cmd_meta_a;
   meta_t      cmd_meta_b;
   logic       issue_fire;
@@ -306,6 +311,7 @@
       cmd_tag <= issue.tag;
       cmd_prec_m1 <= issue.prec_m1;
       cmd_rmode <= issue.rmode;
+      cmd_directed <= issue.directed;
       cmd_meta_a <= issue.meta_a;
       cmd_meta_b <= issue.meta_b;
     end
@@ -334,6 +340,7 @@
   logic [3:0]         order_k_base;
   logic [8:0]         order_prec_m1;
   logic               order_rmode;
+  logic               order_directed;
   logic [4:0]         order_ra;
   logic [4:0]         order_rb;
   logic [4:0]         order_rd;
@@ -392,7 +399,7 @@
       fixed_sign = sign_b;
     end else if (zero_a && zero_b) begin
       fixed_class = CLASS_ZERO;
-      fixed_sign = sign_a && sign_b;
+      fixed_sign = (sign_a && sign_b) || (cmd_directed && !cmd_rmode && (sign_a || sign_b));
     end else begin
       special = 1'b0;
     end
@@ -442,6 +449,7 @@
       order_k_base <= larger_is_a ? k_base_a : k_base_b;
       order_prec_m1 <= cmd_prec_m1;
       order_rmode <= cmd_rmode;
+      order_directed <= cmd_directed;
       order_ra <= cmd_ra;
       order_rb <= cmd_rb;
       order_rd <= cmd_rd;
@@ -545,6 +553,7 @@
       set_job.q_m1 <= order_prec_m1[8:6];
       set_job.mask_bits <= ~order_prec_m1[5:0];
       set_job.rmode <= order_rmode;
+      set_job.directed <= order_directed;
       set_job.rd <= order_rd;
       set_job.tag <= order_tag;
       set_job.fixed_class <= order_fixed_class;
@@ -1224,6 +1233,8 @@
   logic              fin_sign;
   logic [9:0]        fin_run;
   logic [9:0]        fin_width;
+  logic              fin_toward_zero;
+  logic              fin_away;
 
   assign fin_job = buffer_job[fin_buffer];
   assign fin_negative = fin_job.unlike && !job_carry;
@@ -1255,6 +1266,10 @@
   assign fin_run = fin_job.unlike ? lead_run : run_now + {9'd0, job_carry};
   assign fin_width = {4'({1'b0, fin_job.q_m1}) + 4'd1, 6'd0} - {4'd0, fin_job.mask_bits};
 
+  // The sign turns a directed mode into toward zero or away from zero.
+  assign fin_toward_zero = fin_job.rmode ^ (fin_job.directed && !fin_sign);
+  assign fin_away = fin_job.directed && (fin_sign != fin_job.rmode);
+
   // sticky from every column below the chunk under the result
   assign beyond_from = $signed({fin_lead_column[4], fin_lead_column}) + $signed({3'd0, fin_job.q_m1}) + 6'sd2;
 
@@ -1278,15 +1293,16 @@
       fin_class = CLASS_ZERO;
       fin_flags = 5'd0;
     end else if (fin_exp0 > EXP_MAX) begin
-      fin_category = fin_job.rmode ? CAT_SATURATE : CAT_FIXED;
+      fin_category = fin_toward_zero ? CAT_SATURATE : CAT_FIXED;
       fin_class = CLASS_INF;
       fin_flags = 5'd0;
       fin_flags[FLAG_OF] = 1'b1;
       fin_flags[FLAG_NX] = 1'b1;
-    end else if ((fin_exp0 == EXP_MAX) && !fin_job.rmode) begin
+    end else if ((fin_exp0 == EXP_MAX) && !fin_toward_zero) begin
       fin_category = CAT_EDGE_TOP;
-    end else if ((fin_exp0 < EXP_MIN - 22'sd1) || ((fin_exp0 == EXP_MIN - 22'sd1) && fin_job.rmode)) begin
-      fin_category = CAT_FIXED;
+    end else if ((fin_exp0 < EXP_MIN - 22'sd1) || ((fin_exp0 == EXP_MIN - 22'sd1) && fin_toward_zero)) begin
+      // away from zero the pattern of a saturation gives the smallest normal
+      fin_category = fin_away ? CAT_SATURATE : CAT_FIXED;
       fin_class = CLASS_ZERO;
       fin_flags = 5'd0;
       fin_flags[FLAG_UF] = 1'b1;
@@ -1331,7 +1347,8 @@
     if (fin_valid && !fin_rerun) begin
       buffer_job[fin_buffer].category <= fin_category;
       buffer_job[fin_buffer].fixed_class <= fin_class;
-      buffer_job[fin_buffer].fixed_sign <= fin_job.special ? fin_job.fixed_sign : (fin_zero ? 1'b0 : fin_sign);
+      buffer_job[fin_buffer].fixed_sign <= fin_job.special ? fin_job.fixed_sign
+                                         : (fin_zero ? (fin_job.directed && !fin_job.rmode) : fin_sign);
       buffer_job[fin_buffer].fixed_flags <= fin_flags;
       buffer_job[fin_buffer].lead_column <= fin_lead_column;
       buffer_job[fin_buffer].lead_bit <= fin_lead_bit;
@@ -1525,7 +1542,8 @@
   assign guard = (decide_step.mask_bits == 6'd0) ? pre_guard : |(decide_chunk & guard_mask);
   assign rest = ((decide_step.mask_bits == 6'd0) ? pre_rest : (|(decide_chunk & rest_mask) | pre_guard | pre_rest))
               | decide_job.beyond;
-  assign round_up = !decide_job.rmode && guard && (rest || lsb);
+  assign round_up = (!decide_job.rmode && !decide_job.away && guard && (rest || lsb))
+                  || (decide_job.away && (guard || rest));
 
   // An edge result is settled at its lowest chunk, before any chunk is
   // written: the increment carries out of the top exactly when it rounds up
@@ -1537,12 +1555,18 @@
     if (decide_step.low && (decide_job.category == CAT_EDGE_TOP)) begin
       decide_category = edge_carry ? CAT_FIXED : CAT_NORMAL;
     end else if (decide_step.low && (decide_job.category == CAT_EDGE_BOTTOM)) begin
-      decide_category = edge_carry ? CAT_NORMAL : CAT_FIXED;
+      decide_category = edge_carry ? CAT_NORMAL : (decide_job.away ? CAT_SATURATE : CAT_FIXED);
     end
   end
 
+  // The chunk patterns of a saturation follow the category as the job
+  // register holds it, so the word and its increment never wait on the
+  // rounding decision. An edge result that becomes the smallest normal at
+  // its lowest chunk takes its pattern in the increment stage.
   always_comb begin
-    if (decide_category == CAT_SATURATE) begin
+    if (decide_job.category == CAT_SATURATE && decide_job.away) begin
+      decide_word = decide_step.top ? {1'b1, 63'd0} : 64'd0;
+    end else if (decide_job.category == CAT_SATURATE) begin
       decide_word = decide_step.low ? ~low_mask : 64'hFFFF_FFFF_FFFF_FFFF;
     end else if (decide_step.low) begin
       decide_word = decide_chunk | low_mask;
@@ -1578,7 +1602,9 @@
   // A carry out of the top chunk leaves every chunk zero and the value 2.0,
   // which is written as 1.0 with the exponent raised by one.
   always_comb begin
-    if (increment_in) begin
+    if (increment_job.category == CAT_SATURATE && increment_job.away) begin
+      result_word = increment_step.top ? {1'b1, 63'd0} : 64'd0;
+    end else if (increment_in) begin
       result_word = increment_word_up;
       if (increment_step.top && carry_out) begin
         result_word[63] = 1'b1;
@@ -1636,7 +1662,7 @@
     finish_flags = 5'd0;
     finish_flags[FLAG_NX] = increment_job.inexact;
     if (increment_job.category == CAT_SATURATE) begin
-      finish_meta.exponent = 20'(EXP_MAX);
+      finish_meta.exponent = increment_job.away ? 20'(EXP_MIN) : 20'(EXP_MAX);
       finish_flags = increment_job.fixed_flags;
     end else if (increment_job.category == CAT_FIXED) begin
       finish_meta.sign = increment_job.fixed_sign;
diff -ruN a/rtl/vpu_config.sv b/rtl/vpu_config.sv
--- a/rtl/vpu_config.sv
+++ b/rtl/vpu_config.sv
@@ -26,13 +26,14 @@
 
   output logic [8:0]  prec_m1,
   output logic        rmode,
+  output logic        directed,          // RMODE bit 2
   input  logic        response_sent,
   input  logic [4:0]  response_flags,
   input  logic        mul_busy
 );
 
-  // Bits 11:8 give the layout revision: 0 for release 1.0, 1 for release 1.1.
-  localparam logic [3:0]  LAYOUT_REVISION = 4'd1;
+  // Bits 11:8 give the layout revision: 0 for release 1.0, 1 for release 1.1, 2 for layout revision 2.
+  localparam logic [3:0]  LAYOUT_REVISION = 4'd2;
   localparam logic [31:0] ID_VALUE = 32'h5650_0000 | {20'd0, LAYOUT_REVISION, 8'd0};
 
   // SOUTH INPUT REGISTERS
@@ -265,6 +266,7 @@
     if (!rst_n) begin
       prec_m1 <= 9'h03F;
       rmode <= 1'b0;
+      directed <= 1'b0;
       flags <= '0;
 `ifndef VPU_LOW_POWER
       cmdcnt <= '0;
@@ -276,6 +278,7 @@
       end
       if (write_rmode) begin
         rmode <= cross_wdata[0];
+        directed <= cross_wdata[2];
       end
       flags <= (flags & ~({5{write_flags}} & cross_wdata[4:0])) | ({5{response_sent}} & response_flags);
 `ifndef VPU_LOW_POWER
@@ -334,7 +337,7 @@
   always_comb begin
     case (cross_select)
       3'd1: read_value = {23'd0, prec_m1};
-      3'd2: read_value = {30'd0, halt, rmode};
+      3'd2: read_value = {29'd0, directed, halt, rmode};
       3'd3: read_value = {27'd0, flags};
       3'd4: read_value = cmdcnt;
       default: read_value = mulcnt;
diff -ruN a/rtl/vpu_divider.sv b/rtl/vpu_divider.sv
--- a/rtl/vpu_divider.sv
+++ b/rtl/vpu_divider.sv
@@ -38,6 +38,7 @@
   output logic [9:0] job_prec,
   output logic [3:0] job_out_count,
   output logic job_rmode,
+  output logic job_away,
   output logic job_sign,
   output logic [21:0] job_exp_base,
   output logic [4:0] job_rd,
@@ -81,6 +82,7 @@
   logic [4:0] tag;
   logic [9:0] prec;
   logic rmode;
+  logic away;
   logic sign;
   logic [3:0] a_count;
   logic [3:0] b_count;
@@ -97,8 +99,11 @@
   assign rd = command.rd;
   assign tag = command.tag;
   assign prec = {1'b0, command.prec_m1} + 10'd1;
-  assign rmode = command.rmode;
   assign sign = command.meta_a.sign ^ command.meta_b.sign;
+
+  // The quotient's sign turns a directed mode into toward zero or away from zero.
+  assign rmode = command.rmode ^ (command.directed & !sign);
+  assign away = command.directed & (sign ^ command.rmode);
   assign a_count = {1'b0, command.meta_a.count_m1} + 4'd1;
   assign b_count = {1'b0, command.meta_b.count_m1} + 4'd1;
   assign ra = command.ra;
@@ -224,6 +229,7 @@
     job_prec = {step_chunks, 6'd0};
     job_out_count = step_chunks;
     job_rmode = rmode;
+    job_away = away;
     job_sign = sign;
     job_exp_base = exp_diff + 22'sd2;
     job_rd = rd;
diff -ruN a/rtl/vpu_lsu.sv b/rtl/vpu_lsu.sv
--- a/rtl/vpu_lsu.sv
+++ b/rtl/vpu_lsu.sv
@@ -127,6 +127,8 @@
   logic [8:0]  fss;
   logic [4:0]  ess;
   meta_t       source_meta;
+  logic        op_away;                 // directed away from zero for the stored value's sign
+  logic        op_toward;               // directed toward zero
   logic [63:0] funnel;
 
   always_ff @(posedge gated_clk) begin
@@ -138,6 +140,8 @@
       fss <= issue.rs2[8:0];
       ess <= issue.rs2[20:16];
       source_meta <= issue.meta_b;
+      op_away <= issue.directed & (issue.meta_b.sign ^ issue.rmode);
+      op_toward <= issue.directed & !(issue.meta_b.sign ^ issue.rmode);
     end else if (state == ST_LOAD_LENGTH) begin
       fss <= funnel[8:0];
       ess <= funnel[13:9];
@@ -413,6 +417,10 @@
   logic        store_nan;
   logic [20:0] exponent_chunk;
   logic        stored_normal_next;
+  logic        store_least;             // E = 1 and the leading bit alone
+  logic        store_largest;           // E = 2^es - 2 and every significand bit
+  logic        least_next;
+  logic        largest_next;
 
   assign source_top = {1'b0, {1'b0, source_meta.count_m1} + 4'd1, 6'd0};
   assign store_biased = {{2{source_meta.exponent[19]}}, source_meta.exponent}
@@ -420,6 +428,10 @@
   assign window_start = {1'b0, source_top} - {5'd0, offset} - 12'd15 - {3'd0, fss};
   assign stored_normal_next = (source_meta.value_class == CLASS_NORMAL) & !store_over & !store_under;
 
+  // A directed mode stores the format's limit on the side it names instead of zero or infinity.
+  assign least_next = (source_meta.value_class == CLASS_NORMAL) & store_under & op_away;
+  assign largest_next = (source_meta.value_class == CLASS_NORMAL) & store_over & op_toward;
+
   always_ff @(posedge gated_clk) begin
     if (state == ST_STORE_PREP) begin
       store_over <= $signed(store_biased) >= $signed((22'd1 << exponent_size) - 22'd1);
@@ -437,6 +449,10 @@
   always_comb begin
     if (stored_normal_next) begin
       stored_exponent = stored_biased;
+    end else if (least_next) begin
+      stored_exponent = 20'd1;
+    end else if (largest_next) begin
+      stored_exponent = {exponent_ones[19:1], 1'b0};
     end else if (source_meta.value_class == CLASS_ZERO
                  || (source_meta.value_class == CLASS_NORMAL && store_under)) begin
       stored_exponent = '0;
@@ -450,6 +466,8 @@
     if (state == ST_STORE_CLASS) begin
       store_normal <= stored_normal_next;
       store_nan <= source_meta.value_class == CLASS_NAN;
+      store_least <= least_next;
+      store_largest <= largest_next;
       exponent_chunk <= {1'b0, stored_exponent} | (21'(stored_sign) << exponent_size);
     end
   end
@@ -610,7 +628,7 @@
       step_source = SRC_ZERO;
     end else if (store_normal) begin
       step_source = SRC_STAGE;
-    end else if (store_nan && step_chunk == {3'd0, count_m1}) begin
+    end else if ((store_nan || store_least) && step_chunk == {3'd0, count_m1}) begin
       step_source = SRC_TOP;
     end else begin
       step_source = SRC_ZERO;
@@ -710,7 +728,8 @@
       SRC_STAGE:    new_chunk = bank_b;
       SRC_TOP:      new_chunk = {1'b1, 63'd0};
       SRC_EXPONENT: new_chunk = {43'd0, exponent_chunk};
-      default:      new_chunk = '0;
+      // The largest value takes ones from every chunk but the exponent's, and the masks keep them in the significand.
+      default:      new_chunk = {64{store_largest}};
     endcase
   end
 
diff -ruN a/rtl/vpu_multiplier.sv b/rtl/vpu_multiplier.sv
--- a/rtl/vpu_multiplier.sv
+++ b/rtl/vpu_multiplier.sv
@@ -208,7 +208,9 @@
     logic [4:0] tag;
   } job_t;
 
+  // The product slots hold job records in a packed array, so the away bit travels beside the record.
   typedef struct packed {
+    logic away;                                              // directed away from zero, first to keep the bits below
     logic [3:0] a_count;
     logic [3:0] b_count;
     logic keep_a;
@@ -250,6 +252,7 @@
   logic [4:0] cmd_tag;
   logic [8:0] cmd_prec_m1;
   logic cmd_rmode;
+  logic cmd_directed;
   meta_t cmd_meta_a;
   meta_t cmd_meta_b;
   issue_t cmd;
@@ -273,6 +276,7 @@
       cmd_tag <= issue.tag;
       cmd_prec_m1 <= issue.prec_m1;
       cmd_rmode <= issue.rmode;
+      cmd_directed <= issue.directed;
       cmd_meta_a <= issue.meta_a;
       cmd_meta_b <= issue.meta_b;
     end
@@ -287,6 +291,7 @@
     cmd.tag = cmd_tag;
     cmd.prec_m1 = cmd_prec_m1;
     cmd.rmode = cmd_rmode;
+    cmd.directed = cmd_directed;
     cmd.meta_a = cmd_meta_a;
     cmd.meta_b = cmd_meta_b;
   end
@@ -297,6 +302,8 @@
   logic [3:0] cmd_b_count;
   logic [3:0] cmd_out_count;
   logic cmd_sign;
+  logic cmd_toward_zero;
+  logic cmd_away;
   meta_t special_meta;
   logic [4:0] special_flags;
 
@@ -304,6 +311,10 @@
   assign cmd_b_count = {1'b0, cmd.meta_b.count_m1} + 4'd1;
   assign cmd_out_count = {1'b0, cmd.prec_m1[8:6]} + 4'd1;
   assign cmd_sign = cmd.meta_a.sign ^ cmd.meta_b.sign;
+
+  // The product's sign turns a directed mode into toward zero or away from zero.
+  assign cmd_toward_zero = cmd.rmode ^ (cmd.directed & !cmd_sign);
+  assign cmd_away = cmd.directed & (cmd_sign ^ cmd.rmode);
   assign cmd_special = (cmd.meta_a.value_class != CLASS_NORMAL) || (cmd.meta_b.value_class != CLASS_NORMAL);
 
   always_comb begin
@@ -369,6 +380,7 @@
   logic [9:0] div_job_prec;
   logic [3:0] div_job_out_count;
   logic div_job_rmode;
+  logic div_job_away;
   logic div_job_sign;
   logic [21:0] div_job_exp_base;
   logic [4:0] div_job_rd;
@@ -418,6 +430,7 @@
     .job_prec           (div_job_prec),
     .job_out_count      (div_job_out_count),
     .job_rmode          (div_job_rmode),
+    .job_away           (div_job_away),
     .job_sign           (div_job_sign),
     .job_exp_base       (div_job_exp_base),
     .job_rd             (div_job_rd),
@@ -729,7 +742,8 @@
       op_new.job.mode = JOB_RF;
       op_new.job.prec = {1'b0, cmd.prec_m1} + 10'd1;
       op_new.job.out_count = cmd_out_count;
-      op_new.job.rmode = cmd.rmode;
+      op_new.away = cmd_away;
+      op_new.job.rmode = cmd_toward_zero;
       op_new.job.sign = cmd_sign;
       op_new.job.exp_base = 22'(signed'(cmd.meta_a.exponent)) + 22'(signed'(cmd.meta_b.exponent)) + 22'sd1;
       op_new.job.rd = cmd.rd;
@@ -747,6 +761,7 @@
       op_new.job.top_offset = div_job_top_offset;
       op_new.job.prec = div_job_prec;
       op_new.job.out_count = div_job_out_count;
+      op_new.away = div_job_away;
       op_new.job.rmode = div_job_rmode;
       op_new.job.sign = div_job_sign;
       op_new.job.exp_base = div_job_exp_base;
@@ -877,6 +892,7 @@
   // PRODUCT SLOTS
   logic [1:0] slot_ready;
   job_t [1:0] slot_job;
+  logic [1:0] slot_away;
   logic [1:0][3:0] slot_a_count;
   logic [1:0][3:0] slot_b_count;
 
@@ -1141,6 +1157,7 @@
         product_sticky[s] <= 1'b0;
         column_carry[s] <= 1'b0;
         slot_job[s] <= op_cur.job;
+        slot_away[s] <= op_cur.away;
         slot_a_count[s] <= op_cur.a_count;
         slot_b_count[s] <= op_cur.b_count;
       end else begin
@@ -1160,15 +1177,17 @@
     // same names in every pass of a loop, so that slot 1 would be checked against slot 0's condition.
     assert property (@(posedge clk) gate_enable && slot_open && m0_slot == 1'(s)
                      |=> product[s] == '0 && !product_sticky[s] && !column_carry[s]
-                         && slot_job[s] == $past(op_cur.job) && slot_a_count[s] == $past(op_cur.a_count)
+                         && slot_job[s] == $past(op_cur.job) && slot_away[s] == $past(op_cur.away)
+                         && slot_a_count[s] == $past(op_cur.a_count)
                          && slot_b_count[s] == $past(op_cur.b_count));
     assert property (@(posedge clk) gate_enable && column_done && m3_slot == 1'(s) && !(slot_open && m0_slot == 1'(s))
-                     |=> {product[s], product_sticky[s], column_carry[s], slot_job[s], slot_a_count[s], slot_b_count[s]}
+                     |=> {product[s], product_sticky[s], column_carry[s], slot_job[s], slot_away[s], slot_a_count[s],
+                          slot_b_count[s]}
                          == $past({column_bits, product[s][PB_WIDTH-1:B], product_sticky[s] | (|product[s][B-1:0]),
-                                   column_carry_out, slot_job[s], slot_a_count[s], slot_b_count[s]}));
+                                   column_carry_out, slot_job[s], slot_away[s], slot_a_count[s], slot_b_count[s]}));
     assert property (@(posedge clk) !(gate_enable && (slot_open && m0_slot == 1'(s) || column_done && m3_slot == 1'(s)))
-                     |=> $stable({product[s], product_sticky[s], column_carry[s], slot_job[s], slot_a_count[s],
-                                  slot_b_count[s]}));
+                     |=> $stable({product[s], product_sticky[s], column_carry[s], slot_job[s], slot_away[s],
+                                  slot_a_count[s], slot_b_count[s]}));
     assert property (@(posedge clk) gate_enable && acc_final && acc_slot == 1'(s)
                      |=> tail[s] == $past(acc_sum + {acc_carry[ACC_WIDTH-1:1], tail_carry_in}));
     assert property (@(posedge clk) !(gate_enable && acc_final && acc_slot == 1'(s)) |=> $stable(tail[s]));
@@ -1181,6 +1200,7 @@
         product_sticky[s] <= 1'b0;
         column_carry[s] <= 1'b0;
         slot_job[s] <= op_cur.job;
+        slot_away[s] <= op_cur.away;
         slot_a_count[s] <= op_cur.a_count;
         slot_b_count[s] <= op_cur.b_count;
       end else if (column_done && m3_slot == 1'(s)) begin
@@ -1229,6 +1249,7 @@
 
   round_state_t r_state;
   job_t r_job;
+  logic r_away;
   logic signed [11:0] r_pos;
   logic signed [11:0] r_l0;
   logic [5:0] r_zeros;
@@ -1239,12 +1260,14 @@
   logic r_inc;
   logic r_carry;
   logic r_max;
+  logic r_min;                                                // smallest normal, written as r_max writes the largest
   logic r_nonzero;
   logic signed [21:0] r_exp;
   logic [4:0] r_flags;
   value_class_t r_class;
 
   assign r_job = slot_job[round_slot];
+  assign r_away = slot_away[round_slot];
 
   // Window of the slot in rounding: the resolved tail above the resolved columns.
   // The window is read one word a step into word_hi, and raw is registered from the new word and
@@ -1295,6 +1318,9 @@
     if (r_max) begin
       chunk_out = keep_mask;
     end
+    if (r_min) begin
+      chunk_out = (r_k == r_count - 4'd1) ? {1'b1, 63'd0} : 64'd0;
+    end
     compare_a = (r_k < r_count) ? operand[1][clamp_entry(r_k)] : 64'd0;
     {compare_borrow, compare_diff} = {1'b0, compare_a} - {1'b0, raw} - {64'd0, r_carry};
   end
@@ -1431,10 +1457,11 @@
             lsb = raw[r_zeros];
             r_k <= '0;
             r_max <= 1'b0;
+            r_min <= 1'b0;
             r_nonzero <= 1'b0;
             case (r_job.mode)
               JOB_RF: begin
-                inc = !r_job.rmode & round_bit & (sticky_bit | lsb);
+                inc = (!r_job.rmode & round_bit & (sticky_bit | lsb)) | (r_away & (round_bit | sticky_bit));
                 r_inc <= inc;
                 r_carry <= inc;
                 r_flags <= {4'd0, round_bit | sticky_bit};
@@ -1452,6 +1479,13 @@
                   r_state <= R_FINISH;
                   r_flags <= 5'b00011;
                   r_class <= CLASS_ZERO;
+                  // away from zero the smallest normal is written instead
+                  if (r_away) begin
+                    r_state <= R_WRITE;
+                    r_class <= CLASS_NORMAL;
+                    r_min <= 1'b1;
+                    r_exp <= EXP_MIN;
+                  end
                 end else if (inc && (r_exp == EXP_MAX || r_exp == EXP_MIN - 22'sd1)) begin
                   r_state <= R_DRY;
                 end else begin
@@ -1488,6 +1522,13 @@
                 r_flags <= 5'b00011;
                 r_class <= CLASS_ZERO;
                 r_state <= R_FINISH;
+                // The smallest normal takes no data, so its writes need not reload the window.
+                if (r_away) begin
+                  r_state <= R_WRITE;
+                  r_class <= CLASS_NORMAL;
+                  r_min <= 1'b1;
+                  r_exp <= EXP_MIN;
+                end
               end else begin
                 pos_step = 1'b0;
                 pos_load = 1'b1;
@@ -1517,7 +1558,7 @@
               r_k <= r_k + 4'd1;
               pos_step = 1'b1;
               if (r_k == r_count - 4'd1) begin
-                if (chunk_carry_out && !r_max) begin
+                if (chunk_carry_out && !r_max && !r_min) begin
                   r_exp <= r_exp + 22'sd1;
                 end
                 if (r_job.mode == JOB_RF) begin
diff -ruN a/rtl/vpu_pkg.sv b/rtl/vpu_pkg.sv
--- a/rtl/vpu_pkg.sv
+++ b/rtl/vpu_pkg.sv
@@ -44,6 +44,7 @@
   } meta_t;
 
   typedef struct packed {
+    logic        directed;                 // RMODE bit 2
     logic [6:0]  op;
     logic [4:0]  rd;
     logic [4:0]  ra;
@@ -51,7 +52,7 @@
     logic [4:0]  tag;
     logic [2:0]  chunk;
     logic [8:0]  prec_m1;                  // precision minus one, latched at issue
-    logic        rmode;                    // 0 nearest even, 1 toward zero
+    logic        rmode;                    // 0 nearest even, 1 toward zero; when directed 0 down, 1 up
     meta_t       meta_a;
     meta_t       meta_b;
     logic [63:0] rs1;
diff -ruN a/rtl/vpu_sequencer.sv b/rtl/vpu_sequencer.sv
--- a/rtl/vpu_sequencer.sv
+++ b/rtl/vpu_sequencer.sv
@@ -26,6 +26,7 @@
   // configuration
   input  logic [8:0]  prec_m1,
   input  logic        rmode,
+  input  logic        directed,
   output logic        response_sent,
   output logic [4:0]  response_flags,
 
@@ -306,6 +307,7 @@
     issue.chunk = chunk;
     issue.prec_m1 = prec_m1;
     issue.rmode = rmode;
+    issue.directed = directed;
     issue.meta_a = meta[va];
     issue.meta_b = meta[vb];
     issue.rs1 = head.rs1;
