#!/usr/bin/env python3
import json
import os
import re
import sys

CHAIN_LIMIT = 1100

# cells that pass a clock or a scan bit on unchanged, apart from polarity
REPEATER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def fail(message):
    print(f"FAIL scan_chains: {message}")
    sys.exit(1)


class ChainFault(Exception):
    pass


def package_constant(text, path, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not match:
        fail(f"no {name} in {path}")
    return int(match.group(1))


def read_package(design):
    try:
        files = json.load(open(design))["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the RTL list of {design}: {error}")
    paths = [path for path in files if os.path.basename(path) == "lpm_pkg.sv"]
    if len(paths) != 1:
        fail(f"{design} names {len(paths)} packages lpm_pkg.sv")
    try:
        return paths[0], open(paths[0]).read()
    except OSError as error:
        fail(f"cannot read {paths[0]}: {error.strerror}")


def plain_name(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_chains(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split(None, 2)
        if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number} is not a chain line")
        members = []
        if len(fields) == 3:
            members = [plain_name(braced or bare) for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", fields[2])]
        if len(members) != int(fields[1]):
            fail(f"{path}:{number} gives {fields[1]} registers and names {len(members)}")
        chains[int(fields[0])] = members
    return chains


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        self.path = path
        self.inputs = set()
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        for statement in text.split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
            if declaration:
                if declaration.group(1) == "input":
                    self.declare_inputs(declaration)
                continue
            instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not instance or instance.group(1) in ("module", "assign"):
                continue
            cell, name = instance.group(1), plain_name(instance.group(2))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", instance.group(3)):
                if net:
                    pins[pin] = plain_name(net)
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and "ASAP7" in cell:
                    if net in self.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
        if not self.cells:
            fail(f"{path} holds no cells")

    def declare_inputs(self, declaration):
        for port in re.split(r"\s*,\s*", declaration.group(5).strip()):
            port = plain_name(port)
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.inputs.add(f"{port}[{bit}]")
            else:
                self.inputs.add(port)

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if cell.startswith("SDFH")]

    def source(self, net):
        """The input port or cell output behind a net, through repeaters and inverters."""
        inverted = False
        for _ in range(1000):
            if net in self.inputs:
                return ("port", net, None, inverted)
            if net not in self.drivers:
                return ("open", net, None, inverted)
            name, pin = self.drivers[net]
            cell = self.cells[name]
            if REPEATER.match(cell):
                net = self.pins[name].get("A")
            elif INVERTER.match(cell):
                net = self.pins[name].get("A")
                inverted = not inverted
            else:
                return ("cell", name, pin, inverted)
        raise ChainFault(f"{self.path}: a loop of repeaters behind {net}")

    def clock_of(self, name):
        """The clock port of a register or latch, through the tree and its clock gates."""
        net = self.pins[name].get("CLK")
        while True:
            kind, found, pin, inverted = self.source(net)
            if kind == "cell" and self.cells[found].startswith("ICG") and pin == "GCLK":
                net = self.pins[found].get("CLK")
                continue
            if kind != "port":
                raise ChainFault(f"{self.path}: the clock of {name} comes from {kind} {found}, not a clock port")
            return found + (" inverted" if inverted else "")

    def trace_chain(self, chain):
        """Registers and latches from scan_in[chain] to scan_out[chain], in shift order."""
        members = []
        seen = set()
        net = f"scan_out[{chain}]"
        while True:
            kind, found, pin, _ = self.source(net)
            if kind == "port":
                if found != f"scan_in[{chain}]":
                    raise ChainFault(f"{self.path}: chain {chain} starts at {found}")
                break
            if kind != "cell":
                raise ChainFault(f"{self.path}: chain {chain} is open at net {found}")
            if found in seen:
                raise ChainFault(f"{self.path}: chain {chain} loops at {found}")
            seen.add(found)
            cell = self.cells[found]
            if cell.startswith("SDFH") and pin == "QN":
                members.append(("register", found, self.clock_of(found)))
                net = self.pins[found].get("SI")
            elif cell.startswith("DLL") and pin == "Q":
                members.append(("latch", found, self.clock_of(found)))
                net = self.pins[found].get("D")
            else:
                raise ChainFault(f"{self.path}: chain {chain} runs through {cell} {found}")
            if net is None:
                raise ChainFault(f"{self.path}: {found} has no scan input")
        members.reverse()
        return members


def crossings(members):
    """Clock changes between neighbouring registers, and how many of them a lockup latch holds."""
    total = 0
    held = 0
    unheld = []
    launch = None
    latches = []
    for kind, name, clock in members:
        if kind == "latch":
            latches.append(clock)
            continue
        if launch is not None and clock != launch[1]:
            total += 1
            # the latch must open on the launching clock's low phase
            if launch[1] in latches:
                held += 1
            else:
                unheld.append(f"{launch[0]} ({launch[1]}) to {name} ({clock})")
        launch = (name, clock)
        latches = []
    return total, held, unheld


def main():
    if len(sys.argv) != 5:
        fail("usage: scan_chains.py OUTPUT.svh PIPELINE DISPATCHER TOP (each as NETLIST:CHAIN_FILE)")
    top = os.environ.get("TOP_LEVEL")
    design = os.environ.get("TOP_DESIGN")
    dispatcher = os.environ.get("DISPATCHER")
    if not top or not design:
        fail("no TOP_LEVEL or TOP_DESIGN; checks/checks.mk names the top to check")
    if not dispatcher:
        fail("no DISPATCHER; checks/checks.mk names the dispatcher's build folder")
    output = sys.argv[1]
    level_names = ["lpm_pipeline", dispatcher, top]
    levels = dict(zip(level_names, sys.argv[2:]))

    package_path, package = read_package(design)
    pipelines = package_constant(package, package_path, "PIPELINES")
    per_level = {
        dispatcher: package_constant(package, package_path, "DISPATCHER_CHAINS"),
        "lpm_pipeline": package_constant(package, package_path, "PIPELINE_CHAINS"),
        top: package_constant(package, package_path, "TOP_CHAINS"),
    }
    top_base = per_level[dispatcher] + pipelines * per_level["lpm_pipeline"]
    copies = {"lpm_pipeline": pipelines, dispatcher: 1, top: 1}

    # chain numbers as each level's own scan ports name them
    expected_ports = {
        dispatcher: range(per_level[dispatcher]),
        "lpm_pipeline": range(per_level["lpm_pipeline"]),
        top: range(top_base, top_base + per_level[top]),
    }

    lengths = {}
    clocks = {}
    level_crossings = {}
    faults = []
    for level, files in levels.items():
        netlist_file, chain_file = files.split(":")
        chains = read_chains(chain_file)
        if sorted(chains) != list(expected_ports[level]):
            fail(f"{chain_file} has chains {sorted(chains)}, expected {list(expected_ports[level])}")
        netlist = Netlist(netlist_file)

        stitched = set()
        lengths[level] = {}
        clocks[level] = {}
        level_crossings[level] = [0, 0, 0]
        # The simulation runs on the listed lengths even where a chain cannot be
        # traced, so that a broken chain also shows as a failed shift.
        for chain, listed in chains.items():
            lengths[level][chain] = len(listed)
            clocks[level][chain] = "an untraced clock"
            stitched.update(listed)
            try:
                members = netlist.trace_chain(chain)
            except ChainFault as fault:
                faults.append(str(fault))
                continue
            registers = [name for kind, name, _ in members if kind == "register"]
            if registers != listed:
                position = next((i for i, pair in enumerate(zip(registers, listed)) if pair[0] != pair[1]),
                                min(len(registers), len(listed)))
                faults.append(f"chain {chain} of {netlist_file} has {len(registers)} registers and differs from "
                              f"{chain_file}, which lists {len(listed)}, at position {position}")
                continue
            if "first_stage" in registers[-1]:
                faults.append(f"{level} chain {chain} ends on the synchronizer stage {registers[-1]}")
            total, held, unheld = crossings(members)
            level_crossings[level][0] += total
            level_crossings[level][1] += held
            level_crossings[level][2] += sum(kind == "latch" for kind, _, _ in members)
            for crossing in unheld:
                faults.append(f"{level} chain {chain} crosses from {crossing} without a lockup latch")
            clocks[level][chain] = "/".join(sorted({clock for kind, _, clock in members if kind == "register"}))
        flops = set(netlist.scan_flops())
        if flops - stitched:
            faults.append(f"{netlist_file} has {len(flops - stitched)} scan flops on no chain, "
                          f"such as {sorted(flops - stitched)[0]}")
        if stitched - flops:
            faults.append(f"{chain_file} lists {len(stitched - flops)} registers that {netlist_file} lacks, "
                          f"such as {sorted(stitched - flops)[0]}")
        total, held, latches = level_crossings[level]
        print(f"{level}: {len(chains)} chains, {len(stitched)} scan flops, {total} clock crossings "
              f"({held} held by lockup latches), {latches} latches, from {chain_file} and {netlist_file}")

    # the top's scan bits: dispatcher, then each pipeline, then the top's own
    table = []
    for chain in range(per_level[dispatcher]):
        table.append(("u_dispatcher", dispatcher, chain))
    for pipeline in range(pipelines):
        for chain in range(per_level["lpm_pipeline"]):
            table.append((f"u_pipeline_{pipeline}", "lpm_pipeline", chain))
    for chain in expected_ports[top]:
        table.append(("top", top, chain))

    with open(output, "w") as out:
        out.write(f"localparam int CHAINS = {len(table)};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{"
                  + ", ".join(str(lengths[level][chain]) for _, level, chain in table) + "};\n")
    for bit, (owner, level, chain) in enumerate(table):
        print(f"scan bit {bit}: {owner} chain {chain}, {lengths[level][chain]} registers on {clocks[level][chain]}")

    longest = max(lengths[level][chain] for _, level, chain in table)
    print(f"FIGURE scan_chains {len(table)}")
    print(f"FIGURE scan_chain_longest {longest}")
    for level in level_names:
        print(f"FIGURE scan_crossings_{level} {level_crossings[level][0]}")
    block_crossings = sum(copies[level] * level_crossings[level][0] for level in level_names)
    print(f"FIGURE scan_crossings {block_crossings}")
    print(f"FIGURE scan_lockup_latches {sum(copies[level] * level_crossings[level][2] for level in level_names)}")
    if longest > CHAIN_LIMIT:
        faults.append(f"the longest chain has {longest} registers, over {CHAIN_LIMIT}")
    for fault in faults[:20]:
        print(f"FAIL scan_chains: {fault}")
    if faults:
        fail(f"{len(faults)} faults")
    print(f"PASS scan_chains: {len(table)} chains of {top} with its partitions, the longest {longest} registers, "
          f"at most {CHAIN_LIMIT}, {block_crossings} clock crossings, each held by a lockup latch")


if __name__ == "__main__":
    main()
