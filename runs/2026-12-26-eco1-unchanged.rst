ECO 1 against the RTL of 1.1
============================

``make eco-equivalence`` proves the ECO's final netlist equal to the patched
RTL. That run says nothing about whether the ECO left the rest of the chip as
1.1 had it. The plain equivalence check of the same netlist against the RTL of
1.1 finds differences at exactly the 48 endpoints of the ECO's plan and leaves the
other points undecided, so it proves nothing about them either.

``make eco-unchanged`` closes that gap. It takes the endpoints from the plan
(``build/eco/layout/plan.json``) and cuts the 44 macro pins and macro gate
enables among them in both designs. Each cut pin is driven from a new top-level
input of its own (``cut_<instance>_<pin>``), the same in both, so those points
are equal by construction and everything else has to match 1.1. The four
energy gates stay connected, because the review of ECO 1 (R24) has the
detector's registers load on exactly the edges on which they loaded in 1.1. The registers that each
energy gate clocks in the reference (``u_core.u_demod_N.u_energy.average``, 14
bits each) are brought out to 56 new outputs in both designs. Every value that
they take is then compared, so a load on an edge that 1.1 did not load on, or a
missed one, shows up as a difference. The target fails if an endpoint of the
plan or an observed register is missing from either design, and on any
result but a proof of equality.

Changed points
--------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Points
     - Treatment
   * - ``u_core.u_buffer_N.u_sram`` (N = 0 to 3)
     - ``u_macro`` pins ``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_CLK``,
       ``u_macro_gate.u_cell`` pin ``GATE``
     - cut, 16 points
   * - ``u_core.u_decoder.g_bank[B].u_R`` (B = 0, 1 and R = a, b, c)
     - the same four points
     - cut, 24 points
   * - ``u_core.u_frame_buffer.u_sram``
     - the same four points
     - cut, 4 points
   * - ``u_core.u_demod_N`` (N = 0 to 3)
     - ``u_energy_gate.u_cell`` pin ``GATE``
     - kept, with the registers it clocks observed

The target writes the exact list to ``build/eco/unchanged/endpoints.txt``
(44 lines ``cut``, 4 ``kept``, 56 ``observed``).

Runs
----

All runs were ``make THREADS=6 eco-unchanged`` on one ECO build (final netlist
sha256 ``9e15abb37381ab50...``, plan ``26508a1ab989b969...``). The bad inputs
are edited copies of the plan or the netlist, given to the same target, with
the time budget of 900 s or, where the table says so, 600 s.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
     - Checker time
   * - the ECO's netlist and plan
     - equal (exit 0), ``equivalence: PASS``
     - 206 s
   * - frame buffer ``A_BIST_CLK`` left out of the plan
     - differs (exit 1) at ``u_core.u_frame_buffer.u_sram.u_macro.A_BIST_CLK``
     - 37 s
   * - channel 0's energy gate held open (``GATE`` tied high in the netlist)
     - differs (exit 1) at ``observe_u_core_u_demod_0_u_energy_average_3``
     - 41 s
   * - frame buffer macro gate ``GATE`` left out of the plan
     - no answer (exit 2), so FAIL
     - 715 s
   * - frame buffer ``A_MEN`` left out of the plan
     - no answer (exit 2), so FAIL, and the diagnosis names that pin
     - 529 s of a 600 s budget
   * - frame buffer ``A_BIST_MEN`` left out of the plan
     - no answer (exit 2), so FAIL, and the diagnosis names that pin
     - 529 s of a 600 s budget
   * - one plan endpoint renamed (``u_buffer_9``)
     - refused before the proof, with both designs named as lacking it
     - none
   * - an observed register's output renamed in the netlist (script alone)
     - refused, with the netlist named as lacking ``u_core.u_demod_2.u_energy.average[5]``
     - none

The pass took 3 min 31 s with the reference, and its proof certificate was
accepted by the checker's separate proof check. A second run of the committed
target gave the same result in 168 s (2 min 53 s in all), on a machine shared
with other jobs.

A left-out cut whose difference shows within a few cycles is found at once.
The patched ``A_MEN`` and ``A_BIST_MEN`` differ from 1.1's only while the core
side of the ``scan_en`` or ``test_mode`` pad is high, and the macro gate's
enable only while the BIST collar owns the macro. The checker found neither a
run that reaches those cases nor a proof within its budget, so those inputs
end as "no answer", which fails the target as well.

The energy gates were also tried with the clock gates read as enables of
their flip-flops. That job passed in 175 s, and caught the held-open gate in
33 s, but it lets glitches on gated clocks go unchecked. Reading the gates as
cells passes without that, so the target does not use it. A first version
without the observation outputs passed as well (158 s, gates read as
enables). The detector's average only reaches the carrier, and it is cleared
on every restart, so without the outputs a load while the channel is off
could pass unseen. The outputs make the pass speak for the registers
themselves.

What the pass assumes
---------------------

The pass holds in the functional mode. ``scan_en`` and ``test_mode`` are held
at 0 at the ports. Pads are compared at their pins, so that constant stops at
the pad. As in ``make equivalence``, the netlist copy therefore ties the scan
enable low at the 13,766 scan flops that the ``scan_en`` pad reaches and ties
the scan output pads low, and the bond pads, which have no model, are removed.
Registers are free (mode replace), so each power-up of the netlist has to act
as some power-up of the RTL. Glitches on clocks and resets and the clock domain
crossings are not looked for, since the control rule is off. The checker
reports 35 instances of the reference and 303 of the netlist dropped and 12
netlist cells that only load a net let off, the same counts as in ``make
eco-equivalence``. The synthesis stages are left out as
hints because the cut designs have ports that they lack.

The cut points themselves are not checked here. Their new functions are those
of the patched RTL, which ``make eco-equivalence`` proves on the same netlist.
