#!/usr/bin/env python3
import argparse
import decimal
import hashlib
import json
import os
import re
import shutil
import sys
from pathlib import Path

MODES = ("func", "shift")
SIGNOFF_CORNERS = ("SS", "TT", "FF")
FLAT_CORNERS = ("slow", "fast")
WORST_PATHS = 3
DESIGNS = {"tile": "hvr_tile", "fabric": "hvr_fabric"}


class Inputs:
    def __init__(self, label):
        self.label = label
        self.failures = 0

    def fail(self, message):
        print(f"FAIL {self.label}: {message}")
        self.failures += 1

    def text(self, path):
        if not path.is_file():
            self.fail(f"{path} does not exist")
            return None
        if path.stat().st_size == 0:
            self.fail(f"{path} is empty")
            return None
        return path.read_text(errors="replace")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tenth(value):
    return float(decimal.Decimal(repr(round(value, 6))).quantize(decimal.Decimal("0.1"), decimal.ROUND_HALF_UP))


def ps(value):
    return f"{tenth(value):+.1f}"


# paths inside the project relative to its root
def shown(path):
    absolute = os.path.abspath(path)
    root = os.getcwd()
    return os.path.relpath(absolute, root) if absolute.startswith(root + os.sep) else str(path)


# a view or report older than its database is not of it
def older(inputs, files, database, what):
    if not database:
        return
    if not Path(database).is_file():
        inputs.fail(f"database {database} does not exist")
        return
    for file in files:
        if Path(file).is_file() and Path(file).stat().st_mtime < Path(database).stat().st_mtime:
            inputs.fail(f"{what} {shown(file)} is older than {database}, so it is not of that database")


def write_json(path, data):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(data, indent=1) + "\n")


def read_paths(text, scale):
    paths = []
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint: "):
            current = {"from": line.split(": ", 1)[1].split(" (")[0]}
        elif current is None:
            continue
        elif line.startswith("Endpoint: "):
            current["to"] = line.split(": ", 1)[1].split(" (")[0]
        elif line.startswith("Path Group: "):
            current["group"] = line.split(": ", 1)[1]
        else:
            match = re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                current["slack_ps"] = tenth(float(match.group(1)) * scale)
                if {"to", "group"} <= current.keys():
                    paths.append(current)
                current = None
    return sorted(paths, key=lambda path: path["slack_ps"])


def path_lines(path, where=""):
    where = f"{where}, " if where else ""
    return [
        f"  {ps(path['slack_ps'])} ps, {where}group {path['group']}",
        f"    from {path['from']}",
        f"    to   {path['to']}",
    ]


def copy(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)


# sign-off folders
def signoff(args):
    level = args.level
    inputs = Inputs(f"{level} sign-off {args.run} ({args.folder})")
    folder = Path(args.folder)
    out = Path(args.out) / level
    shutil.rmtree(out / "signoff", ignore_errors=True)
    (out / "figures.json").unlink(missing_ok=True)

    text = inputs.text(folder / "report.json")
    if text is None:
        return 1
    report = json.loads(text)
    for key in ("name", "version", "verdict", "figures", "checks", "inputs"):
        if key not in report:
            inputs.fail(f"report.json has no '{key}'")
    if inputs.failures:
        return 1
    configuration = args.configuration or DESIGNS[level]
    if report["name"] != configuration:
        inputs.fail(f"report.json is of {report['name']}, not {configuration}")
    for check in ("slack", "clocks"):
        if check not in report["checks"] or not report["checks"][check].get("items"):
            inputs.fail(f"report.json has no check '{check}' with items")
    copy(folder / "report.json", out / "signoff" / "report.json")

    # the database that sign-off read
    databases = [name for name in report["inputs"] if name.endswith("/final.odb")]
    if len(databases) > 1 and args.database:
        # a configuration with a [frozen] start reads two final databases: keep the one named
        databases = [name for name in databases if Path(name).resolve() == Path(args.database).resolve()]
    database = {"name": None, "sha256": None}
    if len(databases) != 1:
        inputs.fail(f"report.json names {len(databases)} final databases among its inputs, 1 expected")
    else:
        database = {"name": databases[0], "sha256": report["inputs"][databases[0]]}
        if args.database:
            if not Path(args.database).is_file():
                inputs.fail(f"database {args.database} does not exist")
            elif sha256(args.database) != database["sha256"]:
                inputs.fail(f"database {args.database} is not the {databases[0]} that sign-off read")

    # constraints changed since sign-off read them
    notes = []
    for name, digest in sorted(report["inputs"].items()):
        if name.startswith("constraints/") and Path(name).is_file() and sha256(name) != digest:
            notes.append(f"{name} has changed since sign-off read it (sha256 {digest[:16]} then)")

    # setup and hold of each mode and corner
    figures = report["figures"]
    timing = []
    for mode in MODES:
        for corner in SIGNOFF_CORNERS:
            here = folder / "timing" / mode / corner
            facts = inputs.text(here / "sta.tsv")
            reports = {}
            for name in ("setup", "hold"):
                reports[name] = inputs.text(here / f"{name}.rpt")
            if facts is None or None in reports.values():
                continue
            for rpt in sorted(here.glob("*.rpt")):
                copy(rpt, out / "signoff" / "timing" / mode / corner / rpt.name)

            slacks = {"max": [], "min": []}
            for line in facts.splitlines():
                fields = line.split("\t")
                if fields[0] == "slack":
                    if len(fields) < 5 or fields[1] not in slacks:
                        inputs.fail(f"unread slack row in {here / 'sta.tsv'}: {line}")
                        continue
                    slacks[fields[1]].append(float(fields[4]) * 1000)
            entry = {"mode": mode, "corner": corner}
            for check, side in (("setup", "max"), ("hold", "min")):
                values = slacks[side]
                figure = f"{check}_slack_{mode}_{corner}_ns"
                if not values:
                    inputs.fail(f"{here / 'sta.tsv'} has no {check} slack")
                    continue
                if figure not in figures:
                    inputs.fail(f"report.json has no figure {figure}")
                    continue
                worst = min(values)
                if abs(worst - figures[figure] * 1000) > 0.01:
                    inputs.fail(f"{check} WNS {worst:.3f} ps of sta.tsv is not the figure {figure} "
                                f"({figures[figure]} ns)")
                paths = read_paths(reports[check], 1000)
                if not paths:
                    inputs.fail(f"no path read from {here / (check + '.rpt')}")
                entry[check] = {
                    "wns_ps": tenth(worst),
                    "tns_ps": tenth(sum(value for value in values if value < 0)),
                    "failing": sum(value < 0 for value in values),
                    "endpoints": len(values),
                    "paths": paths[:WORST_PATHS],
                }
            timing.append(entry)

    # clock figures and items as sign-off gives them
    clock_figures = {name: value for name, value in figures.items()
                     if name.startswith(("clock_arrival_", "clock_latency", "clock_skew", "clock_slew", "port_skew"))}
    clock_items = [f"{item['name']}: {item['status']}, {item['text']}" for item in report["checks"].get("clocks", {}).get("items", [])]
    if not any(name.startswith("clock_arrival_") for name in clock_figures):
        inputs.fail("report.json has no clock_arrival figure")
    if inputs.failures:
        return 1

    result = {
        "level": level, "design": DESIGNS[level], "run": args.run, "folder": shown(folder),
        "signoff_version": report["version"], "verdict": report["verdict"], "database": database,
        "timing": timing, "clock_figures": clock_figures, "clock_items": clock_items, "notes": notes,
    }
    write_json(out / "figures.json", result)

    lines = [f"{DESIGNS[level]}, sign-off run {args.run}, {result['folder']}",
             f"signoff {report['version']}, SIGNOFF {report['verdict']}, on {database['name']} "
             f"(sha256 {database['sha256'][:16]})"]
    lines += [f"note: {note}" for note in notes]
    lines += ["", "mode   corner  setup WNS  TNS  failing    hold WNS  TNS  failing    (ps, endpoints)"]
    for entry in timing:
        setup, hold = entry["setup"], entry["hold"]
        lines.append(f"{entry['mode']:<6} {entry['corner']:<6}  {ps(setup['wns_ps']):>8} {setup['tns_ps']:>6.1f} "
                     f"{setup['failing']:>4} of {setup['endpoints']:<6} {ps(hold['wns_ps']):>8} "
                     f"{hold['tns_ps']:>6.1f} {hold['failing']:>4} of {hold['endpoints']}")
    for entry in timing:
        for check in ("setup", "hold"):
            lines += ["", f"worst {check} paths, {entry['mode']} {entry['corner']}"]
            for path in entry[check]["paths"]:
                lines += path_lines(path)
    (out / "timing.txt").write_text("\n".join(lines) + "\n")

    lines = [f"clocks of {DESIGNS[level]}, sign-off run {args.run}", ""]
    for name, value in sorted(clock_figures.items()):
        label, unit = name.rsplit("_", 1)
        lines.append(f"{label} {tenth(value * 1000 if unit == 'ns' else value):.1f} ps")
    lines += [""] + clock_items
    (out / "clock.txt").write_text("\n".join(lines) + "\n")
    print(f"{level} sign-off {args.run}: SIGNOFF {report['verdict']}, reports in {out}")
    return 0


# flat run
FLAT_SUMMARY = re.compile(r"^summary (\w+) (\w+): setup WNS (-?[0-9.]+) ps TNS (-?[0-9.]+) ps \((\d+) endpoints\), "
                          r"hold WNS (-?[0-9.]+) ps TNS (-?[0-9.]+) ps \((\d+) endpoints\)$")
FLAT_GROUP = re.compile(r"^(\w+) (\w+) (\S+): (\d+) flops, insertion (-?[0-9.]+) to (-?[0-9.]+) ps, skew ([0-9.]+) ps$")
FLAT_CLOCK = re.compile(r"^summary (\w+) (\w+): (\d+) tile flops, insertion (-?[0-9.]+) to (-?[0-9.]+) ps, "
                        r"skew ([0-9.]+) ps$")
INPUT_LINE = re.compile(r"^(top netlist|top SPEF|tile netlist|tile SPEF|SDC|tile Liberty) (\S+)$")


def section(text, start, end):
    return text.split(start, 1)[1].split(end, 1)[0] if start in text else ""


def flat(args):
    inputs = Inputs(f"flat run {args.run} ({args.folder})")
    folder = Path(args.folder)
    out = Path(args.out) / "flat"
    shutil.rmtree(out, ignore_errors=True)
    sessions = []
    for mode in MODES:
        for corner in FLAT_CORNERS:
            here = folder / f"{mode}_{corner}"
            texts = {name: inputs.text(here / f"{name}.txt") for name in ("timing", "clock")}
            if None in texts.values():
                continue
            for name, text in texts.items():
                copy(here / f"{name}.txt", out / f"{mode}_{corner}" / f"{name}.txt")
            session = {"mode": mode, "corner": corner, "inputs": {}, "notes": [], "fails": {}, "verdict": {}}
            for name, text in texts.items():
                lines = text.splitlines()
                verdicts = [line.split()[1] for line in lines if line.startswith("verdict ")]
                if not verdicts:
                    inputs.fail(f"{here / name}.txt has no verdict line: the session did not finish")
                    continue
                session["verdict"][name] = verdicts[-1]
                session["fails"][name] = [line[5:] for line in lines if line.startswith("FAIL ")]
                for line in lines:
                    match = INPUT_LINE.match(line)
                    if match:
                        session["inputs"][match.group(1)] = shown(match.group(2))
                    if line.startswith("note: ") and line[6:] not in session["notes"]:
                        session["notes"].append(line[6:])

            summary = [FLAT_SUMMARY.match(line) for line in texts["timing"].splitlines()]
            summary = [match for match in summary if match and match.group(1, 2) == (mode, corner)]
            if not summary:
                inputs.fail(f"{here / 'timing.txt'} has no summary line of {mode} {corner}")
            else:
                values = summary[0].groups()
                for index, check in ((2, "setup"), (5, "hold")):
                    session[check] = {"wns_ps": float(values[index]), "tns_ps": float(values[index + 1]),
                                      "failing": int(values[index + 2])}
            for check, side in (("setup", "setup"), ("hold", "hold")):
                text = section(texts["timing"], f"worst {side} path of each group", f"worst {side} endpoints")
                paths = read_paths(text, 1)
                if not paths:
                    inputs.fail(f"{here / 'timing.txt'} has no worst {side} path")
                elif check in session:
                    session[check]["paths"] = paths[:WORST_PATHS]

            groups = {}
            for line in texts["clock"].splitlines():
                match = FLAT_GROUP.match(line)
                if match and match.group(1, 2) == (mode, corner):
                    groups[match.group(3)] = {"flops": int(match.group(4)), "least_ps": float(match.group(5)),
                                              "most_ps": float(match.group(6)), "skew_ps": float(match.group(7))}
                match = FLAT_CLOCK.match(line)
                if match and match.group(1, 2) == (mode, corner):
                    session["tile_flops"] = {"flops": int(match.group(3)), "least_ps": float(match.group(4)),
                                             "most_ps": float(match.group(5)), "skew_ps": float(match.group(6))}
            tiles = [name for name in groups if name != "top"]
            if len(tiles) != 8:
                inputs.fail(f"{here / 'clock.txt'} gives {len(tiles)} tiles, 8 expected")
            if "top" not in groups:
                inputs.fail(f"{here / 'clock.txt'} gives no line of the top's own flops")
            if "tile_flops" not in session:
                inputs.fail(f"{here / 'clock.txt'} has no summary line of {mode} {corner}")
            session["groups"] = groups
            views = session["inputs"]
            older(inputs, [views[name] for name in ("top netlist", "top SPEF") if name in views], args.database, "view")
            older(inputs, [views[name] for name in ("tile netlist", "tile SPEF") if name in views],
                  args.tile_database, "view")
            older(inputs, [here / "timing.txt", here / "clock.txt"], args.database, "flat report")
            older(inputs, [here / "timing.txt", here / "clock.txt"], args.tile_database, "flat report")
            sdc = views.get("SDC")
            if sdc and Path(sdc).is_file() and Path(sdc).stat().st_mtime > (here / "timing.txt").stat().st_mtime:
                session["notes"].append(f"{sdc} has changed since the flat run read it")
            sessions.append(session)
    if inputs.failures:
        return 1

    result = {"run": args.run, "folder": shown(folder), "sessions": sessions}
    write_json(out / "figures.json", result)

    lines = [f"flat timing and clock insertion of hvr_fabric, run {args.run}, {result['folder']}", ""]
    for session in sessions:
        where = f"{session['mode']} {session['corner']}"
        lines += [f"{where}: timing {session['verdict']['timing']}, clock {session['verdict']['clock']}"]
        lines += [f"  {name} {path}" for name, path in session["inputs"].items()]
        lines += [f"  note: {note}" for note in session["notes"]]
        for name in ("timing", "clock"):
            lines += [f"  FAIL {fail}" for fail in session["fails"][name]]
        setup, hold = session["setup"], session["hold"]
        lines.append(f"  setup WNS {ps(setup['wns_ps'])} ps TNS {setup['tns_ps']:.1f} ps, {setup['failing']} failing; "
                     f"hold WNS {ps(hold['wns_ps'])} ps TNS {hold['tns_ps']:.1f} ps, {hold['failing']} failing")
        flops = session["tile_flops"]
        lines.append(f"  clk to {flops['flops']} tile flops: insertion {flops['least_ps']:.1f} to "
                     f"{flops['most_ps']:.1f} ps, skew {flops['skew_ps']:.1f} ps")
        for name, group in session["groups"].items():
            lines.append(f"    {name}: {group['flops']} flops, {group['least_ps']:.1f} to {group['most_ps']:.1f} ps, "
                         f"skew {group['skew_ps']:.1f} ps")
        for check in ("setup", "hold"):
            lines.append(f"  worst {check} path of each group")
            for path in session[check]["paths"]:
                lines += ["  " + line for line in path_lines(path)]
        lines.append("")
    (out / "summary.txt").write_text("\n".join(lines))
    print(f"flat run {args.run}: reports in {out}")
    return 0


# clock trunk and hclk tree, timed here
TILE_PIN = re.compile(r"^tile pin (\S+)/clk: arrival (-?[0-9.]+) ps late, (-?[0-9.]+) ps early$")
PIN_SUMMARY = re.compile(r"^summary tile pins (\w+) (\w+): 8 pins, arrival (-?[0-9.]+) to (-?[0-9.]+) ps, "
                         r"spread ([0-9.]+) ps$")
HCLK_SUMMARY = re.compile(r"^summary hclk (\w+) (\w+): (\d+) flops, insertion (-?[0-9.]+) to (-?[0-9.]+) ps, "
                          r"skew ([0-9.]+) ps$")


def clock(args):
    inputs = Inputs(f"clock sessions ({args.folder})")
    folder = Path(args.folder)
    out = Path(args.out) / "fabric"
    (out / "clock_tree.json").unlink(missing_ok=True)
    sessions = []
    for name in args.sessions:
        mode, corner = name.split("_")
        text = inputs.text(folder / f"{name}.txt")
        if text is None:
            continue
        lines = text.splitlines()
        if "verdict DONE" not in lines:
            inputs.fail(f"{folder / name}.txt did not finish (no 'verdict DONE')")
            continue
        session = {"mode": mode, "corner": corner, "inputs": {}, "pins": {}}
        for line in lines:
            match = INPUT_LINE.match(line)
            if match:
                session["inputs"][match.group(1)] = shown(match.group(2))
            match = TILE_PIN.match(line)
            if match:
                session["pins"][match.group(1)] = {"late_ps": float(match.group(2)), "early_ps": float(match.group(3))}
            match = PIN_SUMMARY.match(line)
            if match and match.group(1, 2) == (mode, corner):
                session["pin_spread"] = {"least_ps": float(match.group(3)), "most_ps": float(match.group(4)),
                                         "spread_ps": float(match.group(5))}
            match = HCLK_SUMMARY.match(line)
            if match and match.group(1, 2) == (mode, corner):
                session["hclk"] = {"flops": int(match.group(3)), "least_ps": float(match.group(4)),
                                   "most_ps": float(match.group(5)), "skew_ps": float(match.group(6))}
        if len(session["pins"]) != 8 or "pin_spread" not in session:
            inputs.fail(f"{folder / name}.txt gives {len(session['pins'])} tile pins and no summary of them")
        if "hclk" not in session:
            inputs.fail(f"{folder / name}.txt has no hclk summary")
        views = session["inputs"]
        older(inputs, [views[name] for name in ("top netlist", "top SPEF") if name in views], args.database, "view")
        older(inputs, [views[name] for name in ("tile Liberty",) if name in views], args.tile_database, "view")
        sessions.append(session)
    if inputs.failures:
        return 1
    write_json(out / "clock_tree.json", {"run": args.run, "folder": shown(folder), "sessions": sessions})
    print(f"clock sessions on the database of {args.run}: reports in {folder}")
    return 0


# excerpt of all parts
def excerpt(args):
    inputs = Inputs(f"excerpt ({args.out})")
    out = Path(args.out)
    for name in ("excerpt.txt", "figures.json"):
        (out / name).unlink(missing_ok=True)
    parts = {}
    for name, path in (("tile", "tile/figures.json"), ("fabric", "fabric/figures.json"),
                       ("flat", "flat/figures.json"), ("clock", "fabric/clock_tree.json")):
        text = inputs.text(out / path)
        if text is not None:
            parts[name] = json.loads(text)
    if inputs.failures:
        return 1
    write_json(out / "figures.json", parts)

    tile, fabric, flat_run, trunk = parts["tile"], parts["fabric"], parts["flat"], parts["clock"]
    lines = ["hand-off timing and clock excerpt of hvr_fabric and hvr_tile", "", "sources"]
    for part in (tile, fabric):
        lines.append(f"  {part['design']}: sign-off {part['run']}, SIGNOFF {part['verdict']} (signoff "
                     f"{part['signoff_version']}), {part['database']['name']} sha256 {part['database']['sha256'][:16]}, "
                     f"{part['folder']}")
        lines += [f"    note: {note}" for note in part["notes"]]
    first = flat_run["sessions"][0]
    lines.append(f"  flat: run {flat_run['run']}, {flat_run['folder']}, on {first['inputs'].get('top netlist')} "
                 f"and {first['inputs'].get('tile netlist')}")
    notes = sorted({note for session in flat_run["sessions"] for note in session["notes"]})
    lines += [f"    note: {note}" for note in notes]
    lines.append(f"  clock trunk and hclk: sta on {trunk['sessions'][0]['inputs'].get('top netlist')} with the tile's "
                 f"Liberty view, one session a mode and corner, {trunk['folder']}")

    lines += ["", "setup and hold, ps              setup WNS      TNS  failing     hold WNS      TNS  failing"]
    rows = [(part["design"], entry["mode"], entry["corner"], entry) for part in (tile, fabric) for entry in part["timing"]]
    rows += [("flat", session["mode"], session["corner"], session) for session in flat_run["sessions"]]
    for design, mode, corner, entry in rows:
        setup, hold = entry["setup"], entry["hold"]
        lines.append(f"  {design:<11} {mode:<6} {corner:<8} {ps(setup['wns_ps']):>9} {setup['tns_ps']:>8.1f} "
                     f"{setup['failing']:>8} {ps(hold['wns_ps']):>12} {hold['tns_ps']:>8.1f} {hold['failing']:>8}")
    for session in flat_run["sessions"]:
        for name in ("timing", "clock"):
            for fail in session["fails"][name]:
                lines.append(f"  flat {session['mode']} {session['corner']} {name}: FAIL {fail}")

    # worst path of each source, and every other mode and corner that misses
    for check in ("setup", "hold"):
        lines += ["", f"worst {check} paths"]
        for design in dict.fromkeys(row[0] for row in rows):
            worst = [(entry[check]["paths"][0], f"{design} {mode} {corner}")
                     for name, mode, corner, entry in rows if name == design and entry[check]["paths"]]
            worst.sort(key=lambda pair: pair[0]["slack_ps"])
            for index, (path, where) in enumerate(worst):
                if index == 0 or path["slack_ps"] < 0:
                    lines += path_lines(path, where)

    lines += ["", "clk to the tiles' flops (flat run), ps   least     most    skew   worst tile"]
    for session in flat_run["sessions"]:
        flops = session["tile_flops"]
        worst = max((name for name in session["groups"] if name != "top"),
                    key=lambda name: session["groups"][name]["most_ps"])
        lines.append(f"  {session['mode']:<6} {session['corner']:<6} {flops['flops']} flops      "
                     f"{flops['least_ps']:>8.1f} {flops['most_ps']:>8.1f} {flops['skew_ps']:>7.1f}   {worst}")

    lines += ["", "trunk arrival at the tile clock pins, late, ps"]
    names = sorted(trunk["sessions"][0]["pins"], key=lambda name: int(re.search(r"\d+", name).group()))
    lines.append("  " + " " * 15 + "".join(f"{re.search(r'[0-9]+', name).group():>8}" for name in names) + "  spread")
    for session in trunk["sessions"]:
        lines.append(f"  {session['mode']:<6} {session['corner']:<8}"
                     + "".join(f"{session['pins'][name]['late_ps']:>8.1f}" for name in names)
                     + f"  {session['pin_spread']['spread_ps']:>6.1f}")

    lines += ["", "hclk to the top's hclk flops, ps      least     most    skew"]
    for session in trunk["sessions"]:
        hclk = session["hclk"]
        lines.append(f"  {session['mode']:<6} {session['corner']:<8} {hclk['flops']} flops "
                     f"{hclk['least_ps']:>9.1f} {hclk['most_ps']:>8.1f} {hclk['skew_ps']:>7.1f}")

    lines += ["", "sign-off's clock figures"]
    for part in (tile, fabric):
        figures = part["clock_figures"]
        skew = figures.get("clock_skew_ns")
        port = figures.get("port_skew_ns")
        lines.append(f"  {part['design']}: mean arrival at the registers, SS "
                     + ", ".join(f"{name.split('_')[2]} {value * 1000:.1f} ps"
                                 for name, value in sorted(figures.items())
                                 if name.startswith("clock_arrival_") and name.endswith("_func_SS_ns"))
                     + (f"; clock skew {skew * 1000:.1f} ps" if skew is not None else "")
                     + (f"; port skew {port * 1000:.1f} ps" if port is not None else ""))
    (out / "excerpt.txt").write_text("\n".join(lines) + "\n")
    print(f"excerpt in {out / 'excerpt.txt'}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("signoff")
    command.add_argument("--level", choices=DESIGNS, required=True)
    command.add_argument("--configuration", help="the sign-off configuration's name, if not the level's design")
    command.add_argument("--run", required=True)
    command.add_argument("--folder", required=True)
    command.add_argument("--database")
    command.add_argument("--out", required=True)
    command = commands.add_parser("flat")
    command.add_argument("--run", required=True)
    command.add_argument("--folder", required=True)
    command.add_argument("--database")
    command.add_argument("--tile-database")
    command.add_argument("--out", required=True)
    command = commands.add_parser("clock")
    command.add_argument("--run", required=True)
    command.add_argument("--folder", required=True)
    command.add_argument("--sessions", nargs="+", required=True)
    command.add_argument("--database")
    command.add_argument("--tile-database")
    command.add_argument("--out", required=True)
    command = commands.add_parser("excerpt")
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"signoff": signoff, "flat": flat, "clock": clock, "excerpt": excerpt}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
