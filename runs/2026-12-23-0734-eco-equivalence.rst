ECO 2 equivalence on the table column base
==========================================

A whole run of ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit a405e01 started 2026-12-23 06:03, the first on the
base with the table column (commit 0edb1c9) and the repeating ECO stage.
The base came out as in the integration build of commit 4889ced, and ECO
2's routed DEF was the same to the byte as that build's. ECO 2's sign-off
then failed its equivalence check, and the run was stopped at 07:04, with
the base's sign-off at its timing audits and ECO 1's checks done.

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 2044 s
           fail registers: 1 of 25024 registers' next states differ from the synthesised netlist: u_registers.read_hold[3]

Cause
-----

The patch script proves each match against the synthesized netlist of the
base, and then reuses the base net by its name in the routed database. On
this base, repair had put an inverter (``rebuffer6860``) in front of the
inverter ``_373919299784_`` and changed that net's loads to suit, so the
routed net ``_942264225899_`` carries the complement of the synthesized
net of that name. The design stays equivalent as a whole, which the
base's equivalence check shows, but the name no longer stands for the
same function. The patch of ECO 2 took that net into the cone of
``read_hold[3]``, and the layout connected it by name.

The four runs of the stage on the base of release 1.0 did not meet this,
because the nets that they reused kept their function there, and no
equivalence check was run on them. A first change, which also proves a
net of the same name and signature, did not help: the reuse was correct
against the synthesized netlist (run of 07:13).

Fix
---

The patch script now reads the routed base's netlist as well and reuses a
base net only where the routed net of that name is proved to compute what
the synthesized one does. A net that fails this is built again from the
changed netlist's gates. Ports are exempt, since layout keeps their names
and the chains drive the scan outputs that synthesis ties low. A first
form without that exemption added a second driver to ``scan_out[0]``. A
test case in ``tests/cases/eco_diff`` puts an inverter pair around a net
of the routed base, and the test fails on the script without the check.

Results
-------

ECO 2 on the base of the integration build (commit 4889ced, the same
layout as the whole runs of a405e01 and ceecd97), each a whole ECO stage.

============================ ============= ============== ==============
Figure                       Run of 06:03  Run of 07:25   Run of 07:34
                             (a405e01)     (first form)   (41c183a)
============================ ============= ============== ==============
Patch added / removed        109 / 59      128 / 75       112 / 59
Cells added / removed        162 / 67      181 / 69       183 / 69
Cells moved                  0             0              0
Nets rerouted                240           266            248
Final setup SS / hold (ps)   met / +7.2    met / +7.2     met / +7.2
Registers that patch cells   1 of 8        not read       0 of 8
feed, differing                            (netlist had
                                           two drivers)
============================ ============= ============== ==============

The last row comes from a probe outside the repository, which proves the
next state of every register fed by a patch cell in the routed netlist
against the changed synthesis. On the layout of the run of 06:03 it found
``read_hold[3]``, as the sign-off did. The four flag flops hang beside
registers on leaves ``clknet_leaf_328``, ``344`` and ``263``, farther
from the register block than on the base of release 1.0, and repair on
placement estimates and on routed wires added 71 cells to close the
stage's own timing.

Not checked here
----------------

- The sign-off's equivalence check of the fixed layout runs in the next
  whole run, not here.
- The routed base's netlist is proved net by net only for the nets that
  the patch reuses.
