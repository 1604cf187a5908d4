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
func    +0.236 / +0.227 ns        +0.615 / +0.022 ns
shift   +0.236 / +0.228 ns        +0.615 / +0.062 ns
capture +0.236 / +0.227 ns        +0.615 / +0.062 ns
mbist   +0.236 / +0.227 ns        +0.615 / +0.022 ns
======= ========================= =========================

``make check-flat`` holds these to the ECO's own bounds, setup at least
+0.150 ns and hold at least release 1.1's +0.022 ns. In the flat session
``clk_core`` reaches its sinks 2.457 to 3.188 ns after the port at the slow
corner (1.014 to 1.326 ns at the fast corner), the partitions' flops
included. The worst setup path in every mode is now the TAP's output to
``jtag_tdo``, timed against the test port's budget. The worst hold path in
func and mbist lies inside each partition, from a queue register to its
bank's data pin, as in release 1.1. In shift and capture it is a scan hop in
the combiner's product stage (+0.062 ns, +0.067 ns in release 1.1). The ECO
changed neither its cells nor their clock buffers, but they stand in the rows
beside the upper SRAM's pins, where the router also moved neighbouring wires
(sign-off counts 83 nets routed again, against the 68 that the ECO released).
That cause was not traced further. The upper kernel
SRAM's reads, +0.020 ns in release 1.1, are no longer among the worst paths.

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
``eaves_recon`` 15.6 mW        37.3 mW      0.037%         0.112%       0.6%
``eaves_dhr``   78.6 mW        177.1 mW     0.162%         0.456%       1.0%
both                                                       0.568%       2.0%
=============== ============== ============ ============== ============ ==========

The scaled drop is the workload's drop times 1.25 times the ratio of the
BIST power to the workload's. Each level is within its share. The top's
worst point is still the strip's west end, 1.77 mm from the strip's tap, but
with TopMetal2 straps 30 um wide it drops 1.94 mV at the workload, where
release 1.0's 8 um straps gave 5.73 mV.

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
