# ----------------------------------------------------------------------------
# Makefile: build, test and full-size run targets
# ----------------------------------------------------------------------------

BUILD ?= build
export BUILD

.PHONY: all test
all: test

include $(sort $(wildcard mk/*.mk))
