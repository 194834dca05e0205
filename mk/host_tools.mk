# ----------------------------------------------------------------------------
# host_tools.mk: host command-line program and trace decoder
# ----------------------------------------------------------------------------

HOST_TOOLS_BUILD    := $(BUILD)/host
HOST_TOOLS_CXX      := g++
HOST_TOOLS_CXXFLAGS := -O2 -std=c++17 -Wall -Wextra -Ihost -Ihost/tools -Imodel
HOST_TOOLS_HEADERS  := $(wildcard host/*.h host/tools/*.h)
HOST_TOOLS_LIBRARY  := $(HOST_TOOLS_BUILD)/libdunbar_host.a
HOST_TOOLS_TRACE    := $(HOST_TOOLS_BUILD)/dunbar-trace
HOST_TOOLS_HOST     := $(HOST_TOOLS_BUILD)/dunbar-host

.PHONY: host-tools host-tools-test

host-tools: $(HOST_TOOLS_TRACE) $(HOST_TOOLS_HOST)

$(HOST_TOOLS_BUILD)/tools/%.o: host/tools/%.cpp $(HOST_TOOLS_HEADERS)
	@mkdir -p $(HOST_TOOLS_BUILD)/tools
	$(HOST_TOOLS_CXX) $(HOST_TOOLS_CXXFLAGS) -c $< -o $@

$(HOST_TOOLS_TRACE): $(addprefix $(HOST_TOOLS_BUILD)/tools/,dunbar_trace.o trace_records.o)
	$(HOST_TOOLS_CXX) $(HOST_TOOLS_CXXFLAGS) $^ -o $@

# The library archive links the model, so the model library follows it
$(HOST_TOOLS_HOST): $(addprefix $(HOST_TOOLS_BUILD)/tools/,dunbar_host.o pose_file.o trace_records.o) \
                    $(HOST_TOOLS_LIBRARY) $(MODEL_LIB)
	$(HOST_TOOLS_CXX) $(HOST_TOOLS_CXXFLAGS) $^ -o $@

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

HOST_TOOLS_CASES := tests/cases/host

host-tools-test: host-tools $(MODEL_BUILD)/vcc_model
	python3 host/tools/test_tools.py --trace $(HOST_TOOLS_TRACE) --host $(HOST_TOOLS_HOST) \
	  --vcc-model $(MODEL_BUILD)/vcc_model --cases $(HOST_TOOLS_CASES) --work $(HOST_TOOLS_BUILD)/test

CI_TARGETS += host-tools-test
