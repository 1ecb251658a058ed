#!/usr/bin/env python3
# ==========================================================================
# record_figures.py : sign-off figures of one run into runs/signoff.csv
# ==========================================================================
import csv
import json
import sys

# The figures that sign-off's record check compares, in the order kept.
FIGURES = [
    "bench_pixels_per_cycle", "bench_rx_latency_cycles", "bench_tx_latency_cycles",
    "cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints",
    "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw",
    "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um",
]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: record_figures.py LEVEL REPORT_JSON CSV")
    level, report_path, csv_path = sys.argv[1:]
    with open(report_path) as handle:
        report = json.load(handle)
    if report.get("name") != level:
        sys.exit(f"record_figures: {report_path} is a report of {report.get('name')}, not {level}")
    figures = report.get("figures")
    if not figures:
        sys.exit(f"record_figures: {report_path} has no figures")

    with open(csv_path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["name", "figure", "value"]:
        sys.exit(f"record_figures: {csv_path} does not start with name,figure,value")
    kept = [row for row in rows[1:] if row[0] != level]

    new = []
    for figure in FIGURES:
        if figure in figures:
            value = figures[figure]
            text = f"{value:.6g}" if isinstance(value, float) else str(value)
            new.append([level, figure, text])
    if len(new) < 10:
        sys.exit(f"record_figures: only {len(new)} of the figures are in {report_path}")

    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(sorted(kept + new))
    print(f"record_figures: {len(new)} figures of {level} from {report_path}")


if __name__ == "__main__":
    main()
