.. ===========================================================================
.. route-11.rst   Clean-clone build of the tree-stage clock plan
.. ===========================================================================

=====================================================
route-11: Clean-Clone Build of the Clock Plan
=====================================================

Route-11 is the first build of the whole clock plan of specification
section 9.1 from a clean checkout. A fresh clone of commit 3d05efb, with a
new empty ``build/`` folder, an empty HOME and the locked files beside it,
ran ``make final THREADS=8`` and ``make -j3 views``. The 27 text views that
it wrote were committed as fb4e607, the clone was brought to that commit,
and ``make signoff THREADS=8`` then found every stage and view up to date
and ran the checks. The release run ran beside it from the same clone with
``--out build/release_signoff``. A second fresh clone of 3d05efb built the
flow to the GDS beside the first, at a lower priority.

Both clones gave byte-identical stage databases and reports from synthesis
to ``final.odb``, and the same DEF and netlist. The sign-off passed, but
hold at FF in capture reached only +12.9 ps against the +15 ps target of
this release, so route-11 is not the release layout. Run route-12 adds the
capture-mode hold ECO described below.

Stage times
===========

The table below gives each stage's time in the first clone (end times of
the stage outputs).

.. table:: Route-11 stage times at ``THREADS=8``

   ==============================  =========
   Stage                           Time
   ==============================  =========
   synthesis                       1 min
   floorplan and power grid        2 min
   placement                       13 min
   scan stitching                  5 min
   clock trees                     16 min
   global route                    11 min
   detailed route                  19 min
   first ECO                       23 min
   second ECO                      21 min
   fill, stream and picture        4 min
   to the GDS                      114 min
   views, ``make -j3``             26 min
   ``make signoff`` (checks only)  65 min
   release run, beside it          50 min
   ==============================  =========

The largest process was 16.2 GB resident (second clone), and ``build/``
held 4.1 GB after the views.

Clock plan
==========

The tree stage built the whole plan: no ECO stage edited a clock net. The
hclk file branches aimed at the bank median (commit a7c0b4b) took the hclk
skew from route-9's 60.3 ps to 36.8 ps. Clock report on the final
database, judged at SS (own checks, 7 passed, 0 failed):

.. code-block:: text

   Mode     Clock     Domain      Pins   Min (ps)   Max (ps)     Skew  Verdict
   func     adc_clk   adc         5393      216.3      269.2     52.9  PASS
   func     dmd_clk   dmd         6050      244.5      290.7     46.2  PASS
   func     hclk      hclk         170      153.0      189.8     36.8  PASS
   shift    scan_clk  adc         5393      299.2      352.1     52.9  PASS
   shift    scan_clk  dmd         6050      320.4      366.6     46.2  PASS
   shift    scan_clk  hclk         170      237.1      273.9     36.8  PASS
   capture  scan_clk  hclk         170      237.1      273.9     36.8  PASS

The useful-skew step of the tree stage delayed four of the six NCO context
gates by one buffer each. Worst slack of the paths out of and into each
gate's 49 registers, at placement estimates, before and after the step:

.. code-block:: text

   Clock gate                         Flops  Out (ps)   In (ps) Out after  In after Buffers  Shift
   u_lane.u_nco.g_context[0]...          49     222.9     -50.7     204.5     -33.6       1   18.4
   u_lane.u_nco.g_context[1]...          49     223.5     -51.7     204.6     -34.1       1   18.9
   u_lane.u_nco.g_context[2]...          49     229.2     -51.1     210.8     -33.9       1   18.4
   u_lane.u_nco.g_context[3]...          49     221.9     -47.7     221.9     -47.7       0    0.0
   u_lane.u_nco.g_context[4]...          49     218.0     -52.7     199.7     -35.6       1   18.3
   u_lane.u_nco.g_context[5]...          49     224.3     -48.0     224.3     -48.0       0    0.0

The two contexts without a buffer were bounded by the skew limit (55 ps
after the earliest dmd_clk sink). After the ECOs the frequency-word path
(``u_lane.u_sched.slot_ctx[2]`` to ``u_lane.u_nco.freq_active[178]``) is
again the worst setup path at SS, at +27.1 ps.

Whole sign-off
==============

.. code-block:: text

   SIGNOFF PASS verdin_ddc: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS verdin_ddc: 31 passed; not applicable: frozen, antenna, levels

The first line is ``make signoff`` (with ``--record``), the second the
release run. The lock check passed in the clone. The own checks passed 7
of 7 and the timing model check passed in all nine modes and corners, with
at most 2.02 ps between model and layout. From the report: clock slew
37.9 ps at TT, IR drop 2.14% (VSS), power 124.0 mW at SS, 86,151 placed
cells, 0 router violations.

.. table:: Route-11 worst slack, extracted parasitics, 5% OCV

   ========  ==========  ==========  ==========  ==========  ==========  ==========
   Mode      Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
   ========  ==========  ==========  ==========  ==========  ==========  ==========
   func      +27.1 ps    +41.4 ps    +196.4 ps   +25.8 ps    +262.8 ps   +15.9 ps
   shift     +389.9 ps   +41.4 ps    +547.0 ps   +25.8 ps    +628.1 ps   +15.9 ps
   capture   +27.1 ps    +41.4 ps    +196.4 ps   +25.8 ps    +262.8 ps   +12.9 ps
   ========  ==========  ==========  ==========  ==========  ==========  ==========

Cause of the capture hold miss
==============================

Five endpoints sit under 15 ps at FF in capture, all behind the north
inputs: ``hwdata[0]``, ``hwdata[2]`` and ``hwdata[8]`` to the write data of
coefficient file 2 (12.9 to 14.1 ps), and ``haddr[7]`` and ``haddr[8]`` to
``u_regs.coef_waddr`` (13.9 and 14.1 ps). The flow repairs one view, its
own constraints, which time the north inputs in the test modes from the
mean scan_clk arrival of every register. The capture constraints take the
mean of the hclk tree, about 200 ps earlier, so the flow never saw these
paths tight in capture. It saw them through func instead, where hclk
enters 44 ps closer to the registers than scan_clk does through its port
and two root buffers. That stretch is common to launch and capture but
earns no reconvergence credit, because the launch is a port budget, and 5%
variation on it at both ends costs about 4 ps. The same path from
``hwdata[0]`` has 19.1 ps in func at FF, timed on the same database.

Run route-12 adds a third ECO stage that times the capture constraints
and repairs hold again on the routed database.
