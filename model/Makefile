# Murphi models of the line protocol and the slice pipeline (Debian package rumur)

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
OUT ?= $(MODEL_DIR)/../build/model

RUMUR ?= rumur
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 4
LIMIT_S := 300

MODELS := line_protocol slice_pipeline slice_pipeline_requests slice_pipeline_range slice_pipeline_three

# The pipeline model itself runs the test range and the snoop with two cluster
# requests. With a third request as well it took five minutes, mostly in the
# liveness proof, so the third request is checked in configurations of its own,
# once with the snoop and once with the test range.
slice_pipeline_requests_EDITS := s/^  CLUSTER_OPS : 2;/  CLUSTER_OPS : 3;/; s/^  TEST_SET_ONE : true;/  TEST_SET_ONE : false;/
slice_pipeline_range_EDITS := s/^  CLUSTER_OPS : 2;/  CLUSTER_OPS : 3;/; s/^  SNOOP_OPS : 1;/  SNOOP_OPS : 0;/

# The pipeline once more with two buffers that take fills, so that an install
# can run while another buffer holds a pinned way. No snoop and no test range
# keep it small. All three cluster requests stay, because with two the buffer
# that holds the pin always installs first and the pin is never put to the test.
slice_pipeline_three_EDITS := s/^  BUFFERS : 2;/  BUFFERS : 3;/; s/^  RESERVED_BUFFER : 1;/  RESERVED_BUFFER : 2;/; \
  s/^  CLUSTER_OPS : 2;/  CLUSTER_OPS : 3;/; s/^  SNOOP_OPS : 1;/  SNOOP_OPS : 0;/; \
  s/^  TEST_SET_ONE : true;/  TEST_SET_ONE : false;/

CONFIGURATIONS := slice_pipeline_requests slice_pipeline_range slice_pipeline_three

# Fault switches of each model. Setting one false brings back a fault that the
# model must report.
line_protocol_FAULTS := MATCH_AT_COMPARE RESERVE_WB_BUFFER HOLD_UNTIL_ACK RESPONSE_IDS FOLLOW_IN_PIPELINE
slice_pipeline_FAULTS := STATE_BYPASS TAG_BYPASS BUFFER_BYPASS MATCH_AT_COMPARE SKIP_TEST_SETS WRITE_WAITS
# WRITE_LANDS shows only with three requests and the snoop.
slice_pipeline_requests_FAULTS := WRITE_LANDS
slice_pipeline_range_FAULTS := SKIP_TEST_SETS
slice_pipeline_three_FAULTS := PIN_COMMIT_WAY

.PHONY: all faults clean run-faults $(MODELS) $(foreach m,$(MODELS),$(m)-faults)

all: $(MODELS)

faults: $(foreach m,$(MODELS),$(m)-faults)

# A substitution that matches no line would leave a configuration unchanged.
$(CONFIGURATIONS:%=$(OUT)/%.m): $(OUT)/%.m: $(MODEL_DIR)/slice_pipeline.m
	@mkdir -p $(OUT)
	sed '$($*_EDITS)' $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq $$(echo '$($*_EDITS)' | grep -o 's/^' | wc -l) \
	  || { echo "model $*: a substitution matched no line"; rm -f $@; exit 1; }

$(CONFIGURATIONS:%=$(OUT)/%): %: %.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --pack-state off --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

# Deadlock is a state with no enabled rule other than the final idle one.
$(OUT)/%: $(MODEL_DIR)/%.m
	@mkdir -p $(OUT)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --pack-state off --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

# A run passes only when the verifier ends with no error within the limit.
$(MODELS): %: $(OUT)/%
	@echo "model $*: running, limit $(LIMIT_S) s"
	@start=$$(date +%s); \
	timeout $(LIMIT_S) $< > $(OUT)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -h "states, " $(OUT)/$*.log | tail -1 | sed 's/^[[:space:]]*/model $*: /'; \
	echo "model $*: $$((end - start)) s, exit $$status"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(OUT)/$*.log; then \
	  grep -h -A3 "error trace for" $(OUT)/$*.log; \
	  echo "model $*: FAIL"; exit 1; \
	fi; \
	echo "model $*: PASS"

# Each fault switch turned off must give an error trace, not a time-out or a crash.
line_protocol-faults slice_pipeline-faults: %-faults: $(MODEL_DIR)/%.m
	@$(MAKE) --no-print-directory SOURCE=$< NAME=$* run-faults

$(CONFIGURATIONS:%=%-faults): %-faults: $(OUT)/%.m
	@$(MAKE) --no-print-directory SOURCE=$< NAME=$* run-faults

run-faults:
	@mkdir -p $(OUT)/faults
	@failed=0; \
	for switch in $($(NAME)_FAULTS); do \
	  variant=$(OUT)/faults/$(NAME)_$$switch; \
	  sed "s/^  $$switch : true;/  $$switch : false;/" $(SOURCE) > $$variant.m; \
	  if cmp -s $(SOURCE) $$variant.m; then echo "fault $$switch: no such switch"; failed=1; continue; fi; \
	  $(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --pack-state off --output $$variant.c $$variant.m \
	    && $(CC) $(CFLAGS) -o $$variant $$variant.c -lpthread || { failed=1; continue; }; \
	  timeout $(LIMIT_S) $$variant > $$variant.log 2>&1; \
	  found=$$(grep -h -A2 "error trace for" $$variant.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ -n "$$found" ]; then echo "fault $$switch: found, $$found"; \
	  else echo "fault $$switch: NOT FOUND"; failed=1; fi; \
	done; \
	exit $$failed

clean:
	rm -rf $(OUT)
