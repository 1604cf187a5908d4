eaves_dhr: first whole sign-off run
===================================

``signoff run signoff/eaves_dhr.toml`` was run on the routed top of run
``top-route-3`` and the partition of run ``recon-route-7``. The first run
ended in SIGNOFF FAIL with 19 checks passed. Two of its failures came from
the project's own files and were mended before the second run:

* gatesim failed all 24 runs from the all-ones start on the partition's
  write-queue assertions, which the top simulates as RTL and which were not
  yet armed on a reset. They now are, and gatesim passed 24 of 24 in a run of
  its own.
* levels failed because that change came after the partition's run, which
  was then repeated (SIGNOFF PASS, 29 checks).

The second run was made with ``--record``, and its figures are in
``runs/signoff.csv``. It ended in SIGNOFF OPEN with 21 checks passed, gatesim
(24 of 24) and levels among them, and what it still misses stands in
``signoff/pending``::

  SIGNOFF OPEN eaves_dhr (not signed off): 21 passed; open: crossings, routing, antenna, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record


================ ============================================================
check            miss
================ ============================================================
slack            setup -0.827 ns (``height_ready`` into the height packer),
                 ``scan_out[2]`` -2.36 ns outside shift, recovery -0.125 ns
                 at the TDO flop, hold -1.63 ns in shift at the AHB notice's
                 acknowledge synchronizer
clocks           port-register skew 0.66 ns against 0.5, clock slew 240 ps
                 against 150 at the typical corner
electrical       103 slew and 58 capacitance misses on long nets
routing          20 TopMetal1 shorts with VDD and 2 spacing misses at the
                 arm's west edge
antenna          66 nets, ratio up to 372 against 200
ir               VSS 4.14% against 1.0%
drc              one TM1.b spacing miss, one of the router's markers
lvs              one VDD to VSS short through the same markers
crossings        17 crossings without an entry (the copies' ``phase_data``,
                 and ``scan_lockup3`` to ``scan_out[3]``)
================ ============================================================

Passing checks include placement, grid, structure, bench, gatesim,
equivalence, RTL against netlist, constrained, exceptions, sdc, macros,
design, coverage, mutants, power, levels and goals. The first run had ended
in::

  SIGNOFF FAIL eaves_dhr (not signed off): 19 passed; failed: gatesim, crossings, routing, antenna, ir, drc, lvs, slack, clocks, electrical, levels, record

Most misses have one cause: the congestion at the arm's west edge, which
made the flow skip slew repair and antenna repair on the global routes and
left the router's markers. The IR drop on VSS sits in the strip, 1.7 mm from
the strip's tap; a second strap pair or tap there is the obvious next step.
