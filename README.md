# eaves-dhr

eaves-dhr is the dual-wavelength holographic reconstruction engine of a
surface-height metrology chip. It takes 64 x 64 hologram tiles of 12-bit
pixels, transforms each tile in one of four identical reconstruction
partitions (four 1024x32 SRAM banks each), crops and propagates the two
sidebands, takes their wrapped phase with a CORDIC, and sends 16-bit heights
at the synthetic wavelength on a 32-bit stream. It is built in IHP SG13G2 at
100 MHz, with scan and memory BIST behind an IEEE 1149.1 test port.

![routed top level](runs/eaves_dhr.png)

The routed top level of release 2.1 (run `release-19`), drawn without its
TopMetal2 power straps, with its spare cell clusters marked in red: the
four partitions in the west, the strip along the south edge, the arm with
the two kernel SRAMs back to back beside a wire-only column, and the notch
left free at the northeast corner. The top's wires cross the south row in
the partitions' feedthrough band. The routed partition, with its own
spares, is in `runs/eaves_recon.png`.

**Release 2.1 at commit 6358fa6, SIGNOFF PASS at both levels, with one own target pending (the top's utilization).** One `make signoff SIGNOFF_FLAGS=--record` from a clean clone of 6358fa6 (run `release-19`, `runs/release-19.rst`) built both levels from their sources and gave SIGNOFF PASS at `eaves_recon` and at `eaves_dhr`, with release 2.0's goals (top setup +0.493 ns against +0.150, hold +0.080 ns against +0.050, power 79.08 mW against 80.19). The four-state reset check, the scan flush and capture of every chain, flat timing over the hierarchy in every mode (setup +0.300 ns against +0.150, hold +0.046 ns against +0.022), the targets script and the check that no asynchronous reset reaches a kernel SRAM's control pins passed, and the final-netlist scan and BIST simulations passed on its netlists.

Release 2.1 mends three RTL faults of release 2.0: the combiner's ratio queue under a long height stall, a BIST start against a write that clears hold, and the kernel SRAMs' control pins in a core reset. It also times the fall of `scan_enable` before the capture edge at both levels and in the flat check. Each mend has a test or check that fails on release 2.0 and passes on release 2.1 (`runs/mends-2.1.rst`). To meet that timing, the `scan_enable` trees of both levels were rebuilt with stronger buffers and repeaters, and the top's `scan_enable` pin moved to 2,600 um (`runs/scan-enable-1.rst`). In flat capture timing the copies' scan flops went from -0.397 to +0.583 ns and the fabric's from -0.249 to +0.441 ns. The top's ECO routes in explicit router steps, because the router's own schedule stalled on the top (`runs/eco-stall-1.rst`). Its last antenna rounds route with the router's own schedule, since the steps routed the whole top again and left a new violation each time (`runs/eco-antenna-1.rst`).

Release 2.0 (commit ec1cb3a, run `release-11`) and release 1.2 (commit 7ac284e, run `release-7`) are the previous releases signed off. Release 2.0 is release 1.2's RTL built with spare cells (`runs/spares-1.rst`), decap cells in the fill (`runs/decap-fill-1.rst`), shared tie cells at the top (`runs/top-ties-1.rst`), and the kernel SRAM read fix of release 1.2 built into the top's place and tree stages instead of an ECO (`runs/kernel-read-flow-1.rst`). `make signoff` at commit 7ac284e runs release 1.2's ECO, and at commit ec1cb3a it builds release 2.0, whose ECO routes the top with the router's own schedule.

**RTL freeze.** The RTL is frozen at the commit that declares it in
`runs/freeze.rst`. From there an RTL change needs a reason from a report, a
review or a failing test, written in its commit. Two such changes followed:
the combiner's product is split into two stages (`runs/top-combiner-1.rst`),
and each reset notice waits for its acknowledge to fall (review row D11).
Release 2.1 changes the RTL in three more places, each for a test that
failed on release 2.0 (`runs/mends-2.1.rst`).
The outlines are 1,748.16 x 774.90 um for the partition (112 rows of logic)
and an L of 4,039.76 x 1,697.22 um with a 489.68 x 744.66 um notch for the
top, both within the specification's die-area goals.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at 1.08 V, 125 C | slack >= 0 at 10 ns | partition +0.131 ns, top +0.493 ns at sign-off (release goal +0.150); flat +0.300 ns | `release-19`, `make check-flat` |
| hold, slow and fast corners | slack >= 0 | partition +0.078 ns, top +0.080 ns at sign-off (release goal +0.050 at the top); flat +0.046 ns (release goal: no worse than +0.022) | same |
| `scan_enable` into every scan flop in capture | slack >= 0 at its port budget | flat +0.441 ns (fabric's flops), +0.583 ns (copies' flops), all 12,496 scan flops timed | `release-19`, `runs/scan-enable-1.rst` |
| sustained throughput | >= 0.48 pixel a cycle | 0.5 | `release-19`, bench `workload` |
| time per tile in a partition | <= 34,000 cycles | 32,768 at full load (the sensor's pace sets it) | same |
| memory BIST run | < 12,000 core cycles | 10,278 | `release-19`, bench `mbist` |
| die area | partition <= 1,387,700 um2, top <= 7,096,500 um2 | 1,354,649 um2 and 6,856,361 um2 | `release-19` |
| utilization | 52% partition, 54% top | 53.4% and 52.7% routed (the top's is pending) | `release-19` |
| channels between partitions | <= 30 um | 23.04 um and 26.46 um | floorplan |
| cells at synthesis | about 17,000 a partition, 14,000 top | 21,982 a partition, 13,231 top (with the mapper's buffers) | `release-19` |
| scan chains, lengths within 1% | two per copy, two at the top | partition 1,329 and 1,330 flops (0.08%); top 930 and 930 (0.00%), none longer than a partition chain | `release-19` |
| hold buffers | < 10% of cell area | partition 1.44%, top 0.86% | `release-19`, `make check-targets` |
| clock skew at port registers, slow corner | <= 0.5 ns (sign-off) | partition 0.111 ns, top 0.171 ns | `release-19` |
| scan-only wiring | < 5% of signal wirelength | partition 4.71%, top 3.61% | `release-19`, `make check-targets` |
| static IR drop | 2% per rail at 1.25 x the larger load | 0.790% for both levels at the BIST load (partition 0.202% against its share of 0.6%, top 0.588% against its share of 1.0%); the IR solver overstates both (`runs/ir-trace-1.rst`) | `release-19`, `make check-targets` |
| DRC and LVS | clean | clean at both levels, decap cells included, the partition a black box at the top on its passing run | `release-19` |

Figures of the bench come from `signoff run signoff/eaves_dhr.toml --only
bench`. The table of runs is `runs/runs.csv`, with a record of each deciding
run beside it, and the sign-off figures are in `runs/signoff.csv`.

## Test command

```
make ci
```

`.ci/run` installs what is missing and runs it. It checks the reference model
and the crop buffer bound, runs the four-state reset check on the RTL, runs
`signoff --only lock,design,bench,mutants,coverage` on both levels, takes the
partition through synthesis, floorplan and placement, holds it to the
floorplan targets with `scripts/check_floorplan.tcl` (its spare cells
included), checks that no asynchronous reset reaches the kernel SRAMs' pins
in the top's synthesized netlist (`make check-sram-reset`), and runs
`signoff --early` on the placed partition and on the top's netlist. It
took 10 minutes from a clean clone of 559cbb1 with an empty HOME on 15
cores.

The test procedures of `doc/test.rst` are simulated on the final netlists
of the routed top and its four partitions by `make sim-final`: a flush of
every chain, comparison patterns, a forced chain, the port-capture patterns
(`scripts/scan_flush.py`) and March C- on all 18 SRAMs with stuck cells
planted (`scripts/mbist_final.py`). `make sim-final-sdf` repeats the first
scan run and a clean and a faulty BIST run with each corner's SDF. Both read
the netlists that the flow has written and start no stage. Their results are
in `runs/test-final-1.rst` and, for release 2.1's netlists, in
`runs/test-final-7.rst`.

`make doc-tables` writes the generated tables of the test and integration
notes from the final netlists and databases, and `make results-tables
RUN=name` the timing, clock, power and IR tables of `doc/results.rst` from
both sign-off reports.

`make signoff` builds both levels from their sources to GDS and runs
`signoff run` on the partition and then on the top, whose LVS takes the
partition's from the partition's report. It then writes the hand-off views
(`make handoff`: GDS, abstract LEF, Liberty for each corner, netlist,
parasitics for each corner, the constraints of every mode as the timing tool
writes them, and a manifest, in `build/handoff`) and the decap report (`make
decap-report`), and runs the project's own checks (`make check-reset
check-scan check-flat check-targets`), the final-netlist simulations
(`make sim-final`) and `make check-sram-reset` on the top's final netlist. It takes hours and runs outside CI.
`SIGNOFF_FLAGS=--record` writes both levels' sign-off figures to
`runs/signoff.csv`.

## Tools

The project needs the machine's sign-off command `signoff`, which judges every
result and is the only sign-off. It also needs Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP
SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, results, test and integration notes with their generated tables |
| `rtl/` | SystemVerilog: `common/` wrappers, `recon/` partition, `top/` top level |
| `tb/` | self-checking top-level testbench and bus models |
| `model/` | bit-accurate reference model and the vector generator |
| `tests/cases/` | vectors written by `model/make_cases.py` |
| `constraints/` | SDC of each level and timing mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | the project's own checks and the generators of the documents' tables |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table of runs, run records and layout pictures |

## Open items

One row is pending, held by the project's own scripts:

- `top_utilization`: the top's routed utilization is 52.7% (run
  `release-19`) against the specification's 54% (54 +/- 1% in the floorplan
  targets). Shared ties took about 8,700 um2 of tie cells out of the top. A
  strip of 27 rows, which would bring it back to about 54%, overflowed one
  Metal5 edge in global routing, at the east edge of `u_recon1` beside the
  wire column's top end and not in the strip (`runs/top-ties-1.rst`), so
  the strip keeps its 28 rows.

These are known:

- The top's ECO routes the whole top again in every repair round, about 8
  minutes a routing call, because it uses explicit router steps whose first
  step rips up every net. The router's own schedule stalled for over 30
  minutes on the top (`runs/eco-stall-1.rst`). The partition, and the top's
  last antenna rounds, keep the router's own schedule, which could stall in
  the same way if many violations were left after its third iteration
  (`runs/eco-antenna-1.rst`).
- The partitions' timing views do not show the top how late `scan_enable`
  reaches a copy's far flops. The top's sign-off therefore passed the copies'
  enable paths that flat timing missed by 0.397 ns before release 2.1's
  trees, and only `make check-flat` holds them. This was not traced.

- The sign-off's static IR figures since release 2.0 are higher than
  release 1.2's (release 2.1: 0.068% against 0.037% in the partition,
  0.209% against 0.162% at the top) with the same grid and current. The IR
  solver cuts short stretches of Metal1 rail off the straps where a decap's
  finger and a logic cell's finger meet across a rail. With the decaps'
  supply pins off the net, release 2.0's figures were 0.039% and 0.155%
  (`runs/ir-trace-1.rst`). The sign-off figures stand, within their limits.
- The top's clock skew over all registers was 0.476 ns in release 2.0
  (release 1.2 0.290 ns built again) and is 0.286 ns in release 2.1. The
  specification bounds the skew at port registers, which is 0.171 ns. In
  release 2.0 one branch of 24 strip registers took a 1.9 mm detour because
  legalization moved its two branch buffers, which the tree builder had
  planned over `u_recon1`, into the band. A rule that moves a far leaf onto
  a nearer parent gave 0.213 ns in a trial that passed the top's full
  sign-off (`runs/skew-trace-1.rst`, run `skew-trace-2`). It is not in the
  flow, and release 2.1's tree was not traced. The top's clock slew at the
  typical corner rose from 91.0 to 144.9 ps, within its limit, which was
  not traced either.
- In the annotated scan runs of release 2.1, 28 bits of the top's chains
  differ from the zero-delay unload at every corner, all of them on the
  capture mask, against 4 in release 2.0 (`runs/test-final-7.rst`). Which
  edges moved was not traced.

- No ECO has used a spare cell yet, so nothing shows that a given fix can be
  made in metal alone with the spares' mix.
- The kit's density rules were not run, since neither block carries metal
  fill. The decap cells were checked against the kit's main rule deck by
  hand before they went into the fill (`runs/decap-fill-1.rst`), and the
  sign-off runs' DRC passed with them.
- A stricter antenna check, the kit's antenna deck changed so that a diode
  counts only where it joins the net below the layer being judged, was run
  by hand as a probe on release 1.1 and 1.2 only, and that changed deck is
  not kept in the repository.
- OpenROAD's global router takes TopMetal1 for blocked over a partition
  wherever the partition's abstract obstructs Metal5, because nothing above
  TopMetal1 is in its range. The top's global route therefore reaches up to
  TopMetal2 with no capacity there, and the detailed router stops at
  TopMetal1 (run record `top-groute-1`).
- Mutant survivors that were each traced and found invisible at the ports:
  lost resets that the reset synchronizer's two edges cover, a clock-gate
  enable, read data that is zero either way, two schedule cases that never
  arise, scan-mode-only captures of the BIST port registers, a BIST
  write-through on one bank, the second stage of the TAP's core notice
  synchronizer without a reset, and `register_request` without a reset.
- Two resets of one domain in quick succession, with the other domain's clock
  stopped between them, did let the notice's source take a stale acknowledge.
  After two fabric resets the core then took a cut write twice and the first
  read returned 0. Each notice's source now waits for the acknowledge to fall
  as well (review row D11), and bench run `reset_all` repeats the case for
  every notice, with either clock stopped, in 672 variants.
- No ATPG tool is installed, so no fault coverage is claimed.
