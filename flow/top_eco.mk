# Post-route timing ECO of the top, in the flow variant eco

TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/mir_top/eco
# Margins of the repair, against the wires that the changed nets get from their own global route
# where the repair timed them on Steiner trees
TOP_ECO_SETUP_MARGIN = 20
TOP_ECO_HOLD_MARGIN = 15
TOP_ECO_DRT_ITERATIONS = $(TOP_DRT_ITERATIONS)
# Threads of the ECO's detailed route (see flow/top/eco_route.tcl). The router's memory grows with
# the share of its first pass done, not with its threads (top-drt-mem-probe: 2.6 and 3.0 GB at a
# tenth of the slice's first pass at 2 and 4 threads), so the top's ECOs route at the 6 threads of
# top-route-8, whose peak was 46.0 GB.
TOP_ECO_DRT_THREADS = 6
# The typical corner is loaded beside the flow's two, so that the stage reports what sign-off
# reads at TT. Hold repair works on the worst of the three, which is the fast one.
TOP_ECO_CORNERS = WC TC BC
TOP_ECO_TC_LIBS = $$(TC_NLDM_LIB_FILES) $(TOP_SLICE_VIEWS)/mir_slice_tt.lib

TOP_ECO_IN = $(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.sdc route.guide) $(TOP_SDC) $(TOP_SETTINGS) \
	$(TOP_SLICE_VIEWS)/mir_slice_tt.lib $(TOP_FLOW_DIR)/eco.tcl $(TOP_FLOW_DIR)/eco_grt.tcl $(TOP_FLOW_DIR)/eco_route.tcl $(TOP_FLOW_DIR)/clock_slew.tcl $(TOP_FLOW_DIR)/hold_branch.tcl $(TOP_FLOW_DIR)/east_column.tcl $(TOP_FLOW_DIR)/layer_rc.tcl \
	$(TOP_FLOW_DIR)/port_buffers.tcl $(TOP_FLOW_DIR)/eco_connect.tcl $(MIR_ROOT)/scripts/guide_merge.py \
	$(MIR_ROOT)/flow/common/dont_use.tcl $(SLICE_ECO)/6_final.gds \
	"=$(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_DRT_ITERATIONS) $(TOP_ECO_CORNERS) $(TOP_ECO_DRT_THREADS)"
TOP_ECO_OUT = $(addprefix $(TOP_ECO_RESULTS)/,5_route.odb 5_route.sdc 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc \
	6_final.v 6_final.def 6_final.spef 6_final.gds)
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: eco-top

# Every top stage whose inputs changed is built again first. 'make -o finish-top eco-top' runs the
# ECO on the routed top as it stands.
eco-top: finish-top
	mkdir -p $(TOP_ECO_RESULTS)
	$(TOP_STAMP) check $(TOP_ECO_RESULTS)/eco.stamp $(TOP_ECO_OUT) -- $(TOP_ECO_IN)
	if ! ls $(TOP_ECO_OUT) > /dev/null 2>&1; then \
	  $(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco MIR_ECO_BASE=$(TOP_RESULTS) \
	    CORNERS="$(TOP_ECO_CORNERS)" TC_LIB_FILES='$(TOP_ECO_TC_LIBS)' \
	    MIR_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) MIR_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	    && \
	  $(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_grt.tcl RUN_LOG_NAME_STEM=5_5_eco_grt MIR_ECO_STEM=5_4_eco MIR_ECO_KEEP_GUIDES=$(TOP_RESULTS)/route.guide \
	    CORNERS="$(TOP_ECO_CORNERS)" TC_LIB_FILES='$(TOP_ECO_TC_LIBS)' && \
	  $(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_route MIR_ECO_STEM=5_4_eco \
	    CORNERS="$(TOP_ECO_CORNERS)" TC_LIB_FILES='$(TOP_ECO_TC_LIBS)' \
	    MIR_ECO_DRT_ITERATIONS=$(TOP_ECO_DRT_ITERATIONS) MIR_ECO_DRT_THREADS=$(TOP_ECO_DRT_THREADS) && \
	  test -f $(TOP_ECO_RESULTS)/6_1_fill.odb && \
	  $(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_connect.tcl RUN_LOG_NAME_STEM=5_7_eco_connect \
	    CORNERS="$(TOP_ECO_CORNERS)" TC_LIB_FILES='$(TOP_ECO_TC_LIBS)' && \
	  $(TOP_ECO_ORFS) do-6_report do-6_final.sdc do-gds; \
	fi
	$(TOP_STAMP) record $(TOP_ECO_RESULTS)/eco.stamp $(TOP_ECO_OUT) -- $(TOP_ECO_IN)

# Second round of the ECO, in the variant eco2: the same script (flow/top/eco.tcl) on the first
# round's routed database, so that setup, slew and hold are repaired on the extracted wires of
# every net that the first round's route gave. The first round timed its 14,224 changed nets on
# Steiner trees and estimated setup at -6.8 ps at SS, where sign-off read -162.8 ps on its route
# (top-eco-7): on that route a Steiner estimate of every net reads -79.9 ps and 64 failing
# endpoints, against -162.8 ps and 1,120 from the extraction (top-eco-probe-8), and 908 of the
# 35,042 nets that kept their guides grew by more than a fifth in capacitance in the new route, such
# as the grant net into the worst path's head multiplexer select (15.2 to 27.4 fF). The round keeps
# the first round's guides for every net that it leaves as it was.
TOP_ECO2_RESULTS = $(TOP_WORK)/results/asap7/mir_top/eco2
TOP_ECO_ROUND_SCRIPTS = $(TOP_SDC) $(TOP_SETTINGS) \
	$(TOP_SLICE_VIEWS)/mir_slice_tt.lib $(TOP_FLOW_DIR)/eco.tcl $(TOP_FLOW_DIR)/eco_grt.tcl $(TOP_FLOW_DIR)/eco_route.tcl $(TOP_FLOW_DIR)/clock_slew.tcl $(TOP_FLOW_DIR)/hold_branch.tcl $(TOP_FLOW_DIR)/east_column.tcl $(TOP_FLOW_DIR)/layer_rc.tcl \
	$(TOP_FLOW_DIR)/port_buffers.tcl $(TOP_FLOW_DIR)/eco_connect.tcl $(MIR_ROOT)/scripts/guide_merge.py \
	$(MIR_ROOT)/flow/common/dont_use.tcl $(SLICE_ECO)/6_final.gds \
	"=$(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_DRT_ITERATIONS) $(TOP_ECO_CORNERS) $(TOP_ECO_DRT_THREADS)"
TOP_ECO2_IN = $(addprefix $(TOP_ECO_RESULTS)/,6_final.odb 6_final.sdc 5_4_eco_merged.guide) $(TOP_ECO_ROUND_SCRIPTS)
top_eco_round_out = $(addprefix $(1)/,5_route.odb 5_route.sdc 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc \
	6_final.v 6_final.def 6_final.spef 6_final.gds)

# One round of the ECO on a routed database, in its own flow variant: $(1) the variant, $(2) its
# results, $(3) the base round's results, $(4) its inputs, $(5) settings for the repair session
define top_eco_round
	mkdir -p $(2)
	$(TOP_STAMP) check $(2)/eco.stamp $(call top_eco_round_out,$(2)) -- $(4)
	if ! ls $(call top_eco_round_out,$(2)) > /dev/null 2>&1; then \
	  $(TOP_ORFS) FLOW_VARIANT=$(1) DONT_USE_CELLS="$(TOP_DONT_USE)" run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco MIR_ECO_BASE=$(3) $(5) \
	    CORNERS="$(TOP_ECO_CORNERS)" TC_LIB_FILES='$(TOP_ECO_TC_LIBS)' \
	    MIR_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) MIR_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) && \
	  $(TOP_ORFS) FLOW_VARIANT=$(1) DONT_USE_CELLS="$(TOP_DONT_USE)" run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_grt.tcl \
	    RUN_LOG_NAME_STEM=5_5_eco_grt MIR_ECO_STEM=5_4_eco MIR_ECO_KEEP_GUIDES=$(3)/5_4_eco_merged.guide \
	    CORNERS="$(TOP_ECO_CORNERS)" TC_LIB_FILES='$(TOP_ECO_TC_LIBS)' && \
	  $(TOP_ORFS) FLOW_VARIANT=$(1) DONT_USE_CELLS="$(TOP_DONT_USE)" run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_6_eco_route MIR_ECO_STEM=5_4_eco \
	    CORNERS="$(TOP_ECO_CORNERS)" TC_LIB_FILES='$(TOP_ECO_TC_LIBS)' \
	    MIR_ECO_DRT_ITERATIONS=$(TOP_ECO_DRT_ITERATIONS) MIR_ECO_DRT_THREADS=$(TOP_ECO_DRT_THREADS) && \
	  test -f $(2)/6_1_fill.odb && \
	  $(TOP_ORFS) FLOW_VARIANT=$(1) DONT_USE_CELLS="$(TOP_DONT_USE)" run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_connect.tcl \
	    RUN_LOG_NAME_STEM=5_7_eco_connect CORNERS="$(TOP_ECO_CORNERS)" TC_LIB_FILES='$(TOP_ECO_TC_LIBS)' && \
	  $(TOP_ORFS) FLOW_VARIANT=$(1) DONT_USE_CELLS="$(TOP_DONT_USE)" do-6_report do-6_final.sdc do-gds; \
	fi
	$(TOP_STAMP) record $(2)/eco.stamp $(call top_eco_round_out,$(2)) -- $(4)
endef

.PHONY: eco2-top eco3-top
eco2-top: eco-top
	$(call top_eco_round,eco2,$(TOP_ECO2_RESULTS),$(TOP_ECO_RESULTS),$(TOP_ECO2_IN),)

# Third round, in the variant eco3, on the second round's routed database. It also splits the
# loads of clock nets whose buffer inputs are over 120 ps at SS (see flow/top/clock_slew.tcl): the
# inputs of u_slice6's gated tap's leaf buffers stood at 227 ps in top-eco-7, where sign-off holds
# them to 150 ps, and the same leaf buffer took 101 ps at FF on the capture side of the flat hold
# miss (top-eco-probe-8).
TOP_ECO3_RESULTS = $(TOP_WORK)/results/asap7/mir_top/eco3
TOP_ECO3_CLOCK_INPUT_SLEW = 120
TOP_ECO3_IN = $(addprefix $(TOP_ECO2_RESULTS)/,6_final.odb 6_final.sdc 5_4_eco_merged.guide) $(TOP_ECO_ROUND_SCRIPTS) \
	"=$(TOP_ECO3_CLOCK_INPUT_SLEW)"
eco3-top: eco2-top
	$(call top_eco_round,eco3,$(TOP_ECO3_RESULTS),$(TOP_ECO2_RESULTS),$(TOP_ECO3_IN),MIR_ECO_CLOCK_INPUT_SLEW=$(TOP_ECO3_CLOCK_INPUT_SLEW))

# The top's hand-off database: the third round's
TOP_HANDOFF_RESULTS = $(TOP_ECO3_RESULTS)
.PHONY: handoff-top
handoff-top: eco3-top
