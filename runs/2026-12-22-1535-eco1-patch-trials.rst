ECO 1 patch trials
==================

ECO 1 (ack flush) must add or move at most 250 cells on the routed base.
The patch is what ``scripts/eco_diff.py`` finds between the base's
synthesized netlist and the synthesis of the patched RTL, made with the
base's choices: every net of the patched netlist that no routed-base net
computes is rebuilt. The specification's estimate of the change is 117
cells. Every figure below is the patch on the same base, the routed layout that
the whole run of commit 202e5a9 built (started 2026-12-22 14:13 and
stopped during sign-off), whose base RTL, constraints and flow are those
of commit fd5aa20, with 5 s proofs.

Cause
-----

The flush changes decisions in the middle of the fence's control: which
request takes the table read port, whether an ack posts a walk, and
whether the walker takes an entry as passed. Flat synthesis of the base
merged these decisions into their readers, so the routed base has no net
that carries, say, the ack stage's take decision alone. A changed
decision that has no such net makes every reader of it a new function, up
to the next registers, and the patch rebuilds that whole cone.

A cut point pairs a changed net of the patched RTL with a net that keeps
the base expression. Where the routed base has a net equal to that
expression, the cut adds only the gates at the cut, and the logic behind
it is kept.

Attempts
--------

#. **The planned flush without cut points** (a run of the previous day, on
   the layout of commit fd5aa20, whose RTL was not kept): 6,652 cells added
   and 4,070 removed.
#. **Cut points at the changed decisions** (the landed RTL, eighteen
   pairs in ``eco/eco1/cuts.txt``): the routed base computes only 4 of the
   18 base expressions, and the patch adds 9,613 cells and removes 6,443
   on the layout of commit 470dfc2. In the whole run of commit f11dc54,
   on the same base and the same synthesis, the same 4 cuts are made and
   the patch adds 9,464 cells and removes 6,456. Each proof has a time
   limit of 5 s, so the count moves by a few per cent with the machine's
   load.
#. **The flush re-expressed at nets that the base keeps** (trials on a
   copy, below): 3,069 cells added at best.

The trials of the third attempt changed the patched RTL so that each
change enters at a net that the routed base was first seen to compute: the
ack buffer's head valid, the seen bit of each table bank's read data and of
each forwarded write, the walker's PSN compares, and each lane's clear
term. A flush ack then reads its record as unseen, so that the ack stage
takes it as the connection's first ack and posts a walk with the head
distance unknown, and the lanes keep the word queue's op bits and add an
error bit beside them. The flush ack's PSN then becomes the connection's
acknowledged PSN, as for a first ack, where the landed RTL applies it by
PSN arithmetic. Both revision runs of ECO 1 passed on the RTL of trial X.

======= ============================================================== ====== ======= =======
Trial   Change against the one before                                  Cuts   Added   Removed
======= ============================================================== ====== ======= =======
X       the flush at the nets above                                    13/17  6,808   4,033
Y       the four cuts that X missed at the complement of their net     17/17  4,854   2,581
Z       acks held on the ack buffer's count flops                      20/20  4,848   2,059
W       descriptors held on the intake's valid flop                    19/19  3,069   1,771
V       and on the intake queue's count flops                          21/21  3,081   1,640
U       the walker's override on the entry's PSN after the bank select 34/43  4,042   2,522
======= ============================================================== ====== ======= =======

Each step was found by tracing the added cells of the one before forward
to the registers that they feed. In trial W, 555 added cells feed only
``u_fence.intake_in_use``, 174 only the write buffer's held values, 110
only ``u_fence.intake_tail`` and 98 only the free map, while the flush's
own logic (the reserved bits, the error bits of the word queues and the
``FLUSH_STATUS`` read) accounts for about 170. Holds on registers helped
where a register feeds the changed decision (Z to W), and did not where the
decision is merged with logic that no flop isolates (V). The walker's PSN
after the bank select has no net for 9 of its 24 bits, so U rebuilt more
than it saved.

Outcome
-------

No patch came near the 250-cell limit, so ECO 1 is not laid out, and its
sign-off runs the checks of its RTL and testbench only. The trials' RTL was
not landed, because it changes the flush ack's PSN rule and saves no more
than two thirds of the patch. Further steps would need a net for every
changed decision in the base, that is a base synthesized with those nets
kept, which a frozen base cannot have. These trials were not laid out and
no sign-off check ran on them.
