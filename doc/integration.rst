.. ===========================================================================
.. integration.rst  Notes for board and system integration
.. ===========================================================================

====================================
Lawton-IRB integration notes
====================================

1. Supplies and pads
====================

The core runs from 1.2 V (1.08 V at the slow corner) on six ``VDD`` and six
``VSS`` pads, three of each on the north and south edges. The IO ring runs
from 3.3 V on nine IO supply pads. Two IO supply pairs stand within four pad
pitches of the video-out pads, because the 19 video outputs each drive 10 pF.
Every output pad is ``sg13g2_IOPadOut30mA`` and every input pad
``sg13g2_IOPadIn``. The pad order of each edge is given by the floorplan
script and is inherited from the previous part, with video in on the west,
video out on the east, SPI, JTAG and test pins on the north, and the core
clock and reset on the south.

2. Clocks
=========

``clk`` must run at 117.5 MHz or below. ``smp_clk`` may run at any rate up to
50 MHz, and the core keeps up with a sample clock of up to 58.75 MHz. ``tck``
runs at 20 MHz or below. The three clocks need no phase relation. The display
processor takes ``vout_data``, ``vout_sos`` and ``vout_valid`` on the rising
edge of ``vout_clk``, which is ``smp_clk`` forwarded, with an output delay of
0 to 8 ns into 10 pF.

3. Start-up
===========

After power-up, ``rst_n`` must be held low for at least 80 ns with ``clk`` and
``smp_clk`` running, and ``trst_n`` low for at least 50 ns. After ``rst_n``
rises the chip zero-fills its bitmap, histogram and record memories in about
260 core cycles and then takes video. Processing starts with the third sweep,
once two whole sweeps are in the history. The registers are written through
SPI at any time after the reset. Thresholds, tolerances and the time base
preset should be written while ``CTRL.TRK_EN`` is 0.

4. SPI
======

The SPI port is a mode 0 slave with 24-bit frames. ``spi_sclk`` must stay at
or below one sixteenth of ``clk``, which is 7.34 MHz at 117.5 MHz.
``spi_miso`` is low while ``spi_cs_n`` is high, so several slaves on one
``miso`` line need an external multiplexer.

5. Test
=======

``test_mode`` and ``scan_en`` must be tied low on the board. In scan test the
tester drives ``clk``, ``smp_clk`` and ``tck`` at 25 MHz, in phase during
shift, and pulses only one domain's clock in each capture cycle. The eight scan
inputs are ``vin_data[7:0]`` and the eight scan outputs ``vout_data[7:0]``.
MBIST is run through the TAP's MBIST instruction at the functional clock
rate, and takes about 180 us.
