MODEL_BUILD ?= $(if $(BUILD),$(BUILD),build)/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_RUN = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) \
  MODEL_TIME_LIMIT=$(MODEL_TIME_LIMIT) sh model/run_model.sh

MESSAGE_MODEL = model/l2_messages.m
PIPELINE_MODEL = model/pipeline.m
TRAFFIC = RESET_EVENT=false MASK_EVENT=false
EVENTS = REQUESTS=2

.PHONY: model model-faults model-tools

model-tools:
	command -v rumur > /dev/null || apt-get install -y rumur

model:
	$(MODEL_RUN) pass messages $(MESSAGE_MODEL) stuck ""
	$(MODEL_RUN) pass pipeline_traffic $(PIPELINE_MODEL) stuttering "" $(TRAFFIC)
	$(MODEL_RUN) pass pipeline_events $(PIPELINE_MODEL) stuttering "" $(EVENTS)

# each run turns one rule off and must end on the named check
model-faults:
	$(MODEL_RUN) fail messages_victim_read_hold $(MESSAGE_MODEL) stuck \
	  "valid line is not also being written back" FIX_VICTIM_READ_HOLD=false
	$(MODEL_RUN) fail messages_victim_halt_valid $(MESSAGE_MODEL) stuck \
	  "valid line is not also being written back" FIX_VICTIM_HALT_VALID=false
	$(MODEL_RUN) fail messages_early_write_data $(MESSAGE_MODEL) stuck \
	  "deadlock" FIX_EARLY_WRITE_DATA=false
	$(MODEL_RUN) fail messages_data_after_command $(MESSAGE_MODEL) stuck \
	  "write data beat with no write command" FIX_DATA_AFTER_COMMAND=false
	$(MODEL_RUN) fail messages_l2_beat_order $(MESSAGE_MODEL) stuck \
	  "refill beat out of order" L2_REVERSED_BEATS=true
	$(MODEL_RUN) fail pipeline_victim_invalidate $(PIPELINE_MODEL) stuttering \
	  "store drained into a line that the cache no longer holds" $(TRAFFIC) FIX_VICTIM_INVALIDATE=false
	$(MODEL_RUN) fail pipeline_final_match $(PIPELINE_MODEL) stuttering \
	  "one miss entry for a line" $(TRAFFIC) FIX_FINAL_MATCH_IN_W=false
	$(MODEL_RUN) fail pipeline_in_order_issue $(PIPELINE_MODEL) stuttering \
	  "returned ahead of an older access" $(TRAFFIC) ISSUE_CHOICES=4
	$(MODEL_RUN) fail pipeline_drain_hold $(PIPELINE_MODEL) stuttering \
	  "latest older store" $(TRAFFIC) FIX_DRAIN_HOLD=false
	$(MODEL_RUN) fail pipeline_dirty_fold $(PIPELINE_MODEL) stuttering \
	  "one miss entry for a line" $(TRAFFIC) FIX_DIRTY_FOLD=false
	$(MODEL_RUN) fail pipeline_victim_halt_valid $(PIPELINE_MODEL) stuttering \
	  "latest older store" $(EVENTS) FIX_VICTIM_HALT_VALID=false
	$(MODEL_RUN) fail pipeline_sweep_sequence $(PIPELINE_MODEL) stuttering \
	  "store drained into a line that the cache no longer holds" $(EVENTS) FIX_SWEEP_SEQUENCE=false
