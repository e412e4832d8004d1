#!/usr/bin/env python3
"""Write designs/LEVEL.json for each level from the RTL under rtl/."""

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# SRAM behavioral model, named as the macro's model instead
MACRO_MODELS = {"rtl/fakeregfile_128x64.sv"}

BENCH = {
    "top": "dir_slice_tb",
    "files": ["model/dir_ref_pkg.sv", "tb/dir_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"],
}

LEVELS = {
    "dir_slice": {
        "clocks": [
            {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
            {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0},
        ],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": False}],
        "macros": ["fakeregfile_128x64", "dir_bank", "dir_engine"],
        "instance": None,
    },
    "dir_bank": {
        "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "macros": ["fakeregfile_128x64"],
        "instance": "dut.u_bank0",
    },
    "dir_engine": {
        "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "macros": [],
        "instance": "dut.u_engine",
    },
}


def rtl_files():
    files = sorted(
        str(path.relative_to(ROOT)) for path in (ROOT / "rtl").rglob("*.sv")
    )
    files = [name for name in files if name not in MACRO_MODELS]

    # packages first, for tools that read the files in order
    packages = [name for name in files if name.endswith("_pkg.sv")]
    return packages + [name for name in files if name not in packages]


def design(level, settings, files, existing):
    bench = dict(BENCH)
    if settings["instance"]:
        bench["instance"] = settings["instance"]

    # The bench and the reference model belong to their writers: an existing file keeps its own.
    bench = existing.get("bench", bench)
    model = existing.get("model")
    entry = {
        "top": level,
        "files": files,
        "inc": [],
        "clocks": settings["clocks"],
        "reset": settings["reset"],
    }
    if "more_resets" in settings:
        entry["more_resets"] = settings["more_resets"]
    entry.update({
        "bench": bench,
        "spec": "doc/spec.rst",
        "model": model,
        "macros": settings["macros"],
        "platform": "asap7",
        "flow": {
            "config": f"flow/{level}/config.mk",
            "sdc": [f"constraints/{level}_func.sdc"],
        },
        "goal": {"figure": "area", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    })
    return entry


def main():
    files = rtl_files()
    levels = sys.argv[1:] or list(LEVELS)
    for level in levels:
        path = ROOT / "designs" / f"{level}.json"
        existing = json.loads(path.read_text()) if path.exists() else {}
        text = json.dumps(design(level, LEVELS[level], files, existing), indent=2) + "\n"
        if not path.exists() or path.read_text() != text:
            path.write_text(text)
            print(f"wrote {path.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
