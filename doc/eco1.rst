=====================
ECO 1 (release 1.2)
=====================

Release 1.2 is the routed chip of 1.1 with one engineering change. It answers
three findings of the design review that needed RTL, which the freeze of 1.1
did not allow: R19 (macros enabled in scan shift), R15 (BIST reads untimed from
the clock that runs them) and R20 (energy detectors clocked on every cycle).
It also mends three faults of 1.1's RTL (R27 to R29): a block whose carrier
was gone at its end was lost, STATUS.queue_depth read one short, and a design
assertion fired on a legal register write. The frozen design is still built
as it was, so ``make`` rebuilds 1.1 to its released checksums, and the change
is a set of patches and scripted stages on its routed database.

The patches are ``eco/eco1.patch`` (R15, R19, R20), ``eco/mends.patch`` (the
RTL mends) and ``eco/mends-tb.patch`` (their bench runs). ``make eco-src``
applies them in that order to a copy of the locked RTL and testbench under
``build/eco/src``, and ``eco/design.json`` is the design file of that copy.
``signoff/crowberry_rx_eco1.toml`` signs the changed chip off with the same
locked limits, as the level ``crowberry_rx-eco1``.

In both levels ``spi_mosi`` is timed from the falling SCK edge and
``spi_cs_n`` at least 50 ns before the rising edge (R30).
The layout of 1.1 is rebuilt from the constraints it was built with
(``constraints/frozen/func.sdc``), and the ECO's stages, sign-off and every
timing check read ``constraints/``.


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

A demodulator ends ``receiving`` only when it has no carrier and the sync
search and packer have nothing in flight: ``demod_sync`` gives ``framing``
(a sync word found, a block in progress, or the last bit strobe on its way to
the packer), and the packer's write must have been taken (R27). The decoder
scheduler leaves only the entry being loaded out of ``waiting``, so a half
that fills again while the decoder works on its previous block is counted in
``queue_depth`` (R28). The datapath's ``schedule_overrun`` assertion leaves out
the restart cycle, whose ``busy`` may be left from before the gate closed
(R29).

The ECO adds no flop and no port. Pins, pads and the register map are those
of 1.1.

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
   * - ``rtl/demod_sync.sv``, ``rtl/channel_demod.sv`` (``mends.patch``)
     - ``framing`` output; ``receiving`` ends on ``!carrier && !framing &&
       !wr_valid``
     - R27
   * - ``rtl/decoder_scheduler.sv`` (``mends.patch``)
     - ``waiting`` leaves out ``current`` only in ``LOAD``
     - R28
   * - ``rtl/demod_datapath.sv`` (``mends.patch``)
     - ``schedule_overrun`` checks no strobe in the restart cycle
     - R29
   * - ``tb/crowberry_rx_tb.sv``, ``tb/run.sh`` (``mends-tb.patch``)
     - ``+test=carrier_loss``, ``+test=queue_depth``,
       ``+test=threshold_writes`` (which ends with the energy detector's
       restart at enable); the bench is built with assertions on
     - R27, R28, R29, R20
   * - ``tb/spi_master.sv`` (``mends-tb.patch``)
     - assertions of the host rules that the SPI constraints rely on:
       ``spi_cs_n`` changes only with SCK low, SCK rises at least 50 ns and
       first falls at least 100 ns after ``spi_cs_n`` falls
     - R30


Stages
======

``eco/eco.mk`` runs them, each restarting from the one whose inputs changed.

``make eco-synth``
  The patched copy, synthesized with the base's script and settings.

``make eco-changed``
  The synthesized netlists before and after the patches are compared by the
  equivalence checker with registers paired by name, in one sweep over every
  compare point. The points that differ are the changed endpoints: 56, that is
  11 each of ``A_MEN``, ``A_BIST_MEN``, ``A_BIST_CLK`` and the macro gates'
  ``GATE``, the four energy gates' ``GATE``, the four demodulators'
  ``receiving`` and ``bus_rdata`` bits 9 to 12 (``queue_depth`` in STATUS).
  For each the checker gives a witness, the values of the point's cone
  inputs that show the change.

``make eco-plan`` (``eco/cones.py``)
  Register, clock gate, macro and pad names match between the synthesized
  netlists and the routed one, while gate and net names do not, and the
  mapper covers unchanged logic differently from one run to the next. The
  netlists are therefore simulated on 4,096 patterns at every named output and
  input port. The first patterns are the witnesses of ``make eco-changed`` and
  those kept in ``eco/witnesses.json``; in half of the rest every multi-bit
  register holds a value below 32 or one with its upper bits all 1, so that
  register addresses and counter ends are met. A named cell whose function
  reads its inputs alone, such as a pad or an instantiated multiplexer, is
  simulated from them. An input pin of a named cell whose word differs, or
  that the formal comparison lists, is a changed endpoint. Its new cone is
  cut at every net whose word a gate of the routed 1.1 netlist already
  carries, where the ECO reuses that gate, unless the word has few ones or few
  zeros, or the group is named in ``eco/exact.txt`` (the collar of bank 1 A).
  The words are taken from the routed netlist itself, because repair there
  turned some kept inverters into the second of an inverter pair. Equal words
  are no proof, so ``make eco-paired`` proves the result (below): without the
  witnesses, gates reused by their words differed from the new logic at
  channel page addresses and at a full queue. The plan has 56 endpoints, 216
  new gates and 209 reused nets.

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
  fast corners, then one round of repair with a setup margin of 0.45 ns and
  no hold margin. The margin covers the 0.3 ns by which this extraction read
  a path of 1.1 better than sign-off, from ``bus_addr`` to ``bus_rdata[14]``,
  whose decode net the new gates load (+0.233 ns here and -0.072 ns at
  sign-off with the route stage's 0.15 ns). Every cell of 1.1 is held against resizing and
  movement, so only the ECO's gates and the buffers that repair adds change.
  A hold margin would also buffer 1.1's own paths that meet hold by less than
  it in this extraction, although 1.1 holds at sign-off, so there is none, and
  the hold of the changed endpoints is reported instead. A second round, a
  limit repair on macro output pins that no buffer mends, stopped the router
  with an internal error (``tools/README.rst``).

``make eco-final eco-gds eco-views``
  Final database and netlists, GDS with the base's seal ring, fill and the
  hand-off views, with the base's scripts and the ECO's folders.

Counts of ``make eco-change eco-repair`` with ``THREADS=8``:

=============================================  ==========
Item                                           Count
=============================================  ==========
gates added by the change                      216
tap buffers added by the change                11
cells of 1.1 removed                           91
nets routed again by the change                500
chains of 1.1 kept in front of an endpoint     24
limit buffers added by repair                  20
cells resized by repair (ECO gates)            7
hold buffers added by repair                   31
cells of 1.1 resized or moved                  0
new gates placed, median distance from aim     34.5 um
new gates placed, largest distance from aim    71.9 um
router violations after detailed routing       0
=============================================  ==========

The 91 removed cells are the gates and buffers of 1.1 whose outputs the
changed endpoints no longer read. The frozen check lists them under
``except``, and ``eco/frozen_except.py --check`` holds that list to the
stage's counts. Before repair the stage's extraction reads setup -0.646 ns for
clk (the copied STATUS read paths) and hold -0.074 ns at the removal check of
``spi_cs_n`` into the falling-edge MISO flop, which the corrected SPI
constraints time for the first time (sign-off reads +0.067 ns there on 1.1's
layout). After repair its worst slacks over the scenes are setup +0.424 ns
and hold +0.099 ns.


Checks of the change
====================

``make eco-paired`` proves the final netlist of the ECO equal to the
synthesized netlist of the patched RTL, register by register, with
``scan_en`` and ``test_mode`` held at 0, in seconds; on a failure it lists
every point that differs with a witness. ``make eco-equivalence`` proves the
final netlist equal to the patched RTL in the functional mode. The same check
against the RTL of 1.1 fails, as it must. ``make eco-unchanged`` then cuts the
52 endpoints of the plan other than the energy gates in both designs (macro
pins, macro gate enables, and the data inputs of ``receiving`` and
``bus_rdata`` bits 9 to 12, which it finds in the word-level reference by the
register's output net), drives each from an input of its own, and proves the
ECO's final netlist equal to the RTL of 1.1 everywhere else. The four energy
gates stay connected, and the detectors' ``average`` registers are brought out
and compared at every value, so they load on exactly the edges on which they
loaded in 1.1.

``make bist-read-paths`` reports, for each macro, the worst path from
``A_DOUT`` into its read register in the bist mode, with the latency of
``A_CLK`` and ``A_BIST_CLK`` at both corners. On 1.1 the two pins are on
separate nets, and ``A_BIST_CLK`` arrives 0.46 to 0.98 ns after ``A_CLK`` at
the slow corner, so the timed path starts at a clock edge that does not clock
the read. On the ECO's layout the two pins are on one net in all 11 macros.
Worst setup slack at the slow corner and hold slack at the fast corner, with
the views' parasitics (``make views`` on 1.1's layout, ``make eco-views`` on
the ECO's layout, commits 4eab886 and 652ed64, with the same figures):

==========  =====================  =====================  ==================
Type        1.1, from ``A_CLK``    1.1, moved to          1.2, from
            (setup / hold, ns)     ``A_BIST_CLK``,        ``A_CLK`` =
                                   estimate               ``A_BIST_CLK``
==========  =====================  =====================  ==================
512x64      2.030 / 1.807          1.217 / 1.928          2.006 / 1.817
512x32      2.234 / 1.770          1.351 / 2.022          2.186 / 1.782
256x48      2.497 / 1.356          1.649 / 1.475          2.513 / 1.365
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

The three bench runs of ``mends-tb.patch`` each fail on the sources with
``eco1.patch`` alone and pass with ``mends.patch`` (sign-off's bench on the
patched copy, ``make eco-function``):

``+test=carrier_loss``
  Channel 1's carrier goes at block symbol 800 by a threshold write, and
  channel 0's signal stops at block symbol 2,033. Without the mend neither
  block is counted (``CH_STATUS`` blocks 0) and no payload arrives; with it
  both are decoded and channel 1's payload equals the sent bits.

``+test=queue_depth``
  Four slots held, the decoder waiting with channel 0's second block, and
  eight halves full behind it. STATUS reads 0x00F11 (queue_depth 7) without
  the mend and 0x01111 (8) with it; once the slots are released all 13
  payloads come out in the order of their block ends.

``+test=threshold_writes``
  Channel 2 in carrier sense, its threshold written down and up again at
  random points of the sample period. Without the mend ``schedule_overrun``
  fails within the first repeats; with it no assertion fires in the run's 936,662
  cycles. The run then disables all four channels while they have carrier
  at threshold 4 and enables them again on a silent input. The restart at
  enable clears the detector, so each CH_STATUS must show no carrier and
  keep the frequency and block count. With ``energy_restart`` held at 0 in
  channel 0 alone (a mutant of sign-off's draw) channel 0 reads carrier and
  receiving at the enable and a frequency of -1,024 later, and the run
  fails.
