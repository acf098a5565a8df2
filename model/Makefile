# Murphi models of the update pipeline and the register port

OUT := $(abspath $(CURDIR)/../build/model)
THREADS ?= 4
LIMIT ?= 300
export OUT THREADS LIMIT

RUN := sh $(CURDIR)/run.sh
PIPELINE := $(CURDIR)/pipeline.m
REGPORT := $(CURDIR)/regport.m

.PHONY: all pipeline regport variants
all: pipeline regport variants

# Pipeline

.PHONY: pipeline_bid pipeline_ask pipeline_flow
pipeline: pipeline_bid pipeline_ask pipeline_flow

pipeline_bid:
	$(RUN) $@ $(PIPELINE) SIDE_FIRST=0 BACKPRESSURE=false

pipeline_ask:
	$(RUN) $@ $(PIPELINE) SIDE_FIRST=1 BACKPRESSURE=false

# rec_ready free to fall, and the liveness check, on five prices
pipeline_flow:
	$(RUN) $@ $(PIPELINE) PRICES=5 BACKPRESSURE=true

# Register port

regport:
	$(RUN) $@ $(REGPORT)

# Design rules taken out one at a time
#
# Each run must stop on the error named, and a pipeline counterexample is
# also written as a list of updates next to the log. One thread keeps the
# search order, and so the first error found, the same from run to run.

PIPELINE_VARIANTS := no_forward forward_s3 forward_any_side stale_free_map \
                     keep_younger no_replay fifo_full_only every_slot
REGPORT_VARIANTS := core_uses_held_request ack_follows_core core_req_is_reg_req \
                    no_busy short_port_reset read_data_cleared_by_reset
.PHONY: variants $(PIPELINE_VARIANTS) $(REGPORT_VARIANTS)
variants: $(PIPELINE_VARIANTS) $(REGPORT_VARIANTS)

no_forward.number := 1
no_forward.error := record differs from the book
forward_s3.number := 2
forward_s3.error := two pool slots with one price
forward_any_side.number := 3
forward_any_side.error := pool level inside or beyond the best end
stale_free_map.number := 4
stale_free_map.error := record differs from the book
keep_younger.number := 5
keep_younger.error := re-center while the sequencer is busy
no_replay.number := 6
no_replay.error := memory matches the book when idle
fifo_full_only.number := 7
fifo_full_only.error := record FIFO overflow
fifo_full_only.backpressure := true
every_slot.number := 8
every_slot.error := re-center while the sequencer is busy

$(PIPELINE_VARIANTS):
	THREADS=1 TRACE=full $(RUN) -f '$($@.error)' $@ $(PIPELINE) PRICES=5 \
	  BACKPRESSURE=$(or $($@.backpressure),false) VARIANT=$($@.number)
	awk -v side_first=0 -f $(CURDIR)/trace.awk $(OUT)/$@.log > $(OUT)/$@.trace

core_uses_held_request.number := 1
core_uses_held_request.error := write carries other data
ack_follows_core.number := 2
ack_follows_core.error := reg_ack fell while reg_req was high
core_req_is_reg_req.number := 3
core_req_is_reg_req.error := access started with no transfer in progress
no_busy.number := 4
no_busy.error := access started with no transfer in progress
short_port_reset.number := 5
short_port_reset.error := access started with no transfer in progress
read_data_cleared_by_reset.number := 6
read_data_cleared_by_reset.error := read data from another access

$(REGPORT_VARIANTS):
	THREADS=1 $(RUN) -f '$($@.error)' $@ $(REGPORT) VARIANT=$($@.number)
