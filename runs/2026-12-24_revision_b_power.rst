Revision B power recovery (rb3)
===============================

Cause
-----

On the sustained window, rb2 read 431.91 mW (runs: Power and IR drop on the sustained
workload). Lines of its ``power/instances.tsv``, summed by ``scripts/power_breakdown.py``::

  memory fakeregfile_64x64               24    183.93
  registers                           31982     46.89
  memory fakeram_256x128                  8     32.84
  memory fakeram_256x64                   8     32.11
  clock tree buffers                   1891     25.62

The register files' 183.93 mW is the energy of their ``rclk`` and ``wclk`` pins at every edge.
In the same window their ``ren_in`` and ``wen_in`` toggle rate is zero in sign-off's annotation,
for example::

  g_pipe[0].u_pipe.g_hold_ram[0].u_hold_ram.u_macro.ren_in  {0 0}

The maps' chip enable is high in 36% of the window and the route tables' in 45%. Of the
registers, the command results (128 bits a pipe), the event counters and revision B's groups and
matrix load only at a command, an event or a reset, yet were clocked at every edge.

Fix
---

Commits 1d3c26d (RTL patch, plan section, review) and 4188a2d (clock tree):

- Each register file's write clock is gated by its write enable (S4 output register), and its
  read clock by registered terms that cover every read (a return in the pipe's broadcast
  register, a first entry waiting, a drain running). An assertion fails on a read outside that
  window. The review showed that the exact read enable comes too late for the gate's setup.
- Each map's clock is gated by its chip enable. The route table stays ungated, because its
  chip enable is decoded from the skid output in the same cycle.
- Counters, command results and the groups and matrix are clocked through gates whose enable
  is their load condition with the synchronous reset.
- The clock tree script of revision B moves each memory gate beside its memory's clock pin,
  takes it off the clock net before the tree is built, and then joins it to a tree net above
  the nearest register leaf buffer: two levels up for the map, one for the route table's
  buffer, the leaf's input net for the hold queue.

Three clock tree runs led there, judged at the tree stage (setup WNS at SS):

==================================================  =========  =========================
Tree                                                WNS (ps)   Worst path
==================================================  =========  =========================
Stock tree through the gates, no planned tap        -210.3     map pin at 597.8 ps
Planned tap, gate of the smallest size              -148.6     gate slew 416 ps, 169 ps
Five-fold gate, map one level up                    -25.1      map pin at 414.6 ps
Five-fold gate, map two levels up                   -6.1       pipe 1's map
==================================================  =========  =========================

The routed ECO then ended at +16.6 ps setup and +12.1 ps hold at FF, with no router violation,
unrouted net or unconstrained endpoint.

Results
-------

Sign-off ``--only power,ir,slack`` on rb3 (sources and flow of 4188a2d):

==============================  ==========  ==========
Part (mW), sustained window     rb2         rb3
==============================  ==========  ==========
Hold-queue register files       183.93      3.09
Route tables                    32.84       32.72
Maps                            32.11       11.69
Memories' stated power          76.00       76.00
Registers                       46.89       41.02
Clock tree buffers              25.62       22.07
Hold buffers                    8.61        8.51
Inverters, buffers, logic       24.78       23.81
Clock gates                     1.13        1.40
Total                           431.91      220.30
==============================  ==========  ==========

The target was at most 302.3 mW (30% below rb2). rb3 is 49.0% below. The IR drop on the window
fell with it, from 2.25% (VDD) and 2.45% (VSS) to 1.62% and 1.80%::

  drop/VDD 1.6214 % (at most 3), 11.3 mV at hold53872 (44.685, 167.67)
  drop/VSS 1.801 % (at most 3), 12.6 mV at clkbuf_leaf_0__035787_ (12.366, 247.32)

Memory timing at SS, func mode, worst slack in ps:

======================================  =====  =====
Path                                    rb2    rb3
======================================  =====  =====
Map read data to S3                     7.8    37.1
Route read data to the map address      33.6   49.8
Into the route table's address          58.7   31.8
Into the map's address                  33.6   89.9
Hold queue read data                    62.0   30.6
Into the hold queue's read address      18.6   30.0
Memory gate enables (clock gating)      none   60.1
======================================  =====  =====

Other figures of rb3:

- Setup +21.6 ps (func SS), +168.6 ps (shift SS); hold +8.8 ps (FF), +30.9 ps (SS); sign-off
  ``slack`` 36 of 36 passed.
- 105,520 synthesized cells (rb2 105,296), 148,752 final (rb2 151,784), SLVT 11.9%, utilization
  59.0% over the L (limit 64%). The tree has 1,680 buffers against 1,891, and 1,082 clock gates
  against 938. ``make DESIGN=planet_p2p_revb clock-figures`` on the routed layout: mean register
  arrival of clk 353.7 ps at SS (rb2 313.4 ps), skew 165.4 ps at SS and 98.4 ps at FF (rb2 112.3
  and 80.6 ps), the latest pins being the hold queue's read clocks (470.9 ps at SS) and the
  earliest the maps' (315.4 ps on the falling edge).
- ``make DESIGN=planet_p2p_revb check``: floorplan and flow checks pass. ``make
  revb-def-compare``: 40 macros and 176,802 supply shapes equal, and its failing test ends as
  expected. ``make revb-frozen``: 7 of 7 unchanged. ``equiv-final``: equivalent in
  both steps. ``scan-sim``: 32 chains, 2,178 bits each, no mismatch. ``xprop-sim``: no unknown
  control output over 894 clk cycles.
- Sign-off ``--only lock,design,bench`` on the patched RTL: pass, 11.204 G descriptors/s,
  latency 8 and 5 cycles at most. ``--only coverage,mutants``: 99.7% of lines, 97.4% of
  branches; 29 of 30 mutants over all modules, 20 of 20 in control.

Not run or open
---------------

- The whole sign-off of rb3 (``signoff run signoff/planet_p2p_revb.toml --record``) has not been
  run, nor ``make signoff`` for release 1.1, nor ``make views`` on rb3.
- Mutant 21 survived: bit 1 of a group write stuck at 0 in pipe 4's ``p2p_permission``. The
  bench is locked in this job, so it gets no better test here.
- The review asked for a bench case with a token return after a long idle stretch. The bench is
  locked and no test of its own under tests/ was written yet. The release engine's assertion
  on reads outside the clock window runs in every bench run.
- The mean register arrival rose from 313.4 to 353.7 ps and the skew from 112.3 to 165.4 ps at
  SS. The hold queue's read clocks arrive 117 ps after the mean, which its read data path
  (30.6 ps of slack) absorbs. The tree's buffer sizes and depth were not planned beyond the
  memory branches.
