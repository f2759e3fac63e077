.. ===========================================================================
.. cts-3.rst   Clock plan for the OCC flops and the register files
.. ===========================================================================

=========================================
cts-3: OCC Flops and Register File Branch
=========================================

The clock report failed on route-2 with adc_clk insertion from 291.6 to
408.7 ps. Reading the tree of that database (placement parasitics) showed
two causes:

- The register-file clock pins had been hung on upper tree nets, each pin
  25 fF. One BUFx12f net carried ten leaf buffers and three such pins (99 fF
  in all), and every flop below it arrived 100 ps late. The adc flops spread
  from 285 to 400 ps, against 265 to 282 ps with the pins left off.
- The OCC control flops sit on the clock port beside the OCC gate, so the
  tree builder balanced them against the whole tree below the gate with 18
  to 21 delay buffers (308 and 360 ps).

Two plans were tried on the route-2 scan database before this one. Taps on
tree nets near each register file loaded those nets with long wires and
moved the adc flops by 25 ps; one unrepeated buffer per file from the root
gave 100 to 140 um of M5 and up to 455 ps at the pins. The plan kept
(commit 02a9b80) takes the OCC control flops off before the tree and puts
them on the OCC gate's clock net after it, and gives each root a macro
branch with a repeater every 30 um and pad buffers to 40 ps ahead of the
median flop, floored 70 ps below the latest pin of the domain.

.. table:: Tree on the route-2 scan database, SS, placement parasitics

   ==========================  =================  =================
   Item                        route-2 tree       cts-3 plan
   ==========================  =================  =================
   adc flops                   285 to 400 ps      273 to 293 ps
   dmd flops                   313 to 365 ps      292 to 335 ps
   hclk flops                  207 to 276 ps      194 to 255 ps
   adc register-file pins      227 to 372 ps      252 to 318 ps
   OCC control flops           308 ps, 360 ps     15 ps
   ==========================  =================  =================

The farthest history files (5 repeaters) cannot reach the 40 ps lead and
arrive up to 30 ps after the median adc flop. The clock report on this
database passed in every mode, with 74.8 ps of adc skew at most.
