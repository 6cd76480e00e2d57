#include <string.h>
#include "vpu_model.h"

/* BIG INTEGERS */

#define WORDS 40

typedef struct {
  uint64_t w[WORDS];
} big_t;

static void big_zero(big_t *a)
{
  memset(a, 0, sizeof *a);
}

static int big_is_zero(const big_t *a)
{
  for (int i = 0; i < WORDS; i++)
    if (a->w[i])
      return 0;
  return 1;
}

static int big_bitlen(const big_t *a)
{
  for (int i = WORDS - 1; i >= 0; i--)
    if (a->w[i])
      for (int b = 63; b >= 0; b--)
        if ((a->w[i] >> b) & 1)
          return 64 * i + b + 1;
  return 0;
}

static int big_bit(const big_t *a, int n)
{
  if (n < 0 || n >= 64 * WORDS)
    return 0;
  return (a->w[n / 64] >> (n % 64)) & 1;
}

static void big_set_bit(big_t *a, int n)
{
  a->w[n / 64] |= 1ULL << (n % 64);
}

static void big_shl(big_t *a, int n)
{
  int words = n / 64;
  int bits = n % 64;
  for (int i = WORDS - 1; i >= 0; i--) {
    uint64_t v = 0;
    if (i - words >= 0) {
      v = a->w[i - words] << bits;
      if (bits && i - words - 1 >= 0)
        v |= a->w[i - words - 1] >> (64 - bits);
    }
    a->w[i] = v;
  }
}

/* returns 1 if any bit shifted out was set */
static int big_shr(big_t *a, int n)
{
  int lost = 0;
  for (int i = 0; i < n && i < 64 * WORDS; i++)
    if (big_bit(a, i)) {
      lost = 1;
      break;
    }
  int words = n / 64;
  int bits = n % 64;
  for (int i = 0; i < WORDS; i++) {
    uint64_t v = 0;
    if (i + words < WORDS) {
      v = a->w[i + words] >> bits;
      if (bits && i + words + 1 < WORDS)
        v |= a->w[i + words + 1] << (64 - bits);
    }
    a->w[i] = v;
  }
  return lost;
}

static int big_cmp(const big_t *a, const big_t *b)
{
  for (int i = WORDS - 1; i >= 0; i--) {
    if (a->w[i] > b->w[i])
      return 1;
    if (a->w[i] < b->w[i])
      return -1;
  }
  return 0;
}

static void big_add(big_t *r, const big_t *a, const big_t *b)
{
  uint64_t carry = 0;
  for (int i = 0; i < WORDS; i++) {
    uint64_t s = a->w[i] + carry;
    uint64_t c1 = s < carry;
    uint64_t t = s + b->w[i];
    uint64_t c2 = t < s;
    r->w[i] = t;
    carry = c1 | c2;
  }
}

/* a >= b */
static void big_sub(big_t *r, const big_t *a, const big_t *b)
{
  uint64_t borrow = 0;
  for (int i = 0; i < WORDS; i++) {
    uint64_t t = a->w[i] - b->w[i];
    uint64_t b1 = a->w[i] < b->w[i];
    uint64_t u = t - borrow;
    uint64_t b2 = t < borrow;
    r->w[i] = u;
    borrow = b1 | b2;
  }
}

static void big_mul(big_t *r, const big_t *a, const big_t *b)
{
  /* 32-bit digits keep every partial product within 64 bits */
  static uint32_t x[2 * WORDS], y[2 * WORDS];
  static uint64_t acc[4 * WORDS];
  for (int i = 0; i < WORDS; i++) {
    x[2 * i] = (uint32_t)a->w[i];
    x[2 * i + 1] = (uint32_t)(a->w[i] >> 32);
    y[2 * i] = (uint32_t)b->w[i];
    y[2 * i + 1] = (uint32_t)(b->w[i] >> 32);
  }
  memset(acc, 0, sizeof acc);
  for (int i = 0; i < 2 * WORDS; i++) {
    if (!x[i])
      continue;
    uint64_t carry = 0;
    for (int j = 0; i + j < 2 * WORDS; j++) {
      uint64_t t = (uint64_t)x[i] * y[j] + (acc[i + j] & 0xFFFFFFFFu) + carry;
      acc[i + j] = t & 0xFFFFFFFFu;
      carry = t >> 32;
    }
  }
  for (int i = 0; i < WORDS; i++)
    r->w[i] = acc[2 * i] | acc[2 * i + 1] << 32;
}

/* quotient and remainder of n / d, d nonzero */
static void big_div(big_t *q, big_t *rem, const big_t *n, const big_t *d)
{
  big_t r;
  big_zero(&r);
  big_zero(q);
  for (int i = big_bitlen(n) - 1; i >= 0; i--) {
    big_shl(&r, 1);
    r.w[0] |= (uint64_t)big_bit(n, i);
    if (big_cmp(&r, d) >= 0) {
      big_sub(&r, &r, d);
      big_set_bit(q, i);
    }
  }
  *rem = r;
}

void vpu_mul_digits(const uint64_t *a, int an, const uint64_t *b, int bn, uint64_t *r)
{
  big_t x, y, z;
  big_zero(&x);
  big_zero(&y);
  for (int i = 0; i < an && i < WORDS; i++)
    x.w[i] = a[i];
  for (int i = 0; i < bn && i < WORDS; i++)
    y.w[i] = b[i];
  big_mul(&z, &x, &y);
  for (int i = 0; i < an + bn; i++)
    r[i] = i < WORDS ? z.w[i] : 0;
}

/* VALUES */

/* exact value: (-1)^sign x m x 2^lsb */
typedef struct {
  int sign;
  big_t m;
  int64_t lsb;
} exact_t;

static void value_to_exact(const vpu_value_t *v, exact_t *x)
{
  big_zero(&x->m);
  for (int i = 0; i < v->meta.count; i++)
    x->m.w[i] = v->chunk[i];
  x->sign = v->meta.sign;
  x->lsb = (int64_t)v->meta.exp - (64 * v->meta.count - 1);
}

static void set_special(vpu_value_t *r, int cls, int sign, unsigned p)
{
  memset(r, 0, sizeof *r);
  r->meta.cls = cls;
  r->meta.sign = cls == CLASS_NAN ? 0 : sign;
  r->meta.exp = 0;
  r->meta.count = (p + 63) / 64;
}

/* round an exact nonzero value to p bits; sticky stands for nonzero bits below m */
static unsigned round_exact(const exact_t *x, int sticky, unsigned p, unsigned rmode, vpu_value_t *r)
{
  unsigned flags = 0;
  big_t q = x->m;
  int len = big_bitlen(&q);
  int64_t exp = x->lsb + len - 1;

  if (len > (int)p) {
    int shift = len - (int)p;
    int half = big_bit(&q, shift - 1);
    big_t below = q;
    big_shl(&below, 64 * WORDS - (shift - 1));
    int rest = !big_is_zero(&below) || sticky;
    big_shr(&q, shift);
    if (half || rest)
      flags |= FLAG_NX;
    int up = 0;
    if (rmode == 0)
      up = half && (rest || (q.w[0] & 1));
    if (up) {
      big_t one;
      big_zero(&one);
      one.w[0] = 1;
      big_add(&q, &q, &one);
      if (big_bitlen(&q) > (int)p) {
        big_shr(&q, 1);
        exp++;
      }
    }
  } else if (sticky) {
    flags |= FLAG_NX;
  }

  int count = (p + 63) / 64;
  if (exp > EXP_MAX) {
    flags |= FLAG_OF | FLAG_NX;
    if (rmode == 0) {
      set_special(r, CLASS_INF, x->sign, p);
      return flags;
    }
    big_zero(&q);
    for (unsigned i = 0; i < p; i++)
      big_set_bit(&q, i);
    exp = EXP_MAX;
  }
  if (exp < EXP_MIN) {
    set_special(r, CLASS_ZERO, x->sign, p);
    return flags | FLAG_UF | FLAG_NX;
  }

  /* left-align the p result bits in the chunks */
  int qlen = big_bitlen(&q);
  big_shl(&q, 64 * count - qlen);
  memset(r, 0, sizeof *r);
  r->meta.cls = CLASS_NORMAL;
  r->meta.sign = x->sign;
  r->meta.exp = (int32_t)exp;
  r->meta.count = count;
  for (int i = 0; i < count; i++)
    r->chunk[i] = q.w[i];
  return flags;
}

static unsigned add_values(const vpu_value_t *a, const vpu_value_t *b, int negate_b, unsigned p,
                           unsigned rmode, vpu_value_t *r)
{
  int sa = a->meta.sign;
  int sb = b->meta.sign ^ negate_b;
  int ca = a->meta.cls;
  int cb = b->meta.cls;

  if (ca == CLASS_NAN || cb == CLASS_NAN) {
    set_special(r, CLASS_NAN, 0, p);
    return 0;
  }
  if (ca == CLASS_INF && cb == CLASS_INF) {
    if (sa != sb) {
      set_special(r, CLASS_NAN, 0, p);
      return FLAG_NV;
    }
    set_special(r, CLASS_INF, sa, p);
    return 0;
  }
  if (ca == CLASS_INF) {
    set_special(r, CLASS_INF, sa, p);
    return 0;
  }
  if (cb == CLASS_INF) {
    set_special(r, CLASS_INF, sb, p);
    return 0;
  }
  if (ca == CLASS_ZERO && cb == CLASS_ZERO) {
    set_special(r, CLASS_ZERO, sa && sb, p);
    return 0;
  }

  exact_t xa, xb, x;
  if (ca == CLASS_ZERO) {
    value_to_exact(b, &x);
    x.sign = sb;
    return round_exact(&x, 0, p, rmode, r);
  }
  if (cb == CLASS_ZERO) {
    value_to_exact(a, &x);
    return round_exact(&x, 0, p, rmode, r);
  }

  value_to_exact(a, &xa);
  value_to_exact(b, &xb);
  xb.sign = sb;

  /* an operand far below the other only acts as a sticky bit */
  int64_t ea = a->meta.exp;
  int64_t eb = b->meta.exp;
  if (ea + 1 < eb - 520) {
    big_zero(&xa.m);
    xa.m.w[0] = 1;
    xa.lsb = eb - 600;
  } else if (eb + 1 < ea - 520) {
    big_zero(&xb.m);
    xb.m.w[0] = 1;
    xb.lsb = ea - 600;
  }

  int64_t lsb = xa.lsb < xb.lsb ? xa.lsb : xb.lsb;
  big_shl(&xa.m, (int)(xa.lsb - lsb));
  big_shl(&xb.m, (int)(xb.lsb - lsb));
  x.lsb = lsb;
  if (xa.sign == xb.sign) {
    big_add(&x.m, &xa.m, &xb.m);
    x.sign = xa.sign;
  } else {
    int c = big_cmp(&xa.m, &xb.m);
    if (c == 0) {
      set_special(r, CLASS_ZERO, 0, p);
      return 0;
    }
    if (c > 0) {
      big_sub(&x.m, &xa.m, &xb.m);
      x.sign = xa.sign;
    } else {
      big_sub(&x.m, &xb.m, &xa.m);
      x.sign = xb.sign;
    }
  }
  return round_exact(&x, 0, p, rmode, r);
}

static unsigned mul_values(const vpu_value_t *a, const vpu_value_t *b, unsigned p, unsigned rmode,
                           vpu_value_t *r)
{
  int ca = a->meta.cls;
  int cb = b->meta.cls;
  int sign = a->meta.sign ^ b->meta.sign;

  if (ca == CLASS_NAN || cb == CLASS_NAN) {
    set_special(r, CLASS_NAN, 0, p);
    return 0;
  }
  if ((ca == CLASS_ZERO && cb == CLASS_INF) || (ca == CLASS_INF && cb == CLASS_ZERO)) {
    set_special(r, CLASS_NAN, 0, p);
    return FLAG_NV;
  }
  if (ca == CLASS_INF || cb == CLASS_INF) {
    set_special(r, CLASS_INF, sign, p);
    return 0;
  }
  if (ca == CLASS_ZERO || cb == CLASS_ZERO) {
    set_special(r, CLASS_ZERO, sign, p);
    return 0;
  }

  exact_t xa, xb, x;
  value_to_exact(a, &xa);
  value_to_exact(b, &xb);
  big_mul(&x.m, &xa.m, &xb.m);
  x.lsb = xa.lsb + xb.lsb;
  x.sign = sign;
  return round_exact(&x, 0, p, rmode, r);
}

static unsigned div_values(const vpu_value_t *a, const vpu_value_t *b, unsigned p, unsigned rmode,
                           vpu_value_t *r)
{
  int ca = a->meta.cls;
  int cb = b->meta.cls;
  int sign = a->meta.sign ^ b->meta.sign;

  if (ca == CLASS_NAN || cb == CLASS_NAN) {
    set_special(r, CLASS_NAN, 0, p);
    return 0;
  }
  if ((ca == CLASS_ZERO && cb == CLASS_ZERO) || (ca == CLASS_INF && cb == CLASS_INF)) {
    set_special(r, CLASS_NAN, 0, p);
    return FLAG_NV;
  }
  if (ca == CLASS_NORMAL && cb == CLASS_ZERO) {
    set_special(r, CLASS_INF, sign, p);
    return FLAG_DZ;
  }
  if (ca == CLASS_INF) {
    set_special(r, CLASS_INF, sign, p);
    return 0;
  }
  if (ca == CLASS_ZERO || cb == CLASS_INF) {
    set_special(r, CLASS_ZERO, sign, p);
    return 0;
  }

  exact_t xa, xb, x;
  value_to_exact(a, &xa);
  value_to_exact(b, &xb);

  /* enough quotient bits for p + 2, the rest goes into the sticky bit */
  int extra = 64 * b->meta.count + (int)p + 2;
  big_t n = xa.m;
  big_shl(&n, extra);
  big_t rem;
  big_div(&x.m, &rem, &n, &xb.m);
  x.lsb = xa.lsb - xb.lsb - extra;
  x.sign = sign;
  return round_exact(&x, !big_is_zero(&rem), p, rmode, r);
}

unsigned vpu_arith(unsigned op, const vpu_value_t *a, const vpu_value_t *b, unsigned p, unsigned rmode,
                   vpu_value_t *r)
{
  switch (op) {
  case OP_ADD:
    return add_values(a, b, 0, p, rmode, r);
  case OP_SUB:
    return add_values(a, b, 1, p, rmode, r);
  case OP_MUL:
    return mul_values(a, b, p, rmode, r);
  default:
    return div_values(a, b, p, rmode, r);
  }
}

/* METADATA AND INSTRUCTIONS */

uint64_t vpu_meta_word(vpu_meta_t m)
{
  uint64_t w = (uint64_t)((uint32_t)m.exp & 0xFFFFF);
  w |= (uint64_t)((m.count - 1) & 7) << 20;
  w |= (uint64_t)(m.cls & 3) << 24;
  w |= (uint64_t)(m.sign & 1) << 63;
  return w;
}

vpu_meta_t vpu_word_meta(uint64_t w)
{
  vpu_meta_t m;
  int32_t e = (int32_t)(w & 0xFFFFF);
  if (e & 0x80000)
    e -= 0x100000;
  m.exp = e;
  m.count = (int)((w >> 20) & 7) + 1;
  m.cls = (int)((w >> 24) & 3);
  m.sign = (int)(w >> 63);
  return m;
}

uint32_t vpu_inst(unsigned op, unsigned vd, unsigned va, unsigned vb, unsigned chunk)
{
  return (op & 0x7F) << 25 | (vb & 31) << 20 | (va & 31) << 15 | (chunk & 7) << 12 | (vd & 31) << 7 | 0x0B;
}

/* STATE */

void vpu_init(vpu_t *s, unsigned id)
{
  memset(s, 0, sizeof *s);
  s->id = id & 15;
  vpu_core_reset(s);
}

void vpu_core_reset(vpu_t *s)
{
  for (int r = 0; r < 32; r++) {
    s->reg[r].meta = vpu_word_meta(0);
    memset(s->reg[r].chunk_known, 0, sizeof s->reg[r].chunk_known);
  }
  s->prec_m1 = 0x3F;
  s->rmode = 0;
  s->halt = 0;
  s->flags = 0;
  s->cmdcnt = 0;
  s->mulcnt = 0;
  s->mulcnt_known = 1;
}

/* The registers keep their values, HALT included. Only the chain restarts, with the
   instance number that the tie-offs now give. */
void vpu_cfg_reset(vpu_t *s, unsigned id)
{
  s->id = id & 15;
}

uint32_t vpu_id_value(unsigned id)
{
  return ID_BASE | LAYOUT_REVISION << 8 | (id & 15);
}

static void reg_value(const vpu_t *s, unsigned r, vpu_value_t *v)
{
  v->meta = s->reg[r].meta;
  memcpy(v->chunk, s->reg[r].chunk, sizeof v->chunk);
}

static void write_reg(vpu_t *s, unsigned r, const vpu_value_t *v)
{
  s->reg[r].meta = v->meta;
  if (v->meta.cls != CLASS_NORMAL)
    return;
  for (int i = 0; i < v->meta.count; i++) {
    s->reg[r].chunk[i] = v->chunk[i];
    s->reg[r].chunk_known[i] = 1;
  }
}

/* MEMORY */

vpu_word_t *vpu_mem_word(vpu_t *s, uint64_t addr, int create)
{
  uint64_t h = (addr * 0x9E3779B97F4A7C15ULL) >> 50;
  for (unsigned i = 0; i < MEM_SLOTS; i++) {
    vpu_word_t *w = &s->mem[(h + i) % MEM_SLOTS];
    if (w->used && w->addr == addr)
      return w;
    if (!w->used) {
      if (!create)
        return 0;
      w->used = 1;
      w->known = 1;
      w->addr = addr;
      w->lo = 0;
      w->hi = 0;
      return w;
    }
  }
  return 0;
}

void vpu_mem_write(vpu_t *s, uint64_t addr, uint64_t lo, uint64_t hi)
{
  vpu_word_t *w = vpu_mem_word(s, addr, 1);
  w->lo = lo;
  w->hi = hi;
  w->known = 1;
}

static int mem_bit(vpu_t *s, uint64_t bitaddr)
{
  vpu_word_t *w = vpu_mem_word(s, bitaddr >> 7, 0);
  if (!w)
    return 0;
  unsigned b = bitaddr & 127;
  return (int)(((b < 64 ? w->lo : w->hi) >> (b & 63)) & 1);
}

static void mem_set_bit(vpu_t *s, uint64_t bitaddr, int v)
{
  vpu_word_t *w = vpu_mem_word(s, bitaddr >> 7, 1);
  unsigned b = bitaddr & 127;
  uint64_t *half = b < 64 ? &w->lo : &w->hi;
  uint64_t mask = 1ULL << (b & 63);
  *half = v ? (*half | mask) : (*half & ~mask);
}

uint64_t vpu_mem_bits(vpu_t *s, uint64_t bitaddr, unsigned width)
{
  uint64_t v = 0;
  for (unsigned i = 0; i < width; i++)
    v |= (uint64_t)mem_bit(s, bitaddr + i) << i;
  return v;
}

void vpu_mem_put_bits(vpu_t *s, uint64_t bitaddr, unsigned width, uint64_t value)
{
  for (unsigned i = 0; i < width; i++)
    mem_set_bit(s, bitaddr + i, (int)((value >> i) & 1));
}

int vpu_mem_known(vpu_t *s, uint64_t first_bit, uint64_t bits)
{
  for (uint64_t a = first_bit >> 7; a <= (first_bit + bits - 1) >> 7; a++) {
    vpu_word_t *w = vpu_mem_word(s, a, 0);
    if (w && !w->known)
      return 0;
  }
  return 1;
}

/* COMPACT FORMAT */

static void bits_put(uint64_t *buf, unsigned pos, unsigned width, uint64_t value)
{
  for (unsigned i = 0; i < width; i++) {
    unsigned b = pos + i;
    if ((value >> i) & 1)
      buf[b / 64] |= 1ULL << (b % 64);
    else
      buf[b / 64] &= ~(1ULL << (b % 64));
  }
}

unsigned vpu_pack(const vpu_value_t *v, unsigned fss, unsigned ess, uint64_t bits[10], unsigned *flags)
{
  unsigned fs = fss + 1;
  unsigned es = ess + 1;
  uint64_t emax = (1ULL << es) - 1;
  uint64_t biased = 0;
  int sign = v->meta.sign;
  big_t sig;
  big_zero(&sig);
  *flags = 0;

  if (v->meta.cls == CLASS_NORMAL) {
    /* top fs bits of the 64n-bit significand, zeros below it */
    big_t m;
    big_zero(&m);
    for (int i = 0; i < v->meta.count; i++)
      m.w[i] = v->chunk[i];
    int width = 64 * v->meta.count;
    if ((int)fs <= width) {
      if (big_shr(&m, width - (int)fs))
        *flags |= FLAG_NX;
    } else {
      big_shl(&m, (int)fs - width);
    }
    sig = m;
    int64_t e = (int64_t)v->meta.exp + (int64_t)((1ULL << ess) - 1);
    if (e >= (int64_t)emax) {
      *flags |= FLAG_OF | FLAG_NX;
      biased = emax;
      big_zero(&sig);
    } else if (e <= 0) {
      *flags |= FLAG_UF | FLAG_NX;
      biased = 0;
      big_zero(&sig);
    } else {
      biased = (uint64_t)e;
    }
  } else if (v->meta.cls == CLASS_ZERO) {
    biased = 0;
  } else if (v->meta.cls == CLASS_INF) {
    biased = emax;
  } else {
    biased = emax;
    sign = 0;
    big_set_bit(&sig, (int)fss);
  }

  memset(bits, 0, 10 * sizeof bits[0]);
  bits_put(bits, 0, 9, fss);
  bits_put(bits, 9, 5, ess);
  for (unsigned i = 0; i < fs; i++)
    bits_put(bits, 14 + i, 1, (uint64_t)big_bit(&sig, (int)i));
  bits_put(bits, 14 + fs, es, biased);
  bits_put(bits, 14 + fs + es, 1, (uint64_t)sign);
  return 17 + fss + ess;
}

static unsigned do_load(vpu_t *s, unsigned vd, uint64_t addr, uint64_t *data)
{
  unsigned fss = (unsigned)vpu_mem_bits(s, addr, 9);
  unsigned ess = (unsigned)vpu_mem_bits(s, addr + 9, 5);
  unsigned fs = fss + 1;
  unsigned es = ess + 1;
  unsigned count = (fs + 63) / 64;
  vpu_value_t v;
  memset(&v, 0, sizeof v);
  v.meta.count = (int)count;
  *data = (addr + 17 + fss + ess) & ((1ULL << 52) - 1);

  if (ess > 19) {
    v.meta.cls = CLASS_NAN;
    write_reg(s, vd, &v);
    return FLAG_NV;
  }

  big_t sig;
  big_zero(&sig);
  for (unsigned i = 0; i < fs; i++)
    if (mem_bit(s, addr + 14 + i))
      big_set_bit(&sig, (int)i);
  uint64_t biased = vpu_mem_bits(s, addr + 14 + fs, es);
  int sign = mem_bit(s, addr + 14 + fs + es);
  uint64_t emax = (1ULL << es) - 1;
  unsigned flags = 0;

  if (biased == 0) {
    v.meta.cls = CLASS_ZERO;
    v.meta.sign = sign;
  } else if (biased == emax) {
    if (big_is_zero(&sig)) {
      v.meta.cls = CLASS_INF;
      v.meta.sign = sign;
    } else {
      v.meta.cls = CLASS_NAN;
    }
  } else if (!big_bit(&sig, (int)fss)) {
    v.meta.cls = CLASS_NAN;
    flags = FLAG_NV;
  } else {
    v.meta.cls = CLASS_NORMAL;
    v.meta.sign = sign;
    v.meta.exp = (int32_t)((int64_t)biased - (int64_t)((1ULL << ess) - 1));
    big_shl(&sig, 64 * (int)count - (int)fs);
    for (unsigned i = 0; i < count; i++)
      v.chunk[i] = sig.w[i];
  }
  write_reg(s, vd, &v);
  return flags;
}

static unsigned do_store(vpu_t *s, unsigned vb, uint64_t addr, uint64_t rs2, uint64_t *data)
{
  unsigned fss = (unsigned)(rs2 & 0x1FF);
  unsigned ess = (unsigned)((rs2 >> 16) & 31);
  *data = (addr + 17 + fss + ess) & ((1ULL << 52) - 1);
  if (ess > 19)
    return FLAG_NV;

  vpu_value_t v;
  reg_value(s, vb, &v);
  uint64_t bits[10];
  unsigned flags;
  unsigned length = vpu_pack(&v, fss, ess, bits, &flags);
  for (unsigned i = 0; i < length; i++)
    vpu_mem_put_bits(s, addr + i, 1, (bits[i / 64] >> (i % 64)) & 1);
  for (uint64_t w = addr >> 7; w <= (addr + length - 1) >> 7; w++)
    if (s->store_touch_count < 64)
      s->store_touch[s->store_touch_count++] = w;
  return flags;
}

/* COMMANDS */

void vpu_exec(vpu_t *s, uint32_t inst, uint64_t rs1, uint64_t rs2, uint64_t *data, unsigned *flags)
{
  unsigned op = inst >> 25;
  unsigned vb = (inst >> 20) & 31;
  unsigned va = (inst >> 15) & 31;
  unsigned chunk = (inst >> 12) & 7;
  unsigned vd = (inst >> 7) & 31;
  unsigned p = s->prec_m1 + 1;
  vpu_value_t a, b, r;

  *data = 0;
  *flags = 0;
  switch (op) {
  case OP_ADD:
  case OP_SUB:
  case OP_MUL:
  case OP_DIV:
    reg_value(s, va, &a);
    reg_value(s, vb, &b);
    *flags = vpu_arith(op, &a, &b, p, s->rmode, &r);
    write_reg(s, vd, &r);

    /* the busy cycles depend on the multiplier width, so the model loses the count */
    if ((op == OP_MUL || op == OP_DIV) && !s->halt)
      s->mulcnt_known = 0;
    *data = vpu_meta_word(r.meta);
    break;
  case OP_LOAD:
    *flags = do_load(s, vd, rs1 & ((1ULL << 51) - 1), data);
    break;
  case OP_STORE:
    *flags = do_store(s, vb, rs1 & ((1ULL << 51) - 1), rs2, data);
    break;
  case OP_SETM:
    s->reg[vd].meta = vpu_word_meta(rs1);
    break;
  case OP_SETC:
    s->reg[vd].chunk[chunk] = rs1;
    s->reg[vd].chunk_known[chunk] = 1;
    break;
  case OP_GETM:
    *data = vpu_meta_word(s->reg[va].meta);
    break;
  case OP_GETC:
    *data = s->reg[va].chunk[chunk];
    break;
  default:
    *flags = FLAG_NV;
    break;
  }
  s->flags |= *flags;
  if (!s->halt)
    s->cmdcnt++;
}

int vpu_cfg(vpu_t *s, int write, unsigned offset, uint32_t wdata, uint32_t *rdata)
{
  *rdata = 0;
  switch (offset & 0xFFF) {
  case CFG_ID:
    if (write)
      return 1;
    *rdata = vpu_id_value(s->id);
    return 0;
  case CFG_PREC:
    if (write)
      s->prec_m1 = wdata & 0x1FF;
    *rdata = s->prec_m1;
    return 0;
  case CFG_RMODE:
    if (write) {
      s->rmode = wdata & RMODE_ROUND ? 1 : 0;
      s->halt = wdata & RMODE_HALT ? 1 : 0;
    }
    *rdata = s->rmode | s->halt << 1;
    return 0;
  case CFG_FLAGS:
    if (write)
      s->flags &= ~(wdata & 31);
    *rdata = s->flags;
    return 0;
  case CFG_CMDCNT:
    if (write)
      s->cmdcnt = wdata;
    *rdata = s->cmdcnt;
    return 0;
  case CFG_MULCNT:
    if (write) {
      s->mulcnt = wdata;
      s->mulcnt_known = 1;
    }
    *rdata = s->mulcnt;
    return 0;
  default:
    return 1;
  }
}
