eaves-dhr results
=================

These are the results of release 2.0, run ``release-8`` in the table of runs:
one ``make signoff`` from a clean clone of commit 67ec6d1, which built both
levels from their sources to GDS at 4 threads, ran ``signoff run`` on the
partition and then on the top, and ran the project's own checks and the
final-netlist simulations of the test procedures on that build. Release
1.2's results are in run record ``release-7``.

Timing
------

Sign-off times each level flat from its own routed database, with extracted
parasitics at each corner and 5% OCV, in the four modes of the constraints.
The top reads each partition as a black box through its timing views. The
tables below are generated from the two sign-off reports.

.. include:: results_tables.rst

``make check-flat`` times the whole hierarchy in one session (the top's
netlist with the four partition netlists and every level's parasitics), which
is what the views stand in for.

======= ========================= =========================
mode    slow corner, setup / hold fast corner, setup / hold
======= ========================= =========================
func    +0.120 / +0.138 ns        +0.762 / +0.032 ns
shift   +0.353 / +0.249 ns        +0.762 / +0.065 ns
capture +0.120 / +0.249 ns        +0.762 / +0.065 ns
mbist   +0.120 / +0.138 ns        +0.762 / +0.032 ns
======= ========================= =========================

``make check-flat`` holds these to release 2.0's bounds, setup at least
+0.150 ns and hold at least release 1.2's +0.022 ns. Hold passes, and setup
fails in func, capture and mbist at the slow corner, which is listed as
pending (``check_flat``). The worst setup path is ``scan_in[1]`` into the
first flop of chain 1 in ``u_recon0`` and ``u_recon2``
(``u_cordic1.y[2][35]``), timed at 10 ns with the port's 5 ns input budget:
a hold delay cell at the partition's pin and six buffers inside the
partition take it to a flop far from the pin, +0.120 ns. The top's own
sign-off, which reads the partition through its timing view, gives that pin
+0.607 ns, so the view under-states the path inside the partition by about
0.5 ns; the cause was not traced. In the flat session ``clk_core`` reaches
its sinks 2.475 to 3.257 ns after the port at the slow corner (1.023 to
1.370 ns at the fast corner), the partitions' flops included.

Static IR drop
--------------

Sign-off measures each level's drop at the workload's power. Its limit
applies at 1.25 times the larger of the workload and an all-macro BIST run,
and the levels' drops add, so ``make check-targets`` scales each level's
figure by the larger load and sums the two against 2% (the specification's
shares are 0.6% inside a partition and 1.0% from the taps to the partition
pins and the top's cells).

=============== ============== ============ ============== ============ ==========
level           workload power BIST power   drop, workload scaled drop  share
=============== ============== ============ ============== ============ ==========
``eaves_recon`` 15.6 mW        37.3 mW      0.070%         0.208%       0.6%
``eaves_dhr``   78.7 mW        177.2 mW     0.187%         0.527%       1.0%
both                                                       0.735%       2.0%
=============== ============== ============ ============== ============ ==========

The scaled drop is the workload's drop times 1.25 times the ratio of the
BIST power to the workload's. Each level is within its share. Both drops
rose against release 1.2 (0.037% and 0.162% at the workload); the cause was
not traced.

Test
----

No ATPG tool is installed, so no fault-coverage figure is claimed. The scan
results show that every chain shifts at its traced length, that the
comparator flags exactly the copy whose chain differs, and that the
port-capture patterns reach the partitions' ports. The BIST results show a
full March C- run on all 18 SRAMs that passes on good memories and names the
macro that holds a planted stuck cell.

=============================================== ============= ==========================================
test                                            delays        result
=============================================== ============= ==========================================
flush of every chain (copies 0 to 3 on          none          every chain at its traced length (1,331,
``scan_out[1:0]``, the top's chains with each                 1,332, 929, 929), 0 bad cycles
copy)
comparison patterns with comparison on          none          SCAN_STATUS ``0000``
one flop of copy 2's chain 0 held               none          SCAN_STATUS ``0100``
port-capture patterns (SCAN_SELECT ``0x8 + k``) none          42 to 46 port bits captured a copy, a held
                                                              input changes its copy alone
March C- on all 18 SRAMs                        none, slow,   MBIST_STATUS ``00001``
                                                fast, typ
a stuck cell planted in one of four macros      none, and     the planted macro's flag alone
                                                each corner
                                                for one
=============================================== ============= ==========================================

The runs, the annotation and what it leaves out are in the run records
``test-final-1`` and ``test-final-3``.
