==========================
crowberry-rx specification
==========================

crowberry-rx is a four-channel GFSK telemetry receiver with a turbo product
decoder, built as one flat chip in IHP SG13G2 with its 64-pad ring. A quad
front end sends 10-bit I and Q samples of four channels, interleaved, on one
source-synchronous bus at 28.8 MHz. Each channel has its own demodulator, which
finds a sync word and writes 4,096 soft bits a block into a ping-pong buffer.
One shared decoder runs eight Chase-Pyndiah iterations on the (64,57) extended
Hamming product code and writes 3,249-bit payloads into a frame buffer, which
the host reads over SPI. The core clock ``clk`` runs at 115.2 MHz, four times
the ADC word rate.

The pins and registers, as the host sees them, are specified in the interface
specification.

This specification describes release 1.2. It is release 1.1 with ECO 1,
which was made on the routed chip of 1.1. The SRAM wrappers hold the macro
enables low in test mode, each macro's two clock pins share its gated clock,
and the energy detectors' gates open only on the cycles in which the
detectors load. The ECO also mends three faults of 1.1: a demodulator keeps
receiving until no block or write is in flight, STATUS.queue_depth counts a
half that fills again while the decoder works on its previous block, and a
design assertion no longer fires on a legal threshold write. The ECO adds no
flop and no port, and the pins, pads, timing budgets and register map are
those of 1.1; ``spi_mosi`` is now timed from the falling SCK edge, as a mode
0 host drives it, and ``spi_cs_n`` at least 50 ns before the rising edge. Where 1.1 behaved differently, the section says so.


Units and data flow
===================

A sample travels from left to right below, and ``==>`` marks a crossing
between clock domains.

::

    ADC bus --> adc_capture ==> channel_demod x4 --> channel buffer x4
                (adc_clk)       (clk, gated)         (512x64, two halves)
                                                            |
                                                            | loader
                                                            v
    host <-- spi_port <==> registers <-- frame buffer <-- decoder
             (spi_sck)     (clk)         (512x32,         (C0/C1, A0/A1, B0/B1,
                                          four slots)      lanes, output pass)

=================================== ============================================= ======================== =================== ===================
Unit                                Job                                           Clock                    Cells (estimate)    Cells at freeze
=================================== ============================================= ======================== =================== ===================
``adc_capture``                     capture, frame alignment, frame error, hand   ``adc_clk``, ``clk``     400                 854
                                    over of one 80-bit frame to ``clk``
``channel_demod`` (four)            energy detector, derotation, discriminator,   ``clk``, gated           3,500 each          5,668 to 5,738 each
                                    matched filter, timing, sync search, soft
                                    bits
``channel_buffer`` (four)           512x64 macro, two 256-word halves             ``clk``, gated           macro               300 to 312 each
``decoder``                         loader, SISO lane(s), bank steering,          ``clk``, gated           13,500 at one lane  39,580 at one lane
                                    scheduler, output pass
decoder banks (six)                 C0/C1 256x32, A0/A1 and B0/B1 256x48          ``clk``, gated           macros              macros
``frame_buffer``                    512x32 macro, four 128-word payload slots     ``clk``, gated           macro               246
``spi_port``, ``registers``,        SPI mode 0 slave, register page, slot         ``spi_sck``, ``clk``     2,000               2,374
``interrupt``                       manager, level interrupt
``mbist_controller`` and collars    March test of the 11 macros                   ``clk``, gated           2,300               119
=================================== ============================================= ======================== =================== ===================

The unit estimates add up to about 32,000 cells at one decoder lane, which is
the requirements' estimate. Synthesized at RTL freeze, the chip has 67,336
cells at one lane, 13,766 of them flops (the cells at freeze above, with the
collars counted with their buffers). The decoder is 2.9 times its estimate
because each lane holds eight SISO units side by side, one for each codeword
in flight, where the estimate counted one shared datapath, and because the
store's magnitude lookups (64:1 multiplexers, 5 bits wide, two for each
codeword) were not in the estimate. The demodulators are 1.6 times theirs.

A frame takes 4,160 symbols on air (9.24 ms, 1,064,960 ``clk`` cycles). While
it arrives, the channel's demodulator writes its 4,096 soft bits into one half
of the channel buffer, one 64-bit word every 16 symbols. When the last soft bit
is written, the half is marked full and queued for the decoder, and the channel
goes on into its other half. The decoder copies the block into its C banks,
runs 16 half-iterations, and writes the payload into a free frame-buffer slot
in about 12,400 cycles (108 us) at one lane. The host then reads 102 words,
which takes about 330 us at 10 MHz, and releases the slot.


Air format
==========

================== ============ ===========================================================
Field              Symbols      Content
================== ============ ===========================================================
preamble           32           1, 0, 1, 0, ... starting with 1
sync word          32           ``CH_SYNC_WORD``, MSB first (reset value 0x1ACFFC1D)
block              4,096        code bit n = 64 row + column of one 64x64 product codeword,
                                n = 0 first
================== ============ ===========================================================

The modulation is GFSK with BT = 0.5 and modulation index h = 0.5 at 450 kbaud,
so the deviation is 112.5 kHz. Bit 0 is sent as +112.5 kHz and bit 1 as
-112.5 kHz. Each channel is sampled at 3.6 MS/s, which is 8 samples a symbol
and 32 ``clk`` cycles a sample.

A soft bit is a 4-bit two's complement value from -7 to +7 (never -8). Positive
means bit 0 and negative means bit 1. Soft bit n of a block goes to word n/16
of the current buffer half, in bits 4(n mod 16)+3 to 4(n mod 16). For example,
code bit 362 (row 5, column 42) sits in word 22 of the half, nibble 10, bits 43
to 40.


ADC capture
===========

The ADC bus is captured on the rising edge of ``adc_clk`` in flops placed at
the west pads. A 3-bit word counter follows ``adc_frame``, which is high on
the I0 word, and the words are assembled in the order I0 Q0 I1 Q1 I2 Q2 I3 Q3
into an 80-bit frame. When ``adc_frame`` is high at a count other than 0, the
partial frame is dropped and a new one starts on that word. When it is low at
count 0, the partial frame is dropped and the capture waits for the next
``adc_frame``. Either way the frame error is reported with the next complete
frame. After its reset the capture also waits for ``adc_frame``, and reports no
error for the words before it. A dropped frame loses one sample of every
channel. The channels go on, and a block in progress is written as usual.

A complete frame is copied into ``held_frame`` together with its frame-error
bit, and a request toggle flips. On the ``clk`` side the toggle passes a
two-flop synchronizer, and its edge copies ``held_frame`` into ``frame_q`` and
raises ``sample_valid`` for one cycle. All four channels take their I and Q
(10-bit signed each) from ``frame_q``, which holds until the next strobe.


Demodulator
===========

Each channel runs one ``channel_demod``. It has three states:

============== ================================================ =========================================
State          Entered when                                     Running
============== ================================================ =========================================
disabled       its ``CONTROL`` enable bit is 0                  nothing (all clocks gated)
carrier sense  enabled, no carrier                              energy detector only
receiving      carrier seen                                     the whole datapath
============== ================================================ =========================================

The energy detector keeps a 14-bit leaky average. Once a sample the average
loses average/16 and gains abs(I) + abs(Q), and the 8-bit level is
average/64. Both divisions round down. The magnitudes are one's complement,
so a negative I or Q counts one less than its absolute value. With t the
``CH_CONFIG`` energy threshold, carrier comes when the level is at or above t
and goes when it is below t - t/4. A steady abs(I) + abs(Q) of m holds the
average between 16m and 16m + 15, so with the reset threshold of 0x20, for
example, carrier comes at m = 128 or more and goes at m = 95 or less.

The detector's registers load only on a restart (the first cycle in which
the channel is enabled) and on ``sample_valid``. Its clock gate opens on
those edges alone, and while the channel is in reset (enable
``energy_restart || (enable_q && sample_valid) || !rst_n``), so an enabled
channel clocks its detector once a sample period in carrier sense. Release
1.1 opened this gate on every cycle of an enabled channel, 32 edges for each
load. The registers' next states are the same in both releases.

Each time a channel starts receiving, its datapath state is cleared in the
first cycle, the frequency estimate included. Only the block count and the
buffer half for the next block are kept. A receiving channel goes back to
carrier sense in the first cycle in which it has no carrier, no sync word
found or block in progress, no decision on its way to the packer and no
buffer write pending. A block in progress is therefore always finished, even
when its carrier ends with its last symbol. Release 1.1 could end receiving in
the cycle between the block's last decision and its last write, and so lost a
block whose carrier was gone at its end (design review, R27). Clearing the enable bit stops the
channel at once and abandons a block in progress, and the channel starts
afresh when it is enabled again.

Stages
------

The datapath is folded over the sample period, with one multiplier and one
CORDIC stage reused by every function, which keeps the area and the full-load
power low.

============================== ===============================================================
Stage                          Operation
============================== ===============================================================
energy detector                leaky average of abs(I) + abs(Q), compared with the energy
                               threshold (own clock gate, clocked once a sample in carrier
                               sense)
NCO derotation                 the phase advances each sample by the frequency estimate, and
                               the sample is rotated back by it
discriminator                  angle of x[n] conj(x[n-1]) by CORDIC vectoring, 16 bits for a
                               full circle (65,536)
Gaussian matched filter        short FIR on the discriminator output
frequency loop                 steers the NCO. For the first 16 symbols after a restart it
                               averages the filtered value over two-symbol windows, which
                               cancels the preamble, and moves the estimate by half the
                               offset that each window shows. After that it is decision
                               directed and moves the estimate by the filtered value less
                               the nominal eye level (+/-360) of the decided bit, 1/32 of
                               that a symbol inside a block and 1/4 outside. It pulls in
                               offsets up to 40 kHz either way
symbol timing                  picks one of the 8 sample phases by accumulated eye opening,
                               updated once a symbol
soft bit                       the filtered value at the chosen phase, scaled by the
                               ``CH_CONFIG`` soft shift (see below)
sync search and packing        see below
============================== ===============================================================

As an example of the scale, a steady run of zeros on air turns the carrier by
112.5 kHz / 3.6 MS/s of a circle each sample, which is an angle of +2,048. A
40 kHz offset adds about 728. The NCO and the frequency estimate use the same
unit (3.6 MHz / 65,536, about 54.9 Hz), and the estimate is clamped to
+/-1,024 (56 kHz).

Because the loop is decision directed, ``CH_STATUS.frequency`` follows the
carrier offset only on a GFSK signal of the air format. On a plain tone the
decided bit never changes, the error keeps one sign, and the estimate runs
to a clamp. In simulation a tone 7.8 kHz above the channel ran to +1,024 and
a tone at the channel's centre to -1,024.

Schedule
--------

Frames arrive every 32 ``clk`` cycles on average. The strobe, though, is the
output of a two-flop synchronizer, so it lands two or three ``clk`` edges after
the toggle flips, and two frames in a row can come 31, 32 or 33 cycles apart.
With ``adc_clk`` 100 ppm away from ``clk`` the phase slips by one cycle every
312 frames, about 107 times a block, and each slip gives one 31-cycle gap. So
each channel's schedule begins on ``sample_valid`` (cycle 0) and must be done
by cycle 29, which leaves one spare cycle before the earliest next strobe at
cycle 31. A 32-cycle schedule would lose a sample on every channel at each of
those gaps. The RTL asserts that ``sample_valid`` never arrives while a
schedule is busy.

The sample datapath uses 29 of the 30 cycles:

========= ========================================== ==========================================
Cycles    CORDIC stage                               Multiplier
========= ========================================== ==========================================
0         loads the sample, NCO phase advances
1 to 10   rotates the sample back by the NCO phase   matched filter, 15 symmetric taps as 8
                                                     products, on the angles up to the previous
                                                     sample
11 to 16                                             x[n] conj(x[n-1]) as four products
17        loads the product, scaled to 12 bits
18 to 28  vectoring, 11 iterations, gives the angle
========= ========================================== ==========================================

The filter output is ready in cycle 11 and lags the discriminator by one
sample. Symbol timing, the frequency loop, the soft bit and the sync search
work on that output in the cycles after it.

Sync search and block writes
----------------------------

Hard decisions shift into a 32-bit register, so that the first of 32 received
bits ends in bit 31. The hard decision is the sign of the filtered value v
(1 when v is negative), whatever the soft shift. At a soft shift of 15, for
example, every soft bit is 0 and the search still finds the sync word. A sync
word is found when popcount(register XOR ``CH_SYNC_WORD``) is at most the
sync threshold (``CH_CONFIG``, 0 to 32). The 4,096 symbols after it are the
block. After bit 4095 is written the channel pulses ``block_done`` with its
half and switches halves.

The next sync search starts at once. Its first comparison, two cycles after
the decision of bit 4095, takes the block's own last 32 decisions, so a
threshold that they meet starts the next block there, with or without
carrier. At a threshold of 32 every comparison matches, and an enabled
channel that has started receiving frames block after block and never
returns to carrier sense.

If a sync word is found while the half it would write is still full, the
channel's overflow status is set and the block waiting in that half is kept.
The new block is counted through its 4,096 symbols without being written, and
the sync search resumes after it, as after a written block.

The soft bit keeps the sign of the filtered value v. Its magnitude is
abs(v) / 2\ :sup:`s` rounded half up, with s the soft shift, and clamped to 7.
For example, v = -360 with s = 6 gives 360 / 64 = 5.6, so the soft bit is -6.

Soft bits are packed 16 to a word and written through ``wr_valid``,
``wr_addr`` (bit 8 is the half) and ``wr_data``, held until ``wr_ready``. The
buffer gives its port to the decoder's loader first, so a write can wait for
up to 256 cycles, far less than the 4,096 cycles between two words.


Decoder
=======

Storage
-------

The 64x64 matrix is kept as words of eight values of one row. Word (r, g)
holds row r, columns 8g to 8g+7, with value i of the word being column 8g+i.
In every role it lies in bank (r + g) mod 2 at address 4r + g/2 (integer
division).

====== ======================= ====================== ===============================================
Role   Macros                  Word                   Value i
====== ======================= ====================== ===============================================
C      C0, C1 (256x32)         8 channel values       bits 4i+3 to 4i, 4-bit two's complement
A      A0, A1 (256x48)         8 scaled extrinsics    bits 6i+5 to 6i, 6-bit two's complement, -31..+31
B      B0, B1 (256x48)         8 scaled extrinsics    as A
====== ======================= ====================== ===============================================

The loader copies a block from its channel buffer half one 64-bit word a
cycle. Word a (0 to 255) of a half holds row r = a/4, columns 16(a mod 4) to
16(a mod 4)+15. Its low 32 bits are word (r, 2(a mod 4)) and go to bank
r mod 2 at address a. Its high 32 bits are word (r, 2(a mod 4)+1) and go to
bank (r+1) mod 2, also at address a. Each C bank thus takes one write a cycle,
and the nibbles are copied without reordering. For example, row 5 column 42 is
in buffer word 22, nibble 10. That is word (5, 5), value 2, which lands in C0
at address 22, bits 11 to 8.

Algorithm
---------

The reference model computes exactly what follows, and the RTL matches it bit
for bit.

The code is the extended Hamming (64,57) code, positions 0 to 63. Its parity
check columns are:

* h(j) for j = 0 to 56 is the j-th (from 0) 6-bit value with at least two bits
  set, in increasing order (3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, ...).
* h(j) = 1 << (j - 57) for j = 57 to 62.
* Position 63 is the overall parity.

A 57-bit information vector u takes positions 0 to 56. Bits 57 to 62 are bits 0
to 5 of the XOR of h(j) over every j with u_j = 1, and bit 63 is the XOR of bits
0 to 62. The product codeword encodes the 57 information rows first and then
all 64 columns, so every row and every column is a codeword. The payload is
the 57 x 57 information bits D[r][c] with r and c from 0 to 56.

Decoding runs 16 half-iterations k = 0 to 15. Even k works on rows, reads set A
and writes set B. Odd k works on columns, reads set B and writes set A. At
k = 0 the input extrinsic is 0 everywhere, and set A is not read. At k = 15 the
decoder writes decisions into set A instead of extrinsics (value 1 for bit 1,
value 0 for bit 0).

For each codeword of a half-iteration, with positions j = 0 to 63, channel
value c_j and stored extrinsic e_j:

1. R'_j = sat6(c_j + e_j), where sat6 clamps to -31..+31.
2. y_j = 1 if R'_j < 0, else 0. mag_j = abs(R'_j), from 0 to 31.
3. The least reliable positions p0 to p3 are the first four positions in
   ascending order of (mag_j, j), so ties go to the lower position.
4. For each test pattern t = 0 to 15, z is y with position p_i flipped for
   every bit i set in t. The syndrome s is the XOR of h(j) over j = 0 to 62 with
   z_j = 1. If s is not 0, z is flipped at the one position q in 0 to 62 with
   h(q) = s. Then z_63 is set to the XOR of z_0 to z_62.
5. The metric m_t is the sum of mag_j over the positions where z differs from
   y. At most six positions differ (four flips, the syndrome correction and
   position 63), so m_t is at most 186.
6. The decision D is the candidate with the least metric, ties going to the
   lowest t, and m_D is its metric.
7. For each j, sgn_j = +1 if D_j = 0, else -1. If some candidate differs from
   D at j, M_C is the least metric among those candidates and
   w_j = (M_C - m_D) sgn_j - R'_j. Otherwise w_j = beta[k] sgn_j.
8. The extrinsic stored for half-iteration k+1 is
   e'_j = sat6((w_j alpha[k+1] + 8) >>> 4), an arithmetic shift, so floor
   division by 16 after adding 8.

=================== === === === === === === === === === === === === === === === ===
k                   0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
=================== === === === === === === === === === === === === === === === ===
alpha[k] (1/16)         3   4   5   6   7   8   9   10  11  12  13  14  15  16  16
beta[k] (LSB)       6   8   10  12  14  16  18  20  22  24  26  28  30  31  31
=================== === === === === === === === === === === === === === === === ===

Beta is in units of one extrinsic LSB before alpha is applied. Every codeword
of a half-iteration reads one set and writes the other, so the result does not
depend on the order in which the codewords are decoded. A model can therefore
decode all rows, then all columns, without following the lane schedule. Note
that a test pattern which flips position 63 is undone by step 4, so two
patterns can give the same candidate.

Decoding always runs all eight iterations. There is no early stop, because the
last half-iteration must know in advance that it writes decisions.

Lanes and bank schedule
-----------------------

A lane takes eight values a cycle. In a row half-iteration it reads the eight
words of one row, which is one codeword. In a column half-iteration it reads
the 64 words of one column group (rows 0 to 63 of group g), and so decodes
eight column codewords side by side, one value of each a cycle. Each lane keeps
R' of the eight codewords in flight (64 x 8 values of 6 bits, 3,072 flops) to
form w. This store is what lets us decode columns without a block-sized
transposition buffer.

``DECODER_LANES`` is 1 or 2. With two lanes, lane 0 takes the even rows or
even column groups and lane 1 the odd ones, in lockstep. Each bank is
single-port, and the schedule gives it at most one access a cycle:

* Reads of C and of one extrinsic set, and writes of the other set, always go
  to different macros.
* One lane, row r: word g in cycle g is in bank (r + g) mod 2, one word a cycle.
* Two lanes, rows r (even) and r+1: in cycle g lane 0 uses bank g mod 2 at
  address 4r + g/2, and lane 1 bank (g+1) mod 2 at address 4r + 4 + g/2.
* Two lanes, groups g (even) and g+1: in cycle r lane 0 uses bank r mod 2 and
  lane 1 bank (r+1) mod 2, both at address 4r + g/2.
* The write-back of a codeword follows its reads through the same pipeline, so
  the two lanes' writes also fall in different banks.

Two banks a role cannot feed a third lane, so three lanes are not offered.

Inside a lane, the eight codewords of a batch stream into the R' store for 64
cycles while each of the lane's eight SISO units keeps the hard-decision
syndrome and the four least reliable positions of its codeword. The units then
take 16 steps, one test pattern a step, each with one magnitude lookup into the
store for the syndrome repair position, so a batch occupies the lane for 80
cycles. The outputs of a batch stream out while the next batch streams in. Row
half-iterations turn each 8 x 8 block of values around on the way in and on
the way out, so the units see one value of each codeword a cycle in both
directions.

Scheduler, queue and flags
--------------------------

The scheduler keeps ``half_full[ch][h]`` for every channel half. It is set by
``block_done`` and cleared when the loader has read the last word of that half.
Full halves wait in a queue of at most eight entries and are served oldest
first. Blocks that end in the same cycle are queued lowest channel first.

A channel reset removes that channel's queue entries, clears its two flags and
aborts a load in progress from its buffer. The decoder drops the partial block
and goes on with the next entry. A block whose load has finished is decoded
and delivered as usual. A decoder reset clears the queue and every channel's
flags together, and returns a slot being written to free. While the decoder is
held in reset, ``block_done`` sets no flag, so blocks end unqueued and the
channel writes over them later. The end of BIST clears flags, queue and slot
state.

Output pass
-----------

After half-iteration 15 the output pass reads the decisions of rows 0 to 56
from set A and packs payload bit n = 57r + c into frame-buffer word n/32, bit
n mod 32 (bit 0 is the LSB). That makes 102 words, and bits 17 to 31 of word
101 are 0. For example, payload bit 60 is row 1, column 3, which is code bit 67
on air, and it lands in word 1, bit 28.

The words go to the lowest free slot s, at addresses 128s to 128s+101. When no
slot is free the decoder waits and raises the frame-buffer overflow status once
for that wait. When word 101 is written the slot turns ready with its channel
number, and the payload-ready status is set.

Latency budget
--------------

The customer's bound is 40,000 cycles from a block's last soft bit to its
payload in the frame buffer at two lanes, and it scales inversely with the lane
count, so the bound is 80,000 / L cycles for L lanes. It must hold when all four
channels finish a block in the same symbol. The last of those blocks then waits
for three decodes and its own, so the bound needs four decodes to fit.

Our per-block estimate is about 12,400 cycles at one lane, from the start of
the load to the last payload word. Reads dominate it:

================================================= =============== ===============
Part                                              One lane        Two lanes
================================================= =============== ===============
load, 256 words one a cycle                       256             256
16 half-iterations, 8 batches of 80 cycles / L    10,240          5,120
16 drains of the SISO pipeline and write-back     about 1,400     about 1,400
output pass, 456 words read and 102 written       about 500       about 260
sum (estimate)                                    about 12,400    about 7,000
measured by the decoder's unit bench              12,386          7,267
four blocks ending together                       49,544          29,068
bound                                             80,000          40,000
================================================= =============== ===============

A half-iteration must drain before the next one starts, because the next one
reads the set that is still being written. The measured figures come from the
decoder's unit bench (``tests/decoder/run.sh``), from the start of a load to the
last payload word. The margin of about 30,000 cycles at one lane and 11,000 at
two covers the demodulator's own delay and the frame-buffer writes that wait
for SPI reads. It does not cover a wait for a slot, because the bound assumes
that the host keeps one free.

We allow 220 cycles for the demodulator's delay, from the end of the last
symbol at the ADC pins to ``block_done``. It takes 153 to 211 cycles, by the
channel's place in the frame, the sample phase of its decisions and the
frame's phase against ``clk``. A last write that meets the
loader on its buffer waits up to 256 cycles more.

The testbench reports ``decode_latency_cycles`` for the worst block, counted
from the end of its last symbol at the ADC pins to the payload-ready interrupt,
and ``decoder_lanes`` from the ID register. Their product must be at most
80,000.


Clocking
========

============= ============ =========== ============== ===================================
Clock         Source       Period      Setup margin   Domain
============= ============ =========== ============== ===================================
``clk``       pad, east    8.68 ns     0.26 ns        everything not listed below
``adc_clk``   pad, west    34.72 ns    1.042 ns       ADC capture
``spi_sck``   pad, east    100 ns      3.0 ns         SPI shift logic
============= ============ =========== ============== ===================================

The three clocks are asynchronous to each other. Hold uncertainty is 0.05 ns on
all of them. The sample rate and the symbol rate inside the core are clock
enables on ``clk``, never divided clocks.

========== ========================================== ===========================================
Mode       Settings                                   Clocks timed
========== ========================================== ===========================================
func       ``test_mode`` 0, ``scan_en`` 0             all three
shift      ``test_mode`` 1, ``scan_en`` 1             ``clk`` only, at 40 ns with 1.2 ns margin
bist       ``test_mode`` 0, collars drive the macros  as func, BIST paths at 115.2 MHz
========== ========================================== ===========================================

In ``test_mode`` a ``clock_mux`` replaces each of the ``adc_clk`` and
``spi_sck`` roots by ``clk``. The muxed nets inside are ``adc_clk_int`` and
``spi_sck_int``.

Clock trunk
-----------

Everything above the root gates of ``clk`` runs at 115.2 MHz whether the
chip decodes or listens, so we plan that part by hand instead of letting the
tree builder grow it. The trunk runs from the ``clk`` pad to the 39 root
gates, the two test clock muxes and the 63 ``clk`` flops that have no gate.
It is laid out from the floorplan:

============== ==================================================================
Part           Layout
============== ==================================================================
spine          a run at the pad's height along the street, from the core's east
               edge to the westmost sink, on Metal5
branches       runs up and down from spine stops to sinks more than 200 um from
               the spine, on Metal4
feeds          one run into the north band and one into the south band, each
               through the gap of the bank row nearest the band's sinks, ending
               in a spine of the band's own
stops          x8 buffers at most 400 um apart
taps           up to eight sinks within 120 um share a buffer, sized down while
               every pin it drives stays within 150 ps at the slow corner
============== ==================================================================

The grid leaves Metal4 and Metal5 free in the street and the bands, since its
Metal5 straps lie over the SRAM strips alone. Metal5 also has about half the
capacitance per micron of Metal2 to Metal4, so global routing keeps every
clock net above the registers, the trunk among them, on Metal4 and Metal5.
The root gates stay at the centroids of their domains, where placement puts
them, and the trunk comes to them. The decoder's gate, demodulator 3's gate
and the stops that feed them therefore lie hundreds of microns apart instead
of in one cluster by the pad.

The tree builder then builds the trees below the gates and muxes, the trees
of gates below other gates first, so that it balances each parent's own
registers against them. These trees differ by over a nanosecond at the slow
corner, from a lone macro to the decoder, so each root gate whose registers are
early gets a chain of x1 buffers behind it, up to the latest register of
``clk``. Behind the gate, the chain runs only while the gate is open. Ungated
flops and the energy detectors' gates, which open in carrier sense, get no
chain, because it would run in idle. Their paths into later registers get
hold buffers on data that seldom changes. An SRAM holds its inputs for up to
1.06 ns after its clock at the slow corner and 0.4 ns at the fast one, so
macros are clocked 1.0 ns ahead of the registers at the slow corner. Their
setup times for address and data are negative, so this costs them nothing.
With the macros ahead, the hold repair of every stage keeps 0.05 ns in hand.
The test clock muxes are not balanced, because their domains meet ``clk`` only
in test mode, where hold repair at 25 MHz covers the scan paths.

Both clock pins of a macro, ``A_CLK`` and ``A_BIST_CLK``, sit on one net,
the output of the macro's own gate, so the BIST port has the same 1.0 ns
lead as the functional port. Release 1.1 hung ``A_BIST_CLK`` on a leaf of
the BIST controller and collars gate's tree instead, with no lead, where it
arrived later than ``A_CLK`` at the slow corner. ECO 1 moved each pin onto
its macro's ``A_CLK`` net.

A stop that drives a spine segment and branches besides can stay over the
slew limit at the x8 size. Such a stop takes the x16 cell.

The repair of long clock nets that the first layouts needed stays in the
flow as a check. It leaves the trunk alone and reports the nets below the
gates that it still buffers.

Crossings
---------

============================ ==================== ===========================================================
Signal                       From, to             Method
============================ ==================== ===========================================================
ADC frame and frame error    ``adc_clk``, ``clk`` request toggle through ``sync_2ff``, its edge copies
                                                  ``held_frame`` into ``frame_q``
ADC capture in reset         ``adc_clk``, ``clk`` ``sync_2ff``
ADC capture soft reset       ``clk``, ``adc_clk`` ``reset_sync`` clocked by ``adc_clk``
chip reset                   pin, both domains    one ``reset_sync`` each (``core_rst_n``, ``adc_chip_rst_n``)
SPI request                  ``spi_sck``, ``clk`` ``req_toggle`` through ``sync_2ff``, with ``held_command``,
                                                  ``held_addr`` and ``held_wdata`` held
SPI read data                ``clk``, ``spi_sck`` ``read_hold``, loaded long before the SPI side takes it
``irq``                      ``clk``, host        registered at the pad
============================ ==================== ===========================================================

Held data changes only together with its toggle, and the receiver copies it two
or three ``clk`` edges after the toggle changes. So the constraints bound each
held bus, each toggle and ``rst_n`` by a maximum delay of one ``clk`` period
(8.68 ns) and do not time them for hold. ``irq`` is bounded the same way,
because the host samples it asynchronously.

A read request leaves the SPI side at the last address bit, and the host's
first data bit is due eight SCK periods (800 ns at 10 MHz) later. The ``clk``
side needs about ten cycles, under 100 ns, to fetch the word into
``read_hold``. During a burst the next word is requested when the current one
starts to shift out, 3.2 us ahead.

Timing budgets
--------------

At the slow corner an SRAM's clock-to-output is 6.4 to 6.6 ns for the 512-word
macros and 5.1 to 5.4 ns for the 256-word ones, against 8.42 ns of the period
before the 5% derate. Every macro's read data is therefore registered in a
flop placed at its pins (``*_rdata_q``), with at most one 2:1 mux before it for
a 256-word bank. Address, data and enables into a macro leave a register in the
same region. Hold into the macros needs margin at the fast corner. The same
register takes the collar's reads in BIST, and that path has the functional
read's budget, since both start at ``A_CLK``.


Resets
======

================== ========================= ==================================================== =====================================
Reset              Made from                 Clears                                               Minimum length
================== ========================= ==================================================== =====================================
chip               ``rst_n`` pin, one        everything, including every toggle crossing on       100 ns low, with ``spi_cs_n`` high
                   ``reset_sync`` a domain   both sides and the register page                     throughout and for 200 ns after
channel ch         ``CONTROL`` bit 4+ch      the channel's demodulator, its queue entries and     4 ``clk`` cycles
                                             half-full flags, a load from its buffer
decoder            ``CONTROL`` bit 8         the decoder, the queue, every channel's half-full    4 ``clk`` cycles
                                             flags, a slot being written, the busy counter
ADC capture        ``CONTROL`` bit 9         word counter and frame assembly                      4 ``adc_clk`` cycles
SPI shift logic    ``spi_cs_n`` high         bit counter, command state, shift registers          50 ns between transactions
================== ========================= ==================================================== =====================================

The chip reset asserts asynchronously and is released in each domain after two
edges of that domain's clock. The 100 ns covers two ``adc_clk`` periods
(69.4 ns) with margin.

Every ``reset_sync`` ends in a kit mux (``sg13g2_mux2_1``) that passes the
second flop in the application and the ``rst_n`` pin in test mode. Written as
plain logic, the bypass is merged by synthesis into gates where the pin stays
connected with ``test_mode`` low, so the raw reset appears to reach every
register and clock gate enable of the domain. With the mux as one cell,
the pin reaches only the synchronizer flops while ``test_mode`` is low. The
synchronized resets themselves are ``clk``-domain signals, and the clock gate
enables and the register file may use them as data.

Each soft reset is a ``reset_sync`` whose flops are cleared asynchronously by
the ``rst_n`` pin and whose D input is the inverted soft bit. A unit reset
therefore asserts at once with the chip reset, asserts two ``clk`` edges after
its soft bit is set, and releases two edges after the bit clears. The ADC
capture reset is made the same way in the ``adc_clk`` domain. Any two SPI
writes are microseconds apart, so the host always meets the soft reset lengths.

The SPI domain cannot use a synchronizer, because SCK runs only inside a
transaction and its first rising edge already samples command bit 7. Its shift
logic is therefore reset directly by ``spi_cs_n`` high. Its crossing state
(``req_toggle``, the held registers, ``read_hold``) and the ``clk``-side
receiver are reset only by ``core_rst_n``. They release while SCK is idle,
which the 200 ns rule after ``rst_n`` guarantees.

Every toggle crossing is reset on both sides by the chip reset. The ADC
capture soft reset leaves the toggle and ``held_frame`` alone, and the ``clk``
receiver ignores the toggle while the ADC side is in reset. A reset therefore
never shows up as a phantom request or frame.

While BIST runs, the controller holds all six unit resets asserted, whatever
``CONTROL`` says.


Power and clock gating
======================

The sites run on solar power and listen far more than they decode, so the
standard-cell power in idle must be at most 15% of that at full load. Idle
means all channels in carrier sense, with only the ADC capture and the four
energy detectors running. Full load means four channels receiving at
450 kbaud. At full load the decoder is busy only 49,544 of every 1,064,960
cycles at one lane and 29,068 at two (4.7% and 2.7%, four blocks of the
latency budget), so the demodulators set the full-load figure, and the
decoder must not draw power while it waits.

========================================= ========== ===========================================
Gate (wrapped ``sg13g2_slgcp_1``)         Count      Open while
========================================= ========== ===========================================
channel demodulator root                  4          the channel is receiving
channel energy detector                   4          a restart, or a sample of an enabled
                                                     channel
decoder root                              1          a block is queued or in progress
SISO register groups, below the root      8 a lane   the group's step of the schedule
macro clock (``A_CLK``, ``A_BIST_CLK``)   11         a functional access, or the collar owns
                                                     the macro
macro read register                       11         read data is due (function or BIST)
BIST controller and collars               1          BIST runs
register file configuration               1          a register write, or chip reset
register file slot state                  1          a slot event, a release, BIST end, reset
register file read path                   1          a host read or its frame-buffer answer
SPI request side (``clk`` end)            1          a request or its read data
ADC frame register (``frame_q``)          1          a frame is taken from the crossing
ADC held frame (``adc_clk``)              1          a frame is complete
ADC assembly words (``adc_clk``)          7          the word's position arrives
decoder scheduler                         1          the decoder root gate is open, or an
                                                     entry arrives or a full one leaves
interrupt status and mask                 1          an event, or a write to ``IRQ_STATUS``
                                                     or ``IRQ_MASK``
========================================= ========== ===========================================

Like the register file's gates, the last five rows are also open while their
unit is in reset, and their flops keep their own load condition, so a gated
group loads in exactly the cycles that this condition selects. The ADC request
toggle stays on ``adc_clk`` because it is the source of the crossing.

Two rows changed in release 1.2. In 1.1 the energy detector's gate was open
on every cycle of an enabled channel. The macro gate opened on a functional
access alone and drove only ``A_CLK``, while ``A_BIST_CLK`` hung on the tree
of the BIST controller and collars gate, which now clocks only the
controller and the collars.

Only the trunk up to the gates and 223 flops run ungated: the reset and
crossing synchronizers, the ADC pad flops and word counter, the SPI shift
domain (whose clock stops between transactions), and single control flops
such as the gate enables and the ``irq`` output. Every gate's test enable is
``scan_en``, so shift opens all of them, the macro gates included. The
macros' enables are held low in test mode, so these edges start no access
(see Test).

The idle ratio is the power of the ``test=idle`` run divided by that of the
``test=workload`` run, taken over a whole block period of sustained
four-channel traffic. The power-virus window is not used for it, because its
decoder runs the whole time and would make the ratio look better than it is.
In release 1.2 the four energy detectors are clocked once a sample period in
idle instead of on every cycle. The idle power of 1.2 has not been measured
yet.

Static IR drop is at most 21.6 mV on each rail (2% of 1.08 V) under the
``test=virus`` run. There all four channels receive full-scale noise with
their loops slewing and the sync threshold open, so that their blocks end
together, and SPI reads the frame buffer continuously. Power and IR are taken
between ``virus_start_ns`` (the last soft bit of the four blocks) and
``virus_end_ns`` (the fourth payload), where the decoder, the channels and
SPI are all busy. Over a whole run the decoder's share would vanish.

The root gates would crowd into one spot by the clock pad, where the virus's
densest current also flows. Each root gate is therefore placed at the centroid
of its own domain, the planned trunk of the clocking section reaches it there,
and its tree is built below it. Extra straps and via arrays
over the root buffers and the decoder street are a flow option, so that the IR
maps before and after can both be rebuilt.


Test
====

Scan
----

Four balanced chains (``scan_in[3:0]`` to ``scan_out[3:0]``) cover every flop
and are stitched by placement in the layout. In the routed chip of commit
dc99fbd, chains 0 to 3 hold 3,441, 3,442, 3,441 and 3,442 flops
(``build/layout/scan_chains.txt``). ECO 1 adds no flop, and release 1.2
keeps these chains. The RTL
ties ``scan_out`` low and leaves ``scan_in`` unread. ``test_mode`` makes each
``reset_sync`` output follow the ``rst_n`` pin, selects ``clk`` for the ADC
and SPI domains and, like ``scan_en``, holds the macro enables low. Shift
runs at 25 MHz.

No chain ends on the first stage of a synchronizer. The MISO flop is the only
one on the falling edge and must come ahead of every rising-edge flop of its
chain. The tester must hold ``spi_cs_n`` low and ``rst_n`` high during scan,
because the first resets the SPI shift flops directly.

In capture (``test_mode`` 1, ``scan_en`` 0) every domain runs on ``clk``, so
the crossings become paths within one clock. The shift mode's constraints
therefore give ``scan_en`` no case value and carry none of the crossing
exceptions, and those paths are timed for setup and hold at 25 MHz.

Each SRAM wrapper drives its macro's ``A_MEN`` and ``A_BIST_MEN`` low while
``scan_en`` or ``test_mode`` is high, whatever the request and collar flops
hold. No macro is enabled from the start of shift through every capture to
the end of the test, and a scan test leaves the macros' contents alone. The
collar's ``A_BIST_EN`` moves with the shifted flops, but only while both
enables are low. The ``test_mode`` term is needed for capture, where
``scan_en`` is low and the collar flops still hold shifted data. The scan
shift check samples the three pins of all 11 macros once a shift cycle and
fails on an enable that is high or unknown, or on ``A_BIST_EN`` changing
next to an enabled sample.

The macros are still clocked in shift, because their gates take ``scan_en``
as test enable like every other gate. They see the 25 MHz shift clock with
both enables low, so an edge starts no access and only their clock input
power remains. Shift power and IR drop have not been analysed for 1.1 or
1.2 (design review, R26).

Release 1.1 had no such block. There ``scan_en`` opened every macro gate in
shift while the enables came straight from scan flops, so the macros were
written at random as the chains shifted, and ``A_BIST_EN`` could change
under an enable.

Memory BIST
-----------

A central ``mbist_controller``, started over SPI, runs a March C- test at
speed through a collar beside each macro. A collar holds its own address
counter, pattern and comparator, so only a narrow control and status bus
crosses the die. Each collar keeps ``A_MEN`` and ``A_BIST_MEN`` low for one
cycle on each side of a change of ``A_BIST_EN``, as the macro's data sheet
requires, and holds the functional requests off while it owns the macro.
The wrapper also holds both enables low in test mode (see Scan).

===== =================== ===== =================== ===== ==================
Index Macro               Index Macro               Index Macro
===== =================== ===== =================== ===== ==================
0     channel buffer 0    4     C0                  8     B0
1     channel buffer 1    5     C1                  9     B1
2     channel buffer 2    6     A0                  10    frame buffer
3     channel buffer 3    7     A1
===== =================== ===== =================== ===== ==================

BIST starts only while all four channels, the decoder and the ADC capture are
held in soft reset. Otherwise the start is refused, because a collar taking a
live macro would break the data sheet's access rule and overwrite blocks in
use. When BIST ends, the half-full flags, the decoder queue and the slot state
are cleared, and the frame-buffer window reads zero words while it runs.

The controller and the collars run on the BIST controller and collars gate.
The macro itself is clocked by its macro gate on both ports, because
``A_BIST_CLK`` shares the ``A_CLK`` net, and that gate opens while the
collar owns the macro. The collar's ``bist_owns`` rises a cycle before
``A_BIST_EN``, so the gate is already open at the first BIST edge. A BIST
read lands in the wrapper's read register (``*_rdata_q``), whose gate opens
when read data is due from either port. The SRAM Liberty launches
``A_DOUT`` from ``A_CLK`` alone, and in release 1.2 that is the edge that
starts the read. The BIST read path is therefore timed from the clock that
clocks it, with the macros' 1.0 ns lead of the clocking section, and
sign-off checks it in the bist mode at both corners.

The BIST port's inputs keep the hold buffers that the layout of 1.1 gave
them for a clock without the lead. With the lead they only take setup, and
the port's setup times are negative (design review, R25).

Release 1.1 hung ``A_BIST_CLK`` on a leaf of the BIST controller and
collars gate's tree, and the macro gate, which drives ``A_CLK``, stayed
closed during BIST. Its BIST reads were timed from ``A_CLK``, a clock that
did not run in BIST, while the clock that did run arrived later at the slow
corner, so the timed path was not the real one. BIST passed in the netlist
simulations of the 1.1 release run all the same.


Pads
====

The die has 64 pad sites, 16 a side, with ``sg13g2_Corner`` cells at the
corners and I/O fillers in the gaps.

====== ============================================= ==================== ====================
Side   Signals                                       Core supply          I/O supply
====== ============================================= ==================== ====================
west   ``adc_data[9:0]``, ``adc_frame``, ``adc_clk`` 1 VDD, 1 VSS         1 IOVDD, 1 IOVSS
east   ``clk``, ``rst_n``, ``spi_sck``,              1 VDD, 1 VSS         4 IOVDD, 3 IOVSS
       ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
       ``irq``
north  ``scan_in[3:0]``, ``scan_en``, ``test_mode``  2 VDD, 2 VSS         3 IOVDD, 3 IOVSS
south  ``scan_out[3:0]``                             2 VDD, 2 VSS         4 IOVDD, 4 IOVSS
====== ============================================= ==================== ====================

That makes 29 signal pads, 12 core supply pads and 23 I/O supply pads. The
signal pads of one bus stay together, and the order within a side is set by
the floorplan script. Inputs use ``sg13g2_IOPadIn``. ``irq`` and ``scan_out``
use ``sg13g2_IOPadOut16mA`` and ``spi_miso`` ``sg13g2_IOPadTriOut16mA``,
because the 4 mA pad alone takes about 8.6 ns into 10 pF at the slow corner
(the 8 pF board load, the bond pad's metal and margin), which leaves nothing of
the 8.68 ns output bound for the flop and the wire to the pad. The 16 mA pad
takes about 4.2 ns into the same load. The
last flop of a scan chain can sit anywhere in the core, so ``scan_out`` needs
that margin as much as ``irq`` does.
Each pad kind sits behind its own wrapper module (``pad_input``,
``pad_output_strong``, ``pad_tristate``, ``pad_core_vdd``, ``pad_core_vss``,
``pad_io_vdd``, ``pad_io_vss``).


Floorplan and power grid
========================

Sizes
-----

The core is sized for 52% utilization at RTL freeze, from the measured areas
of the routed chip at freeze:

=============================================== ===================
Item                                            Area
=============================================== ===================
4 channel buffers, 784.48 x 191.34 um           0.600 mm\ :sup:`2`
frame buffer, 416.64 x 191.34 um                0.080 mm\ :sup:`2`
4 extrinsic banks, 596.48 x 118.78 um           0.283 mm\ :sup:`2`
2 channel-value banks, 416.64 x 118.78 um       0.099 mm\ :sup:`2`
macros                                          1.063 mm\ :sup:`2`
67,336 synthesized cells, flops as scan flops   1.378 mm\ :sup:`2`
clock tree, repair and taps, 11.7%              0.161 mm\ :sup:`2`
standard cells                                  1.539 mm\ :sup:`2`
core = (1.063 + 1.539) / 0.52                   5.003 mm\ :sup:`2`
=============================================== ===================

The cell growth from synthesis to the routed chip (1.117) is the one measured
on the first full-size routed chip. The floorplan script takes the side of
the square core from this area and rounds it down to whole rows, which gives
591 rows and a core of 2,234.4 x 2,234.0 um. Each side of the die adds 350 um:
the pad cell (180 um), the bond pad (70 um), the seal-ring offset (70 um) and
about 30 um of core ring and routing. The die is then 2,934 um square
(8.61 mm\ :sup:`2`). Between the corner cells each side has 2,294 um for 16
pads of 80 um.

Placement
---------

Every macro has its pins on its bottom edge, and each faces the logic it
serves. The north strip holds channel buffers 0 and 1, pins down, with the
demodulator band of channels 0 and 1 below it. The south strip holds buffers 2
and 3, mirrored with pins up, with the band of channels 2 and 3 above. The
decoder sits in the centre with its six banks in two rows, A0, C0 and B0 above
with pins down, and A1, C1 and B1 below, mirrored. The rows face a street that
holds the lanes and the bank steering. The frame buffer sits at the north-east
end of the upper band. SPI, registers, interrupt and the BIST controller take
the east column by their pads, and the ADC capture the west edge by its pads.

A bank row is 596.48 + 416.64 + 596.48 = 1,610 um of macros. With 30 um between
banks it is 1,670 um, which leaves 280 um of the core's width for the two ends.
Where pins face another macro or the street the channel is at least 80 um,
because 40 um channels between facing IHP SRAMs have failed global routing.

Power grid
----------

======================== ==========================================================
Layer                    Use
======================== ==========================================================
TopMetal2, TopMetal1     core ring joined to the 6 VDD and 6 VSS pads, straps over
                         the core
Metal5                   straps over every SRAM strip, crossing the macros' Metal4
                         supply pins
Metal1                   standard-cell rails
Metal1 to Metal5         signals
======================== ==========================================================

The SRAMs block Metal1 to Metal4, which is why the grid crosses them on
Metal5 and above. A TopMetal2 line wider than 5 um keeps 5 um from any
neighbour that it runs beside for over 50 um (the kit's rule TM2.bR), and this
holds for the ring and straps too. The clock trunk enters the core on the east
side by the ``clk`` pad.


Rules settled here
==================

Wherever two requests meet on one resource, the outcome is fixed as below.
The host-visible cases are described from the pins in the interface
specification.

================================================ ==================================================================
Requests that meet                               Outcome
================================================ ==================================================================
two lanes on one bank                            cannot happen, by the bank schedule above
loader read and demodulator write on a channel   the loader goes first and the write waits with ``wr_ready`` low
buffer
SPI read and decoder write on the frame buffer   the read goes first and the write waits one cycle
SPI read of a frame-buffer word in the cycle it  the memory's old or new word (order free). Reads of a slot being
is written                                       written are not meaningful
frame-buffer read during BIST                    zero words, without a macro access
``block_done`` of several channels in one cycle  queued lowest channel first
sync word while the next half is full            new block counted through unwritten, overflow set, waiting block
                                                 kept
channel reset with its block queued or loading   its entries removed, its flags cleared, the load aborted and the
                                                 partial block dropped
channel reset after its block's load finished    the block is decoded and delivered
decoder reset                                    queue and every channel's flags cleared, a slot being written
                                                 freed, ready slots kept
``block_done`` while the decoder is in reset     no flag set, block not queued
BIST start while any unit is out of soft reset   refused, nothing runs
``CONTROL`` write during BIST                    stored, but the unit resets stay asserted until BIST ends
end of BIST                                      flags, queue and slots cleared
W1C write and a status event in one cycle        the event wins and the bit stays set
slot release and decoder start on that slot      a released slot is free from the next cycle on
release of a slot being written or free          ignored
no free slot for a finished block                the decoder waits, overflow set once for that wait
ADC capture reset and a frame in its crossing    the frame is delivered or dropped whole, never torn
chip reset and a toggle crossing                 both sides reset together, no phantom request or frame
================================================ ==================================================================
