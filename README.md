# eaves-dhr

eaves-dhr is the dual-wavelength holographic reconstruction engine of a
surface-height metrology chip. It takes 64 x 64 hologram tiles of 12-bit
pixels, transforms each tile in one of four identical reconstruction
partitions (four 1024x32 SRAM banks each), crops and propagates the two
sidebands, takes their wrapped phase with a CORDIC, and sends 16-bit heights
at the synthetic wavelength on a 32-bit stream. It is built in IHP SG13G2 at
100 MHz, with scan and memory BIST behind an IEEE 1149.1 test port.

![routed top level](runs/eaves_dhr.png)

The routed top level of release 2.0 (run `release-11`), drawn without its
TopMetal2 power straps, with its spare cell clusters marked in red: the
four partitions in the west, the strip along the south edge, the arm with
the two kernel SRAMs back to back beside a wire-only column, and the notch
left free at the northeast corner. The top's wires cross the south row in
the partitions' feedthrough band. The routed partition, with its own
spares, is in `runs/eaves_recon.png`.

**Status: release 2.1 is built but not signed off; release 2.0 (commit ec1cb3a) is the signed-off release, and its figures are the ones below.** Release 2.1 mends three RTL faults of release 2.0 (the combiner's ratio queue under a long height stall, a BIST start against a write that clears hold, and the kernel SRAMs' control pins in a core reset) and times the fall of `scan_enable` before the capture edge at both levels and in the flat check. Each mend has a test or check that fails on release 2.0 and passes on release 2.1 (`runs/mends-2.1.rst`). On the new layout the top's ECO routing stalled in the router's own schedule, so the ECO now routes the top in explicit router steps, and it runs a fifth round when the fourth leaves slew violators (`runs/eco-stall-1.rst`). That layout's top sign-off passed every item but the release setup goal: the new capture-mode paths from `scan_enable` into the fabric's scan flops have +0.036 ns against +0.150, and flat timing misses by 0.397 ns into the copies' scan flops. The `scan_enable` distribution of both levels has to become faster before a release run of release 2.1 can pass; a smaller port budget breaks the specification's port limit (run `preview-16`).

**Release 2.0 at commit ec1cb3a, SIGNOFF PASS at both levels, with one own target pending (the top's utilization).** One `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of ec1cb3a (run `release-11`,
`runs/release-11.rst`) built both levels from their sources and gave
SIGNOFF PASS at `eaves_recon` and at `eaves_dhr`, every goal of release 2.0
included (top setup +0.461 ns against +0.150, hold +0.080 ns against
+0.050), and `signoff run --release` passed on both. The four-state reset
check, the scan flush and capture of every chain, flat timing over the
hierarchy (setup +0.307 ns against +0.150, hold +0.039 ns against release
1.2's +0.022) and the targets script passed, and the final-netlist scan and
BIST simulations passed on its netlists (`runs/test-final-6.rst`). One own
row stays pending, the top's utilization, which the strip's routing holds
at 52.3%. Release 1.2 (commit 7ac284e, run `release-7`) is the previous
release signed off.

Release 2.0 is release 1.2's RTL built with four changes in the flow:
spare cells in both levels for metal-only ECOs (`runs/spares-1.rst`), decap
cells in the fill of both levels (`runs/decap-fill-1.rst`), shared tie cells
at the top (`runs/top-ties-1.rst`), and the kernel SRAM read fix of release
1.2 built into the top's place and tree stages instead of an ECO
(`runs/kernel-read-flow-1.rst`). Release 1.2 is built again from commit
7ac284e, whose `make signoff` runs its ECO, and release 2.0 from commit
ec1cb3a, whose ECO routes the top with the router's own schedule.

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
| core clock, setup at 1.08 V, 125 C | slack >= 0 at 10 ns | partition +0.112 ns, top +0.461 ns at sign-off (release goal +0.150); flat +0.307 ns | `release-11`, `make check-flat` |
| hold, slow and fast corners | slack >= 0 | partition +0.058 ns, top +0.080 ns at sign-off (release goal +0.050 at the top); flat +0.039 ns (release goal: no worse than +0.022) | same |
| sustained throughput | >= 0.48 pixel a cycle | 0.5 | `release-11`, bench `workload` |
| time per tile in a partition | <= 34,000 cycles | 32,768 at full load (the sensor's pace sets it) | same |
| memory BIST run | < 12,000 core cycles | 10,278 | `release-11`, bench `mbist` |
| die area | partition <= 1,387,700 um2, top <= 7,096,500 um2 | 1,354,649 um2 and 6,856,361 um2 | `release-11` |
| utilization | 52% partition, 54% top | 53.0% and 52.3% routed (the top's is pending) | `release-11` |
| channels between partitions | <= 30 um | 23.04 um and 26.46 um | floorplan |
| cells at synthesis | about 17,000 a partition, 14,000 top | 21,982 a partition, 13,218 top (with the mapper's buffers) | `release-11` |
| scan chains, lengths within 1% | two per copy, two at the top | partition 1,329 and 1,330 flops (0.08%); top 929 and 929 (0.00%), none longer than a partition chain | `release-11` |
| hold buffers | < 10% of cell area | partition 1.48%, top 0.95% | `release-11`, `make check-targets` |
| clock skew at port registers, slow corner | <= 0.5 ns (sign-off) | partition 0.063 ns, top 0.137 ns | `release-11` |
| scan-only wiring | < 5% of signal wirelength | partition 4.66%, top 3.91% | `release-11`, `make check-targets` |
| static IR drop | 2% per rail at 1.25 x the larger load | 0.829% for both levels at the BIST load (partition 0.215% against its share of 0.6%, top 0.614% against its share of 1.0%); the IR solver overstates both (`runs/ir-trace-1.rst`) | `release-11`, `make check-targets` |
| DRC and LVS | clean | clean at both levels, decap cells included, the partition a black box at the top on its passing run | `release-11` |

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
took 13.5 minutes from a clean clone of 2f4272d with an empty HOME on 15
cores, beside a release run.

The test procedures of `doc/test.rst` are simulated on the final netlists
of the routed top and its four partitions by `make sim-final`: a flush of
every chain, comparison patterns, a forced chain, the port-capture patterns
(`scripts/scan_flush.py`) and March C- on all 18 SRAMs with stuck cells
planted (`scripts/mbist_final.py`). `make sim-final-sdf` repeats the first
scan run and a clean and a faulty BIST run with each corner's SDF. Both read
the netlists that the flow has written and start no stage. Their results are
in `runs/test-final-1.rst` and, for release 2.0's netlists, in
`runs/test-final-6.rst`.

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

- `top_utilization`: the top's routed utilization is 52.3% (run
  `release-11`) against the specification's 54% (54 +/- 1% in the floorplan
  targets). Shared ties took about 8,700 um2 of tie cells out of the top. A
  strip of 27 rows, which would bring it back to about 54%, overflowed one
  Metal5 edge in global routing, at the east edge of `u_recon1` beside the
  wire column's top end and not in the strip (`runs/top-ties-1.rst`), so
  the strip keeps its 28 rows.

These are known:

- Release 2.1 is not signed off (see the status above). Its open item is
  the capture-mode timing of `scan_enable`: +0.036 ns into the fabric's
  scan flops at the top's sign-off against the release goal of +0.150, and
  -0.397 ns into the copies' scan flops in flat timing, on the layout of
  record `eco-stall-1`. From the port the top brings the enable to a copy's
  pin in 1.87 ns, and inside a copy it passes 11 buffers in 2.54 ns.
- The top's ECO routes the whole top again in every round, about 8 minutes
  a routing call, because it uses explicit router steps whose first step
  rips up every net. The router's own schedule stalled for over 30 minutes
  on the top (`runs/eco-stall-1.rst`). The partition keeps the router's own
  schedule.

- The sign-off's static IR figures of release 2.0 are higher than release
  1.2's (0.072% against 0.037% in the partition, 0.219% against 0.162% at
  the top) with the same grid and current. The IR solver cuts short
  stretches of Metal1 rail off the straps where a decap's finger and a logic
  cell's finger meet across a rail. With the decaps' supply pins off the net
  the same analysis gives 0.039% and 0.155% (`runs/ir-trace-1.rst`). The
  sign-off figures stand, within their limits.
- The top's clock skew over all registers rose to 0.476 ns (release 1.2
  0.290 ns built again). The specification bounds the skew at port
  registers, which is 0.137 ns. One branch of 24 strip registers takes a
  1.9 mm detour because legalization moved its two branch buffers, which the
  tree builder had planned over `u_recon1`, into the band. A rule that moves
  a far leaf onto a nearer parent gave 0.213 ns in a trial that passed the
  top's full sign-off (`runs/skew-trace-1.rst`, run `skew-trace-2`). It is
  not in the flow until a clean release run takes it.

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
