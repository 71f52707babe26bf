.. ============================================================================
.. 01_first_synthesis.rst
.. First synthesis of the full RTL, cells by unit
.. ============================================================================

==========================================
R1: first synthesis and placement, by unit
==========================================

1. Result
=========

The full RTL was synthesized at the slow corner (1.08 V, 125 C) against the
flow constraints, with every register kept under its own name, and placed
through repair and detailed placement. With four lanes the netlist held
37,620 cells and 13 macros, 18% above the planned 32,000 cells. Each lane
costs about 3,590 cells and 45,700 um2, so three lanes bring the block to
about 33,000 cells. The lane count was set to three after this run
(commit 20cc854), and R7 confirms the figure.

The table below gives the cells and cell area of each unit, from
``build/flow/synth/cells_by_unit.rpt`` (macro area aside).

========================  ================  ==============  ================  ==============
Unit                      Cells, 4 lanes    Area um2, 4     Cells, 3 lanes    Area um2, 3
========================  ================  ==============  ================  ==============
u_capture_port            3,599             99,623          3,610             99,641
u_basis_generator         6,689             93,120          6,635             91,462
lane (each, mean)         3,590             45,697          3,517             44,721
u_operand_crossbar        3,949             53,862          3,132             44,407
u_capture_store           1,483             39,287          1,475             39,057
u_march_bist              1,995             30,843          2,096             30,776
u_coefficient_link        1,645             29,867          1,668             30,027
u_equation_store          864               20,561          779               19,605
u_pass_sequencer          888               11,347          769               9,948
u_engine_registers        746               11,344          787               11,463
u_domain_bridge           421               8,604           423               8,569
u_coefficient_store       255               5,859           261               5,866
u_apb_registers           160               3,074           161               3,075
top and synchronizers     565               4,892           707               5,149
**Total**                 **37,620**        **595,071**     **33,055**        **533,210**
========================  ================  ==============  ================  ==============

The four-lane figures come from the synthesis at commit d20085e, and the
three-lane ones from R7 and R8, whose netlists are the same. Synthesis estimated the clk period
as met with 0.13 ns to spare at three lanes.

2. Scan area
============

The swap to scan flops adds 14.5 um2 to each of the 5,704 flops of the
three-lane netlist (``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``), so the scan
netlist holds 616,005 um2 of cells. The floorplan is sized from that figure.

3. Placement
============

R1 placed the four-lane netlist with a setup WNS of +0.318 ns and no failing
endpoint, in 764,260 um2 of cells after port buffers and repair. Hold shows
-0.693 ns at the SRAM data inputs, which the clock tree and the early macro
clocks of the plan address.

4. Not checked
==============

Cells were counted by the unit path of each name. Logic that synthesis shares
across a unit border is counted in one of the units only.
