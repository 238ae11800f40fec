#!/usr/bin/env python3
"""Write a renamed copy of one RTL module with a single-line mutant edit."""

import argparse
import re
import sys
from pathlib import Path

# name: (source, line, original text, replacement)
EDITS = {
    # draw control 106, active_a stuck at 1 in the eligible_b term
    "merge_106": ("rtl/tag_merge.sv", 96,
                  "(active_a && active_a_seen &&",
                  "(1'b1 && active_a_seen &&"),
    # control, '!issue_stall' inverted in pick_b
    "merge_control": ("rtl/tag_merge.sv", 100,
                      "assign pick_b = !issue_stall &&",
                      "assign pick_b = issue_stall &&"),
    # draw control 108, entry 0's data mux takes the insert branch whenever
    # an insert comes without a release (its select not_after[0] stuck at 0)
    "reorder_108": ("rtl/reorder_buffer.sv", 192,
                    "next_entry = entry[i];",
                    "next_entry = (i == 0 && insert && !release_head) ? incoming : entry[i];"),
    # control, the insert test of entry 0 inverted
    "reorder_control": ("rtl/reorder_buffer.sv", 195,
                        "if (!not_after[i]) begin",
                        "if (!not_after[i] ^ (i == 0)) begin"),
    # control for the waiting check, waiting set in the cycle after a hold starts
    "waiting_control": ("rtl/reorder_buffer.sv", 430,
                        "waiting <= 1'b0;",
                        "waiting <= link_hold_core;"),
    # draw control 97, bit 0 of the constant cleared into hold_cycles on a
    # stop or reset while releasing
    "monitor_97": ("rtl/link_monitor.sv", 191,
                   "hold_cycles <= '0;",
                   "hold_cycles <= 4'd1;"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", choices=sorted(EDITS))
    parser.add_argument("output", type=Path)
    parser.add_argument("--suffix", default="_mutant")
    args = parser.parse_args()

    source, line_number, original, replacement = EDITS[args.name]
    lines = Path(source).read_text().splitlines(keepends=True)

    # The edit must match exactly once on its line, so a moved line fails here
    line = lines[line_number - 1]
    if line.count(original) != 1:
        sys.exit(f"{source}:{line_number}: '{original}' not found once in: {line.strip()}")
    lines[line_number - 1] = line.replace(original, replacement)

    text = "".join(lines)
    text, renamed = re.subn(r"^(\s*module\s+)(\w+)", rf"\g<1>\g<2>{args.suffix}", text, count=1, flags=re.M)
    if renamed != 1:
        sys.exit(f"{source}: no module header")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"{args.name}: {source}:{line_number}: {original} -> {replacement}")


if __name__ == "__main__":
    main()
