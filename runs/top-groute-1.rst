eaves_dhr: first clock tree and global routes
=============================================

The top went through scan stitching and its clock tree for the first time, and
then through a series of global routes to find out whether it can be routed.
It cannot yet: every variant below still overflows, so no detailed route was
started. The runs used the partition's views from its routed database of
commit 6128f87 (the abstract regenerated for each feedthrough variant), the
flow constraints ``constraints/eaves_dhr/flow.sdc`` and 6 to 8 threads. The
global routes of the variants were run with five congestion iterations
(``global_route -allow_congestion``) so that each took under a minute.

Scan and tree
-------------

The first stitching put the TAP's reset flop ``tap_reset_held_n``, which runs
on TCK, into chain 3. The flow now keeps every flop of a clock named in
``scan_exclude_clocks`` off the chains. The top's two chains then came out at
864 and 865 flops (0.12% apart, against the partition's 1,329 and 1,330), with
the 90 fabric flops at the end of chain 3 behind a lockup latch::

  [INFO FLW-0031] 90 flops of ahb_hclk close chain 3
  [INFO FLW-0030] 2 chains of 864 and 865 flops, spread 0.12%

The tree builder balanced the partitions by the insertion delay in their
timing views: the copies' clock pins see the clock at 0.95 to 1.02 ns at the
slow corner, and their views add 1.82 to 1.93 ns, which puts the copies'
registers at about 2.85 ns against a mean of 2.63 ns for the top's own.

=================================== ============ ============
figure (slow corner unless named)   first tree   second tree
=================================== ============ ============
setup slack                         -1.288 ns    -0.044 ns
hold slack, fast corner             +0.097 ns    -0.173 ns
utilization after the tree          53.6%        53.4%
hold buffers                        1.7%         1.6%
=================================== ============ ============

The first tree's worst path was ``scan_out[2]``, which the flow timed at 10 ns
with the shift mode's 40% outside share. The flow constraints now give the
scan outputs no outside share, since they move only at the 40 ns shift
period. What is left in the second tree is the AHB bridge's reset crossing
into the core (recovery and removal at ``u_ahb_bridge.u_request_sync`` and
its neighbours), which the new reset notices replace.

Global routing
--------------

=========================================== ========= ====== ====== ====== ====== =========
variant                                     overflow  Metal2 Metal3 Metal4 Metal5 TopMetal1
=========================================== ========= ====== ====== ====== ====== =========
98 um strip, partitions closed below TM1    58,937    22,283 19,206 14,051 3,043  354
Metal5 band 240 to 420 um in the partition  41,325    2,360  6,033  10,341 3,967  18,624
same, global-route adjustments relaxed      36,434    9,531  8,107  8,239  2,834  7,723
140 um strip, band 3.78 to 183.78 um        23,189    265    839    6,820  1,254  14,011
98 um strip, band 3.78 to 183.78 um         34,689    1,646  3,393  9,227  6,461  13,962
=========================================== ========= ====== ====== ====== ====== =========

The first route overflowed mostly in the strip and over the partitions,
where the top had only TopMetal1, which runs north and south. Counting the
nets that cross vertical cuts of the placed top gave 440 at x = 1,200 um and
495 at x = 1,780 um, against about 310 horizontal tracks in a 98 um strip
after the adjustments. The buses to the far copies, the tile streams from the
distributor and the per-copy carriers all pass there.

The partition uses 11.5% of its Metal5, so it now gives the top a Metal5
feedthrough band. Placed along its pin edge the band works best, because the
top's wires then enter it from the strip with short TopMetal1 hops. The
strip's own overflow then nearly goes away with a 140 um strip, but the
overflow on TopMetal1 over the partitions stays at about 14,000 in every
variant.

The global router reports 82,383 TopMetal1 track segments for the whole die
(45,933 after its adjustment), about a third of what the free tracks over the
four partitions alone should give at a 3.28 um pitch. The cause was not found
in this session. The partition's abstract has no obstruction on TopMetal1 and
only its supply straps there, the top has no TopMetal1 obstruction over the
partitions, and the top's own TopMetal1 straps cover only the strip and the
arm.

What follows
------------

The 98 um strip stays in the outline, since the 140 um strip takes the top to
39.4% and both still overflow on TopMetal1. The next step is to find why the
router sees so little TopMetal1 over the partitions (a look at the gcell
capacities, and a route of the top with the partitions' views alone). Opening
Metal4 in the feedthrough band as well would give the top a second layer
north and south there. No detailed route, GDS or sign-off run of the top was
made.
