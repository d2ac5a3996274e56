#!/usr/bin/env python3
# ============================================================================
# xprop_run.py   Icarus four-state reset check of the deinterleaver
# ============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = ["ICGx1_ASAP7_75t_R.sv", "fakeram7_256x256.sv", "fakeram7_256x34.sv"]
BENCH = "tests/xprop_tb.sv"
TOP = "xprop_tb"
PASS_LINE = re.compile(r"^XPROP PASS: (\d+) core cycles and (\d+) ring cycles checked", re.M)


def fail(message):
    sys.exit(f"xprop_run: FAIL: {message}")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the control outputs in Icarus.")
    parser.add_argument("plusargs", nargs="*", help="plusargs for the run, for example +skip_reset")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "xprop")
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds for the simulation")
    args = parser.parse_args()
    for plusarg in args.plusargs:
        if not plusarg.startswith("+"):
            fail(f"{plusarg} is not a plusarg")
    args.out.mkdir(parents=True, exist_ok=True)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the path")

    # Sources
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / "tests" / "models" / model for model in MODELS]
    sources += [ROOT / name for name in design["files"]]
    sources.append(ROOT / BENCH)
    missing = [str(source) for source in sources if not source.exists()]
    if missing:
        fail(f"missing sources: {', '.join(missing)}")

    # Compile
    image = args.out / "xprop.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", TOP, "-o", str(image), *[str(source) for source in sources]]
    run = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    (args.out / "compile.log").write_text(" ".join(command) + "\n" + run.stdout + run.stderr)
    if run.returncode or not image.exists():
        errors = [line for line in (run.stdout + run.stderr).splitlines() if "error" in line.lower()]
        fail("iverilog failed\n" + "\n".join(errors[:20] or (run.stdout + run.stderr).splitlines()[-20:]))

    # Run
    command = ["vvp", "-n", str(image), *args.plusargs]
    started = time.time()
    try:
        run = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=args.timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode(errors="replace") if expired.stdout else ""
        (args.out / "run.log").write_text(" ".join(command) + "\n" + output)
        fail(f"simulation time-out after {args.timeout:g} s")
    seconds = time.time() - started
    output = run.stdout + run.stderr
    (args.out / "run.log").write_text(" ".join(command) + "\n" + output)

    # Verdict
    misses = [line for line in output.splitlines() if "MISS" in line or line.startswith("XPROP FAIL")]
    passed = PASS_LINE.search(output)
    if run.returncode or misses or not passed:
        print("\n".join(misses[:20]))
        reason = f"exit code {run.returncode}" if run.returncode else "no PASS line"
        fail(f"{reason}, see {args.out / 'run.log'}")
    print(passed.group(0).strip())
    print(f"xprop_run: PASS in {seconds:.1f} s ({' '.join(args.plusargs) or 'no plusargs'})")


if __name__ == "__main__":
    main()
