.. ===========================================================================
.. README.rst   Run records of the Verdin-DDC block
.. ===========================================================================

==================
Verdin-DDC Runs
==================

Each run that decided something has a record here. Figures are at SS
0.63 V 100 C unless a record says otherwise. The pictures are drawn by
``flow/image.py`` from the databases of the runs named below them.

.. table:: Runs

   ========  ========  ======================================================
   Run       Commit    Outcome
   ========  ========  ======================================================
   place-1   8ceee7f   first placement, 88,880 cells; lane -75 ps, one
                       unbounded hclk-to-adc crossing
   place-2   74bea4e   lane rewrite, 73,382 cells; adc -4.6 ps, dmd -6.7 ps
                       with ideal clocks
   cts-1     74bea4e   trees with register files on leaves; adc -3.3 ps,
                       dmd +0.6 ps
   func-1    c0fed25   bench, coverage and mutant checks of the sign-off pass
   route-1   74bea4e   global route clean, adc -1.7 ps, dmd +0.2 ps; detailed
                       route stopped on off-track clock pins (fixed in
                       40ed770)
   func-2    e9f5d75   mutants 29 of 30 and 19 of 20 after new bench checks
   cts-2     5007da5   rerun with clock pins on track; adc -2.8 ps, dmd
                       +3.3 ps, no electrical violation (``place.png``,
                       ``cts.png``)
   route-2   d4738dc   same pass to GDS on an earlier RTL snapshot: 0 router
                       markers, adc +10.8 ps, dmd +7.8 ps, hold +2.5 ps;
                       clock insertion and skew fail
   cts-3     02a9b80   OCC control flops on their gate's net, register files
                       on repeated branches; adc flops 273 to 293 ps
   route-3   02a9b80   to GDS with the clock plan: 0 router markers, adc
                       +6.1 ps, dmd +19.5 ps, hold +5.0 ps, clock report
                       passes; trial sign-off finds three faults
   func-3    a8d14a6   stopped-clock fixes, 12 bench runs; coverage 99.4%
                       and 98.5%, mutants 29 of 30 and 18 of 20
   route-4   a8d14a6   RTL at freeze to GDS with the ECO of 9822fbb: setup
                       +8.1 ps, hold +6.3 ps, IR drop 2.7%; whole sign-off
                       with one clock slew pin open
   route-5   f85b080   same tree and routing, ECO moves three distant clock
                       sinks; hclk skew 50.8 ps, clock slew 36.9 ps;
                       SIGNOFF PASS
   occ-1     56ea433   OCC bench counts pulses at a flop of each tree too:
                       150 of 150 at all four nets of route-5, none clipped
   route-6   6d4d8f7   frozen 46% outline from a clean checkout; floorplan
                       to tree repeat byte for byte; first ECO leaves hold
                       -4.6 ps, second round crashes, eco2 stage then +10.0
   route-7   791ce30   frozen outline, clean checkout, file clocks end at
                       their pins: SIGNOFF PASS and release PASS, setup
                       +10.3 ps, hold +9.1 ps, die 28,414 um2; timing model
                       check fails by 8.3 ps at the east outputs
   route-8   e0bca6d   release build by ``make signoff`` alone in a fresh
                       clone with an empty HOME: route-7's layout again
                       (GDS equal object for object), SIGNOFF PASS and
                       release PASS, timing model check passes with flat
                       tables (``final.png``)
   route-9   096b6f3   development build, clock plan in the tree stage and
                       22/17 ps margins: setup +34.0 ps, hold +16.4 ps, dmd
                       insertion 290.2 ps, hclk skew 60.3 ps; sign-off 29
                       passed, rebuilt failed on route-8's views
                       (``route-9.png``)
   route-10  a7c0b4b   trial to global route: hclk branches aimed at the bank
                       median, hclk spread 37.0 ps at placement estimates,
                       setup +21.1 ps (in ``route-9.rst``)
   route-11  3d05efb   clean-clone build of the clock plan, repeated byte for
                       byte by a second clone: SIGNOFF PASS and release PASS,
                       setup +27.1 ps, hold +12.9 ps in capture at FF on
                       north inputs the flow did not time tight
   route-12  3e0ab9d   route-11 with the capture-mode hold ECO: SIGNOFF PASS and release
                       PASS, setup +22.5 ps, hold +16.0 ps, release 1.1; shift
                       insertion 352.1 / 366.1 ps, over the limit, which its
                       clock report did not judge in shift
   route-13  9ded548   scan gates beside their roots and scan_clk on repeater
                       chains: shift insertion 295.9 / 338.0 ps, setup
                       +27.3 ps, hold +16.0 ps, SIGNOFF PASS and release
                       PASS, release 1.2
                       (``final.png``)
   route-14  804ced7   route-13's layout rebuilt in a fresh clone (28 views
                       byte-identical) and signed off with the frame tag
                       bench and its planted fault: SIGNOFF PASS, 11 of 11
                       faults caught; release run not repeated
   ========  ========  ======================================================

The table below gives the main figures of the runs that reached a routed
database, from their records (setup and hold are the worst at SS and FF,
TNS was 0 ps in each, area is cells and macros).

.. table:: Figures of the routed runs

   ========  ===========  =========  ==========  ========  ==========  =============
   Run       Reached      WNS (ps)   Hold (ps)   Overflow  Markers     Area (um2)
   ========  ===========  =========  ==========  ========  ==========  =============
   route-2   GDS          +7.8       +2.5        0         0           not recorded
   route-3   GDS          +6.1       +5.0        0         0           not recorded
   route-4   sign-off     +8.1       +6.3        0         0           not recorded
   route-5   sign-off     +8.1       +6.3        0         0           13,640
   route-6   second ECO   +12.0      +10.0       0         0           13,654
   route-7   sign-off     +10.3      +9.1        0         0           13,642
   route-8   sign-off     +10.3      +9.1        0         0           13,642
   route-9   sign-off     +34.0      +16.4       0         0           14,082
   route-11  sign-off     +27.1      +12.9       0         0           13,969
   route-12  sign-off     +22.5      +16.0       0         0           13,973
   route-13  sign-off     +27.3      +16.0       0         0           13,971
   route-14  sign-off     +27.3      +16.0       0         0           13,971
   ========  ===========  =========  ==========  ========  ==========  =============
