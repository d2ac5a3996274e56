..  ==========================================================================
..  release.rst   releases of the receive deinterleaver
..  ==========================================================================

============================================
Uglich-FRX receive deinterleaver: releases
============================================

1. Releases
===========

Each release is named by the commit of its design and by the run that built
and signed it off. The releases so far are listed below.

======= =========== ================================= ==========================
Release Commit      Release run                       State
======= =========== ================================= ==========================
1.0     ``b27060c`` R47 and R49 (two steps), R51      signed off, SIGNOFF PASS
                    (one piece, at ``21d736a``)
1.1     not yet     not yet run                       in development (section 2)
======= =========== ================================= ==========================

Release 1.0 stays buildable as it was. ``make signoff-1.0`` rebuilds its
layout and closure ECO from its own RTL and scripts and runs its own sign-off
configuration; ``make signoff`` is the release run of 1.1.

2. Release 1.1
==============

2.1 Change
----------

Release 1.1 stops only the groups whose configured members a ``LANE_CONFIG``
write changes (interface datasheet, section 7.4), so reconfiguring one group
no longer costs every other group a restart of about one multiframe. It is a
functional ECO on release 1.0's final database (specification, section 12):
the patch set ``eco/group_stop`` changes the aligner, the bench, the model and
its tests in a copy under ``build/group_stop``, and the ECO stage patches,
places, routes and repairs the layout without moving any cell of 1.0.
Sign-off uses its own configuration, ``signoff/frx_deinterleaver_group_stop.toml``,
with the same locked limits, a frozen table that starts from 1.0's final
database, and goals on the cells and nets that the ECO changes.

2.2 State
---------

Release 1.1 is not yet released or signed off. The items below give its
state, with the runs of the ECO's record (group_stop runs, R52 to R69).

===================================== ============================================
Item                                  State
===================================== ============================================
Datasheet, specification, review      done (sections 7.4, 12, ECO1 to ECO4)
Patch set: RTL                        done, ``eco/group_stop/rtl.patch``
Patch set: model and its tests        done, 56 tests pass
Patch set: bench                      done, cases a to f (specification, section
                                      9.1); every run passes, coverage 99.55% of
                                      lines and 99.25% of branches, mutants 28
                                      of 30 and control 18 of 20 (R68)
Four-state check, parity test         pass on the patched copy
Sign-off configuration and goals      done, goals committed before the first ECO
                                      run
Functional patch of the layout        done: 141 cells of logic, 8 registers,
                                      8 inverters, 4 cells removed
Equivalence of the unrouted patch     pass against 1.0's synthesis patched alike
                                      (R57); rtl check against the patched RTL
                                      passes with every aligner register proved
                                      (R58)
Frozen pins, pin order, outline,      unchanged (R55)
ports
Routing of the ECO's nets             not clean yet: 85, 31 and 23 misses after
                                      passes 1 to 3, pass 4 stalled (R64); a
                                      wider M2 and M3 spacing rule stopped in
                                      its first pass (R65); held nets that a
                                      miss names released and routed again
                                      (R69), not yet run to an end
Repair on extracted parasitics        not run
Recorded sign-off of a development    not run
build
Release run                           not run
===================================== ============================================

The bench's cases for the new rule have three known weaknesses.

- Cases e and f find the cycle in which a write acts by calibration or search
  against the block's own timing, because the datasheet fixes that cycle only
  relative to the register taking the write, which the pins do not show. An
  offset of one cycle between the stop and the start terms is caught, but a
  constant extra delay on both is not.
- A restart bit is cleared only by a write, so "one stop" rests on one
  restart bit and a single restart at the expected multiframe, not on a
  count of stops.
- The shared-start case picks a lane of PHY 1 whose start comes before lane
  6's. Another seed can change that choice, and the bench then fails with a
  message of its own rather than passing.

3. Release 1.0
==============

3.1 Release
-----------

Release 1.0 of ``frx_deinterleaver`` is the design of commit ``b27060c``.
Its views were built and signed off by the release run below, and the sign-off command's figures of that run are recorded in
``runs/signoff.csv``.

The release run was made in a fresh clone whose ``build/`` was an empty
folder, in two steps on the same checkout (run records in the closure
record, section 7):

=========== ============ ======================================================
Run         Commit       Command
=========== ============ ======================================================
R47         ``fee4fb4``  ``make layout``: synthesis to GDS, 5 h 11 min
R49         ``b27060c``  ``make signoff``: the ECO, then side by side the views
                         and their check, the final checks and
                         ``signoff run --record``
=========== ============ ======================================================

Between the two commits only the ECO stage, its make rule and the
documents changed, so ``make signoff`` redid no stage before the ECO
(``make -q`` on the flow's stages reported them up to date), and R47's
layout equals R28's in its netlist, DEF and every detailed-route
iteration. A single ``make signoff`` from an empty folder at ``b27060c``
was not run.

3.2 Results
-----------

The sign-off command ended as follows on R49's database. The lock was not
compared there, since the clone had no sibling folder with the locked
limits; R50 compared it in the same checkout and it passed.

::

    SIGNOFF PASS frx_deinterleaver: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The table gives the main figures of R49 against the specification's
targets, at the slow corner (SS, 0.63 V, 100 C) unless stated.

=================================== ======================= =========================
Target                              Specification           R49
=================================== ======================= =========================
Core clock                          941.176 ps              setup +6.5 ps
Hold, every corner and mode         no violation            +5.5 ps SS, +7.5 ps TT,
                                                            +4.9 ps FF
Slew                                320 ps                  0 pins over, worst 319.1 ps
Port registers from the mean        47.1 ps                 37.8 ps
Clock-pin slew, TT                  60 ps                   52.9 ps
Static drop, each rail              3%                      VDD 1.33%, VSS 1.35%
Routing and DRC                     no violation            0 and 0
LVS                                 no open or short        pass
Power on the workload, TT           estimate                192.5 mW
Throughput (bench)                  800 Gb/s                832.1 Gb/s
Coverage, lines and branches        90%                     99.5%, 99.2%
Mutants                             the command's bars      93.3%, control 90.0%
=================================== ======================= =========================

The project's own checks of the final layout passed in the same run:

======================================= ==========================================
Check                                   Result
======================================= ==========================================
``make views`` (views and their check)  pass
``make check-cells-final``              0 banned cells, 0% SLVT
``make check-pins-final``               2,418 of 2,418 pins in order
``make check-floorplan-final``          pass
``make scan-shift-final``               every chain shifts
``make xprop``                          pass
``make sram-offsets``                   report only: 8 of 16 leads outside
                                        40 to 80 ps at the slow corner
======================================= ==========================================

3.3 Open items
--------------

The following items are open in release 1.0:

- The release run of record is two steps on one checkout. R51 then ran
  1.0's ``make signoff`` in one piece from an empty folder in a fresh clone
  of ``21d736a`` (5 h 21 min, SIGNOFF PASS with 28 checks and the lock
  compared, the same figures; record of R51). Neither run used the sign-off
  command's ``--release`` option.
- The detailed router does not keep the corner-to-corner rule against the
  held wires of the ECO's routing. The ECO checks each routing pass after
  the restore and reroutes with blockages (three passes in R49). A new net
  whose only route crosses such a blockage near its own pin would stop
  the stage.
- Detailed route peaks at about 42 to 46 GB of the machine's 48 GB on 8
  threads (R47, R28, and 46.1 GB of 48.3 GB in R51, a margin of about 2 GB).
- The worst slew at the slow corner is 319.1 ps against the 320 ps limit.
- The SRAM views are typical only, so every figure through the macros is
  an estimate, and 8 of the 16 SRAM clock leads lie outside 40 to 80 ps at
  the slow corner (only the macro paths' slack is judged).
- The cell count is about twice the planned 50,000; the specification,
  section 10, gives the measured sizes.
