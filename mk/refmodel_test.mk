# Unit tests of the reference model, planted model bugs, and generated streams

MODEL_TEST_CXX ?= g++
MODEL_TEST_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
MODEL_TEST_OUT := $(BUILD)/model_tests
MODEL_TEST_BIN := $(MODEL_TEST_OUT)/wcd_model_tests
MODEL_TEST_SOURCES := $(wildcard model/tests/*.cpp)
MODEL_TEST_OBJECTS := $(patsubst model/tests/%.cpp,$(MODEL_TEST_OUT)/obj/%.o,$(MODEL_TEST_SOURCES))
MODEL_TEST_LIB := $(BUILD)/model/libwcdmodel.a

.PHONY: refmodel-test refmodel-mutants refmodel-streams-check

refmodel-test: refmodel refmodel-streams-check $(MODEL_TEST_BIN)
	$(MODEL_TEST_BIN)

$(MODEL_TEST_OUT)/obj/%.o: model/tests/%.cpp
	@mkdir -p $(dir $@)
	$(MODEL_TEST_CXX) $(MODEL_TEST_CXXFLAGS) -Imodel/include -MMD -MP -c $< -o $@

$(MODEL_TEST_BIN): $(MODEL_TEST_OBJECTS) $(MODEL_TEST_LIB)
	$(MODEL_TEST_CXX) $(MODEL_TEST_CXXFLAGS) -o $@ $^

-include $(MODEL_TEST_OBJECTS:.o=.d)

# Each mutant is a copy of the model with one planted fault, and the tests must fail on it
refmodel-mutants:
	python3 tests/plant_model_bugs.py --build $(MODEL_TEST_OUT)/mutants --jobs 3

# The committed generated streams must be exactly what the generator writes today
refmodel-streams-check:
	python3 tests/gen_streams.py check --scratch $(MODEL_TEST_OUT)/streams
