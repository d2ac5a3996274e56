..  ==========================================================================
..  integration.rst   integration notes for the chip team
..  ==========================================================================

===================================================
Uglich-FRX receive deinterleaver: integration notes
===================================================

1. Block
========

``frx_deinterleaver`` is handed to chip integration as a hard block, placed
eight times on the chip, once per port pair. ``make handoff`` writes the views
below from the ECO's final database, and ``make check-views`` checks their
pins, directions, size and cells against each other (``make views`` runs
both). The views of release 1.0 are those that ``make signoff`` wrote in
its release run R49 (``make signoff-1.0`` now). Release 1.1 changes no port,
pin or register of these views, and has no views of its own yet, since its
ECO's routing is not yet clean (release notes, section 2.2). Timing figures here are read from the slow and fast
models by ``scripts/lib_summary.py``. They were first taken from the views
of run R39 (``FINAL_VARIANT=eco3``), and the script prints the same figures
for R49's models, whose layout differs from R39's only in the routes of four
nets. Sign-off figures are from R49 and equal those of R42 on R39, but for
R42's corner-spacing misses.

=============================== ==================================================
File                            Content
=============================== ==================================================
frx_deinterleaver.gds           layout, SRAM masters left empty
frx_deinterleaver.lef           abstract with pins, supply straps and obstructions
frx_deinterleaver_slow.lib      timing model, SS 0.63 V 100 C
frx_deinterleaver_fast.lib      timing model, FF 0.77 V 0 C, for hold
frx_deinterleaver.v             netlist without fill, tap and decap cells
frx_deinterleaver.spef          extracted parasitics
frx_func.sdc, frx_shift.sdc     source constraints of each mode (section 7)
frx_deinterleaver_flow.sdc      functional constraints as the flow wrote them
cell_set.py                     script that writes the approved cell list
\*_pins.txt                      pin order of each edge (PCS, client, west)
=============================== ==================================================

2. Outline and pins
===================

The outline is fixed at the RTL freeze (specification, section 11). The die is
352.188 x 222.480 um with its origin at 0, 0, and the core runs from 4.320,
4.320 to 350.028, 220.320 um. All 2,418 signal pins sit on the south and west
edges, 0.192 um deep, in the order of the pin lists. On the south edge the
index runs from west to east and even indices are on M5, odd ones on M7. On the
west edge it runs from south to north with M4 and M6 alternating the same way.

The south edge carries 2,249 pins between x = 4.908 and 349.452 um, in the
order below.

============= ======================================================= ==============
Index         Pins                                                    List
============= ======================================================= ==============
0 to 514      pcs0_valid, pcs0_data[0] to [513]                       PCS
515           client_ready                                            client
516 to 1733   positions 0 to 15 of 76 pins each: client_valid[p],     client
              client_instance, client_slot, client_calendar and
              client_block bits of position p, lowest bit first,
              and core_clk (1124) and core_rst_n (1125) after
              position 7
1734 to 2248  pcs1_valid, pcs1_data[0] to [513]                       PCS
============= ======================================================= ==============

The west edge carries 169 pins between y = 4.908 and 30.732 um, next to the
ring node in the south-west corner.

============= ===========================================================
Index         Pins
============= ===========================================================
0, 1          ring_clk, ring_rst_n
2 to 52       ring_in_valid, ring_in_kind, ring_in_hop, ring_in_address,
              ring_in_data, each lowest bit first
53 to 103     ring_out_* in the same order
104           scan_en
105 to 168    scan_in[0] to [31], then scan_out[0] to [31]
============= ===========================================================

3. Layers
=========

Signals are routed on M1 to M7 inside the block. The supply grid uses the M1
and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7 straps 0.544 um wide at
21.6 um, M8 straps 1.6 um wide at 6.4 um and M9 straps 1.6 um wide at 25.2 um,
with VDD and VSS half a pitch apart. The M9 straps are the
block's supply pins, 13 for VDD and 14 for VSS, from y = 4.311 to 220.329 um.

The abstract obstructs every layer from M1 to M9 over 0, 0 to 350.028,
220.343 um. The top must therefore route nothing across the block and can
connect to it only at the edge pins and the M9 straps. The only unobstructed
area inside the outline is a strip of 2.160 um along the east edge and
2.137 um along the north edge.

4. Supply and bumps
===================

Each rail is fed from bumps of its own, 50 um apart in x and y, with the VSS
pattern offset from the VDD pattern by 25 um in both directions. The pattern
is centred on the die and keeps 10 um from its edges. Every bump is a 16 um pad
over the nearest M9 strap of its rail, and the drop analysis takes the points
of that strap under the pad, 4 um apart, as the source. The feed points of
the sign-off configuration hold 35 VDD bumps (168 points) and 28 VSS bumps
(140 points).

The block's share of the static drop is limited to 3% of the 0.7 V supply,
21 mV per rail, from the M9 source points (specification, section 7). The
drop of the package, the bumps and the top's own grid adds to it. Sign-off
reads the block's share as below (run R49, with the workload's activity).

===== ========== ================= ==========================================
Rail  Limit      Drop              Worst point
===== ========== ================= ==========================================
VDD   21 mV, 3%  9.3 mV, 1.33%     lane 5 flag SRAM, (251.5, 114.0) um
VSS   21 mV, 3%  9.4 mV, 1.35%     lane 6 flag SRAM, (275.8, 113.7) um
===== ========== ================= ==========================================

The power on the workload is 192.5 mW at TT (R49). Sign-off adds the
specification's 8 and 2 mW to the Liberty power of each payload and flag SRAM
(about 11.2 and 5.0 mW each), which makes the drop an estimate as well.

The flow's own final report prints a larger drop for the same layout, 4.36%
on VDD and 4.45% on VSS (27.4 and 28.0 mV of 0.63 V, R49). That figure is not
the block's. The report runs ``analyze_power_grid`` at the slow corner and
0.63 V with no activity given, so every net toggles at the tool's default
rate and the SRAMs get their Liberty power alone (212 mW in all). It feeds
each rail over the whole length of its M9 pins. Sign-off feeds the rails at
the bump points above and takes the workload's activity at TT and 0.7 V.
Analysed again on R49's database, the flow's power gave 27.4 mV on VDD with
the flow's feed and 32.9 mV at the bump points, and sign-off's power gave
6.6 and 9.3 mV. The power map makes the difference, not the feed. With the
default activity the worst drop lies in the lanes' overhead-lock logic
instead of at the flag SRAMs (record of R51, section 4).

5. Clocks
=========

The clocks and their margins are those of the functional and shift SDCs and
are listed below. ``core_clk`` and ``ring_clk`` are asynchronous, and the top
must time no path between them. Every crossing inside the block is bounded by
its own SDC (specification, section 5.3).

=========== ============ ========= ================== ================
Clock       Functional   Shift     Setup uncertainty  Hold uncertainty
=========== ============ ========= ================== ================
core_clk    941.176 ps   10 ns     28 ps              8 ps
ring_clk    5 ns         10 ns     150 ps             8 ps
=========== ============ ========= ================== ================

The insertion delay from each clock pin to the registers is given below for
a rising edge. The minimum and maximum are the models' clock tree arcs. The
mean register arrival, from the log of the same run, is midway between the
early and late arrivals with the SDC's 5% derates. The port budgets of
section 6 are set from it, so a top whose tree balances the block's registers
with its own must deliver the clock at the pin this much earlier. The figures
assume an ideal clock at the pin, and the models take no clock slew into
account.

=========== ======== =========== =========== ===================
Clock       Model    Minimum     Maximum     Mean register
=========== ======== =========== =========== ===================
core_clk    slow     343.7 ps    581.4 ps    476.8 ps
core_clk    fast     197.8 ps    332.1 ps    266.1 ps
ring_clk    slow     151.6 ps    169.0 ps    161.7 ps
ring_clk    fast     80.7 ps     89.2 ps     85.6 ps
=========== ======== =========== =========== ===================

6. Port budgets
===============

The budgets below are the specification's and are set in the SDC of each
mode. Input and output delays are measured from the clock's mean register
arrival (section 5), with a minimum of 0 for hold. The drivers and loads are
those the block was closed against.

===================== ============= ============= =================== ======
Ports                 func          shift         Driver              Load
===================== ============= ============= =================== ======
pcs0_*, pcs1_*        in 376 ps     in 376 ps     BUFx2_ASAP7_75t_R   \-
client_ready          in 423 ps     in 423 ps     BUFx4_ASAP7_75t_R   \-
client_* outputs      out 423 ps    out 423 ps    \-                  10 fF
ring_in_*             in 2.5 ns     in 2.5 ns     BUFx4_ASAP7_75t_R   \-
ring_out_*            out 2.5 ns    out 2.5 ns    \-                  4 fF
scan_in[0] to [30]    in 376 ps     in 5 ns       BUFx4_ASAP7_75t_R   \-
scan_out[0] to [30]   out 423 ps    out 5 ns      \-                  4 fF
scan_in[31]           in 2.5 ns     in 5 ns       BUFx4_ASAP7_75t_R   \-
scan_out[31]          out 2.5 ns    out 5 ns      \-                  4 fF
scan_en               held at 0     held at 1     BUFx4_ASAP7_75t_R   \-
===================== ============= ============= =================== ======

Each reset pin is bounded to one period of its own clock up to the first
synchroniser stage, with no hold check.

The block's side of each interface, as the models give it at the pins, is
listed below with the worst value of each group. Setup and hold are relative
to the clock edge at the pin, and clock to output is at the SDC's load.

================ ============ ============ ===================== =================
Ports            Setup, slow  Hold, fast   Clock to output, slow Clock to output,
                                                                 fast (minimum)
================ ============ ============ ===================== =================
pcs0_*, pcs1_*   -98.1 ps     227.1 ps     \-                    \-
client_ready     -130.4 ps    217.7 ps     \-                    \-
client_* outputs \-           \-           624.3 to 771.6 ps     336.3 ps
ring_in_*        84.6 ps      45.7 ps      \-                    \-
ring_out_*       \-           \-           295.3 to 334.7 ps     148.5 ps
================ ============ ============ ===================== =================

7. Constraints
==============

The integrator reads ``frx_deinterleaver_flow.sdc``. It is the SDC that
OpenSTA wrote in the ECO's session, copied from the ECO's ``6_final.sdc``
(R49), and it reads without any procedure of its own. It covers the
functional mode alone: ``core_clk`` at 941.176 ps, ``ring_clk`` at 5 ns and
``scan_en`` held at 0. Its contents are listed below.

======================= ======================================================
Item                    Content
======================= ======================================================
Clocks                  both clocks, the uncertainties of section 5,
                        propagated
Mode                    ``set_case_analysis 0`` on ``scan_en``
Port delays             4,618 on ``core_clk`` and 208 on ``ring_clk``, the
                        budgets of section 6 as numbers, each with a
                        ``-reference_pin``
core_clk reference      ``u_crossbar.g_position[15].select[4]$_SDFF_PP0_/CLK``
ring_clk reference      ``u_ring_node.reply_data[0]$_SDFF_PP0_/CLK``
Reset pins              input delay 0 on each, without a reference
Drivers and loads       1,119 ``set_driving_cell`` and 1,299 ``set_load``,
                        one for each port
Derates                 5% each way, 10% on the SRAM cells
Exceptions              7 ``set_max_delay`` and 7 ``set_false_path -hold``,
                        with the registers listed by cell name
======================= ======================================================

The reference pins lie inside the block, so the file is read with the
block's own netlist and parasitics as the current design, not with the
timing models. Each reference was chosen once in the ECO's session, as the
register whose clock arrives nearest the mean at the slow and fast corners
together, with the routed layout's parasitics read ahead of the SDC.
Sign-off chooses again at each corner in a session of its own and took
other registers for ``core_clk`` (SS ``u_crossbar.g_transport[11].block[24]``,
TT ``g_decoder[3].u_decoder.block_0[224]``, FF
``g_lane[4].u_buffer.assembly[20]``). No SDC of the shift mode is written
with its delays resolved. That mode exists only as ``frx_shift.sdc``.

``frx_func.sdc`` and ``frx_shift.sdc`` are the sources of the two modes.
Both source ``/opt/signoff/sdc.tcl``, the sign-off command's SDC procedures,
by that absolute path, and the file is not among the views, so neither SDC
can be read as handed over. They use its ``at_mean_arrival`` procedure,
which takes the clock arrival of every register of the clock, midway between
early and late, and returns ``-clock CLOCK -reference_pin PIN`` for the
register nearest the mean at every corner of the session. Clock gates and
the SRAM macros are left out of the mean. The port budgets then count from
the mean register arrival of section 5. To read a mode SDC elsewhere, the
session needs the following:

- ``at_mean_arrival`` defined before the read. It uses OpenSTA's own
  commands and runs in OpenROAD or OpenSTA only.
- The block's netlist with its clock tree and parasitics, and
  ``::clock_tree_built`` set to 1 or the clocks propagated before the read.
  With ideal clocks the procedure returns ``-clock CLOCK`` alone, and the
  budgets then count from the clock pin.
- The fakeram Liberty, without which the read stops.

The registers of the exceptions are found by their names as synthesis left
them, so the mode SDCs apply to the block's netlist only.

8. Resets
=========

Both resets are asynchronous and active low. Each acts through a two-stage
synchroniser in its own domain and takes effect only while that domain's clock
runs. Each must be held low for at least 40 ns, which is 42 ``core_clk`` and
8 ``ring_clk`` cycles (interface datasheet, section 8.2). No order between
the two is required, because neither changes anything in the other domain.
PCS transfers and ring words are taken from the third edge of their clock
after their reset rises. Requests for core registers are refused up to the
first ``ring_clk`` edge after ``core_rst_n`` rises and carried out from the
fourth. ``RING_STATUS.core_ready`` shows when the core is out of reset.

Until ``core_clk`` has run with ``core_rst_n`` low for at least the minimum
length, no request may be sent to this node. Before then a request may be
refused or left without a reply, and ``RING_STATUS.core_ready`` may read 1.
Words for other nodes are passed on in any state.

9. Scan
=======

Every flip-flop is a scan flip-flop, stitched into the 32 chains below
(specification, section 5.5). Chains never mix the two clocks, because lockup
latches are banned. The lengths are those of release 1.0's final database.

========== ========== ================================ ============================
Chains     Clock      Flip-flops                       Ports
========== ========== ================================ ============================
0 to 30    core_clk   693 in 21 chains and 692 in 10,  scan_in[n], scan_out[n]
                      21,473 in all
31         ring_clk   222                              scan_in[31], scan_out[31]
========== ========== ================================ ============================

In shift mode both clocks come from the tester at 100 MHz, and a load takes
about 6.9 us. ``scan_en`` is a static pin. Both SDCs fix it by case analysis,
so no arc of the models times it. It must settle before the first shift edge
and before the capture edge. Its delay across the block is not yet measured.
Every chain shifts on the ECO's layout of R49 (``make scan-shift-final``).

10. Register ring
=================

The block is one node of the chip's register ring. A word passed on leaves
``ring_out`` two ``ring_clk`` edges after it was sampled, and a core-domain
register replies within 16 ``ring_clk`` cycles of its request. The ring
controller must keep at most one request open on the whole ring, from sending
it until its reply returns (interface datasheet, section 7.2). A second
request for this node while one is open is refused.

11. Timing models
=================

The slow model is for setup and the fast model for hold at the top. Both are
written from the functional SDC, one corner per session, with the SDC's
driving cells taken off. There is no shift-mode model, and the top times shift
with the shift SDC's budgets. The models leave out the items below.

- The SDC's input drivers and output loads. The top's own apply.
- On-chip variation derates and clock uncertainty. The block was closed with
  5% each way on cells and wires and 10% on the SRAM cells, and the top must
  apply its own.
- Slew dependence. Setup and hold are single values, and clock to output
  depends on the output load alone.
- Power data. VDD and VSS appear as plain input pins with no arcs.
- The block's own slack: setup +6.5 ps at SS and hold +4.9 ps at FF at
  sign-off after the ECO (R49). Hold inside a block can read several ps
  worse in flat timing at the top than in the block alone, and these
  margins are small, so the top should time the block flat.

The SRAM macros have a typical Liberty view only, which both corners read. Every
figure through the macros is therefore an estimate, including the SRAM read
paths, the SRAM clock lead, the power and the drop.

12. Cell set
============

Cells that the top adds next to the block must keep the block's yield rules
(specification, section 8). ``cell_set.py`` writes the approved list from the
installed kit by removal only. It bans fractional drives, AO, OA, AOI and OAI
cells with more than four inputs, majority and adder cells, and latches other
than the clock gates. Flip-flops and clock buffers are RVT or LVT, and SLVT is
left to timing repair, at most 28% of instances.
