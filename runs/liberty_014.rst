.. ===========================================================================
.. liberty_014.rst  Release 1.2 layout timed with Liberty 0.1.4
.. ===========================================================================

===========================================
Release 1.2 layout timed with Liberty 0.1.4
===========================================

Release 1.2 was closed and signed off with the flow platform's standard
cell Liberty, revision 0.1.3 (June 2025). The kit carries revision 0.1.4
(November 2025) of the same cells. This record times the final database
of release 1.2 with 0.1.4 at every corner and traces what moved.

1. Run
======

The final database of the clean release 1.2 build (``6_final.odb``, SHA-1
``d84fdbc0``) was timed by ``signoff run signoff/irb_chip.toml --only
timing`` with sign-off 1.6d, on a copy of commit 5d643a4 whose three
``[[corner]]`` entries named the kit's standard cell Liberty in ``lib``.
Everything else, the pads, SRAMs, SPEF rules and constraints included, was
as in release 1.2's sign-off. The run took 4 minutes. Its verdict was
FAIL on the slack check alone, with parasitics, electrical, corners,
clocks, sdc, constrained and exceptions passing.

.. code-block:: text

   FAIL  slack        96 of 99 items passed, 150 s
           fail setup/func/slow_1p08V_125C: -0.16343 ns (at least 0),
             u_core.u_assoc.gen_slot[0].u_slot.claim_arrival[2]_reg/Q to
             u_core.u_assoc.gen_slot[4].u_slot.centre[27]_reg/D;
             44 of 11255 endpoints miss, by 2.575 ns in all

2. Figures
==========

The worst slack of each mode and corner is given below, in ns, with
release 1.2's sign-off beside it. The mbist and jtag modes read the same
as func.

=======  =================  =========  =========  =========  =========
Mode     Corner             Setup 1.2  Setup      Hold 1.2   Hold
                                       0.1.4                 0.1.4
=======  =================  =========  =========  =========  =========
func     slow_1p08V_125C    +0.057     -0.163     +0.081     +0.047
func     typ_1p20V_25C      +3.236     +3.044     +0.064     +0.022
func     fast_1p32V_m40C    +4.081     +4.080     +0.046     +0.011
shift    slow_1p08V_125C    +1.465     +1.441     +0.075     +0.021
shift    typ_1p20V_25C      +4.263     +4.245     +0.064     +0.022
shift    fast_1p32V_m40C    +5.636     +5.622     +0.046     +0.014
capture  slow_1p08V_125C    +1.465     +1.441     +0.081     +0.047
capture  typ_1p20V_25C      +4.263     +4.245     +0.064     +0.022
capture  fast_1p32V_m40C    +5.636     +5.622     +0.046     +0.014
=======  =================  =========  =========  =========  =========

Slew, capacitance and fanout passed at every corner with both revisions
(electrical, 46 of 46 items). The clock slew at the registers went from
94.5 ps to 95.2 ps at the typical corner, the clock latency of ``clk``
from 3.0321 ns to 3.0319 ns at the slow corner, and the port skew stayed
at 0.914 ns.

3. Cause
========

The delay and transition tables of the two revisions differ only in the
fourth or fifth digit. What changed is the input pin capacitance. Revision
0.1.3 gives each pin one value as a range of zero width, and 0.1.4 gives a
real range, whose upper end OpenSTA takes for max paths and whose lower
end for min paths. ``scripts/liberty_compare.py`` reads both files:

.. code-block:: text

   slow_1p08V_125C
   pin capacitance, max of range: 412 pin ranges, mean +11.6%, median +8.9%, from -4.2% to +64.6%
   pin capacitance, min of range: 412 pin ranges, mean -10.0%, median -9.3%, from -80.8% to +0.8%
   fast_1p32V_m40C
   pin capacitance, max of range: 412 pin ranges, mean +13.4%, median +9.9%, from -0.1% to +72.4%
   pin capacitance, min of range: 412 pin ranges, mean -11.8%, median -11.0%, from -75.3% to +5.7%

Every gate therefore drives about a tenth more load on a setup path and a
tenth less on a hold path. Setup lost most on the long, high-fanout paths
of the association array, where the claim path's 40 data stages are
mostly ``sg13g2_nand2_2``, ``sg13g2_nand3_1`` and ``sg13g2_buf_8`` driving
several pins each (the run record *Hand-off views*, section 7, found the
nand3, nand3b and xor2 stages 11 to 15 ps slower each). The 44 failing endpoints are ``centre`` and
``claim_error`` registers of the slots, the ``claimed_pri`` and
``claimed_error`` registers, and one clock gate enable behind
``u_core.u_trk.read_bin[1]_reg``. Hold lost 0.03 to 0.05 ns at every
corner, on short paths whose loads read lighter, and no endpoint missed.

4. Fix
======

The flow now reads the kit's files from one setting, ``flow/liberty.mk``,
so that synthesis maps, and every repair sizes, against the upper pin
capacitance. The sign-off configuration names the same files, and ``make
liberty-check`` stops the build where the two differ or where a file's
revision is not the one that the setting states. The check was seen to
fail on a configuration whose fast corner named the slow file, on one
without ``lib`` entries, and on a setting that stated revision 0.1.3.

5. First builds with 0.1.4
==========================

The first two builds that read 0.1.4 throughout are compared below with
the clean build of release 1.2, at the slow corner in the func mode on the
flow's constraints. The first is the flow of commit 3c6eea9 without the
spare cells, the second the build of commit 601de4a with them (run record
*Macro pin edges on the global routing grid*). The repair row is the
setup slack where the repair on the first global route stopped, against
its 0.2 ns margin. The full route rows are after the route of every net
that follows the repair.

==========================  ============  ============  ============
Stage                       Release 1.2   3c6eea9,      601de4a
                            (0.1.3)       no spares
==========================  ============  ============  ============
Synthesis, logic cells      37,410        37,416        37,416
Placement, setup            -0.058 ns     +0.022 ns     +0.040 ns
Clock tree, setup           +0.016 ns     +0.187 ns     +0.044 ns
Clock tree, hold (fast)     +0.047 ns     +0.046 ns     +0.044 ns
Global route, repair end    +0.087 ns     -0.283 ns     -0.026 ns
Setup repair time           500 s         2,018 s       839 s
Full route, setup           -0.710 ns     -1.910 ns     -1.100 ns
Full route, setup TNS       -5.40 ns      -61.53 ns     -45.84 ns
==========================  ============  ============  ============

Resynthesis with 0.1.4 closed the placed and clocked stages, but the
repair on the global routes met less of its margin and took longer, and
the full route after it read 0.4 to 1.2 ns worse than release 1.2's. The
first build's detailed route took over two hours at 8 threads and was
stopped, so its extracted slack is not known. The ECO rounds of release
1.2 recovered from -2.55 ns on the extracted routes to +0.057 ns, so these
figures alone do not decide whether 0.1.4 closes.

Detailed routing was slower in both builds. In the build of commit
601de4a at 12 threads, the first detailed route took 2,349 s and ended
at 4 violations after 64 iterations, where release 1.2's whole routing
stage took 38 minutes. The second detailed route, after the antenna
repair (77 violations), stood at about 100 violations from its fifth
iteration on, as the first build's had. Its markers lie over the record
memory, between x = 750 and 950 um and y = 600 and 700 um: shorts and
spacing on Metal4, Metal5 and TopMetal1 between history memory data nets
(``u_core.u_hist.memory_dout[37]``, ``[39]``) and other signal nets, and
against the VSS and VDD stripes of the memory's grid. The first build's
last marker was a short to VDD in the same area. The first build was
stopped in that route, and the second was still in it when this record
was written, so neither had reached the ECO rounds, and no extracted
slack at 0.1.4 is known.

The cause and the next build are in run record *Detailed routing over the
inner SRAMs at Liberty 0.1.4*.

6. Not checked
==============

The power check was not run with 0.1.4. Its internal power tables
changed by a similar small amount, and the switching power follows the
pin capacitance, so the figure of the new layout is taken from its own
sign-off run.
