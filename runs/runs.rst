..  ==========================================================================
..  runs.rst   table of flow and bench runs
..  ==========================================================================

====================
Uglich-FRX: run log
====================

1. Runs
=======

Each run that decided something is listed below, failed ones too, with its
record. Timing is at the slow corner (SS, 0.63 V, 100 C). Up to placement it
uses ideal clocks and placement parasitics, and after the tree propagated clocks
(global-route parasitics at GRT). Hold is the worse of the slow and fast
corners. A dash means the run did not reach the stage that gives the figure.
Overflow at placement is that of the congestion-only global route in the
placement report. R17's figures are the sign-off command's, with extracted parasitics. R9 was stopped in the tree stage before repair, so its figures are
those before any setup or hold repair, against -799.6 ps setup and -159.6 ps
hold for R7 at the same point. The clock-tree scripts in the repository are
R9's, with the fault it found fixed but not yet run through a whole stage;
R7's scripts are those of commit e594f09.

===== ============================ ========== ========== ========= ====== ======== ===== ========== ===========
Run   What                         Stage      WNS (ps)   TNS (ps)  Hold   Overflow DRC   Area (um2) Record
===== ============================ ========== ========== ========= ====== ======== ===== ========== ===========
R1    first synthesis              synthesis  \-         \-        \-     \-       \-    39,541     synthesis
R2    bench, first RTL             bench      \-         \-        \-     \-       \-    \-         throughput
R3    placement, scan enable bare  placement  -15.2      -89.0     \-     \-       \-    41,471     placement
R4    placement, inverter tree     placement  +3.2       0         \-     0        \-    41,569     placement
R5    clean checkout, cc6cdbb      placement  +3.2       0         \-     0        \-    41,569     placement
R6    mutant survivors             bench      \-         \-        \-     \-       \-    \-         mutants
R7    scan stitch, clock tree      CTS        -28.7      -38.4     met    \-       \-    42,904     cts_trial
R7    global route                 GRT        -45.3      -5,339    -5.8   0        \-    42,904     cts_trial
R8    clean checkout, 9d4eda4      placement  +3.2       0         \-     0        \-    41,569     this table
R9    gate balancing, reset tree   CTS, stop  -661.9     -192,665  -236.1 \-       \-    \-         cts_second
R10   scan shift of the R7 tree    simulation \-         \-        \-     \-       \-    \-         scan_shift
R11   R9's balancing, fixed        CTS, stop  -46.2      \-        -92.8  \-       \-    \-         cts_third
R12   plain tree, reset tree       CTS        -28.8      -36.3     met    \-       \-    43,086     cts_third
R13   every clock gate split       CTS        -57.1      -2,823    met    \-       \-    43,090     cts_third
R14   new RTL, placement           placement  -54.2      -657      \-     0        \-    41,621     cts_third
R14   split gates, port trim       CTS        +0.1       0         met    \-       \-    43,336     cts_third
R14   global route, repair         GRT        -1.0       -1.0      met    0        \-    43,482     cts_third
R15   mutants after the rewrite    bench      \-         \-        \-     \-       \-    \-         mutants
R14   detailed route, GDS          final      \-         \-        \-     \-       0     43,482     full_pass
R16   clean checkout, 3fc729a      placement  -54.2      -657      \-     0        \-    41,621     this table
R17   full sign-off of R14         signoff    -16.3      -48.1     -7.9   \-       0     43,482     full_pass
R18   drop, centred bumps          signoff    \-         \-        \-     \-       \-    \-         full_pass
R19   grid variants on R14         drop       \-         \-        \-     \-       \-    \-         grid_trial
R20   trim on global-route RC      GRT, stop  +12.5      \-        \-     0        \-    \-         closure
R21   new RTL, settings            CTS        +6.7       \-        -28.6  \-       \-    43,774     closure
R21   global route, repair         GRT        +19.3      0         +17.4  0        \-    44,082     closure
R22   frozen outline               CTS        -27.8      \-        -6.6   \-       \-    43,707     closure
R22   global route, repair         GRT        -38.0      -356      +18.7  0        \-    43,915     closure
R23   tree hold margin 10 ps       CTS        -27.8      \-        +9.1   \-       \-    43,160     closure
R24   mutants, post-freeze RTL     bench      \-         \-        \-     \-       \-    \-         mutants
R25   clean checkout, b2e06b8      placement  \-         \-        \-     0        \-    \-         this table
R26   gates in branch roots        CTS        +12.5      \-        -44.3  \-       \-    43,728     closure
R26   global route                 GRT, stop  \-         \-        \-     \-       \-    \-         closure
R27   R26, two output-gate buffers CTS        +20.1      \-        -65.2  \-       \-    43,728     closure
R27   global route                 GRT, stop  \-         \-        \-     \-       \-    \-         closure
R28   gate delay capped by ports   CTS        +0.3       \-        -47.3  \-       \-    43,724     closure
R28   global route, trim, repair   GRT        +11.8      0         +18.3  0        \-    43,953     closure
R28   detailed route, fill, GDS    route      +6.5       0         +1.8   \-       0     \-         closure
R29   R28 and enable-cell copies   CTS        -22.0      -117      -34.5  \-       \-    43,723     closure
R30   clean checkout, 6fe26ec      placement  \-         \-        \-     0        \-    \-         this table
R31   sign-off of R28, before ECO  signoff    +6.5       0         -7.2   \-       0     \-         closure
R32   ECO of R28 by buffers        ECO, stop  +6.5       \-        +2.4   \-       \-    \-         closure
R33   ECO: swaps, held routing     ECO        +6.5       \-        +2.4   \-       0     \-         closure
R34   sign-off of R33              signoff    +6.5       0         +2.4   \-       3     \-         closure
R35   R33, nets near cells free    ECO, stop  \-         \-        \-     \-       447   \-         closure
R36   ECO rule, 4 threads          ECO, stop  \-         \-        \-     \-       \-    \-         closure
R37   ECO, patches held            ECO        +6.5       \-        +2.4   \-       0     \-         closure
R38   sign-off of R37              signoff    +6.5       0         +2.4   \-       3     \-         closure
R39   ECO with the cell set        ECO        +6.5       \-        +5.0   \-       0     \-         closure
R40   ECO, two routing passes      ECO, stop  +6.5       \-        +5.0   \-       1     \-         closure
R41   ECO, up to four passes       ECO, stop  \-         \-        \-     \-       6     \-         closure
R42   sign-off of R39              signoff    +6.5       0         +4.9   \-       3     \-         closure
R43   router's incremental mode    ECO, stop  \-         \-        \-     \-       \-    \-         closure
R44   ECO, check after each pass   ECO, stop  +6.5       \-        +5.0   \-       \-    \-         closure
R45   ECO, blockages from checks   ECO        +6.5       \-        +5.0   \-       0     \-         closure
R46   sign-off of R45              signoff    +6.5       0         +4.9   \-       0     \-         closure
R47   clean checkout, fee4fb4      route      +6.5       0         +1.8   \-       0     \-         closure
R48   clean checkout, b27060c      placement  \-         \-        \-     0        \-    \-         this table
R49   release run, make signoff    signoff    +6.5       0         +4.9   \-       0     \-         closure
R50   lock check, release checkout signoff    \-         \-        \-     \-       \-    \-         closure
R51   release run in one piece     signoff    +6.5       0         +4.9   \-       0     \-         release_rerun
R52   group_stop, cells gathered   ECO, stop  \-         \-        \-     \-       100   \-         group_stop
R53   group_stop, cells spread     ECO, stop  \-         \-        \-     \-       47    \-         group_stop
R54   R53 again                    ECO, stop  \-         \-        \-     \-       46    \-         group_stop
R55   equivalence, new synthesis   signoff    \-         \-        \-     \-       \-    \-         group_stop
R56   R55 at patience 10           signoff    \-         \-        \-     \-       \-    \-         group_stop
R57   equivalence, patched 1.0     signoff    \-         \-        \-     \-       \-    \-         group_stop
R58   rtl check, patched RTL       signoff    \-         \-        \-     \-       \-    \-         group_stop
R59   sites under free M2          ECO, stop  \-         \-        \-     \-       \-    \-         group_stop
R60   guides by a move and back    ECO, stop  \-         \-        \-     \-       \-    \-         group_stop
R61   guides by a legalizer move   ECO, stop  \-         \-        \-     \-       \-    \-         group_stop
R62   guides, cells 10.8 um away   ECO, stop  \-         \-        \-     \-       \-    \-         group_stop
R63   R62 with lost-pin nets       ECO, stop  \-         \-        \-     \-       \-    \-         group_stop
R64   sites, guides, passes 1 to 4 ECO, stop  \-         \-        \-     \-       23    \-         group_stop
R65   twice the M2, M3 spacing     ECO, stop  \-         \-        \-     \-       \-    \-         group_stop
R66   clean checkout, 707dc5a      placement  \-         \-        \-     0        \-    \-         this table
R67   1.0 rebuilt on this machine  route      \-         \-        \-     \-       \-    \-         group_stop
R68   1.1 bench, coverage, mutants RTL        \-         \-        \-     \-       \-    \-         mutants
R69   released nets, tiled checks  ECO        \-         \-        \-     \-       \-    \-         group_stop
===== ============================ ========== ========== ========= ====== ======== ===== ========== ===========

Area is the standard-cell and macro area of the netlist (R1) or the placed
design area that OpenROAD reports, taps included (R3 to R5). R5 is the
continuous-integration script run on a fresh clone of commit cc6cdbb with an
empty build folder: every step passed in 38 minutes, and its figures equal
those of R4. R8 repeats it on 9d4eda4, after the bench gained the survivor
tests of R6: the nine steps passed again, with the same flow figures, 832.1
Gb/s on the bench, and coverage and mutants at their bars. R16 repeats it on
3fc729a, the frozen RTL, with the Icarus check as a tenth step: all ten passed
in 30 minutes with three jobs and three flow threads, beside R14's detailed
route. Its placement equals R14's, whose -54.2 ps lies on the crossing
bounds with ideal clocks and is repaired after the tree.
R25 runs the CI script on a clean clone of b2e06b8, the post-freeze RTL with
the frozen outline: all eleven steps passed in 23 minutes, with the RTL
checks and the flow to placement side by side, beside R23's global route.
R30 repeats it on a clean clone of 6fe26ec, with the tree-stage changes of
R28 (which the CI steps do not reach): all eleven steps passed in 27
minutes, beside R28's global route on 8 threads.
R48 repeats it on a clean clone of b27060c, the ECO stage with its checked
routing passes (which the CI steps do not reach either), with an empty
home folder: all eleven steps passed in 21 minutes, beside the last
iterations of R47's detailed route.

R66 runs the CI script on a clean clone of 707dc5a with an empty home
folder, now with the RTL-level checks of release 1.1's patched copy as a
third group: all 17 steps passed in 19 min 34 s, the group_stop bench,
coverage and mutant steps as open items of ``signoff/pending`` (SIGNOFF
PARTIAL, exit 0).

From R31 on, a sign-off row gives the sign-off command's figures, with hold
at the worst corner and under DRC the deck's markers in its sampled
windows. An ECO row gives the ECO session's own reading of setup and hold
after its repair, before routing, and under DRC the violations that the
router reported at its end (R35: in its second iteration, when it was
stopped; R41: after its third pass's 57th iteration, when it was stopped).
From R45 on, it gives the markers at the ECO's nets that the check after
its last routing pass counted.
