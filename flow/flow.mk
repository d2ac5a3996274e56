# ============================================================================
# flow.mk   make rules from synthesis to placement
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
FLOW_CONFIG   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))config.mk)
FLOW_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD    ?= $(FLOW_ROOT)/build/flow
FLOW_CORES    ?= 4
# Tree and route stages. Detailed route peaked at 44.6 GB on 10 threads in
# R14, so it is held at 8 on the 48 GB machine.
HEAVY_CORES   ?= 8
FLOW_VARIANT  ?= base
CELL_SET      ?= $(FLOW_ROOT)/build/cells

FLOW_RESULTS  := $(FLOW_BUILD)/results/asap7/frx_deinterleaver/$(FLOW_VARIANT)
FLOW_REPORTS  := $(FLOW_BUILD)/reports/asap7/frx_deinterleaver/$(FLOW_VARIANT)
FLOW_LOGS     := $(FLOW_BUILD)/logs/asap7/frx_deinterleaver/$(FLOW_VARIANT)

# The platform overwrites DONT_USE_CELLS, so the cell set goes on the command line.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) \
         FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) \
         DONT_USE_CELLS="$$(cat $(CELL_SET)/dont_use.txt)"

.PHONY: synth floorplan place synth-units pin-lists check-floorplan place-report clean-flow

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
$(CELL_SET)/dont_use.txt: $(FLOW_ROOT)/scripts/cell_set.py
	python3 $(FLOW_ROOT)/scripts/cell_set.py --out $(CELL_SET)

pin-lists:
	python3 $(FLOW_ROOT)/scripts/make_pin_lists.py

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth: $(CELL_SET)/dont_use.txt
	$(ORFS) synth

floorplan: $(CELL_SET)/dont_use.txt
	$(ORFS) floorplan

place: $(CELL_SET)/dont_use.txt
	$(ORFS) place

# Trial synthesis for the area of each unit instance. Modules under 200 gates
# (clock gates, synchronisers) fold into their parents. It stops at the
# netlist, because the SDC names registers by their flat names.
synth-units: $(CELL_SET)/dont_use.txt
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=200 \
	  $(FLOW_BUILD)/results/asap7/frx_deinterleaver/units/1_2_yosys.v

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check-floorplan:
	python3 $(FLOW_ROOT)/scripts/check_pin_order.py --odb $(FLOW_RESULTS)/3_place.odb
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --results $(FLOW_RESULTS) \
	  --config $(FLOW_CONFIG)

place-report: $(CELL_SET)/dont_use.txt
	$(ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/place_report.tcl \
	  RUN_LOG_NAME_STEM=3_place_report run

clean-flow:
	rm -rf $(FLOW_BUILD)

# ----------------------------------------------------------------------------
# Clock tree and global route
# ----------------------------------------------------------------------------
# The do- targets run a stage without remaking the stages before it.
.PHONY: cts route-global

cts: $(CELL_SET)/dont_use.txt
	$(ORFS) NUM_CORES=$(HEAVY_CORES) SKIP_REPORT_METRICS=1 do-cts

route-global: $(CELL_SET)/dont_use.txt
	$(ORFS) NUM_CORES=$(HEAVY_CORES) SKIP_REPORT_METRICS=1 do-grt

# ----------------------------------------------------------------------------
# Detailed route, final report and GDS
# ----------------------------------------------------------------------------
.PHONY: route-detail finish layout

route-detail: $(CELL_SET)/dont_use.txt
	$(ORFS) NUM_CORES=$(HEAVY_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish: $(CELL_SET)/dont_use.txt
	$(ORFS) do-finish do-gds

# Every stage from the RTL, each one only where its inputs are newer, with
# the thread count of each stage pinned so that runs repeat exactly
layout: $(CELL_SET)/dont_use.txt
	$(ORFS) place
	$(ORFS) NUM_CORES=$(HEAVY_CORES) SKIP_REPORT_METRICS=1 cts
	$(ORFS) NUM_CORES=$(HEAVY_CORES) SKIP_REPORT_METRICS=1 grt
	$(ORFS) NUM_CORES=$(HEAVY_CORES) route
	$(ORFS) finish

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
# The database has no rule here, so the target only needs it to exist.
.PHONY: scan-shift

SCAN_BUILD ?= $(FLOW_ROOT)/build/scan_shift

scan-shift: $(FLOW_RESULTS)/4_cts.odb
	python3 $(FLOW_ROOT)/scripts/scan_shift_sim.py --odb $< --build $(SCAN_BUILD)

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------
# The bumps depend on the die and the M9 straps only, so the configuration
# file is committed and rebuilt by hand after a floorplan change.
.PHONY: power-sources

power-sources: $(FLOW_RESULTS)/2_floorplan.odb
	ODB=$< OUT=$(FLOW_ROOT)/signoff/frx_deinterleaver.power.toml \
	  openroad -no_init -exit $(FLOW_ROOT)/flow/scripts/power_sources.tcl

# ----------------------------------------------------------------------------
# Final layout checks and hand-off views
# ----------------------------------------------------------------------------
# Each corner is read in a session of its own, because with several loaded
# the clock latencies and the fast model's delays mix.
HANDOFF      ?= $(FLOW_ROOT)/build/handoff
FINAL_SCRIPT  = $(ORFS) SKIP_REPORT_METRICS=1

# The views are written from this variant, the ECO's once it has run
# (make handoff FINAL_VARIANT=eco).
FINAL_VARIANT ?= $(FLOW_VARIANT)
FINAL_RESULTS := $(FLOW_BUILD)/results/asap7/frx_deinterleaver/$(FINAL_VARIANT)

.PHONY: sram-offsets handoff check-views check-cells-final check-pins-final check-floorplan-final scan-shift-final

sram-offsets: $(CELL_SET)/dont_use.txt
	status=0; \
	for corner in slow typical fast; do \
	  $(FINAL_SCRIPT) FLOW_VARIANT=$(FINAL_VARIANT) CORNERS=$$corner \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/final_offsets.tcl \
	    RUN_LOG_NAME_STEM=6_sram_offsets_$$corner run || status=1; \
	done; \
	exit $$status

handoff: $(CELL_SET)/dont_use.txt
	mkdir -p $(HANDOFF)
	for corner in slow fast; do \
	  $(FINAL_SCRIPT) FLOW_VARIANT=$(FINAL_VARIANT) CORNERS=$$corner HANDOFF_DIR=$(HANDOFF) \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/handoff_views.tcl \
	    RUN_LOG_NAME_STEM=7_handoff_$$corner run || exit 1; \
	done
	cp $(FINAL_RESULTS)/6_final.gds $(HANDOFF)/frx_deinterleaver.gds
	cp $(FINAL_RESULTS)/6_final.spef $(HANDOFF)/frx_deinterleaver.spef
	cp $(FINAL_RESULTS)/6_final.sdc $(HANDOFF)/frx_deinterleaver_flow.sdc
	cp $(FLOW_ROOT)/flow/constraints/frx_func.sdc $(FLOW_ROOT)/flow/constraints/frx_shift.sdc $(HANDOFF)/
	cp $(FLOW_ROOT)/scripts/cell_set.py $(FLOW_ROOT)/pins/*.txt $(HANDOFF)/
	ls -l $(HANDOFF)

check-views: $(CELL_SET)/dont_use.txt
	python3 $(FLOW_ROOT)/scripts/check_views.py --views $(HANDOFF) \
	  --pins $(FLOW_ROOT)/pins --approved $(CELL_SET)/approved.txt

check-cells-final:
	python3 $(FLOW_ROOT)/scripts/check_cells.py --netlist $(FINAL_RESULTS)/6_final.odb \
	  --approved $(CELL_SET)/approved.txt

check-pins-final:
	python3 $(FLOW_ROOT)/scripts/check_pin_order.py --odb $(FINAL_RESULTS)/6_final.odb

check-floorplan-final:
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --results $(FLOW_RESULTS) \
	  --config $(FLOW_CONFIG) --placed $(FINAL_RESULTS)/6_final.odb

scan-shift-final:
	python3 $(FLOW_ROOT)/scripts/scan_shift_sim.py --odb $(FINAL_RESULTS)/6_final.odb \
	  --build $(FLOW_ROOT)/build/scan_shift_final

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# Repairs the final layout of the base variant with its extracted parasitics
# and writes a variant of its own, which then gets the final report and GDS.
# Threshold-voltage swaps need no routing; when buffers were added, their
# nets are routed with every other net held (eco_hold_wires.py). The router
# does not keep the corner rule against held shapes, so each pass is checked
# after the held nets get their wires back, and each violation becomes a
# blockage for the next pass, in which its new nets are routed again, up to
# ECO_PASSES; the fill is placed after.
ECO_VARIANT   ?= eco
# The database that the ECO starts from and the script of its first step.
# The defaults are the closure ECO's; the group_stop stage below sets both.
ECO_BASE      ?= $(FLOW_RESULTS)
ECO_SCRIPT    ?= $(FLOW_ROOT)/flow/scripts/eco_repair.tcl
ECO_RESULTS   := $(FLOW_BUILD)/results/asap7/frx_deinterleaver/$(ECO_VARIANT)
ECO_LOGS      := $(FLOW_BUILD)/logs/asap7/frx_deinterleaver/$(ECO_VARIANT)
FLOW_REPORTS_ECO := $(FLOW_BUILD)/reports/asap7/frx_deinterleaver/$(ECO_VARIANT)
ECO_PASSES    ?= 4
# Off for the closure ECO; the group_stop ECO sets them (eco_hold_wires.py)
ECO_CHECK_TILE  ?=
ECO_RELEASE_MAX ?=
ECO_ROUTE_END_ITER ?=
ECO_HOLD       = ECO_CHECK_TILE=$(ECO_CHECK_TILE) ECO_RELEASE_MAX=$(ECO_RELEASE_MAX) \
                   ECO_RELEASED=$(ECO_RESULTS)/6_eco_released.txt \
                   openroad -python -exit $(FLOW_ROOT)/flow/scripts/eco_hold_wires.py
ECO_ROUTE      = $(ORFS) NUM_CORES=$(HEAVY_CORES) FLOW_VARIANT=$(ECO_VARIANT) \
                   ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER) \
                   ECO_HELD_DB=$(ECO_RESULTS)/6_eco_held.odb ECO_ROUTED_DB=$(ECO_RESULTS)/6_eco_routed.odb \
                   RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_route.tcl
ECO_CHECK      = $(ORFS) NUM_CORES=$(HEAVY_CORES) FLOW_VARIANT=$(ECO_VARIANT) \
                   ECO_RESTORED_DB=$(ECO_RESULTS)/6_eco_restored.odb ECO_CHECK_BOXES=$(ECO_RESULTS)/6_eco_boxes.txt \
                   RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_check.tcl

.PHONY: eco

eco: $(CELL_SET)/dont_use.txt
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_eco_*
	$(ORFS) NUM_CORES=$(HEAVY_CORES) FLOW_VARIANT=$(ECO_VARIANT) ECO_BASE_RESULTS=$(ECO_BASE) \
	  ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 \
	  RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco run
	set -o pipefail; if [ -f $(ECO_RESULTS)/6_eco_pre.odb ]; then \
	  cp $(ECO_RESULTS)/6_eco_pre.odb $(ECO_RESULTS)/6_eco_pass.odb; \
	  : > $(ECO_RESULTS)/6_eco_blocks.txt; : > $(ECO_RESULTS)/6_eco_released.txt; pass=1; \
	  while :; do \
	    $(ECO_HOLD) hold $(ECO_RESULTS)/6_eco_pass.odb $(ECO_RESULTS)/6_eco_held.odb \
	      $(ECO_RESULTS)/6_eco_held.txt $(ECO_RESULTS)/6_eco_blocks.txt 2>&1 | tee $(ECO_LOGS)/6_eco_hold$$pass.log || exit 1; \
	    $(ECO_ROUTE) RUN_LOG_NAME_STEM=6_eco_route$$pass run || exit 1; \
	    $(ECO_HOLD) restore $(ECO_RESULTS)/6_eco_routed.odb $(ECO_RESULTS)/6_eco_restored.odb \
	      $(ECO_RESULTS)/6_eco_held.txt $(ECO_RESULTS)/6_eco_blocks.txt $(ECO_RESULTS)/6_eco_boxes.txt \
	      2>&1 | tee $(ECO_LOGS)/6_eco_restore$$pass.log || exit 1; \
	    $(ECO_CHECK) ECO_CHECK_REPORT=$(FLOW_REPORTS_ECO)/6_eco_check$$pass.rpt RUN_LOG_NAME_STEM=6_eco_check$$pass run || exit 1; \
	    status=0; $(ECO_HOLD) next $(ECO_RESULTS)/6_eco_restored.odb $(FLOW_REPORTS_ECO)/6_eco_check$$pass.rpt \
	      $(ECO_RESULTS)/6_eco_held.txt $(ECO_RESULTS)/6_eco_blocks.txt $(ECO_RESULTS)/6_eco_pass.odb \
	      2>&1 | tee $(ECO_LOGS)/6_eco_next$$pass.log || status=$$?; \
	    [ $$status -eq 0 ] && break; \
	    [ $$status -eq 3 ] && [ $$pass -lt $(ECO_PASSES) ] || { echo "ECO: routing not clean after pass $$pass"; exit 1; }; \
	    pass=$$((pass + 1)); \
	  done; \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) ECO_RESTORED_DB=$(ECO_RESULTS)/6_eco_restored.odb \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_finish.tcl RUN_LOG_NAME_STEM=6_eco_finish run; \
	fi
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# ----------------------------------------------------------------------------
# Release 1.1: group-local stop, a functional ECO on release 1.0's database
# ----------------------------------------------------------------------------
# The frozen RTL, bench, model and scripts of 1.0 stay as they are. The
# patch set is applied to a copy under build/group_stop, whose own files
# (design.json, the model and the runners) work from the copy's root. The
# sign-off command reads files from the project's root, so the copy's
# design file is also written with root-relative paths (design_root.json).
GS_PATCHES    := $(sort $(wildcard $(FLOW_ROOT)/eco/group_stop/*.patch))
GS_SOURCES    := $(shell cd $(FLOW_ROOT) && git ls-files rtl tb tests model scripts design.json 2>/dev/null)
GS_COPY       ?= $(FLOW_ROOT)/build/group_stop
GS_SYNTH      := $(FLOW_BUILD)/results/asap7/frx_deinterleaver/group_stop_synth/1_2_yosys.v
GS_PATCH_RESULTS := $(FLOW_BUILD)/results/asap7/frx_deinterleaver/group_stop_patch
GS_FINAL      := $(FLOW_BUILD)/results/asap7/frx_deinterleaver/group_stop/6_final.odb
GS_CONFIG     := signoff/frx_deinterleaver_group_stop.toml

.PHONY: group-stop-copy group-stop-synth group-stop group-stop-bench group-stop-xprop group-stop-parity \
        group-stop-model-test

$(GS_COPY)/design_root.json: $(GS_PATCHES) $(addprefix $(FLOW_ROOT)/,$(GS_SOURCES))
	rm -rf $(GS_COPY)
	mkdir -p $(GS_COPY)
	cd $(FLOW_ROOT) && cp -r --parents $(GS_SOURCES) $(GS_COPY)/
	for patch in $(GS_PATCHES); do patch -p1 -s -d $(GS_COPY) -i $$patch || exit 1; done
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[2] + name for name in design["files"]]; \
	  design["bench"]["files"] = [sys.argv[2] + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(GS_COPY)/design.json build/group_stop/ $@

group-stop-copy: $(GS_COPY)/design_root.json

# Synthesis of the patched RTL, the netlist that equivalence is proved against
$(GS_SYNTH): $(GS_COPY)/design_root.json $(CELL_SET)/dont_use.txt
	$(ORFS) FLOW_VARIANT=group_stop_synth \
	  VERILOG_FILES="$$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' $(GS_COPY)/design.json $(GS_COPY))" \
	  synth

# 1.0's synthesized netlist with the same patch, which the sign-off
# command's equivalence check compares the final database with
GS_NETLIST    := $(FLOW_BUILD)/results/asap7/frx_deinterleaver/group_stop_synth/1_3_patched.v
GS_LEFS       := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
                   asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                   fakeram7_256x256.lef fakeram7_256x34.lef)

$(GS_NETLIST): $(GS_SYNTH) $(FLOW_ROOT)/flow/scripts/group_stop_patch.py
	openroad -python -exit $(FLOW_ROOT)/flow/scripts/group_stop_patch.py \
	  $(FLOW_RESULTS)/1_2_yosys.v $(GS_SYNTH) $@ $(GS_LEFS)

group-stop-synth: $(GS_SYNTH) $(GS_NETLIST)

# Routing passes of the first run. Its 249 nets gave 85 corner-spacing and
# other misses against held wires after the first pass (R64), against 5 in
# the closure ECO, so it gets more passes.
GS_PASSES     ?= 8

# The ECO's routing passes check tiles of 5 um around the routed shapes,
# release up to 150 held nets that a corner miss names, and end each pass of
# the router after 20 iterations (eco_hold_wires.py, eco_route.tcl). With
# the 96 nets of 1.0 that gain or lose pins, that stays within the goal of
# 400 rerouted nets.
GS_ROUTE_SETTINGS := ECO_CHECK_TILE=5 ECO_RELEASE_MAX=150 ECO_ROUTE_END_ITER=20

# The ECO in two runs of the eco rule. The first patches 1.0's final
# database (group_stop_patch.py), places and connects the new cells and
# routes their nets with every other net held; the second repairs timing on
# the first's extracted parasitics, as the closure ECO did.
group-stop: $(GS_SYNTH) $(GS_NETLIST)
	mkdir -p $(GS_PATCH_RESULTS) $(FLOW_BUILD)/logs/asap7/frx_deinterleaver/group_stop_patch
	set -o pipefail; openroad -python -exit $(FLOW_ROOT)/flow/scripts/group_stop_patch.py \
	  $(ECO_RESULTS)/6_final.odb $(GS_SYNTH) $(GS_PATCH_RESULTS)/6_gs_patched.odb \
	  2>&1 | tee $(FLOW_BUILD)/logs/asap7/frx_deinterleaver/group_stop_patch/6_gs_patch.log
	$(MAKE) --no-print-directory eco ECO_VARIANT=group_stop_patch ECO_BASE=$(ECO_RESULTS) \
	  ECO_SCRIPT=$(FLOW_ROOT)/flow/scripts/group_stop_place.tcl ECO_PASSES=$(GS_PASSES) \
	  GS_PATCHED_DB=$(GS_PATCH_RESULTS)/6_gs_patched.odb $(GS_ROUTE_SETTINGS)
	$(MAKE) --no-print-directory eco ECO_VARIANT=group_stop ECO_BASE=$(GS_PATCH_RESULTS) \
	  $(GS_ROUTE_SETTINGS)
