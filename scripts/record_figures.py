#!/usr/bin/env python3
"""Write a level's main sign-off figures into runs/signoff.csv.

  record_figures.py LEVEL REPORT.json...

The rows of LEVEL in runs/signoff.csv are replaced by the figures of the
reports, rounded to six significant digits; the other levels' rows stay as
they are. A figure is taken from the first report that has it, so a run
limited by --only can supply what another run of the same layout left out.
"""

import csv
import json
import sys

FIGURES = ["bench_cycles", "bench_first_llr_cycles", "bench_pass_cycles", "cell_area_um2", "core_area_um2",
           "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns",
           "power_mw", "setup_slack_ns", "sustained_llr_per_cycle", "synth_cells", "timed_endpoints",
           "wire_length_um"]


def main(argv):
    if len(argv) < 3:
        raise SystemExit(__doc__)
    level, report_paths = argv[1], argv[2:]
    table_path = "runs/signoff.csv"
    figures = {}
    for report_path in report_paths:
        with open(report_path) as handle:
            report = json.load(handle)
        if report.get("name") != level:
            raise SystemExit(f"{report_path} is the report of {report.get('name')}, not {level}")
        for name, value in report.get("figures", {}).items():
            figures.setdefault(name, value)
    # The rate is a goal's formula (eight passes of 4,608 LLRs over the
    # bench's cycles), which a run without goals leaves out.
    if "sustained_llr_per_cycle" not in figures and "bench_cycles" in figures:
        figures["sustained_llr_per_cycle"] = 36864 / figures["bench_cycles"]
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise SystemExit(f"no report has the figure {', '.join(missing)}")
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
    print(f"record: {len(FIGURES)} figures of {level} from {', '.join(report_paths)}")


if __name__ == "__main__":
    main(sys.argv)
