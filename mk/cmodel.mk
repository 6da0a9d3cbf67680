# Bit-exact C++ model, its unit tests and the full-size studies
MODEL_BUILD := $(BUILD)/model
MODEL_CXX ?= g++
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Werror -Imodel/include -Imodel/dpi
MODEL_LIB_SRC := model/src/hash.cc model/src/parser.cc model/src/model.cc model/dpi/shun_model_dpi.cc
MODEL_HEADERS := model/include/shun_model.h model/include/hash_matrices.h model/dpi/shun_model_dpi.h
MODEL_LIB_OBJ := $(patsubst %.cc,$(MODEL_BUILD)/obj/%.o,$(MODEL_LIB_SRC))

$(MODEL_BUILD)/obj/%.o: %.cc $(MODEL_HEADERS)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_BUILD)/libshun_model.a: $(MODEL_LIB_OBJ)
	rm -f $@
	ar rcs $@ $^

$(MODEL_BUILD)/unit_tests: model/tests/unit_tests.cc $(MODEL_BUILD)/libshun_model.a $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_BUILD)/libshun_model.a -o $@

$(MODEL_BUILD)/studies: model/studies/studies.cc $(MODEL_BUILD)/libshun_model.a $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_BUILD)/libshun_model.a -o $@

# Build the model and run its unit tests
CHECKS += model-unit
.PHONY: check-model-unit
check-model-unit: $(MODEL_BUILD)/unit_tests
	$(MODEL_BUILD)/unit_tests

# Run the full-size studies and rewrite their record
.PHONY: studies-model
studies: studies-model
studies-model: $(MODEL_BUILD)/studies
	$(MODEL_BUILD)/studies --out runs/model-studies.md
