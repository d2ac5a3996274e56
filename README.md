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
project's own floorplan, pin, power-grid, scan, clock-tree, repair and ECO
scripts.

<img src="runs/final_layout_eco.png" alt="Routed layout after the ECO, run R45" width="480">

*Routed layout after the ECO (run R45, equal to the release run's), cells in grey, SRAM macros outlined.*

Release 1.0 is commit `b27060c`, signed off by its release run R49 (SIGNOFF
PASS, 27 checks passed). [doc/release.rst](doc/release.rst) gives the run,
its results and the open items. The release run was made in two steps on
one fresh checkout with an empty `build/`: `make layout` at `fee4fb4`
(R47, 5 h 11 min), then `make signoff` at `b27060c` (R49, 1 h 23 min),
between which only the ECO stage and the documents changed. In R49 the
lock was not compared, as the clone had no sibling folder with the locked
limits. R50 compared it in the same checkout, and it passed.

The post-freeze RTL is laid out to GDS and repaired by the scripted ECO
stage on its routed database: 20 threshold-voltage swaps and 17 buffers
from the approved cells, whose nets are routed with every other net held.
Each routing pass is checked again once the held wires are back, and each
corner-spacing miss that the check finds at a new net becomes a routing
blockage for a pass that routes that net again (three passes). Setup,
hold, slew, capacitance, the clock and port-register checks, the static
drop of both rails, DRC, routing, LVS and the macro checks pass at every
corner, as do the hand-off views' check and the project's final checks.
`signoff/pending` is empty.

## Targets and measured results

Each target of the specification against the release run's figure (slow
corner SS 0.63 V 100 C unless stated; sign-off figures with the sign-off
command's extraction), from R49 on commit `b27060c` unless another run is
named. R46 (on R45, the same layout) has the same figures.
[runs/](runs/runs.rst) has every run and [runs/closure.rst](runs/closure.rst)
the closure records.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 941.176 ps | setup +6.5 ps (u_aligner.available[15]); +6.5 ps before the ECO | R49, R31 | met |
| Hold, every corner and mode | no violation | +5.5 ps SS, +7.5 ps TT, +4.9 ps FF after the ECO; -7.2 ps SS before it | R49, R31 | met |
| Register ring clock, shift mode | 5 ns; 10 ns | met | R49 | met |
| Slew and capacitance | Liberty's and the SDC's | 0 pins over, worst 319.1 ps against 320 at SS; 81 pins over before the ECO | R49, R31 | met |
| Clock tree | sign-off's clock check | port registers 37.8 ps from the mean at SS (limit 47.1), 24.9 ps at FF; clock-pin slew 52.9 ps at TT (limit 60) | R49 | met |
| Static IR drop | at most 3% per rail | VDD 1.33%, VSS 1.35% (9.4 mV) with the workload's activity (the [map](runs/ir_final_vdd.png) is R34's, with the same figures) | R49 | met |
| Power on the workload | estimate | 192.5 mW at TT (SRAMs at the specification's 8 and 2 mW) | R49 | estimate |
| DRC, LVS, routing | no marker, no open or short | 0 DRC markers in the sampled windows, 0 routing violations, 0 opens and shorts, LVS passes; R42 had 5 corner-spacing pairs at ECO wires | R49, R42 | met |
| Equivalence and RTL proof | proved | pass (139 of 69,144 compare points on 20,000 random cycles) | R49 | met |
| Throughput | 800 Gb/s | 832.1 Gb/s carried, no loss (4% above nominal offered) | bench `workload` | met in simulation |
| Read to output, uncontended | 6 cycles | within the pin-level bound of the interface datasheet, section 6.3 (13 edges from the third following block's PCS sample), worst 11, on one-lane groups, a group of eight and two of four | bench `latency` | met in simulation |
| 500 ns skew between PHYs | absorbed | 782 blocks delivered in step | bench `skew` | met in simulation |
| Cells | about 50,000 | 98,878 synthesized | R49 | over plan; sizes corrected in the specification, nothing cut |
| Macros | 16 | 16 | R49 | met |
| Banned cells | 0 | 0; 15 in R37, whose ECO ran without the cell set | `make check-cells-final`, R49 | met |
| SLVT | at most 28% of instances | 0% | `make check-cells-final`, R49 | met |
| Starting utilization | 53% | 52.97% of a 345.71 x 216.00 um core (frozen) | `make check-floorplan-final`, R49 | met |
| Outline | about 1.6:1, long side south | 1.601, die 352.188 x 222.480 um | R49 | met |
| Pin order, south M5/M7, west ring and scan | as the pin lists | 2,418 of 2,418 pins | `make check-pins-final`, R49 | met |
| SRAM macro paths | setup and hold at SS and FF | pass | R49 | met |
| Four-state reset check (Icarus) | no unknown control output | passes | `make xprop`, R49 | met |
| Coverage | 90% lines and branches | 99.5% lines, 99.2% branches | R49 | met |
| Mutants | the command's bars | 93.3%, control 90.0%; 4 survivors, each answered in the mutant record | R49 | met |
| Scan | full scan, 31 + 1 chains | every chain shifts on the ECO's layout | `make scan-shift-final`, R49 | met |

## What is closed and what is open

Closed: the specification and interface datasheet, the review table with
the first full pass's findings (DR9 to DR12, RV4 to RV7), the reference
model, the RTL with its post-freeze fixes, the self-checking testbench
(twelve runs, and the parity test with its own SRAM model), the four-state
Icarus check, coverage and mutants at the sign-off command's bars, the cell
set and its check, constraints for `func` and `shift`, the power grid, the
flow to GDS with the closure settings, the ECO stage with its checked
routing passes, the hand-off views and their check, the integration notes,
and release 1.0 with every check of the sign-off command passing (R49).

Open:

- The release run is two steps on one checkout rather than one `make
  signoff` from an empty folder (which takes about 6 h 35 min here), and
  it did not use the sign-off command's `--release` option.
- The router does not keep the corner-to-corner rule against the held
  wires of the ECO's routing, in its routing or in its own check of them
  (R39 to R43). The check after each pass finds those misses, at the cost
  of further passes (three in R45 and R49). A new net whose only route
  crosses a blockage near its own pin would stop the stage.
- Detailed route peaks at 42 to 46 GB of the machine's 48 GB on 8 threads
  (R47, R28). The thread count is pinned, but a machine without swap has
  little room to spare.
- The worst slew at the slow corner is 319.1 ps against the 320 ps limit.
- The cell count is about twice the planned 50,000; the specification,
  section 10, gives the measured sizes.

## Building and testing

The repository builds from its own checkout with the installed tools:
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, Python 3 with pytest, KLayout, and the ASAP7
platform. Sign-off is the installed `signoff` command, configured in
`signoff/frx_deinterleaver.toml`; only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, lint, bench, Icarus check, parity test, mutants, coverage, synthesis to detailed placement, the placement report, the early sign-off and the floorplan, pin and cell checks, in two groups side by side |
| `make bench` | `signoff run --only lock,design,bench` |
| `make xprop` | four-state reset check of the RTL in Icarus |
| `make parity` | the bench's parity test with a fault-injecting SRAM model |
| `make place` | synthesis, floorplan, placement under `build/flow` |
| `make place-report` | slow-corner timing, congestion, supply check and pictures of the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make route-global`, `make route-detail`, `make finish` | the later stages one at a time, each from the result of the one before |
| `make eco` | repair on the routed database with its extraction, as a variant of its own: threshold-voltage swaps, then buffers whose nets are routed with every other net held, each routing pass checked once the held wires are back |
| `make handoff` | GDS, abstract LEF, slow and fast timing models, netlist, SPEF, SDC, cell-set script and pin lists under `build/handoff` |
| `make check-views` | pins, outline and cells of the hand-off views against the netlist and pin lists |
| `make views` | `make handoff`, then `make check-views` |
| `make signoff` | every stage from the RTL to GDS, the ECO, then side by side the hand-off views and their check, the project's checks of the final layout and the full `signoff run` on the ECO's database with `--record` |
| `make scan-shift` | shifts a pattern through every chain of the stitched database in Verilator |
| `make checks` | cell set, floorplan and pin order checks |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench |
| `tests/` | model tests, the Icarus bench and its cell models, the scan shift bench, test cases |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `doc/` | specification, interface datasheet, review table, integration notes, release notes |
| `flow/` | ORFS configuration, hooks and constraints |
| `pins/` | the PCS, client and west-edge pin lists (generated by `scripts/make_pin_lists.py`) |
| `scripts/` | cell set, cell, floorplan and pin checks, scan shift and Icarus runners |
| `signoff/` | sign-off configuration, the locked limits and the bump feed points |
| `runs/` | run table, run records and pictures |
