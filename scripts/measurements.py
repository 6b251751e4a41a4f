#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

SLVT_MAX_PCT = 32.0
# 72% planned, within 1.5 points
UTILIZATION_PCT = (70.5, 73.5)
CHANNEL_MAX_UM = 10.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("--slice-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--lefs", required=True, nargs="+", help="cell, slice and SRAM LEFs, for sizes and the site")
parser.add_argument("--slice-report", required=True, help="report.json of the slice's sign-off run")
parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off run")
parser.add_argument("--slice-limits", required=True)
parser.add_argument("--top-limits", required=True)
parser.add_argument("--workload-log", required=True, help="top testbench log of the workload run")
parser.add_argument("--retrain-log", required=True, help="top testbench log of the retrain run")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


class Missing(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")


# sizes from the LEFs
macros = {}
site_height = None
for lef in arguments.lefs:
    text = read(lef)
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
        macros[name] = (float(width), float(height))
    for height in re.findall(r"^SITE\s+asap7sc7p5t\b.*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)", text, re.M | re.S):
        site_height = float(height)


def read_def(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise Missing(f"{path} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if words[0] != "-" or len(words) < 3:
            raise Missing(f"{path}: cannot read the component '{' '.join(words[:4])}'")
        components.append((words[1], words[2], place and (int(place.group(1)) / scale, int(place.group(2)) / scale,
                                                             place.group(3))))
    if len(components) != int(section.group(1)):
        raise Missing(f"{path}: {len(components)} components read, {section.group(1)} declared")
    rows = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    return components, rows


def cell_size(master):
    if master not in macros:
        raise Missing(f"no LEF size for {master}")
    return macros[master]


results = []


def measure(target, level, limit, source, figure):
    try:
        value, detail, passed = figure()
        results.append([target, level, value, limit, "met" if passed else "missed", detail or source])
    except Missing as error:
        results.append([target, level, "-", limit, "missing", str(error)])


def slvt_share(path):
    def figure():
        components, _ = read_def(path)
        cells = [master for _, master, _ in components if master not in macros or macros[master][1] <= 1.0]
        logic = [master for master in cells if not PHYSICAL.match(master)]
        if not logic:
            raise Missing(f"{path} holds no standard cell")
        share = 100.0 * sum(master.endswith("_SL") for master in logic) / len(logic)
        return f"{share:.1f}%", f"{len(logic)} cells in {Path(path).name}", share <= SLVT_MAX_PCT
    return figure


def utilization():
    components, rows = read_def(arguments.slice_def)
    if not rows or site_height is None:
        raise Missing(f"{arguments.slice_def} has no rows, or no LEF gives the site")
    area = sum(width * height for width, height in
               (cell_size(master) for _, master, _ in components if not PHYSICAL.match(master)))
    west = min(x for x, _, _ in rows)
    east = max(x + width for x, _, width in rows)
    south = min(y for _, y, _ in rows)
    north = max(y for _, y, _ in rows) + site_height
    share = 100.0 * area / ((east - west) * (north - south))
    return f"{share:.1f}%", f"{area:.0f} um2 of cells in {Path(arguments.slice_def).name}", \
        UTILIZATION_PCT[0] <= share <= UTILIZATION_PCT[1]


def channels():
    components, _ = read_def(arguments.top_def)
    slices = sorted((place[0], name) for name, master, place in components if master == "d2d_slice" and place)
    if len(slices) != 4:
        raise Missing(f"{len(slices)} placed slices in {arguments.top_def}, expected 4")
    width = cell_size("d2d_slice")[0]
    gaps = [east - (west + width) for (west, _), (east, _) in zip(slices, slices[1:])]
    widest = max(gaps)
    return f"{widest:.2f} um", "channels " + ", ".join(f"{gap:.2f}" for gap in gaps) + " um", \
        all(0.0 <= gap <= CHANNEL_MAX_UM for gap in gaps)


def limits(path):
    try:
        return tomllib.loads(read(path))
    except tomllib.TOMLDecodeError as error:
        raise Missing(f"{path}: {error}")


def ir_drop(level, report_path, limits_path):
    try:
        limit = limits(limits_path)["limits"]["ir_drop_pct"]
    except (Missing, KeyError) as error:
        results.append(["IR drop", level, "-", "-", "missing", f"no ir_drop_pct in {limits_path} ({error})"])
        return
    try:
        report = json.loads(read(report_path))
        check = report.get("checks", {}).get("ir")
        if check is None:
            left_out = ", which the run left out" if "ir" in report.get("not_run", []) else ""
            raise Missing(f"{report_path} has no ir check{left_out}")
        drops = [item for item in check.get("items", []) if item.get("name", "").startswith("drop/")]
        if not drops:
            raise Missing(f"{report_path}: the ir check gave no drop per rail ({check.get('status')})")
    except (Missing, json.JSONDecodeError) as error:
        results.append(["IR drop", level, "-", f"{limit}%", "missing", str(error)])
        return
    for item in drops:
        rail = item["name"].removeprefix("drop/")
        value = re.match(r"([-+\d.eE]+) %", item.get("text", ""))
        if not value:
            results.append([f"IR drop {rail}", level, "-", f"{limit}%", "missing", item.get("text", "")])
            continue
        share = float(value.group(1))
        results.append([f"IR drop {rail}", level, f"{share:.3g}%", f"{limit}%", "met" if share <= limit else "missed",
                        Path(report_path).parent.name + "/report.json"])


def bench_figure(name, log, goal):
    try:
        bound = next(entry["max"] for entry in limits(arguments.top_limits).get("goal", []) if entry["figure"] == goal)
    except (Missing, StopIteration, KeyError):
        results.append([name, "hackberry_d2d", "-", "-", "missing", f"no goal {goal} in {arguments.top_limits}"])
        return

    def figure():
        text = read(log)
        found = re.findall(rf"^FIGURE {name} (\d+)$", text, re.M)
        if not found:
            raise Missing(f"{log} prints no FIGURE {name}")
        verdict = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
        value = int(found[-1])
        return f"{value} ps", f"{Path(log).name}, BENCH {verdict[-1] if verdict else 'without a verdict'}", value <= bound
    measure(name, "hackberry_d2d", f"{bound} ps", log, figure)


measure("SLVT share", "d2d_slice", f"{SLVT_MAX_PCT:g}%", arguments.slice_def, slvt_share(arguments.slice_def))
measure("SLVT share", "hackberry_d2d", f"{SLVT_MAX_PCT:g}%", arguments.top_def, slvt_share(arguments.top_def))
measure("utilization", "d2d_slice", f"{UTILIZATION_PCT[0]:g}% to {UTILIZATION_PCT[1]:g}%", arguments.slice_def, utilization)
measure("channel width", "hackberry_d2d", f"{CHANNEL_MAX_UM:g} um", arguments.top_def, channels)
ir_drop("d2d_slice", arguments.slice_report, arguments.slice_limits)
ir_drop("hackberry_d2d", arguments.top_report, arguments.top_limits)
bench_figure("rx_latency_ps", arguments.workload_log, "bench_rx_latency_ps")
bench_figure("rx_latency_spread_ps", arguments.retrain_log, "bench_rx_latency_spread_ps")

header = ["target", "level", "figure", "limit", "result", "source"]
widths = [max(len(str(row[column])) for row in [header] + results) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)


def line(cells):
    return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()


text = [
    ".. Generated by scripts/measurements.py (make measurements) from the layouts, the sign-off",
    "   reports and the top testbench logs; edit the generator, not this file.",
    "",
    "Measurements",
    "============",
    "",
    "These targets are measured on the final files of each level, or on the latest ones where a",
    "level is not finished. The SLVT share counts logic cells, without taps, fill and decaps, and",
    "the top counts its own cells alone. Utilization is cell area over the core, and a channel is",
    "the gap between two neighbouring slices. IR drop is read per rail from the sign-off report,",
    "and the receive latency and its spread from the FIGURE lines of the top testbench.",
    "",
    f"Layouts: slice {arguments.slice_def}, top {arguments.top_def}.",
    "",
    "Run: not recorded.",
    "",
    rule, line(header), rule, *map(line, results), rule, "",
]
Path(arguments.output).write_text("\n".join(text))

failed = [row for row in results if row[4] != "met"]
for row in results:
    print(f"{'ok  ' if row[4] == 'met' else 'FAIL'} {row[0]} ({row[1]}): {row[2]} against {row[3]}, {row[5]}")
if failed:
    print(f"MEASUREMENTS FAIL: {len(failed)} of {len(results)}")
    sys.exit(1)
print(f"MEASUREMENTS PASS: {len(results)}")
