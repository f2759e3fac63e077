.. ===========================================================================
.. integration.rst   Verdin-DDC notes for chip integration
.. ===========================================================================

=============================
Verdin-DDC Integration Notes
=============================

1 Design
========

Verdin-DDC is a flat hard block in ASAP7, and the chip places four copies of
it, one per polarization and half-band of the LNB. Each copy takes its
samples and ``adc_clk`` from the converter on its west edge and streams
baseband samples on ``dmd_clk`` to the demodulator cluster on its east edge.
The AHB-Lite slave on ``hclk`` is on the north edge, and the scan and
clock-controller pins are on the south edge. Function, clocks and resets are
specified in Verdin-DDC Channelizer and Down-Converter (the block
specification), and the ports and registers in Verdin-DDC Ports and
Registers.

Every measured figure in these notes comes from run route-13, the layout
of release 1.2, whose final database passed the whole sign-off, unless a
sentence names another run. The figure tables are written by
``scripts/integration_tables.tcl`` from a final database, the parasitics that
its last ECO stage extracted and the report of a sign-off run on the same
database. The script refuses a sign-off report whose input database has
another SHA-256, and it fails when the clock report fails or a chain of the
scan stage's list cannot be traced in the database. The tables are made
again on the hand-off database with:

.. code-block:: sh

   INTEGRATION_DESIGN=build/flow/final.odb INTEGRATION_OUT=build/integration_tables.rst \
     openroad -exit -no_init -no_splash scripts/integration_tables.tcl

1.1 Hand-off views
------------------

``make views`` writes the views below into ``build/views`` from the final
database, and the text views are also kept in ``views/``. The Liberty
models carry no derate, so the chip applies its own OCV and the register
files' 10% derate (section 7). Both models of a mode and corner come from
one ``write_timing_model`` run, which gives the pins, the setup, hold and
clock tree arcs and the load index of each table. Its own clock-to-output
tables keep the latest arrival alone and read the port's driver along a
lumped load, so every clock-to-output and combinational table is timed
again flat on the final database with each load point on the port: the
latest arrival for the late model and the earliest for the early one.
``make check-model`` times each model pair in a one-instance top against
flat timing of the routed block, with 10 fF and 60 fF on the outputs.

.. table:: Hand-off views

   =================  ====================================  =============================================
   View               File                                  Contents
   =================  ====================================  =============================================
   abstract           ``verdin_ddc.lef``                    outline, pins and obstructions
   timing model       ``verdin_ddc_<mode>_<corner>.lib``    func, shift and capture at SS, TT and FF,
                                                            latest delays, read with ``-max``
   early model        ``..._<corner>_early.lib``            earliest delays of the same arcs,
                                                            read with ``-min``
   constraints        ``verdin_ddc_<mode>_<corner>.sdc``    one standalone SDC per mode and corner
   layout             ``verdin_ddc.gds``                    register files as empty cells (section 7)
   netlist            ``verdin_ddc.v``                      logical netlist
   physical netlist   ``verdin_ddc_physical.v``             netlist for physical verification
   parasitics         ``verdin_ddc_<corner>.spef``          one extraction per corner
   =================  ====================================  =============================================

Each standalone SDC serves one mode at one corner. It resolves every port
budget's reference register to its clock arrival on the final tree, timed
with the extracted parasitics and cell libraries of that corner, so there
its budgets count from the same reference edge as the mode constraints
(section 3.2). ``make views`` times each mode at each corner once with the
mode constraints and once with the standalone file of the corner, and fails
when an endpoint slack or input arrival differs by more than 0.001 ps or one
part in a million. A file must not be used at another corner, because the
tree is faster at TT and FF than at SS. Timed at FF on route-8, the func
file of SS gives 381 endpoints behind the inputs up to 84.5 ps more hold
slack than the mode constraints, and the east and north outputs up to
125.2 ps more setup slack. The files of each corner are given below.

.. table:: Standalone constraints by corner

   ======  =============  ================================  ==================================
   Corner  Conditions     Constraints                       Timing models
   ======  =============  ================================  ==================================
   SS      0.63 V, 100 C  ``verdin_ddc_<mode>_SS.sdc``      ``verdin_ddc_<mode>_SS.lib``,
                                                            ``verdin_ddc_<mode>_SS_early.lib``
   TT      0.70 V, 25 C   ``verdin_ddc_<mode>_TT.sdc``      ``verdin_ddc_<mode>_TT.lib``,
                                                            ``verdin_ddc_<mode>_TT_early.lib``
   FF      0.77 V, 0 C    ``verdin_ddc_<mode>_FF.sdc``      ``verdin_ddc_<mode>_FF.lib``,
                                                            ``verdin_ddc_<mode>_FF_early.lib``
   ======  =============  ================================  ==================================

2 Outline and Pins
==================

2.1 Outline
-----------

The block is a rectangle with its long side west to east. The outline of
route-13 is given below.

.. table:: Outline

   ===============================  =======================================
   Item                             Value
   ===============================  =======================================
   die, west to east                212.598 um
   die, south to north              133.650 um
   die area                         28413.7 um2
   core, from the die's lower left  (1.080, 1.080) to (211.518, 132.570) um
   core aspect ratio                1.600:1
   register files                   14
   signal routing layers            M2 to M7
   ===============================  =======================================

2.2 Signal pins
---------------

Every signal pin lies on the die boundary, on M4 on the west and east edges
and on M5 on the north and south edges. Positions are pin centres from the
die's lower left corner, along y on the west and east edges and along x on
the north and south edges. The bits of a bus are interleaved with their
neighbours as the pin placer left them, so the order along an edge is taken
from ``verdin_ddc.lef``. A bus whose bits lie more than 10 um apart is shown
in two rows. The pins of route-13 are given below.

.. table:: Signal pins by edge

   =====  ==============  =========  ====  =====  =============  =========  =======
   Edge   Port            Direction  Bits  Layer  Shape (um)     From (um)  To (um)
   =====  ==============  =========  ====  =====  =============  =========  =======
   west   adc_data[19:0]  input      20    M4     0.084 x 0.024  65.772     67.884
   west   adc_frame       input      1     M4     0.084 x 0.024  65.964     65.964
   west   adc_rst_n       input      1     M4     0.084 x 0.024  66.156     66.156
   west   adc_clk         input      1     M4     0.096 x 0.024  66.828     66.828
   north  hwdata[31:0]    input      32    M5     0.024 x 0.084  101.772    109.740
   north  hrdata[31:0]    output     32    M5     0.024 x 0.084  102.828    108.972
   north  hready          input      1     M5     0.024 x 0.084  103.212    103.212
   north  haddr[11:2]     input      10    M5     0.024 x 0.084  103.500    109.836
   north  hsize[2:0]      input      3     M5     0.024 x 0.084  103.788    109.260
   north  hsel            input      1     M5     0.024 x 0.084  104.844    104.844
   north  hreadyout       output     1     M5     0.024 x 0.084  105.228    105.228
   north  hresetn         input      1     M5     0.024 x 0.084  106.092    106.092
   north  hclk            input      1     M5     0.024 x 0.096  106.284    106.284
   north  hwrite          input      1     M5     0.024 x 0.084  108.588    108.588
   north  hresp           output     1     M5     0.024 x 0.084  109.068    109.068
   north  htrans[1]       input      1     M5     0.024 x 0.084  109.356    109.356
   north  htrans[0]       input      1     M5     0.024 x 0.084  131.532    131.532
   north  haddr[1:0]      input      2     M5     0.024 x 0.084  131.628    131.724
   east   out_valid       output     1     M4     0.084 x 0.024  65.388     65.388
   east   out_q[11:0]     output     12    M4     0.084 x 0.024  65.484     68.076
   east   out_i[11:0]     output     12    M4     0.084 x 0.024  65.868     68.172
   east   out_ctx[2:0]    output     3     M4     0.084 x 0.024  66.732     67.596
   east   dmd_clk         input      1     M4     0.096 x 0.024  66.828     66.828
   east   out_ready       input      1     M4     0.084 x 0.024  67.020     67.020
   east   dmd_rst_n       input      1     M4     0.084 x 0.024  68.268     68.268
   south  occ_adc_double  input      1     M5     0.024 x 0.084  105.324    105.324
   south  scan_out[7:0]   output     8     M5     0.024 x 0.084  105.420    107.244
   south  scan_in[7:0]    input      8     M5     0.024 x 0.084  105.612    107.148
   south  test_mode       input      1     M5     0.024 x 0.084  105.708    105.708
   south  scan_clk        input      1     M5     0.024 x 0.096  106.284    106.284
   south  occ_dmd_double  input      1     M5     0.024 x 0.084  106.380    106.380
   south  scan_en         input      1     M5     0.024 x 0.084  106.860    106.860
   =====  ==============  =========  ====  =====  =============  =========  =======

``haddr[1:0]`` and ``htrans[0]`` are not read by the block, because it
decodes word addresses only and ``htrans[1]`` alone starts a transfer. The
pin placer therefore put them away from the rest of the bus. The chip can
drive them as part of the bus.

2.3 Wiring over the block
-------------------------

The block uses M1 to M7. Its signals are routed on M2 to M7, its rails are on
M1 and M2 and its supply straps reach M7. Chip wiring can cross the block on
M8 and M9 only.

3 Clocks
========

3.1 Insertion delay
-------------------

The clock report (``scripts/clock_report.tcl``) measures the delay from each
clock port to every flop and register-file clock pin. Pins are grouped by the
root that drives them. ``adc`` and ``dmd`` are the pins behind each OCC's OR2
root, ``hclk`` the pins behind the hclk mux, and ``occ_adc`` and ``occ_dmd``
the nine control flops of each OCC, which hang on the functional clock ahead
of its root. The figures are late arrivals of the rising edge with the 5%
late derate, with a BUFx4_ASAP7_75t_R driving the clock port and the
parasitics of the ECO stage at all three corners. Each mode and corner was
timed in an OpenSTA session of its own.

SS is held to the specification's limits, 350 ps of insertion in every
mode for every pin of the ``adc``, ``dmd``, ``occ_adc`` and ``occ_dmd``
groups from the pin of the clock that reaches it, and 80 ps of skew in each
domain, and route-13 meets both. TT and FF carry no limit and are given for balancing
the converter and demodulator trees. The insertion delay of route-13 is given
below as the earliest and latest pin of each group.

.. table:: Clock insertion delay, port to clock pin, min to max (ps)

   =======  ========  =======  ====  ==============  ==============  ==============
   Mode     Clock     Domain   Pins  SS              TT              FF
   =======  ========  =======  ====  ==============  ==============  ==============
   func     adc_clk   adc      5393  213.3 to 266.9  164.2 to 208.4  138.2 to 178.5
   func     adc_clk   occ_adc  9     26.5 to 26.6    19.4 to 19.5    16.1 to 16.2
   func     dmd_clk   dmd      6050  243.9 to 290.3  186.3 to 223.9  155.3 to 189.6
   func     dmd_clk   occ_dmd  9     27.3 to 27.7    20.0 to 20.4    16.6 to 16.9
   func     hclk      hclk     170   154.4 to 192.1  116.3 to 148.3  95.7 to 124.9
   shift    adc_clk   occ_adc  9     26.5 to 26.6    19.4 to 19.5    16.1 to 16.2
   shift    dmd_clk   occ_dmd  9     27.3 to 27.7    20.0 to 20.4    16.6 to 16.9
   shift    scan_clk  adc      5393  242.4 to 295.9  187.0 to 231.2  157.9 to 198.2
   shift    scan_clk  dmd      6050  291.6 to 338.0  224.3 to 261.9  188.4 to 222.6
   shift    scan_clk  hclk     170   246.2 to 283.9  188.1 to 220.2  157.7 to 186.8
   capture  adc_clk   adc      5393  213.3 to 266.9  164.2 to 208.4  138.2 to 178.5
   capture  adc_clk   occ_adc  9     26.5 to 26.6    19.4 to 19.5    16.1 to 16.2
   capture  dmd_clk   dmd      6050  243.9 to 290.3  186.3 to 223.9  155.3 to 189.6
   capture  dmd_clk   occ_dmd  9     27.3 to 27.7    20.0 to 20.4    16.6 to 16.9
   capture  scan_clk  hclk     170   246.2 to 283.9  188.1 to 220.2  156.8 to 186.0
   =======  ========  =======  ====  ==============  ==============  ==============

In shift, ``scan_clk`` reaches all three domains through the scan gate of
each OCC and through the hclk mux. The scan gates sit beside their roots,
near the middle of each domain, and ``scan_clk`` reaches them and the mux
on repeater chains from the south pin. ``adc_clk`` and ``dmd_clk`` then reach
only the OCC control flops, and both must keep running (section 6.2). A
driver on a clock pin that differs from BUFx4_ASAP7_75t_R moves these
figures by the difference in its delay and output slew.

3.2 Reference edge of the port budgets
--------------------------------------

Every port budget counts from the mean clock arrival at the registers on the
block's port paths, at each corner. A chip register that talks to a port of
the block is balanced when its clock edge comes this long after the edge at
the block's clock pin. The mean arrivals of the route-13 sign-off are given
below for the clocks that the budgets of each mode name.

.. table:: Mean clock arrival at the port registers (ps)

   =======  ========  =====  =====  =====
   Mode     Clock     SS     TT     FF
   =======  ========  =====  =====  =====
   func     adc_clk   237.3  184.1  156.3
   func     dmd_clk   250.1  193.0  163.7
   func     hclk      149.9  114.0  95.3
   shift    scan_clk  278.8  216.7  184.5
   capture  adc_clk   237.3  184.1  156.3
   capture  dmd_clk   250.1  193.0  163.7
   capture  scan_clk  234.6  180.7  152.6
   =======  ========  =====  =====  =====

4 Port Budgets
==============

The budgets are the ones that the mode constraints set and that every
``verdin_ddc_<mode>_<corner>.sdc`` carries. An input delay is the time after
the reference edge by which data is stable at the pin (max) and before which
it must not change (min). An output delay is the time that the chip needs after
the pin, setup included (max), and its hold requirement (min). The budgets
are given below in ps.

.. table:: Port budgets

   =================  =========================================================  ========  ========  ========  ====================
   Edge               Ports                                                      Clock     Input     Output    Modes
                                                                                           max, min  max, min
   =================  =========================================================  ========  ========  ========  ====================
   west               ``adc_data``, ``adc_frame``                                adc_clk   430, 60             func, capture
   east               ``out_ready``                                              dmd_clk   500, 0              func, capture
   east               ``out_valid``, ``out_i``, ``out_q``, ``out_ctx``           dmd_clk             500, 0    func, capture
   north              ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``,  hclk      1800, 0             func
                      ``hsize``, ``hready``, ``hwdata``
   north              ``hrdata``, ``hreadyout``, ``hresp``                       hclk                1800, 0   func
   south              ``test_mode``, ``scan_en``, ``scan_in``,                   scan_clk  4000, 0             func, shift, capture
                      ``occ_adc_double``, ``occ_dmd_double``
   south              ``scan_out``                                               scan_clk            4000, 0   func, shift, capture
   west, east, north  every port but ``adc_clk``, ``dmd_clk`` and the resets     scan_clk  4000, 0   4000, 0   shift
   north              every port, ``hclk`` included                              scan_clk  4000, 0   4000, 0   capture
   =================  =========================================================  ========  ========  ========  ====================

Each budget assumes the conditions in the table below.

.. table:: Conditions of the port budgets

   ==============================  ============================================================
   Item                            Assumed
   ==============================  ============================================================
   driver of every input           BUFx4_ASAP7_75t_R, clock inputs included
   load on every output            10 fF
   reference edge                  mean clock arrival at the port registers (section 3.2)
   on-chip variation               5% early and late on cells and nets, 10% on register files
   setup uncertainty               3% of the period (adc_clk 26.7, dmd_clk 30, hclk 120 and
                                   scan_clk 300 ps)
   hold uncertainty                8 ps
   ==============================  ============================================================

``adc_rst_n`` and ``dmd_rst_n`` are asserted asynchronously and released
through each domain's reset synchronizer, so they need no timing relation to
their clocks. Inside the block each reaches its synchronizer within 800 ps.
``hresetn`` is the hclk domain's synchronous reset and has the north budget.

5 Power
=======

5.1 Supply pins
---------------

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps over the M6
straps. The M7 straps are the supply pins, so the chip lands its contacts on
them from M8. A VSS strap and its VDD neighbour are 0.48 um apart. The supply
pins of route-13 are given below.

.. table:: Supply pins

   ===  =====  ======  =========  ==========  =================  ==========  ================
   Net  Layer  Straps  Direction  Width (um)  First centre (um)  Pitch (um)  Extent (um)
   ===  =====  ======  =========  ==========  =================  ==========  ================
   VDD  M7     20      vertical   0.544       4.104              10.800      1.071 to 132.579
   VSS  M7     20      vertical   0.544       3.080              10.800      1.071 to 132.579
   ===  =====  ======  =========  ==========  =================  ==========  ================

5.2 Static IR drop
------------------

The route-13 sign-off computed the static drop at SS and 0.63 V in func,
with the power of the bench's workload run and with ideal supplies on the
block's 20 straps of each rail. The power of that run is given below. The
register files take most of it, and their figure rests on the kit's
typical-only view, so it is an estimate.

.. table:: Power, workload run, func, SS

   ================  ================
   Item              Value
   ================  ================
   total             124.0 mW
   register files    91.2 mW
   leakage           2.8 mW
   current from VDD  197 mA at 0.63 V
   ================  ================

The requirements allow 3% static drop per rail, and in a hierarchy that
limit is shared out between the levels, because their drops add. The drop
inside the block and what it leaves for the chip grid, from the bumps to the
block's straps, are given below.

.. table:: Static IR drop inside the block

   ====  ===============  ============  ======================
   Rail  Block            Limit         Left for the chip grid
   ====  ===============  ============  ======================
   VDD   1.93% (12.2 mV)  3% (19.0 mV)  1.07% (6.8 mV)
   VSS   2.14% (13.5 mV)  3% (18.9 mV)  0.86% (5.4 mV)
   ====  ===============  ============  ======================

The chip grid must keep its own drop to every copy's straps within the last
column, with all four copies and their neighbours drawing power. VSS is the
tighter rail. Where the chip cannot hold its share on VSS, the block's share
must be lowered, which needs a denser block grid and a new sign-off of the
block.

6 Resets and Test
=================

6.1 Resets
----------

Each domain has its own active-low reset, and a reset of one domain leaves
the other two running. The exact release counts are in section 3.1 of the
block specification. The resets are summarized below.

.. table:: Resets

   ===========  ======  ==============  ==================================================
   Reset        Domain  Assertion       Release
   ===========  ======  ==============  ==================================================
   adc_rst_n    adc     asynchronous    three-flop synchronizer and two flops on adc_clk
   dmd_rst_n    dmd     asynchronous    three-flop synchronizer and two flops on dmd_clk
   hresetn      hclk    synchronous     synchronous to hclk, with the north budget
   ===========  ======  ==============  ==================================================

6.2 Test sequence
-----------------

The test protocol is specified in section 6 of Verdin-DDC Ports and
Registers. The chip's test controller drives the block in the order below.

#. With ``adc_rst_n``, ``dmd_rst_n`` and ``hresetn`` all asserted, raise
   ``test_mode``. It changes only while all three resets are asserted.
#. Set ``occ_adc_double`` and ``occ_dmd_double``. A 1 makes the OCC give a
   launch and a capture pulse, and a 0 one pulse. Both stay static during the
   test.
#. Keep ``adc_clk`` and ``dmd_clk`` running at speed. Each OCC samples
   ``scan_en`` through three flops on its own clock and arms again only after
   it has seen ``scan_en`` high.
#. Shift with ``scan_en`` high and ``scan_clk`` at up to 100 MHz. The scan
   inputs are gated by ``scan_en`` inside the block, and ``scan_out`` reads 0
   while ``scan_en`` is low.
#. Lower ``scan_en`` to capture. Each OCC gives its pulses starting five of
   its own cycles after its synchronizer sees the fall. The hclk logic
   captures on a ``scan_clk`` pulse through the hclk mux.
#. Wait at least 40 ns after the fall before raising ``scan_en`` again.
#. To leave test mode, assert all three resets and lower ``test_mode``.

``scan_en`` is timed like the other south inputs, against ``scan_clk`` with
the budgets of section 4. It reaches the OCC synchronizers asynchronously.

6.3 Scan chains
---------------

The eight chains are stitched by location inside their clock domains. Every
link runs from a flop's QN to the next flop's SI, so the data is inverted at
each flop. Reset synchronizers, OCC control flops and synchronizer first
stages are on no chain. The full order is in ``verdin_ddc.v``. The chains of
route-13 are given below, each traced from its scan input to its scan output.

.. table:: Scan chains

   =====  ======  ==========  ===========  =====  ================================================================  ==============================================================
   Chain  Domain  Input       Output       Flops  First flop, at scan_in                                            Last flop, at scan_out
   =====  ======  ==========  ===========  =====  ================================================================  ==============================================================
   0      adc     scan_in[0]  scan_out[0]  1339   ``u_front.u_mac.g_tap[4].g_lane[1].product_sum[7]$_DFF_P_``       ``u_front.u_coef.coef_data[263]$_DFF_P_``
   1      adc     scan_in[1]  scan_out[1]  1339   ``u_front.u_mac.g_tap[1].g_lane[0].product_carry[12]$_DFF_P_``    ``u_front.u_mac.g_tap[1].g_lane[2].product_carry[14]$_DFF_P_``
   2      adc     scan_in[2]  scan_out[2]  1339   ``u_front.u_mac.g_tap[4].g_lane[2].product_sum[3]$_DFF_P_``       ``u_front.u_coef.coef_data[155]$_DFF_P_``
   3      adc     scan_in[3]  scan_out[3]  1338   ``u_regs.u_adc_bank.pending_set[1]$_DFFE_PP_``                    ``u_select.word_2[7]$_DFFE_PP_``
   4      dmd     scan_in[4]  scan_out[4]  2010   ``u_regs.u_dmd_transfer.u_request_sync.sync_rest[1][1]$_DFF_P_``  ``u_regs.u_dmd_bank.freq_shadow[19]$_SDFFE_PP0P_``
   5      dmd     scan_in[5]  scan_out[5]  2010   ``u_lane.u_out.entries[182]$_DFF_P_``                             ``u_lane.u_farrow.g_context[1].pos[6]$_DFF_P_``
   6      dmd     scan_in[6]  scan_out[6]  2010   ``u_lane.u_out.entries[745]$_DFF_P_``                             ``u_lane.u_farrow.g_rows[0].t2[15]$_DFF_P_``
   7      hclk    scan_in[7]  scan_out[7]  156    ``u_regs.coef_wen[0]$_SDFF_PP0_``                                 ``u_regs.u_dmd_transfer.bank_data[13]$_DFFE_PP_``
   =====  ======  ==========  ===========  =====  ================================================================  ==============================================================

7 Register Files
================

The 14 register files are the ASAP7 platform's ``fakeregfile_32x46`` and
``fakeregfile_128x64``. The kit has only their abstract views, a LEF and one
typical Liberty view, and no layout. ``verdin_ddc.gds`` therefore holds them
as empty cells under their master names, and the block's DRC and LVS took
them as black boxes. The chip must bring a layout of both masters that
matches their LEF and merge it into these cells before its own DRC and LVS.
Timing through them uses the typical view with a 10% derate, so every margin
that rests on them is an estimate. The placements of route-13 are given below.

.. table:: Register files

   ==============================  ==================  ===========  =================  ==============
   Instance                        Master              Orientation  Lower left (um)    Size (um)
   ==============================  ==================  ===========  =================  ==============
   u_front.u_coef.u_coef0.u_rf     fakeregfile_32x46   R0           (24.408, 114.480)  6.080 x 16.800
   u_front.u_coef.u_coef1.u_rf     fakeregfile_32x46   R0           (55.998, 114.480)  6.080 x 16.800
   u_front.u_coef.u_coef2.u_rf     fakeregfile_32x46   R0           (87.534, 114.480)  6.080 x 16.800
   u_front.u_coef.u_coef3.u_rf     fakeregfile_32x46   R0           (87.534, 2.160)    6.080 x 16.800
   u_front.u_coef.u_coef4.u_rf     fakeregfile_32x46   R0           (55.998, 2.160)    6.080 x 16.800
   u_front.u_coef.u_coef5.u_rf     fakeregfile_32x46   R0           (24.408, 2.160)    6.080 x 16.800
   u_front.u_history.u_hist0.u_rf  fakeregfile_32x46   MY           (1.080, 114.480)   6.080 x 16.800
   u_front.u_history.u_hist1.u_rf  fakeregfile_32x46   MY           (34.830, 114.480)  6.080 x 16.800
   u_front.u_history.u_hist2.u_rf  fakeregfile_32x46   MY           (66.366, 114.480)  6.080 x 16.800
   u_front.u_history.u_hist3.u_rf  fakeregfile_32x46   MY           (66.366, 2.160)    6.080 x 16.800
   u_front.u_history.u_hist4.u_rf  fakeregfile_32x46   MY           (34.830, 2.160)    6.080 x 16.800
   u_front.u_history.u_hist5.u_rf  fakeregfile_32x46   MY           (1.080, 2.160)     6.080 x 16.800
   u_slices.u_slice0.u_rf          fakeregfile_128x64  R0           (129.492, 69.120)  8.360 x 33.600
   u_slices.u_slice1.u_rf          fakeregfile_128x64  R0           (129.492, 30.240)  8.360 x 33.600
   ==============================  ==================  ===========  =================  ==============

8 Margins and Open Items
========================

8.1 Margins
-----------

The worst slack of the route-13 sign-off, with extracted parasitics and 5%
OCV, is given below in ps.

.. table:: Worst slack, extracted parasitics, 5% OCV (ps)

   =======  ========  ========  ========  =======  =======  =======
   Mode     Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
   =======  ========  ========  ========  =======  =======  =======
   func     +27.3     +205.3    +272.5    +41.4    +25.6    +16.0
   shift    +427.3    +573.5    +639.3    +41.4    +25.6    +16.0
   capture  +27.3     +205.3    +272.5    +41.4    +25.6    +16.0
   =======  ========  ========  ========  =======  =======  =======

In route-13, setup at SS has 27.3 ps on the NCO frequency-word path of
``dmd_clk``. Hold at FF has 16.0 ps at the history files' write data in
every mode, and that figure rests on the register files' typical view. A
chip top that times the block flat, with its own parasitics across the
boundary, should allow for hold inside the block 4 to 6 ps worse than
these figures, which leaves about 10 ps, so a flat run must still be
checked there before sign-off of the chip.

8.2 Open items
--------------

The items below were open when route-13 was signed off.

* The dmd domain's insertion in shift, 338.0 ps from the ``scan_clk`` pin,
  meets the 350 ps limit but not the plan's 320 ps target.
* The register files do not all reach the planned 40 ps clock lead over the
  median flop of their domain. The adc_clk file pins lead by 20.5 to
  42.9 ps, the two dmd_clk read pins by 23.8 and 26.0 ps, and the
  coefficient files' hclk write clocks lie between 28.6 ps after and 2.5 ps
  ahead of the median hclk flop, as the block specification plans.
* Booth recoding and carry-save rows are written out separately in five RTL
  files, where a shared recoder would serve all of them. It is an RTL change
  after freeze and was not made. It has no effect at the boundary.
