import argparse
import json
import math
import os
import re
import sys
import tomllib


class CheckError(Exception):
    pass


DROP_ITEM = re.compile(r"^(\S+) % \(at most \S+\), (\S+) mV at (\S+) \((\S+), (\S+)\)$")
FED_AT_SOURCES = re.compile(r"(\w+) at the (\d+) points of power\.sources")
FED_AT_PINS = re.compile(r"(\w+) over its \d+ pin shapes")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: {text!r} is not a number")
    if not math.isfinite(value) or value < 0:
        raise CheckError(f"{where}: {text!r} is out of range")
    return value


def read_config(config, design):
    if not os.path.isfile(config):
        raise CheckError(f"no configuration for {design} at {config}")
    try:
        with open(config, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"unreadable configuration {config}: {error}")


def feed(config, design):
    # the configuration and the files it includes, which add up
    settings = read_config(config, design)
    included = settings.get("include", [])
    sources = dict(settings.get("power", {}).get("sources", {}))
    for path in [included] if isinstance(included, str) else included:
        sources.update(read_config(path, design).get("power", {}).get("sources", {}))
    if not sources:
        raise CheckError(f"{config} gives {design} no power.sources, so its drop would be fed over every pin")
    return {net: len(points) for net, points in sources.items()}


def drops(path, design, sources):
    if not os.path.isfile(path):
        raise CheckError(f"no sign-off report for {design} at {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"unreadable report {path}: {error}")
    name = report.get("name")
    if name is not None and not str(name).startswith(design):
        raise CheckError(f"{path} reports on {name}, not {design}")
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict) or not ir.get("items"):
        raise CheckError(f"{path} has no ir check (verdict {report.get('verdict')})")
    notes = " ".join(ir.get("notes", []))

    # the run must have been fed where the configuration says
    pinned = FED_AT_PINS.findall(notes)
    if pinned:
        raise CheckError(f"{path}: {' and '.join(pinned)} fed over all pins, not at power.sources")
    fed = {net: int(count) for net, count in FED_AT_SOURCES.findall(notes)}
    if fed != sources:
        raise CheckError(f"{path} was fed at {fed or 'no sources'}, the configuration gives {sources}")

    # a block's power left to its Liberty makes the top's drop an estimate
    if "power and IR drop are estimates" in " ".join(report.get("checks", {}).get("power", {}).get("notes", [])):
        raise CheckError(f"{path}: a hardened block's power was estimated, not taken from its own run")

    rails = {}
    for item in ir["items"]:
        label = item.get("name", "")
        if not label.startswith("drop/"):
            continue
        match = DROP_ITEM.match(item.get("text", ""))
        if not match:
            raise CheckError(f"{path}: unparsed ir item {label}: {item.get('text')!r}")
        percent, millivolts, place, x, y = match.groups()
        rails[label[5:]] = (number(percent, label), number(millivolts, label), place,
                            number(x, label), number(y, label))
    if set(rails) != set(sources):
        raise CheckError(f"{path} gives drops for {sorted(rails)}, the configuration feeds {sorted(sources)}")

    figure = report.get("figures", {}).get("ir_drop_pct")
    worst = max(value[0] for value in rails.values())
    if not isinstance(figure, (int, float)) or isinstance(figure, bool) or not math.isclose(figure, worst, rel_tol=1e-3):
        raise CheckError(f"{path}: ir_drop_pct {figure!r} is not the worst rail's {worst}")
    return rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--part-config", default="signoff/fex_part.toml")
    parser.add_argument("--top-config", default="signoff/fex_top.toml")
    parser.add_argument("--part-share", type=float, default=1.2)
    parser.add_argument("--top-share", type=float, default=0.8)
    parser.add_argument("--total", type=float, default=2.0)
    options = parser.parse_args()

    levels = [("fex_part", options.part_report, options.part_config, options.part_share),
              ("fex_top", options.top_report, options.top_config, options.top_share)]
    print(f"{'level':9s} {'rail':4s} {'drop %':>7s} {'mV':>6s} {'limit %':>8s}  worst at")
    failures = 0
    worst = {}
    for design, report, config, share in levels:
        rails = drops(report, design, feed(config, design))
        worst[design] = max(value[0] for value in rails.values())
        for net, (percent, millivolts, place, x, y) in sorted(rails.items()):
            over = percent > share
            failures += over
            print(f"{design:9s} {net:4s} {percent:7.3f} {millivolts:6.2f} {share:8.2f}  "
                  f"{place} ({x:.1f}, {y:.1f}){'  over' if over else ''}")
    total = worst["fex_part"] + worst["fex_top"]
    over = total > options.total
    failures += over
    print(f"{'sum':9s} {'':4s} {total:7.3f} {'':6s} {options.total:8.2f}{'  over' if over else ''}")
    if failures:
        raise CheckError(f"static drop over its share in {failures} rows")
    print(f"PASS static drop {worst['fex_part']:.3f} % + {worst['fex_top']:.3f} % = {total:.3f} %, "
          f"fed at power.sources, within the shares")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
