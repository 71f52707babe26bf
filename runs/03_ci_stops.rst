.. ============================================================================
.. 03_ci_stops.rst
.. Cases in which the flow must stop, each seen to stop it
.. ============================================================================

===================================
Flow stops: each case seen to fail
===================================

1. Cases
========

The flow's CI target (``make flow-ci``) runs synthesis, the floorplan, the
grid, the scan swap, global placement, stitching, the equivalence of the
stitched netlist, detailed placement and the floorplan check. Each case
below was made once on a scratch copy of the inputs, outside the repository,
and the stage named stopped with an error.

===================================  ==================================================  ==================
Case                                 How it was made                                     Stage that stopped
===================================  ==================================================  ==================
Unconstrained endpoint               ``coef_valid`` left out of the link's output        scan stitching
                                     delays
Constraint that matches nothing      ``set_false_path -from [get_ports no_such_port]``   global placement
Overlapping macro                    ``cap_module4`` planned in the west column of R1    floorplan
Unconnected supply pin               the global connection of ``VDDARRAY!`` left out     power grid
Port on the wrong edge               ``cap_data[5]`` moved to the west edge              floorplan check
                                     (``make check-floorplan-bad``)
Constraints without a clock          a constraint file with ``clk`` only                 synthesis
===================================  ==================================================  ==================

The unconstrained endpoint stopped stitching with "1 unconstrained
endpoints, such as coef_valid". The overlapping macro was refused by the
macro placement itself, before the floorplan's own overlap check. The open
supply stopped the grid stage with 13 pins named, one ``VDDARRAY!`` on each
macro. The moved pin fails the north edge check ("cap_data[5] (west on
Metal4)"), and the make target passes only if the check fails and names the
pin. The test input is ``tests/cases/pin_wrong_edge.sed``, applied to the
placed DEF.

2. Reset synchronizer endpoints
===============================

The timer's own setup check lists the first flops of both reset
synchronizers (``u_reset_synchronizer_clk.stage1`` and
``u_reset_synchronizer_pclk.stage1``) as unconstrained, because only the
constraints' path delay from ``rst_n`` and ``presetn`` bounds them. The
first CI run stopped there. Sign-off's ``constrained`` check passes the same
constraints, and in R7 both paths are timed against the 7.41 ns bound
(slack +6.64 ns into ``clk``'s synchronizer and +6.76 ns into ``pclk``'s),
so the flow now looks each listed endpoint up again and stops only
on one that no path times.

3. Runs that failed for the flow's own reasons
==============================================

Two faults of the flow were found on the way, and both are mended.

- Early sign-off could not read the placed DEF, because the grid's vias were
  generated from the kit's reference technology LEF while sign-off reads the
  platform's, whose via rules have other names. The stages now read the
  platform's views first (commit 373304d). The early run on R7's DEF then
  passed lock, sdc, constrained and exceptions (SIGNOFF PARTIAL).
- R6 was synthesized from a scratch constraint file outside the folders that
  synthesis may read, and its netlist was built for area with no clock. The
  synthesis now stops when either clock is missing, and always reads
  ``constraints/flow.sdc`` (commits e44981b and a37f8b9). R6's figures are
  not used.
