.. ============================================================================
.. 16_grade150_trial.rst
.. Record of the placement trial of the 150 MHz grade
.. ============================================================================

========================================
Release 1.3: placement trial at 6.666 ns
========================================

1. Trial
========

The grade ``dpd_adapt_150`` is the RTL of release 1.2 (``rtl/`` with ``eco/rtl.patch``) synthesized for ``clk`` at
6.666 ns and laid out by a copy of the flow under ``build/grade150`` (``make grade-place``). The first trial, run G1,
used the flow of 1.1 unchanged apart from the constraints: same outline, macro places, pins, grid, scan and spare
groups, timing-driven global placement at a density of 0.50, and repair at placement. Synthesis at 6.666 ns gave
31,455 cells against 31,039 for the same RTL at 7.41 ns.

The placed timing was read by class with ``make grade-timing-classes`` (``scripts/timing_classes.tcl``) on the
database of the detailed placement, at the slow corner with ideal clocks, the scan flops and clock gates in, 5% OCV
and 0.22 ns of setup uncertainty, over the 18,704 worst ``clk`` endpoints. The table compares it with the placement
of release 1.1 (run R24) at 7.41 ns, read the same way.

===============  ==============  ==============  =====================================================================
Class            R24, 7.41 ns    G1, 6.666 ns    Worst path of G1
===============  ==============  ==============  =====================================================================
SRAM reads       +0.718          +0.257          ``cap_module0`` A_DOUT[28] to ``module_read[0].read_register[28]``
SRAM inputs      +3.005          +1.902          ``u_pass_sequencer.fit[1]`` to ``cap_module4`` A_MEN
Lane products    +0.781          +0.389          ``operand_a[19]`` to ``lane[0]`` ``product_qq[22]``
Lane sums        +0.829          +0.499          ``lane[2]`` ``product_ii[1]`` to ``sum_i[24]``
Everything else  +0.806          +0.380          ``test_mode`` to ``operand_b[50]``
===============  ==============  ==============  =====================================================================

The worst path of the last class starts at ``test_mode``, which the flow's constraints leave free so that the scan
paths get repaired, and which every sign-off mode holds at 0.

2. Findings
===========

The lanes closed at placement with margin. Their product stage is +0.389 ns (5.8% of the period) and their sum
stage +0.499 ns, well above the 3% below which section 12.2 of the plan calls for moving logic or a third lane
stage (design review, SG-2). Synthesis for the faster clock gave back most of the 0.744 ns by which the period
shrank. No RTL change was made, and the grade has no patch of its own after the ECO's.

The SRAM reads were the worst class, as at 135 MHz. Their placed slack of +0.257 ns leaves little for the tree's
derate, and a reading of the read data nets showed why: the timing-driven placer had put a fifth of the read
registers up to 200 um from their pins, and had added buffers on those read data nets (run G5 of the closure
record, ``runs/17_grade150_closure.rst``, found one such read at +0.045 ns after routing). The closure therefore
puts every read register at its read data pin and holds it there while the rest is placed (the grade's
``flow/sram_reads.tcl``). The placements of G12 and of the released grade, run G14, read the same way, are in the
table below, with the worst path of G14.

===============  ==============  ==============  ======================================================================
Class            G12, 6.666 ns   G14, 6.666 ns   Worst path of G14
===============  ==============  ==============  ======================================================================
SRAM reads       +0.577          +0.575          ``coefficients`` B_DOUT[5] to ``u_coefficient_store.read_register[5]``
SRAM inputs      +2.230          +2.156          ``u_march_bist.capture_bist_wen`` to ``cap_module4`` A_BIST_WEN
Lane products    +0.484          +0.491          ``operand_a[50]`` to ``lane[2]`` ``product_ii[22]``
Lane sums        +0.554          +0.516          ``lane[0]`` ``product_iq[0]`` to ``sum_q[23]``
Everything else  +0.539          +0.539          ``u_basis_generator.xq_1[3]`` to ``square_q_2[20]``
===============  ==============  ==============  ======================================================================

With every DOUT at its register, the reads gained 0.32 ns at placement. The other classes came out 0.06 to 0.33 ns
higher. The estimates of this run also carry the cut resistance of the technology LEF (closure record, run G5), so
the two tables differ in more than the read registers.

3. Not checked
==============

The class figures rest on the placement estimate of the wires and on ideal clocks. The trial was not repeated at
other densities or with other synthesis settings.
