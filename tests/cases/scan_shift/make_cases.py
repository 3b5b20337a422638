#!/usr/bin/env python3
"""Small stitched netlists for the scan shift simulation, one of them faulty.

good.v has two chains: four clk_bx flops, a lockup latch and four clk_ro
flops behind a clock gate on chain 0, and the clk_ro reset stage with six
flops on chain 1. In test mode the flops take the reset port directly. In
reset_stage.v they take the reset stage's output in test mode too, as in
fault R12 of the design review, so a 0 that shifts through that stage
clears the chain. moved.tsv reports the last flop of chain 0 on chain 1,
so that the total is right and both lengths are wrong.
"""

import os
import sys


def netlist(name, bypass_in_test):
    lines = [
        f"module {name} (clk_ro, clk_bx, rst_ro_n, test_mode, scan_en, scan_in, scan_out);",
        *[f"  input {port};" for port in ("clk_ro", "clk_bx", "rst_ro_n", "test_mode", "scan_en")],
        "  input [1:0] scan_in;",
        "  output [1:0] scan_out;",
        "  wire high, gated_clk, reset_stage, flop_reset, lockup_q;",
        "  wire [3:0] bx_q;",
        "  wire [3:0] ro_q;",
        "  wire [6:0] chain_q;",
        "  sg13g2_tiehi u_high (.L_HI(high));",
        "  sg13g2_slgcp_1 u_gate (.CLK(clk_ro), .GATE(1'b0), .SCE(scan_en), .GCLK(gated_clk));",
    ]
    if bypass_in_test:
        lines.append("  sg13g2_mux2_1 u_reset_bypass (.A0(reset_stage), .A1(rst_ro_n), .S(test_mode), .X(flop_reset));")
    else:
        lines.append("  sg13g2_buf_1 u_reset_bypass (.A(reset_stage), .X(flop_reset));")
    previous = "scan_in[0]"
    for bit in range(4):
        lines.append(f"  sg13g2_sdfrbpq_1 u_bx_{bit} (.CLK(clk_bx), .D(bx_q[{bit}]), .RESET_B(high), "
                     f".SCD({previous}), .SCE(scan_en), .Q(bx_q[{bit}]));")
        previous = f"bx_q[{bit}]"
    lines.append(f"  sg13g2_dllrq_1 u_lockup (.D({previous}), .GATE_N(clk_bx), .RESET_B(high), .Q(lockup_q));")
    previous = "lockup_q"
    for bit in range(4):
        lines.append(f"  sg13g2_sdfrbpq_1 u_ro_{bit} (.CLK(gated_clk), .D(ro_q[{bit}]), .RESET_B(flop_reset), "
                     f".SCD({previous}), .SCE(scan_en), .Q(ro_q[{bit}]));")
        previous = f"ro_q[{bit}]"
    lines.append(f"  sg13g2_buf_1 u_out_0 (.A({previous}), .X(scan_out[0]));")
    lines.append("  sg13g2_sdfrbpq_1 u_reset_stage (.CLK(clk_ro), .D(high), .RESET_B(rst_ro_n), "
                 ".SCD(scan_in[1]), .SCE(scan_en), .Q(reset_stage));")
    previous = "reset_stage"
    for bit in range(6):
        lines.append(f"  sg13g2_sdfrbpq_1 u_chain_{bit} (.CLK(clk_ro), .D(chain_q[{bit}]), .RESET_B(flop_reset), "
                     f".SCD({previous}), .SCE(scan_en), .Q(chain_q[{bit}]));")
        previous = f"chain_q[{bit}]"
    lines.append(f"  sg13g2_buf_1 u_out_1 (.A({previous}), .X(scan_out[1]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def chains(moved):
    rows = ["chain\tposition\tinstance\tkind\ttree"]
    for bit in range(4):
        rows.append(f"0\t{bit}\tu_bx_{bit}\tflop\tclk_bx")
    rows.append("0\t4\tu_lockup\tlockup\tclk_bx")
    for bit in range(4):
        rows.append(f"{1 if moved and bit == 3 else 0}\t{4 + bit}\tu_ro_{bit}\tflop\tclk_ro")
    rows.append("1\t0\tu_reset_stage\tflop\tclk_ro")
    for bit in range(6):
        rows.append(f"1\t{1 + bit}\tu_chain_{bit}\tflop\tclk_ro")
    return "\n".join(rows) + "\n"


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    files = {
        "good.v": netlist("scan_case", True),
        "reset_stage.v": netlist("scan_case", False),
        "chains.tsv": chains(False),
        "moved.tsv": chains(True),
    }
    for name, text in files.items():
        with open(os.path.join(out, name), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
