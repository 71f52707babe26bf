.. ============================================================================
.. ir_final.rst
.. Static drop of the routed layout at 1.25 times the virus power
.. ============================================================================

================================================
IR2: static drop of the routed layout
================================================

1. Run
======

The drop check ran on the routed database of run R21, written by the flow of commit 0a20ff5 from an empty build
folder (``build/flow/final.odb``, with its nominal extraction ``final.spef``), the layout that the whole sign-off run
``full_6`` judges, with the RTL of commit 6058876::

  make check-ir IR_DB=build/flow/final.odb IR_SPEF=build/flow/final.spef THREADS=4

The virus ran on the routed netlist over 8,370 to 39,953 ns, with activity on 100% of the pins. The power at the
typical corner was 96.04 mW, scaled to 120.05 mW (1.25 times). The maps in ``doc/figures`` are those of this run.

2. Results
==========

The table gives the worst drop of each rail, fed only at its five TopMetal2 taps.

=====  ==========  ===========  =======  =====================================================
Rail   Worst mV    % of 1.2 V   Limit    Worst point
=====  ==========  ===========  =======  =====================================================
VDD    12.90       1.08         24 mV    (1575.5, 968.0), operand crossbar beside cap_module6
VSS    11.20       0.93         24 mV    (1214.1, 1084.4), basis generator beside cap_module5
=====  ==========  ===========  =======  =====================================================

No 20 um square reaches the hot-spot threshold of 18 mV on either rail. The worst points lie in the lane channel
(CB) between the capture macros, where the crossbar, basis generator and lanes draw the virus current farthest from
the taps. The layout of R18 (the routed database of commit be454b6) gave 13.53 mV on VDD and 16.85 mV on VSS in the
same check.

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

The sign-off command's own drop at the virus power (the locked 1.6%) on this layout is given by ``full_6`` in the
README.

4. Not checked
==============

The simulation has zero delay, so glitches are not counted. SRAM power comes from the kit's typical Liberty and
enters the grid at the macros' supply pins. Current density is not judged, and the chip grid's drop ahead of the
taps is not included.
