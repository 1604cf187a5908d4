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
the notch left free at the northeast corner. The routed partition is in
`runs/eaves_recon.png`.

**Status: not signed off.** The partition `eaves_recon` is routed and
streamed to GDS, and its whole sign-off run passes every check but gate-level
simulation (`signoff/pending` says why). The top is synthesized and placed on
its L-shaped floorplan; its scan chains, clock tree, routing and GDS are still
to come.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at 1.08 V, 125 C | slack >= 0 at 10 ns | partition +0.485 ns in the sign-off timing check, on extracted parasitics; top +0.549 ns after placement with ideal clocks | `recon-route-3` sign-off, 2de009d; `top-place-1`, 59b0321 |
| hold, slow and fast corners | slack >= 0 | partition +0.025 ns at sign-off; top -0.348 ns before hold repair | same |
| sustained throughput | >= 0.48 pixel a cycle | 0.5 | bench `workload`, cd5749b |
| time per tile in a partition | <= 34,000 cycles | 32,768 at full load (the sensor's pace sets it) | bench `workload`, cd5749b |
| memory BIST run | < 12,000 core cycles | 10,282 | bench `mbist`, cd5749b |
| utilization | 52% partition, 54% top | 49.5% after routing; top 33.8% after placement | `recon-route-3`, `top-place-1` |
| channels between partitions | <= 30 um | 23.04 um and 26.46 um | `top-place-1` |
| cells at synthesis | about 17,000 a partition, 14,000 top | 22,021 a partition, 12,926 top (with the mapper's buffers) | `runs/size.rst` |
| scan chains, lengths within 1% | two per copy, two at the top | partition 1,329 and 1,330 flops (0.08% apart), flushed on the final netlist; top not stitched | `recon-scan-1`, `make check-scan-partition` |
| hold buffers | < 10% of cell area | partition 1.3% | `recon-route-3` |
| scan-only wiring | < 5% of signal wirelength | partition 6.0% counting the scan-enable tree, 0.3% without it | `make check-targets` on `recon-route-3` |
| static IR drop | 2% per rail at 1.25 x the larger load | partition 0.05% at the workload (its share is 0.6%); top not run | `recon-route-3` sign-off |
| DRC and LVS | clean | partition clean; top not run | `recon-route-3` sign-off |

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
`signoff --early` on the placed partition and on the top's netlist. It took
7 minutes on 15 cores with the partition's stages already built, and takes a
few minutes more from a clean checkout.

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

The open items of sign-off stand in `signoff/pending`. Beyond the top's back
end, these are known:

- Gate-level simulation stops at the first clock edge on RTL assertions that a
  random start state sets off before reset has acted. The assertions need
  arming on a seen reset.
- The top's cells came out at 0.23 mm2 against the planned 0.34 mm2, so its
  utilization is 33.8% against 54%. The outline is fixed from these figures at
  RTL freeze.
- Scan-only wiring reads 6.0% in the partition when the scan-enable tree
  counts, against 5%. Whether that tree counts as scan-only wiring is to be
  settled, and otherwise the tree is to be shortened.
- Mutant survivors that were each traced and found invisible at the ports:
  lost resets that the reset synchronizer's two edges cover, a clock-gate
  enable, read data that is zero either way, two schedule cases that never
  arise, scan-mode-only captures of the BIST port registers, and a BIST
  write-through on one bank.
- Each flop without a reset gets its own tie cell on its reset pin (2,687 in a
  partition, about 5% of its area).
- The kit's density rules and its stricter antenna deck were not run.
