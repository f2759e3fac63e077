.. ===========================================================================
.. route-8.rst   Release build from a fresh clone, the README alone
.. ===========================================================================

=====================================================
route-8: Release Build from a Fresh Clone
=====================================================

Route-8 is the build that release 1.0 hands off. It was made as a new user
would make it: a fresh clone of commit e0bca6d in a folder of its own, with
no ``build/`` folder, an empty HOME folder, and the environment reduced to
``PATH``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``PDK_ROOT``
(``env -i ... make signoff``). The one command ``make signoff`` ran every
stage from synthesis to the stream, wrote the views, and ran the whole
sign-off, the own checks and the timing model check. The release run
(``signoff run signoff/verdin_ddc.toml --release``) ran beside the sign-off
on the same build with an output folder of its own.

Build
=====

.. table:: route-8 stage times at ``THREADS=8`` (end times of the stage outputs)

   ==============================  ========================================
   Stage                           Time
   ==============================  ========================================
   synthesis                       1 min
   floorplan and power grid        2 min
   placement                       16 min
   scan stitching                  6 min
   clock trees                     8 min
   global route                    10 min
   detailed route                  20 min
   first ECO                       14 min
   second ECO                      14 min
   fill, stream and picture        4 min
   to the GDS                      94 min
   ==============================  ========================================

CI ran on another clone beside the first 31 minutes of the build. The
largest process was the first ECO's, at 15.2 GB resident.

Every report that the flow stages write (slack, paths, cells, electrical,
clock tree and scan chain reports, 33 files) is byte-identical to
route-7's, which was built in two parts at earlier commits. The netlist and
the databases from synthesis to the clock trees are byte-identical too. The
global-route and detailed-route databases differ in bytes, but the DEF
written from each, with placement and wiring, is identical to route-7's.
``strmcmp`` found the two final GDS files equal object for object; their
bytes differ only in the dates of the library and structure headers (816
bytes). The same command reported ``Layouts differ`` between route-8's GDS
and that of an earlier build, so it can fail.

Views
=====

``make signoff`` built the views one at a time in 55 minutes after the
stream. All 22 text views equal those committed at e0bca6d, which were
written from route-7's database, and the netlists are byte-identical to
route-7's. The timing models are the first built in a release with their
delay tables timed flat per load point (``scripts/views/write_tables.tcl``).

After the checks, the clone was brought to commit a178936, whose model
writers share one procedure for their constraints, and ``make -j3 views``
wrote the 27 model files again in the same build in 14 minutes. The 18
models are byte-identical to those of e0bca6d, and all 22 text views still
equal the committed ones. The release run was then repeated there at
commit a178936 (``--release -j 3 --out build/release_signoff_final``, 55
minutes) and ended ``SIGNOFF PASS verdin_ddc: 30 passed; not applicable:
lock, frozen, antenna, levels``.

Whole sign-off
==============

``make signoff`` ran the whole sign-off (``signoff run
signoff/verdin_ddc.toml -j 3 --record``), the own checks and the timing
model check on the final database. The release run (``signoff run
signoff/verdin_ddc.toml --release -j 3 --out build/release_signoff``) ran
beside it from the same clone and environment. They took 65 and 57
minutes and ended:

.. code-block:: text

   SIGNOFF PASS verdin_ddc: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS verdin_ddc: 30 passed; not applicable: lock, frozen, antenna, levels

The clone had no lock folder beside it, so lock was not applicable there,
as in route-7. Of the 114 figures in the sign-off's report, all but the
wall time of the RTL simulation equal route-7's, and ``--record`` wrote a
``runs/signoff.csv`` identical to the committed one. The worst slacks are
those of route-7 (``runs/route-7.rst``):

.. table:: Worst slack of the whole sign-off, extracted parasitics, 5% OCV

   ========  ==========  ==========  ==========  ==========  ==========  ==========
   Mode      Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
   ========  ==========  ==========  ==========  ==========  ==========  ==========
   func      +10.3 ps    +22.5 ps    +202.9 ps   +15.1 ps    +272.7 ps   +10.0 ps
   shift     +372.9 ps   +22.5 ps    +541.0 ps   +15.1 ps    +629.7 ps   +10.0 ps
   capture   +10.3 ps    +22.5 ps    +202.9 ps   +15.1 ps    +272.7 ps   +9.1 ps
   ========  ==========  ==========  ==========  ==========  ==========  ==========

.. code-block:: text

   PASS  rebuilt      22 of 22 items passed, 1 s
   PASS  faults       9 of 9 items passed, 910 s
   PASS  drc          3 of 3 items passed, 2457 s
         note: the deck ran on 62 of the die's 308 windows; --seed draws others

From the report's figures: clock slew 57.178 ps at TT, IR drop 2.139% (VSS),
power 123.53 mW at SS, die 28,413.7 um2, 81,817 placed cells, 0 router
violations.

Own checks
==========

``scripts/own_checks.sh`` on the final database: 7 passed, 0 failed. Each
log equals route-7's but for the build folder named in its first lines.

.. code-block:: text

   func     adc_clk   adc         5393      223.5      276.0     52.5  PASS
   func     dmd_clk   dmd         6050      284.1      338.9     54.7  PASS
   func     hclk      hclk         170      158.9      208.2     49.3  PASS
   shift    scan_clk  dmd         6050      344.2      398.9     54.7  PASS
   adc root: 100 captures (50 double), 150 of 150 pulses, 0 captures miscounted, 0 clipped, 0 off the clock period, first pulse 7.0 to 8.0 cycles after the fall; 400 of 400 shift pulses, 0 shifts miscounted, 0 not scan_clk  PASS
   adc flop: 100 captures (50 double), 150 of 150 pulses, 0 captures miscounted, 0 clipped, 0 off the clock period, first pulse 7.0 to 8.0 cycles after the fall; 400 of 400 shift pulses, 0 shifts miscounted, 0 not scan_clk  PASS
   dmd root: 100 captures (50 double), 150 of 150 pulses, 0 captures miscounted, 0 clipped, 0 off the clock period, first pulse 7.0 to 8.0 cycles after the fall; 400 of 400 shift pulses, 0 shifts miscounted, 0 not scan_clk  PASS
   dmd flop: 100 captures (50 double), 150 of 150 pulses, 0 captures miscounted, 0 clipped, 0 off the clock period, first pulse 7.0 to 8.0 cycles after the fall; 400 of 400 shift pulses, 0 shifts miscounted, 0 not scan_clk  PASS
   OCC PASS
   chain 7: 156 flops, not inverting, 64 bits checked, 0 wrong  PASS
   SCAN PASS
   Design build/flow/final.odb: 5 hold cuts inside scan_clk proved, 0 endpoints failed
   SLVT share 5.5% of cells, limit 32%  PASS
   XPROP PASS

The OCC record of the release is the block above: the zero-delay
simulation of route-8's routed netlist (written from the final database of
commit e0bca6d), per domain 50 shift-to-capture switches with one
programmed pulse and 50 with two, the pulses counted at each OCC output
(root) and at a scan flop of its tree (flop), none clipped.

Timing model check
==================

``make check-model`` passed on the views of route-8, with the outputs
loaded with 10 and 60 fF:

.. code-block:: text

   Mode     Corner  Figures   Beyond  Worst mismatch                               Verdict
   func     SS          790        0  +2.09 ps, min fall at hrdata[5], hclk rise, 60.0 fF PASS
   func     TT          790        0  +2.04 ps, min fall at hrdata[5], hclk rise, 60.0 fF PASS
   func     FF          790        0  +1.98 ps, min fall at hrdata[5], hclk rise, 60.0 fF PASS
   shift    SS          966        0  +2.09 ps, min fall at hrdata[5], scan_clk rise, 60.0 fF PASS
   shift    TT          966        0  +2.04 ps, max fall at hrdata[5], scan_clk rise, 60.0 fF PASS
   shift    FF          966        0  +1.98 ps, min fall at hrdata[5], scan_clk rise, 60.0 fF PASS
   capture  SS          790        0  +2.09 ps, min fall at hrdata[5], scan_clk rise, 60.0 fF PASS
   capture  TT          790        0  +2.04 ps, max fall at hrdata[5], scan_clk rise, 60.0 fF PASS
   capture  FF          790        0  +1.98 ps, min fall at hrdata[5], scan_clk rise, 60.0 fF PASS
   TIMING MODEL PASS

The worst mismatches are interpolation between the table points at 46 and
92 fF; at 10 fF the delays agree within 0.3 ps and setup and hold within
rounding. Before this build, the same check was run on route-7's database
with the check of this commit and two sets of models:

- the models committed with route-7, whose clock-to-output tables were
  ``write_timing_model``'s own: func at SS and FF failed with 89 and 105
  figures beyond tolerance, the worst 48.5 ps early at 60 fF (``out_q[5]``,
  func FF);
- the new models with 20 ps planted on the setup arc of ``hready`` and on
  the early ``cell_rise`` of ``hrdata[0]`` (func SS, the planters of
  ``tests/faults/``): 4 figures beyond, ``TIMING MODEL FAIL``.

The new-user trial
==================

The trial followed the README of commit e0bca6d alone. ``make signoff``
ended with status 0 at 3 hours 55 minutes, and ``make views`` afterwards
found nothing to build. It showed these gaps in the README, which now
covers them:

- It named the tools but not the two variables read from the environment
  (``FLOW_HOME``, ``PYTHON_EXE``).
- It gave the release run without an output folder. The default is the
  folder of the recorded run, which a run empties first.
- It gave about two and a half hours to the GDS and 20 minutes for the
  views. The build took 94 minutes to the GDS, and the views 55 minutes,
  because ``make signoff`` runs them one at a time unless given ``-j``.
- It did not say where the results land, that ``--record`` rewrites
  ``runs/signoff.csv`` in the checkout, or the memory (15.2 GB in one
  process) and disk (7.9 GB in ``build/``) that the build takes.

Nothing else was needed: no file from HOME and no step outside the README.
