#!/usr/bin/env python3
"""Outline of a level: a partition from its synthesized area, the top from its partitions."""
import os
import sys

import design

SCAN_AREA = 0.3645 - 0.2916
PARTITIONS = ["u_lane0", "u_lane1", "u_alloc", "u_lane2", "u_lane3"]
MIRRORED = {"u_lane2", "u_lane3"}


def partition_outline(level, plan_dir):
    masters = os.environ["MACROS"].split()
    lefs = dict(zip(masters, os.environ["MACRO_LEFS"].split()))
    cell_area, cells, flops = design.read_cell_area(os.environ["CELL_REPORT"], masters)
    macro_area = 0.0
    for name, master in design.read_instances(os.environ["NETLIST"], masters):
        macro = design.read_lef_macro(lefs[master], master)
        macro_area += macro.width * macro.height

    utilization = design.setting("UTILIZATION")
    growth = design.setting("CELL_GROWTH")
    height = design.snap_up(design.setting("CORE_HEIGHT"), 2 * design.ROW_HEIGHT)
    margin = design.setting("CORE_MARGIN")

    # placed cells: the netlist with scan flops, grown by port buffers, taps and repair
    placed_area = (cell_area + flops * SCAN_AREA) * growth
    core_area = macro_area + placed_area / utilization
    width = design.snap_up(core_area / height, 8 * design.SITE_WIDTH)
    width = max(width, design.setting("MIN_CORE_WIDTH", 0.0))
    width = design.snap_up(width, 8 * design.SITE_WIDTH)

    core = [margin, margin, margin + width, margin + height]
    die = [0.0, 0.0, width + 2 * margin, height + 2 * margin]
    return {
        "level": level,
        "die": [design.grid(v) for v in die],
        "core": [design.grid(v) for v in core],
        "synth_cell_area": round(cell_area, 3),
        "synth_cells": cells,
        "flops": flops,
        "macro_area": round(macro_area, 3),
        "placed_area_estimate": round(placed_area, 3),
        "utilization": utilization,
    }


def top_outline(plan_dir):
    lane = design.read_lef_macro(os.environ["LANE_LEF"], "ccc_lane")
    alloc = design.read_lef_macro(os.environ["ALLOC_LEF"], "ccc_alloc")
    north = design.setting("NORTH_BAND")
    south = design.setting("SOUTH_BAND")
    channel = design.setting("CHANNEL")
    end = design.setting("END_MARGIN")
    margin = design.setting("CORE_MARGIN")

    # partitions in one row, west to east, their south edges on one line, on
    # a step that keeps rows paired and the partitions' M4 pins on tracks
    row_y = design.snap(south, design.BLOCK_STEP_Y)
    x = end
    placements = {}
    for name in PARTITIONS:
        macro = alloc if name == "u_alloc" else lane
        x = design.snap(x, 8 * design.SITE_WIDTH)
        placements[name] = {
            "master": macro.name,
            "x": design.grid(x),
            "y": design.grid(row_y),
            "width": macro.width,
            "height": macro.height,
            "orient": "MY" if name in MIRRORED else "R0",
        }
        x += macro.width + channel
    width = design.snap_up(x - channel + end, 8 * design.SITE_WIDTH)
    height = design.snap_up(row_y + lane.height + north, 2 * design.ROW_HEIGHT)
    die = [0.0, 0.0, width, height]
    core = [margin, margin, width - margin, height - margin]
    core[3] = margin + design.snap_down(core[3] - margin, design.ROW_HEIGHT)
    return {
        "level": "ccc_top",
        "die": [design.grid(v) for v in die],
        "core": [design.grid(v) for v in core],
        "partitions": placements,
        "north_band": north,
        "south_band": row_y,
        "channel": channel,
    }


def main():
    level, plan_dir = sys.argv[1], sys.argv[2]
    os.makedirs(plan_dir, exist_ok=True)
    plan = top_outline(plan_dir) if level == "ccc_top" else partition_outline(level, plan_dir)
    design.write_json(f"{plan_dir}/floorplan.json", plan)

    die = " ".join(f"{v:.3f}" for v in plan["die"])
    core = " ".join(f"{v:.3f}" for v in plan["core"])
    with open(f"{plan_dir}/floorplan.tcl", "w") as out:
        out.write(f"initialize_floorplan -site {os.environ['SITE']} -die_area {{{die}}} -core_area {{{core}}}\n")


if __name__ == "__main__":
    main()
