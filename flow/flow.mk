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

.PHONY: synth floorplan place cts route finish views ci-flow place-report stage-spread floorplan-check signoff-early signoff hold-profile leaf-latency eco eco-stage eco-clock eco-route reports picture

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	$(MAKE) place-report

cts:
	$(ORFS) cts

route:
	$(ORFS) route

finish:
	$(ORFS) finish

# Hand-off views. Each corner's timing model is written in a session of its own, because
# with both corners loaded the fast model takes the slow clock-to-output.
VIEWS = $(BUILD)/views
views: finish
	mkdir -p $(VIEWS)
	for corner in slow fast; do \
	  $(ORFS) do-generate_abstract CORNERS=$$corner || exit 1; \
	  cp $(FLOW_RESULTS)/dwt_$$corner.lib $(VIEWS)/; \
	done
	cp $(FLOW_RESULTS)/dwt.lef $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.sdc $(VIEWS)/
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/ 2>/dev/null || cp $(FLOW_RESULTS)/6_*.spef $(VIEWS)/

# Placement and its repair stop the CI flow on an unconstrained endpoint, a constraint that matches nothing,
# a misplaced memory or a floating supply. CI places without timing-driven global placement, which
# saves about half an hour; none of its checks judges slack, and the sign-off runs place with it.
ci-flow:
	$(ORFS) 3_4_place_resized GPL_TIMING_DRIVEN=0
	! grep -E "STA-[0-9]+\] ((port|pin|cell|net|clock|instance|lib cell) '.*' not found|no valid objects)" \
		$(FLOW_WORK)/logs/asap7/dwt/$(FLOW_VARIANT)/2_1_floorplan.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/flow_gates.tcl RUN_LOG_NAME_STEM=flow_gates \
		GATES_DB=$(or $(GATES_DB),$(FLOW_RESULTS)/3_4_place_resized.odb)

place-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report

# SPREAD_SPEF: the sign-off's SS extraction of the routed block, read at the slow corner alone
stage-spread:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/stage_spread.tcl RUN_LOG_NAME_STEM=stage_spread \
		SPREAD_DB=$(or $(SPREAD_DB),$(FLOW_RESULTS)/3_place.odb) \
		$(if $(SPREAD_SPEF),SPREAD_SPEF=$(abspath $(SPREAD_SPEF)) CORNERS=slow)

floorplan-check:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check \
		CHECK_DB=$(or $(CHECK_DB),$(FLOW_RESULTS)/3_4_place_resized.odb)

signoff-early:
	signoff run signoff/dwt.toml -j $(THREADS) --early $(FLOW_RESULTS)/3_4_place_resized.odb --out $(BUILD)/signoff/early

# the whole block from the RTL to GDS, then the sign-off and the project's own checks
signoff: finish
	status=0; \
	signoff run signoff/dwt.toml -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory stage-spread SPREAD_DB=$(FLOW_RESULTS)/6_final.odb \
		SPREAD_SPEF=$(BUILD)/signoff/dwt/parasitics/SS.spef || status=1; \
	$(MAKE) --no-print-directory floorplan-check CHECK_DB=$(FLOW_RESULTS)/6_final.odb || status=1; \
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
eco-stage:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_$(basename $(notdir $(ECO_SCRIPT)))
	$(MAKE) --no-print-directory eco-route FLOW_VARIANT=eco

# the same ECO variant for clock gates that the tree builder left without a clock (flow/eco_clock.tcl):
# only their clock nets are routed again
eco-clock:
	$(MAKE) --no-print-directory eco ECO_SCRIPT=flow/eco_clock.tcl

# detailed route of the ECO from its global route (ECO_NO_ACCESS: cells whose pins the router
# stopped at with DRT-1231), then the flow's final report and GDS
eco-route:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
		ECO_NO_ACCESS='$(ECO_NO_ACCESS)'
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
