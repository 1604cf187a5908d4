Release 2.1: make signoff from a clean checkout (release-19)
============================================================

This is the run that signs off release 2.1. Release 2.1 mends three RTL
faults of release 2.0 and times ``scan_enable`` into every scan flop in
capture mode (record ``mends-2.1``). To close that timing, both levels'
``scan_enable`` trees were rebuilt and the top's pin moved (record
``scan-enable-1``). The top's ECO routes in explicit router steps (record
``eco-stall-1``), and its last antenna rounds route with the router's own
schedule (record ``eco-antenna-1``).

``make signoff SIGNOFF_FLAGS=--record`` was run on a fresh clone of commit
6358fa6 with an empty build folder, an empty HOME and the Makefile's 4
threads, starting at 19:07. The run built both levels from their sources
to GDS, ran ``signoff run`` on the partition and then on the top, wrote the
hand-off views and the decap report, and ran the project's own checks, the
final-netlist simulations and the kernel SRAM reset check, in that order.

Verdicts
--------

The partition's ECO stage ended after one round. The top's ended after
three repair rounds and one antenna round::

  [INFO FLW-0070] routed database: 0 setup and 0 hold endpoints, 50 slew and 2 capacitance violators, 0 antenna violations, router markers 0
  [INFO FLW-0070] round 1: 0 setup and 1 hold endpoints, 36 slew and 0 capacitance violators, 10 antenna violations, router markers 1
  [INFO FLW-0070] round 2: 0 setup and 0 hold endpoints, 6 slew and 0 capacitance violators, 3 antenna violations, router markers 0
  [INFO FLW-0070] round 3: 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violators, 1 antenna violations, router markers 0
  [INFO FLW-0070] after the ECO: 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violators, 0 antenna violations, router markers 0

The top's ECO database equals that of run ``replay-19`` byte for byte, and
the partition's final netlist and DEF equal ``release-18``'s. The sign-off
runs gave::

  SIGNOFF PASS eaves_recon: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS eaves_dhr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

with every goal of both configurations passing. The top's goals::

  setup_slack_ns: 0.49287 (at least 0.15)
  hold_slack_ns: 0.080053 (at least 0.05)
  power_mw: 79.08 (at most 80.19)

``lock`` is not applicable in a clone outside the project's work area.

The project's own checks then gave::

  reset_x_check: PASS on RTL
  reset_x_check: PASS on netlists build/eaves_dhr/synth.v and build/eaves_recon/synth.v
  scan_flush: PASS partition
  scan_flush: PASS top
  FLAT PASS func slow: setup 0.300 ns, hold 0.171 ns (propagated clocks; paths in build/checks/flat/func_slow.txt)
  FLAT PASS capture slow: setup 0.300 ns, hold 0.247 ns (propagated clocks; paths in build/checks/flat/capture_slow.txt)
  FLAT PASS func fast: setup 0.766 ns, hold 0.046 ns (propagated clocks; paths in build/checks/flat/func_fast.txt)
  check_targets: IR drop of both levels 0.790% against 2.0%
  check_targets: PASS

and the other flat lines (shift, mbist, and capture at the fast corner)
passed too. In capture mode the flat check found a timed path from
``scan_enable`` to every one of the 12,496 scan flops. Flat setup is
+0.300 ns against +0.150, on a functional path inside each copy, and flat
hold +0.046 ns against +0.022.

The run's own ``sim-final`` step then passed::

  scan_flush: PASS top
  mbist_final: PASS without delays

and the last step passed::

  SRAM RESET PASS no asynchronous reset reaches 28 pins (312 bits) of 2 kernel SRAMs; 59 registers walked in 1.0 s, build/eaves_dhr/final.v

The target ended without a failure at 21:41, 2 hours 34 minutes after the
start.

``signoff run --release`` ran beside the run on both levels, each with its
own ``--out`` and after that level's ``--record`` sign-off had written
``runs/signoff.csv``::

  SIGNOFF PASS eaves_recon: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS eaves_dhr: 30 passed; not applicable: lock, frozen, rebuilt, faults

The sign-off figures were committed from the clone's ``runs/signoff.csv``,
and ``doc/results_tables.rst`` was written in the clone by ``make
results-tables RUN=release-19``.

Earlier runs of this release
----------------------------

- ``release-12`` to ``release-16`` were stopped (records ``eco-stall-1``
  and ``scan-enable-1``).
- ``release-17`` (commit ee9258f) was stopped during the partition's
  routing when the repeaters of ``scan-enable-1`` were added.
- ``release-18`` (commit 392e92b) built both levels and passed the
  partition's sign-off. A sign-off of its top beside it failed the antenna
  item on one net (record ``eco-antenna-1``), and the run was stopped.

Figures
-------

================================== =================== ===================
figure                             ``eaves_recon``     ``eaves_dhr``
================================== =================== ===================
setup slack, worst mode and corner +0.131 ns           +0.493 ns
hold slack, worst mode and corner  +0.078 ns           +0.080 ns
power at the workload              15.68 mW            79.08 mW
static IR drop at the workload     0.068%              0.209%
hold buffers (``check-targets``)   1.44%               0.86%
scan-only wiring                   4.71%               3.61%
flat setup / hold, worst           \-                  +0.300 / +0.046 ns
clock skew, all registers, slow    0.193 ns            0.286 ns
port skew of ``clk_core``, slow    0.111 ns            0.171 ns
clock slew, typical corner         52.9 ps             144.9 ps
cell area, routed                  395,066 um2         276,050 um2
utilization, routed                53.4%               52.7%
spare clusters, cells              24, 240             20, 200
decap cells, area                  26,563, 309,872 um2 16,165, 185,795 um2
tie cells                          609                 451
================================== =================== ===================

The partition's worst setup is a port budget path (``scan_out[0]`` from its
lockup latch, +0.131 ns at the slow corner), and its worst register path is
+0.607 ns, into ``u_butterfly.write_data1[31]``. The
top's clock slew at the typical corner rose from 91.0 ps in release 2.0 to
144.9 ps, within its limit, and its skew over all registers fell from
0.476 to 0.286 ns. Neither change was traced.

What is open
------------

- The top's utilization, 52.7% against 54 +/- 1% (pending row
  ``top_utilization``, run record ``top-ties-1``).
- The static IR figures are higher than release 1.2's, as in release 2.0
  (run record ``ir-trace-1``).
- The partitions' timing views understate how late ``scan_enable`` reaches
  a copy's far flops, so only ``make check-flat`` holds those paths. This
  was not traced.
- The annotated final-netlist simulations are not a step of ``make
  signoff``. They were run beside it, on netlists equal to this run's, and
  passed at every corner (run record ``test-final-7``).
