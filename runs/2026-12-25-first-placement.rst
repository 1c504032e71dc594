First placement
===============

This is the first floorplan and placement of the whole chip at one decoder
lane, run with ``make place check-floorplan`` on 4 threads. The core is sized
from the synthesized area (flops counted as their scan twins, plus 17.5% for
the tree and repair) at 52% utilization, and the die adds 350 um a side for
the pad ring.

========================  ===============================
Figure                    Value
========================  ===============================
cells placed              79,548 (67,288 from synthesis)
macros                    11, 1,062,506 um2
core                      2,271.8 x 2,271.8 um
die                       2,972 x 2,972 um
utilization               48.9%
street between bank rows  1,135 um
setup WNS, TNS            +0.850 ns, 0 ns
hold, worst               -0.664 ns (ideal clocks)
global route overflow     234 tracks on 185 edges
========================  ===============================

Timing is taken at the slow corner in the functional mode, with scan flops and
clock gates in place, 5% derates, 0.26 ns uncertainty and ideal clocks. The
worst register paths are in the demodulators' folded datapath::

    u_core.u_demod_1.u_datapath.step[0] -> u_datapath.u_multiplier.accumulator[23]   0.952
    u_core.u_demod_1.u_timing.phase[2]  -> u_timing.chosen[2]                        1.088

and in the decoder lane's test-pattern search (``step[0]`` to a SISO unit's
``found_q``), at 0.96 ns in the run before. No RTL path needs a register stage
at this point. The hold misses are write data into the decoder banks, from the
steering registers with no buffer between, and are left to hold repair after
the clock tree.

Street height
-------------

The first run used a fixed 240 um street. The decoder's logic, 69% of the
named cells' area, did not fit there and spread above and below the bank rows,
while the demodulators of channels 2 and 3 drifted into the middle. Global
routing then crowded Metal2 and Metal4 in the 30 um gaps between the banks,
because a vertical wire can cross a bank row only there. The street is now
sized from the decoder's share of the area, so the lanes and the steering sit
between the rows.

We also tried a fence that held the decoder's cells in the street during global
placement, with the gates that synthesis named itself assigned by their
fan-out. Wire length rose by half, the overflow ninefold, and WNS by 0.4 ns, so
the fence was dropped. We did not trace the cause further.

==================  ==========  ==========  ===========  =====================
Run (old decoder)   WNS (ns)    TNS (ns)    hold (ns)    overflow (tracks)
==================  ==========  ==========  ===========  =====================
street 240 um       +0.052      0           -0.722       206
street from area    +0.336      0           -0.713       244
with a fence        -0.063      -0.156      -0.722       2,279
==================  ==========  ==========  ===========  =====================

The gaps stay the tightest spot (93% of what detailed routing can fill, all
edges with free tracks), and the south band below the lower bank row is
nearly empty. Placement does not yet keep the demodulators of channels 2 and 3
next to their buffers.

Checks
------

The placement stage ends with ``flow/checks.tcl`` in each mode (func, shift,
bist). It fails on an SDC query that matches nothing, on an endpoint that
``check_setup`` finds untimed, on ``check_placement`` or a macro that overlaps
another, leaves the core, is not fixed or is rotated, and on ``check_power_grid``
or a supply pin with no net. Each was seen to fail once on a bad input:

==============================  ===============================================
Bad input                       Result
==============================  ===============================================
``held_frame`` misspelt in SDC  constraint matches nothing: get_cells
                                \*.held_frames\*
spi_miso output delays removed  check_setup: spi_miso
bank C0 moved onto A0           check_placement: DPL-0033, macros ... overlap
VDD pin of one flop unhooked    supply pin ...chosen[0]$_DFFE_PP0P_/VDD is
                                unconnected
grid over bank C0 removed       check_power_grid VDD: PSM-0069, VSS: PSM-0069
==============================  ===============================================

In shift mode 13,809 scan-enable pins are reached only from ``scan_en``, whose
hold side is false. ``check_setup`` lists them as unconstrained, but each has a
setup slack from its ``set_max_delay``, so the check counts them as bounded.

The whole flow from a clean build took 65 s: synthesis 17 s, floorplan to
power grid 3 s, placement 22 s, the three checks 6 s, and ``check_floorplan.py``
the rest.

The root clock gates of the four demodulators and of the decoder
(``u_core.u_decoder.u_clock_gate``, 2,192 flops) are moved to the centroids of
the flops that they clock, and so are the gates of the macros' read registers
and the lane's register groups. Any gate with 32 flops or more is moved.

Not run: clock tree, routing, hold repair and the scan stitch. The global
route above is an estimate (``make congestion``) on the placed database, with
Metal2 to Metal5 and 30% of each layer held back.

Early sign-off
--------------

``signoff run signoff/crowberry_rx.toml --early`` on the placed DEF ended
SIGNOFF PARTIAL with no failure (lock, exceptions, sdc and constrained passed,
in 7 minutes)::

    PASS  constrained  26 of 26 items passed, 398 s
            note: timed by set_max_delay alone, with no port budget: irq, rst_n, scan_en

It notes that the false path at ``constraints/func.sdc`` line 69 lies inside
one clock and needs a proof or a testbench assertion, which the project does
not have yet. The output pads' outside pins are listed under
``[[timing.macro_pin]]`` for the board load, and the full run's electrical
check, which reads that list, has not been run.
