..  ==========================================================================
..  group_stop.rst   runs of the release 1.1 ECO
..  ==========================================================================

===========================================
Runs R52 to R69: the group_stop ECO
===========================================

1. Functional patch
===================

The ECO starts from release 1.0's final database (the closure ECO's, R49's
layout rebuilt in this build). ``group_stop_patch.py`` reads the synthesis of
the patched RTL, copies the logic behind the eight new ``group_changed``
registers, moves the loads of 1.0's ``config_changed`` to the register of
their group and removes what only the old register used. Its log is the same
in every run below:

::

    group_stop_patch: group 2: 0 loads of the inverted and 2 of the true change flag
    group_stop_patch: 141 cells of new logic, 77 buffers left out, 66 nets read from 1.0's logic
    group_stop_patch: group 0 takes chain 18's place of the old register
    group_stop_patch: group 3 into chain 9 (692 long) before g_lane\[6\].u_lock.crc_difference\[3\]$_DFF_P_
    group_stop_patch: 157 cells added, 4 removed, 92 routed nets taken out, 157 new nets

Each load of the old register reaches the state register of exactly one
group, so no load had to be split. The removed cells are the old register,
the buffer and inverter of its fanout and the NOR2 of its D input.

The first synthesis of the patched RTL compared every group's member set old
against new and gave 410 cells of new logic with buffers, against the
specification's estimate of 80 to 150. The RTL now selects the one lane that
a write changes (specification, section 12.2), which gives 218 cells, 141
without synthesis's buffers. That was settled before the first ECO run, and
the ECO's goals were committed before it.

2. Routing of the new nets
==========================

The new nets and the 92 nets of 1.0 that gained or lost pins are routed with
every other net held, as in the closure ECO. The first pass of the router did
not converge in three placements of the new cells:

===== ============================================= ============================ =================
Run   Placement of the new cells                    Violations by iteration      Outcome
===== ============================================= ============================ =================
R52   gathered at their loads, about 8 x 8 um       818, 419, ... 105, 103, 97,  stopped after 23
                                                    271, ... 107, 100            iterations
R53   spread over a grid of 2.16 x 1.08 um, about   557, 234, 198, 104, 92, 69,  stopped by mistake
      22 x 24 um                                    69, 47, 47
R54   as R53                                        the same, then 46, 46        stopped after 11
===== ============================================= ============================ =================

R52's last report of the router gave the kinds below. R54's had 37 M2
shorts, 6 M2 end-of-line keep-outs and 2 M2 end-of-line violations.

::

    Viol/Layer          M1     M2     M3
    EOL                  0      8      1
    Metal Spacing        2      3      3
    Short                0     54      1
    eolKeepOut           0     27      1

The violations sit on M2 at the new cells' pins. Each new cell is placed on a
site freed from fill, and in the aligner's rows the held routing of 1.0 runs
on M2 over most such sites. Counted on R53's placement, 145 of the 157 new
cells had between 1 and 8 routed M2 shapes over them, so their pins had few
M2 tracks left for access, and the router, which may not move a held wire,
traded one short for another. In the same box around the aligner, 1,165 free
spans fit a 0.43 um cell with no routed M2 shape above.

The fix places each new cell itself: on the free site within 20 um of its
place on the grid with the fewest routed M2 shapes above, each shape weighing
as much as 8 um of distance. 154 of the 157 cells then sit under no routed M2
shape and 3 under one.

With the cells on legal sites, the legalizer no longer moved them, and the
router stopped at once in R59 with ``DRT-0626 Guide loading failed`` and
``Number of guides: 0``. Incremental global routing routes only the nets
whose pins moved to another routing cell after it started, and the patch had
set every net up before. Neither a pin taken off and put back (R59), nor a
move of one unit and back (R60), nor a legalizer move of one unit (R61) gave
a guide. R62 put each new cell 10.8 um away while global routing started and
then back on its site: every net got guides except ``net21201``, an input net
of the removed D-input gate, which lost a pin and gained none. From R63 one
cell of each such net is moved in the same way, and the stage stops when a
net to route has no guide. R63 stopped at once (``ODB-0359``) because the
cell so chosen for one net was an SRAM, which is fixed. From R64 only a
placed standard cell is moved.

R64 gave guides to every net (5,902 guides) and its first pass converged as
far as the router's own check goes: 602, 83, 66, 9, 9, 1, and then one M2
short to the end of the pass. The check after the restore then counted 85
misses at the pass's nets, against 5 in the closure ECO (R45), because its
249 nets include the 92 nets of 1.0 that gained pins, several of them long
(the ``LANE_CONFIG`` fields come from the register file in the south-west
corner). The check's boxes covered about the die's whole area, and it took
about 35 minutes on one thread.

===== ======================== ======================== ==================
Pass  Nets routed              Misses at the pass's     Blockages after
                               nets after the restore
===== ======================== ======================== ==================
1     249                      85                       85
2     59                       31                       116
3     21                       23                       136
4     13                       stopped                  \-
===== ======================== ======================== ==================

In pass 4 the router's own count never fell below 32 in 52 iterations
(147, 71, 65, 42, ... 51, 59, 33), so R64 was stopped there. With 136
blockages around 13 nets, the router finds no clean route for them, and the
blockages of each pass only move the misses.

Most misses are corner spacing on M3 and M2 against held wires (57 and 13
of pass 1's 85, 22 and 9 of pass 2's 31), which the router does not see
(closure record, section 6.5). The restore of pass 2 first stopped on two
duplicate blockages, one gap with two kinds of violation
(``eco_hold_wires: 85 of 83 blockages found to remove``). The closure ECO's
passes never had one, so the fix (one blockage a gap, and the listed count
compared) leaves its result as it was. R64 was continued by hand from that
restore with the fixed script: the eco rule's own commands, as ``make -n``
printed them, from pass 2's restore on. That was done in the development
build only, since the stage had routed two passes by then; the release run
runs the stage whole.

3. Equivalence
==============

Sign-off's equivalence check was run alone on R53's patched database, before
routing, which does not change the netlist.

===== ========================================== =======================================================
Run   Synthesized netlist compared                Result
===== ========================================== =======================================================
R55   synthesis of the patched RTL                48 of 21,702 registers undecided, all CRC registers of
                                                  the lanes (``crc_value`` and ``crc_difference`` bits 0,
                                                  1 and 15); frozen pins, pin order, outline and ports
                                                  unchanged
R56   as R55, with a patience of 10               the same 48 undecided
R57   1.0's synthesis with the same patch         pass, 6 of 6 items, 38 s
R58   (rtl check) the patched RTL itself          pass; 135 of 69,165 compare points rest on 20,000
                                                  random cycles, none of them in the aligner
===== ========================================== =======================================================

The patched RTL's synthesis maps logic far from the aligner differently from
1.0's (for example 52 fewer XNOR2 and 97 fewer NOR2 cells), and the check
cannot match the lanes' CRC XOR trees across the two mappings. Its conflict
limit does not grow with patience (R56). So the configuration's synthesized
netlist is 1.0's with the same patch (``make group-stop-synth``), and the
proof against the changed RTL is the rtl check, which proved every register
of the aligner (R58).

4. State and next step
======================

No routed database of release 1.1 exists yet. The three placements of the
new cells (R52, R53 and R54, R64) and the closure ECO's blockage passes
(R64) have not brought the ECO's routing clean. What R64 shows:

- the first pass converges once each new cell's pins have free M2 above
  them, so pin access is settled;
- the misses left are corner spacing on M2 and M3 between new wires and
  held ones, which the router does not see while it routes, at many nets
  at once, and a blockage per miss does not converge at this count.

R65 gives the nets to route a non-default rule with twice the M2 and M3
spacing (``group_stop_place.tcl``, 252 nets), so that the router keeps new
wires from held corners by itself instead of learning each corner from a
blockage, and it keeps the blockage passes for what is left. In its first pass the
router's own count ran 588, 95, 82, 7 and 7 in five iterations, against
602, 83, 66, 9 and 9 in R64, but an iteration took up to 15 minutes, almost
all on one thread, against under a minute in R64. R65 was stopped in its
sixth iteration at the end of the session, so the check after the restore,
which is where the corner misses show, has not run with the wider rule, and
whether the rule settles them is still open.

The ECO's second step (repair on the extracted parasitics), the recorded
sign-off run of the development build and the release run follow once the
routing is clean.

5. Released nets and tiled checks
=================================

5.1 Change
----------

R64 showed that the router keeps no corner rule against held wires, which
are special nets while it routes. The same shows on the flow's small gcd
block: after 20 of its nets were taken out and routed with the others held,
the router reported no violation and the check after the restore found two
corner-spacing pairs between new and held wires on M3.

A blockage for each miss hides the corner from the next pass but leaves the
router blind to every other held corner nearby, so the misses move instead
of ending. From R69 a miss between a net of the pass and a held signal net
releases the held net instead: its wire is taken out, it gets route guides
made from that wire (each shape's routing cells, and both layers at each
via), and the next pass routes it beside the new net as an ordinary net, so
that the router sees both. Clock nets and nets with a rule of their own stay
held and get a blockage, as before. At most 150 nets are released, which
with the 96 nets of 1.0 that gain or lose pins keeps within the goal of 400
rerouted nets. Each pass of the router ends after 20 iterations, since R64
ran all 64 for one M2 short, and what is left goes to the check and the next
pass.

The check after each restore now covers 5 um tiles around the routed
shapes, merged along rows and grown by 1 um, instead of each net's bounding
box. R64's boxes covered the die many times over, and the check of its first
pass took about 35 minutes.

All three settings are off unless the eco rule is given them, so the closure
ECO of release 1.0 runs as before, and ``make group-stop`` sets them. The
twice-spacing rule of R65 is taken out.

On the gcd block (a trial of the scripts, not of this design) the first
pass left two corner misses against held nets. Both held nets were released
with 15 and 14 guides, and the second pass, routing four nets, came clean:

::

    eco_hold_wires: Corner Spacing on M3 at (7.110, 2.638), net:_066_ net:_194_, released _066_
    eco_hold_wires: Corner Spacing on M3 at (3.222, 5.501), net:_003_ net:_267_, released _267_
    eco_hold_wires: 2 violations, 2 nets to route again, 2 held nets released (2 in all), 0 blockages
    ...
    eco_hold_wires: no violation at a net of the pass

5.2 Runs
--------

This machine held no build of release 1.0, so R67 rebuilds its layout and
closure ECO (``make layout eco`` on ``eefaf69``, detailed route on its pinned
8 threads, with a 24 GB swap file, beside R68 on 4 threads). R69 (``make
group-stop``) started on R67's database when R67 ended, 52 minutes before the
end of the session. Its first pass gave the same 85 misses as R64's (57 corner
spacing on M3 and 12 on M2), since the routing is the same, but the tiled
check took 3.6 minutes against about 35. Each miss with a held net released
that net, and the second pass, with 125 nets to route, had not ended when
the session did.

R68 runs the RTL-level checks of the patched copy with the bench's final
cases: every bench run passes, coverage 99.55% of lines and 99.25% of
branches, mutants 28 of 30 and control 18 of 20 (mutant record, R68). The
three open items of ``signoff/pending`` for the bench, coverage and mutants
of the patched copy are taken out with it. The cause of the earlier 12
errors in the groups run lay in the bench: its timed-start trial fed the
PCS at the full rate while two other groups delivered, above the nominal
rate that the datasheet guarantees. Lane 1's buffer overflowed as section
5.4 of the datasheet says it must, and index 1 stopped and started again at
the next multiframe, which the bench had not allowed for. The trial now keeps
the nominal rate.

===== ============================================= ==========================================
Run   What                                          Result
===== ============================================= ==========================================
R67   1.0's layout and closure ECO, rebuilt         done in 7 h 5 min: detailed route 0
                                                    violations in 4 h 32 min (45,972, 8,937,
                                                    7,170, 351 after the first four
                                                    iterations), peak 44,842,800 KB; the
                                                    closure ECO's 20 swaps and 17 cells as in
                                                    R45, checks after its passes 5, 1, 0
R68   bench, coverage, mutants of the patched copy  pass (bench 225 s, coverage 273 s,
                                                    mutants 572 s, 4 threads)
R69   group_stop ECO with released nets and tiled   pass 1: router 8 after its 20 iterations
      checks                                        (15 min); check in 26 boxes took 3.6 min
                                                    and found 85 misses at the pass's nets;
                                                    68 held nets released, 57 nets routed
                                                    again, 0 blockages; pass 2 running at
                                                    the end of the session
===== ============================================= ==========================================

