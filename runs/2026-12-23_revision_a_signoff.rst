Sign-off of revision A
======================

The whole ``signoff run signoff/planet_p2p.toml -j 4 --record``, from a work tree at commit
62c4dce, on a layout built with ``make final gds THREADS=8`` from the same sources (build rc4).
The flow gave the figures of rc3 again: final setup +13.22 ps at SS, hold +10.14 ps at FF,
SLVT 13.8%, 141,889 cells, router DRC 0. The run took 1 h 57 min, most of it in the constraint
audits of both modes and in DRC on 199 of 992 windows, and wrote runs/signoff.csv::

  SIGNOFF PASS planet_p2p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Checks and figures
------------------

================  ================================================================================
Check             Result
================  ================================================================================
slack             setup +20.8 ps (func SS), +202 ps (shift SS); hold +2.6 ps (FF), +12.3 ps (SS);
                  output setup +81.9 ps and output hold +50.4 ps at worst
corners           11 of 11
power             405.4 mW on the workload at TT, 322.8 mW of it in the memories (246.8 mW by their Liberty views, 76.0 mW stated)
ir                2.19% VDD, 2.27% VSS against 3% (static, feeds on the M9 pin shapes)
drc               0 violations on 258 rules; macros as black boxes with their LEF pins
lvs, routing,     pass
electrical, grid,
placement
crossings         7 of 7, 1,190 crossings
equiv, rtl        pass; the synthesized netlist against the RTL
bench, gatesim    15 of 15 and 22 of 22; rate 11.204 G descriptors/s, flush 9.712 G/s
coverage          99.6% of lines (565 of 567), 98.0% of branches (250 of 255)
mutants           28 of 30 over all modules, 20 of 20 in control logic
clocks, sdc,      pass
constrained,
exceptions
lock, goals       pass
================  ================================================================================

The worst setup path runs from the token broadcast register into a hold-queue read address::

  setup/func/SS: 0.020754 ns, u_token.g_pipe[5].broadcast_data[37]$_DFFE_PP_/QN to
  g_pipe[5].u_pipe.g_hold_ram[1].u_hold_ram.u_macro/raddr_in[5]
  hold/func/FF: 0.002641 ns, ingress7_desc[6] to g_pipe[7].u_pipe.u_ingress.input_desc[6]$_DFF_P_/D

Paths that touch the macros are estimates, since their timing views are typical only, and one
set of RC rules serves both corners. Both notes come from the run itself.

Surviving mutants
-----------------

Two mutants survived this run:

- survivor 10: in pipe 7, a slot's age restarts at 2 instead of 0 when its token is sent or
  resent (rtl/p2p_slot_state.sv, ``slot_age[slot] <= 2'd0`` with bit 1 inverted);
- survivor 11: bit 3 of slot 5's head in the rest-head select of pipe 1's release engine stuck at
  0 (rtl/p2p_select.sv).

The model's lower bound on the resend time applied only with egress quiet, and slot 3 of pipe 7
had tokens only beside full-rate traffic, so the first escaped. The second needs a slot's first
entry to wait behind two other returns of the same edge, and only slots 0 to 4 had waited.
The ``timeout`` run now sends a lone token in every pipe on each slot in turn and keeps it out
for two resends, and fails if a round judges no resend interval. The ``returns`` run now
returns slots 0, 1 and s at one edge for s = 2 to 7, with slot s's head at entries 6 to 16.
Applied by hand, the first mutant fails ``timeout`` (``pipe 7 slot 3: token resent 32 edges
after the last send, the age needs 3 ticks of 16``) and the second fails ``returns`` on an RTL
assertion and on the model's order check. The RTL did not change.

Own checks on bad inputs
------------------------

Each own check was run on a damaged copy of this layout's outputs and failed, and passed on the
real ones:

- the floorplan check on a DEF with one route macro turned to FN: ``FAIL macros: ... is MY, not
  R0``, exit 1;
- the cell check on a DEF with 30,000 LVT cells renamed to SLVT: ``FAIL SLVT 34.8% over 25.0%``,
  exit 1;
- the flow gate on reports with two unrouted nets and a hold slack of -3.2 ps at FF:
  ``FAIL routing:unrouted`` and ``FAIL slack:hold/func/FF``, exit 1.

Bench of c1daf36 on rc4
-----------------------

``signoff run signoff/planet_p2p.toml --only bench,gatesim,coverage,mutants,power --record -j 4``
on the same layout, with the bench of commit c1daf36, took 30 minutes::

  PASS  bench        15 of 15 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  coverage     99.647 % of lines (565 of 567), 98.039 % of branches (250 of 255)
  PASS  power        405.4 mW on the run test=workload,seed=1, mode func, corner TT
  PASS  mutants      30 of 30 caught over all modules, 20 of 20 in control logic

The eleven runs took 16.3 s of simulation together, and the figures it recorded in
runs/signoff.csv are the ones of the whole run.
