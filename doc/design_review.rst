.. ===========================================================================
.. design_review.rst   Faults found in the plan and their fixes
.. ===========================================================================

=======================
Verdin-DDC Plan Review
=======================

1 Findings
==========

Rows DR-01 to DR-12 were raised against the plan before design work, each
with a case that fails under the plan as first written. Rows DR-13 to DR-17
come from a second reading of the plan, rows DR-18 to DR-22 from writing the
specification, the reference model and the units, and rows DR-23 and DR-24
from reading the register transfer and slice buffer RTL against stopped
clocks; unit benches showed both failing before they were fixed. Rows DR-25
to DR-28 come from reviewing the signed-off route-5 layout and its build,
rows DR-29 to DR-31 from reviewing release 1.0 (route-8), and rows DR-32 to
DR-38 from a review of the clock plan of release 1.1. Row DR-39 comes from
the sign-off of route-11, the first clean-checkout build of that plan. The
table gives each finding with its severity, the fix that the specification now
carries, and the test or run that covers it.

.. table:: Review findings

   =====  ========  ===================================================  ===================================================  ==============================================
   ID     Severity  Failing case                                         Fix                                                  Covered by
   =====  ========  ===================================================  ===================================================  ==============================================
   DR-01  high      One skid entry reserved per slot in flight, a lane   Lane at most 24 cycles from issue to the skid        bench run workload: no frame dropped with
                    about 19 cycles deep and 16 entries: at most 842     buffer, skid buffer of 32 entries.                   out_ready high, FIGURE lane_msps at least 844
                    MS/s, below the 843.75 MS/s input, so frames drop
                    with out_ready held high.
   DR-02  high      Toggle synchronizers reset on each side: a far       Four-phase request and acknowledge with held         bench runs reset_adc, reset_dmd,
                    reset just after a toggle hangs the bus or loses     address and data, far side acts only on a request    stopped_clock
                    the write; hresetn alone repeats it; a stopped       seen low since its reset, ERROR on reset status
                    clock hangs the bus.                                 or after 32 cycles.
   DR-03  high      hresetn through a synchronizer kept the slave in     hresetn is the hclk domain's synchronous reset.      bench run reset_hclk: write and read-back in
                    reset for 2 to 3 cycles after release, so a                                                               the first cycle after release
                    NONSEQ in the first cycle was lost.
   DR-04  high      In capture, scan_in reaches a scan flop's SI, whose  Scan inputs and outputs gated by scan_en in the      sign-off timing in capture and func,
                    setup does not depend on SE: slack about -3.8 ns     RTL; occ_*_double constrained as static.             crossings
                    against the full-rate pulse.
   DR-05  high      A static mux after the OCC put 73 to 85 ps           No mux on adc_clk or dmd_clk; ICG and OR2 in every   insertion-delay script, all modes at SS
                    ahead of the tree, over the 350 ps insertion cap.    mode, functional ICG held open in func.
   DR-06  medium    Functional ICG enabled by the pulse register alone   Functional ICG enable is open & ~scan_en;            sign-off timing in shift, OCC simulation of
                    let adc_clk reach the domain in shift; a test-mode   test_mode changes only under reset.                  the routed netlist
                    mux switching while high gives a runt pulse.
   DR-07  medium    NCO delay counted dmd cycles from a synchronized     Strobe travels as a tag bit with its frame; the      bench run nco: delays 0, 1 and 200, with and
                    strobe: a backlog shifts the commit, a strobe in     counter counts the context's own slots, armed by a   without backlog, tag in every frame
                    every frame restarts it, a short strobe is missed.   shadow write, started by the first sync.
   DR-08  high      14 scattered macros: macro clock arrivals spread     Macro clock pins on repeated branches of their own   skew and insertion script, hold at FF,
                    over 165 ps and hold repair ran out of buffers.      from the root, padded to 40 ps ahead of the median   hold-buffer count in the run record
                                                                         flop where the branch allows, within the skew
                                                                         limit; strips kept for hold buffers.
   DR-09  medium    Sizing by cell count gave five taps and 12 macros    TAPS stays 6; the first synthesis corrects the       first synthesis count (runs)
                    against the 14 that the specification requires.      planned cell count.
   DR-10  medium    Core sized before scan: about 49.4% utilization      Core sized with every flop at scan flop area,        floorplan check script in CI
                    after the flop swap against the 46% start.           taps, macros and a hold reserve.
   DR-11  medium    800 ps assumed for logic per adc cycle; about 705    705, 540 and 675 ps budgets; macro outputs           placed timing at SS within 5% of the period
                    ps remain, 540 after a register-file read.           registered; twiddle multiplies over two stages.
   DR-12  medium    Reading a frame's newest history words first writes  Each frame reads the oldest words first.             register-file model assertion in every bench
                    a forwarded word in the cycle that reads it.                                                              run
   DR-13  high      Shift SDC held scan_en at 1, so no edge passed the   Shift SDC defines scan_clk only and leaves scan_en   sign-off timing in shift; flow check for a
                    ICGs and every adc and dmd flop was unclocked: the   and test_mode free; a check fails any flop or        clock on every flop and register-file pin
                    mode looked clean with no paths.                     macro clock pin without its clock.
   DR-14  high      A 1 ns dmd reset cleared the read pointer while the  Two-way clear handshake: neither side reads or       bench runs reset_adc and reset_dmd with a 1 ns
                    synchronized write pointer was stale, so the lane    writes until both pointers and both synchronized     reset, stream checked bit for bit after it
                    replayed about 1,000 stale samples.                  copies are seen at zero.
   DR-15  high      hresetn during a far-bank access dropped the hold    Hold registers out of hresetn; after hresetn a new   bench run reset_hclk during pending far-bank
                    on address and data while the far side still saw     far access waits until the old request and           writes and reads
                    the request, and a new access could take the old     acknowledgement have drained.
                    acknowledgement as its own.
   DR-16  high      Supply pins on M6 under free M7 signal routing:      M7 straps over the M6 grid are the supply pins;      grid and IR checks from the M7 pins
                    the chip grid could not land its contacts.           IR drop is fed from them.
   DR-17  high      Reset synchronizer output asserted asynchronously    Two plain flops after each reset synchronizer make   sign-off timing of the reset nets; bench
                    into synchronously reset flops: part of the output   assertion synchronous and timed.                     reset runs
                    register could take the reset on one edge.
   DR-18  medium    A context enabled by a register write started at a   An enabled context starts at its first sync, so a    bench vector cases (bit-exact streams)
                    slot that depends on crossing delays, so its         tagged frame fixes its first slot.
                    resampler phase and its stream were not
                    repeatable.
   DR-19  medium    History files keep their contents through a reset,   Samples from before the last adc reset read as       bench run reset_adc
                    so the first frames after an adc reset depended on   zero.
                    old data.
   DR-20  medium    An hclk copy of the active coefficient set was       The hclk view is the adc register itself through     bench runs reset_hclk and coef_sets
                    cleared by hresetn alone while the adc domain still  three-flop synchronizers; coefficient writes are
                    read the old set, so a write could reach the set in  refused while the adc domain is in reset.
                    use.
   DR-21  medium    An adc reset clears the active coefficient set,      Frames 0 to 2 after an adc reset read no             bench run reset_adc (first frames after the
                    which hclk sees up to about 20 ns later, so a        coefficient file and give zero branches.             reset)
                    coefficient write to the new active set could be
                    accepted and meet a read of the same word.
   DR-22  medium    The first slice rounding (>>> 7) put a full-scale    Slice rounding >>> 3, so a full-scale tone uses      model headroom check; bench vector cases
                    tone at 7% of the slice range, the output 4 bits     about 70% of the slice; the mixer, which cannot
                    below full scale, and made every saturation in the   overflow, has no saturation.
                    lane unreachable logic.
   DR-23  medium    A COEF_SET request already in the synchronizer of a  A one-bit tag crosses with each request and is       unit bench transfer_stop (300 random stop
                    stopped adc_clk can land when the clock restarts,    inverted at every fall of the request. The far side  phases, hresetn in a third), bench runs
                    after hclk has counted the channel as drained, and   echoes it beside the acknowledgement once idle, and  stale_request, stopped_clock, reset_hclk
                    a second adc-bank request behind it can take the     hclk starts no request until the echo matches.
                    old acknowledgement and end OKAY without being
                    performed.
   DR-24  medium    An adc reset while dmd_clk is stopped may leave the  Each side holds a reset request to the other side    unit bench slice_clear (300 random stop
                    slice buffer's read side without the clear           until it sees the other side's flag low, and keeps   phases, either side reset), bench runs
                    handshake completing.                                its flag low and pointer clear while it sees one.    stopped_reset, reset_adc, reset_dmd
   DR-25  high      Starting utilization was 42.9% at the floorplan,     Cells, taps and macros fill 46% of the core, and     floorplan check (utilization, fails at 42.8%
                    because the 3% hold reserve was counted inside the   the hold strips come out of the free 54%; die area   on route-5), sign-off goal die_area_um2, run
                    46%: the outline was about 7% larger than the        held to 28,600 um2.                                  route-6
                    specification's (route-5: core 29,636 um2, die
                    30,405 um2).
   DR-26  high      Synthesis was not repeatable, so a clean checkout    ``sort`` after ``splitnets`` in the synthesis        repeated syntheses and floorplan to tree runs
                    did not rebuild the signed-off layout and a release  script, so that net numbers no longer follow memory  with identical outputs; make signoff from a
                    would have shipped a layout that no run of the       order; every stage repeats at a pinned thread        clean checkout, run route-7
                    repository reproduces.                               count.
   DR-27  medium    Setup +8.1 ps at SS and hold +6.3 ps at FF left no   10 ps setup margin at every repair, a second ECO     run route-7 and its margin table
                    room for a rebuild of the same RTL.                  round on the extracted wires when a margin is unmet
                                                                         (specification section 10.1).
   DR-28  medium    The mode SDCs source the sign-off command's helper   Standalone SDC per mode in the hand-off views, with  rebuilt views in the sign-off, SDC equivalence
                    by an absolute path of the build machine, so they    every clock offset resolved to a number of the       run of make views
                    could not go to chip integration as they stood.      final tree.
   DR-29  medium    The tree stage left part of the clock plan to the    Every clock sink is put on its branch in the tree    tree stage reports and clock report of run
                    ECO stages (sinks moved, leaves split, write enable  stage: write enable flops on leaves of their files'  route-9; ECO logs with no clock edit
                    flops hung on file branches after routing), and the  branches, register trees padded for the files'
                    clock slew of ``u_regs.coef_wen[0]`` was 57.2 ps at  lead, port buffers and arming branches before the
                    TT against 60 (route-8).                             repair (specification section 9.1).
   DR-30  medium    Setup +10.3 ps at SS and hold +9.1 ps at FF left     Repair margins of 22 ps of setup and 17 ps of hold   sign-off of run route-9
                    about 3 ps of hold to a chip top that times the      from the correlation of route-4, route-5 and
                    block flat, where hold inside a block reads 4 to 6   route-7 (specification section 10.1).
                    ps worse.
   DR-31  medium    The standalone SDCs held the SS clock offsets, so    One standalone SDC per mode and corner, each         SDC equivalence of make views at every corner;
                    at FF their input hold checks were optimistic (func  compared with its mode SDC at its own corner.        the SS file compared at FF fails
                    at FF on route-8: 381 endpoints, up to 84.5 ps).
   DR-32  medium    Hold repair at the tree stage spent the setup        Every hold repair keeps the setup margin, at the     tree and global route slack of run route-9
                    margin: setup was +22.0 ps after its repair and      tree, global route and both ECO stages.
                    -0.5 ps at SS after 448 hold buffers
                    (``hist_data[61]`` to ``product_sum[11]``, through
                    an HB4xp67).
   DR-33  medium    Eleven pads at the hclk root for the full file lead  The hclk tree is padded only until the coefficient   hold at FF in capture in the sign-off of run
                    made capture's hold at FF from ``hresetn`` to        files lag its bank by 40 ps, and their write paths   route-9
                    ``u_dmd_transfer.request`` 8.0 ps against 15.7 ps    take hold buffers (section 9.1).
                    in func, through OCV on the pads, which the flow
                    does not time.
   DR-34  low       The NCO skew step assumed 12 ps a buffer and         Each buffer's shift is measured, the total never     useful skew report of the tree stage and clock
                    measured 18 ps, so the gated branches ended at       exceeds the wanted shift, and the branch stays       report of run route-9
                    306.4 ps, past the latest other dmd flop (299.6 ps)  within 55 ps of the earliest dmd_clk sink.
                    and past the file floor set before the step.
   DR-35  low       The 40 ps file lead cannot be met everywhere         The lead is 40 ps as the 55 ps floor allows, pads    register file leads in the clock report of run
                    (``u_hist5`` 13.8 ps, and the dmd floor allows at    stop within half a pad of the goal, and the clock    route-9
                    most 29.9 ps), and a pad could overshoot its goal    report gives every file's lead on the routed
                    by a whole pad (``u_coef2`` wclk 18.9 ps).           design.
   DR-36  medium    The dmd flops sit 413.5 ps from the scan_clk pin in  Each OCC's scan gate sits beside its root OR2, and   clock report, insertion judged in every mode
                    shift, while section 10 gave the 350 ps insertion    scan_clk reaches both scan gates and the hclk mux    at SS (shift rows of run route-13); planted
                    limit for all modes.                                 on repeater chains straight from the south pin       fault dmd_scan_late
                                                                         (section 9.1). The limits of section 10 are
                                                                         judged in every mode.
   DR-37  low       The tree stage repaired against port budget          The constraints are read again after the whole       tree and global route hold of run route-9
                    references picked before the file branches and       clock plan, ahead of the repair.
                    pads: read again, scan_clk hold at FF was 4.3 ps
                    (``adc_data[5]`` to ``sample_word[25]``) where the
                    repair reported 17.0 ps.
   DR-38  low       Section 10.1 cited a second ECO in route-4 and       Section 10.1 restated from the run records, with     specification section 10.1
                    route-5, which had none, gave 5 to 12 ps of hold     +20 ps and +15 ps as the flow's aim.
                    lost at detailed route where the records show 11.4
                    to 12.5 ps, and called +20 ps and +15 ps sign-off
                    limits, which the lock does not hold.
   DR-39  medium    Section 10.1 expected capture's hold at FF within    A third ECO stage times the capture constraints at   sign-off of run route-12, hold at FF in
                    0.9 ps of the flow's, but the flow times the north   both corners on the routed design and repairs hold   capture
                    inputs in the test modes from the mean scan_clk      to the flow's margin (specification section 10.1).
                    arrival of every register and the capture
                    constraints from the hclk tree's: route-11 signed
                    off at +12.9 ps (``hwdata[0]`` to coefficient file
                    2) where the flow read +15.9 ps.
   =====  ========  ===================================================  ===================================================  ==============================================

One finding of the first review was rejected as stated. It proposed a
glitch-free select on the test-mode path with a synchronizer in each clock.
The plan removes that path on adc_clk and dmd_clk instead (DR-05), and on hclk
restricts test_mode changes to reset (DR-06), which needs no extra logic.
