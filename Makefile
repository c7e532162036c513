SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
THREADS ?= 4

.PHONY: all test ci lint signoff-function

all: place

-include tb/bench.mk
-include flow/flow.mk

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET -Wno-UNUSEDPARAM \
	  --top-module dwt $(shell $(PYTHON) -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))') tb/models/*.v

signoff-function:
	signoff run signoff/dwt.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# The flow stops at global placement here, and the early sign-off and the floorplan check judge it.
# Its scan chains are stitched only in the resizer stage, so the floorplan check leaves them out.
# The function sign-off and the flow share nothing, so they run side by side, each on half the
# threads (rounded up): the mutants' simulations and the single-threaded synthesis overlap. Not
# make -j2: the flow's own makefile is not safe under a job server. The function sign-off's output
# is shown when both have ended, and either one failing fails the test.
CI_HALF = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
CI_FUNCTION_LOG = $(BUILD)/ci_function.log
ci: lint vectors-check reset-x
	mkdir -p $(BUILD); status=0; \
	$(MAKE) --no-print-directory signoff-function THREADS=$(CI_HALF) >$(CI_FUNCTION_LOG) 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-flow THREADS=$(CI_HALF) || { echo "ci: the flow through global placement failed"; status=1; }; \
	wait $$function || { echo "ci: the function sign-off failed"; status=1; }; \
	cat $(CI_FUNCTION_LOG); \
	exit $$status
	$(MAKE) --no-print-directory signoff-early
	$(MAKE) --no-print-directory floorplan-check CHECK_DB=$(CI_DB) CHECK_SCAN_CHAINS=0 CHECK_LEGALISED=0

test: ci
