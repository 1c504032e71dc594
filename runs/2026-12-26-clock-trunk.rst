A planned clk trunk for idle power
==================================

In release 1.0 the clock network drew 1.70 mW of the chip's 2.55 mW of
cell power in idle, and 1.45 mW of that ran above the root gates: the tree
builder's trunk to the 39 root gates and the 63 ungated ``clk`` flops (91
buffers, 18 levels at the deepest), the long-net repair's buffers in it, and
the leaves of the ungated flops (``runs/2026-12-26-idle-clock-power.rst``).
The builder balanced every gate's subtree from the root, so the delay that a
lone macro or a read register needed to match the decoder was paid in the
trunk, at 115.2 MHz in idle too.

Release 1.1 plans that part instead. ``flow/trunk.tcl`` is a new stage
between the scan stitch and the clock trees. It finds the clock pad, the
sinks on its net and the macro rows by query, and builds a spine at the pad's
height along the street, branches to sinks more than 200 um off it, and a
feed through the nearest bank-row gap into the north and the south band, each
ending in a spine of its own (specification, section Clock trunk). Stops are
x8 buffers at most 400 um apart, and taps of up to eight sinks within 120 um
are sized down while every pin they drive keeps 150 ps at the slow corner::

    Trunk: 104 sinks on _000835_ from u_pad_clk.u_cell
    Trunk: band 2 fed through the gap at x 1691.2 um, spine at y 2364.5 um
    Trunk: band 0 fed through the gap at x 1244.5 um, spine at y 610.2 um
    Trunk: 56 buffers (34 sg13g2_buf_8, 8 sg13g2_buf_4, 5 sg13g2_buf_2, 2 sg13g2_buf_16,
           7 sg13g2_buf_1), at most 11 levels, worst slew at a trunk load 0.146 ns

The tree builder then gets only the 58 nets behind the gates and the test
clock muxes, the two that feed other gates last, so that it balances their
own registers against the trees below. Its buffers are sized down where the
slew allows (3,533 steps, 8 taken back). Global routing keeps every clock net
above the registers on Metal4 and Metal5, which the grid leaves free outside
the SRAM strips.

Balance
-------

Behind the gates the latest registers are reached 2.4 ns apart at the slow
corner, from 1.49 ns at a lone bank macro to 3.93 ns at the BIST
controller's registers, since the trees below the gates differ that much.
Each root gate whose registers come early gets x1 buffers behind it until it
is within 80 ps of the latest, and the macros 1.0 ns before it::

    Clock tree: 35 root gates balanced to 3.934 ns at the slow corner with
                406 delay buffers, earliest 2.892 ns

Four layouts led there, each routed and judged at the clock-tree stage and
on the routed chip:

=========================================== ============= =========== ========== =============
Layout                                      Idle clock    Delay       Hold       Utilization
                                            power (mW)    buffers     buffers    (routed)
=========================================== ============= =========== ========== =============
release 1.0 (tree builder from the pad)     1.700         -           2,254      52.34%
chains ahead of ungated flops as well       2.291         688         2,501      -
chains behind gates alone                   1.234         404         2,317      52.56%
and no chains behind the energy gates,      1.093         406         2,779      52.51%
long-net buffers sized down
and hold repair to 0.05 ns (this commit)    1.088         406         2,182      52.49%
=========================================== ============= =========== ========== =============

The hold buffers are those of the clock-tree stage; global routing and the
routed repair add 1,387 and 1,291 more (1.0: 9 and 2,511). The first layout
delayed the ungated flops to the decoder's latency too, with shared chains
ahead of the trunk stops that served them. The core reset synchronizer then
sat behind 29 buffers, and the ungated leaves drew 0.95 mW in idle. Left out
of the balance, the ungated flops sit at the trunk's own latency, and their
paths into later registers take hold buffers on data, which seldom changes.
The same holds for the four energy detectors, whose gates stay open in
carrier sense. An SRAM holds ``A_DIN`` for up to 1.06 ns after its clock at
the slow corner, so a lead of 0.5 ns left the macro inputs to hold repair.
With a lead of 1.0 ns the macros need no margin of their own, and the hold
repair of every stage keeps 0.05 ns in place of 0.1, which took the routed
utilization back inside 52% +/- 0.5.

The whole run
-------------

``make THREADS=8 signoff SIGNOFF_FLAGS="--record -j 8"`` ran on a clean clone
of commit d9522c1, with the locked limits beside it and an empty ``build``
and ``HOME``. The flow rebuilt the layout from synthesis (the final DEF has
the same SHA-256, 4da4ac58..., as the working build that the four layouts
above ended in), and the sign-off command ended::

    signoff 1.6d: crowberry_rx (block, ihp-sg13g2)
    PASS  slack        57 of 57 items passed, 559 s
    PASS  clocks       21 of 21 items passed, 784 s
    PASS  power        5 of 5 items passed, 3563 s
    PASS  ir           2 of 2 items passed, 3876 s
    PASS  gatesim      16 of 16 items passed, 4647 s
    PASS  lvs          26 of 26 items passed, 4941 s
    PASS  faults       6 of 6 items passed, 117 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS crowberry_rx: 31 passed; not applicable: frozen, levels, record

Every own check of ``make signoff`` passed on the same build. The figures
that moved against release 1.0:

============================================  ================  ================
Figure                                        1.0 release run   1.1 whole run
============================================  ================  ================
setup, func, slow corner                      +1.192 ns         +0.620 ns
hold, fast corner                             +0.115 ns         +0.079 ns
worst clock pin at typical                    129.9 ps          95.3 ps
port skew, spi_sck (at most 3 ns)             0.433 ns          0.770 ns
port skew, clk in shift (at most 1.2 ns)      0.253 ns          0.803 ns
clk latency at the slow corner                3.03 ns           3.46 ns
power over the virus window                   71.40 mW          69.85 mW
clock network in that window                  15.54 mW          14.14 mW
static drop, VDD and VSS                      4.31, 3.41 mV     4.24, 3.26 mV
idle cell power (``idle_ratio.py``)           2.555 mW          1.950 mW
full-load cell power                          20.969 mW         20.122 mW
idle ratio                                    12.2%             9.7%
utilization (routed)                          52.34%            52.49%
cells placed                                  87,514            88,768
============================================  ================  ================

Setup lost 0.57 ns. The worst path runs from the SPI request address
(``u_spi.bus_addr[13]``) into the register file's read data
(``u_registers.bus_rdata[14]``) and carries 2.1 ns of hold delay cells ahead
of its capture register. A short path into the same register from an
ungated flop needs them, since the ungated flops are now clocked about a
nanosecond or more before the registers they feed, and the setup path pays
for them as well. Hold lost 36 ps, as the hold repair now keeps 0.05 ns in
place of 0.1 ns. Both are the price of leaving the ungated flops out of the
balance, which took the idle clock power from 2.29 mW to 1.09 mW between the
first and the last layout above. The skew of ``clk`` over the scan ports
in shift mode rose to 0.803 ns of its 1.2 ns. The register behind
``scan_out[1]`` (``u_spi.held_wdata[11]``) takes ``clk`` in test mode
through the SPI port's test clock mux, whose tree the balance leaves out,
since its domain meets ``clk`` only in test mode, so it is clocked at
2.64 ns against the ports' mean of 3.44 ns. This table first gave
0.803 ns as the skew of ``spi_sck``, which is 0.770 ns of its 3 ns.

The hand-off views of the whole run, whose small ones are committed in
``views/`` (``make release-views``), have these checksums
(``build/views/crowberry_rx.sha256``)::

    bb489115f3d1d10d7b91ebf688779aa358607e3f2c30fcaa9654f7b66c7bc697  crowberry_rx.lef
    dfb0628fe2f136f45ca5f97a25ec0c3d9188bd036d30547a4ac72065c81325bc  crowberry_rx_slow.lib
    22dbb405ef82185f08e15d4b0cde54ce0e351ffac492b97d96e2c565c77eaa4c  crowberry_rx_typ.lib
    45de7108e82ec50f226d98248af1986a26f783f521b60ba6b35e918401d14977  crowberry_rx_fast.lib
    5fb32bf3113f9d5f3b461374dfd05bfcaf592f59ff60a12fd9baa973e77bf2bd  crowberry_rx_func.sdc
    6af113a2d32ee42446cac5ff3eeb7934dcd446b9e1b65b52f926a879ca9839dd  crowberry_rx_shift.sdc
    5526fe053f296a1f0681ff7f5ce2a9a2548ccaf03c4a81160fadfb50ad349ff5  crowberry_rx_bist.sdc
    9a5651b575766d1c716bc97eda9547d586938a8218f53ab8d986a87aa98a5a77  crowberry_rx.gds
    6c5f1f3506c07805aec661b31d7e662577f7053ebf18fe121f4b70c6da20751c  crowberry_rx.v
    10853cfcc5f1212a1e82f5b7b699d2028164dd8af6ebc127a43d51ee4826469e  crowberry_rx_slow.spef
    58f33b0715992924f894e0b40011cdc33844d435c70861c1ea09d17dccea1c59  crowberry_rx_typ.spef
    58acbd003a45ef552ced6de87f8181973c057374fb4ebbd78e0d13eb93e932da  crowberry_rx_fast.spef

Long clock nets
---------------

The repair of long clock nets after the tree builder stays as a check. It no
longer touches the trunk, which was sized in its own stage. Below the gates it
still adds 95 buffers and makes 7 drivers stronger (1.0: 97 and 32, of which
23 buffers sat in the trunk), all on the upper levels of the trees that the
builder grows from each gate, and the sizing step then takes them down to
the size that their loads need. Their idle power is 0.013 mW, since they
run only while their gate is open.

Idle clock power by part
------------------------

``make clock-power`` on this layout, against the same report on release 1.0
(typical corner, extracted parasitics, the idle window of ``idle_ratio.py``):

===================================== ========= ========= ========== ==========
Part                                  1.0 cells 1.1 cells 1.0 mW     1.1 mW
===================================== ========= ========= ========== ==========
trunk (pad to root gates)             91        52        0.8149     0.8065
repair buffers in the trunk           23        0         0.3382     0
ungated leaves                        79        4         0.2985     0.0343
root gates                            39        39        0.0779     0.0821
below the four energy gates           16        10        0.0797     0.0647
below the ADC frame gate              17        30        0.0041     0.0049
repair buffers below gates            66        82        0.0001     0.0129
below all other gates                 2,433     2,788     0.0005     0.0004
``adc_clk`` and ``spi_sck`` networks  135       128       0.0855     0.0823
Clock group                           2,899     3,133     1.6997     1.0883
===================================== ========= ========= ========== ==========

The trunk's 52 cells drive 15,950 um of wire and switch 2.61 pF a cycle, so
it still draws as much as 1.0's 91 cells did, but it now feeds the gates and
the ungated flops directly: the 1.0 trunk's repair buffers and the leaves
behind it are gone. The chain from the pad to demodulator 2's registers holds
6 trunk stops, the gate, 3 delay buffers, 3 repair buffers and 4 tree
levels; only the first 6 run in idle. The core reset synchronizer is 6 stops
from the pad (14 buffers in 1.0).

IR spots
--------

The five worst spots of each rail in the virus window, from the sign-off
command's analysis, with the trunk cells and root gates in each 60 x 60 um
window as ``scripts/ir_spots.py`` now finds them by tracing the netlist from
the clock pad. The 1.0 spots are those of its release run and the 1.1 spots
those of the whole run of d9522c1, both read again after the runs with the
script of this record's commit (``make ir-spots`` pointed at each build's
sign-off analysis), since the whole run's own copy of the script did not yet
name the trunk.

=====  =========================================================  =========================================
Spot   1.0: place (um), mV, trunk and root gates                  1.1: place (um), mV, trunk and root gates
=====  =========================================================  =========================================
VDD 1  1462.8, 1270.1: 4.31                                       1146.2, 1285.2: 4.24
VDD 2  754.1, 1255.0: 4.31                                        1383.9, 1535.2: 4.23, a spine stop
VDD 3  1777.5, 1360.3: 4.31                                       582.2, 1391.0: 4.23
VDD 4  1098.8, 1345.2: 4.30                                       911.0, 1420.8: 4.21
VDD 5  1317.6, 1390.6: 4.30, a trunk leaf buffer                  590.7, 1534.4: 4.21, a spine stop
VSS 1  462.2, 1818.2: 3.41                                        520.9, 1817.8: 3.26
VSS 2  568.7, 1879.0: 3.32                                        564.5, 1969.4: 3.23
VSS 3  626.9, 2150.8: 3.27, four trunk buffers                    1269.7, 1705.0: 3.20
VSS 4  594.7, 2014.4: 3.27, a trunk buffer, demodulator 0's gate  993.6, 1531.1: 3.20, a spine stop
VSS 5  553.6, 1735.3: 3.27                                        418.8, 1886.2: 3.20
=====  =========================================================  =========================================

No root gate lies in a spot of 1.1, and the decoder's gate, demodulator 3's
gate and the stops that feed them are hundreds of microns apart. Three spots
still hold a trunk buffer, a stop of the street spine each (clock_spine18710,
18665 and 18679). The spine runs at the clock pad's height through the middle
of the street, where the decoder lanes and the demodulator datapaths are
densest, and the drop there is nearly flat: the five worst VDD spots lie
within 0.03 mV of each other and 0.4 mV above the mean. Each stop draws
0.02 to 0.04 mW of a window's 0.1 to 0.2 mW, so the stops share the spots
without making them. The target of no trunk buffer among the five worst is
missed after this one layout; moving the spine off the street's middle is
left for the next attempt.

What was not checked
--------------------

The stop spacing of 400 um is judged on estimated clock wires at the slow
corner in the trunk stage, and on the extracted layout by the sign-off
command's clock checks at the typical corner. The trunk's wire was not
shortened further: the stops stand where the sinks are, and a second
iteration on the tap grouping was not tried. The energy detectors' gate
stays open on all 32 cycles of a sample period (design review R20), which a
frozen RTL cannot change.
