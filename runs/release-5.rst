Release 1.0: make signoff from a clean checkout
===============================================

Release 1.0 is built from commit 497f79c. ``make signoff
SIGNOFF_FLAGS=--record`` was run on a fresh clone of that commit with an
empty build folder and the Makefile's 4 threads. It took 1 hour 42 minutes
(00:32 to 02:14) and ended without an error, so every step passed::

  SIGNOFF PASS eaves_recon: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS eaves_dhr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
  reset_x_check: PASS on RTL
  reset_x_check: PASS on netlists build/eaves_dhr/synth.v and build/eaves_recon/synth.v
  scan_flush: PASS partition
  scan_flush: PASS top
  check_targets: PASS

``lock`` is not applicable in a clone outside the project's work area, and
``record`` only writes the figures with ``--record``. The figures were
written to ``runs/signoff.csv`` there and committed from it. ``signoff run
--release`` was then run on both levels in the same build, each with its own
``--out``::

  SIGNOFF PASS eaves_recon: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS eaves_dhr: 30 passed; not applicable: lock, frozen, rebuilt, faults

with ``record`` passing at both levels against the figures just written.

=================== ============================================== ===================
step                result                                         time
=================== ============================================== ===================
partition to GDS    0 router markers, the ECO found nothing to do  route 10 min
top to GDS          0 router markers, the ECO ends with no miss    route 9 min, ECO 10
                    after three rounds
hand-off views      every mode's SDC read back with equal slacks,  under 2 min
                    26 files in the manifest
``eaves_recon``     SIGNOFF PASS                                   DRC 9 min
``eaves_dhr``       SIGNOFF PASS                                   DRC 19 min
check-reset         PASS on RTL and both netlists
check-scan          PASS, partition and top
check-flat          PASS in every mode at both corners
check-targets       PASS
=================== ============================================== ===================

Figures
-------

=================================== =================== ===================
figure                              ``eaves_recon``     ``eaves_dhr``
=================================== =================== ===================
setup slack, worst mode and corner  +0.282 ns           +0.156 ns
hold slack, worst mode and corner   +0.050 ns           +0.067 ns
cell area                           386,024 um2         278,761 um2
utilization, routed                 52.2%               53.2%
die area                            1,354,650 um2       6,856,361 um2
port skew of ``clk_core``, slow     0.136 ns            0.099 ns
clock slew, typical corner          44.0 ps             81.6 ps
power at the workload               15.55 mW            78.38 mW
static IR drop at the workload      0.035%              0.482%
DRC markers, LVS                    0, clean            0, clean
=================================== =================== ===================

``make check-flat`` timed the whole hierarchy at +0.124 ns of setup (func
and mbist, slow) and +0.049 ns of hold (func and mbist, fast).
``make check-targets`` found hold buffers at 1.62% and 1.08% of the cell
area, scan-only wiring at 4.64% and 3.84% of the signal wiring, and an IR
drop of both levels of 1.463% against 2.0% at 1.25 times the BIST load,
which is the larger (the partition's 0.104% against its share of 0.6%, the
top's 1.359% against its share of 1.0%).

What is open
------------

- The top's share of the IR drop is over the 1.0% that the specification
  gives it, while the sum of both levels passes.
- The partition's flop skew is 0.257 ns, 7 ps over the 0.25 ns aimed at.
- The kit's antenna deck without credit for a diode that a later metal
  joins finds 25 gates behind the north row's input pins at ratios of 201
  to 337 against 200 (run record ``closure-2``).
- The kit's density rules were not run, since the blocks carry no fill.
