#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys


def read_table(path):
    mutants = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = [part.strip() for part in line.split("::")]
        if len(parts) != 3 or not all(parts):
            sys.exit(f"{path}:{number}: expected name :: text :: replacement")
        mutants.append(tuple(parts))
    if not mutants:
        sys.exit(f"{path} holds no mutant")
    return mutants


def build_and_run(name, original, replacement, args):
    folder = pathlib.Path(args.out) / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    source = pathlib.Path(args.target).read_text()
    if source.count(original) != 1:
        return name, "error", f"the text occurs {source.count(original)} times in {args.target}"
    mutated = folder / pathlib.Path(args.target).name
    mutated.write_text(source.replace(original, replacement))
    rtl = [str(mutated) if os.path.samefile(file, args.target) else file for file in args.rtl]

    build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps", "-j", "2",
                            "--top-module", args.top, "-Mdir", str(folder / "obj"), "-o", "bench",
                            *args.models, *rtl, *args.bench],
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "build.log").write_text(build.stdout)
    if build.returncode:
        return name, "error", "the bench does not build, see build.log"

    for run in args.runs:
        log = folder / (run.replace("+", "").replace(" ", "_").replace("=", "_").replace("/", "_") + ".log")
        try:
            result = subprocess.run([str(folder / "obj" / "bench"), *run.split(), f"+period_ns={args.period}"],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
            output = result.stdout
        except subprocess.TimeoutExpired as timeout:
            output = (timeout.stdout or b"").decode() if isinstance(timeout.stdout, bytes) else (timeout.stdout or "")
            output += "\ntime-out\n"
        log.write_text(output)
        lines = [line for line in output.splitlines() if not line.startswith("- ")]
        failure = next((line for line in lines if "BENCH FAIL" in line or "%Error" in line), None)
        if failure or not lines or "BENCH PASS" not in lines:
            shutil.rmtree(folder / "obj", ignore_errors=True)
            return name, "killed", f"{run}: {failure or (lines[-1] if lines else 'no output')}"
    shutil.rmtree(folder / "obj", ignore_errors=True)
    return name, "survived", "every run passed"


def main():
    parser = argparse.ArgumentParser(description="mutants of one RTL file against the bench")
    parser.add_argument("--table", required=True)
    parser.add_argument("--target", required=True, help="the RTL file that the mutants change")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--top", default="kde_engine_tb")
    parser.add_argument("--runs", nargs="+", required=True, help="plusargs of each run, one word each")
    parser.add_argument("--period", default="0.909")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    mutants = read_table(args.table)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda mutant: build_and_run(*mutant, args), mutants))
    bad = 0
    for name, verdict, detail in results:
        print(f"{name:20s} {verdict:8s} {detail}")
        if verdict != "killed":
            bad += 1
            print(f"MUTANT {verdict.upper()} {name}")
    if bad:
        print(f"ALIGN MUTANTS FAIL: {bad} of {len(results)} not killed")
        return 1
    print(f"ALIGN MUTANTS PASS: {len(results)} of {len(results)} killed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
