eaves_recon: second pass from the tree to GDS
=============================================

After the first sign-off (``recon-route-1``) the tree, route and finish stages
ran again with three changes:

* each bank gets a clock buffer of its own (``bank_clock_buffer0`` to ``3``)
  beside its clock pins, driven from the parent of the nearest leaf buffer
  of the free branch,
* the tree stage runs ``repair_design`` with 20% of every slew and
  capacitance limit in hand, the route stage once more on the global routes
  with 10%, and
* hold repair in the tree stage keeps 0.1 ns in hand, and 0.05 ns on the
  global routes.

The banks' nearest leaves with a parent that has room still lie 71 to 553 um
away for ``u_bank1`` and ``u_bank3``, so the parent net now runs that far::

  [INFO FLW-0050] u_bank3.u_macro clocked by bank_clock_buffer3, beside clkbuf_leaf_67_clk_core_regs 553 um away

Electrical repair found the BIST address nets in the tree stage::

  [INFO RSZ-0034] Found 7 slew violations.
  [INFO RSZ-0038] Inserted 6 buffers in 7 nets.

and hold repair grew from 176 to 285 buffers (4,654 um2, 1.2% of the cell
area). Global routing again had no overflow. Detailed routing ended with no
marker, and one net broke the antenna rule and was mended with one diode and
a second detailed route. The stage took 680 s and 2.1 GB at 4 threads.

Result
------

Figures are the flow's own, with the kit's extraction rules and the nominal
capacitance taken 12% up for the slow corner and down for the fast one.

=================================== ============ ============
figure                              first pass   second pass
=================================== ============ ============
setup slack, slow, tree             +0.054 ns    +0.059 ns
hold slack, fast, tree              +0.050 ns    +0.100 ns
setup slack, slow, global route     -0.048 ns    +0.007 ns
global-route overflow               0            0
router markers                      0            0
setup slack, slow, extracted        +0.317 ns    +0.337 ns
setup slack, fast, extracted        +1.236 ns    +1.257 ns
hold slack, slow, extracted         +0.108 ns    +0.149 ns
hold slack, fast, extracted         -0.046 ns    +0.013 ns
hold buffers                        2,874 um2    4,654 um2
standard-cell area                  389,657 um2  391,613 um2
utilization                         48.4%        48.6%
=================================== ============ ============

The worst hold path is now at ``u_bank0.u_macro/A_BIST_ADDR[4]`` (+0.013 ns
at the fast corner). ``scripts/check_floorplan.tcl`` on the final database
passes every check but utilization (48.6% against 52.0 +/- 3.0%). The tree
and the repairs added 6.8% of area to the placed cells, not the 15% that the
floorplan allowed for.

The GDS is streamed with absolute LEF paths, and every routing via of the
technology LEF that the DEF places is in the GDS (``Via3_XY: 8666 in the
DEF, 8666 in the GDS``). The abstract and the slow, fast and typical timing
views for the top are written from the final database, each corner in a
session of its own with its extracted parasitics, from constraints without
``set_driving_cell``.

Sign-off
--------

A whole sign-off run on this pass failed on two checks only::

  FAIL  electrical   33 of 37 items passed, 78 s
          fail slew/func/slow_1p08V_125C: 16 pins over; worst u_bank0.u_macro/A_BIST_ADDR[8] 0.6538 ns (at most 0.5952)
  PASS  slack        84 of 84 items passed, 79 s
  SIGNOFF FAIL eaves_recon (not signed off): 27 passed; failed: gatesim, electrical

Sign-off read +0.511 ns of setup and +0.025 ns of hold. The slew misses are
the BIST address and control pins of the banks. Each net runs about 440 um
from a ``sg13g2_buf_2`` to two banks, and extracted it carries 0.15 pF, about
0.29 fF/um against the estimate's 0.17, so repair with 20% in hand did not
see it. ``gatesim`` failed as in the first pass, on the top's kernel SRAM
assertion.
