# VLSU build

.PHONY: all model ci signoff clean

all: lane-place top-place

include $(wildcard mk/*.mk)

clean:
	rm -rf build/*
