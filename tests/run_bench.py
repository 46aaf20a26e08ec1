#!/usr/bin/env python3
"""Play every testbench run that design.json (or the file given) lists, in the simulator.

Each --define NAME compiles the bench with that macro, and --out DIR puts the
logs under DIR instead of build/test/bench."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    arguments = sys.argv[1:]
    macros = []
    logs = ROOT / "build" / "test" / "bench"
    while "--define" in arguments:
        at = arguments.index("--define")
        macros.append(arguments[at + 1])
        del arguments[at:at + 2]
    if "--out" in arguments:
        at = arguments.index("--out")
        logs = Path(arguments[at + 1]).resolve()
        del arguments[at:at + 2]
    path = Path(arguments[0]) if arguments else ROOT / "design.json"
    design = json.loads(path.read_text())
    bench = design["bench"]
    out = logs / "_".join([path.stem, *macros])
    out.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = out / (name.replace("/", "_") + ".log")
        defines = [f"+define+{name}" for name in bench.get("defines", []) + macros]
        command = [str(ROOT / "tools" / "sim.sh"), "--top", bench["top"], "--log", str(log),
                   *defines, "-f", "tb/bench.f", *plusargs.split()]
        result = subprocess.run(command, cwd=ROOT)
        lines = log.read_text(errors="replace").splitlines() if log.exists() else []
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        # The bench's last verdict must be a pass, with no failure before it
        good = (result.returncode == 0 and verdicts and verdicts[-1] == "BENCH PASS"
                and "BENCH FAIL" not in verdicts)
        if good:
            passed += 1
            print(f"PASS {name}")
        else:
            failed += 1
            print(f"FAIL {name} (exit {result.returncode}, see {log})")

    print(f"bench: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
