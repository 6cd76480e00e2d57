#ifndef VPU_MODEL_H
#define VPU_MODEL_H

#include <stdint.h>

/* CLASSES */
enum { CLASS_ZERO = 0, CLASS_NORMAL = 1, CLASS_INF = 2, CLASS_NAN = 3 };

/* OPERATIONS */
enum {
  OP_ADD = 0x01, OP_SUB = 0x02, OP_MUL = 0x03, OP_DIV = 0x04,
  OP_LOAD = 0x08, OP_STORE = 0x09,
  OP_SETM = 0x10, OP_SETC = 0x11, OP_GETM = 0x12, OP_GETC = 0x13
};

/* FLAGS */
enum { FLAG_NX = 1, FLAG_UF = 2, FLAG_OF = 4, FLAG_DZ = 8, FLAG_NV = 16 };

/* CONFIGURATION OFFSETS */
enum {
  CFG_ID = 0x000, CFG_PREC = 0x004, CFG_RMODE = 0x008,
  CFG_FLAGS = 0x00C, CFG_CMDCNT = 0x010, CFG_MULCNT = 0x014
};

/* ID register: bits 11:8 give the layout revision, bits 3:0 the instance */
#define ID_BASE 0x56500000u
#define LAYOUT_REVISION 1u

/* RMODE register */
enum { RMODE_ROUND = 1, RMODE_HALT = 2 };

#define EXP_MAX 524287
#define EXP_MIN (-524288)
#define MEM_SLOTS 16384

typedef struct {
  int sign;
  int cls;
  int32_t exp;
  int count;                    /* chunks, 1 to 8 */
} vpu_meta_t;

typedef struct {
  vpu_meta_t meta;
  uint64_t chunk[8];
  uint8_t chunk_known[8];       /* cleared by a core reset */
} vpu_reg_t;

typedef struct {
  uint64_t addr;
  uint64_t lo, hi;
  uint8_t used;
  uint8_t known;                /* cleared where an interrupted store may have written */
} vpu_word_t;

typedef struct {
  vpu_reg_t reg[32];
  unsigned prec_m1;
  unsigned rmode;
  unsigned halt;                /* 1 holds both counters */
  unsigned flags;
  uint32_t cmdcnt;
  uint32_t mulcnt;
  int mulcnt_known;             /* cleared by a multiplier command that counts */
  unsigned id;
  vpu_word_t mem[MEM_SLOTS];
  uint64_t store_touch[64];     /* words written by stores since the last mark */
  int store_touch_count;
} vpu_t;

/* a value outside the register file */
typedef struct {
  vpu_meta_t meta;
  uint64_t chunk[8];
} vpu_value_t;

void vpu_init(vpu_t *s, unsigned id);
void vpu_core_reset(vpu_t *s);
void vpu_cfg_reset(vpu_t *s, unsigned id);
uint32_t vpu_id_value(unsigned id);

uint64_t vpu_meta_word(vpu_meta_t m);
vpu_meta_t vpu_word_meta(uint64_t w);
uint32_t vpu_inst(unsigned op, unsigned vd, unsigned va, unsigned vb, unsigned chunk);

void vpu_exec(vpu_t *s, uint32_t inst, uint64_t rs1, uint64_t rs2, uint64_t *data, unsigned *flags);
int vpu_cfg(vpu_t *s, int write, unsigned offset, uint32_t wdata, uint32_t *rdata);

/* arithmetic on values, at precision p (1 to 512) and rounding mode rmode */
unsigned vpu_arith(unsigned op, const vpu_value_t *a, const vpu_value_t *b, unsigned p, unsigned rmode,
                   vpu_value_t *r);

/* memory */
vpu_word_t *vpu_mem_word(vpu_t *s, uint64_t addr, int create);
void vpu_mem_write(vpu_t *s, uint64_t addr, uint64_t lo, uint64_t hi);
uint64_t vpu_mem_bits(vpu_t *s, uint64_t bitaddr, unsigned width);
void vpu_mem_put_bits(vpu_t *s, uint64_t bitaddr, unsigned width, uint64_t value);
int vpu_mem_known(vpu_t *s, uint64_t first_bit, uint64_t bits);

/* r = a x b for little-endian 64-bit digit strings, r has an + bn digits */
void vpu_mul_digits(const uint64_t *a, int an, const uint64_t *b, int bn, uint64_t *r);

/* encode a value in the compact format into a bit buffer of 640 bits, returns its length */
unsigned vpu_pack(const vpu_value_t *v, unsigned fss, unsigned ess, uint64_t bits[10], unsigned *flags);

#endif
