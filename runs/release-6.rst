Release 1.1: make signoff from a clean checkout
===============================================

Release 1.1 is built from commit db408c0, which takes in the changes of
closure round 3 (record ``closure-3``). ``make signoff
SIGNOFF_FLAGS=--record`` was run on a fresh clone of that commit with an
empty build folder and the Makefile's 4 threads. It took 2 hours 13 minutes
(04:38 to 06:51), longer than ``release-5`` because the final-netlist
simulations ran beside its own checks, and ended without an error, so every
step passed::

  SIGNOFF PASS eaves_recon: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS eaves_dhr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
  reset_x_check: PASS on RTL
  reset_x_check: PASS on netlists build/eaves_dhr/synth.v and build/eaves_recon/synth.v
  scan_flush: PASS partition
  scan_flush: PASS top
  FLAT PASS in func, shift, capture and mbist at the slow and fast corners
  check_targets: PASS

``lock`` is not applicable in a clone outside the project's work area, and
``record`` only writes the figures with ``--record``. The figures were
written to ``runs/signoff.csv`` there and committed from it. ``signoff run
--release`` was then run on both levels in the same build, each with its own
``--out``::

  SIGNOFF PASS eaves_recon: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS eaves_dhr: 30 passed; not applicable: lock, frozen, rebuilt, faults

with ``record`` passing at both levels against the figures just written.

=================== ============================================== ===================
step                result                                         time
=================== ============================================== ===================
partition to GDS    0 router markers, the ECO found nothing to do  route 16 min
top to GDS          0 router markers, the ECO ends with no miss    route 10 min, ECO 22
                    after three rounds
hand-off views      every mode's SDC read back with equal slacks,  under 2 min
                    26 files in the manifest
``eaves_recon``     SIGNOFF PASS                                   DRC 11 min
``eaves_dhr``       SIGNOFF PASS                                   DRC 21 min
check-reset         PASS on RTL and both netlists
check-scan          PASS, partition and top
check-flat          PASS in every mode at both corners
check-targets       PASS
=================== ============================================== ===================

The partition's tree stage reported the two changes of round 3::

  [INFO FLW-0057] u_cordic_gate.u_cell clocked through a sg13g2_buf_8
  [INFO FLW-0058] 7 tree buffers over 0.12 ns of slew sized up to sg13g2_buf_16

and its databases from the tree stage on equal those of trial E in record
``closure-3``, netlist for netlist.

Figures
-------

=================================== =================== ===================
figure                              ``eaves_recon``     ``eaves_dhr``
=================================== =================== ===================
setup slack, worst mode and corner  +0.280 ns           +0.049 ns
hold slack, worst mode and corner   +0.040 ns           +0.065 ns
cell area                           386,812 um2         279,254 um2
utilization, routed                 52.3%               53.3%
die area                            1,354,649 um2       6,856,361 um2
clock skew over all registers, slow 0.229 ns            0.290 ns
port skew of ``clk_core``, slow     0.104 ns            0.154 ns
clock slew, typical corner          45.3 ps             81.0 ps
power at the workload               15.60 mW            78.60 mW
static IR drop at the workload      0.037%              0.162%
DRC markers, LVS                    0, clean            0, clean
=================================== =================== ===================

The top's worst setup path is now the upper kernel SRAM's read, from
``u_kernel_store.u_kernel1.u_macro/A_DOUT[4]`` to
``u_kernel_store.read_data1[4]`` (+0.049 ns in func and mbist at the slow
corner), where ``release-5`` had +0.156 ns. The top's routing changed with
the partition's new timing views, and its wider TopMetal2 straps add some
coupling to the TopMetal1 wires under them.

``make check-flat`` timed the whole hierarchy at +0.020 ns of setup (func
and mbist, slow) and +0.022 ns of hold (func and mbist, fast), against
+0.124 and +0.049 ns in ``release-5``. The setup path is the same kernel
SRAM read, on which the flat session clocks the SRAM 0.44 ns after the
register (3.025 against 2.587 ns) and the data leaves the macro on a
``sg13g2_inv_1`` (0.768 ns)::

   7.533   10.558 v u_kernel_store.u_kernel1.u_macro/A_DOUT[4] (RM_IHPSG13_1P_1024x32_c2_bm_bist)
   0.768   11.326 ^ _20329_/Y (sg13g2_inv_1)
   0.436   11.762 ^ place5194/X (sg13g2_buf_2)
            0.020   slack (MET)

It passes, but it is the design's thinnest margin, and the first to take up
in an ECO (a larger driver at the SRAM's output).

``make check-targets`` found hold buffers at 1.66% and 1.16% of the cell
area, scan-only wiring at 4.64% and 3.90% of the signal wiring, and an IR
drop of both levels of 0.568% against 2.0% at 1.25 times the BIST load,
which is the larger. Each level is within its own share now. The top's
worst point is the strip's west end again (1.94 mV on VDD at 8.6, 109.6 um,
against 5.73 mV in ``release-5``)::

  check_targets: eaves_recon: workload 15.6 mW, BIST 37.3 mW, drop 0.037% x 2.99 = 0.112% (split 0.6%)
  check_targets: eaves_dhr: workload 78.6 mW, BIST 177.1 mW, drop 0.162% x 2.82 = 0.456% (split 1.0%)
  check_targets: IR drop of both levels 0.568% against 2.0%

The kit's antenna deck, changed as in record ``closure-2`` so that a diode
counts only where it joins the net below the layer being judged, was run on
this build's top GDS (574 s). It found nothing, where ``release-5``'s GDS
gave 75 markers on the 25 gates behind the north row's inputs.

The final-netlist simulations of the test procedures ran on this build's
netlists (record ``test-final-3``).

What is open
------------

- The kit's density rules were not run, since the blocks carry no fill.
- The top still gives each flop without a reset its own tie cell.
- The global router's TopMetal2 ceiling at the top (record ``top-groute-1``).
