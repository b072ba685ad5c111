export PLATFORM = asap7

# libraries
# The first Vt named gives the flops and clock buffers. SLVT is limited to a
# quarter of the cells, and the share is reported after placement.
export ASAP7_USE_VT = RVT LVT SLVT

# The platform's default corner is the fast one, so synthesis maps at the
# slow corner explicitly.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical corner serves only the views that sign-off's power check reads
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# The stock adder map builds ripple chains of HAxp5, far too slow for 1 ns.
# Without it, and with ABC run once after the coarse passes, the adders are
# mapped for delay at about the same cell count.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# repair
# Hold inside a block reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
# Routed nets came out up to 85 ps over the 320 ps slew limit after repair on
# placement estimates, so repair aims a fifth below the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# run
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1

# global routing
# The floorplan stores the layer settings, and the global route sets them
# again so that a change needs no new floorplan.
export FASTROUTE_TCL := $(dir $(lastword $(MAKEFILE_LIST)))../scripts/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL := $(FASTROUTE_TCL)
