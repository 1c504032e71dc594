date,stage,record,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
2026-12-25,synthesis without decoder,2026-12-25-first-synthesis.rst,-0.03,,,,,355956
