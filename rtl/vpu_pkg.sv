// Shared parameters, encodings and unit interface types.
package vpu_pkg;

  // SIZE
  parameter int MUL_B_WIDTH = 16;          // multiplier B slice, 16 to 48
  parameter int CHUNKS = 8;
  parameter int EXP_WIDTH = 20;
  parameter int RF_READ_LATENCY = 2;       // grant cycle to data on rd_*_data

  // CLASSES
  typedef enum logic [1:0] {
    CLASS_ZERO   = 2'd0,
    CLASS_NORMAL = 2'd1,
    CLASS_INF    = 2'd2,
    CLASS_NAN    = 2'd3
  } value_class_t;

  // OPERATIONS
  typedef enum logic [6:0] {
    OP_ADD   = 7'h01,
    OP_SUB   = 7'h02,
    OP_MUL   = 7'h03,
    OP_DIV   = 7'h04,
    OP_LOAD  = 7'h08,
    OP_STORE = 7'h09,
    OP_SETM  = 7'h10,
    OP_SETC  = 7'h11,
    OP_GETM  = 7'h12,
    OP_GETC  = 7'h13
  } opcode_t;

  // FLAGS
  parameter int FLAG_NX = 0;
  parameter int FLAG_UF = 1;
  parameter int FLAG_OF = 2;
  parameter int FLAG_DZ = 3;
  parameter int FLAG_NV = 4;

  typedef struct packed {
    logic               sign;
    value_class_t       value_class;
    logic [2:0]         count_m1;          // chunk count minus one
    logic [EXP_WIDTH-1:0] exponent;
  } meta_t;

  typedef struct packed {
    logic [6:0]  op;
    logic [4:0]  rd;
    logic [4:0]  ra;
    logic [4:0]  rb;
    logic [4:0]  tag;
    logic [2:0]  chunk;
    logic [8:0]  prec_m1;                  // precision minus one, latched at issue
    logic        rmode;                    // 0 nearest even, 1 toward zero
    meta_t       meta_a;
    meta_t       meta_b;
    logic [63:0] rs1;
    logic [63:0] rs2;
  } issue_t;

  function automatic logic [63:0] meta_word(meta_t meta);
    logic [63:0] word;
    word = '0;
    word[19:0] = meta.exponent;
    word[22:20] = meta.count_m1;
    word[25:24] = meta.value_class;
    word[63] = meta.sign;
    return word;
  endfunction

  function automatic meta_t word_meta(logic [63:0] word);
    meta_t meta;
    meta.exponent = word[19:0];
    meta.count_m1 = word[22:20];
    meta.value_class = value_class_t'(word[25:24]);
    meta.sign = word[63];
    return meta;
  endfunction

endpackage
