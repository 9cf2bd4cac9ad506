#!/usr/bin/env python3
# usage: make_probe_tb.py TB_DIR PROBE_BLOCK OUT_DIR
import os
import sys

PROBES = ["points", "window", "mix", "one_mix", "test_mode", "test_mode_short", "reg_points", "overlap", "flush",
          "clear", "runt", "length"]


def edit(path, edits, out_path):
    source = open(path).read()
    for old, new in edits:
        if source.count(old) != 1:
            sys.exit(f"{path}: not found exactly once: {old!r}")
        source = source.replace(old, new)
    open(out_path, "w").write(source)


tb_dir, block_path, out_dir = sys.argv[1:4]
block = open(block_path).read()

# test inputs driven by the probes, and the fabric's readies held open while the masters are in reset
bench_edits = [
    (".test_mode      (1'b0),", ".test_mode      (test_mode_in),"),
    (".scan_en        (1'b0),", ".scan_en        (scan_en_in),"),
    (".axi_rd_arready (axi_rd_arready),", ".axi_rd_arready (axi_rd_arready | ready_open),"),
    (".axi_wr_awready (axi_wr_awready),", ".axi_wr_awready (axi_wr_awready | ready_open),"),
    (".axi_wr_wready  (axi_wr_wready),", ".axi_wr_wready  (axi_wr_wready | ready_open),"),
]

# probe names beside the bench's own runs
runs = "".join(f'      "probe_{name}": probe_{name}();\n' for name in PROBES)
bench_edits.append(('      "column_flag": run_column_flag();\n', '      "column_flag": run_column_flag();\n' + runs))

bench_edits.append(("    void'($value$plusargs(\"timeout_cycles=%d\", job_timeout_cycles));\n",
                    "    void'($value$plusargs(\"timeout_cycles=%d\", job_timeout_cycles));\n"
                    "    if ($test$plusargs(\"test_mode\"))\n"
                    "      test_mode_in = 1;\n"))

# the block goes in ahead of the main initial block
bench_edits.append(("  initial begin\n    string test;\n", block + "\n  initial begin\n    string test;\n"))

edit(os.path.join(tb_dir, "spg_tb.sv"), bench_edits, os.path.join(out_dir, "spg_probe_tb.sv"))

# the probes set the checker's release edge for test mode, which bypasses the synchronizer
edit(os.path.join(tb_dir, "spg_tb_axi_checker.sv"),
     [("  localparam int RELEASE_EDGES = 4;\n", "  int RELEASE_EDGES = 4;\n")],
     os.path.join(out_dir, "spg_probe_axi_checker.sv"))
