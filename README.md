# eaves-dhr

eaves-dhr is the dual-wavelength holographic reconstruction engine of a
surface-height metrology chip. It takes 64 x 64 hologram tiles of 12-bit
pixels, transforms each tile in one of four identical reconstruction
partitions (four 1024x32 SRAM banks each), crops and propagates the two
sidebands, takes their wrapped phase with a CORDIC, and sends 16-bit heights
at the synthetic wavelength on a 32-bit stream. It is built in IHP SG13G2 at
100 MHz, with scan and memory BIST behind an IEEE 1149.1 test port.

![routed top level](runs/eaves_dhr.png)

The routed top level (run `closure-1`): the four partitions in the west,
the strip along the south edge, the arm with the two kernel SRAMs back to
back beside a wire-only column, and the notch left free at the northeast
corner. The top's wires cross the south row in the partitions' feedthrough
band. The routed partition is in `runs/eaves_recon.png`.

**Status: not signed off.** Both levels were built again from synthesis at
commit 8041324 (run `closure-1`, `runs/closure-1.rst`). Every check of the
partition's sign-off run passed, and the run ended in SIGNOFF FAIL only on a
pending row that no longer failed, which is now removed. The top's sign-off
run passed every check but one: the port skew of `clk_core` is 0.601 ns
against 0.5 at the height packer's output registers (`eaves_dhr:clocks` in
`signoff/pending`). Its other failures were pending rows that no longer
failed, also removed, and the `levels` check, which read the partition's
run. Setup, hold, slew, capacitance, antennas, DRC, LVS and IR drop pass at
both levels, and so do flat timing in every mode at both corners, the
targets script, and the scan and reset checks. A `make signoff` from a clean
clone of 8041324 is recorded in `runs/release-2.rst`.

**RTL freeze.** The RTL is frozen at the commit that declares it in
`runs/freeze.rst`. From there an RTL change needs a reason from a report, a
review or a failing test, written in its commit. Two such changes followed:
the combiner's product is split into two stages (`runs/top-combiner-1.rst`),
and each reset notice waits for its acknowledge to fall (review row D11).
The outlines are 1,748.16 x 774.90 um for the partition (112 rows of logic)
and an L of 4,039.76 x 1,697.22 um with a 489.68 x 744.66 um notch for the
top, both within the specification's die-area goals.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at 1.08 V, 125 C | slack >= 0 at 10 ns | partition +0.313 ns, top +0.072 ns at sign-off; flat +0.037 ns | `signoff-closure-1`, `make check-flat` |
| hold, slow and fast corners | slack >= 0 | partition +0.057 ns, top +0.050 ns at sign-off; flat +0.034 ns | same |
| sustained throughput | >= 0.48 pixel a cycle | 0.5 | bench `workload` |
| time per tile in a partition | <= 34,000 cycles | 32,768 at full load (the sensor's pace sets it) | bench `workload` |
| memory BIST run | < 12,000 core cycles | 10,278 | bench `mbist` |
| die area | partition <= 1,387,700 um2, top <= 7,096,500 um2 | 1,354,650 um2 and 6,856,400 um2 | `signoff-closure-1` |
| utilization | 52% partition, 54% top | 52.2% and 53.7% routed | `closure-1` |
| channels between partitions | <= 30 um | 23.04 um and 26.46 um | floorplan |
| cells at synthesis | about 17,000 a partition, 14,000 top | 21,982 a partition, 13,218 top (with the mapper's buffers) | `signoff-closure-1` |
| scan chains, lengths within 1% | two per copy, two at the top | partition 1,329 and 1,330 flops (0.08%); top 929 and 929 (0.00%), none longer than a partition chain | `closure-1` |
| hold buffers | < 10% of cell area | partition 1.66%, top 1.86% | `make check-targets` |
| clock skew at port registers, slow corner | <= 0.5 ns (sign-off) | partition met; top 0.601 ns at the height packer | `signoff-closure-1` |
| clock insertion, slow corner | within the port budgets | partition alone 1.662 to 2.161 ns (flops 1.873 to 2.161 ns); top flat 2.511 to 3.664 ns | `make check-targets`, `runs/closure-1.rst` |
| scan-only wiring | < 5% of signal wirelength | partition 4.64%, top 3.97% | `make check-targets` |
| static IR drop | 2% per rail at 1.25 x the larger load | 1.476% for both levels at the BIST load (partition 0.104% against its share of 0.6%, top 1.372% against its share of 1.0%) | `make check-targets` |
| DRC and LVS | clean | clean at both levels, the partition a black box at the top on its passing run | `signoff-closure-1` |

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
floorplan targets with `scripts/check_floorplan.tcl`, and runs `signoff
--early` on the placed partition and on the top's netlist. It took 12.5
minutes from a clean clone of 93c88b9 with an empty HOME on 15 cores.

The test procedures of `doc/test.rst` are simulated on the final netlists
of the routed top and its four partitions by `make sim-final`: a flush of
every chain, comparison patterns, a forced chain, the port-capture patterns
(`scripts/scan_flush.py`) and March C- on all 18 SRAMs with stuck cells
planted (`scripts/mbist_final.py`). `make sim-final-sdf` repeats the first
scan run and a clean and a faulty BIST run with each corner's SDF. Both read
the netlists that the flow has written and start no stage. Their results are
in `runs/test-final-1.rst`.

`make doc-tables` writes the generated tables of the test and integration
notes from the final netlists and databases.

`make signoff` builds both levels from their sources to GDS, writes the
hand-off views (`make handoff`: GDS, abstract LEF, Liberty for each corner,
netlist, parasitics for each corner, the constraints of every mode as the
timing tool writes them, and a manifest, in `build/handoff`), runs `signoff run` on both levels and then the project's
own checks (`make check-reset check-scan check-flat check-targets`). It takes
hours and runs outside CI.

## Tools

The project needs the machine's sign-off command `signoff`, which judges every
result and is the only sign-off. It also needs Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP
SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, test and integration notes with their generated tables |
| `rtl/` | SystemVerilog: `common/` wrappers, `recon/` partition, `top/` top level |
| `tb/` | self-checking top-level testbench and bus models |
| `model/` | bit-accurate reference model and the vector generator |
| `tests/cases/` | vectors written by `model/make_cases.py` |
| `constraints/` | SDC of each level and timing mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table of runs, run records and layout pictures |

## Open items

The open items of sign-off stand in `signoff/pending`. Beyond those, these
are known:

- The top's port skew at the height packer (0.601 ns against 0.5): the leaf
  buffer of the packer's output registers was legalized 130 to 180 um from
  its sinks in the full band under the height pins. No fix is in yet.
- The partition's routed flop-to-flop skew is 0.288 ns (1.873 to 2.161 ns at
  the slow corner), down from 0.382 ns, but over the 0.25 ns that the tree is
  meant to hold. The latest flops hang on a leaf buffer of 0.265 ns, against
  about 0.17 ns for most leaves (`runs/closure-1.rst`).
- The clean `make signoff` of `runs/release-2.rst` was cloned before the
  figures of this round were recorded and its stale pending rows removed,
  so its `record`, `goals` and pending-row items fail there although the
  design's figures are the same.
- OpenROAD's global router takes TopMetal1 for blocked over a partition
  wherever the partition's abstract obstructs Metal5, because nothing above
  TopMetal1 is in its range. The top's global route therefore reaches up to
  TopMetal2 with no capacity there, and the detailed router stops at
  TopMetal1 (run record `top-groute-1`).
- The top still gives each flop without a reset its own tie cell (1,645
  tie cells, about 11,900 um2); only the partition shares them (541).
- The final-netlist simulations of `runs/test-final-1.rst` ran on the
  netlists before this round and were not repeated.
- The top's abstract LEF obstructs every layer over its whole bounding box,
  the notch included.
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
- The kit's density rules and its stricter antenna deck were not run.
