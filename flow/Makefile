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

# layout picture of the placed slice
SLICE_RESULTS = $(FLOW_BUILD)/mtt_slice/results/asap7/mtt_slice/base
IMAGE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram_256x128.lef fakeram7_64x256.lef)

.PHONY: slice-place-image
slice-place-image: slice-place
	$(ORFS_SLICE) 3_place.odb.def
	klayout -zz -rd design=$(SLICE_RESULTS)/3_place.odb.def -rd lefs="$(IMAGE_LEFS)" \
		-rd image=$(FLOW_BUILD)/mtt_slice_place.png -r $(FLOW_DIR)/scripts/layout_image.py
