DFT_DIR ?= $(BUILD)/dft
DFT_WORK = $(abspath $(DFT_DIR))
DFT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(DFT_WORK)/orfs FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)
DFT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: scan-chains scan-sim scan-shift reset-x vt-share steering-fanout clone-check

# scan shift on the netlist of the stitched database
SCAN_DB ?= $(FLOW_RESULTS)/3_place.odb
SCAN_HOOKS ?=
SCAN_DIR = $(DFT_WORK)/scan
SCAN_NETLIST ?= $(SCAN_DIR)/dwt_scan.v
SCAN_SIM_DIR ?= $(SCAN_DIR)/sim
SCAN_LIBS = $(foreach vt,LVT RVT SLVT,$(DFT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(DFT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(DFT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(DFT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
	$(DFT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

scan-chains:
	$(DFT_ORFS) run RUN_SCRIPT=$(CURDIR)/tb/scan/scan_netlist.tcl RUN_LOG_NAME_STEM=scan_chains \
		SCAN_DB=$(abspath $(SCAN_DB)) SCAN_OUT=$(abspath $(SCAN_DIR)) SCAN_HOOKS='$(abspath $(SCAN_HOOKS))'

# Liberty gives no model for the clock gate, so tb/models supplies it with the memories.
$(SCAN_DIR)/cells.v:
	mkdir -p $(SCAN_DIR)
	yosys -q -l $(SCAN_DIR)/cells.log -p '$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

scan-sim: $(SCAN_DIR)/cells.v
	mkdir -p $(SCAN_SIM_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module dwt_scan_tb \
	  $(SCAN_DIR)/cells.v tb/models/*.v $(SCAN_NETLIST) tb/scan/dwt_scan_tb.sv \
	  -Mdir $(SCAN_SIM_DIR)/obj -o dwt_scan_tb > $(SCAN_SIM_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(SCAN_SIM_DIR)/build.log; exit 1; }
	$(SCAN_SIM_DIR)/obj/dwt_scan_tb +chains=$(SCAN_DIR)/chains.txt | tee $(SCAN_SIM_DIR)/shift.log
	grep -q '^SCAN PASS' $(SCAN_SIM_DIR)/shift.log

scan-shift:
	$(MAKE) --no-print-directory scan-chains
	$(MAKE) --no-print-directory scan-sim

# four-state reset on the RTL
RESET_X_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_X_DIR ?= $(DFT_WORK)/reset_x

reset-x:
	mkdir -p $(RESET_X_DIR)
	iverilog -g2012 -o $(RESET_X_DIR)/reset_x.vvp -s dwt_reset_x_tb \
	  $(RESET_X_FILES) tb/models/*.v tb/scan/dwt_reset_x_tb.sv > $(RESET_X_DIR)/build.log 2>&1 \
	  || { grep -m 20 -i 'error' $(RESET_X_DIR)/build.log; exit 1; }
	vvp -n $(RESET_X_DIR)/reset_x.vvp | tee $(RESET_X_DIR)/reset_x.log
	grep -q '^RESET-X PASS' $(RESET_X_DIR)/reset_x.log

# database checks
vt-share:
	$(DFT_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/vt_share.tcl RUN_LOG_NAME_STEM=vt_share \
		VT_SHARE_DB=$(abspath $(or $(VT_SHARE_DB),$(FLOW_RESULTS)/3_place.odb))

steering-fanout:
	$(DFT_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/steering_fanout.tcl RUN_LOG_NAME_STEM=steering_fanout \
		STEERING_DB=$(abspath $(or $(STEERING_DB),$(FLOW_RESULTS)/3_place.odb))

# every register copy's D, clock and scan enable come from its original's sources, through buffers
clone-check:
	$(DFT_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clone_check.tcl RUN_LOG_NAME_STEM=clone_check \
		CLONE_DB=$(abspath $(or $(CLONE_DB),$(FLOW_RESULTS)/3_place.odb))
