# Murphi models of the shard's chain protocol (make model, outside CI)

MODEL_DIR := build/model
MODEL_SOURCES := $(wildcard model/murphi/*.m)
MODEL_THREADS := 2
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16 -pthread
MODEL_TIMEOUT := 300

# Runs: model, switches, the line the log must hold, threads and time limit.
# Runs that are meant to fail use one thread, so the search is breadth first
# and the counterexample is a shortest one.
model_src_messages := chain_messages
model_expect_messages := No error found

model_src_messages_credit_after_tailcall := chain_messages
model_set_messages_credit_after_tailcall := CREDIT_AFTER_TAILCALL=true
model_expect_messages_credit_after_tailcall := deadlock
model_threads_messages_credit_after_tailcall := 1

model_src_messages_release_searches := chain_messages
model_set_messages_release_searches := RELEASE_SEARCHES=true
model_expect_messages_release_searches := invariant "parked only behind a packet in flight" failed
model_threads_messages_release_searches := 1

model_src_pipeline_frozen := shard_pipeline
model_expect_pipeline_frozen := lookup updated from a stale context
model_threads_pipeline_frozen := 1

model_src_pipeline_eco := shard_pipeline
model_set_pipeline_eco := ECO_FORWARD=true
model_expect_pipeline_eco := No error found
model_timeout_pipeline_eco := 1200

model_src_pipeline_eco_one_bank := shard_pipeline
model_set_pipeline_eco_one_bank := ECO_FORWARD=true BANK_OF_Y=0
model_expect_pipeline_eco_one_bank := No error found
model_timeout_pipeline_eco_one_bank := 1200

model_src_pipeline_eco_three_entries := shard_pipeline
model_set_pipeline_eco_three_entries := ECO_FORWARD=true CHAIN_ENTRIES=3
model_expect_pipeline_eco_three_entries := No error found
model_timeout_pipeline_eco_three_entries := 1200

model_src_pipeline_s2_forward := shard_pipeline
model_set_pipeline_s2_forward := ECO_FORWARD=true S2_FORWARD=true
model_expect_pipeline_s2_forward := released packet updated from a stale context
model_threads_pipeline_s2_forward := 1

model_src_pipeline_merge_ignores_park := shard_pipeline
model_set_pipeline_merge_ignores_park := ECO_FORWARD=true MERGE_IGNORES_PARK=true
model_expect_pipeline_merge_ignores_park := invariant "every parked record belongs to a chain entry" failed
model_threads_pipeline_merge_ignores_park := 1

model_src_pipeline_direct_park_write := shard_pipeline
model_set_pipeline_direct_park_write := ECO_FORWARD=true DIRECT_PARK_WRITE=true
model_expect_pipeline_direct_park_write := two park records written through one write port
model_threads_pipeline_direct_park_write := 1

model_src_pipeline_reads_first := shard_pipeline
model_set_pipeline_reads_first := ECO_FORWARD=true READS_FIRST=true BANK_OF_Y=0 BUFFER_ENTRIES=2
model_expect_pipeline_reads_first := No error found

model_src_pipeline_reads_first_one_buffer := shard_pipeline
model_set_pipeline_reads_first_one_buffer := ECO_FORWARD=true READS_FIRST=true BANK_OF_Y=0 BUFFER_ENTRIES=1
model_expect_pipeline_reads_first_one_buffer := invariant "write buffer within its entries" failed
model_threads_pipeline_reads_first_one_buffer := 1

# Storage one short of its largest occupancy, at the model's sizes and at the
# RTL's queue sizes. pipeline_eco and pipeline_eco_one_bank hold the queue and
# the buffer at that occupancy. With two flow indices a write buffer reaches
# three entries, not the RTL's four, which need two pairs of merges of one bank
# at two edges running; make bench-depth shows the RTL's bound.
model_src_pipeline_queue_one_register := shard_pipeline
model_set_pipeline_queue_one_register := ECO_FORWARD=true QUEUE_REGISTERS=1
model_expect_pipeline_queue_one_register := invariant "park write queue within its registers" failed
model_threads_pipeline_queue_one_register := 1

model_src_pipeline_buffer_two_entries := shard_pipeline
model_set_pipeline_buffer_two_entries := ECO_FORWARD=true BANK_OF_Y=0 BUFFER_ENTRIES=2
model_expect_pipeline_buffer_two_entries := invariant "write buffer within its entries" failed
model_threads_pipeline_buffer_two_entries := 1

model_src_pipeline_rtl_queue_two_registers := shard_pipeline
model_set_pipeline_rtl_queue_two_registers := ECO_FORWARD=true CHAIN_ENTRIES=6 PARK_RECORDS=4 \
  RESULT_SLOTS=4 QUEUE_PLACES=4 QUEUE_REGISTERS=2
model_expect_pipeline_rtl_queue_two_registers := invariant "park write queue within its registers" failed
model_threads_pipeline_rtl_queue_two_registers := 1
model_timeout_pipeline_rtl_queue_two_registers := 600

# With no room above a lone buffered write, the write waits behind a lane head
# that waits for a park record, which waits for a write-back.
model_src_pipeline_no_room := shard_pipeline
model_set_pipeline_no_room := ECO_FORWARD=true BUFFER_ROOM=0 BUFFER_ENTRIES=2
model_expect_pipeline_no_room := deadlock
model_threads_pipeline_no_room := 1

MODEL_RUNS := messages messages_credit_after_tailcall messages_release_searches \
  pipeline_frozen pipeline_eco pipeline_eco_one_bank pipeline_eco_three_entries \
  pipeline_s2_forward pipeline_merge_ignores_park pipeline_direct_park_write \
  pipeline_reads_first pipeline_reads_first_one_buffer \
  pipeline_queue_one_register pipeline_buffer_two_entries \
  pipeline_rtl_queue_two_registers pipeline_no_room

.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier $(MODEL_DIR)/%.log

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.result)
	@cat $^

# variant source
$(MODEL_DIR)/%.m: $(MODEL_SOURCES) model/model.mk
	@mkdir -p $(@D)
	sed -e '' $(foreach s,$(model_set_$*),-e 's/^\(  $(firstword $(subst =, ,$(s)))\): [a-z0-9]*;/\1: $(lastword $(subst =, ,$(s)));/') \
	  model/murphi/$(model_src_$*).m > $@
	@for s in $(model_set_$*); do \
	  grep -q "^  $${s%%=*}: $${s#*=};" $@ || { echo "$*: switch $$s not set"; exit 1; }; \
	done

# verifier
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur --colour off --threads $(or $(model_threads_$*),$(MODEL_THREADS)) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $<

# The verifier exits non-zero when it finds an error, which some runs expect,
# so the result is judged from the log alone.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	timeout $(or $(model_timeout_$*),$(MODEL_TIMEOUT)) ./$< > $@ 2>&1 || true

$(MODEL_DIR)/%.result: $(MODEL_DIR)/%.log
	@grep -q -F '$(model_expect_$*)' $< \
	  || { echo "$*: expected '$(model_expect_$*)', see $<"; exit 1; }
	@grep -q "rules fired in" $< || { echo "$*: run did not finish, see $<"; exit 1; }
	@printf '%-40s %s, %s\n' '$*' '$(model_expect_$*)' \
	  "$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $< | tail -1)" > $@
