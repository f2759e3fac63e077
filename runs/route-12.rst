.. ===========================================================================
.. route-12.rst   Release 1.1 build with the capture-mode hold ECO
.. ===========================================================================

=====================================================
route-12: Release 1.1
=====================================================

Route-12 is route-11 (``runs/route-11.rst``) with a third ECO stage,
``flow/eco3.tcl``, which times the capture constraints on the routed
database at both corners and repairs hold to the flow's 17 ps margin. The
clone of route-11 was brought to commit 3e0ab9d, where ``make final
THREADS=8`` found every stage up to ``eco2`` up to date and ran only the
third ECO, fill and stream, and ``make -j3 views`` wrote the views. The
text views were committed as 7acaef2, the clone was brought to that commit,
and ``make signoff THREADS=8`` found the flow and the views up to date and
ran the checks. The release run ran beside it with ``--out
build/release_signoff``. The same third ECO stage, run on a copy of
route-11's databases in another checkout, wrote a byte-identical
``eco3.odb``.

Third ECO
=========

.. code-block:: text

   ECO3: capture setup 27.1 ps, hold 12.9 ps before the round
   [INFO RSZ-0046] Found 38 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 38 hold buffers.
   ECO: 2700 nets to route again
   ECO: 76270 neighbouring nets to route again
   Route: 0 violations left
   Hold: worst slack 16.0 ps in capture after the third ECO
   Stage eco3: 1204 s

Only 38 hold buffers were needed, but 2,700 nets changed, because the tie
repair at the start of each round replaces all 2,491 tie cells. The
neighbour rule then routed about 76,000 nets again, as in the first two
ECO stages. The stage made no clock edit.

Whole sign-off
==============

.. code-block:: text

   SIGNOFF PASS verdin_ddc: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS verdin_ddc: 31 passed; not applicable: frozen, antenna, levels

The first line is ``make signoff`` (with ``--record``), the second the
release run. The lock check passed in the clone. The own checks (7 passed, 0 failed) and the timing model check
(``TIMING MODEL PASS`` in all nine modes and corners, at most 2.13 ps
between model and layout) were run on a byte-identical copy of the final
database and views in another checkout, beside the sign-off, and
``make signoff`` then passed both in the clone with the same figures and
ended with status 0 after 72 minutes. From
the report: clock slew 38.6 ps at TT, IR drop 2.14% (VSS), power 124.0 mW at SS,
86,191 placed cells, 0 router violations.

.. table:: Route-12 worst slack, extracted parasitics, 5% OCV

   ========  ==========  ==========  ==========  ==========  ==========  ==========
   Mode      Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
   ========  ==========  ==========  ==========  ==========  ==========  ==========
   func      +22.5 ps    +41.0 ps    +191.4 ps   +25.5 ps    +259.1 ps   +16.0 ps
   shift     +391.0 ps   +41.0 ps    +545.7 ps   +25.5 ps    +628.8 ps   +16.0 ps
   capture   +22.5 ps    +41.0 ps    +191.4 ps   +25.5 ps    +259.1 ps   +16.0 ps
   ========  ==========  ==========  ==========  ==========  ==========  ==========

The worst path of each mode and corner is given below.

.. code-block:: text

   func/capture SS setup  +22.5  u_lane.u_sched.slot_ctx[2] -> u_lane.u_nco.freq_active[178]
   func/capture TT setup +191.4  adc_data[9] -> u_front.u_input.sample_word[29]
   func/capture FF setup +259.1  adc_data[9] -> u_front.u_input.sample_word[29]
   shift        SS setup +391.0  test_mode -> u_occ_dmd.count[2]
   shift        TT setup +545.7  test_mode -> u_occ_dmd.count[2]
   shift        FF setup +628.8  test_mode -> u_occ_dmd.count[2]
   every mode   SS hold   +41.0  u_lane.u_halfband.read_taps[78] -> g_context[3].even_line[142]
   every mode   TT hold   +25.5  u_lane.u_halfband.read_taps[78] -> g_context[3].even_line[142]
   every mode   FF hold   +16.0  u_front.u_history.hist_data[68] -> u_front.u_history.u_hist2.u_rf

The third ECO took capture's hold at FF from +12.9 to +16.0 ps, and the
five north-input endpoints of route-11 no longer limit. It cost 4.6 ps of
setup at SS on the frequency-word path (+27.1 to +22.5 ps), through the
routes of the nets rerouted beside the new buffers; the path itself got no
buffer.

Clock plan
==========

Clock report on the final database, judged at SS (own checks):

.. code-block:: text

   Mode     Clock     Domain      Pins   Min (ps)   Max (ps)     Skew  Verdict
   func     adc_clk   adc         5393      216.1      269.7     53.6  PASS
   func     dmd_clk   dmd         6050      244.5      290.2     45.7  PASS
   func     hclk      hclk         170      153.2      190.3     37.2  PASS
   shift    scan_clk  adc         5393      298.5      352.1     53.6  PASS
   shift    scan_clk  dmd         6050      320.4      366.1     45.7  PASS
   shift    scan_clk  hclk         170      237.6      274.8     37.2  PASS
   capture  adc_clk   adc         5393      216.1      269.7     53.6  PASS
   capture  dmd_clk   dmd         6050      244.5      290.2     45.7  PASS
   capture  scan_clk  hclk         170      237.6      274.8     37.2  PASS

The tree is route-11's, so the useful-skew table of ``runs/route-11.rst``
holds. Register-file leads over the median flop of their domain, func at
SS, ranged from 22.1 to 43.4 ps for the adc_clk pins, 18.5 and 25.2 ps for
the two dmd_clk read pins, and from -27.1 to +2.6 ps for the hclk write
clocks, which aim at the bank median (specification section 9.1). The
history files, whose read paths set the 40 ps plan, lead by 29.8 to
42.7 ps. The dmd_clk read pins cannot lead by more, since the dmd floor
keeps every file within 55 ps of the latest dmd sink.

Against route-8
===============

The table below compares route-12 with release 1.0 and with route-9, the
development build of the same clock plan before the hclk goal and the
third ECO.

.. table:: Route-12 against route-8 and route-9, sign-off figures

   ======================================  ==========  ==========  ==========  ========
   Figure                                  route-8     route-9     route-12    Target
   ======================================  ==========  ==========  ==========  ========
   setup at SS, func and capture           +10.3 ps    +34.0 ps    +22.5 ps    +20 ps
   hold at FF, func                        +10.0 ps    +16.5 ps    +16.0 ps    +15 ps
   hold at FF, capture                     +9.1 ps     +16.4 ps    +16.0 ps    +15 ps
   hold at FF, shift                       +10.0 ps    not read    +16.0 ps    +15 ps
   clock slew at TT                        57.2 ps     37.6 ps     38.6 ps     45 ps
   adc_clk insertion                       276.0 ps    270.7 ps    269.7 ps    300 ps
   dmd_clk insertion                       338.9 ps    290.2 ps    290.2 ps    320 ps
   skew adc                                52.5 ps     53.4 ps     53.6 ps     60 ps
   skew dmd                                54.7 ps     45.9 ps     45.7 ps     60 ps
   skew hclk                               49.3 ps     60.3 ps     37.2 ps     60 ps
   least history file lead                 -14.1 ps    31.7 ps     29.8 ps     40 ps
   IR drop                                 2.14%       2.14%       2.14%       3%
   power at SS, workload                   123.5 mW    124.0 mW    124.0 mW    none
   placed cells                            81,817      not read    86,191      none
   cells and macros                        13,642 um2  14,082 um2  13,973 um2  none
   ======================================  ==========  ==========  ==========  ========

Not run
=======

No flat timing of four copies in a chip top was run, so the 4 to 6 ps
that such a top loses inside each block is taken from measurements
elsewhere, not from this block.
