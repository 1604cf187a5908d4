Closure round 2: the clock trees, the last slew misses and the input diodes
===========================================================================

This round took on what ``closure-1`` left: the top's port skew at the
height packer (0.601 ns against 0.5) and the partition's flop skew (0.288 ns
against the 0.25 ns aimed at). A clean ``make signoff`` of the first fix
(commit 5fc57a9, run ``release-3``) then showed one more failure and one
more weakness. Commit bccea63 fixed both, but its clean run (``release-4``)
failed the partition's DRC, so its second fix was withdrawn again (497f79c),
and ``release-5`` is the clean run of that commit. Trials ran with 4
threads on copies of the databases, except the first partition trial, which
ran with 8 and came out identical to the 4-thread build.

Partition: sinks on branch buffers
----------------------------------

``closure-1`` moved every sink that the builder had hung on a branch buffer
to the nearest leaf with room. In the partition that put six sinks on leaves
that were already full of their own, and ``clkbuf_leaf_14_clk_core_regs``
became the slowest leaf (0.265 ns against about 0.17 ns), carrying the
latest flops. The tree stage now gives each group of such sinks (within the
60 um cluster diameter, at most 8) a leaf buffer of its own on the same
branch net, at the group's centre. A clock gate on a branch buffer stays
there, since the builder put it ahead to make room for its own subtree.

::

  [INFO FLW-0052] 1 sinks of branch net clknet_4_3_0_clk_core_regs clocked by branch_leaf_buffer0 (sg13g2_buf_8)
  [INFO FLW-0054] 6 sinks on branch buffers clocked by 6 leaf buffers of their own

================================= ====================== ======================
routed partition, slow corner     ``closure-1``          ``release-3``
================================= ====================== ======================
flop arrival                      1.873 to 2.161 ns      1.769 to 2.026 ns
flop skew                         0.288 ns               0.257 ns
bank arrival                      1.905 to 2.054 ns      1.833 to 1.953 ns
setup / hold at sign-off          +0.313 / +0.057 ns     +0.282 / +0.050 ns
================================= ====================== ======================

The earliest flops are now the CORDIC registers on ``u_cordic_gate`` (1.769
ns) and the latest the butterfly registers on ``u_pipeline_gate`` (2.026
ns), so what is left is the difference between two gated trees, which the
builder balances only coarsely. It stays 7 ps over the aim. A delay
ahead of the CORDIC gate was not tried, since one buffer (about 0.1 ns)
is more than the difference of the two trees' means at the tree stage
(1.778 and 1.840 ns).

Top: port skew at the height packer
-----------------------------------

The builder plans the top's register tree as an H-tree over the bounding
box of the L, and by default keeps every buffer off placed blocks. Branch
points that fall on the partition cluster therefore went to the nearest
edge of the cluster, which is the strip. All eight buffers of the sixth
level that feed the band under the height pins stood in the strip at x
1,885 to 2,712 um, 1.6 to 2.7 mm from the leaves that they drive::

  clkbuf_6_62_0_clk_core_regs  at 1955.1 111.6  loads 4  centre 3872.7 899.6  dist 2706
  clkbuf_6_58_0_clk_core_regs  at 2197.0 104.1  loads 4  centre 3802.0 879.9  dist 2381
     4    0.531    0.303    0.256   12.428 ^ clkbuf_6_62_0_clk_core_regs/X (sg13g2_buf_8)
                   0.793    0.341   12.768 ^ clkbuf_leaf_29_clk_core_regs/A (sg13g2_buf_8)

So the 0.719 ns through ``clkbuf_leaf_21`` that ``closure-1`` blamed on the
leaf's place came mostly from the 0.79 ns slew that the leaf received. Each
variant below was built from the same scan database through the tree stage,
and the port registers' arrivals were read with placement parasitics at the
slow corner (57 or 58 registers found by tracing from the ports, not
sign-off's 88).

========================================================= ============= ==============
tree variant                                              mean arrival  worst off mean
========================================================= ============= ==============
A: sinks on branch buffers get their own leaf             2.651 ns      +0.627 ns
B: A, and leaves more than 50 um from their sinks put      2.647 ns      +0.625 ns
   back (35 leaves moved, 82 to 448 um)
D: B for every tree buffer beyond 300 um, deepest first   2.660 ns      +0.549 ns
C: A and B, with the builder allowed to plan over the     2.584 ns      under 0.15 ns
   partitions (``-no_obstruction_aware``)
========================================================= ============= ==============

Variant C lets the builder plan its branch points where the sinks are, and
legalization then takes each to the nearest row, which for the arm's band
is the arm. Only the two buffers that drive the partitions' clock pins were
left far from their loads, and they were put back beside them. The top
takes C (``tree_over_blocks`` and ``leaf_reach`` in its settings). At
sign-off (``release-3``) the port skew of ``clk_core`` is 0.099 ns, and the
hold buffers fell from 1.86% to 1.1% of the top's cell area::

  PASS port_skew/func/slow_1p08V_125C/clk_core: 0.099221 ns (at most 0.5), u_height_packer.u_output_stage.out_data[21]$_DFFE_PP_/CLK at 2.827, mean 2.728; 0 of 88 port registers over

Top: slew at the upper kernel SRAM
----------------------------------

``release-3`` failed one check, ``electrical``, on three address pins of
the upper kernel SRAM::

  u_kernel_store.u_kernel1.u_macro/A_BIST_ADDR[6]    0.595200    1.418915   -0.823715 (VIOLATED)
  [WARNING FLW-0075] the ECO leaves 3 setup, hold, slew or capacitance misses and 0 antenna violations

The ECO's second round had put a ``sg13g2_buf_1`` (``wire6976``) in the
strip at y 106 um to drive the pin 700 um away across the lower SRAM.
``repair_design`` judges a net that it makes with wire load models, so the
net looked sound until it was routed and extracted, and no round was left
to size its driver. The ECO now ends with a third round that only sizes up
the drivers of what is left. On ``release-3``'s routed database::

  [INFO FLW-0073] round 3: 1 cells added, 7 nets to route again
  [INFO FLW-0070] after the ECO: 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violators, 0 antenna violations, router markers 0

Antennas behind the north row's inputs
--------------------------------------

Sign-off's antenna check gives credit for any diode on a net. The kit's
antenna deck, changed so that a diode counts only where it joins the net
below the layer being judged, was run on ``release-3``'s top GDS (607 s,
2.0 GB). It found 25 gate shapes at y 923 to 932 um, just inside the south
edge of ``u_recon2`` and ``u_recon3``, with cumulative ratios of 201 to 337
against 200 on Metal5, TopMetal1 and TopMetal2 (the top's Metal3 wire
alone reached a ratio of 159). These are the partitions' input buffers on
the north row. The top's diodes for those pins stand in the strip, since
the channel has no rows, and join the net only through TopMetal1.

Commit bccea63 gave each partition input a diode beside its pin, inside the
partition (94 a partition). On its clean build (``release-4``) the same deck
found nothing on the top's GDS (519 s), but the partition's sign-off failed
``drc`` on one marker that the router's own check had passed::

  FAIL  rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (477.12, 34.69) in eaves_recon

The marker is a 5 nm jog of net ``_09899_``, whose Metal2 runs at x
477.115 um beside a via at 477.12 um (``NEW Metal2 ( 477115 34860 ) ( 477120
* )`` in the DEF), so its corner lies 0.2099 um from the via's pad. The
diodes had only moved the cells near the pins, and the router made the jog
there. With no time left for another round, the diodes were withdrawn
(497f79c), so the partition is routed exactly as in ``release-3``, whose
DRC was clean, and the north row's antenna ratios stay a listed weakness.
The fix to take up again is the diodes with a router setting or ECO that
removes such jogs.

Results
-------

``release-5`` is the clean ``make signoff`` of 497f79c (record
``release-5``). The partition came out as in ``release-3``, netlist for
netlist, and the top's ECO took three rounds::

  [INFO FLW-0070] round 2: 0 setup and 0 hold endpoints, 3 slew and 0 capacitance violators, 1 antenna violations, router markers 0
  [INFO FLW-0076] 3 drivers of slew or capacitance violators sized up to sg13g2_buf_16
  [INFO FLW-0070] round 3: 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violators, 0 antenna violations, router markers 0
  SIGNOFF PASS eaves_recon: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS eaves_dhr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

================================ ===================== ===================== =====================
figure                           ``closure-1``         ``release-3``         ``release-5``
================================ ===================== ===================== =====================
partition setup / hold           +0.313 / +0.057 ns    +0.282 / +0.050 ns    +0.282 / +0.050 ns
partition flop skew (slow)       0.288 ns              0.257 ns              0.257 ns
top setup / hold                 +0.072 / +0.050 ns    +0.155 / +0.067 ns    +0.156 / +0.067 ns
top port skew of ``clk_core``    0.601 ns              0.099 ns              0.099 ns
top slew violators at sign-off   0                     3                     0
top hold buffers                 1.86%                 1.08%                 1.08%
top utilization, routed          53.7%                 53.2%                 53.2%
flat setup / hold, worst mode    +0.037 / +0.034 ns    +0.124 / +0.049 ns    +0.124 / +0.049 ns
top flat ``clk_core`` insertion  2.511 to 3.664 ns     2.466 to 3.223 ns     2.466 to 3.223 ns
IR of both levels, BIST load     1.476%                1.463%                1.463%
stricter antenna deck, top GDS   not run               25 gates over 200     25 gates over 200
================================ ===================== ===================== =====================

Not run in this round: the kit's density rules, since the blocks carry no
metal fill, which the chip adds.
