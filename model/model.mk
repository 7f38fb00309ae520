MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16
RUMUR_FLAGS   ?= --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck

# Each run is a model file and, after the colon, the constants it overrides.
# messages-full has one slot beyond the reserve and one retry-queue place, so that the queue and a link
# can both fill, and no disable, which would otherwise free them.
MODEL_RUNS ?= messages:messages messages-full:messages,SLOTS=2,RQ_DEPTH=1,DISABLE=0 \
	pipeline-bank:pipeline,UNIT=0 pipeline-allocator:pipeline,UNIT=1

MODEL_FAULTS ?= \
	messages:FAULT_REFUSAL_NOT_STICKY \
	messages:FAULT_NO_CLEAR \
	messages:FAULT_RESEND_OFFERED \
	messages:FAULT_INPUT_IGNORES_COUNT \
	messages:FAULT_INPUT_NOT_STICKY \
	messages:FAULT_OVER_UNNUMBERED \
	messages:FAULT_INPUT_NO_DRAIN \
	messages:FAULT_BUSY_IGNORES_INPUT \
	messages:FAULT_NO_HELD_PLACES,SLOTS=2,RQ_DEPTH=1,DISABLE=0 \
	pipeline:FAULT_NO_FORWARD \
	pipeline:FAULT_NO_ROW_COMPARE \
	pipeline:FAULT_SHORT_PIPELINE \
	pipeline:FAULT_NO_FORWARD,UNIT=1 \
	pipeline:FAULT_SHORT_PIPELINE,UNIT=1

.PHONY: model model-faults model-tools

model-tools:
	@command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

# A run fails on any error, invariant, deadlock or liveness violation, and
# when it does not finish within MODEL_TIMEOUT seconds.
model: model-tools
	@mkdir -p $(MODEL_BUILD)
	@set -e; status=0; \
	for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; src=$${run#*:}; src=$${src%%,*}; sets=$${run#*:}; sets=$${sets#$$src}; \
	  work=$(MODEL_BUILD)/$$name; \
	  cp $(MODEL_DIR)/$$src.m $$work.m; \
	  for set in $$(echo $$sets | tr ',' ' '); do \
	    sed -i "s/^\(  $${set%%=*}\): [0-9]*;/\1: $${set#*=};/" $$work.m; \
	  done; \
	  rumur $(RUMUR_FLAGS) --output $$work.c $$work.m; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$work $$work.c -lpthread; \
	  if timeout $(MODEL_TIMEOUT) $$work > $$work.log 2>&1 && grep -q "No error found" $$work.log; then \
	    echo "PASS $$name: $$(grep -E 'states, .* rules fired' $$work.log | tr -s ' \t' ' ')"; \
	  else \
	    echo "FAIL $$name: see $$work.log"; grep -v Undefined $$work.log | tail -40; status=1; \
	  fi; \
	done; exit $$status

# Each fault must make its model fail with an error trace. The constants
# after the fault are set as for a run.
model-faults: model-tools
	@mkdir -p $(MODEL_BUILD)
	@set -e; status=0; \
	for fault in $(MODEL_FAULTS); do \
	  src=$${fault%%:*}; sets=$${fault#*:}; set=$${sets%%,*}; extra=$${sets#$$set}; \
	  work=$(MODEL_BUILD)/$$src-$$(echo $$set$$extra | tr 'A-Z_,=' 'a-z---'); \
	  cp $(MODEL_DIR)/$$src.m $$work.m; \
	  sed -i "s/^\(  $$set\): 0;/\1: 1;/" $$work.m; \
	  grep -q "^  $$set: 1;" $$work.m; \
	  for pair in $$(echo $$extra | tr ',' ' '); do \
	    sed -i "s/^\(  $${pair%%=*}\): [0-9]*;/\1: $${pair#*=};/" $$work.m; \
	  done; \
	  rumur $(RUMUR_FLAGS) --output $$work.c $$work.m; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$work $$work.c -lpthread; \
	  if timeout $(MODEL_TIMEOUT) $$work > $$work.log 2>&1; then code=0; else code=$$?; fi; \
	  if [ $$code = 0 ]; then \
	    echo "MISSED $$src $$set$$extra"; status=1; \
	  elif grep -q "error(s) found" $$work.log; then \
	    echo "CAUGHT $$src $$set$$extra: $$(grep -A4 'error trace for the error' $$work.log | sed -n 3p | tr -s ' \t' ' ')"; \
	  else \
	    echo "NOT RUN $$src $$set$$extra: exit $$code, see $$work.log"; status=1; \
	  fi; \
	done; exit $$status
