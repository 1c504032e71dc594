Survivors of the mutation check
===============================

``signoff run signoff/crowberry_rx.toml --only mutants -j 3`` on commit
2716c01 caught 27 of 30 mutants over all modules and 15 of 20 in control
logic, in 2,707 s. The survivors are the eight of the whole run
(``2026-12-25-whole-signoff.rst``), with the same numbers. The check did
not settle the frame-buffer read gate (101) as equivalent in this run
either, with three jobs and other sign-off runs on the machine::

    PASS  mutants      2 of 2 items passed, 2707 s
    all      90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
    control  75 % (at least 70), 15 of 20 caught (3 others proved equivalent)

Each change below is the one that ``mutants/mutants.csv`` gives. We put each
into a copy of the RTL and compared it with the RTL: by the unit benches,
with every write traced, and by proof where the unit is small.

======  ===============================================  ==============  ========================================
Number  Change                                           Verdict         Evidence
======  ===============================================  ==============  ========================================
1       lane 0, unit 3: ``sign_q`` never reset           equivalent      argument, decoder traces
6       channel 3: ``enable_q`` stuck at 1 in            not equivalent  caught by the demodulator unit bench
        ``datapath_on``                                                  (``disable_mid_block``), not by the chip
29      bank C0: ``access && !we`` stuck at 1 in         equivalent      argument, decoder traces
        ``func_read_pending``
93      output pass: ``row`` never reset                 equivalent      proof of the output pass, decoder traces
95      ``busy_cycles[31]`` stuck at 0 into the adder    not equivalent  needs 2\ :sup:`31` busy cycles
97      loader: ``word[8]`` inverted while not reading   equivalent      proof of the loader, decoder traces
101     frame buffer: read gate enable stuck at 1        equivalent      argument, host bench traces
108     lane 0: ``step == 5'd16`` inverted in            equivalent      argument, decoder traces
        ``snapshot``
======  ===============================================  ==============  ========================================

The traces and proofs are ``make survivors`` (``tests/survivors/run.sh``).
The decoder unit bench runs all seven tests at one and two lanes from a
random start state, and every lane write, C-bank load write and frame-buffer
write is traced (1,038,739 in all: 993,737 lane writes, 32,762 load writes
and 12,240 payload words). The host unit bench traces every frame-buffer
read (250 from a zero start, 251 from a random one). The script changes
every copy of a unit (all eight SISO units of both lanes, both C banks),
not only the drawn one. A trace equal to the RTL's is evidence, not proof.
Two controls show that the comparison sees a real change: a SISO decision
without its flip, and inverted frame-buffer read data, both differ.

Equivalent survivors
--------------------

**1 and 108, registers on the SISO output side.** ``sign_q`` loads the late sign in
every decoder clock, and the late sign is held at 0 in reset while the
decoder's root gate is open (``clock_enable || !rst_n``), so the unreset
register is 0 from the first clock of any reset. What it feeds reaches a
bank only with a valid position, which comes hundreds of cycles after a
reset. The snapshot copies the four least reliable positions, the syndrome
and the pattern mask. These hold still from step 1 to step 16: the next
batch starts shifting in at step 16 and the mask loads at step 0. The
changed condition copies at steps 0 to 15, so its last copy equals the
RTL's copy at step 16. The previous batch reads the copy last in step 0
(its position 63 is one stage behind the store tail), before either
version changes it, and the next batch reads it first after step 16.

**29 and 101, read-register gates held open.** The read register then loads
the macro's output in every cycle instead of the cycle after a read. The
macro's output changes only at a read edge (the kit's behavioural model
updates ``A_DOUT`` only with ``A_MEN`` and ``A_REN`` high, and ``A_REN`` is
``!we``), so the register holds the same word as the RTL's from the first
read on. Before the first read it shows the macro's power-up output
instead of 0, and nothing reads it there: the lanes load bank data only
with their read valid, and the register page takes frame-buffer data only
with ``fb_rd_valid``. BIST reads open the gate in both versions. This is a
power-only change, which the check proves equivalent when its proof ends in
time (the whole run's note on mutant 101).

**93 and 97, proved.** SymbiYosys with ``abc pdr``, from a common reset with
free inputs afterwards, proves the loader with ``word[8]`` toggling while it
does not read equal to the RTL at every output in every cycle, and the
output pass with an unreset ``row`` equal at every output, with ``rd_addr``
compared while ``rd_valid`` is high. ``rd_addr`` goes only to the A banks'
address pins, which the macros ignore without a request. Both proofs fail
on a control change, as they should: ``word == 254`` for the last load word
at step 258, and an inverted overflow event at step 2. ``make survivors``
took 18 minutes on one core, all of its comparisons and proofs as
expected.

Not equivalent
--------------

**6, channel disable.** With ``enable_q`` stuck at 1, ``datapath_on`` stays
high for the one cycle between the enable register's fall and the fall of
``receiving``. A write that the buffer has held pending, and that turns
ready in that cycle, is then taken after the channel was disabled; at a
block's last word the abandoned block would be queued and decoded. At the
chip's ports the buffer is held only by the loader, whose last cycle no
port shows, so no chip bench run can place a CONTROL write on it. The
demodulator unit bench drives the buffer's ready itself, and its new run
``disable_mid_block`` (0.2 s of processor time) fails on the changed copy
and passes on the RTL::

    RTL:     disable: channel 3 stopped at cycle 40497, 0 capture errors
    mutant:  ERROR channel 3: write to word 0 taken after the enable was cleared

Sign-off counts only the chip bench, so 6 stays a survivor of its draw.

**95, the busy counter's top bit.** Bit 31 of ``DEC_BUSY_CYCLES`` first
matters after 2\ :sup:`31` busy cycles, 18.6 s of decoding or about 173,000
blocks, and the counter has no preset. It is a long counter of the kind
the bars allow for.

Figures
-------

=======================================  ===========================  ===========================
Figure                                   2716c01                      after these commits
=======================================  ===========================  ===========================
mutants, all modules                     27 of 30 (90%)               27 of 30 (90%)
mutants, control logic                   15 of 20 (75%)               16 of 20 (80%), 101 proved
bench, 8 runs, processor time            115 s                        unchanged, not rerun
coverage                                 100% lines, 99.86% branches  unchanged, not rerun
survivors caught by a project test       none                         6, by the unit bench
survivors with a proof or argument       none                         1, 29, 93, 97, 101, 108
=======================================  ===========================  ===========================

The bench and coverage figures come from ``signoff run --only
bench,coverage -j 3`` on 2716c01. The second mutants run (``--only mutants
-j 3``, 2,651 s) ran on the same RTL and chip bench, since these commits
change no file that the chip bench or sign-off reads. Its only difference
is that the check proved 101 equivalent this time and drew a replacement,
which the bench caught. The same inputs thus gave 15 and 16 of 20, which
is the dependence on the proof's time limit that the whole run showed. The
bench and coverage were not run again.

Still open
----------

Six of the eight survivors are equivalent, so no test can catch them. The
figure therefore still depends on proofs that run under the check's time
limit: 101 and the six mutants that it proved equivalent in this run (4,
21, 23, 90, 91, 107). An equivalent mutant whose proof does not finish
counts as a survivor. Each draw now passes with one to spare, so one more
such mutant in a draw leaves it at the bar and two take it below (25 of 30,
or 13 of 20).
