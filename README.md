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

![Final layout, cells and macros, run R14](runs/final_layout.png)

The design is **not signed off**. The RTL is frozen (specification, section
11). The first full pass (run R14) reached GDS with no routing violation, and
the whole `signoff run` on it (run R17) ended in SIGNOFF FAIL with 24 checks
passed and 4 failed: slack (setup -16.3 ps on 9 endpoints, hold -7.9 ps on 13),
electrical (unbuffered scan-enable pins of the split clock gates), clocks (7
port registers beyond 5% of the period from the mean, 7 clock pins over 60 ps
of slew at TT) and ir (3.25% VDD, 6.88% VSS; 4.26% VDD with VSS met after the
bump pattern was centred, run R18). DRC, LVS, routing, equivalence, the RTL
proof, gate-level simulation and power pass. Each miss stands in
`signoff/pending`.

## Targets and measured results

The table gives each target of the specification against the latest measured
figure and the run that made it. Flow and sign-off figures are from runs R14,
R17 and R18 (frozen RTL; slow corner SS 0.63 V 100 C unless stated; sign-off
figures with extracted parasitics). R14 was laid out with the tree and route
scripts of commit `91697a6`; the scan-enable repair of `ca72c0a` and the
centred bumps of `c550d00` came after it, so a rebuild from this commit
differs there. R17 ran on commit `37e61fb`, R18 on the bumps of `c550d00`. [runs/](runs/runs.rst) has every run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 941.176 ps | setup -16.3 ps on 9 of 46,793 endpoints, TNS -48.1 ps | R17 | open |
| Hold, every corner and mode | no violation | -1.4 ps SS, -2.6 ps TT, -7.9 ps FF (13 endpoints) | R17 | open |
| Register ring clock, shift mode | 5 ns; 10 ns | met | R17 | met |
| Slew and capacitance | Liberty's and the SDC's | 1,119 SE pins over at SS, up to 1.78 ns against 0.32 ns | R17 | open |
| Clock tree | sign-off's clock check | 7 port registers up to 84.7 ps from the mean (limit 47.1 ps); 7 clock pins at 78.8 ps slew at TT (limit 60) | R17 | open |
| Static IR drop | at most 3% per rail | VDD 3.25%, VSS 6.88% (R17); VDD 4.26%, VSS within 3% with centred bumps (R18) | R17, R18 | open |
| Power on the workload | estimate | 198.7 mW (SRAMs at 8 and 2 mW) | R17 | estimate |
| DRC, LVS, routing | no marker, no open or short | pass (black-box SRAMs) | R17 | met |
| Equivalence and RTL proof | proved | pass; 127 of 68,997 compare points by 20,000 random cycles | R17 | met |
| Throughput | 800 Gb/s | 832.1 Gb/s carried, no loss (4% above nominal offered) | R17 bench | met in simulation |
| Read to output, uncontended | 6 cycles | 4 cycles by design; bound asserted at the pins | bench `latency` | met in simulation |
| 500 ns skew between PHYs | absorbed | 782 blocks delivered in step | bench `skew` | met in simulation |
| Cells | about 50,000 | 99,102 synthesized (sign-off count); 115,704 standard cells placed without fill and taps | R17, R14 | over plan; sizes corrected in the specification, nothing cut |
| Macros | 16 | 16 | R14 | met |
| Banned cells | 0 | 0 in the final database | `make check-cells-final` | met |
| SLVT | at most 28% of instances | 0% | `make check-cells-final` | met |
| Starting utilization | 53% | 53.01% (core 345.7 x 216.0 um); 58% placed | R14 | met |
| Outline | about 1.6:1, long side south | 1.601, long side south (die 352.2 x 222.5 um) | `make check-floorplan-final` | met |
| Pin order, south M5/M7, west ring and scan | as the pin lists | 2,418 of 2,418 pins | `make check-pins-final` | met |
| SRAM clock lead over its staging registers | 40 to 80 ps at every corner | outside for 11 of 16 SRAMs at slow, 1 at typical, 3 at fast | `make sram-offsets` on R14 | open |
| Four-state reset check (Icarus) | no unknown control output | passes | `make xprop` | met |
| Coverage | 90% lines and branches | passes | R17 | met |
| Mutants | the command's bars | 93.3% caught, 90.0% in control logic; 4 survivors that reach no output | R17 | met |
| Scan | full scan, 31 + 1 chains | 31 core chains of 691 or 692, one of 222 on ring_clk; every chain shifts on the final layout | `make scan-shift-final` | met |

## What is closed and what is open

Closed: the specification and interface datasheet, the review table, the
reference model, the full RTL (frozen), the self-checking testbench (eleven
runs), the four-state Icarus check, coverage and mutants at the sign-off
command's bars, the yield-approved cell set and its check, constraints for
`func` and `shift`, and the flow from synthesis to GDS with scan stitching,
the split clock gates, the SRAM clock taps, the core reset tree and the port
register trim; DRC, LVS, routing, equivalence and gate-level simulation pass
on the final layout; the hand-off views are built by `make handoff`.

Open, each with its figure in `signoff/pending`: setup and hold by up to 16 ps,
the scan-enable slew of the split clock gates (the scripts now repair it; the
ECO for R14's database, `make eco`, is written but has not run), the port
registers' distance from the mean clock arrival with extracted parasitics,
clock-pin slew at TT on 7 pins, the VDD drop at the north SRAM row, and the
SRAM clock lead window at both corners, which cell delays alone cannot meet
(run record R11 to R14). `make signoff` chains every step but was not run in
one piece; its steps were run one by one. The cell count is about twice the
planned 50,000; the specification, section 10, gives the measured sizes. The
SDC sets no clock-path slew limit, so no own clock-slew measurement is made.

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
