#!/usr/bin/env python3
"""Writes design.json from the RTL folder: the package first, then every module file."""
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent
rtl = sorted(p.relative_to(root).as_posix() for p in (root / "rtl").glob("*.sv"))
rtl.remove("rtl/dsc_pkg.sv")
runs = ["workload", "throughput", "frames", "ich", "reset_chip", "reset_core",
        "reset_pix", "reset_ring", "bist", "bist_fault", "bursts", "input_error"]
design = {
    "top": "dsc_chip",
    "files": ["rtl/dsc_pkg.sv"] + rtl,
    "inc": [],
    "clocks": [
        {"port": "core_clk", "period_ns": 9.434, "target_ns": 9.434},
        {"port": "pix_clk", "period_ns": 13.468, "target_ns": 13.468},
        {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0},
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "bench": {
        "top": "dsc_chip_tb",
        "files": ["tb/dsc_fault_pkg.sv", "tb/dsc_chip_tb.sv"],
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "timescale": "1ns/1ps",
        "plusargs": ["+test=" + name for name in runs],
    },
    "spec": "doc/spec.rst",
    "model": "model/dsc_model.py",
    "macros": ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
               "RM_IHPSG13_2P_1024x32_c2_bm_bist"],
    "platform": "ihp-sg13g2",
    "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/dsc_chip.sdc"]},
    "goal": {"figure": "bench_group_interval_cycles", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}
(root / "design.json").write_text(json.dumps(design, indent=2) + "\n")
