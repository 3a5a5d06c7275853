.. ===========================================================================
.. spec.rst  Lawton-IRB functional and physical specification
.. ===========================================================================

=============================================================
Lawton-IRB interference pulse predictor and blanker
=============================================================

1. Design
=========

Lawton-IRB removes asynchronous interference pulses from the pulse-compressed
video of a solid-state X-band radar. Other vessels' radars appear in that video
as pulse trains that are not locked to the own sweep. The chip flags range
cells that stand out against the same cell of the two previous sweeps, learns
the pulse repetition interval (PRI) of each interferer, predicts where its next
pulses fall in the next sweep, and replaces flagged and predicted cells with
the mean of the two previous sweeps.

Video arrives on a forwarded sample clock (``smp_clk``, up to 50 MHz), crosses
into the 117.5 MHz core clock (``clk``) through an asynchronous FIFO, passes a
fixed six-stage pipeline, and leaves through a second FIFO, retimed to the
sample clock and forwarded with it as ``vout_clk``. A register port on SPI sets
thresholds and tolerances and reads status and track records. A JTAG TAP
controls scan and the memory built-in self-test (MBIST).

The chip is one flat level, ``irb_chip``, in IHP SG13G2. It contains the core
``irb_core``, ten SRAM macros and a ring of 72 pads. The ports, the register
map and the test data registers are specified in the interface specification.

2. Video path
=============

2.1 Words, time base and range cells
------------------------------------

The input stage registers a word on every rising edge of ``smp_clk`` and
writes it into the input FIFO on the next edge, while the FIFO's write side is
out of reset. During a gap in ``smp_clk`` the last word sampled therefore
waits in the input stage. A word holds ``vin_data``, ``vin_sos`` and
``vin_valid``. The core reads at most one word every two core cycles, which
gives 58.75 MS/s against an input of at most 50 MS/s.

The time base ``T`` is a 24-bit count of words read from the input FIFO, valid
or not. It is cleared by the core's functional reset and loaded by a write of
``TIME_HI``. The first word read after the reset has ``T`` 0, and the first
word read after a ``TIME_HI`` write has the written value. Every compare and
every difference of two times is taken modulo 2^24 and read as a signed
number, so a compare is correct while the two times lie less than 2^23 words
apart.

The range cell ``r`` of a word is the number of words since the last word with
``sos`` set, so the ``sos`` word is cell 0. ``r`` saturates at 2048. Words
before the first ``sos`` after a reset have no cell. A word is an *active
cell* when all of the following hold: it has a cell below 2048, ``vin_valid``
is set, and the history is ready (section 4.2). Every word with a cell below
2048 and ``vin_valid`` set is written into the history as it arrives, also
before the history is ready. Only active cells are flagged or blanked. Every
other word passes through unchanged.

The sweep period ``P`` is the difference of the times of the last two ``sos``
words.

2.2 Pipeline
------------

The video path is a fixed pipeline without stalls. Its stages, counted in core
cycles from the input FIFO read, are given below.

=====  =====================================================================
Cycle  Action
=====  =====================================================================
0      Input FIFO read, word registered, ``T`` assigned
1      Cell index, history read of both previous sweeps, current-sweep write,
       bitmap read on port B when ``r`` is a multiple of 16
2      SRAM read data captured in the wrappers' read-data registers
3      Difference against both previous sweeps, outlier flag, mean
4      Blanking select
5      Output FIFO write
=====  =====================================================================

The output FIFO write comes exactly five core cycles after the read. An
assertion in the RTL checks this on every word, and the latency script
reports the figure from the final netlist's simulation.

2.3 Sweep history
-----------------

Three sweep slots hold 2,048 cells each. Slot ``k`` uses memories ``2k`` and
``2k+1`` (``u_hist.u_mem0`` to ``u_mem5``). Cell ``r`` lies in memory
``2k + r[10]``, word ``r[9:1]``, half ``r[0]`` (bits 15:0 for an even cell).
The current sweep is written into its slot with a 16-bit bit mask. The two
previous sweeps are read from the other two slots in the same cycle, so no
memory sees more than one access per cycle.

The current slot advances by one, modulo 3, at every ``sos`` word. The slot
written one ``sos`` earlier becomes previous sweep 1 (``p1``), the one before
it previous sweep 2 (``p2``).

2.4 Detector
------------

An active cell with sample ``x`` is flagged when the detector is enabled
(``CTRL.DET_EN``) and ``x > p1 + THRESH`` and ``x > p2 + THRESH``, with the
sums taken at 17 bits. The mean is ``m = (p1 + p2) >> 1``.

A run is a sequence of flagged words without a gap. A run ends at the first
word that is not flagged, before a ``sos`` word, or with its 255th word. A
flagged ``sos`` word, or a flagged word after a run that ended at 255 words,
starts a new run. When a run ends, the detector emits a pulse descriptor:

===========  ======  ==================================================
Field        Bits    Content
===========  ======  ==================================================
arrival      24      ``T`` of the run's first word
width        8       number of words in the run (1 to 255)
peak         16      largest sample of the run
===========  ======  ==================================================

Two descriptors are at least two words apart, so at least four core cycles.
The association array accepts one descriptor at most every two cycles, and an
assertion in the RTL holds this issue rule.

2.5 Blanker
-----------

An active cell is blanked when it is flagged and ``CTRL.BLANK_EN`` is set, or
when its bit in the current bitmap is set and ``CTRL.PRED_EN`` is set. A
blanked cell's sample is replaced with ``m``. ``sos`` and ``vin_valid`` are
passed unchanged.

The bitmap word of cell ``r`` is read on port B when ``r[3:0]`` is 0 and is
held for the 16 cells that follow. Bit ``r[3:0]`` of the held word is the
cell's bit. A sweep that starts at a cell other than a multiple of 16 cannot
happen, because a ``sos`` word is cell 0.

2.6 Output
----------

The output stage reads the output FIFO on ``smp_clk``. After a reset it waits
until the FIFO holds four words, then reads one word on every ``smp_clk`` edge
and drives ``vout_data``, ``vout_sos`` and ``vout_valid`` from registers. If
it finds the FIFO empty, it drives a word of zeros with ``vout_valid`` low,
sets the sticky underflow flag and waits again for four words. ``vout_clk`` is
``smp_clk`` forwarded through an output pad.

3. Track processing
===================

3.1 Track slots
---------------

The association array holds ``N_SLOTS`` track slots in flip-flops. Each slot
holds the fields below.

==========  ======  ======================================================
Field       Bits    Content
==========  ======  ======================================================
valid       1       slot holds a track
confirmed   1       hit count has reached ``TRK_CFG.CONFIRM``
centre      28      predicted arrival, 24.4 fixed point
pri         22      PRI in words, 18.4 fixed point
hits        4       claims since spawn, saturating at 15
misses      4       consecutive observed misses
width       8       width of the last claimed or spawning descriptor
single      1       window is one PRI after the last claim or spawn
seen        1       the window's first word has passed the detector
dirty       1       a word inside the window was not an active cell
==========  ======  ======================================================

The window of a slot covers the words from ``s = c - WIN_TOL`` to
``e = c + WIN_TOL`` inclusive, where ``c`` is the integer part of the centre.
``WIN_TOL`` may only be changed while no slot is valid.

3.2 Association
---------------

Association takes two registered stages. In the first stage the descriptor's
arrival ``t`` is compared with every valid slot's window, and a slot matches
when ``|t - c| <= WIN_TOL`` (signed modulo 2^24). In the second stage the
lowest matching slot that is still valid claims the descriptor. A descriptor
that matches no slot is passed to the track manager.

A claim with the error ``err = t - c`` updates the slot as follows:

- ``pri`` becomes ``pri + err * 4`` (a quarter of the error, in units of 1/16
  word) when ``single`` is set, and is unchanged otherwise;
- ``centre`` becomes ``t + pri``, using the updated ``pri``;
- ``hits`` counts up, ``misses`` is cleared, ``width`` takes the descriptor's
  width, ``single`` is set, ``seen`` and ``dirty`` are cleared;
- ``confirmed`` is set once ``hits`` reaches ``TRK_CFG.CONFIRM``.

The claim is written at the end of the second stage. The next descriptor's
first stage begins at least two cycles after the first stage of this one, so
it sees the updated window.

3.3 Horizon and window close
----------------------------

The detector horizon ``H`` is the oldest of these times: the first word of the
run that is still open, the arrival of every descriptor that has been emitted
but has not completed the second association stage, and the time of the word
now in cycle 3. A window is closed when ``e < H - 2``. Until the descriptor of
a run has completed its claim stage, ``H`` therefore stays at or before the
run's first word, and a descriptor that could still claim a window always
reaches the array before that window is closed.

A claim takes priority over a close on the same slot in the same cycle. When a
window closes, the slot's centre advances by ``pri``, ``single`` is cleared,
and ``seen`` and ``dirty`` are cleared. The close counts a miss only if
``seen`` is set and ``dirty`` is clear, which means the whole window lay in
active cells. When ``misses`` reaches ``TRK_CFG.DROP``, the slot is dropped.
Only ``valid`` is cleared, so the record still shows the other fields.
``TRK_CFG.CONFIRM`` and ``TRK_CFG.DROP`` of 0 act as 1, and ``misses``
saturates at 15. A window that lay partly or wholly outside active cells
advances without a miss.

Every slot computes its own claim and close updates, so any number of windows
close in the same cycle, also beside a claim or a spawn on other slots. A
close comes two to three cycles after its window passes ``H - 2``. A window
that lies more than one PRI behind advances by one PRI every second cycle.
A spawn waits in the cycle in which a claim is written and in the cycle after
it, but not for a close. A stale drop on a slot that is claimed in the same
cycle is not taken.

``seen`` and ``dirty`` are updated on every word in cycle 3. When the word's
time equals ``s``, ``seen`` is set and ``dirty`` takes the inverse of the
word's active flag. For the words after ``s`` up to and including ``e``,
``dirty`` is set by any word that is not an active cell. A window whose start
was already past when it was set is never seen, so it never counts a miss.

3.4 Stale tracks
----------------

A track whose last claim or spawn lies more than ``STALE * 256`` words in the
past (strictly more, measured from that descriptor's arrival) is dropped.
The limit stays below 2^23 words. The track manager reads one record every 8
cycles in turn, so a stale drop can come up to 512 cycles late. This drops
tracks whose
windows fall outside the active cells for good, for example an interferer that
was switched off beyond cell 2047, or one whose PRI drifts its windows into
the dead time between sweeps.

3.5 Descriptor queue
--------------------

The track manager keeps unmatched descriptors in the 256x48 descriptor memory
(``u_trk.u_desc_mem``). The word is arrival in bits 23:0, width in bits 31:24
and peak in bits 47:32. The memory is both the history of recent unmatched
descriptors and the queue of those still to be processed, with a write
pointer, a processing pointer and the count of unprocessed entries.

A new unmatched descriptor is written at the write pointer unless the count
is 240 or more. In that case it is discarded, the drop counter counts it and
``STATUS.QUEUE_DROP`` is set. The limit of 240 keeps the 16 processed entries
behind the processing pointer intact, so no entry is overwritten while a later
one still needs it.

3.6 PRI histogram and spawn
---------------------------

For each queued descriptor at the processing pointer, the track manager forms
the arrival differences to up to ``n`` earlier entries, nearest first, where
``n`` is 16 when the count is at most 128 when processing starts and 4
otherwise. Only entries written since the last functional reset take part. A
difference ``d`` is used when it is positive and below 2^23, and its bin
``b = d >> HIST_CFG.SHIFT`` lies from ``HIST_CFG.MIN_BIN`` to 255.

Each used difference increments its bin of the 256x16 histogram memory
(``u_trk.u_pri_mem``), saturating at 65,535. The count that selects ``n`` is
taken with the descriptor being processed included. When the new count is at
least ``SPAWN_THR`` and ``CTRL.TRK_EN`` is set, the bin is cleared and a track is
spawned in the lowest free slot with these values: ``pri = d`` (fraction 0),
``centre = t + d`` where ``t`` is the arrival of the descriptor being
processed, ``width`` from that descriptor, ``hits`` and ``misses`` 0,
``single`` set, and ``confirmed``, ``seen`` and ``dirty`` clear. If no slot is free, the spawn is skipped, the skip counter
counts it and ``STATUS.SPAWN_SKIP`` is set; the bin is cleared all the same.
The remaining differences of the descriptor are then processed as usual.

A difference can span several pulses of one interferer or join the pulses of
two interferers. A slot can therefore also follow a multiple of an
interferer's PRI, or the spacing of two interferers' pulses, so with many
interferers fewer than ``N_SLOTS`` of them are tracked at once.

Each bin update is a read and a write of the single-port memory, and an idle
cycle follows each descriptor, so a descriptor takes ``2n + 8`` core cycles,
which is 40 with 16 differences and 16 with four. A PRI above 2^18 words
keeps its low 18 integer bits, so ``SHIFT`` above 10 is of no use.

3.7 Histogram decay
-------------------

A decay pass halves all 256 bins. The decay point of a sweep is its word at
cell 2048 or the next ``sos`` word, whichever comes first. The first ``sos``
word after the functional reset is no decay point. A decay point starts a
pass when ``DECAY`` is not 0, no pass is waiting or running, and at least
``DECAY`` ``sos`` words have arrived since the functional reset or since the
decay point of the last pass, that point included. The pass waits until every
descriptor that arrived before its decay point has been processed, and
descriptors that arrive later wait in the queue until the pass ends. The pass
takes 515 core cycles.

3.8 Track records
-----------------

Each slot ``i`` has one 64-bit record word at address ``i`` of the 64x64
record memory (``u_trk.u_rec_mem``), so up to 64 slots fit. The record is
written at every claim and spawn, and is read through ``REC_SEL`` and
``REC0`` to ``REC3``.

=======  ======  ===========================================================
Bits     Field   Content
=======  ======  ===========================================================
23:0     last    arrival of the last claimed or spawning descriptor
45:24    pri     PRI after that claim or spawn, 18.4 fixed point
53:46    width   width of that descriptor
57:54    hits    current hit count (from the slot at readout)
61:58    misses  current miss count (from the slot at readout)
62       conf    current confirmed flag (from the slot at readout)
63       valid   current valid flag (from the slot at readout)
=======  ======  ===========================================================

Bits 63:54 are taken from the slot's flip-flops at readout, because closes and
drops change them without a record write. The peak of a pulse is kept in the
descriptor memory only, since the record word has no room for it beside the
18.4 PRI.

3.9 Predictor
-------------

The two halves of the two-port 256x16 bitmap memory (``u_pred.u_bitmap_mem``)
hold the current and the next bitmap, 2,048 bits each. Half ``h`` holds cell
``r`` at word ``h*128 + r[10:4]``, bit ``r[3:0]``.

At every ``sos`` word the halves swap: the next bitmap becomes the current one,
and the blanker reads it through port B during the sweep. The predictor then
clears the new next bitmap through port A (128 writes of zero) and walks the
slots from 0 to ``N_SLOTS - 1``. For each valid and confirmed slot it marks
the predicted pulses of the next sweep, which starts at ``Tn = Ts + P``, where
``Ts`` is the time of the ``sos`` word just seen. In integer words, with
``a`` the centre and ``p`` the PRI in 24.4 and 18.4 fixed point:

.. code-block:: text

   while (int(a) + width + GUARD - Tn) < 0 :  a = a + p
   while (int(a) - GUARD - Tn) < 2048 :
       mark cells int(a) - Tn - GUARD ... int(a) - Tn + width - 1 + GUARD, clipped to 0..2047
       a = a + p

All differences are signed modulo 2^24. Each mark is written with one port-A
write per bitmap word that it touches, with the touched bits as the bit mask.
A ``GUARD`` write applies to the marks written after it, also in the middle
of a walk.

The predictor reads a slot when its turn comes, which is some hundred cycles
after the ``sos`` word. A claim, spawn or drop on that slot in between is
therefore seen by the predictor. If the predictor has not finished when the
next ``sos`` word arrives, it stops, sets ``STATUS.PRED_LATE`` and starts over
with the new sweep.

4. Initialization and operating modes
=====================================

4.1 Memory fill
---------------

After the functional reset ends, the bitmap, histogram and record memories are
written with zeros, 256 cycles in all. The input FIFO's write side is held in
reset until the fill ends, so words that arrive before then are lost. The
fill also runs when MBIST mode ends, because the functional units are held in
reset during MBIST. ``STATUS.INIT_DONE`` shows the end of the fill.

4.2 History ready
-----------------

Flagging, blanking and descriptors stay off until the history holds two whole
sweeps, which is when the third ``sos`` word after the fill arrives.
``STATUS.HIST_READY`` shows this. Until then the video passes unchanged.

4.3 Modes
---------

The operating modes are set by the ``test_mode`` and ``scan_en`` pins and by
the TAP's MBIST mode bit.

=========  =========================================  =========================
Mode       Setting                                    Purpose
=========  =========================================  =========================
func       ``test_mode`` 0, ``scan_en`` 0, MBIST 0    Normal operation
jtag       ``test_mode`` 0, ``scan_en`` 0             TAP access at 20 MHz
mbist      ``test_mode`` 0, ``scan_en`` 0, MBIST 1    March C- at 117.5 MHz
shift      ``test_mode`` 1, ``scan_en`` 1             Scan shift at 25 MHz
capture    ``test_mode`` 1, ``scan_en`` 0             Scan capture at 25 MHz
=========  =========================================  =========================

5. Clocks and resets
====================

5.1 Clocks
----------

The clocks and their periods in each mode are given below.

============  ===========================  ===========  ===========  =================
Clock         Source                       func, jtag   mbist        shift, capture
============  ===========================  ===========  ===========  =================
``clk``       south pad                    8.51 ns      8.51 ns      40 ns
``smp_clk``   west pad                     20 ns        20 ns        40 ns
``vout_clk``  east pad, forwarded smp_clk  20 ns        20 ns        40 ns
``tck``       north pad                    50 ns        50 ns        40 ns
============  ===========================  ===========  ===========  =================

In the functional modes the three source clocks are asynchronous to one
another. In scan the tester drives all three at 25 MHz in phase during shift,
and pulses only one domain's clock in each capture cycle, so no path between
domains is captured in the cycle that launches it.

5.2 Resets
----------

``rst_n`` is asserted asynchronously and released through a two-flip-flop
synchronizer in each of the ``clk`` and ``smp_clk`` domains. ``trst_n`` resets
the TAP alone. In test mode the synchronizers are bypassed and the pins drive
the resets directly. The effect of each reset and its minimum length are given
in the interface specification, section 6.

6. Clock domain crossings
=========================

Every crossing uses one of the schemes below.

=================================  ==========================  =================================
Signal                             From, to                    Scheme
=================================  ==========================  =================================
Input FIFO pointers                ``smp_clk``, ``clk``        Gray code, two-flop synchronizer
Input FIFO words                   ``smp_clk``, ``clk``        Qualified by the synchronized
                                                               write pointer
Output FIFO pointers and words     ``clk``, ``smp_clk``        As for the input FIFO
Fill done (write-side hold)        ``clk``, ``smp_clk``        Two-flop synchronizer
Overflow and underflow flags       ``smp_clk``, ``clk``        Two-flop synchronizer, sticky
``spi_sclk``, ``spi_cs_n``,        pins, ``clk``               Two-flop synchronizer, edge
``spi_mosi``                                                   detect on ``clk``
MBIST mode and start               ``tck``, ``clk``            Two-flop synchronizer each
MBIST done                         ``clk``, ``tck``            Two-flop synchronizer
MBIST pass and fail bits           ``clk``, ``tck``            Qualified by synchronized done
``rst_n`` release                  pin, ``clk`` and            Reset synchronizer
                                   ``smp_clk``
=================================  ==========================  =================================

The MBIST engine starts on a rising edge of the synchronized start level while
the synchronized mode bit is set. The register that detects the edge resets to
one, so a reset of either side alone cannot start a run.

7. Test
=======

7.1 Scan
--------

Every flip-flop of the three domains is on one of eight scan chains, except
the TAP's SCAN_CTRL register, which holds the test configuration through scan
and is updated only while ``test_mode`` is low. While ``test_mode`` is high,
``vin_data[7:0]`` are the scan inputs and ``vout_data[7:0]`` the scan
outputs. The chains are stitched after global placement in placement order,
from the west pads to the east pads, and no chain is more than two flip-flops
longer than another. A lockup latch (``sg13g2_dllrq_1``) stands at every point
where a chain passes from one clock domain to another. The TAP's
falling-edge flip-flops stand at the head of one chain, right after its scan
input, and no chain ends on a synchronizer's first stage.

Clock gates are ``sg13g2_slgcp_1`` cells inserted in synthesis, with their
test enable on ``scan_en``. In test mode a bypass multiplexer before each SRAM
read-data register selects the macro's data input instead of its output, so no
unknown value from a memory enters a chain.

7.2 MBIST
---------

MBIST runs March C- on all ten macros at once at 117.5 MHz, through their BIST
ports. The elements are, over each macro's addresses:

.. code-block:: text

   up(w0)  up(r0,w1)  up(r1,w0)  down(r0,w1)  down(r1,w0)  up(r0)

A 0 is a word of zeros and a 1 a word of ones. The engine steps one address
counter from 0 to 511 and back; a macro takes part only at addresses below
its depth. The whole March runs twice. In the first pass the two-port macro
writes through port A and reads through port B, and in the second the roles
swap; the single-port macros repeat the same March. A run takes about 20,500
core cycles.

Each read is compared in the macro's wrapper two cycles after it is issued,
against the data in the wrapper's read-data register. A mismatch sets that
macro's fail bit. When both passes end, done is set, and pass is set if no
fail bit is set. The result is read through the TAP's MBIST register.

While the MBIST mode bit is set, the functional units are held in reset, and
each wrapper hands its macro to the BIST port. A wrapper changes the macro's
``*_BIST_EN`` on a ``clk`` edge, with ``*_MEN`` and ``*_BIST_MEN`` low for one
cycle before and one cycle after the change, as the macro datasheets require.
``*_BIST_CLK`` is tied to the same net as ``*_CLK`` and ``*_DLY`` to 1.

7.3 TAP
-------

The TAP implements the IEEE 1149.1 state machine with a 4-bit instruction
register. It has no boundary-scan register. The instructions and data
registers are given in the interface specification, section 5.

8. Memories
===========

The ten macros are the kit's BIST variants. Each sits behind a wrapper that
ties ``*_DLY`` to 1, holds the read-data register with its test bypass, and
moves the macro between its functional and BIST ports.

===================================  ====================================  ==============================
Instance                             Macro                                 Use
===================================  ====================================  ==============================
``u_hist.u_mem0`` to ``u_mem5``      ``RM_IHPSG13_1P_512x32_c2_bm_bist``   Sweep history, three sweeps
``u_trk.u_desc_mem``                 ``RM_IHPSG13_1P_256x48_c2_bm_bist``   Descriptor queue and history
``u_trk.u_rec_mem``                  ``RM_IHPSG13_1P_64x64_c2_bm_bist``    Track records
``u_trk.u_pri_mem``                  ``RM_IHPSG13_1P_256x16_c2_bm_bist``   PRI histogram
``u_pred.u_bitmap_mem``              ``RM_IHPSG13_2P_256x16_c2_bm_bist``   Current and next bitmaps
===================================  ====================================  ==============================

The 512x32 read path takes 6.4 ns of the 8.51 ns period at the slow corner, so
every read-data register is placed at its macro's pins and only the test
bypass multiplexer and the scan multiplexer stand before it.

9. Floorplan and power
======================

9.1 Outline
-----------

The die is square and core-limited. Utilization is taken as standard cells
and macros, fill and decap excluded, over the core area less the keep-out.
The target of 53% holds from the clock tree on, so the floorplan script sizes
the core for the cell area that the clock tree and hold repair leave, which
was 1.16 times the placed area in the first clocked run. The core side is the
larger of that side and the least side that holds the macro rows. The
derivation for ``N_SLOTS`` 24 is given below (floorplan script on the
synthesis of commit 9816b63).

=======================================  ==================
Item                                     Value
=======================================  ==================
Macro area, ten SRAMs                    685,306 um2
Standard cells after synthesis           539,425 um2
Standard cells after the scan swap       611,449 um2
Growth to placement                      1.09
Growth from placement to the clock tree  1.16
Core side for 53% with the clock tree    1,682.4 um
Least core side for the macro rows       1,646.1 um
Core, whole rows and sites               1,685.76 x 1,685.88 um
Keep-out, one sixth of the core width    280.96 um square
Pad ring space on each side              362.88 um
Die                                      2,412 um square
Utilization planned at placement         48.9%
Utilization at placement                 49.05%
Utilization planned with the clock tree  52.8%
=======================================  ==================

The ring space holds the seal ring, the 70 um bond pads, the 180 um pad
cells and the core ring. An edge takes up to 25 pad cells between its 180 um
corners at the 80 um pad width, and the busiest edges hold 21.

The outline was fixed at RTL freeze (commit 1d9e9d5) and never grows after
it. Its sides are given below, and sign-off holds the die to them as goals.

===========================  ==========================
Item                         Value
===========================  ==========================
Die                          2,412.00 x 2,412.00 um
Die area                     5.818 mm2
Core                         1,685.76 x 1,685.88 um
Keep-out, southeast corner   280.96 x 280.96 um
===========================  ==========================

9.2 Macros
----------

The six history memories form two rows of three along the north and south
core edges, R0 on the north side and MX on the south side, so that every
macro's pins face the middle band and no macro is turned by 90 degrees. The
south row ends west of the keep-out. The descriptor memory and the bitmap
memory lie below the north row at its west and east ends, and the record
memory above the south row at its west end. The histogram memory stands in
the east band between the rows' ends and the core edge, its middle at the
core's half height, so that the south row's east 556 um face the middle
band with no macro between. Macros keep 40 um channels between them, 60 um
in front of their pin edges, and 10 um halos.

9.3 Power grid
--------------

The core ring is on TopMetal1 and TopMetal2, 10 um wide with 6 um between
rings, and is joined to the core supply pads. The grid has the layers given
below.

==========  ========  =========  ============================================
Layer       Width     Pitch      Use
==========  ========  =========  ============================================
Metal1      0.44 um   row        Cell rails
Metal5      1.6 um    37.8 um    Straps over the cells
Metal5      2.0 um    15.0 um    Straps over each SRAM, to its Metal4 pins
TopMetal1   6.0 um    50.4 um    Straps
TopMetal2   10.0 um   100.8 um   Straps, 40.4 um apart, beyond rule TM2.bR
==========  ========  =========  ============================================

Signals route on Metal2 to Metal5, and no wire lies above TopMetal2.

9.4 Seal ring and fill
----------------------

The kit's seal ring is placed in the outer 70 um of the die, which the pad
ring leaves free. Fill is drawn into the top cell in tiles, away from the
pad ring, the bond pads and the seal ring. Activ squares with GatPoly bars
fill the free area outside the cells, and Metal1 to Metal5 take squares of two
sizes outside every drawn shape, with 0.3 um of space to it. The core rows
hold filler cells without decap.

10. Timing budget
=================

The targets are taken at the slow corner (1.08 V, 125 C), hold also at the
fast corner, with 5% derates early and late on cells and nets. The setup
uncertainty is 0.26 ns on ``clk`` and 0.6 ns on ``smp_clk``, ``vout_clk`` and
``tck``, and the hold uncertainty 0.05 ns. Video in has an input delay of 0
to 9 ns against ``smp_clk`` at its pad, and video out an output delay of 0 to
8 ns against ``vout_clk`` at its pad, into 10 pF. The other clocked ports
have a quarter of their clock's period outside the chip. The SPI pins and
the resets are asynchronous and bounded by ``set_max_delay`` of one core
period, as is every crossing between clocks.

The paths that set the clock are the SRAM read registers, the association
array's first stage (the arrival compared with every window, the lowest
match picked, and that slot's PRI and error selected), its second stage
(each slot's three-operand add for the claim or close), and the histogram
read-modify-write. A scan flip-flop costs about 0.18 ns on each path.
