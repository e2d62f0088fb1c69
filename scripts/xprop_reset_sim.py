#!/usr/bin/env python3
import argparse
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import ROOT, cell_types, run, write_cell_models, write_netlist  # noqa: E402

TESTBENCH = """`timescale 1ns/1ps
module xprop_reset_tb;
  localparam real CORE_HALF = 0.4715;
  localparam real CTRL_HALF = 1.8795;

  logic core_clk;
  logic ctrl_clk;
  logic jtag_tck;
  logic core_rst_n;
  logic ctrl_rst_n;
  logic jtag_trst_n;
  logic jtag_tms;
  logic jtag_tdi;
  logic scan_en;
  logic [19:0] scan_in;
  logic [23:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic m_axis_tready;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic jtag_tdo;
  logic [19:0] scan_out;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic [23:0] m_axis_tdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic core_released = 1'b0;
  logic ctrl_released = 1'b0;
  logic tap_released = 1'b0;
  integer errors = 0;

  huckaback_skr dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .jtag_tck      (jtag_tck),
    .jtag_trst_n   (jtag_trst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // UNKNOWN SAMPLES
  // Counted per output, with the time of the first one
  integer unknown [0:6];
  real first [0:6];

  function automatic string control_name(input int index);
    case (index)
      0: return "s_axis_tready";
      1: return "m_axis_tvalid";
      2: return "m_axis_tuser";
      3: return "m_axis_tlast";
      4: return "reg_ack";
      5: return "jtag_tdo";
      default: return "scan_out";
    endcase
  endfunction

  task automatic sample(input int index, input logic [19:0] value);
    if (^value === 1'bx) begin
      if (unknown[index] == 0) begin
        first[index] = $realtime;
      end
      unknown[index] = unknown[index] + 1;
    end
  endtask

  initial begin
    for (int index = 0; index < 7; index++) begin
      unknown[index] = 0;
    end
  end

  // CHECKS
  // Each output is sampled before every edge of its own clock once that
  // domain is out of reset. TDO and scan_out have no running clock here, so
  // they are sampled on the core edges after TRST.
  always @(posedge core_clk) begin
    if (core_released) begin
      sample(0, s_axis_tready);
      sample(1, m_axis_tvalid);
      sample(2, m_axis_tuser);
      sample(3, m_axis_tlast);
    end
    if (tap_released) begin
      sample(5, jtag_tdo);
      sample(6, scan_out);
    end
  end

  always @(posedge ctrl_clk) begin
    if (ctrl_released) begin
      sample(4, reg_ack);
    end
  end

  // POWER-UP
  // Inputs start unknown and every flop and memory word starts X
  initial begin
    #1;
    jtag_tck = 1'b0;
    jtag_trst_n = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    core_clk = 1'b0;
    ctrl_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  initial begin
    #1;
    forever #CORE_HALF core_clk = ~core_clk;
  end

  initial begin
    #1;
    forever #CTRL_HALF ctrl_clk = ~ctrl_clk;
  end

  // RESETS
  // Each reset is held for its minimum length from power-up (core 4 cycles,
  // ctrl 5 cycles, TRST 10 ns), and TCK stays parked low throughout.
  initial begin
    #1;
    repeat (4) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    #1;
    repeat (5) @(posedge ctrl_clk);
    #0.1 ctrl_rst_n = 1'b1;
    ctrl_released = 1'b1;
  end

  initial begin
    #11 jtag_trst_n = 1'b1;
    tap_released = 1'b1;
  end

  initial begin
    #200;
    $display("after reset with TCK parked: test_mode=%b tdo=%b s_axis_tready=%b m_axis_tvalid=%b m_axis_tuser=%b m_axis_tlast=%b reg_ack=%b scan_out=%b",
             dut.test_mode, jtag_tdo, s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, reg_ack, scan_out);
    if (dut.test_mode !== 1'b0) begin
      $display("FAIL test_mode is %b after TRST, not 0", dut.test_mode);
      errors = errors + 1;
    end
    $display("data outputs: m_axis_tdata=%h reg_rdata=%h", m_axis_tdata, reg_rdata);

    // A few TCK cycles in Test-Logic-Reset must keep everything known
    repeat (5) begin
      #10 jtag_tck = 1'b1;
      #10 jtag_tck = 1'b0;
    end
    #10;
    if (dut.test_mode !== 1'b0) begin
      $display("FAIL test_mode is %b after TCK in Test-Logic-Reset", dut.test_mode);
      errors = errors + 1;
    end
    $display("after TCK in Test-Logic-Reset: test_mode=%b tdo=%b", dut.test_mode, jtag_tdo);
    for (int index = 0; index < 7; index++) begin
      if (unknown[index] != 0) begin
        $display("FAIL %s unknown in %0d samples, first at %0.3f ns", control_name(index), unknown[index], first[index]);
        errors = errors + 1;
      end
    end
    $display("checks failed: %0d", errors);
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation: control outputs must be known after reset.")
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--sed", help="sed script applied to the netlist before simulation")
    parser.add_argument("--work", default=str(ROOT / "build/xprop_reset"), help="folder for generated files")
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = write_netlist(args.design, None, work)
    if args.sed:
        edited = work / "netlist_edited.v"
        with open(edited, "w") as handle:
            result = subprocess.run(["sed", "-E", "-f", str(Path(args.sed).resolve()), str(netlist)], stdout=handle)
        if result.returncode != 0:
            raise SystemExit("the sed edit did not apply")
        if edited.read_bytes() == netlist.read_bytes():
            raise SystemExit("the sed edit changed nothing")
        netlist = edited

    models = work / "cells.v"
    write_cell_models(cell_types([netlist]), models)
    testbench = work / "xprop_reset_tb.sv"
    testbench.write_text(TESTBENCH)

    image = work / "xprop_reset.vvp"
    sources = [ROOT / "tb/skr_fault_pkg.sv", ROOT / "tb/fakeram7_256x32.sv", models, netlist, testbench]
    compiled = time.time()
    run(["iverilog", "-g2012", "-s", "xprop_reset_tb", "-o", str(image)] + [str(source) for source in sources],
        work / "iverilog.log")
    print(f"iverilog: compiled in {time.time() - compiled:.0f} s")
    simulated = time.time()
    log = work / "sim.log"
    run(["vvp", "-n", str(image)], log)
    print(f"vvp: simulated in {time.time() - simulated:.0f} s")

    text = log.read_text()
    print("".join(line + "\n" for line in text.splitlines() if "$finish" not in line), end="")
    finished = "checks failed: 0" in text and "FAIL" not in text
    if "checks failed" not in text:
        print("the simulation stopped before its last check")
    print(f"{time.time() - started:.0f} s in all")
    print("XPROP PASS" if finished else "XPROP FAIL")
    return 0 if finished else 1


# A run that stops early is a failure, never a skip
if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if stop.code in (None, 0, 1):
            raise
        print(stop.code)
        print("XPROP FAIL")
        sys.exit(1)
