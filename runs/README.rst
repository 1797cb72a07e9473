Runs
====

Each run is named by the time its placement ended and the commit of its
RTL. Runs before commit ace8193 used fence RTL that was not yet committed,
so their name gives the last commit and the record gives the time of the
fence files. All runs are at the slow corner with ideal clocks and the
functional constraints, and all rest on the macros' typical-only views,
so their timing is an estimate. No run has reached the clock tree or
routing yet, so no router DRC count exists. Overflow is the global
placer's final overflow. Area is the placed area of cells and macros,
with the utilization of the core.

=================================== ====== ======================== ========= ============ ========= ========= ======= ================ ==============================================
Run                                 Lanes  Stage reached            WNS (ps)  TNS (ps)     Hold (ps) Overflow  DRC     Area (um2)       Record
=================================== ====== ======================== ========= ============ ========= ========= ======= ================ ==============================================
2026-12-21 13:41, 711fae6           4      placement                -268.7    -1,240,580   -1.9      not kept  not run 46,767 (64%)     only the summary was kept
2026-12-21 13:44, 711fae6           2      placement                -288.6    -1,670,602   -1.4      not kept  not run 42,160 (58%)     only the summary was kept
2026-12-21 13:50, 711fae6           4      equivalence, failed                                                                           ``2026-12-21-1350-711fae6-equivalence.rst``
2026-12-21 13:52, 711fae6           4      placement                -180.2    -340,786     -2.0      0.099     not run 46,091 (63.4%)   ``2026-12-21-1352-711fae6.rst``
2026-12-21 13:57, 711fae6           2      placement                -128.1    -128,588     -1.8      0.099     not run 41,498 (57%)     ``2026-12-21-1357-711fae6-lanes2.rst``
2026-12-21 14:37, ace8193           4      placement, early PASS    0.0       0            -1.4      0.100     not run 46,332 (58.5%)   ``2026-12-21-1437-ace8193.rst``
2026-12-21 15:32, d5023d5           4      placement, early PASS    0.0       0            -1.6      0.099     not run 46,607 (58.8%)   fence working copy of 15:27, in ``2026-12-21-1550-d5023d5.rst``
2026-12-21 15:50, d5023d5           4      placement, early PASS    -1.65     -1.65        -3.5      0.099     not run 46,629 (58.9%)   ``2026-12-21-1550-d5023d5.rst``
=================================== ====== ======================== ========= ============ ========= ========= ======= ================ ==============================================

A WNS of 0.0 is reported when setup is met. The worst setup slack was
9.6 ps in the run of 14:37 and 17.2 ps in the run of 15:32. From the run
of 14:37 on, the floorplan check passed, and equivalence of the placed
netlist with the RTL was proved in two steps, except in the run of 15:32,
whose fence file changed back before the proof.

A workload trial with a six-entry fence write buffer, on a copy of the
design, is recorded in ``2026-12-21-1625-b8d4e80-write-buffer.rst``. It
changed neither rate, and the design was not changed.
