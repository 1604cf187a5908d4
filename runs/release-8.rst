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

The run built both levels (the partition's ECO stage found nothing to
repair, the top's ended with no violation) and gave::

  SIGNOFF PASS eaves_recon: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS eaves_dhr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

with every goal of both configurations passing (the top's setup +0.371 ns
against +0.150, hold +0.057 ns against +0.050, power 78.72 mW against
80.19). ``lock`` is not applicable in a clone outside the project's work
area. The top's final DEF and netlist equal those of a build in the working
tree from the same commit byte for byte. The hand-off views and the decap
report were written, and::

  reset_x_check: PASS on RTL
  reset_x_check: PASS on netlists build/eaves_dhr/synth.v and build/eaves_recon/synth.v
  scan_flush: PASS partition

The run's own checks then gave::

  scan_flush: PASS top
  FLAT FAIL func slow: setup 0.120 ns, hold 0.138 ns (propagated clocks; paths in build/checks/flat/func_slow.txt) setup slack under 0.150 ns
  FLAT FAIL mbist slow: setup 0.120 ns, hold 0.138 ns ...
  FLAT FAIL capture slow: setup 0.120 ns, hold 0.249 ns ...
  FLAT PASS func fast: setup 0.762 ns, hold 0.032 ns ...
  check_targets: IR drop of both levels 0.735% against 2.0%
  check_targets: PASS

so the target ends with a failure on ``check-flat``. Flat hold (+0.032 ns)
is better than release 1.2's +0.022 ns, and every specification target
holds, but flat setup misses release 2.0's own bound of +0.150 ns by 30 ps
in func, capture and mbist. The path is ``scan_in[1]`` into the first flop
of chain 1 in ``u_recon0`` (and ``u_recon2``, +0.127 ns), ``u_cordic1.y[2][35]``,
at 10 ns with the port's 5 ns budget: five buffers and a hold delay cell
(0.743 ns) at the top, then ``scan_in_buffer1`` and five ``wire*`` buffers
inside the partition (1.47 ns) to a flop far from the pin. The top's own
sign-off reads the partition through its timing view and gives the same
pin +0.607 ns, so the view under-states the path inside the partition by
about 0.5 ns. That was not traced in this run. It stands as the pending row
``check_flat``.

``signoff run --release`` ran beside the run on both levels, each with its
own ``--out``::

  SIGNOFF PASS eaves_recon: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS eaves_dhr: 30 passed; not applicable: lock, frozen, rebuilt, faults

The final-netlist scan and BIST simulations passed on the run's netlists
(run record ``test-final-5``), started beside it. The run's own
``sim-final`` step was still running when this record was written. While the
sign-off runs were in progress the clone was moved to commit 525b8cb, which
changes only ``scripts/scan_flush.py`` (spare flops are on no chain by
design) and no input of any stage. The sign-off figures were written to
``runs/signoff.csv`` in the clone and committed from it.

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
setup slack, worst mode and corner +0.287 ns           +0.371 ns
hold slack, worst mode and corner  +0.057 ns           +0.057 ns
power at the workload              15.61 mW            78.72 mW
static IR drop at the workload     0.070%              0.187%
hold buffers (``check-targets``)   1.50%               0.83%
scan-only wiring                   4.43%               3.84%
flat setup / hold, worst           \-                  +0.120 / +0.032 ns
clock skew, all registers, slow    0.210 ns            0.315 ns
port skew of ``clk_core``, slow    0.106 ns            0.208 ns
clock slew, typical corner         49.7 ps             78.0 ps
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
- Flat setup +0.120 ns against release 2.0's +0.150 ns (pending row
  ``check_flat``), and the partition's timing view that under-states the
  ``scan_in`` path.
- The run's own ``sim-final`` step and the exit of the target.
- Against release 1.2 the static IR drop at the workload rose from 0.037%
  to 0.070% in the partition and from 0.162% to 0.187% at the top, and the
  top's clock skew from 0.287 to 0.315 ns and its port skew from 0.153 to
  0.208 ns. All are within their limits. The causes were not traced.
