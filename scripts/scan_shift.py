#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

SHIFT_PERIOD_NS = 10
EXTRA_CYCLES = 200
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


# NETLIST READING
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.drivers = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def expression_bits(module, tokens):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
        elif "'" in token:
            bits.extend(["const"] * int(token.split("'")[0] or 32))
            position += 1
        elif token[0].isdigit():
            bits.append("const")
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == "[":
            end = tokens.index("]", position)
            select = tokens[position + 2:end]
            if ":" in select:
                msb, lsb = int(select[0]), int(select[2])
                step = -1 if msb >= lsb else 1
                bits.extend("%s[%d]" % (token, index) for index in range(msb, lsb + step, step))
            else:
                bits.append("%s[%s]" % (token, select[0]))
            position = end + 1
        else:
            bits.extend(module.bits(token))
            position += 1
    return bits


def statements_of(tokens):
    statement = []
    for token in tokens:
        if token == "endmodule":
            yield statement
            yield [token]
            statement = []
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def read_netlists(paths):
    modules = {}
    for path in paths:
        module = None
        for statement in statements_of(tokens_of(open(path).read())):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                modules[module.name] = module
            elif head == "endmodule":
                module = None
            elif module is None:
                raise NetlistError("%s: text outside a module near '%s'" % (path, " ".join(statement[:6])))
            elif head in ("input", "output", "inout", "wire"):
                declared = statement[1:]
                declared_range = None
                if declared and declared[0] == "[":
                    declared_range = (int(declared[1]), int(declared[3]))
                    declared = declared[5:]
                for name in declared:
                    if name == ",":
                        continue
                    if declared_range:
                        module.ranges[name] = declared_range
                    if head != "wire":
                        module.directions[name] = head
                        module.ports.append(name)
            elif head == "assign":
                equal = statement.index("=")
                module.assigns.append((expression_bits(module, statement[1:equal]),
                                       expression_bits(module, statement[equal + 1:])))
            else:
                read_instance(module, statement, path)
    return modules


def read_instance(module, statement, path):
    cell = statement[0]
    if not re.match(r"[A-Za-z_]", cell) or len(statement) < 3:
        raise NetlistError("%s: unparsed statement '%s'" % (path, " ".join(statement[:6])))
    position = 1
    if statement[position] == "#":
        depth = 0
        while True:
            depth += {"(": 1, ")": -1}.get(statement[position], 0)
            position += 1
            if depth == 0 and statement[position - 1] == ")":
                break
    name = statement[position]
    pins = {}
    position += 2
    while position < len(statement):
        if statement[position] == ".":
            pin = statement[position + 1]
            depth = 0
            start = position + 3
            position = start
            while depth > 0 or statement[position] != ")":
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                position += 1
            pins[pin] = statement[start:position]
        position += 1
    module.instances.append((cell, name, pins))


# CHAIN TRACING
class Design:
    def __init__(self, modules):
        self.modules = modules
        self.port_traces = {}
        self.enable_sources = {}

    def pin_bits(self, module, pins, pin):
        return expression_bits(module, pins.get(pin, []))

    def drivers(self, module):
        if module.drivers is None:
            module.drivers = {}
            for lhs, rhs in module.assigns:
                for target, source in zip(lhs, rhs):
                    module.drivers[target] = ("assign", source)
            for cell, name, pins in module.instances:
                child = self.modules.get(cell)
                for pin in pins:
                    if child is not None and child.directions.get(re.sub(r"\[.*", "", pin)) != "output":
                        continue
                    if child is None and pin not in OUTPUT_PINS:
                        continue
                    bits = self.pin_bits(module, pins, pin)
                    port_bits = child.bits(pin) if child is not None else [pin]
                    for port_bit, bit in zip(port_bits, bits):
                        module.drivers[bit] = ("cell", cell, name, pins, port_bit)
        return module.drivers

    def walk(self, module, bit, allow_flops):
        """Backward from a net bit to an input port, through buffers, inverters and scan flops."""
        flops = []
        inversions = 0
        drivers = self.drivers(module)
        seen = set()
        while True:
            if bit in seen:
                raise NetlistError("%s: loop at %s" % (module.name, bit))
            seen.add(bit)
            if module.directions.get(re.sub(r"\[.*", "", bit)) == "input":
                return flops, inversions, bit
            if bit == "const" or bit not in drivers:
                raise NetlistError("%s: %s is constant, undriven or driven by an unknown pin" % (module.name, bit))
            driver = drivers[bit]
            if driver[0] == "assign":
                bit = driver[1]
                continue
            cell, name, pins, port_bit = driver[1:]
            child = self.modules.get(cell)
            if child is not None:
                inner_flops, inner_inversions, inner_port = self.trace_port(child, port_bit)
                flops.extend(name + "/" + flop for flop in inner_flops)
                inversions += inner_inversions
                bit = self.connection(module, pins, child, inner_port)
            elif cell.startswith("SDFH") and port_bit == "QN":
                if not allow_flops:
                    raise NetlistError("%s: %s reaches flop %s" % (module.name, bit, name))
                flops.append(name)
                inversions += 1
                bit = self.pin_bits(module, pins, "SI")[0]
            elif cell.startswith(("INV", "CKINV")):
                inversions += 1
                bit = self.pin_bits(module, pins, "A")[0]
            elif cell.startswith(("BUF", "HB")):
                bit = self.pin_bits(module, pins, "A")[0]
            else:
                raise NetlistError("%s: path through %s (%s) at %s" % (module.name, name, cell, bit))

    def connection(self, module, pins, child, port_bit):
        port = re.sub(r"\[.*", "", port_bit)
        bits = self.pin_bits(module, pins, port)
        return bits[child.bits(port).index(port_bit)]

    def trace_port(self, module, port_bit):
        key = (module.name, port_bit)
        if key not in self.port_traces:
            self.port_traces[key] = self.walk(module, port_bit, True)
        return self.port_traces[key]

    def enables(self, module):
        """Ports, with polarity, that reach the SE pin of every scan flop below the module."""
        if module.name in self.enable_sources:
            return self.enable_sources[module.name]
        sources = set()
        for cell, name, pins in module.instances:
            child = self.modules.get(cell)
            if child is not None:
                for port_bit, parity in self.enables(child):
                    _, inversions, bit = self.walk(module, self.connection(module, pins, child, port_bit), False)
                    sources.add((bit, (parity + inversions) % 2))
            elif cell.startswith("SDFH"):
                _, inversions, bit = self.walk(module, self.pin_bits(module, pins, "SE")[0], False)
                sources.add((bit, inversions % 2))
        self.enable_sources[module.name] = sources
        return sources

    def flop_count(self, module):
        count = 0
        for cell, name, pins in module.instances:
            child = self.modules.get(cell)
            if child is not None:
                count += self.flop_count(child)
            elif SEQUENTIAL.match(cell):
                count += 1
        return count


# SHIFT SIMULATION
def write_bench(path, top, chains):
    width = len(top.bits("scan_in"))
    lengths = ", ".join(str(chains.get(index, (0, 0))[0]) for index in range(width))
    inverts = ", ".join(str(chains.get(index, (0, 0))[1]) for index in range(width))
    cycles = max(length for length, _ in chains.values()) + EXTRA_CYCLES
    connections = []
    for port in top.ports:
        if top.directions[port] == "output":
            connections.append(".%s(%s)" % (port, "scan_out" if port == "scan_out" else ""))
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port in ("scan_en", "test_mode") or port.endswith("rst_n"):
            connections.append(".%s(1'b1)" % port)
        elif port.endswith("clk"):
            connections.append(".%s(clk)" % port)
        else:
            connections.append(".%s('0)" % port)
    text = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = %(width)d;
  localparam int CYCLES = %(cycles)d;
  localparam int LENGTH [CHAINS] = '{%(lengths)s};
  localparam bit INVERT [CHAINS] = '{%(inverts)s};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  int first_known [CHAINS];
  int errors [CHAINS];
  int failed = 0;

  %(top)s dut (
    %(connections)s
  );

  always #%(half)g clk = ~clk;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      errors[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      sent[cycle] = {$urandom, $urandom};
      scan_in = sent[cycle];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle + 1;
        end
        if (LENGTH[chain] > 0 && cycle + 1 >= LENGTH[chain]) begin
          if (scan_out[chain] !== (sent[cycle + 1 - LENGTH[chain]][chain] ^ INVERT[chain])) begin
            errors[chain]++;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %%0d length %%0d first_known %%0d errors %%0d", chain, LENGTH[chain], first_known[chain], errors[chain]);
      if (first_known[chain] != LENGTH[chain] || errors[chain] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end
endmodule
""" % {"width": width, "cycles": cycles, "lengths": lengths, "inverts": inverts, "top": top.name,
       "connections": ",\n    ".join(connections), "half": SHIFT_PERIOD_NS / 2}
    with open(path, "w") as stream:
        stream.write(text)


def simulate(work, files, timeout):
    command = os.environ.get("SIMULATE")
    if not command:
        raise NetlistError("SIMULATE is not set (the simulator's command, with {files} and {top})")
    file_list = os.path.abspath(os.path.join(work, "files.f"))
    with open(file_list, "w") as stream:
        stream.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    arguments = [word.replace("{files}", file_list).replace("{top}", "scan_shift_tb") for word in shlex.split(command)]
    log = os.path.abspath(os.path.join(work, "simulation.log"))
    with open(log, "w") as stream:
        try:
            result = subprocess.run(arguments, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=work)
        except subprocess.TimeoutExpired:
            raise NetlistError("simulation passed its time-out of %d s, see %s" % (timeout, log))
    lines = open(log).read().splitlines()
    if result.returncode != 0:
        print("\n".join(lines[-20:]))
        raise NetlistError("simulation ended with status %d, see %s" % (result.returncode, log))
    return lines, log


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a stitched netlist.")
    parser.add_argument("--top", required=True, help="module whose scan ports are shifted")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists of the top and of its partitions")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--work", required=True, help="folder for the bench and the log")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    arguments = parser.parse_args()

    try:
        for path in arguments.netlist + arguments.models:
            if not os.path.isfile(path):
                raise NetlistError("missing file %s" % path)
        print("netlists: %s" % " ".join(arguments.netlist))
        modules = read_netlists(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError("no module %s in %s" % (arguments.top, " ".join(arguments.netlist)))
        top = modules[arguments.top]
        design = Design(modules)

        # Trace
        chains = {}
        failures = []
        all_flops = set()
        for bit in sorted(top.bits("scan_out"), key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1))):
            flops, inversions, source = design.walk(top, bit, True)
            position = int(re.search(r"\[(\d+)\]", bit).group(1))
            chains[position] = (len(flops), inversions % 2)
            print("chain %d flops %d inverters %d inverting %s from %s"
                  % (position, len(flops), inversions - len(flops), "yes" if inversions % 2 else "no", source))
            if source != "scan_in[%d]" % position:
                failures.append("chain %d starts at %s" % (position, source))
            if not flops:
                failures.append("chain %d holds no flop" % position)
            repeated = all_flops.intersection(flops)
            if repeated:
                failures.append("chain %d repeats %d flops, %s first" % (position, len(repeated), sorted(repeated)[0]))
            all_flops.update(flops)
        enables = design.enables(top)
        print("scan enable sources: %s" % ", ".join("%s%s" % ("inverted " if parity else "", bit) for bit, parity in sorted(enables)))
        if enables != {("scan_en", 0)}:
            failures.append("scan flops' SE pins are not all driven by scan_en")
        total = design.flop_count(top)
        print("flops %d, on chains %d" % (total, len(all_flops)))
        if total != len(all_flops):
            failures.append("%d flops are not on a chain" % (total - len(all_flops)))

        # Shift
        os.makedirs(arguments.work, exist_ok=True)
        bench = os.path.join(arguments.work, "scan_shift_tb.sv")
        write_bench(bench, top, chains)
        lines, log = simulate(arguments.work, arguments.models + arguments.netlist + [bench], arguments.timeout)
        measured = {}
        for line in lines:
            match = re.match(r"SCAN chain (\d+) length (\d+) first_known (-?\d+) errors (\d+)", line)
            if match:
                chain, length, first_known, errors = (int(group) for group in match.groups())
                measured[chain] = (first_known, errors)
                arrival = "after %d cycles" % first_known if first_known >= 0 else "never"
                print("chain %d shifted: data %s, %d errors" % (chain, arrival, errors))
                if first_known != length or errors:
                    failures.append("chain %d: traced length %d and data arrived %s with %d errors"
                                    % (chain, length, arrival, errors))
        if set(measured) != set(chains):
            failures.append("simulation reported chains %s of %s, see %s" % (sorted(measured), sorted(chains), log))
        if "SCAN PASS" not in lines and "SCAN FAIL" not in lines:
            failures.append("simulation gave no verdict, see %s" % log)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print("SCAN_SHIFT FAIL: %s" % error)
        return 1

    for failure in failures:
        print("FAIL %s" % failure)
    print("SCAN_SHIFT %s: %s, %d chains" % ("FAIL" if failures else "PASS", arguments.top, len(chains)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
