#!/usr/bin/env python3
import argparse
import itertools
import json
import os
import re
import statistics
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROLES = ("slow", "fast")
TOLERANCE_NS = 1.5e-4  # the path reports print four decimals

misses = []


def miss(message):
    print(f"MISS   {message}", flush=True)
    misses.append(message)


def stop_on_misses(stage):
    if misses:
        print(f"WORST PATHS: FAIL, {len(misses)} misses in {stage}")
        sys.exit(1)


# SIGN-OFF'S SCRIPT
def read_settings(script):
    text = script.read_text()
    found = re.search(r'^set ::so::vars \[list (.*)\]$', text, re.M)
    spef = re.search(r'^set ::so::spef "(.*)"$', text, re.M)
    if not found or not spef:
        miss(f"{script}: no ::so::vars or ::so::spef line")
        return None
    words = re.findall(r'"([^"]*)"', found.group(1))
    settings = dict(zip(words[0::2], words[1::2]))
    for key in ("SIGNOFF_MODE", "SIGNOFF_CORNER", "SIGNOFF_ROLE"):
        if key not in settings:
            miss(f"{script}: {key} is not among its variables")
            return None
    analysis = re.search(r'^\s*sta::set_analysis_type_cmd (\S+)$', text, re.M)
    settings["analysis"] = analysis.group(1) if analysis else "OpenSTA default"
    reported = re.search(r'report_checks -path_delay \$side -group_path_count (\d+)', text)
    settings["reported"] = reported.group(1) if reported else "some"
    settings["spef"] = spef.group(1)
    return settings


def spef_capacitance_unit(path):
    if not path.is_file():
        miss(f"{path} is missing")
        return None
    with path.open() as stream:
        for _, line in zip(range(40), stream):
            found = re.match(r'\*C_UNIT\s+(\S+)\s+(\S+)', line)
            if found:
                return f"{found.group(1)} {found.group(2)}"
    miss(f"{path}: no *C_UNIT line in its header")
    return None


# Lines of two SPEF files that differ, the date and capacitance unit aside.
def spef_difference(first, second):
    differing = 0
    with first.open() as one, second.open() as other:
        for left, right in itertools.zip_longest(one, other):
            if left != right and not (left and right and left[:6] in ("*DATE ", "*C_UNI") and left[:6] == right[:6]):
                differing += 1
    return differing


def sdc_settings(path):
    if not path.is_file():
        miss(f"{path} is missing")
        return "", ""
    text = path.read_text()
    derates = ", ".join(line.strip() for line in re.findall(r'^set_timing_derate (.*)$', text, re.M))
    references = sorted(set(re.findall(r'-reference_pin \[get_pins \{([^}]*)\}\]', text)))
    return derates or "none", ", ".join(literal(pin) for pin in references) or "none"


# SIGN-OFF'S TIMING FACTS
# sta.tsv holds every endpoint's slack and start point, the cells with their arcs, the ports and the
# macro pins. Only those rows are read, and the file must end with its end row.
def read_facts(path):
    facts = {"slacks": [], "worst": {}, "masters": {}, "arcs": {}, "ports": set(), "macro_pins": set()}
    if not path.is_file():
        miss(f"{path} is missing")
        return None
    ended = False
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if ended:
                    raise ValueError
                if kind == "slack":
                    side, role, port, slack, end, start = fields[1:]
                    if side not in ("max", "min") or port not in ("0", "1") or not end:
                        raise ValueError
                    facts["slacks"].append((side, role, port == "1", float(slack), end, start))
                elif kind == "worst":
                    side, slack = fields[1:]
                    facts["worst"][side] = float(slack)
                elif kind == "cell":
                    cell, speed, *instances = fields[1:]
                    float(speed)
                    for instance in instances:
                        facts["masters"][instance] = cell
                elif kind == "cell_arc":
                    cell, role, source, target, _ = fields[1:]
                    facts["arcs"].setdefault(cell, set()).add((role, source, target))
                elif kind == "port":
                    if len(fields) < 6:
                        raise ValueError
                    facts["ports"].add(fields[1])
                elif kind == "macro_pin":
                    (pin,) = fields[1:]
                    facts["macro_pins"].add(pin)
                elif kind == "end":
                    if len(fields) != 1:
                        raise ValueError
                    ended = True
                elif not kind:
                    raise ValueError
            except ValueError:
                miss(f"{path}: line {number} cannot be parsed: {line.rstrip()[:100]!r}")
    if not ended:
        miss(f"{path} stops before its end row")
    for side in ("max", "min"):
        if side not in facts["worst"]:
            miss(f"{path}: no worst {side} row")
    return facts


# SIGN-OFF'S PATH REPORTS
# report_checks -group_path_count 5, full_clock_expanded: five paths of each path group.
def read_paths(path):
    if not path.is_file():
        miss(f"{path} is missing")
        return []
    text = path.read_text()
    paths = []
    for number, block in enumerate(re.split(r'^(?=Startpoint: )', text, flags=re.M)):
        if not block.strip():
            continue
        start = re.match(r'Startpoint: (\S+)', block)
        group = re.search(r'^Path Group: (.+)$', block, re.M)
        slack = re.search(r'^\s+(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)\s*$', block, re.M)
        arrival = block.find("data arrival time")
        pins = re.findall(r'^.*\s[\^v] (\S+) \([^)]*\)\s*$', block[:max(arrival, 0)], re.M)
        if not (start and group and slack and pins):
            miss(f"{path}: path {number + 1} cannot be parsed")
            continue
        paths.append({"start": start.group(1), "group": group.group(1), "slack": float(slack.group(1)),
                      "end": pins[-1]})
    if not paths:
        miss(f"{path} holds no path")
    return paths


def agree(facts, paths, side, report):
    slacks = {}
    for row in facts["slacks"]:
        if row[0] == side:
            slacks.setdefault(row[4], []).append(row[3])
    for path in paths:
        found = slacks.get(path["end"])
        if not found:
            miss(f"{report}: endpoint {path['end']} is not in sta.tsv")
        elif min(abs(slack - path["slack"]) for slack in found) > TOLERANCE_NS:
            miss(f"{report}: {path['end']} at {path['slack']} ns, sta.tsv gives {found}")
    if paths and side in facts["worst"] and abs(min(p["slack"] for p in paths) - facts["worst"][side]) > TOLERANCE_NS:
        miss(f"{report}: worst path {min(p['slack'] for p in paths)} ns, sta.tsv worst {facts['worst'][side]} ns")


# CLASSES
# A register has a clock-to-output arc, a clock gate passes its clock pin's edges through a
# combinational arc, and every macro of these levels is an SRAM.
def kind_of(pin, facts, is_end):
    if pin in facts["ports"]:
        return "output" if is_end else "input"
    if pin in facts["macro_pins"]:
        return "SRAM"
    instance = pin.rpartition("/")[0]
    cell = facts["masters"].get(instance)
    if cell is None:
        miss(f"no cell row for the instance of {pin}")
        return "unknown"
    arcs = facts["arcs"].get(cell, set())
    roles = {role for role, _, _ in arcs}
    if "Reg Clk to Q" in roles:
        return "reg"
    if any(role.startswith("Latch") for role in roles):
        return "latch"
    clocks = {source for role, source, _ in arcs if role == "setup"}
    if any(role == "combinational" and source in clocks for role, source, _ in arcs):
        return "clock gate"
    return "internal pin"


def path_class(row, facts):
    start = kind_of(row[5], facts, False) if row[5] else "unclocked"
    return f"{start} to {kind_of(row[4], facts, True)}"


def worst_endpoints(facts, side, count):
    check = "setup" if side == "max" else "hold"
    best = {}
    for row in facts["slacks"]:
        if row[0] == side and row[1].split()[-1] == check:
            if row[4] not in best or row[3] < best[row[4]][3]:
                best[row[4]] = row
    return sorted(best.values(), key=lambda row: (row[3], row[4]))[:count]


# FLOW SESSION
def flow_session(tag, spef, arguments, work, endpoints, through=None):
    out = work / f"flow_{tag}.tsv"
    log = work / f"flow_{tag}.log"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, WORST_DB=str(arguments.eco / "6_final.odb"),
                       WORST_SDC=str(arguments.eco / arguments.sdc), WORST_SPEF=str(spef),
                       WORST_ENDPOINTS=str(endpoints), WORST_OUT=str(out),
                       WORST_THROUGH=str(through) if through else "")
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
               str(HERE / "worst_paths.tcl")]
    began = time.time()
    try:
        with log.open("w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=1800).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        miss(f"OpenROAD on {spef}: {error}")
        return None
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("MISS") or line.startswith("Error"):
            print(line)
    if status:
        miss(f"OpenROAD on {spef} ended with status {status} ({log})")
        return None
    result = {"slacks": {}, "points": [], "seconds": time.time() - began}
    ended = False
    for number, line in enumerate(out.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "worst":
                result["worst"] = (float(fields[1]), fields[2])
            elif fields[0] == "slack":
                result["slacks"][fields[1]] = (float(fields[2]), fields[3])
            elif fields[0] == "point":
                point = {"pin": fields[1], "arrival": float(fields[2]), "cell": fields[3]}
                if len(fields) == 7:
                    point.update(net=fields[4], wire=float(fields[5]), pins=float(fields[6]))
                elif len(fields) != 4:
                    raise ValueError
                result["points"].append(point)
            elif fields[0] == "path":
                result["path"] = tuple(float(value) for value in fields[1:4])
            elif fields[0] == "end":
                ended = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            miss(f"{out}: line {number} cannot be parsed: {line[:100]!r}")
    if not ended or "path" not in result or "worst" not in result:
        miss(f"{out} is incomplete")
        return None
    return result


# RST
def list_table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [headers] + rows:
        cells = [str(cell) if str(cell) else " " for cell in row]
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines + [""]


def literal(name):
    return f"``{name}``" if name else " "


def signed(value, digits=4):
    text = f"{value:+.{digits}f}"
    return "0." + "0" * digits if float(text) == 0 else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("eco", type=Path, help="the flow's ECO results folder")
    parser.add_argument("--out", type=Path, required=True, help="RST table to write")
    parser.add_argument("--level", help="default: the run's name in report.json")
    parser.add_argument("--sdc", default="6_1_fill.sdc", help="the flow's SDC in the ECO folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--compare", type=int, default=10)
    parser.add_argument("--compare-mode", default="func")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.compare_mode not in arguments.modes:
        parser.error(f"--compare-mode {arguments.compare_mode} is not among --modes")
    began = time.time()
    work = arguments.out.with_suffix("")
    work.mkdir(parents=True, exist_ok=True)

    # RUN
    try:
        report = json.loads((arguments.run / "report.json").read_text())
        level = arguments.level or report["name"]
        if level != report["name"]:
            miss(f"{arguments.run} is a run of {report['name']}, not {level}")
        verdict = report["verdict"]
        version = report["version"]
    except (OSError, ValueError, KeyError) as error:
        miss(f"{arguments.run / 'report.json'} cannot be read: {error}")
        stop_on_misses("the sign-off run")
    print(f"Sign-off run {arguments.run}: {level}, signoff {version}, {verdict}")

    # SIGN-OFF BY MODE AND CORNER
    corners = {}
    for mode in arguments.modes:
        folder = arguments.run / "timing" / mode
        if not folder.is_dir():
            miss(f"{folder} is missing")
            continue
        for corner_folder in sorted(folder.iterdir()):
            script = corner_folder / "sta.tcl"
            if not script.is_file():
                continue
            settings = read_settings(script)
            if settings and settings["SIGNOFF_ROLE"] in ROLES:
                if settings["SIGNOFF_MODE"] != mode or settings["SIGNOFF_CORNER"] != corner_folder.name:
                    miss(f"{script} is for {settings['SIGNOFF_MODE']} {settings['SIGNOFF_CORNER']}")
                corners[mode, settings["SIGNOFF_ROLE"]] = (corner_folder, settings)
        for role in ROLES:
            if (mode, role) not in corners:
                miss(f"{folder} has no {role} corner")
    stop_on_misses("the sign-off run's timing folders")

    tables = {}
    for (mode, role), (folder, settings) in corners.items():
        print(f"Reading {folder}")
        facts = read_facts(folder / "sta.tsv")
        if facts is None:
            continue
        for side, report_name in (("max", "setup.rpt"), ("min", "hold.rpt")):
            paths = read_paths(folder / report_name)
            agree(facts, paths, side, folder / report_name)
        spef = arguments.run / "parasitics" / Path(settings["spef"]).name
        settings["c_unit"] = spef_capacitance_unit(spef)
        settings["derates"], settings["references"] = sdc_settings(folder / "effective.sdc")
        settings["spef_path"] = spef
        setup = worst_endpoints(facts, "max", max(arguments.count, arguments.compare))
        hold = worst_endpoints(facts, "min", arguments.count)
        wanted = arguments.count
        if (mode, role) == (arguments.compare_mode, "slow"):
            wanted = max(arguments.count, arguments.compare)
        if len(setup) < wanted:
            miss(f"{folder / 'sta.tsv'}: {len(setup)} setup endpoints, {wanted} asked")
        if len(hold) < arguments.count:
            miss(f"{folder / 'sta.tsv'}: {len(hold)} hold endpoints, {arguments.count} asked")
        tables[mode, role] = {
            "setup": [row + (path_class(row, facts),) for row in setup],
            "hold": [row + (path_class(row, facts),) for row in hold],
        }
    stop_on_misses("sign-off's reports")

    # FLOW AGAINST SIGN-OFF
    # The flow's own extraction first, then sign-off's slow SPEF in the same kind of session, which
    # separates what the parasitics account for from the rest.
    compared = tables[arguments.compare_mode, "slow"]["setup"][:arguments.compare]
    endpoints = work / "endpoints.txt"
    endpoints.write_text("".join(row[4] + "\n" for row in compared))
    for name in ("6_final.odb", "6_final.spef", arguments.sdc):
        if not (arguments.eco / name).is_file():
            miss(f"{arguments.eco / name} is missing")
    stop_on_misses("the flow's ECO folder")
    print(f"Timing {arguments.eco / '6_final.odb'} on the flow's 6_final.spef")
    flow = flow_session("own", arguments.eco / "6_final.spef", arguments, work, endpoints)
    stop_on_misses("the flow's session")
    through = work / "through.txt"
    through.write_text("".join(point["pin"] + "\n" for point in flow["points"][:-1]))
    signoff_spef = corners[arguments.compare_mode, "slow"][1]["spef_path"]
    print(f"Timing {arguments.eco / '6_final.odb'} on sign-off's {signoff_spef.name}")
    crossed = flow_session("signoff_spef", signoff_spef, arguments, work, endpoints, through)
    stop_on_misses("the flow's session on sign-off's parasitics")
    for row in compared:
        for result, label in ((flow, "the flow's"), (crossed, "the session on sign-off's SPEF")):
            if row[4] not in result["slacks"]:
                miss(f"{label} timing has no slack for {row[4]}")
    if [p["pin"] for p in flow["points"]] != [p["pin"] for p in crossed["points"]]:
        miss("the detailed path differs between the two sessions")
    stop_on_misses("the comparison")

    # TABLES
    text = []
    title = f"Worst paths of {level}"
    text += [title, "=" * len(title), ""]
    reported = " or ".join(sorted({settings["reported"] for _, settings in corners.values()}))
    text += [
        f"Made by ``make worst-paths`` (scripts/worst_paths.py, scripts/worst_paths.tcl) from the sign-off run",
        f"in ``{arguments.run}`` (signoff {version}, {verdict}) and the flow's ECO database in",
        f"``{arguments.eco}``.",
        "",
        "Sign-off's slack and start point of each endpoint are its own, from the timing facts that it",
        "writes for each mode and corner (``timing/MODE/CORNER/sta.tsv``), which list every endpoint.",
        f"Its path reports (``setup.rpt``, ``hold.rpt``) hold {reported} paths of each path group only. Every",
        "one of those paths was found in the facts with the same slack. Setup includes output setup",
        "and hold includes output hold. Recovery and removal are left out. Slacks are in ns.",
        "",
    ]
    rows = []
    for (mode, role), (folder, settings) in sorted(corners.items()):
        rows.append([f"sign-off, {mode}", settings["SIGNOFF_CORNER"], settings["c_unit"], settings["derates"],
                     settings["analysis"], settings["references"]])
    flow_derates, flow_references = sdc_settings(arguments.eco / arguments.sdc)
    rows.append(["flow", "slow", spef_capacitance_unit(arguments.eco / "6_final.spef"), flow_derates,
                 "not set (OpenSTA default)", flow_references])
    text += list_table(["Timing", "Corner", "SPEF capacitance unit", "Derates", "Analysis",
                        "Port delays from"], rows, [10, 12, 8, 16, 10, 44])

    for mode in arguments.modes:
        for role in ROLES:
            folder, settings = corners[mode, role]
            heading = f"{mode}, {settings['SIGNOFF_CORNER']}"
            text += [heading, "-" * len(heading), ""]
            rows = []
            for check in ("setup", "hold"):
                for rank, row in enumerate(tables[mode, role][check][:arguments.count], 1):
                    rows.append([f"{check} {rank}", f"{row[3]:.4f}", literal(row[5]), literal(row[4]), row[6]])
            text += list_table(["Check", "Slack", "Start point", "End point", "Class"], rows, [8, 8, 34, 34, 16])

    heading = f"Flow and sign-off, {arguments.compare_mode}, slow"
    text += [heading, "-" * len(heading), ""]
    text += [
        f"The flow's slack is from OpenROAD on ``6_final.odb`` with the flow's ``6_final.spef`` and",
        f"``{arguments.sdc}`` and the libraries of the level's flow at its corners "
        f"({' and '.join(os.environ.get('CORNERS', '').split())}),",
        "as the flow's final report times it, and is read at the slow corner. The gap is the flow's slack",
        "less sign-off's. The last two columns time the flow's session again on sign-off's slow SPEF.",
        "",
    ]
    gaps = []
    rows = []
    for rank, row in enumerate(compared, 1):
        own = flow["slacks"][row[4]][0]
        other = crossed["slacks"][row[4]][0]
        gaps.append(own - row[3])
        rows.append([rank, literal(row[4]), row[6], f"{row[3]:.4f}", f"{own:.4f}", signed(own - row[3]),
                     f"{other:.4f}", signed(other - row[3])])
    text += list_table(["", "End point", "Class", "Sign-off", "Flow", "Gap", "Flow on sign-off's SPEF",
                        "Left over"], rows, [3, 40, 12, 8, 8, 8, 10, 8])
    largest = max(range(len(gaps)), key=lambda index: gaps[index])
    smallest = min(range(len(gaps)), key=lambda index: gaps[index])
    leftover = [crossed["slacks"][row[4]][0] - row[3] for row in compared]
    text += [
        f"Over these {len(gaps)} endpoints the gap is {signed(statistics.mean(gaps))} ns on average,",
        f"from {signed(gaps[smallest])} ns (``{compared[smallest][4]}``) to {signed(gaps[largest])} ns",
        f"(``{compared[largest][4]}``). At sign-off's worst endpoint it is {signed(gaps[0])} ns. The flow's",
        f"worst setup slack at slow is {flow['worst'][0]:.4f} ns (``{flow['worst'][1]}``), sign-off's",
        f"{compared[0][3]:.4f} ns. On sign-off's SPEF the flow's session is within",
        f"{signed(min(leftover))} to {signed(max(leftover))} ns of sign-off.",
        "",
    ]

    heading = "The worst path on both extractions"
    text += [heading, "-" * len(heading), ""]
    text += [
        f"The flow's worst path to ``{compared[0][4]}``, timed on each SPEF. Loads are wire and pin",
        "capacitance in fF, arrivals in ns at the driver's output.",
        "",
    ]
    rows = []
    for own, other in zip(flow["points"], crossed["points"]):
        if "net" not in own:
            continue
        rows.append([literal(own["pin"]), own["cell"], f"{own['wire']:.2f} + {own['pins']:.2f}",
                     f"{other['wire']:.2f} + {other['pins']:.2f}",
                     f"{other['wire'] / own['wire']:.3f}" if own["wire"] else "-",
                     f"{own['arrival']:.4f}", f"{other['arrival']:.4f}", signed(other["arrival"] - own["arrival"])])
    end_own, end_other = flow["points"][-1], crossed["points"][-1]
    rows.append([literal(end_own["pin"]), end_own["cell"], "", "", "", f"{end_own['arrival']:.4f}",
                 f"{end_other['arrival']:.4f}", signed(end_other["arrival"] - end_own["arrival"])])
    rows.append(["required", "", "", "", "", f"{flow['path'][2]:.4f}", f"{crossed['path'][2]:.4f}",
                 signed(crossed["path"][2] - flow["path"][2])])
    rows.append(["slack", "", "", "", "", f"{flow['path'][0]:.4f}", f"{crossed['path'][0]:.4f}",
                 signed(crossed["path"][0] - flow["path"][0])])
    text += list_table(["Driver", "Cell", "Load, flow", "Load, sign-off", "Wire ratio", "Arrival, flow",
                        "Arrival, sign-off SPEF", "Change"], rows, [30, 16, 12, 12, 7, 8, 8, 7])
    ratios = [other["wire"] / own["wire"] for own, other in zip(flow["points"], crossed["points"])
              if own.get("wire")]
    differing = spef_difference(arguments.eco / "6_final.spef", signoff_spef)
    text += [
        f"Wire capacitance on sign-off's SPEF is {min(ratios):.3f} to {max(ratios):.3f} times the flow's on",
        f"the {len(ratios)} nets of this path. Apart from the date and the capacitance unit, the two SPEF",
        f"files differ in {differing} lines.",
        "",
    ]

    stop_on_misses("the tables")
    arguments.out.write_text("\n".join(text))
    seconds = time.time() - began
    print(f"WORST PATHS: {level}, {len(gaps)} endpoints compared, gap {statistics.mean(gaps):+.3f} ns mean "
          f"({min(gaps):+.3f} to {max(gaps):+.3f}), {seconds:.0f} s; {arguments.out}")


if __name__ == "__main__":
    main()
