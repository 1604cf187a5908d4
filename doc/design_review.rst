eaves-dhr design review
=======================

The plan was reviewed before design work by reviewers who had no part in it and
who had only the requirements and the plan. They worked concrete cases through
it and reported the faults that they could show. Rows R1 to m3 are theirs. Rows
D1 onwards were found while the specification was written, and rows S1 to S5
came from a second reading of the plan against the requirements. All follow
the same form. Every fix is in the specification, and the last column names the test or
run that covers it.

==== ======== ================================================= ================================================ ==========================================
id   severity failing case                                      fix                                              covered by
==== ======== ================================================= ================================================ ==========================================
R1   serious  With the load in series a tile took 37,014        The next tile loads into the spectrum half       bench run ``workload`` (figures
              cycles, over 34,000, and the copies sustained     during the inverse transform and readout, one    ``tile_cycles`` and ``pixels_per_cycle``)
              0.44 pixel a cycle. A workload offering a pixel   masked write per stolen cycle, so a tile takes   and run ``sensor`` with blanking
              every cycle hid it.                               at most 32,008 cycles.
R2   serious  The pixel port had neither the pixel clock nor    ``pixel_phase`` input. At most one pixel is      bench run ``source_hold``
              its phase, so a source holding each pixel for     taken per phase, and ``pixel_ready`` changes
              20 ns had it taken twice.                         only at pixel clock edges.
R3   serious  Carriers were sampled at a tile's first pixel     Hold and idle sequence. Setup writes outside     bench run ``setup``
              and kernels read 18,600 cycles later, so a        hold and idle get ERROR and change nothing, and
              rewrite mixed old and new setup, unmarked.        each copy keeps its sampled carriers.
R4   serious  The second stage of a reset synchronizer was a    In scan mode every internal reset comes from     scan flush simulation of every chain on
              scan flop, so shifting a 0 reset the logic and    its port, and both synchronizer stages stay      the final netlist
              broke the flush.                                  off the chains.
R5   serious  In capture the copies loaded different bank       In scan mode the memories are off, bank read     scan simulation on the final netlist with
              outputs and inputs, so the comparator flagged     registers capture write data, input registers    one pattern, clean and with one copy's
              good dies.                                        hold their scanned value, and comparison is      chain forced
                                                                enabled by a TAP bit after the first load.
R6   serious  A BIST run started while a copy was busy changed  BIST starts only while held, idle and empty,     assertion beside every macro (partition
              ``A_BIST_EN`` between accesses, against the SRAM  and no macro is accessed in the cycle before or  and kernel store), bench run ``mbist``
              datasheet.                                        after ``A_BIST_EN`` changes.                     with a request while busy
R7   serious  After an odd number of AHB accesses a core reset  Both sides of each handshake are cleared by      bench reset runs, each reset alone in each
              alone cleared the core's toggles but not the      either reset, each releasing through its own     cycle of a transfer between clocks
              fabric's, and the core repeated the last access.  synchronizer. AHB answers ERROR while the core
                                                                is in reset.
R8   serious  A synchronized ``ahb_hresetn`` missed the first   ``ahb_hresetn`` and ``jtag_trst_n`` are used     bench reset runs with an access in the
              address phase after reset, and the TAP ignored    directly and timed as inputs of their domains.   first cycle after each reset
              TMS on two TCK edges after ``jtag_trst_n``.
R9   serious  Strip and arm left 0.547 mm2 for 0.34 mm2 of top  Partition about 1,750 x 810 um, strip about      utilization and channel script in CI,
              cells (62% before halos), and the strip had too   120 um high, measured again at first placement.  top global-route congestion map
              few tracks for the phase and kernel buses.
m1   minor    TDO launched on the falling edge has about 1 ns   TDO flop beside its pin.                         sign-off timing of the test port in every
              after the 45% budget and 1.5 ns of uncertainty.                                                    mode
m2   minor    A registered stream stage in the strip without a  Skid buffer at every register stage of a         bench run ``backpressure``
              skid buffer dropped phase pairs when              stream.
              ``height_ready`` fell.
m3   minor    The split and crop pipelines were counted as      The seven-cycle cap holds for every              assertion in the partition on
              longer than the seven-cycle cap.                  bank-to-bank pipeline.                           read-to-write latency
D1   serious  The crop reads one spectrum word and writes one   The field writes pass through a small buffer     exhaustive bound script over all carriers,
              field word a cycle, and for some carriers both    that drains to any bank not being read. Its      buffer overflow assertion, bench run
              fall on one bank. The kernel bus has no           depth bound is proved over every legal carrier.  ``corners``
              back-pressure, so a stall loses kernel words.
D2   serious  Idle covers only the crop, so a BIST run could    A BIST start also needs ``empty``: no tile       bench run ``mbist`` with a request while
              start while a copy was still in its inverse       between dispatch and its last phase pair.        tiles are in flight
              transform.
D3   minor    A ratio written during hold reached tiles still   Each copy's tile keeps the ratio in force at     bench run ``setup`` with tiles in flight
              in the combiner, which were dispatched with the   its dispatch.
              old one.
D4   minor    A ratio above 8 let the fringe order overflow     RATIO is unsigned Q3.12 (at most 7.9998), so     bench run ``corners`` with the largest
              the 16-bit height.                                the fringe order stays within -5 to 5.           ratio
D5   serious  A fabric reset right after a request had crossed  The request pulse to the registers is cleared    bench run ``reset_fabric``
              cut the pulse to the register file, which never   by the core reset alone.
              answered, so every later AHB transfer hung.
D6   serious  A core reset in a BIST run dropped every bank's   ``A_BIST_EN`` follows one edge later from a      bench run ``mbist`` with a core reset in
              ``A_BIST_EN`` in the cycle of its last access.    register without reset, after the operations     mid-run, and the assertion beside every
                                                                have stopped.                                    macro
D7   minor    The fabric and TAP resets entered the core's      Each reaches the core from a register of its     ``signoff --early`` at the top
              synchronizers straight from their ports, so the   own domain. Scan mode still takes the port.
              input budgets counted inside the 10 ns crossing
              bound (-13.7 ns for ``jtag_trst_n``).
S1   serious  Held and idle, a copy still has its inverse       Already so (D2). A BIST start needs held, idle   bench run ``mbist``: a request while idle
              transform and readout to do with both fields in   and empty, and dispatch stays stopped during a   but not empty is ignored, and hold is
              its banks, and a BIST run then overwrites them.   run whatever the hold bit says.                  cleared during a run
              Clearing hold during the run let pixels into
              banks held by BIST.
S2   serious  The crop reads and writes one word a cycle, and   Already so (D1). Crop writes wait in a two-entry scripts ``crop_buffer_bound.py`` in CI,
              for some carriers a read meets the bank being     queue a bank and never stall the crop. The bound queue assertions in every bench run,
              written, while ``kernel_valid`` has no ready.     holds for every legal carrier and every gap in   bench run ``corners``
                                                                the kernel words.
S3   serious  A reset of one domain asynchronously cleared the  Each reset reaches the other side of a           bench reset runs sweeping each reset
              other side of a handshake while that side ran,    handshake as a notice, synchronized there and    across every cycle of a kernel, carrier
              so a fabric reset in a kernel write could change  used as a synchronous clear, held until that     and MBIST transfer, with the other clock
              the SRAM's inputs inside its setup window.        side acknowledges, so a stopped clock is safe.   running and stopped
S4   minor    After a core reset in mid-tile the plan did not   The distributor drops pixels until the next      bench run ``reset_core`` with the stream
              say how a stream that goes on is realigned, or    ``pixel_first`` and starts the rotation at copy  going on after pixel 1,000, and a
              which copy gets the next tile.                    0. ``pixel_first`` inside a tile is ignored.     ``pixel_first`` inside a tile
S5   serious  In scan mode the partition input registers hold   ``SCAN_SELECT[3]`` drives ``scan_capture_ports`` top scan simulation: a held
              their value, so a stuck wire between the top's    so that those registers load their ports in      ``kernel_data[7]`` into ``u_recon2``
              last register and a copy was seen by no flop and  capture. These patterns run with comparison off  changes copy 2's unload alone, and
              every fourth tile came out wrong.                 and each copy is unloaded in turn.               nothing with the bit clear
D8   serious  The strip had about 310 horizontal tracks after   Each partition leaves Metal5 in its lowest 260   global routes of the top (runs
              the router's reserve, but about 500 nets cross it um to the top as a feedthrough band, its pins    ``top-groute-1`` to ``top-route-1``)
              between the arm and the west copies, and the top  spread over the middle 60% of its south edge,
              had only TopMetal1, which runs north and south,   and the strip stages are placed freely.
              over the partitions.
D9   serious  The top's first stitching put the comparator's    Every flop of the scan comparator stays off the  top scan simulation on the top's netlist
              output register into chain 2, so in shift         top's chains, as the TAP and the synchronizers
              ``scan_out[1:0]`` carried the top's chain instead do.
              of the selected copy's.
D10  serious  The kernel SRAMs faced a band between them that   The SRAMs stand back to back. The lower one      global routes of the top (runs
              reached the strip and the notch's corner only     faces the strip, which runs on under it, the     ``top-groute-4`` and ``top-route-4``),
              through a 33 um column. The height registers,     upper one a band at the notch's corner, and      sign-off routing and IR checks
              guided to a corner that the upper SRAM's halo     TopMetal1 over both joins the two. The column is
              filled, sat in that column, global routing left   a placement blockage. The partitions' grid halo
              186 to 270 congested edges there, and the strip's no longer covers the strip's top rows.
              top rail had no via to TopMetal1 (VSS drop 4.1%).
D11  serious  Two fabric resets in quick succession, with the   The source of every notice waits on until the    bench run ``reset_all``: each reset twice
              core clock stopped behind a late edge that caught acknowledge has fallen again, so no toggle moves with either clock of its notice stopped
              the first request toggle while its acknowledge    while an acknowledge of an earlier notice can    (672 cases), and the bridge's assertions
              was still high. The second notice ended on that   still be high.                                   on taken and answered requests
              acknowledge, the core never cleared, took the cut
              write twice, and the first read after the resets
              returned 0.
==== ======== ================================================= ================================================ ==========================================
