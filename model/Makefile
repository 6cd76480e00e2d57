CC ?= cc
CFLAGS ?= -O2 -std=c11 -Wall -Wextra
BUILD ?= ../build/bench/model
CASES ?= ../tests/cases

all: $(BUILD)/vpu_selftest $(BUILD)/gen_cases

$(BUILD)/%: %.c vpu_model.c vpu_model.h
	@mkdir -p $(BUILD)
	$(CC) $(CFLAGS) -o $@ $< vpu_model.c

check: $(BUILD)/vpu_selftest
	$(BUILD)/vpu_selftest $(CASES)/model_selftest.txt

cases: $(BUILD)/gen_cases
	$(BUILD)/gen_cases $(CASES)

clean:
	rm -rf $(BUILD)

.PHONY: all check cases clean
