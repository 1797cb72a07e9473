Outline from the measured area
==============================

Run of 2026-12-21 14:37, RTL of commit ace8193 (the fence files were
synthesized at 14:29 from the working tree and committed unchanged at
14:48). Four lanes, the full flow to placement, then the early sign-off
run, the floorplan check, the slack check and equivalence.

Three things changed against the run of 13:52:

- The lane RTL had shorter bucket and overflow paths (commit 61e5c03).
- Synthesis aimed at 720 ps and kept 80 ps of the period for placement's
  wires. Layout still timed 800 ps with 25 ps of setup uncertainty.
- The core was sized from the synthesized area instead of the plan's
  estimate: 344.79 x 229.77 um, with a fence of 99.198 um and slices of
  61.398 um. The floorplan notes give the derivation.

Synthesis gave 91,100 cells (24,471 registers) and 14,374 um2 of standard
cells. By its own estimate of the layout it now missed 800 ps by 34 ps,
against 337 ps before, and it kept aiming at the clock. Setup repair in
placement started from 2,429 failing endpoints and closed all of them:

.. code-block:: text

   wns max 0.00
   tns max 0.00
   worst slack min -1.42
      9.62  u_fence.g_queue[0].u_queue.u_macro/rd_out[18] -> u_fence.g_table[3].u_table.u_macro/waddr_in[5]
     10.35  u_fence.g_queue[0].u_queue.u_macro/rd_out[18] -> u_fence.g_table[1].u_table.u_macro/waddr_in[0]

The 100 worst core_clk endpoints all start at the fence's queue macros and
end at the connection table's write address and data, with 9.6 to 20 ps
of slack. Every lane path has more. The worst hold slack is a scan input
straight into the first register of its chain with ideal clocks
(``scan_in[9]`` to ``u_wake_queue.output_value[35]``, SI pin). Hold is
repaired after the clock tree, so the figure was then listed in
``signoff/pending``.

=================== ============== ==============
Figure              Run of 13:52   This run
=================== ============== ==============
Core (um)           330.0 x 220.3  344.8 x 229.8
Synthesized cells   87,901         91,100
Cell area (um2)     14,032         14,374
Placed cells        97,283         99,375
Utilization         63.4%          58.5%
WNS (ps)            -180.2         0.0 (+9.6)
TNS (ps)            -340,786       0
Worst hold (ps)     -2.0           -1.4
SLVT share          15.1%          17.8%
=================== ============== ==============

The early sign-off run passed (lock, placement taps, exceptions,
constrained, sdc; about 106,200 timed endpoints), and so did the floorplan
check. The slack check failed on the hold figure, which was not yet
listed.

Equivalence of the placed netlist with the RTL, in one job, ended after
916 s without a proof (INCONCLUSIVE, exit 2). Placement repair had rebuilt
593 cones of logic, and the job found no relation for 9,780 registers. The
same job with the resets named had no verdict after 13 minutes and was
stopped. We split the proof in two, and both steps passed on this run's
netlists: the synthesized netlist against the RTL with registers free
(EQUIVALENT in 38 s), and the placed netlist against the synthesized one
with registers paired (EQUIVALENT in 9 s). The synthesized netlist for
the first step was made again from the same commit and settings, and it
matched the first one in cell count and area. The make target now runs
the two steps.

Unchecked: no clock tree, hold repair or routing, so routing overflow and
DRC are unknown. Timing rests on the macros' typical-only views with a 10%
derate and is an estimate.
