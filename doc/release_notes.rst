.. ===========================================================================
.. release_notes.rst   Verdin-DDC release 1.0 and its views
.. ===========================================================================

=============================
Verdin-DDC Release 1.0 Notes
=============================

1 Release
=========

Release 1.0 hands off the layout of run route-7: the RTL frozen at commit
a8d14a6, built in the frozen outline from a clean checkout and signed off at
commit 052694f. Later commits change documentation and run records only.
The run and its figures are recorded in ``runs/route-7.rst`` and
``runs/signoff.csv``, and the notes for chip integration are in
``doc/integration.rst``.

2 Views
=======

The table below lists the views as ``make views`` built them from the final
database of route-7. The text views (LEF, Liberty, SDC) are also committed in
``views/``, and every sign-off compares them with rebuilt ones. The SPEF
files carry the date of their extraction, so their checksums change from one
build to the next while their parasitics do not. The platform has one
extraction corner, so the three SPEF files hold the same parasitics. The
table was written by ``scripts/release_notes.py``.

The views were built with the view scripts of commit 7e10ca6, which are unchanged at the release.

.. table:: Views of the release

   ==================  ===================================  ===========  ================================================================
   View                File                                 Bytes        SHA-256
   ==================  ===================================  ===========  ================================================================
   layout              ``verdin_ddc.gds``                   132,128,040  4caaa9582833ee9bfacecc483b87b93d69b18066b3a7d0674f00030faecc75d6
   abstract            ``verdin_ddc.lef``                   30,212       96d546c8343d604834de2c9660450bed2857e6967ff6639a3b561f9cadac9aa1
   netlist             ``verdin_ddc.v``                     15,972,731   c550acbc9e7fa8f1198180c27c6559dbeb8b5787f8881ddf7147a999178cd397
   physical netlist    ``verdin_ddc_physical.v``            33,651,678   2bfece5cae9fc0f0d5643f7bc1dd18b67668bb7edda8ac14a0636d4d15a11867
   parasitics          ``verdin_ddc_SS.spef``               121,826,001  849c28b0f7c943e7be16b57a555120e1c11fb6f977f682819882aa2b77fd0fe6
   parasitics          ``verdin_ddc_TT.spef``               121,826,001  849c28b0f7c943e7be16b57a555120e1c11fb6f977f682819882aa2b77fd0fe6
   parasitics          ``verdin_ddc_FF.spef``               121,826,001  849c28b0f7c943e7be16b57a555120e1c11fb6f977f682819882aa2b77fd0fe6
   constraints         ``verdin_ddc_func.sdc``              13,021       c5b238d8c03194517860ff373ce8fb58c57019282fc9da942d867f74aa53291b
   constraints         ``verdin_ddc_shift.sdc``             11,404       2d718596bc567dcea22af4d26fc56e77a90d45702342734da65dafdce0151b6a
   constraints         ``verdin_ddc_capture.sdc``           12,474       ea8ea2ed42dde5377e1c76dbda20587df7760b8e8a084cf8c49effca09b4deac
   timing model        ``verdin_ddc_func_SS.lib``           117,223      5c4a2511756532eb9f559affa655f131f4057e2e121e2cea09316a7d7b60690a
   early timing model  ``verdin_ddc_func_SS_early.lib``     117,923      701969159916745b445a936fd817737abc1d5c589c57fd7df605446ab334a7e8
   timing model        ``verdin_ddc_func_TT.lib``           116,965      46c6d4f4d5efb847aed3887eb68e2620baaea6983ca62354380ba08d7eaa5b2f
   early timing model  ``verdin_ddc_func_TT_early.lib``     117,721      6d9ef59b1a80b818613a3df2eca1c3d9f40f367f28001fe3c36a89c9373672b4
   timing model        ``verdin_ddc_func_FF.lib``           116,876      b86d614a87e4af098852ec3c03dd054380994f094ed78f8787c2a0fd93e80bca
   early timing model  ``verdin_ddc_func_FF_early.lib``     117,631      ca9cdcd3d421a6a9155abf73cd9fe567bbb4694bfdc855e8231be4b4f68dbc37
   timing model        ``verdin_ddc_shift_SS.lib``          140,400      ad7e3ccd95a20ee201d5ce564f15774c816dd01149af6f8583ffbd671da00e0a
   early timing model  ``verdin_ddc_shift_SS_early.lib``    141,101      147574744a0b5912e4315804c8ac1d4f04c0d4a80953d6fcc4732e2a073eb3f5
   timing model        ``verdin_ddc_shift_TT.lib``          140,224      030c3b6f19e286e3a9f092517dec637feaa34d659e63243a30460f5ee1f69f59
   early timing model  ``verdin_ddc_shift_TT_early.lib``    140,981      94ec07693f0313bd1f302101bcd7e1b44063f8bf49da5d2bcaf9b03bd4f185f4
   timing model        ``verdin_ddc_shift_FF.lib``          140,102      04c5a3412d9f104cb7b41c67f7f59f8826411b4036b550ae0c7f6be6dcb78426
   early timing model  ``verdin_ddc_shift_FF_early.lib``    140,874      f35d9af7d1c794630f48e0e77042a22674c4eabd9158a02de82069e3d3966c9b
   timing model        ``verdin_ddc_capture_SS.lib``        117,708      a43c36e2c047edf352cf1f1fbc209e1d91c647b3c23744ad2b7b80c65cf211dc
   early timing model  ``verdin_ddc_capture_SS_early.lib``  118,411      94311bbe2e400f0cc6d46db184b89110114cf29a1bef004d637b4540166290ae
   timing model        ``verdin_ddc_capture_TT.lib``        117,531      c5b45a988a2e3698b33817c57ab8f05929804662933e58f4b6241447192e837d
   early timing model  ``verdin_ddc_capture_TT_early.lib``  118,290      63e6d6277f17bcba197dced72528b50ee360a4209f853de078f50cdaacb88d7b
   timing model        ``verdin_ddc_capture_FF.lib``        117,448      291dd32b2d6e72c82eda2bbe3700f73e3ccab6117288a0a8954c1c88c4e14b50
   early timing model  ``verdin_ddc_capture_FF_early.lib``  118,206      32d432dcafe170ac5d620fd7c53c9cf8f34907b796250ac4aa01ba9c7b956e99
   ==================  ===================================  ===========  ================================================================

3 Not in the views
==================

The register files are the platform's abstract views with no layout. The
GDS keeps them as empty cells named as in their LEF, and the chip must bring
their layout (integration notes, section 7).
