#!/usr/bin/env python3
"""Write designs/NAME.json for every level from the RTL and bench folders."""

import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

RUNS = [
    "+test=directed",
    "+test=vectors",
    "+test=random +seed=1",
    "+test=errors",
    "+test=order",
    "+test=stall",
    "+test=reset_core",
    "+test=reset_lite",
    "+test=drain",
    "+test=fillhit",
    "+test=workload",
    "+test=stacks",
]

LEVELS = {
    "ccc_lane": {"folders": ["common", "lane"], "instance": "dut.u_lane0",
                 "macros": ["fakeram7_64x256", "fakeregfile_64x64"], "sync": True},
    "ccc_alloc": {"folders": ["common", "alloc"], "instance": "dut.u_alloc",
                  "macros": ["fakeregfile_128x64", "fakeram_256x64"], "sync": True},
    "ccc_top": {"folders": ["common", "lane", "alloc", "top"], "instance": None,
                "macros": ["fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_128x64",
                           "fakeram_256x64", "ccc_lane", "ccc_alloc"], "sync": False},
}


def sources(folders, top):
    files = []
    for folder in folders:
        files += sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl" / folder).glob("*.sv"))

    # keep the files that the top reaches, by the unit names they mention
    defined = {}
    for name in files:
        match = re.search(r"^\s*(module|package)\s+(\w+)", (ROOT / name).read_text(), re.M)
        if match:
            defined[match.group(2)] = name
    reached = set()
    waiting = [top]
    while waiting:
        unit = waiting.pop()
        if unit in reached or unit not in defined:
            continue
        reached.add(unit)
        text = re.sub(r"//.*", "", (ROOT / defined[unit]).read_text())
        waiting += [word for word in set(re.findall(r"\w+", text)) if word in defined]
    used = [f for f in files if f in {defined[u] for u in reached}]
    packages = [f for f in used if f.endswith("_pkg.sv")]
    return packages + [f for f in used if f not in packages]


def bench_files():
    tb = ROOT / "tb"
    models = sorted(str(p.relative_to(ROOT)) for p in (tb / "macros").glob("*.sv"))
    own = sorted(str(p.relative_to(ROOT)) for p in tb.glob("*.sv"))
    packages = [f for f in own if f.endswith("_pkg.sv")]
    return models + packages + [f for f in own if f not in packages]


def design(name, level):
    everything = sources(LEVELS["ccc_top"]["folders"], "ccc_top")
    own = sources(level["folders"], name)
    rest = [f for f in everything if f not in own]
    bench = {"top": "ccc_tb", "files": rest + bench_files(), "inc": [],
             "data": ["tests/cases/compress_vectors.hex"], "seconds": 40, "plusargs": RUNS}
    if level["instance"]:
        bench["instance"] = level["instance"]
    result = {
        "top": name,
        "files": own,
        "inc": ["rtl/common"],
        "clocks": [{"port": "clk", "period_ns": 0.8333, "target_ns": 0.8333}],
        "reset": {"port": "rst_n", "active": "low", "sync": level["sync"]},
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": "model/ccc_model.py",
        "macros": level["macros"],
        "platform": "asap7",
        "flow": {"config": "flow/%s.mk" % name,
                 "sdc": ["constraints/%s.func.sdc" % name]},
        "goal": None,
        "lineage": {"kind": "own", "documents": []},
    }
    if name == "ccc_top":
        result["more_resets"] = [{"port": "lite_rst_n", "active": "low", "sync": False}]
    return result


def main():
    check = "--check" in sys.argv
    stale = []
    for name, level in LEVELS.items():
        path = ROOT / "designs" / ("%s.json" % name)
        text = json.dumps(design(name, level), indent=1) + "\n"
        if check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path.relative_to(ROOT)))
        else:
            path.write_text(text)
    if stale:
        print("stale: " + " ".join(stale) + " (run flow/write_designs.py)")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
