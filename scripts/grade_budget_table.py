#!/usr/bin/env python3
"""usage: grade_budget_table.py FOLDER > TABLE.rst"""
import csv
import pathlib
import re
import sys

# COLUMNS
# Each level's budget files in FOLDER, as scripts/grade_budget.tcl writes them: release
# 1.2's layout at 941 and at 833 ps, the first trial synthesized and placed at 833 ps
# (endpoints under +20 ps only), and the grade's layout.
COLUMNS = ["1.2_941", "1.2_833", "trial_833", "grade_833"]
TRIAL_LIMIT = 20.0

# PLANNED FIXES
# The first pattern that matches a group gives its fix.
FIXES = [
    (r"^lane (total_q|tree_|product_)|^u_lane_\*/(total_q|tree_|product_)",
     "S5: lane synthesized at 833 ps; the product and tree stages meet without moving carry bits"),
    (r"^lane (win_q|tap_|rst_dsp_n_q|u_tap_sets)|^u_lane_\*/(win_q|tap_|rst_dsp_n_q)",
     "lane port: 30 ps minimum input in shift mode, hold repaired on the routed lane"),
    (r"u_window\.(in_q|raw_q|valid_q)", "S3: valid registered apart, zeroing behind the register"),
    (r"u_lb_capture\.u_writer\.lb_", "S2: registers at the west pins; resynthesis and repair at 833 ps"),
    (r"u_engine\.u_coefficients\.coefficient_", "offset +27 ps on the coefficients"),
    (r"u_regs\.ack_rdata_q", "offset +68 ps on the read data register"),
    (r"u_engine\.u_multiply\.product_", "offset +32 ps on the products"),
    (r"u_regs\.capture_row_q", "resynthesis and repair at 833 ps (synchronizer outputs)"),
    (r"u_tap_banks\.g_bank|u_tap_loader", "resynthesis and repair at 833 ps (tap-bank SRAM and loader)"),
    (r"u_dac_capture", "resynthesis and repair at 833 ps (DAC capture)"),
    (r"u_engine\.u_accumulator|u_engine\.u_coefficients", "resynthesis at 833 ps (engine loop adders)"),
    (r".", "resynthesis, placement and repair at 833 ps"),
]

# Classes that the table shows even where every column is above +20 ps.
REQUIRED = [r"u_lb_capture\.u_writer\.lb_valid_q", r"u_dac_capture\.gen_bank\.u_bank\.u_ram/",
            r"u_lane_\*/win_q", r"u_lane_\*/tap_", r"u_regs\.capture_row_q", r"u_tap_loader\.",
            r"u_engine\.u_accumulator\.sum_"]


def key(group):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", group)


def read(path):
    if not path.exists():
        sys.exit(f"grade_budget_table: {path} is missing")
    rows = {}
    with path.open() as handle:
        for row in csv.reader(line for line in handle if not line.startswith("#")):
            if len(row) != 5:
                sys.exit(f"grade_budget_table: {path}: cannot read {row}")
            rows[key(row[0])] = (float(row[1]), row[3])
    return rows


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = pathlib.Path(sys.argv[1])
    lines = []
    for level, prefix in (("lane", "lane_"), ("flat", "flat_")):
        data = {column: read(folder / f"{prefix}{column}.csv") for column in COLUMNS}
        groups = sorted(set().union(*data.values()), key=lambda group: data["1.2_833"].get(group, (999.0,))[0])
        for group in groups:
            values = [data[column].get(group, (None,))[0] for column in COLUMNS]
            under = values[1] is not None and values[1] < TRIAL_LIMIT
            if not under and not any(re.search(pattern, group) for pattern in REQUIRED):
                continue
            name = f"{level} {group}" if level == "lane" else group
            fix = next(text for pattern, text in FIXES if re.search(pattern, name))
            cells = []
            for column, value in zip(COLUMNS, values):
                limit = TRIAL_LIMIT if column == "trial_833" else 300.0
                cells.append(f"{value:+.1f}" if value is not None else f"> +{limit:.0f}")
            lines.append([level, f"``{group}``", *cells, fix])
    if not lines:
        sys.exit("grade_budget_table: no group to show")
    print(".. Written by scripts/grade_budget_table.py from the budget files in this folder; do not edit.")
    print()
    print("Setup budget of the 1.2 GHz grade")
    print("==================================")
    print()
    print("Worst setup slack at SS of each endpoint group, functional mode, from")
    print("``scripts/grade_budget.tcl``: the lane alone under its own port budget, and both")
    print("levels flat with the top's constraints. Release 1.2's layouts (run 17) are timed with")
    print("the 1.0625 GHz and the 1.2 GHz constraints. The trial is a build at 833 ps before any")
    print("RTL change or offset (the lane's first build, and for the flat design the fourth trial")
    print("of run 18, whose top came from the unchanged stages), with only endpoints under +20 ps")
    print("written. The grade is the layout of run 18. A group is shown if it is under +20 ps at")
    print("833 ps on the 1.2 layout, or if the plan names its class.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 6 28 9 9 9 9 30")
    print()
    header = ["level", "endpoint group", "1.2 at 941 ps", "1.2 at 833 ps", "trial at 833 ps", "grade", "planned fix"]
    for row in [header] + lines:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
