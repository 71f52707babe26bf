.. ============================================================================
.. ir_deep512.rst
.. Drop record of the 512-sample derivative
.. ============================================================================

===============================================
Run record: drop of the 512-sample derivative
===============================================

1. Windows
==========

The derivative is judged on three kinds of full-rate window, each solved by ``scripts/ir_map.tcl`` at 1.25 times
its own power with the LEF's via resistance and the five taps a rail at the heights of CB and CH2 and the middle of
the south edge, against 24 mV per rail (specification, section 14.7):

- the virus window, nine combiner passes (4,608 cycles) from the first, which the bench prints (design review,
  DC-1);
- the capture window, the 512 cycles in which every capture memory is written (DC-5), from the bench's FIGURE lines,
  checked against the write edges in the dump by ``scripts/capture_window.py``;
- the window of each BIST group, from the BIST wrapper bench.

The power comes from the gate netlist's own activity, with each SRAM clock edge counted by the state of the macro's
enables (``runs/09_macro_power.rst``).

2. Runs
=======

The trials' drops were solved on their placed databases (``runs/22_deep512_trials.rst``), and those of the closure
runs on the final database with its extraction (``runs/23_deep512_closure.rst``). The table below gives the worst
drop per rail, VDD / VSS in mV.

==========  ================  ================  ================  ================  ================
Run         Virus             Capture           BIST group 1      BIST group 2      BIST group 3
==========  ================  ================  ================  ================  ================
d2 placed   42.20 / 23.90     27.10 / 28.80     16.20 / 15.54     15.43 / 15.24     12.10 / 10.70
L1          42.10 / 22.70     --                --                --                --
L2          21.70 / 20.60     33.40 / 25.40     13.71 / 14.85     15.10 / 13.70     14.22 / 12.60
v1          21.00 / 21.12     25.10 / 24.44     --                --                --
L6          19.41 / 18.30     32.00 / 23.62     14.30 / 14.54     13.63 / 13.60     14.31 / 12.21
L7          19.64 / 18.24     23.71 / 23.62     see section 3     see section 3     see section 3
==========  ================  ================  ================  ================  ================

Three causes were found and fixed, none by a stack in a read-register row (DC-3):

- Rails without stacks. The band between ``cap_combined`` and the coefficient memory lies under the macro grid,
  whose rails have no stacks of their own, and the repair buffers that landed there read 91.4 mV (d2's first pass)
  and 42.1 mV (L1). The band's rows are cut out from L2. The grid's VDD strap beside the east column lies across
  its halo edge, where pdngen drops its stacks, and a clock buffer of the capture port there read 33.4 mV (L2) and
  32.0 mV (L6). L7 closes a 20 um strip beside that edge to cells after the tree.
- N0, the channel farthest from the taps. The capture window loads it with the capture port's pin and write stages
  and R1's read registers (about 26 mW in 0.15 mm2 in L6). The ring was widened to 6.0 um, TopMetal2 to 10.0 um, and
  each TopMetal1 strap by 2.0 um over the capture rows, and the spine straps run from the equation row to N0. N0's
  worst point went from 25.5 mV (L2) to 23.7 mV (L7).
- The lanes' clock gates on placed databases. Before the tree each drives all of its lane's registers, which gave
  the placed trials their virus points of 41 to 61 mV. On the final databases the virus's worst point is below
  20 mV.

The maps of the capture window on VDD before and after the last fix are shown below, L2 first, then L6 and the
release layout's in ``doc/figures/deep512``.

.. image:: ../doc/figures/deep512/l2_capture_vdd.png
   :width: 640

.. image:: ../doc/figures/deep512/l6_capture_vdd.png
   :width: 640

.. image:: ../doc/figures/deep512/capture_vdd.png
   :width: 640

3. Release layout
=================

The own checks of the release layout are those of ``make deep-checks``; their drop figures are listed in the
release record (``runs/24_release_1_5.rst``).

4. Not checked
==============

Dynamic drop was not analysed. The capture window keeps 0.29 mV of margin on VDD and 0.38 mV on VSS at 1.25 times
its power, less than the 1.8 to 2.2 mV by which closure runs of 1.4 differed (design review, DC-3).
