.. ============================================================================
.. 17_grade150_closure.rst
.. Record of the closure runs of the 150 MHz grade
.. ============================================================================

=========================================
Release 1.3: closure of the 150 MHz grade
=========================================

1. Runs
=======

Each run below went from synthesis or placement to the stage named, in the grade's copy of the flow at 8 threads
(``make grade-route grade-gds``). Sign-off figures come from ``signoff run signoff/dpd_adapt_150.toml --only
slack,electrical,clocks`` on the run's ``final.def``; the skew is that of ``make grade-check-clock-tree`` over every
``clk`` register and macro clock pin, on the flow's extraction. Run G14 is the layout of the release.

====  ====================================  ==========================================================================
Run   Result                                Cause and fix
====  ====================================  ==========================================================================
G1    global route after the tree           The flow of 1.1 at 6.666 ns, macro clock lead of 0.30 ns built by the tree
      overflows by 1 track                  builder. The gcell at the spine-side top corner of ``equation_module0``
                                            (799 to 806 um, 417 to 425 um) had 22 of 22 tracks used. The macro pins
                                            were then taken off the clock for the tree and hung on the branches of
                                            their read registers (SG-1).
G2    skew 0.863 ns estimated, overflow 2   Each macro was hung on the lowest net common to all its read registers.
                                            The equation memories' read registers lie under several subtrees, so that
                                            net was two to five levels below the port, and four buffers could not
                                            delay the pins to the schedule (leads of 0.54 to 0.64 ns). The branch net
                                            became one that clocks most of the read registers.
G3    skew 0.516 ns estimated, overflow 3   The tree stood (lead 0.389 ns, 1,028 hold cells), but the global route
                                            overflowed in the gcell of G1 and in the one at the bottom corner of
                                            ``cap_module3`` (capacity 6, use 8). Each is three quarters covered by a
                                            macro, which blocks Metal1 to Metal4, and the demand is the macros' own
                                            corner pins. The 5% route reserve was taken off, since the detailed
                                            router sees the real tracks and the die is a fifth used.
G4    setup +0.273, hold +0.071 ns;         One pin over the 0.66 ns transition limit at sign-off, ``load_slew18952/A``
      electrical fails                      at 0.738 ns, which the flow read at 0.627 ns. The net runs 400 um on
                                            Metal5 over ``cap_module0`` and ``cap_module1``. A comparison of the two
                                            extractions showed the flow's resistance at about half of sign-off's on
                                            every net (median ratio 2.9, 1.8 on nets over 500 ohm), with the same
                                            capacitance: the platform's RC script sets every via to a tenth of the cut
                                            resistance of the technology LEF, and the database keeps that for
                                            extraction. With the LEF's figures set, the flow's extraction matched
                                            sign-off's within 0.4% (median over 44,485 nets). The grade's flow sets
                                            them wherever it reads its constraints and before every extraction.
G5    setup +0.045, hold +0.089 ns;         The worst path was a read of ``cap_module0`` into ``read_register[15]``
      electrical and clocks pass            through three buffers and a 0.319 pF wire. The timing-driven placer had
                                            put 183 of the 768 read registers up to 235 um from their pins and added
                                            buffers on those read data nets. Each read register was then moved to its
                                            pin after global placement.
G6    flow's final setup -0.017 ns;         The move found only 585 read registers, since the placer's buffers were
      skew 0.704 ns                         already in place, and ``read_register[19]`` of ``cap_module0`` stayed at
                                            y = 1,118 um under a 0.342 pF wire. The read registers are now put at
                                            their pins and held (FIRM) during global placement. A first form of the
                                            branch search of this run also took the port net for
                                            ``equation_module1``, which slowed the whole tree by 0.33 ns (skew 1.256
                                            ns estimated); candidates now start three levels below the port.
G7    setup +0.567, hold +0.106 ns;         Timing closed with margin, but the own check read a skew of 0.682 ns
      skew 0.682 ns                         (registers 0.284 ns) and macro leads up to 0.520 ns against the schedule
                                            of 0.40 ns. On the placement estimate the leads had been built to within
                                            0.05 ns. The estimate leaves out the vias of the clock paths.
G8    stage stopped (lead 0.154 ns)         A balance of the late gated branches on global-route estimates hung the
                                            read gates of the capture memories higher, up to level 3, and spread the
                                            registers from 1.60 to 2.31 ns. It was dropped.
G9    setup +0.476, hold +0.104 ns;         The lead is 0.30 ns, sized from the 0.6 ns skew limit with the registers
      skew 0.516 ns; whole run OPEN;        spread over 0.28 to 0.31 ns once extracted, and the branches are built on
      drop 26.2 mV                          global-route estimates. The whole sign-off run ``full_g1`` passed 26
                                            checks, DRC and LVS among them, with only the trigger items of
                                            ``signoff/pending`` open. The own drop check, which had read every via at
                                            the platform's tenth, now takes the cut resistance from the technology
                                            LEF, and it read 26.2 mV on VDD and 23.8 mV on VSS against 24 mV, at
                                            the south edge of ``cap_module3`` and ``cap_module7`` (``ir_grade150``).
G10   setup +0.005 ns, two transition       TopMetal1 pairs were added halfway between the grid's over those two
      misses; drop 23.7 mV                  macros and 60 um of rows below them, each with a stack to every rail. The
                                            drop fell by 2.5 mV only, and the stacks took the tracks of the read
                                            register rows. It was dropped.
G11   setup +0.294, hold +0.091 ns;         The TopMetal1 and TopMetal2 straps, which carry no signal, were widened
      drop 19.8 mV; skew 0.587 ns;          from 2.2 to 4.0 um, which lowers their resistance and triples the cuts
      one lead off schedule                 of each crossing. The supply taps keep their places of 1.1. The drop
                                            passed, but the routed tree put the pins of the coefficient memory 0.446
                                            ns ahead of its read registers, against 0.247 ns scheduled.
G12   setup +0.295, hold +0.091 ns;         The last repairs now read each macro's lead on the extracted tree and
      skew 0.461 ns; drop 19.8 mV           mend one that is more than 0.075 ns off its schedule with a buffer at the
                                            end of its chain; the coefficient memory's chain gained one. G12 was
                                            the layout of the first release record.
G13   setup +0.039 ns (flow);               Two TopMetal1 pairs were added halfway between the grid's pairs over
      skew 0.637 ns; three leads off        the spine's short rails beside the equation and coefficient memories
                                            (SG-7, ``ir_grade150``). The routed tree put the coefficient memory's
                                            pins 0.402 ns ahead of schedule, and the one buffer of the mend left
                                            0.246 ns, so the own clock check failed.
G14   setup +0.480, hold +0.100 ns;         The mend adds as many buffers as the miss needs, at 0.15 ns each (one
      skew 0.588 ns; drop 20.3 mV;          gave 0.156 ns). Three buffers brought the coefficient memory's lead
      BIST groups 23.0 mV at most           within schedule. G14 is the layout of the release.
G15   stage stopped (lead 0.036 ns)         The spine straps over the whole spine, 130 to 1,420 um, to clear the
                                            group-1 spot beside ``cap_module2``, and 0.50 ns for the tree's
                                            skew reserve. The tree stage could build a mean macro lead of only
                                            0.036 ns against the 0.30 ns planned. It was dropped.
G16   stage stopped (lead 0.079 ns)         The whole-spine straps alone, with the reserve of 0.55 ns: mean lead
                                            0.079 ns. The straps beside the capture memories were dropped and the
                                            cause was not traced.
====  ====================================  ==========================================================================

2. Figures
==========

The table gives the runs that reached the final database. Setup and hold are sign-off's worst over every mode and
corner, and the flow's columns are its own final report on its constraints, which leave ``test_mode`` and
``scan_en`` free.

=====  ============  ===========  =============  ============  ==========  ==========  ===========
Run    Setup ns      Hold ns      Flow setup ns  Flow hold ns  Hold cells  Cell um2    Skew ns
=====  ============  ===========  =============  ============  ==========  ==========  ===========
G4     +0.273        +0.071       +0.148         +0.094        1,033       820,007     --
G5     +0.045        +0.089       +0.045         +0.090        1,159       842,083     --
G7     +0.567        +0.106       +0.064         +0.108        1,152       817,576     0.682
G9     +0.476        +0.104       +0.059         +0.103        1,396       830,979     0.516
G12    +0.295        +0.091       -0.262         +0.092        1,278       820,091     0.461
G14    +0.480        +0.100       +0.039         +0.100        1,244       825,075     0.588
=====  ============  ===========  =============  ============  ==========  ==========  ===========

In G12 the setup slack is limited by a path into the basis generator (``u_capture_store.select_data[52]`` to
``u_basis_generator.target_1[21]``, +0.295 ns at the slow corner in ``func`` and ``bist``), and hold by the
crossbar's operand shift (``operand_a[70]`` to ``operand_a[65]``, +0.091 ns at the fast corner). The SRAM reads,
the worst class at 135 MHz, are no longer the limit. The flow's own worst setup paths (-0.262 ns in G12) start at
``test_mode``, which the flow's constraints leave free and every sign-off mode holds at 0. The grid of G12 differs
from that of G9, so its placement and tree differ too, and its slack is 0.18 ns lower.

In G14 the setup slack is limited by the input budget of ``coef_ready`` into ``u_coefficient_link.commit_pending``
(+0.480 ns at the slow corner in ``func`` and ``bist``), and hold by the march's ``capture_bist_wdata[21]`` into
``u_march_bist.group[0]`` (+0.100 ns at the fast corner). The spine straps changed the grid, so G14's placement and
tree differ from G12's. At placement the SRAM reads keep +0.575 ns, the lanes' products +0.491 ns and sums +0.516
ns (``make grade-timing-classes``).

3. Clock tree
=============

The tree of G14 is built without the macro clock pins. Each macro's pins are then hung on one tree net above its
read registers through one to four buffers (``flow/macro_branches.tcl`` of the grade), and its scheduled lead is
0.30 ns ahead of the mean arrival of those registers, or less where the pins would otherwise arrive more than 0.55 ns
before the latest register. ``build/grade150/flow/reports/macro_schedule.txt`` holds the schedule (0.247 to 0.300
ns), the last repairs mend a lead that the routed tree moved, and ``make grade-check-clock-tree`` judges each pin
against the schedule within 0.15 ns. The table gives the figures of the check on the extracted tree of G14.

==============================================  ==============  ==============  ======================
Figure                                          Slow            Fast            Limit
==============================================  ==============  ==============  ======================
Skew, registers and macro clock pins together   0.588 ns        0.242 ns        0.6 ns
Insertion delay                                 2.196 ns        0.934 ns        3.0 ns
Skew among the registers                        0.369 ns        0.147 ns        --
Macro leads ahead of their read registers       0.278 to 0.343  --              schedule +-0.15 ns
Largest miss of the schedule                    0.043 ns        --              0.15 ns
Worst pin pair (functional and BIST pin)        0.000 ns        0.000 ns        0.020 ns
==============================================  ==============  ==============  ======================

The skew of G14 is 0.13 ns above G12's and 12 ps under the limit. Its latest sinks are read registers at the
bottom edge of ``equation_combiner`` (``u_equation_store.read[2]``, 2.196 ns), and its earliest the clock pins of
``cap_module4`` (1.608 ns), whose lead keeps its schedule. The tree's skew reserve stays at 0.55 ns. G15, which
also took it to 0.50 ns, stopped at the tree stage.

Both clock pins of every macro sit on the one net at the end of its chain, so the pair differs by nothing. On the
two-port macro, whose A_CLK is on ``pclk``, A_BIST_CLK shares the net of B_CLK and B_BIST_CLK.

4. Not checked
==============

The branch nets were chosen on global-route estimates, and the extracted leads differed from them by up to 0.2 ns
before the last repairs mended the one that passed the tolerance. The mend is one buffer, so a lead still off after
it would need another round, which the flow does not run. No useful skew beyond the macro lead was tried.
