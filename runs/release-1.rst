make signoff from a clean checkout
==================================

``make signoff`` was run once on a fresh clone of commit 4665a41, with an
empty build folder and the Makefile's 4 threads. It rebuilt both levels from
the RTL to GDS, wrote the hand-off views, ran ``signoff run`` on each level
and then the project's own checks. It took 2 hours 21 minutes on 15 cores
shared with other runs, and the target failed at its end, as it must while
any check fails::

  check-targets FAILED
  make: *** [Makefile:245: signoff] Error 1

================== ================================ =====================
step               result                           time
================== ================================ =====================
partition to GDS   routed clean                     20 min (route 13.5)
top to GDS         20 router markers, 66 antennas   75 min (route 69)
``eaves_recon``    SIGNOFF PASS, 29 checks          partition's sign-off
``eaves_dhr``      SIGNOFF OPEN, 21 passed, 9 open  15 min
check-reset        PASS on RTL and both netlists
check-scan         PASS, partition and top
check-flat         FAIL in every mode
check-targets      FAIL: IR drop, scan-only wiring
================== ================================ =====================

The two levels came out as in the session's own build: the top's cell area
was 260,952.45 um2 in both, and the ``record`` check of each sign-off run
found its figures within 2% of ``runs/signoff.csv``. The top's open checks
were the nine of ``signoff-top-1`` with the same figures (setup -2.362 ns at
``scan_out[2]``, hold -1.630 ns in shift, VSS drop 4.14%), and so were the
own checks of ``checks-3``::

  SIGNOFF PASS eaves_recon: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF OPEN eaves_dhr (not signed off): 21 passed; open: crossings, routing, antenna, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, faults
  FLAT FAIL func slow: setup -2.246 ns, hold 0.268 ns
  check_targets: IR drop of both levels 11.802% against 2.0%
  check_targets: FAIL eaves_recon: scan-only wiring is 6.00% of the signal wiring, against 5.0%

Nearly half the time went into the top's detailed route, which spent 64
iterations on the congestion at the arm's west edge. The arm's new floorplan
(run record ``top-groute-4``) removes that congestion.
