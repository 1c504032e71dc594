# Groups whose changed cones the ECO copies down to registers, macros and ports, reusing no gate of
# 1.1 (eco/cones.py --exact). Reuse matches nets by their simulated words, and a gate that differs
# from the new logic only under a rare condition has the same word. make eco-paired finds such a
# difference formally; the groups below had one when their cones reused gates.
# A collar's A_BIST_MEN differed in one BIST state.
u_core.u_decoder.g_bank[[]1].u_a
