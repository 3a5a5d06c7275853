.. ===========================================================================
.. spare_cells.rst  Spare cells for metal-only changes
.. ===========================================================================

=================================
Spare cells for metal-only changes
=================================

From release 2.0 the chip carries spare cells from which a metal-only
change can build a small function. This record gives the set, how it is
placed and held, and the checks that it passed and failed.

1. Set
======

``flow/spare_cells.tcl`` adds 24 groups. Each group takes two adjacent
rows, the flip-flops in the lower row and the gates in the upper one, and
holds the cells below.

==========  ======================  =====  =====================================
Function    Cell                    Count  Input ties
==========  ======================  =====  =====================================
Inverter    ``sg13g2_inv_1``        1      low
Inverter    ``sg13g2_inv_4``        1      low
NAND2       ``sg13g2_nand2_1``      2      A low, B high
NOR2        ``sg13g2_nor2_1``       2      low
AOI21       ``sg13g2_a21oi_1``      1      low
OAI21       ``sg13g2_o21ai_1``      1      low
MUX2        ``sg13g2_mux2_1``       1      low
XOR2        ``sg13g2_xor2_1``       1      low
Buffer      ``sg13g2_buf_4``        1      low
Flip-flop   ``sg13g2_sdfrbpq_1``    2      CLK, D, SCD, SCE and RESET_B low
Tie low     ``sg13g2_tielo``        5      drives at most 8 inputs
Tie high    ``sg13g2_tiehi``        1      drives the NAND2 B inputs
==========  ======================  =====  =====================================

Every input sits on a tie cell of its own group, and no tie net drives
more than eight inputs, the kit's fanout limit. Every output is left
without a net. The gates are of drive 1, which loads a tapped net least,
while the buffer and the second inverter are of drive 4 for a longer wire
to a group. The flip-flops are held in reset, so they hold 0. They do not
join the scan chains, because a tied flip-flop needs no shift test, and
the eight chains keep the lengths that the stitcher gives them (within two
flip-flops of one another either way). A change that takes a spare
flip-flop must move its clock, reset and scan pins off the ties.

The set is sized at 1% of the logic cell area, which the script measures
on the placed database (standard cells less taps and fill). Instances are
named ``spare_G_TYPE_N`` and tie nets ``spare_G_tie_lo_N_net``.

2. Placement
============

The script runs at the end of ``flow/scan_stitch.tcl``, after global
placement and scan stitching (stage ``3_3_place_gp``). It finds the rows,
the macros with their 10 um halo, the placement blockages, the
obstructions and every fixed instance by query, and cuts the rows into
free two-row slots that keep 10 um from row ends, obstacles and other
groups. The core is cut into 4 x 4 tiles. Each tile with a free slot gets
one group, and the rest go to the tiles furthest below their share of the
placed cell area, in which cells of the association array and the track
manager count twice. Within a tile a group is placed at the slot nearest
to the centre of the tile's cell area.

Each group is placed on legal sites and set FIXED at once. Detailed
placement, the clock tree, every repair, the ECO rounds and the filler
cells then work around it. The gates, tie cells and tie nets are
dont-touch, so that no repair resizes or removes them. The flip-flops are
not, because a dont-touch flip-flop stops the clock tree builder
(ODB-0370).

3. Checks
=========

``scripts/spare_cells.py`` reads a database, writes every spare cell's
instance, cell, location, orientation and group to a CSV file, and fails
where no spare is found, where a spare is not FIXED, where an input is not
on a tie cell of its own group, where an output drives a net, or where a
tie net has more than eight loads. It runs as ``make own-spares`` in the
own checks. ``scripts/check_floorplan.py`` gives utilization with and
without the spares, and its chain check passes over a tied spare
flip-flop only. ``flow/check_placed.tcl`` accepts an unclocked clock pin
only on a spare flip-flop whose clock net is driven by a tie-low cell of
its group, and ``scripts/scan_capture.py`` leaves the tied spares out of
the flip-flops that must be on a chain.

The placement was first tried on the globally placed database of release
1.2. The script took 3 s. Detailed placement, ``improve_placement`` and
``optimize_mirroring`` then left no placement violation and moved none of
the 456 spare cells. The sign-off command's structure, equivalence and
crossings checks passed on that database (``-D stage`` set to it), once
the tie nets no longer shared their cell's name. The first version had
given each tie net its cell's name, and the netlist read stopped:

.. code-block:: text

   ERROR structure    0 of 1 items passed, 9 s
           error run: yosys exited with 1: .../final.v:168845: ERROR: Cannot add cell
           `\spare_0_tie_hi_0' because a signal with the same name was already created

Each check was seen to fail on a bad input, as below.

=====================================================  ==============================================================
Bad input                                              Result
=====================================================  ==============================================================
``spare_0_nand2_0/A`` moved to a logic net             ``spare_cells.py``: ``FAIL every spare input on a tie cell of
(``tests/faults/spare_input_rewired.py``)              its own group (1: spare_0_nand2_0/A on u_core.u_trk.rec_dout[16])``
Release 1.2 final database, without spares             ``spare_cells.py``: ``FAIL spare cells found (0)``
A spare set PLACED, an output on a net, a tie net      ``spare_cells.py``: four FAIL lines
of 10 loads
``spare_0_flop_0/D`` moved to a logic net              ``check_floorplan.py``: ``FAIL every other scan flop on a chain,
                                                       47 tied spare flops aside (1 off: spare_0_flop_0)``
A spare clock pin moved to another group's tie         ``check_placed.tcl``: the pin is listed as unclocked
=====================================================  ==============================================================

4. Open
=======

The sign-off configuration now plants the rewired input as the fault
``spare_input_rewired`` against ``make own-spares``. That entry was run by
hand on the placed test database (the fault script, then the target,
which printed ``spare_cells: FAIL (1 of the checks above)``), and not yet
by a sign-off run, since no final database with spares exists. Once a change puts a spare to use, ``spare_cells.py`` fails on it (its
input is no longer on a tie), so a change must rename the spares that it
uses. One group per tile takes 16 of the 24 groups, so only eight follow
the logic density.
