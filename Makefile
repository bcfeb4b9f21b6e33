# Vanern-MIR build, check and hand-off targets
SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all ci function early model signoff clean-signoff

all: ci

# Flow stages of both levels
-include flow/flow.mk
-include flow/top.mk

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
