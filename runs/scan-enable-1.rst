A faster scan_enable distribution for capture (scan-enable-1)
==============================================================

Once capture mode timed ``scan_enable`` to every scan flop, flat timing of
release 2.1's first layout (record ``eco-stall-1``) missed at the slow
corner::

  FLAT FAIL capture slow: setup -0.397 ns, hold 0.263 ns ... setup slack under 0.150 ns

The worst endpoints were the scan enables of ``u_recon0``'s CORDIC flops
(-0.397 ns) and of the fabric's flops in ``u_ahb_bridge`` (-0.249 ns). The
top's own sign-off passed the fabric path at +0.036 ns, under its goal of
+0.150 ns. The enable took 1.87 ns from the top's pin (at 3,404 um on the
south edge) to ``u_recon0``'s pin through six buffers that repair had
strung along 3 mm of the strip, and 2.54 ns inside the copy through eleven
buffers, the last three of them ``sg13g2_buf_2`` at 0.3 ns each, stacked by
the partition's tree three deep among the flops. The fabric's flops hung
seven buffers deep (``sg13g2_buf_1`` and ``buf_2``) on a fanout tree that
repair had built at the top, 2.07 ns from the pin.

Changes
-------

* The tree buffers start at ``sg13g2_buf_4`` and get about twice the
  drive for their load.
* The partition stacks at most two buffers among the flops, not three.
  The tree's estimate grew from 40,009 to 41,075 um.
* The top builds the same kind of tree for its own scan flops, two deep,
  where repair had built one. The copies' enable pins leave it for a net
  of their own, from an ``sg13g2_buf_16`` beside the port buffer.
* ``sg13g2_buf_16`` repeaters, 0.9 of the level's repair wire length apart
  (360 um in the partition, 900 um at the top), go from the port buffer
  and from the copies' enable buffer toward their far loads.
* The top's ``scan_enable`` pin moves from 3,404 um to 2,600 um, between
  ``clk_core`` and the AHB pins. The fabric's flops lie at 2,347 to
  4,010 um (median 2,707 um), and the west copies' pins at 383 um.

Each change was judged at the tree stage, from the development build's
placed databases, with placement parasitics at the slow corner. The
partition's figures run from its enable pin to the scan flop with the
least slack, and the top's from its enable pin.

=================================== =========== ============ ==========
enable path, slow corner (ns)        before      buffers and  repeaters
                                                 tree, pin
=================================== =========== ============ ==========
partition, pin to its worst flop     2.35        1.95         1.90
top, pin to ``u_recon0``'s pin       1.50        1.47         1.10
top, pin to ``u_recon1``'s pin       1.53        0.91         0.72
top, pin to ``u_recon2``'s pin       1.23        1.51         1.13
top, pin to ``u_recon3``'s pin       1.15        0.69         0.75
top, pin to the fabric's worst flop  2.02        1.40         1.40
=================================== =========== ============ ==========

The pin move alone did not shorten the path to the west copies at the tree
stage, since repair buffered the shorter net with as many ``buf_8`` stages.
The repeaters did. The partition's cell area at the tree stage grew from
387,641 to 390,170 um2 (52.4% to 52.7% of its rows).

Routed
------

Release run ``release-18`` (commit 392e92b) built both levels with these
changes, and its databases were signed off and timed flat beside it (run
``preview-18``, and ``preview-19`` after the antenna change of record
``eco-antenna-1``, whose top differs only in the nets of its last antenna
round). The enable paths, with each level's own extraction at the slow
corner and in flat timing with sign-off's parasitics:

========================================== =============== ==============
figure                                     ``eco-stall-1`` ``preview-19``
========================================== =============== ==============
partition, pin to its latest scan flop     2.72 ns         2.16 ns
top, pin to ``u_recon0``'s pin             1.66 ns         1.22 ns
flat capture, copies' scan flops           -0.397 ns       +0.583 ns
flat capture, fabric's scan flops          -0.249 ns       +0.441 ns
top sign-off, setup goal (+0.150 ns)       +0.036 ns       +0.493 ns
scan-only wiring, partition / top          4.66% / 3.91%   4.71% / 3.61%
routed utilization, partition / top        53.0% / 52.3%   53.4% / 52.7%
========================================== =============== ==============

Flat timing passed in every mode and corner, with every one of the 12,496
scan flops timed from ``scan_enable``::

  FLAT note capture slow: scan_enable timed to 12496 of 12496 scan flops
  FLAT PASS capture slow: setup 0.300 ns, hold 0.247 ns

The worst capture path is now a functional one inside the copies. The
least slack inside each copy was found with a copy of the flat script that
also prints the worst enable path of each copy. It was run once and is not
kept. The ``eco-stall-1`` column's partition figure is release 2.0's
partition tree on dev-12's layout, and its utilization and wiring are
release 2.0's (``release-11``).
