Planet-P2P interface
====================

Planet-P2P classifies the descriptors of eight tunnel ports. Each of its eight pipes takes one
176-bit descriptor per cycle of ``clk`` on its ingress link, looks the request up in two tables
and sends it, with a 16-bit route tag, on its egress link either to the host path or straight to
a peer tunnel. Posted writes of one source stay in order across a change of path by a flush
token that the pipe sends down the old path and that comes back on a token return link. This
document gives everything that is visible at the ports and registers. ``SLOTS`` is the number of
source slots per pipe, a parameter of the top level.

Clocks and resets
-----------------

================  =========  ====================================================================
Port              Direction  Description
================  =========  ====================================================================
clk               in         Core clock, 1.4 GHz (714 ps). All links but APB are on it.
rst_n             in         Core reset, active low, asynchronous at the pin.
pclk              in         APB clock, 100 MHz, asynchronous to ``clk``.
presetn           in         APB reset, active low, asynchronous at the pin.
================  =========  ====================================================================

Every port is sampled and driven on the rising edge of its clock. The reset rules are given in
`Resets`_.

Ingress links
-------------

There is one link per pipe, N = 0 to 7.

=====================  =========  =====  ===============================================================
Port                   Direction  Width  Description
=====================  =========  =====  ===============================================================
ingressN_valid         in         1      A descriptor is offered.
ingressN_ready         out        1      The pipe accepts. Driven from a register.
ingressN_desc          in         176    The descriptor.
=====================  =========  =====  ===============================================================

A descriptor is accepted at a rising edge of ``clk`` at which both ``ingressN_valid`` and
``ingressN_ready`` are high. That edge is the descriptor's sampling edge. ``ingressN_ready`` may
fall or rise at any edge, whether or not ``ingressN_valid`` is high, and the sender must keep
``ingressN_desc`` stable while valid is high and ready is low.

Descriptor fields:

===========  ======  =====================================================================
Bits         Field   Description
===========  ======  =====================================================================
127:0        header  The TLP header, four double words. DW n is in bits 32n+31 to 32n,
                     and within a DW the first PCIe byte is in bits 31:24, as PCIe draws it.
167:128      handle  Buffer handle, carried unchanged.
175:168      source  Source index, 0 to 255.
===========  ======  =====================================================================

The header fields that the pipe reads:

==============================  =================  ===========================================
Field                           Place              Use
==============================  =================  ===========================================
Fmt                             DW0[31:29]         length and data
Type                            DW0[28:24]         request kind
Memory address, 3 DW header     DW2[31:2]          address bits 31:2, upper bits zero
Memory address, 4 DW header     DW2, DW3[31:2]     address bits 63:32 and 31:2
Completion requester ID         DW2[31:16]         bus number in DW2[31:24]
==============================  =================  ===========================================

The pipe sorts every TLP into one of four classes:

==================  ===============================  ==========================================
Class               Fmt, Type                        Notes
==================  ===============================  ==========================================
Posted write        010 or 011, 00000                Memory write, 32 or 64-bit address.
Memory read         000 or 001, 00000                Memory read, 32 or 64-bit address.
Completion          000 or 010, 01010                Cpl and CplD.
Other               any other                        Always the host path.
==================  ===============================  ==========================================

Messages are posted in PCIe but belong to the class "other". They take the host path and are
not ordered against posted writes sent to a peer.

Egress links
------------

There is one link per pipe.

=====================  =========  =====  ===============================================================
Port                   Direction  Width  Description
=====================  =========  =====  ===============================================================
egressN_valid          out        1      A word is offered. Driven from a register.
egressN_ready          in         1      The switch core accepts.
egressN_desc           out        192    The word. Driven from a register.
=====================  =========  =====  ===============================================================

A word is transferred at a rising edge at which both ``egressN_valid`` and ``egressN_ready`` are
high. While valid is high and ready is low, the word and valid stay unchanged, except that
valid falls when the pipe goes into reset (see `Resets`_). ``egressN_ready``
may be low for any number of cycles. The pipe then stops taking new descriptors once its
internal buffers are full, but token returns are still taken and applied.

There are two kinds of egress word, set by the route tag's kind field.

Descriptor word:

=========  ========  ==================================================================
Bits       Field     Description
=========  ========  ==================================================================
175:0      desc      The ingress descriptor, unchanged.
179:176    path      0000 for the host path, 1ppp for the peer tunnel of port ppp.
181:180    kind      00.
185:182    reason    Why this path was taken (table below).
186        held      1 if the descriptor waited in the hold queue.
191:187    --        Zero.
=========  ========  ==================================================================

Flush token word:

=========  ==========  ================================================================
Bits       Field       Description
=========  ==========  ================================================================
2:0        pipe        Number of the pipe that sent it.
8:3        slot        Source slot, equal to the source index.
16:9       generation  The slot's token generation.
17         parity      Makes the XOR of bits 17:0 zero.
175:18     --          Zero.
179:176    path        The old path, down which the token travels.
181:180    kind        01 for a new token, 10 for a token sent again after a time-out.
191:182    --          Zero.
=========  ==========  ================================================================

Bits 23:0 of a flush token are exactly the token return word that the far end sends back.

Reason codes, in the order in which they are decided:

====  ================  ===============================================================
Code  Name              Condition
====  ================  ===============================================================
0     host_type         The TLP is of class "other".
1     host_address      A memory request whose address is 256 GB or above.
2     host_unslotted    The source index is ``SLOTS`` or more.
3     host_disabled     The pipe's shortcut enable is off.
4     host_parity       The route entry, or the map entry that it points to, fails parity.
5     host_entry        The entry that decides is a host leaf or an unused kind.
6     host_refused      Revision B only: the permission matrix refuses the shortcut.
7     peer_route        A peer leaf in the route table.
8     peer_map          A peer leaf in the map.
====  ================  ===============================================================

Token return links
------------------

There are four links, M = 0 to 3, from the neighbouring block at the notch. A link has no
ready and can carry one return per cycle. Any link can carry a return for any pipe.

=====================  =========  =====  ===============================================================
Port                   Direction  Width  Description
=====================  =========  =====  ===============================================================
token_retM_valid       in         1      A return is on the link in this cycle.
token_retM_data        in         24     The return word.
=====================  =========  =====  ===============================================================

Return word:

=========  ==========  ================================================================
Bits       Field       Description
=========  ==========  ================================================================
2:0        pipe        Pipe that sent the token.
8:3        slot        Source slot.
16:9       generation  Generation of the token.
17         parity      Makes the XOR of bits 17:0 zero.
23:18      --          Must be zero.
=========  ==========  ================================================================

A return is accepted when its parity is right, bits 23:18 are zero, the slot is below
``SLOTS``, the slot has a token outstanding, and the generation equals the slot's generation.
Any other return is dropped and counted as unexpected in the pipe that its pipe field names.

Tables
------

Each pipe has a route table of 256 words of 128 bits and a map of 256 words of 64 bits.

A route word holds a granule entry in bits 15:0 and a bus entry in bits 79:64. The other bits
are stored and read back but not used. A map word holds four entries, entry e in bits
16e+15 to 16e.

Entry format, the same in both tables:

=========  ==========  ================================================================
Bits       Field       Description
=========  ==========  ================================================================
2:0        port        Peer port of a peer leaf.
5:3        group       Destination group of a peer leaf. Revision A ignores it.
3:0        block       Map block of a pointer (shares bits with port and group).
12:6       --          Stored, not used.
14:13      kind        00 host leaf, 01 peer leaf, 10 pointer, 11 unused.
15         parity      Makes the XOR of bits 15:0 zero.
=========  ==========  ================================================================

Lookup of a descriptor that is neither of class "other", nor a memory request at 256 GB or
above, nor from an unslotted source, in a pipe whose shortcut is enabled:

- A memory request reads the route word at address bits 37:30 and uses its granule entry. A
  peer leaf gives ``peer_route``. A pointer reads the map word at {block, address bits 29:26}
  and uses entry address bits 25:24 of it. There, a peer leaf gives ``peer_map``, and a host
  leaf, a pointer or an unused kind give ``host_entry``.
- A completion reads the route word at the requester's bus number and uses its bus entry. A
  peer leaf gives ``peer_route``. A host leaf, a pointer or an unused kind give ``host_entry``.
- A parity error in an entry that is used gives ``host_parity`` and is counted. Entries that
  are not used are not checked.

The lookup takes the tables as they are at the descriptor's read of each table. A descriptor
in flight during a write to the entry that it reads may see the old or the new entry, but
always one whole entry.

Peer-to-peer egress control (revision B)
----------------------------------------

Revision B decides, for each shortcut that the tables give, whether the source may reach the
destination. Each pipe has a 3-bit group for each slot and an 8 x 8 permission matrix. Bit
8g+d of the matrix is 1 when a source of group g may reach a destination of group d. The
destination group is the group field (bits 5:3) of the peer leaf that decides, in the route
table or in the map.

========================  =====  ==============================  ===============================
Register (each pipe)      Bits   Reset value                     Access
========================  =====  ==============================  ===============================
group of slot s           3      0                               target 4, index s
permission matrix         64     0xFFFF_FFFF_FFFF_FFFF           target 5, index 0
========================  =====  ==============================  ===============================

With these reset values every source may reach every destination, so a revision B block behaves
as revision A until software restricts it. ``rst_n`` returns both registers to their reset
values. ``presetn`` does not disturb them.

A peer leaf with good parity, for a slotted source of group g and a destination of group d,
gives the peer path when bit 8g+d is 1. When the bit is 0 the descriptor takes the host path
with reason ``host_refused`` and is counted by the pipe's ``refused`` counter and by its ``host``
counter. Host leaves, pointers, unused kinds and parity errors are decided as in revision A, and
the matrix is not consulted for them.

A refused descriptor is a descriptor on the host path for the ordering rules. A refused posted
write of a slot whose last posted writes went to a peer therefore changes the slot's path, and
the pipe sends a flush token down the peer path first, exactly as for a change of table entry.
Allowing a shortcut again is likewise a change of path back to the peer.

Changing a group or the matrix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group or permission command is made as soon as it reaches its pipe. It does not lower
``ingressN_ready`` and does not wait for an empty slot, unlike a table command. Each descriptor
is checked once, against the group and the matrix as they are at the edge at which it reads the
route table. That is the edge after its sampling edge, delayed by every cycle in which its
pipe's stages S0 to S3 are held (egress back-pressure, the first entry of a release, a table
access). So in each pipe:

- Descriptors are checked in the order of acceptance, and a change takes effect at one point in
  that order. Every descriptor accepted after one that was checked with the new value is checked
  with the new value too.
- A descriptor accepted at or after the ``clk`` edge at which the command ends is checked with
  the new value. ``pipe_busy`` of the pipe rises with the COMMAND write and falls only after that
  edge, so this covers every descriptor accepted after a STATUS read that shows the bit low.
- A descriptor checked before the COMMAND write was checked with the old value.
- The outcome of a check never changes. Held descriptors, and descriptors between the check
  and the egress port, keep the path given at their check.

A change that refuses a held source therefore takes effect from the first descriptor of that
source checked after the change, which joins the slot's held list behind the older ones. At
release the ordering rules below apply as to any change of path: a refused posted write that
follows posted writes released to a peer since the last accepted return is preceded by a flush
token down that peer path and waits for its return. If the posted writes released ahead of it
went to the host, no token is needed.

Software that must be sure that no later descriptor of a source reaches a peer waits until
STATUS shows the pipe's busy bit low after the command. Descriptors of that source accepted
earlier may still reach the peer.

After ``rst_n`` the groups and the matrix are back at their reset values, which allow every
shortcut, while the tables keep their contents. Software must write the groups and the matrix
again before it sets ``shortcut_en``, which ``rst_n`` clears.

Ordering of posted writes
-------------------------

A source with an index below ``SLOTS`` is slotted and has its own slot, whose number is the
source index. The pipe keeps for each slot the path of the last posted write sent, whether any
posted write has been sent on that path since the slot's last accepted return (a saturating
count), whether a token is outstanding, the token generation (8 bits), and the slot's held
list. The rules, applied to each descriptor in the order of acceptance:

1. If the slot has held descriptors or a token outstanding, the descriptor is appended to the
   slot's held list.
2. Otherwise, a posted write whose path differs from the slot's path while the count is not
   zero needs a flush. The pipe sends a flush token with the next generation down the slot's
   old path, in place of the write, and appends the write to the held list. The slot then has
   a token outstanding.
3. Otherwise the descriptor is sent. A posted write sets the slot's path to its own and counts
   one more.

Reads and completions of a slot without held descriptors are sent at once on their own path.
They are not ordered against the source's posted writes on another path.

An accepted return clears the slot's token and count. The held descriptors are then released
in order, one egress word each, and each released posted write sets the path and count as a
sent one does. When the next held descriptor is a posted write whose path differs from the
slot's path while the count is not zero, the pipe sends a new flush token instead, with the
next generation, and that descriptor waits for its return.

So a slot's descriptors leave in the order in which they were accepted, and a posted write on
a new path never leaves before a flush token for the old path has been sent after every
earlier posted write of its slot on that path and has come back.

Unslotted sources always take the host path and have no state. A descriptor of any source on
which the lookup gives the host path (disabled shortcut, parity error, refusal) is still a
posted write on the host path for rule 2.

Descriptors of different slots are independent. They may leave in any order relative to each
other, except that an unheld descriptor never waits for another slot's release beyond the
bound below.

Token time-out
--------------

Each pipe has a tick, one pulse every ``tick_period`` + 1 cycles. A slot with a token
outstanding counts ticks in a 2-bit age that restarts at zero when the token is sent. A tick
that finds the age at 3 makes the slot due, so a lost return is found three to four tick
periods after its token left. A due slot's token is sent again with the same generation and
kind ``10``, the resend is counted, and the age restarts. Due slots are served in turn, starting
after the slot served last.

While any slot is due, the pipe lowers ``ingressN_ready``, and a resend takes the first cycle
in which the pipe pushes nothing else and the egress output register is empty. A slot is
resent within 2 × ``SLOTS`` + 12 cycles of the tick that makes it due, plus two cycles for each
held descriptor released in that time, while ``egressN_ready`` stays high. A resend never
stalls the pipe, so while ``egressN_ready`` stays high it delays neither an unheld descriptor
nor the first held descriptor of a return. The rest of a drain waits while a resend is ready to
go. With ``tick_period`` shorter than the time that returns take, tokens are resent before
their returns arrive and ``ingressN_ready`` falls at every round of resends.

A return of the old token and a return of the resent one are alike. The first to arrive
releases the slot, and the other is dropped as unexpected. Seen at the ports, with the slot's
return sampled at edge r, a resend is sent only if ``egressN_valid`` first shows it at edge
r + 3 or earlier. Once shown, it leaves however long back-pressure holds it, and its return is
then dropped as unexpected.

The generation advances only for a new flush and wraps after 256 flushes of a slot. A return
must reach the block, or be lost, before its slot has started 256 further flushes.

Hold queue
----------

Each pipe has 64 hold-queue entries, shared by all its slots. The pipe lowers
``ingressN_ready`` while fewer than 8 entries are free, which leaves an entry for every
descriptor already accepted. A full queue therefore stops only new descriptors at the port.
Accepted descriptors, token returns, releases and the egress keep moving, so the queue never
overflows and the tokens whose returns free it always leave.

Latency and throughput
----------------------

The figures below hold while ``egressN_ready`` has been high for at least eight cycles and
stays high. Counted from a descriptor's sampling edge to the edge at which it is transferred
at egress:

- an unheld descriptor takes 6 cycles when nothing else competes, and at most 8 cycles;
- a return's first held descriptor is transferred at most 5 cycles after the return's
  sampling edge, 4 when nothing else competes.

Both bounds hold when each pipe receives at most two accepted returns that find held
descriptors within any 8 consecutive cycles. Each further such return in that window can add
one cycle to both figures. A return releases its first descriptor ahead of traffic in the pipe
and ahead of an older drain. First descriptors of returns in the same cycle leave in slot
order, and drains go one slot at a time, lowest slot first. The rest of a drain uses egress
cycles that traffic leaves free, because the pipe lowers ``ingressN_ready`` from the release of
the first held descriptor of a slot that has more, counting one appended at that edge, until
the drain ends. When two links return
the same slot in one cycle, the lower-numbered link is taken and the others count as
unexpected.

At full rate each pipe accepts one descriptor per cycle, 11.2 G descriptors per second for the
block, when no path change occurs and no slot is due. Each flush token takes one egress cycle,
so traffic that changes path once every k descriptors of a pipe runs at k / (k + 1) of that
rate, as long as each flush token's return is accepted before the next descriptor of its slot
is decided. Descriptors held behind a token take a second egress cycle when they are released.

A table command lowers ``ingressN_ready`` of its pipe until the pipe has made the access,
either in the empty cycle behind the last accepted descriptor or, while the pipe is stalled,
at once, with one cycle of stall added after it. No accepted descriptor is delayed by it
except through that stall cycle, and a table command never waits for back-pressure to end.

APB registers
-------------

The APB port is a completer on ``pclk`` with zero wait states once out of reset.
``apb_pready`` is low while the APB side is in reset. An error ends the transfer with
``apb_pslverr`` high and changes nothing. Addresses are byte addresses of 32-bit registers, and
an address whose low two bits are not zero is outside the map.

=================  ================  ====  =================================================
Address            Name              Type  Description
=================  ================  ====  =================================================
0x0000             ID                RO    0x5032_500A in revision A, 0x5032_500B in B.
0x0004             PARAMS            RO    [7:0] SLOTS, [15:8] pipes (8), [23:16] hold entries (64).
0x0008             STATUS            RO    See below.
0x0010 to 0x001C   DATA0 to DATA3    RW    Command data, bits 31:0 to 127:96. Byte strobes apply.
0x0020             COMMAND           RW    Writing it starts a command. Needs all strobes.
0x0100 + 16p + 4w  RESULT (p, w)     RO    Word w of pipe p's result, w = 0 to 3.
=================  ================  ====  =================================================

STATUS:

=======  ============  ================================================================
Bits     Field         Description
=======  ============  ================================================================
0        window_busy   The command window is being copied to its pipe.
7:1      --            Zero.
15:8     pipe_busy     Pipe p's command has not ended.
23:16    pipe_error    Pipe p's last command ended in error.
24       core_reset    The core side is in reset.
31:25    --            Zero.
=======  ============  ================================================================

COMMAND:

=======  ======  ====================================================================
Bits     Field   Description
=======  ======  ====================================================================
2:0      pipe    Target pipe.
6:4      target  0 route table, 1 map, 2 control, 3 counter, 4 group, 5 permission.
7        write   1 to write, 0 to read.
15:8     index   Table address, counter number or slot.
31:16    --      Ignored.
=======  ======  ====================================================================

Targets:

======  ==========  ==================================================================
Target  Name        Access
======  ==========  ==================================================================
0       route       Write DATA3 to DATA0 to route word ``index``, or read it.
1       map         Write DATA1:DATA0 to map word ``index``, or read it into RESULT 1:0.
2       control     The pipe control register (below). Index must be 0.
3       counter     Read counter ``index`` into RESULT 0, or clear it with a write.
4       group       Revision B: write DATA0[2:0] to the group of slot ``index``, or read it
                    into RESULT 0 bits 2:0. The other DATA bits are ignored.
5       permission  Revision B: write DATA1:DATA0 to the permission matrix, or read it into
                    RESULT 1:0. Bit 8g+d allows a source of group g to reach a destination
                    of group d.
======  ==========  ==================================================================

Each of these commands ends in error and changes nothing:

- a command to target 6 or 7,
- a command to target 4 or 5 in revision A,
- an index above 0 for control or permission,
- a counter index above 8 in revision A or above 9 in revision B,
- a group index of ``SLOTS`` or above.

A read returns zeros in the words that the target does not fill.

Pipe control register:

=======  ============  =======  ======================================================
Bits     Field         Reset    Description
=======  ============  =======  ======================================================
0        shortcut_en   0        1 lets the tables send descriptors to peers.
1        timeout_en    1        1 enables the token time-out.
31:16    tick_period   0x0FFF   Cycles between ticks, less one.
=======  ============  =======  ======================================================

Counters, each saturating at its largest value:

=====  ==========  =====  ============================================================
Index  Name        Width  Counts
=====  ==========  =====  ============================================================
0      host        32     descriptors sent on the host path
1      peer        32     descriptors sent to a peer
2      tokens      16     new flush tokens sent
3      returns     16     accepted returns
4      resends     16     tokens sent again after a time-out
5      unexpected  16     returns dropped
6      parity      16     parity errors in used entries
7      held        32     descriptors appended to a held list
8      high_water  7      the largest hold queue occupancy since the last clear
9      refused     16     revision B: shortcuts refused by the permission matrix
=====  ==========  =====  ============================================================

A counter counts when its word enters the egress stage, so a read may lag the egress port by
a cycle or two.

Command flow:

1. Software writes DATA0 to DATA3 as needed and then COMMAND. The COMMAND write completes at
   once, and the pipe's busy bit is set from then until the command ends. The window is busy
   for a few cycles of both clocks while the command is copied to its pipe. A command that the
   pipe makes at once (targets 2 to 5) can free the window and the pipe at the same edge.
2. When the pipe has made the access, its busy bit falls and its error bit shows the outcome.
   RESULT (p, 0 to 3) then hold a read's data until the pipe's next command.

A write to DATA or COMMAND while the window is busy, a COMMAND to a busy pipe, a RESULT read of
a busy pipe, a COMMAND or RESULT access while ``STATUS.core_reset`` is set, a write to a
read-only register, a COMMAND write without all strobes, and an address outside the map all
end in error. Commands to different pipes run independently, so a pipe held up by back-pressure
delays only its own commands. A table command ends within a few cycles whatever the pipe's
back-pressure. A write, or a command that ends in error, leaves RESULT at zero.

Test ports
----------

=====================  =========  =====  ===============================================================
Port                   Direction  Width  Description
=====================  =========  =====  ===============================================================
test_mode              in         1      Held high during scan test. Low in operation.
scan_en                in         1      Shift enable of the scan chains and the clock gates' test enable.
scan_in                in         32     Scan chain inputs.
scan_out               out        32     Scan chain outputs.
=====================  =========  =====  ===============================================================

In ``test_mode`` the reset pins drive the internal resets directly. In operation ``test_mode``
and ``scan_en`` must be low.

Resets
------

Both resets are asynchronous at the pins, and each is synchronized into both clock domains.
While either reset is seen in a domain, that domain's half of the command handshake is cleared.

==========  =================================  ==============================================
Reset       Minimum length                     Effect
==========  =================================  ==============================================
rst_n       128 ``clk`` cycles and 6 ``pclk``  Core: tables, their contents and RESULT are kept,
            cycles, whichever is longer         but every other core register is cleared. Pipes,
                                                held descriptors, slot state (generations to
                                                zero), counters, control, and in revision B
                                                groups and matrix (to reset values) are lost. APB: a running command ends with its
                                                pipe's error bit set, the window is freed, and
                                                ``STATUS.core_reset`` is set until the core is
                                                out of reset.
presetn     4 ``pclk`` cycles and 16 ``clk``   APB registers are cleared. Core: commands that
            cycles, whichever is longer        wait in any pipe are cancelled, even in a
                                               stalled pipe, and RESULT is cleared. Traffic,
                                               tables, slot state, counters, control, groups
                                               and matrix are not disturbed.
==========  =================================  ==============================================

A write to the control register, a group or the matrix, or a counter clear, whose COMMAND write
completed before ``presetn`` fell may or may not be made. It is made whole or not at all, and
software repeats it after the reset.

No port accepts a transfer while the logic behind it is in reset. The reset pin reaches the
logic through two synchronizer stages and two stages of the reset tree, and each pipe lowers
its ports one edge ahead of its reset. Counting the first ``clk`` edge that samples ``rst_n``
low as the first, ``ingressN_ready`` and ``egressN_valid`` are sampled low at the fifth edge and
at every later edge until the pipe is out of reset. Counting the edges that sample ``rst_n``
high in the same way, ``ingressN_ready`` is sampled high again from the sixth. Transfers at the
first four edges after the fall may still complete. Token returns are dropped while
the core is in reset. Counted the same way from the first ``pclk`` edge that samples
``presetn`` low, ``apb_pready`` is sampled low at the third edge and at every later edge while
the APB side is in reset, so an APB transfer can still complete at the first two. An APB
transfer that starts while the APB side is in reset waits with ``apb_pready`` low, which is
sampled high again from the fourth ``pclk`` edge that samples ``presetn`` high, and then
completes. Every ``pipe_busy`` bit reads 1 from the APB reset until the core has seen its end,
through the fourth ``pclk`` edge that samples ``presetn`` high, so a COMMAND or RESULT access in
that time ends in error. A pipe's ``pipe_error`` bit keeps the outcome of its last command while
the next one runs. ``rst_n`` sets it for a running command, and ``presetn`` clears it. A command
that ``rst_n`` ends this way reads zero in RESULT until the pipe's next command, even if the
pipe had finished it. A COMMAND or RESULT access while ``STATUS.core_reset`` is set ends in
error.

A core reset alone restarts every slot's generation at zero, so a return of a token sent before
the reset could match a token sent after it. The token neighbour and the switch core must
therefore be reset together with ``rst_n``. If they are not, the order of posted writes of a
slot is kept only for writes accepted after the reset, and only once every return sent before
the reset has arrived or been lost.
