#!/usr/bin/env python3
import argparse
import re
import textwrap
import sys

RETRAININGS = 20

HEADER = re.compile(r"^test (\S+) seed (\d+) core period ([\d.]+) ns$")
DRAWN = re.compile(r"^retraining (\d+): rx_clk phases ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ns, "
                   r"launch (\d+) (\d+) (\d+) (\d+) ps$")
MEASURED = re.compile(r"^retraining (\d+): latency (-?\d+) ps, rx_clk phases ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ns, "
                      r"launch (\d+) (\d+) (\d+) (\d+) ps$")
SPREAD = re.compile(r"^FIGURE rx_latency_spread_ps (-?\d+)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b(.*)$")


def read_log(path):
    run = {"path": path, "seed": None, "period": None, "rows": {}, "figure": None,
           "bench": None, "failures": [], "problems": []}
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        run["problems"].append(f"log not readable ({error.strerror})")
        return run

    for line in lines:
        if match := HEADER.match(line):
            if match.group(1) != "retrain":
                run["problems"].append(f"log is of test {match.group(1)}")
            run["seed"] = int(match.group(2))
            run["period"] = float(match.group(3))
        elif match := MEASURED.match(line):
            index = int(match.group(1))
            if index in run["rows"]:
                run["problems"].append(f"retraining {index} measured twice")
            run["rows"][index] = {"latency": int(match.group(2)),
                                  "phases": [match.group(k) for k in range(3, 7)],
                                  "launch": [int(match.group(k)) for k in range(7, 11)]}
        elif DRAWN.match(line):
            pass
        elif line.startswith("retraining "):
            run["problems"].append(f"unparsed line: {line}")
        elif match := SPREAD.match(line):
            run["figure"] = int(match.group(1))
        elif match := VERDICT.match(line):
            run["bench"] = match.group(1)
        elif "CHECK FAILED" in line:
            run["failures"].append(line.split("CHECK FAILED: ", 1)[-1])

    if run["seed"] is None:
        run["problems"].append("no test header line")
    if run["bench"] is None:
        run["problems"].append("no BENCH verdict (run stopped or crashed)")
    missing = [i for i in range(RETRAININGS) if i not in run["rows"]]
    if missing:
        run["problems"].append(f"{len(missing)} of {RETRAININGS} retrainings not measured")
    extra = [i for i in run["rows"] if i >= RETRAININGS]
    if extra:
        run["problems"].append(f"retraining index {max(extra)} beyond {RETRAININGS - 1}")
    return run


def summarize(run, limit):
    latencies = [run["rows"][i]["latency"] for i in sorted(run["rows"])]
    if not latencies:
        run.update(low=None, high=None, spread=None, verdict="no result")
        return
    run["low"] = min(latencies)
    run["high"] = max(latencies)
    run["spread"] = run["high"] - run["low"]

    # the bench prints the spread rounded up from unrounded latencies, so it may
    # exceed the spread of the printed whole picoseconds by one
    if run["figure"] is None:
        run["problems"].append("no rx_latency_spread_ps figure")
    elif not 0 <= run["figure"] - run["spread"] <= 1:
        run["problems"].append(f"bench spread {run['figure']} ps, latencies give {run['spread']} ps")

    if run["problems"]:
        run["verdict"] = "no result"
    elif run["spread"] <= limit and run["bench"] == "PASS":
        run["verdict"] = "pass"
    else:
        run["verdict"] = "fail"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def thousands(value):
    return "\\-" if value is None else f"{value:,}"


def main():
    parser = argparse.ArgumentParser(description="receive latency record of the retrain test")
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", default="Receive latency over 20 retrainings")
    parser.add_argument("--design", required=True, help="what was simulated, one sentence")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--command", required=True, help="make command that produced the record")
    parser.add_argument("--limit-ps", type=float, default=709.0)
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    runs = [read_log(path) for path in arguments.logs]
    for run in runs:
        summarize(run, arguments.limit_ps)
    runs.sort(key=lambda run: (run["seed"] is None, run["seed"] or 0, run["path"]))
    limit = f"{arguments.limit_ps:,.0f}"

    text = [arguments.title, "=" * len(arguments.title), ""]
    paragraphs = [
        f"This record is generated by ``scripts/retrain_latency.py`` (``{arguments.command}``) from the logs of "
        f"the top testbench's ``retrain`` test, one run a seed, at commit {arguments.commit}. {arguments.design} "
        f"The simulator was {arguments.simulator}, with no delays.",
        "Each run trains the link, starts traffic both ways and retrains it 20 times by software. Before each "
        "retraining every rx_clk is paused by a new random fraction of a cycle, and each slice's launch time "
        "after the rx_clk falling edge is drawn from 50 to 400 ps. The phases below are the rx_clk rising edges "
        "modulo 1.0 ns, counted from the time origin at which core_clk and every other clock start.",
        "Once the link is active again the bench waits 100 ns and then measures for 150 ns. A flit is measured "
        "from the time its last word reaches the slice pins (latest lane of the latest slice) to the core_clk "
        "edge on which ``fab_rx_valid`` rises with it, and the latency given is the worst flit of the window. "
        "The spread of a seed is its highest minus its lowest latency, and the requirements allow one core "
        f"cycle ({limit} ps at 1.41 GHz).",
    ]
    for paragraph in paragraphs:
        text += textwrap.wrap(paragraph, 79, break_on_hyphens=False) + [""]
    text += ["Summary", "-------", ""]

    rows = []
    for run in runs:
        seed = "\\-" if run["seed"] is None else run["seed"]
        rows.append([seed, thousands(run["low"]), thousands(run["high"]), thousands(run["spread"]),
                     thousands(run["figure"]), run["bench"] or "\\-", run["verdict"]])
    text += table(["seed", "min (ps)", "max (ps)", "spread (ps)", "bench figure (ps)", "bench",
                   f"spread at most {limit} ps"], rows)
    text += ["", "The bench figure is ``rx_latency_spread_ps``, rounded up from the unrounded latencies."]

    spreads = [run["spread"] for run in runs if run["verdict"] != "no result"]
    if spreads:
        text += ["", f"Over the {len(spreads)} seeds with a complete log the spread lies between {min(spreads):,} "
                 f"and {max(spreads):,} ps."]
    problems = [run for run in runs if run["problems"] or run["failures"]]
    if problems:
        text += ["", "Runs with a failed check or an incomplete log:", ""]
        for run in problems:
            for item in run["problems"] + [f"check failed: {failure}" for failure in run["failures"][:5]]:
                text.append(f"- ``{run['path']}``: {item}")

    text += [""] + textwrap.wrap(
        "The simulation has no delays, so a netlist's latencies show its logic and not its timing. Clock "
        "insertion delay, the PHY's data valid window inside the launch time and metastable synchronizer "
        "stages are not modelled.", 79)

    for run in runs:
        if not run["rows"]:
            continue
        title = f"Seed {run['seed']}"
        text += ["", title, "-" * len(title), ""]
        rows = []
        for index in sorted(run["rows"]):
            row = run["rows"][index]
            rows.append([index, " ".join(row["phases"]), " ".join(str(value) for value in row["launch"]),
                         f"{row['latency']:,}"])
        text += table(["retraining", "rx_clk phases, slices 0 to 3 (ns)", "launch (ps)", "latency (ps)"], rows)

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text) + "\n")

    failed = [run for run in runs if run["verdict"] != "pass"]
    for run in runs:
        print(f"{run['path']}: seed {run['seed']}, spread {run['spread']} ps, {run['verdict']}"
              + (f" ({'; '.join(run['problems'])})" if run["problems"] else ""))
    print(f"{arguments.output}: {len(runs) - len(failed)} of {len(runs)} runs pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
