eaves-dhr results
=================

These are the results of release 1.0, run ``release-5`` in the table of runs:
one ``make signoff`` from a clean clone of commit 497f79c, which built both
levels from their sources to GDS at 4 threads and ran ``signoff run`` on each
level and the project's own checks. The final-netlist simulations of the test
procedures ran on the netlists of the same build (run record
``test-final-2``).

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
func    +0.124 / +0.187 ns        +0.577 / +0.049 ns
shift   +0.177 / +0.271 ns        +0.577 / +0.069 ns
capture +0.177 / +0.271 ns        +0.577 / +0.069 ns
mbist   +0.124 / +0.187 ns        +0.577 / +0.049 ns
======= ========================= =========================

In the flat session ``clk_core`` reaches its sinks 2.466 to 3.223 ns after
the port at the slow corner (1.020 to 1.357 ns at the fast corner), the
partitions' flops included.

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
``eaves_recon`` 15.5 mW        37.2 mW      0.035%         0.104%       0.6%
``eaves_dhr``   78.4 mW        176.9 mW     0.482%         1.359%       1.0%
both                                                       1.463%       2.0%
=============== ============== ============ ============== ============ ==========

The scaled drop is the workload's drop times 1.25 times the ratio of the
BIST power to the workload's. The sum passes, but the top's own part is
over its 1.0% share, which is listed as open.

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
``test-final-1`` and ``test-final-2``.
