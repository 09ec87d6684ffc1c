Release 1.0: make signoff on a fresh clone
==========================================

``make signoff SIGNOFF_ARGS=--release`` ran once on a fresh clone of commit 549c1c3, whose build
folder was a link to an empty folder, on a machine whose caches held no earlier result. The
tools were the versions that tools/README.rst lists, and ``signoff`` was version 1.6d. The
command started at 23:01 on 2026-12-23 and ended after 4 h 6 min (14,752 s) with exit code 0
and the line::

  MAKE SIGNOFF PASSED

The steps, in the order of the target:

================================  ==========  ===================================================
Step                              Took        Result
================================  ==========  ===================================================
Synthesis and floorplan of        6 min       both flows to GDS, side by side, 8 threads each
revision A; then both flows to
GDS
Revision A's whole sign-off,      1 h 58 min  SIGNOFF PASS planet_p2p: 29 passed; not
``--release``                                 applicable: frozen, antenna, rebuilt, levels,
                                              faults
Scripts of our own on both        20 min      own checks: 6 passed, 0 failed (beside the run
revisions                                     above)
Revision B's whole sign-off,      2 h 1 min   SIGNOFF PASS planet_p2p_revb: 30 passed; not
``--release``                                 applicable: antenna, rebuilt, levels, faults
================================  ==========  ===================================================

Both reports say ``"release": true`` and ``"verdict": "PASS"``, with nothing left unrun, and
signoff/pending is empty, so nothing was open. The ``record`` check, which a run without
``--record`` makes, found every recorded figure of runs/signoff.csv again within its 2%:
25 of 25 for revision A and 25 of 25 for revision B.

Revision A
----------

The rebuild gives rc4's figures: 100,041 synthesized cells, 141,889 placed, 13.7% SLVT, and
sign-off figures equal to the recorded ones in every digit: setup +20.8 ps (func SS), +202.3 ps
(shift SS); hold +2.6 ps (FF), +12.3 ps (SS); 405.39 mW; IR drop 2.27% on the worse rail; DRC 0
on 199 of 992 windows; rate 11.204 G descriptors/s; 99.6% of lines and 98.0% of branches;
mutants 100% and 100% in control. The run took 1 h 58 min, the constraint audits and DRC the
longest of it.

Revision B
----------

The rebuild gives rb2's figures: 105,296 synthesized cells, 151,784 placed, 16.8% SLVT, and
sign-off figures equal to the recorded ones in every digit: setup +7.8 ps (func SS), +199.9 ps
(shift SS); hold +8.2 ps (FF), +31.9 ps (SS); 408.38 mW; IR drop 2.23% on the worse rail; DRC 0
on 199 of 992 windows; rate 11.204 G descriptors/s; 99.7% of lines and 98.1% of branches;
mutants 100% and 100% in control; the frozen check 7 of 7 against revision A's floorplan DEF.
The run took 2 h 1 min.

Scripts of our own
------------------

``make -k check density clock-figures equiv-final scan-sim xprop-sim views`` for each revision,
the cell counts of both final DEFs, and revision B's DEF comparison with its failing test, all
while revision A's sign-off ran:

- Revision A: floorplan and flow checks passed; notch corner 72.7% in the final layout (growth
  density 78.6%); mean register arrival of clk 367.6 ps at SS; routed netlist equivalent to the
  RTL; 141,889 cells, 13.7% SLVT; 32 scan chains, the longest 993, a pattern of 2,114 bits with
  no mismatch; no unknown control output after reset; views check passed (3,237 pins equal to
  the DEF's, 13,020 arcs a corner within 1.3 ps, tolerance 5 ps).
- Revision B: floorplan and flow checks passed; notch corner 76.6% in the final layout (growth
  density 82.7%); mean register arrival of clk 313.4 ps at SS and 204.7 ps at FF; routed
  netlist equivalent to the patched RTL; 151,784 cells, 16.8% SLVT; 32 scan chains, the longest
  1,025, a pattern of 2,178 bits with no mismatch; no unknown control output after reset; views
  check passed (3,237 pins equal to the DEF's, 13,020 arcs a corner within 0.88 ps, tolerance
  5 ps).
- The DEF comparison found revision B's 40 macros and 176,802 supply shapes equal to revision
  A's floorplan, and its test saw it fail on a moved macro and on a moved strap.

The memory in use on the machine peaked at 26.8 GB, read once a minute.

After the release
-----------------

Commit 8a50f81 gave revision B's DEF comparison and the views check one DEF section reader, and
the next commit makes that reader split only the lines of the section it reads. With the latter,
``make views-check views-check-test`` for both revisions and ``make revb-def-compare
revb-def-compare-test`` ran again on the release's layouts and passed. The reports equal those of
the release run but for the paths, and the comparison's test now also sees a DEF cut off inside
SPECIALNETS refused (exit 2). The views check also refused a final DEF cut off inside PINS.
