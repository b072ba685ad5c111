FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(abspath $(FLOW_DIR)/../build)/flow

# The platform sets DONT_USE_CELLS itself, so the list is given on the command
# line. DFFHQx4 has no scan twin. The scan flops stay usable so that the
# resizer can size them after the swap, and synthesis maps none of them.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

ORFS_SLICE = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/mtt_slice/config.mk \
	WORK_HOME=$(FLOW_BUILD)/mtt_slice \
	NUM_CORES=8 \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: slice-synth slice-floorplan slice-place
slice-synth:
	$(ORFS_SLICE) synth

slice-floorplan:
	$(ORFS_SLICE) floorplan

slice-place:
	$(ORFS_SLICE) place
