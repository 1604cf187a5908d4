Test procedures on the release 1.2 netlists (test-final-4)
==========================================================

The scan and memory BIST procedures of *eaves-dhr test engineering notes*
were simulated on the netlists of release 1.2: the top after the kernel SRAM
read ECO (``build/eaves_dhr_eco/final.v``) with four instances of the routed
partition (``build/eaves_recon/final.v``). They ran in a copy of the
``release-6`` build, on which the ECO of commit 7ac284e had been run. Its
netlists are equal to those of the clean build of that commit (run
``release-7``) byte for byte, and its parasitics differ only in the date
line. The benches, the simulator (Icarus Verilog 13.0 with the kit's cell
models), the SRAM models and the annotation are those of ``test-final-1``,
whose record describes them and the bad inputs that each check was seen to
fail on. ``make sim-final`` and then ``make sim-final-sdf`` ran beside the
release build.

The ECO adds twelve buffers and three diodes to the top, sizes twenty-one
buffers and moves one clock buffer's input, so the chains and their order
are those of release 1.1.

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
                                                              ports, and the held ``kernel_data[7]`` of
                                                              ``u_recon2`` changes copy 2 alone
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
                                                              to the zero-delay one, mask included
=============================================== ============= ==========================================

The closing lines::

  scan_flush: 9 simulations in 2543 s
  scan_flush: PASS top
  mbist_final: PASS without delays
  mbist_final: PASS with the slow corner's SDF
  mbist_final: PASS with the fast corner's SDF
  mbist_final: PASS with the typ corner's SDF
  scan_flush: unload against the zero-delay run: 0 bits differ off the capture mask, 0 on it (), pass
  scan_flush: PASS top with the slow corner's SDF
  scan_flush: PASS top with the fast corner's SDF
  scan_flush: PASS top with the typ corner's SDF

Each annotated scan simulation took 1,862 to 2,072 s and each annotated BIST
simulation 991 to 1,044 s, the three corners side by side. Each SDF run
printed 12,675 warnings that the simulator does not support timing checks,
as before, so the annotated runs show delays but check no setup or hold.

No ATPG tool is installed, so these runs show that the procedures work on the
final netlists. They give no fault coverage.
