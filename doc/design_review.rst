.. ============================================================================
.. design_review.rst
.. Faults found in the plan and how each is covered
.. ============================================================================

========================
dpd_adapt: design review
========================

1. Findings on the plan
=======================

Before the RTL was written, the plan of the adaptation engine was read against the customer's requirements by
working concrete cases through it: area and pin counts against the floorplan, timing budgets across the clock and
corner boundaries, the clock and power plans, and the hazards of the design itself. Only faults that could be shown
with a failing case were kept, and the plan was corrected for each. The macro figures were checked against the
kit's Liberty, LEF and datasheets.

The findings are listed below with the case that fails, its severity, the fix that went into the specification
and the testbench run (``test=NAME``) or flow run that covers it. Severity is high where results are silently
wrong or a target is out of reach, medium where the failure needs a narrower set of conditions or costs margin that
the layout can recover, and low where the case is a margin, a power figure or a rule of use.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A sample at positive full scale (0x7FFF) rounded to 12 bits by adding 8 and shifting gives 2048, which
       reads as -2048. Clipping samples then enter the cross and off-diagonal entries with the wrong sign, each
       by about 2^23. Negating a Q component of -2048 to form the conjugate wraps in the same way.
     - high
     - Every conversion to a 12-bit operand rounds half up and then saturates to -2048 to 2047. The conjugate is
       formed through the signs of the product terms, and no operand is negated (specification, section 4).
     - ``test=fullscale``: all 17 streams held at 0x7FF8 to 0x7FFF and at 0x8000, entries compared with the
       saturating reference model.
   * - DR-2
     - A commit's pending flag fell long before its set had left the link, which takes at least 80 cycles and
       longer under backpressure. A second commit could then mix two sets on the link, or APB could write words
       that port B was still reading, and the two-port macro does not arbitrate between its ports.
     - high
     - The link latches its bank when the stream starts. A commit stays pending until word 79 has transferred,
       and while it is pending a second commit and every shadow write are refused with ``pslverr``.
     - ``test=link``: a commit, then ``coef_ready`` held low for 5 us with a shadow write and a second commit
       inside that time. Both are refused and exactly the first set is delivered. ``test=collide`` repeats the
       meeting with reads of both banks.
   * - DR-3
     - Passes run back to back, so the tap registers still hold x(255) of the previous pass, or of another
       module, when a pass starts. Entries of one fit then sum over different sequences, the matrix is not a
       Gram matrix, and the result depends on the fit mask and is unknown after reset.
     - high
     - The delayed taps are zero for n < 1 and n < 2 in every pass. A first-sample flag that travels with the
       data clears the tap registers.
     - ``test=fitmask`` and ``test=fullscale`` with the ``taps`` case, in which each module's drive is zero at
       the start and at full scale at the end. Entries equal the model under several fit masks. The four-state
       reset simulation shows no unknown output.
   * - DR-4
     - Module operands pass through the basis generator and combiner operands do not. With passes back to back,
       the last samples of module 7 and the first of the combiner fit would reach the lanes in the same cycles.
     - medium
     - The sequencer waits for the difference of the two latencies before the first combiner pass. The wait is
       part of the update length (specification, section 3.3).
     - ``test=workload``: passes 143 and 144 of a full update at three lanes (numbered as in the specification,
       section 3.2), the last module pass and the first combiner pass, checked entry by entry against the model.
   * - DR-5
     - A basis generator at full precision needs 16 x 64-bit multipliers and an 80-bit adder for the fifth-order
       terms, about 21,000 cells. The block would then reach about 50,000 cells at four lanes, and the sizing
       rule would force three lanes and 40,704 cycles an update.
     - high
     - The operand is rounded to 12 bits, and the squared and fourth-power magnitudes are rounded again before
       each further product, so no multiplier is wider than 12 x 16 bits. The model is bit-exact to these
       roundings.
     - First synthesis, cells by unit (specification, section 12). The basis generator came to 6,689 cells and
       the block to 37,620 at four lanes and 33,122 at three, and the sizing rule chose three lanes.
   * - DR-6
     - A reset of one domain alone broke the bridge. With ``rst_n`` low, APB could still start a read into the
       held ``clk`` logic, which hung or returned stale data. A toggle synchronizer replayed a commit after
       ``rst_n``. ``presetn`` alone reset the APB side's copy of the active bank to the wrong value, and a
       transfer just after ``presetn`` rose met registers still in reset.
     - high
     - Each domain's reset state is synchronized into the other. Commands and reads use four-phase level
       handshakes that either reset clears on both sides. ``clk`` addresses answer ``pslverr`` at once while
       ``clk`` is in reset. The bank pointer exists only in ``clk``. ``pready`` stays low while the ``pclk``
       reset is asserted or being released.
     - ``test=reset_clk`` and ``test=reset_pclk``: each reset alone during a capture, an update, a stream, an
       APB transfer and a commit, and an access in the first cycle after each reset ends.
   * - DR-7
     - A BIST start in mid-stream raised BIST_EN while the port B memory enable was high, which the datasheet
       forbids, and the link then sent march data with ``coef_valid`` high. A capture or update in progress was
       corrupted without notice. BIST_EN also switches the macro's internal clock, a transition that no timed
       mode covers.
     - high
     - BIST start is refused unless the ``clk`` side is idle, and every functional command is refused while the
       BIST runs. On entry, port A writes are blocked and both memory enables are held low for two cycles before
       BIST_EN rises. Exit is the mirror image. STATUS.CONTENTS_LOST reports that the memories are undefined.
     - ``test=bist``: BIST start refused during a stream, a capture and an update. An assertion that no memory
       enable is high within one cycle of a BIST_EN change.
   * - DR-8
     - With only data, valid and ready on the link, a ``rst_n`` at word 37 left the forward path counting the
       next set from slot 37, and the count stayed shifted.
     - medium
     - ``coef_last`` marks word 79 of a set (``coef_first`` was added later, SR-4).
     - ``test=reset_clk``: ``rst_n`` at word 40, then a whole set with ``coef_last`` on word 79 only.
   * - DR-9
     - The read register sits beside the macro, about 2 mm from the pins, so two or three words are in flight
       when ``coef_ready`` falls. A one-entry skid buffer loses them.
     - medium
     - Reads are issued against credits into a FIFO at the pins that is as deep as the read round trip.
     - ``test=link``: ``coef_ready`` low for 1, 2, 3 and 10 cycles at every word position, with all 80 words
       delivered in order.
   * - DR-10
     - ``paddr[13:0]`` spans 16 KB, but the captures alone need 17 KB and the equations 6 KB.
     - medium
     - ``paddr[15:0]`` with a flat map. Unmapped addresses complete with ``pslverr``.
     - ``test=apb``: the first and last word of every window, and an unmapped address.
   * - DR-11
     - The channels lacked routing tracks. S0 at 60 um had about 215 nets for 192 usable tracks, CH2 at 150 um
       about 430 for 482, and the 274 um of openings across R1 about 680 nets for 686 tracks.
     - medium
     - S0 is at least 110 um and CH2 at least 220 um. ``cap_combined`` moved to the east slot of R2, so that the
       east column is open across R1, and the spine is kept free of cells across R1 and R2. The byte masks are
       tied and the BIST data is registered once before it fans out.
     - Overflow of the first global route of the placed design, with the congestion map kept in the run record.
   * - DR-12
     - The hold times of the SRAM inputs at the slow corner are 1.03 ns on DIN, 0.89 ns on ADDR and up to
       1.38 ns at slow slews, not 0.76 ns. On about 1,500 data pins that means some 3,300 delay cells.
     - medium
     - The macro clock pins are placed about 0.3 ns early on the tree, the byte masks are tied high, the BIST
       data is registered once before it fans out, and about 2,000 hold cells are budgeted in the channels beside
       the macros.
     - Hold at both corners after the clock tree, with the number of hold cells.
   * - DR-13
     - Arming during an update lets a trigger overwrite samples that later passes still read.
     - low
     - ARM is refused while an update or the BIST runs.
     - ``test=collide``: ARM and a trigger during an update.
   * - DR-14
     - A march write costs 63 pJ on a 256x64 macro against 50 pJ for a read, so a BIST over all nine capture
       macros at once draws more current than the power virus.
     - low
     - The BIST runs in three groups of at most five macros.
     - Power of the BIST run, compared with the virus.
   * - DR-15
     - The two-port macro reads out in up to 5.85 ns at the slow corner with derate, which leaves little of the
       7.41 ns period.
     - low
     - Its read register is clocked from the macro's own leaf of the clock tree.
     - Placed timing of the coefficient read path.
   * - DR-16
     - Paths between ``clk`` and ``pclk`` fail hold in a capture cycle, since the tester pulses both clocks.
     - low
     - The ``shift`` mode times capture with ``scan_en`` free, and its crossings keep a setup bound without hold.
       The pattern generator masks the registers that receive such a path, which the capture mask of the
       hand-off views lists (integration notes, sections 7 and 8).
     - ``make views`` (capture mask and its check), ``make check-capture-mask-bad``, sign-off's ``shift`` mode
   * - DR-17
     - The virus load needs the link streaming through the whole accumulation, but one commit delivers a set in
       about 80 cycles.
     - low
     - The virus run commits again as soon as each set has been delivered.
     - ``test=virus``: the activity window shows the link streaming.

One further concern was examined and needs no change. The link's output budget does not lose the 3.0 ns insertion
delay of the clock tree, because port budgets are counted from the mean clock arrival at the registers.

2. Second reading of the plan
=============================

A second reading of the corrected plan, made with the reset and handshake rules in place, found five more cases.
They are listed below in the same form, and their fixes are part of the specification and the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SR-1
     - UPDATE could start while a capture was armed. A trigger during the update then overwrites samples that
       later passes read.
     - high
     - UPDATE is refused while ARMED or CAPTURING, and the DISARM command withdraws an armed capture.
     - ``test=collide``
   * - SR-2
     - An asynchronous reset assertion can change the address and enable pins of an SRAM inside their hold
       window and corrupt a word, including a word of the active coefficient set.
     - high
     - Both edges of each reset are synchronized, and every register resets synchronously, so the SRAM pins
       change only on clock edges in the reset cycle too.
     - ``test=reset_clk`` and ``test=reset_pclk`` check that a reset loses at most the access in progress. The
       timing of the reset cycle is covered by static timing, since the internal reset is then an ordinary
       synchronous input.
   * - SR-3
     - A reset of ``clk`` alone returns the bank pointer to bank 0 and swaps the bank roles under the firmware,
       which can then finish a half-written shadow bank in the other bank and stream a mixed set.
     - high
     - PSTATUS.COEF_STALE is set by every reset and COMMIT is refused until it is cleared. The firmware then
       rewrites all 80 shadow words.
     - ``test=reset_clk``
   * - SR-4
     - ``coef_last`` alone cannot frame the first set after this block is reset in mid-stream, because the
       forward path has no way to find that set's first word.
     - medium
     - The output ``coef_first`` marks word 0 and takes the link's output budget. The forward path restarts its
       word count there.
     - ``test=reset_clk`` and ``test=link``
   * - SR-5
     - After a short ``clk`` reset, a request still held by the ``pclk`` side could be taken as new and a command
       executed twice.
     - high
     - Each domain holds its reset notice until the other acknowledges it. After a reset the ``clk`` side takes
       a request only once it has seen the request line low.
     - ``test=reset_clk``

3. Flow runs so far
===================

The flow has reached a routed layout and whole sign-off runs. The results so far of the flow runs named above are
listed below, from the run records. The testbench runs are not listed here.

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - ID
     - Result so far
     - Run record
   * - DR-5
     - 37,620 cells at four lanes and 33,122 at three, basis generator 6,689 cells.
     - R1
   * - DR-11
     - 8,701 tracks of overflow in the first global route, and none from R13 on, after single-cut grid via stacks
       and a placement density of 0.50. CH2 is 206.5 um, below the 220 um of the fix, because the channels now
       share the height by nets. The whole sign-off runs full_6 (layout R21), full_7 (layout R22) and full_9
       (layout R24, with spare and decap cells) find no DRC error, and LVS passes.
     - R2 to R5, R9 to R16, R21, R22, R24, full_6, full_7, full_9
   * - DR-12
     - Met at both corners on extracted wires, with hold slack of +0.252 ns at the slow corner and +0.071 ns at the
       fast corner. The macro clock pins lead the registers by 0.299 ns at the slow corner, and 1,597 of the 2,539
       hold cells delay SRAM inputs. On layout R21 the macro clock pins lead by 0.288 ns at the slow corner, and
       the whole sign-off run full_6 gives +0.057 ns of hold. On layout R22 the macro clock pins lead by 0.291 ns
       at the slow corner, and full_7 gives +0.076 ns of hold. On layout R24 they lead by 0.293 ns, and full_9
       gives +0.086 ns of hold.
     - R16, R21, R22, R24, full_6, full_7, full_9
   * - DR-14
     - ``make bist-power`` on layout R22 (routed netlist, typical corner, each group's own window, SRAM clock-pin
       energy counted by edge): the groups draw 65.19, 69.52 and 51.19 mW against 101.98 mW for the virus in the
       same analysis. The largest static drop of a group is 14.10 mV on VSS beside ``equation_module0``, at its own
       power, above the virus's worst point at the virus power (10.96 mV) and under the limit. The whole sign-off
       run full_7 gives a drop of 7.68 mV (0.64%) at the virus power by its own analysis. On layout R24 the
       groups draw 65.72, 70.05 and 51.79 mW against 103.30 mW, the largest drop of a group is 11.92 mV on VDD
       beside ``equation_module0`` (the virus's worst at the virus power is 10.64 mV), and full_9 gives 8.54 mV
       (0.71%).
     - R21, R22, R24, full_7, full_9
   * - DR-15
     - The clk setup slack of the routed block R22 is +0.374 ns at the slow corner in the whole sign-off run
       full_7, in every mode. The coefficient read path is not reported alone. The earlier misses of R17 to R20
       were on paths from the basis generator to the crossbar and from the combined capture read register to the
       BIST fail register, not on the coefficient read path. On layout R24 full_9 gives +0.685 ns, on an SRAM read
       of ``cap_module4`` into its read register.
     - R8, R16, R21, R22, R24, full_7, full_9
   * - DR-17
     - The virus run on the placed netlist keeps the link busy 75% of its 4,154-cycle window, with pauses of at
       most 31 cycles.
     - IR1

4. Later reading of the block
=============================

A reading of the block as it stood after the first whole sign-off runs, made against the kit's macro Liberty and
the run records, found four more cases (LR-1 to LR-4). A reading of the hand-off of version 1.0 against what a
production block carries found four more (LR-5 to LR-8). They are listed in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - LR-1
     - The power analysis weighs each condition of an SRAM's clock-pin energy by the product of its enables'
       shares of time, so a march and any macro busy for part of a window are undercounted: the whole BIST run
       drew 59.0 mW against a mean of 66.0 mW over its halves. The march also drove the BIST enables of all nine
       capture macros through both capture groups, so each macro of the idle group took 7.6 mW, and the capture
       groups drew 99.7 and 100.0 mW against 101.5 mW for the virus.
     - medium
     - The analysis counts every macro clock edge by its enables' state in the dump. Each single-port wrapper
       gates its BIST enables with its BIST_EN. The virus power rose to 102.0 mW, and no spot reaches 18 mV.
     - ``make check-power-method`` (and its bad case), the idle check of ``make bist-power``, run R22
   * - LR-2
     - The BIST's power was taken over thirds of the run, not over the groups' own windows.
     - low
     - The wrapper bench prints each group's window from the macros' BIST_EN pins, and the BIST activity comes
       from its run on the layout's netlist.
     - ``make bist-power``
   * - LR-3
     - No run showed the BIST finding a faulty memory, so "the BIST passes on every macro" proved nothing.
     - medium
     - None in the design: the BIST found every planted fault. A wrapper bench plants one fault a run, in each
       kind of macro, and one coupling fault that only the descending elements find. The specification lists the
       fault classes covered.
     - ``make check-bist-faults`` (eight cases) and its bad case
   * - LR-4
     - The own clock check measured ``clk`` alone, and the ``pclk`` tree had last been measured two layouts
       earlier.
     - low
     - The check reports the ``pclk`` tree at both corners as figures, since the specification sets it no limit.
     - ``make check-clock-tree`` on the final database
   * - LR-5
     - The block had no spare cells, so a logic fix after tape-out would need every mask.
     - medium
     - Groups of 17 spare cells and their tie cells are placed after the first placement so that every point
       of the rows lies within 130 um of a group. Inputs are tied low, outputs open, and every spare is
       dont_touch, off the scan chains and off the clock trees (integration notes, section 9).
     - ``make views`` (spare table and ``scripts/check_spares.py``), ``make check-spares-bad``, sign-off's
       netlist, LVS and power checks
   * - LR-6
     - Nearly half of the core was fill, and the kit's decap cells were left out for rule M1.b.
     - low
     - Decap cells take every gap of four sites or more ahead of detailed routing, and again in the last
       repair round, so the router sees them. Fill closes the rest.
     - Sign-off's DRC and LVS, ``make check-ir``
   * - LR-7
     - ``scan_en`` was held constant in every mode, so no mode timed it, although it falls and rises around
       every capture cycle, and the ``shift`` models gave it no arcs.
     - medium
     - ``shift`` leaves ``scan_en`` free under the shift port budget, and its models gain setup and hold arcs on
       ``scan_en``. The capture mask is a hand-off view.
     - Sign-off's ``shift`` mode, the ``shift`` models, ``make views`` (capture mask check)
   * - LR-8
     - Data edges had no limit below the cells' own (2.51 ns). R22's worst pin had 1.89 ns at the slow corner,
       on a tree of about 1,200 buffers that held the RESET_B pins of the registers without a reset high.
     - medium
     - Every data edge is held to 0.74 ns, a tenth of the ``clk`` period, in the constraints and in sign-off.
       The constant nets are rebuilt as local tie cells, and the flow repairs to 0.70 ns.
     - Sign-off's electrical check (``timing.max_slew_ns``)

5. Change request CR-1
======================

A reading of change request CR-1 as first written into the plan, made against the customer's requirements, the
interface of release 1.1, the RTL of the capture port and the registers, the spare-cell notes and the sign-off
command's rules for frozen designs, equivalence and ECOs, found five cases (CR-1.1 to CR-1.5) and one contradiction
with the requirements' rule for an ECO (CR-1.6). The plan was corrected for each, and the fixes are part of the
specification, section 13, the interface specification and the integration notes. A reading of the patched RTL
against the interface's table of requests that meet, and the sweep of ``test=trigger`` that fails on the first
patch, found one more case (CR-1.7), fixed in the RTL patch and the ECO before release.

The run ``test=trigger`` of the patched testbench holds the directed cases of the change: a gate held high across
ARM, a pulse train with the block armed and disarmed, a reset with the gate held high and one with it held low, a
repeated ARM and a DISARM in the edge cycle, TRIGGER_MISSED set, held and cleared, a set against a clear in one
cycle, ``cap_valid`` low in the edge cycle, and INFO. ``test=collide`` is changed where it relied on the level
start. The findings are listed below in the same form as above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CR-1.1
     - The pin register resets to 0, so a gate held high through a ``clk`` reset goes from 0 to 1 on the first
       clock after the reset, which the first wording took as a rising edge. TRIGGER_MISSED is then set by a
       gate that was never seen low. A register of the previous sample that resets to 1 does not help, because
       it loads the pin register's 0 on that clock, and the spare flops reset only to 0.
     - high
     - An edge needs a sample of 0 taken after the reset. ``trigger_low`` and ``trigger_edge`` both reset to 0
       and take the trigger from the pin register's D net, so the pin register's reset value is never a sample
       (specification, section 3.1, and interface specification, section 2).
     - ``test=trigger``: a reset with the gate held high (no edge, no flag) and one with it held low (the next
       rise starts a capture). ``test=collide`` as changed.
   * - CR-1.2
     - With ARMED at 1 the firmware writes ARM again to clear the flag, and the gate rises in the cycle in which
       that ARM takes effect. ARM has priority over the start, so no capture starts, and the first wording's
       causes (not armed, the ARM cycle, a capture in progress) set nothing while the ARM clears the flag. The
       pulse is lost with ARMED at 1 and TRIGGER_MISSED at 0. A DISARM in the edge cycle loses it in the same way.
     - high
     - Every edge that starts no capture sets the flag, whatever the reason, and the set wins over the ARM's
       clear. The outcomes are listed in the interface specification, section 5.
     - ``test=trigger``: a repeated ARM and a DISARM in the edge cycle, and a set against a clear in one cycle.
       ``test=collide`` as changed.
   * - CR-1.3
     - The spare-cell notes of 1.1 wired a spare flop's reset pin to the synchronized reset. That is an
       asynchronous clear, which the RTL's synchronous resets do not have. It acts one cycle early and follows
       ``rst_n`` directly in ``test_mode``, so the equivalence check fails on the new registers. A register
       structure chosen by slack after the RTL patch is written, or a level stored inverted, leaves registers
       without a counterpart in the reference in the same way.
     - high
     - RESET_B is held inactive through a spare inverter on the group's tie-low net, and the synchronous reset is
       built into D. The register structure, names and polarities were fixed on the 1.1 database before the RTL
       patch was written (integration notes, section 9).
     - Sign-off's ``equiv`` and ``rtl`` checks of the ECO's configuration (``signoff/dpd_adapt_cr1.toml``)
   * - CR-1.4
     - A register that samples the trigger straight from the port net has none of the hold cells of the port
       registers of 1.1, and the ECO may add no cell. Most ``clk`` leaves near the capture pins drive the gated
       clocks of the capture stages, which stop while the block is not armed, so edges would then go unseen.
       The other leaves are at the fanout limit of 8.
     - medium
     - The new registers take the trigger from the pin register's D net, behind its hold cells, and are clocked
       from ungated ``clk`` leaves with fanout to spare and an arrival close to the pin register's. Spare
       inverter pairs serve as delay where hold falls short, and none was needed.
     - ``make eco-paths`` (hold of the new registers at the fast corner in every mode, their clock arrival
       against the pin register's) and ``make check-clock-tree`` on the ECO database
   * - CR-1.5
     - The first wording left the new flops off the scan chains. In a capture cycle that reads STATUS, bit 11
       of the read data then comes from a flop that no pattern loads, the start depends on state that no
       pattern sets, and the new logic goes untested, against the full scan of the requirements.
     - medium
     - The new flops are stitched into chains 5 and 6 in metal, and one register moves from chain 6 to chain 7,
       so every chain holds 716 registers. Their scan enables are on ``scan_en`` buffer nets with fanout to
       spare (integration notes, section 7).
     - ``make check-scan`` on the ECO netlist through the changed chains, and the hold of the new scan links in
       ``shift`` (``make eco-paths``)
   * - CR-1.6
     - The first wording lifted the RTL freeze and changed the RTL in place. ``make`` could then no longer
       rebuild the 1.1 database that the ECO starts from, against the requirements' rule for an ECO. Its
       clearing of TRIGGER_MISSED by a repeated ARM also broke the interface's rule that such an ARM changes
       nothing else.
     - high
     - The RTL stays frozen at commit c7c09d5, and CR-1 changes neither the testbench nor the flow's scripts
       that build 1.1. CR-1 is a patch in ``eco/`` that ``make``
       applies to a copy, and the ECO is a script on the 1.1 database with its own sign-off configuration, with
       the same limits, a frozen table and its own targets (specification, section 13). The clearing by a
       repeated ARM is written as an exception to that rule (interface specification, section 4.3).
     - ``make signoff``, which rebuilds 1.1 from the frozen RTL before the ECO, the ECO's edit stage, which stops
       on a start database of another digest (``make eco-start-bad``), and sign-off's frozen check
   * - CR-1.7
     - An accepted ARM reaches the capture port through a register, one cycle after its acceptance. With ARMED at
       1, a rising edge in the cycle of the acceptance starts a capture, and the ARM abandons it in the next
       cycle. The edge started a capture, so it set nothing, and the ARM then cleared the flag: the pulse is
       lost with ARMED at 1, CAPTURING at 0 and TRIGGER_MISSED at 0, the case CR-1.2 closes for the ARM's own
       cycle.
     - high
     - An ARM that meets the capture port's ``accepting`` register at 1, which happens only in this case since
       ARM is refused while CAPTURING is 1, sets TRIGGER_MISSED (specification, section 3.1, and interface
       specification, section 5). The ECO builds the term from two more spares of group 107. ``accepting`` is
       taken rather than CAPTURING because the net of CAPTURING has a Metal5 wire, which a reroute would change.
     - ``test=trigger``: the sweep of one rise over every cycle of a repeated ARM, whose rise in the cycle before
       the ARM takes effect must give ARMED 1, no capture and TRIGGER_MISSED 1. The run fails on the RTL patch
       without the fix.

``make eco-mutants`` runs 14 mutants of the CR-1 logic against the patched testbench. The trigger run kills 13. The
one that drops the BIST clear from the start term cannot change an output, because the clear never meets a start,
and it is listed with that reason.

The path table of ``make eco-paths`` on the ECO database gives a worst setup slack of +1.534 ns over the new paths
(D of ``trigger_edge``, slow corner) and a worst hold slack of +0.185 ns (the scan link into ``trigger_low``, fast
corner), over the ``func``, ``bist`` and ``shift`` modes. At the fast corner the latest clock arrival of the new
registers is 0.988 to 0.995 ns, against 0.987 ns at the pin register. The router reports no DRC error and no
antenna violation on the 48 nets routed again.

6. Speed grade (release 1.3)
============================

A reading of the plan of the 150 MHz grade as first written, made against the requirements, the grade's locked
limits and the kit's SRAM and cell Liberty, found the three cases SG-1 to SG-3 and the lesser points below, and the
plan was corrected for each (plan, section 12.2). The grade's own runs found four more (SG-4 to SG-7). The runs
named are those of the closure record (``runs/17_grade150_closure.rst``), and G14 is the layout of the release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SG-1
     - Release 1.1 measured 0.459 ns of skew over the registers and macro clock pins together, with a mean macro
       lead of 0.293 ns. The first wording raised the lead to 0.5 ns and judged the registers and the macro pins
       apart, so a tree that passed it could reach about 0.8 ns against the requirements' 0.6 ns, and nothing
       measured the required figure.
     - high
     - The own check keeps 0.6 ns over every ``clk`` register and macro clock pin together. Every read data pin
       drives its read register at the pin. The macro pins leave the clock while the tree is built, and each
       macro's pins are then hung on a tree net above its read registers, scheduled 0.30 ns ahead of their mean
       arrival, or less where a pin would arrive more than 0.55 ns before the latest register. The plan's 0.4 ns
       gave 0.682 ns of skew (G7), because the registers spread over 0.28 ns once extracted.
     - ``make grade-check-clock-tree`` on G14: skew 0.588 ns slow and 0.242 ns fast, insertion 2.196 ns, every
       macro pin within 0.15 ns of its schedule (largest miss 0.043 ns); the schedule of 0.1 ns in ``make
       check-clock-tree-pairs-bad`` fails
   * - SG-2
     - At placement the lanes' product and sum stages had the same slack, +0.65 to +0.69 ns at 7.41 ns, so at
       6.666 ns both would be short by about 0.07 ns, and moving logic between them would only move the
       shortfall.
     - medium
     - The fallback moves logic into a neighbouring stage with slack, or adds a third lane stage with the product
       in carry-save form, as a patch that the locked testbench must pass, if placed timing is not within about 3%
       of the period. Synthesis at the grade's clock made the fallback unneeded, and no RTL change was made.
     - The trial (``runs/16_grade150_trial.rst``): products +0.389 ns and sums +0.499 ns at placement in G1,
       +0.484 and +0.554 ns in G12, +0.491 and +0.516 ns in G14; sign-off of G14 reads its worst setup path,
       +0.480 ns, at the input ``coef_ready``, not in a lane
   * - SG-3
     - The macros' Liberty times read data only from the functional clock pin, while BIST_EN hands the macro to
       its BIST clock pin. A BIST pin 0.2 ns after its functional pin turns a read shown at +0.13 ns into -0.07 ns
       at the slow corner, with nothing to see it.
     - medium
     - Both clock pins of each macro sit on the one net at the end of its branch, and the own check holds their
       arrivals within 20 ps, on the grade's database and, as figures, on 1.2's. On the two-port macro, whose
       A_CLK is on ``pclk``, A_BIST_CLK is held to B_CLK.
     - ``make grade-check-clock-tree``: 0 ps on every macro at both corners; the BIST pin moved 30 ps late in
       ``make check-clock-tree-pairs-bad`` fails. BIST reads of the grade keep +0.619 ns of setup and +1.609 ns
       of hold (``make bist-read-slack``, which fails with the BIST pins moved 2 ns late in ``make
       bist-read-slack-bad``). On 1.2's database the pairs differ by up to 73 ps (the BIST pin of
       ``cap_module1`` early) and the BIST pins of ``cap_module7`` and ``equation_combiner`` arrive 44 and 26 ps
       late, an open finding of 1.2, where those macros' BIST reads keep +1.519 ns of setup and +1.626 ns of hold
   * - SG-4
     - The trigger run of 1.2's testbench waited for a ``pclk`` edge 0.3 to 0.55 ns after a ``clk`` edge and gave
       up after 2,000 ``pclk`` cycles. At 6.666 ns against 20 ns the phase moves by 2 ps a ``pclk`` cycle, so such
       an edge comes once in 3,333 cycles, and the run failed on the RTL and both netlists of the grade with no
       fault of the design. At a period that divides 20 ns the phase never moves.
     - high
     - The ECO's test patch now sets the sweep's phase. At an idle ``pclk`` rise it lengthens the next low phase
       of ``pclk`` by the whole picoseconds that put the following rise at the chosen phase after a ``clk`` rise,
       so the sweep is aligned two ``pclk`` cycles after it asks. The phase is the one nearest 0.425 ns in 0.3 to
       0.55 ns at which the aligned rise and the 20 after it keep 0.15 ns from every ``clk`` rise, and the bench
       checks that premise on the real edges of every aligned transfer. The run takes periods of 5.000 to 10.000
       ns in whole steps of 2 ps at which such a phase exists and refuses any other. Only the sweep changed, and
       its printed outcomes at 7.41 ns equal those of the patch of 1.2 line for line.
     - ``make grade-trigger``: the grade's synthesized and final netlists pass at 6.666 ns and the RTL at 10.000
       ns. ``make grade-trigger-bad``: the premise check fails with the phase forced to 50 ps at 6.666 ns and to
       425 ps at 6.700 ns, and 6.6667 and 6.700 ns are refused. The grade's bench, gate simulation, coverage and
       mutants pass at 6.666 ns in ``full_g4``, and 1.2's bench, coverage and mutants and ``make eco-mutants`` pass
       at 7.41 ns
   * - SG-5
     - The platform's RC script sets every via to a tenth of the cut resistance of the technology LEF, and the
       database keeps it for extraction. The flow's extraction then read about half of sign-off's resistance, and a
       pin on a 400 um Metal5 net passed the 0.66 ns limit in the flow at 0.627 ns and failed it at sign-off at
       0.738 ns (G4).
     - medium
     - The grade's flow sets the LEF's cut resistance wherever it reads its constraints and before each
       extraction, and its extraction then matches sign-off's within 0.4%. Release 1.1 and 1.2 keep the flow as
       it was, so that they rebuild byte for byte. Their sign-off figures come from sign-off's own extraction,
       while their own clock-tree checks read the flow's.
     - G5 and later: electrical passes at sign-off; the median ratio of the two extractions over 44,485 nets
       is 1.004
   * - SG-6
     - The timing-driven placer put 183 of the 768 read registers up to 235 um from their read data pins and
       added buffers on those nets, so that a read of ``cap_module0`` reached its register through a 0.319 pF
       wire at +0.045 ns (G5).
     - medium
     - Every read register is put at its pin and held there while the rest is placed, and the legalizer puts it
       in the nearest free site.
     - The trial: SRAM reads +0.577 ns at placement in G12 and +0.575 ns in G14 against +0.257 ns in G1;
       sign-off of G14, where the reads are no longer the limit
   * - SG-7
     - The plan judged the BIST against the virus by total power and solved each macro group's window at its own
       power. Group 3, the equation and coefficient memories and the lightest group (57.11 mW), dropped 23.81 mV
       on VSS beside ``equation_module0`` on G12, 29.80 mV at the 1.25 times that the virus is judged at, where
       the virus gave 19.80 mV.
     - medium
     - ``make bist-power`` now solves every group's window at 1.25 times its own power against 24 mV per rail.
       The spine's Metal1 rails beside the equation and coefficient memories end at the macro halos, so each was
       fed by the one-cut stacks of two grid straps alone, about 80 ohm each, and the march's data buffers sit in
       the rows at the top edge of ``equation_module0``. Two TopMetal1 pairs halfway between the grid's pairs give
       each of those rails two more stacks (G13). The capture spine keeps its rails as they were. With the same
       straps over the whole spine the tree stage built a mean macro lead of 0.079 ns against the 0.30 ns planned
       and stopped (G16), and the cause was not traced.
     - ``make bist-power`` on G12: FAIL, 29.80 mV VSS. On G14: every group and the whole run under 24 mV at 1.25
       times (worst 23.00 mV VSS, group 1), group 3 19.70 mV VDD and 17.80 mV VSS. ``make bist-power-bad``: G14
       with its spine straps taken out fails group 3 beside ``equation_module0``. 1.2's database (``make
       eco-bist-power``): worst 23.22 mV VDD, group 3, under the limit

The lesser points of the same reading are covered as follows. A 5,000-cycle window cannot hold a whole BIST run, so
the BIST power run covers each macro group's window, and the heaviest group, the east capture column with the
combined memory, is compared with the virus (``make bist-power`` on the grade). The port budgets stay in
nanoseconds, and after uncertainty the capture inputs leave 3.15 ns and the link outputs 2.75 ns (sign-off's sdc
and slack checks of the grade). The tree keeps its depth (fanout 8 over 5,610 sinks, 2.3 mm from the clock pin), so
the derate on the read paths is given back by the shared branches, not by a shallower tree.

7. Compact outline (release 1.4)
================================

A reading of the plan of the compact outline as first written, made against the requirements, the specification's
floorplan section, the records of the global route's overflow, the drop and the grade's closure, and the SRAM LEFs,
found the four cases below. The first wording set the outline by a starting utilization of 60% (about 2,103 x
1,402 um of core, a die of at most 3,130,000 um2). The plan was corrected for each (plan, section 12.3). The runs
named are the floorplan trials t1 to t12 (``runs/19_compact_trials.rst``) and the closure runs C1 to C6
(``runs/20_compact_closure.rst``); C6 is the layout of the release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CO-1
     - At 2,103.36 um the two macro columns and the spine leave 374.4 um east of them, and ``cap_combined`` is
       416.64 um wide, so it overlaps ``cap_module5``. Fitting it with its halos closes the north-south passage
       across R2 from about 255 to about 98 um, for about 600 nets.
     - high
     - The width follows the macro plan. The compact plan (plan B) moves ``cap_combined`` to R6, east of the
       coefficient memory, facing north into the east logic column, so the whole column is open across R1 and R2.
       Each trial's floorplan check holds the macros apart with their halos. 1.2's plan (plan A) can only narrow its
       corridor: at 2,240.16 um its passage is 254.6 um (t1).
     - Trials t1 to t12, floorplan check (49 checks each) and route use of the passage: in C6's outline 159.7 +
       451.5 um between the macros, Metal4 used at 0.451 at the busiest height after the tree (t12), against 0.767
       in 1.2
   * - CO-2
     - The rows take 790.9 um of the 1,402.4 um core, leaving 611.5 um of channel for 2,432 nets, 24% above the
       usable tracks by the specification's count, and about the density at which 1.2's placement overflowed.
     - high
     - The outline was chosen from trials placed and routed globally before and after the tree. The channel heights
       come from the global route's peak use of Metal3 and Metal5 across each channel in 1.2 (CH2 the busiest, at
       0.906), and N0 was then sized for its cells as well (C4). The locked goal is at most 3,300,000 um2.
     - t1 to t12: overflow before and after the tree and the use of each channel; t8 and t12 route with none.
       Release outline 3,248,251 um2, channels' Metal5 peak use across their height 0.723 to 0.870 after the tree
       (t12). The aim of about 3.13 mm2 was not reached (t9, t10 stopped in the tree stage; t2, t5, t11 overflowed)
   * - CO-3
     - With the LEF's via resistance, 1.2 drops 19.3 mV for the virus, 18.63 mV for BIST group 2 and 23.22 mV for
       group 3 at 1.25 times. Denser logic raises the local current by up to about 31%.
     - medium
     - The grid starts from the grade's (4.0 um TopMetal1 and TopMetal2 straps, spine straps beside the equation
       memories), and every trial and closure run is solved for the virus and each BIST group. The spine is closed
       to cells across every pair of macro rows, where its rails are short (C1's groups 1 and 2 failed there at
       27.80 and 28.12 mV), and the TopMetal2 straps, which carry no signal, are 8.0 um wide (C6). No local strap
       was added in a channel.
     - ``make compact-checks`` on C6: ``check-ir`` and ``bist-power`` at 1.25 times, with the LEF's via
       resistance, figures in ``runs/ir_compact.rst``; ``bist-power-bad`` fails without the spine straps
   * - CO-4
     - A core sized by the utilization rule moves with the netlist: 602,000 um2 of cells would give a die over the
       goal, while two netlists of the same RTL have differed by 0.2%.
     - medium
     - The chosen outline is frozen in the derivative's settings as a core on the site and row grid, 2,180.16 x
       1,409.94 um (4,542 sites, 373 rows), and the floorplan check reports the starting utilization (57.6%) and
       the aspect ratio (1.518) against it.
     - ``make compact-check-floorplan`` (frozen core, aspect ratio 1.4 to 1.6, utilization within a point);
       ``make check-floorplan-outline-bad`` fails on another core and a range without the outline

The lesser points of the same reading are covered as follows. The grid of 1.1 has no Metal5 straps over logic, so
narrowing them frees nothing, and the plan no longer offers it. CH2 keeps at least the 181 um that the 87 APB pins
take at 2.1 um (216.6 um as placed). The north pins keep the order and edges of 1.2, at the pitch that each column
gives, which sign-off's frozen check holds against the 1.2 database.

8. 512-sample derivative (release 1.5)
======================================

A reading of the plan of the 512-sample derivative as first written, made against the requirements, the
specification's data flow, number formats, memories, BIST, timing and floorplan sections, the interface's address
map and registers, the RTL of the capture store, sequencer and march controller, the records of release 1.4, and
the kit's SRAM LEF and Liberty views, found the five cases below. The plan was corrected for each (plan, section
12.4). The runs named are the derivative's bench (``signoff run signoff/dpd_adapt_512.toml --only bench``), the
floorplan trials d1 to d3 (``runs/22_deep512_trials.rst``) and the closure runs (``runs/23_deep512_closure.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DC-1
     - The testbench of 1.2 times the virus from the trigger to UPDATE_DONE and fails above 5,000 cycles. With
       512-sample passes that run takes about 8,258 cycles, so the bench, gate simulation, coverage and mutants
       would fail, and the virus power would be scaled from a window the derivative cannot have.
     - high
     - The derivative's virus window lies inside the combiner accumulation: nine passes (4,608 cycles) from the
       first combiner pass, with the capture and UPDATE before it and the link streaming through it. The bench
       checks its length, the lanes' activity (combiner entries 0 to 26 against the model) and the link's pauses
       (at most 100 cycles), and prints it for the power and drop analysis (specification, section 14.7).
     - ``test=virus`` of the derivative's bench: window 12,779 to 46,924 ns (4,608 cycles), link busy 75%; the
       drop of that window at 1.25 times on every trial and on the final database
   * - DC-2
     - At real clock slews and loads the 512x64 access at the slow corner is 6.47 to 6.50 ns and the read
       registers have 0.31 to 0.34 ns of setup, so the deep reads keep about +0.09 ns before any unshared clock
       path, and the trees of 1.3 and 1.4 would leave about +0.04 ns.
     - high
     - Each deep macro's clock pins are scheduled 0.45 ns ahead of its read registers within the skew bound, on a
       branch above them. Where a macro's read registers sit too early in the tree for that lead, the tree stage
       gives their leaf nets a chain of buffers of their own, and the last repairs leave a deep macro's lead
       alone where a mend would take it under 0.40 ns. The clock-tree check holds every deep macro to a least
       lead of 0.35 ns besides its schedule. An outline was frozen only on a trial whose deep reads keep
       +0.15 ns or more (d2: +0.437 ns placed with 0.35 ns of lead, +0.354 ns after the tree).
     - Trials d1 to d3 (``deep_read`` class); ``make deep-checks`` (``check-clock-tree`` with the least lead,
       ``bist-read-slack``) and sign-off's slack on the final database
   * - DC-3
     - Straps with stacks to every rail over two capture rows, as in run G10, took 2.5 mV off and took the read
       registers' tracks, bringing setup to +0.005 ns. Here the same fix would leave about 0.5 mV of margin on a
       read path with little slack, and the lowest capture row lies 145 um farther from the taps.
     - medium
     - No stack was added in a read-register row. The taps stand at the heights of CB and CH2. Current was added
       where no signal runs: a 6.0 um ring, 10.0 um TopMetal2 straps, and each TopMetal1 strap 2.0 um wider over
       the capture rows, where no rail needs a stack. The spine straps run from the equation row up to N0 on the
       spine's rails. A strip beside the east column's halo edge, where pdngen drops the grid strap's stacks, is
       closed to cells after the tree, and the band between the two logic-column macros, whose rails the macro
       grid leaves without stacks, has no rows. On L7 the virus drops 19.64 / 18.24 mV, the capture 23.71 /
       23.62 mV and the BIST groups at most 14.52 mV.
     - ``make deep-checks``: ``check-ir``, ``capture-power`` and ``bist-power`` at 1.25 times, LEF via
       resistance, on every trial and on the final database (``runs/ir_deep512.rst``)
   * - DC-4
     - The cycle counter behind UPDATE_CYCLES is 16 bits, and a full update of the derivative takes about 81,426
       cycles, so any update of eight or more fits wraps it and the locked goal would be read from a wrong
       figure.
     - medium
     - The derivative's RTL patch widens the counter to 32 bits, as the register map gives.
     - The bench checks every update's length against passes x 512 and 64 more; ``bench_update_cycles`` 81,426
       (limit 81,472); a 16-bit counter fails ``test=workload`` (it reads 15,890)
   * - DC-5
     - While capturing, every capture memory is written every cycle, about 682 pJ a cycle in the deep macros
       against 587 pJ for the virus's reads, and the pin and write stages toggle. In 1.2 to 1.4 the capture was
       averaged into the virus window, and with DC-1's window it lies outside every window solved.
     - medium
     - The capture's 512 cycles are solved as a window of their own at 1.25 times their power against 24 mV per
       rail, taken from the bench's FIGURE lines or from the write edges in the dump. 1.4 is measured the same
       way and not changed: 123.80 mW, 18.30 mV on VDD and 18.90 mV on VSS, in N0.
     - ``make capture-power`` on the derivative's final database (L7: 140.0 mW, 23.71 / 23.62 mV) and on 1.4's
       (``runs/ir_compact.rst``, section 5); ``capture-power-tap-bad`` and ``capture-window-bad`` fail as they must

The lesser points of the same reading are covered as follows. The plan of 1.4 cannot meet the goal, so both
trial plans stand the equation memories side by side in R5. Past module m's sample 511 comes module m+1's sample
256, so the bench reads module 7's last word at 0xFFFC and the refusal at 0x8800. The capture groups' BIST power
rose by 16% and 15% against 1.4 (76.1 and 81.5 mW in L2), under the virus. The bench's BIST cycle window and its
waits that scale with the capture length are scaled in the derivative's test patch.

9. PSTATUS read (releases 1.2.1 to 1.5.1)
=========================================

A sweep of ``rst_n`` falls across the ``pclk`` period, with PSTATUS read back to back from each fall, found the case
below in every product. A reading of every PSTATUS and STATUS field and of the registers behind them
(``apb_registers.sv``, ``engine_registers.sv``, and the status registers of the capture port, the sequencer, the
link and the march controller) found no other field that is read beside a level from which it is set a cycle later:
every other pair of STATUS bits changes on the same ``clk`` edge, and PSTATUS.COMMIT_PENDING is taken directly from
its two sources. The run named is the ``reset_clk`` run of the mended testbench, which ``make ps1-test`` gives the RTL
of 1.2 and of 1.5 without and with the mend, and which sign-off's bench and gate simulation run on each release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - PS-1
     - PSTATUS takes bit 0 (CLK_RESET) from the reset notice of ``clk`` and bit 1 (COEF_STALE) from a register that
       the notice sets on the next ``pclk`` edge. A read registered on the first edge at which the notice is 1
       returns 0x1, or 0x5 with a commit pending, against the rule that COEF_STALE is held at 1 while CLK_RESET is
       1 (interface specification, section 4.2). A COMMIT or shadow write in that cycle is refused through
       CLK_RESET, so firmware is not led into a wrong action.
     - low
     - Bit 1 reads the register OR the notice (``ps1/rtl.patch``). Each product takes the mend as a metal-only ECO
       on its routed database: a spare NOR and inverter of the nearest free spare group drive the one gate input
       of the read path that the register drove, found by ``ps1/edits.py`` as the input of the register's fan-out
       that reaches the D pin of ``read_data[1]`` and no other register.
     - ``reset_clk``: 50 falls of ``rst_n`` across the ``pclk`` period with eight reads each; without the mend 40
       reads fail on 1.2 and on 1.5 and nothing else, with it the run passes at 7.41 and 6.666 ns; the PS-1
       mutants; the equivalence proof of each ECO netlist
