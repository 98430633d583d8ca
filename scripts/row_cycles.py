#!/usr/bin/env python3
"""Where each row's cycles go, from the per-cycle lines of tests/row_rate/row_monitor.sv."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
from gen_cases import CASES  # noqa: E402

FIELDS = ["window", "ticket", "head", "divider", "queue", "accept", "word", "live", "denied",
          "unwritten", "job", "row_end"]
LINE = re.compile(r"^CYCLE " + " ".join(f"{name}=(\\d+)" for name in FIELDS) + "$")

# The first cause upstream of the row engine that holds a row's window back.
CAUSES = ["admission", "divider", "division queue", "without crossings", "bank written", "unwritten",
          "job boundary", "front end"]


def cause(state):
    if state["head"]:
        return "admission"
    if state["divider"]:
        return "divider"
    if state["queue"]:
        return "division queue"
    if state["word"] and not state["live"]:
        return "without crossings"
    if state["denied"]:
        return "bank written"
    if state["unwritten"]:
        return "unwritten"
    if not state["job"]:
        return "job boundary"
    return "front end"


def read_cycles(path):
    cycles = []
    for line in Path(path).read_text().splitlines():
        if not line.startswith("CYCLE"):
            continue
        match = LINE.match(line)
        if not match:
            raise SystemExit(f"{path}: unparsed line: {line}")
        cycles.append(dict(zip(FIELDS, map(int, match.groups()))))
    if not cycles:
        raise SystemExit(f"{path}: no cycle lines")
    return cycles


def rows_of(cycles):
    """Each row from the end of the window before it to the end of its own, with its counts."""
    rows = []
    current = None
    in_window = 0
    for state in cycles:
        if current is None:
            current = {"cycles": 0, "wait": {}, "divider idle": 0, "queue full": 0, "without crossings": 0,
                       "reads refused": 0}
        current["cycles"] += 1
        current["divider idle"] += state["queue"] == 0
        current["queue full"] += not state["accept"]
        current["without crossings"] += state["word"] and not state["live"]
        current["reads refused"] += state["denied"]
        if state["window"]:
            in_window += 1
            if in_window == 32:
                rows.append(current)
                current = None
                in_window = 0
        elif rows or in_window:
            reason = cause(state)
            current["wait"][reason] = current["wait"].get(reason, 0) + 1
    return rows


def read_bound(name):
    case = CASES[name]()
    jobs = case.model.jobs
    records = sum(len(job.records) for job in jobs)
    rows = sum(job.header.row_count for job in jobs)
    # The stream brings a header beat for each job and then its records, two a beat.
    beats = sum((len(job.records) + 1) // 2 + 1 for job in jobs)
    return records, rows, records / (2 * rows), len(jobs), beats, beats / rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("log")
    args = parser.parse_args()
    rows = rows_of(read_cycles(args.log))
    if len(rows) < 2:
        raise SystemExit(f"{args.log}: fewer than two rows")
    records, job_rows, bound, jobs, beats, stream_bound = read_bound(args.case)
    print(f"case {args.case}: {records} records, {job_rows} rows, read bound {records} / (2 x {job_rows}) = {bound:.2f} cycles a row")
    if jobs > 1:
        print(f"  {jobs} jobs back to back on the stream: {beats} beats with the headers, "
              f"stream bound {beats} / {job_rows} = {stream_bound:.2f} cycles a row")
    print(f"{'row':>4s} {'cycles':>6s} {'waited':>6s}  {'divider idle':>12s} {'queue full':>10s} {'no crossings':>12s} {'refused':>7s}  causes of the wait")
    for index, row in enumerate(rows):
        if index == 0:
            continue
        waited = sum(row["wait"].values())
        causes = ", ".join(f"{name} {row['wait'][name]}" for name in CAUSES if name in row["wait"])
        print(f"{index:4d} {row['cycles']:6d} {waited:6d}  {row['divider idle']:12d} {row['queue full']:10d} "
              f"{row['without crossings']:12d} {row['reads refused']:7d}  {causes or '-'}")
    total = sum(row["cycles"] for row in rows[1:])
    print(f"rows 1 to {len(rows) - 1}: {total} cycles, {total / (len(rows) - 1):.2f} a row")


if __name__ == "__main__":
    main()
