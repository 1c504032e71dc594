==========================
crowberry-rx design review
==========================

The plan of crowberry-rx was worked through with concrete cases before any
design work, by readers who had only the requirements and the plan. They
recomputed its budgets and tried its hazards, and reported only faults they
could show with a failing case. Each fault below has been fixed in the plan
and in the specification, and each names the testbench run or flow check
that covers it. The status says whether that cover is written yet and whether it has run.


Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 27 18 7

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R1
     - The SPI shift logic is released by a two-edge synchronizer on SCK. In
       mode 0 SCK idles low, so rising edges 1 and 2 sample command bits 7
       and 6 while the logic is still in reset. Every command is misframed,
       the first one after ``rst_n`` included.
     - high
     - ``spi_cs_n`` high resets the shift logic directly, and it releases
       while SCK is idle. The specification requires ``spi_cs_n`` high during
       and 200 ns after ``rst_n`` and 50 ns before the first SCK edge, which
       the constraints time as recovery.
     - ``+test=errors`` (back-to-back transactions at 10 MHz, the first
       right after reset, lead time at its minimum), ``+test=resets``
     - passes on the RTL
   * - R2
     - A one-word write flips the request toggle from 0 to 1. If
       ``spi_cs_n`` high also reset the toggle, it would snap back to 0 with
       address and data cleared, and ``clk`` would see a second request that
       writes 0 to address 0, or a torn write when CS rises within about
       30 ns. The ADC capture's soft reset would make a phantom zero frame the
       same way.
     - high
     - Crossing state is reset only by the chip reset. Every toggle crossing
       is reset on both sides together, and the receiver ignores the toggle
       while the sending side is in reset.
     - ``+test=errors`` (odd request counts, CS rising within one ``clk``
       period of the last edge), ``+test=resets`` (ADC capture reset in
       traffic), ``+test=reset_timing`` (a reset in each cycle of a
       crossing)
     - passes on the RTL
   * - R3
     - After the two-flop crossing, frames arrive 31, 32 or 33 ``clk``
       cycles apart. At 50 ppm a 31-cycle gap comes every few hundred
       samples, 50 to 100 times a block, and a schedule that needs 32 cycles
       drops or cuts a sample on all four channels each time.
     - high
     - Each demodulator schedule starts on the frame strobe and ends within
       30 cycles, and the frame is held until it is used. The specification
       states a tolerance of 100 ppm either way.
     - ``+test=errors``, rounds 1 (``adc_clk`` 100 ppm fast) and 2 (100 ppm
       slow), each checking every block that must arrive against the model
       (16 of its 102 payload words)
     - passes on the RTL
   * - R4
     - The host starts BIST while channel 0 writes soft bits and the decoder
       runs. A collar raises ``A_BIST_EN`` next to a functional access, which
       the macro data sheet forbids, March patterns overwrite live buffers,
       and afterwards the decoder decodes patterns that the host reads as a
       payload.
     - high
     - BIST starts only while channels, decoder and ADC capture are held in
       soft reset, else it is refused with a status bit. Collars keep
       ``A_MEN`` and ``A_BIST_MEN`` low for a cycle around each
       ``A_BIST_EN`` change. Flags, queue and slots are cleared at the end,
       and the frame-buffer window reads zero during BIST.
     - ``+test=mbist`` (refused in traffic, then every macro passes, an
       injected fail, traffic resumes), and the same run on the final
       netlist. The collar's guard cycles are also checked in the
       memory BIST unit test.
     - passes on the RTL, and on the synthesized and final netlists in
       sign-off's gate-level simulation
   * - R5
     - The loader is at word 120 of channel 1 when channel 1 is reset. Its
       full flag clears, the load never completes and the decoder hangs. Or
       the block waits third in the queue, the channel finds a new sync word
       and refills the half, and the stale entry loads a mixed block that is
       reported ready.
     - high
     - A channel reset removes its queue entries, clears its flags and aborts
       its load, and the decoder drops the partial block and goes on with the
       next entry.
     - ``+test=errors`` (channel reset in the loader's first, middle and last
       cycles and while the block is queued)
     - passes on the RTL and in the decoder's unit bench
   * - R6
     - With an early stop, a block that converges after iteration 3 ends on a
       column half-iteration that wrote 6-bit extrinsics, not decisions. The
       output pass would pack extrinsic bits as payload (w = 5 - 20 = -15 for
       d = +1), and "no decision changed" has nothing stored to compare with.
     - high
     - No early stop. Decoding always runs eight iterations, and the last
       half-iteration writes decisions.
     - ``+test=workload`` (payloads against the reference model), and the
       decoder unit test on blocks that converge early and blocks that never
       do
     - passes (unit bench, 12 model cases; chip bench)
   * - R7
     - A block on air takes over a million cycles and the four decodes about
       47,000 at one lane, so the decoder is busy about 4% of a run. Averaged
       over the run its current is a twentieth of decoding, and the IR check
       passes while the decoder street would exceed 21.6 mV.
     - high
     - The virus run prints ``virus_start_ns`` and ``virus_end_ns`` around
       the four decodes, and power and IR use that window, which the locked
       limits name.
     - ``+test=virus``, which also checks that the decoder never idles in the
       window, and the IR maps
     - bench run passes; IR 4.72 mV (VDD) and 4.25 mV (VSS) over the window, maps drawn
   * - R8
     - Each side of the die carries a 180 um pad cell, a 70 um bond pad and a
       70 um seal-ring offset. A 2.5 mm die leaves 1.86 mm inside the pads
       for a 1.9 mm core plus its ring.
     - high
     - The die is the core plus 700 um, about 2.65 mm.
     - the floorplan check in CI, and DRC of the first full pass
     - floorplan check passes on the placed chip; whole-run DRC of commit e728c78 (2,972 um die) has 0 counted markers in the main and extra rules
   * - R9
     - The lane's R' store alone is 3,072 flops, 0.2 mm\ :sup:`2` as scan
       flops. About 8,200 flops and 24,000 other cells make 0.78 mm\ :sup:`2`
       before the tree and repair and 0.92 mm\ :sup:`2` after, so a 1.9 mm
       core would be at 55%. A bank row of 1,610 um with 80 um channels and
       end margins would leave no room beside it.
     - medium
     - The core is sized from the flop count (about 1.95 mm) and recomputed
       from the first placed area. Banks in a row are 30 um apart, and
       channels where pins face are 80 um.
     - the utilization script at RTL freeze, and the overflow of the first
       global route
     - 50.3% when routed (utilization script), routed with 0 violations

The review also noted that the BIST logic and an ungated clock trunk would
have taken about a third of the idle allowance. That was not counted as a
fault, but the plan now gates the BIST controller and collars and the SPI
request side. The idle-ratio script covers it; it reads 15.5% on the routed chip, so the
allowance is still missed.


Found since
===========

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 27 18 7

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R10
     - Channel 2 has both buffer halves full and queued when the host resets
       the decoder. If the reset cleared only the queue, both of the
       channel's half-full flags would stay set, every later sync word on
       channel 2 would end as an overflow, and the channel would never
       deliver a block again until it was reset itself. A slot being written
       would also stay in the writing state for good, leaving three slots.
     - high
     - A decoder reset clears the queue and every channel's half-full flags
       together, and returns a slot being written to free.
     - the decoder's unit bench (``decoder_reset_refill``: half 0 of every
       channel full, a decoder reset of minimum length, then three further
       blocks on every channel, each checked against the model), and
       ``+test=resets``
     - passes
   * - R11
     - The idle ratio was to be taken against the power of the virus window.
       At real full load the four decodes take 49,544 of every 1,064,960
       cycles at one lane, so the decoder is active under 5% of the time, while
       in the virus window it is active throughout. For example, if the
       decoder drew as much as the four channels while it runs, the virus
       window would show almost twice the real full-load power, and a chip
       whose true ratio is 24% would pass at 12%.
     - medium
     - The ratio is taken against four channels receiving at 450 kbaud over a
       whole block period of sustained traffic (``+test=workload``). The
       virus window stays for IR drop.
     - the idle-ratio script on the workload run over a whole block period
       and on ``+test=idle``
     - passes: 10.3% on the routed chip with extracted parasitics
   * - R12
     - In capture (``test_mode`` 1, ``scan_en`` 0) every domain runs on
       ``clk``, so a path such as ``held_wdata`` into the register file
       becomes a path within one clock. With the functional mode's crossing
       exceptions (maximum delay, no hold check) it would never be timed for
       hold, and a hold miss between two separately built trees would
       corrupt captured values on the tester.
     - high
     - The shift mode's constraints give ``scan_en`` no case value and apply
       none of the crossing exceptions, so capture paths between domains are
       timed for setup and hold at 25 MHz.
     - sign-off timing in the shift mode
     - passes: shift-mode sign-off timing of the routed chip, hold +0.066 ns at the fast corner
   * - R13
     - Found by the decoder's unit bench. An entry of the block queue that
       was set again kept its own row of the age matrix from its previous
       block. If that half filled again while halves that ended later still
       waited, two entries each counted as older than the other, no entry was
       oldest, and the scheduler fell back to entry 0, decoding one half over
       and over.
     - high
     - An arriving entry rewrites its row as well as its column.
     - the decoder's unit bench (``requeue_order``), which failed before the
       fix
     - passes


Review of the clock trunk
=========================

The planned ``clk`` trunk of release 1.1 changed the clocking section, so that
section, with the power, floorplan and grid sections that bear on it, was
worked through once more against the requirements alone. Figures are from the
kit's Liberty files at the slow (1.08 V, 125 C) and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 27 18 7

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R14
     - Macros clocked 0.5 ns ahead of their registers. An extrinsic bank
       (256x48) holds ``A_DIN`` for 1.06 ns after its clock at the slow
       corner, and sign-off checks hold there too. A register writing into it
       misses hold by about 0.38 ns, and x1 chains shrink the lead to about
       0.24 ns at the fast corner, where the miss is 0.12 ns. About 640
       address and data pins are affected.
     - high
     - The lead is 1.0 ns at the slow corner (about 0.48 ns at the fast one).
       The macros' setup times for address and data are negative, so the
       inputs lose no setup.
     - sign-off hold at both corners in the func and bist modes
     - passes: sign-off slack 57 of 57 in the whole run of d9522c1
   * - R15
     - The BIST port of each macro is timed against its own pin
       ``A_BIST_CLK``, which the plan leaves undriven. Hung behind the macro
       gate it would never be clocked in BIST, and behind the collar gate it
       gets no lead and misses hold by about 0.78 ns at the slow corner. The
       Liberty also has no arc from ``A_BIST_CLK`` to ``A_DOUT``, so BIST read
       data is not timed from that pin.
     - high
     - In 1.1 the clock tree stage hangs each ``A_BIST_CLK`` on a leaf of the
       BIST gate's own tree, and hold repair covers the port's inputs, so
       BIST reads are untimed from ``A_BIST_CLK``. ECO 1 (release 1.2) puts
       ``A_BIST_CLK`` on the ``A_CLK`` net of its macro, whose gate opens for
       functional access or while the collar owns the macro (R23).
     - memory BIST of all 11 macros in the netlist simulations of sign-off,
       sign-off slack in the bist mode, the BIST read path report
       (``make bist-read-paths``) on both layouts
     - fixed in ECO 1: both pins on one net in all 11 macros, slack 57 of 57
       in the ECO's whole run of 652ed64 (``runs/2026-12-27-eco1-mends.rst``)
   * - R16
     - Every input pad of the kit gives a falling edge of 0.208 ns at ``p2c``
       at the slow corner, whatever its load, so the first trunk stop and the
       two test clock mux inputs read over 150 ps there.
     - medium
     - None needed in the layout. The limit applies to register, gate and
       macro clock pins at the typical corner, where the pad gives 0.132 ns.
       The first stop sits by the pad.
     - sign-off clocks item, the trunk stage's slew report
     - open: kit figure
   * - R17
     - Stop spacing does not bound a stop's load. The stop by the pad drives
       400 um of spine and branches up and down, about 191 fF, and an x8
       buffer gives 164 ps into that at the slow corner.
     - medium
     - The trunk stage gives the x16 cell to any stop whose loads stay over
       150 ps at the x8 size.
     - the trunk stage's slew report at the slow corner
     - done: two stops at x16, worst trunk load 0.146 ns
   * - R18
     - Delay chains ahead of ungated flops run in idle. Each gate's enable
       flop sits on the gate's tap, so a shared chain moves ahead of the gate.
       One x1 stage costs about 2 uW at 115.2 MHz, so twenty groups with
       1 ns of chain cost about 0.36 mW in idle.
     - medium
     - Ungated flops are left out of the balance, and their paths into later
       registers get hold buffers on data, which seldom changes. Chains sit
       behind gates alone.
     - idle clock power by part (``make clock-power``), idle ratio
     - done: idle clock power 1.088 mW (1.700 mW in 1.0), idle ratio 9.7%
   * - R19
     - ``scan_en`` opens every gate in shift, so the 11 macros are clocked at
       25 MHz while the collar flops shift, and ``A_BIST_EN`` can change with
       ``A_MEN`` high against the data sheet's rule.
     - low
     - None in 1.1, because the RTL is frozen. ECO 1 holds ``A_MEN`` and
       ``A_BIST_MEN`` low while ``scan_en`` or ``test_mode`` is high (R22).
     - the patched testbench's ``scan_guard`` run on the RTL and both
       netlists, the scan shift check on the ECO's netlist
     - fixed in ECO 1: the scan shift check with the macro guard passes on
       the ECO's netlist and fails on 1.1's (``runs/2026-12-26-eco1.rst``)
   * - R20
     - The energy detector's gate is open on all 32 cycles of a sample
       period, while its registers load once.
     - low
     - None in 1.1, because the RTL is frozen. ECO 1 opens the gate only on
       a restart or on a valid sample of an enabled channel (R24).
     - equivalence of the detector's registers, idle power run, and the
       restart at enable in ``+test=threshold_writes``
     - fixed in ECO 1: the detectors' registers load on the edges of 1.1
       (``make eco-unchanged``), idle cell power 1.624 mW (1.950 mW in 1.1)
       in the run of 652ed64
   * - R21
     - The core, rounded down to 591 rows, gives 52.13% utilization before
       the new trunk's cells.
     - low
     - None. The floorplan stays as in 1.0, and the routed chip is held to
       52% +/- 0.5.
     - utilization check on the routed chip
     - passes: 52.49% on the routed chip of d9522c1


Review of ECO 1
===============

Release 1.2 changes the test and clocking sections for R15, R19 and R20 by an
ECO on the routed chip of 1.1. Before the RTL patch was written, the planned
change was worked through against the requirements and those two sections,
cycle by cycle in shift, capture and BIST, and at the slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 27 18 7

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R22
     - Blocking the enables with ``scan_en`` alone leaves capture open. In
       capture (``test_mode`` 1, ``scan_en`` 0) the collar flops hold shifted
       data, so ``A_MEN`` can be high at the capture edge on which the
       collar's ``macro_bist_en`` flop takes its next state, and ``A_BIST_EN``
       then changes under an enable.
     - medium
     - Each wrapper drives ``A_MEN`` and ``A_BIST_MEN`` low while
       ``scan_en`` or ``test_mode`` is high, so both stay low from shift
       entry through every capture to the end of the test. ``A_BIST_EN``
       changes in shift and capture only under that block, and in the
       application only by the collar's own sequence.
     - the patched testbench's ``scan_guard`` run (random start state,
       shift bursts with capture edges) with the SRAM enable checkers bound to
       every macro (``make eco-scan-guard`` on the RTL,
       ``make eco-scan-guard-netlist`` on both netlists), the scan shift check
       on the ECO's netlist
     - bench written: passes on the patched RTL and its synthesized netlist,
       fails on the RTL and the routed netlist of 1.1 (run record "ECO 1
       bench: scan_guard and the SRAM enable checkers")
   * - R23
     - Moving ``A_BIST_CLK`` onto the ``A_CLK`` net without touching the
       gate's enable stops BIST. The macro gate opens on ``req && !bist_owns``,
       which is low for the whole time a collar owns the macro, so no BIST
       operation would be clocked and every read would compare stale data.
     - high
     - The macro gate opens on functional access or while the collar owns
       the macro. ``bist_owns`` rises a cycle before ``A_BIST_EN``, so the
       gate is already open at the first BIST edge.
     - ``+test=mbist`` on the RTL and in the netlist simulations of sign-off,
       ``make mbist-fault`` on the ECO's netlist
     - passes: ``make mbist-fault`` and the enable checkers' ``mbist`` run on
       the ECO's final netlist, and BIST in the whole run's netlist simulations
       (``runs/2026-12-26-eco1.rst``)
   * - R24
     - Opening the energy gate on ``sample_valid`` alone breaks restart. When
       a channel is enabled again the detector clears on ``restart``, which
       comes in a cycle without a sample, so the average would keep its value
       from before the channel was disabled and the carrier could rise at
       once.
     - medium
     - The gate opens on ``restart``, or on ``sample_valid`` while the channel
       is enabled, and during reset as before. The detector's registers then
       load on exactly the edges on which they loaded in 1.1.
     - equivalence of the patched netlist with the patched RTL, and of the
       detector's next states with 1.1's
     - passes: ``make eco-unchanged`` (``runs/2026-12-26-eco1-unchanged.rst``)
   * - R25
     - The BIST port inputs of 1.1 carry hold buffers sized for the BIST
       gate's leaf, which has no lead. On the macro's own leaf they see the
       1.0 ns lead of R14, so those buffers now only cost setup into the
       BIST port.
     - low
     - None. The port's setup times are negative and its paths had about
       5 ns to spare, so the buffers stay and the ECO reroutes only what it
       changes.
     - sign-off setup and hold in the bist mode at both corners
     - passes: slack 57 of 57 with the bist mode at both corners in the ECO's
       whole run of 652ed64
   * - R26
     - The macro gates still open on ``scan_en``, so in shift the 11 macros
       are clocked at 25 MHz with both enables low. Shift power and drop are
       not analysed in 1.1 or 1.2.
     - low
     - None. With both enables low a clock edge starts no access, so only
       the macros' clock input power remains.
     - none
     - open


Faults of 1.1 mended in 1.2
===========================

Three faults of 1.1's RTL and one constraint weaker than the requirement,
found after 1.1 was laid out. Each is mended in ECO 1 (``doc/eco1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 27 18 7

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R27
     - A block whose carrier is gone at its end is lost. ``demod_sync``
       clears ``in_block`` on the edge that takes decision 4,095, and the
       packer raises ``wr_valid`` for the last word only on the next edge. In
       the cycle between, neither is set, so with no carrier ``receiving``
       falls, the datapath gate closes, the last word is never written and
       ``block_done`` never pulses. A threshold write inside a block and a
       fade-out both show it.
     - high
     - ``receiving`` ends only with no carrier, no sync word found or block
       in progress, no bit strobe on its way to the packer (``framing``) and
       no write pending.
     - ``+test=carrier_loss``
     - bench written: fails on 1.1's RTL, passes on 1.2's
   * - R28
     - ``queue_depth`` reads 7 with eight full halves waiting. The scheduler
       left entry ``current`` out of ``waiting`` in every state but ``IDLE``,
       and in ``DECODE`` and ``WRITE`` that half may already hold a new
       block.
     - low
     - ``current`` is left out only in ``LOAD``.
     - ``+test=queue_depth``
     - bench written: fails on 1.1's RTL, passes on 1.2's
   * - R29
     - ``schedule_overrun`` fires on a legal threshold write. A carrier
       brought by a write restarts the datapath in any cycle, one holding
       ``sample_valid`` included, while ``busy`` is still the value left when
       the gate closed; the restart clears the schedule on that edge.
     - low
     - The assertion leaves out the restart cycle and still catches a strobe
       inside a running schedule.
     - ``+test=threshold_writes``, with assertions on in the bench
     - bench written: fails on 1.1's RTL, passes on 1.2's
   * - R30
     - ``spi_mosi`` and ``spi_cs_n`` were timed from the rising SCK edge, so
       the 40 ns budget left 57 ns where a mode 0 host launching on the
       falling edge leaves 7 ns.
     - medium
     - ``spi_mosi`` is timed from the falling edge (0 to 40 ns) and
       ``spi_cs_n`` from the rising edge (0 to 50 ns, so at least 50 ns
       before the next rising edge at 10 MHz), in func and bist at every
       corner. The MISO flop's recovery from ``spi_cs_n`` is taken one period
       later, since its first falling edge follows the first rising edge.
     - sign-off slack of both levels; the multicycle's host rule by
       assertions in 1.2's SPI host model (``tb/spi_master.sv``)
     - passes: slack 57 of 57 in both levels; ``spi_mosi`` setup +1.572 ns
       at the slow corner on 1.1's layout (``runs/2026-12-27-eco1-mends.rst``)
