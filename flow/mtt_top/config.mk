MTT_TOP_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(MTT_TOP_DIR)/../..)

include $(MTT_TOP_DIR)/../common/asap7.mk

export DESIGN_NAME = mtt_top
export MTT_TOP_FLOW = $(MTT_TOP_DIR)

# sources
# The slice is read from its Liberty alone. With its RTL in the list, slang
# passes the slice's genvars to each instance as parameters, which the
# Liberty cell does not have.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/mtt_pkg.sv \
	$(filter-out %/mtt_pkg.sv %/thermal_sensor.sv $(wildcard $(PROJECT_DIR)/rtl/mtt_slice*.sv), \
	$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/mtt_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
# scan_en is left free so that shift paths get hold repair too. test_mode
# stays held by the SDC, because with it free the test clock muxes pass clk to
# the reg_clk registers as well, and the register port is then timed against
# clk.
export MTT_SCAN_ENABLE_FREE = 1
# The resizer reads test_mode's net as a constant under that case analysis and
# leaves it unbuffered, while sign-off limits its slew like any other net's
# (0.991 ns at the sensor interface on the ninth pass's layout). The detailed
# placement step lifts the case analysis for one repair of slew and load
# (flow/scripts/place_repair.tcl).
export MTT_REPAIR_HELD_INPUTS = test_mode

# hardened slices and the sensor black box
MTT_SLICE_VIEWS ?= $(PROJECT_DIR)/build/flow/mtt_slice/views
MTT_SENSOR_VIEWS ?= $(PROJECT_DIR)/views/thermal_sensor
export MTT_SLICE_LEF ?= $(PROJECT_DIR)/build/flow/mtt_slice/results/asap7/mtt_slice/base/mtt_slice.lef
MTT_SLICE_SLOW_LIB ?= $(MTT_SLICE_VIEWS)/mtt_slice_slow.lib
MTT_SLICE_FAST_LIB ?= $(MTT_SLICE_VIEWS)/mtt_slice_fast.lib
MTT_SENSOR_LEF ?= $(MTT_SENSOR_VIEWS)/thermal_sensor.lef
MTT_SENSOR_SLOW_LIB ?= $(MTT_SENSOR_VIEWS)/thermal_sensor_slow.lib
MTT_SENSOR_FAST_LIB ?= $(MTT_SENSOR_VIEWS)/thermal_sensor_fast.lib
export SYNTH_BLACKBOXES = mtt_slice thermal_sensor

# SRAM macros, typical views only
SRAM_CELLS = fakeram_256x128 fakeram7_64x256
SRAM_LIBS = $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/lib/NLDM/$(cell).lib)

export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef) \
	$(MTT_SLICE_LEF) $(MTT_SENSOR_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(MTT_SLICE_SLOW_LIB) $(MTT_SENSOR_SLOW_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(MTT_SLICE_SLOW_LIB) $(MTT_SENSOR_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(MTT_SLICE_FAST_LIB) $(MTT_SENSOR_FAST_LIB)

# outline
# sizes.tcl derives the die from the slice abstract, the channel and the
# spine, and places everything in it.
export DIE_AREA = $(shell tclsh $(MTT_TOP_DIR)/sizes.tcl $(MTT_SLICE_LEF) die)
export CORE_AREA = $(shell tclsh $(MTT_TOP_DIR)/sizes.tcl $(MTT_SLICE_LEF) core)

# floorplan
export MACRO_PLACEMENT_TCL = $(MTT_TOP_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(MTT_TOP_DIR)/tapcell.tcl
export PDN_TCL = $(MTT_TOP_DIR)/pdn.tcl

# wire estimates and repair limits for every stage after synthesis
export LAYER_PARASITICS_FILE = $(MTT_TOP_DIR)/estimates.tcl
# On the ninth pass's layout, the pins over sign-off's slew limit read a
# median of 1.65 times their placement estimate (0.32 ns against 0.19), on
# single-load nets as long as the payload stations' 190 um as well, so the
# repairs aim 40% below the limits (the platform setting of both levels is
# 20%). Setup is repaired with 20 ps to spare, against the rest of the gap
# between the estimate and sign-off's extraction (-96.8 ps at sign-off on
# a path that the estimate gave +30.9 ps).
export SLEW_MARGIN = 40
export SETUP_SLACK_MARGIN = 20

# placement
export PRE_IO_PLACEMENT_TCL = $(MTT_TOP_DIR)/io.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_DENSITY = 0.60
# The spine is filled to a few percent, and the routability loop then
# inflates cells without end against the payload fences.
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven placement stays on. It spends about 29 minutes in its resizer
# passes, and without it the resizer after placement took 64 minutes.
export PRE_GLOBAL_PLACE_TCL = $(MTT_TOP_DIR)/channel_fill.tcl
export POST_GLOBAL_PLACE_TCL = $(MTT_TOP_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(MTT_TOP_DIR)/../scripts/place_repair.tcl
export MTT_PLACE_REPORT = $(MTT_TOP_DIR)/../scripts/report_place.tcl

# scan
# Flops become scan flops after the floorplan and are stitched into sixteen
# chains, each through a share of the top's flops and one slice chain, after
# global placement.
export POST_FLOORPLAN_TCL = $(MTT_TOP_DIR)/../scripts/scan_swap.tcl

# clock tree
# The tree builder balances the slices by the clock-tree paths of their timing
# views, and the SRAMs get a subtree of their own after the register tree is
# built.
export PRE_CTS_TCL = $(MTT_TOP_DIR)/../scripts/cts_pre.tcl
# clock gates moved to their registers before the tree is built (cts_pre.tcl)
export MTT_GATES_TO_REGISTERS = 1
export POST_CTS_TCL = $(MTT_TOP_DIR)/../scripts/cts_post.tcl
include $(MTT_TOP_DIR)/cts.mk
export SKIP_CTS_REPAIR_TIMING = 1
export MTT_SDC = $(SDC_FILE)
export MTT_FLOW_SCRIPTS = $(MTT_TOP_DIR)/../scripts
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST)

# global routing
# The top's hold misses after the clock tree exceed what the resizer may add
# (RSZ-0060), so global routing repairs nothing, and timing is repaired at
# the clock tree only.
export SKIP_INCREMENTAL_REPAIR = 1

# Clock nets route on M4 to M7: held to M6 and M7, the 256 gated nets of the
# owner table's entries met 180 tracks over capacity in single gcells. The
# router then put the third build's clock wires on M4 and M5 (13.0 mm), M2
# and M3 (21.5 mm, mostly pin access) and hardly on M6 and M7 (0.7 mm), so
# the tree's estimate takes M5. On that build's routed database and
# sign-off's slow-corner SPEF, the registers' mean clock arrival was
# 636.4 ps, against 604.0 ps estimated on M6, 640.7 on M5 and 667.2 on M4;
# the mean of each clock gate's registers was 15 to 118 ps later than the
# M6 estimate, and -18 to +46 ps off the M5 one (runs/fourth_pass.rst).
export MTT_CLOCK_LAYERS = M4-M7
export MTT_CLOCK_RC_LAYER = M5
$(MTT_TOP_RESULTS)/5_1_grt.odb: $(FASTROUTE_TCL)

# routing layers
# Signals stay on M1 to M7 and cross the slices on M7. M8 and M9 carry only
# the power mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ORFS lists only some hooks among a stage's prerequisites.
MTT_TOP_RESULTS = $(or $(WORK_HOME),.)/results/$(PLATFORM)/$(DESIGN_NAME)/$(or $(FLOW_VARIANT),base)
# The SDC is first read and written back when the netlist is loaded, with the
# settings of that moment.
$(MTT_TOP_RESULTS)/1_synth.odb: $(MTT_TOP_DIR)/config.mk
$(MTT_TOP_RESULTS)/2_2_floorplan_macro.odb: $(MACRO_PLACEMENT_TCL) $(MTT_TOP_DIR)/sizes.tcl
$(MTT_TOP_RESULTS)/2_3_floorplan_tapcell.odb: $(TAPCELL_TCL)
$(MTT_TOP_RESULTS)/2_4_floorplan_pdn.odb: $(PDN_TCL)
$(MTT_TOP_RESULTS)/3_2_place_iop.odb: $(PRE_IO_PLACEMENT_TCL)
$(MTT_TOP_RESULTS)/2_1_floorplan.odb: $(POST_FLOORPLAN_TCL)
$(MTT_TOP_RESULTS)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) $(MTT_TOP_DIR)/sizes.tcl \
	$(MTT_TOP_DIR)/channel_blockage.tcl $(MTT_TOP_DIR)/../scripts/scan_stitch_top.tcl
$(MTT_TOP_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL) $(MTT_PLACE_REPORT)
$(MTT_TOP_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(MTT_TOP_DIR)/../scripts/clock_leaves.tcl \
	$(MTT_TOP_DIR)/../scripts/clock_probe.tcl $(MTT_TOP_DIR)/sram_clock.tcl $(MTT_TOP_DIR)/sensor_clock.tcl \
	$(MTT_TOP_DIR)/clock_tree.tcl $(MTT_TOP_DIR)/hold_at_registers.tcl $(MTT_TOP_DIR)/cts.mk

# The kit's RC setup gives M8 and M9 no resistance, and the top's grid runs
# on them, so the IR analysis in the flow's final report stops (PSM-0021).
# It is left out there; sign-off's IR check judges the top's grid.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# The slice's GDS goes into the top's. The sensor has no layout in the
# project (its views are LEF and Liberty), so it stays an empty cell at its
# LEF outline, as the SRAMs do.
export MTT_SLICE_GDS ?= $(PROJECT_DIR)/build/flow/mtt_slice/results/asap7/mtt_slice/base/6_final.gds
export ADDITIONAL_GDS = $(MTT_SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*|thermal_sensor
