#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import textwrap
from pathlib import Path

# the specification's clock budget between tile pins, in ps
TILE_PIN_BUDGET = 30


def ps(value):
    return f"{value:+.1f}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    dirty = ", with uncommitted changes in the work tree" if status.stdout.strip() else ""
    return f"commit {head.stdout.strip()}{dirty}"


def paragraph(text):
    return textwrap.wrap(text, 110, break_long_words=False, break_on_hyphens=False) + [""]


# both modes in one row where their figures agree
def by_corner(sessions, figures):
    rows = []
    for session in sessions:
        twin = [other for other in rows if other[1]["corner"] == session["corner"]
                and figures(other[1]) == figures(session)]
        if twin:
            twin[0][0].append(session["mode"])
        else:
            rows.append(([session["mode"]], session))
    return [(" and ".join(f"``{mode}``" for mode in modes) + f", {session['corner']}", session)
            for modes, session in rows]


def tile_number(name):
    return int(re.search(r"\d+", name).group())


def shown_reports(folder):
    """the reports' folder as the record names it: under $(BUILD) when it lies in the build folder"""
    path = Path(folder).resolve()
    build = Path("build").resolve()
    if path == build or build in path.parents:
        return "$(BUILD)/" + str(path.relative_to(build))
    return str(folder)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    figures_file = Path(args.reports) / "figures.json"
    if not figures_file.is_file():
        print(f"FAIL {figures_file} does not exist: run make reports first")
        return 1
    parts = json.loads(figures_file.read_text())
    missing = [name for name in ("tile", "fabric", "flat", "clock") if name not in parts]
    if missing:
        print(f"FAIL {figures_file} has no part {', '.join(missing)}")
        return 1
    tile, fabric, flat, trunk = parts["tile"], parts["fabric"], parts["flat"], parts["clock"]
    views = trunk["sessions"][0]["inputs"]

    title = f"Timing and clock reports for the hand-off ({fabric['run']})"
    lines = [title, "=" * len(title), ""]
    lines += paragraph(
        f"``make reports`` ran at {commit()}. It collected the timing reports of the sign-off runs "
        f"{tile['run']} (``{tile['folder']}``, SIGNOFF {tile['verdict']}) and {fabric['run']} "
        f"(``{fabric['folder']}``, SIGNOFF {fabric['verdict']}), both of signoff {fabric['signoff_version']}, "
        f"and the reports of the flat run {flat['run']} (``{flat['folder']}``). Sign-off read "
        f"``{tile['database']['name']}`` (sha256 {tile['database']['sha256'][:16]}) and "
        f"``{fabric['database']['name']}`` (sha256 {fabric['database']['sha256'][:16]}). Both are unchanged "
        f"since, and the views that the flat run and the clock sessions read are newer than them.")
    lines += paragraph(
        f"Sign-off gives no figure for the trunk's arrival at the tile clock pins or for the spread of the "
        f"``hclk`` tree, so both were timed in sta on the top's netlist and SPEF "
        f"(``{views.get('top netlist')}``) with the tile's Liberty view, as sign-off times the top, in one "
        f"session for each mode and corner. Arrivals are late arrivals of the rising edge with the SDC's "
        f"derates, counted from the clock port, as in the flat clock report. The whole reports are under "
        f"``{shown_reports(args.reports)}``.")
    notes = tile["notes"] + fabric["notes"]
    notes += sorted({note for session in flat["sessions"] for note in session["notes"]})
    if notes:
        lines += ["Notes of the sources::", ""] + [f"   {note}" for note in notes] + [""]

    # setup and hold
    lines += ["Setup and hold", "--------------", ""]
    rows = []
    sources = [(tile["design"], tile["run"], entry) for entry in tile["timing"]]
    sources += [(fabric["design"], fabric["run"], entry) for entry in fabric["timing"]]
    sources += [("flat", flat["run"], session) for session in flat["sessions"]]
    for design, run, entry in sources:
        setup, hold = entry["setup"], entry["hold"]
        rows.append([f"``{design}``, {run}", f"``{entry['mode']}``, {entry['corner']}",
                     ps(setup["wns_ps"]), f"{setup['tns_ps']:.1f}", str(setup["failing"]),
                     ps(hold["wns_ps"]), f"{hold['tns_ps']:.1f}", str(hold["failing"])])
    lines += table("Setup and hold, ps", ["Level, run", "Mode, corner", "Setup WNS", "Setup TNS",
                                           "Failing endpoints", "Hold WNS", "Hold TNS", "Failing endpoints"], rows)

    fails = [f"{session['mode']} {session['corner']} {name}: FAIL {fail}"
             for session in flat["sessions"] for name in ("timing", "clock") for fail in session["fails"][name]]
    if fails:
        lines += ["The flat run's own verdicts::", ""] + [f"   {fail}" for fail in fails] + [""]

    lines += ["The worst path of each level, and of every mode and corner that misses::", ""]
    for check in ("setup", "hold"):
        worst = {}
        for design, run, entry in sources:
            for path in entry[check]["paths"][:1]:
                worst.setdefault(design, []).append((path, f"{entry['mode']} {entry['corner']}"))
        for design, paths in worst.items():
            paths.sort(key=lambda pair: pair[0]["slack_ps"])
            for index, (path, where) in enumerate(paths):
                if index == 0 or path["slack_ps"] < 0:
                    lines += [f"   {check} {ps(path['slack_ps'])} ps, {design} {where}, group {path['group']}",
                              f"      from {path['from']}", f"      to   {path['to']}"]
    lines.append("")

    # clocks
    lines += ["Clock insertion and skew", "------------------------", ""]
    rows = []
    for label, session in by_corner(flat["sessions"], lambda session: (session["tile_flops"], session["groups"])):
        flops = session["tile_flops"]
        latest = max((name for name in session["groups"] if name != "top"),
                     key=lambda name: session["groups"][name]["most_ps"])
        top = session["groups"]["top"]
        rows.append([label, f"{flops['least_ps']:.1f}",
                     f"{flops['most_ps']:.1f}", f"{flops['skew_ps']:.1f}", f"``{latest}``",
                     f"{top['least_ps']:.1f} to {top['most_ps']:.1f}"])
    lines += table(f"``clk`` to every tile flop, flat run {flat['run']}, ps",
                   ["Mode, corner", "Least insertion", "Most insertion", "Skew", "Latest tile",
                    "Top's own flops"], rows)

    names = sorted(trunk["sessions"][0]["pins"], key=tile_number)
    rows = []
    for label, session in by_corner(trunk["sessions"], lambda session: session["pins"]):
        rows.append([label]
                    + [f"{session['pins'][name]['late_ps']:.1f}" for name in names]
                    + [f"{session['pin_spread']['spread_ps']:.1f}"])
    lines += table("Trunk arrival at each tile's clock pin, ps",
                   ["Mode, corner"] + [f"Tile {tile_number(name)}" for name in names] + ["Spread"], rows)
    widest = max(trunk["sessions"], key=lambda session: session["pin_spread"]["spread_ps"])
    lines += paragraph(f"The tile pins spread over up to {widest['pin_spread']['spread_ps']:.1f} ps "
                       f"(``{widest['mode']}``, {widest['corner']}), against the specification's budget of "
                       f"{TILE_PIN_BUDGET} ps between tile pins.")

    rows = []
    for label, session in by_corner(trunk["sessions"], lambda session: session["hclk"]):
        hclk = session["hclk"]
        rows.append([label, str(hclk["flops"]), f"{hclk['least_ps']:.1f}",
                     f"{hclk['most_ps']:.1f}", f"{hclk['skew_ps']:.1f}"])
    lines += table("``hclk`` to the top's ``hclk`` flops, ps",
                   ["Mode, corner", "Flops", "Least insertion", "Most insertion", "Skew"], rows)

    rows = []
    for part in (tile, fabric):
        values = part["clock_figures"]
        arrivals = ", ".join(f"``{name.split('_')[2]}`` {value * 1000:.1f}"
                             for name, value in sorted(values.items())
                             if name.startswith("clock_arrival_") and name.endswith("_func_SS_ns"))
        rows.append([f"``{part['design']}``, {part['run']}", arrivals,
                     f"{values['clock_skew_ns'] * 1000:.1f}" if "clock_skew_ns" in values else "not given",
                     f"{values['port_skew_ns'] * 1000:.1f}" if "port_skew_ns" in values else "not given",
                     f"{values['clock_slew_ps']:.1f}" if "clock_slew_ps" in values else "not given"])
    lines += table("Sign-off's clock figures, ps",
                   ["Level, run", "Mean arrival at the registers, func, SS", "Clock skew", "Port skew",
                    "Clock slew, TT"], rows)

    lines += ["Not run", "-------", ""]
    lines += paragraph("The reports judge nothing against a limit. The verdicts above are those of sign-off and of "
                       "the flat run. The flat run has no typical corner, so its figures are of the slow and fast "
                       "corners only. The trunk and hclk figures are of the top with the tile's timing view, not "
                       "of the flat fabric.")

    Path(args.record).write_text("\n".join(lines).rstrip("\n") + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
