Test procedures on the release 2.2 netlists (test-final-8)
==========================================================

The scan and memory BIST procedures were simulated on the final netlists
of run ``preview-22``, which equal ``release-22``'s (the top's final DEF
and both levels' netlists come from identical databases). The runs without
delays ran in ``preview-22``'s folder and as the release run's own
``sim-final`` step, and the annotated runs once, with each corner's SDF::

  make sim-final
  make sim-final-sdf

The benches, the simulator (Icarus Verilog 13.0 with the kit's cell models),
the SRAM models and the spare cells left out of the SDF are as in
``test-final-7``.

Results
-------

Every test of ``test-final-7``'s table gave the same result on these
netlists: every chain measured at its traced length (1,331, 1,332, 930,
930) with 0 bad cycles, SCAN_STATUS ``0000`` in the four clean runs and
``0100`` with copy 2's chain held, 38, 44, 65 and 45 port bits captured by
copies 0 to 3, March C- on all 18 SRAMs passing clean, and each planted
stuck cell flagged in its own macro alone. The closing lines::

  scan_flush: 9 simulations in 3176 s
  scan_flush: PASS top
  mbist_final: 4 simulations in 228 s
  mbist_final: PASS without delays
  scan_flush: unload against the zero-delay run: 0 bits differ off the capture mask, 4 on it (chain 3 position 727, chain 3 position 726, chain 3 position 724, chain 3 position 704), pass
  scan_flush: PASS top with the slow corner's SDF
  scan_flush: PASS top with the fast corner's SDF
  scan_flush: PASS top with the typ corner's SDF
  mbist_final: PASS with the slow corner's SDF
  mbist_final: PASS with the fast corner's SDF
  mbist_final: PASS with the typ corner's SDF

At every corner 4 bits of the top's chain 3 differ from the zero-delay
unload, all on the capture mask, against 28 on release 2.1's netlists and
4 on release 2.0's. The runs took longer than in ``test-final-7`` because
they shared the machine with the release run.

The simulator does not support the SDF's timing checks (12,677 warnings a
run), so the annotated runs show delays but check no setup or hold. No ATPG
tool is installed, so these runs give no fault coverage.
