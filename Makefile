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
ci: lint vectors-check reset-x signoff-function ci-flow signoff-early
	$(MAKE) --no-print-directory floorplan-check CHECK_DB=$(CI_DB) CHECK_SCAN_CHAINS=0 CHECK_LEGALISED=0

test: ci
