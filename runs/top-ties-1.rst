Shared ties at the top, and the strip's height (top-ties-1)
===========================================================

Release 1.2's top gave each of its 1,645 flops without a reset a tie cell of
its own on ``RESET_B`` (1,649 tie cells in all, 11,968 um2, about two points
of the top's utilization), while the partition shared them. The top now
uses the partition's rule (``tie_sharing {8 25.0}``): after global
placement the tied pins are grouped along a spanning tree of their places,
up to 8 pins (the kit's fanout limit) within 25 um of one new tie cell, and
the old ties go. Nothing in the top's layout asked for another rule. The
spares' 400 inputs are tied the same way.

The place stage of the top, in the first trial build with spares and the
kernel read drivers (``topfull``, a scratch folder, the working tree of
this change)::

  [INFO FLW-0015] 20 spare clusters of 10 cells, 3701.4 um2
  [INFO FLW-0014] 2050 tie cells replaced by 445, each for up to 8 pins within 25.0 um (2048 cells removed)

================================== ================ ================
top                                release 1.2      release 2.0
================================== ================ ================
tie cells                          1,649            446
tie cell area                      11,968 um2       3,237 um2
tie cells before sharing           1,649            2,050
================================== ================ ================

The release 2.0 column is the final top of run ``release-8``. Its 446 tie
cells also tie the spares' 400 inputs, and 8,731 um2 of cells are
recovered.

The cell area that this recovers is more than the spares and the read
drivers add, so the top's routed utilization fell from 53.4% to 52.2%,
below the 54 +/- 1% of the floorplan targets.

The strip's height
------------------

The strip's 28 rows were set by routing where its east-west buses pass the
AHB pins, so the first thing to try was a strip one row lower, with every
place north of it following (the settings give them from the strip's top
edge, ``strip_rows``). Two trial builds ran side by side to global routing
on the same sources, the partition's views of this change and 4 threads
each, with only ``strip_rows`` different:

=================================== ================ ================
figure                              28 rows          27 rows
=================================== ================ ================
rows of the top                     523,930 um2      508,718 um2
utilization after the tree          51.1%            52.7%
global route overflow               0                1
=================================== ================ ================

At 27 rows the global router gave up after its 100 extra rounds::

  Metal5          479712         89058           18.56%             1 /  0 /  1
  Total          1087583        238243           21.91%             1 /  0 /  1
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

  violation type: Horizontal congestion
        srcs: net:carrier1_row\[0\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (3528.0000, 806.4000) - (3535.2000, 813.6000) on Layer -

The one overflowing edge is not in the strip. It lies on Metal5 inside the
east edge of ``u_recon1``, beside the top end of the wire column, where the
partition leaves Metal5 no horizontal capacity, and it carries a carrier
setting on its way from the register bank in the strip to ``u_recon3``. The
strip itself, at the AHB pins too, routed at 27 rows. Everything north of
the strip moves down by one row, while the router's grid of 7.2 um does
not, so that corner's edges fall differently against the column's top end,
which was already the top's most crowded place (see the settings). We did
not find a change there that we could justify within this release, so the
strip stays at 28 rows, and the top's utilization stands as a pending row
(``top_utilization``) with its figure and this cause.

What was not checked
--------------------

The 27-row trial stopped at global routing, so nothing is known of its
detailed routing at the AHB pins or of its timing after the tree. A strip of
26 rows, which would put the grid's alignment back within 0.36 um of the
28-row one, was not tried.
