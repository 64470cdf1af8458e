# Build, test and implementation of the directory engine
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build
VARIANTS := S D
export TMPDIR ?= /tmp

.PHONY: all test model lint synth pack pnr release clean FORCE
all: test

include $(sort $(wildcard mk/*.mk))

# CI entry point, also the README's test command
test: lint lint-tb check-pins refmodel-test refmodel-cases test-link test-update test-core test-shell test-faults sim-S sim-D pack-S pack-D
	@echo "test: every stage passed"

clean:
	rm -rf $(BUILD)/*
