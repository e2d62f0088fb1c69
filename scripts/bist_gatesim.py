#!/usr/bin/env python3
import argparse
import hashlib
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import ROOT, cell_types, run, write_cell_models, write_netlist  # noqa: E402

CYCLE_LIMIT = 4000
SIMULATION_SECONDS = 1800

# One stuck-at fault in a line buffer and one in the last lane table:
# (macro, address, bit, stuck value). Address 0x35 has different values in
# its two low bits, so crossed low address lines show up as a wrong address.
FAULTS = [(2, 0x35, 3, 0), ("last", 0xC4, 17, 1)]


# NETLIST
def find_macros(text):
    """Instance names of the SRAM models by macro number (line buffers 0..5, then the lane tables)."""
    macros = {}
    for name in re.findall(r"^\s*fakeram7_256x32\s+(\\\S+|\S+)\s*\(", text, re.M):
        line_buffer = re.search(r"u_linebuf/u_sram_(\d+)\.", name)
        lane = re.search(r"lane\[(\d+)\]", name)
        if line_buffer:
            number = int(line_buffer.group(1))
        elif lane:
            number = 6 + int(lane.group(1))
        else:
            raise SystemExit(f"SRAM {name} is neither a line buffer nor a lane table")
        if number in macros:
            raise SystemExit(f"two SRAMs for macro {number}: {macros[number]} and {name}")
        macros[number] = name
    lanes = len(macros) - 6
    if lanes not in (4, 5) or sorted(macros) != list(range(6 + lanes)):
        raise SystemExit(f"SRAMs found for macros {sorted(macros)}, not 0..9 or 0..10")
    return macros, lanes


# An instance that carries the name of a net is illegal in Verilog, and the
# simulators refuse it. Such instances are renamed for the simulation only,
# and the count is printed, because the netlist itself must be fixed.
def separate_names(netlist, work):
    text = netlist.read_text()
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M))
    clashes = {name for name in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.M) if name in wires}
    if not clashes:
        return netlist, text
    print(f"note: {len(clashes)} instances carry the name of a net (first {sorted(clashes)[0]}), renamed for simulation")

    def rename(match):
        cell, name, rest = match.groups()
        if name not in clashes:
            return match.group(0)
        return f"{cell}{name}_cell{rest}"

    text = re.sub(r"^(\s*\w+\s+)(\\\S+|\w+)(\s*\()", rename, text, flags=re.M)
    separated = work / "netlist_sim.v"
    separated.write_text(text)
    return separated, text


def macro_tag(number):
    """The fault package's tag for a macro, as the top-level testbench writes it."""
    return f"u_sram_{number}." if number < 6 else f"lane_{number - 6}."


def probe(text, register):
    """A testbench expression for the state of a flop, found by its register name."""
    found = re.search(r"^\s*(\w+)\s+(\\\S*" + re.escape(register) + r")\s*\(([^;]*);", text, re.M)
    if not found:
        raise SystemExit(f"no flop {register} in the netlist")
    cell, name, pins = found.groups()
    if ".QN(" in pins:
        return f"~dut.{name} .QN"
    if ".Q(" in pins:
        return f"dut.{name} .Q"
    raise SystemExit(f"flop {name} ({cell}) has neither Q nor QN connected")


# TESTBENCH
TESTBENCH = """`timescale 1ns/1ps
module bist_gate_tb;
  import skr_fault_pkg::*;

  localparam int LANES = {lanes};
  localparam int MACROS = 6 + LANES;
  localparam int RESULT_BITS = 2 + 9 * MACROS;
  localparam int RUNS = {runs};
  localparam int POLL_LIMIT = 8000;
  localparam real CORE_HALF = 0.4715;
  localparam real CTRL_HALF = 1.8795;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_BIST_RESULT = 4'b1001;

  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic jtag_trst_n = 1'b1;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic [19:0] scan_out;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic [23:0] m_axis_tdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  integer errors = 0;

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
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // RUNS
  // Macro -1 is a clean run
  int          fault_macro [0:RUNS-1] = '{{{fault_macros}}};
  logic [7:0]  fault_address [0:RUNS-1] = '{{{fault_addresses}}};
  logic [4:0]  fault_bit [0:RUNS-1] = '{{{fault_bits}}};
  bit          fault_value [0:RUNS-1] = '{{{fault_values}}};
  string       fault_tag [0:RUNS-1] = '{{{fault_tags}}};
  string       macro_path [0:MACROS-1];

  always #CORE_HALF core_clk = ~core_clk;
  always #CTRL_HALF ctrl_clk = ~ctrl_clk;

  // CYCLE METER
  // Counts core cycles from the edge at which the synchronized start level is
  // seen rising to the edge at which done is seen rising.
  wire    start_sync = {start_sync};
  wire    bist_done = {bist_done};
  longint core_cycles = 0;
  longint start_cycle = -1;
  longint done_cycle = -1;
  bit     armed = 1'b0;
  logic   start_previous = 1'b0;
  logic   done_previous = 1'b0;

  always @(posedge core_clk) begin
    core_cycles = core_cycles + 1;
    if (armed && start_cycle < 0 && start_previous === 1'b0 && start_sync === 1'b1) begin
      start_cycle = core_cycles;
    end
    if (armed && start_cycle >= 0 && done_cycle < 0 && done_previous === 1'b0 && bist_done === 1'b1) begin
      done_cycle = core_cycles;
    end
    start_previous = start_sync;
    done_previous = bist_done;
  end

  // TAP
  // TMS and TDI change while TCK is low. TDO is sampled just before the
  // rising edge, as it leaves a falling-edge flop.
  task automatic tap(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #9.9;
    tdo = jtag_tdo;
    #0.1 jtag_tck = 1'b1;
    #10 jtag_tck = 1'b0;
  endtask

  // From Run-Test/Idle through one IR or DR scan and back, LSB first
  task automatic scan(input bit ir, input int length, input logic [127:0] data, output logic [127:0] seen);
    logic unused;
    logic bit_seen;
    seen = '0;
    tap(1'b1, 1'b0, unused);
    if (ir) begin
      tap(1'b1, 1'b0, unused);
    end
    tap(1'b0, 1'b0, unused);
    tap(1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++) begin
      tap(index == length - 1, data[index], bit_seen);
      seen[index] = bit_seen;
    end
    tap(1'b1, 1'b0, unused);
    tap(1'b0, 1'b0, unused);
  endtask

  task automatic ir_load(input logic [3:0] code);
    logic [127:0] seen;
    scan(1'b1, 4, 128'(code), seen);
    if (seen[3:0] !== 4'b0001) begin
      $display("FAIL Capture-IR gave %b, not 0001", seen[3:0]);
      errors = errors + 1;
    end
  endtask

  // BIST RUN
  task automatic bist_run(input int run);
    logic [127:0] seen;
    longint issued;
    int failing;
    string text;
    bit bad;

    failing = fault_macro[run];
    if (failing >= 0) begin
      inject_stuck_at(fault_tag[run], fault_address[run], fault_bit[run], fault_value[run]);
      if (!path_contains(normalize_path(macro_path[failing]), fault_tag[run])) begin
        $display("FAIL fault tag %s does not match macro %0d at %s", fault_tag[run], failing, macro_path[failing]);
        errors = errors + 1;
      end
    end

    start_cycle = -1;
    done_cycle = -1;
    armed = 1'b1;
    ir_load(IR_BIST_CONTROL);
    scan(1'b0, 1, 128'h1, seen);
    issued = core_cycles;

    // Poll done through the TAP with a two-bit scan
    ir_load(IR_BIST_RESULT);
    seen = '0;
    while (seen[0] !== 1'b1 && core_cycles - issued < POLL_LIMIT) begin
      scan(1'b0, 2, 128'h0, seen);
    end
    armed = 1'b0;
    clear_fault();
    if (seen[0] !== 1'b1) begin
      $display("FAIL run %0d: done not read through the TAP within %0d core cycles", run, POLL_LIMIT);
      errors = errors + 1;
      return;
    end
    if (start_cycle < 0 || done_cycle < 0) begin
      $display("FAIL run %0d: the TAP reads done, but the meter saw start at %0d and done at %0d", run, start_cycle,
               done_cycle);
      errors = errors + 1;
      return;
    end

    // Full result
    scan(1'b0, RESULT_BITS, 128'h0, seen);
    text = $sformatf("done=%b refused=%b", seen[0], seen[1]);
    bad = (seen[0] !== 1'b1) || (seen[1] !== 1'b0);
    for (int macro = 0; macro < MACROS; macro++) begin
      text = {{text, $sformatf(" m%0d:%b/%02h", macro, seen[2 + 9 * macro], seen[3 + 9 * macro +: 8])}};
      if (macro == failing) begin
        bad |= !(seen[2 + 9 * macro] === 1'b1 && seen[3 + 9 * macro +: 8] === fault_address[run]);
      end else begin
        bad |= !(seen[2 + 9 * macro] === 1'b0 && seen[3 + 9 * macro +: 8] === 8'h00);
      end
    end
    $display("run %0d result %s", run, text);
    $display("run %0d bist_cycles %0d", run, done_cycle - start_cycle);
    if (failing < 0 && bad) begin
      $display("FAIL run %0d: a clean run must pass every macro", run);
      errors = errors + 1;
    end else if (bad) begin
      $display("FAIL run %0d: stuck-at %0d on bit %0d at %02h of macro %0d must fail that macro alone, at %02h",
               run, fault_value[run], fault_bit[run], fault_address[run], failing, fault_address[run]);
      errors = errors + 1;
    end else if (failing < 0) begin
      $display("PASS run %0d: clean, every macro passes", run);
    end else begin
      $display("PASS run %0d: stuck-at %0d at %02h of macro %0d found at its address", run, fault_value[run],
               fault_address[run], failing);
    end
  endtask

  // SEQUENCE
  // Test mode and scan enable stay 0. TRST clears the TAP with TCK parked,
  // then both clocked resets are held for twice their minimum.
  initial begin
    logic unused;
    logic [127:0] seen;
    #5 jtag_trst_n = 1'b0;
    #20 jtag_trst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    tap(1'b0, 1'b0, unused);
    ir_load(IR_IDCODE);
    scan(1'b0, 32, 128'h0, seen);
    $display("IDCODE %08h", seen[31:0]);
    if (seen[0] !== 1'b1 || ^seen[31:0] === 1'bx) begin
      $display("FAIL the TAP does not answer with an IDCODE");
      errors = errors + 1;
    end
{macro_paths}
    if (dut.test_mode !== 1'b0) begin
      $display("FAIL test_mode is %b, not 0", dut.test_mode);
      errors = errors + 1;
    end

    for (int run = 0; run < RUNS; run++) begin
      bist_run(run);
    end
    $display("checks failed: %0d", errors);
    $finish;
  end

endmodule
"""


def build(sources, work, simulator, jobs):
    """A simulation command; the Verilator build is kept while its sources are unchanged."""
    started = time.time()
    if simulator == "icarus":
        image = work / "bist_gate.vvp"
        run(["iverilog", "-g2012", "-s", "bist_gate_tb", "-o", str(image)] + [str(source) for source in sources],
            work / "iverilog.log")
        print(f"iverilog: compiled in {time.time() - started:.0f} s")
        return ["vvp", "-n", str(image)]

    binary = work / "obj" / "Vbist_gate_tb"
    key = hashlib.sha256()
    for source in sources:
        key.update(Path(source).read_bytes())
    stamp = work / "obj" / "sources.sha256"
    if binary.exists() and stamp.exists() and stamp.read_text() == key.hexdigest():
        print("verilator: sources unchanged, reusing the build")
        return [str(binary)]
    shutil.rmtree(work / "obj", ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--top-module", "bist_gate_tb",
               "-Mdir", str(work / "obj"), "-j", str(jobs), "--build-jobs", str(jobs), "--threads", "1",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-Wno-UNOPTFLAT", "-CFLAGS", "-O1", "--x-assign", "0", "--x-initial", "0"] + \
              [str(source) for source in sources]
    run(command, work / "verilator.log")
    stamp.write_text(key.hexdigest())
    print(f"verilator: built in {time.time() - started:.0f} s")
    return [str(binary)]


def simulate(command, log):
    """Runs the simulation, which fails rather than hangs past its time limit."""
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=SIMULATION_SECONDS)
        except subprocess.TimeoutExpired:
            raise SystemExit(f"the simulation ran out of its {SIMULATION_SECONDS} s, see {log}")
    if result.returncode != 0:
        raise SystemExit(f"{command[0]} failed (exit {result.returncode}), see {log}")


def main():
    parser = argparse.ArgumentParser(description="Run memory BIST through the TAP on the gate netlist.")
    parser.add_argument("design", help="database (.odb) or a netlist written from one (.v)")
    parser.add_argument("--edit", help="Tcl applied to the database before the netlist is written")
    parser.add_argument("--work", default=str(ROOT / "build/own/bist_gatesim"), help="folder for generated files")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--jobs", type=int, default=2, help="Verilator compile jobs (default 2)")
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist, text = separate_names(write_netlist(args.design, args.edit, work), work)
    macros, lanes = find_macros(text)
    runs = [(-1, 0, 0, 0)] + [(6 + lanes - 1 if macro == "last" else macro, address, bit, value)
                              for macro, address, bit, value in FAULTS]

    models = work / "cells.v"
    write_cell_models(cell_types([netlist]), models)
    testbench = work / "bist_gate_tb.sv"
    testbench.write_text(TESTBENCH.format(
        lanes=lanes,
        runs=len(runs),
        fault_macros=", ".join(str(macro) for macro, _, _, _ in runs),
        fault_addresses=", ".join(f"8'h{address:02x}" for _, address, _, _ in runs),
        fault_bits=", ".join(f"5'd{bit}" for _, _, bit, _ in runs),
        fault_values=", ".join(f"1'b{value}" for _, _, _, value in runs),
        fault_tags=", ".join(f'"{macro_tag(macro)}"' if macro >= 0 else '""' for macro, _, _, _ in runs),
        macro_paths="\n".join(f"    macro_path[{number}] = dut.{name} .path;" for number, name in sorted(macros.items())),
        start_sync=probe(text, "u_bist/start_sync_reg"),
        bist_done=probe(text, "u_bist/bist_done_reg")))

    sources = [ROOT / "tb/skr_fault_pkg.sv", ROOT / "tb/fakeram7_256x32.sv", models, netlist, testbench]
    command = build(sources, work, args.simulator, args.jobs)
    simulated = time.time()
    log = work / "sim.log"
    simulate(command, log)
    print(f"simulation: {time.time() - simulated:.0f} s")

    # RESULTS
    output = log.read_text()
    print("".join(line + "\n" for line in output.splitlines()
                  if line.startswith(("IDCODE", "run ", "PASS", "FAIL", "checks failed"))), end="")
    failures = 0
    if "checks failed: 0" not in output or "FAIL" in output:
        failures += 1
    cycles = [int(value) for value in re.findall(r"bist_cycles (\d+)", output)]
    if len(cycles) != len(runs):
        print(f"FAIL {len(cycles)} runs measured of {len(runs)}")
        failures += 1
    elif max(cycles) > CYCLE_LIMIT:
        print(f"FAIL bist_cycles {max(cycles)}, above {CYCLE_LIMIT}")
        failures += 1
    else:
        print(f"PASS bist_cycles {max(cycles)} (limit {CYCLE_LIMIT})")
    print(f"{lanes} lanes, {6 + lanes} macros, {time.time() - started:.0f} s in all")
    print("BIST GATESIM PASS" if failures == 0 else "BIST GATESIM FAIL")
    return 1 if failures else 0


# A run that stops early is a failure, never a skip
if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if stop.code in (None, 0, 1):
            raise
        print(stop.code)
        print("BIST GATESIM FAIL")
        sys.exit(1)
