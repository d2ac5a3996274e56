# Uglich-FRX receive deinterleaver

`frx_deinterleaver` is the receive instance deinterleaver of an 800G FlexE 2.x
port pair, on ASAP7. It takes two 400G PHYs as 256b/257b transcoded blocks from
the FEC/PCS neighbour, recovers the 66b blocks of the eight 100G FlexE
instances, locks to each instance's overhead (frame, multiframe, CRC-16, group
and instance number, calendar), aligns the instances of each group on the
multiframe start in per-instance SRAM skew buffers, and delivers the data
blocks of every group on a 16 x 66b valid/ready output through a one-cycle
16-position crossbar. Configuration and status sit on the chip's register
ring. The design is flat: hand-written SystemVerilog, 16 SRAM macros
(8 x 256x256, 8 x 256x34), laid out with OpenROAD-flow-scripts and the
project's own floorplan, pin, power-grid, scan, clock-tree and repair scripts.

![Layout at global route, run R14](runs/grt_layout.png)

The design is **not signed off**. The RTL is frozen (specification, section
11). The first full pass (run R14) meets setup and hold at both corners after
the clock tree, and at global route misses setup by 1.0 ps on one endpoint
with hold met and no overflow. Its detailed route, GDS and the full
`signoff run` had not finished at this commit, so no DRC, LVS, drop or
extracted timing figure exists yet.

## Targets and measured results

The table gives each target of the specification against the latest measured
figure and the run that made it. Flow figures are from run R14 at commit
`3fc729a` (current RTL; slow corner SS 0.63 V 100 C unless stated; propagated
clocks and global-route parasitics), bench figures from the sign-off bench on
the same RTL. [runs/](runs/runs.rst) has every run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 941.176 ps | +0.1 ps after the tree; -1.0 ps, TNS -1.0 ps at global route | R14 | open |
| Register ring clock | 5 ns | met at global route | R14 | open until extracted |
| Hold, slow and fast | no violation | worst +13.9 ps slow, +9.3 ps fast at global route | R14 | open until extracted |
| Throughput | 800 Gb/s | 832.1 Gb/s carried, no loss (4% above nominal offered) | bench `workload` | met in simulation |
| Read to output, uncontended | 6 cycles | 4 cycles by design; bound asserted at the pins | bench `latency` | met in simulation |
| 500 ns skew between PHYs | absorbed | 782 blocks delivered in step | bench `skew` | met in simulation |
| Cells | about 50,000 | 99,118 synthesized; 123,994 instances with 8,274 taps at global route | R14 | over plan; sizes corrected in the specification, nothing cut |
| Macros | 16 | 16 | R14 | met |
| Banned cells | 0 | 0 in the global-route database, tree and hold buffers included | `scripts/check_cells.py` on R14 | met so far |
| SLVT | at most 28% of instances | 0% | `scripts/check_cells.py` on R14 | met so far |
| Starting utilization | 53% | 53.01% (core 345.7 x 216.0 um); 58% placed at global route | R14 | met |
| Outline | about 1.6:1, long side south | 1.601, long side south (die 352.2 x 222.5 um) | `scripts/check_floorplan.py` on R14 | met |
| Pin order, south M5/M7, west ring and scan | as the pin lists | 2,418 of 2,418 pins | `scripts/check_pin_order.py` on R14 | met |
| Static IR drop | at most 3% per rail | not measured | none | open |
| SRAM clock lead over its staging registers | 40 to 80 ps at every corner | 14 of 32 SRAM corners outside at global route | R14 | open |
| Port registers near the mean clock arrival | sign-off's clock check | -20.9 to +26.1 ps after the trim (placement estimate) | R14 | open until extracted |
| Four-state reset check (Icarus) | no unknown control output | passes | `make xprop` | met |
| Coverage | 90% lines and branches | passes | `make coverage` | met |
| Mutants | the command's bars | 93.3% caught, 90.0% in control logic; 4 survivors that reach no output | `make mutants` (R15) | met |
| Scan | full scan, 31 + 1 chains | 31 core chains of 691 or 692, one of 222 on ring_clk; every chain shifts in simulation | runs R7, R10 | met on the R7 tree |

## What is closed and what is open

Closed: the specification and interface datasheet, the review table, the
reference model, the full RTL (frozen), the self-checking testbench (eleven
runs), the four-state Icarus check, coverage and mutants at the sign-off
command's bars, the yield-approved cell set and its check, constraints for
`func` and `shift`, and the flow through global route on the designed
floorplan, with scan stitching, the split clock gates, the SRAM clock taps,
the core reset tree and the port register trim.

Open: detailed route, GDS and the full `signoff run` of R14, and with them
extracted timing in both modes, power and IR drop, DRC and LVS; the SRAM clock
lead window at both corners, which cell delays alone cannot meet (run
record R11 to R14, section 5); the scan-enable tree after the gate split, whose
new SE loads were left unbuffered in R14 (up to 1.67 ns of slew, found at
global route; the scripts now repair it, but R14 was built before); the
hand-off views, which need the final layout. The cell count is about twice the
planned 50,000; the specification, section 10, gives the measured sizes.

## Building and testing

The repository builds from its own checkout with the installed tools:
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, Python 3 with pytest, KLayout, and the ASAP7
platform. Sign-off is the installed `signoff` command, configured in
`signoff/frx_deinterleaver.toml`; only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, lint, bench, Icarus check, mutants, coverage, synthesis to detailed placement, the placement report, the early sign-off and the floorplan, pin and cell checks |
| `make bench` | `signoff run --only lock,design,bench` |
| `make xprop` | four-state reset check of the RTL in Icarus |
| `make place` | synthesis, floorplan, placement under `build/flow` |
| `make place-report` | slow-corner timing, congestion, supply check and pictures of the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make route-global`, `make route-detail`, `make finish` | the later stages one at a time, each from the result of the one before |
| `make eco` | timing and design-rule repair on the routed database, as a variant of its own |
| `make handoff` | GDS, abstract LEF, slow and fast timing models, netlist, SPEF, SDC, cell-set script and pin lists under `build/handoff` |
| `make signoff` | every stage from the RTL to GDS, the hand-off views, the project's checks of the final layout and the full `signoff run` |
| `make scan-shift` | shifts a pattern through every chain of the stitched database in Verilator |
| `make checks` | cell set, floorplan and pin order checks |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench |
| `tests/` | model tests, the Icarus bench and its cell models, the scan shift bench, test cases |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `doc/` | specification, interface datasheet, review table |
| `flow/` | ORFS configuration, hooks and constraints |
| `pins/` | the PCS, client and west-edge pin lists (generated by `scripts/make_pin_lists.py`) |
| `scripts/` | cell set, cell, floorplan and pin checks, scan shift and Icarus runners |
| `signoff/` | sign-off configuration, the locked limits and the bump feed points |
| `runs/` | run table, run records and pictures |
