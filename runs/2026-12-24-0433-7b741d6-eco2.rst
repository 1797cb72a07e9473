ECO 2 on the mended base
========================

The spill flag revision laid onto the routed base of commit de183bc, whose
RTL carries the fence and register port repairs, and its sign-off.

The base
--------

All runs here start from a build of the base whose stage input hashes
(synthesis to final) equal those of the whole run of 2026-12-23 23:03
(commit de183bc): the base's RTL, constraints and flow did not change
after that commit. The commits since change the ECO stage
(``flow/eco.tcl``), ECO 2's frozen list, the Makefile's list of laid-out
revisions, the pending list and documents.

The cause of the miss
---------------------

The record of the fence repairs left ECO 2's stage 38.4 ps short on this
base, from ``g_lane[0].u_lane.u_wake_queue.used[0]`` to
``u_registers.read_hold[3]``. The base meets that end with 47.7 ps, read
on the base's final database with its extracted wires. The patch rebuilds
the read multiplexer's last gates for bits 0 to 3 with the flag select,
and the path then runs through seven LVT base gates ahead of the new
ones, which the stage's repair may not change, since it frees only new
cells and touched nets. The form that keeps the other registers' hold input as a net missed
by 22.9 ps for another reason: its patch read a base net on the fence's
path from ``init_done`` to ``stage_tail``, and the stage's repair on
placement estimates put two buffers in series on that net (46 ps).

Threshold swaps on late paths
-----------------------------

A gate's LVT, RVT and SLVT cells share footprint, pins and layout but for
the implant, so a swap changes no wire and no place. Two probes on copies
of the stage's databases swapped gates on every path under the stage's
margin of 2 ps (registers, clock cells and macros apart):

================================ ============ ================ ===========
Layout                           Before       Gates swapped    After
================================ ============ ================ ===========
Select at the hold register      -38.4 ps     28 (all to SLVT) +2.9 ps
Kept hold input                  -22.9 ps     121 (all)        -11.3 ps
Kept hold input                  -22.9 ps     33 (repair's)    -11.3 ps
================================ ============ ================ ===========

The kept-hold-input form stays 11.3 ps short with the two buffers still
in its path. The stage now swaps, after its routed
repair, the gates on paths under its margin to the SLVT cell of the same
footprint, in up to three rounds on extracted wires, and the revision
keeps its committed RTL (select at the hold register).

Port buffers
------------

The first sign-off of the new layout (commit 140ce39, started 03:12)
failed one item of the electrical check, ``port_buffers``: the patch
rebuilt the register block's reset term from ``core_rst_n`` and read the
port's net, so the port met logic without a buffer. That run was stopped
at 04:32, after 80 minutes, with size, structure, placement, grid,
crossings, design, frozen, LVS, equivalence, parasitics, slack and
corners passing. The stage now connects a new load on an input port's
net to the output of the port's buffer, which carries the same value
(commit 7b741d6).

Layout of commit 7b741d6
------------------------

=========================================== ================================
Figure                                      Value
=========================================== ================================
Patch on the base netlist                   120 added, 62 removed, 4 pins
                                            reconnected, 0 cuts, 858 proofs
Touched logic, placement estimates          -359.8 ps, -168.1 ps after repair
Routed repair                               32 cells added
Threshold round 1                           -37.7 ps, 28 gates swapped
Stage's own final timing, setup / hold      +3.4 ps / +4.4 ps, 0 router
                                            violations
Cells added, removed, resized, moved        130, 72, 28, 0
Nets rerouted                               267
=========================================== ================================

The frozen list is 4 added flops and 72 removed cells, the same as that of
the layout of 140ce39. ``core_rst_n`` drives only its port buffer.

Sign-off
--------

``make signoff-eco2 ECO_LAYOUTS=eco2 SIGNOFF_FLAGS=--record`` started
at 04:33 in a work tree at commit 7b741d6, on the base build named above.
It was still running when these files were last committed at 08:22. The
checks that had reported by then:

.. code-block:: text

   PASS  lock, size, placement, structure, grid, design
   PASS  frozen       7 of 7 items passed, 328 s
   PASS  lvs          7 of 7 items passed, 1149 s
   PASS  equiv        6 of 6 items passed, 6147 s
   PASS  rtl          6 of 6 items passed, 6275 s
   PASS  electrical   13 of 13 items passed, 6746 s
   PASS  parasitics   3 of 3 items passed, 6749 s
   PASS  slack        36 of 36 items passed, 6754 s
   PASS  corners      11 of 11 items passed, 6754 s
   PASS  crossings    5 of 5 items passed, 11910 s
   PASS  coverage     3 of 3 items passed, 12028 s
   PASS  bench        16 of 16 items passed, 12097 s
   PASS  power        4 of 4 items passed, 12314 s
   PASS  macros       15 of 15 items passed, 12535 s
   PASS  ir           2 of 2 items passed, 12747 s
   PASS  routing      5 of 5 items passed, 13044 s
   PASS  gatesim      24 of 24 items passed, 13288 s

Not reported by then: drc, mutants, goals, clocks, sdc, constrained and
exceptions; so the revision has no verdict, no figures in
``runs/signoff.csv`` and no own-check result from this run.

Hand-off views
--------------

``make handoff`` on the revision's final database wrote every view. The SS
view has a minimum period of 796.6 ps and core_clk tree paths of 217.5 to
305.6 ps, within 0.1 ps of the base's views of the whole run of de183bc.

CI
--

``.ci/run`` passed on a clean checkout of commit 7b741d6 with an empty
home folder, from 05:14 to 05:53 (2,353 s), beside this sign-off. The
later commits change only documents, records and the pending list's
texts.

Not done
--------

- No whole run was made at the final commit. The base's and ECO 1's
  figures are those of the whole run of de183bc, whose inputs to their
  checks are unchanged.
- The probes above ran on copies of the stage's databases in sessions of
  their own; they are not part of the flow.
