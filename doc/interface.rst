.. ===========================================================================
.. interface.rst  Lawton-IRB ports, registers and test access
.. ===========================================================================

==========================================
Lawton-IRB interface specification
==========================================

1. Ports
========

Every signal port is a pad of the 72-pad ring. Inputs use ``sg13g2_IOPadIn``
and outputs ``sg13g2_IOPadOut30mA``. The signal ports are listed below.

===================  =====  =====  ==========  ===============================================
Port                 Dir    Edge   Clock       Function
===================  =====  =====  ==========  ===============================================
``smp_clk``          in     West   --          Forwarded sample clock, up to 50 MHz
``vin_data[15:0]``   in     West   smp_clk     Video sample, unsigned; bits 7:0 are scan
                                               inputs in test mode
``vin_sos``          in     West   smp_clk     Start of sweep, with the sweep's first word
``vin_valid``        in     West   smp_clk     Sample is valid
``vout_clk``         out    East   --          ``smp_clk`` forwarded with the output video
``vout_data[15:0]``  out    East   vout_clk    Blanked video; bits 7:0 are scan outputs in
                                               test mode
``vout_sos``         out    East   vout_clk    Start of sweep, delayed with the video
``vout_valid``       out    East   vout_clk    Word is valid
``spi_sclk``         in     North  async       SPI clock, at most 1/16 of ``clk``
``spi_cs_n``         in     North  async       SPI chip select, low active
``spi_mosi``         in     North  async       SPI data in
``spi_miso``         out    North  async       SPI data out
``tck``              in     North  --          JTAG clock, up to 20 MHz
``tms``              in     North  tck         JTAG mode select
``tdi``              in     North  tck         JTAG data in
``tdo``              out    North  tck         JTAG data out, changes on the falling edge
``trst_n``           in     North  async       JTAG reset, low active
``test_mode``        in     North  static      Scan test mode
``scan_en``          in     North  static      Scan shift enable
``clk``              in     South  --          Core clock, 117.5 MHz
``rst_n``            in     South  async       Chip reset, low active
===================  =====  =====  ==========  ===============================================

The core supply uses three ``VDD`` and three ``VSS`` pads on each of the north
and south edges. Nine pads carry the IO supply.

2. Video interface
==================

Video in is sampled on the rising edge of ``smp_clk`` with an input delay of
0 to 9 ns. One word is taken on every edge: a word with ``vin_valid`` low is
still a word and still counts as a range cell. ``vin_sos`` marks the first
word of a sweep.

Video out is launched from ``smp_clk`` registers and forwarded with
``vout_clk``, with an output delay of 0 to 8 ns into 10 pF. Every input word
appears at the output, in order, with its ``sos`` and ``valid`` bits, about
ten sample clocks later. The output starts once four words are buffered after
a reset. The word rate at the output equals the input rate; the output cannot
run faster or slower for longer than the four buffered words allow. A gap in
``smp_clk`` stops both sides.

3. SPI
======

3.1 Protocol
------------

The SPI port is a slave in mode 0: ``spi_mosi`` is sampled on the rising edge
of ``spi_sclk`` and ``spi_miso`` changes after the falling edge. The pins are
sampled on ``clk`` through two-flip-flop synchronizers, so each level must
last longer than a ``clk`` period. ``spi_sclk`` must stay below one sixteenth
of the ``clk`` frequency (7.34 MHz at 117.5 MHz) and must be high for at
least five ``clk`` cycles and low for at least two. ``spi_cs_n`` must be high for at least two
``clk`` cycles between frames, must fall at least two ``clk`` cycles before
the first rising edge of ``spi_sclk``, and must rise at least two ``clk``
cycles after the 24th. Each edge of ``spi_sclk`` is detected on ``clk``, so
``spi_miso`` is valid at most five ``clk`` cycles plus the pad delays after
the falling edge, well inside the half period of eight ``clk`` cycles.

A frame is 24 bits, most significant bit first, while ``spi_cs_n`` is low.

=======  ===========================================================
Bits     Content
=======  ===========================================================
23       1 for a write, 0 for a read
22:16    register address
15:0     write data, or read data on ``spi_miso``
=======  ===========================================================

A read takes the register's value after the 8th rising edge of ``spi_sclk``
and shifts it out on ``spi_miso`` from the 8th falling edge on. A write takes
effect after the 24th rising edge. A frame that ends early, by ``spi_cs_n``
rising, has no effect. ``spi_miso`` is low from three ``clk`` cycles plus the
pad delays after ``spi_cs_n`` rises until ``spi_cs_n`` falls. While ``rst_n``
holds the core in reset, the SPI port ignores ``spi_sclk``. A frame can begin
on the first ``clk`` cycle after the ``clk`` domain leaves reset. A fall of
``spi_cs_n`` during the reset counts as a fall in that cycle, so ``spi_sclk``
must not pulse before it.

3.2 Register map
----------------

All registers are 16 bits wide. Bits outside a register's fields read as 0
and are ignored on a write. Reads of an unused address return 0, and writes
to it are ignored. The registers are listed below.

=======  =============  ====  ==========  =====================================================
Addr     Name           Acc   Reset       Fields
=======  =============  ====  ==========  =====================================================
0x00     ID             RO    0x4952      Fixed identifier
0x01     CTRL           RW    0x0000      [0] DET_EN, [1] BLANK_EN, [2] PRED_EN, [3] TRK_EN
0x02     THRESH         RW    0x0400      Detection threshold above both previous sweeps
0x03     WIN_TOL        RW    0x0004      [7:0] window half width in words
0x04     SPAWN_THR      RW    0x0004      Histogram count that spawns a track (0 acts as 1)
0x05     TRK_CFG        RW    0x0043      [3:0] CONFIRM hits, [7:4] DROP misses (0 acts as 1)
0x06     GUARD          RW    0x0002      [7:0] guard cells on each side of a mark
0x07     DECAY          RW    0x0010      [7:0] sweeps between histogram halvings, 0 = never
0x08     STALE          RW    0x0400      [14:0] stale limit in units of 256 words, 0 = never
0x09     HIST_CFG       RW    0x0100      [3:0] SHIFT (0 to 12), [15:8] MIN_BIN
0x10     STATUS         mix   0x0000      see below
0x11     DROP_COUNT     RC    0x0000      Discarded descriptors, saturating
0x12     SKIP_COUNT     RC    0x0000      Skipped spawns, saturating
0x13     TRACKS         RO    0x0000      [7:0] valid slots, [15:8] valid and confirmed slots
0x14     SWEEP_LO       RO    0x0000      Sweep period ``P`` [15:0]
0x15     SWEEP_HI       RO    0x0000      [7:0] sweep period ``P`` [23:16]. ``P`` reads 0
                                          until the second ``sos`` word after a reset
0x16     QUEUE          RO    0x0000      [8:0] unprocessed descriptors
0x17     SLOTS          RO    N_SLOTS     Number of track slots
0x18     REC_SEL        RW    0x0000      [5:0] slot whose record is read
0x19     REC0           RO    0x0000      Record bits 15:0
0x1A     REC1           RO    0x0000      Record bits 31:16
0x1B     REC2           RO    0x0000      Record bits 47:32
0x1C     REC3           RO    0x0000      Record bits 63:48
0x1D     TIME_LO        RW    0x0000      Time base ``T`` [15:0], see below
0x1E     TIME_HI        RW    0x0000      [7:0] time base ``T`` [23:16], see below
=======  =============  ====  ==========  =====================================================

RC registers are cleared by a write of any value. The STATUS bits are listed
below. W1C bits are cleared by writing 1. MBIST mode stops the video stream,
so VOUT_UNF is then set once the words in flight have left the output FIFO,
and only ``rst_n`` clears it.

====  ===========  ====  ============================================================
Bit   Name         Acc   Set when
====  ===========  ====  ============================================================
0     VIN_OVF      RO    input FIFO was full at a write; cleared by ``rst_n`` only
1     VOUT_UNF     RO    output FIFO was empty at a read; cleared by ``rst_n`` only
2     QUEUE_DROP   W1C   a descriptor was discarded
3     SPAWN_SKIP   W1C   a spawn found no free slot
4     PRED_LATE    W1C   the predictor had not finished at a ``sos`` word
8     INIT_DONE    RO    the memory fill has ended
9     HIST_READY   RO    two whole sweeps are in the history
====  ===========  ====  ============================================================

Writing REC_SEL loads the record of that slot into REC0 to REC3 within 16
``clk`` cycles, before the next SPI frame can begin. A slot index at or above
``N_SLOTS`` reads as zeros. A record is read from the record memory with the
live bits 63:54 of the slot; the record fields are specified in the
functional specification, section 3.8.

A read of TIME_LO returns ``T[15:0]`` and latches ``T[23:16]``, which the
next read of TIME_HI returns, so the two reads give one consistent time. A
write of TIME_LO holds its value, and a write of TIME_HI then loads ``T`` with
both halves. The preset serves to align the time base with the radar's own
clock and to test the wrap of ``T``; it must only be written while
``CTRL.TRK_EN`` is 0 and no slot is valid.

3.3 Requests that meet
----------------------

The outcomes below hold where requests meet on one register or resource.

=============================================  =================================================
Case                                           Outcome
=============================================  =================================================
W1C write and a new event on the same bit      The bit stays set
Write to a counter and an increment in the     The counter becomes 1
same cycle
Claim and close on one slot in one cycle       The claim is taken, the close is not
Claim write and spawn write to the record      The claim is written first; the spawn waits one
memory in one cycle                            or two cycles
Record readout and a record write              The write goes first; the readout returns the
                                               record as it stands when it is read
Two slots' windows match one descriptor        The lowest slot claims it; the other's window
                                               closes as usual
Spawn and drop in one cycle                    Both take effect; a slot freed in this cycle
                                               can be spawned into from the next cycle on
Histogram decay and descriptor processing      Decay waits for descriptors that arrived before
                                               its decay point, later ones wait for the decay
Bitmap port A and port B                       Never the same half, so never the same word
=============================================  =================================================

4. Memory access order
======================

The history memories see one access each per cycle (section 2.3 of the
functional specification). The bitmap's port A is used by the fill, the clear
and the predictor in turn, and port B only by the blanker. The histogram
memory is used by the fill, the bin updates and the decay in turn. The record
memory is used by the fill, claim writes, spawn writes, the stale scan and the
SPI readout, in that order of priority.

5. JTAG
=======

5.1 Instructions
----------------

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register, loaded with IDCODE in Test-Logic-Reset. Capture-IR loads 0001. TDO
changes on the falling edge of ``tck``.

===========  ======  ================================================
Instruction  Code    Data register
===========  ======  ================================================
IDCODE       0001    32-bit identification, 0x14952001
SCAN_CTRL    0010    1-bit scan control
MBIST        0011    14-bit MBIST control and result
BYPASS       1111    1-bit bypass; every unused code selects it too
===========  ======  ================================================

The IDCODE holds version 1, part number 0x4952 and a manufacturer field of
zero, with bit 0 set.

5.2 Test data registers
-----------------------

SCAN_CTRL holds one bit, QUIET. While QUIET and ``test_mode`` are set,
``vout_clk``, ``vout_sos``, ``vout_valid``, ``vout_data[15:8]``, ``spi_miso``
are held low, which keeps tester load switching down during scan. The register
is updated in Update-DR only while ``test_mode`` is low, is reset by
``trst_n`` alone, and is not on a scan chain.

The MBIST register is 14 bits, shifted in and out least significant bit
first.

=====  ========  =====  =========================================================
Bit    Name      Acc    Meaning
=====  ========  =====  =========================================================
0      MODE      RW     1 puts the memories under MBIST and holds the functional
                        units in reset
1      START     RW     a rising level starts a run while MODE is set
2      DONE      RO     the last run has ended
3      PASS      RO     the last run found no fault
13:4   FAIL      RO     one bit per macro, see below
=====  ========  =====  =========================================================

Capture-DR loads MODE and START as last written and the result bits as seen
through the synchronized DONE flag: while DONE is low in ``tck``, PASS and FAIL
read as zero. PASS and FAIL take the new result one ``tck`` cycle after DONE
rises, so a capture on that cycle reads DONE set with the previous run's
PASS and FAIL (zero after ``trst_n``). The result must be taken from a
capture after the first one that reads DONE set. The FAIL bits are numbered
as follows: bits 4 to 9 are ``u_hist.u_mem0`` to ``u_mem5``, bit 10
``u_trk.u_desc_mem``, bit 11 ``u_trk.u_rec_mem``, bit 12 ``u_trk.u_pri_mem``
and bit 13 ``u_pred.u_bitmap_mem``.

A run is started by writing MODE 1 with START 0, then MODE 1 with START 1,
then waiting about 180 us at 117.5 MHz and polling until DONE is set. PASS
and FAIL are then read by one more capture. A new run needs START to go low
and high again. Clearing MODE ends MBIST mode and starts the memory fill.

6. Resets
=========

The effect of each reset on each domain and its minimum length are given
below.

============  ===================================================  ==========================
Reset         Effect                                               Minimum length
============  ===================================================  ==========================
``rst_n``     Clears the ``clk`` and ``smp_clk`` domains: both     4 cycles of the slower of
              FIFOs, the video pipeline, the track state, the      ``clk`` and ``smp_clk``
              registers, the SPI port, and the MBIST engine and    (80 ns at 50 MHz)
              its result. The fill runs after it. Memories keep
              their contents until the fill.
``trst_n``    Clears the TAP alone: Test-Logic-Reset, IDCODE,      1 ``tck`` cycle (50 ns)
              MODE and START 0, QUIET 0. Clearing MODE ends
              MBIST mode in the core.
MBIST mode    Holds the ``clk`` functional units in reset and      Lasts until MODE is
              the input FIFO's write side. The registers and the   cleared
              SPI port keep working, as given below.
============  ===================================================  ==========================

After ``rst_n`` rises, the ``clk`` domain leaves reset on the second rising
edge of ``clk``, and the ``smp_clk`` domain on the second rising edge of
``smp_clk``. The input FIFO takes words only after the fill, about 260
``clk`` cycles later. An SPI frame can begin on the first ``clk`` cycle
after the ``clk`` domain leaves reset. ``trst_n`` must rise at least half a
``tck`` period (25 ns at 20 MHz) before the next rising edge of ``tck``, and a
JTAG access can begin with that edge.

In MBIST mode the RW registers and STATUS bits 4 to 0 are not reset.
DROP_COUNT, SKIP_COUNT, TRACKS, SWEEP_LO and SWEEP_HI, QUEUE, REC0 to REC3,
INIT_DONE and HIST_READY read 0 and ``T`` is held at 0, because the units
behind them are held in reset. A write of TIME_HI has no effect.

7. Pinout
=========

This section is generated by ``scripts/pinout_table.py`` from the final
database (``make pinout``) and is not edited by hand. The ring holds 72 pads:
19 on the north edge, 21 on the east, 11 on the south and 21 on the west. Pads
are numbered from west to east on the north and south edges and from north to
south on the east and west edges. The signal is the port that the pad carries,
or its supply net, and the coordinates are those of the bond pad centre from
the lower left corner of the die. The pads are listed below.

=====  ===  ======================  =======================  =================  =======  =======
Edge   No.  Instance                Pad cell                 Signal             X um     Y um
=====  ===  ======================  =======================  =================  =======  =======
North  1    ``u_pad_spi_sclk``      ``sg13g2_IOPadIn``       ``spi_sclk``       372.00   2307.00
North  2    ``u_pad_spi_cs_n``      ``sg13g2_IOPadIn``       ``spi_cs_n``       464.00   2307.00
North  3    ``u_pad_spi_mosi``      ``sg13g2_IOPadIn``       ``spi_mosi``       556.00   2307.00
North  4    ``u_pad_spi_miso``      ``sg13g2_IOPadOut30mA``  ``spi_miso``       648.00   2307.00
North  5    ``u_pad_vdd_n0``        ``sg13g2_IOPadVdd``      ``VDD``            740.00   2307.00
North  6    ``u_pad_vss_n0``        ``sg13g2_IOPadVss``      ``VSS``            832.00   2307.00
North  7    ``u_pad_test_mode``     ``sg13g2_IOPadIn``       ``test_mode``      924.00   2307.00
North  8    ``u_pad_scan_en``       ``sg13g2_IOPadIn``       ``scan_en``        1016.00  2307.00
North  9    ``u_pad_vdd_n1``        ``sg13g2_IOPadVdd``      ``VDD``            1108.00  2307.00
North  10   ``u_pad_vss_n1``        ``sg13g2_IOPadVss``      ``VSS``            1200.00  2307.00
North  11   ``u_pad_tck``           ``sg13g2_IOPadIn``       ``tck``            1292.00  2307.00
North  12   ``u_pad_tms``           ``sg13g2_IOPadIn``       ``tms``            1384.00  2307.00
North  13   ``u_pad_tdi``           ``sg13g2_IOPadIn``       ``tdi``            1476.00  2307.00
North  14   ``u_pad_tdo``           ``sg13g2_IOPadOut30mA``  ``tdo``            1568.00  2307.00
North  15   ``u_pad_trst_n``        ``sg13g2_IOPadIn``       ``trst_n``         1660.00  2307.00
North  16   ``u_pad_vdd_n2``        ``sg13g2_IOPadVdd``      ``VDD``            1752.00  2307.00
North  17   ``u_pad_vss_n2``        ``sg13g2_IOPadVss``      ``VSS``            1844.00  2307.00
North  18   ``u_pad_iovdd_n``       ``sg13g2_IOPadIOVdd``    ``IOVDD``          1936.00  2307.00
North  19   ``u_pad_iovss_n``       ``sg13g2_IOPadIOVss``    ``IOVSS``          2028.00  2307.00
East   1    ``u_pad_iovdd_e``       ``sg13g2_IOPadIOVdd``    ``IOVDD``          2307.00  2044.00
East   2    ``u_pad_vout_data_15``  ``sg13g2_IOPadOut30mA``  ``vout_data[15]``  2307.00  1960.00
East   3    ``u_pad_vout_data_14``  ``sg13g2_IOPadOut30mA``  ``vout_data[14]``  2307.00  1876.00
East   4    ``u_pad_vout_data_13``  ``sg13g2_IOPadOut30mA``  ``vout_data[13]``  2307.00  1792.00
East   5    ``u_pad_vout_data_12``  ``sg13g2_IOPadOut30mA``  ``vout_data[12]``  2307.00  1708.00
East   6    ``u_pad_vout_data_11``  ``sg13g2_IOPadOut30mA``  ``vout_data[11]``  2307.00  1624.00
East   7    ``u_pad_vout_data_10``  ``sg13g2_IOPadOut30mA``  ``vout_data[10]``  2307.00  1540.00
East   8    ``u_pad_vout_data_9``   ``sg13g2_IOPadOut30mA``  ``vout_data[9]``   2307.00  1456.00
East   9    ``u_pad_vout_data_8``   ``sg13g2_IOPadOut30mA``  ``vout_data[8]``   2307.00  1372.00
East   10   ``u_pad_vout_sos``      ``sg13g2_IOPadOut30mA``  ``vout_sos``       2307.00  1288.00
East   11   ``u_pad_vout_clk``      ``sg13g2_IOPadOut30mA``  ``vout_clk``       2307.00  1204.00
East   12   ``u_pad_vout_valid``    ``sg13g2_IOPadOut30mA``  ``vout_valid``     2307.00  1120.00
East   13   ``u_pad_vout_data_7``   ``sg13g2_IOPadOut30mA``  ``vout_data[7]``   2307.00  1036.00
East   14   ``u_pad_vout_data_6``   ``sg13g2_IOPadOut30mA``  ``vout_data[6]``   2307.00  952.00
East   15   ``u_pad_vout_data_5``   ``sg13g2_IOPadOut30mA``  ``vout_data[5]``   2307.00  868.00
East   16   ``u_pad_vout_data_4``   ``sg13g2_IOPadOut30mA``  ``vout_data[4]``   2307.00  784.00
East   17   ``u_pad_vout_data_3``   ``sg13g2_IOPadOut30mA``  ``vout_data[3]``   2307.00  700.00
East   18   ``u_pad_vout_data_2``   ``sg13g2_IOPadOut30mA``  ``vout_data[2]``   2307.00  616.00
East   19   ``u_pad_vout_data_1``   ``sg13g2_IOPadOut30mA``  ``vout_data[1]``   2307.00  532.00
East   20   ``u_pad_vout_data_0``   ``sg13g2_IOPadOut30mA``  ``vout_data[0]``   2307.00  448.00
East   21   ``u_pad_iovss_e``       ``sg13g2_IOPadIOVss``    ``IOVSS``          2307.00  364.00
South  1    ``u_pad_vdd_s0``        ``sg13g2_IOPadVdd``      ``VDD``            434.00   105.00
South  2    ``u_pad_vss_s0``        ``sg13g2_IOPadVss``      ``VSS``            588.00   105.00
South  3    ``u_pad_rst_n``         ``sg13g2_IOPadIn``       ``rst_n``          742.00   105.00
South  4    ``u_pad_vdd_s1``        ``sg13g2_IOPadVdd``      ``VDD``            896.00   105.00
South  5    ``u_pad_vss_s1``        ``sg13g2_IOPadVss``      ``VSS``            1050.00  105.00
South  6    ``u_pad_clk``           ``sg13g2_IOPadIn``       ``clk``            1204.00  105.00
South  7    ``u_pad_vdd_s2``        ``sg13g2_IOPadVdd``      ``VDD``            1358.00  105.00
South  8    ``u_pad_vss_s2``        ``sg13g2_IOPadVss``      ``VSS``            1512.00  105.00
South  9    ``u_pad_iovdd_s0``      ``sg13g2_IOPadIOVdd``    ``IOVDD``          1666.00  105.00
South  10   ``u_pad_iovss_s``       ``sg13g2_IOPadIOVss``    ``IOVSS``          1820.00  105.00
South  11   ``u_pad_iovdd_s1``      ``sg13g2_IOPadIOVdd``    ``IOVDD``          1974.00  105.00
West   1    ``u_pad_iovdd_w``       ``sg13g2_IOPadIOVdd``    ``IOVDD``          105.00   2044.00
West   2    ``u_pad_vin_data_15``   ``sg13g2_IOPadIn``       ``vin_data[15]``   105.00   1960.00
West   3    ``u_pad_vin_data_14``   ``sg13g2_IOPadIn``       ``vin_data[14]``   105.00   1876.00
West   4    ``u_pad_vin_data_13``   ``sg13g2_IOPadIn``       ``vin_data[13]``   105.00   1792.00
West   5    ``u_pad_vin_data_12``   ``sg13g2_IOPadIn``       ``vin_data[12]``   105.00   1708.00
West   6    ``u_pad_vin_data_11``   ``sg13g2_IOPadIn``       ``vin_data[11]``   105.00   1624.00
West   7    ``u_pad_vin_data_10``   ``sg13g2_IOPadIn``       ``vin_data[10]``   105.00   1540.00
West   8    ``u_pad_vin_data_9``    ``sg13g2_IOPadIn``       ``vin_data[9]``    105.00   1456.00
West   9    ``u_pad_vin_data_8``    ``sg13g2_IOPadIn``       ``vin_data[8]``    105.00   1372.00
West   10   ``u_pad_vin_sos``       ``sg13g2_IOPadIn``       ``vin_sos``        105.00   1288.00
West   11   ``u_pad_smp_clk``       ``sg13g2_IOPadIn``       ``smp_clk``        105.00   1204.00
West   12   ``u_pad_vin_valid``     ``sg13g2_IOPadIn``       ``vin_valid``      105.00   1120.00
West   13   ``u_pad_vin_data_7``    ``sg13g2_IOPadIn``       ``vin_data[7]``    105.00   1036.00
West   14   ``u_pad_vin_data_6``    ``sg13g2_IOPadIn``       ``vin_data[6]``    105.00   952.00
West   15   ``u_pad_vin_data_5``    ``sg13g2_IOPadIn``       ``vin_data[5]``    105.00   868.00
West   16   ``u_pad_vin_data_4``    ``sg13g2_IOPadIn``       ``vin_data[4]``    105.00   784.00
West   17   ``u_pad_vin_data_3``    ``sg13g2_IOPadIn``       ``vin_data[3]``    105.00   700.00
West   18   ``u_pad_vin_data_2``    ``sg13g2_IOPadIn``       ``vin_data[2]``    105.00   616.00
West   19   ``u_pad_vin_data_1``    ``sg13g2_IOPadIn``       ``vin_data[1]``    105.00   532.00
West   20   ``u_pad_vin_data_0``    ``sg13g2_IOPadIn``       ``vin_data[0]``    105.00   448.00
West   21   ``u_pad_iovss_w``       ``sg13g2_IOPadIOVss``    ``IOVSS``          105.00   364.00
=====  ===  ======================  =======================  =================  =======  =======
