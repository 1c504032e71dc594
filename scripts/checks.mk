# The project's own sign-off scripts, included after flow/flow.mk

CHECKS_DIR = $(BUILD)/checks
SIGNOFF_CONFIG ?= signoff/crowberry_rx.toml
SIGNOFF_DIR = $(BUILD)/signoff/crowberry_rx

# Inputs: the final layout by default. Each can be pointed at an earlier stage while the layout
# is not routed yet (CHECK_DEF=$(LAYOUT_DIR)/place.def, TM2_SOURCE=--def ..., and so on).
CHECK_DEF ?= $(FINAL_DEF)
CHECK_NETLIST ?= $(FINAL_DIR)/$(TOP).v
TM2_SOURCE ?= --gds $(FINAL_GDS)
SCAN_NETLIST ?= $(CHECK_NETLIST)
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
POWER_DEF ?= $(CHECK_DEF)
POWER_SPEF ?= $(wildcard $(VIEWS_DIR)/$(TOP)_typ.spef)
IR_DIR ?= $(SIGNOFF_DIR)/ir
# The layout of the maps before the hot-spot measures is rebuilt with TM2_STRAP_WIDTH=10
# STREET_TM1_STRAPS=0 and IR_MAP_PREFIX=$(CHECKS_DIR)/ir_before_hot_spots_.
IR_MAP_PREFIX ?= $(CHECKS_DIR)/ir_after_hot_spots_

# A block on air, in core cycles, and an idle stretch of 100,000 cycles in carrier sense
BLOCK_CYCLES = 1064960
IDLE_FROM_NS = 100000
IDLE_TO_NS = 968000

OWN_CHECKS = utilization signal-layers tm2-spacing idle-ratio power-classes ir-maps ir-spots four-state scan-shift

.PHONY: own-checks own-checks-bad-inputs signoff bench-netlist mbist-fault clock-power bist-read-paths $(OWN_CHECKS)

# Every own check runs even after one has failed, so each is started as a make of its own.
checks_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do $(checks_make) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# The sign-off command on both levels, the base and ECO 1, side by side, then every own script on
# both layouts, whatever came before. SIGNOFF_FLAGS passes options such as --record and the job
# count of each run.
signoff: final gds views eco-gds eco-views
	@mkdir -p $(BUILD)/logs; status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) > $(BUILD)/logs/signoff_base.log 2>&1 & base=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_FLAGS) > $(BUILD)/logs/signoff_eco1.log 2>&1 & eco=$$!; \
	wait $$base || status=1; wait $$eco || status=1; \
	for level in base eco1; do echo "== sign-off of $$level"; tail -4 $(BUILD)/logs/signoff_$$level.log; done; \
	$(checks_make) own-checks > $(BUILD)/logs/own_checks_base.log 2>&1 & base=$$!; \
	$(checks_make) eco-own-checks > $(BUILD)/logs/own_checks_eco1.log 2>&1 & eco=$$!; \
	wait $$base || status=1; wait $$eco || status=1; \
	for level in base eco1; do echo "== own checks of $$level"; grep -h ': PASS\|: FAIL\|own checks' $(BUILD)/logs/own_checks_$$level.log; done; \
	exit $$status

# Utilization
# After an ECO, UTILIZATION_START names the layout at freeze, which the window judges.
UTILIZATION_START ?=

utilization:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/utilization.py --def $(CHECK_DEF) $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
	    $(if $(UTILIZATION_START),--start $(UTILIZATION_START)) --out $(CHECKS_DIR)/utilization.txt

# Signal wiring on Metal1 to Metal5
# Stands in for sign-off's top-layer item, which also counts the bond pads' own TopMetal2 metal.
signal-layers:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/signal_layers.py --def $(CHECK_DEF) --out $(CHECKS_DIR)/signal_layers.txt

# TopMetal2 spacing beside wide lines
tm2-spacing:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/tm2_spacing.py $(TM2_SOURCE) --out $(CHECKS_DIR)/tm2_spacing.txt \
	    --markers $(CHECKS_DIR)/tm2_spacing_markers.txt

# Activity windows of the bench on the netlist, and the power of each
# Full load is the last block period of the workload run, which holds the four blocks on air and
# their decoding. Idle is 100,000 cycles of the idle run, 100 us after its start, with the channels
# enabled in carrier sense and no host transaction. The virus window runs from the last soft bit of
# the four coincident blocks to the fourth payload, as the bench prints them.
ACTIVITY_DIR = $(CHECKS_DIR)/activity
ACTIVITY_RUNS = idle workload virus
POWER_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
             $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

activity_window = \
	@mkdir -p $(ACTIVITY_DIR); \
	tools/activity.sh $(ACTIVITY_DIR) $(CHECK_NETLIST) $(1) > $(ACTIVITY_DIR)/$(firstword $(1)).out 2>&1 \
	    || { cat $(ACTIVITY_DIR)/$(firstword $(1)).out; rm -f $@; exit 1; }; \
	cat $(ACTIVITY_DIR)/$(firstword $(1)).out

$(ACTIVITY_DIR)/workload.saif: $(CHECK_NETLIST)
	$(call activity_window,workload last:$(BLOCK_CYCLES) end)
$(ACTIVITY_DIR)/idle.saif: $(CHECK_NETLIST)
	$(call activity_window,idle $(IDLE_FROM_NS) $(IDLE_TO_NS) +activity_quiet)
$(ACTIVITY_DIR)/virus.saif: $(CHECK_NETLIST)
	$(call activity_window,virus figure:virus_start_ns figure:virus_end_ns)

$(ACTIVITY_DIR)/%_power.log: $(ACTIVITY_DIR)/%.saif scripts/power.tcl scripts/saif_pins.py
	$(PYTHON) scripts/saif_pins.py --saif $< --def $(POWER_DEF) --scope activity_top/bench/dut --out $(ACTIVITY_DIR)/$*_pins.saif
	POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(ACTIVITY_DIR)/$*_pins.saif POWER_INSTANCES=1 \
	    POWER_SCOPE=activity_top/bench/dut openroad -threads $(THREADS) -exit -no_init scripts/power.tcl \
	    > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@

power_windows = \
	--window "netlist $(CHECK_NETLIST), layout $(POWER_DEF)" \
	--window "parasitics $(if $(POWER_SPEF),extracted $(POWER_SPEF),estimated from the placement), typical corner, functional mode" \
	--window "$$(grep -h '^activity: workload ends' $(ACTIVITY_DIR)/workload.out)" \
	--window "full load: test=workload, last $(BLOCK_CYCLES) cycles of the run (one block on air)" \
	--window "idle: test=idle, $(IDLE_FROM_NS) to $(IDLE_TO_NS) ns (100,000 cycles in carrier sense)"

# Idle ratio
idle-ratio: $(ACTIVITY_DIR)/workload_power.log $(ACTIVITY_DIR)/idle_power.log
	$(PYTHON) scripts/idle_ratio.py --idle $(ACTIVITY_DIR)/idle_power.log --load $(ACTIVITY_DIR)/workload_power.log \
	    $(power_windows) --out $(CHECKS_DIR)/idle_ratio.txt

# Power by class in idle, at full load and in the virus window
power-classes: $(foreach run,$(ACTIVITY_RUNS),$(ACTIVITY_DIR)/$(run)_power.log)
	$(PYTHON) scripts/power_classes.py $(foreach run,$(ACTIVITY_RUNS),--run $(run)=$(ACTIVITY_DIR)/$(run)_power.log) \
	    --netlist $(CHECK_NETLIST) $(foreach lib,$(POWER_LIBS),--lib $(lib)) $(power_windows) \
	    --window "$$(grep -h '^activity: virus ends' $(ACTIVITY_DIR)/virus.out)" \
	    --window "virus: test=virus, from FIGURE virus_start_ns to FIGURE virus_end_ns of the run on the RTL" \
	    --out $(CHECKS_DIR)/power_classes.txt

# Idle clock power by part of the clock tree, a report
# The script fails where its parts miss a cell of the Clock group.
CLOCK_NETWORK = $(CHECKS_DIR)/clock_network.txt
clock_power_inputs = --power $(ACTIVITY_DIR)/idle_power.log --def $(POWER_DEF) --netlist $(CHECK_NETLIST) \
	$(foreach lib,$(POWER_LIBS),--lib $(lib)) --chain "demodulator 2 datapath=u_core.u_demod_2.u_datapath." \
	--chain "core reset synchronizer=u_core.u_core_reset_sync."

clock-power: $(ACTIVITY_DIR)/idle_power.log
	@mkdir -p $(CHECKS_DIR)
	POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(ACTIVITY_DIR)/idle_pins.saif \
	    POWER_SCOPE=activity_top/bench/dut openroad -threads $(THREADS) -exit -no_init scripts/clock_power.tcl \
	    > $(CLOCK_NETWORK) 2>&1 || { tail -20 $(CLOCK_NETWORK); exit 1; }
	$(PYTHON) scripts/clock_power.py --network $(CLOCK_NETWORK) $(clock_power_inputs) \
	    --window "netlist $(CHECK_NETLIST), layout $(POWER_DEF)" \
	    --window "parasitics extracted $(POWER_SPEF), typical corner, functional mode" \
	    --window "idle: test=idle, $(IDLE_FROM_NS) to $(IDLE_TO_NS) ns (100,000 cycles in carrier sense)" \
	    --out $(CHECKS_DIR)/clock_power.txt

# Macro read paths in the bist mode, a report
# Each corner is timed in a session of its own on the views' SPEF. Another layout is given by
# BIST_DEF and BIST_VIEWS_DIR, or by BIST_NETLIST with BIST_DEF empty, and BIST_READ_DIR takes its
# tables (the ECO's: BIST_DEF=$(ECO_BUILD)/final/$(TOP).def BIST_VIEWS_DIR=$(ECO_BUILD)/views
# BIST_READ_DIR=$(ECO_BUILD)/checks). The script fails where a macro has no read path.
BIST_DEF ?= $(CHECK_DEF)
BIST_NETLIST ?= $(CHECK_NETLIST)
BIST_VIEWS_DIR ?= $(VIEWS_DIR)
BIST_READ_DIR ?= $(CHECKS_DIR)

bist_read_corner = \
	BIST_CORNER=$(1) BIST_DEF=$(BIST_DEF) BIST_NETLIST=$(BIST_NETLIST) BIST_SPEF=$(BIST_VIEWS_DIR)/$(TOP)_$(1).spef \
	    BIST_TABLE=$(BIST_READ_DIR)/bist_read_paths_$(1).txt openroad -threads $(THREADS) -exit -no_init \
	    scripts/bist_read_paths.tcl > $(BIST_READ_DIR)/bist_read_paths_$(1).log 2>&1 \
	    || { tail -20 $(BIST_READ_DIR)/bist_read_paths_$(1).log; exit 1; }; \
	test -s $(BIST_READ_DIR)/bist_read_paths_$(1).txt

bist-read-paths:
	@mkdir -p $(BIST_READ_DIR)
	rm -f $(BIST_READ_DIR)/bist_read_paths*.txt
	$(call bist_read_corner,slow)
	$(call bist_read_corner,fast)
	cat $(BIST_READ_DIR)/bist_read_paths_slow.txt $(BIST_READ_DIR)/bist_read_paths_fast.txt > $(BIST_READ_DIR)/bist_read_paths.txt
	@cat $(BIST_READ_DIR)/bist_read_paths.txt

# IR maps of both rails from the sign-off command's analysis, on the limit's scale and on each
# rail's own, and the five worst spots of each rail with the cells and grid there
IR_POWER ?= $(SIGNOFF_DIR)/power/instances.tsv
IR_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

ir-maps:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/ir_maps.py --ir-dir $(IR_DIR) --nets VDD VSS --prefix $(IR_MAP_PREFIX) \
	    --out $(CHECKS_DIR)/ir_maps.txt

ir-spots:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/ir_spots.py --ir-dir $(IR_DIR) --nets VDD VSS --power $(IR_POWER) --def $(CHECK_DEF) \
	    --netlist $(CHECK_NETLIST) $(foreach lib,$(IR_LIBS),--lib $(lib)) $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
	    --out $(CHECKS_DIR)/ir_spots.txt

# No control output unknown after reset, on the RTL and on the final netlist
four-state:
	@mkdir -p $(CHECKS_DIR)
	tools/four_state.sh $(CHECKS_DIR)/four_state > $(CHECKS_DIR)/four_state.txt 2>&1; status=$$?; \
	tools/four_state.sh $(CHECKS_DIR)/four_state $(CHECK_NETLIST) >> $(CHECKS_DIR)/four_state.txt 2>&1 || status=1; \
	cat $(CHECKS_DIR)/four_state.txt; exit $$status

# Scan shift through every chain
# MACRO_GUARD=1 also checks that every macro's enables stay low in shift. Release 1.1 leaves them
# free there (design review, R19), so the guard is turned on for the ECO's netlist.
MACRO_GUARD ?= 0

scan-shift:
	@mkdir -p $(CHECKS_DIR)
	tools/scan_shift.sh $(CHECKS_DIR)/scan_shift $(SCAN_NETLIST) $(SCAN_CHAINS) $(if $(filter 1,$(MACRO_GUARD)),+macro_guard) \
	    > $(CHECKS_DIR)/scan_shift.txt 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/scan_shift.txt; exit $$status

# The whole testbench in the four-state simulator on the final netlist, for the record
bench-netlist:
	tools/bench_four_state.sh $(CHECKS_DIR)/bench_netlist $(CHECK_NETLIST)

# Memory BIST on the final netlist with one macro's read data bit stuck at 0 in a scratch copy: the
# bench's clean BIST run must fail and name that macro alone. One 256x32 bank and one 512x64 buffer.
mbist-fault:
	@mkdir -p $(CHECKS_DIR)
	tools/mbist_fault.sh $(CHECKS_DIR)/mbist_fault_c1 $(CHECK_NETLIST) 'u_core.u_decoder.g_bank[1].u_c.u_macro' 5 5 \
	    > $(CHECKS_DIR)/mbist_fault.txt 2>&1; status=$$?; \
	tools/mbist_fault.sh $(CHECKS_DIR)/mbist_fault_buffer2 $(CHECK_NETLIST) u_core.u_buffer_2.u_sram.u_macro 2 63 \
	    >> $(CHECKS_DIR)/mbist_fault.txt 2>&1 || status=1; \
	cat $(CHECKS_DIR)/mbist_fault.txt; exit $$status

# Each own script on a bad input, where it must fail
BAD_DIR = $(CHECKS_DIR)/bad_inputs

own-checks-bad-inputs:
	@rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)
	! $(PYTHON) scripts/utilization.py --def $(CHECK_DEF) $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --target 40
	! $(PYTHON) scripts/utilization.py --def $(CHECK_DEF) $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --target 54
	! $(PYTHON) scripts/utilization.py --def $(BAD_DIR)/missing.def --lef $(firstword $(CHECK_LEFS))
	cp $(CHECK_DEF) $(BAD_DIR)/topmetal1.def
	$(PYTHON) tests/faults/signal_on_topmetal1.py $(BAD_DIR)/topmetal1.def
	! $(PYTHON) scripts/signal_layers.py --def $(BAD_DIR)/topmetal1.def
	! $(PYTHON) scripts/tm2_spacing.py --def tests/cases/tm2_close.def
	! $(PYTHON) scripts/idle_ratio.py --idle $(ACTIVITY_DIR)/workload_power.log --load $(ACTIVITY_DIR)/idle_power.log
	! $(PYTHON) scripts/ir_maps.py --ir-dir $(BAD_DIR) --prefix $(BAD_DIR)/ir_
	! $(PYTHON) scripts/ir_spots.py --ir-dir $(BAD_DIR) --power $(IR_POWER) --def $(CHECK_DEF) --netlist $(CHECK_NETLIST) \
	    $(foreach lib,$(IR_LIBS),--lib $(lib)) $(foreach lef,$(CHECK_LEFS),--lef $(lef))
	! $(PYTHON) scripts/ir_spots.py --ir-dir $(IR_DIR) --power $(IR_POWER) --def $(CHECK_DEF) --netlist $(NETLIST) \
	    $(foreach lib,$(IR_LIBS),--lib $(lib)) $(foreach lef,$(CHECK_LEFS),--lef $(lef))
	head -40 $(ACTIVITY_DIR)/virus_power.log > $(BAD_DIR)/groups_only_power.log
	! $(PYTHON) scripts/power_classes.py --run virus=$(BAD_DIR)/groups_only_power.log --netlist $(CHECK_NETLIST) \
	    $(foreach lib,$(POWER_LIBS),--lib $(lib))
	! $(PYTHON) scripts/power_classes.py --run virus=$(ACTIVITY_DIR)/virus_power.log --netlist $(NETLIST) \
	    $(foreach lib,$(POWER_LIBS),--lib $(lib))
	sed '/^ *Internal/,$$d' $(ACTIVITY_DIR)/idle_power.log > $(BAD_DIR)/idle_groups_only_power.log
	! $(PYTHON) scripts/clock_power.py --network $(CLOCK_NETWORK) $(subst $(ACTIVITY_DIR)/idle_power.log,$(BAD_DIR)/idle_groups_only_power.log,$(clock_power_inputs))
	cp -r rtl $(BAD_DIR)/rtl
	sed -i "s/      status <= '0;/      status <= 'x;/" $(BAD_DIR)/rtl/interrupt.sv
	! RTL_DIR=$(BAD_DIR)/rtl tools/four_state.sh $(BAD_DIR)/four_state
	$(PYTHON) scripts/swap_scan_links.py $(SCAN_NETLIST) $(SCAN_CHAINS) --chain 2 --positions 1000 1001 \
	    --out $(BAD_DIR)/broken_chain.v
	! tools/scan_shift.sh $(BAD_DIR)/scan_shift $(BAD_DIR)/broken_chain.v $(SCAN_CHAINS)
	! tools/scan_shift.sh $(BAD_DIR)/scan_guard $(FINAL_DIR)/$(TOP).v $(LAYOUT_DIR)/scan_chains.txt +macro_guard
	cp $(CHECK_NETLIST) $(BAD_DIR)/open_dout.v
	$(PYTHON) tests/faults/open_macro_dout.py $(BAD_DIR)/open_dout.v 'u_core.u_decoder.g_bank[1].u_c.u_macro'
	! $(checks_make) bist-read-paths BIST_DEF= BIST_NETLIST=$(BAD_DIR)/open_dout.v BIST_READ_DIR=$(BAD_DIR)/bist_read_paths
	@echo "every own check failed on its bad input"
