# Synthesis and layout to placement, included by the top Makefile or run as make -f flow/flow.mk

include tools/tools.mk

TOP ?= crowberry_rx
BUILD ?= build
THREADS ?= 4
LANES ?=
SDC ?= constraints/func.sdc
PYTHON ?= python3

SYNTH_DIR = $(BUILD)/synth
LAYOUT_DIR = $(BUILD)/layout
NETLIST = $(SYNTH_DIR)/$(TOP).v

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# RTL sources
# design.json names them once it exists; until then every file under rtl/.
RTL_FILES ?= $(shell if [ -f design.json ]; then $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv; fi)

# Slow corner views: standard cells first (they set the units), then pads, then the macros
SYNTH_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SYNTH_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CHECK_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
             $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)

export TOP THREADS LANES SDC SYNTH_DIR LAYOUT_DIR NETLIST SYNTH_LIBS SYNTH_LEFS RTL_FILES
export SYNTH_SDC = $(SDC)

# Content stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so a
# stage reruns on a change of content or settings and not on a touched file.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

MODES = func shift bist

.PHONY: synth floorplan place checks congestion picture check-floorplan FORCE

synth: $(NETLIST) $(SYNTH_DIR)/cells_by_unit.txt
floorplan: $(LAYOUT_DIR)/grid.odb
place: $(LAYOUT_DIR)/place.odb checks
checks: $(foreach mode,$(MODES),$(LAYOUT_DIR)/checks_$(mode).rpt)
congestion: $(LAYOUT_DIR)/congestion.log
picture: $(BUILD)/crowberry_rx_placed.png

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC) constraints/board.sdc tools/synth.tcl tools/tools.mk,$(TOP) $(LANES) $(SYNTH_LIBS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_DIR)
	/usr/bin/time -f 'synthesis took %e s' $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@tail -1 $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/cells_by_unit.txt: $(NETLIST) scripts/cells_by_unit.py
	$(PYTHON) scripts/cells_by_unit.py --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(NETLIST) > $@

# Layout stages, each saving a database and a DEF
$(LAYOUT_DIR)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SDC) constraints/board.sdc flow/settings.tcl flow/floorplan.tcl tools/tools.mk,$(TOP) $(THREADS))
$(LAYOUT_DIR)/macros.sha: $(LAYOUT_DIR)/floorplan.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/floorplan.def flow/settings.tcl flow/macros.tcl,)
$(LAYOUT_DIR)/scan.sha: $(LAYOUT_DIR)/macros.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/macros.def flow/settings.tcl flow/scan.tcl,)
$(LAYOUT_DIR)/grid.sha: $(LAYOUT_DIR)/scan.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/scan.def flow/settings.tcl flow/grid.tcl,)
$(LAYOUT_DIR)/place.sha: $(LAYOUT_DIR)/grid.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/grid.def flow/settings.tcl flow/place.tcl $(SDC) constraints/board.sdc,)

$(LAYOUT_DIR)/%.odb: $(LAYOUT_DIR)/%.sha
	/usr/bin/time -f '$* took %e s' $(LAYOUT) flow/$*.tcl > $(LAYOUT_DIR)/$*.log 2>&1 || { tail -30 $(LAYOUT_DIR)/$*.log; exit 1; }
	@grep -h '^Floorplan:\|^Placed:\|took' $(LAYOUT_DIR)/$*.log || true

# Checks of the placed design in each mode: unmatched constraints, unconstrained endpoints, legal
# placement and macros, connected supplies. A failed check leaves no report, so it runs again.
$(LAYOUT_DIR)/checks_%.rpt: $(LAYOUT_DIR)/place.odb flow/checks.tcl flow/settings.tcl constraints/%.sdc constraints/func.sdc constraints/board.sdc
	SDC=constraints/$*.sdc $(LAYOUT) flow/checks.tcl > $(LAYOUT_DIR)/checks_$*.log 2>&1 || { rm -f $@; grep -A21 '^Checks' $(LAYOUT_DIR)/checks_$*.log; exit 1; }
	@grep -h '^Checks' $(LAYOUT_DIR)/checks_$*.log

$(LAYOUT_DIR)/congestion.log: $(LAYOUT_DIR)/place.odb flow/congestion.tcl
	$(LAYOUT) flow/congestion.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@
	@grep -h 'GRT-9010\|GRT-9011\|GRT-0018' $@ | sort -u

# Picture of the placed design, drawn by OpenROAD's viewer from the DEF
$(BUILD)/crowberry_rx_placed.png: $(LAYOUT_DIR)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit -no_init flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

# The committed copy, scaled down for the README
doc/images/placed.png: $(BUILD)/crowberry_rx_placed.png
	@mkdir -p $(dir $@)
	convert $< -resize 800x800 -strip -colors 64 $@

check-floorplan: $(LAYOUT_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/place.def --settings flow/settings.tcl \
	    $(foreach lef,$(CHECK_LEFS),--lef $(lef))

FORCE:
