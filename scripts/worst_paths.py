#!/usr/bin/env python3
import argparse
import itertools
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROLES = ("slow", "fast")
TOLERANCE_NS = 1.5e-4  # the path reports print four decimals
GAP_LIMIT_NS = 0.05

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
    sdc = re.search(r'^set ::so::sdc \[list (.*)\]$', text, re.M)
    if not found or not spef or not sdc:
        miss(f"{script}: no ::so::vars, ::so::spef or ::so::sdc line")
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
    settings["sdc"] = [Path(name) for name in re.findall(r'"([^"]*)"', sdc.group(1))]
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


# Lines of two SPEF files that differ, the date aside.
def spef_difference(first, second):
    differing = 0
    with first.open() as one, second.open() as other:
        for left, right in itertools.zip_longest(one, other):
            if left != right and not (left and right and left.startswith("*DATE ") and right.startswith("*DATE ")):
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
# One OpenROAD session per mode. The corner SPEFs that flow/layer_rc.tcl writes go beside the SPEF it is
# given, so the session gets a link to the flow's SPEF in its own work folder.
def flow_session(mode, sdc, arguments, work, setup, hold):
    folder = work / mode
    folder.mkdir(parents=True, exist_ok=True)
    link = folder / "6_final.spef"
    if link.is_symlink() or link.exists():
        link.unlink()
    link.symlink_to((arguments.eco / "6_final.spef").resolve())
    lists = {}
    for side, rows in (("max", setup), ("min", hold)):
        lists[side] = folder / f"{side}_endpoints.txt"
        lists[side].write_text("".join(row[4] + "\n" for row in rows))
    out = folder / "flow.tsv"
    log = folder / "flow.log"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, WORST_DB=str(arguments.eco / "6_final.odb"), WORST_SDC=str(sdc),
                       WORST_SPEF=str(link), WORST_SETUP=str(lists["max"]), WORST_HOLD=str(lists["min"]),
                       WORST_OUT=str(out), WORST_WRITTEN_SDC=str(folder / "written.sdc"))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
               str(HERE / "worst_paths.tcl")]
    began = time.time()
    try:
        with log.open("w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=1800).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        miss(f"OpenROAD in {mode}: {error}")
        return None
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("MISS") or line.startswith("Error"):
            print(line)
    if status:
        miss(f"OpenROAD in {mode} ended with status {status} ({log})")
        return None
    if not out.is_file():
        miss(f"OpenROAD in {mode} wrote no {out}")
        return None
    result = {"slacks": {"max": {}, "min": {}}, "worst": {}, "spefs": {}, "seconds": time.time() - began,
              "sdc": folder / "written.sdc"}
    ended = False
    for number, line in enumerate(out.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if ended:
                raise ValueError
            if fields[0] == "spef" and len(fields) == 3:
                result["spefs"][fields[1]] = Path(fields[2])
            elif fields[0] == "worst" and len(fields) == 4 and fields[1] in ("max", "min"):
                result["worst"][fields[1]] = (float(fields[2]), fields[3])
            elif fields[0] == "slack" and len(fields) == 5 and fields[1] in ("max", "min"):
                result["slacks"][fields[1]][fields[2]] = (float(fields[3]), fields[4])
            elif fields == ["end"]:
                ended = True
            else:
                raise ValueError
        except ValueError:
            miss(f"{out}: line {number} cannot be parsed: {line[:100]!r}")
    if not ended:
        miss(f"{out} stops before its end row")
    for side, rows in (("max", setup), ("min", hold)):
        if side not in result["worst"]:
            miss(f"{out}: no worst {side} row")
        for row in rows:
            if row[4] not in result["slacks"][side]:
                miss(f"{out}: no {side} slack for {row[4]}")
    for role in ROLES:
        if role not in result["spefs"]:
            miss(f"{out}: no {role} corner SPEF")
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


def gap_note(gap, flow_start, signoff_start):
    notes = []
    if abs(gap) > GAP_LIMIT_NS:
        notes.append(f"gap over {GAP_LIMIT_NS} ns")
    if flow_start != signoff_start:
        notes.append(f"flow's path starts at {literal(flow_start)}")
    return ", ".join(notes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("eco", type=Path, help="the flow's ECO results folder")
    parser.add_argument("--out", type=Path, required=True, help="RST table to write")
    parser.add_argument("--level", help="default: the run's name in report.json")
    parser.add_argument("--constraints", type=Path, default=os.environ.get("CONSTRAINTS_DIR"),
                        help="the level's constraints folder (MODE.sdc), default: CONSTRAINTS_DIR")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--compare", type=int, default=10)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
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

    # Setup is compared at slow and hold at fast, so those two lists run longer than the others.
    longest = max(arguments.count, arguments.compare)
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
        tables[mode, role] = {"worst": facts["worst"]}
        for check, side, compared_at in (("setup", "max", "slow"), ("hold", "min", "fast")):
            rows = worst_endpoints(facts, side, longest)
            wanted = longest if role == compared_at else arguments.count
            if len(rows) < wanted:
                miss(f"{folder / 'sta.tsv'}: {len(rows)} {check} endpoints, {wanted} asked")
            tables[mode, role][check] = [row + (path_class(row, facts),) for row in rows]
    stop_on_misses("sign-off's reports")

    # FLOW INPUTS
    for name in ("6_final.odb", "6_final.spef"):
        if not (arguments.eco / name).is_file():
            miss(f"{arguments.eco / name} is missing")
    if arguments.constraints is None:
        miss("no constraints folder: CONSTRAINTS_DIR is not set and --constraints is not given")
        stop_on_misses("the flow's inputs")
    sdcs = {}
    for mode in arguments.modes:
        sdcs[mode] = arguments.constraints / f"{mode}.sdc"
        if not sdcs[mode].is_file():
            miss(f"{sdcs[mode]} is missing")
        for role in ROLES:
            for name in corners[mode, role][1]["sdc"]:
                if not name.is_file():
                    miss(f"{name}, which sign-off read in {mode} at {role}, is missing")
    parasitics_file = os.environ.get("LAYER_PARASITICS_FILE")
    if not parasitics_file or not Path(parasitics_file).is_file():
        miss(f"the flow's LAYER_PARASITICS_FILE ({parasitics_file}) cannot be read")
    stop_on_misses("the flow's inputs")
    analysis = re.search(r'^\s*sta::set_analysis_type_cmd (\S+)$', Path(parasitics_file).read_text(), re.M)
    flow_analysis = analysis.group(1) if analysis else "not set (OpenSTA default)"
    other_sdc = []
    for mode in arguments.modes:
        for role in ROLES:
            theirs = corners[mode, role][1]["sdc"]
            if len(theirs) != 1 or theirs[0].read_bytes() != sdcs[mode].read_bytes():
                other_sdc.append(f"{mode} at {corners[mode, role][1]['SIGNOFF_CORNER']}")

    # FLOW SESSIONS
    flows = {}
    for mode in arguments.modes:
        print(f"Timing {arguments.eco / '6_final.odb'} in {mode} with {sdcs[mode]}")
        flows[mode] = flow_session(mode, sdcs[mode], arguments, work, tables[mode, "slow"]["setup"][:arguments.compare],
                                   tables[mode, "fast"]["hold"][:arguments.compare])
        stop_on_misses(f"the flow's {mode} session")
        print(f"  {flows[mode]['seconds']:.0f} s")

    # The corner SPEFs are the same in every mode, so those of the first session are compared.
    differing = {}
    for role in ROLES:
        ours = flows[arguments.modes[0]]["spefs"][role]
        theirs = corners[arguments.modes[0], role][1]["spef_path"]
        if not ours.is_file():
            miss(f"{ours} is missing")
            continue
        differing[role] = (theirs.name, spef_difference(ours, theirs))
    stop_on_misses("the corner SPEFs")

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
    for mode in arguments.modes:
        derates, references = sdc_settings(flows[mode]["sdc"])
        for role in ROLES:
            rows.append([f"flow, {mode}", role, spef_capacitance_unit(flows[mode]["spefs"][role]), derates,
                         flow_analysis, references])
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

    heading = "Flow and sign-off"
    text += [heading, "-" * len(heading), ""]
    spef_words = " and ".join(f"``{name}`` in {count} lines" for name, count in differing.values())
    text += [
        "The flow's slack is from OpenROAD on its ``6_final.odb`` and ``6_final.spef``, loaded as the flow's",
        "corner timing loads them: the SPEF copied for each corner with its capacitance unit scaled and read",
        "for that corner, the mode's SDC from the level's constraints folder",
        f"(``{arguments.constraints}``) with the clock tree built, propagated clocks, then the corner SPEFs",
        "again. Setup is read at the slow corner and hold at the fast corner, at sign-off's",
        f"{arguments.compare} worst endpoints of each. The gap is the flow's slack less sign-off's, and a gap",
        f"of more than {GAP_LIMIT_NS} ns either way is marked in the note. The corner SPEFs differ from sign-off's",
        f"{spef_words}, the date line aside.",
    ]
    if other_sdc:
        text += ["Sign-off's constraints differ from these in " + ", ".join(other_sdc) + "."]
    else:
        text += ["In every mode and corner, sign-off read a constraints file identical to the one timed here."]
    text += [""]

    largest_gaps = []
    for mode in arguments.modes:
        for check, side, role in (("setup", "max", "slow"), ("hold", "min", "fast")):
            flow = flows[mode]
            corner = corners[mode, role][1]["SIGNOFF_CORNER"]
            heading = f"{mode}, {check} at {corner}"
            text += [heading, "~" * len(heading), ""]
            compared = tables[mode, role][check][:arguments.compare]
            rows = []
            gaps = []
            for rank, row in enumerate(compared, 1):
                slack, start = flow["slacks"][side][row[4]]
                gaps.append(slack - row[3])
                rows.append([rank, literal(row[4]), row[6], f"{row[3]:.4f}", f"{slack:.4f}", signed(slack - row[3]),
                             gap_note(slack - row[3], start, row[5])])
            text += list_table(["", "End point", "Class", "Sign-off", "Flow", "Gap", "Note"], rows,
                               [3, 38, 12, 8, 8, 8, 23])
            largest = max(range(len(gaps)), key=lambda index: abs(gaps[index]))
            over = sum(abs(gap) > GAP_LIMIT_NS for gap in gaps)
            largest_gaps.append((f"{mode} {check} at {role}", gaps[largest], over))
            if signed(gaps[largest]) == signed(0):
                summary = "Every gap rounds to 0.0000 ns."
            else:
                summary = f"The largest gap is {signed(gaps[largest])} ns, at ``{compared[largest][4]}``."
            if over:
                summary += f" {over} of the {len(gaps)} gaps {'is' if over == 1 else 'are'} over {GAP_LIMIT_NS} ns."
            else:
                summary += f" No gap is over {GAP_LIMIT_NS} ns."
            worst_flow, worst_end = flow["worst"][side]
            checks = "setup and recovery" if side == "max" else "hold and removal"
            text += [
                summary,
                f"Over every {checks} check at {role}, the flow's worst slack is {worst_flow:.4f} ns",
                f"(``{worst_end}``) and sign-off's {tables[mode, role]['worst'][side]:.4f} ns.",
                "",
            ]

    stop_on_misses("the tables")
    arguments.out.write_text("\n".join(text))
    seconds = time.time() - began
    summary = ", ".join(f"{name} {gap:+.4f} ns" + (f" ({over} over {GAP_LIMIT_NS} ns)" if over else "")
                        for name, gap, over in largest_gaps)
    print(f"WORST PATHS: {level}, largest gap {summary}; {seconds:.0f} s; {arguments.out}")


if __name__ == "__main__":
    main()
