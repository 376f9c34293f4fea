#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
STDCELL = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
COMBINATIONAL = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = ["models/fakeram_256x64.sv", "models/fakeregfile_128x64.sv"]
COMPILE_SECONDS = 900
SIMULATION_SECONDS = 3600
THROUGH = {"BUF": ("A", "Y", 0), "HB": ("A", "Y", 0), "INV": ("A", "Y", 1), "DLL": ("D", "Q", 0)}

failures = 0


def result(ok, item, detail):
    global failures
    print(f"{'pass' if ok else 'FAIL'}  {item}  {detail}")
    if not ok:
        failures += 1


def base(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


class Level:
    """Chains of one module, traced through buffers, lockup latches and hardened partitions."""

    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions
        self.loads = defaultdict(list)
        self.flops = 0
        for cell, name, pins in module.cells:
            for pin, bits in pins.items():
                for index, bit in enumerate(reversed(bits)):
                    self.loads[bit].append((cell, name, pin, index, pins))
            if base(cell).startswith("SDFH"):
                self.flops += 1
            elif cell in partitions:
                self.flops += partitions[cell].flops
        self.aliases = defaultdict(list)
        for left, right in module.assigns:
            self.aliases[right].append(left)

    def next(self, net):
        """The next scan element on a net, with its output net, the flops it adds and its inversion."""
        found = []
        for alias in [net] + self.aliases.get(net, []):
            if alias.startswith("scan_out"):
                found.append(("port", alias, None, 0, 0))
            for cell, name, pin, index, pins in self.loads[alias]:
                kind = base(cell)
                if kind.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name, pins["QN"][0], 1, 1))
                elif cell in self.partitions and pin == "scan_in":
                    inner = self.partitions[cell]
                    length, inverted = inner.chains[index]
                    if length is None:
                        raise netlist.NetlistError(f"{name}: partition chain {index} is broken")
                    output = list(reversed(pins["scan_out"]))[index]
                    found.append(("partition", f"{name}.scan_in[{index}]", output, length, inverted))
                else:
                    for prefix, (entry, exit, inverts) in THROUGH.items():
                        if kind.startswith(prefix) and pin == entry:
                            found.append(("through", name, pins[exit][0], 0, inverts))
        return found

    def trace(self, chain):
        """Flop count and inversion from scan_in[chain] to scan_out[chain], or an error text."""
        net = f"scan_in[{chain}]"
        length = inverted = 0
        seen = set()
        pending = [(net, 0, 0)]
        ends = []
        while pending:
            net, length, inverted = pending.pop()
            if net in seen:
                return f"loop at {net}"
            seen.add(net)
            try:
                steps = self.next(net)
            except netlist.NetlistError as error:
                return str(error)
            scan = [s for s in steps if s[0] in ("flop", "partition", "port")]
            if len(scan) > 1:
                return f"{net} feeds {len(scan)} scan inputs"
            if scan:
                kind, name, output, flops, inverts = scan[0]
                if kind == "port":
                    ends.append((name, length, inverted))
                    continue
                pending.append((output, length + flops, inverted ^ inverts))
                continue
            for kind, name, output, flops, inverts in steps:
                pending.append((output, length, inverted ^ inverts))
        if len(ends) != 1:
            return f"reaches {len(ends)} scan outputs from {net}"
        name, length, inverted = ends[0]
        if name != f"scan_out[{chain}]":
            return f"ends at {name}"
        return length, inverted


def trace_level(module, partitions, label):
    level = Level(module, partitions)
    msb, lsb = module.widths.get("scan_in", (0, 0))
    level.chains = []
    for chain in range(abs(msb - lsb) + 1):
        traced = level.trace(chain)
        if isinstance(traced, str):
            result(False, "scan_trace", f"{label} chain {chain} {traced}")
            level.chains.append((None, 0))
        else:
            level.chains.append(traced)
    return level


def testbench(module, clocks, cycles, path):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        msb, lsb = module.widths.get(port, (0, 0))
        width = f"[{msb}:{lsb}] " if port in module.widths else ""
        kind = "wire" if direction == "output" else "reg"
        lines.append(f"  {kind} {width}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    msb, lsb = module.widths["scan_in"]
    lines += [
        f"  reg [{msb}:{lsb}] pattern [0:{cycles - 1}];",
        "  integer cycle, log;",
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        '    log = $fopen("scan_out.txt");',
    ]
    for port in module.ports:
        if module.directions[port] == "input":
            value = "1'b1" if port in ("test_mode", "scan_en") else "0"
            lines.append(f"    {port} = {value};")
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      #1 $fdisplay(log, \"%b\", scan_out);",
        f"      #1 {' '.join(c + ' = 1;' for c in clocks)}",
        f"      #5 {' '.join(c + ' = 0;' for c in clocks)}",
        "      #3;",
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def renamed(source, target):
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(re.sub(r"(_ASAP7_75t_)(SL|L)(?=\s)", r"\1R", text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    sources = [args.netlist] + args.partition
    for path in sources:
        if not os.path.isfile(path):
            result(False, "scan_shift", f"no netlist {path}")
            return 1

    # chains, partitions first
    partitions = {}
    for path in args.partition:
        for name, module in netlist.read(path).items():
            partitions[name] = trace_level(module, {}, name)
    modules = netlist.read(args.netlist)
    top = [m for m in modules.values() if m.name not in partitions]
    if len(top) != 1:
        result(False, "scan_shift", f"{args.netlist} holds {len(top)} top modules")
        return 1
    top = top[0]
    level = trace_level(top, partitions, top.name)
    chains = level.chains
    lengths = [length for length, _ in chains if length is not None]
    longest = max(lengths) if lengths else level.flops
    cycles = longest + 200
    print(f"scan_shift: {top.name}, {len(chains)} chains, {level.flops} scan flops, {cycles} shift cycles")

    # pattern and testbench
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    with open(os.path.join(args.work, "pattern.txt"), "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    testbench(top, args.clock, cycles, os.path.join(args.work, "scan_shift_tb.v"))
    files = []
    for path in sources:
        target = os.path.join(args.work, os.path.basename(path))
        renamed(path, target)
        files.append(target)
    files += [os.path.join(STDCELL, name) for name in COMBINATIONAL]
    files += [os.path.join(HERE, "cell_models.v")] + [os.path.join(ROOT, m) for m in MACRO_MODELS]

    # simulation
    compile_command = ["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb", "scan_shift_tb.v"]
    compile_command += [os.path.abspath(f) for f in files]
    try:
        done = subprocess.run(compile_command, cwd=args.work, capture_output=True, text=True, timeout=COMPILE_SECONDS)
    except subprocess.TimeoutExpired:
        result(False, "scan_shift", f"iverilog ran past {COMPILE_SECONDS} s")
        return 1
    errors = [line for line in done.stderr.splitlines() if "error" in line.lower()]
    if done.returncode or errors:
        result(False, "scan_shift", f"iverilog failed: {(errors or done.stderr.splitlines() or ['?'])[:3]}")
        return 1
    if os.path.exists(os.path.join(args.work, "scan_out.txt")):
        os.remove(os.path.join(args.work, "scan_out.txt"))
    try:
        done = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=args.work, capture_output=True, text=True,
                              timeout=SIMULATION_SECONDS)
    except subprocess.TimeoutExpired:
        result(False, "scan_shift", f"vvp ran past {SIMULATION_SECONDS} s")
        return 1
    with open(os.path.join(args.work, "vvp.log"), "w") as handle:
        handle.write(done.stdout + done.stderr)
    try:
        with open(os.path.join(args.work, "scan_out.txt")) as handle:
            observed = [line.strip() for line in handle if line.strip()]
    except OSError:
        observed = []
    if done.returncode or len(observed) != cycles:
        result(False, "scan_shift", f"vvp gave {len(observed)} of {cycles} cycles, exit {done.returncode}")
        return 1
    width = len(chains)
    if any(len(row) != width for row in observed):
        result(False, "scan_shift", "unreadable scan_out line")
        return 1

    # every chain must return the pattern after exactly its traced length
    for chain, (length, inverted) in enumerate(chains):
        outputs = [row[width - 1 - chain] for row in observed]
        inputs = [row[chain] for row in pattern]
        if length is None:
            # the simulation alone: does any delay and polarity return the pattern
            found = [(d, p) for d in range(cycles - 100) for p in (0, 1)
                     if all(o == str(i ^ p) for o, i in zip(outputs[d:], inputs))]
            text = f"delays {found[:3]}" if found else "no delay returns the pattern"
            result(False, "scan_shift", f"chain {chain}: untraced, {text}, last outputs {''.join(outputs[-40:])}")
            continue
        expected = [str(bit ^ inverted) for bit in inputs[: cycles - length]]
        got = outputs[length:]
        wrong = [i for i, (a, b) in enumerate(zip(expected, got)) if a != b]
        unknown = sum(1 for bit in got if bit not in "01")
        polarity = "inverted" if inverted else "true"
        if wrong:
            result(False, "scan_shift", f"chain {chain}: {len(wrong)} of {len(got)} bits wrong after {length} flops "
                   f"({polarity}), first at cycle {wrong[0] + length}, {unknown} unknown")
        else:
            result(True, "scan_shift", f"chain {chain}: {length} flops, {polarity}, {len(got)} bits returned")
    stitched = sum(lengths)
    result(stitched == level.flops, "scan_flops", f"{stitched} of {level.flops} scan flops on {len(chains)} chains")
    print(f"scan_shift: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, netlist.NetlistError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL  scan_shift  cannot run: {type(error).__name__}: {error}")
        sys.exit(1)
