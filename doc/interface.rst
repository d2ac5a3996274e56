..  ==========================================================================
..  interface.rst   ports, formats, registers and timing seen at the pins
..  ==========================================================================

=====================================================
Uglich-FRX receive deinterleaver: interface datasheet
=====================================================

1. Overview
===========

``frx_deinterleaver`` takes two 400G FlexE PHYs from the FEC/PCS neighbour as
256b/257b transcoded blocks, recovers the 66b blocks of the eight 100G FlexE
instances, locks to the overhead of each instance, aligns the instances of each
group on their multiframe start and delivers the data blocks of every group on a
16-position valid/ready output. Configuration and status are reached over the
register ring. Everything in this document is seen at the ports. The internal
organisation is in the specification.

Throughout, a *lane* is one of the eight physical instance positions. Lane
``4*p + k`` is the k-th 66b block of every 257b block of PHY ``p``. The FlexE
instance number that a lane carries is read from its overhead.

2. Ports
========

2.1 Port list
-------------

The ports are listed below. All signals are active high unless named ``_n``.
Every input and output except the clocks and resets is timed to the clock in the
last column.

===================== ====== ======= ========== =====================================================
Port                  Dir    Width   Clock      Function
===================== ====== ======= ========== =====================================================
core_clk              in     1       (clock)    Core clock, 1.0625 GHz
core_rst_n            in     1       async      Core reset, active low
pcs0_valid            in     1       core_clk   PHY 0 carries two 257b blocks this cycle
pcs0_data             in     514     core_clk   PHY 0 blocks: first in [256:0], second in [513:257]
pcs1_valid            in     1       core_clk   PHY 1 carries two 257b blocks this cycle
pcs1_data             in     514     core_clk   PHY 1 blocks: first in [256:0], second in [513:257]
client_ready          in     1       core_clk   Client accepts the 16 positions of this cycle
client_valid          out    16      core_clk   Position p holds a block (bit p)
client_block          out    1056    core_clk   Position p block in [66p+65:66p]
client_instance       out    48      core_clk   Position p lane index in [3p+2:3p]
client_slot           out    80      core_clk   Position p calendar slot in [5p+4:5p]
client_calendar       out    16      core_clk   Position p calendar in use (bit p)
ring_clk              in     1       (clock)    Register ring clock, 200 MHz
ring_rst_n            in     1       async      Ring reset, active low
ring_in_valid         in     1       ring_clk   Ring word present
ring_in_kind          in     2       ring_clk   Word kind (section 6.1)
ring_in_hop           in     4       ring_clk   Hops left to the target node
ring_in_address       in     12      ring_clk   Register word address
ring_in_data          in     32      ring_clk   Write or read data
ring_out_valid        out    1       ring_clk   As ring_in_valid, towards the next node
ring_out_kind         out    2       ring_clk   As ring_in_kind
ring_out_hop          out    4       ring_clk   As ring_in_hop
ring_out_address      out    12      ring_clk   As ring_in_address
ring_out_data         out    32      ring_clk   As ring_in_data
scan_en               in     1       static     Scan shift enable, 0 in functional mode
scan_in               in     32      (shift)    Scan chain inputs
scan_out              out    32      (shift)    Scan chain outputs
===================== ====== ======= ========== =====================================================

Chain 31 is on ``ring_clk`` and chains 0 to 30 are on ``core_clk``. Before scan
insertion ``scan_out`` is driven low.

2.2 Timing at the ports
-----------------------

The budgets below are the specification's. Input delays are measured from the
clock's mean arrival at the registers.

=================== ================== =========================== ===================
Ports               Mode               Budget                      Drive or load
=================== ================== =========================== ===================
pcs0_*, pcs1_*      func               input delay 376 ps          BUFx2_ASAP7_75t_R
client_ready        func               input delay 423 ps          BUFx4_ASAP7_75t_R
client_* outputs    func               output delay 423 ps         10 fF
ring_in_*           func               input delay 2.5 ns          BUFx4_ASAP7_75t_R
ring_out_*          func               output delay 2.5 ns         4 fF
scan_in             shift              input delay 5 ns            BUFx4_ASAP7_75t_R
scan_out            shift              output delay 5 ns           4 fF
=================== ================== =========================== ===================

3. PCS input
============

3.1 Transfer
------------

A PHY transfers two 257b blocks in every ``core_clk`` cycle in which its valid is
sampled high. The first block in time is in bits [256:0]. There is no ready: the
block never applies backpressure. At the nominal 400G rate a PHY is valid in 25 of
every 34 cycles (73.5%), which carries exactly 100 Gb/s of 64b payload for each
lane. The two PHYs are independent and may be skewed by any amount up to the
limit of section 5.4.

3.2 Transcoded block format
---------------------------

Bit 0 of a 257b block is its header. Each 257b block carries four 66b blocks,
one for each lane of the PHY, block ``k`` for lane ``4*p + k``. A 66b block is
written here as a 2-bit sync field and a 64b payload, payload bit 0 first on the
line. The sync field value is ``2'b01`` for a data block and ``2'b10`` for a
control block, whose block type is in payload bits [7:0].

When the header is 1, all four blocks are data, and block ``k`` has payload
``T[64k+64 : 64k+1]``.

When the header is 0, bits [4:1] are the block flags, bit ``1+k`` being 1 when
block ``k`` is data and 0 when it is control. Bits [256:5] hold the four payloads
in block order, 252 bits in all, because the first control block (the lowest
``k`` with a 0 flag) is carried in 60 bits: its payload bits [63:8] followed by
the low nibble of its block type, in the order ``{payload[63:8], type[3:0]}``
with ``type[3:0]`` lowest. Every other block takes 64 bits. The full block type
of the first control block is restored from its low nibble by the table below.

=========== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Low nibble  1    2    3    4    5    6    7    8    9    A    B    C    D    E    F
Block type  E1   D2   33   B4   55   66   87   78   99   AA   4B   CC   2D   1E   FF
=========== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

A 257b block is invalid when its header is 0 and either all four flags are 1 or
the carried low nibble is 0. All four 66b blocks of an invalid 257b block are
replaced by error control blocks: sync ``2'b10``, block type ``8'h1E`` and eight
7-bit error characters ``7'h1E`` in payload bits [63:8]
(payload ``64'h3C78_F1E3_C78F_1E1E``).

4. Overhead and lock, per lane
==============================

4.1 Instance stream
-------------------

Each lane's 66b blocks form a FlexE instance stream. One overhead block is
followed by ``20 * S`` data blocks, where ``S`` is the overhead spacing
(``CONTROL.oh_spacing``, 1023 after reset). The data blocks after each overhead
block fill calendar slots 0 to 19 in turn, starting at slot 0. Eight overhead
blocks form an overhead frame, and 32 frames form a multiframe. Overhead blocks
are removed by the block. Every other block is a data block of the stream,
whatever its sync field, and is delivered.

The small spacings exist for test, so that lock and alignment are reached in a
short simulation. At ``S = 1`` a frame is 168 blocks and a multiframe 5,376.

4.2 Overhead frame fields
-------------------------

The first overhead block of a frame (position 0) is a control block with type
``8'h4B`` and the O code ``4'h5`` in payload bits [35:32]. Positions 1 to 7 may
have either sync field, and are recognised by their position alone. The fields
below are read from positions 0 to 2. Positions 3 to 7 carry the management
channel, which is removed unread.

========= ============ ========================================================
Position  Bits         Field
========= ============ ========================================================
0         [7:0]        block type ``8'h4B``
0         [8]          C, calendar in use
0         [9]          OMF, multiframe indicator
0         [10]         RPF, not used
0         [31:12]      group number
0         [35:32]      O code ``4'h5``
1         [7:0]        instance number
1         [15:8]       PHY map bits, not used
2         [15:0]       CRC-16
========= ============ ========================================================

All other bits of positions 0 to 2 are reserved and are covered by the CRC.

The CRC-16 has the polynomial x^16 + x^15 + x^2 + 1, an initial value of 0 and
no final inversion. It runs over 176 message bits, payload bits 0 to 63 of
position 0, then 0 to 63 of position 1, then 16 to 63 of position 2, one bit at
a time: ``f = bit ^ c[15]; c = {c[14:0], 1'b0} ^ (f ? 16'h8005 : 0)``. The result
``c`` stands in position 2 payload bits [15:0], ``c[0]`` in bit 0.

4.3 Frame lock
--------------

A lane hunts for a position-0 block (type ``8'h4B``, O code ``4'h5``, control
sync). It takes the first one found as a candidate and locks when another is
found exactly one frame, ``8 * (20*S + 1)`` blocks, later. A candidate with no
match there is dropped and the hunt starts again with the next block. In lock,
the block at each expected frame start is checked. Five frame starts missed in a
row lose the lock, and the lane hunts again. Frame lock is shown in
``LANE_STATUS.frame_locked``.

4.4 Multiframe lock
-------------------

OMF is 1 in frames 0 to 15 of a multiframe and 0 in frames 16 to 31. A frame's
OMF counts only once the frame's CRC has matched, which is known after its
position-2 block. A frame whose CRC fails is ignored by multiframe lock. This
follows the overhead multiframe rules of the Flex Ethernet 2.1 Implementation
Agreement (OIF), in its section on the overhead multiframe indicator, which
judges OMF only in frames with a good CRC. How lock is gained and where the start is marked are this block's
own choice and are given below.

A lane in frame lock gains multiframe lock when two consecutive frames with
matching CRCs carry OMF 0 and then 1. The second of them is frame 0, and the
frame count runs from it. Both frames of the pair are received in frame lock,
and the candidate frame before frame lock does not count. Its own multiframe
start is not marked, because its data blocks have already passed when its CRC is
known. The first marked multiframe start is the next frame 0, 32 frames later.

In multiframe lock the starts are marked from the frame count, at every
expected frame start where the count returns to 0, whether or not that
position-0 block matched. A frame whose CRC matches and whose OMF differs from
the value expected from the count loses multiframe lock when its CRC result is
known, and the lane gains lock again as above. Loss of frame lock also loses
multiframe lock. C is still taken from position 0 without waiting for the CRC.

A single corrupted overhead block therefore never moves the multiframe start of
a lane in lock. If its error leaves the type and O code of a position-0 block
intact, its CRC fails, ``LANE_STATUS.crc_error`` is set and nothing else
changes. If it breaks them, the frame start counts as missed, the count still
steps and the mark is still placed. While a lane is gaining multiframe lock, a
frame whose CRC fails delays the lock by one multiframe. A frame whose
position-0 block is missed is not CRC-checked, so ``crc_error`` is not set and
the frame does not count for multiframe lock.

4.5 Fields and errors
---------------------

A frame whose CRC matches updates the lane's group number and instance number.
A frame whose CRC does not match leaves them as they were and sets
``LANE_STATUS.crc_error``. A CRC error alone does not change the lock state.

C applies to the data blocks that follow its position-0 block, until the next
position-0 block. A change of C is a calendar switch, seen in
``client_calendar`` from the first data block after that overhead block.

5. Groups and alignment
=======================

5.1 Membership
--------------

Each lane has a configured membership (``LANE_CONFIG.member``) and group index
(``LANE_CONFIG.group``, 0 to 7). The configured members of group index ``g`` are
the lanes with ``member = 1`` and ``group = g``. After reset every lane is a
member of group index 0, which is one group of eight lanes spanning both PHYs.
Lanes with ``member = 0`` are locked and reported but their data is discarded.

5.2 Start
---------

A group starts when all of the following hold for every configured member: the
lane is in multiframe lock, the group numbers read by the members are equal, the
instance numbers read by the members are distinct, and each member holds a
multiframe start point (section 5.4). Until then the group emits nothing and its
blocks are discarded. A group whose members disagree on the group number or
repeat an instance number shows ``GROUP_STATUS.mismatch`` and does not start.
Only members that are in multiframe lock are compared, because the fields of an
unlocked lane still hold their reset values.

A member sees its multiframe start when the buffer entry that holds the first
data block after it is written (stage W2). When the last member sees its
multiframe start, every member's most recent multiframe start is taken as the
common one. Each member then delivers its stream from the first data block after
that multiframe start.

5.3 Stop and restart
--------------------

A started group stops when any member loses frame or multiframe lock, when any
member's buffer would exceed 248 unread entries of four blocks (section 5.4), or
when a ``LANE_CONFIG`` write changes its configured members (section 7.4). On a
stop, the lanes that were delivering in the group lose their buffered and staged
blocks and their start points, and a lane that joins with a write keeps its own.
``GROUP_STATUS.restart`` is set for that group, and the group starts again as in
section 5.2. Blocks already past the crossbar when the group stops are still
delivered, at most the group's columns of three output cycles. A member whose
buffer overflowed also shows ``LANE_STATUS.overflow``, and one that lost lock
``LANE_STATUS.lock_lost``.

A change of a member's group or instance number while its group is started
shows ``GROUP_STATUS.mismatch`` and does not stop the group. The member order
stays that of the start.

5.4 Skew and buffering
----------------------

Each lane buffers 256 entries of four blocks, of which 248 are usable, 992
blocks or 635 ns at 1.5625 G blocks/s. The skew between the members of a group
plus the blocks held back by ``client_ready`` must fit in 248 entries. A skew of
500 ns (782 blocks, 196 entries) is absorbed with 52 entries (208 blocks, about
141 cycles at the nominal rate) left for client stalls. A member's multiframe
start point expires once more than 248 entries have been written after it. If it
expires while every member of its group has marked a multiframe start since it
gained multiframe lock, the members agree on their fields and another member
holds a start point, the skew is beyond the buffer: that member shows
``overflow`` and the group waits for the next multiframe start. A start point
that expires while a member is still locking (for example while the other PHY is
down) sets nothing. For two core cycles after a stop, the start points that it
clears still count as held for this rule.

6. Client output
================

6.1 Transfer and packing
------------------------

The output carries up to 16 blocks a cycle. Position ``p`` is valid when
``client_valid[p]`` is 1. A cycle's positions transfer together when
``client_ready`` is sampled high at the same rising edge. While ``client_ready``
is low, an output that shows a valid position holds every output, and an empty
output (``client_valid`` 0) may take new blocks at any edge. Valid positions are
packed from position 0 upward with no gap, and every field of an invalid
position is 0.

In each cycle a started group emits 0, 1 or 2 columns. A column is one block
from every member of the group, and a group emits only as many columns as every
member can give, so that the members stay in step. Within a cycle, blocks are
ordered by group index (lowest first), then by column, then by member in
ascending order of received instance number.

For each valid position the outputs give:

=================== ==========================================================
Field               Content
=================== ==========================================================
client_block        the 66b block, sync field in [1:0], payload in [65:2]
client_instance     lane index 0 to 7 (PHY times 4 plus block position)
client_slot         calendar slot 0 to 19
client_calendar     calendar in use, C of the frame the block belongs to
=================== ==========================================================

A lane delivers its data blocks in the order received, with none lost or
repeated, from the group's start until it stops.

6.2 Throughput
--------------

The block sustains eight lanes at the nominal rate (PHYs valid in 25 of 34
cycles) with ``client_ready`` held high, with no loss, no overflow and no
restart. That is 800 Gb/s of instance streams, about 11.8 data blocks per
cycle at the output. The throughput figure is the number of 66b blocks of all
eight lanes that have been handled, delivered as data or removed as overhead, at
64 bits each, divided by the measuring time.

6.3 Latency
-----------

A block is written to the buffer once its entry of four data blocks is complete.
With its group started, the client ready and nothing ahead of it, a block is
read from the buffer in the cycle after its entry is written, and the read
reaches the output pins within 6 cycles (4 nominal). At the pins, such a block
appears at the client no more than 13 rising edges after the third following
data block of the same lane was sampled at the PCS pins, and the block that
completes an entry appears 11 edges after it was sampled, or 12 when a write of
the same lane delays its read by a cycle.

7. Register ring
================

7.1 Words
---------

A ring word is sampled at a rising edge of ``ring_clk`` when ``ring_in_valid``
is 1. Its kind is given below.

==== ================ =================================================
Kind Name             Meaning
==== ================ =================================================
0    read request     read ``address`` at node ``hop``
1    write request    write ``data`` to ``address`` at node ``hop``
2    reply            completion of a request, ``data`` the read data or
                      the request's data as sent
3    refused reply    request not carried out, ``data`` 0
==== ================ =================================================

A request with ``hop`` not 0 is passed to ``ring_out`` with ``hop`` reduced by
one. A request with ``hop`` 0 is for this node and is replaced by its reply,
which keeps the request's address and has ``hop`` 0. Replies and refused replies
are passed on unchanged. A word passed on leaves ``ring_out`` two ``ring_clk``
edges after it was sampled, that is, it appears at ``ring_out`` after the
edge that follows its sampling edge. Because no two of the eight nodes differ in
anything but their place on the ring, no strap pins are needed.

7.2 Access rule
---------------

The ring controller keeps at most one request open on the whole ring, from
sending it until its reply returns. Under that rule no two words compete for
``ring_out``. If the rule is broken, a word passed on always takes ``ring_out``
first and this node's pending reply waits for the first free cycle, and a second
request for this node while one is open is answered at once with a refused reply
in the slot it arrived in. A request answered with the timing of a word passed
on is not open at the next edge. Any other is open until its reply leaves
``ring_out``.

7.3 Replies
-----------

Ring-domain registers reply with the same timing as a word passed on. A
core-domain register is reached through a handshake between the clocks, and its
reply leaves at most 16 ``ring_clk`` cycles after the request. A request for a
core-domain register is refused while the core is in reset (section 8). A
request for an address not in the map is refused. A request that the node
refuses itself (an address outside 0x100 to 0x1FF that is not in the map, or any
address from 0x100 to 0x1FF while the core is in reset) is answered with the
timing of a word passed on. A refusal by the core comes within the 16 cycles. A
write to a read-only field is ignored and replied to normally.

7.4 Register map
----------------

The registers are listed below with their clock domain. Each field has one copy,
in the domain that uses it. Addresses are word addresses.

======== =================== ====== ====== ===========================================
Address  Register            Domain Access Reset
======== =================== ====== ====== ===========================================
0x000    ID                  ring   RO     32'h4652_5801
0x001    SCRATCH             ring   RW     0
0x002    RING_STATUS         ring   RO/W1C 0
0x100    CONTROL             core   RW     oh_spacing 1023
0x110+l  LANE_CONFIG[l]      core   RW     member 1, group 0
0x120+l  LANE_STATUS[l]      core   RO/W1C 0
0x130+l  LANE_GROUP[l]       core   RO     0
0x140    GROUP_STATUS        core   RO/W1C 0
======== =================== ====== ====== ===========================================

The fields of each register follow. Bits not listed read 0 and ignore writes.

============== ========= ====== ================================================
Register       Bits      Access Field
============== ========= ====== ================================================
RING_STATUS    [0]       RO     core_ready, the core is out of reset
RING_STATUS    [1]       W1C    refused, a request was refused since cleared
CONTROL        [9:0]     RW     oh_spacing ``S``, 1 to 1023 (0 acts as 1)
LANE_CONFIG    [0]       RW     member
LANE_CONFIG    [3:1]     RW     group index
LANE_STATUS    [0]       RO     frame_locked
LANE_STATUS    [1]       RO     multiframe_locked
LANE_STATUS    [2]       RO     aligned, the lane delivers in a started group
                                (0 for a non-member)
LANE_STATUS    [3]       RO     calendar, C of the last frame start
LANE_STATUS    [8]       W1C    crc_error
LANE_STATUS    [9]       W1C    lock_lost, the lane lost frame or multiframe
                                lock, whether or not its group was started
LANE_STATUS    [10]      W1C    parity_error, a buffered payload failed parity
LANE_STATUS    [11]      W1C    overflow
LANE_STATUS    [23:16]   RO     instance number from the last good CRC
LANE_GROUP     [19:0]    RO     group number from the last good CRC
GROUP_STATUS   [7:0]     RO     aligned, one bit per group index
GROUP_STATUS   [15:8]    RO     mismatch, one bit per group index
GROUP_STATUS   [23:16]   W1C    restart, one bit per group index
============== ========= ====== ================================================

A W1C bit is cleared by writing 1 to it. When a write clears a bit in the same
cycle as the event that sets it, the bit stays set. A read returns the
register's value in the core cycle in which the access is carried out.

A write to ``LANE_CONFIG[l]`` acts on the groups one core cycle after the
register takes it, and the new membership is used from then on. The write
changes the configured members of at most two group indices: the one that lane
``l`` leaves (its old group index, if it was a member) and the one that it joins
(its new group index, if it becomes a member). Each of these that is started
stops in that cycle, with the discard and ``GROUP_STATUS.restart`` of section
5.3, and starts again no earlier than the cycle after. The outcome for each
kind of write is given below.

====================================== ==============================================
Write to ``LANE_CONFIG[l]``            Groups that stop
====================================== ==============================================
member and group as they were          none
member 0 before and after, group moved none
member 1 to 0                          the old group index
member 0 to 1                          the new group index
member 1, group moved from a to b      group indices a and b
====================================== ==============================================

Every other group goes on as if the write had not happened: it does not stop,
its ``restart`` bit is not set and none of its blocks is lost, repeated or
reordered. A group that is ready to start (section 5.2) in the cycle in which
the write acts starts in that cycle unless the write changes its members. A
group index left with no configured member stays stopped. When a write and a
member's lock loss or overflow stop the same group in the same cycle, it is one
stop.

Release 1.0 stopped every started group on any ``LANE_CONFIG`` write, whether
or not its members changed, and no group could start in the cycle in which the
write acted. At the standard overhead spacing of 1023, each such restart costs a
group about one multiframe (5.24 M blocks a lane, 3.3 ms).

A write to ``CONTROL`` acts on every lane at once. A segment in progress ends
after ``20 * S`` data blocks at the new ``S``, or at the end of its current 20
slots if it has already passed that count. ``oh_spacing`` is meant to be changed
while the lanes are out of frame lock. A lane that is in frame lock loses it
after five missed frame starts at the new spacing, because its positions no
longer match the stream, and then locks at the new spacing like any other lane.

``LANE_STATUS.parity_error`` is set when a payload read from a lane's buffer
fails its parity check. The block is still delivered as read, and nothing else
changes, so the error is for monitoring only.

8. Resets
=========

8.1 Effect
----------

Both resets are asynchronous, active low, and pass through a two-stage
synchroniser in their own domain, after which they act synchronously.
``core_rst_n`` clears every core register, configuration included, the lock
state, buffers and the output. ``ring_rst_n`` clears the ring node, the
ring-domain registers and the ring side of the handshake. Neither reset
changes anything in the other domain.

===================================== =====================================================
Situation                             Outcome
===================================== =====================================================
core in reset                         client_valid low, PCS input ignored, core-field
                                      requests refused, ring-domain registers answer
ring in reset                         ring_in ignored, ring_out_valid low, core keeps its
                                      configuration and traffic
core reset during an open request     the request is refused, or replied to if it was
                                      carried out first, and the core fields hold their
                                      reset values afterwards
core reset while a reply is taken     the read data and refused flag of a carried-out
                                      access are held through the reset, so a reply
                                      carries the value read, never a cleared or mixed one
ring reset during an open request     no reply; the core carries out the request at most
                                      once with the data as sent, or not at all
===================================== =====================================================

Until ``core_clk`` has run with ``core_rst_n`` low for at least the minimum
length (section 8.2), no request may be sent to this node. Before then a request
may be refused or left without a reply, and ``RING_STATUS.core_ready`` may read
1. Words for other nodes are passed on in any state.

``client_valid`` is low from the third ``core_clk`` edge after ``core_rst_n``
falls, and ``ring_out_valid`` from the third ``ring_clk`` edge after
``ring_rst_n`` falls. A PCS transfer or ring word is taken only if sampled at
the third or a later edge of its clock after its reset rises. Requests for core
registers are refused when sampled at or before the first ``ring_clk`` edge
after ``core_rst_n`` rises, and are carried out when sampled at the fourth edge
or later. In between, either outcome may occur. A ring word sampled at the first
or second ``ring_clk`` edge after ``ring_rst_n`` falls may still be passed on or
answered, and a core write among them carried out or not.

8.2 Minimum length
------------------

Each reset must be held low for at least 40 ns, which is 42 ``core_clk`` and 8
``ring_clk`` cycles. That covers the two-stage synchronisers of both domains and
lets the ring side see a core reset before it ends, so that an open request is
always refused and never carried out twice.
