Port mends: revision A1 (ra1 to ra3) and revision B (rb4 to rb6)
================================================================

Six faults at the ports were found by simulation in revision A's RTL and in revision B's patched
copy. This record covers the tests that show them, the mend, the layouts built from it and the
sign-off runs made on them. The sources are those of commit 1e5a86a; the layouts were built at
8 threads on a machine whose caches were empty at the start of the session.

Tests before the mend
---------------------

tests/port_faults has one case for each fault, written from the specification by someone other
than the RTL's author. Each case ran at ``SLOTS`` = 8 and 56 on revision A's released RTL
(``rtl/``) and on revision B's sources of rb3 (``rtl/`` with the patch of commit 3aad4b3). All
24 runs failed, each only on its own check, with the same figures on both revisions:

======================  ============  ===================================================
Case                    Check         Failure before the mend
======================  ============  ===================================================
lost_return_under_load  resend        no resend in 20,020 cycles under an unslotted read
                                      every cycle (limit 64 at SLOTS = 8)
resend_fairness         resend        slot 7 (55) never resent in 2,600 cycles, while
                                      slots 0 to 5 had 867 resends
path_change_rate        rate          0.450, 0.499, 0.666, 0.800 descriptors a cycle for
                                      k = 1, 2, 4, 8 (0.500, 0.667, 0.800, 0.889 stated)
full_queue_unheld       unheld        unslotted reads left 549 cycles after their sampling
                        latency       edge, behind 63 held descriptors
reset_ready             pready,       ``apb_pready`` 1 at the first three ``pclk`` edges;
                        ready         ``ingressN_ready`` and ``egressN_valid`` 1 at the fifth
                                      ``clk`` edge
error_after_reset       pipe_error    STATUS 0 after an erroring command for rst_n 19.0 to
                                      36.5 ns after the COMMAND write (36 of 121 delays)
======================  ============  ===================================================

``make port-tests-fail`` repeats the 12 runs on ``rtl/`` and passes only when each fails on its
own check; it passed at commit 1e5a86a.

The mend
--------

The mend is eco/rev_a1/rtl.patch, applied to a copy of ``rtl/`` for revision A1 and ahead of
revision B's own patch for revision B. What it changes is in the commit message of 1e5a86a and
in the plan. Two versions came before it:

- A first version gave each resend a stall cycle of the pipe. The sign-off bench failed two of
  15 runs on it: in ``reset_core`` unheld descriptors took 9 and 10 cycles with at most two
  returns near them, since a resend stall is one more delay that the latency budget does not
  hold, and in ``ordering`` a resend pushed behind back-pressure was first shown 11 edges after
  its return was sampled. The version kept lowers ingress ready instead and takes an empty
  egress cycle, so it never stalls the pipe.
- The review of the changed plan (doc/design_review.rst, Review of the port mends) found that a
  read command finishing within four ``clk`` edges of the pipe's reset could be reported as an
  error while RESULT kept its data. The APB side now marks a command that the core reset ends,
  and RESULT reads zero for it. With that change ingress ready was also made low while any slot
  is due, rather than only while a resend is staged, so that a round of resends runs two cycles
  apart.

Tests after the mend
--------------------

All 12 runs pass on revision A1's RTL and on revision B's (``make port-tests``), and the idle
return test passes on both. Figures of the runs:

- path_change_rate: the lowest pipe rates are 0.500, 0.667, 0.800 and 0.889.
- The first resend of a lost return left 43 cycles after its token (A1) and 45 (B), against a
  limit of 64 at ``SLOTS`` = 8 and 160 at 56; in resend_fairness slot 7 (55) left after 14
  cycles against 40 (136).
- error_after_reset, second sweep (a control read cut by ``rst_n`` at 121 delays): 83 delays
  gave no error and the data, 38 an error and zero, none anything else. On revision A as
  released the same sweep gave 83 with no error and a RESULT of zero, which the test fails.

The sign-off bench (15 runs on A1, 16 on B) passes on both. Its workload figures on A1 are
11.204 G descriptors/s, at most 5 cycles to a first release, and a largest unheld latency of
10 cycles, which the bench allows because of the returns near those descriptors (excess 2). The
rate of the window with path changes fell from 9.712 G descriptors/s in release 1.0 to 9.625.

Layouts
-------

=========================  =========================  =========================
Figure                     ra1 (revision A1)          rb4 (revision B)
=========================  =========================  =========================
Synthesized cells          98,645 (A: 100,041)        104,355 (rb3: 105,520)
Final cells, SLVT          141,957, 9.4%              (see below)
Flow after the routed ECO  setup +13.1 ps, hold        setup +11.0 ps, hold
                           +10.1 ps FF                 +12.1 ps FF
Sign-off, slack only       setup +7.8 ps, hold         setup +7.9 ps, hold
                           +7.4 ps                     +5.7 ps
Frozen floorplan           7 of 7                      7 of 7
DEF against A's floorplan  40 macros, 176,802 supply   40 macros, 176,802 supply
                           shapes equal                shapes equal
Flow time                  8 min                       10 min
=========================  =========================  =========================

A trial layout of A1 from the first passing version of the mend, before the review, missed
setup in the flow by 6.59 ps on one path, pipe 3's map memory to ``s3_word[185]``, whose
launching clock arrived at 388.5 ps against 283.0 ps at the capturing register. The final RTL's
layout met it. The map memory's late clock is revision A's tree as it stands, whose script is
frozen.

On ra1, equivalence of the routed netlist with the patched RTL was proved in both steps, scan
shift passed through all 32 chains (longest 942) and the four-state reset run passed. The mean
register arrival of ``clk`` at SS is 317.3 ps with a skew of 120.0 ps (rc4: 367.6 and 123.0).

On rb4 the same checks passed: equivalence in both steps, scan shift through 32 chains of
2,074 bits (longest 973), the four-state reset run, the DEF comparison's failing test (moved
macro and strap exit 1, cut-off DEF exit 2). Its final netlist has 145,771 cells, 12.1% SLVT.
The mean register arrival of ``clk`` at SS is 331.2 ps with a skew of 150.2 ps (rb3: 353.7 and
165.4).

Sign-off on rb4 (``--only`` runs)
---------------------------------

================================================  ================================================
Run                                               Result
================================================  ================================================
``--only slack,electrical,frozen``                pass: setup +7.9 ps, hold +5.7 ps; frozen 7 of 7
``--only lock,design,bench,coverage,mutants``     pass: 16 runs; 99.67% of lines, 97.45% of
                                                  branches; mutants 93.3% (28 of 30), control 90%
                                                  (18 of 20)
``--only power,ir``                               pass: 219.11 mW on the window (rb3: 220.30), IR
                                                  drop 1.66% on the worse rail
================================================  ================================================

The mutant survivors on rb4's sources::

  survivor 21 (all): p2p_reset_pipe.sv:20: g_pipe[0].u_reset_pipe.test_mode stuck at 1 as the
    condition of 'test_mode ? reset_in : reset_stage1', in the logic of
    g_pipe[3].u_pipe.u_egress.reset_early
  survivor 22 (all): p2p_permission.sv:43: command_data[1] stuck at 0 in
    'group[slot] <= command_data[2:0];'
  survivor 93 (control): p2p_release.sv:305: candidate_valid stuck at 1 in '!candidate_valid'
  survivor 95 (control): p2p_token_timer.sv:120: resend_returned stuck at 1

Survivor 21 closes the ports two edges earlier, which the specification allows ("transfers at
the first four edges may still complete"), so no test can fail on it. Survivor 22 is the group
write fault that ``make revb-group-write-test`` catches. Survivor 95 restages a resend each
cycle until the pipe is empty, which delays it by a cycle or two within its bound. Survivor 93
leaves the drain's candidate unloaded when an entry is appended to a slot whose drain has caught
up; no test reaches that case yet. All four stand in signoff/pending.

Hand-off views
--------------

``make DESIGN=planet_p2p_reva1 views views-check-test`` passed on ra1: 3,237 LEF pins equal to
the DEF, 13,020 arcs a corner within 1.14 ps of the block's own timing, and the check's failing
test failed its two faults. On rb4 the check failed::

  FAIL slow setup apb_paddr[0] pclk rise: model 597.27, block 582.35 (+14.92)
  ...
  VIEWS CHECK FAILED: 30 problems

All 30 are setup arcs of APB inputs, 14.9 to 15.0 ps high at SS and 7.6 ps at FF. The block's
own figure for ``apb_paddr[0]`` on rb4 (582.3 ps) is 14 ps below ra1's (596.6 ps), while the
model's is close to ra1's. A search from that port on rb4, set up as the port search is, finds
its worst register path at ``u_apb.window_write`` with 582.35 ps, the port search's figure. The
path behind the model's 597.27 ps was not found in this session.

Whole sign-off of ra1
---------------------

``signoff run signoff/planet_p2p_reva1.toml -j 4 --record`` ran on ra1 at commit 1e5a86a, from
12:33 to 14:43 (2 h 9 min), beside the other work of the session::

  SIGNOFF FAIL planet_p2p_reva1 (not signed off): 28 passed; failed: ir; not applicable:
  antenna, rebuilt, levels, faults, record

Every other check passed, the four constraint audits among them (``sdc`` after 7,750 s), so
patience 5 sufficed. The figures it wrote to runs/signoff.csv are not committed, since the run
did not pass.

Static IR drop of ra1
---------------------

::

  FAIL  ir           0 of 2 items passed, 3392 s
          fail drop/VDD: 3.5081 % (at most 3), 24.6 mV at clkbuf_macro_18 (112.374, 175.23)
          fail drop/VSS: 3.159 % (at most 3), 22.1 mV at rebuffer15507 (44.739, 167.94)

Its power is rc4's: 426.18 mW (rc4 426.35), of it 183.93 mW in the 24 hold-queue register
files, 43.56 mW in registers, 25.55 mW in the clock tree. Only 8 VDD nodes and 15 VSS nodes are
over 21 mV. All lie in one row: at y = 175.23 um beside pipe 2's hold-queue register file, whose
own supply node reads 22.7 mV, and at y = 167.94 um beside pipe 1's. The grid is revision A's by
DEF comparison, so the cells placed along those macro edges carry the difference.

``--only power,ir`` on rc4 on this machine read 426.35 mW and passed, with its worst VDD node at
the same place (``clkbuf_macro_18``, 16.34 mV). The difference is the size of the memory clock
buffers. Revision A's tree script gives each memory clock pin a buffer with the master of the
nearest leaf buffer and places it at the pin, beside the memory's supply pins::

  buffer           rc4        ra1
  clkbuf_macro_14  BUFx4 SL   BUFx12f SL
  clkbuf_macro_18  BUFx4 SL   BUFx12f SL
  clkbuf_macro_19  BUFx4 SL   BUFx12f SL

Fix: revision A1 takes hooks of its own (eco/rev_a1/hooks, commit 80d6173). They are revision
A's, and after the tree one step replaces every memory clock buffer of a hold-queue register file
that is bigger than BUFx4 by the BUFx4 of the same threshold voltage, as in rc4. It resized 26.

Layout ra2
----------

A trial build with the hook, in a folder of its own, was judged by ``--only
power,ir,slack,electrical`` (with ``-D build=``), and ``make reva1`` then rebuilt ra2 in place.

==========================  ==============================  ==============================
Figure                      ra1                             ra2
==========================  ==============================  ==============================
Flow, after the routed ECO  setup +13.1 ps, hold +10.1 ps    setup +11.9 ps, hold +10.0 ps
Sign-off setup, hold        +7.8 ps, +7.4 ps                +21.8 ps, +6.2 ps
Power on the window         426.18 mW                       427.07 mW
Static IR drop              3.51% VDD, 3.16% VSS (fail)     2.72% VDD, 2.89% VSS (pass)
Max slew                    pass                            7 pins over (fail)
==========================  ==============================  ==============================

On ra2 sign-off finds seven pins over the slew limit, all on net ``net12`` of ``rebuffer12``::

  load_slew53507/A                        0.320000    0.370888   -0.050888 (VIOLATED)
  load_slew53508/A                        0.320000    0.368569   -0.048569 (VIOLATED)
  rebuffer12/Y                            0.320000    0.358138   -0.038138 (VIOLATED)

The rebuilt ra2 is byte for byte the trial's DEF and SPEF. On it the flow checks and the DEF
comparison passed, ``frozen`` 7 of 7, equivalence in both steps, scan shift (32 chains, longest
942), the four-state reset run, and the views with their failing test (13,020 arcs a corner
within 0.77 ps). It has 142,945 cells, 12.9% SLVT, a mean register arrival of ``clk`` of
319.8 ps at SS and a skew of 137.1 ps, whose latest pin is pipe 2's hold-queue read clock at
416.2 ps behind its BUFx4.

The flow's own check of the same database reports no slew violator there, so the routed ECO
had nothing to repair. The first reading, that the flow's extraction sees the net lighter, was
wrong; the section on ra3 below gives the cause.

Constraint audits
-----------------

The whole sign-off of rb3 had run out of its 180 minutes in the audits. To tell the machine
from the layout, ``signoff run signoff/planet_p2p.toml --only sdc -j 1`` ran on revision A's
rc4, rebuilt here. Its function-mode audit took 1 h 48 min (11:52 to 13:40) while the machine
also ran two flows, simulations and other sign-off runs. In the whole run of ra1 both audits
started at 13:05 and ended by 14:43, and ``sdc`` passed after 7,750 s of the run. The
configurations of A1 and B have patience 5 (300 minutes), which no run of this session came
near; rb3's overrun is not explained by them.

Layout ra3
----------

``net12`` is a buffered copy of ``test_mode``: the port's buffer ``rebuffer7`` feeds
``rebuffer8``, ``rebuffer11`` and then ``rebuffer12``, a BUFx2 that drives four gates and two
slew buffers over about 80 by 145 um (55.9 fF of wire). The flow's SDC sets ``test_mode`` to 0 by
case analysis, and the timer then gives the whole tree no slew: on ra2 it reads 0 ns at
``rebuffer12/Y`` and 83 ps at its loads, from the wire alone. Sign-off checks the slew of every
pin in both modes. With the case lifted, the flow's own timer agrees with sign-off::

  max slew (flow timer on ra2, test_mode free)
  load_slew53507/A                      320.00  390.27  -70.27 (VIOLATED)
  load_slew53508/A                      320.00  388.64  -68.64 (VIOLATED)
  rebuffer12/Y                          320.00  378.59  -58.59 (VIOLATED)

Fix (commit 0b0aff4): revision A1's routed-ECO hook extracts the routed design, lifts the case
on ``test_mode``, repairs slew and load, sets the case again, legalizes only the new and resized
cells and routes their nets again, before the routed timing repair. On ra3 it resized one cell
and added one buffer, and the three nets were routed again with no violation. Every stage before
the routed ECO is byte for byte ra2's, and the gate report of the ECO stage is unchanged
(setup +11.87 ps, hold +10.02 ps, 13.0% SLVT).

``signoff run signoff/planet_p2p_reva1.toml --only power,ir,slack,electrical`` on ra3 (16 min 51 s):

==========================  ==============================  ==============================
Figure                      ra2                             ra3
==========================  ==============================  ==============================
Max slew                    7 pins over (fail)              pass, 13 of 13
Sign-off setup, hold        +21.8 ps, +6.2 ps               +21.8 ps, +6.2 ps
Power on the window         427.07 mW                       427.07 mW
Static IR drop              2.72% VDD, 2.89% VSS            2.72% VDD, 2.89% VSS
==========================  ==============================  ==============================

The own checks of ``make signoff`` on ra3 passed: flow check and floorplan check, DEF comparison
(macros and supply grid equal), equivalence of the routed netlist in both steps, scan shift (32
chains, 2,012 bits each), the four-state reset run, clock figures (skew 137.1 ps at SS, as
ra2), the views (13,020 arcs a corner within 0.77 ps) and their failing test. ra3 has 142,946
cells. The row ``planet_p2p_reva1:electrical`` left signoff/pending.

Views of rb4
------------

Revision B's views check fails on 30 APB input setup arcs, 14.9 to 15.0 ps above the block's
own port search at SS and 7.49 to 7.57 ps at FF; every other arc agrees within 1.1 ps. Runs on
rb4's database at FF, each in a session of its own with the views' SDC:

- The arcs that fail are exactly those whose worst path in the block ends at the APB window's
  write flag (``u_apb.window_write``). With the cell in front of that flag disabled, the block's
  worst path moves to the request toggle (303.95 ps) and the model's value follows it to
  311.52 ps, again 7.57 ps above. Arcs ending at the window target and index registers agree
  within 0.2 ps, and the data registers within 0.06 ps.
- Both paths leave ``_154865_`` (an INVx1 driving 17 loads, 75 ps slew) rising and
  ``rebuffer9303`` (an INVx1 driving 16 loads, 72 ps slew) falling. The paths that pass the same
  two cells in the other direction agree.
- A search from ``apb_pwdata[0]`` finds 161 setup checks, all ordinary register checks; none
  lies above 304.42 ps. The clock gating check of the window gate lies at 242.6 ps.
- The offset stays 7.2 ps with every derate removed (287.27 against 280.05 ps), with the port
  delays and input loads removed, and with both corners loaded.

So the model writer's timing of that slow node is the suspect, not the constraints or the
check. The model errs on the safe side for the top. The row ``revb_views`` in signoff/pending
stays open; the node could be buffered in a layout of its own, which this session did not do.

Tests of two mutation survivors
-------------------------------

Survivors 93 (``candidate_valid`` read as 1 in the drain's candidate reload, pipe 1) and 95
(``resend_returned`` stuck at 1, pipe 4) had no test. tests/survivors, written from the
specification by someone other than the RTL's author, has one case for each:

- ``drain_append`` repeats a new-path write, its flush token and ten more accesses of the same
  slot 2 to 5 cycles apart, with the return 1 to 16 cycles later, for 64 rounds, and checks that
  each slot's descriptors leave once and in order. The mutant keeps the tail's old next pointer
  when an entry is appended as the drain reads the tail; it shows only where that pointer differs
  from the new entry (7 of 13 such windows on the correct RTL).
- ``staged_resend`` loses a token, stalls egress 4 with an unslotted read in its output register
  until the slot falls due, then releases egress with a delay that grows each round. The resend
  must leave in the first cycle with nothing else to send. The mutant makes it one cycle late in
  rounds 1, 3 and 5, which is within the time-out bound, so only that rule catches it.

``make survivor-tests`` passes on revision A1 and on revision B at ``SLOTS`` = 8 and 56.
``make survivor-tests-fail`` applies each mutant, as a patch in tests/cases confined to its pipe,
to a copy of the design's sources; each case fails there on its own check, on both revisions::

  FAIL release order: egress1 sent read 154 of source 5 again at edge 2023, after it left at
  edge 1984; read 164 of source 5 is owed next
  FAIL resend timing: round 1: slot 2 due since ingress4_ready fell at edge 1292; the unslotted
  read left egress4 at edge 1296 and the output register was empty at edge 1297, so the staged
  resend was due to leave at edge 1298, but it left at edge 1299

Both targets run in ``make ci`` and in the own checks of ``make signoff``. The sign-off bench
does not include them yet, so its mutation check still counts both as survivors; revision B's
bench already has the twelve runs that sign-off allows. The port-fault and survivor testbenches
now share one harness (tests/common/p2p_harness.svh: clocks, ports, the top's instance, the
result record and the APB, command and reset tasks); the idle-return and group-write testbenches
still have their own copies.

Whole sign-off of ra3
---------------------

``signoff run signoff/planet_p2p_reva1.toml -j 4 --record`` on ra3 at commit f3017d1 (18:59 to
20:49, 1 h 50 min, beside other runs): SIGNOFF PASS, 29 passed. runs/signoff.csv holds its 23
figures. Setup +21.8 ps and hold +6.2 ps (FF), 427.07 mW, IR drop 2.72% (VDD) and 2.89% (VSS),
DRC 0, bench 15 of 15 at 11.204 G descriptors/s, coverage passed, mutants above both bars with
survivors 21, 93 and 95, and the four constraint audits within 6,578 s::

  PASS  mutants      2 of 2 items passed, 5656 s
  PASS  exceptions   3 of 3 items passed, 6575 s
  PASS  clocks       16 of 16 items passed, 6576 s
  PASS  constrained  19 of 19 items passed, 6576 s
  PASS  sdc          23 of 23 items passed, 6578 s
  SIGNOFF PASS planet_p2p_reva1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A weakness of A1's routed-ECO hook, found after the run: its ``extract_parasitics`` does not reach
the timer, which keeps the final stage's parasitics until a SPEF is read again. The slew repair
therefore judged the final stage's wires, which for the test_mode tree are the routed ones; the
extraction call itself does nothing there. The hook is unchanged, since any edit changes every
stage stamp of revision A1.

Whole sign-off of rb4
---------------------

``signoff run signoff/planet_p2p_revb.toml -j 4 --record`` on rb4 (sources of 1e5a86a, run at
0b0aff4, 17:06 to 18:59): SIGNOFF FAIL, 28 passed, ``clocks`` failed. The four constraint audits
(``sdc``, ``constrained``, ``exceptions`` and the timing of ``clocks``) finished within the run,
at 6,538 s. Setup +7.9 ps, hold +5.7 ps at FF, 219.11 mW, IR drop 1.66% (VSS), DRC 0, bench 16
of 16, coverage 99.7% and 97.5%, mutants 28 of 30 and 18 of 20 (survivors 21, 22, 93, 95)::

  fail port_skew/func/SS/clk: 0.040512 ns (at most 0.0357), g_pipe[7].u_pipe.u_ingress.input_valid$_DFF_P_/CLK
       at 0.3704, mean 0.3299; 4 of 3195 port registers over
  fail slew/func/TT: 118.8 ps (at most 60), g_pipe[7].u_pipe.u_slot_state.g_slot[2].generation[6]$_DFF_P_/CLK;
       1 of 30382 pins over

The four late port registers are the ingress valid and ready registers of pipes 6 and 7, on two
late leaves of the tree near the notch. The slow clock pin is a generation register of pipe 7
that placement left 32 um from its clock gate (an ICGx6p67DC that drives eight registers without
a tree below it), across the corner of pipe 5's route table. Its clock route runs about 150 um
round the table on M6 and M7, 30.6 fF of wire, for 132 ps of slew at SS where its seven
neighbours see 71 to 75 ps. runs/signoff.csv keeps the record of the last passing run; this
run's record was not committed.

Layout rb5
----------

Revision B's routed-ECO hook gets a clock-pin step ahead of the routed timing repair: a port
register more than 39 ps late at SS in the flow's timer (on rb4, 46.4 ps there read 40.5 ps in
sign-off) moves to the nearest ungated leaf within 35 um whose registers are at most
20 ps late, or else to the net ahead of its own leaf buffer; a register whose clock slew at SS is
over 100 ps moves beside its clock driver; the changed nets are routed again. Only registers on
ungated leaves of ``clk`` move between leaves, so that no register changes its clock gate. A first
limit of 30 ps also moved the ingress registers of pipe 1, which then got 92 ps of clock slew at
SS on the net above their leaf, so the limit sits above pipe 1's 38 ps, which sign-off passed on
rb4.

On rb5 the step moved 7 port registers and the one generation register. Every stage before the
routed ECO is byte for byte rb4's. In the flow's timer the latest port register is 38.4 ps after
the mean (rb4: 46.4) and no clock pin has over 80 ps of slew at SS (rb4: 131.8). The flow's gate
after the ECO: setup +10.45 ps, hold +12.10 ps at FF, no router violation. The routed netlist is
equivalent to the patched RTL with ``scan_en`` at 0.

``signoff run signoff/planet_p2p_revb.toml --only clocks,slack,electrical`` on rb5 (1 h 28 min):
``slack`` (setup +8.8 ps, hold +5.7 ps) and ``electrical`` pass; ``clocks`` passes port skew
(33.9 ps against 35.7) but fails the clock slew at TT by 0.18 ps on one pin::

  fail slew/func/TT: 60.176 ps (at most 60), g_pipe[6].u_pipe.u_ingress.input_valid$_DFF_P_/CLK;
       1 of 30382 pins over

Pipe 6's ingress valid and ready registers found no on-time leaf within 35 um and went to the
net ahead of their own leaf buffer, whose driver (a BUFx12f) stands 31 um away and carries 41 to
48 fF; the flow's timer reads 70.5 ps of slew there at SS, which is 60.2 ps at TT. The step's
next version has to bound the slew of the net that it chooses, or size up that net's driver,
which also drives the late leaves of pipes 6 and 7. Own checks on rb5: flow and floorplan check,
DEF comparison, equivalence, scan shift (32 chains, 2,074 bits each), the four-state reset run
and the clock figures (mean register arrival 331.2 ps at SS) pass; the views check fails on the
same 30 APB arcs as on rb4. The row ``planet_p2p_revb:clocks`` stands in signoff/pending. rb5
has had no whole run.

A review of the step's diff found that it could have moved a memory, whose clock pin the register
list includes, had one been over the slew bound. Commit 0767f9c leaves macros and fixed cells in
place; ``make revb`` at that commit rebuilt rb5 with the same final DEF, netlist and SPEF, and the
flow check and DEF comparison passed. The step still repeats the flow's legalization and
rerouting lines, as revision A1's hook does; revision A's routed-ECO script is frozen, and A1's
hook is part of its signed-off stamps, so no shared procedure replaces them yet. The port-skew
repair works on the routed tree, where the latencies are known; balancing port registers in
revision B's tree script would be the more general place for it.

Layout rb6
----------

rb5's clock-pin step took the nearest on-time leaf without looking at its slew. In rb5's final
parasitics that leaf (clknet_leaf_143_clk, a BUFx12f driving ten pins, five of them leaf
buffers) already gave its pins 55 to 91 ps at SS before the register joined it. The
late port registers of pipes 6 and 7 sit one level below such nets, behind a second leaf buffer
(a BUFx4 and a BUFx8), which makes them 46 to 52 ps late in the flow's timer.

Four builds of revision B in this session, each about 7 min at 8 threads, the last at commit
771b661; each changed only the step below:

============================================  ==============================================
Step                                          Result in the hook's log (flow's timer, SS)
============================================  ==============================================
Leaf moves with a slew bound of 62 ps         pipe 7's input valid register went to a leaf
                                              at 61.9 ps (66.2 ps in the routed parasitics);
                                              three ingress registers of pipes 6 and 7 found
                                              no net within the bound and stayed 46 to 52 ps
                                              late
Bound 56 ps; a clock buffer of the leaf       the buffers, driven from clknet_leaf_60_clk,
buffer's master for each late group, placed   put the groups 2.8 and 19.5 ps after the mean,
beside its registers                          but their 60 and 80 um input wires slowed that net,
                                              and u_token's capture registers below it came
                                              47 ps late
The buffer beside the driver of its source    pipe 6's group 9.8 ps late; pipe 7's BUFx8
net                                           gave 61.5 ps of slew and was taken out, so its
                                              two registers stayed late (latest port register
                                              41.6 ps after the mean)
A BUFx12f where the leaf buffer's master      rb6: both groups buffered (BUFx12f from
misses the bounds, and the leaf moves run     clknet_leaf_143_clk for pipe 6, 26.3 ps late;
again after the buffers                       from clknet_leaf_60_clk for pipe 7, 1.2 ps
                                              early); seven capture registers of u_token
                                              moved to clknet_leaf_306_clk in the two passes
============================================  ==============================================

rb6 in its final parasitics (flow's timer, SS): port registers 12.8 ps before to 37.9 ps after
the mean of 352.1 ps (rb5: 38.4 ps after), the latest being pipe 1's ingress valid register,
which the step leaves as it was in rb4 and rb5; the highest register clock slew 48.8 ps (rb5:
70.5 ps). The flow's gate after the ECO: setup +11.12 ps, hold +12.11 ps at FF, no router
violation; 145,789 standard cells, 12.1% SLVT, 58.0% utilization. Own checks on rb6: flow and
floorplan check, DEF comparison, equivalence of the routed netlist with the patched RTL
(``scan_en`` at 0), scan shift (32 chains, 2,074 bits each), the four-state reset run and the
clock figures (mean register arrival 331.2 ps at SS) pass; the views check fails on the same 30
APB arcs as on rb4 and rb5, +15.0 ps at SS and +7.57 ps at FF.

Views trial on rb5
------------------

On a copy of rb5's database, the APB decode inverter _154865_ (INVx1, 17 loads) and the inverter
after it, rebuffer9303 (INVx1, 16 loads), were sized to INVx3 with no other change and rb5's
SPEF, and the slow model and the block's port timing were written again with the project's
scripts. The failing arcs at SS read 9.2 to 9.8 ps above the block's timing (15.0 ps before).
The offset thus follows the drive of that node but does not vanish; the model writer's own
debugging output could not be switched on in this build. The row ``revb_views`` stays in
signoff/pending.

Whole sign-off of rb6
---------------------

``signoff run signoff/planet_p2p_revb.toml -j 4 --record`` on rb6 at commit e653969 (1 h 56 min)
ended SIGNOFF FAIL with 28 passed. ``clocks`` passed every figure and failed on one item alone::

  fail pending/*: nothing fails under the pending row planet_p2p_revb:clocks: remove the row

Commit ed97576 removed that row, and the same command at ed97576 (1 h 49 min) ended::

  PASS  clocks       16 of 16 items passed, 6068 s
  PASS  mutants      2 of 2 items passed, 6509 s
  SIGNOFF PASS planet_p2p_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its clock items (the same in both runs): port skew of ``clk`` 33.9 ps at SS (at most 35.7), at
u_token's capture register 5, 25.0 ps at TT and 22.8 ps at FF; clock slew 37.1 ps at TT (at most
60), at pipe 7's ingress ready register, which now hangs on its port clock buffer. Setup +8.8 ps
at SS, hold +5.7 ps at FF, worst data slew 0.300 ns against 0.32, 219.16 mW on the sustained
window, static IR drop 1.55% (VDD) and 1.66% (VSS), no DRC violation, mutants 28 of 30 and 18 of
20 with survivors 21, 22, 93 and 95 as on rb4. The bench's figures are those of ra3's run: 16 of
16 runs, 11.204 G descriptors/s, 9.625 in the window with path changes, largest unheld latency
10 cycles with a latency excess of 2. runs/signoff.csv holds this run's record. The release bars
(``--release``) were not run.
