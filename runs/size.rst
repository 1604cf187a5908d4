Size at first synthesis
=======================

We counted cells at the first synthesis of the full-size RTL and then chose
``CORDIC_ITERATIONS``, the sizing parameter that the plan allows from 10 to 14.
The plan expects about 17,000 cells a partition and 14,000 at the top.

With 12 iterations, a hierarchical synthesis of the partition alone (the
partition's own check, without the mapper's buffers) gave 19,455 cells, of
which the two CORDICs took 7,168 against the 4,800 of the plan. The butterfly
with its four multipliers took 6,800, the write queues 2,416, control and
addressing 1,490 and the port registers 869. The flow's synthesis of the same
RTL gave 23,332 cells with the mapper's buffers. Each iteration costs about 300
cells a CORDIC, so the count nearest 17,000 in the allowed range is 10, and the
design uses 10.

=================== ============== =========== ===========================
level               iterations     cells       of which buffers
=================== ============== =========== ===========================
eaves_recon         12             23,332      about 3,900
eaves_recon         10             22,021      1,825
eaves_dhr (top)     10             12,926      920
=================== ============== =========== ===========================

The last two rows are ``make eaves_dhr-synth`` at commit 59b0321
(``build/<level>/reports/synth_cells.txt``), standard cells only, without the
SRAMs and the partitions. The partition stays about 3,000 cells over the plan
even at 10 iterations. The top is about 1,100 under its plan. The whole engine
holds about 101,000 cells against the planned 82,000. No logic was added or
removed to move the count.
