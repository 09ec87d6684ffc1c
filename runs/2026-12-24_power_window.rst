Power and IR drop on the sustained workload
===========================================

The locked limits now judge power, and the IR drop at that power, between the workload run's
``workload_start_ns`` and ``workload_end_ns`` marks (3,511.5 to 4,368.3 ns), where all eight
pipes take a descriptor every cycle. Before, sign-off counted the whole run (7,493 ns on
revision A, 7,733 ns on revision B), most of which is set-up and idle. Neither layout was
rebuilt: ``make final`` and ``make DESIGN=planet_p2p_revb final`` found every stage stamp
unchanged on the layouts of release 1.0 (rc4 and rb2).

Runs:

- Revision A: the whole ``signoff run signoff/planet_p2p.toml -j 4 --record`` against the new
  lock (commit 351d554), 2 h 17 min::

    SIGNOFF PASS planet_p2p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  It recorded ``power_mw=426.35``, and every other figure as before (setup 20.8 ps, hold
  2.6 ps, 11.204 G descriptors/s).
- Revision B: ``signoff run signoff/planet_p2p_revb.toml --only power,ir`` on rb2 against the
  new lock, ``power_mw=431.91``, both rails passed.

Sign-off's notes on both::

  note: activity is counted from 3511.5 to 4368.3 ns of the run's 7493.26
  note: the power of fakeregfile_64x64, fakeram_256x64, fakeram_256x128 is only what Liberty
        and power.macro_mw state, if anything, so power and IR drop are estimates

Breakdown
---------

``scripts/power_breakdown.py`` sorts sign-off's ``power/instances.tsv`` by kind of cell and
adds the memories' stated power, which it reads from the limits file (3, 2 and 1.5 mW a macro,
76.0 mW in all) and which sign-off adds to each memory beyond its Liberty view. Its totals equal sign-off's ``power_mw`` to the
digits shown. The whole-run column of revision B comes from its release 1.0 sign-off.

==============================  ==========  ==========  ==========
Part (mW)                       A, window   B, window   B, whole
==============================  ==========  ==========  ==========
Hold-queue register files (24)  183.93      183.93      183.95
Route tables (8)                32.33       32.84       31.61
Maps (8)                        32.00       32.11       31.41
Memories' stated power          76.00       76.00       76.00
Registers                       45.41       46.89       37.42
Clock tree buffers              24.52       25.62       21.76
Inverters                       8.93        9.23        6.92
Other buffers                   7.80        8.06        6.46
Hold buffers                    7.53        8.61        6.70
Logic                           6.81        7.49        5.13
Clock gates                     1.10        1.13        1.02
Total                           426.35      431.91      408.38
==============================  ==========  ==========  ==========

The memories' Liberty views give 248.3 mW of revision A's windowed figure (246.8 mW over the
whole run) and the stated powers 76.0 mW, so the views do carry power. The register files'
share is the same in both windows because it is the energy of their two clock pins at every
edge, while their enables are high in about 0.5% of the cycles. Over the window the route
tables' chip enable is high 45% of the time and the maps' 36% on revision B (activity of
``ce_in`` in sign-off's annotation).

IR drop
-------

==============  =================  =================  =================
Rail            A, window          B, window          B, whole run
==============  =================  =================  =================
VDD             2.33%              2.25%              2.08%
VSS             2.39%              2.45%              2.23%
==============  =================  =================  =================

Both revisions stay within 3% on the window, so neither needs a pending row. The analysis
carries the memories' Liberty power and their stated power together, which is more than the
specification's assumption of 3, 2 and 1.5 mW a memory, and it rests on typical-only memory
views, so the drops are estimates.
