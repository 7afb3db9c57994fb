#!/usr/bin/env python3
# ============================================================================
# gap_classes.py
# Setup endpoints by class
# ============================================================================
"""Setup endpoints by class, from the tables that gap_timing.tcl writes.

gap_classes.py TABLE [TABLE ...]

Each table has the columns endpoint, startpoint and slack_ps. Every row is
given exactly one class by the first rule that matches; a row that no rule
matches stops the script, so that no endpoint goes uncounted. The output is
one line a class: endpoints timed, failing endpoints, worst slack and total
negative slack in ps, and the worst path's start and end.
"""
import csv
import re
import sys

# Instance prefix of a partition in a flat table
PART = r"(?:u_part_(?:nw|ne|sw|se)/)?"

# (class, endpoint pattern, startpoint pattern); the first match wins
RULES = [
    # Ports of the level read alone, and the top's ports in a flat table
    ("ports", r"^[a-z_]+(\[\d+\])?$", r".*"),
    ("ports", r".*", r"^[a-z_]+(\[\d+\])?$"),
    # Paths between the top's registers and a partition (channel and spine)
    ("channel", r"^u_part_(nw|ne|sw|se)/", r"^(?!u_part_)"),
    ("channel", r"^(?!u_part_)", r"^u_part_(nw|ne|sw|se)/"),
    # SRAM reads and writes
    ("sram_read", r".*", PART + r".*u_sram/(rdata_out|rd_out)"),
    ("sram_write", PART + r".*u_sram/", r".*"),
    # Counter update loop and its forward (section 2.4)
    ("counter_loop", PART + r"u_admission\.(g_lane\[\d\]\.u_lane\.(u_pg_counters|s5_admit_delta|s5_minimum_margin|s5_free_scaled)|u_pool_counters|release_pool_length|error_pulse)", r".*"),
    # Limits, ceilings and PFC from the threshold registers (section 3.2)
    ("group_limits", PART + r"(u_admission\.(u_group_limits|g_lane\[\d\]\.u_lane\.(s5_dynamic_base|s5_ceiling|u_pfc_state)|pfc_xoff)|u_regs\.limit_value)", r".*"),
    # Statistics counters
    ("statistics", PART + r"u_regs\.(drop_count|[a-z_]*count)", r".*"),
    # Register bus inside a partition, and the AXI4-Lite slave at the top
    ("register_bus", PART + r"u_regs\.", r".*"),
    ("axi", r"^u_(axi|reg_bridge)", r".*"),
    ("spine_registers", r"^u_spine_regs/", r".*"),
    # Pool totals at the spine centre (section 3.5)
    ("pool_totals", r"^u_pool_totals/", r".*"),
    # Everything else, inside a partition in a flat table or in the level
    ("partition_other", r"^u_part_(nw|ne|sw|se)/", r".*"),
    ("other", r".*", r".*"),
]
COMPILED = [(name, re.compile(end), re.compile(start)) for name, end, start in RULES]


def classify(end, start):
    for name, end_re, start_re in COMPILED:
        if end_re.search(end) and start_re.search(start):
            return name
    raise SystemExit(f"gap_classes: no class for {end} <- {start}")


def main(paths):
    if not paths:
        raise SystemExit("gap_classes: no table given")
    for path in paths:
        stats = {}
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows:
            raise SystemExit(f"gap_classes: {path} has no rows")
        for row in rows:
            slack = float(row["slack_ps"])
            name = classify(row["endpoint"], row["startpoint"])
            entry = stats.setdefault(name, {"timed": 0, "failing": 0, "tns": 0.0, "worst": None})
            entry["timed"] += 1
            if slack < 0:
                entry["failing"] += 1
                entry["tns"] += slack
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, row["startpoint"], row["endpoint"])
        print(f"# {path}")
        print(f"{'class':16} {'timed':>7} {'failing':>7} {'worst':>8} {'tns':>10}  worst path")
        for name, entry in sorted(stats.items(), key=lambda item: item[1]["worst"][0]):
            slack, start, end = entry["worst"]
            print(f"{name:16} {entry['timed']:7d} {entry['failing']:7d} {slack:8.1f} {entry['tns']:10.1f}  {start} -> {end}")
        total = sum(entry["failing"] for entry in stats.values())
        tns = sum(entry["tns"] for entry in stats.values())
        print(f"{'all':16} {len(rows):7d} {total:7d} {min(e['worst'][0] for e in stats.values()):8.1f} {tns:10.1f}")


if __name__ == "__main__":
    main(sys.argv[1:])
