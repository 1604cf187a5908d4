eaves-dhr integration notes
===========================

``eaves_dhr`` is delivered as one hard macro: an L-shaped block that holds
four placed copies of the hardened partition ``eaves_recon``, two kernel
SRAMs and the top's own logic. The northeast notch is left free for the
neighbouring block. These notes give what the chip level needs to place, feed,
clock, reset and time it. The views themselves come from ``make handoff``
(build/handoff), whose manifest lists every file with its checksum and the
commit and stage that made it.

Figures that follow the floorplan are read from the final databases by
``scripts/integration_tables.tcl`` (``make integration-tables``) into
``integration_tables.rst`` beside this document, and are included where they
are used. Each other figure names the setting of ``flow/eaves_dhr/settings.tcl``
or ``flow/eaves_recon/settings.tcl`` that gives it, so it changes with that
setting and nowhere else.

Outline and floorplan
---------------------

The top is an L of 4,039.76 x 1,697.22 um whose notch, 489.68 x 744.66 um at
the northeast corner, belongs to the chip (``die_area`` and ``notch``). The
core keeps 16 sites (7.68 um) and 2 rows (7.56 um) from every edge of the
outline, the notch's too (``core_area``). No row, strap, pin or wire of the
block enters the notch, and the outline is given to the tools as a polygon, so
the notch is a placement blockage in the block's own database as well.

The four copies stand in a 2 x 2 cluster in the west, ``u_recon0`` and
``u_recon1`` in the south row (``partitions``). Their origins are multiples of
19.68 um in x and 3.78 um in y, which leaves channels of 23.04 um between the
columns and 26.46 um between the rows. The channels and a 52.40 um column east
of ``u_recon1`` (``wire_columns``, the last placement blockage in the table
below) carry wires only. The strip, the 28 rows (105.84 um) between the core's
south edge and the cluster's placement blockage, runs along the south edge
under the cluster and holds the register stages for the far copies,
and the arm east of the cluster holds the kernel SRAMs back to back
(``kernel_macros``), with the combiner and the height packer in the band at
the notch's corner.

.. include:: integration_tables.rst
   :end-before: .. section ports

Pins
----

Every signal pin of the top lies on Metal3 (the pixel port, on the west
edge) or Metal4 (all others). The AHB port, the core clock and reset, and the
test and scan pins are on the south edge, and the height port is on the
notch's south edge, at its east end, above the band that holds the height
registers (``pin_rows``). The partition's 136 pins lie on Metal4 along the
middle 60% of its own south edge (``pin_span``), grouped from west to east as
scan, BIST, configuration, tile stream, clock and reset, kernel bus and phase
stream.

.. include:: integration_tables.rst
   :start-after: .. section ports
   :end-before: .. section taps

Layers, blockages and the feedthrough band
------------------------------------------

The top routes its signals on Metal2 to TopMetal1 and its clocks on Metal3 to
TopMetal1 (``signal_layers``, ``clock_layers``), and TopMetal2 carries only
the supply straps, which run east and west. The partitions route on Metal2 to
Metal5. The top's abstract LEF is written with every occupied layer
obstructed over the L, Metal1 to TopMetal2, so the chip cannot route over
the block. Its ``SIZE`` is the bounding box, notch included, so the L is
also given as a polygon on the ``OVERLAP`` layer, and no obstruction enters
the notch. A placer that reads the overlap layer can then put the DRAM
controller's block into the notch, and a router can use every layer there.

The abstract of ``eaves_recon`` closes Metal1 to Metal5 over the whole
partition except a window of one pitch around each pin, so the top reaches
the copies' pins from the south and crosses the copies on TopMetal1. The
partition's TopMetal1 straps take four tracks of every thirty, which leaves 26
free for the top. The lowest 260 um of each copy's logic band, from 3.78 to
263.78 um above its south edge (``feedthrough_band``), is a feedthrough band
on Metal5. The partition keeps its own wires out of it by a routing
obstruction, and its abstract leaves the band open apart from the grid's via
pads, so the top runs its buses east and west over the south row there.

Neither abstract LEF states antenna figures. Inside the block, every pin of
the kernel SRAMs, the banks and the partitions has a diode beside it, and so
has every gate that one of them drives (1,381 diodes at the top and 1,110 in
a partition), and ``make check-antenna`` finds no ratio over the kit's 200
in either GDS with the macros' own metal and gates counted. The top's own
pins have no diode, so the chip's router must treat each input pin as an
unprotected gate.

Power
-----

The partition's supply pins are its TopMetal1 straps, 4.92 um wide, one VDD
and VSS pair every 98.40 um (``strap_width``, ``strap_pitch``). The top's
supply pins are its TopMetal2 straps, 30 um wide with 5 um between the pair, a
pair every 100 um across the whole block except the notch (``top_strap_*``).
TopVia2 joins them to the copies' TopMetal1 straps wherever they cross, and
TopMetal1 straps over the strip and the arm (and one pair in the vertical
channel) feed the top's own rows. The block is fed from six taps a rail on
TopMetal2, one over each copy, one over the strip and one over the arm
(``taps``). The IR-drop figures assume the chip's grid holds each tap at the
nominal supply, so the chip level must connect its grid to the block's
TopMetal2 straps at or near these points.

.. include:: integration_tables.rst
   :start-after: .. section taps
   :end-before: .. section spares

================= =================================== ==========================================
level             static drop allowed a rail          last figure
================= =================================== ==========================================
``eaves_recon``   0.6% of the supply                  0.068% at the workload (``release-19``)
``eaves_dhr``     1.0% of the supply                  0.209% at the workload (``release-19``)
both levels       2% together, at 1.25 times the      0.790% at the BIST load (``release-19``):
                  larger of the workload and a BIST   the partition's 0.202% and the top's
                  run                                 0.588%
================= =================================== ==========================================

Each level's limit is the specification's and stands in its sign-off
limits. The combined figure is checked by ``make check-targets``, which scales
each level's drop to the BIST load, where all 18 SRAMs are accessed in every
cycle. These figures overstate the drop. The IR solver cuts short stretches
of Metal1 rail off the straps where a decap's finger and a logic cell's
finger meet across the rail, and with the decaps' supply pins off the net
the same analysis gives 0.039% and 0.155% (run record ``ir-trace-1``).

Spare cells
-----------

Both levels hold clusters of spare cells for metal-only ECOs
(``spare_cells``, ``spare_regions``). Each cluster is one row of
``sg13g2_nand2_2``, ``sg13g2_and2_2``, ``sg13g2_nor2_2``, ``sg13g2_or2_2``,
``sg13g2_inv_2``, ``sg13g2_inv_8``, ``sg13g2_buf_2``, ``sg13g2_buf_8``,
``sg13g2_mux2_2`` and ``sg13g2_sdfrbpq_1``, named ``spare_NN_KIND``. Every
spare is fixed and dont_touch, its inputs (the flop's clock, reset and scan
pins too) are tied low through shared ``sg13g2_tielo`` cells, its outputs
are open, and the flop is on no scan chain. An ECO that uses a spare takes
its inputs off their tie net and wires them, and its output, to the nets of
the fix, and its sign-off configuration names the spares that it changes
under its ``[frozen]`` table's ``except``. The tables below give each cluster's box
in the level's own coordinates, read from the final databases.

.. include:: integration_tables.rst
   :start-after: .. section spares

Clocks
------

============= ============= ============ ============ =====================================
clock         port          functional   shift        notes
============= ============= ============ ============ =====================================
core          ``clk_core``  10 ns        40 ns        partitions and all top logic but the
                                                      two below
fabric        ``ahb_hclk``  20 ns        40 ns        AHB-Lite front end
test          ``jtag_tck``  50 ns        50 ns        TAP; at most 20 MHz, never scanned
============= ============= ============ ============ =====================================

The three clocks are asynchronous in functional use and in memory BIST. Every
path between them passes a toggle handshake with two-stage synchronizers and
is bounded at 10 ns. While shifting, the tester drives ``clk_core`` and
``ahb_hclk`` from one 25 MHz source, and the two are timed together. The
block's clock trees are built, and its Liberty views carry their insertion
delay in the port arcs, so the chip times the block's ports against its
clocks at the block's clock pins. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps, with a 5% on-chip variation derate on cells and wires.

Resets
------

=============== ========== ==================================================
reset           domain     release
=============== ========== ==================================================
``rst_core_n``  core       asynchronous, synchronized inside in two stages
``ahb_hresetn`` fabric     synchronous to ``ahb_hclk``, as AMBA requires
``jtag_trst_n`` test       with TCK low
=============== ========== ==================================================

Each reset must last at least the minimum given in *eaves-dhr specification*,
section Resets. The resets may come in any order and alone. A reset of one
domain reaches the others' side of each handshake as a notice, and requests
wait until the notice has ended. The times at the rated clocks are in
*eaves-dhr interface*, sections AHB registers and Test port. No clock has to
run during a reset, and a stopped clock, the reset's own included, only delays
the end of the notice. After power-up all three are asserted together. In scan
mode every internal reset comes straight from its port, so ``rst_core_n`` and
``ahb_hresetn`` stay high through a scan test.

Port budgets
------------

The budget is the share of the period left to the chip outside the block,
measured from the mean arrival of the block's own clock at its registers.
Minimum delays are 0 everywhere. Inputs are driven by ``sg13g2_buf_4`` and
outputs load 15 fF.

==================== ========================= =========================
interface            func, capture, mbist      shift
==================== ========================= =========================
pixel port           5.0 ns in and out         20.0 ns
height port          4.0 ns in and out         20.0 ns
AHB-Lite             9.0 ns of 20 ns           20.0 ns of 40 ns
test port            22.5 ns (45% of 50 ns)    22.5 ns
``scan_in``          5.0 ns                    16.0 ns (40%)
``scan_out[2:0]``    5.0 ns on ``clk_core``    16.0 ns on ``clk_core``
``scan_out[3]``      10.0 ns on ``ahb_hclk``   16.0 ns on ``ahb_hclk``
``scan_enable``      5.0 ns in capture         held high
``rst_core_n``       bounded at 10 ns, no hold check, in every mode
==================== ========================= =========================

``scan_enable`` is held low in ``func`` and ``mbist``. In ``capture`` the
last shift edge launches the capture paths, so ``scan_enable`` must have
fallen at every scan flop before the capture edge one period later, and its
budget counts from that last shift edge.

The partition gives its top 60% of the period at every port (6 ns, and
24 ns while shifting), ``scan_enable`` in capture included, and 30% at its
scan outputs, which leave through a lockup latch. The budgets are set in
``constraints/eaves_dhr/ports.tcl`` and ``constraints/eaves_recon/ports.tcl``.

Timing views and corners
------------------------

=========== ========================= ======================== ============= ====================
corner      standard cells            SRAMs                    parasitics    used for
=========== ========================= ======================== ============= ====================
slow        1.08 V, 125 C             1.08 V, 125 C            C x 1.12      setup
fast        1.32 V, -40 C             1.32 V, -55 C            C x 0.88      hold
typ         1.20 V, 25 C              1.20 V, 25 C             nominal       power
=========== ========================= ======================== ============= ====================

Both levels are signed off in four modes, each at the slow and the fast
corner: ``func``, ``shift`` (40 ns, ``scan_mode`` and ``scan_enable`` high),
``capture`` (10 ns, ``scan_mode`` high, ``scan_enable`` timed from the last
shift edge to every scan flop) and ``mbist``
(functional, with the SRAMs' BIST enable held). The hand-off holds, for each
level, the GDS, the netlist, an abstract LEF, one Liberty view a corner (the
block's arcs with its parasitics, for the functional mode), the SPEF of each
corner, and the SDC of each mode. Each SDC is written by OpenSTA from the
final database after reading the project's constraints of that mode, so it
stands alone and names the reference registers of the port budgets as pins of
the hand-off netlist. ``make handoff`` reads each written SDC back in a
session of its own and requires the same worst slacks at both corners.

The Liberty views are OpenSTA's ``write_timing_model``: each setup and hold
arc is one number, taken from the pin with no input transition, and counts
from the capturing register's own clock arrival. A cell whose delay grows
with its input's transition right behind a pin makes the view optimistic at
the top: in run ``release-8`` a hold delay cell behind ``scan_in[1]`` took
0.743 ns flat against 0.57 ns in the view (run record ``flat-scan-in-1``).
The port budgets count from ``at_mean_arrival``, the register nearest the
mean clock arrival of the loaded design, so a flat session, which loads the
partitions' registers too, launches ``clk_core`` ports 0.240 ns later than
the top's own sign-off (``release-8``). ``make check-flat`` times the whole
hierarchy for both reasons.
