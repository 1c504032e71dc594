# ECO 1 (release 1.2) on the routed chip of 1.1, included by the top Makefile
#
# The patches in eco/ are applied in order to a copy of the locked RTL and testbench under
# $(ECO_BUILD)/src, which eco/design.json names: eco1.patch (design review R15, R19, R20),
# mends.patch (block end, queue depth, schedule check) and mends-tb.patch (a bench run for each of
# the three mends). The copy is synthesized as the base is, and the ECO's stages put the changed
# cones into the base's routed database.

ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/eco1.patch eco/mends.patch eco/mends-tb.patch
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/applied.sha
eco-synth: $(ECO_NETLIST)

# Patched copy
# Remade whenever the patch or a locked source changes, from a fresh copy. The copy's tb/run.sh
# finds the reference vectors through a link to tests/.
$(ECO_BUILD)/src.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.sh tb/models/*.v),)

$(ECO_SRC)/applied.sha: $(ECO_BUILD)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for p in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$p || exit 1; done
	ln -s $(CURDIR)/tests $(ECO_SRC)/tests
	cp $< $@

# Synthesis of the patched copy, with the base's script and settings
$(ECO_NETLIST): $(ECO_SRC)/applied.sha
	$(MAKE) --no-print-directory -f flow/flow.mk BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" synth

# Layout stages
# Each stage saves a database and a DEF under $(ECO_LAYOUT) and reruns when its inputs' content
# changes. The start is the routed database of 1.1, which the base's own rules rebuild.
ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_PLAN = $(ECO_LAYOUT)/plan.json
ECO_START_ODB = $(FINAL_DIR)/$(TOP).odb
# The ECO's stages time the chip with the project's functional constraints. Its synthesis, which
# only serves to find the changed cones, reads the base's.
ECO_SDC = constraints/func.sdc
ECO_STAGE_ENV = LAYOUT_DIR=$(ECO_LAYOUT) ECO_START_ODB=$(ECO_START_ODB) ECO_PLAN=$(ECO_PLAN:.json=.tcl) SDC=$(ECO_SDC)

.PHONY: eco-plan eco-change

eco-plan: $(ECO_PLAN)
eco-change: $(ECO_LAYOUT)/change.odb

# The changed endpoints are those whose simulated words differ, together with those that a formal
# comparison of the two synthesized netlists lists (make eco-changed), which finds a change behind
# a rare condition too. Its witnesses, and those in eco/witnesses.json, set the first patterns, so
# that new logic that differs from a gate of 1.1 only in such a case is not taken for it.
# eco/witnesses.json holds the witnesses of points where make eco-paired once found the ECO's
# netlist different from the patched one; with them the plan passes it. eco/exact.txt names groups
# whose cones reuse no gate of 1.1.
ECO_CHANGED = $(ECO_BUILD)/changed/changed.txt
.PHONY: eco-changed
eco-changed: $(ECO_CHANGED)
$(ECO_CHANGED): $(NETLIST) $(ECO_NETLIST)

$(ECO_LAYOUT)/plan.sha: $(ECO_NETLIST) $(FINAL_DEF) $(ECO_CHANGED) FORCE
	$(call stamp,$(NETLIST) $(ECO_NETLIST) $(FINAL_DIR)/$(TOP).v $(ECO_CHANGED) $(ECO_BUILD)/changed/witnesses.json eco/witnesses.json eco/exact.txt eco/cones.py,$(SYNTH_LIBS))

$(ECO_PLAN): $(ECO_LAYOUT)/plan.sha
	$(PYTHON) eco/cones.py --base $(NETLIST) --patched $(ECO_NETLIST) --routed $(FINAL_DIR)/$(TOP).v --changed $(ECO_CHANGED) --witnesses $(ECO_BUILD)/changed/witnesses.json --witnesses eco/witnesses.json --exact eco/exact.txt \
	    --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --out $@.new.json > $(ECO_LAYOUT)/plan.log 2>&1 \
	    || { tail -5 $(ECO_LAYOUT)/plan.log; exit 1; }
	@mv $@.new.tcl $(@:.json=.tcl)
	@mv $@.new.json $@
	@head -1 $(ECO_LAYOUT)/plan.log

$(ECO_LAYOUT)/change.sha: $(ECO_PLAN) FORCE
	$(call stamp,$(ECO_PLAN) $(FINAL_DEF) flow/settings.tcl eco/stages/change.tcl $(ECO_SDC) constraints/board.sdc,$(THREADS))

$(ECO_LAYOUT)/change.odb: $(ECO_LAYOUT)/change.sha
	$(ECO_STAGE_ENV) /usr/bin/time -f 'change took %e s' $(LAYOUT) eco/stages/change.tcl > $(ECO_LAYOUT)/change.log 2>&1 \
	    || { tail -30 $(ECO_LAYOUT)/change.log; exit 1; }
	@grep -h '^cells_\|^nets_\|took' $(ECO_LAYOUT)/change_counts.txt $(ECO_LAYOUT)/change.log || true

.PHONY: eco-repair
eco-repair: $(ECO_LAYOUT)/repair.odb

$(ECO_LAYOUT)/repair.sha: $(ECO_LAYOUT)/change.odb FORCE
	$(call stamp,$(ECO_LAYOUT)/change.def flow/settings.tcl flow/scenes.tcl tools/layout_hooks.tcl eco/stages/repair.tcl $(foreach mode,$(MODES),constraints/$(mode).sdc) constraints/board.sdc,$(THREADS))

$(ECO_LAYOUT)/repair.odb: $(ECO_LAYOUT)/repair.sha
	$(ECO_STAGE_ENV) /usr/bin/time -f 'repair took %e s' $(LAYOUT) eco/stages/repair.tcl > $(ECO_LAYOUT)/repair.log 2>&1 \
	    || { tail -30 $(ECO_LAYOUT)/repair.log; exit 1; }
	@grep -h 'took' $(ECO_LAYOUT)/repair.log || true

# Final layout, GDS and views
# The die is the base's, so the seal ring is the base's too. GDS, fill and views use the base's
# scripts with the ECO's folders.
ECO_FINAL = $(ECO_BUILD)/final
ECO_VIEWS = $(ECO_BUILD)/views
ECO_FINAL_DEF = $(ECO_FINAL)/$(TOP).def
ECO_FINAL_GDS = $(ECO_FINAL)/$(TOP).gds
ECO_VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/$(TOP)_$(corner).lib)
ECO_SMALL_VIEWS = $(ECO_VIEWS)/$(TOP).lef $(ECO_VIEW_LIBS) $(foreach mode,$(MODES),$(ECO_VIEWS)/$(TOP)_$(mode).sdc)
ECO_LARGE_VIEWS = $(ECO_VIEWS)/$(TOP).gds $(ECO_VIEWS)/$(TOP).v $(ECO_VIEW_LIBS:.lib=.spef)

.PHONY: eco-final eco-gds eco-views eco-release-views

eco-final: $(ECO_FINAL_DEF)
eco-gds: $(ECO_FINAL_GDS)
eco-views: $(ECO_SMALL_VIEWS) $(ECO_LARGE_VIEWS) $(ECO_VIEWS)/$(TOP).sha256

$(ECO_FINAL_DEF): $(ECO_LAYOUT)/repair.odb eco/stages/final.tcl
	@mkdir -p $(ECO_FINAL)
	FINAL_DIR=$(ECO_FINAL) LAYOUT_DIR=$(ECO_LAYOUT) $(LAYOUT) eco/stages/final.tcl > $(ECO_FINAL)/final.log 2>&1 \
	    || { tail -20 $(ECO_FINAL)/final.log; exit 1; }

$(ECO_FINAL)/$(TOP)_unfilled.gds: $(ECO_FINAL_DEF) $(FINAL_DIR)/sealring.gds flow/gds.py
	$(PYTHON) flow/gds.py --def $(ECO_FINAL_DEF) --top $(TOP) --map $(PLATFORM_DIR)/sg13g2.map \
	    --seal-ring $(FINAL_DIR)/sealring.gds --output $@ \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_LAYOUTS),--gds $(gds)) > $(ECO_FINAL)/gds.log 2>&1 \
	    || { grep -v '^Warning: No mapping' $(ECO_FINAL)/gds.log | tail -20; exit 1; }
	@grep '^gds:' $(ECO_FINAL)/gds.log

$(ECO_FINAL_GDS): $(ECO_FINAL)/$(TOP)_unfilled.gds flow/fill.py
	/usr/bin/time -f 'fill took %e s' $(PYTHON) flow/fill.py --input $< --top $(TOP) --threads $(THREADS) \
	    --output $(ECO_FINAL)/$(TOP)_filling.gds > $(ECO_FINAL)/fill.log 2>&1 || { tail -20 $(ECO_FINAL)/fill.log; exit 1; }
	@mv $(ECO_FINAL)/$(TOP)_filling.gds $@
	@grep '^fill\|took' $(ECO_FINAL)/fill.log

$(ECO_VIEWS)/$(TOP).gds: $(ECO_FINAL_GDS)
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/$(TOP).v: $(ECO_FINAL_DEF)
	@mkdir -p $(ECO_VIEWS)
	{ echo '// Netlist of the routed $(TOP) after ECO 1, without fill cells, written by make eco-views from the final layout'; \
	  cat $(ECO_FINAL)/$(TOP).v; } > $@

$(ECO_VIEWS)/$(TOP)_%.sdc: $(VIEWS_DIR)/$(TOP)_%.sdc
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/$(TOP)_%.lib: $(ECO_FINAL_DEF) $(MODEL_SDC_DIR)/model.sdc flow/views.tcl flow/scenes.tcl tools/layout_hooks.tcl
	@mkdir -p $(ECO_VIEWS)
	CORNER=$* VIEW_SDC=$(MODEL_SDC_DIR)/model.sdc FINAL_DIR=$(ECO_FINAL) VIEWS_DIR=$(ECO_VIEWS) $(LAYOUT) flow/views.tcl \
	    > $(ECO_VIEWS)/views_$*.log 2>&1 || { rm -f $@; tail -20 $(ECO_VIEWS)/views_$*.log; exit 1; }
	@grep -h '^worst slack' $(ECO_VIEWS)/views_$*.log

$(ECO_VIEWS)/$(TOP)_%.spef: $(ECO_VIEWS)/$(TOP)_%.lib
	@test -s $@

$(ECO_VIEWS)/$(TOP).lef: $(ECO_VIEWS)/$(TOP)_typ.lib
	@test -s $@

$(ECO_VIEWS)/$(TOP).sha256: $(ECO_SMALL_VIEWS) $(ECO_LARGE_VIEWS)
	cd $(ECO_VIEWS) && sha256sum $(notdir $^) > $(notdir $@)
	@cat $@

# The small views and the checksums into views/eco1/, where the ECO's sign-off holds them to the build
eco-release-views: eco-views
	@mkdir -p views/eco1
	cp $(ECO_SMALL_VIEWS) $(ECO_VIEWS)/$(TOP).sha256 views/eco1/

# Sign-off configuration and own checks of the ECO's layout
# The scan chains are the base's, since the ECO adds no flop. The scan shift check also holds every
# macro's enables low in shift (MACRO_GUARD), which 1.1 does not. The utilization window is the
# target of the design at freeze, and the frozen check holds the outline, so the ECO's figure is
# given beside that of 1.1's routed chip, which the window judges.
ECO_SIGNOFF_CONFIG = signoff/crowberry_rx_eco1.toml
ECO_SIGNOFF_DIR = $(BUILD)/signoff/crowberry_rx-eco1
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
ECO_CHECK_VARS = CHECKS_DIR=$(ECO_BUILD)/checks CHECK_DEF=$(ECO_FINAL_DEF) CHECK_NETLIST=$(ECO_FINAL)/$(TOP).v \
	TM2_SOURCE="--gds $(ECO_FINAL_GDS)" POWER_SPEF=$(ECO_VIEWS)/$(TOP)_typ.spef SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
	SCAN_CHAINS=$(LAYOUT_DIR)/scan_chains.txt NETLIST=$(ECO_NETLIST) MACRO_GUARD=1 BIST_VIEWS_DIR=$(ECO_VIEWS) \
	UTILIZATION_START=$(FINAL_DEF)

.PHONY: eco-own-checks eco-equivalence

# The BIST read paths of both layouts are a report for the record, before and after the ECO. The
# SRAM enable checkers run on the patched RTL, the synthesized netlist and the ECO's final netlist.
eco-own-checks:
	@status=0; RTL_DIR=$(ECO_SRC)/rtl $(checks_make) own-checks $(ECO_CHECK_VARS) || status=1; \
	$(checks_make) bist-read-paths || status=1; \
	$(checks_make) bist-read-paths $(ECO_CHECK_VARS) || status=1; \
	$(checks_make) eco-paired || status=1; \
	$(checks_make) eco-equivalence || status=1; \
	$(checks_make) eco-unchanged || status=1; \
	$(checks_make) eco-scan-guard || status=1; \
	$(checks_make) eco-scan-guard-netlist || status=1; \
	$(checks_make) eco-scan-guard-netlist ECO_CHECK_NETLIST=$(ECO_FINAL)/$(TOP).v ECO_CHECKS_DIR=$(ECO_CHECKS_DIR)/final || status=1; \
	exit $$status

# The ECO's final netlist against the patched RTL, in functional mode
eco-equivalence: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory EQUIV_NETLIST=$(ECO_FINAL)/$(TOP).v EQUIV_STAGES=$(ECO_SYNTH_DIR)/stages \
	    EQUIV_DIR=$(ECO_BUILD)/equivalence RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) equivalence

# The ECO's final netlist against the synthesized netlist of the patched RTL, registers paired by
# name: seconds, where eco-equivalence takes minutes, and it lists every point that differs.
.PHONY: eco-paired
eco-paired: $(ECO_FINAL_DEF) $(ECO_NETLIST)
	$(MAKE) --no-print-directory PAIRED_GOLDEN=$(ECO_NETLIST) PAIRED_NETLIST=$(ECO_FINAL)/$(TOP).v \
	    PAIRED_DIR=$(ECO_BUILD)/paired RTL_FILES="$(ECO_RTL_FILES)" paired

# Picture of the changed chip, from its final DEF, scaled down for the README
$(ECO_BUILD)/crowberry_rx_final.png: $(ECO_FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit -no_init \
	    flow/picture.tcl > $(ECO_FINAL)/picture.log 2>&1

doc/images/final_eco1.png: $(ECO_BUILD)/crowberry_rx_final.png
	@mkdir -p $(dir $@)
	convert $< -resize 800x800 -strip -colors 64 $@

# Checks of the patched copy
ECO_CHECKS_DIR = $(ECO_BUILD)/checks
ECO_CHECKER = $(ECO_SRC)/tb/sram_enable_checker.sv

.PHONY: eco-function eco-scan-guard eco-scan-guard-netlist

# Sign-off's checks on the patched sources and the enable checkers on its RTL, as CI runs them
eco-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench
	$(MAKE) --no-print-directory eco-scan-guard

# Sign-off forbids a bench that reaches inside the design, so the checkers bound to the SRAM
# macros run in a build of their own: the scan_guard and mbist runs, from X and random starts.
eco-scan-guard: $(ECO_SRC)/applied.sha
	@mkdir -p $(ECO_CHECKS_DIR)
	tools/scan_guard.sh $(ECO_CHECKS_DIR)/scan_guard_rtl eco/design.json $(ECO_CHECKER) \
	    > $(ECO_CHECKS_DIR)/scan_guard_rtl.txt 2>&1; status=$$?; \
	cat $(ECO_CHECKS_DIR)/scan_guard_rtl.txt; exit $$status

# The same on a netlist of the patched copy, the synthesized one by default. A random two-state
# start of a netlist takes about six minutes a run, so netlists run from X unless told otherwise;
# on the routed netlist the shifted data gives the random states.
ECO_CHECK_NETLIST ?= $(ECO_NETLIST)
ECO_NETLIST_STARTS ?= x

eco-scan-guard-netlist: $(ECO_SRC)/applied.sha
	@mkdir -p $(ECO_CHECKS_DIR)
	STARTS="$(ECO_NETLIST_STARTS)" tools/scan_guard.sh $(ECO_CHECKS_DIR)/scan_guard_netlist eco/design.json $(ECO_CHECKER) $(ECO_CHECK_NETLIST) \
	    > $(ECO_CHECKS_DIR)/scan_guard_netlist.txt 2>&1; status=$$?; \
	cat $(ECO_CHECKS_DIR)/scan_guard_netlist.txt; exit $$status

# The ECO's final netlist against the RTL of 1.1, in functional mode
# Every changed endpoint of the plan is driven from a new top-level input in both designs, so the
# rest of the chip is proved unchanged. The energy gates stay connected, because their registers
# have to load on exactly the edges on which they loaded in 1.1, and those registers are brought
# out to new outputs so that every value they take is compared.
ECO_UNCHANGED_DIR = $(ECO_BUILD)/unchanged
ECO_KEPT_ENDPOINTS = *.u_energy_gate.u_cell
ECO_CUT = $(PYTHON) eco/cut_endpoints.py --plan $(ECO_PLAN) --top $(TOP) --observe \
	$(foreach pattern,$(ECO_KEPT_ENDPOINTS),--keep '$(pattern)') --list $(ECO_UNCHANGED_DIR)/endpoints.txt

.PHONY: eco-unchanged

eco-unchanged: $(ECO_FINAL_DEF) $(ECO_PLAN)
	$(MAKE) --no-print-directory EQUIV_NETLIST=$(ECO_FINAL)/$(TOP).v EQUIV_DIR=$(ECO_UNCHANGED_DIR) \
	    EQUIV_EDIT="$(ECO_CUT)" equivalence
