Release run with the SRAM diodes: a delay cell behind scan_enable and a fabric clock pin over its slew (release-20)
==================================================================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
133435f, which adds the SRAM diodes of record ``antenna-macro-1``, at 4
threads with an empty HOME. The partition passed sign-off (28 passed). The
top failed one item::

  FAIL  clocks       40 of 44 items passed, 112 s
          fail slew/func/typ_1p20V_25C: 153.34 ps (at most 150), u_ahb_bridge.fabric_write_data[30]$_DFFE_PP_/CLK; 2 of 2021 pins over

Its goals passed, though its setup slack fell from release 2.1's +0.493 ns
to +0.195 ns, on ``scan_enable`` into ``u_ahb_bridge.fabric_write_data[15]``
in capture. Flat timing on the run's netlists and parasitics then failed
in capture at the slow corner (``make check-flat``, run by hand on the
run's outputs)::

  FLAT FAIL capture slow: setup -0.085 ns, hold 0.261 ns ... setup slack under 0.150 ns

The run was stopped during its scan checks. The top of ``preview-20``, built
from the same sources in another folder, is the same database.

Delay cell behind scan_enable
-----------------------------

The tree stage's hold repair put a delay cell, ``hold6569``
(``sg13g2_dlygate4sd3_1``, 0.596 ns at the slow corner), on the net from
the ``scan_enable`` pin to the enable tree's first buffer::

   0.004   18.160 ^ scan_enable (in)
   0.596   18.756 ^ hold6569/X (sg13g2_dlygate4sd3_1)
   0.287   19.043 ^ scan_enable_buffer/X (sg13g2_buf_4)

The paths that it served were the kernel store's scan flops, with about
0.1 ns of hold from ``scan_enable`` at the fast corner, the repair's
margin. The repair walks a path from its start and puts the cell on the
first net where the loads' setup allows it. At the tree stage the fabric's
enable paths still had 0.83 ns of setup, so the first net was the pin's,
and the cell delayed the enable of every scan flop of both levels.

A setup margin on the hold repair (commit 7553a13, 0.2 ns) did not keep
the cell out: the same cell went in, since 0.83 - 0.2 ns still covered its
delay. The fix that followed keeps the repair off the enable's trunk
(setting ``hold_repair_trunks``): during each hold repair of the tree,
route and ECO stages, every net from the pin through the tree's buffers
down to the last net before the flops, the nets into the partitions' pins
included, is don't-touch. A delay cell can then only go on a net next to
the flops that need it. With it, the tree stage keeps 25 trunk nets out of
the repair and puts no cell on them.

Fabric clock slew
-----------------

The two pins over the limit are flops of the AHB bridge. Their leaf buffer,
``clkbuf_5_31_0_ahb_hclk``, stood at x = 3,097 um and drove three flops at
x = 3,416 to 3,936 um, 881 um away at most. The builder's tree for the
fabric clock, whose 116 flops lie along the strip (a sink region of 1,510
x 45 um), put all its leaf buffers near x = 3,100 um. The tree stage holds
the register tree's leaves within 50 um of the centre of their flops
(``leaf_reach``), but the fabric tree had no such rule. It now has
(setting ``leaf_reach_ports``): at the tree stage 15 of the fabric tree's
leaves move, and the farthest flop of any fabric leaf is 331 um away
instead of 881. Release 2.1's 144.9 ps at the typical corner, within the
limit, came from the same tree.

Both fixes are in release run ``release-22``.
