# the tools' own command lines live in tools/*.mk
BUILD   ?= build
THREADS ?= 8
ZONES   ?= 24

.PHONY: all rtl bench synth floorplan place route gds signoff clean

all: place

include tools/*.mk

clean:
	rm -rf $(BUILD)/*
