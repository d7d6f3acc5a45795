BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra

SOURCES := main.cpp model.cpp trace.cpp compare.cpp incast.cpp
HEADERS := $(wildcard *.h)
OBJECTS := $(SOURCES:%.cpp=$(BUILD)/%.o)

$(BUILD)/policer_model: $(OBJECTS)
	$(CXX) $(CXXFLAGS) -o $@ $(OBJECTS)

$(BUILD)/%.o: %.cpp $(HEADERS) | $(BUILD)
	$(CXX) $(CXXFLAGS) -c -o $@ $<

$(BUILD):
	mkdir -p $@

selftest: $(BUILD)/policer_model
	./selftest.sh $(BUILD)/policer_model

# A failed criterion exits with 1 and is recorded, errors and replay mismatches stop the run.
# The target fails if any run missed the criterion.
# The tb runs use the top-level testbench's timing as read from its 10141f9 incast traces:
# grant operations 10 cycles after a cached grant and 32 after an uncached one, a framing
# cycle per packet, a 2 us random start and 100 cycles from grant issue to sender.
TESTBENCH_TIMING := --grant-spacing 10,32 --framing 1 --start-spread 150 --grant-delay 100

incast: $(BUILD)/policer_model
	mkdir -p $(BUILD)/incast
	fails=0; for t in model tb; do for p in spread one; do for r in 0 64; do for s in fifo rr; do \
	  run=$(BUILD)/incast/$$p-$$r-$$s; timing=; \
	  if [ $$t = tb ]; then run=$$run-tb; timing="$(TESTBENCH_TIMING)"; fi; \
	  $(BUILD)/policer_model incast --placement $$p --reorder $$r --switch $$s --seed 1 $$timing \
	    --trace $$run.trace --output $$run.out > $$run.log; \
	  status=$$?; [ $$status -le 1 ] || exit 1; [ $$status -eq 0 ] || fails=$$((fails + 1)); \
	  $(BUILD)/policer_model --check < $$run.trace > $$run.replay || exit 1; \
	  $(BUILD)/policer_model compare $$run.out $$run.replay > /dev/null || exit 1; \
	  echo "$$t timing, $$p reorder $$r $$s: $$(grep -E '^(deviation|result)' $$run.log | tr '\n' ' ')"; \
	done; done; done; done; \
	echo "$$fails of 16 runs missed the fairness criterion"; [ $$fails -eq 0 ]

clean:
	rm -rf $(BUILD)

.PHONY: selftest incast clean
