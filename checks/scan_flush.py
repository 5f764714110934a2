"""Scan shift simulation of a stitched netlist.

Every chain must return its own scan_in pattern after exactly as many shifts
as the chain listing gives it flops, inverted once per flop.
"""
import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

PATTERN = 1024
ALTERNATING = 64
MARGIN = 256
MAXIMUM_CYCLES = 1 << 16

HEADER = re.compile(r"chain (\d+) (\w+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
MEMBER = re.compile(r"  (\S+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        header = HEADER.match(line)
        member = MEMBER.match(line)
        if header:
            index, clock, count, port_in, port_out = header.groups()
            if not index == port_in == port_out:
                fail(f"{path}:{number}: chain {index} is not between its own ports")
            if int(index) in chains:
                fail(f"{path}:{number}: chain {index} is listed twice")
            current = {"clock": clock, "count": int(count), "flops": []}
            chains[int(index)] = current
        elif member and current is not None:
            current["flops"].append(plain(member.group(1)))
        else:
            fail(f"{path}:{number}: cannot parse {line!r}")
    for index, chain in sorted(chains.items()):
        if not chain["flops"] or chain["count"] == 0:
            fail(f"chain {index} has no flops")
        if len(chain["flops"]) != chain["count"]:
            fail(f"chain {index} lists {len(chain['flops'])} flops but its header gives {chain['count']}")
    return chains


def scan_width(text):
    widths = []
    for port in ("scan_in", "scan_out"):
        match = re.search(rf"^\s*(?:input|output)\s+\[(\d+):0\]\s+{port}\s*;", text, re.MULTILINE)
        if match is None:
            fail(f"the netlist declares no {port} bus")
        widths.append(int(match.group(1)) + 1)
    if widths[0] != widths[1]:
        fail(f"scan_in has {widths[0]} bits and scan_out {widths[1]}")
    return widths[0]


def prbs23(length):
    state = 1
    bits = []
    for _ in range(length):
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & 0x7FFFFF
        bits.append(bit)
    return bits


def patterns(width, cycles):
    """0011 repeated, then a separate stretch of one PRBS-23 for each chain."""
    random = prbs23(width * cycles)
    streams = []
    for chain in range(width):
        stretch = random[chain * cycles:(chain + 1) * cycles]
        streams.append([(step >> 1) & 1 for step in range(ALTERNATING)] + stretch[:cycles - ALTERNATING])
    return streams


def swap_scan_inputs(text, first, second):
    """The netlist with the SI nets of two flops exchanged."""
    spans = []
    for name in (first, second):
        escaped = re.escape(name)
        match = re.search(rf"^\s*\w+\s+\\?{escaped}\s*\(", text, re.MULTILINE)
        if match is None:
            fail(f"flop {name} is not in the netlist")
        end = text.index(");", match.end())
        pin = re.compile(r"\.SI\((\\\S+ |[^()\s]+)\)").search(text, match.end(), end)
        if pin is None:
            fail(f"flop {name} has no SI connection in the netlist")
        spans.append((pin.start(1), pin.end(1), pin.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    return (text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:])


def run(command, log, timeout, what):
    started = time.monotonic()
    # verilator leaves its compiler jobs behind when only the wrapper is killed,
    # so the whole process group goes on a time-out
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        fail(f"{what} timed out after {timeout} s")
    seconds = time.monotonic() - started
    log.write_text(output)
    print(f"{what}: {seconds:.1f} s, log {log}")
    return subprocess.CompletedProcess(command, process.returncode, output, "")


def simulate(simulator, netlist, out, width, cycles, timeout, seed):
    stimulus = out / "stimulus.txt"
    response = out / "response.txt"
    response.unlink(missing_ok=True)
    models = sorted((ROOT / "sim").glob("fakeram7_*.sv"))
    cells = out / "cells.v"
    written = subprocess.run([sys.executable, ROOT / "checks/cell_models.py", "--netlist", netlist, "--out", cells],
                             capture_output=True, text=True)
    if written.returncode:
        fail(f"no cell models: {(written.stdout + written.stderr).strip()}")
    sources = [cells, *models, netlist, ROOT / "checks/scan_flush_tb.sv"]
    arguments = [f"+cycles={cycles}", f"+stimulus={stimulus}", f"+response={response}"]

    if simulator == "icarus":
        program = out / "scan_flush.vvp"
        compiled = run(["iverilog", "-g2012", "-o", program, "-s", "scan_flush_tb", *sources],
                       out / "compile.log", timeout, "icarus compile")
        if compiled.returncode:
            fail(f"the netlist does not compile in Icarus, see {out / 'compile.log'}")
        ran = run(["vvp", "-n", program, *arguments], out / "run.log", timeout, "icarus run")
    else:
        build = out / "verilator"
        compiled = run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_flush_tb",
                        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
                        "--Mdir", build, "-o", "scan_flush", *sources],
                       out / "compile.log", timeout, "verilator compile")
        if compiled.returncode:
            fail(f"the netlist does not compile in Verilator, see {out / 'compile.log'}")
        # flops start from random values, since verilator has no unknown state
        ran = run([build / "scan_flush", "+verilator+rand+reset+2", f"+verilator+seed+{seed}", *arguments],
                  out / "run.log", timeout, "verilator run")

    if ran.returncode or f"SCAN SIM DONE: {cycles} shifts" not in ran.stdout:
        fail(f"the simulation did not finish, see {out / 'run.log'}")
    lines = response.read_text().splitlines()
    if len(lines) != cycles:
        fail(f"{response} has {len(lines)} samples, {cycles} expected")
    for number, line in enumerate(lines, 1):
        if not re.fullmatch(rf"[01xzXZ]{{{width}}}", line):
            fail(f"{response}:{number}: cannot parse {line!r}")
    return lines


def as_integer(bits):
    value = 0
    for position, bit in enumerate(bits):
        value |= bit << position
    return value


def matches(out_value, out_known, in_value, cycles, delay, inverted):
    window = ((1 << cycles) - 1) & ~((1 << delay) - 1)
    expected = (in_value << delay) ^ (window if inverted else 0)
    return out_known & window == window and (out_value ^ expected) & window == 0


def judge(chains, streams, samples, cycles):
    width = len(streams)
    inputs = [as_integer(stream) for stream in streams]
    outputs = []
    for chain in range(width):
        column = [line[width - 1 - chain].lower() for line in samples]
        value = as_integer([bit == "1" for bit in column])
        known = as_integer([bit in "01" for bit in column])
        outputs.append((value, known))
    delays = range(cycles - PATTERN + 1)

    failures = {}
    rows = []
    for chain in range(width):
        count = chains[chain]["count"]
        inverted = count % 2 == 1
        value, known = outputs[chain]
        if matches(value, known, inputs[chain], cycles, count, inverted):
            rows.append((chain, chains[chain]["clock"], count, str(count), "inverted" if inverted else "true", "pass"))
            continue

        found = [(delay, flipped) for delay in delays for flipped in (False, True)
                 if matches(value, known, inputs[chain], cycles, delay, flipped)]
        reasons = []
        if found:
            delay, flipped = found[0]
            measured = str(delay)
            polarity = "inverted" if flipped else "true"
            if delay != count:
                reasons.append(f"measured length {delay}, the chain listing gives {count} flops")
            if flipped != inverted:
                reasons.append(f"scan_out is {polarity}, {count} flops give {'inverted' if inverted else 'true'}")
        else:
            measured = "none"
            polarity = "-"
            window = ((1 << cycles) - 1) & ~((1 << count) - 1)
            unknown = bin(window & ~known).count("1")
            expected = (inputs[chain] << count) ^ (window if inverted else 0)
            wrong = bin((value ^ expected) & known & window).count("1")
            reasons.append(f"no delay up to {delays[-1]} shifts returns scan_in[{chain}], and of the "
                           f"{cycles - count} samples after {count} shifts {unknown} are unknown and {wrong} differ")
            for other in range(width):
                if other == chain:
                    continue
                crossed = [(delay, flipped) for delay in delays for flipped in (False, True)
                           if matches(value, known, inputs[other], cycles, delay, flipped)]
                if crossed:
                    reasons.append(f"scan_out[{chain}] carries scan_in[{other}] after {crossed[0][0]} shifts")
        failures[chain] = reasons
        rows.append((chain, chains[chain]["clock"], count, measured, polarity, "FAIL"))

    print(f"{'chain':>5} {'clock':9} {'flops':>6} {'measured':>9} {'polarity':9} result")
    for chain, clock, count, measured, polarity, result in rows:
        print(f"{chain:5d} {clock:9} {count:6d} {measured:>9} {polarity:9} {result}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", default="build/scan")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each compile and run")
    parser.add_argument("--seed", type=int, default=1, help="verilator seed for the initial flop values")
    parser.add_argument("--swap", nargs=2, metavar="CHAIN:FLOP",
                        help="exchange the scan inputs of two flops, counted from 1 at scan_in, and expect "
                             "exactly their chains to fail")
    arguments = parser.parse_args()

    tools = ["iverilog", "vvp"] if arguments.simulator == "icarus" else ["verilator"]
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    netlist = (ROOT / arguments.netlist).resolve()
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    text = netlist.read_text()
    chains = read_chains(ROOT / arguments.chains)
    width = scan_width(text)
    if sorted(chains) != list(range(width)):
        fail(f"the chain listing has chains {sorted(chains)}, the netlist has {width} scan ports")
    instances = {name.lstrip("\\"): cell for cell, name in INSTANCE.findall(text)}
    listed = {}
    for index, chain in sorted(chains.items()):
        absent = [name for name in chain["flops"] if name not in instances]
        if absent:
            fail(f"chain {index}: {len(absent)} listed flops are not in the netlist, first {absent[0]}")
        for name in chain["flops"]:
            if name in listed:
                fail(f"flop {name} is listed in chains {listed[name]} and {index}")
            listed[name] = index
    unlisted = sorted(name for name, cell in instances.items() if cell.startswith("SDF") and name not in listed)
    if unlisted:
        fail(f"{len(unlisted)} scan flops of the netlist are on no chain, first {unlisted[0]}")

    expected_failures = None
    if arguments.swap:
        picked = []
        for place in arguments.swap:
            match = re.fullmatch(r"(\d+):(\d+)", place)
            if match is None or int(match.group(1)) not in chains:
                fail(f"--swap {place} names no chain")
            chain, position = int(match.group(1)), int(match.group(2))
            if not 1 <= position <= chains[chain]["count"]:
                fail(f"--swap {place}: chain {chain} has {chains[chain]['count']} flops")
            picked.append((chain, chains[chain]["flops"][position - 1]))
        expected_failures = {chain for chain, _ in picked}
        netlist = out / "netlist_swapped.v"
        netlist.write_text(swap_scan_inputs(text, picked[0][1], picked[1][1]))
        print(f"scan inputs of {picked[0][1]} and {picked[1][1]} exchanged in {netlist}")

    cycles = max(chain["count"] for chain in chains.values()) + MARGIN + PATTERN
    if cycles > MAXIMUM_CYCLES:
        fail(f"{cycles} shifts exceed the bench's {MAXIMUM_CYCLES}")
    streams = patterns(width, cycles)
    with open(out / "stimulus.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(width))) + "\n")

    samples = simulate(arguments.simulator, netlist, out, width, cycles, arguments.timeout, arguments.seed)
    failures = judge(chains, streams, samples, cycles)

    if failures:
        for chain, reasons in sorted(failures.items()):
            for reason in reasons:
                print(f"chain {chain}: {reason}")
        print(f"SCAN FAIL: {len(failures)} of {width} chains, {cycles} shifts in {arguments.simulator}")
    else:
        print(f"SCAN PASS: {width} chains, {sum(chain['count'] for chain in chains.values())} flops, "
              f"{cycles} shifts in {arguments.simulator}")

    if expected_failures is None:
        sys.exit(1 if failures else 0)
    if set(failures) == expected_failures:
        print(f"FAULT DETECTED: chains {sorted(expected_failures)} fail and no other")
        sys.exit(0)
    print(f"FAULT MISSED: chains {sorted(failures)} fail, {sorted(expected_failures)} expected")
    sys.exit(1)


if __name__ == "__main__":
    main()
