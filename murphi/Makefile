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

# Planted faults. Each patch in planted/ names its model and the error that
# the checker must stop on. A copy of the model with the patch applied passes
# only when it fails with that error.
PLANTED := $(basename $(notdir $(wildcard planted/*.patch)))

.PHONY: planted
planted: $(addprefix $(BUILD)/planted_,$(addsuffix .log,$(PLANTED)))

$(BUILD)/planted_%.log: planted/%.patch $(addsuffix .m,$(MODELS)) | $(BUILD)
	@model=$$(sed -n 's/^Model: //p' $<); \
	error=$$(sed -n 's/^Error: //p' $<); \
	cp $$model.m $(BUILD)/planted_$*.m; \
	patch -s $(BUILD)/planted_$*.m < $< || exit 1; \
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $(BUILD)/planted_$*.c $(BUILD)/planted_$*.m || exit 1; \
	$(CC) $(CFLAGS) -o $(BUILD)/planted_$* $(BUILD)/planted_$*.c -lpthread || exit 1; \
	status=0; \
	timeout 300 $(BUILD)/planted_$* > $@.tmp 2>&1 || status=$$?; \
	rm -f $(BUILD)/planted_$* $(BUILD)/planted_$*.c; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "$$error" $@.tmp; then \
	  echo "planted $*: $$model failed with \"$$error\""; \
	  mv $@.tmp $@; \
	else \
	  grep -v '^	 thread [0-9]*:' $@.tmp | tail -n 20; \
	  echo "planted $*: $$model did not fail with \"$$error\""; \
	  exit 1; \
	fi

$(BUILD):
	mkdir -p $@
