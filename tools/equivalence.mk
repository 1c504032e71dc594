# Equivalence of the last netlist of the flow with the RTL, included after flow/flow.mk

comma := ,

# Inputs
# The default is the synthesized netlist. Once the placement stage writes a netlist, CI passes
# that one here, with the synthesis stages still as hints.
EQUIV_NETLIST ?= $(NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_CLOCKS ?= clk adc_clk spi_sck
EQUIV_SCAN_FLOPS ?= sg13g2_sdf
EQUIV_SCAN_ENABLE ?= scan_en
EQUIV_SCAN_OUT ?= scan_out
EQUIV_SCAN_HELD ?= scan_en test_mode
EQUIV_METAL_CELLS ?= bondpad_70x70
EQUIV_MODE ?= replace
EQUIV_THREADS ?= $(THREADS)
EQUIV_WALL_S ?= 900
EQUIV_RSS_GB ?= 16
EQUIV_DIR = $(BUILD)/equivalence

# Optional edit of both copies, run as EQUIV_EDIT REFERENCE NETLIST once both are written
EQUIV_EDIT ?=

# eqcheck refuses paths through a symbolic link (build/ is one) and inputs in its own working
# folder, so it runs in the resolved folder and every input is copied one folder below it.
equiv_run = $(shell realpath -m $(EQUIV_DIR))
equiv_inputs = $(equiv_run)/inputs
equiv_libs = $(foreach lib,$(SYNTH_LIBS),$(shell realpath $(lib)))

# A netlist with scan flops has its chains stitched or about to be, so the pads of its scan
# outputs no longer see the constant that the RTL ties them to. The check then holds the
# functional mode. Pads are boxes to the checker, so a constant on the scan_en port stops at its
# pad: the netlist copy holds the scan enable low at each scan flop that the pad reaches through
# buffers and inverter pairs (the scan_en buffer tree), and ties the inputs of the scan output pads
# low as in the RTL. A scan enable pin on any other net is left as it is, so the check still finds it.
equiv_scan = $(shell grep -qs '$(EQUIV_SCAN_FLOPS)' $(EQUIV_NETLIST) && echo yes)

# Lane count as synthesis set it, by a configuration beside the netlist or a top parameter
equiv_lanes = $(if $(LANES),$(if $(wildcard $(SYNTH_DIR)/lanes_config.sv),--config lanes_config $(SYNTH_DIR)/lanes_config.sv,-G DECODER_LANES=$(LANES)))

# The netlist copy is edited one statement at a time, by reading up to each semicolon.
equiv_drop_metal = perl -i -pe 'BEGIN { $$/ = ";" } $$_ = "" if /^\s*$(cell)\s/' $(equiv_inputs)/netlist.v ;
equiv_tie_scan_pads = perl -i -pe 'BEGIN { $$/ = ";" } s/\.c2p\([^()]*\)/.c2p(1\x27b0)/ if /\.pad\(\s*$(port)\b/' $(equiv_inputs)/netlist.v ;
equiv_hold_scan_enable = $(PYTHON) scripts/hold_scan_enable.py --port $(EQUIV_SCAN_ENABLE) --flops $(EQUIV_SCAN_FLOPS) $(equiv_inputs)/netlist.v

equiv_exit_1 = the netlist differs from the RTL
equiv_exit_2 = no answer, which is not a pass
equiv_exit_3 = the netlist was refused
equiv_exit_4 = the job, a library or the reference was refused
equiv_exit_5 = the checker could not run

.PHONY: equivalence

equivalence: $(EQUIV_NETLIST)
	@test -d $(EQUIV_STAGES) || { echo "equivalence: FAIL, no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	rm -rf $(equiv_run)
	mkdir -p $(equiv_inputs)

# Reference
# Pads whose core side nothing reads stay in the reference, as synthesis keeps them.
	gatesyn ref --top $(TOP) $(foreach lib,$(equiv_libs),--lib $(lib)) --all-boxes \
	    --findings $(equiv_inputs)/findings.txt -o $(equiv_inputs)/reference.v \
	    $(equiv_lanes) $(RTL_FILES) > $(equiv_run)/reference.log 2>&1 \
	    || { tail -20 $(equiv_run)/reference.log; echo "equivalence: FAIL, no reference was written"; exit 1; }
	@if grep -qE '^(x|z|undriven|latch|full_case|parallel_case) ' $(equiv_inputs)/findings.txt; then \
	    echo "equivalence: the reference holds unknown or open values, which the netlist must match for every value:"; \
	    grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' $(equiv_inputs)/findings.txt | head -20; \
	fi

# Netlist copy
# The pads are compared at their pins, so a scan output is taken off at its pad input and not at
# the port. Bond pads are metal alone and have no model, so they are removed.
	cp $(EQUIV_NETLIST) $(equiv_inputs)/netlist.v
	$(foreach cell,$(EQUIV_METAL_CELLS),$(equiv_drop_metal))
	$(if $(equiv_scan),$(equiv_hold_scan_enable))
	$(if $(equiv_scan),$(foreach port,$(EQUIV_SCAN_OUT),$(equiv_tie_scan_pads)))
	cp -rl $(EQUIV_STAGES) $(equiv_inputs)/stages 2>/dev/null || cp -r $(EQUIV_STAGES) $(equiv_inputs)/stages
	$(if $(EQUIV_EDIT),$(EQUIV_EDIT) $(equiv_inputs)/reference.v $(equiv_inputs)/netlist.v)

# Job
# Registers are free (mode replace), because synthesis removes register bits that nothing reads
# and a register-by-register job (mode strict) refuses a reference register without a partner.
# With three clocks the control rule is off, so glitches on clocks and resets and the clock
# domain crossings are not checked here. They are left to the crossing check of sign-off.
	@{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(equiv_libs),'$(lib)'))]"; \
	  echo "mode: $(EQUIV_MODE)"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $() ,$(comma) ,$(strip $(EQUIV_CLOCKS)))]"; \
	  echo "control_rule: off"; \
	  $(if $(equiv_scan),echo "constants: {$(subst |, ,$(subst $() ,$(comma) ,$(foreach port,$(EQUIV_SCAN_HELD),$(port):|0)))}";) \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "budget_rss_gb: $(EQUIV_RSS_GB)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  echo "trace_vcd: difference.vcd"; } > $(equiv_run)/job.yaml

# Proof
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL of $(TOP)$(if $(equiv_scan), with scan held off)"
	@cd $(equiv_run) && start=$$(date +%s) && status=0 && \
	    { eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
	    echo "equivalence took $$(( $$(date +%s) - start )) s" && \
	    grep -h 'Verdict:' eqcheck.out | sed 's/^\(\[[^]]*\] \)*//' ; \
	    case $$status in \
	        0) echo "equivalence: PASS" ;; \
	        1) echo "equivalence: FAIL, $(equiv_exit_1)"; grep -h 'Found difference\|diagnosis' eqcheck.out | sed 's/^\(\[[^]]*\] \)*//' | head -8; exit 1 ;; \
	        2) echo "equivalence: FAIL, $(equiv_exit_2)"; grep -h 'diagnosis' eqcheck.out | sed 's/^\(\[[^]]*\] \)*//' | head -8; exit 1 ;; \
	        3) echo "equivalence: FAIL, $(equiv_exit_3)"; tail -5 eqcheck.out; exit 1 ;; \
	        4) echo "equivalence: FAIL, $(equiv_exit_4)"; tail -5 eqcheck.out; exit 1 ;; \
	        5) echo "equivalence: FAIL, $(equiv_exit_5)"; tail -5 eqcheck.out; exit 1 ;; \
	        *) echo "equivalence: FAIL, the checker ended with exit $$status"; tail -5 eqcheck.out; exit 1 ;; \
	    esac


# Changed points of an ECO
# The two synthesized netlists, before and after the patch, are compared with registers paired by
# name, and every compare point that differs is listed as "instance pin" in CHANGED_LIST: register
# data inputs, clock gate enables and macro pins. The checker stops after one sweep over the points
# ("search: points"), and the list is taken only if no point is left undecided. Beside it,
# witnesses.json gives for each point the values of its cone's inputs that show the difference.
# The boxes of the macros and pads come from a reference of the patched RTL.
# The including makefile names the two netlists as prerequisites of CHANGED_LIST.
CHANGED_BASE ?= $(NETLIST)
CHANGED_PATCHED ?= $(ECO_NETLIST)
CHANGED_DIR ?= $(BUILD)/eco/changed
CHANGED_LIST ?= $(CHANGED_DIR)/changed.txt
changed_run = $(shell realpath -m $(CHANGED_DIR))

$(CHANGED_LIST): tools/changed_points.py
	rm -rf $(changed_run)
	mkdir -p $(changed_run)/inputs
	gatesyn ref --top $(TOP) $(foreach lib,$(equiv_libs),--lib $(lib)) --all-boxes \
	    --findings $(changed_run)/inputs/findings.txt -o $(changed_run)/inputs/reference.v \
	    $(ECO_RTL_FILES) > $(changed_run)/reference.log 2>&1 \
	    || { tail -20 $(changed_run)/reference.log; echo "changed points: FAIL, no boxes were written"; exit 1; }
	cp $(CHANGED_PATCHED) $(changed_run)/inputs/patched.v
	cp $(CHANGED_BASE) $(changed_run)/inputs/base.v
	$(foreach cell,$(EQUIV_METAL_CELLS),perl -i -pe 'BEGIN { $$/ = ";" } $$_ = "" if /^\s*$(cell)\s/' $(changed_run)/inputs/patched.v $(changed_run)/inputs/base.v ;)
	@{ echo "input_paths:"; \
	  echo "  - ['inputs/patched.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/base.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(equiv_libs),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "search: points"; \
	  echo "max_reported_differences: 10000"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $() ,$(comma) ,$(strip $(EQUIV_CLOCKS)))]"; \
	  echo "control_rule: off"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "budget_rss_gb: $(EQUIV_RSS_GB)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(changed_run)/job.yaml
	@cd $(changed_run) && status=0 && { eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
	    $(PYTHON) $(CURDIR)/tools/changed_points.py --status $$status --witnesses witnesses.json report.json > changed.txt.new \
	    || { tail -5 eqcheck.out; rm -f changed.txt.new; exit 1; }
	@mv $(changed_run)/changed.txt.new $@
	@echo "changed points: $$(grep -c . $@) in $@"

# Netlist against netlist, registers paired by name
# A quick check of an ECO's netlist (PAIRED_NETLIST) against the synthesized netlist of the patched
# RTL (PAIRED_GOLDEN), whose registers, clock gates and macros have the same names. Every compare
# point is swept once; the check passes only if none differs and none is left undecided. The
# netlist copy gets the scan edits of the equivalence check, and scan_en and test_mode are held at 0.
PAIRED_DIR ?= $(BUILD)/eco/paired
paired_run = $(shell realpath -m $(PAIRED_DIR))

.PHONY: paired
paired:
	@test -s "$(PAIRED_GOLDEN)" && test -s "$(PAIRED_NETLIST)" || { echo "paired: FAIL, missing netlist"; exit 1; }
	rm -rf $(paired_run)
	mkdir -p $(paired_run)/inputs
	gatesyn ref --top $(TOP) $(foreach lib,$(equiv_libs),--lib $(lib)) --all-boxes \
	    --findings $(paired_run)/inputs/findings.txt -o $(paired_run)/inputs/reference.v \
	    $(RTL_FILES) > $(paired_run)/reference.log 2>&1 \
	    || { tail -20 $(paired_run)/reference.log; echo "paired: FAIL, no boxes were written"; exit 1; }
	cp $(PAIRED_GOLDEN) $(paired_run)/inputs/golden.v
	$(MAKE) --no-print-directory EQUIV_NETLIST=$(PAIRED_NETLIST) EQUIV_DIR=$(PAIRED_DIR)/copy paired-copy
	cp $(paired_run)/copy/inputs/netlist.v $(paired_run)/inputs/netlist.v
	perl -i -pe 'BEGIN { $$/ = ";" } $$_ = "" if /^\s*bondpad_70x70\s/' $(paired_run)/inputs/golden.v
	@{ echo "input_paths:"; \
	  echo "  - ['inputs/golden.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(equiv_libs),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "search: points"; \
	  echo "max_reported_differences: 10000"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $() ,$(comma) ,$(strip $(EQUIV_CLOCKS)))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(subst |, ,$(subst $() ,$(comma) ,$(foreach port,$(EQUIV_SCAN_HELD),$(port):|0)))}"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "budget_rss_gb: $(EQUIV_RSS_GB)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(paired_run)/job.yaml
	@echo "paired: $(PAIRED_NETLIST) against $(PAIRED_GOLDEN), registers paired by name"
	@cd $(paired_run) && status=0 && { eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
	    grep -h 'Verdict:' eqcheck.out | sed 's/^\(\[[^]]*\] \)*//' ; \
	    if [ $$status = 0 ]; then echo "paired: PASS"; else \
	    $(PYTHON) $(CURDIR)/tools/changed_points.py --status $$status --witnesses witnesses.json report.json > differing.txt || true; \
	    echo "paired: FAIL, $$(grep -c . differing.txt) points differ:"; head -20 differing.txt; exit 1; fi

# The netlist copy with the scan edits, as the equivalence check makes it
.PHONY: paired-copy
paired-copy: $(EQUIV_NETLIST)
	rm -rf $(equiv_run)
	mkdir -p $(equiv_inputs)
	cp $(EQUIV_NETLIST) $(equiv_inputs)/netlist.v
	$(foreach cell,$(EQUIV_METAL_CELLS),$(equiv_drop_metal))
	$(if $(equiv_scan),$(equiv_hold_scan_enable))
	$(if $(equiv_scan),$(foreach port,$(EQUIV_SCAN_OUT),$(equiv_tie_scan_pads)))
