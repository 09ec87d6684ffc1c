Design review
=============

The plan was reviewed before design work by reviewers who had the requirements and the plan
alone, and a second set of cases came later from a reading of the plan. Each finding below has
its failing case, its severity, the fix made to the plan or the reason for none, and what covers
it. Bench runs are named by their ``+test`` argument. "Model" is one of the two Murphi models.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A drain reads a newly linked entry at the edge at which its data is written and sends the
       stale word.
     - Serious
     - The hold queue writes one edge after S4 links the entry, and a read at that edge takes the
       write data by a bypass.
     - Model s4_pipeline (broken-rule run fails, case model_cex_2); bench ``ordering``,
       ``returns``.
   * - 2
     - The flush mark lived in the macro word, so the list looked empty to S4 before the mark
       was read and a later write passed a marked one.
     - Serious
     - Entry control (next pointer, mark, link state) is in flip-flops and the release engine
       decides from them.
     - Model s4_pipeline; bench ``ordering``.
   * - 3
     - With eight stages any release that took the output slot pushed traffic past 8 cycles.
     - Serious
     - Six-edge unheld path, first entries displace traffic at most twice, ingress ready drops
       during a drain.
     - Bench ``latency``, ``returns`` (both bounds asserted).
   * - 4
     - One slot drained at a time, so a second return waited behind a long drain (27 cycles).
     - Serious
     - A release queue takes up to four slots a cycle and first entries go ahead of an older
       drain. The bounds' condition is stated.
     - Bench ``returns``.
   * - 5
     - Reads and completions on another path also flushed, and alternating traffic fell to
       7.5 G descriptors/s.
     - Serious
     - Only posted writes that change path flush. Reads and completions are not ordered against
       posted writes on another path.
     - Model token_messages; bench ``ordering``, ``workload``.
   * - 6
     - A reset of one domain alone broke the toggle handshake (a phantom completion or command).
     - Serious
     - Each reset is synchronized into the other domain and clears both halves of the
       handshake. A running command ends with an error.
     - Bench ``reset_core``, ``reset_apb``, ``reset_cross``.
   * - 7
     - A lost return held its slot forever, and a stale return after a core reset could match.
     - Serious
     - Per-slot age and a per-pipe tick resend the token. The token neighbour and switch core
       share ``rst_n`` (integration notes).
     - Bench ``timeout``, ``ordering`` (lost, duplicate and corrupt returns).
   * - 8
     - Dropping ingress ready made no bubble for a table access.
     - Serious
     - The pipe makes the access behind the last accepted descriptor, or at once while stalled.
     - Bench ``config`` (tables written under full-rate traffic).
   * - 9
     - The arm's columns did not fit the outline and were much denser than the leg's.
     - Serious
     - Arm columns of 50 um, and pipes 6 and 7 keep their front end in the leg.
     - Placement run and floorplan check (runs/).
   * - 10
     - Merging releases before a second register made five release edges.
     - Minor
     - Read data goes straight into the output register's merge.
     - Bench ``latency``.
   * - 11
     - The slot state width was miscounted.
     - Minor
     - Counted again in the plan.
     - None needed.
   * - 12
     - Random tables after power-on could send an early descriptor to a random peer.
     - Minor
     - A shortcut enable per pipe resets to off.
     - Bench ``reset_core``; four-state netlist run.
   * - 13
     - Lasting back-pressure blocked configuration and the APB bus.
     - Minor
     - Commands complete on APB at once with a busy bit per pipe.
     - Bench ``backpressure``, ``config``.
   * - 14
     - Flush tokens take egress words, so the rate depends on traffic.
     - Minor
     - The specification states the traffic of the rate, and the workload prints its flush
       rate.
     - Bench ``workload``.
   * - 15
     - Revision B growth was underestimated.
     - Minor
     - 8% budgeted on the same outline.
     - Revision B run (open).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Nothing stopped the pipe with a full hold queue, so held descriptors were lost.
     - Serious
     - A registered front stall holds S0 to S3 when fewer than two entries are free, while S4's
       output, releases and returns keep moving. At most 63 descriptors are held.
     - Bench ``holdfull``; model s4_pipeline.
   * - 2
     - Resending with a new 2-bit generation held a slow source forever or released it early.
     - Serious
     - A resend keeps the generation, which is 8 bits and advances only for a new flush.
     - Bench ``timeout``; model token_messages (case model_cex_4).
   * - 3
     - Several returns in one cycle delayed unheld traffic past 8 cycles.
     - Serious
     - The bounds are stated for at most two such returns a pipe in any 8 cycles, with one cycle
       more for each further one. Table accesses no longer insert a bubble into accepted traffic.
     - Bench ``returns``, ``latency``.
   * - 4
     - After an APB reset alone, an old table access could complete a new command.
     - Serious
     - The synchronized APB reset cancels waiting commands in every pipe, even a stalled one.
     - Bench ``reset_apb``.
   * - 5
     - One stalled pipe blocked configuration of all eight.
     - Serious
     - Each pipe has its own command register and busy bit, and table commands do not wait
       for back-pressure.
     - Bench ``backpressure``, ``config``.

Review of revision B
--------------------

Revision B's plan and specification were reviewed before its RTL by a reviewer who had no part
in them and had the requirements and the plan alone. The reviewer worked a matrix change under
full-rate traffic and while the source is held, the table-access bubble beside a group or
permission command, each reset alone, the S3 and S4 timing, the area and the region densities,
and found no fault in the ordering rules or the S4 loop. The findings were:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The plan said that revision B would push the notch corner past 64%. It was already at
       72.7% in revision A, the 64% limit is for the whole L, and revision B adds no cell to the
       token capture there. The 1.08 scaling of every region also contradicted the plan's own
       estimate of 3.4%.
     - Minor
     - The plan states the limit as block-wide, estimates revision B's cells per unit and
       region, and keeps the capture logic as it is.
     - ``make density`` on revision B's placed and final layouts, and the floorplan check's
       utilization.
   * - 2
     - An APB reset right after a COMMAND write to a group or the matrix: the specification did
       not say whether the write is made, and the cleared result and error bit cannot tell.
     - Minor
     - A register write whose COMMAND completed before ``presetn`` fell may or may not be made,
       always whole, and software repeats it.
     - Bench ``egress_control``: a group or matrix write cut by ``presetn`` at each ``pclk`` offset
       0 to 4 must read back whole, old or new. In every cut so far the write had been made, so
       the other outcome has not been seen.
   * - 3
     - For commands made at once the window and the pipe free at the same ``pclk`` edge, so
       the command flow's "pipe busy and window free" step never showed, and ``pipe_busy``
       during the copy was not given. The rule for descriptors after a change rests on it.
     - Minor
     - ``pipe_busy`` rises with the COMMAND write and stays high until the command ends, and
       the window and the pipe may free at the same edge.
     - Bench ``egress_control`` (every descriptor accepted after the STATUS read that shows the
       pipe idle is checked against the new value alone).
   * - 4
     - The paragraph on refusing a held source promised a flush token even when the posted
       writes released ahead of the refused one went to the host, where the ordering rules send
       none.
     - Serious
     - Reworded: a refused posted write needs a token only after posted writes released to a
       peer since the last accepted return.
     - Bench ``egress_control`` (held slots refused by matrix and by group, every egress word of
       the slot compared in order).
   * - 5
     - "Already held when the COMMAND write was made" cannot be seen at the ports, so the rule
       could not be verified.
     - Minor
     - The rule is now a single switch point per pipe in acceptance order, no later than the
       first descriptor accepted at the command's end, and a check at the edge after sampling
       plus the cycles in which S0 to S3 are held.
     - Bench ``egress_control`` (full-rate traffic, 16 rounds of refusal and allowance). The
       bench sees only the STATUS read, so a change made a few cycles late within the
       synchronizer delay would not be caught.
   * - 6
     - The requirements check the matrix against each map entry's destination group, while the
       specification also checks route-table peer leaves, completions among them. With an
       asymmetric matrix a completion may be refused.
     - Minor
     - No change. Both tables' entries carry the destination group, and checking the map alone
       would let a 1 GB route leaf bypass the isolation. The integration notes tell software
       that a completion is checked like any other peer leaf.
     - Bench ``egress_control`` (route, map and completion leaves over every group pair).
   * - 7
     - ``rst_n`` alone returns the matrix to allow-all while the tables keep their peer leaves,
       so software that restores only ``shortcut_en`` opens every peer.
     - Minor
     - After ``rst_n`` software writes the groups and the matrix before it sets
       ``shortcut_en``, which ``rst_n`` clears.
     - Bench ``egress_control`` (reset values after ``rst_n``) and ``reset_core``.
   * - 8
     - The list of commands that end in error read as one joint condition.
     - Minor
     - Written as a list, with the last counter of each revision.
     - Bench ``config`` (targets 6 and 7, targets 4 and 5 in revision A, group at ``SLOTS``,
       counter above the last) and ``egress_control`` (permission at indexes 1 to 255, group at
       255, counters 9 and 10, nothing changed after each).

Review of revision B's clock gating
-----------------------------------

The plan's section on clock gating of the memories was reviewed by a reviewer who had no part
in it and had the requirements and the plan. The RTL was written while the review ran, and both
findings were taken into it before it was committed. The reviewer worked
a read or write in the first cycle after a gated stretch, a drain while the queue fills, scan
shift with the gates, each reset alone, the enable's setup to the gate at SS, a stall during a
table access, and the gated counters and results. The drain, scan, reset, stall and counter
cases held as planned.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - The hold queue's read enable and the route table's chip enable come late in their
       cycle (28 ps and 54.9 ps of slack at the memory pins of rb2). A gate checks its enable
       at its own clock pin, ahead of the memory pin by the gate's delay, with 41 to 60 ps of
       setup, so both gates miss at SS. Functionally, a token return after a long idle
       stretch whose read enable misses the gate would leave the macro's old word in the output
       register, and an old descriptor would be sent again.
     - Serious
     - The hold queue's read gate opens on registered terms that cover every read (a return
       in the pipe's broadcast register, a first entry waiting, a drain running), and the
       macro keeps its exact read enable. An assertion in the release engine fails on a read
       outside that window. The route table stays ungated. The memory gates are sized for the
       memory clock pin.
     - The flow's timing at SS with the gates' setup checks, and sign-off's ``slack``; the
       assertion runs in every bench run on RTL and netlists. ``make revb-idle-return`` holds
       descriptors in four pipes over 3,000 idle cycles and then returns their tokens, one in
       the first cycle after the idle stretch, two in one cycle, and one beside a new
       descriptor of the same slot. ``make revb-idle-return-test`` takes the return term out of
       the read gate's enable and passes only if the test's own data checks fail.
   * - 2
     - At the rated load every route table and map would be read in every cycle, so their
       gates would save nothing in the power that sign-off measures.
     - Minor
     - Measured, not assumed: over the sustained window the route tables' chip enable is high
       in 45% of the cycles and the maps' in 36%, because many descriptors need no lookup. The
       map is gated, the route table is not (case 1).
     - Sign-off's ``power`` on the recovered layout, against rb2's windowed figure.

Review of the port mends
------------------------

Six faults at the ports, found by simulation after release 1.0, were mended in revision A1 and
revision B: a lost return never recovered under load, a due resend passed over for ever, a rate
of k / (k + 2) on path changes, an unheld descriptor waiting behind a full hold queue, ready
still high at the first edge of a reset, and a lost error bit when ``rst_n`` follows a command.
The changed plan and specification were reviewed by a reviewer who had no part in them and had
the requirements, the plan and the specification alone. Cases are numbered by edges, with a
descriptor sampled at edge a and a return at edge r.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two returns with held entries at r and a resend picked at r+2: if the pick took the
       shared slot-state read from first-entry releases, the second first entry would leave at
       r+6, over the 5-cycle bound.
     - Serious as read
     - None needed in the design: the pick shares its read only with the drain engine, which
       needs it for the flush at the end of a drain, and first entries read the slot heads. The
       plan now says so.
     - Bench ``returns``, ``workload`` (release bound asserted); port test
       ``lost_return_under_load``.
   * - 2
     - One source changes path every k writes and sends again before its return: every later
       write is held, so the rate is at most k / (k + 5), not k / (k + 1).
     - Serious as read
     - The specification states k / (k + 1) for traffic whose returns are accepted before the
       slot's next descriptor is decided, and says that held descriptors take a second egress
       cycle. The protocol sets this limit.
     - Port test ``path_change_rate`` (slots in turn, returns one cycle after each token).
   * - 3
     - A read command that finishes within four ``clk`` edges of the pipe's reset: its done
       toggle can flip and be cleared before ``pclk`` samples it, so the APB side ends it with
       its error bit set while RESULT, now kept through ``rst_n``, holds the read data.
     - Serious
     - The APB side marks a command that the core reset ends, and RESULT of that pipe reads
       zero until its next command.
     - Port test ``error_after_reset``, second sweep (a control read cut by ``rst_n`` at each
       delay: error and zero, or no error and the data).
   * - 4
     - A descriptor appended at the edge of its slot's return match leaves the slot with more
       than one entry, and the rule for lowering ready was stated at the return.
     - Minor
     - Ready falls when the slot has more entries at the first entry's release, counting one
       appended at that edge, which is how the drain is started.
     - Bench ``ordering``, ``returns``.
   * - 5
     - "A resend never delays an accepted descriptor" is false for the rest of a drain, which
       waits while a resend is staged, and under back-pressure.
     - Minor
     - Restated: a resend never stalls the pipe, so with egress ready high it delays no unheld
       descriptor and no first entry. The rest of a drain waits for it.
     - Port test ``resend_fairness``.
   * - 6
     - The cancel rule for a resend was stated on internal edges, and a pick staged from a read
       made before the match might leave after its return.
     - Minor
     - Stated at the ports: with the return sampled at r, a resend is sent only if egress valid
       first shows it at r+3 or earlier. A pick is staged only while its slot is still due, and
       a return clears the staged resend.
     - Bench ``ordering`` (checks that no resend is first shown more than four edges after
       its return).
   * - 7
     - A table command during a long egress stall: the plan waits for the bubble after the
       stall, the specification makes the access at once with one stall cycle.
     - Minor
     - Not changed by the mends. Left open for the next correction of the documents.
     - None yet.
   * - 8
     - The reset exits: ``apb_pready`` is first sampled high at the fourth ``pclk`` edge that
       samples ``presetn`` high, later than the stated 3 cycles, and ``pipe_busy`` clears later
       still.
     - Minor
     - The specification gives the exit edges: ``apb_pready`` and ``pipe_busy`` from the fourth
       ``pclk`` edge, ``ingressN_ready`` from the sixth ``clk`` edge that samples the reset
       high.
     - Port test ``reset_ready`` (entry edges and the APB exit).
   * - 9
     - The plan's flip-flop estimates and area figures describe revision A as released, with two
       ingress skid entries.
     - Minor
     - The plan marks the figures as those of revision A as released.
     - Cell counts of revisions A1 and B in the README.
   * - 10
     - Revision B's section still named a full hold queue among the holds of S0 to S3, egress
       valid falling at a reset was not an exception to "valid stays high", and a
       ``tick_period`` below the return time resends every token.
     - Minor
     - All three stated in the specification.
     - Review only.

The reviewer also worked these cases through and found them to hold: hold-queue admission
(at most five accepted descriptors ahead of S4, a peak of 62 entries from 56 occupied), the
one-entry ingress skid (an n-cycle stall costs n ingress cycles, no word lost or repeated), path
changes of different sources at 1/2, 2/3 and 4/5 with unheld latency at most 8, two returns in
one cycle (first entries at r+4 and r+5), the time-out bound at ``SLOTS = 56`` with all slots
due (last resend at T+119 against T+124), and both resets' entry edges.

Open points of the interface seen by the new tests
--------------------------------------------------

Writing the idle return test and revision B's group write test from the interface document left
these points open. The tests leave them free or bound them with limits of their own, and none
of them has a bench case.

- Whether a descriptor of a slot that is accepted in the cycle of that slot's token return is
  held is not stated. Only its order behind the released entries is fixed. In revision B's RTL
  it comes out held.
- Latency is bounded for an unheld descriptor (8 cycles) and for the first held descriptor of
  a return (5, and 4 where nothing competes), but not for the later entries of a drain or for
  a flush token, and "competes" is not defined. The test allows 64 cycles for those, and saw
  drains end up to 13 cycles after their return.
- The order among sources that have no slot is not stated.
- The plan says that a memory with no clock edge keeps its last read data, but not what the
  register file does on a clock edge without a read. The bench's model drives unknown data
  then, so a missed read shows in simulation as unknown bits rather than as the stale word
  that finding 1 describes.
- With the token time-out on at the default tick period, an idle stretch over roughly 12,000
  cycles sends held tokens again, so the test runs with the time-out off.
- Whether DATA0 to DATA3 keep their values after a command is not stated. The group write test
  relies on it, writing a table word's data once for all eight pipes.
- Whether a peer leaf may name its own pipe's port is not stated. The RTL accepts it.
- No bound is given on how long a group or permission command takes. The test allows 100
  STATUS reads.
- The order among unheld descriptors of different slots of one pipe is not fixed, so the test
  matches egress words slot by slot.
