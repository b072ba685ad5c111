# hand-off views from the final databases and the sign-off runs
# Nothing is built here. A missing source stops the hand-off, and the folder
# is written afresh each time, so that no view of an earlier build is left in it.
HANDOFF_BUILD ?= build
HANDOFF_DIR ?= $(HANDOFF_BUILD)/handoff

HANDOFF_SLICE_FLOW = $(HANDOFF_BUILD)/flow/mtt_slice
HANDOFF_SLICE_RESULTS = $(HANDOFF_SLICE_FLOW)/results/asap7/mtt_slice/base
HANDOFF_SLICE_DB = $(HANDOFF_SLICE_RESULTS)/6_final.odb
HANDOFF_SLICE_RUN = $(HANDOFF_BUILD)/signoff/mtt_slice
HANDOFF_TOP_FLOW = $(HANDOFF_BUILD)/flow/mtt_top
HANDOFF_TOP_RESULTS = $(HANDOFF_TOP_FLOW)/results/asap7/mtt_top/base
HANDOFF_TOP_DB = $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_TOP_RUN = $(HANDOFF_BUILD)/signoff/mtt_top

# The top was built on the slice's views, so its own views are stale once
# the slice is routed again.
HANDOFF_TOP_DBS = $(HANDOFF_TOP_DB),$(HANDOFF_SLICE_DB)

# corner folders of the hand-off and sign-off's names for them
HANDOFF_CORNERS = slow:SS typical:TT fast:FF
HANDOFF_MODES = func shift
HANDOFF_COPIES = u_slice0 u_slice1 u_slice2 u_slice3
handoff_corner = $(word 1,$(subst :, ,$(1)))
handoff_code = $(word 2,$(subst :, ,$(1)))

# records: destination|source|run|databases
HANDOFF_RECORDS = \
	mtt_top/mtt_top.gds|$(HANDOFF_TOP_RESULTS)/6_final.gds|$(HANDOFF_TOP_FLOW)|$(HANDOFF_TOP_DBS) \
	mtt_top/mtt_top.v|$(HANDOFF_TOP_RESULTS)/6_final.v|$(HANDOFF_TOP_FLOW)|$(HANDOFF_TOP_DBS) \
	mtt_top/mtt_slice.v|$(HANDOFF_SLICE_RESULTS)/6_final.v|$(HANDOFF_SLICE_FLOW)|$(HANDOFF_SLICE_DB) \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  mtt_top/$(call handoff_corner,$(corner))/mtt_top.spef|$(HANDOFF_TOP_RUN)/parasitics/$(call handoff_code,$(corner)).spef|$(HANDOFF_TOP_RUN)|$(HANDOFF_TOP_DBS) \
	  $(foreach copy,$(HANDOFF_COPIES), \
	    mtt_top/$(call handoff_corner,$(corner))/$(copy).spef|$(HANDOFF_SLICE_RUN)/parasitics/$(call handoff_code,$(corner)).spef|$(HANDOFF_SLICE_RUN)|$(HANDOFF_SLICE_DB))) \
	$(foreach mode,$(HANDOFF_MODES), \
	  mtt_top/mtt_top_$(mode).sdc|constraints/mtt_top_$(mode).sdc|checkout|constraints/mtt_top_$(mode).sdc) \
	mtt_slice/mtt_slice.lef|$(HANDOFF_SLICE_RESULTS)/mtt_slice.lef|$(HANDOFF_SLICE_FLOW)|$(HANDOFF_SLICE_DB) \
	$(foreach corner,slow typical fast, \
	  mtt_slice/mtt_slice_$(corner).lib|$(HANDOFF_SLICE_FLOW)/views/mtt_slice_$(corner).lib|$(HANDOFF_SLICE_FLOW)|$(HANDOFF_SLICE_DB)) \
	mtt_slice/mtt_slice.gds|$(HANDOFF_SLICE_RESULTS)/6_final.gds|$(HANDOFF_SLICE_FLOW)|$(HANDOFF_SLICE_DB) \
	mtt_slice/mtt_slice.v|$(HANDOFF_SLICE_RESULTS)/6_final.v|$(HANDOFF_SLICE_FLOW)|$(HANDOFF_SLICE_DB) \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  mtt_slice/$(call handoff_corner,$(corner))/mtt_slice.spef|$(HANDOFF_SLICE_RUN)/parasitics/$(call handoff_code,$(corner)).spef|$(HANDOFF_SLICE_RUN)|$(HANDOFF_SLICE_DB)) \
	$(foreach mode,$(HANDOFF_MODES), \
	  mtt_slice/mtt_slice_$(mode).sdc|constraints/mtt_slice_$(mode).sdc|checkout|constraints/mtt_slice_$(mode).sdc) \
	$(foreach file,thermal_sensor.lef thermal_sensor_slow.lib thermal_sensor_typical.lib thermal_sensor_fast.lib, \
	  thermal_sensor/$(file)|views/thermal_sensor/$(file)|checkout|views/thermal_sensor/$(file)) \
	thermal_sensor/thermal_sensor.sv|rtl/thermal_sensor.sv|checkout|rtl/thermal_sensor.sv \
	thermal_sensor/thermal_sensor_model.sv|tb/models/thermal_sensor_model.sv|checkout|tb/models/thermal_sensor_model.sv

handoff_field = $(word $(2),$(subst |, ,$(1)))
comma := ,

define handoff_copy
	install -D -m 644 $(call handoff_field,$(1),2) $(HANDOFF_DIR)/$(call handoff_field,$(1),1)

endef

.PHONY: handoff handoff-case
handoff: handoff-case
	@missing=0; \
	for source in $(sort $(foreach record,$(HANDOFF_RECORDS),$(call handoff_field,$(record),2) \
	  $(subst $(comma), ,$(call handoff_field,$(record),4)))); do \
	  [ -s $$source ] || { echo "handoff: no $$source"; missing=1; }; \
	done; \
	exit $$missing
	rm -rf $(HANDOFF_DIR)
	$(foreach record,$(HANDOFF_RECORDS),$(call handoff_copy,$(record)))
	python3 scripts/check_handoff.py write $(HANDOFF_DIR) \
	  $(foreach record,$(HANDOFF_RECORDS),--file $(subst |, ,$(record)))
	python3 scripts/check_handoff.py check $(HANDOFF_DIR)

# the check must fail on a fake hand-off folder with bad views before it judges the real one
handoff-case:
	tests/cases/handoff_bad_views.sh
