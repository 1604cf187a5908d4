Own checks on the routed levels
===============================

After the top's second sign-off run (``signoff-top-1``) the project's own
checks that need both levels were run on the sign-off runs' netlists and
parasitics: ``make check-flat`` (eight sta sessions, each mode at the slow
and fast corners), ``make check-targets`` and ``make check-scan-top`` on the
final netlists. The first two fail, and each miss stands in
``signoff/pending``.

============================= ============================================
check                         result
============================= ============================================
flat timing, func slow        setup -2.246 ns, hold +0.268 ns
flat timing, shift slow       setup -0.152 ns, hold -1.666 ns
flat timing, func fast        setup -0.966 ns, hold -0.019 ns
flat timing, capture slow     setup -2.246 ns, hold +0.280 ns
hold buffers                  partition 1.32%, top 2.35% of cell area
scan-only wiring              partition 6.00%, top 4.15% of signal wiring
clk_core, partition alone     insertion 1.536 to 2.102 ns, skew 0.566 ns
clk_core, top flat, slow      insertion 2.356 to 3.611 ns, skew 1.255 ns
clk_core, top flat, fast      insertion 0.971 to 1.643 ns, skew 0.672 ns
IR drop, both levels          11.80% against 2% (BIST load, 1.25 times)
============================= ============================================

The lines from the targets script::

  check_targets: eaves_dhr: workload 78.2 mW, BIST 176.7 mW, drop 4.143% x 2.82 = 11.699% (split 1.0%)
  check_targets: IR drop of both levels 11.802% against 2.0%
  check_targets: FAIL eaves_recon: scan-only wiring is 6.00% of the signal wiring, against 5.0%

The flat clock figures count the partitions' registers with the top's, so
the 1.255 ns spread includes the copies' own 0.566 ns. The IR figure is set
by the top's VSS drop in the west end of the strip, which the BIST load then
multiplies by 2.82.

The scan flush of both final netlists (``make check-scan-top``) passes: all
six chains flush with no bad cycle, a clean pattern sets no mismatch flag,
the forced copy sets only its own, and the port capture finds the held
``kernel_data[7]`` in copy 2 alone::

  scan_flush: PASS top
