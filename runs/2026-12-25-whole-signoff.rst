Whole sign-off run: fill width and the full deck
=================================================

The whole run of commit 842b2f8 (``2026-12-25-second-signoff.rst``) was
stopped before its DRC and mutants checks ended. Its DRC had then ended in
every part but two; the extra-rule part with the fill rules had found 2,726
markers. This record gives their cause and fix, and the whole run of the
fixed commit, e728c78, to its end.

Fill width
----------

The markers of the stopped run, by rule, all in the fill layers::

    M2Fil.a1  2600   Min. Metal2:filler width = 1.00
    M3Fil.a1    96
    M4Fil.a1    22
    M5Fil.a1     8

Each marks one fill piece of ``flow/fill.py``, at two edges that face each
other across a corner. The script opens the free room of each grid cell with
the fill width (shrink, then grow), which keeps unions of squares of that
width. Where two such squares overlap only at their corners, the piece has a
diagonal neck narrower than 1.0 um, and the deck measures width across
corners (Euclidean). Pieces with such a neck are now dropped, after the
spacing step. A width check of each fill layer, written for this diagnosis
and run by hand on the filled GDS (not committed), read 2,600, 96, 22 and 8
on Metal2 to Metal5 of the stopped run's GDS, the same counts as the deck,
and 0 on every layer after the fix. Metal2 fill fell from 32.3% to 32.1% of
the die; 1,284 pieces were dropped on Metal2.

The whole run
-------------

``make THREADS=4 signoff SIGNOFF_FLAGS="--record -j 8"`` on a clean clone of
commit e728c78, with ``build`` a fresh folder. The flow took about 35
minutes (fill 474 s) and produced the same database as 842b2f8: the fill
counts of every layer but Metal2 to Metal5 are equal, and the unfilled GDS
extracted for LVS differs only in its date records.

=============  ========  ====================================================
Check          Result    Figure or first item
=============  ========  ====================================================
lock, design   pass
size           pass      63,979 cells, buffers and ties aside (at most 96,000)
structure      pass
placement      pass
bench          pass      8 runs, 13 items; the runs took 136 s in all
antenna        pass
crossings      pass      13 of 13
grid           pass
equiv, rtl     pass      rtl: 81 of 43,862 points rest on 20,000 random cycles
coverage       pass      99.94% of lines, 99.72% of branches
parasitics     pass
electrical     open      spi_miso pad 10.25 pF against 10 pF (listed)
slack          pass      57 of 57: setup +0.921 ns (func, slow), hold
                         +0.066 ns (func, fast), output +2.07 ns (scan_out)
corners, sdc   pass
exceptions     pass
clocks         pass      21 of 21
constrained    pass      26 of 26
routing        open      top layer, the bond pads' TopMetal2 (listed)
lvs            error     magic exited with signal 11 (see below); passed
                         27 of 27 when run again alone on the same build
power          pass      70.3 mW over the virus window (typical)
gatesim        pass      16 of 16
ir             pass      VDD 4.21 mV, VSS 3.87 mV
macros         pass      55 of 55
mutants        pass      27 of 30 over all modules, 15 of 20 in control logic
drc            pass      3 of 3 items, 0 counted markers in every part
=============  ========  ====================================================

The run ended after 4 h 15 min of sign-off (15,253 s for DRC), with::

    PASS  drc          3 of 3 items passed, 15253 s
            note: not counted: 979 markers inside black boxes, where a bond pad
            meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, ...)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL crowberry_rx (not signed off): 26 passed; failed: lvs; open:
    routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is that file, as the run wrote it. DRC, by part, with
the time each took on one thread:

===========  ==========================================  ========  =========
Part         Rules                                       Markers   Minutes
===========  ==========================================  ========  =========
density      the kit's density table                     0         28
back         main back-end tables                        979       18
wells        nwell, nbulay                               0         16
front        front-end tables                            0         16
extra0       NW, Act, Gat, pSD, Cnt, Pad, Seal, LBE ...  0         226
extra1       LU.a                                        0         19
extra2       LU.d                                        0         34
extra3       LU.d1                                       0         28
extra4       LU.c, LU.c1                                 0         72
extra5       slots and fill (MxFil, Slt)                 0         22
===========  ==========================================  ========  =========

The back end's 979 markers are all Pad.fR (605 on Metal2, 118 on TopMetal2
and 64 on each of Metal3 to TopMetal1), at the edges where the kit's bond
pad meets its I/O cell; sign-off notes them and does not count them.

LVS
---

In the whole run, Magic stopped with a segmentation fault (exit -11) about
25 minutes into reading the extracted GDS, before it wrote any extraction.
The kernel log shows a null-pointer read inside the C library. The GDS it
read is the one that passed LVS in the stopped run, but for its date
records (468 bytes differ). Run again alone on the same build
(``signoff run signoff/crowberry_rx.toml --only lvs -j 1 --out ...``), LVS
passed 27 of 27 items in 3,923 s. The kernel logged no out-of-memory kill
then; memory use at the moment of the crash was not sampled (24 GB were free
half an hour before it, with the DRC parts still to start). LVS records no
figure, so ``runs/signoff.csv`` holds the whole
run's figures. Nothing in the project was changed for it.

Mutants
-------

The check passes, with survivors 1, 6 and 29 over all modules and 93, 95,
97, 101 and 108 in control logic: a SISO unit's sign register that is never
reset, channel 3's datapath enable held on at channel disable, an SRAM's
read-pending power enable held on (decoder bank C0 and the frame buffer),
the output pass's row register unreset, the top bit of a 32-bit busy
counter, one loader word bit, and the lane's snapshot step. Mutant 101 (the
frame buffer's read gate held open) was judged equivalent, and so not
counted, in the earlier ``signoff run --only mutants`` on the same RTL and
bench (16 of 20). In this run the check did not settle it as equivalent:
its proof, which runs under a 20 s processor limit, left an empty log with
eight jobs and the DRC parts beside it, and the bench let the mutant
survive. The control figure thus moves by one with the machine's load. Better
tests for the survivors are open.

Strict antenna deck
-------------------

The kit's antenna deck with diodes that are reached only through a higher
metal not counted (a copy built as the sign-off command's notes describe, run
by hand, not committed) found 0 markers on this run's final, filled GDS, in
62 minutes.

Own checks
----------

``make own-checks`` on the same build: utilization 50.4%, signal layers
(0 segments outside Metal1 to Metal5), TopMetal2 spacing (0 violations),
idle ratio 10.3% (2.09 mW idle, 20.35 mW full load, extracted parasitics),
IR maps (VDD 4.21 mV, VSS 3.87 mV), four-state (0 of 5,763 samples unknown on
the RTL and on the netlist), scan shift (0 wrong in each of the four
chains). All pass.
