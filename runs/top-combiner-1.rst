eaves_dhr: the combiner's multiply across the arm
=================================================

The sign-off run of ``top-route-5`` missed setup by 0.348 ns at 11 endpoints,
all from ``u_combiner.u_difference_stage`` to ``u_combiner.u_product_stage``.
The placer had put the pair and difference stages in the strip (median x
3,381 um, y 64 um) and the product and height stages in the band at the
notch's corner (y 858 um), so the 16 x 15 multiply ran 750 um up the wire
column. The multiply alone is about 9 ns of logic at the slow corner before
repair, so it had no room for that wire.

The combiner is 4,283 cells and 0.057 mm2 at synthesis (a synthesis of the
module alone with the flow's ABC script), of which 0.023 mm2 are flops. That
is as large as the whole band (0.060 mm2 of rows), which also holds the
packer and the upper SRAM's logic. Each variant below was taken from
synthesis to placement of the top with 4 threads and judged at placement.

======================================================= ============ ==================
variant                                                 worst setup  combiner's worst
======================================================= ============ ==================
as ``top-route-5``                                      -0.008 ns    -0.008 ns
combiner and its logic guided into the strip's east half -1.056 ns   -1.056 ns
the same, multiply split in two stages                  -4.851 ns    -4.851 ns
multiply split in two stages, combiner left free        +0.347 ns    +0.592 ns
======================================================= ============ ==================

The guide moved the registers under ``u_combiner`` and the logic that feeds
them (5,403 cells, 1,647 of them out of the band) to the nearest point of
the strip's east half after global placement::

  [INFO FLW-0011] guide u_combiner holds 5403 cells, 1647 of them moved into its box

Repair then met timing (+0.004 ns), but the rows under the lower SRAM were
already full, and legalization moved cells up to 2,083 sites, which left
100 fF loads on single-drive gates in the multiply. The guide was dropped.

The product with the ratio is now split at bit 8 of the ratio into two
partial products, which are registered and summed in the next stage. With
the combiner left to the placer, the split falls between the difference
stage (strip) and the partial-product stage (band), and the crossing path
has 0.592 ns at placement, where the whole top has +0.347 ns. The combiner
gains one cycle of latency and 66 x 2 flops (its stages are skid buffers).
The bench passed 17 of 17 runs with the change.

Yosys's Booth mapping of the one-stage multiply, with the guide, gave
-2.081 ns at placement. Booth mapping without the guide was not judged (the
variant's settings file had a syntax error and the run stopped in
synthesis).
