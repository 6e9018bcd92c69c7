#!/usr/bin/env python3
"""Scan shift through every chain of a final netlist: trace the chains, then shift a pattern through them in Icarus."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

KIT_MODELS = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020"]
THRESHOLDS = ["R", "L", "SL"]

# Shift pattern: a lead-in of zeros, then a marker with every pair of neighbouring values
LEAD_IN = 8
MARKER = "001101011100101001101001"
TRAIL = 8
PERIOD_NS = 10

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class CheckError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for escaped, name, number, mark in TOKEN.findall(text):
        yield escaped or name or number or mark


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []


def parse_netlist(path):
    """Modules of a structural netlist: ports, cell instances with their pin nets, and assigns."""
    stream = list(tokens(path.read_text(errors="replace")))
    modules = {}
    position = 0

    def statement():
        nonlocal position
        try:
            end = stream.index(";", position)
        except ValueError:
            raise CheckError(f"{path}: the netlist ends inside a statement")
        found = stream[position:end]
        position = end + 1
        return found

    def net_list(items):
        """A connection: a net, or a concatenation listed from its top bit."""
        return [item for item in items if item not in "{},"]

    module = None
    while position < len(stream):
        if stream[position] == "endmodule":
            module = None
            position += 1
            continue
        words = statement()
        if not words:
            continue
        if words[0] == "module":
            module = Module(words[1])
            modules[module.name] = module
        elif module is None:
            raise CheckError(f"{path}: statement outside a module: {' '.join(words[:6])}")
        elif words[0] in ("input", "output", "inout"):
            width = 1
            names = words[1:]
            if names and names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    module.ports[name] = (words[0], width)
        elif words[0] in ("wire", "supply0", "supply1", "tri"):
            continue
        elif words[0] == "assign":
            if len(words) != 4 or words[2] != "=":
                raise CheckError(f"{path}: assign not understood: {' '.join(words)}")
            module.assigns.append((words[1], words[3]))
        elif len(words) >= 4 and words[2] == "(":
            cell, name, pins = words[0], words[1], {}
            index = 3
            while index < len(words) - 1:
                if words[index] == ",":
                    index += 1
                    continue
                if words[index] != "." or words[index + 2] != "(":
                    raise CheckError(f"{path}: connection of {name} not understood near {' '.join(words[index:index + 6])}")
                pin = words[index + 1]
                depth, start = 1, index + 3
                index = start
                while depth:
                    depth += {"(": 1, ")": -1}.get(words[index], 0)
                    index += 1
                pins[pin] = net_list(words[start:index - 1])
            module.instances.append((cell, name, pins))
        else:
            raise CheckError(f"{path}: statement not understood: {' '.join(words[:6])}")
    if module is not None:
        raise CheckError(f"{path}: {module.name} has no endmodule")
    return modules


def cell_directions(model_files):
    """Output pins of every cell, from the kit's models."""
    outputs = {}
    for path in model_files:
        for name, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", path.read_text(), re.S | re.M):
            outputs[name] = set(re.findall(r"^\s*output\s+(\w+)\s*;", body, re.M))
    return outputs


def write_models(kit, work):
    """The kit ships RVT models only; the copies carry each threshold's names and a 20 ps clock-to-output delay,
    because zero-delay flops behind a clock tree would pass data through two stages in one edge."""
    work.mkdir(parents=True, exist_ok=True)
    written = []
    for stem in KIT_MODELS:
        source = kit / f"asap7sc7p5t_{stem}.v"
        if not source.is_file():
            raise CheckError(f"the kit's model {source} is missing")
        text, delayed = re.subn(r"^(\s*buf\s*)(\((QN?), int_fwire_IQN?\);)", r"\1#0.02 \2", source.read_text(), flags=re.M)
        if stem.startswith("SEQ") and not delayed:
            raise CheckError(f"{source} has no flop output that the copy can delay")
        for threshold in THRESHOLDS:
            path = work / f"{stem.replace('_RVT_', f'_{threshold}VT_')}.v"
            path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
            written.append(path)
    return written


class Tracer:
    """Follows scan data from a net through buffers, inverters and assigns to the next scan element or lock-up latch."""

    def __init__(self, module, outputs, level_chains):
        self.module = module
        self.level_chains = level_chains
        self.loads = {}
        for cell, name, pins in module.instances:
            if cell in level_chains:
                for pin in ("scan_in", "scan_out"):
                    if len(pins.get(pin, [])) != len(level_chains[cell]):
                        raise CheckError(f"{module.name}: {name} has {len(pins.get(pin, []))} nets on {pin}, expected {len(level_chains[cell])}")
            for pin, nets in pins.items():
                if pin in outputs.get(cell, ()):
                    continue
                for bit, net in enumerate(reversed(nets)):
                    self.loads.setdefault(net, []).append((cell, name, pin, bit))
        self.instances = {name: (cell, pins) for cell, name, pins in module.instances}
        self.aliases = {}
        for target, source in module.assigns:
            self.aliases.setdefault(source, []).append(target)

    def output(self, name, pin, bit=0):
        nets = self.instances[name][1].get(pin, [])
        return list(reversed(nets))[bit] if nets else None

    def next(self, net, parity=0, depth=0):
        """Scan elements reached from a net: (kind, name, bit, parity)."""
        if depth > 64:
            raise CheckError(f"{self.module.name}: buffers from {net} go 64 deep")
        found = []
        match = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if match and self.module.ports.get("scan_out", ("",))[0] == "output":
            found.append(("port", None, int(match[1]), parity))
        for target in self.aliases.get(net, []):
            found += self.next(target, parity, depth + 1)
        for cell, name, pin, bit in self.loads.get(net, []):
            if cell in self.level_chains and pin == "scan_in":
                found.append(("tile", name, bit, parity))
            elif re.match(r"SDF[HL]", cell) and pin == "SI":
                found.append(("flop", name, None, parity))
            elif re.match(r"DL[LH]", cell) and pin == "D":
                found.append(("latch", name, None, parity))
            elif re.match(r"(BUF|HB|INV|CKINV)", cell) and self.output(name, "Y"):
                found += self.next(self.output(name, "Y"), parity ^ ("INV" in cell), depth + 1)
        return found


def trace_chains(module, outputs, level_chains, count):
    """Each chain of a module from scan_in[i] to scan_out[i]: (flops, parity, tiles passed, lock-up latches)."""
    tracer = Tracer(module, outputs, level_chains)
    flops = {name for cell, name, pins in module.instances if re.match(r"SDF[HL]", cell)}
    falling = {name for cell, name, pins in module.instances if re.match(r"SDFL", cell)}
    placed = {}
    chains = []
    for chain in range(count):
        net, parity, length, passed, latches = f"scan_in[{chain}]", 0, 0, [], 0
        while True:
            found = tracer.next(net, parity)
            where = f"{module.name} chain {chain} after {length} flops, at {net}"
            if not found:
                loads = [f"{cell} {name}.{pin}" for cell, name, pin, _ in tracer.loads.get(net, [])]
                reached = f" (it drives {', '.join(loads[:3])})" if loads else ""
                raise CheckError(f"{where}: the chain ends here and reaches no scan flop, lock-up latch or scan_out{reached}; "
                                 "the chains are not stitched")
            if len(found) > 1:
                raise CheckError(f"{where}: the chain forks to {[entry[:3] for entry in found[:4]]}")
            kind, name, bit, parity = found[0]
            if kind == "port":
                if bit != chain:
                    raise CheckError(f"{module.name}: scan_in[{chain}] comes out at scan_out[{bit}]")
                break
            if kind == "flop":
                if name in placed:
                    raise CheckError(f"{where}: flop {name} is already on chain {placed[name]}")
                if name in falling:
                    raise CheckError(f"{where}: flop {name} takes the falling edge; the bench shifts on rising edges only")
                placed[name] = chain
                length += 1
                parity ^= 1
                net = tracer.output(name, "QN")
            elif kind == "latch":
                # A latch open while the clock is low adds no shift cycle. One open while it is high would
                # pass the new value on in the same edge.
                if name in placed:
                    raise CheckError(f"{where}: latch {name} is already on chain {placed[name]}")
                if not tracer.instances[name][0].startswith("DLL"):
                    raise CheckError(f"{where}: lock-up latch {name} is open while the clock is high")
                placed[name] = chain
                latches += 1
                net = tracer.output(name, "Q")
            else:
                tile_length, tile_parity = level_chains[tracer.instances[name][0]][bit]
                length += tile_length
                parity ^= tile_parity
                passed.append(f"{name}:{bit}")
                net = tracer.output(name, "scan_out", bit)
            if net is None:
                raise CheckError(f"{where}: the output of {name} is not connected")
        chains.append((length, parity, passed, latches))
    loose = sorted(flops - placed.keys())
    if loose:
        raise CheckError(f"{module.name}: {len(loose)} scan flops are on no chain, for example {loose[:3]}")
    return chains


def write_bench(path, module, chains):
    window = LEAD_IN + len(MARKER) + TRAIL
    cycles = max(chain[0] for chain in chains) + window
    declarations, connections = [], []
    for name, (direction, width) in module.ports.items():
        kind = "logic" if direction == "input" else "wire"
        declarations.append(f"  {kind} [{width - 1}:0] {name};")
        connections.append(f"    .{name}({name})")
    constants = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "ring_rst_n": 1}
    drives = [f"    {name} = '{constants.get(name, 0)};" for name, (direction, _) in module.ports.items()
              if direction == "input" and name not in ("clk", "ring_clk", "scan_in")]
    clocks = [name for name in ("clk", "ring_clk") if name in module.ports]
    path.write_text(f"""`timescale 1ns/10ps
module scan_shift_tb;
  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};
  localparam int WINDOW = {window};
  localparam logic [{len(MARKER) - 1}:0] MARKER = {len(MARKER)}'b{MARKER[::-1]};

{chr(10).join(declarations)}

  int length [CHAINS];
  logic parity [CHAINS];
  int errors [CHAINS];
  int reports = 0;

  {module.name} dut (
{("," + chr(10)).join(connections)}
  );

  function automatic logic pattern(int cycle);
    if (cycle >= {LEAD_IN} && cycle < {LEAD_IN + len(MARKER)})
      return MARKER[cycle - {LEAD_IN}];
    return 1'b0;
  endfunction

  initial begin
{chr(10).join(drives)}
    {"; ".join(f"{clock} = 1'b0" for clock in clocks)};
    scan_in = '0;
{chr(10).join(f"    length[{index}] = {length};{chr(10)}    parity[{index}] = 1'b{parity};" for index, (length, parity, *_) in enumerate(chains))}
    for (int chain = 0; chain < CHAINS; chain++)
      errors[chain] = 0;
    forever begin
      #{PERIOD_NS / 2};
      {"; ".join(f"{clock} = ~{clock}" for clock in clocks)};
    end
  end

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge {clocks[0]});
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + WINDOW) begin
          if (scan_out[chain] !== (pattern(cycle - length[chain]) ^ parity[chain])) begin
            errors[chain]++;
            if (reports++ < 20)
              $display("scan {module.name}: chain %0d cycle %0d gives %b, expected %b", chain, cycle, scan_out[chain], pattern(cycle - length[chain]) ^ parity[chain]);
          end
        end
        scan_in[chain] = pattern(cycle);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN CHAIN %0d length %0d errors %0d", chain, length[chain], errors[chain]);
    $finish;
  end
endmodule
""")


def run(command, log, limit):
    # iverilog runs its compiler as a grandchild, so the whole process group goes at the time-out
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} did not finish within {limit} s; see {log}")
    text = log.read_text(errors="replace")
    if process.returncode:
        shown = [line for line in text.splitlines() if "sorry: ifnone" not in line][-10:]
        raise CheckError(f"{command[0]} exited with {process.returncode}; see {log}\n" + "\n".join(shown))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the netlist's top module")
    parser.add_argument("--chains", required=True, type=int)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--tile-netlist", type=Path, help="the tile's netlist, for the top")
    parser.add_argument("--tile-level", help="the tile's module, for the top")
    parser.add_argument("--tile-chains", type=int, default=8)
    parser.add_argument("--kit", required=True, type=Path, help="the kit's Verilog models")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of compile and run")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} is not installed")
    if args.tile_netlist and not args.tile_level:
        raise CheckError("a tile netlist needs --tile-level, the tile's module")
    netlists = [args.netlist] + ([args.tile_netlist] if args.tile_netlist else [])
    for path in netlists:
        if not path.is_file():
            raise CheckError(f"no netlist at {path}")

    models = write_models(args.kit, args.work / "models")
    outputs = cell_directions(models)

    level_chains = {}
    if args.tile_netlist:
        tile_level = args.tile_level
        tile = parse_netlist(args.tile_netlist).get(tile_level)
        if tile is None:
            raise CheckError(f"{args.tile_netlist} holds no {tile_level}")
        tile_chains = trace_chains(tile, outputs, {}, args.tile_chains)
        outputs[tile_level] = {name for name, (direction, _) in tile.ports.items() if direction == "output"}
        level_chains[tile_level] = [(length, parity) for length, parity, *_ in tile_chains]
        print(f"{tile_level}: {args.tile_chains} chains of {min(level_chains[tile_level])[0]} to {max(level_chains[tile_level])[0]} flops")
    modules = parse_netlist(args.netlist)
    if args.level not in modules:
        raise CheckError(f"{args.netlist} holds no {args.level}")
    module = modules[args.level]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in module.ports:
            raise CheckError(f"{args.level} has no port {port}")
    if module.ports["scan_in"][1] != args.chains or module.ports["scan_out"][1] != args.chains:
        raise CheckError(f"{args.level} has {module.ports['scan_in'][1]} scan inputs and {module.ports['scan_out'][1]} outputs, expected {args.chains}")
    chains = trace_chains(module, outputs, level_chains, args.chains)
    for index, (length, parity, passed, latches) in enumerate(chains):
        print(f"{args.level} chain {index}: {length} flops{', inverted' if parity else ''}"
              f"{f', {latches} lock-up latches' if latches else ''}{', through ' + ' '.join(passed) if passed else ''}")

    bench = args.work / "scan_shift_tb.sv"
    write_bench(bench, module, chains)
    image = args.work / "scan_shift.vvp"
    image.unlink(missing_ok=True)
    libraries = [argument for path in models for argument in ("-l", str(path))]
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), str(bench), *map(str, netlists), *libraries],
        args.work / "compile.log", args.timeout)
    output = run(["vvp", "-n", str(image)], args.work / "shift.log", args.timeout)

    for line in output.splitlines():
        if line.startswith("scan "):
            print(line)
    results = {int(chain): (int(length), int(errors)) for chain, length, errors in
               re.findall(r"^SCAN CHAIN (\d+) length (\d+) errors (\d+)$", output, re.M)}
    if sorted(results) != list(range(args.chains)):
        raise CheckError(f"the shift gave results for chains {sorted(results)}; see {args.work / 'shift.log'}")
    bad = [chain for chain, (_, errors) in results.items() if errors]
    if bad:
        raise CheckError(f"{len(bad)} of {args.chains} chains shift wrongly: {bad}")
    print(f"PASS {args.level}: a {len(MARKER)}-bit marker leaves every one of {args.chains} chains after its length")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
