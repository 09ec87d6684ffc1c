Integration notes
=================

These notes are for the chip team that places Planet-P2P next to the packet-buffer controller,
the token neighbour and the switch core.

Revisions
---------

Revision A (``planet_p2p``, layout rc4) and revision B of release 1.0 (layout rb2) have six
faults at their ports: a lost token return is never recovered while the pipe's egress is busy,
a due resend can be passed over for ever, traffic that changes path runs below the stated rate,
an unheld descriptor can wait behind a full hold queue, the ready ports are still high at the
first edge of a reset, and a command that ends in error can read as successful after ``rst_n``.
Revision A1 (``planet_p2p_reva1``) is revision A with these faults mended, laid out again on
revision A's floorplan, and replaces it at the chip. Revision B carries the same mend. All
revisions have the same ports, pins, outline, macros and power grid, checked by DEF
comparison. Figures below name the layout that they come from.

Resets
------

- The token neighbour and the switch core must be reset together with ``rst_n``. A core reset
  restarts every slot's token generation at zero, so a return of a token sent before the reset
  could match a new token and release a posted write early.
- ``presetn`` may be used alone. It cancels commands that wait in the pipes and does not
  disturb traffic.
- Minimum lengths: ``rst_n`` for 128 ``clk`` cycles and 6 ``pclk`` cycles, ``presetn`` for
  4 ``pclk`` cycles and 16 ``clk`` cycles, whichever is longer in each case.
- The ports close before the logic behind them: counting the first edge that samples the reset
  low as the first, ``ingressN_ready`` and ``egressN_valid`` are low from the fifth ``clk``
  edge and ``apb_pready`` from the third ``pclk`` edge. Transfers at earlier edges complete.

Token returns
-------------

- Bits 23:0 of a flush token are returned unchanged on any of the four return links.
- A return must arrive, or be lost, before its slot starts 256 further flushes. Lost returns
  are recovered by the time-out, which sends the token again with the same generation, three to
  four tick periods after the token left and within 2 x ``SLOTS`` + 12 cycles of being found,
  under any traffic while egress ready stays high. While a resend is due, the pipe lowers its
  ingress ready.
- The release bound of 5 cycles and the unheld bound of 8 cycles hold when a pipe receives at
  most two returns that find held descriptors within any 8 cycles. Each further return in that
  window can add one cycle to both.

Ordering
--------

- Posted writes of a source keep their order across a change of path.
- Reads and completions of a source that is not held leave at once on their own path. They are
  not ordered against the source's posted writes on another path.
- Messages are treated as "other" TLPs. They take the host path and are not ordered against
  posted writes sent to a peer.
- Sources with an index of ``SLOTS`` or more always take the host path.

Throughput
----------

Each pipe takes one descriptor per cycle, 11.2 G descriptors per second for the block, while
no path changes. Each flush token takes one egress cycle, and a held descriptor a second one
when it is released. A full hold queue lowers the pipe's ingress ready and never delays a
descriptor that the pipe has already taken.

Configuration
-------------

- Tables come up with random contents. Each pipe's shortcut enable resets to off, so no
  descriptor uses the tables until software has written them and set the enable.
- A table command lowers its pipe's ingress ready for a few cycles while the pipe makes the
  access. It does not wait for back-pressure to end, and commands to different pipes run
  independently.

Revision B
----------

Revision B (``planet_p2p_revb``) has the same ports, pins, outline, macros and power grid as
revision A, and the same views by name. It differs only in what software sees:

- The ID register reads ``0x5032_500B`` (revision A ``0x5032_500A``).
- Each pipe has a 3-bit group for each slot (command target 4) and an 8 x 8 permission matrix
  (target 5). A peer leaf, in the route table or in the map, sends a descriptor to its peer only
  when the matrix allows the source's group to reach the leaf's destination group. A refused
  shortcut takes the host path with reason code 6 (``host_refused``) and is counted by counter
  9, as well as by the host counter.
- The reset values (every group 0, matrix all ones) allow every shortcut, so revision B behaves as
  revision A until software restricts it.
- Completions are checked like any other peer leaf. Software that lets group g reach group d for
  requests must also let d reach g if the completions are to take the shortcut back.
- ``rst_n`` returns groups and matrix to their reset values while the tables keep their
  contents. Software writes groups and matrix again before it sets ``shortcut_en``.
- A group or matrix change applies to every descriptor accepted after STATUS shows the pipe idle
  again. Descriptors already held keep the path given before the change.

Timing at the boundary
----------------------

=======================  ==================  =========================================
Ports                    Outside delay       Notes
=======================  ==================  =========================================
ingress*                 320 ps, both ways   from the tunnel ports, west edge
egress*                  390 ps, both ways   to the switch core, south edge
token_ret*               250 ps              from the abutting neighbour at the notch
apb_*                    4 ns                on ``pclk``
=======================  ==================  =========================================

Every port is timed against the mean clock arrival at the block's registers, with a BUFx2
driver and 5 fF of load. The chip's clock tree should therefore deliver ``clk`` and ``pclk`` at
the block's pins early by the insertion delays below, so that the block's mean register arrival
lines up with the chip's. The figures come from ``make clock-figures`` on each layout, with the
extracted wires: rc4 and rb2 of release 1.0, and ra3 and rb6 of the mended revisions. The skew
is between the earliest and the latest clock pin, memories included.

========  ========  ==============  ==============  ==============  ==============
Clock     Corner    A (rc4)         B (rb2)         A1 (ra3)        B (rb6)
========  ========  ==============  ==============  ==============  ==============
clk       SS        367.6, 123.0    313.4, 112.3    319.8, 137.1    331.2, 156.8
clk       FF        237.7, 91.1     204.7, 80.6     213.4, 83.4     213.8, 97.0
pclk      SS        187.1, 30.2     192.0, 30.4     186.9, 30.5     195.2, 32.5
pclk      FF        123.4, 22.2     124.2, 21.8     123.2, 21.7     126.7, 22.5
========  ========  ==============  ==============  ==============  ==============

Each entry is the mean register arrival and the skew, in ps. The mended revisions' trees differ
by 11 ps at SS on ``clk``. A chip that may take either revision must balance to the revision that
it builds.

Power and supply
----------------

Power is judged on the sustained part of the bench's workload run, between its start and end
marks, where every pipe takes a descriptor each cycle. At 714 ps and sign-off's corner it is
426.35 mW for revision A (rc4) and 431.91 mW for revision B of release 1.0 (rb2). Over the whole
run, which is mostly set-up and idle, the same layouts read 405.4 and 408.4 mW. On the mended layouts
sign-off reads 427.07 mW for revision A1 (ra3) and 219.16 mW for revision B (rb6), whose clock
gating of the memories is that of the power recovery described below.

The memories take 324.3 mW of revision A's figure in two parts. Their Liberty views carry
248.3 mW, nearly all of it the energy of the clock pins at every edge (183.9 mW in the 24
hold-queue register files, 32.3 mW in the route tables and 32.0 mW in the maps). Sign-off adds
the specification's stated power of each memory (3, 2 and 1.5 mW, 76.0 mW in all) on top. The
IR analysis carries both parts, which is more than the specification's assumption of 3, 2 and
1.5 mW a memory.

The block's own static IR drop on that window, fed from its M9 straps as the chip's bumps would
feed them, is 2.33% (VDD) and 2.39% (VSS) on revision A and 2.25% and 2.45% on rb2, against the
3% limit of each rail. Drops of the levels add, so the chip's grid and bumps have what is left
of the 3% at the block's M9 pins: 0.67 points of VDD and 0.61 of VSS with revision A, 0.75 and
0.55 with rb2. Both figures rest on typical-only memory views, so they are estimates. On ra3 the drop is
2.72% (VDD) and 2.89% (VSS), and on rb6 1.55% and 1.66%. ra3's margin is held by the
size of the hold queue's memory clock buffers, which stand beside the register files' supply
pins: with BUFx12f there, its first layout ra1 read 3.51% and 3.16%.

Revision B's power recovery gates the clocks of the hold-queue register files, the maps and
rarely loaded registers. Its layout rb3 reads 220.30 mW and 1.62% (VDD) and 1.80% (VSS) on the
same window, and its mean register arrival of ``clk`` is 353.7 ps at SS. rb3 is not signed off
yet, so the figures of rb2 above remain those of a delivered revision B.

Hand-off views
--------------

Planet-P2P is handed over as a hard block named ``planet_p2p``. ``make views`` writes its views
into ``$(BUILD)/views`` from the signed-off database (``7_eco.odb`` with the final DEF, netlist,
SPEF and GDS written with it) and then checks them. The views never start the flow, so a
revision whose database is missing fails at once instead of being rebuilt. Both revisions share
the top module and the constraints, so every file is named after ``planet_p2p``, and the
``README.txt`` of the folder names the revision.

==========================  ==========================================================
View                        How it is made
==========================  ==========================================================
``planet_p2p.gds``          Copy of the final GDS, with the kit's standard cells merged
``planet_p2p.lef``          Abstract written from the final database in the SS session
``planet_p2p_slow.lib``     Timing model, written in a session with only SS loaded
``planet_p2p_fast.lib``     Timing model, written in a session with only FF loaded
``planet_p2p.v``            Copy of the routed netlist
``planet_p2p.spef``         Copy of the final extraction (one RC corner)
``planet_p2p_func.sdc``,    Copies of the mode constraints and of the common file that
``planet_p2p_shift.sdc``,   both source
``planet_p2p_common.sdc``
==========================  ==========================================================

Layout and abstract
~~~~~~~~~~~~~~~~~~~

- The 40 memories (``fakeram_256x128``, ``fakeram_256x64``, ``fakeregfile_64x64``) are black
  boxes in the GDS. The layout references them, but the kit has no layout for them and the
  flow's GDS merge leaves them empty. The integrator must merge the memory layouts by cell name
  before DRC or LVS.
- The abstract's pins are those of the final DEF. The die is an L, but the abstract's
  obstructions cover the whole bounding box on every layer, the notch included. A top that
  places the token neighbour in the notch must cut them back there.

Timing models
~~~~~~~~~~~~~

The models describe functional mode (``scan_en`` and ``test_mode`` held at 0). Each is written
in its own session with one corner loaded, because with both loaded the fast model can take the slow
clock-to-output. The SDC that the models read is a copy of the functional one without
``set_driving_cell``, since the driving cell would otherwise be counted into every arc. The
shift mode is handed over as constraints only.

We found these conventions in the models and the check holds them to the block's own timing:

- Setup and hold arcs include the block's on-chip variation derates (5% on cells and wires, 10%
  on the memories, which have typical views only).
- Clock-to-output and through arcs (the APB inputs to ``apb_pslverr``) carry no derates, because
  the top derates them as its own cell arcs. Timed with derates, the outputs read about 25 ps
  later than the model at SS, as expected from 5% of some 500 ps.
- No arc holds clock uncertainty. The top applies its own.
- The SDC bounds ``rst_n`` and ``presetn`` by ``set_max_delay 714 -ignore_clock_latency``, which no
  Liberty arc can express. The models give them a plain setup arc against their own clock's
  period that counts the clock latency, so they allow the resets far more time than the block's
  bound (on revision A at SS, 938 ps against 636 ps for ``rst_n`` and 10,049 ps against 619 ps for
  ``presetn``). The top must keep the bound for the resets.

Parasitics
~~~~~~~~~~

The kit's extraction rules hold one RC model only (``DensityRate 1`` in the rules file), and the
extraction command of the router extracts exactly one model whatever corner count it is given. A
second RC corner therefore cannot be extracted. We hand over the one extraction of the routed
layout, which both models were computed with and which the flow and sign-off also read at both
corners. No RC spread is modelled beyond the SDC's 5% net derate. We made no scaled copies,
because the kit gives no factors for them.

Constraints
~~~~~~~~~~~

The common file sources ``/opt/signoff/sdc.tcl`` for the mean clock arrival that the port budgets
count from, and its reference pins are register clock pins inside the block. The constraints
serve timing of the block from its netlist and SPEF. The top's own budgets are given in the
section on timing at the boundary.

The views check
~~~~~~~~~~~~~~~

``scripts/check_views.py`` runs as the last step of ``make views``. It fails on a missing or
empty file, on any input it cannot read and on any difference below.

- Every pin of the abstract against the final DEF: name, direction, use, layer and rectangle,
  and the abstract's size against the die.
- Every setup, hold, clock-to-output and through arc of both models against the block's own
  timing at its ports. ``scripts/port_timing.tcl`` times the block in a session of the same
  corner, database, SDC and SPEF, with each input at the clock edge and no external load, which
  is the first point of the model's tables. An arc without a path, or a path without an arc,
  fails too. The tolerance is 5 ps.
- The netlist and the SPEF name the top, the models' SDC copies set no driving cell, and the GDS
  lacks no layout but that of the 40 memories of the DEF.

The arcs of the clock pins (minimum period, pulse width and clock tree paths) are not compared,
and the reset arcs are reported but not judged, for the reason above.

Results
~~~~~~~

================  =====  ======  ====================  ==========================
Revision, corner  Pins   Arcs    Largest difference    Result
================  =====  ======  ====================  ==========================
A, SS             3,237  13,020  +1.30 ps (through)    passed
A, FF                    13,020  +0.86 ps (through)    passed
B, SS             3,237  13,020  +0.88 ps (clock to    passed
                                 output)
B, FF                    13,020  +0.49 ps (through)    passed
================  =====  ======  ====================  ==========================

Both rows of revision B come from its signed-off layout (run rb2). On the mended layouts the check
passed on ra3 (13,020 arcs a corner within 0.77 ps) and failed on rb4, rb5 and rb6, on 30 APB input
setup arcs that its models give 15 ps (SS) and 7.6 ps (FF) above the block's own timing, so rb6's
views are not yet fit for hand-off. These are the arcs whose worst path passes a slow node of the APB
window decode (an INVx1 with 17 loads at 75 ps of slew, then one with 16 loads) and ends at the
window's write flag or request toggle. The model is pessimistic there, so a top that reads it is
safe on those inputs, whose setup takes about 0.6 ns of the 10 ns ``pclk`` period. ``make
views-check-test`` shows that the check fails, with exactly one problem each, on a copy of the
abstract with ``ingress0_valid`` moved by 1 um and on a copy of the SS model with the setup arc
of ``ingress0_valid`` raised by 50 ps.

What rests on an estimate or was not checked
--------------------------------------------

- The memories have typical views only. Their timing at SS and FF is the typical view with the
  SDC's 10% derate, and their power is the specification's figure. Every figure that depends on
  them (macro read paths, power, IR drop) is an estimate.
- The memories have no layout. The GDS holds them as black boxes, DRC ran without their insides,
  and LVS traces metal to the cells' and memories' pins only.
- One RC corner is extracted, as above.
- Shift mode has constraints but no timing model.
- The abstract blocks the notch on every layer.

