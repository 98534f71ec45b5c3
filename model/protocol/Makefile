BUILD_DIR ?= $(abspath ../../build/model)
RUN := BUILD_DIR=$(BUILD_DIR) ./run_model.sh

.PHONY: model messages pipeline_two_ways pipeline_one_way counterexamples

model: messages pipeline_two_ways pipeline_one_way

messages:
	$(RUN) pass messages iotlb_messages.m

pipeline_two_ways:
	$(RUN) pass pipeline_two_ways iotlb_pipeline.m PAGES=2 WAYS=2

pipeline_one_way:
	$(RUN) pass pipeline_one_way iotlb_pipeline.m PAGES=2 WAYS=1

# Each rule the checker added is switched off in turn, and the run must find its counterexample.
counterexamples:
	$(RUN) fail c1_held_way iotlb_messages.m PAGES=2 SB_ENTRIES=2 TABLE_CHANGES=1 HELD_WAY_NEVER_FILLED=false
	$(RUN) fail c1_held_way_pipeline iotlb_pipeline.m PAGES=2 WAYS=1 HELD_WAY_NEVER_FILLED=false
	$(RUN) fail c2_ack_after_answers iotlb_messages.m ACK_AFTER_ANSWERS=false
	$(RUN) fail c3_stale_waiters iotlb_pipeline.m PAGES=2 WAYS=2 STALE_WAITERS_JOIN=false
	$(RUN) fail c4_fill_match iotlb_pipeline.m PAGES=2 WAYS=2 FILL_MATCH_IN_CYCLE3=false
	$(RUN) fail r2_fill_skips_held iotlb_pipeline.m PAGES=2 WAYS=1 FILL_SKIPS_HELD_WAYS=false
	$(RUN) fail r8_write_replay iotlb_pipeline.m PAGES=2 WAYS=2 WRITE_REPLAYS_LOOKUPS=false
