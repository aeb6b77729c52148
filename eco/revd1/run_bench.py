#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_bench.py : runs of a built top-level bench, judged
# ----------------------------------------------------------------------------
"""Run a built bench once for each run of a design file and judge the runs
as the sign-off command does."""

import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
from pathlib import Path

VERDICT = re.compile(r"^(BENCH PASS|BENCH FAIL.*)$", re.M)
TROUBLE = re.compile(r"^%(Error|Fatal).*$", re.M)


# Runs are named after their plusargs, and the first clock's period comes last.
def runs_of(design):
    table = json.loads(Path(design).read_text())
    period = f"+period_ns={table['clocks'][0]['period_ns']:g}"
    runs = []
    for entry in table["bench"]["plusargs"]:
        name = re.sub(r"[^\w.,=+-]", "_", ",".join(word[1:] for word in entry.split()))
        runs.append((name, entry.split() + [period]))
    return runs


def run(program, name, words, folder, minutes):
    log = folder / f"run.{name}.log"
    try:
        done = subprocess.run([str(program), "+verilator+seed+1", *words], capture_output=True, text=True,
                              timeout=60 * minutes)
        output, code = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired as error:
        output, code = (error.stdout or b"").decode(errors="replace") + "\nno verdict: time-out\n", None
    log.write_text(output)
    verdicts = VERDICT.findall(output)
    passed = code == 0 and verdicts == ["BENCH PASS"] and not TROUBLE.search(output)
    return name, passed, verdicts[-1] if verdicts else f"no verdict (exit {code})", output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file whose bench runs are played")
    parser.add_argument("--program", required=True, type=Path)
    parser.add_argument("--folder", required=True, type=Path, help="folder for the run logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--minutes", type=float, default=10)
    parser.add_argument("--fail", nargs=2, action="append", default=[], metavar=("RUN", "TEXT"),
                        help="a run that must fail, with a text that its log must hold")
    args = parser.parse_args()

    if not args.program.is_file():
        print(f"run_bench: no program {args.program}")
        return 1
    runs = runs_of(args.design)
    wanted = {}
    for name, text in args.fail:
        wanted.setdefault(name, []).append(text)
    if wanted:
        missing = sorted(set(wanted) - {name for name, _ in runs})
        if missing:
            print(f"run_bench: {args.design} has no run {' '.join(missing)}")
            return 1
        runs = [(name, words) for name, words in runs if name in wanted]
    args.folder.mkdir(parents=True, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda entry: run(args.program, *entry, args.folder, args.minutes), runs))

    failed = 0
    for name, passed, verdict, output in results:
        if name in wanted:
            missing = [text for text in wanted[name] if text not in output]
            good = not passed and not missing
            verdict = (f"{verdict}, as it must" if good else f"{verdict}, want a failure" if passed else
                       f"{verdict}, without '{missing[0]}'")
        else:
            good = passed
        failed += not good
        print(f"{name:<40} {'ok' if good else 'FAIL':<5} {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
