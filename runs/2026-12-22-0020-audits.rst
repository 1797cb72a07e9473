Timing audits of the routed block
=================================

The sign-off command's timing audit, which feeds its sdc, constrained,
exceptions and clocks checks, did not finish within its 60-minute time-out
in the whole run of 2026-12-21 19:29, in either mode. Its log in the build
folder (audit.tsv of func at SS) showed where the time went: it traced the
500 ports one by one in about 14 minutes (1.7 s a port), then put back the
SDC's path exceptions and traced them again. That second pass reached 16
ports in 47 minutes, about 3 minutes a port.

Our constraints
---------------

The only path exceptions are the hold false paths and the 800 ps delay
bounds between the asynchronous clocks core_clk and cfg_clk, and the bound
and hold false path from the two reset ports. We timed port-filtered path
searches (``find_timing_paths -path_delay min_max -from PORT``) in our own
OpenROAD session on the routed layout of 19:27, with the flow's SS
libraries, the flow's parasitics and our SDCs, with no exception, each
exception alone and all of them.

=================================== ================ ================ ==============
Variant, func mode                  4 threads (s)    1 thread (s)     Full re-time (s)
=================================== ================ ================ ==============
No exceptions                       0.8 to 1.4       3.4 to 4.5       95.8
Each exception alone                1.0 to 2.5                        62 to 110
All exceptions                      1.2 to 2.6       4.0 to 5.0       79 to 120
Bounds per capture pin instead      1.5 to 1.8       4.5 to 5.7       71.0
of per clock (shift mode)
=================================== ================ ================ ==============

The exceptions cost at most a factor of about two with four threads and
nothing measurable with one. Ports with no timed path cost as much as the
others, so the time goes to the timer's fixed cost per query, not to our
constraints. Bounding the crossings per capture pin (23 and 33 D pins)
gave the same worst slacks (660.17 ps setup and 16.38 ps hold in shift)
and no faster queries, so the constraints stay as they are. The timing
above was taken while the machine carried other runs, so the figures vary
by about half.

Tripled time-outs
-----------------

The same audits ran alone with the time-outs tripled (``patience = 3``) on
the routed layout of the frozen RTL, from 2026-12-22 00:20, beside other
runs. After about 75 minutes the second pass had traced 83 of 500 ports in
func and 122 of 514 in shift. All four checks then finished after 6,068 s,
about 101 minutes, and passed every item of the design:

.. code-block:: text

   FAIL  exceptions   3 of 4 items passed, 6068 s
           fail pending/*: nothing fails under the pending row signal_wait_engine:exceptions: remove the row
   FAIL  constrained  19 of 20 items passed, 6069 s
   FAIL  clocks       16 of 17 items passed, 6069 s
   FAIL  sdc          23 of 24 items passed, 6070 s
   figures: timed_endpoints=1.0732e+05 exceptions=16 excepted_endpoints=232 max_delays_ns=0.8

The one failing item of each is the pending row that the run still had. So
the audits need about 100 minutes on this block, more than the default
time-out and well inside the tripled one. The whole run of 02:08 ran with
the default time-out, because the tripled run had not ended when it
started, and its audits timed out. The configuration has ``patience = 3``
again for the next whole run.
