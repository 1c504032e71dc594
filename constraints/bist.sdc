# crowberry_rx memory BIST mode

# BIST runs the collars and the controller on clk at speed, with test_mode and scan_en low, so the
# functional constraints apply unchanged.
source constraints/func.sdc
