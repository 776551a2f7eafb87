# C++ model library and its unit tests

MODEL_BUILD := $(BUILD)/model
MODEL_CXX ?= g++
MODEL_CXXFLAGS := -O2 -std=c++17 -Wall -Wextra -Imodel/include -MMD -MP

MODEL_SOURCES := $(sort $(wildcard model/src/*.cpp))
MODEL_OBJECTS := $(patsubst model/src/%.cpp,$(MODEL_BUILD)/src/%.o,$(MODEL_SOURCES))
MODEL_LIBRARY := $(MODEL_BUILD)/libpntmodel.a

MODEL_TEST_SOURCES := $(sort $(wildcard model/tests/*.cpp))
MODEL_TEST_OBJECTS := $(patsubst model/tests/%.cpp,$(MODEL_BUILD)/tests/%.o,$(MODEL_TEST_SOURCES))
MODEL_TEST_PROGRAM := $(MODEL_BUILD)/model_tests

$(MODEL_BUILD)/src/%.o: model/src/%.cpp
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_BUILD)/tests/%.o: model/tests/%.cpp
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -Imodel/tests -c $< -o $@

$(MODEL_LIBRARY): $(MODEL_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(MODEL_TEST_PROGRAM): $(MODEL_TEST_OBJECTS) $(MODEL_LIBRARY)
	$(MODEL_CXX) -o $@ $(MODEL_TEST_OBJECTS) $(MODEL_LIBRARY)

-include $(MODEL_OBJECTS:.o=.d) $(MODEL_TEST_OBJECTS:.o=.d)

# Every make reads these dependency files, and most checks link the library,
# so both are built before the checks run side by side.
CHECKS_PREPARE += $(MODEL_LIBRARY) $(MODEL_TEST_OBJECTS)

.PHONY: model-library model-test
model-library: $(MODEL_LIBRARY)

model-test: $(MODEL_TEST_PROGRAM)
	$(MODEL_TEST_PROGRAM)

CHECKS += model-test

# the RTL's design constants against the model's default loop parameters
.PHONY: design-defaults
design-defaults:
	$(PYTHON) tests/unit/check_defaults.py --selftest
	$(PYTHON) tests/unit/check_defaults.py

CHECKS += design-defaults
