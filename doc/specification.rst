.. ===========================================================================
.. specification.rst   Verdin-DDC block specification
.. ===========================================================================

==========================================
Verdin-DDC Channelizer and Down-Converter
==========================================

1 Design
========

Verdin-DDC is a hard block of the capture demodulator chip, built in ASAP7.
It takes a 1 GHz band as real 10-bit samples at 2.25 GS/s, two samples per
``adc_clk`` cycle, and splits it into 16 overlapping slices 70.3 MHz apart at
140.6 MS/s with a 2x-oversampled polyphase filter bank (32 branches, six taps)
and a 32-point real FFT. A selector routes six slices to six transponder
contexts. One lane on ``dmd_clk`` takes one sample per cycle and, for each
context, mixes it to baseband with a 32-bit NCO, resamples it with a
piecewise-parabolic Farrow interpolator and decimates it by two in a fixed
halfband filter. The east port streams 12-bit I and Q with a context tag to the
demodulator. Carriers of 20 to 35 Mbaud leave at two samples per symbol.

The block is one flat level, ``verdin_ddc``. The chip holds four copies, one
per polarization and half-band of the LNB.

2 Clocks and Modes
==================

2.1 Clocks
----------

The block has four clock inputs. ``adc_clk`` and ``dmd_clk`` reach their
logic through their own on-chip clock controller (OCC). ``hclk`` reaches its
logic through a static test-mode clock mux.

.. table:: Clock inputs

   ==========  ==========  ========  ===========================  ====================================
   Clock       Period      Edge      Source                       Reaches the logic through
   ==========  ==========  ========  ===========================  ====================================
   adc_clk     888.9 ps    west      converter clock divider      ``u_occ_adc``
   dmd_clk     1000 ps     east      demodulator-cluster PLL      ``u_occ_dmd``
   hclk        4000 ps     north     AHB-Lite fabric              ``u_hclk_mux`` (static, test_mode)
   scan_clk    10000 ps    south     chip test controller         all three roots, in the test modes
   ==========  ==========  ========  ===========================  ====================================

All four clocks are asynchronous to each other. Data crosses between domains
only through the slice buffer, the coefficient register files and
synchronizers.

2.2 Modes
---------

Two south pins select the mode. ``test_mode`` changes only while all three
resets are asserted. ``occ_adc_double`` and ``occ_dmd_double`` are static
during a test.

.. table:: Modes

   =========  ==========  =========  ================================  ===========
   Mode       test_mode   scan_en    adc and dmd logic                 hclk logic
   =========  ==========  =========  ================================  ===========
   func       0           0          adc_clk, dmd_clk                  hclk
   shift      1           1          scan_clk                          scan_clk
   capture    1           0          one or two pulses from each OCC   scan_clk
   =========  ==========  =========  ================================  ===========

2.3 On-chip clock controller
----------------------------

Each OCC is built from library cells behind the RTL module ``occ``. The same
two cells carry the clock in every mode, so that the capture path is no longer
than the functional one:

* a scan ICG passes ``scan_clk`` while ``test_mode & scan_en`` is high,
* a functional ICG passes the functional clock while ``open & ~scan_en`` is
  high,
* an OR2 gate combines both ICG outputs into the domain's root clock.

``open`` is a register clocked by the functional clock before the ICG. It is
set in every cycle in which ``test_mode`` is low, so it is 1 in func.
In test mode it is 0 except in the pulse window. The controller samples
``scan_en`` through a three-flop synchronizer on the functional clock. When
the synchronized value falls, the controller samples ``occ_*_double``, waits
four cycles and then holds ``open`` high for exactly one cycle, or two cycles
when the sampled bit was 1. It arms again only after the synchronized
``scan_en`` has been high. Both ICG enables pass through the cells' latches,
so no pulse is clipped. The OCC control flops have no functional reset and are
kept out of the scan chains.

3 Resets
========

Each domain has its own active-low reset, and a reset of one domain leaves
the other two running.

.. table:: Resets

   ===========  ==========  ================================================================
   Reset        Domain      Path to the logic
   ===========  ==========  ================================================================
   adc_rst_n    adc         three-flop reset synchronizer (asynchronous assertion), then two
                            plain flops; the logic uses the second as a synchronous reset
   dmd_rst_n    dmd         as adc_rst_n
   hresetn      hclk        used directly as a synchronous reset (released synchronously by
                            the fabric, timed with the north budget)
   ===========  ==========  ================================================================

The reset synchronizers run on the domain's root clock, so in the test modes
they count OCC pulses and scan_clk edges.

The two plain flops after each reset synchronizer make assertion synchronous
as well as release, so every functional flop of a domain sees the reset on the
same clock edge.

3.1 Exact release
-----------------

Let E1 be the first rising edge of ``adc_clk`` at which ``adc_rst_n`` is
sampled high. The domain's reset is released after E5, and the sample pair
presented at edge E6 is the first accepted pair, ``x[0]`` and ``x[1]``. The
same count applies to ``dmd_rst_n`` and ``dmd_clk``: the dmd logic leaves
reset after E5. The hclk logic accepts an AHB address phase at the first rising
edge of ``hclk`` at which ``hresetn`` is sampled high.

3.2 What a reset clears
-----------------------

A domain's reset clears that domain's registers, configuration included.
Register-file contents survive every reset. A reset of the adc or the dmd
domain empties the slice buffer on both sides (section 6.3). The hclk view of
the adc and dmd reset states is synchronized by three hclk flops.

4 Data Path and Numerics
========================

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right
(floor). ``sat_n(v)`` limits ``v`` to the signed n-bit range. The reference
model and the RTL implement exactly the operations below, so any pipelining of
them gives the same bits.

4.1 Input
---------

``adc_data[9:0]`` is the earlier sample of a pair and ``adc_data[19:10]`` the
later one. With pair ``i`` the i-th accepted pair after reset, ``x[2i]`` is
``adc_data[9:0]`` and ``x[2i+1]`` is ``adc_data[19:10]``. Frame ``m`` is pairs
``8m`` to ``8m+7``, that is samples ``16m`` to ``16m+15``. Frames count from
0 after each adc reset. ``adc_frame`` is sampled with each pair, and the frame
tag of frame m is 1 when ``adc_frame`` was high in any of its eight cycles.

4.2 Polyphase filter bank
-------------------------

The prototype filter has 192 coefficients ``h[n]``, 11-bit signed, held in
the coefficient register files as ``h[32t + b]`` for tap t (0 to 5) and
branch b (0 to 31). With ``N = 16m + 15`` the newest sample of frame m, branch
b of frame m is

.. code-block:: text

   S[b] = sum over t = 0..5 of  h[32t + b] * x[N - b - 32t]      (23-bit exact)
   v[b] = S[b] >>> 7                                               (16 bits)

Samples with a negative index, that is samples from before the last adc reset,
count as zero. After a reset the history therefore reads as zero until it has
refilled, whatever the register files held.

Frames 0 to 2 after an adc reset give ``v[b] = 0`` and read no coefficient
file. The adc reset clears the active coefficient set, and the hclk side sees
that through synchronizers up to about 20 ns later, so a coefficient write
accepted in that window could otherwise meet a read of the same word. The
three frames (21 ns) cover the window.

4.3 Real FFT
------------

The 32-point real FFT is computed as a 16-point complex FFT of
``z[n] = v[2n] + j v[2n+1]`` followed by a split stage.

The 16-point FFT is radix-2 decimation in time with four stages. The input is
taken in 4-bit bit-reversed order, ``a[i] = z[rev4(i)]``. Stage s (1 to 4)
has span ``m = 2^s``, and for every group start g (multiple of m) and
``j = 0 .. m/2-1``:

.. code-block:: text

   e            = j * 16 / m
   t            = rot(a[g + j + m/2], C16[e], S16[e])
   a[g + j]     = a[g + j] + t
   a[g + j + m/2] = a[g + j] - t        (with the old a[g + j])

``Z[k]`` is ``a[k]`` after stage 4. No stage scales. The twiddle rotation is
the same for every exponent, including 0 and 4, where it is exact:

.. code-block:: text

   rot(x, C, S).re = (x.re * C + x.im * S + 4096) >>> 13
   rot(x, C, S).im = (x.im * C - x.re * S + 4096) >>> 13
   C16[e] = round(8192 * cos(2 pi e / 16)),  S16[e] = round(8192 * sin(2 pi e / 16))
   C32[k] = round(8192 * cos(2 pi k / 32)),  S32[k] = round(8192 * sin(2 pi k / 32))

``round`` is to the nearest integer, halves away from zero. The split stage
gives 16 bins, k = 0 to 15:

.. code-block:: text

   Zc = conj(Z[(16 - k) mod 16])
   A  = Z[k] + Zc
   B  = Z[k] - Zc
   D  = rot(B, C32[k], S32[k])
   Y.re = A.re + D.im                   (Y is twice the DFT bin)
   Y.im = A.im - D.re
   if m is odd and k is odd:  Y = -Y    (2x-oversampling phase)
   slice I = sat15((Y.re + 4) >>> 3)
   slice Q = sat15((-Y.im + 4) >>> 3)

The sign of Q conjugates the bin, so that slice k carries the input band
around ``k * 70.3125`` MHz with its spectrum upright. Internal values fit in
22 bits. A full-scale input tone gives a slice amplitude of 16 to 23 times the
tone's, depending on the prototype, so a full-scale tone at a bin centre uses
about 70% of the slice range and stronger wideband peaks saturate.

4.4 Slice selector
------------------

``SLICE_SEL`` gives each context k (0 to 5) a bin ``sel[k]`` (0 to 15). The
selector samples the register once per frame, at the frame's first bin. Each
frame gives three slice words, for the context pairs (0,1), (2,3) and (4,5),
in that order:

.. table:: Slice word

   ===========  ==================================================
   Bits         Field
   ===========  ==================================================
   [14:0]       I of the even context of the pair
   [29:15]      Q of the even context
   [44:30]      I of the odd context
   [59:45]      Q of the odd context
   [61:60]      pair index p (0, 1, 2), checked by the reader
   [62]         gap: one or more frames were dropped before this one
   [63]         frame tag (section 4.1)
   ===========  ==================================================

4.5 Slice buffer
----------------

The slice buffer is one 256-word FIFO from ``adc_clk`` to ``dmd_clk``. Word w
is held in bank ``w mod 2`` at address ``(w / 2) mod 128``. The pointers cross
in Gray code. At the start of each frame the writer checks for three free
words. If there are fewer, it drops the whole frame, increments
``DROP_COUNT`` (16 bits, saturating) and sets the gap bit in the three words
of the next frame that it writes. The reader therefore always sees whole
frames in context order. Frames that arrive while the buffer is cleared
(section 6.3) are not written, not counted in ``DROP_COUNT`` and set no gap
bit.

4.6 Lane scheduling
-------------------

The lane issues at most one slot per ``dmd_clk`` cycle, always in context
order 0 to 5. Slots 2p and 2p+1 take the even and odd halves of slice word p.
A slot issues only when its slice word is available and the output skid
buffer (32 entries) has room for every sample that can still be in flight, so
the lane pipeline never stalls. The lane is at most 24 cycles from issue to
the skid buffer. A word with pair index 0 always starts a frame, also when an
adc reset has cut the frame being read, and a word whose index does not
follow the word before is discarded.

A context is idle after reset and while its ``CTX_ENABLE`` bit is 0. An idle
context's slots issue but change no signal state and produce no output. Its
NCO words, armed bit, counting bit and counter keep their values, so a
context can be armed before it starts. An enabled idle context starts at its first sync
(section 4.7): that slot is its first running slot, processed from cleared
state (phase 0, interval 0, Farrow and halfband history 0, halfband phase 0).
Clearing ``CTX_ENABLE`` makes the context idle from its next slot. The bit
is read at each of the context's slots.

For a running context the slot's sample ``s = (I + jQ)`` (15 bits each) goes
through the NCO mixer, the Farrow interpolator and the halfband filter below,
in that order, and each output of the halfband filter is rounded to 12 bits
and leaves the east port with the context number.

4.7 NCO
-------

Each context has a 32-bit phase ``phi``, an active frequency word ``f``, a
shadow word, an armed bit, a counting bit and a 16-bit delay counter. Sample
j of a context (j counts its running slots) is mixed with ``phi_j``, and
``phi_(j+1) = phi_j + f_j``, where ``f_j`` is the active word after any commit
at slot j.

A sync for context k at a slot is the frame tag of the slot's frame when
``SYNC_SOURCE[k]`` is 1. When it is 0, it is a soft sync: a write of 1 to
``SOFT_SYNC[k]`` sets a pending bit, which is taken at the first frame whose
context-0 slot issues after the write, and becomes the sync at context k's
slot in that frame.

.. table:: NCO update at each running slot of a context

   ================================  =============================================
   State and event                   Action
   ================================  =============================================
   counting, counter = 1             commit: f := shadow, counting := 0, armed := 0
   counting, counter > 1             counter := counter - 1; syncs are ignored
   armed, not counting, sync, D = 0  nothing; a delay of 0 never commits
   armed, not counting, sync, D = 1  commit at this slot
   armed, not counting, sync, D > 1  counter := D - 1, counting := 1
   ================================  =============================================

D is the context's ``DELAY`` register, read when the sync arrives. A write
to ``FREQ`` stores the shadow word and sets armed, also during a countdown, in
which case the new word is the one committed. With a sync at slot j0 and
D at least 1, the commit is at slot ``j0 + D - 1``. The start slot of a
context (section 4.6) is itself a sync slot, so it can start a countdown.

The mixer uses a 1024-entry sine table indexed by ``p = phi[31:22]``:

.. code-block:: text

   SIN[p] = round(2047 * sin(2 pi (p + 0.5) / 1024))
   COS[p] = round(2047 * cos(2 pi (p + 0.5) / 1024))
   y.re = (I * COS[p] + Q * SIN[p] + 1024) >>> 11
   y.im = (Q * COS[p] - I * SIN[p] + 1024) >>> 11

The half-step offset makes the quarter-wave symmetry exact, so a quarter
table serves. The mixer output needs no saturation, because
``16384 * 2047 * sqrt(2) / 2048`` is below 23,200, so it fits 16 bits.

4.8 Farrow interpolator
-----------------------

Each context has an interval accumulator ``pos`` (25 bits, unsigned, one
integer bit and 24 fraction bits) and a three-sample history of mixer
outputs. ``STEP`` holds ``R - 1`` in 24 fraction bits, where R is the ratio of
the slice rate to the Farrow output rate (1 to 2). The Farrow output runs at
four samples per symbol, so for a symbol rate B in MHz
``STEP = round((140.625 / (4 * B) - 1) * 2^24)``, for example 74,898 at 35
Mbaud. At each running slot, with ``x0`` the new mixer
output and ``x1``, ``x2``, ``x3`` the three before it (zero after a start),
for I and Q alike:

.. code-block:: text

   if pos[24] == 0:                         emit one sample
       mu = pos[23:12]                      (12 bits, unsigned)
       V2 = x0 - x1 - x2 + x3
       V1 = -x0 + 3*x1 - x2 - x3
       t1 = (V2 * mu) >>> 12
       t2 = t1 + V1
       t3 = (t2 * mu) >>> 12
       y  = sat16((t3 + 2*x2 + 1) >>> 1)
       pos := pos + STEP
   else:
       pos := pos - 2^24
   history := (x0, x1, x2)

This is the piecewise-parabolic interpolator with alpha = 1/2, interpolating
between ``x2`` and ``x1`` at fraction mu. With ``STEP = 0`` every slot emits.

4.9 Halfband filter and output rounding
---------------------------------------

Each context has an 11-sample delay line ``d[0..10]`` (newest first) of
Farrow outputs and a phase bit. Each Farrow output shifts into the line and
toggles the phase. When the phase goes from 1 to 0, that is at every second
Farrow output after a start, the filter gives one output:

.. code-block:: text

   h  = [5, 0, -90, 0, 597, 1024, 597, 0, -90, 0, 5]       (sum 2048)
   hb = sat16((sum over i of h[i] * d[i] + 1024) >>> 11)
   out = sat12((hb + 8) >>> 4)

``out_i`` and ``out_q`` carry ``out`` of I and Q, and ``out_ctx`` the context.
Outputs leave in slot order.

5 Memories
==========

All 14 memories are the platform's two-port register files. Read data
appears after the read clock's rising edge when ``ren_in`` is high and holds
otherwise. ``wmask_in`` selects the bits written. A read and a write of the
same address in one cycle is avoided by construction, and the project's model
asserts on it and returns X.

.. table:: Register files

   =====================  ===================  ===========  ==========  ==============================================
   Instances              Master               Write clock  Read clock  Word
   =====================  ===================  ===========  ==========  ==============================================
   u_hist0 .. u_hist5     fakeregfile_32x46    adc          adc         4 samples of 10 bits in [39:0], oldest lowest
   u_coef0 .. u_coef5     fakeregfile_32x46    hclk         adc         4 coefficients of 11 bits in [43:0]
   u_slice0, u_slice1     fakeregfile_128x64   adc          dmd         one slice word (section 4.4)
   =====================  ===================  ===========  ==========  ==============================================

Coefficient file t holds tap t. Set s, branch group c (0 to 7) is at address
``8s + c``, and lane q of the word (bits ``[11q+10:11q]``) holds
``h[32t + 4c + q]``. Bits [45:44] are written as zero. The active set is read
by the filter bank. A coefficient write to the active set is refused (section
6.2), so a word is never read and written in one cycle.

History file t holds the 32-sample window of tap t as eight words. Each frame
the four oldest words of tap t are forwarded into file t+1. Each frame reads
the oldest words first, so that a forwarded word is written at least one cycle
after its read.

6 Register Access and Crossings
===============================

6.1 AHB-Lite slave
------------------

The north port is an AHB-Lite slave for 32-bit word accesses. The register map
and the response to each access are in the interface document. Registers live
in the domain that uses them. Accesses to the adc and dmd banks are
four-phase request and acknowledge transfers: the hclk side holds address,
data and direction in registers while the request is high, and ``hreadyout``
stays low until the acknowledgement returns.

6.2 Transfers, errors and resets
--------------------------------

The far side acts only on a request that it has seen low since its own reset.
It performs the access on the cycle after the synchronized request is seen
high, raises the acknowledgement, and lowers it once the request has fallen.
The hclk side answers ERROR when the target domain's synchronized reset status
is set at the start of a transfer or rises during it, or after 32 hclk cycles
without an acknowledgement (a stopped clock).

A one-bit tag crosses with the request. At every fall of the request, whether
the transfer completed, was withdrawn or was cut by ``hresetn``, the hclk side
sets the tag to the inverse of its echo. The far side copies the tag that it
sees into the echo whenever it is idle with the request low, and the echo
returns beside the acknowledgement. The hclk side starts no new request until
the echo equals the tag and the acknowledgement is low. A request withdrawn
while the far clock was stopped can therefore still be performed when that
clock restarts, with its own address and data, but no later access starts
before the far side has finished with it. While the far clock stays stopped,
every access to that bank ends in ERROR after 32 hclk cycles.

The hold registers for address, data and direction are not reset by
``hresetn``. After ``hresetn`` the hclk side keeps them and extends any new
access to the adc or dmd bank with ``hreadyout`` low until a withdrawn request
and its acknowledgement have drained: the acknowledgement must read low for
eight consecutive hclk cycles after the request is low, and the far side must
have echoed the tag. An access in flight
is therefore never captured with changing address or data.

A write to ``COEF_SET`` is acknowledged once the new set is active, at the
start of the next frame, so the bus waits for the switch. A coefficient write
is refused with ERROR when it targets the active set, while a switch transfer
is in flight, or while the adc domain is in reset.

6.3 Slice buffer clear
----------------------

A reset of either the adc or the dmd domain clears both pointers. After any
such reset neither side writes nor reads until a two-way clear handshake has
finished: each side publishes, through synchronizers, that it is out of reset
with its own pointer at zero, and each side waits until it sees the other
side's flag and a zero in its synchronized copy of the other pointer. Writing
then resumes at the first frame boundary. Each side also holds a reset
request to the other side from its own reset until it sees the other side's
flag low. While a side sees that request, it keeps its flag low and its
pointer clear. A reset is therefore seen even when the other side's clock is
stopped for the whole reset, and the handshake completes once both clocks run.
Each side's flag stays low for eight of its own cycles after its reset, its
own request or the other side's request.

6.4 Synchronizers
-----------------

Synchronizers into the adc and dmd domains have three flops, and into hclk
three. Every crossing uses one of the schemes below.

.. table:: Crossings

   ===============================  ==============  ==============================================
   From, to                         Scheme          Signals
   ===============================  ==============  ==============================================
   adc to dmd                       FIFO            slice buffer pointers (Gray) and words
   hclk to adc, hclk to dmd         handshake       request; address and data held while it is high
   adc to hclk, dmd to hclk         handshake       acknowledgement; read data held while it is high
   hclk to adc                      register file   coefficient words (different addresses by rule)
   adc to hclk                      synchronizer    reset status, active coefficient set
   dmd to hclk                      synchronizer    reset status
   adc to dmd, dmd to adc           synchronizer    reset status and clear handshake flags
   pins to adc, dmd                 reset           adc_rst_n, dmd_rst_n
   scan_en to adc, dmd              synchronizer    OCC arming
   ===============================  ==============  ==============================================

7 Units
=======

The data path runs west to east in a fixed pipeline. Each unit is one module.

.. table:: Units

   ==============  ===========  ============================================================
   Module          Domain       Function
   ==============  ===========  ============================================================
   ddc_input       adc          input register, frame counter and tag, 4-sample words
   pfb_history     adc          six history files as one 192-sample delay line
   pfb_coef        adc, hclk    six coefficient files, four sets, active-set read address
   pfb_mac         adc          24 multipliers (10 x 11 bit), four 6-input adder trees
   fft32r          adc          32-point real FFT, one frame per 8 cycles, two bins a cycle
   slice_select    adc          16-to-6 selector, three words a frame
   slice_buffer    adc, dmd     two 128x64 banks, Gray pointers, whole-frame writes, clear
   lane_sched      dmd          slot issue in fixed context order, output credits
   nco             dmd          six phase accumulators, shadow and commit, sine table
   mixer           dmd          complex multiply to baseband
   farrow          dmd          interpolator, six interval accumulators
   halfband        dmd          fixed halfband, decimate by two, six delay lines
   out_port        dmd          rounding to 12 bits, 32-entry skid buffer, valid/ready
   ahb_regs        hclk         AHB-Lite slave, register banks, transfers
   occ             adc, dmd     on-chip clock controller (two instances)
   ==============  ===========  ============================================================

Register files, clock gates, clock muxes, synchronizers and reset
synchronizers are instantiated through wrappers (``rf_32x46``,
``rf_128x64``, ``icg``, ``clk_mux``, ``sync_bits``, ``sync_reset``).

7.1 Pipeline budgets
--------------------

Each stage is built for the adc_clk cycle at SS 0.63 V 100 C. After 27 ps of
setup uncertainty, scan flop clock-to-output and setup (about 90 ps) and 5%
OCV on the launch and capture clock paths (about 30 ps), about 705 ps is left
for logic between flops. After a register-file read it is 540 ps (240 ps
clock-to-output with its 10% derate for a typical-only view), and into a
register file 675 ps (55 ps setup). Register-file outputs are registered
before the multipliers. Each multiplier and each adder tree is pipelined over
two stages, and so is each twiddle multiply.

The NCO phase and Farrow interval accumulators read their context's state one
cycle ahead into a register, add in the next cycle and write back in the
third. The Farrow history of a context is written in the same cycle as its
interval, one cycle after the read. Because the context order is fixed, a
context's state is touched at most every sixth cycle and never read in two
consecutive cycles, so no bypass is needed. A sample in flight when the dmd
domain is reset is not written back, which is not visible, because every
context restarts at a sync after the reset.

8 Test
======

Scan flops are swapped in and stitched after synthesis. There are 8 chains,
each inside one clock domain. ``scan_in`` and ``scan_out`` are gated by
``scan_en`` in the RTL, so that in func and capture they are constants.
Clock gates inside the domains have their test enable on ``scan_en``. Reset
synchronizers, OCC control flops and synchronizer first stages are kept out
of the chains.

.. table:: Scan chains

   ==========  =========  ==================
   Chains      Domain     Ports
   ==========  =========  ==================
   0 to 3      adc        scan_in[3:0], scan_out[3:0]
   4 to 6      dmd        scan_in[6:4], scan_out[6:4]
   7           hclk       scan_in[7], scan_out[7]
   ==========  =========  ==================

9 Floorplan and Power
=====================

The core is a 1.6:1 rectangle with its long side west to east. The standard
cells of the frozen RTL after the scan flop swap, the 14 register files and
the taps fill 46% of it at the floorplan. The hold strips along the register
files' pin edges, 3% of the core, come out of the free 54%. The register
files have all their pins on one vertical edge (M4).

The plan estimated 53,000 cells. The first synthesis of the full RTL gave
88,880 cells and 14 macros, with 11,390 flops, all but 52 of them swapped
for scan flops. The lane then held about 46% of the cells, because its six
contexts each keep their own Farrow and halfband state in flops.
Restructuring the lane's mixer, halfband and Farrow for timing (carry-save
products with one carry-propagate add per stage) brought the count to
73,382 cells with 11,585 flops. The sizes of the frozen outline follow in
the table below. The die adds a margin of 1.08 um on every side, and the
outline is held to a die area of 28,600 um2.

.. table:: Sizes of the frozen outline

   ==============================  ===================
   Item                            Frozen RTL
   ==============================  ===================
   standard cells after synthesis  73,460
   cell area after the scan swap   10,763 um2
   register-file area              1,788 um2
   tap area                        156 um2
   utilization at the floorplan    45.8%
   hold strips, in the free area   3.0% of the core
   core                            210.4 x 131.5 um
   die                             212.6 x 133.7 um
   ==============================  ===================

Placement spreads the cells to a target density of their share of the free
area plus 10 points, which leaves room for the tree, the repairs and the
hold buffers. An earlier placement target of 62% packed the lane against
the north registers and left the south-east of the east region empty.

.. table:: Floorplan regions

   ================  ==============================================================
   Region            Contents
   ================  ==============================================================
   west 45%          tap pairs 0 to 2 along the north edge and 3 to 5 along the
                     south edge, each history file facing its coefficient file
                     across its multipliers, adder trees and ddc_input between
   centre            fft32r and slice_select, both slice banks stacked at
                     mid-height with their pins facing west
   east 35%          the lane in pipeline order from the slice banks to the east
                     pins
   north centre      ahb_regs, near the coefficient files' write pins
   each clock pin    its OCC's functional gate and control flops; the root
                     OR2 and the scan gate beside the root buffer of the
                     domain's tree
   ================  ==============================================================

The grid has M1 and M2 rails, M5 and M6 straps and M7 straps over the M6
straps. The supply pins are the M7 straps, so chip integration lands its
contacts on them from above. Signals use M1 to M7. Static IR drop is within 3%
per rail with 1.2 mW in every 32x46 file and 2.5 mW in every 128x64 file.

9.1 Clock trees
---------------

Each domain's tree starts at its OCC root (the OR2 output) or at the hclk
mux, and the whole clock plan is built in the tree stage. The ECO stages
after routing repair data paths only: they move no clock sink and split no
clock net.

Each clock pin drives one BUFx16f at the pin, and from it the OCC's
functional gate and control flops. The tree builder places the root OR2
beside the root buffer of its tree, near the middle of the domain, and the
OCC's scan gate is placed beside the OR2. ``scan_clk`` reaches the two scan
gates and the hclk mux on chains of SLVT BUFx12f repeaters straight from
the south pin, one every 50 um, the first at the pin and the last at the
gate or mux, so that it does not run to the west or east edge and back.
The functional gate and the root OR2 are
SLVT cells of high drive (ICGx4 and OR2x6), since the LVT ICGx2 and OR2x2
that synthesis gives took 96 ps of the dmd_clk insertion at 51 to 61 ps of
slew. Every other clock gate, the lane's and the OCCs' scan gates, is an
SLVT ICGx2 cell, and the lane's gates are placed at the centre of their
registers. The trees are built from SLVT buffers and estimated on M5
wiring. The OCC control flops drive only their gate's enable, so they are
taken off the clock pin before the tree is built and put back on the gate's
own clock net after it. Otherwise they would be balanced against the whole
tree below the gate.

The register-file clock pins are also taken off before the tree. A 25 fF
clock pin on a tree net slows every leaf below it, so each root instead gets
a macro branch: one buffer on the root net and, from it, a chain of
repeaters every 50 um to each file's clock pin, the last one at the pins.
Unbuffered, 100 um of M5 adds over 100 ps, while a 50 um stage adds about
8 ps of wire to the repeater's own delay. Each coefficient file's write
enable flop is placed near its file. It comes off the hclk tree with the file
and hangs on a leaf buffer beside the file's last repeater, so that it is
clocked at the depth of the file's write clock. The bus and bank flops stay
together on the hclk tree.

The register files of adc_clk and dmd_clk should lead the median flop of
their domain by 40 ps, which keeps the hold margin of the write and read
address paths and gives the read data paths time for setup. Where the latest
file of such a root cannot lead by that much, the register tree below the
root is delayed by pad buffers at the root, as long as its latest flop stays
under the tree-stage cap of the clock (295 ps for adc_clk, 315 ps for
dmd_clk). Pad buffers ahead of each branch then bring the earlier files to
within half a pad of the lead. No file's pins are left more than 55 ps below
the latest flop or pin of the domain, so a file whose chain is long or whose
root is capped leads by less. The coefficient files' branches aim at the
hclk bank's median rather than ahead of it, since with a 40 ps goal the near
files and their write enable flops came up to 32 ps ahead of the bank (hclk
skew 60.3 ps in route-9). The far files may lag the bank by up to 40 ps, and
the hclk tree is padded only that far. Their write paths have over 1.4 ns of
setup slack and take hold buffers, while padding the hclk tree for the full
lead made capture's hold at the north ports 8 ps worse than func's through
OCV on the pads. The clock report gives the lead of every file pin on the
routed design.

A sink more than 100 um from its leaf driver moves to the nearest leaf
buffer of the same clock, and a leaf whose sinks span more than 90 um is
split by area with a buffer for each group.

The scheduler's slot registers launch into each context's ``freq_active``
registers, which are clocked through the context's control gate. Each
control gate's output is delayed by buffers by at most half the difference
between the worst setup slack out of and into its registers, and never
later than 55 ps after the earliest dmd_clk sink. The worst paths on both sides, before and after, are
reported by the tree stage.

.. table:: Clock plan targets, judged at SS in every mode

   ===============================================  ===========
   Item                                             Target
   ===============================================  ===========
   clock slew at register and file clock pins, TT   45 ps
   insertion delay, adc_clk                         300 ps
   insertion delay, dmd_clk                         320 ps
   skew per domain                                  60 ps
   lead of each adc_clk and dmd_clk register file   40 ps, as the
   over the median flop                             floor allows
   ===============================================  ===========

The limits of section 10 are judged at SS in every mode. In shift the
trees are clocked from ``scan_clk`` at 100 MHz through each OCC's scan gate,
and the insertion delay counts from the ``scan_clk`` pin.

10 Budgets
==========

.. table:: Targets at SS 0.63 V 100 C, hold also at FF

   ======================================  ==============================
   Item                                    Limit
   ======================================  ==============================
   setup uncertainty                       3% of the period
   hold uncertainty                        8 ps
   on-chip variation                       5%, early and late
   insertion delay, adc_clk and dmd_clk    350 ps, pin to every flop and
                                           register-file clock pin, all
                                           modes
   skew per domain                         80 ps
   SLVT share                              32% of cells
   outline                                 1.6:1, 46% utilization at start,
                                           die area 28,600 um2 at most
   routing layers                          M1 to M7
   static IR drop                          3% per rail
   lane capacity                           844 MS/s at least
   ======================================  ==============================

The lane needs 6 of the 7.11 dmd_clk cycles that a frame lasts, which leaves
16% to drain a backlog after ``out_ready`` falls.

10.1 Repair margins
-------------------

The flow repairs against the same uncertainty and OCV as the sign-off, plus
the margins in the table below. After the last ECO's extraction, the
flow's worst setup at SS and worst hold at FF equalled the sign-off's to
0.1 ps in func in three runs (route-4, route-5 and route-7). Capture's hold
at FF came 0.9 ps lower in those runs and 3.0 ps lower in route-11
(+12.9 ps at ``hwdata[0]``). The flow's constraints time the north inputs in
the test modes from the mean scan_clk arrival of every register, while the
capture constraints take the mean of the hclk tree, so the flow saw those
paths only through func, whose hclk port lies closer to the registers than
the scan_clk pin and its repeater chain. A third ECO stage therefore times the capture constraints on the
routed design and repairs hold there to the same margin. The flow aims at +20 ps of setup at SS and +15 ps of hold at
FF in the sign-off, so that a chip top which times the block flat, where
hold inside it is expected to read 4 to 6 ps worse, keeps about 10 ps. Each
margin is that aim plus 2 ps for capture and rounding, and every hold
repair keeps the setup margin. The detailed route gained 1 to 11 ps of
setup over global route and lost 11 to 13 ps of hold in route-4, route-6
and route-7, which the second ECO repairs on extracted wires.

.. table:: Repair margins of the flow

   ======================  ==========  ==========================================
   Margin                  Value       Applied
   ======================  ==========  ==========================================
   setup                   22 ps       tree, global route and every ECO stage
   hold                    17 ps       tree, global route and every ECO stage
   ECO stages              3           the second on the extracted wires of the
                                       first, when either margin is not met;
                                       the third in capture, when its hold
                                       margin is not met
   ======================  ==========  ==========================================
