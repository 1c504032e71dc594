Whole sign-off run of the resized chip
======================================

This run takes the frozen RTL through the resized floorplan
(``2026-12-25-resize.rst``), the buffered long clock nets, the street
measures of the power grid (``2026-12-25-ir-hot-spots.rst``) and the routed
ECO, to one whole sign-off run.

``make THREADS=8 signoff SIGNOFF_FLAGS="--record -j 6"`` ran on a clean clone
of commit 13a3e96, with ``build`` an empty folder and an empty ``HOME``. The
job count follows the memory measured by check
(``2026-12-25-check-memory.rst``). The flow took about 12 minutes (fill
245 s), the sign-off command 6,445 s, and the whole make 8,803 s. The own checks ran
twice on the same build, by ``make own-checks`` beside the run's last checks
and after it inside ``make signoff``; every one passed both times, with the
same figures.

Runs before it
--------------

The first whole run, of commit 36ec27c, failed one item and was stopped
after it::

    FAIL  clocks       18 of 21 items passed, 2358 s
      fail slew/func/typ_1p20V_25C: 163.15 ps (at most 150),
      u_core.u_decoder.g_lane[0].u_lane.u_store.stage_sign[387]$_DFF_P_/CLK; 1 of 13766 pins over

The repairs after the tree had left that register 293 um from the seven
others of its leaf. The layout tool's extraction read its slew at 0.135 ns,
under the ECO's 0.140 ns aim, where sign-off read 0.163 ns. The ECO stage
(``flow/eco.tcl``) now buffers every register clock pin over 0.115 ns that
lies more than 150 um from its driver, beside the pin. On that layout it
buffered this one pin, which then read 0.023 ns, with no DRC, antenna or
wiring fault after the reroute. Before that, the run had passed 21 checks,
slack and electrical among them.

A release run of the same commit (``--record --release``) was refused at
once by the command::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Results
-------

The sign-off command ended with SIGNOFF FAIL: 29 checks pass, ``frozen``,
``levels`` and ``record`` have nothing to judge (the record was written), and
two fail, both on the project's own views and faults rather than on the chip.

=============  ========  ====================================================
Check          Result    Figure or first item
=============  ========  ====================================================
lock, design   pass      (lock read by ``--only lock``: the clone had no
                         lock folder beside it, which the run reported N/A)
size           pass      67,261 cells synthesized (at most 96,000)
structure,     pass
placement
bench          pass      8 runs, 13 items
coverage       pass      100% of lines, 99.86% of branches
mutants        pass      27 of 30 and 16 of 20 (bars 26 and 14)
gatesim        pass      16 of 16, both netlists, four starts each
equiv, rtl     pass      rtl: 82 of 43,862 points rest on 20,000 random
                         cycles
crossings      pass      13 of 13
slack          pass      57 of 57: setup +1.192 ns (func, slow), hold
                         +0.115 ns (shift, fast), output +1.98 ns
                         (scan_out[1]), recovery +1.81 ns, removal
                         +0.217 ns
clocks         pass      21 of 21: worst clock pin 129.9 ps at typical,
                         spi_sck port skew 0.433 ns (at most 3)
electrical     pass      28 of 28
corners, sdc,  pass
constrained,
exceptions,
parasitics
power          pass      71.4 mW over the virus window
ir             pass      VDD 4.31 mV, VSS 3.41 mV (at most 21.6)
grid, routing  pass
antenna,       pass      51 of 51 on macros
macros
drc            pass      0 counted markers in density, back, wells and front
                         (979 Pad.fR markers inside the bond pads' black
                         boxes, not counted)
lvs            pass      26 of 26
goals          pass      die 8,608,356 um2 (at most 8,630,000)
rebuilt        fail      fast and typical Liberty: clk fall constraint
                         0.51148 against 0.4836 ns, 0.78178 against
                         0.77181 ns
faults         fail      4 of 6 planted and caught; empty_vss_drop_file
                         failed on the clean copy, close_tm2_lines found no
                         room to plant
=============  ========  ====================================================

The committed views came from the layout of bd255c3, before the ECO stage
gained its far-pin buffer, and that buffer moved the clk fall constraint of
the models. The views of this run are now committed (3168c04). The IR-map
fault ran ``make ir-maps`` on the committed IR sample, and that target had
since gained the hot-spot list, which needs the run's power and layout, so
it failed without the fault too; the list is now a target of its own. The
TopMetal2 fault looked for room for two 6 um lines 3 um apart between the
straps, and the 16 um straps leave 22 um, less its 6 um margin on each side;
it now draws 5.5 um lines with a 3 um margin (7291e82). ``signoff run --only
rebuilt,faults`` on the same build with those commits gave rebuilt 7 of 7 and faults 6 of 6 (the release-only fault is not planted
in such a run).

Own checks on the same build (``make own-checks`` beside the run):

=======================  ==================================================
Check                    Result
=======================  ==================================================
utilization              52.34% (core 2,234.4 x 2,234.0 um)
signal layers            0 of 1,411,741 routed segments outside Metal1-5
TopMetal2 spacing        0 violations
idle ratio               12.2%: 2.55 mW idle, 20.97 mW at full load
power by class           virus window: 46.38 mW sequential, 6.93 mW
                         combinational, 15.97 mW clock network, 3.06 mW
                         macros, 0.36 mW pads
IR maps and spots        VDD 4.31 mV, VSS 3.41 mV
four-state               0 of 5,763 samples unknown, RTL and netlist
scan shift               256 bits a chain, 0 wrong in each of four chains
=======================  ==================================================

Against the resized chip before the street measures (4da6c08), setup gained
0.14 ns and hold lost 0.016 ns; the idle ratio rose from 10.3% on e728c78 to
12.2%, because the clock network's idle power rose from 1.24 to 1.70 mW with
the 97 buffers on long clock nets.


The whole run of 7291e82
------------------------

``make THREADS=8 signoff SIGNOFF_FLAGS="--record -j 8"`` then ran on a clean
clone of commit 7291e82, with the locked limits beside it, an empty ``build`` and
an empty ``HOME``, and gave::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 118 s
    SIGNOFF PASS crowberry_rx: 31 passed; not applicable: frozen, levels, record
    own checks passed
    whole run took 5795.87 s

Every check of the first table passed again, with the same items, and every
figure of ``report.json`` but the bench's processor time (103.2 s against
102.4 s) equals that of 13a3e96; ``runs/signoff.csv`` came out equal. The
layout is the same: the flow reran from synthesis and the hand-off views
equal the committed ones. Mutants took 4,891 s, gatesim 4,978 s and LVS
5,010 s of the run.

The own checks ran twice on this build as well. ``make own-checks`` was
started beside the sign-off command once the final netlist existed, with its
own checks folder, and passed every check with the figures of the table
above. Its activity files (the three gate-level simulations of the idle,
workload and virus windows and their power reports) were copied into the
build's checks folder before the sign-off command ended, so the own checks
inside ``make signoff`` took them as up to date and did not simulate again;
everything else in them ran, and all passed. The memory sampler did not run
beside this run.

What was not run
----------------

The kit's extra DRC rules are off in routine whole runs. They ran once, by
hand, with ``--only drc`` and a copy of the configuration with
``extra_rules = true``, on the layout of commit bd255c3, which is this chip
without the one ECO buffer and its reroute. It passed, 3 of 3 items, in
10,278 s, with 0 markers in the six extra parts and the four main parts; the
979 Pad.fR markers at the bond pads were not counted, as in every run::

    PASS  drc          3 of 3 items passed, 10278 s
      note: not counted: 979 markers inside black boxes, where a bond pad meets its I/O cell

The extra rules have not run on the final GDS itself.

The release run has not been made: the command refuses ``--record`` with
``--release``, so it needs a run of its own after the recorded one.
