# Production revision: ECOs on the base revision's routed databases, its checks, and the hand-off
# views of both levels and revisions

PROD_THREADS = 4

# Slice ECO in two rounds. The first, in the flow variant prod1, repairs slew and hold on the base
# revision's routed slice. The second, in the variant prod, repairs setup, slew and hold on the
# first round's routed result with its own extracted parasitics.
SLICE_PROD_BASE ?= $(SLICE_ECO_RESULTS)
SLICE_PROD1_RESULTS = $(SLICE_WORK)/results/asap7/mir_slice/prod1
SLICE_PROD_RESULTS = $(SLICE_WORK)/results/asap7/mir_slice/prod
SLICE_PROD_SDC = $(MIR_ROOT)/constraints/mir_slice.prod.func.sdc
SLICE_PROD_SLEW_MARGIN = 20
SLICE_PROD_HOLD_MARGIN = 10
SLICE_PROD1_IN = $(addprefix $(SLICE_PROD_BASE)/,6_final.odb 6_final.spef) $(SLICE_PROD_SDC) $(SLICE_SDC) \
	$(SLICE_SETTINGS) $(SLICE_LAYOUT) $(MIR_ROOT)/flow/common/eco_prod.tcl $(MIR_ROOT)/flow/common/dont_use.tcl \
	"=$(SLICE_PROD_SLEW_MARGIN) $(SLICE_PROD_HOLD_MARGIN)" "=$(MIR_DONT_USE)" "$(OPENROAD_VERSION)"
SLICE_PROD1_OUT = $(addprefix $(SLICE_PROD1_RESULTS)/,5_route.odb 5_route.sdc 6_1_fill.odb 6_1_fill.sdc 6_final.odb \
	6_final.sdc 6_final.v 6_final.def 6_final.spef 6_final.gds)
SLICE_PROD_ORFS = $(SLICE_ORFS) NUM_CORES=$(PROD_THREADS) DONT_USE_CELLS="$(MIR_DONT_USE)" SDC_FILE=$(SLICE_PROD_SDC)

# The second round's slew margin covers what the extraction reads above the Steiner estimate that
# repair gives a changed net. On the first round's pins estimated at 60 to 85 ps, the extraction
# read 1.21 times the estimate at the 99.5th percentile, so the 80 ps target reads as about 97 ps.
# Of the 11,602 such pins estimated at 80 ps or less, one read over 100 ps. A 25 ps margin gave 333
# slew repairs where 20 ps gives 50.
SLICE_PROD2_SETUP_MARGIN = 10
SLICE_PROD2_SLEW_MARGIN = 20
SLICE_PROD2_HOLD_MARGIN = 10
# Output ports whose slew reads over 80 ps (the production limit of 100 ps less the round's slew
# margin of 20%) get a buffer at their pin (flow/common/port_slew.tcl). slice-prod-5 failed on four
# ports at 102 to 112 ps; 49 ports read over 80 ps.
PROD_PORT_SLEW = 80
PROD_PORT_BUFFER = BUFx4f_ASAP7_75t_L
SLICE_PROD2_IN = $(addprefix $(SLICE_PROD1_RESULTS)/,6_final.odb 6_final.spef) $(SLICE_PROD_SDC) $(SLICE_SDC) \
	$(SLICE_SETTINGS) $(SLICE_LAYOUT) $(MIR_ROOT)/flow/common/eco_prod_timing.tcl $(MIR_ROOT)/flow/common/dont_use.tcl \
	$(MIR_ROOT)/flow/common/port_slew.tcl \
	"=$(SLICE_PROD2_SETUP_MARGIN) $(SLICE_PROD2_SLEW_MARGIN) $(SLICE_PROD2_HOLD_MARGIN) $(PROD_PORT_SLEW) $(PROD_PORT_BUFFER)" "=$(MIR_DONT_USE)" \
	"$(OPENROAD_VERSION)"
SLICE_PROD_OUT = $(addprefix $(SLICE_PROD_RESULTS)/,5_route.odb 5_route.sdc 6_1_fill.odb 6_1_fill.sdc 6_final.odb \
	6_final.sdc 6_final.v 6_final.def 6_final.spef 6_final.gds)

.PHONY: prod-slice prod-slice-1 prod-estimate-gap-slice prod-top prod-shares-slice prod-shares-top prod-targets-check views

prod-slice-1: eco-slice
	$(STAMP) check $(SLICE_PROD1_RESULTS)/prod.stamp $(SLICE_PROD1_OUT) -- $(SLICE_PROD1_IN)
	if ! ls $(SLICE_PROD1_OUT) > /dev/null 2>&1; then \
	  $(SLICE_PROD_ORFS) FLOW_VARIANT=prod1 run RUN_SCRIPT=$(MIR_ROOT)/flow/common/eco_prod.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_prod MIR_PROD_BASE=$(SLICE_PROD_BASE) MIR_PROD_SLEW_MARGIN=$(SLICE_PROD_SLEW_MARGIN) \
	    MIR_PROD_HOLD_MARGIN=$(SLICE_PROD_HOLD_MARGIN) && \
	  test -f $(SLICE_PROD1_RESULTS)/6_1_fill.odb && \
	  $(SLICE_PROD_ORFS) FLOW_VARIANT=prod1 do-6_report do-6_final.sdc do-gds; \
	fi
	$(STAMP) record $(SLICE_PROD1_RESULTS)/prod.stamp $(SLICE_PROD1_OUT) -- $(SLICE_PROD1_IN)

prod-slice: prod-slice-1
	$(STAMP) check $(SLICE_PROD_RESULTS)/prod2.stamp $(SLICE_PROD_OUT) -- $(SLICE_PROD2_IN)
	if ! ls $(SLICE_PROD_OUT) > /dev/null 2>&1; then \
	  $(SLICE_PROD_ORFS) FLOW_VARIANT=prod run RUN_SCRIPT=$(MIR_ROOT)/flow/common/eco_prod_timing.tcl \
	    RUN_LOG_NAME_STEM=5_5_eco_prod_timing MIR_PROD_BASE=$(SLICE_PROD1_RESULTS) \
	    MIR_PROD_SETUP_MARGIN=$(SLICE_PROD2_SETUP_MARGIN) MIR_PROD_SLEW_MARGIN=$(SLICE_PROD2_SLEW_MARGIN) \
	    MIR_PROD_HOLD_MARGIN=$(SLICE_PROD2_HOLD_MARGIN) MIR_PROD_PORT_SLEW=$(PROD_PORT_SLEW) \
	    MIR_PROD_PORT_BUFFER=$(PROD_PORT_BUFFER) && \
	  test -f $(SLICE_PROD_RESULTS)/6_1_fill.odb && \
	  $(SLICE_PROD_ORFS) FLOW_VARIANT=prod do-6_report do-6_final.sdc do-gds; \
	fi
	$(STAMP) record $(SLICE_PROD_RESULTS)/prod2.stamp $(SLICE_PROD_OUT) -- $(SLICE_PROD2_IN)

# Top ECO in one round, in the variant prod: the slice's second round (setup, slew and hold) on the
# base revision's routed top with its extracted parasitics, timed with the slice's production views,
# with hold on short branches first and no route in its session (flow/top/eco_prod.tcl). Every
# signal net is routed again, globally and in detail, in sessions of their own (flow/top/eco_grt.tcl,
# flow/top/eco_route.tcl), as in
# the base revision's ECO: an incremental route of the top did not fit in the machine's memory, and
# each full route takes about 80 minutes and 46 GB, so the top gets one round where the slice gets
# two. Its slew margin is the slice's second round's.
TOP_PROD_BASE ?= $(TOP_HANDOFF_RESULTS)
TOP_PROD_RESULTS = $(TOP_WORK)/results/asap7/mir_top/prod
TOP_PROD_SDC = $(MIR_ROOT)/constraints/mir_top.prod.func.sdc
TOP_PROD_SLICE_VIEWS = $(MIR_ROOT)/build/views/mir_slice/prod
TOP_PROD_SETUP_MARGIN = 10
TOP_PROD_SLEW_MARGIN = 20
TOP_PROD_HOLD_MARGIN = 10
TOP_PROD_VIEWS_IN = $(TOP_PROD_SDC) $(TOP_SDC) $(TOP_SETTINGS) \
	$(addprefix $(TOP_PROD_SLICE_VIEWS)/,mir_slice_ss.lib mir_slice_ff.lib mir_slice.lef) $(SLICE_PROD_RESULTS)/6_final.gds \
	$(MIR_ROOT)/flow/top/layer_rc.tcl
TOP_PROD_IN = $(addprefix $(TOP_PROD_BASE)/,6_final.odb 6_final.spef 5_4_eco_merged.guide) $(TOP_PROD_VIEWS_IN) \
	$(TOP_FLOW_DIR)/eco_prod.tcl $(TOP_FLOW_DIR)/hold_branch.tcl $(MIR_ROOT)/flow/common/eco_prod_timing.tcl \
	$(MIR_ROOT)/flow/common/port_slew.tcl \
	$(MIR_ROOT)/flow/common/dont_use.tcl $(TOP_FLOW_DIR)/eco_grt.tcl $(TOP_FLOW_DIR)/eco_route.tcl $(TOP_FLOW_DIR)/eco_connect.tcl \
	$(MIR_ROOT)/scripts/guide_merge.py \
	"=$(TOP_PROD_SETUP_MARGIN) $(TOP_PROD_SLEW_MARGIN) $(TOP_PROD_HOLD_MARGIN) $(TOP_ECO_DRT_ITERATIONS) $(TOP_ECO_DRT_THREADS) $(PROD_PORT_SLEW) $(PROD_PORT_BUFFER)"
TOP_PROD_OUT = $(addprefix $(TOP_PROD_RESULTS)/,5_route.odb 5_route.sdc 6_1_fill.odb 6_1_fill.sdc 6_final.odb \
	6_final.sdc 6_final.v 6_final.def 6_final.spef 6_final.gds)
TOP_PROD_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(MIR_ROOT)/flow/top/config.mk WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(PROD_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" SDC_FILE=$(TOP_PROD_SDC) \
	MIR_SLICE_VIEWS=$(TOP_PROD_SLICE_VIEWS) MIR_SLICE_GDS=$(SLICE_PROD_RESULTS)/6_final.gds

prod-top: handoff-top views-mir_slice-prod
	mkdir -p $(TOP_PROD_RESULTS)
	$(TOP_STAMP) check $(TOP_PROD_RESULTS)/prod.stamp $(TOP_PROD_OUT) -- $(TOP_PROD_IN)
	if ! ls $(TOP_PROD_OUT) > /dev/null 2>&1; then \
	  $(TOP_PROD_ORFS) FLOW_VARIANT=prod run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_prod.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_prod MIR_PROD_BASE=$(TOP_PROD_BASE) \
	    MIR_PROD_SETUP_MARGIN=$(TOP_PROD_SETUP_MARGIN) MIR_PROD_SLEW_MARGIN=$(TOP_PROD_SLEW_MARGIN) \
	    MIR_PROD_HOLD_MARGIN=$(TOP_PROD_HOLD_MARGIN) MIR_PROD_PORT_SLEW=$(PROD_PORT_SLEW) \
	    MIR_PROD_PORT_BUFFER=$(PROD_PORT_BUFFER) && \
	  $(TOP_PROD_ORFS) FLOW_VARIANT=prod run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_grt.tcl \
	    RUN_LOG_NAME_STEM=5_5_eco_prod_grt MIR_ECO_STEM=5_4_eco_prod \
	    MIR_ECO_KEEP_GUIDES=$(TOP_PROD_BASE)/5_4_eco_merged.guide && \
	  $(TOP_PROD_ORFS) FLOW_VARIANT=prod run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_6_eco_prod_route MIR_ECO_STEM=5_4_eco_prod \
	    MIR_ECO_DRT_ITERATIONS=$(TOP_ECO_DRT_ITERATIONS) MIR_ECO_DRT_THREADS=$(TOP_ECO_DRT_THREADS) && \
	  test -f $(TOP_PROD_RESULTS)/6_1_fill.odb && \
	  $(TOP_PROD_ORFS) FLOW_VARIANT=prod run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_connect.tcl \
	    RUN_LOG_NAME_STEM=5_7_eco_prod_connect && \
	  $(TOP_PROD_ORFS) FLOW_VARIANT=prod do-6_report do-6_final.sdc do-gds; \
	fi
	$(TOP_STAMP) record $(TOP_PROD_RESULTS)/prod.stamp $(TOP_PROD_OUT) -- $(TOP_PROD_IN)

# Own checks of each ECO: moved instances and hold buffers. Both run, and either miss fails.
define prod_shares
	openroad -python -exit $(MIR_ROOT)/scripts/eco_moved_share.py $(1)/6_final.odb $(2)/6_final.odb; \
	moved=$$?; \
	openroad -python -exit $(MIR_ROOT)/scripts/eco_hold_share.py $(1)/6_final.odb $(2)/6_final.odb; \
	hold=$$?; \
	test $$moved = 0 -a $$hold = 0
endef

prod-shares-slice: prod-slice
	$(call prod_shares,$(SLICE_PROD_BASE),$(SLICE_PROD_RESULTS))

prod-shares-top: prod-top
	$(call prod_shares,$(TOP_PROD_BASE),$(TOP_PROD_RESULTS))

# Review case DR-13: the production configurations carry the production targets
PROD_CONFIGS ?= signoff/mir_slice.prod.toml signoff/mir_top.prod.toml
prod-targets-check:
	python3 $(MIR_ROOT)/scripts/check_prod_targets.py $(PROD_CONFIGS)

# Hand-off views, build/views/LEVEL/REVISION. The slice's Liberty is written from the top's view
# SDC, with no driving cell on the clock port, as the top's flow reads it.
VIEWS = $(MIR_ROOT)/build/views
VIEW_SLICE_MACROS = $(SLICE_MACRO_LIBS)
VIEW_TOP_MACROS = $(VIEWS)/mir_slice/$(1)/mir_slice_{corner}.lib
WRITE_VIEWS = VIEW_THREADS=$(PROD_THREADS) FLOW_HOME=$(FLOW_HOME) bash $(MIR_ROOT)/scripts/write_views.sh

.PHONY: views-slice views-top views-mir_slice-base views-mir_slice-prod views-mir_top-base views-mir_top-prod

views: views-slice views-top

views-slice: views-mir_slice-base views-mir_slice-prod

views-top: views-mir_top-base views-mir_top-prod

views-mir_slice-base: eco-slice
	$(WRITE_VIEWS) mir_slice $(SLICE_ECO_RESULTS) $(VIEWS)/mir_slice/base $(MIR_ROOT)/flow/top/slice_view.sdc \
	  "$(VIEW_SLICE_MACROS)" $(addprefix $(MIR_ROOT)/constraints/,mir_slice.func.sdc mir_slice.shift.sdc)

views-mir_slice-prod: prod-slice
	$(WRITE_VIEWS) mir_slice $(SLICE_PROD_RESULTS) $(VIEWS)/mir_slice/prod $(MIR_ROOT)/flow/top/slice_view.sdc \
	  "$(VIEW_SLICE_MACROS)" $(addprefix $(MIR_ROOT)/constraints/,mir_slice.func.sdc mir_slice.shift.sdc \
	  mir_slice.prod.func.sdc mir_slice.prod.shift.sdc)

views-mir_top-base: handoff-top views-mir_slice-base
	$(WRITE_VIEWS) mir_top $(TOP_HANDOFF_RESULTS) $(VIEWS)/mir_top/base $(TOP_SDC) \
	  "$(call VIEW_TOP_MACROS,base)" $(addprefix $(MIR_ROOT)/constraints/,mir_top.func.sdc mir_top.shift.sdc)

views-mir_top-prod: prod-top views-mir_slice-prod
	$(WRITE_VIEWS) mir_top $(TOP_PROD_RESULTS) $(VIEWS)/mir_top/prod $(TOP_PROD_SDC) \
	  "$(call VIEW_TOP_MACROS,prod)" $(addprefix $(MIR_ROOT)/constraints/,mir_top.func.sdc mir_top.shift.sdc \
	  mir_top.prod.func.sdc mir_top.prod.shift.sdc)

# Extracted slew against Steiner and global-route estimates on the first round's result, from
# which the second round's slew margin is taken
prod-estimate-gap-slice: prod-slice-1
	$(SLICE_PROD_ORFS) FLOW_VARIANT=prod1 run RUN_SCRIPT=$(MIR_ROOT)/scripts/estimate_gap.tcl \
	  RUN_LOG_NAME_STEM=estimate_gap GAP_RESULTS=$(SLICE_PROD1_RESULTS)
	grep -q "estimated 60 to 85 ps" $(SLICE_WORK)/logs/asap7/mir_slice/prod1/estimate_gap.log
