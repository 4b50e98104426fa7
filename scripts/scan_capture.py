#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_capture.py  Scan capture pattern and its check against the RTL
# ----------------------------------------------------------------------------
"""load: write a random scan load for the netlist testbench, the same state
for the RTL testbench, and both testbenches' includes. compare: check the
netlist's unload against the RTL's next state, scan cell by scan cell.
fault: write a copy of the top netlist with one gate's function changed."""

import argparse
import collections
import pathlib
import random
import re
import sys

CHAINS = 72
REGISTER_BITS = 1024
MACRO_BITS = 64
PRIM_DATA_BITS = 340


def read_map(path):
    scan, plain, macros = [], [], []
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "scan":
                chain, position, cell, load_parity, unload_parity, name = fields[1:]
                scan.append((int(chain), int(position), cell, int(load_parity), int(unload_parity), name))
            elif fields[0] == "plain":
                plain.append(tuple(fields[1:]))
            elif fields[0] == "macro":
                macros.append(fields[1])
            else:
                raise ValueError(f"{path}: unparsed line '{line.strip()}'")
    if not scan:
        raise ValueError(f"{path}: no scan cells")
    return scan, plain, macros


def chain_lengths(scan):
    lengths = collections.Counter(row[0] for row in scan)
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError(f"map holds chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


# ============================================================================
# RTL flops
# ============================================================================
# The RTL as Yosys reads it, after proc and flatten. A netlist flop is named
# after one of the nets on its output, which can be a port or an assign
# target rather than the register itself (tag_data for out_mask). Every
# alias is traced to the flop that drives it in the RTL.
class Rtl:
    FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
             "$dffsr", "$dffsre"}
    FLOP_CONTROLS = ("\\CLK", "\\EN", "\\SRST", "\\ARST", "\\ALOAD", "\\AD", "\\SET", "\\CLR")
    OUTPUTS = {"\\Y", "\\Q", "\\X", "\\CO", "\\DATA", "\\GCLK", "\\rdata_out"}
    BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$buf", "$pos", "$mux", "$bwmux"}

    def __init__(self, path):
        self.wires = {}
        self.memories = {}
        self.row_words = {}
        self.parent = {}
        self.cells = []
        cell = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "wire":
                    width, offset, upto = 1, 0, False
                    position = 1
                    while position < len(words) - 1:
                        if words[position] == "width":
                            width = int(words[position + 1])
                            position += 2
                        elif words[position] == "offset":
                            offset = int(words[position + 1])
                            position += 2
                        elif words[position] in ("input", "output", "inout"):
                            position += 2
                        elif words[position] == "upto":
                            upto = True
                            position += 1
                        else:
                            position += 1
                    self.wires[words[-1][1:]] = (width, offset, upto)
                elif words[0] == "memory":
                    width = int(words[words.index("width") + 1]) if "width" in words else 1
                    size = int(words[words.index("size") + 1])
                    offset = int(words[words.index("offset") + 1]) if "offset" in words else 0
                    self.memories[words[-1][1:]] = (width, size, offset)
                elif words[0] == "cell":
                    cell = {"type": words[1], "parameters": {}, "ports": {}}
                elif words[0] == "parameter" and cell is not None:
                    cell["parameters"][words[1]] = " ".join(words[2:])
                elif words[0] == "connect" and cell is not None:
                    cell["ports"][words[1]] = self.signal(words[2:])
                elif words[0] == "connect":
                    left, right = self.split_connect(words[1:])
                    for a, b in zip(left, right):
                        self.union(a, b)
                elif words[0] == "end" and cell is not None:
                    if cell["type"] == "$buf":
                        for a, b in zip(cell["ports"]["\\A"], cell["ports"]["\\Y"]):
                            self.union(a, b)
                    else:
                        self.cells.append(cell)
                    cell = None

        # Flop bits and the driver of every other bit
        self.flop_bits = {}
        self.flop_of = {}
        self.driver = {}
        for cell in self.cells:
            if cell["type"] in self.FLOPS:
                for index, bit in enumerate(cell["ports"]["\\Q"]):
                    self.flop_bits[bit] = (cell, index)
                    self.flop_of[self.find(bit)] = bit
            else:
                for port, bits in cell["ports"].items():
                    if port in self.OUTPUTS:
                        for index, bit in enumerate(bits):
                            if not isinstance(bit, str):
                                self.driver[self.find(bit)] = (cell, port, index)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, a, b):
        if isinstance(a, str) or isinstance(b, str):
            return
        root_a, root_b = self.find(a), self.find(b)
        if root_a != root_b:
            self.parent[root_a] = root_b

    # Signal bits, least significant first: (wire, index from 0) or a
    # constant character
    def signal(self, words):
        bits, _ = self.parse(words, 0)
        return bits

    def parse(self, words, position):
        word = words[position]
        if word == "{":
            parts = []
            position += 1
            while words[position] != "}":
                part, position = self.parse(words, position)
                parts.append(part)
            return [bit for part in reversed(parts) for bit in part], position + 1
        constant = re.match(r"^(\d+)'([01xzm-]*)$", word)
        if constant:
            return list(reversed(constant.group(2))), position + 1
        name = word[1:]
        width = self.wires.get(name, (1, 0, False))[0]
        if position + 1 < len(words):
            select = re.match(r"^\[(\d+)(?::(\d+))?\]$", words[position + 1])
            if select:
                high = int(select.group(1))
                low = int(select.group(2)) if select.group(2) else high
                return [(name, index) for index in range(low, high + 1)], position + 2
        return [(name, index) for index in range(width)], position + 1

    def split_connect(self, words):
        left, position = self.parse(words, 0)
        right, _ = self.parse(words, position)
        return left, right

    # (variable, bit from 0) for a register, (memory[element], bit) for a
    # memory word, or None
    def resolve(self, name):
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        candidates = []
        if match:
            candidates.append((match.group(1), int(match.group(2))))
        candidates.append((name, None))
        for wire, index in candidates:
            if wire not in self.wires:
                continue
            width, offset, upto = self.wires[wire]
            position = 0 if index is None else index - offset
            if upto:
                position = width - 1 - position
            if not 0 <= position < width:
                continue
            flop = self.flop_of.get(self.find((wire, position)))
            return ("register",) + flop if flop else None
        match = re.match(r"^(.*)\[(\d+)\]\[(\d+)\]$", name)
        if match and match.group(1) in self.memories:
            memory, row, bit = match.group(1), int(match.group(2)), int(match.group(3))
            width, _, offset = self.memories[memory]
            words = self.row_words.get(memory, 1)
            return ("memory", f"{memory}[{offset + row * words + bit // width}]", bit % width)
        return None

    # Synthesis can map a memory in rows of several words (credit_count as
    # two rows of four), with word i of a row in bits i * width and up.
    def set_rows(self, names):
        for name in names:
            match = re.match(r"^(.*)\[(\d+)\]\[(\d+)\]$", name)
            if match and match.group(1) in self.memories:
                width = self.memories[match.group(1)][0]
                words = int(match.group(3)) // width + 1
                self.row_words[match.group(1)] = max(self.row_words.get(match.group(1), 1), words)

    # ------------------------------------------------------------------------
    # Merged flops
    # ------------------------------------------------------------------------
    # Synthesis keeps one flop of a group with the same clock, controls and
    # next-state logic. Such groups are found by hashing each flop's inputs
    # over a few levels of logic; a flop output hashes as its group.
    def cone(self, bit, depth, group, memo):
        if isinstance(bit, str):
            return bit
        root = self.find(bit)
        if root in self.flop_of:
            flop = self.flop_of[root]
            return ("flop", group.get(flop, flop))
        key = (root, depth)
        if key not in memo:
            memo[key] = self.cone_of_driver(root, depth, group, memo)
        return memo[key]

    def cone_of_driver(self, root, depth, group, memo):
        driver = self.driver.get(root)
        if driver is None or depth == 0:
            return ("net", root)
        cell, port, index = driver
        width = len(cell["ports"][port])
        inputs = []
        for name, bits in sorted(cell["ports"].items()):
            if name in self.OUTPUTS:
                continue
            if cell["type"] in self.BITWISE and len(bits) == width:
                bits = [bits[index]]
            inputs.append(tuple(self.cone(member, depth - 1, group, memo) for member in bits))
        identity = id(cell) if cell["type"].startswith("\\") else 0
        parameters = tuple(sorted(cell["parameters"].items()))
        return hash((cell["type"], parameters, port, index, tuple(inputs), identity))

    @staticmethod
    def bit_of(value, index):
        constant = re.fullmatch(r"\d+'([01xz]+)", value)
        if constant and len(constant.group(1)) > 1:
            return constant.group(1)[::-1][index]
        return value

    def flop_signature(self, bit, depth, group, memo):
        cell, index = self.flop_bits[bit]
        controls = []
        for name in self.FLOP_CONTROLS:
            if name in cell["ports"]:
                bits = cell["ports"][name]
                controls.append(self.cone(bits[index if len(bits) > 1 else 0], depth, group, memo))
        parameters = tuple((key, self.bit_of(value, index))
                           for key, value in sorted(cell["parameters"].items()) if key != "\\WIDTH")
        return (cell["type"], parameters, tuple(controls), self.cone(cell["ports"]["\\D"][index], depth, group, memo))

    # Twin in the known flops for each unset flop that has one
    def twins(self, unset, known, depth=8):
        group = {}
        for _ in range(4):
            memo = {}
            signatures = {}
            for bit in known:
                signatures.setdefault(self.flop_signature(bit, depth, group, memo), bit)
            found = 0
            for bit in unset:
                if bit in group:
                    continue
                twin = signatures.get(self.flop_signature(bit, depth, group, memo))
                if twin is not None:
                    group[bit] = group.get(twin, twin)
                    found += 1
            if not found:
                break
        return group


# Enum-typed registers are written bit by bit, because the four-state
# simulator wants a cast for a whole value. Every other register takes its
# whole packed value, which keeps multi-dimensional packed arrays in order.
def enum_names(rtl_files):
    types, names = set(), set()
    texts = [pathlib.Path(path).read_text() for path in rtl_files]
    for text in texts:
        types |= set(re.findall(r"typedef\s+enum\b[^{]*\{[^}]*\}\s*(\w+)\s*;", text))
    for text in texts:
        for type_name in types:
            names |= set(re.findall(rf"^\s*{type_name}\s+(\w+)", text, re.M))
    return names


def leaf(path):
    return re.sub(r"\[\d+\]$", "", path).split(".")[-1]


def escaped(path):
    return "\\" + path + " "


# ============================================================================
# RTL state
# ============================================================================
# Every RTL register or memory word on gclk, with the source of each bit:
# a scan cell, a flop off the chains, a twin (a flop merged into a scan cell
# by synthesis) or settle (a flop that synthesis removed as constant, given
# the value that the RTL's own next state gives it from the same load).
def rtl_state(scan, plain, rtl):
    targets = {}
    unmapped = []
    rtl.set_rows(row[5] for row in scan)

    def place(path, kind, bit, source):
        entry = targets.setdefault(path, {"kind": kind, "bits": {}})
        if bit in entry["bits"]:
            raise ValueError(f"{source} and {entry['bits'][bit]} both map to {path} bit {bit}")
        entry["bits"][bit] = source

    for row in scan:
        resolved = rtl.resolve(row[5])
        if resolved is None:
            unmapped.append(row)
            continue
        place(resolved[1], resolved[0], resolved[2], ("scan", row[2]))
    clocked = [row for row in plain if row[1] == "gclk"]
    for index, (cell, _, name) in enumerate(clocked):
        resolved = rtl.resolve(name)
        if resolved is None or resolved[0] != "register":
            raise ValueError(f"{cell}: no RTL register {name}")
        place(resolved[1], "register", resolved[2], ("plain", index))

    known = [(path, bit) for path, entry in targets.items() if entry["kind"] == "register" for bit in entry["bits"]]
    known_set = set(known)
    tck = rtl.find(("tck", 0))
    unset = []
    held = 0
    for bit, (cell, _) in rtl.flop_bits.items():
        if bit in known_set:
            continue
        if rtl.find(cell["ports"]["\\CLK"][0]) == tck:
            held += 1
        else:
            unset.append(bit)
    twins = rtl.twins(unset, known)
    for bit in unset:
        if bit in twins:
            place(bit[0], "register", bit[1], ("twin", twins[bit]))
        else:
            place(bit[0], "register", bit[1], ("settle",))
    return targets, clocked, unmapped, held


# Enum-typed registers and memory words are written bit by bit
def bitwise(path, entry, enums):
    return entry["kind"] == "memory" or leaf(path) in enums


# ============================================================================
# Includes
# ============================================================================
def write_includes(targets, clocked, macros, rtl_files, directory):
    enums = enum_names(rtl_files)
    settled = [path for path, entry in targets.items()
               if any(source[0] == "settle" for source in entry["bits"].values())]

    lines = ["// Written by scripts/scan_capture.py from the scan chain map",
             f"localparam int REGISTERS = {len(targets)};",
             f"localparam int STATES    = {len(clocked) + len(macros)};",
             f"localparam int SETTLED   = {max(len(settled), 1)};",
             "",
             f"logic [{REGISTER_BITS - 1}:0] load_value   [REGISTERS];",
             f"logic [{MACRO_BITS - 1}:0]   state_value  [STATES];",
             f"logic [{REGISTER_BITS - 1}:0] settle_value [SETTLED];",
             f"logic [{REGISTER_BITS - 1}:0] combined;",
             "",
             "task automatic deposit_state();"]
    for index, (path, entry) in enumerate(targets.items()):
        if bitwise(path, entry, enums):
            for bit in sorted(entry["bits"]):
                lines.append(f"  dut.{path}[{bit}] = load_value[{index}][{bit}];")
        else:
            lines.append(f"  dut.{path} = load_value[{index}];")
    for index, macro in enumerate(macros, len(clocked)):
        lines.append(f"  dut.{macro}.rdata_out = state_value[{index}];")
    lines += ["endtask", "", "task automatic settle_save();"]
    for index, path in enumerate(settled):
        lines.append(f"  settle_value[{index}] = dut.{path};")
    lines += ["endtask", "", "task automatic settle_apply();"]
    paths = list(targets)
    for index, path in enumerate(settled):
        entry = targets[path]
        bits = sorted(bit for bit, source in entry["bits"].items() if source[0] == "settle")
        if bitwise(path, entry, enums):
            lines += [f"  dut.{path}[{bit}] = settle_value[{index}][{bit}];" for bit in bits]
            continue
        lines.append(f"  combined = load_value[{paths.index(path)}];")
        lines += [f"  combined[{bit}] = settle_value[{index}][{bit}];" for bit in bits]
        lines.append(f"  dut.{path} = combined;")
    lines += ["endtask", "", "task automatic read_back(input int file);"]
    for index, path in enumerate(targets):
        lines.append(f"  $fwrite(file, \"{index} %b\\n\", dut.{path});")
    lines += ["endtask", ""]
    (directory / "scan_capture_rtl.svh").write_text("\n".join(lines))

    # Plain flops hold the inverted state in IQN
    lines = ["// Written by scripts/scan_capture.py from the scan chain map",
             f"localparam int STATES = {len(clocked) + len(macros)};",
             "",
             f"logic [{MACRO_BITS - 1}:0] state_value [STATES];",
             "",
             "task automatic deposit_state();"]
    for index, (cell, _, _) in enumerate(clocked):
        lines.append(f"  dut.{escaped(cell)}.IQN = ~state_value[{index}][0];")
    for index, macro in enumerate(macros, len(clocked)):
        lines.append(f"  dut.{escaped(macro)}.rdata_out = state_value[{index}];")
    lines += ["endtask", ""]
    (directory / "scan_capture_netlist.svh").write_text("\n".join(lines))


# ============================================================================
# Load
# ============================================================================
def load(arguments):
    scan, plain, macros = read_map(arguments.map)
    lengths = chain_lengths(scan)
    cycles = max(lengths.values())
    rtl = Rtl(arguments.rtlil)
    targets, clocked, unmapped, held = rtl_state(scan, plain, rtl)
    generator = random.Random(arguments.seed)
    include_directory = pathlib.Path(arguments.include_dir)
    include_directory.mkdir(parents=True, exist_ok=True)
    write_includes(targets, clocked, macros, arguments.rtl, include_directory)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Scan-in stream, first cycle first. Cell k of a chain of L cells takes
    # the bit sent at cycle cycles - 1 - k.
    stream = [[0] * CHAINS for _ in range(cycles)]
    value = {}
    for chain, position, cell, load_parity, _, _ in scan:
        bit = generator.getrandbits(1)
        value[("scan", cell)] = bit
        stream[cycles - 1 - position][chain] = bit ^ load_parity
    with open(out / "scan_load.hex", "w") as handle:
        for vector in stream:
            word = sum(bit << chain for chain, bit in enumerate(vector))
            handle.write(f"{word:018x}\n")

    # Flops off the chains on gclk and macro read data
    with open(out / "state.hex", "w") as handle:
        for index in range(len(clocked)):
            value[("plain", index)] = generator.getrandbits(1)
            handle.write(f"{value[('plain', index)]:016x}\n")
        for _ in macros:
            handle.write(f"{generator.getrandbits(MACRO_BITS):016x}\n")

    # RTL registers. A bit that the RTL settles starts at 0, because x would
    # stay x through logic such as remaining & (remaining - 1).
    sources = {(path, bit): source for path, entry in targets.items() for bit, source in entry["bits"].items()}
    counts = collections.Counter()
    with open(out / "rtl_load.mem", "w") as handle:
        for path, entry in targets.items():
            bits = ["x"] * REGISTER_BITS
            for bit, source in entry["bits"].items():
                if bit >= REGISTER_BITS:
                    raise ValueError(f"{path} is wider than {REGISTER_BITS} bits")
                if source[0] == "twin":
                    source = sources[source[1]]
                bits[REGISTER_BITS - 1 - bit] = "0" if source[0] == "settle" else str(value[source])
            handle.write("".join(bits) + "\n")
            for source in entry["bits"].values():
                counts[source[0]] += 1

    # Primary inputs: prim_data, prim_valid, tag_ready, scan_mode
    with open(out / "inputs.hex", "w") as handle:
        handle.write(f"{generator.getrandbits(PRIM_DATA_BITS):085x}\n")
        handle.write("1\n1\n")
        handle.write(f"{arguments.capture_scan_mode:x}\n")

    # Scan cells against the RTL's read-back lines
    index_of = {path: index for index, path in enumerate(targets)}
    with open(out / "scan_cells.txt", "w") as handle:
        for chain, position, cell, _, unload_parity, name in scan:
            _, path, bit = rtl.resolve(name)
            handle.write(f"{chain}\t{position}\t{cell}\t{unload_parity}\t{index_of[path]}\t{path}\t{bit}\t"
                         f"{value[('scan', cell)]}\n")

    with open(out / "rtl_sources.txt", "w") as handle:
        for path, entry in targets.items():
            kinds = collections.Counter(source[0] for source in entry["bits"].values())
            if set(kinds) - {"scan"}:
                handle.write(f"{path}\t" + " ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + "\n")
    print(f"scan_capture load: {len(scan)} scan cells, {cycles} shift cycles, {len(targets)} RTL registers "
          f"and memory words")
    print(f"scan_capture load: RTL bits from scan cells {counts['scan']}, from flops off the chains "
          f"{counts['plain']}, from merged twins {counts['twin']}, settled by the RTL {counts['settle']}, "
          f"tck flops held in reset {held}, macro outputs {len(macros)}")
    for row in unmapped:
        print(f"scan_capture load: no RTL register for {row[2]}")
    if unmapped:
        sys.exit(1)


# ============================================================================
# Compare
# ============================================================================
def compare(arguments):
    cells = []
    with open(arguments.cells) as handle:
        for line in handle:
            chain, position, cell, unload_parity, index, path, bit, loaded = line.rstrip("\n").split("\t")
            cells.append((int(chain), int(position), cell, int(unload_parity), int(index), path, int(bit),
                          int(loaded)))
    lengths = collections.Counter(row[0] for row in cells)
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"scan_capture compare: {arguments.cells} holds chains {sorted(lengths)}")
    cycles = max(lengths.values())

    with open(arguments.unload) as handle:
        unload = [line.strip() for line in handle if line.strip()]
    if len(unload) != cycles or any(len(line) != CHAINS or set(line) - {"0", "1"} for line in unload):
        sys.exit(f"scan_capture compare: {arguments.unload} does not hold {cycles} lines of {CHAINS} bits")

    next_value = {}
    with open(arguments.rtl) as handle:
        for line in handle:
            match = re.match(r"^(\d+) ([01xz]+)$", line.strip())
            if not match:
                sys.exit(f"scan_capture compare: unparsed line '{line.strip()}' in {arguments.rtl}")
            next_value[int(match.group(1))] = match.group(2)
    needed = {row[4] for row in cells}
    if needed - set(next_value):
        sys.exit(f"scan_capture compare: {arguments.rtl} lacks {len(needed - set(next_value))} registers")

    compared = 0
    changed = 0
    unknown = collections.Counter()
    mismatches = []
    for chain, position, cell, unload_parity, index, path, bit, loaded in cells:
        text = next_value[index]
        if bit >= len(text):
            sys.exit(f"scan_capture compare: {path} has no bit {bit} in the RTL")
        expected = text[len(text) - 1 - bit]
        observed = int(unload[lengths[chain] - 1 - position][CHAINS - 1 - chain]) ^ unload_parity
        if expected not in "01":
            unknown[re.sub(r"\[\d+\]", "[*]", path)] += 1
            continue
        compared += 1
        changed += int(expected) != loaded
        if int(expected) != observed:
            mismatches.append((chain, position, cell, int(expected), observed))

    with open(arguments.report, "w") as handle:
        for chain, position, cell, expected, observed in mismatches:
            handle.write(f"mismatch chain {chain} position {position} {cell}: RTL {expected}, netlist {observed}\n")
    for chain, position, cell, expected, observed in mismatches[:arguments.show]:
        print(f"mismatch chain {chain} position {position} {cell}: RTL {expected}, netlist {observed}")
    for path, count in sorted(unknown.items()):
        print(f"excluded {path}: {count} bits unknown in the RTL")
    print(f"scan cells {len(cells)}, compared {compared} ({changed} changed by the capture), "
          f"excluded {sum(unknown.values())}, mismatches {len(mismatches)}")

    # An RTL that reads x for many cells points at a load that went wrong,
    # not at the few states outside the design's reach.
    limit = len(cells) * arguments.excluded_percent / 100
    if sum(unknown.values()) > limit:
        print(f"more than {arguments.excluded_percent}% of the scan cells excluded")
    if mismatches or compared == 0 or sum(unknown.values()) > limit:
        print("CAPTURE FAIL")
        sys.exit(1)
    print("CAPTURE PASS")


# ============================================================================
# Fault
# ============================================================================
# The inverter that drives the D pin of one top flop becomes a buffer. The
# flop is one whose RTL next state differs from its load, so it is clocked
# at the capture and must unload the inverted value.
def fault(arguments):
    with open(arguments.netlist) as handle:
        text = handle.read()
    d_net = {}
    inverters = {}
    for match in re.finditer(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);", text, re.M | re.S):
        cell, name, pins = match.groups()
        name = name.strip().lstrip("\\")
        if re.match(r"^SDFHx\d+_ASAP7_75t_\w+$", cell):
            connection = re.search(r"\.D\(([^)]*)\)", pins)
            if connection:
                d_net[name] = connection.group(1).strip()
        elif re.match(r"^INVx\w+_ASAP7_75t_\w+$", cell):
            output = re.search(r"\.Y\(([^)]*)\)", pins)
            if output:
                inverters[output.group(1).strip()] = (match.start(1), cell, name)

    next_value = {}
    with open(arguments.rtl) as handle:
        for line in handle:
            index, bits = line.split()
            next_value[int(index)] = bits
    with open(arguments.cells) as handle:
        for line in handle:
            _, _, cell, _, index, _, bit, loaded = line.rstrip("\n").split("\t")
            text_bits = next_value[int(index)]
            expected = text_bits[len(text_bits) - 1 - int(bit)]
            if "/" in cell or expected not in "01" or int(expected) == int(loaded):
                continue
            site = inverters.get(d_net.get(cell))
            if site is None:
                continue
            position, inverter, name = site
            buffer = re.sub(r"^INVx\w+?_", "BUFx2_", inverter)
            with open(arguments.out, "w") as out:
                out.write(text[:position] + buffer + text[position + len(inverter):])
            print(f"scan_capture fault: {inverter} {name} in front of {cell} D turned into {buffer}")
            with open(arguments.out + ".cell", "w") as out:
                out.write(cell + "\n")
            return
    sys.exit("scan_capture fault: no top flop that the capture changes has an inverter at its D pin")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("load")
    command.add_argument("--map", required=True)
    command.add_argument("--rtlil", required=True, help="the RTL written by Yosys after proc and flatten")
    command.add_argument("--rtl", nargs="+", required=True, help="RTL files, read for enum types")
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--capture-scan-mode", type=int, choices=(0, 1), default=0)
    command.add_argument("--include-dir", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("compare")
    command.add_argument("--cells", required=True, help="scan cells as load wrote them")
    command.add_argument("--report", required=True, help="every mismatch")
    command.add_argument("--unload", required=True, help="netlist unload, one line per shift cycle")
    command.add_argument("--rtl", required=True, help="RTL next state, one line per register")
    command.add_argument("--show", type=int, default=20)
    command.add_argument("--excluded-percent", type=float, default=1.0)

    command = commands.add_parser("fault")
    command.add_argument("--netlist", required=True, help="top final netlist")
    command.add_argument("--cells", required=True, help="scan cells as load wrote them")
    command.add_argument("--rtl", required=True, help="RTL next state of the same pattern")
    command.add_argument("--out", required=True, help="netlist with the fault")

    arguments = parser.parse_args()
    {"load": load, "compare": compare, "fault": fault}[arguments.command](arguments)


if __name__ == "__main__":
    main()
