.. ===========================================================================
.. release_notes.rst   Verdin-DDC release 1.0 and its views
.. ===========================================================================

=============================
Verdin-DDC Release 1.0 Notes
=============================

1 Release
=========

Release 1.0 hands off the layout of run route-8: the RTL frozen at commit
a8d14a6, built in the frozen outline by ``make signoff`` in a fresh clone
of commit e0bca6d with an empty ``build/`` and an empty HOME, and signed
off there, under the release bars as well. Its layout is the same as that
of route-7, an earlier build of the same design. The run and its figures
are recorded in ``runs/route-8.rst`` and ``runs/signoff.csv``, and the
notes for chip integration are in ``doc/integration.rst``.

2 Views
=======

The table below lists the views as ``make views`` built them from the final
database of route-8. The text views (LEF, Liberty, SDC) are also committed in
``views/``, and every sign-off compares them with rebuilt ones. The SPEF
files carry the date of their extraction and the GDS the date of its
stream, so their checksums change from one build to the next while their
content does not. The platform has one extraction corner, so the three SPEF
files hold the same parasitics. The table was written by
``scripts/release_notes.py``.

The commits after e0bca6d change the view scripts only in how the two
model writers share their constraints. The 18 models that they wrote
again, from route-7's database and from route-8's own build, are
byte-identical to these.

Views built by ``make views`` at commit e0bca6d.

.. table:: Views of the release

   ==================  ===================================  ===========  ================================================================
   View                File                                 Bytes        SHA-256
   ==================  ===================================  ===========  ================================================================
   layout              ``verdin_ddc.gds``                   132,128,040  c3bbd3134850a0a1808ad4703962004ddb04641033c31643d99d6fc278f5f238
   abstract            ``verdin_ddc.lef``                   30,212       96d546c8343d604834de2c9660450bed2857e6967ff6639a3b561f9cadac9aa1
   netlist             ``verdin_ddc.v``                     15,972,731   c550acbc9e7fa8f1198180c27c6559dbeb8b5787f8881ddf7147a999178cd397
   physical netlist    ``verdin_ddc_physical.v``            33,651,678   2bfece5cae9fc0f0d5643f7bc1dd18b67668bb7edda8ac14a0636d4d15a11867
   parasitics          ``verdin_ddc_SS.spef``               121,826,001  740d90c1b4f79cc746568155f5e7a767c750b3d280177aa7320a93173fc661af
   parasitics          ``verdin_ddc_TT.spef``               121,826,001  740d90c1b4f79cc746568155f5e7a767c750b3d280177aa7320a93173fc661af
   parasitics          ``verdin_ddc_FF.spef``               121,826,001  740d90c1b4f79cc746568155f5e7a767c750b3d280177aa7320a93173fc661af
   constraints         ``verdin_ddc_func.sdc``              13,021       c5b238d8c03194517860ff373ce8fb58c57019282fc9da942d867f74aa53291b
   constraints         ``verdin_ddc_shift.sdc``             11,404       2d718596bc567dcea22af4d26fc56e77a90d45702342734da65dafdce0151b6a
   constraints         ``verdin_ddc_capture.sdc``           12,474       ea8ea2ed42dde5377e1c76dbda20587df7760b8e8a084cf8c49effca09b4deac
   timing model        ``verdin_ddc_func_SS.lib``           118,047      d26f76d12672b744926ffb9d1d82a0a2217f876dd5eba65d31ef070594beb958
   early timing model  ``verdin_ddc_func_SS_early.lib``     118,061      454b40bed2abdb9bbeae6cbbb19352457a723281a5733f84c8666053ed15c9f7
   timing model        ``verdin_ddc_func_TT.lib``           117,846      6f9fab7786e9cb9840a5a03660fb9a93584402bb21be64c3c2a0b3e0b82be499
   early timing model  ``verdin_ddc_func_TT_early.lib``     117,858      ba5772b322f317b3e3237106143f608037dc844deb6f4d201b0d6f134106f1df
   timing model        ``verdin_ddc_func_FF.lib``           117,753      130cc87111e79b4fbaa8fd89e3f596dce912e8c54740818d49290a4b8512725d
   early timing model  ``verdin_ddc_func_FF_early.lib``     117,767      2f5388bfb74b451b5405cdc5bedd351c44d358416ddcf90167d76897188d27b5
   timing model        ``verdin_ddc_shift_SS.lib``          141,225      2223d39312818ecb1260f8b8d1cddbb21979d34234c45f8ec7e2aba678564526
   early timing model  ``verdin_ddc_shift_SS_early.lib``    141,239      1e70ed88fef2baca29b460b3ad2a5baec3e3d611be36f514b61616df83521417
   timing model        ``verdin_ddc_shift_TT.lib``          141,106      0ccb4bb4baa744990c7228501d8ef15dba4ee943f63dce5717cbaad2852dfb15
   early timing model  ``verdin_ddc_shift_TT_early.lib``    141,118      3c8c79ec00c3d6365c51abe967b2615f6ddfbef0d4c654344732d6275c5ef15c
   timing model        ``verdin_ddc_shift_FF.lib``          140,996      fe4cb23388c87c7ec73591d5e659c0bcb6074e9eab87d595e3a14f53cc3f86b3
   early timing model  ``verdin_ddc_shift_FF_early.lib``    141,010      16cd6b8884a857c9fe2144d59b45fa5820fae6962ceeeb7060664bd9ff7d9f43
   timing model        ``verdin_ddc_capture_SS.lib``        118,535      c7481f4321eb1ccdc4248d47d9f752943c1d81cdf576b34269b61c3ec1522747
   early timing model  ``verdin_ddc_capture_SS_early.lib``  118,549      ac04a2a6add51207edcf8473bee17e754323dcf7b1c221c30954db3bd76ee6b9
   timing model        ``verdin_ddc_capture_TT.lib``        118,415      710cf3c339d35295c97271ace37a01031b0b3bf95ba5a2609dd7c8220847c767
   early timing model  ``verdin_ddc_capture_TT_early.lib``  118,427      efd230305ecbc4fd3034c14a024c26aabad4d69cb50af55ac749469a3073bea6
   timing model        ``verdin_ddc_capture_FF.lib``        118,328      7e080e231a7d8fb073694008a6acdaf15c365503b2469cc9ac4d8936e5a0f4eb
   early timing model  ``verdin_ddc_capture_FF_early.lib``  118,342      b9347fd31779f7467ee8ed1bc0c6a0fcd4b07bb673d8cbbc4683f5a8e92159c4
   ==================  ===================================  ===========  ================================================================

3 Not in the views
==================

The register files are the platform's abstract views with no layout. The
GDS keeps them as empty cells named as in their LEF, and the chip must bring
their layout (integration notes, section 7).
