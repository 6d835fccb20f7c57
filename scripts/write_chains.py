#!/usr/bin/env python3
"""Chain definitions of the top's 40 scan ports, traced through the final netlists of both levels."""
import argparse
import fnmatch
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chain_spec  # noqa: E402

CHAINS = 40
CHAINS_PER_GROUP = 8
PARTITIONS = 4
TOP_GROUP = 4
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
SPARE_FLOP = re.compile(r"^spare_\d+_flop$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|fakeram)")
CLOCK_GATE = re.compile(r"^ICG")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


class ChainError(Exception):
    pass


def file_digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:16]


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                    pins[macro] = {}
                elif fields[:1] == ["PIN"] and macro:
                    pin = fields[1]
                elif fields[:1] == ["DIRECTION"] and macro and pin:
                    pins[macro][pin] = fields[1].lower()
                elif fields[:1] == ["END"] and len(fields) > 1 and fields[1] == pin:
                    pin = None
    return pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        self.loads = {}
        self.driver = {}


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class NetlistReader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.tokens = TOKEN.findall(handle.read())
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ChainError(f"{self.path}: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits(self, module):
        """The bits of one connection expression, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.bits(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"constant_{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = net_name(token)
        if token.startswith("\\") or self.peek() != "[":
            if name in module.widths:
                high, low = module.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take(":")
            last = int(self.take())
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(net_name(self.take()))
            self.take("(")
            while self.peek() != ")":
                self.take()
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            modules[module.name] = module
        return modules

    def statement(self, module):
        keyword = self.take()
        if keyword in ("input", "output", "inout", "wire"):
            width = self.range()
            while True:
                name = net_name(self.take())
                if width:
                    module.widths[name] = width
                if keyword != "wire":
                    high, low = width or (None, None)
                    if width is None:
                        module.ports[name] = keyword
                    else:
                        step = -1 if high >= low else 1
                        for bit in range(high, low + step, step):
                            module.ports[f"{name}[{bit}]"] = keyword
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take(";")
                return
        if keyword == "assign":
            left = self.bits(module)
            self.take("=")
            right = self.bits(module)
            self.take(";")
            if len(left) != len(right):
                raise ChainError(f"{self.path}: assign of unequal widths in {module.name}")
            for target, source in zip(left, right):
                module.aliases[target] = source
            return
        master = net_name(keyword)
        name = net_name(self.take())
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = net_name(self.take())
            self.take("(")
            connections[pin] = self.bits(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise ChainError(f"{self.path}: instance {name} appears twice in {module.name}")
        module.instances[name] = (master, connections)


class Design:
    """Connectivity of one or more levels, each net by its module."""

    def __init__(self, modules, lef_pins):
        self.modules = modules
        self.lef_pins = lef_pins
        for module in modules.values():
            self.connect(module)

    def resolve(self, module, net):
        seen = set()
        while net in module.aliases:
            if net in seen:
                raise ChainError(f"{module.name}: assign loop at {net}")
            seen.add(net)
            net = module.aliases[net]
        return net

    def pin_bits(self, master, pin, bits):
        """Pin names bit by bit, lowest bit last, for a leaf cell or a level."""
        if master in self.modules:
            ports = [name for name in self.modules[master].ports if name == pin or name.startswith(pin + "[")]
            if len(ports) != len(bits):
                raise ChainError(f"{master}: port {pin} has {len(ports)} bits, connected to {len(bits)}")
            return ports
        if len(bits) == 1:
            return [pin]
        return [f"{pin}[{bit}]" for bit in reversed(range(len(bits)))]

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].ports[pin]
        if master not in self.lef_pins or pin not in self.lef_pins[master]:
            raise ChainError(f"no direction for {master}/{pin} in the cell views")
        return self.lef_pins[master][pin]

    def connect(self, module):
        for name, (master, connections) in module.instances.items():
            for pin, bits in connections.items():
                for pin_bit, net in zip(self.pin_bits(master, pin, bits), bits):
                    if net.startswith("constant_"):
                        continue
                    net = self.resolve(module, net)
                    direction = self.direction(master, pin_bit)
                    if direction == "output":
                        if net in module.driver:
                            raise ChainError(f"{module.name}: net {net} has two drivers")
                        module.driver[net] = (name, pin_bit)
                    else:
                        module.loads.setdefault(net, []).append((name, pin_bit))


def follow(design, module, net, wanted):
    """Targets reached from a net through buffers and inverters, each with its inversions."""
    targets = {}
    stack = [(design.resolve(module, net), 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if (net, inversions) in seen:
            continue
        seen.add((net, inversions))
        if net in module.ports and module.ports[net] == "output" and wanted(None, net):
            targets.setdefault(("port", net), set()).add(inversions)
        for alias, source in module.aliases.items():
            if source == net and alias in module.ports and wanted(None, alias):
                targets.setdefault(("port", alias), set()).add(inversions)
        for name, pin in module.loads.get(net, []):
            master, connections = module.instances[name]
            if wanted(master, pin):
                targets.setdefault((name, pin), set()).add(inversions)
            elif BUFFER.match(master) or INVERTER.match(master):
                output = connections["Y"][0]
                stack.append((design.resolve(module, output), (inversions + bool(INVERTER.match(master))) % 2))
    return targets


def single_target(targets, where):
    if len(targets) != 1:
        found = ", ".join(f"{name}/{pin}" for name, pin in sorted(targets)) or "nothing"
        raise ChainError(f"{where}: expected one scan target, found {found}")
    (target, inversions), = targets.items()
    if len(inversions) != 1:
        raise ChainError(f"{where}: {target[0]}/{target[1]} is reached with both parities")
    return target, inversions.pop()


def trace_level_chain(design, module, port):
    """Flops from a level's scan input port to its scan output port, with the
    inversions from the port to each flop's stored value and to the output."""
    index = PORT_BIT.match(port).group(2)
    output = f"scan_out[{index}]"

    def wanted(master, pin):
        if master is None:
            return pin.startswith("scan_out[")
        return bool(SCAN_FLOP.match(master)) and pin == "SI"

    flops = []
    net = port
    inversions = 0
    visited = set()
    while True:
        (name, pin), step = single_target(follow(design, module, net, wanted), f"{module.name} {port} after {len(flops)} flops")
        inversions += step
        if name == "port":
            if pin != output:
                raise ChainError(f"{module.name}: {port} ends at {pin}, not {output}")
            return flops, inversions % 2
        if name in visited:
            raise ChainError(f"{module.name}: {port} loops back to {name}")
        visited.add(name)
        flops.append((name, inversions % 2))
        # QN shows the stored value inverted
        net = module.instances[name][1]["QN"][0]
        inversions += 1


def trace_to_level(design, top, port):
    def wanted(master, pin):
        if master is None:
            return False
        return master in design.modules and pin.startswith("scan_in[")

    return single_target(follow(design, top, port, wanted), f"{top.name} {port}")


def trace_from_level(design, top, instance, pin):
    master, connections = top.instances[instance]
    bits = connections[pin.split("[")[0]]
    names = design.pin_bits(master, pin.split("[")[0], bits)
    net = bits[names.index(pin)]

    def wanted(master, pin):
        return master is None and pin.startswith("scan_out[")

    return single_target(follow(design, top, net, wanted), f"{top.name} {instance}/{pin}")


def clock_sources(design, module, net, matches, memo):
    """Clock definitions and ports that reach a net, back through buffers, clock gates and muxes."""
    net = design.resolve(module, net)
    key = (module.name, net)
    if key in memo:
        return memo[key]
    memo[key] = set()
    found = set()
    if net in module.ports:
        found.add(("port", net))
    elif net in module.driver:
        name, pin = module.driver[net]
        master, connections = module.instances[name]
        clock = matches(f"{name}/{pin}")
        if clock:
            found.add(("clock", clock))
        elif CLOCK_GATE.match(master):
            found |= clock_sources(design, module, connections["CLK"][0], matches, memo)
        elif not SEQUENTIAL.match(master) and master not in design.modules:
            for input_pin, bits in connections.items():
                if design.direction(master, input_pin) == "input":
                    found |= clock_sources(design, module, bits[0], matches, memo)
    memo[key] = found
    return found


def read_constraints(paths):
    """Clocks by name with the pin or port pattern each is defined on, foreach loops
    expanded, and the ports held constant by case analysis."""
    clocks = {}
    constants = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        loops = [(match.start(), match.group(1), match.group(2).split())
                 for match in re.finditer(r"foreach\s+(\w+)\s+\{([^}]*)\}\s*\{", text)]
        definition = re.compile(r"create_(?:generated_)?clock\s+-name\s+(\S+)\s.*\[get_(pins|ports)\s+(?:-hierarchical\s+)?(\S+?)\]\s*$", re.M)
        for match in definition.finditer(text):
            name, kind, pattern = match.groups()
            if "$" in name:
                enclosing = [loop for loop in loops if loop[0] < match.start()]
                if not enclosing:
                    raise ChainError(f"{path}: clock {name} outside a loop")
                _, variable, values = enclosing[-1]
                for value in values:
                    clocks[name.replace(f"${variable}", value)] = (kind, pattern.replace(f"${variable}", value))
            else:
                clocks[name] = (kind, pattern)
        for match in re.finditer(r"set_case_analysis\s+[01]\s+\[get_ports\s+(\S+?)\]", text):
            constants.add(match.group(1))
    if not clocks:
        raise ChainError(f"no clocks in {', '.join(paths)}")
    return clocks, constants


def read_rtl_groups(path):
    """Group clock index, scan slice and output index of each partition instance, the
    group of the top's own registers, and the partitions' order on scan_out."""
    with open(path) as handle:
        text = handle.read()
    groups = {}
    for match in re.finditer(r"pfr_part\s+u_part(\d+)\s*\((.*?)\);", text, re.S):
        body = match.group(2)
        clock = re.search(r"\.clk\(\s*group_clk\[(\d+)\]\s*\)", body)
        scan_in = re.search(r"\.scan_in\(\s*scan_in\[(\d+):(\d+)\]\s*\)", body)
        scan_out = re.search(r"\.scan_out\(\s*part_scan_out\[(\d+)\]\s*\)", body)
        if not (clock and scan_in and scan_out):
            raise ChainError(f"{path}: u_part{match.group(1)} has no group clock or scan slice")
        groups[f"u_part{match.group(1)}"] = {"clock": int(clock.group(1)), "low": int(scan_in.group(2)),
                                             "high": int(scan_in.group(1)), "output": int(scan_out.group(1))}
    core = re.search(r"assign\s+core_clk\s*=\s*group_clk\[(\d+)\]\s*;", text)
    outputs = re.search(r"assign\s+scan_out\s*=\s*\{([^}]*)\}\s*;", text)
    if len(groups) != PARTITIONS or not core or not outputs:
        raise ChainError(f"{path}: expected {PARTITIONS} partitions, the core clock's group and the scan output order")
    slices = [item.strip() for item in outputs.group(1).split(",")]
    order = {}
    for position, item in enumerate(reversed(slices)):
        match = re.fullmatch(r"part_scan_out\[(\d+)\]", item)
        if match:
            order[int(match.group(1))] = position
    return groups, int(core.group(1)), order


def read_stitched(path):
    """The flow's record of one level's chains: group, ports, lengths and flop order."""
    group = None
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                match = re.match(r"# shift group (\w+)", line)
                if match:
                    group = match.group(1)
                continue
            if fields[0] == "chain" and len(fields) == 6 and fields[1].isdigit() and fields[4].isdigit():
                chains[int(fields[1])] = {"scan_in": fields[2], "scan_out": fields[3], "length": int(fields[4]), "flops": []}
                continue
            if len(fields) == 4 and all(field.isdigit() for field in (fields[0], fields[1], fields[3])):
                chain, stage = int(fields[0]), int(fields[1])
                if chain not in chains or stage != len(chains[chain]["flops"]):
                    raise ChainError(f"{path}:{number}: stage {stage} of chain {chain} out of order")
                chains[chain]["flops"].append(fields[2].replace("\\", ""))
                continue
            raise ChainError(f"{path}:{number}: unreadable line: {line.rstrip()}")
    if group is None:
        raise ChainError(f"{path}: no shift group line")
    if sorted(chains) != list(range(CHAINS_PER_GROUP)):
        raise ChainError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS_PER_GROUP - 1}")
    for chain, record in chains.items():
        if len(record["flops"]) != record["length"]:
            raise ChainError(f"{path}: chain {chain} lists {len(record['flops'])} flops against its length {record['length']}")
    return group, chains


def build(args):
    lef_pins = read_lef_pins(args.lef)
    part_modules = NetlistReader(args.part_netlist).modules()
    top_modules = NetlistReader(args.top_netlist).modules()
    if set(part_modules) != {"pfr_part"} or set(top_modules) != {"pfr_top"}:
        raise ChainError("expected module pfr_part in the partition netlist and pfr_top in the top netlist")
    design = Design({**part_modules, **top_modules}, lef_pins)
    part = design.modules["pfr_part"]
    top = design.modules["pfr_top"]

    rtl_groups, core_group, output_order = read_rtl_groups(args.rtl)
    clocks, constants = read_constraints(args.sdc)

    def pin_clock(name):
        for clock, (kind, pattern) in sorted(clocks.items()):
            if kind == "pins" and fnmatch.fnmatchcase(name, pattern):
                return clock
        return None

    def top_clock(sources):
        """The one shift clock among a top net's sources; ports held constant in shift drop out."""
        names = set()
        for kind, name in sources:
            if kind == "clock":
                names.add(name)
            elif name in constants:
                continue
            else:
                defined = [clock for clock, (form, pattern) in clocks.items() if form == "ports" and pattern == name]
                if not defined:
                    raise ChainError(f"port {name} reaches a chain clock pin and is neither a clock nor held constant")
                names.update(defined)
        if len(names) != 1:
            raise ChainError(f"clocked from {sorted(names) or 'no clock'}, expected one")
        return names.pop()

    part_group, part_stitched = read_stitched(args.part_chains)
    top_group, top_stitched = read_stitched(args.top_chains)
    if part_group != "N" or top_group != str(TOP_GROUP) or core_group != TOP_GROUP:
        raise ChainError(f"scan files give groups {part_group} and {top_group}, the RTL's core clock is group_clk[{core_group}]")

    # the partition's own chains, once for all four copies
    part_chains = {}
    memo = {}
    for chain in range(CHAINS_PER_GROUP):
        flops, parity = trace_level_chain(design, part, f"scan_in[{chain}]")
        for name, _ in flops:
            sources = clock_sources(design, part, part.instances[name][1]["CLK"][0], pin_clock, memo)
            if sources != {("port", "clk")}:
                raise ChainError(f"pfr_part {name} is clocked from {sorted(sources)}, expected port clk alone")
        part_chains[chain] = (flops, parity)

    records = []
    covered = {"pfr_part": set(), "pfr_top": set()}
    for chain in range(CHAINS):
        group = chain // CHAINS_PER_GROUP
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        if group < TOP_GROUP:
            (instance, pin), entry = trace_to_level(design, top, port_in)
            level_chain = int(PORT_BIT.match(pin).group(2))
            rtl = rtl_groups[instance]
            if not rtl["low"] <= chain <= rtl["high"] or level_chain != chain - rtl["low"]:
                raise ChainError(f"{port_in} reaches {instance}/{pin}, the RTL connects scan_in[{rtl['high']}:{rtl['low']}]")
            if rtl["clock"] != group or output_order.get(rtl["output"]) != group:
                raise ChainError(f"{instance}: RTL group clock {rtl['clock']} and output slice {output_order.get(rtl['output'])}, "
                                 f"its scan input is in group {group}")
            (_, port), exit_inversions = trace_from_level(design, top, instance, f"scan_out[{level_chain}]")
            if port != port_out:
                raise ChainError(f"{instance}/scan_out[{level_chain}] reaches {port}, expected {port_out}")
            level_flops, level_parity = part_chains[level_chain]
            flops = [(f"{instance}.{name}", (entry + inversions) % 2) for name, inversions in level_flops]
            parity = (entry + level_parity + exit_inversions) % 2
            clock = top_clock(clock_sources(design, top, top.instances[instance][1]["clk"][0], pin_clock, memo))
            stitched = part_stitched[level_chain]
            order = [name for name, _ in level_flops]
            covered["pfr_part"].update(order)
        else:
            level_chain = chain - TOP_GROUP * CHAINS_PER_GROUP
            flops, parity = trace_level_chain(design, top, port_in)
            clock = None
            for name, _ in flops:
                flop_clock = top_clock(clock_sources(design, top, top.instances[name][1]["CLK"][0], pin_clock, memo))
                if clock not in (None, flop_clock):
                    raise ChainError(f"chain {chain}: {name} on {flop_clock}, earlier flops on {clock}")
                clock = flop_clock
            stitched = top_stitched[level_chain]
            order = [name for name, _ in flops]
            covered["pfr_top"].update(order)
        if f"g_group?{group}?" not in clocks[clock][1]:
            raise ChainError(f"chain {chain} in group {group} is clocked by {clock}, defined on {clocks[clock][1]}")
        if (stitched["scan_in"], stitched["scan_out"]) != (f"scan_in[{level_chain}]" if group < TOP_GROUP else port_in,
                                                            f"scan_out[{level_chain}]" if group < TOP_GROUP else port_out):
            raise ChainError(f"chain {chain}: scan file ports {stitched['scan_in']} {stitched['scan_out']}")
        if len(order) != stitched["length"]:
            raise ChainError(f"chain {chain}: length {len(order)} in the netlist, {stitched['length']} in the scan file")
        if order != stitched["flops"]:
            first = next(index for index, (ours, theirs) in enumerate(zip(order, stitched["flops"])) if ours != theirs)
            raise ChainError(f"chain {chain}: stage {first} is {order[first]} in the netlist, {stitched['flops'][first]} in the scan file")
        records.append({"chain": chain, "group": group, "clock": clock, "scan_in": port_in, "scan_out": port_out,
                        "length": len(flops), "parity": parity, "flops": flops})

    # spare flops stay off the chains, with every input tied low until a metal-only change takes one
    for level, module in (("pfr_part", part), ("pfr_top", top)):
        scan_flops = {name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)}
        spares = {name for name in scan_flops if SPARE_FLOP.match(name)}
        for name in sorted(spares):
            tie = name[:-len("flop")] + "low"
            if any(nets != [tie] for nets in module.instances[name][1].values() if nets != []):
                raise ChainError(f"{level}: spare flop {name} has a pin off its tie net {tie}")
        scan_flops -= spares
        if scan_flops != covered[level]:
            missing = sorted(scan_flops - covered[level])[:5]
            raise ChainError(f"{level}: {len(scan_flops - covered[level])} scan flops on no chain, such as {missing}")

    # lengths and output parities as the shift simulation takes them
    expected = {}
    for group in range(TOP_GROUP + 1):
        source = chain_spec.read_chains(args.top_chains if group == TOP_GROUP else args.part_chains)
        for chain, (length, parity) in source.items():
            expected[CHAINS_PER_GROUP * group + chain] = (length, parity)
    for record in records:
        length, parity = expected[record["chain"]]
        if (record["length"], record["parity"]) != (length, parity):
            raise ChainError(f"chain {record['chain']}: length {record['length']} and output parity {record['parity']} traced, "
                             f"chain_spec.py gives {length} and {parity}")
    return records


def write(records, args):
    inputs = [args.top_netlist, args.part_netlist, args.top_chains, args.part_chains, args.rtl, *args.sdc]
    lines = [f"# generated by scripts/write_chains.py from {', '.join(inputs)}; do not edit"]
    lines.append("# inputs by sha256: " + " ".join(f"{os.path.basename(os.path.dirname(path))}/{os.path.basename(path)}={file_digest(path)}" for path in inputs))
    lines.append("# chain CHAIN GROUP CLOCK SCAN_IN SCAN_OUT LENGTH OUTPUT_PARITY")
    lines.append("# flop CHAIN POSITION INSTANCE PARITY")
    lines.append("# Position 0 is next to the scan input. A flop's parity is that of the inversions from the scan")
    lines.append("# input to the value it holds, and the output parity that from the scan input to the scan output.")
    lines.append("# Partition flops are named u_partN, a dot, and their name in the partition netlist.")
    for record in records:
        lines.append("chain {chain} {group} {clock} {scan_in} {scan_out} {length} {parity}".format(**record))
        for position, (name, parity) in enumerate(record["flops"]):
            lines.append(f"flop {record['chain']} {position} {name} {parity}")
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    temporary = args.output + ".new"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--part-chains", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        records = build(args)
    except (ChainError, OSError) as error:
        sys.exit(f"write_chains: {error}")
    write(records, args)
    groups = {}
    for record in records:
        groups.setdefault(record["group"], []).append(record["length"])
    for group, lengths in sorted(groups.items()):
        print(f"group {group}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
    print(f"chains: {len(records)} written to {args.output}")


if __name__ == "__main__":
    main()
