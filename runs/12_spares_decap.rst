.. ============================================================================
.. 12_spares_decap.rst
.. Record of runs R23 and R24: spares, decap, transition limit
.. ============================================================================

=================================================
R23 and R24: spares, decap and a transition limit
=================================================

1. Changes
==========

The RTL stays at commit c7c09d5. The layout was rebuilt from synthesis with four changes of the design review's
later reading (LR-5 to LR-8):

- Spare cell groups after the first placement, inputs tied low, outputs open, dont_touch (``flow/spares.tcl``).
- Decap cells in every gap of four sites or more ahead of detailed routing, and again in the last repair round.
- ``scan_en`` free in the ``shift`` mode, so that capture and ``scan_en`` itself are timed.
- A limit of 0.74 ns on every data edge in the constraints and in sign-off (``timing.max_slew_ns``).

2. Runs
=======

Each run below was made at 8 threads unless noted. The figures are the flow's own (``final_summary.rpt``) or, where
the run says so, sign-off's. The flow's setup figure is lower than sign-off's, because the flow's constraints time
``test_mode`` as a data input, which every sign-off mode holds constant.

======  ===========  =========================  ========  ========  ==========  ==========================================
Run     Commit       Stage, judged by           Setup ns  Hold ns   Cell um2    Finding
======  ===========  =========================  ========  ========  ==========  ==========================================
R23a    888bd73*     global route (flow)        --        --        --          one gcell edge 1 track over the adjusted
                                                                                capacity at cap_module0's pin edge
R23b    10c0b71*     final, sign-off in part    +0.398    +0.096    762,583     81 pins over 0.74 ns, worst 1.644 ns
R23c    10c0b71*     final (flow)               +0.199    +0.053    799,370     a tie cell a load: slower, 2 pins over
R23d    10c0b71*     final, sign-off in part    +0.697    -0.004    769,391     capture port register misses hold
R23e    10c0b71*     final (flow)               +0.250    +0.090    775,184     port hold margin in repair
R23f    69face9      final, sign-off in part    +0.320    +0.095    808,018     netlist unreadable, 2 pins 2 ps over
R23g    5626056*     final, sign-off in part    +0.775    +0.087    818,514     ``pwdata[1]`` without its buffer
R23     5626056      sign-off ``full_8``        +0.707    +0.087    803,973     all pass but record; spare distance
R24a    d918889*     final, sign-off in part    +0.710    +0.103    796,716     6 threads; spare cells at 148.6 um
R24     d918889      sign-off ``full_9``        +0.685    +0.086    822,803     SIGNOFF PASS, record written
======  ===========  =========================  ========  ========  ==========  ==========================================

Runs marked * ran on the working tree before that commit. R23b to R23e and R24a ran in a scratch copy of the
project, and R23b to R23e read the global route's overflow over the adjusted capacity as none, since the router's
message said every such edge still had free tracks. From R23f on, the overflow rule of the flow stands and no run
overflowed. The setup and hold of the runs judged by sign-off are sign-off's, at the slow corner for setup and over
every mode and corner for hold.

3. Causes and fixes
===================

**Transition limit.** With the limit in place, sign-off found 81 pins over it in R23b, the worst at 1.644 ns. Every
one was on the net that holds RESET_B high at the 5,725 registers without a reset. Synthesis drives those pins from
one tie cell, and the timing-driven placement had buffered that net into a tree of about 1,200 cells. Its edges
never switch, so the flow's timer gives them no transition and repair never saw them, but sign-off times them. A tie
cell for every load (R23c) added 5,109 cells to the final database and cost 0.2 ns of the flow's setup slack. Stage
06 now takes such trees out and gives every 8 loads within a 30 um square a tie cell of their own
(``flow/tie_clusters.tcl``): 1,550 tree cells went, and 7,407 loads share 1,670 tie cells. The flow then repairs to
0.70 ns, because sign-off read two pins of R23f at 0.7426 and 0.7411 ns that the flow read under 0.74 ns. R22's
worst data edge, by the same query of its final database at the slow corner with max RC, was 1.891 ns; R24's is
0.644 ns in the flow's reading and 0.712 ns in sign-off's.

**Hold at the port registers.** R23d missed hold at the fast corner by 0.004 ns, from ``cap_data[252]`` into a
capture port register behind its clock gate. Sign-off read that register's clock 0.16 ns after the reference of
the port budget and the flow 0.09 ns. The registers that data ports reach now get 0.10 ns of extra hold margin in
repair. In R23f that margin put a 0.62 ns delay cell on ``coef_ready``'s path behind a weak input buffer, and setup
fell to +0.320 ns. The 0.70 ns repair limit of R23g resized that buffer.

**Port buffers.** Timing repair in stage 06 removed the input buffer of ``pwdata[1]`` in R23g and left the port
driving logic, which sign-off's electrical check refused. The nets between the ports and their buffers are now kept
whole.

**Names.** In R23f the tie nets carried their tie cell's name, and sign-off's netlist reader refused the final
netlist (structure, equivalence and crossings could not run). Tie nets are now ``constant_net_N`` and
``spare_gNN_lowk``.

**Spare distance.** R23 placed its 150 groups to cover the cells of the first placement at 120 um. Repair later put
buffers where no group reached, and the spare check found two logic cells 156.1 um from a group. R24a covered every
point of the rows at 140 um (129 groups), and its worst cell lay at 148.6 um, in a macro's halo, where no row
point of the cover lay. R24 covers at 130 um with 163 groups, and its worst cell lies at 131.5 um.

**Global route.** R23a stopped with one gcell edge one track over the adjusted capacity where the clock trunk and a
hold buffer of ``cap_module0`` cross the macro's top edge. No later run overflowed, so the cause was left as it is.

4. Results
==========

The table compares the layout of 1.0 with R24. The timing and drop figures come from the whole sign-off runs
(``full_7`` and ``full_9``), the others from the flow's final report, the spare check and the own drop check.

=======================================  ======================  ======================
Figure                                   R22 (1.0)               R24
=======================================  ======================  ======================
Verdict                                  SIGNOFF PASS            SIGNOFF PASS
Setup slack, slow corner                 +0.374 ns               +0.685 ns
Hold slack, every mode and corner        +0.076 ns               +0.086 ns
Worst data transition, slow, max RC      1.891 ns (flow)         0.712 ns (sign-off)
Cells, fill and decap aside              43,785                  51,579
Cell area                                723,037 um2             822,803 um2
Spare and tie cells (groups)             none                    2,771 (163)
Spare area, share of other cells         --                      42,588 um2, 5.5%
Utilization, cells and macros            55.6%                   58.5%
Decap cells, area, leakage (typical)     none                    87,229, 1,054,704 um2, 65.2 uW
Fill cells                               110,362                 23,807
Drop at the virus power (sign-off)       0.64% (7.68 mV)         0.71% (8.54 mV)
Virus power (own check)                  101.98 mW               103.30 mW
Drop at 1.25 x virus, VDD / VSS          13.50 / 13.70 mV        13.00 / 13.30 mV
Capture mask registers (clk, pclk)       --                      73 (33, 40)
DRC, LVS                                 clean                   clean
=======================================  ======================  ======================

The starting utilization of the floorplan is 51.9%, as in 1.0, since the outline and the netlist at the floorplan
are those of the RTL freeze. Utilization here is the cells' and macros' area over the core, with spare and tie
cells counted and fill and decap not; R22's figure comes from a query of its final database by the same sum. The
setup slack grew with the transition limit. R22's worst path, from ``u_engine_registers.read_source[1]`` to
``host_rdata[23]``, ran through edges of 0.99 and 1.10 ns. In R24 its edges are 0.42 ns at most and it has 2.087 ns
of slack (``func``, slow corner, max RC, by a query of the final database with the flow's timer). R24's worst path
is an SRAM read into its register.

The lines of ``full_9``'s report::

  PASS  electrical   28 of 28 items passed
  PASS  slack        45 of 45 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          12 of 12 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed, 1606 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dpd_adapt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its worst items::

  slew/func/slow_1p08V_125C   0 pins over; worst rebuffer1666/A 0.7119 ns (at most 0.74)
  setup/func/slow_1p08V_125C  0.68539 ns, cap_module4.macro/A_DOUT[33] to module_read[4].read_register[33]
  hold/func/fast_1p32V_m40C   0.086325 ns, capture_port.group[6].stage2_data[45] to stage3_data[45]

5. Whole runs
=============

Three whole runs judged the layout of R24.

==============  ===========================================================  =====================================
Run             Command and checkout                                         Verdict
==============  ===========================================================  =====================================
full_9          ``signoff run signoff/dpd_adapt.toml --record`` at commit    SIGNOFF PASS, 29 checks; record
                d25edac on the build folder of R24                           written
make signoff    ``make signoff THREADS=8`` in a fresh clone of commit        SIGNOFF PASS, 30 checks with the
                22e2b75 with an empty build folder (36 min 57 s)             record; every own check passes
release         ``make views`` and ``signoff run ... --release`` in another  SIGNOFF PASS, 30 checks, release
                fresh clone of 22e2b75 (``13_release_1_1``)
==============  ===========================================================  =====================================

Both fresh clones rebuilt the layout from synthesis, and each wrote a ``final.def`` byte for byte that of R24
(SHA-256 1bde775a7bf7fc31...). The own checks of ``make signoff`` ended::

  check-scan: PASS
  check-reset-x rtl: PASS
  check-reset-x synth: PASS
  check-reset-x final: PASS
  CLOCK TREE PASS
  CLOCK TREE FIGURES
  IR PASS

``signoff/pending`` is empty.

6. Decap and rule M1.b
======================

The flow had left the kit's decap cells out because, put in after routing as fill, they broke rule M1.b against the
routed pins. Put in ahead of detailed routing, the router sees them, and the kit's deck finds nothing in R23 or R24
(``full_8`` and ``full_9``, drc 3 of 3). The decap cells fill every gap of four sites or more, and fill cells only
what is left of a gap below four sites. DRC now takes 27 minutes of a whole run, against about 8 before, since
every decap cell holds devices.

7. Not checked
==============

Sign-off's own notes stand: the kit's macros are black boxes in DRC and LVS, density was not checked, 340 of 20,808
compare points of its RTL check rest on random cycles, and glitch power is left out. The decap cells' effect on the
dynamic drop is not analysed, since only the static drop is judged. The spare cells were checked by the own spare
check; no metal-only change was tried on them.
