# Protocol models

MODEL_BUILD := $(BUILD)/model
MODEL_CHECK := MODEL_BUILD=$(MODEL_BUILD) THREADS=$(THREADS) bash model/check.sh
MESSAGE := model/message.m
PIPELINE := model/pipeline.m
DATA_FAULT := read returned data|every write is in the cache

.PHONY: model model-pass model-faults

model: model-pass model-faults

# Models as planned, with every fix in
model-pass:
	$(MODEL_CHECK) $(MESSAGE) message pass ATOMICS=0 MASKS=2
	$(MODEL_CHECK) $(MESSAGE) message_atomics pass TOTAL=3
	$(MODEL_CHECK) $(PIPELINE) pipeline pass TOTAL=3 ATOMICS=0
	$(MODEL_CHECK) $(PIPELINE) pipeline_groups pass TOTAL=5 REQUESTS=3 LINES=1 SECTOR_CHOICES=1

# Each rule taken out once; every run must find its counterexample
model-faults:
	$(MODEL_CHECK) $(MESSAGE) message_no_write_wait "$(DATA_FAULT)" WRITE_WAITS=0 ATOMICS=0 liveness=off
	$(MODEL_CHECK) $(MESSAGE) message_no_added_sector "$(DATA_FAULT)" ADD_SECTOR=0 ATOMICS=0 liveness=off
	$(MODEL_CHECK) $(MESSAGE) message_sector_miss_new_way "no line valid in two ways" SECTOR_MISS_SAME_WAY=0 ATOMICS=0 liveness=off
	$(MODEL_CHECK) $(MESSAGE) message_no_victim_hold "$(DATA_FAULT)" KEEP_VICTIM=0 ATOMICS=0 liveness=off
	$(MODEL_CHECK) $(MESSAGE) message_no_merged_flag "$(DATA_FAULT)" MERGED_FLAG=0 ATOMICS=0 liveness=off
	$(MODEL_CHECK) $(MESSAGE) message_clean_filled_write "$(DATA_FAULT)" DIRTY_ON_FILLED_WRITE=0 ATOMICS=0 liveness=off
	$(MODEL_CHECK) $(MESSAGE) message_refetch_valid_sector "$(DATA_FAULT)" KEEP_VALID_SECTORS=0 ATOMICS=0 liveness=off
	$(MODEL_CHECK) $(PIPELINE) pipeline_no_forward "an entry owns its way" FORWARD_ROW=0 TOTAL=2 ATOMICS=0 liveness=off
	$(MODEL_CHECK) $(PIPELINE) pipeline_late_forward "$(DATA_FAULT)" FORWARD_T3_SAME_CYCLE=0 TOTAL=2 ATOMICS=0 liveness=off
	$(MODEL_CHECK) $(PIPELINE) pipeline_fill_on_arrival "$(DATA_FAULT)" FILL_SLOT=0 TOTAL=3 ATOMICS=0 liveness=off
	$(MODEL_CHECK) $(PIPELINE) pipeline_no_read_around "$(DATA_FAULT)" READ_AROUND=0 TOTAL=3 ATOMICS=0 liveness=off
	$(MODEL_CHECK) $(PIPELINE) pipeline_release_frees_slot "$(DATA_FAULT)" RELEASE_KEEPS_SLOT=0 TOTAL=3 ATOMICS=0 liveness=off
	$(MODEL_CHECK) $(PIPELINE) pipeline_member_slots "wait buffer overflow" GROUP_SLOTS=0 TOTAL=5 REQUESTS=3 LINES=1 SECTOR_CHOICES=1 liveness=off
	$(MODEL_CHECK) $(PIPELINE) pipeline_low_stop "wait buffer overflow" STOP_FREE=3 TOTAL=5 REQUESTS=3 LINES=1 SECTOR_CHOICES=1 liveness=off
