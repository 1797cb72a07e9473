Hold buffers, clock skew and SLVT share
=======================================

Trials of 2026-12-21 23:10 to 2026-12-22 00:50 on the frozen RTL, started
from the placed database of the run of 19:27 (commit cd58d2c) with 4
threads, through the tree and global route, and one of them to the final
views. Repair results differ somewhat from the 8-thread runs for that
reason alone.

Counting
--------

``scripts/hold_buffers.py`` (with ``scripts/hold_buffers.tcl``) classes
each hold buffer by the worst early path through it at each corner: SRAM
inputs, scan shift paths, register-to-register paths and ports. A buffer
counts under a mode and corner if its path would miss hold there without
the buffers' delay, and under none if no sign-off mode needs it.

========== =================== ======== ============= ====== ======== ============= ======
Stage      Class               Before   SS / FF need  None   After    SS / FF need  None
========== =================== ======== ============= ====== ======== ============= ======
Tree       scan shift          7,599    2,155 / 4,270 3,326  718      44 / 203      515
Tree       ports               721      535 / 721     0      562      530 / 560     2
Tree       register to reg.    615      33 / 225      390    509      0 / 49        460
Tree       SRAM inputs         12       0 / 0         12     130      0 / 25        105
Tree       all                 8,947    2,723 / 5,216 3,728  1,919    574 / 837     1,082
Final      all                 13,727   2,539 / 5,545 8,182  3,367    239 / 951     2,416
========== =================== ======== ============= ====== ======== ============= ======

Causes and fixes
----------------

- Every scan-class hold buffer sat on a chain link between registers of
  two clock leaves, and only 7,922 of 24,745 links shared a leaf.
  ``flow/scan_order.tcl`` stitches each chain again after the tree, leaf by
  leaf, keeping its registers and its ends. Links between leaves fell from
  16,823 to 2,730.
- Hold repair may now use the HB1 to HB4 delay cells, which every other
  step still leaves out. With scan order alone the tree stage needed 2,676
  hold cells (217 um2), with the delay cells 1,919 (136 um2).
- The SRAM clock buffers hung on upper tree nets, with up to 80 um of wire,
  slowed every register below those nets: 20.3 ps of skew after the tree
  without them, 54.1 ps with them. Each now hangs on a tap buffer placed at
  its tree net's driver, and skew after the tree is 27.8 ps. The router's
  layers were not the cause: leaf nets run 87% on M2 to M4 and trunks 85%
  on M5 to M7, and spread within a leaf stays under 6.5 ps.
- All SLVT came from setup repair (synthesis maps LVT only): 16.7% at
  placement, 18.9% after the tree and 26.2% at global route in the run of
  19:27. Design and hold repair now keep to LVT, and ``flow/vt_recovery.tcl``
  puts SLVT cells back to LVT after each repair, most slack first, wherever
  the cell and its drivers keep 10 ps of setup slack. A budget of 20%
  stands behind it. Alone on the routed database of 19:27 it took the share
  from 26.0% to 11.1% and moved WNS from -38.2 to -38.4 ps.

Before and after
----------------

=============== ====================== ======================
Figure          Run of 19:27           Trial to final
=============== ====================== ======================
Setup (ps)      -38.2, TNS -4,755      -25.5, TNS -3,751
Hold (ps)       +6.0                   +7.7
Hold buffers    13,727                 3,367
Skew SS / FF    57.6 / 28.0 ps         35.3 / 22.7 ps
SLVT share      26.0%                  11.9%
=============== ====================== ======================

The layout check passes on the trial, the router left no violation, and
the scan shift simulation passes on all 16 chains. On the fence's landed
RTL the same flow gives 8.3% SLVT and 34.0 ps of skew (run fence6 in
``2026-12-22-0150-0a5ce0e-fence.rst``).

Not done
--------

- Paths that had gained from late clocks lost that gain: in the trial 180
  fence read paths into walk list and walker registers and 10 ack port
  paths missed by up to 13 ps, against 11 endpoints before.
- About 2,400 of the remaining hold cells need no sign-off mode; not
  looked into.
- A run without the delay cells read 1.4 ns less TNS at global route; one
  run each, so this may be run-to-run noise.
