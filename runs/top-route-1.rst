eaves_dhr: first route stage
============================

The top went into its route stage for the first time after the changes of
``top-groute-1``: the partitions' Metal5 feedthrough band of 260 um and their
pins over the middle 60% of the south edge, the global router's TopMetal2
ceiling with no capacity, the AHB and test-port pins moved east, and the far
copies' strip stages left to the placer. The scan comparator is off the
chains (review row D9). The stage ran with 12 threads on the partition
database of run ``recon-route-7``.

Global routing
--------------

With 100 congestion iterations the first global route left 200 congested
edges, all at the arm's west edge, where copy 3's buses turn north between
the cluster and the kernel SRAMs; after repair it left 112::

  [WARNING FLW-0062] global routing leaves 200 congested edges for the detailed router
  [WARNING FLW-0062] global routing leaves 112 congested edges for the detailed router

================================ ========= ======== ======== =========
point                            setup     hold     overflow hold
                                 (slow)    (fast)   edges    buffers
================================ ========= ======== ======== =========
after the tree (placement RC)    +0.015 ns +0.099 ns         1.7%
first global route               -0.405 ns -0.112 ns 200     1.7%
after timing repair, routed again -0.825 ns -0.091 ns 112     2.3%
================================ ========= ======== ======== =========

The worst path after the second global route runs from
``u_combiner.u_pair_stage.out_data[2]`` through an ``sg13g2_xnor2_1`` that
drives 0.565 pF with a 7.2 ns transition. ``repair_design`` on the global
routes had not finished its first pass over the top's 16,425 nets after 14
minutes, so the top now repairs only timing at that point, and this net was
left to itself. Only five core endpoints and three fabric endpoints miss,
with -1.064 ns of total negative slack.

Antenna repair on the global routes inserted 43 jumpers and 63 diodes in its
first round. Each further round routes the whole top again with its 100
congestion iterations, which made antenna repair the longest step: more than
20 global routes in 25 minutes.

Second and third tries
----------------------

With 20 congestion iterations and one antenna round the stage reached the
antenna repair in 8 minutes (270 congested edges, -0.548 ns setup and
-0.051 ns hold after repair, 2.3% hold buffers). The repair found 72
violations, inserted 34 jumpers and 77 diodes, and then stopped in its own
incremental route::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

A level whose congestion is left to the detailed router now skips the
antenna repair on global routes and after detailed routing, keeps only the
diodes that the route stage places at the partitions' edges, and leaves the
rest to the antenna check. ``detailed_route -top_routing_layer`` then
stopped the stage as deprecated (DRT-0510); the detailed router is now bound
by ``set_routing_layers``.

Routed top
----------

The fourth try routed the top in 40 minutes with 12 threads. The detailed
router brought 452 violations down to 20 in 64 iterations, and the finish
stage extracted it and streamed the GDS with the partition's layout::

  [INFO FLW-0060] 20 router markers, 66 antenna violations
  eaves_dhr written to build/eaves_dhr/final.gds

=================================== ============ =========
figure (extracted, flow view)       value        run
=================================== ============ =========
setup, slow corner                  -0.893 ns    top-route-3
total negative slack                -4.285 ns
hold, fast corner                   -0.019 ns
cell area                           260,952 um2
utilization                         55.5%
hold buffers                        2.3%
router markers                      20
antenna violations (OpenROAD)       66
=================================== ============ =========

The worst paths end at ``u_height_packer.u_output_stage.skid_data[17]``
(-0.893 ns) and ``u_combiner.tile_count`` (-0.470 ns), and the kernel
store's registers miss recovery from the core reset by about 0.17 ns. These,
the router markers and the antennas are the work of an ECO stage on this
database.

What is open
------------

An ECO stage on the routed top for the setup misses, the 20 markers and the
66 antennas; a slew and capacitance repair of the top by net length before
global routing (the tree stage's repair sees placement wires only); and a fix
for the congestion at the arm's west edge so that the antenna repair can run
again.
