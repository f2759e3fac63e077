.. ===========================================================================
.. route-13.rst   Release 1.2 build with the scan clock chains
.. ===========================================================================

=====================================================
route-13: Release 1.2
=====================================================

Route-13 is the first layout whose clock report judges insertion in every
mode. Its tree stage moves each OCC scan gate beside its root OR2 and
replaces the tree builder's scan_clk tree with repeater chains from the
south pin (specification section 9.1). Every other setting, the RTL
(commit a8d14a6), the outline and the pins are those of route-12.

Route-13 was built in a fresh clone of commit b1c338b carrying the flow
changes that commits 13a6207 and 9ded548 then committed unchanged, with a
new ``build/`` folder into which only the synthesis outputs of a rebuild
of route-12 in this session were copied, since its synthesis stamp is
unchanged. ``make final THREADS=8`` ran every stage from the floorplan to
the stream. The floorplan, power grid, placement and scan databases came
out byte-identical with that rebuild of route-12. ``make -j3 views`` wrote
the views, whose text files were committed as 2a12263. The clone was
brought to that commit, and ``make signoff THREADS=8`` found the flow and
the views up to date and ran the checks.

The stage times were 21 s floorplan, 55 s power grid, 866 s placement,
69 s scan, 927 s tree, 627 s global route, 1,115 s detailed route,
1,292 / 1,244 / 1,249 s for the three ECO stages, 118 s fill and 131 s
final, 129 minutes in all after synthesis.

Shift insertion before the change
=================================

The rebuild of route-12 (same commit content as route-12, with the
clock report of commit 1381efb) gave the same clock figures as the
route-12 record. The clock report that judges every mode fails on it,
where the report of route-12 had passed:

.. code-block:: text

   shift    scan_clk  adc         5393      298.5      352.1     53.6  FAIL
   shift    scan_clk  dmd         6050      320.4      366.1     45.7  FAIL
   CLOCK REPORT FAIL

The tree builder places each root OR2 beside the root buffer of its tree
(at x = 77.7 um for adc and 164.3 um for dmd on the 212.6 um die), while
the scan gates stayed at the clock pins on the west and east edges. Its
scan_clk tree had its root buffer at (105.3, 93.2) um, 93 um above the
south pin, and a second buffer 35 um to each side, so scan_clk ran about
300 um to the adc root: up, out to the west edge, and back 77 um to the
OR2.

Tree stage
==========

.. code-block:: text

   Scan clock: u_occ_dmd.u_scan_gate/CLK 121.4 um from the pin, 4 repeaters
   Scan clock: u_hclk_mux.u_ao/B1 122.9 um from the pin, 4 repeaters
   Scan clock: u_occ_adc.u_scan_gate/CLK 89.9 um from the pin, 3 repeaters

At placement estimates the tree stage put the scan gates' clock pins at
105.5 ps (dmd), 85.6 ps (adc) and the hclk mux at 106.2 ps. Against the
rebuild of route-12 at the same stage the clock report at placement
estimates moved from 462.9 / 454.5 ps to 334.3 / 377.9 ps in shift (adc /
dmd), and func moved by at most 1.0 ps. The tree stage's setup slack was
+18.4 ps and its hold slack +13.9 ps, against +18.4 and +13.5 ps in the
rebuild.

Route and ECO
=============

Global route had no overflow. Detailed route ended with 0 violations.

.. code-block:: text

   Hold: worst slack 10.9 ps after the ECO                  (312 hold buffers)
   ECO2: setup 24.7 ps, hold 10.9 ps before the round
   Hold: worst slack 15.2 ps after the second ECO           (66 hold buffers)
   ECO3: capture setup 30.0 ps, hold 12.3 ps before the round
   Hold: worst slack 16.0 ps in capture after the third ECO (30 hold buffers)

Each ECO round routed about 76,000 neighbouring nets again, as in
route-12. No ECO stage edited a clock net.

Clock plan
==========

Clock report on the final database, judged at SS in every mode (own
checks):

.. code-block:: text

   Mode     Clock     Domain      Pins   Min (ps)   Max (ps)     Skew  Verdict
   func     adc_clk   adc         5393      213.3      266.9     53.6  PASS
   func     adc_clk   occ_adc        9       26.5       26.6      0.1  PASS
   func     dmd_clk   dmd         6050      243.9      290.3     46.4  PASS
   func     dmd_clk   occ_dmd        9       27.3       27.7      0.4  PASS
   func     hclk      hclk         170      154.4      192.1     37.7  PASS
   shift    scan_clk  adc         5393      242.4      295.9     53.6  PASS
   shift    scan_clk  dmd         6050      291.6      338.0     46.4  PASS
   shift    scan_clk  hclk         170      246.2      283.9     37.7  PASS
   capture  adc_clk   adc         5393      213.3      266.9     53.6  PASS
   capture  dmd_clk   dmd         6050      243.9      290.3     46.4  PASS
   capture  scan_clk  hclk         170      246.2      283.9     37.7  PASS
   CLOCK REPORT PASS

The shift rows of the OCC control flops (adc_clk and dmd_clk, 26.6 and
27.7 ps) are left out above. Shift adds 29.0 ps to the adc domain and
47.7 ps to the dmd domain over func. Both meet the 350 ps limit, but the
dmd domain's 338.0 ps is over the plan's 320 ps target (section 9.1). The
dmd chain has four BUFx12f stages over 121 um. Routed wire is faster than
the placement estimate that the 50 um pitch was chosen on, so fewer,
longer stages would likely be quicker; that change reruns the flow from
the tree stage and was not made. hclk in shift went from 274.8 to
283.9 ps, as its chain also has four stages where route-12 had one
BUFx16f; hclk has no insertion limit.

With the planted fault ``dmd_scan_late`` (24 buffers between the dmd scan
gate and its OR2) on a copy of the final database, the report gave
782.1 ps in the dmd shift row and ``CLOCK REPORT FAIL``, with the func and
capture rows unchanged.

Register-file leads over the median flop, func at SS: adc_clk pins 20.5
to 42.9 ps (history files 30.5 to 39.8 ps), dmd_clk read pins 23.8 and
26.0 ps, hclk write clocks -28.6 to +2.5 ps.

Whole sign-off
==============

.. code-block:: text

   SIGNOFF PASS verdin_ddc: 29 passed; not applicable: lock, frozen, antenna, levels, record

That is ``make signoff`` (with ``--record``), which ended after 70
minutes with no error, so with status 0. The lock check had nothing to
compare, since no locked files lay beside that clone when it ran;
``signoff lock`` passed there afterwards with the locked files in place.
All ten planted faults were caught, ``dmd_scan_late`` among them. The own
checks passed 7 of 7, and the timing model check passed in all nine modes
and corners with at most 2.42 ps between model and layout. From the
report: clock slew 38.6 ps at TT, IR drop 2.14% (VSS), power 124.0 mW at
SS, 86,158 placed cells, 0 router violations, cells and macros
13,971 um2.

The release run of the same build, started beside it with the locked files
in place and ``--out build/release_signoff``, ended:

.. code-block:: text

   SIGNOFF PASS verdin_ddc: 31 passed; not applicable: frozen, antenna, levels

with the lock and the record (against the ``runs/signoff.csv`` that
``make signoff`` had just written) passing. CI (``.ci/run`` in a clean
clone with an empty HOME) passed 16 of 16 at commit 2a12263.

.. table:: Route-13 worst slack, extracted parasitics, 5% OCV

   ========  ==========  ==========  ==========  ==========  ==========  ==========
   Mode      Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
   ========  ==========  ==========  ==========  ==========  ==========  ==========
   func      +27.3 ps    +41.4 ps    +205.3 ps   +25.6 ps    +272.5 ps   +16.0 ps
   shift     +427.3 ps   +41.4 ps    +573.5 ps   +25.6 ps    +639.3 ps   +16.0 ps
   capture   +27.3 ps    +41.4 ps    +205.3 ps   +25.6 ps    +272.5 ps   +16.0 ps
   ========  ==========  ==========  ==========  ==========  ==========  ==========

Setup at SS by clock: adc_clk +31.2 ps, dmd_clk +27.3 ps, hclk
+1414.0 ps. The worst paths:

.. code-block:: text

   func/capture SS setup  +27.3  u_lane.u_sched.slot_ctx[2] -> u_lane.u_nco.freq_active[178]
   func/capture TT setup +205.3  out_ready -> u_lane.u_out.read_pointer[5]
   func/capture FF setup +272.5  out_ready -> u_lane.u_out.read_pointer[5]
   shift        SS setup +427.3  test_mode -> u_occ_dmd.count[2]
   every mode   SS hold   +41.4  u_lane.u_halfband.read_taps[77] -> g_context[3].even_line[141]
   every mode   TT hold   +25.6  u_front.u_history.hist_data[64] -> hist_data[71]
   every mode   FF hold   +16.0  u_front.u_history.hist_data[68] -> u_front.u_history.u_hist2.u_rf

Stage stamps
============

The stamps of ``eco``, ``eco2`` and ``eco3`` now hash the settings up to
the Finishing section, which holds no setting that they read. This was
checked by hand on a copy of the rebuilt route-12 flow folder in a clone
of commit 9ded548: each stamp was rewritten by ``make -o`` on its input
database, once with the settings unchanged and once after a change.

.. code-block:: text

   change                                  cts   grt   route  eco      eco2     eco3     fill     final
   none                                    kept  kept  kept   kept     kept     kept     kept     kept
   eco_neighbour_reach 1.0 -> 2.0          kept  kept  kept   changed  changed  changed  changed  changed
   port_output_buffer BUFx4 -> BUFx6f      kept  kept  kept   changed  changed  changed  changed  changed
   a comment line in crossings.sdc         changed at every stage from cts to eco3 (those checked)

In a clone of commit c4867d4 (route-12's Makefile) the change of
``eco_neighbour_reach`` left the eco, eco2 and eco3 stamps kept and changed
only fill and final.
