# ----------------------------------------------------------------------------
# host_tests.mk: host library tests on both transports
# ----------------------------------------------------------------------------

HOST_TEST_BUILD := $(BUILD)/host/tests
HOST_TEST_BIN   := $(HOST_TEST_BUILD)/host_tests
HOST_TEST_JOBS  ?= 3
HOST_TEST_SEEDS ?= 1 2 3
HOST_TEST_LIBS  := $(HOST_LIB) $(HOST_MODEL_LIB)

HOST_TEST_SRC   := $(wildcard host/tests/*.cpp)

.PHONY: host-test host-test-build host-selftest

host-test-build: $(HOST_TEST_BIN)

$(HOST_TEST_BIN): $(HOST_TEST_SRC) $(wildcard host/tests/*.h) $(HOST_HEADERS) $(HOST_TEST_LIBS)
	@mkdir -p $(HOST_TEST_BUILD)
	g++ -std=c++17 -O2 -Wall -Wextra -pthread -Ihost -Ihost/tests -Imodel -o $@ $(HOST_TEST_SRC) $(HOST_TEST_LIBS)

# Each RTL case starts its own server, so three cases run side by side
host-test: $(HOST_TEST_BIN) host-tools tb-build $(HOST_MODEL_BIN)
	@mkdir -p $(HOST_TEST_BUILD)/work
	HOST_TEST_VTB=$(abspath $(TB_TOP_BIN)) HOST_TEST_MODEL=$(abspath $(HOST_MODEL_BIN)) \
	HOST_TEST_HOST=$(abspath $(BUILD)/host/dunbar-host) HOST_TEST_TRACE=$(abspath $(BUILD)/host/dunbar-trace) \
	HOST_TEST_WORK=$(abspath $(HOST_TEST_BUILD)/work) \
	  python3 tb/top/run_cases.py --binary $(HOST_TEST_BIN) --suite ci --jobs $(HOST_TEST_JOBS) --seed $(HOST_TEST_SEEDS) --timeout 240


# dunbar-host's self-test commands, each session on a server of its own
# with the board fault that it must find
host-selftest: host-tools tb-build
	python3 host/tools/test_tools.py --vtb $(abspath $(TB_TOP_BIN)) --host $(abspath $(BUILD)/host/dunbar-host) \
	  --work $(HOST_TEST_BUILD)/selftest
