.. ===========================================================================
.. interface.rst   Verdin-DDC ports and registers
.. ===========================================================================

===============================
Verdin-DDC Ports and Registers
===============================

1 Ports
=======

Every input is driven by a BUFx4_ASAP7_75t_R and every output drives 10 fF.
The tables below give the ports by edge.

.. table:: West ports, adc_clk

   ===============  =====  ====  ======================================================
   Port             Dir    Bits  Description
   ===============  =====  ====  ======================================================
   adc_clk          in     1     sample clock, 1.125 GHz
   adc_rst_n        in     1     adc domain reset, active low, asynchronous assertion
   adc_data         in     20    sample pair; [9:0] is the earlier sample
   adc_frame        in     1     frame strobe, tags the frame that it falls in
   ===============  =====  ====  ======================================================

.. table:: East ports, dmd_clk

   ===============  =====  ====  ======================================================
   Port             Dir    Bits  Description
   ===============  =====  ====  ======================================================
   dmd_clk          in     1     lane clock, 1.0 GHz
   dmd_rst_n        in     1     dmd domain reset, active low, asynchronous assertion
   out_valid        out    1     a sample is offered
   out_ready        in     1     the demodulator takes the sample
   out_i            out    12    in-phase sample
   out_q            out    12    quadrature sample
   out_ctx          out    3     context number, 0 to 5
   ===============  =====  ====  ======================================================

.. table:: North ports, hclk (AHB-Lite)

   ===============  =====  ====  ======================================================
   Port             Dir    Bits  Description
   ===============  =====  ====  ======================================================
   hclk             in     1     bus clock, 250 MHz
   hresetn          in     1     bus reset, active low, released synchronously
   hsel             in     1     slave select
   haddr            in     12    byte address
   htrans           in     2     transfer type; NONSEQ and SEQ start a transfer
   hwrite           in     1     write
   hsize            in     3     transfer size; only 3'b010 (word) is supported
   hready           in     1     the previous transfer has ended
   hwdata           in     32    write data, in the data phase
   hrdata           out    32    read data
   hreadyout        out    1     this slave's transfer ends
   hresp            out    1     ERROR response
   ===============  =====  ====  ======================================================

.. table:: South ports, scan_clk

   ===============  =====  ====  ======================================================
   Port             Dir    Bits  Description
   ===============  =====  ====  ======================================================
   scan_clk         in     1     scan shift clock and OCC slow clock, 100 MHz
   test_mode        in     1     test mode; changes only while all resets are asserted
   scan_en          in     1     scan shift enable
   scan_in          in     8     scan chain inputs, gated by scan_en inside the block
   scan_out         out    8     scan chain outputs, 0 while scan_en is low
   occ_adc_double   in     1     adc OCC gives two capture pulses; static during a test
   occ_dmd_double   in     1     dmd OCC gives two capture pulses; static during a test
   ===============  =====  ====  ======================================================

2 East Stream
=============

A sample is transferred at a rising edge of ``dmd_clk`` where ``out_valid``
and ``out_ready`` are both high. While ``out_valid`` is high and
``out_ready`` is low, ``out_i``, ``out_q`` and ``out_ctx`` hold. ``out_valid``
is low while the dmd domain is in reset. Samples leave in the lane's slot
order, and a context's samples leave in time order.

3 AHB-Lite Behaviour
====================

Only word transfers are supported. A transfer is started by an address phase
with ``hsel``, ``hready`` and ``htrans[1]`` high. An access gets one of three
responses:

* OKAY with no wait state, for hclk registers and accepted coefficient
  writes (after hresetn, coefficient writes wait until the adc channel has
  drained, because a COEF_SET write withdrawn by the reset can still switch
  the set. With adc_clk at its period, a coefficient write whose address
  phase is at the first hclk edge with hresetn high ends at the tenth edge,
  or by the thirteenth when an adc bank transfer was open or had just ended
  as hresetn fell, and a refused one ends one edge later),
* OKAY after wait states, for the adc and dmd banks, about ten hclk cycles,
* ERROR, two cycles: ``hresp`` high with ``hreadyout`` low, then both high.

.. table:: ERROR responses

   ==================================================================  ===========================
   Access                                                              When
   ==================================================================  ===========================
   hsize other than word                                               at once
   an unmapped address, or a read of the coefficient region            at once
   a coefficient write to the active set                               at once
   a coefficient write while the adc domain is in reset                at once
   a coefficient write while a COEF_SET transfer is in flight          at once
   an adc or dmd bank access while that domain's reset status is set   at once
   the reset status rises during the transfer                          when it is seen
   no acknowledgement 32 hclk cycles after the request                 at the 32nd cycle
   ==================================================================  ===========================

The 32 cycles of the time-out count from the address phase, including any
wait for the channel to drain, and the first ERROR cycle follows the 32nd
wait state. An acknowledgement that arrives in the 32nd cycle ends the
transfer OKAY after 32 wait states. A transfer that overlaps a reset of its
bank can end OKAY or ERROR. The order of such a transfer and the reset is
free, whatever the response. A write that ends in ERROR can still have landed
when the bank's reset had already ended as the request arrived, and a request
that was already in the synchronizer of a stopped bank clock can be performed
when the clock restarts. Software therefore reads back a far register after
an ERROR when its value matters.

The reset status of a domain is its internal reset seen through three hclk
flops, so it is set from at most three hclk cycles after the domain's reset
reaches its logic (section 3.1 of the specification) and clears at most three
hclk cycles after the domain's reset is released. A read that ends in ERROR
returns 0.

A domain reset shorter than one hclk cycle can fall between two hclk edges
and is then never shown. The shortest adc reset, after an ``adc_rst_n`` pulse
that falls between two rising edges of adc_clk, lasts three adc_clk cycles
(2.7 ns).

4 Register Map
==============

``haddr[11:0]`` is a byte address of a 32-bit word. Bits not listed read as 0
and are ignored on write. In the hclk, adc and dmd regions, a word that no
register table lists is unmapped. A write to a read-only register ends OKAY
and changes nothing.

.. table:: Address regions

   =============  ==========  ==============================================
   Region         Domain      Contents
   =============  ==========  ==============================================
   0x000..0xBFF   hclk        coefficients, write only
   0xC00..0xCFF   hclk        identification and status
   0xD00..0xDFF   adc         coefficient set, slice select, drop counter
   0xE00..0xEFF   dmd         per-context NCO and Farrow settings, lane control
   0xF00..0xFFF   none        unmapped
   =============  ==========  ==============================================

4.1 Coefficients
----------------

Coefficient ``h[32t + b]`` of set s is written at address
``512*t + 128*s + 4*b``, for tap t (0 to 5), set s (0 to 3) and branch b
(0 to 31). ``hwdata[10:0]`` is the signed 11-bit value. Coefficients are not
readable.

4.2 hclk registers
------------------

.. table:: hclk registers

   =======  ===========  ======  ===========================================
   Address  Name         Access  Fields
   =======  ===========  ======  ===========================================
   0xC00    ID           RO      [31:0] 0x56444301
   0xC04    STATUS       RO      [0] adc domain in reset, [1] dmd domain in
                                 reset, [5:4] active coefficient set, valid
                                 while [0] is 0 and new once a COEF_SET
                                 write has ended OKAY
   =======  ===========  ======  ===========================================

4.3 adc registers
-----------------

.. table:: adc registers

   =======  ===========  ======  ==================================================
   Address  Name         Access  Fields
   =======  ===========  ======  ==================================================
   0xD00    COEF_SET     RW      [1:0] active set, reset 0; a write switches the
                                 set between two frames and completes after the
                                 switch (frames that end before its address
                                 phase keep the old set, frames that end after
                                 it completes use the new one)
   0xD04    SLICE_SEL    RW      [4k+3:4k] bin of context k, reset 0
   0xD08    DROP_COUNT   RO      [15:0] frames dropped since reset, saturating
   =======  ===========  ======  ==================================================

4.4 dmd registers
-----------------

Each context k (0 to 5) has four registers at ``0xE00 + 16*k``.

.. table:: dmd registers

   ===============  ===========  ======  ==================================================
   Address          Name         Access  Fields
   ===============  ===========  ======  ==================================================
   0xE00 + 16k      FREQ         RW      [31:0] shadow frequency word; a write arms the
                                         context; reads the shadow word
   0xE04 + 16k      FREQ_ACTIVE  RO      [31:0] active frequency word
   0xE08 + 16k      DELAY        RW      [15:0] commit delay in the context's slots
   0xE0C + 16k      STEP         RW      [23:0] Farrow step, R - 1
   0xE60            CTX_ENABLE   RW      [5:0] context enables, reset 0
   0xE64            SYNC_SOURCE  RW      [5:0] 1 = frame tag, 0 = soft sync
   0xE68            SOFT_SYNC    WO      [5:0] a 1 requests a soft sync; reads 0
   0xE6C            LANE_STATUS  RO/W1C  [5:0] armed, [13:8] counting, [21:16] running,
                                         [24] gap seen (write 1 to clear)
   ===============  ===========  ======  ==================================================

All dmd registers reset to 0.

5 Where Requests Meet
=====================

.. table:: Outcomes of meeting requests

   ===================================================  ============================================
   Case                                                 Outcome
   ===================================================  ============================================
   coefficient write to the active set                  ERROR, nothing written
   coefficient write while a switch is in flight        ERROR; the bus is held by the switch
                                                        transfer, so this needs a second master
   COEF_SET write                                       the switch applies at the next frame start;
                                                        the transfer completes after it
   FREQ write during a countdown                        the new word replaces the shadow and is
                                                        the one committed; the countdown goes on
   sync during a countdown                              ignored
   sync with DELAY 0                                    nothing; the context stays armed
   sync with DELAY 1                                    commit at the sync's own slot
   frame strobe in every frame                          only the first sync after arming counts
   missed frame strobe                                  no sync; the context waits for the next
   slice buffer full at a frame start                   whole frame dropped, DROP_COUNT + 1, gap
                                                        bit in the next frame written
   access to a bank in reset                            ERROR at once
   clock of a bank stopped during an access             ERROR after 32 hclk cycles
   hresetn during an access                             the request is withdrawn; the next access
                                                        to an adc or dmd bank waits until it has
                                                        drained
   SLICE_SEL write mid-frame                            used from the first frame whose first bin
                                                        reaches the selector after the write, about
                                                        26 ns after that frame's last pair
   CTX_ENABLE set                                       the context starts at its next sync
   ===================================================  ============================================

6 Test Protocol
===============

``test_mode`` changes only while ``adc_rst_n``, ``dmd_rst_n`` and ``hresetn``
are all asserted. ``occ_adc_double`` and ``occ_dmd_double`` are static during
a test. In shift, ``scan_en`` is high and ``scan_clk`` shifts all chains. A
capture starts when ``scan_en`` falls. Each OCC then gives one pulse of its
functional clock, or two when its ``occ_*_double`` is high, starting five
functional clock cycles after the OCC's synchronizer sees the fall. The
tester waits at least 40 ns after the fall before it raises ``scan_en``
again.
