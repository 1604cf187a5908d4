Test procedures on the release 2.1 netlists (test-final-7)
==========================================================

The scan and memory BIST procedures of *eaves-dhr test engineering notes*
were simulated on the final netlists of run ``release-19`` (the top
``build/eaves_dhr/final.v`` with four instances of
``build/eaves_recon/final.v``). The runs without delays ran twice: in run
``preview-19``'s clone on netlists equal to the release's byte for byte,
and as the release run's own ``sim-final`` step. The annotated runs ran
once, with each corner's SDF, in ``preview-19``'s clone::

  make sim-final-sdf

The benches, the simulator (Icarus Verilog 13.0 with the kit's cell models)
and the SRAM models are those of ``test-final-1``, and the spare cells are
left out of the SDF as in ``test-final-6``.

Results
-------

=============================================== ============= ==========================================
test                                            delays        result
=============================================== ============= ==========================================
flush of every chain: copies 0 to 3 on          none          every chain measured at its traced length
``scan_out[1:0]``, top chains with each copy                  (1,331, 1,332, 930, 930), 0 bad cycles
comparison patterns, 2 random, comparison on    none          SCAN_STATUS ``0000`` in all four clean runs
one flop of copy 2's chain 0 held at 0          none          SCAN_STATUS ``0100``
port patterns, SCAN_SELECT ``0x8 + k``          none          38 to 65 bits of each copy captured from its
                                                              ports, and the held ``kernel_data[7]`` of
                                                              ``u_recon2`` changes copy 2 alone (1 bit)
port patterns with SCAN_SELECT[3] clear         none          copies unload alike; the held wire changes
                                                              nothing
IDCODE, BYPASS                                  none, slow,   ``0x1D4E5001`` in 37 cycles; ``0xB2``
                                                fast, typ     returns ``0x64``
March C- on all 18 SRAMs, no stuck cell         none, slow,   MBIST_STATUS ``00001``, ended within 2,062
                                                fast, typ     TCK cycles of the start
stuck cell in ``u_recon1.u_bank2``              none, slow,   ``00081``, flag 6 alone
                                                fast, typ
stuck cell in ``u_recon0.u_bank3``, in          none          ``00011``, ``00201`` and ``40001``, each
``u_recon2.u_bank0`` and in kernel SRAM 1                     the planted macro's flag alone
flush of every chain and one comparison         slow, fast,   every chain at its traced length, 0 bad
pattern                                         typ           cycles; SCAN_STATUS ``0000``; unload equal
                                                              to the zero-delay one off the capture mask
=============================================== ============= ==========================================

The closing lines of the release run's own step and of the annotated runs::

  scan_flush: 9 simulations in 1654 s
  scan_flush: PASS top
  mbist_final: 4 simulations in 73 s
  mbist_final: PASS without delays
  scan_flush: 200 spare cells of eaves_dhr left out of its SDF
  scan_flush: 240 spare cells of eaves_recon left out of its SDF
  scan_flush: unload against the zero-delay run: 0 bits differ off the capture mask, 28 on it (chain 2 position 924, chain 2 position 922, chain 2 position 878, chain 2 position 862, chain 3 position 818, chain 3 position 816), pass
  scan_flush: PASS top with the slow corner's SDF
  scan_flush: PASS top with the fast corner's SDF
  scan_flush: PASS top with the typ corner's SDF
  mbist_final: PASS with the slow corner's SDF
  mbist_final: PASS with the fast corner's SDF
  mbist_final: PASS with the typ corner's SDF

At every corner 28 bits of the top's chains differ from the zero-delay
unload, all on the capture mask, against 4 on release 2.0's netlists. The
six that the line names are core-side registers of the AHB bridge
(``u_ahb_bridge.register_request``, ``register_address[4]``, ``[12]``,
``[13]``, ``[14]`` and ``register_write_data[12]``). The mask holds the
flops whose capture depends on the order of a core and a fabric edge, which
the delays can change. Which edges moved
in the new layout was not traced.

Each annotated scan simulation took 1,493 to 1,507 s and each annotated
BIST simulation 680 to 751 s, the three corners side by side. Each SDF run
printed 12,677 warnings that the simulator does not support timing checks,
so the annotated runs show delays but check no setup or hold.

No ATPG tool is installed, so these runs show that the procedures work on
the final netlists. They give no fault coverage.
