.. ============================================================================
.. 23_deep512_closure.rst
.. Closure runs of the 512-sample derivative
.. ============================================================================

=================================================
Run record: closure of the 512-sample derivative
=================================================

1. Runs
=======

The derivative is laid out in the outline of trial d2 (``runs/22_deep512_trials.rst``), 2,473.44 x 1,519.56 um of
core in a die of 2,513.76 x 1,572.48 um, by ``make deep-route`` and ``make deep-gds`` from its own netlist. Each run
was judged by sign-off's ``slack``, ``electrical`` and ``clocks`` groups and by the own checks of the clock tree and
the drop (``check-clock-tree`` with the deep macros' least lead of 0.35 ns, ``check-ir``, ``capture-power`` and
``bist-power``), all on the final database with its extraction. L1 ran at 4 threads, the others at the pinned 8.
Variant v1 is L2's settings with the changes listed, built in a folder of its own from the trial mechanism
(``deep512/trials/v1.tcl``) through the final stage.

=====  ==========================================================================================================
Run    Change
=====  ==========================================================================================================
L1     Trial d2's outline and flow, with the band between the two logic-column macros closed by a blockage
L2     The band's rows removed, since repair put buffers there past the blockage; the spine straps from the
       equation row up to N0 on every rail; a 6.0 um ring
v1     L2 with the TopMetal1 pairs moved 40.65 um east, clear of the halo edges, 10.0 um TopMetal2 straps with the
       west and east taps in the middle of their gaps, and the read registers' delay taken leaf by leaf
L3     L2 with 6.0 um TopMetal1 pairs 39.94 um east, clear of every halo edge by 10 um, the TopMetal2 and taps of
       v1, and no mend that takes a deep macro's lead under 0.40 ns
L4     v1's grid with each TopMetal1 strap 2.0 um wider over the capture rows, L2's read-register delay and L3's
       mend rule
L5     L2's TopMetal1 with the widening of L4, v1's TopMetal2 and taps, and a VDD strap at 1,717 um over the
       whole height
L6     L2's TopMetal1 and stacks unchanged, with the widening over the capture rows, v1's TopMetal2 and taps, and
       L3's mend rule
v2     L6 with the VDD strap at 1,717 um over R1 and R2 only
L7     L6 with a strip 20 um wide beside the east column's halo edge closed to cells once the tree stands
       (variant v3, then the derivative's own build, whose ``final.def`` is that of v3 byte for byte)
=====  ==========================================================================================================

2. Results
==========

Sign-off's slack is the worst over the modes at the slow corner (setup) and the fast corner (hold). The drop is
VDD / VSS at 1.25 times each window's own power, against 24 mV per rail. A dash marks a figure not measured.

=====  =========  ========  ========  =========  ===============  ===============  ===============================
Run    Setup ns   Hold ns   Skew ns   Least      Virus mV         Capture mV       BIST groups 1, 2, 3 mV
                                      deep lead
=====  =========  ========  ========  =========  ===============  ===============  ===============================
L1     --         --        --        --         42.10 / 22.70    --               --
L2     +0.309     +0.087    0.576     0.283      21.70 / 20.60    33.40 / 25.40    13.71 / 14.85, 15.10 / 13.70,
                                                                                   14.22 / 12.60
v1     --         --        0.657     0.193      21.00 / 21.12    25.10 / 24.44    --
L3     stopped in the tree stage
L4     stopped in the tree stage
L5     -0.438 by the flow's own timing after its last repairs; not measured further
L6     +0.386     +0.080    0.589     0.360      19.41 / 18.30    32.00 / 23.62    14.30 / 14.54, 13.63 / 13.60,
                                                                                   14.31 / 12.21
v2     stopped: its tree read 3.39 ns at the bound's reference register
L7     see the release record                    19.64 / 18.24    23.71 / 23.62    see the release record
       (drops measured on v3, the same final.def)
=====  =========  ========  ========  =========  ===============  ===============  ===============================

L1's worst virus point (42.1 mV on VDD) was a repair buffer of the operand crossbar in the band between
``cap_combined`` and the coefficient memory, where the macro grid leaves the rails without stacks of their own. The
band had a placement blockage, but the last repairs put cells there all the same, so from L2 its rows are cut out.

L2 met the virus and every BIST group, but the capture window read 33.4 mV on VDD at a clock buffer of the capture
port at the west edge of the east logic column. The TopMetal1 VDD strap at 1,697 um lay across the halo edge of the
east column there, so pdngen dropped its stacks there (on 20 rails in trial d2, whose TopMetal1 L2 shares), and
those cells were fed from the next strap 75.6 um away. The rest of N0 read up to 25.5 mV, farthest from the taps. L2's deep leads were 0.365 to 0.476 ns except
``cap_module0``: its read registers could not be delayed within the bound, the tree stage scheduled 0.339 ns, and
the last repairs, finding the routed lead 0.088 ns longer, added a buffer that took it to 0.283 ns.

v1 moved the TopMetal1 pairs clear of the halo edges and widened TopMetal2, which took the capture window to 25.1
mV with no point left at the halo edge, and the virus to 21.0 mV. It also tried delaying the read registers leaf
by leaf, earliest first, for a finer step. That tree spread its registers over 0.402 ns once extracted, the
delayed read registers became the latest sinks, and the skew reached 0.657 ns with leads down to 0.193 ns, so the
change was taken back.

L3 to L5 and v2 show how easily the tree moved. Any change that moved stacks, and with them the global route
that the tree builder and its estimates read, gave another tree: L3 (6.0 um TopMetal1 everywhere) stopped on the
tree stage's own check, its macros 0.039 ns ahead of the register mean on average, L4 (v1's grid) stopped at 0.147
ns, and L5 and v2 (a VDD strap with its own stacks) built trees whose estimated registers reached 3.0 to 3.4 ns, and
L5 ended at -0.438 ns. Changes to TopMetal1 and TopMetal2 alone move no stack, and L6, which keeps L2's stacks,
rebuilt L2's placement and tree exactly (the same ``read_delays.rpt``). L6 then met the tree, the virus and every
BIST group, and the capture window's only point over the limit was the clock buffer beside the east column's halo
edge (32.0 mV on VDD), 70 um from the nearest VDD stack of its rail, while N0 read 23.8 mV. L7 closes a 20 um
strip beside that edge to cells after the tree, which moves the few cells there without changing the tree's
shape, and the capture window then read 23.71 / 23.62 mV with its worst point in N0.

3. Not checked
==============

L1's capture window, clock tree and BIST groups were not measured, because two checks were started side by side
on the same build folder and one stopped on the other's stamp. v1's BIST groups and sign-off groups were not run.
