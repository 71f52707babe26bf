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

3. BIST run
===========

``make bist-power IR_DB=build/flow/final.odb IR_SPEF=build/flow/final.spef`` runs the BIST test on the same routed
netlist and solves the drop at the BIST's own power (scale 1.0), over the whole run and over each third of it. The
march takes the same time in each of its three macro groups, so each third holds one group; the thirds' bounds
are not the groups' exact bounds.

==========  =====================  ========  =========  =========  ==============================================
Window      ns                     Power mW  VDD mV     VSS mV     Worst point
==========  =====================  ========  =========  =========  ==============================================
Whole run   50,793 to 165,773      59.01     8.13       7.36       beside cap_module3 and cap_module2
Third 1     50,793 to 89,120       87.69     11.70      11.04      beside cap_module3 (VDD), cap_module2 (VSS)
Third 2     89,120 to 127,446      86.62     11.34      10.90      beside cap_module3 (VDD), cap_module2 (VSS)
Third 3     127,446 to 165,773     44.24     10.84      13.40      beside equation_module0, both rails
==========  =====================  ========  =========  =========  ==============================================

Every third draws less than the virus (96.04 mW). The SRAM model charges a macro for each clock edge, so in the
first two thirds all nine capture macros draw about 7.2 mW each, whether their group is enabled or not, which
makes these figures pessimistic. The whole run's power (59.01 mW) is not the mean of its thirds (72.85 mW); the
cause of that difference in the power analysis was not traced. The drop of the last third is concentrated at the BIST data registers beside
``equation_module0`` (816.0, 419.6 um): at 1.25 times that power it would be 16.8 mV, since a static drop is
linear in the currents, which is under the 24 mV limit but above the virus's worst point.

4. Hot spots, before and after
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

5. Not checked
==============

The simulation has zero delay, so glitches are not counted. SRAM power comes from the kit's typical Liberty and
enters the grid at the macros' supply pins. Current density is not judged, and the chip grid's drop ahead of the
taps is not included.
