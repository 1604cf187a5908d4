eaves_dhr: the arm's floorplan again
====================================

The routed top of run ``top-route-3`` kept 20 router markers, a VDD to VSS
short and 66 antenna violations, all where copy 3's buses and the height
registers met in the 33 um column between ``u_recon1`` and the kernel SRAMs.
Its global route had left 186 congested edges there, so antenna repair and
``repair_design`` had been skipped on the top's global routes. The height
registers had been guided to the notch's corner, which the upper SRAM's halo
filled, so all 167 of their cells sat in the column. These runs tried
arrangements of the arm with the other changes of this round in place (the
sign-off fixes below), each judged at its first global route with 20
congestion iterations and 4 threads, from the partition of run
``recon-route-7``.

================================================ ========== ======== =========== ============
arm                                              HPWL       overflow congested   worst setup
                                                 (placed)            edges       (placement)
================================================ ========== ======== =========== ============
SRAMs facing a middle band (``top-route-3``)     1.200 mm   210      186         +0.076 ns
back to back, column open, TAP at its pins                  stopped              -1.557 ns
back to back, column blocked, TAP guided         1.640 mm   12,745   8,685       -0.603 ns
middle band, upper SRAM 58 um lower              1.194 mm   1,161    830         +0.506 ns
middle band, height registers in it              1.251 mm   684      483         +0.578 ns
as above, height pins at the notch's east end    1.251 mm   433      311         +0.581 ns
back to back, column blocked, TDO flop fixed     1.271 mm   11       11          -0.008 ns
================================================ ========== ======== =========== ============

Guiding the whole TAP to the test pins moved 125 cells 1.5 mm after global
placement and stretched every net between the TAP and the MBIST controller
and the comparator, which alone made the third row overflow. Only the TDO
flop and the inverter that clocks it on the falling edge need to be at the
pin, so the floorplan now fixes just those two beside ``jtag_tdo``::

  [INFO FLW-0013] TDO flop and its clock inverter fixed at 11.34 um beside jtag_tdo

With the band between the SRAMs every variant left the strip's traffic into
the arm (the copies' phase words into the combiner, the kernel store's AHB
words) climbing the column beside the lower SRAM, where TopMetal1 over
``u_recon1`` needs Metal5 jogs that the partition has only in its
feedthrough band. With the SRAMs back to back the strip runs on under the
lower one, which faces it, the combiner and the height registers sit in a
127 um band under the notch, and TopMetal1 over both SRAMs joins the two.
The column is a placement blockage, since the placer otherwise strung the
combiner's product stage along it. That arrangement is the one kept.

Two more findings of these runs:

* ``repair_design`` on the top's global routes was still in its first pass
  after 9 minutes, as it had been after 14 in ``top-route-1``. The tree stage
  now cuts the top's nets at 1,000 um instead (448 buffers on 396 nets), and
  the route stage repairs timing only.
* The strip's top rail (VSS at y = 105.84 um) had no via to TopMetal1: the
  partitions' grid halo kept the core grid's straps out of the row under
  the partitions. With no halo at their south edge the straps reach 106.47 um
  and the rail has its vias.

The sign-off fixes in this round, judged by the sign-off run after routing:

* The top's chains end in a flop, not a lockup latch. A latch launches on the
  falling edge and left nothing of the specification's 50% output share
  (``scan_out[2]`` -2.36 ns outside shift). ``scan_out[3]`` is timed on
  ``ahb_hclk``, whose flops close chain 3.
* The AHB handshake's synchronizer exceptions apply in shift too, where the
  52 hold misses of -1.63 ns were paths into synchronizer first stages and
  into scan flops' data pins, neither of which carries anything while
  shifting.
* The lowest bit of each copy's phase words is tied low (six of the ten
  CORDIC angle steps are odd), and has a static crossing entry.

Global routing without ``overflow_allowed`` (100 congestion iterations, so
that antenna repair could run) stopped on GRT-0116 with the same few edges,
so the setting stays.

Routed top
----------

The kept arrangement went through the route and finish stages twice, in
about 15 minutes each with 4 threads (run ``release-1`` spent 69 minutes in
the old top's detailed route). Both came out with no router marker. The
first left two flops in the upper band on a branch net of the clock tree,
driven from the strip 1.5 mm away (1.07 ns of clock slew and -0.26 ns of
hold). The tree stage now gives any flop farther than 200 um from a branch
driver a buffer of its own, as it does for the SRAMs::

  [INFO FLW-0051] u_combiner.u_difference_stage.out_data\[16\]$_DFFE_PP_ clocked by stray_clock_buffer1, beside clkbuf_leaf_26_clk_core_regs 402 um away
  [INFO FLW-0060] 0 router markers, 52 antenna violations

Sign-off checks of the second one (``top-route-5``), from a whole run in a
scratch folder whose build had no sign-off run of the partition beside it:

========================== ======================= =======================
check                      ``release-1``           ``top-route-5``
========================== ======================= =======================
router markers             20                      0
setup, slow corner         -2.362 ns               -0.348 ns (11 endpoints)
hold                       -1.630 ns (shift)       met in every mode
port-register skew         0.66 ns                 passes
static IR drop             VSS 4.14%               VSS 0.46%, VDD 0.46%
crossings, routing, clocks open                    pass
antenna                    66 nets                 52 nets
slew and capacitance       103 and 58 pins         12 and 5 pins
cell area (utilization)    260,952 um2 (55.5%)     274,268 um2 (57.7%)
========================== ======================= =======================

The remaining setup miss is the combiner's multiplier, which the placer
split between the strip and the upper band. Its DRC check reported 8,192
``metal1_pin_Offgrid`` markers inside ``u_recon3``'s footprint, and its LVS
and levels checks wanted the partition's own sign-off run, which that build
folder lacked; these are not understood yet. Cutting nets at 1,500 um in the
tree stage in place of 1,000 um routed as cleanly with 7,300 um2 less area
(50 antennas), and was not judged by sign-off. Guiding the combiner into the
upper band and placing the rest again around it made the timing-driven
placer's repair stop on RSZ-2008 and was dropped for now. Flat timing, the
targets script and ``make signoff`` were not run on this floorplan.
