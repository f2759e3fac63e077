.. ===========================================================================
.. release_notes.rst   Verdin-DDC release 1.2 and its views
.. ===========================================================================

=============================
Verdin-DDC Release 1.2 Notes
=============================

1 Release
=========

Release 1.2 hands off the layout of run route-13: the RTL frozen at commit
a8d14a6, built in the frozen outline from the floorplan on by ``make final``
in a fresh clone carrying the flow of commit 9ded548, and signed off by
``make signoff`` at commit 2a12263, which adds the views that the build
wrote. The release run under the release bars passed on the same build.
The run and its figures are recorded in ``runs/route-13.rst`` and
``runs/signoff.csv``, and the notes for chip integration are in
``doc/integration.rst``.

Against release 1.1 (run route-12), release 1.2 meets the 350 ps
insertion limit in shift as well: each OCC's scan gate sits beside its
root OR2, and ``scan_clk`` reaches both scan gates and the hclk mux on
repeater chains straight from the south pin. The ports, the outline, the
pins, the RTL, the constraints and the func and capture clock trees are
unchanged.

.. table:: Release 1.2 against release 1.1

   ======================================  ========================  ========================
   Figure                                  Release 1.1               Release 1.2
   ======================================  ========================  ========================
   run                                     route-12                  route-13
   setup at SS, func and capture           +22.5 ps                  +27.3 ps
   hold at FF, worst mode                  +16.0 ps                  +16.0 ps
   clock slew at TT                        38.6 ps                   38.6 ps
   adc_clk insertion at SS, func           269.7 ps                  266.9 ps
   dmd_clk insertion at SS, func           290.2 ps                  290.3 ps
   adc insertion at SS, shift              352.1 ps                  295.9 ps
   dmd insertion at SS, shift              366.1 ps                  338.0 ps
   hclk insertion at SS, shift             274.8 ps                  283.9 ps
   skew adc / dmd / hclk at SS             53.6 / 45.7 / 37.2 ps     53.6 / 46.4 / 37.7 ps
   placed cells                            86,191                    86,158
   ======================================  ========================  ========================

2 Views
=======

The table below lists the views as ``make views`` built them from the final
database of route-13. The text views (LEF, Liberty, SDC) are also committed
in ``views/``, and every sign-off compares them with rebuilt ones. The SPEF
files carry the date of their extraction and the GDS the date of its
stream, so their checksums change from one build to the next while their
content does not. The platform has one extraction corner, so the three SPEF
files hold the same parasitics. The table was written by
``scripts/release_notes.py``.

Views built by ``make views`` at commit 9ded548.

.. table:: Views of the release

   ==================  ===================================  ===========  ================================================================
   View                File                                 Bytes        SHA-256
   ==================  ===================================  ===========  ================================================================
   layout              ``verdin_ddc.gds``                   131,977,248  8021c803b88ce5a85d740186effd3b993b9df3038af809df3baf74e28eabc9bf
   abstract            ``verdin_ddc.lef``                   30,212       96d546c8343d604834de2c9660450bed2857e6967ff6639a3b561f9cadac9aa1
   netlist             ``verdin_ddc.v``                     16,325,772   1867df2828595322e37b65bb0360b4a45da41d2958b2e13e64114af45041dfde
   physical netlist    ``verdin_ddc_physical.v``            33,415,292   267ac90e89958a7578d25deb4615607d2cf92bd5e23b23a849b97cef9c4d4a5e
   parasitics          ``verdin_ddc_SS.spef``               121,761,080  6ba84d84948a514dbf8e2ca924da5559a396727bdc7001332c0c5d656fdd4b48
   parasitics          ``verdin_ddc_TT.spef``               121,761,080  6ba84d84948a514dbf8e2ca924da5559a396727bdc7001332c0c5d656fdd4b48
   parasitics          ``verdin_ddc_FF.spef``               121,761,080  6ba84d84948a514dbf8e2ca924da5559a396727bdc7001332c0c5d656fdd4b48
   constraints         ``verdin_ddc_func_SS.sdc``           12,981       0722a65017d641a13bfea3d23cea0a4d44b64666e20ce83ea2138747e4dd2168
   constraints         ``verdin_ddc_func_TT.sdc``           12,957       70141db83cb44e4d23e5fbdfccad0f4887dddb42e9c569087832c2917461bee0
   constraints         ``verdin_ddc_func_FF.sdc``           12,949       b539f547ee143ef69fc7cc1d9ffd386c174ea80817f83158d5307f7cb85f1d33
   constraints         ``verdin_ddc_shift_SS.sdc``          11,354       2c9ca526ddb62dd04b4d3bcd20e92456f14792ef5f3fa14e453800963f5dcd7f
   constraints         ``verdin_ddc_shift_TT.sdc``          11,354       f39b4dc90292760ac1ba3552f0967b515c5553440149117e8c18978b68bc1f32
   constraints         ``verdin_ddc_shift_FF.sdc``          11,354       ba6315618720fd1ebfca38c181693a2a29c16d5654947b204e12a60c0903bc6a
   constraints         ``verdin_ddc_capture_SS.sdc``        12,434       405d35bbfb772799409061903c37125d1e5f27aeafebe6212041e30a92b2784e
   constraints         ``verdin_ddc_capture_TT.sdc``        12,410       932e9d5818d0a41a50bb62cb52788d1d8756fe0d6189a2803292cfd676a811a7
   constraints         ``verdin_ddc_capture_FF.sdc``        12,405       7164d96b354ad53a0e8365326a0ef625323326286bdbcedc04839538eeba98fa
   timing model        ``verdin_ddc_func_SS.lib``           118,027      3fac5b0b3d048aad36dd650f8c97dfcdf81ea15f8c4cc49756ee1ad3bc689e41
   early timing model  ``verdin_ddc_func_SS_early.lib``     118,041      76325bc593b33893d8ce53941a30c71fcd7d8a8f302ee1f3bbdfe60bee329fce
   timing model        ``verdin_ddc_func_TT.lib``           117,857      2f04c3bd8fea0f9041a43a2065a1fec86811053f232775cded0b74c7a3744898
   early timing model  ``verdin_ddc_func_TT_early.lib``     117,871      b643a77cfc54cfd477a0674e28246f13d0f0dc9b68a83d98c0a3772c32d502b8
   timing model        ``verdin_ddc_func_FF.lib``           117,730      ec8ba9817069848c0bd53fb519b22355a682132e7529c0f41a6892673616e001
   early timing model  ``verdin_ddc_func_FF_early.lib``     117,744      3cd730125b6be0e8518b38ed016996fe38a59ef02b5b93c57621a37d4efac001
   timing model        ``verdin_ddc_shift_SS.lib``          141,203      62eb6acf246b2f0a51decb652188ab3503909711aa316281c635dd36e7d7893d
   early timing model  ``verdin_ddc_shift_SS_early.lib``    141,217      65b684883ae9e410d8ab6db334ab6bbb8ba6b37e10e0e41679184452bba08a03
   timing model        ``verdin_ddc_shift_TT.lib``          141,034      4e66013f23c89bd94ffc12e02d9cf1b616df9bb8b76b0f51d775eecb4b181b39
   early timing model  ``verdin_ddc_shift_TT_early.lib``    141,048      5fbbecafb3086b4a38a5f7468d873585dbeb49a4a20e3c35bb39fd31df5b8167
   timing model        ``verdin_ddc_shift_FF.lib``          140,933      8c765ee72c36dc17f58231c44489d8b3f068a64cdbee79266bb818f4849286a1
   early timing model  ``verdin_ddc_shift_FF_early.lib``    140,947      70ea790a7f4d8320ddea39068469c74a777a51aed4f84004f8cbe1ee5aa60ba9
   timing model        ``verdin_ddc_capture_SS.lib``        118,554      4d37290828c46fb21618e1d44ddc29e0171fbf1281846d7f012b71f42dfa4b85
   early timing model  ``verdin_ddc_capture_SS_early.lib``  118,568      a65d51b7738a1d9f763a23aea0b4fa138333823621b03cec33066865dd00c73a
   timing model        ``verdin_ddc_capture_TT.lib``        118,400      4fd056ce6b9f926febbd1f1c1c22cb0b2dba1be61e395324824667098455f49b
   early timing model  ``verdin_ddc_capture_TT_early.lib``  118,414      cf607756b8ed2c76a9762de237c94dc5924838726ad111f68409ee0ca0d188f5
   timing model        ``verdin_ddc_capture_FF.lib``        118,325      97e1bcb68a10e536f5cd9d80f9abb377579de8aa2ab13ced59150245e0688f90
   early timing model  ``verdin_ddc_capture_FF_early.lib``  118,339      3bc488891776a6b66fb31cd80f1329008642c0427e13bae7a6a319ba9be0d6fa
   ==================  ===================================  ===========  ================================================================

3 Not in the views
==================

The register files are the platform's abstract views with no layout. The
GDS keeps them as empty cells named as in their LEF, and the chip must bring
their layout (integration notes, section 7).
