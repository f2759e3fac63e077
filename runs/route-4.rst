.. ===========================================================================
.. route-4.rst   Committed RTL to GDS, ECO and whole sign-off
.. ===========================================================================

====================================================
route-4: Committed RTL to GDS and the Whole Sign-off
====================================================

The RTL of commit a8d14a6 (transfer tag and held slice buffer reset) ran
from synthesis to placement, scan, the tree, global and detailed route with
the flow of commit 02a9b80, at ``THREADS=8``, from an RTL copy taken at that
commit. The ECO, fill and stream then ran with the flow of commit 9822fbb,
which adds the port buffers, the OCC arming branches, the clock leaf split
and the extraction in a session of its own. Route-5 has the same routed
design with another ECO; ``final.png`` is its stream.

.. table:: route-4 figures, SS, 5% OCV, flow parasitics

   ==============================  ========================================
   Item                            Result
   ==============================  ========================================
   synthesis                       73,474 cells, 11,541 scan flops
   after the tree                  adc 0.0 ps, dmd -1.6 ps, hold +7.4 ps
   global route                    0 overflow, 15.0% of resources, M2 34%
   after global route              adc 0.0 ps, dmd +2.3 ps, hold +10.0 ps
   router markers by pass          18,878, 2,285, 1,367, 41, 2, 2, 0
   after detailed route            adc +11.3 ps, dmd +8.8 ps, hold -1.7 ps
   ECO                             3 clock leaves split, 3,360 nets routed
                                   again, 0 markers
   after the ECO                   adc +10.9 ps, dmd +8.1 ps, hold +6.3 ps
   cells                           81,930, 5.4% SLVT
   stage times                     place 25 min, tree 10, global route 12,
                                   detailed route 28, ECO 18, stream 5
   ==============================  ========================================

The project's own checks of the final database all pass
(``scripts/own_checks.sh``):

.. code-block:: text

   Mode     Clock     Domain      Pins   Min (ps)   Max (ps)     Skew  Verdict
   func     adc_clk   adc         5393      237.1      302.9     65.8  PASS
   func     adc_clk   occ_adc        9       26.5       26.6      0.1  PASS
   func     dmd_clk   dmd         6050      277.1      327.0     49.9  PASS
   func     dmd_clk   occ_dmd        9       27.2       27.4      0.2  PASS
   func     hclk      hclk         170      159.8      224.3     64.5  PASS
   shift    scan_clk  adc         5393      304.9      370.7     65.8  PASS
   shift    scan_clk  dmd         6050      342.4      392.2     49.9  PASS
   shift    scan_clk  hclk         170      200.5      265.0     64.5  PASS
   capture  adc_clk   adc         5393      237.1      302.9     65.8  PASS
   capture  dmd_clk   dmd         6050      277.1      327.0     49.9  PASS
   Note: wires from eco.spef, extracted from the routed design

   chain 4: 2010 flops, not inverting, 64 bits checked, 0 wrong  PASS
   adc: 100 captures (50 double), 150 of 150 pulses, 0 captures miscounted, 0 clipped
   dmd: 100 captures (50 double), 150 of 150 pulses, 0 captures miscounted, 0 clipped
   SLVT share 5.4% of cells, limit 32%  PASS
   PASS  outline      core 217.78 x 136.08 um, 1.600:1
   PASS  utilization  45.8% of the core with 3.0% in hold strips

The scan chains hold 1,339, 1,339, 1,339 and 1,338 adc flops, three chains
of 2,010 dmd flops and 156 hclk flops; all eight flushed 64 bits without an
error. Every control output was known after reset in the four-state run.

Whole sign-off
==============

``signoff run signoff/verdin_ddc.toml -j 3 --record`` ran on this database
in 57 minutes. It passed 26 checks: lock, design, bench, coverage, mutants,
size, structure, crossings, equiv, rtl, placement, macros, grid, routing,
power, ir, drc, lvs, corners, parasitics, slack, electrical, sdc,
constrained, exceptions and goals. Three failed:

- gatesim: every run passed on both netlists from all four starts, so the
  pending row for the gate-level misses had to go.
- clocks: ``slew/*/TT: 117.41 ps (at most 60), u_regs.coef_wen[5]/CLK; 1 of
  11603 pins over``. A BUFx16f 149 um away drives that flop alone. The ECO's
  leaf split had looked only at nets whose sinks spread over 90 um.
- faults: the clean run of the planted clock fault read placement estimates,
  under which dmd_clk reaches 350.6 ps; the fault now reads the ECO's SPEF.

With the gate-level row removed, the slew pin listed in ``tb/pending`` and
the fault reading the SPEF (commit cc61ce3), the whole run was repeated on
the same database in 52 minutes and ended ``SIGNOFF OPEN verdin_ddc (not
signed off): 28 passed; open: clocks``. Its figures are in
``runs/signoff.csv``, and the faults check now plants all eight faults with
a passing clean run.

.. table:: Worst slack of the whole sign-off, extracted parasitics, 5% OCV

   ========  ==========  ==========  ==========  ==========  ==========  ==========
   Mode      Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
   ========  ==========  ==========  ==========  ==========  ==========  ==========
   func      +8.1 ps     +27.0 ps    +187.8 ps   +15.1 ps    +263.0 ps   +6.3 ps
   shift     +369.6 ps   +27.0 ps    +537.3 ps   +15.1 ps    +626.7 ps   +6.3 ps
   capture   +8.1 ps     +27.0 ps    +187.8 ps   +15.1 ps    +263.0 ps   +6.3 ps
   ========  ==========  ==========  ==========  ==========  ==========  ==========

.. code-block:: text

   pass setup/func/SS | 0.008062 ns, u_lane.u_sched.slot_ctx[2]/QN to u_lane.u_nco.freq_active[151]/D
   pass hold/func/FF  | 0.006291 ns, u_select.sw_data[27]/QN to u_slices.u_slice1.u_rf/wdata_in[27]
   pass setup/shift/SS | 0.36956 ns, test_mode to u_occ_adc.count[2]/D
   pass drop/VDD | 2.2052 % (at most 3), 13.9 mV at u_front.u_history.u_hist3.u_rf
   pass drop/VSS | 2.6649 % (at most 3), 16.8 mV at u_front.u_history.u_hist3.u_rf
   pass total | 123.3 mW on the run test=workload, mode func, corner SS
   PASS  drc  3 of 3 items passed (62 of the die's 308 windows)
   PASS  lvs  7 of 7 items passed

The deck ran on 62 of the die's 308 windows, which the sign-off draws, and
left 31,056 markers in 15 rules that stock blocks break too out of its
verdict; the other windows were not checked.

The scan_en path to the OCC synchronizers, which failed shift setup by
0.639 ns in route-3, now has 0.37 ns or more in shift, where the worst path
is test_mode into the OCC counter. The register files take 91.2 mW of the
123.3 mW, as the specification's macro figures state.

A trial ECO on the same routed database split clock nets by the distance of
their sinks from the driver, and gave the slow flop a buffer of its own (4
groups, 0 router markers, hold +6.3 ps). The sign-off's clock check then
passed, slew included, but the project's clock report failed on hclk skew:

.. code-block:: text

   func     hclk      hclk         170      159.8      245.8     86.0  FAIL

The flop moved from 224.3 to 245.8 ps, and the coefficient files' write
clocks stay at 159.8 ps. That ECO was set aside (the committed ECO is the
one of this run) until the hclk register-file branches are raised with it.
