Revision B on revision A's floorplan
====================================

Revision B is revision A's RTL and bench with the patches of eco/rev_b/ (peer-to-peer egress
control), synthesized from the patched copy and laid out on revision A's floorplan, read as DEF.
Both runs below were built with ``make revb THREADS=8`` (the first one at 4 threads), from the
same patched sources. The flow's own figures come from the stage logs.

Runs
----

=====================================  ====================  ====================
Figure                                 rb1                   rb2
=====================================  ====================  ====================
Hold repair at the routed ECO          10 ps, SDC read once  12 ps, SDC read again
                                                             after the SPEF
Synthesized cells                      105,296               105,296
Placed setup WNS, SS (ps)              not kept              +34.2, TNS 0
Global route overflow after repair     not kept              977 tracks on 936 edges,
                                                             no edge short of tracks
Setup at route, final, ECO, SS (ps)    not kept, not kept,   -46.0, +7.4, +12.5
                                       +12.0
Hold at the ECO, FF (ps)               +10.05                +12.03
Router DRC                             0                     0
Final standard cells                   not kept              151,784
SLVT share                             16.9%                 16.8%
Utilization over the L                 59.6%                 59.5%
=====================================  ====================  ====================

rb1 showed that the flow closes on the frozen floorplan with the same settings as revision A.
It kept revision A's hold repair, which the port-hold record shows to read 14 ps more hold at the
ingress ports than sign-off does. rb2 repairs on sign-off's reference register with 12 ps.

Frozen floorplan
----------------

``make revb-def-compare`` compares revision A's floorplan DEF with rb2's final DEF: 40 macros
equal in name, place and orientation, and 176,802 supply shapes equal (wires and vias of VDD and
VSS, followpin rails included). ``make revb-def-compare-test`` moves one hold-queue macro by
0.432 um and one M9 strap by 1.08 um in copies of the start DEF, and the comparison fails on
each with exit 1. Sign-off's ``frozen`` check (start DEF against the final DEF) passed 7 of 7:
pins, pin order, outline, placement (no macro or tap moved) and the M8, V8 and M9 layers.

Region density
--------------

``make density`` on rb2's final layout, against revision A's signed-off layout (rc4):

=====================  ===============  ============  ============  ======================
Region                 Free area (um2)  rc4 density   rb2 density   First estimate for B
=====================  ===============  ============  ============  ======================
Leg column 0           5,887            49.3%         49.9%         53.3%
Leg column 1           5,782            55.6%         55.6%         60.0%
Leg column 2           5,767            55.2%         56.4%         59.6%
Leg column 3           5,786            47.1%         57.2%         50.9%
Leg column 4           5,751            39.4%         41.3%         42.5%
Leg column 5           5,812            39.0%         44.8%         42.2%
Arm column 6           3,573            55.4%         56.1%         59.9%
Arm column 7           3,528            45.1%         47.0%         48.7%
Leg south-east corner  2,999            52.7%         53.5%         56.9%
Notch corner           569              72.7%         76.6%         78.6%
West port strip        3,702            47.8%         49.0%         51.6%
South port strip       3,773            22.6%         22.5%         24.4%
=====================  ===============  ============  ============  ======================

The placer spreads revision B's added cells unevenly: leg column 3 gained 10 points and column
5 gained 6, while most regions moved by about 1. The notch corner rose by 22 um2 of cells to
76.6%, below the first estimate. Every region stays routable: router DRC is 0.

Own checks
----------

- ``make DESIGN=planet_p2p_revb check``: floorplan check passed, utilization 59.5%, scan 32
  chains of 31,982 flip-flops, the longest 1,025. Its utilization band is revision A's (56 to
  62%), which 59.5% also meets, inside revision B's limit of 64%.
- ``scripts/check_cells.py``: 105,296 synthesized cells, 151,784 final, SLVT 16.8%.
- ``make DESIGN=planet_p2p_revb equiv-final``: the routed netlist is equivalent to the patched RTL,
  in two steps through the synthesized netlist.
- ``make DESIGN=planet_p2p_revb DFT_DIR=build/dft_revb scan-sim xprop-sim``: 32 chains with a
  pattern of 2,178 bits, no mismatch; no unknown control output after reset.
- ``make DESIGN=planet_p2p_revb clock-figures``: mean register arrival of clk 313.4 ps at SS and
  204.7 ps at FF, skew 112.3 and 80.6 ps.
- ``make DESIGN=planet_p2p_revb views``: the views check passed, largest difference 0.88 ps.
- ``make revb-early``: lock, placement, exceptions, constraints and SDC passed on the placed DEF.

Whole sign-off of rb2
---------------------

``signoff run signoff/planet_p2p_revb.toml -j 4 --record``, from a work tree at commit 900a43a
(the sources and flow of rb2, with the bench of commit 7d58a01), took 2 h 39 min, most of it in
the constraint audits of both modes and in DRC, and wrote revision B's rows of runs/signoff.csv::

  SIGNOFF PASS planet_p2p_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================  ================================================================================
Check             Result
================  ================================================================================
slack             setup +7.8 ps (func SS), +199.9 ps (shift SS); hold +8.2 ps (FF), +31.9 ps (SS)
frozen            7 of 7: pins, pin order, outline, placement, M8, V8, M9 unchanged from the start
power             408.4 mW on the workload, 323.0 mW of it in the memories (247.0 mW by their Liberty views, 76.0 mW stated)
ir                2.08% VDD, 2.23% VSS against 3%
drc               0 violations; macros as black boxes with their LEF pins
bench, gatesim    16 of 16 and 24 of 24; rate 11.204 G descriptors/s, flush 9.712 G/s
coverage          99.7% of lines, 98.1% of branches
mutants           30 of 30, 20 of 20 in control
================  ================================================================================

The worst setup paths run from pipe 5's map macro through the new permission bit of S3 to the
path field of the S3 word (``s3_word[178:176]``), as the review of revision B expected: +7.8 ps
against +20.8 ps in revision A. The worst hold is +8.2 ps at FF, from the configuration agent
into pipe 1's route table, so the ingress ports, which gave revision A its +2.6 ps, no longer
lead: the ECO's port reference works as intended.

Bench of commit b4b3897 on rb2
------------------------------

The bench then gained the commands that must end in error and the group and matrix writes cut
by ``presetn``. ``signoff run signoff/planet_p2p_revb.toml --only bench,gatesim,coverage,mutants
--record`` with that bench on the layout of rb2 (a work tree at b4b3897) took 41 min and passed
every check it ran: bench 16 of 16, gatesim 24 of 24, coverage 99.7% of lines and 98.1% of
branches, mutants 30 of 30 and 20 of 20 in control. The recorded figures did not change, so
runs/signoff.csv is as the whole run wrote it::

  SIGNOFF PARTIAL planet_p2p_revb (not signed off): 4 passed; not applicable: record
