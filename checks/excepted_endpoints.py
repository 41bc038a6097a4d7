import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, require  # noqa: E402

MODES = ("func", "shift")
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_clock_groups")
CLASSES = ("synchronizer", "reset", "scan hop", "other")
SDC_WORDS = set(EXCEPTIONS) | {
    "set", "foreach", "if", "lappend", "error", "source", "puts",
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_propagated_clock", "set_case_analysis", "set_disable_timing", "set_timing_derate", "set_max_transition",
    "set_max_fanout", "set_max_capacitance", "set_driving_cell", "set_input_transition", "set_load",
    "set_input_delay", "set_output_delay", "group_path", "set_clock_sense", "set_sense", "current_design",
    "set_units"}
EXAMPLES = 2
# The core and link clocks have no common period, which every cross-clock search reports once.
ALLOWED_WARNINGS = {"Warning 1010"}


# synchronizer registers from the RTL

def rtl_modules(files):
    modules = {}
    for path in files:
        with open(require(path, "RTL file")) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            modules[match.group(1)] = match.group(2)
    return modules


def instances(body, modules):
    found = []
    pattern = r"(?m)^\s*(\w+)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(\s*\."
    for match in re.finditer(pattern, body):
        if match.group(1) in modules:
            found.append((match.group(1), match.group(3), match.group(2) or ""))
    return found


def width(parameters, body):
    given = re.search(r"\.WIDTH\s*\(\s*([^)]*?)\s*\)", parameters)
    default = re.search(r"parameter\s+(?:int\s+)?WIDTH\s*=\s*([^,;)\s]+)", body)
    text = given.group(1) if given else (default.group(1) if default else "1")
    if not text.isdigit():
        raise CheckError(f"synchronizer width {text!r} is not a number")
    return int(text)


def register_names(name, bits):
    return [f"{name}_reg"] if bits == 1 else [f"{name}[{bit}]_reg" for bit in range(bits)]


def synchronizers(design, netlist_names):
    """First-stage registers of fex_sync and every register of fex_rst_sync, by netlist name."""
    modules = rtl_modules(design["files"])
    for module in ("fex_sync", "fex_rst_sync"):
        if module not in modules:
            raise CheckError(f"no module {module} in the design's RTL")
    first = re.findall(r"\b(\w+)\s*<=\s*d\s*;", modules["fex_sync"])
    if len(set(first)) != 1:
        raise CheckError(f"fex_sync: {len(set(first))} registers take d, expected one first stage")
    reset_registers = sorted(set(re.findall(r"\b(\w+)\s*<=", modules["fex_rst_sync"])))
    if not reset_registers:
        raise CheckError("fex_rst_sync assigns no register")

    hardened = set(design.get("macros", []))
    stages, resets = {}, {}

    def walk(module, path):
        for child, name, parameters in instances(modules[module], modules):
            full = f"{path}.{name}" if path else name
            if child in hardened:
                continue
            if child == "fex_sync":
                for register in register_names(f"{full}.{first[0]}", width(parameters, modules[child])):
                    stages[register] = full
            elif child == "fex_rst_sync":
                for register in reset_registers:
                    resets[f"{full}.{register}_reg"] = full
            else:
                walk(child, full)

    walk(design["top"], "")
    missing = sorted(name for name in list(stages) + list(resets) if name not in netlist_names)
    if missing:
        raise CheckError(f"{len(missing)} synchronizer registers of the RTL are not in the netlist: "
                         f"{', '.join(missing[:5])}")
    return stages, resets


def netlist_instances(path):
    with open(require(path, "top netlist")) as handle:
        text = handle.read()
    return {match.group(1) for match in re.finditer(r"(?m)^\s*\w+\s+\\?(\S+)\s*\(", text)}


# exception commands of an SDC, with the comment above each

def sdc_exceptions(path):
    with open(require(path, "SDC")) as handle:
        lines = handle.read().splitlines()
    found = []
    depth = 0
    command = None
    continued = False
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not continued and text and not text.startswith("#") and not text.startswith("}"):
            word = text.split()[0]
            if word not in SDC_WORDS:
                raise CheckError(f"unparsed line {number} of {path}: {text}")
            if word in EXCEPTIONS:
                if depth:
                    raise CheckError(f"{word} inside a block at line {number} of {path}, "
                                     "where its paths cannot be tied to one line")
                reason = []
                above = number - 2
                while above >= 0 and lines[above].strip().startswith("#"):
                    reason.insert(0, lines[above].strip().lstrip("#").strip())
                    above -= 1
                command = {"command": word, "first": number, "reason": " ".join(reason), "text": []}
        if command is not None:
            command["text"].append(text.rstrip("\\").strip())
        if not text.startswith("#"):
            depth += text.count("{") - text.count("}")
        continued = text.endswith("\\") and not text.startswith("#")
        if command is not None and not continued:
            command["last"] = number
            command["text"] = " ".join(command["text"])
            found.append(command)
            command = None
    if depth or continued:
        raise CheckError(f"unbalanced braces or an unfinished command at the end of {path}")
    return found


# one timing session a mode

def session(options, mode):
    log = os.path.join(options.out, f"{mode}.log")
    environment = dict(os.environ,
                       SIGNOFF_MODE=mode,
                       SIGNOFF_CORNER=options.corner,
                       CHECK_LIBERTY=" ".join(options.liberty_files),
                       CHECK_TOP_NETLIST=options.top_netlist,
                       CHECK_SDC=options.sdc[mode])
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "excepted_endpoints.tcl")
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=options.timeout)
    except FileNotFoundError:
        raise CheckError("sta is not on the path")
    except subprocess.TimeoutExpired:
        raise CheckError(f"sta timed out after {options.timeout} s in {mode} mode (log {log})")
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0:
        errors = [line for line in lines if "Error" in line or "error" in line][-3:]
        raise CheckError(f"sta failed in {mode} mode with status {result.returncode}: "
                         f"{' | '.join(errors) or lines[-1:]} (log {log})")
    return mode, lines


def read_session(mode, lines, log):
    recorded, endpoints, applied = [], [], []
    targets = {}
    done = None
    warnings = {}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "exception" and len(fields) >= 5:
            recorded.append({"index": int(fields[1]), "last": int(fields[2]), "command": fields[3],
                             "sides": fields[4].split(","), "arguments": " ".join(fields[5:])})
        elif fields[0] == "target" and len(fields) == 4:
            targets[int(fields[1])] = {"scan data": int(fields[2]), "other": int(fields[3])}
        elif fields[0] == "endpoint" and len(fields) == 11:
            keys = ("index", "side", "pin", "role", "kind", "instance", "cell", "start", "starts", "source")
            entry = dict(zip(keys, fields[1:]))
            entry["index"] = int(entry["index"])
            endpoints.append(entry)
        elif fields[0] == "applied" and len(fields) == 5:
            applied.append((int(fields[1]), fields[2], fields[3], fields[4]))
        elif fields[0] == "done" and len(fields) == 3:
            done = int(fields[1])
        elif fields[0] == "Warning" and line.split(":")[0] in ALLOWED_WARNINGS:
            warnings[line.split(":")[0]] = warnings.get(line.split(":")[0], 0) + 1
        else:
            raise CheckError(f"unparsed line in the {mode} session (log {log}): {line}")
    if done is None or done != len(recorded):
        raise CheckError(f"the {mode} session did not finish its listing (log {log})")
    if sorted(targets) != [command["index"] for command in recorded]:
        raise CheckError(f"the {mode} session did not report the -to of every exception (log {log})")
    return recorded, endpoints, applied, targets, warnings


# classes

def classify(entry, stages, resets, reset_ports):
    instance, kind = entry["instance"], entry["kind"]
    starts = set(entry["starts"].split(",")) if entry["starts"] != "-" else set()
    from_resets = bool(starts) and starts <= reset_ports
    if instance in stages and kind == "D":
        return "synchronizer", f"first stage of {stages[instance]}"
    if instance in resets and kind in ("async", "D"):
        return "reset", f"reset synchronizer {resets[instance]}"
    if kind == "async" and from_resets:
        return "reset", "asynchronous reset pin"
    if kind == "held" and from_resets:
        return "reset", "gate input held by the case analysis"
    if kind == "SCD_unselected":
        return "scan hop", "scan data input of a register whose scan enable is held at 0"
    descriptions = {"async": "asynchronous pin not reached from the reset ports alone",
                    "held": "gate input held by the case analysis, reached from other start points",
                    "unchecked": "pin without a timing check", "port": "output port",
                    "SCD": "scan data input of a register",
                    "D": "data input of a register"}
    return "other", descriptions.get(kind, f"pin {kind} of {entry['cell']}")


def md5(path):
    with open(path, "rb") as handle:
        return hashlib.md5(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--liberty", required=True,
                        help="the cell, SRAM and partition Liberty files of one corner, space separated")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--sdc-func", required=True)
    parser.add_argument("--sdc-shift", required=True)
    parser.add_argument("--design", required=True, help="design description with the RTL files and reset ports")
    parser.add_argument("--out", required=True)
    parser.add_argument("--excerpt", default="")
    parser.add_argument("--note", default="", help="paragraph on the inputs, put in the excerpt")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    options.liberty_files = [require(path, "Liberty file") for path in options.liberty.split()]
    if not options.liberty_files:
        raise CheckError("no Liberty files given")
    require(options.top_netlist, "top netlist")
    options.sdc = {"func": require(options.sdc_func, "functional SDC"),
                   "shift": require(options.sdc_shift, "shift SDC")}
    with open(require(options.design, "design description")) as handle:
        design = json.load(handle)
    reset_ports = {design["reset"]["port"]} | {entry["port"] for entry in design.get("more_resets", [])}
    stages, resets = synchronizers(design, netlist_instances(options.top_netlist))
    print(f"synchronizers from the RTL: {len(stages)} first-stage registers, "
          f"{len(resets)} reset synchronizer registers")
    print(f"reset ports: {' '.join(sorted(reset_ports))}")
    parsed = {mode: sdc_exceptions(options.sdc[mode]) for mode in MODES}

    with ThreadPoolExecutor(max_workers=len(MODES)) as pool:
        sessions = dict(pool.map(lambda mode: session(options, mode), MODES))

    rows = []
    exceptions = []
    problems = []
    for mode in MODES:
        log = os.path.join(options.out, f"{mode}.log")
        recorded, endpoints, applied, targets, warnings = read_session(mode, sessions[mode], log)
        if len(recorded) != len(parsed[mode]):
            raise CheckError(f"{options.sdc[mode]}: {len(parsed[mode])} exception commands in the text, "
                             f"{len(recorded)} applied by the tool")
        for command, text in zip(recorded, parsed[mode]):
            if (command["command"], command["last"]) != (text["command"], text["last"]):
                raise CheckError(f"{options.sdc[mode]}: {command['command']} applied at line {command['last']}, "
                                 f"the text has {text['command']} ending at line {text['last']}")
        states = {}
        for index, side, pin, state in applied:
            states[index, side, pin] = state

        for command, text in zip(recorded, parsed[mode]):
            index = command["index"]
            name = f"{mode} line {text['first']} {command['command']}"
            if not text["reason"]:
                problems.append(f"{name} has no reason comment above it")
            covered = {}
            for entry in endpoints:
                if entry["index"] == index:
                    key = (entry["side"], entry["pin"])
                    if key not in covered or entry["source"] == "bare":
                        covered[key] = entry
            effective = 0
            own = []
            for (side, pin), entry in sorted(covered.items()):
                state = states.get((index, side, pin))
                if command["command"] in ("set_max_delay", "set_min_delay"):
                    effect = {"bound": "bound", None: "cut by another exception"}.get(state, "timed")
                elif command["command"] == "set_multicycle_path":
                    effect = "not judged"
                else:
                    effect = "cut" if state is None else "timed"
                if effect == "timed":
                    problems.append(f"{name}: {pin} ({side}) is still timed once the exceptions are applied")
                effective += effect in ("bound", "cut", "not judged")
                category, description = classify(entry, stages, resets, reset_ports)
                own.append({"mode": mode, "line": text["first"], "command": command["command"], "side": side,
                            "endpoint": pin, "class": category, "what": description, "cell": entry["cell"],
                            "role": entry["role"], "start": entry["start"], "starts": entry["starts"],
                            "effect": effect, "source": entry["source"]})

            # A scan hop passes only under an exception of its own, so that no functional path and no
            # synchronizer shares the exception with it.
            hops = [row for row in own if row["class"] == "scan hop"]
            if len(hops) < len(own):
                why = "under an exception that also covers other endpoints"
            elif not targets[index]["scan data"] or targets[index]["other"]:
                why = "under an exception whose -to names more than scan data pins"
            else:
                why = ""
            if why:
                for row in hops:
                    row["class"] = "other"
                    row["what"] += f", {why}"
            rows += own

            pins = {pin for _, pin in covered}
            counts = {category: len({row["endpoint"] for row in rows if row["mode"] == mode
                                     and row["line"] == text["first"] and row["class"] == category})
                      for category in CLASSES}
            exceptions.append({"mode": mode, "line": text["first"], "command": command["command"],
                               "text": text["text"], "reason": text["reason"], "sides": command["sides"],
                               "arguments": command["arguments"], "endpoints": len(pins), "counts": counts})
            others = sorted((row["endpoint"], row["what"]) for row in rows if row["mode"] == mode
                            and row["line"] == text["first"] and row["class"] == "other")
            if others:
                plural = "s" if counts["other"] > 1 else ""
                problems.append(f"{name} covers {counts['other']} endpoint{plural} of another kind, "
                                f"such as {others[0][0]} ({others[0][1]})")
            if not pins:
                problems.append(f"{name} covers no endpoint")
            elif not effective:
                problems.append(f"{name} is overridden at every endpoint it covers")
        listed = ", ".join(f"{count} x {code}" for code, count in sorted(warnings.items())) or "no warnings"
        print(f"{mode}: {len(recorded)} exceptions in {options.sdc[mode]}, {listed} (log {log})")

    # full list and summary
    columns = ["mode", "line", "command", "side", "endpoint", "class", "what", "cell", "role", "start", "starts",
               "effect", "source"]
    with open(os.path.join(options.out, "endpoints.tsv"), "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(str(row[column]) for column in columns) + "\n")
    with open(os.path.join(options.out, "exceptions.tsv"), "w") as handle:
        handle.write("mode\tline\tendpoints\tsynchronizer\treset\tscan_hop\tother\tcommand\treason\n")
        for entry in exceptions:
            counts = entry["counts"]
            handle.write(f"{entry['mode']}\t{entry['line']}\t{entry['endpoints']}\t{counts['synchronizer']}\t"
                         f"{counts['reset']}\t{counts['scan hop']}\t{counts['other']}\t{entry['text']}\t"
                         f"{entry['reason']}\n")

    print(f"{'mode':5s} {'line':>4s} {'sides':7s} {'endpoints':>9s} {'sync':>5s} {'reset':>5s} {'scan':>5s} "
          f"{'other':>5s}  exception")
    for entry in exceptions:
        counts = entry["counts"]
        print(f"{entry['mode']:5s} {entry['line']:4d} {','.join(entry['sides']):7s} {entry['endpoints']:9d} "
              f"{counts['synchronizer']:5d} {counts['reset']:5d} {counts['scan hop']:5d} {counts['other']:5d}  "
              f"{entry['text']}")
    distinct = {(row["mode"], row["endpoint"]) for row in rows}
    total = sum(entry["endpoints"] for entry in exceptions)
    print(f"{len(exceptions)} exceptions, {total} endpoints over all exceptions, {len(distinct)} distinct endpoints")
    if options.excerpt:
        write_excerpt(options, exceptions, rows, total, len(distinct), problems)
        print(f"excerpt written to {options.excerpt}")
    if problems:
        for problem in problems:
            print(f"problem: {problem}")
        raise CheckError(f"{len(problems)} problems" if len(problems) > 1 else problems[0])
    print(f"PASS {total} endpoints under {len(exceptions)} exceptions, each a synchronizer's first stage, "
          f"on a reset port's path or a scan hop under an exception of its own")


def write_excerpt(options, exceptions, rows, total, distinct, problems):
    netlist = os.path.realpath(options.top_netlist)
    partition = [path for path in options.liberty_files if os.path.basename(path).startswith("fex_part")]
    lines = [
        "Excepted endpoints of the top",
        "=============================",
        "",
        "Every timing exception of the top's functional and shift constraints is listed below with the "
        "endpoints of the paths that it covers. They were found in one timing session a mode on the top's "
        f"netlist, with the partitions as their timing views, at the {options.corner} corner. An endpoint "
        "counts as a synchronizer when it is the data pin of the register that samples the input of "
        "``fex_sync``. It counts as reset when it is a register of ``fex_rst_sync``, or an asynchronous "
        "reset pin or a gate input held by the case analysis that only the reset ports reach. It counts as "
        "a scan hop when it is the scan data input of a register whose scan enable the mode's case analysis "
        "holds at 0, and it is accepted only under an exception that covers scan hops alone and whose "
        "``-to`` names scan data pins alone. Any other endpoint fails the check.",
        "",
    ]
    if options.note:
        lines += [options.note, ""]
    lines += [
        "This file is generated by ``checks/excepted_endpoints.py`` through ``make check-exceptions``. "
        "The full list is ``endpoints.tsv`` in the check's output folder.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - mode, line",
        "     - exception",
        "     - reason",
        "     - synchronizer",
        "     - reset",
        "     - scan hop",
        "     - other",
        "     - examples",
    ]
    for entry in exceptions:
        examples = []
        for category in CLASSES:
            pins = sorted({row["endpoint"] for row in rows if row["mode"] == entry["mode"]
                           and row["line"] == entry["line"] and row["class"] == category})
            examples += [f"``{pin}``" for pin in pins[:EXAMPLES]]
        counts = entry["counts"]
        lines += [
            f"   * - {entry['mode']} {entry['line']}",
            f"     - ``{entry['text']}``",
            f"     - {entry['reason'] or '(none)'}",
            f"     - {counts['synchronizer']}",
            f"     - {counts['reset']}",
            f"     - {counts['scan hop']}",
            f"     - {counts['other']}",
            f"     - {', '.join(examples)}",
        ]
    modes_without = [mode for mode in MODES if not any(entry["mode"] == mode for entry in exceptions)]
    lines += [
        "",
        f"In all, {len(exceptions)} exceptions cover {total} endpoints, {distinct} of them distinct."
        + (f" The {' and '.join(modes_without)} constraints hold no exception." if modes_without else ""),
        "",
    ]
    grouped = {}
    for row in rows:
        if row["class"] == "other":
            grouped.setdefault(row["what"], {"pins": set(), "lines": set()})
            grouped[row["what"]]["pins"].add(row["endpoint"])
            grouped[row["what"]]["lines"].add((row["mode"], row["line"]))
    if grouped:
        lines += ["Endpoints of the other kind:", ""]
        for what, found in sorted(grouped.items()):
            count = len(found["pins"])
            under = ", ".join(f"{mode} {line}" for mode, line in sorted(found["lines"]))
            lines.append(f"- {what} ({count} endpoint{'s' if count > 1 else ''}, under {under}), "
                         f"for example ``{sorted(found['pins'])[0]}``")
        lines.append("")
    lines += [
        "Result: " + (f"FAIL on {len(problems)} problem{'s' if len(problems) > 1 else ''}:" if problems else "PASS."),
        "",
    ]
    if problems:
        lines += [f"- {problem}" for problem in problems] + [""]
    # the note is shown once, as the paragraph above, and not again in the command
    arguments = sys.argv[1:]
    for index, argument in enumerate(arguments if options.note else []):
        if argument == "--note" and index + 1 < len(arguments):
            arguments[index + 1] = "NOTE"
        elif argument.startswith("--note="):
            arguments[index] = "--note=NOTE"
    lines += [
        "Command" + (", where NOTE stands for the second paragraph of this file::" if options.note else "::"),
        "",
        "    " + shlex.join(["python3"] + (["-B"] if sys.flags.dont_write_bytecode else [])
                          + ["checks/excepted_endpoints.py"] + arguments),
        "",
        "Build read:",
        "",
        f"- top netlist ``{netlist}`` (md5 {md5(netlist)})",
    ]
    for path in partition:
        lines.append(f"- partition timing view ``{os.path.realpath(path)}`` (md5 {md5(path)})")
    for mode in MODES:
        lines.append(f"- {mode} constraints ``{options.sdc[mode]}`` (md5 {md5(options.sdc[mode])})")
    os.makedirs(os.path.dirname(os.path.abspath(options.excerpt)), exist_ok=True)
    with open(options.excerpt, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
