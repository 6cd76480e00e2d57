#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include "vpu_model.h"

static const struct {
  const char *name;
  unsigned op;
} mnemonics[] = {
  {"VADD", OP_ADD}, {"VSUB", OP_SUB}, {"VMUL", OP_MUL}, {"VDIV", OP_DIV},
  {"VLOAD", OP_LOAD}, {"VSTORE", OP_STORE}, {"VSETM", OP_SETM}, {"VSETC", OP_SETC},
  {"VGETM", OP_GETM}, {"VGETC", OP_GETC},
};

static unsigned reg_number(const char *text)
{
  return (unsigned)strtoul(text + (text[0] == 'v'), 0, 0);
}

static uint64_t number(const char *text)
{
  return strtoull(text, 0, 0);
}

int main(int argc, char **argv)
{
  if (argc != 2) {
    fprintf(stderr, "usage: %s CASES.txt\n", argv[0]);
    return 2;
  }
  FILE *f = fopen(argv[1], "r");
  if (!f) {
    perror(argv[1]);
    return 2;
  }

  static vpu_t s;
  vpu_init(&s, 0);
  char line[512];
  int line_number = 0;
  int checks = 0;
  int failures = 0;

  while (fgets(line, sizeof line, f)) {
    line_number++;
    char *hash = strchr(line, '#');
    if (hash)
      *hash = 0;

    /* split the command from its expectation */
    char *expect = strstr(line, "=>");
    if (expect) {
      *expect = 0;
      expect += 2;
    }
    char *word[8];
    int words = 0;
    for (char *t = strtok(line, " \t\r\n"); t && words < 8; t = strtok(0, " \t\r\n"))
      word[words++] = t;
    if (!words)
      continue;
    uint64_t want[2] = {0, 0};
    int wants = 0;
    if (expect)
      for (char *t = strtok(expect, " \t\r\n"); t && wants < 2; t = strtok(0, " \t\r\n"))
        want[wants++] = number(t);

    uint64_t data = 0;
    unsigned flags = 0;
    int known = 1;

    if (!strcmp(word[0], "cfg")) {
      uint32_t rdata;
      vpu_cfg(&s, 1, (unsigned)number(word[1]), (uint32_t)number(word[2]), &rdata);
      continue;
    } else if (!strcmp(word[0], "cfgread")) {
      uint32_t rdata;
      flags = (unsigned)vpu_cfg(&s, 0, (unsigned)number(word[1]), 0, &rdata);
      data = rdata;
    } else if (!strcmp(word[0], "corereset")) {
      vpu_core_reset(&s);
      continue;
    } else if (!strcmp(word[0], "cfgreset")) {
      vpu_cfg_reset(&s, words > 1 ? (unsigned)number(word[1]) : s.id);
      continue;
    } else if (!strcmp(word[0], "mem") || !strcmp(word[0], "memcheck")) {
      uint64_t addr = number(word[1]);
      uint64_t hi = number(word[2]);
      uint64_t lo = number(word[3]);
      if (word[0][3] == 0) {
        vpu_mem_write(&s, addr, lo, hi);
        continue;
      }
      vpu_word_t *w = vpu_mem_word(&s, addr, 0);
      uint64_t got_hi = w ? w->hi : 0;
      uint64_t got_lo = w ? w->lo : 0;
      checks++;
      if (got_hi != hi || got_lo != lo) {
        failures++;
        printf("line %d: word 0x%llx is 0x%016llx_%016llx, expected 0x%016llx_%016llx\n", line_number,
               (unsigned long long)addr, (unsigned long long)got_hi, (unsigned long long)got_lo,
               (unsigned long long)hi, (unsigned long long)lo);
      }
      continue;
    } else {
      unsigned op = 0;
      known = 0;
      for (size_t i = 0; i < sizeof mnemonics / sizeof mnemonics[0]; i++)
        if (!strcmp(word[0], mnemonics[i].name)) {
          op = mnemonics[i].op;
          known = 1;
        }
      if (!known && !strcmp(word[0], "OP")) {
        op = (unsigned)number(word[1]);
        known = 1;
        memmove(word, word + 1, sizeof word[0] * 7);
        words--;
      }
      if (!known) {
        printf("line %d: unknown command %s\n", line_number, word[0]);
        failures++;
        continue;
      }
      uint32_t inst;
      uint64_t rs1 = 0, rs2 = 0;
      switch (op) {
      case OP_SETM:
        inst = vpu_inst(op, reg_number(word[1]), 0, 0, 0);
        rs1 = number(word[2]);
        break;
      case OP_SETC:
        inst = vpu_inst(op, reg_number(word[1]), 0, 0, (unsigned)number(word[2]));
        rs1 = number(word[3]);
        break;
      case OP_GETM:
        inst = vpu_inst(op, 0, reg_number(word[1]), 0, 0);
        break;
      case OP_GETC:
        inst = vpu_inst(op, 0, reg_number(word[1]), 0, (unsigned)number(word[2]));
        break;
      case OP_LOAD:
        inst = vpu_inst(op, reg_number(word[1]), 0, 0, 0);
        rs1 = number(word[2]);
        break;
      case OP_STORE:
        inst = vpu_inst(op, 0, 0, reg_number(word[1]), 0);
        rs1 = number(word[2]);
        rs2 = number(word[3]);
        break;
      default:
        inst = vpu_inst(op, reg_number(word[1]), reg_number(word[2]), reg_number(word[3]), 0);
        break;
      }
      vpu_exec(&s, inst, rs1, rs2, &data, &flags);
    }

    if (wants) {
      checks++;
      if (data != want[0] || (wants > 1 && flags != want[1])) {
        failures++;
        printf("line %d: %s gave 0x%016llx flags 0x%02x, expected 0x%016llx flags 0x%02llx\n", line_number,
               word[0], (unsigned long long)data, flags, (unsigned long long)want[0],
               (unsigned long long)want[1]);
      }
    }
  }
  fclose(f);

  printf("%d passed, %d failed\n", checks - failures, failures);
  return failures ? 1 : 0;
}
