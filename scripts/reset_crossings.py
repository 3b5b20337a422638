#!/usr/bin/env python3
"""Reset-domain crossings of the RTL top, from its elaborated netlist."""

import argparse
import collections
import json
import os
import shlex
import subprocess
import sys
import time

PAD_RESETS = ("rst_bx_n", "rst_ro_n", "rst_link_n")
CLOCKS = ("clk_bx", "clk_ro", "clk_link")
TEST_MODE = "test_mode"

# Kit cells behind the clock wrappers: the pin that carries the functional
# clock, the pin that must be test_mode for that choice to hold, and whether
# the cell gates the clock
CLOCK_CELLS = {
    "sg13g2_mux2_2": ("A0", "S", False),
    "sg13g2_slgcp_1": ("CLK", None, True),
}
GATE_PINS = ("GATE",)

# SRAM pins by role
SRAM_READ_DATA = "B_DOUT"
SRAM_READ_PINS = ("B_ADDR", "B_MEN", "B_REN")
SRAM_WRITE_ENABLE = ("A_MEN", "A_WEN")
SRAM_WRITE_PINS = ("A_ADDR", "A_DIN", "A_BM")
SRAM_WRITE_CLOCK = "A_CLK"

REGISTER_TYPES = {"$aldff", "$aldffe", "$adff", "$adffe", "$dff", "$dffe"}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}


class CheckError(Exception):
    pass


def fail(message):
    print(f"reset crossings: FAIL: {message}")
    sys.exit(1)


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    if isinstance(value, int):
        return value
    return int(value, 2) if set(value) <= {"0", "1"} else default


# elaboration
def elaborate(design_path, libraries, yosys, work, timeout):
    try:
        with open(design_path) as handle:
            design = json.load(handle)
        files = design["files"]
        top = design["top"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the RTL list from {design_path}: {error}")
    root = os.path.dirname(os.path.abspath(design_path))
    paths = []
    for path in files:
        for candidate in (path, os.path.join(root, path)):
            if os.path.isfile(candidate):
                paths.append(os.path.abspath(candidate))
                break
        else:
            raise CheckError(f"missing source {path}")
    for library in libraries:
        if not os.path.isfile(library):
            raise CheckError(f"missing library {library}")

    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "netlist.json")
    if os.path.exists(netlist):
        os.remove(netlist)
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -lib {library}\n")
        handle.write(f"read_slang --top {top} {' '.join(paths)}\n")
        handle.write(f"hierarchy -check -top {top}\nproc\nflatten\nmemory\nopt_clean\n")
        handle.write(f"write_json {netlist}\n")
    log_path = os.path.join(work, "elaborate.log")
    command = [*shlex.split(yosys), "-q", "-l", log_path, "-s", script]
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=environment)
    except FileNotFoundError:
        raise CheckError(f"elaboration tool not found: {command[0]}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"elaboration ran past {timeout} s, see {log_path}")
    if result.returncode != 0 or not os.path.isfile(netlist):
        tail = (result.stderr or result.stdout).strip().splitlines()[-5:]
        raise CheckError(f"elaboration failed ({result.returncode}), see {log_path}: " + " / ".join(tail))
    with open(netlist) as handle:
        data = json.load(handle)
    if top not in data.get("modules", {}):
        raise CheckError(f"no module {top} in {netlist}")
    return data["modules"][top], paths


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        self.inputs = {}
        self.names = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.inputs[bit] = (name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin, index)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    known = self.names.get(bit)
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    if known is None or (label.count("."), len(label)) < (known.count("."), len(known)):
                        self.names[bit] = label

    def name(self, bit):
        return self.names.get(bit, f"net {bit}")

    def input_name(self, bit):
        entry = self.inputs.get(bit)
        return entry[0] if entry else None

    def through_buffers(self, bit):
        while isinstance(bit, int) and bit in self.driver:
            cell_name, pin, index = self.driver[bit]
            cell = self.cells[cell_name]
            if cell["type"] not in ("$pos", "$buf"):
                break
            bit = cell["connections"]["A"][index]
        return bit

    def functional_driver(self, bit):
        """The net behind buffers and test-mode bypasses, as in functional mode."""
        while True:
            bit = self.through_buffers(bit)
            if not isinstance(bit, int) or bit not in self.driver:
                return bit
            cell_name, pin, index = self.driver[bit]
            cell = self.cells[cell_name]
            if cell["type"] != "$mux" or not self.is_test_mode(cell["connections"]["S"][0]):
                return bit
            bit = cell["connections"]["A"][index]

    def is_test_mode(self, bit):
        return self.input_name(self.through_buffers(bit)) == TEST_MODE

    # Which input bits one output bit depends on
    def dependencies(self, cell, pin, index):
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        inputs = [p for p, d in directions.items() if d == "input"]
        if kind in BITWISE and all(len(connections[p]) == len(connections[pin]) for p in inputs):
            return [connections[p][index] for p in inputs]
        if kind == "$mux":
            return [connections["A"][index], connections["B"][index], *connections["S"]]
        if kind == "$bwmux":
            return [connections["A"][index], connections["B"][index], connections["S"][index]]
        if kind == "$pmux":
            width = len(connections["Y"])
            return [connections["A"][index], *connections["B"][index::width], *connections["S"]]
        if kind == "$bmux":
            width = len(connections["Y"])
            return [*connections["A"][index::width], *connections["S"]]
        if kind == "$demux":
            width = len(connections["A"])
            return [connections["A"][index % width], *connections["S"]]
        if kind in ("$add", "$sub"):
            bits = []
            for p in ("A", "B"):
                operand = connections[p]
                bits += operand[:index + 1]
                if parameter(cell, f"{p}_SIGNED"):
                    bits.append(operand[-1])
            return bits
        return [bit for p in inputs for bit in connections[p]]


class Check:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = netlist.cells
        self.registers = {}
        self.sram_reads = {}
        self.reset_memo = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in REGISTER_TYPES:
                for index, bit in enumerate(cell["connections"]["Q"]):
                    self.registers[bit] = (name, index)
            elif kind.startswith(("$dff", "$sdff", "$dlatch", "$adlatch", "$sr", "$ff", "$_")):
                raise CheckError(f"register {name} of type {kind} is not supported")
            elif kind.startswith("$mem"):
                raise CheckError(f"memory {name} was not mapped to registers")
            elif SRAM_READ_DATA in cell["connections"]:
                for bit in cell["connections"][SRAM_READ_DATA]:
                    self.sram_reads[bit] = name
        if not self.registers:
            raise CheckError("no registers found")

    # register names from the elaborated cell names
    @staticmethod
    def register_name(cell_name):
        return cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else cell_name

    def source_file(self, cell_name):
        source = self.cells[cell_name].get("attributes", {}).get("src", "")
        return os.path.basename(source.split(":")[0])

    # clocks
    def clock_of(self, bit, where):
        """Root clock of a clock pin, and the clock gates on its way."""
        gates = []
        seen = 0
        while True:
            seen += 1
            if seen > 64:
                raise CheckError(f"clock of {where} does not end at a port")
            bit = self.netlist.through_buffers(bit)
            port = self.netlist.input_name(bit)
            if port is not None:
                if port not in CLOCKS:
                    raise CheckError(f"{where} is clocked by port {port}, not a functional clock")
                return port, tuple(gates)
            if bit not in self.netlist.driver:
                raise CheckError(f"clock of {where} is undriven or constant")
            cell_name, pin, index = self.netlist.driver[bit]
            cell = self.cells[cell_name]
            entry = CLOCK_CELLS.get(cell["type"])
            if entry is None:
                raise CheckError(f"clock of {where} passes {cell['type']} {cell_name}")
            clock_pin, select_pin, gate = entry
            if select_pin and not self.netlist.is_test_mode(cell["connections"][select_pin][0]):
                raise CheckError(f"clock mux {cell_name} is not selected by {TEST_MODE}")
            if gate:
                gates.append(cell_name)
            bit = cell["connections"][clock_pin][0]

    # reset assertion
    def reset_sources(self, bit, level, where):
        """Pad resets that assert this net to level, each with the clock it
        asserts on ('async' where it asserts at any moment)."""
        key = (bit, level)
        if key in self.reset_memo:
            result = self.reset_memo[key]
            if result is None:
                raise CheckError(f"reset of {where} loops back on itself")
            return result
        self.reset_memo[key] = None
        result = self._reset_sources(bit, level, where)
        self.reset_memo[key] = result
        return result

    def _reset_sources(self, bit, level, where):
        net = self.netlist
        if not isinstance(bit, int):
            if bit in ("0", "1") and int(bit) == level:
                raise CheckError(f"reset of {where} is tied asserted")
            if bit in ("0", "1"):
                return frozenset()
            raise CheckError(f"reset of {where} is tied to '{bit}'")
        port = net.input_name(bit)
        if port is not None:
            if port in PAD_RESETS and level == 0:
                return frozenset({(port, "async")})
            raise CheckError(f"unknown reset source: {where} is reset from port {port} at level {level}")
        if bit not in net.driver:
            raise CheckError(f"reset of {where} is undriven ({net.name(bit)})")
        cell_name, pin, index = net.driver[bit]
        cell = self.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        label = net.name(bit)
        if kind in ("$pos", "$buf"):
            return self.reset_sources(connections["A"][index], level, where)
        if kind in ("$not", "$logic_not") and len(connections["A"]) == 1:
            return self.reset_sources(connections["A"][0], 1 - level, where)
        # a join asserts when any of its inputs asserts
        joins = {0: ("$and", "$logic_and", "$reduce_and"), 1: ("$or", "$logic_or", "$reduce_or")}
        if kind in joins[level]:
            if kind in ("$and", "$or"):
                inputs = [connections["A"][index], connections["B"][index]]
            else:
                inputs = [*connections["A"], *connections.get("B", [])]
            result = frozenset()
            for source in inputs:
                result |= self.reset_sources(source, level, where)
            return result
        # the test-mode bypasses are judged in functional mode
        if kind == "$mux" and len(connections["S"]) == 1:
            if net.is_test_mode(connections["S"][0]):
                return self.reset_sources(connections["A"][index], level, where)
        if kind in REGISTER_TYPES:
            result = frozenset()
            reset = self.register_reset(cell_name)
            if reset is not None:
                reset_bit, polarity, values = reset
                if values[index] == str(level):
                    result |= self.reset_sources(reset_bit, polarity, where)
            clock, _ = self.clock_of(connections["CLK"][0], self.register_name(cell_name))
            for pad, _ in self.reset_sources(connections["D"][index], level, where):
                result |= {(pad, clock)}
            return result
        raise CheckError(f"unknown reset source: {where} is reset through {label}, driven by {kind} {cell_name}")

    def register_reset(self, cell_name):
        cell = self.cells[cell_name]
        connections = cell["connections"]
        if "ALOAD" in connections:
            values = connections["AD"]
            if any(isinstance(value, int) for value in values):
                raise CheckError(f"register {cell_name} loads a signal asynchronously")
            return connections["ALOAD"][0], parameter(cell, "ALOAD_POLARITY"), values
        if "ARST" in connections:
            width = len(connections["Q"])
            value = format(parameter(cell, "ARST_VALUE"), f"0{width}b")[::-1]
            return connections["ARST"][0], parameter(cell, "ARST_POLARITY"), value
        return None


class Cones:
    """Registers in the combinational fan-in of a net, seen through a leaf
    function that turns each register bit into the keys it stands for."""

    def __init__(self, check, leaf):
        self.check = check
        self.net = check.netlist
        self.leaf = leaf
        self.memo = {}

    def predecessors(self, bit):
        if not isinstance(bit, int) or bit in self.net.inputs:
            return None, frozenset()
        if bit in self.check.registers:
            return None, self.leaf(bit)
        # An SRAM's read data follows its read pins, so an asynchronous clear
        # of the read address is seen by whoever samples the data.
        if bit in self.check.sram_reads:
            pins = self.net.cells[self.check.sram_reads[bit]]["connections"]
            return [b for pin in SRAM_READ_PINS for b in pins[pin]], None
        if bit not in self.net.driver:
            return None, frozenset()
        cell_name, pin, index = self.net.driver[bit]
        cell = self.net.cells[cell_name]
        if not cell["type"].startswith("$"):
            raise CheckError(f"data passes kit cell {cell['type']} {cell_name}")
        return self.net.dependencies(cell, pin, index), None

    def of(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        stack = [(bit, False)]
        open_bits = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            inputs, value = self.predecessors(current)
            if inputs is None:
                self.memo[current] = value
                continue
            if expanded:
                open_bits.discard(current)
                result = frozenset()
                for source in inputs:
                    result |= self.memo[source]
                self.memo[current] = result
                continue
            open_bits.add(current)
            stack.append((current, True))
            for source in inputs:
                if source not in self.memo:
                    if source in open_bits:
                        raise CheckError(f"combinational loop through {self.net.name(source)}")
                    stack.append((source, False))
        return self.memo[bit]


Receiver = collections.namedtuple("Receiver", "label cell clock reset covered data synchronizer")


def judge(check):
    net = check.netlist

    # each register's clock and covering resets
    register_info = {}
    gate_covers = collections.defaultdict(list)
    for cell_name in sorted({name for name, _ in check.registers.values()}):
        cell = check.cells[cell_name]
        label = check.register_name(cell_name)
        clock, gates = check.clock_of(cell["connections"]["CLK"][0], label)
        reset = check.register_reset(cell_name)
        sources = frozenset() if reset is None else check.reset_sources(reset[0], reset[1], label)
        # A receiver is covered only by a reset that asserts as the source's
        # does, at any moment. A copy that asserts later on the receiver's
        # clock leaves it a cycle or more to take a half-cleared value and
        # hand it on to logic that no reset reaches.
        covered = frozenset(pad for pad, mode in sources if mode == "async")
        register_info[cell_name] = (clock, reset, sources, covered)
        for gate in gates:
            gate_covers[gate].append(covered)

    # a source register stands for its reset
    def reset_key(bit):
        cell_name, _ = check.registers[bit]
        reset = register_info[cell_name][1]
        return frozenset() if reset is None else frozenset({(reset[0], reset[1])})

    key_cones = Cones(check, reset_key)
    key_sources = {}

    def sources_of(key):
        if key not in key_sources:
            key_sources[key] = check.reset_sources(key[0], key[1], net.name(key[0]))
        return key_sources[key]

    # receivers: registers, clock gates and SRAM write ports
    receivers = []
    for cell_name, (clock, reset, sources, covered) in register_info.items():
        connections = check.cells[cell_name]["connections"]
        enable = connections.get("EN", [])
        data = [[d, *enable] for d in connections["D"]]
        # The first stage of a data synchronizer, and the second stage of a
        # clocked reset copy, whose first stage the pad clears between edges
        # by design. Each takes one register bit. A further stage follows
        # both, except in the two-stage clk_bx copy, which feeds only data
        # inputs of clk_bx registers and so leaves its second stage a whole
        # 25 ns period to settle.
        first_stage = ((check.source_file(cell_name) == "eoc_sync.sv" and cell_name.endswith("stage_1"))
                       or (check.source_file(cell_name) == "eoc_reset_sync.sv" and cell_name.endswith("stage_2")))
        synchronizer = (first_stage and len(data) == 1 and not enable
                        and net.functional_driver(connections["D"][0]) in check.registers)
        reset_name = net.name(reset[0]) if reset else "none"
        receivers.append(Receiver(check.register_name(cell_name), cell_name, clock, reset_name, covered,
                                  data, synchronizer))

    # A clock gate is judged with the resets of the registers behind it,
    # because a pulse it lets through while they are all cleared does no
    # harm. One that clocks no register drives a port and has no reset.
    gate_types = {kind for kind, (_, _, gate) in CLOCK_CELLS.items() if gate}
    for gate in sorted(name for name, cell in check.cells.items() if cell["type"] in gate_types):
        cell = check.cells[gate]
        clock, _ = check.clock_of(cell["connections"]["CLK"][0], gate)
        covers = gate_covers.get(gate)
        covered = frozenset.intersection(*covers) if covers else frozenset()
        data = [[bit for pin in GATE_PINS for bit in cell["connections"][pin]]]
        receivers.append(Receiver(gate, gate, clock, "reset of its registers", covered, data, False))

    # A write port belongs to the reset of the registers that enable it: a
    # word written while they clear is never published as valid.
    enable_cones = Cones(check, lambda bit: frozenset({check.registers[bit][0]}))
    for name, cell in check.cells.items():
        if SRAM_READ_DATA not in cell["connections"]:
            continue
        pins = cell["connections"]
        clock, _ = check.clock_of(pins[SRAM_WRITE_CLOCK][0], name)
        writers = set()
        for bit in (b for pin in SRAM_WRITE_ENABLE for b in pins[pin]):
            writers |= enable_cones.of(bit)
        if not writers:
            raise CheckError(f"write enable of {name} comes from no register")
        covered = frozenset.intersection(*(register_info[writer][3] for writer in writers))
        data = [[bit for pin in SRAM_WRITE_PINS for bit in pins[pin]]]
        receivers.append(Receiver(f"{name} write port", name, clock, "reset of its write enable", covered,
                                  data, False))

    # judge every receiver bit
    hazards = []
    synchronizers = 0
    for number, receiver in enumerate(receivers):
        for index, bits in enumerate(receiver.data):
            keys = frozenset()
            for bit in bits:
                keys |= key_cones.of(bit)
            bad = {}
            for key in keys:
                pads = {pad for pad, mode in sources_of(key)
                        if pad not in receiver.covered and mode != receiver.clock}
                if pads:
                    bad[key] = pads
            if bad and receiver.synchronizer:
                synchronizers += 1
                continue
            if bad:
                hazards.append((number, index, bits, bad))

    # name the source registers of each hazard
    findings = collections.defaultdict(lambda: {"pads": set(), "bits": set()})
    bad_keys = {key for *_, bad in hazards for key in bad}
    register_cones = Cones(check, lambda bit: frozenset({bit}) if reset_key(bit) & bad_keys else frozenset())
    for number, index, bits, bad in hazards:
        receiver = receivers[number]
        sources = frozenset()
        for bit in bits:
            sources |= register_cones.of(bit)
        for source in sources:
            source_cell, _ = check.registers[source]
            key = next(iter(reset_key(source)))
            if key not in bad:
                continue
            entry = findings[(source_cell, number)]
            entry["pads"] |= bad[key]
            entry["bits"].add(index)

    summary = {
        "registers": len(register_info),
        "register_bits": len(check.registers),
        "receivers": len(receivers),
        "synchronizers": synchronizers,
        "reset_nets": {net.name(key[0]): sorted(sources_of(key)) for key in key_sources},
        "register_info": register_info,
        "receivers_list": receivers,
        "check": check,
    }
    return findings, summary


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def describe_sources(sources):
    """Pad resets of a net; a clock follows a pad that asserts the net only
    on that clock's edge."""
    parts = []
    for pad in PAD_RESETS:
        modes = {mode for name, mode in sources if name == pad}
        if "async" in modes:
            parts.append(pad)
        elif modes:
            parts.append(f"{pad} on {', '.join(sorted(modes))}")
    return ", ".join(parts) or "none"


def collapse(names):
    """queue[0], queue[1] .. as queue[0..3]"""
    words = collections.defaultdict(list)
    for name in names:
        base, _, index = name.rpartition("[")
        if base and index.rstrip("]").isdigit():
            words[base].append(int(index.rstrip("]")))
        else:
            words[name].append(None)
    parts = []
    for base, indexes in sorted(words.items()):
        if indexes == [None]:
            parts.append(base)
        else:
            indexes.sort()
            contiguous = indexes == list(range(indexes[0], indexes[-1] + 1))
            if len(indexes) > 1 and contiguous:
                parts.append(f"{base}[{indexes[0]}..{indexes[-1]}]")
            else:
                parts.append(f"{base}[{','.join(str(i) for i in indexes)}]")
    return ", ".join(parts)


def report(findings, summary, seconds):
    check = summary["check"]
    net = check.netlist
    print(f"reset crossings: {summary['registers']} registers ({summary['register_bits']} bits), "
          f"{summary['receivers']} receivers, {plural(summary['synchronizers'], 'synchronizer first stage')} passed")
    print("reset nets of the source registers, with the pad resets that assert them:")
    for name, sources in sorted(summary["reset_nets"].items()):
        print(f"  {name}: {describe_sources(sources)}")

    # one group per pair of resets, one line per source register
    groups = collections.defaultdict(lambda: collections.defaultdict(lambda: [set(), set()]))
    for (source_cell, number), entry in findings.items():
        receiver = summary["receivers_list"][number]
        clock, reset, _, _ = summary["register_info"][source_cell]
        group = (tuple(sorted(entry["pads"])), net.name(reset[0]), receiver.clock, receiver.reset,
                 receiver.covered)
        row = groups[group][(check.register_name(source_cell), clock)]
        row[0].add(receiver.label)
        row[1] |= {(receiver.label, index) for index in entry["bits"]}
    for (pads, source_reset, clock, receiver_reset, covered), rows in sorted(groups.items()):
        receiver_pads = ", ".join(pad for pad in PAD_RESETS if pad in covered) or "none"
        print(f"FAIL crossing under {' or '.join(pads)} alone: sources reset by {source_reset} "
              f"({describe_sources(summary['reset_nets'][source_reset])}), receivers on {clock} reset by "
              f"{receiver_reset} ({receiver_pads})")

        # sources that feed the same receivers share a line
        lines = collections.defaultdict(lambda: [[], set()])
        for (source, source_clock), (receivers, bits) in rows.items():
            line = lines[(source_clock, collapse(receivers))]
            line[0].append(source)
            line[1] |= bits
        for (source_clock, receivers), (sources, bits) in sorted(lines.items(), key=lambda item: collapse(item[1][0])):
            print(f"  {collapse(sources)} ({source_clock}) -> {receivers} ({plural(len(bits), 'receiving bit')})")
    pairs = len(findings)
    print(f"reset crossings: {plural(pairs, 'source and receiver pair')} in {plural(len(groups), 'group')}, "
          f"{seconds:.0f} s")
    if pairs:
        print("FAIL reset crossings")
        sys.exit(1)
    print("PASS reset crossings: no register samples a clear of another reset")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the copy")
    parser.add_argument("--lib", action="append", default=[], help="Liberty views of the kit's cells and macros")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    started = time.time()
    try:
        module, _ = elaborate(args.design, args.lib, args.yosys, args.work, args.timeout)
        findings, summary = judge(Check(Netlist(module)))
    except CheckError as error:
        fail(str(error))
    report(findings, summary, time.time() - started)


if __name__ == "__main__":
    main()
