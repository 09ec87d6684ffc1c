Closure of revision A
=====================

Runs of ``make final`` at 8 threads from commit b669171 on, and sign-off of their layouts. The
first run rebuilt the layout with the routed ECO stage, the notch-edge keep-outs, the kept port
nets and the denser upper grid (b669171, build planet_p2p).

Egress ready path
-----------------

The ECO took setup from -38.8 to -23.5 ps, with every miss on ``egress0_ready``::

  390.00  746.26 ^ input external delay
   23.11  791.05 ^ input20196/Y (BUFx12f_ASAP7_75t_SL)
   15.17  806.21 v rebuffer100/Y (INVx8_ASAP7_75t_SL)
   18.92  825.14 ^ rebuffer13894/Y (INVx8_ASAP7_75t_SL)
   47.39  872.53 ^ _138233_/Y (OR2x6_ASAP7_75t_SL)
   ...
    0.06 1009.45 v g_pipe[0].u_pipe.u_egress.skid_read[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)
  -23.45   slack (VIOLATED)

The cells of that path stood at y = 2, 49, 97, 168, 204, 238 and 265 um. The placer had kept
pipe 0's output register beside its macro group at the top of the leg, 250 um above its
egress pins, although the plan puts it in the port strip at the south pins. Ready crossed the
leg through a chain of inverters before it reached its 200 enables. Three earlier attempts had
worked on the path itself and gained nothing that lasted: a rewritten output mux (the
synthesized netlist was identical), a clock-gated output register (the gates' setup cost 54
ps), and the ECO's hold-buffer removal with routed repair (-38.8 to -23.5 ps).

A placement region per pipe now holds the output register, egress valid, skid control and
output clock gate in the port strip under the pipe's egress pins (202 cells a pipe, 19% of the
strip's area). Placed setup went from -56.8 to +43.9 ps.

Hold at a macro pin and the ECO margins
---------------------------------------

Sign-off of that layout (``--only routing,electrical,power,ir,slack,clocks``, build exp_eg;
the clocks check was stopped unfinished when the layout was superseded) passed setup in both
modes and missed hold by 1.6 ps at one macro data pin::

  hold/func/FF: -0.00164 ns, g_pipe[1].u_pipe.u_slot_state.s4_word[165]$_DFF_P_/QN to
  g_pipe[1].u_pipe.g_hold_ram[2].u_hold_ram.u_macro/wdata_in[37]; 1 of 66415 endpoints miss

The flow's own extraction had read +5.1 ps there. The ECO's hold margin went from 3 to 10 ps.
The release-order fix in the RTL then left three hold buffers (111 ps) on the return-match to
hold-memory address path at +3.6 ps of setup, above the ECO's 3 ps setup margin, so that
margin went to 10 ps as well and the ECO took them out.

Results
-------

=========================================  =========  ==========  ==========  =========  =========
Run                                        Commit     Placed WNS  Final WNS   Hold FF    ECO cells
=========================================  =========  ==========  ==========  =========  =========
ECO stage, keep-outs, grid (planet_p2p)    b669171    -56.8       -23.5       +7.0       1,167
Egress register strips (exp_eg)            2ae6cc2    +43.9       +11.7       +5.1
ECO hold margin 10 ps                      2ae6cc2    +43.9       +11.5       +10.0      4,312
Release order by slot (exp_rtl)            df0abb8    +29.4       +3.6        +10.1      4,321
ECO setup margin 10 ps (rc3)               5be1505    +29.4       +13.2       +10.1      4,319
=========================================  =========  ==========  ==========  =========  =========

Figures in ps, from the flow's reports at SS (setup) and FF (hold) on its own extraction.
Router violations and unrouted nets were 0 in every run. The release-order fix added 1,144
cells (100,041 synthesized). In rc3 the final layout has 141,889 cells, 13.7% SLVT, and 57.8%
utilization over the L.

Sign-off of the IR drop and the notch edges on exp_eg:

==================  ==========================  ===========================
Check               rc2                         exp_eg
==================  ==========================  ===========================
IR drop VDD, VSS    8.65%, 8.10%                2.57%, 2.23%
routing             27 spacing markers          pass
electrical          apb_psel without a buffer   pass
power                                           406 mW
==================  ==========================  ===========================

Global routing of rc3 ends with 908 tracks over the adjusted capacity on 775 gcell edges, all
of which still have free tracks. The tightest gcell is at the knee, (205.2, 152.8) um, at 116%
of what detailed routing can fill, and detailed routing left no violation.

Clock tree of rc3 (``make clock-figures``, on the final DEF and SPEF). The latest clock pins
are the macros', whose buffers hang from the register tree::

  clk   slow  latency 327.9 ps (registers) to 450.8 ps (map macro), register mean 367.6 ps
  clk   fast  latency 208.5 ps (registers) to 299.6 ps (map macro), register mean 237.7 ps
  pclk  slow  latency 172.0 to 202.2 ps, register mean 187.1 ps

Whole sign-off run of rc3
-------------------------

``signoff run signoff/planet_p2p.toml -D build=build/rc3 -j 4`` from a work tree at commit
e995372, on the layout of 5be1505. It took 2 h 20 min, most of it in the constraint audits of
the two modes at SS (about 90 minutes each) and in DRC (199 windows). Every check reported::

  SIGNOFF FAIL planet_p2p (not signed off): 23 passed; failed: gatesim, crossings, slack,
  record; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

================  ================================================================================
Check             Result
================  ================================================================================
slack             every item met; setup +20.8 ps (func SS), +202 ps (shift SS); hold +2.6 ps (FF)
                  and +12.3 ps (SS); failed only on pending rows for hold that nothing failed under
gatesim           every run passed on both netlists; failed only on its stale pending row
crossings         the shift entry for rst_n matched nothing, because the shift SDC now holds both
                  resets inactive. Removed in 726c839, after which crossings passes alone.
mutants           23 of 30 over all modules, 17 of 20 in control logic (bench of 03fb7df)
record            runs/signoff.csv had no row, since the run was made without --record
power, ir         405.4 mW (322.8 mW of it in the memories: 246.8 mW by their Liberty views, 76.0 mW stated); drop 2.19% VDD, 2.27% VSS
drc, lvs          pass; LVS traces metal to the cells' pins, as the kit has no LVS deck
coverage          99.1% of lines, 97.6% of branches
clocks, sdc,      pass
constrained,
exceptions
lock              not applicable in the work tree, which has no locked folder beside it; it passes
                  in the project's own checkout
================  ================================================================================

After the run the bench gained returns, time-out and hold-queue traffic on every pipe and link
(40169d6). Mutants then caught 28 of 30 over all modules and 20 of 20 in control logic, with
coverage at 99.6% of lines and 98.0% of branches. Two survivors remain: the reset value of a
slot's age in pipe 7, and one bit of the head select of a slot whose first release waits
behind another return in pipe 1. The first probably escapes because the bench's lower bound on
the resend time is skipped where a configuration command or other egress traffic is near; the
second was aimed at, but the heads that the stimulus assumed were not confirmed. Neither was
checked by applying the mutant by hand.

The pending rows were removed, and bench, gatesim, coverage, mutants, power and crossings were
run again on rc3 with the new bench. A whole run at the final commit with --record has not been
made, so revision A is not signed off yet.
