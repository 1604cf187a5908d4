eaves_recon: scan chains
========================

The scan stage (``make eaves_recon-scan``, ``flow/scan.tcl``) stitched the
2,659 scan flops of the placed partition into two chains. The flops are split
at the median x into a west and an east share, and each share is walked in
vertical strips 30 um wide, up one strip and down the next, from the outer
edge towards the middle. Each chain starts at a port buffer on
``scan_in[c]`` and ends in ``scan_lockup<c>`` (``sg13g2_dllrq_1``, RESET_B on
its own ``sg13g2_tiehi``), whose ``GATE_N`` is on the clock net of the chain's
last flop. A port buffer drives ``scan_out[c]``. The chain order is written to
``scan_chains.txt`` in the level's build folder, one line a flop.

From this stage on the flow reads ``constraints/eaves_recon/flow.sdc``, which
leaves ``scan_mode`` and ``scan_enable`` free, so that repair buffers both
nets and the chain hops get hold repair. Both test pins also got a port
buffer, since placement had skipped them while they were held by case
analysis.

Runs
----

The first run with the new constraints budgeted ``scan_mode`` like the other
boundary inputs, 6 ns outside the partition::

  Startpoint: scan_mode (input port clocked by clk_core)
  Endpoint: u_phase_output.out_data[13]$_DFFE_PP_
  ...
                                    -2.871   slack (VIOLATED)

``scan_mode`` is set before a test and held through it, so it has no share of
the top's cycle to give up. A false path from it left the three clock gates'
test enables unconstrained (``[ERROR FLW-0001] 3 endpoints are
unconstrained``), so the pin now has an input delay of 0. The worst path is
then ``scan_enable`` into the scan enables, through the buffer tree that
``repair_design`` built from ``sg13g2_buf_1`` cells. Sizing in the tree stage
takes that up.

======================================== ============= =============
figure                                   first run     this run
======================================== ============= =============
worst setup slack, slow, ideal clocks    -2.871 ns     -0.848 ns
worst path                               ``scan_mode`` ``scan_enable``
total negative slack                     -344.417 ns   -73.439 ns
worst hold slack, ideal clocks           -0.227 ns     -0.227 ns
chain lengths                            1,329, 1,330  1,329, 1,330
buffers added by repair                  542           542
standard-cell area                       370,707 um2   370,707 um2
======================================== ============= =============

``scripts/check_floorplan.tcl`` now follows a chain through buffers and delay
cells, and passed every check on the stage's database::

  scan chain count           pass   2 chains, want 2
  scan chain balance         pass   lengths 1329 1330, spread 0.08% against 1.0%
  check_floorplan eaves_recon: every check passed on build/eaves_recon/scan.odb

The stage took 22 s and 490 MB at 4 threads. The partition has no
synchronizer, so the exclusion of their stages was not exercised. Adding
``flow.sdc`` to the constraints folder made link, floorplan and placement run
again, and placement came out as before (+0.508 ns).
