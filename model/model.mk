# Murphi model checking of the resequencer, outside CI. rumur comes from the
# Debian package of that name.

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

.PHONY: model model-ml-order model-reseq-pipe

model: model-ml-order model-reseq-pipe

$(MODEL_BUILD):
	mkdir -p $@

# Drain check: a state with no enabled rule is an error
$(MODEL_BUILD)/ml_order.c: model/murphi/ml_order.m | $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/reseq_pipe.c: model/murphi/reseq_pipe.m | $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/ml_order $(MODEL_BUILD)/reseq_pipe: %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on a failed invariant, assertion or cover, a
# deadlock or a read of an undefined value. A run past the timeout fails too.
model-ml-order: $(MODEL_BUILD)/ml_order
	timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1 || { tail -n 40 $<.log; exit 1; }
	tail -n 4 $<.log
	grep -q "No error found" $<.log

model-reseq-pipe: $(MODEL_BUILD)/reseq_pipe
	timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1 || { tail -n 40 $<.log; exit 1; }
	tail -n 4 $<.log
	grep -q "No error found" $<.log
