First route
===========

This is the first pass from placement to a routed database and a full-die
GDS, at one decoder lane, with the stages ``stitch``, ``cts``, ``grt``,
``route`` and ``final`` and the GDS and view targets of ``flow/flow.mk`` on 4
threads. Two runs decided something. The first ran on the RTL before the
decoder queue fix and showed the routed timing miss below. The second ran
the whole flow from synthesis through ``make final gds views`` on the RTL with
that fix, and is the database that the figures here describe.

Scan chains
-----------

The stitch stage orders the 13,765 scan flops into four chains of 3,441 to
3,442 flops after the first global placement. Each chain holds one column of
the core and runs north to south in 30 um bands. The core-clock flops come
first in a chain, and the ``adc_clk`` (172 flops) and ``spi_sck`` (139 flops)
domains follow as whole groups in the chain of their column. No chain ends on
a ``sync_stage1`` flop. The chain order is written to
``build/layout/scan_chains.txt`` (chain, position, instance, clock, edge).

The only falling-edge flop is the SPI ``miso_q``. At the end of a chain it
missed shift timing by 2.0 ns, because its half-cycle path also carries the
10 pF ``scan_out`` pad against the tester's 10 ns output delay::

    u_core.u_spi.miso_q$_DFF_NN0_ (clk') -> scan_out[1]   -2.045  (pad 9.823 ns into 10 pF)

It now opens chain 1, where both of its paths are half a cycle and meet timing
with no lockup latch. It adds no shift cycle there.

The scan enable first came out of electrical repair as a chain of about 25
buffers, which missed its 8.68 ns bound in shift mode by 1.5 ns. Setup repair
in shift mode rebuilt it (fanout 8 at most, 2,716 buffers), but on the first
try it also shrank cells on functional paths and took functional setup from
+0.94 to -0.70 ns. Every cell outside the scan-enable tree is now held for
that repair, and functional setup stayed at +0.94 ns.

Clock trees
-----------

The trees are built with leaves of 8 sinks and a skew bound of 0.25 ns, then
the constraints are read again with propagated clocks, and setup and hold are
repaired in the functional and shift modes at the slow and fast corners, hold
to 0.1 ns. The eleven ``A_BIST_CLK`` pins share their net with the BIST
collars' flops, so they are taken off before the tree is built and hung on the
nearest leaf afterwards. The first try measured the distance from the macro's
origin and hung them on leaves up to 650 um away, which slowed the collars'
clock edges to 0.55 ns. From the pin itself the leaves are 22 to 128 um away,
and pins over 60 um away get their own buffer.

=============================  ======================================
Figure                         Value
=============================  ======================================
clk tree                       2,376 buffers, latency 2.47 to 2.92 ns
clk skew (tree builder)        0.45 ns
hold buffers after the tree    1,579
worst clock-pin slew, slow     0.263 ns, 56 pins over 0.150 ns
=============================  ======================================

The clock-pin slews are read at the slow corner. Sign-off holds them to
150 ps at the typical corner, and that check is in the sign-off run below.

Routing
-------

Global routing uses Metal2 to Metal5 with 65% of Metal2, 50% of Metal3 and 15%
of Metal4 and Metal5 held back. It ends with 669 tracks over that reduced
capacity on 311 edges, and no edge short of real tracks. The overflow lies in
the 30 um gaps between the banks, where vertical wires cross a bank row, and
in the gap between the south strip's macros. With 30% held back on Metal2
and Metal3 it was still 86 tracks on 83 edges, in the same gaps. Detailed
routing converged in every run, so we kept the reserve that routes faster.

Detailed routing on Metal1 to Metal5 ended with no violation in every run, and
the router's own check and the antenna check found nothing afterwards. The
repair after detailed routing needed a fix of its own. Extraction adds the bond
pads' metal to every pad net (1.86 pF against 0.24 pF estimated), so the
board's ``sg13g2_buf_4`` gives the inputs 2.3 ns edges. Paths from ``rst_n``,
which synthesis merged into the reset synchronizers' test bypass and so into
data logic, then missed their 8.68 ns bound::

    rst_n -> u_core.u_registers.bus_rdata[11]/D     -1.710  (pad p2c 2.314 ns)
    rst_n -> u_buffer_3.u_sram.sram_rdata_q[51]/RESET_B (recovery)   -0.272
    miso_q -> spi_miso                               -0.020

Repair on extracted wires, with rerouting, closed them in five rounds. In the
second run it aims at 0.15 ns of setup slack, since sign-off adds 12% to the
capacitance at the slow corner.

==============================  ==========  ==========  ==========  ===========
Stage                           WNS (ns)    TNS (ns)    hold (ns)   cells (um2)
==============================  ==========  ==========  ==========  ===========
first run, routed, no repair    -1.710      -95.3       +0.076      1,526,939
first run, repaired             +0.007      0           +0.135      1,539,295
second run, routed, no repair   -1.157      -41.1       +0.054
second run, repaired            +0.161      0           +0.145      1,535,217
==============================  ==========  ==========  ==========  ===========

The second run by stage, with the slack of the clk group alone beside the
worst over all groups:

======================  ===============  ==========  ==========  ==========
Stage                   wires            clk WNS     WNS (ns)    hold (ns)
======================  ===============  ==========  ==========  ==========
cts                     estimated        +1.060      +1.060      +0.100
grt                     global routes    +1.009      +1.009      +0.101
route                   extracted        +1.045      +0.161      +0.145
======================  ===============  ==========  ==========  ==========

Cell area is the design area less the 1,062,506 um2 of the macros, fill cells
excluded. WNS is the worst setup slack of the functional mode at the slow corner,
bounded paths included, and hold the worst over both modes at both corners,
as the repair reports them. Stage times of the second run: stitch 9 s, cts
142 s, grt 106 s, route 219 s.

GDS and views
-------------

``flow/gds.py`` streams the final DEF with the kit's cell, pad and SRAM
layouts, the platform's bond pad, and the kit's seal ring (its
``sealring.py``), flattened into the one top cell ``crowberry_rx``. It fails
on a cell with no layout other than the SRAMs' empty bit-kit cells. Metal fill
comes from the kit's ``filler.py`` with its Activ and GatPoly step left out,
which took 670 s for Metal1 to TopMetal2 on this die.

``make views`` writes Liberty and SPEF for the slow, typical and fast corners,
each in a session of its own from the functional constraints without the
board's driving cell, the LEF abstract, the netlist, the GDS and the four SDC
files into ``build/views``.

Sign-off
--------

``signoff run --only slack,electrical,clocks`` on the final DEF of the second
run ended SIGNOFF FAIL with
slack and clocks passed and one electrical item failed, in 17 minutes. It ran from a copy of
``signoff/crowberry_rx.toml`` that adds a ``[[macro]]`` entry with the
platform's LEF and the kit's GDS for each pad, corner and I/O filler cell and
for the bond pad, since sign-off reads only the core cells' LEF otherwise and
stops at the first pad of the DEF::

    PASS  slack        57 of 57 items passed
            setup/func/slow_1p08V_125C: 0.75916 ns, ...lane.step[1] to ...u_siso.found_q[0][2]/D
            hold/func/fast_1p32V_m40C: 0.10649 ns, u_registers.fb_rd_addr[3] to the frame buffer's A_ADDR[3]
            recovery/func/slow_1p08V_125C: 1.8882 ns, rst_n to u_buffer_2.u_sram.sram_rdata_q[0]/RESET_B
    PASS  clocks       21 of 21 items passed
            slew/func/typ_1p20V_25C: 145.41 ps (at most 150), u_buffer_1.u_sram.u_collar.pin_expect/CLK
            port_skew/func/slow_1p08V_125C/spi_sck: 0.39485 ns (at most 3)
    FAIL  electrical   19 of 28 items passed
            fail capacitance/func/slow_1p08V_125C: u_pad_spi_miso.u_cell/pad 1.025e+04 fF (at most 1e+04)

The failing item is the tri-state MISO pad. Sign-off holds a listed pad pin
to the range of its delay tables, which end at 10 pF for every tri-state pad
of the kit, and the bond pad's own metal comes on top of the 10 pF board
load. The 16 mA output pad of ``irq`` passes, because its tables reach 15 pF.
No layout change can cure it. The clock-pin slew at the typical corner passes
with 4.6 ps to spare.

Not run or open
---------------

* The kit's density rules (``run_drc.py --density_only``, 32 minutes) fail on
  the filled GDS. Activ is under its 35% global minimum (AFil.g) because the
  Activ and GatPoly fill is left out, Metal2 is under its 35% global minimum
  (M2.j), and 66 windows of 800 x 800 um on Metal1 to Metal5 stay under 25%
  (M1Fil.h to M5Fil.h, 4 to 17 each). The fill needs a second method, such
  as our own tiled KLayout fill.
* No DRC or LVS deck was run on the GDS.
* The capacitance at the MISO pad's outside pin fails sign-off (above).
* Clock-pin slew is over 150 ps at the slow corner on 56 pins (up to
  0.263 ns). It passes at the typical corner, where sign-off judges it.
* Global route overflow against the reserved capacity remains in the bank
  gaps, as in the placement run.
