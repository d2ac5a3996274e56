..  ==========================================================================
..  closure.rst   closure runs after the first full pass
..  ==========================================================================

=================================================
Runs R20 to R22: closure settings and the new RTL
=================================================

1. Changes before the runs
==========================

The first full pass left four sign-off misses and the SRAM lead row (record of
R14, R17 and R18). The causes found there were fixed before any new layout:

============================ ==================================================
Miss                         Change
============================ ==================================================
setup -16.3 ps, hold -7.9    repair margins of 20 ps for setup and hold before
                             detailed route (DR10); the aligner's own copy of
                             the ``LANE_CONFIG`` fields (RV7)
scan-enable slew             case analysis lifted around every repair (DR11)
port registers 84.7 ps       trim measured on global-route parasitics (DR12)
clock-pin slew at TT         tree clusters of 30 um tried in R21, taken back
VDD 4.26%                    M8 every 6.4 um (R19)
SRAM lead at fast            lead set at the slow corner only (DR9)
============================ ==================================================

The RTL took the post-freeze changes of the specification, section 11, each
with its failing test or finding (RV4 to RV7 and the spacing run).

2. R20: port trim on global-route parasitics
============================================

R20 ran the new trim on R14's tree (``make route-global`` on a copy of R14's
``4_cts.odb``). The trim now routes the block once before it edits anything
and keeps, for every port register, the difference between the global-route
and the placement estimate as a bias. An estimate from global routes after an
edit stopped with EST-0104 in every form tried (after moving clock pins, and
with incremental or full routing around the edits), so each pass measures on
placement parasitics plus the bias.

::

    Port clock trim, placement estimate: 2301 port registers, -69.1 to 25.1 ps from the mean, 14 beyond 30 ps
    Port clock trim before, global-route estimate: 2301 port registers, -36.2 to 29.1 ps from the mean, 270 beyond 30 ps
    Port clock trim after pass 4: 2301 port registers, -15.0 to 22.8 ps from the mean, 0 beyond 30 ps

The two estimates differ by up to 50 ps at single registers, in both
directions, which is the size of R17's miss. The stage's setup repair then
reached +12.5 ps against its 20 ps margin. The run was stopped in hold repair
(7,897 endpoints under the 20 ps margin) once R21 had started, so it has no
final figures.

3. R21: the new RTL with the closure settings
=============================================

R21 took the RTL of commit ``6e8999a`` from synthesis to global route with
commit ``6a9048f``'s settings. Synthesis gave 98,894 cells (39,151.7 um2).
Two faults of the run itself were found on the way:

- The floorplan script sized the core from the new netlist, 345.546 um wide
  instead of the frozen 345.708 um, so the die missed the locked outline goal.
  The script now keeps the frozen core (``FROZEN_CORE_SIZE``), and R21 serves
  only to judge the settings.
- Tree clusters of at most 30 um made lane 5's latest branch 66 ps later than
  in R14 (694 against 628 ps). Hold repair after the tree started at -112 ps
  (R14: -72) and stopped at -31.7 ps after 7,140 buffers (RSZ-0064), where
  R14 met hold with 5,465. The clusters went back to the default.

============================ ============ ============
Figure                       R14          R21
============================ ============ ============
setup after the tree, SS     +0.1 ps      +6.7 ps
hold after the tree          met          -28.6 ps SS, -25.5 FF
hold buffers after the tree  5,465        7,140
port registers before trim   -69 to +25   -70 to +100 (global route)
port registers after trim    \-           -15.7 to +37.5
setup after global route     -1.0 ps      +16.9 ps
============================ ============ ============

At global route the stage's repair reached its margins within a few ps. Hold
repair took 3,761 more buffers over 2,575 endpoints.

::

    worst max at slow     19.3 ps
    worst min at slow     17.4 ps
    worst max at fast    209.9 ps
    worst min at fast     19.1 ps
    [INFO RSZ-0034] Found 19 slew violations.
    Clock pins over 65.0 ps at the slow corner: 297

Repair after the tree found 95 slew violations and buffered them, the
scan-enable nets among them, and the global-route stage found 19 more. Port
registers stood within -13 to +33 ps of the mean at either corner. The clock
pin report showed 186 pins on BUFx8 leaves of 31 or 32 registers (65 to 70 ps
at SS), 98 behind the trim's BUFx2 delay buffers with 6 to 16 registers, and
the SRAM clock pins behind BUFx3 and BUFx4 at 80 to 103 ps. The trim buffer became a
BUFx4 and the SRAM clock buffers at least a BUFx5 for R22. The typical corner,
where the limit of 60 ps applies, is not loaded in the flow, so these are
slow-corner figures only.

4. R22: the frozen outline
==========================

R22 is R21 with the frozen core, the default tree clusters and the larger
clock buffers, run as flow variant ``r22`` beside R21 and meant to become the
base of the next detailed route, ECO and sign-off.

After the tree R22 read setup -27.8 ps and hold -6.6 ps at FF after 13,237
hold buffers (RSZ-0064), against R21's +6.7 ps and 7,140 buffers. The tree
stage then got a hold margin of its own, 10 ps as in R14, with the 20 ps
margin left to global route (commit ``98b7817``). R23 repeats R22 from its
placement with that change.

============================ ============ ============ ============
After the tree               R21          R22          R23
============================ ============ ============ ============
tree clusters                30 um        default      default
hold margin of the stage     20 ps        20 ps        10 ps
setup, SS                    +6.7 ps      -27.8 ps     -27.8 ps
hold, SS and FF              -28.6, -25.5 +2.5, -6.6   +10.1, +9.1
hold buffers                 7,140        13,237       5,736
============================ ============ ============ ============

The setup miss after the tree is the same in R22 and R23, so it does not come
from the hold buffers. R22's global-route repair ended at -37.9 ps on 31
endpoints, the worst at the enable of an output-stage clock gate (the
``client_ready`` path), which R21 had met at +16.9 ps.

R22's global route ended as below. Hold, the port registers and the clock
pins improved on R21, and setup is short on one path class.

::

    worst max at slow    -38.0 ps
    worst min at slow     20.0 ps
    worst min at fast     18.7 ps
    Clock pins over 65.0 ps at the slow corner: 27

============================ ============ ============
After global route           R21          R22
============================ ============ ============
setup, SS                    +19.3 ps     -38.0 ps
hold, SS and FF              +17.4, +19.1 +20.0, +18.7
port registers from the mean -13 to +33   -17 to +36
clock pins over 65 ps at SS  297          27
design area                  44,082 um2   43,915 um2
============================ ============ ============

The 31 failing endpoints are the enables of the output stage's clock gates,
from ``client_ready``. The worst path, trimmed:

::

    g_lane[6].u_buffer.assembly[69]$_DFF_P_/CLK  643.6   (input delay reference)
    423.0 1066.6 v input external delay
    ...        1219.0 ^ place14382/Y (BUFx10_ASAP7_75t_L)   11 loads, 32.1 fF
    145.6 47.4 1266.4 ^ u_output.g_position[15].u_skid_gate.u_icg/ENA
    gate clock 1343.1, uncertainty -28.0, library setup time -86.7
    -38.0   slack (VIOLATED)

Three things add up against it. The input delay counts from a register near
the mean arrival (644 ps), while the gate's clock arrives at 402 ps, since a
gate sits above its registers in the tree. One net drives the enables of
eleven gates spread along the south edge, and its slew of 146 ps at the gate
raises the ICG's setup time to 87 ps. In R21 the later tree gave the same path
+16.9 ps. The fix for the next run is a buffered enable tree for the 16
output-stage gates, so that each enable sees a short wire and a slew near
30 ps. By the ICG's slow-corner setup table (clock slew 20 to 40 ps) that
takes the setup time from about 86 to 65 ps, about half of the miss. The rest
must come from the gates' clock, for example by hanging the output-stage gates
lower in the tree, which also moves the output registers' launch. Detailed route was not started on R22 or R23,
because setup is not nearly met.

The 27 clock pins still over 65 ps at the slow corner are 12 SRAM clock pins
behind the BUFx4 that the SRAM clock tap starts with (about 82 ps) and 14
leaves of BUFx8 with 11 to 37 registers. The tap's starting buffer is the next
change there. Whether these meet 60 ps at the typical corner is not measured
in the flow.

R23's global-route setup repair ended at -36.5 ps on the same 31 enables,
which confirms that the miss does not depend on the tree stage's hold margin.
Its hold repair found 7,586 endpoints under the 20 ps margin and had inserted
5,847 buffers, at -2.6 ps, when the session's runs were stopped, so R23 has
no final global-route figures. Moving the hold work from the tree stage to
global route made that stage far slower; the next run should weigh this
against R22's 13,237 buffers after the tree.

5. R26 to R29: the output-stage gates' clock
============================================

All four runs start from R22's placement (same RTL, same frozen outline) and
differ from R22 from the tree stage on. They ran two at a time, on 8 and 7
threads, as flow variants ``r24`` (R26), ``r25`` (R27), ``r28`` (R28) and
``r29`` (R29).

Before the runs, R22's global-route database was read again
(``estimate_parasitics -global_routing``, slow corner) for each of the 32
output-stage gates: the gate's clock arrival, the mean arrival of the
registers below it, and where the enable comes from.

- ``client_ready`` enters at x = 83.8 um on the south edge. The two enable
  cells (a NAND2 for the output gates, an AO21 for the skid gates) sit at
  x = 133 um, and four buffers there drive the 32 gates along the south edge
  from x = 97 to 256 um. Slack ranged from +28.3 ps (output gate, position 1)
  to -38.0 ps (skid gate, position 15); output gates side by side differed
  by up to 46 ps, as repair had put one more buffer in front of some.
- The gates' clock leads their registers by 110 to 153 ps (mean of early
  and late): the gate and the two levels the tree builds below every gated
  net. The split gates elsewhere, with 18 registers each on average, lead by
  100 ps, so splitting the output gates would gain little and put three to
  four times as many loads on the enables.
- The output ports have at least 211.5 ps of setup slack and 44.5 ps of hold
  slack at FF; the skid registers' paths to the output registers have 622 ps
  of setup slack, and their inputs 56 ps of hold slack at FF.

5.1 R26 and R27: gates in place of their branch roots
-----------------------------------------------------

Each output-stage gate lost the root buffer of its gated branch, drove the
leaf buffers itself as an ICGx2, and got BUFx4 delay buffers on its clock
pin: two for the skid gates in both runs, one (R26) or two (R27) for the
output gates. Both also started every SRAM clock tap on BUFx6f and repaired
hold to 20 ps in the tree stage again. On R22's tree the gates' clock moved
+32 ps with one buffer and +63 ps with two.

After the tree, setup read +12.5 ps (R26) and +20.1 ps (R27), against
R22's -27.8 ps. Hold repair stopped on one endpoint in both (RSZ-0064):
the scan hop from ``u_output.advance`` into a skid register of position 4,
-44.3 ps at FF in R26 and -58.9 ps in R27, every other endpoint met.

In global route the port trim then read the output registers of positions 8
and 10 at up to +51 ps from the mean (R26): without the root buffer each
gate drove its leaves over longer wires, which the global-route parasitics
showed and the placement estimate had not. The trim moved 294 registers
(R26) and 1,147 (R27) "one level up", which was onto the gates' own outputs,
and left them up to 119 and 147 ps late. Both runs were stopped in the
global-route stage.

A probe on R22's tree then put each gate in its root's place, as an ICGx4:
the registers moved only 4 ps, so the root buffer costs about what the
gate's larger load would. The roots stay from R28 on.

5.2 R28 and R29: delay capped by the port registers
---------------------------------------------------

Changes, both runs:

- Each output-stage gate keeps its root and takes the largest delay step in
  front of its clock pin (two BUFx4, one BUFx4 or one BUFx2) that its kind
  allows (56 ps for skid gates, 28 ps for output gates) and that keeps the
  latest port register below it within 27 ps of the mean at the placement
  estimate. Port registers are the output registers and the first register
  of a scan chain (one skid gate of position 11 has one).
- The port trim never moves a register onto a net that a clock gate drives.
- A hold patch before detailed route gives every endpoint still under 5 ps
  at either corner, on global-route parasitics, a BUFx2 on its own pin per
  pass, and stops the flow if there are more than 50 (a sign that repair
  itself failed). Tried on R22's global route with a 19.5 ps target: four
  endpoints at 18.7 to 19.4 ps rose to 30.2 to 31.9 ps with one buffer each.

R29 also copies each enable cell once for every four gates along the edge,
placed at their centre (``GATE_ENABLE_GROUP = 4``), so that each enable pin
is driven from a few um away. On R22's placement with ideal clocks, a probe
of this read +24.7 ps after ``repair_design`` (a chain of four BUFx3 on the
copies' input) against +149.7 ps for R22's own structure; R29 is there to
see whether the tree stage's timing repair rebuilds that input.

In R28's tree stage (placement estimate) the gates' clock moved +24 to
+35 ps at 14 output gates and +61 to +77 ps at 13 skid gates. Three skid
gates with a scan chain's first register below them (positions 2, 6 and 11)
took 18 or 28 ps, and the output gates of positions 8 and 10, whose
registers were already 15 and 9 ps late, none. The latest output register
then read +23.2 ps from the mean.

After the tree (placement estimate), R28 read setup +0.3 ps, the worst at
the output gates of positions 15, 13 and 14 (+0.3, +1.6 and +5.2 ps) and
every other endpoint above +20 ps, against -27.8 ps in R22. Hold ended at
-47.3 ps at FF on the same scan hop into a skid register of position 4
(9,703 hold buffers, RSZ-0064), which the hold patch is for. R29 read setup
-22.0 ps (TNS -117 ps) with its enable copies, so the tree stage's repair
did not rebuild the copies' input, and R29 was stopped before its global
route.

R28's first global route was stopped together with R29, since both runs
had been started in one process group; it was started again from R28's
tree database (``4_cts.odb``) unchanged. Its port trim then read the port
registers at -62.4 to +30.2 ps from the mean on global-route parasitics,
and -14.9 to +24.0 ps after two passes (76 registers moved up, 102 delay
buffers), none beyond 30 ps.

R28's global route ended as below (slow corner, global-route parasitics;
hold the worse of SS and FF), in 47.5 minutes on 8 threads at 4.8 GB:

::

    ============================ ============ ============
    After global route           R22          R28
    ============================ ============ ============
    setup, SS                    -38.0 ps     +11.8 ps
    hold, SS and FF              +20.0, +18.7 +20.2, +18.3
    port registers from the mean -17 to +36   -15 to +24
    clock pins over 65 ps at SS  27           80
    overflow                     0            0
    slew, cap, fanout violations 0            0
    design area                  43,915 um2   43,953 um2
    ============================ ============ ============

The worst setup paths are still the output gates' enables from
``client_ready`` (positions 14, 13, 15, 12 and 11: +11.8 to +18.4 ps),
then aligner paths at +19.6 ps; the repair did not reach its 20 ps margin
there. No SRAM clock pin is over 65 ps any more (BUFx6f taps). 76 of the 80
clock pins are the output registers of position 9, which the trim had moved
up onto their branch root (a BUFx8 with 85 loads, 120 ps); the other 4 are
one leaf of 11 registers at 69.7 ps. ``route_patch.tcl`` was added for
these before detailed route (commit ``3e11838``): tried on R28's database,
it sized the root to BUFx24 (51.8 ps on the placement estimate) and the
leaf to BUFx12f (47.6 ps), and found no hold endpoint under 5 ps. The
trim's move up onto a 76-register group is a weakness left in the flow: it
should stop before it loads one buffer with a whole branch.

Detailed route of R28 started with that patch in its first step and stopped
after 8 minutes with DRT-0222: the trim had moved every register of two
leaves of position 9 up, and the two leaf buffers drove nets of one pin,
which have no route guide. The patch now also removes buffers whose output
net has no load (commit ``aa89697``); a first version of that also took out
751 of the tree's dummy loads (``clkload*``, which have no output net and
balance the tree) and was stopped at the router's first iteration. The third
start removed exactly the two leaves and sized the two clock buffers, found
no hold endpoint under 5 ps, and went on to route.

R28's detailed route on 8 threads took 3 h 45 min in eight iterations
(45,972, 8,937, 7,170, 351, 16, 7, 7 and 0 violations) and ended with no
violation. Its peak memory was 46.2 GB of the machine's 48 GB (R14: 44.6 GB
on 10 threads), so 8 threads do not leave the room to spare that a machine
without swap needs; the next run should hold detailed route at fewer
threads and record that peak. Fill, the final report with extraction and
the GDS took 7 minutes more (``runs/final_layout_r28.png``). A timing read of the final database (``flow/scripts/final_timing.tcl``) with its extracted SPEF at
both corners (the flow's OpenROAD session, one SPEF for both corners; not
sign-off's extraction) gave setup +6.5 ps at SS
(``u_aligner.available[15]``), hold +5.5 ps at SS and +1.8 ps at FF (an
SRAM write-data pin of lane 1). So the output-gate enables, at +11.8 ps on
global-route parasitics, are no longer the worst once extracted, and the
routed block meets timing in the flow's reading with less than the 20 ps
margins. No sign-off run, ECO or hand-off of R28 was made in this session.

6. R31: sign-off of R28, and the ECO (R32)
==========================================

6.1 R31: the sign-off command on R28's routed database
------------------------------------------------------

R31 is ``signoff run signoff/frx_deinterleaver.toml -D final=r28 -j 12
--record`` on R28's ``6_final.odb`` and GDS (37 minutes), so on the
routed layout before any ECO. It ended SIGNOFF FAIL with 24 checks passed;
the two that failed, ``ir`` and ``clocks``, failed only because their
pending rows no longer matched a miss:

::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 81 pins over; worst place17478/A 0.3786 ns (at most 0.32)
            fail slew/shift/SS: 81 pins over; worst place17478/A 0.3786 ns (at most 0.32)
    OPEN  slack        30 of 36 items passed
            fail hold/func/SS: -0.007237 ns, client_ready to u_output.advance$_SDFF_PP1_/D; 2 of 46887 endpoints miss
            fail hold/func/TT: -0.001581 ns, client_ready to u_output.advance$_SDFF_PP1_/D; 2 of 46887 endpoints miss
            fail hold/func/FF: -0.001829 ns, scan_in[16] to g_lane[1].u_lock.out_block[44]$_DFF_P_/SI; 1 of 46887 endpoints miss
            (the same three in mode shift)
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row frx_deinterleaver:ir: remove the row
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row frx_deinterleaver:clocks: remove the row
    figures: setup_slack_ns=0.006529 hold_slack_ns=-0.007237 power_mw=192.51 wire_length_um=1.1749e+06

So at sign-off, with its own extraction, R28 meets setup at every corner
(+6.5 ps at SS on ``u_aligner.available[15]``, the figure that the flow's
own reading of the final SPEF also gave), and the port registers, clock-pin
slew, the static drop of both rails, DRC, LVS and the macro checks pass.
Every path through an SRAM meets setup and hold at SS and FF (worst hold
+5.5 ps at SS, SRAM read data of lane 2, and +1.8 ps at FF, SRAM write
data of lane 1), which is the criterion that DR9 gives the SRAM clock lead.

Figures of R31 against the first full pass's sign-off (R17 on R14; R18 for
the drop):

::

    ============================ ==================== ====================
    Sign-off check               R17/R18 (R14)        R31 (R28)
    ============================ ==================== ====================
    setup, SS                    -16.3 ps             +6.5 ps
    hold, worst corner           -7.9 ps FF           -7.2 ps SS (2 ends)
    slew over 320 ps at SS       1,119 SE pins        81 pins, 17 nets
    port registers from mean, SS 84.7 ps (limit 47.1) 37.8 ps
    port registers, TT and FF    over at TT           24.3 and 24.9 ps
    clock-pin slew at TT         78.8 ps (limit 60)   52.9 ps
    static drop VDD, VSS         4.26%, within 3%     1.33%, 1.35%
    power on the workload, TT    198.7 mW             192.5 mW
    ============================ ==================== ====================

What is left are three hold endpoints and the slew of 81 pins:

- ``client_ready`` to ``u_output.advance``: the port budget's reference is
  the register whose clock arrives nearest the mean (0.482 ns at SS),
  while the port trim had given ``advance`` two delay buffers (0.589 ns);
  with 107 ps of data path and 8 ps of uncertainty the minimum path misses
  by 7.2 ps. The flow's own reading had +5.5 ps at SS because it timed the
  flow's written SDC, in which the reference was fixed before the SPEF was
  read; sign-off reads the SPEF first and the SDC after it.
- ``scan_in[16]`` into a scan input of lane 1's overhead lock, -1.8 ps at
  FF: a scan-port hop with no hold buffer.
- 17 nets whose slew exceeds the cells' 320 ps limit at SS only once
  routed (outputs of crossbar transport registers and of placement
  buffers, 321 to 379 ps): their routed wires are longer than the global
  routes that the repair before detailed route saw.

The ECO now reads the SPEF ahead of the SDC, as sign-off does (commit of
this section), and its first report equals sign-off's figures to 0.4 ps.

6.2 R32: ECO by buffers and routing, stopped by the router
----------------------------------------------------------

R32 ran the ECO stage of commit ``faf00cf`` on R28 (``make eco
FLOW_VARIANT=r28``, 8 threads). Its first report equalled sign-off's (hold
-6.8 ps at SS on ``u_output.advance``, -1.8 ps at FF on the scan hop of
lane 1, the same slew list). ``repair_design`` put 18 buffers on the 17
nets, ``repair_timing -hold`` 16 buffers on the 17 endpoints under the 5 ps
margin (worst then +2.4 ps at FF, RSZ-0064), setup stayed at +6.5 ps, and
33 wires were taken out. The detailed route that followed worked over the
whole block: track assignment of every guide, and a first iteration that had
reached 4,775 violations at 90% after 42 minutes and 45.7 GB, when it stopped
with DRT-1231 on the scan-enable pin of an output-stage skid register, a net
that the ECO had not touched. The run wrote no database.

So an ECO that adds cells costs a detailed route of the whole block (about
as long as the first one) and can stop on nets it did not touch.

6.3 R33: threshold-voltage swaps, then routing with the other nets held
-----------------------------------------------------------------------

The ECO stage now repairs in two steps. The first only swaps threshold
voltage: the RVT and LVT masters of a cell have the same outline and pins,
so no wire moves. Drivers of nets over the slew limit go from RVT to LVT,
and cells on a hold path under the margin go from LVT to RVT, each swap kept
only if the setup paths through the cell keep the 5 ps setup margin. A first
version crashed in OpenSTA when it read a path object after a swap (every
path object goes stale once the netlist changes); the endpoints and pins are
now taken out before the first swap.

R33 (``make eco FLOW_VARIANT=r28``) swapped the 17 drivers of the slew nets
(crossbar transport registers SDFHx2 and one decoder register, RVT to LVT)
and three cells on the ``client_ready`` hold path (the input buffer, an
AOI21 and a buffer, LVT to RVT: -6.8, -0.3, +4.1, +10.0 ps). That left:

::

    ECO: after the swaps 1 slew pins over, hold -1.8 ps, setup 6.5 ps

one pin at 321.7 ps (the far end of a 104 um net of 11 loads whose driver
was already swapped) and the scan hop ``scan_in[16]`` to lane 1's overhead
lock at FF, whose two buffers are RVT already. The second step then put 1
buffer on the slew net and 15 hold buffers on the 16 endpoints under 5 ps
(worst hold then +2.4 ps at FF, setup +6.5 ps), and took the wires of 16
nets out.

These nets were routed with every other routed net held
(``flow/scripts/eco_hold_wires.py``): each of the 124,281 untouched signal
nets became special, with its wire's 2,634,367 shapes copied into special
wiring and its route guides cleared, and its wire kept in a child block; the
router then routed only the 32 remaining nets against the held shapes, and
each held net got its kept wire back afterwards. Three faults of the method
were found on a small routed block (the platform's example design) before it
ran here: the router reads every net's guides (DRT-0218 on held nets), its
write-back crashes on the access points that the first detailed route
stored, and it clears the wires of special nets, which is why the wires are
kept in a child block rather than in the special nets themselves. Detailed
route took 6 minutes at 6.4 GB in 47 iterations: 33, 20, 13, 7 and 7
violations, then 1 (2 in two iterations) until the last, which ended with 0. The fill (177,799
cells) was placed after; the design-is-routed check of that last session
was seen failing on the database before routing.

The rule's last step then stopped on an error of the ECO session itself
(``invalid command name "_write_sdc"`` after its last subprocess had ended),
although every database had been written. The subprocesses now run as steps
of the make rule instead of from inside the ECO session. R33's final report
and GDS were made by the rule's last line by hand (``do-6_report do-gds`` on
the variant ``eco``, 6 minutes).

6.4 R34: sign-off of R33, and the patches that the held copy left out
---------------------------------------------------------------------

R34 is the sign-off command on R33's database (``-D final=eco -j 10
--record``, 41 minutes). Every timing and electrical check passed, and the
two pending rows failed only because nothing failed under them any more:

::

    setup_slack_func_SS_ns=0.006529  hold_slack_func_SS_ns=0.005512
    hold_slack_func_TT_ns=0.002798   hold_slack_func_FF_ns=0.002352
    slew/func/SS pass 0 pins over; worst place17403/A 0.3191 ns (at most 0.32)
    port_skew/func/SS/core_clk pass 0.037839 ns (at most 0.047059)
    slew/func/TT pass 52.881 ps (at most 60)
    drop/VSS 1.346 % (at most 3), 9.42 mV
    FAIL  drc      fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (243.64, 172.94)
                   fail rule/M3.S.6: 2 at (184.20, 47.65), (307.83, 9.55)
    FAIL  routing  fail rules/Corner_Spacing/M2: 1 ... _004945_ and _005362_ at 243.642 172.935 um
                   fail rules/Corner_Spacing/M3: 3 ... _004138_ and net38803 at 184.203 47.653 um, ...
    SIGNOFF FAIL frx_deinterleaver (not signed off): 24 passed; failed: routing, drc, slack, electrical

The DRC and routing misses all lie at nets of the ECO (``net388*`` are the
new buffers' nets). R31 had none of them in the same DRC windows. Their
cause is in the held copy: the path iterator that ``eco_hold_wires.py``
used to copy each held wire leaves out the wire's patch rectangles (its
RECT entries, the router's minimum-area patches), so the router did not see
228,618 patch shapes and placed some new wires within the corner spacing of
one. The script now reads the patches from the wire's raw entries (the
decoder's ``getRect`` cannot be called from Python) and holds them too; on
the platform's example design the patch of each wire came out as a 23 x 18
nm M2 rectangle beside its via, and R28's held copy grew to 2,862,985
shapes.

R35 tried leaving free, besides the touched nets, every routed net with a
shape within 2 um of a changed cell (1,428 nets), so that nets passing over
a new cell could move too. The router then started from 538 violations
(R33: 33) and had 447 in its second iteration at 24.9 GB; it was stopped,
and the stage holds every untouched net, as in R33. R36 ran the make rule as
committed on R28 with 4 router threads and was stopped once the patch fault
was found.

R37 is the make rule with the patches held (``make eco FLOW_VARIANT=r28
ECO_VARIANT=eco2``, 8 threads): the same 20 swaps and 16 buffers as R33;
the router went 33, 20, 13, 7, 7, then mostly 1 violation, and 0 in its
49th iteration; restore, fill (177,799 cells), final report and GDS
followed.

6.5 R38: the corner rule against held shapes, and the cell set
--------------------------------------------------------------

R38 is the sign-off command on R37 (``-D final=eco2``, pending rows empty,
38 minutes): SIGNOFF FAIL with 26 checks passed and only ``drc`` and
``routing`` failed, on the same three DRC markers as R34 at the same
coordinates and five corner-spacing pairs in the routing check, each
between a net that the ECO routed and a held one (for example ``_004945_``,
routed, against ``_005362_``, held, at 243.642 172.935 um on M2). So the
patches were not the cause: the router keeps the spacing rules against held
shapes but not the corner-to-corner rule (CORNERSPACING, 20 nm on M2 and
M3), and it reported 0 violations with these in place. Slack, electrical,
clocks, IR drop, LVS and the macro checks passed on R37.

The project's own check of the final layout then failed on R37:

::

    fractional_drive         15
    FAIL 15 banned instances
    CELLS FAIL

The ECO session read the database and Liberty without ORFS's stage
loader, so the cell set's don't-use list was never applied, and
``repair_timing -hold`` took fractional-drive buffers. ``eco_repair.tcl``
now applies ``DONT_USE_CELLS`` after reading the SDC. R39 (``ECO_VARIANT=eco3``)
is the stage with that fix: the same 20 swaps, 1 slew buffer and 16 hold
buffers from the approved cells (17 cells; hold then at least +5.0 ps at
every endpoint in the ECO's own reading, no RSZ-0064), routed as in R37.
On R39 ``make views final-checks`` passed the hand-off views' check, the
cell check (0 banned, 0% SLVT), pin order, floorplan, the scan shift of
every chain and the four-state reset check.

For the corner rule, ``eco_hold_wires.py neighbours`` lists the held nets
with a shape that faces a routed net's shape corner to corner on the same
layer, under 20 nm apart in x and in y (a square region, so it takes in at
least what the rule's distance does). On R37 it found 15 such nets among
the 57 routed ones, and they include the held net of all five pairs that
R38 reported. The make rule now routes in two passes when that list is not
empty: the second holds every net but those, so the router routes them
with the touched nets under every rule, and the list taken again after the
second pass must be empty, or the stage stops.

6.6 R40 and R41: routing passes that free the held nets in the way
-------------------------------------------------------------------

R40 (``ECO_VARIANT=eco4``) ran the two-pass rule: the first pass as in R39
(34, 18, 10, 7, 7, then 1 violation, 0 at its end), then 14 held nets corner
to corner with a routed wire left free for the second. The second pass went
60, 47, 39, 15, 15, 2, then 1 or 4 for the remaining iterations, and ended
with one short on M3 at (209.41, 47.86) um between ``net16420``, one of the
freed nets, and ``net18284``, still held. The rule stopped the stage, as it
should. So a freed net can need room that only another held net can give.

The rule now routes in up to four passes (``ECO_PASSES``): after each,
``eco_hold_wires.py free`` adds to the free list the held nets named in the
router's violations and those corner to corner with a routed wire, and the
next pass holds every other net again from the ECO's database; the loop ends
when a pass leaves neither, and stops the stage when violations remain
among free nets alone or the passes run out. R41 (``ECO_VARIANT=eco5``) is
that rule on R28.

R41's first pass equalled R40's (0 violations, 14 held nets to free); its
second pass ended, like R40's, with the one short, and its free step then
listed 100 held nets (the second pass's rerouted nets had met new held
neighbours corner to corner), so the third pass started with 114 free nets
from 528 violations, was at 6 violations after its 57th iteration, and
then spent more than seven minutes in the router's 58th iteration (a
"guides tiles" iteration). It was stopped there, as not converging: each
pass's rerouted nets meet new held neighbours, so the free list grows
instead of closing. The rule as committed therefore does not close the
corner pairs; the stage needs another way (Uglich-FRX receive deinterleaver,
the overview's open items).

R42 is the sign-off command on R39's database (``-D final=eco3``), so that
one layout has the sign-off figures, the hand-off views and the own final
checks together:

::

    setup_slack_func_SS_ns=0.00653  hold_slack_func_SS_ns=0.00551
    hold_slack_func_TT_ns=0.00747   hold_slack_func_FF_ns=0.00494
    slew/func/SS pass 0 pins over; worst place17403/A 0.3191 ns (at most 0.32)
    FAIL  drc      fail rule/M2.S.6: 1 ... at (243.64, 172.94); fail rule/M3.S.6: 2 ...
    FAIL  routing  fail rules/Corner_Spacing/M2: 1 ... _004945_ and _005362_ at 243.642 172.935 um
                   fail rules/Corner_Spacing/M3: 4 ...
    SIGNOFF FAIL frx_deinterleaver (not signed off): 26 passed; failed: routing, drc

So with the approved cells the ECO's hold buffers reach its 5 ps margin
(R38's banned ones left +2.4 ps at FF), and the corner pairs are those of
R38, since R39's routing equals R37's. ``make sram-offsets`` on R39 reports
8 of the 16 SRAM clock leads outside 40 to 80 ps at the slow corner and 8
at the fast one, none at the typical one; by DR9 the criterion is the
macro paths' slack, which passes.

6.7 R43 to R45: a check after each routing pass
-----------------------------------------------

R43 tried the router's incremental mode on R39's ECO database as it
stood, with every untouched net keeping its wire and nothing held. The
router takes a net that already has a wire as routed and leaves it alone
in its first three iterations, so only the touched nets would be routed.
Pin access took 7 minutes 40 seconds and track assignment 33 seconds, but
the first iteration's memory grew with its progress, to 20.3 GB at 10% and
38.2 GB at 20%, so it could not have finished on this machine, and it was
stopped. The held copy stays.

The corner pairs were then traced with the router's own checker
(``drt::check_drc``) in a 9 x 7 um box around two of them:

============================================================ =======
Database                                                     Markers
============================================================ =======
R39's routed copy, held nets special, as the router wrote it 0
R39's copy after the restore, and R39's final database       2
R39's final database, ``_004138_`` alone made special        2
R39's final database, every net but ``net38803`` held again  2
R39's routed copy, the 1,048 held nets within 2 um restored  0
============================================================ =======

So the router misses the rule in its own check, not only while routing,
and only on the held shapes that it has written back. A fresh held copy
shows the pairs. The cause was not found further. The ECO's routing is
now judged on the restored database instead of the router's report: after
each pass the held nets get their wires back, ``eco_check.tcl`` runs the
checker in the bounding box of each net routed in the pass, grown by 1 um,
and ``eco_hold_wires.py next`` turns each violation at such a net into a
routing blockage (the marker's gap grown by 10 nm on each side, so that
the router's 18 nm spacing to it keeps a new corner at least 22.7 nm from
the held one) and takes that net's wire out. The next pass holds every
routed net, including the ECO's clean ones, adds the blockages, and routes
the nets taken out; the restore removes the blockages again. On the
platform's example design the loop found one corner pair that the router
had reported as clean, and its second pass was clean. The ``next`` step
was seen failing on a check report with a garbled violation entry, and the
check on a box file with a bad line.

R44 (``ECO_VARIANT=eco6``) stopped after its first check on a corner pair
between two held nets 3 nm inside a box edge: the checker cuts shapes at
the box, so markers near its edge are false. A marker now counts only when
it lies at least 0.5 um inside the box that found it, and a marker between
held nets alone is printed and left to sign-off, since those wires are the
routed base's. R45 (``ECO_VARIANT=eco7``) is the committed rule on R28:

===== ======================== =========== ============ ============
Pass  Router at its end        Boxes       Counted      Nets again
===== ======================== =========== ============ ============
1     0 violations, 49 iter.   51          5            4
2     1 violation, 46 iter.    4           1            1
3     0 violations, 4 iter.    1           0            \-
===== ======================== =========== ============ ============

Pass 1's five counted markers are exactly R42's five corner pairs, the
fourth of them ``net17772`` against ``net38803`` at (186.930, 47.851) um.
In pass 2 ``_004945_`` met ``_005362_`` again one M2 track further on, at
(243.640, 172.962) um, and pass 3 routed it clean. The first check also
printed 13 further markers, between held nets alone or near a box edge
(corner pairs, end-of-line keep-outs on M2, M3 and M5, one M3 minimum
width); sign-off's routing check reported none of them on R39, whose held
wires are the same. The swaps, buffers and the ECO's own timing reading equal R39's
(setup +6.5 ps, hold +5.0 ps at FF before routing). The stage took 37
minutes at 8.2 GB.

6.8 R46: sign-off of R45
------------------------

R46 is the sign-off command on R45's database (``signoff run
signoff/frx_deinterleaver.toml -D final=eco7 -j 2``, without ``--record``,
2 hours 23 minutes, beside the detailed route of a clean checkout's
layout run, which held most of the memory). It is the first SIGNOFF PASS of the block:

::

    PASS  routing      5 of 5 items passed   rules: 0 violations; opens: 0 of 124347 signal nets open
    PASS  drc          3 of 3 items passed   ran 258 rules
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed slew/func/SS 0 pins over; worst place17403/A 0.3191 ns (at most 0.32)
    PASS  clocks       16 of 16 items passed port_skew/func/SS/core_clk 0.037839 ns (at most 0.047059)
    PASS  ir           2 of 2 items passed   drop/VDD 1.3283 %, drop/VSS 1.346 % (at most 3)
    SIGNOFF PASS frx_deinterleaver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slack figures equal R42's (setup +6.5 ps at SS, hold +5.5 ps SS,
+7.5 ps TT, +4.9 ps FF), as do power (192.5 mW) and the drop, so the four
rerouted nets moved no worst path. The table compares the two layouts of
the ECO on R28:

============================== ================ ================
Check                          R42 (R39)        R46 (R45)
============================== ================ ================
Routing rules                  5 corner pairs   0
DRC deck, sampled windows      3 markers        0
Setup, SS                      +6.5 ps          +6.5 ps
Hold, worst corner (FF)        +4.9 ps          +4.9 ps
Worst slew, SS                 319.1 ps         319.1 ps
Verdict                        FAIL, 26 passed  PASS, 29 passed
============================== ================ ================

R46 ran on a build folder that also holds the earlier variants, and R28
was laid out with the flow of ``6fe26ec`` before the ECO rule of
``1b1a85f`` existed, so it is not the clean run that the release needs.

7. R47 onwards: the release run
===============================

7.1 R47: the layout from a clean checkout
-----------------------------------------

R47 is ``make layout`` in a fresh clone of ``fee4fb4`` whose ``build/``
was an empty folder, started at the beginning of the session (5 hours 11
minutes, detailed route 3 hours 35 minutes on 8 threads at 41.9 GB). It
reproduces R28 exactly: the global placement's database hash, the tree
stage's figures, every detailed-route iteration's count of violations
(45,972, 8,937, 7,170, 351, 16, 7, 7, 0) and the final netlist and DEF
are those of R28. Only the GDS files differ, in their header.

The commits after ``fee4fb4`` change the ECO stage, its make rule and the
documents, and no input of a stage before the ECO (``git diff --stat
fee4fb4..b27060c``: ``flow/flow.mk`` only in its ECO rule). So the release
run is ``make signoff`` in R47's checkout once fast-forwarded to the
release commit, in which make redid no stage before the ECO (``make -q``
on the flow's stages up to detailed route).

7.2 R49: make signoff at the release commit
-------------------------------------------

R49 is ``make signoff`` in R47's checkout, fast-forwarded to ``b27060c``
(1 hour 23 minutes). The ECO stage repeated R45 pass for pass (the same
five corner pairs in pass 1, ``_004945_`` in pass 2, a clean pass 3), and
its netlist and DEF equal R45's. The views and their check, the project's
final checks and the sign-off command then ran side by side:

::

    VIEWS PASS
    CELLS PASS (SLVT 0.00 %)
    PASS  pin order of 2418 listed pins against 6_final.odb
    PASS  floorplan of .../eco/6_final.odb
    scan_shift_sim: PASS
    XPROP PASS: 424 core cycles and 78 ring cycles checked
    N/A   lock         (no folder of locked limits beside the clone, so nothing was compared)
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS frx_deinterleaver: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures equal R46's (setup +6.5 ps at SS, hold +4.9 ps at FF, 0 slew
pins over, drop 1.35%, 192.5 mW, 0 routing violations, 0 DRC markers), and
the recorded ``runs/signoff.csv`` did not change. ``make sram-offsets``
reported 8 of the 16 SRAM clock leads outside 40 to 80 ps at the slow
corner, as on R39; by DR9 only the macro paths' slack is judged, and it
passes.

The clone had no sibling folder with the locked limits, so the lock was
not compared in R49. R50 is ``signoff run --only lock`` in the same
checkout once that folder was linked beside it: ``PASS lock 2 of 2 items
passed``. R49 did not use the command's ``--release`` option, and no run
with it was made.
