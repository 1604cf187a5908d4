The top's ECO routing stalled in the router's guide-tiles flow (eco-stall-1)
==========================================================================

Release 2.1's first builds of the top stopped making progress in the ECO
stage. The development build (commit ced5e19, 4 threads) and release run
``release-12`` (a clean clone of ce42ce6) reached the same routed database
and the same first ECO round, as the flow is repeatable at a fixed thread
count::

  routed database: 72 setup and 1 hold endpoints, 51 slew and 11 capacitance violators, 1 antenna violations, router markers 0
  25 drivers of slew or capacitance violators sized up to sg13g2_buf_16
  round 1: 23 cells added, 230 nets to route again

The detailed router then went through its own schedule::

  Start 0th optimization iteration.   Number of violations = 1647.
  Start 1st optimization iteration.   Number of violations = 108.
  Start 2nd optimization iteration.   Number of violations = 93.
  Start 3rd guides tiles iteration.
      Completing 20% with 93 violations.   memory = 7690.20 (MB)

and printed nothing more for over 30 minutes in either run, on one thread
and at 7.7 GB. A stack sample put it in the setup of one worker's design
rule checker (``FlexGCWorker::Impl::init``, from ``FlexDR::guideTilesFlow``).
The router turns to that flow when few violations are left after its third
iteration (93 here, and 63 in one of the trials below). Both runs were
stopped.

Where the violations were
-------------------------

The same round was repeated on a copy of the routed database with the
router held to three iterations and its report written. The 93 violations
(77 shorts, 5 spacing and 11 more on Metal2, Metal3 and Metal5) lie in the
strip along the south edge (x 680 to 3,830 um, y 30 to 120 um) and at the
east end of the strip below the arm, where the drivers of the kernel SRAMs'
address and BIST nets stand, and two groups at the arm's north end. Most
involve a net of a buffer that the round added. The strip is the most
crowded part of the top, where a 27-row strip already overflowed global
routing (record ``top-ties-1``), so new wires there are hard to place.

Trials on the same routed database, each round 1 of the ECO:

=========================================== ==========================================
change                                       outcome
=========================================== ==========================================
router held to three iterations, then        violations doubled in the count (93, 186,
called again                                 279) and none was mended
nets of the violations torn up and routed    122, then 522 violations
again, three iterations a call
router seed changed (``-or_seed 3``)         the same 93, then the same stall
no size-up of drivers in round 1             63 left after three iterations, then the
                                             guide-tiles flow again
explicit router steps, as below              0 violations after 13 steps, 8 minutes
=========================================== ==========================================

Fix
---

On the top the ECO now routes in explicit steps (``route_in_steps`` in
``flow/eco.tcl``, switched on by ``eco_route_in_steps`` in the top's
settings): the router's first three iterations, seven repair iterations
with marker costs at offsets 0 to -6, then wider and costlier ones, ending
as soon as no violation is left. The first step rips up every net in each
worker and leaves about 14,000 violations, which the next steps bring to
0. The partition keeps the router's own schedule, which has not stalled
there.

On the copy, round 1 then gave::

  routing step 10 (7 -6 8 8 32 8 0.95 0 1): 28 violations
  routing step 11 (5 -4 8 64 64 64 0.99 2 0): 1 violations
  routing step 13 (3 0 12 64 64 64 0.99 1 0): 0 violations
  round 1: 0 setup and 2 hold endpoints, 20 slew and 0 capacitance violators, 11 antenna violations, router markers 0

Each round routes the whole top again, so the ECO stage takes longer than
before, about 8 minutes a routing call (55 minutes for the stage here).

Sign-off of the stepped ECO (preview)
-------------------------------------

The copy went on through all four rounds and the antenna round::

  round 3: 0 setup and 3 hold endpoints, 0 slew and 0 capacitance violators, 0 antenna violations, router markers 0
  round 4: 0 setup and 0 hold endpoints, 1 slew and 0 capacitance violators, 1 antenna violations, router markers 0
  after the ECO: 0 setup and 0 hold endpoints, 1 slew and 0 capacitance violators, 0 antenna violations, router markers 0

Its finish stage and a full top sign-off (on the development build's
partition and its sign-off, commit 40bf469) passed every item but two::

  FAIL  electrical   33 of 37 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_kernel_store.u_kernel1.u_macro/A_DIN[25] 0.6021 ns (at most 0.5952)
  FAIL  goals        5 of 6 items passed
        fail setup_slack_ns: 0.035725 (at least 0.15)

(``levels`` and ``record`` failed too, as they must outside a release
run.) DRC, LVS, antenna, routing, IR, power (79.04 mW) and every slack
item passed, hold +0.087 ns.

- The slew: round 4 repairs hold only, and its hold cell now feeds the
  ``sg13g2_buf_4`` that drives ``A_DIN[25]`` of both kernel SRAMs, from the
  strip's east end up the arm. The ECO now runs a fifth round of size-ups
  and hold repair when the fourth leaves slew or capacitance violators
  (commit da52fe0). Release run ``release-14`` was started with it.
- The setup goal: the worst path is new, capture mode's ``scan_enable`` to
  ``u_ahb_bridge.fabric_write_data[17]/SCE`` at +0.036 ns. The port's
  budget counts from the core clock's mean arrival (about 2.5 ns after the
  port), while the fabric's flops capture on a tree about 0.4 ns long, so
  these paths keep under 3 ns on chip. The ECO repaired them to its 0.02 ns
  margin. A 0.2 ns ECO setup margin at the top (commit 8421567, run
  ``release-15``) was taken back once flat timing of the same layout
  (``make check-flat``) showed the larger miss below.

Flat timing of the preview layout passed every mode and corner but capture
at the slow corner::

  FLAT FAIL capture slow: setup -0.397 ns, hold 0.263 ns ... setup slack under 0.150 ns
  FLAT note capture slow: scan_enable timed to 12496 of 12496 scan flops

The worst paths run from ``scan_enable`` into the copies' scan flops
(-0.397 ns into ``u_recon0/u_cordic1.y[2][0]``) and into the fabric's
(-0.249 ns). From the port the top brings ``scan_enable`` to a copy's pin in
1.87 ns, while the copy takes it 6 ns after its clock and the port's budget
is 5 ns, so the top has 1 ns for it. Inside the copy the enable passes 11
buffers in 2.54 ns, the last three of them ``sg13g2_buf_2``.

A budget of 40% outside the top (4 ns, commit c4960a2) was built in run
``preview-16``, the top from synthesis on the partition of ``dev-12``. Its
ECO ended clean in four rounds and the antenna round::

  routed database: 1 setup and 0 hold endpoints, 49 slew and 14 capacitance violators, 0 antenna violations, router markers 0
  after the ECO: 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violators, 0 antenna violations, router markers 0

Its sign-off had not ended when this was written (DRC and LVS were still
running). Every item that had ended passed (slack, electrical, clocks,
crossings, routing, power, IR, equivalence, bench, gate simulation,
coverage and mutants among them) but the ``sdc`` item::

  fail input_delay/capture: scan_enable: [0, 4] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 5)

The specification's port limit gives every port outside the listed
interfaces at least 50% of the period in the functional-speed modes, so
the budget is 5 ns again (commit 5da2947), and release run ``release-16``
of c4960a2 was stopped. What is left is the distribution itself: the top's
path to the copies' pins and the copy's own enable tree must together come
about 0.55 ns faster for flat timing to reach +0.150 ns, and the paths into
the fabric's scan flops about 0.12 ns faster for the top's goal.

Not checked
-----------

Why the guide-tiles worker's setup took so long was not traced further
than the stack sample. The step costs follow the router's own repair
iterations in kind and are not tuned.
