Antenna faults behind the SRAM pins (antenna-macro-1)
====================================================

The partition built from commit b13af54 (release 2.1's sources, run
``antenna-base-1``, a clean clone at 4 threads) passed the flow's own
antenna check and sign-off's, which both use ``check_antennas``. Measured
on its GDS with the metal and gates inside the SRAMs, two bank nets break
the kit's antenna rule: ``u_bank0.u_macro/A_BIST_ADDR[1]`` (226 on Metal3,
against 200) and ``u_bank2.u_macro/A_ADDR[6]`` (222 on Metal4).

``check_antennas`` sees only what the SRAM's LEF states: each input pin's
gate area and its Metal2 pin area. The SRAM's own wire from the pin to its
gates is not in the LEF, so a bank net that the flow judged clean could be
over the limit in the GDS. The kit's ``antenna.drc`` misses most of these too, because it gives
a net the diode limit as soon as any diffusion joins it, on any layer,
drivers included.

New check
---------

``make check-antenna`` (``scripts/antenna_gds.py``) runs the kit's antenna
deck on each level's final GDS, changed at run time in three places so that
a diode or a driver counts only from the metal that joins it, and every net
is held to 200. The changed deck is written into the build folder and is
not kept in the repository. The check fails on any item, and on a missing
GDS or deck, a deck that the edits no longer match, a crash or a time-out.
On ``antenna-base-1``'s partition it failed::

  gate at polygon: (1074.565,477.33;...): ratio 212.6 from Metal3 on
  gate at polygon: (1074.565,478.93;...): ratio 212.6 from Metal3 on
  gate at polygon: (214.225,464.765;...): ratio 225.1 from Metal3 on
  gate at polygon: (214.225,466.79;...): ratio 225.1 from Metal3 on
  antenna_gds: eaves_recon, 20 items in 422 s, 4 gates over the metal ratio, 0 other violations
  ANTENNA FAIL eaves_recon: 4 violations

The four gate areas lie behind the two pins, inside ``u_bank0`` and
``u_bank2``. The deck reads the second net at 212.6, below the per-net
figure of 222, so the check fails at 200 and allows no margin above it.

Fix
---

The route stage already put a diode beside each pin of a partition and
beside each top gate that a partition drives. The SRAMs now get the same:
a diode beside every pin, outside the macro's halo on its pin edge, and
one beside every gate that an SRAM output drives. Clock pins are included.
A diode joins the net on Metal2 beside the pin, below every layer on which
the SRAM's wire counts.

=============================== ===================== ===================
partition                       ``antenna-base-1``    ``preview-20``
=============================== ===================== ===================
diodes placed by the route stage 94                   1,110
antenna violations (flow)       0                     0
stricter deck on the GDS        4 gates over 200      none (432 s)
routed utilization              53.4%                 54.2%
sign-off setup / hold (ns)      +0.131 / +0.078 (1)   +0.034 / +0.069
=============================== ===================== ===================

(1) Release 2.1's sign-off (``release-19``), whose partition equals
``antenna-base-1``'s.

The partition's worst setup path at sign-off is a port path, the scan
lockup latch to ``scan_out[0]`` against its port budget. The worst path
inside the partition has +0.639 ns. The top built on that partition
(1,381 diodes, 279,499 um2 of cells against 276,050) also shows nothing
under the stricter deck (776 s). The top's sign-off on that build is the
subject of run record ``release-20``.

Not run here: the stricter deck on release 2.1's top, so it is not known
whether the kernel SRAMs' nets were over the limit there.
