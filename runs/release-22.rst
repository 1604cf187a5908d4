Release 2.2: make signoff from a clean checkout (release-22)
===========================================================

This is the run that signs off release 2.2. Release 2.2 adds a diode
beside every SRAM pin and every gate that an SRAM drives, and the check
``make check-antenna`` (record ``antenna-macro-1``). Its first release run,
``release-20``, showed two faults that the diodes' new placement brought
out, and the flow now keeps hold repair off the ``scan_enable`` trunk and
holds the fabric clock's leaf buffers near their flops (record
``release-20``). The bench's ``stall_reset`` run now ends with a core reset
while every copy holds a loaded tile.

``make signoff SIGNOFF_FLAGS=--record`` was run on a fresh clone of commit
3dedd7c with an empty build folder, an empty HOME and the Makefile's 4
threads, starting at 15:29, beside preview runs of the same commit. The
run built both levels from their sources to GDS, ran ``signoff run`` on
the partition and then on the top, wrote the hand-off views and the decap
report, and ran the project's own checks, the final-netlist simulations
and the kernel SRAM reset check, in that order.

Verdicts
--------

The partition's ECO stage ended after one round, the top's after three
repair rounds::

  [INFO FLW-0070] routed database: 0 setup and 1 hold endpoints, 60 slew and 6 capacitance violators, 0 antenna violations, router markers 0
  [INFO FLW-0070] round 1: 0 setup and 1 hold endpoints, 50 slew and 0 capacitance violators, 9 antenna violations, router markers 0
  [INFO FLW-0070] round 2: 0 setup and 0 hold endpoints, 9 slew and 0 capacitance violators, 9 antenna violations, router markers 0
  [INFO FLW-0070] round 3: 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violators, 2 antenna violations, router markers 0
  [INFO FLW-0070] after the ECO: 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violators, 0 antenna violations, router markers 0

The partition's final DEF equals that of ``release-20`` and ``preview-20``,
and the top's equals that of ``preview-22``. The sign-off runs gave::

  SIGNOFF PASS eaves_recon: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS eaves_dhr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

with every goal passing. The top's goals: setup +0.320 ns (at least
+0.150), hold +0.082 ns (at least +0.050), power 79.12 mW (at most 80.19).
``signoff run --release`` then passed on both levels, each with its own
output folder (29 and 30 items). ``lock`` is not applicable in a clone
outside the project's work area.

The project's own checks gave::

  reset_x_check: PASS on RTL
  reset_x_check: PASS on netlists build/eaves_dhr/synth.v and build/eaves_recon/synth.v
  scan_flush: PASS partition
  scan_flush: PASS top
  FLAT PASS func slow: setup 0.263 ns, hold 0.148 ns
  FLAT PASS capture slow: setup 0.263 ns, hold 0.261 ns
  FLAT PASS func fast: setup 0.768 ns, hold 0.053 ns
  check_targets: IR drop of both levels 0.714% against 2.0%
  check_targets: PASS
  ANTENNA FAIL eaves_recon: klayout exited with 0, see build/checks/antenna/eaves_recon/klayout.log

and the other flat lines passed too. The antenna check failed on a fault
of its own script: it handed KLayout a relative report path, which KLayout
takes from the layout's folder, so the deck ran to its end and then could
not write its report::

  ERROR: RuntimeError: Unable to open file: .../build/eaves_recon//build/checks/antenna/eaves_recon/antenna.lyrdb (errno=2)

The top's deck was stopped by hand once the partition's had shown the
fault. The script now takes absolute paths (commit 764c80b), and the fixed
script, run on this run's GDS files from the same relative folders, gave::

  antenna_gds: eaves_recon, 0 items in 560 s, 0 gates over the metal ratio, 0 other violations
  ANTENNA PASS eaves_recon
  antenna_gds: eaves_dhr, 0 items in 1053 s, 0 gates over the metal ratio, 0 other violations
  ANTENNA PASS eaves_dhr

Then ``make sim-final`` and ``make check-sram-reset`` on the top's final
netlist gave::

  scan_flush: 9 simulations in 3497 s
  scan_flush: PASS top
  mbist_final: 4 simulations in 370 s
  mbist_final: PASS without delays
  SRAM RESET PASS no asynchronous reset reaches 28 pins (312 bits) of 2 kernel SRAMs; 59 registers walked in 1.9 s, build/eaves_dhr/final.v

``make signoff`` ended with ``Error 1``, for the antenna step alone.

Figures
-------

============================== ================ ================
figure                         ``eaves_recon``  ``eaves_dhr``
============================== ================ ================
setup / hold at sign-off (ns)  +0.034 / +0.069  +0.320 / +0.082
cell area                      400,921 um2      279,570 um2
routed utilization             54.2%            53.4%
power at the workload          15.69 mW         79.12 mW
clock-pin slew, typical corner 51.3 ps          73.6 ps
hold buffers                   1.39%            1.05%
scan-only wiring               4.70%            3.42%
IR drop, scaled to BIST load   0.203%           0.510%
============================== ================ ================

The partition's worst setup path at sign-off is its lockup latch into
``scan_out[0]`` against the port budget, and the worst path inside it has
+0.639 ns. Its routed utilization is above the specification's band and is
listed as pending.

Not run in this run: the annotated (SDF) simulations, which ran on
``preview-22``'s identical netlists (record ``test-final-8``), and the
kit's density rules (no fill).
