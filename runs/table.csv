date,stage,record,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
2026-12-25,synthesis without decoder,2026-12-25-first-synthesis.rst,-0.03,,,,,355956
2026-12-25,synthesis one lane,2026-12-25-decoder-lanes.rst,-1.35,-138.76,,,,1176416
2026-12-25,synthesis two lanes,2026-12-25-decoder-lanes.rst,-1.64,-194.04,,,,1837302
2026-12-25,placement street 240 um (previous decoder),2026-12-25-first-placement.rst,0.052,0,-0.722,206,,
2026-12-25,placement street from area (previous decoder),2026-12-25-first-placement.rst,0.336,0,-0.713,244,,
2026-12-25,placement with decoder fence (previous decoder),2026-12-25-first-placement.rst,-0.063,-0.156,-0.722,2279,,
2026-12-25,placement,2026-12-25-first-placement.rst,0.850,0,-0.664,234,,1460060
2026-12-25,route without repair (previous decoder queue),2026-12-25-first-route.rst,-1.710,-95.3,0.076,701,0,1526939
2026-12-25,route (previous decoder queue),2026-12-25-first-route.rst,0.007,0,0.135,701,0,1539295
2026-12-25,route,2026-12-25-first-route.rst,0.161,0,0.145,669,0,1535217
2026-12-25,route and sign-off (9001dfd),2026-12-25-first-signoff.rst,-3.187 (scan_out; registers +1.602),-9.478,0.084,0,0,1535217
2026-12-25,route and sign-off (reset bypass mux and 16 mA scan_out; 92fbddf),2026-12-25-second-signoff.rst,0.890,0,0.115,,0,1532400
2026-12-25,route and sign-off (clock tree on true leaves; dab47a4),2026-12-25-second-signoff.rst,0.997,0,0.137,,0,
2026-12-25,route ECO and sign-off (clock gating; 842b2f8),2026-12-25-second-signoff.rst,0.921,0,0.066,,0,
2026-12-25,whole sign-off (fill width; e728c78),2026-12-25-whole-signoff.rst,0.921,0,0.066,,0,
2026-12-25,route (core resized to 52%; 59aec55),2026-12-25-resize.rst,1.003,0,0.095,958,0,1537400
2026-12-25,route (long clock nets buffered; 4da6c08),2026-12-25-resize.rst,1.048,0,0.131,912,0,1556000
2026-12-25,route (street TopMetal1 pairs and 8 um TopMetal1 straps; 1380c25),2026-12-25-ir-hot-spots.rst,,,,825,54,
2026-12-25,whole sign-off (resized chip, street measures, far-pin ECO; 13a3e96),2026-12-25-closure-signoff.rst,1.192,0,0.115,822,0,1549900
2026-12-25,whole sign-off PASS (views and faults mended; 7291e82),2026-12-25-closure-signoff.rst,1.192,0,0.115,822,0,1549900
2026-12-26,release 1.0 run (dc99fbd),2026-12-26-release-1.0.rst,1.192,0,0.115,822,0,1549900
2026-12-26,whole sign-off --record (planned clk trunk; d9522c1),2026-12-26-clock-trunk.rst,0.620,0,0.079,713,0,1557829
2026-12-26,release 1.1 run (7f63e78; layout of d9522c1),2026-12-26-release-1.1.rst,0.620,0,0.079,713,0,1557829
2026-12-26,whole make signoff on a clean clone (0028c7a): base SIGNOFF PASS; ECO electrical fail then out of memory,2026-12-26-eco1.rst,0.620,0,0.079,,0,1557829
2026-12-26,ECO 1 whole sign-off --record (b21167e): SIGNOFF FAIL on the utilization fault alone,2026-12-26-eco1.rst,0.620,0,0.093,,0,1559179
2026-12-27,make signoff --record of 4eab886 (working build): base level (1.1 layout with corrected SPI budgets) SIGNOFF PASS,2026-12-27-eco1-mends.rst,0.620,0,0.079,,0,1557829
2026-12-27,same run: ECO level with the mends; 27 checks passed and none failed when recorded (mutants gatesim goals faults record unfinished),2026-12-27-eco1-mends.rst,0.337,0,0.082,,0,
2026-12-27,make signoff --record on a clean clone of 652ed64: base level SIGNOFF PASS (31 checks) and every own check passed,2026-12-27-eco1-mends.rst,0.620,0,0.079,,0,1557829
2026-12-27,same run: ECO level SIGNOFF PASS (32 checks); one mutant survived (energy restart at enable),2026-12-27-eco1-mends.rst,0.337,0,0.082,,0,1560175
2026-12-27,ECO level sign-off --record of e2e2eb9 (build of 652ed64 with the patched copy remade): SIGNOFF PASS (32 checks); the energy-restart mutant still survived (run checked channel 2 and the mutant is in channel 0),2026-12-27-eco1-mends.rst,0.337,0,0.082,,0,1560175
2026-12-27,ECO level sign-off --record of 923a7e9 (same build): SIGNOFF PASS (32 checks); mutants 27/30 and 17/20,2026-12-27-eco1-mends.rst,0.337,0,0.082,,0,1560175
