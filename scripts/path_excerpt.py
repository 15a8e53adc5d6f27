#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# path_excerpt.py : short excerpt of the worst timing path
# -----------------------------------------------------------------------------
"""Print the worst path of a timing report in a few lines.

Usage: path_excerpt.py REPORT [STAGES]

The excerpt gives the start and end points, the path group, the slack, the
clock arrival at the launching and the capturing register, the data arrival
and required times, and the STAGES largest cell or wire delays of the data
path (default 4). It fails on a report whose worst path it cannot read.
"""

import re
import sys

ROW = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?")


def worst_path(lines):
    paths = []
    start = None
    for index, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            start = index
        match = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match and start is not None:
            paths.append((float(match.group(1)), lines[start:index + 1]))
            start = None
    if not paths:
        raise ValueError("no path with a slack line")
    return min(paths, key=lambda path: path[0])[1], len(paths)


def parse(path):
    text = "\n".join(path)
    fields = {}
    for key, pattern in (("start", r"Startpoint: (\S+)"), ("end", r"Endpoint: (\S+)"),
                         ("group", r"Path Group: (\S+)"), ("type", r"Path Type: (\S+)"),
                         ("arrival", r"(-?[\d.]+)\s+data arrival time"),
                         ("required", r"(-?[\d.]+)\s+data required time"),
                         ("slack", r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)")):
        match = re.search(pattern, text)
        if not match:
            raise ValueError("no %s in the worst path" % key)
        fields[key] = match.group(1)
    check = re.search(r"\((\w+) check against", text)
    fields["check"] = check.group(1) if check else fields["type"]

    # Sections: launch clock and data up to the data arrival line, then the
    # capture clock up to the required time.
    arrival_line = next(i for i, line in enumerate(path) if "data arrival time" in line)
    rows = []
    for index, line in enumerate(path[:arrival_line]):
        match = ROW.match(line)
        if match:
            rows.append((match.group(7), float(match.group(4)), float(match.group(5)), match.group(8)))
    capture = []
    for line in path[arrival_line + 1:]:
        match = ROW.match(line)
        if match:
            capture.append((match.group(7), float(match.group(4)), float(match.group(5)), match.group(8)))

    start = fields["start"]
    names = [row[0] for row in rows]
    if start in names:
        first = names.index(start)
        fields["launch_clock"] = rows[first - 1][2] if first > 0 else None
        fields["data"] = rows[first:]
    elif "(input port" in text:
        # Some reports leave out the port's own row: the data then starts
        # where the time jumps by the input delay.
        jumps = [i for i in range(1, len(rows)) if rows[i][2] - rows[i][1] > rows[i - 1][2] + 0.001]
        if not jumps:
            raise ValueError("no input delay ahead of port %s" % start)
        fields["launch_clock"] = rows[jumps[0] - 1][2]
        fields["data"] = rows[jumps[0]:]
    else:
        launch = [i for i, name in enumerate(names) if name.startswith(start + "/")]
        if not launch:
            raise ValueError("no clock pin of %s in the path" % start)
        fields["launch_clock"] = rows[launch[0]][2]
        fields["data"] = rows[launch[0] + 1:]
    captured = [row for row in capture if row[0].startswith(fields["end"] + "/")]
    fields["capture_clock"] = captured[0][2] if captured else None
    return fields


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    stages = int(sys.argv[2]) if len(sys.argv) == 3 else 4
    try:
        lines = open(sys.argv[1]).read().splitlines()
        path, count = worst_path(lines)
        fields = parse(path)
    except (OSError, ValueError, StopIteration) as error:
        sys.exit("path excerpt: %s: %s" % (sys.argv[1], error))

    print("paths     %d in the report, worst below" % count)
    print("start     %s" % fields["start"])
    print("end       %s (%s, group %s)" % (fields["end"], fields["check"], fields["group"]))
    capture = fields["capture_clock"]
    launch = fields["launch_clock"]
    print("clock     launch %s, capture %s" % (
        "pin %.3f ns" % launch if launch is not None else "at the port's clock edge",
        "pin %.3f ns" % capture if capture is not None else "at the port or constraint"))
    print("data      %d stages, arrival %s, required %s, slack %s ns" % (
        len(fields["data"]), fields["arrival"], fields["required"], fields["slack"]))
    largest = sorted(fields["data"], key=lambda row: -row[1])[:stages]
    for pin, delay, time, cell in largest:
        print("  %7.3f  %s%s" % (delay, pin, " (%s)" % cell if cell else ""))


if __name__ == "__main__":
    main()
