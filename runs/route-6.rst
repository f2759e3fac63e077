.. ===========================================================================
.. route-6.rst   Frozen outline from a clean checkout, stopped in the ECO
.. ===========================================================================

=====================================================
route-6: The Frozen Outline from a Clean Checkout
=====================================================

Route-6 is the first build of the frozen RTL in the 46% outline, made by
``make final THREADS=8`` in a fresh clone of commit 6d4d8f7 whose ``build/``
was a new empty folder. It reached detailed route with 0 markers and then
stopped in the ECO, whose second repair round crashed the router. It showed
three things that the next run needed: the repeatable build, a lane that
fills its region, and a first ECO that leaves hold negative once its wires
are extracted.

Outline and placement
=====================

The floorplan now sizes the core so that cells, taps and macros fill 46% of
it, with the hold strips in the free area:

.. code-block:: text

   Core: cells 10762.8 um2, macros 1787.5 um2, taps 156.2 um2 (estimate)
   Core: 210.438 x 131.490 um, 27670.5 um2, utilization 45.9% with 3.0% of hold strips in the free area
   Placement: cells fill 46.5% of the free area, target density 0.56

The die is 212.6 x 133.7 um (28,414 um2, against 30,405 um2 for route-5).

In route-5 the placer packed cells up to its 62% target and left a third of
the free area empty. Nothing pulls cells into the south-east: the lane's
inputs are the slice banks at mid-height, its outputs the east pins at
mid-height, and its configuration registers sit north beside the bus pins.
With the target set to the cells' share of the free area plus 10 points,
the lane spreads over the whole east region. The table gives the cell
density of the two southern tile rows (13 um tiles) east of the slice banks,
from the placed databases.

.. table:: Cell density in the south-east, placed databases

   ===========================  ==================  ==================
   Tile row                     route-5 (62%)       route-6 (56%)
   ===========================  ==================  ==================
   second from the south edge   0, 8, 29, 28, 25    38, 54, 57, 56, 41
   at the south edge            0, 0, 0, 0, 0       3, 11, 20, 26, 20
   densest tile of the core     63%                 59%
   ===========================  ==================  ==================

The global route estimate of the placement had 0 overflow on 15.2% of the
resources.

Repeatable build
================

Synthesis now sorts the design after ``splitnets`` (commit 9bd0ba3). A
second fresh clone of the same commit ran synthesis to the tree at
``THREADS=8`` alongside route-6, and every output was byte-identical to
route-6's: ``synth.v`` (SHA-256 1506a78b...), ``floorplan.odb``,
``pdn.odb``, ``place.odb``, ``scan.odb`` and ``cts.odb`` (ecb32882...),
with the same tree reports. Route-7, a third clone of a later commit, gave
the same databases again up to ``scan.odb``.

Tree, routes and the ECO
========================

.. table:: route-6 figures, SS, flow view

   ==============================  ========================================
   Item                            Result
   ==============================  ========================================
   after the tree                  adc +8.3 ps, dmd +9.7 ps, hold +7.4 ps
   global route                    0 overflow, 16.6% of resources, M2 39%
   after global route              adc +9.7 ps, dmd +11.1 ps, hold +10.0 ps
   router markers by pass          18,168, 2,069, 1,328, 34, 5, 5, 0
   after detailed route            adc +11.5 ps, dmd +21.5 ps, hold -2.5 ps
   ECO round 1                     3,031 nets routed again; then setup
                                   +11.9 ps, hold -4.6 ps, extracted
   ECO round 2                     13 hold buffers, 2,523 nets to route,
                                   then Signal 11 in the router
   stage times                     place 21 min, tree 14, global route 16,
                                   detailed route 33, ECO round 1 20
   ==============================  ========================================

The setup margin of 10 ps held the tree and global route within 2 ps of it.
The hold repair of the first ECO round works on global route estimates for
its new nets, and after the detailed route the extracted hold was 4.6 ps
below zero, against the 10 ps that the repair aimed at. The worst path, in
hclk and again in scan_clk, runs from ``u_regs.u_status_sync.sync_first[3]``
straight to ``sync_rest[1][3]``: the ECO's leaf split had hung the second
flop behind ``clock_split_2`` (BUFx4, 28.0 ps at FF once extracted), while
the first stayed on the old leaf.

.. code-block:: text

   u_regs.u_status_sync.sync_first[3]$_DFF_P_/CLK      82.9 ps
   data arrival at sync_rest[1][3]/D                  117.7 ps
   clock_split_2/Y                                    121.6 ps
   required (uncertainty 8.0, CRPR -12.0, hold 4.5)   122.2 ps
   slack                                               -4.6 ps (VIOLATED)

The second round, in the same session, crashed at its second incremental
global route. It is now a stage of its own (``flow/eco2.tcl``, commit
791ce30), which loads the first ECO's database and its extraction and
repairs once more. Both ECO stages of that commit were run on route-6's
routed database at ``THREADS=6``, outside make:

.. code-block:: text

   Hold: worst slack -4.6 ps after the ECO
   ECO2: setup 11.9 ps, hold -4.6 ps before the round
   ECO: 2515 nets to route again
   Route: 0 violations left
   Hold: worst slack 10.0 ps after the second ECO
   ECO2: 0 slew and capacitance violations

Setup ended at +12.0 ps (adc) and +21.5 ps (dmd), with 13,654 um2 of cells
and macros.

The register-file clock report of the tree showed the far history files
late: hist0 at 311.3 ps, 36.0 ps after the median adc flop. Timing the
branch showed why: the chain's last repeater drove about 40 um of wire to
the file's two 25 fF pins, 64 ps of delay at 163 ps of slew. Commit e2fb427
puts a repeater at the pins; on route-6's stitched database the tree then
brought hist0 to 14.1 ps after the median flop, and no file is later.

Not done
========

Route-6 was not filled or streamed, so nothing of it was signed off. Its
databases are the same as route-7's up to the stitched one.
