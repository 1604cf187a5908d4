Release 2.1 mends and their tests (mends-2.1)
==============================================

Release 2.1 mends three RTL faults of release 2.0 and times one test path
that no mode timed. Each has a test or check that fails on release 2.0
(commit 10784ca) and passes on the mended design. The runs below were made
in scratch clones; every one names the commit it ran on.

Ratio queue under a long height stall
-------------------------------------

A copy whose phase output is stalled still reads its banks out into its
output pipeline and then takes its next tile. Under a long height stall copy
0 held the tail of tile 0, tile 4 and tile 8 at once, so nine tiles lay
between their opening and their last pair at the combiner, and the
eight-entry ratio queue wrapped onto tile 0's entry. The combiner now
reports the queue full and the distributor opens no tile while it is, so
the queue never holds more than eight tiles and its size needs no bound on
the tiles a copy can hold. The other units that follow tiles (the kernel
store's turns, the combiner's copy rotation and the distributor's copy
guard) take one tile at a time a copy and set no limit on how many a copy
holds.

The test is a phase of the ``backpressure`` bench run: tiles 0 to 3 with
RATIO 0x6800, a set-up change to the corners case (RATIO 0x7FFF) under
hold, tiles 4 to 9, and heights stopped with 11 beats of tile 0 left until
tile 8 opens or has been refused for 2,000 cycles. Every beat is compared
with the case files, and the beat and pixel counts must come out exact.

============================== ===================================================
RTL                            ``backpressure`` run
============================== ===================================================
release 2.0, assertions on     ``eaves_combiner.sv:253: Assertion failed``
release 2.0, assertions off    ``tile 5 beat 509: expected e72f2e8f, seen d72f2e8f``
                               (the bench counts tiles from power-up, so tile 5 is
                               tile 0 after the reset)
release 2.1                    ``heights released at cycle 245320, tile 8 refused
                               since cycle 243320`` and BENCH PASS
============================== ===================================================

BIST start against a write that clears hold
-------------------------------------------

``engine_quiet`` was a register, so it still read 1 in the cycle after a
CONTROL write cleared hold. A start request judged in that cycle began a
run while the distributor already saw hold low and no run active, and a
waiting tile's first pixel was taken during the run. ``engine_quiet`` is
now formed from the registers of the cycle in which the request is judged.
The other start conditions (setup and kernel writes, dispatch) already read
``hold`` and ``mbist_active`` directly.

The test is a phase of the ``mbist`` bench run. It parks a start request
in Pause-DR and sweeps the address phase of a CONTROL = 0 write from 16 to
100 ns before the TCK edge that leaves Update-DR, in 1 ns steps, with one
first pixel waiting. Each point must give exactly one order, and both
orders must appear over the sweep.

============== ======================= =======================
offset (ns)    release 2.0             release 2.1
============== ======================= =======================
16 to 33       run first               run first
34 to 45       both at 34, 37, 38,     write first
               40, 41, 42 and 45
46 to 100      write first             write first
============== ======================= =======================

On release 2.0 the run ends with ``BENCH FAIL (7 errors)``, the first
being ``hold clear 34 ns before a BIST start: the run started and the
waiting tile's first pixel was taken 59.6 ns after the update``. Only
points where ``pixel_phase`` is high in the start cycle fail. The window
lies at 34 to 45 ns when the offset is counted from the fabric edge that
takes the address.

Run ``oldrtl-bench-1`` is the release 2.1 testbench (commit ce42ce6) on
release 2.0's RTL: the ``backpressure`` and ``mbist`` runs fail as above,
and the other ten pass.

Kernel SRAM pins in a core reset
--------------------------------

``port_enable`` and ``port_write`` in the kernel store and the BIST
operation registers in the kernel BIST slice were cleared by the
asynchronous core reset, so a reset moved ``A_MEN``, ``A_WEN``, ``A_REN``
and the ``A_BIST_*`` enables at a time set by the reset. They are now
registers without a reset. The reset clears the burst and access state at
once, and the pins follow at the next clock edge, so an access that is at
the pins completes whole. ``A_BIST_EN`` stays high while an operation is at
the pins, so a reset during a run still leaves a quiet cycle on either side
of its change.

``make check-sram-reset`` (``scripts/sram_reset_check.py``) walks the fan-in
of every non-clock pin of both kernel SRAMs back to registers and ports.
On the top's synthesized netlists (run ``sram-reset-1``)::

  release 2.0: SRAM RESET FAIL an asynchronous reset reaches 12 of 312 pin bits, from
    g_far[0].u_strip_stage.bist_read_out$_DFF_PN0_ g_far[0].u_strip_stage.bist_write_out$_DFF_PN0_
    u_kernel_store.port_enable[0]$_DFF_PN0_ u_kernel_store.port_enable[1]$_DFF_PN0_
    u_kernel_store.port_write$_DFF_PN0_; 28 pins of 2 kernel SRAMs, 59 registers walked
  release 2.1: SRAM RESET PASS no asynchronous reset reaches 28 pins (312 bits) of 2 kernel SRAMs

In release 2.0 synthesis merged the BIST operation registers with the
strip stage's copies of the same broadcast, so they appear under those
names. The partition's banks are outside the rule, since a reset discards
the tile samples that they hold.

Fall of scan_enable before the capture edge
-------------------------------------------

Every sign-off mode held ``scan_enable`` by case analysis, so the launch
off shift was timed only by the flow's own constraints. Capture mode now
leaves ``scan_enable`` free at both levels, with its port budget (5 ns
outside the top, 6 ns outside the partition), and the flat check fails in
capture mode unless a timed path from ``scan_enable`` reaches every scan
flop's enable. The same test on the partition's routed netlist of commit
ce42ce6 at the slow corner (run ``capture-enable-1``)::

  release 2.0 capture constraints: scan_enable timed to 0 of 2659 scan flops
  release 2.1 capture constraints: scan_enable timed to 2659 of 2659 scan flops
  worst: u_cordic1.y[2][0]$_DFF_P_/SCE  required 11.178  arrival 10.807  slack 0.371 (MET)

On the layout of record ``eco-stall-1`` these paths are the top's worst in
sign-off (+0.036 ns into the fabric's scan flops, against the release goal
of +0.150) and miss in flat timing (-0.397 ns into the copies' scan flops),
so the check now shows a real shortfall of the ``scan_enable``
distribution, which is open.

Not checked
-----------

The bench's heights check of the stall case was seen to fail only with
assertions off, since on RTL the combiner's assertion stops the run first.
No gate-level simulation was run on release 2.0 for these tests.
