RTL freeze
==========

The RTL is frozen from the commit that adds this record. It holds the port
capture of the partitions' inputs (``SCAN_SELECT[3]`` and
``scan_capture_ports``), the reset notices between clock domains and the
assertions armed on a reset. From here an RTL change needs a reason from a
report, a review or a failing test, and the commit that makes it says which.

Measured sizes
--------------

=============== =============== ====================== ======================
level           cells at        standard-cell area     source
                synthesis
=============== =============== ====================== ======================
``eaves_recon`` 21,982          400,623 um2 routed     run ``recon-route-7``,
                                                       sign-off figure
``eaves_dhr``   12,983          254,473 um2 after the  run ``top-cts-4``
                                clock tree
=============== =============== ====================== ======================

Outlines
--------

The partition stays at 1,748.16 x 812.70 um, with its banks along the north
edge and a logic band of 122 rows. Its cells take 49.7% of its rows against
the specification's 52%, within the three points that the floorplan check
allows. A smaller band was not tried in this pass.

The top is an L of 4,020.08 x 1,765.26 um with a notch of 470 x 820 um at the
northeast corner. The strip is 26 rows (98.28 um) high and the arm 470 um
wide, which puts the top's cells at 54.1% of its rows after the tree, against
54%. The plan's 600 um notch and 120 um strip gave 33.8%. The channels
between the partitions are 23.04 um and 26.46 um, within 30 um.

Both levels' figures are estimates in one respect: the SRAMs' timing is the
kit's Liberty, and their power and IR figures rest on its typical view.
