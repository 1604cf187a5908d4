eaves-dhr results
=================

These are the results of release 2.1, run ``release-19`` in the table of
runs: one ``make signoff`` from a clean clone of commit 6358fa6, which built
both levels from their sources to GDS at 4 threads, ran ``signoff run`` on
the partition and then on the top, and ran the project's own checks and
the final-netlist simulations of the test procedures on that build.
Release 2.0's results are in run record ``release-11``.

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
func    +0.300 / +0.171 ns        +0.766 / +0.046 ns
shift   +0.471 / +0.247 ns        +0.766 / +0.075 ns
capture +0.300 / +0.247 ns        +0.766 / +0.075 ns
mbist   +0.300 / +0.171 ns        +0.766 / +0.046 ns
======= ========================= =========================

``make check-flat`` holds these to release 2.0's bounds, setup at least
+0.150 ns and hold at least release 1.2's +0.022 ns, and both pass. The
worst setup path lies inside each copy, from ``u_control.mode_crop`` to
``u_butterfly.write_data1[31]``. The worst hold path is
``u_recon0/g_port[1].u_queue.count[1]`` into a pin of ``u_bank1`` at the fast
corner. In the flat session ``clk_core`` reaches its sinks 2.482 to
3.285 ns after the port at the slow corner (1.016 to 1.380 ns at the fast
corner), the partitions' flops included.

In capture mode the check also requires a timed path from ``scan_enable``
to each of the 12,496 scan flops, and finds one to each. At the slow
corner the least slack of these paths is +0.441 ns, into the fabric's
``u_ahb_bridge.fabric_write_data[28]``, and +0.583 ns inside a copy
(``u_recon0/read_register[13]``, measured on the same netlists in run
``preview-19``).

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
``eaves_recon`` 15.7 mW        37.4 mW      0.068%         0.202%       0.6%
``eaves_dhr``   79.1 mW        177.6 mW     0.209%         0.588%       1.0%
both                                                       0.790%       2.0%
=============== ============== ============ ============== ============ ==========

The scaled drop is the workload's drop times 1.25 times the ratio of the
BIST power to the workload's. Each level is within its share. Both drops
are higher than release 1.2's (0.037% and 0.162% at the workload). Run
record ``ir-trace-1`` traces that to the IR solver, not to the layout. The
solver cuts the merged Metal1 of a rail into strips at every shape edge,
and where a decap's finger and a logic cell's finger meet across a rail it
makes strips a few nanometres wide, which cut short stretches of rail off
the straps. With the decaps' supply pins taken off the net, which can only
remove metal, release 2.0's analysis gave 0.039% and 0.155%. The figures
above are the sign-off's own.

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
``scan_out[1:0]``, the top's chains with each                 1,332, 930, 930), 0 bad cycles
copy)
comparison patterns with comparison on          none          SCAN_STATUS ``0000``
one flop of copy 2's chain 0 held               none          SCAN_STATUS ``0100``
port-capture patterns (SCAN_SELECT ``0x8 + k``) none          38 to 65 port bits captured a copy, a held
                                                              input changes its copy alone
March C- on all 18 SRAMs                        none, slow,   MBIST_STATUS ``00001``
                                                fast, typ
a stuck cell planted in one of four macros      none, and     the planted macro's flag alone
                                                each corner
                                                for one
=============================================== ============= ==========================================

The runs, the annotation and what it leaves out are in the run records
``test-final-1`` and ``test-final-7``. The annotated runs leave the spare
cells out of the SDF (``test-final-6``).
