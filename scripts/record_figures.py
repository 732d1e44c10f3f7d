#!/usr/bin/env python3
"""Write a level's main sign-off figures into runs/signoff.csv.

  record_figures.py LEVEL REPORT.json [runs/signoff.csv]

The rows of LEVEL are replaced by the figures of the report, rounded to six
significant digits; the other levels' rows stay as they are.
"""

import csv
import json
import sys

FIGURES = ["bench_cycles", "bench_first_llr_cycles", "bench_pass_cycles", "cell_area_um2", "core_area_um2",
           "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns",
           "power_mw", "setup_slack_ns", "sustained_llr_per_cycle", "synth_cells", "timed_endpoints",
           "wire_length_um"]


def main(argv):
    if len(argv) not in (3, 4):
        raise SystemExit(__doc__)
    level, report_path = argv[1], argv[2]
    table_path = argv[3] if len(argv) == 4 else "runs/signoff.csv"
    with open(report_path) as handle:
        report = json.load(handle)
    if report.get("name") != level:
        raise SystemExit(f"{report_path} is the report of {report.get('name')}, not {level}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise SystemExit(f"{report_path} has no figure {', '.join(missing)}")
    with open(table_path) as handle:
        rows = [row for row in csv.reader(handle)]
    header, rows = rows[0], rows[1:]
    place = next((index for index, row in enumerate(rows) if row[0] == level), len(rows))
    rows = [row for row in rows if row[0] != level]
    new_rows = [[level, name, f"{figures[name]:.6g}"] for name in FIGURES]
    rows[place:place] = new_rows
    with open(table_path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)
    print(f"record: {len(FIGURES)} figures of {level} from {report_path}")


if __name__ == "__main__":
    main(sys.argv)
