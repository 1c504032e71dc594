# Commands of the synthesis and layout tools, included by flow/flow.mk

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -exit -no_init
# Procedures of the layout stages that need the layout tool's own commands
export LAYOUT_HOOKS = tools/layout_hooks.tcl

# The project's own tools, checked by CI before anything runs
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy; do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
