# Patched copy of the RTL and testbench

# Release 1.0's RTL and testbench stay as they were signed off. Each change
# made since is a patch in eco/, applied in name order to a copy in
# build/src, which the flow, the bench and sign-off read.
SOURCE := build/src
SOURCE_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: source

# Copy with the patches applied. Files whose content is unchanged keep their
# dates, so that later stages see no change.
source:
	@echo "source: patched copy of the RTL and testbench in $(SOURCE)"
	@rm -rf build/patched
	@mkdir -p build/patched
	@cp -r rtl tb build/patched/
	@for patch in $(SOURCE_PATCHES); do \
		echo "source: applying $$patch"; \
		patch -p1 -s -d build/patched --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@jq '.files |= map(sub("^rtl/"; "$(SOURCE)/rtl/")) | .bench.files |= map(sub("^tb/"; "$(SOURCE)/tb/")) | .model |= sub("^tb/"; "$(SOURCE)/tb/") | .bench.plusargs += ["+test=counter_clear"]' \
		design.json > build/patched/design.json
	@mkdir -p $(SOURCE)
	@rsync -rc --delete build/patched/ $(SOURCE)/
	@rm -rf build/patched
