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
                       SIGNOFF PASS (``final.png``)
   ========  ========  ======================================================
