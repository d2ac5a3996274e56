# ============================================================================
# Makefile   build, check and sign-off targets of the deinterleaver
# ============================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
BUILD        ?= build
CONFIG       := signoff/frx_deinterleaver.toml
SIGNOFF_JOBS ?= 8

RTL_FILES    := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all lint model-test bench xprop parity mutants coverage early checks ci clean \
        group-stop-mutants group-stop-coverage restore-dates

all: place

# After a new checkout over a kept build folder, so that make redoes only
# the stages whose inputs a later commit changed
restore-dates:
	$(PYTHON) scripts/restore_dates.py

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
# Release 1.1: the whole run from the RTL to GDS, the closure ECO on the
# routed database, the group_stop ECO on the closure ECO's database, then
# side by side the hand-off views, the project's own checks of the final
# layout and the sign-off command with the release bars, on the group_stop
# ECO's database and the patched copy of the RTL. Every check runs even when
# an earlier one fails. The three jobs only read the database, and the
# sign-off command has SIGNOFF_JOBS of its own.
.PHONY: signoff signoff-1.0 signoff-run signoff-release signoff-record final-checks \
        final-checks-1.0 views

signoff: layout
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory group-stop
	$(MAKE) --no-print-directory -k -j 3 FINAL_VARIANT=group_stop \
	  views final-checks signoff-release

signoff-release: group-stop-copy
	signoff run $(GS_CONFIG) -j $(SIGNOFF_JOBS) --release

# The command refuses --record with --release, so the ECO's figures are
# recorded from a development build first and committed.
signoff-record: group-stop-copy
	signoff run $(GS_CONFIG) -j $(SIGNOFF_JOBS) --record

final-checks: check-cells-final check-pins-final check-floorplan-final scan-shift-final \
              group-stop-xprop group-stop-parity group-stop-model-test sram-offsets

# Release 1.0, as it was signed off: its layout, its closure ECO and the
# sign-off of its own configuration, which records its figures
signoff-1.0: layout
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory -k -j 3 FINAL_VARIANT=$(ECO_VARIANT) \
	  views final-checks-1.0 signoff-run

signoff-run:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record

final-checks-1.0: check-cells-final check-pins-final check-floorplan-final scan-shift-final xprop sram-offsets

views:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory check-views

# ----------------------------------------------------------------------------
# Release 1.1 at RTL level, on the patched copy
# ----------------------------------------------------------------------------
# The copy's own runners work from the copy's root, so they read its patched
# RTL, bench, model and tests.
group-stop-bench: group-stop-copy
	signoff run $(GS_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/group_stop_bench

group-stop-mutants: group-stop-copy
	signoff run $(GS_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/group_stop_mutants

group-stop-coverage: group-stop-copy
	signoff run $(GS_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/group_stop_coverage

group-stop-xprop: group-stop-copy
	$(PYTHON) $(GS_COPY)/scripts/xprop_run.py --out $(abspath $(BUILD))/group_stop_xprop $(XPROP_ARGS)

group-stop-parity: group-stop-copy
	$(PYTHON) $(GS_COPY)/tests/parity_run.py --out $(abspath $(BUILD))/group_stop_parity

group-stop-model-test: group-stop-copy
	$(PYTHON) -m pytest -q -p no:cacheprovider $(GS_COPY)/tests

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: model-test lint bench xprop parity mutants coverage place place-report early checks \
    group-stop-model-test group-stop-bench group-stop-xprop group-stop-parity group-stop-mutants \
    group-stop-coverage

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/lint
