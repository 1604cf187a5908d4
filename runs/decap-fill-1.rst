Decap cells in the fill (decap-fill-1)
======================================

The route stage fills every row with plain fill cells before detailed
routing, because the kit's decap cells were said to break M1.b beside some
neighbours. The sign-off tool's help on decks gives the same advice for IHP,
and a second statement holds that decaps are clean when they are placed
before detailed routing. No run of ours showed either. This record tests
both on release 1.2's partition (run ``release-7``), with ``sg13g2_decap_8``
and ``sg13g2_decap_4`` in every gap where they fit.

Neither trial breaks M1.b. The kit's main rule set finds the same 8 markers
in both trials as in the released GDS, all of them inside the kit's SRAM
layout, whether the decaps go in after routing without a new route (trial
A) or before detailed routing as the flow places fill (trial B). Decaps can
therefore go into the fill of both levels with no exclusion, padding or
banned width. Only the fill list needs care, for a reason of the placer's
own (below).

Metal1 at the abutment
----------------------

The rule, in the kit's main deck (table 5.16, Metal1), with ``M1_b`` at
0.18 um in the kit's rule values::

  m1_b_l = metal1_drw.space(m1_b_value.um, euclidian)
  m1_b_l.output('M1.b', "5.16. M1.b: Min. Metal1 space or notch: #{m1_b_value}μm.")

In the kit's cell layout, the Metal1 of ``sg13g2_decap_4`` stays 0.13 um
inside its west and east edges (the VSS fingers at x 0.13 to 0.855 and 1.51
to 1.79 um, y 0.22 to 0.935 um, and the VDD fingers above them). The Metal1
of ``sg13g2_decap_8`` stays 0.155 to 0.175 um inside. A neighbour would need
Metal1 within 0.05 um of the shared edge to break M1.b beside a decap_4.

Every one of the kit's 84 cells was abutted to both decaps, on both sides and
with both cells in both horizontal orientations, and the Metal1 between the
rails was checked for spacing with KLayout on the kit's GDS. No pair comes
closer than 0.18 um. The closest are:

============ ================================== ========= =======================================================
space (um)   decap and neighbour                side      shapes
============ ================================== ========= =======================================================
0.235        ``decap_4``, ``and2_1``/``and2_2`` east      decap VSS finger (x 1.51 to 1.79) against the and2's
                                                          input A (0.105 um inside its west edge, y 0.405 to 0.96)
0.260        ``decap_4``, ``decap_4``           either    VSS finger against VSS finger
0.260        ``decap_4``, ``nand2b_2``,         east      decap VSS finger against Metal1 at 0.13 um inside the
             ``o21ai_1``                                  neighbour's west edge
0.270        ``decap_8``, ``and2_1``/``and2_2`` east      decap VSS finger (to x 3.195) against input A
============ ================================== ========= =======================================================

A cell in the next row sees only the rail that both rows share, since the
decap's fingers join that rail, so no vertical neighbour can break M1.b
either. The deck does catch a decap's M1.b when there is one. Run on its
Metal1 table alone over a ``decap_4`` and an ``and2_1`` abutted, and over the
same pair with the and2 moved 0.06 um closer, it reports one marker, on the
second pair at the edges above::

  'M1.b' control ['edge-pair: (1.965,10.405;1.965,10.96)|(1.79,10.935;1.79,10.363)']

Trials
------

The released partition's ``final.odb``, ``final.def``, ``final.gds``,
``groute.odb`` and logs were copied to a scratch folder, together with the
flow and constraints of commit 3812555, which are those of release 1.2. The
fill is placed by ``scripts/decap_probe.tcl``, which removes every fill and
decap cell and fills again in one pass with::

  filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

The placer fills each gap greedily from the widest master, so
``sg13g2_fill_8`` (8 sites) and ``fill_4`` (4 sites) must stay out of the
list, or they take the gaps ahead of ``decap_8`` (7 sites) and ``decap_4``.
A first pass with the two decaps alone, to be followed by plain fill, stopped
at the first gap that 7 and 4 sites could not fill greedily::

  [ERROR DPL-0002] Could not fill gap of 496 sites (238.08x3.78 um) at (0.48, 3.78) um between core_left and _38058_

Trial A reads ``final.odb`` and puts the decaps in under the released wires,
with no new routing. Trial B reads ``groute.odb``, which the route stage
writes just before its fill, puts the decaps in, and routes it in detail
with a copy of the route stage's tail from the fill step on (the same
``detailed_route`` options and antenna rounds, with the list above in the
antenna rounds' fill too). The commands, from the scratch folder (the probe
on ``groute.odb`` ran with one thread)::

  export LEVEL=eaves_recon FLOW=tree/flow THREADS=4 SDC=tree/constraints/eaves_recon/flow.sdc

  BUILD=trial_a DECAP_START=release/final.odb openroad -no_splash -exit scripts/decap_probe.tcl
  $PYTHON_EXE tree/flow/stream_gds.py trial_a/decap.def trial_a/decap.gds

  BUILD=trial_b DECAP_START=release/groute.odb openroad -no_splash -exit scripts/decap_probe.tcl
  BUILD=trial_b openroad -no_splash -exit route_b.tcl
  BUILD=trial_b DECAP_START=trial_b/route.odb DECAP_REFILL=0 \
    openroad -no_splash -exit scripts/decap_probe.tcl
  $PYTHON_EXE tree/flow/stream_gds.py trial_b/route.def trial_b/route.gds

Each GDS, and the released one as the reference, was checked with the kit's
main rule set, run by the kit's own script with its own options (extra rules
and density left out, 4 threads)::

  $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=GDS \
    --run_dir=DIR --mp=1 --density_thr=4 --disable_extra_rules --no_density

Every run reported on 590 rules, M1.b among them, and ended on the same
lines::

  | ERROR   | ❌ --- KLayout DRC Check Failed: Violations were detected in the layout. --- ❌
  | ERROR   | Violated rules are : {'metal1_pin_Offgrid'}

The 8 markers are in the kit's SRAM layout, in its cell
``RM_IHPSG13_1P_BLDRV`` (in both of its orientations), and are the same
in the released GDS, which sign-off passed with the kit's SRAM as a black
box::

  metal1_pin_Offgrid in RM_IHPSG13_1P_BLDRV:r0 at edge-pair: (0.001,3.9;0.001,3.9)/(0.001,3.9;0.001,3.9)
  metal1_pin_Offgrid in RM_IHPSG13_1P_BLDRV:m90 at edge-pair: (0.601,4.5;0.601,4.5)/(0.601,4.5;0.601,4.5)

Trial A leaves the released wires over the decaps' Metal1. A short between
a routed via pad and a decap's finger merges into one shape, which the rule
deck does not flag, so the streamed GDS of each trial was also checked for
routed Metal1 (the top cell's wires and the via cells' pads, rails left out)
touching the decaps' Metal1 between the rails. Neither trial has any, and
the nearest routed Metal1 is 0.465 um from a decap finger in both. The same
check finds the short in a control, a ``decap_4`` dropped onto a routed
``sg13g2_and2_1`` (``_19120_``), whose input A carries a Via1 pad::

  routed Metal1 touching a decap finger: 2
    touching (1310.735,229.635;1311.025,229.845)

The router's own checker (``drt::check_drc``) reported nothing on trial A,
but it reported nothing on that control either, so it cannot vouch for decap
Metal1 and its result is set aside. In trial B the router found 5,653
violations in its first iteration against 5,651 in the release's route stage
and closed them the same way, to 0 markers, with the same 2 diodes from its
antenna round.

Results
-------

The partition has 739,695 um2 of rows.

======================================== =============== =============== ===============
figure                                   release-7       trial A         trial B
======================================== =============== =============== ===============
logic cells                              24,516          24,516          24,516
logic area                               386,235 um2     386,235 um2     386,235 um2
antenna diodes                           106             106             106
``sg13g2_decap_8``                       0               22,281          22,281
``sg13g2_decap_4``                       0               4,929           4,929
decap area                               0               318,759 um2     318,759 um2
decap share of the rows                  0               43.1%           43.1%
fill cells                               38,676          12,642          12,642
fill area                                352,883 um2     34,123 um2      34,123 um2
KLayout markers, M1.b                    0               0               0
KLayout markers, others                  8               8               8
routed Metal1 touching a decap           no decaps       0               0
nearest routed Metal1 to a decap         no decaps       0.465 um        0.465 um
router markers                           0               not routed      0
antenna violations                       0               not routed      0
======================================== =============== =============== ===============

The decaps stand wherever the logic leaves 7 or 4 free sites, which puts
them beside every clock leaf and along the banks' pin edges. The probe
follows the tree from the clock port through buffers and clock gates. Of its
583 buffers, 391 are leaves (380 of the builder's ``clkbuf_*``, 4 bank clock
buffers, 6 branch leaf buffers and the CORDIC gate's delay buffer), and
every one of them has a decap within 10 um, 19.7 on average. The banks' VDD
pins are Metal4 stripes along their south edges, and the band counted is the
20 um south of each bank, of which the halo takes 10.08 um:

============ ============ ============ ============ ============
bank         decap        fill         logic        released fill
============ ============ ============ ============ ============
``u_bank0``  2,155 um2    141 um2      1,324 um2    2,296 um2
``u_bank1``  1,889 um2    150 um2      1,586 um2    2,039 um2
``u_bank2``  2,531 um2    130 um2      965 um2      2,660 um2
``u_bank3``  2,460 um2    101 um2      1,064 um2    2,561 um2
============ ============ ============ ============ ============

The top level was checked once, with decaps at both levels. The probe
filled release 1.2's top (the ECO's final database of ``release-7``) in the
same way as trial A, and its GDS was streamed with trial B's partition in
place of the released one::

  LEVEL=eaves_dhr FLOW=tree/flow THREADS=1 BUILD=top_a DECAP_START=release_top/final.odb \
    openroad -no_splash -exit scripts/decap_probe.tcl
  $PYTHON_EXE tree/flow/stream_gds.py top_a/decap.def top_a/decap.gds \
    --macro release_top/eaves_recon.lef trial_b/route.gds

The main rule set found no M1.b marker there either, only 24 markers of
``metal1_pin_Offgrid``, all in the kit's ``RM_IHPSG13_1P_BLDRV`` (in the
top's SRAM copy and the partition's, in each orientation). No routed
Metal1 of the top touches a decap, and the nearest is 0.465 um away. The
released top's GDS was not run through the deck here.

======================================== =============== ===============
top (523,930 um2 of rows)                release-7       decaps
======================================== =============== ===============
logic cells                              16,884          16,884
antenna diodes                           918             918
``sg13g2_decap_8``                       0               11,963
``sg13g2_decap_4``                       0               3,802
decap area                               0               179,533 um2
decap share of the rows                  0               34.3%
fill area                                207,114 um2     27,581 um2
leaf buffers with a decap within 10 um   0 of 300        300 of 300
decap in the kernel SRAMs' pin bands     0               1,069 and 867 um2
KLayout markers, M1.b                    0 (sign-off)    0
======================================== =============== ===============

The kernel SRAMs' pin bands are the 20 um south of ``u_kernel0`` and north
of ``u_kernel1``, which is mirrored.

The probe takes 6 s and each GDS 3 to 4 s. At 4 threads the main rule set
took 788 s on the released GDS, 913 s on trial A, 851 s on trial B (2.9 GB
peak each) and 1,972 s on the top (4.6 GB). Trial B's routing session took
1,514 s (2.1 GB peak), and its detailed routing 14 min 51 s against 9 min
9 s in ``release-7``. Two other route stages ran on the machine at the same
time, and the router's iteration counts match the release's within 0.1%, so
the difference in time is not the decaps'.

Rule
----

No neighbour, padding or decap width has to be excluded, and the order
does not matter for the rules either. Signal routing starts at Metal2, so
routed Metal1 is only the via pads on the logic cells' pins, none of which
reach a decap. The decaps can go in where the flow fills now, before
detailed routing, with a fill list that keeps the two widest plain fill
cells out::

  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

The same list is needed wherever a stage fills again (the route stage's
antenna rounds and the ECO stage's rounds), and remove_fillers takes the
decaps out with the fill. A short between a via pad and a decap is left to
LVS at sign-off, since neither the rule deck nor the router's checker flags
it. No trial C was needed.

In the flow
-----------

The list above first went into the route stage's fill, before detailed
routing, and into the ECO stage's refills. The partition built that way
routed with 0 router markers and passed its whole sign-off run, DRC and LVS
included (``SIGNOFF PASS eaves_recon: 29 passed``). The top's ECO stage,
which routes again the nets that its repair changed, then stalled. Its
first round went through two optimization iterations as usual and then
wrote nothing for 35 minutes, at one core's load and 8.7 GB, inside one
iteration::

  [INFO FLW-0073] round 1: 21 cells added, 203 nets to route again
  [INFO DRT-0199]   Number of violations = 1365.
  [INFO DRT-0199]   Number of violations = 138.
  [INFO DRT-0199]   Number of violations = 90.
  [INFO DRT-0195] Start 3rd guides tiles iteration.
      Completing 10% with 90 violations.
      Completing 20% with 90 violations.

A trial build of the same top with plain fill had gone through the same
round (1,018, 110, 102, then 0 violations) and two more in 13 minutes. The
run was stopped, and the cause inside the router was not traced. Since
trial A shows the decaps clean after routing as well, the route and ECO
stages now fill plainly as in release 1.2, and the finish stage replaces
that fill with the list above, on the final database, without routing
again. On the plain-filled trial top the finish stage reported::

  [INFO FLW-0019] 25126 fill cells gave way to 16349 decap cells (188093 um2)

Not checked
-----------

- The density rules and the extra rules of the kit's deck were not run, nor
  its antenna deck. The flow adds no metal fill.
- Neither trial went through the ECO and finish stages or sign-off, so LVS,
  extracted timing, IR drop and power with decaps were not run here. The
  release record has them for the build with decaps at both levels. The
  kit's typical Liberty gives ``sg13g2_decap_8`` 791 pW of leakage and
  ``sg13g2_decap_4`` 396 pW, about 0.02 mW for the partition's decaps.
- The IR-driven ``insert_decap`` was not tried.
