#!/usr/bin/env python3
import argparse
import json
import re
import sys


def find(pattern, text, what):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        sys.exit(f"test_port: {what} not found in the RTL (pattern {pattern!r})")
    return match


def verilog_number(literal):
    match = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F_]+)", literal.strip())
    if not match:
        sys.exit(f"test_port: cannot read the number {literal!r}")
    width, base, digits = match.groups()
    return int(width), int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])


def describe(source, lanes):
    literal = find(r"parameter\s+logic\s*\[31:0\]\s*IDCODE\s*=\s*([^\s,)]+)", source, "IDCODE").group(1)
    idcode_width, idcode = verilog_number(literal)
    ir_msb = int(find(r"^\s*logic\s*\[(\d+):0\]\s*instruction\s*;", source, "the instruction register").group(1))
    ir_length = ir_msb + 1
    literal = find(r"state\s*==\s*CAPTURE_IR\)\s*begin\s*\n\s*ir_shift\s*<=\s*([^;]+);", source,
                   "the Capture-IR value").group(1)
    _, capture_ir = verilog_number(literal)
    codes = {}
    for name, literal in re.findall(r"localparam\s+logic\s*\[\d+:0\]\s*INSTR_(\w+)\s*=\s*([^;]+);", source):
        codes[name] = verilog_number(literal)[1]
    for name in ("IDCODE", "BIST_CONTROL", "BIST_RESULT", "SCAN_CONFIG"):
        if name not in codes:
            sys.exit(f"test_port: instruction {name} not found in the RTL")
    reset_instruction = find(r"state\s*==\s*TEST_LOGIC_RESET\)\s*begin\s*\n\s*instruction\s*<=\s*INSTR_(\w+);", source,
                             "the instruction after Test-Logic-Reset").group(1)

    # The result layout is read from the capture assignments, so a change there
    # stops this script instead of leaving the description behind.
    find(r"result_capture\[0\]\s*=\s*done_sync;", source, "done at result bit 0")
    find(r"result_capture\[1\]\s*=\s*refused_sync;", source, "refused at result bit 1")
    find(r"result_capture\[2 \+ 9 \* m\]\s*=\s*bist_fail\[m\]", source, "the fail flag of macro m at bit 2 + 9m")
    find(r"result_capture\[3 \+ 9 \* m \+: 8\]\s*=\s*bist_fail_addr\[8 \* m \+: 8\]", source,
         "the address of macro m at bits 3 + 9m")
    macros = 6 + lanes
    result_length = 2 + 9 * macros
    find(r"localparam\s+int\s+RESULT_BITS\s*=\s*2\s*\+\s*9\s*\*\s*MACROS;", source, "RESULT_BITS = 2 + 9 * MACROS")
    find(r"localparam\s+int\s+MACROS\s*=\s*6\s*\+\s*LANES;", source, "MACROS = 6 + LANES")

    if idcode_width != 32 or not idcode & 1:
        sys.exit(f"test_port: IDCODE 0x{idcode:08X} must be 32 bits with bit 0 set")

    registers = {
        "IDCODE": [
            ("0", "1, fixed by 1149.1"),
            ("11:1", f"manufacturer 0x{(idcode >> 1) & 0x7FF:03X}, to be set at chip integration"),
            ("27:12", f"part 0x{(idcode >> 12) & 0xFFFF:04X}"),
            ("31:28", f"version 0x{idcode >> 28:X}"),
        ],
        "BIST_CONTROL": [
            ("0", "BIST start level. Capture-DR captures it and clears it, Update-DR with 1 sets it"),
        ],
        "BIST_RESULT": [
            ("0", "done, synchronized from the core"),
            ("1", "refused, synchronized from the core"),
        ],
        "SCAN_CONFIG": [
            ("0", "test mode. Capture-DR captures it, Update-DR loads it"),
        ],
        "BYPASS": [
            ("0", "captures 0"),
        ],
    }
    for macro in range(macros):
        memory = f"line buffer {macro}" if macro < 6 else f"table of lane {macro - 6}"
        base = 2 + 9 * macro
        registers["BIST_RESULT"].append((f"{base}", f"fail, macro {macro} ({memory})"))
        registers["BIST_RESULT"].append((f"{base + 8}:{base + 1}", f"first failing address, macro {macro}"))

    lengths = {"IDCODE": 32, "BIST_CONTROL": 1, "BIST_RESULT": result_length, "SCAN_CONFIG": 1, "BYPASS": 1}
    instructions = [(name, codes[name]) for name in ("IDCODE", "BIST_CONTROL", "BIST_RESULT", "SCAN_CONFIG")]
    instructions.append(("BYPASS", (1 << ir_length) - 1))
    return {
        "lanes": lanes,
        "ir_length": ir_length,
        "ir_capture": capture_ir,
        "reset_instruction": reset_instruction,
        "idcode": idcode,
        "instructions": [
            {"name": name, "code": format(code, f"0{ir_length}b"), "register": name, "length": lengths[name]}
            for name, code in instructions
        ],
        "registers": {
            name: {"length": lengths[name], "fields": [{"bits": bits, "field": field} for bits, field in fields]}
            for name, fields in registers.items()
        },
    }


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(str(word).ljust(width) for word, width in zip(row, widths)).rstrip())
    return lines


def text(port):
    bits = port["ir_length"]
    lines = [
        f"Test port of huckaback_skr at LANES = {port['lanes']}",
        "",
        f"Instruction register: {bits} bits, shifted LSB first, captures {port['ir_capture']:0{bits}b}.",
        f"Test-Logic-Reset selects {port['reset_instruction']}. Every code not listed selects BYPASS.",
        f"IDCODE: 0x{port['idcode']:08X}",
        "Data registers shift LSB first: TDI enters the MSB and TDO shows bit 0.",
        "BIST_RESULT fail flags and addresses read 0 until done is 1.",
        "",
    ]
    lines += table(["instruction", "code", "register", "length"],
                   [[entry["name"], entry["code"], entry["register"], entry["length"]] for entry in port["instructions"]])
    lines.append("")
    rows = []
    for name, register in port["registers"].items():
        for field in register["fields"]:
            rows.append([name, f"[{field['bits']}]", field["field"]])
    lines += table(["register", "bits", "field"], rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the test-port description from skr_tap.sv.")
    parser.add_argument("rtl", help="skr_tap.sv")
    parser.add_argument("output", help="text description")
    parser.add_argument("--lanes", type=int, required=True, choices=(4, 5))
    parser.add_argument("--json", help="the same description as JSON")
    args = parser.parse_args()

    with open(args.rtl) as file:
        source = file.read()
    port = describe(source, args.lanes)
    with open(args.output, "w") as file:
        file.write(text(port))
    if args.json:
        with open(args.json, "w") as file:
            json.dump(port, file, indent=2)
            file.write("\n")
    print(f"test_port: IR {port['ir_length']} bits, IDCODE 0x{port['idcode']:08X}, "
          f"BIST_RESULT {port['registers']['BIST_RESULT']['length']} bits, written to {args.output}")


if __name__ == "__main__":
    main()
