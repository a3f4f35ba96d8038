# Bowfin-WCU

SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all ci test lock design-check bench xcheck model model-selftest early mutants floorplan-check signoff handoff clean

all: ci

include flow/flow.mk
include flow/handoff.mk

# Check the project against the locked limits
lock:
	signoff lock

# Run the reference model's self-test
model-selftest:
	python3 model/wcu_model.py --self-test

# Run the testbench on the RTL
bench:
	bash scripts/run_bench.sh

# Run the four-state simulation in Icarus
xcheck:
	bash scripts/run_xcheck.sh

# Check the protocol models (outside CI)
model:
	bash protocol/run_models.sh

# Run sign-off's function checks on both levels
design-check:
	signoff run signoff/bowfin_wcu.toml --only lock,design,bench,coverage --out build/signoff/ci_top
	signoff run signoff/wcu_slice.toml --only lock,design,bench,coverage --out build/signoff/ci_slice

# Run the mutants on both levels
mutants:
	signoff run signoff/bowfin_wcu.toml --only mutants --out build/signoff/ci_top_mutants
	signoff run signoff/wcu_slice.toml --only mutants --out build/signoff/ci_slice_mutants

# Hold the constraints to their limits before routing
early: place-slice synth-top
	signoff run signoff/wcu_slice.toml --early build/wcu_slice/3_place.odb --out build/signoff/early_slice
	signoff run signoff/bowfin_wcu.toml --early build/bowfin_wcu/synth.v --out build/signoff/early_top

# Hold the placed slice to the floorplan and scan targets
floorplan-check: place-slice
	python3 flow/check_floorplan.py build/wcu_slice/3_place.odb

# Rebuild both levels to GDS, then run sign-off whole on each and the project's own checks (outside CI)
# Every step runs even when an earlier one fails, so one run gives the whole picture.
# The slice's run goes where the top's levels check and the own checks read it (SLICE_SIGNOFF, TOP_SIGNOFF).
# With make -j2 it runs on 6 cores while the top is built; a slice run that fails still lets the top go on.
signoff: signoff-slice final-top
	status=0; \
	[ "$$(cat build/signoff/wcu_slice.status)" = 0 ] || status=1; \
	signoff run signoff/bowfin_wcu.toml --record --out build/signoff/top-whole || status=1; \
	$(MAKE) -k own-checks-slice own-checks-top || status=1; \
	exit $$status

# The slice's whole sign-off run, with its exit status kept for make signoff
.PHONY: signoff-slice
signoff-slice: views-slice
	mkdir -p build/signoff
	status=0; signoff run signoff/wcu_slice.toml -j 6 --record --out build/signoff/wcu_slice || status=1; \
	echo $$status > build/signoff/wcu_slice.status

# Build the hand-off views of both levels from the final databases, and read each back
handoff: handoff-check

ci: lock model-selftest xcheck design-check mutants early floorplan-check
	@echo "CI checks done"

test: ci

# Draw the placed slice
.PHONY: picture-slice
picture-slice: place-slice
	echo 'read_db build/wcu_slice/3_place.odb' > build/wcu_slice/picture.tcl
	echo 'write_def build/wcu_slice/3_place.def' >> build/wcu_slice/picture.tcl
	openroad -no_splash -exit build/wcu_slice/picture.tcl > build/wcu_slice/picture.log
	klayout -zz -r scripts/layout_picture.py -rd def=build/wcu_slice/3_place.def -rd out=build/wcu_slice/3_place.png
