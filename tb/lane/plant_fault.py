#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant_fault.py: lane RTL copies with one known bug each
# ----------------------------------------------------------------------------
import sys
from pathlib import Path

FAULTS = {
    # Odd slices take the even slice's row values
    "slice-step": (
        "vcc_lane_span.sv",
        "pair_value[w][j][b] <= base[j][b] + 24'($signed(slice_step[j][{base_first, 1'(w)}]));",
        "pair_value[w][j][b] <= base[j][b] + 24'($signed(slice_step[j][{base_first, 1'b0}]));",
    ),
    # The upper half of a node is dropped at its last brick
    "node-range": (
        "vcc_lane_walker.sv",
        "high_half[a] = fetch_origin[a] + child_size <= coef.brick_hi[a];",
        "high_half[a] = fetch_origin[a] + child_size < coef.brick_hi[a];",
    ),
    # The clamped base leaves no room for the row and slice steps
    "base-clamp": (
        "vcc_lane_span.sv",
        "      clamp_shift = 24'h3f_ffff;",
        "      clamp_shift = 24'h7f_ffff;",
    ),
    # Results are credited to the other box slot
    "box-slot": (
        "vcc_lane_window.sv",
        "granted[0][k]      <= win_valid[k] && win_grant[k] && !box[k];",
        "granted[0][k]      <= win_valid[k] && win_grant[k];",
    ),
    # The cap also lowers a record half extent above 3072
    "margin-cap": (
        "vcc_lane_transform.sv",
        "  assign inflated_half = record_half >= 12'(MARGIN_CAP) ? record_half",
        "  assign inflated_half = 1'b0                           ? record_half",
    ),
    # The margin is taken one bit low in word 9
    "margin-field": (
        "vcc_lane_transform.sv",
        "      margin        <= box_record[9][27:16];",
        "      margin        <= box_record[9][26:15];",
    ),
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: plant_fault.py {{{','.join(FAULTS)}}} RTL_DIR OUT_DIR")
    name, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    file, original, planted = FAULTS[name]
    target.mkdir(parents=True, exist_ok=True)
    for path in sorted(source.glob("*.sv")):
        text = path.read_text()
        if path.name == file:
            if text.count(original) != 1:
                sys.exit(f"{name}: the line to change is not in {path} exactly once")
            text = text.replace(original, planted)
        (target / path.name).write_text(text)


if __name__ == "__main__":
    main()
