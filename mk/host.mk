# ----------------------------------------------------------------------------
# host.mk: host library and its unit tests
# ----------------------------------------------------------------------------

HOST_BUILD    := $(BUILD)/host
HOST_CXX      := g++
HOST_CXXFLAGS := -O2 -std=c++17 -Wall -Wextra -Ihost -Imodel
HOST_HEADERS  := $(wildcard host/*.h) $(wildcard model/*.h)
HOST_SOURCES  := host/packets.cpp host/map_file.cpp host/session.cpp host/model_transport.cpp \
                 host/fault_transport.cpp host/sim_transport.cpp
HOST_OBJECTS  := $(HOST_SOURCES:host/%.cpp=$(HOST_BUILD)/%.o)
HOST_LIB      := $(HOST_BUILD)/libdunbar_host.a

# model.mk is read after this file, so its names are spelled out here
HOST_MODEL_LIB := $(BUILD)/model/libvcc_model.a
HOST_MODEL_BIN := $(BUILD)/model/vcc_model

.PHONY: host-lib host-unit

host-lib: $(HOST_LIB) $(HOST_MODEL_LIB)

$(HOST_BUILD)/%.o: host/%.cpp $(HOST_HEADERS)
	@mkdir -p $(HOST_BUILD)
	$(HOST_CXX) $(HOST_CXXFLAGS) -c $< -o $@

$(HOST_LIB): $(HOST_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(HOST_BUILD)/host_unit: host/unit/host_unit.cpp $(HOST_LIB) $(HOST_MODEL_LIB) $(HOST_HEADERS)
	$(HOST_CXX) $(HOST_CXXFLAGS) $< $(HOST_LIB) $(HOST_MODEL_LIB) -o $@

# The map file of the rate scene comes from the model's own writer, and the
# test compares it with the scene built in process.
host-unit: $(HOST_BUILD)/host_unit $(HOST_MODEL_BIN)
	$(HOST_MODEL_BIN) map-file 2024 $(HOST_BUILD)/rate_scene.map
	$(HOST_BUILD)/host_unit --scene $(HOST_BUILD)/rate_scene.map
