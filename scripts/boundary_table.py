"""Writes the slice-boundary slack table of doc/integration.rst.

Reads the four logs of scripts/boundary_slack.tcl (func and shift, slow and
fast corners) and replaces the table between the lines
'.. boundary table start' and '.. boundary table end' of the document with
the worst slack of each group, check and slice copy. The table is generated:
edit this script or the logs, never the table.

usage: python3 scripts/boundary_table.py DOC RUN_NAME LOG...
A log line that does not parse, a missing log, a FAIL line or a cell with no
figure stops the script with an error.
"""
import re
import sys

COPIES = [("u_slice0", "R0"), ("u_slice1", "MY"), ("u_slice2", "MX"), ("u_slice3", "R180")]
ROWS = [
    ("Dispatch, setup", "func", "dispatch", "setup"),
    ("Dispatch, hold", "func", "dispatch", "hold"),
    ("Segment, setup", "func", "segment", "setup"),
    ("Segment, hold", "func", "segment", "hold"),
    ("Fill, setup", "func", "fill", "setup"),
    ("Fill, hold", "func", "fill", "hold"),
    ("Reset and test in ``func``, setup", "func", "test", "setup"),
    ("Reset and test in ``func``, hold", "func", "test", "hold"),
    ("Reset and test in ``shift``, setup", "shift", "test", "setup"),
    ("Reset and test in ``shift``, hold", "shift", "test", "hold"),
]
LINE = re.compile(r"^BOUNDARY-SLACK (func|shift) (slow|fast) (u_slice[0-3]) +(\S+) +(\w+) +(setup|hold) +"
                  r"(?:(-?[0-9.]+) ps, .*|no timed path through [0-9]+ pins)$")
START = ".. boundary table start"
END = ".. boundary table end"


def read_logs(paths):
    figures = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                line = line.rstrip("\n")
                if not line.startswith("BOUNDARY-SLACK"):
                    continue
                if line.startswith("BOUNDARY-SLACK FAIL"):
                    sys.exit(f"boundary_table: {path}: {line}")
                match = LINE.match(line)
                if not match:
                    sys.exit(f"boundary_table: {path}: line not understood: {line}")
                mode, corner, copy, _orientation, group, check, slack = match.groups()
                figures[(mode, corner, copy, group, check)] = "no timed path" if slack is None else f"{float(slack):.1f}"
    return figures


def table(figures, run_name):
    lines = [START, "",
             f".. list-table:: Worst flat-timing slack at each slice boundary (ps), {run_name}",
             "   :header-rows: 1", "", "   * - Group, check"]
    for copy, orientation in COPIES:
        for corner in ("slow", "fast"):
            lines.append(f"     - ``{copy}`` {orientation}, {corner}")
    for title, mode, group, check in ROWS:
        lines.append(f"   * - {title}")
        for copy, _orientation in COPIES:
            for corner in ("slow", "fast"):
                key = (mode, corner, copy, group, check)
                if key not in figures:
                    sys.exit(f"boundary_table: no figure for {' '.join(key)}")
                lines.append(f"     - {figures[key]}")
    lines += ["", END]
    return "\n".join(lines)


def main(doc, run_name, logs):
    figures = read_logs(logs)
    with open(doc) as handle:
        text = handle.read()
    if text.count(START) != 1 or text.count(END) != 1:
        sys.exit(f"boundary_table: {doc} needs one '{START}' and one '{END}' line")
    head, rest = text.split(START)
    _old, tail = rest.split(END)
    new_text = head + table(figures, run_name) + tail
    with open(doc, "w") as handle:
        handle.write(new_text)
    print(f"boundary_table: {len(ROWS) * 8} cells written into {doc}")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
