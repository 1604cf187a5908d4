Release 1.2: make signoff from a clean checkout
===============================================

Release 1.2 is release 1.1 with the kernel SRAM read ECO on its top (record
``eco-kernel-read-1``). ``make signoff SIGNOFF_FLAGS=--record`` was run on a
fresh clone of commit 7ac284e with an empty build folder and the Makefile's
4 threads. It ran from 10:50 to 14:36 (3 h 46 min) and ended with an error,
explained below. It built both levels from their sources to GDS,
signed off the top as built in the background, ran the ECO on the top's
routed database, wrote the hand-off views from the ECO's top, signed off the
partition and the ECO's top, and ran the project's own checks on the ECO's
databases.

::

  SIGNOFF PASS eaves_recon: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS eaves_dhr-eco: 30 passed; not applicable: lock, rebuilt, faults, record
  reset_x_check: PASS on RTL
  reset_x_check: PASS on netlists build/eaves_dhr/synth.v and build/eaves_recon/synth.v
  scan_flush: PASS partition
  scan_flush: PASS top
  FLAT PASS in func, shift, capture and mbist at the slow and fast corners,
    with the ECO's bounds (setup at least +0.150 ns, hold at least +0.022 ns)
  check_targets: PASS

``lock`` is not applicable in a clone outside the project's work area, and
``record`` only writes the figures with ``--record``. The figures were
written to ``runs/signoff.csv`` there (rows ``eaves_recon`` and
``eaves_dhr-eco``) and committed from it.

The target itself did not end cleanly, for a fault of its own recipe. It
started the top's own sign-off (``signoff/eaves_dhr.toml``, without a
record) in the background before the partition's run had written its report,
so that run's LVS found no report to take the partition's LVS from::

  ERROR lvs          11 of 12 items passed, 402 s
        error inside/eaves_recon: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Its DRC, with the kit's extra decks, then ran beside the ECO's and, after
that had finished, one extra deck still ran at full CPU for over an hour
where it takes about three minutes alone. The run was stopped by hand at
14:05, so the target ends with a failure. The partition's and the ECO's runs
were not affected. The own checks listed above were run by hand in the same
build, with the same make targets, while the top's run was in its DRC, and
passed. The target then ran them again itself, and they passed again. The
top's run was then
repeated alone in the same build (``--out build/release/eaves_dhr-start``)
and passed, with its ``record`` check against release 1.1's rows::

  SIGNOFF PASS eaves_dhr: 30 passed; not applicable: lock, frozen, rebuilt, faults

The Makefile now runs the top's own sign-off after the partition's and
before the ECO, one run at a time. That order has not yet been run from a
clean checkout.

``signoff run --release`` was then run on the partition and the ECO's top in
the same build, each with its own ``--out``::

  SIGNOFF PASS eaves_recon: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS eaves_dhr-eco: 31 passed; not applicable: lock, rebuilt, faults

with ``record`` passing on both against the figures just written.

=================== ============================================== ===================
step                result                                         time
=================== ============================================== ===================
partition to GDS    as in ``release-6``, netlist for netlist       route 17 min
top to GDS          as in ``release-6``: DEF and netlist equal     route 10 min, ECO 23
                    byte for byte
kernel read ECO     12 buffers added, 20 read buffers and one tree 6 min
                    buffer sized up, 3 diodes, 68 nets released,
                    0 router markers, 0 antenna violations
hand-off views      every mode's SDC read back with equal slacks,  under 3 min
                    26 files in the manifest, the top's from the
                    ECO
``eaves_recon``     SIGNOFF PASS
``eaves_dhr-eco``   SIGNOFF PASS, ``frozen`` and every goal
                    passing
=================== ============================================== ===================

The ECO's database, DEF and netlist equal those of the trial run in the
working tree before the clone, so the trial's final-netlist simulations
(record ``test-final-4``) and its antenna probe hold for this build.

Figures
-------

=================================== =================== ===================
figure                              ``eaves_recon``     ``eaves_dhr-eco``
=================================== =================== ===================
setup slack, worst mode and corner  +0.280 ns           +0.239 ns
hold slack, worst mode and corner   +0.040 ns           +0.076 ns
flat setup / hold, worst            \-                  +0.236 / +0.022 ns
cell area                           386,812 um2         279,833 um2
utilization, routed                 52.3%               53.4%
die area                            1,354,649 um2       6,856,361 um2
clock skew over all registers, slow 0.229 ns            0.287 ns
port skew of ``clk_core``, slow     0.104 ns            0.153 ns
clock slew, typical corner          45.3 ps             81.0 ps
power at the workload               15.60 mW            78.61 mW
static IR drop at the workload      0.037%              0.162%
DRC markers, LVS                    0, clean            0, clean
=================================== =================== ===================

``make check-targets`` found hold buffers at 1.66% and 1.16% of the cell
area, scan-only wiring at 4.64% and 3.90% of the signal wiring, and an IR
drop of both levels of 0.568% against 2.0% at 1.25 times the BIST load::

  check_targets: eaves_recon: workload 15.6 mW, BIST 37.3 mW, drop 0.037% x 2.99 = 0.112% (split 0.6%)
  check_targets: eaves_dhr: workload 78.6 mW, BIST 177.1 mW, drop 0.162% x 2.82 = 0.456% (split 1.0%)
  check_targets: IR drop of both levels 0.568% against 2.0%

The flat check's bounds were seen to fail on release 1.1's netlists, which
they are meant to reject: ``FLAT FAIL func slow: setup 0.020 ns ... setup
slack under 0.150 ns``, and with a hold bound of 0.023 ns, ``FLAT FAIL func
fast: ... hold slack under 0.023 ns``.

What is open
------------

- The kit's density rules were not run, since the blocks carry no fill.
- The top still gives each flop without a reset its own tie cell.
- The global router's TopMetal2 ceiling at the top (record ``top-groute-1``).
