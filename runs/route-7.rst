.. ===========================================================================
.. route-7.rst   Frozen outline signed off from a clean checkout
.. ===========================================================================

=====================================================
route-7: The Frozen Outline from a Clean Checkout
=====================================================

Route-7 is the build of the frozen RTL (commit a8d14a6) that release 1.0
hands off. It was made in a fresh clone whose ``build/`` was a new empty
folder: ``make final THREADS=8`` at commit e2fb427 through detailed route,
then, in the same clone and build at commit 791ce30, the two ECO stages,
fill and stream (the stages before them were not rerun, because their
inputs were unchanged). ``make -j3 views`` at commit 7e10ca6 and ``make
signoff`` at commit 052694f followed there. The HOME folder was the
developer's own.

Build
=====

Synthesis, floorplan, power grid, placement and scan stitching gave the
same databases byte for byte as route-6, another clone of an earlier commit.
The tree then used the register-file branches of commit e2fb427, with a
repeater at each file's pins.

.. table:: route-7 flow figures, SS, flow view

   ==============================  ========================================
   Item                            Result
   ==============================  ========================================
   synthesis                       73,460 cells, 11,603 flops, 14 macros
   core and die                    210.4 x 131.5 um, die 28,414 um2
   utilization at the floorplan    45.8% after taps, placement 0.56
   after the tree                  adc +8.3 ps, dmd +9.7 ps, hold +5.9 ps
   global route                    0 overflow, 16.6% of resources, M2 39%
   after global route              adc +8.9 ps, dmd +11.1 ps, hold +10.0 ps
   router markers by pass          18,412, 2,160, 1,287, 24, 11, 1, 1, 0
   after detailed route            adc +16.2 ps, dmd +10.3 ps, hold -1.4 ps
   first ECO                       3,022 nets routed again; hold +5.2 ps
   second ECO                      2,503 nets routed again, 0 markers;
                                   adc +16.3 ps, dmd +10.3 ps, hold +10.0 ps
   cells                           81,817, 5.5% SLVT
   stage times                     synthesis 1 min, place 22, tree 14,
                                   global route 15, detailed route 30,
                                   ECO 21, second ECO 16, fill and stream 4
   ==============================  ========================================

The stage times were taken with a second flow run sharing the 15 cores.

Register-file clocks
====================

The tree report gives each file's lead over the median flop of its domain
(positive is earlier). The planned lead is 40 ps. The farthest history
files are still late, by 14.1 ps at most against 36.0 ps in route-6 and
33 ps in route-5, and the coefficient files' hclk write clocks are 22 to
31 ps late, which costs nothing on the 4 ns bus clock.

.. table:: Register-file clock leads after the tree, SS

   ========================  =================  =================
   Files                     Clock              Lead (ps)
   ========================  =================  =================
   coefficient files 0-5     rclk (adc_clk)     1.2 to 33.3
   coefficient files 0-5     wclk (hclk)        -31.4 to -22.5
   history files 0, 1, 5     adc_clk            -14.1, -4.9, -7.7
   history files 2, 3, 4     adc_clk            16.5, 22.8, 14.4
   slice files 0, 1          wclk (adc_clk)     22.4, 32.7
   slice files 0, 1          rclk (dmd_clk)     32.0, 33.2
   ========================  =================  =================

Whole sign-off
==============

``make signoff`` ran the whole sign-off (``signoff run
signoff/verdin_ddc.toml -j 3 --record``), the own checks and the timing
model check on the final database. The release run (``signoff run
signoff/verdin_ddc.toml --release -j 3 --out build/release_signoff``) ran
beside it on the same build. Both took about 45 minutes and ended:

.. code-block:: text

   SIGNOFF PASS verdin_ddc: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS verdin_ddc: 30 passed; not applicable: lock, frozen, antenna, levels

The clone had no lock folder beside it, so lock was not applicable there;
``signoff run --only lock`` in the repository passed. The release run
judged record against the ``runs/signoff.csv`` that the recording run
beside it had written a few minutes earlier (cell area recorded as 11,739
um2, measured 11,739), and passed it.

.. table:: Worst slack of the whole sign-off, extracted parasitics, 5% OCV

   ========  ==========  ==========  ==========  ==========  ==========  ==========
   Mode      Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
   ========  ==========  ==========  ==========  ==========  ==========  ==========
   func      +10.3 ps    +22.5 ps    +202.9 ps   +15.1 ps    +272.7 ps   +10.0 ps
   shift     +372.9 ps   +22.5 ps    +541.0 ps   +15.1 ps    +629.7 ps   +10.0 ps
   capture   +10.3 ps    +22.5 ps    +202.9 ps   +15.1 ps    +272.7 ps   +9.1 ps
   ========  ==========  ==========  ==========  ==========  ==========  ==========

.. code-block:: text

   slack setup/func/SS  | 0.010294 ns, u_lane.u_sched.slot_ctx[2]$_DFF_P_/QN to u_lane.u_nco.freq_active[178]$_DFF_P_/D
   slack hold/func/FF   | 0.010034 ns, u_front.u_input.sample_word[39]$_DFF_P_/QN to u_front.u_history.u_hist0.u_rf/wdata_in[39]
   hold/capture/FF      | 0.009052 ns, hwdata[5] to u_front.u_coef.u_coef2.u_rf
   slack hold/func/TT   | 0.015069 ns, u_lane.u_halfband.read_taps[94]$_DFF_P_/QN to ...g_context[4].even_line[154]$_DFF_P_/SI
   slew/func/TT         | 57.178 ps (at most 60), u_regs.coef_wen[0]$_SDFF_PP0_/CLK; 0 of 11603 pins over
   drop/VDD             | 1.9308 % (at most 3), 12.2 mV at u_front.u_history.u_hist4.u_rf
   drop/VSS             | 2.1394 % (at most 3), 13.5 mV at u_front.u_history.u_hist4.u_rf
   power total          | 123.5 mW on the run test=workload, mode func, corner SS
   routing opens        | 0 of 82590 signal nets open
   goals die_area_um2   | 28414 (at most 28600)
   rebuilt              | 22 of 22 items passed
   faults               | 9 of 9 items passed

The worst paths by class:

- Setup at SS is the NCO frequency-word path from ``slot_ctx[2]`` to the
  context-gated ``freq_active`` registers. The capture clock comes through
  each context's clock gate, which the tree builds about 75 ps earlier than
  the scheduler's leaf, so the path loses that much to skew. The setup
  margin held it at +10.3 ps; a later tree could delay the gated branches,
  since the paths out of ``freq_active`` have slack to spare, but that
  useful skew was not planned in this run.
- Hold at FF is the history files' write data. hist0's clock arrives
  14 ps after the median adc flop, and the second ECO padded its data to
  the 10 ps margin. The slice buffer's write data, the worst class of
  route-5, now has its files 22 to 33 ps ahead of the median flop.
- Hold in capture is the bus write data to coefficient file 2, whose hclk
  write clock is 24 ps late; the flow times capture's port budgets with
  func's clocks, and the sign-off found 0.9 ps less than the flow.

Margins against the sign-off
============================

The table gives the flow's own worst slack at each stage and the
sign-off's, over route-4, route-5 and route-7 (setup at SS, hold at FF;
route-5 reused route-4's stages up to detailed route).

.. table:: Flow slack by stage against the sign-off, ps

   ==================  ===========  ===========  ===========  ===========
   Stage               route-4      route-4      route-7      route-7
                       setup SS     hold FF      setup SS     hold FF
   ==================  ===========  ===========  ===========  ===========
   after the tree      -1.6         +7.4         +8.3         +5.9
   after global route  0.0          +10.0        +8.9         +10.0
   detailed route      +8.8         -1.7         +10.3        -1.4
   first ECO           +8.1         +6.3         +10.3        +5.2
   second ECO          none         none         +10.3        +10.0
   sign-off            +8.1         +6.3         +10.3        +10.0 func,
                                                              +9.1 capture
   sign-off, hold TT   n/a          +15.1        n/a          +15.1
   ==================  ===========  ===========  ===========  ===========

The flow's last figures equal the sign-off's in func to 0.1 ps in all three
runs; capture's port budgets cost 0.9 ps more hold at FF in route-7. The
detailed route moved setup by +1 to +9 ps and hold by -11 to -12 ps against
global route, and the first ECO's repair on estimates did not recover the
hold margin, which the second ECO then did on extracted wires.

Own checks
==========

``scripts/own_checks.sh`` on the final database: 7 passed, 0 failed.

.. code-block:: text

   Mode     Clock     Domain      Pins   Min (ps)   Max (ps)     Skew  Verdict
   func     adc_clk   adc         5393      223.5      276.0     52.5  PASS
   func     adc_clk   occ_adc        9       26.5       26.6      0.1  PASS
   func     dmd_clk   dmd         6050      284.1      338.9     54.7  PASS
   func     dmd_clk   occ_dmd        9       27.5       27.6      0.1  PASS
   func     hclk      hclk         170      158.9      208.2     49.3  PASS
   shift    scan_clk  adc         5393      298.9      351.4     52.5  PASS
   shift    scan_clk  dmd         6050      344.2      398.9     54.7  PASS
   shift    scan_clk  hclk         170      197.6      246.8     49.3  PASS
   capture  adc_clk   adc         5393      223.5      276.0     52.5  PASS
   capture  dmd_clk   dmd         6050      284.1      338.9     54.7  PASS
   capture  scan_clk  hclk         170      197.6      246.8     49.3  PASS

   func     adc_clk   adc       TT       5393      164.7      208.8     44.0
   func     adc_clk   adc       FF       5393      133.6      174.1     40.5
   func     dmd_clk   dmd       TT       6050      211.0      256.0     45.0
   func     dmd_clk   dmd       FF       6050      171.0      212.1     41.1
   func     hclk      hclk      TT        170      118.4      159.2     40.8
   func     hclk      hclk      FF        170       97.5      133.0     35.5

   adc root / adc flop / dmd root / dmd flop: 100 captures (50 double), 150 of 150 pulses, 0 clipped
   OCC PASS
   chains 8 of 8: 1339/1339/1339/1338/2010/2010/2010/156 flops, 64 bits each, 0 wrong; SCAN PASS
   Design build/flow/final.odb: 5 hold cuts inside scan_clk proved, 0 endpoints failed
   SLVT share 5.5% of cells, limit 32%  PASS
   PASS  utilization  cells, taps and macros 45.8% of the core, hold strips 3.0% of it in the free area
   XPROP PASS

The OCC record of the release netlist is the first block above: the
zero-delay simulation of route-7's routed netlist, per domain 50
shift-to-capture switches with one pulse and 50 with two, with the pulses
counted at each OCC output and at the farthest scan flop of its tree
(``u_fft.at[10]`` and ``u_lane.u_farrow.first_carry[10]`` on route-5's
netlist; the script picks them again on each netlist).

Timing model check
==================

``make check-model``, the last step of ``make signoff``, failed on the views
of route-7 and so ended the target with an error:

.. code-block:: text

   Mode     Corner  Figures   Beyond  Worst mismatch                               Verdict
   func     SS          542        7  -6.09 ps, max rise at out_q[5], dmd_clk rise FAIL
   func     TT          542       10  -7.11 ps, max fall at out_q[5], dmd_clk rise FAIL
   func     FF          542       19  -8.25 ps, max fall at out_q[5], dmd_clk rise FAIL
   shift    SS          654        7  -6.09 ps, max rise at out_q[5], scan_clk rise FAIL
   capture  FF          542       19  -8.25 ps, max fall at out_q[5], dmd_clk rise FAIL
   TIMING MODEL FAIL

Every miss is a latest clock-to-output of an east output that the late
model gives 5 to 8 ps earlier than flat timing. ``write_timing_model`` adds
the port load to a lumped table, while the flat side times the extracted
port wire with the load at its end, and route-7's east port wires are
longer than route-5's, whose views passed with -3.6 ps. Setup, hold and the
early models agree within tolerance. The miss stands in ``tb/pending``; the
fix is to time the late tables flat per load point, as ``write_early.tcl``
does for the early ones.

The late models now have their tables timed flat per load point as well
(``scripts/views/write_tables.tcl``), and the check, extended to 10 and
60 fF, passes on this layout; route-8 (``runs/route-8.rst``) records it.
