#!/usr/bin/env python3
"""Write a sign-off run's main figures into runs/signoff.csv.

For the design named in the given report.json (the sign-off command's own
report of a whole run), the rows of the main figures below are replaced by
the run's values, and the rows of other designs are kept; these are the rows
that 'signoff run --record' writes at the end of a run. The sign-off check
'record' then holds later runs within 2% of them. A figure that the run did
not measure is left out, and named.

    python3 scripts/record_signoff.py build/signoff/bf_top/report.json

A report of a partial run (--only, --early) stops the script, and nothing is
written.
"""

import csv
import json
import sys
from pathlib import Path

# The main figures that the sign-off check 'record' holds to the record
FIGURES = ["bench_symbol_latency_cycles", "bench_subcarrier_cycles", "bench_lanes",
           "bench_power_pass_cycles", "synth_cells", "die_area_um2", "core_area_um2",
           "cell_area_um2", "wire_length_um", "power_mw", "period_ns", "setup_slack_ns",
           "hold_slack_ns", "timed_endpoints", "exceptions", "excepted_endpoints",
           "max_delays_ns", "subcarrier_cycles_over_bound", "symbol_latency_over_bound"]
RECORD = Path("runs/signoff.csv")


def main() -> int:
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    report = json.loads(Path(sys.argv[1]).read_text())
    name = report["name"]
    figures = report.get("figures", {})
    if report.get("not_run"):
        print(f"record_signoff: {sys.argv[1]} is not a whole run (not run: {report['not_run']})")
        return 1
    present = [figure for figure in FIGURES if figure in figures]
    for figure in FIGURES:
        if figure not in figures:
            print(f"record_signoff: {name} did not measure {figure}, left out")
    if not present:
        print(f"record_signoff: {sys.argv[1]} holds none of the main figures")
        return 1

    rows = []
    if RECORD.exists():
        with RECORD.open(newline="") as handle:
            rows = [row for row in csv.DictReader(handle) if row["name"] != name]
    rows += [{"name": name, "figure": figure, "value": str(figures[figure])} for figure in present]
    rows.sort(key=lambda row: (row["name"], row["figure"]))

    with RECORD.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    for figure in present:
        print(f"record_signoff: {name} {figure} = {figures[figure]} (verdict {report.get('verdict')})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
