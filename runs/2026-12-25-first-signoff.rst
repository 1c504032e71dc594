First sign-off of the routed chip
=================================

This run judged the layout that ``make final gds views`` built from commit
9001dfd (pads on the chip's supply nets before abutment, every scan chain
ending on a flop with a reset, the ADC capture soft reset leaving a flop),
with ``signoff run signoff/crowberry_rx.toml --only
logic,timing,layout,decks,project`` and the constraints and configuration of
commit 11171c0. The function group (bench, coverage, mutants, gatesim) ran
apart; the bench passes and the mutants are in their own record below.

=============  ========  ====================================================
Check          Result    Figure or first item
=============  ========  ====================================================
lock, size     pass
placement      pass      utilization 50.3% (own script)
structure      pass
antenna        pass
grid           pass      VDD and VSS fed over their six pads each
equiv, rtl     pass      equiv compared with scan_en and test_mode at 0
parasitics     pass
corners        pass
sdc            pass      34 of 34
exceptions     pass
constrained    pass      26 of 26
clocks         pass      clock-pin slew 145.4 ps at typical (at most 150)
power          pass      70.8 mW over the virus window, 66.9 of it cells
ir             pass      VDD 4.72 mV, VSS 4.25 mV (limit 21.6 mV)
slack          fail      scan_out -3.19 ns in func and bist; register paths
                         met, setup +1.602 ns (func, slow), hold +0.084 ns
                         (shift, fast)
electrical     fail      spi_miso pad 10.25 pF (at most 10); five macro
                         clock buffers 2.588 ns slew (at most 2.507); BIST
                         clock gate 409 fF (at most 300)
crossings      fail      the reset reaches 8,077 clock-gate enables
macros         error     no Liberty for the bond pad (a view was added after
                         this run)
routing        fail      29 signal nets on TopMetal2, all bond pad metal
drc, lvs       not run   the run was stopped for the landing
=============  ========  ====================================================

Two faults of the first routed database were found here and fixed before
this run. With the pads' supply pins joined by abutment before the global
connections, the abutment named its own ring nets, and sign-off found VDD
and VSS with no feed::

    fail fed/VDD: has no block pin (define_pdn_grid -pins) and no power.sources

With the global connections first, VDD and VSS are fed at their pads and the
grid check passes. The four-state check found ``scan_out[2]`` and
``scan_out[3]`` unknown after reset, because two chains ended on flops
without a reset (4,004 of 5,763 samples unknown); the chains now end on reset
flops and the check reads 0 unknown.

The scan outputs' miss is the 4 mA pad into 10 pF (about 8.6 ns alone against
the 8.68 ns bound), as irq's was before it got the 16 mA pad. The reset in the
gate enables was added so that no gated register keeps a power-up value in
simulation; a reset flag flop per gate gives the same behaviour without the
reset net reaching a gate. Both are the next RTL changes. The IR maps of both
rails over the virus window are in ``doc/images/ir_vdd_before_hot_spots.png``
and ``ir_vss_before_hot_spots.png``; the worst drop sits in the decoder street.

Own checks on the same layout: utilization 50.3%, signal wiring on Metal1 to
Metal5 only, TopMetal2 spacing 0 violations, four-state 0 unknown, scan shift
through all four chains 0 wrong bits, and the idle ratio 15.5% against 15%
(idle 3.30 mW, full load 21.37 mW of cell power over one block period of the
workload run, with extracted parasitics), which is open.

Mutants
-------

The first mutation run (commit 66ef895) caught 15 of 30 and 13 of 20. Flipped
code bits in every codeword block, W1C and BIST-clear checks and frequency
estimate checks took it to 21 of 30 and 14 of 20 (commit 464135a); the
control draw then passes. The random full-scale block, checked bit for bit
against the model, moved to channel 0 after this run so that it also reaches
the packer's soft-shift survivor there. Still surviving: a SISO unit's
unreset sign register, channel 0's and 3's CORDIC and timing precision, a
reset synchronizer's first stage held at 1, the BIST start pulse, and a read
register gate held open, which are power-only or need directed tests.
