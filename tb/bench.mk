BENCH_DIR := $(BUILD)/tb
BENCH_RUNS := workload sizes reset registers starve
BENCH_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: vectors vectors-check bench bench-build

vectors:
	$(PYTHON) model/make_vectors.py --out tests/cases

# The committed vectors must be what the model gives today. The flow's own test inputs sit in
# folders beside them, so only the files at the top are compared.
vectors-check:
	rm -rf $(BUILD)/vectors
	$(PYTHON) model/make_vectors.py --out $(BUILD)/vectors
	diff -q <(cd tests/cases && find . -maxdepth 1 -type f | sort) <(cd $(BUILD)/vectors && find . -type f | sort)
	for file in $(BUILD)/vectors/*; do cmp tests/cases/$$(basename $$file) $$file || exit 1; done

# the kit's models come with sign-off, so tb/models serves only these local runs
bench-build:
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal --top-module dwt_tb \
	  $(BENCH_RTL) tb/models/*.v tb/dwt_tb.sv -Mdir $(BENCH_DIR)/obj -o dwt_tb > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }

bench:
	mkdir -p $(BENCH_DIR)
	$(MAKE) --no-print-directory bench-build
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/obj/dwt_tb +test=$$run +period_ns=0.888 > $(BENCH_DIR)/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep '^BENCH ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q -e '^BENCH FAIL' -e '%Error' -e 'Assertion failed' $(BENCH_DIR)/$$run.log; then \
	    failed=1; verdict="BENCH FAIL"; \
	  fi; \
	  printf '%-10s %-5s %6d ms\n' $$run "$${verdict#BENCH }" $$milliseconds; \
	done; \
	exit $$failed
