..  ==========================================================================
..  cts_third.rst   clock gate split against balancing and the plain tree
..  ==========================================================================

==========================================================
Runs R11 to R14: clock gate split and the first full tree
==========================================================

1. Runs
=======

R11, R12 and R13 build the tree stage three ways from the same R4 placement
(``3_place.odb`` of the RTL before the Icarus rewrite), each in a scratch work
area. R14 is the tree stage of the full pass, on a new placement of the
current RTL. Every run carries the reset tree, the SRAM clock trim with buffer
sizing and the chain ends of R9. Figures are at the slow corner unless a row
says otherwise.

===== ================================================ =============== =========
Run   Tree stage                                       Work area       Threads
===== ================================================ =============== =========
R11   gate balancing of R9, with its fault fixed       ``build/f6``    6
R12   no balancing, no split (R7's tree)               ``build/f9``    4
R13   every core_clk gate split                        ``build/f10``   4
R14   gates outside the output stage split, new RTL    ``build/flow``  8
===== ================================================ =============== =========

2. Causes
=========

After R7 the worst paths all ended on clock gate enables. A gate sits two
or three tree levels above its registers, and the tree builder clocks it 200
to 380 ps before them, so its enable is checked that much earlier than a
register's data would be. R7's core_clk setup skew of 420 ps is that gap.

R11 ran the balancing of R9 with its fault fixed. It delayed 235 groups with
446 buffers in three passes and raised the earliest register from 435.2 to
539.9 ps, but it delays registers, not gates, so the enable gap stayed (412
ps) and the delayed ungated leaves made the hold paths longer. Setup repair
stopped at -46.2 ps, and hold repair used 14,138 buffers and still left
-92.8 ps. The run was stopped after hold repair.

::

    core_clk balance pass 3: 1 groups delayed, 446 buffers in all
      register arrivals after balancing 539.9 to 679.0 ps, 446 buffers
    [INFO RSZ-0032] Inserted 14138 hold buffers.

R13 clones every core_clk gate with more than 32 registers, one clone per
placed cluster of at most 32, with the same enable, test enable and clock
(``clock_gate_split.tcl``, 133 of 209 gates, 915 clones). Each clone then
drives its registers through at most one buffer level, and hold before repair
fell from -159.6 to -81.7 ps. But every one of the 98 endpoints left after
setup repair was a gate of the output stage enabled from ``client_ready``:
the port's budget leaves about 170 ps after its 423 ps input delay, and three
times as many clones on that net cost the extra 30 ps.

::

    Startpoint: client_ready (input port clocked by core_clk)
    Endpoint: u_output.g_position[10].u_skid_gate.u_icg
                             -57.1   slack (VIOLATED)

R14 therefore leaves the 32 output-stage gates whole and splits the rest
(101 of 177 gates, 819 clones).

3. Results
==========

The figures after the tree stage are compared below. Hold is the worse of the
two corners. The setup skew is OpenROAD's, between the latest launching
register and the earliest capturing gate.

============================== ========= ========= ========= =========
Figure                         R11       R12       R13       R14
============================== ========= ========= ========= =========
WNS before repair (ps)         -759.4    -696.5    -720.0    -759.9
hold before repair (ps)        -162.4    -159.6    -81.7     -72.2
WNS after repair (ps)          -46.2     -28.8     -57.1     +0.1
TNS after repair (ps)          \-        -36.3     -2,823    0
hold after repair (ps)         -92.8     met       met       met
hold buffers                   14,138    9,277     4,561     5,465
core_clk setup skew (ps)       412       420       292       275
SRAM corners outside 40-80 ps  \-        15        17        15
cells                          \-        122,221   118,669   122,097
design area (um2)              \-        43,086    43,090    43,336
stage time (min)               stopped   31.3      24.5      19.3
============================== ========= ========= ========= =========

R14 meets setup and hold after the tree. Its placement, of the current RTL,
had -6.8 ps on core_clk and -54.2 ps on the crossing bounds with ideal
clocks, and 0 global-route overflow in the placement report.

4. Port registers
=================

The sign-off clock check holds the registers on port paths close to the mean
register arrival at every corner, on ASAP7 within 5% of the period or 30 ps
by the command's timing notes. The project aims at the tighter 30 ps. Measured on the R12 and R13 trees with
``port_arrivals.tcl``, the port registers spread from -86.8 to +81.5 ps
(R12) and from -62.7 to +33.7 ps (R13) at the slow corner. A trim
(``port_clock_trim.tcl``) now runs before global route: a late register moves
one buffer up its own branch, never above a clock gate, and an early group
on a leaf net gets a BUFx2 on its clock pins, with a fresh measurement after
each pass. Tried on the R13 tree it took the 2,432 port registers from 490
beyond 30 ps to none in two passes.

::

    Port clock trim before: 2432 port registers, -62.7 to 33.7 ps from the mean, 490 beyond 30 ps
    Port clock trim after pass 2: 2432 port registers, -30.0 to 27.6 ps from the mean, 0 beyond 30 ps

5. R14 at global route
======================

R14's global route (``make route-global``, 8 threads, 34 minutes) ran the
port trim first. It started from 14 port registers beyond 30 ps and left
none after four passes (108 delay buffers, 2 moves), by the placement
estimate. Routing has no overflow (M2 33.2%, M3 38.4%, M4 26.8%, M5 19.2%,
M6 11.4%, M7 2.5%). The flow's repair then fixed 463 setup endpoints and
added 1,756 hold buffers, and one setup endpoint is left at -1.0 ps.

::

    Port clock trim before: 2301 port registers, -69.1 to 25.1 ps from the mean, 14 beyond 30 ps
    Port clock trim after pass 4: 2301 port registers, -20.9 to 26.1 ps from the mean, 0 beyond 30 ps
    wns max -1.00
    worst min at fast      9.3 ps

The global-route report also shows a fault of the gate split: each clone's
SE pin was tied to the scan-enable net of its original gate, and both the
tree stage and the route stage skip ``repair_design`` on that net, because the
functional SDC holds ``scan_en`` at 0. The SE pins see up to 1.67 ns of
slew against the 320 ps limit (981 SE pins and 28 pins of the enable tree
itself). The tree and route stages now lift the case
analysis around their ``repair_design``, as placement already did, and the
ECO script does the same for R14's routed database.

::

    g_lane[5].u_buffer.u_sram_data_gate.u_icg_split15/SE  320.00 1666.50 -1346.50 (VIOLATED)

6. Not done or left open
========================

The SRAM lead window is still missed in about half the corners, because the
fast corner's lead is 0.53 of the slow one and the window then holds only
between 75.5 and 80 ps at the slow corner, narrower than one tap step. The
port trim's own fast-corner figures depend on the fast corner's mean, which
the trim reads with both corners loaded, so the one-corner figures of the
final layout are the ones that count.
