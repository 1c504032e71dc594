# crowberry-rx build and checks
#
# make model            reference vectors in tests/cases
# make bench            the top-level testbench, every run
# make units            unit tests of the decoder, demodulator, host port and BIST
# make survivors        surviving sign-off mutants against the RTL, by trace and proof
# make place            synthesis, floorplan, power grid and placement
# make route            scan stitching, clock trees, routing
# make eco              the scripted change on the routed chip (clock-pin slew)
# make final gds views  final database, full-die GDS and the hand-off views
# make release-views    the small hand-off views and their checksums into views/
# make signoff          the whole sign-off run and the project's own checks
# make ci               what CI runs on every landing

BUILD ?= build
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/crowberry_rx.toml

# The base layout is that of release 1.1, frozen, and is rebuilt from the functional constraints it
# was built with (constraints/frozen/func.sdc). Sign-off and every timing check read constraints/.
SDC = constraints/frozen/func.sdc

include flow/flow.mk

# The placed netlist is the one that CI proves equal to the RTL
EQUIV_NETLIST = $(LAYOUT_DIR)/place.v
include tools/equivalence.mk
include scripts/checks.mk
include eco/eco.mk

.PHONY: model model-check bench units survivors signoff-function early equivalence ci

model:
	$(PYTHON) model/generate.py --out tests/cases

model-check:
	$(PYTHON) model/generate.py --check

bench:
	bash tb/run.sh

units:
	bash tests/decoder/run.sh
	bash tests/demod/run.sh
	bash tests/host/run.sh
	bash tests/mbist/run.sh

survivors:
	bash tests/survivors/run.sh

# Sign-off's own checks on the sources: lock, design.json, the bench, the mutants and coverage
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# Sign-off's constraint and tap checks on the placed layout
early: $(LAYOUT_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/place.def

ci: model-check signoff-function eco-function place check-floorplan equivalence early

$(LAYOUT_DIR)/place.v: $(LAYOUT_DIR)/place.odb
