Idle clock power by part of the tree
====================================

In idle the chip draws 2.69 mW at the typical corner, and the timing tool
books 1.70 mW of it in its Clock group. This record splits that figure by
part of the clock tree on the final layout of release 1.0, so that the next
layout can be held against it.

What was run
------------

``make clock-power`` ran on the clean build of release 1.0 (commit dc99fbd),
with the build's final DEF and netlist, its typical SPEF and its idle
activity (the idle window of ``idle_ratio.py``, 100,000 to 968,000 ns)::

    make clock-power BUILD=<scratch> CHECK_DEF=<release>/final/crowberry_rx.def \
        CHECK_NETLIST=<release>/final/crowberry_rx.v \
        POWER_SPEF=<release>/views/crowberry_rx_typ.spef \
        ACTIVITY_DIR=<release>/checks/activity THREADS=4

``scripts/clock_power.tcl`` reads the layout as ``scripts/power.tcl`` does,
walks every net that carries a clock forward from the three clock ports and
writes each net's capacitance and activity. ``scripts/clock_power.py`` then
builds the tree, books each cell's row of ``report_power -instances`` (from
the build's ``idle_power.log``) on its part, and adds the routed wire of the
DEF. Wire, capacitance and switching power are booked on the net's driver,
as the timing tool does. The switched capacitance is the net capacitance
(extracted wire and pins) times its toggles per clk period over two, so
1 pF of it costs 0.166 mW at 1.2 V. A level counts the clock cells from the
pad to the cell.

The parts
---------

The 39 root gates are grouped in the table below. The eleven macro gates drive
their macro directly and have no cell below them. ``clock_power.txt`` in the
build's checks folder gives one row for each root gate.

===================================  =====  ======  =========  =======  ===========  =======
Part                                 Cells  Levels    Wire um   Net pF  Switched pF  Idle mW
===================================  =====  ======  =========  =======  ===========  =======
Trunk                                   91    1-18     17,638    2.736        2.736   0.8149
Root gates                              39    5-19        334    0.271        0.013   0.0779
Repair buffers in the trunk             23    4-15      6,638    0.849        0.849   0.3382
Repair buffers below gates              66    8-15     21,159    2.894        0.000   0.0001
Repair buffers on ungated leaves         2   14-15        311    0.044        0.044   0.0242
Ungated leaves                          77    4-19      3,995    0.823        0.823   0.2743
Below the ADC frame gate                17   13-15      1,880    0.516        0.016   0.0041
Below the four energy gates             16   15-16        793    0.301        0.301   0.0797
Below the decoder gate                1682    6-16    237,186   61.994        0.000   0.0005
Below the four datapath gates          488   10-16     62,179   18.277        0.000   0.0000
Below the 18 other root gates          263    8-19     40,822   10.283        0.000   0.0000
adc_clk network                        103    1-12      7,123    1.700        0.225   0.0816
spi_sck network                         32     1-9      4,925    1.148        0.014   0.0039
All parts                             2899    1-19    404,980  101.837        5.022   1.6997
===================================  =====  ======  =========  =======  ===========  =======

The parts add up to the Clock group exactly (internal 0.8657, switching
0.8332, leakage 0.0009 mW), and the switched capacitance gives back the
report's 0.8332 mW of switching power. The clk pad is in the Pad group with
0.0084 mW, the switching of the 12 fF net into the first buffer included.

The clock pins of the 63 ungated clk flops draw 0.3099 mW more, booked under
Sequential. The script measures it with every other pin of those flops held
still. With the 21 ungated adc_clk flops and the 139 spi_sck flops (whose
clock is still in idle) they make the specification's 223 ungated flops.

Where the trunk can shrink
--------------------------

The trunk and its repair buffers carry 114 cells and 3.6 pF that switch on
every cycle, 1.15 mW or two thirds of the Clock group. Their depth comes from
latency matching: the decoder's flops sit 16 to 17 levels below the pad, so
every other sink gets a chain of about that length. The core reset
synchronizer, for example, sits behind 14 buffers without a gate, and a
demodulator 2 datapath register behind 14 buffers and its datapath gate
(13 for 15 of its 320 registers)::

    insertion chain, demodulator 2 datapath: 320 registers, 15 with 13 buffers and 1 gates, 305 with 14 buffers and 1 gates
    insertion chain, core reset synchronizer: 2 registers, 2 with 14 buffers and 0 gates

Of the trunk, 37 cells (0.435 pF, 0.159 mW) lead to a single root gate each,
mostly to the SRAM read and macro gates at levels 10 to 19. These chains only
delay the clock to their gate. If the clock tree placed each such gate at the
head of its chain and put the delay buffers below it, the chain would stop
with the gate in idle, which saves up to 0.159 mW without a new gate. The
23 repair buffers in the trunk (0.338 mW) split long trunk nets, and fewer
of them are needed where the root gates sit nearer the clock pad. The
ungated leaves (0.298 mW with their two repair buffers) serve the 63 ungated
flops, which the frozen RTL keeps on the free-running clock.

What was not checked
--------------------

The figures are at the typical corner only. The clock-pin power of the
ungated flops is the timing tool's internal power with the data pins held
still, which also drops any internal power of the clock pin that the
Liberty tables tie to a data transition. ``make clock-power`` is a report
and is not among the own checks. It failed as it must on an activity file
whose scope matched nothing (``clock_power: FAIL, the activity reached only
0 pins``) and on a power log without its instance table (in
``make own-checks-bad-inputs``).
