Bench on the design as the mutation check reads it
==================================================

The first CI run passed lock, design and bench, and then stopped in the
mutation check before any mutant was drawn: with no mutant on, the bench
failed on the design as the check's synthesis front end reads it. The
workload run delivered no payload and every channel's block counter stayed
at 0, the idle run saw carrier on three channels, and reset_timing read the
ID register as 0::

    ERROR at 11279397.4 ns: workload: 0 of 4 payloads arrived
    ERROR at 1071921.0 ns: idle: STATUS is 0x00000077, expected 0x00000000

The same failure came back with ``u_core`` flattened by hand or left in its
hierarchy, so flattening was not the cause. We then read each demodulator
module through the front end alone and put it back into the demodulator's
unit bench. Only ``demod_packer`` broke the bench (1,754 bit errors a
block, mean soft magnitude 0.64 against 5). A comparison of the packer as
written against the packer as read, over every soft shift and a spread of
symbol values, gave 6,452 mismatches: the read version wrote only the first
nibble of a word::

    shift 0 value -2048: rtl 9999999999999999 yosys 9000000000000009

The packer writes ``collected[4*bit_index[3:0] +: 4]`` inside a flop with an
asynchronous reset, and ``adc_capture`` has the same form for its frame
assembly. Both now loop over the constant positions and write the slice whose
position matches, which is the same logic. The comparison then gave 0
mismatches, the demodulator's unit bench passed, and all seven bench runs
passed on the design as the mutation check reads it (the check's own
``bench0`` runs).

===============================  ==========  ==========
Bench on the read design         before      after
===============================  ==========  ==========
workload, virus, errors, resets  fail        pass
idle, reset_timing               fail        pass
mbist                            pass        pass
===============================  ==========  ==========

We did not find the cause inside the front end, and other variable-base
slices may remain in the RTL; the bench on the read design is the check that
would show one.
