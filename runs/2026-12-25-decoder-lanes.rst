Decoder lanes
=============

``DECODER_LANES`` is set from the first synthesis of the whole chip: the value
whose chip total comes nearest the planned 32,000 cells. We synthesized the
committed RTL at one and two lanes with ``make synth LANES=1`` and ``LANES=2``
(slow corner, functional constraints, registers kept, 4 threads). The counts by
unit come from ``cells_by_unit.txt``, and gates that synthesis named itself are
counted with the unit that they feed.

=======================  ============  ============  ==========
Unit                     1 lane        2 lanes       Plan
=======================  ============  ============  ==========
u_core.u_decoder         39,521        73,942        13,500
u_core.u_demod_0 to _3   5,668-5,750   5,689-5,710   3,500 each
u_core.u_registers       1,539         1,518         2,000 with
u_core.u_spi               743           752         SPI and
u_core.u_interrupt          81            80         interrupt
u_core.u_adc               837           835           400
u_core.u_buffer_0 to _3  304-321       301-323       (collars)
u_core.u_frame_buffer      243           242         (collar)
u_core.u_mbist             120           131         2,300
chip total               67,288        101,606       32,000
flops                    13,765        22,165        about 8,200
cell area                1,176,416     1,837,302     um2
estimated worst slack    -1.35 ns      -1.64 ns
synthesis time           21 s          30 s
=======================  ============  ============  ==========

One lane is nearest 32,000, so ``DECODER_LANES`` stays 1, which is also the
RTL's default. The payload bound is then 80,000 cycles, against 40,000 at two
lanes.

Area overrun
------------

At one lane the chip is 2.1 times the planned total and also over the
64,000 cells of the locked limits, by 3,288. Nearly all of the difference is
the decoder, at 2.9 times its estimate. Its lane holds eight SISO units side by
side (``g_unit[0]`` to ``g_unit[7]``, one for each codeword in flight), where
the estimate counted one shared datapath, and the store's magnitude lookups
(64:1 multiplexers, 5 bits wide, two for each codeword) were not in the
estimate at all. The demodulators are 1.6 times theirs.

The decoder's area is being cut while keeping its results bit for bit. The
first step has landed: the previous decoder synthesized to 58,052 cells at one
lane (chip 85,854) and 111,726 at two (chip 139,422). The aim is about 25,000
cells at one lane. The floorplan is sized from the measured area at each run,
so it follows without a change to the scripts.

Not run: synthesis at three lanes, which the decoder does not offer.
