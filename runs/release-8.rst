Release 2.0: make signoff from a clean checkout (release-8)
============================================================

Release 2.0 builds release 1.2's RTL with spare cells and decap cells in
both levels, shared ties at the top, and the kernel SRAM read fix of
release 1.2 built into the top's own place and tree stages (run records
``spares-1``, ``decap-fill-1``, ``top-ties-1`` and ``kernel-read-flow-1``).
The RTL, the testbench and the test cases are release 1.2's.
``make signoff SIGNOFF_FLAGS=--record`` was run on a fresh clone of commit
67ec6d1 with an empty build folder and the Makefile's 4 threads, starting at
19:04. It built both levels from their sources to
GDS, ran ``signoff run`` on the partition and then on the top, wrote the
hand-off views and the decap report, and ran the project's own checks and
the final-netlist simulations of the test procedures, in that order.

When this record was written the run had built both levels (the partition's
ECO stage found nothing to repair, the top's ended with no violation) and
given::

  SIGNOFF PASS eaves_recon: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and the top's sign-off run was in progress. The top's final DEF and netlist
equal those of a build in the working tree from the same commit, whose
sign-off run passed::

  SIGNOFF PASS eaves_dhr: 30 passed; not applicable: frozen, rebuilt, faults, record

The final-netlist simulations were started beside the run on its netlists
(``make sim-final SIM_FINAL=build/sim_final_early``). While the sign-off
runs were in progress the clone was moved to commit 525b8cb, which changes
only ``scripts/scan_flush.py`` (spare flops are on no chain by design) and
no input of any stage.

Two earlier clean runs of this release were stopped, and each stop led to a
change of the flow:

- The first (commit 74a0456) had the decaps in the route stage's fill. The
  top's ECO stage then made no progress in its detailed routing for 35
  minutes (run record ``decap-fill-1``). The decaps moved to the finish
  stage (commit 10106e7).
- The second (commit 10106e7) was stopped when a sign-off run of the same
  top in the working build had failed on two items::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_jtag_tck/X 16 (at most 8)
    fail setup_slack_ns: 0.14839 (at least 0.15)

  The tree builder had given TCK's root 16 buffers, and the TDO flop's
  clock inverter shared a leaf with TAP flops 1.5 mm away. The tree stage
  now splits any clock net over 8 sinks and drives the TDO clock inverter
  from TCK's root net (commit 67ec6d1). Every other item of that run
  passed, DRC and LVS of the top with its decaps among them.

Figures
-------

================================== =================== ===================
figure                             ``eaves_recon``     ``eaves_dhr``
================================== =================== ===================
setup slack, worst mode and corner +0.287 ns           +0.371 ns (working
                                                       build, same database)
hold slack, worst mode and corner  +0.057 ns           +0.057 ns (same)
power at the workload              15.61 mW            78.72 mW (same)
cell area, routed                  391,337 um2         273,646 um2
utilization, routed                52.9%               52.2%
spare clusters, cells              24, 240             20, 200
decap cells, area                  26,868, 313,561 um2 16,367, 188,327 um2
tie cells                          613                 446
================================== =================== ===================

What is open
------------

- The top's utilization, 52.2% against 54 +/- 1% (pending row
  ``top_utilization``, run record ``top-ties-1``).
- The rest of this run: the top's sign-off, the hand-off views, the decap
  report, the own checks and the final-netlist simulations, and
  ``signoff run --release`` on both levels.
