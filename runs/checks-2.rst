Own checks on the frozen RTL
============================

These are the project's own checks run in this session on the frozen RTL.
Each was run as written below; the flat timing, targets and scan-wiring
checks need both levels' sign-off runs and were not run, since the top has
no routed database yet.

========================== ============================================== ======
check                      inputs                                         result
========================== ============================================== ======
``make check-reset-rtl``   RTL; every asynchronous reset traced to its     PASS
                           domain (907 flop bits, each from its own)
``make check-reset``       RTL, then both synthesized netlists            PASS
``make check-scan-partition`` partition final netlist (``recon-route-7``)  PASS
``scan_flush.py top``      top netlist after its tree (``top-cts-4``) and  PASS
                           the partition's final netlist
========================== ============================================== ======

The top scan simulation traced and flushed all six chains (the copies' two
through the comparator, 1,331 and 1,332 cycles with the lockup latch and the
comparator's register, and the top's own two of 871 flops) with no bad cycle.
With ``SCAN_SELECT[3]`` set, each copy captured 37 to 45 bits from its ports,
and a held ``kernel_data[7]`` into ``u_recon2`` changed one bit of copy 2's
unload and none of the other copies'. A clean pattern left every mismatch
flag clear, and with copy 2's chain forced only copy 2's flag was set
(``SCAN_STATUS`` 0000 and 0100)::

  scan_flush: SCAN_SELECT[3] set, kernel_data[7] of copy 2 held, copy 2: 1 bit changed, first in unload cycle 75 of chain 0, pass
  scan_flush: PASS top

Its first run on the top's netlist failed. The comparator's output register
had been stitched into chain 2, and the trace stopped there::

  scan_flush: eaves_dhr chains not checked: chain 2: forks after 583 flops at net net1685 (u_scan_comparator.scan_out_selected[0]$_DFF_P_, scan_out[1])

The whole comparator is now kept off the chains (review row D9). The run on
the netlist after the tree is not the final netlist's; the check on the final
netlist is part of ``make signoff`` and was not run.
