Release 1.0
===========

Release 1.0 of crowberry-rx is commit dc99fbd. A tag is made at hand-off
and is not part of the repository. This record
gives its release run, the own checks on the same build, the extra DRC rules
on its GDS, memory BIST with a broken macro on its netlist, and the checksums
of the hand-off views.

The release run
---------------

``make THREADS=8 signoff SIGNOFF_FLAGS="--release -j 8"`` ran on a clean
clone of commit dc99fbd, with the locked limits beside it, an empty ``build``
and an empty ``HOME``. ``make signoff`` builds the layout from synthesis to
the filled GDS and the hand-off views, runs the sign-off command with the
release bars, and then every own check on the same build. It took
9,257 s in all: 8 minutes of flow (fill 221 s), 7,099 s of sign-off
command, and about 1,660 s of own checks. The sign-off command ended::

    signoff 1.6d: crowberry_rx (block, ihp-sg13g2)
    PASS  slack        57 of 57 items passed, 428 s
    PASS  clocks       21 of 21 items passed, 999 s
    PASS  drc          3 of 3 items passed, 3425 s
    PASS  ir           2 of 2 items passed, 3664 s
    PASS  lvs          26 of 26 items passed, 4507 s
    PASS  gatesim      16 of 16 items passed, 4566 s
    PASS  mutants      2 of 2 items passed, 5001 s
    PASS  faults       7 of 7 items passed, 2096 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS crowberry_rx: 32 passed; not applicable: frozen, levels

``report.json`` says ``"release": true`` and lists no check as not run.

Every figure of ``report.json`` equals that of the recorded whole run of
7291e82 (``runs/signoff.csv``) but the bench's processor time (100.0 s
against 103.2 s), and the record check passed 20 of 20. The layout is the same: the flow reran
from synthesis, and the GDS, netlist, SPEF and the committed LEF, Liberty and
SDC views have the checksums given below.

=============  ========  ====================================================
Check          Result    Figure or first item
=============  ========  ====================================================
lock, design   pass
rebuilt        pass      7 of 7: LEF, three Liberty models, three mode SDCs
size           pass      67,261 cells synthesized (at most 96,000)
structure,     pass
placement
bench          pass      8 runs, 13 items
coverage       pass      100% of lines, 99.86% of branches
mutants        pass      27 of 30 and 16 of 20 (bars 26 and 14)
gatesim        pass      16 of 16, both netlists, four starts each
equiv, rtl     pass      equiv 13,778 of 13,778 registers, rtl 82 of
                         43,862 points on random cycles
crossings      pass      13 of 13
slack          pass      57 of 57: setup +1.192 ns (func, slow), hold
                         +0.115 ns (shift, fast)
clocks         pass      21 of 21: worst clock pin 129.9 ps at typical,
                         spi_sck port skew 0.433 ns (at most 3)
electrical     pass      28 of 28
corners, sdc,  pass
constrained,
exceptions,
parasitics
power          pass      71.4 mW over the virus window
ir             pass      VDD 4.31 mV, VSS 3.41 mV (at most 21.6)
grid, routing  pass      0 router violations, 4,765,595 um of wire
antenna,       pass      51 of 51 on macros
macros
drc            pass      0 counted markers in the main rules (979 Pad.fR
                         markers inside the bond pads' black boxes, not
                         counted)
lvs            pass      26 of 26
goals          pass      die 8,608,356 um2 (at most 8,630,000)
faults         pass      7 of 7, the release-only idle-ratio fault included
record         pass      20 of 20
frozen,        n/a       the configuration freezes nothing; no hardened
levels                   block
=============  ========  ====================================================

The rtl check's 82 points on random cycles are next states of the
demodulators' registered products and sync-word mismatch counts (README,
Known weaknesses). After the release run, ``make -o build/layout/place.v
THREADS=8 EQUIV_THREADS=4 equivalence`` on a copy of its build proved the
placed netlist equal to the RTL with no open point in 21 s. It rebuilt
nothing, since ``-o`` and the release run's thread count keep the layout
stages as built. With ``EQUIV_NETLIST=build/final/crowberry_rx.v`` (and
``-o`` on that file) the same job passed in 20 s on the final netlist, which
is the hand-off netlist without its header line.

Own checks on the same build, inside the same ``make signoff``:

=======================  ==================================================
Check                    Result
=======================  ==================================================
utilization              52.34% (core 2,234.4 x 2,234.0 um)
signal layers            0 of 1,411,741 routed segments outside Metal1-5
TopMetal2 spacing        0 violations
idle ratio               12.2%: 2.55 mW idle, 20.97 mW at full load
power by class           see below
IR maps and spots        VDD 4.31 mV, VSS 3.41 mV
four-state               0 of 5,763 samples unknown, RTL and netlist
scan shift               256 bits a chain, 0 wrong in each of four chains
=======================  ==================================================

The make ended ``own checks passed`` and ``whole run took 9256.72 s`` with
exit status 0. The own checks simulated the three activity windows on the
final netlist themselves (workload 659 s, virus 670 s, idle 12 s); nothing
was copied in from another run.

Power by class
--------------

``make power-classes`` in the release run (``build/checks/power_classes.txt``):
standard-cell power by class from the bench's activity on the final netlist,
with the typical corner's extracted parasitics, in the functional mode.

======================== ======= ========= ========= =========
Class                    cells   idle mW   full load virus mW
======================== ======= ========= ========= =========
sequential               13,767  0.7281    12.9031   46.3817
combinational            70,881  0.1287    1.9641    6.9280
clock network            2,866   1.6979    6.1022    15.9744
  of it, clock gates     54      0.0820    0.0954    0.1582
  of it, buffers, muxes  2,812   1.6159    6.0068    15.8163
standard cells           290,861 2.5548    20.9694   69.2841
macros (11 SRAMs)        11      0.0026    0.0343    3.0639
pads                     396     0.1320    0.1751    0.3614
======================== ======= ========= ========= =========

Standard cells include 203,347 fill, decap and diode cells, which draw no
power here.

Full load is the last block period (1,064,960 cycles) of ``test=workload``,
four channels at 450 kbaud; idle is 100,000 cycles of ``test=idle`` in
carrier sense; the virus window runs from the last soft bit of four blocks
that end together to the fourth payload. The idle ratio counts standard
cells: 2.55 over 20.97 mW is 12.2%, against 15%. The sign-off command's own
power over the virus window, from its own simulation of the final netlist,
is 71.4 mW.

The first release run
---------------------

The first release run, of commit e58bf95, passed 31 checks, with the
same figures, and failed the faults check on the one fault that
runs only at a release::

    ERROR faults       6 of 7 items passed, 696 s
            error open_datapath_gates: the command prints "against the specification's 15%" without the fault too

The fault held the four demodulator datapath clock gates open in the final
netlist, and ``make idle-ratio`` on that netlist failed as it should
(92.4%, run by hand on the same layout beside the run); but the text the
fault looked for is part of the passing line too. The fault now looks for
``idle_ratio: FAIL`` (dc99fbd), and the release run above was made from that
commit. The own checks of the first run passed with the same figures.

Extra DRC rules
---------------

The kit's extra rules stay out of whole runs (``[decks] extra_rules =
false``). They ran beside the release run with ``signoff run --only drc`` and
a copy of the configuration with the key set to true, on the GDS of the
first release run, which has the same checksum as the release GDS
(6354ecb3...)::

    signoff 1.6d: crowberry_rx_extra (block, ihp-sg13g2)
    PASS  drc          3 of 3 items passed, 9370 s
            note: not counted: 979 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Its deck item ran 863 KLayout rules and density, against 591 in the release
run's own DRC, with 0 counted markers; the GDS and database items found 0
missing shapes and 0 differing cells. The 979 Pad.fR markers where a bond
pad meets its I/O cell are the same as in every run and are not counted.
The run read the release GDS and DEF by checksum (GDS 6354ecb3..., DEF
2821c17b...), and took 9,378 s with four jobs beside the release runs.

Memory BIST with a broken macro
-------------------------------

``make THREADS=4 mbist-fault`` ran after the first release run on its
build, whose final netlist is the release's (same checksum as below). It
runs ``test=mbist`` on the final netlist as built and then on a scratch copy
in which one macro's read data bit is stuck at 0 (``tools/mbist_fault.sh``),
and took 151 s::

    mbist_fault: built run exit 0, BENCH PASS, 35 s
    mbist_fault: stuck run exit 0, BENCH FAIL, 37 s
    ERROR at 152571.0 ns: mbist: clean BIST_STATUS is 0x0020000a, expected 0x00000002
    mbist_fault: u_core.u_decoder.g_bank[1].u_c.u_macro with data bit 5 stuck at 0 gives BIST_STATUS 0x0020000a, fail_map bit 5 alone
    mbist_fault: PASS
    mbist_fault: built run exit 0, BENCH PASS, 39 s
    mbist_fault: stuck run exit 0, BENCH FAIL, 38 s
    ERROR at 152571.0 ns: mbist: clean BIST_STATUS is 0x0004000a, expected 0x00000002
    mbist_fault: u_core.u_buffer_2.u_sram.u_macro with data bit 63 stuck at 0 gives BIST_STATUS 0x0004000a, fail_map bit 2 alone
    mbist_fault: PASS

The clean BIST of all 11 macros on the routed netlist is the ``test=mbist``
run of sign-off's gatesim check, which passed from four starts on both
netlists in the release run.

Hand-off views
--------------

``build/views/crowberry_rx.sha256`` of the release run, equal to
``views/crowberry_rx.sha256``::

    bb489115f3d1d10d7b91ebf688779aa358607e3f2c30fcaa9654f7b66c7bc697  crowberry_rx.lef
    b950fe2af9d2137ebcc95b79318397c3d71bf76d663975c8bcb470ea838322a2  crowberry_rx_slow.lib
    ea3d88a09c31e838efeaf8892d8068f8b02e36e0f6fabd1a25ba3b4d3f4da9ba  crowberry_rx_typ.lib
    34bb6ad2ab8b51c461914b400d502501da7689bd923c0804a8274131d6e9d99c  crowberry_rx_fast.lib
    5fb32bf3113f9d5f3b461374dfd05bfcaf592f59ff60a12fd9baa973e77bf2bd  crowberry_rx_func.sdc
    6af113a2d32ee42446cac5ff3eeb7934dcd446b9e1b65b52f926a879ca9839dd  crowberry_rx_shift.sdc
    5526fe053f296a1f0681ff7f5ce2a9a2548ccaf03c4a81160fadfb50ad349ff5  crowberry_rx_bist.sdc
    6354ecb397343c1d1908de95644f4298b6ede19ea685481327b71755ae4cd0ae  crowberry_rx.gds
    9884e5fb9678186c147f04871f8503aa4a50fe95c8804a276d57295b801f7ef1  crowberry_rx.v
    b1d43ed09ffba15cf954221765ab3414ae7861d25ed4b70aca84ce31235a6b85  crowberry_rx_slow.spef
    b12ad2894f54dbbeca1a293f5645a210b1dfa5596029ea49df613554040ab86e  crowberry_rx_typ.spef
    3952db2a4674815cf57004cde7006031ed9040a068e9e4fe8abac8f940866fcc  crowberry_rx_fast.spef

The GDS is written without time stamps (c0da737), so a rebuild of this
commit gives the same GDS checksum. The netlist is not in the repository;
it goes with the GDS and SPEF by its checksum.
