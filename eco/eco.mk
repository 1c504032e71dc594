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
