.. ============================================================================
.. interface.rst
.. Ports, register map and access rules of dpd_adapt
.. ============================================================================

=====================================
dpd_adapt: ports and registers
=====================================

1. Ports
========

The block has two clock domains. The ``clk`` domain (135 MHz) holds the capture, update, link and BIST logic.
The ``pclk`` domain (50 MHz) holds the APB slave and the write port of the coefficient memory. The ports are listed
below with the clock that times them.

=================  =====  ======  =========  ====================================================
Port               Dir    Width   Clock      Description
=================  =====  ======  =========  ====================================================
clk                in     1       \-         Engine clock, 135 MHz
rst_n              in     1       async      Reset of the ``clk`` domain, active low
pclk               in     1       \-         APB clock, 50 MHz, asynchronous to ``clk``
presetn            in     1       async      Reset of the ``pclk`` domain, active low
cap_data           in     544     clk        Capture word of 17 IQ streams (section 2)
cap_valid          in     1       clk        ``cap_data`` holds a sample
cap_trigger        in     1       clk        Starts an armed capture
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
test_mode          in     1       static     Test mode: reset synchronizers bypassed, clock gates open
scan_en            in     1       static     Scan shift enable
scan_in            in     8       clk/pclk   Scan chain inputs
scan_out           out    8       clk/pclk   Scan chain outputs
=================  =====  ======  =========  ====================================================

In functional use ``test_mode`` and ``scan_en`` must be low.

2. Capture interface
====================

The capture bus carries one sample of every stream in a cycle in which ``cap_valid`` is high. A cycle with
``cap_valid`` low carries no sample. Module m occupies ``cap_data[64m+63:64m]`` as listed below, and the combined
output occupies ``cap_data[543:512]`` with I in the low half. Every field is 16-bit two's complement.

=============  =================  ==========================
Field          Bits within 64     Stream
=============  =================  ==========================
drive I        15:0               drive of module m, in phase
drive Q        31:16              drive of module m, quadrature
output I       47:32              coupled output of module m, in phase
output Q       63:48              coupled output of module m, quadrature
=============  =================  ==========================

A capture is armed by the ARM command. The first cycle in which ``cap_trigger`` is high while the capture is armed
starts the capture. From that cycle on, every sample (cycle with ``cap_valid`` high) is stored, in order, until 256
samples are stored. The sample present at the pins in the trigger cycle is stored at address 0 when ``cap_valid``
is high in that cycle; otherwise the first later sample is. Gaps in ``cap_valid`` are skipped and do not advance the
address. ``cap_trigger`` is ignored while the capture is not armed and after the capture has started.

Every sample reaches its SRAM on the fourth rising edge of ``clk`` after the edge that registers it at the pins,
identically for all 17 streams. The pins of drive and output streams therefore stay aligned in the memories.

3. Coefficient link
===================

The link is a valid/ready stream on ``clk``. A word transfers on a rising edge at which ``coef_valid`` and
``coef_ready`` are both high. Once ``coef_valid`` is high it stays high, with ``coef_data``, ``coef_first`` and
``coef_last`` unchanged, until the word transfers. A set is 80 words in address order: 72 module coefficients (word
9m + i for coefficient i of module m) and then 8 combiner weights (word 72 + m). ``coef_first`` is high on word 0 and
``coef_last`` on word 79. The block does not interpret the words. The firmware convention is I in bits 15:0 and Q in
bits 31:16.

After a reset of either side, the forward path discards any partial set and starts counting at the next word with
``coef_first`` high. A reset of the ``clk`` domain abandons a set in mid-stream, and ``coef_valid`` is low from the
cycle the reset takes effect.

4. APB
======

The slave follows APB3 with 32-bit data. Addresses are byte addresses and must be word aligned (``paddr[1:0]`` = 0,
else the transfer is refused). A refused transfer completes with ``pslverr`` high and changes nothing. Registers of
the ``pclk`` domain and writes of the shadow coefficients complete without wait states. Every other address is
served by the ``clk`` domain through the domain bridge and completes with wait states, typically 6 to 10 ``pclk``
cycles. Reads of write-only fields return 0.

4.1 Address map
---------------

The map is flat. Each window below is fully decoded. An address outside every window is refused.

===============  ===============  ======  ======  ==============================================
Window           Bytes            Domain  Access  Contents
===============  ===============  ======  ======  ==============================================
Registers        0x0000-0x001F    both    R/W     Section 4.2
Shadow set       0x0400-0x053F    pclk    R/W     80 words of the shadow coefficient bank
Active set       0x0600-0x073F    clk     R       80 words of the active coefficient bank
Module captures  0x4000-0x7FFF    clk     R       Module m at 0x4000 + 0x800 m, sample n at + 8n
Combined         0x8000-0x83FF    clk     R       Sample n at 0x8000 + 4n
Equations        0xA000-0xAFFF    clk     R       Module m at 0xA000 + 0x200 m, entry e at + 8e
Combiner fit     0xB000-0xB7FF    clk     R       Entry e at 0xB000 + 8e
===============  ===============  ======  ======  ==============================================

A module capture word at offset 0 holds the drive (I in bits 15:0, Q in 31:16) and at offset 4 the output. An equation
entry holds I at offset 0 and Q at offset 4, as 32-bit two's complement. Module m's entries lie in equation memory
m / 4 at word address 64 (m mod 4) + e. Words beyond the entries that a fit writes are mapped and hold undefined
data. Reads of the shadow set are served through the ``clk`` domain over the coefficient memory's port B.

4.2 Registers
-------------

The registers are listed below. Fields not listed read as 0 and ignore writes.

=======  =============  ======  ======  ===========================================================
Offset   Name           Domain  Access  Fields
=======  =============  ======  ======  ===========================================================
0x00     INFO           pclk    R       [3:0] lane count, [15:8] revision (1)
0x04     COMMAND        clk     W       [0] ARM, [1] DISARM, [2] UPDATE, [3] COMMIT, [4] BIST,
                                        [24:16] fit mask for UPDATE
0x08     PSTATUS        pclk    R/W1C   [0] CLK_RESET, [1] COEF_STALE (write 1 to clear),
                                        [2] COMMIT_PENDING
0x0C     STATUS         clk     R       [0] ARMED, [1] CAPTURING, [2] CAPTURE_VALID, [3] UPDATE_BUSY,
                                        [4] UPDATE_DONE, [5] COMMIT_PENDING, [6] STREAMING,
                                        [7] ACTIVE_BANK, [8] BIST_BUSY, [9] BIST_DONE,
                                        [10] CONTENTS_LOST
0x10     BIST_FAIL      clk     R       [12:0] one bit per macro, set when its march test failed
0x14     UPDATE_CYCLES  clk     R       [31:0] length of the last update in ``clk`` cycles
0x18     SETS_SENT      clk     R       [15:0] sets delivered since reset, wraps
=======  =============  ======  ======  ===========================================================

The status bits have these meanings.

==============  =====  =========================================================================
Bit             Reset  Set / cleared
==============  =====  =========================================================================
CLK_RESET       1      The ``clk`` domain is in reset, as seen in ``pclk``
COEF_STALE      1      Set by every reset of either domain; cleared by writing 1
COMMIT_PENDING  0      A commit was accepted and its 80th word has not been taken yet
ARMED           0      ARM accepted, trigger not seen yet
CAPTURING       0      Trigger seen, fewer than 256 samples stored
CAPTURE_VALID   0      A complete capture of 256 samples is held. Cleared by ARM, BIST and reset
UPDATE_BUSY     0      An update runs
UPDATE_DONE     0      The last update wrote all its entries. Cleared by the next UPDATE and by BIST
STREAMING       0      The link sends a set
ACTIVE_BANK     0      Bank that the link sends; the other is the shadow bank
BIST_BUSY       0      The march test runs
BIST_DONE       0      The march test has finished; BIST_FAIL is valid
CONTENTS_LOST   0      Set by BIST, because it leaves every memory undefined; cleared by the next
                       accepted COMMIT
==============  =====  =========================================================================

Macro index in BIST_FAIL: 0 to 7 ``cap_module0`` to ``cap_module7``, 8 ``cap_combined``, 9 and 10
``equation_module0`` and ``equation_module1``, 11 ``equation_combiner``, 12 ``coefficients``.

4.3 Commands
------------

A write to COMMAND must set exactly one of bits 4:0, else it is refused. A command that is not allowed in the current
state is refused with ``pslverr`` and has no effect. An accepted command has taken effect in the ``clk`` domain when
its transfer completes. The table lists when each command is allowed.

=========  ====================================================  =====================================================
Command    Allowed when                                          Effect
=========  ====================================================  =====================================================
ARM        not CAPTURING, UPDATE_BUSY or BIST_BUSY                ARMED set, CAPTURE_VALID cleared
DISARM     not BIST_BUSY                                          ARMED and CAPTURING cleared; a capture in progress
                                                                  is abandoned and CAPTURE_VALID stays 0
UPDATE     CAPTURE_VALID and not ARMED, CAPTURING, UPDATE_BUSY   Update of the fits in the mask (bit m module m,
           or BIST_BUSY                                           bit 8 the combiner); an empty mask ends at once
COMMIT     not COEF_STALE, COMMIT_PENDING or BIST_BUSY            Shadow bank becomes active, the link sends it
BIST       not ARMED, CAPTURING, UPDATE_BUSY, COMMIT_PENDING,     March test of all 13 macros
           STREAMING or BIST_BUSY
=========  ====================================================  =====================================================

4.4 Accesses refused by state
-----------------------------

Besides refused commands, these transfers complete with ``pslverr``:

- Any access to a ``clk``-domain address (COMMAND, STATUS, BIST_FAIL, UPDATE_CYCLES, SETS_SENT, active set,
  captures, equations, and reads of the shadow set) while CLK_RESET is 1.
- A write of the shadow set while CLK_RESET or COMMIT_PENDING is 1, or while the BIST owns the coefficient memory.
- A read of the shadow or active set while STREAMING or BIST_BUSY is 1.
- A read of the captures while ARMED, CAPTURING, UPDATE_BUSY or BIST_BUSY is 1, because a trigger can start
  writes at any cycle while armed.
- A read of the equations while UPDATE_BUSY or BIST_BUSY is 1.
- A write to a read-only window or register, and any access with ``paddr[1:0]`` not 0.

5. Requests that meet
=====================

Each case in which two requests meet on one address, memory or port has the outcome below.

======================================================  ====================================================================
Case                                                    Outcome
======================================================  ====================================================================
COMMIT while a set is streaming                         Refused: COMMIT_PENDING stays 1 until word 79 transfers
Shadow write while a commit is pending                  Refused; the word is not written
Shadow write and link read                              Never the same word: APB writes only the shadow bank, and the link
                                                        latches the active bank when the stream starts
ARM during an update or BIST                            Refused
UPDATE while armed or capturing                         Refused, so a fit never mixes two captures
Trigger during an update                                Impossible: arming is refused while an update runs
BIST start while armed, capturing, updating,            Refused
committing or streaming
Any command while BIST runs                             Refused, except DISARM, which has no effect then
Read of a memory whose owner is busy                    Refused (section 4.4)
``cap_valid`` low inside a capture                      The cycle is skipped; the next sample takes the next address
``cap_trigger`` while capturing or not armed            Ignored
``coef_ready`` low                                      The word is held; no word is lost or repeated
Two APB transfers                                       APB serializes them; each completes before the next starts
COEF_STALE write and a reset of the ``clk`` domain      The reset wins: COEF_STALE is set again
======================================================  ====================================================================

6. Resets
=========

Each domain is reset by its own pin. A reset takes effect two to three cycles of the domain's clock after the pin is
asserted, and ends two to three cycles after it is released, because the reset is synchronized at both edges. Every
register of the domain then resets synchronously, so that the registers that drive the SRAM pins meet their setup and
hold times in the reset cycle too and a reset loses at most the access in progress. The clock of a domain must run
while its reset is asserted. In ``test_mode`` the reset pins act directly.

The table lists what a reset of one domain alone does.

======================  ============================================  ==============================================
Item                    Reset of ``clk`` alone (``rst_n``)             Reset of ``pclk`` alone (``presetn``)
======================  ============================================  ==============================================
Capture                 Abandoned; ARMED, CAPTURING and                Continues
                        CAPTURE_VALID cleared
Update                  Abandoned; entries written so far remain       Continues
Link                    Stops at once; the set is abandoned            Continues; COMMIT_PENDING reads 1 after the
                                                                       reset until the set is delivered
Bank pointer            Bank 0 becomes active                          Unchanged (it lives in ``clk``)
BIST                    Abandoned; BIST_FAIL and BIST_DONE cleared     Continues
APB transfer            A transfer to a ``clk`` address completes      Abandoned; ``pready`` is low from the cycle the
                        with ``pslverr``                               reset takes effect until it ends
Pending request         Withdrawn by the ``pclk`` side; never replayed Withdrawn; executes at most once if the ``clk``
                        after the reset                                side had already accepted it
COEF_STALE              Set                                            Set (reset value)
Memory contents         Kept                                           Kept
======================  ============================================  ==============================================

After a reset of the ``clk`` domain the bank roles may have changed under the firmware. COMMIT is therefore refused
until the firmware clears COEF_STALE. The firmware must clear it and then write all 80 shadow words before the next
commit.

The ``clk`` side accepts a new request only after it has seen the request line low following its own reset, and each
domain holds its reset indication until the other domain has acknowledged it. A short pulse on either reset pin
therefore cannot be missed by the other domain, and no command is executed twice.

7. Firmware sequence
====================

A normal adaptation step is, in order:

1. Write COMMAND.ARM, then let the amplifier controller pulse ``cap_trigger``.
2. Poll STATUS until CAPTURE_VALID is 1.
3. Write COMMAND.UPDATE with the fit mask, and poll STATUS until UPDATE_DONE is 1.
4. Read the entries of the selected fits from the equation windows, and solve the normal equations.
5. Write the 80 words of the shadow set, then COMMAND.COMMIT.
6. Poll PSTATUS until COMMIT_PENDING is 0 before the next shadow write.

After any reset, clear COEF_STALE before step 5.
