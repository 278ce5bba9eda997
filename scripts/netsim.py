#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

BUILD = os.environ.get("NETSIM_OUT", "build/netsim")
MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram7_2048x39.v"]
LANE_OUTPUTS_IDLE = {"lane_idle": 1}


class CheckError(Exception):
    pass


# COMMON
def need(path):
    if not os.path.isfile(path):
        raise CheckError("missing file %s" % path)
    return path


def cells():
    path = os.path.join(BUILD, "cells.v")
    script = "scripts/netsim_cells.py"
    if not os.path.isfile(path) or os.path.getmtime(path) < os.path.getmtime(script):
        os.makedirs(BUILD, exist_ok=True)
        result = subprocess.run([sys.executable, script, path], capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError("cell models: %s" % (result.stdout + result.stderr).strip())
    return path


def module_text(path, module):
    text = open(need(path)).read()
    match = re.search(r"^module\s+%s\b.*?^endmodule\b" % module, text, re.S | re.M)
    if not match:
        raise CheckError("%s holds no module %s" % (path, module))
    return match.group(0)


def instances(text):
    found = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        found[match.group(2).lstrip("\\")] = match.group(1)
    return found


def ports(text):
    found = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            found.append((direction, width, name.strip()))
    return found


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\%s " % name


# SPOILED NETLISTS
# A case under tests/cases/ edits copies of the netlists. Its first line names the check that must
# fail. Each further line is an edit, "<level> <operation> <arguments>", or "expect <words>", which
# the failure must show.
def instance_span(text, name):
    pattern = r"^\s*\w+\s+%s\s*\(.*?\);" % re.escape(escaped(name).rstrip())
    if not re.fullmatch(r"[A-Za-z_]\w*", name):
        pattern = r"^\s*\w+\s+%s\s+\(.*?\);" % re.escape("\\" + name)
    match = re.search(pattern, text, re.S | re.M)
    if not match:
        raise CheckError("spoiled case: no instance %s in the netlist" % name)
    return match


def set_pin(text, name, pin, value):
    span = instance_span(text, name)
    body, count = re.subn(r"\.%s\([^()]*\)" % pin, lambda match: ".%s(%s)" % (pin, value), span.group(0))
    if count != 1:
        raise CheckError("spoiled case: instance %s has no pin %s" % (name, pin))
    return text[:span.start()] + body + text[span.end():]


def pin_net(text, name, pin):
    match = re.search(r"\.%s\(([^()]*)\)" % pin, instance_span(text, name).group(0))
    if not match:
        raise CheckError("spoiled case: instance %s has no pin %s" % (name, pin))
    return match.group(1).lstrip()


def chain_element(chain_file, chain, index):
    for line in open(need(chain_file)):
        fields = line.split()
        if len(fields) == 4 and fields[0] == str(chain) and fields[1] == str(index):
            return fields[2].replace("\\", "")
    raise CheckError("spoiled case: %s has no chain %s index %s" % (chain_file, chain, index))


def expected_words(case):
    return [" ".join(line.split()[1:]) for line in open(need(case)).read().splitlines()[1:]
            if line.split() and line.split()[0] == "expect"]


def spoil(case, netlists, chain_files):
    lines = [line.split() for line in open(need(case)).read().splitlines()[1:]
             if line.strip() and line.split()[0] != "expect"]
    texts = {level: open(need(path)).read() for level, path in netlists.items()}
    for fields in lines:
        level, operation, arguments = fields[0], fields[1], fields[2:]
        if level not in texts:
            raise CheckError("spoiled case %s: no %s netlist in this run" % (case, level))
        text = texts[level]
        if operation == "tie":
            text = set_pin(text, arguments[0], arguments[1], arguments[2])
        elif operation == "loop":
            # The flop's D takes its own QN, so reset no longer reaches it.
            text = set_pin(text, arguments[0], "D", pin_net(text, arguments[0], "QN"))
        elif operation == "cut_chain":
            name = chain_element(chain_files[level], arguments[0], arguments[1])
            text = set_pin(text, name, "SI", "1'b0")
        elif operation == "swap_chain":
            first = chain_element(chain_files[level], arguments[0], arguments[1])
            second = chain_element(chain_files[level], arguments[0], arguments[2])
            first_span = instance_span(text, first)
            second_span = instance_span(text, second)
            first_body = first_span.group(0).replace(escaped(first), escaped(second), 1)
            second_body = second_span.group(0).replace(escaped(second), escaped(first), 1)
            spans = sorted([(first_span, first_body), (second_span, second_body)], key=lambda item: -item[0].start())
            for span, body in spans:
                text = text[:span.start()] + body + text[span.end():]
        else:
            raise CheckError("spoiled case %s: unknown operation %s" % (case, operation))
        texts[level] = text
    return texts


def netlist_copies(run_dir, lane, top, case, chain_files):
    netlists = {"lane": lane}
    if top:
        netlists["top"] = top
    if not case:
        for path in netlists.values():
            need(path)
        return netlists
    texts = spoil(case, netlists, chain_files)
    copies = {}
    for level, text in texts.items():
        copies[level] = os.path.join(run_dir, "%s_spoiled.v" % level)
        with open(copies[level], "w") as out:
            out.write(text)
    return copies


# ICARUS
def compile_bench(run_dir, top_modules, sources, defines=(), timeout=900):
    output = os.path.join(run_dir, "bench.vvp")
    command = ["iverilog", "-g2012", "-o", output, "-I", run_dir]
    for top_module in top_modules.split():
        command += ["-s", top_module]
    command += ["-D%s" % define for define in defines] + list(sources)
    log = os.path.join(run_dir, "compile.log")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError("compile timed out after %d s" % timeout)
    text = result.stdout + result.stderr
    open(log, "w").write(" ".join(command) + "\n" + text)
    if result.returncode != 0 or not os.path.isfile(output):
        errors = [line for line in text.splitlines() if "error" in line.lower()][:3]
        raise CheckError("compile failed (%s): %s" % (log, " | ".join(errors)))
    return output


def run_bench(vvp, log, plusargs=(), timeout=900):
    command = ["vvp", "-n", os.path.abspath(vvp)] + list(plusargs)
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        open(log, "w").write("timed out after %d s\n" % timeout)
        raise CheckError("simulation timed out after %d s" % timeout)
    text = result.stdout + result.stderr
    open(log, "w").write(text)
    return text, time.time() - start


def fresh(run_dir):
    shutil.rmtree(run_dir, ignore_errors=True)
    os.makedirs(run_dir)
    return run_dir


def first_lines(text, word, count=4):
    return " | ".join([line.strip() for line in text.splitlines() if word in line][:count])


# SCAN SHIFT
def scan(args):
    run_dir = fresh(os.path.join(BUILD, "scan-%s%s" % (args.level, "-" + args.tag if args.tag else "")))
    chain_files = {"lane": args.lane_chains, "top": args.top_chains}
    need(args.lane_chains)
    if args.level == "top":
        need(args.top_chains)
    netlists = netlist_copies(run_dir, args.lane, args.top if args.level == "top" else None, args.spoil, chain_files)
    command = [sys.executable, "scripts/netsim_chains.py", "--level", args.level,
               "--lane-chains", args.lane_chains, "--lane-netlist", netlists["lane"],
               "--include", os.path.join(run_dir, "chains.vh"), "--names", os.path.join(run_dir, "flops.txt")]
    if args.level == "top":
        command += ["--top-chains", args.top_chains, "--top-netlist", netlists["top"]]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError((result.stdout + result.stderr).strip().replace("scan_shift_sim: FAIL ", ""))
    print(result.stdout.strip())
    sources = ["tb/scan_shift_tb.v", cells()] + MODELS + list(netlists.values())
    vvp = compile_bench(run_dir, "scan_shift_tb", sources, ["LANE"] if args.level == "lane" else [])
    names = {}
    for line in open(os.path.join(run_dir, "flops.txt")):
        chain, index, name = line.split()
        names[(chain, index)] = name

    def one(skew):
        log = os.path.join(run_dir, "shift_%+d.log" % skew)
        text, seconds = run_bench(vvp, log, ["+core_skew_ps=%d" % skew], args.timeout)
        return skew, text, seconds, log

    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for skew, text, seconds, log in pool.map(one, args.skews):
            label = "lane" if args.level == "lane" else "top, core_clk %+d ps" % skew
            for line in text.splitlines():
                if line.startswith("chain "):
                    print("  %s: %s" % (label, line))
            mismatches = []
            for line in text.splitlines():
                match = re.match(r"MISMATCH shift (\d+) chain (\d+) flop (\d+)", line)
                if match:
                    line += " (%s)" % names.get((match.group(2), match.group(3)), "?")
                if line.startswith("MISMATCH"):
                    mismatches.append(line)
            for line in mismatches[:6]:
                print("  %s: %s" % (label, line))
            if "SCAN SHIFT PASS" in text:
                print("  %s: passed in %.0f s" % (label, seconds))
            elif "SCAN SHIFT FAIL" in text:
                failures.append("%s: %s" % (label, first_lines(text, "SCAN SHIFT FAIL", 1)))
            else:
                raise CheckError("%s: no result line in %s" % (label, log))
    if failures:
        return False, "; ".join(failures)
    if args.level == "lane":
        return True, "lane, 8 chains"
    return True, "top with four lanes, 8 chains, core_clk %s ps against pclk" % " and ".join(
        "%+d" % skew for skew in args.skews)


# RESET X
def reset(args):
    run_dir = fresh(os.path.join(BUILD, "reset-%s%s" % (args.level, "-" + args.tag if args.tag else "")))
    netlists = netlist_copies(run_dir, args.lane, args.top if args.level == "top" else None, args.spoil, {})
    sources = ["tb/reset_x_tb.v", cells()] + MODELS + list(netlists.values())
    vvp = compile_bench(run_dir, "reset_x_tb", sources, ["LANE"] if args.level == "lane" else [])
    text, seconds = run_bench(vvp, os.path.join(run_dir, "reset.log"), [], args.timeout)
    for line in [line for line in text.splitlines() if line.startswith("UNKNOWN")][:6]:
        print("  %s" % line)
    if "RESET X PASS" in text:
        return True, "%s, %s in %.0f s" % (args.level, first_lines(text, "RESET X PASS", 1).replace("RESET X PASS ", ""), seconds)
    if "RESET X FAIL" in text:
        counts = {}
        for port in re.findall(r"^UNKNOWN (\w+)", text, re.M):
            counts[port] = counts.get(port, 0) + 1
        return False, "%s, unknown after reset: %s" % (args.level, ", ".join(
            "%s (%d samples)" % (port, count) for port, count in counts.items()))
    raise CheckError("no result line in %s/reset.log" % run_dir)


# ISOLATION
# The bench's two_lanes run drives the top with lanes 2-3 forced to X. A shadow copy of the top
# netlist runs beside it on the same inputs, with lanes 0-1 taken from the real lanes and lanes 2-3
# replaced by idle outputs, so every flop and output of the top must match it bit for bit.
def bench_for_icarus(run_dir):
    text = open(need("tb/pcl_tb.sv")).read()
    match = re.search(r"\n(\s*)case \(test_name\)\n(.*?)\n\s*endcase", text, re.S)
    if not match:
        raise CheckError("tb/pcl_tb.sv: no case on test_name found")
    # Icarus does not take a case on a string, so the test choice becomes an if chain.
    branches = []
    for line in match.group(2).splitlines():
        item = re.match(r'\s*"(\w+)":\s*(.*;)\s*$', line)
        default = re.match(r"\s*default:\s*(.*;)\s*$", line)
        if item:
            branches.append('%sif (test_name == "%s") %s else' % (match.group(1), item.group(1), item.group(2)))
        elif default:
            branches.append("%s%s" % (match.group(1), default.group(1)))
        else:
            raise CheckError("tb/pcl_tb.sv: test choice line not understood: %s" % line.strip())
    path = os.path.join(run_dir, "pcl_tb_icarus.sv")
    with open(path, "w") as out:
        out.write(text[:match.start()] + "\n" + "\n".join(branches) + text[match.end():])
    return path


def isolation_files(run_dir, lane_path, top_path):
    lane_text = module_text(lane_path, "pcl_lane")
    top_text = module_text(top_path, "pcl_top")
    lane_ports = ports(lane_text)
    top_cells = instances(top_text)
    lanes = [name for name, cell in top_cells.items() if cell == "pcl_lane"]
    if sorted(lanes) != ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]:
        raise CheckError("the top netlist holds lanes %s" % lanes)

    # SHADOW TOP
    shadow = top_text.replace("module pcl_top ", "module pcl_top_shadow ", 1)
    for lane in range(4):
        shadow, count = re.subn(r"^(\s*)pcl_lane\s+u_lane%d\s*\(" % lane, r"\1pcl_lane_shadow%d u_lane%d (" % (lane, lane),
                                shadow, flags=re.M)
        if count != 1:
            raise CheckError("u_lane%d not found in the top netlist" % lane)
    with open(os.path.join(run_dir, "top_shadow.v"), "w") as out:
        out.write(shadow + "\n")
        for lane in range(4):
            out.write("module pcl_lane_shadow%d (\n" % lane)
            out.write(",\n".join("  %s %s%s" % (direction, width + " " if width else "", name)
                                 for direction, width, name in lane_ports))
            out.write("\n);\n")
            for direction, width, name in lane_ports:
                if direction != "output":
                    continue
                if lane < 2:
                    value = "pcl_tb.dut.u_lane%d.%s" % (lane, name)
                else:
                    idle = "1'b1" if LANE_OUTPUTS_IDLE.get(name) else "'0"
                    value = "isolation_monitor.lanes_dark ? 'x : %s" % idle
                out.write("  assign %s = %s;\n" % (name, value))
            out.write("endmodule\n\n")

    # FORCED LANES, COMPARED STATE AND CLAMP OUTPUTS
    registers = sorted(name for name, cell in top_cells.items() if cell.startswith(("SDFH", "DLL")))
    clamps = sorted(name for name in top_cells if re.match(r"u_clamp[23]/.*u_clamp$", name))
    if len(clamps) != 2 * 98:
        raise CheckError("the top netlist holds %d clamp gates, 196 expected" % len(clamps))
    top_outputs = [(width, name) for direction, width, name in ports(top_text) if direction == "output"]
    with open(os.path.join(run_dir, "isolation.vh"), "w") as out:
        out.write("// Generated by scripts/netsim.py from the top netlist; do not edit.\n")
        out.write("initial begin\n")
        for lane in (2, 3):
            for direction, width, name in lane_ports:
                if direction == "output":
                    out.write("  force pcl_tb.dut.u_lane%d.%s = 'x;\n" % (lane, name))
        out.write("end\n")
        out.write("localparam integer REGISTERS = %d;\n" % len(registers))
        out.write("wire [REGISTERS-1:0] dut_registers;\nwire [REGISTERS-1:0] shadow_registers;\n")
        for index, name in enumerate(registers):
            pin = "Q" if top_cells[name].startswith("DLL") else "QN"
            out.write("assign dut_registers[%d] = pcl_tb.dut.%s.%s;\n" % (index, escaped(name), pin))
            out.write("assign shadow_registers[%d] = shadow.%s.%s;\n" % (index, escaped(name), pin))
        out.write("localparam integer CLAMPS = %d;\nwire [CLAMPS-1:0] clamp_outputs;\n" % len(clamps))
        for index, name in enumerate(clamps):
            out.write("assign clamp_outputs[%d] = pcl_tb.dut.%s.Y;\n" % (index, escaped(name)))
        for width, name in top_outputs:
            out.write("wire %s shadow_%s;\n" % (width, name))
        out.write("wire [%d:0] dut_outputs = {%s};\n" % (
            sum(width_bits(width) for width, _ in top_outputs) - 1, ", ".join("pcl_tb.%s" % name for _, name in top_outputs)))
        out.write("wire [%d:0] shadow_outputs = {%s};\n" % (
            sum(width_bits(width) for width, _ in top_outputs) - 1, ", ".join("shadow_%s" % name for _, name in top_outputs)))
        out.write("pcl_top_shadow shadow (\n")
        connections = []
        for direction, width, name in ports(top_text):
            connections.append("  .%s(%s)" % (name, ("pcl_tb.%s" % name) if direction == "input" else "shadow_%s" % name))
        out.write(",\n".join(connections) + "\n);\n")
    with open(os.path.join(run_dir, "isolation_names.txt"), "w") as out:
        for index, name in enumerate(registers):
            out.write("register %d %s\n" % (index, name))
        for index, name in enumerate(clamps):
            out.write("clamp %d %s\n" % (index, name))
        bit = sum(width_bits(width) for width, _ in top_outputs)
        for width, name in top_outputs:
            for position in reversed(range(width_bits(width))):
                bit -= 1
                out.write("output %d %s\n" % (bit, name + ("[%d]" % position if width else "")))
    return len(registers), len(clamps)


def width_bits(width):
    if not width:
        return 1
    high, low = re.match(r"\[(\d+):(\d+)\]", width).groups()
    return abs(int(high) - int(low)) + 1


def isolation(args):
    run_dir = fresh(os.path.join(BUILD, "isolation%s" % ("-" + args.tag if args.tag else "")))
    netlists = netlist_copies(run_dir, args.lane, args.top, args.spoil, {})
    registers, clamps = isolation_files(run_dir, netlists["lane"], netlists["top"])
    bench = bench_for_icarus(run_dir)
    sources = [bench, "tb/isolation_monitor.v", os.path.join(run_dir, "top_shadow.v"), cells()] + MODELS + \
        [netlists["lane"], netlists["top"]]
    vvp = compile_bench(run_dir, "pcl_tb isolation_monitor", sources)
    text, seconds = run_bench(vvp, os.path.join(run_dir, "isolation.log"), ["+test=two_lanes", "+watchdog_us=400"] +
                              (["+stop_on_failure"] if args.expect_fail else []),
                              args.timeout)
    names = {}
    for line in open(os.path.join(run_dir, "isolation_names.txt")):
        kind, index, name = line.split()
        names[(kind, index)] = name
    shown = {}
    for line in text.splitlines():
        match = re.match(r"(UNKNOWN|DIFFERENT) .* (register|clamp|output) (\d+)$", line)
        if match:
            line += " (%s)" % names.get((match.group(2), match.group(3)), "?")
        kind = line.split(" ")[0]
        if kind in ("UNKNOWN", "DIFFERENT", "ERROR"):
            shown[kind] = shown.get(kind, 0) + 1
            if shown[kind] <= 6:
                print("  %s" % line)
        elif line.startswith(("isolation", "FIGURE", "BENCH", "two_lanes")):
            print("  %s" % line)
    bench_pass = "BENCH PASS" in text
    if args.expect_fail and "ISOLATION FAIL" not in text:
        raise CheckError("the isolation checks did not fail, bench %s" % ("passed" if bench_pass else "failed"))
    if "ISOLATION PASS" in text and bench_pass:
        return True, "lanes 2-3 at X, %d clamp outputs known, %d top registers and every output equal to the " \
                     "shadow top, two_lanes traffic checked, %.0f s" % (clamps, registers, seconds)
    if "ISOLATION FAIL" in text or "ISOLATION PASS" in text:
        counts = re.search(r"unknown clamp output (\d+), an unknown top output (\d+), registers unlike the shadow (\d+), "
                           r"outputs unlike the shadow (\d+)", text)
        if not counts:
            raise CheckError("no summary line in %s/isolation.log" % run_dir)
        clamp, output, register, shadow = (int(count) for count in counts.groups())
        problems = []
        if clamp:
            problems.append("a clamp output unknown in %d cycles" % clamp)
        if register or shadow:
            problems.append("the top unlike the shadow in %d cycles (registers) and %d (outputs)" % (register, shadow))
        if output:
            problems.append("a control output unknown in %d cycles%s" % (
                output, "" if register or shadow else ", equally in the shadow, so not through a clamp"))
        if not bench_pass:
            problems.append("two_lanes bench failed: %s" % (first_lines(text, "ERROR", 1) or "no BENCH PASS"))
        return False, "; ".join(problems)
    raise CheckError("no result line in %s/isolation.log" % run_dir)


# MBIST
def mbist(args):
    run_dir = fresh(os.path.join(BUILD, "mbist%s" % ("-" + args.tag if args.tag else "")))
    netlists = netlist_copies(run_dir, args.lane, args.top, None, {})
    defines = []
    faulted = None
    if args.fault:
        fields = open(need(args.fault)).read().splitlines()[1].split()
        unit, memory, address, bit, value = fields
        scope = "mbist_tb.dut" if unit == "top" else "mbist_tb.dut.u_%s" % unit
        with open(os.path.join(run_dir, "fault.vh"), "w") as out:
            out.write("// Generated by scripts/netsim.py from %s; do not edit.\n" % args.fault)
            out.write("always @(negedge core_clk)\n  %s.%s.mem[%s][%s] = 1'b%s;\n" % (scope, escaped(memory), address, bit, value))
        defines.append("FAULT")
        faulted = 1 << 4 if unit == "top" else 1 << int(unit[-1])
        print("  stuck-at-%s on bit %s of word %s of %s in %s" % (value, bit, address, memory, unit))
    # An SRAM that still holds unknown words after March C- never took its writes.
    srams = []
    for name, cell in instances(module_text(netlists["top"], "pcl_top")).items():
        if cell == "pcl_lane":
            srams += [("%s.%s" % (name, escaped(inner)), "%s/%s" % (name, inner)) for inner, inner_cell in
                      instances(module_text(netlists["lane"], "pcl_lane")).items() if inner_cell.startswith("fakeram")]
        elif cell.startswith("fakeram"):
            srams.append((escaped(name), name))
    with open(os.path.join(run_dir, "srams.vh"), "w") as out:
        out.write("// Generated by scripts/netsim.py from the netlists; do not edit.\n")
        out.write("localparam integer SRAMS = %d;\ntask check_srams;\n  begin\n" % len(srams))
        for reference, label in sorted(srams, key=lambda item: item[1]):
            out.write("    if (^dut.%s.mem[0] === 1'bx || ^dut.%s.mem[1] === 1'bx) begin\n" % (reference, reference))
            out.write("      $display(\"ERROR %s holds unknown words after MBIST\");\n" % label)
            out.write("      errors = errors + 1;\n    end\n")
        out.write("  end\nendtask\n")
    sources = ["tb/mbist_tb.v", cells()] + MODELS + [netlists["lane"], netlists["top"]]
    vvp = compile_bench(run_dir, "mbist_tb", sources, defines)
    text, seconds = run_bench(vvp, os.path.join(run_dir, "mbist.log"), [], args.timeout)
    for line in [line for line in text.splitlines() if line.startswith(("mbist", "ERROR"))][:8]:
        print("  %s" % line)
    # With a fault, only the faulted unit may be reported failing.
    reported = re.search(r"BIST_STATUS 0x([0-9a-fA-FxXzZ]{8})", text)
    if faulted is not None:
        if not reported or re.search(r"[xXzZ]", reported.group(1)):
            raise CheckError("BIST_STATUS not read or unknown with the fault in place")
        failed = (int(reported.group(1), 16) >> 16) & 0x1F
        if failed != faulted:
            raise CheckError("failed bits 0x%02x, the fault is in 0x%02x" % (failed, faulted))
    if "MBIST PASS" in text:
        return True, "%s, %.0f s" % (first_lines(text, "MBIST PASS", 1).replace("MBIST PASS ", ""), seconds)
    if "MBIST FAIL" in text:
        unwritten = re.findall(r"^ERROR (\S+) holds unknown words", text, re.M)
        other = [line[6:] for line in text.splitlines() if line.startswith("ERROR ") and "holds unknown words" not in line]
        detail = "; ".join(other[:3])
        if unwritten:
            detail += "; %d SRAMs hold unknown words after MBIST (%s)" % (
                len(unwritten), ", ".join(unwritten[:5]) + (", ..." if len(unwritten) > 5 else ""))
        return False, detail or "no ERROR line"
    raise CheckError("no result line in %s/mbist.log" % run_dir)


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["scan", "reset", "isolation", "mbist"])
    parser.add_argument("--lane", default="build/lane/final.v")
    parser.add_argument("--top", default="build/top/final.v")
    parser.add_argument("--lane-chains", default="build/lane/scan_chains.txt")
    parser.add_argument("--top-chains", default="build/top/scan_chains.txt")
    parser.add_argument("--level", choices=["lane", "top"], default="top")
    parser.add_argument("--skews", default="0", help="core_clk skews against pclk in ps, comma separated")
    parser.add_argument("--spoil", help="a case under tests/cases/ that edits a copy of a netlist")
    parser.add_argument("--fault", help="a case under tests/cases/ that places a stuck-at bit in one SRAM")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the simulation itself fails")
    parser.add_argument("--tag", default="")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    args.skews = [int(skew) for skew in args.skews.split(",")]

    name = {"scan": "scan_shift_sim", "reset": "reset_x_sim", "isolation": "isolation_sim", "mbist": "mbist_sim"}[args.check]
    case = args.spoil or args.fault
    start = time.time()
    try:
        passed, detail = globals()[args.check](args)
        error = False
    except CheckError as problem:
        passed, detail, error = False, str(problem), True
    except Exception as problem:
        passed, detail, error = False, "crashed: %r" % problem, True
    seconds = time.time() - start

    if args.expect_fail:
        missing = [word for word in expected_words(case) if word not in detail] if case else []
        if missing and not passed and not error:
            print("%s on %s: FAIL, the simulation failed but not on %s: %s (%.0f s)" % (
                name, case, ", ".join(missing), detail, seconds))
            sys.exit(1)
        if passed or error:
            print("%s on %s: FAIL, the simulation %s (%.0f s)" % (
                name, case, "passed" if passed else "did not run: " + detail, seconds))
            sys.exit(1)
        print("%s on %s: PASS, the simulation failed as it must: %s (%.0f s)" % (name, case, detail, seconds))
        return
    print("%s: %s %s (%.0f s)" % (name, "PASS" if passed else "FAIL", detail, seconds))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
