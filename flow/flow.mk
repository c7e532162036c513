FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
FLOW_VARIANT ?= base
FLOW_WORK = $(CURDIR)/build/flow/$(FLOW_VARIANT)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/dwt/$(FLOW_VARIANT)

# The platform's list is replaced on the command line, where it can't be overridden. DFFHQx4 has
# no scan twin, so flops map to DFFHQN, which SDFH replaces.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)

.PHONY: synth floorplan place cts route finish views views-ports views-compare views-compare-wrong-corner views-check-case views-reports ci-flow place-report stage-spread floorplan-check signoff-early signoff project-checks hold-profile leaf-latency eco eco-stage eco-clock eco-route eco-final reports picture

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	$(MAKE) place-report

cts:
	$(ORFS) cts

# The detailed route runs at a pinned thread count, so that it repeats exactly. Its memory follows
# the share of the block routed, not the thread count: 8 threads reached 45.7 GB at three quarters
# of the first pass on r5f, 12 threads 48.9 GB at the peak on r2 to r4 (runs/r5f.rst). No count
# tried keeps it under 42 GB, so the count is set for time, and a 48 GB machine needs swap for it.
ROUTE_THREADS ?= 12
route:
	$(ORFS) cts
	$(ORFS) route NUM_CORES=$(ROUTE_THREADS)

finish: route
	$(ORFS) finish

# Hand-off views, from the final database and the sign-off run that are there: nothing of the
# flow runs again. Each corner's timing model is written in a session of its own, because with
# both corners loaded the fast model takes the slow clock-to-output. The model's SDC is the func
# SDC without set_driving_cell, which write_timing_model counts into every arc, and without
# set_load, which it counts twice into each clock-to-output arc (12 to 15 ps at SS on r4e).
VIEWS = $(abspath $(BUILD))/views
VIEWS_DB = $(FLOW_RESULTS)/6_final.odb
VIEWS_SIGNOFF ?= $(BUILD)/signoff/dwt
VIEWS_SPEF_DIR = $(abspath $(VIEWS_SIGNOFF))/parasitics
VIEWS_SDC = $(VIEWS)/timing/dwt_func_views.sdc
VIEWS_MODEL_SDC = $(VIEWS)/timing/dwt_func_model.sdc
VIEWS_ORFS = $(ORFS) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS) VIEWS_SDC=$(VIEWS_SDC) VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC) \
	VIEWS_SPEF_DIR=$(VIEWS_SPEF_DIR)
VIEWS_INPUTS = $(VIEWS_DB) $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(VIEWS_SPEF_DIR)/SS.spef \
	$(VIEWS_SPEF_DIR)/FF.spef $(abspath $(VIEWS_SIGNOFF))/report.json
views:
	@for file in $(VIEWS_INPUTS); do \
	  test -f $$file || { echo "views: FAIL, no $$file (make views takes the final database and its sign-off run as they are)"; exit 1; }; \
	done
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/reports $(VIEWS)/timing
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/dwt.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/dwt.v
	cp $(VIEWS_SPEF_DIR)/SS.spef $(VIEWS)/dwt_SS.spef
	cp $(VIEWS_SPEF_DIR)/FF.spef $(VIEWS)/dwt_FF.spef
	cp constraints/dwt_func.sdc constraints/dwt_shift.sdc $(VIEWS)/
	sed '/^set_driving_cell /d' constraints/dwt_func.sdc > $(VIEWS_SDC)
	sed '/^set_driving_cell /d; /^set_load /d' constraints/dwt_func.sdc > $(VIEWS_MODEL_SDC)
	! grep -n 'set_driving_cell\|set_load' $(VIEWS_MODEL_SDC)
	grep -q '^set_load ' $(VIEWS_SDC) && ! grep -n set_driving_cell $(VIEWS_SDC)
	$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract
	set -o pipefail; $(PYTHON) scripts/check_views_lef.py $(VIEWS)/dwt.lef $(VIEWS)/dwt_pins.tsv | tee $(VIEWS)/reports/abstract_check.rpt
	for corner in slow fast; do \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_model.tcl RUN_LOG_NAME_STEM=views_model_$$corner CORNERS=$$corner || exit 1; \
	done
	for extraction in SS FF; do \
	  $(PYTHON) scripts/views_early.py $(VIEWS)/dwt_$$extraction.lib $(VIEWS)/timing/outputs_$$extraction.tsv \
	    $(VIEWS)/dwt_$${extraction}_early.lib || exit 1; \
	done
	status=0; \
	for corner in SS FF; do \
	  $(MAKE) --no-print-directory views-compare VIEWS_MODEL_CORNER=$$corner VIEWS_BLOCK_CORNER=$$corner || status=1; \
	done; \
	$(MAKE) --no-print-directory views-reports || { echo "views: FAIL, a hand-off report was not made"; exit 1; }; \
	exit $$status

# Port timing of a model against the routed block's own, at one corner each. The reset pins are
# bounded by set_max_delay -ignore_clock_latency, which a model's arc, counted from its clock
# pin, cannot carry: they are listed, not judged.
VIEWS_MODEL_CORNER ?= SS
VIEWS_BLOCK_CORNER ?= SS
VIEWS_TOLERANCE ?= 3
VIEWS_UNJUDGED = rst_n apb_presetn
VIEWS_DERATES ?= 0
VIEWS_SUFFIX = $(if $(filter 1,$(VIEWS_DERATES)),_derated)
VIEWS_BLOCK_PORTS = $(VIEWS)/timing/ports_block_$(VIEWS_BLOCK_CORNER)$(VIEWS_SUFFIX).tsv
VIEWS_MODEL_PORTS = $(VIEWS)/timing/ports_model_$(VIEWS_MODEL_CORNER)$(VIEWS_SUFFIX).tsv
VIEWS_COMPARE_REPORT = $(VIEWS)/reports/model_$(VIEWS_MODEL_CORNER)_against_block_$(VIEWS_BLOCK_CORNER)$(VIEWS_SUFFIX).rpt
views-ports:
	test -f $(VIEWS)/dwt_$(VIEWS_MODEL_CORNER)_early.lib || { echo "views: FAIL, no model dwt_$(VIEWS_MODEL_CORNER)_early.lib; run make views"; exit 1; }
	test -f $(VIEWS_BLOCK_PORTS) || $(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_ports.tcl \
	  RUN_LOG_NAME_STEM=views_ports_block_$(VIEWS_BLOCK_CORNER) VIEWS_DERATES=$(VIEWS_DERATES) CORNERS=$(if $(filter FF,$(VIEWS_BLOCK_CORNER)),fast,slow) \
	  VIEWS_SIDE=block VIEWS_PORTS=$(VIEWS_BLOCK_PORTS) VIEWS_TOP=$(VIEWS)/timing/dwt_views_top.v
	$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_ports.tcl RUN_LOG_NAME_STEM=views_ports_model_$(VIEWS_MODEL_CORNER) VIEWS_DERATES=$(VIEWS_DERATES) \
	  CORNERS=$(if $(filter FF,$(VIEWS_MODEL_CORNER)),fast,slow) VIEWS_SIDE=model VIEWS_PORTS=$(VIEWS_MODEL_PORTS) \
	  VIEWS_MODEL=$(VIEWS)/dwt_$(VIEWS_MODEL_CORNER).lib VIEWS_MODEL_EARLY=$(VIEWS)/dwt_$(VIEWS_MODEL_CORNER)_early.lib \
	  VIEWS_TOP=$(VIEWS)/timing/dwt_views_top.v

views-compare: views-ports
	set -o pipefail; $(PYTHON) scripts/compare_views.py --tolerance $(VIEWS_TOLERANCE) --unjudged '$(VIEWS_UNJUDGED)' \
	  $(VIEWS_BLOCK_PORTS) $(VIEWS_MODEL_PORTS) | tee $(VIEWS_COMPARE_REPORT)

# The comparison must fail on a model of the wrong corner: the FF model against the block at SS.
# Exit status 1 is the comparison's verdict; any other is a comparison that could not run.
views-compare-wrong-corner:
	$(MAKE) --no-print-directory views-ports VIEWS_MODEL_CORNER=FF VIEWS_BLOCK_CORNER=SS
	set -o pipefail; $(PYTHON) scripts/compare_views.py --tolerance $(VIEWS_TOLERANCE) --unjudged '$(VIEWS_UNJUDGED)' \
	  $(VIEWS)/timing/ports_block_SS.tsv $(VIEWS)/timing/ports_model_FF.tsv \
	  | tee $(VIEWS)/reports/model_FF_against_block_SS.rpt; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "views: the FF model fails against the block at SS, as it must"; \
	  else echo "views: FAIL, the comparison gave exit status $$status on the FF model against the block at SS"; exit 1; fi

# The abstract check must fail on a bad abstract: one pin on the wrong edge, an M2 obstruction
# in the keep-out and no VSS on M8.
views-check-case:
	$(PYTHON) scripts/check_views_lef.py tests/cases/views_lef/bad.lef tests/cases/views_lef/pins.tsv; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "views: the bad abstract fails the check, as it must"; \
	  else echo "views: FAIL, the check gave exit status $$status on the bad abstract"; exit 1; fi

# The hand-off reports, each with the sign-off's extraction of the final database. A check's own
# verdict goes into its report; a report that is not written stops make views.
VIEWS_LOGS = $(FLOW_WORK)/logs/asap7/dwt/$(FLOW_VARIANT)
VIEWS_DFT_LOGS = $(abspath $(DFT_DIR))/orfs/logs/asap7/dwt/$(FLOW_VARIANT)
views-reports:
	-$(MAKE) --no-print-directory stage-spread SPREAD_DB=$(VIEWS_DB) SPREAD_SPEF=$(VIEWS_SPEF_DIR)/SS.spef
	grep -Eq '^stage spread: (PASS|FAIL), [0-9.]+ ps over' $(VIEWS_LOGS)/stage_spread.log
	cp $(VIEWS_LOGS)/stage_spread.log $(VIEWS)/reports/stage_spread.rpt
	-$(MAKE) --no-print-directory steering-fanout STEERING_DB=$(VIEWS_DB)
	grep -Eq '^steering fanout: (PASS|FAIL), ' $(VIEWS_DFT_LOGS)/steering_fanout.log
	cp $(VIEWS_DFT_LOGS)/steering_fanout.log $(VIEWS)/reports/steering_fanout.rpt
	$(MAKE) --no-print-directory reports REPORT_DB=$(VIEWS_DB) REPORT_SPEF_DIR=$(VIEWS_SPEF_DIR)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    cp $(VIEWS_LOGS)/6_final_reports_$${mode}_$$corner.log $(VIEWS)/reports/timing_$${mode}_$$corner.rpt || exit 1; \
	  done; \
	done
	set -o pipefail; $(PYTHON) scripts/views_power.py $(abspath $(VIEWS_SIGNOFF)) | tee $(VIEWS)/reports/power_ir.rpt

# The CI flow ends at global placement and stops on an unconstrained endpoint, a constraint that
# matches nothing, a misplaced memory or a floating supply. Global placement runs without its
# timing-driven passes, and the resizer stage with its clones, scan chains and repair is left to
# make place, which saves about 22 minutes at 3 threads; none of CI's checks judges slack.
CI_DB = $(FLOW_RESULTS)/3_3_place_gp.odb
ci-flow:
	$(ORFS) 3_3_place_gp GPL_TIMING_DRIVEN=0
	test -s $(FLOW_WORK)/logs/asap7/dwt/$(FLOW_VARIANT)/2_1_floorplan.log || { echo "ci-flow: FAIL, no floorplan log to read"; exit 1; }
	! grep -E "STA-[0-9]+\] ((port|pin|cell|net|clock|instance|lib cell) '.*' not found|no valid objects)" \
		$(FLOW_WORK)/logs/asap7/dwt/$(FLOW_VARIANT)/2_1_floorplan.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/flow_gates.tcl RUN_LOG_NAME_STEM=flow_gates \
		GATES_DB=$(or $(GATES_DB),$(CI_DB))

place-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report

# SPREAD_SPEF: the sign-off's SS extraction of the routed block, read at the slow corner alone
stage-spread:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/stage_spread.tcl RUN_LOG_NAME_STEM=stage_spread \
		SPREAD_DB=$(or $(SPREAD_DB),$(FLOW_RESULTS)/3_place.odb) \
		$(if $(SPREAD_SPEF),SPREAD_SPEF=$(abspath $(SPREAD_SPEF)) CORNERS=slow)

# CHECK_SCAN_CHAINS=0 for a database from before the resizer stage, whose chains are not stitched
# yet, and CHECK_LEGALISED=0 for one from before detailed placement
CHECK_SCAN_CHAINS ?= 1
CHECK_LEGALISED ?= 1
floorplan-check:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check \
		CHECK_DB=$(or $(CHECK_DB),$(FLOW_RESULTS)/3_4_place_resized.odb) CHECK_SCAN_CHAINS=$(CHECK_SCAN_CHAINS) CHECK_LEGALISED=$(CHECK_LEGALISED)

signoff-early:
	signoff run signoff/dwt.toml -j $(THREADS) --early $(or $(EARLY_DB),$(CI_DB)) --out $(BUILD)/signoff/early

# The whole block from the RTL: the flow to GDS, the sign-off's extraction of the routed block,
# the ECO stage with it as the last stage, then the full sign-off run and the project's own checks
# on the ECO's database. The first run judges only slack, clocks and electrical, whose verdicts
# tell the ECO stage whether it may move or add cells; its verdict is not the block's. The
# project's checks but the stage spread run beside the full sign-off; the stage spread waits for
# the sign-off's extraction of the final database.
PROJECT_CHECKS_LOG = $(BUILD)/project_checks.log
signoff: finish
	-signoff run signoff/dwt.toml -j $(THREADS) --only parasitics,slack,clocks,electrical --out $(BUILD)/signoff/routed
	test -f $(BUILD)/signoff/routed/parasitics/SS.spef && test -f $(BUILD)/signoff/routed/parasitics/FF.spef
	test -f $(BUILD)/signoff/routed/report.json
	$(MAKE) --no-print-directory eco ECO_SPEF_DIR=$(BUILD)/signoff/routed/parasitics \
		ECO_ROUTED_REPORT=$(abspath $(BUILD))/signoff/routed/report.json
	status=0; \
	$(MAKE) --no-print-directory project-checks FLOW_VARIANT=eco SPREAD_CHECK=0 >$(PROJECT_CHECKS_LOG) 2>&1 & checks=$$!; \
	signoff run signoff/dwt.toml -D variant=eco -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory stage-spread FLOW_VARIANT=eco SPREAD_DB=$(ECO_RESULTS)/6_final.odb \
		SPREAD_SPEF=$(abspath $(BUILD))/signoff/dwt/parasitics/SS.spef || { echo "project check failed: stage-spread"; status=1; }; \
	wait $$checks || status=1; \
	cat $(PROJECT_CHECKS_LOG); \
	exit $$status

# the project's own checks on one final database, each run even where one before it fails
# (SPREAD_CHECK=0 leaves the stage spread out, for a run beside the sign-off)
CHECK_FINAL = $(FLOW_RESULTS)/6_final.odb
SPREAD_CHECK ?= 1
project-checks:
	status=0; \
	for check in $(if $(filter 1,$(SPREAD_CHECK)),"stage-spread SPREAD_DB=$(CHECK_FINAL) SPREAD_SPEF=$(SPREAD_SPEF)") \
	    "floorplan-check CHECK_DB=$(CHECK_FINAL)" "vt-share VT_SHARE_DB=$(CHECK_FINAL)" \
	    "steering-fanout STEERING_DB=$(CHECK_FINAL)" "clone-check CLONE_DB=$(CHECK_FINAL)" \
	    "scan-shift SCAN_DB=$(CHECK_FINAL)" reset-x; do \
	  $(MAKE) --no-print-directory $$check || { echo "project check failed: $$check"; status=1; }; \
	done; \
	exit $$status

include $(dir $(lastword $(MAKEFILE_LIST)))dft.mk

# hold misses of a database with a built tree, by endpoint kind (HOLD_SHIFT_FREE=1 leaves scan_en free)
hold-profile:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_profile.tcl RUN_LOG_NAME_STEM=hold_profile \
		HOLD_DB=$(abspath $(or $(HOLD_DB),$(FLOW_RESULTS)/4_cts.odb)) HOLD_SDC=$(CURDIR)/constraints/dwt_func.sdc

# clock arrival at gated and free registers, and the skew of scan-shift paths, on a database with a built tree
leaf-latency:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/leaf_latency.tcl RUN_LOG_NAME_STEM=leaf_latency \
		LATENCY_DB=$(abspath $(or $(LATENCY_DB),$(FLOW_RESULTS)/4_cts.odb)) LATENCY_SDC=$(CURDIR)/constraints/dwt_func.sdc

# ECO on the routed block (flow/eco.tcl) with the sign-off's extracted parasitics, as the eco variant:
# its 6_1_fill.odb goes on through the flow's final report and GDS, and signoff judges it with -D variant=eco
ECO_SPEF_DIR ?= $(BUILD)/signoff/dwt/parasitics
ECO_SOURCE ?= $(FLOW_RESULTS)
ECO_RESULTS = $(CURDIR)/build/flow/eco/results/asap7/dwt/eco
eco:
	test -f $(ECO_SOURCE)/6_final.odb
	rm -rf $(CURDIR)/build/flow/eco && mkdir -p $(ECO_RESULTS)
	cp $(ECO_SOURCE)/6_final.odb $(ECO_SOURCE)/6_final.sdc $(ECO_SOURCE)/5_route.sdc $(ECO_SOURCE)/clock_period.txt $(ECO_SOURCE)/1_2_yosys.v $(ECO_RESULTS)/
	$(MAKE) --no-print-directory eco-stage FLOW_VARIANT=eco ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR))

ECO_SCRIPT ?= flow/eco.tcl
# An ECO of threshold swaps alone needs no routing: flow/eco_swap.tcl makes them on the routed
# database.
eco-stage:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_$(basename $(notdir $(ECO_SCRIPT)))
	if [ -f $(FLOW_RESULTS)/6_0_eco_swaps.txt ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_eco_swap && \
	  $(MAKE) --no-print-directory eco-final FLOW_VARIANT=eco; \
	else \
	  $(MAKE) --no-print-directory eco-route FLOW_VARIANT=eco; \
	fi

# the same ECO variant for clock gates that the tree builder left without a clock (flow/eco_clock.tcl):
# only their clock nets are routed again
eco-clock:
	$(MAKE) --no-print-directory eco ECO_SCRIPT=flow/eco_clock.tcl

# detailed route of the ECO from its global route (ECO_NO_ACCESS: cells whose pins the router
# stopped at with DRT-1231), then the flow's final report and GDS
eco-route:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
		ECO_NO_ACCESS='$(ECO_NO_ACCESS)'
	$(MAKE) --no-print-directory eco-final

eco-final:
	test -f $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_final.sdc do-6_report do-gds

# timing of the final database at SS and FF in each mode, with the sign-off's parasitics, one
# corner a session as the sign-off reads them
REPORT_SPEF_DIR ?= $(BUILD)/signoff/dwt/parasitics
reports:
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/final_reports.tcl RUN_LOG_NAME_STEM=6_final_reports_$${mode}_$$corner \
	      CORNERS=$$corner REPORT_MODE=$$mode REPORT_DB=$(abspath $(or $(REPORT_DB),$(FLOW_RESULTS)/6_final.odb)) \
	      REPORT_SPEF_DIR=$(abspath $(REPORT_SPEF_DIR)) PROJECT_ROOT=$(CURDIR) || exit 1; \
	  done; \
	done

# the routed layout as a small PNG for the README (runs/layout.png): the routing view that the flow's
# final report saves, scaled down by ImageMagick
picture:
	test -f $(FLOW_WORK)/reports/asap7/dwt/$(FLOW_VARIANT)/final_routing.webp.png
	convert $(FLOW_WORK)/reports/asap7/dwt/$(FLOW_VARIANT)/final_routing.webp.png -resize 480x \
		-colors 64 -strip $(or $(PICTURE_PNG),runs/layout.png)
