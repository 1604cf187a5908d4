eaves-dhr test engineering notes
================================

The chip is tested through two sets of pins. The scan pins (``scan_mode``,
``scan_enable``, ``scan_in[3:0]`` and ``scan_out[3:0]``) shift six chains: two
in each copy of ``eaves_recon``, which all four copies share through
``scan_in[1:0]``, and two of the top's own. The IEEE 1149.1 test port
(``jtag_*``) identifies the part, starts and reads the memory BIST, and sets up
and reads the scan comparator. This document gives what a tester program
needs: the chains, the instructions of the test port with their registers,
and the sequences for each test with their cycle counts and expected values.
The function behind them is in *eaves-dhr specification*, sections Memory
BIST and Scan, and the pins in *eaves-dhr interface*.

Chains
------

A copy's chains run from its ``scan_in[c]`` to a lockup latch at its
``scan_out[c]``. All four copies take the same bits from the chip's
``scan_in[1:0]``, so they load the same pattern. Their outputs go to the scan
comparator, which registers all eight chain outputs and then registers the
selected copy's two bits once more before ``scan_out[1:0]``. A copy's chain
therefore reaches the chip's pins two shift cycles later than its flop count
says. The top's chains 2 and 3 end in a flop right at ``scan_out[2]`` and
``scan_out[3]``. Chain 3 starts with core flops and ends with the AHB front
end's flops on ``ahb_hclk``, with a lockup latch where it crosses.

The tables below are traced from the final netlists by
``scripts/test_tables.py`` (``make test-tables``). The shift order of every
chain, flop by flop, is in ``scan_order.txt`` beside this document, and the
capture mask in ``scan_mask.txt``. Position 0
is the flop next to ``scan_in``. Both files name the netlists they were traced
from by checksum, so they must be written again whenever the netlists change.

.. include:: test_chains.rst

============== ============ ================================= ============================
pins           chain        shift cycles from pin to pin      flop at position ``p`` after
                                                              the capture, at shift edge
============== ============ ================================= ============================
``scan_*[0]``  copy chain 0 1,329 + 2 = 1,331                 ``1,331 - p``
``scan_*[1]``  copy chain 1 1,330 + 2 = 1,332                 ``1,332 - p``
``scan_*[2]``  top chain 2  930                               ``930 - p``
``scan_*[3]``  top chain 3  930                               ``930 - p``
============== ============ ================================= ============================

Shift edge ``k`` is the ``k``-th rising edge of the scan clock after the
capture edge, and ``scan_out`` is strobed just before it acts. On
``scan_out[1:0]`` the first two strobes after a capture show what the
comparator's registers held and are not compared. A pattern is therefore
1,332 shift cycles long for every chain, numbered 0 to 1,331. The bit for the
flop at position ``p`` is applied to ``scan_in`` in cycle ``1,331 - p``, so
the first bits of each load fall through: 3 for chain 0, 2 for
chain 1 and 402 for each top chain. For example, the first flop of chain 2,
``u_distributor.input_data[0]$_DFF_P_`` at position 0, takes the bit applied
in the last load cycle and reaches ``scan_out[2]`` at shift edge 930 of the
unload.

Capture masks
~~~~~~~~~~~~~

The capture pulse reaches the core and fabric flops together, and the paths
between the two domains carry no hold check (the constraints bound them by a
maximum delay alone, since every handshake gives its data time to settle). A flop
at the end of such a path, or behind a synchronizer whose first stage samples
one, may capture either the old or the new value, and a good die can unload
either. ``scripts/test_tables.py`` finds these flops by tracing each scan
flop's data input back to the flops that drive it, and lists them in
``scan_mask.txt``. Their unload bits must be masked in every expected
response. All of them are in the AHB front end, and the copies have none.
TCK is left out of the trace, because the test port sends the core nothing
new while the scan clock runs unless it passes Update-DR or is reset.

For example, the annotated simulation at the slow corner of run
``test-final-1`` unloaded ``u_ahb_bridge.request_delayed`` and
``u_ahb_bridge.u_core_notice.acknowledge_seen`` unlike the simulation
without delays, and both are on the mask (chain 3, positions 735 and 734 in
the release netlist).

Test port
---------

TCK runs at up to 20 MHz. TMS and TDI are sampled on the rising edge of TCK and
TDO changes on the falling edge, so the tester drives TMS and TDI after a
falling edge and strobes TDO just before the next rising edge. TDO is low
outside Shift-IR and Shift-DR. ``jtag_trst_n`` is released with TCK low, and
the first rising edge after the release is taken.

The instruction register has 4 bits and captures ``0101``. Test-Logic-Reset,
entered by ``jtag_trst_n`` or by five TCK cycles with TMS high, selects IDCODE
and clears SCAN_SELECT. All registers shift least significant bit first.

============== ====== ====== ===================================================================
instruction    code   length data register
============== ====== ====== ===================================================================
IDCODE         0001   32     ``0x1D4E5001``: version 1 in bits 31:28, part ``0xD4E5`` in 27:12,
                             manufacturer 0 in 11:1, bit 0 set
MBIST_CONTROL  1000   1      capture: run active. Update with 1: start a run, if the engine is
                             held, idle and empty, no run is active and no AHB kernel access is
                             being served; otherwise ignored
MBIST_STATUS   1001   19     bit 0 done, bit ``f + 1`` fail flag ``f`` (table below). Capture
                             only, what is shifted in is dropped
SCAN_STATUS    1010   4      bit ``k`` is the mismatch flag of copy ``k``. Every update, whatever
                             was shifted in, clears all four flags
SCAN_SELECT    1011   4      bits 1:0 the copy on ``scan_out[1:0]``, bit 2 comparison enable,
                             bit 3 port capture. Capture returns the value in force. 0 after
                             reset
BYPASS         1111   1      captures 0. Every code that is not listed selects it as well
============== ====== ====== ===================================================================

Note that reading SCAN_STATUS also clears the flags, since every DR scan
passes Update-DR. The clear crosses into the core domain and acts within four
core clock cycles once ``clk_core`` runs. MBIST_CONTROL and SCAN_STATUS
updates are ignored until the notice of a core or test reset has ended
(*eaves-dhr interface*, section Test port).

============ ========================= ============ =========================
fail flag    SRAM                      fail flag    SRAM
============ ========================= ============ =========================
0 to 3       ``u_recon0``, banks 0-3   12 to 15     ``u_recon3``, banks 0-3
4 to 7       ``u_recon1``, banks 0-3   16           kernel SRAM 0
8 to 11      ``u_recon2``, banks 0-3   17           kernel SRAM 1
============ ========================= ============ =========================

Flag ``4k + b`` is bank ``b`` of copy ``k`` (instance
``u_recon<k>.u_bank<b>.u_macro``), and the kernel SRAMs are
``u_kernel_store.u_kernel0.u_macro`` and ``u_kernel_store.u_kernel1.u_macro``.

TCK sequences
~~~~~~~~~~~~~

Every sequence below starts and ends in Run-Test/Idle. An instruction takes
10 TCK cycles and a data scan of ``n`` bits takes ``n + 5``:

============================ ========================== ================================
step                         TMS                        TDI, TDO
============================ ========================== ================================
instruction scan             1 1 0 0, then 0 0 0 1,     code bits 0 to 3 on TDI while
                             then 1 0                   TMS is 0 0 0 1; TDO gives
                                                        1 0 1 0 (the capture ``0101``)
data scan of ``n`` bits      1 0 0, then ``n - 1``      bit ``i`` on TDI in the ``i``-th
                             zeros and a 1, then 1 0    shift cycle; TDO gives captured
                                                        bit ``i`` in the same cycle
============================ ========================== ================================

The register is captured on the rising edge that leaves Capture-DR and is
updated on the one that leaves Update-DR, which is the second to last cycle
of a data scan.

**IDCODE.** After ``jtag_trst_n`` (or five cycles with TMS high), one cycle
with TMS low reaches Run-Test/Idle, and a 32-bit data scan reads the code
without loading an instruction: 38 TCK cycles in all. TDO gives
``1000 0000 0000 1010 0111 0010 1011 1000`` in shift order, which is
``0x1D4E5001``.

**BYPASS.** Load ``1111`` (10 cycles), then shift. TDO gives the captured 0
first and then TDI one cycle late. For example, an 8-bit scan of ``0xB2``
(TDI ``0 1 0 0 1 1 0 1``) returns ``0x64`` (TDO ``0 0 1 0 0 1 1 0``), and
the instruction and the scan take 23 cycles together.

**Memory BIST run.** The engine must be held, idle and empty, which it is
after a core reset (``CONTROL`` reads ``0x1`` and ``STATUS`` ``0x3``), with
``scan_mode`` and ``scan_enable`` low and ``clk_core`` running at 100 MHz.

#. Load MBIST_CONTROL (``1000``), 10 cycles.
#. Data scan of 1 bit with TDI 1, 6 cycles. The captured bit is 0, since no
   run is active, and the update starts the run.
#. Stay in Run-Test/Idle for at least 8 cycles. The request reaches the core
   through a synchronizer and the run's status comes back through another.
#. Data scan of 1 bit with TDI 0 (6 cycles, which starts nothing) returns 1
   while the run is active.
#. Wait. A run takes about 10,260 core cycles from the update (the March
   C- elements' 10,240 operations, 18 cycles of lead, drain and tail, and
   the request's synchronizer), which is 102.6 us or about 2,052 cycles of
   a 20 MHz TCK.
#. Poll with 1-bit data scans of TDI 0 until one returns 0.
#. Load MBIST_STATUS (``1001``) and read 19 bits.

A pass reads ``0x00001``: done and no fail flag. A fail flag set means that
some read of that SRAM differed from the expected background in at least one
of its 32 bits. For example, a cell of ``u_recon1.u_bank2`` stuck at 1 sets
flag 6 and reads ``0x00081``, and one in kernel SRAM 1 sets flag 17 and reads
``0x40001``. With a 20 MHz TCK the whole sequence takes about 2,120 TCK
cycles. Step 4 shows that the run was taken. A request that is refused
(engine not quiet, a run active, a reset not yet acknowledged, or an AHB kernel
access being served) leaves the active bit at 0 and MBIST_STATUS as it was,
done and fail flags of the last run included. A run leaves the kernel SRAMs to be loaded again.

**Scan status.** Load SCAN_STATUS (``1010``, 10 cycles) and read 4 bits
(9 cycles). ``0000`` means that no copy left the
majority in any compared shift cycle. For example, a chain of copy 2 with one
flop held at 0 reads ``0100``. The read clears the flags.

Scan test
---------

A scan test holds ``scan_mode`` high from before the first pattern until after
the last, ``rst_core_n`` and ``ahb_hresetn`` high (in scan mode every internal
reset comes straight from its port, so a low reset clears the chains), and
``clk_core`` and ``ahb_hclk`` on one 25 MHz source. The test port is on no
chain. While the scan clock runs, it stays in Run-Test/Idle or TCK stops,
and ``jtag_trst_n`` stays high. The tester shifts with
``scan_enable`` high, drives ``scan_in`` after the falling edge and strobes
``scan_out`` just before the rising edge, and captures with one clock pulse at
speed with ``scan_enable`` low. The capture pulse comes 10 ns after the last
shift edge, and ``scan_enable`` falls within its budget after that edge
(*eaves-dhr integration notes*, Port budgets). SCAN_SELECT is written only while the scan
clock is stopped low.

Comparison patterns
~~~~~~~~~~~~~~~~~~~

These test the copies and the top's own logic. The comparator checks the four
copies against each other in every shift cycle, so only copy 0 is unloaded
and compared with expected values, together with the top's chains.

#. Stop the clock, write SCAN_SELECT = ``0x0`` (instruction ``1011``, 4-bit
   data scan of ``0000``).
#. Load the first pattern: 1,332 shift cycles.
#. Stop the clock, write SCAN_SELECT = ``0x4``.
#. For each pattern: one capture pulse, then 1,332 shift cycles that unload
   it while the next one loads. Compare ``scan_out[0]`` at shift edges 3 to
   1,331, ``scan_out[1]`` at edges 3 to 1,332 and ``scan_out[3:2]`` at edges
   1 to 930, leaving out the masked flops. The other strobes show the
   comparator's registers or bits of the next load falling through.
#. Stop the clock and read SCAN_STATUS. Any flag set fails the die and names
   the copy.

The flags are sticky and set by a copy that differs from the majority of the
other three on either chain. The comparison runs one register behind
``scan_enable``, so it covers every shift cycle with the enable set. The
flags cross into TCK through two-stage synchronizers, which the instruction
scan before the read more than covers.

Port patterns
~~~~~~~~~~~~~

These test the wires from the top's registers into the copies, which the
comparison patterns leave untested because a copy holds its scanned input
registers in capture. With SCAN_SELECT[3] set, a copy's input registers load
their ports in the capture cycle. The copies then see different inputs, so
each copy is unloaded on its own, with comparison off, for ``k`` from 0 to 3:

#. Load the pattern (for ``k`` above 0 the previous unload has done this).
#. Stop the clock and write SCAN_SELECT = ``0x8 + k``.
#. One capture pulse.
#. Unload copy ``k`` in 1,332 shift cycles against its own expected response,
   while the same pattern loads again.

For example, with ``kernel_data[7]`` of ``u_recon2`` stuck at 0 between the
strip register and the copy, a port pattern that sets that strip register to
1 unloads a wrong bit from copy 2 at ``k`` = 2 and from no other copy.

Expected values and coverage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No ATPG tool is installed, so no pattern set with computed expected values
exists yet and no fault coverage is claimed. The final-netlist simulations
use random patterns. Their expected unloads come from the same netlists simulated without
delays, with the capture mask applied, and the checks are the ones that need
no fault model: every chain
flushes with the length in the table, good copies raise no flag, a forced
chain raises its own copy's flag alone, and a held port wire shows in its own
copy alone.

Results
-------

The final-netlist simulations (``make sim-final``, and ``make sim-final-sdf``
with each corner's SDF) run these procedures on the routed top with its four
partitions. Run record ``test-final-1`` gives what each annotated and left
out, and run record ``test-final-7`` the runs on the netlists of release
2.1 (``release-19``), without delays and with each corner's SDF. Their
results are those of the table. The spare cells are left out of the SDF,
because every input of a spare sits on one tie net and the simulator places
only the first module path from inputs that share a net.

======================================== ================ ============================================ ================
test                                     delays           result                                       run
======================================== ================ ============================================ ================
flush of all six chains                  none, slow,      measured lengths 1,331, 1,332, 930, 930;     ``test-final-7``
                                         fast, typ        no bad cycle
comparison patterns                      none, slow,      SCAN_STATUS ``0000``; annotated unloads      ``test-final-7``
                                         fast, typ        equal the zero-delay ones off the capture
                                                          mask
one chain flop of copy 2 held at 0       none             SCAN_STATUS ``0100``                         ``test-final-7``
port patterns, ``kernel_data[7]`` of     none             1 bit of copy 2 changes, no other copy's;    ``test-final-7``
``u_recon2`` held                                         with SCAN_SELECT[3] clear, none
IDCODE, BYPASS                           none, slow,      ``0x1D4E5001``; ``0xB2`` returns ``0x64``    ``test-final-7``
                                         fast, typ
March C-, all 18 SRAMs                   none, slow,      ``00001``                                    ``test-final-7``
                                         fast, typ
March C-, stuck cells planted            none, and slow,  the planted macro's flag alone (``00081``,   ``test-final-7``
                                         fast, typ for    ``00011``, ``00201``, ``40001``)
                                         ``00081``
======================================== ================ ============================================ ================

No ATPG tool is installed, so no fault coverage is given.
