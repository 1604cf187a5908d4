eaves_recon: first placement
============================

The real partition RTL went through synthesis, floorplan and placement with
``make eaves_recon-place`` and was then checked with ``make check-eaves_recon``.
The constraints were the functional mode (``constraints/eaves_recon/func.sdc``),
so scan enable and scan mode sit at 0 by case analysis. Clocks are ideal, and
every flop is already a scan flop (``sg13g2_sdfrbpq_1``) with its scan enable
on ``scan_enable``. The chains are not stitched yet.

Result
------

=================================== ==========================
figure                              value
=================================== ==========================
worst setup slack, slow corner      +0.508 ns
total negative slack                0.000 ns
worst hold slack, ideal clocks      -0.266 ns
standard-cell area                  366,629 um2
utilization (cells over rows)       45.5%
projected after tree and repair     52.3% (15% growth)
scan flops                          2,659
run time, placement stage           79 s, 748 MB peak, 4 threads
=================================== ==========================

The worst setup path runs from ``u_control.mode_dc_split`` to
``u_butterfly.write_data0[22]`` (arrival 8.769 ns against 9.277 ns). The bank
read path (``A_DOUT`` into ``read_register``) has about 1.5 ns to spare, as the
architecture's budget expected. The hold misses are the banks' own hold times on
``A_DIN`` and ``A_ADDR`` (0.793 ns required against 0.527 ns of arrival at
``u_bank1.u_macro/A_DIN[27]``). They are left to hold repair after the clock
tree, and every bank input will need about 0.3 ns of delay there.

Wires were estimated as Metal3 with 0.17 fF/um. With the LEF's own 0.09 fF/um
the same netlist read +1.200 ns, so the estimate matters by about 0.7 ns here,
and routed extraction will settle it. An earlier placement of the same day,
on RTL that was changed since, had its worst path at +0.338 ns (LEF
capacitance) from ``u_control.step`` to ``u_control.flags_written``. That path
is gone from the current RTL.

Every floorplan check passed. The chain count and balance were not judged, since
the database is from before stitching, and the check says so.

Not checked
-----------

No clock tree, no global or detailed routing, no parasitic extraction. Each
non-reset flop gets its own ``sg13g2_tiehi`` on ``RESET_B`` (2,687 cells,
about 19,500 um2), which is counted in the utilization above.
