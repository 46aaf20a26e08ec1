"""Port-path slacks with the standalone SDCs against the project's own timing."""

import argparse
import sys
from pathlib import Path

FIGURES = ["setup_from_inputs", "setup_to_outputs", "hold_from_inputs", "hold_to_outputs"]
HEADER = ["level", "mode", "corner", "session", "constraints"]


def number(text):
    value = float(text)
    if value != value or value in (float("inf"), float("-inf")):
        raise ValueError(text)
    return value


def read_figures(path, run, session):
    """Slack and path of every figure, and the slack of every endpoint, from
    a session's report. Every line must be one that the session writes."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    figures = {}
    endpoints = {}
    header = {}
    for count, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if len(words) >= 2 and words[0] in HEADER and words[0] not in header:
                header[words[0]] = " ".join(words[1:])
            elif len(words) == 4 and words[0] in FIGURES and words[0] not in figures:
                figures[words[0]] = (number(words[1]), f"{words[2]} to {words[3]}")
            elif len(words) == 5 and words[0] == "endpoint" and words[1] in FIGURES \
                    and tuple(words[1:4]) not in endpoints:
                endpoints[tuple(words[1:4])] = number(words[4])
            else:
                raise ValueError(line)
        except ValueError:
            raise ValueError(f"{path}:{count}: unparsed line: {line}")
    level, mode, corner = run.split(".")
    expected = {"level": level, "mode": mode, "corner": corner, "session": session}
    for key, value in expected.items():
        if header.get(key) != value:
            raise ValueError(f"{path}: {key} is {header.get(key)}, not {value}")
    missing = [name for name in FIGURES if name not in figures]
    if missing or "constraints" not in header or not endpoints:
        raise ValueError(f"{path}: no {', '.join(missing or ['constraints and endpoints'])}")
    return figures, endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--limit", type=float, default=1.0, help="largest difference that passes, in ps")
    parser.add_argument("runs", nargs="+", help="LEVEL.MODE.CORNER")
    args = parser.parse_args()

    lines = [f"{'run':<24}{'figure':<20}{'project':>10}{'standalone':>12}{'difference':>12}"]
    failures = []
    notes = []
    for run in args.runs:
        try:
            project, project_ends = read_figures(args.folder / "project" / f"{run}.txt", run, "project")
            standalone, standalone_ends = read_figures(args.folder / "standalone" / f"{run}.txt", run, "standalone")
        except ValueError as error:
            failures.append(f"FAIL {run}: {error}")
            continue

        # Every endpoint of a port path, in both sessions
        only = sorted(set(project_ends) ^ set(standalone_ends))
        if only:
            failures.append(f"FAIL {run}: {len(only)} endpoints in one session only, such as {' '.join(only[0])}")
        common = sorted(set(project_ends) & set(standalone_ends))
        differences = [(abs(standalone_ends[key] - project_ends[key]), key) for key in common]
        largest, key = max(differences)
        notes.append(f"{run:<24}{len(common):>6} endpoints, largest difference {largest:.3f} ps")
        if largest > args.limit:
            failures.append(f"FAIL {run}: {sum(1 for value, _ in differences if value > args.limit)} endpoints"
                            f" differ by more than {args.limit:g} ps, the most {largest:.3f} ps at {' '.join(key)}")

        for name in FIGURES:
            difference = standalone[name][0] - project[name][0]
            lines.append(f"{run:<24}{name:<20}{project[name][0]:>10.3f}{standalone[name][0]:>12.3f}{difference:>12.3f}")
            if abs(difference) > args.limit:
                failures.append(f"FAIL {run} {name}: {standalone[name][0]:.3f} ps standalone ({standalone[name][1]}),"
                                f" {project[name][0]:.3f} ps in the project's timing ({project[name][1]})")
    lines += ["", *notes]
    if not failures:
        lines.append(f"PASS standalone SDCs: {len(args.runs)} runs, every port-path slack within {args.limit:g} ps"
                     " of the project's timing")
    lines += failures
    text = "\n".join(lines) + "\n"
    (args.folder / "compare.txt").write_text(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
