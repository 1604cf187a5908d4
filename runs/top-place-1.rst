eaves_dhr: first placement
==========================

The real top went through synthesis, floorplan and placement with
``make eaves_dhr-place``, on the abstract LEF and the slow, fast and typical
timing views of the placed partition. The functional constraints were used.

Outline
-------

OpenROAD takes the L-shaped outline as a polygon (``initialize_floorplan``
with six corners for the die and six for the core). Rows, the TopMetal2 straps
and the pins all keep out of the notch, so no blockage over the notch was
needed::

  [INFO IFP-0106] Initializing floorplan in polygon mode.
  [INFO IFP-1002] Added 470 polygon-aware rows for site CoreSite.

Problems met on the way
-----------------------

The power grid first stopped on the rows in the channels between the
partitions, whose rails had no strap to reach (``PDN-0179 Unable to repair all
channels``). The channels now take wires only: the rows under the cluster are
cut. The top's TopMetal1 straps were also drawn over the south partitions,
where TopMetal1 is the top's routing layer. Routing blockages on TopMetal1 now
hold the partitions while ``pdngen`` runs and are removed after it. One
TopMetal1 pair in the channel between the partition columns joins the
TopMetal2 straps of the two rows.

The global placer diverged as soon as the placement guides were regions
(``GPL-0304 RePlAce diverged at initial iteration``, with negative region
utilization in its log). With the regions set only after global placement,
the detailed placer then failed on 1,151 cells. The guides are now applied by
moving the strip stages and the height packer into their boxes after global
placement. Two tie cells that drive inputs of ``u_recon2`` and ``u_recon3``
landed in the channel, more than 100 rows from any row, and stopped
legalization (``DPL-0036``). The top's displacement limit is now 1,000 um.

Result
------

=================================== ==========================
figure                              value
=================================== ==========================
worst setup slack, slow corner      +0.549 ns (recovery at the TDO flop)
worst core-clock setup slack        +0.744 ns (kernel SRAM read)
worst hold slack, ideal clocks      -0.348 ns (kernel SRAM ``A_DIN``)
standard-cell area                  231,443 um2
utilization (cells over rows)       33.8%
projected after tree and repair     38.9%, against 54% planned
run time, placement stage           107 s, 650 MB peak, 4 threads
=================================== ==========================

The core clock's worst paths end at ``u_kernel_store.read_data1``, behind
the upper kernel SRAM's ``A_DOUT``, with 8.55 ns of arrival. The read
registers sit more than a nanosecond of wire away from the SRAM pins.

The top's own logic is smaller than planned (231,443 um2 after placement,
against 340,000 um2 after the tree and repair), while its row area is set by
the strip's wiring tracks and by the kernel SRAMs, so ``check_floorplan``
fails on utilization for this level. The supply taps are in
``reports/supply_taps.txt`` of the level's build folder.

Not checked
-----------

No clock tree, no routing, and no flat timing through the partitions. The
partition's views come from its placed database with ideal clocks, so paths
into and out of the copies carry no clock latency yet.
