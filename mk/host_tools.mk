# ----------------------------------------------------------------------------
# host_tools.mk: host command-line program and trace decoder
# ----------------------------------------------------------------------------

HOST_TOOLS_BUILD    := $(BUILD)/host
HOST_TOOLS_CXX      := g++
HOST_TOOLS_CXXFLAGS := -O2 -std=c++17 -Wall -Wextra -Ihost -Ihost/tools -Imodel
HOST_TOOLS_HEADERS  := $(wildcard host/*.h host/tools/*.h model/*.h)
HOST_TOOLS_LIBRARY  := $(HOST_TOOLS_BUILD)/libdunbar_host.a
HOST_TOOLS_TRACE    := $(HOST_TOOLS_BUILD)/dunbar-trace
HOST_TOOLS_HOST     := $(HOST_TOOLS_BUILD)/dunbar-host

# model.mk is read after this file, so its names are spelled out here
HOST_TOOLS_MODEL_LIB := $(BUILD)/model/libvcc_model.a
HOST_TOOLS_MODEL_BIN := $(BUILD)/model/vcc_model

.PHONY: host-tools host-tools-test

host-tools: $(HOST_TOOLS_TRACE) $(HOST_TOOLS_HOST)

$(HOST_TOOLS_BUILD)/tools/%.o: host/tools/%.cpp $(HOST_TOOLS_HEADERS)
	@mkdir -p $(HOST_TOOLS_BUILD)/tools
	$(HOST_TOOLS_CXX) $(HOST_TOOLS_CXXFLAGS) -c $< -o $@

$(HOST_TOOLS_TRACE): $(addprefix $(HOST_TOOLS_BUILD)/tools/,dunbar_trace.o trace_records.o)
	$(HOST_TOOLS_CXX) $(HOST_TOOLS_CXXFLAGS) $^ -o $@

# The archive calls the model, so the model library comes last
$(HOST_TOOLS_HOST): $(addprefix $(HOST_TOOLS_BUILD)/tools/,dunbar_host.o pose_file.o trace_records.o) \
                    $(HOST_TOOLS_LIBRARY) $(HOST_TOOLS_MODEL_LIB)
	$(HOST_TOOLS_CXX) $(HOST_TOOLS_CXXFLAGS) $^ -o $@

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

HOST_TOOLS_CASES := tests/cases/host

host-tools-test: host-tools $(HOST_TOOLS_MODEL_BIN)
	python3 host/tools/test_tools.py --trace $(HOST_TOOLS_TRACE) --host $(HOST_TOOLS_HOST) \
	  --vcc-model $(HOST_TOOLS_MODEL_BIN) --cases $(HOST_TOOLS_CASES) --work $(HOST_TOOLS_BUILD)/test

# The library, the model program and these tools are used by several targets
# that CI runs side by side, so they are built once before the checks start.
test: host-lib host-tools $(HOST_TOOLS_MODEL_BIN)
