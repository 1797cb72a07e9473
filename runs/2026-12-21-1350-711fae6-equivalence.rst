Equivalence on a stale netlist
==============================

Run of 2026-12-21 13:50, RTL of commit 711fae6 with the uncommitted fence
RTL of 13:44. The equivalence job compared a synthesized netlist made
before the fence's last edits with the RTL as it then stood. This is the
case in which the check must fail, and it did, after 4 minutes 40 seconds
(280 s of wall time on 4 threads, 1.3 GB). The verdict was NOT-EQUIVALENT
(exit 1), with the first difference at the write enable of table bank 2
(``u_fence.g_table[2].u_table.u_macro`` pin ``wen_in``) and 11,909
registers left without a partner.

The fence edits had changed that write enable, and the RTL had 611 more
state bits than the netlist (25,195 against 24,584). The counterexample
reaches the difference in frame 562.

No fix was needed in the check. The make target proves the netlist of the
last placement, and placement depends on synthesis, which reruns when a
listed RTL file changes. The same job had passed on a synthesized netlist
of its own RTL in about 3 minutes.

=================== ==================== ====================
Figure              Stale netlist        Run of 15:50
=================== ==================== ====================
Verdict             NOT-EQUIVALENT       EQUIVALENT
State bits, RTL     25,195               25,502
State bits, netlist 24,584               25,493
Wall time           4 min 40 s           37 s and 12 s
=================== ==================== ====================

The run of 15:50 proves the placed netlist in two steps, the synthesized
netlist against the RTL and the placed netlist against the synthesized
one. The nine state bits that the netlist lacks are three spare bits of
the descriptor in three intake registers, which nothing reads. In the run
of 15:32 a fence file changed back between synthesis and the proof, and
the first step failed in the same way, at the table's write address.

Unchecked: the job proves the netlist with scan held off and the scan
outputs left out of both designs, so the scan stitching is not proved by
it.
