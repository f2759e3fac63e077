.. ===========================================================================
.. route-3.rst   First pass to GDS with the clock plan
.. ===========================================================================

=========================================
route-3: To GDS With the Clock Plan
=========================================

The flow of commit 02a9b80 ran from the stitched database of the RTL of
commit cc14e47 (before the transfer tag and slice buffer fixes) through the
tree, global and detailed route, ECO, fill and the stream, at
``THREADS=8``. Placement and scan stitching came from the same make run as
the synthesis, so the netlist matches; its synthesis was repeated into the
folder for the sign-off's equivalence check (73,396 cells against 73,382,
because the synthesis is not byte-repeatable).

.. table:: route-3 figures, SS, extracted parasitics

   ==============================  ========================================
   Item                            Result
   ==============================  ========================================
   after the tree                  adc -0.2 ps, dmd -0.4 ps, hold +9.8 ps
   global route                    0 overflow, 15.0% of resources, M2 34%
   after global route              adc -0.9 ps, dmd +0.7 ps, hold +10.0 ps
   router markers by pass          18,875, 2,205, 1,307, 49, 6, 6, 0
   after detailed route            adc +6.1 ps, dmd +19.5 ps, hold +5.0 ps
   cells                           81,629, 5.4% SLVT
   stage times                     tree 10 min, global route 15, detailed
                                   route 36, ECO 3, fill 2, stream 3
   ==============================  ========================================

The project's clock report, with the extracted parasitics, passes in every
mode:

.. code-block:: text

   Mode     Clock     Domain      Pins   Min (ps)   Max (ps)     Skew  Verdict
   func     adc_clk   adc         5388      227.4      286.9     59.5  PASS
   func     adc_clk   occ_adc        9       15.0       15.2      0.2  PASS
   func     dmd_clk   dmd         6045      271.6      323.1     51.5  PASS
   func     hclk      hclk         162      167.8      215.0     47.3  PASS
   shift    scan_clk  adc         5388      297.7      357.2     59.5  PASS
   capture  dmd_clk   dmd         6045      271.6      323.1     51.5  PASS

A trial sign-off of this database (timing, layout, decks, structure,
crossings, equivalence) found three faults, all fixed for the next pass:

- lvs ``gds/wires``: nine M2 wire ends of the database missing from the GDS.
  The router ends them with a 3 nm segment and an explicit zero extension,
  which KLayout's DEF reader takes literally (``flow/def_wire_ends.py``,
  commit 84ebc5f; the layout check then passed on the same database).
- electrical ``port_buffers``: adc_clk and dmd_clk drove the OCC gate and
  control flops directly, and each scan_out came straight from its scan_en
  gate.
- slack ``setup/shift``: scan_en reached each OCC synchronizer at the end of
  the scan enable tree, 1.27 ns behind the pin, against a 5 ns bound of which
  4 ns is the south budget (-0.639 ns at SS). The flow SDC keeps scan_clk
  and the functional clocks exclusive, so the flow never saw this path.

The last two are repaired by the ECO stage (port buffers and an arming
branch from the scan_en pin to each OCC synchronizer). Every other timing
item passed in all three modes and corners, hold included, as did grid,
power, IR drop, placement, macros, crossings, structure and equivalence.
