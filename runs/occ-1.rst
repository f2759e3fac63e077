.. ===========================================================================
.. occ-1.rst   OCC pulses at the roots and at one flop of each tree
.. ===========================================================================

==============================================
occ-1: OCC Pulses at the Roots and at a Flop
==============================================

The OCC simulation of route-5 counted pulses only at the two OCC roots, the
OR2 outputs of ``u_occ_adc`` and ``u_occ_dmd``. A pulse lost or cut on a
branch of the tree below a root would not have shown there. The bench now
also watches the clock pin of one scan flop in each tree, and each of the
four nets must carry exactly the programmed pulses at full width.

Bench
=====

``scripts/netlist_cells.py flops`` picks the flop from the netlist. It
follows each root through every cell with a Y output and takes the scan
flop with the most cells between it and the root, ties broken by name. It
stops at the functional clock gates, because their flops take a capture
pulse only when the design enables them. On the route-5 netlist it picks the
following pins.

.. table:: Clock nets watched on the route-5 netlist

   ======  ========================  =============================================  =================
   Domain  Root (output Y)           Flop (pin CLK)                                 Between them
   ======  ========================  =============================================  =================
   adc     ``u_occ_adc.u_root_or``   ``u_fft.at[10]$_SDFF_PP0_`` (SDFHx1)           5 clock buffers
   dmd     ``u_occ_dmd.u_root_or``   ``u_lane.u_farrow.first_carry[10]$_DFF_P_``    9 clock buffers
                                     (SDFHx1)
   ======  ========================  =============================================  =================

Every adc flop lies five buffers below its root, so the name decides there.
Each net has a counter of its own. For every capture it checks that the
number of pulses equals the programmed one, that each pulse is as wide as
the functional clock's high time (444.45 ps for adc_clk, 500 ps for dmd_clk,
within 0.5 ps), that the two pulses of a double capture are one period
apart, and that each shift burst gives exactly four scan_clk pulses.

Run
===

``scripts/occ_sim.sh build/flow_f/final.odb`` simulated the netlist of the
route-5 database (591,941 instances with fill and taps) at zero delay with
Icarus, from the tree of commit 56ea433 with the bench and scripts of this
record. Of the 100 shift-to-capture switches, the first 50 program one adc
pulse and two dmd pulses and the last 50 the reverse, so each domain sees 50
switches of each kind. The fall of scan_en moves by up to 2 ns from switch
to switch, so it meets both clocks at varying phase. The run took 1 min
41 s.

.. table:: OCC pulses on the route-5 netlist, zero delay

   =========  ===============  =========  =======  ==========  =======  =============
   Net        Switches 1 / 2   Expected   Counted  Miscounted  Clipped  Shift pulses
   =========  ===============  =========  =======  ==========  =======  =============
   adc root   50 / 50          150        150      0           0        400 of 400
   adc flop   50 / 50          150        150      0           0        400 of 400
   dmd root   50 / 50          150        150      0           0        400 of 400
   dmd flop   50 / 50          150        150      0           0        400 of 400
   =========  ===============  =========  =======  ==========  =======  =============

.. code-block:: text

   Roots: adc u_occ_adc.u_root_or dmd u_occ_dmd.u_root_or (output Y)
   Flops: adc u_fft.at[10]$_SDFF_PP0_ dmd u_lane.u_farrow.first_carry[10]$_DFF_P_ (pin CLK)
   adc root: 100 captures (50 double), 150 of 150 pulses, 0 captures miscounted, 0 clipped, 0 off the clock period, first pulse 7.0 to 8.0 cycles after the fall; 400 of 400 shift pulses, 0 shifts miscounted, 0 not scan_clk  PASS
   adc flop: 100 captures (50 double), 150 of 150 pulses, 0 captures miscounted, 0 clipped, 0 off the clock period, first pulse 7.0 to 8.0 cycles after the fall; 400 of 400 shift pulses, 0 shifts miscounted, 0 not scan_clk  PASS
   dmd root: 100 captures (50 double), 150 of 150 pulses, 0 captures miscounted, 0 clipped, 0 off the clock period, first pulse 7.0 to 8.0 cycles after the fall; 400 of 400 shift pulses, 0 shifts miscounted, 0 not scan_clk  PASS
   dmd flop: 100 captures (50 double), 150 of 150 pulses, 0 captures miscounted, 0 clipped, 0 off the clock period, first pulse 7.0 to 8.0 cycles after the fall; 400 of 400 shift pulses, 0 shifts miscounted, 0 not scan_clk  PASS
   OCC PASS

The first capture pulse comes 7 to 8 functional cycles after scan_en falls,
as the three-flop synchronizer and the window counter of each OCC set it.

Planted fault
=============

``tests/faults/plant_occ_branch.py`` puts an AND2 ahead of the clock pin of
the watched dmd flop, gated by the QN of ``u_occ_dmd.double_sampled``. Every
capture programmed for two pulses then reaches the root in full and the flop
not at all. The bench of route-5 and this one were both run on that netlist.

.. table:: Gated dmd branch, before and after the flop counters

   ===================  ====================  ==================================
   Bench                dmd root              dmd flop
   ===================  ====================  ==================================
   route-5 (roots)      150 of 150, PASS      not watched; verdict OCC PASS
   occ-1                150 of 150, PASS      50 of 150, 50 captures and 50
                                              shift bursts miscounted; OCC FAIL
   ===================  ====================  ==================================

.. code-block:: text

   occ_branch_gated: u_lane.u_farrow.first_carry[10]$_DFF_P_ CLK gated by u_occ_dmd.double_sampled$_DFFE_PP_ QN \u_occ_dmd._18_
   dmd root: 100 captures (50 double), 150 of 150 pulses, 0 captures miscounted, 0 clipped, 0 off the clock period, first pulse 7.0 to 8.0 cycles after the fall; 400 of 400 shift pulses, 0 shifts miscounted, 0 not scan_clk  PASS
   dmd flop: 100 captures (50 double), 50 of 150 pulses, 50 captures miscounted, 0 clipped, 0 off the clock period, first pulse 7.0 to 8.0 cycles after the fall; 200 of 400 shift pulses, 50 shifts miscounted, 0 not scan_clk  FAIL
   occ_sim: 3 of 4 clock nets passed
   OCC FAIL

The sign-off's own OCC fault (``occ_clipped_pulse``, the dmd functional
clock gate made a plain AND2 in the synthesised netlist) still fails, now at
both dmd nets with 250 of 150 pulses and 100 clipped. On the unchanged
synthesised netlist, which has no scan flops, a plain flop stands in and all
four nets pass.

Not checked
===========

The run is at zero delay, so it says nothing about pulse width after the
real tree delays. One flop per tree is watched, out of 5,373 adc and 6,048
dmd flops, and none of the 16 register file clock pins on the two trees. A
gate on any other branch would go unseen. The 3,702 dmd flops behind the 64
functional clock gates are passed over by design. hclk has no OCC, and its
capture clock through the hclk mux is not simulated here.
