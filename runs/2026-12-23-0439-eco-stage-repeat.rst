ECO stage that repeats and closes its own timing
================================================

We ran ``make eco-layout-eco2`` several times on one routed base, a copy of
the base from the whole run of release 1.0 (2026-12-22 20:16, commit
3e05c9e), whose stages the make rules found unchanged. Two whole runs of
the stage had given ECO 2 patches of 109 and 108 added cells and
disturbances of 129 and 133 cells, and the revision's own final timing
read one endpoint 0.62 ps short at SS.

Why the patch moved
-------------------

The patch script had been said to vary with machine load, through the
time limits of its proofs. Both runs of the old script below settled every
proof, yet they gave different patches, on the same two netlists:

============================== ============== ============== ==============
Patch script, ECO 2            Proofs         Unsettled      Cells added
============================== ============== ============== ==============
Old, Python hash seed 1        633            0              109
Old, Python hash seed 3        666            0              116
New, any seed, 2, 3 or 4 jobs  620            0              109
============================== ============== ============== ==============

The cause was the order of Python's sets. Random signature values were
drawn in the order of a set of net names, and the candidate twins of a
net were the first four of a list built in that order. Which four came
first changed with the hash seed of each process, so the matches and the
cells added changed too. The time limits were a second source, hidden
only because the fallback settled what the solver gave up on. In a run of
the new script, 39 of the 620 proofs needed 15 to 35 million resource
units of the solver, and 37 took longer than the old limit of 5 s (up to
14 s on this machine while other work ran).

- Nets are walked in name order, so the signatures are the same in every
  process. The candidates of one signature are tried in the order of how
  much their driver looks like the changed net's driver (the same cell and
  pin first, then the most input nets of the same name, then by name).
  This gave 109 added cells, where name order alone gave 117.
- Each proof is bounded by effort: a resource limit of 100 million for the
  solver and 100,000 conflicts for the fallback, which now runs its SAT mode
  alone, because its default mode stops on its own timer. A pair that is
  not settled within its effort still counts as no match.
- A 900 s wall-clock guard stays as a safety net, and its expiry stops
  the run with an error instead of counting as no match.
- Synthesis of the patched RTL gave the same netlist, byte for byte, in
  every run (89,424 cells).

Why the endpoint missed
-----------------------

The stage repaired only what it saw at the pins of the new cells, on
placement estimates. One gate of the patch is a new load on the output of
a weak base gate (``_946244972851_``, AND5x1) ahead of a repair buffer, so
the path through that net got slower without entering the patch. A trial
of the stage without the new repair read:

.. code-block:: text

   wns max -0.54
   -0.54  g_lane[2].u_lane.u_overflow.satisfied[1]$_DFFE_PP_/QN -> u_crossbar.g_lane[2].u_signal_queue.ring_count[3]$_DFF_P_/D
        2    8.13  108.50   82.79  562.82 ^ _946244972851_/Y (AND5x1_ASAP7_75t_L)

The stage now times the whole design again after its detailed route, on
extracted wires, and runs the layout tool's routed repair with only the
patch's cells and touched nets free and the base cells locked. It adds
one buffer and swaps the pins of one new cell, and the repair's own
report reads:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -0.545, total -0.545, hold slack 6.421, pins at or over limits 0.
   [INFO RCX-0911] Round 1 kept: setup slack 4.390, total 0.000, hold slack 6.421, pins at or over limits 0.

Both layout steps of the stage run with 8 threads whatever make is given,
and ``make eco-layout-NAME`` now fails unless the final timing meets setup
and hold and the route has no violation.

Repeat runs
-----------

Four runs were made from the same scripts: run 1 from the working tree
that became commit 8d608c5, run 2 from 8d608c5 with hash seed 7 and 4
proof jobs, and runs 3 and 4 from a398878, which only adds the slack
check to the make target (run 3 in ``build/eco``, run 4 with hash seed 11
and 3 proof jobs). Runs 2 to 4 were each a whole run from synthesis of
the patched RTL. All four gave the same patch (only the path in its first
comment differs), the same ``patch.log`` counts, the same
``disturbance.txt``, final timing reports, SPEF and netlist, and a routed
DEF that is the same to the byte (SHA-256 ``3cf639f5...7dac04``, with no
date line in it).

================================ ================== ===================
Figure                           Release 1.0        Runs 1 to 4, each
================================ ================== ===================
Patch added / removed            109 / 59           109 / 59
Proofs, unsettled                636, 0             620, 0
Cells added / removed / moved    129 / 72 / 0       129 / 72 / 0
Cells resized                    0                  0
Repair buffers, placed / routed  20 / 0             19 / 1
Nets rerouted                    244                241
Final timing WNS at SS (ps)      -0.62              0.0 (worst +4.40)
Final timing hold (ps)           +6.4               +6.42
core_clk skew SS / FF (ps)       31.6 / 18.8        31.5 / 18.8
SLVT share                       9.1% (9,691)       9.1% (9,691)
Frozen list                      PASS               PASS
Stage time                       not kept           5 to 7 minutes
================================ ================== ===================

Release 1.0's figures come from the whole run of 20:16 and its record.
The skew, SLVT share and frozen list of our runs come from the layout
check and ``scripts/eco_frozen.py`` on run 1. The frozen list is the one
in the revision's configuration, so it was not changed:

.. code-block:: text

   frozen exceptions of signoff/eco2.toml: 4 added flops, 72 removed cells, 0 not listed, 0 listed but unchanged, PASS

Sign-off timing and the SS view
-------------------------------

On the layout of run 3 we ran the sign-off command's timing checks alone
(``--only slack,electrical,parasitics``, 13 minutes with 4 cores) and
wrote the SS timing view with ``make handoff``'s rule for that corner.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 784 s
   PASS  parasitics   3 of 3 items passed, 787 s
   PASS  slack        36 of 36 items passed, 789 s
           pass setup/func/SS: 0.005046 ns (at least 0), u_fence.g_queue[2].u_queue.u_macro/rd_out[107] to u_fence.g_queue[1].u_queue.u_macro/addr_in[3]
           pass hold/func/FF: 0.007238 ns (at least 0), g_lane[2].u_lane.stage2_word[51]$_DFF_P_/QN to g_lane[2].u_lane.stage2_value[18]$_DFF_P_/SI

============================== ================ ================
Figure                         Release 1.0      Run 3
============================== ================ ================
Sign-off setup SS (ps)         +5.0             +5.0
Sign-off hold SS / FF (ps)     +21.8 / +7.2     +21.8 / +7.2
SS view, core_clk min period   800.6 ps         795.6 ps
============================== ================ ================

The SS view now leaves 4.4 ps of the period, as the stage's own timing
does. The base's view reads 794.8 ps.

What was not checked
--------------------

- Only the three timing checks of the sign-off command were run on the
  new layout. Its DRC, LVS, equivalence, frozen, IR drop and gate-level
  checks were not, and the release's figures for them rest on the layout
  of release 1.0. The TT and FF views, the LEF, SPEF and SDC views were
  not built again.
- All runs used the same base. The stage was not run on a rebuilt base.
- The runs were made on a machine with other work, but not under a
  controlled load, and the wall-clock guard never expired.
- The placement stage of the base ran again once, because its stamp
  carries the build folder's absolute path. It wrote the same placed DEF,
  and the later stages found their inputs unchanged.
