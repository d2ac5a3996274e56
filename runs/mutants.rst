..  ==========================================================================
..  mutants.rst   mutant survivors and the tests that answer them
..  ==========================================================================

=====================================
Run R6: mutant survivors of the bench
=====================================

The sign-off command's mutation check (``make mutants``) passed its bars on
the first passing bench, with nine survivors. Each was read against its RTL
line and answered with a test where the mutant can reach an output.

=== ============================================================ =========================================
No. Change                                                       Answer
=== ============================================================ =========================================
14  lane 7 stays active after its group stops                    ``aligned`` of every lane must read 0
                                                                 while its group is stopped (errors,
                                                                 groups, stall)
19  ``LANE_STATUS.overflow`` of lane 4 not cleared by W1C        every lane overflows in the latency run,
                                                                 then is checked, cleared and checked
92  ``lane_member[5]`` stuck at 1 in the decode of group index 3 lane 5 leaves as a non-member on the empty
                                                                 index 3, which must never start
103 a start of group 7 also realigns lane 6                      group 7 starts while lane 6's group is
                                                                 delivering (latency)
106 a frame-start lookalike right after the real one is taken    lane 2 gets a lookalike data block in the
                                                                 same transfer as its frame start (errors)
17  reset value of lane 0's segment counter                      no test: the counter is loaded at every
                                                                 new candidate before it is used
22  one bit of the one-column decision                           no test: every start position is 0, so
                                                                 counts stay even and one column never
                                                                 occurs
96  stored marker position forced on                             no test: an overhead block always opens
                                                                 an entry, so the position is always 0
104 group size reloaded while started                            no test: any ``LANE_CONFIG`` write stops
                                                                 every group in the cycle it takes effect
=== ============================================================ =========================================

The four without a test were held to their invariant by display checks on a
scratch copy of the RTL over all eleven runs (no nonzero marker, no one-column
decision, no differing size reload), which is evidence, not a proof. Note that
survivors 22 and 96 show that the one-column and marker-position logic is never
exercised by real streams, because the spacing of overhead blocks keeps entries
aligned to frame starts.

============================ ============ ============
Figure                       Before       After
============================ ============ ============
caught, all modules          86.7%        93.3%
caught, control logic        75.0%        90.0%
survivors                    9            4
============================ ============ ============

The same change added the 2 us outage of PHY 1 to the stall run. Not run with
the new bench in this record: gate-level simulation.

==================================================
Run R15: draw after the Icarus rewrite of the RTL
==================================================

The rewrite of ``frx_group_aligner.sv`` for Icarus (commit 7a11783) changes no
behaviour, but it changes the text of the expressions, and so the draw. On the
bench of commit 91697a6 the mutation check passed its bars with five
survivors. Survivors 96 and 104 are the mutants of R6 under the same numbers,
and keep the answers given above. The three new ones were read against their
RTL lines and the datasheet.

=== ============================================================ =========================================
No. Change                                                       Answer
=== ============================================================ =========================================
19  bit 9 of lane 0's segment counter inverted at every load     no test: the counter is read only an even
    (``frx_overhead_lock.sv:260``, the arm out of reset)         number of transfers after a load
20  lane 4's membership of group index 3 inverted in the         lane 5 joins index 3 alone while lane 4,
    comparison of the pair of lanes 4 and 5                      in index 6, carries another group number,
                                                                 and index 3 must start with no mismatch
                                                                 (groups)
25  lane 1 always counted as a member of group index 6 in the    no test: the counts stay even, so one
    one-column decision                                          column never occurs (as survivor 22)
96  stored marker position forced on                             no test, as in R6
104 group size reloaded while started                            no test, as in R6
=== ============================================================ =========================================

The sign-off note places survivor 19 in ``if (reset)``, but the inverted pin is
the arm taken out of reset. Unlike survivor 17 it therefore acts on every load
of the counter and not on its reset value. It survives all the same, because
the counter is read only when block 0 of a transfer sits at slot 18 or 19. A
load leaves block 0 at slot 0 or 1 in the next transfer, and every transfer
moves two slots, so each read comes an even number of transfers after the last
load, where bit 9 has been inverted twice. The free run from reset to the first
candidate is the exception, but a hunting lane keeps no block and the candidate
reloads the whole position.

Survivor 25 can only turn a one-column decision into none. One column needs a
member holding exactly one block, and that cannot happen while every start
position is 0 (the invariant of survivors 22 and 96), since each counted read
then adds four blocks and each step takes two.

Survivor 20 can reach the status registers. With it, group index 3 compares
lane 4 with lane 5 when lane 4 is not a member, and skips the pair when it is.
No run had lane 5 in index 3 next to a locked lane 4 of another group. The
groups run now ends by moving lane 5 into index 3 alone, and with the mutant
index 3 reports a mismatch and never starts.

::

    ERROR groups cycle 12305 ring 2316: group index 3 did not start within 200 cycles
    ERROR groups cycle 12592 ring 2371: register 140 reads 00520852, expected 0052005a under mask ffffffff
    BENCH FAIL: 4 errors in test groups

Both invariants were held by display checks on a scratch copy of the RTL over
all eleven runs. A copy of the segment counter with the mutant's inversion was
compared with the counter at 40,296 reads in lock or as a candidate and never
differed. No group took one column and no count was odd in 51,915 cycles with a
group started. This is evidence, not a proof.

============================ ============ ============
Figure                       Before       After
============================ ============ ============
caught, all modules          90.0%        93.3%
caught, control logic        90.0%        90.0%
survivors                    5            4
============================ ============ ============

With the new bench, ``signoff run signoff/frx_deinterleaver.toml --only
lock,design,bench`` passed, with every run at BENCH PASS and the throughput
figure at 832.1 Gb/s. The groups run now takes 13,742 cycles, against a
watchdog raised from 14,000 to 18,000, and the bench keeps its eleven runs.
Coverage passed again with the new bench (``make coverage``). Gate-level
simulation was not run with it.

====================================
Run R24: draw on the post-freeze RTL
====================================

The RTL changes after the freeze (segment compare as an upper bound, the
aligner's own copy of ``LANE_CONFIG``) move the draw again. On the RTL of
commit 2ea07dd, which is unchanged since, the mutation check passed its bars
with five survivors. Each was read against its RTL line, the interface
datasheet and the specification.

=== ============================================================ =========================================
No. Change                                                       Answer
=== ============================================================ =========================================
20  bit 9 of lane 0's segment count inverted at every load       no test: the count is read only an even
    (``frx_overhead_lock.sv:269``, the arm out of reset)         number of loads after it was cleared
26  lane 1 always counted as a member of group index 6 in the    no test: counts stay even, so one column
    one-column decision                                          never occurs (as survivor 25 of R15)
94  lane 1's member bit inverted in the configured set of group  lane 1 leaves index 4 as a non-member
    index 1                                                      with its group field at 1, and index 1
                                                                 must start with lanes 0, 2 and 7 and no
                                                                 mismatch (groups)
95  lane 1's stored marker valid bit forced on                   no test: the blocks of an entry without a
                                                                 marker share one calendar
104 group size of index 6 reloaded at every group start          no test, as in R6
=== ============================================================ =========================================

Survivor 94 inverts lane 1's member bit in one copy of the membership term at
``frx_group_aligner.sv:96``, the copy for group index 1. That copy feeds the
configured set and so the start, size and mismatch of index 1, while the
partner set that gives the ranks reads ``member_copy`` unchanged. The term
differs only for a lane 1 whose group field is 1, and no run had put lane 1
there. The groups run now moves lane 1 out of index 4 as a non-member with
its group field at 1, in the same step that moves lane 5 to index 3. Lane 1
still carries index 4's group number, so with the mutant index 1 compares it,
reports a mismatch and never starts.

::

    ERROR groups cycle 18830 ring 3545: group index 1 did not start within 5000 cycles
    ERROR groups cycle 18882 ring 3555: register 140 reads 00520258, expected 0052005a under mask ffffffff
    BENCH FAIL: 6 errors in test groups

Survivor 20 is the mutant that R15 lists as survivor 19, on a line that has
moved. The sign-off note places it in ``if (reset)``, but the inverted pin is
the arm out of reset, so the count still resets to 0 and has bit 9 inverted
at every load. The count is read only while block 0 of a transfer is at slot
18 or 19, which a lane in lock or holding a candidate reaches 9 + 10k
transfers after the load that last cleared it, so every read sees an even
number of inversions. The count also steps only at those reads, from its true
value, so no carry into bit 9 is spoiled at any spacing. The upper-bound
compare would end a segment at once on a count of 512, but no read sees one,
so the change of compare does not make the mutant visible. A hunting lane
reads the count but keeps no block, and a new candidate reloads the whole
position.

Survivors 26 and 95 rest on the entry alignment that R6 gives for survivors
22 and 96. In lock the kept blocks between two expected overhead positions
are whole segments of 20, a multiple of four, so every overhead position
falls on an entry boundary. That holds across a spacing change in lock,
because the count ends a segment only after slot 19, and across a loss of
lock, which happens at an expected overhead position. Every marker and start
position is therefore 0, every availability count is even, and the
one-column branch is never taken, which is also the only code that coverage
reports as not reached (``frx_group_aligner.sv`` lines 374, 375, 401 and
402). For survivor 95, the calendar changes only at a frame start, which
opens an entry, so the four blocks of an unmarked entry share one calendar,
and taking block 3's calendar for all of them changes nothing. Both hold in
functional mode only. With ``scan_en`` high the position clock gates also
run in idle cycles, but the datasheet requires ``scan_en`` at 0 in
functional mode.

Survivor 104 keeps R6's answer on the new copy of the fields. The copy is
loaded at the edge at which ``config_changed`` rises, and the cycle after it
blocks every start and stops every group, so index 6's size cannot change
while it is started. Once it stops, its columns are 0 from the stop edge, and the next
start loads the size in any case.

These invariants were held by display checks on a scratch copy of the RTL
over all twelve runs, with the results below. The segment count was compared
at its reads in lock or as a candidate (12,950 of them on lane 0), and the
size of index 6 in the cycles in which index 6 was started or had columns.
This is evidence, not a proof.

=============================================================== ============ =======
Check                                                           Compared     Differ
=============================================================== ============ =======
segment count against a copy that inverts bit 9 at every load   102,548      0
index 6 column decision against one with lane 1 forced in       267,245      0
one-column decision or odd count of an active lane              267,245      0
index 6 size against a copy reloaded at every start             11,738       0
entry marked off position 0, or unmarked with two calendars     503,675      0
lane start at a start position other than 0                     197          0
=============================================================== ============ =======

The reloaded copy of index 6's size did differ from the register in 3,661
cycles while index 6 was stopped, where nothing reads it.

The figures of the draw are below, from the same draw before and after the
change of the groups run.

============================ ============ ============
Figure                       Before       After
============================ ============ ============
caught, all modules          93.3%        93.3%
caught, control logic        85.0%        90.0%
survivors                    5            4
============================ ============ ============

With the new bench, ``signoff run signoff/frx_deinterleaver.toml --only
design,bench`` passed, with every run at BENCH PASS and the throughput figure
at 832.1 Gb/s. The groups run takes 17,397 cycles against its watchdog of
24,000. Coverage passed again, at 99.5% of lines and 99.2% of branches.
Gate-level simulation was not run with the new bench.

====================================================
Run R68: draw of release 1.1's patched copy
====================================================

R68 runs ``make group-stop-bench``, ``-coverage`` and ``-mutants`` on the
patched copy (``eco/group_stop``), with the bench's final cases for the
group-local stop (specification, section 9.1, cases a to f). The bench passed
16 of 16 items with every run at BENCH PASS and 832.1 Gb/s on the workload.
The groups run checks 380,434 blocks in 60,412 cycles and the errors run
187,860 blocks in 46,361 cycles. Coverage passed at 99.55% of lines (879 of
883) and 99.25% of branches (265 of 267). The lines not reached are the
aligner's one-column branch (``frx_group_aligner.sv`` lines 413 to 414 and
440 to 441).

============================ ============
Figure                       R68
============================ ============
caught, all modules          93.3% (28 of 30)
caught, control logic        90.0% (18 of 20)
survivors                    4
============================ ============

The draw puts no mutant in the new change logic. Survivors 20 and 95 are
release 1.0's, as in R24, and 26 and 103 are new. Each was read against its
RTL line and the datasheet, and the claims in the table were counted on a
scratch copy of the bench over all twelve runs (evidence, not proof).

=== ============================================================ =========================================
No. Change                                                       Answer
=== ============================================================ =========================================
20  bit 9 of lane 0's segment counter inverted at every load     no test, as 20 in R24: the counter is read
                                                                 only an even number of loads after a clear
26  bit 1 of ``~scheduled`` stuck at 0 in the column decision    no test: every availability count stays
                                                                 even, so one column never occurs (0
                                                                 one-column decisions and 0 odd counts in
                                                                 916,897 active lane-cycles)
95  lane 1's stored marker-valid value stuck at 1                no test, as 95 in R24: an entry without a
                                                                 marker always has one calendar (0 of
                                                                 681,582 entries had two)
103 index 6's size reloaded at every start                       no test: a write that changes index 6's
                                                                 members stops it in the cycle in which
                                                                 the aligner's copy changes, and its
                                                                 columns are cleared at that edge, so the
                                                                 size is never read while wrong (27,006
                                                                 cycles compared, 0 differ)
=== ============================================================ =========================================

Five faults of the new logic written by hand on a scratch copy of the RTL
were all caught: 1.0's rule (every group stops on any write), joins ignored,
leaves ignored, the start not held off in the write's cycle, and the stop one
cycle late. The last two are caught only by case f's shared start. The
bench's weaknesses stand in the release notes, section 2.2. Gate-level
simulation was not run with this bench.
