.. ============================================================================
.. ir_final.rst
.. Static drop of the routed layout at 1.25 times the virus power
.. ============================================================================

================================================
IR2: static drop of the routed layout
================================================

1. Run
======

The drop check ran on the routed database of run R24, built by the flow of commit d918889 (``build/flow/final.odb``,
with its nominal extraction ``final.spef``), the layout that the whole sign-off run ``full_9`` judges. It carries
the spare cells, the local tie cells and the decap cells of that flow, and every one of them draws its leakage::

  make check-ir IR_DB=build/flow/final.odb IR_SPEF=build/flow/final.spef THREADS=4

The virus ran on the routed netlist over 8,370 to 39,953 ns, with activity on 100% of the pins. The SRAM clock-pin
energy is counted from the dump by the state of each macro's enables at every clock edge (``scripts/macro_power.py``),
since the timer alone weighs it by the product of the enables' shares of time. The power at the typical corner was
103.30 mW (97.87 mW by the timer alone), scaled to 129.12 mW (1.25 times). The maps in ``doc/figures`` are those of
this run.

The drop solver prints the power it placed to three figures only (129.00 mW here, and 127.00 mW of 127.48 mW on
R22). The check therefore also sums the power of every instance that the solver lists on each rail's pins: all
162,628 instances are on both rails, with 129.12 mW, so none is off the grid. ``make check-ir-grid-bad`` takes one
cell out of the VDD table and sees the check fail.

2. Results
==========

The table gives the worst drop of each rail, fed only at its five TopMetal2 taps, at 1.25 times the virus power.

=====  ==========  ===========  =======  =====================================================
Rail   Worst mV    % of 1.2 V   Limit    Worst point
=====  ==========  ===========  =======  =====================================================
VDD    13.00       1.08         24 mV    (1150.3, 611.9), ``clk`` tree beside cap_module7
VSS    13.30       1.11         24 mV    (2112.7, 252.9), lane 2, east logic column
=====  ==========  ===========  =======  =====================================================

No 20 um square reaches the hot-spot threshold of 18 mV on either rail. On layout R22 the same check gave 13.50 mV
(VDD) and 13.70 mV (VSS) at 101.98 mW, with its worst points at the west capture column's read registers. R24 draws
1.3% more, from the spare, tie and decap cells' leakage and a new placement, and its worst points moved.

3. Power method
===============

``make check-power-method`` holds the power analysis to a known answer: a window must draw the mean of its two
halves. On R24, with the clock-pin energy from the dump, the virus window gives 103.297 mW against a mean of
103.297 mW, and the whole BIST run 62.101 mW against 62.105 mW (-0.01%). The timer's own figure gives 41.182 mW for
the whole BIST run against a mean of 46.144 mW over its halves (-12.05%), and ``make check-power-method-bad`` sees
that fail, as it did on R22 (-12.2%).

4. BIST run
===========

``make bist-power IR_DB=build/flow/final.odb IR_SPEF=build/flow/final.spef`` runs the BIST test on the same routed
netlist, under the wrapper bench that prints each macro group's window from the macros' BIST_EN pins, and solves the
drop at the BIST's own power (scale 1.0), over the whole run and over each group's window (design review, DR-14).

==========  =====================  ========  ========  =========  =========  ====================================
Window      ns                     Power mW  Timer mW  VDD mV     VSS mV     Worst point
==========  =====================  ========  ========  =========  =========  ====================================
Whole run   51,073 to 166,053      62.10     41.18     7.83       8.24       buffers beside cap_module3
Group 1     51,103 to 89,087       65.72     60.24     9.26       10.02      buffers beside cap_module3
Group 2     89,116 to 127,100      70.05     63.83     9.51       10.30      buffers beside cap_module3
Group 3     127,130 to 165,113     51.79     45.69     11.92      11.40      BIST buffers beside equation_module0
Virus       8,370 to 39,953        103.30    97.87     10.40      10.64      ``clk`` tree beside cap_module7
==========  =====================  ========  ========  =========  =========  ====================================

The virus row gives the drop at the virus's own power (the 1.25 times figures divided by 1.25, since a static drop
is linear in the currents). Every group draws less than the virus, the largest 68% of it. The idle check of the
same target passes: in each group's window every macro outside the group takes no clock-pin energy, and a capture
macro of the other capture group draws 1.0 mW from its toggling BIST address and data pins, against 7.6 to 8.6 mW
for a running macro. R22 gave 65.19, 69.52 and 51.19 mW for the groups, with the worst drop 14.10 mV on VSS in
group 3.

The BIST's worst drop lies above the virus's at the virus power: the march's data buffers switch 64-bit words every
cycle at one place. At 1.25 times its power the worst group would reach 14.9 mV on VDD beside ``equation_module0``,
under the 24 mV limit and the 18 mV hot-spot threshold, which the specification sets at the virus load.

5. Hot spots, before and after
==============================

The one hot spot found so far is listed below with its figures before and after its fix.

====  ====================================  =============  ==============  ===========================================
Spot  Place                                 Before         After           Fix
====  ====================================  =============  ==============  ===========================================
H1    lane 0 clock gate, CB channel         VSS 23.73 mV   VSS 9.49 mV     clock tree: the gate drives one buffer in
      (placed database, IR1)                (placed)       (after tree)    place of every lane register; no spot of
                                                                           18 mV or more on the routed layout
====  ====================================  =============  ==============  ===========================================

The sign-off command's own drop at the virus power (the locked 1.6%) on this layout is given by ``full_9`` in the
README.

6. Not checked
==============

The simulation has zero delay, so glitches are not counted. SRAM power comes from the kit's typical Liberty and
enters the grid at the macros' supply pins. The energy of the macros' other input pins is the timer's, which still
weighs its conditions by pin shares; it is under 1.1 mW a macro. Current density is not judged, and the chip grid's drop ahead of the
taps is not included.
