Release 1.1
===========

Release 1.1 of crowberry-rx is commit 7f63e78. Its layout is that of commit
d9522c1, with the planned ``clk`` trunk of ``runs/2026-12-26-clock-trunk.rst``.
The commits between the two change documents, pictures, report scripts and
the run record only, and the RTL is that of release 1.0. This record gives
the release run, the own checks on the same build, the extra DRC rules on
its GDS, memory BIST with a broken macro and the equivalence of its
netlists on the same layout, and the checksums of the hand-off views.

The release run
---------------

``make THREADS=8 signoff SIGNOFF_FLAGS="--release -j 8"`` ran on a clean
clone of commit 7f63e78, with the locked limits beside it, an empty ``build``
and an empty ``HOME``. ``make signoff`` builds the layout from synthesis to
the filled GDS and the hand-off views, runs the sign-off command with the
release bars, and then every own check on the same build. It took
9,814 s in all: 12 minutes of flow (tree 292 s, fill 224 s),
7,532 s of sign-off command, and 1,566 s of own checks. The sign-off
command ended::

    signoff 1.6d: crowberry_rx (block, ihp-sg13g2)
    PASS  slack        57 of 57 items passed, 382 s
    PASS  clocks       21 of 21 items passed, 861 s
    PASS  ir           2 of 2 items passed, 3551 s
    PASS  drc          3 of 3 items passed, 3928 s
    PASS  lvs          26 of 26 items passed, 4497 s
    PASS  gatesim      16 of 16 items passed, 5063 s
    PASS  mutants      2 of 2 items passed, 5461 s
    PASS  faults       7 of 7 items passed, 2069 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS crowberry_rx: 32 passed; not applicable: frozen, levels

``report.json`` says ``"release": true`` and lists no check as not run.

Every figure that the record check compares equals that of the recorded
whole run of d9522c1 (``runs/signoff.csv``), and the record check passed 20
of 20. The layout is the same: the flow reran from synthesis, and the final
DEF (4da4ac58...), the GDS, netlist and SPEF and the committed LEF, Liberty
and SDC views have the checksums of that run, listed below. Two figures
outside the record moved: the bench's processor time (110.6 s against
118.2 s) and the rtl check's points left to random cycles (81 of 43,862
against 82). That check's proofs run under a time limit, and one more point
was proved in this run.

=============  ========  ====================================================
Check          Result    Figure or first item
=============  ========  ====================================================
lock, design   pass
rebuilt        pass      7 of 7: LEF, three Liberty models, three mode SDCs
size           pass      63,979 cells, buffers and ties aside (at most
                         96,000)
structure,     pass
placement
bench          pass      8 runs, 13 items
coverage       pass      100% of lines, 99.86% of branches
mutants        pass      27 of 30 and 16 of 20 (bars 26 and 14)
gatesim        pass      16 of 16, both netlists, four starts each
equiv, rtl     pass      equiv 13,778 of 13,778 registers, rtl 81 of
                         43,862 points on random cycles
crossings      pass      13 of 13
slack          pass      57 of 57: setup +0.620 ns (func, slow), hold
                         +0.079 ns (func and shift, fast)
clocks         pass      21 of 21: worst clock pin 95.3 ps at typical;
                         port skew at the slow corner 0.770 ns on spi_sck
                         (at most 3), 0.803 ns on clk in shift (at most
                         1.2), 0.160 ns on adc_clk (at most 1.04)
electrical     pass      28 of 28
corners, sdc,  pass
constrained,
exceptions,
parasitics
power          pass      69.85 mW over the virus window
ir             pass      VDD 4.24 mV, VSS 3.26 mV (at most 21.6)
grid, routing  pass      0 router violations, 4,783,052 um of wire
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

The port skew named in the whole run's record and in the README until this
release (0.803 ns "on spi_sck") is the skew of ``clk`` over the scan ports
in shift mode, whose limit is 1.2 ns. The chain-end register that drives
``scan_out[1]`` (``u_spi.held_wdata[11]``) takes ``clk`` in test mode
through the SPI port's test clock mux, whose tree the latency balance
leaves out, so it is clocked at 2.64 ns against the ports' mean of 3.44 ns
at the slow corner and the skew uses two thirds of that limit (0.253 ns in
1.0). The skew of ``spi_sck`` is 0.770 ns of its 3 ns. The README and the
clock trunk record now give both.

Own checks on the same build, inside the same ``make signoff``:

=======================  ==================================================
Check                    Result
=======================  ==================================================
utilization              52.49% (core 2,234.4 x 2,234.0 um)
signal layers            0 of 1,425,934 routed segments outside Metal1-5
TopMetal2 spacing        0 violations
idle ratio               9.7%: 1.950 mW idle, 20.122 mW at full load
power by class           see below
IR maps and spots        VDD 4.24 mV, VSS 3.26 mV; spots below
four-state               0 of 5,763 samples unknown, RTL and netlist
scan shift               256 bits a chain, 0 wrong in each of four chains
                         (3,441, 3,441, 3,441 and 3,442 flops)
=======================  ==================================================

The make ended ``own checks passed`` and ``whole run took 9814.21 s`` with
exit status 0. The own checks simulated the three activity windows on the
final netlist themselves (workload 597 s, virus 641 s, idle 11 s); nothing
was copied in from another run.

Power by class
--------------

``make power-classes`` in the release run (``build/checks/power_classes.txt``):
standard-cell power by class from the bench's activity on the final netlist,
with the typical corner's extracted parasitics, in the functional mode. The
1.0 figures are those of its release run.

======================== ======= ========= ========= ========= =========
Class                    cells   idle mW   1.0 idle  virus mW  1.0 virus
======================== ======= ========= ========= ========= =========
sequential               13,767  0.7285    0.7281    46.3857   46.3817
combinational            71,900  0.1352    0.1287    6.8097    6.9280
clock network            3,101   1.0865    1.6979    14.5781   15.9744
  of it, clock gates     54      0.0864    0.0820    0.1545    0.1582
  of it, buffers, muxes  3,047   1.0001    1.6159    14.4235   15.8163
standard cells           291,587 1.9502    2.5548    67.7734   69.2841
macros (11 SRAMs)        11      0.0026    0.0026    3.0639    3.0639
pads                     396     0.1329    0.1320    0.3624    0.3614
======================== ======= ========= ========= ========= =========

At full load the standard cells draw 20.1221 mW (1.0: 20.9694), of it
5.2332 mW in the clock network (6.1022). Standard cells include 202,819
fill, decap and diode cells, which draw no power here. The windows are those
of release 1.0: the last block period (1,064,960 cycles) of
``test=workload`` for full load, 100,000 cycles of ``test=idle`` in carrier
sense, and the virus window from the last soft bit of four blocks that end
together to the fourth payload. The sign-off command's own power over the
virus window, from its own simulation of the final netlist, is 69.85 mW.

Equivalence and memory BIST with a broken macro
-----------------------------------------------

These ran on the build of the whole run of d9522c1, whose final netlist and
GDS have the release's checksums, while the release run was under way.
``make -o build/layout/place.v THREADS=8 EQUIV_THREADS=4 equivalence``
proved the placed netlist equal to the RTL, with scan held off, in 20 s, and
with ``EQUIV_NETLIST=build/final/crowberry_rx.v`` (and ``-o`` on that file)
the final netlist in 63 s, with no open point in either::

    equivalence: build/final/crowberry_rx.v against the RTL of crowberry_rx with scan held off
    Verdict: EQUIVALENT (exit 0)
    equivalence: PASS

``make THREADS=8 mbist-fault`` runs ``test=mbist`` on the final netlist as
built and then with one macro's read data bit stuck at 0
(``tools/mbist_fault.sh``), for a decoder bank and a channel buffer, and
passed in 175 s::

    mbist_fault: u_core.u_decoder.g_bank[1].u_c.u_macro with data bit 5 stuck at 0 gives BIST_STATUS 0x0020000a, fail_map bit 5 alone
    mbist_fault: PASS
    mbist_fault: u_core.u_buffer_2.u_sram.u_macro with data bit 63 stuck at 0 gives BIST_STATUS 0x0004000a, fail_map bit 2 alone
    mbist_fault: PASS

Extra DRC rules
---------------

The kit's extra rules stay out of whole runs (``[decks] extra_rules =
false``). They ran beside the release run with ``signoff run --only drc``
and a copy of the configuration with the key set to true, on the GDS and
DEF of the whole run of d9522c1, which have the release's checksums (GDS
9a5651b5..., DEF 4da4ac58...)::

    signoff 1.6d: crowberry_rx_extra (block, ihp-sg13g2)
    PASS  drc          3 of 3 items passed, 10738 s
            note: not counted: 979 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Its deck item ran 863 KLayout rules and density, against 591 in the release
run's own DRC, with 0 counted markers, and the GDS and database items found
0 missing shapes and 0 differing cells. The flat part with the widest rule
set took 10,070 s on one thread. The 979 Pad.fR markers are those of every
run and are not counted. The run took 10,745 s with the release run beside
it.

Targets of 1.1
--------------

The release's own targets, with the figures of this run against those of
the 1.0 release run:

=========================================  ==========  =============  ==============  =======
Target                                     1.1 bar     1.0            1.1             Result
=========================================  ==========  =============  ==============  =======
idle standard-cell power                   2.09 mW     2.555 mW       1.950 mW        met
idle over full-load cell power             10.3%       12.2%          9.7%            met
full-load cell power                       20.97 mW    20.969 mW      20.122 mW       met
sign-off power over the virus window       71.4 mW     71.40 mW       69.85 mW        met
clock-pin slew at typical                  150 ps      129.9 ps       95.3 ps         met
port skew, slow corner: spi_sck, clk in    3, 1.2,     0.433, 0.253,  0.770, 0.803,   met
shift, adc_clk                             1.04 ns     0.172 ns       0.160 ns
setup, every mode and corner               0           +1.192 ns      +0.620 ns       met
hold, every mode and corner                0           +0.115 ns      +0.079 ns       met
recovery, removal                          0           +1.806,        +1.034,         met
                                                       +0.217 ns      +0.346 ns
root gate or trunk buffer in the five      none, or    one root gate  no root gate;   see
worst IR spots of either rail              the cause   and trunk      three spine     below
                                           recorded    buffers        stops
SIGNOFF PASS, own checks, utilization      as 1.0      pass, 52.34%   pass, 52.49%    met
52% +/- 0.5, die goal
=========================================  ==========  =============  ==============  =======

The setup and hold margins lost against 1.0 are explained in the clock
trunk record (section The whole run). The worst setup path carries the hold
cells that a short path from an early ungated flop needs, and the hold
repair keeps 0.05 ns in place of 0.1 ns.

The spots of this run are those of the whole run of d9522c1, and the clock
trunk record lists them before and after (section IR spots). No root gate
lies in any of the ten. Three spots hold a stop of the street spine: VDD 2
(``clock_spine18710``, 4.23 mV), VDD 5 (``clock_spine18665``, 4.21 mV) and
VSS 4 (``clock_spine18679``, 3.20 mV). The spine runs at the clock pad's
height through the middle of the street, where the decoder lanes and the
demodulator datapaths are densest. The five worst VDD spots lie within
0.03 mV of each other. At these three spots 4.16, 4.11 and 3.07 mV of the
drop are already present on the nearest TopMetal1 strap, and only 0.08,
0.10 and 0.13 mV arise along the Metal1 rail, where the local cells draw,
each stop (0.02 to 0.04 mW) among them. The drop at the spots is set by the
grid and the street's load as a whole, and a stop adds a part of the last
tenth of a millivolt. This is the cause that the target asks to be
recorded. Moving the spine off the street's middle would change the layout
and was not tried for 1.1.

Hand-off views
--------------

``build/views/crowberry_rx.sha256`` of the release run, equal to
``views/crowberry_rx.sha256``::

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

The LEF abstract is the same file as in 1.0, since pins, outline and
blockages did not change. The netlist is not in the repository; it goes
with the GDS and SPEF by its checksum. Release 1.0 stays buildable from its
commit (README, Rebuilding release 1.0).
