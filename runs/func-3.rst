.. ===========================================================================
.. func-3.rst   Function checks after the stopped-clock fixes
.. ===========================================================================

=================================================
func-3: Function Checks After the Stopped Clocks
=================================================

Commit a8d14a6 adds the transfer tag (DR-23) and the held slice buffer reset
(DR-24), two bench runs for them (stale_request, stopped_reset), and the
bench changes for gate-level runs. The sign-off's function checks ran on it
with ``--only lock,design,bench,coverage,mutants``.

.. table:: func-2 against func-3

   ===============================  ==============  ==============
   Item                             func-2          func-3
   ===============================  ==============  ==============
   bench runs                       10, all pass    12, all pass
   RTL simulation, all runs         about 4 s       4.5 s
   lane_msps                        1000.0          1000.0
   lines, branches covered          99.4%, 98.5%    99.4%, 98.5%
   mutants caught, all              29 of 30        29 of 30
   mutants caught, control          19 of 20        18 of 20
   ===============================  ==============  ==============

The new control survivor (``regs_adc.v``, the COEF_SET pending set loaded
on the wrong condition) changes no port, as ``tb/README.rst`` explains. On
the RTL before the fixes the new runs fail: stale_request with 4 errors (a
read after the restart ended OKAY with another register's value, a write
ended OKAY without landing) and stopped_reset with 2,055 (samples while every
context should be silent). The unit benches of ``tb/unit/`` failed there in
3 to 6 and 203 to 221 of 300 trials and pass on the fixed RTL.

The gate-level runs of the sign-off, on the synthesized and the routed
netlists of route-4 from three random starts and all ones, all pass.
