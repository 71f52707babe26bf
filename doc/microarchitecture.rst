.. ============================================================================
.. microarchitecture.rst
.. Units of dpd_adapt and the signals between them
.. ============================================================================

============================
dpd_adapt: microarchitecture
============================

1. Units
========

Every unit is one module in one file under ``rtl/``. The top ``dpd_adapt`` instantiates the units below, the two
reset synchronizers and nothing else. Instance names are ``u_`` followed by the module name, ``lane[l].u_mac_lane``
for the lanes, and ``u_reset_synchronizer_clk`` and ``u_reset_synchronizer_pclk`` for the two reset synchronizers.

=====================  ========  ===============================================================================
Unit                   Clock     Function
=====================  ========  ===============================================================================
capture_port           clk       pin registers, arm and trigger, two more stages, write addressing
capture_store          clk       nine capture SRAMs, their read registers, module and combiner read selection
basis_generator        clk       nine memory-polynomial terms and the target, as 12-bit IQ operands
operand_crossbar       clk       two operands per lane from the module or the combiner sources
mac_lane               clk       conj(a) b, 34-bit accumulate, rounded 32-bit result
pass_sequencer         clk       fits and passes, sample reads, lane selects, result tags, cycle count
equation_store         clk       three equation SRAMs, result writer, host reads
engine_registers       clk       command decoding and checks, ``clk``-side registers, host read routing
domain_bridge          both      request and response handshake, reset notices, status synchronization
apb_registers          pclk      APB3 slave, ``pclk`` registers, shadow writes
coefficient_store      both      two-port SRAM, bank pointer, port A write registers, port B arbitration
coefficient_link       clk       credit-based reads into the pin FIFO, valid/ready output
march_bist             clk       March C- over the 13 macros in three groups
=====================  ========  ===============================================================================

The wrappers are ``sram_1p_256x64``, ``sram_1p_256x32``, ``sram_2p_256x32`` (the kit macros with A_DLY and B_DLY
tied to 1 and the byte masks tied high), ``clock_gate`` (``sg13g2_slgcp_1``), ``bit_synchronizer`` (two flops
``stage1`` and ``stage2``) and ``reset_synchronizer``.

The package ``arithmetic_pkg`` holds the one function that two units share, ``to_operand``, the conversion of a
16-bit sample to a 12-bit operand (specification, section 4.1). ``basis_generator`` and ``operand_crossbar`` import
it.

The wrapper instances carry the macro names of the specification, and each holds its macro as ``macro``. The
macros are therefore found in the netlist as listed below.

=====================  ====================================================================
Macro                  Instance path
=====================  ====================================================================
cap_module0..7         ``u_capture_store.cap_module0.macro`` to ``cap_module7.macro``
cap_combined           ``u_capture_store.cap_combined.macro``
equation_module0..1    ``u_equation_store.equation_module0.macro``, ``equation_module1.macro``
equation_combiner      ``u_equation_store.equation_combiner.macro``
coefficients           ``u_coefficient_store.coefficients.macro``
=====================  ====================================================================

The output ``bist_active`` of ``march_bist`` is left open at the top. Only the case analysis of the ``bist`` mode
reads it.

2. Conventions
==============

- Every control register of a unit resets synchronously on ``reset_n`` low (``preset_n`` in ``pclk``), which the top
  takes from the reset synchronizer of that domain, and so does every register that drives a block output.
- The synchronizer flops have no reset. The registers that take an SRAM's ``rdata`` have none either, because a
  reset term would be logic in the read path, and every consumer of a read register is qualified by a flag that
  does reset.
- A data register that is read only under a strobe or valid flag that resets has no reset. These are the capture
  data registers of ``capture_port`` (pin, stage 2 and stage 3, under ``capture_write``), the request fields of
  ``domain_bridge`` (under the request line), ``host_write``, ``host_address`` and ``host_command`` (under
  ``host_request``), its answer fields (under the acknowledgement line), the FIFO entries of ``coefficient_link``
  (under its pointers), its carried word (under its valid flag) and ``link_address`` (under ``link_read``), the
  port registers of ``coefficient_store`` (``a_address`` and ``a_wdata`` under ``a_write``, ``b_address`` under the
  read strobe), and the BIST address and data registers of ``march_bist`` (under the BIST enables).
  ``engine_registers`` resets all its registers.
- A clock gate's enable includes the reset, so that gated registers see the reset.
- Pulses are one cycle of their clock. Levels crossing between domains go through ``bit_synchronizer``.
- Complex 12-bit operands are packed as ``{Q, I}`` in 24 bits, and complex 16-bit samples as ``{Q, I}`` in 32 bits.
- Sample flags ``first`` (n = 0) and ``last`` (n = 255) travel with the data through every stage.

3. Wrappers
===========

The wrapper ports are listed below. Names with ``a_`` are port A, ``b_`` port B, ``bist_`` the BIST port.

==================  ==========================================================================================
Wrapper             Ports
==================  ==========================================================================================
sram_1p_256x64      clk, reset_n, men, wen, ren, address[7:0], wdata[63:0], rdata[63:0], bist_en, bist_men,
                    bist_wen, bist_ren, bist_address[7:0], bist_wdata[63:0]
sram_1p_256x32      as above with 32-bit data
sram_2p_256x32      a_clk, a_men, a_wen, a_address[7:0], a_wdata[31:0], b_clk, b_men, b_ren, b_address[7:0],
                    b_rdata[31:0], bist_clk, bist_en, bist_a_men, bist_a_wen, bist_a_address[7:0],
                    bist_a_wdata[31:0], bist_b_men, bist_b_ren, bist_b_address[7:0]
clock_gate          clk, enable, test_enable, gated_clk
bit_synchronizer    clk, d, q (two flops, no reset)
reset_synchronizer  clk, rst_n_in, test_mode, rst_n_out (two flops sampling rst_n_in, no reset of their own;
                    ``rst_n_out`` = ``rst_n_in`` in test_mode)
==================  ==========================================================================================

The single-port wrappers tie A_BIST_CLK to ``clk``. ``rdata`` is the macro's DOUT, to be registered by the unit
with no logic in between. Each single-port wrapper asserts that ``men`` and ``bist_men`` are both low in the cycle
before, the cycle of and the cycle after any change of ``bist_en``. The assertion skips a change caused by a ``clk``
reset, which lowers ``bist_en`` and the enables on the same edge, and ``reset_n`` is read for that only. It counts a
change as caused by the reset unless ``reset_n`` was high in the two cycles before it. ``coefficient_store`` checks
its macro in the same way.

4. Signals between units
========================

4.1 Capture
-----------

``capture_port`` drives the write side of ``capture_store`` from its third stage:

=====================  =====  ================================================================
Signal                 Width  Meaning
=====================  =====  ================================================================
capture_write          1      write this cycle into all nine capture memories
capture_address        8      sample index
capture_data           544    the capture word, in pin order
armed, capturing       1      status levels, from registers
capture_valid          1      a complete capture is held, from a register
arm, disarm            1      command pulses from ``engine_registers``
capture_clear          1      pulse from ``engine_registers`` at BIST start
=====================  =====  ================================================================

``disarm`` clears ``armed`` and ``capturing`` and drops the writes still in the two stages, so that a last write in
flight cannot mark the capture valid. It leaves ``capture_valid`` as it is. ``capture_clear`` does the same and also
clears ``capture_valid``. ``capturing`` falls and ``capture_valid`` rises in the cycle of the write to address 255.
The data registers of the three stages are clock-gated per stream group and load only while a capture is armed or
running.

4.2 Sample reads
----------------

``pass_sequencer`` drives the sample reads of ``capture_store``, which returns the samples two cycles later (read
cycle, then the read register), plus one cycle of module selection on the module path:

=====================  =====  ================================================================
Signal                 Width  Meaning
=====================  =====  ================================================================
sample_read            1      read sample ``sample_address`` this cycle
sample_address         8      n
sample_module          3      module whose memory is read in module mode
sample_combiner        1      combiner mode: read all nine memories
sample_first           1      n = 0 of a pass
sample_last            1      n = 255 of a pass
module_valid           1      module path output valid
module_first           1      n = 0 on the module path
module_last            1      n = 255 on the module path
module_drive           32     drive sample {Q, I}
module_target          32     output sample {Q, I}
combiner_valid         1      combiner path output valid
combiner_first         1      n = 0 on the combiner path
combiner_last          1      n = 255 on the combiner path
combiner_outputs       256    eight module outputs {Q, I}, module 0 in bits 31:0
combiner_combined      32     combined output {Q, I}
=====================  =====  ================================================================

``basis_generator`` takes ``module_*`` and returns ``terms`` (10 x 24 bits, b_0 .. b_8 and then d, b_0 in bits
23:0) with ``term_valid``, ``term_first`` and ``term_last`` 7 cycles later. Its tap registers shift on valid samples
only and clear on a first sample. ``operand_crossbar`` takes the terms and the combiner samples
(``combiner_outputs``, ``combiner_combined``, ``combiner_valid``, ``combiner_first``, ``combiner_last``), converts
the combiner samples to 12 bits, and drives ``operand_a`` and ``operand_b`` (24 bits per lane, lane l at bits
24 l + 23 : 24 l), ``operand_valid``, ``operand_first`` and ``operand_last`` (one bit each, shared by all lanes) and
``lane_enable`` (one bit per lane). A lane is active when ``operand_valid`` and its ``lane_enable`` bit are both
high. The terms reach the operands in 1 cycle (select register) and the combiner samples in 2 (conversion register,
then select register).

The crossbar takes the pass selects ``next_select_a``, ``next_select_b`` (4 bits per lane) and
``next_lane_enable`` in the cycle in which the first sample of a pass reaches its select stage. The sequencer
changes them only between the first read of a pass and the first read of the next pass, which holds them long
enough. The crossbar has no mode input. The mode of a sample follows from the path on which it arrives, a term
(``term_valid``) or a converted combiner sample. The select codes are listed below.

=========  ================================================  ==========================================
Code       Module mode                                       Combiner mode
=========  ================================================  ==========================================
0 to 8     b_0 to b_8                                        output of module 0 to 7 (codes 0 to 7),
                                                             combined output (code 8)
9          d, the module's target                            not used by an enabled lane (asserted)
10 to 15   zero operand                                      zero operand
=========  ================================================  ==========================================

The crossbar asserts that a term and a converted combiner sample never arrive in the same cycle, and that an
enabled lane selects a code below 10 in module mode and below 9 in combiner mode.

``lane_enable`` is loaded with ``next_lane_enable`` as the first sample of a pass enters the select stage, so it
can rise in the same cycle as ``operand_first``. A lane's clock gate must therefore already pass the edge at which
``operand_valid`` and ``lane_enable`` are first high together. Its enable is formed from those two inputs and from
the lane's own pipeline valid flags, and from the reset.

Each ``mac_lane`` returns ``result_valid``, a pulse 4 cycles after the cycle in which ``operand_last`` is high at its
inputs, with ``result_i`` and ``result_q``, which hold until the next pass's result. The accumulators load the sum
plus 2 on the first sample of a pass, and the result register takes the accumulator shifted right by two, which
equals round(acc, 2). Cycles without a sample add zero, so the accumulators hold. A disabled lane gives no
``result_valid``. Each lane contains its own clock gate (``u_clock_gate``).

``basis_generator`` has a latency of 7 cycles. With the selection register in front of it, the module path is 8
cycles from the read registers to the crossbar's select stage, against 1 cycle for the combiner path (the
crossbar's conversion register). The sequencer therefore waits 7 cycles before the first combiner pass that follows
a module pass.

4.3 Results
-----------

At the first read of each pass ``pass_sequencer`` pushes a tag (``tag_push``, ``tag_fit`` 4 bits with 8 for the
combiner, ``tag_base_entry`` 6 bits, ``tag_lane_enable``) into ``equation_store``, which pops one tag when the lane
results of a pass arrive and writes the enabled lanes' entries, one per cycle. ``equation_store`` reports
``results_idle`` when no result is waiting, which ends the update.

``engine_registers`` starts an update with the ``update`` pulse and ``fit_mask[8:0]``, valid with the pulse, and
pulses ``update_clear`` at BIST start. ``pass_sequencer`` returns ``busy`` (UPDATE_BUSY), ``done`` (UPDATE_DONE) and
``update_cycles[31:0]``, whose upper 16 bits are 0. An empty mask sets ``done`` at once, never raises ``busy`` and
sets ``update_cycles`` to 0. ``update_clear`` clears ``done``.

4.4 Host reads
--------------

``engine_registers`` reads the memories for APB through one interface per store, with its ports prefixed
``capture_host_``, ``equation_host_`` and ``coefficient_host_``. Each interface has ``host_read`` (pulse),
``host_select`` and ``host_address``, answered by ``host_rdata`` and ``host_rvalid`` a fixed number of cycles later.
The engine waits for ``host_rvalid``, so any fixed latency serves, but ``host_read`` must reach the macro pins in
the cycle after the engine registers it. The engine issues a host read only when the owner of that memory is idle
(interface specification, section 4.4), so that a host read never meets a sample read, a capture write or a link
read in the same cycle. The three stores answer as listed below.

=================  ================================  =======  ==================================================
Store              host_select, host_address         Latency  host_rdata
=================  ================================  =======  ==================================================
capture_store      4 bits: 0 to 7 ``cap_module0``    3        64 bits. Module: drive word in bits 31:0 (APB
                   to ``cap_module7``, 8                      offset 0), output word in 63:32 (offset 4).
                   ``cap_combined``. Address 8 bits           ``cap_combined``: bits 31:0
                   (sample n)
equation_store     2 bits: 0 ``equation_module0``,   2        64 bits, I in 31:0, Q in 63:32. A multiplexer of
                   1 ``equation_module1``, 2                  the read registers, to be registered by the reader
                   ``equation_combiner``. Address
                   8 bits
coefficient_store  1 bit: 1 shadow set, 0 active     3        32 bits
                   set. Address 7 bits (word 0 to
                   79), the store adds the bank
=================  ================================  =======  ==================================================

The latency counts cycles from ``host_read`` to ``host_rvalid``. The capture store's three cycles are the read
cycle, the read register and a selection register.

4.5 Coefficients and link
-------------------------

``engine_registers`` pulses ``commit`` to ``coefficient_store``, which flips ``active_bank``, and to
``coefficient_link``, which latches the new active bank and reads its 80 words through port B (``link_read``,
``link_address[7:0]`` = {bank, word}, ``link_rdata``, ``link_rvalid``). The link reports ``commit_pending``,
``streaming`` and ``set_done`` (word 79 transferred). The read register after port B has no reset, like those of the
other stores. The link issues reads against credits into a FIFO of 8 words at the pins, which covers the credit
round trip: issue, the port B registers of the store, the macro, the read register, a transport register, the FIFO
write, the output register and the return of the credit. The first word of a set leaves 9 cycles after the commit,
and the others follow one per cycle while ``coef_ready`` is high.

``apb_registers`` writes the shadow bank through ``shadow_write``, ``shadow_word`` (7 bits) and ``shadow_wdata`` on
``pclk``. ``coefficient_store`` registers the write for port A and takes the shadow bank from a copy of
``active_bank`` synchronized into ``pclk``. The pointer changes only on a commit, and shadow writes are refused from
the completion of the COMMIT until the set has been delivered, so the synchronized copy has settled before the next
shadow write.

4.6 BIST
--------

``march_bist`` drives one BIST port per store, with its outputs prefixed ``capture_bist_``, ``equation_bist_`` and
``coefficient_bist_``. The single-port stores take a ``bist_enable`` vector, one bit per macro (``capture_store`` 9
bits for macros 0 to 8, ``equation_store`` 3 bits for macros 9 to 11, in the order of BIST_FAIL), and share
``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_address[7:0]`` and ``bist_wdata[63:0]`` among their macros, with
``cap_combined`` taking bits 31:0. They return ``bist_rdata`` from their read registers (``capture_store`` 544 bits
with macro m at bit 64 m and ``cap_combined`` at 543:512, ``equation_store`` 192 bits with macro m at 64 m).
``coefficient_store`` takes ``bist_enable``, ``bist_write`` (memory and write enables of port A), ``bist_read``
(memory and read enables of port B), ``bist_address[7:0]`` and ``bist_wdata[31:0]``, and returns
``bist_rdata[31:0]``, because its BIST writes go through port A and its reads through port B.

Every store's read register loads two edges after the BIST read is registered, so a read presented in cycle k
shows in ``bist_rdata`` in cycle k + 2, and ``march_bist`` compares three cycles after its port registers issue the
read. The capture read registers are clock-gated and load only after a read of their own macro, functional or
BIST (``bist_enable``, ``bist_men`` and ``bist_ren`` high). The BIST data is registered once per group before the
fan-out.

Each macro's BIST_EN is its group register ANDed with ``bist_active``, a register that is high from the first
raised BIST_EN to the last one lowered. The ``bist`` mode sets ``bist_active`` to 1 by case analysis, and with
``bist_active`` at 0 every BIST_EN is low. ``march_bist`` raises ``port_a_block`` before a test and
waits for ``port_a_blocked`` from ``domain_bridge``.

4.7 Domain bridge
-----------------

The ``pclk`` side takes a request from ``apb_registers``: ``request``, a level held until the one-cycle
``response``, with ``request_write``, ``request_address[15:2]`` (a word address) and ``request_command[13:0]``
(``pwdata[24:16]``, the fit mask, above ``pwdata[4:0]``, the command bits). Only COMMAND is written through the
bridge, so no other write data crosses. ``response``, ``response_error`` and ``response_rdata`` come from bridge
registers and synchronizers without further logic, and ``apb_registers`` registers them. The ``clk`` side presents
``host_request``, ``host_write``, ``host_address[15:2]`` and ``host_command[13:0]`` to ``engine_registers`` and takes
``host_response``, ``host_error`` and ``host_rdata``.

The reset state of ``pclk`` crosses into ``clk`` inside the bridge, which needs it alone. The bridge also carries
these levels between the domains:

====================  ===========  ================================================================================
Signal                Into         Meaning
====================  ===========  ================================================================================
clk_in_reset          pclk         the ``clk`` domain is in reset, held until acknowledged (PSTATUS.CLK_RESET)
commit_pending_pclk   pclk         ``commit_pending`` of the link, synchronized
port_a_block_pclk     pclk         ``port_a_block`` of the BIST, synchronized
port_a_blocked        clk          acknowledgement of the block, made by two ``pclk`` registers after
                                   ``port_a_block_pclk`` and synchronized back
====================  ===========  ================================================================================

4.8 APB registers
-----------------

``apb_registers`` decodes every address in ``pclk``. Unaligned and unmapped addresses, writes to read-only windows
and registers, INFO, PSTATUS and offset 0x1C are answered there without a bridge round trip, as are shadow writes.
A COMMIT is refused in ``pclk`` while COEF_STALE or PSTATUS.COMMIT_PENDING is 1, and every other command check is made
in ``clk`` by ``engine_registers``.

PSTATUS.COMMIT_PENDING is the OR of ``commit_pending_pclk`` and a local flag. The local flag is set when an accepted
COMMIT completes and cleared once ``commit_pending_pclk`` has been seen high and then low, so that a shadow write
just after the COMMIT cannot slip in before the synchronized flag rises. COEF_STALE is set by the ``pclk`` reset and
held at 1 while ``clk_in_reset`` is 1, so a notice from ``clk`` wins over a clearing write. The register takes the
notice one cycle after it rises, so a PSTATUS read takes bit 1 as the OR of the register and ``clk_in_reset``, and
no read shows CLK_RESET without COEF_STALE.
