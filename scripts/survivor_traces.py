#!/usr/bin/env python3
"""Run every bench run of design.json on the design and on patched copies of
its RTL, and compare the pin traces that tests/survivor_trace.sv records."""

import argparse
import concurrent.futures
import json
import pathlib
import shlex
import shutil
import subprocess
import sys


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--simulator", required=True,
                        help="simulator command up to the sources, with its top set to survivor_trace")
    parser.add_argument("--wrapper", default="tests/survivor_trace.sv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    parser.add_argument("--random-start", action="append", default=[], metavar="PATCH=SCOPE",
                        help="run that mutant with the instance SCOPE in two states from a random start")
    parser.add_argument("--random-start-options", default="",
                        help="simulator options for a random start, with {seed} and {scope} to fill in")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only when every patched copy differs from the design")
    parser.add_argument("patches", nargs="+", help="patches of the RTL, one mutant each")
    return parser.parse_args()


def prepare_copy(name, patch, files, out):
    root = out / name
    if root.exists():
        shutil.rmtree(root)
    for file in files:
        target = root / file
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(file, target)
    if patch is not None:
        result = subprocess.run(["patch", "--batch", "--forward", "-p1", "-d", str(root), "-i",
                                 str(pathlib.Path(patch).resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"survivor traces: FAIL, {patch} does not apply\n{result.stdout}{result.stderr}")
    return root


def run_bench(simulator, root, files, bench, wrapper, test, timeout, options, run_dir):
    run_dir.mkdir(parents=True, exist_ok=True)
    log = run_dir / f"{test}.log"
    trace = run_dir / f"{test}.trace"
    trace.unlink(missing_ok=True)
    command = shlex.split(simulator) + options + [str(root / file) for file in files] + bench + [
        wrapper, f"+test={test}", f"+trace={trace}"]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return "time-out", None
    lines = log.read_text(errors="replace").splitlines()
    changes = read_trace(trace) if trace.exists() else None
    if status != 0:
        return f"exit status {status}", changes
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        return "no BENCH PASS", changes
    if not changes:
        return "no trace or an empty one", None
    return "pass", changes


# A pin that pulses and returns within one time step prints its end value
# twice, so only real changes are kept, sorted by time and pin.
def read_trace(path):
    last = {}
    changes = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            raise SystemExit(f"survivor traces: FAIL, {path} line {number} is not 'time pin value': {line!r}")
        time, pin, value = int(fields[0]), fields[1], fields[2]
        if last.get(pin) == value:
            continue
        last[pin] = value
        changes.append((time, pin, value))
    changes.sort(key=lambda change: (change[0], change[1]))
    return changes


def first_difference(reference, other):
    for index, (left, right) in enumerate(zip(reference, other)):
        if left != right:
            return f"change {index + 1}: design {' '.join(map(str, left))}, mutant {' '.join(map(str, right))}"
    if len(reference) != len(other):
        return f"the design has {len(reference)} changes and the mutant {len(other)}"
    return None


def main():
    args = parse_args()
    design = json.loads(pathlib.Path(args.design).read_text())
    files = design["files"]
    tests = [plusarg.removeprefix("+test=") for plusarg in design["bench"]["plusargs"]
             if plusarg.startswith("+test=")]
    if len(tests) != len(design["bench"]["plusargs"]):
        raise SystemExit("survivor traces: FAIL, a bench plusarg of design.json is not +test=NAME")
    bench = design["bench"]["files"]
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    random_starts = dict(entry.split("=", 1) for entry in args.random_start)
    if random_starts and "{seed}" not in args.random_start_options:
        raise SystemExit("survivor traces: FAIL, a random start needs options with {seed} and {scope}")

    # each mutant with a register that no reset sets runs once for each seed
    variants = {"design": (prepare_copy("design", None, files, out), [], out / "design")}
    for patch in args.patches:
        name = pathlib.Path(patch).stem
        root = prepare_copy(name, patch, files, out)
        if name in random_starts:
            for seed in args.seeds:
                options = shlex.split(args.random_start_options.format(seed=seed, scope=random_starts[name]))
                variants[f"{name} seed {seed}"] = (root, options, root / f"seed{seed}")
        else:
            variants[name] = (root, [], root)
    unknown = set(random_starts) - {pathlib.Path(patch).stem for patch in args.patches}
    if unknown:
        raise SystemExit(f"survivor traces: FAIL, no patch for the random start of {', '.join(sorted(unknown))}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {(name, test): pool.submit(run_bench, args.simulator, root, files, bench,
                                             args.wrapper, test, args.timeout, options, run_dir)
                   for name, (root, options, run_dir) in variants.items() for test in tests}
        results = {key: future.result() for key, future in futures.items()}

    failed = False
    for test in tests:
        status, _ = results[("design", test)]
        if status != "pass":
            print(f"survivor traces: FAIL, the design's run {test}: {status}")
            failed = True
    if failed:
        print("survivor traces: FAIL, the design itself does not pass, so nothing is compared")
        return 1

    for name in variants:
        if name == "design":
            continue
        misses = []
        changes = 0
        for test in tests:
            status, trace = results[(name, test)]
            if status != "pass":
                misses.append(f"{test}: {status}")
            if trace is None:
                continue
            changes += len(trace)
            difference = first_difference(results[("design", test)][1], trace)
            if difference:
                misses.append(f"{test}: trace differs at {difference}")
        if misses:
            differing = len({miss.split(":")[0] for miss in misses})
            print(f"survivor traces: {name}: differs from the design in {differing} of {len(tests)} runs")
            for miss in misses:
                print(f"  {miss}")
            failed = failed or not args.expect_difference
        else:
            print(f"survivor traces: {name}: {len(tests)} runs, BENCH PASS in each, "
                  f"pin trace equal to the design's ({changes} pin changes)")
            failed = failed or args.expect_difference

    if failed:
        print("survivor traces: FAIL")
        return 1
    print("survivor traces: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
