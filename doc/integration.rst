.. ============================================================================
.. integration.rst
.. Notes for placing dpd_adapt in the chip
.. ============================================================================

=============================
dpd_adapt: integration notes
=============================

1. Block
========

``dpd_adapt`` is a flat hard block in IHP SG13G2 with 13 SRAM macros of the kit. It takes the 544-bit capture bus
and the trigger from the amplifier controller on its north edge, sends coefficient sets to the forward path on the
same edge, and is controlled by station firmware over APB on its west edge. Supply enters at TopMetal2 taps on the
south, east and west edges. The function, number formats and floorplan are given in the specification, and every
port, register and protocol rule in the interface specification. These notes collect what the chip needs to place,
connect, time, power and test the block. They describe release 1.2, which is the routed layout of run R24
(release 1.1) with change request CR-1 wired in metal from spare cells (specification, section 13). The ECO adds,
removes, moves and resizes no cell and changes only Metal1 to Metal4 and the vias between them. The figures below
come from the runs of R24 where a section does not name the ECO database. Sections 11, 12 and 14 give what differs
in the products of releases 1.3, 1.4 and 1.5.

2. Pins
=======

The outline is a rectangle of about 3:2 with the long edge north. Every wide interface is on the north edge in the
order of the neighboring blocks, listed below from west to east.

=========================================  ============================================================
Pins, west to east                         Interface
=========================================  ============================================================
``cap_data[0]`` to ``cap_data[255]``       modules 0 to 3, over the west macro column
``cap_data[256]`` to ``cap_data[511]``     modules 4 to 7, over the east macro column
``cap_data[512]`` to ``cap_data[543]``     combined output, over the east logic column
``cap_valid``, ``cap_trigger``             capture qualifier and trigger
``coef_data[0]`` to ``coef_data[31]``      coefficient link data
``coef_valid``, ``coef_first``,            coefficient link framing and flow control
``coef_last``, ``coef_ready``
=========================================  ============================================================

Within each module's 64 bits the order is drive then output, I then Q, least significant bit first, so module m
occupies ``cap_data[64m]`` to ``cap_data[64m+63]`` (interface specification, section 2). ``coef_first`` was added
to the link after its first plan (the design review, SR-4). It marks word 0 of a set, lies between ``coef_valid``
and ``coef_last``, and has the link's output budget.

The west edge carries the other pins, grouped from north to south at the heights of two logic channels. The test
pins sit with the clock in the lane channel, the middle of the logic, because their nets reach every part of the
block.

========================  ======================================================================================
Channel                   Pins, north to south
========================  ======================================================================================
CB (lane channel)         ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``,
                          ``scan_out[0]`` to ``scan_out[7]``
CH2 (bridge channel)      ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[0]`` to
                          ``paddr[15]``, ``pwdata[0]`` to ``pwdata[31]``, ``prdata[0]`` to ``prdata[31]``,
                          ``pready``, ``pslverr``
========================  ======================================================================================

North pins are on Metal4 and west pins on Metal3, the west pins at a pitch of 2.1 um. The south edge carries only
supply taps. Signals inside the block use Metal1 to Metal5 and the grid uses Metal5, TopMetal1 and TopMetal2, so no
chip wire may cross the block.

3. Port budgets
===============

Each port is timed against the clock listed below. A budget is the share of the period taken outside the block,
counted from the mean arrival of that clock at the block's own registers. The Liberty model of the block carries
the insertion delay of its clock tree (at most 3.0 ns), so the chip balances its clock to the block's registers
through that model and not to the clock pin.

=========================================  ======  ===============================================
Ports                                      Clock   Budget outside the block (``func`` and ``bist``)
=========================================  ======  ===============================================
``cap_data``, ``cap_valid``,               clk     input delay 3.3 ns
``cap_trigger``
``coef_data``, ``coef_valid``,             clk     output delay 3.7 ns
``coef_first``, ``coef_last``
``coef_ready``                             clk     input delay 3.7 ns
``paddr``, ``psel``, ``penable``,          pclk    input delay 8 ns
``pwrite``, ``pwdata``
``prdata``, ``pready``, ``pslverr``        pclk    output delay 8 ns
``scan_in``, ``scan_out[6:0]``             clk     40% of the period
``scan_out[7]``                            pclk    40% of the period
=========================================  ======  ===============================================

In the ``shift`` mode every port takes 40% of the 40 ns period. Every input is characterized with an
``sg13g2_buf_4`` driver and every output with a 20 fF load. The capture inputs go straight to pin registers under
their pins, and the link outputs come straight from registers at their pins, so the chip's share of these paths is
all wire and its own registers. In release 1.2, ``cap_trigger`` also reaches the registers ``trigger_low`` and
``trigger_edge``, which take it from the pin register's D net behind that register's hold cells, so its budget
is unchanged.

4. Clocks and resets
====================

Two clocks enter the block. Neither is divided or generated inside it.

=======  =========  ========================================  =========================================
Clock    Period     Relation                                  Domain
=======  =========  ========================================  =========================================
clk      7.41 ns    asynchronous to ``pclk`` in function      capture, update, link, BIST
pclk     20 ns      asynchronous to ``clk`` in function       APB slave, coefficient write port
=======  =========  ========================================  =========================================

The targets inside the block are a skew of 0.6 ns and an insertion delay of 3.0 ns on ``clk``. The specification
sets no target on ``pclk``. The table gives both trees of the routed block of run R24 (``make check-clock-tree`` on
the final database), at max RC at the slow corner and min RC at the fast one. Skew is taken over the registers and
the macro clock pins, which the tree clocks early on purpose (the design review, DR-12); ``pclk`` has one, port A of
the coefficient memory.

=====================================  ================  ================  ================  ================
Figure                                 clk, slow         clk, fast         pclk, slow        pclk, fast
=====================================  ================  ================  ================  ================
Register clock pins                    5,595             5,595             131               131
Macro clock pins                       27                27                1                 1
Insertion delay                        2.343 ns          0.998 ns          0.838 ns          0.352 ns
Skew                                   0.459 ns          0.208 ns          0.322 ns          0.134 ns
Skew among the registers               0.199 ns          0.103 ns          0.013 ns          0.003 ns
Macro pins against the register mean   -0.293 ns         -0.120 ns         -0.314 ns         -0.132 ns
=====================================  ================  ================  ================  ================

In release 1.2 the three registers of CR-1 join three ungated ``clk`` leaves (``clknet_leaf_240_clk``,
``clknet_leaf_239_clk`` and ``clknet_leaf_249_clk``), each of which then drives 7 sinks against the limit of 8. At
the fast corner their latest clock arrival is 0.988 to 0.995 ns, against 0.987 ns at the trigger's pin register.
``make check-clock-tree`` on the ECO database measures the trees of 1.2.

In ``shift`` both clock pins must be driven from one tester source at 25 MHz, because the two trees are then timed
against each other.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active low and may be asserted
and released at any time, independently and in any order. Each pin is synchronized at both edges, so a reset takes
effect two to three cycles of its own clock after the pin falls and ends two to three cycles after it rises. The
clock of a domain must run while its reset is asserted, or the reset never reaches the registers. A pulse shorter
than one cycle of the clock may be missed, so the chip holds each reset for at least three cycles of its clock. The
reset wires are timed to one ``clk`` period from the pin to the first synchronizer flop. What a reset of one domain
alone does is stated in the interface specification, section 6.

5. Protocols
============

The capture bus is valid-only. A cycle with ``cap_valid`` high carries one sample of all 17 streams, and a capture
starts at the first rising edge of ``cap_trigger`` after the firmware has armed it. A trigger that is already high
when the ARM takes effect starts nothing, so the chip may drive ``cap_trigger`` as a gate that stays high for a
whole RF pulse. Blocks of releases 1.0 and 1.1 start on the level instead. Every sample is written into the
block's memories a fixed number of cycles after its pins, identically for all 17 streams, so the drive-to-output
alignment that the firmware calibrates is the alignment at the pins. The rules are in the interface
specification, section 2.

The coefficient link is a valid/ready stream on ``clk``. A set is 80 words, with ``coef_first`` on word 0 and
``coef_last`` on word 79. The forward path must restart its word count at every word with ``coef_first`` high, and
discard a partial set, because a reset of this block abandons a set in mid-stream and a reset of the forward path
can fall anywhere in a set. ``coef_ready`` may be low for any number of cycles without loss. The rules are in the
interface specification, section 3.

The APB slave follows APB3 with a 16-bit byte address and 32-bit data. Addresses served by the ``clk`` domain insert
wait states, and refused transfers complete with ``pslverr``. The address map, registers and refusal rules are in
the interface specification, section 4.

6. Power
========

Each rail has five TopMetal2 taps from the chip grid: two on the west edge and two on the east edge at the heights
of the pin channel (N0) and the lane channel (CB), and one in the middle of the south edge. VDD and VSS taps stand
side by side, and the north edge has none, because the chip routes the buses there. The chip must connect every
tap, because the block's grid is designed to be fed at all five taps of each rail. The centres of the taps, each
10 um wide, are listed below in um from the die origin, as the routed layout of the RTL of commit 6c8cc38 holds them
(die 2,300.64 x 1,561.14 um). The south VDD tap is 6.46 um deep, because it ends with the metal that steps under the
core ring, and the others are 10 um deep.

======  =================  =================  =================  =================  =================
Rail    West, N0           West, CB           East, N0           East, CB           South
======  =================  =================  =================  =================  =================
VDD     5.00, 1428.36      5.00, 974.76       2295.64, 1428.36   2295.64, 974.76    1124.66, 3.23
VSS     5.00, 1443.36      5.00, 989.76       2295.64, 1443.36   2295.64, 989.76    1139.66, 5.00
======  =================  =================  =================  =================  =================

The block's own limit is a static drop of 2% (24 mV) per rail at 1.25 times the power of its power-virus load,
measured from the taps to the cells. The drops of the chip grid and of the block add, so the chip's budget for the
path from its supply to the block's cells must leave the block its 24 mV. The chip grid may therefore drop at most
its total budget less 24 mV at the taps, with this block drawing its virus current.

The figures below come from the routed block of run R24 (``runs/12_spares_decap.rst``), at the typical corner with
the activity of the power-virus run on the routed netlist. Release 1.2 adds no cell and changes 48 nets, and
``make check-ir`` on the ECO database measures its drop. Every cell counts, the spare cells, tie cells and decap
cells with their leakage. The macros' clock-pin energy is counted at every clock edge by the
state of their enables. The BIST figures are each group's own window of the march, at the BIST's own power.

========================================  ==================
Figure                                    Value
========================================  ==================
Virus power                               103.30 mW
Virus power times 1.25                    129.12 mW
Worst drop at 1.25 times, VDD             13.00 mV
Worst drop at 1.25 times, VSS             13.30 mV
BIST power, groups 1, 2 and 3             65.72, 70.05 and 51.79 mW
BIST worst drop at its own power          11.92 mV VDD, 11.40 mV VSS (group 3)
Decap cells                               87,229, 1,054,704 um2, 65.2 uW leakage (typical)
========================================  ==================

The chip sees the virus current as the block's worst case. The BIST draws at most 68% of it, but its drop is
concentrated at the march's data buffers beside ``equation_module0``, where it exceeds the virus's worst drop at the
virus power (10.64 mV) while staying under the block's limit. Decap cells fill every gap of four sites or more in
the rows. They hold charge for the cells' switching but do not change the static drop.

7. Scan and test
================

Every register of the block is on one of eight scan chains, balanced to within one register. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. The chains of release 1.2 are listed below, from the chain table of the ECO
database. Each holds 716 registers, where chains 5 to 7 held 715 in release 1.1.

=====  ===============  ================  ==========  ===================================================
Chain  Scan input       Scan output       Registers   Clock sections, from the scan input
=====  ===============  ================  ==========  ===================================================
0      ``scan_in[0]``   ``scan_out[0]``   716         716 on ``clk``
1      ``scan_in[1]``   ``scan_out[1]``   716         716 on ``clk``
2      ``scan_in[2]``   ``scan_out[2]``   716         716 on ``clk``
3      ``scan_in[3]``   ``scan_out[3]``   716         716 on ``clk``
4      ``scan_in[4]``   ``scan_out[4]``   716         716 on ``clk``
5      ``scan_in[5]``   ``scan_out[5]``   716         716 on ``clk``
6      ``scan_in[6]``   ``scan_out[6]``   716         716 on ``clk``
7      ``scan_in[7]``   ``scan_out[7]``   716         585 on ``clk``, lockup latch, 131 on ``pclk``
=====  ===============  ================  ==========  ===================================================

CR-1 stitches its three registers into the chains in metal and moves one register from chain 6 to chain 7, so
that the chains stay balanced. The changes are listed below.

=====  ===========================================================================================================
Chain  Change in release 1.2
=====  ===========================================================================================================
5      ``u_capture_port.trigger_low`` joins behind ``u_capture_port.trigger_pin``
6      ``u_capture_port.trigger_edge`` and ``u_capture_port.trigger_missed`` join between
       ``u_coefficient_link.issue_word[3]`` and ``issue_word[0]``, and ``result_q[2]`` of lane 0 leaves for chain 7
7      ``result_q[2]`` of lane 0 joins between ``result_i[9]`` and ``accumulator_i[14]`` of the same lane
=====  ===========================================================================================================

The scan enables of the new registers are on the existing ``scan_en`` buffer nets ``net36162`` and ``net20720``,
which then drive 7 loads each. The worst hold of the new scan links in ``shift`` is +0.185 ns, at the fast corner
into ``trigger_low``.

Shift is entered with ``test_mode`` and ``scan_en`` both high, at 25 MHz, with both clock pins driven from one
source. A pattern is loaded in 716 shift cycles. Capture takes one cycle with ``scan_en`` low and ``test_mode`` high,
so ``scan_en`` falls before every capture cycle and rises after it.
``make check-scan`` shifts a stream through every chain of the final netlist and finds each register at its listed
position. For release 1.2 it runs on the netlist of the ECO database with the ECO's chain table. ``test_mode``
bypasses the reset synchronizers, so the reset pins act directly on every register, and holds the clock gates
open. ``scan_en`` selects the scan input of every register.
Both must be low in function. ``test_mode`` is static within a mode, and ``scan_en`` is timed in ``shift``.

The ``pclk`` registers end chain 7, behind a lockup latch that holds the last ``clk`` register's data for half a
cycle, so the chain shifts correctly across the two clock trees. ``scan_out[7]`` therefore leaves from a ``pclk``
register. No chain ends on the first stage of a synchronizer. Each scan output leaves through a gate opened by
``test_mode``, so it is low in function, even where its chain ends on a register without a reset.

The ``shift`` mode times the chains, the capture paths and ``scan_en`` to every scan enable pin, at the tester's
40 ns with both clocks from one source, for setup and hold at the slow and fast corners. The chip can therefore
time its own ``scan_en`` distribution against the block's ``shift`` models (section 8). The capture paths between
``clk`` and ``pclk`` keep their setup bound, but their hold is not checked, because the registers at their ends
take an unreliable value in a capture cycle. The pattern generator must mask those registers (the design review,
DR-16). They are listed in the capture mask of section 8: the first stages of the bit synchronizers and the
registers that take handshake data from the other domain.

The SRAM macros are tested by the block's own march BIST, started from APB (section 10 and the specification,
section 6). The BIST does not use the scan pins. It runs March C- twice, with a solid and a checkerboard background,
over three groups of macros: ``cap_module0..3``, then ``cap_module4..7`` with ``cap_combined``, then the equation
memories with the coefficient memory. Each group takes 5,126 ``clk`` cycles, and the whole test 15,386 cycles from
the first group's start to the last group's end (114 us at 135 MHz). The firmware sees about 15,500 cycles from the
command to BIST_DONE. BIST_FAIL then holds one bit a macro. In simulation of the final netlist all 13 macros pass,
and a fault planted in one macro of each kind sets that macro's bit alone. Its power per group is given in section
6. The BIST leaves every memory undefined, and the commands, memory reads and shadow writes that it refuses while it
runs are listed in the interface specification, section 4.3.

8. Hand-off views
=================

The views below are handed to the chip team. For release 1.2, ``make eco`` builds them from the ECO database into
``build/eco/views``, with the same writers and checks. ``make views`` builds those of release 1.1 from the flow's
final routed database into ``build/views``, and ``make gds`` builds the layout of 1.1 alone. Each parasitics file
is written in a session of its own corner and each timing model in a session of its own mode and corner, because
with several corners loaded the fast model would take the slow corner's delays. Each constraint file is written
for one mode as the timer reads it.

==================================  ================================================================================
File in ``build/eco/views``         Contents
==================================  ================================================================================
``dpd_adapt.gds``                   layout of the block with the cells' and macros' own layouts merged
``dpd_adapt.lef``                   abstract with the pins, the supply taps and the obstructions
``dpd_adapt.v``                     final Verilog netlist with the scan chains
``dpd_adapt_pins.txt``              pin order, with the index along the edge, direction, edge, layer and centre of
                                    every signal pin, then the supply taps
``dpd_adapt_spares.txt``            spare cells, with the cell, group and centre of every spare and the change that
                                    uses it (section 9)
``dpd_adapt_capture_mask.txt``      registers that a capture cycle must mask, with their clock and the clock and
                                    register that reach them
``dpd_adapt_func_slow.lib``,        Liberty timing models of the ``func`` mode at the slow (1.08 V, 125 C),
``dpd_adapt_func_typ.lib``,         typical (1.2 V, 25 C) and fast (1.32 V, -40 C for the cells) corners
``dpd_adapt_func_fast.lib``
``dpd_adapt_shift_slow.lib``,       Liberty timing models of the ``shift`` mode at the slow and fast corners
``dpd_adapt_shift_fast.lib``
``dpd_adapt_slow.spef``,            parasitics extracted from the final layout, one file a corner, which the models
``dpd_adapt_typ.spef``,             of both modes are written from
``dpd_adapt_fast.spef``
``dpd_adapt_func.sdc``,             constraints of each mode, with the port budgets of section 3
``dpd_adapt_bist.sdc``,
``dpd_adapt_shift.sdc``
==================================  ================================================================================

The pin order is written from the final database into ``dpd_adapt_pins.txt``, whose header names its columns and
units. ``make views`` checks it with ``scripts/check_pin_order.py``, which derives the north edge's order from the
specification, section 9.1, and the bit positions of the interface specification, section 2, and holds the west
edge to the order of section 2 and the taps to section 6. ``make check-pin-order-bad`` shows the check failing on a
copy of the table with two pins swapped.

The capture mask is written from the final database by a query of the timer with ``test_mode`` high and
``scan_en`` low, and lists every register whose data input a path from the other clock reaches. ``make views``
checks it with ``scripts/check_capture_mask.py``, which traces the final netlist from the registers that the
crossings of the sign-off configuration name, with the same two pins held, and fails on any register that the mask
and the trace do not share or that a register of the other clock reaches without a listed crossing. Registers whose
clock pin is tied off (the unused spare flops of section 9) are left out. ``make check-capture-mask-bad`` shows the
check failing on a copy of the mask with one register removed.

The ``func`` models time the block in function. The ``shift`` models time scan shift and capture, with ``test_mode``
high, ``scan_en`` free and both clock pins driven from one source (section 7). They add the clock-to-output arcs of
``scan_out[0]`` to ``scan_out[6]`` from ``clk`` and of ``scan_out[7]`` from ``pclk``, which are low and have no arcs
in function. They also give ``rst_n`` and ``presetn`` setup and hold arcs, because ``test_mode`` bypasses the reset
synchronizers and the pins reach every register, where the ``func`` models give them only the setup arc of their
one-period bound (section 4). ``scan_in`` has the same setup and hold arcs in both modes, since the check at a scan
register's scan input does not depend on ``scan_en``. In the ``shift`` models ``scan_en`` has setup and hold arcs to
``clk``, taken over every scan enable pin. It has no arcs in the ``func`` models, which hold it low. ``test_mode``
has no arcs in either model, because each mode holds it constant, so the chip must keep it static within a mode. The
``bist`` mode has no model of its own. Its constraints are those of ``func`` with the BIST controller's active flag
held at 1, which can only remove paths, so the ``func`` models cover it. A ``bist`` model written at the slow corner
from the final database of R22 was identical to the ``func`` model apart from its library name. The models' slew
axes end at the transition limit of 0.74 ns.

The port drivers of section 3 are not counted in the models. Their constraint lines are skipped while a model is
written, so every arc starts at the pin and the chip times its own drivers. The model writer leaves out exceptions
given with ``-through`` or ``-to``. In these constraints they are the bounds of the crossings between ``clk`` and
``pclk`` and their hold exemptions, and leaving them out can only make a model tighter.

9. Spare cells
==============

The block carries 163 groups of spare cells for metal-only changes, placed after the first placement so that every
point of the rows lies within 130 um of a group's centre, Manhattan. In the final database of run R24 every logic
cell lies within 131.5 um of a group's centre, against the specification's 150 um. Each group contains the cells
below, with four tie cells for its 32 tied inputs. Instances are named ``spare_gNN_ROLEk`` after the group index and
the role, and the tie nets ``spare_gNN_lowk``. ``dpd_adapt_spares.txt`` (section 8) gives every spare's group and
centre.

================  ====================  =========  =======
Role              Cell                  Per group  In all
================  ====================  =========  =======
``inv``           ``sg13g2_inv_1``      2          326
``nand``          ``sg13g2_nand2_1``    2          326
``nor``           ``sg13g2_nor2_1``     2          326
``aoi``           ``sg13g2_a21oi_1``    1          163
``oai``           ``sg13g2_o21ai_1``    1          163
``mux``           ``sg13g2_mux2_1``     1          163
``xor``           ``sg13g2_xor2_1``     1          163
``buf``           ``sg13g2_buf_4``      1          163
``flop``          ``sg13g2_sdfrbpq_1``  2          326
``tie``           ``sg13g2_tielo``      4          652
================  ====================  =========  =======

The groups lie in every standard-cell region, more of them where the logic is dense. Counted by each group's centre
in the table of R24, they stand as below.

================================  ======
Region                            Groups
================================  ======
N0 (north pin channel)            17
CB (lane channel)                 33
CH2 (bridge channel)              28
S0 (south channel)                21
Spine between the macro columns   5
East logic column                 59
================================  ======

The 2,771 spare and tie cells take 42,588 um2, 5.5% of the other cells' area. The specification aims at about 2%,
or about 60 groups, but the channels are long and 120 to 260 um high. The site chooser, run on the placement of R24
with the cover radius set to 150 um and no margin, needs 117 groups (4.5% of the placed cells' area), and at 140 um
129 groups. The 130 um of the flow leaves room for the cells that repair adds later and takes 163.

Every input of an unused spare, the flops' clock and reset included, is tied low by a tie cell of its own group, so
the flops are held in reset and every output is defined. Every output of an unused spare is open, and the unused
spares are kept off the scan chains and the clock trees. Every spare is marked dont_touch for every repair and
appears in the netlist, in LVS and in the leakage like any other cell. A metal-only change uses a spare as follows:

1. Cut the spare's input pins from the group's tie net and connect them to the new nets.
2. Connect its output to the loads of the change.
3. For a spare flop, hold RESET_B inactive and build the reset into D. RESET_B is cut from its tie net and driven
   high by a spare inverter of the same group whose input stays on the group's tie-low net. The synchronous reset
   of the RTL becomes a term of the logic in front of D, taken from the domain's synchronized reset. RESET_B must
   not be wired to the synchronized reset, because that gives an asynchronous clear, which the RTL's synchronous
   resets do not have, and the equivalence check then fails (the design review, CR-1.3). The notes of release 1.1
   gave that wiring, and this step replaces it.
4. Connect a spare flop's clock pin to an ungated leaf of the ``clk`` tree that drives fewer than its limit of 8
   sinks and has a clock arrival close to that of the registers the flop works with, or to a spare buffer that
   becomes a new leaf. Most leaves near the capture pins drive the gated clocks of the capture stages, which stop
   while the block is not armed, so they must not be used.
5. Stitch a spare flop into a scan chain in metal. Its scan input comes from the register ahead of it, its output
   goes to the scan input of the register behind it, and its scan enable is taken from a ``scan_en`` buffer net
   with fanout to spare. Registers are moved between chains where needed, so that the chains stay balanced to
   within one register.
6. Time the changed block again in every mode at both corners, since the new paths carry no margin of the flow's
   repair. Where hold falls short, a pair of spare inverters serves as delay.
7. List every spare used in the change's edit table, from which the spare table marks it.

Release 1.2 uses the 18 spares below, of groups 106, 107, 98 and 93, for change request CR-1. The three flops take
``clk`` from the ungated leaves of section 4. A leaf whose wire uses Metal5 (``clknet_leaf_242_clk``) was not
taken, so that the Metal5 mask stays that of release 1.1. No pair of inverters was needed as delay.

=====  =========  ====================================================================================
Group  Spare      Use in CR-1
=====  =========  ====================================================================================
106    ``inv0``   tie-high for RESET_B of both flops of the group, its input on the group's tie-low net
106    ``nor0``   D of ``trigger_low``, from the pin register's D net and the inverted reset
106    ``mux0``   D of ``trigger_edge``, from the pin register's D net and ``trigger_low``
106    ``flop0``  ``trigger_low``
106    ``flop1``  ``trigger_edge``
107    ``inv0``   tie-high for RESET_B of ``flop0``, its input on the group's tie-low net
107    ``inv1``   inverted ARM pulse
107    ``nand0``  hold term of ``trigger_missed``
107    ``nand1``  abandon term of ``trigger_missed``, ARM and ``accepting``
107    ``mux0``   AND of the hold and abandon terms
107    ``oai0``   set term of ``trigger_missed``
107    ``aoi0``   D of ``trigger_missed``, from the terms and the inverted reset
107    ``flop0``  ``trigger_missed``
98     ``nand0``  TRIGGER_MISSED gated by the STATUS select
98     ``mux0``   STATUS bit 11 into the read-data logic, beside the term of SETS_SENT bit 11
93     ``inv0``   tie-high that takes the INFO term off read-data bit 8
93     ``inv1``   with ``nand0``, the INFO term on read-data bit 9 (revision 2)
93     ``nand0``  with ``inv1``, the INFO term on read-data bit 9
=====  =========  ====================================================================================

``make views`` checks the groups with ``scripts/check_spares.py``, which reads the final database and holds it to
the counts by cell type, the 150 um bound for every logic cell, tied inputs, open outputs, tie cells of their own
group with 8 loads at most, no scan or clock connection and dont_touch. ``make check-spares-bad`` shows the check
failing on copies of its inputs with one group removed and with one spare output loaded. In release 1.2 the spare
table marks the 18 spares used with the name of the change, and the check holds every other spare to these rules,
requires each used spare to be wired, and fails when the marks and the change's edit table differ.
``make eco-spares-bad`` shows it failing on a copy of the edit table without one of the used spares.

10. Firmware sequence
=====================

After power-up the firmware brings the block up in this order:

1. Hold ``presetn`` and ``rst_n`` low while both clocks start, then release them.
2. Read INFO for the lane count and the revision. INFO is answered in the ``pclk`` domain, so it can be read before
   the ``clk`` domain leaves reset. Revision 2 is release 1.2, with the edge start and TRIGGER_MISSED. Revision 1
   (releases 1.0 and 1.1) starts a capture on the level of ``cap_trigger`` and has no TRIGGER_MISSED. Revision 3
   is the 512-sample derivative of release 1.5, which has the edge start and TRIGGER_MISSED (section 14).
3. Poll PSTATUS until CLK_RESET is 0. Accesses to ``clk`` addresses are refused until then.
4. If the march test is wanted, write COMMAND.BIST, poll STATUS until BIST_DONE is 1, and read BIST_FAIL. The test
   leaves every memory undefined.
5. Write 1 to PSTATUS.COEF_STALE, then write all 80 words of the shadow set, then write COMMAND.COMMIT.
6. Poll PSTATUS until COMMIT_PENDING is 0. The forward path now holds a complete set.

The adaptation step that follows (capture, update, equation reads, new set, commit) is given in the interface
specification, section 7.

With a gated trigger, which stays high for a whole RF pulse, the firmware of a revision 2 or 3 block arms before the
gate rises, or arms while the gate is high and expects the capture at the next rise, because a gate that is already
high when ARM takes effect starts nothing. TRIGGER_MISSED at 1 shows that a rising edge has started no capture
since the last ARM, for example a pulse that came while the block was not armed. A repeated ARM clears it without
disarming. A block of revision 1 starts a capture at once when it is armed while the gate is high, in the middle
of the pulse.

COEF_STALE is cleared before the shadow words are written, not after. A reset of either domain during the writes
then sets it again, the COMMIT is refused, and the firmware starts the set again. After any reset of either domain,
the firmware repeats steps 3 and 5, because a reset of ``clk`` alone makes bank 0 active and can swap the roles of
the two banks. A transfer that completes with ``pslverr`` has changed nothing, and the firmware reads STATUS and
PSTATUS to find the reason before it tries again.

11. The 150 MHz grade
=====================

The grade ``dpd_adapt_150`` takes the place of the 135 MHz block in the same slot. Its ports, pin shapes, pin order,
outline and supply taps are those of release 1.2, sign-off's frozen check holds them to the 1.2 database, and the
function, registers and INFO revision 2 are the same, so sections 1 to 10 serve both grades with the differences in
the table below. Its views are built by ``make grade-views`` in ``build/grade150/views``.

=========================================  ====================================  ====================================
Item                                       Release 1.2                           Release 1.3, dpd_adapt_150
=========================================  ====================================  ====================================
``clk`` period in ``func`` and ``bist``    7.41 ns                               6.666 ns
``pclk`` and ``shift``                     20 ns and 40 ns                       the same
Capture input budget, link output budget   3.3 ns and 3.7 ns                     the same
Data transition limit                      0.74 ns                               0.66 ns
Update length                              40,722 cycles, 301.7 us               40,722 cycles, 271.5 us
``clk`` insertion delay, slow and fast     2.343 and 0.998 ns (1.1)              2.196 and 0.934 ns
Virus power (typical corner)               103.3 mW                              114.4 mW
TopMetal1 and TopMetal2 straps             2.2 um                                4.0 um, taps in the same places
Spine straps beside the equation memories  none                                  two TopMetal1 pairs, 130 to 440 um
Worst BIST drop at 1.25 times its power    23.22 mV VDD (group 3)                23.00 mV VSS (group 1)
=========================================  ====================================  ====================================

The grade's macro clock pins each hang on a tree net above the macro's read registers, 0.28 to 0.34 ns ahead of
them, and both clock pins of a macro share one net. The chip's ``clk`` tree sees the grade's insertion delay from
its timing models. The firmware sequence of section 10 is unchanged. Firmware that counts time in ``clk`` cycles
needs no change; one that waits a fixed time for an update can wait 271.5 us in place of 301.7 us.

12. The compact outline
=======================

The compact outline ``dpd_adapt_compact`` (release 1.4) is the block of release 1.2 in a smaller die. Its function,
registers, INFO revision 2, ports, pin edges and pin order, modes, clocks and port budgets are those of release 1.2,
and sign-off's frozen check holds its ports and pin order to the 1.2 database, so sections 1 to 10 serve it with the
differences in the table below. Its views are built by ``make compact-views`` in ``build/compact/views``.

=========================================  ====================================  ====================================
Item                                       Release 1.2                           Release 1.4, dpd_adapt_compact
=========================================  ====================================  ====================================
Die                                        2,300.64 x 1,561.14 um                2,220.48 x 1,462.86 um
North pins of modules 0 to 7               over the macro columns                the same places
Combined output, trigger and link pins     1,759 to 2,270 um from the west       1,759 to 2,190 um, at a finer pitch
West pins                                  centred on CB and CH2                 centred on CB and CH2, which lie
                                                                                 lower in the smaller die
Supply taps                                west and east at N0 and CB, south     the same rule, moved with the
                                           middle                                outline
``cap_combined``                           R2, east slot, R0                     R6, east of the coefficient
                                                                                 memory, MX
``clk`` insertion delay, slow and fast     2.343 and 0.998 ns (1.1)              2.140 and 0.993 ns
Virus power (typical corner)               103.3 mW                              103.7 mW
TopMetal2 straps                           2.2 um                                8.0 um, taps in the same rule
Worst drop at 1.25 times, virus            19.30 mV VDD (LEF vias)               21.39 mV VDD
Worst BIST drop at 1.25 times its power    23.22 mV VDD (group 3)                21.31 mV VSS (group 3)
=========================================  ====================================  ====================================

The macro clock pins hang on tree nets above each macro's read registers, 0.13 to 0.35 ns ahead of them, as in the
grade, and both clock pins of a macro share one net. The chip reads the block's pin places, insertion delay and
timing from its views. The firmware sequence of section 10 is unchanged.

13. Not checked
===============

The following were not checked on the final layout, or only in part:

- Glitch power. The activity comes from simulations without cell delays.
- The energy of the SRAMs' input pins other than the clocks, which the timer weighs by pin shares (under 1.1 mW a
  macro). The SRAM power comes from the kit's typical Liberty.
- The inside of the kit's SRAM macros in DRC and LVS, which treat them as black boxes, and metal density.
- 340 of 20,808 compare points of the equivalence of the netlist of release 1.1 to the RTL, which rest on 20,000
  random cycles in the sign-off's RTL check (the lanes' product registers). The project's own equivalence proof
  covers the stitched netlist of the flow, not the routed one.
- The stuck-at coverage of scan patterns, since no pattern generator was run.
- The BIST's fault classes beyond those the specification, section 6, lists, and the functional SRAM pins behind
  the macros' BIST multiplexers.
- The chip grid's drop ahead of the taps, and current density in the block's grid.
- The ``bist`` mode has no timing model of its own (section 8).

14. The 512-sample derivative
=============================

The derivative ``dpd_adapt_512`` (release 1.5) is the block of release 1.2 with every capture 512 samples long, held
in deeper capture memories (specification, section 14). Its ports, pin edges and pin order, clocks, port budgets,
modes, protocols, commands and scan structure are those of release 1.2, and sign-off's frozen check holds its ports
and pin order to the 1.2 database. Its die is larger and its taps are placed anew, so the chip gives it a slot of its
own. Its views are built by ``make deep-views`` in ``build/deep512/views``, with the files of section 8.

14.1 Firmware
-------------

Firmware written for release 1.2 runs the derivative with the changes below. The figures that a firmware wait or
check depends on are listed first.

==========================================  ==============================  ==============================
Figure                                      Release 1.2                     Release 1.5
==========================================  ==============================  ==============================
Samples in a capture                        256                             512
Capture at one sample a cycle               256 cycles, 1.90 us             512 cycles, 3.79 us
Full update, bound                          40,768 cycles, 302.1 us         81,472 cycles, 603.7 us
March BIST                                  about 15,400 cycles, 114 us     about 25,630 cycles, 190 us
Capture words read over APB, all streams    4,352                           8,704
INFO                                        revision 2, bits 27:16 read 0   revision 3, bits 27:16 read 512
==========================================  ==============================  ==============================

Firmware must change in these points:

- INFO. At bring-up (section 10, step 2) the firmware reads the revision and the capture length from INFO bits
  27:16, where 0 means 256. Firmware that serves both products takes every length-dependent figure below from
  that field.
- Capture reads. Samples 0 to 255 of every module stay where they were. Samples 256 to 511 of module m are at
  0xC000 + 0x800 m + 8(n - 256), and the combined window runs to 0x87FC (interface specification, section 8).
  Firmware that reads captures, for example to calibrate the drive-to-output alignment, reads both module windows
  and takes twice as long.
- Absolute entry levels. An entry is a sum over 512 samples and is about twice that of release 1.2 for the same
  signal. A regularisation term added to the diagonal, a threshold on a signal level or any other figure compared
  with an entry's absolute size must be scaled by the capture length over 256 to keep its meaning. Entries
  reach 2^30 in size against 2^29, so fixed-point arithmetic on entries needs one more bit of headroom.
- Waits and timeouts. Every timeout on CAPTURE_VALID, UPDATE_DONE and BIST_DONE is doubled or taken from the
  table above. UPDATE_CYCLES must be read as 32 bits, since a full update exceeds 65,535 cycles.

Firmware need not change the solve, because both sides of the normal equations scale with the sample count and the
coefficients come out the same. The entry format and the equation windows, the fit mask, the coefficient sets and
their commit, the link, TRIGGER_MISSED, COEF_STALE, the reset handling and the order of the BIST_FAIL bits are also
unchanged.

14.2 Physical differences
-------------------------

The outline, the pin positions along the edges and the tap positions of the derivative are those of its release
record, which gives them from the final layout together with the clock tree, the power of every window and the
drops. The rules that set them differ from release 1.2 as listed below.

==========================================  ====================================  ====================================
Item                                        Release 1.2                           Release 1.5
==========================================  ====================================  ====================================
Die                                         2,300.64 x 1,561.14 um                2,513.76 x 1,572.48 um
                                                                                  (3,952,837 um2, aspect 1.599)
Capture macros                              256 words, 1,170,741 um2 of macros    512 words, 1,656,347 um2 of macros
                                            in all                                in all
East and west supply taps                   at the heights of N0 and CB           at the heights of CB and of the
                                                                                  channel below the lowest capture row
South supply taps                           middle of the south edge              the same
Macro clock pins of the capture memories    early by about 0.3 ns                 at least 0.35 ns ahead of their read
                                                                                  registers, within the 0.6 ns skew
Windows solved for drop at 1.25 x power     virus, BIST groups                    virus (nine combiner passes),
                                                                                  capture, BIST groups
==========================================  ====================================  ====================================

The block's own drop limit stays 24 mV per rail at 1.25 times the power of each full-rate window, measured from the
taps, so the chip's share of the supply budget is taken as in section 6, with the largest window current that the
release record gives. The chip reads the block's pin places, insertion delay and timing from its views. The scan
chains keep their count and balance, and their lengths are in the derivative's chain table.

15. Releases 1.2.1 to 1.5.1
===========================

Releases 1.2.1, 1.3.1, 1.4.1 and 1.5.1 replace releases 1.2 to 1.5 in the chip. Each is its start release with
PSTATUS bit 1 read as the OR of the COEF_STALE register and the reset notice from ``clk``, so that no PSTATUS read
shows CLK_RESET at 1 with COEF_STALE at 0 (specification, section 13). The ports, pins, pin order, outline, taps,
placement, clock trees, scan chains and every base layer, Metal5 and top-metal mask are those of the start release,
and only Metal1 to Metal4 and the vias between them differ. The views are built by ``make ps1-checks-1.2`` and its
like in ``build/ps1/<start release>/views``, with the files of section 8, the mask list against the start release
and the spare table, which marks the two spares of the mend as used by PS-1.

The table lists what each release changes against its start.

=====================  ===================================  ===================================================
Item                   Start release                        Release x.y.1
=====================  ===================================  ===================================================
PSTATUS bit 1          the COEF_STALE register              the register OR the reset notice from ``clk``
INFO revision          2 (1.2 to 1.4), 3 (1.5)              unchanged
Spare cells            as released                          a NOR and an inverter of one more group wired in
Routing                layout of the start release          5 nets routed again (2 of them new) on Metal1 to
                                                            Metal4, every other net as released
=====================  ===================================  ===================================================

Firmware needs no change. A COMMIT or shadow write in the ``pclk`` cycle that the start releases read wrongly is
refused through CLK_RESET in both, and a firmware loop that waits for CLK_RESET to fall and then clears COEF_STALE
behaves the same on both.
