ECO 1 bench: scan_guard and the SRAM enable checkers
=====================================================

The patch of ECO 1 holds each macro's ``A_MEN`` and ``A_BIST_MEN`` low while
``scan_en`` or ``test_mode`` is high (R19, R22). Its bench hunks add the run
``+test=scan_guard`` and a checker, ``tb/sram_enable_checker.sv``, bound by
module name to the four SRAM kinds, so that it sits at all 11 macros in the RTL
and in flat netlists alike. The checker samples the pins on every falling edge
of ``clk`` and reports two faults: an enable high while the bench's
``scan_en`` is high, and an ``A_BIST_EN`` change with either enable high on
the sample before or after it. The second rule starts once a chip reset has
been seen, because ``A_BIST_EN`` is random before that.

The run starts from a random state with ``rst_n`` high and goes into shift at
once. It shifts random data for four bursts, each ended by a single capture
edge, leaves through the pin reset in test mode and a chip reset, and checks
the register defaults. It then enters shift again during a BIST run of all
macros and once more from carrier sense with the ADC bus running. At the end
it checks the registers, a register write, and a clean BIST run. In the RTL
there are no chains, so the flops run on ``clk`` with every gate open; in the
routed netlist the chains load the random data.

Checkers outside the sign-off bench
-----------------------------------

With the checker among the bench files, all nine runs passed in sign-off's
bench check, but its design check refused the bench::

    fail bench/inside: 4 places where the bench reaches inside the design:
    build/eco/src/tb/sram_enable_checker.sv:54 bind RM_IHPSG13_1P_512x64_c2_bm_bist, ...

Sign-off's benches must stay outside the design, so the checker is now built
only by ``tools/scan_guard.sh`` (``make eco-scan-guard`` on the patched RTL,
``make eco-scan-guard-netlist`` on a netlist). It runs ``scan_guard`` and
``mbist`` in the four-state simulator, from X and from three random two-state
starts of the chip, with ``+sram_checkers=11``, under which the bench also
requires every checker to have sampled every shift cycle and seen at least two
``A_BIST_EN`` changes each. The ``scan_guard`` run stays in the sign-off bench,
where it checks what the ports show after each exit from shift.

Results
-------

==============================================  ====================  =========
Design under the patched bench                  Check                 Result
==============================================  ====================  =========
patched RTL, sign-off bench (9 runs)            ``--only lock,        pass,
                                                design,bench``        107 s
patched RTL, 2 runs from 4 starts               ``make                pass,
                                                eco-scan-guard``      37 s
patched RTL, synthesized (``build/eco/synth``)  netlist check from X  pass, 9 s
patched RTL, synthesized                        ``scan_guard`` from   pass,
                                                random start 1        394 s
1.1 RTL                                         ``make                fail
                                                eco-scan-guard``
1.1 routed netlist (``build/final``)            netlist check from X  fail
==============================================  ====================  =========

On the patched RTL the checkers took 27,533 samples in 2,503 shift cycles
(11 a cycle) and saw 44 ``A_BIST_EN`` changes. On the routed netlist of 1.1
the ``scan_guard`` run reported 13,645 violations in 54,360 cycles, among them
``A_MEN x`` from the shifted X state, 6,756 with an enable at 1, and
``A_BIST_EN`` moving under ``A_BIST_MEN``::

    SRAM crowberry_rx_tb.dut.u_core.u_buffer_1.u_sram.u_macro.u_enable_check: A_MEN 0, A_BIST_MEN 1 while scan_en is high
    SRAM crowberry_rx_tb.dut.u_core.u_buffer_2.u_sram.u_macro.u_enable_check: A_BIST_EN 1 to 0 with an enable high (before 1, A_MEN 0, A_BIST_MEN 1 after)

Both checker rules are listed as faults in ``signoff/crowberry_rx_eco1.toml``,
and sign-off's faults check passed on both (72 s): the 1.1 RTL copied over
the patched one (``enables_open_in_scan``), and a collar that raises
``A_BIST_MEN`` together with ``A_BIST_EN``
(``tests/faults/collar_enable_at_bist_en.patch``)::

    pass enables_open_in_scan: the command exited with 2 and printed 'while scan_en is high'
    pass collar_enable_at_bist_en: the command exited with 2 and printed 'with an enable high'

Sign-off on the patched copy
----------------------------

``signoff run signoff/crowberry_rx_eco1.toml --only mutants,coverage`` on the
patched copy passed in 2,522 s on four cores, so CI leaves both out for the ECO:

==========  ==================================================
Check       Result
==========  ==================================================
coverage    lines 100% (1,707), branches 99.862% (725 of 726)
mutants     27 of 30 caught, control 15 of 20 (8 survivors)
==========  ==================================================

``make eco-function`` (lock, design and bench of the ECO's configuration, then
``make eco-scan-guard``) passed in 151 s on a fresh clone. Added to the 996 s
of the last full CI run, that gives about 1,150 s.

Not run
-------

The ECO has no routed netlist yet, so sign-off's gate simulations and the
checker on the ECO's routed netlist, with real chains, are still to run. The
random two-state starts take about six minutes a run on a netlist, so the
netlists ran from X, and the synthesized one once from a random start.
