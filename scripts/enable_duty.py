#!/usr/bin/env python3
# Register enable and SRAM duty on the power workload

import argparse
import collections
import csv
import json
import os
import pathlib
import re
import resource
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

CELL_MODELS = ["sg13g2_udp.v", "sg13g2_stdcell.v"]

# Each clock port with the reset port that releases its registers
DOMAINS = {"core_clk": "core_rst_n", "fabric_clk": "fabric_rst_n"}

# The core is split into its own units; every other unit is a child of the top
SPLIT_UNITS = {"u_core"}

REGISTER_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
SRAM_FLAGS = ["select_a", "write_a", "read_a", "select_b", "write_b", "read_b", "select", "bist", "used"]

WORKLOAD = ["+verilator+seed+1", "+test=workload", "+period_ns=7.142"]


def say(message):
    print(f"duty: {message}", flush=True)


def fail(message):
    print(f"duty: FAIL {message}", flush=True)
    sys.exit(1)


def run(command, log, cwd=ROOT, env=None, limit_stack=False):
    # Give the timing coroutines the stack the sign-off run gives them
    def raise_stack():
        soft, hard = resource.getrlimit(resource.RLIMIT_STACK)
        size = 10**9 if hard == resource.RLIM_INFINITY else min(10**9, hard)
        resource.setrlimit(resource.RLIMIT_STACK, (size, hard))

    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        result = subprocess.run([str(part) for part in command], cwd=cwd, env=env, stdout=handle,
                                stderr=subprocess.STDOUT, preexec_fn=raise_stack if limit_stack else None)
    return result.returncode


def unit_of(path):
    instances = [part for part in path.split(".")[:-1] if part.startswith("u_")]
    if not instances:
        return "arlon_cov"
    if instances[0] in SPLIT_UNITS and len(instances) > 1:
        return ".".join(instances[:2])
    return instances[0]


def group_of(path, unit):
    rest = path[len(unit) + 1:] if path.startswith(unit + ".") else path
    return re.sub(r"\[\d+\]", "[*]", rest)


def wildcard(name):
    return re.sub(r"\[\d+\]", "[*]", name)


# Netlist views from the Yosys JSON

class Module:
    def __init__(self, data):
        self.cells = data["cells"]
        self.ports = data["ports"]
        self.names = collections.defaultdict(list)
        for name, net in data["netnames"].items():
            width = len(net["bits"])
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                index = offset + width - 1 - position if upto else offset + position
                self.names[bit].append((net.get("hide_name", 0), name, index, width))
        for entries in self.names.values():
            entries.sort(key=lambda entry: (entry[0], entry[1].count("."), len(entry[1]), entry[1]))

    def port_bits(self, name):
        if name not in self.ports:
            fail(f"port {name} is missing from the flattened design")
        return self.ports[name]["bits"]

    def keys(self, bit):
        """Public names of one bit, as name[index], or name alone for a one-bit wire."""
        return [name if width == 1 else f"{name}[{index}]"
                for hidden, name, index, width in self.names.get(bit, []) if not hidden]

    def verilog_bit(self, bit):
        if isinstance(bit, str):
            return {"0": "1'b0", "1": "1'b1"}.get(bit, "1'bx")
        if bit not in self.names:
            fail(f"net bit {bit} has no name to probe")
        hidden, name, index, width = self.names[bit][0]
        return f"\\{name} " if width == 1 else f"\\{name} [{index}]"

    def verilog(self, bits):
        parts = [self.verilog_bit(bit) for bit in reversed(bits)]
        return parts[0] if len(parts) == 1 else "{" + ", ".join(parts) + "}"


# Register list from the flattened RTL

def register_names(named):
    """Map each public Q bit name to the register that drives it and its bit."""
    owners = {}
    for cell_name, cell in named.cells.items():
        if cell["type"] not in REGISTER_TYPES | {"$aldff", "$aldffe"}:
            continue
        bits = cell["connections"]["Q"]
        if cell_name.startswith("$driver$"):
            register = cell_name[len("$driver$"):]
        else:
            public = [name for hidden, name, index, width in named.names.get(bits[0], []) if not hidden]
            if not public:
                fail(f"register cell {cell_name} drives no public net")
            register = public[0]
        for position, bit in enumerate(bits):
            for key in named.keys(bit):
                owners.setdefault(key, (register, position))
            for hidden, name, index, width in named.names.get(bit, []):
                if not hidden:
                    owners.setdefault(("base", re.sub(r"(\[\d+\])+$", "", name)), set()).add(unit_of(register))
    return owners


def list_registers(flat, owners):
    clock_ports = {flat.port_bits(port)[0]: port for port in DOMAINS}
    gates = {}
    for name, cell in flat.cells.items():
        if cell["type"] == "sg13g2_slgcp_1":
            root = clock_ports.get(cell["connections"]["CLK"][0])
            if root is None:
                fail(f"clock gate {name} is not clocked from a clock port")
            gates[cell["connections"]["GCLK"][0]] = (name, root, cell)

    registers = []
    for name, cell in sorted(flat.cells.items()):
        kind = cell["type"]
        if kind not in REGISTER_TYPES and re.fullmatch(r"\$_?(.*dff.*|.*DFF.*|.*dlatch.*|.*DLATCH.*|sr|ff|SR_.*)", kind):
            fail(f"register cell {name} has type {kind}, which the count does not handle")
        if kind not in REGISTER_TYPES:
            continue
        connections = cell["connections"]
        parameters = cell["parameters"]
        if int(parameters.get("CLK_POLARITY", "1"), 2) != 1:
            fail(f"register cell {name} is clocked on the falling edge")
        clock_bit = connections["CLK"][0]
        if clock_bit in clock_ports:
            root, gate = clock_ports[clock_bit], None
        elif clock_bit in gates:
            gate, root, _ = gates[clock_bit]
        else:
            fail(f"register cell {name} has a clock that is neither a port nor a clock gate")
        if "EN" in connections:
            enable = flat.verilog(connections["EN"])
            if int(parameters.get("EN_POLARITY", "1"), 2) != 1:
                enable = f"~{enable}"
        else:
            enable = "1'b1"

        # Split the cell where its bits belong to different RTL registers
        runs = []
        for position, bit in enumerate(connections["Q"]):
            owner = None
            for key in flat.keys(bit):
                if key in owners:
                    owner = owners[key][0]
                    break
            if owner is None:
                fail(f"register cell {name} bit {position} has no RTL register name")
            if runs and runs[-1][0] == owner:
                runs[-1][1].append(bit)
            else:
                runs.append((owner, [bit]))
        for owner, bits in runs:
            unit = unit_of(owner)
            registers.append({
                "id": f"r{len(registers)}", "cell": name, "type": kind, "register": owner, "unit": unit,
                "group": group_of(owner, unit), "width": len(bits), "root": root, "gate": gate,
                "clock": flat.verilog([clock_bit]), "enable": enable, "value": flat.verilog(bits),
            })
    return registers, gates


def list_srams(flat):
    srams = []
    for name, cell in sorted(flat.cells.items()):
        if not cell["type"].startswith("RM_IHPSG13"):
            continue
        pins = cell["connections"]

        def pin(port, signal):
            if f"{port}_{signal}" not in pins:
                return "1'b0"
            return flat.verilog(pins[f"{port}_{signal}"])

        flags = {}
        ports = [port for port in ("A", "B") if f"{port}_CLK" in pins]
        for port in ("A", "B"):
            if port not in ports:
                for signal in ("select", "write", "read"):
                    flags[f"{signal}_{port.lower()}"] = "1'b0"
                continue
            bist = pin(port, "BIST_EN")
            select = f"({bist} ? {pin(port, 'BIST_MEN')} : {pin(port, 'MEN')})"
            write = f"({bist} ? {pin(port, 'BIST_WEN')} : {pin(port, 'WEN')})"
            read = f"({bist} ? {pin(port, 'BIST_REN')} : {pin(port, 'REN')})"
            flags[f"select_{port.lower()}"] = select
            flags[f"write_{port.lower()}"] = f"({select} & {write})"
            flags[f"read_{port.lower()}"] = f"({select} & ~{write} & {read})"
        flags["select"] = " | ".join(f"{flags[f'select_{port.lower()}']}" for port in ports)
        flags["bist"] = " | ".join(pin(port, "BIST_EN") for port in ports)
        clock_bits = {pins[f"{port}_CLK"][0] for port in ports}
        if len(clock_bits) != 1 or next(iter(clock_bits)) != flat.port_bits("core_clk")[0]:
            fail(f"SRAM {name} is not clocked by core_clk alone")
        srams.append({"id": f"m{len(srams)}", "cell": name, "macro": cell["type"], "unit": unit_of(name),
                      "ports": "".join(ports), "flags": flags, "clock": flat.verilog(pins[f"{ports[0]}_CLK"])})
    return srams


def consumer_flags(flat, srams, netnames):
    """Cycles in which a read word leaves the wrapper's read register into the datapath."""

    def wire(name):
        if name not in netnames:
            fail(f"net {name} is missing from the flattened design")
        return netnames[name]["bits"]

    window_valid = wire("u_core.u_crossbar.window_valid")
    lane_select = wire("u_core.u_crossbar.lane_select")
    capture_lower = wire("u_core.u_partial_store.capture_lower")
    capture_upper = wire("u_core.u_partial_store.capture_upper")
    upper_banks = -(-len(wire("u_core.u_partial_store.preload_upper")) // 64)
    lanes = len(lane_select) // 4
    for sram in srams:
        queue = re.fullmatch(r"u_core\.u_queue_bank(\d)\.u_macro", sram["cell"])
        partial = re.fullmatch(r"u_core\.u_partial_bank(\d)\.u_macro", sram["cell"])
        if queue:
            bank = int(queue.group(1))
            selects = " | ".join(flat.verilog([lane_select[lane * 4 + bank]]) for lane in range(lanes))
            sram["flags"]["used"] = f"({flat.verilog(window_valid)} & ({selects}))"
            sram["consumer"] = "crossbar takes a valid window lane from the bank"
        elif partial:
            bank = int(partial.group(1))
            used = flat.verilog(capture_lower)
            if bank < upper_banks:
                used = f"{used} | {flat.verilog(capture_upper)}"
            sram["flags"]["used"] = f"({used})"
            sram["consumer"] = "preload register captures the bank's word"
        else:
            fail(f"SRAM {sram['cell']} has no known consumer of its read data")


def probe_text(flat, registers, gates, srams):
    lines = ["", "  // Duty probes"]

    def live(root):
        return flat.verilog(flat.port_bits(DOMAINS[root]))

    for root in DOMAINS:
        clock = flat.verilog(flat.port_bits(root))
        lines.append(f'  duty_probe #(.NAME("clock.{root}"), .WIDTH(1)) duty_clock_{root} '
                     f"(.clk({clock}), .live({live(root)}), .load(1'b1), .value(1'b0));")
    for index, (bit, (name, root, cell)) in enumerate(sorted(gates.items(), key=lambda item: item[1][0])):
        clock = flat.verilog(flat.port_bits(root))
        enable = f"{flat.verilog(cell['connections']['GATE'])} | {flat.verilog(cell['connections']['SCE'])}"
        lines.append(f'  duty_probe #(.NAME("gate.{name}"), .WIDTH(1)) duty_gate_{index} '
                     f"(.clk({clock}), .live({live(root)}), .load({enable}), .value({flat.verilog([bit])}));")
    for register in registers:
        lines.append(f'  duty_probe #(.NAME("{register["id"]}"), .WIDTH({register["width"]})) '
                     f'duty_{register["id"]} (.clk({register["clock"]}), .live({live(register["root"])}), '
                     f'.load({register["enable"]}), .value({register["value"]}));')
    for sram in srams:
        flags = ", ".join(f"{sram['flags'][flag]}" for flag in reversed(SRAM_FLAGS))
        lines.append(f'  duty_flags #(.NAME("{sram["id"]}"), .COUNT({len(SRAM_FLAGS)})) duty_{sram["id"]} '
                     f'(.clk({sram["clock"]}), .live({live("core_clk")}), .flags({{{flags}}}));')
    return "\n".join(lines) + "\n"


def instrument(source, target, text):
    verilog = source.read_text()
    match = re.search(r"^module \\?arlon_cov\b.*?^endmodule", verilog, re.M | re.S)
    if not match:
        fail(f"module arlon_cov not found in {source}")
    end = match.end() - len("endmodule")
    target.write_text(verilog[:end] + text + verilog[end:])


# Simulation

def simulate(build, design):
    obj = build / "obj"
    kit_models = [KIT / "sg13g2_sram" / "verilog" / name for name in SRAM_MODELS] + \
        [KIT / "sg13g2_stdcell" / "verilog" / name for name in CELL_MODELS]
    for model in kit_models:
        if not model.exists():
            fail(f"kit model {model} is missing")
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "--Mdir", obj, "--cc", "--main", "--exe", "--prefix", "Vbench",
               "--top-module", "arlon_cov_tb", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", "4", "--output-split-cfuncs", "1000", "-j", "4", "-I" + str(ROOT / "tb"),
               *kit_models, ROOT / "scripts" / "enable_duty_probe.sv", design, ROOT / "tb" / "arlon_cov_tb.sv"]
    start = time.time()
    say("verilating the flattened RTL with the probes and the bench")
    if run(command, build / "verilate.log") != 0:
        fail(f"Verilator failed, see {build / 'verilate.log'}")
    make = ["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", "4", "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    if run(make, build / "compile.log") != 0:
        fail(f"the C++ build failed, see {build / 'compile.log'}")
    say(f"built in {time.time() - start:.0f} s")

    start = time.time()
    say("running +test=workload")
    code = run([obj / "bench", *WORKLOAD], build / "workload.log", limit_stack=True)
    seconds = time.time() - start
    log = (build / "workload.log").read_text()
    if code != 0:
        fail(f"the workload simulation exited with {code}, see {build / 'workload.log'}")
    if "BENCH FAIL" in log or not re.search(r"^BENCH PASS$", log, re.M):
        fail(f"the bench did not report a pass, see {build / 'workload.log'}")
    say(f"workload passed in {seconds:.0f} s of simulation")
    return log, seconds


def parse_counts(log):
    probes, flags = {}, {}
    for line in log.splitlines():
        fields = line.split()
        if fields[:2] == ["DUTY", "probe"] and len(fields) == 7:
            probes[fields[2]] = [int(field) for field in fields[3:]]
        elif fields[:2] == ["DUTY", "flags"] and len(fields) == 4 + len(SRAM_FLAGS):
            flags[fields[2]] = [int(field) for field in fields[3:]]
        elif fields[:1] == ["DUTY"]:
            fail(f"unparsed probe line: {line}")
    return probes, flags


def check_counts(registers, gates, srams, probes, flags):
    expected = [item["id"] for item in registers] + [f"clock.{root}" for root in DOMAINS] + \
        [f"gate.{name}" for name, root, cell in gates.values()]
    lost = [key for key in expected if key not in probes] + [item["id"] for item in srams if item["id"] not in flags]
    if lost:
        fail(f"{len(lost)} listed registers, gates or SRAMs have no count in the run, such as {lost[:3]}")
    cycles = {root: probes[f"clock.{root}"][0] for root in DOMAINS}
    for root, count in cycles.items():
        if count == 0:
            fail(f"no {root} cycle counted after reset")
    return cycles


# Tables

def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    numeric = [all(re.fullmatch(r"-?[\d.]+", str(row[index])) for row in rows) and rows
               for index in range(len(headers))]
    lines = []
    for row in [headers, ["-" * width for width in widths], *rows]:
        cells = [str(item).rjust(width) if numeric[index] and row is not headers else str(item).ljust(width)
                 for index, (item, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def register_rows(registers, probes, cycles):
    groups = collections.OrderedDict()
    for register in sorted(registers, key=lambda item: (item["unit"], item["group"])):
        groups.setdefault((register["unit"], register["group"]), []).append(register)
    rows = []
    for (unit, group), members in groups.items():
        bits = sum(member["width"] for member in members)
        roots = sorted({member["root"] for member in members})
        gates = sorted({wildcard(member["gate"][:-len(".u_gate")]) if member["gate"] else "" for member in members})
        if gates == [""]:
            gated = "no"
        elif "" in gates:
            gated = "partly, " + " ".join(gate for gate in gates if gate)
        else:
            gated = "yes, " + " ".join(gates)
        loads = changes = toggles = 0.0
        for member in members:
            edges, member_loads, member_changes, member_toggles = probes[member["id"]]
            whole = cycles[member["root"]]
            loads += member["width"] * member_loads / whole
            changes += member["width"] * member_changes / whole
            toggles += member_toggles / whole
        rows.append({"unit": unit, "group": group, "bits": bits, "clock": "/".join(roots), "gated": gated,
                     "enable": 100.0 * loads / bits, "change": 100.0 * changes / bits,
                     "toggle": 100.0 * toggles / bits, "cells": len(members)})
    return rows


def sram_rows(srams, flags):
    rows = []
    for sram in srams:
        counts = flags[sram["id"]]
        edges, hits = counts[0], dict(zip(SRAM_FLAGS, counts[1:]))
        rows.append({"sram": sram["cell"], "macro": sram["macro"], "cycles": edges,
                     **{flag: percent(hits[flag], edges) for flag in SRAM_FLAGS},
                     "write": percent(hits["write_a"] + hits["write_b"], edges),
                     "read": percent(hits["read_a"] + hits["read_b"], edges),
                     "reads": hits["read_a"] + hits["read_b"], "consumed": hits["used"],
                     "consumer": sram["consumer"]})
    return rows


# Power by unit from the released netlist

def liberty_cells(path):
    cells, current = {}, None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if found:
            current = found.group(1)
            cells[current] = set()
        elif current and re.match(r"\s*(ff|latch)\s*\(", line):
            cells[current].add("register")
        elif current and "clock_gating_integrated_cell" in line:
            cells[current].add("gate")
    return cells


def power_split(build, release, owners):
    netlist = Module(json.loads((build / "netlist.json").read_text())["modules"]["arlon_cov"])
    library = liberty_cells(KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib")
    tsv = release / "signoff" / "arlon_cov" / "power" / "instances.tsv"
    power = {}
    with open(tsv) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected columns in {tsv}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{tsv} line {number} does not parse")
            power[fields[0]] = (fields[1], float(fields[5]))

    # Drivers and loads of every net bit
    drivers, loads = {}, collections.defaultdict(list)
    for name, cell in netlist.cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions.get(pin) == "output":
                    drivers[bit] = (name, pin)
                else:
                    loads[bit].append((name, pin))

    def kind(name):
        cell_type = netlist.cells[name]["type"]
        if cell_type.startswith("RM_IHPSG13"):
            return "sram"
        tags = library.get(cell_type)
        if tags is None:
            fail(f"cell type {cell_type} of {name} is not in the kit library")
        if "gate" in tags or cell_type.startswith("sg13g2_slgcp") or cell_type.startswith("sg13g2_lgcp"):
            return "gate"
        return "register" if "register" in tags else "logic"

    kinds = {name: kind(name) for name in netlist.cells}

    def output_bits(name):
        cell = netlist.cells[name]
        return [bit for pin, bits in cell["connections"].items()
                if cell["port_directions"].get(pin) == "output" for bit in bits if not isinstance(bit, str)]

    def input_bits(name):
        cell = netlist.cells[name]
        return [bit for pin, bits in cell["connections"].items()
                if cell["port_directions"].get(pin) == "input" for bit in bits if not isinstance(bit, str)]

    # Clock network: buffers and gates reached from the clock ports before any register or macro pin
    clock_of = {}
    for root in DOMAINS:
        frontier = list(netlist.port_bits(root))
        while frontier:
            bit = frontier.pop()
            for name, pin in loads.get(bit, []):
                if name in clock_of or kinds[name] in ("register", "sram"):
                    continue
                if kinds[name] == "gate" and pin != "CLK":
                    continue
                if kinds[name] == "logic" and len(input_bits(name)) != 1:
                    fail(f"clock {root} reaches logic cell {name}, which the split does not handle")
                clock_of[name] = root
                frontier.extend(output_bits(name))

    # Units of the registers from their RTL names
    unit = {}
    unnamed = []
    packed = 0
    for name, cell_kind in kinds.items():
        if cell_kind == "register":
            key = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
            base = ("base", re.sub(r"(\[\d+\])+$", "", key))

            # Fall back on the wire name alone where synthesis packed an array's words differently
            if key in owners:
                unit[name] = unit_of(owners[key][0])
            elif len(owners.get(base, ())) == 1:
                unit[name] = next(iter(owners[base]))
                packed += 1
            else:
                unit[name] = unit_of(key)
                unnamed.append(name)
        elif cell_kind in ("sram", "gate"):
            unit[name] = unit_of(name)
    # A flop named after a net that synthesis found equal to a register takes the unit of that net's scope
    for name in unnamed:
        say(f"netlist register {name} has no RTL register of its name, so it goes to {unit[name]}")

    # Logic: the units of the endpoints its fan-out reaches first, else of the sources that feed it first
    def endpoints(start, forward):
        seen, frontier = set(), list(start)
        while frontier:
            reached = collections.Counter()
            following = []
            for bit in frontier:
                if forward:
                    ends = loads.get(bit, [])
                else:
                    ends = [drivers[bit]] if bit in drivers else []
                for name, pin in ends:
                    if name in clock_of:
                        continue
                    if kinds[name] == "logic":
                        if name not in seen:
                            seen.add(name)
                            following.extend(output_bits(name) if forward else input_bits(name))
                    elif not (forward and kinds[name] == "register" and pin == "CLK"):
                        reached[unit[name]] += 1
            if reached:
                return reached
            frontier = following
        return {}

    share = {}
    rules = collections.Counter()
    rules["register by wire name"] = packed
    rules["register by net scope"] = len(unnamed)
    rules["register by wire and bit"] = sum(1 for name in unit if kinds[name] == "register") - packed - len(unnamed)
    for name, cell_kind in kinds.items():
        if cell_kind != "logic" or name in clock_of:
            continue
        units = endpoints(output_bits(name), True)
        rule = "fan-out"
        if not units:
            units = endpoints(input_bits(name), False)
            rule = "fan-in"
        if not units:
            units = {"ports only": 1}
            rule = "ports only"
        rules[rule] += 1
        whole = sum(units.values())
        share[name] = {key: count / whole for key, count in units.items()}

    # Sum the sign-off power of each instance
    columns = ["sequential", "combinational", "SRAM", "clock network"]
    totals = collections.defaultdict(lambda: dict.fromkeys(columns, 0.0))
    missing = [name for name in netlist.cells if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no sign-off power, such as {missing[:3]}")
    for name, (cell_type, watts) in power.items():
        if name not in netlist.cells:
            if watts != 0.0 and not cell_type.startswith("sg13g2_fill"):
                fail(f"instance {name} ({cell_type}) has power but is not in the netlist")
            totals["physical cells"]["combinational"] += watts
            continue
        if name in clock_of:
            totals[f"clock network ({clock_of[name]})"]["clock network"] += watts
        elif kinds[name] == "gate":
            fail(f"clock gate {name} is not on a clock path")
        elif kinds[name] == "register":
            totals[unit[name]]["sequential"] += watts
        elif kinds[name] == "sram":
            totals[unit[name]]["SRAM"] += watts
        else:
            for key, fraction in share[name].items():
                totals[key]["combinational"] += watts * fraction
    return totals, columns, rules, len(clock_of)


def main():
    parser = argparse.ArgumentParser(description="Register enable and SRAM duty on the power workload")
    parser.add_argument("build", type=pathlib.Path, help="folder for the views, the simulation and the tables")
    parser.add_argument("--release", required=True, type=pathlib.Path,
                        help="build folder that holds arlon_cov/final and a sign-off run's signoff/arlon_cov")
    arguments = parser.parse_args()
    build = arguments.build.resolve()
    release = arguments.release
    build.mkdir(parents=True, exist_ok=True)
    began = time.time()

    netlist_file = release / "arlon_cov" / "final" / "arlon_cov.v"
    report_file = release / "signoff" / "arlon_cov" / "report.json"
    for path in (netlist_file, report_file, release / "signoff" / "arlon_cov" / "power" / "instances.tsv"):
        if not path.exists():
            fail(f"{path} is missing")

    # Elaborate the RTL and read the released netlist
    design = json.loads((ROOT / "design.json").read_text())
    environment = dict(os.environ, DUTY_DIR=str(build), RTL_FILES=" ".join(design["files"]),
                       DUTY_NETLIST=str(netlist_file), PDK_ROOT=str(KIT.parent.parent))
    say("flattening the RTL and reading the released netlist in Yosys")
    if run(["yosys", "-q", "-c", ROOT / "scripts" / "enable_duty.tcl"], build / "yosys.log", env=environment) != 0:
        fail(f"Yosys failed, see {build / 'yosys.log'}")

    # List the registers, gates and SRAMs
    named = Module(json.loads((build / "registers_named.json").read_text())["modules"]["arlon_cov"])
    flat_data = json.loads((build / "rtl_flat.json").read_text())["modules"]["arlon_cov"]
    flat = Module(flat_data)
    owners = register_names(named)
    registers, gates = list_registers(flat, owners)
    srams = list_srams(flat)
    consumer_flags(flat, srams, flat_data["netnames"])
    say(f"{len(registers)} register cells, {sum(item['width'] for item in registers)} bits, "
        f"{len(gates)} clock gates, {len(srams)} SRAMs")

    # Simulate the workload with a probe on every one
    instrument(build / "rtl_flat.v", build / "rtl_duty.v", probe_text(flat, registers, gates, srams))
    log, seconds = simulate(build, build / "rtl_duty.v")
    probes, flags = parse_counts(log)
    cycles = check_counts(registers, gates, srams, probes, flags)
    say("cycles after reset: " + ", ".join(f"{root} {count}" for root, count in cycles.items()))

    # Register groups
    rows = register_rows(registers, probes, cycles)
    gate_rows = []
    for bit, (name, root, cell) in sorted(gates.items(), key=lambda item: item[1][0]):
        edges, loads_count, changes, toggles = probes[f"gate.{name}"]
        gate_rows.append([name[:-len(".u_gate")], root, f"{percent(loads_count, edges):.2f}"])
    with open(build / "registers.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "group", "bits", "clock", "gated", "enable_pct", "change_pct", "toggle_pct",
                         "cells", "clock_cycles"])
        for row in rows:
            writer.writerow([row["unit"], row["group"], row["bits"], row["clock"], row["gated"],
                             f"{row['enable']:.3f}", f"{row['change']:.3f}", f"{row['toggle']:.3f}", row["cells"],
                             "/".join(str(cycles[root]) for root in row["clock"].split("/"))])
    register_table = table(
        ["unit", "register group", "bits", "clock", "gated", "enable %", "change %", "bit toggle %"],
        [[row["unit"], row["group"], row["bits"], row["clock"], row["gated"], f"{row['enable']:.2f}",
          f"{row['change']:.2f}", f"{row['toggle']:.2f}"] for row in rows])
    candidates = [row for row in rows if row["bits"] >= 16 and row["gated"] == "no" and row["enable"] < 50.0]
    candidate_table = table(
        ["unit", "register group", "bits", "clock", "enable %", "change %"],
        [[row["unit"], row["group"], row["bits"], row["clock"], f"{row['enable']:.2f}", f"{row['change']:.2f}"]
         for row in sorted(candidates, key=lambda item: -item["bits"])])

    # SRAMs
    memories = sram_rows(srams, flags)
    with open(build / "srams.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["sram", "macro", "cycles", "select_pct", "select_a_pct", "select_b_pct", "write_pct",
                         "read_pct", "read_used_pct", "reads", "reads_used", "bist_pct", "read_used_by"])
        for row in memories:
            writer.writerow([row["sram"], row["macro"], row["cycles"], f"{row['select']:.3f}",
                             f"{row['select_a']:.3f}", f"{row['select_b']:.3f}", f"{row['write']:.3f}",
                             f"{row['read']:.3f}", f"{row['used']:.3f}", row["reads"], row["consumed"],
                             f"{row['bist']:.3f}", row["consumer"]])
    sram_table = table(
        ["SRAM", "macro", "select %", "port A %", "port B %", "write %", "read %", "read used %", "BIST %"],
        [[row["sram"][:-len(".u_macro")], row["macro"], f"{row['select']:.2f}", f"{row['select_a']:.2f}",
          f"{row['select_b']:.2f}" if "B" in srams[index]["ports"] else "-", f"{row['write']:.2f}",
          f"{row['read']:.2f}", f"{row['used']:.2f}", f"{row['bist']:.2f}"]
         for index, row in enumerate(memories)])

    # Power by unit
    say("splitting the sign-off instance power by unit")
    totals, columns, rules, clock_cells = power_split(build, release, owners)
    report = json.loads(report_file.read_text())["figures"]
    grand = sum(sum(values.values()) for values in totals.values()) * 1e3
    if abs(grand - report["power_mw"]) > 0.005:
        fail(f"the split sums to {grand:.3f} mW, but sign-off reports {report['power_mw']:.3f} mW")
    ordered = sorted(totals.items(), key=lambda item: -sum(item[1].values()))
    power_rows = [[name, *[f"{values[column] * 1e3:.3f}" for column in columns],
                   f"{sum(values.values()) * 1e3:.3f}"] for name, values in ordered]
    column_totals = [sum(values[column] for values in totals.values()) * 1e3 for column in columns]
    power_rows.append(["total", *[f"{value:.3f}" for value in column_totals], f"{grand:.3f}"])
    with open(build / "power_by_unit.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", *[f"{column.replace(' ', '_')}_mw" for column in columns], "total_mw"])
        writer.writerows(power_rows)
    power_table = table(["unit", *[f"{column} mW" for column in columns], "total mW"], power_rows)
    signoff_split = (f"sign-off groups: clock {report['clock_power_mw']:.3f}, sequential "
                     f"{report['sequential_power_mw']:.3f}, combinational {report['combinational_power_mw']:.3f}, "
                     f"macro {report['macro_power_mw']:.3f}, total {report['power_mw']:.3f} mW")

    # Write the text report
    elapsed = time.time() - began
    text = "\n\n".join([
        "Register groups on +test=workload, as a share of their root clock's cycles after reset\n"
        "A gated register loads only on its gate's open cycles; one without an enable loads every cycle\n\n" +
        register_table,
        "Clock gate enables\n\n" + table(["gate", "clock", "enable %"], gate_rows),
        "Groups of 16 bits or more on an ungated clock that load in under half the cycles\n\n" + candidate_table,
        "SRAMs, as a share of core_clk cycles after reset\n\n" + sram_table,
        "Power by unit, release 1.0 at the typical corner\n\n" + power_table + "\n\n" + signoff_split,
        f"cycles after reset: " + ", ".join(f"{root} {count}" for root, count in cycles.items()) +
        f"\nlogic cells split by fan-out {rules['fan-out']}, by fan-in {rules['fan-in']}, "
        f"ports only {rules['ports only']}; clock network cells {clock_cells}" +
        f"\nnetlist registers matched by wire and bit {rules['register by wire and bit']}, "
        f"by wire name {rules['register by wire name']}, by net scope {rules['register by net scope']}" +
        f"\nworkload simulation {seconds:.0f} s, whole script {elapsed:.0f} s",
    ]) + "\n"
    (build / "duty.txt").write_text(text)
    print(text, end="")
    say(f"tables in {build / 'duty.txt'}, CSV in {build / 'registers.csv'}, {build / 'srams.csv'} and "
        f"{build / 'power_by_unit.csv'}")


if __name__ == "__main__":
    main()
