Test procedures on the release 2.0 netlists (test-final-5)
==========================================================

The scan and memory BIST procedures of *eaves-dhr test engineering notes*
were simulated without delays on the final netlists of run ``release-8``
(the top ``build/eaves_dhr/final.v`` with four instances of
``build/eaves_recon/final.v``), in the clean clone of that run, beside its
own steps::

  make sim-final SIM_FINAL=build/sim_final_early

The benches, the simulator (Icarus Verilog 13.0 with the kit's cell models)
and the SRAM models are those of ``test-final-1``. The spare flops are scan
cells on no chain, so the scan flush leaves them out of its off-chain count
(commit 525b8cb). A first start on commit 67ec6d1 stopped on them::

  scan_flush: FAIL 24 scan flops of eaves_recon are on no chain, such as spare_00_flop

Results
-------

=============================================== ==========================================
test                                            result
=============================================== ==========================================
flush of every chain: copies 0 to 3 on          every chain measured at its traced length
``scan_out[1:0]``, top chains with each copy    (1,331, 1,332, 929, 929), 0 bad cycles
comparison patterns, comparison on              SCAN_STATUS ``0000`` in all four clean runs
one flop of copy 2's chain 0 held at 0          SCAN_STATUS ``0100``
port patterns, SCAN_SELECT ``0x8 + k``          38 to 68 bits of each copy captured from its
                                                ports, and the held ``kernel_data[7]`` of
                                                ``u_recon2`` changes copy 2 alone (1 bit)
port patterns with SCAN_SELECT[3] clear         copies unload alike; the held wire changes
                                                nothing
IDCODE, BYPASS                                  ``0x1D4E5001`` in 37 cycles; ``0xB2``
                                                returns ``0x64``
March C- on all 18 SRAMs, no stuck cell         MBIST_STATUS ``00001``, ended within 2,062
                                                TCK cycles of the start
a stuck cell in ``u_recon1.u_bank2``,           ``00081``, ``00011``, ``00201`` and
``u_recon0.u_bank3``, ``u_recon2.u_bank0`` or   ``40001``, each the planted macro's flag
kernel SRAM 1                                   alone
=============================================== ==========================================

The closing lines::

  scan_flush: 9 simulations in 2684 s
  scan_flush: PASS top
  mbist_final: 4 simulations in 125 s
  mbist_final: PASS without delays

Not run
-------

The runs with each corner's SDF (``make sim-final-sdf``) were not repeated
for release 2.0; the last ones are release 1.2's (``test-final-4``).
