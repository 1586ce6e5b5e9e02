#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of saft_top's netlist, partitions included, in Icarus."""

import argparse
import collections
import os
import pathlib
import random
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_FILES = ["RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
              "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
PLACED = {
    "saft_top": ROOT / "build/saft_top/results/ihp-sg13g2/saft_top/base/3_place.odb",
    "saft_focus": ROOT / "build/saft_focus/results/ihp-sg13g2/saft_focus/base/3_place.odb",
}
PARTITIONS = ["u_focus0", "u_focus1", "u_focus2", "u_focus3"]
TOP_CHAINS = 8
FOCUS_CHAINS = 2
PATTERN_DEPTH = 65536
LATCHES = ("sg13g2_dllrq_1", "sg13g2_dllr_1", "sg13g2_dlhq_1", "sg13g2_dlhr_1", "sg13g2_dlhrq_1")


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None):
    """Runs a tool, keeps its output in log and fails on a non-zero exit or a time-out."""
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s (log {log})")
    if result.returncode:
        tail = pathlib.Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log}):\n" + "\n".join(tail))
    return time.time() - started


def export_netlist(db, verilog, log):
    """Writes a level's netlist from its database."""
    if not pathlib.Path(db).is_file():
        raise CheckError(f"no database {db}")
    env = dict(os.environ, DB=str(db), VERILOG=str(verilog), SPEF="")
    run(["openroad", "-no_init", "-exit", "-threads", "1", str(ROOT / "scripts/write_netlist.tcl")], log, 300, env)


def level_netlists(args, out):
    """The netlist of each level, written from its database unless one is given."""
    netlists = {}
    levels = (("saft_top", args.top_netlist, args.top_db), ("saft_focus", args.focus_netlist, args.focus_db))
    for level, given, db in levels:
        if given:
            if not pathlib.Path(given).is_file():
                raise CheckError(f"no netlist {given}")
            netlists[level] = pathlib.Path(given)
        else:
            netlists[level] = out / f"{level}.v"
            export_netlist(db, netlists[level], out / f"{level}.write.log")
            print(f"netlist {level}: {netlists[level]} from {db}")
    return netlists


def kit_cells(out):
    """The kit's cell models made fit for Icarus, and the ports of every cell."""
    # Icarus rejects the specify blocks, so the models read their inputs directly. Register outputs
    # get 0.1 ns, because with no delay a register behind a clock gate samples its neighbour's new value.
    text = (CELL_MODELS / "sg13g2_stdcell.v").read_text()
    text = re.sub(r"\n\s*specify\b.*?\bendspecify", "\n", text, flags=re.S)
    text = re.sub(r"\n\s*wire delayed_[^;]*;", "\n", text)
    text = text.replace("delayed_", "")
    registers = text.count("buf (Q, int_fwire_IQ);")
    text = text.replace("buf (Q, int_fwire_IQ);", "buf #0.1 (Q, int_fwire_IQ);")
    text = text.replace("not (int_fwire_IQN, int_fwire_IQ);", "not #0.1 (int_fwire_IQN, int_fwire_IQ);")
    if registers < 10 or "specify" in text:
        raise CheckError(f"unexpected cell models in {CELL_MODELS}")
    models = out / "sg13g2_cells.v"
    models.write_text(text)

    ports = {}
    for name, body in re.findall(r"^module (\w+)\s*\(.*?\);(.*?)^endmodule", text, flags=re.S | re.M):
        ports[name] = {kind + "s": declared(body, kind) for kind in ("input", "output")}
    return [models, CELL_MODELS / "sg13g2_udp.v"], ports


def declared(body, kind):
    names = ",".join(re.findall(rf"\b{kind}\s+([\w\s,]+);", body))
    return {name.strip() for name in names.split(",") if name.strip()}


def sram_files():
    files = [SRAM_MODELS / name for name in SRAM_FILES]
    for path in files:
        if not path.is_file():
            raise CheckError(f"no SRAM model {path}")
    return files


TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|[(){}.,;:]"
                   r"|//[^\n]*|/\*.*?\*/)", re.S)


class Netlist:
    """A structural netlist as openroad's write_verilog writes it: ports, wires and cell instances."""

    def __init__(self, path):
        self.path = path
        self.modules = {}
        tokens = []
        text = pathlib.Path(path).read_text()
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                if text[position:].strip() == "":
                    break
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 40].strip()}'")
            position = match.end()
            token = match.group(1)
            if not token.startswith("//") and not token.startswith("/*"):
                tokens.append(token)
        self.tokens = tokens
        self.index = 0
        while self.index < len(tokens):
            self.module()

    def take(self, expected=None):
        token = self.tokens[self.index]
        if expected is not None and token != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{token}' near token {self.index}")
        self.index += 1
        return token

    def peek(self):
        return self.tokens[self.index]

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def module(self):
        self.take("module")
        module = {"ports": {}, "widths": {}, "instances": []}
        self.modules[self.name(self.take())] = module
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                width = None
                if self.peek().startswith("["):
                    high, low = (int(value) for value in self.take()[1:-1].split(":"))
                    width = (high, low)
                names = [self.name(self.take())]
                while self.peek() == ",":
                    self.take(",")
                    names.append(self.name(self.take()))
                self.take(";")
                for name in names:
                    if width:
                        module["widths"][name] = width
                    if token != "wire":
                        module["ports"][name] = token
            elif token == "assign":
                raise CheckError(f"{self.path}: assign statements are not expected in a cell netlist")
            else:
                cell = token
                instance = self.name(self.take())
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module["instances"].append((cell, instance, pins))

    def expression(self, module):
        """The nets of a port connection, most significant first; None for an open pin."""
        if self.peek() == ")":
            return [None]
        if self.peek() == "{":
            self.take("{")
            nets = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                nets += self.expression(module)
            self.take("}")
            return nets
        token = self.take()
        if re.match(r"\d+'", token):
            return [f"const:{token}"]
        name = self.name(token)
        if self.peek().startswith("["):
            select = self.take()[1:-1]
            if ":" not in select:
                return [f"{name}[{select}]"]
            return bits(name, *(int(value) for value in select.split(":")))
        return port_bits(module, name)


def bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def port_bits(module, name):
    """Every bit of a wire or port, most significant first."""
    if name in module["widths"]:
        return bits(name, *module["widths"][name])
    return [name]


class Level:
    """Net to load map of one module, for tracing chains."""

    def __init__(self, module, ports, blocks):
        self.module = module
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        self.cells = {}
        for cell, instance, pins in module["instances"]:
            self.cells[instance] = (cell, pins)
            if cell in ports:
                inputs, outputs = ports[cell]["inputs"], ports[cell]["outputs"]
            elif cell in blocks:
                inputs = {pin for pin, kind in blocks[cell].items() if kind == "input"}
                outputs = {pin for pin, kind in blocks[cell].items() if kind == "output"}
            else:
                continue
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    key = (instance, f"{pin}[{bit}]" if len(nets) > 1 else pin)
                    if net is None:
                        continue
                    if pin in inputs:
                        self.loads[net].append(key)
                    elif pin in outputs:
                        self.drivers[key] = net
        for name, kind in module["ports"].items():
            if kind == "output":
                for bit in port_bits(module, name):
                    self.loads[bit].append(("port", bit))

    def pin_net(self, instance, pin):
        cell, pins = self.cells[instance]
        name, _, bit = pin.partition("[")
        nets = pins.get(name, [None])
        return nets[-1 - int(bit[:-1])] if bit else nets[0]


def trace(level, ports, start, is_end):
    """Follows a chain from a net: (elements, end, inversions), each element (instance, cell)."""
    elements = []
    inversions = 0
    net = start
    seen = set()
    while True:
        found = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            current, parity = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in level.loads.get(current, []):
                if instance == "port":
                    if is_end(("port", pin)):
                        found.append((("port", pin), parity))
                    continue
                cell = level.cells[instance][0]
                if cell not in ports:
                    if is_end((instance, pin)):
                        found.append(((instance, pin), parity))
                    continue
                cell_ports = ports[cell]
                if pin == "SCD" and "SCE" in cell_ports["inputs"]:
                    found.append(((instance, "Q"), parity))
                elif pin == "D" and cell in LATCHES:
                    found.append(((instance, "Q"), parity))
                elif len(cell_ports["inputs"]) == 1 and len(cell_ports["outputs"]) == 1:
                    # buffers, delay cells and inverters pass the chain on
                    output = next(iter(cell_ports["outputs"]))
                    inverting = cell.startswith("sg13g2_inv")
                    following = level.drivers.get((instance, output))
                    if following:
                        frontier.append((following, parity ^ inverting))
        if not found:
            raise CheckError(f"chain from {start} stops at net {net} after {len(elements)} elements")
        if len(found) > 1:
            names = ", ".join(f"{where[0]}/{where[1]}" for where, _ in found)
            raise CheckError(f"chain from {start} forks at net {net} into {names}")
        (where, parity), = found
        inversions += parity
        if where[0] == "port" or where[1] != "Q":
            return elements, where, inversions
        if where[0] in seen:
            raise CheckError(f"chain from {start} loops at {where[0]}")
        seen.add(where[0])
        elements.append((where[0], level.cells[where[0]][0]))
        net = level.drivers.get((where[0], "Q"))
        if net is None:
            raise CheckError(f"chain from {start} ends at {where[0]}, whose Q drives nothing")


def trace_chains(netlists, ports):
    """Every top chain as the netlists say: top segment, lockup latch, partition chain, scan_out port."""
    top_netlist = Netlist(netlists["saft_top"])
    focus_netlist = Netlist(netlists["saft_focus"])
    if "saft_top" not in top_netlist.modules or "saft_focus" not in focus_netlist.modules:
        raise CheckError("the netlists must hold saft_top and saft_focus")
    top_module = top_netlist.modules["saft_top"]
    focus_module = focus_netlist.modules["saft_focus"]
    blocks = {"saft_focus": focus_module["ports"]}
    top = Level(top_module, ports, blocks)
    focus = Level(focus_module, ports, {})

    focus_chains = []
    for chain in range(FOCUS_CHAINS):
        elements, end, inversions = trace(
            focus, ports, f"scan_in[{chain}]", lambda where: where[0] == "port" and where[1].startswith("scan_out"))
        if end != ("port", f"scan_out[{chain}]"):
            raise CheckError(f"saft_focus chain {chain} ends at {end[1]}")
        focus_chains.append({"flops": len(elements), "inversions": inversions,
                             "first": elements[0][0], "last": elements[-1][0]})

    chains = []
    for chain in range(TOP_CHAINS):
        partition = PARTITIONS[chain // FOCUS_CHAINS]
        entry = f"scan_in[{chain % FOCUS_CHAINS}]"
        elements, end, inversions = trace(
            top, ports, f"scan_in[{chain}]", lambda where: where[0] in PARTITIONS and where[1].startswith("scan_in"))
        if end != (partition, entry):
            raise CheckError(f"top chain {chain} enters {end[0]}/{end[1]}, not {partition}/{entry}")
        latches = [name for name, cell in elements if cell in LATCHES]
        if not elements or latches != [elements[-1][0]]:
            raise CheckError(f"top chain {chain} must end in one lockup latch, has {latches}")
        flops = len(elements) - 1
        focus_chain = focus_chains[chain % FOCUS_CHAINS]
        exit_net = top.pin_net(partition, f"scan_out[{chain % FOCUS_CHAINS}]")
        tail, end, tail_inversions = trace(
            top, ports, exit_net, lambda where: where[0] == "port" and where[1].startswith("scan_out"))
        if tail or end != ("port", f"scan_out[{chain}]"):
            raise CheckError(
                f"{partition}/scan_out[{chain % FOCUS_CHAINS}] reaches {end[1]} after {len(tail)} elements")
        chains.append({
            "chain": chain, "top_flops": flops, "latch": elements[-1][0], "partition": partition,
            "focus_chain": chain % FOCUS_CHAINS, "focus_flops": focus_chain["flops"],
            "length": flops + focus_chain["flops"],
            "inversions": (inversions + focus_chain["inversions"] + tail_inversions) % 2,
        })

    # every scan register of each level is on a chain
    for name, level, counted in (("saft_top", top, sum(chain["top_flops"] for chain in chains)),
                                 ("saft_focus", focus, sum(chain["flops"] for chain in focus_chains))):
        scanned = sum(1 for cell, _ in level.cells.values() if cell in ports and "SCE" in ports[cell]["inputs"]
                      and "SCD" in ports[cell]["inputs"])
        if scanned != counted:
            raise CheckError(f"{name} has {scanned} scan registers, {counted} of them on chains")
    return chains, focus_chains


def make_patterns(chains):
    """Flush with zeros, then a marker 1 and random bits, then zeros until the last bit is out."""
    longest = max(chain["length"] for chain in chains)
    flush = longest + 8
    body = longest + 64
    cycles = flush + body + longest + 16
    streams = []
    for chain in chains:
        generator = random.Random(chain["chain"] + 1)
        bits = [0] * flush + [1] + [generator.randint(0, 1) for _ in range(body - 1)]
        bits += [0] * (cycles - len(bits))
        streams.append(bits)
    return streams, flush, cycles


def check_chain(chain, sent, received, flush):
    """The measured length is where the marker comes out. Every bit after the flush must match."""
    inverted = chain["inversions"]
    marker = "0" if inverted else "1"
    measured = None
    for cycle in range(flush, len(received)):
        if received[cycle] == marker:
            measured = cycle - flush
            break
    if measured is None:
        return None, f"the marker never came out ({received[flush:flush + 8]}...)"
    errors = []
    for cycle in range(measured, len(received)):
        expected = str(sent[cycle - measured] ^ inverted)
        if received[cycle] != expected:
            errors.append(cycle)
    if errors:
        first = errors[0]
        return measured, (f"{len(errors)} bits differ, first at cycle {first} "
                          f"({received[first]} for bit {first - measured})")
    return measured, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-db", default=PLACED["saft_top"])
    parser.add_argument("--focus-db", default=PLACED["saft_focus"])
    parser.add_argument("--top-netlist", help="use this netlist of saft_top instead of writing one from --top-db")
    parser.add_argument("--focus-netlist", help="use this netlist of saft_focus instead of writing one from --focus-db")
    parser.add_argument("--out", default=ROOT / "build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    netlists = level_netlists(args, out)
    models, ports = kit_cells(out)
    chains, focus_chains = trace_chains(netlists, ports)
    for number, chain in enumerate(focus_chains):
        print(f"saft_focus chain {number}: {chain['flops']} flops, {chain['first']} to {chain['last']}")

    streams, flush, cycles = make_patterns(chains)
    if cycles > PATTERN_DEPTH:
        raise CheckError(f"{cycles} cycles do not fit the testbench's {PATTERN_DEPTH} pattern words")
    pattern = out / "pattern.hex"
    pattern.write_text("".join(
        f"{sum(streams[chain][cycle] << chain for chain in range(TOP_CHAINS)):02x}\n" for cycle in range(cycles)))
    received_file = out / "scan_out.txt"
    if received_file.exists():
        received_file.unlink()

    image = out / "scan_shift.vvp"
    sources = [ROOT / "tb/scan_shift_tb.sv", netlists["saft_top"], netlists["saft_focus"], *models, *sram_files()]
    compile_time = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(image),
                        *map(str, sources)], out / "iverilog.log", 600)
    simulate_time = run(["vvp", "-n", str(image), f"+pattern={pattern}", f"+out={received_file}", f"+cycles={cycles}"],
                        out / "vvp.log", args.timeout)
    if f"scan_shift_tb: {cycles} cycles shifted" not in (out / "vvp.log").read_text():
        raise CheckError(f"the simulation did not finish (log {out / 'vvp.log'})")

    lines = received_file.read_text().split()
    if len(lines) != cycles or any(not re.fullmatch(r"[01xz]{8}", line) for line in lines):
        raise CheckError(f"{received_file}: expected {cycles} lines of 8 bits")

    failed = 0
    print(f"{'chain':>5} {'top':>4} {'lockup':>15} {'partition chain':>20} {'expected':>8} {'measured':>8}  result")
    for chain in chains:
        received = "".join(line[7 - chain["chain"]] for line in lines)
        measured, error = check_chain(chain, streams[chain["chain"]], received, flush)
        if measured != chain["length"] and error is None:
            error = f"length {measured}, the netlists say {chain['length']}"
        failed += error is not None
        print(f"{chain['chain']:>5} {chain['top_flops']:>4} {chain['latch']:>15} "
              f"{chain['partition'] + '/' + str(chain['focus_chain']) + ' ' + str(chain['focus_flops']):>20} "
              f"{chain['length']:>8} {measured if measured is not None else '-':>8}  {error or 'intact'}")

    print(f"scan_shift: {cycles} tck cycles, compile {compile_time:.0f} s, simulation {simulate_time:.0f} s, "
          f"total {time.time() - started:.0f} s")
    if failed:
        print(f"scan_shift: FAIL, {failed} of {len(chains)} chains")
        return 1
    print(f"scan_shift: PASS, {len(chains)} chains intact")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan_shift: FAIL, {error}")
        sys.exit(1)
