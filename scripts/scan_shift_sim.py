#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", FLOW_HOME / "platforms/asap7"))
LIB_DIR = PLATFORM_DIR / "lib/NLDM"
CHAINS = 20
SHIFT_PERIOD_NS = 5.0
WINDOW = 256


# CELL MODELS
# Combinational cells are written from their Liberty functions. Sequential
# cells and the clock gate are written by hand, because the kit's own models
# use primitives that Verilator rejects and specify-block delayed signals.
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIB_GROUPS = [("SEQ", "220123", ""), ("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"),
              ("OA", "211120", ".gz"), ("SIMPLE", "211120", ".gz")]

SEQUENTIAL = [
    (r"DFFHQNx\d", "output reg QN, input D, input CLK",
     "  always @(posedge CLK) QN <= ~D;"),
    (r"DFFLQNx\d", "output reg QN, input D, input CLK",
     "  always @(negedge CLK) QN <= ~D;"),
    (r"DFFHQx\d", "output reg Q, input D, input CLK",
     "  always @(posedge CLK) Q <= D;"),
    (r"DFFLQx\d", "output reg Q, input D, input CLK",
     "  always @(negedge CLK) Q <= D;"),
    (r"SDFHx\d", "output reg QN, input D, input SE, input SI, input CLK",
     "  always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"SDFLx\d", "output reg QN, input D, input SE, input SI, input CLK",
     "  always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    # Liberty: preset "!RESETN" sets the inverted state, clear "!SETN" clears it, both low give QN low
    (r"DFFASRHQNx\d", "output reg QN, input D, input RESETN, input SETN, input CLK",
     "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
     "    if (!SETN) QN <= 1'b0;\n"
     "    else if (!RESETN) QN <= 1'b1;\n"
     "    else QN <= ~D;"),
    (r"DHLx\d", "output reg Q, input D, input CLK",
     "  always @(CLK or D) if (CLK) Q <= D;"),
    (r"DLLx\d", "output reg Q, input D, input CLK",
     "  always @(CLK or D) if (!CLK) Q <= D;"),
    (r"ICGx\w+", "output GCLK, input ENA, input SE, input CLK",
     "  reg enable;\n"
     "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
     "  assign GCLK = CLK & enable;"),
    (r"(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx\w+)", "", ""),
]

CELL_PATTERN = re.compile(r"^\s*\\?([A-Za-z0-9_]+_ASAP7_75t_(?:L|R|SL))\s", re.M)


def cell_types(netlists):
    types = set()
    for netlist in netlists:
        types.update(CELL_PATTERN.findall(Path(netlist).read_text()))
    return sorted(types)


def split_type(name):
    base, vt = re.match(r"(.+)_ASAP7_75t_(L|R|SL)$", name).groups()
    return base, vt


def read_liberty_functions(path, wanted):
    """Pins and output functions of the wanted cells in one Liberty file."""
    opener = gzip.open if str(path).endswith(".gz") else open
    cells = {}
    depth = 0
    cell = None
    pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            bare = re.sub(r'"[^"]*"', '""', line)
            header = re.match(r"\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{", line)
            if header:
                kind, name = header.groups()
                if depth == 1 and kind == "cell":
                    cell = name if name in wanted else None
                    if cell:
                        cells[cell] = {"pins": [], "functions": {}}
                elif depth == 2 and kind == "pin" and cell:
                    pin = name
            elif cell and pin and depth == 3:
                direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if direction and direction.group(1) in ("input", "output"):
                    cells[cell]["pins"].append((direction.group(1), pin))
                function = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if function:
                    cells[cell]["functions"][pin] = function.group(1)
            depth += bare.count("{") - bare.count("}")
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None
    return cells


def verilog_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() in ("0", "1"):
        return "1'b" + expression.strip()
    return expression


def write_cell_models(types, path):
    """One module for every cell type in the netlist; stops on a type it cannot model."""
    lines = ["`timescale 1ns/1ps", ""]
    combinational = []
    for name in types:
        base, _ = split_type(name)
        template = next((entry for entry in SEQUENTIAL if re.fullmatch(entry[0], base)), None)
        if template:
            lines += [f"module {name} ({template[1]});", template[2], "endmodule", ""] if template[1] else \
                     [f"module {name} ();", "endmodule", ""]
        else:
            combinational.append(name)

    found = {}
    for vt in sorted({split_type(name)[1] for name in combinational}):
        wanted = {name for name in combinational if split_type(name)[1] == vt}
        for group, date, suffix in LIB_GROUPS:
            library = LIB_DIR / f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_SS_nldm_{date}.lib{suffix}"
            found.update(read_liberty_functions(library, wanted - set(found)))
    missing = [name for name in combinational if name not in found or not found[name]["functions"]]
    if missing:
        raise SystemExit(f"no model for cells: {' '.join(missing)}")

    for name in combinational:
        cell = found[name]
        ports = ", ".join(f"{direction} {pin}" for direction, pin in cell["pins"])
        lines.append(f"module {name} ({ports});")
        for pin, function in cell["functions"].items():
            lines.append(f"  assign {pin} = {verilog_function(function)};")
        lines += ["endmodule", ""]
    Path(path).write_text("\n".join(lines))


# NETLIST
def write_netlist(design, edit, work):
    """A flat netlist from a database (after an optional edit), or the netlist as given."""
    design = Path(design).resolve()
    if not design.is_file():
        raise SystemExit(f"no design {design}")
    if design.suffix != ".odb":
        return design
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    commands = [f"read_db {{{design}}}"]
    if edit:
        commands.append(f"source {{{Path(edit).resolve()}}}")
    commands.append(f"write_verilog {{{netlist}}}")
    script.write_text("\n".join(commands) + "\n")
    run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)], work / "write_netlist.log")
    return netlist


def run(command, log, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        print("\n".join(tail))
        raise SystemExit(f"{command[0]} failed (exit {result.returncode}), see {log}")


# CHAINS
def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            chains.setdefault(int(row["chain"]), []).append(row)
    for cells in chains.values():
        cells.sort(key=lambda row: int(row["position"]))
    return chains


def lockup_count(cells):
    return sum(1 for previous, current in zip(cells, cells[1:]) if previous["domain"] != current["domain"])


# PATTERNS
# Each chain gets its own pseudo-random sequence, seeded by the chain number.
# Phases of one LFSR would not do, because two chains whose phases lie a few
# hundred bits apart could then match each other at a wrong length.
def pattern(chain, length):
    generator = random.Random(0x5C4A0000 + chain)
    return [generator.getrandbits(1) for _ in range(length)]


def measure(sent, seen, low, high):
    """Delays d in [low, high] for which every strobe t >= d shows bit t-d, inverted when d is odd."""
    matches = []
    for delay in range(low, high + 1):
        flip = delay & 1
        if all(seen[t] == (sent[t - delay] ^ flip) for t in range(delay, len(seen))):
            matches.append(delay)
    return matches


# TESTBENCH
TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};
  localparam real HALF = {half};

  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic ctrl_rst_n = 1'b1;
  logic jtag_trst_n = 1'b1;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic [23:0] m_axis_tdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [19:0] stimulus [0:CYCLES-1];
  integer out_file;

  huckaback_skr dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .jtag_tck      (jtag_tck),
    .jtag_trst_n   (jtag_trst_n),
    .s_axis_tdata  (24'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // TAP STEP
  // TMS and TDI change while TCK is low, and are sampled on its rising edge
  task automatic tap(input logic tms, input logic tdi);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #10 jtag_tck = 1'b1;
    #10 jtag_tck = 1'b0;
  endtask

  initial begin
    $readmemh("{stimulus}", stimulus);
    out_file = $fopen("{strobes}", "w");

    // TRST with TCK parked
    #10 jtag_trst_n = 1'b0;
    #20 jtag_trst_n = 1'b1;
    #10;

    // IR = SCAN_CONFIG (4'b1010, LSB first)
    tap(1'b0, 1'b0);
    tap(1'b1, 1'b0);
    tap(1'b1, 1'b0);
    tap(1'b0, 1'b0);
    tap(1'b0, 1'b0);
    tap(1'b0, 1'b0);
    tap(1'b0, 1'b1);
    tap(1'b0, 1'b0);
    tap(1'b1, 1'b1);
    tap(1'b1, 1'b0);
    tap(1'b0, 1'b0);

    // DR = test_mode 1, then Run-Test/Idle
    tap(1'b1, 1'b0);
    tap(1'b0, 1'b0);
    tap(1'b0, 1'b0);
    tap(1'b1, 1'b1);
    tap(1'b1, 1'b0);
    tap(1'b0, 1'b0);
    jtag_tms = 1'b0;
    jtag_tdi = 1'b0;
    #10;
    $display("test_mode after SCAN_CONFIG load: %b", dut.test_mode);
    if (dut.test_mode !== 1'b1) begin
      $display("FAIL test mode did not come up through the TAP");
      $fclose(out_file);
      $finish;
    end

    // SHIFT
    // Inputs change after the falling edge, and scan_out is strobed just
    // before the rising edge, as a tester does.
    scan_en = 1'b1;
    #10;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #(HALF - 0.5);
      $fwrite(out_file, "%b\\n", scan_out);
      #0.5;
      core_clk = 1'b1;
      ctrl_clk = 1'b1;
      jtag_tck = 1'b1;
      #HALF;
      core_clk = 1'b0;
      ctrl_clk = 1'b0;
      jtag_tck = 1'b0;
    end
    $fclose(out_file);
    $display("shifted %0d cycles", CYCLES);
    $finish;
  end

endmodule
"""


def build_verilator(sources, work, jobs):
    binary = work / "obj" / "Vscan_shift_tb"
    key = hashlib.sha256()
    for source in sources:
        key.update(Path(source).read_bytes())
    stamp = work / "obj" / "sources.sha256"
    if binary.exists() and stamp.exists() and stamp.read_text() == key.hexdigest():
        print("verilator: sources unchanged, reusing the build")
        return binary
    shutil.rmtree(work / "obj", ignore_errors=True)
    # -O1 keeps the C++ build of the flat netlist short, and the shift itself
    # still runs in about a second.
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
               "-Mdir", str(work / "obj"), "-j", str(jobs), "--build-jobs", str(jobs), "--threads", "1",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-CFLAGS", "-O1", "--x-assign", "0", "--x-initial", "0"] + [str(source) for source in sources]
    started = time.time()
    run(command, work / "verilator.log")
    stamp.write_text(key.hexdigest())
    print(f"verilator: built in {time.time() - started:.0f} s")
    return binary


def build_icarus(sources, work):
    image = work / "scan_shift.vvp"
    started = time.time()
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image)] + [str(source) for source in sources],
        work / "iverilog.log")
    print(f"iverilog: compiled in {time.time() - started:.0f} s")
    return ["vvp", "-n", str(image)]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain and measure each length.")
    parser.add_argument("design", help="stitched database (.odb) or a netlist written from one (.v)")
    parser.add_argument("--chains", help="chain list (default: scan_chains.tsv beside the design)")
    parser.add_argument("--edit", help="Tcl applied to the database before the netlist is written")
    parser.add_argument("--work", default=str(ROOT / "build/scan_shift"), help="folder for generated files")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator compile jobs (default 4)")
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    chain_file = Path(args.chains) if args.chains else Path(args.design).resolve().parent / "scan_chains.tsv"
    if not chain_file.exists():
        raise SystemExit(f"no chain list {chain_file}")
    chains = read_chains(chain_file)
    if sorted(chains) != list(range(CHAINS)):
        raise SystemExit(f"chain list holds chains {sorted(chains)}, not 0..{CHAINS - 1}")

    netlist = write_netlist(args.design, args.edit, work)
    text = netlist.read_text()
    latches = {}
    for chain, _ in re.findall(r"DLLx1_ASAP7_75t_\w+\s+scan_lockup_(\d+)_(\d+)\s", text):
        latches[int(chain)] = latches.get(int(chain), 0) + 1

    models = work / "cells.v"
    write_cell_models(cell_types([netlist]), models)

    # Stimulus and the testbench
    longest = max(len(cells) for cells in chains.values())
    cycles = longest + WINDOW
    sent = {chain: pattern(chain, cycles) for chain in range(CHAINS)}
    stimulus = work / "stimulus.hex"
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            word = sum(sent[chain][cycle] << chain for chain in range(CHAINS))
            handle.write(f"{word:05x}\n")
    strobes = work / "strobes.hex"
    testbench = work / "scan_shift_tb.sv"
    testbench.write_text(TESTBENCH.format(cycles=cycles, half=SHIFT_PERIOD_NS / 2,
                                          stimulus=stimulus, strobes=strobes))

    sources = [ROOT / "tb/skr_fault_pkg.sv", ROOT / "tb/fakeram7_256x32.sv", models, netlist, testbench]
    if args.simulator == "verilator":
        command = [str(build_verilator(sources, work, args.jobs))]
    else:
        command = build_icarus(sources, work)
    if strobes.exists():
        strobes.unlink()
    simulated = time.time()
    run(command, work / "sim.log")
    print(f"simulation: {time.time() - simulated:.0f} s")
    print("".join(line for line in open(work / "sim.log") if line.startswith(("test_mode", "FAIL"))), end="")
    if not strobes.exists():
        raise SystemExit("the simulation wrote no strobes")
    words = strobes.read_text().split()
    if len(words) != cycles:
        raise SystemExit(f"{len(words)} strobes for {cycles} cycles")

    # RESULTS
    failures = 0
    print("chain  flops  lockups  measured  result")
    for chain in range(CHAINS):
        cells = chains[chain]
        expected = len(cells)
        # An unknown or floating bit reads as None and matches nothing
        seen = [{"0": 0, "1": 1}.get(word[CHAINS - 1 - chain]) for word in words]
        matches = measure(sent[chain], seen, 1, cycles - WINDOW // 2)
        expected_latches = lockup_count(cells)
        problems = []
        if matches != [expected]:
            problems.append(f"expected {expected}")
        if latches.get(chain, 0) != expected_latches:
            problems.append(f"{latches.get(chain, 0)} lockups in the netlist, {expected_latches} domain changes listed")
        measured = ",".join(str(delay) for delay in matches) if matches else "none"
        result = "PASS" if not problems else "FAIL " + "; ".join(problems)
        failures += bool(problems)
        print(f"{chain:5d}  {expected:5d}  {expected_latches:7d}  {measured:>8}  {result}")

    print(f"{sum(len(cells) for cells in chains.values())} flops, {cycles} shift cycles, "
          f"{time.time() - started:.0f} s in all")
    print("SCAN SHIFT PASS" if failures == 0 else "SCAN SHIFT FAIL")
    return 1 if failures else 0


# A run that stops early is a failure, never a skip
if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if stop.code in (None, 0, 1):
            raise
        print(stop.code)
        print("SCAN SHIFT FAIL")
        sys.exit(1)
