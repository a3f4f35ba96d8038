#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = ["L", "SL"]
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb/cells/ICGx2_ASAP7_75t_L.v")
SRAM_MODELS = sorted(glob.glob(os.path.join(ROOT, "models/sram/*.v")))
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

# Bits compared after the longest chain, so that a length is never found by chance
MARGIN = 256


class CheckError(Exception):
    pass


def say(text):
    print("scan: " + text, flush=True)


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("missing netlist %s" % path)
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(3)
            ports = {}
            for decl in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
                width = abs(int(decl.group(2)) - int(decl.group(3))) + 1 if decl.group(2) else 1
                ports[decl.group(4)] = (decl.group(1), width, int(decl.group(3) or 0))
            instances = []
            for inst in re.finditer(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", body, re.M | re.S):
                if inst.group(1) in KEYWORDS:
                    continue
                instances.append((inst.group(1), inst.group(2).strip(), inst.group(3).strip() != ""))
            modules[name] = {"ports": ports, "instances": instances, "file": path}
        if not modules:
            raise CheckError("no module read from %s" % path)
    return modules


def cell_models(build, flow_home):
    path = os.path.join(build, "asap7_cells.v")
    if os.path.isfile(path):
        return path
    libraries = []
    for family in FAMILIES:
        for flavour in FLAVOURS:
            pattern = "%s/platforms/asap7/lib/NLDM/asap7sc7p5t_%s_%sVT_TT_nldm_*.lib*" % (flow_home, family, flavour)
            found = sorted(glob.glob(pattern))
            if len(found) != 1:
                raise CheckError("expected one Liberty file for %s, found %d" % (pattern, len(found)))
            libraries.append(found[0])

    # Write the cells' functions from the Liberty, one file at a time
    say("writing cell models from %d Liberty files" % len(libraries))
    commands = "; ".join("read_liberty -ignore_miss_func %s" % lib for lib in libraries)
    result = subprocess.run(["yosys", "-q", "-p", "%s; write_verilog -noattr %s.tmp" % (commands, path)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError("yosys could not read the Liberty: %s" % result.stderr.strip()[-400:])
    os.rename(path + ".tmp", path)
    return path


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    return names


def stubs(modules, defined, path):
    used = {}
    for module in modules.values():
        for master, _, connected in module["instances"]:
            used[master] = used.get(master, False) or connected
    lines = ["// Run-time stubs for cells without a function"]
    for master in sorted(used):
        if master in defined or master in modules:
            continue
        if re.match(r"ICGx\d+\w*_ASAP7_75t_(L|SL|R)$", master):
            # Every size of the clock gate has the same function as the model in tb/cells
            lines += ["module %s (output wire GCLK, input wire ENA, input wire SE, input wire CLK);" % master,
                      "  ICGx2_ASAP7_75t_L u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));",
                      "endmodule"]
        elif not used[master]:
            lines += ["module %s ();" % master, "endmodule"]
        else:
            raise CheckError("no model for cell %s" % master)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def scan_flops(modules, name, memo):
    if name in memo:
        return memo[name]
    count = 0
    for master, _, _ in modules[name]["instances"]:
        if master in modules:
            count += scan_flops(modules, master, memo)
        elif re.match(r"SDF", master):
            count += 1
    memo[name] = count
    return count


def split_port(text):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", text)
    if not match:
        raise CheckError("cannot read port %s" % text)
    return match.group(1), int(match.group(2)) if match.group(2) is not None else None


def testbench(path, top, ports, chains, cycles, seed):
    clocks = sorted({clock for clock, _, _ in chains})
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, width, low) in sorted(ports.items()):
        kind = "reg" if direction == "input" else "wire"
        bits = "[%d:%d] " % (low + width - 1, low) if width > 1 else ""
        lines.append("  %s %s%s;" % (kind, bits, name))
    connections = ",\n    ".join(".%s(%s)" % (name, name) for name in sorted(ports))
    lines.append("  %s u_dut (\n    %s);" % (top, connections))

    def bit(text):
        name, index = split_port(text)
        return name if index is None else "%s[%d]" % (name, index)

    inputs = "%b" * len(chains)
    lines += ["  integer trace;", "  integer cycle;", "  integer seed;", "  initial begin"]
    for name, (direction, width, _) in sorted(ports.items()):
        if direction == "input":
            lines.append("    %s = '0;" % name)
    for name in ("test_mode", "scan_en", "rst_n", "ring_rst_n"):
        if name in ports:
            lines.append("    %s = 1'b1;" % name)
    lines += ["    seed = %d;" % seed,
              '    trace = $fopen("%s", "w");' % os.path.basename(path).replace(".sv", ".trace"),
              "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles]
    for _, scan_in, _ in chains:
        lines.append("      %s = $random(seed);" % bit(scan_in))
    lines.append("      #4;")
    lines.append('      $fwrite(trace, "%s %s\\n", %s, %s);' % (
        inputs, inputs, ", ".join(bit(chain[1]) for chain in chains), ", ".join(bit(chain[2]) for chain in chains)))
    lines.append("      %s" % " ".join("%s = 1'b1;" % clock for clock in clocks))
    lines.append("      #5;")
    lines.append("      %s" % " ".join("%s = 1'b0;" % clock for clock in clocks))
    lines += ["      #1;", "    end", "    $fclose(trace);", '    $display("scan: simulation done");',
              "    $finish;", "  end", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(simulator, build, sources):
    log = os.path.join(build, "sim.log")
    if simulator == "verilator":
        objects = os.path.join(build, "obj")
        command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "scan_shift_tb",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
                   "--x-assign", "unique", "--x-initial", "unique",
                   "-CFLAGS", "-O1", "--Mdir", objects, "-o", "scan_shift"] + sources
        say("compiling in Verilator")
        with open(os.path.join(build, "compile.log"), "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise CheckError("Verilator failed, see %s/compile.log" % build)
        run = [os.path.abspath(os.path.join(objects, "scan_shift")), "+verilator+rand+reset+2", "+verilator+seed+7"]
    else:
        image = os.path.join(build, "scan_shift.vvp")
        say("compiling in Icarus")
        with open(os.path.join(build, "compile.log"), "w") as handle:
            result = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image] + sources,
                                    stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise CheckError("Icarus failed, see %s/compile.log" % build)
        run = ["vvp", "-n", os.path.abspath(image)]
    say("shifting")
    with open(log, "w") as handle:
        result = subprocess.run(run, stdout=handle, stderr=subprocess.STDOUT, cwd=build, timeout=3600)
    if result.returncode != 0 or "scan: simulation done" not in open(log).read():
        raise CheckError("simulation failed, see %s" % log)


def chain_length(sent, seen):
    # Find the delay at which the output repeats the input, upright or inverted
    flipped = sent.translate(str.maketrans("01", "10"))
    total = len(sent)
    for length in range(0, total - MARGIN + 1):
        if seen[length:] == sent[:total - length]:
            return length, "upright"
        if seen[length:] == flipped[:total - length]:
            return length, "inverted"
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", action="append", required=True, metavar="CLOCK:SCAN_IN:SCAN_OUT")
    parser.add_argument("--length", action="append", default=[], metavar="SCAN_IN=FLOPS",
                        help="expected length of one chain")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--build", default="build/checks/scan")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        chains = []
        for text in args.chain:
            parts = text.split(":")
            if len(parts) != 3:
                raise CheckError("cannot read chain %s" % text)
            chains.append(tuple(parts))
        expected = {}
        for text in args.length:
            name, _, value = text.partition("=")
            expected[name] = int(value)

        # Read the netlists and count the scan flops under the top
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise CheckError("no module %s in %s" % (args.top, " ".join(args.netlists)))
        ports = modules[args.top]["ports"]
        for clock, scan_in, scan_out in chains:
            for text, direction in ((clock, "input"), (scan_in, "input"), (scan_out, "output")):
                name, _ = split_port(text)
                if name not in ports or ports[name][0] != direction:
                    raise CheckError("%s has no %s port %s" % (args.top, direction, name))
        flops = scan_flops(modules, args.top, {})
        say("%s: %d scan flops in %s" % (args.top, flops, " ".join(args.netlists)))
        if flops == 0:
            raise CheckError("no scan flop in the netlist")

        # Gather the models
        if os.path.isdir(args.build):
            shutil.rmtree(args.build)
        os.makedirs(args.build)
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        cells = cell_models(os.path.dirname(os.path.abspath(args.build)), flow_home)
        for path in [CLOCK_GATE_MODEL] + SRAM_MODELS:
            if not os.path.isfile(path):
                raise CheckError("missing model %s" % path)
        models = [cells, CLOCK_GATE_MODEL] + SRAM_MODELS
        stub_path = os.path.join(args.build, "stubs.v")
        stubs(modules, defined_modules(models), stub_path)

        # Shift random bits through every chain at once
        cycles = flops + MARGIN + 16
        bench = os.path.join(args.build, "scan_shift_tb.sv")
        testbench(bench, args.top, ports, chains, cycles, args.seed)
        sources = [os.path.abspath(path) for path in models + [stub_path] + args.netlists + [bench]]
        simulate(args.simulator, args.build, sources)

        # Read the trace
        trace = os.path.join(args.build, "scan_shift_tb.trace")
        if not os.path.isfile(trace):
            raise CheckError("missing trace %s" % trace)
        sent = ["" for _ in chains]
        seen = ["" for _ in chains]
        for number, line in enumerate(open(trace)):
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != len(chains) or len(fields[1]) != len(chains):
                raise CheckError("cannot read trace line %d: %s" % (number + 1, line.strip()))
            for index in range(len(chains)):
                sent[index] += fields[0][index]
                seen[index] += fields[1][index]
        if len(sent[0]) != cycles:
            raise CheckError("trace has %d cycles, expected %d" % (len(sent[0]), cycles))
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print("scan: %s" % error)
        print("scan shift: FAIL (could not run)")
        return 1

    # Judge every chain
    failures = []
    total = 0
    for index, (clock, scan_in, scan_out) in enumerate(chains):
        length, polarity = chain_length(sent[index], seen[index])
        want = expected.get(scan_in)
        if length is None or length == 0:
            detail = "broken, %s never repeats %s" % (scan_out, scan_in) if length is None else "no flop between the ports"
            failures.append(scan_in)
        else:
            total += length
            detail = "%d flops, %s" % (length, polarity)
            if want is not None and want != length:
                detail += ", expected %d" % want
                failures.append(scan_in)
        print("chain %-12s -> %-12s on %-9s %s" % (scan_in, scan_out, clock, detail))
    if not failures and total != flops:
        failures.append("count")
        print("chains hold %d flops, the netlist %d" % (total, flops))
    print("scan shift: %s (%d chains, %d of %d scan flops, %d cycles)" % (
        "FAIL (%s)" % ", ".join(failures) if failures else "PASS", len(chains), total, flops, cycles))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
