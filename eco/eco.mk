# ECO 1 (release 1.2) on the routed chip of 1.1, included by the top Makefile
#
# The patch in eco/eco1.patch is applied to a copy of the locked RTL and testbench under
# $(ECO_BUILD)/src, which eco/design.json names. The copy is synthesized as the base is, and the
# ECO's stages put the changed cones into the base's routed database.

ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCH = eco/eco1.patch
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/applied.sha
eco-synth: $(ECO_NETLIST)

# Patched copy
# Remade whenever the patch or a locked source changes, from a fresh copy.
$(ECO_BUILD)/src.sha: FORCE
	$(call stamp,$(ECO_PATCH) $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.sh tb/models/*.v),)

$(ECO_SRC)/applied.sha: $(ECO_BUILD)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	cp $< $@

# Synthesis of the patched copy, with the base's script and settings
$(ECO_NETLIST): $(ECO_SRC)/applied.sha
	$(MAKE) --no-print-directory -f flow/flow.mk BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" synth

# Checks of the patched copy
ECO_SIGNOFF_CONFIG = signoff/crowberry_rx_eco1.toml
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
