BUILD ?= $(abspath $(CURDIR)/../../build/model/protocol)
RUMUR ?= rumur
CC = gcc
CFLAGS = -std=c11 -O2 -mcx16
RUMUR_FLAGS = --threads 1 --deadlock-detection stuck
TIME_LIMIT = 300

MODELS = messages tracker

# variants that must fail, with the message that they must fail with
messages_without_hold = HOLD_SECOND_REUSE: false|flit of an ended life accepted into a new request
messages_without_quiet = QUIET_PERIOD: false|flit of an ended life accepted into a new request
tracker_without_reservation = RESERVE_AT_PICK: false|tag FIFO overflow
tracker_short_data_delay = DATA_STAGES: 1|write command without its data
VARIANTS = messages_without_hold messages_without_quiet tracker_without_reservation tracker_short_data_delay

.PHONY: all model counterexamples clean FORCE

all: model

model: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

counterexamples: $(addprefix $(BUILD)/,$(addsuffix .fail,$(VARIANTS)))

$(BUILD):
	mkdir -p $@

# a model passes only when the checker finishes in time and reports no error
$(BUILD)/%.pass: %.m FORCE | $(BUILD)
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) $< --output $(BUILD)/$*.c
	$(CC) $(CFLAGS) $(BUILD)/$*.c -o $(BUILD)/$* -lpthread
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -A2 "^State Space Explored" $(BUILD)/$*.log | tail -n 1; \
	echo "$*: exit $$status after $$((end - start)) s"; \
	[ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$*.log && touch $@

# a variant passes only when the checker finds the expected error
$(BUILD)/%.fail: $(addsuffix .m,$(MODELS)) FORCE | $(BUILD)
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found"; exit 1; }
	@model=$$(echo $* | sed 's/_.*//'); \
	setting=$$(echo '$($*)' | cut -d'|' -f1); \
	message=$$(echo '$($*)' | cut -d'|' -f2); \
	name=$${setting%%:*}; \
	grep -q "^  $$name: " $$model.m || { echo "$*: no constant $$name in $$model.m"; exit 1; }; \
	sed "s/^  $$name: .*/  $$setting;/" $$model.m > $(BUILD)/$*.m; \
	$(RUMUR) $(RUMUR_FLAGS) $(BUILD)/$*.m --output $(BUILD)/$*.c && \
	$(CC) $(CFLAGS) $(BUILD)/$*.c -o $(BUILD)/$* -lpthread || exit 1; \
	rm -f $@; \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	steps=$$(grep -c "^Rule .* fired" $(BUILD)/$*.log); \
	if [ $$status -eq 1 ] && grep -q "$$message" $(BUILD)/$*.log; then \
		echo "$*: fails as expected after $$steps steps: $$message"; touch $@; \
	else \
		echo "$*: exit $$status, expected the error: $$message"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)

FORCE:
