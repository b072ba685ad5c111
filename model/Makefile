RUN := ./run.sh

.PHONY: check counterexamples

check:
	$(RUN) messages messages REG_RESETS=0
	$(RUN) messages messages_fault REG_RESETS=0 RIGHTS_FAULT=true
	$(RUN) messages messages_reset REQUESTS=2 AXI_ERRORS=0
	$(RUN) pipeline pipeline
	$(RUN) pipeline pipeline_fault RIGHTS_FAULT=true

# each design rule switched off in turn must give its error
counterexamples:
	EXPECT='translated after its invalidation\|owns its blocks' $(RUN) messages messages_recheck REG_RESETS=0 RECHECK_AT_CLEAR=false
	EXPECT="another region's blocks" $(RUN) messages messages_long_list REG_RESETS=0 REFUSE_LONG_LIST=false
	EXPECT="owns its blocks" $(RUN) messages messages_evict REG_RESETS=0 EVICT_OVERLAP=false
	EXPECT="another region's blocks" $(RUN) messages messages_drain REG_RESETS=0 DRAIN_BEFORE_PERMIT=false
	EXPECT="translated" $(RUN) messages messages_fill_done REG_RESETS=0 DONE_AFTER_FILL_DONE=false
	EXPECT="beat of an ended fill" $(RUN) messages messages_bursts REG_RESETS=0 DRAIN_BURSTS_ON_ERROR=false
	EXPECT="parked on a failed fill" $(RUN) messages messages_first_error REG_RESETS=0 FAIL_AT_FIRST_ERROR=false
	EXPECT="own fault" $(RUN) messages messages_own_fault REG_RESETS=0 RIGHTS_FAULT=true KEEP_OWN_FAULT=false
	EXPECT="reset ended" $(RUN) messages messages_reset_core REQUESTS=2 AXI_ERRORS=0 RESET_REACHES_CORE=false
	EXPECT="acknowledge of another command" $(RUN) messages messages_core_idle REQUESTS=2 AXI_ERRORS=0 WAIT_CORE_IDLE=false
	EXPECT="other staging words" $(RUN) messages messages_latch REQUESTS=2 AXI_ERRORS=0 LATCH_COMMAND=false
	EXPECT="old descriptor" $(RUN) pipeline pipeline_recheck RECHECK_AT_CLEAR=false
	EXPECT="per-region order" $(RUN) pipeline pipeline_parked HOLD_FOR_PARKED=false PARKED_FIRST=false
	EXPECT="parked on a failed fill" $(RUN) pipeline pipeline_first_error FAIL_AT_FIRST_ERROR=false
	EXPECT="own fault" $(RUN) pipeline pipeline_own_fault RIGHTS_FAULT=true KEEP_OWN_FAULT=false
