.. ============================================================================
.. README.rst
.. Table of layout runs of dpd_adapt
.. ============================================================================

=====================
dpd_adapt: run record
=====================

1. Runs
=======

Each run below was made with ``make`` on the commit named, at 8 threads. The
timing figures are setup and hold slack at the slow corner with ideal clocks
(the clock tree is not built yet), 5% derates and the constraints' clock
uncertainty, from the placement report. Overflow is that of the global
route, in tracks over the adjusted capacity. No run has reached detailed
routing, so no DRC count exists yet.

The table lists every run that decided something, failed ones included.

====  ========  ===============  =======  =======  =======  ==========  =====  ==========  =========================
Run   Commit    Stage reached    WNS ns   TNS ns   Hold ns  Overflow    DRC    Cell um2    Record
====  ========  ===============  =======  =======  =======  ==========  =====  ==========  =========================
R1    d20085e   placement        +0.318   0.000    -0.693   not run     --     764,260     `01_first_synthesis`_
R2    24d02b7*  global route     -0.747   -2.238   --       8,701       --     --          `02_channels_and_route`_
R3    24d02b7*  global route     +0.101   0.000    --       572         --     --          `02_channels_and_route`_
R4    24d02b7*  global route     +0.262   0.000    --       108         --     774,016     `02_channels_and_route`_
R5    24d02b7   global route     +0.286   0.000    -0.703   24          --     771,071     `02_channels_and_route`_
R6    8d190b6   global route     +0.326   0.000    -0.692   4           --     702,008     `03_ci_stops`_ (invalid)
R7    cba6022   global route     +0.369   0.000    -0.681   23          --     686,014     `04_placement_timing`_
R8    30e5729   global route     +0.651   0.000    -0.696   10          --     682,055     `04_placement_timing`_
====  ========  ===============  =======  =======  =======  ==========  =====  ==========  =========================

A commit marked * is the working tree just before that commit, with the
settings that the run's record gives. The WNS of R2 to R5 is taken after
global route, with parasitics estimated from the routes, and that of R1 and
R6 to R8 after detailed placement. After global route R7 gives +0.397 ns and
R8 +0.033 ns. Hold before the clock tree is reported but not repaired, since
the tree and the early macro clocks change it.

R1 to R5 ran on the four-lane RTL, and R6 to R8 on the three-lane RTL
(commit 20cc854). R6 is invalid because its synthesis read no constraints
(see `03_ci_stops`_).

.. _01_first_synthesis: 01_first_synthesis.rst
.. _02_channels_and_route: 02_channels_and_route.rst
.. _03_ci_stops: 03_ci_stops.rst
.. _04_placement_timing: 04_placement_timing.rst
