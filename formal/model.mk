# protocol models, run from the repository root

# an include must not change the including makefile's default goal
model_default_goal := $(.DEFAULT_GOAL)

MODEL_CHECK := sh formal/check_model.sh
MESSAGES_MODEL := formal/swap_messages.m
PIPELINE_MODEL := formal/tag_pipeline.m

.PHONY: model model-messages model-pipeline model-fault model-fault-messages model-fault-pipeline

model: model-messages model-pipeline

# one run per set of bounds, and the larger bounds leave out the
# liveness proof, which takes three times as long as the search
NO_LIVENESS := 's/^liveness /-- liveness /'

# message model
model-messages:
	$(MODEL_CHECK) $(MESSAGES_MODEL) messages_base pass
	$(MODEL_CHECK) $(MESSAGES_MODEL) messages_table pass $(NO_LIVENESS) \
	  's/^  MAX_ERRORS: 1;/  MAX_ERRORS: 2;/'
	$(MODEL_CHECK) $(MESSAGES_MODEL) messages_flush pass $(NO_LIVENESS) \
	  's/^  MAX_LINK_RESETS: 1;/  MAX_LINK_RESETS: 2;/' \
	  's/^  MAX_RESETS: 1;/  MAX_RESETS: 2;/' \
	  's/^  MAX_ERRORS: 1;/  MAX_ERRORS: 0;/'
	$(MODEL_CHECK) $(MESSAGES_MODEL) messages_reschedule pass $(NO_LIVENESS) \
	  's/^  MAX_SWAPS: 1;/  MAX_SWAPS: 2;/' \
	  's/^  MAX_ERRORS: 1;/  MAX_ERRORS: 0;/'
	$(MODEL_CHECK) $(MESSAGES_MODEL) messages_traffic pass $(NO_LIVENESS) \
	  's/^  MAX_REQUESTS: 2;/  MAX_REQUESTS: 3;/' \
	  's/^  MAX_ERRORS: 1;/  MAX_ERRORS: 0;/'
	$(MODEL_CHECK) $(MESSAGES_MODEL) messages_core pass $(NO_LIVENESS) \
	  's/^  MAX_CORE_RESETS: 1;/  MAX_CORE_RESETS: 2;/' \
	  's/^  MAX_RESETS: 1;/  MAX_RESETS: 2;/' \
	  's/^  MAX_ERRORS: 1;/  MAX_ERRORS: 0;/'

# pipeline model, where a core reset doubles the states, so the base run
# leaves out the liveness proof, which is made with the core reset at
# three requests and without it at four, and the run at five requests
# leaves the reset out
NO_CORE_RESET := 's/^  MAX_CORE_RESETS: 1;/  MAX_CORE_RESETS: 0;/' \
  's/^cover "request parked after a core reset"/-- &/' \
  's/^cover "fill beside the emptied pinned way"/-- &/' \
  's/^cover "commit.s tag write after a core reset"/-- &/'

model-pipeline:
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_base pass $(NO_LIVENESS)
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_reset_liveness pass \
	  's/^  MAX_REQUESTS: 4;/  MAX_REQUESTS: 3;/'
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_liveness pass $(NO_CORE_RESET)
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_traffic pass $(NO_LIVENESS) $(NO_CORE_RESET) \
	  's/^  MAX_REQUESTS: 4;/  MAX_REQUESTS: 5;/' \
	  's/^  MAX_SWAPS: 2;/  MAX_SWAPS: 1;/'

# planted bad rules, each run must report a model error
model-fault: model-fault-messages model-fault-pipeline

model-fault-messages:
	$(MODEL_CHECK) $(MESSAGES_MODEL) fault_written_flag fail \
	  's/^    elsif !swap.buffer\[s\]\[l\].written then$$/    elsif true then/'
	$(MODEL_CHECK) $(MESSAGES_MODEL) fault_flush_number fail \
	  's/^  if seq = flush_seq then$$/  if true then/' \
	  's/^  MAX_LINK_RESETS: 1;/  MAX_LINK_RESETS: 2;/' \
	  's/^  MAX_RESETS: 1;/  MAX_RESETS: 2;/' \
	  's/^  MAX_ERRORS: 1;/  MAX_ERRORS: 0;/'
	$(MODEL_CHECK) $(MESSAGES_MODEL) fault_old_vector_release fail \
	  's/^  & !old_vector_reader()$$/  \& true/'
	$(MODEL_CHECK) $(MESSAGES_MODEL) fault_parked_hold fail \
	  's/^         & entries\[e\].state != Parked$$/         \& true/' \
	  's/^  MAX_SWAPS: 1;/  MAX_SWAPS: 2;/' \
	  's/^  MAX_ERRORS: 1;/  MAX_ERRORS: 0;/'
	$(MODEL_CHECK) $(MESSAGES_MODEL) fault_waiter_admission fail \
	  's/^         & entries\[e\].state != WaitOlder;$$/         \& true;/' \
	  's/^  MAX_ERRORS: 1;/  MAX_ERRORS: 0;/'
	$(MODEL_CHECK) $(MESSAGES_MODEL) fault_cancel_waiting_read fail \
	  's/^      if !swap.buffer\[entries\[e\].seg\]\[entries\[e\].line\].written then$$/      if false then/'
	$(MODEL_CHECK) $(MESSAGES_MODEL) fault_commit_rewrite fail \
	  's/^  if swap.state != CopyIn then$$/  if swap.state = WriteOut | swap.state = Cancel then/'
	$(MODEL_CHECK) $(MESSAGES_MODEL) fault_release_waiting_read fail \
	  's/^  & no_buffer_reader()$$/  \& true/'
	$(MODEL_CHECK) $(MESSAGES_MODEL) fault_table_error_cancel fail \
	  's/^        near_send(SWAP_ID, NearVector, 0, 0, committed_vector());$$/        enter_cancel();/'
	$(MODEL_CHECK) $(MESSAGES_MODEL) fault_table_error_cancel_landed fail \
	  's/^        near_send(SWAP_ID, NearVector, 0, 0, committed_vector());$$/        enter_cancel();/' \
	  's/^  assert swap.state = CopyIn "swap cancelled after copy-in";$$/  -- a cancel in any phase/' \
	  's/^  MAX_REQUESTS: 2;/  MAX_REQUESTS: 0;/'
	$(MODEL_CHECK) $(MESSAGES_MODEL) fault_tag_before_table fail \
	  's/^  near_send(SWAP_ID, NearVector, 0, 0, committed_vector());$$/  tag_swapped := committed_vector(); near_send(SWAP_ID, NearVector, 0, 0, tag_swapped);/'
	$(MODEL_CHECK) $(MESSAGES_MODEL) fault_table_error_taken fail \
	  's/^      if err then$$/      if false then/'
	$(MODEL_CHECK) $(MESSAGES_MODEL) fault_reset_clears_swap fail \
	  's/^  if swap.state = Hold then$$/  if swap.state != Idle then/'
	$(MODEL_CHECK) $(MESSAGES_MODEL) fault_reset_near_not_resent fail \
	  's/^        swap.buffer\[near_port_seg()\]\[l\].out := OutPending;$$/        swap.buffer[near_port_seg()][l].out := OutDone;/'

model-fault-pipeline:
	$(MODEL_CHECK) $(PIPELINE_MODEL) fault_pipeline_old_vector fail \
	  's/^        & stage\[k\].hit & stage\[k\].swapped != home_swapped$$/        \& false/'
	$(MODEL_CHECK) $(PIPELINE_MODEL) fault_pipeline_candidate_way fail \
	  's/^       & !(filling & victim = stage\[k\].way) then$$/       then/' \
	  's/^       & ways\[stage\[k\].way\].valid & ways\[stage\[k\].way\].tag = 0$$/       \& true/'
	$(MODEL_CHECK) $(PIPELINE_MODEL) fault_pipeline_fill_wakeup fail \
	  's/^    if filling & fill_set = s then$$/    if false then/'
	$(MODEL_CHECK) $(PIPELINE_MODEL) fault_pipeline_fill_way fail \
	  's/^          if !chosen & ways\[w\].valid & ways\[w\].tag = fill_set then$$/          if false then/'
	$(MODEL_CHECK) $(PIPELINE_MODEL) fault_pipeline_no_parking fail \
	  's/^  elsif s = 0 & swap.state = Hold then$$/  elsif false then/'
	$(MODEL_CHECK) $(PIPELINE_MODEL) fault_pipeline_tag_before_table fail \
	  's/^  return swap.state = Commit & !swap.tag_written & swap.through = ThroughDone & !walking;$$/  return swap.state = Commit \& !swap.tag_written \& !walking;/'
	$(MODEL_CHECK) $(PIPELINE_MODEL) fault_pipeline_reset_clears_swap fail \
	  's/^  if swap.state = Hold then$$/  if swap.state != Idle then/'
	$(MODEL_CHECK) $(PIPELINE_MODEL) fault_pipeline_reset_no_park fail \
	  's/^  elsif s = 0 & reset_park then$$/  elsif false then/'
	$(MODEL_CHECK) $(PIPELINE_MODEL) fault_pipeline_reset_pinned_fill fail \
	  's/^          if !chosen & !ways\[w\].valid & !ways\[w\].pin then$$/          if !chosen \& !ways[w].valid then/'

.DEFAULT_GOAL := $(model_default_goal)
