# Synthesis and layout, included by the top Makefile or run as make -f flow/flow.mk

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

TM2_STRAP_WIDTH ?=
TM1_STRAP_WIDTH ?=
STREET_TM1_STRAPS ?=
GRID_OPTIONS = $(strip $(TM2_STRAP_WIDTH) $(if $(TM1_STRAP_WIDTH),tm1=$(TM1_STRAP_WIDTH)) $(if $(STREET_TM1_STRAPS),street=$(STREET_TM1_STRAPS)))
export TOP THREADS LANES SDC TM2_STRAP_WIDTH TM1_STRAP_WIDTH STREET_TM1_STRAPS SYNTH_DIR LAYOUT_DIR NETLIST SYNTH_LIBS SYNTH_LEFS RTL_FILES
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

.PHONY: synth floorplan place checks congestion picture check-floorplan stitch trunk cts grt route eco final gds views FORCE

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
	$(call stamp,$(LAYOUT_DIR)/scan.def flow/settings.tcl flow/grid.tcl,$(GRID_OPTIONS))
$(LAYOUT_DIR)/place.sha: $(LAYOUT_DIR)/grid.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/grid.def flow/settings.tcl flow/place.tcl $(SDC) constraints/board.sdc,)

$(LAYOUT_DIR)/stitch.sha: $(LAYOUT_DIR)/place.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/place.def flow/settings.tcl flow/stitch.tcl constraints/shift.sdc constraints/board.sdc,)
$(LAYOUT_DIR)/trunk.sha: $(LAYOUT_DIR)/stitch.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/stitch.def flow/settings.tcl flow/trunk.tcl $(SDC) constraints/board.sdc,)
# The stages from the tree on read the functional and shift constraints through flow/scenes.tcl.
SCENE_SDCS = $(SDC) constraints/shift.sdc constraints/board.sdc
$(LAYOUT_DIR)/cts.sha: $(LAYOUT_DIR)/trunk.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/trunk.def flow/settings.tcl flow/scenes.tcl tools/layout_hooks.tcl flow/cts.tcl $(SCENE_SDCS),)
$(LAYOUT_DIR)/grt.sha: $(LAYOUT_DIR)/cts.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/cts.def flow/settings.tcl flow/scenes.tcl tools/layout_hooks.tcl flow/grt.tcl $(SCENE_SDCS),)
$(LAYOUT_DIR)/route.sha: $(LAYOUT_DIR)/grt.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/grt.def flow/settings.tcl flow/scenes.tcl tools/layout_hooks.tcl flow/route.tcl $(SCENE_SDCS),)

$(LAYOUT_DIR)/eco.sha: $(LAYOUT_DIR)/route.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/route.def flow/settings.tcl flow/scenes.tcl tools/layout_hooks.tcl flow/eco.tcl $(SCENE_SDCS),)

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

# The routed chip, from the final DEF
$(BUILD)/crowberry_rx_final.png: $(FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit -no_init flow/picture.tcl \
	    > $(FINAL_DIR)/picture.log 2>&1

doc/images/final.png: $(BUILD)/crowberry_rx_final.png
	@mkdir -p $(dir $@)
	convert $< -resize 800x800 -strip -colors 64 $@

# The clk trunk over the macros, drawn from the final DEF
doc/images/clock_trunk.png: $(FINAL_DEF) scripts/trunk_picture.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/trunk_picture.py --def $(FINAL_DEF) $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --out $(BUILD)/clock_trunk.svg
	convert $(BUILD)/clock_trunk.svg -strip -colors 16 $@

# The committed copy, scaled down for the README
doc/images/placed.png: $(BUILD)/crowberry_rx_placed.png
	@mkdir -p $(dir $@)
	convert $< -resize 800x800 -strip -colors 64 $@

check-floorplan: $(LAYOUT_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/place.def --settings flow/settings.tcl \
	    $(foreach lef,$(CHECK_LEFS),--lef $(lef))

# Routed chip
FINAL_DIR = $(BUILD)/final
VIEWS_DIR = $(BUILD)/views
FINAL_DEF = $(FINAL_DIR)/$(TOP).def
FINAL_GDS = $(FINAL_DIR)/$(TOP).gds
export FINAL_DIR VIEWS_DIR

stitch: $(LAYOUT_DIR)/stitch.odb
trunk: $(LAYOUT_DIR)/trunk.odb
cts: $(LAYOUT_DIR)/cts.odb
grt: $(LAYOUT_DIR)/grt.odb
route: $(LAYOUT_DIR)/route.odb
eco: $(LAYOUT_DIR)/eco.odb
final: $(FINAL_DEF)
gds: $(FINAL_GDS)

$(FINAL_DEF): $(LAYOUT_DIR)/eco.odb flow/final.tcl
	@mkdir -p $(FINAL_DIR)
	$(LAYOUT) flow/final.tcl > $(FINAL_DIR)/final.log 2>&1 || { tail -20 $(FINAL_DIR)/final.log; exit 1; }

# GDS
# The kit's cell, pad and SRAM layouts are read where they lie. The seal ring comes from the kit's own
# script, which needs KLayout with the kit's technology.
KIT = $(PDK_ROOT)/ihp-sg13g2
KIT_SCRIPTS = $(KIT)/libs.tech/klayout/tech/scripts
KLAYOUT = env PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT)/libs.tech/klayout klayout -n sg13g2 -zz
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(CHECK_LEFS)
GDS_LAYOUTS = $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
              $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

$(FINAL_DIR)/sealring.gds: $(FINAL_DEF)
	size=$$(awk '/^UNITS DISTANCE/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' $<); \
	set -- $$size; $(KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$1 -rd height=$$2 -rd output=$@ > $@.log 2>&1
	@test -s $@

$(FINAL_DIR)/$(TOP)_unfilled.gds: $(FINAL_DEF) $(FINAL_DIR)/sealring.gds flow/gds.py
	$(PYTHON) flow/gds.py --def $(FINAL_DEF) --top $(TOP) --map $(PLATFORM_DIR)/sg13g2.map \
	    --seal-ring $(FINAL_DIR)/sealring.gds --output $@ \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_LAYOUTS),--gds $(gds)) > $(FINAL_DIR)/gds.log 2>&1 \
	    || { grep -v '^Warning: No mapping' $(FINAL_DIR)/gds.log | tail -20; exit 1; }
	@grep '^gds:' $(FINAL_DIR)/gds.log

# Activ and metal fill, Metal1 to TopMetal2, by our own script. The kit's filler leaves the core's
# Metal1 to Metal5 under their window density, and its Activ step takes over half an hour here.
$(FINAL_GDS): $(FINAL_DIR)/$(TOP)_unfilled.gds flow/fill.py
	/usr/bin/time -f 'fill took %e s' $(PYTHON) flow/fill.py --input $< --top $(TOP) --threads $(THREADS) --output $(FINAL_DIR)/$(TOP)_filling.gds \
	    > $(FINAL_DIR)/fill.log 2>&1 || { tail -20 $(FINAL_DIR)/fill.log; exit 1; }
	@mv $(FINAL_DIR)/$(TOP)_filling.gds $@
	@grep '^fill\|took' $(FINAL_DIR)/fill.log

# Hand-off views
# Liberty and SPEF for each corner, each in a session of its own, from the functional constraints
# without the board's driving cell, which would otherwise be counted into every arc of the model.
# The mode SDCs are the constraints with every sourced file written in place, so that they stand alone.
VIEW_CORNERS = slow typ fast
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_SPEFS = $(VIEW_LIBS:.lib=.spef)
VIEW_SDCS = $(foreach mode,$(MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
MODEL_SDC_DIR = $(BUILD)/view_model

# LEF, Liberty and SDC are committed in views/ (make release-views). The GDS, netlist and SPEF are
# too large for the repository and go into the release by their SHA-256 sums alone.
SMALL_VIEWS = $(VIEWS_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEW_SDCS)
LARGE_VIEWS = $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(VIEW_SPEFS)
VIEW_SUMS = $(VIEWS_DIR)/$(TOP).sha256

.PHONY: release-views

views: $(SMALL_VIEWS) $(LARGE_VIEWS) $(VIEW_SUMS)

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(FINAL_DEF)
	@mkdir -p $(VIEWS_DIR)
	{ echo '// Netlist of the routed $(TOP), without fill cells, written by make views from the final layout'; \
	  cat $(FINAL_DIR)/$(TOP).v; } > $@

$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/%.sdc constraints/board.sdc constraints/func.sdc flow/view_sdc.tcl
	@mkdir -p $(VIEWS_DIR)
	tclsh flow/view_sdc.tcl $< > $@.new
	@mv $@.new $@

$(MODEL_SDC_DIR)/model.sdc: constraints/func.sdc constraints/board.sdc
	@mkdir -p $(MODEL_SDC_DIR)
	grep -v '^set_driving_cell' constraints/board.sdc > $(MODEL_SDC_DIR)/model_board.sdc
	sed 's|^source constraints/board.sdc|source $(MODEL_SDC_DIR)/model_board.sdc|' constraints/func.sdc > $@

# One session writes a corner's SPEF and Liberty, and the typical one also the LEF abstract.
$(VIEWS_DIR)/$(TOP)_%.lib: $(FINAL_DEF) $(MODEL_SDC_DIR)/model.sdc flow/views.tcl flow/scenes.tcl tools/layout_hooks.tcl
	@mkdir -p $(VIEWS_DIR)
	CORNER=$* VIEW_SDC=$(MODEL_SDC_DIR)/model.sdc $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
	    || { rm -f $@; tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }
	@grep -h '^worst slack' $(VIEWS_DIR)/views_$*.log

$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/$(TOP)_%.lib
	@test -s $@

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/$(TOP)_typ.lib
	@test -s $@

# Checksums of every hand-off view, for the release record
$(VIEW_SUMS): $(SMALL_VIEWS) $(LARGE_VIEWS)
	cd $(VIEWS_DIR) && sha256sum $(notdir $^) > $(notdir $@)
	@cat $@

# The small views and the checksums into views/, where sign-off holds them to the build
release-views: views
	@mkdir -p views
	cp $(SMALL_VIEWS) $(VIEW_SUMS) views/

FORCE:
