.. ===========================================================================
.. release_notes.rst   Verdin-DDC release 1.1 and its views
.. ===========================================================================

=============================
Verdin-DDC Release 1.1 Notes
=============================

1 Release
=========

Release 1.1 hands off the layout of run route-12: the RTL frozen at commit
a8d14a6, built in the frozen outline at commit 3e0ab9d in a fresh clone
of commit 3d05efb with an empty ``build/`` and an empty HOME (only the
third ECO stage, fill and stream ran again after 3d05efb), and signed off
by ``make signoff`` at commit 7acaef2, which adds the views that the build
wrote. The
release run under the release bars passed on the same build. The run and
its figures are recorded in ``runs/route-12.rst`` and ``runs/signoff.csv``,
and the notes for chip integration are in ``doc/integration.rst``.

Against release 1.0 (run route-8, commit e0bca6d), release 1.1 builds the
whole clock plan in the tree stage, repairs to wider margins and once more
in capture mode, and hands off one standalone SDC per mode and corner in
place of one per mode. The ports, the outline, the pins and the RTL are
unchanged.

.. table:: Release 1.1 against release 1.0

   ======================================  ========================  ========================
   Figure                                  Release 1.0               Release 1.1
   ======================================  ========================  ========================
   run                                     route-8                   route-12
   setup at SS, func and capture           +10.3 ps                  +22.5 ps
   hold at FF, worst mode                  +9.1 ps                   +16.0 ps
   clock slew at TT                        57.2 ps                   38.6 ps
   adc_clk insertion at SS                 276.0 ps                  269.7 ps
   dmd_clk insertion at SS                 338.9 ps                  290.2 ps
   skew adc / dmd / hclk at SS             52.5 / 54.7 / 49.3 ps     53.6 / 45.7 / 37.2 ps
   standalone SDCs                         one per mode, SS offsets  one per mode and corner
   placed cells                            81,817                    86,191
   ======================================  ========================  ========================

2 Views
=======

The table below lists the views as ``make views`` built them from the final
database of route-12. The text views (LEF, Liberty, SDC) are also committed
in ``views/``, and every sign-off compares them with rebuilt ones. The SPEF
files carry the date of their extraction and the GDS the date of its
stream, so their checksums change from one build to the next while their
content does not. The platform has one extraction corner, so the three SPEF
files hold the same parasitics. The table was written by
``scripts/release_notes.py``.

Views built by ``make views`` at commit 3e0ab9d.

.. table:: Views of the release

   ==================  ===================================  ===========  ================================================================
   View                File                                 Bytes        SHA-256
   ==================  ===================================  ===========  ================================================================
   layout              ``verdin_ddc.gds``                   131,904,860  a91c45442739038ca3b2a8299adea39e9362af40b2a055ce20b6a2399b8859b1
   abstract            ``verdin_ddc.lef``                   30,212       96d546c8343d604834de2c9660450bed2857e6967ff6639a3b561f9cadac9aa1
   netlist             ``verdin_ddc.v``                     16,327,535   e91dab7f172b23a72706c1501a3d31919552d8c5452c77e1d07c366d847b83ea
   physical netlist    ``verdin_ddc_physical.v``            33,414,396   39eed0872952aa82a1dbb16964f6524b8baa56defe1346251859f446def0684c
   parasitics          ``verdin_ddc_SS.spef``               121,755,419  1624b7c8c05ab0597a50a937281c27dba7e77f762409b52952feef94eca724ec
   parasitics          ``verdin_ddc_TT.spef``               121,755,419  1624b7c8c05ab0597a50a937281c27dba7e77f762409b52952feef94eca724ec
   parasitics          ``verdin_ddc_FF.spef``               121,755,419  1624b7c8c05ab0597a50a937281c27dba7e77f762409b52952feef94eca724ec
   constraints         ``verdin_ddc_func_SS.sdc``           12,958       d078fe3567ce943277f8099d2e28e026716b91584d49138bb1503ef9f8d340bd
   constraints         ``verdin_ddc_func_TT.sdc``           12,989       9e58dd48e3b5c65dfd0bd13a387e736e27c4996133e50b2ce83c106f1eece5cf
   constraints         ``verdin_ddc_func_FF.sdc``           12,969       822294810e131409b55d34d67bcaf180c588cc1353fd848e7a4abd5e4c0737a3
   constraints         ``verdin_ddc_shift_SS.sdc``          11,350       56fd3471260c4cf1b952197a7fe1e2be32358583aabf0d6c8e9e237057de255c
   constraints         ``verdin_ddc_shift_TT.sdc``          11,372       88d4acaa83847556d2ea24ac2dfc27ef171ddce65eea1cff0ecf723addf8ba6c
   constraints         ``verdin_ddc_shift_FF.sdc``          11,345       69861e415cd5b1652f4aff7cc6771f0fc54a200cf022cb4a15fba27c0c0d9aeb
   constraints         ``verdin_ddc_capture_SS.sdc``        12,411       a90f02368be1de12acc184c4ce542e552130876c11736ba8aa18c63fcad7c167
   constraints         ``verdin_ddc_capture_TT.sdc``        12,442       b1bc84c7ae243171b615c40a65e4f11f4287e844bf4d86499aec8a481b225e47
   constraints         ``verdin_ddc_capture_FF.sdc``        12,425       8e20569d9e6ae6e8a08f26e402f46d74ceca502466211fb278a2b66c7ac523cb
   timing model        ``verdin_ddc_func_SS.lib``           117,983      ee7558cdb4430d0b8e3656891684cb7e4573cb3b21065e3617e51819d566aa35
   early timing model  ``verdin_ddc_func_SS_early.lib``     117,997      c246ba225a289c00f82c205f28d247dc359589e59fb008147711c89df38e9bf3
   timing model        ``verdin_ddc_func_TT.lib``           117,810      a274c1ef62e9b704985a726d8dc895523913ba371fc3622a105454a71e79dc05
   early timing model  ``verdin_ddc_func_TT_early.lib``     117,823      b06ac35960486b71531d7e2adf7b630817674d0696e67eb406e0e643fa742855
   timing model        ``verdin_ddc_func_FF.lib``           117,722      2a5626627157f14c575b0da7567ae29a3b2e48ebd3b5a6a2e1ee16710d745549
   early timing model  ``verdin_ddc_func_FF_early.lib``     117,736      72f031cd49cbe1a426a621d9fa9147bb64c6b57efe1eaead47916d4e2b24466c
   timing model        ``verdin_ddc_shift_SS.lib``          141,188      438d41c628c68751da3634954b680e70e86ad1d71da0428371aecb82f0e97353
   early timing model  ``verdin_ddc_shift_SS_early.lib``    141,202      281330768b13cd88404b85e3cbc0dfe64b8f82ecc18a02fa406de8eb60a61a2a
   timing model        ``verdin_ddc_shift_TT.lib``          141,030      712dee06ed6c173226beff45364d2cd1134a5dc47bd728d7a4488ea00f954d9e
   early timing model  ``verdin_ddc_shift_TT_early.lib``    141,043      0180fa0bc37c107b8a3f9c27da0c2ea0b828beb0022221982a1f72a8d4dae8a9
   timing model        ``verdin_ddc_shift_FF.lib``          140,940      ae3d6fd3e5dca419d6f168f53dac67ee5d110c6a5ee6499bc218d19d597c3cea
   early timing model  ``verdin_ddc_shift_FF_early.lib``    140,954      dc8f68a51f9792072e895d71642ae4c0cf41fcbde8b6c886a96b2d4617532777
   timing model        ``verdin_ddc_capture_SS.lib``        118,509      02913130f5421626259bdcfeb545627735a08f13cfd1e09ba6f5d3abd970c678
   early timing model  ``verdin_ddc_capture_SS_early.lib``  118,523      369187d68a33b65a9a8b8cfeadc731b1c0a01b9d2d70938ef981959953d78e80
   timing model        ``verdin_ddc_capture_TT.lib``        118,376      b0455fb7705256f09525c92ab27dab952ddd4e212219688dfbc00402ce29ec92
   early timing model  ``verdin_ddc_capture_TT_early.lib``  118,389      682bfdfb4c1130c0555f408ae6e8fa3742f744c621bbf14cf558b6b4d1f70ef4
   timing model        ``verdin_ddc_capture_FF.lib``        118,316      3e000142c334dcad896ed725189dd1abedeecc75d4b9971179e5da722a282610
   early timing model  ``verdin_ddc_capture_FF_early.lib``  118,330      40b876fa3570610a4d9b777a144c2693099ad6ec72f048decb003a9c546bbb3b
   ==================  ===================================  ===========  ================================================================

3 Not in the views
==================

The register files are the platform's abstract views with no layout. The
GDS keeps them as empty cells named as in their LEF, and the chip must bring
their layout (integration notes, section 7).
