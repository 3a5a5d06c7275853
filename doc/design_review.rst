.. ===========================================================================
.. design_review.rst  Review findings against the plan and their cover
.. ===========================================================================

=========================================
Lawton-IRB design review record
=========================================

1. Scope
========

The architecture plan was reviewed against the customer's requirements before
design work began, and a second reading of the plan added the cases D1 to D5;
section 5 reviews the association claim path after the layout.
Each finding below gives the failing case, its severity, the fix that the
specification now carries, and the bench run or sign-off run that covers it.
Bench runs are named by their plusargs (``test=review``) as in the bench's
README.

2. Serious findings
===================

The serious findings and their cover are listed below.

=====  ========================================  ==========================================  ====================================
No.    Failing case                              Fix (specification section)                 Covered by
=====  ========================================  ==========================================  ====================================
R1     An on-time pulse wider than the window    Windows close only behind the detector      ``test=review``, wide on-time pulses
       tolerance reached the array after its     horizon, and a claim beats a close (3.3)    that must confirm and blank
       window had closed, so the track never
       confirmed
R2     Windows in the dead time between sweeps   A close counts a miss only if the whole     ``test=review``, long sweep period,
       counted as misses, so tracks seen one     window lay in active cells (3.3)            interferer seen one window in eight
       window in eight were always dropped
R3     The window advanced only on a hit and     A claim re-centres the window on the        ``test=review``, non-integer PRI
       the PRI had no fraction, so a PRI of      measured arrival plus the PRI; the PRI      held for 200 PRIs
       20,833.33 words drifted out of the        is 18.4 fixed point and refined on each
       window                                    hit; a spawn uses the exact difference
                                                 (3.2, 3.6)
R4     The histogram work of a dense burst       The descriptor memory is a queue with a     ``test=workload``, queue filled,
       exceeded the track manager's rate, with   count; four differences above 128; a        drop counter read
       no queue or drop rule                     drop counter (3.5, 3.6)
R5     Two 64-bit record words per slot did      One 64-bit record per slot (3.8)            ``test=tracks``, every slot's record
       not fit the 64x64 memory above 32 slots                                               read through SPI
R6     The predictor counted words but the       One index: a range cell counts words        ``test=review``, ``vin_valid`` low
       bitmap counted valid cells                since the sweep start (2.1)                 at the start of each sweep
R7     The MBIST mode bit reached the macros     Mode and start synchronized, start on a     ``test=mbist``, ``test=resets``
       unsynchronized, and a lone reset could    rising edge with the edge register reset
       start a run                               to one, wrappers sequence ``BIST_EN``
                                                 (6, 7.2)
R8     Memories kept power-up or March C-        Zero fill after reset and after MBIST;      ``test=resets``, ``test=mbist``;
       contents, so the first sweeps blanked     flagging waits for two whole sweeps         gate-level runs from random starts
       on garbage                                (4.1, 4.2)
R9     Short sweeps left bitmap words unread     The next bitmap is cleared at every swap;   ``test=review``, sweeps of 1,000
       and long ones wrapped the cell index      cells at 2,048 and beyond pass              and 2,500 cells
                                                 untouched (2.1, 3.9)
R10    10 pF on every output exceeds every       ``sg13g2_IOPadOut30mA`` with each outside   Sign-off electrical check, both
       output pad's Liberty capacitance limit    pin listed as a macro pin held to its       corners
                                                 tables' range
=====  ========================================  ==========================================  ====================================

3. Minor findings
=================

The minor findings and their cover are listed below.

=====  ========================================  ==========================================  ====================================
No.    Failing case                              Fix (specification section)                 Covered by
=====  ========================================  ==========================================  ====================================
R11    Latency stated as six cycles and five     Exactly five cycles (2.2)                   RTL assertion on every run, latency
                                                                                             script
R12    Unsigned compares fail at the 2^24 wrap   Signed modulo 2^24 compares (2.1)           ``test=review``, wrap crossed with a
       of the time base                                                                      confirmed track (time preset)
R13    Bitmap read and clear on one address      Port B reads once per 16 cells; clearing    Covered with R9
                                                 moved to the swap (2.5, 3.9)
R14    ``spi_miso`` as a clocked output left     SPI pins asynchronous and bounded by        Sign-off constrained and sdc checks,
       1.2 ns for the clock tree                 ``set_max_delay``                           ``test=spi``
R15    The north macro row left only 33 um of    The 256x16 moved to the west end            Floorplan check script in CI
       the core side
R16    West memories needed a 90 degree          R0 and MX only, laid against the rows       Floorplan check script in CI
       rotation
R17    The test bypass multiplexer before the    Both multiplexers counted in the budget     Placed timing at the slow corner
       SRAM read register was not counted        (8)
R18    Throughput defined on a FIFO that is      Measured at a 58.75 MHz sample clock        ``test=throughput``
       never non-empty at 50 MHz
R19    Falling-edge TAP flip-flops behind        Falling-edge flip-flops at the head of      Scan shift simulation on the final
       rising-edge ones shift one bit short      one chain (7.1)                             netlist
=====  ========================================  ==========================================  ====================================

4. Second reading
=================

The cases of the second reading are listed below.

=====  ========================================  ==========================================  ====================================
No.    Failing case                              Fix (specification section)                 Covered by
=====  ========================================  ==========================================  ====================================
D1     The descriptor of a 40-word pulse was     The horizon also holds at the arrival of    ``test=review``, window 996 to 1004
       still in the first association stage      every descriptor that has not completed     and a pulse over words 1000 to 1039
       when the run's end let the horizon jump   its claim stage (3.3)
       and close its window
D2     A track whose windows lie across the      Stale drop after ``STALE * 256`` words      ``test=review``, stale track dropped
       end of the active cells never counts a    without a claim, below 2^23 (3.4)
       miss and is never dropped
D3     A full queue overwrote the oldest         Descriptors are discarded from 240          ``test=workload``
       unprocessed entry, and later              unprocessed entries on, keeping the 16
       differences used the newest entries       behind the processing pointer (3.5)
D4     At an SPI clock of one eighth of the      The SPI clock is limited to one sixteenth   ``test=spi`` at the fastest SPI clock
       core clock, read data could reach the     of the core clock (interface 3.1)
       pin after the master samples it
D5     In capture, paths between domains had     One domain's clock is pulsed in each        Capture constraints; the scan
       only the hold uncertainty against         capture cycle (5.1)                         capture patterns are not built yet
       tester channel skew
=====  ========================================  ==========================================  ====================================

5. Architecture review of the claim path
========================================

Three builds with different fixes left the same endpoints short of the
period at the slow corner: the histogram memory in the east band (flow
variant ``fpw``, -0.424 ns in sign-off), the clock latency balance
(``fpwl``, -0.37 ns on a scratch timing of the final database) and the
clock tree of ``sg13g2_buf_8`` (``chip``, -0.251 ns on the claim path by
the same scratch timing). On each, the misses are the association claim
path: a slot's window compare, the pick of the lowest matching slot over
24, and the 24-way select of the picked slot's ``pri`` and error into the
registers ``claimed_pri`` and ``claimed_error``, all in stage 1; in stage 2
the sum ``claimed_pri + 4 * claimed_error`` goes to every slot
(run records *Association claim path at placement*, *Latency of the
register trees against the gated trees*, *make signoff from a clean
checkout, flow variant chip*). The
select in stage 1 waits for the pick, so the pick and the select stand in
one cycle.

The change reviewed here moves the sum into each slot, where the
specification's claim update (section 3.3) already keeps the error next
to the window compare:

- each slot registers its own error at the compare, without the pick; the
  error counts only in the cycle in which the slot's claim is written,
  since the claim is the registered pick of the compare cycle;
- each slot forms its own ``pri + 4 * err`` and writes ``pri`` from it at a
  claim;
- the array selects the claimed slot's sum in stage 2 by the registered
  pick, for the claim record, and ``claimed_pri``, ``claimed_error`` and
  the stage-1 select go.

The behaviour at the ports is meant to stay as it is. The evidence so
far, from a trial of the change outside the frozen RTL (flow variant
``claim``, on the flow of commit ccf0962):

==================================  ========================  ========================
Point                               Frozen RTL (1d9e9d5)      Change
==================================  ========================  ========================
Chip bench (``make bench``)         12 of 12 runs pass        12 of 12 runs pass
Equivalence of the array            n/a                       property-directed proof of
                                                              the port behaviour: passes
                                                              at 2 and 3 slots, undecided
                                                              after 40 min at 24; a
                                                              planted fault fails at
                                                              step 4
Logic cells                         37,410                    38,372
Placement, func slow                -0.058 ns (``fpw``)       +0.021 ns
Clock tree, func slow               +0.016 ns (``chip``)      +0.161 ns
First global route                  no overflow, 5,961,499    56 overflows (16
                                    um                        horizontal at worst),
                                                              6,461,474 um, stopped
                                                              (GRT-0116)
==================================  ========================  ========================

The overflow sits along the pin edge of the priority memory (x 1,764 to
2,080 um, y 1,137 to 1,260 um), in cells of capacity 5 used 21 times by the
memory's data and BIST nets and the logic beside them. The change is not
taken: it needs a global route without overflow (for example room kept
free along that pin edge), a full layout, a proof of equivalence at 24
slots or a bench that compares the two arrays claim by claim, and an
entry in the run table. Until then the RTL stays frozen at 1d9e9d5 and
the claim path is the one open setup item.
