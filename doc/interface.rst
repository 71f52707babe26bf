.. ============================================================================
.. interface.rst
.. Ports, register map and access rules of dpd_adapt
.. ============================================================================

===================================
dpd_adapt: interface specification
===================================

1. Ports
========

The block has two clock domains. The ``clk`` domain (135 MHz) holds the capture, update, link and BIST logic.
The ``pclk`` domain (50 MHz) holds the APB slave and the write port of the coefficient memory. Sections 1 to 7 give
the block of release 1.2, whose interface releases 1.3 and 1.4 share. The 512-sample derivative of release 1.5 has
the same ports and the differences of section 8. The ports are listed below with the clock that times them.

=================  =====  ======  =========  ====================================================
Port               Dir    Width   Clock      Description
=================  =====  ======  =========  ====================================================
clk                in     1       \-         Engine clock, 135 MHz
rst_n              in     1       async      Reset of the ``clk`` domain, active low
pclk               in     1       \-         APB clock, 50 MHz, asynchronous to ``clk``
presetn            in     1       async      Reset of the ``pclk`` domain, active low
cap_data           in     544     clk        Capture word of 17 IQ streams (section 2)
cap_valid          in     1       clk        ``cap_data`` holds a sample
cap_trigger        in     1       clk        Starts an armed capture on its rising edge
coef_data          out    32      clk        Coefficient word
coef_valid         out    1       clk        ``coef_data`` holds a word
coef_first         out    1       clk        Word 0 of a set, valid with ``coef_valid``
coef_last          out    1       clk        Word 79 of a set, valid with ``coef_valid``
coef_ready         in     1       clk        The forward path takes the word
paddr              in     16      pclk       APB byte address
psel               in     1       pclk       APB select
penable            in     1       pclk       APB access phase
pwrite             in     1       pclk       APB write
pwdata             in     32      pclk       APB write data
prdata             out    32      pclk       APB read data
pready             out    1       pclk       APB transfer complete
pslverr            out    1       pclk       APB transfer refused
test_mode          in     1       static     Test mode (reset synchronizers bypassed, clock gates open)
scan_en            in     1       clk        Scan shift enable, low in the capture cycle of a pattern
scan_in            in     8       clk        Scan chain inputs, chain i at bit i
scan_out           out    8       clk        Scan chain outputs, chain i at bit i (bit 7 on ``pclk``)
=================  =====  ======  =========  ====================================================

In functional use ``test_mode`` and ``scan_en`` must be low. Each ``scan_out`` bit is gated by ``test_mode`` and is
low while ``test_mode`` is low.

2. Capture interface
====================

The capture bus carries one sample of every stream in a cycle in which ``cap_valid`` is high. A cycle with
``cap_valid`` low carries no sample. Module m occupies ``cap_data[64m+63:64m]`` as listed below, and the combined
output occupies ``cap_data[543:512]`` with I in the low half. Every field is 16-bit two's complement.

=============  =================  =======================================
Field          Bits within 64     Stream
=============  =================  =======================================
drive I        15:0               drive of module m, in phase
drive Q        31:16              drive of module m, quadrature
output I       47:32              coupled output of module m, in phase
output Q       63:48              coupled output of module m, quadrature
=============  =================  =======================================

A capture is armed by the ARM command and started by a rising edge of ``cap_trigger``. The trigger is sampled at
the pins on every rising edge of ``clk``, and a rising edge is a sample of 1 that follows a sample of 0. The edge
cycle is the cycle in which the sample of 1 is registered at the pins. ARM, DISARM and BIST take effect on the
capture in one ``clk`` cycle within their transfer, and STATUS shows the result from the next cycle. A rising edge
starts the capture when ARMED is 1 in the edge cycle and was already 1 in the cycle before, and no ARM, DISARM or
BIST takes effect in the edge cycle. After an ARM with ARMED at 0, an edge in the cycle in which the ARM takes
effect or in the next cycle, the first with ARMED at 1, therefore starts nothing. A trigger that is already high
when ARM takes effect starts nothing either, and the next rising edge does. A gate that stays high for a whole RF
pulse is then captured from the start of the next pulse.

From the edge cycle on, every sample is stored, in order, until 256 samples are stored. The sample present at the
pins in the edge cycle is stored at address 0 when ``cap_valid`` is high in that cycle, and otherwise the first
later sample is. This alignment is the same as in release 1.1. Cycles with ``cap_valid`` low are skipped and do
not advance the address. A rising edge that starts no capture, whatever the reason, sets STATUS.TRIGGER_MISSED and
changes nothing else. The level of ``cap_trigger`` has no effect.

Only samples taken after a reset of the ``clk`` domain has ended count, and the reset value of the pin register is
not a sample. The first edge after the reset is therefore a sample of 1 that follows a sample of 0 taken after the
reset, and a gate held high through the reset makes no edge until it has fallen and risen again.

A sample is registered at the pins on a rising edge of ``clk`` and written into its SRAM on the third rising edge
after that one, so that four edges separate the pins from the memory. The delay is the same for all 17 streams, so
the drive and output streams keep in the memories the alignment that they had at the pins. CAPTURING stays 1 until
the 256th sample has been written, and CAPTURE_VALID is set in the cycle in which CAPTURING falls.

3. Coefficient link
===================

The link is a valid/ready stream on ``clk``. A word transfers on a rising edge at which ``coef_valid`` and
``coef_ready`` are both high. Once ``coef_valid`` is high it stays high, with ``coef_data``, ``coef_first`` and
``coef_last`` unchanged, until the word transfers. A reset of the ``clk`` domain is the only exception (section 6).
``coef_ready`` may be low for any number of cycles, and no word is lost or repeated.

A set is 80 words in address order: 72 module coefficients (word 9m + i for coefficient i of module m), then 8
combiner weights (word 72 + m). ``coef_first`` is high on word 0 and ``coef_last`` on word 79. The block does not
interpret the words. The firmware convention is I in bits 15:0 and Q in bits 31:16. Each accepted COMMIT sends
exactly one set, and the time from the COMMIT to the first word is not specified.

The forward path takes a word with ``coef_first`` high as word 0 of a new set, whatever it has counted before,
and discards a partial set. A reset of
the ``clk`` domain abandons a set in mid-stream, with ``coef_valid`` low from the cycle in which the reset takes
effect until the next accepted COMMIT.

4. APB
======

The slave follows APB3 with 32-bit data. Addresses are byte addresses and must be word aligned (``paddr[1:0]`` = 0),
or the transfer is refused. A refused transfer completes with ``pslverr`` high and changes nothing. Registers of the
``pclk`` domain and writes of the shadow coefficients complete without wait states. Every other address is served
by the ``clk`` domain through the domain bridge and completes with 4 to 9 wait states, depending on the phase of
the two clocks and on when the synchronizers resolve. Transfers refused in the ``pclk`` domain complete without wait
states: a misaligned or unmapped address, a write to a read-only window or register, an access to a ``clk`` address
that starts while CLK_RESET is 1, a shadow write refused for CLK_RESET, PSTATUS.COMMIT_PENDING or the BIST, and a
COMMIT refused for COEF_STALE or PSTATUS.COMMIT_PENDING. Reads of write-only fields return 0.

4.1 Address map
---------------

The map is flat, and each window below is fully decoded. An address outside every window is refused.

===============  ===============  ==========  ======  ==============================================
Window           Bytes            Domain      Access  Contents
===============  ===============  ==========  ======  ==============================================
Registers        0x0000-0x001F    both        R/W     Section 4.2
Shadow set       0x0400-0x053F    pclk (W),   R/W     80 words of the shadow coefficient bank
                                  clk (R)
Active set       0x0600-0x073F    clk         R       80 words of the active coefficient bank
Module captures  0x4000-0x7FFF    clk         R       Module m at 0x4000 + 0x800 m, sample n at + 8n
Combined         0x8000-0x83FF    clk         R       Sample n at 0x8000 + 4n
Equations        0xA000-0xAFFF    clk         R       Module m at 0xA000 + 0x200 m, entry e at + 8e
Combiner fit     0xB000-0xB7FF    clk         R       Entry e at 0xB000 + 8e
===============  ===============  ==========  ======  ==============================================

A module capture word at offset 0 holds the drive (I in bits 15:0, Q in 31:16) and at offset 4 the output. An
equation entry holds I at offset 0 and Q at offset 4, as 32-bit two's complement. Module m's entries lie in
equation memory floor(m / 4) at word address 64 (m mod 4) + e. Words beyond the entries that a fit writes are
mapped and hold undefined data, and so does every word that has not been written since power-up or since the
BIST, and every capture word after a capture has been abandoned. DISARM and a reset of ``clk`` drop the writes
still in flight, and an abandoning ARM does not. CAPTURE_VALID is 0 after every abandoned capture, so no update
reads these words. The shadow set is written through port A of the coefficient memory on ``pclk`` and read through
port B on ``clk``, like the active set.

4.2 Registers
-------------

The registers are listed below. Fields not listed read as 0 and ignore writes. Offset 0x1C is reserved, reads as 0
and ignores writes.

=======  =============  ======  ======  ===========================================================
Offset   Name           Domain  Access  Fields
=======  =============  ======  ======  ===========================================================
0x00     INFO           pclk    R       [3:0] lane count, [15:8] revision (2)
0x04     COMMAND        clk     W       [0] ARM, [1] DISARM, [2] UPDATE, [3] COMMIT, [4] BIST,
                                        [24:16] fit mask for UPDATE
0x08     PSTATUS        pclk    R/W1C   [0] CLK_RESET, [1] COEF_STALE (write 1 to clear),
                                        [2] COMMIT_PENDING
0x0C     STATUS         clk     R       [0] ARMED, [1] CAPTURING, [2] CAPTURE_VALID, [3] UPDATE_BUSY,
                                        [4] UPDATE_DONE, [5] COMMIT_PENDING, [6] STREAMING,
                                        [7] ACTIVE_BANK, [8] BIST_BUSY, [9] BIST_DONE,
                                        [10] CONTENTS_LOST, [11] TRIGGER_MISSED
0x10     BIST_FAIL      clk     R       [12:0] one bit per macro, set when its march test failed
0x14     UPDATE_CYCLES  clk     R       [31:0] length of the last update in ``clk`` cycles
0x18     SETS_SENT      clk     R       [15:0] sets delivered since the ``clk`` reset, wraps
=======  =============  ======  ======  ===========================================================

The status bits are set and cleared as follows. The reset column gives the value after a reset of the bit's own
domain.

==============  =====  =========================================================================
Bit             Reset  Meaning
==============  =====  =========================================================================
CLK_RESET       none   The ``clk`` domain is in reset, as seen in ``pclk`` (section 6). It has no reset
                       of its own. After a reset of ``pclk`` alone it shows the state of ``clk`` from
                       the first cycle.
COEF_STALE      1      Set by every reset of either domain and held at 1 while CLK_RESET is 1.
                       Cleared by writing 1.
COMMIT_PENDING  none   In PSTATUS, 1 from the completion of an accepted COMMIT until at most five
                       ``pclk`` cycles after word 79 of its set has transferred. A reset of ``clk``
                       that abandons the set clears it, at the latest when CLK_RESET falls. After a
                       reset of ``pclk`` alone it is 1 while a set is still in flight.
ARMED           0      ARM accepted and no capture started yet.
CAPTURING       0      A capture started and fewer than 256 samples written.
CAPTURE_VALID   0      A complete capture of 256 samples is held. Cleared by ARM and BIST.
UPDATE_BUSY     0      An update runs, until its last equation write.
UPDATE_DONE     0      The last update wrote all its entries. Cleared by the next UPDATE and by
                       BIST.
COMMIT_PENDING  0      In STATUS, 1 from an accepted COMMIT until word 79 of its set transfers.
STREAMING       0      1 from before the first word of a set is offered until word 79 transfers.
ACTIVE_BANK     0      Bank that the link sends. The other is the shadow bank.
BIST_BUSY       0      The march test runs.
BIST_DONE       0      The march test has finished and BIST_FAIL is valid. Cleared by the next
                       BIST.
CONTENTS_LOST   0      Set by BIST, which leaves every memory undefined. Cleared by the next
                       accepted COMMIT.
TRIGGER_MISSED  0      Set by every rising edge of ``cap_trigger`` that starts no capture,
                       whatever the reason (section 2), and by an ARM that abandons a capture
                       which an edge started in the cycle before the ARM took effect (section 5).
                       Cleared by every other accepted ARM, also one while ARMED is already 1.
                       When an edge sets it in the cycle in which an ARM clears it, the set wins.
                       DISARM, UPDATE, COMMIT and BIST leave it unchanged, and so does a refused
                       ARM.
==============  =====  =========================================================================

BIST_FAIL holds one bit for each macro, in the order below.

=======  =====================
Bit      Macro
=======  =====================
0 to 7   ``cap_module0`` to ``cap_module7``
8        ``cap_combined``
9        ``equation_module0``
10       ``equation_module1``
11       ``equation_combiner``
12       ``coefficients``
=======  =====================

UPDATE_CYCLES counts from the cycle in which the sequencer leaves idle to the cycle of the last equation write
(specification, section 3.3). While an update runs it reads the cycles counted so far, and after a reset of ``clk``
it reads 0. SETS_SENT counts a set when its word 79 transfers.

INFO's revision is 2 in release 1.2, which starts a capture on the rising edge of ``cap_trigger`` and has
TRIGGER_MISSED. Blocks of revision 1 (releases 1.0 and 1.1) start a capture on the level of ``cap_trigger``, so an
ARM while the trigger is high starts a capture at once, and their STATUS bit 11 reads 0. Revision 3 is the 512-sample
derivative, which has the edge start and TRIGGER_MISSED of revision 2 (section 8).

4.3 Commands
------------

A write to COMMAND must set exactly one of bits 4:0, or it is refused. The fit mask is read only with UPDATE, in
which bit 16 + m selects module m and bit 24 the combiner fit. A command that is not allowed in the current state is
refused with ``pslverr`` and has no effect. An accepted command has taken effect in the ``clk`` domain when its
transfer completes. The table lists when each command is allowed.

=========  ====================================================  =====================================================
Command    Allowed when                                          Effect
=========  ====================================================  =====================================================
ARM        not CAPTURING, UPDATE_BUSY or BIST_BUSY               ARMED set, CAPTURE_VALID and TRIGGER_MISSED cleared.
                                                                 While ARMED is already 1 nothing else changes,
                                                                 except that TRIGGER_MISSED is still cleared, so that
                                                                 the firmware can clear it without disarming.
DISARM     not BIST_BUSY                                         ARMED and CAPTURING cleared, CAPTURE_VALID unchanged.
                                                                 A capture in progress is abandoned, and since ARM
                                                                 has cleared CAPTURE_VALID it stays 0.
UPDATE     CAPTURE_VALID, and not ARMED, CAPTURING,              Update of the fits in the mask. An empty mask writes
           UPDATE_BUSY or BIST_BUSY                              no entry, sets UPDATE_DONE at once and sets
                                                                 UPDATE_CYCLES to 0.
COMMIT     not COEF_STALE, COMMIT_PENDING or BIST_BUSY           The shadow bank becomes active and the link sends it.
BIST       not ARMED, CAPTURING, UPDATE_BUSY, COMMIT_PENDING,    March test of all 13 macros.
           STREAMING or BIST_BUSY
=========  ====================================================  =====================================================

4.4 Accesses refused by state
-----------------------------

Besides refused commands, these transfers complete with ``pslverr``:

- Any access to a ``clk``-domain address (COMMAND, STATUS, BIST_FAIL, UPDATE_CYCLES, SETS_SENT, active set,
  captures, equations, and reads of the shadow set) while CLK_RESET is 1.
- A write of the shadow set while CLK_RESET or PSTATUS.COMMIT_PENDING is 1, or while the BIST owns the coefficient
  memory.
- A read of the shadow or active set while STREAMING or BIST_BUSY is 1, because port B then belongs to the link or
  the BIST.
- A read of the captures while ARMED, CAPTURING, UPDATE_BUSY or BIST_BUSY is 1, because a trigger can start writes
  in any cycle while the capture is armed.
- A read of the equations while UPDATE_BUSY or BIST_BUSY is 1.
- A write to a read-only window or register, and any access with ``paddr[1:0]`` not 0.

5. Requests that meet
=====================

Each case in which two requests meet on one address, memory or port has the outcome below. Where the outcome
depends on the order in which the two arrive, the order is free and both outcomes are listed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - COMMIT while a set is streaming
     - Refused. COMMIT_PENDING stays 1 until word 79 transfers.
   * - COMMIT just after word 79 has transferred
     - Refused until PSTATUS.COMMIT_PENDING reads 0, then accepted.
   * - Shadow write while a commit is pending, including the first write after the COMMIT completes
     - Refused. The word is not written.
   * - Shadow write and a link read
     - Never on the same word. APB writes only the shadow bank, and the link latches the active bank when the
       stream starts.
   * - Shadow write followed by a read of the same word
     - The read returns the word written.
   * - ARM during an update or the BIST
     - Refused.
   * - ARM while already armed
     - Accepted. TRIGGER_MISSED is cleared, and nothing else changes.
   * - ``cap_trigger`` already high when ARM takes effect
     - No capture starts and TRIGGER_MISSED is not set, because there is no edge. The next rising edge starts
       the capture.
   * - Rising edge during an ARM transfer, with ARMED 0
     - An edge before the cycle in which the ARM takes effect starts nothing, and TRIGGER_MISSED is 0 afterwards,
       because the ARM clears it. Edges from that cycle on have the outcomes of the next rows. Which of these an
       edge during the transfer meets is free. An edge after the transfer completes starts the capture.
   * - Rising edge during an ARM transfer, with ARMED already 1
     - An edge two or more cycles before the cycle in which the ARM takes effect starts the capture, and the ARM
       is refused because CAPTURING is 1. An edge in the cycle before starts a capture that the ARM abandons in
       the next cycle, so ARMED stays 1, CAPTURING is 0 and TRIGGER_MISSED is 1: the pulse of that edge is not
       captured, and the abandoning ARM sets the flag as a missed edge would. Edges from the cycle in which the
       ARM takes effect on have the outcomes of the next rows. Which of these an edge during the transfer meets
       is free.
   * - Rising edge in the cycle in which an ARM takes effect, with ARMED 0
     - No capture starts. TRIGGER_MISSED is 1, because the set wins over the ARM's clear, and ARMED is 1 from the
       next cycle. An edge in that next cycle also starts nothing and sets TRIGGER_MISSED. A later edge starts the
       capture.
   * - Rising edge in the cycle in which a repeated ARM takes effect, with ARMED already 1
     - No capture starts, because the ARM takes priority over the start. ARMED stays 1 and TRIGGER_MISSED is 1,
       because the set wins over the ARM's clear. The next rising edge starts the capture.
   * - Rising edge in the cycle in which DISARM takes effect
     - No capture starts. ARMED and CAPTURING are 0 and TRIGGER_MISSED is 1.
   * - Rising edge during the DISARM transfer
     - The capture either does not start or starts and is abandoned (free). In both cases ARMED, CAPTURING and
       CAPTURE_VALID are 0 when the transfer completes. An edge that started the capture leaves TRIGGER_MISSED
       unchanged, and one that did not sets it.
   * - DISARM taking effect in the cycle in which the last sample of a capture is written
     - The capture is abandoned, CAPTURING falls and CAPTURE_VALID stays 0. A DISARM in a later cycle leaves the
       complete capture. Which of these a DISARM transfer meets is free.
   * - Rising edge in the cycle in which BIST takes effect
     - No capture starts, since BIST is accepted only while the capture is not armed. The edge sets
       TRIGGER_MISSED, which the BIST otherwise leaves unchanged.
   * - UPDATE while armed or capturing
     - Refused, so that a fit never mixes two captures.
   * - Rising edge during an update
     - Starts nothing and sets TRIGGER_MISSED, because ARM is refused while an update runs and UPDATE is refused
       while the capture is armed.
   * - BIST start while armed, capturing, updating, committing or streaming
     - Refused.
   * - Any command while the BIST runs
     - Refused.
   * - Read of a memory whose owner is busy
     - Refused (section 4.4).
   * - Read of a memory in the cycle its owner becomes idle
     - Either refused or served with the final contents (free). A read is never served with part of a capture
       or an update.
   * - ``cap_valid`` low inside a capture
     - The cycle is skipped, and the next sample takes the next address.
   * - Rising edge while capturing
     - The capture goes on unchanged, and the edge sets TRIGGER_MISSED.
   * - Rising edge while not armed
     - Starts nothing and sets TRIGGER_MISSED.
   * - ``cap_valid`` low in the edge cycle
     - The capture starts and TRIGGER_MISSED is not set. The first later sample with ``cap_valid`` high is stored
       at address 0.
   * - ``coef_ready`` low
     - The word is held. No word is lost or repeated.
   * - Two APB transfers
     - APB serializes them, and each completes before the next starts.
   * - COEF_STALE cleared while either domain is in reset
     - The reset wins, and COEF_STALE stays 1.

6. Resets
=========

Each domain is reset by its own pin. A reset takes effect two to three cycles of the domain's clock after the pin is
asserted, and ends two to three cycles after it is released, because the pin is synchronized at both edges. The
registers of the domain then reset synchronously (data registers that are read only under a strobe aside, see the
specification, section 2), so the registers that drive the SRAM pins change only on clock edges and meet their setup
and hold times in the reset cycle too, and a reset loses at most the memory access in progress. The clock of a
domain must run while its reset is asserted. ``pclk`` may stop between APB transfers. The ``clk`` side goes on,
and a BIST waits for ``pclk`` at its start and its end. A pulse on the pin shorter than one cycle of the clock may
be missed, and a pulse of three cycles or more always takes effect. In ``test_mode`` the reset pins act directly.

The table lists what a reset of one domain alone does.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - Reset of ``clk`` alone (``rst_n``)
     - Reset of ``pclk`` alone (``presetn``)
   * - Ports of the domain
     - ``cap_valid`` and ``cap_trigger`` are ignored and ``coef_valid`` is low from the cycle the reset takes
       effect until it ends.
     - ``pready`` is low from the cycle the reset takes effect until it ends.
   * - Capture
     - Abandoned. ARMED, CAPTURING, CAPTURE_VALID and TRIGGER_MISSED are cleared. A gate held high through the
       reset makes no edge (section 2).
     - Continues, and TRIGGER_MISSED is unchanged.
   * - Update
     - Abandoned. Entries written so far remain, and UPDATE_DONE is cleared.
     - Continues.
   * - Link
     - Stops at once, and the set is abandoned (section 3).
     - Continues. PSTATUS.COMMIT_PENDING reads 1 after the reset until the set is delivered.
   * - Bank pointer
     - Bank 0 becomes active.
     - Unchanged, because it exists only in ``clk``.
   * - BIST
     - Abandoned. BIST_FAIL and BIST_DONE are cleared, and the memories are undefined.
     - Continues.
   * - APB transfer
     - A transfer to a ``clk`` address, in progress or new, completes with ``pslverr`` until CLK_RESET reads 0.
     - Abandoned. ``pready`` is low from the cycle the reset takes effect until it ends.
   * - Pending request
     - Withdrawn by the ``pclk`` side and never replayed after the reset.
     - Withdrawn. It executes at most once, if the ``clk`` side had already accepted it. The master must not hold
       a write of COMMAND through a reset of ``pclk``.
   * - First access after the reset ends
     - Refused while CLK_RESET still reads 1, then served.
     - Served. A transfer whose access phase meets the end of the reset completes once the reset has ended.
   * - COEF_STALE
     - Set.
     - Set (reset value).
   * - Memory contents
     - Kept, except the access in progress.
     - Kept, except the access in progress.

After a reset of the ``clk`` domain the bank roles may have changed under the firmware, and a shadow write accepted
before CLK_RESET reads 1 may land in either bank. COMMIT is therefore refused until the firmware clears COEF_STALE,
and the firmware must clear it and then write all 80 shadow words before the next commit.

Each domain holds its reset notice until the other domain has acknowledged it, and after its own reset the ``clk``
side accepts a new request only after it has seen the request line low. A short pulse on either reset pin therefore
cannot be missed by the other domain, and no command is executed twice. Resets of ``clk`` that follow each other
before CLK_RESET has fallen can show as a fall of CLK_RESET followed by a second rise. The second rise sets
COEF_STALE again.

7. Firmware sequence
====================

The firmware reads INFO before the first capture and relies on the edge start and TRIGGER_MISSED only at
revision 2 or 3. A normal adaptation step is, in order:

1. Write COMMAND.ARM, then let the amplifier controller raise ``cap_trigger``. With a gated trigger, ARM before the
   gate rises, or ARM while it is high and expect the capture at its next rise.
2. Poll STATUS until CAPTURE_VALID is 1. TRIGGER_MISSED at 1 shows that a rising edge has started no capture since
   the last ARM.
3. Write COMMAND.UPDATE with the fit mask, and poll STATUS until UPDATE_DONE is 1.
4. Read the entries of the selected fits from the equation windows, and solve the normal equations.
5. Write the 80 words of the shadow set, then COMMAND.COMMIT.
6. Poll PSTATUS until COMMIT_PENDING is 0 before the next shadow write.

After any reset, and after the BIST, the firmware waits until CLK_RESET is 0, clears COEF_STALE, and writes all 80
shadow words before the next COMMIT.

8. The 512-sample derivative
============================

The derivative ``dpd_adapt_512`` (release 1.5) captures 512 samples of every stream. Its ports, capture bus, link,
commands, refusal rules, requests that meet, resets and firmware sequence are those of sections 1 to 7, with the
capture length, the windows and the register fields below. Every window and register of release 1.2 keeps its
address and meaning, so firmware of 1.2 finds samples 0 to 255 where it did.

8.1 Capture
-----------

From the edge cycle on, every sample is stored, in order, until 512 samples are stored, with the alignment and the
rules of section 2. CAPTURING stays 1 until the 512th sample has been written, and CAPTURE_VALID is set in the cycle
in which CAPTURING falls.

8.2 Address map
---------------

The map of the derivative is listed below. Each window is fully decoded, and an address outside every window is
refused, 0x8800 just past the combined window included.

=====================  ===============  ==========  ======  ====================================================
Window                 Bytes            Domain      Access  Contents
=====================  ===============  ==========  ======  ====================================================
Registers              0x0000-0x001F    both        R/W     Section 8.3 and section 4.2
Shadow set             0x0400-0x053F    pclk (W),   R/W     80 words of the shadow coefficient bank
                                        clk (R)
Active set             0x0600-0x073F    clk         R       80 words of the active coefficient bank
Module captures, low   0x4000-0x7FFF    clk         R       Module m at 0x4000 + 0x800 m, sample n (0 to 255)
                                                            at + 8n
Combined               0x8000-0x87FF    clk         R       Sample n (0 to 511) at 0x8000 + 4n
Equations              0xA000-0xAFFF    clk         R       Module m at 0xA000 + 0x200 m, entry e at + 8e
Combiner fit           0xB000-0xB7FF    clk         R       Entry e at 0xB000 + 8e
Module captures, high  0xC000-0xFFFF    clk         R       Module m at 0xC000 + 0x800 m, sample n (256 to 511)
                                                            at + 8(n - 256)
=====================  ===============  ==========  ======  ====================================================

A module capture word holds the drive at offset 0 and the output at offset 4 in both module windows, as in section
4.1. The high window follows on from module to module, so module m's sample 511 is followed by module m + 1's sample
256, and module 7's last word, the output of its sample 511, is at 0xFFFC. The new capture addresses are refused in
the same states as the others (section 4.4).

8.3 Registers
-------------

The registers whose fields differ from section 4.2 are listed below. Every other register and field is as there.

=======  =============  ======  ======  ===========================================================
Offset   Name           Domain  Access  Fields
=======  =============  ======  ======  ===========================================================
0x00     INFO           pclk    R       [3:0] lane count (3), [15:8] revision (3),
                                        [27:16] capture length in samples (512)
0x0C     STATUS         clk     R       as in section 4.2, with CAPTURING and CAPTURE_VALID
                                        counting 512 samples
0x14     UPDATE_CYCLES  clk     R       [31:0] length of the last update in ``clk`` cycles, all 32
                                        bits significant
=======  =============  ======  ======  ===========================================================

The status bits that change meaning are listed below.

==============  =====  =========================================================================
Bit             Reset  Meaning
==============  =====  =========================================================================
CAPTURING       0      A capture started and fewer than 512 samples written.
CAPTURE_VALID   0      A complete capture of 512 samples is held. Cleared by ARM and BIST.
==============  =====  =========================================================================

In releases 1.2 to 1.4, INFO bits 27:16 read 0, which means 256 samples. Firmware that serves both takes the
capture length from these bits and reads 0 as 256. UPDATE_CYCLES counts as in section 4.2. A full update of the
derivative takes at most 81,472 cycles (specification, section 14.1), which needs more than 16 bits. In release 1.2
the counter has 16 bits and bits 31:16 of UPDATE_CYCLES read 0.
