# build folders are relative so that a copied checkout builds in its own tree
BUILD := build
export BUILD

.PHONY: all model synth place signoff clean

all: place

include model/model.mk
include flow/synth.mk
include flow/pnr.mk

clean:
	rm -rf $(BUILD)/*
