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
360 um, y 158 to 178 um).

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
