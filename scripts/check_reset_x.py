#!/usr/bin/env python3
"""Four-state check that no control output of vxu is unknown during and after reset (Icarus Verilog)."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"check_reset_x: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", default="tests/cases/reset_x_tb.sv")
    parser.add_argument("--icg", default="tests/cases/reset_x_icg.sv")
    parser.add_argument("--probe", action="append", default=[],
                        help="extra top-level module file, checked alongside the bench")
    parser.add_argument("--out", default="build/reset_x")
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds for each tool")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    design_path = Path(args.design)
    if not design_path.is_file():
        fail(f"{design_path}: no such file")
    try:
        design = json.loads(design_path.read_text())
        rtl = [design_path.parent / name for name in design["files"]]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{design_path}: cannot read the file list ({error})")

    sources = rtl + [Path(args.icg), Path(args.bench)] + [Path(probe) for probe in args.probe]
    for source in sources:
        if not source.is_file():
            fail(f"{source}: no such file")

    # each probe file holds one module named after the file
    tops = ["reset_x_tb"] + [Path(probe).stem for probe in args.probe]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    image = out / "reset_x.vvp"
    compile_log = out / "compile.log"
    sim_log = out / "sim.log"
    image.unlink(missing_ok=True)

    command = ["iverilog", "-g2012", "-o", str(image)]
    for top in tops:
        command += ["-s", top]
    command += [str(source) for source in sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"iverilog timed out after {args.timeout:g} s")
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        first = errors[0] if errors else f"exit status {result.returncode}"
        fail(f"compile error, {first} (see {compile_log})")

    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {args.timeout:g} s")
    output = result.stdout + result.stderr
    sim_log.write_text(output)

    failures = [line for line in output.splitlines() if line.startswith("reset_x: FAIL")]
    for line in failures:
        print(line)
    summary = re.search(r"^reset_x: (\d+) checks, (\d+) in reset, (\d+) failures$", output, re.MULTILINE)
    if result.returncode != 0:
        fail(f"vvp exit status {result.returncode} (see {sim_log})")
    if failures:
        fail(f"{len(failures)} failed checks (see {sim_log})")
    if summary is None:
        fail(f"the bench ended without its summary (see {sim_log})")
    checks, reset_checks, errors = (int(group) for group in summary.groups())
    if errors != 0:
        fail(f"the bench counts {errors} failures (see {sim_log})")
    if reset_checks == 0 or checks <= reset_checks:
        fail(f"too few checks ran ({checks}, {reset_checks} in reset)")

    print(f"check_reset_x: {checks} checks, {reset_checks} in reset, no unknown output")
    print("check_reset_x: PASS")


if __name__ == "__main__":
    main()
