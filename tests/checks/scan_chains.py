#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "signed", "tri", "supply0", "supply1"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
RESET = re.compile(r"^rst\w*_n$")


class Unreadable(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def kit_name(master):
    return VT_SUFFIX.sub("_ASAP7_75t_R", master)


def family(master):
    return VT_SUFFIX.sub("", master)


# port directions and order of every module in a model or netlist file
def read_ports(path):
    modules = {}
    text = strip_comments(open(path).read())
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        name = plain(match.group(1))
        header = match.group(3)
        body = match.group(4)
        order = []
        directions = {}
        widths = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*?)(?=;|\binput\b|\boutput\b|\binout\b|$)",
                                       header + ";" + body):
            direction = declaration.group(1)
            rest = declaration.group(2)
            width = 1
            found = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", rest)
            if found:
                width = abs(int(found.group(1)) - int(found.group(2))) + 1
            rest = re.sub(r"\[[^\]]*\]", " ", rest)
            for word in re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", rest):
                if word not in KEYWORDS:
                    directions[plain(word)] = direction
                    widths[plain(word)] = width
        for word in re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", re.sub(r"\[[^\]]*\]", " ", header)):
            if plain(word) in directions and plain(word) not in order:
                order.append(plain(word))
        modules[name] = {"order": order, "directions": directions, "widths": widths}
    return modules


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.port_order = []
        self.instances = {}
        self.aliases = {}
        self.parse(strip_comments(open(path).read()), top)

    def parse(self, text, top):
        tokens = TOKEN.findall(text)
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            name = plain(tokens[position + 1])
            end = tokens.index("endmodule", position)
            if name == top:
                self.parse_module(tokens[position + 2:end])
                found = True
            position = end + 1
        if not found:
            raise Unreadable(f"no module {top} in {self.path}")

    def parse_module(self, tokens):
        position = tokens.index(";") + 1
        while position < len(tokens):
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if not statement:
                continue
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif head == "assign":
                equal = statement.index("=")
                left = self.bits(statement[1:equal])
                right = self.bits(statement[equal + 1:])
                if len(left) != len(right):
                    raise Unreadable(f"assign of {len(right)} bits to {len(left)} in {self.path}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                self.instance(statement)

    def declare(self, statement):
        direction = statement[0]
        words = statement[1:]
        width = None
        if words and words[0] == "[":
            close = words.index("]")
            high, low = int(words[1]), int(words[3])
            width = (high, low)
            words = words[close + 1:]
        for word in words:
            if word == ",":
                continue
            name = plain(word)
            if direction != "wire":
                self.ports[name] = direction
                self.port_order.append(name)
            if width:
                self.ranges[name] = width

    # one connection expression as a list of bit names, most significant first
    def bits(self, tokens):
        result = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token:
                size, value = token.split("'")
                value = value.lstrip("sS")
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                if base == "b":
                    pattern = digits
                else:
                    pattern = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b")
                size = int(size) if size else len(pattern)
                pattern = pattern.rjust(size, "0")[-size:]
                result.extend(f"'{bit}" for bit in pattern)
                position += 1
                continue
            name = plain(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                close = tokens.index("]", position)
                select = tokens[position + 2:close]
                if ":" in select:
                    high, low = int(select[0]), int(select[2])
                    step = -1 if high >= low else 1
                    result.extend(f"{name}[{index}]" for index in range(high, low + step, step))
                else:
                    result.append(f"{name}[{select[0]}]")
                position = close + 1
                continue
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                result.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                result.append(name)
            position += 1
        return result

    def instance(self, statement):
        master = plain(statement[0])
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
        name = plain(statement[position])
        connections = {}
        position += 2
        while position < len(statement) - 1:
            if statement[position] != ".":
                raise Unreadable(f"{name} in {self.path} is connected by position")
            pin = plain(statement[position + 1])
            depth = 0
            start = position + 3
            position += 2
            while True:
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            connections[pin] = self.bits(statement[start:position])
            position += 1
            if position < len(statement) and statement[position] == ",":
                position += 1
        self.instances[name] = (master, connections)

    def is_port(self, net):
        if net in self.ports:
            return True
        found = re.match(r"^(.*)\[(\d+)\]$", net)
        return bool(found) and found.group(1) in self.ports and found.group(1) in self.ranges

    def port_bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        return [name]


def missing_models(masters):
    names = sorted(masters)
    more = f" and {len(names) - 5} more" if len(names) > 5 else ""
    return f"no model of {', '.join(names[:5])}{more}"


def build_drivers(netlist, models):
    drivers = {}
    unknown = set()
    for name, (master, connections) in netlist.instances.items():
        model = models.get(kit_name(master)) or models.get(master)
        if model is None:
            unknown.add(master)
            continue
        for pin, nets in connections.items():
            if model["directions"].get(pin) == "output":
                for position, net in enumerate(nets):
                    drivers[net] = (name, pin, len(nets) - 1 - position)
    return drivers, unknown


def resolve(netlist, net):
    seen = set()
    while net in netlist.aliases and net not in seen:
        seen.add(net)
        net = netlist.aliases[net]
    return net


# follow a clock pin back to its port through buffers, inverters and clock gates
def clock_of(netlist, drivers, net, cache):
    path = []
    inverted = 0
    result = ("unknown", 0)
    for _ in range(200):
        net = resolve(netlist, net)
        if net in cache:
            port, parity = cache[net]
            result = (port, parity ^ inverted)
            break
        path.append((net, inverted))
        if net not in drivers:
            if netlist.is_port(net):
                result = (net, inverted)
            break
        instance = drivers[net][0]
        master, connections = netlist.instances[instance]
        kind = family(master)
        if re.match(r"^(CK)?INV", kind):
            inverted ^= 1
            net = connections["A"][0]
        elif re.match(r"^(BUF|HB)", kind):
            net = connections["A"][0]
        elif re.match(r"^ICG", kind):
            net = connections["CLK"][0]
        else:
            break
    for step, parity in path:
        cache[step] = (result[0], result[1] ^ parity) if result[0] != "unknown" else result
    return result


# one chain, from its output port back to its input port through any hardened block on the way
def trace_chain(netlist, drivers, index, clock_cache, blocks=None):
    blocks = blocks or {}
    target = f"scan_in[{index}]"
    net = resolve(netlist, f"scan_out[{index}]")
    members = []
    inversions = 0
    buffers = 0
    seen = set()

    def stop(what):
        return {"reached": False, "stop": what, "members": members[::-1], "inversions": inversions,
                "buffers": buffers}

    while True:
        net = resolve(netlist, net)
        if net == target:
            members.reverse()
            return {"reached": True, "members": members, "inversions": inversions, "buffers": buffers}
        if net in seen:
            return stop(f"a loop at net {net}")
        seen.add(net)
        if net.startswith("'"):
            return stop(f"a constant {net[1:]}")
        if net not in drivers:
            return stop(f"port {net}" if netlist.is_port(net) else f"undriven net {net}")
        instance, pin, bit = drivers[net]
        master, connections = netlist.instances[instance]
        kind = family(master)
        if master in blocks and pin == "scan_out":
            chain = blocks[master]["chains"].get(bit)
            if chain is None:
                return stop(f"{instance} scan_out[{bit}], a chain that the block does not have")
            clock, clock_inverted = clock_of(netlist, drivers, connections[chain["clock"]][0], clock_cache)
            members.append({"name": instance, "kind": "block", "chain": bit, "length": chain["length"],
                            "clock": clock, "falling": clock_inverted})
            inversions += chain["inversions"]
            inputs = connections["scan_in"]
            net = inputs[len(inputs) - 1 - bit]
        elif re.match(r"^SDF[HL]x", kind) and pin == "QN":
            clock, clock_inverted = clock_of(netlist, drivers, connections["CLK"][0], clock_cache)
            falling = int(kind.startswith("SDFL")) ^ clock_inverted
            members.append({"name": instance, "kind": "flop", "clock": clock, "falling": falling})
            inversions += 1
            net = connections["SI"][0]
        elif re.match(r"^D[HL]Lx", kind) and pin == "Q":
            members.append({"name": instance, "kind": "latch"})
            net = connections["D"][0]
        elif re.match(r"^(CK)?INV", kind):
            inversions += 1
            buffers += 1
            net = connections["A"][0]
        elif re.match(r"^(BUF|HB)", kind):
            buffers += 1
            net = connections["A"][0]
        else:
            return stop(f"{master} {instance} pin {pin}")


def read_report(path):
    chains = {}
    current = None
    for line in open(path):
        found = re.match(r"^chain (\d+) clock (\S+) length (\d+)\s*$", line)
        if found:
            current = int(found.group(1))
            chains[current] = {"clock": found.group(2), "length": int(found.group(3)), "names": []}
        elif line.strip() and current is not None:
            chains[current]["names"].append(line.strip().replace("\\", ""))
    return chains


# Cycles from a bit driven a quarter period after a rising edge to its sample at the same point.
# Each flip-flop takes the first edge of its kind after the bit reaches it, and a lockup latch adds
# no cycle.
def lag_of(members):
    time = 0.25
    for member in members:
        if member["kind"] == "flop":
            edge = 0.5 if member["falling"] else 0.0
            time = math.floor(time - edge) + 1 + edge
    return math.ceil(time - 0.25)


def vt_aliases(masters, models):
    lines = []
    for master in sorted(masters):
        reference = kit_name(master)
        if reference == master:
            continue
        ports = models[reference]["order"]
        lines.append(f"module {master} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {models[reference]['directions'][port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {reference} base ({connections});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines)


def quiet_stub(name, ports):
    lines = [f"module {name} ({', '.join(ports['order'])});"]
    for port in ports["order"]:
        width = ports["widths"][port]
        bus = f" [{width - 1}:0]" if width > 1 else ""
        lines.append(f"  {ports['directions'][port]}{bus} {port};")
        if ports["directions"][port] == "output":
            lines.append(f"  assign {port} = '0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def check_inputs(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"missing {path}")


def load_ports(paths):
    modules = {}
    for path in paths:
        modules.update(read_ports(path))
    return modules


# the chains of one level against its report
def trace_level(netlist, drivers, report, count, blocks=None):
    findings = []
    if sorted(report) != list(range(count)):
        findings.append(f"the report lists chains {sorted(report)}, where {count} were expected")
    chains = []
    clock_cache = {}
    for index in range(count):
        traced = trace_chain(netlist, drivers, index, clock_cache, blocks)
        listed = report.get(index, {"clock": "unknown", "length": 0, "names": []})
        flops = [member for member in traced["members"] if member["kind"] == "flop"]
        names = [member["name"] for member in traced["members"]]
        clocks = sorted({member["clock"] for member in flops})
        if not traced["reached"]:
            findings.append(f"chain {index}: the netlist trace from scan_out[{index}] stops at {traced['stop']} "
                            f"after {len(flops)} flip-flops")
        else:
            if len(flops) != listed["length"]:
                findings.append(f"chain {index}: {len(flops)} flip-flops in the netlist, {listed['length']} in the report")
            elif names != listed["names"]:
                first = next(step for step, pair in enumerate(zip(names, listed["names"])) if pair[0] != pair[1])
                findings.append(f"chain {index}: order differs from the report at position {first} "
                                f"({names[first]} against {listed['names'][first]})")
            if clocks != [listed["clock"]]:
                findings.append(f"chain {index}: clocks {' '.join(clocks) or 'none'} in the netlist, "
                                f"{listed['clock']} in the report")
        # The length comes from the report and the polarity from the netlist, so a chain that
        # differs from its report fails in the simulation as well.
        edges = {member["name"]: member for member in flops}
        listed_members = [edges.get(name, {"kind": "flop", "falling": 0}) for name in listed["names"]
                          if not name.startswith("scan_lockup_")]
        inversions = traced["inversions"] if traced["reached"] else listed["length"]
        chains.append({"index": index, "label": f"chain {index}", "clock": listed["clock"],
                       "length": listed["length"], "lag": lag_of(listed_members), "inverted": inversions % 2,
                       "inversions": inversions, "buffers": traced["buffers"],
                       "latches": sum(member["kind"] == "latch" for member in traced["members"])})
    return chains, findings, clock_cache


# top chains through hardened blocks, where port first + 8 * n + i runs through chain i of one block
def trace_through(netlist, drivers, first, width, blocks, clock_cache):
    chains = []
    findings = []
    per_block = max(len(block["chains"]) for block in blocks.values())
    groups = {}
    for index in range(first, width):
        group, chain = divmod(index - first, per_block)
        traced = trace_chain(netlist, drivers, index, clock_cache, blocks)
        passed = [member for member in traced["members"] if member["kind"] == "block"]
        flops = [member for member in traced["members"] if member["kind"] == "flop"]
        label = f"chain {index}"
        length = 0
        clock = "unknown"
        if not traced["reached"]:
            findings.append(f"chain {index}: the netlist trace from scan_out[{index}] stops at {traced['stop']}")
        elif len(passed) != 1 or passed[0]["chain"] != chain:
            route = ", ".join(f"{member['name']} chain {member['chain']}" for member in passed) or "no block"
            findings.append(f"chain {index}: passes {route}, where chain {chain} of one block was expected")
        if passed:
            block = passed[0]
            label = f"chain {index} ({block['name']} chain {block['chain']})"
            clock = block["clock"]
            groups.setdefault(group, set()).add(block["name"])
            master = netlist.instances[block["name"]][0]
            length = blocks[master]["chains"].get(chain, {"length": 0})["length"]
        if flops:
            findings.append(f"chain {index}: {len(flops)} flip-flops of the top on the way to the block")
        chains.append({"index": index, "label": label, "clock": clock, "length": length + len(flops),
                       "lag": length + len(flops), "inverted": traced["inversions"] % 2,
                       "inversions": traced["inversions"], "buffers": traced["buffers"], "latches": 0})
    used = {}
    for group, names in sorted(groups.items()):
        if len(names) != 1:
            findings.append(f"chains {first + per_block * group} to {first + per_block * group + per_block - 1} "
                            f"pass {len(names)} blocks ({', '.join(sorted(names))})")
        for name in names:
            used.setdefault(name, []).append(group)
    for name, owners in used.items():
        if len(owners) > 1:
            findings.append(f"{name} is passed by {len(owners)} groups of chains")
    return chains, findings


def prepare(arguments):
    if not arguments.models:
        raise Unreadable("no cell models")
    block_inputs = [arguments.block_netlist] if arguments.block_netlist else []
    if arguments.through:
        block_inputs.append(arguments.block_report)
    check_inputs([arguments.netlist, arguments.report, arguments.bench] + arguments.models + block_inputs)
    models = load_ports(arguments.models)
    sources = list(arguments.models)
    masters = set()
    findings = []

    blocks = {}
    if arguments.block_netlist:
        block_ports = read_ports(arguments.block_netlist)
        if len(block_ports) != 1:
            raise Unreadable(f"{arguments.block_netlist} holds {len(block_ports)} modules, where one was expected")
        block_name, ports = next(iter(block_ports.items()))
        if arguments.through:
            block = Netlist(arguments.block_netlist, block_name)
            block_drivers, unknown = build_drivers(block, models)
            if unknown:
                raise Unreadable(missing_models(unknown))
            block_chains, block_findings, _ = trace_level(block, block_drivers, read_report(arguments.block_report),
                                                          arguments.chains)
            findings += [f"{block_name} {finding}" for finding in block_findings]
            blocks[block_name] = {"chains": {chain["index"]: chain for chain in block_chains}}
            masters |= {master for master, _ in block.instances.values()}
            sources.append(arguments.block_netlist)
        else:
            stub = os.path.join(arguments.out, f"{block_name}_quiet.v")
            os.makedirs(arguments.out, exist_ok=True)
            with open(stub, "w") as handle:
                handle.write(f"// generated by tests/checks/scan_chains.py from the ports of {arguments.block_netlist}\n")
                handle.write(quiet_stub(block_name, ports))
            sources.append(stub)
        models[block_name] = ports

    netlist = Netlist(arguments.netlist, arguments.top)
    drivers, unknown = build_drivers(netlist, models)
    if unknown:
        raise Unreadable(missing_models(unknown))
    masters |= {master for master, _ in netlist.instances.values()}
    chains, level_findings, clock_cache = trace_level(netlist, drivers, read_report(arguments.report),
                                                      arguments.chains, blocks)
    findings = level_findings + findings
    width = len(netlist.port_bits("scan_out"))
    if blocks:
        through, through_findings = trace_through(netlist, drivers, arguments.chains, width, blocks, clock_cache)
        chains += through
        findings += through_findings

    clocks = sorted(port for port in netlist.ports if netlist.ports[port] == "input" and port.startswith("clk_"))
    for chain in chains:
        if chain["clock"] not in clocks:
            findings.append(f"{chain['label']}: on {chain['clock']}, which is no clock port of {arguments.top}")
            chain["clock"] = clocks[0]

    os.makedirs(arguments.out, exist_ok=True)
    write_bench(arguments, netlist, chains, clocks, width)
    with open(os.path.join(arguments.out, "vt_aliases.v"), "w") as handle:
        handle.write("// generated by tests/checks/scan_chains.py from the kit's models\n")
        handle.write(vt_aliases({master for master in masters if kit_name(master) in models}, models))
    sources += [os.path.join(arguments.out, "vt_aliases.v"), arguments.netlist, arguments.bench]
    with open(os.path.join(arguments.out, "sources.f"), "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(arguments.out)}\n")
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    with open(os.path.join(arguments.out, "trace.json"), "w") as handle:
        json.dump({"level": arguments.top, "chains": chains, "findings": findings}, handle, indent=1)
    for chain in chains:
        print(f"{chain['label']} {chain['clock']} length {chain['length']} lag {chain['lag']} "
              f"inversions {chain['inversions']} buffers {chain['buffers']} latches {chain['latches']}")
    for finding in findings:
        print(f"finding: {finding}")


def write_bench(arguments, netlist, chains, clocks, width):
    lines = ["// generated by tests/checks/scan_chains.py from the netlist's ports and the chain trace"]
    lines.append(f"localparam int Chains = {len(chains)};")
    lines.append(f"localparam int Domains = {len(clocks)};")
    lines.append(f"localparam int Window = {arguments.window};")
    lines.append(f"localparam int Search = {arguments.search};")
    lines.append(f"localparam int Cycles = {max(chain['lag'] for chain in chains) + arguments.window + arguments.search};")
    lines.append("localparam int Lag [Chains] = '{" + ", ".join(str(chain["lag"]) for chain in chains) + "};")
    lines.append("localparam bit Inverted [Chains] = '{" + ", ".join(str(chain["inverted"]) for chain in chains) + "};")
    lines.append("localparam int Domain [Chains] = '{" +
                 ", ".join(str(clocks.index(chain["clock"])) for chain in chains) + "};")
    lines.append("")
    lines.append("logic [Domains-1:0] clock = '0;")
    lines.append("logic reset_n;")
    lines.append("logic test_mode;")
    lines.append("logic scan_en;")
    lines.append("logic [Chains-1:0] chain_in = '0;")
    lines.append("wire [Chains-1:0] chain_out;")
    lines.append("")
    connections = []
    for port in netlist.port_order:
        direction = netlist.ports[port]
        bits = len(netlist.port_bits(port))
        if port in clocks:
            value = f"clock[{clocks.index(port)}]"
        elif RESET.match(port):
            value = "reset_n"
        elif port in ("test_mode", "scan_en"):
            value = port
        elif port == "scan_in":
            spare = width - len(chains)
            value = f"{{{spare}'b0, chain_in}}" if spare else "chain_in"
        elif port == "scan_out":
            if width > len(chains):
                lines.append(f"wire [{width - len(chains) - 1}:0] scan_out_others;")
                value = "{scan_out_others, chain_out}"
            else:
                value = "chain_out"
        elif direction == "input":
            value = f"{bits}'b0"
        else:
            value = ""
        connections.append(f"  .{port}({value})")
    lines.append(f"{arguments.top} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(os.path.join(arguments.out, "scan_level.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def judge(arguments):
    trace_path = os.path.join(arguments.out, "trace.json")
    log_path = os.path.join(arguments.out, "sim.log")
    if not os.path.isfile(trace_path):
        raise Unreadable(f"no chain trace {trace_path}")
    trace = json.load(open(trace_path))
    level = trace["level"]
    log = open(log_path).read() if os.path.isfile(log_path) else ""
    if arguments.status:
        tail = "\n".join(log.splitlines()[-5:])
        raise Unreadable(f"{level}: the simulator exited {arguments.status}, see {log_path}\n{tail}")
    results = {}
    for line in log.splitlines():
        found = re.match(r"^scan chain (\d+): (\d+) of (\d+) bits wrong(.*)$", line)
        if found:
            results[int(found.group(1))] = (int(found.group(2)), int(found.group(3)), found.group(4).strip(" ,;"))
    if "scan shift: done" not in log or len(results) != len(trace["chains"]):
        raise Unreadable(f"{level}: the simulation stopped before its verdict, see {log_path}")

    failed = []
    rows = []
    for position, chain in enumerate(trace["chains"]):
        wrong, window, note = results[position]
        rows.append(f"  {chain['label']} {chain['clock']} length {chain['length']} inverted {chain['inverted']}: "
                    f"{wrong} of {window} bits wrong{', ' + note if note else ''}")
        if wrong:
            failed.append(f"{chain['label']} {wrong} of {window} bits wrong")
    failed += trace["findings"]
    lengths = [chain["length"] for chain in trace["chains"]]
    if failed:
        more = f"; and {len(failed) - 8} more" if len(failed) > 8 else ""
        print(f"check-scan: FAIL {level} " + "; ".join(failed[:8]) + more)
    else:
        print(f"check-scan: PASS {level} {len(lengths)} chains of {min(lengths)} to {max(lengths)} flip-flops, "
              f"each output as predicted for {results[0][1]} cycles after the chain's length")
    print("\n".join(rows))
    for finding in trace["findings"]:
        print(f"  {finding}")
    return 1 if failed else 0


# a copy of the netlist with two neighbouring flip-flops of one chain left out
def break_chain(arguments):
    report = read_report(arguments.report)
    names = [name for name in report[arguments.chain]["names"] if not name.startswith("scan_lockup_")]
    position = len(names) // 2 if arguments.position is None else arguments.position
    first, skipped, following = names[position:position + 3]
    text = open(arguments.netlist).read()
    si_of = {}
    for name in (first, following):
        token = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name
        found = re.search(r"\s(" + re.escape(token) + r")\s*\((.*?)\);", text, re.S)
        if not found:
            raise Unreadable(f"no instance {name} in {arguments.netlist}")
        si = re.search(r"\.SI\(([^)]*)\)", found.group(2))
        si_of[name] = (found, si)
    source = si_of[first][1].group(1)
    found, si = si_of[following]
    start = found.start(2) + si.start(1)
    end = found.start(2) + si.end(1)
    with open(arguments.output, "w") as handle:
        handle.write(text[:start] + source + text[end:])
    print(f"chain {arguments.chain}: {following} now shifts from {source}, the scan input of {first}, "
          f"so {first} and {skipped} are left out")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--top", required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--models", nargs="*", default=[])
    step.add_argument("--block-netlist")
    step.add_argument("--block-report")
    step.add_argument("--through", action="store_true")
    step.add_argument("--bench", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--chains", type=int, default=8)
    step.add_argument("--window", type=int, default=256)
    step.add_argument("--search", type=int, default=64)
    step = commands.add_parser("judge")
    step.add_argument("--out", required=True)
    step.add_argument("--status", type=int, default=0)
    step = commands.add_parser("break")
    step.add_argument("--netlist", required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--chain", type=int, required=True)
    step.add_argument("--position", type=int)
    step.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        if arguments.command == "break":
            break_chain(arguments)
            return 0
        return judge(arguments)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check-scan: FAIL (could not run) {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
