# Kepel-TRU build

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci test model signoff clean

all: test

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf build/*
