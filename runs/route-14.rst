.. ===========================================================================
.. route-14.rst   Release 1.2 layout signed off with the frame tag bench
.. ===========================================================================

=========================================================
route-14: Sign-off with the Frame Tag Bench
=========================================================

Route-14 signs off the layout of release 1.2 again, after commit 5493526
added the frame tag bench as an extra bench and its mutant as the planted
fault ``frame_tag_before_release``. The RTL, constraints and flow are
those of route-13, so the run checks that the new sign-off configuration
passes on the same design.

The build started from an empty ``build/`` folder in a fresh clone of
commit 594f778. ``make final THREADS=8`` ran synthesis and every stage to
the stream in 155 minutes. The CI run and the gate-level trial of the new
configuration shared the machine with it, which is why it took longer than
route-13's 129 minutes. ``make -j3 views`` then wrote the views in 29
minutes, and all 28 text views came out byte-identical with those
committed from route-13. The clone was brought to commit 804ced7, and
``make signoff`` found the flow and the views up to date and ran the
checks in 71 minutes.

Results
=======

The sign-off, the own checks and the timing model check all passed:

.. code-block:: text

   PASS  faults       11 of 11 items passed, 578 s
   SIGNOFF PASS verdin_ddc: 30 passed; not applicable: frozen, antenna, levels, record
   7 passed, 0 failed
   TIMING MODEL PASS

The new fault's item reads ``the command exited with 1 and printed 'BENCH
FAIL'``. The lock check passed, since a copy of the locked files lay beside
the clone. ``--record`` rewrote ``runs/signoff.csv`` with the same 14
figures as route-13, so the file is unchanged. The coverage and mutant
checks gave 99.4% of lines, 98.5% of branches and 96.7% and 90.0% of the
mutants, with the three survivors of route-13. The worst mismatch of the
timing model check was 2.42 ps, as in route-13.

.. table:: Route-13 and route-14

   ==========================  ==========  ==========
   Figure                      route-13    route-14
   ==========================  ==========  ==========
   setup at SS                 +27.3 ps    +27.3 ps
   hold at FF                  +16.0 ps    +16.0 ps
   power                       124.0 mW    124.0 mW
   checks passed               29          30
   planted faults caught       10 of 10    11 of 11
   ==========================  ==========  ==========

Route-13's ``make signoff`` had no locked files beside its clone, so its
lock check was not applicable. The release run
(``signoff run signoff/verdin_ddc.toml --release``) was not repeated for
route-14. Under the release bars the extra bench does not count for
coverage and mutants, and the new fault runs its own command, so the
release outcome of route-13 is expected to hold, but it has not been
checked.
