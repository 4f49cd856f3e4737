# mca build and test

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/mca.toml

.PHONY: test bench lint function picture xreset

# Continuous-integration test: lock, design, bench and mutants, then the flow
# through global placement with its own checks and the early sign-off run
test: function xreset flow-ci

# Quick bench run in Verilator, every test
bench:
	tb/run.sh

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module mca \
		$(shell jq -r '.files[]' design.json) build/tb/kit/asap7_cells.v \
		build/tb/kit/fakeram_256x64.v build/tb/kit/fakeram7_256x34.v tb/models/fakeram7_128x64.v

# Four-state reset simulation in Icarus: no control output unknown after reset
xreset:
	tests/xreset.sh

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 8 --out build/signoff/function

include flow/flow.mk

# Small copy of the placed layout picture for the README (ImageMagick)
picture: build/flow/place.checked
	convert build/flow/mca_place.png -resize 700x -colors 16 PNG8:runs/mca_place.png
