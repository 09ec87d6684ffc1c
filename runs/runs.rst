Runs
====

One row per run that decided something. Figures are at SS in mode ``func`` unless marked.
Area is the standard-cell count and the utilization over the L.

The commit identifiers of the rows up to rc3, and in the records that those rows name, belong to
an earlier history of this repository that did not land. Its sources were committed again, file
for file, as the first commits of the present history; the layout built from them gives the same
flow figures as rc3. The later rows and their records name commits of the present history.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - SLOTS 32, synthesis
     - 37c1cc2
     - synthesis
     - -142 (estimate)
     - 
     - 
     - 
     - 
     - 142,408 cells
     - Synthesis sizing of SLOTS
   * - SLOTS 8, placement, 349.92 x 380.16
     - 37c1cc2 with work-tree changes
     - placement
     - -166.8
     - -193.1
     - 
     - 
     - 
     - 93,269 cells, 36.6%
     - First placement of the real netlist
   * - SLOTS 8, placement, 311.04 x 306.72
     - 37c1cc2 with work-tree changes
     - placement
     - -158.9
     - -243.1
     - 
     - 
     - 
     - 93,269 cells, 51.3%
     - First placement of the real netlist
   * - SLOTS 8, first complete flow
     - 37c1cc2 with work-tree changes
     - final
     - -184.2
     - -10.6
     - -0.8 (FF)
     - 0
     - 0
     - 144,862 cells
     - First complete flow
   * - RTL timing fixes, complete flow
     - c4279e5
     - final, GDS
     - -27.0 (placed -37.3)
     - -0.16
     - +8.6 SS, +3.1 FF
     - 1,186 (global)
     - 0
     - 99,712 synthesized, 137,432 final, 57.3%
     - First run after the RTL timing fixes
   * - Reset and port fixes, complete flow (rc2)
     - 496c8dd
     - final, GDS, sign-off timing
     - -1.3 (placed -27.3)
     - -0.002
     - met, both corners
     - 
     - 0 (router), 27 (sign-off)
     - 57.5% final
     - First whole sign-off run
   * - ECO stage, notch keep-outs, dense upper grid
     - b669171
     - final (routed ECO)
     - -23.5 (placed -56.8)
     - -0.59
     - +7.0 FF
     - not kept
     - 0
     - 98,897 synthesized, 57.5%
     - Closure of revision A
   * - Egress register strips
     - 2ae6cc2
     - final, sign-off of routing, electrical, power, IR and slack
     - +11.7 (placed +43.9)
     - 0
     - +5.1 FF (sign-off -1.6)
     - 450 over adjusted capacity, all edges with free tracks
     - 0 (router and sign-off)
     - 98,897 synthesized
     - Closure of revision A
   * - Release order by slot, ECO margins 10 ps (rc3)
     - 5be1505
     - final, GDS, whole sign-off
     - +13.2 (placed +29.4); sign-off +20.8
     - 0
     - +10.1 FF; sign-off +2.6 FF
     - 908 over adjusted capacity, all edges with free tracks
     - 0 (router and sign-off)
     - 100,041 synthesized, 141,889 final, 57.8%
     - Closure of revision A
   * - Whole sign-off with record (rc4)
     - 62c4dce
     - final, GDS, whole sign-off: SIGNOFF PASS
     - +13.2 (placed +29.4); sign-off +20.8
     - 0
     - +10.1 FF; sign-off +2.6 FF
     - 908 over adjusted capacity, all edges with free tracks
     - 0 (router and sign-off)
     - 100,041 synthesized, 141,889 final, 57.8%
     - Sign-off of revision A
   * - Bench for the last mutants, on rc4
     - c1daf36
     - sign-off of bench, gatesim, coverage, mutants, power: all pass, 30 of 30 mutants
     - +13.2 (layout of rc4)
     - 0
     - +10.1 FF
     - as rc4
     - 0
     - as rc4
     - Sign-off of revision A
   * - Revision A against the outline lock (rc4)
     - 78ffa0e
     - whole sign-off: SIGNOFF PASS, die area 95,402 um2
     - sign-off +20.8
     - 0
     - sign-off +2.6 FF
     - as rc4
     - 0
     - as rc4
     - Revision A against the outline lock
   * - Revision B, first flow (rb1)
     - 0bf2c98 without the ECO hook
     - final, GDS, flow checks, DEF comparison, frozen and early sign-off
     - +12.0
     - 0
     - +10.1 FF (flow)
     - not kept
     - 0 (router)
     - 105,296 synthesized, 59.6%
     - Revision B on revision A's floorplan
   * - Revision B, port reference and 12 ps hold at the ECO (rb2)
     - 0bf2c98
     - final, GDS, whole sign-off
     - +12.5 (placed +34.2); sign-off +7.8
     - 0
     - +12.0 FF; sign-off +8.2 FF
     - 977 over adjusted capacity, no edge short of tracks
     - 0 (router)
     - 105,296 synthesized, 151,784 final, 59.5%
     - Revision B on revision A's floorplan
   * - Bench of b4b3897 on rb2
     - b4b3897
     - sign-off of bench, gatesim, coverage, mutants: all pass, 30 of 30 mutants
     - +12.5 (layout of rb2)
     - 0
     - +12.0 FF
     - as rb2
     - 0
     - as rb2
     - Revision B on revision A's floorplan
   * - Release 1.0, revision A rebuilt on a fresh clone
     - 549c1c3
     - final, GDS, whole sign-off with the release bars: SIGNOFF PASS
     - sign-off +20.8
     - 0
     - sign-off +2.6 FF
     - not read
     - 0 (sign-off)
     - 100,041 synthesized, 141,889 final
     - Release 1.0: make signoff on a fresh clone
   * - Release 1.0, revision B rebuilt on a fresh clone
     - 549c1c3
     - final, GDS, whole sign-off with the release bars: SIGNOFF PASS
     - sign-off +7.8
     - 0
     - sign-off +8.2 FF
     - not read
     - 0 (sign-off)
     - 105,296 synthesized, 151,784 final
     - Release 1.0: make signoff on a fresh clone
   * - Revision A against the windowed power lock (rc4)
     - 351d554
     - whole sign-off with ``--record``: SIGNOFF PASS, 426.35 mW, IR 2.33% / 2.39%
     - sign-off +20.8
     - 0
     - sign-off +2.6 FF
     - as rc4
     - 0 (sign-off)
     - as rc4
     - Power and IR drop on the sustained workload
   * - rb2 against the windowed power lock
     - 351d554
     - sign-off ``--only power,ir``: 431.91 mW, IR 2.25% / 2.45%
     - as rb2
     - as rb2
     - as rb2
     - as rb2
     - as rb2
     - as rb2
     - Power and IR drop on the sustained workload
   * - Revision B with gated memories, stock tree through the gates
     - 1d3c26d
     - route, stopped in the ECO
     - -210.3 (tree stage), -219.1 (route)
     - -61.4
     - +0.7 FF
     - not read
     - not read
     - 105,520 synthesized
     - Revision B power recovery (rb3)
   * - Revision B, planned memory taps, smallest gate
     - 1d3c26d
     - tree stage
     - -148.6 (tree stage)
     - -11.2
     - +0.7 FF
     - not read
     - not read
     - 105,520 synthesized
     - Revision B power recovery (rb3)
   * - Revision B, five-fold memory gates, map one level up
     - 1d3c26d
     - tree stage
     - -25.1 (tree stage)
     - -0.03
     - +5.0 FF
     - not read
     - not read
     - 105,520 synthesized
     - Revision B power recovery (rb3)
   * - Revision B power recovery (rb3)
     - 4188a2d
     - final, GDS, sign-off ``--only power,ir,slack``: 220.30 mW
     - +16.6 (tree stage -6.1); sign-off +21.6
     - 0
     - +12.1 FF; sign-off +8.8 FF
     - 1,215 tracks on 1,129 edges at global route, no edge short of tracks
     - 0 (router)
     - 105,520 synthesized, 148,752 final, 59.0%
     - Revision B power recovery (rb3)
   * - Revision B tree trial: 60 ps leaves, strong trunk
     - 4188a2d
     - tree stage
     - -0.09 (tree stage)
     - -0.0001
     - +5.2 FF
     - not read
     - not read
     - 21,111 hold buffers (rb3 10,261)
     - Revision B clock tree depth
   * - Revision B tree trial: 60 ps leaves, strong trunk, gates copied
     - 4188a2d
     - tree stage
     - +0.58 (tree stage)
     - 0
     - +1.1 FF
     - not read
     - not read
     - 11,197 hold buffers, 872 tree buffers
     - Revision B clock tree depth
   * - Revision B tree trial: gates copied
     - 4188a2d
     - tree stage
     - +0.15 (tree stage)
     - 0
     - +2.2 FF
     - not read
     - not read
     - 12,117 hold buffers, 1,303 tree buffers
     - Revision B clock tree depth
   * - Revision B rb3 rebuilt, whole sign-off with ``--record``
     - 3aad4b3
     - final, GDS, whole sign-off: SIGNOFF FAIL, 25 passed, the four constraint audits undecided at their 180-minute time-out
     - +21.6
     - 0
     - +8.8 FF, +30.9 SS
     - not read
     - 0 (sign-off DRC)
     - 105,520 synthesized, 148,752 final
     - Whole sign-off of revision B's recovered layout (rb3)
   * - Revision A1 trial, first passing mend
     - work tree before 1e5a86a
     - final, GDS; flow check failed on setup
     - -6.59 (flow)
     - 
     - +10.0 FF (flow)
     - not read
     - 0 (router)
     - 98,598 synthesized
     - Port mends
   * - Revision A1 ra1
     - 1e5a86a
     - final, GDS, sign-off ``--only slack,electrical,frozen``
     - +7.8
     - 0
     - +7.4
     - 1,918 gcells in the router's congestion report (rc4 712)
     - 0 (router)
     - 98,645 synthesized, 141,957 final, 57.1%
     - Port mends
   * - Revision B rb4
     - 1e5a86a
     - final, GDS, sign-off ``--only slack,electrical,frozen``
     - +7.9
     - 0
     - +5.7
     - 4,320 gcells in the router's congestion report
     - 0 (router)
     - 104,355 synthesized, 145,771 final, 58.0%
     - Port mends
   * - Revision A1 ra1, whole sign-off with ``--record``
     - 1e5a86a
     - whole sign-off: SIGNOFF FAIL, 28 passed, ``ir`` failed (3.51% VDD, 3.16% VSS)
     - +7.8
     - 0
     - +7.4
     - not read
     - 0 (sign-off DRC)
     - 98,645 synthesized, 141,957 final
     - Port mends
   * - Revision A1 ra2 (hold-queue memory clock buffers at BUFx4)
     - 80d6173
     - final, GDS, sign-off ``--only power,ir,slack,electrical``: ``electrical`` failed (slew, 7 pins)
     - +21.8
     - 0
     - +6.2
     - not read
     - 0 (router)
     - 98,645 synthesized, 142,945 final, 57.2%
     - Port mends
   * - Revision A1 ra3 (test_mode tree repaired in the routed ECO)
     - 0b0aff4
     - final, GDS, sign-off ``--only power,ir,slack,electrical``: all four passed
     - +21.8
     - 0
     - +6.2
     - not read
     - 0 (router)
     - 98,645 synthesized, 142,946 final, 57.2%
     - Port mends
   * - Revision A1 ra3, whole sign-off with ``--record``
     - f3017d1
     - whole sign-off: SIGNOFF PASS, 29 passed
     - +21.8
     - 0
     - +6.2
     - not read
     - 0 (sign-off DRC)
     - 98,645 synthesized, 142,946 final
     - Port mends
   * - Revision B rb4, whole sign-off with ``--record``
     - 0b0aff4
     - whole sign-off: SIGNOFF FAIL, 28 passed, ``clocks`` failed (port skew 40.5 ps, clock slew 118.8 ps at TT)
     - +7.9
     - 0
     - +5.7
     - not read
     - 0 (sign-off DRC)
     - 104,355 synthesized, 145,771 final
     - Port mends
   * - Revision B rb5 (clock-pin step in the routed ECO)
     - 43f911c
     - final, GDS, sign-off ``--only clocks,slack,electrical``: ``clocks`` failed (clock slew 60.18 ps at TT, one pin); port skew passed at 33.9 ps
     - +8.8
     - 0
     - +5.7
     - not read
     - 0 (router)
     - 104,355 synthesized, 145,785 final, 58.0%
     - Port mends
   * - Revision B rb6 (clock-pin step with slew bound and port clock buffers)
     - 771b661
     - final, GDS, own checks (views fail as on rb4)
     - +11.1 (flow)
     - 0
     - +12.1 (flow, FF)
     - not read
     - 0 (router)
     - 104,355 synthesized, 145,789 final, 58.0%
     - Port mends
   * - Revision B rb6, whole sign-off with ``--record``
     - e653969
     - whole sign-off: SIGNOFF FAIL, 28 passed; ``clocks`` passed every figure (port skew 33.9 ps, clock slew 37.1 ps at TT) and failed only on the stale pending row ``planet_p2p_revb:clocks``
     - +8.8
     - 0
     - +5.7
     - not read
     - 0 (sign-off DRC)
     - 104,355 synthesized, 145,789 final
     - Port mends
   * - Revision B rb6, whole sign-off with ``--record``, stale pending row removed
     - ed97576
     - whole sign-off: SIGNOFF PASS, 29 passed (port skew 33.9 ps, clock slew 37.1 ps at TT)
     - +8.8
     - 0
     - +5.7
     - not read
     - 0 (sign-off DRC)
     - 104,355 synthesized, 145,789 final
     - Port mends
