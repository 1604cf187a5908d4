Kernel SRAM read ECO on release 1.1 (eco-kernel-read-1)
=======================================================

Release 1.1 (commit db408c0, run ``release-6``) was signed off with its
thinnest setup margin on the upper kernel SRAM's read into
``u_kernel_store.read_data1[4]``: +0.049 ns at the top's sign-off and +0.020
ns in flat timing, both at the slow corner in func and mbist. This record
covers the paths under the ECO's bounds on that database, the ECO that fixes
them (``eco/kernel_read.tcl``, ``make eaves_dhr-kernel-eco``), its trials,
and its results in the clean build of release 1.2 (run ``release-7``).

The RTL, constraints and flow scripts of release 1.1 are unchanged, and
``make eaves_recon-finish eaves_dhr-finish`` rebuilt its databases exactly:
the top's final DEF and netlist of a rebuild in the working tree equal those
of the ``release-6`` build byte for byte. The partition is not touched. The
database has no spare cells, so this is an all-layer ECO. It adds and sizes
cells, which legalization places, and routes their nets again on every layer.

Paths on the release 1.1 database
---------------------------------

Setup endpoints under +0.150 ns at the slow corner, in any mode, and hold
endpoints under +0.040 ns at the fast corner, on the top's sign-off reports
of ``release-6`` and in flat timing of its netlists and parasitics (the
session of ``scripts/flat_timing.tcl``, run with ``report_checks -format end
-slack_max``):

======================================== ========== =========== =========== ===================================
endpoint                                 modes      top sign-off flat        cause
======================================== ========== =========== =========== ===================================
``u_kernel_store.read_data1[4]/D``       func,      +0.049      +0.020      upper SRAM clocked late, bit leaves
                                         mbist                              on a ``sg13g2_inv_1`` over 722 um
``u_kernel_store.read_data1[17]/D``      func,      +0.116      +0.081      upper SRAM clocked late, bit leaves
                                         mbist                              on a ``sg13g2_buf_2`` over 718 um
``u_kernel_store.read_data1[18]/D``      func,      +0.122      +0.087      as bit 17, 719 um
                                         mbist
``u_recon*/u_bank0.u_macro/A_DIN[2]``    func,      (inside the +0.022 hold  a queue register of the partition
(four copies)                            mbist      partition)  (fast)      to its bank's data pin
``u_recon*/u_bank0.u_macro/A_DIN[0]``,   func,      (inside)    +0.037,     as above
``u_recon*/u_bank1.u_macro/A_ADDR[3]``   mbist                  +0.039 hold
======================================== ========== =========== =========== ===================================

Shift and capture had no endpoint under the bounds (worst setup +0.239 ns at
the top, on the TAP's output path), and the top's own hold was +0.065 ns at
worst, so no top endpoint was under +0.040 ns. The next flat setup endpoint
was ``read_data1[20]`` at +0.151 ns. The flat hold endpoints lie inside the
partitions and stay as released.

The causes, for all 64 read bits of both SRAMs (the stage's report
``kernel_read_start.txt``, timed in its own session on sign-off's parasitics
with the func constraints, which reads bit 4 at +0.020 ns where sign-off's
session, with the port drivers, reads +0.049 ns):

- Launch and capture clocks. The upper SRAM (``u_kernel1``) hangs on the
  north end of the trunk that climbs the wire column from the strip, and its
  clock pin is reached at 3.025 ns (latest arrival, slow corner), while the
  32 registers that capture its data are reached at 2.874 ns on average. With
  the 5% derates on the part of the tree that the two do not share, the
  sign-off path sees the SRAM 0.42 ns after its register. The lower SRAM is
  clocked at 2.856 ns against its registers' 2.877 ns.
- The driver chain. The upper SRAM is mirrored and its pins face north
  (y = 807.6 um), but the kernel store's read registers stand in the strip at
  y = 76 to 110 um, under the lower SRAM, so every upper read bit crosses both
  SRAMs on one net of 711 to 753 um. That net was driven by the inverter at
  the pin in 12 bits (``sg13g2_inv_1`` or ``inv_2``), by a ``sg13g2_buf_2``
  beside the pin in 14 and by a ``sg13g2_buf_4`` beside the pin in 6. The
  lower SRAM's pins face the same registers from 15 to 28 um away, and each
  bit's first cell is a ``sg13g2_inv_1`` beside its pin that drives a short
  net.
- Where the cells stand. The drivers stand within 20 um of the upper SRAM's
  pins, the far ends in the strip. Nothing else on these paths is long.

The upper SRAM's 32 bits, before and after the ECO (slack in the stage's own
session, slow corner, func; the after column on the ECO's own extraction):

=== =========== ========== ======== ============ ======================== ================================
bit before (ns) after (ns) net (um) capture (ns) long net's driver before after
=== =========== ========== ======== ============ ======================== ================================
0   +0.447      +0.827     723      2.877        ``_20347_`` inv_2        ``kernel_read_driver1_0`` buf_8
1   +0.330      +0.625     741      2.877        ``_20342_`` inv_1        ``kernel_read_driver1_1`` buf_8
2   +0.349      +0.762     719      2.872        ``_20337_`` inv_2        ``kernel_read_driver1_2`` buf_8
3   +0.306      +0.877     718      2.877        ``place5193`` buf_2      same, buf_8
4   +0.020      +0.818     722      2.902        ``_20329_`` inv_1        ``kernel_read_driver1_4`` buf_8
5   +0.191      +0.722     733      2.873        ``_20324_`` inv_2        ``kernel_read_driver1_5`` buf_8
6   +0.364      +0.809     724      2.859        ``place5196`` buf_2      same, buf_8
7   +0.276      +0.813     753      2.902        ``_20314_`` inv_2        ``kernel_read_driver1_7`` buf_8
8   +0.292      +0.791     748      2.900        ``_20308_`` inv_2        ``kernel_read_driver1_8`` buf_8
9   +0.543      +0.823     715      2.901        ``_20304_`` inv_2        ``kernel_read_driver1_9`` buf_8
10  +0.322      +0.868     724      2.901        ``place5200`` buf_2      same, buf_8
11  +0.242      +0.794     715      2.877        ``_20294_`` inv_2        ``kernel_read_driver1_11`` buf_8
12  +0.242      +0.785     711      2.901        ``wire6004`` buf_4       same, buf_8
13  +0.292      +0.898     718      2.877        ``place5202`` buf_2      same, buf_8
14  +0.211      +0.847     718      2.877        ``place5203`` buf_2      same, buf_8
15  +0.256      +0.857     722      2.878        ``place5204`` buf_2      same, buf_8
16  +0.320      +0.922     723      2.845        ``place5205`` buf_2      same, buf_8
17  +0.081      +0.742     718      2.845        ``place5206`` buf_2      same, buf_8
18  +0.087      +0.746     719      2.845        ``place5207`` buf_2      same, buf_8
19  +0.202      +0.775     720      2.845        ``_20253_`` inv_2        ``kernel_read_driver1_19`` buf_8
20  +0.151      +0.798     722      2.886        ``place5208`` buf_2      same, buf_8
21  +0.169      +0.807     718      2.888        ``place5209`` buf_2      same, buf_8
22  +0.281      +0.742     714      2.861        ``wire6002`` buf_4       same, buf_8
23  +0.198      +0.847     718      2.861        ``place5210`` buf_2      same, buf_8
24  +0.417      +0.896     722      2.860        ``place5211`` buf_2      same, buf_8
25  +0.228      +0.826     722      2.859        ``place5212`` buf_2      same, buf_8
26  +0.248      +0.796     720      2.860        ``_20168_`` inv_2        ``kernel_read_driver1_26`` buf_8
27  +0.335      +0.817     720      2.860        ``_20162_`` inv_2        ``kernel_read_driver1_27`` buf_8
28  +0.344      +0.788     716      2.887        ``wire6000`` buf_4       same, buf_8
29  +0.312      +0.709     713      2.861        ``wire5998`` buf_4       same, buf_8
30  +0.344      +0.748     714      2.861        ``wire5996`` buf_4       same, buf_8
31  +0.358      +0.750     716      2.887        ``wire5994`` buf_4       same, buf_8
=== =========== ========== ======== ============ ======================== ================================

The lower SRAM's 32 bits had +1.141 to +1.304 ns before and +1.144 to +1.304
ns after. None has a net over 100 um, so the ECO leaves them alone.

The ECO
-------

``eco/kernel_read.tcl`` reads release 1.1's final top database and
sign-off's own parasitics of it, which ``make`` has ``signoff run
signoff/eaves_dhr.toml --only parasitics`` write into
``build/eaves_dhr_eco/start``. It then fixes each cause by rule:

- Every read bit of both SRAMs is followed from its pin through single-load
  buffers and inverters to the first net longer than 100 um. If that net's
  driver is a buffer, it is sized up to ``sg13g2_buf_8``. If it is the
  inverter at the pin, a ``sg13g2_buf_8`` goes in behind the inverter
  (``kernel_read_driverK_BIT``), so the SRAM's output keeps its small load.
  Sizing the inverter up instead was tried in a session on sign-off's
  parasitics: ``sg13g2_inv_8`` took bit 4 to +0.716 ns but added 0.17 ns to
  the SRAM's own output delay.
- An SRAM clocked more than 0.10 ns after the mean of its capture registers
  takes its clock buffer's input from the tree net higher up whose arrival,
  plus the buffer's own delay, comes closest to that mean without passing it.
  The buffer moves beside the net's driver, and that driver goes up to
  ``sg13g2_buf_16``.
- Unchanged cells are locked through legalization, which fails the stage if
  one moves. Fill gives way within 20 um of each new or sized cell and is
  placed again after. Only nets whose pins changed or moved are routed again,
  incrementally in global routing and then in detailed routing. Antenna
  violations on them get a diode beside the gate, made by the script, and
  are routed again. The stage fails on any router marker or antenna left.
- The products are written under the finish stage's names, with the
  parasitics extracted as in the finish stage, so the GDS, picture, timing
  views, hand-off and checks read them as they read the top's.

A database with nothing to fix comes out unchanged. The stage run on its own
result, with sign-off's parasitics of that result, printed::

  [INFO FLW-0081] read drivers: 0 buffers sized up to sg13g2_buf_8, 0 inserted behind inverters
  [INFO FLW-0084] nothing to change, so the products are the start's

and its database, DEF and netlist were equal to its input's.

The stage's own lines in the clean build (339 s on 4 threads)::

  [INFO FLW-0080] start: setup 0.020 ns at the slow corner, hold 0.043 ns at the fast corner
  [INFO FLW-0081] read drivers: 20 buffers sized up to sg13g2_buf_8, 12 inserted behind inverters
  [INFO FLW-0090] clkbuf_5_30_1_clk_core_regs, which drives clknet_5_30_1_clk_core_regs, sized up to sg13g2_buf_16
  [INFO FLW-0083] u_kernel_store.u_kernel1.u_macro: clock 3.025 ns against its capture registers' 2.874 ns,
                  leaf bank_clock_buffer1 moved from clknet_6_60_0_clk_core_regs to clknet_5_30_1_clk_core_regs (2.849 ns estimated)
  [INFO FLW-0086] 34 cells added or sized, 1 clock leaves moved, 68 nets to route again: ...
  [INFO FLW-0089] antenna round 1: 3 violations, diodes kernel_read_diode1, kernel_read_diode2, kernel_read_diode3
  [INFO FLW-0088] 0 router markers, 0 antenna violations
  [INFO FLW-0080] final: setup 0.228 ns at the slow corner, hold 0.062 ns at the fast corner

The setup figure of the last line is the TAP's recovery path, which the ECO
does not touch. The upper SRAM's clock pin is now reached at 2.826 ns.

Trials
------

The script went through three trials on a copy of the ``release-6`` build
before the clean run, the last two signed off with
``signoff/eaves_dhr_eco.toml`` (rows ``eco-kernel-read-1a`` to ``1d`` of the
table of runs):

- The first put the diodes in with ``repair_antennas`` and renamed them. The
  detailed router of the same session then stopped on ``[ERROR DRT-0297]
  inst ANTENNA_46 not found in db``, so the script makes its diodes itself.
- The second (diodes by the script, the clock buffer left in place) passed
  every check but three: its own goal on the clock skew (0.321 ns against
  0.296), ``record``, which had no row of ``eaves_dhr-eco`` yet, and
  ``frozen``.
  Its new input wire of 170 um on ``clknet_5_30_1`` had made the height
  registers, the tree's latest sinks, 31 ps later. Its ``[frozen]`` list also
  named the new cells, which are no change to the start's placement, and
  ``frozen`` failed on names that matched nothing.
- The third moved the clock buffer beside its new driver. Every check passed
  but ``record`` and the skew goal: 0.2995 ns, 9 ps over the start. Sizing that driver up to ``sg13g2_buf_16`` gave 0.287
  ns, and that is the ECO as built.

Before and after
----------------

The clean build of commit 7ac284e (run ``release-7``) signed off the top
before the ECO as ``eaves_dhr`` (in a second run, record ``release-7``) and
after it as ``eaves_dhr-eco``. Its ``eaves_dhr`` figures equal those of
``release-6``, whose databases it rebuilt exactly. Setup and hold slack by mode and corner at the top's
sign-off, and in flat timing (``make check-flat``, slow and fast corners):

======= ====== ====================== ====================== ====================== ======================
mode    corner top before             top after              flat before            flat after
======= ====== ====================== ====================== ====================== ======================
func    slow   +0.049 / +0.198        +0.239 / +0.287        +0.020 / +0.159        +0.236 / +0.227
func    typ    +0.476 / +0.111        +0.476 / +0.157        not run                not run
func    fast   +0.618 / +0.065        +0.618 / +0.076        +0.615 / +0.022        +0.615 / +0.022
shift   slow   +0.239 / +0.287        +0.239 / +0.287        +0.236 / +0.228        +0.236 / +0.228
shift   fast   +0.618 / +0.093        +0.618 / +0.076        +0.615 / +0.067        +0.615 / +0.062
capture slow   +0.239 / +0.287        +0.239 / +0.287        +0.236 / +0.227        +0.236 / +0.227
capture fast   +0.618 / +0.093        +0.618 / +0.076        +0.615 / +0.067        +0.615 / +0.062
mbist   slow   +0.049 / +0.198        +0.239 / +0.287        +0.020 / +0.159        +0.236 / +0.227
mbist   fast   +0.618 / +0.065        +0.618 / +0.076        +0.615 / +0.022        +0.615 / +0.022
======= ====== ====================== ====================== ====================== ======================

Each cell is setup / hold in ns. Shift and capture at the typical corner
went from +0.476 / +0.169 to +0.476 / +0.157 at the top. Flat timing runs the
slow and fast corners only. The worst setup after the
ECO is the TAP's (the recovery of ``u_tap.jtag_tdo`` from ``jtag_trst_n`` at
the top, ``jtag_tdo`` out in flat timing), which the ECO does not touch. The
worst flat hold in func and mbist lies inside the partitions, as before. The
top's hold in shift and capture at the fast corner went from +0.093 to
+0.076 ns, and in flat timing from +0.067 to +0.062 ns, on a scan hop in the
combiner's product stage. The ECO changed neither those cells nor their
clock buffers, but they stand in the rows beside the upper SRAM's pins,
where the router also moved neighbouring wires. That cause was not traced
further. Every figure holds the ECO's bounds.

Sign-off's other figures at the top:

=================================== =================== ===================
figure                              before              after
=================================== =================== ===================
cell area                           279,254 um2         279,833 um2
utilization, routed                 53.3%               53.4%
placed cells                        17,787              17,802
routed wire                         1,496.5 mm          1,495.8 mm
clock skew over all registers, slow 0.290 ns            0.287 ns
port skew of ``clk_core``, slow     0.154 ns            0.153 ns
mean ``clk_core`` arrival, slow     2.744 ns            2.742 ns
clock slew, typical corner          81.0 ps             81.0 ps
power at the workload               78.60 mW            78.61 mW
static IR drop at the workload      0.162%              0.162%
DRC markers, LVS                    0, clean            0, clean
=================================== =================== ===================

``[frozen]`` reported 12 cells added, 21 resized, 18 moved, none removed,
and 83 nets routed again. The three diodes are not counted as added, and the
router moved some neighbouring wires beyond the 68 nets that the script
released. The 18 moved cells are the 14 ``place52*`` and 2 ``wire600*``
buffers that were sized up, the clock buffer and its new driver, each named
in ``signoff/eaves_dhr_eco.toml`` with its reason. ``logic``, ``pins`` and
``outline`` found no change.

Both levels together still hold the IR limit (``make check-targets``:
0.568% against 2.0% at the BIST load), hold buffers are 1.16% of the top's
cell area and scan-only wiring 3.90% of its signal wiring, as before. The
final-netlist simulations on these netlists are in record ``test-final-4``.

A stricter antenna check was run by hand as a one-off probe: the kit's
antenna deck changed so that a diode counts only where it joins the net
below the layer being judged (the probe of record ``closure-2``). It found
nothing on the ECO's GDS (run on the trial that equals the build, 10
minutes). The changed deck is not kept in the repository, so the probe
cannot be repeated from it.

Not run or not judged here: the kit's density rules (the blocks carry no
fill), and fault coverage (no ATPG tool).
