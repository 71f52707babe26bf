.. ============================================================================
.. 24_release_1_5.rst
.. Sign-off record of release 1.5
.. ============================================================================

=======================================
Run record: sign-off of release 1.5
=======================================

1. Layout
=========

Release 1.5 is the layout of run L7 (``runs/23_deep512_closure.rst``), built by ``make deep-gds`` at the pinned 8
threads. Its ``final.def`` has SHA-256 45da0f753e5616f39ff4... and equals that of variant v3 byte for byte, built
from the same settings in a folder of its own.

2. Whole run
============

``signoff run signoff/dpd_adapt_512.toml --record`` (``full_d1``) on L7 passed 28 checks and failed two, both on
the configuration:

- ``frozen`` could not read its start, the 1.2 ECO database, whose ``cap_combined`` is a 256x32 master that the
  configuration did not list. The master is now listed as a ``[[macro]]``, with the note that only the start
  database holds it.
- ``ir`` refused the VDD source of the south tap at y 5.00 um, which lies off the tap's TopMetal2 once the ring is
  6.0 um wide. The source is now at the tap's centre, y 1.23 um, as in ``deep512/tap_centres.txt``.

On the corrected configuration ``fix_d1`` (``--only frozen,macros,ir``) passed all three: frozen 2 of 2, macros 19
of 19, and the drop at the virus power 1.018% (12.2 mV on VSS, limit 1.6%). The figures of ``full_d1`` are below.

==============================  ==================
Figure                          full_d1
==============================  ==================
setup_slack_ns                  0.272
hold_slack_ns                   0.082
bench_update_cycles             81,426
die_area_um2                    3,952,837
synth_cells                     31,157
utilisation_pct                 66.0
power_mw                        137.75
drc_violations                  0
==============================  ==================

3. Own checks
=============

``make deep-checks`` on L7 passed every check and each bad input failed as it must: floorplan (49 checks, frozen
core and aspect ratio), scan, reset X on the RTL, synthesized and final netlists, clock tree with pin pairs and the
deep macros' least lead, BIST read slack, ``check-ir``, ``capture-power``, ``bist-power``, the power method, the
views with pin order against the derivative's tap centres, capture mask and spares, and the BIST fault runs with
two faults in the upper half of deep macros.

4. Not yet run
==============

The whole run with ``--record`` on the corrected configuration, the release run with the views' sizes and
digests, the area and power account against 1.4, ``make signoff`` from a clean checkout and the tag were not
complete when this record was written.
