Test procedures on the final netlists (test-final-1)
====================================================

The scan and memory BIST procedures of *eaves-dhr test engineering notes* were
simulated on the final netlists of both levels: the routed top
(``build/eaves_dhr/final.v``, sha256 ``71bae37f13d8``) with four instances of
the routed partition (``build/eaves_recon/final.v``, sha256
``ee67367ffb58``). These are the results of ``top-route-5`` and
``recon-route-7``, built before the ECO stage, so the hand-off manifest marks
their finish stage as no longer current. No flow stage was run for this
record. The simulator is Icarus Verilog 13.0 with the kit's cell models. The
scan runs use the kit's SRAM model and the BIST runs the bench's model in
``tb/eaves_sram_model.sv``, which plants a stuck cell.

``make sim-final`` ran at commit ``1dc7e71`` and ``make sim-final-sdf`` at
``a0f5075``, which changed only the table generator and the annotated run's
comparison. Both passed, with these closing lines among others::

  scan_flush: PASS top
  mbist_final: PASS without delays
  scan_flush: unload against the zero-delay run: 0 bits differ off the capture mask, 2 on it (chain 3 position 602, chain 3 position 599), pass
  scan_flush: PASS top with the slow corner's SDF
  scan_flush: PASS top with the fast corner's SDF
  scan_flush: PASS top with the typ corner's SDF
  mbist_final: PASS with the slow corner's SDF
  mbist_final: PASS with the fast corner's SDF
  mbist_final: PASS with the typ corner's SDF

Results
-------

=============================================== ============= ==========================================
test                                            delays        result
=============================================== ============= ==========================================
flush of every chain: copies 0 to 3 on          none          every chain measured at its traced length
``scan_out[1:0]``, top chains with each copy                  (1,331, 1,332, 871, 871), 0 bad cycles
comparison patterns, 2 random, comparison on    none          SCAN_STATUS ``0000`` in all four clean runs,
                                                              unloads alike in all four
one flop of copy 2's chain 0 held at 0          none          SCAN_STATUS ``0100``
port patterns, SCAN_SELECT ``0x8 + k``          none          37 to 45 bits of each copy captured from its
                                                              ports; held ``kernel_data[7]`` of
                                                              ``u_recon2`` changes 1 bit of copy 2 alone
port patterns with SCAN_SELECT[3] clear         none          copies unload alike; the held wire changes
                                                              nothing
IDCODE, instruction capture, BYPASS             none, slow,   ``0x1D4E5001`` in 37 cycles; ``0101``;
                                                fast, typ     ``0xB2`` returns ``0x64``
March C- on all 18 SRAMs, no stuck cell         none, slow,   MBIST_STATUS ``00001``, ended within 2,062
                                                fast, typ     TCK cycles of the start
stuck cell in ``u_recon1.u_bank2``              none, slow,   ``00081``, flag 6 alone
                                                fast, typ
stuck cell in ``u_recon0.u_bank3``, in          none          ``00011``, ``00201`` and ``40001``, each
``u_recon2.u_bank0`` and in kernel SRAM 1                     the planted macro's flag alone
flush of every chain, as above                  slow, fast,   every chain at its traced length, 0 bad
                                                typ           cycles
one comparison pattern, comparison on           slow, fast,   SCAN_STATUS ``0000``; unload equal to the
                                                typ           zero-delay one but for 2 masked flops
=============================================== ============= ==========================================

The BIST runs end within 2,062 TCK cycles of the start because the bench
polls every 6 TCK cycles from cycle 2,008 on, and the run itself takes about
2,052. At every corner the annotated scan unload differed from the
zero-delay one at the same two flops, ``u_ahb_bridge.request_delayed``
(chain 3, position 602) and ``u_ahb_bridge.u_core_notice.acknowledge_seen``
(position 599). Both capture from the AHB request and acknowledge
synchronizers, which sample the other domain with no hold check, and both are
on the capture mask. Which of the two simulations gives the value that a die
would unload is not known, which is why they are masked.

Annotation
----------

The SDF of each level and corner is written by OpenSTA from the final database
with that corner's SPEF (``scripts/write_sdf.tcl``). Icarus's SDF reader splits
every name at a dot, escaped or not, so the simulation reads copies of both
netlists and SDF files in which every escaped name is spelled plainly, through
one map that the benches' forces use as well. The slow and typical corners
take the late delays and the fast corner the early ones.

========================================= ========= ==============================================
delay                                     annotated note
========================================= ========= ==============================================
cell delays (IOPATH) of every standard    yes       no SDF error in any run
cell of both levels, clock trees included
wire delays (INTERCONNECT)                no        Icarus took 12 minutes a partition with them
                                                    against 3 without, and could not place those
                                                    that end on a bit of a bus port
SRAM access times                         no        Icarus's reader stops at their bus-bit
                                                    IOPATH lines, so the macros are left out
timing checks                             no        Icarus has none, and warns once a cell
                                                    (12,559 warnings)
partitions' Liberty arcs in the top's SDF no        the partitions' own SDF replaces them
========================================= ========= ==============================================

Each annotated run spends about 14 minutes annotating before its first
cycle. An annotated unload is compared bit for bit with the zero-delay run's
unload of the same pattern, except at the flops of the capture mask
(``doc/scan_mask.txt``), whose capture depends on the order of the core and
fabric clock edges.

Bad inputs
----------

Each check was run once on an input that must fail it.

.. list-table::
   :header-rows: 1

   * - bad input
     - what stopped it
   * - scan: one flop of copy 2's chain 0 held in the clean run too (``--plant-fault --skip-port-runs --flush-copies 2``)
     - ``copies flagged 0100, expected none`` and ``copy 2 chain 0 differs from its input delayed by 1331 from cycle 1333``, exit 1
   * - BIST: the faulty run expected to name ``u_recon1.u_bank3`` (``--expected-macro``)
     - ``MBIST_STATUS 00081, expected 00101``, exit 1
   * - hand-off SDC with a ``source`` line appended
     - ``[ERROR FLW-0051] ... refers outside itself``
   * - hand-off SDC with one input budget changed to 9.9 ns
     - slow setup slack -1.3737 ns against 0.3204 ns, which the hand-off's comparison refuses
   * - chain 3 cut at its crossing latch
     - ``test_tables: FAIL chain 3: open after 761 flops``, exit 1
   * - annotated unload compared with a zero-delay unload in which one bit of
       ``scan_out[2]`` was flipped (``compare_unloads`` called on the slow run's log)
     - ``1 bits differ off the capture mask``, ``FAIL``
   * - supply taps report cut to 7 lines
     - ``[ERROR FLW-0060] 7 supply taps ..., 12 expected``, exit 1

The hand-off cases ran ``scripts/handoff_sdc.tcl`` in its read-back mode on
scratch copies of the written partition SDC.

Run times
---------

==================================== =========================== ==========
target                               simulations                 wall time
==================================== =========================== ==========
``make sim-final`` (scan)            9, four at a time           39 min
``make sim-final`` (BIST)            4 at once                   5 min
``make sim-final-sdf``               6 at once                   38 min
``make handoff`` (views present)     16 OpenROAD sessions        1 min
==================================== =========================== ==========

The machine was shared with other runs (load average 8 to 22 on 15 cores), so
each scan simulation took 6 to 15 minutes without delays, longer than the
few minutes planned, and the port runs, which unload each copy in turn, were
the longest. With delays, a BIST run took 21 minutes and a scan run 37, of
which about 14 went to annotation.

Not checked
-----------

- Capture ran at the shift period in every simulation, not at speed, so no
  capture path was timed by simulation.
- The port patterns and the forced chain ran without delays only.
- No ATPG tool is installed. The patterns are random, their expected values
  come from the zero-delay simulation of the same netlists, and no fault
  coverage figure exists.
- Wire delays and the SRAMs' access times were not annotated, and no timing
  check was made in simulation (see above).
- The capture mask is traced from the netlist structure. It was seen to hold
  the two flops that the slow-corner run unloaded differently, and was not
  checked against a capture with the two clocks skewed on purpose.
