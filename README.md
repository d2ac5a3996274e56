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

![Final layout of the first full pass, run R14](runs/final_layout.png)

The design is **not signed off**. The last complete sign-off run (R17, on the
first full pass R14) ended in SIGNOFF FAIL with 24 checks passed and 4 failed:
slack, electrical, clocks and ir. Since then the RTL took five post-freeze
fixes found by review and new tests (specification, section 11), the power
grid was rebuilt (R19), and the flow gained repair margins, a port-register
trim on global-route parasitics, the scan-enable repair, a later clock for
the output stage's clock gates and a patch stage before detailed route. The
new RTL has been laid out to global route with every timing check met there
(R28: setup +11.8 ps, hold +18.3 ps, no overflow, port registers -15 to
+24 ps from the mean). R28 was then routed with no violation left (3 h 45 min,
46.2 GB on 8 threads) and written to GDS, but not yet signed off, so no
sign-off figure of the new RTL exists yet. Each open item stands in `signoff/pending`
with its latest figure.

## Targets and measured results

The table gives each target of the specification against the latest measured
figure and the run that made it (slow corner SS 0.63 V 100 C unless stated;
sign-off figures with extracted parasitics). R14 was laid out from commit
`91697a6`, R17 ran on `37e61fb` and R18 on `c550d00`; R19 to R21 ran on
commits `d40ce12` to `98b7817` of this series, R28 on `6fe26ec` (its detailed
route on `3e11838`), and the bench, coverage and
mutant figures are from commit `ec0be70`. [runs/](runs/runs.rst) has every run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 941.176 ps | setup -16.3 ps on 9 endpoints after extraction (R17); +11.8 ps at global route and +6.5 ps on the flow's own extraction of the routed layout (R28, not sign-off) | R17, R28 | open |
| Hold, every corner and mode | no violation | -7.9 ps FF after extraction (R17); +20.2 ps SS, +18.3 ps FF at global route, +5.5 ps SS and +1.8 ps FF on the flow's own extraction (R28, not sign-off) | R17, R28 | open |
| Register ring clock, shift mode | 5 ns; 10 ns | met | R17 | met |
| Slew and capacitance | Liberty's and the SDC's | 1,119 SE pins over (R17); no violation at global route (R28) | R17, R28 | open |
| Clock tree | sign-off's clock check | 7 port registers to 84.7 ps from the mean, limit 47.1 ps (R17); -15 to +24 ps at global route (R28); clock-pin slew 78.8 ps at TT, limit 60 (R17); 80 clock pins over 65 ps at SS at global route (R28), their two drivers sized before detailed route | R17, R28 | open |
| Static IR drop | at most 3% per rail | VDD 4.26%, VSS within 3% (R18); 1.46% and 1.36% with the new grid on R14's layout (R19) | R18, R19 | open |
| Power on the workload | estimate | 198.7 mW (SRAMs at 8 and 2 mW) | R17 | estimate |
| DRC, LVS, routing | no marker, no open or short | pass (black-box SRAMs) | R17 | met on R14 |
| Equivalence and RTL proof | proved | pass | R17 | met on R14 |
| Throughput | 800 Gb/s | 832.1 Gb/s carried, no loss (4% above nominal offered) | bench `workload` | met in simulation |
| Read to output, uncontended | 6 cycles | within the pin-level bound of the interface datasheet, section 6.3 (13 edges from the third following block's PCS sample), worst 11, on one-lane groups, a group of eight and two of four | bench `latency` | met in simulation |
| 500 ns skew between PHYs | absorbed | 782 blocks delivered in step | bench `skew` | met in simulation |
| Cells | about 50,000 | 98,894 synthesized | R21 | over plan; sizes corrected in the specification, nothing cut |
| Macros | 16 | 16 | R21 | met |
| Banned cells | 0 | 0 in R14's final database and R21's placement | `make check-cells-final`, CI | met |
| SLVT | at most 28% of instances | 0% | `make check-cells-final` | met |
| Starting utilization | 53% | 53.01% (core 345.7 x 216.0 um, frozen) | R14 | met |
| Outline | about 1.6:1, long side south | 1.601, die 352.188 x 222.480 um | R14 | met |
| Pin order, south M5/M7, west ring and scan | as the pin lists | 2,418 of 2,418 pins | `make check-pins-final` | met on R14 |
| SRAM macro paths | setup and hold at SS and FF | no miss among R17's worst paths; not measured since | R17 | open |
| Four-state reset check (Icarus) | no unknown control output | passes | `make xprop` | met |
| Coverage | 90% lines and branches | 99.5% of lines, 99.2% of branches | R24 | met |
| Mutants | the command's bars | 93.3% caught, 90.0% in control logic; 4 survivors that reach no output in functional mode (run record R24) | R24 | met |
| Scan | full scan, 31 + 1 chains | every chain shifts on R14's final layout | `make scan-shift-final` | met on R14 |

## What is closed and what is open

Closed: the specification and interface datasheet, the review table with the
first full pass's findings (DR9 to DR12, RV4 to RV7), the reference model,
the RTL with its post-freeze fixes, the self-checking testbench (twelve runs,
and the parity test with its own SRAM model), the four-state Icarus check,
coverage and mutants at the sign-off command's bars, the cell set and its
check, constraints for `func` and `shift`, the power grid, the flow to global
route with the closure settings, the hand-off views and their check
(`make check-views`), and the integration notes.

Open: detailed route, ECO and the whole sign-off run of the new RTL
(`make signoff`, which runs the ECO stage and signs off its database), and
with them every row of `signoff/pending`. At global route (R28) the output
stage's gate enables from `client_ready` are the worst paths, at +11.8 ps
against the flow's 20 ps margin. The ECO's detailed route works over the
whole block even for a few nets, about as long as the first detailed route.
Detailed route took 2 h 35 min and 44.6 GB on 10 threads in R14; the flow now
holds it at 8 threads. The cell count is about twice the planned 50,000; the
specification, section 10, gives the measured sizes. The clock-pin slew at
the typical corner, where sign-off's 60 ps limit applies, is not measured by
the flow, which loads the slow and fast corners only.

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
| `make eco` | timing and design-rule repair on the routed database, as a variant of its own |
| `make handoff` | GDS, abstract LEF, slow and fast timing models, netlist, SPEF, SDC, cell-set script and pin lists under `build/handoff` |
| `make check-views` | pins, outline and cells of the hand-off views against the netlist and pin lists |
| `make signoff` | every stage from the RTL to GDS, the ECO, the hand-off views and their check, the project's checks of the final layout and the full `signoff run` on the ECO's database |
| `make scan-shift` | shifts a pattern through every chain of the stitched database in Verilator |
| `make checks` | cell set, floorplan and pin order checks |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench |
| `tests/` | model tests, the Icarus bench and its cell models, the scan shift bench, test cases |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `doc/` | specification, interface datasheet, review table, integration notes |
| `flow/` | ORFS configuration, hooks and constraints |
| `pins/` | the PCS, client and west-edge pin lists (generated by `scripts/make_pin_lists.py`) |
| `scripts/` | cell set, cell, floorplan and pin checks, scan shift and Icarus runners |
| `signoff/` | sign-off configuration, the locked limits and the bump feed points |
| `runs/` | run table, run records and pictures |
