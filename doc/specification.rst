..  ==========================================================================
..  specification.rst   design specification of the deinterleaver
..  ==========================================================================

===================================================
Uglich-FRX receive deinterleaver: specification
===================================================

1. Design
=========

``frx_deinterleaver`` is the receive instance deinterleaver of an 800G FlexE 2.x
port pair. It sits at the end of its port column, behind the FEC/PCS of two
400GBASE-R ports, and feeds the client demux. It reverses the 256b/257b
transcoding, splits each PHY into its four 100G FlexE instances, locks to the
overhead of each, aligns the instances of each group on the multiframe start in
per-instance skew buffers, removes the overhead blocks and packs the data blocks
of every group through a 16-position crossbar onto a 16 x 66b valid/ready
output. The chip carries eight copies, one per pair of ports.

The behaviour at the ports, the formats and the register map are given in the
interface datasheet, which is part of this specification. This document gives
the organisation that meets it, the derived sizes, the pipeline, the floorplan,
the clocks, the power grid and the test structure.

The block is implemented flat, as one level. The one-cycle crossbar and the
read-to-output bound cross every instance boundary, so a partition edge would
sit on the most critical paths.

2. Rates and sizes
==================

The figures below follow from the requirements.

=================================== ======================== ===========================================
Quantity                            Value                    Derivation
=================================== ======================== ===========================================
Core period                         941.176 ps               1 / 1.0625 GHz
66b blocks per lane                 1.5625 G/s, 1.4706/cycle 100 Gb/s / 64 b
257b blocks per PHY                 1.5625 G/s               one block of each of its 4 lanes
PCS valid density                   73.5% (25 of 34)         1.5625 / (2 x 1.0625)
Output data blocks per cycle        11.765 of 16             8 x 1.4706
Skew buffer per lane                1,024 blocks, 655 ns     256 entries x 4 blocks / 1.5625 G/s
Skew to absorb                      500 ns, 782 blocks       196 entries
Entries reserved                    8                        write assembly and hold, read in flight,
                                                             staging (up to 3), start offset
Usable entries                      248, 635 ns
Macros                              8 + 8                    fakeram7_256x256 (33.25 x 84.0 um),
                                                             fakeram7_256x34 (8.93 x 42.0 um)
Macro area                          25,345 um2               8 x 2,793 + 8 x 375
=================================== ======================== ===========================================

3. Organisation
===============

3.1 Units
---------

The units are listed below. Every one is built at full size.

========================== ======= ==========================================================
Module                     Copies  Function
========================== ======= ==========================================================
frx_transcode_decoder      4       257b to four 66b blocks, invalid blocks to error blocks
frx_overhead_lock          8       overhead position, frame and multiframe lock, CRC-16,
                                   group and instance number, calendar, slot count
frx_skew_buffer            8       entry assembly, write hold, SRAM pair, pointers,
                                   multiframe start capture, read issue, read staging,
                                   next-two-block select, parity
frx_group_aligner          1       group membership and start, availability counts,
                                   column schedule, stop and restart
frx_realign_crossbar       1       transport registers, position compute, 16 x 16:1 select
frx_output_stage           1       output register and skid register, valid/ready
frx_ring_node              1       ring protocol, ring-domain registers, ring side of the
                                   handshake
frx_register_file          1       core-domain configuration and status, core side of the
                                   handshake
frx_sram_256x256           8       wrapper of fakeram7_256x256
frx_sram_256x34            8       wrapper of fakeram7_256x34
frx_clock_gate             many    integrated clock gate with test enable
frx_sync_cell              several two-stage synchroniser
frx_reset_sync             2       reset synchroniser
========================== ======= ==========================================================

3.2 Core pipeline
-----------------

The pipeline of one block is given below, counted in ``core_clk`` edges from
the edge at which the PCS pins are sampled (edge 0). A stage named in a row
works in the cycle that ends at that edge.

===== ====== ================================================================
Edge  Stage  Work
===== ====== ================================================================
0     I0     PCS pins registered in the decoder, next to the pins
1     I1     header and flags decoded, first control block found
2     I2     four 66b blocks selected and registered, lane split by wiring
3     I3     overhead position, lock and field capture, slot count; the lane
             output registers say which blocks are kept
4     W      entry assembly; a completed entry enters the write-hold register
5     W1     write hold to the SRAM input registers (write has priority)
6     W2     SRAM write; the read decision for the next cycle is made
7     R0     SRAM read address and enable held in the SRAM input registers;
             the aligner counts the read as it is issued
8     R1     SRAM output captured in read staging; S, the aligner decides the
             columns of every group from its counts and registers them
9     R2     each lane's next two blocks, picked by its registered pointer,
             registered at the crossbar; positions and one-hot selects computed
             from the registered schedule and registered beside them
10    R3     16:1 select per position into the output register
11    out    the client samples the block
===== ====== ================================================================

A block that completes its entry therefore leaves 11 edges after it entered,
and its read (R0) reaches the pins 4 cycles later, against the bound of 6. The
skid register of the output stage adds no cycle while ``client_ready`` is high.

The column schedule is decided one cycle ahead of the data, from availability
counts that the aligner keeps itself. The counts increase when a read is issued,
because the read latency is fixed, and decrease when columns are scheduled. No
decision travels from the crossbar back to the macro channels in the cycle that
uses it.

3.3 Stalls
----------

``advance`` is a registered signal of the output stage, high while its skid
register is empty. The schedule register, the lanes' staging pointers, the
crossbar's transport and select registers and the output register move only on
an edge at which ``advance`` is high. When ``client_ready`` is low and the
output register holds valid blocks, the next crossbar result goes to the skid
register and ``advance`` falls. Nothing is lost, and with ``client_ready`` high
the skid register stays empty.

Reads into staging continue while the pipeline is stalled, until staging is
full. Writes never stop, so a stall longer than the free buffer stops the group
(interface datasheet, section 5.3).

4. Unit behaviour
=================

4.1 Transcode decoder
---------------------

The decoder registers its 257b input (I0), finds the header, flags and the first
control block (I1), and selects each 64b payload from its offset, restoring the
first control block's type from the nibble table (I2). Its output is four 66b
blocks with a valid. An invalid 257b block gives four error blocks. The decoder
of the first 257b block of a PHY feeds block 0 of the lane pair, and the second
decoder block 1.

4.2 Overhead lock
-----------------

Each lane receives two 66b blocks in every valid cycle. The lock unit counts
block positions within the overhead period of ``20*S + 1`` blocks, hunts and
checks frame starts at either of the two blocks, counts frames and multiframes,
computes the CRC over positions 0 to 2 as they arrive, and captures the fields
of a good frame. It marks every block that is kept (frame lock held and not an
overhead position), its calendar slot and calendar, the first kept block after
each frame-start (position 0) overhead block, and the first kept block after a
multiframe-start overhead block. Its block outputs are registered at I3. The
CRC result and the captured fields follow one cycle later, because the CRC tree
and compare do not fit in front of the field registers in the same cycle.

Multiframe lock uses a frame's OMF only after that frame's CRC result, so it is
gained and lost at the registered CRC check, two overhead periods after the
OMF bit. In lock the multiframe starts are marked from the frame count, which
keeps a corrupted OMF bit from moving the start (interface datasheet, section
4.4).

4.3 Skew buffer
---------------

Entry assembly packs the kept blocks of a lane, zero, one or two a cycle, into
entries of four. A completed entry is held for one cycle in the write-hold
register, so that the SRAM write is known one cycle ahead, and is then written
at the write pointer. An entry is stored as below.

=========== ============ =====================================================
Macro       Bits         Content
=========== ============ =====================================================
256x256     [64j+63:64j] payload of block j
256x34      [7j]         block j is a control block
256x34      [7j+5:7j+1]  calendar slot of block j
256x34      [7j+6]       even parity of the payload of block j
256x34      [28]         overhead marker valid
256x34      [30:29]      marker position, the first block after the overhead block
256x34      [31]         the marked overhead block starts a multiframe
256x34      [32]         calendar before the marker
256x34      [33]         calendar from the marker on
=========== ============ =====================================================

When an entry with a multiframe start is written, the lane records its address
and marker position as the lane's start point, and ``start_valid`` rises. It
falls again when more than 248 entries have been written after it, and when the
group that the lane delivers in stops.

On ``align_start`` the read pointer is set to the start point, and the first
entry read skips the blocks before the marker position. Reads are issued one
entry at a time while the lane reads, has unread entries, sees no write hold,
and has room in staging for the whole entry, counting entries in flight. The
SRAM port is single: a write always wins, so the read waits one cycle. If unread
entries would exceed 248, ``overflow`` pulses. The group stops two cycles
later, so at most 250 entries are unread while the lane reads, and the 8-bit
count never wraps. An assertion in the RTL holds this bound in every
simulation.

Read staging holds ``READ_STAGE_DEPTH`` entries. Its pointer picks the next two
blocks, which go to the crossbar as the lane's two sources, and moves on by the
lane's scheduled columns at each advancing edge. Parity is checked as each
entry is captured. ``group_stop`` empties staging, drops reads in flight and
stops reading.

4.4 Group aligner
-----------------

For each group index the aligner forms the configured member set, checks the
start conditions of the interface datasheet, section 5.2, and sends
``align_start`` to all members in one cycle. Each member's rank is the number of
members with a lower instance number, registered at the start. The group's size
and the ranks stay fixed until the group stops.

The availability count of a lane is the number of its blocks that will be in
staging by the next transport cycle. It rises by four for each read issued
(fewer for the first entry after a start) and falls by the scheduled columns.
A started group's columns are 2 when every member counts 2 or more, 1 when
every member counts 1 or more, else 0. The schedule register holds each group's
columns; it is cleared when the group stops and otherwise loads only at an
advancing edge.

A group stops on a member's loss of multiframe lock, an overflow, or a
``LANE_CONFIG`` write that changes its configured members (section 12).

The register file is placed between the ring node and its many readers, away
from the aligner, so the aligner keeps its own copy of the ``LANE_CONFIG``
fields, loaded one cycle after the register file takes a write. Membership,
the stop and the start block all act on the copy, which keeps the long wire
from the register file out of the start and rank logic. In the cycle in which
the register file's write strobe is high, the copy still holds the old fields
and the register file the new ones. The aligner registers from the two, in that
cycle, one change flag for each group index (``group_changed``), which stops
that group if it is started and holds off its start for the cycle.

4.5 Crossbar and output stage
-----------------------------

The 16 sources are lane ``l``'s two next blocks, source ``2l`` and ``2l+1``.
At R2 they are registered in the transport registers, and for each source the
position ``base(g) + column * size(g) + rank`` is computed, where ``base(g)`` is
the number of blocks emitted by lower group indices in that cycle. Each
position's one-hot select over the 16 sources is registered beside the sources.
At R3 each position is the OR of the selected source, which leaves an
unselected position at zero.

The output stage registers the crossbar result, with a skid register behind
the output register as described in section 3.3.

4.6 Register ring and register file
-----------------------------------

The ring node registers the ring input, forwards words, answers ring-domain
registers at once, refuses what section 7 of the interface datasheet refuses,
and passes core-domain accesses to the register file by a four-phase handshake.
The request, its write flag, address and data are held in ring-domain registers
that have no reset, so a ring reset never changes the data of an open request.
The request level and the acknowledge each cross through a synchroniser, and
the core's reset state crosses to the ring through another. The read data and
the refused flag are held in core registers while the acknowledge is high.
These two registers have no reset, because the ring node may take the reply
after the core reset has begun but before its own synchroniser shows it.

The register file holds every core-domain field, the only copy of each, and
the sticky status bits.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The two clocks are asynchronous to each other. Their targets are the
specification's and are listed below.

=========== ================ ============= ============= ===================
Clock       Functional       Shift         Setup uncert. Hold uncertainty
=========== ================ ============= ============= ===================
core_clk    941.176 ps       10 ns         28 ps         8 ps
ring_clk    5 ns             10 ns         150 ps        8 ps
=========== ================ ============= ============= ===================

Every register that loads under an enable sits behind an integrated clock gate
(``frx_clock_gate``, the kit's ICG cell). The gate's enable is the load enable
ORed with the domain's synchronised reset, so that a synchronous reset reaches a
gated register whose own enable is low, for example the output register while
``client_ready`` is low or a write pointer while the PCS is idle. The gate
passes the clock while ``scan_en`` is 1.

The SRAMs are clocked from the ungated core clock, 40 to 80 ps ahead of their
own staging registers at the slow corner. That meets the macros' 50 ps input
hold without delay chains and gives the read path the same time back. The
macro clock pins are taken off the tree builder's macro tree and hung on the
register tree with a measured offset. The macro views are typical only, so the
macros' own delays do not scale with the corner while the tree's cells do
(about 0.53 from slow to fast), and no single window holds at every corner.
The lead is therefore set at the slow corner and reported at each corner by
``make sram-offsets``. What must pass is setup and hold on every macro path at
the slow and fast corners, from sign-off.

5.2 Clock tree
--------------

Both trees are built from RVT BUFx4, BUFx8 and BUFx12 against the M5 wire
resistance, because the tree is routed on M5 and the platform's clock wire
estimate is about 2.7 times higher. Four steps are the project's own.

=============================== ==============================================
Step                            Purpose
=============================== ==============================================
Clock gate split                every core_clk gate with more than 32
                                registers, except the 32 output-stage gates,
                                is cloned once for each placed cluster of at
                                most 32, with the same enable, test enable
                                and clock
SRAM clock pins                 taken off before the tree and hung on the
                                ungated register tree after it, each through
                                its own buffer at a measured tap
Core reset                      the synchroniser's fan-out of about 3,300
                                sinks is rebuilt as a three-level buffer tree
                                by bisection before the tree
Port register trim              before global route, registers on port paths
                                are moved to within 30 ps of the mean
                                register arrival
=============================== ==============================================

A clock gate is clocked earlier than its registers by its own delay and the
levels below it, and its enable is checked that much earlier than a
register's data would be. Without the split the gap reached 420 ps and the
enable paths set the worst slack. The output-stage gates are left whole
because ``client_ready`` enables all of them, and its budget after the 423 ps
input delay leaves about 170 ps, which more clones on that net would use up.

5.3 Crossings
-------------

Every crossing uses the handshake of section 4.6. The crossing signals are
listed below with their scheme. Each has a ``set_max_delay
-ignore_clock_latency`` of one destination period or less with ``set_false_path
-hold``, and no clock group is declared.

================================ =========== ========== ==========================
Signal                           From        To         Scheme
================================ =========== ========== ==========================
core_rst_n, ring_rst_n           pin         own domain reset synchroniser
access_request                   ring        core       synchroniser
access_acknowledge               core        ring       synchroniser
core reset state                 core        ring       synchroniser
access_write, _address, _data    ring        core       held, qualified by request
access_read_data, _refused       core        ring       held, qualified by acknowledge
================================ =========== ========== ==========================

5.4 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low. Each passes a
two-flip-flop synchroniser in its own domain and then acts as a synchronous
reset, because no ASAP7 scan flip-flop has an asynchronous reset. What a reset
of one domain alone does, how long each must be held (40 ns), and what is
accepted in the cycles after it ends are given in the interface datasheet,
section 8. The 40 ns cover the two synchroniser stages of both domains and the
ring side's view of a core reset, which crosses through its own synchroniser
before the ring node refuses core accesses and closes an open request.

5.5 Modes
---------

There are two modes. In ``func`` the block runs at its functional clocks with
``scan_en`` at 0. In ``shift`` ``scan_en`` is 1 and both clocks come from the
tester at 100 MHz. Every flip-flop is a scan flip-flop. Chains never mix the two
clocks, because lockup latches are banned, so chains 0 to 30 are on
``core_clk`` and chain 31 is on ``ring_clk``. The stitch balances the core
chains to within one flip-flop on the netlist that it is given. The lengths in
the released database are given in the integration notes, section 9. A load
takes about 6.9 us at the 100 MHz shift clock.

6. Floorplan
============

The floorplan follows the data flow. Both wide interfaces enter on the south
edge, on M5 and M7, in the neighbours' bit order. PHY 0 feeds lanes 0 to 3 on
the west half and PHY 1 lanes 4 to 7 on the east half, so write data never
crosses the die. The large macros form a U around a logic region open to the
south edge, and every macro's pin edge faces a channel of about 29 um that holds
its staging registers. The regions below are for the planned core of about
318 x 199 um; the floorplan script scales them to the core that it sizes.

============================ ============ ========== ===============================================
Region                       x (um)       y (um)     Contents
============================ ============ ========== ===============================================
West column                  0 to 33      29 to 197  lane 0 and 1 large macros, pins east
Channel W                    33 to 62     29 to 197  staging of lanes 0 and 1, their small macros
                                                     on its east side facing west
North row                    62 to 253    113 to 197 large macros of lanes 2 to 5, pins facing the
                                                     channels between 2 and 3 and between 4 and 5
Below the north row          62 to 253    71 to 113  small macros of lanes 2 to 5 at the channel
                                                     side, then logic
Channel E, east column       253 to 315   29 to 197  mirror of the west side, lanes 6 and 7
South band                   0 to 315     0 to 70    PHY 0 decode (west), aligner, crossbar and
                                                     output stage (centre), PHY 1 decode (east)
South-west corner            0 to 33      0 to 29    ring node and register file, by the west pins
============================ ============ ========== ===============================================

Read data travels from the channels to the crossbar in the R2 cycle. The
crossbar is position-major to match the client pins: each position's 16:1
column sits above its pins, and the 16 sources run east to west over all
columns on the horizontal layers. That source bus, about 1,200 wires over
145 um, is the main congestion risk and is judged at global route.

The starting utilization is the area of all standard cells and macros of the
synthesized netlist over the core area, 53%, fixed at RTL freeze. The placed
utilization that sign-off reports counts scan, repair, tree and tap cells as
well, and is expected to read 4 to 7 points higher.

7. Power grid
=============

Signals use M1 to M7. Power uses the stock M1 and M2 rails and M5 and M6 straps,
M7 straps at a pitch of 25 um or less to carry the current down, and M8 and M9
on top. Each bump feeds one vertical M9 strap, and M7 and M9 both run
vertically, so M8 is the only layer above M6 that spreads a bump's current
sideways to the M7 straps between the bump columns. M8 is therefore laid
densely (1.6 um straps every 6.4 um for each rail), while M9 keeps 1.6 um every
25.2 um. The macros connect through M5 straps over their M4 pins. The supply is
fed at the chip's bumps, about 50 um apart for each rail, and each bump is given
to the IR analysis as source points on the M9 straps under its pad rather than
as one point.

The drop budget is 3% per rail of the 0.7 V typical supply, 21 mV. The load is
estimated below.

====================== =================== =======================================
Load                   Power               Source
====================== =================== =======================================
8 x 256x256 macros     64 mW               8 mW each, the specification's figure
8 x 256x34 macros      16 mW               2 mW each, the specification's figure
Standard cells         60 to 120 mW        estimate before the workload run
Total                  140 to 200 mW       about 0.2 to 0.29 A per rail
====================== =================== =======================================

Over a core of about 0.064 mm2 this is 2.2 to 3.1 W/mm2. With one source point
per bump, a grid at 1.6 W/mm2 with bumps 50 um apart has been seen to drop 2.7%,
and about half of that with the points spread under each pad, so at 3 W/mm2 the
spread sources are needed to stay under 3%. The drop below M8 scales with the
M7 pitch, about 1.4% at 50 um at this density, so the M7 pitch is set to 25 um
first and the M8 and M9 widths are sized for the rest. These are estimates; the
figure that counts is the sign-off drop analysis on the routed design with the
workload's power.

The first full pass (R17, R18) had M8 at the same 25.2 um pitch as M9 and read
VDD 4.26% and VSS 2.77% at 198.7 mW. The drop map was even across the macro
columns, which pointed at sideways spreading rather than at a local fault. The
grid was rebuilt on a copy of that layout with the workload's power and the
bump points, and the variants below were analysed (run R19).

=================================== ============ ============ ==========
Grid variant                        VDD worst    VSS worst    M7 tracks
=================================== ============ ============ ==========
R17 grid                            4.26%        2.77%        5.8%
M7 pitch halved to 10.8 um          3.66%        2.06%        11.6%
M9 1.92 um every 6.4 um             4.39%        2.73%        5.8%
M8 1.92 um every 12.8 um            1.66%        1.86%        5.8%
M8 1.6 um every 6.4 um (chosen)     1.46%        1.36%        5.8%
=================================== ============ ============ ==========

M8 carries no signals, so the dense M8 costs no routing track, and it leaves
room for about twice the power before either rail reaches 3%.

8. Cell set
===========

The yield-approved list is made at build time from the installed kit by removal
only. It removes fractional-drive cells, AO, OA, AOI and OAI cells with more
than four inputs, majority and adder cells, and latches other than the clock
gates. NAND4 and NOR4 exist only in fractional drives and AO222 has six inputs,
so wide selects are built from AOI22, AND4 and OR4. Synthesis, clock tree
synthesis, hold repair and tie-off all take their cells from the list. Flip-flops
and clock buffers are RVT or LVT. SLVT is used only by timing repair and is
capped at 28% of instances.

9. Verification
===============

9.1 Testbench
-------------

The self-checking top-level testbench (``frx_tb``) is written from the
interface datasheet. It generates FlexE instance streams with overhead frames,
CRC-16, multiframes and a mix of data and control blocks, transcodes them into
257b blocks on both PHYs, drives the ring as a controller with one request open
at a time, and scores every output transfer against each lane's stream and the
packing rules. Each run programs a short overhead spacing through the ring and
starts each stream near the end of a multiframe, so that lock and alignment come
within a few thousand cycles. The runs are listed below.

=================== ===========================================================
Run                 Content
=================== ===========================================================
workload            eight lanes in one group, client ready; the PHYs offer 26 of
                    34 cycles, 4% above the 400G rate; prints the throughput
skew                PHY 1 782 blocks (500 ns) behind PHY 0, one group of eight
latency             the read-to-output bound on one-lane groups, one group of
                    eight and two groups of four, uncontended at light load
resets              each reset alone in traffic, an access at the first edge
                    after each reset, each reset with the client not ready and
                    the PCS idle, read-back after each
reset_length        minimum-length resets alone and together from a random
                    state, a core reset in each ring cycle of a core write,
                    a ring reset in each cycle of it, a core reset at 18 ring
                    offsets and three phases of a read reply (two seeds)
stall               short stalls without loss, stalls just below and above the
                    buffer, a long stall to overflow, restart; PHY 1 idle for
                    2 us while PHY 0 runs, stop and restart
errors              CRC errors on one member, one OMF bit flipped in frames 0,
                    12 and 31 (group held), one with its CRC made good (lock
                    lost and regained), loss of frame lock and restart
groups              two groups and a single, a late PHY, a group-number
                    mismatch, a calendar switch, a membership change, a
                    non-member whose group field names another index
ring                forwarding, refusals, the access rule broken on purpose, a
                    W1C write swept in core-cycle steps across its event
transcode           the reference model's vectors and invalid 257b blocks
spacing             ``oh_spacing`` written out of lock, and lowered in lock
=================== ===========================================================

In release 1.1's patched copy, the groups and errors runs add the cases below
for the rule of the interface datasheet, section 7.4. Each checks the restart
bits, which groups start again, and every block delivered against the lanes'
streams.

===== ====== ==================================================================
Case  Run    Content
===== ====== ==================================================================
a     groups two groups of four at load, a write of the same bits: no stop
b     groups lane 6 moved from index 1 to the empty index 2: index 1 restarts,
             index 2 starts with lane 6, index 0 goes on
c     groups lane 7 moved from index 0 to index 1, both started: both restart
d     errors eight groups of one, lane 0 written as a non-member: only index 0
             stops
e     errors seven writes timed against a member's loss of lock, in the same
             cycle and up to two cycles apart: one stop where the two meet
f     groups writes before, in and after the cycle of a group's start, for a
             group whose members change and for one whose members do not
             (lane 7 leaves index 2 in its start cycle, and lane 6 alone
             starts one cycle later without a restart bit)
===== ====== ==================================================================

One more test runs outside the sign-off bench, because it needs its own SRAM
model: ``make parity`` runs the bench's ``parity`` test with a payload SRAM
model that flips one bit of one write, and checks that the block is delivered
as read and that only that lane's ``parity_error`` is set.

9.2 Throughput and staging depth
--------------------------------

``READ_STAGE_DEPTH`` was judged on the workload run. At depth 2 the block
carries the offered 832 Gb/s with no loss. At depth 1 a lane can take a new
entry only once staging is empty, about 1.3 blocks a cycle, below the 1.47
needed, and the workload loses blocks. Depth 3 adds about 2,300 flip-flops and
is not needed, so the depth is 2.

9.3 Reference model
-------------------

The Python reference model executes the interface datasheet at block level:
transcoding, CRC-16, overhead frames, lane lock and the group packing order. It
writes the transcode and CRC vectors that the testbench reads, and its own
tests hold the committed vectors to the generator.

9.4 Four-state reset check
--------------------------

A short Icarus run (``make xprop``) starts the RTL from all-unknown registers
and SRAM contents, holds both resets for the minimum 40 ns with
``client_ready`` and both PCS valids low, and from the third clock edge after
each reset checks ``client_valid`` in every core cycle and ``ring_out_valid``
in every ring cycle for unknown values, with the ring word's kind and hop
whenever it is valid. It repeats the check with ``client_ready`` high, after a
second core reset alone, and on four ring requests whose replies it checks.
The clock gate model holds its output unknown while its latched enable is
unknown, so a gate that a reset does not reach shows up as unknown data. Run
without the resets, the check fails.

10. Measured sizes
==================

The first synthesis (flat, slow corner, RVT then LVT, the approved cell list)
gives the figures below. The unit breakdown comes from a trial synthesis that
keeps each unit instance, so its totals differ slightly from the flat run.

=========================== ======= =========== ========= ===========
Unit                        Copies  Cells each  um2 each  Flip-flops
=========================== ======= =========== ========= ===========
frx_transcode_decoder       4       1,926       325       813
frx_overhead_lock           8       1,609       227       288
frx_skew_buffer             8       5,331       802       1,436
frx_group_aligner           1       5,684       667       324
frx_realign_crossbar        1       22,459      2,894     1,592
frx_output_stage            1       9,128       1,269     2,433
frx_register_file           1       1,039       120       111
frx_ring_node               1       751         109       220
Flat netlist                        98,864      14,197    21,646
=========================== ======= =========== ========= ===========

The flat netlist holds about 10,100 buffers and 12,600 inverters. Every ASAP7
flip-flop has only an inverted output, which accounts for most of the
inverters. Against the plan, buffer staging and control measure about 48,300
cells (14,000 planned), the crossbar 22,500 (13,000), decode 7,700 (9,000),
lock 12,900 (7,000) and output, ring and registers about 10,900 (7,000). The
crossbar's 16 x 16:1 selection over 75 bits and the 2,433 output and skid
flip-flops follow directly from the requirements, and the staging depth is
already the smallest that carries 800G, so the planned sizes are corrected here
to the measured ones rather than the design being cut. The standard-cell area is
14,200 um2 against the planned 8,300 to 9,000, which sizes the core at
345.5 x 216.0 um for 53%.

11. RTL freeze
==============

The RTL is frozen at the commit that declares this section. Later RTL changes
need a reason from a report, a review or a failing test, and each is recorded
in the run log. The outline below is fixed with it and is the one that the
first full pass was laid out in.

=================== =====================================================
Item                Value
=================== =====================================================
Die                 352.188 x 222.480 um, origin at 0, 0
Core                4.320, 4.320 to 350.028, 220.320 (345.708 x 216.000 um)
Aspect              1.601, long side south
Utilization         53% of the synthesized cells and macros over the core
=================== =====================================================

The changes made after the freeze are listed below with the finding that
caused each (review table of the design review, section 2) and the run that
first carried it.

============================== ========== ================================================ =====
Module                         Finding    Change                                           Run
============================== ========== ================================================ =====
``frx_overhead_lock``          RV4        OMF judged only after the frame's CRC matched,   R21
                                          multiframe starts marked from the frame count
``frx_overhead_lock``          bench      segment compare as an upper bound, so that a     R21
                               spacing    segment in progress ends at the new
                                          ``oh_spacing``, or at the end of its current 20
                                          slots once it has passed that count
``frx_register_file``          RV5        read data and refused flag without reset         R21
``frx_skew_buffer``            RV6        assertion on at most 250 unread entries          R21
``frx_group_aligner``          RV7        registered copy of the ``LANE_CONFIG`` fields    R21
                                          and write strobe, one cycle after the write
``frx_group_aligner``          RV4        skew overflow judged only once every member has  R21
                                          marked a multiframe start since gaining lock
============================== ========== ================================================ =====


12. Release 1.1: group-local reconfiguration
============================================

12.1 Change
-----------

Release 1.0 stops every started group when any ``LANE_CONFIG`` register is
written. The eight lanes can form up to eight groups that carry different
clients, and a restart costs a group about one multiframe (5.24 M blocks a
lane, 3.3 ms) at the standard spacing of 1023, so one group's reconfiguration
cost every other group that much traffic. In release 1.1 a write stops only
the group indices whose configured member set it changes (interface datasheet,
section 7.4). Ports, register map and every other unit are unchanged.

12.2 Logic
----------

A write to ``LANE_CONFIG[l]`` changes lane ``l`` alone, and the aligner's copy
is loaded at every write, so in the cycle in which ``config_write`` is high at
most that one lane differs between the copy and the register file. For each
lane the aligner forms two terms from the old and new fields:

- leaves, when the lane was a member and is no longer a member of the same
  group index;
- joins, when the lane becomes a member of a group index that it was not a
  member of.

The old group index of the leaving lane and the new group index of the joining
lane are selected by an AND-OR over the lanes and decoded, and
``group_changed[g]`` is registered as ``config_write`` and either decode. The
register replaces 1.0's ``config_changed`` in the start and stop terms of its
own group. Two assertions hold the single-lane rule in every bench run: at most
one lane differs in any cycle, and none while ``config_write`` is low.

Comparing every group's member set old against new, as first planned, gave
410 cells (buffers included) in the flow's synthesis of the patched RTL,
against the estimate of 80 to 150. The selected-index form gives 218, of which
141 remain once synthesis's buffers, which only serve fanout, are left out.

12.3 Implementation as an ECO
-----------------------------

The frozen RTL, bench, model and scripts of 1.0 are left as they are, so that
``make layout eco`` still rebuilds 1.0's final database. The change is a patch
set under ``eco/group_stop`` (RTL, bench, model and its tests), applied by make
to a copy under ``build/group_stop``. The ECO stage then runs on 1.0's final
database (after its closure ECO) in two runs of the flow's eco rule:

- ``group_stop_patch``: the patched RTL is synthesized from the approved cells,
  and ``group_stop_patch.py`` copies the new registers' logic into the
  database, moves each load of the old register to its group's register (the
  group found from the group state register that the load reaches), removes the
  old register and what only it used, and stitches the scan chains.
  ``group_stop_place.tcl`` places the new cells in free sites with every other
  cell locked and gives guides to the nets without wires, which are then routed
  with every other net held and checked after each pass, as in the closure ECO.
- ``group_stop``: the closure ECO's repair (threshold-voltage swaps, then
  buffers) on the first run's extracted parasitics at both corners.

The new registers are scan flip-flops (``SDFHx1``) on the ungated core clock
leaf and scan-enable branch of the register that they replace. The group
nearest the old register takes its place in its chain, and each of the other
seven goes into a different chain among the shortest, nearest first. Before the
ECO, 21 core chains hold 693 flip-flops and 10 hold 692 (21,473 in all). After
it the core holds 21,480 flip-flops, in 28 chains of 693 and 3 of 692 (chains
6, 17 and 28), within the scan shift check's bound of 692 to 693. These
lengths are those of the patch (R64's log); the scan shift check has not yet
run on an ECO database, since none is routed yet.
