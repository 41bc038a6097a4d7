import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, cell_models, require, run, sram_models  # noqa: E402

SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]


def design_files(name):
    path = require(os.path.join("designs", f"{name}.json"), "design description")
    with open(path) as handle:
        files = json.load(handle)["files"]
    return [require(file, "RTL file") for file in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--netlist", default="", help="gate-level netlist; the RTL when not given")
    parser.add_argument("--part-netlist", default="", help="partition netlist under a top netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--release", default="", help="suffix of the design descriptions, as _eco")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    design = ("fex_top" if options.level == "top" else "fex_part") + options.release
    if options.netlist:
        sources = [require(options.netlist, "netlist")]
        if options.level == "top":
            if options.part_netlist:
                sources.append(require(options.part_netlist, "partition netlist"))
            else:
                sources += design_files("fex_part" + options.release)
        view = "netlist"
    else:
        sources = design_files(design)
        view = "RTL"

    harness = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xreset_tb.sv")
    binary = os.path.join(options.out, "xreset_tb.vvp")
    defines = ["-DTOP"] if options.level == "top" else []
    run(["iverilog", "-g2012", "-DFUNCTIONAL", *defines, "-s", "xreset_tb", "-o", binary, harness, *sources,
         *cell_models(options.out), *sram_models(SRAMS)],
        os.path.join(options.out, "compile.log"), options.timeout)
    log = os.path.join(options.out, "simulate.log")
    run(["vvp", "-n", os.path.abspath(binary)], log, options.timeout, cwd=options.out)

    names = None
    summary = None
    released = None
    unknown = []
    assertions = []
    with open(log) as handle:
        for line in handle:
            line = line.strip()
            if match := re.fullmatch(r"ERROR: (\S+:\d+):.*", line):
                assertions.append([match.group(1), None, None])
            elif (match := re.fullmatch(r"Time: (\d+)\s+Scope: (\S+)", line)) and assertions:
                assertions[-1][1:] = int(match.group(1)), match.group(2)
            elif match := re.fullmatch(r"released (\d+)", line):
                released = int(match.group(1))
            elif match := re.fullmatch(r"unknown (\d+) ([01xz]+)", line):
                unknown.append((int(match.group(1)), match.group(2)))
            elif match := re.fullmatch(r"names (.+)", line):
                names = match.group(1).split()
            elif match := re.fullmatch(r"summary samples (\d+) unknown (\d+)", line):
                summary = int(match.group(1)), int(match.group(2))
            elif "$finish called" in line or line.startswith("VCD"):
                continue
            elif line:
                raise CheckError(f"unexpected simulator output: {line[:100]}")
    if names is None or summary is None or released is None:
        raise CheckError("the simulation did not finish")

    # An assertion that fires on unknown state while the reset is still asserted is noted;
    # one that fires after the release fails the check like an unknown output.
    late = 0
    for place, time, scope in assertions:
        if time is None:
            raise CheckError(f"assertion at {place} without its time")
        after = time >= released
        late += after
        print(f"  {'error' if after else 'note'}: assertion {place} in {scope} fired at {time / 1000:.3f} ns"
              f"{'' if after else ', in reset'}")

    samples, count = summary
    for time, value in unknown:
        bad = [name for name, bit in zip(names, value) if bit in "xz"]
        print(f"  {time / 1000:.3f} ns after start: {', '.join(f'{name}={value[names.index(name)]}' for name in bad)}")
    if late:
        raise CheckError(f"{design} {view}: {late} assertions fired after reset release")
    if count:
        raise CheckError(f"{design} {view}: {count} of {samples} samples after reset release hold X or Z")
    print(f"PASS {design} {view}: {', '.join(names)} known in all {samples} samples over 2 us after release")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
