# -----------------------------------------------------------------------------
# common.mk : shared paths, thread count and content hashing
# -----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD        ?= build
THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TMPDIR ?= /tmp

# Content stamps
# A stage depends on the stamps of its inputs, not on the files, so a fresh
# checkout with new file dates does not rebuild a stage whose inputs are unchanged.
$(BUILD)/hash/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

hashes = $(patsubst %,$(BUILD)/hash/%.sha,$(1))

.PHONY: FORCE
FORCE:
