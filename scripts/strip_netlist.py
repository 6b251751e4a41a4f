#!/usr/bin/env python3
"""Copy a flat gate-level netlist without some of its top ports and cells."""

import argparse
import fnmatch
import re
import sys

DIRECTION = re.compile(r"^(\s*)(input|output|inout)\b([^;]*);", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "reg"}


def split_names(text):
    return [name.strip() for name in text.split(",") if name.strip()]


def strip_header(text, top, ports):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not match:
        sys.exit(f"strip_netlist: no module {top}")
    end = text.index(");", match.end())
    names = split_names(text[match.end():end])
    if any(" " in name and not name.startswith("\\") for name in names):
        sys.exit(f"strip_netlist: the header of {top} declares its ports; only a plain list is read")
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_netlist: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    header = text[:match.end()] + ",\n    ".join(kept) + text[end:]
    return header, match.start()


def strip_declarations(text, start, top, ports):
    end = text.index("endmodule", start)
    body = text[start:end]
    wires = set()
    for declaration in re.finditer(r"^\s*wire\b([^;]*);", body, re.M):
        wires.update(name.split()[-1] for name in split_names(declaration.group(1)))
    found = set()

    def rewrite(declaration):
        indent, direction, rest = declaration.groups()
        range_match = re.match(r"\s*(?:wire\s+)?(\[[^\]]*\])?\s*", rest)
        width = range_match.group(1) or ""
        names = split_names(rest[range_match.end():])
        removed = [name for name in names if name in ports]
        if not removed:
            return declaration.group(0)
        found.update(removed)
        lines = []
        kept = [name for name in names if name not in ports]
        if kept:
            lines.append(f"{indent}{direction} {width + ' ' if width else ''}{', '.join(kept)};")
        fresh = [name for name in removed if name not in wires]
        if fresh:
            lines.append(f"{indent}wire {width + ' ' if width else ''}{', '.join(fresh)};")
        return "\n".join(lines)

    body = DIRECTION.sub(rewrite, body)
    missing = [port for port in ports if port not in found]
    if missing:
        sys.exit(f"strip_netlist: no direction for {' '.join(missing)} in {top}")
    return text[:start] + body + text[end:]


def strip_cells(lines, patterns):
    kept = []
    removed = 0
    skipping = False
    for line in lines:
        if skipping:
            skipping = ");" not in line
            continue
        words = line.split(None, 1)
        if words and words[0] not in KEYWORDS and any(fnmatch.fnmatchcase(words[0], pattern) for pattern in patterns):
            removed += 1
            skipping = ");" not in line
            continue
        kept.append(line)
    return kept, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--remove-cells", action="append", default=[], metavar="PATTERN")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    if args.remove_port:
        text, start = strip_header(text, args.top, args.remove_port)
        text = strip_declarations(text, start, args.top, args.remove_port)

    lines, removed = strip_cells(text.splitlines(keepends=True), args.remove_cells)
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"{args.output}: ports removed {len(args.remove_port)}, cells removed {removed}")


if __name__ == "__main__":
    main()
