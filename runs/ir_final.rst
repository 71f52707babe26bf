.. ============================================================================
.. ir_final.rst
.. Static drop of the routed layout at 1.25 times the virus power
.. ============================================================================

================================================
IR2: static drop of the routed layout
================================================

1. Run
======

The drop check ran on the routed database of run R22, built by the flow of commit c7c09d5 (``build/flow/final.odb``,
with its nominal extraction ``final.spef``), the layout that the whole sign-off run ``full_7`` judges::

  make check-ir IR_DB=build/flow/final.odb IR_SPEF=build/flow/final.spef THREADS=4

The virus ran on the routed netlist over 8,370 to 39,953 ns, with activity on 100% of the pins. The SRAM clock-pin
energy is counted from the dump by the state of each macro's enables at every clock edge (``scripts/macro_power.py``),
since the timer alone weighs it by the product of the enables' shares of time. The power at the typical corner was
101.98 mW (96.55 mW by the timer alone), scaled to 127.48 mW (1.25 times). The maps in ``doc/figures`` are those of
this run.

2. Results
==========

The table gives the worst drop of each rail, fed only at its five TopMetal2 taps, at 1.25 times the virus power.

=====  ==========  ===========  =======  =====================================================
Rail   Worst mV    % of 1.2 V   Limit    Worst point
=====  ==========  ===========  =======  =====================================================
VDD    13.50       1.13         24 mV    (671.5, 605.0), capture store beside cap_module3
VSS    13.70       1.14         24 mV    (676.3, 608.3), capture store beside cap_module3
=====  ==========  ===========  =======  =====================================================

No 20 um square reaches the hot-spot threshold of 18 mV on either rail. The same check on layout R21 gave 12.90 mV
(VDD) and 11.20 mV (VSS) at 96.04 mW by the timer alone, and 13.30 and 11.61 mV once the macros' clock-pin energy
was counted from the dump (101.47 mW). R22 differs from R21 by the gating of the BIST enables, which moves the
placement, and its worst points are at the west capture column's read registers.

3. Power method
===============

``make check-power-method`` holds the power analysis to a known answer: a window must draw the mean of its two
halves. With the clock-pin energy from the dump, the virus window gives 101.981 mW against a mean of 101.981 mW,
and the whole BIST run 61.549 mW against 61.553 mW (-0.01%). The timer's own figure gives 40.630 mW for the whole
BIST run against a mean of 45.592 mW over its halves (-12.2%), and ``make check-power-method-bad`` sees that fail.
On layout R21 the same miss was 59.01 against 65.99 mW: that was the cause of the whole run's power not being the
mean of its thirds.

4. BIST run
===========

``make bist-power IR_DB=build/flow/final.odb IR_SPEF=build/flow/final.spef`` runs the BIST test on the same routed
netlist, under the wrapper bench that prints each macro group's window from the macros' BIST_EN pins, and solves the
drop at the BIST's own power (scale 1.0), over the whole run and over each group's window (design review, DR-14).

==========  =====================  ========  ========  =========  =========  ====================================
Window      ns                     Power mW  Timer mW  VDD mV     VSS mV     Worst point
==========  =====================  ========  ========  =========  =========  ====================================
Whole run   51,073 to 166,053      61.55     40.63     10.12      9.27       BIST buffers beside cap_module3
Group 1     51,103 to 89,087       65.19     59.71     12.80      11.60      BIST buffers beside cap_module3
Group 2     89,116 to 127,100      69.52     63.30     13.02      11.90      BIST buffers beside cap_module3
Group 3     127,130 to 165,113     51.19     45.09     13.61      14.10      BIST buffers beside equation_module0
Virus       8,370 to 39,953        101.98    96.55     10.80      10.96      capture store beside cap_module3
==========  =====================  ========  ========  =========  =========  ====================================

The virus row gives the drop at the virus's own power (the 1.25 times figures divided by 1.25, since a static drop
is linear in the currents). Every group draws less than the virus, the largest 68% of it. The idle check of the
same target passes: in each group's window every macro outside the group takes no clock-pin energy, and a capture
macro of the other capture group draws 1.0 mW from its toggling BIST address and data pins (0.25 mW for
``cap_combined``) against 7.8 to 8.6 mW for a running macro. On layout R21, before the BIST enables were gated at
each macro, those macros took 7.6 mW each of clock-pin energy, and groups 1 and 2 drew 99.70 and 99.99 mW against
101.47 mW for the virus.

The BIST's worst drop lies above the virus's: the march's data buffers switch 64-bit words every cycle at one place.
At 1.25 times its power the worst group would reach 17.6 mV on VSS beside ``equation_module0``, under the 24 mV
limit and the 18 mV hot-spot threshold, which the specification sets at the virus load.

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

The sign-off command's own drop at the virus power (the locked 1.6%) on this layout is given by ``full_7`` in the
README.

6. Not checked
==============

The simulation has zero delay, so glitches are not counted. SRAM power comes from the kit's typical Liberty and
enters the grid at the macros' supply pins. The energy of the macros' other input pins is the timer's, which still
weighs its conditions by pin shares; it is under 1.1 mW a macro. Current density is not judged, and the chip grid's drop ahead of the
taps is not included.
