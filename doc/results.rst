eaves-dhr results
=================

These are the results of release 2.2, run ``release-22`` in the table of
runs: one ``make signoff`` from a clean clone of commit 3dedd7c, which built
both levels from their sources to GDS at 4 threads, ran ``signoff run`` on
the partition and then on the top, and ran the project's own checks and
the final-netlist simulations of the test procedures on that build.
Release 2.1's results are in run record ``release-19`` and release 2.0's in
``release-11``.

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
func    +0.263 / +0.148 ns        +0.768 / +0.053 ns
shift   +0.299 / +0.261 ns        +0.768 / +0.074 ns
capture +0.263 / +0.261 ns        +0.768 / +0.074 ns
mbist   +0.263 / +0.148 ns        +0.768 / +0.053 ns
======= ========================= =========================

``make check-flat`` holds these to release 2.0's bounds, setup at least
+0.150 ns and hold at least release 1.2's +0.022 ns, and both pass. The
worst setup path lies in the top's combiner, from
``u_combiner.u_difference_stage.out_data[0]`` to
``u_combiner.u_partial_stage.out_data[46]``. The worst hold path is
``u_recon0/g_port[0].u_queue.entry_data[0][0]`` into a pin of ``u_bank0`` at
the fast corner. In the flat session ``clk_core`` reaches its sinks 2.495
to 3.307 ns after the port at the slow corner (1.032 to 1.370 ns at the
fast corner), the partitions' flops included.

In capture mode the check also requires a timed path from ``scan_enable``
to each of the 12,496 scan flops, and finds one to each. At the slow
corner the least slack of these paths is +0.612 ns, into the fabric's
``u_ahb_bridge.fabric_write_data[15]``, and +0.732 ns inside a copy
(``u_recon0/read_register[13]``, measured on the same netlists in run
``preview-22``).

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
``eaves_recon`` 15.7 mW        37.4 mW      0.068%         0.203%       0.6%
``eaves_dhr``   79.1 mW        177.6 mW     0.182%         0.510%       1.0%
both                                                       0.714%       2.0%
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

Antennas
--------

Sign-off's antenna item uses ``check_antennas``, which sees an SRAM or a
partition only through its LEF, so it misses the macro's own wire and
gates behind a pin. ``make check-antenna`` runs the kit's antenna deck on
each level's final GDS, macros included, changed so that a diode or a
driver counts only from the metal that joins it. It finds no ratio over
200 at either level (run on ``release-22``'s GDS with the script of commit
764c80b, since the run's own step failed on a path fault of the script). Every pin of an SRAM or a partition has a diode
beside it, and so has every gate that one of them drives: 1,110 diodes in
the partition (with its 94 input pins) and 1,381 at the top. On release
2.1's partition the same check found two bank nets over the limit (run
record ``antenna-macro-1``).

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
``test-final-1`` and ``test-final-8``. The annotated runs leave the spare
cells out of the SDF (``test-final-6``).
