#!/usr/bin/env python3
"""Scan shift bench of a netlist, and the check of its log"""
import argparse
import os
import re
import sys

SEED = 0x1D872B41


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            out = fields[0]
            if fields[1] == "-":
                chains[out] = {"problem": " ".join(fields[4:])}
                continue
            chains[out] = {
                "in": fields[1],
                "flops": int(fields[2]),
                "inverters": int(fields[3]),
                "slices": fields[4:],
            }
    return chains


def index_of(port):
    return int(re.match(r"\w+\[(\d+)\]$", port).group(1))


def expected_chains(level, chains, slice_chains):
    """Length and inversion of every chain, or the reason it has none."""
    result = {}
    for out, chain in chains.items():
        index = index_of(out)
        if "problem" in chain:
            result[index] = {"problem": chain["problem"]}
            continue
        length = chain["flops"]
        inversion = chain["flops"] + chain["inverters"]
        problem = ""
        if chain["in"] != f"scan_in[{index}]":
            problem = f"starts at {chain['in']}"
        if level == "mir_top":
            route = [f"u_slice{index // 2}:{index % 2}"] if index < 16 else []
            if chain["slices"] != route:
                problem = f"runs through {' '.join(chain['slices']) or 'no slice'}"
        for part in chain["slices"]:
            slice_out = "scan_out[%s]" % part.split(":")[1]
            inner = slice_chains.get(slice_out)
            if inner is None or "problem" in inner:
                problem = f"{part} has no traced chain"
                continue
            length += inner["flops"]
            inversion += inner["flops"] + inner["inverters"]
        if length == 0:
            problem = problem or "no registers"
        result[index] = {"problem": problem} if problem else {"length": length, "inverted": inversion % 2}
    return result


def read_ports(netlist, top):
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"module\s+{top}\b", line) is not None
                continue
            if line.startswith("endmodule"):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if match:
                direction, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high else 1
                ports.append((direction, name, width))
    return ports


def write_bench(args):
    chains = expected_chains(args.level, read_chains(args.chains), read_chains(args.slice_chains) if args.slice_chains else {})
    ports = read_ports(args.netlist, args.level)
    if not ports:
        sys.exit(f"no module {args.level} in {args.netlist}")
    count = dict((name, width) for _, name, width in ports).get("scan_in", 0)
    longest = max([c["length"] for c in chains.values() if "length" in c] or [0])
    cycles = 2 * longest + 256

    lines = ["`timescale 1ns/10ps", "module scan_tb;", ""]
    connections = []
    clocks = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        connections.append(f"    .{name}({name})")
        if direction != "input":
            lines.append(f"  wire {vector}{name};")
        elif re.fullmatch(r"clk(_\w+)?", name):
            clocks.append(name)
            lines.append(f"  reg {name} = 1'b0;")
        elif name in ("scan_en", "test_mode") or re.fullmatch(r"rst\w*_n", name):
            lines.append(f"  reg {vector}{name} = {{{width}{{1'b1}}}};")
        else:
            lines.append(f"  reg {vector}{name} = {width}'d0;")
    lines += ["", "  // Both clocks at 10 ns in shift"]
    lines += [f"  always #5 {clock} = ~{clock};" for clock in clocks]
    lines += ["", f"  {args.level} dut (", ",\n".join(connections), "  );", ""]
    lines += [
        f"  reg [31:0] lfsr [0:{count - 1}];",
        "  integer chain;",
        "  integer cycle;",
        "  integer log;",
        "",
        "  initial begin",
        f"    for (chain = 0; chain < {count}; chain = chain + 1)",
        f"      lfsr[chain] = 32'h{SEED:08x} ^ (chain * 32'h9e3779b9);",
        f'    log = $fopen("{args.log}", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      for (chain = 0; chain < {count}; chain = chain + 1) begin",
        "        scan_in[chain] = lfsr[chain][0];",
        "        lfsr[chain] = (lfsr[chain] >> 1) ^ (lfsr[chain][0] ? 32'h80200003 : 32'h0);",
        "      end",
        f"      @(negedge {clocks[0]});",
        '      $fwrite(log, "%b %b\\n", scan_in, scan_out);',
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(args.bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.expect, "w") as handle:
        handle.write(f"cycles {cycles}\n")
        for index in sorted(chains):
            chain = chains[index]
            if "problem" in chain:
                handle.write(f"{index} - - {chain['problem']}\n")
            else:
                handle.write(f"{index} {chain['length']} {chain['inverted']}\n")
    return 0


def check(args):
    expect = {}
    with open(args.expect) as handle:
        cycles = int(handle.readline().split()[1])
        for line in handle:
            fields = line.split(maxsplit=3)
            expect[int(fields[0])] = fields[1:]
    inputs = []
    outputs = []
    if not os.path.exists(args.log):
        print(f"no scan log {args.log}")
        print("SCAN FAIL")
        return 1
    with open(args.log) as handle:
        for line in handle:
            scan_in, scan_out = line.split()
            inputs.append(scan_in[::-1])
            outputs.append(scan_out[::-1])
    if len(inputs) != cycles:
        print(f"scan log holds {len(inputs)} of {cycles} cycles")
        print("SCAN FAIL")
        return 1

    count = len(inputs[0])
    failed = 0
    for index in range(count):
        name = f"scan_in[{index}] -> scan_out[{index}]"
        if index not in expect:
            print(f"{name}: no chain traced, FAIL")
            failed += 1
            continue
        if expect[index][0] == "-":
            print(f"{name}: length unknown ({expect[index][2].strip()}), FAIL")
            failed += 1
            continue
        length = int(expect[index][0])
        inverted = int(expect[index][1])
        sent = [row[index] for row in inputs]
        seen = [row[index] for row in outputs]
        misses, checked = compare(sent, seen, length, inverted)
        kind = "inverting" if inverted else "non-inverting"
        if checked and not misses:
            print(f"{name}: {length} registers, {kind}, {checked} bits, pass")
            continue
        failed += 1
        found = search(sent, seen)
        where = f"; the sequence returns after {found[0]}{' inverted' if found[1] else ''}" if found else ""
        print(f"{name}: {length} registers, {kind}, {misses} of {checked} bits missed{where}, FAIL")
    print("SCAN PASS" if failed == 0 else "SCAN FAIL")
    return 1 if failed else 0


def compare(sent, seen, length, inverted):
    """A bit applied before edge c comes out after edge c + length - 1."""
    flip = {"0": "1", "1": "0"}
    misses = 0
    checked = 0
    for cycle in range(length - 1, len(seen)):
        bit = sent[cycle - length + 1]
        want = flip[bit] if inverted else bit
        checked += 1
        if seen[cycle] != want:
            misses += 1
    return misses, checked


def search(sent, seen):
    """The length and inversion that the log does show, if any."""
    for length in range(1, len(seen) - 63):
        for inverted in (False, True):
            if all(seen[cycle] in "01" and (sent[cycle - length + 1] != seen[cycle]) == inverted
                   for cycle in range(length - 1, len(seen))):
                return length, inverted
    return None


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    bench = sub.add_parser("bench")
    bench.add_argument("--level", required=True)
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--chains", required=True)
    bench.add_argument("--slice-chains")
    bench.add_argument("--bench", required=True)
    bench.add_argument("--expect", required=True)
    bench.add_argument("--log", required=True)
    result = sub.add_parser("check")
    result.add_argument("--expect", required=True)
    result.add_argument("--log", required=True)
    args = parser.parse_args()
    return write_bench(args) if args.step == "bench" else check(args)


if __name__ == "__main__":
    sys.exit(main())
