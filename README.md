# eaves-dhr

eaves-dhr is the dual-wavelength holographic reconstruction engine of a
surface-height metrology chip. It takes 64 x 64 hologram tiles of 12-bit
pixels, transforms each tile in one of four identical reconstruction
partitions (four 1024x32 SRAM banks each), crops and propagates the two
sidebands, takes their wrapped phase with a CORDIC, and sends 16-bit heights
at the synthetic wavelength on a 32-bit stream. It is built in IHP SG13G2 at
100 MHz, with scan and memory BIST behind an IEEE 1149.1 test port.

![routed top level](runs/eaves_dhr.png)

The routed top level of release 2.2 (run `release-22`), drawn without its
TopMetal2 power straps, with its spare cell clusters marked in red: the
four partitions in the west, the strip along the south edge, the arm with
the two kernel SRAMs back to back beside a wire-only column, and the notch
left free at the northeast corner. The top's wires cross the south row in
the partitions' feedthrough band. The routed partition, with its own
spares, is in `runs/eaves_recon.png`.

**Release 2.2 at commit 3dedd7c, SIGNOFF PASS at both levels, with one own target pending (the partition's utilization).** One `make signoff SIGNOFF_FLAGS=--record` from a clean clone of 3dedd7c (run `release-22`, `runs/release-22.rst`) built both levels from their sources and gave SIGNOFF PASS at `eaves_recon` and at `eaves_dhr`, with release 2.0's goals (top setup +0.320 ns against +0.150, hold +0.082 ns against +0.050, power 79.12 mW against 80.19). The four-state reset check, the scan flush and capture of every chain, flat timing over the hierarchy in every mode (setup +0.263 ns against +0.150, hold +0.053 ns against +0.022) and the targets script passed. The run's own step of the stricter antenna check failed on a fault of its script, which handed KLayout a relative report path. With the script fixed (commit 764c80b), the same check on the run's GDS found no violation at either level. The run's final-netlist scan and BIST simulations and the check that no asynchronous reset reaches a kernel SRAM's control pins passed, and `make signoff` ended with an error for the antenna step alone. The simulations with each corner's SDF passed on the same netlists (`runs/test-final-8.rst`).

Release 2.2 puts a diode beside every pin of the SRAMs and beside every gate that an SRAM drives. Sign-off's antenna check cannot see an SRAM's own wire behind its pins, and in release 2.1's partition two bank nets were over the kit's limit in the GDS. `make check-antenna` now holds both GDS to that limit with a stricter reading of the kit's antenna deck, which counts the macros' metal and gates (`runs/antenna-macro-1.rst`). The bench's `stall_reset` run now also resets the core while every copy holds a loaded tile, a case that no run reached before. The first build with the diodes (`runs/release-20.rst`) had a 0.6 ns delay cell behind the `scan_enable` pin and two fabric clock pins over the slew limit. Hold repair now keeps off the enable's trunk, and the fabric clock's leaf buffers stay near their flops.

Release 2.1 (commit 6358fa6, run `release-19`) mends three RTL faults of release 2.0 and times the fall of `scan_enable` before the capture edge (`runs/mends-2.1.rst`, `runs/scan-enable-1.rst`). The top's ECO routes in explicit router steps, because the router's own schedule stalled on the top (`runs/eco-stall-1.rst`). Its last antenna rounds route with the router's own schedule, since the steps routed the whole top again and left a new violation each time (`runs/eco-antenna-1.rst`).

Release 2.1, release 2.0 (commit ec1cb3a, run `release-11`) and release 1.2 (commit 7ac284e, run `release-7`) are the previous releases signed off. Release 2.0 is release 1.2's RTL built with spare cells (`runs/spares-1.rst`), decap cells in the fill (`runs/decap-fill-1.rst`), shared tie cells at the top (`runs/top-ties-1.rst`), and the kernel SRAM read fix of release 1.2 built into the top's place and tree stages instead of an ECO (`runs/kernel-read-flow-1.rst`). `make signoff` at commit 7ac284e runs release 1.2's ECO, and at commit ec1cb3a it builds release 2.0, whose ECO routes the top with the router's own schedule.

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
| core clock, setup at 1.08 V, 125 C | slack >= 0 at 10 ns | partition +0.034 ns (a port path; +0.639 ns inside), top +0.320 ns at sign-off (release goal +0.150); flat +0.263 ns | `release-22`, `make check-flat` |
| hold, slow and fast corners | slack >= 0 | partition +0.069 ns, top +0.082 ns at sign-off (release goal +0.050 at the top); flat +0.053 ns (release goal: no worse than +0.022) | same |
| `scan_enable` into every scan flop in capture | slack >= 0 at its port budget | flat +0.612 ns (fabric's flops), +0.732 ns (copies' flops), all 12,496 scan flops timed | `preview-22` (same netlists as `release-22`) |
| sustained throughput | >= 0.48 pixel a cycle | 0.5 | `release-22`, bench `workload` |
| time per tile in a partition | <= 34,000 cycles | 32,768 at full load (the sensor's pace sets it) | same |
| memory BIST run | < 12,000 core cycles | 10,278 | `release-22`, bench `mbist` |
| die area | partition <= 1,387,700 um2, top <= 7,096,500 um2 | 1,354,649 um2 and 6,856,361 um2 | `release-22` |
| utilization | 52% partition, 54% top | 54.2% and 53.4% routed (the partition's is pending) | `release-22` |
| channels between partitions | <= 30 um | 23.04 um and 26.46 um | floorplan |
| cells at synthesis | about 17,000 a partition, 14,000 top | 21,982 a partition, 13,231 top (with the mapper's buffers) | `release-22` |
| scan chains, lengths within 1% | two per copy, two at the top | partition 1,329 and 1,330 flops (0.08%); top 930 and 930 (0.00%), none longer than a partition chain | `release-22` |
| hold buffers | < 10% of cell area | partition 1.39%, top 1.05% | `release-22`, `make check-targets` |
| clock skew at port registers, slow corner | <= 0.5 ns (sign-off) | partition 0.101 ns, top 0.312 ns (capture mode; 0.114 ns in functional mode) | `release-22` |
| scan-only wiring | < 5% of signal wirelength | partition 4.70%, top 3.42% | `release-22`, `make check-targets` |
| static IR drop | 2% per rail at 1.25 x the larger load | 0.714% for both levels at the BIST load (partition 0.203% against its share of 0.6%, top 0.510% against its share of 1.0%); the IR solver overstates both (`runs/ir-trace-1.rst`) | `release-22`, `make check-targets` |
| DRC and LVS | clean | clean at both levels, decap cells included, the partition a black box at the top on its passing run | `release-22` |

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
took 15 minutes from a clean clone of 3dedd7c with an empty HOME on 15
cores, beside a release run (10 minutes alone, at 559cbb1).

The test procedures of `doc/test.rst` are simulated on the final netlists
of the routed top and its four partitions by `make sim-final`: a flush of
every chain, comparison patterns, a forced chain, the port-capture patterns
(`scripts/scan_flush.py`) and March C- on all 18 SRAMs with stuck cells
planted (`scripts/mbist_final.py`). `make sim-final-sdf` repeats the first
scan run and a clean and a faulty BIST run with each corner's SDF. Both read
the netlists that the flow has written and start no stage. Their results are
in `runs/test-final-1.rst` and, for release 2.2's netlists, in
`runs/test-final-8.rst`.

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
check-scan check-flat check-targets check-antenna`), the final-netlist simulations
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

- `partition_utilization`: the partition's routed utilization is 54.2%
  (run `release-22`) against the specification's 52% (52 +/- 1% in the
  floorplan targets, `scripts/check_floorplan.tcl` on the final database).
  The diodes beside the banks' pins and beside the gates that the banks
  drive add 1,016 cells and 5,500 um2 (`runs/antenna-macro-1.rst`).
  Release 2.1's partition, at 53.4% without them, was above the band too,
  which was not listed then. The placed partition passes at 52.6% with the
  growth that the flow allows for. The top is at 53.4% routed, within its
  band, so its row of release 2.1 is closed.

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
  release 1.2's (release 2.2: 0.068% against 0.037% in the partition,
  0.182% against 0.162% at the top) with the same grid and current. The IR
  solver cuts short stretches of Metal1 rail off the straps where a decap's
  finger and a logic cell's finger meet across a rail. With the decaps'
  supply pins off the net, release 2.0's figures were 0.039% and 0.155%
  (`runs/ir-trace-1.rst`). The sign-off figures stand, within their limits.
- The top's clock skew over all registers is 0.416 ns in release 2.2,
  against 0.286 ns in release 2.1, and the worst skew at port registers is
  0.312 ns, in capture mode at `u_kernel_store.port_burst` (0.171 ns in
  release 2.1), within the limit of 0.5 ns. Release 2.2 moved the fabric
  tree's leaf buffers to their flops and changed the hold repair, and which
  change raised the skew was not traced. The clock-pin slew at the typical
  corner fell from 144.9 ps in release 2.1 to 73.6 ps. In release 2.0 one
  branch of 24 strip registers took a 1.9 mm detour because legalization
  moved its two branch buffers, which the tree builder had planned over
  `u_recon1`, into the band. A rule that moves a far leaf onto a nearer
  parent gave 0.213 ns in a trial that passed the top's full sign-off
  (`runs/skew-trace-1.rst`, run `skew-trace-2`). It is not in the flow.
- In the annotated scan runs of release 2.2, 4 bits of the top's chain 3
  differ from the zero-delay unload at every corner, all on the capture
  mask (28 in release 2.1, 4 in release 2.0; `runs/test-final-8.rst`).

- No ECO has used a spare cell yet, so nothing shows that a given fix can be
  made in metal alone with the spares' mix.
- The kit's density rules were not run, since neither block carries metal
  fill. The decap cells were checked against the kit's main rule deck by
  hand before they went into the fill (`runs/decap-fill-1.rst`), and the
  sign-off runs' DRC passed with them.
- Sign-off's antenna item uses `check_antennas`, which sees only what a
  macro's LEF states, so it misses the SRAMs' own wire and the partition's
  gates behind a pin. `make check-antenna` stands in for that part: it runs
  the kit's antenna deck on each level's GDS, changed at run time so that a
  diode or a driver counts only from the metal that joins it, and fails on
  any ratio over 200 (`runs/antenna-macro-1.rst`).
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
