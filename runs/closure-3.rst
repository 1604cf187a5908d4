Closure round 3: the partition's routed clock skew, its input diodes and the top's drop
=====================================================================================

Release 1.0 (``release-5``) left three weaknesses that a rebuild of both
levels could take on together: the partition's flop skew (0.257 ns against
the 0.25 ns that its tree is meant to hold), the north row's antenna ratios
under the kit's stricter deck, and the top's share of the IR drop (1.359% at
the scaled BIST load against its 1.0%). Each trial below ran on copies of
``release-5``'s databases with 4 threads, from the stage that it changes,
and was judged by ``signoff run --only`` on its own output folder.

Partition: where the routed skew comes from
--------------------------------------------

The branch latencies at the slow corner, read on ``release-5``'s routed
partition once with the placement estimate and once with its extracted
parasitics, show that routing did not stretch the trees alike::

  branch                  estimate: min/mean/max ns    routed: min/mean/max ns
  free                      1.750    1.808    1.890      1.792    1.879    2.013
  u_cordic_gate.u_cell      1.780    1.799    1.807      1.769    1.788    1.803
  u_pipeline_gate.u_cell    1.811    1.849    1.887      1.911    1.959    2.026
  u_read_gate.u_cell        1.824    1.834    1.844      1.936    1.956    1.976

Stage by stage, each buffer of the pipeline's tree came out 10 to 20 ps
slower than estimated and each of the CORDIC's 5 to 20 ps faster. In the
free branch the latest flops hang under ``clkbuf_4_12_0_clk_core_regs``,
whose net the estimate put at 0.18 ns of slew and routing at 0.25 ns. The
leaf behind it took 0.306 ns against 0.232 ns estimated. The builder's
level-4 nets of the free branch are the longest of the tree::

  buffer                           slew, estimate   slew, routed
  clkbuf_4_12_0_clk_core_regs      0.182 ns         0.254 ns
  clkbuf_4_9_0_clk_core_regs       0.200 ns         0.221 ns
  clkbuf_4_14_0_clk_core_regs      0.165 ns         0.212 ns
  clkbuf_4_15_0_clk_core_regs      0.166 ns         0.204 ns
  clkbuf_4_3_0_clk_core_regs       0.110 ns         0.105 ns  (earliest flops)

Two changes follow from this, both in the tree stage. The CORDIC's clock
gate is clocked through one more buffer (``gate_delay``), and tree buffers
whose nets the estimate puts over 0.12 ns of slew go up to ``sg13g2_buf_16``
(``tree_slew_limit``)::

  [INFO FLW-0057] u_cordic_gate.u_cell clocked through a sg13g2_buf_8
  [INFO FLW-0058] 7 tree buffers over 0.12 ns of slew sized up to sg13g2_buf_16

Of the buffers tried, ``sg13g2_buf_8`` added the least delay ahead of the
gate (the CORDIC branch's mean at placement went from 1.778 ns to 1.875 ns
with it, to 1.886 ns with ``sg13g2_buf_2`` and to 1.905 ns with
``sg13g2_buf_4``).

Partition: input diodes again
-----------------------------

``release-4`` had given each input pin a diode beside it, and its DRC then
failed on one Metal2 notch that the router left near the pins (record
``closure-2``). The diodes came back with the first trial's tree. Routed
again, that layout passed DRC, LVS, antenna and routing.

================================== ============ ======== ======== ========
partition trial                    clock skew   setup    hold     DRC
================================== ============ ======== ======== ========
``release-5``                      0.257 ns     +0.282   +0.050   clean
A: gate buffer                     0.243 ns     +0.135   +0.028   not run
D: A and input diodes              0.252 ns     +0.241   +0.060   clean
E: D and the tree slew limit       0.229 ns     +0.280   +0.040   clean
================================== ============ ======== ======== ========

Clock skew is sign-off's figure over every register at the slow corner, and
setup and hold are sign-off's worst slacks in ns. In E the free branch spans
1.769 to 1.943 ns, and the latest flops are the pipeline's at 1.998 ns.
Its port skew is 0.104 ns. E is what the flow now does.

Top: the drop along the strip
-----------------------------

``release-5``'s worst drop was at the strip's west end, 5.73 mV (0.48%) on
VDD, because the strip's rows were fed along one 8 um TopMetal2 strap from
the strip's tap 1.77 mm away. TopMetal2 carries no signals at the top, so
its straps are now 30 um wide, which stays under the 35 um plate from which
the kit's deck asks for slits (Slt.i). The VSS taps move to the centres of
the wider straps (``signoff/eaves_dhr.toml``). On ``release-5``'s top with
only this change, global and detailed routing came out the same, and
sign-off's grid, routing, power, IR, DRC and LVS checks passed::

  VDD   Worstcase IR drop: 2.43e-03 V   Percentage drop  : 0.20 %
  VSS   Worstcase IR drop: 1.89e-03 V   Percentage drop  : 0.16 %

The worst point is now in the arm's west part (3,546 um, 836 um), and the
strip's west end drops 1.78 mV. Scaled to 1.25 times the BIST load, as
``make check-targets`` does, the top's part becomes about 0.57%, within its
1.0%. The same top on trial D's partition views passed sign-off's timing
checks (setup +0.087 ns, hold +0.090 ns), with a netlist equal to the one
on ``release-5``'s views.

Not checked in these trials
---------------------------

Trial A's DRC was not run. The stricter antenna deck was not run on a top
that holds the new partition. The whole sign-off of both levels is the
clean ``make signoff`` that follows (record ``release-6``).
