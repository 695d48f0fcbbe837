# VLSU build

.PHONY: all model ci signoff clean

all: lane-place top-place

# The lane's database of record: the eco variant, the ECO stage's result on
# the routed lane with its threshold swap (or, with LANE_ECO=0, the routed
# lane with the swap alone)
LANE_VARIANT ?= eco

# The top's database of record: the ECO stage's result on the routed top
TOP_VARIANT ?= eco

include $(wildcard mk/*.mk)

clean:
	rm -rf build/*
