First synthesis
===============

The first synthesis ran on the RTL as it stood, with every unit but the decoder
in place (the decoder's top module was not yet written, so rx_core's decoder
ports were undriven and its six banks were absent). It ran at the slow corner
with the functional constraints, registers kept, in 7 s on 4 threads.

The cell counts by unit below come from ``make synth`` (``cells_by_unit.txt``).
Gates that synthesis names itself are counted with the unit of the nearest named
cell that they feed.

=========================  ======  =====  =========
Unit                       Cells   Flops  Area um2
=========================  ======  =====  =========
u_core.u_demod_0           4,947   605    70,326
u_core.u_demod_1           4,983   605    70,509
u_core.u_demod_2           4,989   605    70,836
u_core.u_demod_3           4,974   605    70,544
u_core.u_registers         1,408   276    23,478
u_core.u_adc                 836   256    17,544
u_core.u_spi                 733   224    15,775
u_core.u_buffer_0            154    22     2,299
u_core.u_buffer_1            159    22     2,288
u_core.u_buffer_2            156    22     2,289
u_core.u_buffer_3            157    22     2,316
u_core.u_frame_buffer        209    59     4,278
u_core.u_interrupt            77    19     1,406
u_core.u_mbist                50    18     1,172
total without the decoder  23,925  3,376  355,956
=========================  ======  =====  =========

Synthesis estimated the clock missed by 0.03 ns, on the path from the irq
flop (``u_core.u_interrupt.irq``) to the irq pad's input. That path is the irq bound (8.68 ns to the port), and it is the pad, not the
logic. The 4 mA output pad takes 9.07 ns into the 10 pF board load at the slow
corner, so the bound cannot be met at the port with this pad::

    0.498 ^ rebuffer3472/Y (sg13g2_inv_4)
    9.572 ^ u_pad_irq.u_cell/pad (sg13g2_IOPadOut4mA)
    -0.892  slack (VIOLATED)

These lines are from the placement timing report of the flow, run on a
development netlist with the same pad ring. The same holds in shift mode, where
irq and spi_miso get the same bound. The fix needs a stronger pad on irq (the
16 mA or 30 mA output pad) or a bound that ends at the pad's input, and is open.

Not run: layout of the real design (it needs the decoder's six banks for the
macro placement), timing after placement, hold, and the scan shift check.
