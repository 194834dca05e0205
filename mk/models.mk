# ----------------------------------------------------------------------------
# models.mk: bridge chip model's data line faults
# ----------------------------------------------------------------------------

TB_BRIDGE_BIN := $(BUILD)/tb/bridge/test_bridge_chip

.PHONY: tb-bridge-chip

$(TB_BRIDGE_BIN): tb/models/unit_check.h tb/models/bridge_chip.h tb/models/bridge_chip.cpp tb/models/test_bridge_chip.cpp
	@mkdir -p $(dir $@)
	g++ -std=c++17 -O2 -Wall -Wextra -Itb/models -o $@ tb/models/test_bridge_chip.cpp tb/models/bridge_chip.cpp

# Every fault must move the bits it names in its own direction only
tb-bridge-chip: $(TB_BRIDGE_BIN)
	$(TB_BRIDGE_BIN)
