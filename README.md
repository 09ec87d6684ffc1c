# Planet-P2P

Planet-P2P is the peer-to-peer shortcut classifier of an eight-port PCIe-over-Ethernet fabric
switch. Eight classifier pipes, one per tunnel port, each take one 176-bit descriptor per cycle
at 1.4 GHz, look the TLP up in a route table and a map, and send it with a route tag either to
the host path or straight to a peer tunnel. Posted writes of each source keep their order across
a change of path by flush tokens and a 64-entry hold queue per pipe. The block is one flat level
in ASAP7 with 40 SRAM macros, laid out as an L around the packet-buffer controller's corner.
Revision B adds peer-to-peer egress control: a group for each source slot and a permission
matrix for each pipe, which can refuse a shortcut.

![Routed revision A1](doc/layout_reva1.png)

The picture is revision A1's routed layout (ra3), drawn by `make DESIGN=planet_p2p_reva1
readme-picture`. Revision B's, on the same floorplan, is doc/layout_revb.png (rb6), and revision
A's of release 1.0 is doc/layout.png (rc4).

## Status

| Release | Commit | What changed | `make signoff` run that passed |
|---|---|---|---|
| 1.0 | 9120e1a | Both revisions signed off; design files of 549c1c3 | `SIGNOFF_ARGS=--release` on a fresh clone of 549c1c3, 4 h 6 min: SIGNOFF PASS for both, own checks 6 of 6 (runs: Release 1.0, make signoff on a fresh clone) |

Release 1.0 has six faults at its ports, in both revisions: a lost token return is never
recovered while the pipe's egress is busy, a due resend can be passed over for ever, traffic
that changes path runs at k / (k + 2) instead of k / (k + 1), an unheld descriptor can wait
behind a full hold queue far beyond 8 cycles, the ready ports are still high at the first edge of
a reset, and a command that ends in error can read as successful after `rst_n`. The current job
mends them:

- **Revision A1** (`planet_p2p_reva1`) is revision A's frozen RTL with the mend as a patch
  (eco/rev_a1/rtl.patch) that make applies to a copy, laid out again on revision A's floorplan
  with revision A's own flow scripts and hooks of its own (eco/rev_a1/hooks), and signed off by
  its own configuration with revision A's limits and a `[frozen]` table
  (signoff/planet_p2p_reva1.toml). It replaces revision A. Revision A itself stays as released
  and still builds with `make final`.
- **Revision B** applies the same patch ahead of its own and was laid out again (rb4; rb5 and
  rb6 add a clock-pin step to its routed ECO). Its
  power recovery of release 1.1's job (rb3) is kept; that release is deferred until the mends
  are signed off.
- `make port-tests` runs one case for each fault, at `SLOTS` = 8 and 56, on the design's RTL.
  All 12 runs pass on both revisions, and `make port-tests-fail` shows each case failing on
  revision A's released RTL on its own check (runs: Port mends).

**Revision A1 and revision B are signed off.** The whole sign-off of revision A1's layout ra3
passed at commit f3017d1 (SIGNOFF PASS, 29 checks; runs: Port mends, Whole sign-off of ra3), and
that of revision B's layout rb6 at commit ed97576 (SIGNOFF PASS, 29 checks; runs: Port mends,
Whole sign-off of rb6); runs/signoff.csv holds the figures of both. Neither has run with the
release bars (`--release`), and no release has been made since 1.0. Figures below name their
runs; the sources are those of commit 1e5a86a. Closed for both revisions: the sign-off bench,
coverage and mutants, the port tests and the survivor tests, setup and hold, the clock tree, the
frozen floorplan, the DEF comparison, equivalence of the routed netlist, scan shift and the
four-state reset run. Open:

- The release bars: `make signoff SIGNOFF_ARGS=--release` on a fresh clone has not been run for
  the mended revisions, so issue 19 stays open and no release carries the mends yet.
- Revision B's hand-off views fail their check on 30 APB input setup arcs, where the SS model is
  15 ps and the FF model 7.6 ps above the block's own port timing, on rb4, rb5 and rb6 alike.
  Every such arc's worst path passes one slow node of the APB window decode and ends at the
  window's write flag or request toggle; the timing model writer's delay there is the suspect
  (signoff/pending, `revb_views`). With that node's two inverters sized from x1 to x3 on a copy
  of rb5, the offset at SS fell to 9.2 to 9.8 ps but stayed (runs: Port mends, Views trial on
  rb5). The model errs on the safe side for the top.
- Mutant survivors, above both bars: 29 of 30 and 18 of 20 on revision A1's sources, 28 of 30
  and 18 of 20 on revision B's. Survivors 93 and 95 are caught by `make survivor-tests`, which is
  not part of the sign-off bench; revision B's bench already has the twelve runs that sign-off
  allows (signoff/pending gives each survivor with its reason).
- Revision A1's routed-ECO hook calls an extraction that does not reach the timer, so its slew
  repair judged the final stage's wires (runs: Port mends, Whole sign-off of ra3).
- The constraint audits ran out of their 180 minutes in revision B's whole run of rb3. Both
  configurations of the mended revisions have patience 5. In the whole runs of ra3, rb4 and rb6
  they ended within 6,628 s.
- The review of the mends left one point open (doc/design_review.rst, Review of the port mends,
  finding 7): the plan and the specification disagree on a table command during a long egress
  stall. It predates the mends.
- The rate of the bench's window with path changes fell from 9.712 to 9.625 G descriptors/s with
  the mend (throughput 11.204 either way). Its cause was not measured. One candidate: a drain
  now closes ingress at its first entry's release rather than at the return, a few cycles
  later, so its steps wait longer for the pipe to empty.
- eco/rev_b/4_cts.tcl repeats the tree repair and report lines of flow/4_cts.tcl, and revision
  B's floorplan script repeats revision A's netlist-loading lines, because revision A's flow is
  frozen and those files are inputs of its stage stamps. The routed-ECO hooks of A1 and B repeat
  the flow's legalization and rerouting lines. The idle-return and group-write testbenches still
  repeat the top's port list.
- Estimates the sign-off rests on are listed in doc/integration.rst: typical-only memory
  views, memories without GDS, and LVS that traces metal to the cells' pins.

CI runs revisions A1 and B side by side (`make ci`). `.ci/run` on a fresh clone of commit e653969
with an empty HOME and no other environment than `PATH` passed in 39 min (revision A1 15 passed,
revision B 18 passed); the commits after it change only documents, run records and
signoff/pending.

Figures come from the runs that the tables name, each with its commit in runs/runs.rst; runs/
holds the run table and a record of each run.

### Revision A1 (`planet_p2p_reva1`, layout ra3)

Figures of ra3, built from commit 0b0aff4 (sources of 1e5a86a, with revision A1's hooks) and
signed off whole at f3017d1. ra1, the first layout of the same sources, failed only the static IR
drop, and ra2 only the slew of one net of the test_mode tree (runs: Port mends).

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, in 1 h 50 min | `signoff run --record`, ra3 at f3017d1 | met |
| Core clock, SS 0.63 V 100 C, 5% OCV, func | setup slack >= 0 at 714 ps | +21.8 ps | sign-off, ra3 | met |
| Hold, SS and FF, both modes | >= 0 | +6.2 ps at FF | sign-off, ra3 | met |
| Slew, capacitance, fanout | within Liberty's limits | pass (ra2: 7 pins of the test_mode tree over, 0.371 ns against 0.32 ns) | sign-off, ra3 | met |
| Power on the sustained window | | 427.07 mW (rc4: 426.35) | sign-off, ra3 | |
| Static IR drop on the window | 3% | 2.72% VDD, 2.89% VSS (estimate, typical-only memory views; ra1 3.51% and 3.16%) | sign-off, ra3 | met |
| Port faults | each case passes at `SLOTS` 8 and 56 | 12 of 12 | `make DESIGN=planet_p2p_reva1 port-tests`, 1e5a86a | met |
| Survivor tests | each case passes, and fails on its mutant | 4 of 4 pass; 4 of 4 fail on the mutants on their own check | `make DESIGN=planet_p2p_reva1 survivor-tests survivor-tests-fail`, 8064a8a | met |
| Bench, coverage, mutants | pass, 90%, 26 of 30 and 14 of 20 | 15 of 15 runs, 11.204 G descriptors/s, first release at most 5 cycles; coverage passed; 29 of 30, 18 of 20 (survivors in signoff/pending) | sign-off, ra3 | met |
| Standard cells | about 80,000 | 98,645 synthesized, 142,946 final | synthesis and `scripts/check_cells.py`, ra3 | over the estimate, as revision A |
| SLVT share | at most 25% | 13.0% | flow gate, ra3 | met |
| Utilization over the L | 59% | 57.2% | floorplan check, ra3 | below 59%, the frozen outline of revision A |
| Frozen floorplan; macros and grid by DEF | as revision A's | 7 of 7; 40 macros and 176,802 supply shapes equal | sign-off `frozen`, `make reva1-def-compare`, ra3 | met |
| Equivalence of the routed netlist with the patched RTL | proved | equivalent in both steps | `make DESIGN=planet_p2p_reva1 equiv-final`, ra3 | met |
| Scan shift, four-state reset | pass | 32 chains (longest 942) shifting 2,012 bits, no mismatch; no unknown control output over 894 cycles | `scan-sim`, `xprop-sim`, ra3 | met |
| Clock tree | | mean register arrival 319.8 ps at SS; skew 137.1 ps, to the hold-queue read clock of pipe 2 at 416.2 ps behind its BUFx4 (rc4: 367.6, 123.0) | `make DESIGN=planet_p2p_reva1 clock-figures`, ra3 | |
| Hand-off views | check passes | 13,020 arcs a corner within 0.77 ps of the block's timing, 3,237 LEF pins equal to the DEF; the check's failing test passes | `make DESIGN=planet_p2p_reva1 views views-check-test`, ra3 | met |

### Revision B (`planet_p2p_revb`, layout rb6)

rb4 was built from the sources of 1e5a86a and had a whole sign-off at 0b0aff4, which failed on
the clock tree alone. rb5 and rb6 add a clock-pin step to the routed ECO (commits 43f911c,
0767f9c and 771b661); rb6 is the layout that `make revb` builds from this tree, and its whole
sign-off ran at ed97576 (runs: Port mends, Layout rb6 and Whole sign-off of rb6).

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (rb4: SIGNOFF FAIL on `clocks`) | `signoff run --record`, rb6 at ed97576 | met |
| Clock tree | port skew at most 35.7 ps, clock slew at most 60 ps at TT | 33.9 ps (SS), 37.1 ps (rb4: 40.5 ps, 118.8 ps; rb5: 33.9 ps, 60.18 ps) | sign-off, rb6 | met |
| Core clock, SS 0.63 V 100 C, 5% OCV, func | setup slack >= 0 at 714 ps | +8.8 ps | sign-off, rb6 | met |
| Hold, SS and FF, both modes | >= 0 | +5.7 ps | sign-off, rb6 | met |
| Slew, capacitance, fanout | within Liberty's limits | pass; worst slew 0.300 ns against 0.32 | sign-off, rb6 | met |
| Port faults | each case passes at `SLOTS` 8 and 56 | 12 of 12 | `make DESIGN=planet_p2p_revb port-tests`, 1e5a86a | met |
| Survivor tests | each case passes, and fails on its mutant | 4 of 4 pass; 4 of 4 fail on the mutants on their own check | `make DESIGN=planet_p2p_revb survivor-tests survivor-tests-fail`, 8064a8a | met |
| Bench, coverage, mutants | pass, 90%, 26 of 30 and 14 of 20 | 16 of 16 runs, 11.204 G descriptors/s; 99.7% of lines, 97.5% of branches; 28 of 30, 18 of 20 (survivors in signoff/pending) | sign-off, rb6 | met |
| Standard cells | corrected estimate 103,400 synthesized, 146,600 after layout | 104,355 synthesized; 145,789 final | synthesis and `scripts/check_cells.py`, rb6 | |
| SLVT share | at most 25% | 12.1% | `scripts/check_cells.py`, rb6 | met |
| Utilization over the L | at most 64% | 58.0% | floorplan check, rb6 | met |
| Power on the sustained window | at most 302.3 mW (30% below rb2's 431.91) | 219.16 mW (rb4: 219.11) | sign-off, rb6 | met |
| Static IR drop on the window | 3% | 1.55% VDD, 1.66% VSS (estimate, typical-only memory views) | sign-off, rb6 | met |
| DRC, LVS, routing, crossings, constraint audits | pass | pass | sign-off, rb6 | met |
| Frozen floorplan; macros and grid by DEF | as revision A's | 7 of 7; 40 macros and 176,802 supply shapes equal | sign-off `frozen` and `make revb-def-compare`, rb6 | met |
| DEF comparison's failing test | fails on a moved macro, a moved strap and a cut-off DEF | all three as expected | `make revb-def-compare-test`, rb4 | met |
| Equivalence of the routed netlist with the patched RTL | proved | equivalent in both steps | `make DESIGN=planet_p2p_revb equiv-final`, rb6 | met |
| Scan shift, four-state reset | pass | 32 chains, 2,074 bits each, no mismatch; no unknown control output over 894 cycles | `scan-sim`, `xprop-sim`, rb6 | met |
| Clock figures | | mean register arrival 331.2 ps at SS (rb3: 353.7) | `make DESIGN=planet_p2p_revb clock-figures`, rb6 | |
| Hand-off views | check passes | 30 APB input setup arcs 15.0 ps (SS) and 7.6 ps (FF) above the block's timing; the other setup arcs within the check's 5 ps, and the arcs of every other kind within 1.1 ps | `make DESIGN=planet_p2p_revb views`, rb6 | not met, in signoff/pending |

### Revision A as released (`planet_p2p`, release 1.0, layout rc4)

These figures stand for release 1.0. They do not cover the six port faults above.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, func | setup slack >= 0 at 714 ps | +20.8 ps | sign-off, rc4 | met |
| Hold, SS and FF, both modes | >= 0 | +2.6 ps at FF, +12.3 ps at SS | sign-off, rc4 | met |
| Scan shift, 200 MHz | setup slack >= 0 | +202 ps | sign-off, rc4 | met |
| Throughput | 11.2 G descriptors/s | 11.204, with 9.712 G flush tokens/s | sign-off bench, rc4 | met |
| Unheld latency / first release | 8 / 5 cycles | asserted under the specification's conditions in every run; 8 / 5 at most in the workload run | sign-off bench, rc4 | met |
| Standard cells | about 80,000 | 100,041 synthesized at `SLOTS = 8`, the lowest value; 141,889 after layout | synthesis and flow, rc4 | over the estimate (plan, section Area) |
| SLVT share | at most 25% | 13.7% of the final cells | `scripts/check_cells.py`, rc4 | met |
| Utilization over the L | 59% | 57.8% final | floorplan check, rc4 | below 59%: the outline was set from the trial netlist's area and is now frozen with revision A, so it stands |
| Die area (outline) | at most 95,403 um2 | 95,402 um2 (311.04 x 306.72 um less the notch) | sign-off, rc4 against the lock of 78ffa0e | met |
| Static IR drop over the whole run | 3% | 2.19% VDD, 2.27% VSS (estimate, typical-only macro views) | sign-off, rc4, lock of release 1.0 | met |
| Routing, electrical, crossings, DRC, LVS, placement, grid, clocks, SDC | pass | pass | sign-off, rc4 | met |
| Power on the workload's sustained window | | 426.35 mW: memories 248.3 mW by their Liberty views and 76.0 mW stated, registers 45.4, clock tree 24.5, hold buffers 7.5 (405.4 mW over the whole run) | sign-off against the lock of 351d554, rc4 | |
| Static IR drop on the window | 3% | 2.33% VDD, 2.39% VSS (estimate, typical-only memory views) | sign-off against the lock of 351d554, rc4 | met |
| Bench, coverage, netlist simulation | pass, 90% of lines and branches | 11 runs pass on RTL and both netlists; 99.6% of lines, 98.0% of branches | sign-off, rc4 | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off `--only bench,gatesim,coverage,mutants,power --record` on rc4 with the bench of c1daf36 | met |
| Equivalence of the routed netlist with the RTL | proved | equivalent, in two steps through the synthesized netlist | `make equiv-final`, rc4 | met |
| Scan shift through all 32 chains at 200 MHz | every bit arrives | 31,014 scan flip-flops in 32 chains, the longest 993; a pattern of 2,114 bits shifted through every chain and compared at its output, no mismatch | `make scan-sim`, rc4 | met |
| No unknown control output after reset (four-state) | none | none over 894 clk cycles | `make xprop-sim`, rc4 | met |
| Hand-off views | check passes | 13,020 arcs a corner within 1.3 ps of the block's timing, LEF pins equal to the DEF | `make views`, rc4 | met |

Revision A's sign-off ran twice on the same layout: at commit 62c4dce (runs: Sign-off of revision
A), and again at commit 78ffa0e against the lock with the outline (runs: Revision A against the
outline lock), SIGNOFF PASS both times; at commit 16ff784 its whole sign-off passed against the
lock that judges power on the workload's window (runs: Power and IR drop on the sustained
workload). Its RTL is that of commit 551dee8, and its constraints, flow and scripts are those of
a65da15; later commits add only make targets and hooks that leave its stage stamps unchanged
(`make final` rebuilds nothing).

Revision B's power recovery (layout rb3, runs: Revision B power recovery (rb3), and Whole
sign-off of revision B's recovered layout (rb3)) read 220.30 mW on the window against rb2's
431.91 mW; its whole sign-off ended with the constraint audits out of time, and rb4 replaces it.

### Revision B of release 1.0 (`planet_p2p_revb`, layout rb2)


| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, func | setup slack >= 0 at 714 ps | +7.8 ps (map read through the permission bit of S3) | sign-off, rb2 | met |
| Hold, SS and FF, both modes | >= 0 | +8.2 ps at FF, +31.9 ps at SS | sign-off, rb2 | met |
| Scan shift, 200 MHz | setup slack >= 0 | +199.9 ps | sign-off, rb2 | met |
| Throughput | 11.2 G descriptors/s | 11.204, with 9.712 G flush tokens/s | sign-off bench, rb2 | met |
| Unheld latency / first release | 8 / 5 cycles | asserted under the specification's conditions in every run; 8 / 5 at most in the workload run | sign-off bench, rb2 | met |
| Standard cells | corrected estimate 103,400 synthesized, 146,600 after layout (plan, section Area) | 105,296 synthesized (+1.8%), 151,784 after layout (+3.5%) | synthesis and flow, rb2 | over the corrected estimate |
| SLVT share | at most 25% | 16.8% of the final cells | `scripts/check_cells.py`, rb2 | met |
| Utilization over the L | at most 64% | 59.5% final | floorplan check, rb2 | met |
| Die area (outline) | at most 95,403 um2 | 95,402 um2, the outline of revision A | sign-off, rb2 | met |
| Frozen floorplan | pins, pin order, outline, macros and taps, M8 to M9 as revision A's | 7 of 7 unchanged | sign-off `frozen`, rb2 | met |
| Macros and power grid by DEF | equal to revision A's floorplan | 40 macros and 176,802 supply shapes equal; the comparison fails on a moved macro and on a moved strap | `make revb-def-compare revb-def-compare-test`, rb2 | met |
| Region density, notch corner | first estimate 78.6% | 76.6% (every region in the plan's table) | `make density`, rb2 | |
| Static IR drop per rail | 3% | 2.08% VDD, 2.23% VSS (estimate, typical-only macro views) | sign-off, rb2 | met |
| Routing, electrical, crossings, DRC, LVS, placement, grid, clocks, SDC | pass | pass | sign-off, rb2 | met |
| Power on the workload | | 431.91 mW on the sustained window (lock of 351d554, `--only power,ir`); 408.4 mW over the whole run, 323.0 mW of it in the memories (247.0 mW by their Liberty views, 76.0 mW stated) | sign-off, rb2 | |
| Bench, coverage, netlist simulation | pass, 90% of lines and branches | 12 runs pass on RTL and both netlists; 99.7% of lines, 98.1% of branches | sign-off, rb2 (bench of 7d58a01) | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off, rb2 (bench of 7d58a01) | met |
| Equivalence of the routed netlist with the patched RTL | proved | equivalent, in two steps through the synthesized netlist | `make DESIGN=planet_p2p_revb equiv-final`, rb2 | met |
| Scan shift through all 32 chains at 200 MHz | every bit arrives | 31,982 scan flip-flops, the longest chain 1,025; a pattern of 2,178 bits through every chain, no mismatch | `make DESIGN=planet_p2p_revb scan-sim`, rb2 | met |
| No unknown control output after reset (four-state) | none | none over 894 clk cycles | `make DESIGN=planet_p2p_revb xprop-sim`, rb2 | met |
| Hand-off views | check passes | 13,020 arcs a corner within 0.9 ps of the block's timing, LEF pins equal to the DEF | `make DESIGN=planet_p2p_revb views`, rb2 | met |

The run records are "Revision B on revision A's floorplan" and "Ingress hold at the fast corner,
flow against sign-off", which explains the ECO hook that revision B alone uses.

## Using it

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: revisions A1 and B side by side. Each runs sign-off of the bench, coverage and mutants, the flow through the routed ECO with its gate, the DEF comparison and the frozen floorplan, clock figures, the early sign-off of the placed design, cell counts, equivalence of the routed netlist with the RTL, and the tests of our own on its RTL; revision A1 also the port tests' failing run on revision A's RTL, revision B the failing cases of its own tests and of the DEF comparison. |
| `make reva1` | Revision A1: the patched copy of the sources, synthesis, the flow from revision A's floorplan DEF to GDS, the checks and the DEF comparison. `make DESIGN=planet_p2p_reva1 TARGET` runs any other target for it. |
| `make final gds picture check` | Revision A's flow to GDS as released, its picture and the floorplan and flow checks. Revisions A1 and B start from its floorplan. |
| `make DESIGN=... port-tests`, `make port-tests-fail` | The six port cases at `SLOTS` 8 and 56 on a revision's RTL, and on revision A's released RTL, where each must fail on its own check. |
| `make DESIGN=... survivor-tests survivor-tests-fail` | The cases of mutation survivors 93 and 95 at `SLOTS` 8 and 56 on revision A1's or B's RTL, and on a copy with each mutant applied (tests/cases), where each must fail on its own check. |
| `make revb` | Revision B: the patched copy of the sources, synthesis, the flow from revision A's floorplan DEF to GDS, the checks and the DEF comparison. `make DESIGN=planet_p2p_revb TARGET` runs any other target for revision B. |
| `make views` | Hand-off views of the signed-off database (GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC) and their check. |
| `make density clock-figures` | Cell density of each floorplan region, and the clock tree's insertion delay and skew. |
| `make signoff` | Revisions A1 and B rebuilt to GDS side by side, both whole sign-off runs one after the other and every check of our own; `SIGNOFF_ARGS=--release` adds the release bars, `--record` records the figures. It took 4 h 6 min for revisions A and B in the run of release 1.0. |
| `make scan-sim xprop-sim` | Scan shift through every chain and the four-state reset run, on the routed netlist. |
| `make model` | The two Murphi models (needs the Debian package `rumur`), outside CI. |

Required tools: the `signoff` command, which is the project's sign-off, and the synthesis,
place-and-route, simulation and equivalence tools named in tools/README.rst, with OpenROAD,
KLayout, Verilator and Python 3. `build/` is a link to a cache folder and is never committed.

## Documents

- doc/plan.rst: the design plan, which is the specification of the structure, clocks and
  floorplan, with revision B.
- doc/interface.rst: ports, fields, tables, ordering rules, revision B's egress control,
  registers and resets.
- doc/integration.rst: hand-off notes for the chip team, all revisions.
- doc/design_review.rst: the review findings and what covers each.
- runs/: the run table and a record of each run that decided something.
