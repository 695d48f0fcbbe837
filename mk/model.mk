# Tag protocol models

MODEL_BUILD ?= build/model_check
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_RUN = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) MODEL_SECONDS=$(MODEL_SECONDS) model/run_model.sh

# Counterexample runs use one thread, so that the search order, and with it
# the first error found and its trace, is the same on every run.
MODEL_CASE = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=1 MODEL_SECONDS=$(MODEL_SECONDS) model/run_model.sh

# Each counterexample run turns one added rule off and must find its error.
# Runs that do not involve a core reset leave it out, for shorter traces.
model:
	$(MODEL_RUN) model/tag_protocol.m tag_protocol pass
	$(MODEL_RUN) model/lane_pipeline.m lane_pipeline pass
	$(MODEL_CASE) model/tag_protocol.m tag_case_reserve "plain data is never tagged" RESERVE_LINE=false RESETS=0
	$(MODEL_CASE) model/tag_protocol.m tag_case_replay_stores "plain data is never tagged" REPLAY_STORES=false RESETS=0
	$(MODEL_CASE) model/tag_protocol.m tag_case_store_order "load sees the data of a younger store" STORE_AFTER_LOAD_DONE=false RESETS=0
	$(MODEL_CASE) model/tag_protocol.m tag_case_masked_store "tag lost by a store that does not write its granule" WRITE_ACTIVE_GRANULES=false RESETS=0
	$(MODEL_CASE) model/tag_protocol.m tag_case_hold_miss "plain data is never tagged" HOLD_MISS_IN_ROUND=false RESETS=0
	$(MODEL_CASE) model/tag_protocol.m tag_case_gate "deadlock" TAG_CHANGE_AFTER_GATE=false RESETS=0
	$(MODEL_CASE) model/tag_protocol.m tag_case_reset_invalidate "INVALIDATE while an INV_ACK is owed" DROP_INVALIDATE_IN_RESET=false
	$(MODEL_CASE) model/tag_protocol.m tag_case_reset_release "deadlock" RELEASE_ON_RESET=false
	$(MODEL_CASE) model/tag_protocol.m tag_case_generation "plain data is never tagged" CHECK_GENERATION=false
	$(MODEL_CASE) model/lane_pipeline.m lane_case_mark "tag returned that memory does not hold" MARK_SAME_CYCLE_READS=false
	$(MODEL_CASE) model/lane_pipeline.m lane_case_fill_wake "deadlock" FILL_WAKES_E4=false
	$(MODEL_CASE) model/lane_pipeline.m lane_case_fill_port "fill waits at most one cycle" FILL_TAKES_PORT=false
	$(MODEL_CASE) model/lane_pipeline.m lane_case_fault "failing element waits for the fault record" FAULT_PER_OPERATION=false
