"""Excerpts of the worst paths from sign-off's timing reports, for runs/final_paths.rst.

For each level: the worst setup path at the slow corner over the modes, and the worst hold path at
the fast corner in each mode. Each excerpt keeps the path's header and the sums, and leaves out the
cell-by-cell lines between them.

    python3 flow/path_excerpts.py build/signoff fex_part fex_top > excerpts.txt
"""
import re
import sys
from pathlib import Path


def paths(report):
    """The paths of a report, as (slack, lines)."""
    text = report.read_text()
    found = []
    for block in re.split(r"(?m)^(?=Startpoint:)", text):
        if not block.startswith("Startpoint:"):
            continue
        match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if match is None:
            sys.exit(f"path_excerpts: a path without a slack line in {report}")
        found.append((float(match.group(1)), block.splitlines()))
    if not found:
        sys.exit(f"path_excerpts: no path in {report}")
    return found


def excerpt(lines):
    head = []
    for line in lines:
        head.append(line)
        if line.startswith("Path Group:"):
            break
    arrival = next(line for line in lines if line.rstrip().endswith("data arrival time"))
    start = next(i for i, line in enumerate(lines) if line.rstrip().endswith("clock uncertainty"))
    tail = []
    for line in lines[start:]:
        if line.startswith("---"):
            continue
        tail.append(line)
        if line.rstrip().endswith("data required time"):
            break
    final = [line for line in lines if re.search(r"^\s*-\d+\.\d+\s+data arrival time", line)
             or line.rstrip().endswith("slack (MET)") or line.rstrip().endswith("slack (VIOLATED)")]
    return head + ["    ..."] + [arrival] + tail + final[-2:]


def main():
    root = Path(sys.argv[1])
    for level in sys.argv[2:]:
        timing = root / level / "timing"
        modes = sorted(p.name for p in timing.iterdir() if p.is_dir())
        if not modes:
            sys.exit(f"path_excerpts: no modes under {timing}")
        setups = []
        for mode in modes:
            for corner in (timing / mode).glob("slow_*"):
                for slack, lines in paths(corner / "setup.rpt"):
                    setups.append((slack, mode, corner.name, lines))
        if not setups:
            sys.exit(f"path_excerpts: no setup report at the slow corner for {level}")
        slack, mode, corner, lines = min(setups, key=lambda item: item[0])
        print(f"== {level} setup {mode} {corner} worst {slack:.4f}")
        print("\n".join(excerpt(lines)))
        for mode in modes:
            holds = []
            for corner in (timing / mode).glob("fast_*"):
                for slack, lines in paths(corner / "hold.rpt"):
                    holds.append((slack, corner.name, lines))
            if not holds:
                sys.exit(f"path_excerpts: no hold report at the fast corner for {level} in {mode}")
            slack, corner, lines = min(holds, key=lambda item: item[0])
            print(f"== {level} hold {mode} {corner} worst {slack:.4f}")
            print("\n".join(excerpt(lines)))


main()
