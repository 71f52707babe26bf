.. ============================================================================
.. README.rst
.. Table of layout runs of dpd_adapt
.. ============================================================================

=====================
dpd_adapt: run record
=====================

1. Runs
=======

Each run below was made with ``make`` on the commit named, at 8 threads.
Up to global route the timing figures are setup and hold slack at the slow
corner with ideal clocks, 5% derates and the constraints' clock uncertainty,
from the placement report. For a run that reached the final database they
are the worst setup slack at the slow corner and the worst hold slack over
the slow and fast corners, behind the clock tree and on extracted wires
(``build/flow/reports/final_summary.rpt``). Overflow is that of the global
route, in tracks over the adjusted capacity, and DRC is the count of the
detailed router's own rule violations. Cell area counts no fill.

The table lists every run that decided something, failed ones included.

====  ========  ===============  =======  =======  =======  ============  =====  ==========  =========================
Run   Commit    Stage reached    WNS ns   TNS ns   Hold ns  Overflow      DRC    Cell um2    Record
====  ========  ===============  =======  =======  =======  ============  =====  ==========  =========================
R1    d20085e   placement        +0.318   0.000    -0.693   not run       --     764,260     `01_first_synthesis`_
R2    24d02b7*  global route     -0.747   -2.238   --       8,701         --     --          `02_channels_and_route`_
R3    24d02b7*  global route     +0.101   0.000    --       572           --     --          `02_channels_and_route`_
R4    24d02b7*  global route     +0.262   0.000    --       108           --     774,016     `02_channels_and_route`_
R5    24d02b7   global route     +0.286   0.000    -0.703   24            --     771,071     `02_channels_and_route`_
R6    8d190b6   global route     +0.326   0.000    -0.692   4             --     702,008     `03_ci_stops`_ (invalid)
R7    cba6022   global route     +0.369   0.000    -0.681   23            --     686,014     `04_placement_timing`_
R8    30e5729   global route     +0.651   0.000    -0.696   10            --     682,055     `04_placement_timing`_
R9    6f4c974*  global route     +0.715   0.000    -0.703   706           --     661,262     `05_route_congestion`_
R10   6f4c974*  global route     +0.701   0.000    -0.688   1 (3, 2, 4)   --     658,678     `05_route_congestion`_
R11   6f4c974*  final            +0.541   0.000    +0.022   0             2      705,197     `05_route_congestion`_
R12   6c8cc38   global route     +0.558   0.000    -0.658   14 (51)       --     --          `05_route_congestion`_
R13   6c8cc38   global route     +0.455   0.000    -0.677   0 (0)         --     670,080     `05_route_congestion`_
R14   04ccea3   final            +0.136   0.000    +0.101   0             0      745,862     `06_clock_tree_and_route`_
R16   076e3d3   final            +0.582   0.000    +0.071   0             0      715,988     `06_clock_tree_and_route`_
R17   30ea2dc   sign-off         -0.015   -0.015   +0.023   0             0      717,653     `07_signoff`_
R18   be454b6   sign-off         -0.013   -0.013   --       0             0      717,659     `07_signoff`_
R19   6fced84   sign-off         +0.378   0.000    +0.103   0             0      720,509     `08_closure`_
R20   189b288   sign-off         -0.059   -0.059   --       0             0      720,516     `08_closure`_
R21   0a20ff5   sign-off         +0.291   0.000    +0.057   0             0      722,939     `08_closure`_
R22   c7c09d5   sign-off         +0.374   0.000    +0.076   0             0      723,037     `09_macro_power`_
R23a  888bd73*  global route     --       --       --       1             --     --          `12_spares_decap`_
R23b  10c0b71*  final            +0.398   0.000    +0.096   0 (note)      0      762,583     `12_spares_decap`_
R23c  10c0b71*  final            +0.199   0.000    +0.053   0 (note)      0      799,370     `12_spares_decap`_
R23d  10c0b71*  sign-off, part   +0.697   0.000    -0.004   0 (note)      0      769,391     `12_spares_decap`_
R23e  10c0b71*  final            +0.250   0.000    +0.090   0 (note)      0      775,184     `12_spares_decap`_
R23f  69face9   sign-off, part   +0.320   0.000    +0.095   0             0      808,018     `12_spares_decap`_
R23g  5626056*  sign-off, part   +0.775   0.000    +0.087   0             0      818,514     `12_spares_decap`_
R23   5626056   sign-off         +0.707   0.000    +0.087   0             0      803,973     `12_spares_decap`_
R24a  d918889*  sign-off, part   +0.710   0.000    +0.103   0             0      796,716     `12_spares_decap`_
R24   d918889   sign-off         +0.685   0.000    +0.086   0             0      822,803     `12_spares_decap`_
R25   a02583b   ECO, sign-off    +0.685   0.000    +0.086   --            0      822,803     `14_cr1_eco`_
====  ========  ===============  =======  =======  =======  ============  =====  ==========  =========================

A commit marked * is the working tree just before that commit, with the
settings that the run's record gives. The WNS of R2 to R5 is taken after
global route, with parasitics estimated from the routes, and that of R1 and
R6 to R8 after detailed placement. After global route R7 gives +0.397   ns and
R8 +0.033 ns. Hold before the clock tree is reported but not repaired  , since
the tree and the early macro clocks change it.

R1 to R5 ran on the four-lane RTL, and R6 to R8 on the three-lane RTL
(commit 20cc854). R6 is invalid because its synthesis read no constraints
(see `03_ci_stops`_). R9 to R11 ran on netlists of the RTL between commits
6f4c974 and 6c8cc38, with the flow settings that their record gives. In the
overflow column a figure in brackets is that of the routing stage's global
routes behind the clock tree. R11's two violations were a supply pin at the
south tap that reached past its metal, mended for R14. R15, the clock tree
of R16 built alone, is recorded with R16. The timing figures of R17 and R18
are sign-off's, at the slow corner for setup and over all corners for hold,
and so are those of R19 to R21. R18 was built again at commit a25d802, whose
flow files are those of be454b6, in an empty build folder; its record
(``08_closure``) gives the flow's own figures of that build. R19's die is one
site narrower than the frozen outline, which R20 restores.

R22 is the layout of the RTL that gates each macro's BIST enables (commit
c7c09d5); the later commits up to the release change no input of the layout.
Its sign-off runs are recorded in ``10_signoff_pass``, and the release run of
version 1.0 on it in ``11_release``.

R23a to R24 carry the spare cells, decap cells, local tie cells, the
transition limit and the ``shift`` mode with ``scan_en`` free, on the same
RTL. R23b to R23e, run in a scratch copy, read an overflow over the adjusted
capacity as none where the router said every such edge had free tracks
(the note in the overflow column). R23c, R23e and R24a are the flow's own
figures, and the runs marked "sign-off, part" ran its timing and electrical
checks alone. R24a ran at 6 threads. R24 is the layout of release 1.1; its
sign-off and release runs are recorded in ``12_spares_decap`` and
``13_release_1_1``.

R25 is release 1.2: change request CR-1 wired in metal on the routed
database of R24, with 48 nets routed again and no cell added, removed, moved
or resized. Its overflow column is empty because only the changed nets were
routed, with every other wire held. Its failed attempts E1 to E4 and its
sign-off run ``full_11`` are recorded in `14_cr1_eco`_, and the run of
``make signoff`` in a fresh clone and the release run in `15_release_1_2`_.

The runs of the 150 MHz grade ``dpd_adapt_150`` (release 1.3) are in the
table below. Each went from synthesis at 6.666 ns, or from placement, to the
stage named, in the grade's copy of the flow (``make grade-route
grade-gds``) at 8 threads. G1 to G11 ran in working trees on top of commit
19fc2b0 (marked +), each with the settings its record gives; commit d66c5f6
holds the flow of G12 and commit 938694c that of G14. The timing figures of the runs marked "sign-off" or
"sign-off, part" are sign-off's, at the slow corner for setup and over both
corners for hold; those marked "final" are the flow's own. A dash marks a
figure that was not recorded.

====  ========  ===============  =======  =======  ============  =====  ==========  =========================
Run   Commit    Stage reached    WNS ns   Hold ns  Overflow      DRC    Cell um2    Record
====  ========  ===============  =======  =======  ============  =====  ==========  =========================
G1    19fc2b0+  global route     --       --       1             --     --          `16_grade150_trial`_
G2    19fc2b0+  clock tree       --       --       2             --     --          `17_grade150_closure`_
G3    19fc2b0+  global route     --       --       3             --     --          `17_grade150_closure`_
G4    19fc2b0+  sign-off, part   +0.273   +0.071   --            --     820,007     `17_grade150_closure`_
G5    19fc2b0+  sign-off, part   +0.045   +0.089   --            --     842,083     `17_grade150_closure`_
G6    19fc2b0+  final            -0.017   --       --            --     --          `17_grade150_closure`_
G7    19fc2b0+  sign-off, part   +0.567   +0.106   --            --     817,576     `17_grade150_closure`_
G8    19fc2b0+  clock tree       --       --       --            --     --          `17_grade150_closure`_
G9    19fc2b0+  sign-off         +0.476   +0.104   --            --     830,979     `17_grade150_closure`_
G10   19fc2b0+  sign-off, part   +0.005   --       --            --     --          `17_grade150_closure`_
G11   19fc2b0+  sign-off, part   +0.294   +0.091   --            --     --          `17_grade150_closure`_
G12   d66c5f6   sign-off         +0.295   +0.091   0             0      820,091     `17_grade150_closure`_
G13   00f5e98+  final            +0.039   +0.100   0             0      --          `17_grade150_closure`_
G14   938694c   sign-off         +0.480   +0.100   0             0      825,075     `17_grade150_closure`_
G15   938694c+  clock tree       --       --       --            --     --          `17_grade150_closure`_
G16   938694c+  clock tree       --       --       --            --     --          `17_grade150_closure`_
====  ========  ===============  =======  =======  ============  =====  ==========  =========================

G1's overflow is that of the global route behind the tree, and G2's stage
stopped on an estimated skew of 0.863 ns. G8 was stopped in the tree stage.
G9's whole run ``full_g1`` and G12's whole run ``full_g3`` gave SIGNOFF OPEN
with only the trigger items of ``signoff/pending`` open (`18_release_1_3`_).
A first whole run of G12, ``full_g2``, was cut off by a stop of the machine
before its DRC check ended, and left no record. G12's overflow and router
violations are those of the rebuild of commit d66c5f6 in
``build/grade150/flow/reports`` (``route_global.rpt``, ``eco.rpt``), whose
``final.def`` gave the same flow figures as G12 (setup -0.262 ns on the
flow's constraints, hold +0.092 ns, 820,091 um2, 58.4% utilization).
G13 to G16 ran in the working tree, G13 with the spine straps alone and
G15 and G16 with them over the whole spine, and G15 and G16 stopped in the
tree stage. G14's whole run ``full_g4`` gave SIGNOFF PASS with 30 checks,
and it is the layout of release 1.3.

The trials and runs of the compact outline ``dpd_adapt_compact`` (release 1.4)
are in the table below. Trials t1 to t12 went from synthesis to the global
route after the tree (``make compact-trial TRIAL=tN``) at 4 threads, and runs
C1 to C6 to the GDS (``make compact-gds``) at 8 threads. t1 to t11 and C1 to
C5 ran in working trees (marked +) on top of the commit named; commit 09e9fc0
holds the flow of C6. Setup and hold are sign-off's where the run was taken
to its groups ("sign-off, part" and "sign-off"), the flow's own where it
reached "final", and at placement for the trials. Overflow gives the route at
placement and, in parentheses, the three routes after the tree.

====  ========  ===============  =======  =======  ================  =====  ==========  =========================
Run   Commit    Stage reached    WNS ns   Hold ns  Overflow          DRC    Cell um2    Record
====  ========  ===============  =======  =======  ================  =====  ==========  =========================
t1    afed518+  global route     +0.425   --       0 (2, 1, 1)       --     --          `19_compact_trials`_
t2    afed518+  clock tree       -0.359   --       580               --     --          `19_compact_trials`_
t3    afed518+  clock tree       +0.234   --       636               --     --          `19_compact_trials`_
t4    afed518+  global route     +0.469   --       3 (8, 15, 15)     --     --          `19_compact_trials`_
t5    afed518+  clock tree       +0.285   --       653               --     --          `19_compact_trials`_
t6    131909e+  global route     +0.452   --       2 (2, 0, 0)       --     --          `19_compact_trials`_
t7    131909e+  clock tree       +0.352   --       2                 --     --          `19_compact_trials`_
t8    131909e+  global route     +0.447   --       0 (0, 0, 0)       --     --          `19_compact_trials`_
t9    131909e+  clock tree       +0.509   --       0                 --     --          `19_compact_trials`_
t10   131909e+  clock tree       +0.554   --       0                 --     --          `19_compact_trials`_
t11   131909e+  clock tree       -0.214   --       50                --     --          `19_compact_trials`_
t12   09e9fc0   global route     +0.655   --       0 (0, 0, 0)       --     --          `19_compact_trials`_
C1    131909e+  sign-off, part   +0.411   +0.085   0 (0, 0, 0)       0      808,794     `20_compact_closure`_
C2    ee7f09c+  final            -2.232   +0.073   --                0      828,040     `20_compact_closure`_
C3    ee7f09c+  clock tree       --       --       0                 --     --          `20_compact_closure`_
C4    ee7f09c+  final            +0.336   -0.024   --                0      --          `20_compact_closure`_
C5    ee7f09c+  sign-off, part   +0.518   +0.088   0 (0, 0, 0)       0      813,633     `20_compact_closure`_
C6    09e9fc0   sign-off         +0.591   +0.088   0 (0, 0, 0)       0      816,475     `20_compact_closure`_
====  ========  ===============  =======  =======  ================  =====  ==========  =========================

The trials marked "clock tree" were stopped in that stage, or, for t9 and t10,
stopped on its lead check. C3 stopped on the same check. C6's whole run
``full_k2`` gave SIGNOFF PASS with 30 checks; its first whole run ``full_k1``
failed only its drop check, whose supply points still stood at 1.2's taps.

``signoff.csv`` is generated: ``signoff run signoff/dpd_adapt.toml --record``
wrote it in run ``full_9`` (R24), and sign-off's record check compares later
runs with it. The rows named ``dpd_adapt_cr1`` were written by
``signoff run signoff/dpd_adapt_cr1.toml --record`` in run ``full_11`` (R25),
and those named ``dpd_adapt_150`` by ``signoff run
signoff/dpd_adapt_150.toml --record`` in run ``full_g4`` (G14), and those named
``dpd_adapt_compact`` by ``signoff run signoff/dpd_adapt_compact.toml
--record`` in run ``full_k2`` (C6). Run
``full_7`` (R22) wrote the copy of release 1.0. The rows named
``dpd_adapt_ps1``, ``dpd_adapt_150_ps1``, ``dpd_adapt_compact_ps1`` and
``dpd_adapt_512_ps1`` were written by the whole runs with ``--record`` of
their configurations on the PS-1 ECO databases (P2 to P5): ``record_ps1``,
``record_150_ps1``, ``record_compact_ps1`` and ``record_512_ps1``.

The trials and runs of the 512-sample derivative ``dpd_adapt_512`` (release
1.5) are in the table below. Trials d1 to d3 went to the global route after
the tree (``make deep-trial DEEP_TRIAL=dN``) at 4 threads, and runs L1 to L7
and variants v1 to v3 to the final stage at 8 threads (L1 at 4). They ran in
working trees (marked +) on top of the commit named; commit e82b1c3 holds the
flow of L7. Setup and hold are sign-off's where the run reached its groups,
else the flow's own after its last repairs, and for the trials the deep reads
after the tree.

====  ========  ===============  =======  =======  =========================
Run   Commit    Stage reached    WNS ns   Hold ns  Record
====  ========  ===============  =======  =======  =========================
d1    8d9b393+  global route     +0.299   --       `22_deep512_trials`_
d2    8d9b393+  global route     +0.354   --       `22_deep512_trials`_
d3    8d9b393+  global route     +0.289   --       `22_deep512_trials`_
L1    8d9b393+  sign-off, part   +0.299   +0.086   `23_deep512_closure`_
L2    662a460   sign-off, part   +0.309   +0.087   `23_deep512_closure`_
v1    662a460+  final            +0.149   +0.092   `23_deep512_closure`_
L3    662a460+  clock tree       --       --       `23_deep512_closure`_
L4    662a460+  clock tree       --       --       `23_deep512_closure`_
L5    662a460+  final            -0.438   --       `23_deep512_closure`_
L6    662a460+  sign-off, part   +0.386   +0.080   `23_deep512_closure`_
v2    662a460+  clock tree       --       --       `23_deep512_closure`_
L7    e82b1c3   sign-off         +0.272   +0.082   `24_release_1_5`_
====  ========  ===============  =======  =======  =========================

Runs P2 to P5 are the PS-1 ECOs on the routed databases of 1.2, 1.3, 1.4 and
1.5 (releases 1.2.1 to 1.5.1), made with ``make ps1-1.2`` and its like on
commit 3b702e8 at 8 threads. Each start database was rebuilt byte for byte
first. Setup and hold are sign-off's, from the whole run with ``--record``;
the five nets are those that the ECO routed again. The same four releases were
built and signed off again from empty build folders in fresh clones
(`26_clean_checkout`_).

====  ========  ===============  =======  =======  =====  =========================
Run   Commit    Stage reached    WNS ns   Hold ns  Nets   Record
====  ========  ===============  =======  =======  =====  =========================
P2    3b702e8   sign-off         +0.685   +0.086   5      `25_ps1`_
P3    3b702e8   sign-off         +0.480   +0.100   5      `25_ps1`_
P4    3b702e8   sign-off         +0.591   +0.088   5      `25_ps1`_
P5    3b702e8   sign-off         +0.272   +0.082   5      `25_ps1`_
====  ========  ===============  =======  =======  =====  =========================

.. _01_first_synthesis: 01_first_synthesis.rst
.. _02_channels_and_route: 02_channels_and_route.rst
.. _03_ci_stops: 03_ci_stops.rst
.. _04_placement_timing: 04_placement_timing.rst
.. _05_route_congestion: 05_route_congestion.rst
.. _06_clock_tree_and_route: 06_clock_tree_and_route.rst
.. _07_signoff: 07_signoff.rst
.. _08_closure: 08_closure.rst
.. _09_macro_power: 09_macro_power.rst
.. _10_signoff_pass: 10_signoff_pass.rst
.. _11_release: 11_release.rst
.. _12_spares_decap: 12_spares_decap.rst
.. _14_cr1_eco: 14_cr1_eco.rst
.. _15_release_1_2: 15_release_1_2.rst
.. _16_grade150_trial: 16_grade150_trial.rst
.. _17_grade150_closure: 17_grade150_closure.rst
.. _18_release_1_3: 18_release_1_3.rst
.. _19_compact_trials: 19_compact_trials.rst
.. _20_compact_closure: 20_compact_closure.rst
.. _21_release_1_4: 21_release_1_4.rst
.. _22_deep512_trials: 22_deep512_trials.rst
.. _23_deep512_closure: 23_deep512_closure.rst
.. _24_release_1_5: 24_release_1_5.rst
.. _25_ps1: 25_ps1.rst
.. _26_clean_checkout: 26_clean_checkout.rst
