Equivalence on a stale netlist
==============================

Run of 2026-12-21 13:50, RTL of commit 711fae6 with the uncommitted fence
RTL of 13:44. The equivalence job compared a synthesized netlist made
before the fence's last edits with the RTL as it then stood. This is the
case in which the check must fail, and it did, after 4 minutes 40 seconds
(280 s of wall time on 4 threads, 1.3 GB):

.. code-block:: text

   Verdict: NOT-EQUIVALENT (exit 1)
   Found difference for PO: u_fence.g_table[2].u_table.u_macro.wen_in (index 0)
   diagnosis: 11909 registers have no partner

The difference lies in the connection table's write enable, which the fence
edits had changed, and the RTL had 611 more state bits than the netlist
(25,195 against 24,584). The counterexample reaches the difference in
frame 562.

No fix was needed in the check. The make target proves the netlist of the
last placement, and placement depends on synthesis, which reruns when a
listed RTL file changes. The same job had passed on a synthesized netlist
of its own RTL in about 3 minutes.

=================== ==================== ====================
Figure              Stale netlist        Current netlist
=================== ==================== ====================
Verdict             NOT-EQUIVALENT       EQUIVALENT
Registers, RTL      25,195               25,195
Registers, netlist  24,584               25,195
Wall time           4 min 40 s           about 3 min
=================== ==================== ====================

Unchecked: the job proves the netlist with scan held off and the scan
outputs left out of both designs, so the scan stitching is not proved by
it.
