.. ===========================================================================
.. mutants.rst  Bench checks and proofs for the surviving mutants
.. ===========================================================================

==========================================
Bench checks for the surviving mutants
==========================================

1. Before
=========

The sign-off run of the release layout (``/var/cache/irb_clean4/signoff``,
release 1.1) caught 26 of 30 mutants of the ``all`` draw and 15 of 20 of the
``control`` draw. The nine survivors are listed below.

======  ==========================  ==================================================
Mutant  Place                       Change
======  ==========================  ==================================================
4       ``rtl/irb_mbist.sv:180``    ``u_core.u_mbist.pass`` is never reset
9       ``rtl/irb_sram_512x32.sv``  ``clk`` inverted at pin ``A_BIST_CLK`` of
        line 62                     ``u_core.u_hist.u_mem2.u_ram``
11      ``rtl/irb_core.sv:435``     ``u_core.stage2_sos`` is never reset
28      ``rtl/irb_slot.sv:137``     bit 0 of ``~claim_error[7:0]`` stuck at 0 in
                                    ``low_carry`` of slot 18
94      ``rtl/irb_assoc.sv:427``    ``claim_active`` inverted as the load condition
                                    of ``u_core.u_assoc.claim_arrival``
96      ``rtl/irb_vout.sv:68``      ``write_count_next[3]`` inverted where
                                    ``u_core.u_vout.write_count`` loads
97      ``rtl/irb_slot.sv:183``     ``start_hit`` of slot 19 inverted
102     ``rtl/irb_pred.sv:102``     ``span == 9'd0`` stuck at 0 in
                                    ``u_core.u_pred.empty_mark``
109     ``rtl/irb_slot.sv:216``     ``!drop`` stuck at 1 in ``valid`` of slot 3
======  ==========================  ==================================================

The work was done in two rounds. The first added checks for mutants 4, 9 and
96 and showed 11 and 102 equivalent. The second moved those proofs into the
repository, added two generated cases for mutants 94 and 97, and looked
again at 28 and 109.

2. New checks
=============

Every check below is written from the specification and passes on the
design. Each was seen to fail on its mutant, first in a scratch bench built
from the sign-off tool's ``mutated.v`` and run with ``+signoff_mutant=N``,
and then in the confirming sign-off run of section 5. The lines that the
failing runs printed are given below.

2.1 Mutant 4: MBIST result and rst_n
------------------------------------

This is a new part at the end of ``test=resets``. ``rst_n``
clears the MBIST result (interface section 6), and the TAP takes PASS and
FAIL one ``tck`` cycle after its synchronized DONE rises (section 5.2). The
run ends an MBIST run while ``tck`` is stopped in Run-Test/Idle, restarts
``tck`` and lets ``rst_n`` fall between the second and the third rising edge,
so the TAP takes the result after ``rst_n`` has cleared it. The capture on
the fourth edge must read DONE set with PASS and FAIL 0.

.. code-block:: text

   ERROR at 266430.58 ns: MBIST capture after rst_n fell: PASS and FAIL must read the cleared result 0, seen 0x000f on tdo

2.2 Mutant 9: BIST clock rule
-----------------------------

This is a check in ``tb/models/sram_model.v``. Section 7.2 of the
specification ties ``*_BIST_CLK`` to the net of ``*_CLK``, so each falling
edge of ``CLK`` compares the last rising edges of the two pins, which must lie
within 1 ns. It fails in every run.

.. code-block:: text

   %Error: sram_model.v:175: Assertion failed in irb_chip_tb.dut.u_core.u_hist.u_mem2.u_ram.u_array.port[0]: sram irb_chip_tb.dut.u_core.u_hist.u_mem2.u_ram.u_array.port[0]: BIST_CLK rose -3.149 ns from CLK, the two are not one net

2.3 Mutant 96: output latency
-----------------------------

Every case replay checks that the first word of a case leaves ``vout`` 10.5
to 12.5 sample clocks after it entered (interface section 2, specification
section 2.6). Every case reads 11.5 on the design. The mutant's level count
starts the output on two buffered words, two clocks early.

.. code-block:: text

   ERROR at 478699.16 ns: case throughput: the first word left vout 9.5 sample clocks after it entered, expected 10.5 to 12.5

2.4 Mutant 94: arrival of the last claim
----------------------------------------

The mutant loads ``claim_arrival`` when no claim is active, so the record
field ``last`` holds the arrival of the descriptor before the claimed one
(specification section 3.8). Only ``REC0`` shows it in a short case, and
``REC0`` was in no check list, because the generator kept only checks that
hold for up to 8,192 idle words before the stream.

The replay is exact, though. The input pad register keeps its last word
while the sample clock is stopped and hands it to the FIFO on the first edge
after the restart, so the chip reads exactly one idle word at the TIME preset
and the first stream word after it. A first try without the idle word
expected every ``REC0`` one lower than the design gave, which is how the idle
word was found. The generator now takes ``exact_time`` for a case, and the model of
such a case reads one idle word before its stream. The tracks case uses it
and checks ``REC0`` and ``REC1`` of its three used slots, within the existing
``test=tracks,case=tracks:slots`` run. All other cases regenerate unchanged.

.. code-block:: text

   ERROR at 848467.09 ns: case tracks, check line 19: register 0x19 expected 0x54f3, seen 0x54e7 on spi_miso

2.5 Mutant 97: slot-19 window in inactive cells
-----------------------------------------------

With ``start_hit`` inverted, slot 19 takes ``seen`` and ``dirty`` afresh on
every word but the window start, so a window close is judged by the last word
before the close instead of the whole window (specification section 3.3). The
new case ``slot_gap`` runs the 26 interferers of the slots case without
stops, over twelve sweeps. A first model run finds the interferer whose track
spawns into slot 19. From word 16,317 on, each of its pulses lies in invalid
cells, from the cell before it to its last cell, while the cells after it
stay valid. Each window of slot 19 then holds inactive cells followed by
active ones before it closes. The design counts no miss and keeps the track.
The mutant counts misses there, and its output and records differ from word
24,203 on. The case runs as
the third case of ``test=tracks,case=tracks:slots:slot_gap`` and adds about
2.3 s to that run. A first version that made
three cells after the pulse invalid as well passed on the mutant, because the
close then fell on an invalid word too.

.. code-block:: text

   ERROR at 536980.05 ns: vout word 24203: expected 0x10539, seen 0x1053b (sos,valid,data)
   ERROR at 633602.53 ns: case slot_gap, check line 5: register 0x12 expected 0x001a, seen 0x0014 on spi_miso

3. Equivalent mutants
=====================

Mutants 11 and 102 cannot be told from the design by any input. The proofs
are committed as runnable files, described in the document "Lawton-IRB mutant
equivalence proofs". A script cuts the parts verbatim from the RTL and
refuses RTL text that no longer matches the cut. Every proof that must pass
has a teeth run that must fail, so that a blind miter shows. The target is
run from the repository root as follows.

.. code-block:: text

   make proofs
   make -f tests/proofs/proofs.mk proofs -j 4

The top Makefile takes the target with ``include tests/proofs/proofs.mk``.
The run with four jobs took 340 s of wall time. The runs and their times are
given below.

=======================  ========  =======  ============================================
Run                      Expected  Seen     Process time
=======================  ========  =======  ============================================
mutant11                 PASS      PASS     7 s
mutant11_teeth           FAIL      FAIL     2 s, assertion fails at step 2
mutant102_pred           PASS      PASS     254 s
mutant102_pred_teeth     FAIL      FAIL     338 s
mutant102_claim          PASS      PASS     62 s
mutant102_claim_teeth    FAIL      FAIL     20 s
=======================  ========  =======  ============================================

The target was also seen to fail when a teeth run was expected to pass and
when ``sby`` was left off the path.

4. Mutants left as misses
=========================

The two mutants below are neither caught nor proven equivalent.

======  ====================================================================
Mutant  Reason
======  ====================================================================
28      The compare differs only where ``pri[9:2] + claim_error[7:0]`` is 255
        with an even error. A negative error needs a PRI below 64 words and
        an error of about four PRIs, which only a descriptor older than the
        last claim could give. A zero or positive error needs a PRI within 64
        words of 2^18. A spawned PRI has no fraction, so ``pri[9:2]`` is a
        multiple of four and the error would have to be odd, and a claim must
        first refine the fraction. The spawn, the refining claim and the close
        that shows the change take three periods of at least 262,080 words,
        about 786,000 words, which is some 46 s at the bench's rate of about
        17,000 words a second. That alone exceeds the 40 s of all runs
        together. No shorter route was found, and the mutant is not
        equivalent.
109     The mutant keeps slot 3 valid only when a stale drop of slot 3 comes
        in the very cycle its window close is written. The stale scan reads
        one record every eight cycles, so it visits slot 3 every 512 cycles,
        and a slot closes once a PRI. A directed case was tried in a scratch
        area. Two interferers, one of which spawns twice, fill slots 0 to 2.
        An interferer with a PRI of 24 words spawns into slot 3 and stops,
        and one invalid cell in each of its windows keeps them unobservable
        until the track goes stale. Two pulses after the latest possible
        drop would be claimed only by a slot that survived. The case passed
        the generator and the design, and 751 variants of its phase and
        length all passed on the mutant. A probe bound into a design run
        showed slot 3 closing every 56 or 57 cycles and, over 748 variants,
        the stale drop 2 to 189 cycles after the last close, never in the
        closing cycle. Why the drop avoids that cycle was not found. Smaller
        PRIs, which close more often, were refused by the generator, because
        the late queue timing then spawns extra tracks. The event is
        reachable in ``irb_slot`` alone, so a proof on the slot would fail,
        and a proof over the whole core was not tried.
======  ====================================================================

5. After
========

The runs of the first try added two bench runs, ``test=mbist_reset`` and
``test=tracks,case=slot_gap``, and a rehearsal of the CI run then failed
the sign-off command's design check, which allows at most 12 runs:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/runs: 14 runs (at most 12)

The MBIST reset check therefore became the last part of ``test=resets``,
and the slot gap case the third case of
``test=tracks,case=tracks:slots:slot_gap``, which pulses ``rst_n`` between
its cases. The confirming run was ``signoff run signoff/irb_chip.toml
--only lock,design,bench,coverage,mutants,gatesim -j 12 -D variant=chip``
on the working tree that became the release 1.2 commit, with the final
database of release 1.1 for the gate-level runs. Design (12 runs), bench
(17 of 17 items), coverage, gatesim (24 of 24 items) and mutants passed,
and the bench figures equal those of release 1.1 (``bench_stream_start_ns``
52,920, ``bench_stream_end_ns`` 1,108,900, ``bench_cycles_per_sample``
1.9999). The 50 mutants drawn are the same as in the release 1.1 run,
number for number. The figures are given below.

========  =================  =================  ==================
Draw      Release 1.1        After              Survivors
========  =================  =================  ==================
all       26 of 30 caught    28 of 30 caught    11, 28
control   15 of 20 caught    18 of 20 caught    102, 109
========  =================  =================  ==================

Coverage is unchanged at 100% of lines (1,277 of 1,277) and 99.172% of
branches (599 of 604), before and after.

The tool credits mutant 4 to ``test=resets,case=throughput``, mutant 9 to
the first run that reaches the BIST clock check, and mutants 94 and 97 to
``test=tracks,case=tracks_slots_slot_gap``. Every mutant caught before is
still caught. The tool reports survivors 11 and 102 as well, because it
does not read the proofs of section 3.

6. Bench time
=============

The bench holds 12 runs. In the confirming run the sign-off command
reported ``rtl_simulation_s`` of 39.9 s with twelve jobs sharing the
machine, against 27.6 s in the sign-off run of release 1.1. On a quieter
machine the runs took 29.9 s and 33.5 s in the first try, of which the
slot gap case took 2.2 to 2.4 s and the MBIST reset check 0.5 to 0.6 s.
The runs keep close to the 40 s that ``design.json`` gives them.
