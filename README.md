# Planet-P2P

Planet-P2P is the peer-to-peer shortcut classifier of an eight-port PCIe-over-Ethernet fabric
switch. Eight classifier pipes, one per tunnel port, each take one 176-bit descriptor per cycle
at 1.4 GHz, look the TLP up in a route table and a map, and send it with a route tag either to
the host path or straight to a peer tunnel. Posted writes of each source keep their order across
a change of path by flush tokens and a 64-entry hold queue per pipe. The block is one flat level
in ASAP7 with 40 SRAM macros, laid out as an L around the packet-buffer controller's corner.
Revision B adds peer-to-peer egress control: a group for each source slot and a permission
matrix for each pipe, which can refuse a shortcut.

![Routed revision A](doc/layout.png)

The picture is revision A's routed layout (rc4), drawn by `make readme-picture`. Revision B's,
on the same floorplan, is doc/layout_revb.png (rb3, `make DESIGN=planet_p2p_revb readme-picture`).

## Status

| Release | Commit | What changed | `make signoff` run that passed |
|---|---|---|---|
| 1.0 | 9120e1a | Both revisions signed off; design files of 549c1c3 | `SIGNOFF_ARGS=--release` on a fresh clone of 549c1c3, 4 h 6 min: SIGNOFF PASS for both, own checks 6 of 6 (runs: Release 1.0, make signoff on a fresh clone) |

Release 1.1 is in progress: power and IR drop judged on the workload run's sustained window,
and power recovery of revision B. So far:

- The locked limits now judge power and IR drop between the workload run's start and end marks
  (commit 351d554). Revision A's layout rc4 was not rebuilt (`make final` rebuilds nothing), and
  its whole sign-off against the new lock passed with `--record`: SIGNOFF PASS, 28 passed,
  426.35 mW on the window against 405.4 mW over the whole run, IR drop 2.33% VDD and 2.39% VSS
  (runs: Power and IR drop on the sustained workload). **Revision A is signed off** against the
  current lock, at the sources of release 1.0.
- Revision B's layout of release 1.0 (rb2) reads 431.91 mW and 2.25% and 2.45% on the window
  (`--only power,ir`). The power recovery's target is therefore at most 302.3 mW.
- Revision B's recovery gates the clocks of the register files, the maps and rarely loaded
  registers (doc/plan.rst, Clock gating of the memories). On its layout rb3 (commit 4188a2d)
  sign-off reads 220.30 mW on the window, 49.0% below rb2, and 1.62% and 1.80% of IR drop, with
  setup and hold met at both corners; the table for rb3 below gives the rest.
- rb3's whole sign-off ran once, at commit 3aad4b3 on a rebuilt layout, and did not pass:
  `SIGNOFF FAIL`, 25 passed, while the four constraint audits (sdc, constrained, clocks,
  exceptions) ended at their time-out of 180 minutes before either mode's audit had finished.
  Every check that bears a figure passed with rb3's figures (runs: Whole sign-off of revision
  B's recovered layout). **Revision B at the current commit is not signed off**, and `make
  signoff` for release 1.1 has not been run.

CI runs both revisions side by side (`make ci`). `.ci/run` on a fresh clone of commit 3aad4b3
with an empty HOME and no other environment than `PATH` passed in 1 h 10 min (revision A 8
passed, revision B 15 passed), sharing the machine with the end of rb3's sign-off; the commits
after it change only documents and run records.

Since release 1.0, revision B's DEF comparison and the views check read DEF sections with one
shared reader, and the comparison's test also sees a cut-off DEF refused; both checks and their
failing tests were run again on the release's layouts and passed. The views check takes several
paths an input group since commit d185f41: on rb3 the worst falling `rst_n` path ends at the reset
bypass under a max delay with no capturing clock, which had left the check without a line. Two
tests of our own came with the recovery's review, each with a failing case: `make idle-return`
(a token return after a long idle stretch, both revisions) and `make revb-group-write` (every
group bit of every pipe and slot, which the locked bench's surviving mutant escapes).

Open:

- Revision B at the current commit (layout rb3) has no passing whole sign-off: the constraint
  audits need more than their 180 minutes on rb3, about 20 minutes more by their rate at the
  end, where revision A's and rb2's ended within whole runs of about 2 hours. The cause is not
  yet found: timing runs of our own find a search from one port as long on revision A as on rb3,
  and this machine is a replacement whose speed against the earlier one is not known. A longer
  patience alone would make `make signoff` with `--release` longer than 6 hours. Release 1.1 is
  not made.
- signoff/pending lists the project's own item of the recovery: mutant 21 survives on revision
  B's bench (29 of 30, above the bar, and the bench is locked in this job); `make
  revb-group-write-test` catches that fault in every pipe.
- eco/rev_b/4_cts.tcl repeats the tree repair and report lines of flow/4_cts.tcl, which stays
  as it is because revision A's flow is frozen and the file is an input of its stage stamps.
- The clock tree's mean register arrival at SS rose from 313.4 ps on rb2 to 353.7 ps on rb3,
  and the skew from 112.3 to 165.4 ps, led by the hold queue's read clocks. Three trial trees
  from rb3's placement (slower leaves with a strong trunk, copies of the clock gates, both)
  brought the mean arrival down to 318 ps but none lowered the power estimate, so rb3's tree
  stays (runs: Revision B clock tree depth).
- A group or matrix write cut by `presetn` may or may not be made, and revision B's bench
  accepts either, but only "made" has ever been seen. The RTL explains it: `presetn` reaches the
  core through two `pclk` and two `clk` synchronizer stages, at least one `pclk` cycle after it
  falls, while a completed COMMAND reaches its pipe within a few `clk` cycles. "Not made" cannot
  occur in this design, so no run produces it.
- Two flow files stay as they are because revision A's flow is frozen and both are inputs of
  its stage stamps: revision B's floorplan script repeats the netlist-loading lines of revision
  A's, and the views script is hashed into every stage stamp, so a change to it would rebuild
  both layouts.
- Estimates the sign-off rests on are listed in doc/integration.rst: typical-only memory
  views, memories without GDS, and LVS that traces metal to the cells' pins.

Figures come from the runs that the tables name, each with its commit in runs/runs.rst; runs/
holds the run table and a record of each run.

### Revision A (`planet_p2p`, frozen)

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
outline lock), SIGNOFF PASS both times. Its RTL is that of commit 551dee8, and its constraints,
flow and scripts are those of a65da15; later commits add only make targets and hooks that leave
its stage stamps unchanged (`make final` rebuilds nothing).

### Revision B after the power recovery (`planet_p2p_revb`, layout rb3, not signed off)

Figures of rb3, built from commit 4188a2d; runs: Revision B power recovery (rb3).

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Power on the sustained window | at most 302.3 mW, 30% below rb2's 431.91 | 220.30 mW (49.0% below): register files 3.1, maps 11.7, route tables 32.7, stated 76.0, registers 41.0, clock tree 22.1 | sign-off `--only power,ir,slack`, rb3 | met |
| Static IR drop on the window | 3% | 1.62% VDD, 1.80% VSS (estimate, typical-only memory views; rb2 2.25% and 2.45%) | sign-off `--only power,ir,slack`, rb3 | met |
| Clock tree | | mean register arrival 353.7 ps at SS (rb2 313.4), 1,680 tree buffers (rb2 1,891), skew 165.4 ps at SS with the hold queue's read clocks the latest at 470.9 ps (rb2 112.3) | `make DESIGN=planet_p2p_revb clock-figures`, rb3 | |
| Setup, SS, both modes | >= 0 | +21.6 ps func, +168.6 ps shift | sign-off `--only power,ir,slack`, rb3 | met |
| Hold, SS and FF, both modes | >= 0 | +8.8 ps at FF, +30.9 ps at SS | sign-off `--only power,ir,slack`, rb3 | met |
| Bench on the patched RTL | pass | pass, 11.204 G descriptors/s, 8 / 5 cycles at most | sign-off `--only lock,design,bench`, 1d3c26d | met |
| Coverage and mutants | 90%; 26 of 30, 14 of 20 | 99.7% of lines, 97.4% of branches; 29 of 30, 20 of 20 (survivor listed in signoff/pending) | sign-off `--only coverage,mutants`, 1d3c26d | met |
| Standard cells | corrected estimate 103,400 synthesized, 146,600 after layout | 105,520 synthesized, 148,752 after layout | synthesis and flow, rb3 | over the corrected estimate |
| SLVT share | at most 25% | 11.9% | `scripts/check_cells.py`, rb3 | met |
| Utilization over the L | at most 64% | 59.0% | floorplan check, rb3 | met |
| Frozen floorplan | pins, pin order, outline, macros and taps, M8 to M9 as revision A's | 7 of 7 unchanged | sign-off `frozen` (`make revb-frozen`), rb3 | met |
| Macros and power grid by DEF | equal to revision A's floorplan | 40 macros and 176,802 supply shapes equal; the comparison's failing test passes | `make revb-def-compare revb-def-compare-test`, rb3 | met |
| Equivalence of the routed netlist with the patched RTL | proved | equivalent in both steps | `make DESIGN=planet_p2p_revb equiv-final`, rb3 | met |
| Scan shift, four-state reset | pass | 32 chains of 2,178 bits, no mismatch; no unknown control output over 894 cycles | `scan-sim`, `xprop-sim`, rb3 | met |
| Hand-off views | check passes | 13,020 arcs a corner within 1.16 ps of the block's timing, 3,237 LEF pins equal to the DEF; the check's failing test passes | `make DESIGN=planet_p2p_revb views views-check-test`, rb3 rebuilt at 3aad4b3 | met |
| Token return after a long idle stretch; group writes | pass, each with a failing case | 979 checks, 56 of 56 descriptors; 5,994 checks, 256 of 256 words; both failing cases fail | `make revb-idle-return revb-idle-return-test revb-group-write revb-group-write-test`, 3aad4b3 | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 passed; sdc, constrained, clocks and exceptions undecided at their 180-minute time-out | `signoff run --record`, rb3 at 3aad4b3 | open |
| Release 1.1 | `make signoff` with `--release` passes | not run | | open |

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
| `make ci` | The test command, run by `.ci/run`: both revisions side by side. Each runs sign-off of the bench, coverage and mutants, the flow through the routed ECO with its gate, clock figures, the early sign-off of the placed design, cell counts and equivalence of the routed netlist with the RTL; revision B also the DEF comparison with its failing test and the frozen floorplan. |
| `make final gds picture check` | Revision A's flow to GDS, its picture and the floorplan and flow checks. |
| `make revb` | Revision B: the patched copy of the sources, synthesis, the flow from revision A's floorplan DEF to GDS, the checks and the DEF comparison. `make DESIGN=planet_p2p_revb TARGET` runs any other target for revision B. |
| `make views` | Hand-off views of the signed-off database (GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC) and their check. |
| `make density clock-figures` | Cell density of each floorplan region, and the clock tree's insertion delay and skew. |
| `make signoff` | Both revisions rebuilt to GDS side by side, both whole sign-off runs one after the other and every check of our own; `SIGNOFF_ARGS=--release` adds the release bars, `--record` records the figures. It took 4 h 6 min in the run of release 1.0. |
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
- doc/integration.rst: hand-off notes for the chip team, both revisions.
- doc/design_review.rst: the review findings and what covers each.
- runs/: the run table and a record of each run that decided something.
