Resize to 52% and the long clock nets
=====================================

The routed chip of e728c78 sat at 50.4% core utilization against the
specification's 52% at RTL freeze, because the floorplan had assumed the cells
would grow 1.175 times from synthesis to the routed chip, where they grew
1.117 times. The limits also changed: the board load is 8 pF on every port,
the locked top layer is gone, and a goal holds the die to 8,630,000 um2.

Resize
------

The floorplan now takes the measured growth (1.117) and rounds the core's side
down to whole rows, since a 592nd row would make the die 2,938 um and break
the outline goal. The core is 591 rows, 2,234.4 x 2,234.0 um, and the die
2,934 um square (8,608,356 um2). The macros keep their rules (strips at the
north and south edges, bank rows around the street, 30 um gaps, 80 um pin
channels), so the 37 um taken off each side comes out of the empty north-east
gap between channel buffer 1 and the frame buffer, the empty south-east corner
and, in proportion to the decoder's share of the cells, the street.
``scripts/utilization.py`` now fails more than half a point either side of
52%; on the routed chip of e728c78 it reads 50.41% and fails.

Global routing overflowed a little more after the shrink, all of it vertical
and in the 30 um gaps between the banks (A-C and C-B, both rows), and on no
edge beyond the real tracks::

    e728c78  Overflow: 857 tracks on 373 gcell edges, 0 edges short of tracks.
    resized  Overflow: 958 tracks on 410 gcell edges, 0 edges short of tracks.

So the gaps were left at 30 um. Detailed routing finished with 0 DRC
violations and 0 antenna violations in 69 s.

Long clock nets
---------------

One clock-gate input (channel 3's datapath gate) stayed at 158 ps at the
typical corner after the ECO on e728c78, against sign-off's 150 ps for register
and macro pins. Its driver, already upsized to buf_16 by the ECO, drove six
loads over 1,068 um. The tree builder bounds slew at the register pins only,
and its upper levels leave one buffer on 450 to 1,160 um of wire; on the
resized chip with estimated wires, upper-level clock inputs read up to
0.231 ns at typical (0.300 ns at slow) and two gate inputs 0.158 and 0.159 ns.

``flow/cts.tcl`` now mends these nets after the tree is built: a clock net with
an input over 0.15 ns at the slow corner gets a buf_8 halfway to each group of
loads beyond 300 um, or a stronger driver where every load is near, top levels
first, for up to six rounds. Nets driven by pads are left alone, because a
buffer on the spi_sck net only delays the MISO output, which is timed at the
pin. The tree builder's own buffer spacing (-distance_between_buffers 300)
mended the same nets but added 1.4 ns of latency and 555 buffers, and was
not kept.

=============================================  ===========  ===========
Clock tree (cts stage, estimated wires)        before       after
=============================================  ===========  ===========
buffers added, drivers made stronger           -            97, 32
worst clock-net input, typical                 0.231 ns     0.107 ns
worst clock-gate CLK pin, typical              0.159 ns     0.098 ns
register pins over 0.15 ns at slow             30           0
latency of the latest clk register             3.29 ns      3.77 ns
hold buffers at the tree stage                 1,794        2,259
clock drivers upsized by the routed ECO        1            0
=============================================  ===========  ===========

Once routed and extracted, the worst gate CLK pin reads 0.094 ns and the worst
register or macro pin 0.097 ns at typical (a diagnostic script on the routed
database, not sign-off). Sign-off's clock-pin slew at typical reads 94.9 ps.

Sign-off on the routed chips
----------------------------

``signoff run --only slack,electrical,clocks`` on three routed chips: e728c78
(whole run), the resized chip before the clock-net change (59aec55) and after
it (4da6c08). Worst slack by class, at the worst corner of the three modes, in
ns (the port skew is held to at most 3 ns):

========================  =========  =========  ==========
Item                      e728c78    resized    resized,
                                                clock nets
========================  =========  =========  ==========
setup (func, slow)        +0.921     +1.003     +1.048
setup (shift, slow)       +3.351     +3.419     +3.385
hold (every mode, fast)   +0.066     +0.095     +0.131
output setup (slow)       +2.07      +2.28      +2.24
recovery (slow)           +1.65      +2.09      +1.17
removal (fast)            +0.138     +0.272     +0.225
clock-pin slew, typ (ps)  94.1       97.4       94.9
spi_sck port skew, slow   0.288      0.350      0.438
========================  =========  =========  ==========

The shorter wires of the smaller core gained setup, hold and recovery. The
output slack gained from the 8 pF board load. The clock-net buffers cost
0.48 ns of latency on the latest registers; recovery lost 0.9 ns of that
margin, since the reset synchronizers' outputs reach flops that are now clocked
later. Hold gained, from the 465 added hold buffers. Electrical passes 28 of
28, with spi_miso inside its pad's delay tables at 8 pF.

The layout checks of the resized chip before the clock-net change (structure,
placement, antenna, grid, routing, macros, power, ir) all passed. The static
IR drop over the virus window read VDD 4.49 mV and VSS 3.84 mV, power 70.5 mW.

Utilization of the routed chip is 52.09% before and 52.46% after the clock-net
change, which added buffers. The window is 51.5 to 52.5%, and the core cannot
take another row inside the outline goal, so any later change that adds cell
area must take as much out.
