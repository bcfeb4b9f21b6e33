# Vanern-MIR build, check and hand-off targets
SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all ci function early model signoff signoff-slice signoff-top signoff-slice-prod signoff-top-prod scan-slice scan-top four-state hier-checks

all: ci

# Flow stages of both levels
-include flow/flow.mk
-include flow/top.mk
-include flow/top_eco.mk
-include flow/prod.mk

# Ordering protocol models, outside CI
model:
	bash model/run.sh

# RTL, testbench and specification checks of the sign-off command
function:
	$(SIGNOFF) run signoff/mir_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/function-top

# Constraints and taps before routing
early: build/flow/results/asap7/mir_slice/base/3_place.odb
	$(SIGNOFF) run signoff/mir_slice.toml -j $(JOBS) --early $< --out build/signoff/early-slice
	$(SIGNOFF) run signoff/mir_top.toml -j $(JOBS) --early build/flow_top/results/asap7/mir_top/base/1_2_yosys.v --out build/signoff/early-top

# What CI runs on every landing
ci:
	bash scripts/ci.sh

# Own checks of the final levels, for what the sign-off command does not measure
SLICE_FINAL = build/flow/results/asap7/mir_slice/eco
TOP_FINAL = build/flow_top/results/asap7/mir_top/eco3

scan-slice:
	bash scripts/scan_shift.sh mir_slice $(SLICE_FINAL)/6_final.v $(SLICE_FINAL)/6_final.odb

# The top's scan shift runs in Icarus: Verilator's compile of the top's model had not ended after
# 84 minutes of CPU time (scan-route-8), and Icarus took 2.6 hours (scan-route-8b).
scan-top:
	SCAN_SIM=icarus bash scripts/scan_shift.sh mir_top $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.odb \
	  $(SLICE_FINAL)/6_final.v $(SLICE_FINAL)/6_final.odb

four-state:
	bash scripts/four_state.sh

hier-checks:
	bash scripts/hier_checks.sh

# Sign-off of each level on its final database. The top's run reads the slice's report for its
# levels check, so the slice goes first.
signoff-slice: eco-slice
	$(SIGNOFF) run signoff/mir_slice.toml -j $(JOBS) --out build/signoff/mir_slice

signoff-top: handoff-top
	$(SIGNOFF) run signoff/mir_top.toml -j $(JOBS) --out build/signoff/mir_top

# The production revision of each level, after its ECO on the base revision's routed database
signoff-slice-prod: prod-slice
	$(SIGNOFF) run signoff/mir_slice.prod.toml -j $(JOBS) --out build/signoff/mir_slice.prod

signoff-top-prod: prod-top
	$(SIGNOFF) run signoff/mir_top.prod.toml -j $(JOBS) --out build/signoff/mir_top.prod

# Every level and revision from a clean checkout to GDS, the sign-off command on each
# configuration, the own checks and the hand-off views. Every step runs, and any miss fails the
# target at the end.
signoff:
	status=0; \
	for target in signoff-slice signoff-top signoff-slice-prod signoff-top-prod scan-slice scan-top four-state \
	  hier-checks prod-shares-slice prod-shares-top prod-targets-check views; do \
	  $(MAKE) $$target || { echo "make $$target: FAIL"; status=1; }; \
	done; \
	exit $$status
