ECO 1 with the mends of 1.1's faults and the SPI budgets
========================================================

Release 1.2 now also mends three faults of 1.1's RTL (design review R27 to
R29) and times the SPI inputs from the falling SCK edge (R30). The mends go
into ECO 1 on the routed chip of 1.1, as ``eco/mends.patch`` and
``eco/mends-tb.patch`` (``doc/eco1.rst``). This record gives the SPI timing of
1.1's layout under the corrected constraints, how the ECO's plan came to
pass its formal checks, and the whole run of both levels.

SPI timing on 1.1's layout
--------------------------

``constraints/func.sdc`` (which ``bist.sdc`` sources) now sets ``spi_mosi``
against the falling ``spi_sck`` edge, 0 to 40 ns, and ``spi_cs_n`` at the
falling edge, 0 ns both ways. The layout of 1.1 is frozen and is rebuilt from
the constraints it was built with, kept as ``constraints/frozen/func.sdc``: a
build of the base with the corrected file in its route stage gave a different
DEF (a91b1ca4... against 4da4ac58...), and with the frozen copy it gives 1.1's
DEF and GDS (4da4ac58..., 9a5651b5...). ``signoff run
signoff/crowberry_rx.toml --only slack,electrical -j 4`` on that build of
commit 43b6e6e: slack 57 of 57, electrical 28 of 28, setup +0.620 ns, hold
+0.067 ns (1.1's release run: +0.079 ns). The SPI paths, worst per mode and
corner, the same in func and bist:

==========  ====================================  ======================================
Corner      ``spi_mosi`` setup, to                ``spi_cs_n`` removal, into
            ``u_spi.word_address[15]``            ``u_spi.miso_q`` (falling-edge flop)
==========  ====================================  ======================================
slow        +1.572 ns                             +0.179 ns
typical     +3.649 ns                             +0.101 ns
fast        +4.810 ns                             +0.067 ns
==========  ====================================  ======================================

The removal check is the new worst hold of the chip: ``spi_cs_n`` may change
at the falling edge that clocks the MISO flop, and its release of the shift
side's reset reaches that flop 1.35 ns after the edge, against 1.30 ns of
clock latency at the fast corner, and meets removal by 0.067 ns.

The sign-off command's sdc check holds every SPI input to a minimum input
delay of 0 ns or less and a maximum of 40 ns or more. ``spi_cs_n`` at the
falling edge, 0 ns both ways, failed it (early sign-off of the
placed DEF in a CI rehearsal of 775b5b1); at 0 to 40 ns after the falling edge the path from
``spi_cs_n`` to the MISO pad's enable missed its 35 ns output budget by 37 ns
in the ECO's repair stage. The constraint now takes ``spi_cs_n`` 0 to 50 ns
after the rising edge, which is the host rule's latest change (at least 50 ns
before the next rising edge), with the earliest change at the rising edge.
The MISO flop, the only falling-edge flop, takes its reset from
``spi_cs_n``; its first falling edge after chip select falls comes after the
first rising edge, so its recovery is taken one period later (multicycle
setup 2, hold 1). Early sign-off of the placed DEF: sdc 34 of 34, exceptions
2 of 2. ``signoff run signoff/crowberry_rx.toml --only slack -j 4`` on 1.1's
layout with these constraints (commit 4eab886): 57 of 57, setup +0.620 ns,
hold +0.079 ns, as in 1.1's release run. The ``spi_mosi`` paths, worst per
corner and the same in func and bist: setup +1.572 ns at the slow corner,
+3.649 ns at the typical and +4.810 ns at the fast one, into
``u_spi.word_address[15]``. No ``spi_cs_n`` path is among the 20 worst of any
group in either mode.

The ECO's plan
--------------

With ``mends.patch`` the plan of the first ECO stages (simulated words alone)
found 52 changed endpoints, the 48 of ECO 1 and the four ``receiving``
registers, and none for ``queue_depth``: its bits reach ``bus_rdata``
only at the STATUS address, which 4,096 random patterns of a 16-bit address
do not meet. Three changes followed, each judged by a formal check:

1. ``make eco-changed`` compares the synthesized netlists before and after
   the patches with registers paired by name, in one sweep over the compare
   points (4 s). It lists 56 points: the 52 and ``bus_rdata`` bits 9 to 12.
   The plan takes its list as well as the words.
2. ``make eco-paired`` compares the ECO's final netlist with the patched
   synthesized netlist in the same way. On the first plan with the list it
   failed on five points (``bus_rdata`` 9 to 12 and ``A_BIST_MEN`` of bank 1
   A): gates of 1.1 reused because their words matched differed from the new
   logic at channel page addresses (0x0011) and in one collar state. Reuse
   was then barred for words with few ones or zeros and for the two groups;
   copying the register read path whole (248 gates) missed setup by 2.6 ns
   in the repair stage's extraction, so only the collar is copied whole
   (``eco/exact.txt``).
3. Half the patterns now hold every multi-bit register at a value below 32
   or with its upper bits all 1, named combinational cells (pads, the reset
   and clock multiplexers) are simulated from their inputs, and the
   witnesses of ``make eco-changed`` set the first patterns. One more
   witness, from a failure of ``make eco-paired`` on ``bus_rdata[11]``, is
   kept in ``eco/witnesses.json``. The plan then has 56 endpoints, 216 new
   gates and 209 reused nets, and ``make eco-paired`` passes.

Repair on that plan met two tool limits. Its second round, a limit repair on
macro output pins that no buffer mends, stopped the router with an internal
error (``LPN-0009``, index out of bounds), so the stage runs one round. With
the route stage's 0.15 ns setup margin the stage's extraction read +0.233 ns
and sign-off -0.072 ns, on a path of 1.1 from ``bus_addr[13]`` to
``bus_rdata[14]`` whose address decode net the new gates load (a
``nand4_1`` at 73 fF, 1.33 ns slew); with 0.45 ns sign-off's slack check
passed 57 of 57 (setup +0.464 ns, hold +0.082 ns, commit df7f13d).

Whole run of both levels (4eab886)
----------------------------------

``make THREADS=8 signoff SIGNOFF_FLAGS="--record -j 5"
ECO_SIGNOFF_FLAGS="--record -j 5"`` on the working build of commit 4eab886
(every stage rebuilt by ``make`` from that commit's files; the base's DEF
4da4ac58... and GDS 9a5651b5... as in 1.1), with an empty ``HOME``. The
ECO's own checks (``make eco-own-checks``) and then the base's were started
by hand beside the ECO's sign-off, on the same build, once the base's
sign-off had ended.

=====================  ========================================================
Level                  Result
=====================  ========================================================
crowberry_rx (1.1)     SIGNOFF PASS, 31 passed (frozen, levels N/A, record wrote
                       19 figures to ``runs/signoff.csv``). Setup +0.620 ns,
                       hold +0.079 ns, clock-pin slew 95.3 ps, port skew 0.803
                       ns, virus power 69.85 mW, IR 4.24 mV (VDD), DRC 0, LVS 26 of
                       26, gatesim 16 of 16, mutants 27/30 and 16/20
crowberry_rx-eco1      not ended when this record was written: 27 checks passed
(1.2)                  (rebuilt, lock, design, size, structure, crossings,
                       placement, antenna, equiv, grid, bench 17 of 17, frozen
                       6 of 6, parasitics, electrical, slack 57 of 57,
                       coverage, corners, exceptions, clocks, sdc,
                       constrained, rtl, drc, routing, lvs, power, ir, macros),
                       none failed; mutants, gatesim, goals, faults and record
                       still running. Its mutants run the 12-run bench, 150 s
                       of processor time against the base's 77 s
base own checks        utilization, signal layers, TopMetal2 spacing and idle
                       ratio passed; the rest were still running when this
                       record was written
ECO own checks         all passed (utilization 52.54% beside 52.49% at
                       freeze, idle ratio 8.2%, scan shift with the guard,
                       eco-paired, eco-equivalence, eco-unchanged, the enable
                       checkers on the RTL and both netlists, BIST read paths)
=====================  ========================================================

Figures of the ECO's level read from its finished checks' reports: worst
setup +0.337 ns (slow corner, func and bist, ``u_scheduler.current[2]`` to
``bus_rdata[11]``, a copied STATUS read path), worst hold +0.082 ns (fast
corner, the removal of ``spi_cs_n`` into the MISO flop), virus power 69.60 mW
(the sum of its instance table), ``spi_mosi`` setup +1.577 ns at the slow
corner, +3.652 ns at the typical and +4.811 ns at the fast one, IR 4.22 mV on
VDD and 3.24 mV on VSS, idle
cell power 1.624 mW and full-load cell power 19.831 mW
(``scripts/idle_ratio.py`` in the own checks).

The exceptions check names the new multicycle as needing the project's
proof or assertion. The assertions of the host rule went into 1.2's SPI host
model after this run (0594f1d), so this run's bench did not hold them; a
``resets`` run passes with them, and with a 20 ns half period the first-fall
assertion fails.

``.ci/run`` on a clean clone of e79798b passed 7 of 7 steps in 1,100 s. The
1.2 bench with the host-rule assertions (``tb/run.sh`` on the patched copy of
0594f1d) passed all 12 runs.

Whole run on a clean clone (652ed64)
------------------------------------

``make THREADS=8 signoff SIGNOFF_FLAGS="--record -j 5"
ECO_SIGNOFF_FLAGS="--record -j 10"`` on a clean clone of commit 652ed64 with
an empty ``build``. It rebuilt both levels from synthesis in 16 minutes (the
base's DEF 4da4ac58... and GDS 9a5651b5... as in 1.1; the ECO's DEF
f8d545a9... and GDS be7c974c..., as on the working build of 4eab886), ran
both sign-offs side by side and then every own check on both layouts, and
exited 0 after 2 hours 22 minutes.

=====================  ========================================================
Level                  Result
=====================  ========================================================
crowberry_rx (1.1)     SIGNOFF PASS, 31 passed (frozen, levels, record N/A;
                       record wrote 19 figures, equal to those of 4eab886).
                       Setup +0.620 ns, hold +0.079 ns, virus power 69.85 mW,
                       IR 4.24 / 3.26 mV, gatesim 16 of 16, mutants 27/30 and
                       16/20, bench 84 s of processor time
crowberry_rx-eco1      SIGNOFF PASS, 32 passed (levels, record N/A; record
(1.2)                  wrote 19 figures). Setup +0.337 ns, hold +0.082 ns,
                       clock-pin slew 95.6 ps, port skew 0.766 ns, virus power
                       69.60 mW, IR 4.22 / 3.24 mV, DRC 0, LVS 26 of 26, frozen
                       6 of 6, bench 17 of 17 (167 s of processor time),
                       gatesim 24 of 24, mutants 27/30 and 16/20 (5,434 s),
                       faults 4 of 4, goals 2 of 2
base own checks        all passed (utilization 52.49%, idle ratio 9.7%, idle
                       cell power 1.950 mW, scan shift, four-state, IR maps and
                       spots, power classes, signal layers, TopMetal2 spacing)
ECO own checks         all passed (utilization 52.54% beside 52.49% at
                       freeze, idle ratio 8.2%, idle cell power 1.624 mW, full
                       load 19.831 mW, scan shift with the guard, eco-paired,
                       eco-equivalence, eco-unchanged, the enable checkers on
                       the RTL and both netlists, BIST read paths as in the
                       table of ``doc/eco1.rst``)
=====================  ========================================================

The ECO level's record differs from that of b21167e where the mends moved
it: setup +0.337 ns against +0.620 ns (the copied STATUS read path from
``u_scheduler.current[2]`` to ``bus_rdata[11]``), 25 exceptions and 3
multicycles with the corrected SPI constraints, and 67,631 synthesized cells
against 67,234.

A mutant that survived
----------------------

Seven mutants of the ECO level's draw survived. Six are survivors of the
base level's draw too, the same change in the same logic
(``runs/2026-12-25-mutant-survivors.rst``); the base's seventh, an inverted
bit of the decoder loader's ``word``, was proved equivalent in the ECO's
draw. The ECO's seventh is new in 1.2's RTL:
``'!energy_on_d' stuck at 0, in the logic of u_core.u_demod_0.energy_restart``,
so that an enable no longer restarts the energy detector. A disabled
channel's detector keeps its average, since its gate is closed, so the
mutant shows only when a channel is enabled again on a weaker input than it
had when it was disabled, which no bench run did.

Commit e2e2eb9 ended ``+test=threshold_writes`` with that case on channel 2.
It failed on a copy of the patched RTL with ``energy_restart`` held at 0 in
the module, so in all four channels, and passed on the RTL. Sign-off of the
ECO level alone with ``--record -j 14`` on the same build at e2e2eb9 gave
SIGNOFF PASS (32 checks, the same figures, 62 minutes), but listed the
mutant as a survivor again: sign-off mutates one instance, here channel 0's,
and the run only looked at channel 2.

Commit 923a7e9 disables and enables all four channels. Each is held in
reset while its threshold is set to 4, enabled on a steady input until it
has carrier, disabled, and enabled again on a silent input. CH_STATUS of
each must then read no carrier and keep its frequency and block count. With
``energy_restart`` held at 0 in channel 0 alone (a copy of ``channel_demod``
for ``u_demod_0``; ``tb/run.sh threshold_writes``)::

    ERROR at 8050054.0 ns: threshold_writes: CH_STATUS[0] enabled on silence is 0x00000003, expected 0xfcb70000
    ERROR at 8110724.0 ns: threshold_writes: CH_STATUS[0] later on silence is 0xfc000000, expected 0xfcb70000

With the mutation in every channel all four fail the same way, and on the
RTL the run passes in 936,662 cycles (5 s of processor time). The sign-off
command draws its mutants from the RTL, which neither commit changes, so the
same mutant is drawn again.

ECO level at 923a7e9
--------------------

``signoff run signoff/crowberry_rx_eco1.toml --record -j 14`` on the build of
the clean clone, brought to 923a7e9 (``make eco-src`` remade the patched copy;
synthesis and every layout stage found their inputs unchanged, and the ECO's
DEF is still f8d545a9...). It took 63 minutes::

    PASS  bench        17 of 17 items passed
    PASS  mutants      2 of 2 items passed, 3358 s
    PASS  gatesim      24 of 24 items passed, 3716 s
    PASS  faults       4 of 4 items passed, 43 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS crowberry_rx-eco1: 32 passed; not applicable: levels, record

Mutant 92 now fails ``+test=threshold_writes`` (``CH_STATUS[0] enabled on
silence is 0x00000003``), so the control figure is 17 of 20 (85%) and the
overall 27 of 30 (90%), with the six survivors of the base named above. The
other figures and the 19 recorded rows equal those of 652ed64's run: setup
+0.337 ns, hold +0.082 ns, virus power 69.60 mW, IR 4.22 mV. The bench took
120 s of processor time here.

Not run for 923a7e9: the base level's sign-off, whose inputs the two commits
leave unchanged (they change only ``eco/mends-tb.patch`` and documents), and
the own checks, which ran on the build of 652ed64. The bench change reaches
only ``+test=threshold_writes``, which no own check runs.

``.ci/run`` on a clean clone of 66a680a with an empty ``HOME`` passed 7 of 7
steps in 661 s.
