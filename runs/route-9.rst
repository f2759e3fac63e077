.. ===========================================================================
.. route-9.rst   Clock plan in the tree stage, development build
.. ===========================================================================

=====================================================
route-9: Clock Plan in the Tree Stage
=====================================================

Route-9 builds the clock plan of specification section 9.1 in the tree
stage and repairs to the margins of section 10.1 (22 ps of setup, 17 ps of
hold, every hold repair keeping the setup margin). It is a development
build in the repository's own ``build/`` folder at ``THREADS=8``: synthesis
to scan were reused from route-8 (identical stage inputs), the tree and
global route ran at commit e6342cd, and the two ECO stages, fill and
stream at commit 096b6f3. It is not a release build.

A clean clone of e6342cd, started beside it with an empty ``build/`` and
HOME, gave byte-identical databases from the floorplan to the tree and
identical slack and path reports to global route. Its first ECO then
stopped with DRT-1231, as route-9's had, and it was not run further.

Cause and fix of the ECO stop
=============================

The first ECO stopped in its detailed route with ``Pin
u_lane.u_nco.held_phase[13]$_DFF_P_/SI does not have access point``. The
net was not one the repair had touched; the router ripped it up beside a
new hold buffer and found no access point for its pin. Commit 096b6f3
routes again the signal nets of every cell within 1 um of a cell that the
repair added, moved or resized. Both ECO stages then routed with 0
markers, but that set held 75,217 and 76,166 nets, so each ECO took about
30 minutes instead of 14. A narrower set is open.

Clock plan
==========

The OCC gates and root OR2 became SLVT ICGx4 and OR2x6, and the other 66
clock gates SLVT ICGx2. The dmd_clk insertion fell from 338.9 ps to
290.2 ps. The adc tree got two pad buffers at its root and the hclk tree
four. Each NCO context's control gate got one skew buffer (18 ps) in four
contexts; in the other two the wanted shift was under one buffer. No
distant sink or wide leaf was left for the tree stage to mend, and the ECO
stages made no clock edit.

Clock report on the final database, judged at SS
(``scripts/own_checks.sh``, 7 passed, 0 failed):

.. code-block:: text

   func     adc_clk   adc         5393      217.2      270.7     53.4  PASS
   func     dmd_clk   dmd         6050      244.3      290.2     45.9  PASS
   func     hclk      hclk         170      130.8      191.2     60.3  PASS
   shift    scan_clk  adc         5393      300.2      353.7     53.4  PASS
   shift    scan_clk  dmd         6050      320.1      366.0     45.9  PASS
   shift    scan_clk  hclk         170      214.8      275.2     60.3  PASS
   capture  dmd_clk   dmd         6050      244.3      290.2     45.9  PASS

The hclk skew of 60.3 ps misses the 60 ps target. Its earliest sink is
``u_regs.coef_wen[1]`` at 130.8 ps and its latest the south coefficient
files' write clocks at 191.2 ps: the near files' branches are short, and
with a 40 ps lead goal they and their write enable flops sat up to 32 ps
ahead of the bank. Commit a7c0b4b aims the hclk branches at the bank
median instead. Its trial tree (route-10, tree and global route only, not
routed) had an hclk spread of 37.0 ps at placement estimates against
62.2 ps for route-9's, with global route setup at +21.1 ps as in route-9.

Register file leads over the median flop of their domain, func at SS (ps):

.. code-block:: text

   adc_clk   u_front.u_coef.u_coef0.u_rf/rclk           23.2
   hclk      u_front.u_coef.u_coef0.u_rf/wclk           15.3
   adc_clk   u_front.u_coef.u_coef1.u_rf/rclk           43.0
   hclk      u_front.u_coef.u_coef1.u_rf/wclk           22.2
   adc_clk   u_front.u_coef.u_coef2.u_rf/rclk           21.6
   hclk      u_front.u_coef.u_coef2.u_rf/wclk           17.7
   adc_clk   u_front.u_coef.u_coef3.u_rf/rclk           27.6
   hclk      u_front.u_coef.u_coef3.u_rf/wclk            0.1
   adc_clk   u_front.u_coef.u_coef4.u_rf/rclk           22.6
   hclk      u_front.u_coef.u_coef4.u_rf/wclk          -24.9
   adc_clk   u_front.u_coef.u_coef5.u_rf/rclk           37.8
   hclk      u_front.u_coef.u_coef5.u_rf/wclk          -28.1
   adc_clk   u_front.u_history.u_hist0.u_rf/rclk        35.2
   adc_clk   u_front.u_history.u_hist0.u_rf/wclk        35.3
   adc_clk   u_front.u_history.u_hist1.u_rf/rclk        43.2
   adc_clk   u_front.u_history.u_hist1.u_rf/wclk        43.3
   adc_clk   u_front.u_history.u_hist2.u_rf/rclk        36.9
   adc_clk   u_front.u_history.u_hist2.u_rf/wclk        37.5
   adc_clk   u_front.u_history.u_hist3.u_rf/rclk        41.8
   adc_clk   u_front.u_history.u_hist3.u_rf/wclk        42.4
   adc_clk   u_front.u_history.u_hist4.u_rf/rclk        31.7
   adc_clk   u_front.u_history.u_hist4.u_rf/wclk        31.7
   adc_clk   u_front.u_history.u_hist5.u_rf/rclk        37.9
   adc_clk   u_front.u_history.u_hist5.u_rf/wclk        38.0
   dmd_clk   u_slices.u_slice0.u_rf/rclk                25.2
   adc_clk   u_slices.u_slice0.u_rf/wclk                41.7
   dmd_clk   u_slices.u_slice1.u_rf/rclk                18.5
   adc_clk   u_slices.u_slice1.u_rf/wclk                27.9

Whole sign-off
==============

``signoff run signoff/verdin_ddc.toml -j 4 --record`` on the final
database ended:

.. code-block:: text

   SIGNOFF FAIL verdin_ddc (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

Only ``rebuilt`` failed, because the committed views were still route-8's.
``make views`` then wrote route-9's views, which are now committed, and
``signoff run --only rebuilt`` passed 28 of 28 items. The whole sign-off
was not run again with them, so route-9 is not signed off.

.. table:: Route-9 against route-8, sign-off figures

   ======================================  ==========  ==========  ========
   Figure                                  route-8     route-9     Target
   ======================================  ==========  ==========  ========
   setup at SS, func and capture           +10.3 ps    +34.0 ps    +20 ps
   hold at FF, func                        +10.0 ps    +16.5 ps    +15 ps
   hold at FF, capture                     +9.1 ps     +16.4 ps    +15 ps
   clock slew at TT                        57.2 ps     37.6 ps     45 ps
   adc_clk insertion                       276.0 ps    270.7 ps    300 ps
   dmd_clk insertion                       338.9 ps    290.2 ps    320 ps
   skew adc                                52.5 ps     53.4 ps     60 ps
   skew dmd                                54.7 ps     45.9 ps     60 ps
   skew hclk                               49.3 ps     60.3 ps     60 ps
   IR drop                                 2.14%       2.14%       3%
   power at SS, workload                   123.5 mW    124.0 mW    none
   ======================================  ==========  ==========  ========

The worst setup path at SS is ``u_fft.u_s3.rotate_data[15]`` to
``u_fft.u_s4.u_rotate.im_sum_q[29]``; the NCO frequency-word path no
longer limits. Hold at FF is ``product_sum[0]`` to a scan input of the
filter bank in func, and ``hresetn`` to ``u_regs.u_adc_transfer.request``
in capture. ``runs/route-9.png`` is its routed picture; ``runs/final.png``
stays route-8's, the release layout.

Not run
=======

The release run, the timing model check and the OCC record of route-9's
netlist were not run. The views' SDC comparisons passed at every mode and
corner in ``make views``.
