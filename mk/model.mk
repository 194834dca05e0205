# ----------------------------------------------------------------------------
# model.mk: bit-exact model library, tests, rates and testbench cases
# ----------------------------------------------------------------------------

MODEL_BUILD    := $(BUILD)/model
MODEL_CXX      := g++
MODEL_CXXFLAGS := -O2 -std=c++17 -Wall -Wextra -Imodel
MODEL_HEADERS  := $(wildcard model/*.h)
MODEL_SOURCES  := model/secded.cpp model/raster.cpp model/map.cpp model/exact.cpp \
                  model/checker.cpp model/workload.cpp
MODEL_OBJECTS  := $(MODEL_SOURCES:model/%.cpp=$(MODEL_BUILD)/%.o)
MODEL_LIB      := $(MODEL_BUILD)/libvcc_model.a
MODEL_SECONDS  ?= 60

.PHONY: model-lib model-test model-fault model-rates model-cases

model-lib: $(MODEL_LIB)

$(MODEL_BUILD)/%.o: model/%.cpp $(MODEL_HEADERS)
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(MODEL_BUILD)/test_model: model/test_model.cpp $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

$(MODEL_BUILD)/vcc_model: model/vcc_model_main.cpp $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

# Same tests on a rasterizer built without the error bound, and on one that
# caps the inflated half extent at 3,072 even above it
$(MODEL_BUILD)/fault/test_model: model/test_model.cpp $(MODEL_SOURCES) $(MODEL_HEADERS)
	@mkdir -p $(MODEL_BUILD)/fault
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -DVCC_FAULT_DROP_E $< $(MODEL_SOURCES) -o $@

$(MODEL_BUILD)/fault_cap/test_model: model/test_model.cpp $(MODEL_SOURCES) $(MODEL_HEADERS)
	@mkdir -p $(MODEL_BUILD)/fault_cap
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -DVCC_FAULT_MARGIN_CAP $< $(MODEL_SOURCES) -o $@

# Each planted fault must make the miss tests fail.
model-fault: $(MODEL_BUILD)/fault/test_model $(MODEL_BUILD)/fault_cap/test_model
	! $< --seconds 10 --margin-rounds 20 > $(MODEL_BUILD)/fault/test.log
	grep -q '^FAIL random boxes against exact overlap' $(MODEL_BUILD)/fault/test.log
	grep -q '^FAIL grazing' $(MODEL_BUILD)/fault/test.log
	grep '^FAIL' $(MODEL_BUILD)/fault/test.log | sed 's/^/planted fault caught: /'
	! $(MODEL_BUILD)/fault_cap/test_model --seconds 2 --margin-rounds 20 > $(MODEL_BUILD)/fault_cap/test.log
	grep -q '^FAIL margin cap' $(MODEL_BUILD)/fault_cap/test.log
	grep -q '^FAIL margin no-miss: .* [1-9][0-9]* against the host' $(MODEL_BUILD)/fault_cap/test.log
	grep '^FAIL' $(MODEL_BUILD)/fault_cap/test.log | sed 's/^/planted cap fault caught: /'

# The committed cases must be what the model writes now. The timing probes,
# the floorplan listing and the host tool cases beside them are written by
# other tools or by hand.
model-test: model-fault $(MODEL_BUILD)/test_model $(MODEL_BUILD)/vcc_model
	rm -rf $(MODEL_BUILD)/cases && mkdir -p $(MODEL_BUILD)/cases
	$(MODEL_BUILD)/vcc_model cases $(MODEL_BUILD)/cases > /dev/null
	diff -r -x README.rst -x timing -x floorplan -x host -x ooc tests/cases $(MODEL_BUILD)/cases
	$(MODEL_BUILD)/test_model --seconds $(MODEL_SECONDS)

model-rates: $(MODEL_BUILD)/vcc_model
	$< rates

model-cases: $(MODEL_BUILD)/vcc_model
	mkdir -p tests/cases
	$< cases tests/cases
