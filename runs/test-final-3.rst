Test procedures on the release 1.1 netlists (test-final-3)
==========================================================

The scan and memory BIST procedures of *eaves-dhr test engineering notes*
were simulated again on the netlists of release 1.1: the routed top
(``build/eaves_dhr/final.v``) with four instances of the routed partition
(``build/eaves_recon/final.v``), both from the clean build of commit db408c0
(run ``release-6``). The benches, the simulator (Icarus Verilog 13.0 with the
kit's cell models), the SRAM models and the annotation are those of
``test-final-1``, whose record describes them and the bad inputs that each
check was seen to fail on. ``make sim-final`` and then ``make sim-final-sdf``
ran in the clone of the release build, beside its own checks.

The netlists differ from release 1.0's in the partition's clock buffers and
input diodes and in the top's placement and repair, so the top's chains
hold other flops in another order (``doc/scan_order.txt``), with the same
lengths.

Results
-------

=============================================== ============= ==========================================
test                                            delays        result
=============================================== ============= ==========================================
flush of every chain: copies 0 to 3 on          none          every chain measured at its traced length
``scan_out[1:0]``, top chains with each copy                  (1,331, 1,332, 929, 929), 0 bad cycles
comparison patterns, 2 random, comparison on    none          SCAN_STATUS ``0000`` in all four clean runs
one flop of copy 2's chain 0 held at 0          none          SCAN_STATUS ``0100``
port patterns, SCAN_SELECT ``0x8 + k``          none          42 to 46 bits of each copy captured from its
                                                              ports; held ``kernel_data[7]`` of
                                                              ``u_recon2`` changes 1 bit of copy 2 alone
port patterns with SCAN_SELECT[3] clear         none          copies unload alike; the held wire changes
                                                              nothing
IDCODE, BYPASS                                  none, slow,   ``0x1D4E5001`` in 37 cycles; ``0xB2``
                                                fast, typ     returns ``0x64``
                                                fast, typ
March C- on all 18 SRAMs, no stuck cell         none, slow,   MBIST_STATUS ``00001``, ended within 2,062
                                                fast, typ     TCK cycles of the start
stuck cell in ``u_recon1.u_bank2``              none, slow,   ``00081``, flag 6 alone
                                                fast, typ
stuck cell in ``u_recon0.u_bank3``, in          none          ``00011``, ``00201`` and ``40001``, each
``u_recon2.u_bank0`` and in kernel SRAM 1                     the planted macro's flag alone
flush of every chain and one comparison         slow, fast,   every chain at its traced length, 0 bad
pattern                                         typ           cycles; SCAN_STATUS ``0000``; unload equal
                                                              to the zero-delay one, mask included
=============================================== ============= ==========================================

The closing lines::

  scan_flush: 9 simulations in 2323 s
  scan_flush: PASS top
  mbist_final: PASS without delays
  mbist_final: PASS with the slow corner's SDF
  mbist_final: PASS with the fast corner's SDF
  mbist_final: PASS with the typ corner's SDF
  scan_flush: unload against the zero-delay run: 0 bits differ off the capture mask, 0 on it (), pass
  scan_flush: PASS top with the slow corner's SDF
  scan_flush: PASS top with the fast corner's SDF
  scan_flush: PASS top with the typ corner's SDF

Unlike ``test-final-1``, where two masked AHB flops unloaded differently
with delays, the annotated unloads of these netlists equal the zero-delay
ones at every flop. The mask still stands, since those flops sample the
other clock's synchronizers and the order of the two clocks' edges decides
what they capture. The port-capture runs were made without delays only, as
in ``test-final-1``. Each annotated scan simulation took about 2,050 s and
each annotated BIST simulation about 890 s, with the three corners side by
side and the release build's own scan check beside them.

No ATPG tool is installed, so these runs show that the procedures work on the
final netlists. They give no fault coverage.
