BUILD ?= ../build/formal
RUMUR ?= rumur
CC ?= cc
THREADS ?= 3
TIME_LIMIT ?= 300

models := order_messages order_pipeline

.PHONY: model faults clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%

model: $(models:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# a time-out, a crash or any error fails the target
$(BUILD)/%.pass: $(BUILD)/%
	rm -f $@
	/usr/bin/time -f "%e s, %M KB" -o $(BUILD)/$*.time timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q "No error found" $(BUILD)/$*.log
	grep -E "states, .* rules fired" $(BUILD)/$*.log | tee $@
	cat $(BUILD)/$*.time

# every planted fault must make its model fail with the listed message
faults: | $(BUILD)
	./plant-faults $(BUILD) $(TIME_LIMIT)

clean:
	rm -rf $(BUILD)
