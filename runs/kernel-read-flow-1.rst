Kernel SRAM reads built into the top's flow (kernel-read-flow-1)
===============================================================

Release 1.2 fixed the upper kernel SRAM's reads by an ECO on the routed top
(record ``eco-kernel-read-1``), so a new build of the top from its sources
lost the fix. The two rules of that ECO are now part of the top's place and
tree stages, written in its settings (``macro_read_driver``,
``macro_clock_at_reads``). The partition's banks are not affected, since
their read registers stand at their pins.

Read drivers at placement
-------------------------

After global placement, each read bit of a kernel SRAM is followed through
its gates to the registers that capture it. Where their centre lies more
than 100 um from the pin, the bit leaves the pin through its first inverter
and a ``sg13g2_buf_8`` behind it, and both are fixed in the nearest free
row spots beside the pin before anything is legalized, so the rows make
room for them. The upper SRAM's 32 bits qualify, and one of the lower
SRAM's::

  [INFO FLW-0017] 33 SRAM read bits leave their pins through a fixed sg13g2_buf_8

In the first version the strong buffer was always a new cell behind the
inverter. The timing-driven placer had already put a ``sg13g2_buf_2``
behind most inverters, beside them, so the new buffer drove only that
buffer's pin (0.003 pF) and the ``buf_2`` still drove the 700 um net. In the
trial build's final timing the upper SRAM's worst bit kept +0.110 ns::

  u_kernel_store.u_kernel1.u_macro/A_DOUT[13] (RM_IHPSG13_1P_1024x32_c2_bm_bist)   10.689
  macro_read_driver1_13/X (sg13g2_buf_8)        0.003 pF   0.027 ns slew   10.883
  place5197/X (sg13g2_buf_2)                    0.267 pF   0.699 ns slew   11.425

Holding the long net with dont_touch instead stopped the route stage, whose
antenna repair could then not put a diode on it (``ODB-0373 Attempt to
connect iterm to dont_touch net``). Where the placer has put buffers behind
the inverter, the last of them, which drives the long net, now becomes the
``sg13g2_buf_8`` and is fixed beside the pin, and a new buffer goes in only
where there is none. In the placed top every such cell stands within 18.4 um
of its pin (centre to pin, Manhattan, the 10.08 um halo included), against
up to 62 um after release 1.2's ECO.

SRAM clocks at their reads
--------------------------

The tree stage gives each SRAM a buffer of its own. At the top the buffer is
now driven from the parent of the leaf nearest the registers that capture
the SRAM's reads, and placed beside that parent's driver, so the long wire
to the SRAM is the buffer's own. In the first trial the upper SRAM was
still clocked 0.13 ns after its registers by the tree's estimate, since its
buffer drives 700 um of wire (2.980 ns at ``A_CLK`` against 2.85 ns at the
registers, slow corner). Once the tree's arrivals are known, a buffer that
clocks its SRAM more than 0.05 ns after the mean of those registers now
takes its input from higher up the tree, at the first net whose arrival
plus the buffer's own delay lands the SRAM at or before that mean, as the
ECO did::

  [INFO FLW-0059] u_kernel_store.u_kernel1.u_macro: clock 2.786 ns against its reads' registers' 2.698 ns, bank_clock_buffer1 moved to clknet_5_21_1_clk_core_regs (2.626 ns estimated)

The ECO also sized the new parent up to ``sg13g2_buf_16`` for the added
pin. The flow leaves that to the tree stage's own repair.

Results
-------

On the routed trial top, with the placement estimate of its wires, the
upper SRAM's read bits had +0.941 to +1.058 ns at the slow corner in func,
and its clock pin was reached at 2.107 ns against 2.165 ns at a register
that captures it. On the final top of run ``release-8``, timed in an
OpenROAD session with sign-off's parasitics and the func constraints at the
slow corner (the same session as in record ``eco-kernel-read-1``):

=================================== ============== ============== ==============
figure                              release 1.1    release 1.2    release 2.0
                                                   (ECO)          (flow)
=================================== ============== ============== ==============
upper SRAM's read bits              +0.020 ns      +0.625 ns      +0.893 to
                                    (worst)        or more        +1.098 ns
lower SRAM's read bits              +1.141 ns      +1.144 ns      +1.067 to
                                    or more        or more        +1.310 ns
upper SRAM's clock pin, latest      3.025 ns       2.83 ns        2.850 ns
arrival
its capture registers               2.874 ns       \-             2.860 to
                                    (mean)                        2.882 ns
read cells' distance from the pin   \-             up to 62 um    up to 18.4 um
=================================== ============== ============== ==============

The top's sign-off setup margin is +0.371 ns (the sign-off run of the same
database in the working build), against +0.239 ns in release 1.2.

What was not checked
--------------------

The rules were written for this floorplan. A bit whose capture registers
sit beside its pin is left alone, and the climb looks at most four tree
levels up. Neither rule was tried on another floorplan.
