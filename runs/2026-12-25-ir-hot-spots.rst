IR hot spots and power by class
===============================

The whole sign-off run of e728c78 put the static drop over the virus window at
4.21 mV on VDD and 3.87 mV on VSS, a fifth of the 21.6 mV limit, so the maps on
the limit's scale show no spot at all. We read that run's IR analysis again
with ``scripts/ir_maps.py`` (maps on each rail's own scale) and
``scripts/ir_spots.py`` (``make ir-maps``), which lists the five worst spots of
each rail at least 120 um apart, with the cells in a 60 um square around each,
the grid that feeds them and the part of the drop already on the TopMetal1
strap above them.

Where the drop comes from
-------------------------

Every spot lies in or beside the decoder street, and at every spot 91% to 98%
of the drop is already on the TopMetal1 strap. Only 0.1 to 0.3 mV is spent on
the Metal1 rails between the cells and the strap's via stacks. The rest is
global. The six VDD pads feed the pad ring's own supply rails, which reach the
core ring through 8.3 um and 13.3 um TopMetal2 stubs, one for each pad cell.
Core cells at the edge within 50 um of a VDD pad already see 1.8 to 3.4 mV
(median 2.6 mV), the outer 70 um of the core 3.15 mV (median), and the
centre 4.0 mV. So of the worst 4.21 mV about 2.6 mV lies in the pads, the pad
ring and the stubs, about 1.3 mV in the core ring and the TopMetal mesh out to
the street, and at most 0.3 mV on Metal1.
The mesh is weaker up and down than across, since the TopMetal1 straps are
4 um wide and the TopMetal2 straps 10 um at the same 60 um pitch.

=====  =======  ==================  ===========================================================
Rail   Drop     Place (um)          What lies there, and the cause
=====  =======  ==================  ===========================================================
VDD    4.21 mV  1488, 1663          Street centre, 389 um below C0. 0.28 mW in the square,
                                    5.8 times the core mean: the ungated trunk's leaf buffer
                                    (``clkbuf_leaf_1``, buf_16, 0.085 mW) that feeds the root
                                    clock gates of the decoder and of demodulator 3, beside the
                                    lane's turn-out registers and the steering. The cell sits
                                    30 um from the TopMetal1 strap, the farthest a cell can be;
                                    3.94 mV is on the strap.
VDD    4.19 mV  780, 1331           407 um above A1, under the demodulator 2 and 3 datapaths
                                    placed into the street, with the root buffer of demodulator
                                    2's gated tree (0.056 mW). 4.09 mV on the strap.
VDD    4.17 mV  1141, 1316          Lane R' store (0.12 mW) and its shift-gate tree, 392 um
                                    above A1. 4.08 mV on the strap.
VDD    4.16 mV  1283, 1475          Mid-street, a trunk leaf buffer (0.067 mW) that feeds B0's
                                    read gate. Only 1.6 times the mean density; its drop is
                                    the centre's.
VDD    4.14 mV  1021, 1315          Lane R' store again (0.15 mW). 4.04 mV on the strap.
VSS    3.87 mV  1486, 1659          The same trunk leaf buffer as VDD's worst. 3.54 mV on the
                                    strap, 0.32 mV along 24 um of rail.
VSS    3.75 mV  1381, 1720          Steering, scheduler and loader, a trunk buffer and the
                                    decoder's root gate tree, 332 um below C0.
VSS    3.74 mV  1494, 1841          Steering and sequencer, 212 um below C0.
VSS    3.72 mV  1001, 2181          10 um above A0, in the band between A0 and channel buffer
                                    0: demodulator 1's CORDIC and a trunk buffer that feeds
                                    buffer 0's read gate, 29 um from the strap.
VSS    3.71 mV  644, 2083           8 um left of A0: demodulator 0 and the root buffer
                                    of its datapath gate (0.053 mW), 26 um from the strap.
=====  =======  ==================  ===========================================================

The spots are where the virus's current meets the centre of the die. The
decoder street has no Metal5 over it, but Metal5 would not help there: it runs
parallel to the Metal1 rails and so could not drop a via stack onto them
between the TopMetal1 straps, it is the top signal layer in the most congested
part of the chip, and the part of the drop that it could cut is at most
0.3 mV. The root clock buffers at the worst spot are the hot spot that the
requirements foresaw.

Measures
--------

Each measure is a flow option of ``flow/grid.tcl``, off by default, and
``make floorplan`` with none of them set rebuilds the committed grid: on a copy
of the resized layout's scan stage (core sized for 52%) it gave the same
special nets as that layout's own grid. On that copy we ran ``flow/grid.tcl``
under each option, ``flow/place.tcl`` and the global-route estimate
(``flow/congestion.tcl``) under four of them, and the placement checks on the
combined one. Nothing was routed.

To compare them we also rebuilt the grid of the routed chip of e728c78 under
each option with the layout tool's own ``pdngen`` (signal wiring removed) and
ran its static analysis with the virus activity and the pads' bond pads as
sources. That analysis reads 6.50 mV on VDD and 6.45 mV on VSS for the
committed grid, against sign-off's 4.21 and 3.87 mV, and puts more of the drop
on the Metal1 rails; the same grid kept as routed gives the same 6.50 mV. Only
its differences between options are meant here.

==========================  =============================  ==========  ==========  ============
Option                      Change                         VDD worst   VSS worst   Edges over
                                                                                   capacity
==========================  =============================  ==========  ==========  ============
(none)                      committed grid                 6.50 mV     6.45 mV     211
``STREET_TM1_STRAPS=1``     28 more TopMetal1 pairs, 30    5.24 mV     6.26 mV     226
                            um after the others, over the
                            bank columns (x 640 to 2303)
``TM1_STRAP_WIDTH=8``       TopMetal1 straps 8 um, via     6.18 mV     6.10 mV     270
                            stacks kept at 10 cuts (4 um)
``TM2_STRAP_WIDTH=16``      TopMetal2 straps 16 um         6.35 mV     6.25 mV     211
ring 10 um (trial only)     ring 10 um on both layers      6.47 mV     (not run)   (not run)
the first three together    combined                       4.69 mV     5.81 mV     244
==========================  =============================  ==========  ==========  ============

The edges are the placed global-route estimate's gcell edges over the capacity
left after the 30% reserve; every one still had free tracks in each run, and
the placement checks passed on the combined grid (check_power_grid on both
nets, 0 failures). The TopMetal2 spacing script found no violation on any of
the grids. With 16 um TopMetal2 alone, pdngen left out one TopMetal1 to
TopMetal2 via (PDN-0110, at 1238, 926 um); the combined grid has none missing. ``TM2_STRAP_WIDTH=20`` gave 6.64 mV, worse than 16 um, and was left
out.

* ``STREET_TM1_STRAPS=1`` halves the Metal1 run to a via stack over the bank
  columns and doubles the upright TopMetal1 there. It gives most of the gain on
  VDD, whose worst spot (the trunk buffer) lies 30 um from a strap. Its cost
  is a second column of via stacks every 60 um through Metal2 to Metal5, which
  takes upright tracks in the street; the estimate rose from 211 to 226 edges.
* ``TM1_STRAP_WIDTH=8`` halves the upright resistance of the mesh over the
  whole core. Its via stacks keep 10 cuts (a 4 um landing), yet the estimate
  rose from 211 to 270 edges, which we have not explained.
* ``TM2_STRAP_WIDTH=16`` costs no routing (TopMetal2 carries no signal) and
  keeps 22 um between the pairs, but gains little, because the mesh is
  already strong across.
* A 10 um ring (the most that fits in the 30 um between core and pads), tried
  as a scratch change, gains nothing: the pad stubs keep their widths, and
  the wider ring leaves two TopMetal1 to TopMetal2 vias out at the corners
  (PDN-0110). It is not an option.

None of the options reaches the 2.6 mV in the pads and pad ring, which only
more supply pads or wider pad connections would cut. Spreading the trunk's
leaf buffers away from the decoder's root gate is a clock-tree measure and is
not part of these options. The drop is a fifth of the limit with or without
them.

Power by class
--------------

``make power-classes`` on the routed chip of e728c78 (final netlist, extracted
typical parasitics, functional mode, typical corner):

==========================  =======  =========  ==========  ==========
Class                       Cells    Idle       Full load   Virus
==========================  =======  =========  ==========  ==========
sequential                  13,767   0.728 mW   12.900 mW   46.344 mW
combinational               70,368   0.124 mW   1.939 mW    6.706 mW
clock network               2,475    1.241 mW   5.510 mW    14.900 mW
  clock gates               54       0.082 mW   0.096 mW    0.160 mW
  tree buffers and muxes    2,421    1.158 mW   5.414 mW    14.740 mW
standard cells              302,417  2.092 mW   20.349 mW   67.950 mW
macros                      11       0.003 mW   0.034 mW    3.064 mW
pads                        340      0.130 mW   0.216 mW    0.500 mW
==========================  =======  =========  ==========  ==========

The standard-cell count includes 215,807 fill, decap and diode cells, which
draw nothing here. Idle is ``test=idle`` from 100 to 968 us, full load the last
1,064,960 cycles of ``test=workload``, and the virus window ``test=virus`` from
9,314,951 to 9,732,880 ns, which is the window of sign-off's power check. The
classes add up to the timing tool's groups within 2 uW. The virus total,
71.5 mW, is 1.7% above sign-off's 70.3 mW, which extracts its own parasitics.
The clock network is 59% of idle cell power, and the idle ratio stays 10.3%.

The same target on the resized layout's final netlist (core sized for 52%),
whose parasitics were not extracted yet and so were estimated from the
placement, gave 1.68 mW idle, 18.74 mW at full load and 64.00 mW in the virus
window for the standard cells, of which the clock network is 0.82, 3.86 and
10.49 mW. The estimate leaves out much of the clock wiring, so these figures
are lower than extracted ones would be and do not compare with the table
above.

On the final chip
-----------------

The final chip carries two of the measures: the street pairs of TopMetal1
(``STREET_TM1_STRAPS``, 28 pairs from x 639.9 um) and 16 um TopMetal2 straps.
The 8 um TopMetal1 straps were routed once and left 54 router DRC violations
on VDD (TopVia1 cut spacing and cut short, two metal spacing), all in the
strap at x 1,158 um, where its 10-cut via stacks pass the halos of channel
buffers 0 to 3 and the Metal1 rails end under the strap. That measure stays an
option at 4 um. Global routing overflowed less with the street pairs (822
tracks on 396 edges, against 912 on 407 before them), all of it within the
real tracks.

Sign-off's own analysis of both layouts, each over the virus window:

====================  ===========================  ===========================
Figure                before (4da6c08)             after (13a3e96)
====================  ===========================  ===========================
VDD worst drop        4.48 mV at (942, 1323) um    4.31 mV at (1462, 1270) um
VSS worst drop        3.87 mV at (1489, 1788) um   3.41 mV at (462, 1818) um
power, virus window   71.22 mW                     71.4 mW
setup, hold           +1.048, +0.131 ns            +1.192, +0.115 ns
====================  ===========================  ===========================

The before figures come from ``signoff run --only ir,power`` and ``--only
slack,electrical,clocks`` on the layout of 4da6c08, the after figures from the
whole run of 13a3e96 (``2026-12-25-closure-signoff.rst``). The four maps in
``doc/images`` (``ir_vdd_before_hot_spots.png`` and the rest) now show these
two layouts, each on a scale to its own worst drop; they replace the maps of
the first sign-off. ``make signoff`` redraws the after maps.

The VSS drop fell by 0.46 mV (12%), and its worst spot moved out of the street
to demodulator 0's datapath on the west side (3.41, 3.32, 3.27, 3.27 and
3.27 mV, all between x 460 and 630 um), 28 um from the nearest TopMetal1
strap. VDD fell by only 0.17 mV (4%). Its five worst spots now lie within
0.01 mV of each other (4.30 to 4.31 mV) across the street, at SISO unit 5,
the lane's turn-in and store, the decoder's root clock gate and demodulator
3's datapath, each within 14 um of a TopMetal1 strap. That flat top is the
drop of the mesh and the pad ring as a whole, which the street measures do not
reach, as the estimate above foresaw.
