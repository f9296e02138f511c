# build folders are relative so that a copied checkout builds in its own tree
BUILD := build
export BUILD

.PHONY: all model synth place signoff clean ci unit

all: place

include model/model.mk
include flow/synth.mk
include flow/pnr.mk
include flow/cluster.mk
include flow/signoff.mk
include flow/targets.mk
include flow/flat.mk
include tb/bench.mk
include tb/gate.mk
include tests/unit/unit.mk
include tests/unit/slice.mk
include tests/unit/spine.mk

# the test command of the README
ci:
	bash scripts/ci.sh

unit: unit-fec unit-ring unit-slice unit-spine

clean:
	rm -rf $(BUILD)/*
