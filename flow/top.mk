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
	WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) MIR_SLICE_VIEWS=$(TOP_SLICE_VIEWS)

# Slice database from which the views are written: the routed slice with its extracted
# parasitics once it exists, else the placed one (CI stops at placement)
SLICE_BASE = $(MIR_ROOT)/build/flow/results/asap7/mir_slice/base
SLICE_PLACED ?= $(if $(wildcard $(SLICE_BASE)/6_final.odb),$(SLICE_BASE)/6_final.odb,$(SLICE_BASE)/3_place.odb)
SLICE_SPEF = $(if $(filter %6_final.odb,$(SLICE_PLACED)),$(SLICE_BASE)/6_final.spef)
SLICE_MACRO_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

.PHONY: slice-views-top synth-top floorplan-top place-top cts-top grt-top route-top finish-top steer-check-top \
	loops-top picture-top

# Views of the placed slice, one openroad session a corner: with several corners loaded, each
# view would take the slow clock-to-output.
slice-views-top: $(TOP_SLICE_VIEWS)/mir_slice_ss.lib $(TOP_SLICE_VIEWS)/mir_slice_tt.lib $(TOP_SLICE_VIEWS)/mir_slice_ff.lib \
	$(TOP_SLICE_VIEWS)/mir_slice.lef

$(TOP_SLICE_VIEWS)/mir_slice_%.lib: $(wildcard $(SLICE_PLACED)) $(MIR_ROOT)/flow/top/slice_view.sdc $(MIR_ROOT)/flow/top/slice_views.tcl
	mkdir -p $(TOP_SLICE_VIEWS)
	FLOW_HOME=$(FLOW_HOME) SLICE_ODB=$(SLICE_PLACED) SLICE_SPEF=$(SLICE_SPEF) SLICE_SDC=$(MIR_ROOT)/flow/top/slice_view.sdc VIEW_CORNER=$* \
	  VIEW_DIR=$(TOP_SLICE_VIEWS) SLICE_EXTRA_LIBS="$(SLICE_MACRO_LIBS)" \
	  openroad -exit -no_init -threads $(TOP_THREADS) $(MIR_ROOT)/flow/top/slice_views.tcl \
	  > $(TOP_SLICE_VIEWS)/slice_views_$*.log 2>&1

$(TOP_SLICE_VIEWS)/mir_slice.lef: $(TOP_SLICE_VIEWS)/mir_slice_ss.lib
	cp $(TOP_SLICE_VIEWS)/mir_slice_ss.lef $@

# Synthesis maps LVT first and leaves SLVT to timing repair.
synth-top: slice-views-top
	$(TOP_ORFS) DONT_USE_CELLS="$(MIR_SYNTH_DONT_USE)" synth

floorplan-top: synth-top
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" floorplan

place-top: floorplan-top
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" place

cts-top: place-top
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" cts

grt-top: cts-top
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" grt

route-top: grt-top
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" route

finish-top: route-top
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" finish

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
