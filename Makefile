# ============================================================================
# Makefile   build, check and sign-off targets of the deinterleaver
# ============================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
BUILD        ?= build
CONFIG       := signoff/frx_deinterleaver.toml
SIGNOFF_JOBS ?= 8

RTL_FILES    := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all lint model-test bench xprop parity mutants coverage early checks ci clean

all: place

# ----------------------------------------------------------------------------
# RTL and testbench
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  --top-module frx_deinterleaver $(BUILD)/lint/kit_cells.sv $(RTL_FILES)
	yosys -q -p "read_slang $(BUILD)/lint/kit_cells.sv $(RTL_FILES) --top frx_deinterleaver; hierarchy -check"

$(BUILD)/lint/kit_cells.sv: scripts/kit_cell_stubs.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/kit_cell_stubs.py > $@

lint: $(BUILD)/lint/kit_cells.sv

model-test:
	$(PYTHON) -m pytest -q tests

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench

xprop:
	$(PYTHON) scripts/xprop_run.py --out $(BUILD)/xprop $(XPROP_ARGS)

# The bench's parity test with one payload bit flipped in a lane's SRAM model
parity:
	$(PYTHON) tests/parity_run.py --out $(BUILD)/parity

mutants:
	signoff run $(CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/coverage

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
include flow/flow.mk

early:
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early

checks:
	$(PYTHON) scripts/check_cells.py --netlist $(FLOW_RESULTS)/1_2_yosys.v --approved $(CELL_SET)/approved.txt
	$(PYTHON) scripts/check_cells.py --netlist $(FLOW_RESULTS)/3_place.odb --approved $(CELL_SET)/approved.txt
	$(MAKE) --no-print-directory check-floorplan

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole run from the RTL to GDS, the ECO on the routed database, the
# hand-off views, the project's own checks of the final layout and the
# sign-off command, which reads the ECO's database and records its figures
# in runs/signoff.csv. Every check runs even when an earlier one fails. The
# views, the own checks and the sign-off command only read the ECO's
# database, so they run side by side (three jobs, the sign-off command with
# SIGNOFF_JOBS of its own).
.PHONY: signoff signoff-run final-checks views

signoff: layout
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory -k -j 3 FINAL_VARIANT=$(ECO_VARIANT) \
	  views final-checks signoff-run

views:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory check-views

signoff-run:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record

final-checks: check-cells-final check-pins-final check-floorplan-final scan-shift-final xprop sram-offsets

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: model-test lint bench xprop parity mutants coverage place place-report early checks

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/lint
