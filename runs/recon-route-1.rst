eaves_recon: first routing and sign-off
=======================================

The route stage (``make eaves_recon-route``, ``flow/route.tcl``) routes the
partition globally on Metal2 to Metal5 with the capacity held back by 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above, repairs timing on the global routes,
repairs antennas, fills every row with plain fill cells and routes in detail.
The finish stage (``flow/finish.tcl``) writes the final database, DEF and
netlist, extracts with the kit's OpenRCX rules and streams the GDS with
KLayout (``flow/stream_gds.py``).

Global routing
--------------

The first global route had no overflow and took 8 s::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2           74080         35466           47.88%             0 /  0 /  0
  Metal3          131895         56932           43.16%             0 /  0 /  0
  Metal4          178605         21213           11.88%             0 /  0 /  0
  Metal5          226566         26668           11.77%             0 /  0 /  0

Setup read -0.855 ns at the slow corner on the global routes, against +0.054 ns
after the tree with placement estimates, in 57 endpoints of the butterfly's
write register. Repair took it to +0.004 ns with 15 buffers and 9 resized
cells. The incremental router then stopped twice at the same place, once
with and once without the legalizer's mirroring pass::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (76, 25) usage=65532 limit=3400

The usage is a counter that ran below zero. A full global route takes seconds
here, so the repaired netlist is now routed again from scratch, which read
-0.048 ns.

Detailed routing
----------------

Detailed routing converged in seven iterations to no marker, in 9 minutes at
4 threads. Two nets then broke the antenna rule (``[INFO ANT-0002] Found 2
net violations.``), and a second round with 5 diodes, in place of fill, and
the two nets routed again left none. The stage took 709 s and 2.1 GB.

Sign-off
--------

Extracted, the partition read +0.317 ns of setup at the slow corner and
-0.046 ns of hold at the fast one, at ``u_bank3.u_macro/A_DIN[4]``. A whole
sign-off run agreed on the place, with a smaller figure::

  FAIL  slack        82 of 84 items passed, 75 s
          fail hold/func/fast_1p32V_m40C: -0.008437 ns (at least 0), u_butterfly.write_data1[4]$_DFF_P_/Q to u_bank3.u_macro/A_DIN[4]
  FAIL  electrical   33 of 37 items passed, 72 s
          fail slew/func/slow_1p08V_125C: 19 pins over; worst u_bank0.u_macro/A_BIST_ADDR[8] 0.6597 ns (at most 0.5952)
  FAIL  structure    6 of 7 items passed, 16 s
          fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": phase_data[0], phase_data[16]

``u_bank3`` had been hung on a leaf net 619 um from the leaf's driver, and the
routed wire clocked it later than the estimate did. The banks now get a
buffer of their own beside their clock pins, driven from the parent of the
nearest leaf buffer, and hold repair keeps 0.1 ns in hand. The BIST address
runs to all four banks, whose pins allow 0.595 ns of transition, and nothing
repaired slew after placement. The tree stage now runs ``repair_design`` with
a fifth of each limit in hand, and the route stage once more on the global
routes. Bit 0 of each phase is always 0 with 10 CORDIC iterations, since
every angle step and the quadrant offset add an even sum, and the two bits
are now listed under ``[[allow]]``.

The bench on the netlists (``gatesim``) failed in every test on an assertion
of the top's kernel SRAM (``eaves_sram_1024x32.sv:42`` in
``u_kernel_store.u_kernel0``), on the synthesized netlist as well as on the
final one, so it lies outside this partition's layout.

================================== =============== ==========
figure                             value           stage
================================== =============== ==========
setup slack, slow                  -0.855 ns       global route
setup slack, slow, after repair    +0.004 ns       global route
router markers                     0               detailed route
setup slack, slow                  +0.317 ns       extracted
hold slack, fast                   -0.046 ns       extracted
hold slack, fast, sign-off         -0.008 ns       sign-off
pins over their slew limit         19              sign-off
standard-cell area                 389,657 um2     final
================================== =============== ==========
