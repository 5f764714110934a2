"""Four-state Icarus run: no functional output of lto is unknown after reset.

With --netlist the final netlist replaces the RTL.
"""
import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def without_concurrent_assertions(text):
    # icarus does not parse property sequences, so the copies it reads drop them
    kept = []
    position = 0
    for match in re.finditer(r"\bassert\s+property\b", text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end()
        while end < len(text):
            depth += text[end] == "("
            depth -= text[end] == ")"
            if text[end] == ";" and depth == 0:
                break
            end += 1
        kept.append(text[position:match.start()])
        position = end + 1
    kept.append(text[position:])
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--out", default="build/xcheck")
    arguments = parser.parse_args()

    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / arguments.netlist] if arguments.netlist else [ROOT / name for name in design["files"]]
    copies = out / "src"
    copies.mkdir(exist_ok=True)
    for index, source in enumerate(sources):
        copy = copies / f"{index:02d}_{source.name}"
        copy.write_text(without_concurrent_assertions(source.read_text()))
        sources[index] = copy
    models = sorted((ROOT / "sim").glob("fakeram7_*.sv"))

    subprocess.run([sys.executable, ROOT / "checks/cell_models.py", "--netlist", *sources, "--out", out / "cells.v"], check=True)

    program = out / "xcheck.vvp"
    compile_command = ["iverilog", "-g2012", "-gno-assertions", "-o", program, "-s", "xcheck_tb",
                       out / "cells.v", *models, *sources, ROOT / "checks/xcheck_tb.sv"]
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode:
        print(compiled.stdout + compiled.stderr)
        sys.exit("XCHECK FAIL: the design does not compile in Icarus")

    try:
        ran = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        sys.exit("XCHECK FAIL: time-out")
    (out / "run.log").write_text(ran.stdout + ran.stderr)
    print(ran.stdout[-3000:])
    verdicts = [line for line in ran.stdout.splitlines() if line.startswith("XCHECK ")]
    if ran.returncode or len(verdicts) != 1 or not verdicts[0].startswith("XCHECK PASS"):
        sys.exit("XCHECK FAIL: see " + str(out / "run.log"))


if __name__ == "__main__":
    main()
