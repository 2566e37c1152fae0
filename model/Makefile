# Murphi models of the queue and link protocol, checked with rumur

BUILD ?= ../build/model
FAULT_CASES := ../tests/cases/model
MODELS := pipeline messages
FAULTS := $(basename $(notdir $(wildcard $(FAULT_CASES)/*.patch)))

export THREADS ?= 4
export LIMIT ?= 300

.PHONY: model model-faults tools $(MODELS:%=check-%) $(FAULTS:%=fault-%)

model: $(MODELS:%=check-%)

model-faults: $(FAULTS:%=fault-%)

tools:
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "$(CC) not found"; exit 1; }
	@command -v patch > /dev/null || { echo "patch not found"; exit 1; }

$(MODELS:%=check-%): check-%: %.m tools
	./check.sh $< $(BUILD)

# Each fault case is a patch of the models with the error it must produce on
# its first line that starts with "Expect:".
$(FAULTS:%=fault-%): fault-%: $(FAULT_CASES)/%.patch tools
	rm -rf $(BUILD)/faults/$*
	mkdir -p $(BUILD)/faults/$*/model
	cp $(MODELS:%=%.m) $(BUILD)/faults/$*/model/
	patch --quiet -p1 -d $(BUILD)/faults/$* < $<
	./check.sh $(BUILD)/faults/$*/model/$$(sed -n 's/^+++ b\/model\/\(.*\)/\1/p' $< | head -1) \
	    $(BUILD)/faults/$* "$$(sed -n 's/^Expect: //p' $< | head -1)"
