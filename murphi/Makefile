HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(HERE)../build/murphi)
RUMUR ?= rumur
THREADS ?= 2
LIMIT ?= 300
CC = cc
CFLAGS = -O2 -mcx16

DEADLOCK_ring_exchange = stuck
DEADLOCK_compute_buffer = off

MODELS = ring_exchange compute_buffer

# SEEDED BUGS
# Each one breaks a rule of the interface note in a copy of a model, and the
# run must then stop with the named error. The last one ends an exchange only
# when the transmit FIFO has drained, which delays the next hand-over.
SEEDS = ring_idle_early compute_key0_interlock compute_idle_early compute_late_handover

SEED_MODEL_ring_idle_early = ring_exchange
SEED_EDIT_ring_idle_early = /& engine\[e\].exchange_step = steps & engine\[e\].blocks_in = steps - 1/d
SEED_ERROR_ring_idle_early = packet lost in a run

SEED_MODEL_compute_key0_interlock = compute_buffer
SEED_EDIT_compute_key0_interlock = s/& readable(b) > w then/\& (fetch_key = 0 -> readable(b) > w) then/
SEED_ERROR_compute_key0_interlock = fetch read an old word

SEED_MODEL_compute_idle_early = compute_buffer
SEED_EDIT_compute_idle_early = s/& !handover & !exchanging & exchange_step = steps & !transmit_fifo.full then/\& !transmit_fifo.full then/
SEED_ERROR_compute_idle_early = at idle

SEED_MODEL_compute_late_handover = compute_buffer
SEED_EDIT_compute_late_handover = s/if exchanging & sent = BLOCK_WORDS & received = BLOCK_WORDS then/if exchanging \& sent = BLOCK_WORDS \& received = BLOCK_WORDS \& !transmit_fifo.full then/
SEED_ERROR_compute_late_handover = fetch read an old word

.PHONY: all check seeded clean
.SECONDARY:
.SECONDEXPANSION:

all: check seeded

check: $(MODELS:%=$(BUILD)/%.pass)

seeded: $(SEEDS:%=$(BUILD)/seed_%.caught)

$(BUILD):
	mkdir -p $@

# MODELS
$(BUILD)/%.c: $(HERE)%.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/%.exe: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.exe
	rm -f $@
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	  tail -n 12 $(BUILD)/$*.log; \
	  if [ $$status -ne 0 ]; then echo "$*: verifier exit $$status"; exit 1; fi
	grep -q "No error found" $(BUILD)/$*.log
	grep "states, .* rules fired" $(BUILD)/$*.log | tail -n 1 > $@

# SEEDED RUNS
$(BUILD)/seed_%.m: $(HERE)$$(SEED_MODEL_$$*).m $(HERE)Makefile | $(BUILD)
	sed -e '$(SEED_EDIT_$*)' $(HERE)$(SEED_MODEL_$*).m > $@
	! cmp -s $@ $(HERE)$(SEED_MODEL_$*).m

$(BUILD)/seed_%.c: $(BUILD)/seed_%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$(SEED_MODEL_$*)) --output $@ $<

$(BUILD)/seed_%.caught: $(BUILD)/seed_%.exe
	rm -f $@
	timeout $(LIMIT) $< > $(BUILD)/seed_$*.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "seed_$*: expected one error, verifier exit $$status"; exit 1; fi
	grep -q "$(SEED_ERROR_$*)" $(BUILD)/seed_$*.log
	grep -A 2 "error trace for the error" $(BUILD)/seed_$*.log | grep -v "^$$" | tail -n 1 > $@
	cat $@

clean:
	rm -rf $(BUILD)
