#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include "vpu_model.h"

/* RECORD KINDS, shared with tb/saone_vpu_tb.sv */
enum {
  K_CMD = 1, K_DRAIN = 2, K_CFG = 3, K_CFGWAIT = 4, K_RESET = 5, K_WAIT = 6,
  K_MEMINIT = 7, K_MEMEXP = 8, K_MEMDC = 9, K_MEMCHECK = 10, K_SETUP = 11,
  K_FIG = 12, K_MEMREQ = 13, K_HOLD = 14, K_FOREIGN = 15, K_MEMCOUNT = 16, K_TIEOFF = 17, K_END = 255
};

/* command options */
enum { C_ALT = 1, C_FIRST = 2, C_NOGAP = 4 };

/* configuration access options */
enum { A_ERROK = 1, A_NB = 2, A_RANGE = 4, A_FLAGWIN = 8, A_MARKWIN = 16, A_TIMED = 32, A_LANDED = 64 };

/* the other master writes when the unit's read of the word is answered, else just before its write */
enum { F_AT_READ = 1 };

/* wait units, and the option to wait without sending the queued commands first */
enum { W_CLK = 0, W_CFG = 1, W_PS = 2 };
enum { W_FREE = 1 };

/* figures */
enum { FIG_ADD512 = 1, FIG_MUL512 = 2, FIG_MIXED_ADD = 3, FIG_FAR_ADD = 4, FIG_EDGE_SUM = 5, FIG_EDGE_CARRY = 6,
       FIG_EDGE_BOTTOM = 7 };

#define OWN_ID 3
#define NORTH_ID 5

static FILE *out;
static int records;
static uint64_t rng_state;

static vpu_t model;
static vpu_t old_model;              /* the old mode while a configuration write is in flight */
static int window_open;
static int meta_known[32];
static unsigned flags_unknown;
static int inflight;                 /* commands since the last drain */
static uint32_t north_reg[1024];
static unsigned own_id;              /* cfg_id of the unit */
static unsigned north_id;            /* cfg_id of the instance north of it */

/* RANDOM NUMBERS */

static uint64_t rnd(void)
{
  rng_state ^= rng_state << 13;
  rng_state ^= rng_state >> 7;
  rng_state ^= rng_state << 17;
  return rng_state;
}

static unsigned below(unsigned n)
{
  return (unsigned)(rnd() % n);
}

static int chance(unsigned percent)
{
  return below(100) < percent;
}

/* RECORDS */

static void emit(unsigned kind, unsigned opt, uint32_t x, uint64_t a, uint64_t b, uint64_t c, uint64_t d,
                 unsigned ef, unsigned af, uint64_t n)
{
  fprintf(out, "%02x%02x%08x%016llx%016llx%016llx%016llx%02x%02x%016llx\n", kind & 255, opt & 255, x,
          (unsigned long long)a, (unsigned long long)b, (unsigned long long)c, (unsigned long long)d, ef & 255,
          af & 255, (unsigned long long)n);
  records++;
}

static void setup(unsigned cmd_gap, unsigned rsp_stall, unsigned req_stall, unsigned mem_rsp_stall,
                  unsigned latency_min, unsigned latency_max, unsigned north_mode, unsigned cfg_gap)
{
  uint64_t a = cmd_gap | rsp_stall << 8 | req_stall << 16 | (uint64_t)mem_rsp_stall << 24 |
               (uint64_t)latency_min << 32 | (uint64_t)latency_max << 48;
  uint64_t b = north_mode | north_id << 8 | cfg_gap << 16 | (uint64_t)own_id << 24;
  emit(K_SETUP, 0, 0, a, b, 0, 0, 0, 0, 0);
}

static void drain(void)
{
  emit(K_DRAIN, 0, 0, 0, 0, 0, 0, 0, 0, 0);
  inflight = 0;
  model.store_touch_count = 0;
}

static void wait_for(uint64_t count, unsigned unit)
{
  emit(K_WAIT, 0, 0, count, unit, 0, 0, 0, 0, 0);
}

static void wait_free(uint64_t count, unsigned unit)
{
  emit(K_WAIT, W_FREE, 0, count, unit, 0, 0, 0, 0, 0);
}

/* rsp_ready stays low for this many clk cycles, starting now */
static void hold_responses(uint64_t cycles)
{
  emit(K_HOLD, 0, 0, cycles, 0, 0, 0, 0, 0, 0);
}

static void figure(unsigned id, int start, unsigned max_tenths)
{
  emit(K_FIG, 0, 0, id, (uint64_t)start, 0, 0, 0, 0, max_tenths);
}

/* a figure whose line also prints a number, such as an exponent difference */
static void figure_labelled(unsigned id, int start, unsigned max_tenths, uint64_t label)
{
  emit(K_FIG, 0, 0, id, (uint64_t)start, label, 0, 0, 0, max_tenths);
}

/* COMMANDS */

static int reg_usable(unsigned r)
{
  if (!meta_known[r])
    return 0;
  if (model.reg[r].meta.cls != CLASS_NORMAL)
    return 1;
  for (int i = 0; i < model.reg[r].meta.count; i++)
    if (!model.reg[r].chunk_known[i])
      return 0;
  return 1;
}

/* bytes of word w that hold a bit of the value from first_bit to last_bit */
static unsigned value_bytes(uint64_t w, uint64_t first_bit, uint64_t last_bit)
{
  unsigned from = w == first_bit >> 7 ? (unsigned)(first_bit & 127) / 8 : 0;
  unsigned to = w == last_bit >> 7 ? (unsigned)(last_bit & 127) / 8 : 15;
  return (0xFFFFu >> (15 - to)) & (0xFFFFu << from) & 0xFFFFu;
}

static void memory_requests(uint32_t inst, uint64_t rs1, uint64_t rs2)
{
  unsigned op = inst >> 25;
  uint64_t addr = rs1 & ((1ULL << 51) - 1);
  if (op == OP_LOAD) {
    unsigned fss = (unsigned)vpu_mem_bits(&model, addr, 9);
    unsigned ess = (unsigned)vpu_mem_bits(&model, addr + 9, 5);
    uint64_t last = (addr + 16 + fss + ess) >> 7;
    for (uint64_t w = addr >> 7; w <= last; w++)
      emit(K_MEMREQ, 0, 0, w, 0, 0, 0, 0, 0, 0);
  } else if (op == OP_STORE) {
    unsigned fss = (unsigned)(rs2 & 0x1FF);
    unsigned ess = (unsigned)((rs2 >> 16) & 31);
    uint64_t first = addr >> 7;
    uint64_t last = (addr + 16 + fss + ess) >> 7;
    if (ess > 19) {
      /* nothing is written, and reads of the span are allowed */
      emit(K_MEMREQ, 1, 0, first, 0, last, 0, 0, 0, 0);
      return;
    }
    emit(K_MEMREQ, 0, 0, first, 0, 0, 0, 0, 0, 0);
    if (last != first)
      emit(K_MEMREQ, 0, 0, last, 0, 0, 0, 0, 0, 0);
    for (uint64_t w = first; w <= last; w++)
      emit(K_MEMREQ, 0, 0, w, 1, 0, value_bytes(w, addr, addr + 16 + fss + ess), 0, 0, 0);
  }
}

static uint64_t cmd_full(uint32_t inst, uint64_t rs1, uint64_t rs2, unsigned opt, unsigned measure)
{
  uint64_t data, alt_data = 0;
  unsigned flags, alt_flags = 0;
  memory_requests(inst, rs1, rs2);
  if (window_open) {
    vpu_exec(&old_model, inst, rs1, rs2, &alt_data, &alt_flags);
  }
  vpu_exec(&model, inst, rs1, rs2, &data, &flags);
  if (window_open && (alt_data != data || alt_flags != flags))
    opt |= C_ALT;
  emit(K_CMD, opt, inst, rs1, rs2, data, alt_data, flags, alt_flags, measure);
  unsigned op = inst >> 25;
  unsigned vd = (inst >> 7) & 31;
  if ((op >= OP_ADD && op <= OP_DIV) || op == OP_LOAD || op == OP_SETM)
    meta_known[vd] = 1;
  inflight++;
  return data;
}

static uint64_t cmd(uint32_t inst, uint64_t rs1, uint64_t rs2)
{
  return cmd_full(inst, rs1, rs2, 0, 0);
}

static void arith(unsigned op, unsigned vd, unsigned va, unsigned vb)
{
  cmd(vpu_inst(op, vd, va, vb, 0), 0, 0);
}

static void set_reg(unsigned r, const vpu_value_t *v)
{
  if (v->meta.cls == CLASS_NORMAL)
    for (int i = 0; i < v->meta.count; i++)
      cmd(vpu_inst(OP_SETC, r, 0, 0, (unsigned)i), v->chunk[i], 0);
  cmd(vpu_inst(OP_SETM, r, 0, 0, 0), vpu_meta_word(v->meta), 0);
}

static void get_reg(unsigned r)
{
  if (!meta_known[r])
    return;
  cmd(vpu_inst(OP_GETM, 0, r, 0, 0), 0, 0);
  if (model.reg[r].meta.cls != CLASS_NORMAL)
    return;
  for (int i = 0; i < model.reg[r].meta.count; i++)
    if (model.reg[r].chunk_known[i])
      cmd(vpu_inst(OP_GETC, 0, r, 0, (unsigned)i), 0, 0);
}

/* CONFIGURATION */

static unsigned cfg_address(unsigned id, unsigned offset)
{
  return (id & 15) << 12 | (offset & 0xFFF);
}

/* one access through the chain as the model and the north neighbour see it */
static void cfg_access(int write, unsigned addr, uint32_t wdata, unsigned opt, unsigned north_mode)
{
  unsigned id = addr >> 12;
  unsigned offset = addr & 0xFFF;
  uint32_t rdata = 0;
  uint64_t mask = 0;
  int err;

  if (id == own_id) {
    err = vpu_cfg(&model, write, offset, wdata, &rdata);
    if (!write && !err) {
      mask = 0xFFFFFFFF;
      if (offset == CFG_FLAGS)
        mask &= ~(uint64_t)flags_unknown;
      if (offset == CFG_MULCNT && !model.mulcnt_known)
        mask = 0;
    }
    if (err)
      mask = 0xFFFFFFFF;
  } else if (north_mode == 1 && id == north_id) {
    err = 0;
    if (offset == 0) {
      err = write;
      rdata = write ? 0 : vpu_id_value(north_id);
    } else if (write) {
      north_reg[offset >> 2] = wdata;
    } else {
      rdata = north_reg[offset >> 2];
    }
    mask = write && !err ? 0 : 0xFFFFFFFF;
  } else {
    err = 1;
    mask = 0xFFFFFFFF;
  }
  emit(K_CFG, opt, addr, (uint64_t)write, wdata, rdata, 0, (unsigned)err, 0, mask);
}

static int north_mode_now;

static void cfg_write(unsigned offset, uint32_t wdata)
{
  cfg_access(1, cfg_address(own_id, offset), wdata, 0, north_mode_now);
}

static void cfg_read(unsigned offset)
{
  cfg_access(0, cfg_address(own_id, offset), 0, 0, north_mode_now);
}

static void mulcnt_range(uint32_t low, uint32_t high)
{
  emit(K_CFG, A_RANGE, cfg_address(own_id, CFG_MULCNT), 0, 0, low, high, 0, 0, 0xFFFFFFFF);
}

static void set_mode(unsigned p, unsigned rmode)
{
  if (model.prec_m1 == p - 1 && model.rmode == rmode)
    return;
  if (inflight)
    drain();
  if (model.prec_m1 != p - 1)
    cfg_write(CFG_PREC, p - 1);
  if (model.rmode != rmode)
    cfg_write(CFG_RMODE, rmode | model.halt << 1);
}

static void clear_flags(void)
{
  if (inflight)
    drain();
  cfg_write(CFG_FLAGS, 31);
  flags_unknown = 0;
}

/* VALUES */

static vpu_value_t normal_value(int count, int32_t exp, int sign)
{
  vpu_value_t v;
  memset(&v, 0, sizeof v);
  v.meta.cls = CLASS_NORMAL;
  v.meta.count = count;
  v.meta.exp = exp;
  v.meta.sign = sign;
  unsigned pattern = below(10);
  for (int i = 0; i < count; i++) {
    if (pattern < 6)
      v.chunk[i] = rnd();
    else if (pattern < 8)
      v.chunk[i] = 0;
    else
      v.chunk[i] = ~0ULL;
  }
  if (pattern >= 6 && chance(50))
    v.chunk[below((unsigned)count)] ^= 1ULL << below(64);
  v.chunk[count - 1] |= 1ULL << 63;
  return v;
}

static vpu_value_t special_value(int cls, int sign, int count)
{
  vpu_value_t v;
  memset(&v, 0, sizeof v);
  v.meta.cls = cls;
  v.meta.sign = cls == CLASS_NAN ? 0 : sign;
  v.meta.count = count;
  return v;
}

static int32_t random_exp(void)
{
  switch (below(8)) {
  case 0:
    return EXP_MAX - (int32_t)below(4);
  case 1:
    return EXP_MIN + (int32_t)below(4);
  case 2:
    return (int32_t)(rnd() % 1048576) + EXP_MIN;
  default:
    return (int32_t)below(81) - 40;
  }
}

static vpu_value_t random_value(int specials)
{
  int count = 1 + (int)below(8);
  if (specials && chance(12))
  {
    static const int classes[] = {CLASS_ZERO, CLASS_INF, CLASS_NAN};
    return special_value(classes[below(3)], (int)below(2), count);
  }
  return normal_value(count, random_exp(), (int)below(2));
}

/* value with the p-bit significand sig (p <= 512) and exponent exp, held in count chunks */
static vpu_value_t value_from_bits(const uint64_t *sig, unsigned p, int count, int32_t exp, int sign)
{
  vpu_value_t v;
  memset(&v, 0, sizeof v);
  v.meta.cls = CLASS_NORMAL;
  v.meta.count = count;
  v.meta.exp = exp;
  v.meta.sign = sign;
  unsigned shift = 64 * (unsigned)count - p;
  for (int i = 0; i < count; i++) {
    uint64_t w = 0;
    for (int b = 0; b < 64; b++) {
      int pos = 64 * i + b - (int)shift;
      if (pos >= 0 && (unsigned)pos < p && ((sig[pos / 64] >> (pos % 64)) & 1))
        w |= 1ULL << b;
    }
    v.chunk[i] = w;
  }
  return v;
}

/* MEMORY */

static void mem_init_word(uint64_t addr, uint64_t lo, uint64_t hi)
{
  if (inflight)
    drain();
  vpu_mem_write(&model, addr, lo, hi);
  emit(K_MEMINIT, 0, 0, addr, 0, hi, lo, 0, 0, 0);
}

/* place an encoded bit string at a bit address, keeping the other bits of its words */
static void mem_init_bits(uint64_t bitaddr, const uint64_t *bits, unsigned length)
{
  for (uint64_t w = bitaddr >> 7; w <= (bitaddr + length - 1) >> 7; w++)
    if (!vpu_mem_word(&model, w, 0))
      mem_init_word(w, rnd(), rnd());
  for (unsigned i = 0; i < length; i++)
    vpu_mem_put_bits(&model, bitaddr + i, 1, (bits[i / 64] >> (i % 64)) & 1);
  for (uint64_t w = bitaddr >> 7; w <= (bitaddr + length - 1) >> 7; w++) {
    vpu_word_t *word = vpu_mem_word(&model, w, 0);
    mem_init_word(w, word->lo, word->hi);
  }
}

/* after the commands so far, the unit has sent at least this many requests since the last core reset */
static void requests_since_reset(unsigned count)
{
  emit(K_MEMCOUNT, 0, 0, count, 0, 0, 0, 0, 0, 0);
  inflight = 0;
  model.store_touch_count = 0;
}

static void check_memory(void)
{
  for (unsigned i = 0; i < MEM_SLOTS; i++) {
    vpu_word_t *w = &model.mem[i];
    if (!w->used)
      continue;
    if (w->known)
      emit(K_MEMEXP, 0, 0, w->addr, 0, w->hi, w->lo, 0, 0, 0);
    else
      emit(K_MEMDC, 0, 0, w->addr, 0, 0, 0, 0, 0, 0);
  }
  emit(K_MEMCHECK, 0, 0, 0, 0, 0, 0, 0, 0, 0);
}

/* RESETS */

static void core_reset(unsigned hold_cycles, unsigned phase_ps, int drop)
{
  emit(K_RESET, drop ? 1 : 0, 0, 1, 1, 0, 0, 0, 0, phase_ps);
  wait_for(hold_cycles, W_CLK);
  emit(K_RESET, 0, 0, 1, 0, 0, 0, 0, 0, phase_ps);

  /* what an interrupted store touched is unknown from now on */
  for (int i = 0; i < model.store_touch_count; i++) {
    vpu_word_t *w = vpu_mem_word(&model, model.store_touch[i], 1);
    w->known = 0;
  }
  model.store_touch_count = 0;
  vpu_core_reset(&model);
  for (int r = 0; r < 32; r++)
    meta_known[r] = 1;
  flags_unknown = 0;
  inflight = 0;
}

static void cfg_reset(unsigned hold_cycles, unsigned phase_ps)
{
  emit(K_RESET, 0, 0, 2, 1, 0, 0, 0, 0, phase_ps);
  wait_for(hold_cycles, W_CFG);
  emit(K_RESET, 0, 0, 2, 0, 0, 0, 0, 0, phase_ps);
}

/* The tie-offs change only while the configuration reset holds the chain, so the unit comes
   out of it as another instance of the column. */
static void cfg_reset_renumber(unsigned hold_cycles, unsigned phase_ps, unsigned id, unsigned north)
{
  emit(K_RESET, 0, 0, 2, 1, 0, 0, 0, 0, phase_ps);
  emit(K_TIEOFF, 0, 0, id, north, 0, 0, 0, 0, 0);
  wait_for(hold_cycles, W_CFG);
  emit(K_RESET, 0, 0, 2, 0, 0, 0, 0, 0, phase_ps);
  own_id = id;
  north_id = north;
  vpu_cfg_reset(&model, id);
}

/* RUN FILES */

static void begin(const char *dir, const char *name, uint64_t seed)
{
  char path[512];
  snprintf(path, sizeof path, "%s/%s.hex", dir, name);
  out = fopen(path, "w");
  if (!out) {
    perror(path);
    exit(2);
  }
  fprintf(out, "// generated by make -C model cases (model/gen_cases.c, seed %llu), do not edit\n",
          (unsigned long long)seed);
  records = 0;
  rng_state = seed;
  own_id = OWN_ID;
  north_id = NORTH_ID;
  vpu_init(&model, own_id);
  for (int r = 0; r < 32; r++)
    meta_known[r] = 1;
  flags_unknown = 0;
  inflight = 0;
  window_open = 0;
  north_mode_now = 0;
  memset(north_reg, 0, sizeof north_reg);
}

static void finish(const char *name)
{
  drain();
  for (unsigned r = 0; r < 32; r++)
    if (reg_usable(r) || meta_known[r])
      get_reg(r);
  drain();
  cfg_read(CFG_PREC);
  cfg_read(CFG_RMODE);
  cfg_read(CFG_FLAGS);
  cfg_read(CFG_CMDCNT);
  check_memory();
  emit(K_END, 0, 0, 0, 0, 0, 0, 0, 0, 0);
  fclose(out);
  printf("%-10s %6d records\n", name, records);
}

static void set_north_mode(unsigned mode, unsigned cmd_gap, unsigned rsp_stall)
{
  north_mode_now = mode;
  setup(cmd_gap, rsp_stall, 20, 20, 4, 30, mode, 3);
}

static unsigned pick_source(void)
{
  for (int tries = 0; tries < 1000; tries++) {
    unsigned r = below(32);
    if (reg_usable(r))
      return r;
  }
  return 0;
}

/* WORKLOAD */

static void run_workload(const char *dir)
{
  begin(dir, "workload", 101);
  setup(0, 0, 0, 0, 8, 8, 0, 2);
  set_mode(512, 0);

  /* like-signed 512-bit sources with a spread of exponents */
  for (unsigned r = 1; r <= 4; r++) {
    vpu_value_t v = normal_value(8, (int32_t)below(200) - 100, 0);
    set_reg(r, &v);
  }
  drain();

  /* back-to-back additions */
  unsigned dest = 5;
  for (int i = 0; i < 4; i++) {
    arith(OP_ADD, dest, 1 + (unsigned)(i % 4), 1 + (unsigned)((i + 1) % 4));
    dest = dest == 30 ? 5 : dest + 1;
  }
  figure(FIG_ADD512, 1, 100);
  for (int i = 0; i < 32; i++) {
    cmd_full(vpu_inst(OP_ADD, dest, 1 + (unsigned)(i % 4), 1 + (unsigned)((i + 2) % 4), 0), 0, 0, 0, FIG_ADD512);
    dest = dest == 30 ? 5 : dest + 1;
  }
  figure(FIG_ADD512, 0, 100);
  drain();

  /* back-to-back multiplies */
  for (int i = 0; i < 3; i++) {
    arith(OP_MUL, dest, 1 + (unsigned)(i % 4), 1 + (unsigned)((i + 1) % 4));
    dest = dest == 30 ? 5 : dest + 1;
  }
  figure(FIG_MUL512, 1, 0);
  for (int i = 0; i < 20; i++) {
    cmd_full(vpu_inst(OP_MUL, dest, 1 + (unsigned)(i % 4), 1 + (unsigned)((i + 3) % 4), 0), 0, 0, 0, FIG_MUL512);
    dest = dest == 30 ? 5 : dest + 1;
  }
  figure(FIG_MUL512, 0, 0);
  drain();

  /* additions with a multiply after every thirty-two, so that the multiplier is busy for most of the run but
     never holds a multiply back at issue, which would stall the additions behind it */
  figure(FIG_MIXED_ADD, 1, 100);
  for (int i = 0; i < 96; i++) {
    if (i % 32 == 8) {
      arith(OP_MUL, dest, 1 + (unsigned)(i % 4), 2);
      dest = dest == 30 ? 5 : dest + 1;
    }
    cmd_full(vpu_inst(OP_ADD, dest, 1 + (unsigned)(i % 4), 1 + (unsigned)((i + 1) % 4), 0), 0, 0, 0,
             FIG_MIXED_ADD);
    dest = dest == 30 ? 5 : dest + 1;
  }
  figure(FIG_MIXED_ADD, 0, 100);
  drain();

  /* a short tail with loads, stores and a division for the power activity */
  setup(10, 10, 10, 10, 6, 20, 0, 2);
  for (int i = 0; i < 6; i++) {
    uint64_t addr = ((uint64_t)(0x400 + 8 * i) << 7) + below(128);
    cmd(vpu_inst(OP_STORE, 0, 0, 1 + (unsigned)i % 4, 0), addr, 511 | 18u << 16);
    cmd(vpu_inst(OP_LOAD, 5 + (unsigned)i, 0, 0, 0), addr, 0);
    arith(OP_SUB, 12 + (unsigned)i, 5 + (unsigned)i, 2);
  }
  arith(OP_DIV, 20, 1, 3);
  arith(OP_MUL, 21, 20, 3);
  finish("workload");
}

/* ARITHMETIC */

static const unsigned precisions[] = {1, 53, 64, 65, 128, 511, 512};

/* operands with a sum exactly halfway between two p-bit values, and one unit either side */
static void halfway_add(unsigned p, unsigned rmode)
{
  int count = (int)(p + 63) / 64 + (p % 64 == 0 && p < 512 ? 1 : 0);
  if (count > 8)
    count = 8;
  int32_t exp = (int32_t)below(40) - 20;
  vpu_value_t a = normal_value((int)(p + 63) / 64, exp, (int)below(2));

  /* keep only the top p bits of a */
  unsigned drop = 64 * (unsigned)a.meta.count - p;
  for (unsigned b = 0; b < drop; b++)
    a.chunk[b / 64] &= ~(1ULL << (b % 64));
  set_reg(1, &a);

  for (int variant = 0; variant < 3; variant++) {
    vpu_value_t h;
    memset(&h, 0, sizeof h);
    h.meta.cls = CLASS_NORMAL;
    h.meta.sign = a.meta.sign;
    h.meta.count = count;
    if (variant == 0) {
      h.meta.exp = exp - (int32_t)p;
      h.chunk[count - 1] = 1ULL << 63;
    } else if (variant == 1) {
      h.meta.exp = exp - (int32_t)p;
      h.chunk[count - 1] = 1ULL << 63;
      h.chunk[0] |= 1;
    } else {
      h.meta.exp = exp - (int32_t)p - 1;
      for (int i = 0; i < count; i++)
        h.chunk[i] = ~0ULL;
    }
    set_reg(2, &h);
    set_mode(p, rmode);
    arith(OP_ADD, 3, 1, 2);
    arith(OP_SUB, 4, 1, 2);
    get_reg(3);
    get_reg(4);
  }
}

/* a product that lands on a halfway point, and one unit either side */
static void halfway_mul(unsigned p, unsigned rmode)
{
  uint64_t sig[9];
  for (int i = 0; i < 9; i++)
    sig[i] = rnd();
  unsigned bits = p + 1 > 512 ? 512 : p + 1;
  sig[(bits - 1) / 64] |= 1ULL << ((bits - 1) % 64);
  sig[0] |= 1;
  for (unsigned b = bits; b < 576; b++)
    sig[b / 64] &= ~(1ULL << (b % 64));
  vpu_value_t a = value_from_bits(sig, bits, (int)(bits + 63) / 64, (int32_t)below(20), (int)below(2));
  set_reg(5, &a);
  for (int variant = 0; variant < 3; variant++) {
    vpu_value_t b;
    memset(&b, 0, sizeof b);
    b.meta.cls = CLASS_NORMAL;
    b.meta.count = 8;
    b.meta.sign = (int)below(2);
    if (variant == 0) {
      b.meta.exp = (int32_t)below(10) - 5;
      b.chunk[7] = 1ULL << 63;
    } else if (variant == 1) {
      b.meta.exp = 0;
      b.chunk[7] = 1ULL << 63;
      b.chunk[0] = 1;
    } else {
      b.meta.exp = -1;
      for (int i = 0; i < 8; i++)
        b.chunk[i] = ~0ULL;
    }
    set_reg(6, &b);
    set_mode(p, rmode);
    arith(OP_MUL, 7, 5, 6);
    get_reg(7);
  }
}

static void random_arith(unsigned p, unsigned rmode, int ops, int specials)
{
  for (int i = 0; i < ops; i++) {
    if (chance(35)) {
      unsigned r = 8 + below(24);
      vpu_value_t v = random_value(specials);
      set_reg(r, &v);
    }
    set_mode(p, rmode);
    unsigned op = chance(45) ? OP_ADD : chance(45) ? OP_SUB : OP_MUL;
    unsigned a = pick_source();
    unsigned b = pick_source();
    unsigned d = 8 + below(24);
    arith(op, d, a, b);
    if (chance(30))
      get_reg(d);
  }
}

/* sums that cancel leading chunks */
static void cancel_add(unsigned p, unsigned rmode)
{
  int count = 1 + (int)below(8);
  vpu_value_t a = normal_value(count, (int32_t)below(20), 0);
  vpu_value_t b = a;
  b.meta.count = 1 + (int)below(8);
  memset(b.chunk, 0, sizeof b.chunk);
  for (int i = 0; i < b.meta.count; i++) {
    int src = a.meta.count - b.meta.count + i;
    b.chunk[i] = src >= 0 ? a.chunk[src] : 0;
  }
  b.chunk[below((unsigned)b.meta.count)] ^= 1ULL << below(64);
  b.chunk[b.meta.count - 1] |= 1ULL << 63;
  set_reg(9, &a);
  set_reg(10, &b);
  set_mode(p, rmode);
  arith(OP_SUB, 11, 9, 10);
  get_reg(11);
}

static void exponent_extremes(unsigned p, unsigned rmode)
{
  /* overflow by carry, overflow by product, underflow by product and by cancellation */
  vpu_value_t big = normal_value(8, EXP_MAX, 0);
  for (int i = 0; i < 8; i++)
    big.chunk[i] = ~0ULL;
  vpu_value_t small = normal_value(1 + (int)below(8), EXP_MIN, 1);
  vpu_value_t half = normal_value(1, -1, 0);
  half.chunk[0] = 1ULL << 63;
  vpu_value_t two = normal_value(1, 1, 0);
  two.chunk[0] = 1ULL << 63;
  set_reg(12, &big);
  set_reg(13, &small);
  set_reg(14, &half);
  set_reg(15, &two);
  set_mode(p, rmode);
  arith(OP_ADD, 16, 12, 12);
  arith(OP_ADD, 17, 12, 14);
  arith(OP_MUL, 18, 12, 15);
  arith(OP_MUL, 19, 13, 14);
  arith(OP_MUL, 20, 13, 15);
  arith(OP_MUL, 21, 12, 13);
  arith(OP_SUB, 22, 13, 13);
  for (unsigned r = 16; r <= 22; r++)
    get_reg(r);

  /* results just below the smallest and largest exponents, where rounding decides the range */
  vpu_value_t one_min = normal_value(1, EXP_MIN, 0);
  one_min.chunk[0] = 1ULL << 63;
  vpu_value_t ones_min = normal_value(8, EXP_MIN, 0);
  for (int i = 0; i < 8; i++)
    ones_min.chunk[i] = ~0ULL;
  vpu_value_t one = normal_value(1, 0, 0);
  one.chunk[0] = 1ULL << 63;
  set_reg(16, &one_min);
  set_reg(17, &ones_min);
  set_reg(18, &one);
  for (unsigned k = 0; k < 3; k++) {
    /* 2^(EXP_MIN+1) - (1 + 2^-(p+k)) 2^EXP_MIN is above, at and below the last rounding tie */
    if (p + k > 511)
      continue;
    vpu_value_t two_min = normal_value(1, EXP_MIN + 1, 0);
    two_min.chunk[0] = 1ULL << 63;
    vpu_value_t near = normal_value(8, EXP_MIN, 0);
    memset(near.chunk, 0, sizeof near.chunk);
    near.chunk[7] = 1ULL << 63;
    near.chunk[(511 - p - k) / 64] |= 1ULL << ((511 - p - k) % 64);
    set_reg(19, &two_min);
    set_reg(20, &near);
    set_mode(p, rmode);
    arith(OP_SUB, 20, 19, 20);
    get_reg(20);
  }
  set_mode(p, rmode);
  arith(OP_MUL, 21, 17, 14);
  arith(OP_MUL, 22, 12, 18);
  arith(OP_SUB, 23, 17, 16);
  for (unsigned r = 21; r <= 23; r++)
    get_reg(r);
}

static void special_cases(unsigned p, unsigned rmode)
{
  vpu_value_t values[7];
  values[0] = special_value(CLASS_ZERO, 0, 2);
  values[1] = special_value(CLASS_ZERO, 1, 1);
  values[2] = special_value(CLASS_INF, 0, 3);
  values[3] = special_value(CLASS_INF, 1, 1);
  values[4] = special_value(CLASS_NAN, 0, 1);
  values[5] = normal_value(2, 7, 1);
  values[6] = normal_value(8, -3, 0);
  for (unsigned i = 0; i < 7; i++)
    set_reg(23 + i, &values[i]);
  set_mode(p, rmode);
  static const unsigned ops[] = {OP_ADD, OP_SUB, OP_MUL};
  for (unsigned i = 0; i < 7; i++)
    for (unsigned j = 0; j < 7; j++) {
      unsigned op = ops[below(3)];
      arith(op, 30 + (i + j) % 2, 23 + i, 23 + j);
    }
  get_reg(30);
  get_reg(31);
}

/* every pair of operand chunk counts */
static void chunk_count_products(void)
{
  for (unsigned n = 1; n <= 8; n++) {
    vpu_value_t a = normal_value((int)n, (int32_t)below(40) - 20, (int)below(2));
    vpu_value_t b = normal_value((int)n, (int32_t)below(40) - 20, (int)below(2));
    set_reg(n, &a);
    set_reg(8 + n, &b);
  }
  for (unsigned na = 1; na <= 8; na++) {
    set_mode(1 + below(512), below(2));
    for (unsigned nb = 1; nb <= 8; nb++)
      arith(OP_MUL, 17 + nb % 8, na, 8 + nb);
  }
}

/* each result feeds the next command at once */
static void dependent_chain(unsigned p, int length)
{
  set_mode(p, below(2));
  for (unsigned r = 1; r <= 4; r++) {
    vpu_value_t v = normal_value(1 + (int)below(8), (int32_t)below(4) - 2, (int)below(2));
    set_reg(r, &v);
  }
  /* chunk writes read back by the next command */
  for (unsigned i = 0; i < 8; i++) {
    cmd(vpu_inst(OP_SETC, 4, 0, 0, i), rnd() | (i == 7 ? 1ULL << 63 : 0), 0);
    cmd(vpu_inst(OP_GETC, 0, 4, 0, i), 0, 0);
  }
  cmd(vpu_inst(OP_SETM, 4, 0, 0, 0), vpu_meta_word(normal_value(8, 0, 0).meta), 0);

  unsigned last = 1;
  for (int i = 0; i < length; i++) {
    unsigned op = chance(20) ? OP_MUL : chance(50) ? OP_ADD : OP_SUB;
    unsigned d = i % 2 ? last : 5 + (unsigned)i % 8;
    if (chance(50))
      arith(op, d, last, 1 + below(4));
    else
      arith(op, d, 1 + below(4), last);
    unsigned chunk = below(8);
    if (chance(25) && model.reg[d].chunk_known[chunk])
      cmd(vpu_inst(OP_GETC, 0, d, 0, chunk), 0, 0);
    last = d;
  }
  get_reg(last);
}

/* additions under back-pressure with multiplies and cancelling subtractions between them */
static void adder_stress(void)
{
  setup(0, 50, 20, 20, 4, 20, 0, 3);
  set_mode(512, 0);
  for (unsigned r = 1; r <= 6; r++) {
    vpu_value_t v = normal_value(8, (int32_t)below(6), (int)(r > 4));
    set_reg(r, &v);
  }
  for (unsigned i = 0; i < 60; i++) {
    if (i % 5 == 4)
      arith(OP_MUL, 7 + i % 2, 1 + i % 4, 2);
    arith(i % 3 ? OP_ADD : OP_SUB, 9 + i % 20, 1 + i % 6, 1 + (i + 3) % 6);
  }

  /* long cancelling subtractions between short additions, so passes of different lengths overlap */
  vpu_value_t a = normal_value(8, 3, 0);
  vpu_value_t b = a;
  b.chunk[0] ^= 0x5A5A;
  b.chunk[4] ^= 1ULL << 17;
  vpu_value_t c = a;
  c.chunk[7] ^= 1;
  vpu_value_t small = normal_value(1, 2, 0);
  set_reg(1, &a);
  set_reg(2, &b);
  set_reg(3, &c);
  set_reg(4, &small);
  for (unsigned k = 0; k < 3; k++) {
    setup(0, 20 * k, 20, 20, 4, 20, 0, 3);
    set_mode(k == 1 ? 64 : 512, k % 2);
    for (unsigned i = 0; i < 24; i++) {
      if (i % 3 == 0)
        arith(OP_SUB, 9 + i % 20, 1, 2 + (i / 3) % 2);
      else
        arith(OP_ADD, 9 + i % 20, 4, 4);
    }
  }

  /* far additions right behind subtractions that rerun with their operands swapped */
  vpu_value_t low = normal_value(2, 5, 0);
  low.chunk[1] &= ~(1ULL << 62);
  vpu_value_t high = low;
  high.chunk[1] |= 1ULL << 62;
  vpu_value_t huge = normal_value(1 + (int)below(8), 900, 0);
  vpu_value_t speck = normal_value(1 + (int)below(8), -900, 1);
  set_reg(5, &low);
  set_reg(6, &high);
  set_reg(7, &huge);
  set_reg(8, &speck);
  setup(0, 0, 20, 20, 4, 20, 0, 3);
  for (unsigned k = 0; k < 6; k++) {
    set_mode(k % 2 ? 512 : 1 + below(512), (k / 2) % 2);
    for (unsigned i = 0; i < 8; i++) {
      arith(OP_SUB, 10 + 2 * i, 5, 6);
      arith(OP_ADD, 11 + 2 * i, 7, 8);
    }
  }
  setup(25, 25, 20, 20, 4, 20, 0, 3);
}

/* Back-to-back like-signed 512-bit additions whose exponents lie 64 to 1,000,000 bits apart, timed as the
   workload times its additions and held to the same 10 cycles between completions. */
static void far_additions(void)
{
  static const unsigned fixed[] = {64, 65, 127, 128, 200, 300, 448, 511, 512, 513, 575, 576, 1000, 65536, 1000000};
  const unsigned fixed_count = sizeof fixed / sizeof fixed[0];
  setup(0, 0, 0, 0, 8, 8, 0, 2);
  set_mode(512, 0);
  unsigned dest = 5;
  for (unsigned k = 0; k < fixed_count + 8; k++) {
    unsigned distance = k < fixed_count ? fixed[k] : 64 + below(448);
    int sign = (int)(k % 2);
    int32_t exp = (int32_t)below(40) - 20;

    /* the smaller operand's exponent must stay in range */
    if (exp - (int32_t)distance < EXP_MIN)
      exp = EXP_MIN + (int32_t)distance + (int32_t)below(40);

    for (unsigned r = 1; r <= 2; r++) {
      vpu_value_t big = normal_value(8, exp, sign);
      vpu_value_t small = normal_value(8, exp - (int32_t)distance, sign);
      set_reg(r, &big);
      set_reg(r + 2, &small);
    }
    drain();

    /* the larger operand alternates between va and vb */
    for (int i = 0; i < 36; i++) {
      unsigned big = 1 + (unsigned)(i / 2) % 2;
      unsigned small = 3 + (unsigned)(i / 4) % 2;
      unsigned va = i % 2 ? small : big;
      unsigned vb = i % 2 ? big : small;
      if (i == 2)
        arith(OP_MUL, 31, 1, 2);
      if (i == 4)
        figure_labelled(FIG_FAR_ADD, 1, 100, distance);
      cmd_full(vpu_inst(OP_ADD, dest, va, vb, 0), 0, 0, 0, i < 4 ? 0 : FIG_FAR_ADD);
      dest = dest == 30 ? 5 : dest + 1;
    }
    figure_labelled(FIG_FAR_ADD, 0, 100, distance);
    drain();
  }
  setup(25, 25, 20, 20, 4, 20, 0, 3);
}

static void run_arith(const char *dir)
{
  begin(dir, "arith", 202);
  setup(25, 25, 20, 20, 4, 20, 0, 3);
  for (unsigned i = 0; i < sizeof precisions / sizeof precisions[0]; i++)
    for (unsigned rmode = 0; rmode < 2; rmode++) {
      unsigned p = precisions[i];
      halfway_add(p, rmode);
      halfway_mul(p, rmode);
      cancel_add(p, rmode);
      exponent_extremes(p, rmode);
      random_arith(p, rmode, 10, 1);
    }
  special_cases(512, 0);
  special_cases(1, 1);
  for (int i = 0; i < 6; i++)
    random_arith(1 + below(512), below(2), 6, 1);
  chunk_count_products();
  static const unsigned chain_precisions[] = {64, 128, 300, 512};
  for (unsigned i = 0; i < 4; i++)
    dependent_chain(chain_precisions[i], 24);
  adder_stress();
  far_additions();
  clear_flags();
  cfg_read(CFG_FLAGS);
  finish("arith");
}

/* DIVISION */

/* quotients that are exact, halfway, and one unit of the dividend either side of halfway */
static void directed_div(unsigned p, unsigned rmode, int divisor_is_power)
{
  uint64_t divisor = divisor_is_power ? 1ULL << 63 : (rnd() | 1ULL << 63 | 1);
  if (p >= 448 && !divisor_is_power)
    divisor = 0xC000000000000000ULL;

  for (int kind = 0; kind < 4; kind++) {
    /* q has p bits for an exact quotient and p + 1 bits for a halfway one */
    unsigned qbits = kind == 0 ? p : p + 1;
    uint64_t q[9];
    for (int i = 0; i < 9; i++)
      q[i] = rnd();
    for (unsigned b = qbits; b < 576; b++)
      q[b / 64] &= ~(1ULL << (b % 64));
    q[(qbits - 1) / 64] |= 1ULL << ((qbits - 1) % 64);
    q[0] |= 1;

    uint64_t product[10];
    vpu_mul_digits(q, 9, &divisor, 1, product);
    unsigned plen = 0;
    for (int i = 9; i >= 0 && !plen; i--)
      if (product[i])
        for (int b = 63; b >= 0; b--)
          if ((product[i] >> b) & 1) {
            plen = 64 * (unsigned)i + (unsigned)b + 1;
            break;
          }

    /* the dividend holds the top 512 bits of the product, plus or minus one unit */
    unsigned abits = plen > 512 ? 512 : plen;
    uint64_t asig[10];
    memset(asig, 0, sizeof asig);
    unsigned shift = plen - abits;
    for (unsigned b = 0; b < abits; b++)
      if ((product[(b + shift) / 64] >> ((b + shift) % 64)) & 1)
        asig[b / 64] |= 1ULL << (b % 64);
    if (kind == 2) {
      for (int i = 0; i < 9; i++)
        if (++asig[i])
          break;
    } else if (kind == 3 && !shift) {
      for (int i = 0; i < 9; i++)
        if (asig[i]--)
          break;
    }
    int acount = (int)(abits + 63) / 64;
    if (((asig[abits / 64] >> (abits % 64)) & 1) || !((asig[(abits - 1) / 64] >> ((abits - 1) % 64)) & 1))
      continue;
    vpu_value_t a = value_from_bits(asig, abits, acount, (int32_t)below(64) - 32, (int)below(2));
    vpu_value_t b = normal_value(1 + (int)below(2), (int32_t)below(16) - 8, (int)below(2));
    memset(b.chunk, 0, sizeof b.chunk);
    b.chunk[b.meta.count - 1] = divisor;
    set_reg(1, &a);
    set_reg(2, &b);
    set_mode(p, rmode);
    arith(OP_DIV, 3 + (unsigned)kind, 1, 2);
    get_reg(3 + (unsigned)kind);
  }
}

/* Cycles that a division holds the multiplier at MUL_B_WIDTH 16 (interface specification,
   Throughput). MULCNT may count both the issue and the completion cycle. An exact quotient can
   take fewer cycles, so only inexact quotients are timed. */
static const unsigned div_cycle_precisions[] = {1, 64, 128, 256, 511, 512};
static const unsigned div_cycles_eight[] = {174, 613, 841, 1305, 2433, 2433};
static const unsigned div_cycles_one[] = {109, 371, 484, 721, 1398, 1398};

static void division_cycles(void)
{
  setup(0, 0, 0, 0, 4, 4, 0, 0);
  for (unsigned n = 1; n <= 8; n += 7)
    for (unsigned i = 0; i < 6; i++) {
      unsigned p = div_cycle_precisions[i];
      unsigned rmode = i % 2;
      vpu_value_t a, b, q;
      do {
        a = normal_value((int)n, (int32_t)below(64) - 32, (int)below(2));
        b = normal_value((int)n, (int32_t)below(64) - 32, (int)below(2));
      } while ((vpu_arith(OP_DIV, &a, &b, p, rmode, &q) & FLAG_NX) == 0);
      set_reg(1, &a);
      set_reg(2, &b);
      set_mode(p, rmode);
      drain();
      cfg_write(CFG_MULCNT, 0);
      arith(OP_DIV, 3, 1, 2);
      drain();
      unsigned cycles = n == 8 ? div_cycles_eight[i] : div_cycles_one[i];
      mulcnt_range(cycles, cycles + 1);
      get_reg(3);
    }
  setup(20, 20, 20, 20, 4, 20, 0, 3);
}

static void run_divide(const char *dir)
{
  begin(dir, "divide", 303);
  setup(20, 20, 20, 20, 4, 20, 0, 3);

  /* one third, and the failing case of one over three at full width */
  vpu_value_t one = normal_value(1, 0, 0);
  one.chunk[0] = 1ULL << 63;
  vpu_value_t three = normal_value(8, 1, 0);
  memset(three.chunk, 0, sizeof three.chunk);
  three.chunk[7] = 3ULL << 62;
  set_reg(10, &one);
  set_reg(11, &three);
  static const unsigned div_precisions[] = {1, 64, 511, 512};
  for (unsigned i = 0; i < 4; i++)
    for (unsigned rmode = 0; rmode < 2; rmode++) {
      set_mode(div_precisions[i], rmode);
      arith(OP_DIV, 12, 10, 11);
      get_reg(12);
    }

  /* Quotients whose rounding depends on the correction being applied to q0 + g: 1.5625 at p = 1
     gives 2.0, 1.0625 at p = 1 toward zero gives 1.0, and 1 + 2^-11 + 2^-14 at p = 11 gives
     1 + 2^-10. Each is divided by one held in one chunk and in eight. */
  static const struct {
    unsigned p;
    unsigned rmode;
    uint64_t dividend;
  } corrected[] = {
    {1, 0, 0xC800000000000000ULL},
    {1, 1, 0x8800000000000000ULL},
    {11, 0, 0x8012000000000000ULL},
  };
  for (unsigned i = 0; i < 3; i++)
    for (int count = 1; count <= 8; count += 7) {
      vpu_value_t a, b;
      memset(&a, 0, sizeof a);
      memset(&b, 0, sizeof b);
      a.meta.cls = b.meta.cls = CLASS_NORMAL;
      a.meta.count = 1;
      b.meta.count = count;
      a.chunk[0] = corrected[i].dividend;
      b.chunk[count - 1] = 1ULL << 63;
      set_reg(13, &a);
      set_reg(14, &b);
      set_mode(corrected[i].p, corrected[i].rmode);
      arith(OP_DIV, 15, 13, 14);
      get_reg(15);
    }

  for (unsigned i = 0; i < 4; i++)
    for (unsigned rmode = 0; rmode < 2; rmode++) {
      directed_div(div_precisions[i], rmode, 0);
      if (div_precisions[i] >= 511)
        directed_div(div_precisions[i], rmode, 1);
    }

  /* near-halfway quotients across the precisions, dense where few bits are asked for */
  static const unsigned sweep[] = {2, 3, 4, 5, 6, 8, 11, 12, 16, 24, 25, 26, 32, 53, 54, 100, 109, 110, 200, 221,
                                   222, 300, 445, 446, 480};
  for (unsigned i = 0; i < sizeof sweep / sizeof sweep[0]; i++)
    directed_div(sweep[i], i % 2, 0);

  /* every pattern of the divisor's top nine bits, at low precision */
  for (unsigned i = 0; i < 256; i++) {
    vpu_value_t a = normal_value(1, (int32_t)below(16), (int)below(2));
    vpu_value_t b = normal_value(1, (int32_t)below(16), (int)below(2));
    b.chunk[0] = 1ULL << 63 | (uint64_t)i << 55 | (rnd() >> 9);
    set_reg(1 + i % 8, &a);
    set_reg(9 + i % 8, &b);
    set_mode(1 + i % 25, (i / 25) % 2);
    arith(OP_DIV, 17 + i % 8, 1 + i % 8, 9 + i % 8);
  }

  /* back-to-back divisions on either side of a rounding-mode write */
  for (unsigned k = 0; k < 4; k++) {
    vpu_value_t a = random_value(0);
    vpu_value_t b = random_value(0);
    set_reg(1, &a);
    set_reg(2, &b);
    set_mode(k < 2 ? 512 : 100, k % 2);
    drain();
    arith(OP_DIV, 3, 1, 2);
    wait_for(32, W_CLK);
    cfg_write(CFG_RMODE, 1 - k % 2);
    arith(OP_DIV, 4, 1, 2);
    arith(OP_DIV, 5, 2, 1);
    get_reg(3);
    get_reg(4);
    get_reg(5);
  }

  /* special operands and exponent extremes */
  vpu_value_t values[6];
  values[0] = special_value(CLASS_ZERO, 1, 1);
  values[1] = special_value(CLASS_INF, 0, 1);
  values[2] = special_value(CLASS_NAN, 0, 1);
  values[3] = normal_value(3, 5, 1);
  values[4] = normal_value(1, EXP_MAX, 0);
  values[5] = normal_value(2, EXP_MIN, 0);
  for (unsigned i = 0; i < 6; i++)
    set_reg(20 + i, &values[i]);
  set_mode(53, 0);
  for (unsigned i = 0; i < 6; i++)
    for (unsigned j = 0; j < 6; j++)
      arith(OP_DIV, 26 + (i + j) % 3, 20 + i, 20 + j);
  set_mode(200, 1);
  arith(OP_DIV, 29, 24, 25);
  arith(OP_DIV, 30, 25, 24);
  get_reg(29);
  get_reg(30);

  division_cycles();

  /* random divisions */
  for (int i = 0; i < 14; i++) {
    vpu_value_t a = random_value(0);
    vpu_value_t b = random_value(0);
    if (chance(50))
      a.meta.exp = b.meta.exp + (int32_t)below(5) - 2;
    set_reg(1, &a);
    set_reg(2, &b);
    static const unsigned random_precisions[] = {1, 53, 64, 65, 128, 511, 512};
    set_mode(chance(50) ? random_precisions[below(7)] : 1 + below(512), below(2));
    arith(OP_DIV, 3, 1, 2);
    get_reg(3);
  }
  finish("divide");
}

/* LOAD AND STORE */

static const unsigned offsets[] = {0, 1, 63, 64, 127};
static const unsigned fss_choices[] = {0, 1, 62, 63, 64, 65, 127, 128, 255, 383, 447, 510, 511};
static const unsigned ess_choices[] = {0, 1, 5, 10, 18, 19};

static uint64_t next_word = 0x100;

static uint64_t fresh_address(unsigned offset, unsigned span_bits)
{
  uint64_t word = next_word;
  next_word += (offset + span_bits + 127) / 128 + 1 + below(3);
  return (word << 7) + offset;
}

/* the bits of rs1 above the bit address are ignored */
static uint64_t high_bits(void)
{
  return chance(50) ? rnd() << 51 : 0;
}

static unsigned random_fss(void)
{
  return chance(60) ? fss_choices[below(sizeof fss_choices / sizeof fss_choices[0])] : below(512);
}

static unsigned random_ess(void)
{
  return chance(60) ? ess_choices[below(sizeof ess_choices / sizeof ess_choices[0])] : below(20);
}

static unsigned random_offset(void)
{
  return chance(50) ? offsets[below(5)] : below(128);
}

/* pack a value of the given sizes, including invalid encodings */
static unsigned encode(int form, unsigned fss, unsigned ess, uint64_t bits[10])
{
  unsigned es = ess + 1;
  uint64_t emax = (1ULL << es) - 1;
  vpu_value_t v;
  unsigned flags;
  int count = (int)(fss + 1 + 63) / 64;
  int32_t bias = (int32_t)((1u << ess) - 1);
  int32_t exp_low = 1 - bias;
  int32_t exp_high = (int32_t)emax - 1 - bias;
  int32_t exp = exp_low + (int32_t)(rnd() % (uint64_t)(exp_high - exp_low + 1));
  if (emax < 3)
    form = form == 0 ? 1 : form;
  switch (form) {
  case 0:
    v = normal_value(count, exp, (int)below(2));
    break;
  case 1:
    v = special_value(CLASS_ZERO, (int)below(2), count);
    break;
  case 2:
    v = special_value(CLASS_INF, (int)below(2), count);
    break;
  default:
    v = special_value(CLASS_NAN, 0, count);
    break;
  }
  unsigned length = vpu_pack(&v, fss, ess, bits, &flags);
  if (form == 0 || form == 1) {
    /* random significand bits below the top one, which a zero ignores */
    for (unsigned i = 0; i < fss; i++)
      if (chance(50))
        bits[(14 + i) / 64] ^= 1ULL << ((14 + i) % 64);
  } else if (form == 3) {
    /* NaN with a random nonzero significand and sign */
    for (unsigned i = 0; i < fss; i++)
      if (chance(50))
        bits[(14 + i) / 64] ^= 1ULL << ((14 + i) % 64);
    if (chance(50))
      bits[(length - 1) / 64] |= 1ULL << ((length - 1) % 64);
  }
  return length;
}

static void load_case(unsigned offset, unsigned fss, unsigned ess, int form)
{
  uint64_t bits[10];
  unsigned length;
  if (form == 4) {
    /* invalid exponent size */
    memset(bits, 0, sizeof bits);
    for (int i = 0; i < 10; i++)
      bits[i] = rnd();
    bits[0] &= ~0x3FFFULL;
    bits[0] |= fss | (uint64_t)(20 + below(12)) << 9;
    length = 17 + fss + (unsigned)((bits[0] >> 9) & 31);
  } else if (form == 5) {
    /* normal exponent with the leading bit clear */
    length = encode(0, fss, ess < 1 ? 1 : ess, bits);
    bits[(14 + fss) / 64] &= ~(1ULL << ((14 + fss) % 64));
  } else {
    length = encode(form, fss, ess, bits);
  }
  for (unsigned i = length; i < 640; i++)
    bits[i / 64] &= ~(1ULL << (i % 64));
  uint64_t addr = fresh_address(offset, length);
  mem_init_bits(addr, bits, length);
  unsigned r = below(32);
  cmd(vpu_inst(OP_LOAD, r, 0, 0, 0), addr | high_bits(), 0);
  get_reg(r);
}

static void store_case(unsigned offset, unsigned fss, unsigned ess, const vpu_value_t *v, int reload)
{
  unsigned r = below(32);
  set_reg(r, v);
  uint64_t addr = fresh_address(offset, 17 + fss + 31);
  for (uint64_t w = addr >> 7; w <= (addr + 16 + fss + ess) >> 7; w++)
    mem_init_word(w, rnd(), rnd());
  uint64_t sizes = fss | (uint64_t)ess << 16;
  if (chance(50))
    sizes |= rnd() & 0xFFFFFFFFFFE0FE00ULL;
  cmd(vpu_inst(OP_STORE, 0, 0, r, 0), addr | high_bits(), sizes);
  if (reload) {
    unsigned d = below(32);
    cmd(vpu_inst(OP_LOAD, d, 0, 0, 0), addr | high_bits(), 0);
    get_reg(d);
  }
}

/* The end words of the store also hold bytes of another master, which writes every byte that holds
   no value bit between the unit's read of the word and its write of it. The value's bits start as
   the complement of what is stored, and the other master writes the complement of the copy that
   the unit read, so a write that enables one byte too few or too many changes the image. */
static void shared_word_store(unsigned offset, unsigned fss, unsigned ess, int at_read, int reload)
{
  unsigned length = 17 + fss + ess;
  int32_t exp = ess ? (int32_t)below(3) - 1 : 0;
  vpu_value_t v = normal_value(1 + (int)below(8), exp, (int)below(2));
  unsigned r = below(32);
  set_reg(r, &v);

  uint64_t bits[10];
  unsigned flags;
  vpu_pack(&v, fss, ess, bits, &flags);
  uint64_t addr = fresh_address(offset, length);
  uint64_t last_bit = addr + length - 1;
  for (uint64_t w = addr >> 7; w <= last_bit >> 7; w++) {
    uint64_t half[2] = {rnd(), rnd()};
    for (unsigned b = 0; b < 128; b++) {
      uint64_t bit = (w << 7) + b;
      if (bit < addr || bit > last_bit)
        continue;
      unsigned i = (unsigned)(bit - addr);
      if ((bits[i / 64] >> (i % 64)) & 1)
        half[b / 64] &= ~(1ULL << (b % 64));
      else
        half[b / 64] |= 1ULL << (b % 64);
    }
    mem_init_word(w, half[0], half[1]);
  }

  /* the other master's bytes of the first and the last word */
  uint64_t ends[2] = {addr >> 7, last_bit >> 7};
  for (int e = 0; e < (ends[1] != ends[0] ? 2 : 1); e++) {
    uint64_t w = ends[e];
    unsigned bytes = ~value_bytes(w, addr, last_bit) & 0xFFFFu;
    if (!bytes)
      continue;
    vpu_word_t *word = vpu_mem_word(&model, w, 0);
    uint64_t mask[2] = {0, 0};
    for (unsigned i = 0; i < 16; i++)
      if ((bytes >> i) & 1)
        mask[i / 8] |= 0xFFULL << (8 * (i % 8));
    uint64_t lo = ~word->lo & mask[0];
    uint64_t hi = ~word->hi & mask[1];
    word->lo = (word->lo & ~mask[0]) | lo;
    word->hi = (word->hi & ~mask[1]) | hi;
    emit(K_FOREIGN, at_read ? F_AT_READ : 0, 0, w, 0, hi, lo, 0, 0, bytes);
  }

  cmd(vpu_inst(OP_STORE, 0, 0, r, 0), addr | high_bits(), fss | (uint64_t)ess << 16);
  if (reload) {
    unsigned d = below(32);
    cmd(vpu_inst(OP_LOAD, d, 0, 0, 0), addr | high_bits(), 0);
    get_reg(d);
  }
}

/* a value of length bits, with the exponent size drawn from those that fit */
static void shared_word_length(unsigned offset, unsigned length, int at_read, int reload)
{
  unsigned ess_low = length > 17 + 511 ? length - 17 - 511 : 0;
  unsigned ess_high = length - 17 < 19 ? length - 17 : 19;
  unsigned ess = ess_low + below(ess_high - ess_low + 1);
  shared_word_store(offset, length - 17 - ess, ess, at_read, reload);
}

/* value end, one past its last bit, from low to high and on or off a byte boundary where it can be */
static unsigned pick_end(unsigned low, unsigned high, int on_byte)
{
  unsigned candidates[560];
  unsigned count = 0;
  for (unsigned end = low; end <= high; end++)
    if ((end % 8 == 0) == (on_byte != 0))
      candidates[count++] = end;
  if (!count)
    return low + below(high - low + 1);
  return candidates[below(count)];
}

static void shared_word_stores(void)
{
  setup(20, 20, 30, 30, 2, 40, 0, 3);
  next_word = 0x8000;

  /* every start offset, in one word and across words, ending on and off a byte boundary */
  for (unsigned offset = 0; offset < 128; offset++) {
    int on_byte = (int)((offset >> 3) + offset) & 1;
    if (offset + 17 <= 128)
      shared_word_length(offset, pick_end(offset + 17, 128, on_byte) - offset, (int)offset & 1, offset % 4 == 0);
    unsigned low = offset + 17 > 129 ? offset + 17 : 129;
    shared_word_length(offset, pick_end(low, offset + 547, !on_byte) - offset, (int)(offset >> 1) & 1, offset % 4 == 2);
  }

  /* the longest value, up to six words */
  static const unsigned longest_offsets[] = {0, 1, 7, 8, 64, 93, 94, 120, 127};
  for (unsigned i = 0; i < sizeof longest_offsets / sizeof longest_offsets[0]; i++)
    shared_word_store(longest_offsets[i], 511, 19, (int)i & 1, 1);
}

static void run_loadstore(const char *dir)
{
  begin(dir, "loadstore", 404);
  setup(20, 20, 30, 30, 2, 40, 0, 3);

  /* loads: every listed offset and size, and each encoding */
  for (unsigned o = 0; o < 5; o++)
    for (unsigned f = 0; f < sizeof fss_choices / sizeof fss_choices[0]; f += 2)
      load_case(offsets[o], fss_choices[f], ess_choices[(o + f) % 6], 0);
  for (int i = 0; i < 24; i++)
    load_case(random_offset(), random_fss(), random_ess(), (int)below(6));
  for (int form = 1; form < 6; form++)
    load_case(random_offset(), random_fss(), random_ess(), form);

  /* stores that span one to six words */
  for (unsigned words = 1; words <= 6; words++) {
    for (int tries = 0; tries < 1000; tries++) {
      unsigned offset = random_offset();
      unsigned ess = random_ess();
      int fss = 128 * (int)(words - 1) - (int)offset - 16 - (int)ess + (int)below(128);
      if (fss < 0 || fss > 511 || (offset + 16 + (unsigned)fss + ess) / 128 + 1 != words)
        continue;
      vpu_value_t v = normal_value(1 + (int)below(8), (int32_t)below(200) - 100, (int)below(2));
      store_case(offset, (unsigned)fss, ess, &v, 1);
      break;
    }
  }

  /* truncation, overflow, underflow, specials and an invalid size */
  for (unsigned o = 0; o < 5; o++) {
    vpu_value_t v = normal_value(8, (int32_t)below(30), (int)below(2));
    store_case(offsets[o], 100 + below(300), 10, &v, 1);
  }
  vpu_value_t v = normal_value(2, 70000, 0);
  store_case(3, 20, 15, &v, 1);
  v = normal_value(3, -70000, 1);
  store_case(65, 200, 15, &v, 1);
  v = normal_value(1, 15, 1);
  store_case(127, 63, 3, &v, 1);
  v = normal_value(1, -6, 0);
  store_case(126, 63, 3, &v, 1);
  v = normal_value(1, EXP_MAX, 0);
  store_case(0, 511, 19, &v, 1);
  v = normal_value(1, EXP_MIN, 1);
  store_case(1, 511, 19, &v, 1);
  for (int cls = CLASS_ZERO; cls <= CLASS_NAN; cls++) {
    if (cls == CLASS_NORMAL)
      continue;
    v = special_value(cls, 1, 1);
    store_case(random_offset(), random_fss(), random_ess(), &v, 1);
  }
  v = normal_value(4, 9, 0);
  store_case(17, 300, 20 + below(12), &v, 0);

  /* random stores at full address width */
  next_word = (1ULL << 44) - 64;
  for (int i = 0; i < 4; i++) {
    v = random_value(1);
    store_case(random_offset(), random_fss(), random_ess(), &v, 1);
  }
  next_word = 0x2000;
  for (int i = 0; i < 16; i++) {
    v = random_value(1);
    store_case(random_offset(), random_fss(), random_ess(), &v, chance(70));
  }
  shared_word_stores();
  finish("loadstore");
}

/* ORDERING, CONFIGURATION WRITES IN FLIGHT, FLAGS AND COUNTERS */

/* one command whose response raises a chosen flag: none, NX, NV, DZ, OF and NX, or UF and NX */
static void flag_command(unsigned pick, unsigned vd)
{
  switch (pick % 6) {
  case 0:
    cmd(vpu_inst(OP_GETM, 0, 1, 0, 0), 0, 0);
    break;
  case 1:
    arith(OP_ADD, vd, 1 + pick % 6, 1 + (pick + 1) % 6);
    break;
  case 2:
    cmd(vpu_inst(0x7F, 0, 0, 0, 0), 0, 0);
    break;
  case 3:
    arith(OP_DIV, vd, 9, 26);
    break;
  case 4:
    arith(OP_ADD, vd, 7, 7);
    break;
  default:
    arith(OP_MUL, vd, 8, 9);
    break;
  }
}

/* Holding rsp_ready stalls the adder's write-back, and a fixed result between two short ones
   lets the next round pass ask early for a result buffer that is still being written back. */
static void adder_backup(void)
{
  static const unsigned backup_precisions[] = {65, 128, 129, 192, 64};
  vpu_value_t nan = special_value(CLASS_NAN, 0, 1);
  vpu_value_t inf = special_value(CLASS_INF, 1, 2);
  set_reg(24, &nan);
  set_reg(25, &inf);
  for (unsigned r = 26; r <= 29; r++) {
    vpu_value_t v = normal_value(1 + (int)(r % 2), (int32_t)below(4), 0);
    set_reg(r, &v);
  }
  for (int k = 0; k < 10; k++) {
    set_mode(backup_precisions[k % 5], (unsigned)k & 1);
    drain();
    hold_responses(60 + 25 * (unsigned)k);
    for (unsigned i = 0; i < 14; i++) {
      unsigned d = 10 + i;
      if ((i + (unsigned)k) % 3 == 2)
        arith(OP_ADD, d, 26 + i % 4, 24 + (i / 3) % 2);
      else
        arith(i % 2 ? OP_SUB : OP_ADD, d, 26 + i % 4, 26 + (i + 1) % 4);
    }
    drain();
    for (unsigned r = 10; r < 24; r += 3)
      get_reg(r);
  }
  drain();
}

static void open_window(void)
{
  old_model = model;
  window_open = 1;
}

static void close_window(void)
{
  emit(K_CFGWAIT, 0, 0, 0, 0, 0, 0, 0, 0, 0);
  window_open = 0;
  for (int r = 0; r < 32; r++) {
    vpu_reg_t *n = &model.reg[r];
    vpu_reg_t *o = &old_model.reg[r];
    if (memcmp(&n->meta, &o->meta, sizeof n->meta) || memcmp(n->chunk, o->chunk, sizeof n->chunk)) {
      meta_known[r] = 0;
      memset(n->chunk_known, 0, sizeof n->chunk_known);
    }
  }
  flags_unknown |= model.flags ^ old_model.flags;
}

/* Commands whose destination is one or both of their sources, on the adder, the multiplier and the
   divider, then chunk moves and a store and load on one register, each right behind the last. These
   bring a register-file read and a write of one word as close together as issue allows. */
static void same_register(void)
{
  setup(0, 0, 0, 0, 4, 4, 0, 2);
  static const unsigned modes[] = {512, 200, 64, 1};
  for (unsigned k = 0; k < 4; k++) {
    set_mode(modes[k], k % 2);
    for (unsigned r = 1; r <= 3; r++) {
      vpu_value_t v = normal_value(1 + (int)below(8), (int32_t)below(8) - 4, (int)below(2));
      set_reg(r, &v);
    }
    arith(OP_ADD, 1, 1, 2);
    arith(OP_SUB, 2, 1, 2);
    arith(OP_ADD, 3, 3, 3);
    arith(OP_MUL, 1, 1, 3);
    arith(OP_MUL, 2, 2, 2);
    arith(OP_DIV, 3, 3, 1);
    arith(OP_DIV, 1, 2, 1);
    arith(OP_DIV, 2, 2, 2);
    for (unsigned r = 1; r <= 3; r++)
      get_reg(r);
  }

  /* each chunk read, written and read again */
  vpu_value_t v = normal_value(8, 0, 0);
  set_reg(4, &v);
  for (unsigned i = 0; i < 8; i++) {
    cmd(vpu_inst(OP_GETC, 0, 4, 0, i), 0, 0);
    cmd(vpu_inst(OP_SETC, 4, 0, 0, i), rnd() | (i == 7 ? 1ULL << 63 : 0), 0);
    cmd(vpu_inst(OP_GETC, 0, 4, 0, i), 0, 0);
  }

  /* the register stored, then loaded back into itself */
  uint64_t addr = fresh_address(45, 17 + 300 + 12);
  for (uint64_t w = addr >> 7; w <= (addr + 16 + 300 + 12) >> 7; w++)
    mem_init_word(w, rnd(), rnd());
  cmd(vpu_inst(OP_STORE, 0, 0, 4, 0), addr, 300 | 12 << 16);
  cmd(vpu_inst(OP_LOAD, 4, 0, 0, 0), addr, 0);
  get_reg(4);
  drain();
}

static void run_ordering(const char *dir)
{
  begin(dir, "ordering", 505);
  setup(0, 0, 10, 10, 4, 12, 0, 2);

  /* sources */
  set_mode(512, 0);
  for (unsigned r = 1; r <= 6; r++) {
    vpu_value_t v = normal_value(8, (int32_t)below(20), 0);
    set_reg(r, &v);
  }
  drain();

  /* the division answers before the multiply behind it and the twenty additions after that */
  cmd_full(vpu_inst(OP_DIV, 7, 1, 2, 0), 0, 0, C_FIRST, 0);
  arith(OP_MUL, 8, 3, 4);
  for (unsigned i = 0; i < 20; i++)
    arith(OP_ADD, 9 + i % 20, 1 + i % 6, 1 + (i + 1) % 6);
  drain();
  cmd_full(vpu_inst(OP_DIV, 7, 5, 6, 0), 0, 0, C_FIRST, 0);
  arith(OP_MUL, 8, 1, 6);
  for (unsigned i = 0; i < 20; i++)
    arith(OP_SUB, 9 + i % 20, 1 + (i + 2) % 6, 1 + (i + 4) % 6);
  drain();

  /* a multiply issued before a rounding-mode write keeps the old mode */
  for (int k = 0; k < 4; k++) {
    unsigned p = k < 2 ? 512 : 100;
    set_mode(p, (unsigned)k & 1);
    drain();
    arith(OP_MUL, 29, 1 + (unsigned)k, 2 + (unsigned)k);
    wait_for(32, W_CLK);
    if (k < 2) {
      cfg_access(1, cfg_address(own_id, CFG_RMODE), 1 - ((unsigned)k & 1), A_NB, 0);
    } else {
      cfg_access(1, cfg_address(own_id, CFG_PREC), 300 - 1, A_NB, 0);
    }
    emit(K_CFGWAIT, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    arith(OP_ADD, 30, 1 + (unsigned)k, 3);
    arith(OP_MUL, 31, 2, 3 + (unsigned)k);
    drain();
    get_reg(29);
    get_reg(30);
    get_reg(31);
  }

  /* commands in flight across a mode write take the old or the new mode */
  for (int k = 0; k < 6; k++) {
    set_mode(k < 3 ? 512 : 64 + 64 * (unsigned)k, (unsigned)k & 1);
    drain();
    unsigned offset = k % 2 ? CFG_RMODE : CFG_PREC;
    uint32_t value = k % 2 ? 1 - ((unsigned)k & 1) : 40 + 50 * (unsigned)k;
    uint32_t ignored;
    open_window();
    vpu_cfg(&model, 1, offset, value, &ignored);
    for (unsigned i = 0; i < 4; i++)
      arith(i % 2 ? OP_MUL : OP_ADD, 10 + i, 1 + i, 2 + i);
    emit(K_CFG, A_NB, cfg_address(own_id, offset), 1, value, 0, 0, 0, 0, 0);
    for (unsigned i = 0; i < 12; i++)
      arith(i % 3 ? OP_ADD : OP_MUL, 14 + i, 1 + i % 6, 1 + (i + 3) % 6);
    close_window();
    for (unsigned i = 0; i < 6; i++)
      arith(i % 2 ? OP_MUL : OP_SUB, 26 + i % 4, 1 + i, 2 + i % 5);
    drain();
    for (unsigned r = 26; r < 30; r++)
      get_reg(r);
  }

  /* A mode write while additions wait in the adder behind a held response port. The multiply
     issued after them ties them to its mode, and one of the counts leaves the last addition
     waiting at the adder's input. */
  for (unsigned k = 1; k <= 16; k++) {
    set_mode(512, 0);
    drain();
    unsigned offset = k % 3 ? CFG_PREC : CFG_RMODE;
    uint32_t value = k % 3 ? 99 + 20 * k : 1;
    uint32_t ignored;
    hold_responses(800);
    open_window();
    vpu_cfg(&model, 1, offset, value, &ignored);
    for (unsigned i = 0; i < k; i++)
      arith(i % 2 ? OP_SUB : OP_ADD, 8 + i, 1 + i % 6, 1 + (i + 1) % 6);
    arith(OP_MUL, 24, 1 + k % 6, 2);
    wait_free(250, W_CLK);
    emit(K_CFG, A_NB, cfg_address(own_id, offset), 1, value, 0, 0, 0, 0, 0);
    close_window();
    arith(OP_ADD, 25, 1 + k % 6, 3);
    drain();
    get_reg(25);
  }

  /* a clear of every flag while the responses raise them in turn */
  clear_flags();
  set_mode(512, 0);
  vpu_value_t big = normal_value(8, EXP_MAX, 0);
  for (int i = 0; i < 8; i++)
    big.chunk[i] = ~0ULL;
  vpu_value_t tiny = normal_value(1, EXP_MIN, 0);
  vpu_value_t half = normal_value(1, -1, 0);
  half.chunk[0] = 1ULL << 63;
  vpu_value_t zero = special_value(CLASS_ZERO, 0, 1);
  set_reg(7, &big);
  set_reg(8, &tiny);
  set_reg(9, &half);
  set_reg(26, &zero);
  for (unsigned k = 0; k < 6; k++) {
    for (unsigned i = 0; i < 6; i++)
      flag_command(i, 10 + i);
    drain();
    emit(K_CFG, A_NB | A_MARKWIN, cfg_address(own_id, CFG_FLAGS), 1, 0x1F, 0, 0, 0, 0, 0);
    vpu_cfg(&model, 1, CFG_FLAGS, 0x1F, &(uint32_t){0});

    /* every kind but kind k after the request, later each time */
    for (unsigned i = 0; i < 2 * k; i++)
      flag_command(0, 0);
    for (unsigned kind = 1; kind <= 5; kind++)
      if (kind != k)
        flag_command(kind, 16 + kind);
    for (unsigned i = 0; i < 20; i++)
      flag_command(0, 0);
    emit(K_CFGWAIT, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    drain();
    flags_unknown = 0x1F;
    emit(K_CFG, A_FLAGWIN, cfg_address(own_id, CFG_FLAGS), 0, 0, 0, 0x1F, 0, 0, 0);
  }
  clear_flags();
  cfg_read(CFG_FLAGS);

  /* additions backed up behind the response port, with short passes beside fixed results */
  adder_backup();

  /* counters */
  cfg_write(CFG_CMDCNT, 0);
  cfg_write(CFG_MULCNT, 0);
  for (unsigned i = 0; i < 9; i++)
    arith(OP_ADD, 10 + i, 1 + i % 6, 2);
  drain();
  cfg_read(CFG_CMDCNT);
  mulcnt_range(0, 0);
  for (unsigned i = 0; i < 3; i++)
    arith(OP_MUL, 10 + i, 1 + i, 4);
  drain();
  cfg_read(CFG_CMDCNT);
  mulcnt_range(3 * 88, 3 * 1000);
  cfg_write(CFG_MULCNT, 1234);
  mulcnt_range(1234, 1234);
  arith(OP_DIV, 13, 1, 5);
  drain();
  mulcnt_range(1235, 1234 + 20000);
  cfg_write(CFG_CMDCNT, 0xFFFFFFF0u);
  for (unsigned i = 0; i < 20; i++)
    cmd(vpu_inst(OP_GETM, 0, i, 0, 0), 0, 0);
  drain();
  cfg_read(CFG_CMDCNT);
  cfg_write(CFG_CMDCNT, 0xA5A5A5A5u);
  cfg_read(CFG_CMDCNT);
  cfg_write(CFG_MULCNT, 0x5A5A5A5Au);
  mulcnt_range(0x5A5A5A5Au, 0x5A5A5A5Au);

  /* invalid operation codes change nothing */
  static const unsigned bad_ops[] = {0x00, 0x05, 0x07, 0x0A, 0x0F, 0x14, 0x40, 0x7F};
  for (unsigned i = 0; i < 8; i++)
    cmd(vpu_inst(bad_ops[i], 1 + i % 4, 2, 3, i % 8), rnd(), rnd());
  cfg_read(CFG_FLAGS);

  /* random traffic under back-pressure */
  setup(40, 40, 40, 40, 2, 30, 0, 3);
  clear_flags();
  random_arith(1 + below(512), 0, 20, 1);

  same_register();
  finish("ordering");
}

/* CONFIGURATION PORT */

static void run_config(const char *dir)
{
  begin(dir, "config", 606);
  setup(10, 10, 10, 10, 4, 12, 0, 0);

  /* own registers */
  cfg_read(CFG_ID);
  cfg_read(CFG_PREC);
  cfg_read(CFG_RMODE);
  cfg_read(CFG_FLAGS);
  cfg_read(CFG_CMDCNT);
  mulcnt_range(0, 0);
  cfg_write(CFG_ID, 0x12345678);
  cfg_read(CFG_ID);
  cfg_write(CFG_PREC, 0xFFFFFFFF);
  cfg_read(CFG_PREC);
  cfg_write(CFG_PREC, 0x155);
  cfg_read(CFG_PREC);
  cfg_write(CFG_RMODE, 0xFFFFFFFE);
  cfg_read(CFG_RMODE);
  cfg_write(CFG_RMODE, 3);
  cfg_read(CFG_RMODE);
  cfg_write(CFG_CMDCNT, 0xDEADBEEF);
  cfg_read(CFG_CMDCNT);
  cfg_write(CFG_MULCNT, 0x0BADF00D);
  mulcnt_range(0x0BADF00D, 0x0BADF00D);

  /* offsets that are not registers */
  static const unsigned bad_offsets[] = {0x001, 0x002, 0x003, 0x018, 0x01C, 0x020, 0x100, 0x804, 0xFFC};
  for (unsigned i = 0; i < 9; i++) {
    cfg_access(1, cfg_address(own_id, bad_offsets[i]), 0xFFFFFFFF, 0, 0);
    cfg_access(0, cfg_address(own_id, bad_offsets[i]), 0, 0, 0);
  }
  cfg_read(CFG_PREC);
  cfg_read(CFG_RMODE);
  cfg_read(CFG_CMDCNT);

  /* the column top: an unclaimed request completes with an error */
  for (unsigned id = 0; id < 16; id++)
    if (id != own_id) {
      cfg_access(id & 1, cfg_address(id, CFG_PREC), 0x77, 0, 0);
      cfg_access(0, cfg_address(id, CFG_ID), 0, 0, 0);
    }

  /* a second instance to the north */
  set_north_mode(1, 10, 10);
  cfg_access(0, cfg_address(north_id, CFG_ID), 0, 0, 1);
  for (unsigned i = 0; i < 8; i++) {
    unsigned offset = 4 * (1 + below(64));
    cfg_access(1, cfg_address(north_id, offset), (uint32_t)rnd(), 0, 1);
    cfg_access(0, cfg_address(north_id, offset), 0, 0, 1);
  }
  cfg_access(1, cfg_address(north_id, CFG_ID), 1, 0, 1);
  cfg_access(0, cfg_address(9, CFG_ID), 0, 0, 1);
  cfg_read(CFG_ID);

  /* the mode written through the port applies to the commands after it */
  vpu_value_t a = normal_value(8, 3, 0);
  vpu_value_t b = normal_value(8, -2, 1);
  set_reg(1, &a);
  set_reg(2, &b);
  for (int k = 0; k < 6; k++) {
    set_mode(1 + below(512), below(2));
    arith(OP_MUL, 3 + (unsigned)k, 1, 2);
    arith(OP_ADD, 10 + (unsigned)k, 1, 2);
  }

  /* accesses back to back, and beside command traffic */
  setup(30, 30, 20, 20, 4, 12, 1, 0);
  for (int i = 0; i < 12; i++) {
    for (int j = 0; j < 4; j++)
      arith(OP_ADD, 16 + (unsigned)j, 1, 2 + (unsigned)j % 2);
    unsigned pick = below(4);
    if (pick == 0)
      cfg_access(0, cfg_address(own_id, CFG_ID), 0, A_NB, 1);
    else if (pick == 1)
      cfg_access(0, cfg_address(own_id, CFG_PREC), 0, A_NB, 1);
    else if (pick == 2)
      cfg_access(0, cfg_address(north_id, CFG_ID), 0, A_NB, 1);
    else
      cfg_access(0, cfg_address(2, CFG_ID), 0, A_NB, 1);
    emit(K_CFGWAIT, 0, 0, 0, 0, 0, 0, 0, 0, 0);
  }
  drain();
  clear_flags();
  north_mode_now = 0;
  setup(10, 10, 10, 10, 4, 12, 0, 0);
  cfg_access(0, cfg_address(north_id, CFG_ID), 0, 0, 0);
  finish("config");
}

/* CORE RESET */

static void random_traffic(int ops)
{
  for (int i = 0; i < ops; i++) {
    unsigned pick = below(10);
    if (pick < 2) {
      unsigned r = below(32);
      vpu_value_t v = random_value(1);
      set_reg(r, &v);
    } else if (pick < 6) {
      unsigned op = OP_ADD + below(3);
      arith(op, below(32), pick_source(), pick_source());
    } else if (pick < 7) {
      arith(OP_DIV, below(32), pick_source(), pick_source());
    } else if (pick < 9) {
      unsigned r = pick_source();
      uint64_t addr = ((0x3000 + (uint64_t)below(64)) << 7) + below(128);
      unsigned fss = random_fss(), ess = random_ess();
      if (!vpu_mem_known(&model, addr, 17 + fss + ess))
        continue;
      cmd(vpu_inst(OP_STORE, 0, 0, r, 0), addr, fss | (uint64_t)ess << 16);
    } else {
      unsigned r = below(32);
      get_reg(r);
    }
  }
}

/* a normal value with a random significand at a bit address, ready for a load */
static void place_value(uint64_t addr, unsigned fss, unsigned ess)
{
  uint64_t bits[10];
  unsigned length = encode(0, fss, ess, bits);
  mem_init_bits(addr, bits, length);
}

static void run_reset_core(const char *dir)
{
  begin(dir, "reset_core", 707);
  setup(10, 10, 10, 10, 4, 16, 1, 2);
  north_mode_now = 1;

  /* configuration state to be cleared */
  cfg_write(CFG_PREC, 200);
  cfg_write(CFG_RMODE, 1);
  for (unsigned r = 0; r < 8; r++) {
    vpu_value_t v = random_value(0);
    set_reg(r, &v);
  }
  random_traffic(20);
  drain();

  /* reset in the middle of traffic, then accesses in the first cycle after it */
  for (int k = 0; k < 5; k++) {
    random_traffic(12);
    wait_for(below(60), W_CLK);
    core_reset(6 + below(20), below(1250), k == 4);
    cfg_access(0, cfg_address(own_id, CFG_PREC), 0, A_NB | A_ERROK, 1);
    cmd_full(vpu_inst(OP_GETM, 0, below(32), 0, 0), 0, 0, C_NOGAP, 0);
    emit(K_CFGWAIT, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    cmd(vpu_inst(OP_LOAD, 1, 0, 0, 0), (0x3100ULL << 7) + 5, 0);
    get_reg(1);
    cfg_read(CFG_PREC);
    cfg_read(CFG_RMODE);
    cfg_read(CFG_FLAGS);
    cfg_read(CFG_CMDCNT);
    mulcnt_range(0, 0);
    for (unsigned r = 0; r < 32; r += 5)
      get_reg(r);
    drain();
    cfg_write(CFG_PREC, 100 + 50 * (unsigned)k);
    for (unsigned r = 0; r < 8; r++) {
      vpu_value_t v = random_value(0);
      set_reg(r, &v);
    }
  }

  /* Reset while finished results wait for the response port. The reset moves through a long hold
     of rsp_ready, so it meets the multiply both running and finished whatever its latency. */
  setup(0, 0, 10, 10, 4, 16, 1, 2);
  set_mode(512, 0);
  for (int k = 0; k < 20; k++) {
    for (unsigned r = 1; r <= 4; r++) {
      vpu_value_t v = normal_value(8, (int32_t)below(10), 0);
      set_reg(r, &v);
    }
    drain();
    hold_responses(4000);

    /* fill the response port first */
    cmd(vpu_inst(OP_GETM, 0, 1, 0, 0), 0, 0);
    cmd(vpu_inst(OP_GETM, 0, 2, 0, 0), 0, 0);
    arith(OP_MUL, 5, 1, 2);
    for (unsigned i = 0; i < 16; i++)
      arith(OP_ADD, 6 + i, 1 + i % 4, 1 + (i + 1) % 4);
    wait_free(40 + 100 * (unsigned)k, W_CLK);
    core_reset(8, 300, 1);
    cmd_full(vpu_inst(OP_GETM, 0, 5, 0, 0), 0, 0, C_NOGAP, 0);
    wait_for(200, W_CLK);
    get_reg(5);
    get_reg(6);
    get_reg(21);
    set_mode(512, 0);
  }

  /* two resets inside one memory round trip with loads outstanding */
  for (int k = 0; k < 3; k++) {
    setup(0, 0, 0, 0, 120, 120, 1, 2);
    for (unsigned i = 0; i < 3; i++) {
      uint64_t bits[10];
      unsigned length = encode(0, 100 + 20 * i, 8, bits);
      mem_init_bits(((0x3800ULL + 8 * i + 40 * (uint64_t)k) << 7) + 3, bits, length);
    }
    drain();
    for (unsigned i = 0; i < 3; i++)
      cmd(vpu_inst(OP_LOAD, 10 + i, 0, 0, 0), ((0x3800ULL + 8 * i + 40 * (uint64_t)k) << 7) + 3, 0);
    wait_for(20 + 10 * (unsigned)k, W_CLK);
    core_reset(5, 100, 0);
    wait_for(6 + 4 * (unsigned)k, W_CLK);
    core_reset(5, 700, 0);
    for (unsigned i = 0; i < 3; i++) {
      uint64_t bits[10];
      unsigned length = encode(0, 300 - 40 * i, 12, bits);
      uint64_t addr = ((0x3900ULL + 8 * i + 40 * (uint64_t)k) << 7) + 77;
      for (uint64_t w = addr >> 7; w <= (addr + length - 1) >> 7; w++)
        if (!vpu_mem_word(&model, w, 0)) {
          vpu_mem_write(&model, w, rnd(), rnd());
          vpu_word_t *word = vpu_mem_word(&model, w, 0);
          emit(K_MEMINIT, 0, 0, w, 0, word->hi, word->lo, 0, 0, 0);
        }
      for (unsigned b = 0; b < length; b++)
        vpu_mem_put_bits(&model, addr + b, 1, (bits[b / 64] >> (b % 64)) & 1);
      for (uint64_t w = addr >> 7; w <= (addr + length - 1) >> 7; w++) {
        vpu_word_t *word = vpu_mem_word(&model, w, 0);
        emit(K_MEMINIT, 0, 0, w, 0, word->hi, word->lo, 0, 0, 0);
      }
      cmd(vpu_inst(OP_LOAD, 10 + i, 0, 0, 0), addr, 0);
      get_reg(10 + i);
    }
    requests_since_reset(9);
  }

  /* Loads in flight across one core reset, then loads of more than eight words after it, so every
     tag is used again while the answers to the old requests are still on their way. The reset
     meets the old loads from their first read to their last, and the new loads read other values
     into the same registers. */
  for (unsigned k = 0; k < 6; k++) {
    uint64_t base = 0x3C00 + 64 * (uint64_t)k;
    setup(0, 0, 10 * (k % 3), 10 * (k % 3), 40, 60, 1, 2);
    uint64_t addr[6];
    for (unsigned i = 0; i < 6; i++) {
      addr[i] = ((base + 8 * i) << 7) + (i < 2 ? 100 + 15 * i : 19 * i + 3);
      if (i < 2)
        place_value(addr[i], 511, 19);
      else
        place_value(addr[i], 300 + 40 * i % 212, 5 + i);
    }
    drain();
    for (unsigned i = 0; i < 2; i++)
      cmd(vpu_inst(OP_LOAD, 10 + i, 0, 0, 0), addr[i], 0);
    wait_for(10 + 20 * k, W_CLK);
    core_reset(5, 300, 0);
    for (unsigned i = 2; i < 6; i++) {
      cmd(vpu_inst(OP_LOAD, 8 + i, 0, 0, 0), addr[i], 0);
      get_reg(8 + i);
    }
    requests_since_reset(9);
  }

  /* Two core resets, the second 1 to 36 clk cycles after the first ends and so within the marker's
     round trip, with loads in flight before the first and one sent between them. The loads after
     the second read other values into the same registers. */
  for (unsigned k = 0; k < 8; k++) {
    uint64_t base = 0x3E00 + 64 * (uint64_t)k;
    unsigned distance = 1 + 5 * k;
    setup(0, 0, 0, 0, 40, 40, 1, 2);
    uint64_t addr[7];
    for (unsigned i = 0; i < 7; i++) {
      addr[i] = ((base + 8 * i) << 7) + (i < 2 ? 90 + 23 * i : 23 * i + 1);
      if (i < 2)
        place_value(addr[i], 511, 19);
      else
        place_value(addr[i], 250 + 37 * i, 3 + 2 * i);
    }
    drain();
    for (unsigned i = 0; i < 2; i++)
      cmd(vpu_inst(OP_LOAD, 10 + i, 0, 0, 0), addr[i], 0);
    wait_for(10 + 9 * k, W_CLK);
    core_reset(5, 100 + 150 * k, 0);
    wait_for(distance / 2, W_CLK);
    cmd_full(vpu_inst(OP_LOAD, 12, 0, 0, 0), addr[2], 0, C_NOGAP, 0);
    wait_free(distance - distance / 2, W_CLK);
    core_reset(5, 700, 1);
    for (unsigned i = 3; i < 7; i++) {
      cmd(vpu_inst(OP_LOAD, 7 + i, 0, 0, 0), addr[i], 0);
      get_reg(7 + i);
    }
    requests_since_reset(9);
  }

  /* A core reset in each cycle of a store and then of a load, so that it meets the load-store unit in
     every state. An addition into the same register goes first and holds the command at issue, so
     the early steps also reset the unit while it waits and in the cycle in which it takes the
     command. A load into the same register follows each reset. */
  setup(0, 0, 0, 0, 6, 6, 1, 2);
  uint64_t reloaded = (0x4400ULL << 7) + 21;
  uint64_t interrupted = (0x4410ULL << 7) + 100;
  place_value(reloaded, 511, 19);
  place_value(interrupted, 511, 19);
  vpu_value_t source = normal_value(8, 5, 1);
  vpu_value_t zero = special_value(CLASS_ZERO, 0, 1);
  for (unsigned step = 0; step < 72; step++) {
    uint64_t addr = ((0x4420ULL + 8 * step) << 7) + 37;
    for (uint64_t w = addr >> 7; w <= (addr + 16 + 511 + 19) >> 7; w++)
      mem_init_word(w, rnd(), rnd());
    set_reg(20, &source);
    set_reg(23, &zero);
    drain();
    arith(OP_ADD, 20, 20, 23);
    cmd(vpu_inst(OP_STORE, 0, 0, 20, 0), addr, 511 | 19 << 16);
    wait_for(step, W_CLK);
    core_reset(3, 400, 0);
    cmd(vpu_inst(OP_LOAD, 20, 0, 0, 0), reloaded, 0);
    get_reg(20);
  }
  for (unsigned step = 0; step < 60; step++) {
    set_reg(23, &zero);
    drain();
    arith(OP_ADD, 21, 21, 23);
    cmd(vpu_inst(OP_LOAD, 21, 0, 0, 0), interrupted, 0);
    wait_for(step, W_CLK);
    core_reset(3, 400, 0);
    cmd(vpu_inst(OP_LOAD, 21, 0, 0, 0), reloaded, 0);
    get_reg(21);
  }

  /* the configuration side may refuse accesses for five cfg_clk cycles after the last release */
  drain();
  wait_for(6, W_CFG);
  setup(10, 10, 10, 10, 4, 16, 1, 2);

  /* configuration accesses while the core is held in reset */
  cfg_write(CFG_PREC, 77);
  emit(K_RESET, 0, 0, 1, 1, 0, 0, 0, 0, 0);
  wait_for(6, W_CFG);
  emit(K_CFG, 0, cfg_address(own_id, CFG_PREC), 1, 0x1FF, 0, 0, 1, 0, 0xFFFFFFFF);
  emit(K_CFG, 0, cfg_address(own_id, CFG_PREC), 0, 0, 0, 0, 1, 0, 0xFFFFFFFF);
  emit(K_CFG, 0, cfg_address(own_id, CFG_ID), 0, 0, 0, 0, 1, 0, 0xFFFFFFFF);
  cfg_access(1, cfg_address(north_id, 0x40), 0xC0FFEE, 0, 1);
  cfg_access(0, cfg_address(north_id, 0x40), 0, 0, 1);
  cfg_access(0, cfg_address(north_id, CFG_ID), 0, 0, 1);
  cfg_access(0, cfg_address(11, CFG_ID), 0, 0, 1);
  wait_for(4, W_CFG);
  emit(K_RESET, 0, 0, 1, 0, 0, 0, 0, 0, 0);
  vpu_core_reset(&model);
  for (int r = 0; r < 32; r++)
    meta_known[r] = 1;
  flags_unknown = 0;
  wait_for(8, W_CFG);
  cfg_read(CFG_PREC);
  cfg_read(CFG_ID);
  random_traffic(10);
  finish("reset_core");
}

/* CONFIGURATION RESET */

static void run_reset_cfg(const char *dir)
{
  begin(dir, "reset_cfg", 808);
  setup(10, 10, 10, 10, 4, 16, 1, 2);
  north_mode_now = 1;

  /* the configuration registers survive a configuration reset */
  cfg_write(CFG_PREC, 300);
  cfg_write(CFG_RMODE, 1);
  for (unsigned r = 0; r < 10; r++) {
    vpu_value_t v = random_value(0);
    set_reg(r, &v);
  }
  drain();

  /* reset in the middle of command traffic and of accesses */
  for (int k = 0; k < 4; k++) {
    random_traffic(16);
    if (k % 2)
      cfg_access(0, cfg_address(k == 1 ? own_id : north_id, CFG_ID), 0, A_NB, 1);
    wait_for(below(3), W_CFG);
    cfg_reset(3 + below(5), below(10000));
    emit(K_CFGWAIT, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    /* the first cycle after the reset */
    cfg_read(CFG_PREC);
    cfg_read(CFG_RMODE);
    cfg_access(0, cfg_address(north_id, CFG_ID), 0, 0, 1);
    random_traffic(8);
    drain();
    cfg_read(CFG_CMDCNT);
  }

  /* reset across a flag clear, with the flag raised again inside the window */
  set_mode(64, 0);
  vpu_value_t one = normal_value(1, 0, 0);
  one.chunk[0] = 1ULL << 63;
  vpu_value_t tiny = normal_value(1, -100, 0);
  tiny.chunk[0] = 1ULL << 63;
  set_reg(20, &one);
  set_reg(21, &tiny);
  for (int k = 0; k < 12; k++) {
    arith(OP_ADD, 22, 20, 21);
    drain();
    cfg_read(CFG_FLAGS);
    emit(K_CFG, A_NB, cfg_address(own_id, CFG_FLAGS), 1, FLAG_NX | FLAG_NV, 0, 0, 0, 0, 0);
    wait_for(k / 2, W_CFG);
    wait_for(1000 * (uint64_t)(k % 2) + 300, W_PS);
    emit(K_RESET, 0, 0, 2, 1, 0, 0, 0, 0, 0);
    wait_for(6, W_CFG);
    arith(OP_ADD, 23, 20, 21);
    drain();
    emit(K_RESET, 0, 0, 2, 0, 0, 0, 0, 0, 0);
    emit(K_CFGWAIT, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    /* NX stays set and NV may or may not have been cleared, but only once */
    model.flags |= FLAG_NX;
    flags_unknown = FLAG_NV;
    wait_for(4, W_CFG);
    cfg_read(CFG_FLAGS);
    cmd(vpu_inst(0x7F, 0, 0, 0, 0), 0, 0);
    drain();
    flags_unknown = 0;
  }
  clear_flags();
  cfg_read(CFG_FLAGS);
  cfg_read(CFG_PREC);
  finish("reset_cfg");
}

/* CORE RESET ACROSS A CONFIGURATION READ */

/* rst_n low for 4 + hold clk cycles, or up to one cycle more, released on a falling clk edge */
static void short_core_reset(unsigned hold)
{
  emit(K_RESET, 0, 0, 1, 1, 0, 0, 0, 0, 0);
  wait_for(hold, W_CLK);
  emit(K_RESET, 0, 0, 1, 0, 0, 0, 0, 0, 1250);
}

static void run_reset_read(const char *dir)
{
  begin(dir, "reset_read", 909);
  setup(0, 0, 0, 0, 4, 8, 0, 0);
  for (unsigned k = 0; k < 40; k++) {
    cfg_write(CFG_PREC, 255);
    cfg_read(CFG_PREC);
    /* the read returns 255 or an error, whatever the reset's offset */
    emit(K_CFG, A_NB | A_ERROK, cfg_address(own_id, CFG_PREC), 0, 0, 255, 0, 0, 0, 0xFFFFFFFF);
    wait_for(1337 * (uint64_t)k + 137, W_PS);
    emit(K_RESET, 0, 0, 1, 1, 0, 0, 0, 0, 0);
    wait_for(6, W_CFG);
    emit(K_CFGWAIT, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    emit(K_RESET, 0, 0, 1, 0, 0, 0, 0, 0, 0);
    vpu_core_reset(&model);
    wait_for(8, W_CFG);
    cfg_read(CFG_PREC);
  }

  /* Writes claimed from about five cfg_clk cycles before to seven after each edge of rst_n. The
     bench times each claim against rst_n, and the read after the refusal window expects the
     written value only from a write claimed after the reset that completed without an error. */
  for (unsigned edge = 0; edge < 2; edge++)
    for (unsigned write_first = 0; write_first < 2; write_first++)
      for (unsigned k = 0; k < 45; k++) {
        unsigned offset = k % 2 ? CFG_RMODE : CFG_PREC;
        uint32_t value = offset == CFG_PREC ? 0x100 + k : 1;
        uint32_t reset_value = offset == CFG_PREC ? 0x3F : 0;
        unsigned addr = cfg_address(own_id, offset);
        if (edge == 1) {
          emit(K_RESET, 0, 0, 1, 1, 0, 0, 0, 0, 0);
          wait_for(6, W_CFG);
        }
        if (write_first) {
          emit(K_CFG, A_NB | A_ERROK | A_TIMED, addr, 1, value, 0, 0, 0, 0, 0);
          wait_for(1337 * (uint64_t)k + 211, W_PS);
          emit(K_RESET, 0, 0, 1, edge == 0, 0, 0, 0, 0, 0);
        } else {
          emit(K_RESET, 0, 0, 1, edge == 0, 0, 0, 0, 0, 0);
          wait_for(1337 * (uint64_t)k + 211, W_PS);
          emit(K_CFG, A_NB | A_ERROK | A_TIMED, addr, 1, value, 0, 0, 0, 0, 0);
        }
        emit(K_CFGWAIT, 0, 0, 0, 0, 0, 0, 0, 0, 0);
        if (edge == 0) {
          wait_for(6, W_CFG);
          emit(K_RESET, 0, 0, 1, 0, 0, 0, 0, 0, 0);
        }
        vpu_core_reset(&model);
        wait_for(8, W_CFG);
        emit(K_CFG, A_LANDED, addr, 0, 0, reset_value, value, 0, 0, 0xFFFFFFFF);
        cfg_write(offset, reset_value);
      }

  /* Core resets of 4 to 16 clk cycles, shorter than the core reset's synchronizer into cfg_clk,
     against writes claimed from about two cfg_clk cycles before the fall to a few after the rise.
     Each step starts on a falling cfg_clk edge and moves the reset against it by under 1 ns. The
     write goes first and the reset 0 to 41 ns after it, or the reset goes first and the write is
     claimed while it is low or up to six cfg_clk cycles after it ends. */
  for (unsigned order = 0; order < 3; order++)
    for (unsigned k = 0; k < 60; k++) {
      unsigned offset = k % 2 ? CFG_RMODE : CFG_PREC;
      uint32_t value = offset == CFG_PREC ? 0x100 + k : 1;
      uint32_t reset_value = offset == CFG_PREC ? 0x3F : 0;
      unsigned addr = cfg_address(own_id, offset);
      unsigned hold = k % 12;
      wait_for(1, W_CFG);
      if (order == 0) {
        emit(K_CFG, A_NB | A_ERROK | A_TIMED, addr, 1, value, 0, 0, 0, 0, 0);
        wait_for(700 * (uint64_t)k + 123, W_PS);
        short_core_reset(hold);
      } else {
        wait_for(167 * (uint64_t)k + 59, W_PS);
        emit(K_RESET, 0, 0, 1, 1, 0, 0, 0, 0, 0);
        if (order == 1)
          emit(K_CFG, A_NB | A_ERROK | A_TIMED, addr, 1, value, 0, 0, 0, 0, 0);
        wait_for(hold, W_CLK);
        emit(K_RESET, 0, 0, 1, 0, 0, 0, 0, 0, 1250);
        if (order == 2) {
          wait_for(k % 7, W_CFG);
          emit(K_CFG, A_NB | A_ERROK | A_TIMED, addr, 1, value, 0, 0, 0, 0, 0);
        }
      }
      emit(K_CFGWAIT, 0, 0, 0, 0, 0, 0, 0, 0, 0);
      vpu_core_reset(&model);
      wait_for(8, W_CFG);
      emit(K_CFG, A_LANDED, addr, 0, 0, reset_value, value, 0, 0, 0xFFFFFFFF);
      cfg_write(offset, reset_value);
    }

  /* ID reads claimed around the fall of rst_n give the ID or an error */
  for (unsigned k = 0; k < 60; k++) {
    unsigned read_first = k % 2;
    if (!read_first) {
      emit(K_RESET, 0, 0, 1, 1, 0, 0, 0, 0, 0);
      wait_for(1337 * (uint64_t)(k / 2) + 211, W_PS);
    }
    emit(K_CFG, A_NB | A_ERROK | A_TIMED, cfg_address(own_id, CFG_ID), 0, 0, vpu_id_value(own_id), 0, 0, 0,
         0xFFFFFFFF);
    if (read_first) {
      wait_for(1337 * (uint64_t)(k / 2) + 211, W_PS);
      emit(K_RESET, 0, 0, 1, 1, 0, 0, 0, 0, 0);
    }
    emit(K_CFGWAIT, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    wait_for(4, W_CFG);
    emit(K_RESET, 0, 0, 1, 0, 0, 0, 0, 0, 0);
    vpu_core_reset(&model);
    wait_for(8, W_CFG);
  }
  cfg_read(CFG_ID);
  finish("reset_read");
}

/* HALT AND THE LAYOUT REVISION */

static void write_rmode(unsigned rmode, unsigned halt)
{
  if (inflight)
    drain();
  cfg_write(CFG_RMODE, rmode | halt << 1);
}

static void read_counters(void)
{
  drain();
  cfg_read(CFG_CMDCNT);
  cfg_read(CFG_MULCNT);
}

/* reads and writes of the own registers while commands are in flight */
static void access_in_traffic(int write, unsigned offset, uint32_t wdata)
{
  cfg_access(write, cfg_address(own_id, offset), wdata, A_NB, north_mode_now);
}

/* one inexact division at p = 64 on one-chunk operands, alone in the unit */
static void timed_division(uint32_t mulcnt_before)
{
  static const unsigned p = 64;
  vpu_value_t a, b, q;
  do {
    a = normal_value(1, (int32_t)below(64) - 32, (int)below(2));
    b = normal_value(1, (int32_t)below(64) - 32, (int)below(2));
  } while ((vpu_arith(OP_DIV, &a, &b, p, model.rmode, &q) & FLAG_NX) == 0);
  set_reg(1, &a);
  set_reg(2, &b);
  set_mode(p, model.rmode);
  drain();
  setup(0, 0, 0, 0, 4, 4, 1, 0);
  arith(OP_DIV, 3, 1, 2);
  drain();
  mulcnt_range(mulcnt_before + div_cycles_one[1], mulcnt_before + div_cycles_one[1] + 1);
  setup(10, 10, 10, 10, 4, 16, 1, 0);
}

static void run_halt(const char *dir)
{
  begin(dir, "halt", 1111);
  setup(10, 10, 10, 10, 4, 16, 1, 0);
  north_mode_now = 1;
  for (unsigned r = 0; r < 12; r++) {
    vpu_value_t v = random_value(0);
    set_reg(r, &v);
  }
  drain();

  /* both counters count before HALT */
  cfg_read(CFG_ID);
  cfg_read(CFG_RMODE);
  cfg_write(CFG_CMDCNT, 0);
  cfg_write(CFG_MULCNT, 0);
  random_traffic(30);
  drain();
  cfg_read(CFG_CMDCNT);
  mulcnt_range(1, 200000);

  /* HALT holds both counters across responses and multiplier-busy cycles */
  cfg_write(CFG_MULCNT, 0x00C0FFEE);
  write_rmode(0, 1);
  cfg_read(CFG_RMODE);
  read_counters();
  for (int k = 0; k < 4; k++) {
    random_traffic(16);
    arith(OP_MUL, 20 + (unsigned)k, 1 + (unsigned)k, 2 + (unsigned)k);
    arith(OP_DIV, 24 + (unsigned)k, 3 + (unsigned)k, 4 + (unsigned)k);
    if (k == 2)
      hold_responses(600);
    access_in_traffic(0, k % 2 ? CFG_MULCNT : CFG_CMDCNT, 0);
    emit(K_CFGWAIT, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    random_traffic(8);
  }
  read_counters();

  /* the sticky flags still collect while halted */
  clear_flags();
  cmd(vpu_inst(0x7F, 0, 0, 0, 0), 0, 0);
  drain();
  cfg_read(CFG_FLAGS);
  clear_flags();

  /* a counter write while halted loads the value, and the counter then stays */
  vpu_value_t wide_a = normal_value(8, 5, 0);
  vpu_value_t wide_b = normal_value(8, -3, 1);
  set_reg(13, &wide_a);
  set_reg(14, &wide_b);
  set_mode(512, model.rmode);
  drain();
  for (int k = 0; k < 3; k++) {
    arith(OP_DIV, 15, 13, 14);
    random_traffic(6);
    wait_for(40 + below(200), W_CLK);
    access_in_traffic(1, CFG_CMDCNT, 0x100u * (uint32_t)(k + 1) + 0x0F);
    access_in_traffic(1, CFG_MULCNT, 0xFFFFFFF0u + (uint32_t)k);
    access_in_traffic(0, CFG_MULCNT, 0);
    access_in_traffic(0, CFG_CMDCNT, 0);
    emit(K_CFGWAIT, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    random_traffic(10);
    read_counters();
  }

  /* RMODE bit 0 sets the rounding and bit 1 the counting, each on its own */
  static const unsigned modes[][2] = {{1, 1}, {0, 1}, {1, 0}, {0, 0}, {1, 1}, {0, 0}};
  for (unsigned k = 0; k < 6; k++) {
    unsigned rmode = modes[k][0];
    unsigned halt = modes[k][1];
    write_rmode(rmode, halt);
    cfg_read(CFG_RMODE);
    halfway_add(precisions[k % 7], rmode);
    halfway_mul(precisions[(k + 3) % 7], rmode);
    read_counters();
  }

  /* counting resumes from the held values once HALT is clear */
  write_rmode(0, 1);
  cfg_write(CFG_CMDCNT, 0x7FFFFFF0u);
  cfg_write(CFG_MULCNT, 5000);
  random_traffic(10);
  read_counters();
  write_rmode(0, 0);
  for (unsigned i = 0; i < 25; i++)
    cmd(vpu_inst(OP_GETM, 0, i, 0, 0), 0, 0);
  drain();
  cfg_read(CFG_CMDCNT);
  cfg_read(CFG_MULCNT);
  timed_division(5000);
  cfg_read(CFG_CMDCNT);

  /* a configuration reset keeps HALT, and the tie-offs give the ID at each number */
  write_rmode(1, 1);
  cfg_write(CFG_CMDCNT, 0x13579BDFu);
  cfg_write(CFG_MULCNT, 0x2468ACE0u);
  static const unsigned numbers[][2] = {{0, 1}, {9, 8}, {15, 0}, {6, 7}};
  for (unsigned k = 0; k < 4; k++) {
    unsigned id = numbers[k][0];
    unsigned north = numbers[k][1];
    random_traffic(12);
    cfg_reset_renumber(3 + below(5), below(10000), id, north);
    cfg_read(CFG_ID);
    cfg_access(0, cfg_address(north, CFG_ID), 0, 0, 1);
    cfg_access(1, cfg_address(id, CFG_ID), 0, 0, 1);
    cfg_access(0, cfg_address(id ^ 10, CFG_ID), 0, 0, 1);
    cfg_read(CFG_RMODE);
    random_traffic(8);
    read_counters();
  }

  /* a core reset clears HALT, in the middle of traffic and from idle */
  for (int k = 0; k < 2; k++) {
    write_rmode(1, 1);
    cfg_write(CFG_CMDCNT, 77);
    cfg_write(CFG_MULCNT, 88);
    random_traffic(12);
    if (k == 0)
      wait_for(below(60), W_CLK);
    else
      drain();
    core_reset(6 + below(20), below(1250), 0);
    cfg_access(0, cfg_address(own_id, CFG_RMODE), 0, A_NB | A_ERROK, north_mode_now);
    emit(K_CFGWAIT, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    cfg_read(CFG_RMODE);
    read_counters();
    timed_division(0);
    for (unsigned r = 0; r < 6; r++) {
      vpu_value_t v = random_value(0);
      set_reg(r, &v);
    }
    random_traffic(10);
    drain();
    cfg_read(CFG_CMDCNT);
  }
  finish("halt");
}

/* RANDOM TRAFFIC */

static void run_random(const char *dir)
{
  begin(dir, "random", 1010);
  setup(30, 30, 30, 30, 1, 40, 1, 4);
  north_mode_now = 1;
  for (int k = 0; k < 6; k++) {
    set_mode(1 + below(512), below(2));
    for (unsigned r = 0; r < 6; r++) {
      vpu_value_t v = random_value(1);
      set_reg(below(32), &v);
    }
    for (int i = 0; i < 30; i++) {
      random_traffic(1);
      uint64_t addr = ((0x3000 + (uint64_t)below(64)) << 7) + below(128);
      if (chance(10) && vpu_mem_known(&model, addr, 17 + 511 + 31))
        cmd(vpu_inst(OP_LOAD, below(32), 0, 0, 0), addr, 0);
    }
    if (chance(50))
      cfg_access(0, cfg_address(north_id, CFG_ID), 0, A_NB, 1);
    else
      cfg_access(0, cfg_address(own_id, CFG_ID), 0, A_NB, 1);
    emit(K_CFGWAIT, 0, 0, 0, 0, 0, 0, 0, 0, 0);
  }
  finish("random");
}

/* EXPONENT LIMITS AT FULL RATE */

static const unsigned edge_precisions[] = {512, 1, 24, 64, 200, 511};

/* a normal value whose second and third bits are clear, so that an addend one bit below it never carries the sum */
static vpu_value_t edge_top(int32_t exp, int sign)
{
  vpu_value_t v = normal_value(8, exp, sign);
  v.chunk[7] &= ~(3ULL << 61);
  return v;
}

/* p ones from the leading bit down, in eight chunks */
static vpu_value_t edge_ones(unsigned p, int32_t exp, int sign)
{
  vpu_value_t v = normal_value(8, exp, sign);
  for (unsigned b = 0; b < 512; b++) {
    if (b >= 512 - p)
      v.chunk[b / 64] |= 1ULL << (b % 64);
    else
      v.chunk[b / 64] &= ~(1ULL << (b % 64));
  }
  return v;
}

/* The operand that 2^(EXP_MIN + 1) of the other sign turns into R x 2^(EXP_MIN - 511), one exponent below the range.
   R has its leading one at bit 510, then ones down to bit 510 - ones, then random bits. */
static vpu_value_t edge_bottom(unsigned ones, int sign)
{
  uint64_t r[8];
  for (int i = 0; i < 8; i++)
    r[i] = rnd();
  r[7] &= ~(1ULL << 63);
  for (unsigned b = 510 - ones; b <= 510; b++)
    r[b / 64] |= 1ULL << (b % 64);

  /* 2^512 - R */
  vpu_value_t v;
  memset(&v, 0, sizeof v);
  v.meta.cls = CLASS_NORMAL;
  v.meta.count = 8;
  v.meta.exp = EXP_MIN;
  v.meta.sign = sign;
  uint64_t carry = 1;
  for (int i = 0; i < 8; i++) {
    v.chunk[i] = ~r[i] + carry;
    carry = carry && v.chunk[i] == 0;
  }
  return v;
}

/* p ones from the leading bit down, a clear bit and a one, so that twice it carries to p ones, a clear guard bit and a
   set bit below */
static vpu_value_t edge_ones_then_one(unsigned p, int32_t exp, int sign)
{
  vpu_value_t v = edge_ones(p, exp, sign);
  unsigned bit = 511 - (p + 1);
  v.chunk[bit / 64] |= 1ULL << (bit % 64);
  return v;
}

/* p ones from the leading bit down but one clear bit at a random position 64c + 3 below the top three, where a
   rounding increment stops */
static vpu_value_t edge_ones_but_one(unsigned p, int32_t exp, int sign)
{
  vpu_value_t v = edge_ones(p, exp, sign);
  unsigned positions = (p + 60) / 64;
  unsigned position = 64 * below(positions) + 3;
  unsigned bit = 511 - position;
  v.chunk[bit / 64] &= ~(1ULL << (bit % 64));
  return v;
}

/* the same with one of R's ones below its leading one cleared, so the run of ones stops inside the result: the
   last kept one, or one at random */
static vpu_value_t edge_bottom_but_one(unsigned ones, int last, int sign)
{
  uint64_t r[8];
  for (int i = 0; i < 8; i++)
    r[i] = rnd();
  r[7] &= ~(1ULL << 63);
  for (unsigned b = 510 - ones; b <= 510; b++)
    r[b / 64] |= 1ULL << (b % 64);
  unsigned clear = last ? 510 - (ones - 1) : 509 - below(ones - 1);
  r[clear / 64] &= ~(1ULL << (clear % 64));

  vpu_value_t v;
  memset(&v, 0, sizeof v);
  v.meta.cls = CLASS_NORMAL;
  v.meta.count = 8;
  v.meta.exp = EXP_MIN;
  v.meta.sign = sign;
  uint64_t carry = 1;
  for (int i = 0; i < 8; i++) {
    v.chunk[i] = ~r[i] + carry;
    carry = carry && v.chunk[i] == 0;
  }
  return v;
}

static void read_whole(unsigned r)
{
  cmd(vpu_inst(OP_GETM, 0, r, 0, 0), 0, 0);
  for (unsigned i = 0; i < 8; i++)
    cmd(vpu_inst(OP_GETC, 0, r, 0, i), 0, 0);
}

/* Back-to-back VADDs of two operand pairs, each in both orders, into v8 to v19, timed from the fifth. The chunks of a
   zero or infinite result keep what the stream before wrote, so the last two destinations are read back whole. */
static void edge_stream(const unsigned pairs[2][2], unsigned id, unsigned max_tenths)
{
  drain();
  for (unsigned i = 0; i < 12; i++) {
    const unsigned *pair = pairs[i % 2];
    unsigned swap = (i / 2) % 2;
    if (i == 4)
      figure(id, 1, max_tenths);
    cmd_full(vpu_inst(OP_ADD, 8 + i, pair[swap], pair[1 - swap], 0), 0, 0, 0, i < 4 ? 0 : id);
  }
  figure(id, 0, max_tenths);
  drain();
  read_whole(18);
  read_whole(19);
}

/* Back-to-back sums whose exponent before rounding is EXP_MAX or EXP_MIN - 1, where a carry out of the rounding moves
   the result out of the range or into it. At PREC 512 the like-signed streams are held to 10 cycles between
   completions, as the workload's additions are. The others have no bound and are only timed. */
static void edge_additions(unsigned modes)
{
  setup(0, 0, 0, 0, 8, 8, 0, 2);

  /* known chunks in every destination */
  for (unsigned r = 8; r < 20; r++)
    for (unsigned i = 0; i < 8; i++)
      cmd(vpu_inst(OP_SETC, r, 0, 0, i), rnd(), 0);

  static const unsigned top_far[2][2] = {{0, 2}, {1, 3}};
  static const unsigned top_guard[2][2] = {{0, 4}, {1, 5}};
  static const unsigned carry_in[2][2] = {{6, 7}, {7, 20}};
  static const unsigned carry_out[2][2] = {{21, 4}, {21, 5}};
  static const unsigned carry_stop[2][2] = {{27, 4}, {28, 5}};
  static const unsigned carry_sticky[2][2] = {{31, 31}, {31, 31}};
  static const unsigned bottom[2][2] = {{22, 23}, {22, 24}};
  static const unsigned bottom_up[2][2] = {{22, 25}, {22, 26}};
  static const unsigned bottom_stop[2][2] = {{22, 29}, {22, 30}};
  for (unsigned k = 0; k < sizeof edge_precisions / sizeof edge_precisions[0]; k++) {
    unsigned p = edge_precisions[k];
    unsigned bound = p == 512 ? 100 : 0;
    for (int sign = 0; sign < 2; sign++) {
      /* at EXP_MAX with a partner far below or at the guard bit, and pairs at EXP_MAX - 1 */
      for (unsigned r = 0; r < 2; r++) {
        vpu_value_t top = edge_top(EXP_MAX, sign);
        vpu_value_t far = normal_value(8, 0, sign);
        vpu_value_t guard = edge_top(EXP_MAX - (int32_t)p, sign);
        set_reg(r, &top);
        set_reg(2 + r, &far);
        set_reg(4 + r, &guard);
      }
      for (unsigned r = 0; r < 3; r++) {
        vpu_value_t high = normal_value(8, EXP_MAX - 1, sign);
        set_reg(r < 2 ? 6 + r : 20, &high);
      }

      /* p ones at EXP_MAX, which the guard partners round up past the top */
      vpu_value_t ones = edge_ones(p, EXP_MAX, sign);
      set_reg(21, &ones);

      /* p ones at EXP_MAX - 1 with a one two bits below: the sum carries to EXP_MAX, and only the sticky bits of a
         directed mode round it up */
      if (p < 510) {
        vpu_value_t ones_then_one = edge_ones_then_one(p, EXP_MAX - 1, sign);
        set_reg(31, &ones_then_one);
      }

      /* the same with one clear bit, so the increment stops inside the result */
      if (p > 4) {
        for (unsigned r = 27; r <= 28; r++) {
          vpu_value_t ones_but_one = edge_ones_but_one(p, EXP_MAX, sign);
          set_reg(r, &ones_but_one);
        }
      }

      /* 2^(EXP_MIN + 1) and partners of the other sign that leave random bits, or bits that round up at p */
      vpu_value_t two_min = edge_ones(1, EXP_MIN + 1, sign);
      set_reg(22, &two_min);
      for (unsigned r = 0; r < 2; r++) {
        vpu_value_t random_below = edge_bottom(0, !sign);
        set_reg(23 + r, &random_below);
        if (p < 511) {
          vpu_value_t rounding_below = edge_bottom(p, !sign);
          set_reg(25 + r, &rounding_below);
        }
        if (p > 2 && p < 511) {
          vpu_value_t stopping_below = edge_bottom_but_one(p, r == 0, !sign);
          set_reg(29 + r, &stopping_below);
        }
      }

      for (unsigned rmode = 0; rmode < modes; rmode++) {
        set_mode(p, rmode);
        edge_stream(top_far, FIG_EDGE_SUM, bound);
        edge_stream(top_guard, FIG_EDGE_SUM, bound);
        edge_stream(carry_in, FIG_EDGE_SUM, bound);
        edge_stream(carry_out, FIG_EDGE_CARRY, bound);
        if (p > 4)
          edge_stream(carry_stop, FIG_EDGE_CARRY, bound);
        if (p < 510)
          edge_stream(carry_sticky, FIG_EDGE_CARRY, bound);
        edge_stream(bottom, FIG_EDGE_BOTTOM, 0);
        if (p < 511)
          edge_stream(bottom_up, FIG_EDGE_BOTTOM, 0);
        if (p > 2 && p < 511)
          edge_stream(bottom_stop, FIG_EDGE_BOTTOM, 0);
      }
    }
  }
}

static void run_edge_rate(const char *dir)
{
  begin(dir, "edge_rate", 1313);
  edge_additions(2);
  finish("edge_rate");
}

int main(int argc, char **argv)
{
  const char *dir = argc > 1 ? argv[1] : "tests/cases";
  run_workload(dir);
  run_arith(dir);
  run_divide(dir);
  run_loadstore(dir);
  run_ordering(dir);
  run_config(dir);
  run_reset_core(dir);
  run_reset_cfg(dir);
  run_reset_read(dir);
  run_random(dir);
  run_halt(dir);
  run_edge_rate(dir);
  return 0;
}
