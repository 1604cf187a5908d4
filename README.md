# eaves-dhr

eaves-dhr is the dual-wavelength holographic reconstruction engine of a
surface-height metrology chip. It takes 64 x 64 hologram tiles of 12-bit
pixels, transforms each tile in one of four identical reconstruction
partitions (four 1024x32 SRAM banks each), crops and propagates the two
sidebands, takes their wrapped phase with a CORDIC, and sends 16-bit heights
at the synthetic wavelength on a 32-bit stream. It is built in IHP SG13G2 at
100 MHz, with scan and memory BIST behind an IEEE 1149.1 test port.

![placed top level](runs/eaves_dhr_place.png)

The top level after placement (run `top-place-1`): the four partitions in the
west, the strip along the south edge, the arm with the two kernel SRAMs, and
the notch left free at the northeast corner.

**Status: not signed off.** Both levels are synthesized and placed on their
floorplans. Scan stitching, clock trees, routing, GDS and a whole sign-off run
are still to come.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at 1.08 V, 125 C | slack >= 0 at 10 ns | +0.508 ns partition, +0.549 ns top, after placement with ideal clocks | `recon-place-1`, `top-place-1`, 59b0321 |
| hold, slow and fast corners | slack >= 0 | -0.266 ns and -0.348 ns at the SRAM inputs before any hold repair | same |
| sustained throughput | >= 0.48 pixel a cycle | 0.5 | bench `workload`, 59b0321 |
| time per tile in a partition | <= 34,000 cycles | 32,768 at full load (the sensor's pace sets it) | bench `workload`, 59b0321 |
| memory BIST run | < 12,000 core cycles | 10,282 | bench `mbist`, 59b0321 |
| utilization | 52% partition, 54% top | 45.5% (52.3% with the usual tree and repair growth), 33.8% | `recon-place-1`, `top-place-1` |
| channels between partitions | <= 30 um | 23.04 um and 26.46 um | `top-place-1` |
| cells at synthesis | about 17,000 a partition, 14,000 top | 22,021 a partition, 12,926 top (with the mapper's buffers) | `make eaves_dhr-synth`, 59b0321 |
| scan chains, lengths within 1% | two per copy, two at the top | not stitched yet | |
| hold buffers | < 10% of cell area | not built yet | |
| scan-only wiring | < 5% of signal wirelength | not routed yet | |
| static IR drop | 2% per rail at 1.25 x the larger load | not run | |
| DRC and LVS | clean | not run | |

Figures of the bench come from `signoff run signoff/eaves_dhr.toml --only
bench`. The table of runs is `runs/runs.csv`, with a record of each deciding
run beside it.

## Test command

```
make ci
```

`.ci/run` installs what is missing and runs it. It checks the reference model
and the crop buffer bound, runs `signoff --only lock,design,bench,mutants` on
both levels, takes the partition through synthesis, floorplan and placement,
holds it to the floorplan targets with `scripts/check_floorplan.tcl`, and runs
`signoff --early` on the placed partition and on the top's netlist. It takes
about ten minutes.

## Tools

The project needs the machine's sign-off command `signoff`, which judges every
result and is the only sign-off. It also needs Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP
SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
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

The open items of sign-off stand in `signoff/pending`. Beyond the stages still
to come, these are known:

- The top's cells came out at 0.23 mm2 against the planned 0.34 mm2, so its
  utilization is 33.8% against 54%. The outline is fixed from these figures at
  RTL freeze.
- Mutants at the partition level: 21 of 30 caught against a bar of 26. The
  survivors are on the BIST path, which a fault-free SRAM model cannot show,
  and in the crop's write queues.
- Eight mutants that survive at the top were each traced and found invisible
  at the ports: three lost resets that the reset synchronizer's two edges
  cover, a clock-gate enable, a read-data path that is zero either way, a
  schedule case that never arises, and a far copy's BIST enable, which a
  fault-free SRAM cannot show.
- Each flop without a reset gets its own tie cell on its reset pin (2,687 in a
  partition, about 5% of its area).
