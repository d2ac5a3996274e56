..  ==========================================================================
..  release.rst   release 1.0 of the receive deinterleaver
..  ==========================================================================

================================================
Uglich-FRX receive deinterleaver: release 1.0
================================================

1. Release
==========

Release 1.0 of ``frx_deinterleaver`` is the design of commit ``b27060c``
(tag ``release-1.0``). Its views were built and signed off by the release
run below, and the sign-off command's figures of that run are recorded in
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

2. Results
==========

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

3. Open items
=============

The following items are open in release 1.0:

- The release run is two steps on one checkout rather than one ``make
  signoff`` from an empty folder, and it did not use the sign-off
  command's ``--release`` option.
- The detailed router does not keep the corner-to-corner rule against the
  held wires of the ECO's routing. The ECO checks each routing pass after
  the restore and reroutes with blockages (three passes in R49). A new net
  whose only route crosses such a blockage near its own pin would stop
  the stage.
- Detailed route peaks at about 42 to 46 GB of the machine's 48 GB on 8
  threads (R47, R28).
- The worst slew at the slow corner is 319.1 ps against the 320 ps limit.
- The SRAM views are typical only, so every figure through the macros is
  an estimate, and 8 of the 16 SRAM clock leads lie outside 40 to 80 ps at
  the slow corner (only the macro paths' slack is judged).
- The cell count is about twice the planned 50,000; the specification,
  section 10, gives the measured sizes.
