=====================
ECO 1 (release 1.2)
=====================

Release 1.2 is the routed chip of 1.1 with one engineering change. It answers
three findings of the design review that needed RTL, which the freeze of 1.1
did not allow: R19 (macros enabled in scan shift), R15 (BIST reads untimed from
the clock that runs them) and R20 (energy detectors clocked on every cycle).
The frozen design is still built as it was, so ``make`` rebuilds 1.1 to its
released checksums, and the change is a patch and a set of scripted stages on
its routed database.

The patch is ``eco/eco1.patch``. ``make eco-src`` applies it to a copy of the
locked RTL and testbench under ``build/eco/src``, and ``eco/design.json`` is
the design file of that copy. ``signoff/crowberry_rx_eco1.toml`` signs the
changed chip off with the same locked limits, as the level
``crowberry_rx-eco1``.


The change
==========

Each SRAM wrapper drives the macro's ``A_MEN`` and ``A_BIST_MEN`` low while
``scan_en`` or ``test_mode`` is high. No macro is then enabled in shift or in
capture, and ``A_BIST_EN``, which comes from a collar flop, changes under
scan only while both enables are low. The ``test_mode`` term covers capture,
where ``scan_en`` is low but the collar flops still hold shifted data (R22).

Both ports of each macro take one gated clock. ``A_BIST_CLK`` is on the net of
``A_CLK``, and the macro gate opens for a functional access or while the collar
owns the macro (``access || bist_owns``, R23). The Liberty arc from ``A_CLK``
to ``A_DOUT`` is then the true one in BIST too, and the BIST port gets the
1.0 ns lead of R14.

Each demodulator's energy gate opens on ``energy_restart``, or on
``sample_valid`` while the channel is enabled, and during reset as before
(R24). These are exactly the edges on which the detector's registers load.

The ECO adds no flop and no port. Pins, pads, the register map and every
timing budget are those of 1.1.

Hunks
-----

.. list-table::
   :header-rows: 1
   :widths: 30 45 12

   * - File
     - Hunk
     - Review row
   * - ``rtl/sram_*.sv`` (four wrappers)
     - ``test_mode`` input; macro gate enable ``access || bist_owns``;
       ``macro_blocked``, ``macro_men`` and ``macro_bist_men``; ``A_MEN``,
       ``A_BIST_MEN`` and ``A_BIST_CLK`` connections
     - R19, R22, R15, R23
   * - ``rtl/channel_buffer.sv``, ``rtl/frame_buffer.sv``, ``rtl/decoder.sv``
     - ``test_mode`` input, passed to the wrappers
     - R22
   * - ``rtl/rx_core.sv``
     - ``test_mode`` to the four channel buffers, the frame buffer and the
       decoder
     - R22
   * - ``rtl/channel_demod.sv``
     - energy gate enable
     - R20, R24
   * - ``tb/crowberry_rx_tb.sv``, ``tb/crowberry_rx_tb_pkg.sv``
     - ``+test=scan_guard``: shift bursts with capture edges from the random
       power-up state, from a BIST run and from carrier sense, then a reset
       and a working chip; counts of the enable checkers
     - R19, R22
   * - ``tb/sram_enable_checker.sv``, ``tb/run.sh``
     - checker bound to the four macro types, in a build of its own
       (``make eco-scan-guard``), since sign-off's bench may not reach into
       the design
     - R19, R22


Stages
======

``eco/eco.mk`` runs them, each restarting from the one whose inputs changed.

``make eco-synth``
  The patched copy, synthesized with the base's script and settings.

``make eco-plan`` (``eco/cones.py``)
  Register, clock gate, macro and pad names match between the two
  synthesized netlists, while gate and net names do not, and the mapper
  covers unchanged logic differently from one run to the next. Both netlists
  are therefore simulated on the same 4,096 random patterns at every named
  output and input port, and an input pin of a named cell whose word differs
  is a changed endpoint. Its new cone is cut at every net whose word a gate
  of the routed 1.1 netlist already carries, where the ECO reuses that gate.
  The words are taken from the routed netlist itself, because repair there
  turned some kept inverters into the second of an inverter pair. The plan
  has 48 endpoints (11 each of ``A_MEN``, ``A_BIST_MEN``, ``A_BIST_CLK`` and
  the macro gates' ``GATE``, and the four energy gates' ``GATE``), 72 new
  gates and 89 reused nets.

``make eco-change`` (``eco/stages/change.tcl``)
  Reads the routed database of 1.1, removes the fill cells and opens an
  incremental global route. The new gates are created, each leaf signal is
  taken from the net nearest to the wrapper among those that carry it behind
  buffers or inverter pairs (or from the net that already reaches the same
  macro, which puts ``A_BIST_CLK`` on the ``A_CLK`` leaf net of its macro),
  and the endpoints move to their new nets. Where a chain of hold cells or
  buffers of 1.1 served an endpoint alone, the chain stays and the new net
  drives its head, so the hold fixed in 1.1 is kept. A leaf of ``scan_en`` or
  ``test_mode`` whose nearest driver lies over 150 um from the loads gets a
  tap buffer (x4) beside that driver. These nets are constant in every timed
  mode, so timing repair leaves them alone, and the first whole run of the
  ECO (commit 0028c7a) read 3.03 ns of slew at six new gate inputs at the end
  of such wires, against the 2.5 ns limit. Gates and buffers whose outputs
  nothing reads any more are removed, down to the named cells. The new cells
  are placed in free sites by detailed placement with every other cell
  locked, every net whose pins changed is routed again, and fill cells go back
  in.

``make eco-repair`` (``eco/stages/repair.tcl``)
  Timing on extracted wires in the func and shift scenes at the slow and
  fast corners, then repair with the route stage's setup margin (0.15 ns) and
  no hold margin. Every cell of 1.1 is held against resizing and movement, so
  only the ECO's gates and the buffers that repair adds change. A hold margin
  of 0.02 ns (commit b21167e) also buffered 1.1's own paths that meet hold by
  less than that in this extraction, 74 buffers nearly all on scan inputs,
  although 1.1 holds at sign-off, so the margin was dropped and the hold of
  the changed endpoints is reported instead.

``make eco-final eco-gds eco-views``
  Final database and netlists, GDS with the base's seal ring, fill and the
  hand-off views, with the base's scripts and the ECO's folders.

Counts of ``make eco-change eco-repair`` with ``THREADS=8`` on commit
b75a401, and on b21167e, the layout of the ECO's whole run:

=============================================  ==========  ==========
Item                                           b75a401     b21167e
=============================================  ==========  ==========
gates added by the change                      72          72
tap buffers added by the change                12          23
cells of 1.1 removed                           21          58
nets routed again by the change                198         193
hold buffers added by repair                   27          90
slew and load buffers added by repair          4           4
cells of 1.1 resized or moved                  0           0
new gates placed, median distance from aim     38 um       34 um
new gates placed, largest distance from aim    72 um       60 um
router violations after detailed routing       0           0
sign-off frozen: cells added, removed          115, 21     189, 58
worst clk hold before repair, slow corner      -0.086 ns   -0.389 ns
=============================================  ==========  ==========

The 21 removed cells are 14 gates of the old enables and seven buffers, six
of them the old ``A_BIST_CLK`` leaf drivers. The frozen check lists them under
``except``, and ``eco/frozen_except.py --check`` holds that list to the
stage's counts. After repair the stage's own extraction gives, for clk in
the functional mode, hold +0.320 ns at the slow corner and +0.107 ns at the
fast one and setup +0.843 ns. Sign-off on this layout (``--only
frozen,equiv,electrical,slack,clocks,routing``) passed every item, with setup
+0.620 ns and hold +0.093 ns.


Checks of the change
====================

``make eco-equivalence`` proves the final netlist of the ECO equal to the
patched RTL in the functional mode (``scan_en`` and ``test_mode`` held at 0).
The same check against the RTL of 1.1 fails, as it must, and names exactly
the 48 endpoints of the plan as the points that differ, but leaves the rest
undecided. ``make eco-unchanged`` settles the rest: it cuts the 44 macro pins
and macro gate enables of the plan in both designs, drives each from an input
of its own, and proves the ECO's final netlist equal to the RTL of 1.1
everywhere else. The four energy gates stay connected, and the detectors'
``average`` registers are brought out and compared at every value, so they
load on exactly the edges on which they loaded in 1.1
(``runs/2026-12-26-eco1-unchanged.rst``).

``make bist-read-paths`` reports, for each macro, the worst path from
``A_DOUT`` into its read register in the bist mode, with the latency of
``A_CLK`` and ``A_BIST_CLK`` at both corners. On 1.1 the two pins are on
separate nets, and ``A_BIST_CLK`` arrives 0.46 to 0.98 ns after ``A_CLK`` at
the slow corner, so the timed path starts at a clock edge that does not clock
the read. On the ECO's layout the two pins are on one net in all 11 macros.
Worst setup slack at the slow corner and hold slack at the fast corner, with
the views' parasitics (``make views`` on 1.1's layout, ``make eco-views`` on
the layout of b75a401):

==========  =====================  =====================  ==================
Type        1.1, from ``A_CLK``    1.1, moved to          1.2, from
            (setup / hold, ns)     ``A_BIST_CLK``,        ``A_CLK`` =
                                   estimate               ``A_BIST_CLK``
==========  =====================  =====================  ==================
512x64      2.030 / 1.807          1.217 / 1.928          1.992 / 1.819
512x32      2.234 / 1.770          1.351 / 2.022          2.186 / 1.782
256x48      2.497 / 1.356          1.649 / 1.475          2.501 / 1.365
256x32      3.002 / 1.309          2.055 / 1.502          2.982 / 1.315
==========  =====================  =====================  ==================

The estimate moves the launch by the latency difference and keeps the
``A_CLK`` path's common clock credit, so the real figure of 1.1 could be up to
about 0.45 ns lower still.

The scan shift check (``make scan-shift MACRO_GUARD=1``) binds a guard to every
macro while random data shifts through all four chains. On the netlist of 1.1
it fails (15,157 samples with an enable high and 10,509 of 12,123
``A_BIST_EN`` changes under an enable), and on the ECO's netlist it passes
(0 samples with an enable high, 12,123 changes, none under an enable).
