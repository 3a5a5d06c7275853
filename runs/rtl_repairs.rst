.. ===========================================================================
.. rtl_repairs.rst  Three RTL faults at the ports and their repair
.. ===========================================================================

==========================================
Three RTL faults at the ports and repairs
==========================================

Three faults of the RTL frozen at commit 1d9e9d5 broke rules of the
interface and functional specifications at the chip's ports. Commit
f8b91e5 repairs them, and commit 51c0f76 adds a bench test for each. This
record gives the cause and fix of each and the runs before and after. The
layout that carries the repair is the subject of the release 2.0 records.

1. Causes and fixes
===================

TIME_HI latch. A read of TIME_LO returns ``T[15:0]`` and latches
``T[23:16]`` for the next read of TIME_HI (interface specification,
section 3.2), and a frame that ends early has no effect (section 3.1).
The register file loaded the latch on the read request, which the SPI
port raises at the 8th rising edge of ``spi_sclk``, so a TIME_LO read cut
off after 8 to 23 bits still moved it. The SPI port now also pulses
``reg_rd_end`` at the 24th rising edge of a read frame. The register file
takes ``T[23:16]`` at the request, as before, and moves it into the latch
only at that pulse.

Claim against a stale drop. A slot takes a claim in the cycle in which
``claim_select`` holds it and its record is written one cycle later
(``claim_valid``). The stale scan reads a record, decides two cycles later
and drops in the cycle after the decision. It guarded the read with
``claim_valid`` from the read to the decision, so a claim taken in the
decision cycle was missed, and the drop of the next cycle removed a track
that had just been claimed (functional specification, sections 3.3 and
3.4).

Torn record readout. The readout joined the record word read two cycles
earlier with the slot's live bits 63:54 of the return cycle, with no guard
at all, so a claim or spawn taken in between gave a record that never
existed (interface specification, sections 3.2 and 3.3).

Both faults of the track manager have one cause: a slot changes before its
record is written, while the two users of the record memory decide on a
word read earlier. The association array now gives ``claim_taken`` and
``claim_taken_slot`` in the cycle in which the slot takes a claim, and the
track manager marks a read torn when its slot takes a claim or a spawn
(``spawn_ack``) in the read cycle, the cycle after it or the decision
cycle. A torn stale read drops nothing. A torn readout is not loaded into
REC0 to REC3 and is requested again, and the new read returns the record
as written. A repeat costs three cycles or more. The bound of 16 ``clk``
cycles in the interface specification was not derived again for it. The
register that a host reads next is taken at the 8th rising edge of
``spi_sclk`` of the next frame, more than 112 ``clk`` cycles after the
write's 24th edge, since ``spi_sclk`` stays below one sixteenth of the
``clk`` frequency.

2. Tests
========

The three tests were written from the specifications, not from the
repair, into existing runs (the bench keeps its twelve runs):

==========================  ================  ===================================================
Test                        Run               Check
==========================  ================  ===================================================
Ended TIME_LO reads         ``test=spi``      a whole TIME_LO read, then four reads cut after 8,
                                              9, 16 and 23 bits once ``T`` has passed the next
                                              65,536 words; TIME_HI must give the whole read's
                                              ``T[23:16]``
Claim against stale drop    ``test=tracks``   late pulses of a stale track, aimed at the scan's
                                              phase; the record shows the claim with the slot
                                              valid and counted, or the record before it with
                                              valid clear
Record load against claim   ``test=tracks``   loads of slot 0 at a range of offsets from claims
                                              that clear a miss; the record before the claim
                                              (one miss) or after it (none)
==========================  ================  ===================================================

The runs, with the bench of commit 51c0f76 (Verilator, ``make -f
tb/bench.mk bench``):

==========================  ==============================  ============================
Run                         RTL of cbc4be3                  RTL of f8b91e5
==========================  ==============================  ============================
``test=spi``                fails: TIME_HI ``0x1c``,        passes
                            expected ``0x1B``
``test=tracks``             fails: slot 0 claimed and       passes
                            dropped (REC3 ``0x4100``,
                            TRACKS 0); record load returns
                            last ``0x0dea`` with misses 0
Other ten runs              pass                            pass
==========================  ==============================  ============================

The tests aim each race by holding the sample clock before the pulse, and
they depend on the specified scan period of one record every 8 cycles. A
repair that moved the racy cycle by more than about two cycles could leave
a race unreached. A readout that races a spawn is not tested, since each
attempt would need the track dropped and spawned again.

3. Function checks on the repaired RTL
======================================

``signoff run signoff/irb_chip.toml --only design,bench,coverage,mutants``
on the RTL and bench of commit 51c0f76 passed: design 14 of 14, bench 17
of 17 items, coverage 100% of lines (1,287) and 99.18% of branches (603 of
608, the same five branches as before), and mutants 28 of 30 and 18 of 20
caught. The survivors are mutants 11, 28, 102 and 109, as before the
repair. The sign-off command noted that the twelve runs took 44 s, over
the 40 s that keeps the gate-level and mutant runs short; the new tests
added about 2 s of it. ``make proofs`` passed every proof and failed every
planted fault, with the proof parts written again from the association
array's new ports.
