==========================================
Placement checks against a faulty database
==========================================

``scripts/check_floorplan.py`` was run once on a copy of the placed database
into which three faults had been written by an odb script outside the
repository: the 256x16 histogram macro turned to R90, the ``tck`` and ``tms``
pads swapped on the north edge, and one NAND2 cell moved into the southeast
keep-out. The check must fail on each of them.

Command
=======

The database was the first placed run of the full RTL (``3_place.odb`` of
``make place``), copied and altered under ``build/flowdev/``.

.. code-block:: sh

   openroad -python -exit -no_init scripts/check_floorplan.py \
     --odb build/flowdev/placed_bad.odb --vars build/flowdev/vars.sh

Output
======

The command exited with status 1. Its lines are given below.

.. code-block:: text

   FAIL utilization 50.20% (cells 640432 um2, macros 685306 um2, core 1648.32 x 1648.08 um less keep-out 274.72 um), target 53 +- 1%
   PASS core is square within a row (1648.32 x 1648.08 um)
   PASS die is square (2375.00 um)
   FAIL no instance in the keep-out (1 found: _31845_)
   PASS hard placement blockage covers the southeast keep-out of 274.72 um
   PASS routing obstructions close the keep-out on Metal2, Metal3, Metal4, Metal5
   PASS no signal wire in the keep-out (0 nets)
   PASS west pads placed (21 of 21)
   PASS west pads on the west edge
   PASS west pads in the pinout order
   PASS east pads placed (21 of 21)
   PASS east pads on the east edge
   PASS east pads in the pinout order
   PASS north pads placed (19 of 19)
   PASS north pads on the north edge
   FAIL north pads in the pinout order
   PASS south pads placed (11 of 11)
   PASS south pads on the south edge
   PASS south pads in the pinout order
   PASS ten macros (10 found)
   FAIL macro orientations R0 or MX only (u_core.u_trk.u_pri_mem.u_ram R90)
   PASS flow routes signals on Metal2..Metal5 (wanted Metal2..Metal5)
   PASS no signal wire outside Metal2..Metal5, nothing above TopMetal2
   FAIL scan chains not stitched yet
   check_floorplan: FAIL (5 of the checks above)

Result
======

The three planted faults were each reported. Two further failures are real
ones of the unaltered database and were reported there too: the chains were
not stitched yet (the run was made without ``--before-scan``), and the
placed utilization was 50.2%, below the 53% target. The table below compares
the unaltered and the faulty database.

============================== ============= =========
Check                          Unaltered     Faulty
============================== ============= =========
Keep-out empty                 PASS          FAIL
North pads in pinout order     PASS          FAIL
Macro orientations R0 or MX    PASS          FAIL
Utilization 53 +- 1%           FAIL (50.2%)  FAIL
Scan chains stitched           FAIL          FAIL
============================== ============= =========

The utilization miss was real. That RTL held 30,800 logic cells, so the two
history rows and the 40 um channel to the keep-out set the core side at
1,648 um, and 0.64 mm2 of placed cells filled it to 50.2% only. The RTL has
since grown to about 46,500 logic cells, the core is sized by its area
(1,701 um), and the same check passes on that layout at 53.4%.

Flow check
==========

The check that the flow runs after placement, ``flow/check_placed.tcl``, was
run on the same faulty database with a copy of the ``func`` constraints in
which the MBIST mode buffer was misspelt as ``u_mbist_mode_buffer``.

.. code-block:: sh

   IRB_FLOW=flow IRB_VARS=build/flowdev/vars.tcl \
   IRB_CHECK_ODB=build/flowdev/placed_bad.odb \
   IRB_CHECK_SDC=build/flowdev/constraints/irb_chip_func.sdc \
   IRB_CHECK_LAYOUT=1 IRB_CHECK_BEFORE_SCAN=1 \
   openroad -exit -no_init -threads 4 flow/check_placed.tcl

It exited with status 1 and printed these verdict lines.

.. code-block:: text

   FAIL irb_chip_func.sdc: [WARNING STA-0363] pin 'u_core.u_testctl.u_mbist_mode_buffer/X' not found.
   FAIL u_core.u_trk.u_pri_mem.u_ram is turned R90
   macros: 10 checked
   FAIL grid VDD: [WARNING PSM-0038] Unconnected shape on net VDD at (1991.520um, 382.660um) - (1991.780um, 384.580um), layer: Metal1.
   TopMetal2: 208 supply lines checked for 5 um spacing
   CHECK FAIL irb_chip_func.sdc: 3 problems

The misspelt pin, the turned macro and the cell in the keep-out, which has no
rail there, were each caught. On the unaltered database with the committed
constraints the same command passed in all six constraint files.

Utilization below target
========================

The utilization check passes a figure below 53% only where the core is at
the least side that the macro rows allow, since the die never grows for the
macros alone. It was run on a copy of the placed database of commit 6aedf0e
(``N_SLOTS`` 24) whose core had been widened by 100 um on the west and south
sides by an odb script outside the repository (``dbBlock.setCoreArea``). It
failed as it must, while the unaltered database passed at 51.33%.

.. code-block:: text

   FAIL utilization 45.63% (cells 670350 um2, macros 685306 um2, core 1748.32 x 1748.08 um less keep-out 291.39 um), target 53 +- 1%, below target with the core at the macro rows' least side of 1646.08 um
   check_floorplan: FAIL (3 of the checks above)
