# Murphi models of the request protocol and the box and output pipelines

BUILD ?= ../build/murphi
THREADS ?= 2
MODELS := request_protocol stack_output_pipeline

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

.PHONY: model
model: $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS)))

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A model passes only when the checker finishes and reports no error.
$(BUILD)/%.log: $(BUILD)/%
	timeout 300 $< > $@.tmp 2>&1 || { tail -n 60 $@.tmp; exit 1; }
	grep -q '^	No error found' $@.tmp || { tail -n 60 $@.tmp; exit 1; }
	grep -v '^	 thread [0-9]*:' $@.tmp | tail -n 8
	mv $@.tmp $@

$(BUILD):
	mkdir -p $@
