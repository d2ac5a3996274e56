..  ==========================================================================
..  full_pass.rst   first full pass to GDS and the whole sign-off run
..  ==========================================================================

===================================================
Runs R14, R17 and R18: first full pass and sign-off
===================================================

1. Runs
=======

R14 takes the frozen RTL from synthesis to GDS in ``build/flow`` (``make
place``, ``cts``, ``route-global``, ``route-detail``, ``finish``; 8 to 12
threads). R17 is ``signoff run signoff/frx_deinterleaver.toml --record -j
10`` on its final database and GDS, with the project's own checks of the
final layout beside it. R18 repeats only ``power`` and ``ir`` after the bump
pattern was changed. The stages up to global route are in the record of runs
R11 to R14.

2. Detailed route and final layout
==================================

Detailed route took 2 h 35 min on 10 threads and 44.6 GB at its peak, most of
it in the first three iterations, and ended with no violation.

::

    violations by iteration: 45831 8656 7301 262 16 3 3 0
    Total wire length = 1169350 um.
    Total number of vias = 1430926.

The final database holds 302,856 instances, of which 187,136 are fill, tap
and decap cells and 16 are macros. Its design area is 43,482 um2 (58% of the
core). The GDS merge left the two SRAM masters empty, as the kit ships no
layout for them. The hand-off views (``make handoff``) were written from it.

3. Sign-off
===========

R17 ended in SIGNOFF FAIL with 24 checks passed and 4 failed. Lock, design,
bench, coverage, mutants, gate-level simulation, size, equivalence, the RTL
proof, structure, crossings, placement, macros, grid, routing, power, DRC,
LVS, corners, parasitics, SDC, constrained and exceptions passed, and goals
met 800 Gb/s with 832.1. The misses are listed below.

::

    fail setup/func/SS: -0.016293 ns, u_register_file.lane_group[14]$_SDFFE_PP0P_/QN to u_aligner.schedule_rank[8]$_SDFFE_PP0P_/D; 9 of 46793 endpoints miss
    fail hold/func/FF: -0.00789 ns, g_lane[1].u_buffer.start_position[1]$_SDFF_PP0_/QN to g_lane[1].u_buffer.overflow$_SDFF_PP0_/SI; 13 of 46789 endpoints miss
    fail slew/func/SS: 1119 pins over; worst g_lane[5].u_buffer.u_sram_data_gate.u_icg_split15/SE 1.783 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.084728 ns (at most 0.047059); 7 of 2301 port registers over
    fail slew/func/TT: 78.845 ps (at most 60), u_register_file.access_refused$_SDFF_PP0_/CLK; 7 of 21646 pins over
    fail drop/VDD: 3.2504 % (at most 3)
    fail drop/VSS: 6.8844 % (at most 3), 48.2 mV at g_lane[6].u_buffer.u_payload_ram.u_macro (333.389, 177.984)

Causes, as far as they were read:

- Slew: the SE pins of the split clock gates, left on the scan-enable net of
  their original gate, which the tree and route stages did not repair (the
  record of R11 to R14, section 5). The scripts now repair it, and ``make
  eco`` is written for R17's database but has not run.
- Setup and hold: 9 setup and 13 hold endpoints by at most 16.3 and 7.9 ps,
  with extracted parasitics, against -1.0 ps and met at global route.
- Port registers: the trim before global route measured with placement
  parasitics, and the extracted tree is about 50 ps faster (mean register
  arrival 506.6 ps at SS against 558 estimated), which moved 7 port registers
  beyond 5% of the period.
- Drop: the first bump pattern gave VSS no bump east of x = 300 um, and the
  worst VSS point is the lane 6 payload SRAM in the east column. R18 centres
  the pattern on the die. VSS then passes and VDD reads 4.26%, at the lane 4
  payload SRAM in the north row.

::

    R18  fail drop/VDD: 4.2626 % (at most 3), 29.8 mV at g_lane[4].u_buffer.u_payload_ram.u_macro (193.853, 177.984)

The power of the workload is 198.7 mW, with the SRAMs at the specification's
8 and 2 mW and their timing views typical only, so power, drop and the paths
through the SRAMs are estimates.

4. Own checks of the final layout
=================================

The project's own checks were run one by one on R14's final database. ``make
signoff`` chains them, but was not run in one piece.

============================== ===================================================== =======
Check                          Result                                                Verdict
============================== ===================================================== =======
``make check-cells-final``     0 banned instances, SLVT 0.00%                        pass
``make check-pins-final``      2,418 of 2,418 listed pins in order                   pass
``make check-floorplan-final`` 53.01% of a 345.71 x 216.00 um core, aspect 1.601     pass
``make scan-shift-final``      every chain of 21,646 scan flip-flops shifts          pass
``make xprop``                 no unknown control output after reset                 pass
``make sram-offsets``          11 of 16 SRAMs outside 40 to 80 ps at slow, 1 at      fail
                               typical, 3 at fast
============================== ===================================================== =======

5. Figures
==========

============================ ============ ============
Figure                       Global route Final (R17)
============================ ============ ============
WNS setup, SS (ps)           -1.0         -16.3
worst hold (ps)              +9.3         -7.9 (FF)
overflow or DRC              0            0
instances                    123,994      302,856
design area (um2)            43,482       43,482
power (mW)                   \-           198.7
============================ ============ ============

Not run: an ECO round, a second full ``signoff run`` after R18, and ``make
signoff`` from a clean checkout.
