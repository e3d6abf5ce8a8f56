# ==============================================================================
# model.mk
# Model checking of the tag, walk and tracker protocol
# ==============================================================================

MODEL_BUILD   := build/model
MODEL_THREADS := 3

# ------------------------------------------------------------------------------
# Runs that must pass
# ------------------------------------------------------------------------------

# Each run takes a model, sets some of its constants, and must finish in
# under five minutes with three threads.

MODEL_PASS := \
    protocol_walks \
    protocol_reorder \
    protocol_sharing \
    protocol_crowding \
    protocol_outbound \
    pipeline_split \
    pipeline_forward

protocol_walks_SOURCE    := model/protocol.m
protocol_walks_SET       :=

protocol_reorder_SOURCE  := model/protocol.m
protocol_reorder_SET     := TAG_COUNT=1 PORT_COUNT=1 ELEMENT_COUNT=3 ELEMENT_UNITS=2

protocol_sharing_SOURCE  := model/protocol.m
protocol_sharing_SET     := PORT_COUNT=1 ELEMENT_UNITS=2 ABORTS=false RESTARTS=false

protocol_crowding_SOURCE := model/protocol.m
protocol_crowding_SET    := TAG_COUNT=3 PORT_COUNT=1 ELEMENT_COUNT=1 ELEMENT_UNITS=2 ABORTS=false RESTARTS=false

protocol_outbound_SOURCE := model/protocol.m
protocol_outbound_SET    := PORT_COUNT=1 SLOT_COUNT=1 ELEMENT_COUNT=3 INBOUND=false OUTBOUND=true RESTARTS=false

pipeline_split_SOURCE    := model/pipeline.m
pipeline_split_SET       :=

pipeline_forward_SOURCE  := model/pipeline.m
pipeline_forward_SET     := ELEMENT_COUNT=3 ELEMENT_UNITS=1

# ------------------------------------------------------------------------------
# Runs that must fail
# ------------------------------------------------------------------------------

# Each finding's rule as first written, and the error that shows it. The last
# run takes the busy flop out of the pipeline to show the stale read check.

MODEL_FAIL := \
    finding_end_walks \
    finding_drop_error \
    finding_ack_walk \
    finding_ack_count \
    finding_write_back \
    finding_holey \
    finding_both_slots \
    finding_ack_requests \
    finding_behind \
    finding_finished \
    finding_limit \
    finding_retire_busy \
    check_stale_read

finding_end_walks_SOURCE    := model/protocol.m
finding_end_walks_SET       := END_SERVES_WALKS=false
finding_end_walks_EXPECT    := error for a frame in range

finding_drop_error_SOURCE   := model/protocol.m
finding_drop_error_SET      := DROP_WITH_ERROR=false
finding_drop_error_EXPECT   := deadlock

finding_ack_walk_SOURCE     := model/protocol.m
finding_ack_walk_SET        := ACK_AFTER_WALK=false
finding_ack_walk_EXPECT     := one port per tag's walks

finding_ack_count_SOURCE    := model/protocol.m
finding_ack_count_SET       := ACK_PER_COMMAND=false
finding_ack_count_EXPECT    := tag restarted with a command queued

finding_write_back_SOURCE   := model/protocol.m
finding_write_back_SET      := WRITE_BEFORE_LAST=false
finding_write_back_EXPECT   := retire of a live tag ignored while busy

finding_holey_SOURCE        := model/protocol.m
finding_holey_SET           := $(protocol_crowding_SET) HOLEY_REPLACED=false
finding_holey_EXPECT        := deadlock

finding_both_slots_SOURCE   := model/protocol.m
finding_both_slots_SET      := REPLACE_ONE_WAITING=false
finding_both_slots_EXPECT   := deadlock

finding_ack_requests_SOURCE := model/protocol.m
finding_ack_requests_SET    := ACK_AFTER_REQUESTS=false
finding_ack_requests_EXPECT := retire (passes a unit not moved|outside the current element)

finding_behind_SOURCE       := model/protocol.m
finding_behind_SET          := BEHIND_ON_RESPONSE=false
finding_behind_EXPECT       := deadlock

finding_finished_SOURCE     := model/protocol.m
finding_finished_SET        := FINISHED_STAYS=false
finding_finished_EXPECT     := refill returns a unit already moved

finding_limit_SOURCE        := model/protocol.m
finding_limit_SET           := LIMIT_PER_PORT=false
finding_limit_EXPECT        := range given up within the reorder limit

finding_retire_busy_SOURCE  := model/pipeline.m
finding_retire_busy_SET     := ELEMENT_UNITS=1 RETIRE_SETS_BUSY=false
finding_retire_busy_EXPECT  := retire of a live tag ignored

check_stale_read_SOURCE     := model/pipeline.m
check_stale_read_SET        := ELEMENT_UNITS=1 BUSY_CHECKED=false
check_stale_read_EXPECT     := stale context read

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

# A setting that names no constant of the model fails the run.
model_name  = $(firstword $(subst =, ,$(1)))
model_value = $(lastword $(subst =, ,$(1)))
model_set   = sed -i 's/^\(  $(call model_name,$(2)) *: *\)[^;]*;/\1$(call model_value,$(2));/' $(1) \
              && grep -q '^  $(call model_name,$(2)) *: *$(call model_value,$(2));' $(1) &&

define model_verifier
$(MODEL_BUILD)/$(1): $$($(1)_SOURCE) mk/model.mk
	@mkdir -p $(MODEL_BUILD)
	cp $$($(1)_SOURCE) $$@.m
	$$(foreach setting,$$($(1)_SET),$$(call model_set,$$@.m,$$(setting))) true
	rumur --quiet --deadlock-detection stuck --threads $(MODEL_THREADS) --output $$@.c $$@.m
	cc -O2 -mcx16 -o $$@ $$@.c -lpthread
endef

define model_pass
$(call model_verifier,$(1))

$(MODEL_BUILD)/$(1).log: $(MODEL_BUILD)/$(1)
	$$< > $$@.run 2>&1
	grep -q 'No error found' $$@.run
	mv $$@.run $$@
endef

define model_fail
$(call model_verifier,$(1))

$(MODEL_BUILD)/$(1).log: $(MODEL_BUILD)/$(1)
	! $$< > $$@.run 2>&1
	grep -qE "$$($(1)_EXPECT)" $$@.run
	mv $$@.run $$@
endef

$(foreach run,$(MODEL_PASS),$(eval $(call model_pass,$(run))))
$(foreach run,$(MODEL_FAIL),$(eval $(call model_fail,$(run))))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: model
model: $(MODEL_PASS:%=$(MODEL_BUILD)/%.log) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.log)
	@for run in $(MODEL_PASS) $(MODEL_FAIL); do \
	    printf '%-22s %s\n' $$run "$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$$run.log)"; \
	done
