# PROTOCOL MODELS

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(MODEL_DIR)/../build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_RUNS := link pipe pipe_progress pipe_traffic pipe_stream

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	cp $(MODEL_DIR)/link.m $(MODEL_BUILD)/link.m
	cp $(MODEL_DIR)/pipe.m $(MODEL_BUILD)/pipe.m
	sed 's/^  PROGRESS_RUN: false;/  PROGRESS_RUN: true;/' $(MODEL_DIR)/pipe.m > $(MODEL_BUILD)/pipe_progress.m
	@grep -q '^  PROGRESS_RUN: true;' $(MODEL_BUILD)/pipe_progress.m || { echo "model: progress run not selected"; exit 1; }
	sed 's/^  TRAFFIC_RUN: false;/  TRAFFIC_RUN: true;/' $(MODEL_DIR)/pipe.m > $(MODEL_BUILD)/pipe_traffic.m
	sed 's/^  STREAM: false;/  STREAM: true;/' $(MODEL_BUILD)/pipe_traffic.m > $(MODEL_BUILD)/pipe_stream.m
	@grep -q '^  TRAFFIC_RUN: true;' $(MODEL_BUILD)/pipe_traffic.m || { echo "model: traffic run not selected"; exit 1; }
	@grep -q '^  STREAM: true;' $(MODEL_BUILD)/pipe_stream.m || { echo "model: stream run not selected"; exit 1; }
	@failed=""; \
	for run in $(MODEL_RUNS); do \
	  echo "model: $$run"; \
	  rumur --quiet --threads $(MODEL_THREADS) --set-capacity 1073741824 \
	    --output $(MODEL_BUILD)/$$run.c $(MODEL_BUILD)/$$run.m || { failed="$$failed $$run"; continue; }; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$run $(MODEL_BUILD)/$$run.c || { failed="$$failed $$run"; continue; }; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$run > $(MODEL_BUILD)/$$run.log 2>&1; \
	  status=$$?; \
	  echo "model: $$run exit $$status after $$(( $$(date +%s) - start )) s"; \
	  grep -A2 -E 'error trace for|States Explored|State Space Explored' $(MODEL_BUILD)/$$run.log | grep -v -- '^--$$' | grep -v 'rules fired and'; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$run.log; then failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "model: FAILED:$$failed (logs in $(MODEL_BUILD))"; exit 1; fi; \
	echo "model: all runs passed"
