FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(abspath $(FLOW_DIR)/../build)/flow

# The platform sets DONT_USE_CELLS itself, so the list is given on the command
# line. DFFHQx4 has no scan twin. The scan flops stay usable so that the
# resizer can size them after the swap, and synthesis maps none of them.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# Each stage runs at a fixed thread count, so that a run repeats exactly.
# The top's stages run at the counts that built its layout: synthesis to
# global route at 12, the detailed routes and the stages after them at 14,
# the ECO edits, the Vt swaps and their slack runs at 8.
SLICE_THREADS ?= 8
TOP_THREADS ?= 8
TOP_PLACE_THREADS ?= 12
TOP_ROUTE_THREADS ?= 14

ORFS_SLICE = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/mtt_slice/config.mk \
	WORK_HOME=$(FLOW_BUILD)/mtt_slice \
	NUM_CORES=$(SLICE_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: slice-synth slice-floorplan slice-place
slice-synth:
	$(ORFS_SLICE) synth

slice-floorplan:
	$(ORFS_SLICE) floorplan

slice-place:
	$(ORFS_SLICE) place

# Stages after the flow's own (the ECOs on the routed databases, the sensor
# keep-out) go by content, not by date: each one that finishes records a key
# of its inputs (flow/scripts/stage_stamp.sh: the database that it starts
# from, kept by the stage itself, and the committed flow, scripts,
# constraints, views and sign-off settings) in $(STAMPS), and is not run
# again while that key stands, so that 'make signoff' started again after a
# stop goes on from the stage that did not finish. A stage that runs first
# removes the records and kept databases of the stages after it, and a new
# detailed route (its log's content) removes those of every stage after it.
# STAGE_RERUN=1 runs every stage again.
STAMPS = $(FLOW_BUILD)/stamps
STAGE = $(FLOW_DIR)/scripts/stage_stamp.sh
STAGE_COMMON = $(FLOW_DIR) $(PROJECT_DIR)/scripts $(PROJECT_DIR)/constraints $(PROJECT_DIR)/views \
	$(addprefix $(PROJECT_DIR)/signoff/,mtt_slice.toml mtt_slice.limits.toml mtt_top.toml mtt_top.limits.toml mtt_top.power.toml)
STAGE_RERUN ?= 0
# $(call staged,STAGE,INPUTS): STAGE-run, unless its record holds INPUTS' key
define staged
if [ "$(STAGE_RERUN)" != 1 ] && $(STAGE) check $(STAMPS) $(1) $(2) $(STAGE_COMMON); then :; \
else $(MAKE) -f $(FLOW_DIR)/Makefile $(1)-run; fi
endef
# $(call stage_start,LATER STAGES,THEIR KEPT FILES) and $(call stage_done,STAGE,INPUTS)
stage_start = $(STAGE) clear $(STAMPS) $(1) && rm -f $(2)
stage_done = $(STAGE) done $(STAMPS) $(1) $(2) $(STAGE_COMMON)
# $(call first_route,NAME,ROUTE LOG,LATER STAGES,THEIR KEPT FILES): after the
# flow's own stages; a route log of new content clears the later stages
first_route = $(STAGE) check $(STAMPS) $(1) $(2) || { $(call stage_start,$(3),$(4)) && $(STAGE) done $(STAMPS) $(1) $(2); }

# clock tree, routing, fill and GDS
SLICE_LOGS = $(FLOW_BUILD)/mtt_slice/logs/asap7/mtt_slice/base
SLICE_KEPT = $(SLICE_RESULTS)/5_2_route_pre_eco.odb $(SLICE_RESULTS)/5_2_route_eco1.odb
.PHONY: slice-final
slice-final:
	$(ORFS_SLICE) finish
	$(call first_route,slice-route,$(SLICE_LOGS)/5_2_route.log,slice-eco slice-eco-repair,$(SLICE_KEPT))

# routed ECO (clock leaf moves, then Vt swaps), then fill, final report and GDS
# again. The routed database before the ECO is kept, so that the ECO can be
# rerun.
.PHONY: slice-eco slice-eco-run
slice-eco:
	+$(call staged,slice-eco,$(SLICE_RESULTS)/5_2_route_pre_eco.odb)

slice-eco-run:
	$(call stage_start,slice-eco-repair,$(SLICE_RESULTS)/5_2_route_eco1.odb)
	[ -f $(SLICE_RESULTS)/5_2_route_pre_eco.odb ] || cp $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_2_route_pre_eco.odb
	$(ORFS_SLICE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/routed_eco.tcl RUN_LOG_NAME_STEM=5_2_routed_eco
	$(ORFS_SLICE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_2_eco_apply
	$(ORFS_SLICE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	$(call stage_done,slice-eco,$(SLICE_RESULTS)/5_2_route_pre_eco.odb)

# second routed ECO of the slice: the first one's swaps leave every cell on
# the worst paths at SLVT, and sign-off still read -17.7 ps out of the extent
# banks' read data (an AO21x1 driving 15.4 fF at 127 ps of slew, then 12
# stages). This stage sizes those cells: a slack run of sign-off on the first
# ECO's database for its parasitics (it fails there by design; only its
# parasitics are read), then repairs on them, no Vt swaps, the touched nets
# routed again in place. Built from an empty build/, the slice's first ECO
# judged its clock leaves on the flow's own extraction and left one leaf at
# 83 ps on 7 of its 8 pins and a placement buffer driving 49 loads at 0.36 ns,
# both read on sign-off's parasitics; so this stage moves the leaves whose
# pins read over 50 ps there to their sinks, runs repair_design before the
# setup repair, and repairs hold after it, with the nets that it makes or
# moves estimated from placement.
SLICE_ECO1_RUN = $(abspath $(FLOW_BUILD)/..)/signoff/mtt_slice.eco1
SLICE_REPAIR_SETTINGS = ECO_SOURCE=5_2_route_eco1.odb ECO_SPEF_DIR=$(SLICE_ECO1_RUN)/parasitics ECO_ESTIMATE_NEW=1 \
	ECO_REPAIR="design setup hold" ECO_VT_SWAP=0 ECO_CLOCK_SLEW=50 ECO_SETUP_MARGIN=10
.PHONY: slice-eco-repair slice-eco-repair-run
slice-eco-repair:
	+$(call staged,slice-eco-repair,$(SLICE_RESULTS)/5_2_route_eco1.odb)

slice-eco-repair-run:
	[ -f $(SLICE_RESULTS)/5_2_route_eco1.odb ] || cp $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_2_route_eco1.odb
	-cd $(PROJECT_DIR) && signoff run signoff/mtt_slice.toml -j $(SLICE_THREADS) --only slack \
	  -D odb=$(SLICE_RESULTS)/5_2_route_eco1.odb --out $(SLICE_ECO1_RUN)
	for code in SS FF; do test -s $(SLICE_ECO1_RUN)/parasitics/$$code.spef || exit 1; done
	$(ORFS_SLICE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/routed_eco.tcl RUN_LOG_NAME_STEM=5_2_repair_eco $(SLICE_REPAIR_SETTINGS)
	$(ORFS_SLICE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_2_repair_apply
	$(ORFS_SLICE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	$(call stage_done,slice-eco-repair,$(SLICE_RESULTS)/5_2_route_eco1.odb)

# layout picture of the placed slice
SLICE_RESULTS = $(FLOW_BUILD)/mtt_slice/results/asap7/mtt_slice/base
IMAGE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram_256x128.lef fakeram7_64x256.lef)

# slice views
# The views are written from the slice's latest database, one corner a
# session. The LEF goes beside the results, where sign-off reads it.
SLICE_VIEWS = $(FLOW_BUILD)/mtt_slice/views
SLICE_LEF = $(SLICE_RESULTS)/mtt_slice.lef
SLICE_STAGES = 3_place 4_cts 5_route 6_final
SLICE_DB = $(or $(lastword $(wildcard $(SLICE_STAGES:%=$(SLICE_RESULTS)/%.odb))),$(SLICE_RESULTS)/3_place.odb)

$(SLICE_RESULTS)/3_place.odb:
	$(ORFS_SLICE) place

$(SLICE_VIEWS)/mtt_slice_%.lib: $(SLICE_DB) $(FLOW_DIR)/scripts/write_views.tcl
	$(ORFS_SLICE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
		VIEW_SOURCE=$< VIEW_CORNER=$* VIEW_DIR=$(SLICE_VIEWS) $(if $(filter slow,$*),VIEW_LEF=$(SLICE_LEF))

$(SLICE_LEF): $(SLICE_VIEWS)/mtt_slice_slow.lib

SLICE_VIEW_FILES = $(SLICE_LEF) $(foreach corner,slow typical fast,$(SLICE_VIEWS)/mtt_slice_$(corner).lib)

# The views' source is the slice's latest database, which the stages before
# them may write in the same make run, while make reads a rule's
# prerequisites when it starts: run as one command from an empty build/,
# 'slice-final slice-eco slice-eco-repair slice-views' wrote the views from
# the placed slice (3_place.odb, ideal clock, no routing). So the views are
# made by a make of their own, which reads the databases as they then are.
.PHONY: slice-views slice-view-files
slice-views:
	$(MAKE) -f $(FLOW_DIR)/Makefile slice-view-files

slice-view-files: $(SLICE_VIEW_FILES)

.PHONY: slice-place-image
slice-place-image: slice-place
	$(ORFS_SLICE) 3_place.odb.def
	klayout -zz -rd design=$(SLICE_RESULTS)/3_place.odb.def -rd lefs="$(IMAGE_LEFS)" \
		-rd image=$(FLOW_BUILD)/mtt_slice_place.png -r $(FLOW_DIR)/scripts/layout_image.py

.PHONY: slice-route-image
slice-route-image:
	klayout -zz -rd design=$(SLICE_RESULTS)/6_final.def -rd lefs="$(IMAGE_LEFS)" \
		-rd image=$(FLOW_BUILD)/mtt_slice_route.png -r $(FLOW_DIR)/scripts/layout_image.py

# top; $(call ORFS_TOP_AT,N) runs the flow at N threads
ORFS_TOP_AT = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/mtt_top/config.mk \
	WORK_HOME=$(FLOW_BUILD)/mtt_top \
	NUM_CORES=$(1) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_TOP = $(call ORFS_TOP_AT,$(TOP_THREADS))
ORFS_TOP_PLACE = $(call ORFS_TOP_AT,$(TOP_PLACE_THREADS))
ORFS_TOP_ROUTE = $(call ORFS_TOP_AT,$(TOP_ROUTE_THREADS))
TOP_RESULTS = $(FLOW_BUILD)/mtt_top/results/asap7/mtt_top/base

.PHONY: top-synth top-floorplan top-place top-place-image
top-synth: slice-views
	$(ORFS_TOP_PLACE) synth

top-floorplan: top-synth
	$(ORFS_TOP_PLACE) floorplan

top-place: top-floorplan
	$(ORFS_TOP_PLACE) place

# The top is routed, filled and finished, other nets are taken out of the
# sensor keep-out (top-keepout), then the Vt ECO below
# (top-vt-eco) swaps cells on the routed database and finishes it again, and
# the closing ECO (top-close-eco) takes up the last misses on the routed
# database and finishes it once more. The routed ECO further below (top-eco)
# is not part of the build: it takes longer than a working session, and its
# settings were last run at 6761a2a on the eighth pass's layout.
.PHONY: top-final
top-final: top-place
	$(ORFS_TOP_PLACE) cts
	$(ORFS_TOP_PLACE) grt
	$(ORFS_TOP_ROUTE) finish
	$(call first_route,top-route,$(TOP_LOGS)/5_2_route.log,$(TOP_LATER_STAGES),$(TOP_KEPT))
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/gds_cells.py $(TOP_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.gds
	$(MAKE) -f $(FLOW_DIR)/Makefile top-keepout
	$(MAKE) -f $(FLOW_DIR)/Makefile top-vt-eco
	$(MAKE) -f $(FLOW_DIR)/Makefile top-close-eco
	$(MAKE) -f $(FLOW_DIR)/Makefile top-close-vt

# sensor keep-out after the first route: flow/scripts/keepout_route.tcl
# routes again any other net that the route took over the sensor or its halo,
# with the columns over the sensor's pins sealed around its own nets; fill,
# final report and GDS follow only then. The routes of the ECOs seal the
# columns themselves (flow/scripts/eco_route.tcl).
# The stage starts from the first route's database, kept as
# 5_2_route_pre_keepout.odb; run again after later stages, it puts that
# database back as 5_2_route.odb (5_2_keepout_restored) and finishes it.
TOP_LATER_STAGES = top-keepout top-vt-eco top-close-eco top-close-vt
TOP_KEPT = $(addprefix $(TOP_RESULTS)/,5_2_route_pre_keepout.odb 5_2_route_pre_vt.odb \
	5_2_route_pre_close.odb 5_2_vt_eco_swaps.txt 5_2_route_pre_close_vt.odb)
.PHONY: top-keepout top-keepout-run
top-keepout:
	+$(call staged,top-keepout,$(TOP_RESULTS)/5_2_route_pre_keepout.odb)

top-keepout-run:
	$(call stage_start,$(wordlist 2,4,$(TOP_LATER_STAGES)),$(wordlist 2,5,$(TOP_KEPT)))
	rm -f $(TOP_RESULTS)/5_2_keepout_restored
	[ -f $(TOP_RESULTS)/5_2_route_pre_keepout.odb ] || cp -p $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_pre_keepout.odb
	$(ORFS_TOP_ROUTE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/keepout_route.tcl RUN_LOG_NAME_STEM=5_2_keepout \
	  KEEPOUT_SOURCE=5_2_route_pre_keepout.odb
	[ -f $(TOP_RESULTS)/5_2_keepout_rerouted ] || cmp -s $(TOP_RESULTS)/5_2_route_pre_keepout.odb $(TOP_RESULTS)/5_2_route.odb || \
	  { cp -p $(TOP_RESULTS)/5_2_route_pre_keepout.odb $(TOP_RESULTS)/5_2_route.odb && touch $(TOP_RESULTS)/5_2_keepout_restored; }
	if [ -f $(TOP_RESULTS)/5_2_keepout_rerouted ] || [ -f $(TOP_RESULTS)/5_2_keepout_restored ]; then \
	  $(ORFS_TOP_ROUTE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds && \
	  $(PYTHON_EXE) $(FLOW_DIR)/scripts/gds_cells.py $(TOP_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.gds; \
	fi
	$(call stage_done,top-keepout,$(TOP_RESULTS)/5_2_route_pre_keepout.odb)

# Vt ECO of the routed top on sign-off's own parasitics: sign-off's slack run
# on the routed database (which may fail there; only its parasitics are
# read, and their absence stops the ECO), then flow/scripts/vt_eco.tcl swaps
# the logic cells of the func setup paths under 10 ps at the slow corner to
# SLVT (same footprints, no wire changes) and takes back any swap that makes
# a hold path miss, then the logic cells of the hold paths under 3 ps at the
# fast corner to RVT, taking back any swap on a setup path under 10 ps; fill,
# final report and GDS follow. On the tenth pass's route, sign-off read func
# setup -55.4 ps on the descriptor banks' write data before it, through
# R-flavour OR3x1 and AOI21x1 cells, and hold -8.6 ps on axi_rdata.
TOP_VT_RUN = $(abspath $(FLOW_BUILD)/..)/signoff/mtt_top.pre_vt
# a Vt ECO of the routed database 5_2_route.odb, kept first as $(1): sign-off's
# slack run on it into $(2), vt_eco.tcl (log $(3), extra settings $(4)), then
# fill, final report and GDS
define top_vt_stage
	[ -f $(TOP_RESULTS)/$(1) ] || cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/$(1)
	-cd $(PROJECT_DIR) && signoff run signoff/mtt_top.toml -j $(TOP_THREADS) --only slack \
	  -D odb=$(TOP_RESULTS)/$(1) --out $(2)
	for code in SS FF; do test -s $(2)/parasitics/$$code.spef || exit 1; done
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/vt_eco.tcl RUN_LOG_NAME_STEM=$(3) \
	  VT_ECO_SOURCE=$(1) VT_ECO_TARGET=5_2_route.odb VT_ECO_SPEF_DIR=$(2)/parasitics \
	  VT_ECO_CASE="scan_en 0" VT_ECO_SETUP_MARGIN=10 VT_ECO_HOLD_MARGIN=0 VT_ECO_HOLD_TARGET=3 $(4)
	$(ORFS_TOP) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/gds_cells.py $(TOP_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.gds
endef
.PHONY: top-vt-eco top-vt-eco-run
top-vt-eco:
	+$(call staged,top-vt-eco,$(TOP_RESULTS)/5_2_route_pre_vt.odb)

top-vt-eco-run:
	$(call stage_start,$(wordlist 3,4,$(TOP_LATER_STAGES)),$(wordlist 3,5,$(TOP_KEPT)))
	$(call top_vt_stage,5_2_route_pre_vt.odb,$(TOP_VT_RUN),5_2_vt_eco,)
	$(call stage_done,top-vt-eco,$(TOP_RESULTS)/5_2_route_pre_vt.odb)

# Closing ECO of the routed top on sign-off's own parasitics: sign-off's
# slack run on the Vt ECO's result (which may fail there; only its
# parasitics are read, and their absence stops the ECO), then
# flow/scripts/close_eco.tcl moves far clock buffers to their registers,
# delays early port registers' clocks, feeds late ones' leaf buffers from
# higher up, repeats and repairs nets over the slew limit and puts hold
# buffers at the endpoints under their margin, and a second session reads the
# written database afresh (5_2_close_eco_judge.log); then every signal net is
# routed again on the global route's guides, the clock nets keeping their
# wires (top-eco-route with TOP_ECO_ROUTE_ALL=1), and fill, final report and
# GDS follow (top-eco-finish). On the eleventh pass's layout the incremental
# route of the ECO's nets and their row neighbours' stopped twice with
# DRT-1231 on pins of nets that the ECO had not touched, after 12 and 80
# minutes. The route and finish run at TOP_ROUTE_THREADS. The Vt ECO's list of
# swaps is kept as 5_2_vt_eco_swaps.txt, since the route stage writes an
# empty 5_2_vt_swaps.txt.
TOP_CLOSE_RUN = $(abspath $(FLOW_BUILD)/..)/signoff/mtt_top.pre_close
.PHONY: top-close-eco top-close-eco-run
top-close-eco:
	+$(call staged,top-close-eco,$(TOP_RESULTS)/5_2_route_pre_close.odb $(TOP_RESULTS)/5_2_vt_eco_swaps.txt)

top-close-eco-run:
	$(call stage_start,top-close-vt,$(TOP_RESULTS)/5_2_route_pre_close_vt.odb)
	[ -f $(TOP_RESULTS)/5_2_route_pre_close.odb ] || cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_pre_close.odb
	[ -f $(TOP_RESULTS)/5_2_vt_eco_swaps.txt ] || cp $(TOP_RESULTS)/5_2_vt_swaps.txt $(TOP_RESULTS)/5_2_vt_eco_swaps.txt
	-cd $(PROJECT_DIR) && signoff run signoff/mtt_top.toml -j $(TOP_THREADS) --only slack \
	  -D odb=$(TOP_RESULTS)/5_2_route_pre_close.odb --out $(TOP_CLOSE_RUN)
	for code in SS FF; do test -s $(TOP_CLOSE_RUN)/parasitics/$$code.spef || exit 1; done
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/close_eco.tcl RUN_LOG_NAME_STEM=5_2_close_eco \
	  CLOSE_ECO_SOURCE=5_2_route_pre_close.odb CLOSE_ECO_SPEF_DIR=$(TOP_CLOSE_RUN)/parasitics CLOSE_ECO_SHIFT_DIR=$(TOP_CLOSE_RUN)/timing/shift
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/close_eco.tcl RUN_LOG_NAME_STEM=5_2_close_eco_judge CLOSE_ECO_JUDGE=1 \
	  CLOSE_ECO_SOURCE=5_2_eco_placed.odb CLOSE_ECO_SPEF_DIR=$(TOP_CLOSE_RUN)/parasitics
	$(MAKE) -f $(FLOW_DIR)/Makefile top-eco-route TOP_ECO_ROUTE_ALL=1 TOP_THREADS=$(TOP_ROUTE_THREADS)
	$(MAKE) -f $(FLOW_DIR)/Makefile top-eco-finish TOP_THREADS=$(TOP_ROUTE_THREADS)
	$(call stage_done,top-close-eco,$(TOP_RESULTS)/5_2_route_pre_close.odb $(TOP_RESULTS)/5_2_vt_eco_swaps.txt)

# Vt swaps after the closing ECO: sign-off's slack run on its result, then
# flow/scripts/vt_eco.tcl as in top-vt-eco, with VT_ECO_LAUNCH_CLOCK as well
# (a hold endpoint under 0 ps with no logic cell left to slow has the buffer
# that clocks its launching register go to RVT); fill, final report and GDS
# follow. On the twelfth pass the closing ECO left two such endpoints, both
# launched by registers on the clock buffer that it had moved.
TOP_CLOSE_VT_RUN = $(abspath $(FLOW_BUILD)/..)/signoff/mtt_top.pre_close_vt
.PHONY: top-close-vt top-close-vt-run
top-close-vt:
	+$(call staged,top-close-vt,$(TOP_RESULTS)/5_2_route_pre_close_vt.odb)

top-close-vt-run:
	$(call top_vt_stage,5_2_route_pre_close_vt.odb,$(TOP_CLOSE_VT_RUN),5_2_close_vt,VT_ECO_LAUNCH_CLOCK=1 VT_ECO_HOLD_REPORT=$(TOP_CLOSE_VT_RUN)/timing/func/FF/hold.rpt)
	$(call stage_done,top-close-vt,$(TOP_RESULTS)/5_2_route_pre_close_vt.odb)

# routed ECO of the top
# The flow's placement estimates at the top differ from sign-off's extraction
# of the routed top (clock, slew and hold), so the ECO works on sign-off's
# own parasitics: a slack run on the routed database (which fails there by
# design; only its parasitics and constraints are read, and their absence
# stops the ECO), then the shift mode's hold misses, listed by
# scripts/timing_survey.tcl on them, one corner a session, then
# flow/scripts/routed_eco.tcl: repeaters on single-load nets over the slew
# limit, repair_design with a slew margin, setup repair, the port paths'
# repeater chains, hold repair and the shift list,
# with the nets that the repairs make estimated from placement. Only the
# nets that it touches and those of their row neighbours within
# TOP_ECO_REACH um are routed again. The GDS merge doubles the shapes of
# cells that the slice's GDS shares with the top's, which
# flow/scripts/gds_cells.py undoes.
TOP_LOGS = $(FLOW_BUILD)/mtt_top/logs/asap7/mtt_top/base
# the inputs of a routed ECO of the top: sign-off's slack run on the routed
# database $(1) (which fails there by design; only its parasitics are read),
# into $(2), and the shift mode's hold misses on them, listed in $(3)shift_*.txt
define top_eco_inputs
	[ -f $(TOP_RESULTS)/$(1) ] || cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/$(1)
	-cd $(PROJECT_DIR) && signoff run signoff/mtt_top.toml -j $(TOP_THREADS) --only slack \
	  -D odb=$(TOP_RESULTS)/$(1) --out $(2)
	for code in SS FF; do test -s $(2)/parasitics/$$code.spef || exit 1; done
	for name in slow fast; do \
	  MTT_TEST_CASE_FREE=1 SURVEY_CONSTANT_INPUTS="scan_en test_mode" \
	  FLOW_HOME=$(FLOW_HOME) SURVEY_DB=$(TOP_RESULTS)/$(1) CORNER=$$name MODE=shift \
	    SURVEY_PARASITICS=$(2)/parasitics SURVEY_LIST=$(TOP_RESULTS)/$(3)shift_$$name.txt \
	    openroad -exit -threads $(TOP_THREADS) $(PROJECT_DIR)/scripts/timing_survey.tcl \
	    > $(TOP_LOGS)/$(3)survey_shift_$$name.log 2>&1 || exit 1; \
	done
endef

TOP_PRE_ECO_RUN = $(abspath $(FLOW_BUILD)/..)/signoff/mtt_top.pre_eco
TOP_HOLD_LISTS = $(TOP_RESULTS)/5_2_shift_slow.txt $(TOP_RESULTS)/5_2_shift_fast.txt
# The fourth build's ECOs showed the settings: a fanout limit deepened the
# select trees (setup -349.4 ps after the first), leaf splits left copies 40
# to 95 um from their sinks, and gate cloning and pin swaps need every net
# routed again, so none of them is used; the slew margin of 30% took 1,349
# slew misses to 283 pins and 20% then took them to 68. The slew step reads
# sign-off's parasitics, so 10% serves it; setup is judged with scan_en held
# low, as in sign-off's func mode.
TOP_ECO_SETTINGS = ECO_SPEF_DIR=$(TOP_PRE_ECO_RUN)/parasitics ECO_ESTIMATE_NEW=1 \
	ECO_REPAIR="ports slew design setup chains hold" ECO_SETUP_CASE="scan_en 0" ECO_SLEW_STEP_MARGIN=10 ECO_HOLD_MARGIN=8 ECO_HOLD_LIST="$(TOP_HOLD_LISTS)" \
	ECO_HOLD_STEP_SLOW=18 ECO_LEAF_SPLIT=0 ECO_CLOCK_SLEW=50 ECO_BRANCH_SINKS=1 ECO_VT_SWAP=0 \
	ECO_NEIGHBOUR_REACH=$(TOP_ECO_REACH) ECO_ROUTE_SEPARATE=1 ECO_SLEW_MARGIN=30 ECO_SETUP_MARGIN=15 \
	ECO_SPEF_MERGE=1 ECO_REPAIR_ROUNDS=8 ECO_ROUND_SETUP=12 ECO_ROUND_HOLD=3
TOP_ECO_REACH = 3
TOP_ECO_ROUTE_ALL = 0
.PHONY: top-eco top-eco-inputs top-eco-edit top-eco-finish
top-eco-inputs:
	$(call top_eco_inputs,5_2_route_pre_eco.odb,$(TOP_PRE_ECO_RUN),5_2_)

top-eco: top-eco-inputs
	$(MAKE) -f $(FLOW_DIR)/Makefile top-eco-edit
	$(MAKE) -f $(FLOW_DIR)/Makefile top-eco-route
	$(MAKE) -f $(FLOW_DIR)/Makefile top-eco-finish

# fill, final database and GDS from the ECO's routed database
.PHONY: top-eco-finish
top-eco-finish:
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_2_eco_apply
	$(ORFS_TOP) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/gds_cells.py $(TOP_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.gds

# The edit judges its repairs again on merged parasitics (ECO_SPEF_MERGE,
# ECO_REPAIR_ROUNDS: sign-off's on each net whose connections stand,
# placement estimates on the rest) and repairs again while they miss; a
# second session then only reads the written database the same way
# (5_2_eco_judge.log).
TOP_ECO_JUDGE_SETTINGS = ECO_SOURCE=5_2_eco_placed.odb ECO_SPEF_DIR=$(TOP_PRE_ECO_RUN)/parasitics ECO_ESTIMATE_NEW=1 \
	ECO_SPEF_MERGE=1 ECO_SETUP_CASE="scan_en 0" ECO_JUDGE_ONLY=1
top-eco-edit:
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/routed_eco.tcl RUN_LOG_NAME_STEM=5_2_routed_eco $(TOP_ECO_SETTINGS)
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/routed_eco.tcl RUN_LOG_NAME_STEM=5_2_eco_judge $(TOP_ECO_JUDGE_SETTINGS)

# The ECO's detailed route, from 5_2_eco_placed.odb. On DRT-1231 (a pin
# without access point, on a net the ECO did not touch) the pin is listed in
# 5_2_eco_access.txt and the route runs again with that cell's nets and its
# row neighbours' taken up; at most four times.
.PHONY: top-eco-route
top-eco-route:
	rm -f $(TOP_RESULTS)/5_2_eco_access.txt $(TOP_RESULTS)/5_2_route_leaves.odb
	for attempt in 1 2 3 4; do \
	  $(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route \
	    ECO_NEIGHBOUR_REACH=$(TOP_ECO_REACH) ECO_ROUTE_ALL=$(TOP_ECO_ROUTE_ALL) ECO_ROUTE_KEEP_CLOCK=1 && break; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(TOP_LOGS)/5_2_eco_route.log | head -1); \
	  [ -n "$$pin" ] || exit 1; \
	  cp $(TOP_LOGS)/5_2_eco_route.log $(TOP_LOGS)/5_2_eco_route_$$attempt.log; \
	  echo "$$pin" >> $(TOP_RESULTS)/5_2_eco_access.txt; \
	done; \
	test -f $(TOP_RESULTS)/5_2_route_leaves.odb

top-place-image: top-place
	$(ORFS_TOP) 3_place.odb.def
	klayout -zz -rd design=$(TOP_RESULTS)/3_place.odb.def -rd lefs="$(IMAGE_LEFS) $(SLICE_LEF) $(FLOW_DIR)/../views/thermal_sensor/thermal_sensor.lef" \
		-rd image=$(FLOW_BUILD)/mtt_top_place.png -r $(FLOW_DIR)/scripts/layout_image.py

.PHONY: top-route-image
top-route-image:
	klayout -zz -rd design=$(TOP_RESULTS)/6_final.def -rd lefs="$(IMAGE_LEFS) $(SLICE_LEF) $(FLOW_DIR)/../views/thermal_sensor/thermal_sensor.lef" \
		-rd image=$(FLOW_BUILD)/mtt_top_route.png -r $(FLOW_DIR)/scripts/layout_image.py

# sign-off feed points under the bump pads, from the top's power grid
# The file is committed, because sign-off reads it from the checkout.
.PHONY: top-bumps
top-bumps:
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_DIR)/mtt_top/bumps.tcl RUN_LOG_NAME_STEM=bumps \
	  BUMPS_DB=$(TOP_RESULTS)/2_floorplan.odb MTT_BUMPS_OUT=$(PROJECT_DIR)/signoff/mtt_top.power.toml

# early sign-off and floorplan checks on the placed databases
PROJECT_DIR = $(abspath $(FLOW_DIR)/..)
CHECK_SCRIPT = $(PROJECT_DIR)/scripts/check_floorplan.tcl

.PHONY: slice-early top-early slice-check top-check
slice-early:
	cd $(PROJECT_DIR) && signoff run signoff/mtt_slice.toml -j 8 --early $(SLICE_RESULTS)/3_place.odb

top-early:
	cd $(PROJECT_DIR) && signoff run signoff/mtt_top.toml -j 8 --early $(TOP_RESULTS)/3_place.odb

slice-check:
	$(ORFS_SLICE) run RUN_SCRIPT=$(CHECK_SCRIPT) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(SLICE_RESULTS)/3_place.odb CHECK_PLACEMENT=legal

top-check:
	$(ORFS_TOP) run RUN_SCRIPT=$(CHECK_SCRIPT) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(TOP_RESULTS)/3_place.odb CHECK_PLACEMENT=legal

# target checks on the routed databases
# The top's sensor drop is read from the IR results of its sign-off run.
TARGET_SCRIPT = $(PROJECT_DIR)/scripts/check_targets.tcl
SLICE_FINAL = $(SLICE_RESULTS)/6_final.odb
TOP_FINAL = $(TOP_RESULTS)/6_final.odb
TOP_IR = $(PROJECT_DIR)/build/signoff/mtt_top/ir

.PHONY: slice-targets top-targets targets-cases
slice-targets:
	$(ORFS_SLICE) run RUN_SCRIPT=$(TARGET_SCRIPT) RUN_LOG_NAME_STEM=check_targets \
	  CHECK_DB=$(SLICE_FINAL)

top-targets:
	$(ORFS_TOP) run RUN_SCRIPT=$(TARGET_SCRIPT) RUN_LOG_NAME_STEM=check_targets \
	  CHECK_DB=$(TOP_FINAL) CHECK_IR_DIR=$(TOP_IR)

# Each case edits a routed database or gives bad IR results, and must fail
# on its own target.
TARGET_CASES = slice_utilization:utilization slice_slvt:slvt top_outline:outline \
	top_channel:channels top_payload:payload top_keepout:keep-out \
	top_ir:sensor-ir top_ir_missing:sensor-ir
CASE_LOGS = $(FLOW_BUILD)/target_cases

targets-cases:
	@mkdir -p $(CASE_LOGS); status=0; \
	for entry in $(TARGET_CASES); do \
	  name=$${entry%%:*}; target=$${entry#*:}; log=$(CASE_LOGS)/$$name.log; \
	  db=$(TOP_FINAL); [ $${name%%_*} = slice ] && db=$(SLICE_FINAL); \
	  if CHECK_DB=$$db openroad -exit -no_init -threads 2 $(PROJECT_DIR)/tests/cases/$$name.tcl > $$log 2>&1; then \
	    echo "$$name: passed, but must fail on $$target"; status=1; \
	  elif grep -Eq "^mtt_[a-z]+ +$$target .*FAIL$$" $$log; then \
	    echo "$$name: fails on $$target"; \
	  else \
	    echo "$$name: did not fail on $$target, see $$log"; status=1; \
	  fi; \
	done; exit $$status

# the same checks on the routed databases
.PHONY: slice-final-check top-final-check
slice-final-check:
	$(ORFS_SLICE) run RUN_SCRIPT=$(CHECK_SCRIPT) RUN_LOG_NAME_STEM=check_placed \
	  CHECK_DB=$(SLICE_RESULTS)/3_place.odb CHECK_PLACEMENT=legal
	$(ORFS_SLICE) run RUN_SCRIPT=$(CHECK_SCRIPT) RUN_LOG_NAME_STEM=check_final \
	  CHECK_DB=$(SLICE_RESULTS)/6_final.odb CHECK_PLACEMENT=legal CHECK_UTILIZATION=report

top-final-check:
	$(ORFS_TOP) run RUN_SCRIPT=$(CHECK_SCRIPT) RUN_LOG_NAME_STEM=check_final \
	  CHECK_DB=$(TOP_RESULTS)/6_final.odb CHECK_PLACEMENT=legal

# landing checks
# CI builds in a folder of its own, so that a landing never reuses or
# overwrites the working databases. The slice runs through global placement.
# The top is synthesized on views of that placement and taken as far as its
# pin placement, which is all that its floorplan checks need.
CI_BUILD = $(PROJECT_DIR)/build/ci
CI_SLICE_RESULTS = $(CI_BUILD)/mtt_slice/results/asap7/mtt_slice/base
CI_SLICE_DB = $(CI_SLICE_RESULTS)/3_3_place_gp.odb
CI_SLICE_VIEWS = $(CI_BUILD)/mtt_slice/views
CI_TOP_RESULTS = $(CI_BUILD)/mtt_top/results/asap7/mtt_top/base
ORFS_CI_SLICE = $(ORFS_SLICE) WORK_HOME=$(CI_BUILD)/mtt_slice
ORFS_CI_TOP = $(ORFS_TOP) WORK_HOME=$(CI_BUILD)/mtt_top \
	MTT_SLICE_VIEWS=$(CI_SLICE_VIEWS) MTT_SLICE_LEF=$(CI_SLICE_RESULTS)/mtt_slice.lef

.PHONY: ci-place ci-top ci-early ci-check
ci-place:
	$(ORFS_CI_SLICE) $(CI_SLICE_DB)
	for mode in func shift; do \
	  $(ORFS_CI_SLICE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_$$mode \
	    CHECK_DB=$(CI_SLICE_DB) CHECK_MODE=$$mode CHECK_SDC=$(PROJECT_DIR)/constraints/mtt_slice_$$mode.sdc || exit 1; \
	done
	$(ORFS_CI_SLICE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/check_macros.tcl RUN_LOG_NAME_STEM=check_macros \
	  CHECK_DB=$(CI_SLICE_DB)

ci-top: ci-place
	for corner in slow typical fast; do \
	  $(ORFS_CI_SLICE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_SOURCE=$(CI_SLICE_DB) VIEW_CORNER=$$corner VIEW_DIR=$(CI_SLICE_VIEWS) \
	    $$([ $$corner = slow ] && echo VIEW_LEF=$(CI_SLICE_RESULTS)/mtt_slice.lef) || exit 1; \
	done
	$(ORFS_CI_TOP) $(CI_TOP_RESULTS)/3_2_place_iop.odb

# Both levels are judged before the target fails.
ci-early: ci-top
	cd $(PROJECT_DIR) && status=0; \
	signoff run signoff/mtt_slice.toml -j 8 --out $(CI_BUILD)/signoff/mtt_slice.early --early $(CI_SLICE_DB) || status=1; \
	signoff run signoff/mtt_top.toml -j 8 -D slice=$(CI_BUILD)/mtt_slice --out $(CI_BUILD)/signoff/mtt_top.early --early $(CI_TOP_RESULTS)/1_2_yosys.v || status=1; \
	exit $$status

ci-check: ci-top
	$(ORFS_CI_SLICE) run RUN_SCRIPT=$(CHECK_SCRIPT) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(CI_SLICE_DB) CHECK_PLACEMENT=global
	$(ORFS_CI_TOP) run RUN_SCRIPT=$(CHECK_SCRIPT) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(CI_TOP_RESULTS)/3_2_place_iop.odb CHECK_PLACEMENT=global
