make signoff from a clean checkout, closure round 1
===================================================

``make signoff`` was run on a fresh clone of commit 8041324 with an empty
build folder, an empty HOME and the Makefile's 4 threads, beside the
session's own build of the same commit. It took 1 hour 58 minutes
(7,081 s) and failed at its end, as it must while any check fails::

  make: *** [Makefile:254: signoff] Error 1

=================== ========================================= ===============
step                result                                    time
=================== ========================================= ===============
partition to GDS    0 router markers, ECO found nothing to do route 12.8 min
top to GDS          0 router markers; ECO ends with no miss   route 15.7 min,
                                                              ECO 8.8 min
``eaves_recon``     SIGNOFF FAIL: 27 passed; goals, record
``eaves_dhr``       SIGNOFF FAIL: 22 passed; clocks and       DRC 21.8 min
                    stale pending rows
check-reset         PASS on RTL and both netlists
check-scan          PASS, partition and top
check-flat          PASS in every mode at both corners
check-targets       PASS
=================== ========================================= ===============

Both levels came out as in the session's build: every figure of both
sign-off runs was equal (top setup +0.072 ns, hold +0.050 ns, cell area
281,120 um2; partition +0.313 ns and +0.057 ns, 386,017 um2)::

  SIGNOFF FAIL eaves_recon (not signed off): 27 passed; failed: goals, record; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF FAIL eaves_dhr (not signed off): 22 passed; failed: antenna, drc, slack, clocks, electrical, levels, goals; open: record; not applicable: lock, frozen, rebuilt, faults

The clone was taken before this round's figures were written to
``runs/signoff.csv`` and before the pending rows that no longer failed were
removed. Its ``record`` failures are those figures, and its ``goals``,
``antenna``, ``drc``, ``slack`` and ``electrical`` failures are each only
the item that names such a row; ``levels`` at the top read the partition's
verdict. The one miss of the design is the top's port skew::

  fail port_skew/func/slow_1p08V_125C/clk_core: 0.60107 ns (at most 0.5), u_height_packer.u_output_stage.skid_data[1]$_DFFE_PP_/CLK at 3.442, mean 2.841; 22 of 88 port registers over

A trial after this run widened the height packer's guide to the whole band
at the notch's corner, to give the tree's leaf buffers room beside their
sinks. At the tree stage the packer's leaf buffers stood 41 to 338 um from
their sinks' centre, against 41 to 227 um before, so it was dropped.
