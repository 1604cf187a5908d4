eaves_recon: bank pin slew and hold
===================================

Three more passes (``recon-route-3`` to ``recon-route-5`` in the run table)
closed the two items that the second sign-off left at the banks
(``recon-route-2``), both on nets that the estimates read short.

Slew
----

With 35% of every slew limit in hand in both repairs, the tree stage found 55
nets and the route stage 54, and sign-off was left with two pins::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_bank3.u_macro/A_BIST_ADDR[7] 0.618 ns (at most 0.5952)

That net runs 840 um from one ``sg13g2_buf_4`` to ``u_bank2`` and ``u_bank3``
and carries 0.26 pF extracted. The repair on the global routes now also cuts
every wire at 400 um (``-max_wire_length 400``), which buffered 344 nets with
409 buffers (about 6,000 um2). The flow's extracted timing and sign-off then
showed no pin over its slew limit.

Hold
----

The added buffers cost hold at the banks' data pins between the global
routes and extraction (+0.058 ns at the fast corner on the global routes,
-0.022 ns extracted, at ``u_bank2.u_macro/A_DIN[8]``), although sign-off
read +0.010 ns. Over the passes the loss was 0.04 to 0.08 ns, so hold repair
on the global routes now keeps 0.1 ns in hand, as the tree stage does. It
added 23 buffers.

Result
------

Flow figures are extracted, with the kit's rules and the nominal capacitance
taken 12% up and down for the slow and fast corners.

=================================== ============ ============ ============
figure                              slew margin  wire cut    hold margin
                                    35%          at 400 um   0.1 ns
=================================== ============ ============ ============
setup slack, slow                   +0.325 ns    +0.290 ns    +0.268 ns
setup slack, fast                   +1.241 ns    +1.225 ns    +1.236 ns
hold slack, slow                    +0.125 ns    +0.171 ns    +0.251 ns
hold slack, fast                    +0.013 ns    -0.022 ns    +0.014 ns
sign-off setup slack                +0.464 ns    +0.453 ns    +0.485 ns
sign-off hold slack                 +0.035 ns    +0.010 ns    +0.025 ns
pins over their slew limit          2            0            0
hold buffers                        4,883 um2    4,915 um2    5,225 um2
standard-cell area                  392,836 um2  398,558 um2  398,869 um2
utilization                         48.8%        49.5%        49.5%
=================================== ============ ============ ============

Every pass routed globally with no overflow and in detail with no marker, and
left no antenna violation. The last route stage took 553 s and 2.1 GB at 4
threads, and the finish stage 38 s and 0.86 GB.

``scripts/check_floorplan.tcl`` passes every check on the final database,
utilization now included (49.5% against 52.0 +/- 3.0%).

Sign-off
--------

The whole run on the last pass, with ``--record``, failed on one check::

  FAIL  gatesim      0 of 22 items passed, 131 s
  PASS  drc          3 of 3 items passed, 533 s
  SIGNOFF FAIL eaves_recon (not signed off): 28 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults, record

Every test of the bench fails on the synthesized netlist as well as on the
final one, on an assertion of the top's kernel SRAM
(``eaves_sram_1024x32.sv:42`` in ``eaves_dhr_tb.dut.u_kernel_store.u_kernel0``),
so the cause lies outside this partition's layout. Sign-off read +0.485 ns of
setup and +0.025 ns of hold (functional mode, fast corner), 1.86 ns of clock
latency, 45 ps of clock slew and 0.05% of static drop. The density rules were
not run, and the stricter antenna deck of the kit's notes was not run either.
