BUILD_DIR ?= $(abspath ../../build/model)
RUN := BUILD_DIR=$(BUILD_DIR) ./run_model.sh

.PHONY: model messages messages_reset pipeline_two_ways pipeline_one_way pipeline_one_page counterexamples

model: messages messages_reset pipeline_two_ways pipeline_one_way pipeline_one_page

# Two table changes and a core reset together run past five minutes, so they are checked apart.
messages:
	$(RUN) pass messages iotlb_messages.m CORE_RESET=false

messages_reset:
	$(RUN) pass messages_reset iotlb_messages.m TABLE_CHANGES=1

pipeline_two_ways:
	$(RUN) pass pipeline_two_ways iotlb_pipeline.m PAGES=2 WAYS=2 SB_ENTRIES=2 MISS_ENTRIES=1

# Two walks of two pages fit in five minutes only with page invalidations and a walker that
# takes every walk at once.
pipeline_one_way:
	$(RUN) pass pipeline_one_way iotlb_pipeline.m PAGES=2 WAYS=1 SB_ENTRIES=1 MISS_ENTRIES=2 EVERY_PAGE_KIND=false WALKER_WAITS=false

pipeline_one_page:
	$(RUN) pass pipeline_one_page iotlb_pipeline.m PAGES=1 WAYS=2 SB_ENTRIES=1 MISS_ENTRIES=2

# Each rule the checker added is switched off in turn, and the run must find its counterexample.
counterexamples:
	$(RUN) fail c1_held_way iotlb_messages.m PAGES=2 SB_ENTRIES=2 TABLE_CHANGES=1 HELD_WAY_NEVER_FILLED=false
	$(RUN) fail c1_held_way_pipeline iotlb_pipeline.m PAGES=2 WAYS=2 SB_ENTRIES=2 MISS_ENTRIES=1 HELD_WAY_NEVER_FILLED=false
	$(RUN) fail c2_ack_after_answers iotlb_messages.m ACK_AFTER_ANSWERS=false
	$(RUN) fail c3_stale_waiters iotlb_pipeline.m PAGES=1 WAYS=2 SB_ENTRIES=1 MISS_ENTRIES=2 STALE_WAITERS_REPLAY=false
	$(RUN) fail r2_fill_skips_held iotlb_pipeline.m PAGES=2 WAYS=1 SB_ENTRIES=1 MISS_ENTRIES=1 FILL_SKIPS_HELD_WAYS=false
	$(RUN) fail r8_write_replay iotlb_pipeline.m PAGES=2 WAYS=2 SB_ENTRIES=2 MISS_ENTRIES=1 WRITE_REPLAYS_LOOKUPS=false
	$(RUN) fail r9_fill_holds_set iotlb_pipeline.m PAGES=2 WAYS=1 SB_ENTRIES=1 MISS_ENTRIES=1 FILL_HOLDS_SET=false
	$(RUN) fail walk_and_fill_checks iotlb_pipeline.m PAGES=2 WAYS=2 SB_ENTRIES=2 MISS_ENTRIES=1 WALK_CHECKS_SCOREBOARD=false FILL_CHECKS_SCOREBOARD=false
