#!/usr/bin/env python3
"""Power of the full_load, idle and half_idle runs on the cluster netlist at
SS, with the ratios of the two idle runs to full load and the NoC idle."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
RUNS = ["full_load", "idle", "half_idle"]
REFERENCE = "full_load"
LIMITS = {"idle": 0.15, "half_idle": 0.58}
SCOPE = "cgra_tb/dut"
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]
NOC_BITS = 576
MIN_ANNOTATED = 0.99
SIMULATION_FILES = ["bench.log", "activity.log", "activity.saif", "noc.txt"]
ANALYSIS_FILES = ["power.log", "power.json", "blocks.json", "annotation.txt", "parasitics.txt"]


def bench_result(log):
    """Whether the bench passed, and its FIGURE lines."""
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    values = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\S+)$", line.strip())
        if match:
            values[match.group(1)] = float(match.group(2))
    passed = any(line.strip() == "BENCH PASS" for line in lines) and not any("BENCH FAIL" in line for line in lines)
    return passed, values


def rewrite_names(source, target):
    """Dots and dollars that the simulator escapes in names are plain to the
    timing tool, which keeps only the bus brackets escaped."""
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            writer.write(line.replace("\\.", ".").replace("\\$", "$"))


def count_noc(saif):
    """noc_in bits among the cluster's own nets, and their toggles."""
    bits = 0
    toggles = 0
    depth = 0
    with open(saif) as reader:
        for line in reader:
            if line.startswith("(INSTANCE"):
                depth += 1
                if depth > 2:
                    break
            elif depth == 2 and line.startswith("(noc_in\\["):
                match = re.search(r"\(TC (\d+)\)", line)
                if match:
                    bits += 1
                    toggles += int(match.group(1))
    return bits, toggles


def simulate(run, folder, args, simulator):
    """Runs the bench twice: whole, to see it pass and read its window, then
    up to the window's end with activity from its start."""
    folder.mkdir(parents=True, exist_ok=True)
    for name in SIMULATION_FILES + ANALYSIS_FILES:
        (folder / name).unlink(missing_ok=True)
    # Registers start at random values, as on a chip, because a net that
    # stays X has no toggles and would hide activity
    command = ["--init", "random", "-f", args.cells, *args.source, f"+test={run}"]
    subprocess.run([simulator, "--top", "cgra_tb", "--log", str(folder / "bench.log"), *command])
    passed, values = bench_result(folder / "bench.log")
    if not passed or "window_start_ns" not in values or "window_end_ns" not in values:
        return
    raw = folder / "activity.raw.saif"
    subprocess.run([simulator, "--top", "cgra_tb", "--log", str(folder / "activity.log"),
                    "--activity", str(raw), "--scope", SCOPE.replace("/", "."),
                    "--from-ns", str(values["window_start_ns"]), "--to-ns", str(values["window_end_ns"]),
                    *command])
    if raw.exists():
        rewrite_names(raw, folder / "activity.saif")
        raw.unlink()
        bits, toggles = count_noc(folder / "activity.saif")
        (folder / "noc.txt").write_text(f"bits {bits}\ntoggles {toggles}\n")


def analyse(runs, args):
    """One timing session a run, side by side."""
    spefs = " ".join(f"{{{item.partition('=')[0]}}} {item.partition('=')[2]}" for item in args.spef)
    sessions = []
    for run in runs:
        folder = args.out / run
        for name in ANALYSIS_FILES:
            (folder / name).unlink(missing_ok=True)
        environment = dict(os.environ, POWER_OUT=str(folder), POWER_LIBS=" ".join(args.lib),
                           POWER_NETLISTS=" ".join(args.netlist), POWER_SDC=args.sdc, POWER_SPEFS=spefs,
                           POWER_SAIF=str(folder / "activity.saif"), POWER_SCOPE=SCOPE,
                           POWER_BLOCKS=" ".join(args.block))
        log = open(folder / "power.log", "w")
        sessions.append((subprocess.Popen([args.sta, "-no_splash", "-exit", str(HERE / "power.tcl")],
                                          env=environment, stdout=log, stderr=subprocess.STDOUT), log))
    for session, log in sessions:
        session.wait()
        log.close()


def snapshot(args):
    """Copies of the netlists and parasitics, taken once, so that a level
    rebuilt during the runs cannot mix two layouts."""
    folder = args.out / "inputs"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    spefs = [item.partition("=") for item in args.spef]
    copies = {}
    notes = []
    for path in dict.fromkeys(args.netlist + [spef for _, _, spef in spefs]):
        copy = folder / f"{len(copies)}_{Path(path).name}"
        shutil.copyfile(path, copy)
        copies[path] = str(copy)
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(Path(path).stat().st_mtime))
        notes.append(f"{path} ({stamp})")
    (folder / "sources.txt").write_text("\n".join(notes) + "\n")
    args.source = [copies.get(path, path) for path in args.source]
    args.netlist = [copies[path] for path in args.netlist]
    args.spef = [f"{instance}={copies[spef]}" for instance, _, spef in spefs]


def load_json(path):
    return json.loads(path.read_text().replace("\\", ""))


def evaluate(out, label, blocks):
    """Figures and verdict from the files of each run's folder."""
    failures = []
    figures = {}
    for run in RUNS:
        folder = out / run
        try:
            passed, values = bench_result(folder / "bench.log")
            if not passed:
                raise ValueError(f"the bench did not pass on the netlist (see {folder / 'bench.log'})")
            noc = dict(line.split() for line in (folder / "noc.txt").read_text().splitlines())
            power = load_json(folder / "power.json")
            annotation = (folder / "annotation.txt").read_text()
            seen = int(re.search(r"^saif\s+(\d+)", annotation, re.M).group(1))
            missing = int(re.search(r"^unannotated\s+(\d+)", annotation, re.M).group(1))
            figures[run] = {
                "bench": next((line.strip() for line in (folder / "bench.log").read_text(errors="replace").splitlines()
                               if line.startswith("test ")), "no test line"),
                "start": values["window_start_ns"],
                "end": values["window_end_ns"],
                "window": values["window_end_ns"] - values["window_start_ns"],
                "power": power,
                "blocks": {item["name"]: item for item in load_json(folder / "blocks.json")} if blocks else {},
                "annotated": seen / max(1, seen + missing),
                "noc_bits": int(noc["bits"]),
                "noc_toggles": int(noc["toggles"]),
            }
        except (OSError, ValueError, KeyError, AttributeError) as error:
            failures.append(f"{run}: no figures ({error})")

    def milliwatts(value):
        return f"{value * 1e3:12.3f}"

    # The budgets are on standard-cell power, so the SRAMs' own power is
    # left out of the ratios
    def standard(item):
        return item["power"]["Total"]["total"] - item["power"]["Macro"]["total"]

    sources = out / "inputs" / "sources.txt"
    lines = ["Power at SS (0.63 V, 100 C) of the bench runs on the cluster netlist",
             label]
    if sources.exists():
        lines += [f"  {line}" for line in sources.read_text().splitlines()]
    lines += ["The SRAMs count as the kit's Liberty gives them, a typical-corner view only,",
              "so their share is an estimate as well.",
              "",
              f"{'mW':<26}" + "".join(f"{run:>12}" for run in figures)]
    def standard_part(item, kind):
        return item["power"]["Total"][kind] - item["power"]["Macro"][kind]

    rows = [("window start (ns)", lambda item: f"{item['start']:12.3f}"),
            ("window end (ns)", lambda item: f"{item['end']:12.3f}"),
            ("window (ns)", lambda item: f"{item['window']:12.1f}"),
            ("standard cells", lambda item: milliwatts(standard(item)))]
    rows += [(f"  {kind}", lambda item, kind=kind: milliwatts(standard_part(item, kind)))
             for kind in ("leakage", "internal", "switching")]
    rows += [(f"  {group.lower()}", lambda item, group=group: milliwatts(item["power"][group]["total"]))
             for group in GROUPS if group != "Macro"]
    rows.append(("SRAMs and totals (estimates)", lambda item: ""))
    rows.append(("macro", lambda item: milliwatts(item["power"]["Macro"]["total"])))
    rows += [(f"  {kind}", lambda item, kind=kind: milliwatts(item["power"]["Macro"][kind]))
             for kind in ("leakage", "internal", "switching")]
    rows += [("total", lambda item: milliwatts(item["power"]["Total"]["total"])),
             ("leakage", lambda item: milliwatts(item["power"]["Total"]["leakage"])),
             ("internal", lambda item: milliwatts(item["power"]["Total"]["internal"])),
             ("switching", lambda item: milliwatts(item["power"]["Total"]["switching"]))]
    if blocks:
        rows.append(("Blocks (SRAMs are estimates)", lambda item: ""))
    for name in blocks:
        rows.append((name, lambda item, name=name: milliwatts(item["blocks"][name]["total"])
                     if name in item["blocks"] else f"{'?':>12}"))
    rows.append(("pins annotated (%)", lambda item: f"{100 * item['annotated']:12.1f}"))
    rows.append(("noc_in toggles", lambda item: f"{item['noc_toggles']:12d}"))
    for name, cell in rows:
        lines.append(f"{name:<26}" + "".join(cell(item) for item in figures.values()))
    lines.append("")

    if REFERENCE in figures:
        reference = standard(figures[REFERENCE])
        for run, limit in LIMITS.items():
            if run in figures:
                ratio = standard(figures[run]) / reference
                lines.append(f"{run + '/' + REFERENCE:<26}{100 * ratio:6.1f}%   limit {100 * limit:.0f}%, standard cells"
                             f" ({1e3 * standard(figures[run]):.3f} of {1e3 * reference:.3f} mW)")
                if ratio > limit:
                    failures.append(f"{run} is {100 * ratio:.1f}% of {REFERENCE}, over {100 * limit:.0f}%")
    for run, item in figures.items():
        if item["noc_toggles"]:
            failures.append(f"{run}: noc_in toggled {item['noc_toggles']} times, the NoC must be idle")
        if item["noc_bits"] != NOC_BITS:
            failures.append(f"{run}: {item['noc_bits']} of {NOC_BITS} noc_in bits in the activity file")
        if item["annotated"] < MIN_ANNOTATED:
            failures.append(f"{run}: only {100 * item['annotated']:.1f}% of pins annotated")

    lines.append("")
    lines.append("Bench runs, each passed, with the window of its activity")
    for run, item in figures.items():
        lines.append(f"  {run}: {out / run / 'bench.log'} ({item['bench']}),"
                     f" {item['start']:.3f} to {item['end']:.3f} ns")

    lines.append("")
    lines += [f"FAIL {text}" for text in failures] or ["PASS"]
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="what the figures rest on, for the report")
    parser.add_argument("--out", required=True, type=Path, help="a folder for each run")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--evaluate", action="store_true", help="only judge the files already in --out")
    parser.add_argument("--cells", help="file list of the cell models")
    parser.add_argument("--source", action="append", default=[], help="bench, package, netlists and models")
    parser.add_argument("--netlist", action="append", default=[], help="netlists for the timing tool")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files, regular cells first")
    parser.add_argument("--sdc")
    parser.add_argument("--spef", action="append", default=[], help="PATH=FILE, PATH empty for the top")
    parser.add_argument("--block", action="append", default=[], help="instances reported on their own")
    parser.add_argument("--sta", default="sta", help="the timing tool")
    args = parser.parse_args()

    if not args.evaluate:
        simulator = os.environ.get("SIM")
        if not simulator:
            sys.exit("power: SIM is not set")
        if not (args.cells and args.source and args.netlist and args.lib and args.sdc):
            sys.exit("power: --cells, --source, --netlist, --lib and --sdc are needed to simulate")
        snapshot(args)
        for run in RUNS:
            simulate(run, args.out / run, args, simulator)
        analyse([run for run in RUNS if (args.out / run / "activity.saif").exists()], args)

    lines, failures = evaluate(args.out, args.label, args.block)
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
