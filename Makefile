# tcon_od build: vectors, bench, flow and sign-off

TAPS ?= 4
PYTHON ?= python3
SIGNOFF_JOBS ?= 8
export TMPDIR ?= /tmp

.PHONY: all ci formal function early signoff signoff-run project-checks integration-checks clean

all: vectors bench

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include scripts/scripts.mk

# The test command: model tests, the FIFO's reset test, the line-buffer proof,
# bench, coverage and mutants on the RTL, flow through global placement with
# its checks, and the early sign-off of the placed database
ci: model-test vectors fifo-test formal function place flow-check early

# Proof of the line buffer's two-cycle access pattern at the built TAPS
formal:
	@mkdir -p build/formal
	cd formal && sby -f -d ../build/formal/taps$(TAPS) line_buffer.sby taps$(TAPS)

function: vectors
	signoff run signoff/tcon_od.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

early: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/tcon_od.toml --early $(FLOW_BUILD)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# Every result from a clean checkout: the flow to GDS and the hand-off views,
# the whole sign-off run in both modes, and the project's own checks. make -k
# runs every check even when one misses its bar; the target fails if any does.
signoff:
	$(MAKE) -k signoff-run project-checks

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures
SIGNOFF_FLAGS ?=
# then the worst drop at each supply feed point, grouped from its drop maps
# for the integration notes (scripts/ir_by_feed.py judges nothing)
signoff-run: vectors views
	signoff run signoff/tcon_od.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full; \
	status=$$?; \
	$(PYTHON) scripts/ir_by_feed.py build/signoff/full/ir signoff/tcon_od.toml > build/signoff/ir_by_feed.txt || status=1; \
	exit $$status

project-checks: vectors views $(FLOW_BUILD)/6_final.odb
	$(MAKE) -k scan-shift fourstate workload-power gating-share clock-insertion \
	  scan-shift-mutant fourstate-mutant gating-share-mutant clock-insertion-mutant \
	  integration-checks

# The damaged views are timed against the block results of the check, so the
# two run one after the other
integration-checks:
	$(MAKE) integration-check; status=$$?; $(MAKE) integration-check-mutant || status=1; exit $$status

clean:
	rm -rf build/*
