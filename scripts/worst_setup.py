#!/usr/bin/env python3
# ==========================================================================
# worst_setup.py : excerpt of the worst setup paths of one sign-off run
# ==========================================================================
# Reads the setup report that the sign-off command writes for one mode and
# corner (timing/MODE/CORNER/setup.rpt under its --out folder, five paths a
# path group) and writes the five worst endpoints of one path group with
# their slack, then the worst of them in full, as committed under
# runs/excerpts/. It fails where the report has no path of the group, or a
# path of the group without a slack line.
import re
import sys


def paths(text):
    """Split the report into its paths, each a list of lines."""
    blocks, block = [], None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            if block is not None:
                blocks.append(block)
            block = [line]
        elif block is not None:
            block.append(line)
    if block is not None:
        blocks.append(block)
    return blocks


def field(block, name):
    for line in block:
        if line.startswith(name + ":"):
            return line.split(":", 1)[1].strip()
    return None


def slack(block):
    for line in block:
        match = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$", line)
        if match:
            return float(match.group(1)), match.group(2)
    return None


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: worst_setup.py SETUP_RPT GROUP TITLE OUT")
    report, group, title, out = sys.argv[1:]
    with open(report) as handle:
        text = handle.read()
    chosen = []
    for block in paths(text):
        if field(block, "Path Group") != group:
            continue
        figure = slack(block)
        if figure is None:
            sys.exit(f"worst_setup: a path of group {group} in {report} has no slack line")
        # The report's last line of a path is blank; trim trailing blanks.
        while block and not block[-1].strip():
            block.pop()
        chosen.append((figure, block))
    if not chosen:
        sys.exit(f"worst_setup: {report} has no path of group {group}")
    chosen.sort(key=lambda item: item[0][0])

    lines = [
        f"# {title}",
        f"# Written by scripts/worst_setup.py from the sign-off command's {report.split('/timing/', 1)[-1] if '/timing/' in report else report},",
        f"# path group {group}: the {len(chosen)} worst endpoints, then the worst path in full; not for editing.",
        "",
        "Slack (ns)  Status    Endpoint",
    ]
    for (value, status), block in chosen:
        lines.append(f"{value:10.4f}  {status:8}  {field(block, 'Endpoint')}")
    lines += ["", "Worst path:", ""]
    lines += chosen[0][1]
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"worst_setup: {len(chosen)} paths of group {group}, worst {chosen[0][0][0]:.4f} ns, in {out}")


if __name__ == "__main__":
    main()
