# ECO 1 on the release 1.0 layout

ECO_BUILD := build/eco1
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/mca_eco1.toml

.PHONY: eco-copy eco-function

# Copy the RTL and testbench with the ECO's patches applied. Files whose
# content is unchanged keep their dates, so that later stages see no change.
eco-copy:
	@echo "eco: patched copy of the RTL and testbench in $(ECO_SOURCE)"
	@rm -rf $(ECO_BUILD)/patched
	@mkdir -p $(ECO_BUILD)/patched
	@cp -r rtl tb $(ECO_BUILD)/patched/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 -s -d $(ECO_BUILD)/patched --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@jq '.files |= map(sub("^rtl/"; "$(ECO_SOURCE)/rtl/")) | .bench.files |= map(sub("^tb/"; "$(ECO_SOURCE)/tb/")) | .model |= sub("^tb/"; "$(ECO_SOURCE)/tb/")' \
		design.json > $(ECO_BUILD)/patched/design.json
	@mkdir -p $(ECO_SOURCE)
	@rsync -rc --delete $(ECO_BUILD)/patched/ $(ECO_SOURCE)/
	@rm -rf $(ECO_BUILD)/patched

# Lock, design and testbench of the ECO's configuration, for CI
eco-function: eco-copy
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 8 --out build/signoff/eco_function
