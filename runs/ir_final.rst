.. ============================================================================
.. ir_final.rst
.. Static drop of the routed layout at 1.25 times the virus power
.. ============================================================================

================================================
IR2: static drop of the routed layout
================================================

1. Run
======

The drop check ran on the routed database written at 07:32 by the flow of commit be454b6 (``build/flow/final.odb``,
with its extracted ``final.spef``), the layout that the whole sign-off run ``full_3`` judges, with the RTL of commit
6058876::

  make check-ir IR_DB=build/flow/final.odb IR_SPEF=build/flow/final.spef THREADS=4

The virus ran on the routed netlist over 8,370 to 39,153 ns (4,154 clk cycles), with activity on 100% of the pins.
The power at the typical corner was 98.69 mW, scaled to 123.36 mW (1.25 times). The maps in ``doc/figures`` are
those of this run.

2. Results
==========

The table gives the worst drop of each rail, fed only at its five TopMetal2 taps.

=====  ==========  ===========  =======  =====================================================
Rail   Worst mV    % of 1.2 V   Limit    Worst point
=====  ==========  ===========  =======  =====================================================
VDD    13.53       1.13         24 mV    (1740.0, 900.1), operand crossbar beside cap_module6
VSS    16.85       1.40         24 mV    (1744.0, 903.7), operand crossbar beside cap_module6
=====  ==========  ===========  =======  =====================================================

No 20 um square reaches the hot-spot threshold of 18 mV on either rail. The worst points lie in the lane channel
(CB) under cap_module6, where the crossbar, basis generator and lanes draw the virus current farthest from the
taps, as the requirements foresaw.

3. Hot spots, before and after
==============================

The one hot spot found so far is listed below with its figures before and after its fix.

====  ====================================  =============  ==============  ===========================================
Spot  Place                                 Before         After           Fix
====  ====================================  =============  ==============  ===========================================
H1    lane 0 clock gate, CB channel         VSS 23.73 mV   VSS 9.49 mV     clock tree: the gate drives one buffer in
      (placed database, IR1)                (placed)       (after tree)    place of every lane register; no spot of
                                                                           18 mV or more on the routed layout
====  ====================================  =============  ==============  ===========================================

The sign-off command's own drop at the virus power (the locked 1.6%) was 8.0 mV, 0.67%, in run ``full_2`` on the
layout before this one.

4. Not checked
==============

The simulation has zero delay, so glitches are not counted. SRAM power comes from the kit's typical Liberty and
enters the grid at the macros' supply pins. Current density is not judged, and the chip grid's drop ahead of the
taps is not included.
