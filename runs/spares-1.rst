Spare cells in the partition (spares-1)
=======================================

Release 1.2 has no spare cells, so any fix after tape-out needs every mask
again. This record covers the first build of the partition with spare
cells, the checks that the sign-off command and the floorplan script made on
it before the top was built, and the two faults that those runs found in the
first version of the placement step. The top's spares are covered by the
release record, which builds both levels with them.

How the spares are placed
-------------------------

The place stage (``flow/place.tcl``) puts one cluster of ten cells at each
point of a grid over each region that the settings give
(``spare_regions``), before global placement, so the placer works around
them. A cluster lies in the row nearest its grid point, clear of the macro
halos, the keep-outs (``spare_keepouts``, the pin band in the partition and
the wire column at the top) and the hard placement blockages. Its cells are
``spare_NN_KIND``, fixed and dont_touch from there on, with every input tied
low and every output open. The flop's clock is tied low like its other
inputs, and the scan stage keeps spare flops off the chains. The grid, the
mix and their reasons are in the specification's floorplan section.

Faults of the first version
---------------------------

The first version tied all 20 inputs of a cluster to one tie cell and left
the tie sharing to regroup them after global placement. The floorplan check
(``scripts/check_floorplan.tcl``) then found most spare inputs behind a
buffer instead of a tie::

  spare inputs     FAIL  382 of 480 pins off a tie net, spare_23_flop/CLK on net8243 (driven by sg13g2_buf_1/X), ... and 377 more

The timing-driven placer keeps its repair of high-fanout nets, so it had put
48 ``sg13g2_buf_1`` on the 20-load tie nets before the sharing ran. Each
spare input now gets a tie cell of its own before placement, as the
floorplan stage gives every other tied pin, and the sharing groups them (up
to 8 pins within 25 um). The same run stopped in the scan stage on the
flow's own constraint check::

  Warning: There are 24 unclocked register/latch pins.
    spare_00_flop/CLK
  ...
  [ERROR FLW-0001] check_setup is not clean

The check now lets a spare flop's clock pin through and counts it
(``FLW-0018 24 spare flops have their clock tied low``). Any other unclocked
pin still stops the stage.

Sign-off checks on the partition with spares
--------------------------------------------

The partition was then built to its final database (structure, equivalence
and timing do not depend on the fill, which was still plain fill in this
build), and the sign-off command ran the checks that had not yet seen a cell
that drives nothing::

  signoff run signoff/eaves_recon.toml --only structure,equiv,constrained,gatesim --out build/signoff/recon-spares

  PASS  structure    7 of 7 items passed, 7 s
  PASS  equiv        6 of 6 items passed, 14 s
  PASS  constrained  33 of 33 items passed, 69 s
  PASS  gatesim      22 of 22 items passed, 152 s
  SIGNOFF PARTIAL eaves_recon (not signed off): 4 passed

Each item was read. ``structure`` finds no unlisted undriven net or pin,
unread input or constant output, ``equiv`` proves 2,659
of 2,659 registers, so the 24 spare flops are not among the compared
registers, and ``constrained`` finds no register clock pin without a clock
in any mode (``clock/func 0 register clock pins have no clock``), so the
tied-low clocks stand as they are. No ``tool:`` row was needed.

Floorplan check
---------------

The floorplan check holds the spares on the placed database: the count of
clusters against the grid, the mix of each, the fixed and dont_touch status,
open outputs, tied inputs, clearance, the distance of each cluster from its
grid point and the largest distance from any point of the rows to a cluster.
On the placed partition of this build::

  spare clusters   pass  24 found for 24 grid points
  spare contents   pass  24 clusters of nand2, and2, nor2, or2, inv2, inv8, buf2, buf8, mux2, flop
  spare status     pass  240 cells FIRM or LOCKED and dont_touch
  spare outputs    pass  every output open
  spare clearance  pass  clear of 4 halos, 1 keep-out and 0 hard blockages, nearest spare_01 at 41.82 um from the keep-out 349.60 3.78 1398.56 30.00
  spare shift      pass  every grid point within 2.13 um of a cluster's centre, against 60 um
  spare gap        pass  largest 181.26 um, at 1747.68, 285.39, against 200 um (19712 points)

On a copy of that database with the cluster ``spare_00`` deleted, the check
fails as it should::

  spare clusters   FAIL  23 found for 24 grid points, missing spare_00
  spare shift      FAIL  no cluster within 60 um of 109.68, 74.34
  spare gap        FAIL  largest 316.86 um, at 0.48, 5.67, against 200 um (19712 points)

Figures
-------

Release 1.2's partition (run ``release-7``) against this build, with the
flow's own timing at its final stage (estimated parasitics, so not the
sign-off figures):

=============================== ================== ==================
figure                          release 1.2        with spares
=============================== ================== ==================
spare clusters, cells, area     none               24, 240, 4,442 um2
tie cells                       545                613
cell area, placed               351,696 um2        356,938 um2
cell area, routed               386,812 um2        391,337 um2
utilization, routed             52.3%              52.9%
flow setup / hold, final stage  +0.062 / +0.022 ns +0.263 / +0.038 ns
=============================== ================== ==================

The spares take 1.1% of the partition's routed cell area. The 68 extra tie
cells serve the spares' 480 inputs.

What was not checked
--------------------

No ECO has used a spare yet, so nothing here shows that a given fix can be
made in metal alone with this mix. Power, IR drop, DRC and LVS of this build
were not run; the release record has them for the build with decaps.
