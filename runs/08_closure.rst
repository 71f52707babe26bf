.. ============================================================================
.. 08_closure.rst
.. Record of runs R19 to R21: the last setup misses of the routed layout
.. ============================================================================

======================================================
R19 to R21: the last setup misses of the routed layout
======================================================

1. Starting point
=================

Run R18 (commit be454b6) missed setup at sign-off by 0.013 ns on one path, from the basis generator's
``valid_line[6]`` to the crossbar register ``operand_a[57]``, in the modes ``func`` and ``bist``. The flow of R18
was rebuilt from an empty build folder at commit a25d802, whose flow files are those of be454b6. Its last repairs
report, ``build/flow/reports/eco.rpt``::

  step                            setup_wns   hold_wns electrical    antenna      cells
  routed                             -6.048     -0.048          0          1     153557
  repaired                           -6.048      0.061          0          0     154319

and the worst paths of its final report, ``build/flow/reports/final_setup_slow.rpt``::

  scan_out[7] (output)                   -0.590    5.458   -6.048 (VIOLATED)
  scan_out[6] (output)                    5.855    6.687   -0.832 (VIOLATED)
  scan_out[4] (output)                    5.855    6.538   -0.683 (VIOLATED)
  ...
  u_operand_crossbar.operand_a[70]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.205    8.019    0.187 (MET)

2. Diagnosis
============

Every failing path of the flow starts at the port ``test_mode`` and ends at a ``scan_out`` port through the scan
output gate that ``test_mode`` opens. The flow constraints leave ``test_mode`` free, so that its net gets a buffer
tree, and budget it as an input of ``clk`` (40% of the period) while each ``scan_out`` port has an output budget of
its own. The two budgets together exceed the period, and ``scan_out[7]``, a ``pclk`` port, is also caught by the
crossing's maximum delay. No mode has such a path: ``test_mode`` is a static pin, held by case analysis at 0 in
``func`` and ``bist`` and at 1 in ``shift``. The last repairs worked on these paths first and did not reach the
crossbar path, which the flow read at +0.187 ns, above the 0.15 ns margin of the repairs, while sign-off read it at
-0.013 ns with its 1.12 times the nominal capacitance.

3. Fix
======

- The flow constraints take the paths from ``test_mode`` to ``scan_out`` out of timing, with the reason written
  beside the line (commit 6fced84). The chains' own paths through the same gates stay timed. The testbench fails any
  run in which ``test_mode`` changes, and was seen to fail with ``+bad_static_pin`` (commit 5ef2ba4).
- The last repairs keep 0.30 ns of setup slack on the flow's extraction instead of 0.15 ns, from the gap of 0.20 ns
  between the flow and sign-off on the crossbar path of R18.

4. R19
======

The layout of commit 6fced84, from an empty build folder (``make gds`` at 8 threads, 66 s)::

  step                            setup_wns   hold_wns electrical    antenna      cells
  routed                              0.168     -0.021          0          0     153811
  repaired                            0.420      0.065          0          0     153992
  router violations                       0

The final report reads setup +0.420 ns and hold +0.093 ns, with 43,640 cells, 110,339 fill cells and
720,509 um2 of cell area. The global route of the routing stage ends with no overflow, and the detailed router and
the antenna check find nothing.

Sign-off's slack, electrical and clock groups on this layout (``signoff run --only slack,electrical,clocks``, out
folder ``s1``)::

  PASS  electrical   28 of 28 items passed, 67 s
  PASS  clocks       24 of 24 items passed, 175 s
  figures: period_ns=7.41 setup_slack_ns=0.37829 hold_slack_ns=0.1026

Its slack group failed only on the two pending rows of the crossbar path, which no longer fail, and those rows were
removed. The whole sign-off run of this layout (``full_4``) ends in SIGNOFF OPEN, with the update-length goal the
only open item, as ``07_signoff.rst`` records.

The project's own checks on the final database of R19:

================================  ======================  =====================
Check                             Slow corner             Fast corner
================================  ======================  =====================
clk insertion delay               1.849 ns                0.805 ns
clk skew, registers and macros    0.403 ns                0.176 ns
Skew among registers              0.190 ns                0.070 ns
Macro clock pins from the mean    -0.284 ns               -0.126 ns
================================  ======================  =====================

The static drop at 1.25 times the virus power (120.2 mW solved) is 15.20 mV on VDD and 13.63 mV on VSS against the
limit of 24 mV, with no 20 um square at 18 mV or more (``make check-ir``). The scan shift simulation passes on all
eight chains (715 or 716 flops each), and the four-state reset simulation passes on the RTL, the synthesized and the
final netlists.

5. R20: the frozen outline
==========================

Sign-off's figures of ``full_4`` give a die of 3.5901 mm2 against the 3.5916 mm2 frozen with the RTL (specification,
section 13). The flow constraints of commit 6fced84 gave a netlist 0.1% smaller (598,801 um2 of cells), and the
floorplan, which sized the core from the utilization rule, drew it one site narrower: 2,259.36 um against the frozen
2,260.32 um. From commit 189b288 the floorplan takes the frozen core, checks it against the site grid and reports
the rule's own size beside it. The die is again 2,300.64 x 1,561.14 um at 51.9% utilization.

The flow read this layout at +0.487 ns of setup, but the whole sign-off run ``full_5`` failed its slack group::

  FAIL  slack        43 of 45 items passed, 81 s
        fail setup/func/slow_1p08V_125C: -0.05874 ns (at least 0), u_capture_store.combined_read_data[27]$_DFF_P_/Q
        to u_march_bist.fail[8]$_DFFE_PP_/D; 1 of 13334 endpoints miss, by 0.05874 ns in all

The path in sign-off's report (``timing/func/slow_1p08V_125C/setup.rpt``) is made of minimum-size cells on long
wires::

  Fanout       Cap      Slew     Delay      Time   Description
       4   233.4994    1.2049    1.1954    3.0028 v u_capture_store.combined_read_data[27]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       1    67.6039    1.2286    1.0213    5.3921 v u_march_bist._2849_/Y (sg13g2_nand4_1)
       1    81.1154    1.3352    1.5759    6.9680 ^ u_march_bist._2850_/Y (sg13g2_o21ai_1)
       1   127.1780    0.9055    1.2715    8.2395 v u_march_bist._2851_/Y (sg13g2_inv_1)

Each of these delays grows almost in step with the load, so sign-off's slow corner, which takes the nominal
capacitance times 1.12 (its note on the corners: "IHP_rcx_patterns.rules is nominal only: max and min RC are its
capacitance times 1.12 and 0.88"), reads the path some 0.55 ns slower than the flow did on nominal wires. A fixed
margin on nominal wires cannot cover such paths. ``full_5`` was stopped during DRC, after LVS had passed, since the
next layout replaced it.

6. R21: repairs at max and min RC
=================================

From commit 0a20ff5 the last repairs and the final report read each corner's copy of the extraction, its
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one (``flow/scale_spef.py``), and the setup
margin of the last repairs is 0.15 ns on those corners. The script stops on a line of a capacitance section that it
does not know, which a malformed entry was seen to do. The last repairs report::

  step                            setup_wns   hold_wns electrical    antenna      cells
  routed                             -0.065     -0.046          0          0     153165
  repaired                            0.323      0.068          0          0     153577
  router violations                       0

The routed figure is that of the detailed route before these repairs, not of R20's final database, so it is not
compared with ``full_5``. The final report reads setup +0.323 ns and hold +0.098 ns, with 43,550 cells, 110,014 fill
cells and 722,939 um2 of cell area.
Sign-off's slack, electrical and clock groups (out folder ``s2``)::

  PASS  electrical   28 of 28 items passed, 65 s
  PASS  slack        45 of 45 items passed, 65 s
  PASS  clocks       24 of 24 items passed, 173 s
  figures: period_ns=7.41 setup_slack_ns=0.2906 hold_slack_ns=0.057417

The flow's setup figure is 32 ps above sign-off's and its hold figure 41 ps above it. The own clock check on this
database, at max RC at the slow corner and min RC at the fast one (``make check-clock-tree`` with
``CLOCK_SPEF=build/flow/final_%.spef``), gives an insertion delay of 1.767 ns and 0.761 ns, a skew of 0.478 ns and
0.195 ns (0.168 ns and 0.089 ns among the registers), and macro clock pins 0.288 ns and 0.110 ns ahead of the
register mean; on the nominal extraction the figures were 1.690 ns and 0.798 ns, 0.451 ns and 0.208 ns. The whole
sign-off run of R21 is recorded in ``07_signoff.rst``, and the project's own checks on it in ``ir_final.rst`` and
the README.
