SLICE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(SLICE_DIR)/../..)

include $(SLICE_DIR)/../common/asap7.mk

export DESIGN_NAME = mtt_slice

# sources
export VERILOG_FILES = $(PROJECT_DIR)/rtl/mtt_pkg.sv \
	$(sort $(wildcard $(PROJECT_DIR)/rtl/mtt_slice*.sv)) \
	$(PROJECT_DIR)/rtl/mtt_sram_256x128.sv \
	$(PROJECT_DIR)/rtl/mtt_sram_64x256.sv \
	$(PROJECT_DIR)/rtl/mtt_clock_gate.sv \
	$(PROJECT_DIR)/rtl/mtt_sync.sv \
	$(PROJECT_DIR)/rtl/mtt_reset_sync.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/mtt_slice_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The flow leaves scan_en and test_mode free, so that shift paths get hold
# repair as well. Sign-off holds them in each mode.
export MTT_TEST_INPUTS_FREE = 1

# SRAM macros
SRAM_CELLS = fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef)
export ADDITIONAL_LIBS = $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/lib/NLDM/$(cell).lib)

# outline
# The core holds the SRAMs and the placed standard cells at 53% utilization.
# The cell area is the placed slice's at QUEUE_DEPTH 16 (runs/slice_place_timing.rst).
# The top's 2:1 outline, with a 130 um spine, a 10 um channel between slices
# and 4 um edges, makes a slice 2h + 129 um wide for a height h. The die is the
# core plus SLICE_MARGIN on each side, and the core is rounded up to whole
# rows and sites.
SLICE_SRAM_AREA = 14348.04
SLICE_CELL_AREA ?= 3270
SLICE_UTILIZATION = 0.53
SLICE_MARGIN = 1.08
SLICE_OUTLINE := $(shell awk -v sram=$(SLICE_SRAM_AREA) -v cells=$(SLICE_CELL_AREA) \
	-v util=$(SLICE_UTILIZATION) -v m=$(SLICE_MARGIN) 'BEGIN { \
	area = (sram + cells) / util; b = 129 - 6 * m; c = 4 * m * m - 258 * m - area; \
	h = (-b + sqrt(b * b - 8 * c)) / 4; w = 2 * h + 129; \
	rows = int((h - 2 * m) / 0.27 + 0.999); sites = int((w - 2 * m) / 0.054 + 0.999); \
	printf "%.3f %.3f", sites * 0.054 + 2 * m, rows * 0.27 + 2 * m }')
export DIE_AREA := 0 0 $(SLICE_OUTLINE)
export CORE_AREA := $(SLICE_MARGIN) $(SLICE_MARGIN) \
	$(shell echo $(SLICE_OUTLINE) | awk -v m=$(SLICE_MARGIN) '{ printf "%.3f %.3f", $$1 - m, $$2 - m }')

# floorplan
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export PDN_TCL = $(SLICE_DIR)/pdn.tcl
# Pins go in after the grid, so that no M5 pin sits under an M5 strap.
export POST_PDN_TCL = $(SLICE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/../scripts/scan_swap.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# routing layers
# The top crosses the slices on M7, so the slice keeps to M6.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_TCL = $(SLICE_DIR)/../scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_DIR)/../scripts/place_repair.tcl
export MTT_PLACE_REPORT = $(SLICE_DIR)/../scripts/report_place.tcl
export SCAN_CHAINS = 4

# clock tree
# The SRAMs get a subtree of their own after the register tree is built, and
# timing is repaired in the post hook once the SDC has been read again
# against the built tree.
export PRE_CTS_TCL = $(SLICE_DIR)/../scripts/cts_pre.tcl
export POST_CTS_TCL = $(SLICE_DIR)/../scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MTT_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL

# global routing
# The tree's nets above the leaves stay on M4 to M6, where its wire estimate
# lies. The global router keeps leaf nets on the signal layers whatever this
# setting, so large leaves are split in the clock-tree hook instead.
export MTT_CLOCK_LAYERS = M4-M6
export MTT_CLOCK_RC_LAYER = M5

# ORFS lists only some hooks and none of the settings among a stage's
# prerequisites.
SLICE_RESULTS = $(or $(WORK_HOME),.)/results/$(PLATFORM)/$(DESIGN_NAME)/$(or $(FLOW_VARIANT),base)
$(SLICE_RESULTS)/1_1_yosys_canonicalize.rtlil: $(SLICE_DIR)/../common/asap7.mk
$(SLICE_RESULTS)/2_1_floorplan.odb: $(SLICE_DIR)/config.mk $(POST_FLOORPLAN_TCL)
$(SLICE_RESULTS)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(SLICE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
$(SLICE_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL) $(MTT_PLACE_REPORT)
$(SLICE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(SLICE_DIR)/../scripts/clock_leaves.tcl
$(SLICE_RESULTS)/5_1_grt.odb: $(FASTROUTE_TCL)
