"""Hand-off folder for chip integration, from the build of a release run."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

HERE = Path(__file__).resolve().parent
LEVELS = ["cgra_tile", "cgra_cluster"]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
RUNS = ["full_load", "idle", "half_idle"]
NETS = ["VDD", "VSS"]
TILES = 8
RUN_FILES = ["bench.log", "activity.log", "annotation.txt", "parasitics.txt", "noc.txt", "power.json", "blocks.json"]

# Reports of the project's own checks of a release run, below the build
OWN_CHECKS = [
    ("scan shift, tile", "simchecks/scan/tile.txt"),
    ("scan shift, cluster", "simchecks/scan/cluster.txt"),
    ("four-state reset, RTL", "simchecks/four_state/rtl.txt"),
    ("four-state reset, netlists", "simchecks/four_state/netlist.txt"),
    ("memory test, netlists", "simchecks/mbist/netlist.txt"),
    ("power runs", "simchecks/power/report.txt"),
    ("flat timing", "targets/final/timing.txt"),
    ("clock tree, SS", "targets/final/clock_tree_SS.txt"),
    ("clock tree, FF", "targets/final/clock_tree_FF.txt"),
    ("clock gating", "targets/final/gating.txt"),
    ("thresholds and leakage", "targets/final/threshold.txt"),
    ("channels", "targets/final/channels.txt"),
    ("tile utilization", "targets/final/utilization.txt"),
    ("drop maps", "targets/ir/ir_maps.txt"),
]


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        for block in iter(lambda: reader.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(Path(path).stat().st_mtime))


def require(paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise HandoffError("missing inputs:\n  " + "\n  ".join(missing))


def checkout():
    """Commit, description and state of the checkout that makes the hand-off."""
    def git(*words):
        result = subprocess.run(["git", *words], capture_output=True, text=True)
        if result.returncode:
            raise HandoffError(f"git {' '.join(words)} failed: {result.stderr.strip()}")
        return result.stdout

    commit = git("rev-parse", "HEAD").strip()
    described = git("describe", "--always", "--dirty", "--abbrev=12").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    return commit, described, changed


def signoff_run(build, level):
    """Verdict line of sign-off's run on a level, and the files it judged,
    which must be the ones in the build and in the checkout now."""
    folder = build / "signoff" / level
    report = json.loads((folder / "report.json").read_text())
    checks = report["checks"]
    passed = [name for name, check in checks.items() if check["status"] == "pass"]
    not_applicable = [name for name, check in checks.items() if check["status"] == "n/a"]
    line = f"SIGNOFF {report['verdict']} {level}: {len(passed)} passed"
    if not_applicable:
        line += f"; not applicable: {', '.join(not_applicable)}"
    if report["verdict"] != "PASS" or len(passed) + len(not_applicable) != len(checks):
        raise HandoffError(f"{folder}/report.json: {line}, so the level is not signed off")
    if report["not_run"]:
        raise HandoffError(f"{folder}/report.json: checks not run: {', '.join(report['not_run'])}")

    differ = []
    for name, digest in report["inputs"].items():
        if not name.startswith(("build/", "constraints/")):
            continue
        path = build / name.removeprefix("build/") if name.startswith("build/") else Path(name)
        if not path.is_file():
            differ.append(f"{path} is missing")
        elif sha256(path) != digest:
            differ.append(f"{path} differs from the file signed off")
    if differ:
        raise HandoffError(f"{folder}: the build is not the one signed off:\n  " + "\n  ".join(differ))

    items = {check: {item["name"]: item["text"] for item in checks[check]["items"]} for check in ("power", "ir")}
    return {
        "folder": folder,
        "line": line,
        "version": report["version"],
        "release": report["release"],
        "date": stamp(folder / "report.json"),
        "workload": items["power"].get("total", "no power figure"),
        "drops": [f"{name}: {text}" for name, text in items["ir"].items()],
        "notes": checks["ir"].get("notes", []) + checks["power"].get("notes", []),
    }


def own_checks(build, finals):
    """Verdict lines of the project's own checks. Each must have passed,
    after the final layouts were written."""
    newest = max(path.stat().st_mtime for path in finals)
    results = []
    for label, name in OWN_CHECKS:
        path = build / name
        lines = path.read_text(errors="replace").splitlines()
        if any(line.startswith("FAIL") for line in lines) or not any(line.startswith("PASS") for line in lines):
            raise HandoffError(f"{path}: the check {label} did not pass")
        if path.stat().st_mtime < newest:
            raise HandoffError(f"{path} is older than the final layouts, so {label} must run again")
        results.append((label, path, sum(line.startswith("PASS") for line in lines)))
    return results


def power_inputs(runs, build):
    """The power runs copy the netlists and parasitics they read. Each copy
    must equal the build's final file."""
    sources = (runs / "inputs" / "sources.txt").read_text().splitlines()
    if len(sources) != 4:
        raise HandoffError(f"{runs}/inputs/sources.txt names {len(sources)} files, not the two netlists and two SPEF")
    for index, line in enumerate(sources):
        path = Path(line.split(" (")[0])
        if len(path.parts) != 4 or path.parts[0] != "build" or path.parts[2] != "final":
            raise HandoffError(f"the power runs read {path}, not a final file")
        if sha256(runs / "inputs" / f"{index}_{path.name}") != sha256(build / path.relative_to("build")):
            raise HandoffError(f"the power runs read another {path} than the build holds now, so they must run again")


def merged_gds(gds):
    """The cluster's GDS must hold the tile's layout under each of its eight
    instances. The SRAMs have no layout in the kit."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell("cgra_cluster")
    tile = layout.cell("cgra_tile")
    if top is None or tile is None:
        raise HandoffError(f"{gds} has no cgra_cluster or no cgra_tile cell")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == "cgra_tile")
    if placed != TILES or tile.is_empty() or tile.bbox().empty():
        raise HandoffError(f"{gds}: cgra_tile is placed {placed} times, and empty: {tile.is_empty()}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name.startswith("fakeram"))
    return tile.dbbox(), empty


def standalone_sdc(path, build, level, mode):
    """A standalone SDC must come from the generator, from the checkout's
    constraints and the build's final netlists and SPEF, and must need
    nothing of sign-off's helper."""
    text = path.read_text()
    if "Generated by scripts/handoff/standalone_sdc.tcl" not in text.split("\n", 2)[1]:
        raise HandoffError(f"{path} is not marked as written by scripts/handoff/standalone_sdc.tcl")
    sources = [Path(f"constraints/{level}.{mode}.sdc"), build / "cgra_tile" / "final" / "cgra_tile.v",
               build / "cgra_tile" / "final" / "cgra_tile.spef"]
    if level == "cgra_cluster":
        sources += [build / "cgra_cluster" / "final" / "cgra_cluster.v", build / "cgra_cluster" / "final" / "cgra_cluster.spef"]
    listed = dict((name, digest) for digest, name in re.findall(r"^#\s+([0-9a-f]{64})\s+(\S+)$", text, re.M))
    for source in sources:
        name = str(source).replace(str(build), "build", 1) if str(source).startswith(str(build)) else str(source)
        if listed.get(name) != sha256(source):
            raise HandoffError(f"{path} was not written from {source} as it is now, so make handoff-sdc must run again")
    code = [line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]
    helper = [line for line in code if re.match(r"\s*source\s", line) or re.search(r"at_mean_arrival|mean_clock_arrival|-reference_pin", line)]
    if helper:
        raise HandoffError(f"{path} still needs sign-off's helper: {helper[0].strip()}")


def corner_of(lib):
    text = lib.read_text(errors="replace")[:20000]
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        raise HandoffError(f"{lib} states no nominal voltage and temperature")
    return f"{float(voltage.group(1)):.2f} V, {float(temperature.group(1)):g} C"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--sdcs", required=True, type=Path, help="folder of the standalone SDCs")
    parser.add_argument("--power-label", required=True, help="what the power runs rest on")
    parser.add_argument("--block", action="append", default=[], help="instances the power report lists")
    args = parser.parse_args()

    build = args.build
    out = args.out
    if not args.power_label.strip():
        sys.exit("handoff: no label for the power runs")
    if out.is_symlink() or out.is_file():
        out.unlink()
    elif out.exists():
        shutil.rmtree(out)
    try:
        collect(build, out, args)
    except (HandoffError, OSError, KeyError, ValueError) as error:
        shutil.rmtree(out, ignore_errors=True)
        sys.exit(f"handoff: {error}")


def collect(build, out, args):
    tile = build / "cgra_tile"
    cluster = build / "cgra_cluster"
    runs = build / "simchecks" / "power" / "runs"

    # What goes out, as (file in the hand-off, source, what it is, what made it)
    files = []
    for level, folder in (("tile", tile), ("cluster", cluster)):
        name = folder.name
        files += [
            (f"{level}/{name}.gds", folder / "final" / f"{name}.gds", "layout" + (", the tiles merged" if level == "cluster" else ""),
             "GDS stage (KLayout, flow/common/stream.py) from the final DEF"),
            (f"{level}/{name}.lef", folder / "abstract" / f"{name}.lef", "abstract",
             f"{level} abstract stage (the router, flow/{level}/abstract.tcl)"),
        ]
        files += [(f"{level}/{name}_{corner}.lib", folder / "abstract" / f"{name}_{corner}.lib",
                   f"timing model at {corner}", f"{level} abstract stage, a session at {corner}") for corner in CORNERS]
        files += [
            (f"{level}/{name}.v", folder / "final" / f"{name}.v", "final netlist",
             f"final stage (the router, flow/{level}/final.tcl)"),
            (f"{level}/{name}.spef", folder / "final" / f"{name}.spef", "parasitics of the final layout",
             f"final stage (the router, flow/{level}/final.tcl)"),
        ]
    for level, name in (("tile", "cgra_tile"), ("cluster", "cgra_cluster")):
        files += [(f"{level}/{name}.{mode}.{corner}.sdc", args.sdcs / f"{name}.{mode}.{corner}.sdc",
                   f"constraints, mode {mode} at {corner}",
                   f"scripts/handoff/standalone_sdc.tcl (the timer) from constraints/{name}.{mode}.sdc")
                  for mode in MODES for corner in CORNERS]
    for run in RUNS:
        files += [(f"power/{run}/{name}", runs / run / name, f"power run {run}",
                   "make power-figures (the simulator, then the timer)") for name in RUN_FILES]

    voltages = [build / "signoff" / level / "ir" / f"{net}.voltage.csv" for level in LEVELS for net in NETS]
    reports = [build / "signoff" / level / "report.json" for level in LEVELS]
    activities = [runs / run / "activity.saif" for run in RUNS]
    own = [build / name for _, name in OWN_CHECKS]
    require([source for _, source, _, _ in files] + voltages + reports + activities + own
            + [runs / "inputs" / "sources.txt"])

    # Sign-off, own checks and power runs on this very build
    commit, described, changed = checkout()
    signoff = [signoff_run(build, level) for level in LEVELS]
    finals = [level / "final" / f"{level.name}.{kind}" for level in (tile, cluster) for kind in ("def", "v", "spef", "gds")]
    checks = own_checks(build, finals)
    power_inputs(runs, build)
    tile_box, empty_cells = merged_gds(cluster / "final" / "cgra_cluster.gds")
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                standalone_sdc(args.sdcs / f"{level}.{mode}.{corner}.sdc", build, level, mode)

    # Files
    for target, source, _, _ in files:
        (out / target).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, out / target)

    # Power report from the runs' own outputs
    (out / "power").mkdir(exist_ok=True)
    command = [sys.executable, str(HERE.parent / "sim" / "power.py"), "--evaluate", "--label", args.power_label,
               "--out", str(runs), "--report", str(out / "power" / "report.txt")]
    command += [word for block in args.block for word in ("--block", block)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        raise HandoffError(f"the power figures did not pass:\n{result.stdout}{result.stderr}")
    power_text = (out / "power" / "report.txt").read_text()
    files.append(("power/report.txt", runs, "power figures, ratios and limits",
                  "scripts/sim/power.py --evaluate on the power runs"))

    # Drop maps from sign-off's ir run
    environment = dict(os.environ, TARGETS_BUILD=str(build), TARGETS_OUT=str(out / "ir"))
    result = subprocess.run(["tclsh", "scripts/targets/ir_maps.tcl"], env=environment, capture_output=True, text=True)
    drops = [line for line in result.stdout.splitlines() if line.startswith("PASS")]
    if result.returncode or len(drops) != len(LEVELS) * len(NETS):
        raise HandoffError(f"the drop maps failed:\n{result.stdout}{result.stderr}")
    for level in LEVELS:
        for net in NETS:
            files.append((f"ir/{level}_{net}.png", build / "signoff" / level / "ir" / f"{net}.voltage.csv",
                          f"static drop map of {net}", "scripts/targets/ir_maps.tcl on sign-off's ir run"))
    files.append(("ir/ir_maps.txt", build / "signoff", "worst drop of each map, with its place",
                  "scripts/targets/ir_maps.tcl"))

    # Manifest
    lines = ["Stavanger-CGRA cluster hand-off", "",
             f"Made by make handoff at {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())} in {Path.cwd()},",
             f"commit {commit} ({described}),"
             + (" with these files changed in the checkout:" if changed else " a clean checkout."),
             *[f"  {line}" for line in changed],
             f"Build: {build.resolve()}", ""]
    lines += ["Sign-off runs", ""]
    for run in signoff:
        lines += [f"  {run['folder'].resolve()} (signoff {run['version']}, report of {run['date']},"
                  f" {'with' if run['release'] else 'without'} --release)", f"    {run['line']}"]
    lines += ["", "The layouts and the tile's views handed off are the files these runs judged",
              "(SHA-256 in each report.json). The SDCs are written from the constraints that",
              "they judged, whose SHA-256 each SDC's header gives.", ""]
    lines += ["Own checks of the release run, each passed after the final layouts", ""]
    lines += [f"  {label:<28}{path} ({count} PASS line{'s' if count > 1 else ''})" for label, path, count in checks]
    lines += ["", "The fault sets of these checks (make targets-faults and the bad-input runs)",
              "leave no verdict in the build, so they are not read here.", ""]

    lines += ["Files", "",
              f"  {'file':<36}{'what':<40}made by, from",
              f"  {'-' * 35:<36}{'-' * 39:<40}{'-' * 40}"]
    corners = {corner: corner_of(tile / "abstract" / f"cgra_tile_{corner}.lib") for corner in CORNERS}
    for target, source, what, maker in files:
        if what.startswith("timing model"):
            what += f" ({corners[target[-6:-4]]})"
        lines.append(f"  {target:<36}{what:<40}{maker}, {source}")
    lines += [f"  {'MANIFEST':<36}{'this file':<40}scripts/handoff/collect.py",
              f"  {'SHA256SUMS':<36}{'SHA-256 of every file above':<40}scripts/handoff/collect.py", ""]

    lines += ["Use", "",
              "The cluster's netlist instantiates cgra_tile eight times, so it is read with",
              "tile/cgra_tile.v, and its SPEF with tile/cgra_tile.spef for each tile",
              "(read_spef -path u_tile_rR_cC). The cluster's timing models and abstract",
              "already hold the tiles. The tile sits in the cluster's GDS as the cell",
              f"cgra_tile, {tile_box.width():.2f} by {tile_box.height():.2f} um, placed {TILES} times. "
              + (f"The cells {', '.join(empty_cells)} are" if len(empty_cells) > 1 else
                 f"The cell {', '.join(empty_cells)} is" if empty_cells else "No SRAM cell is"),
              "empty in it, because the kit has no SRAM layout: the chip's GDS must supply it.",
              "",
              "There is one SDC for each level, mode (func, shift) and corner (SS, TT, FF), to",
              "be read with the Liberty of its corner. Every port delay in it is a number,",
              "measured on the final layouts, and the SDCs source no other file. The cluster's",
              "SDCs are for its netlist with the tile's netlist and SPEF under each of the",
              "eight instances (flat), and the tile's for the tile alone. On those inputs they",
              "give the port paths the slack of the project's own timing (make",
              "check-handoff-sdc compares them). With the timing models instead of netlists,",
              "no SDC is needed for the macro.", ""]

    lines += ["Power at SS (power/report.txt)", ""]
    lines += [f"  {line}" for line in power_text.splitlines()]
    lines += ["", "Rows of the SRAMs and the totals rest on the kit's typical-only SRAM view,",
              "so they are estimates. The ratios count standard cells only.", "",
              "The activity files are not handed off. To make them again, run",
              "make power-figures in a checkout with this build: it simulates each bench run",
              "(+test=full_load, +test=idle, +test=half_idle) on the final netlists, first",
              "whole to see it pass and read its window, then up to the window's end with",
              "activity from its start, registers starting at random values of seed 1. The",
              "files land in build/simchecks/power/runs/RUN/activity.saif. Those used here:", ""]
    lines += [f"  {run:<12}{sha256(path)}  {path}" for run, path in zip(RUNS, activities)]

    lines += ["", "Static drop (ir/ir_maps.txt)", "",
              "The maps are drawn from sign-off's ir run of each level. Its workload is",
              "sign-off's own power run on the bench's test=peak, the full load with the NoC",
              "at full rate:"]
    for level, run in zip(LEVELS, signoff):
        lines.append(f"  {level}: {run['workload']}")
    lines += ["", "Worst drop of each map and its place:"]
    lines += [f"  {line}" for line in drops]
    lines += ["", "Sign-off's own figures from the same run:"]
    for level, run in zip(LEVELS, signoff):
        lines += [f"  {level} {drop}" for drop in run["drops"]]
    lines += ["", "The cluster's maps include the SRAMs' power from the typical-only view, so",
              "the cluster's figures are estimates. The map names the first pin with the",
              "largest drop in the voltage file, and sign-off may name another pin with the",
              "same drop. Sign-off's notes:"]
    for level, run in zip(LEVELS, signoff):
        lines += [f"  {level}: {note}" for note in dict.fromkeys(run["notes"])]
    (out / "MANIFEST").write_text("\n".join(lines) + "\n")

    # Checksums, last
    names = sorted(str(path.relative_to(out)) for path in out.rglob("*") if path.is_file())
    (out / "SHA256SUMS").write_text("".join(f"{sha256(out / name)}  {name}\n" for name in names))
    print(f"handoff: {len(names) + 1} files in {out}")
    for run in signoff:
        print(f"  {run['line']}")
    print("\n".join(f"  {line}" for line in power_text.splitlines() if "/full_load" in line))


if __name__ == "__main__":
    main()
