===============================
crowberry-rx integration guide
===============================

crowberry-rx is a four-channel GFSK telemetry receiver on one IHP SG13G2 die
with its own 64-pad ring, seal ring and fill. It takes 10-bit I/Q samples of
four channels from a quad ADC front end on the west side, decodes the blocks
with a turbo product decoder, and serves a host over SPI on the east side.
This guide gives what a board or package designer and a test engineer need
from the chip. The registers and the SPI protocol are in the interface
specification (``doc/interface.rst``), and the design itself in the
specification (``doc/specification.rst``).

Each figure names its source.


Hand-off views
==============

``make views`` writes every view from the final layout into
``build/views``, and ``make release-views`` copies the small ones with the
list of checksums into ``views/``. Sign-off holds the committed copies to the
build (``[[rebuilt]]`` in ``signoff/crowberry_rx.toml``).

=============================== ================================================== ====================
File                            Contents                                           In the repository
=============================== ================================================== ====================
``crowberry_rx.gds``            full die with seal ring and fill                   checksum only
``crowberry_rx.lef``            abstract: die size, bond pad pins, blockages       ``views/``
``crowberry_rx_slow.lib``       timing model, 1.08 V, 125 C, functional mode       ``views/``
``crowberry_rx_typ.lib``        timing model, 1.20 V, 25 C                         ``views/``
``crowberry_rx_fast.lib``       timing model, 1.32 V, -40 C                        ``views/``
``crowberry_rx.v``              routed netlist without fill cells                  checksum only
``crowberry_rx_*.spef``         parasitics at the slow, typical and fast corners   checksum only
``crowberry_rx_func.sdc``,      constraints of the three modes, each standing      ``views/``
``_shift.sdc``, ``_bist.sdc``   alone
``crowberry_rx.sha256``         SHA-256 of every file above                        ``views/``
=============================== ================================================== ====================

Release 1.1 is the released chip, and its views in ``views/`` are the ones to
take. Release 1.2, ECO 1 on that chip (``doc/eco1.rst``), is not released
yet. Its views have the same files and names, are written by ``make
eco-views`` into ``build/eco/views`` and copied by ``make eco-release-views``
into ``views/eco1/`` with their checksums, and sign-off holds them to the
ECO's build. Pins, pads, port timing and registers are those of 1.1; the
views differ in the timing figures and in the netlist and layout inside.

The SPEF of the slow and fast corners is the one extraction of the final
layout with its capacitance scaled by 1.12 and 0.88, because the kit's
extraction rules have one nominal model. Resistance is nominal in all three.
The Liberty models describe the functional mode. The test pins have no arcs
in them, because the functional constraints hold ``test_mode``, ``scan_en``
and ``scan_in`` at 0.

The GDS is written without time stamps, so a rebuild of the same layout gives
the same file and the same checksum. The views in ``views/`` are those of
release 1.1's layout (commit 7f63e78, whose layout is that of commit d9522c1),
with the func and bist SDC written from the current constraints, which time
``spi_mosi`` from the falling SCK edge and ``spi_cs_n`` 0 to 50 ns after the
rising edge; release 1.1 shipped both at 0 to 40 ns after the rising edge. The GDS has the SHA-256 9a5651b5...,
netlist 6c5f1f35... and typical SPEF 58f33b07..., as released (the whole
list is ``views/crowberry_rx.sha256``, and the release record,
``runs/2026-12-26-release-1.1.rst``, gives 1.1's). The checksums of
release 1.0's views are listed in its record
(``runs/2026-12-26-release-1.0.rst``).


Pad ring
========

The die has 16 pad sites a side with ``sg13g2_Corner`` cells at the corners
and I/O fillers in the gaps. Seen from the die edge inward, each side holds
the seal ring (0 to 70 um), the 70 x 70 um bond pads (70 to 140 um) and the
pad cells (140 to 320 um). Bond pad positions are the pin shapes of
``views/crowberry_rx.lef``. The order below is that of ``flow/floorplan.tcl``,
west and east from bottom to top, north and south from left to right.

===== ========================================================================================
Side  Pads in order
===== ========================================================================================
west  IOVDD, VSS, adc_data[0] to [4], adc_clk, adc_frame, adc_data[5] to [9], VDD, IOVSS
east  IOVDD, IOVSS, irq, spi_miso, spi_mosi, spi_cs_n, spi_sck, VSS, clk, VDD, rst_n, IOVDD,
      IOVSS, IOVDD, IOVSS, IOVDD
north IOVDD, IOVSS, VDD, VSS, scan_in[0] to [3], scan_en, test_mode, IOVDD, VDD, VSS, IOVSS,
      IOVDD, IOVSS
south IOVDD, IOVSS, VDD, VSS, IOVDD, IOVSS, scan_out[0] to [3], IOVDD, IOVSS, VDD, VSS, IOVDD,
      IOVSS
===== ========================================================================================

Pins
----

Every port is specified for an 8 pF board load (package pin, trace and one
receiver) and an ``sg13g2_buf_4`` as the board's driver
(``constraints/board.sdc``, ``signoff/crowberry_rx.limits.toml``).

================= === ===== ========================== ======== ======================================
Port              Dir Side  Pad cell                   Drive    Use
================= === ===== ========================== ======== ======================================
``clk``           in  east  ``sg13g2_IOPadIn``                  core clock, 115.2 MHz
``rst_n``         in  east  ``sg13g2_IOPadIn``                  chip reset, active low, asynchronous
``spi_sck``       in  east  ``sg13g2_IOPadIn``                  SPI clock, mode 0, up to 10 MHz
``spi_cs_n``      in  east  ``sg13g2_IOPadIn``                  SPI chip select, active low
``spi_mosi``      in  east  ``sg13g2_IOPadIn``                  SPI data in
``spi_miso``      out east  ``sg13g2_IOPadTriOut16mA`` 16 mA    SPI data out, high impedance while
                                                                ``spi_cs_n`` is high
``irq``           out east  ``sg13g2_IOPadOut16mA``    16 mA    level interrupt, active high
``adc_clk``       in  west  ``sg13g2_IOPadIn``                  forwarded ADC clock, 28.8 MHz
``adc_data[9:0]`` in  west  ``sg13g2_IOPadIn``                  ADC word, two's complement
``adc_frame``     in  west  ``sg13g2_IOPadIn``                  high on the I0 word
``scan_in[3:0]``  in  north ``sg13g2_IOPadIn``                  scan chain inputs, tie low in use
``scan_en``       in  north ``sg13g2_IOPadIn``                  scan shift enable, tie low in use
``test_mode``     in  north ``sg13g2_IOPadIn``                  test mode, tie low in use
``scan_out[3:0]`` out south ``sg13g2_IOPadOut16mA``    16 mA    scan chain outputs, follow the last
                                                                flop of their chain in use
================= === ===== ========================== ======== ======================================

Pad cells and drives are those of the interface specification, section
Ports, and the specification, section Pads.


Supplies
========

The core runs from VDD and VSS, and the pad ring from IOVDD and IOVSS. The
pads join their own supply rails by abutment around the ring, and the six VDD
and six VSS pads feed a core ring on TopMetal1 and TopMetal2.

========= ===== ====================== ===================== ==========================================
Net       Pads  Sides (W, E, N, S)     Voltage               Feeds
========= ===== ====================== ===================== ==========================================
VDD       6     1, 1, 2, 2             1.20 V (1.08 to 1.32) core cells and SRAMs (``sg13g2_IOPadVdd``)
VSS       6     1, 1, 2, 2             0 V                   core ground (``sg13g2_IOPadVss``)
IOVDD     12    1, 4, 3, 4             3.3 V (3.0 to 3.6)    pad drivers (``sg13g2_IOPadIOVdd``)
IOVSS     11    1, 3, 3, 4             0 V                   pad ground (``sg13g2_IOPadIOVss``)
========= ===== ====================== ===================== ==========================================

The pad counts are those of the ring order above. The voltage ranges are the
kit corners at which the chip is timed (``flow/scenes.tcl`` and the
``[[corner]]`` entries of ``signoff/crowberry_rx.toml``). The slow corner is
1.08 V and 3.0 V at 125 C, the typical one 1.20 V and 3.3 V at 25 C, and the
fast one 1.32 V and 3.6 V at -40 C.


Clocks
======

=========== ========= =========== ===================================== ===============================
Clock       Pad       Frequency   Source on the board                   Notes
=========== ========= =========== ===================================== ===============================
``clk``     east      115.2 MHz   the board's clock source              four times the ADC word rate
``adc_clk`` west      28.8 MHz    forwarded by the ADC with its data    up to 100 ppm from ``clk`` / 4
``spi_sck`` east      10 MHz max  the host, only inside a transaction   SCK low whenever ``spi_cs_n``
                                                                        changes
=========== ========= =========== ===================================== ===============================

The three clocks are asynchronous to each other. Setup uncertainty is 0.26 ns
on ``clk``, 3% of the period on the others, and hold uncertainty 0.05 ns on
all of them (``constraints/func.sdc``). In test mode ``clk`` replaces both
other clocks inside the chip. Frequencies and the 100 ppm tolerance come from
the specification, section Clocking, and the interface specification, section
Port timing.


Resets
======

================= ============================ ==================================================
Reset             Minimum length               Rule
================= ============================ ==================================================
chip (``rst_n``)  100 ns low                   ``spi_cs_n`` high throughout and for 200 ns after
                                               ``rst_n`` rises, with ``clk`` and ``adc_clk`` running
channel, decoder, 4 cycles of the unit's clock set by the CONTROL register over SPI, which any
ADC capture                                    two SPI writes meet
SPI shift logic   50 ns of ``spi_cs_n`` high   between two transactions
================= ============================ ==================================================

At power-up, hold ``rst_n`` low with ``spi_cs_n`` high until both supplies
are up and ``clk`` and ``adc_clk`` run. Release ``rst_n``, and keep
``spi_cs_n`` high for another 200 ns. The chip reset asserts at once, and
each clock domain leaves it two edges of its own clock after ``rst_n`` rises.
The 100 ns cover two ``adc_clk`` periods (69.4 ns) with margin. The
first SPI transaction may start after the 200 ns. While ``rst_n`` is low,
``irq`` is low, ``spi_miso`` is released and the ADC bus is ignored.

The lengths come from the specification, section Resets, and the interface
specification, section Resets at the ports.


Port timing
===========

Every figure is taken at the pins against the named clock edge, as
``constraints/func.sdc`` and ``constraints/shift.sdc`` state them.

SPI
---

================================================= ========= ========= ==========================
Parameter                                         Min       Max       Reference
================================================= ========= ========= ==========================
SCK period                                        100 ns
SCK high                                          50 ns
SCK low                                           50 ns
``spi_mosi`` change after SCK fall                0 ns      40 ns     each falling SCK edge
``spi_cs_n`` change before the next SCK rise      50 ns               only while SCK is low,
                                                                      timed 0 to 50 ns after
                                                                      the rising edge
``spi_miso`` valid before the next SCK rise       35 ns               launched on the falling
                                                                      edge, so valid 15 ns
                                                                      after it at 10 MHz
``spi_miso`` held after SCK rise                  0 ns                rising SCK edge
``spi_cs_n`` fall to first SCK rise               50 ns
``spi_cs_n`` high between transactions            50 ns
``spi_cs_n`` high after ``rst_n`` rises           200 ns
================================================= ========= ========= ==========================

The 40 ns and 35 ns budgets are the requirement's, and the host rules are
those of the interface specification, section SPI transactions. A mode 0
host changes MOSI after the falling SCK edge, so the constraints time
``spi_mosi`` from that edge. ``spi_cs_n`` is timed from the rising edge, 0 to
50 ns, which holds it at least 50 ns before the next rising edge; the
earliest change is taken at the rising edge, earlier than the host rule
allows. The MISO flop, the only one on the falling edge, takes its reset from
``spi_cs_n``, and its recovery is timed one period later, since its first
falling edge comes after the first rising edge.

ADC bus and asynchronous pins
-----------------------------

============================ ========= ========= ==========================================
Port                         Min       Max       Reference
============================ ========= ========= ==========================================
``adc_data``, ``adc_frame``  2 ns      14 ns     after each rising ``adc_clk`` edge
``rst_n``                                        asynchronous, synchronized inside
``irq``                                          asynchronous to the host, from a flop on
                                                 ``clk``
============================ ========= ========= ==========================================

The words come in the order I0 Q0 I1 Q1 I2 Q2 I3 Q3, one a rising edge, with
``adc_frame`` high on I0 only.


Test
====

In the application ``test_mode``, ``scan_en`` and ``scan_in`` are tied low.
``test_mode`` high makes each reset synchronizer follow the ``rst_n`` pin and
selects ``clk`` for the ADC and SPI domains. ``scan_en`` high shifts. Every
clock gate then passes its clock.

Scan
----

Four chains run from ``scan_in[n]`` (north) to ``scan_out[n]`` (south) and
cover every flop. Shift runs at 25 MHz on ``clk``, with ``scan_in`` changing
up to 10 ns after a rising ``clk`` edge and ``scan_out`` read up to 10 ns
before the next one (``constraints/shift.sdc``). During scan the tester holds
``rst_n`` high, ``spi_cs_n`` low (it resets the SPI shift flops directly) and
``adc_data``, ``adc_frame`` and ``spi_mosi`` steady.

====== ======= ============= ========================================
Chain  Flops   Shift cycles  Note
====== ======= ============= ========================================
0      3,441   3,441
1      3,442   3,441         opens with the falling-edge MISO flop,
                             which adds no shift cycle
2      3,441   3,441
3      3,442   3,442
====== ======= ============= ========================================

The lengths are those of ``build/layout/scan_chains.txt`` of the routed chip
of commit 13a3e96 (the same as at e728c78), where ``tools/scan_shift.sh``
shifted 256 bits through each chain with none wrong. A full load of 3,442
cycles takes 137.7 us at 25 MHz.

Memory BIST
-----------

BIST runs a March C- test at speed on all 11 SRAMs and is driven over SPI in
the functional mode (``test_mode`` low):

1. Write CONTROL (0x0001) = 0x000003F0, which holds the channels, the decoder
   and the ADC capture in reset.
2. Write BIST_CONTROL (0x0007) = 0x00000001.
3. Wait for ``irq`` with IRQ_MASK bit 7 set, or poll BIST_STATUS (0x0008)
   until bit 1 (done) is 1. A run takes 10,254 ``clk`` cycles (89 us) from
   the last rising SCK edge of the BIST_CONTROL write to the rise of ``irq``.
4. Read BIST_STATUS. Bit 3 (fail) 0 is a pass, and bits 26:16 name each
   failed macro. Then write CONTROL to release the units.

A start with any unit out of reset is refused and sets BIST_STATUS bit 2.
Writing 0x00000311 in step 2 makes macro 3 report a fail, which checks the
fail path. After BIST the macros hold test patterns, and the buffer flags,
the decoder queue and every payload slot are cleared. The procedure and
the macro index are those of the interface specification, section Memory
BIST.


Power
=====

The figures below come from the release run of release 1.0, commit dc99fbd
(``runs/2026-12-26-release-1.0.rst``), and from the release run of release
1.1, commit 7f63e78, with its planned clock trunk
(``runs/2026-12-26-release-1.1.rst``). Cell power is taken with the
extracted parasitics of the final layout at the typical corner, in the
functional mode, from the switching activity of the testbench runs named in
the table.

=============================================== ========== ========== =========================================
Figure                                          1.0        1.1        Source
=============================================== ========== ========== =========================================
core cell power at full load (four channels     20.97 mW   20.12 mW   ``make idle-ratio``,
at 450 kbaud, ``test=workload``)                                      ``build/checks/idle_ratio.txt``
core cell power in idle (carrier sense,         2.55 mW    1.95 mW    as above
``test=idle``)
idle over full load (limit 15%)                 12.2%      9.7%       as above
pad power at full load                          0.18 mW    0.18 mW    as above, ``pads (out)`` row
power over the virus window (``test=virus``)    71.4 mW    69.9 mW    sign-off power check, ``report.json``
static drop on VDD (limit 21.6 mV)              4.31 mV    4.24 mV    sign-off ir check
static drop on VSS (limit 21.6 mV)              3.41 mV    3.26 mV    as above
=============================================== ========== ========== =========================================

Power by class (sequential, combinational, clock network) for idle, full
load and the virus window, from ``make power-classes`` on each layout
(``build/checks/power_classes.txt``), in mW:

=============================== ======== ======== ======== ======== ======== ========
Class                           1.0 idle 1.1 idle 1.0 full 1.1 full 1.0      1.1
                                                  load     load     virus    virus
=============================== ======== ======== ======== ======== ======== ========
sequential                      0.728    0.729    12.903   12.903   46.382   46.386
combinational                   0.129    0.135    1.964    1.986    6.928    6.810
clock network                   1.698    1.087    6.102    5.233    15.974   14.578
standard cells in all           2.555    1.950    20.969   20.122   69.284   67.773
macros (11 SRAMs)               0.003    0.003    0.034    0.034    3.064    3.064
pads                            0.132    0.133    0.175    0.176    0.361    0.362
=============================== ======== ======== ======== ======== ======== ========

The clock network holds the 54 clock gates and the clock buffers and muxes
(2,812 in 1.0, 3,047 in 1.1, the delay chains behind the gates among them).
This script's virus figure (72.7 mW in 1.0, 71.2 mW in 1.1, with macros and
pads) comes from the project's simulation of the final netlist; the sign-off
command's figure comes from its own simulation of the final netlist over the
same window.

The virus window runs from the last soft bit of four blocks that end
together to the fourth payload, with SPI reading the frame buffer
throughout, so the decoder, the channels and SPI are all busy in it
(specification, section Power and clock gating).


Known limits of this release
============================

* The chip has not been made or measured. Every figure here comes from
  simulation and static analysis of the layout.
* The 8 pF board load lies above each output pad's Liberty
  ``max_capacitance`` (2.1 and 2.2 pF for the 16 mA pads) but inside its delay
  tables, which reach 15 pF for ``sg13g2_IOPadOut16mA`` and 10 pF for the
  tri-state pad (``signoff/crowberry_rx.toml``, output pads). The 10 pF of
  the tri-state pad count at the pad pin, where the bond pad adds about
  0.25 pF (10.25 pF seen at 10 pF of board load in the sign-off run of
  commit e728c78), so the board load on ``spi_miso`` must stay below about
  9.7 pF.
* The payload latency bound (80,000 cycles over the decoder lanes) holds only
  while the host keeps a payload slot free. With all four slots ready the
  decoder waits and sets IRQ_STATUS bit 5.
* The Liberty models describe the functional mode only, and the slow and fast
  SPEF scale one nominal extraction (see Hand-off views).
* In test mode the ADC capture's gated registers take their clock and their
  reset from ``clk`` through muxes, so event-driven simulators may race
  there. The functional mode is not affected.
* The release run covers the kit's main DRC rules. The extra rules ran
  beside it on the same GDS (``runs/2026-12-26-release-1.0.rst``,
  ``runs/2026-12-26-release-1.1.rst``).
