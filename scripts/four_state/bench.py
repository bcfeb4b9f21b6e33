#!/usr/bin/env python3
"""Four-state reset bench for mir_top, written from its port list"""
import re
import sys

CHANNEL = re.compile(r"(ini\d+|tgt\d+|cfg)_(aw|ar|w|r|b)(\w+)$")


def read_ports(path):
    ports = []
    with open(path) as handle:
        text = handle.read()
    header = text[text.index("module mir_top"):text.index(");")]
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire|reg|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header, re.M):
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high else 1
        ports.append((direction, name, width))
    return ports


def idle_value(name, width):
    return f"{{{width}{{1'b1}}}}" if name.endswith("ready") else f"{width}'d0"


def main(top, bench):
    ports = read_ports(top)
    names = {name for _, name, _ in ports}
    lines = ["`timescale 1ns/1ps", "module four_state_tb;", ""]
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in ("clk", "clk_cfg"):
            lines.append(f"  reg {name} = 1'b0;")
        else:
            lines.append(f"  reg {vector}{name} = {idle_value(name, width)};")

    lines += [
        "",
        "  always #0.588 clk = ~clk;",
        "  always #1.176 clk_cfg = ~clk_cfg;",
        "",
        "  mir_top dut (",
        ",\n".join(f"    .{name}({name})" for _, name, _ in ports),
        "  );",
        "",
    ]

    # A payload may be unknown while its valid is low
    outputs = [(name, width) for direction, name, width in ports if direction == "output"]
    controls = []
    payloads = []
    for name, _ in outputs:
        match = CHANNEL.match(name)
        if match and match.group(3) not in ("valid", "ready", "last"):
            valid = f"{match.group(1)}_{match.group(2)}valid"
            if valid not in names:
                sys.exit(f"no {valid} for {name}")
            payloads.append((name, valid))
        else:
            controls.append(name)

    lines += [
        f"  reg [{len(controls) - 1}:0] control_seen = 0;",
        f"  reg [{len(payloads) - 1}:0] payload_seen = 0;",
        f"  reg [{len(payloads) - 1}:0] idle_seen = 0;",
        "  integer failures = 0;",
        "  integer cycle;",
        "  reg [8*32-1:0] phase;",
        "",
        "  task check;",
        "    begin",
    ]
    for index, name in enumerate(controls):
        lines += [
            f"      if ((^{name}) === 1'bx && !control_seen[{index}]) begin",
            f"        control_seen[{index}] = 1'b1;",
            "        failures = failures + 1;",
            f'        $display("unknown %0s: {name} = %b", phase, {name});',
            "      end",
        ]
    for index, (name, valid) in enumerate(payloads):
        lines += [
            f"      if ((^{name}) === 1'bx) begin",
            f"        if ({valid} !== 1'b0 && !payload_seen[{index}]) begin",
            f"          payload_seen[{index}] = 1'b1;",
            "          failures = failures + 1;",
            f'          $display("unknown %0s: {name} = %b with {valid} = %b", phase, {name}, {valid});',
            "        end",
            f"        idle_seen[{index}] = 1'b1;",
            "      end",
        ]
    lines += ["    end", "  endtask", ""]

    lines += [
        "  initial begin",
        "    // 16 clk cycles, which are 8 clk_cfg cycles",
        "    repeat (16) @(posedge clk);",
        "    @(negedge clk);",
        '    phase = "in reset";',
        "    check;",
        "    rst_n = 1'b1;",
        "    rst_cfg_n = 1'b1;",
        "",
        "    for (cycle = 1; cycle <= 200; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        '      $sformat(phase, "at cycle %0d after reset", cycle);',
        "      check;",
        "    end",
        "",
    ]
    for name in controls:
        lines.append(f'    if ((^{name}) === 1\'bx) $display("still unknown at cycle 200: {name}");')
    for index, (name, valid) in enumerate(payloads):
        lines.append(f'    if (idle_seen[{index}] && !payload_seen[{index}]) $display("unknown while {valid} is low: {name}");')
    lines += [
        f'    $display("{len(controls)} control outputs and {len(payloads)} payload outputs checked");',
        '    if (failures == 0) $display("FOURSTATE PASS");',
        '    else $display("FOURSTATE FAIL: %0d unknown outputs", failures);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
