.. ===========================================================================
.. route-5.rst   Clock sinks moved in the ECO, and the whole sign-off passed
.. ===========================================================================

=========================================================
route-5: Distant Clock Sinks and the Passing Sign-off
=========================================================

Route-4 left one miss in the whole sign-off: the clock pin of
``u_regs.coef_wen[5]`` had 117 ps of slew at TT against 60 ps. Reading the
routed database showed why. The flop sits beside coefficient file 5, whose
write enable it drives, at (42.4, 22.1) um, while its leaf net belongs to
the register bank's cluster at (99, 115) um. The resizer had put a BUFx16f
(``max_length10870``) at the cluster, and that buffer drove the flop alone
over 149 um. No hclk tree leaf lies nearer than the coefficient files'
clock branches.

Run
===

The tree, global route and detailed route were run again with the flow of
commit f85b080 at ``THREADS=8``, from the synthesised, placed and stitched
databases of route-4 (RTL of commit a8d14a6; the stage inputs up to scan
are unchanged). The tree script now sources the buffer procedure that the
ECO uses. Its ``cts.odb`` and ``route.odb`` came out byte-identical to
route-4's, so the routed design is route-4's and only the ECO differs.

The ECO of commit f85b080 moves each clock sink that lies more than 100 um
from its driver to the nearest buffer of the same clock source that drives
no register file clock pin, and removes a driver left without loads:

.. code-block:: text

   ECO: u_regs.coef_wen\[3\]$_SDFF_PP0_ moved from clkbuf_4_12_0_hclk_root to clkbuf_macro_7_2, 62.0 um away
   ECO: u_regs.coef_wen\[4\]$_SDFF_PP0_ moved from clkbuf_4_12_0_hclk_root to clkbuf_macro_7_2, 62.8 um away
   ECO: u_regs.coef_wen\[5\]$_SDFF_PP0_ moved from max_length10870 to clkbuf_macro_11_3, 30.5 um away
   ECO: 3 distant clock sinks moved to a nearer buffer
   ECO: 2 clock leaf groups given a buffer of their own

A first trial (ECO of the working tree before f85b080, on a copy of
route-4) allowed any buffer. It hung coef_wen[3] and [4] on the buffer
that drives coefficient file 3's write clock pin (25 fF), and the
sign-off's clock check then found them at 73.8 ps of slew at TT, with the
file pin itself at 55.3 ps. Buffers that drive a file pin are therefore
passed over; the chosen ones drive only the next repeater of a file
branch.

Commit d9ea6e1 then took a removed driver out of the candidates and left
lone buffers alone where nothing had moved. Its ECO, run again on this
routed database at 8 threads, wrote an ``eco.odb`` byte-identical to this
run's.

.. table:: route-5 figures, SS, 5% OCV, flow parasitics

   ==============================  ========================================
   Item                            Result
   ==============================  ========================================
   tree to detailed route          as route-4 (identical databases)
   ECO                             3 sinks moved, 1 buffer removed, 2 leaf
                                   groups split, 3,366 nets routed again,
                                   0 router markers
   after the ECO                   adc +11.3 ps, dmd +8.1 ps, hclk
                                   +1432.5 ps, hold +6.3 ps
   cells                           81,930, 5.4% SLVT
   stage times                     tree 11 min, detailed route 20, ECO
                                   13, fill 1.5, stream 2 (global route
                                   not rerun: its inputs were unchanged)
   ==============================  ========================================

The project's own checks of the final database all pass
(``scripts/own_checks.sh``, 7 passed, 0 failed):

.. code-block:: text

   Mode     Clock     Domain      Pins   Min (ps)   Max (ps)     Skew  Verdict
   func     adc_clk   adc         5393      237.1      302.0     64.9  PASS
   func     adc_clk   occ_adc        9       26.5       26.6      0.1  PASS
   func     dmd_clk   dmd         6050      277.3      327.1     49.9  PASS
   func     dmd_clk   occ_dmd        9       27.2       27.4      0.2  PASS
   func     hclk      hclk         170      154.5      205.4     50.8  PASS
   shift    adc_clk   occ_adc        9       26.5       26.6      0.1  PASS
   shift    dmd_clk   occ_dmd        9       27.2       27.4      0.2  PASS
   shift    scan_clk  adc         5393      304.8      369.7     64.9  PASS
   shift    scan_clk  dmd         6050      342.8      392.7     49.9  PASS
   shift    scan_clk  hclk         170      195.3      246.1     50.8  PASS
   capture  adc_clk   adc         5393      237.1      302.0     64.9  PASS
   capture  adc_clk   occ_adc        9       26.5       26.6      0.1  PASS
   capture  dmd_clk   dmd         6050      277.3      327.1     49.9  PASS
   capture  dmd_clk   occ_dmd        9       27.2       27.4      0.2  PASS
   capture  scan_clk  hclk         170      195.3      246.1     50.8  PASS
   Note: wires from eco.spef, extracted from the routed design

   adc: 100 captures (50 double), 150 of 150 pulses, 0 captures miscounted, 0 clipped
   dmd: 100 captures (50 double), 150 of 150 pulses, 0 captures miscounted, 0 clipped
   Design build/flow/final.odb: 5 hold cuts inside scan_clk proved, 0 endpoints failed
   chains 8 of 8: 1339/1339/1339/1338/2010/2010/2010/156 flops, 64 bits each, 0 wrong
   SLVT share 5.4% of cells, limit 32%  PASS
   PASS  outline      core 217.78 x 136.08 um, 1.600:1
   PASS  utilization  45.8% of the core with 3.0% in hold strips

The hclk skew fell from 64.5 to 50.8 ps, because the three write enable
flops now share their files' branches. The four-state run found every
control output known after reset.

Whole sign-off
==============

``signoff run signoff/verdin_ddc.toml -j 3 --record`` ran on this database
in 51 minutes, with ``tb/pending`` empty, from the tree of commit f85b080
(the netlist benches of commit 70a5ebe were in place before its faults
check ran), and ended::

   SIGNOFF PASS verdin_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. table:: Worst slack of the whole sign-off, extracted parasitics, 5% OCV

   ========  ==========  ==========  ==========  ==========  ==========  ==========
   Mode      Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
   ========  ==========  ==========  ==========  ==========  ==========  ==========
   func      +8.1 ps     +27.0 ps    +187.8 ps   +15.1 ps    +263.6 ps   +6.3 ps
   shift     +369.2 ps   +27.0 ps    +537.3 ps   +15.1 ps    +626.7 ps   +6.3 ps
   capture   +8.1 ps     +27.0 ps    +187.8 ps   +15.1 ps    +263.6 ps   +6.3 ps
   ========  ==========  ==========  ==========  ==========  ==========  ==========

.. code-block:: text

   pass setup/func/SS | 0.008061 ns, u_lane.u_sched.slot_ctx[2]/QN to u_lane.u_nco.freq_active[151]/D
   pass hold/func/FF | 0.006289 ns, u_select.sw_data[27]/QN to u_slices.u_slice1.u_rf/wdata_in[27]
   pass slew/func/TT | 36.877 ps (at most 60), u_regs.hrdata[21]/CLK; 0 of 11603 pins over
   pass port_skew/func/SS/hclk | 0.031309 ns (at most 0.2), u_regs.coef_wen[0]/CLK; 0 of 131 port registers over
   pass drop/VDD | 2.2052 % (at most 3), 13.9 mV at u_front.u_history.u_hist3.u_rf
   pass drop/VSS | 2.6649 % (at most 3), 16.8 mV at u_front.u_history.u_hist3.u_rf
   pass total | 123.3 mW on the run test=workload, mode func, corner SS
   pass opens | 0 of 82703 signal nets open
   PASS  drc  3 of 3 items passed (62 of the die's 308 windows)
   PASS  lvs  7 of 7 items passed
   PASS  faults  9 of 9 items passed

The faults check planted nine faults, among them the new hold cut on the
bank flops' scan inputs, which the proof of the shift hold cuts rejects.
The exceptions check still notes that the five hold cuts inside scan_clk
need the project's proof; ``scripts/shift_hold_cuts.tcl`` is that proof,
and it passes on this database. The deck ran on the 62 windows that the
sign-off draws and left 31,055 markers in the 15 rules that it does not
judge. Two further draws of 62 windows each (``--only drc --seed 2`` and
``--seed 3`` on the same GDS) passed as well, with 29,904 and 30,464
unjudged markers; how far the three draws overlap was not measured, and
windows that none of them drew were not checked. ``final.png`` is the
stream of this run.

A make from a clean checkout synthesises again. Synthesis numbers some
internal nets of ``u_fft.u_s3`` and ``u_fft.u_split`` differently from run
to run (two runs of the same RTL differed only in those numbers), so such a
build gives a layout of its own rather than this one.
