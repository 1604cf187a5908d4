The top's last antenna rounds routed the whole top again (eco-antenna-1)
========================================================================

Release run ``release-18`` (commit 392e92b) built both levels and passed
the partition's sign-off. A preview of its top's sign-off on the same
databases (run ``preview-18``) failed one item::

  FAIL  antenna      0 of 1 items passed, 63 s
          fail nets: 1 nets break an antenna rule: _06827_ on Metal3 at _20705_/A1 (ratio 310.78, at most 200.00)

The top's ECO stage had warned of it::

  [INFO FLW-0070] round 3: 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violators, 1 antenna violations, router markers 0
  ...
  [INFO FLW-0070] after the ECO: 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violators, 1 antenna violations, router markers 0
  [WARNING FLW-0075] the ECO leaves 0 setup, hold, slew or capacitance misses and 1 antenna violations

After the repair rounds the stage runs up to three antenna rounds: diodes
from ``repair_antennas``, then detailed routing. On the top that routing
was the explicit router steps of record ``eco-stall-1``, whose first step
rips up every net, so each round routed the whole top again and made new
long wires elsewhere. The three rounds left 1, 2 and 1 violations, each on
another net.

Fix
---

The antenna rounds on the top now route with the router's own schedule,
as the partition's always did, which routes only the nets that the diodes
touched. The repair rounds keep the explicit steps on the top. On the ECO's final database of
``release-18``, one diode and the router's own schedule took 111 s, with
10, 6, 2 and 0 violations after its iterations, and left no antenna
violation.

The whole top ECO was then run again with the new stage on a copy of
``release-18``'s routed top (run ``replay-19``). The repair rounds gave the
same figures as before, since the flow repeats exactly at 4 threads, and
the first antenna round ended the stage::

  [INFO FLW-0070] round 3: 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violators, 1 antenna violations, router markers 0
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  [INFO FLW-0070] after the ECO: 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violators, 0 antenna violations, router markers 0

=============================== =============== ===============
top after the ECO               ``release-18``  ``replay-19``
=============================== =============== ===============
antenna violations (flow)       1               0
router markers                  0               0
setup / hold, slow corner (ns)  +0.477 / +0.159 +0.462 / +0.171
setup / hold, fast corner (ns)  +0.738 / +0.064 +0.737 / +0.067
=============================== =============== ===============

The router's own schedule can still turn to its guide-tiles flow, which
stalled on the top in ``eco-stall-1``, if more than a few violations are
left after its third iteration. Only a few nets change in an antenna round,
and here none was left after the third iteration.
