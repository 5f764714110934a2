"""Reads every hand-off view of lto back in a fresh tool session and judges what was read."""

import argparse
import filecmp
import math
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

CORNERS = {"SS": 0.63, "FF": 0.77}
CLOCKS = ["core_clk", "ring_clk", "rpt_clk"]
STATIC = ["scan_clk", "scan_mode", "scan_en"]
RESETS = ["core_rst_n", "rpt_rst_n", "ring_rst_n"]
# Each reset pin reaches the first stage of its own synchronizer and, through
# the synchronizer's asynchronous output, the block requests of the crossings
# that its domain takes part in (specification, Resets), so the models give
# it a setup arc from each of these clocks. rpt_rst_n also gates rpt_ready,
# the one arc from a port that is not a clock.
RESET_CLOCKS = {
    "core_rst_n": ["core_clk", "ring_clk", "rpt_clk"],
    "ring_rst_n": ["core_clk", "ring_clk"],
    "rpt_rst_n": ["core_clk", "rpt_clk"],
}
THROUGH = {("rpt_rst_n", "rpt_ready"): "combinational"}
# the func constraints give the reset pins a virtual clock for their arrival
FUNC_SDC_CLOCKS = sorted(CLOCKS + ["reset_pins"])
SHIFT_FREE = CLOCKS + STATIC + RESETS
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOLERANCE_UM = 0.0005
LATENCY_TOLERANCE_PS = 0.5
READ_TIMEOUT_S = 3600

# edge and layer of each port group
EDGES = [
    (r"tap_coef\[\d+\]|tap_update\[\d+\]|core_clk|core_rst_n", "south", "M5"),
    (r"rpt_.*", "west", "M4"),
    (r"ring_.*", "east", "M4"),
    (r"scan_.*", "north", "M5"),
]

VIEWS = {
    "lto.lef": "read_lef after the kit's technology LEF in a fresh OpenROAD: macro size against the die, "
               "pins against the ports of lto.v with their layers, edges and lane slots, supply pins, obstructions",
    "lto.v": "read_verilog and link_design with the SS libraries: ports, instances, no physical-only cell",
    "lto_lvs.v": "read_verilog and link_design with the SS libraries: ports and supply ports, "
                 "every instance of the database with the physical-only cells",
    "lto_SS.lib": "read_liberty in a fresh OpenROAD: pins against the ports of lto.v, timing arcs by role and port, "
                  "supply pins, clock tree arcs against clock_latency_SS.tsv",
    "lto_FF.lib": "read_liberty in a fresh OpenROAD: pins against the ports of lto.v, timing arcs by role and port, "
                  "supply pins, clock tree arcs against clock_latency_FF.tsv",
    "clock_latency_SS.tsv": "parsed, and compared with the clock tree arcs of lto_SS.lib",
    "clock_latency_FF.tsv": "parsed, and compared with the clock tree arcs of lto_FF.lib",
    "lto.spef": "read_spef on lto.v: every driver that has a load is annotated",
    "lto_func.sdc": "read_sdc on lto.v without a warning; input and output delays on every timed port",
    "lto_shift.sdc": "read_sdc on lto_lvs.v without a warning; input and output delays on every timed port",
    "lto.gds": "opened with KLayout's Python module: one top cell lto, its bounding box against the die, "
               "the SRAMs as empty cells",
    "constraints/lto_func.sdc": "compared byte for byte with constraints/lto_func.sdc",
    "constraints/lto_shift.sdc": "compared byte for byte with constraints/lto_shift.sdc",
}


class Unreadable(Exception):
    pass


def read_table(path, columns):
    if not path.is_file():
        raise Unreadable(f"{path.name} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise Unreadable(f"{path.name}: header is not {' '.join(columns)}")
    rows = []
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns) or not all(fields):
            raise Unreadable(f"{path.name}:{index}: cannot parse '{line}'")
        rows.append(dict(zip(columns, fields)))
    return rows


def read_settings(path, keys):
    if not path.is_file():
        raise Unreadable(f"{path.name} is missing")
    settings = {}
    for index, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] not in keys or fields[0] in settings:
            raise Unreadable(f"{path.name}:{index}: cannot parse '{line}'")
        settings[fields[0]] = fields[1]
    missing = [key for key in keys if key not in settings]
    if missing:
        raise Unreadable(f"{path.name}: no {', '.join(missing)}")
    return settings


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{text}' is not finite")
    return value


def numbers(text, count, where):
    values = [number(value, where) for value in text.split()]
    if len(values) != count:
        raise Unreadable(f"{where}: '{text}' does not hold {count} numbers")
    return values


def unread_inputs(configuration):
    names = []
    for entry in tomllib.loads(configuration.read_text()).get("allow", []):
        if entry.get("what") == "unread_input":
            names.extend(entry["names"])
    if not names:
        raise Unreadable(f"{configuration} lists no unread input")
    return set(names)


# reading

def run(command, log, environment=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=READ_TIMEOUT_S,
                                    env=environment)
        return str(result.returncode)
    except subprocess.TimeoutExpired:
        return "timeout"
    except OSError as problem:
        return f"not run ({problem.strerror})"


def parse_liberty(path, facts):
    text = path.read_text()
    rows = []
    match = re.search(r"^library\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)
    rows.append(("library", match.group(1) if match else "-"))
    match = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.M)
    rows.append(("nom_voltage", match.group(1) if match else "-"))
    pg_pins = re.findall(r"pg_pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*voltage_name\s*:\s*\w+\s*;\s*pg_type\s*:\s*(\w+)", text)
    rows.append(("pg_pins", ",".join(f"{name}:{kind}" for name, kind in sorted(pg_pins)) or "-"))
    for clock in CLOCKS:
        body = re.search(r"pin\(\"" + clock + r"\"\)\s*\{(.*?)\n    \}", text, re.S)
        for bound in ("min", "max"):
            arc = re.search(r"timing_type\s*:\s*" + bound + r"_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*"
                            r"values\(\"([-0-9.]+)\"\)", body.group(1)) if body else None
            rows.append((f"{clock}_{bound}_tree_rise_ps", arc.group(1) if arc else "-"))
    with open(facts, "w") as table:
        for key, value in rows:
            table.write(f"{key}\t{value}\n")


def parse_sdc(path, facts):
    delays = {}
    pattern = re.compile(r"^set_(input|output)_delay\s+\S+\s+.*?(-min|-max)?\s+-add_delay.*\[get_ports \{([^}]*)\}\]\s*$")
    for line in path.read_text().splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = pattern.match(line)
        if not match:
            raise Unreadable(f"{path.name}: cannot parse '{line}'")
        kind, bound, ports = match.groups()
        bounds = [bound[1:]] if bound else ["min", "max"]
        for port in ports.split():
            delays.setdefault(port, set()).update(f"{kind}_{value}" for value in bounds)
    with open(facts, "w") as table:
        table.write("port\tdelays\n")
        for port in sorted(delays):
            table.write(f"{port}\t{','.join(sorted(delays[port]))}\n")


def read_back(folder, repository):
    facts = folder / "check"
    work = folder / "work"
    facts.mkdir(exist_ok=True)
    work.mkdir(exist_ok=True)
    with open(facts / "views.tsv", "w") as table:
        table.write("view\tbytes\tsame_as_source\n")
        for view in VIEWS:
            path = folder / view
            if path.is_file():
                source = repository / view
                same = "-" if not view.startswith("constraints/") else \
                    "yes" if source.is_file() and filecmp.cmp(source, path, shallow=False) else "no"
                table.write(f"{view}\t{path.stat().st_size}\t{same}\n")

    openroad = ["openroad", "-no_splash", "-exit", "-threads", os.environ.get("THREADS", "2")]
    reads = [("abstract", {"READ_VIEW": "abstract"}), ("netlist", {"READ_VIEW": "netlist"}),
             ("lvs", {"READ_VIEW": "lvs"})]
    reads += [(f"liberty_{corner}", {"READ_VIEW": "liberty", "READ_CORNER": corner}) for corner in CORNERS]
    results = []
    for name, settings in reads:
        environment = dict(os.environ, HANDOFF_DIR=str(folder), **settings)
        results.append((name, run(openroad + ["checks/handoff_read.tcl"], work / f"read_{name}.log", environment)))
    python = os.environ.get("PYTHON_EXE", "python3")
    results.append(("gds", run([python, "checks/handoff_gds.py", str(folder)], work / "read_gds.log")))

    for corner in CORNERS:
        source = folder / f"clock_latency_{corner}.tsv"
        if source.is_file():
            shutil.copyfile(source, facts / f"clock_latency_{corner}.tsv")
        model = folder / f"lto_{corner}.lib"
        if model.is_file():
            parse_liberty(model, facts / f"liberty_{corner}.tsv")
    for mode in ("func", "shift"):
        constraints = folder / f"lto_{mode}.sdc"
        if constraints.is_file():
            try:
                parse_sdc(constraints, facts / f"sdc_{mode}_ports.tsv")
            except Unreadable as problem:
                results.append((f"sdc_{mode}", f"unparsed ({problem})"))
    with open(facts / "reads.tsv", "w") as table:
        table.write("read\texit\n")
        for name, status in results:
            table.write(f"{name}\t{status}\n")


# judging

class Judge:
    def __init__(self, facts, repository):
        self.facts = facts
        self.repository = repository
        self.results = {}

    def record(self, view, problems, summary):
        self.results[view] = (not problems, "; ".join(problems) if problems else summary)

    def view(self, view, check):
        try:
            problems, summary = check()
        except (Unreadable, ValueError, KeyError) as problem:
            problems, summary = [f"cannot be judged: {problem}"], ""
        self.record(view, problems, summary)

    def database(self):
        keys = ["database", "die_um", "instances", "physical_instances", "macros", "signal_ports", "m9_straps",
                "m8_obstructions", "physical_cells"]
        settings = read_settings(self.facts / "database.tsv", keys)
        die = numbers(settings["die_um"], 4, "database.tsv die_um")
        if die[0] != 0 or die[1] != 0:
            raise Unreadable("database.tsv: the die does not start at the origin")
        return {
            "name": settings["database"],
            "width": die[2],
            "height": die[3],
            "instances": int(number(settings["instances"], "database.tsv instances")),
            "physical": int(number(settings["physical_instances"], "database.tsv physical_instances")),
            "macros": int(number(settings["macros"], "database.tsv macros")),
            "signal_ports": int(number(settings["signal_ports"], "database.tsv signal_ports")),
            "m9_straps": [int(value) for value in numbers(settings["m9_straps"], 2, "database.tsv m9_straps")],
            "m8_obstructions": int(number(settings["m8_obstructions"], "database.tsv m8_obstructions")),
            "physical_cells": settings["physical_cells"].split(),
        }

    def read_exits(self):
        rows = read_table(self.facts / "reads.tsv", ["read", "exit"])
        return {row["read"]: row["exit"] for row in rows}

    def ports(self, view):
        rows = read_table(self.facts / f"{view}_ports.tsv", ["port", "direction"])
        return {row["port"]: row["direction"] for row in rows}

    def failed_read(self, name):
        status = self.exits.get(name)
        if status is None:
            return [f"read {name} was not run"]
        if status != "0":
            return [f"read {name} ended with {status}"]
        return []

    def judge(self):
        self.exits = self.read_exits()
        self.db = self.database()
        self.netlist_ports = self.ports("netlist")
        self.unread = unread_inputs(self.repository / "signoff" / "lto.toml")
        built = {row["view"]: row["command"] for row in read_table(self.facts / "built.tsv", ["view", "command"])}
        views = {row["view"]: row for row in read_table(self.facts / "views.tsv", ["view", "bytes", "same_as_source"])}
        self.built = built

        checks = {
            "lto.lef": self.abstract,
            "lto.v": self.netlist,
            "lto_lvs.v": self.lvs,
            "lto_SS.lib": lambda: self.liberty("SS"),
            "lto_FF.lib": lambda: self.liberty("FF"),
            "clock_latency_SS.tsv": lambda: self.latency("SS"),
            "clock_latency_FF.tsv": lambda: self.latency("FF"),
            "lto.spef": self.spef,
            "lto_func.sdc": lambda: self.sdc("func", "netlist"),
            "lto_shift.sdc": lambda: self.sdc("shift", "lvs"),
            "lto.gds": self.gds,
            "constraints/lto_func.sdc": lambda: self.copy("constraints/lto_func.sdc", views),
            "constraints/lto_shift.sdc": lambda: self.copy("constraints/lto_shift.sdc", views),
        }
        for view, check in checks.items():
            if view not in views or int(views[view]["bytes"]) == 0:
                self.record(view, ["missing or empty"], "")
            elif view not in built:
                self.record(view, ["no build command recorded"], "")
            else:
                self.view(view, check)
        return self.results

    def abstract(self):
        problems = self.failed_read("abstract")
        settings = read_settings(self.facts / "abstract.tsv", ["macro", "class", "size_um"])
        pins = read_table(self.facts / "abstract_pins.tsv",
                          ["pin", "direction", "use", "layers", "shapes", "xmin", "ymin", "xmax", "ymax"])
        obstructions = read_table(self.facts / "abstract_obstructions.tsv",
                                  ["layer", "rects", "xmin", "ymin", "xmax", "ymax"])
        width, height = self.db["width"], self.db["height"]
        if settings["macro"] != "lto" or settings["class"] != "BLOCK":
            problems.append(f"macro {settings['macro']} of class {settings['class']}, not lto of class BLOCK")
        size = numbers(settings["size_um"], 2, "abstract.tsv size_um")
        if abs(size[0] - width) > TOLERANCE_UM or abs(size[1] - height) > TOLERANCE_UM:
            problems.append(f"size {size[0]} x {size[1]} um, die {width} x {height} um")

        signals = {}
        for pin in pins:
            box = [number(pin[key], f"abstract_pins.tsv {pin['pin']}") for key in ("xmin", "ymin", "xmax", "ymax")]
            pin["box"] = box
            if pin["use"] in ("POWER", "GROUND"):
                continue
            signals[pin["pin"]] = pin
        directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirect"}
        missing = sorted(set(self.netlist_ports) - set(signals))
        extra = sorted(set(signals) - set(self.netlist_ports))
        if missing:
            problems.append(f"{len(missing)} ports of lto.v without a pin ({', '.join(missing[:4])})")
        if extra:
            problems.append(f"{len(extra)} pins that lto.v lacks ({', '.join(extra[:4])})")
        misplaced = []
        for name, pin in sorted(signals.items()):
            if name in self.netlist_ports and directions.get(pin["direction"]) != self.netlist_ports[name]:
                misplaced.append(f"{name} is {pin['direction']}")
            x0, y0, x1, y1 = pin["box"]
            touches = [edge for edge, touching in (("west", x0 <= TOLERANCE_UM), ("east", x1 >= width - TOLERANCE_UM),
                                                   ("south", y0 <= TOLERANCE_UM), ("north", y1 >= height - TOLERANCE_UM))
                       if touching]
            rule = next(((edge, layer) for pattern, edge, layer in EDGES if re.fullmatch(pattern, name)), None)
            if rule is None:
                misplaced.append(f"{name} has no edge in the plan")
                continue
            if touches != [rule[0]]:
                misplaced.append(f"{name} on {'/'.join(touches) or 'no edge'}, not {rule[0]}")
            if pin["layers"] != rule[1]:
                misplaced.append(f"{name} on {pin['layers']}, not {rule[1]}")
            lane = re.fullmatch(r"tap_coef\[(\d+)\]", name)
            lane = int(lane.group(1)) // 80 if lane else None
            strobe = re.fullmatch(r"tap_update\[(\d+)\]", name)
            lane = int(strobe.group(1)) if strobe else lane
            centre = (x0 + x1) / 2
            if lane is not None and not lane * width / 8 <= centre <= (lane + 1) * width / 8:
                misplaced.append(f"{name} at x {centre:.3f} um, outside the slot of lane {lane}")
            if name in ("core_clk", "core_rst_n") and not 3 * width / 8 <= centre <= 5 * width / 8:
                misplaced.append(f"{name} at x {centre:.3f} um, outside the slots of lanes 3 and 4")
        if misplaced:
            problems.append(f"{len(misplaced)} pins wrong ({'; '.join(misplaced[:4])})")

        supplies = {pin["pin"]: pin for pin in pins if pin["use"] in ("POWER", "GROUND")}
        for name, use, straps in (("VDD", "POWER", self.db["m9_straps"][0]), ("VSS", "GROUND", self.db["m9_straps"][1])):
            pin = supplies.get(name)
            if pin is None:
                problems.append(f"no supply pin {name}")
            elif pin["use"] != use or pin["layers"] != "M9" or int(pin["shapes"]) != straps:
                problems.append(f"{name} is {pin['use']} with {pin['shapes']} shapes on {pin['layers']}, "
                                f"not {use} with the {straps} M9 straps of the database")
        if set(supplies) - {"VDD", "VSS"}:
            problems.append(f"other supply pins {', '.join(sorted(set(supplies) - {'VDD', 'VSS'}))}")

        by_layer = {row["layer"]: row for row in obstructions}
        for layer in ROUTING_LAYERS:
            row = by_layer.get(layer)
            if row is None:
                problems.append(f"no obstruction on {layer}")
                continue
            box = [number(row[key], f"abstract_obstructions.tsv {layer}") for key in ("xmin", "ymin", "xmax", "ymax")]
            if box[0] > TOLERANCE_UM or box[1] > TOLERANCE_UM or box[2] < width - TOLERANCE_UM \
                    or box[3] < height - TOLERANCE_UM:
                problems.append(f"obstruction on {layer} does not cover the die")
        m8 = by_layer.get("M8")
        if m8 is None or int(m8["rects"]) != self.db["m8_obstructions"] or self.db["m8_obstructions"] == 0:
            problems.append(f"{m8['rects'] if m8 else 0} obstructions on M8, "
                            f"{self.db['m8_obstructions']} from the grid's shapes in the database")
        others = sorted(set(by_layer) - set(ROUTING_LAYERS) - {"M8"})
        if others:
            problems.append(f"obstructions on {', '.join(others)}")
        summary = (f"{len(signals)} signal pins, equal to the ports of lto.v, on their edges, layers and lane slots; "
                   f"VDD and VSS on M9 ({self.db['m9_straps'][0]} and {self.db['m9_straps'][1]} straps); "
                   f"obstructions on M1 to M7 over the die and {self.db['m8_obstructions']} on M8, none on M9; "
                   f"size {size[0]:.3f} x {size[1]:.3f} um")
        return problems, summary

    def netlist_facts(self, view):
        keys = ["netlist", "top", "instances", "physical_instances", "macros", "sdc", "clocks"]
        if view == "netlist":
            keys += ["spef_unannotated_drivers", "spef_unannotated_with_loads", "spef_partially_annotated_drivers"]
        return read_settings(self.facts / f"{view}.tsv", keys)

    def link_warnings(self, view, allowed):
        unexpected = []
        for row in read_table(self.facts / f"{view}_warnings.tsv", ["step", "message"]):
            if row["step"] in ("read_verilog", "link_design") and not any(rule(row["message"]) for rule in allowed):
                unexpected.append(row["message"])
        return [f"{len(unexpected)} warnings when linking ({unexpected[0][:120]})"] if unexpected else []

    def netlist(self):
        problems = self.failed_read("netlist")
        facts = self.netlist_facts("netlist")
        problems += self.link_warnings("netlist", [lambda text: "ORD-2056" in text])
        instances = int(number(facts["instances"], "netlist.tsv instances"))
        expected = self.db["instances"] - self.db["physical"]
        if facts["top"] != "lto":
            problems.append(f"top {facts['top']}")
        if len(self.netlist_ports) != self.db["signal_ports"]:
            problems.append(f"{len(self.netlist_ports)} ports, {self.db['signal_ports']} in the database")
        if instances != expected:
            problems.append(f"{instances} instances, {expected} in the database without physical-only cells")
        if facts["physical_instances"] != "0":
            problems.append(f"{facts['physical_instances']} physical-only instances")
        if int(facts["macros"]) != self.db["macros"]:
            problems.append(f"{facts['macros']} SRAMs, {self.db['macros']} in the database")
        return problems, (f"links as lto with {len(self.netlist_ports)} ports and {instances} instances "
                          f"({facts['macros']} SRAMs), no physical-only cell")

    def lvs(self):
        problems = self.failed_read("lvs")
        facts = self.netlist_facts("lvs")
        ports = self.ports("lvs")
        physical = [re.compile(pattern.replace("*", ".*")) for pattern in self.db["physical_cells"]]

        # physical-only cells have no Liberty, and the SRAMs' Liberty has no supply pins
        def physical_without_liberty(text):
            match = re.search(r"ORD-2011\] LEF master (\S+) has no liberty cell", text)
            return bool(match) and any(pattern.fullmatch(match.group(1)) for pattern in physical)

        def supply_unknown(text):
            return bool(re.search(r"STA-0201\].* port (VDD|VSS) not found", text))

        supply_warnings = [row for row in read_table(self.facts / "lvs_warnings.tsv", ["step", "message"])
                           if supply_unknown(row["message"])]
        problems += self.link_warnings("lvs", [lambda text: "ORD-2056" in text, physical_without_liberty,
                                               supply_unknown])
        if len(supply_warnings) != 2 * self.db["macros"]:
            problems.append(f"{len(supply_warnings)} supply pins unknown to Liberty, "
                            f"expected VDD and VSS of the {self.db['macros']} SRAMs")
        instances = int(number(facts["instances"], "lvs.tsv instances"))
        physical_count = int(number(facts["physical_instances"], "lvs.tsv physical_instances"))
        if facts["top"] != "lto":
            problems.append(f"top {facts['top']}")
        signal_ports = {name: direction for name, direction in ports.items() if name not in ("VDD", "VSS")}
        if signal_ports != self.netlist_ports:
            problems.append("ports differ from lto.v")
        if ports.get("VDD") is None or ports.get("VSS") is None:
            problems.append("no VDD or VSS port")
        if instances != self.db["instances"]:
            problems.append(f"{instances} instances, {self.db['instances']} in the database")
        if physical_count != self.db["physical"]:
            problems.append(f"{physical_count} physical-only instances, {self.db['physical']} in the database")
        return problems, (f"links as lto with the ports of lto.v, VDD and VSS, and {instances} instances, "
                          f"{physical_count} of them physical-only, as in the database")

    def liberty(self, corner):
        problems = self.failed_read(f"liberty_{corner}")
        keys = ["library", "nom_voltage", "pg_pins"] + [f"{clock}_{bound}_tree_rise_ps" for clock in CLOCKS
                                                        for bound in ("min", "max")]
        settings = read_settings(self.facts / f"liberty_{corner}.tsv", keys)
        pins = {row["pin"]: row["direction"]
                for row in read_table(self.facts / f"liberty_{corner}_pins.tsv", ["pin", "direction"])}
        arcs = read_table(self.facts / f"liberty_{corner}_arcs.tsv", ["from", "to", "role"])
        if settings["library"] != f"lto_{corner}":
            problems.append(f"library {settings['library']}")
        if settings["nom_voltage"] == "-" or abs(number(settings["nom_voltage"], "nom_voltage") - CORNERS[corner]) > 1e-6:
            problems.append(f"nominal voltage {settings['nom_voltage']} V, the kit's {corner} is {CORNERS[corner]} V")
        if settings["pg_pins"] != "VDD:primary_power,VSS:primary_ground":
            problems.append(f"supply pins {settings['pg_pins']}")
        if pins != self.netlist_ports:
            differ = sorted(set(pins.items()) ^ set(self.netlist_ports.items()))
            problems.append(f"pins differ from the ports of lto.v ({', '.join(name for name, _ in differ[:4])})")

        roles = {}
        for arc in arcs:
            roles.setdefault(arc["to"], []).append((arc["from"], arc["role"]))
            if arc["from"] not in CLOCKS + ["-"] and THROUGH.get((arc["from"], arc["to"])) != arc["role"]:
                problems.append(f"arc from {arc['from']} to {arc['to']}, not from a clock")
        inputs = {name for name, direction in self.netlist_ports.items() if direction == "input"}
        outputs = {name for name, direction in self.netlist_ports.items() if direction == "output"}
        timed = inputs - set(CLOCKS) - set(STATIC) - self.unread
        wrong = []
        for name in sorted(inputs | outputs):
            have = sorted(role for _, role in roles.get(name, []))
            if name in CLOCKS:
                want = ["max clock tree path", "min clock tree path"]
            elif name in outputs:
                want = sorted(["Reg Clk to Q"] + [role for (_, to), role in THROUGH.items() if to == name])
            elif name in timed:
                want = ["hold", "setup"]
            else:
                want = []
            if name in RESETS and name in timed:
                # a reset's arcs are judged with the clock that each comes from
                have = sorted(f"{role} from {origin}" for origin, role in roles.get(name, []))
                want = sorted(f"setup from {clock}" for clock in RESET_CLOCKS[name])
            if have != want:
                wrong.append(f"{name} has {', '.join(have) or 'no arc'}")
        if wrong:
            problems.append(f"{len(wrong)} ports with the wrong arcs ({'; '.join(wrong[:3])})")

        latency = {(row["clock"], row["derate"]): row for row in self.latency_rows(corner)}
        for clock in CLOCKS:
            row = latency.get((clock, "none"))
            if row is None:
                problems.append(f"no latency of {clock} without derate")
                continue
            for bound, column in (("min", "earliest_ps"), ("max", "latest_ps")):
                model = settings[f"{clock}_{bound}_tree_rise_ps"]
                if model == "-":
                    problems.append(f"no {bound} clock tree arc value on {clock}")
                    continue
                measured = number(row[column], f"clock_latency_{corner}.tsv")
                if abs(number(model, "clock tree arc") - measured) > LATENCY_TOLERANCE_PS:
                    problems.append(f"{bound} clock tree arc of {clock} {model} ps, measured {measured} ps")
        counts = {}
        for arc in arcs:
            counts[arc["role"]] = counts.get(arc["role"], 0) + 1
        core = latency.get(("core_clk", "none"))
        summary = (f"{len(pins)} pins equal to the ports of lto.v; {counts.get('Reg Clk to Q', 0)} clock-to-output, "
                   f"{counts.get('setup', 0)} setup and {counts.get('hold', 0)} hold arcs, as the ports and "
                   f"constraints call for; VDD and VSS as supply pins; core_clk tree arcs "
                   f"{self.ps(settings['core_clk_min_tree_rise_ps'])} to {self.ps(settings['core_clk_max_tree_rise_ps'])} ps, "
                   f"equal to the measured {core['earliest_ps'] if core else '-'} to {core['latest_ps'] if core else '-'} ps")
        return problems, summary

    @staticmethod
    def ps(text):
        return f"{float(text):.1f}" if text != "-" else text

    def latency_rows(self, corner):
        rows = read_table(self.facts / f"clock_latency_{corner}.tsv",
                          ["clock", "derate", "sinks", "earliest_ps", "latest_ps", "mean_latest_ps"])
        for row in rows:
            values = [number(row[key], f"clock_latency_{corner}.tsv {row['clock']}")
                      for key in ("sinks", "earliest_ps", "latest_ps", "mean_latest_ps")]
            if values[0] < 1 or not values[1] <= values[3] <= values[2]:
                raise Unreadable(f"clock_latency_{corner}.tsv: {row['clock']} figures out of order")
        return rows

    def latency(self, corner):
        rows = self.latency_rows(corner)
        keys = sorted((row["clock"], row["derate"]) for row in rows)
        want = sorted((clock, derate) for clock in CLOCKS for derate in ("none", "ocv"))
        problems = [] if keys == want else [f"rows {keys}, not each clock with and without derate"]
        self.latency_table = getattr(self, "latency_table", {})
        self.latency_table[corner] = rows
        return problems, "one row for each clock with and without the OCV derate"

    def spef(self):
        problems = self.failed_read("netlist")
        facts = self.netlist_facts("netlist")
        warnings = [row for row in read_table(self.facts / "netlist_warnings.tsv", ["step", "message"])
                    if row["step"] in ("read_spef", "report_parasitic_annotation")]
        if warnings:
            problems.append(f"{len(warnings)} warnings reading the SPEF ({warnings[0]['message'][:120]})")
        loaded = int(number(facts["spef_unannotated_with_loads"], "netlist.tsv"))
        partial = int(number(facts["spef_partially_annotated_drivers"], "netlist.tsv"))
        if loaded or partial:
            problems.append(f"{loaded} drivers with loads unannotated, {partial} partially annotated")
        return problems, (f"every driver with a load annotated; {facts['spef_unannotated_drivers']} drivers "
                          f"without a load have no parasitics")

    def sdc(self, mode, view):
        problems = self.failed_read(view)
        facts = self.netlist_facts(view)
        if facts["sdc"] != f"lto_{mode}.sdc":
            problems.append(f"{view} read {facts['sdc']}")
        warnings = [row for row in read_table(self.facts / f"{view}_warnings.tsv", ["step", "message"])
                    if row["step"] == "read_sdc"]
        if warnings:
            problems.append(f"{len(warnings)} warnings reading it ({warnings[0]['message'][:120]})")
        clocks = ",".join(FUNC_SDC_CLOCKS) if mode == "func" else "scan_clk"
        if facts["clocks"] != clocks:
            problems.append(f"clocks {facts['clocks']}, not {clocks}")
        delays = {row["port"]: set(row["delays"].split(","))
                  for row in read_table(self.facts / f"sdc_{mode}_ports.tsv", ["port", "delays"])}
        free = set(CLOCKS + STATIC) if mode == "func" else set(SHIFT_FREE)
        wrong = []
        for name, direction in sorted(self.netlist_ports.items()):
            kind = "input" if direction == "input" else "output"
            want = set() if name in free else {f"{kind}_min", f"{kind}_max"}
            if delays.get(name, set()) != want:
                wrong.append(f"{name} has {','.join(sorted(delays.get(name, set()))) or 'none'}")
        unknown = sorted(set(delays) - set(self.netlist_ports))
        if unknown:
            wrong.append(f"delays on ports that lto.v lacks ({', '.join(unknown[:3])})")
        if wrong:
            problems.append(f"{len(wrong)} ports with the wrong delays ({'; '.join(wrong[:3])})")
        timed = len([name for name in self.netlist_ports if name not in free])
        return problems, f"names resolve on {facts['netlist']}; {timed} ports with input or output delays, min and max"

    def gds(self):
        problems = self.failed_read("gds")
        keys = ["top_cells", "dbu_um", "cells", "bbox_um", "instances_fakeram7_64x256", "empty_fakeram7_64x256",
                "instances_fakeram7_256x32", "empty_fakeram7_256x32"]
        path = self.facts / "gds.tsv"
        settings = read_settings(path, keys) if path.is_file() else None
        if settings is None:
            raise Unreadable("gds.tsv is missing")
        if settings["top_cells"] != "lto":
            problems.append(f"top cells {settings['top_cells']}, not lto alone")
        box = numbers(settings["bbox_um"], 4, "gds.tsv bbox_um")
        if any(abs(value - want) > TOLERANCE_UM for value, want in zip(box, [0, 0, self.db["width"], self.db["height"]])):
            problems.append(f"bounding box {box}, die 0 0 {self.db['width']} {self.db['height']}")
        srams = int(settings["instances_fakeram7_64x256"]) + int(settings["instances_fakeram7_256x32"])
        if srams != self.db["macros"]:
            problems.append(f"{srams} SRAM instances, {self.db['macros']} in the database")
        if settings["empty_fakeram7_64x256"] != "yes" or settings["empty_fakeram7_256x32"] != "yes":
            problems.append("an SRAM cell is not the empty stand-in")
        return problems, (f"top cell lto, bounding box {box[2]:.3f} x {box[3]:.3f} um equal to the die, "
                          f"{srams} SRAMs as empty cells")

    def copy(self, view, views):
        if views[view]["same_as_source"] != "yes":
            return [f"differs from {view} of the checkout"], ""
        return [], f"identical to {view} of the checkout"


def write_manifest(folder, judge, database):
    lines = [f"Hand-off views of lto from {database}", ""]
    for view, description in VIEWS.items():
        passed, detail = judge.results[view]
        lines += [view, f"  built by   {judge.built.get(view, '-')}", f"  read back  {description}",
                  f"  result     {'pass' if passed else 'FAIL'}: {detail}", ""]
    lines.append("Clock latency from each clock pin in ps, without derate as the models carry it, "
                 "and with the 5% OCV derate")
    lines.append(f"{'corner':<7} {'clock':<9} {'derate':<7} {'sinks':>6} {'earliest':>9} {'latest':>8} {'mean':>8}")
    for corner in CORNERS:
        for row in getattr(judge, "latency_table", {}).get(corner, []):
            lines.append(f"{corner:<7} {row['clock']:<9} {row['derate']:<7} {row['sinks']:>6} "
                         f"{row['earliest_ps']:>9} {row['latest_ps']:>8} {row['mean_latest_ps']:>8}")
    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="hand-off folder, or with --judge-only a folder with check/")
    parser.add_argument("--judge-only", action="store_true", help="judge the facts under check/ without reading")
    arguments = parser.parse_args()
    repository = Path(__file__).resolve().parent.parent
    if not arguments.judge_only:
        read_back(arguments.folder, repository)
    judge = Judge(arguments.folder / "check", repository)
    try:
        results = judge.judge()
    except (Unreadable, ValueError, KeyError) as problem:
        print(f"FAIL  {problem}")
        print("HANDOFF FAIL")
        if not arguments.judge_only:
            (arguments.folder / "manifest.txt").write_text(f"The views could not be judged: {problem}\n")
        return 1
    for view, (passed, detail) in results.items():
        print(f"{'pass' if passed else 'FAIL'}  {view}: {detail}")
    if not arguments.judge_only:
        write_manifest(arguments.folder, judge, judge.db["name"])
    failed = [view for view, (passed, _) in results.items() if not passed]
    print()
    print("HANDOFF FAIL" if failed else "HANDOFF PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
