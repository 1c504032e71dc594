Second pass: crossings, scan outputs, clock trees, idle power and fill
=======================================================================

The first sign-off (``2026-12-25-first-signoff.rst``) left misses in
crossings, output slack, electrical limits and the idle ratio, and no DRC or
LVS. This record follows the fixes one at a time on routed chips, each built
by ``make final`` from a clean clone of the commit named, and then the whole
sign-off run of the candidate (``make signoff SIGNOFF_FLAGS="--record -j 6"``
on commit 842b2f8).

Reset crossing
--------------

Sign-off's crossing check found the chip reset reaching 8,077 clock-gate
enables and registers::

    fail reset/rst_n: ...

We first took the gate enables' reset terms for the cause and tried a flag
flop per gated unit (21 flops). The check still failed with 8,067 items. The
path it followed ran from the ``rst_n`` pad through the test bypass of the
reset synchronizers (``test_mode ? arst_n : sync_stage2``), which synthesis
had merged into gates that keep the pin connected with ``test_mode`` low. The
bypass is now one kit mux (``u_bypass``) inside ``reset_sync``, the flag flops
were dropped again, and crossings passes 13 of 13 on the routed chip
(commit fbf72cb and after). The shift-mode entry for ``rst_n`` matched
nothing, since the shift constraints hold ``rst_n`` high, and was removed.

Scan outputs
------------

The 4 mA output pad takes about 8.6 ns into the 10 pF board load at the slow
corner, so ``scan_out`` missed its 8.68 ns bound by 3.19 ns. On the 16 mA pad
that ``irq`` uses, output slack passes in every mode and corner.

Clock trees
-----------

The stage that hangs the SRAMs' BIST clock pins on the register tree looked
for leaves through buffers only. The tree builder had used inverters, so the
BIST gate's own output looked like a leaf, and three macro pins were hung on
it up to 1.8 mm away, behind chains of other macros' buffers. Leaves are now
found through buffers and inverters, the stage's own buffers never count as
leaves, and a pin more than 60 um from its leaf gets a buffer at the joining
point. The tree is also built from ``sg13g2_buf_1`` to ``buf_8`` only, which
cut the idle clock power by about 12% on the placed chip. A routed chip of
that commit (dab47a4) against the first sign-off:

=====================================  ==================  ==================
Figure                                 first sign-off      dab47a4
=====================================  ==================  ==================
slew at macro clock buffers, slow      2.588 ns (5 over)   none over
BIST gate load, slow                   409 fF (limit 300)  within the limit
clock-pin slew, typical                145.4 ps            111.5 ps
register setup, func slow              +1.602 ns           +0.997 ns
hold, worst                            +0.084 ns           +0.137 ns
=====================================  ==================  ==================

After the clock-gating change below, one register clock pin came out at
159 ps against 150 ps at the typical corner on the routed chip, because the
tree is built on estimated wires. ``flow/eco.tcl`` now runs on the routed
database as a stage of its own: it extracts, reads the slew at every clock
pin at the typical corner, gives each driver of a pin over 140 ps the next
drive strength with only those cells free to move, and reroutes their nets.
On that chip it upsized 9 leaf buffers and left 0 router violations and 0
antennas. One clock-gate input (0.158 ns) stays over the aim with the largest
buffer; sign-off's clock-pin item does not include gate inputs.

Bond pads
---------

With a Liberty view for the bond pad, its pin was an inout. Equivalence and
the RTL check then compared the 64 bond pads as macros present only in the
final netlist, the macro check found the direction unlike the LEF's, and IR
could not count their current. With the pin an input, as in the LEF, equiv,
rtl, macros and ir pass.

Idle power
----------

In the idle run the routed chip drew 3.06 mW of cell power, 0.94 mW of it in
322 flops on the free clock that load rarely: the ADC capture's frame,
held-frame and assembly registers, the decoder scheduler's queue and age
matrix, and the interrupt registers. Eleven clock gates of the usual pattern
now hold them (commit 5bbdc8e). The idle ratio on the routed chip of commit
029c7d0, with parasitics estimated from the placement, fell to 7.6%:

=============  ========  ==========
Cell power     idle mW   full mW
=============  ========  ==========
sequential     0.727     12.919
combinational  0.125     1.959
clock          0.560     3.645
total          1.411     18.522
=============  ========  ==========

IR hot spot
-----------

The first IR maps put the worst drop in the decoder street near the core's
centre, fed from the ring over the TopMetal2 straps. At 10 um in place of
6 um, on two routed chips that differ only in this width, the worst static
drop over the virus window fell from 4.70 to 4.28 mV on VDD and from 4.43 to
3.94 mV on VSS. ``TM2_STRAP_WIDTH=6`` rebuilds the layout of the maps before.

Fill, DRC and LVS
-----------------

The kit's fill script, run without its Activ step, had left Activ and
Metal2 under their global minimum and 66 windows of Metal1 to Metal5 under
25%. ``flow/fill.py`` fills Activ and Metal1 to TopMetal2 in tiles, keeping
the kit's spacings to drawn shapes, macros, pads and the seal ring, with cell
outlines as the Activ keep-out, in 430 s on four threads. The kit's density
deck inside sign-off then read every layer within its limits:

=========  ===========  =========  ========
Layer      before fill  after      limits
=========  ===========  =========  ========
Activ      32.6%        41.8%      35-55%
GatPoly    15.1%        15.4%      >= 15%
Metal1     27.9%        51.2%      35-60%
Metal2     14.1%        46.4%      35-60%
Metal3     28.7%        48.8%      35-60%
Metal4     28.9%        48.5%      35-60%
Metal5     26.7%        48.8%      35-60%
TopMetal1  29.0%        49.1%      25-70%
TopMetal2  28.1%        45.7%      25-70%
=========  ===========  =========  ========

On the filled GDS of the first routed chip, sign-off's LVS passed 28 of 28
items in 82 minutes.

The candidate
-------------

``make signoff SIGNOFF_FLAGS="--record -j 6"`` on a clean clone of commit
842b2f8 built the flow in about 14 minutes (fill 430 s) and then started the
whole sign-off run. Its checks as they ended:

=============  ========  ====================================================
Check          Result    Figure or first item
=============  ========  ====================================================
lock, design   pass
bench          pass      8 runs, 13 items
coverage       pass      99.94% of lines, 99.72% of branches
size           pass      67,336 cells
structure      pass
crossings      pass      13 of 13
equiv, rtl     pass
placement      pass
antenna        pass
grid           pass
parasitics     pass
slack          pass      setup +0.921 ns (func, slow), hold +0.066 ns (fast)
corners, sdc   pass
exceptions     pass
clocks         pass      21 of 21
constrained    pass      26 of 26
power          pass      69.8 mW over the virus window
ir             pass      VDD 4.21 mV, VSS 3.87 mV
lvs            pass      27 of 27
gatesim        pass      64 runs, both netlists, four starts each
macros         pass      55 of 55
electrical     open      spi_miso pad 10.25 pF (listed)
routing        open      top layer, the bond pads' TopMetal2 (listed)
drc            running   0 markers in density, wells, front and two
                         extra-rule parts; the back end's 979 markers are
                         all Pad.fR at the bond pads' edges against the I/O
                         cells, which sign-off notes and does not count;
                         four extra-rule parts still running
mutants        running   started after two and a half hours
=============  ========  ====================================================

The own checks on the same build: utilization 50.4%, signal layers and
TopMetal2 spacing pass, idle ratio 10.3% with extracted parasitics (2.09 mW
idle, 20.35 mW full load), four-state 0 of 5,763 samples unknown on the RTL
and on the netlist, scan shift 0 wrong in each of the four chains of 3,441
and 3,442 flops. The IR maps after the hot-spot work come from this run's ir
analysis.

Separately, the stricter antenna deck that counts no diode reached only
through a higher metal (a copy of the kit's antenna deck, built as the
sign-off command's notes describe and run by hand, not committed) found no
marker on the unfilled GDS of the first routed chip, in 64 minutes.

Not run or open
---------------

* DRC and mutants of the whole run had not ended when this record was
  written, so ``runs/signoff.csv`` for the record check is not written yet.
  The whole run of the next commit, with the fill fixed, ran to its end:
  ``2026-12-25-whole-signoff.rst``.
  The mutants figure in the README comes from ``signoff run --only mutants``
  on the same RTL and bench: 27 of 30 and 16 of 20.
* The strict antenna deck has not run on the final GDS.
* The spi_miso pad load and the top-layer item stay listed in
  ``signoff/pending``.
