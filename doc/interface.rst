======================
crowberry-rx interface
======================

crowberry-rx takes four channels of interleaved I/Q samples from a quad ADC
front end on its west pads and serves a host over SPI on its east pads. The
host configures the channels, reads decoded payloads out of four frame-buffer
slots and runs memory BIST, all through one register page and one memory
window. A level interrupt tells the host when a payload is ready or something
needs attention.

This document describes release 1.2, whose pins and registers are those of
release 1.1. Its port timing is 1.1's, with ``spi_mosi`` timed from the
falling SCK edge as a mode 0 host drives it and ``spi_cs_n`` at least 50 ns
before the rising edge. Where 1.1 behaved differently, the section says so.


Ports
=====

============= === ===== ===== =========================== ====================================
Port          Dir Width Side  Pad cell                    Function
============= === ===== ===== =========================== ====================================
``clk``       in  1     east  ``sg13g2_IOPadIn``          core clock, 115.2 MHz
``rst_n``     in  1     east  ``sg13g2_IOPadIn``          chip reset, asynchronous, active low
``adc_clk``   in  1     west  ``sg13g2_IOPadIn``          forwarded ADC clock, 28.8 MHz
``adc_data``  in  10    west  ``sg13g2_IOPadIn``          ADC word, two's complement
``adc_frame`` in  1     west  ``sg13g2_IOPadIn``          high on the I0 word
``spi_sck``   in  1     east  ``sg13g2_IOPadIn``          SPI clock, mode 0, up to 10 MHz
``spi_cs_n``  in  1     east  ``sg13g2_IOPadIn``          SPI chip select, active low
``spi_mosi``  in  1     east  ``sg13g2_IOPadIn``          SPI data in
``spi_miso``  out 1     east  ``sg13g2_IOPadTriOut16mA``  SPI data out, driven only while
                                                          ``spi_cs_n`` is low
``irq``       out 1     east  ``sg13g2_IOPadOut16mA``     level interrupt, active high
``scan_in``   in  4     north ``sg13g2_IOPadIn``          scan chain inputs
``scan_en``   in  1     north ``sg13g2_IOPadIn``          scan shift enable
``test_mode`` in  1     north ``sg13g2_IOPadIn``          test mode, 0 in the application
``scan_out``  out 4     south ``sg13g2_IOPadOut16mA``     scan chain outputs
============= === ===== ===== =========================== ====================================

In the application ``test_mode``, ``scan_en`` and ``scan_in`` must be tied
low. The RTL leaves ``scan_in`` unread and ties ``scan_out`` low, since the
chains are stitched in the layout.

While ``test_mode`` or ``scan_en`` is high, release 1.2 holds the enables
of all 11 SRAMs low, so no SRAM is read or written. Decoding and BIST need
both pins low. A scan test leaves the SRAMs' contents alone, although
``scan_en`` still opens every clock gate in shift and the SRAMs see the
25 MHz shift clock. The power drawn in shift has not been analysed. In
release 1.1 the SRAM enables came from scan flops in shift, so a scan test
wrote the SRAMs at random.

Port timing
-----------

All budgets are taken at the pins, with ``sg13g2_buf_4`` as the board driver
and 8 pF (package pin, trace and one receiver) as the board load on every port.

======================== ================================== ==========================================
Port                     Budget                             Reference
======================== ================================== ==========================================
``adc_data``,            input delay 2 ns min, 14 ns max    rising ``adc_clk``
``adc_frame``
``spi_mosi``             input delay 0 ns min, 40 ns max    falling ``spi_sck``
``spi_cs_n``             input delay 0 ns min, 50 ns max,   rising ``spi_sck``; the MISO flop's
                         so at 10 MHz at least 50 ns        recovery from it one period later
                         before the next rising edge        (its first falling edge follows the
                                                            first rising one)
``spi_miso``             output delay 35 ns                 ``spi_sck``, launched on the falling edge,
                                                            so 15 ns remain inside the chip
``scan_in``              input delay 10 ns                  ``clk`` at 40 ns, shift mode
``scan_out``             output delay 10 ns                 ``clk`` at 40 ns, shift mode
``rst_n``                asynchronous                       synchronized inside
``irq``                  asynchronous to the host           driven by a flop on ``clk``
======================== ================================== ==========================================

The ADC words arrive in the order I0 Q0 I1 Q1 I2 Q2 I3 Q3, one on each rising
edge of ``adc_clk``, with ``adc_frame`` high on I0 only. ``adc_clk`` may be up
to 100 ppm away from a quarter of ``clk`` in either direction.


SPI transactions
================

The SPI port is a mode 0 slave: SCK idles low, MOSI is sampled on the rising
edge and MISO changes on the falling edge (*Serial protocols: SPI, I2C and UART
in depth*, section 2.1.3, clock polarity and phase). Every field is sent MSB
first. A transaction starts when ``spi_cs_n`` falls and ends when it rises, and
it carries an 8-bit command, a 16-bit word address and then 32-bit data words.

Counting the rising SCK edges from the fall of ``spi_cs_n``:

=============================== ========================================= ===========================================
Rising edges                    MOSI                                      MISO
=============================== ========================================= ===========================================
1 to 8                          command, bit 7 first                      driven low
9 to 24                         word address, bit 15 first                driven low
write: 25 to 56                 first data word, bit 31 first             driven low
read: 25 to 32                  dummy, ignored                            driven low
read: 33 to 64                  ignored                                   first data word, bit 31 first
each further 32 edges           next word (write)                         next word (read)
=============================== ========================================= ===========================================

========= ======= ============================================================
Command   Name    Effect
========= ======= ============================================================
0x02      write   each complete word is written at the address, which then
                  increments
0x03      read    words are read from the address, which increments after
                  each word
other     none    everything up to the rise of ``spi_cs_n`` is ignored, and
                  MISO is driven low for the whole transaction
========= ======= ============================================================

The address wraps from 0xFFFF to 0x0000, and a burst may cross from one
register to the next or from the register page into the window. A write word
takes effect in the core within 8 ``clk`` cycles of the rising edge of its
last bit. A partial word at the rise of ``spi_cs_n`` is dropped, and a
transaction cut short before its first complete word does nothing.

A read word is fetched from the core at a fixed point and then shifted out.
The first word is fetched after edge 24, and each further word when the one
before it is loaded for shifting (edges 32, 64, and so on). A register is
read as it stands after the third ``clk`` edge that follows that SCK edge, or
after the fourth when the synchronizer misses the first. A frame-buffer word
is read from the memory at the fifth ``clk`` edge, or the sixth. The value
shifted out is that value, not the one while it shifts. Reads have no side
effects, so a read cut short loses nothing.

============================================================ ===================
Host timing rule                                             Minimum
============================================================ ===================
``spi_cs_n`` high between two transactions                   50 ns
``spi_cs_n`` fall to the first rising SCK edge               50 ns
SCK period                                                   100 ns
SCK high                                                     50 ns
SCK low                                                      50 ns
``spi_cs_n`` high after ``rst_n`` rises                      200 ns
============================================================ ===================

The 35 ns MISO budget of the port timing assumes SCK high and low for 50 ns
each, since MISO changes on the falling edge and is sampled on the rising one.

SCK must be low whenever ``spi_cs_n`` changes. ``spi_miso`` is released to
high impedance while ``spi_cs_n`` is high. A rise of ``spi_cs_n`` resets the
command, the bit count and the shift registers at once, but a write word that
was complete before it is still carried out.

Example: reading STATUS and IRQ_STATUS in one transaction takes 96 SCK edges.
MOSI carries 0x03, 0x0002 and eight dummy bits, and MISO returns STATUS on
edges 33 to 64 and IRQ_STATUS on edges 65 to 96.


Address map
===========

Addresses count 32-bit words. Reserved addresses read 0 and ignore writes, and
so do the unused bits of every register.

==================== ================== ========= ============================================
Address              Name               Access    Contents
==================== ================== ========= ============================================
0x0000               ID                 RO        chip mark, version, lane count
0x0001               CONTROL            RW        channel enables, soft resets
0x0002               STATUS             RO        unit status
0x0003               IRQ_STATUS         RO, W1C   interrupt status
0x0004               IRQ_MASK           RW        interrupt mask
0x0005               SLOT_STATUS        RO        payload slot states
0x0006               SLOT_RELEASE       WO        frees ready slots
0x0007               BIST_CONTROL       RW        BIST start and fail injection
0x0008               BIST_STATUS        RO        BIST results
0x0009               DEC_BUSY_CYCLES    RO        decoder busy cycle count
0x0010 + 4 ch        CH_SYNC_WORD       RW        sync word of channel ch (0 to 3)
0x0011 + 4 ch        CH_CONFIG          RW        thresholds and soft shift of channel ch
0x0012 + 4 ch        CH_STATUS          RO        status of channel ch
0x0013 + 4 ch        reserved           RO
0x1000 to 0x11FF     FRAME_BUFFER       RO        slot s, word w at 0x1000 + 128 s + w
==================== ================== ========= ============================================

The register page (0x0000 to 0x001F) is cleared only by the chip reset, so it
always answers, and no host write is ever dropped because a unit is in soft
reset. Fields that report on a unit read 0 while that unit is held in reset.

ID
--

======= ============ ========== ===================================
Bits    Field        Value      Meaning
======= ============ ========== ===================================
31:16   mark         0xCB52     identifies the chip
15:8    version      0x01       design version
3:0     lanes        1 or 2     decoder lanes (``DECODER_LANES``)
======= ============ ========== ===================================

A one-lane chip therefore reads 0xCB520101. Releases 1.1 and 1.2 read the
same value, since ECO 1 leaves the register page alone.

CONTROL
-------

======= ================ ======= ==================================================
Bits    Field            Reset   Meaning
======= ================ ======= ==================================================
3:0     channel_enable   0       1 runs channel ch (bit ch), 0 stops its clocks
7:4     channel_reset    0       1 holds channel ch (bit 4+ch) in reset
8       decoder_reset    0       1 holds the decoder in reset
9       adc_reset        0       1 holds the ADC capture in reset
======= ================ ======= ==================================================

A unit enters reset two ``clk`` cycles (``adc_clk`` cycles for the ADC
capture) after its bit is written 1, and leaves it two cycles after the bit is
written 0. Clearing an enable bit stops the channel at once and abandons a
block in progress.
While BIST runs, every unit is held in reset whatever CONTROL says. A write
during BIST is stored, reads back as written, and takes effect when BIST ends.

An enabled channel in carrier sense clocks its energy detector once a sample
in release 1.2, and on every ``clk`` cycle in release 1.1. Carrier and the
other status bits behave the same in both, and only the power differs.

STATUS
------

======= ================ ========================================================
Bits    Field            Meaning
======= ================ ========================================================
3:0     carrier          channel ch has carrier (see CH_CONFIG)
7:4     receiving        channel ch runs its whole datapath
8       decoder_busy     the decoder has a block in progress
12:9    queue_depth      full buffer halves waiting for the decoder, not counting
                         the block that the decoder is loading, 0 to 8 (1.1
                         also left out a half that filled again while the
                         decoder worked on its previous block)
13      bist_running     BIST runs
14      adc_in_reset     the ADC capture is in reset (seen in the ``clk`` domain)
======= ================ ========================================================

Bits of a channel in reset read 0, and so do bits 8 to 12 while the decoder is
in reset.

IRQ_STATUS and IRQ_MASK
-----------------------

Both registers have the same bits. A status bit is set by its event and cleared
by writing 1 to it, and writing 0 leaves it alone. A mask bit of 1 lets its
status bit drive ``irq``. IRQ_MASK resets to 0.

======= ==================== ===========================================================
Bit     Field                Set when
======= ==================== ===========================================================
0       payload_ready        a slot turns ready
4:1     channel_overflow     channel ch (bit 1+ch) drops a block because the buffer half
                             it needs is still full
5       fb_overflow          a decoded block waits for a free slot, once for each wait
6       frame_error          a frame arrives after the ADC bus broke the order of
                             ``adc_frame``
7       bist_done            BIST ends
8       decoder_stall        the decoder idles for a cycle while its queue holds a block
======= ==================== ===========================================================

SLOT_STATUS
-----------

======= ================ ==============================================================
Bits    Field            Meaning
======= ================ ==============================================================
3:0     ready            slot s (bit s) holds a payload for the host
7:4     writing          the decoder is writing slot s (bit 4+s)
9:8     channel of 0     channel whose payload is in slot 0
11:10   channel of 1     as above, slot 1
13:12   channel of 2     as above, slot 2
15:14   channel of 3     as above, slot 3
======= ================ ==============================================================

A channel field is meaningful only while its slot is ready. It keeps its last
value afterwards, and the chip reset and the end of BIST set it to 0.

SLOT_RELEASE
------------

======= ================ ==============================================================
Bits    Field            Meaning
======= ================ ==============================================================
3:0     release          writing 1 to bit s frees slot s if it is ready
======= ================ ==============================================================

The register reads 0. A slot that is being written or already free is not
affected.

BIST_CONTROL
------------

======= ================ ======= ===========================================================
Bits    Field            Reset   Meaning
======= ================ ======= ===========================================================
0       start            0       writing 1 starts BIST, reads 0
4       inject           0       the next BIST reports a fail on the selected macro
11:8    inject_index     0       macro that reports the fail (0 to 10, others select none)
======= ================ ======= ===========================================================

Inject and index written together with start apply to that start.

BIST_STATUS
-----------

======= ================ ==============================================================
Bits    Field            Meaning
======= ================ ==============================================================
0       running          BIST runs
1       done             the last accepted start has finished
2       refused          the last start was refused
3       fail             any macro failed
26:16   fail_map         macro i (bit 16+i) failed
======= ================ ==============================================================

Every start taken in idle clears done, fail and fail_map. It then either
runs, clearing refused, or is refused and sets it.

DEC_BUSY_CYCLES
---------------

The 32-bit count of ``clk`` cycles in which the decoder had a block in
progress. It wraps at 2\ :sup:`32`, is cleared by the decoder reset and reads
0 while the decoder is in reset. Over the virus window it should advance by
the window's length, which is how the testbench shows that the decoder never
idled there.

CH_SYNC_WORD
------------

The 32-bit sync word of the channel, sent MSB first on air. It resets to
0x1ACFFC1D.

CH_CONFIG
---------

======= ================== ======= ==============================================================
Bits    Field              Reset   Meaning
======= ================== ======= ==============================================================
5:0     sync_threshold     3       most bit errors accepted in the sync word, 0 to 32 (larger
                                   values act as 32, which matches any word)
15:8    energy_threshold   0x20    carrier threshold of the energy detector, about a quarter
                                   of the averaged abs(I) + abs(Q)
19:16   soft_shift         6       the soft bit is the filtered value divided by 2 to this
                                   power, rounded half up and clamped to -7..+7
======= ================== ======= ==============================================================

Settings should be written while the channel is in reset or in carrier sense.
A change inside a block applies from the next sample on.

CH_STATUS
---------

======= ================ ==============================================================
Bits    Field            Meaning
======= ================ ==============================================================
0       carrier          energy detector level at or above the threshold, and then
                         until it falls below threshold - threshold/4
1       receiving        whole datapath running
2       in_block         between a found sync word and the block's last symbol, for a
                         dropped block too
15:8    blocks           blocks written to the buffer, wrapping at 256, cleared by the
                         channel reset and kept while the channel is disabled
31:16   frequency        frequency loop estimate, signed, in units of 3.6 MHz / 65,536
                         (about 54.9 Hz), at most +/-1,024
======= ================ ==============================================================

Inside a block of random data the frequency estimate stays within 200 units
(11 kHz) of the carrier offset, for offsets up to 40 kHz either way and a
signal-to-noise ratio of 11 dB or more at the ADC. It strays further on
weaker signals and does not follow the offset on other signals, such as a
plain tone (specification, section Demodulator).

A disabled channel reads carrier, receiving and in_block 0 and keeps its
frequency and blocks. The whole register reads 0 while the channel is in
reset.


Payload slots
=============

The frame buffer holds four payload slots of 128 words. Each slot is in one of
three states:

=========== ======================================== ===================================
State       Meaning                                  Left by
=========== ======================================== ===================================
free        available to the decoder                 the decoder taking it (lowest first)
writing     the decoder writes the payload           the payload's last word, or a
                                                     decoder reset (back to free)
ready       holds a payload for the host             a host release
=========== ======================================== ===================================

When a block is decoded, the decoder takes the lowest free slot and writes 102
words at 0x1000 + 128 s. After the last word the slot turns ready with its
channel number, and IRQ_STATUS.payload_ready is set. The host then reads the
102 words, in one burst if it likes, and writes 1 to the slot's bit in
SLOT_RELEASE. Words 102 to 127 of a slot are never written.

Payload bit n is the information bit of row r = n / 57 and column c = n mod 57
(r and c from 0 to 56), which is code bit 64 r + c on air. It is found in word
n / 32 of the slot, bit n mod 32, with bit 0 the LSB. Bits 17 to 31 of word 101
are 0. For example, payload bit 60 is row 1, column 3 (code bit 67 on air), in
word 1, bit 28.

If all four slots are ready when a block is decoded, the decoder waits and sets
IRQ_STATUS.fb_overflow. Its queue keeps filling meanwhile, so the host should
release slots promptly. The latency bound holds only while a slot is free.


Interrupt
=========

``irq`` is the OR over IRQ_STATUS AND IRQ_MASK, registered on ``clk``. It
rises one ``clk`` cycle after a status bit or its mask bit is set, and falls one
cycle after the write that clears the last unmasked bit. It stays high as long
as any unmasked bit is set, so the host clears what it has handled with one
write to IRQ_STATUS.


Memory BIST
===========

BIST tests all 11 macros with March C- at speed:

===== =================== ===== =================== ===== ==================
Index Macro               Index Macro               Index Macro
===== =================== ===== =================== ===== ==================
0     channel buffer 0    4     C0                  8     B0
1     channel buffer 1    5     C1                  9     B1
2     channel buffer 2    6     A0                  10    frame buffer
3     channel buffer 3    7     A1
===== =================== ===== =================== ===== ==================

A run goes as follows:

1. Write CONTROL = 0x000003F0, which holds the four channels, the decoder and
   the ADC capture in reset.
2. Write BIST_CONTROL = 0x00000001. To check the fail path, write 0x00000311
   instead, which makes macro 3 report a fail.
3. Wait for IRQ_STATUS.bist_done or poll BIST_STATUS.done. A run takes
   10,254 ``clk`` cycles (89 us), set by the 512-word macros, from the rising
   SCK edge of the last bit of the BIST_CONTROL write to the rise of ``irq``
   with bist_done unmasked. BIST_STATUS.done is set two cycles before that;
   IRQ_STATUS.bist_done is set and BIST_STATUS.running cleared one cycle
   before, so one read can show running and done together. A request
   synchronizer that misses its first ``clk`` edge adds one cycle.
4. Read BIST_STATUS, then write CONTROL to release the units.

While BIST is idle, a start is refused unless all six reset bits of CONTROL
are 1. A refused start sets BIST_STATUS.refused and touches no macro. A start
written while BIST runs is ignored, whatever CONTROL holds, and changes
nothing in BIST_STATUS. A start that reaches BIST once running has cleared is
taken as a start in idle, so a start whose last SCK edge comes 5 or fewer
``clk`` cycles before the rise of ``irq`` that ends a run (6 when its request
synchronizer misses its first edge) runs BIST again or is refused. While
BIST runs, the frame-buffer window reads zero words. When it ends, all
half-full flags, the decoder queue and every slot are cleared, and the macros
hold test patterns, not data.

In release 1.2 each macro's BIST port and functional port take the same
gated clock, and the BIST read path is timed from that clock at the speed
of ``clk``. In release 1.1 the BIST port had a clock of its own, and the BIST
reads were timed from the functional port's clock, which did not run during
BIST. The registers, the sequence and the run time are the same in both
releases.


Resets at the ports
===================

=============================== ====================================================================
Reset                           Rule at the ports
=============================== ====================================================================
chip (``rst_n``)                low for at least 100 ns, with ``spi_cs_n`` high throughout and for
                                200 ns after it rises. While it is low, ``irq`` is low,
                                ``spi_miso`` is released and the ADC bus is ignored. Every register
                                then holds its reset value.
channel, decoder, ADC capture   set by CONTROL, at least 4 cycles of the unit's clock, which any two
                                SPI writes meet
SPI (``spi_cs_n`` high)         ends the transaction at once, at least 50 ns
BIST                            holds the six unit resets while it runs
=============================== ====================================================================

No port accepts a transfer while the logic behind it is in reset. ADC frames
are not taken while the ADC capture is in reset, and a channel in reset
ignores its samples. The register page always answers, since only the chip
reset clears it. After its reset the ADC capture waits for the next
``adc_frame`` and reports no frame error for the words before it.

Everything works from the first cycle after a reset ends. The first SPI
transaction may start 200 ns after ``rst_n`` rises, and a transaction right
after a soft reset is released is served normally.


When requests meet
==================

==================================================== ==================================================================
Requests that meet                                   Outcome
==================================================== ==================================================================
W1C write to IRQ_STATUS and an event of the same     the event wins and the bit stays set
bit in one cycle
host write and core update of any other register     cannot meet, since the host writes only settings and the core
                                                     writes only status
SLOT_RELEASE of a slot being written                 ignored, the slot turns ready as usual
SLOT_RELEASE in the cycle the decoder looks for a    the released slot is free from the next cycle on
free slot
frame-buffer read of a word while it is written      the memory's old or new word (order free). Reads of a slot being
                                                     written are not meaningful
frame-buffer read during BIST                        zero words
BIST start while idle with a unit out of soft reset  refused, BIST_STATUS.refused set, nothing runs
BIST start while BIST runs                           ignored whatever CONTROL holds, BIST_STATUS unchanged
CONTROL write during BIST                            stored, the soft resets stay asserted until BIST ends
channel reset while its block is queued or loading   its queue entries removed, the load aborted and the partial
                                                     block dropped, its half-full flags cleared
channel reset after its block's load has finished    the block is decoded and its payload delivered
decoder reset                                        queue and every channel's half-full flags cleared, a slot
                                                     being written freed, ready slots kept
blocks of several channels ending in one cycle       queued lowest channel first
sync word found while the next buffer half is full   new block counted through but not written, channel_overflow
                                                     set, waiting block kept
``spi_cs_n`` rising right after the last bit of a    the word is written once
write word
==================================================== ==================================================================
