# mir_top through OpenROAD-flow-scripts

MIR_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
include $(MIR_ROOT)/flow/common/dont_use.mk

TOP_WORK = $(MIR_ROOT)/build/flow_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/mir_top/base
TOP_SLICE_VIEWS = $(TOP_WORK)/slice_views
TOP_THREADS = 4
# Flip-flops stay in LVT, as the clock plan assumes, so timing repair may not swap them to SLVT.
TOP_DONT_USE = $(MIR_DONT_USE) DFF*_ASAP7_75t_SL
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(MIR_ROOT)/flow/top/config.mk \
	WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) MIR_SLICE_VIEWS=$(TOP_SLICE_VIEWS) MIR_SLICE_GDS=$(SLICE_ECO)/6_final.gds

# Slice database from which the views are written: the slice after its ECO, with its extracted
# parasitics, once it exists, else the routed one before it, else the placed one (CI stops at
# placement)
SLICE_BASE = $(MIR_ROOT)/build/flow/results/asap7/mir_slice/base
SLICE_ECO = $(MIR_ROOT)/build/flow/results/asap7/mir_slice/eco
SLICE_FINAL_DIR = $(firstword $(foreach dir,$(SLICE_ECO) $(SLICE_BASE),$(if $(wildcard $(dir)/6_final.odb),$(dir))))
SLICE_PLACED ?= $(if $(SLICE_FINAL_DIR),$(SLICE_FINAL_DIR)/6_final.odb,$(SLICE_BASE)/3_place.odb)
SLICE_SPEF = $(if $(SLICE_FINAL_DIR),$(SLICE_FINAL_DIR)/6_final.spef)
SLICE_MACRO_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

.PHONY: slice-views-top synth-top floorplan-top global-place-top place-top grt-placed-top cts-top grt-top route-top finish-top steer-check-top \
	loops-top picture-top picture-top-final

# Views of the slice, one openroad session a corner: with several corners loaded, each view
# would take the slow clock-to-output. Each view is kept while its inputs' content is unchanged.
TOP_STAMP = bash $(MIR_ROOT)/flow/common/stamp.sh
TOP_OPENROAD_VERSION = =$(shell openroad -version 2>/dev/null)
TOP_YOSYS_VERSION = =$(shell yosys -V 2>/dev/null)
TOP_VIEWS_IN = $(SLICE_PLACED) $(SLICE_SPEF) $(SLICE_MACRO_LIBS) $(MIR_ROOT)/flow/top/slice_view.sdc \
	$(MIR_ROOT)/flow/top/slice_views.tcl "$(TOP_OPENROAD_VERSION)"

slice-views-top: $(SLICE_PLACED)
	mkdir -p $(TOP_SLICE_VIEWS)
	for corner in ss tt ff; do \
	  $(TOP_STAMP) check $(TOP_SLICE_VIEWS)/views_$$corner.stamp $(TOP_SLICE_VIEWS)/mir_slice_$$corner.lib \
	    $(TOP_SLICE_VIEWS)/mir_slice_$$corner.lef -- $(TOP_VIEWS_IN) || exit 1; \
	  if [ ! -f $(TOP_SLICE_VIEWS)/mir_slice_$$corner.lib ]; then \
	    FLOW_HOME=$(FLOW_HOME) SLICE_ODB=$(SLICE_PLACED) SLICE_SPEF=$(SLICE_SPEF) SLICE_SDC=$(MIR_ROOT)/flow/top/slice_view.sdc \
	      VIEW_CORNER=$$corner VIEW_DIR=$(TOP_SLICE_VIEWS) SLICE_EXTRA_LIBS="$(SLICE_MACRO_LIBS)" \
	      openroad -exit -no_init -threads $(TOP_THREADS) $(MIR_ROOT)/flow/top/slice_views.tcl \
	      > $(TOP_SLICE_VIEWS)/slice_views_$$corner.log 2>&1 || { tail -20 $(TOP_SLICE_VIEWS)/slice_views_$$corner.log; exit 1; }; \
	  fi; \
	  $(TOP_STAMP) record $(TOP_SLICE_VIEWS)/views_$$corner.stamp $(TOP_SLICE_VIEWS)/mir_slice_$$corner.lib \
	    $(TOP_SLICE_VIEWS)/mir_slice_$$corner.lef -- $(TOP_VIEWS_IN) || exit 1; \
	done
	cmp -s $(TOP_SLICE_VIEWS)/mir_slice_ss.lef $(TOP_SLICE_VIEWS)/mir_slice.lef || \
	  cp $(TOP_SLICE_VIEWS)/mir_slice_ss.lef $(TOP_SLICE_VIEWS)/mir_slice.lef

# Stage inputs: the previous stage's results, the settings, the hooks, the slice's abstract and
# the tools. Every stage after synthesis runs the flow's do- targets, which build that stage alone.
# The slice's timing views are not among them: a slice ECO changes its timing but not its
# outline or pins, and is judged by sign-off of the top with the new views, not by a new layout.
TOP_FLOW_DIR = $(MIR_ROOT)/flow/top
TOP_SOURCES = $(sort $(wildcard $(MIR_ROOT)/rtl/common/*.v) $(wildcard $(MIR_ROOT)/rtl/top/*.v))
TOP_SDC = $(MIR_ROOT)/constraints/mir_top.func.sdc
TOP_SETTINGS = $(TOP_FLOW_DIR)/config.mk $(MIR_ROOT)/flow/common/common.mk $(MIR_ROOT)/flow/common/dont_use.mk \
	$(MIR_ROOT)/flow/common/parasitics.tcl $(MIR_ROOT)/flow/common/procs.tcl $(TOP_SLICE_VIEWS)/mir_slice.lef \
	"$(TOP_OPENROAD_VERSION)" "=$(TOP_DONT_USE)"

TOP_SYNTH_IN = $(TOP_SOURCES) $(TOP_SDC) $(TOP_SETTINGS) "=$(MIR_SYNTH_DONT_USE)" "$(TOP_YOSYS_VERSION)"
TOP_SYNTH_OUT = $(addprefix $(TOP_RESULTS)/,clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc \
	1_synth.odb 1_synth.sdc)
TOP_FLOORPLAN_IN = $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_SETTINGS) \
	$(addprefix $(TOP_FLOW_DIR)/,floorplan.tcl place_slices.tcl regions.tcl rows.tcl pdn.tcl)
TOP_FLOORPLAN_OUT = $(addprefix $(TOP_RESULTS)/,2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb \
	2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc)
TOP_GLOBAL_IN = $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_SETTINGS) \
	$(addprefix $(TOP_FLOW_DIR)/,place_pins.tcl pre_global_place.tcl east_column.tcl global_place.tcl cfg_cells.tcl fault_cells.tcl \
	test_nets.tcl)
TOP_GLOBAL_OUT = $(addprefix $(TOP_RESULTS)/,3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb)
TOP_PLACE_IN = $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_SETTINGS) \
	$(addprefix $(TOP_FLOW_DIR)/,pre_detail_place.tcl east_column.tcl repair_place.tcl)
TOP_PLACE_OUT = $(addprefix $(TOP_RESULTS)/,3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc)
TOP_CTS_IN = $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_SDC) $(TOP_SETTINGS) \
	$(addprefix $(TOP_FLOW_DIR)/,pre_cts.tcl post_cts.tcl clock_trunk.tcl clock_balance.tcl east_column.tcl)
TOP_CTS_OUT = $(addprefix $(TOP_RESULTS)/,4_1_cts.odb 4_cts.odb 4_cts.sdc)
# Detailed routing: with the rows cut back from the slices, top-route-3 went from 20,903
# violations after its first pass to 22 after its sixth. It took about 45 GB at 8 threads and was
# killed for memory with another run beside it, so the route runs at TOP_ROUTE_THREADS and alone.
TOP_DRT_ITERATIONS = 64
TOP_ROUTE_THREADS = 6
TOP_GRT_IN = $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_SETTINGS) $(TOP_FLOW_DIR)/grt.tcl
TOP_GRT_OUT = $(addprefix $(TOP_RESULTS)/,5_1_grt.odb 5_1_grt.sdc route.guide)
TOP_ROUTE_IN = $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_SETTINGS) "=$(TOP_DRT_ITERATIONS)"
TOP_ROUTE_OUT = $(addprefix $(TOP_RESULTS)/,5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc)
TOP_FINISH_IN = $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_SETTINGS) $(TOP_FLOW_DIR)/layer_rc.tcl \
	$(SLICE_ECO)/6_final.gds
TOP_FINISH_OUT = $(addprefix $(TOP_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.v \
	6_final.def 6_final.spef 6_final.gds)

# One stage: keep or clear its results by content, build it, stamp it
define top_stage
	$(TOP_STAMP) check $(TOP_RESULTS)/$(1).stamp $(TOP_$(2)_OUT) -- $(TOP_$(2)_IN)
	if ! ls $(TOP_$(2)_OUT) > /dev/null 2>&1; then $(TOP_ORFS) DONT_USE_CELLS="$(3)" $(4); fi
	$(TOP_STAMP) record $(TOP_RESULTS)/$(1).stamp $(TOP_$(2)_OUT) -- $(TOP_$(2)_IN)
endef

# Synthesis maps LVT first and leaves SLVT to timing repair.
synth-top: slice-views-top
	mkdir -p $(TOP_RESULTS)
	$(call top_stage,synth,SYNTH,$(MIR_SYNTH_DONT_USE),synth)

floorplan-top: synth-top
	$(call top_stage,floorplan,FLOORPLAN,$(TOP_DONT_USE),do-floorplan)

global-place-top: floorplan-top
	$(call top_stage,global_place,GLOBAL,$(TOP_DONT_USE),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place-top: global-place-top
	$(call top_stage,place,PLACE,$(TOP_DONT_USE),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts-top: place-top
	$(call top_stage,cts,CTS,$(TOP_DONT_USE),do-cts)

# Global routing is judged (overflow, slack) before the detailed router is started.
grt-top: cts-top
	$(call top_stage,grt,GRT,$(TOP_DONT_USE),run RUN_SCRIPT=$(TOP_FLOW_DIR)/grt.tcl RUN_LOG_NAME_STEM=5_1_grt)

route-top: grt-top
	$(call top_stage,route,ROUTE,$(TOP_DONT_USE),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  DETAILED_ROUTE_END_ITERATION=$(TOP_DRT_ITERATIONS) NUM_CORES=$(TOP_ROUTE_THREADS))

finish-top: route-top
	$(call top_stage,finish,FINISH,$(TOP_DONT_USE),do-finish do-gds)

# Global route of the placed top, read before the clock tree is built
grt-placed-top: place-top
	PLACED_ODB=$(TOP_RESULTS)/3_place.odb THREADS=$(TOP_THREADS) REPORT_DIR=$(TOP_WORK) \
	  openroad -exit -no_init $(MIR_ROOT)/flow/top/grt_placed.tcl 2>&1 | tee $(TOP_WORK)/grt_placed.log

# Both steering copies, after synthesis and after placement
steer-check-top: synth-top
	CHECK_NETLIST=$(TOP_RESULTS)/1_2_yosys.v CHECK_LEFS=$(TOP_SLICE_VIEWS)/mir_slice.lef \
	  openroad -exit -no_init $(MIR_ROOT)/scripts/check_steer_copies.tcl
	if [ -f $(TOP_RESULTS)/3_place.odb ]; then \
	  CHECK_ODB=$(TOP_RESULTS)/3_place.odb openroad -exit -no_init $(MIR_ROOT)/scripts/check_steer_copies.tcl; fi

loops-top: place-top
	LOOPS_ODB=$(TOP_RESULTS)/3_place.odb LOOPS_SLICE_LIB=$(TOP_SLICE_VIEWS)/mir_slice_ss.lib \
	  openroad -exit -no_init -threads $(TOP_THREADS) $(MIR_ROOT)/scripts/report_loops.tcl \
	  | tee $(TOP_WORK)/loops.rpt

picture-top: place-top
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=$(TOP_WORK)/mir_top_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(MIR_ROOT)/flow/top/picture.tcl

# Layout picture of the finished top (after its post-route ECO), from its GDS
picture-top-final: handoff-top
	BOX="$$(awk '/^DIEAREA/ { print $$3 / 1000, $$4 / 1000, $$7 / 1000, $$8 / 1000; exit }' $(TOP_HANDOFF_RESULTS)/6_final.def)" \
	  GDS=$(TOP_HANDOFF_RESULTS)/6_final.gds PNG=$(TOP_WORK)/mir_top_final.png WIDTH=180 \
	  klayout -zz -r $(MIR_ROOT)/flow/common/gds_picture.py
