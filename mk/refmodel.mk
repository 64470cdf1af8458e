# Reference model library, command-line front end and stream runs

BUILD ?= build
REFMODEL_CXX ?= g++
REFMODEL_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
REFMODEL_AR ?= ar

REFMODEL_OUT := $(BUILD)/model
REFMODEL_LIB := $(REFMODEL_OUT)/libwcdmodel.a
REFMODEL_CLI := $(REFMODEL_OUT)/wcd_model_cli
REFMODEL_SOURCES := $(wildcard model/src/*.cpp)
REFMODEL_OBJECTS := $(patsubst model/src/%.cpp,$(REFMODEL_OUT)/obj/%.o,$(REFMODEL_SOURCES))
REFMODEL_CLI_OBJECT := $(REFMODEL_OUT)/obj/cli/wcd_model_cli.o
REFMODEL_CASES := $(wildcard tests/cases/*.stream)

.PHONY: refmodel refmodel-cases

refmodel: $(REFMODEL_LIB) $(REFMODEL_CLI)

$(REFMODEL_OUT)/obj/%.o: model/src/%.cpp
	@mkdir -p $(dir $@)
	$(REFMODEL_CXX) $(REFMODEL_CXXFLAGS) -Imodel/include -MMD -MP -c $< -o $@

$(REFMODEL_CLI_OBJECT): model/cli/wcd_model_cli.cpp
	@mkdir -p $(dir $@)
	$(REFMODEL_CXX) $(REFMODEL_CXXFLAGS) -Imodel/include -MMD -MP -c $< -o $@

$(REFMODEL_LIB): $(REFMODEL_OBJECTS)
	@rm -f $@
	$(REFMODEL_AR) rcs $@ $^

$(REFMODEL_CLI): $(REFMODEL_CLI_OBJECT) $(REFMODEL_LIB)
	$(REFMODEL_CXX) $(REFMODEL_CXXFLAGS) -o $@ $^

-include $(REFMODEL_OBJECTS:.o=.d) $(REFMODEL_CLI_OBJECT:.o=.d)

# Every stream runs even after a failure, so the log names all of them
refmodel-cases: $(REFMODEL_CLI)
	@if [ -z "$(REFMODEL_CASES)" ]; then echo "refmodel-cases: no streams in tests/cases" >&2; exit 1; fi
	@mkdir -p $(REFMODEL_OUT)/cases
	@failed=0; \
	for stream in $(REFMODEL_CASES); do \
	  log=$(REFMODEL_OUT)/cases/$$(basename $$stream .stream).log; \
	  if $(REFMODEL_CLI) $$stream --quiet > $$log 2>&1; then echo "PASS $$stream"; \
	  else echo "FAIL $$stream (see $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "refmodel-cases: $(words $(REFMODEL_CASES)) streams, $$failed failed"; \
	test $$failed -eq 0
