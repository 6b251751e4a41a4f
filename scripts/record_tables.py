#!/usr/bin/env python3
"""Copies generated tables into runs/, naming the run that made them."""
import argparse
import sys
from pathlib import Path

PLACEHOLDER = "Run: not recorded."

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="the run record, e.g. runs/2026-12-26-release-1.2-signoff.rst")
parser.add_argument("--into", required=True, help="folder of the recorded tables")
parser.add_argument("tables", nargs="+")
arguments = parser.parse_args()

if not arguments.run.strip():
    sys.exit("record-tables: name the run, RECORD_RUN=runs/NAME.rst")
if not Path(arguments.run).is_file():
    sys.exit(f"record-tables: {arguments.run} does not exist; write the run record first")

for table in map(Path, arguments.tables):
    if not table.is_file():
        sys.exit(f"record-tables: {table} is missing; run the step that writes it")
    lines = table.read_text().split("\n")
    if lines.count(PLACEHOLDER) != 1:
        sys.exit(f"record-tables: {table} has no single line '{PLACEHOLDER}'")
    lines[lines.index(PLACEHOLDER)] = f"Run: {arguments.run}."
    target = Path(arguments.into) / table.name
    target.write_text("\n".join(lines))
    print(f"recorded {table} as {target}")
