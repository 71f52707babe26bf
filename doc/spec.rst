.. ============================================================================
.. spec.rst
.. Specification of the predistortion adaptation engine
.. ============================================================================

========================
dpd_adapt: specification
========================

1. Design
=========

``dpd_adapt`` is the adaptation engine of an eight-module solid-state RF amplifier controller. On a rising edge of
its trigger it captures 256 consecutive samples of the drive and coupled output of each of the eight amplifier
modules and of the combined output. It then accumulates the normal equations of nine least-squares fits: one
memory-polynomial fit for each module and one fit of the combiner weights. Station firmware reads the equations over
APB, solves them and writes a new coefficient set, which the block streams to the forward path on commit. A march
BIST controller tests the 13 SRAM macros.

The block is flat, in IHP SG13G2, with 13 SRAM macros of the kit and about 32,000 standard cells. This document
gives the function, number formats, timing and physical plan. The ports, registers and access rules are given in
the interface specification.

This document describes release 1.2. It adds change request CR-1 to release 1.1, with which a capture starts on a
rising edge of the trigger rather than on its level, and a missed-trigger flag reports every edge that starts no
capture. CR-1 is a metal-only ECO on the layout of 1.1 (section 13).

Release 1.5 is a derivative, ``dpd_adapt_512``, which captures 512 samples in deeper capture memories. Sections 1 to
13 give the 256-sample block, and section 14 gives what differs in the derivative.

The size parameter is the lane count ``LANES`` (3 to 5). It is 3, set from the first synthesis (section 12).

2. Clocks, resets and modes
===========================

Two clocks enter the block, and no clock is generated or divided inside it.

=======  =========  ==================  ==========================================================
Clock    Period     Uncertainty         Drives
                    (hold / setup)
=======  =========  ==================  ==========================================================
clk      7.41 ns    0.05 / 0.22 ns      capture, update, link, BIST, coefficient port B
pclk     20 ns      0.05 / 0.6 ns       APB slave, coefficient port A in function
=======  =========  ==================  ==========================================================

The clocks are asynchronous. All traffic between them uses four-phase level handshakes through two-flop
synchronizers, with the data held stable while the request is high.

Each domain has its own reset pin (``rst_n`` for ``clk``, ``presetn`` for ``pclk``). The pin is synchronized by two
flops at both edges, and every register of the domain resets synchronously from the result. A reset therefore takes
effect two to three cycles after the pin falls, and the SRAM pins change only on clock edges in the reset cycle as
in any other. Two kinds of data register carry no reset. The registers that take an SRAM read output have none,
because a reset term would be logic between the macro and the register. Data registers that are read only under a
strobe or valid flag that does reset have none either, which saves a gate in front of each. These are the capture
data registers of the three capture stages, the request and answer fields of the domain bridge, the entries of the
link FIFO, the address and data registers of the coefficient memory's ports and the BIST address and data registers.
They change only on clock edges and reach a memory or an output only under their strobe, so a reset still loses at
most the access in progress. Each domain's reset state is passed to the other domain and held there until
acknowledged. What a reset of one domain alone does is given in the interface specification, section 6.

The block is timed in three modes.

======  ================================  =====================================  =====================================
Mode    Clocks                            Case analysis                          Use
======  ================================  =====================================  =====================================
func    clk 7.41 ns, pclk 20 ns, async    test_mode 0, scan_en 0                 normal operation
bist    as func                           as func, BIST-active register 1        march test at full rate
shift   clk and pclk 40 ns, one source    test_mode 1, scan_en free              scan shift and capture at 25 MHz
======  ================================  =====================================  =====================================

In ``test_mode`` the reset synchronizers are bypassed, so that the reset pins control every register, and the clock
gates are held open through their test enables.

3. Data flow
============

3.1 Capture
-----------

The 544-bit capture word, ``cap_valid`` and ``cap_trigger`` are registered at the pins on edge 1, pass two more
register stages on edges 2 and 3, and are written into the nine capture memories on edge 4. Module m's drive and
output go to ``cap_module[m]`` (drive in bits 31:0, output in 63:32) and the combined output to ``cap_combined``.
Arming, triggering and gaps in ``cap_valid`` follow the interface specification, section 2.

The trigger is qualified by two registers beside the trigger's pin register. ``trigger_low`` takes the inverted
trigger, and ``trigger_edge`` takes the AND of the trigger and ``trigger_low``, so ``trigger_edge`` is 1 in the cycle
in which the pin register holds the sample of 1 of a rising edge. Both take the trigger from the pin register's D
net, behind that register's hold cells, so they sample the pin in the same cycle as the pin register. Both reset to
0, so an edge needs a sample of 0 taken after the reset, and a gate held high through a reset is not an edge. A
capture starts when the block is armed, the pin data registers hold the sample of the edge cycle and ``trigger_edge``
is 1, unless an ARM, DISARM or BIST takes effect in the same cycle. In release 1.1 the start took the pin register
``trigger_pin`` in place of ``trigger_edge``. The two are registered in the same cycle, so the sample stored at
address 0 is the same. ``trigger_pin`` stays in the layout and now feeds only its scan chain, and synthesis of the
patched RTL drops it.

A third register, ``trigger_missed``, is STATUS.TRIGGER_MISSED. It resets to 0, is set by ``trigger_edge`` in every
cycle in which no capture starts, and is otherwise cleared by an accepted ARM, so the set takes priority over the
clear. An ARM reaches the capture port one cycle after its acceptance, so an edge in the cycle of the acceptance
can start a capture that the ARM then abandons. An ARM that meets the capture port's ``accepting`` register at 1
therefore sets the flag as well, and that edge is reported as missed (design review, CR-1.7). ``accepting`` is 1
from the start of a capture until its last sample is taken, and ARM is refused while CAPTURING is 1, so only this
ARM can meet it.

3.2 Update
----------

An update runs the fits selected by its mask, modules 0 to 7 first and the combiner last. Each fit runs as a series
of passes. A pass reads the 256 stored samples, one per cycle, and each active lane accumulates one entry of the fit
over those samples. Passes run back to back, since each accumulator loads rather than adds on the first sample of a
pass. A lane's result is held in a result register and written to the equation memory during the next pass.

A module fit has 54 entries and needs ceil(54/L) passes. The combiner fit has 44 entries and needs ceil(44/L) passes.
Entry e of a fit is computed by lane e mod L in pass floor(e/L) of that fit. Lanes without an entry in the last pass
of a fit are idle and their clocks are gated. The passes of an update are numbered from 0 in the order in which they
run. At 3 lanes with the full mask, passes 0 to 143 are the module fits (18 for each module) and passes 144 to 158
the combiner fit. The equation words of the fits outside the mask keep their previous values.

Module operands pass through the basis generator and combiner operands do not. Before the first combiner pass
that follows a module pass, the sequencer waits for the difference of the two latencies, so that the last module
samples and the first combiner samples never reach the lanes in the same cycle.

3.3 Update length
-----------------

An update at L lanes whose mask selects M module fits and C combiner fits (C is 0 or 1) takes
(M x ceil(54/L) + C x ceil(44/L)) x 256 cycles of passes. To these come one pipeline fill, the combiner gap (only
when a module fit runs before the combiner fit) and the final drain of results, which together must not exceed 64
cycles. An empty mask takes 0 cycles. A full update at 3 lanes (M = 8, C = 1) therefore takes
(8 x 18 + 15) x 256 = 40,704 cycles plus at most 64, so at most 40,768. The count starts in the cycle the sequencer
leaves idle and ends in the cycle of the last equation write. The UPDATE_CYCLES register holds it.

The requirements plan 4 lanes, at which a full update takes 31,488 cycles plus at most 64. The sign-off goal for
the update length is the three-lane bound of 40,768 cycles.

3.4 Coefficient sets
--------------------

The coefficient memory holds two banks of 80 words, with word k of bank b at address 128 b + k. The bank pointer
lives in the ``clk`` domain only. APB writes go to the shadow bank (the one that is not active) through port A on
``pclk``. A commit makes the shadow bank active and starts the link, which latches that bank when the stream starts
and reads it through port B. The commit stays pending until word 79 has transferred, and while it is pending a
second commit and every shadow write are refused. Port A and port B therefore never address one word at the same
time, which the two-port macro does not arbitrate. A reset of ``clk`` alone makes bank 0 active, so after every
reset COMMIT is refused until the firmware clears PSTATUS.COEF_STALE, after which it rewrites the whole shadow bank
(interface specification, section 6).

The link issues its reads against credits into a FIFO at the pins. The FIFO holds at least as many words as can be
in flight from the read request to the pins, so that no word is lost when ``coef_ready`` falls.

4. Number formats
=================

All samples and operands are two's complement. Rounding is half up, that is floor(v / 2^s + 1/2), written
round(v, s) below. sat12(v) limits v to -2048 .. 2047.

4.1 Conversion to operands
--------------------------

Every 16-bit sample x becomes a 12-bit operand as q(x) = sat12(round(x, 4)). A sample at positive full scale
(0x7FFF) therefore becomes 2047 and never wraps. This applies to the drive (both components), the target (the
module's output) and the combiner sources (the eight module outputs and the combined output).

4.2 Basis terms
---------------

For one sample with operand components xi = q(drive I) and xq = q(drive Q):

=========  ====================================  ================  ====================
Quantity   Definition                            Range             Width
=========  ====================================  ================  ====================
p2         xi^2 + xq^2                           0 .. 2^23         24-bit unsigned
m2         round(p2, 8)                          0 .. 2^15         16-bit unsigned
s2         round(p2, 12)                         0 .. 2^11         12-bit unsigned
p4         s2 m2                                 0 .. 2^26         27-bit unsigned
m4         round(p4, 11)                         0 .. 2^15         16-bit unsigned
t1         (xi, xq)                              -2048 .. 2047     12-bit IQ
t3         (round(xi m2, 15), round(xq m2, 15))  -2048 .. 2047     12-bit IQ
t5         (round(xi m4, 15), round(xq m4, 15))  -2048 .. 2047     12-bit IQ
=========  ====================================  ================  ====================

Every product is at most 12 x 16 bits, and t3 and t5 fit in 12 bits without saturation, because m2 and m4 never
exceed 2^15. For sample n and delay d (0, 1, 2), the term t_k(n - d) is zero for n < d in every pass, whatever
ran before the pass. The nine basis terms are numbered b_j with j = 3d + (k - 1)/2:

====  =========  ====  =========  ====  =========
j     term       j     term       j     term
====  =========  ====  =========  ====  =========
0     t1(n)      3     t1(n-1)    6     t1(n-2)
1     t3(n)      4     t3(n-1)    7     t3(n-2)
2     t5(n)      5     t5(n-1)    8     t5(n-2)
====  =========  ====  =========  ====  =========

The target is d(n) = (q(output I), q(output Q)) of the same module and sample, with no delay.

4.3 Entries
-----------

An entry is the sum over n = 0 .. 255 of conj(a(n)) b(n), with the conjugate taken through the signs of the products:

    I = ar br + ai bi,      Q = ar bi - ai br

No operand is negated. Each product is 12 x 12 bits (at most 2^22 in size), their sum 25 bits, and 256 samples at
most 2^31 in size, so the 34-bit accumulator cannot overflow. The stored entry is (round(acc_I, 2), round(acc_Q, 2))
as two 32-bit words.

4.4 Entry order
---------------

A module fit has sources s_0 .. s_8 = b_0 .. b_8 and s_9 = d. Its entries are the upper triangle of the covariance
row by row, then the cross entries:

- e = 0 .. 44: (a, b) = (s_i, s_j) for i = 0 .. 8 and j = i .. 8, in that order, so e = 0 is (0,0), e = 1 is (0,1),
  e = 9 is (1,1) and e = 44 is (8,8).
- e = 45 .. 53: (a, b) = (s_i, s_9) for i = 0 .. 8.

The combiner fit has sources s_0 .. s_7 = the eight module outputs q(output) and s_8 = the combined output
q(combined). Its entries are:

- e = 0 .. 35: (s_i, s_j) for i = 0 .. 7 and j = i .. 7.
- e = 36 .. 43: (s_i, s_8) for i = 0 .. 7.

Module m's entry e is stored in ``equation_module[floor(m / 4)]`` at address 64 (m mod 4) + e, and combiner entry e in
``equation_combiner`` at address e, with I in bits 31:0 and Q in bits 63:32.

5. Memories
===========

The block holds thirteen SRAM macros of the kit, none rotated, as listed below. Every A_DLY and B_DLY is tied to 1
and every byte mask is tied high. Every read output goes straight into a register with no logic in between, in
every mode.

=====================  ================================  ==========================  =================================
Instances              Macro                             Ports                       Contents
=====================  ================================  ==========================  =================================
cap_module0..7         RM_IHPSG13_1P_256x64_c2_bm_bist   A on clk                    drive (31:0) and output (63:32)
cap_combined           RM_IHPSG13_1P_256x32_c2_bm_bist   A on clk                    combined output
equation_module0..1    RM_IHPSG13_1P_256x64_c2_bm_bist   A on clk                    entries of modules 0 to 3, 4 to 7
equation_combiner      RM_IHPSG13_1P_256x64_c2_bm_bist   A on clk                    combiner entries
coefficients           RM_IHPSG13_2P_256x32_c2_bm_bist   A write on pclk,            two banks of 80 words
                                                         B read on clk
=====================  ================================  ==========================  =================================

6. BIST
=======

The march controller tests every macro through its BIST ports at full rate on ``clk``. It starts only while the
``clk`` side is idle, and every other command is refused while it runs (interface specification, section 4.3). In
BIST both ports of the coefficient macro run on ``clk``. Writes use port A and reads use port B, so that the write
path of port A is tested. Its read path is unused in function and is not tested.

The test is March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0), one operation per cycle, once with a
solid background (all zeros and all ones) and once with a checkerboard (0x5555... and 0xAAAA..., alternating by
address). The macros run in three groups, to keep the write current under that of the power virus (section 10).
The groups are the west capture column (``cap_module0..3``), the east capture column with the combined memory
(``cap_module4..7``, ``cap_combined``), and the equation and coefficient memories. The BIST data is registered once
before it fans out to a group. The BIST memory, write and read enables of the capture and equation memories are
gated at each macro with its BIST_EN, so a macro outside the running group sees them low and takes no clock-pin
energy (the macros' Liberty conditions that energy on the BIST enables alone). The test takes 3 groups x 2 backgrounds x 10 operations x 256 words = 15,360 cycles
of operations, plus about ten cycles per group for the quiet, settle and drain steps and the port A handshake at
entry, so about 15,400 ``clk`` cycles (114 us).

On entry, the BIST first blocks APB writes to port A through the bridge and waits until the ``pclk`` side has
acknowledged. The functional and BIST memory enables are then held low for two cycles before a group's BIST_EN
rises, because BIST_EN switches the macro's internal clock. Exit mirrors entry. No memory enable is high within one
cycle of a BIST_EN change. The one exception is a reset of ``clk`` during the BIST, which lowers BIST_EN and the
memory enables on the same edge. The test is then abandoned and the memories are undefined in any case. The BIST
leaves every memory undefined, which STATUS.CONTENTS_LOST reports, and it does not change the bank pointer.

Every word is written and read back in both polarities under each background. The test therefore finds stuck-at
and transition faults of every cell, and the faults of the word address decoder, since it holds an ascending (r0,
w1) and a descending (r1, w0) element. Between cells of different words it finds inversion, idempotent and state
coupling faults with the aggressor at a lower or a higher address, and read faults that flip a cell and return the
wrong value. Within one word the solid background sensitizes no coupling between bits. The checkerboard gives bits
of opposite parity opposite values, which adds state coupling between them, but bits of the same parity always
hold equal values and are not tested against each other. The checkerboard is logical: the macro's physical bit and
column order is not known. The test does not find data retention faults (it has no pause), read faults that return
the right value but flip the cell, stuck-open cells or linked faults. Only the BIST ports are tested. The
functional address, data and enable pins behind the macro's input multiplexer, the bit masks (tied high) and the
read path of port A and write path of port B of the coefficient memory are not.

7. Test
=======

Every register is on one of eight scan chains, balanced to within one register, swapped to scan registers after the
floorplan and stitched by location after the first placement. In release 1.2 the three registers of CR-1 are stitched
into the chains in metal, and every chain holds 716 registers (integration notes, section 7). Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. The ``pclk`` registers end chain 7, behind a lockup latch, so ``scan_out[7]``
leaves from a ``pclk`` register. No chain ends on the first stage of a synchronizer. A chain may end on a register
without a reset, so each scan output leaves through an AND gate opened by ``test_mode`` and is low in function. The
clock gates of the lanes, the capture write stages and the capture read registers are ``sg13g2_slgcp_1`` behind the
``clock_gate`` wrapper, and ``test_mode`` drives their test enable. ``scan_en`` is high while a pattern shifts and
low in the capture cycle, and the ``shift`` mode times the chains, the capture paths and ``scan_en`` itself at the
tester's 40 ns. The pattern generator must mask the registers that receive a path between ``clk`` and ``pclk`` in a
capture cycle, which the capture mask of the hand-off views lists.

8. Timing budgets
=================

At the slow corner an SRAM's clock-to-output is 5.2 to 5.4 ns, or up to 5.7 ns with the 5% derate, out of the
7.41 ns period, so every read output goes straight into a register placed beside the macro's pins. The SRAM inputs
need 0.9 to 1.0 ns of hold at the slow corner at ordinary slews (1.03 ns on DIN, 0.89 ns on ADDR, up to 1.38 ns at
slow slews). The macro clock pins are therefore placed about 0.3 ns early on the tree, within the skew limit, which
helps both this hold and the read path. About 2,000 hold cells are budgeted in the channels beside the macros.

The capture inputs arrive 3.3 ns into the cycle and leave about 3.8 ns to a register, so the pin registers stand
under their pins. ``coef_data``, ``coef_valid``, ``coef_first`` and ``coef_last`` come straight from registers at the
pins, and ``coef_ready`` drives only the pop side of the link FIFO. Each multiplier has a register on both sides, the
two products of a component are summed in the stage before the accumulator, and the 34-bit accumulate is the only
arithmetic loop. Long paths are broken in the RTL until placed timing at the slow corner, with scan registers, clock
gates, derates and uncertainty included, is within 5% of the period.

Port budgets are counted from the mean arrival of the clock at the block's registers. The targets below hold at the
slow corner (1.08 V, 125 C) in the ``func`` and ``bist`` modes, and hold is met at the fast corner as well.

==========================================  =====================================
Target                                      Value
==========================================  =====================================
clk period                                  7.41 ns
pclk period                                 20 ns
clk setup / hold uncertainty                0.22 / 0.05 ns
pclk setup / hold uncertainty               0.6 / 0.05 ns
Capture input delay                         3.3 ns
Link output delay, coef_ready input delay   3.7 ns
APB input and output delay                  8 ns
Scan port delay                             40% of the period of the port's clock (``pclk`` for
                                            ``scan_out[7]``, ``clk`` for the others), in every mode
Every port in ``shift``                     40% of the 40 ns period
Port driver and load                        ``sg13g2_buf_4``, 20 fF
On-chip variation                           5% on cell and net delays
Data transition                             0.74 ns, a tenth of the clk period, in every mode
clk skew                                    0.6 ns
clk insertion delay                         3.0 ns
Starting utilization                        52%
Static IR drop at 1.25 x virus power        2% per rail (24 mV)
==========================================  =====================================

Skew and insertion delay are measured over every ``clk`` register and macro clock pin.

No crosstalk analysis is run, so every data edge is held to the transition limit above, because slow edges on long
wires are where coupling noise and delta delay would hide. The kit's cell tables reach 2.51 ns and give no tighter
figure. The SRAM inputs keep their own Liberty limit of 0.595 ns, which is tighter. The flow repairs to 0.70 ns,
since sign-off's extraction reads a little slower than the flow's own.

9. Floorplan
============

9.1 Outline and pins
--------------------

The outline is a rectangle of about 3:2 with the long edge north. Every wide interface is on the north edge in the
neighbor's order, west to east: ``cap_data[0]`` to ``cap_data[543]``, ``cap_valid``, ``cap_trigger``, then
``coef_data[0]`` to ``coef_data[31]``, ``coef_valid``, ``coef_first``, ``coef_last`` and ``coef_ready``. The pins of
modules 0 to 3 lie over the west macro column, those of modules 4 to 7 over the east macro column, and the rest
over the east logic column. APB, clocks, resets, scan and test pins are on the west edge. The south edge carries
only supply taps. Signals use Metal1 to Metal5, and the grid Metal5, TopMetal1 and TopMetal2.

The core area follows from the starting utilization of 52%, counted as the standard-cell area of the scan netlist
before tree and repair buffers plus the macro area, over the core area. The macro areas are listed below.

=================================  =====  ====================  ==============
Macro                              Count  Size (um)             Area (mm2)
=================================  =====  ====================  ==============
RM_IHPSG13_1P_256x64_c2_bm_bist    11     784.48 x 118.78       1.025
RM_IHPSG13_1P_256x32_c2_bm_bist    1      416.64 x 118.78       0.049
RM_IHPSG13_2P_256x32_c2_bm_bist    1      702.83 x 136.97       0.096
Total                              13                           1.171
=================================  =====  ====================  ==============

The floorplan script derives the outline from the synthesized netlist, counting each register at the size of its
scan twin. The netlist of the RTL of commit 6c8cc38 (runs R12 to R16) holds 600,017 um2 of cells, so the core is
(0.600 + 1.171) / 0.52 = 3.41 mm2, which at 3:2 and snapped to the rows and sites gives the figures below. The plan
had assumed 0.6 mm2 of cells and a core of about 2,260 um by 1,506 um. The outline is frozen with the RTL: the
floorplan script takes the frozen core and reports the size that the rule would give beside it. The netlist of run
R21 (598,801 um2, after a change of the flow constraints) fills the frozen core to 51.9%, where the rule alone would
have drawn it one site narrower.

==========================================  =============================
Figure (runs R12 to R16)                    Value
==========================================  =============================
Scan-netlist cell area                      600,017 um2
Macro area                                  1,170,741 um2
Core                                        2,260.32 x 1,508.22 um
Die                                         2,300.64 x 1,561.14 um
Utilization after snapping                  51.9%
==========================================  =============================

9.2 Macro rows and channels
---------------------------

The macros stand in two columns 784.48 um wide with a 160 um spine between them, which leaves a logic column of
about 530 um on the east. Rows are placed back to back in pairs, so that each row's pin edge faces a logic channel.
MX puts a macro's pins on its north edge and R0 on its south edge. The rows are listed below from north to south.

=====  ===================  ==================  ==============  ======  ==================
Row    West column          East column         Logic column    Orient  Pins face
=====  ===================  ==================  ==============  ======  ==================
R1     cap_module0          cap_module4                         MX      N0
R2     cap_module1          cap_module5         cap_combined    R0      CB
R3     cap_module2          cap_module6                         MX      CB
R4     cap_module3          cap_module7                         R0      CH2
R5     equation_module0     equation_module1                    MX      CH2
R6     equation_combiner    coefficients                        R0      S0
=====  ===================  ==================  ==============  ======  ==================

Metal5 is the only signal layer over a macro and runs east to west, so every bus that passes a macro row north to
south uses the spine or the east column. The spine is kept free of cells across R1 and R2, and ``cap_combined``
stands in the east slot of R2, so that the whole east column is open across R1. Macros carry a placement halo and
the channels a soft blockage at their mouths, so that the placer does not crowd them.

Back-to-back rows keep 20 um between them for straps, so the six rows take 5 x 118.78 + 136.97 + 3 x 20 = 790.9 um
of the core height. The remaining 717.3 um is shared among the four channels in proportion to the signal nets that
leave their facing macro rows (tie cells aside), so every channel carries the same number of nets per um of
height. The channels are listed below with the figures of the floorplan of runs R12 to R16.

=======  ==============================================================  ==========  =====  ===========
Channel  Contents                                                        Faces rows  Nets   Height (um)
=======  ==============================================================  ==========  =====  ===========
N0       pin registers, capture write stages, R1 read registers          R1          432    127.4
CB       basis generator, crossbar, lanes, sequencer                     R2, R3      892    263.1
CH2      equation writer, bridge, BIST, APB registers                    R4, R5      700    206.5
S0       R6 read registers, link read pipeline                           R6          408    120.3
=======  ==============================================================  ==========  =====  ===========

Each channel carries 3.39 nets per um of height, against about 3.2 usable tracks per um of Metal3 and Metal5 beside
the cells' own wiring, so the channels are about 6% short of that count at 52% utilization. CH2 comes out below the
220 um that the design review (DR-11) asked for, because the nets of each row are about twice the count that the
review assumed and the height is now shared by nets. The global route is the measure of whether the channels
suffice. It has no overflow in runs R13 to R16, after the grid's via stacks from the Metal1 rails to TopMetal1 were
reduced to a single cut of minimum metal and the placement density was lowered to 0.50. The plan is drawn below.

::

    north pins:  m0 m1 m2 m3 | m4 m5 m6 m7 | combined valid trigger | link
    +------------------------------------------------------------------------+
    | N0   pin registers, capture write stages, R1 read registers            |
    | cap_module0 MX      | spine  | cap_module4 MX     |                    |  R1
    | cap_module1 R0      | (open) | cap_module5 R0     | cap_combined R0    |  R2
    | CB   basis generator, crossbar, lanes, sequencer                       |
    | cap_module2 MX      |        | cap_module6 MX     |  east logic        |  R3
    | cap_module3 R0      |        | cap_module7 R0     |  column            |  R4
    | CH2  equation writer, bridge, BIST, APB registers                      |
    | equation_module0 MX |        | equation_module1 MX|                    |  R5
    | equation_combiner R0|        | coefficients R0    |                    |  R6
    | S0   R6 read registers, link read pipeline                             |
    +------------------------------------------------------------------------+
    west: APB, clocks, resets, test                      taps: south, east, west

The placement of the three-lane design and its routed layout, with the two upper signal layers drawn over the
cells, are shown below with the same orientation. Both are drawn by ``make picture``.

.. image:: figures/placed.png
   :width: 600

.. image:: figures/routed.png
   :width: 600

9.3 Compact outline of release 1.4
----------------------------------

Release 1.4, ``dpd_adapt_compact``, is the block of release 1.2 in a smaller outline. Its ports, pin edges and pin
order, macros and their orientations by row, modes, scan structure, layers, spare and decap rules and supply taps
follow sections 9.1, 9.2 and 10, with the differences below. The outline was chosen from placed and globally routed
trials (the run records, the floorplan trials t1 to t11), not from the utilization rule, and is frozen in the
derivative's settings as a core on the site and row grid.

==========================================  ===============================  ===============================
Figure                                      Release 1.2                      Release 1.4
==========================================  ===============================  ===============================
Core                                        2,260.32 x 1,508.22 um           2,180.16 x 1,409.94 um
Die                                         2,300.64 x 1,561.14 um           2,220.48 x 1,462.86 um
Die area                                    3,591,621 um2                    3,248,251 um2 (9.6% less)
Aspect ratio of the die                     1.474                            1.518
Starting utilization                        51.9%                            57.6% of the frozen core
Channels N0, CB, CH2, S0                    126.2, 264.1, 207.6, 119.5 um    110.4, 230.1, 216.7, 61.9 um
Passage across R1 and R2, between macros    159.7 + 115.0 um                 159.7 + 451.5 um
==========================================  ===============================  ===============================

The width of 1.2's core is set by its two macro columns, the spine and ``cap_combined`` with the corridor beside it
in R2's east slot, because that corridor is the east half of the north-south passage across R1 and R2. The compact
plan moves ``cap_combined`` to R6, east of the coefficient memory and flush with the core's east edge, in MX, so
that its pins face north into the east logic column. The whole east logic column is then open across R1 and R2,
and the core narrows by 80 um while the passage widens. The combined write bus runs down that column from the pin
registers to R6, and the memory's read registers sit at its pins.

The heights of CB, CH2 and S0 come from the global route's peak use of Metal3 and Metal5 across each channel in
release 1.2, at about the headroom of its busiest channel (CH2, 0.906 after the tree). CH2 keeps room for the 87 APB
pins at 2.1 um. N0 is sized for its cells as well: it holds the capture pin registers, the write stages and R1's read
registers, about 125,000 um2 in both releases, at about half of its rows' area. The rows and their strap gaps keep
their 790.9 um.

The compact floorplan adds three rules. The capture pin registers are placed under their pins in the eight top
rows of N0 before global placement and held there while the rest is placed, so that every capture input is a short
wire (section 8). The spine is closed to cells across every pair of macro rows and their halos, where its rails are
cut short by the halos on both sides and fed only from the straps that cross it. A gap narrower than 120 um between
two macros of one row is closed to cells. The taps stand at the heights of N0 and CB on the west and east edges and
at the middle of the south edge, as in 1.2, moved with the outline. The grid starts from that of release 1.3, with TopMetal1
straps 4.0 um wide and two TopMetal1 pairs over the spine beside the equation memories, and its TopMetal2 straps,
which carry no signal, are 8.0 um wide.

10. Power grid
==============

Each rail has five TopMetal2 taps: two on the west edge and two on the east edge at the heights of the lane channel
(CB) and the pin channel (N0), and one at the middle of the south edge. VDD and VSS taps stand side by side. The
grid has Metal1 rails, Metal5 straps over every macro crossing its Metal4 supply pins, TopMetal1 straps north to
south and TopMetal2 straps east to west, with a TopMetal1 and TopMetal2 core ring fed at the taps. Metal5 over the
logic is left to signals, and local Metal4 and Metal5 straps are added only where the IR analysis shows a hot spot.

The power virus is combiner-mode accumulation on full-scale uncorrelated samples, with every lane active, all nine
capture SRAMs read every cycle and the link streaming, in a testbench run of at most 5,000 cycles. The run commits
again as soon as each set has been delivered, so that the link streams through the whole accumulation window. Hot
spots are cleared with local straps, vias and spread clock buffers, with timing held.

Static drop is linear in the load current, so 2% (24 mV) at 1.25 times the virus power is the same bar as 1.6% at
the virus power itself. The sign-off limit is therefore 1.6% per rail at the virus power, and the maps of both rails
are also solved at 1.25 times the virus currents. The limit is measured from the taps, and the chip's grid adds its
own drop ahead of them (integration notes, section 6).

A march write takes 63 pJ on a 256x64 macro against 50 pJ for a read. The BIST therefore runs the macros in three
groups of at most five (section 6), which keeps its memory current under the virus's. Each group's window runs the block at
full rate, so its drop is judged at 1.25 times its own power against the same 24 mV per rail, as the virus's is,
because a lighter window can load one part of the grid more than the virus does.

11. Verification
================

The testbench is self-checking. It compares every entry, link word and register read with the reference model
(``model/dpd_model.py``), which is bit-exact to section 4. The run ``test=workload`` performs a full update and
prints ``FIGURE update_cycles N`` from the UPDATE_CYCLES register, which must not exceed the bound of section 3.3.
The run ``test=virus`` is the power workload of section 10. The other runs cover full-scale samples, the BIST, APB
errors, link backpressure, the fit mask, each reset alone in mid-traffic with an access in the first cycle after it
ends, and every case of the interface specification, section 5. The run ``test=trigger`` of the testbench of
release 1.2 covers the edge start and TRIGGER_MISSED. The design review lists the run that covers each of its
findings.

12. Size
========

The lane count is set from the first synthesis of the full design to the value in 3 to 5 whose cell count comes
nearest 32,000. That synthesis (slow corner, registers kept, RTL at commit d20085e) gave 37,620 cells at 4 lanes
and 33,122 at 3 lanes, so ``LANES`` is 3. Its cells at 4 lanes are listed below by unit.

====================  ===========
Unit                  Cells
====================  ===========
basis_generator       6,689
operand_crossbar      3,949
capture_port          3,599
mac_lane, each        about 3,590
march_bist            1,995
coefficient_link      1,645
capture_store         1,483
pass_sequencer        888
equation_store        864
engine_registers      746
domain_bridge         421
coefficient_store     255
apb_registers         160
top                   561
Total, 4 lanes        37,620
====================  ===========

The full-precision basis generator that the design review (DR-5) replaced would have taken about 21,000 cells.

13. RTL freeze
==============

The RTL is frozen at commit c7c09d5, where ``rtl/`` last changed, and the outline that the starting utilization of
52% gave is frozen with it. A later change of the RTL needs a reason from a run record, a review or a failing test.
The frozen RTL and the flow's scripts build the layout of release 1.1 (run R24), and ``make`` rebuilds its routed
database from them byte for byte. Its figures are listed below. Release 1.2 changes none of them, since its ECO
adds, removes, moves and resizes no cell.

==========================================  =============================
Figure (layout of run R24, release 1.1)     Value
==========================================  =============================
Die                                         2,300.64 x 1,561.14 um (3.592 mm2)
Core                                        2,260.32 x 1,508.22 um (3.409 mm2)
Utilization of the routed design            58.5% (cells and macros over the core, spare and tie cells
                                            counted, fill and decap not)
==========================================  =============================

Change request CR-1 is made as an ECO, and the freeze stands. The frozen RTL, testbench and scripts stay as they are.
The changes of CR-1 to the RTL and the testbench are patches in ``eco/``, which ``make`` applies to a copy, and the
netlist that synthesis makes from the patched copy is the reference of the ECO's equivalence check. The ECO is a
script on the routed database of 1.1 that wires the change in metal from the spare cells. No cell is added, removed,
moved or resized, the placement and every base layer are frozen, and Metal5, the top metals and their vias are not
changed. The asynchronous reset of each spare flop used is held inactive, and the synchronous reset of the RTL is
built into the logic in front of its D input (integration notes, section 9). The ECO has its own sign-off
configuration with the same locked limits, a frozen table whose start is the 1.1 database, and its own targets, which
allow no cell added, removed, moved or resized and at most 48 nets routed again. ``make signoff-1.2`` rebuilds 1.1,
applies the ECO and signs off release 1.2, and ``make signoff-1.1`` signs off the layout of 1.1 alone.

The table lists what differs in release 1.2 from release 1.1.

=====================  ===================================  ===================================================
Item                   Release 1.1                          Release 1.2
=====================  ===================================  ===================================================
Start of a capture     level of ``cap_trigger``             rising edge of ``cap_trigger`` (section 3.1)
STATUS bit 11          reserved, reads 0                    TRIGGER_MISSED
INFO revision          1                                    2
Trigger registers      ``trigger_pin`` drives the start     ``trigger_low``, ``trigger_edge`` and
                                                            ``trigger_missed`` on spare flops, and
                                                            ``trigger_pin`` feeds only its scan chain
Spare cells            every spare tied and open            18 spares wired into the change, every cell in
                                                            its place of 1.1
Routing                layout of run R24                    48 nets routed again (18 of them new) on Metal1
                                                            to Metal4, every other net as in 1.1
Masks                  every mask of run R24                only Metal1 to Metal4 and the vias between them
                                                            can differ
Scan chains            716 registers on chains 0 to 4,      716 registers on every chain
                       715 on chains 5 to 7
``clk`` tree           spare flops without a clock          the three spare flops used are sinks of three
                                                            ungated leaves
=====================  ===================================  ===================================================

Release 1.3, the 150 MHz grade ``dpd_adapt_150``, is built from the RTL of release 1.2 (``rtl/`` with the ECO's RTL
patch) with no change of its own. A change would have needed a reason from a placed or routed report, and would
have been a patch of the grade applied after the ECO's, keeping every cycle count and interface behaviour that the
locked testbench checks. None was needed: at placement at 6.666 ns the lanes' product stage kept +0.389 ns and the
sum stage +0.499 ns, above the 3% of the period below which a stage would have been moved or split (the placement
trial of the grade in the run records, and the design review, SG-2). The grade's constraints and layout scripts are the
135 MHz ones with the grade's patches in ``grade150/``, and the update takes the same 40,722 cycles, 271.5 us at
6.666 ns.

Releases 1.2.1, 1.3.1, 1.4.1 and 1.5.1 take PSTATUS bit 1 as the OR of the COEF_STALE register and the reset
notice from ``clk`` (design review, PS-1), so that no read shows CLK_RESET without COEF_STALE. The mend is a patch in
``ps1/``, applied after the ECO's and, for 1.5.1, after the derivative's, and each release is a metal-only ECO on
the routed database of 1.2, 1.3, 1.4 or 1.5: a spare NOR and inverter of the nearest free spare group drive the one
gate input of the read path that the register drove. Each has its own sign-off configuration with the locked limits
of its start release, a frozen table whose start is that release's database, and targets that allow no cell added,
removed, moved or resized and at most five nets routed again. ``make signoff`` rebuilds the four start databases,
applies the four ECOs and signs off the four releases. INFO keeps its revision, so firmware cannot tell a mended
block from its start release by a register. It need not, because a COMMIT or shadow write in the cycle concerned is
refused through CLK_RESET in both.

14. The 512-sample derivative (release 1.5)
===========================================

``dpd_adapt_512`` is the block of release 1.2, CR-1 included, with every capture 512 consecutive samples long. Stations
with long RF pulses take each fit over twice as many samples, which halves the variance of the normal equations at
the same trigger rate. The derivative runs at 135 MHz and holds deeper capture memories. Its ports, pin edges and
pin order, its three lanes, the fits and their entries, the number formats, the modes, the scan structure, the layer
use, the spare and decap rules and the five TopMetal2 taps per rail on the south, east and west edges are those of
release 1.2, while the taps' heights follow the derivative's outline (section 14.7). The top module keeps the name
``dpd_adapt``. The derivative is a product of its own beside releases 1.2 to 1.4, which it leaves unchanged, and
``make`` still rebuilds those byte for byte.

14.1 Capture and update length
------------------------------

A capture stores 512 samples, with the trigger rules and the alignment of section 3.1. CAPTURING stays 1 until the
512th sample has been written, and CAPTURE_VALID is set when 512 samples are held. The capture write address, the
sequencer's sample address, the host's capture read address and the BIST address of the capture groups are 9 bits
wide.

A pass reads the 512 stored samples, one per cycle, so an update whose mask selects M module fits and C combiner
fits takes (M x ceil(54/L) + C x ceil(44/L)) x 512 cycles of passes. The fill, the combiner gap and the drain of
section 3.3 add at most 64 cycles, as in release 1.2. A full update at three lanes therefore takes
(8 x 18 + 15) x 512 = 81,408 cycles plus at most 64, so at most 81,472 cycles, which is 603.7 us at 7.41 ns. This
bound is the derivative's sign-off goal for the update length, and the count starts and ends as in section 3.3.

The cycle counter behind UPDATE_CYCLES is 32 bits wide in the derivative. In release 1.2 it has 16 bits, enough
for a full update of 40,768 cycles, but here any update of eight or more fits would wrap it, since eight module fits
alone take 73,728 cycles (design review, DC-4).

14.2 Entry range
----------------

An entry is the sum over n = 0 .. 511 of conj(a(n)) b(n), formed as in section 4.3. Each of I and Q is a sum of
two products of at most 2^22, so at most 2^23 in size for one sample, and an entry is at most 512 x 2^23 = 2^32 in
size. The 34-bit accumulator holds -2^33 to 2^33 - 1 and cannot overflow. The stored entry stays
(round(acc_I, 2), round(acc_Q, 2)), at most 2^30 in size, so the format of the entries and of the equation memories
does not change.

For the same signal, an entry over 512 samples is about twice the entry over 256. Both sides of the normal
equations scale alike, so their solution does not change. What this means for firmware is given in the integration
notes, section 14.

14.3 Memories
-------------

The derivative holds thirteen macros, as release 1.2 does. The eight module captures and the combined capture are
512 words deep, while the equation and coefficient memories keep their masters, because the entries and the sets do
not grow. The instance names, the port use, the ties of section 5 and the word layouts are unchanged, and every read
output goes straight into a register. The masters are listed below.

======================================  ================================  =====  ==================  ============
Instances                               Macro                             Count  Size (um)           Area (um2)
======================================  ================================  =====  ==================  ============
cap_module0..7                          RM_IHPSG13_1P_512x64_c2_bm_bist   8      784.48 x 191.34     1,200,819.2
cap_combined                            RM_IHPSG13_1P_512x32_c2_bm_bist   1      416.64 x 191.34     79,719.9
equation_module0..1, equation_combiner  RM_IHPSG13_1P_256x64_c2_bm_bist   3      784.48 x 118.78     279,541.6
coefficients                            RM_IHPSG13_2P_256x32_c2_bm_bist   1      702.83 x 136.97     96,266.6
Total                                                                     13                         1,656,347.3
======================================  ================================  =====  ==================  ============

The macro area rises from 1,170,741 um2 in release 1.2 to 1,656,347 um2, by 485,606 um2. The capture wrappers are
``sram_1p_512x64`` and ``sram_1p_512x32``, and the 256x32 wrapper is not used. The deeper macros are slower and
take more energy a cycle. The table below gives the kit's Liberty figures that the derivative's timing and power
rest on.

===========================================================  ==================  ================  ================
Figure                                                       256x64              512x64            512x32
===========================================================  ==================  ================  ================
Read access, slow corner, at the loads seen                  5.15 to 5.29 ns     6.42 to 6.56 ns   6.38 to 6.52 ns
Read access, fast corner                                     1.88 ns             2.35 ns           2.35 ns
Clock-pin energy of a read and of a write, typical corner    49.6 and 63.4 pJ    68.9 and 80.0 pJ  36.0 and 42.3 pJ
Setup at the slow corner, address, data and mask             -0.74 to -0.20 ns   the same          the same
Setup at the slow corner, enables                            +0.31 to +0.97 ns   the same          the same
===========================================================  ==================  ================  ================

14.4 Address map and registers
------------------------------

Every window and register of release 1.2 keeps its address and meaning, so firmware of 1.2 reads samples 0 to 255
where it did. The upper samples of the module captures take the space from 0xC000 that release 1.2 refuses, and the
combined window grows to 512 words. The differences are listed below, and the full map is in the interface
specification, section 8.

==============================  ==========================================  ==========================================
Item                            Release 1.2                                 Release 1.5
==============================  ==========================================  ==========================================
Module m, samples 0 to 255      0x4000 + 0x800 m + 8n                       the same
Module m, samples 256 to 511    no such samples, 0xC000-0xFFFF refused      0xC000 + 0x800 m + 8(n - 256)
Combined output                 0x8000-0x83FF, sample n at 0x8000 + 4n      0x8000-0x87FF, sample n at 0x8000 + 4n
INFO                            revision 2, bits 27:16 read 0               revision 3, bits 27:16 read 512
STATUS capture bits             count 256 samples                           count 512 samples
UPDATE_CYCLES                   16 bits significant                         32 bits significant
==============================  ==========================================  ==========================================

Module 7's last word, the output of sample 511, is at 0xFFFC. Past module m's sample 511 follows module m + 1's
sample 256, so the upper module windows leave no refused address between them. Address 0x8800, just past the
combined window, and every address between windows stay refused.

14.5 BIST
---------

The march, its backgrounds, its three groups and the order of the BIST_FAIL bits are those of section 6. The march
addresses 512 words in group 1 (``cap_module0..3``) and in group 2 (``cap_module4..7`` and ``cap_combined``), and
256 words in group 3 (the equation and coefficient memories). The test therefore takes
2 x 10 x (512 + 512 + 256) = 25,600 cycles of operations, plus the group steps of section 6 at about ten cycles a
group, so about 25,630 ``clk`` cycles (190 us).

A running 512x64 macro takes about 74.5 pJ a cycle, half reads and half writes, against 56.5 pJ for a 256x64 macro.
From the macros' typical figures alone, the two capture groups then draw about 15% more than in release 1.4. This
is an estimate, and the groups' power is measured on the derivative's netlist (section 14.7).

14.6 Timing of the deep reads
-----------------------------

The clock, uncertainty, OCV, port budgets and transition limit of section 8 apply unchanged. The path that moves is
the read of a deep capture memory into its read register. At the clock slews and loads of a register at the pins,
the 512x64 access at the slow corner is 6.47 to 6.50 ns (6.56 ns at the worst of the table in section 14.3), and
the read registers are scan registers with 0.31 to 0.34 ns of setup. With no clock lead,
7.41 - 0.22 - 0.31 - 1.05 x 6.47 = +0.09 ns remains before the unshared clock path and the wire, and -0.01 ns at
6.56 ns. The trees of releases 1.3 and 1.4 left the 256-deep reads about +1.37 ns, and the deep access adds 1.33 ns
after derate, so such a tree would leave about +0.04 ns (design review, DC-2).

The deep reads therefore close on a scheduled macro clock lead, within the skew target of 0.6 ns over every ``clk``
register and macro clock pin together:

- The clock pins of each deep macro lead the mean clock arrival at its read registers by at least 0.35 ns after
  derate.
- The lead is at most 0.55 ns less the lag of the latest ``clk`` register behind the mean, which keeps 0.05 ns of
  the skew target in hand. The registers' own spread is held to about 0.15 ns for this.
- A macro's clock pins tap the branch one stage above its read registers, so that only the last stage is unshared.
  Its functional and BIST clock pins are on one net and arrive within 20 ps of each other, so the BIST reads take the
  same timing.

The lead costs no setup at the address, data and mask inputs, whose setup is negative, and the enables keep their
0.31 to 0.97 ns of setup within the period. Hold at the read registers is not at risk at the fast corner, because a
deep macro's outputs change no sooner than 2.35 ns after its clock. The aim is a setup slack of at least 0.15 ns, 2%
of the period, beyond the uncertainty and OCV, at the slow corner in every mode, and the release record states what
limits it. An outline is frozen only on a trial whose deep reads show at least +0.15 ns with the scheduled leads in
``func`` and ``bist``.

14.7 Power windows
------------------

Two full-rate windows load the grid hardest in the derivative, the virus and the capture, and neither can be
scaled from release 1.4. Both are solved for drop at 1.25 times their own power against 24 mV per rail, with the
LEF's via resistance, as each BIST group's window has been since release 1.3. The windows are listed below.

===========  ================================================  ================================================
Window       Extent                                            Load
===========  ================================================  ================================================
Virus        nine combiner passes (4,608 cycles, 34.1 us)      three lanes active, all nine capture memories
             from the first combiner pass                      read every cycle, link streaming
Capture      the 512 write cycles of the capture               all nine capture memories written every cycle,
                                                               pin and write stages toggling with full-scale
                                                               data
BIST groups  each group's window of the march (section 14.5)   one group's macros under the march
===========  ================================================  ================================================

The virus of release 1.2 runs from the trigger to the end of a combiner update. With 512-sample passes that run
takes about 8,258 cycles, beyond the 5,000 cycles that the requirements allow, so the derivative's virus window lies
inside the combiner accumulation. The capture and the UPDATE command come before it, and the run commits again as
soon as each set is delivered, so that the link streams through the window (design review, DC-1). The testbench
prints the window as ``FIGURE virus_from_ns N`` and ``FIGURE virus_to_ns N``.

The capture is a window of its own (design review, DC-5). Its writes take 8 x 80.0 + 42.3 = 682 pJ a cycle at the
macros' clock pins, against 8 x 68.9 + 36.0 = 587 pJ for the virus's reads, while the pin registers and write stages
toggle. In the virus run the testbench prints it as ``FIGURE capture_from_ns N`` and ``FIGURE capture_to_ns N``.

The powers of the virus, the capture and the BIST groups are measured on the derivative's netlist, and every window
is solved on each placed trial and on the final database. Sign-off's limit of 1.6% per rail at the virus power
applies as in section 10. The east and west taps stand at the heights of CB and of the channel below the lowest
capture row, and the south taps at the middle of the south edge. The grid starts from that of release 1.4 and adds
current only on layers and in places that carry no signal. Supply stacks are kept out of the rows of the read
registers, because they take the read paths' tracks (design review, DC-3).

14.8 Outline and macro plan
---------------------------

The die goal is at most 4,200,000 um2, and the aim is about 4.0 mm2, with an aspect ratio of 1.4 to 1.6. The goal
is the compact die of release 1.4 plus the added macro area, 3,248,251 + 485,606 = 3,733,857 um2, and about an
eighth more for fitting the taller rows into a rectangle of about 3:2.

Each capture row is 72.56 um taller than in release 1.4. In the macro plan of 1.4 the four capture rows and R6,
where ``cap_combined`` now stands 54.37 um taller than the coefficient memory, need a core about 1,755 um high, and
a die of aspect 1.4 around it takes about 4.6 mm2. That plan cannot meet the goal. The plan family below stands the
three equation memories side by side in one south row of 3 x 784.48 = 2,353.44 um, keeps the capture memories in two
columns, and puts the coefficient memory and ``cap_combined`` in the east column beside R3 and R4. The east column
stays open across R1 and R2 for the north-south buses. The rows of the family are listed below from north to
south.

=====  ==========================================================================================
Row    Macros, west to east
=====  ==========================================================================================
R1     ``cap_module0``, spine, ``cap_module4``, open east column
R2     ``cap_module1``, spine, ``cap_module5``, open east column
R3     ``cap_module2``, spine, ``cap_module6``, east column holding ``coefficients`` and
       ``cap_combined`` beside R3 and R4
R4     ``cap_module3``, spine, ``cap_module7``
South  ``equation_module0``, ``equation_module1``, ``equation_combiner``, side by side
=====  ==========================================================================================

Such a plan needs a core of about 2,530 x 1,500 um, about 4.14 mm2 of die at an aspect ratio of 1.6. The outline is
chosen from placed trials of at least two macro plans that can meet the goal, such as this one and one with a
narrower spine or other places for the east-column macros. Each plan is checked for overlaps, halos and the width
of the north-south passage before it is routed. Each trial is placed and routed globally before and after the clock
tree, and judged on overflow, congestion by channel and layer, the placed timing of the deep reads (section 14.6)
and the drop of every window (section 14.7). The channel heights come from measured route use, and CH2 keeps the
181 um that the 87 APB pins take at 2.1 um. The outline is frozen only on a trial with no overflow before and after
the tree, and then held in the derivative's settings as a core aligned to the rows and sites.

The chosen outline, that of trial d2 (plan B, a spine of 100 um), is listed below with its figures from the
floorplan report of the release layout.

==========================================  ==============================  ============================================
Figure                                      Goal or rule                    Release 1.5
==========================================  ==============================  ============================================
Die area                                    at most 4,200,000 um2, aim      3,952,837 um2
                                            about 4.0 mm2
Die and core                                aligned to the rows and sites   die 2,513.76 x 1,572.48 um, core 2,473.44 x
                                                                            1,519.56 um (5,153 sites, 402 rows)
Aspect ratio of the die                     1.4 to 1.6                      1.599
Macro plan and row orientations             the family above                R1 and R3 MX, R2 and R4 R0, R5 MX;
                                                                            ``cap_combined`` in R3 and the coefficient
                                                                            memory in R4 of the east logic column
Channels and north-south passage            measured route use              N0 110.2, CB 222.0, CH2 223.0, S0 20.2 um;
                                                                            spine 100 um and the east logic column open
                                                                            across R1 and R2
Starting utilization                        reported against the core       60.1%
Supply tap centres                          section 14.7                    west and east at y 906.96 and 302.16 um
                                                                            (VDD) and 921.96 and 317.16 um (VSS); south
                                                                            at x 1,283.66 (VDD) and 1,298.66 um (VSS)
==========================================  ==============================  ============================================

14.9 Sources and verification
-----------------------------

The RTL is that of release 1.2 (``rtl/`` with the ECO's patch) with the derivative's own patch,
``deep512/rtl.patch``, which changes only what the depth sets: the capture and sequencer counters, the memory
wrappers, the address windows, INFO, the STATUS counts, the BIST ranges and the width of the update cycle counter.
``make deep-sources`` applies both patches to a copy under ``build/deep512``. The reference model takes the capture
length as a parameter, and its 256-sample output stays byte for byte that of the locked vectors. The derivative's
512-sample cases are generated by the model into ``deep512/cases``, in the format of ``tests/cases``.

The derivative's testbench is that of release 1.2 with the patch ``deep512/tb.patch``, which scales every wait and
bound that depends on the capture length. The testbench, the ECO's test patch and the vectors of releases 1.1 and
1.2 stay unchanged. Besides the runs of section 11, at 512 samples, it covers:

- Every entry of every fit, checked bit-exactly against the model.
- APB reads of samples 0, 255, 256 and 511 of every capture, module 7's last word at 0xFFFC among them.
- Refused reads at 0x8800 and in the space between windows.
- A case that drives an accumulator to its bound.
- The update length against both its bounds, the passes times 512 and at most 64 cycles more.
- The virus and capture windows of section 14.7, with the length of the virus window, the lanes' activity in it and
  the link's pauses.
- The BIST, with a planted fault in the upper half of a deep macro, so that the ninth address bit is tested.

The sign-off configuration ``signoff/dpd_adapt_512.toml`` includes the locked limits of the derivative, which are
those of release 1.1 with the goals of sections 14.1 and 14.8 (``bench_update_cycles`` at most 81,472,
``die_area_um2`` at most 4,200,000) and a ceiling of 64,000 cells. It takes the derivative's netlist and testbench,
lists the deep masters and has every check of the 135 MHz configuration. Its frozen table starts from the database
of release 1.2 and keeps the ports and the pin order.
