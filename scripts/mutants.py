#!/usr/bin/env python3
# ============================================================================
# mutants.py : fixed-list mutation check of the RTL testbench
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BARS = {"any": 0.85, "control": 0.70}

BUILD_TIMEOUT_S = 900


class CheckError(Exception):
    pass


@dataclass
class Mutant:
    name: str
    group: str
    kind: str
    file: str
    match: str
    replacement: str
    list_line: int
    rtl_line: int = 0


# ============================================================================
# Mutant list
# ============================================================================

def read_list(path):
    mutants = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.rstrip()
        if not text or text.startswith("#"):
            continue

        if text.startswith("-"):
            if current is None or current.match:
                raise CheckError(f"{path}:{number}: '-' line without a mutant header")
            if not text.startswith("- ") or not text[2:].strip():
                raise CheckError(f"{path}:{number}: empty '-' text")
            current.match = text[2:]
            continue

        if text.startswith("+"):
            if current is None or not current.match or current.replacement is not None:
                raise CheckError(f"{path}:{number}: '+' line without a '-' line before it")
            if text != "+" and not text.startswith("+ "):
                raise CheckError(f"{path}:{number}: '+' must be followed by a space")
            current.replacement = text[2:]
            mutants.append(current)
            current = None
            continue

        if current is not None:
            raise CheckError(f"{path}:{number}: mutant {current.name} is incomplete")
        fields = text.split()
        if len(fields) != 4:
            raise CheckError(f"{path}:{number}: header needs name, group, kind and file")
        name, group, kind, file = fields
        if group not in BARS:
            raise CheckError(f"{path}:{number}: group {group} is not one of {', '.join(BARS)}")
        if not file.startswith("rtl/"):
            raise CheckError(f"{path}:{number}: {file} is not under rtl/")
        current = Mutant(name, group, kind, file, "", None, number)

    if current is not None:
        raise CheckError(f"{path}: mutant {current.name} is incomplete at the end of the list")
    if not mutants:
        raise CheckError(f"{path}: no mutants")
    names = [mutant.name for mutant in mutants]
    for name in names:
        if names.count(name) > 1:
            raise CheckError(f"{path}: mutant {name} is listed twice")
    return mutants


# Every text must occur exactly once, so that an edit of the RTL that moves
# or removes it stops the check instead of skipping the mutant.
def locate(mutant, tree):
    source = tree / mutant.file
    if not source.is_file():
        raise CheckError(f"{mutant.name}: {mutant.file} does not exist")
    text = source.read_text()
    count = text.count(mutant.match)
    if count != 1:
        raise CheckError(f"{mutant.name}: '{mutant.match}' occurs {count} times in {mutant.file}, not once")
    if mutant.replacement == mutant.match:
        raise CheckError(f"{mutant.name}: replacement is the same text")
    return source, text


def apply(mutant, tree):
    source, text = locate(mutant, tree)
    source.write_text(text.replace(mutant.match, mutant.replacement))


# ============================================================================
# Design, bench and kit
# ============================================================================

@dataclass
class Bench:
    top: str
    rtl: list
    tb: list
    models: list
    runs: list


def read_design(pdk_root):
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    period = f"+period_ns={design['clocks'][0]['period_ns']:g}"
    runs = []
    for plusargs in bench["plusargs"]:
        args = plusargs.split() + [period]
        runs.append((",".join(arg.lstrip("+") for arg in plusargs.split()), args))

    cells = pdk_root / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    srams = pdk_root / "sky130A/libs.ref/sky130_sram_macros/verilog"
    models = [srams / f"{macro}.v" for macro in design["macros"]]
    models += [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    for model in models:
        if not model.is_file():
            raise CheckError(f"kit model {model} does not exist")

    tb = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb").glob("*.sv"))
    return Bench(bench["top"], design["files"], tb, [str(model) for model in models], runs)


# ============================================================================
# Build and runs of one tree
# ============================================================================

def build(bench, tree):
    rtl = [str(tree / file) for file in bench.rtl]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "1",
               "--top-module", bench.top, "-Mdir", str(tree / "obj"), "-o", bench.top,
               "-DFUNCTIONAL", "-DUNIT_DELAY=", *bench.tb, *rtl, *bench.models]
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS")}
    with open(tree / "build.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    env=environment, timeout=BUILD_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            return f"build timed out after {BUILD_TIMEOUT_S} s"
    if result.returncode != 0:
        return f"build failed, see {tree / 'build.log'}"
    return None


# Verilator ends every run with its own report lines, which start with "- ".
def run_failure(binary, args, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run([str(binary), *args], cwd=ROOT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    lines = log_path.read_text(errors="replace").splitlines()
    bench_lines = [line.strip() for line in lines if line.strip() and not line.startswith("- ")]
    if result.returncode != 0:
        return f"exit code {result.returncode}"
    if any("BENCH FAIL" in line or "%Error" in line for line in bench_lines):
        return "BENCH FAIL"
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        return "no BENCH PASS at the end"
    return None


def check_tree(bench, out, name, mutant, timeout, stop_at_first, keep):
    tree = out / name
    if tree.exists():
        shutil.rmtree(tree)
    (tree / "runs").mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", tree / "rtl")
    if mutant is not None:
        apply(mutant, tree)

    start = time.monotonic()
    problem = build(bench, tree)
    if problem:
        return {"verdict": "error", "detail": problem, "seconds": time.monotonic() - start}

    failures = []
    for run_name, args in bench.runs:
        failure = run_failure(tree / "obj" / bench.top, args, tree / "runs" / f"{run_name}.log", timeout)
        if failure:
            failures.append((run_name, failure))
            if stop_at_first:
                break
    if not keep:
        shutil.rmtree(tree / "obj")
    return {"verdict": "failed" if failures else "passed", "failures": failures,
            "seconds": time.monotonic() - start}


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Mutation check of the RTL testbench on a fixed list")
    parser.add_argument("--list", default="tests/mutants/list.txt", help="mutant list")
    parser.add_argument("--out", default="build/mutants", help="build folder")
    parser.add_argument("--jobs", type=int, default=4, help="parallel builds, one thread each")
    parser.add_argument("--timeout", type=float, default=40.0, help="time-out of one run in seconds")
    parser.add_argument("--keep", action="store_true", help="keep the Verilator objects")
    args = parser.parse_args()

    start = time.monotonic()
    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # List and design
    try:
        mutants = read_list((ROOT / args.list).resolve())
        for mutant in mutants:
            _, text = locate(mutant, ROOT)
            mutant.rtl_line = text[:text.index(mutant.match)].count("\n") + 1
        bench = read_design(Path(os.environ.get("PDK_ROOT", "/opt/pdk")))
    except CheckError as error:
        print(f"ERROR {error}")
        print("MUTANTS FAIL")
        return 1
    print(f"{len(mutants)} mutants from {args.list}, {len(bench.runs)} runs each, {args.jobs} parallel builds")

    # Unmutated RTL
    base = check_tree(bench, out, "base", None, args.timeout, False, args.keep)
    if base["verdict"] != "passed":
        print(f"ERROR unmutated RTL: {base.get('detail', '')}")
        for run_name, failure in base.get("failures", []):
            print(f"ERROR unmutated RTL, run {run_name}: {failure}")
        print("MUTANTS FAIL")
        return 1
    print(f"unmutated RTL passes all {len(bench.runs)} runs ({base['seconds']:.0f} s)")

    # Mutants
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(check_tree, bench, out, mutant.name, mutant, args.timeout, True, args.keep): mutant
                   for mutant in mutants}
        for future in concurrent.futures.as_completed(futures):
            mutant = futures[future]
            try:
                results[mutant.name] = future.result()
            except Exception as error:
                results[mutant.name] = {"verdict": "error", "detail": str(error), "seconds": 0.0}
            print(f"  {mutant.name} done ({len(results)}/{len(mutants)})", file=sys.stderr, flush=True)

    # Table
    print()
    print(f"{'mutant':<7} {'group':<8} {'kind':<18} {'place':<26} {'verdict':<9} run")
    rows = []
    could_not_run = 0
    for mutant in mutants:
        result = results[mutant.name]
        place = f"{Path(mutant.file).name}:{mutant.rtl_line}"
        if result["verdict"] == "error":
            verdict, detail = "ERROR", result["detail"]
            could_not_run += 1
        elif result["verdict"] == "failed":
            run_name, failure = result["failures"][0]
            verdict, detail = "caught", f"{run_name} ({failure})"
        else:
            verdict, detail = "survived", "all runs pass"
        print(f"{mutant.name:<7} {mutant.group:<8} {mutant.kind:<18} {place:<26} {verdict:<9} {detail}")
        rows.append([mutant.name, mutant.group, mutant.kind, place, verdict, detail, f"{result['seconds']:.0f}"])

    with open(out / "results.csv", "w") as table:
        table.write("mutant,group,kind,place,verdict,run,seconds\n")
        for row in rows:
            table.write(",".join(f'"{field}"' for field in row) + "\n")

    # Bars
    print()
    passed = could_not_run == 0
    for group, bar in BARS.items():
        members = [row for row in rows if row[1] == group]
        caught = sum(1 for row in members if row[4] == "caught")
        if not members:
            print(f"{group:<8} no mutants in this group, bar {bar:.0%}: missed")
            passed = False
            continue
        share = caught / len(members)
        met = share >= bar
        passed = passed and met
        print(f"{group:<8} {caught} of {len(members)} caught ({share:.1%}), bar {bar:.0%}: {'met' if met else 'missed'}")
    if could_not_run:
        print(f"mutants that could not run: {could_not_run}")
    print(f"wall time {time.monotonic() - start:.0f} s")
    print("MUTANTS PASS" if passed else "MUTANTS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
