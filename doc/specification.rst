eaves-dhr specification
=======================

eaves-dhr turns 64 x 64 hologram tiles into surface heights. Each tile holds the
interference of two wavelengths, each with its own off-axis reference, so its
spectrum carries two sidebands. We transform the tile, cut out each sideband at
its carrier, propagate it with a kernel, transform it back and take its wrapped
phase. The difference of the two phases gives the height at the synthetic
wavelength, which in turn resolves the fringe order of the first wavelength. The
result is 32 x 32 heights a tile, sent two to a beat on a 32-bit stream.

The engine has two levels. The top, ``eaves_dhr``, holds the pixel distributor,
the kernel store with two 1024x32 SRAMs, the combiner, the AHB-Lite front end,
the IEEE 1149.1 test port, the memory BIST controller and the scan comparator.
Four identical copies of the reconstruction partition ``eaves_recon``
(``u_recon0`` to ``u_recon3``) each hold four 1024x32 SRAM banks and do the
transforms. Tile ``n`` goes to copy ``n mod 4``, and the combiner takes the
copies' results back in the same order.

Ports and registers are in *eaves-dhr interface*. This document gives the
function, the arithmetic that the reference model and the RTL share bit for bit,
the schedule, the resets and the test architecture.

Clocks
------

======== ============ ================================= ============== =================
clock    port         domain                            period         shift mode
======== ============ ================================= ============== =================
core     ``clk_core`` partitions and all top logic      10 ns          40 ns
                      except the two below
fabric   ``ahb_hclk`` AHB-Lite front end                20 ns          40 ns
test     ``jtag_tck`` TAP controller                    50 ns          50 ns
======== ============ ================================= ============== =================

The three clocks are asynchronous to each other. The core clock is twice the
sensor's 50 MHz pixel clock, and the ``pixel_phase`` input marks every second
core cycle, in which a pixel may be taken. In shift mode the tester drives
``clk_core`` and ``ahb_hclk`` from one 25 MHz source, so the two are timed
together there. TCK is never scanned.

Operation
---------

Software sets up the engine while it is held. After a core reset the hold bit is
set, so the steps are the same at power-up and at every later change:

#. set ``CONTROL.hold`` (already set after reset),
#. wait for ``STATUS.idle``,
#. write the window enable, the ratio, both carriers and both kernels,
#. clear ``CONTROL.hold``.

The hold bit stops dispatch at the next tile boundary. The idle bit rises once
the distributor is between tiles and every dispatched tile has finished its
crop, that is once no copy needs a kernel word or a carrier again. A write to a
setup register or a kernel word at any other time gets an AHB ERROR response
and changes nothing. Tiles in flight keep the carriers, window enable and ratio
that were in force when their first pixel was taken.

Pixels
~~~~~~

A pixel is taken at a core clock edge at which ``pixel_phase``, ``pixel_valid``
and ``pixel_ready`` are all high, so at most one pixel is taken per pixel clock
period even if the source holds it for two core cycles. ``pixel_ready`` changes
only at edges at which ``pixel_phase`` is high. A tile is 4,096 pixels in raster
order (row ``r``, then column ``c``, both 0 to 63), the first with
``pixel_first`` set. Pixels taken while no tile is open and without
``pixel_first`` are dropped, which lets the stream find the next tile after a
reset. ``pixel_first`` on a pixel inside an open tile is ignored.

A core reset loses the tile that is entering, and the distributor starts its
rotation again at copy 0, so tiles are counted from the last core reset. A
source that is not reset goes on with the cut tile once ``pixel_ready`` rises.
For example, if the core alone is reset after pixel 1,000 of a tile, pixels
1,001 to 4,096 are taken and dropped, and the next pixel with ``pixel_first``
opens a tile on copy 0.

Between tiles, ``pixel_ready`` is low while the engine is held or in memory
BIST. It is also low while the copy that is next in rotation still holds the
spectrum of its previous tile, while eight tiles wait for their last phase pair
at the combiner, and while the core is in reset.

Heights
~~~~~~~

Each tile gives 1,024 heights in raster order of the 32 x 32 field, two to a
beat, the earlier one in bits 15:0. ``height_last`` marks the 512th beat. A beat
is transferred at an edge at which ``height_valid`` and ``height_ready`` are
high, and ``height_valid`` and the data hold until then. Tiles come out in the
order in which they went in.

Arithmetic
----------

The reference model (``model/``) implements every step below, and the bench
compares every height bit for bit. Samples are complex, with 16-bit two's
complement real and imaginary parts. A bank word holds the real part in bits
31:16 and the imaginary part in bits 15:0. ``>>>`` is an arithmetic shift, that
is a division rounded towards minus infinity.

Window
~~~~~~

The Hann table has 64 unsigned 16-bit entries,
``W[i] = floor(65535 * 0.5 * (1 - cos(2*pi*i/63)) + 0.5)``. It is symmetric
(``W[i] = W[63-i]``), with ``W[0] = 0`` and ``W[31] = W[32] = 65494``. For pixel
``p`` (12 bits, unsigned) at row ``r`` and column ``c`` the copy receives

* ``t = ((p * W[r] + 2048) >> 12) * W[c]``, then ``x = (t + 65536) >> 17``, with
  the window enabled,
* ``x = p << 3`` with it disabled.

Either way ``0 <= x <= 32760``.

Packing
~~~~~~~

Rows ``2k`` and ``2k+1`` form packed row ``k`` (0 to 31), with
``z[k][c] = x[2k][c] + j * x[2k+1][c]``. An even row's pixel is a masked write
of the real half of its word and an odd row's of the imaginary half.

Butterfly and block floating point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every transform is radix-2, decimation in time, with its input in natural order
and its output in bit-reversed order. An ``N``-point transform (``N = 2^L``) has
``L`` passes. In pass ``p`` (0 to ``L-1``) let ``h = N >> (p+1)``. Its
butterflies take the pairs ``i0 = g*2*h + m`` and ``i1 = i0 + h`` for every group
``g`` from 0 to ``2^p - 1`` and every ``m`` from 0 to ``h-1``, with the twiddle
at ``k = brev_p(g) * 64 / 2^(p+1)`` 64ths of a turn, where ``brev_p`` reverses
the ``p`` low bits of ``g``. After the last pass, position ``i`` holds bin
``brev_L(i)``.

The twiddle table has ``C[k] = round(16384 * cos(2*pi*k/64))`` and
``S[k] = round(16384 * sin(2*pi*k/64))``. A forward transform uses
``w = C[k] - j*S[k]`` and an inverse one ``w = C[k] + j*S[k]``. Only ``k`` from 0
to 31 occurs, and a quarter wave of 17 entries (16384, 16305, 16069, 15679,
15137, 14449, 13623, 12665, 11585, 10394, 9102, 7723, 6270, 4756, 3196, 1606, 0)
gives all of them.

With ``a`` at ``i0``, ``b`` at ``i1`` and the pass's shift ``s``:

* ``t = b * w``, exactly (``t.re = b.re*w.re - b.im*w.im``,
  ``t.im = b.re*w.im + b.im*w.re``),
* ``y0 = (a*16384 + t + 2^(13+s)) >>> (14+s)`` for each part,
* ``y1 = (a*16384 - t + 2^(13+s)) >>> (14+s)`` for each part.

The shift ``s`` of a pass comes from the outputs of the step that wrote its
input: the load, the previous pass, the row split or the crop. That step raises
two flags over all the 16-bit parts ``v`` that it writes: ``big`` if any ``v``
has bit 15 unequal to bit 14, and ``mid`` if any has bit 15 unequal to bit 13.
Then ``s = 2`` if ``big``, else ``1`` if ``mid``, else ``0``. The row split's
flags cover every word that it writes, bin 0 included, and the crop's are taken
after saturation over both fields. The flags of the DC split and of the last
pass of each transform are not used. The flags bound
every input part to ``|v| <= 8193 * 2^s``, so no output part exceeds 19,778
and no pass can overflow. The common scale that the shifts take out does not
change the phase, so it is not kept.

Forward transform
~~~~~~~~~~~~~~~~~

The row transform is a 64-point forward transform of each packed row (six passes
of 1,024 butterflies over all 32 rows). The row split then turns each packed
spectrum ``Z`` into the half spectra of its two real rows, for ``u`` from 1 to
31 and with ``m = 64 - u``:

* even row: ``re = (Z[u].re + Z[m].re + 1) >>> 1``,
  ``im = (Z[u].im - Z[m].im + 1) >>> 1``,
* odd row: ``re = (Z[u].im + Z[m].im + 1) >>> 1``,
  ``im = (Z[m].re - Z[u].re + 1) >>> 1``.

Bin 0 of each row keeps its real DC value and its real Nyquist value in one
word: the even row gets ``Z[0].re + j*Z[32].re`` and the odd row
``Z[0].im + j*Z[32].im``.

The column transform is a 64-point forward transform over the 64 rows of each
of the 32 columns (six passes). Column ``u`` from 1 to 31 then holds the
spectrum ``S[v][u]`` for ``v`` from 0 to 63. Column 0 holds the transform ``P``
of the packed DC and Nyquist column, and the DC split replaces it with the DC
column alone, ``S[v][0].re = (P[v].re + P[n].re + 1) >>> 1`` and
``S[v][0].im = (P[v].im - P[n].im + 1) >>> 1`` with ``n = (64 - v) mod 64``. The
Nyquist column is dropped.

Crop and kernel multiply
~~~~~~~~~~~~~~~~~~~~~~~~

Sideband ``s`` (0 for the first wavelength, 1 for the second) has its carrier at
row ``vc`` (0 to 63) and column ``uc`` (0 to 16). Its field ``F_s`` is 32 x 32,
with the carrier moved to the origin. For ``dv`` and ``du`` from -16 to 15 let
``v = (vc + dv) mod 64`` and ``q = uc + du``. The spectrum sample is
``G = S[v][q]`` when ``q >= 0`` and ``G = conj(S[(64 - v) mod 64][-q])`` when
``q < 0``. With ``e = 32 * (dv mod 32) + (du mod 32)`` and ``K = K_s[e]`` from
kernel memory ``s``:

* ``f.re = sat((G.re*K.re - G.im*K.im + 8192) >>> 14)``,
* ``f.im = sat((G.re*K.im + G.im*K.re + 8192) >>> 14)``,

where ``sat`` limits to -32768 and 32767, and ``F_s[e] = f``. Kernel parts are
Q2.14, so 16384 stands for 1.0.

Inverse transform
~~~~~~~~~~~~~~~~~

Each field is transformed back in two dimensions, 32 points along each row
(index ``du mod 32``, five passes) and then 32 points along each column (five
passes). Each pass covers both fields, so it has 1,024 butterflies, and both
fields share its shift. There is no 1/N scaling.

Phase
~~~~~

The phase of every field sample comes from a CORDIC in vectoring mode with
``CORDIC_ITERATIONS`` iterations (``I``, 10 to 14). The design uses 10, the
count whose partition comes nearest the planned 17,000 cells, and the bench
vectors are made for it. Angles are 16-bit binary
angles, 65536 to the turn, so -32768 stands for -pi. With ``x = re``,
``y = im`` (18-bit signed) and ``z = 0``:

* if ``re < 0`` and ``im >= 0``: ``x = im``, ``y = -re``, ``z = 16384``,
* if ``re < 0`` and ``im < 0``: ``x = -im``, ``y = re``, ``z = -16384``,
* then for ``i`` from 0 to ``I-1``: if ``y >= 0``, ``x += y >>> i``,
  ``y -= x >>> i`` (with the old ``x``) and ``z += A[i]``; otherwise the signs
  swap. ``A`` = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1
  (``floor(65536 * atan(2^-i) / (2*pi) + 0.5)``).

``z`` wraps modulo 65536 and is the wrapped phase. ``x`` and ``y`` stay within
18 bits. A zero sample gets no special case, so its phase is the sum of the
angles (0x46F2 for 10 iterations). A copy sends its phase pairs in raster order
of the field, pair ``n = 32 * (dv mod 32) + (du mod 32)``, each pair with field
0's phase in bits 15:0 and field 1's in bits 31:16. Field sample ``(y, x)``
belongs to tile pixel ``(2y, 2x)``. After the inverse transform the samples
stand at bit-reversed positions in both dimensions, so the readout reverses
both indices.

Height
~~~~~~

For the first wavelength's phase ``p0`` and the second's ``p1`` (signed 16-bit),
and the ratio ``R`` of the synthetic to the first wavelength in unsigned Q3.12
(``RATIO``, 15 bits):

* ``d = (p0 - p1)`` wrapped to signed 16 bits,
* ``n = (d*R - p0*4096 + 2^27) >>> 28``, the fringe order, which lies in -5 to 5,
* ``height = (n*65536 + p0) >>> 4``, signed 16 bits.

One height unit is 1/4096 of half the first wavelength. The first wavelength
must be the shorter one, and ``R = round(4096 * l1 / (l1 - l0))`` for
wavelengths ``l0 < l1`` must stay under 8 (for 660 nm and 780 nm,
``R = 6.5``, RATIO 0x6800).

Partition schedule
------------------

A copy's four banks hold 4,096 words. The lower half (word index bit 11 low)
holds the packed tile and then its spectrum, and the upper half holds the two
fields. Word ``a`` lives in bank (parity of the even bits of ``a``, parity of
the odd bits of ``a``) at address ``a[11:2]``. The two operands of a butterfly
differ in one index bit, so they always lie in different banks, and the address
generator orders each pass so that the bank pair that it reads alternates with
its complement every cycle. The butterfly pipeline takes seven cycles from bank
read to bank write, an odd number, so each cycle reads two banks and writes the
other two.

===== =============================================================
edge  butterfly pipeline
===== =============================================================
0     banks clocked with the read address
1     read data captured in registers at the bank pins
2     operand select and twiddle lookup
3, 4  16 x 16 partial products, then their sums
5     complex sums
6     butterfly sums, shift and rounding into the write register
7     banks clocked with the write
===== =============================================================

Seven cycles is the limit for every pipeline from a bank read to a bank write,
and each pass waits for the last write of the one before. The bank read data has
7.3 ns of clock-to-output at the slow corner, so only a register follows the
bank pins.

============================================================== ===============
step of one tile                                                cycles, at most
============================================================== ===============
row transform, 6 passes of 1,024 butterflies                    6,186
row split                                                        2,060
column transform, 6 passes                                      6,186
DC split                                                           70
crop and kernel multiply of both fields                          2,060
inverse transform, 10 passes                                    10,310
phase readout through both CORDICs                              1,040
next tile's 4,096 load writes, one stolen cycle each            4,096
total, against 34,000                                          32,008
============================================================== ===============

The banks are used as follows during a tile. The load and the row transform
work in the lower half at word ``64k + c`` (packed row ``k``, column ``c``). The
row split writes its results transposed into the upper half, which is free at
that time, at word ``0xA00 xor (64u + r)``, and column passes 0 to 4 run there
in place. Column pass 5 writes back to word ``64u + i`` of the lower half, an
address change that keeps every word in its bank. The crop then reads the
spectrum from the lower half and writes both fields to the upper half.

The two splits read one word a cycle, two cycles for each pair of bins,
because the two words of a pair can lie in one bank. They share the adders of
edge 6 with the multiply bypassed. The splits and the crop write through a
two-entry queue in front of each bank, which takes up to two writes a cycle
and writes its oldest entry whenever the bank is not being read. The
seven-cycle limit covers every pipeline up to its write register. A crop write
may then wait in its queue, at most seven cycles more by the bound that we
prove over every legal carrier, and the inverse transform starts only once all
queues are empty.

The next tile loads into the lower half once the crop has read it, during the
inverse transform and the readout. Each pixel is one masked write in a cycle
that the transform gives up, so a load never waits for the banks. The copy is
ready for a new tile from the end of its crop until that tile's first pixel
arrives, and starts the row transform once all 4,096 pixels are written and the
previous tile's readout is done. Kernel words come in two bursts of 1,024, one
a field, one word a cycle without back-pressure, and the crop takes one word a
cycle.

The time per tile is measured from the start of one row transform to the start
of the next. At the sensor's peak of one pixel every two cycles a copy gets a
tile every 32,768 cycles, so the four copies keep pace with the sensor.

Top
---

==================== ===============================================================
unit                 function
==================== ===============================================================
distributor          takes one pixel a phase, counts the tile raster, applies the
                     window (two pipelined multiplies), sends the tile to copy
                     ``n mod 4``, holds ``pixel_ready`` low while that copy is busy
                     or the combiner's ratio queue is full, and keeps the hold and
                     idle state
kernel store         two kernel SRAMs, one a wavelength; grants 1,024-word bursts in
                     rotation on one 32-bit bus with a valid for each copy; AHB
                     access only while held and idle
combiner             takes phase pairs from the copies in tile order and forms the
                     heights with the ratio that each tile was dispatched with, kept
                     in an eight-entry queue in tile order from the tile's opening
                     to its last pair; five skid-buffered stages (pair,
                     difference, two partial products, their sum, height)
height packer        two heights a beat, ``height_last`` on a tile's last beat
AHB front end        AHB-Lite slave in the fabric domain; a toggle handshake carries
                     each register or kernel access into the core domain
TAP                  IEEE 1149.1 controller with a 4-bit instruction register
MBIST controller     March C- on all 18 SRAMs at once
scan comparator      compares the four copies' chains every shift cycle
==================== ===============================================================

Between the kernel store and the far copies (``u_recon0`` and ``u_recon2``) the
buses cross up to 4.5 mm, so every signal to and from those copies passes one
register stage in the strip at mid-length. A valid/ready stream keeps a skid
buffer at every register stage, so no beat is lost when ``ready`` falls.

Size
----

The plan's 17,000 cells a partition and 14,000 at the top (82,000 in all, at
12 CORDIC iterations) were estimates. At the design's 10 iterations the
synthesized netlists, with the mapper's buffers, hold about 22,000 cells a
partition and 13,000 at the top, about 101,000 in all. Routed, the tree,
repair and hold buffers add about 10% to a partition's cell area and 15% to
the top's.

=============== ==================== =========================== ============
level           cells at synthesis   cell area routed (mm2)      run
=============== ==================== =========================== ============
``eaves_recon`` 21,982               0.395                       ``release-19``
``eaves_dhr``   13,231               0.276                       ``release-19``
whole           101,159              1.856                       ``release-19``
=============== ==================== =========================== ============

Floorplan
---------

The floorplan follows the data flow. Each copy's banks face its logic, the
copies face the strip that carries the top's buses, and the kernel store and
the combiner sit in the arm beside the notch, where the heights leave.

Partition
~~~~~~~~~

``eaves_recon`` is 1,748.16 x 774.90 um (1.355 mm2). Its four banks (416.64 x 336.46 um,
pins on the bottom edge) stand in R0 along the north edge, in name order from
west to east, each with a 10.08 um halo, so that neighbouring halos meet and
the row is 1,747.20 um wide. Below them a logic band of 112 rows (423.36 um)
gives 0.740 mm2, which holds the routed partition's 0.391 mm2 of cells at 52.9%
(spare cells included),
and no bank bus crosses a bank. The band was 122 rows at RTL freeze, when
every flop without a reset had a tie cell of its own (0.020 mm2 in all). All 136 ports lie on Metal4 along the middle 60% of the
south edge (349.6 to 1,398.5 um, 7.68 um apart), from west to east scan, BIST,
configuration, tile stream, clock and reset, kernel bus and phase stream. The
top reaches the north row's ports from TopMetal1, whose 3.28 um pitch would
give the middle third of the edge too few tracks for them.

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5 straps
over each bank (1.8 um wide, a pair every 16.8 um) that join the banks'
Metal4 supply pins, and TopMetal1 straps that are the partition's supply pins
(4.92 um wide, a VDD and VSS pair every 98.40 um). Each strap covers two
TopMetal1 tracks, so 26 of every 30 tracks stay free for the top's wiring over
the partition.

The lowest 260 um of the logic band (3.78 to 263.78 um above the south edge)
is a feedthrough band on Metal5. A routing obstruction keeps the partition's
own wires out of Metal5 there, and the abstract leaves that band open apart
from the grid's via pads, so the top can run its buses east and west over the
south row. The partition uses little Metal5 (11.5% of it after routing), so it
loses nothing that it needs.

Top
~~~

``eaves_dhr`` is an L of 4,039.76 x 1,697.22 um (bounding box 6.856 mm2) with a
notch of 489.68 x 744.66 um at the northeast corner, given to OpenROAD as a polygonal die area, so no row,
strap or pin enters the notch. The four copies form a 2 x 2 cluster in R0 with
``u_recon0`` and ``u_recon1`` in the south row. Their x origins are multiples
of 19.68 um (sites and TopMetal1 tracks) and their y origins multiples of
3.78 um (rows), so the channels are 23.04 um wide between the columns and
26.46 um between the rows. The next step on both grids would pass the 30 um
limit. The channels carry wires only.

The strip is 28 rows (105.84 um) along the south edge under the cluster
(``strip_rows``), and every place north of it is given from its top edge.
Two rows more than at RTL freeze gave the strip's east-west buses the tracks
that they lacked where they pass the AHB pins. The
placer puts the register stages for the far copies along it. Guided into
boxes at mid-length, the two stages piled up at the boxes' edges, where 745
nets then crossed the strip against about 250 anywhere else. The top's buses
run east and west in the strip and in the partitions' feedthrough band, and
reach the north row over the south row on TopMetal1. The arm, east of the
south row, is 490 um wide. Its kernel SRAMs stand back to back at its east
edge. The lower one faces the strip, which runs on under it and holds the
kernel store, and the upper one is mirrored to face a 127 um band at the
notch's corner, which holds the height packer under the height pins and
whatever part of the combiner the placer puts there. TopMetal1 over both
SRAMs carries the wires between the two. The upper SRAM's read data takes
that way too, about 720 um from its pins to the kernel store's read registers
in the strip. The place stage therefore gives every read bit whose capture
registers stand more than 100 um from its pin a ``sg13g2_buf_8`` behind the
pin's first inverter, and fixes both cells beside the pin before
legalization, so the crowded rows there make room for them. All 32 bits of
the upper SRAM qualify, and one of the lower SRAM's. Release 1.1 had
minimum-size inverters and buffers there, which left the design's thinnest
setup margin, and release 1.2 added the strong buffers by an ECO on its
routed database, where legalization left some of them up to 62 um from
their pins.

The combiner (about 0.057 mm2 of cells at synthesis) is larger than the band
and than the free rows at the strip's east end, so the placer spreads it
between the two, 750 um apart. Its product with the ratio is therefore split
into two stages at bit 8 of the ratio, each of which leaves about 4 ns for
that distance. Holding the whole combiner in the strip's east half by a
guide overfilled those rows, and legalization scattered the multiply (run
record ``top-combiner-1``).
The 52 um column between ``u_recon1`` and the SRAMs is a placement
blockage, so it carries wires only. At 33 um its top end, where the upper
SRAM's data and address turn toward its pins, stayed congested.

The outline was sized from the first placement of the top, whose cells came
to 0.23 mm2 against the plan's 0.34 mm2. With the plan's 120 um strip and
600 um arm the top stood at 33.8%, so the strip lost six rows and the arm
130 um, which put the top at 53.4% after its clock tree in release 1.2. The
notch is 130 um narrower than the plan's for that reason. Shared ties took
8,731 um2 of tie cells out of release 2.0, more than its spares and read
drivers add, so the routed top stood at 52.2%, and with release 2.1's
``scan_enable`` tree it stands at 52.7% (run ``release-19``). A strip of 27 rows would
bring it to about 54%, but its global route overflowed one Metal5 edge at the
east edge of ``u_recon1`` beside the wire column's top end, so the strip
keeps 28 rows and the utilization is an open item (run record
``top-ties-1``).

======================================= ======================== =========
ports                                   edge                     layer
======================================= ======================== =========
pixels                                  west                     Metal3
AHB                                     south                    Metal4
``clk_core``, ``rst_core_n``            south, centre            Metal4
test port and scan                      south                    Metal4
heights                                 notch, south edge        Metal4
======================================= ======================== =========

The heights leave at the east end of the notch's south edge, above the band
that holds their registers. The TDO flop and the inverter that clocks it on
TCK's falling edge are fixed beside ``jtag_tdo`` before placement, because
they have about 1 ns to the pin and the rest of the TAP sits wherever its
connections to the core put it. The tree stage drives that inverter from
TCK's root net. Left to the builder, it shared a leaf with TAP flops 1.5 mm
away and launched late enough to leave only +0.148 ns of the output budget.

Signals route up to TopMetal1. TopMetal1 straps lie over the strip and the arm,
with one pair in the vertical channel that joins the two rows, and TopMetal2
straps (30 um wide, a pair every 100 um) cover the whole die except the notch.
The copies join TopMetal2 through TopVia2 where it crosses their TopMetal1
pins. The grid is fed from six taps a rail on TopMetal2, one over each copy,
one over the strip and one over the arm.

Utilization is standard-cell area over the row area, where rows are already cut
back from every macro and partition by its halo. The first placement gives
45.5% in the partition (52% once the clock tree and repair add their usual
15%) and 33.8% at the top, whose cells came out at 0.23 mm2 against the planned
0.34 mm2. The top's free area is set by the strip's tracks and the arm's
SRAMs rather than by its cells, and the outline is fixed from these
measurements at RTL freeze. Spare cells count as cells, and decap cells,
like fill, do not.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for metal-only ECOs. A cluster holds one each
of ``sg13g2_nand2_2``, ``sg13g2_and2_2``, ``sg13g2_nor2_2``,
``sg13g2_or2_2``, ``sg13g2_inv_2``, ``sg13g2_inv_8``, ``sg13g2_buf_2``,
``sg13g2_buf_8``, ``sg13g2_mux2_2`` and ``sg13g2_sdfrbpq_1``, laid side by
side in one row (49 um, 185 um2). The mix follows the fixes that this RTL
is likely to need. Most of its logic is enables, selects and handshakes, so
a late fix usually gates or inverts a condition (the two-input gates of both
polarities and the inverters), picks another source (the mux), strengthens
or delays a net (the buffers), or adds a register stage with the design's
asynchronous reset (the scan flop, whose scan pins are tied off).

The partition has 24 clusters on a grid of 8 x 3 over its logic band, a
pitch of 218 x 141 um, which puts every point of the band within 182 um of
a cluster, and 4,442 um2 of cells (1.1% of its cell area). The top has 18
along the strip (224 um apart) and two in the band at the notch's corner
(245 um apart), 3,701 um2 (1.4%). Across one pitch (about 0.05 pF with the
pins) a ``sg13g2_buf_2`` or ``sg13g2_inv_2`` switches in about 0.17 ns at
the slow corner and a ``sg13g2_buf_8`` or ``sg13g2_inv_8`` in about 0.06 ns,
so either pair can carry a fix to the next cluster. Clusters keep clear of
the macro halos, the partition's pin band (``spare_keepouts``) and the top's
wire column.

Every spare is placed before global placement, fixed and held by
dont_touch, so no later stage moves, sizes or removes it. Its inputs are
tied low through the shared tie cells and its outputs are open. The flop's
clock is tied low too, since a flop on the tree would load a leaf and burn
clock power for nothing, and the sign-off command's constraint check accepts
a register with a tied clock. The flop is on no scan chain. The clusters of
both levels, with their places, are listed in the integration notes.

Ties
~~~~

The kit's flops all have a reset pin, so synthesis ties the reset of every
flop without one. Each tied pin first gets a tie cell of its own, and after
global placement the pins are grouped along a spanning tree of their places,
up to 8 pins (the kit's fanout limit) within 25 um of one new tie cell
(``tie_sharing``). Both levels use the rule. At the top it took the tie
cells from 1,649 in release 1.2 to 446, although they now also tie the
spares' 400 inputs, and recovered 8,731 um2 of cells (run record
``top-ties-1``). The partition has 613 (545 before the spares).

Fill and decoupling
~~~~~~~~~~~~~~~~~~~

The route stage fills every row with plain fill before detailed routing,
so the router sees the final rows. The finish stage then replaces that fill
with the kit's decap cells, ``sg13g2_decap_8`` first and then
``sg13g2_decap_4``, and gives the one to three sites that they leave to
``sg13g2_fill_2`` and ``sg13g2_fill_1``. A decap has no pin but its
supplies, and the routed Metal1 is only the via pads on the cells' own
pins, so nothing is routed again. The kit's deck found no M1.b marker with
decaps placed either before detailed routing or after it (run record
``decap-fill-1``). Placed before, they made the top's ECO routing stall.

=========================== ======================== ========================
figure                      ``eaves_recon``          ``eaves_dhr``
=========================== ======================== ========================
``sg13g2_decap_8``          21,511                   12,580
``sg13g2_decap_4``          5,052                    3,585
decap area                  309,872 um2 (42% of the  185,795 um2 (35% of the
                            rows)                    rows)
leakage, typical corner     0.019 mW                 0.011 mW
clock leaf buffers with a   384 of 384 (19.9 a leaf) 301 of 301 (19.4 a leaf)
decap within 10 um
decap in the 20 um band     2,221 to 2,609 um2 a     2,011 um2 (lower), 454
along each SRAM's pin edge  bank                     um2 (upper)
=========================== ======================== ========================

The decaps take whatever the logic leaves, so they stand beside every clock
leaf and along the SRAMs' pin edges, where the macros' Metal4 supply pins
come down. The upper kernel SRAM's band holds less because its read drivers
and the height packer's cells stand there. The figures come from ``make
decap-report`` on the final databases of run ``release-19``, and the
leakage from the kit's typical Liberty (791 pW a ``sg13g2_decap_8``, 396 pW a
``sg13g2_decap_4``).

Clock trees
~~~~~~~~~~~

Both levels build their trees with OpenROAD's builder from ``sg13g2_buf_8``
and ``sg13g2_buf_4`` under a ``sg13g2_buf_16`` root. The kit's fanout limit
of 8 holds on clock nets too, so a leaf drives at most 8 sinks within 60 um.
The SRAMs are taken off the tree while it is built, because the builder
would clock them from a macro tree of their own well ahead of the flops.
Each then gets a buffer beside its clock pins, driven from the parent of the
nearest leaf, so it is clocked like that leaf's flops. Sinks that the builder
leaves on a branch buffer would be clocked one buffer early, so each group
of them gets a leaf buffer of its own on that branch.

The partition's tree has four branches, the free one and one under each
clock gate (CORDIC, butterfly pipeline and bank read). The builder balances
them with the placement estimate, but routing does not stretch them alike.
The CORDIC's tree came out 0.17 ns ahead of the pipeline's, so its gate is
clocked through one more buffer. The free branch's longest nets, from its
fourth level to the leaves, went from about 0.18 to 0.25 ns of slew once
routed, so every tree buffer whose net the estimate puts over 0.12 ns of slew
is the next size up. Routed, the partition's flops are clocked 1.77 to 2.00
ns after ``clk_core`` at the slow corner and its banks 1.80 to 1.87 ns after
it. The partition's timing views carry this insertion delay, and the top's
builder balances the partitions' clock pins against its own flops with it.

The top's register sinks lie in the strip and the arm, around the partition
cluster, while its tree is an H-tree over the whole L. Its builder may
therefore plan branch points over the partitions, and legalization takes each
to the nearest row. Kept off the partitions by the builder, every such branch
point went to the strip, and the band under the height pins was clocked from
the strip over 2 mm of unbuffered wire, 0.6 ns after the other port
registers. Leaf buffers that legalization leaves more than 50 um from the
centre of their sinks are put back there before the rest is legalized again.
The builder holds its leaves to the kit's fanout of 8 but not its upper
levels. With shared ties at the top it gave TCK's root 16 buffers to drive,
so any tree net over 8 sinks is split into groups of at most 8 by place,
each behind a new buffer of the driver's size.

An SRAM's read data is launched by its clock and captured by registers that
may stand far from it. The upper kernel SRAM hangs on the north end of the
trunk that climbs the wire column, while the registers that take its read
data sit in the strip, so a buffer beside its clock pins clocked it 0.15 ns
after their mean at the slow corner in release 1.1 (3.03 against 2.87 ns).
At the top, each kernel SRAM's buffer is therefore driven from the parent of
the leaf nearest the registers that capture its reads, and placed beside that
parent's driver, so the SRAM is clocked like those registers and the long
wire is the buffer's own (``macro_clock_at_reads``). Release 1.2 made the
same change by an ECO. The partition's banks keep the first rule, since
their read registers stand at their pins.

Resets
------

Each clock domain has its own active-low reset.

=============== ================== ======================================= ==============
reset           domain             what it alone does                      minimum
=============== ================== ======================================= ==============
``rst_core_n``  core, partitions   clears the engine: tiles in flight,     200 ns, and at
                                   setup registers, kernel bursts, BIST    least four TCK
                                   run and comparator; sets hold           cycles
``ahb_hresetn`` fabric             returns the AHB slave to idle, drops a  80 ns
                                   transfer in progress
``jtag_trst_n`` test               resets the TAP to Test-Logic-Reset      200 ns
                                   (IDCODE, copy 0, comparison and port
                                   capture off)
=============== ================== ======================================= ==============

Each minimum covers four cycles of the slowest clock that the reset's notices
reach (the core's reach the fabric and TCK, the fabric's and TCK's reach the
core), so with every clock running the other side has cleared before the
release. ``rst_core_n`` is asserted
asynchronously and released through a two-stage synchronizer, whose output also
resets the copies. ``ahb_hresetn`` is released synchronously to ``ahb_hclk`` as
AMBA requires, and ``jtag_trst_n`` with TCK low, so both are used directly and
the first transfer or TCK edge after release is taken. In scan mode every
internal reset comes straight from its port.

While the core is in reset, ``pixel_ready`` and ``height_valid`` are low and
every AHB transfer gets an ERROR response. The kernel SRAMs lose nothing in a
reset, but a tile whose kernel burst was cut short is lost with the rest of the
engine's state. Their enable, write and BIST pins come from registers without
a reset, so a core reset moves them only at a clock edge. An access already at
the pins completes, and the next edge takes them low.

Handshakes between domains
~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset clears asynchronously only the flops of its own domain. Two toggle
handshakes cross between domains: the AHB request and acknowledge between the
fabric and the core, and the MBIST start and mismatch clear requests from TCK
to the core. Each domain's reset reaches the other side of a handshake as a
notice instead. The notice is a flop that the reset sets in its own domain. The
other domain takes it through a two-stage synchronizer, uses it as a
synchronous clear of its side of the handshake, and raises an acknowledge once
the clear has acted. The acknowledge comes back through a two-stage
synchronizer and one more register, and the notice drops one edge later. The
other domain ends its clear when it sees the notice fall and drops the
acknowledge one edge after that, and the notice ends once that fall has come
back through the same three registers. Until then neither side starts or takes
a request on that handshake, so a stopped clock only delays the end of a
notice, and no access is repeated or invented after one domain's reset
whatever the other clock does.

The wait for the falling acknowledge matters when one domain is reset twice
in quick succession. If the other clock stops after the first notice has
dropped but before that domain has dropped its acknowledge, the second notice
finds the acknowledge still high and drops at once, and the other domain never
clears for the second reset. Had the first domain moved a toggle between the
two resets, and the other domain caught it in its synchronizer just before its
clock stopped, it would take that request once its clock returned and take the
reset's return of the toggle to zero as a second one. Since no toggle moves
before the acknowledge has fallen, an acknowledge left over from an earlier
notice never has a toggle behind it.

Every toggle is received through three registers, one more than a notice, so a
reset that moves a toggle and raises its notice at the same time is always seen
as the notice first. Both ends of each toggle return to zero after either reset.

=============== ============================================ ===========================================
notice of       cleared on the other side                    until the notice drops
=============== ============================================ ===========================================
``ahb_hresetn`` the core's record of the last request and    a transfer taken after the reset waits with
                the answer that it owes; an access already   wait states before it crosses
                issued completes, and its answer is dropped
``rst_core_n``  the fabric's request toggle, a transfer in   AHB transfers get ERROR, and MBIST start
                flight ending with ERROR, and the TAP's      and mismatch clear requests are ignored
                start and clear toggles
``jtag_trst_n`` the core's record of the start and clear     MBIST start and mismatch clear requests
                toggles, held at zero                        are ignored
=============== ============================================ ===========================================

How long after the later release each notice ends, with every clock running,
is given at the rated clocks in *eaves-dhr interface*, sections AHB registers
and Test port. For example, if
``ahb_hresetn`` falls while the core drives a kernel write, the write completes
and leaves the new word, and its answer is dropped. The fall of the request
toggle reaches the core after the notice, so the core cannot take it for a new
request, and the first transfer after the release waits until the notice has
ended.

Memory BIST
-----------

The MBIST controller runs March C- (``up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; up r0``, 10,240 operations) on all 18 SRAMs at once through their
BIST ports. It broadcasts each operation through pipeline registers to a BIST
slice in each copy and to the kernel store. Each slice drives its banks' BIST
pins and compares the read data in the registers at the bank pins with the
expected value, so each copy returns four fail bits. A run starts from the TAP
only while the engine is held and idle; a request at any other time, or while
an AHB kernel access is being served, is ignored.
No SRAM is read or written in the cycle before or after its ``A_BIST_EN``
changes, as the SRAM datasheet requires. While a run is active, dispatch stays
stopped whatever the hold bit says, and kernel accesses get an ERROR response.
A run takes about 10,300 core cycles, against 12,000, and leaves the kernels to
be loaded again.

Scan
----

Each copy has two chains. Chain ``c`` of every copy starts at ``scan_in[c]`` and
ends in a lockup latch at that copy's ``scan_out[c]``. The top has two chains of
its own, from ``scan_in[3:2]`` to ``scan_out[3:2]``, none longer than a copy's,
with a lockup latch wherever a chain passes between core and fabric flops.
They end in a flop, whose output has the top's full 50% of the period outside
at functional speed, since a lockup latch there would launch half a cycle
late. Chain 3 closes with the fabric's flops, so ``scan_out[3]`` is timed on
``ahb_hclk``. The chains are stitched in placement order after global placement, and each level's
chains agree within 1% in length. The TAP, the mismatch flags and both stages
of every synchronizer stay off the chains. Clock gates are ``sg13g2_slgcp_1``
cells behind a wrapper, with ``scan_mode`` on their test enable.

The scan comparator registers the four copies' chain outputs every shift cycle
and sets a sticky mismatch flag for a copy whose bit differs from the majority
of the other three. ``scan_out[1:0]`` carries the selected copy's chains (copy 0
unless ``SCAN_SELECT`` says otherwise). Comparison starts only once the TAP sets
its enable bit, after the first pattern is loaded.

The capture pulse comes one period after the last shift edge, and
``scan_enable`` falls in between, so it must reach every scan flop of the top
and of all four copies within 10 ns less its 5 ns port budget. Each level
builds its own enable tree in the scan stage: a spanning tree of the flops'
enable pins is cut into nets of at most 8 loads, with buffers from
``sg13g2_buf_4`` up, at most two stacked among the flops, and
``sg13g2_buf_16`` repeaters toward the far loads. The top gives the copies'
enable pins a net of their own, and its ``scan_enable`` pin stands at
2,600 um on the south edge, apart from the other test pins, about 2.2 mm
from the west copies' pins and beside the fabric's flops. In run
``release-19`` the enable reached a copy's pin 1.22 ns after the top's pin
and its far flops 2.16 ns after the copy's pin, at the slow corner with the
flow's own extraction.

The copies must answer alike in capture, so in scan mode the SRAMs are disabled
and each bank read register captures its bank's write data in place of
``A_DOUT``, and each copy's input registers keep their scanned value in place
of loading from the ports. The top's own output registers towards the copies
observe what it sends them.

These patterns leave the wires between the top's last registers and the
copies' input registers untested, over 50 a copy and some of them millimetres
long. A stuck repeater on ``kernel_data[7]`` just before ``u_recon2`` is seen
by no flop, since the copy never loads the wire and the four chains still
agree. A second set of patterns covers these wires. With ``SCAN_SELECT[3]``
set, the TAP drives ``scan_capture_ports`` of every copy high, and then in a
capture cycle each input register that would keep its scanned value loads its
port as in functional use, and ``phase_ready`` reaches the copy's output
stage. Shift is the same either way, and with ``scan_mode`` low the bit has no
effect.

Because the copies then see different inputs (each has its own valid and
ready wires, and the far copies take theirs from the strip), the port patterns
run with comparison off, and each copy is unloaded in turn through
``SCAN_SELECT[1:0]``, with one load and capture for each copy. Like the copy
select and the compare enable, the bit is written only while the scan clock
is stopped before the patterns are shifted, and it is held through them. It
therefore goes from its TCK register straight to the four copies, with no
synchronizer and no strip stage, and is timed as a crossing like the other
two.

The scan simulation of the netlists checks both sets of patterns. A
comparison pattern must leave every mismatch flag clear, and one flop held at
0 in a copy's chain must flag that copy alone. For the port patterns, one
input wire of one copy (``kernel_data[7]`` of ``u_recon2`` by default) is held
at the value that contradicts what the top sends. With ``SCAN_SELECT[3]`` set,
every copy must unload differently from its held-register capture, and the
held wire must change the unload of its own copy and of no other. With the
bit clear, the four copies must unload alike and the held wire must change
nothing, which is the blind spot that the port patterns close.
