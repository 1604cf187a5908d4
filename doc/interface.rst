eaves-dhr interface
===================

This is what is seen at the ports and registers of ``eaves_dhr`` and of its
partition ``eaves_recon``. The function and the arithmetic are in
*eaves-dhr specification*. A port named ``_n`` is active low, and every other
level is active high. All transfers happen at rising edges of the named clock.

Top ports
---------

=================== ===== ====== ============ ==============================================
port                dir   width  clock        function
=================== ===== ====== ============ ==============================================
``clk_core``        in    1                   core clock, 100 MHz
``rst_core_n``      in    1      async        core reset, synchronized inside
``pixel_phase``     in    1      clk_core     high in every second core cycle
``pixel_valid``     in    1      clk_core     pixel offered
``pixel_first``     in    1      clk_core     first pixel of a tile
``pixel_data``      in    12     clk_core     pixel, unsigned
``pixel_ready``     out   1      clk_core     pixel may be taken
``height_valid``    out   1      clk_core     beat offered
``height_last``     out   1      clk_core     last beat of a tile
``height_data``     out   32     clk_core     two heights, the earlier in bits 15:0
``height_ready``    in    1      clk_core     beat may be taken
``ahb_hclk``        in    1                   fabric clock, 50 MHz
``ahb_hresetn``     in    1      ahb_hclk     fabric reset, released synchronously
``ahb_hsel``        in    1      ahb_hclk     slave select
``ahb_haddr``       in    16     ahb_hclk     byte address
``ahb_htrans``      in    2      ahb_hclk     transfer type
``ahb_hwrite``      in    1      ahb_hclk     write
``ahb_hsize``       in    3      ahb_hclk     size, must be 2 (word)
``ahb_hburst``      in    3      ahb_hclk     not used
``ahb_hprot``       in    4      ahb_hclk     not used
``ahb_hwdata``      in    32     ahb_hclk     write data
``ahb_hready``      in    1      ahb_hclk     previous transfer done
``ahb_hreadyout``   out   1      ahb_hclk     this slave done
``ahb_hresp``       out   1      ahb_hclk     ERROR when high
``ahb_hrdata``      out   32     ahb_hclk     read data
``jtag_tck``        in    1                   test clock, 20 MHz at most
``jtag_trst_n``     in    1      async        test reset, released with TCK low
``jtag_tms``        in    1      jtag_tck     test mode select, sampled on the rising edge
``jtag_tdi``        in    1      jtag_tck     test data in, sampled on the rising edge
``jtag_tdo``        out   1      jtag_tck     test data out, changes on the falling edge
``scan_mode``       in    1      static       test mode
``scan_enable``     in    1      clk_core     shift
``scan_in``         in    4      clk_core     chains 0 and 1 of every copy, top chains 2 and 3
``scan_out``        out   4      clk_core     selected copy's chains 0 and 1, top chains
=================== ===== ====== ============ ==============================================

Pins lie on the west edge for pixels, on the notch's inner edges for heights,
and on the south edge for AHB, the test port, scan and the core clock and reset.

Partition ports
---------------

Every port of ``eaves_recon`` is registered right at the boundary, in and out,
and all of them lie along the middle 60% of its south edge. The clock is
``clk_core`` throughout. ``scan_mode`` and ``scan_capture_ports`` are static
through a test, and ``scan_capture_ports`` acts only in a capture cycle, with
``scan_mode`` high and ``scan_enable`` low.

========================== ===== ====== ==================================================
port                       dir   width  function
========================== ===== ====== ==================================================
``clk_core``               in    1      core clock
``rst_core_n``             in    1      synchronized core reset from the top
``tile_valid``             in    1      windowed sample of the current tile
``tile_first``             in    1      first sample of a tile
``tile_data``              in    16     sample, two's complement, 0 to 32,760
``tile_ready``             out   1      a new tile may start
``kernel_request``         out   1      the crop wants its two kernel bursts
``kernel_valid``           in    1      kernel word for this copy
``kernel_data``            in    32     kernel word, shared by all copies
``phase_valid``            out   1      phase pair offered
``phase_ready``            in    1      phase pair may be taken
``phase_data``             out   32     field 1's phase in bits 31:16, field 0's in 15:0
``config_carrier0_row``    in    6      first wavelength's carrier row
``config_carrier0_column`` in    5      first wavelength's carrier column, 0 to 16
``config_carrier1_row``    in    6      second wavelength's carrier row
``config_carrier1_column`` in    5      second wavelength's carrier column, 0 to 16
``bist_enable``            in    1      BIST run active, drives every bank's ``A_BIST_EN``
``bist_read``              in    1      BIST read of all four banks
``bist_write``             in    1      BIST write of all four banks
``bist_address``           in    10     BIST address
``bist_data``              in    1      data background, written or expected on all 32 bits
``bist_fail``              out   4      sticky fail flag of each bank
``scan_mode``              in    1      test mode
``scan_enable``            in    1      shift
``scan_capture_ports``     in    1      scan capture loads the ports into input registers
``scan_in``                in    2      chain inputs
``scan_out``               out    2     chain outputs, each behind a lockup latch
========================== ===== ====== ==================================================

Tile stream
~~~~~~~~~~~

``tile_ready`` is a level. It is high while the copy's lower bank half is free,
from the end of a crop until a tile's first sample arrives, and it is low while
``rst_core_n`` is low. It falls in the cycle after the input register takes
``tile_first`` and stays low until that tile's crop has ended. The distributor
starts a tile on a copy only after it has seen ``tile_ready`` high at least eight
cycles after that copy's previous tile began, and then sends 4,096 samples, each
with ``tile_valid`` for one cycle. The copy takes every sample. There is no
back-pressure inside a tile.

The carriers are sampled with ``tile_first`` and kept for that tile.
``tile_data`` is one bus shared by all copies, with ``tile_valid`` and
``tile_first`` for each. A copy ignores samples outside a tile and a second
``tile_first`` inside one.

Kernel bus
~~~~~~~~~~

``kernel_request`` rises when the copy reaches the crop and falls after its
2,048th kernel word. The kernel store serves requesting copies in rotation, a
1,024-word burst at a time: first kernel 0 and then, on the copy's next turn,
kernel 1, each in element order ``e`` from 0 to 1023. A word is for a copy in
the cycle in which its ``kernel_valid`` is high, and the copy takes it then.
Having sent both bursts, the store waits until it sees that copy's
``kernel_request`` low before it serves the copy again. The rotation starts at
copy 0 after reset, and bursts are one idle cycle apart. A copy ignores kernel
words while its request is low.

Phase stream
~~~~~~~~~~~~

A pair is transferred at an edge at which ``phase_valid`` and ``phase_ready``
are high. Data and valid hold until then. Each tile gives 1,024 pairs in field
raster order.

BIST port
~~~~~~~~~

Bank ``b`` of a copy is the bank with index ``b = 2 * (odd parity) + (even
parity)`` of the word index. The MBIST controller raises ``bist_enable``, waits
two cycles, presents one operation a cycle (``bist_read`` or ``bist_write``, with
``bist_address`` and ``bist_data``), waits until the last read has been
compared and two more cycles, and drops ``bist_enable``. A read compares all 32
bits of each bank with ``bist_data``, and a mismatch sets that bank's
``bist_fail`` bit, which stays set until ``bist_enable`` next rises.

AHB registers
-------------

Every register is 32 bits and sits in the core domain. Each transfer crosses
into the core and back by a toggle handshake, so the slave inserts wait states
(``ahb_hreadyout`` low). At the rated clocks a register access gets 7 of them
and a kernel word 10, or one more at some phases of the two clocks. An ERROR
response takes the usual two cycles. A transfer of a size other than a word or
to an unaligned address, and one that starts while the core is in reset or
before the fabric has seen the core's release, gets its ERROR without wait
states. Every other ERROR follows the wait states of a register access. Only
word transfers (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0) are served. IDLE and
BUSY transfers get a zero-wait OKAY, and NONSEQ and SEQ transfers are served
alike (``ahb_hburst`` and ``ahb_hprot`` are not used). ``ahb_hrdata`` is zero
except in the last cycle of an OKAY read. A transfer crosses one fabric cycle
after its address phase, once the write data is held, so at least five wait
states are inserted.

A fabric reset does not recall an access that has already crossed. That access
completes in the core and its answer is dropped, so a write cut off by
``ahb_hresetn`` leaves either the old or the new value, and the next transfer
waits until the core has finished it. The first transfer after the release also
waits until the core has cleared its side of the handshake. At the rated
clocks, one whose address phase falls in the first fabric cycle after
``ahb_hresetn`` rises gets 7 wait states more than usual (14 or 15 for a
register), one in the second cycle gets 6 more, and so on, until from the
eighth cycle on a transfer gets the usual number. A transfer that starts while
the core is in reset gets ERROR, and so does one whose address phase falls in
the first four full fabric cycles after ``rst_core_n`` rises, before the fabric
has seen the release. Transfers are served from the fifth cycle on. One in
flight when the core reset falls ends with OKAY or ERROR but always ends, and a
kernel write then leaves the new word if it ends with OKAY, and either word if
it ends with ERROR.

=============== ======== ======= ============================================= ==========
address         name     access  fields                                        after reset
=============== ======== ======= ============================================= ==========
0x0000          CONTROL  rw      [0] hold: stop dispatch at the next tile      0x1
                                 boundary
0x0004          STATUS   ro      [0] idle: held (or in BIST), no tile          0x3
                                 entering and every copy that got a tile
                                 ready again, [1] empty: no tile between
                                 its first pixel and its last phase pair,
                                 [2] BIST run active
0x0008          SETUP    rw, s   [0] window enable                             0x1
0x000C          RATIO    rw, s   [14:0] ratio of synthetic to first            0x0
                                 wavelength, unsigned Q3.12
0x0010          CARRIER0 rw, s   [5:0] row, [12:8] column (0 to 16)            0x0
0x0014          CARRIER1 rw, s   [5:0] row, [12:8] column (0 to 16)            0x0
0x1000-0x1FFF   KERNEL0  rw, s   element ``e`` at 0x1000 + 4e: [31:16] real,   unknown
                                 [15:0] imaginary, Q2.14
0x2000-0x2FFF   KERNEL1  rw, s   as KERNEL0, for the second wavelength         unknown
=============== ======== ======= ============================================= ==========

Access ``s`` means that the register or kernel word is setup state: it may be
written only while the engine is held and idle and no BIST run is active, and a
kernel word may be read only then too. Unwritten bits read as zero.

Outcomes where requests meet
----------------------------

=================================================== ==============================================
case                                                outcome
=================================================== ==============================================
setup or kernel write while not held, not idle or   ERROR, nothing changes
during a BIST run
kernel read while not held, not idle or during a    ERROR, read data zero
BIST run
carrier write with a column above 16                ERROR, nothing changes
write to STATUS, any transfer to an unmapped        ERROR, nothing changes
address, a size other than a word, an unaligned
address
any transfer while the core is in reset             ERROR, nothing changes
transfer in the first cycles after ``ahb_hresetn``  wait states until the core has cleared its
                                                    side, then served as usual
hold set while a tile is entering                   the tile completes, the next one waits
hold cleared while a BIST run is active             dispatch stays stopped until the run ends
BIST start while not held, not idle, not empty or   ignored: no run starts and MBIST_STATUS keeps
during a run                                        its old value
BIST start while an AHB kernel access is being      the start is ignored as above, and the access
served                                              is served as usual
MBIST_CONTROL or SCAN_STATUS update before the      ignored
notice of a test or core reset has ended
core reset during a BIST run                        run ends, done and fail bits cleared
height back-pressure while tiles arrive             copies stall at their phase output, a copy
                                                    with a tile waiting then holds
                                                    ``tile_ready`` low, and ``pixel_ready``
                                                    falls when that copy is next; no beat or
                                                    pixel is lost or repeated
pixels without ``pixel_first`` outside a tile        taken and dropped
``pixel_first`` inside a tile                       ignored, the pixel belongs to the tile
core reset in mid-tile, the source going on         the rest of the tile is taken and dropped,
                                                    and the next tile goes to copy 0
two copies requesting kernels                       served in rotation, a burst at a time; the
                                                    order of their bursts is free
=================================================== ==============================================

Test port
---------

The TAP follows IEEE 1149.1 with four departures, which suit a TAP that the
chip's own JTAG chains to: every code that is not listed, 0000 included,
selects BYPASS, there is no boundary-scan register and so no EXTEST, SAMPLE or
PRELOAD, TDO is low outside Shift-IR and Shift-DR, where the standard has it
inactive, and the IDCODE's manufacturer field is 0, standing in for a JEDEC
manufacturer code that the block does not have. The instruction register has 4
bits and captures ``0101``. Test-Logic-Reset, entered by ``jtag_trst_n`` or
five TCK cycles with TMS high, selects IDCODE.

============== ====== ====== =================================================================
instruction    code   length data register
============== ====== ====== =================================================================
IDCODE         0001   32     0x1D4E5001 (version 1, part 0xD4E5, bit 0 set)
MBIST_CONTROL  1000   1      capture: run active; update with 1: start a run
MBIST_STATUS   1001   19     [0] done, [18:1] fail flags; capture only
SCAN_STATUS    1010   4      mismatch flag of each copy; capture reads them, update clears them
SCAN_SELECT    1011   4      [1:0] copy on ``scan_out[1:0]``, [2] comparison enable, [3] port
                             capture; after reset 0
BYPASS         1111   1      captures 0
============== ====== ====== =================================================================

Fail flag ``4k + b`` of MBIST_STATUS belongs to bank ``b`` of copy ``k``, and
flags 16 and 17 belong to kernel SRAMs 0 and 1. ``done`` is cleared when a run
starts and set when it ends, together with the fail flags. MBIST_STATUS reads 0
after power-up. A core reset clears ``done`` and the fail flags whether or not
a run is active, and a test reset leaves them. Capture, shift and update act on
the rising TCK edge that leaves their state. Test-Logic-Reset clears
SCAN_SELECT but leaves the mismatch flags, which only a SCAN_STATUS update or a
core reset clears. A core reset leaves SCAN_SELECT as it is. A BIST request
that is taken shows in ``STATUS[2]`` within a few core cycles, since the
request crosses from TCK through a two-stage synchronizer and one more
register. A test or core reset reaches the other side as a notice (*eaves-dhr
specification*, Resets), and MBIST_CONTROL and SCAN_STATUS updates are ignored
until the notice has ended. With both clocks running that is at most eight TCK
cycles after the later release, and at most four after a core reset alone. A
test reset therefore starts no run and clears no mismatch flag.

Scan test
~~~~~~~~~

A scan test holds ``scan_mode`` high from before the first pattern until after
the last. The tester shifts with ``scan_enable`` high and ``clk_core`` and
``ahb_hclk`` at 25 MHz from one source, and captures with one core clock pulse
at speed with ``scan_enable`` low. The capture pulse comes 10 ns after the
last shift edge, and ``scan_enable`` falls within its budget after that edge
(*eaves-dhr integration notes*, Port budgets). It writes SCAN_SELECT only while the scan
clock is stopped. There are two sets of patterns, and the top's own chains on
``scan_out[3:2]`` are compared with their expected values in both.

================== =========== ===============================================
set                SCAN_SELECT use
================== =========== ===============================================
comparison         0x4         the copies capture alike and are compared every
                               shift cycle, copy 0 on ``scan_out[1:0]``
port               0x8 + k     the copies capture their ports, copy ``k`` on
                               ``scan_out[1:0]``, no comparison
================== =========== ===============================================

Comparison patterns test the copies and the top's logic:

#. write SCAN_SELECT = 0x0 and load the first pattern,
#. write SCAN_SELECT = 0x4,
#. for each pattern, capture, then unload while the next pattern loads,
#. read SCAN_STATUS. A set flag marks a copy that left the majority of the
   other three in some shift cycle.

Port patterns test the wires from the top's registers into the copies. Each
copy's response depends on its own inputs, so each copy is unloaded on its
own, once for each ``k`` from 0 to 3:

#. load the pattern (for ``k`` above 0, the previous unload has done this),
#. stop the clock and write SCAN_SELECT = 0x8 + ``k``,
#. capture,
#. unload copy ``k`` on ``scan_out[1:0]`` against its expected response,
   while the same pattern loads again for the next copy.

For example, with ``kernel_data[7]`` of ``u_recon2`` stuck at 0 between the
strip register and the copy, a port pattern that sets that strip register to 1
unloads a wrong bit from copy 2 at ``k`` = 2, and every other copy unloads as
expected. The same pattern with SCAN_SELECT[3] clear unloads the same bits
from a good and a faulty die, because the copy never loads the wire.
