Closure round 1: outlines, ties, scan enable, tree and global routing
=====================================================================

This round changed both levels' outlines and the flow steps behind the
misses of ``top-route-5``. Each part was judged at the stage named in its
table, with 4 threads, and the whole was then built again from synthesis
(``closure-1`` in the table of runs).

Partition: ties and scan enable
-------------------------------

Every flop without a reset had a tie cell of its own on ``RESET_B``, made by
``repair_tie_fanout`` in the floorplan stage. After global placement the tie
pins are now grouped along a spanning tree of their places, up to 8 pins a
group within 25 um of its centre, with one tie for each group. The
scan-enable tree, which ``repair_design`` had built, is now cut out of the
spanning tree of the scan-enable pins, 8 loads a net and 3 buffers deep
among the flops. With the shared ties one BIST-slice flop was left on a
branch net 382 um from its driver (164.59 ps of clock slew against 150 ps at
the typical corner), so the partition also uses the top's rule that gives
such a sink a buffer of its own.

=================================== ========== ========== =========
figure (partition alone, finished)  before     ties       both
=================================== ========== ========== =========
tie cells                           2,693      556        556
cell area, um2                      400,623    384,845    385,217
scan-enable tree, routed um         57,600     57,817     44,326
chain hops, um                      5,149      5,465      4,384
scan-only share of signal wiring    6.00%      5.97%      4.66%
setup / hold at finish, ns          +0.041 /   +0.012 /   +0.082 /
                                    +0.034     +0.028     +0.032
=================================== ========== ========== =========

The pins' spanning tree is 32,400 um, so the scan-enable tree is 1.37 times
that. After legalization 90% of tie pins are within 24.6 um of their tie
and 9% are 25 to 44 um away, mostly beside the banks' halos.

Partition: outline
------------------

At 122 rows and 385,217 um2 of cells the band would be at 47.8%. At 112 rows
(1,748.16 x 774.90 um, 1,354,650 um2 against the specification's 1,387,700)
the same cells fill it to 52.1%.

Clock tree
----------

On the partition of the 112-row build before the ties were shared, the
routed tree at the slow corner reached the flops from 1.723 to 2.105 ns
(0.382 ns of skew) and the banks from 1.900 to 2.087 ns. The earliest flops
(``u_load.carrier1_column[3]`` at 1.723 ns, ``u_control.count[6]`` at
1.742 ns, near the south-west corner of the band) hung on branch buffers of
the free tree, ahead of its leaves. The latest were the bank read
registers beside ``u_bank0`` and ``u_bank1`` (``read_register[64]`` at
2.105 ns, y 408 um) on the pipeline gate's tree. The tree stage now moves
every sink that sits on a branch buffer to the nearest leaf of its own tree
with room (six in the partition), which took the free branch's earliest
arrival from 1.606 to 1.738 ns at the tree stage and the routed flop skew to
0.261 ns (1.865 to 2.125 ns, the latest now ``u_control`` flops at x 276 to
360 um, y 158 to 178 um). On the final partition, with the shared ties and
the stray-sink rule, the routed flops span 1.873 to 2.161 ns (0.288 ns,
over the 0.25 ns aimed at) and the banks 1.905 to 2.054 ns. The latest
flops (``u_control.issue[30]``, ``u_control.kernel_request``,
``u_load.tile_loaded``, at x 276 to 360 um, y 159 to 177 um) hang on
``clkbuf_leaf_14_clk_core_regs``, whose 0.265 ns is the slowest leaf; most
leaves take about 0.17 ns. Smaller leaf clusters were not tried.

Top: global routing
-------------------

The top's global route had ended with 14 congested edges after 20
congestion rounds, and without ``-allow_congestion`` it failed (GRT-0116),
so antenna repair was skipped on the global routes. Two places were left:
a column of edges at x 2,707 um across the strip, where the east-west buses
pass the AHB pins with 20 nets on 19 tracks, and the top end of the wire
column beside the kernel SRAMs, where the upper SRAM's data and address
turn toward its pins and single nets were pushed into ``u_recon1``'s corner
(capacity 0). Each variant below was routed globally from the same tree
database with 100 congestion rounds.

=============================================================== =============
variant (28-row strip unless named)                             overflow left
=============================================================== =============
``top-route-5``: 26-row strip, 33 um column, 20 rounds allowed  14 edges
stock reserves, 33 um column                                    77
Metal3 reserve 0.45, 33 um column                               5 (1 edge)
Metal3 reserve 0.45, 52 um column                               32 (1 edge)
the same, reserve 5% on Metal4 and above                        0
=============================================================== =============

The top now keeps 45% of Metal3 and 5% of Metal4 to TopMetal1 in reserve,
the partition the stock 50% and 15%. The total global-route wirelength
fell from 2.009 to 1.810 mm with the last change, since nets no longer
detour around the column. ``overflow_allowed`` is gone, and antenna repair
runs on the global routes at both levels.

Top: the ECO's slew repair
--------------------------

On the first routed top of this round the ECO left 7 slew violators, all
kernel SRAM pins on nets shared by both SRAMs, driven over 700 um from the
strip by a ``sg13g2_buf_2`` or ``sg13g2_buf_4`` (``A_BIST_EN`` at 1.17 ns
against 1.00). ``repair_design`` in the ECO reads wire load models
(EST-0027) and passed them. The ECO now swaps a buffer that drives a slew
or capacitance violator on the extracted parasitics for ``sg13g2_buf_16``,
which cleared all seven in a trial on that database.

Whole build and sign-off
------------------------

Both levels were built from synthesis at commit 8041324 with 4 threads:
partition to GDS in about 20 minutes, the top in about 27 (route 16, ECO
9). The top's global route ended with no overflow, antenna repair ran on it,
and the detailed router left no marker and one antenna violation, which the
ECO mended::

  [INFO FLW-0070] routed database: 81 setup and 0 hold endpoints, 40 slew and 4 capacitance violators, 1 antenna violations, router markers 0
  [INFO FLW-0076] 23 drivers of slew or capacitance violators sized up to sg13g2_buf_16
  [INFO FLW-0070] after the ECO: 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violators, 0 antenna violations, router markers 0

The ECO's setup endpoints are the partitions' ``scan_enable`` pins, which the
flow times with the test pins free; sign-off holds them by case analysis.

=========================== ======================= =======================
figure                      ``top-route-5``         ``closure-1``
=========================== ======================= =======================
top setup at sign-off       -0.348 ns               +0.072 ns
top hold at sign-off        +0.033 ns               +0.050 ns
partition setup / hold      +0.302 / +0.049 ns      +0.313 / +0.057 ns
top antenna violations      52                      0
top slew / cap violators    12 / 5                  0 / 0
top DRC                     8,192 markers           clean
top utilization             57.7%                   53.7%
partition utilization       49.7%                   52.2%
top port skew (clk_core)    within 0.5 ns           0.601 ns
flat timing, worst setup    -2.246 ns (release-1)   +0.037 ns
IR, both levels, BIST load  11.80% (release-1)      1.476%
=========================== ======================= =======================

The 8,192 ``metal1_pin_Offgrid`` markers of the earlier top run were the
deck's cap on one rule's markers, all inside the kit's SRAM layout within
``u_recon3`` (metal1 pin shapes at 1 nm), which that run read flat because
no passing run of the partition was beside it. With the partition's run in
place, the partition is a black box and the top's DRC is clean::

  PASS  drc ... black boxes, not checked inside: eaves_recon (passed in build/signoff/eaves_recon/report.json)

The top's sign-off run failed one check of its own, ``clocks``::

  fail port_skew/func/slow_1p08V_125C/clk_core: 0.60107 ns (at most 0.5), u_height_packer.u_output_stage.skid_data[1]$_DFFE_PP_/CLK at 3.442, mean 2.841; 22 of 88 port registers over

The packer's output registers hang on ``clkbuf_leaf_21_clk_core_regs``,
0.719 ns, which legalization left at the band's east end, 130 to 180 um from
its eight sinks. Its other failures were pending rows that no longer
failed, and ``levels``, which read the partition's run (failed on its own
stale row). ``make check-flat`` passed in every mode at both corners (setup
+0.037 ns, hold +0.034 ns), ``make check-targets`` passed (scan-only wiring
4.64% and 3.97%, hold buffers 1.66% and 1.86%, IR 1.476%), and so did
``make check-scan``. The kit's density rules and stricter antenna deck were
not run.
