Revision B clock tree depth (rb3 and three trial trees)
=======================================================

Cause
-----

On rb3 the mean register arrival of ``clk`` at SS is 353.7 ps, against 313.4 ps on rb2, and the
skew is 165.4 ps against 112.3 ps. The skew is led by the hold queue's read clocks, whose gates
join the tree at a leaf buffer's input so that the read data and the read address into the
register file keep about 30 ps each (runs: Revision B power recovery (rb3)). The arrival itself
is set by the branches behind the clock gates. Two register paths of rb3's tree stage, traced
with ``report_checks -format full_clock_expanded`` at SS::

  clkbuf_leaf_10_clk/Y (BUFx12f)                                263.60
  g_pipe[7].u_pipe.u_ingress.u_input_gate.u_cell/GCLK (ICGx3)   283.56
  clkbuf_0__035159_/Y (BUFx12f)                                 310.70
  clkbuf_leaf_0__035159_/Y (BUFx12f)                            352.71
  g_pipe[7].u_pipe.u_ingress.input_desc[147]$_DFF_P_/CLK        355.47

  g_pipe[3].u_pipe.u_ingress.u_input_gate.u_cell/GCLK (ICGx4)   278.28
  clkbuf_0__035180_/Y (BUFx12f)                                 302.27
  clkbuf_2_2__f__035180_/Y (BUFx4)                              344.65
  clkbuf_leaf_8__035180_/Y (BUFx8)                              376.95
  g_pipe[3].u_pipe.u_ingress.input_desc[10]$_DFF_P_/CLK         378.14

Each gate drives one buffer, and its registers hang two or three buffer levels below it, 75 to
100 ps after the gate. The tree balances every register to these branches, so the gates are
reached about 127 ps before the last register. Its leaves aim at a slew of 32.6 ps, which is the libraries' own pace, so a leaf drives about 24
registers, and the trunk uses the small BUFx4 and BUFx8 at some of its upper levels.

Trial trees
-----------

Three trees were built from rb3's placed database (sources of commit 4188a2d, 4 threads each)
and judged at the tree stage, after its timing and hold repair. Each changes only the tree
builder's options in revision B's tree script; the memory branches are joined as in rb3.

- Leaves at a 60 ps slew with a trunk of BUFx16f and BUFx12f alone. At 60 ps a register's clock
  to output grows by about 3 ps and its clock pin's energy by about 2% in the kit's SS tables,
  against fewer leaves and levels.
- The same, with the clock gates copied into their branches, so that a copy beside each group
  of registers drives them through one leaf level.
- rb3's options with the gates copied, and nothing else.

The power column is the tool's own estimate at the tree stage with 10% input activity, the same
for every tree. It is not sign-off's figure on the workload, and only compares the trees.

====================================  =======  =======  =======  =======
Tree stage, SS                        rb3      Slew 60  + copies Copies
====================================  =======  =======  =======  =======
Tree buffers                          1,680    1,995    872      1,303
Clock gates (copies)                  1,082    1,082    2,292    2,041
                                               (0)      (1,210)  (959)
Tree latency at build (ps)            324-342  301-321  277-297  305-319
Mean register arrival (ps)            349.3    339.3    318.2    325.7
Setup WNS after repair (ps)           -6.06    -0.09    +0.58    +0.15
Hold buffers                          10,261   21,111   11,197   12,117
Clock network estimate (mW)           21.3     18.7     20.6     27.3
Whole block estimate (mW)             336      340      337      342
====================================  =======  =======  =======  =======

The 60 ps leaves cut the clock network's estimate by 2.6 mW, but twice the hold buffers ate all
of it and more. Copying the gates takes the arrival back to 318 ps, near rb2's 313.4 ps, and
halves the tree's buffers, yet each copy is a latch and a gate where a buffer stood, so without
the slower leaves the network's estimate rose by 6 mW, and with them the block's estimate ended
1 mW above rb3's.

Decision
--------

None of the three trees lowers the block's power, which is what this revision's recovery is
judged on, and each would need the whole layout signed off again. rb3's tree stays. Its arrival
and skew are listed in the README as open, with this record as their cause: the arrival comes
from two or three buffer levels behind each clock gate, and it can come down by about 31 ps by
copying the gates, at about 1 mW and 900 hold buffers more on the estimate.

Not run
-------

The trial trees were not routed, so neither their routed timing nor sign-off's power was
measured. Their scripts and databases were not committed; each differs from revision B's tree
script only in the options named above.
