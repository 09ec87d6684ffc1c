Whole sign-off of revision B's recovered layout (rb3)
=====================================================

``signoff run signoff/planet_p2p_revb.toml -j 4 --record`` ran once on rb3, at commit 3aad4b3,
with ``signoff`` version 1.6d. The layout was rebuilt first on a machine whose caches held no
earlier result (``make floorplan``, ``make revb-design``, then ``make DESIGN=planet_p2p_revb
BUILD=build/planet_p2p_revb final gds`` at 8 threads, 14 min); the rebuild gave rb3 again, with
148,752 cells and 11.9% SLVT by ``scripts/check_cells.py``. The sign-off started at 19:16 and
ended after 3 h 51 min with::

  SIGNOFF FAIL planet_p2p_revb (not signed off): 25 passed; failed: clocks, sdc, constrained,
  exceptions; not applicable: antenna, rebuilt, levels, faults, record

**Revision B is not signed off by this run.** The four failed checks are the constraint audits,
which share one run of the timing tool a mode at SS. Neither run had ended when its time-out
of 180 minutes (the configuration's patience of 3) was reached, so the four checks had no
result::

  ERROR sdc          0 of 1 items passed, 13876 s
          error run: openroad had not finished after 180 minutes (patience = 3 triples every
          time-out)

No check judged a constraint of rb3 wrong; none was decided.

What passed
-----------

Every check that bears a figure passed, and the figures equal those of rb3 in the record of its
power recovery in every digit:

=======================================  ===================================================
Check                                    Result
=======================================  ===================================================
lock, size, structure, placement,        pass
design, grid, crossings
frozen                                   7 of 7 against revision A's floorplan DEF
lvs, equiv, parasitics, electrical       pass (LVS traces metal to the cells' pins)
slack, corners (36 and 11 items)         setup +21.6 ps func SS; hold +8.8 ps FF, +30.9 ps SS
rtl, bench, gatesim                      11.204 G descriptors/s; 8 and 5 cycles at most
coverage                                 99.67% of lines, 97.44% of branches
mutants                                  96.7% (29 of 30), 100% in control; the survivor is
                                         the row revb_mutant_survivor of signoff/pending
macros, power, ir                        220.30 mW on the window; IR drop 1.80% on the worse
                                         rail
routing, drc                             no violation
goals                                    2 of 2
=======================================  ===================================================

The run wrote 19 figures to runs/signoff.csv. That change is not committed, since a record
should come from a run that passed; the file keeps rb2's figures until the sign-off of rb3
passes.

Why the audits ran out of time
------------------------------

The audit's table of facts shows how far each run came. It times every port twice, first with
the constraints as written and then as sign-off reads them. After 180 minutes the ``func`` run
had done the first pass over all 3,231 ports and 2,919 ports of the second, and the ``shift``
run 3,021 of the second. In the five minutes from 22:52 the ``func`` run did 80 ports, so at that
rate it lacked about 20 minutes and the ``shift`` run about 13. Nothing else ran on the machine
from 20:04, when both runs started, to 22:57, when a CI run began on another clone.

The same audits of revision A and of rb2 ended within the whole runs of release 1.0 (1 h 58 min
and 2 h 1 min for the whole runs), on the same constraints: ``constraints/`` is unchanged since
release 1.0. What rb3 adds is the clock gating of the recovery, with 1,082 clock gates in its tree (rb2's
count was not read for this record), so a search through the gated clocks might cost more on
rb3. That was the suspected cause; the two runs below do not support it. A first timing run of our own (not committed) loaded each layout with its final DEF and
SPEF at SS, with the ``func`` constraints and propagated clocks, and timed seven ports one at a
time: set an input delay, then list every path from the port, late and early. Revision A came
from the CI run's rebuild at the same commit (141,889 cells, rc4 again):

==========================================  ==============  ===============
What was timed                              Revision A      rb3
==========================================  ==============  ===============
first timing update                         135 s           182 s
one port, late and early paths, each        1.7 to 2.5 s    1.5 to 2.7 s
==========================================  ==============  ===============

A second run kept the constraints as written and only listed, for each of ten ports, every path
from it and every path to it, late and early together, as a constraint audit does. The search
from a port took 2.6 to 3.7 s on revision A and 2.5 to 3.3 s on rb3, the search to a port at
most 0.3 s on both, and the first timing update 121 against 129 s. A CI run shared the machine
with all four runs, so the times are rough.

Neither run shows rb3 slower per port than revision A. At about 3 s a port, a pass over 3,231
ports would take more than 2 hours on either layout, which does not fit revision A's earlier
whole runs of about 2 hours, so these runs do not time the audit's own searches as it makes
them. This is a replacement machine, and the earlier runs kept no time per check, so a slower
machine is not ruled out either. Next: time the audit's first pass on revision A's layout on this
machine (``--only sdc`` with an own ``--out``), to tell the machine from the layout.

What follows
------------

A longer patience would let the audits end, but it would make revision B's whole run nearly
4 hours and ``make signoff`` with ``--release`` more than 6, longer than a working session. The
cause is to be found first. Release 1.1 waits for a passing whole run of rb3 and for the release
run after it.
