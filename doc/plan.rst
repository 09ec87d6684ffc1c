Planet-P2P design plan
======================

Planet-P2P is the peer-to-peer shortcut classifier of an eight-port PCIe-over-Ethernet fabric
switch. It has one classifier pipe per tunnel port. A pipe takes one 176-bit descriptor per
cycle at 1.4 GHz, looks its TLP up in a route table and a map, decides between the host path
and a peer tunnel, keeps posted writes of each source in order across a change of path with
flush tokens, and hands a 192-bit word to the switch core. The block is one flat level in
ASAP7 with 40 SRAM macros. What is seen at its ports and registers is specified in
:doc:`interface`. This note gives the structure behind it, the clocks and resets, the
floorplan and the budgets.

Pipe
----

Each stage is one register stage of 714 ps.

=====  ==========  ==========================================================================
Stage  Register    Work
=====  ==========  ==========================================================================
S0     edge 1      Ingress register at the west pins, with a one-entry skid and a registered
                   ready.
S1     edge 2      TLP decode, class and table index. The route table samples its address.
S2     edge 3      Route read data, half select, pointer check. The map samples its address.
S3     edge 4      Map read data, entry select, parity, final path and reason. Revision B's
                   permission result is registered here (see Revision B).
S4     edge 5      Slot state read, decision and update, all in one cycle.
S5     edge 6      Output register at the south pins, fed by a merge of the S4 word, the
                   first entry of a release, a drain entry and a resent token.
=====  ==========  ==========================================================================

Edge 1 is the descriptor's sampling edge, so with nothing competing the word is transferred
at edge 7, six cycles after it was sampled. This leaves two cycles for releases that take its
output slot under the 8-cycle bound.

S4 is the only loop. It reads the slot's state through a one-hot AND-OR mux over ``SLOTS``
slots, decides to forward, flush or hold, and writes the next state back through a clock gate
per slot. A descriptor is judged on the state that the previous cycle left, so two descriptors
of one source in successive cycles need no bypass. A token return that is matched in the same
cycle as a descriptor of its slot is applied after the descriptor's decision, and the two
updates are merged into the one write of that cycle.

Back-pressure
~~~~~~~~~~~~~

An egress skid of three entries sits behind the output register. ``egressN_ready`` arrives with
only 304 ps of budget at the south edge, so it drives only the output register's hold, the
egress valid and the skid's count and read pointer. The stall is taken from the registered
count, one edge after ready falls, and is copied along the pipe so that no stall net spans the
pipe in one cycle. Three entries cover the words that S4 and a release can push during that
lag. A
stalled macro stage keeps its address with the chip enable high and reads the same word again.
Token returns update slot state during a stall.

A stall of n cycles costs the ingress n cycles. A word that S0 cannot pass on moves to the skid
only when ready admits a new word behind it, and otherwise stays in the ingress register.
Ready is low while the skid holds a word, so one skid entry covers the registered ready.

The hold queue never stops the pipe. At most five accepted descriptors lie ahead of S4 (the
ingress register, the skid and S1 to S3), and each may need an entry. Ready is therefore low
while fewer than eight entries are free before an edge's append, which leaves an entry for each
of them and one for the edge's own append. A full queue stops only new descriptors at the port,
so an unheld descriptor already accepted never waits for a return. The flush token that a full
queue waits for has already left S4, so the queue always drains once its returns arrive.

Configuration bubble
~~~~~~~~~~~~~~~~~~~~

The route table and the map are single-port macros. A table command lowers the pipe's ingress
ready. Once the ingress skid is empty, the empty slot behind the last accepted descriptor
reaches S1 and then S2, and the access is made on the edge at which the empty slot meets the
macro and the pipe is not stalled. A read's data is taken one cycle later. No descriptor that
was already accepted is delayed.

Slot state and hold queue
-------------------------

Each slot holds in flip-flops:

=====================  =====  ==================================================
Field                  Bits   Use
=====================  =====  ==================================================
path                   4      path of the last posted write sent
count                  6      posted writes sent on it since the last return, saturating
token                  1      a flush token is outstanding
generation             8      token generation
age                    2      ticks since the token was sent
head, tail             12     the held list
held                   1      the held list is not empty
newest posted path     5      path and valid bit of the newest held posted write
release pending        1      the slot waits in the release queue
=====================  =====  ==================================================

That is 40 bits a slot. The generation has eight bits, not two, because a resent token keeps
its generation. With two bits, a return slower than three time-outs was never accepted, and
one slower than four matched a later token.

The hold queue has 64 entries of 192 bits in three two-port macros, one per 64-bit slice, with
the write mask tied high. Everything the control needs about an entry is in flip-flops beside
the macros: next pointer (6), posted bit, path (4), flush mark and young bit, 13 bits an entry.
The free list is a 64-bit map with a find-first allocator. The release engine decides from
these flops when it pops, so a flush mark is seen before the list looks empty to S4.

The queue writes a held descriptor one edge after S4 links it, from the S4 output register. A
release read of an entry at the edge at which it is written would return the old word, so the
young bit marks the entry for that one cycle and the read data is taken from the write data
instead.

Rules settled by the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two Murphi models, described in their own notes (Protocol models), fixed these points, which the RTL follows:

- The valid bit of the newest held posted path is cleared only when the held list empties.
  Clearing it when the last held posted write left, with a read still held, let a later posted
  write on the old path leave without a flush.
- A token is outstanding only while the held list is not empty, so an accepted return always
  starts a release.
- A flush mark is cleared when its token is sent, and a first entry is never marked.
- The late copy of a resent token is counted as unexpected, so that counter also counts normal
  recoveries.
- A pop and an append on a one-entry list at the same edge leave the new entry as head and tail.
- A drain read is issued only at an edge at which the S4 register takes no word, and returns
  matched at one edge enter the release queue in slot order.
- The first-entry stall holds S0 to S4 even when the S4 register is empty.

Releases
~~~~~~~~

Returns are captured in registers at the notch and registered once more on their way to the
pipes. Each pipe matches the returns that name it against its slots.

=====  ==========================================================================
Edge   Work
=====  ==========================================================================
r      Capture at the notch (the return's sampling edge).
r+1    Broadcast register beside the pipes.
r+2    Slot match, state update, head pointer to the hold queue's read address.
r+3    Output register, fed from the read data.
=====  ==========================================================================

The word is transferred at edge r+4 against a bound of five. Returned slots enter a release
queue that takes up to four a cycle. The first entry of each newly returned slot is read ahead
of traffic in the pipe and ahead of an older drain. When a first entry takes the output slot,
S0 to S4 stall for that cycle, so each such release delays traffic in the pipe by one cycle.
A return whose slot holds one entry costs the ingress only the stall cycle. When the slot holds
more at the first entry's release, counting an entry appended at that edge, the pipe lowers
ingress ready from then until the drain ends, so the rest of the drain uses empty slots. Two returns in one cycle give delays
of 6 + 2 = 8 cycles for traffic and 4 and 5 cycles for the two first entries, so both bounds
hold at two returns per pipe in any eight cycles, and each further return adds a cycle.

Output priority, highest first: the egress skid, the first entry of a newly returned slot, the
S4 word (a forwarded descriptor or a new flush token), a drain entry, a resent token.

Token time-out
~~~~~~~~~~~~~~

A per-pipe tick and a 2-bit age per slot send an overdue token again with the same
generation, so the first return of either copy releases the slot and the other is dropped. A
lost return is thus found after three to four tick periods.

Overdue slots are picked in turn from the slot after the last one picked, one a cycle at most,
and the pick is staged with its generation and path from the slot state's info read. That read
is shared with the drain engine, which needs it only for the flush token at the end of a drain,
and the staging takes it for its one cycle. First-entry releases read the slot heads and never
wait for it. While any slot is overdue the pipe lowers ingress ready, and drain steps wait
while a resend is staged, so the pipe empties within about ten cycles. The resend then takes
the first cycle in which nothing else is pushed and the output register is empty, so a return
can still cancel it during back-pressure. Each further overdue slot follows two cycles later.
A resend never stalls the pipe, so it delays no unheld descriptor and no first entry, and both
latency bounds stay as they are. The rest of a drain waits for it.

Configuration path
------------------

The APB completer runs on ``pclk``. Its command window (four data words and a command) is
copied into the core by a toggle handshake. The request toggle crosses through a two-flop
synchronizer, and the staged window is held until the acknowledge returns, so it is a
qualified crossing. The configuration agent copies the command into the target pipe's own
command register over a pipelined bus and acknowledges at once, which frees the window. Each
pipe reports completion with a done toggle, synchronized on the APB side against the APB
side's own issue toggle for that pipe. A pipe's result and error bit are read across the
domains only while that pipe is not busy, which is again a qualified crossing. They change only
at a command's end, with its done toggle, and at a cancel by the APB reset, during which every
pipe reads busy. The core reset leaves them, because the APB side sees that reset two ``pclk``
edges after the core does and may take a command's error bit in between. A command that the
APB side still counts as running when it sees the core reset is ended there with its error bit
set, and its pipe's RESULT reads zero until the next command, since the done toggle of a
command that finished just before the reset may never reach ``pclk``. A pipe that
waits for its bubble behind a long egress stall therefore delays only its own commands.

Revision B
----------

Revision B adds peer-to-peer egress control as a late change on revision A's frozen floorplan.
Its RTL and bench changes are a patch that make applies to a copy of revision A's sources, so
revision A still builds from the same files. The ID register reads ``0x5032_500B``.

Each pipe gets a unit beside its command register, ``p2p_permission``, with a 3-bit group
register for each slot and the 64-bit permission matrix. Both take the reset values of the
specification from the core reset and are written, like the control register, at the edge at
which their command ends. They need no table bubble, because they are flip-flops that the
lookup reads at fixed stages.

=====  ==========  ==========================================================================
Stage  Register    Revision B's work
=====  ==========  ==========================================================================
S1     edge 2      The source's matrix row (8 bits): its group is picked by the slot index
                   from ``SLOTS`` group registers, and the row from the matrix. This is the
                   edge at which the route table samples its address, so the row and the
                   route entry are read at the same time.
S2     edge 3      The route entry's permission bit, picked from the row by the group field of
                   each route entry half. A refused route peer leaf gets the host path and
                   reason ``host_refused`` here. The row goes on to S3.
S3     edge 4      For a map decision, each of the four map entries picks its bit from the row
                   and the one-hot entry select picks one. A refused peer leaf becomes the
                   host path with reason ``host_refused``, registered with the final path.
=====  ==========  ==========================================================================

The row mux in S1 reads registers, beside the decode of the ingress word. In S3 the bit picked
by a map entry's group runs beside that entry's 16-bit parity tree and adds one AND term to
the reason and path mux, so the map read path gains about one gate. S4 receives only a final
path and reason, and its loop is unchanged. The ``refused`` counter (16 bits) counts at the
egress stage like the others.

A command that changes a group or the matrix can meet descriptors in S1 to S3. Those may be
checked with either value, which the specification allows. Descriptors past S3 and held ones
keep their outcome, because the path is in their word. A refusal that changes a slot's path is
then handled by the S4 rules like any other change of path, so revision B adds no state to the
slot. The group registers sit with the configuration and not in the slot state, since S4 never
reads them.

Clock gating of the memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B's memory views charge the energy of a clock pin at every edge, whatever the enables
do. The 24 hold-queue register files see an enable in about 0.5% of the cycles, and the maps
in 36% of the sustained workload, so most of that energy buys nothing. Revision B therefore
clocks the hold queue's ports and the map through gates of their own in the memories'
wrappers, on the same clock-gate wrapper as the registers:

=====================  =====================================  ================================
Memory pin             Gate enable                            Source of the enable
=====================  =====================================  ================================
hold queue ``rclk``    a return for the pipe, a first entry   broadcast, release queue and
                       waiting, or a drain running            drain registers
hold queue ``wclk``    the slice's write enable               S4 output register
route table ``clk``    none, clocked as in revision A
map ``clk``            the chip enable                        S1 and S2 registers, table access
=====================  =====================================  ================================

The write and map gates take the memory's own enable, so the memory sees an edge exactly in the
cycles in which it writes or reads. The hold queue's read enable comes late from the return
match, too late for the gate's setup at SS, so its gate opens on registered terms that cover
every read, and the macro's read enable stays exact. The route table stays ungated, because its
chip enable is decoded from the skid output in the same cycle, and in the sustained workload it
is high in 45% of the cycles against 36% for the map.

A stalled stage keeps its chip enable high and reads its word again, so a stall keeps the clock
running. A memory that sees no edge keeps its last read data where the ungated one gives
undefined data, and no logic uses read data without a read in the cycle before. The gates' test enable is ``scan_en``, so in shift every memory is clocked as before.

The gates stand beside their memories' clock pins and are the last cell of each memory's clock
branch. The tree feeds each gate's clock pin from a tree net chosen for its arrival, so that the
memory clock pins arrive at the planned point against the register clock pins around them:

- The map's read path into S3 is revision B's longest, so the map's gate hangs two tree levels
  above the nearest register leaf buffer, and the route table's buffer one level above it.
- The hold queue's gates hang on the input net of the nearest register leaf buffer, so the
  read data has time to spare on its way to the output register.
- A gate drives about 30 fF of memory clock pin, so the memory gates are the five-fold size.
  A gate and that pin take about as long as two tree levels.

Registers that load rarely get the same treatment. The command results of each pipe, the
event counters and revision B's groups and matrix are each clocked through a gate whose enable
is the register's own load condition, the synchronous reset included.

Clocks and resets
-----------------

=======  ========  ===============================================================
Clock    Period    Logic
=======  ========  ===============================================================
clk      714 ps    Pipes, token capture, configuration agent, reset tree.
pclk     10 ns     APB completer and its half of the handshake.
=======  ========  ===============================================================

In mode ``shift`` both clocks run at 5 ns with ``scan_en`` and ``test_mode`` high.

Each reset pin is synchronized in its own domain by two plain flip-flops, because no ASAP7
scan flip-flop has an asynchronous reset. Registers use synchronous reset, carried to each
pipe through two further register stages. Data-path registers have no reset. Each domain's
synchronized reset is synchronized again into the other domain, and either one clears both
halves of the handshake. The synchronized APB reset is also sent to every pipe as a cancel, so
that a command that waits in a stalled pipe cannot complete a later command after an APB
reset.

The ports close one edge ahead of the logic behind them. Each pipe's ingress ready and egress
valid clear from the first of its two reset-tree stages, one edge before the pipe's own reset,
so no word is taken or given at the first edge of that reset. ``apb_pready`` is the ready
register ANDed with the output of the APB synchronizer, a flip-flop, so it falls at the same
edge as the APB reset rises and the test-mode bypass never reaches the port.

The minimum reset lengths of the specification follow from these stages:

- ``rst_n``: two synchronizer stages and two tree stages in ``clk`` clear the core, and two
  synchronizer stages in ``pclk`` let the APB side see it before any toggle that the reset flips. Six ``pclk`` cycles and 128 ``clk``
  cycles cover both with margin.
- ``presetn``: two synchronizer stages in ``pclk``, then two in ``clk`` and the configuration
  bus stages before every pipe has dropped its command. Four ``pclk`` cycles and 16 ``clk``
  cycles cover this.

In ``test_mode`` the reset pins drive the synchronized resets directly.

Test
----

We use full scan with 32 chains, stitched by location after global placement. Flip-flops on
``pclk`` have chains of their own, and no chain ends on a synchronizer's first stage. Clock
gates are ASAP7 integrated clock-gating cells behind one wrapper, with ``scan_en`` as their
test enable. The gated groups are the slot states, the stage registers, the skids, the hold
queue's entry flops and the registers behind APB.

Floorplan
---------

The outline is an L: the bounding box less its north-east corner, a third of the width by half
the height, which belongs to the packet-buffer controller. Signals use M1 to M7, and M8 and M9
carry power.

Columns
~~~~~~~

Each pipe's five macros form one group: the route table over the map (126 um tall, 16.72 um
wide, pins west) and the three hold-queue macros stacked beside them (84 um tall, 8.36 um
wide, mirrored so that their pins face east). The two stacks face each other across a channel
of about 6 um, so a group is about 31 um wide. A strip of 15 um along the west and south edges
is left for the port registers, so the width must be at least

  15 + 6 x 31 + 2 x 50 = 301 um

with pipes 0 to 5 in columns of 31 um in the west leg and pipes 6 and 7 in columns of 50 um in
the south-east arm, which is half as tall. The groups form a staircase from north-west (pipe
0) to south-east (pipe 7), each near the point where its pipe's data turns south. Pipes 6 and
7 keep their front end in the leg's south-east corner, because the arm leaves each of them
about 3,600 um2 outside the macros against 5,400 um2 in a leg column. The configuration agent
sits there too.

Pins
~~~~

===========================  ===================================================================
Pins                         Place
===========================  ===================================================================
Ingress                      West edge, a band per pipe, pipe 7 lowest and pipe 0 at the north.
Egress                       South edge, a segment per pipe under its column, pipe 0 westmost.
Token returns                Links 0 and 1 on the notch's west-facing inner edge, links 2 and 3
                             on its south-facing inner edge, next to the inner corner.
clk, rst_n                   The notch's south-facing inner edge at the corner.
APB, pclk, presetn, test     North edge of the west leg.
===========================  ===================================================================

Ingress pins run from pipe 7 at the south to pipe 0 at the north, and egress pins from pipe 0
at the west to pipe 7 at the east. Each pipe's data then turns south near the anti-diagonal,
every pipe has about the same Manhattan length from pin to pin, and none passes the knee.
Ingress buses run east on M4 and M6 and egress buses south on M5 and M7, so crossing buses
share no layer. The token capture registers sit at the notch corner, within about 300 um of
every pipe's slot array, and each pipe's slot array sits next to its hold-queue macros.

Each pipe's output register, egress valid, skid control and output clock gate are held in a
placement region in the south port strip, under the pipe's egress pins. ``egressN_ready`` then
reaches its 200 enables over a few microns. Without the region the placer kept pipe 0's output
register beside its macro group, 250 um from its pins, and the ready path missed by 23 ps. The
skid's three words stay free, because their paths have a whole cycle.

Power grid
~~~~~~~~~~

M1 and M2 rails for the cells, straps on M5 and M6, M7 straps, and an M8 and M9 mesh. The
block's supply pins are the M9 straps. The macros' M4 supply pins are joined through M5.

=====  ===========  ==========  ==========  ==============================================
Layer  Width (um)   Pitch (um)  Direction   Note
=====  ===========  ==========  ==========  ==============================================
M5     0.12         5.4         vertical    2.16 um pitch over the macros
M6     0.288        5.4         horizontal
M7     0.544        10.8        vertical    about 10% of M7's tracks
M8     1.6          10.8        horizontal
M9     1.6          10.8        vertical    supply pins
=====  ===========  ==========  ==========  ==============================================

M7 to M9 have 0.4 ohm a square and their vias 6 to 17 ohm, so a mesh at the 32 um pitch that
we started with dropped 8.7% across the block. At 10.8 um the static drop in sign-off of run
rc3 is 2.19% (VDD) and 2.27% (VSS) with the specification's macro powers. The macro M5 straps at 2.16 um carry each
hold-queue macro's current to the M6 straps without a hot spot.

Budgets
-------

Timing at SS, 0.63 V, 100 C, with 5% OCV and 20 ps setup uncertainty:

=================================================  ==========================================
Path                                               Budget
=================================================  ==========================================
Ingress pin to the ingress register                714 - 320 - 20 = 374 ps
Token pin to the capture register                  714 - 250 - 20 = 444 ps
egressN_ready to its enable, output register       714 - 390 - 20 = 304 ps
to pin
Macro read data to the next register               714 - 20 - 240 = 454 ps, less setup and OCV
S4 loop                                            one cycle, about 450 ps of logic
=================================================  ==========================================

The macro figure takes the typical-only read delay of 218 ps with the 10% derate (240 ps).
Every figure that rests on the macro views is an estimate.

Area
~~~~

Our first estimate was about 10,600 cells a pipe at 48 slots, with each slot costing about 75
cells a pipe, and ``SLOTS`` was to be set within 8 to 56 to come nearest 80,000 cells. Trial
synthesis at 8, 12, 16 and 32 slots (run record Synthesis sizing of SLOTS) measured about 175
cells a slot in each pipe. The part of a pipe that does not scale with slots is far larger than
planned, mostly flip-flops: the 176-bit descriptor passes four stage registers, two skids and
the output register, about 2,400 flip-flops a pipe (revision A as released; revision A1 and
revision B keep one ingress skid entry instead of two). ``SLOTS = 8`` is therefore the lowest value
of the range and still the nearest to the estimate.

The corrected size of revision A, from the synthesis of its final RTL (run rc4):

==================================  =============  =============================================
Part                                Cells          Derivation
==================================  =============  =============================================
Eight slots, all pipes              about 11,200   8 slots x 175 cells x 8 pipes
Everything that does not scale      about 88,800   the rest: pipes without their slots, APB,
                                                   agent, token capture, resets
Revision A at ``SLOTS = 8``         100,041        measured, 31,014 of them flip-flops
After layout                        141,889        scan, clock tree, repair buffers, taps
==================================  =============  =============================================

The L's area was set from the trial netlist's cell area after layout plus 22,470 um2 of macros
at 59% utilization. The final netlist fills 57.8% of the core, and the outline is now frozen with
revision A. We neither pad the design to reach 59% nor cut its function.

Revision B adds, in each pipe, 24 group flip-flops at ``SLOTS = 8``, the 64-bit matrix, 17 bits
of stage registers for the row and the route entry's bit, a 16-bit counter, their muxes and the
read-back path, about 420 cells a pipe. Our corrected estimate for revision B is therefore
about 103,400 synthesized cells (3.4% over revision A, where the requirements allowed about 8%),
about 146,600 after layout, and about 59% utilization, within the 64% limit. These figures are
estimates until revision B's own runs replace them.

Revision B's run rb2 measured 105,296 synthesized cells (5,255 more than revision A, 657 a pipe
against our 420, and 1.8% over the corrected estimate), 151,784 cells after layout (3.5% over)
and 59.5% utilization over the L. We have not broken the difference down by unit.

Region density
~~~~~~~~~~~~~~

Pins and macros cannot move for revision B, so we watch the cell density of each floorplan
region. ``make density`` gives it for the placed and the final layout. The table gives the final
layouts of run rc4 (revision A, signed off) and rb2 (revision B), with cell area over the free
row area of each region (macros and their halos left out, fill and decaps not counted). The last
column was our first estimate for revision B, which scaled every region's cell area by 1.08.
Regions overlap: the columns run the core's full height and so contain their part of the port
strips.

=====================  ===============  ============  ============  ======================
Region                 Free area (um2)  Revision A    Revision B    First estimate for B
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

The notch corner is a 40 um square centred on the knee, where the token capture registers
sit. Its density was already 72.7% in the signed-off layout of revision A. The 64% limit is for
the whole L, not for a region, and a small region next to the knee may be denser. Revision B
adds no cell to the token capture, so the 1.08 scaling overstates that corner. Its cells go into
each pipe: the row mux and stage bits beside the lookup, and the group and matrix registers,
which the placer keeps near the row mux that reads them every cycle. That is about 70 um2 a
pipe, about 1.2 points in a leg column and 4.7 points in the leg's south-east corner, which
holds the front ends of pipes 6 and 7. Measured, most regions moved by about one point, while
the placer put more of the new cells into leg columns 3 (+10 points) and 5 (+6). The notch corner
rose to 76.6%, below the first estimate, and every region routed without a violation.
