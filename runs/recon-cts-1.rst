eaves_recon: clock tree and repair
==================================

The tree stage (``make eaves_recon-cts``, ``flow/cts.tcl``) builds the core
clock's tree on the stitched partition, joins the banks to it, and repairs
setup and hold with the slow and fast views of the cells and the SRAM loaded.
Leaves hold at most 8 sinks (``-sink_clustering_size 8``, 60 um diameter), as
the kit's fanout limit applies to clock nets too, and buffers stand at most
100 um apart. The four banks' ``A_CLK`` and ``A_BIST_CLK`` are taken off the
clock net before the tree is built and then put on the leaf net of the free
branch that lies nearest and still has room for two more sinks. Once the tree
is in, ``::clock_tree_built`` is set and the constraints are read again, so
the port budgets count from the registers' mean clock arrival.

Runs
----

The first run stopped in the tree builder::

  [WARNING CTS-0132] -balance_levels is obsolete.
  [ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_4.

The builder now balances without dummy loads (``-dont_use_dummy_load``). It
treats the three clock gates as macro sinks of ``clk_core`` and builds a tree
behind each of them. To match the deeper gated branches it put eight
``sg13g2_buf_16`` in series ahead of the free branch (``[INFO CTS-0036]
inserted 9 delay buffers``). The branches then agree within 0.1 ns at both
corners:

====================== ===== ======================= =======================
branch                 sinks slow, min/mean/max (ns) fast, min/mean/max (ns)
====================== ===== ======================= =======================
free                   833   1.767 / 1.893 / 1.971   0.762 / 0.817 / 0.845
``u_cordic_gate``      883   1.670 / 1.793 / 1.803   0.716 / 0.769 / 0.775
``u_pipeline_gate``    816   1.695 / 1.832 / 1.863   0.726 / 0.783 / 0.795
``u_read_gate``        129   1.797 / 1.827 / 1.838   0.766 / 0.779 / 0.784
====================== ===== ======================= =======================

The banks landed on leaves 116 to 619 um from the leaf's driver
(``u_bank3.u_macro`` the farthest), since few leaves near the banks have room
for two more sinks. ``u_bank3`` is clocked at 2.086 ns at the slow corner,
0.19 ns after the free branch's mean, and its read path into
``read_register`` keeps 1.119 ns.

Setup repair sized 20 cells in the ``scan_enable`` tree. Hold repair found
172 endpoints, nearly all at the banks' data and address pins, and inserted
176 buffers::

  [INFO RSZ-0046] Found 172 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -0.198 |  -2.797 | u_bank1.u_macro/A_DIN[29]
      final |       0 |     176 |            0 |    +0.3% |   0.051 |   0.000 | u_bank1.u_macro/A_DIN[27]

Result
------

=================================== ============ ============
figure                              scan stage   tree stage
=================================== ============ ============
worst setup slack, slow             -0.848 ns    +0.054 ns
worst setup slack, fast                          +1.158 ns
worst hold slack, slow              -0.227 ns    +0.133 ns
worst hold slack, fast                           +0.050 ns
standard-cell area                  370,707 um2  389,439 um2
hold buffers                                     2,874 um2 (0.7%)
utilization                         46.0%        48.3%
=================================== ============ ============

Clocks are propagated and wires estimated as in placement. The worst setup
path is ``scan_enable`` into the scan enables of ``u_butterfly``, and the
worst functional one ends at ``u_butterfly.write_data0[22]`` with +0.145 ns.
The stage took 35 s and 574 MB at 4 threads.
